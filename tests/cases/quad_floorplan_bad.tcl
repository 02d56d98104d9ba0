# ------------------------------------------------------------------
# quad_floorplan_bad.tcl   Placed partition with floorplan faults
# ------------------------------------------------------------------

read_db $::env(DB)
set block [ord::get_db_block]

# Bank 0 low SRAM turned pins down, away from its channel
set sram [$block findInst u_bank0.u_sram_low.u_macro]
set x [[$sram getBBox] xMin]
set y [[$sram getBBox] yMin]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation $x $y
$sram setPlacementStatus FIRM

# A result pin moved to the north edge
set pin [lindex [[$block findBTerm res_valid] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die   [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 400000 [expr {[$die yMax] - 200}] 400200 [$die yMax]

# A register pushed into the east halo of bank 1 high
set halo [[$block findInst u_bank1.u_sram_high.u_macro] getBBox]
set flop [lindex [lmap inst [$block getInsts] {expr {[string match *read_word* [$inst getName]] ? $inst : [continue]}}] 0]
$flop setLocation [expr {[$halo xMax] + 2000}] [$halo yMin]

write_db $::env(BAD)
