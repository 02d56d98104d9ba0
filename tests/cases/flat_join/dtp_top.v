// ------------------------------------------------------------------
// dtp_top.v   Small top with four partitions for the join case
// ------------------------------------------------------------------

module dtp_top (core_clk, evt_in, res_out);
  input core_clk;
  input evt_in;
  output [3:0] res_out;

  wire evt_q;
  wire tie_high;
  wire [3:0] result;

  sg13g2_tiehi tie_cell (.L_HI(tie_high));
  sg13g2_dfrbp_1 launch_reg (.CLK(core_clk), .D(evt_in), .RESET_B(tie_high), .Q(evt_q));

  dtp_quad u_quad0 (.core_clk(core_clk), .evt0_valid(evt_q), .res_valid(result[0]));
  dtp_quad u_quad1 (.core_clk(core_clk), .evt0_valid(evt_q), .res_valid(result[1]));
  dtp_quad u_quad2 (.core_clk(core_clk), .evt0_valid(evt_q), .res_valid(result[2]));
  dtp_quad u_quad3 (.core_clk(core_clk), .evt0_valid(evt_q), .res_valid(result[3]));

  sg13g2_dfrbp_1 \capture_reg[0] (.CLK(core_clk), .D(result[0]), .RESET_B(tie_high), .Q(res_out[0]));
  sg13g2_dfrbp_1 \capture_reg[1] (.CLK(core_clk), .D(result[1]), .RESET_B(tie_high), .Q(res_out[1]));
  sg13g2_dfrbp_1 \capture_reg[2] (.CLK(core_clk), .D(result[2]), .RESET_B(tie_high), .Q(res_out[2]));
  sg13g2_dfrbp_1 \capture_reg[3] (.CLK(core_clk), .D(result[3]), .RESET_B(tie_high), .Q(res_out[3]));
endmodule
