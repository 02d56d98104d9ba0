# ------------------------------------------------------------------
# dtp_top.limits.toml   Depth tracker top level, specified limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["link_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------
# Port budgets, slow corner
# ------------------------------------------------------------------

[[timing.port]]
name      = ["tdc_*"]
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name      = ["depth_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ------------------------------------------------------------------
# Throughput, from the workload run
# ------------------------------------------------------------------

[[goal]]
figure = "bench_events_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_sweep_cycles"
max    = 1100

# ------------------------------------------------------------------
# Outline, partitions at 52% around the spine, 1.2:1
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 6071000
