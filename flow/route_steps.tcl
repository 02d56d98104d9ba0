# ------------------------------------------------------------------
# route_steps.tcl   Detailed route, antenna repair and fill
# ------------------------------------------------------------------

# Antenna repair on the routed wires
# Repair at global route still left a few nets over the limit, so diodes go
# in before fill takes the free sites, and their nets are routed again, for
# three rounds at most.
proc route_and_fill {stage} {
    set out $::env(OUT)
    detailed_route -output_drc $out/${stage}_drc.rpt -verbose 1
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas sg13g2_antennanp
        detailed_route -output_drc $out/${stage}_drc.rpt -verbose 1
    }
    check_antennas -report_file $out/${stage}_antenna.rpt

    # Plain fill only, since the kit's decap cells break M1.b
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    check_supplies $stage
}
