# ------------------------------------------------------------------
# cts.tcl   Clock tree, then timing repair on the built tree
# ------------------------------------------------------------------

source flow/open.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_routing_layers -signal $::env(ROUTING_LAYERS)
estimate_parasitics -placement

# Output buffers
# Every output leaves through a buffer of its own, so that the top's load
# is kept off registers that also feed logic inside.
buffer_ports -outputs

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, balanced apart from
# the registers. The SRAM clock pins are taken off here and hung on the
# register tree once it is built, so that they arrive with their registers.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match {[AB]_CLK} [[$iterm getMTerm] getName]]} continue
        lappend macro_clocks $iterm
        $iterm disconnect
    }
}

# Clock tree
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters stop
# at 8 sinks.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $::env(CTS_DIAMETER) \
    -distance_between_buffers $::env(CTS_DISTANCE) -repair_clock_nets

# SRAM clock pins onto the register tree
# Each joins the leaf net, within 600 um and with room under the fanout
# limit, whose arrival at the slow corner lies nearest the mean arrival of
# the registers on that port (address, data in and data out).
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals can be read only once the timer has run, which the slack report
# forces
report_worst_slack -max
proc slow_arrival {pin} {
    dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        return [dict get $times slow]
    }
}
set leaves {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
    set net [$clock getNet]
    if {[dict exists $leaves $net]} continue
    lassign [$inst getLocation] x y
    dict set leaves $net [list $x $y [get_pins [$inst getName]/CLK]]
}
set micron [$block getDbUnitsPerMicron]
foreach iterm $macro_clocks {
    set name [[$iterm getInst] getName]
    set port [string index [[$iterm getMTerm] getName] 0]
    set cells [get_fanin -to [get_pins $name/${port}_ADDR*] -startpoints_only -only_cells -flat]
    if {$port eq "A"} {
        lappend cells {*}[get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -only_cells -flat]
    } else {
        lappend cells {*}[get_fanin -to [get_pins $name/B_DIN*] -startpoints_only -only_cells -flat]
    }
    set times {}
    foreach cell $cells {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $pin]} {
            lappend times [slow_arrival $pin]
        }
    }
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lassign [$iterm getAvgXY] found px py
    set best ""
    dict for {net leaf} $leaves {
        lassign $leaf x y pin
        if {abs($x - $px) + abs($y - $py) > 600 * $micron || [llength [$net getITerms]] - 1 >= 8} continue
        set off [expr {abs([slow_arrival $pin] - $target)}]
        if {$best eq "" || $off < $best_off} {
            set best $net
            set best_off $off
        }
    }
    if {$best eq ""} {
        error "no leaf net with room near $name/${port}_CLK"
    }
    $iterm connect $best
    puts [format "%s/%s_CLK joins %s, %.3f ns from its %d registers" $name $port [$best getName] [expr {$best_off * 1e9}] [llength $times]]
}

# Constraints on the built tree
# Port delays now count from the registers' mean arrival, and the scan
# enable is freed again so that shift paths get hold repair.
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Timing repair at both corners
# SRAM input hold (about 1 ns at the slow corner) takes delay cells. The
# hold margin covers the loss to routed wires, about 0.13 ns at global route.
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.15

# Detailed placement
detailed_placement
check_placement -verbose

global_connect
check_supplies cts

write_db $::env(OUT)/cts.odb
