# ------------------------------------------------------------------
# dtp_top.sdc   Clock of the small join case
# ------------------------------------------------------------------

create_clock -name core_clk -period 8.695 [get_ports core_clk]
source /opt/signoff/sdc.tcl
set_input_delay 1.0 -clock core_clk [get_ports evt_in]
set_output_delay 1.0 -clock core_clk [get_ports res_out*]
