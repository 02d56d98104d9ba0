# ------------------------------------------------------------------
# flat_open.tcl   Both levels linked flat, with parasitics and constraints
# ------------------------------------------------------------------

set corner $::env(CORNER)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Cells and SRAMs of the corner
# The partition comes in as its netlist, never as its timing view, so its
# own registers and tree are timed.
set liberty {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C}
}
lassign [dict get $liberty $corner] cells sram
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$sram.lib

# Netlists
read_verilog $::env(QUAD_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dtp_top

# Parasitics, each partition copy from the partition's own file
# A net or pin that the file names and the netlist lacks means that the two
# come from different runs, so it stops the check.
proc read_parasitics {args} {
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args} message]
    set said [sta::redirect_string_end]
    puts -nonewline $said
    if {$failed} {
        error $message
    }
    if {[regexp -line {^.*(not found|not connected).*$} $said line]} {
        error "[lindex $args end]: $line"
    }
}

set partitions [get_cells -filter "ref_name == dtp_quad" *]
if {[llength $partitions] != 4} {
    error "[llength $partitions] partition instances linked, 4 expected"
}
foreach partition $partitions {
    read_parasitics -path [get_full_name $partition] $::env(QUAD_SPEF)
}
read_parasitics $::env(TOP_SPEF)

# Each net that crosses a partition edge keeps the parasitics of its
# driver's side only, because OpenSTA does not join the two files at the
# partition pin. The report lists those nets as partially annotated.
report_parasitic_annotation

# Constraints of the top, with the tree built, then the locked derates and
# uncertainties
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(SDC)
set said [sta::redirect_string_end]
puts -nonewline $said
if {[regexp -line {^.*not found.*$} $said line]} {
    error "$::env(SDC): $line"
}
set_timing_derate -early 0.95
set_timing_derate -late  1.05
source $::env(UNCERTAINTY)
