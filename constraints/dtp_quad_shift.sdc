# ------------------------------------------------------------------
# dtp_quad_shift.sdc   Quadrant partition, scan shift mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# scan_clk
# ------------------------------------------------------------------

# The top's clock mux puts scan_clk on the partition's clock port
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# ------------------------------------------------------------------
# Test
# ------------------------------------------------------------------

# Shift mode holds test mode and scan enable high, so only the chains and
# the SRAM inputs are timed.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Every port gets a quarter of the scan period
set port_clock scan_clk
set boundary_ns 10.0
set scan_ns     10.0
source constraints/dtp_quad_ports.sdc
