# ------------------------------------------------------------------
# dtp_quad_func.sdc   Quadrant partition, functional mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------

create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

# ------------------------------------------------------------------
# Test
# ------------------------------------------------------------------

# Functional mode holds the scan controls low, so capture paths through the
# scan muxes are timed and shift paths are not.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Boundary registers on both sides share the period; scan gets a quarter
set port_clock core_clk
set boundary_ns 4.348
set scan_ns     2.174
source constraints/dtp_quad_ports.sdc
