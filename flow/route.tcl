# ------------------------------------------------------------------
# route.tcl   Detailed route, antenna repair and fill
# ------------------------------------------------------------------

source flow/open.tcl

set out $::env(OUT)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
read_guides $out/groute.guide

# Detailed route
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Antenna repair on the routed wires
# Repair at global route still left a few nets over the limit here, so
# diodes go in before fill takes the free sites, and their nets are routed
# again, for three rounds at most.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $out/route_drc.rpt -verbose 1
}
check_antennas -report_file $out/route_antenna.rpt

# Fill
# Plain fill only, since the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies route

write_db $out/routed.odb
