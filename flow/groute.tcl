# ------------------------------------------------------------------
# groute.tcl   Global route, antenna repair and route-based timing
# ------------------------------------------------------------------

source flow/open.tcl

set block [ord::get_db_block]
set out   $::env(OUT)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# Antenna diodes at the input ports
# The partition's abstract carries no antenna figures, so the top cannot
# see the gates behind an input pin. Each input gets a diode beside its
# pin instead, and legalization finds it a site.
# Diodes are numbered, since a bus bit's brackets in a new instance name
# are not escaped and its parasitics then miss the pin.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    lassign [$bterm getFirstPinLocation] found x y
    set inst [odb::dbInst_create $block $diode "port_diode_$diodes"]
    incr diodes
    $inst setLocation [expr {$x - 20 * [$block getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$bterm getNet]
}
detailed_placement
global_connect

# Layer adjustments
# Metal2 and Metal3 are held back hardest, since crowding them slowed
# detailed routing most on IHP blocks. A level can give its own pairs of
# layer and share in LAYER_ADJUSTMENTS.
set adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
if {[info exists ::env(LAYER_ADJUSTMENTS)]} {
    set adjustments $::env(LAYER_ADJUSTMENTS)
}
foreach {layer share} $adjustments {
    set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $out/groute_congestion.rpt -verbose

# Repair on the routes
# Routed wires slow the clock tree more than the short data paths into the
# SRAMs, so hold is repaired again, with the new cells legalized and their
# nets rerouted. The capacitance margin is 45% because extraction read the
# long read-data nets 1.6 times their estimate here (296 fF against 187),
# and sign-off's slow corner adds 12% to that.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin 45 -slew_margin 20
repair_timing -hold -hold_margin 0.03

# Hold delay cells have slow edges, so none may drive an SRAM pin or a long
# wire directly, and slew is repaired again behind them.
repair_design -cap_margin 45 -slew_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $out/groute_congestion.rpt

# Antenna repair
# A margin of 10% left two nets over the limit after detailed routing.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $out/groute_antenna.rpt

# Timing on the routes
estimate_parasitics -global_routing
utl::redirectFileBegin $out/groute_timing.rpt
report_tns -digits 3
report_wns -digits 3
foreach corner $corners {
    puts "setup at $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    puts "hold at $corner"
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

# Detailed routing starts only from routes that can time
# Setup below -0.1 ns here is more than routing and extraction give back.
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold  [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "global route: setup %.3f ns, hold %.3f ns" $setup $hold]
if {$setup < -0.1 || $hold < -0.05} {
    error [format "slack at global route too low (setup %.3f ns, hold %.3f ns), see %s" $setup $hold $out/groute_timing.rpt]
}

write_guides $out/groute.guide
write_db $out/groute.odb
