# ------------------------------------------------------------------
# scan.tcl   Scan flop replacement
# ------------------------------------------------------------------

source flow/open.tcl

# Scan flops
# Replaced before the power grid, since scan_replace crashes on IHP once the
# grid is built. The chains are stitched after placement.
scan_replace

write_db $::env(OUT)/scan.odb
