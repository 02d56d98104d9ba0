# ------------------------------------------------------------------
# quad_utilization.tcl   Routed partition utilization against the plan
# ------------------------------------------------------------------

read_db $::env(DB)
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set halo_east $::env(HALO_EAST)
set halo_pins $::env(HALO_PINS)
set wanted    $::env(UTILIZATION)
set tolerance $::env(TOLERANCE)

# Cell area without fill and decap, which are both spacers in the kit
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [$master getArea] / ($micron * $micron)}]
}

# SRAMs grown by their halos, east toward the logic and across both long
# edges, clipped to the core
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $micron}]
set core_y0 [expr {[$core yMin] / $micron}]
set core_x1 [expr {[$core xMax] / $micron}]
set core_y1 [expr {[$core yMax] / $micron}]
set keepouts {}
foreach sram $srams {
    set box [$sram getBBox]
    lappend keepouts [list \
        [expr {max($core_x0, [$box xMin] / $micron)}] \
        [expr {max($core_y0, [$box yMin] / $micron - $halo_pins)}] \
        [expr {min($core_x1, [$box xMax] / $micron + $halo_east)}] \
        [expr {min($core_y1, [$box yMax] / $micron + $halo_pins)}]]
}

# Area of the union of the keep-outs, over a grid of their own edges
set xs [lsort -real -unique [concat {*}[lmap box $keepouts {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -real -unique [concat {*}[lmap box $keepouts {list [lindex $box 1] [lindex $box 3]}]]]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
        set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set blocked [expr {$blocked + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
                break
            }
        }
    }
}

# Verdict
# The core is sized from the synthesized netlist before the tree and the
# repairs exist, so the figure may land a little either side of the plan.
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $blocked}]
set utilization [expr {100.0 * $cell_area / $free}]
set passed [expr {[llength $srams] == 4 && abs($utilization - $wanted) <= $tolerance}]
puts [format "%s utilization: %.1f%% (%.0f um2 of cells over %.0f um2 of core less %d SRAMs and halos, %.0f +- %.0f%% wanted)" \
    [expr {$passed ? "PASS" : "FAIL"}] $utilization $cell_area $free [llength $srams] $wanted $tolerance]
exit [expr {!$passed}]
