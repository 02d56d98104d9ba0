# ------------------------------------------------------------------
# dtp_top_counter_clear.toml   Counter clear ECO of the top, sign-off settings
# ------------------------------------------------------------------

include  = "signoff/dtp_top.limits.toml"
design   = "eco/design.json"
patience = 3

# The build folder can be moved for a trial layout (-D build=...)
[vars]
build = "build"

# ------------------------------------------------------------------
# Frozen release database
# ------------------------------------------------------------------

# The ECO starts from the routed top of release 1.2, which make rebuilds
# from the frozen scripts
[frozen]
start  = "$build/dtp_top/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.data_clear*", "u_regs.link_clear*"]
reason = "the read-and-clear aliases add two registers, data_clear and link_clear, each on an hclk leaf of the tree; every start cell keeps its place, and only the ECO's gates, buffers, tie cells, diodes and fill are added"

[files]
synth = "$build/dtp_top_counter_clear/synth.v"
odb   = "$build/dtp_top_counter_clear/final.odb"
gds   = "$build/dtp_top_counter_clear/dtp_top.gds"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name   = "dtp_quad"
lef    = "$build/dtp_quad/dtp_quad.lef"
gds    = "$build/dtp_quad/dtp_quad.gds"
lib    = { slow = "$build/dtp_quad/dtp_quad_slow.lib", typical = "$build/dtp_quad/dtp_quad_typ.lib", fast = "$build/dtp_quad/dtp_quad_fast.lib" }
report = "$build/signoff/dtp_quad/report.json"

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

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]",
          "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]",
          "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register has a bit above 15, and bits not listed are ignored on write (interface, access rules); a transfer is taken on htrans[1] alone, so SEQ and NONSEQ are treated alike"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# The hclk and link_clk chains end on scan_out on whichever register the
# stitching reaches last, so this entry names no source and comes first.
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
reason = "scan_out carries chain data only in shift mode, where every chain runs on scan_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_depth_fifo.core_state", "u_depth_fifo.link_state", "u_depth_fifo.read_gray", "u_depth_fifo.write_gray",
          "u_regs.commit_ack", "u_regs.offer", "u_regs.quad_stop", "u_regs.reload_want",
          "u_regs.u_core_reply.acknowledge", "u_regs.u_core_request_end.request",
          "u_regs.u_link_reply.acknowledge", "u_regs.u_link_request_end.request"]
reason = "QUAD_STOP bits, the offer, request and acknowledge levels and the FIFO's Gray pointers each pass a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.committed_accum", "u_regs.committed_bin_shift", "u_regs.committed_gain", "u_regs.committed_gap",
          "u_regs.committed_lock_thresh", "u_regs.committed_loss_count"]
to     = ["u_regs.pending_accum", "u_regs.pending_bin_shift", "u_regs.pending_gain", "u_regs.pending_gap",
          "u_regs.pending_lock_thresh", "u_regs.pending_loss_count"]
reason = "the committed copy is held while the offer is up, and the core loads its pending copy only once the synchronized offer is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.data_addr", "u_regs.u_core_reply.data", "u_regs.u_link_reply.data"]
to     = ["u_regs.u_core_reply.data", "u_regs.remote_data"]
reason = "the read address is held while the request is up and the reply data while the acknowledge is up, and each side takes them only after the synchronized level"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.data_addr", "u_regs.data_clear", "u_regs.link_clear"]
to     = ["u_distributor.g_cause*.g_quadrant*.u_count.count", "u_collector.u_dropped.count",
          "u_collector.u_discard.count", "u_depth_fifo.u_pad.count"]
reason = "the held address and the alias bits are held while the request is up, and a counter restarts only on the reply's take, the first edge with the synchronized request high and no acknowledge"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_clock_ctrl.u_core_reset_sync.meta", "u_clock_ctrl.u_core_reset_sync.held"]
reason = "core_rst_n is asserted asynchronously and released through the two-stage synchronizer of the core domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["link_rst_n"]
to     = ["u_clock_ctrl.u_link_reset_sync.meta", "u_clock_ctrl.u_link_reset_sync.held"]
reason = "link_rst_n is asserted asynchronously and released through the two-stage synchronizer of the link domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_clock_ctrl.u_core_reset_sync.held", "u_clock_ctrl.u_link_reset_sync.held",
          "u_regs.ctrl_core_reset", "u_regs.ctrl_link_reset", "u_regs.hresetn_held"]
reason = "each domain's reset reaches the other domains only as a reset request, through a synchronizer whose first stage it sets asynchronously"


# ------------------------------------------------------------------
# ECO targets
# ------------------------------------------------------------------

# The edit adds 901 cells (specification, section 14.2: 59 muxes, 677 NOR
# gates, 92 restart buffers, 58 decode gates, 2 alias flops, 9 tie cells and
# 4 fanout buffers). The release's repair stage may add hold and setup
# buffers on top, for which 19 more, 2% of the edit, are allowed. No start
# cell may move or go.
[[goal]]
figure = "cells_added"
max    = 920

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# Recorded without a bound
[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
