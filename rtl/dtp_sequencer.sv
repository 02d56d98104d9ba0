// ------------------------------------------------------------------
// dtp_sequencer.sv   Sub-frame timeline, quadrant stops, active copy
// ------------------------------------------------------------------

module dtp_sequencer
  import dtp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] pending_accum,
  input  logic [15:0] pending_gap,
  input  logic [2:0]  pending_bin_shift,
  input  logic [3:0]  pending_gain,
  input  logic [10:0] pending_lock_thresh,
  input  logic [2:0]  pending_loss_count,
  input  logic        pending_valid,
  output logic        pending_take,

  input  logic [3:0]  stop_request,
  input  logic [3:0]  quad_busy,
  output logic [3:0]  quad_run,
  output logic        init_active,

  output logic        tdc_window,
  output logic [3:0]  stopped,
  output logic        seq_init,
  output logic [3:0]  seq_gap,
  output logic [3:0]  seq_sweep,
  output logic        sweep_start,
  output logic [3:0]  swept,

  output logic [2:0]  cfg_bin_shift,
  output logic [3:0]  cfg_gain,
  output logic [10:0] cfg_lock_thresh,
  output logic [2:0]  cfg_loss_count,

  output logic [15:0] subframe,
  output logic [15:0] commit_subframe,
  output logic [3:0]  qstat_stopped,
  output logic [3:0]  qstat_boundary,
  output logic [63:0] qstat_subframe
);

  // Issue seq_init a few cycles after reset, because the partitions leave
  // reset two cycles after this unit
  localparam int INIT_START = 4;
  localparam int INIT_END   = INIT_START + INIT_CYCLES;

  logic [15:0] count;
  logic [15:0] window_length;
  logic [15:0] gap_length;
  logic        loaded;
  logic        init_done;
  logic        window_begin;
  logic        gap_begin;
  logic        drain_end;
  logic [15:0] next_subframe;
  logic [15:0] pending_window_length;
  logic [15:0] pending_gap_length;

  // ------------------------------------------------------------------
  // Boundaries
  // ------------------------------------------------------------------

  assign init_done     = init_active && count == 16'(INIT_END);
  assign window_begin  = (init_done && loaded && quad_busy == '0) ||
                         (!init_active && !tdc_window && count == gap_length);
  assign gap_begin     = tdc_window && count == window_length;
  assign drain_end     = !init_active && !tdc_window && count == 16'(DRAIN);
  assign next_subframe = subframe + 16'd1;

  // ------------------------------------------------------------------
  // Timeline
  // ------------------------------------------------------------------

  // Count window and gap cycles from 1 and compare with the lengths
  // themselves, to keep a subtraction off the take path

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      tdc_window  <= 1'b0;
      count       <= '0;
      seq_init    <= 1'b0;
      seq_gap     <= '0;
      seq_sweep   <= '0;
      sweep_start <= 1'b0;
      subframe    <= '0;
    end else begin
      if (window_begin || gap_begin) begin
        count <= 16'd1;
      end else if (!init_done) begin
        count <= count + 16'd1;
      end

      if (window_begin) begin
        init_active <= 1'b0;
        tdc_window  <= 1'b1;
        subframe    <= next_subframe;
      end else if (gap_begin) begin
        tdc_window <= 1'b0;
      end

      seq_init    <= init_active && count == 16'(INIT_START);
      seq_gap     <= gap_begin ? ~stop_request : '0;
      seq_sweep   <= drain_end ? ~stopped : '0;
      sweep_start <= drain_end;
    end
  end

  // ------------------------------------------------------------------
  // Quadrant stops
  // ------------------------------------------------------------------

  // Keep the clock of a quadrant stopped at a gap start running through the
  // drain, because its bank queues and pipelines still hold window events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped        <= '0;
      quad_run       <= '1;
      swept          <= '0;
      qstat_stopped  <= '0;
      qstat_boundary <= '0;
      qstat_subframe <= '0;
    end else begin
      if (window_begin || gap_begin) begin
        stopped <= stop_request;
      end

      if (window_begin) begin
        quad_run <= ~stop_request;
      end else if (gap_begin) begin
        quad_run <= quad_run | ~stop_request;
      end else if (drain_end) begin
        quad_run <= ~stopped;
      end

      if (drain_end) begin
        swept <= ~stopped;
      end

      for (int q = 0; q < 4; q++) begin
        if ((window_begin || gap_begin) && stop_request[q] != stopped[q]) begin
          qstat_stopped[q]           <= stop_request[q];
          qstat_boundary[q]          <= gap_begin;
          qstat_subframe[16*q +: 16] <= gap_begin ? subframe : next_subframe;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Active configuration
  // ------------------------------------------------------------------

  // Take a pending copy at once during the init pass, where it is the
  // reload, and otherwise only at a window start
  assign pending_take = pending_valid && (init_active || window_begin);

  assign pending_window_length = pending_accum < 16'(WINDOW_MIN) ? 16'(WINDOW_MIN) : pending_accum;
  assign pending_gap_length    = pending_gap < 16'(GAP_MIN) ? 16'(GAP_MIN) : pending_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded          <= 1'b0;
      window_length   <= 16'd2000;
      gap_length      <= 16'd1200;
      cfg_bin_shift   <= 3'd4;
      cfg_gain        <= 4'd8;
      cfg_lock_thresh <= 11'd8;
      cfg_loss_count  <= 3'd4;
      commit_subframe <= '0;
    end else if (pending_take) begin
      loaded          <= 1'b1;
      window_length   <= pending_window_length;
      gap_length      <= pending_gap_length;
      cfg_bin_shift   <= pending_bin_shift;
      cfg_gain        <= pending_gain;
      cfg_lock_thresh <= pending_lock_thresh;
      cfg_loss_count  <= pending_loss_count;
      commit_subframe <= init_active ? 16'd0 : next_subframe;
    end
  end

endmodule
