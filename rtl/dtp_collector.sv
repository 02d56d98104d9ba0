// ------------------------------------------------------------------
// dtp_collector.sv   Result words from the four quadrants
// ------------------------------------------------------------------

module dtp_collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_start,
  input  logic [3:0]  swept,
  input  logic [3:0]  res_valid,
  input  logic [63:0] res_data,
  input  logic        fifo_full,
  input  logic        link_flush,
  output logic        fifo_write,
  output logic [63:0] fifo_data,
  output logic [31:0] count_dropped,
  output logic [31:0] count_discard
);

  localparam int          WORDS     = 1024;
  localparam logic [63:0] NULL_WORD = {4{dtp_pkg::NULL_RESULT}};

  // Sweep start to pixel 0 in the result register: top boundary register,
  // tracker latency from the partition port, and the result register
  localparam int LEAD = dtp_pkg::RES_LATENCY + 2;

  // ------------------------------------------------------------------
  // Partition boundary registers
  // ------------------------------------------------------------------

  logic [3:0]  result_valid;
  logic [63:0] result_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_data <= res_data;
  end

  // ------------------------------------------------------------------
  // Word schedule
  // ------------------------------------------------------------------

  // The schedule runs from the sweep start alone, so a sweep with every
  // quadrant stopped still yields its 1,024 null words. It is negative
  // during the lead and then counts the word number.
  logic [10:0] schedule;
  logic        sweeping;
  logic        word_now;

  assign word_now = sweeping && !schedule[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule <= '0;
      sweeping <= 1'b0;
    end else if (sweep_start) begin
      schedule <= 11'(1 - LEAD);
      sweeping <= 1'b1;
    end else if (sweeping) begin
      schedule <= schedule + 11'd1;
      if (schedule == 11'(WORDS - 1)) begin
        sweeping <= 1'b0;
      end
    end
  end

  logic [63:0] word;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      word[16*q +: 16] = (swept[q] && result_valid[q]) ? result_data[16*q +: 16] : dtp_pkg::NULL_RESULT;
    end
  end

  // ------------------------------------------------------------------
  // Stream sub-frame bookkeeping
  // ------------------------------------------------------------------

  // owed counts the null words still due to the current sub-frame, and
  // dropping marks a sweep that arrived while the last one was being padded
  logic [10:0] position;
  logic [10:0] owed;
  logic        skip;
  logic        dropping;
  logic        discard;

  logic        discard_word;
  logic        live_word;
  logic        take_word;
  logic        drop_word;
  logic        pad;

  assign discard_word = word_now && (discard || link_flush);
  assign live_word    = word_now && !discard_word && !dropping;
  assign take_word    = live_word && !skip && !fifo_full;
  assign drop_word    = live_word && (skip || fifo_full);
  assign pad          = skip && owed != '0 && !fifo_full;
  assign fifo_write   = take_word || pad;
  assign fifo_data    = skip ? NULL_WORD : word;

  // A pad write in the sweep start cycle still belongs to the old sub-frame
  logic [10:0] position_next;
  logic        frame_done;

  assign position_next = position + 11'(fifo_write);
  assign frame_done    = position_next == '0 || position_next == 11'(WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      owed     <= '0;
      skip     <= 1'b0;
      dropping <= 1'b0;
      discard  <= 1'b0;
    end else if (link_flush) begin
      position <= '0;
      owed     <= '0;
      skip     <= 1'b0;
      dropping <= 1'b0;
      discard  <= 1'b1;
    end else if (sweep_start && frame_done) begin
      position <= '0;
      owed     <= '0;
      skip     <= 1'b0;
      dropping <= 1'b0;
      discard  <= 1'b0;
    end else begin
      position <= position_next;
      owed     <= owed + 11'(drop_word) - 11'(pad);
      if (drop_word) begin
        skip <= 1'b1;
      end
      if (sweep_start) begin
        dropping <= 1'b1;
        discard  <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  dtp_counter u_dropped (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (drop_word || (word_now && dropping && !discard_word)),
    .count (count_dropped)
  );

  dtp_counter u_discard (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (discard_word),
    .count (count_discard)
  );

endmodule
