# ------------------------------------------------------------------
# dtp_top_shift.sdc   Depth tracker top level, scan shift mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# scan_clk
# ------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# ------------------------------------------------------------------
# Test
# ------------------------------------------------------------------

# Shift mode holds test mode and scan enable high, so every root mux passes
# scan_clk, every quadrant gate is open and every chain shifts.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# ------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Ports, a quarter of the scan period
# ------------------------------------------------------------------

# The functional clock ports only reach the root muxes, which case analysis
# has switched away, so they carry no delay here.
set scan    [at_mean_arrival scan_clk]
set inputs  [get_ports {core_rst_n link_rst_n tdc_valid* tdc_pixel* tdc_time* depth_ready hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in*}]
set outputs [all_outputs]
set_input_delay  {*}$scan -max 10.0 $inputs
set_input_delay  {*}$scan -min 0.0 $inputs
set_output_delay {*}$scan -max 10.0 $outputs
set_output_delay {*}$scan -min 0.0 $outputs
