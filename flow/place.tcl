# ------------------------------------------------------------------
# place.tcl   Global placement, repair and detailed placement
# ------------------------------------------------------------------

source flow/open.tcl

# Cells the repair must not use
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_routing_layers -signal $::env(ROUTING_LAYERS)

# Global placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# Scan chains
# Stitched by clock domain once the flops have places
source flow/stitch.tcl

# Electrical repair
# The functional constraints hold the scan enable constant, which hides its
# fanout from repair. It is freed here so that its tree is buffered.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the placed cells
global_connect
check_supplies place

write_db $::env(OUT)/placed.odb
