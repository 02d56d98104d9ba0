# ------------------------------------------------------------------
# dtp_top_1_4.tcl   Functional patch of the routed counter clear top
# ------------------------------------------------------------------

source flow/open.tcl
source flow/route_steps.tcl

set block [ord::get_db_block]
set out   $::env(OUT)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# Patch from flow/eco_cones.py: eco_flops, eco_gates and eco_ends
source $::env(PATCH)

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
proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr loads
        }
    }
    return $loads
}
set start_pins {}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}

# Cells with an unloaded output at the start are not taken for dead logic
set start_unloaded {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || ([load_count [$iterm getNet]] == 0
                                        && [llength [[$iterm getNet] getBTerms]] == 0))} {
            dict set start_unloaded [$inst getName] 1
        }
    }
}

# ------------------------------------------------------------------
# Lookups
# ------------------------------------------------------------------

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# New nets and gates take the names of the new netlist with a prefix,
# since the start netlist numbers its own the same way
proc new_name {name} {
    return [expr {[string index $name 0] eq "_" ? "eco$name" : "eco_$name"}]
}

proc new_net {name} {
    set name [db_name [new_name $name]]
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
        dict set ::created_nets $name 1
    } elseif {![dict exists $::created_nets $name]} {
        error "eco: net $name is already in the start database"
    }
    return $net
}
set created_nets {}

# The net behind a port's input buffers, where the logic reads the port
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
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

