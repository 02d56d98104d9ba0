# ------------------------------------------------------------------
# dtp_top_cts.tcl   Top clock trunk, H to the partitions, leaf trees
# ------------------------------------------------------------------

source flow/open.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_routing_layers -signal $::env(ROUTING_LAYERS)
estimate_parasitics -placement

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc place_at {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# New clock cell between the net of the given loads and those loads
proc insert_cell {loads master name x y} {
    set block [ord::get_db_block]
    set net  [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out  [odb::dbNet_create $block ${name}_clk]
    $out setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    place_at $inst $x $y
    return $inst
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# ------------------------------------------------------------------
# Roots
# ------------------------------------------------------------------

# The core clock mux stands at the die centre, where the trunk ends, and the
# link clock mux at the south end of the FIFO channel, beside link_clk.
set core_mux [$block findInst u_clock_ctrl.u_core_clk_mux.u_cell]
set link_mux [$block findInst u_clock_ctrl.u_link_clk_mux.u_cell]
place_at $core_mux [expr {$centre_x - 60 * $micron}] $centre_y
place_at $link_mux $centre_x [expr {[$die yMin] + 40 * $micron}]

# Tie cells beside their loads
# The placer pushes the FIFO SRAMs' tie cells out of the crowded channel, up
# to 330 um from their pins, where the long nets break the SRAM inputs' slew
# limit. Each tie is made again beside its load, and the legalizer finds it
# a site at the end.
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# SRAM clock pins off the tree
# The tree builder would give the FIFO SRAMs a macro tree of their own,
# balanced apart from the registers. Their clock pins join a leaf of their
# own registers once the leaves are built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        lappend sram_clocks $iterm
        $iterm disconnect
    }
}

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------

# Buffers about 280 um apart from the north port down the spine to the
# core clock mux, each put in front of the mux in turn
set port [$block findBTerm core_clk]
lassign [$port getFirstPinLocation] found port_x port_y
set steps 4
for {set i 0} {$i < $steps} {incr i} {
    set y [expr {$port_y - 20 * $micron - $i * ($port_y - $centre_y) / $steps}]
    insert_cell [list [$core_mux findITerm A0]] sg13g2_buf_8 clock_trunk_$i $port_x $y
}

# ------------------------------------------------------------------
# H to the partitions
# ------------------------------------------------------------------

# Each quadrant clock gate stands beside its partition's core_clk pin, and
# one arm buffer between each pair of gates. The centre buffer drives both
# arms and the top's own tap.
set root   [[$core_mux findITerm X] getNet]
set centre [insert_cell [input_loads $root] sg13g2_buf_16 clock_centre $centre_x $centre_y]
set centre_net [[$centre findITerm X] getNet]

set arms {}
foreach side {west east} pair {{0 2} {1 3}} {
    set gates {}
    foreach q $pair {
        set gate [$block findInst "u_clock_ctrl.g_gate\\\[$q\\\].u_gate.u_cell"]
        lappend gates [$gate findITerm CLK]
        lassign [[[$block findInst u_quad$q] findITerm core_clk] getAvgXY] found pin_x pin_y
        set gap [expr {12 * $micron}]
        if {$side eq "west"} {
            place_at $gate [expr {$pin_x + $gap}] $pin_y
        } else {
            place_at $gate [expr {$pin_x - $gap - [[$gate getMaster] getWidth]}] $pin_y
        }
    }
    set arm_x [expr {$side eq "west" ? $pin_x + 30 * $micron : $pin_x - 30 * $micron}]
    lappend arms [insert_cell $gates sg13g2_buf_16 clock_arm_$side $arm_x $centre_y]
}

# Every register on the tap net
set loads {}
foreach iterm [input_loads $centre_net] {
    if {[$iterm getInst] ni $arms} {
        lappend loads $iterm
    }
}
set tap [insert_cell $loads sg13g2_buf_16 clock_tap $centre_x [expr {$centre_y - 20 * $micron}]]

# ------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on clock nets too. Leaf clusters stop at
# 7 sinks, so that an SRAM clock pin can join a leaf later. Only the tap
# nets are built, so the trunk and the H stay as placed.
clock_tree_synthesis -clk_nets {clock_tap_clk hclk_root link_clk_root} \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter $::env(CTS_DIAMETER) \
    -distance_between_buffers $::env(CTS_DISTANCE) -repair_clock_nets

# Constraints on the built tree
# Port delays now count from the registers' mean arrival, and the scan
# enable is freed again so that shift paths get hold repair.
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Slow-corner arrival and its clock, midway between early and late
proc arrival {pin} {
    sta::worst_slack_cmd max
    dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        return [list [dict get $times slow] $clock]
    }
}

