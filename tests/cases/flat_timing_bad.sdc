# ------------------------------------------------------------------
# flat_timing_bad.sdc   Functional mode with one SRAM reading late
# ------------------------------------------------------------------

source constraints/dtp_top_func.sdc

# Bank 0 high SRAM of partition 0 half again slower than its view
set_timing_derate -late 1.5 -cell_delay [get_cells {u_quad0/u_bank0.u_sram_high.u_macro}]