# A constant takes a tie cell of its own beside the pin
set ties 0
proc reference_net {reference inst} {
    switch [lindex $reference 0] {
        const {
            set master [expr {[lindex $reference 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin    [expr {[lindex $reference 1] ? "L_HI" : "L_LO"}]
            set name   eco_tie$::ties
            incr ::ties
            set net  [odb::dbNet_create $::block $name]
            $net setSigType SIGNAL
            set tie  [add_cell $master ${name}_cell]
            [$tie findITerm $pin] connect $net
            dict set ::near ${name}_cell [list inst [$inst getName]]
            return $net
        }
        port {
            return [port_net [lindex $reference 1]]
        }
        pin {
            return [pin_net [find_inst [lindex $reference 1]] [lindex $reference 2]]
        }
        new {
            return [new_net [lindex $reference 1]]
        }
    }
    error "eco: unknown reference $reference"
}

set added {}
proc add_cell {master name} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name"
    }
    lappend ::added $inst
    return $inst
}

# ------------------------------------------------------------------
# Incremental global route around the edit
# ------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------
# Registers and gates of the new cones
# ------------------------------------------------------------------

# Registers become scan flops, as scan insertion made every other one
set near {}
set flops {}
foreach entry $eco_flops {
    lassign $entry name master partner pins
    set inst [add_cell [regsub {^sg13g2_dfrbp} $master sg13g2_sdfrbp] [db_name $name]]
    lappend flops [list $inst [find_inst $partner]]
    dict set near $name [list inst $partner]
}
set gates {}
foreach entry $eco_gates {
    lassign $entry name master pins
    lappend gates [list [add_cell $master [new_name $name]] $pins]
}

foreach entry $eco_flops {
    lassign $entry name master partner pins
    set inst [find_inst $name]
    foreach pin $pins {
        [$inst findITerm [lindex $pin 0]] connect [reference_net [lrange $pin 1 end] $inst]
    }
}
foreach entry $gates {
    lassign $entry inst pins
    foreach pin $pins {
        [$inst findITerm [lindex $pin 0]] connect [reference_net [lrange $pin 1 end] $inst]
    }
}

# ------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------

set rebuilt 0
foreach entry $eco_ends {
    set name [lindex $entry 0]
    set pin  [lindex $entry 1]
    if {$name eq "port"} {
        error "eco: output port $pin would change, which the patch does not handle"
    }
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    set net [reference_net [lrange $entry 2 end] $inst]
    $iterm disconnect
    $iterm connect $net
    incr rebuilt
}
puts "eco: [llength $eco_flops] registers, [llength $eco_gates] gates, $rebuilt endpoints rebuilt"

# ------------------------------------------------------------------
# Scan and clock of the new registers
# ------------------------------------------------------------------

# Each new register goes on its partner's chain just ahead of it, and on
# its partner's clock leaf while that stays within a fanout of 8, or else
# on a new leaf buffer fed from the same branch
set leaf_groups {}
foreach pair $flops {
    lassign $pair inst partner
    [$inst findITerm SCE] connect [pin_net $partner SCE]
    set scan [$partner findITerm SCD]
    set previous [$scan getNet]
    [$inst findITerm SCD] connect $previous
    $scan disconnect
    $scan connect [pin_net $inst Q]
    dict lappend leaf_groups [[pin_net $partner CLK] getName] $inst
}

set clock_buffers 0
dict for {leaf_name members} $leaf_groups {
    set leaf [$block findNet [db_name $leaf_name]]
    set room [expr {8 - [load_count $leaf]}]
    set placed [lrange $members 0 [expr {$room - 1}]]
    foreach inst $placed {
        [$inst findITerm CLK] connect $leaf
    }
    set rest [lrange $members [llength $placed] end]
    if {[llength $rest] == 0} continue
    set driver [[$leaf getFirstOutput] getInst]
    set branch [pin_net $driver A]
    for {set first 0} {$first < [llength $rest]} {incr first 8} {
        if {[load_count $branch] >= 8} {
            error "eco: clock branch [$branch getName] has no room for another leaf"
        }
        set name eco_clock$clock_buffers
        incr clock_buffers
        set buffer [add_cell [[$driver getMaster] getName] ${name}_cell]
        [$buffer findITerm A] connect $branch
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        set group [lrange $rest $first [expr {$first + 7}]]
        foreach inst $group {
            [$inst findITerm CLK] connect $net
        }
        dict set near ${name}_cell [list group [lmap inst $group {$inst getName}]]
    }
}
puts "eco: $clock_buffers clock leaf buffers added"

# ------------------------------------------------------------------
# Fanout
# ------------------------------------------------------------------

# Liberty allows a fanout of 8. A net that the patch took past it keeps
# its start loads, and the new ones hang from a tree of buffers.
set fanout_buffers 0
proc buffer_loads {net iterms room} {
    while {[llength $iterms] > $room} {
        set inputs {}
        for {set first 0} {$first < [llength $iterms]} {incr first 8} {
            set members [lrange $iterms $first [expr {$first + 7}]]
            set name eco_fanout$::fanout_buffers
            incr ::fanout_buffers
            set buffer [add_cell sg13g2_buf_2 ${name}_cell]
            set buffer_net [odb::dbNet_create $::block $name]
            $buffer_net setSigType SIGNAL
            [$buffer findITerm X] connect $buffer_net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $buffer_net
            }
            dict set ::near ${name}_cell [list group [lmap iterm $members {[$iterm getInst] getName}]]
            lappend inputs [$buffer findITerm A]
        }
        set iterms $inputs
    }
    foreach iterm $iterms {
        if {[$iterm getNet] ne $net} {
            $iterm connect $net
        }
    }
}

set new_cells {}
foreach inst $added {
    dict set new_cells [$inst getName] 1
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [load_count $net] <= 8} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
    if {[$net getFirstOutput] eq "NULL"} {
        error "eco: $name has [load_count $net] loads and no driver"
    }
    set start_loads [expr {[dict exists $start_pins $name] ? [dict get $start_pins $name] : {}}]
    set fresh {}
    set kept {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $start_loads} {
            lappend kept $iterm
        } else {
            lappend fresh $iterm
        }
    }
    # A full driver gives up its last start loads to the tree
    while {[llength $kept] > 7} {
        lappend fresh [lindex $kept end]
        set kept [lrange $kept 0 end-1]
    }
    buffer_loads $net $fresh [expr {8 - [llength $kept]}]
}
puts "eco: $fanout_buffers fanout buffers added"

# ------------------------------------------------------------------
# Dead logic of the old cones
# ------------------------------------------------------------------

