# ------------------------------------------------------------------
# dtp_quad.toml   Quadrant partition, sign-off settings
# ------------------------------------------------------------------

include = "signoff/dtp_quad.limits.toml"
design  = "designs/dtp_quad.json"

# The build folder can be moved for a trial layout (-D build=...)
[vars]
build = "build"

[files]
synth = "$build/dtp_quad/synth.v"
odb   = "$build/dtp_quad/final.odb"
gds   = "$build/dtp_quad/dtp_quad.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dtp_quad_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dtp_quad_shift.sdc"]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Every partition port is registered on both sides, and each side gets half
# the period. Scan ports keep a quarter of the scan period.
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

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
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace every flop before the grid and are stitched after placement"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer or clock mux for test mode to act on, and the port keeps its interface equal to the top's wiring"

# ------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------

[[coverage.exclude]]
module = "dtp_tracker"
text   = ["(totals_miss == 3'd7)"]
reason = "a stored miss count is 0 or below LOSS_COUNT, so at most 6, and no word that the sweep reads holds 7"

# ------------------------------------------------------------------
# Partition bench
# ------------------------------------------------------------------

# The top's bench cannot see stat_busy, which the top reads only after the
# init pass has ended, so a bench on the partition's own ports times it.
[[extra_bench]]
top      = "dtp_quad_tb"
files    = ["tb/dtp_quad_tb.sv"]
plusargs = ["+test=init_sweep"]
