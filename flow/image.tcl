# ------------------------------------------------------------------
# image.tcl   Layout picture of a checkpoint
# ------------------------------------------------------------------

read_db $::env(FROM)
save_image -width 640 $::env(IMAGE)
