# ------------------------------------------------------------------
# dtp_quad_ports.sdc   Quadrant partition drivers, derates and port delays
# ------------------------------------------------------------------

# Drivers and loads
# The partition's timing views are written without a driver on the clock
# port, which would otherwise be counted into every arc of the view.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports core_clk]
}
set_load 0.010 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# Events, sequencer, configuration and reset
set inputs [get_ports {evt0_* evt1_* seq_* cfg_* core_rst_n}]
set_input_delay {*}$outside -max $boundary_ns $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# Results and status
set outputs [get_ports {res_* stat_*}]
set_output_delay {*}$outside -max $boundary_ns $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Scan chains
set_input_delay  {*}$outside -max $scan_ns [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_ns [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
