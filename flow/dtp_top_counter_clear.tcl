# ------------------------------------------------------------------
# dtp_top_counter_clear.tcl   Counter read-and-clear edit of the routed top
# ------------------------------------------------------------------

source flow/open.tcl
source flow/route_steps.tcl

set block [ord::get_db_block]
set out   $::env(OUT)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# Start state
set start_masters {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set start_pins {}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}

# ------------------------------------------------------------------
# Lookups
# ------------------------------------------------------------------

# Database names escape the brackets of bus bits
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "counter clear: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "counter clear: [$inst getName]/$pin is not connected"
    }
    return $net
}

# An existing net by name, or a new one
proc net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
    }
    return $net
}

# The net behind a port's input buffers and hold buffers, where the
# address logic reads the port. Port names keep their brackets unescaped.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "counter clear: no port $name"
    }
    set net [$bterm getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} break
        set net [pin_net $inst X]
    }
    return $net
}

# A new cell beside an existing instance or at a point, with its pins on
# named nets. A gate is named after its output net with the suffix _cell,
# since a Verilog netlist cannot give a cell and a net one name, and a
# register keeps the name that synthesis gives it.
set added {}
proc gate {master name near args} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "counter clear: no cell $master"
    }
    if {![string match {*$*} $name]} {
        append name _cell
    }
    set inst [odb::dbInst_create $::block $cell $name]
    foreach {pin signal} $args {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "counter clear: $master has no pin $pin"
        }
        $iterm connect [expr {[string match *_p_odb__dbNet $signal] ? $signal : [net $signal]}]
    }
    if {[llength $near] == 2} {
        lassign $near x y
    } else {
        lassign [$near getLocation] x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

# Moves every load of one net but its diodes to another
proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            $iterm disconnect
            $iterm connect $to
        }
    }
}

# ------------------------------------------------------------------
# Incremental global route around the edit
# ------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------
# Alias decode, hclk
# ------------------------------------------------------------------

# An alias is decoded as its plain address: bit 9 is cleared ahead of the
# existing decode, and the alias itself is captured in data_clear beside
# the read address.
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    set address($bit) [port_net "haddr\[$bit\]"]
}
set address_flop [find_inst {u_regs.data_addr[2]$_DFFE_PN0P_}]
set plain_net    [net counter_clear_plain_bit9]
move_loads $address(9) $plain_net

gate sg13g2_nor2_1  counter_clear_alias_high  $address_flop A $address(10) B $address(11) Y counter_clear_alias_high
gate sg13g2_and3_1  counter_clear_alias_range $address_flop A $address(9) B $address(8) C counter_clear_alias_high \
    X counter_clear_alias_range
gate sg13g2_o21ai_1 counter_clear_alias_quad  $address_flop A1 $address(3) A2 $address(2) B1 $address(4) \
    Y counter_clear_alias_quad
gate sg13g2_nor3_1  counter_clear_alias_low   $address_flop A $address(5) B $address(4) C $address(3) \
    Y counter_clear_alias_low
gate sg13g2_nand2_1 counter_clear_alias_pad   $address_flop A $address(6) B $address(2) Y counter_clear_alias_pad
gate sg13g2_and2_1  counter_clear_alias_word  $address_flop A counter_clear_alias_low B counter_clear_alias_pad \
    X counter_clear_alias_word
gate sg13g2_mux2_1  counter_clear_alias_kind  $address_flop S $address(7) A0 counter_clear_alias_quad \
    A1 counter_clear_alias_word X counter_clear_alias_kind
gate sg13g2_and2_1  counter_clear_alias_read  $address_flop A counter_clear_alias_range B counter_clear_alias_kind \
    X counter_clear_alias_read
gate sg13g2_nor2b_1 counter_clear_plain_bit9  $address_flop A counter_clear_alias_read B_N $address(9) \
    Y counter_clear_plain_bit9

# PAD_WORDS and its alias, the only link addresses
gate sg13g2_nor4_1  counter_clear_pad_low     $address_flop A $address(5) B $address(4) C $address(3) D $address(2) \
    Y counter_clear_pad_low
