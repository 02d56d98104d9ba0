# ------------------------------------------------------------------
# clock_insertion_gated_bad.sdc   Functional mode with slow entry gates
# ------------------------------------------------------------------

source constraints/dtp_top_func.sdc

# The queue entry gates half again slower than their cells
set gates [get_cells u_distributor.g_entry*.u_gate.u_cell]
set_timing_derate -clock -early 1.5 -cell_delay $gates
set_timing_derate -clock -late  1.5 -cell_delay $gates
