# ------------------------------------------------------------------
# dtp_quad_floorplan.tcl   Partition outline, SRAM column and pins
# ------------------------------------------------------------------

source flow/open.tcl

# Synthesis buffers
# ABC buffers against a fixed load; the placer's repair buffers real wires.
remove_buffers

# Cell area to place
# The outline is sized for the routed partition at 52% of the free core.
# Scan flops count at their own size, and every constant load gets its own
# tie cell. The clock tree, the SRAM hold cells, the port buffers and the
# repairs added 15% to that area in the routed partition of run Q7, which
# came out at 49.9% with a 20% allowance.
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_growth [expr {[[$db findMaster sg13g2_sdfrbpq_1] getArea] - [[$db findMaster sg13g2_dfrbpq_1] getArea]}]
set tie_area    [[$db findMaster sg13g2_tielo] getArea]
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getArea]}]
    if {[string match sg13g2_df* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_growth}]
    }
    foreach iterm [$inst getITerms] {
        if {[string match sg13g2_tie* [$master getName]] && [$iterm isOutputSignal]} {
            set loads [llength [[$iterm getNet] getITerms]]
            set cell_area [expr {$cell_area + ($loads - 2) * $tie_area}]
        }
    }
}
set micron     [$block getDbUnitsPerMicron]
set cell_area  [expr {$cell_area / double($micron * $micron)}]
set routed     [expr {$cell_area * 1.15}]
set free_area  [expr {$routed / 0.52}]

# Grid snapping
set site_width 0.48
set row_height 3.78
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# SRAM column
# From the north: bank 0 high (pins down), the bank 0 channel, bank 0 low
# (mirrored, pins up), a gap of backs, then bank 1 the same way. Macro
# edges sit on row boundaries so that the channels hold whole rows.
set sram_master [$db findMaster $sram]
set sram_width  [expr {[$sram_master getWidth] / double($micron)}]
set sram_height [expr {[$sram_master getHeight] / double($micron)}]
set channel     80.0
set back_gap    10.0
set halo_east   10.0
set halo_pins   4.0

set bank1_low  0.0
set bank1_high [snap_up [expr {$bank1_low + $sram_height + $channel}] $row_height]
set bank0_low  [snap_up [expr {$bank1_high + $sram_height + $back_gap}] $row_height]
set bank0_high [snap_up [expr {$bank0_low + $sram_height + $channel}] $row_height]
set core_height [snap_up [expr {$bank0_high + $sram_height}] $row_height]

# Outline
# Each SRAM and its halos, and the gap of backs, are taken off the core.
set column_width [expr {$sram_width + $halo_east}]
set blocked [expr {4 * $column_width * ($sram_height + $halo_pins) + $column_width * $back_gap}]
set core_width [snap_up [expr {max(($free_area + $blocked) / $core_height, $column_width + 100.0)}] $site_width]
set margin_x 10.08
set margin_y 11.34
set core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die_area  [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
initialize_floorplan -site CoreSite -die_area $die_area -core_area $core_area
puts [format "floorplan: cells %.0f um2, routed estimate %.0f um2, core %.2f x %.2f um" \
    $cell_area $routed $core_width $core_height]

# Tracks
# Metal1 to Metal5 on the cells' own grid, 0.48 across and 0.42 along rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# SRAM placement
# Found by master and bank path; each bank's high and low halves face their
# pins into the bank channel.
set places [list \
    bank0*high $bank0_high R0 \
    bank0*low  $bank0_low  MX \
    bank1*high $bank1_high R0 \
    bank1*low  $bank1_low  MX]
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set name [$inst getName]
    set matched 0
    foreach {pattern y orient} $places {
        if {![string match *$pattern* $name]} continue
        place_macro -macro_name $name -location [list $margin_x [expr {$margin_y + $y}]] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        incr matched
    }
    if {$matched != 1} {
        error "SRAM $name matches $matched bank places"
    }
    incr placed
}
if {$placed != 4} {
    error "found $placed SRAMs, expected 4"
}
check_macros

# Rows
# Cut with the pin halo above and below every SRAM, which also leaves the gap
# of backs without rows, and the east halo beside it.
cut_rows -halo_width_x $halo_east -halo_width_y $halo_pins

# Pins
# East edge from the south end up, grouped by interface, four Metal3 tracks
# apart. The south end faces the die centre in the north-west copy, and
# mirroring keeps that in the others.
place_pin_groups east Metal3 [snap_up [expr {$margin_y + 2.0}] 0.42] [expr {4 * 0.42}] \
    {evt1_* evt0_* {core_clk core_rst_n test_mode scan_*} {seq_* cfg_*} {res_* stat_*}}

# Tie cells
# One tie per load, next to it, since the SRAMs' unused pins alone take
# hundreds of constants.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

check_constraints $::env(OUT)/floorplan_check.rpt
write_db $::env(OUT)/floorplan.odb
