// ------------------------------------------------------------------
// queue_write_tb.sv   Bank queue entry gates and stored events
// ------------------------------------------------------------------

`timescale 1ns/1ps

module queue_write_tb;

  localparam int QUEUES        = 8;
  localparam int DEPTH         = 16;
  localparam int RANKS         = 4;
  localparam int ENTRIES       = QUEUES * DEPTH;
  localparam int RANDOM_CYCLES = 6000;
  localparam int REPORTS       = 10;

  // ------------------------------------------------------------------
  // Clock, reset and design
  // ------------------------------------------------------------------

  logic clk   = 0;
  logic rst_n = 0;

  always #5 clk = ~clk;

  logic         scan_en      = 0;
  logic [3:0]   lane_valid   = '0;
  logic [47:0]  lane_pixel   = '0;
  logic [47:0]  lane_time    = '0;
  logic         lane_window  = 0;
  logic [3:0]   lane_stopped = '0;
  logic [7:0]   sat          = '0;
  logic [7:0]   evt_valid;
  logic [71:0]  evt_addr;
  logic [95:0]  evt_time;
  logic [127:0] count_events;
  logic [127:0] count_lost_gap;
  logic [127:0] count_lost_stop;
  logic [127:0] count_lost_full;
  logic [127:0] count_lost_sat;

  dtp_distributor dut (.*);

  // Gated clock edges of every entry in the current cycle
  logic [ENTRIES-1:0] opened;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_watch
    always @(posedge dut.g_entry[e].u_gate.gated_clk) opened[e] = 1'b1;
  end

  // ------------------------------------------------------------------
  // Reference queues
  // ------------------------------------------------------------------

  int unsigned write_pointer [QUEUES];
  int unsigned read_pointer  [QUEUES];
  int unsigned occupancy     [QUEUES];
  int unsigned taken         [QUEUES];
  logic [20:0] stored        [QUEUES][DEPTH];
  int unsigned reached       [QUEUES][DEPTH][RANKS];

  int cycles          = 0;
  int accepted_events = 0;
  int reads_checked   = 0;
  int gate_errors     = 0;
  int enable_errors   = 0;
  int entry_errors    = 0;
  int read_errors     = 0;
  int directed_errors = 0;

  function automatic int unsigned queue_of(logic [11:0] pixel);
    return {pixel[11], pixel[5], pixel[0]};
  endfunction

  // Word address within the bank and time, as an entry holds them
  function automatic logic [20:0] entry_of(logic [11:0] pixel, logic [11:0] stamp);
    return {pixel[10:6], pixel[4:1], stamp};
  endfunction

  function automatic logic [11:0] pixel_in(int unsigned queue);
    logic [11:0] pixel;
    pixel     = 12'($urandom);
    pixel[11] = queue[2];
    pixel[5]  = queue[1];
    pixel[0]  = queue[0];
    return pixel;
  endfunction

  function automatic void note(input string text);
    if (gate_errors + enable_errors + entry_errors + read_errors + directed_errors <= REPORTS) begin
      $display("mismatch at cycle %0d: %s", cycles, text);
    end
  endfunction

  // ------------------------------------------------------------------
  // One cycle, checked against the reference
  // ------------------------------------------------------------------

  task automatic step(input logic [3:0] valid, input logic [47:0] pixel, input logic [47:0] stamp,
                      input logic window, input logic [3:0] stopped);
    logic [ENTRIES-1:0] expected;
    logic [20:0]        data [ENTRIES];
    logic [11:0]        lane;
    int unsigned        q;
    int unsigned        index;

    @(negedge clk);
    lane_valid   = valid;
    lane_pixel   = pixel;
    lane_time    = stamp;
    lane_window  = window;
    lane_stopped = stopped;
    opened       = '0;
    cycles++;

    // Accept rule, lane 0 first
    expected = '0;
    for (int i = 0; i < QUEUES; i++) taken[i] = 0;
    for (int k = 0; k < 4; k++) begin
      lane = pixel[12*k +: 12];
      q    = queue_of(lane);
      if (valid[k] && window && !stopped[q / 2] && taken[q] < DEPTH - occupancy[q]) begin
        index = (write_pointer[q] + taken[q]) % DEPTH;
        expected[DEPTH*q + index] = 1'b1;
        data[DEPTH*q + index]     = entry_of(lane, stamp[12*k +: 12]);
        reached[q][write_pointer[q]][taken[q]]++;
        taken[q]++;
      end
    end

    // Enables settled before the edge
    #3;
    if (dut.entry_write !== expected) begin
      enable_errors++;
      note($sformatf("entry_write %h, %h expected", dut.entry_write, expected));
    end

    @(posedge clk);
    #1;

    // Gates and entries
    if (opened !== expected) begin
      gate_errors++;
      note($sformatf("gates opened %h, %h expected", opened, expected));
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (expected[e] && dut.entry[e] !== data[e]) begin
        entry_errors++;
        note($sformatf("queue %0d entry %0d holds %h, %h written", e / DEPTH, e % DEPTH,
                       dut.entry[e], data[e]));
      end
    end

    // Reads of the queues that were not empty
    for (int i = 0; i < QUEUES; i++) begin
      if (evt_valid[i] !== (occupancy[i] != 0)) begin
        read_errors++;
        note($sformatf("queue %0d valid %b with occupancy %0d", i, evt_valid[i], occupancy[i]));
      end else if (occupancy[i] != 0) begin
        reads_checked++;
        if ({evt_addr[9*i +: 9], evt_time[12*i +: 12]} !== stored[i][read_pointer[i]]) begin
          read_errors++;
          note($sformatf("queue %0d entry %0d read %h, %h written", i, read_pointer[i],
                         {evt_addr[9*i +: 9], evt_time[12*i +: 12]}, stored[i][read_pointer[i]]));
        end
      end
    end

    // Reference update
    for (int e = 0; e < ENTRIES; e++) begin
      if (expected[e]) stored[e / DEPTH][e % DEPTH] = data[e];
    end
    for (int i = 0; i < QUEUES; i++) begin
      if (occupancy[i] != 0) begin
        read_pointer[i] = (read_pointer[i] + 1) % DEPTH;
        occupancy[i]--;
      end
      write_pointer[i] = (write_pointer[i] + taken[i]) % DEPTH;
      occupancy[i]    += taken[i];
      accepted_events += taken[i];
    end
  endtask

  task automatic idle(input int count);
    repeat (count) step('0, '0, '0, 1'b1, '0);
  endtask

  // Events for one queue on the first lanes
  task automatic burst(input int unsigned queue, input int count);
    logic [3:0]  valid;
    logic [47:0] pixel;
    for (int k = 0; k < 4; k++) begin
      valid[k]          = k < count;
      pixel[12*k +: 12] = pixel_in(queue);
    end
    step(valid, pixel, {$urandom, $urandom}, 1'b1, '0);
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  logic [3:0]  valid;
  logic [47:0] pixel;
  logic        window;
  logic [3:0]  stopped;
  int unsigned hot;
  int          gap_left;
  int          pairs;
  int          queue_pairs;
  int          fewest;
  int          writes;

  initial begin
    for (int i = 0; i < QUEUES; i++) begin
      write_pointer[i] = 0;
      read_pointer[i]  = 0;
      occupancy[i]     = 0;
      for (int w = 0; w < DEPTH; w++) begin
        stored[i][w] = 'x;
        for (int r = 0; r < RANKS; r++) reached[i][w][r] = 0;
      end
    end

    repeat (4) @(negedge clk);
    rst_n = 1;
    idle(2);

    // Directed wrap on each empty queue
    // The fifth burst starts at write pointer 13 with ten entries held, so
    // its last event wraps to entry 0.
    for (int unsigned i = 0; i < QUEUES; i++) begin
      burst(i, 4);
      burst(i, 4);
      burst(i, 4);
      burst(i, 1);
      if (write_pointer[i] != 13 || occupancy[i] != 10) begin
        directed_errors++;
        note($sformatf("queue %0d at write pointer %0d, occupancy %0d before the wrap",
                       i, write_pointer[i], occupancy[i]));
      end
      burst(i, 4);
      if (taken[i] != 4) begin
        directed_errors++;
        note($sformatf("queue %0d took %0d of 4 at the wrap", i, taken[i]));
      end
      idle(DEPTH);
    end

    // Random traffic with hot queues
    window   = 1;
    stopped  = '0;
    hot      = 0;
    gap_left = 0;
    repeat (RANDOM_CYCLES) begin
      if (gap_left > 0) begin
        gap_left--;
        window = gap_left == 0;
      end else if ($urandom % 64 == 0) begin
        gap_left = 1 + $urandom % 6;
        window   = 0;
      end
      if ($urandom % 48 == 0) stopped = $urandom % 3 == 0 ? 4'(1 << ($urandom % 4)) : '0;
      if ($urandom % 6 == 0) hot = $urandom % QUEUES;

      case ($urandom % 8)
        0, 1, 2: begin
          valid = '1;
          for (int k = 0; k < 4; k++) pixel[12*k +: 12] = pixel_in(hot);
        end
        3: begin
          valid = 4'($urandom);
          for (int k = 0; k < 4; k++) pixel[12*k +: 12] = pixel_in(hot);
        end
        4, 5: begin
          valid = 4'($urandom);
          pixel = {$urandom, $urandom};
        end
        6: begin
          valid = 4'(1 << ($urandom % 4));
          pixel = {$urandom, $urandom};
        end
        default: begin
          valid = '0;
          pixel = '0;
        end
      endcase
      step(valid, pixel, {$urandom, $urandom}, window, stopped);
    end

    // Drain, so every accepted event is read back
    idle(DEPTH + 2);

    // Pair coverage
    $display("writes per pair of write pointer and rank, fewest of the %0d queues", QUEUES);
    $display("  pointer  rank 0  rank 1  rank 2  rank 3");
    for (int w = 0; w < DEPTH; w++) begin
      string row;
      row = $sformatf("  %7d", w);
      for (int r = 0; r < RANKS; r++) begin
        fewest = reached[0][w][r];
        for (int i = 1; i < QUEUES; i++) if (reached[i][w][r] < fewest) fewest = reached[i][w][r];
        row = {row, $sformatf("  %6d", fewest)};
      end
      $display("%s", row);
    end

    pairs = 0;
    for (int i = 0; i < QUEUES; i++) begin
      queue_pairs = 0;
      writes      = 0;
      for (int w = 0; w < DEPTH; w++) begin
        for (int r = 0; r < RANKS; r++) begin
          queue_pairs += reached[i][w][r] != 0;
          writes      += reached[i][w][r];
        end
      end
      pairs += queue_pairs;
      $display("queue %0d: %0d of %0d pairs, %0d writes, wrap pairs 13/3 %0d, 14/2 %0d, 15/1 %0d, 15/2 %0d, 15/3 %0d",
               i, queue_pairs, DEPTH * RANKS, writes, reached[i][13][3], reached[i][14][2],
               reached[i][15][1], reached[i][15][2], reached[i][15][3]);
    end

    // Verdict
    if (gate_errors + enable_errors + entry_errors + read_errors + directed_errors > 0 ||
        pairs < QUEUES * DEPTH * RANKS || reads_checked != accepted_events || accepted_events == 0) begin
      $display("FAIL queue writes: %0d gate, %0d enable, %0d entry, %0d read and %0d wrap mismatches, %0d of %0d pairs, %0d of %0d events read back in %0d cycles",
               gate_errors, enable_errors, entry_errors, read_errors, directed_errors, pairs,
               QUEUES * DEPTH * RANKS, reads_checked, accepted_events, cycles);
    end else begin
      $display("PASS queue writes: %0d of %0d pairs, %0d events each through its own entry gate alone, stored and read back, in %0d cycles",
               pairs, QUEUES * DEPTH * RANKS, accepted_events, cycles);
    end
    $finish;
  end

endmodule