gate sg13g2_and3_1  counter_clear_pad_high    $address_flop A $address(8) B $address(7) C $address(6) \
    X counter_clear_pad_high
gate sg13g2_nor3_1  counter_clear_pad_top     $address_flop A $address(11) B $address(10) C counter_clear_plain_bit9 \
    Y counter_clear_pad_top
gate sg13g2_and3_1  counter_clear_pad_addr    $address_flop A counter_clear_pad_low B counter_clear_pad_high \
    C counter_clear_pad_top X counter_clear_pad_addr
gate sg13g2_nor2b_1 counter_clear_alias_core  $address_flop A counter_clear_pad_addr B_N counter_clear_alias_read \
    Y counter_clear_alias_core

# The alias bits take the address register's enable, which selects A1 of
# the mux at that register's D pin, and link_clear only on link transfers
set enable_mux [[[pin_net $address_flop D] getFirstOutput] getInst]
if {[[$enable_mux getMaster] getName] ni {sg13g2_mux2_1 sg13g2_mux2_2}
    || [pin_net $enable_mux A0] ne [pin_net $address_flop Q]} {
    error "counter clear: the D pin of [$address_flop getName] has no hold mux"
}
set enable [pin_net $enable_mux S]
gate sg13g2_mux2_1 counter_clear_capture      $address_flop S $enable A0 u_regs.data_clear \
    A1 counter_clear_alias_core X counter_clear_capture
gate sg13g2_and2_1 counter_clear_link_enable  $address_flop A $enable B counter_clear_pad_addr \
    X counter_clear_link_enable
gate sg13g2_mux2_1 counter_clear_link_capture $address_flop S counter_clear_link_enable A0 u_regs.link_clear \
    A1 counter_clear_alias_read X counter_clear_link_capture

# ------------------------------------------------------------------
# Alias registers
# ------------------------------------------------------------------

# Each on the nearest hclk leaf with room under the fanout limit of 8, and
# on the hclk chain just ahead of the address register
proc nearest_leaf {clock near} {
    lassign [$near getLocation] x y
    set best     NULL
    set distance {}
    foreach net [$::block getNets] {
        if {![string match "clknet_*leaf_$clock" [$net getName]] || [llength [$net getITerms]] > 8} continue
        lassign [[[$net getFirstOutput] getInst] getLocation] bx by
        set d [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance eq {} || $d < $distance} {
            set best     $net
            set distance $d
        }
    }
    if {$best eq "NULL"} {
        error "counter clear: no $clock leaf with room"
    }
    return $best
}

set link_flop [gate sg13g2_sdfrbpq_1 {u_regs.link_clear$_DFFE_PP_} $address_flop \
    CLK [nearest_leaf hclk_root $address_flop] D counter_clear_link_capture \
    SCE [pin_net $address_flop SCE] SCD [pin_net $address_flop SCD] Q u_regs.link_clear]
set clear_flop [gate sg13g2_sdfrbpq_1 {u_regs.data_clear$_DFFE_PP_} $address_flop \
    CLK [nearest_leaf hclk_root $address_flop] D counter_clear_capture \
    SCE [pin_net $address_flop SCE] SCD u_regs.link_clear Q u_regs.data_clear]
set address_scan [$address_flop findITerm SCD]
$address_scan disconnect
$address_scan connect [net u_regs.data_clear]

# The held address and the alias bits lose their reset, each flop's reset
# pin taking a tie cell of its own
set held_flops [list $link_flop $clear_flop]
foreach inst [$block getInsts] {
    if {[string match {u_regs.data_addr\\\[*\\\]$_DFFE_PN0P_} [$inst getName]]} {
        lappend held_flops $inst
    }
}
if {[llength $held_flops] != 9} {
    error "counter clear: [expr {[llength $held_flops] - 2}] address registers, 7 expected"
}
set ties 0
foreach flop $held_flops {
    set reset [$flop findITerm RESET_B]
    $reset disconnect
    gate sg13g2_tiehi counter_clear_tie$ties $flop L_HI counter_clear_tie$ties
    $reset connect [net counter_clear_tie$ties]
    incr ties
}