# SRAM clock pins onto the leaves
# Each joins the leaf net of its port's clock within 300 um, with room under
# the fanout limit, that arrives nearest the mean of the registers on that
# port (address and data in, and data out on the read port).
set leaves {}
foreach pin [sta::all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && ![dict exists $leaves $net] && [llength [input_loads $net]] < 8} {
        dict set leaves $net $pin
    }
}
foreach iterm $sram_clocks {
    set name [[$iterm getInst] getName]
    set side [string index [[$iterm getMTerm] getName] 0]
    set cells [get_fanin -to [get_pins $name/${side}_ADDR*] -startpoints_only -only_cells -flat]
    lappend cells {*}[get_fanin -to [get_pins -quiet $name/${side}_DIN*] -startpoints_only -only_cells -flat]
    lappend cells {*}[get_fanout -from [get_pins -quiet $name/${side}_DOUT*] -endpoints_only -only_cells -flat]
    set times {}
    foreach cell [lsort -unique $cells] {
        set clock [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock]} {
            lassign [arrival $clock] time domain
            lappend times $time
        }
    }
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lassign [$iterm getAvgXY] found x y
    set best ""
    dict for {net pin} $leaves {
        lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
        lassign [arrival $pin] time clock
        if {$clock ne $domain || abs($leaf_x - $x) + abs($leaf_y - $y) > 300 * $micron} continue
        set off [expr {abs($time - $target)}]
        if {$best eq "" || $off < $best_off} {
            set best $net
            set best_off $off
        }
    }
    if {$best eq ""} {
        error "no leaf with room within 300 um of $name/${side}_CLK"
    }
    $iterm connect $best
    dict unset leaves $best
    puts [format "%s/%s_CLK joins %s, %.3f ns from the mean of its %d registers" $name $side [$best getName] [expr {$best_off * 1e9}] [llength $times]]
}
estimate_parasitics -placement

# ------------------------------------------------------------------
# Match to the partitions
# ------------------------------------------------------------------

# Mean arrival of the top's core_clk registers, partitions and SRAMs aside
proc top_mean {} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        lappend times [dict get $corners slow]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Latency inside the partition, from its slow timing view
set view [open [lindex $::env(BLOCK_LIBS) 0]_slow.lib]
set text [read $view]
close $view
set start [string first max_clock_tree_path $text [string first {pin("core_clk")} $text]]
if {$start < 0 || ![regexp -start $start {values\("([-0-9.e]+)} $text -> inside]} {
    error "no max_clock_tree_path on core_clk in the partition's slow view"
}
set inside [expr {$inside * 1e-9}]

proc partition_mean {inside} {
    set times {}
    foreach q {0 1 2 3} {
        lappend times [expr {[lindex [arrival [get_pins u_quad$q/core_clk]] 0] + $inside}]
    }
    return [expr {[tcl::mathop::+ {*}$times] / 4}]
}

# Delay cells go on the tap when the top's leaves are early, and on both
# arms when they are late, largest first. A cell that overshoots by more
# than 0.05 ns is taken out again and the next smaller one tried.
set delays {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set added 0
foreach master $delays {
    while 1 {
        set lead [expr {[partition_mean $inside] - [top_mean]}]
        puts [format "match: partitions %.3f ns, top registers %.3f ns" [expr {[partition_mean $inside] * 1e9}] [expr {[top_mean] * 1e9}]]
        if {abs($lead) < 0.05e-9} break
        if {abs($lead) > 3e-9} {
            error "the top's leaves are [format %.3f [expr {$lead * 1e9}]] ns from the partitions, beyond the budgets"
        }
        set cells {}
        foreach load [expr {$lead > 0 ? [list $tap] : $arms}] {
            lassign [$load getLocation] x y
            lappend cells [insert_cell [list [$load findITerm A]] $master clock_delay_$added $x [expr {$y + 4 * $micron}]]
            incr added
        }
        estimate_parasitics -placement
        set after [expr {[partition_mean $inside] - [top_mean]}]
        if {$after * $lead < 0 && abs($after) > 0.05e-9} {
            foreach cell $cells {
                set in  [[$cell findITerm A] getNet]
                set out [[$cell findITerm X] getNet]
                foreach iterm [input_loads $out] {
                    $iterm disconnect
                    $iterm connect $in
                }
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $out
            }
            estimate_parasitics -placement
            break
        }
    }
}

# ------------------------------------------------------------------
# Timing repair on the built tree
# ------------------------------------------------------------------

# SRAM input hold (about 1 ns at the slow corner) takes delay cells
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.15

# Test mode net
# Case analysis holds test_mode constant, so repair passes over its net,
# which runs the length of the spine to the clock muxes and gates. It is
# freed for the repair and held again after it.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

detailed_placement
check_placement -verbose

# Insertion at each corner
# The partition's own latency comes from its view at the slow corner only,
# so the fast-corner sums are estimates until its fast view is read too.
sta::worst_slack_cmd max
foreach pin {clock_trunk_0/A u_clock_ctrl.u_core_clk_mux.u_cell/X} {
    dict for {clock times} [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1] {
        dict for {corner time} $times {
            puts [format "insertion %-40s %-5s %.3f ns" $pin $corner [expr {$time * 1e9}]]
        }
    }
}
foreach q {0 1 2 3} {
    foreach pin [list "u_clock_ctrl.g_gate\\\[$q\\\].u_gate.u_cell/CLK" u_quad$q/core_clk] {
        dict for {clock times} [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1] {
            dict for {corner time} $times {
                puts [format "insertion %-40s %-5s %.3f ns" $pin $corner [expr {$time * 1e9}]]
            }
        }
    }
}
puts [format "insertion inside the partition, slow view %.3f ns" [expr {$inside * 1e9}]]

global_connect
check_supplies cts

write_db $::env(OUT)/cts.odb
