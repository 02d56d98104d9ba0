# ------------------------------------------------------------------
# open.tcl   Views, corners and constraint checks for each stage
# ------------------------------------------------------------------

set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_512x32_c2_bm_bist

# Physical views, with hardened partitions at the top
set lefs [list \
    $kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
    $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/$sram.lef]
if {[info exists ::env(BLOCK_LEFS)]} {
    lappend lefs {*}$::env(BLOCK_LEFS)
}

# Corners
# The SRAM's fast view is characterized at -55 C, the cells' at -40 C, and
# they are loaded together as the one fast corner. A partition's timing
# view is written with one corner loaded, so the list can be cut down.
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C}
}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_files $corner] cells macro
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
    read_liberty -corner $corner $kit/sg13g2_sram/lib/$macro.lib
    if {[info exists ::env(BLOCK_LIBS)]} {
        foreach block $::env(BLOCK_LIBS) {
            read_liberty -corner $corner ${block}_$corner.lib
        }
    }
}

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
# Stages after the clock tree set CLOCK_TREE, so that the constraints
# propagate the clocks and count port delays from the registers.
if {[info exists ::env(FROM)]} {
    read_db $::env(FROM)
} else {
    foreach lef $lefs {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}
if {[info exists ::env(CLOCK_TREE)]} {
    set ::clock_tree_built 1
}
read_constraints $::env(SDC)

# Wire parasitics before routing, from the kit's correlation
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04

# Layer parasitics for estimates from global routes
# The technology LEF gives the routing layers no capacitance, so without
# these the estimates leave out the wires' load.
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 2.0E-3
}

# Timing setup, failing on unclocked or unconstrained endpoints, inputs with
# no delay and loops. Inputs that the level's constraints leave without a
# delay on purpose (asynchronous resets, a clock idle in this mode) are named
# in UNTIMED_INPUTS.
proc check_constraints {report} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -loops -generated_clocks -multiple_clock
    set said [string trim [utl::teeStringEnd]]
    set untimed [expr {[info exists ::env(UNTIMED_INPUTS)] ? $::env(UNTIMED_INPUTS) : {}}]
    set left {}
    foreach line [split $said "\n"] {
        if {[string trim $line] ni $untimed && ![regexp {input ports? missing set_input_delay} $line]} {
            lappend left $line
        }
    }
    set file [open $report w]
    puts $file $said
    close $file
    if {[llength $left] > 0} {
        error "check_setup is not clean, see $report"
    }
}

# Supply pins onto VDD and VSS
# The SRAM array supply VDDARRAY! has no supply of its own and joins VDD.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
    global_connect
}

# Every supply pin of the placed instances reaches the grid
proc check_supplies {stage args} {
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args -error_file $::env(OUT)/${stage}_$net.rpt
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

# Pins of each group in name order along one die edge, from start on, with a
# gap of four steps between groups
proc place_pin_groups {side layer start step groups} {
    set die [ord::get_db_block]
    set micron [expr {double([$die getDbUnitsPerMicron])}]
    set box [$die getDieArea]
    set at $start
    foreach group $groups {
        set names {}
        foreach port [get_ports $group] {
            lappend names [get_full_name $port]
        }
        foreach name [lsort -dictionary $names] {
            switch $side {
                north { set location [list $at [expr {[$box yMax] / $micron - 0.5}]]; set size {0.2 1.0} }
                south { set location [list $at [expr {[$box yMin] / $micron + 0.5}]]; set size {0.2 1.0} }
                east  { set location [list [expr {[$box xMax] / $micron - 0.5}] $at]; set size {1.0 0.2} }
                west  { set location [list [expr {[$box xMin] / $micron + 0.5}] $at]; set size {1.0 0.2} }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
            set at [expr {$at + $step}]
        }
        set at [expr {$at + 4 * $step}]
    }
}