# ------------------------------------------------------------------
# Restart decode, core and link ends
# ------------------------------------------------------------------

# A restart is the reply's take (request seen, no acknowledge yet) of a
# read with data_clear, for the counter that the held address names
set core_seen [find_inst {u_regs.u_core_reply.u_request_sync.q$_DFF_PN0_}]
set core_ack  [find_inst {u_regs.u_core_reply.acknowledge$_DFF_PN0_}]
set link_seen [find_inst {u_regs.u_link_reply.u_request_sync.q$_DFF_PN0_}]
set link_ack  [find_inst {u_regs.u_link_reply.acknowledge$_DFF_PN0_}]

gate sg13g2_nor2b_1 counter_clear_core_take $core_seen A [pin_net $core_ack Q] B_N [pin_net $core_seen Q] \
    Y counter_clear_core_take
gate sg13g2_and2_1  counter_clear_core      $core_seen A counter_clear_core_take B u_regs.data_clear X counter_clear_core
gate sg13g2_nor2b_1 counter_clear_link_take $link_seen A [pin_net $link_ack Q] B_N [pin_net $link_seen Q] \
    Y counter_clear_link_take
gate sg13g2_and2_1  counter_clear_link      $link_seen A counter_clear_link_take B u_regs.link_clear X counter_clear_pad

# Held address bits, and their inverses where a decode needs them
foreach bit {2 3 4 5 6 7} {
    set held($bit) [pin_net [find_inst "u_regs.data_addr\[$bit\]\$_DFFE_PN0P_"] Q]
}
foreach bit {2 3 4 5 6} {
    gate sg13g2_inv_1 counter_clear_held_n$bit $core_seen A $held($bit) Y counter_clear_held_n$bit
    set held_n($bit) counter_clear_held_n$bit
}

# Quadrant counters: quadrant from bits 6 and 5, counter from bits 4 to 2
gate sg13g2_nor2b_1 counter_clear_quad $core_seen A $held(7) B_N counter_clear_core Y counter_clear_quad
foreach quadrant {0 1 2 3} {
    set high [expr {$quadrant & 2 ? $held(6) : $held_n(6)}]
    set low  [expr {$quadrant & 1 ? $held(5) : $held_n(5)}]
    gate sg13g2_and3_1 counter_clear_quad$quadrant $core_seen A counter_clear_quad B $high C $low \
        X counter_clear_quad$quadrant
}
foreach cause {0 1 2 3 4} {
    set bit4 [expr {$cause & 4 ? $held(4) : $held_n(4)}]
    set bit3 [expr {$cause & 2 ? $held(3) : $held_n(3)}]
    set bit2 [expr {$cause & 1 ? $held(2) : $held_n(2)}]
    gate sg13g2_and3_1 counter_clear_cause$cause $core_seen A $bit4 B $bit3 C $bit2 X counter_clear_cause$cause
}

# Result word counters at 0x380 and 0x384
gate sg13g2_and3_1 counter_clear_dropped_root $core_seen A counter_clear_core B $held(7) C $held_n(2) \
    X counter_clear_dropped
gate sg13g2_and3_1 counter_clear_discard_root $core_seen A counter_clear_core B $held(7) C $held(2) \
    X counter_clear_discard

# ------------------------------------------------------------------
# Counter restarts
# ------------------------------------------------------------------

