# ------------------------------------------------------------------
# final.tcl   Final database, netlist and extracted parasitics
# ------------------------------------------------------------------

source flow/open.tcl

set out  $::env(OUT)
set view $out/$::env(TOP)

# Database and netlist
# Written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $view.v

# Extraction
# The kit ships one set of extraction rules, so every corner gets the same
# nominal parasitics.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
foreach corner {slow typ fast} {
    write_spef ${view}_$corner.spef
}
