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

# Port buffers
# Every functional input and output gets a buffer of its own, moved to its
# pin, and the legalizer finds it a site at the end. Case analysis hides
# test_mode and scan_en from buffer_ports, so it is lifted for the step. The
# clock ports get a larger buffer ahead of their root mux, and core_clk's
# first trunk buffer stands at its pin.
set core [$block getCoreArea]
proc at_pin {inst bterm} {
    global core micron
    lassign [$bterm getFirstPinLocation] found x y
    set inset [expr {2 * $micron}]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    place_at $inst $x $y
}
foreach name {hclk link_clk scan_clk} {
    set bterm [$block findBTerm $name]
    at_pin [insert_cell [input_loads [$bterm getNet]] sg13g2_buf_8 clock_port_$name 0 0] $bterm
}
estimate_parasitics -placement
set clock_nets [get_nets {core_clk hclk link_clk scan_clk}]
set_dont_touch $clock_nets
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
set_case_analysis 0 [get_ports {test_mode scan_en}]
unset_dont_touch $clock_nets
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] eq "core_clk"} continue
    set cells [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
    if {[llength $cells] == 1 && [string match sg13g2_buf_* [[[lindex $cells 0] getMaster] getName]]} {
        at_pin [lindex $cells 0] $bterm
    } elseif {[llength $cells] > 0 && [$bterm getIoType] eq "INPUT"} {
        # An input that repair already fanned out to several buffers
        at_pin [insert_cell [input_loads $net] sg13g2_buf_2 port_buffer_[$bterm getName] 0 0] $bterm
    } elseif {[llength $cells] > 0} {
        lappend unbuffered [$bterm getName]
    }
}
if {[llength $unbuffered]} {
    error "ports without a buffer of their own: $unbuffered"
}