# Each count flop keeps its cells and gets one gate at its D pin: bits at
# or above the step's width are forced to 0 by a NOR with an inverted
# input, and the low bits take the held step through a mux. The restart
# reaches its 32 gates through four buffers of eight loads each.
proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc restart_counter {prefix tag width restart} {
    set flops {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend flops [find_inst "$prefix.count\[$bit\]\$_DFF_PN0_"]
    }
    # A step bit that synthesis found constant has no register, and its
    # count bit restarts from 0 (the saturated counts step by 2 at most)
    set steps {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set name [expr {$width == 1 ? "$prefix.step_held\$_DFF_PN0_" : "$prefix.step_held\[$bit\]\$_DFF_PN0_"}]
        if {[$::block findInst [db_name $name]] eq "NULL"} {
            puts "counter clear: $name is constant, its count bit restarts from 0"
            break
        }
        lappend steps [pin_net [find_inst $name] Q]
    }

    # Four groups of eight flops, in strips across the counter
    set order [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [$flop getLocation] 0]}]]
    set order [lmap pair $order {lindex $pair 0}]
    for {set group 0} {$group < 4} {incr group} {
        set members [lrange $order [expr {8 * $group}] [expr {8 * $group + 7}]]
        set branch counter_clear_${tag}_restart$group
        gate sg13g2_buf_2 $branch [centre $members] A $restart X $branch
        foreach flop $members {
            set bit [lsearch -exact $flops $flop]
            set d   [$flop findITerm D]
            set old [$d getNet]
            set new [net counter_clear_${tag}_d$bit]
            $d disconnect
            $d connect $new
            if {$bit < [llength $steps]} {
                gate sg13g2_mux2_1 counter_clear_${tag}_bit$bit $flop S $branch A0 $old A1 [lindex $steps $bit] X $new
            } else {
                gate sg13g2_nor2b_1 counter_clear_${tag}_bit$bit $flop A $branch B_N $old Y $new
            }
        }
    }
    return [centre $flops]
}

set causes {events lost_gap lost_stop lost_full lost_sat}
foreach quadrant {0 1 2 3} {
    foreach cause {0 1 2 3 4} {
        set tag   q${quadrant}_[lindex $causes $cause]
        set root  counter_clear_${tag}_root
        set where [restart_counter "u_distributor.g_cause\[$cause\].g_quadrant\[$quadrant\].u_count" $tag 3 $root]
        gate sg13g2_and2_1 $root $where A counter_clear_quad$quadrant B counter_clear_cause$cause X $root
    }
}
restart_counter u_collector.u_dropped dropped 1 counter_clear_dropped
restart_counter u_collector.u_discard discard 1 counter_clear_discard
restart_counter u_depth_fifo.u_pad    pad     1 counter_clear_pad
# ------------------------------------------------------------------
# Fanout
# ------------------------------------------------------------------

# Liberty allows a fanout of 8. Where the new loads take a start net past
# it, a buffer beside the driver takes the new loads, and the farthest old
# ones if needed, so that the net keeps 7 loads and the buffer. Nets that
# the edit gave no new load are left as the release built them.
set new_cells [lmap inst $added {$inst getName}]
set buffers 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || ![dict exists $start_pins [$net getName]]
        || [llength [net_pins $net]] <= [llength [dict get $start_pins [$net getName]]]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] <= 8} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "counter clear: [$net getName] has [llength $loads] loads and no driver"
    }
    lassign [[$driver getInst] getLocation] dx dy
    set order {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set fresh [expr {[[$iterm getInst] getName] in $new_cells}]
        lappend order [list $iterm $fresh [expr {abs($x - $dx) + abs($y - $dy)}]]
    }
    set order [lsort -integer -decreasing -index 2 $order]
    set order [lsort -integer -decreasing -index 1 $order]
    set moved [lrange $order 0 [expr {[llength $loads] - 8}]]
    if {[llength $moved] > 8} {
        error "counter clear: [$net getName] needs more than one fanout buffer"
    }
    set name counter_clear_fanout$buffers
    gate sg13g2_buf_2 $name [$driver getInst] A $net X $name
    foreach entry $moved {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect [net $name]
    }
    puts "counter clear: [$net getName] keeps [expr {[llength $loads] - [llength $moved]}] loads, $name takes [llength $moved]"
    incr buffers
}
puts "counter clear: [llength $added] cells added"

# ------------------------------------------------------------------
# Placement, new cells only
# ------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------

set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
    incr changed
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "counter clear: $changed nets changed"
global_route -end_incremental -congestion_report_file $out/edit_congestion.rpt
route_and_fill edit

write_db $out/edit.odb
