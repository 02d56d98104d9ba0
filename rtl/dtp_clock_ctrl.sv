// ------------------------------------------------------------------
// dtp_clock_ctrl.sv   Root clocks, domain resets, quadrant clock gates
// ------------------------------------------------------------------

module dtp_clock_ctrl (
  input  logic       core_clk_in,
  input  logic       hclk_in,
  input  logic       link_clk_in,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       core_rst_n_in,
  input  logic       link_rst_n_in,
  input  logic       ctrl_core_reset,
  input  logic       ctrl_link_reset,
  input  logic       init_active,
  input  logic [3:0] quad_run,
  output logic       core_clk,
  output logic       hclk,
  output logic       link_clk,
  output logic       core_rst_n,
  output logic       link_rst_n,
  output logic [3:0] quad_clk,
  output logic [3:0] quad_rst_n
);

  // ------------------------------------------------------------------
  // Root clock muxes
  // ------------------------------------------------------------------

  dtp_clock_mux u_core_clk_mux (
    .functional_clk (core_clk_in),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (core_clk)
  );

  dtp_clock_mux u_hclk_mux (
    .functional_clk (hclk_in),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (hclk)
  );

  dtp_clock_mux u_link_clk_mux (
    .functional_clk (link_clk_in),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (link_clk)
  );

  // ------------------------------------------------------------------
  // Domain resets
  // ------------------------------------------------------------------

  logic core_reset_source_n;
  logic link_reset_source_n;

  // Mask the CTRL bits in test mode, because they are hclk flops and the
  // domain resets must follow the pins during scan
  assign core_reset_source_n = core_rst_n_in & (test_mode | ~ctrl_core_reset);
  assign link_reset_source_n = link_rst_n_in & (test_mode | ~ctrl_link_reset);

  dtp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_reset_source_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dtp_reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_n_in  (link_reset_source_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n)
  );

  // ------------------------------------------------------------------
  // Partition reset pipeline
  // ------------------------------------------------------------------

  logic [3:0] quad_reset_first;
  logic [3:0] quad_reset_second;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      quad_reset_first  <= '0;
      quad_reset_second <= '0;
    end else begin
      quad_reset_first  <= '1;
      quad_reset_second <= quad_reset_first;
    end
  end

  // Bypass the pipeline in test mode, because its flops sit on scan chains
  // and would reset the partitions while shifting
  assign quad_rst_n = test_mode ? {4{core_rst_n}} : quad_reset_second;

  // ------------------------------------------------------------------
  // Quadrant clock gates
  // ------------------------------------------------------------------

  logic [3:0] gate_enable;

  // Hold the gates open through reset and the init pass, because all four
  // partitions must leave reset on one edge and write every pixel word
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gate_enable <= '1;
    end else begin
      gate_enable <= quad_run | {4{init_active}};
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_gate
    dtp_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (gate_enable[q]),
      .test_enable (test_mode),
      .gated_clk   (quad_clk[q])
    );
  end

endmodule
