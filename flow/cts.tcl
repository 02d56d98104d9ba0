# ------------------------------------------------------------------
# cts.tcl   Clock tree, then timing repair on the built tree
# ------------------------------------------------------------------

source flow/open.tcl

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_routing_layers -signal $::env(ROUTING_LAYERS)
estimate_parasitics -placement

# Output buffers
# Every output leaves through a buffer of its own, so that the top's load
# is kept off registers that also feed logic inside.
buffer_ports -outputs

# SRAM clock pins off the tree
source flow/sram_clocks.tcl
set macro_clocks [detach_sram_clocks]

# Clock tree
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters stop
# at 8 sinks.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter $::env(CTS_DIAMETER) \
    -distance_between_buffers $::env(CTS_DISTANCE) -repair_clock_nets

# SRAM clock pins onto the register tree, each within 600 um
set_propagated_clock [all_clocks]
estimate_parasitics -placement
attach_sram_clocks $macro_clocks 600

# Constraints on the built tree
# Port delays now count from the registers' mean arrival, and the scan
# enable is freed again so that shift paths get hold repair.
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Timing repair at both corners
# SRAM input hold (about 1 ns at the slow corner) takes delay cells. The
# hold margin covers the loss to routed wires, about 0.13 ns at global route.
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.15
repair_design -slew_margin 20

# Detailed placement
detailed_placement
check_placement -verbose

global_connect
check_supplies cts

write_db $::env(OUT)/cts.odb
