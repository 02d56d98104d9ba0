# ------------------------------------------------------------------
# quad_utilization_bad.tcl   Partition core widened past its cells
# ------------------------------------------------------------------

read_db $::env(DB)
set block [ord::get_db_block]

# Core and die 200 um wider to the east, with the same cells
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die  [$block getDieArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + 200 * $micron}] [$core yMax]]
$block setDieArea  [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 200 * $micron}] [$die yMax]]

write_db $::env(BAD)
