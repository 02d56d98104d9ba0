// ------------------------------------------------------------------
// dtp_quad.sv   Quadrant partition, two banks and one tracker
// ------------------------------------------------------------------

module dtp_quad
  import dtp_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        evt0_valid,
  input  logic [8:0]  evt0_addr,
  input  logic [11:0] evt0_time,
  input  logic        evt1_valid,
  input  logic [8:0]  evt1_addr,
  input  logic [11:0] evt1_time,
  input  logic        seq_init,
  input  logic        seq_gap,
  input  logic        seq_sweep,
  input  logic [2:0]  cfg_bin_shift,
  input  logic [3:0]  cfg_gain,
  input  logic [10:0] cfg_lock_thresh,
  input  logic [2:0]  cfg_loss_count,
  output logic        res_valid,
  output logic [15:0] res_data,
  output logic        stat_busy,
  output logic [10:0] stat_sweep_len,
  output logic [1:0]  stat_sat
);

  // Chains are stitched by the flow
  assign scan_out = 2'b00;

  // Input registers, E0 for the events
  logic                  event0_valid;
  logic [ADDR_WIDTH-1:0] event0_addr;
  logic [TIME_WIDTH-1:0] event0_time;
  logic                  event1_valid;
  logic [ADDR_WIDTH-1:0] event1_addr;
  logic [TIME_WIDTH-1:0] event1_time;
  logic                  init_start;
  logic                  gap_start;
  logic                  sweep_start;
  logic [2:0]            bin_shift;
  logic [3:0]            gain;
  logic [10:0]           lock_thresh;
  logic [2:0]            loss_count;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event0_valid <= 1'b0;
      event1_valid <= 1'b0;
      init_start   <= 1'b0;
      gap_start    <= 1'b0;
      sweep_start  <= 1'b0;
    end else begin
      event0_valid <= evt0_valid;
      event1_valid <= evt1_valid;
      init_start   <= seq_init;
      gap_start    <= seq_gap;
      sweep_start  <= seq_sweep;
    end
  end

  always_ff @(posedge core_clk) begin
    event0_addr <= evt0_addr;
    event0_time <= evt0_time;
    event1_addr <= evt1_addr;
    event1_time <= evt1_time;
    bin_shift   <= cfg_bin_shift;
    gain        <= cfg_gain;
    lock_thresh <= cfg_lock_thresh;
    loss_count  <= cfg_loss_count;
  end

  // Quadrant control
  logic [1:0]            read_enable;
  logic [ADDR_WIDTH-1:0] read_addr;
  logic                  fetch_valid;
  logic                  fetch_bank;
  logic                  track_valid;
  logic [15:0]           track_head;
  logic [1:0]            write_enable;
  logic [ADDR_WIDTH-1:0] write_addr;
  logic [15:0]           write_head;

  dtp_quad_ctrl u_ctrl (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .init_start   (init_start),
    .gap_start    (gap_start),
    .sweep_start  (sweep_start),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .fetch_valid  (fetch_valid),
    .fetch_bank   (fetch_bank),
    .track_valid  (track_valid),
    .track_head   (track_head),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_head   (write_head),
    .busy         (stat_busy),
    .sweep_len    (stat_sweep_len)
  );

  // Banks, even and odd columns
  logic [WORD_WIDTH-1:0] read_word0;
  logic [WORD_WIDTH-1:0] read_word1;

  dtp_bank u_bank0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .bin_shift    (bin_shift),
    .event_valid  (event0_valid),
    .event_addr   (event0_addr),
    .event_time   (event0_time),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr),
    .read_word    (read_word0),
    .write_enable (write_enable[0]),
    .write_addr   (write_addr),
    .write_head   (write_head),
    .saturated    (stat_sat[0])
  );

  dtp_bank u_bank1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .bin_shift    (bin_shift),
    .event_valid  (event1_valid),
    .event_addr   (event1_addr),
    .event_time   (event1_time),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr),
    .read_word    (read_word1),
    .write_enable (write_enable[1]),
    .write_addr   (write_addr),
    .write_head   (write_head),
    .saturated    (stat_sat[1])
  );

  // Tracker lane
  dtp_tracker u_tracker (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .bin_shift   (bin_shift),
    .gain        (gain),
    .lock_thresh (lock_thresh),
    .loss_count  (loss_count),
    .fetch_valid (fetch_valid),
    .fetch_bank  (fetch_bank),
    .read_word0  (read_word0),
    .read_word1  (read_word1),
    .track_valid (track_valid),
    .track_head  (track_head),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

endmodule
