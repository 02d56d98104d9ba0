// ------------------------------------------------------------------
// four_state_tb.sv   Control outputs known from reset on
// ------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  logic core_clk = 0;
  logic hclk     = 0;
  logic link_clk = 0;

  always #4.3475 core_clk = ~core_clk;
  always #10.0   hclk     = ~hclk;
  always #5.0    link_clk = ~link_clk;

  logic core_rst_n = 0;
  logic hresetn    = 0;
  logic link_rst_n = 0;

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  logic [3:0]  tdc_valid   = '0;
  logic [47:0] tdc_pixel   = '0;
  logic [47:0] tdc_time    = '0;
  logic        depth_ready = 0;
  logic        hsel        = 0;
  logic [11:0] haddr       = '0;
  logic [1:0]  htrans      = '0;
  logic        hwrite      = 0;
  logic [31:0] hwdata      = '0;
  logic [2:0]  hsize       = 3'b010;
  logic        scan_clk    = 0;
  logic        test_mode   = 0;
  logic        scan_en     = 0;
  logic [15:0] scan_in     = '0;
  logic        hready;
  logic        tdc_window;
  logic        depth_valid;
  logic [63:0] depth_data;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [15:0] scan_out;

  assign hready = hreadyout;

  dtp_top dut (.*);

  // ------------------------------------------------------------------
  // Samples on each output's own clock
  // ------------------------------------------------------------------

  bit checking = 0;
  int samples  = 0;
  int unknown  = 0;
  int windows  = 0;
  int words    = 0;

  function automatic void sample(string name, logic [15:0] value);
    if (!checking) return;
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) $display("unknown %s = %b at %0.1f ns", name, value, $realtime);
    end
  endfunction

  always @(negedge core_clk) begin
    sample("tdc_window", 16'(tdc_window));
    sample("scan_out", scan_out);
    if (checking && tdc_window === 1'b1) windows++;
  end

  always @(negedge link_clk) begin
    sample("depth_valid", 16'(depth_valid));
    if (checking && depth_valid === 1'b1 && depth_ready) words++;
    depth_ready = ($urandom % 4) != 0;
  end

  always @(negedge hclk) begin
    sample("hreadyout", 16'(hreadyout));
    sample("hresp", 16'(hresp));
  end

  // ------------------------------------------------------------------
  // AHB-Lite transfers
  // ------------------------------------------------------------------

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    #1;
    hsel   = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    @(posedge hclk);
    #1;
    hsel   = 0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    #100;
    checking = 1;
    #100;
    @(posedge hclk);
    #1;
    hresetn    = 1;
    core_rst_n = 1;
    link_rst_n = 1;

    // Short windows, so two sub-frames fit the run
    transfer(1, 12'h010, 32'd120);
    transfer(1, 12'h014, 32'd1100);
    transfer(1, 12'h008, 32'd0);
    transfer(0, 12'h000, 32'd0);
    transfer(0, 12'h040, 32'd0);

    // Events in every window
    repeat (4200) begin
      @(negedge core_clk);
      tdc_valid = 4'($urandom);
      tdc_pixel = {$urandom, $urandom};
      tdc_time  = {$urandom, $urandom};
    end
    transfer(0, 12'h044, 32'd0);
    transfer(0, 12'h100, 32'd0);

    // Verdict
    // A run in which no window opens or no word leaves has not reached the
    // outputs' working states, so it cannot pass.
    if (unknown > 0) begin
      $display("FAIL four-state: %0d of %0d control output samples unknown from reset on", unknown, samples);
    end else if (windows == 0 || words == 0) begin
      $display("FAIL four-state: run incomplete, %0d window cycles and %0d stream words", windows, words);
    end else begin
      $display("PASS four-state: 0 of %0d control output samples unknown from reset on (%0d window cycles, %0d stream words)",
               samples, windows, words);
    end
    $finish;
  end

endmodule
