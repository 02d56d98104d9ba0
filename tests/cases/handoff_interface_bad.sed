# ------------------------------------------------------------------
# handoff_interface_bad.sed   Moved pin and changed budgets in a hand-off set
# ------------------------------------------------------------------

# tdc_window one track further along the edge
/^  PIN tdc_window$/,/^  END tdc_window$/ s/RECT  1257\.02 2248\.1 1257\.22 2249\.1 ;/RECT  1257.5 2248.1 1257.7 2249.1 ;/

# hwrite arriving 1 ns later
s/^set_input_delay 9\.0000 \(.* -max .*\[get_ports {hwrite}\]\)$/set_input_delay 8.0000 \1/

# depth_valid's late budget no longer taken from a register's clock pin
/^set_output_delay .*{link_clk}.* -max .*\[get_ports {depth_valid}\]$/ s/ -reference_pin \[get_pins {[^}]*}\]//

# Another register nearest the mean scan_clk arrival, which must not fail
s/cfg_lock_thresh_boundary\[0\]\$_DFF_PN0_\/CLK/u_regs.bin_shift[0]$_DFFE_PN0P_\/CLK/g
