# ------------------------------------------------------------------
# dtp_top.toml   Depth tracker top level, sign-off settings
# ------------------------------------------------------------------

include = "signoff/dtp_top.limits.toml"
design  = "design.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
