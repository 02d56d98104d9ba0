# ------------------------------------------------------------------
# top_floorplan_bad.tcl   Top floorplan with floorplan faults
# ------------------------------------------------------------------

read_db $::env(DB)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc move_macro {inst orient dx dy} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus FIRM
}

# North-east partition left unmirrored in its corner
move_macro [$block findInst u_quad1] R0 0 0

# East FIFO SRAM turned pins east, away from the channel
move_macro [$block findInst {u_depth_fifo.g_sram\[1\].u_sram.u_macro}] R90 0 0

# West FIFO SRAM lifted 100 um off the south end of the spine
move_macro [$block findInst {u_depth_fifo.g_sram\[0\].u_sram.u_macro}] R90 0 [expr {100 * $micron}]

# The link clock moved to the north edge
set pin   [lindex [[$block findBTerm link_clk] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x     [$box xMin]
set die   [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - 1000}] [expr {$x + 200}] [$die yMax]

# hclk on Metal2 in its place on the west edge
set pin [lindex [[$block findBTerm hclk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set location [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer Metal2] {*}$location

write_db $::env(BAD)
