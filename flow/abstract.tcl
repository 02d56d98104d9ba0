# ------------------------------------------------------------------
# abstract.tcl   Partition LEF and one-corner timing view
# ------------------------------------------------------------------

source flow/open.tcl
set corner $::env(CORNERS)
set view   $::env(OUT)/$::env(TOP)

# Extracted parasitics for the routed partition, else estimated
if {[info exists ::env(SPEF)]} {
    read_spef ${view}_$corner.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) ${view}_$corner.lib

# Every layer the partition uses is closed to the top's wires
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view.lef
}
