# ------------------------------------------------------------------
# scan_shift_bad.sed   Partition 0 scan enable tied low in the top
# ------------------------------------------------------------------

/^ *dtp_quad u_quad0 /,/;/ s/\.scan_en([^)]*)/.scan_en(1'b0)/
