# ------------------------------------------------------------------
# image.tcl   Layout picture of a checkpoint
# ------------------------------------------------------------------

# Supply nets are left out, since the grid hides the cells below it
read_db $::env(FROM)
save_image -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