# A start cell whose outputs all lost their last load is removed, with the
# diodes on its nets, until no more fall out
set removed {}
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_masters $name] || [dict exists $removed $name]
            || [dict exists $start_unloaded $name]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([load_count $net] > 0 || [llength [$net getBTerms]] > 0)} {
                incr loaded
            }
        }
        if {$outputs == 0 || $loaded > 0 || [string match {sg13g2_*df*} [$master getName]]} continue
        lappend dead $inst
    }
    if {[llength $dead] == 0} break
    foreach inst $dead {
        dict set removed [$inst getName] [[$inst getMaster] getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[load_count $net] == 0 && [$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
                foreach iterm [$net getITerms] {
                    dict set removed [[$iterm getInst] getName] sg13g2_antennanp
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $net
            }
        }
    }
}
puts "eco: [dict size $removed] dead cells removed"
foreach name [lsort [dict keys $removed]] {
    puts "eco: removed $name [dict get $removed $name]"
}

# ------------------------------------------------------------------
# Placement, new cells only
# ------------------------------------------------------------------

# New registers sit by their partners, gates at the mean of the cells on
# their nets, and ties, clock and fanout buffers by the cells they serve
proc location {inst} {
    return [$inst getLocation]
}
set position {}
foreach pair $flops {
    lassign $pair inst partner
    dict set position [$inst getName] [location $partner]
}
set neighbours {}
foreach entry $gates {
    set inst [lindex $entry 0]
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 12} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend list [[$other getInst] getName]
            }
        }
    }
    dict set neighbours [$inst getName] $list
}
foreach entry $gates {
    set name [[lindex $entry 0] getName]
    dict set position $name [location [lindex $entry 0]]
}
proc known {name} {
    if {[dict exists $::position $name]} {
        return [dict get $::position $name]
    }
    if {[dict exists $::new_cells $name]} {
        return {}
    }
    set inst [$::block findInst [db_name $name]]
    return [expr {$inst eq "NULL" ? {} : [location $inst]}]
}
proc mean_of {names start_only} {
    set x 0
    set y 0
    set count 0
    foreach other $names {
        if {$start_only && [dict exists $::new_cells $other]} continue
        set point [known $other]
        if {$point eq {} || $point eq {0 0}} continue
        incr x [lindex $point 0]
        incr y [lindex $point 1]
        incr count
    }
    return [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : {}}]
}
# A first round over the start cells alone, then twenty over all
for {set round 0} {$round <= 20} {incr round} {
    foreach entry $gates {
        set name  [[lindex $entry 0] getName]
        set point [mean_of [dict get $neighbours $name] [expr {$round == 0}]]
        if {$point ne {}} {
            dict set position $name $point
        }
    }
}
dict for {name spec} $near {
    lassign $spec kind what
    if {$kind eq "inst"} {
        dict set position $name [known $what]
    } elseif {[set point [mean_of $what 0]] ne {}} {
        dict set position $name $point
    }
}
foreach inst $added {
    if {[catch {$inst getName}]} continue
    set point [known [$inst getName]]
    if {$point eq {} || $point eq {0 0}} {
        error "eco: no place for [$inst getName]"
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}

proc place_new_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
place_new_cells
puts "eco: [llength $added] cells added"

# ------------------------------------------------------------------
# Repair of the new cells
# ------------------------------------------------------------------

# The new cones come from synthesis at the smallest drives and unbuffered,
# so they take the repairs that placement and the clock tree stage gave the
# rest of the top, to the same margins. Start cells must keep their masters
# and places, so any start cell that the repairs resize goes back to its
# own master, and the buffers and new cells carry the repair.
estimate_parasitics -placement
puts [format "eco: before repair, setup slow %+.3f ns at placement" [sta::worst_slack -max -scene slow]]
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0.6 -skip_buffer_removal
puts [format "eco: after repair, setup slow %+.3f ns at placement" [sta::worst_slack -max -scene slow]]
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name] && [[$inst getMaster] getName] ne [dict get $start_masters $name]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $start_masters $name]]
        incr restored
    }
}
estimate_parasitics -placement
puts [format "eco: %d start cells given back their masters, setup slow %+.3f ns at placement" \
    $restored [sta::worst_slack -max -scene slow]]
place_new_cells
check_placement -verbose
set total 0
foreach inst [$block getInsts] {
    if {![dict exists $start_masters [$inst getName]]} {
        incr total
    }
}
puts "eco: $total cells added with the repair"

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
puts "eco: $changed nets changed"
global_route -end_incremental -congestion_report_file $out/edit_congestion.rpt
route_and_fill edit

write_db $out/edit.odb
