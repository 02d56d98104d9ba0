# ------------------------------------------------------------------
# report.tcl   Timing and area of a checkpoint
# ------------------------------------------------------------------

source flow/open.tcl
set stage $::env(STAGE)
set out   $::env(OUT)

estimate_parasitics -placement
check_constraints $out/${stage}_check.rpt

utl::redirectFileBegin $out/${stage}_timing.rpt

# Setup at the slow corner
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3

# Hold, still with ideal clocks
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3

# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Area
# Utilization is the cells' area over the rows, which is the core less the
# macros and their halos.
report_design_area
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set buffers 0
set flops 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    incr buffers [string match sg13g2_buf_* [$master getName]]
    incr flops [expr {[$master findMTerm SCD] ne "NULL" || [string match sg13g2_df* [$master getName]]}]
    set cell_area [expr {$cell_area + [$master getArea] / ($micron * $micron)}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / ($micron * $micron)}]
}
set die  [$block getDieArea]
set core [$block getCoreArea]
puts [format "cells %d (%d without buffers), flops %d" $cells [expr {$cells - $buffers}] $flops]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" \
    [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}] [expr {[$core dx] / $micron}] [expr {[$core dy] / $micron}]]
puts [format "cell area %.0f um2 over %.0f um2 of rows, utilization %.1f%%" $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

utl::redirectFileEnd
