// ------------------------------------------------------------------
// dtp_depth_fifo.sv   Depth FIFO from core_clk to link_clk
// ------------------------------------------------------------------

module dtp_depth_fifo (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic        full,
  output logic        link_flush,
  input  logic        link_clk,
  input  logic        link_rst_n,
  output logic        depth_valid,
  output logic [63:0] depth_data,
  input  logic        depth_ready,
  output logic [31:0] count_pad
);

  localparam logic [63:0] NULL_WORD = {4{dtp_pkg::NULL_RESULT}};

  // Side states, crossed as two bits that change one at a time except on reset
  localparam logic [1:0] FLUSH = 2'b00;
  localparam logic [1:0] ARM   = 2'b01;
  localparam logic [1:0] RUN   = 2'b11;

  function automatic logic [9:0] gray(input logic [9:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // Each side leaves FLUSH once the other is seen out of RUN, and runs once
  // the other is seen armed. A side that sees the other flush while running
  // flushes too, which also clears a run begun on a stale ARM.
  function automatic logic [1:0] next_state(input logic [1:0] state, input logic request, input logic [1:0] other);
    next_state = state;
    if (request) begin
      next_state = FLUSH;
    end else if (state == FLUSH && other != RUN) begin
      next_state = ARM;
    end else if (state == ARM && other[0]) begin
      next_state = RUN;
    end else if (state == RUN && other == FLUSH) begin
      next_state = FLUSH;
    end
  endfunction

  logic [1:0]  core_state;
  logic [1:0]  link_state;
  logic [9:0]  write_pointer;
  logic [9:0]  write_gray;
  logic [9:0]  read_pointer;
  logic [9:0]  read_gray;
  logic [63:0] read_data;

  // ------------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------------

  logic write_enable;
  logic read_enable;

  for (genvar half = 0; half < 2; half++) begin : g_sram
    dtp_sram_2p u_sram (
      .read_clk     (link_clk),
      .read_enable  (read_enable),
      .read_addr    (read_pointer[8:0]),
      .read_data    (read_data[32*half +: 32]),
      .write_clk    (core_clk),
      .write_enable (write_enable),
      .write_addr   (write_pointer[8:0]),
      .write_data   (write_data[32*half +: 32])
    );
  end

  // ------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------

  logic       link_request;
  logic [1:0] link_state_seen;
  logic [9:0] read_gray_seen;

  // A far side of unknown state is taken as running until seen otherwise
  dtp_fifo_crossing #(.STATE_RESET(RUN)) u_from_link (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .far_rst_n      (link_rst_n),
    .far_state      (link_state),
    .far_gray       (read_gray),
    .far_request    (link_request),
    .far_state_seen (link_state_seen),
    .far_gray_seen  (read_gray_seen)
  );

  logic [1:0] core_state_next;
  logic       core_go;

  assign core_state_next = next_state(core_state, link_request, link_state_seen);
  assign core_go         = core_state == RUN && core_state_next == RUN;
  assign full            = !core_go || write_gray == {~read_gray_seen[9:8], read_gray_seen[7:0]};
  assign write_enable    = write && !full;

  // Flag the flush in the very cycle that stops the writes. A flag taken
  // later leaves cycles in which the collector sees only full and counts
  // its words as dropped.
  assign link_flush = core_state == RUN && core_state_next != RUN;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state    <= FLUSH;
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      core_state <= core_state_next;
      if (!core_go) begin
        write_pointer <= '0;
        write_gray    <= '0;
      end else if (write_enable) begin
        write_pointer <= write_pointer + 10'd1;
        write_gray    <= gray(write_pointer + 10'd1);
      end
    end
  end

  // ------------------------------------------------------------------
  // Link side
  // ------------------------------------------------------------------

  logic       core_request;
  logic [1:0] core_state_seen;
  logic [9:0] write_gray_seen;

  dtp_fifo_crossing #(.STATE_RESET(RUN)) u_from_core (
    .clk            (link_clk),
    .rst_n          (link_rst_n),
    .far_rst_n      (core_rst_n),
    .far_state      (core_state),
    .far_gray       (write_gray),
    .far_request    (core_request),
    .far_state_seen (core_state_seen),
    .far_gray_seen  (write_gray_seen)
  );

  logic [1:0] link_state_next;
  logic       link_go;

  assign link_state_next = next_state(link_state, core_request, core_state_seen);
  assign link_go         = link_state == RUN && link_state_next == RUN;

  // Prefetch: the SRAM read takes a cycle, so a word is in flight, in the
  // spare register or in the output register, two at the most
  logic        in_flight;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        output_free;
  logic        output_load;
  logic        word_ready;
  logic        pad_pending;
  logic        pad_load;
  logic [9:0]  load_count;
  logic [1:0]  held;

  assign output_free = !depth_valid || depth_ready;
  assign held        = 2'(depth_valid && !depth_ready) + 2'(spare_valid) + 2'(in_flight);
  assign read_enable = link_go && !pad_pending && read_gray != write_gray_seen && held < 2'd2;
  assign pad_load    = pad_pending && load_count != '0 && output_free;
  assign word_ready  = link_go && (spare_valid || in_flight);
  assign output_load = output_free && (word_ready || pad_load);

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_state   <= FLUSH;
      read_pointer <= '0;
      read_gray    <= '0;
      in_flight    <= 1'b0;
      spare_valid  <= 1'b0;
      depth_valid  <= 1'b0;
      pad_pending  <= 1'b0;
      load_count   <= '0;
    end else begin
      link_state <= link_state_next;
      in_flight  <= read_enable;

      if (!link_go) begin
        read_pointer <= '0;
        read_gray    <= '0;
      end else if (read_enable) begin
        read_pointer <= read_pointer + 10'd1;
        read_gray    <= gray(read_pointer + 10'd1);
      end

      // Output register, fed from the spare register, the SRAM or padding.
      // A flush empties the pipeline but keeps the word on the output.
      if (output_free) begin
        depth_valid <= word_ready || pad_load;
      end
      if (!link_go) begin
        spare_valid <= 1'b0;
      end else if (in_flight) begin
        spare_valid <= !output_free || spare_valid;
      end else if (output_free) begin
        spare_valid <= 1'b0;
      end

      if (output_load) begin
        load_count <= load_count + 10'd1;
      end

      // Pad to the end of the link's sub-frame after a core reset
      if (core_request) begin
        pad_pending <= 1'b1;
      end else if (load_count == '0) begin
        pad_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge link_clk) begin
    if (output_free) begin
      if (link_go && spare_valid) begin
        depth_data <= spare_data;
      end else if (link_go && in_flight) begin
        depth_data <= read_data;
      end else if (pad_load) begin
        depth_data <= NULL_WORD;
      end
    end
    if (in_flight && (spare_valid || !output_free)) begin
      spare_data <= read_data;
    end
  end

  dtp_counter u_pad (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .step  (pad_load),
    .count (count_pad)
  );

endmodule
