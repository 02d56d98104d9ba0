# ------------------------------------------------------------------
# dtp_top_func.sdc   Depth tracker top level, functional mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold  0.050 [get_clocks hclk]

create_clock -name link_clk -period 10.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.300 [get_clocks link_clk]
set_clock_uncertainty -hold  0.050 [get_clocks link_clk]

# ------------------------------------------------------------------
# Test
# ------------------------------------------------------------------

# Functional mode holds the scan controls low, so the root muxes pass the
# functional clocks and the scan muxes the functional data.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# TDC events, core_clk
# ------------------------------------------------------------------

set core [at_mean_arrival core_clk]
set_input_delay  {*}$core -max 3.9 [get_ports {tdc_valid* tdc_pixel* tdc_time*}]
set_input_delay  {*}$core -min 0.0 [get_ports {tdc_valid* tdc_pixel* tdc_time*}]
set_output_delay {*}$core -max 3.9 [get_ports tdc_window]
set_output_delay {*}$core -min 0.0 [get_ports tdc_window]

# ------------------------------------------------------------------
# Depth stream, link_clk
# ------------------------------------------------------------------

set link [at_mean_arrival link_clk]
set_input_delay  {*}$link -max 4.0 [get_ports depth_ready]
set_input_delay  {*}$link -min 0.0 [get_ports depth_ready]
set_output_delay {*}$link -max 4.0 [get_ports {depth_valid depth_data*}]
set_output_delay {*}$link -min 0.0 [get_ports {depth_valid depth_data*}]

# ------------------------------------------------------------------
# AHB-Lite, hclk
# ------------------------------------------------------------------

set ahb_inputs  [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set bus [at_mean_arrival hclk]
set_input_delay  {*}$bus -max 9.0 $ahb_inputs
set_input_delay  {*}$bus -min 0.0 $ahb_inputs
set_output_delay {*}$bus -max 9.0 $ahb_outputs
set_output_delay {*}$bus -min 0.0 $ahb_outputs

# ------------------------------------------------------------------
# Scan ports, core_clk
# ------------------------------------------------------------------

set_input_delay  {*}$core -max 2.174 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 2.174 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# ------------------------------------------------------------------
# Resets and crossings
# ------------------------------------------------------------------

# The core and link resets are asserted asynchronously and released through
# their own synchronizers, so only a bound on the wire to them is kept.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]

# The three functional clocks are asynchronous. Every crossing passes a
# two-flop synchronizer, a Gray pointer or a level handshake, so each path
# keeps a bound shorter than the fastest period and is not held.
foreach {from to} {core_clk hclk hclk core_clk core_clk link_clk link_clk core_clk hclk link_clk link_clk hclk} {
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
