# ------------------------------------------------------------------
# check_common.tcl   Verdict lines and geometry for floorplan checks
# ------------------------------------------------------------------

# Database
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    error "no database to check, DB=[expr {[info exists ::env(DB)] ? $::env(DB) : {}}]"
}
read_db $::env(DB)
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failed 0

proc judge {name ok detail} {
    global failed
    puts [format "%-4s  %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failed
    }
}

proc box_um {box} {
    global micron
    return [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
                 [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc near {a b {tolerance 0.01}} {
    return [expr {abs($a - $b) < $tolerance}]
}

# Outline
set core [box_um [$block getCoreArea]]
set die  [box_um [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
lassign $die die_x0 die_y0 die_x1 die_y1

# Die edge that a pin shape touches
proc edge_of {box} {
    global die_x0 die_y0 die_x1 die_y1
    if {[llength $box] != 4} {
        return none
    }
    lassign $box x0 y0 x1 y1
    foreach {edge ok} [list east [near $x1 $die_x1] west [near $x0 $die_x0] \
                            north [near $y1 $die_y1] south [near $y0 $die_y0]] {
        if {$ok} {
            return $edge
        }
    }
    return inside
}

# Every port shape as {name supply layer box}, with layer none and an empty
# box for a port that has no shape
proc pin_boxes {} {
    global block
    set found {}
    foreach bterm [$block getBTerms] {
        set name   [$bterm getName]
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        set shapes 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend found [list $name $supply [[$box getTechLayer] getName] [box_um $box]]
                incr shapes
            }
        }
        if {$shapes == 0} {
            lappend found [list $name $supply none {}]
        }
    }
    return $found
}

# Flow's signal layers, and no signal wire above the top one
proc judge_routing {bottom top} {
    global block
    set layers [split $::env(ROUTING_LAYERS) -]
    judge "routing layers" [expr {[lindex $layers 0] eq $bottom && [lindex $layers end] eq $top}] \
        "flow routes signals on $::env(ROUTING_LAYERS), wants $bottom-$top"
    set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
    set high_wires 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        foreach shape [[$net getWire] getShapes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
    judge "signal wires" [expr {$high_wires == 0}] "$high_wires segments above $top"
}

proc finish {} {
    global failed
    puts "$failed failed"
    exit [expr {$failed > 0}]
}