# FIFO read data beside the SRAM pins
# Each A_DOUT bit feeds the stream and spare registers through their input
# logic. That logic and the registers move next to their pin in the
# channel, so that the SRAM output never drives a long wire.
# Each level of logic stands 3 um further into the channel and each cell
# 1 um along it, since the tree builder dropped sinks that shared a spot.
set moved {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set side [expr {$pin_x > $middle ? 1 : -1}]
        set nets [list [$iterm getNet]]
        for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
            set next {}
            set x [expr {$pin_x + $side * (12 + 3 * $level) * $micron}]
            set y $pin_y
            foreach net $nets {
                foreach load [input_loads $net] {
                    set cell [$load getInst]
                    if {[[$cell getMaster] isBlock] || [[$cell getMaster] getName] eq "sg13g2_antennanp"
                        || [dict exists $moved [$cell getName]]} continue
                    place_at $cell $x $y
                    set y [expr {$y + $micron}]
                    dict set moved [$cell getName] 1
                    if {[$cell findITerm CLK] eq "NULL"} {
                        foreach output [$cell getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
}
puts "fifo read data: [dict size $moved] cells moved to their SRAM pins"

# Queue entry gates beside their flops
# Each gate moves to the centre of the flops that it clocks, so that its
# branch stays short. The legalizer finds it a site at the end.
set entry_gates {}
foreach inst [$block getInsts] {
    if {![string match u_distributor.g_entry* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set sum_x 0
    set sum_y 0
    set flops [input_loads [[$inst findITerm GCLK] getNet]]
    foreach iterm $flops {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    place_at $inst [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
    lappend entry_gates $inst
}
puts "entry gates: [llength $entry_gates] placed beside their flops"

# SRAM clock pins off the tree
source flow/sram_clocks.tcl
set sram_clocks [detach_sram_clocks]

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
        set pin [[$block findInst u_quad$q] findITerm core_clk]
        lassign [$pin getAvgXY] found pin_x pin_y
        if {$side eq "west"} {
            place_at $gate [expr {$pin_x + 24 * $micron}] $pin_y
            set buffer_x [expr {$pin_x + 12 * $micron}]
        } else {
            place_at $gate [expr {$pin_x - 24 * $micron - [[$gate getMaster] getWidth]}] $pin_y
            set buffer_x [expr {$pin_x - 12 * $micron - [[$db findMaster sg13g2_buf_16] getWidth]}]
        }

        # The gate alone gave the partition's clock root a 0.6 ns edge, which
        # the partition's views, written with an ideal edge, leave out. The
        # partition's registers then ran about 0.2 ns later than the views
        # said, so a buffer drives the pin.
        insert_cell [list $pin] sg13g2_buf_16 clock_quad_$q $buffer_x $pin_y
    }
    set arm_x [expr {$side eq "west" ? $pin_x + 30 * $micron : $pin_x - 30 * $micron}]
    lappend arms [insert_cell $gates sg13g2_buf_16 clock_arm_$side $arm_x $centre_y]
}

# Every register on the tap net, and the entry gates on a tap of their own
set loads {}
set gate_loads {}
foreach iterm [input_loads $centre_net] {
    if {[$iterm getInst] in $entry_gates} {
        lappend gate_loads $iterm
    } elseif {[$iterm getInst] ni $arms} {
        lappend loads $iterm
    }
}
set tap [insert_cell $loads sg13g2_buf_16 clock_tap $centre_x [expr {$centre_y - 20 * $micron}]]
set gate_tap [insert_cell $gate_loads sg13g2_buf_16 clock_gate_tap [expr {$centre_x + 20 * $micron}] [expr {$centre_y - 20 * $micron}]]

# Gated branches
# Each gate drives its entry's flops through three buffers beside it, a
# third of the flops each, split along x, where an entry's bits lie apart.
# The gate's own net stays short, since its weak output on three long
# wires ran 0.17 ns later routed than estimated. The tree builder would
# give every branch a root buffer and dummy loads as well.
set branch 0
foreach gate $entry_gates {
    set flops [lmap iterm [input_loads [[$gate findITerm GCLK] getNet]] {
        list $iterm [lindex [[$iterm getInst] getLocation] 0]
    }]
    set flops [lsort -integer -index 1 $flops]
    set size [expr {([llength $flops] + 2) / 3}]
    lassign [$gate getLocation] x y
    for {set first 0} {$first < [llength $flops]} {incr first $size} {
        set group [lrange $flops $first [expr {$first + $size - 1}]]
        insert_cell [lmap flop $group {lindex $flop 0}] sg13g2_buf_8 clock_entry_$branch \
            [expr {$x + ($first / $size - 1) * 6 * $micron}] $y
        incr branch
    }
}
puts "entry gates: $branch branch buffers"

# ------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on clock nets too. Leaf clusters stop at
# 7 sinks, so that an SRAM clock pin can join a leaf later. Only the tap
# nets are built, so the trunk, the H and the gated branches stay as
# placed.
clock_tree_synthesis -clk_nets {clock_tap_clk clock_gate_tap_clk hclk_root link_clk_root} \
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

# SRAM clock pins onto the leaves, each within 300 um
attach_sram_clocks $sram_clocks 300
foreach iterm $sram_clocks {
    foreach load [[$iterm getNet] getITerms] {
        if {[string match u_distributor.entry* [[$load getInst] getName]]} {
            error "[[$iterm getInst] getName] [[$iterm getMTerm] getName] hangs on a gated entry leaf"
        }
    }
}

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
        lappend times [expr {[lindex [sram_leaf_arrival [get_pins u_quad$q/core_clk]] 0] + $inside}]
    }
    return [expr {[tcl::mathop::+ {*}$times] / 4}]
}

# Delay cells ahead of the given pins until the lead, the command's result,
# is under 0.05 ns, largest cell first. The pins command gets the lead and
# may name no pin, which ends the match. A cell that overshoots by more than
# 0.05 ns is taken out again and the next smaller one tried.
set delays {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set added 0
proc delay_to_match {label lead_command pins_command} {
    global delays added micron
    foreach master $delays {
        while 1 {
            set lead [{*}$lead_command]
            puts [format "%s: lead %.3f ns" $label [expr {$lead * 1e9}]]
            if {abs($lead) < 0.05e-9} return
            if {abs($lead) > 3e-9} {
                error [format "%s: lead of %.3f ns, beyond the budgets" $label [expr {$lead * 1e9}]]
            }
            set pins [{*}$pins_command $lead]
            if {[llength $pins] == 0} return
            set cells {}
            foreach pin $pins {
                lassign [[$pin getInst] getLocation] x y
                lappend cells [insert_cell [list $pin] $master clock_delay_$added $x [expr {$y + 4 * $micron}]]
                incr added
            }
            estimate_parasitics -placement
            set after [{*}$lead_command]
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
}

# Entry flops against the other core_clk registers
# The tree builder leaves each gated branch unbalanced, so the earlier of
# the two taps is delayed.
proc gate_lead {} {
    set gated {}
    set free {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        if {[string match u_distributor.entry* [get_full_name [$pin instance]]]} {
            lappend gated [dict get $corners slow]
        } else {
            lappend free [dict get $corners slow]
        }
    }
    set free_mean  [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    set gated_mean [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]
    puts [format "gates: %d entry flops at %.3f ns, %d other registers at %.3f ns" \
        [llength $gated] [expr {$gated_mean * 1e9}] [llength $free] [expr {$free_mean * 1e9}]]
    return [expr {$free_mean - $gated_mean}]
}
proc gate_pins {lead} {
    return [list [[expr {$lead > 0 ? $::gate_tap : $::tap}] findITerm A]]
}
delay_to_match gates gate_lead gate_pins

# Both taps are delayed when the top's leaves are early, both arms when late
proc partition_lead {} {
    return [expr {[partition_mean $::inside] - [top_mean]}]
}
proc match_pins {lead} {
    set loads [expr {$lead > 0 ? [list $::tap $::gate_tap] : $::arms}]
    return [lmap load $loads {$load findITerm A}]
}
delay_to_match match partition_lead match_pins

# The two taps drive unequal loads, so the match can part them again
delay_to_match gates gate_lead gate_pins
puts [format "match: lead %.3f ns at the end" [expr {[partition_lead] * 1e9}]]

# ------------------------------------------------------------------
# Shift-mode balance
# ------------------------------------------------------------------

# In shift mode every domain runs on scan_clk, and paths from hclk and
# link_clk registers into core synchronizers and to the ports are timed.
# Delay cells on the scan input of the hclk and link_clk root muxes bring
# each tree's mean arrival to the core registers'. Func mode, where those
# clocks are asynchronous to core_clk, keeps its roots as they are.
set_case_analysis 1 [get_ports test_mode]
create_clock -name shift_balance -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks shift_balance]
estimate_parasitics -placement

# Clock pins reached from a root net through clock buffers and delay cells
proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [input_loads $net] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            } elseif {[$iterm getInst] in $::entry_gates} {
                lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
            } elseif {![string match *lgcp* $master] && $master ne "sg13g2_antennanp"} {
                lappend sinks [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set times [lmap pin $pins {lindex [sram_leaf_arrival $pin] 0}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set core_sinks [tree_sinks [[$core_mux findITerm X] getNet]]
foreach name {hclk link_clk} {
    set mux [$block findInst u_clock_ctrl.u_${name}_mux.u_cell]
    set ::shift_sinks [tree_sinks [[$mux findITerm X] getNet]]
    set ::shift_input [$mux findITerm A1]
    proc shift_lead {} {
        return [expr {[mean_arrival $::core_sinks] - [mean_arrival $::shift_sinks]}]
    }
    proc shift_pins {lead} {
        return [expr {$lead > 0 ? [list $::shift_input] : {}}]
    }
    puts [format "shift balance: %d core sinks, %d %s sinks" [llength $core_sinks] [llength $::shift_sinks] $name]
    delay_to_match "shift $name" shift_lead shift_pins
}
delete_clock [get_clocks shift_balance]

# Constraints of func mode again, with the scan enable free for repair
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# ------------------------------------------------------------------
# Timing repair on the built tree
# ------------------------------------------------------------------

# SRAM input hold (about 1 ns at the slow corner) takes delay cells. The
# setup margin is wider than the partition's, because the FIFO's stream
# controls fan out along both SRAMs on weak cells, and global routing took
# up to 0.5 ns more from them than the estimate.
repair_timing -setup -setup_margin 0.6
repair_timing -hold -hold_margin 0.15
repair_design -slew_margin 20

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
