# ------------------------------------------------------------------
# dtp_quad.toml   Quadrant partition, sign-off settings
# ------------------------------------------------------------------

include = "signoff/dtp_quad.limits.toml"
design  = "designs/dtp_quad.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
