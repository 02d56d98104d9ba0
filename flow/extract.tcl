# ------------------------------------------------------------------
# extract.tcl   Extracted parasitics of a routed checkpoint
# ------------------------------------------------------------------

# Extraction rewrites the routed wires in memory, so a session that routes
# again reads its parasitics from a session of this script.
source flow/open.tcl

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
