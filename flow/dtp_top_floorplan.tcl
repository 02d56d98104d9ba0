# ------------------------------------------------------------------
# dtp_top_floorplan.tcl   Partitions around the spine, FIFO SRAMs and pins
# ------------------------------------------------------------------

source flow/open.tcl

# Synthesis buffers
remove_buffers

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Outline
# Two rows of partitions about 40 um apart fix the height, and the die is
# 1.2 times as wide as it is tall, which sets the width of the spine.
set quad        [$db findMaster dtp_quad]
set quad_width  [expr {[$quad getWidth] / $micron}]
set quad_height [expr {[$quad getHeight] / $micron}]
set row_height  3.78
set margin_x    20.16
set margin_y    22.68
set core_height [snap_up [expr {2 * $quad_height + 40.0}] $row_height]
set die_height  [expr {$core_height + 2 * $margin_y}]
set die_width   [snap_up [expr {1.2 * $die_height}] 0.48]
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_x1     [expr {$margin_x + $core_width}]
set core_y1     [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y $core_x1 $core_y1]
puts [format "floorplan: die %.2f x %.2f um, spine %.2f um" $die_width $die_height [expr {$core_width - 2 * $quad_width}]]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Partitions
# The north-west copy is drawn with its pins on the east edge at the south
# end. Mirroring turns every copy's pins toward the centre of the spine.
set north [expr {$core_y1 - $quad_height}]
set east  [expr {$core_x1 - $quad_width}]
place_macro -macro_name u_quad0 -location [list $margin_x $north]   -orientation R0   -exact
place_macro -macro_name u_quad1 -location [list $east $north]       -orientation MY   -exact
place_macro -macro_name u_quad2 -location [list $margin_x $margin_y] -orientation MX   -exact
place_macro -macro_name u_quad3 -location [list $east $margin_y]     -orientation R180 -exact

# FIFO SRAMs
# Upright at the south end of the spine, pins facing a 90 um channel that
# holds the FIFO's pointers, synchronizers and output registers.
set sram_master [$db findMaster $sram]
set sram_width  [expr {[$sram_master getHeight] / $micron}]
set centre      [expr {$die_width / 2.0}]
set west_sram   [expr {round(($centre - 45.0 - $sram_width) / 0.48) * 0.48}]
set east_sram   [expr {round(($centre + 45.0) / 0.48) * 0.48}]
set fifo_srams  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend fifo_srams [$inst getName]
    }
}
if {[llength $fifo_srams] != 2} {
    error "found [llength $fifo_srams] FIFO SRAMs, expected 2"
}
lassign [lsort -dictionary $fifo_srams] low high
place_macro -macro_name $low  -location [list $west_sram $margin_y] -orientation R90  -exact
place_macro -macro_name $high -location [list $east_sram $margin_y] -orientation R270 -exact
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_macros

# Rows
# Cut around the partitions and SRAMs with a 10 um halo, which leaves the
# channel between the partition rows for buffers of the bus wires.
cut_rows -halo_width_x 10.0 -halo_width_y 10.0

# Pins
# TDC events and the core clock on the north edge, the depth stream and the
# link clock on the south edge, both centred on the spine. AHB-Lite, hclk
# and the test controls on the west edge, centred on the channel between
# the partition rows. The south pins stand at twice the Metal2 pitch, so
# that all of them fit below the FIFO channel. Spread wider, they sat under
# the SRAMs and their wires overflowed the margin below.
set north_pins {scan_in* core_rst_n core_clk tdc_window tdc_valid* tdc_pixel* tdc_time*}
set south_pins {scan_out* link_rst_n link_clk depth_valid depth_ready depth_data*}
set west_pins  {{scan_clk test_mode scan_en} {hclk hresetn} {hsel haddr* htrans* hwrite hsize* hready} hwdata* {hreadyout hresp hrdata*}}
place_pin_groups north Metal2 [snap_up [expr {$centre - 150.0}] 0.48] 1.92 $north_pins
place_pin_groups south Metal2 [snap_up [expr {$centre - 48.0}] 0.48] 0.96 $south_pins
place_pin_groups west  Metal3 [snap_up [expr {$die_height / 2.0 - 45.0}] 0.42] 0.84 $west_pins

# Tie cells
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

check_constraints $::env(OUT)/floorplan_check.rpt
write_db $::env(OUT)/floorplan.odb
