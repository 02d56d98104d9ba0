// ------------------------------------------------------------------
// dtp_bank.sv   Bin-update bank, five-stage read-modify-write
// ------------------------------------------------------------------

module dtp_bank
  import dtp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2:0]            bin_shift,
  input  logic                  event_valid,
  input  logic [ADDR_WIDTH-1:0] event_addr,
  input  logic [TIME_WIDTH-1:0] event_time,
  input  logic                  read_enable,
  input  logic [ADDR_WIDTH-1:0] read_addr,
  output logic [WORD_WIDTH-1:0] read_word,
  input  logic                  write_enable,
  input  logic [ADDR_WIDTH-1:0] write_addr,
  input  logic [15:0]           write_head,
  output logic                  saturated
);

  // Bin of an event, one-hot, zero outside the window
  function automatic logic [BINS-1:0] bin_select(
    input logic [TIME_WIDTH-1:0] time_stamp,
    input logic [TIME_WIDTH-1:0] gate,
    input logic [2:0]            shift
  );
    logic [TIME_WIDTH-1:0] offset;
    logic [TIME_WIDTH-1:0] outside;
    logic [2:0]            index;
    logic [BINS-1:0]       hot;

    offset  = time_stamp - gate;
    outside = {TIME_WIDTH{1'b1}} << (shift + 4'd3);
    index   = 3'(offset >> shift);
    for (int i = 0; i < BINS; i++) begin
      hot[i] = !(|(offset & outside)) && index == 3'(i);
    end
    return hot;
  endfunction

  logic                  write_valid_q;
  logic [ADDR_WIDTH-1:0] write_addr_q;
  logic [WORD_WIDTH-1:0] write_word_q;

  // E1, read issue
  // A read that meets the write of the same word on this edge is dropped,
  // and E3 takes that word from the forwarding registers instead.
  logic                  collide;
  logic                  sram_read;
  logic [ADDR_WIDTH-1:0] sram_read_addr;
  logic [WORD_WIDTH-1:0] sram_read_data;

  assign collide        = event_valid && write_valid_q && event_addr == write_addr_q;
  assign sram_read      = (event_valid && !collide) || read_enable;
  assign sram_read_addr = event_valid ? event_addr : read_addr;

  logic                  e1_valid;
  logic [ADDR_WIDTH-1:0] e1_addr;
  logic [TIME_WIDTH-1:0] e1_time;
  logic                  e1_skipped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    e1_addr    <= event_addr;
    e1_time    <= event_time;
    e1_skipped <= collide;
  end

  // Bank SRAMs
  dtp_sram_2p u_sram_low (
    .read_clk     (clk),
    .read_enable  (sram_read),
    .read_addr    (sram_read_addr),
    .read_data    (sram_read_data[31:0]),
    .write_clk    (clk),
    .write_enable (write_valid_q),
    .write_addr   (write_addr_q),
    .write_data   (write_word_q[31:0])
  );

  dtp_sram_2p u_sram_high (
    .read_clk     (clk),
    .read_enable  (sram_read),
    .read_addr    (sram_read_addr),
    .read_data    (sram_read_data[63:32]),
    .write_clk    (clk),
    .write_enable (write_valid_q),
    .write_addr   (write_addr_q),
    .write_data   (write_word_q[63:32])
  );

  // E2, read data and forwarding selects
  logic                  e2_valid;
  logic [ADDR_WIDTH-1:0] e2_addr;
  logic [TIME_WIDTH-1:0] e2_time;
  logic                  e2_skipped;
  logic [BINS-1:0]       e2_skipped_hot;
  logic                  take_first;
  logic                  take_second;
  logic                  take_third;
  logic                  take_read;

  logic                  second_valid_q;
  logic [ADDR_WIDTH-1:0] second_addr_q;
  logic [WORD_WIDTH-1:0] second_word_q;
  logic [WORD_WIDTH-1:0] third_word_q;

  logic match_first;
  logic match_second;
  logic match_third;

  assign match_first  = e2_valid && e2_addr == e1_addr;
  assign match_second = write_valid_q && write_addr_q == e1_addr;
  assign match_third  = second_valid_q && second_addr_q == e1_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  // A skipped read leaves stale data, so the bin of its event is found here
  // from the gate of the colliding word, which now sits in second_word_q.
  always_ff @(posedge clk) begin
    read_word      <= sram_read_data;
    e2_addr        <= e1_addr;
    e2_time        <= e1_time;
    e2_skipped     <= e1_skipped;
    e2_skipped_hot <= bin_select(e1_time, second_word_q[GATE_LSB +: TIME_WIDTH], bin_shift);
    take_first     <= match_first;
    take_second    <= !match_first && match_second;
    take_third     <= !match_first && !match_second && match_third;
    take_read      <= !match_first && !match_second && !match_third;
  end

  // E3, newest word and increment
  logic [WORD_WIDTH-1:0] source_word;
  logic [BINS-1:0]       read_hot;
  logic [BINS-1:0]       hot;
  logic [BINS-1:0]       full;
  logic [WORD_WIDTH-1:0] updated_word;

  assign source_word = ({WORD_WIDTH{take_first}}  & write_word_q)
                     | ({WORD_WIDTH{take_second}} & second_word_q)
                     | ({WORD_WIDTH{take_third}}  & third_word_q)
                     | ({WORD_WIDTH{take_read}}   & read_word);

  assign read_hot = bin_select(e2_time, read_word[GATE_LSB +: TIME_WIDTH], bin_shift);
  assign hot      = e2_skipped ? e2_skipped_hot : read_hot;

  always_comb begin
    updated_word = '0;
    updated_word[WORD_WIDTH-1:GATE_LSB] = source_word[WORD_WIDTH-1:GATE_LSB];
    for (int i = 0; i < BINS; i++) begin
      full[i] = &source_word[BIN_WIDTH*i +: BIN_WIDTH];
      if (hot[i] && !full[i]) begin
        updated_word[BIN_WIDTH*i +: BIN_WIDTH] = source_word[BIN_WIDTH*i +: BIN_WIDTH] + 1'b1;
      end else begin
        updated_word[BIN_WIDTH*i +: BIN_WIDTH] = source_word[BIN_WIDTH*i +: BIN_WIDTH];
      end
    end
  end

  // Write register, shared with the init pass and the sweep
  logic write_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q   <= 1'b0;
      write_saturated <= 1'b0;
      saturated       <= 1'b0;
    end else begin
      write_valid_q   <= write_enable || e2_valid;
      write_saturated <= !write_enable && e2_valid && |(hot & full);
      saturated       <= write_saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      write_addr_q <= write_addr;
      write_word_q <= {write_head, {GATE_LSB{1'b0}}};
    end else begin
      write_addr_q <= e2_addr;
      write_word_q <= updated_word;
    end
  end

  // Forwarding registers, two and three events back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid_q <= 1'b0;
    end else begin
      second_valid_q <= write_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    second_addr_q <= write_addr_q;
    second_word_q <= write_word_q;
    third_word_q  <= second_word_q;
  end

endmodule
