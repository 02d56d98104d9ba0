// ------------------------------------------------------------------
// dtp_tracker.sv   Gate-tracker lane, one pixel per cycle
// ------------------------------------------------------------------

module dtp_tracker
  import dtp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            bin_shift,
  input  logic [3:0]            gain,
  input  logic [10:0]           lock_thresh,
  input  logic [2:0]            loss_count,
  input  logic                  fetch_valid,
  input  logic                  fetch_bank,
  input  logic [WORD_WIDTH-1:0] read_word0,
  input  logic [WORD_WIDTH-1:0] read_word1,
  output logic                  track_valid,
  output logic [15:0]           track_head,
  output logic                  res_valid,
  output logic [15:0]           res_data
);

  localparam int HALF     = BINS / 2;
  localparam int LATE_LSB = BINS - HALF;

  // Window size from the bin shift
  logic [9:0] window;
  logic [9:0] centre;

  assign window = 10'(BINS) << bin_shift;
  assign centre = window >> 1;

  // Valids of stages 1 to 4
  logic fetched_valid;
  logic halves_valid;
  logic totals_valid;
  logic decided_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
      halves_valid  <= 1'b0;
      totals_valid  <= 1'b0;
      decided_valid <= 1'b0;
    end else begin
      fetched_valid <= fetch_valid;
      halves_valid  <= fetched_valid;
      totals_valid  <= halves_valid;
      decided_valid <= totals_valid;
    end
  end

  // Stage 1, word of the fetching bank
  logic [WORD_WIDTH-1:0] fetched_word;
  logic [BIN_WIDTH-1:0]  bin [BINS];

  always_ff @(posedge clk) begin
    fetched_word <= fetch_bank ? read_word1 : read_word0;
  end

  for (genvar i = 0; i < BINS; i++) begin : gen_bin
    assign bin[i] = fetched_word[BIN_WIDTH*i +: BIN_WIDTH];
  end

  // Stage 2, half sums
  logic [9:0]  early;
  logic [9:0]  late;
  logic [7:0]  middle;
  logic [11:0] halves_gate;
  logic [11:0] halves_ahead;
  logic        halves_mode;
  logic [2:0]  halves_miss;

  logic [9:0] early_sum;
  logic [9:0] late_sum;

  always_comb begin
    early_sum = '0;
    late_sum  = '0;
    for (int i = 0; i < HALF; i++) begin
      early_sum = early_sum + 10'(bin[i]);
      late_sum  = late_sum + 10'(bin[LATE_LSB+i]);
    end
  end

  always_ff @(posedge clk) begin
    early        <= early_sum;
    late         <= late_sum;
    middle       <= (BINS % 2 == 1) ? bin[HALF] : '0;
    halves_gate  <= fetched_word[GATE_LSB +: TIME_WIDTH];
    halves_ahead <= fetched_word[GATE_LSB +: TIME_WIDTH] + 12'(window);
    halves_mode  <= fetched_word[STATE_LSB+3];
    halves_miss  <= fetched_word[STATE_LSB +: 3];
  end

  // Stage 3, totals and distance
  logic [10:0] total;
  logic [10:0] sum;
  logic [9:0]  distance;
  logic        behind;
  logic [11:0] totals_gate;
  logic [11:0] totals_ahead;
  logic        totals_mode;
  logic [2:0]  totals_miss;

  always_ff @(posedge clk) begin
    total        <= early + late + 11'(middle);
    sum          <= early + late;
    behind       <= late < early;
    distance     <= (late < early) ? early - late : late - early;
    totals_gate  <= halves_gate;
    totals_ahead <= halves_ahead;
    totals_mode  <= halves_mode;
    totals_miss  <= halves_miss;
  end

  // Stage 4, lock decision, new state and the division operands
  logic       hit;
  logic       next_mode;
  logic [2:0] next_miss;
  logic [2:0] missed;
  logic       acquire;
  logic [5:0] level;
  logic [3:0] confidence;

  assign hit    = total >= lock_thresh;
  assign missed = (totals_miss == 3'd7) ? 3'd7 : totals_miss + 1'b1;
  assign level  = 6'(total >> 5);

  always_comb begin
    acquire = 1'b0;
    if (hit) begin
      next_mode = 1'b1;
      next_miss = '0;
    end else if (totals_mode) begin
      next_mode = missed < loss_count;
      next_miss = (missed < loss_count) ? missed : '0;
    end else begin
      next_mode = 1'b0;
      next_miss = '0;
      acquire   = 1'b1;
    end
    if (!next_mode) begin
      confidence = '0;
    end else if (level >= 6'd14) begin
      confidence = 4'd15;
    end else begin
      confidence = 4'(level) + 1'b1;
    end
  end

  localparam int SIDE_WIDTH = 22;

  logic [17:0]           dividend;
  logic [10:0]           divisor;
  logic [SIDE_WIDTH-1:0] decided_side;

  always_ff @(posedge clk) begin
    dividend     <= {14'(distance) * gain, 4'b0000};
    divisor      <= sum;
    decided_side <= {acquire ? totals_ahead : totals_gate,
                     next_mode,
                     next_miss,
                     confidence,
                     hit && sum != '0,
                     behind};
  end

  // Stages 5 to 12, quotient Q of |L - E| * GAIN * 16 / S
  logic                  divided_valid;
  logic [7:0]            quotient;
  logic [SIDE_WIDTH-1:0] divided_side;

  dtp_divider #(
    .DIVIDEND_WIDTH (18),
    .DIVISOR_WIDTH  (11),
    .QUOTIENT_WIDTH (8),
    .SIDE_WIDTH     (SIDE_WIDTH)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (decided_valid),
    .dividend  (dividend),
    .divisor   (divisor),
    .in_side   (decided_side),
    .out_valid (divided_valid),
    .quotient  (quotient),
    .out_side  (divided_side)
  );

  // Valids of stages 13 and 14
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
      res_valid   <= 1'b0;
    end else begin
      track_valid <= divided_valid;
      res_valid   <= track_valid;
    end
  end

  // Stage 13, gate step into the write-back head
  logic [11:0] base;
  logic        base_mode;
  logic [2:0]  base_miss;
  logic [3:0]  base_confidence;
  logic        apply;
  logic        step_back;
  logic [14:0] scaled;
  logic [11:0] step;
  logic [3:0]  track_confidence;

  assign {base, base_mode, base_miss, base_confidence, apply, step_back} = divided_side;
  assign scaled = 15'(quotient) << bin_shift;
  assign step   = apply ? 12'(scaled >> 4) : '0;

  always_ff @(posedge clk) begin
    track_head       <= {base_mode, base_miss, step_back ? base - step : base + step};
    track_confidence <= base_confidence;
  end

  // Stage 14, result
  logic [11:0] range;

  assign range = track_head[11:0] + 12'(centre);

  always_ff @(posedge clk) begin
    res_data <= (track_confidence == '0) ? '0 : {range, track_confidence};
  end

endmodule
