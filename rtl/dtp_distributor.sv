// ------------------------------------------------------------------
// dtp_distributor.sv   Event sort into eight bank queues
// ------------------------------------------------------------------

module dtp_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   lane_valid,
  input  logic [47:0]  lane_pixel,
  input  logic [47:0]  lane_time,
  input  logic         lane_window,
  input  logic [3:0]   lane_stopped,
  input  logic [7:0]   sat,
  output logic [7:0]   evt_valid,
  output logic [71:0]  evt_addr,
  output logic [95:0]  evt_time,
  output logic [127:0] count_events,
  output logic [127:0] count_lost_gap,
  output logic [127:0] count_lost_stop,
  output logic [127:0] count_lost_full,
  output logic [127:0] count_lost_sat
);

  localparam int LANES  = 4;
  localparam int QUEUES = 8;
  localparam int DEPTH  = 16;
  localparam int BANKS  = 4;
  localparam int ENTRY  = dtp_pkg::ADDR_WIDTH + dtp_pkg::TIME_WIDTH;

  // ------------------------------------------------------------------
  // Lane decode
  // ------------------------------------------------------------------

  logic [LANES-1:0][2:0]       lane_queue;
  logic [LANES-1:0][1:0]       lane_quadrant;
  logic [LANES-1:0][ENTRY-1:0] lane_entry;
  logic [LANES-1:0][1:0]       lane_rank;
  logic [QUEUES*LANES-1:0]     match;
  logic [QUEUES-1:0][2:0]      match_count;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_quadrant[k] = {lane_pixel[12*k+11], lane_pixel[12*k+5]};
      lane_queue[k]    = {lane_quadrant[k], lane_pixel[12*k]};
      lane_entry[k]    = {lane_pixel[12*k+6 +: 5], lane_pixel[12*k+1 +: 4], lane_time[12*k +: 12]};
    end

    for (int q = 0; q < QUEUES; q++) begin
      match_count[q] = '0;
      for (int k = 0; k < LANES; k++) begin
        match[LANES*q + k] = lane_valid[k] && lane_queue[k] == 3'(q);
        match_count[q]    += 3'(match[LANES*q + k]);
      end
    end

    // Earlier lanes bound for the same queue
    for (int k = 0; k < LANES; k++) begin
      lane_rank[k] = '0;
      for (int j = 0; j < k; j++) begin
        lane_rank[k] += 2'(lane_valid[j] && lane_queue[j] == lane_queue[k]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Accept rule
  // ------------------------------------------------------------------

  logic [QUEUES-1:0][4:0]  occupancy;
  logic [QUEUES-1:0][3:0]  write_pointer;
  logic [QUEUES-1:0][3:0]  read_pointer;
  logic [QUEUES-1:0]       not_empty;
  logic [QUEUES*BANKS-1:0] take;
  logic [QUEUES-1:0][2:0]  accepted;
  logic [LANES-1:0]        lane_accept;

  // Rank r of queue q is accepted when take[BANKS*q + r] is high, a
  // thermometer code
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      not_empty[q] = occupancy[q] != '0;
      accepted[q]  = '0;
      for (int r = 0; r < BANKS; r++) begin
        take[BANKS*q + r] = lane_window && !lane_stopped[q/2] && match_count[q] > 3'(r) && occupancy[q] < 5'(DEPTH - r);
        accepted[q]      += 3'(take[BANKS*q + r]);
      end
    end

    for (int k = 0; k < LANES; k++) begin
      lane_accept[k] = lane_valid[k] && take[BANKS*lane_queue[k] + lane_rank[k]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy     <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        occupancy[q]     <= occupancy[q] + 5'(accepted[q]) - 5'(not_empty[q]);
        write_pointer[q] <= write_pointer[q] + 4'(accepted[q]);
        read_pointer[q]  <= read_pointer[q] + 4'(not_empty[q]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Queue banks
  // ------------------------------------------------------------------

  // The event of rank r goes to bank (write pointer + r) mod 4, so each bank
  // takes at most one event a cycle and needs a single lane select.
  logic [QUEUES*BANKS-1:0]            bank_write;
  logic [QUEUES*BANKS-1:0][1:0]       bank_slot;
  logic [QUEUES*BANKS-1:0][1:0]       bank_lane;
  logic [QUEUES*BANKS-1:0][ENTRY-1:0] bank_data;

  // Lane of the event with a given rank
  function automatic logic [1:0] lane_of_rank(input logic [LANES-1:0] lanes, input logic [1:0] rank);
    logic [1:0] earlier;
    lane_of_rank = '0;
    earlier      = '0;
    for (int k = 0; k < LANES; k++) begin
      if (lanes[k]) begin
        if (earlier == rank) begin
          lane_of_rank = 2'(k);
        end
        earlier += 2'd1;
      end
    end
  endfunction

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_write[BANKS*q + b] = take[BANKS*q + 2'(b - 2'(write_pointer[q]))];
        bank_slot[BANKS*q + b]  = 2'(write_pointer[q] >> 2) + 2'(b < 2'(write_pointer[q]));
        bank_lane[BANKS*q + b]  = lane_of_rank(match[LANES*q +: LANES], 2'(b - 2'(write_pointer[q])));
        bank_data[BANKS*q + b]  = lane_entry[bank_lane[BANKS*q + b]];
      end
    end
  end

  // Entry i of a queue belongs to bank i mod 4, slot i / 4
  logic [QUEUES*DEPTH-1:0]            entry_write;
  logic [QUEUES*DEPTH-1:0]            entry_clk;
  logic [QUEUES*DEPTH-1:0][ENTRY-1:0] entry;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_write[DEPTH*q + i] = bank_write[BANKS*q + i % BANKS] && bank_slot[BANKS*q + i % BANKS] == 2'(i / BANKS);
      end
    end
  end

  // Each entry is clocked only in the cycle in which it is written, so its
  // flops need no hold mux. Shift mode opens every gate.
  for (genvar e = 0; e < QUEUES*DEPTH; e++) begin : g_entry
    localparam int BANK = BANKS*(e / DEPTH) + (e % DEPTH) % BANKS;

    dtp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry[e] <= bank_data[BANK];
    end
  end

  // ------------------------------------------------------------------
  // Queue read, partition boundary registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= '0;
    end else begin
      evt_valid <= not_empty;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      {evt_addr[9*q +: 9], evt_time[12*q +: 12]} <= entry[DEPTH*q + read_pointer[q]];
    end
  end

  // ------------------------------------------------------------------
  // Loss causes and counters
  // ------------------------------------------------------------------

  // Events before the first window are neither accepted nor counted
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (lane_window) begin
      started <= 1'b1;
    end
  end

  logic [LANES-1:0] lane_gap;
  logic [LANES-1:0] lane_stop;
  logic [LANES-1:0] lane_full;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_gap[k]  = lane_valid[k] && !lane_window && started;
      lane_stop[k] = lane_valid[k] && lane_window && lane_stopped[lane_quadrant[k]];
      lane_full[k] = lane_valid[k] && lane_window && !lane_stopped[lane_quadrant[k]] && !lane_accept[k];
    end
  end

  // Counter steps per cause and quadrant: events, gap, stop, full, saturated
  localparam int CAUSES = 5;

  logic [CAUSES-1:0][3:0][2:0] step;
  logic [7:0]                  sat_seen;

  always_comb begin
    step = '0;
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < LANES; k++) begin
        if (lane_quadrant[k] == 2'(n)) begin
          step[0][n] += 3'(lane_accept[k]);
          step[1][n] += 3'(lane_gap[k]);
          step[2][n] += 3'(lane_stop[k]);
          step[3][n] += 3'(lane_full[k]);
        end
      end
      step[4][n] = 3'(sat_seen[2*n]) + 3'(sat_seen[2*n+1]);
    end
  end

  // Saturation flags, boundary register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_seen <= '0;
    end else begin
      sat_seen <= sat;
    end
  end

  logic [CAUSES-1:0][127:0] count;

  for (genvar cause = 0; cause < CAUSES; cause++) begin : g_cause
    for (genvar n = 0; n < 4; n++) begin : g_quadrant
      dtp_counter #(.STEP_WIDTH(3)) u_count (
        .clk   (clk),
        .rst_n (rst_n),
        .step  (step[cause][n]),
        .count (count[cause][32*n +: 32])
      );
    end
  end

  assign count_events    = count[0];
  assign count_lost_gap  = count[1];
  assign count_lost_stop = count[2];
  assign count_lost_full = count[3];
  assign count_lost_sat  = count[4];

endmodule
