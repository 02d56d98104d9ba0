// ------------------------------------------------------------------
// dtp_quad.v   Small partition for the parasitics join case
// ------------------------------------------------------------------

module dtp_quad (core_clk, evt0_valid, res_valid, stat_busy);
  input core_clk;
  input evt0_valid;
  output res_valid;
  output stat_busy;

  wire event_q;
  wire tie_high;

  sg13g2_tiehi tie_cell (.L_HI(tie_high));
  sg13g2_dfrbp_1 event_reg (.CLK(core_clk), .D(evt0_valid), .RESET_B(tie_high), .Q(event_q));
  sg13g2_buf_1 result_buf (.A(event_q), .X(res_valid));
  sg13g2_buf_1 busy_buf (.A(event_q), .X(stat_busy));
endmodule
