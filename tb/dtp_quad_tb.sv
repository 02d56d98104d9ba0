// ------------------------------------------------------------------
// dtp_quad_tb.sv   Partition port bench: init pass and sweeps
// ------------------------------------------------------------------

module dtp_quad_tb;

  import dtp_pkg::*;

  localparam int PIXELS = 1024;

  // ------------------------------------------------------------------
  // Clock, reset and ports
  // ------------------------------------------------------------------

  real  period = 8.695;
  logic core_clk = 0;
  logic core_rst_n = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2) core_clk = ~core_clk;
  end

  logic        seq_init  = 0;
  logic        seq_gap   = 0;
  logic        seq_sweep = 0;
  logic        res_valid;
  logic [15:0] res_data;
  logic        stat_busy;
  logic [10:0] stat_sweep_len;
  logic [1:0]  stat_sat;
  logic [1:0]  scan_out;

  dtp_quad dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out),
    .evt0_valid      (1'b0),
    .evt0_addr       ('0),
    .evt0_time       ('0),
    .evt1_valid      (1'b0),
    .evt1_addr       ('0),
    .evt1_time       ('0),
    .seq_init        (seq_init),
    .seq_gap         (seq_gap),
    .seq_sweep       (seq_sweep),
    .cfg_bin_shift   (3'd2),
    .cfg_gain        (4'd8),
    .cfg_lock_thresh (11'd16),
    .cfg_loss_count  (3'd3),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .stat_busy       (stat_busy),
    .stat_sweep_len  (stat_sweep_len),
    .stat_sat        (stat_sat)
  );

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  int errors = 0;
  int cycle  = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) $display("cycle %0d: %s", cycle, text);
  endtask

  task automatic pulse(ref logic strobe);
    @(negedge core_clk);
    strobe = 1;
    @(negedge core_clk);
    strobe = 0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // The init pass writes 1,024 words, one per bank and cycle, and must end
  // within the top's INIT_CYCLES. The port registers delay stat_busy by up
  // to two cycles.
  task automatic init_pass;
    int busy_cycles = 0;
    pulse(seq_init);
    for (int i = 1; i <= INIT_CYCLES; i++) begin
      if (stat_busy) busy_cycles++;
      else if (i > 2 && i <= PIXELS / 2) fail($sformatf("stat_busy low %0d cycles into the init pass", i));
      if (res_valid) fail("result during the init pass");
      @(negedge core_clk);
    end
    if (stat_busy) fail($sformatf("stat_busy still high %0d cycles after seq_init", INIT_CYCLES));
    $display("init pass: stat_busy high for %0d cycles", busy_cycles);
  endtask

  // Pixel p's result comes RES_LATENCY + p cycles after seq_sweep. A pixel
  // that has seen no event since the init pass stays in acquire, so its
  // confidence is 0 and its result is 0x0000.
  task automatic sweep(int drain);
    int results = 0;
    int expected_length = drain + PIXELS + RES_LATENCY;
    pulse(seq_gap);
    idle(drain - 2);
    @(negedge core_clk);
    seq_sweep = 1;
    for (int i = 0; i < RES_LATENCY + PIXELS + 40; i++) begin
      @(negedge core_clk);
      seq_sweep = 0;
      if (i + 1 > 2 && i + 1 < RES_LATENCY + PIXELS && !stat_busy) fail($sformatf("stat_busy low %0d cycles into the sweep", i + 1));
      if (res_valid) begin
        if (i + 1 != RES_LATENCY + results) fail($sformatf("result %0d at %0d cycles after seq_sweep", results, i + 1));
        if (res_data !== 16'h0000) fail($sformatf("result %0d is 0x%04h", results, res_data));
        results++;
      end
    end
    if (results != PIXELS) fail($sformatf("%0d results in the sweep", results));
    if (stat_busy) fail("stat_busy still high after the sweep");
    if (stat_sweep_len != 11'(expected_length))
      fail($sformatf("sweep length %0d after a drain of %0d, %0d wanted", stat_sweep_len, drain, expected_length));
    $display("sweep after a drain of %0d: %0d results, length %0d", drain, results, stat_sweep_len);
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    idle(4);
    core_rst_n = 1;
    idle(4);

    if (stat_busy || res_valid) fail("busy or result out of reset");
    init_pass();
    idle(8);
    sweep(DRAIN);
    idle(20);
    sweep(DRAIN + 40);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
