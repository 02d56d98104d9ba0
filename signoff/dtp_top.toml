# ------------------------------------------------------------------
# dtp_top.toml   Depth tracker top level, sign-off settings
# ------------------------------------------------------------------

include = "signoff/dtp_top.limits.toml"
design  = "design.json"

[files]
synth = "build/dtp_top/synth.v"
odb   = "build/dtp_top/placed.odb"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "dtp_quad"
lef  = "build/dtp_quad/dtp_quad.lef"
lib  = { slow = "build/dtp_quad/dtp_quad_slow.lib", typical = "build/dtp_quad/dtp_quad_typ.lib", fast = "build/dtp_quad/dtp_quad_fast.lib" }

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dtp_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dtp_top_shift.sdc"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace every flop before the grid and are stitched after placement"

# ------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------

# Shift mode
[[coverage.exclude]]
module = "dtp_clock_ctrl"
text   = ["assign quad_rst_n = test_mode ?"]
reason = "shift mode only. The functional bench ties test_mode low, and scan shift is simulated on the netlists by a bench of its own."

[[coverage.exclude]]
module = "dtp_regs"
text   = ["assign hclk_request_n = test_mode ?"]
reason = "shift mode only. The functional bench ties test_mode low, and scan shift is simulated on the netlists by a bench of its own."

[[coverage.exclude]]
module = "dtp_reset_sync"
text   = ["assign rst_n_out = test_mode ?"]
reason = "shift mode only. The functional bench ties test_mode low, and scan shift is simulated on the netlists by a bench of its own."

# Unreachable arms
[[coverage.exclude]]
module = "dtp_counter"
text   = ["if (sum[32]) begin"]
reason = "saturation takes at least 2^30 core cycles (9.3 s at four events per cycle), far beyond any bench run"

[[coverage.exclude]]
module = "dtp_tracker"
text   = ["(totals_miss == 3'd7)"]
reason = "a stored miss count is 0 or below LOSS_COUNT, so at most 6, and no word that the sweep reads holds 7"

[[coverage.exclude]]
module = "dtp_depth_fifo"
text   = ["else if (state == RUN && other == FLUSH)"]
reason = "the far side's reset request and its FLUSH state pass the same number of stages, so a running side sees both on one edge and leaves by the request. Only synchronizers that resolve the two apart reach this arm, and simulation does not model that."

# The default item of the wait branch in the dtp_regs transfer state machine
# is unreachable too, because hreadyout is high in every state it holds. It
# stays in the uncovered list, because an exclusion by its text would also
# drop four reached default items.
