# ------------------------------------------------------------------
# open.tcl   Views, corners and constraint checks for each stage
# ------------------------------------------------------------------

set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_512x32_c2_bm_bist

# Physical views
set lefs [list \
    $kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
    $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/$sram.lef]

# Corners
# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
# They are loaded together as the one fast corner.
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib

# Constraints, failing on any name that matches nothing
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set said [utl::teeStringEnd]
    if {[regexp -line {^.*(STA-\d+).* not found.*$} $said line]} {
        error "$sdc: $line"
    }
}

# Design
# A stage starts from the last checkpoint, the floorplan from the netlist.
if {[info exists ::env(FROM)]} {
    read_db $::env(FROM)
} else {
    foreach lef $lefs {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}
read_constraints $::env(SDC)

# Wire parasitics before routing, from the kit's correlation
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04

# Timing setup, failing on unclocked or unconstrained endpoints and loops
proc check_constraints {report} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -loops -generated_clocks -multiple_clock
    set said [string trim [utl::teeStringEnd]]
    set file [open $report w]
    puts $file $said
    close $file
    if {$said ne ""} {
        error "check_setup is not clean, see $report"
    }
}

# Macros inside the core, on the manufacturing grid and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set seen  {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other x0 y0 x1 y1} $seen {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend seen $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
