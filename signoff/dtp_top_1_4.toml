# ------------------------------------------------------------------
# dtp_top_1_4.toml   Release 1.4 ECO of the top, sign-off settings
# ------------------------------------------------------------------

include  = "signoff/dtp_top.limits.toml"
design   = "eco/release_1_4.json"
patience = 3

# The build folder can be moved for a trial layout (-D build=...)
[vars]
build = "build"

# ------------------------------------------------------------------
# Frozen release database
# ------------------------------------------------------------------

# The ECO starts from the routed top of release 1.3, the counter clear ECO,
# which make rebuilds from the frozen scripts and patches
[frozen]
start  = "$build/dtp_top_counter_clear/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new registers and clock leaf buffers, the buffer that the repair
# stage sizes up and moves, then the 300 start cells that lost every load
# with the old cones, as the edit's log lists them (eco: removed)
except = ["u_regs.load_*", "u_collector.position*10*", "eco_clock*", "place8053",
          "_11508_", "_11510_", "_11511_", "_11512_", "_11513_", "_11514_", "_11515_", "_11516_", "_11517_",
          "_11518_", "_11519_", "_11520_", "_11522_", "_11523_", "_11524_", "_11525_", "_11526_", "_11527_",
          "_11528_", "_11529_", "_11530_", "_11531_", "_11532_", "_11533_", "_11534_", "_11535_", "_11536_",
          "_11537_", "_11538_", "_11539_", "_11540_", "_11541_", "_11542_", "_11543_", "_11544_", "_11545_",
          "_11546_", "_11547_", "_11549_", "_11553_", "_11555_", "_11556_", "_11557_", "_11560_", "_11564_",
          "_11567_", "_11569_", "_11570_", "_11571_", "_11572_", "_11573_", "_11574_", "_11575_", "_11576_",
          "_11577_", "_11578_", "_11579_", "_11580_", "_11581_", "_11582_", "_11584_", "_11585_", "_11586_",
          "_11587_", "_11588_", "_11589_", "_11590_", "_11591_", "_11592_", "_11593_", "_11594_", "_11595_",
          "_11596_", "_11597_", "_11598_", "_11599_", "_11600_", "_11601_", "_11603_", "_11604_", "_11605_",
          "_11606_", "_11607_", "_11608_", "_11609_", "_11610_", "_11611_", "_11612_", "_11613_", "_11614_",
          "_11615_", "_14474_", "_14475_", "_14476_", "_14477_", "_14478_", "_14479_", "_14620_", "_14621_",
          "_14622_", "_14623_", "_14626_", "_14627_", "_14628_", "_14629_", "_14630_", "_14631_", "_14632_",
          "_14633_", "_14635_", "_14636_", "_14637_", "_14638_", "_14639_", "_14640_", "_14641_", "_14642_",
          "_14644_", "_14645_", "_14646_", "_14647_", "_14648_", "_14649_", "_14650_", "_14651_", "_14652_",
          "_14653_", "_14654_", "_14656_", "_14657_", "_14658_", "_14659_", "_14660_", "_14661_", "_14662_",
          "_14663_", "_14664_", "_14666_", "_14667_", "_14668_", "_14669_", "_14670_", "_14671_", "_14672_",
          "_14673_", "_14674_", "_14675_", "_14677_", "_14678_", "_14679_", "_14680_", "_14681_", "_14682_",
          "_14683_", "_14684_", "_14685_", "_14687_", "_14688_", "_14689_", "_14690_", "_14691_", "_14693_",
          "_14694_", "_14695_", "_14696_", "_14697_", "_14698_", "_14699_", "_14700_", "_14701_", "_14703_",
          "_14704_", "_14706_", "_14707_", "_14708_", "_14709_", "_14710_", "_14711_", "_14712_", "_14713_",
          "_14714_", "_14715_", "_14716_", "_14717_", "_14718_", "_14719_", "_14720_", "_14721_", "_14722_",
          "_14723_", "_14724_", "_14725_", "_14726_", "_14727_", "_14728_", "_14729_", "_14730_", "_14731_",
          "_14732_", "_14733_", "_14734_", "_14735_", "_14736_", "_14737_", "_14738_", "_14739_", "_14740_",
          "_14741_", "_14742_", "_14743_", "_14744_", "_14745_", "_14746_", "_14747_", "_14750_", "_14751_",
          "_14753_", "_14754_", "_17238_", "_17239_", "_17240_", "_17241_", "_17242_", "_17243_", "_17327_",
          "_17328_", "_17329_", "_17331_", "_17332_", "_17333_", "_17334_", "_17336_", "_17337_", "_17338_",
          "_17342_", "_17343_", "_17344_", "_17347_", "_17348_", "_17349_", "_17350_", "_17352_", "_17353_",
          "_17354_", "_17355_", "_17356_", "_17358_", "_17359_", "_17464_", "_17465_", "_17472_", "_17473_",
          "_17474_", "_17475_", "_17476_", "_17477_", "_17478_", "_17479_", "_17480_", "_17481_", "_17482_",
          "_17483_", "_17524_", "_17525_", "_17526_", "_17538_", "_17539_", "_17540_", "_17541_", "_17542_",
          "_17561_", "_17563_", "_17567_", "_17568_", "_17569_", "_17571_", "_17573_", "_17574_", "_17575_",
          "_17576_", "place7866", "place8068", "place8220", "place8221", "place8222", "place8223",
          "place8224", "place8275", "place8703", "place8704", "place8705", "place8706", "place8707",
          "place8708", "place8709", "place8710", "place8711", "place8712", "place8713", "wire9587"]
reason = "the load registers of the pending copy and bit 10 of the collector's word position are new, each beside the register that reads it and on a new leaf buffer of that register's branch. The release's repair stage sizes the start buffer place8053 up from sg13g2_buf_1 to sg13g2_buf_2 for setup, and the detailed placer moves it by one site (0.48 um). Every other start cell keeps its place or, where the rebuilt cones left it without a load, is removed. Only the patch's gates, buffers, tie cells, diodes and fill are added."

[files]
synth = "$build/dtp_top_1_4/synth.v"
odb   = "$build/dtp_top_1_4/final.odb"
gds   = "$build/dtp_top_1_4/dtp_top.gds"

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
to     = ["u_regs.load_accum", "u_regs.load_bin_shift", "u_regs.load_gain", "u_regs.load_gap",
          "u_regs.load_lock_thresh", "u_regs.load_loss_count"]
reason = "the committed copy is held while the offer is up, and the core captures it into its load registers only once the synchronized offer is seen"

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

# The edit adds 626 cells (specification, section 15.2). The release's
# repair stage may add hold and setup buffers on top, for which 12 more, 2%
# of the edit, are allowed. Only the buffer that the repair stage sizes
# up may move, and the 300 cells of the old cones that lost every load are
# the only ones removed.
[[goal]]
figure = "cells_added"
max    = 638

[[goal]]
figure = "cells_moved"
max    = 1

[[goal]]
figure = "cells_removed"
max    = 300

# Recorded without a bound
[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
