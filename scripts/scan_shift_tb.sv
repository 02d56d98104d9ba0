// ------------------------------------------------------------------
// scan_shift_tb.sv   Pattern flush through every chain of the netlists
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = 16;
  localparam int LONGEST = 1500;
  localparam int PATTERN = 256;

  logic              scan_clk = 0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  always #20.0 scan_clk = ~scan_clk;

  // Shift mode, with every reset pin released so the flops shift
  dtp_top dut (
    .core_clk    (1'b0),
    .core_rst_n  (1'b1),
    .hclk        (1'b0),
    .hresetn     (1'b1),
    .link_clk    (1'b0),
    .link_rst_n  (1'b1),
    .tdc_valid   (4'h0),
    .tdc_pixel   (48'h0),
    .tdc_time    (48'h0),
    .tdc_window  (),
    .depth_valid (),
    .depth_ready (1'b0),
    .depth_data  (),
    .hsel        (1'b0),
    .haddr       (12'h0),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'b010),
    .hwdata      (32'h0),
    .hready      (1'b1),
    .hreadyout   (),
    .hresp       (),
    .hrdata      (),
    .scan_clk    (scan_clk),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Each chain's pattern: a leading one as the marker, then a sequence of
  // its own, so that crossed chains show
  logic [PATTERN:0] pattern [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ 16'(c * 40503);
      pattern[c][0] = 1'b1;
      for (int n = 1; n <= PATTERN; n++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[c][n] = state[0];
      end
    end
  end

  function automatic logic pattern_bit(int chain, int n);
    return n <= PATTERN ? pattern[chain][n] : 1'b0;
  endfunction

  int length   [CHAINS];
  int checked  [CHAINS];
  int mismatch [CHAINS];

  initial begin
    string sdf;
    int    failed;
    int    flops;

    if ($value$plusargs("sdf=%s", sdf)) $sdf_annotate(sdf, dut);
    failed = 0;
    flops  = 0;
    foreach (length[c]) begin
      length[c]   = 0;
      checked[c]  = 0;
      mismatch[c] = 0;
    end

    // Clear every chain with zeros
    repeat (LONGEST) @(negedge scan_clk);

    // Pattern in, and out after each chain's length
    for (int cycle = 0; cycle < LONGEST + PATTERN + 2; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        logic out;
        out = scan_out[c];
        if (length[c] == 0) begin
          if (out === 1'b1) length[c] = cycle;
          else if (out !== 1'b0) mismatch[c]++;
        end else if (cycle - length[c] <= PATTERN) begin
          checked[c]++;
          if (out !== pattern_bit(c, cycle - length[c])) mismatch[c]++;
        end
        scan_in[c] = pattern_bit(c, cycle);
      end
      @(negedge scan_clk);
    end

    // Verdict
    foreach (length[c]) begin
      $display("chain %2d: %4d flops, %3d pattern bits checked, %0d wrong or unknown", c, length[c], checked[c], mismatch[c]);
      if (length[c] == 0 || checked[c] != PATTERN || mismatch[c] != 0) failed++;
      flops += length[c];
    end
    if (failed > 0) $display("FAIL scan shift: %0d of %0d chains lost or changed the pattern", failed, CHAINS);
    else $display("PASS scan shift: %0d chains, %0d flops, %0d pattern bits each", CHAINS, flops, PATTERN);
    $finish;
  end

endmodule
