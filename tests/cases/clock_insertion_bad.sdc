# ------------------------------------------------------------------
# clock_insertion_bad.sdc   Functional mode with a slow quadrant gate
# ------------------------------------------------------------------

source constraints/dtp_top_func.sdc

# Quadrant 0's clock gate eight times slower than its cell
set gate [get_cells {u_clock_ctrl.g_gate[0].u_gate.u_cell}]
set_timing_derate -clock -early 8.0 -cell_delay $gate
set_timing_derate -clock -late  8.0 -cell_delay $gate
