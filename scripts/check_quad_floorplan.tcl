# ------------------------------------------------------------------
# check_quad_floorplan.tcl   Placed partition against its floorplan targets
# ------------------------------------------------------------------

source scripts/check_common.tcl

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

set utilization_max 52.0
set utilization_min 40.0
set channel_min     75.0
set channel_max     90.0
set plain_max       40.0
set halo_east       10.0
set halo_pins       4.0
set pin_reach       0.30
set chain_count     2
set chain_max       1200
set signal_bottom   Metal2
set signal_top      Metal5
set supply_layer    TopMetal1

# ------------------------------------------------------------------
# SRAM column
# ------------------------------------------------------------------

# Bank order from the north, with the orientation that faces the pins into
# the bank channel
set expected {bank0*high R0 bank0*low MX bank1*high R0 bank1*low MX}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [list [$inst getName] [$inst getOrient] [box_um [$inst getBBox]] [$inst getPlacementStatus]]
    }
}
set srams [lsort -real -decreasing -index {2 1} $srams]
judge "sram count" [expr {[llength $srams] == 4}] "[llength $srams] SRAMs"
foreach sram $srams {pattern orient} $expected {
    lassign $sram name actual box status
    judge "sram order" [string match *$pattern* $name] "$name in place of $pattern"
    judge "sram orientation" [expr {$actual eq $orient}] "$name is $actual, wants $orient"
    judge "sram west edge" [expr {abs([lindex $box 0] - $core_x0) < 0.01}] "$name at x [lindex $box 0], core at $core_x0"
    judge "sram fixed" [expr {$status in {FIRM LOCKED COVER}}] "$name is $status"
}

# Channels between each bank's halves, and the plain gap between the banks
if {[llength $srams] == 4} {
    lassign [lmap sram $srams {lindex $sram 2}] b0_high b0_low b1_high b1_low
    foreach {bank high low} [list 0 $b0_high $b0_low 1 $b1_high $b1_low] {
        set channel [expr {[lindex $high 1] - [lindex $low 3]}]
        judge "bank channel" [expr {$channel >= $channel_min && $channel <= $channel_max}] \
            [format "bank %d channel %.2f um" $bank $channel]
    }
    set gap [expr {[lindex $b0_low 1] - [lindex $b1_high 3]}]
    judge "plain channel" [expr {$gap <= $plain_max}] [format "gap between banks %.2f um" $gap]
}

# ------------------------------------------------------------------
# Keep-outs and utilization
# ------------------------------------------------------------------

# Each SRAM grown by its halos: east toward the logic, north and south
# across the pin edge and the gap of backs
set keepouts {}
foreach sram $srams {
    lassign [lindex $sram 2] x0 y0 x1 y1
    lappend keepouts [list $x0 [expr {$y0 - $halo_pins}] [expr {$x1 + $halo_east}] [expr {$y1 + $halo_pins}]]
}

set row_area 0.0
set rows_inside 0
foreach row [$block getRows] {
    set box [box_um [$row getBBox]]
    lassign $box x0 y0 x1 y1
    set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
    foreach keepout $keepouts {
        incr rows_inside [overlaps $box $keepout]
    }
}
judge "rows in keep-outs" [expr {$rows_inside == 0}] "$rows_inside rows"

set cell_area 0.0
set cells_inside 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set cell_area [expr {$cell_area + [$master getArea] / ($micron * $micron)}]
    set box [box_um [$inst getBBox]]
    foreach keepout $keepouts {
        incr cells_inside [overlaps $box $keepout]
    }
}
judge "cells placed" [expr {$unplaced == 0}] "$unplaced unplaced"
judge "cells in keep-outs" [expr {$cells_inside == 0}] "$cells_inside cells"

# Cell area over the rows, which is the core less the SRAMs and their halos
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 100.0}]
judge "utilization" [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] \
    [format "%.1f%% of %.0f um2 free core, %.0f to %.0f%% wanted" $utilization $row_area $utilization_min $utilization_max]

# ------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------

set pin_limit [expr {$die_y0 + $pin_reach * ($die_y1 - $die_y0)}]
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set signal_pins 0
set supply_pins 0
foreach pin [pin_boxes] {
    lassign $pin name supply layer box
    if {$supply} {
        incr supply_pins
        if {$layer ne $supply_layer} {
            judge "supply pin layer" 0 "$name on $layer, wants $supply_layer"
        }
        continue
    }
    incr signal_pins
    if {$layer eq "none"} {
        judge "pin side" 0 "$name has no shape"
        continue
    }
    lassign $box x0 y0 x1 y1
    if {!([edge_of $box] eq "east" && $y1 <= $pin_limit && $layer in $signal_layers)} {
        judge "pin side" 0 [format "%s at (%.2f, %.2f) on %s, wants east edge below %.1f" $name $x0 $y0 $layer $pin_limit]
    }
}
judge "pins" [expr {$signal_pins > 0 && $supply_pins > 0}] "$signal_pins signal and $supply_pins supply pins seen"

# Signal routing stays at or below the partition's top layer
judge_routing $signal_bottom $signal_top

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# The scan inputs that a net reaches, directly or through buffers
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set cell [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
            lappend found $inst
        } elseif {[string match sg13g2_buf_* $cell] && $pin eq "A"} {
            lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set chained 0
set chains 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set length 0
    set loads [scan_loads [$bterm getNet]]
    set last ""
    while {[llength $loads] == 1 && $length <= $scan_flops} {
        set last [lindex $loads 0]
        incr length
        set loads [scan_loads [[$last findITerm Q] getNet]]
    }
    if {$length == 0} continue
    incr chains
    incr chained $length
    judge "chain length" [expr {$length <= $chain_max && [llength $loads] == 0}] \
        "[$bterm getName] holds $length flops, ending on [$last getName]"
    judge "chain end" [expr {![regexp {(meta|seen)(\[|\$|$)} [$last getName]]}] \
        "[$bterm getName] ends on [$last getName]"
}
if {$chains > 0} {
    judge "chain count" [expr {$chains == $chain_count}] "$chains chains"
    judge "flops on chains" [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops"
} else {
    puts "note  scan chains          not stitched, $scan_flops scan flops"
}

finish
