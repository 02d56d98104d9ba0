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
