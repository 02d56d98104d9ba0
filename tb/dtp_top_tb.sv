// ------------------------------------------------------------------
// dtp_top_tb.sv   Self-checking top-level testbench
// ------------------------------------------------------------------

module dtp_top_tb;

  import dtp_pkg::*;
  import dtp_model_pkg::*;
  import dtp_scoreboard_pkg::*;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  real  core_period = 8.695;
  real  hclk_period = 20.0;
  real  link_period = 10.0;

  logic core_clk = 0;
  logic hclk     = 0;
  logic link_clk = 0;
  bit   core_running = 1;
  bit   hclk_running = 1;
  bit   link_running = 1;

  logic core_rst_n = 0;
  logic hresetn    = 0;
  logic link_rst_n = 0;

  dtp_scoreboard log;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    log = new(core_period);
    #(0.37);
    forever begin
      #(core_period / 2);
      if (core_running) core_clk = ~core_clk;
    end
  end

  initial begin
    #(1.91);
    forever begin
      #(hclk_period / 2);
      if (hclk_running) hclk = ~hclk;
    end
  end

  initial begin
    #(3.13);
    forever begin
      #(link_period / 2);
      if (link_running) link_clk = ~link_clk;
    end
  end

  // ------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------

  logic [3:0]  tdc_valid = '0;
  logic [47:0] tdc_pixel = '0;
  logic [47:0] tdc_time  = '0;
  logic        tdc_window;
  logic        depth_valid;
  logic        depth_ready = 0;
  logic [63:0] depth_data;
  logic        hsel   = 0;
  logic [11:0] haddr  = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 0;
  logic [2:0]  hsize  = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [15:0] scan_out;

  assign hready = hreadyout;

  dtp_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .link_clk    (link_clk),
    .link_rst_n  (link_rst_n),
    .tdc_valid   (tdc_valid),
    .tdc_pixel   (tdc_pixel),
    .tdc_time    (tdc_time),
    .tdc_window  (tdc_window),
    .depth_valid (depth_valid),
    .depth_ready (depth_ready),
    .depth_data  (depth_data),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_clk    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // ------------------------------------------------------------------
  // Random numbers and errors
  // ------------------------------------------------------------------

  int unsigned seed = 32'h1234_5678;

  function automatic int unsigned random32();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + random32() % (high - low + 1);
  endfunction

  // Log records take the time through this function, because $realtime
  // inside an assignment pattern loses its fraction in the simulator
  function automatic real now();
    real time_ns = $realtime;
    return time_ns;
  endfunction

  int bench_errors = 0;
  bit trace = 0;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors < 30) $display("MISMATCH %0.1f ns %s", $realtime, text);
  endfunction

  // ------------------------------------------------------------------
  // TDC traffic
  // ------------------------------------------------------------------

  typedef enum int {TRAFFIC_OFF, TRAFFIC_WORKLOAD, TRAFFIC_SUBSET, TRAFFIC_HOT, TRAFFIC_QUEUES} traffic_t;

  traffic_t    traffic       = TRAFFIC_OFF;
  int unsigned lane_percent  = 100;
  int unsigned subset_size   = 256;
  int unsigned hot_pixels[$];
  int unsigned hot_lanes     = 4;
  int unsigned hot_stamp     = 0;
  int unsigned hot_spread    = 12;
  int unsigned queue_span    = 100;
  int unsigned queue_pixels[8][16];
  int unsigned stamp_span    = 96;
  int unsigned target[4096];

  // Sixteen pixels of each bank queue 2q+b, quadrant q and column parity b.
  // Rows 0, 1 and 63 are left to the hot pixels.
  function automatic void place_queue_pixels();
    for (int i = 0; i < 8; i++) begin
      for (int n = 0; n < 16; n++) begin
        int unsigned row    = 32 * (i >> 2) + 2 + random32() % 29;
        int unsigned column = 32 * ((i >> 1) & 1) + 2 * (random32() % 16) + (i & 1);
        queue_pixels[i][n] = 64 * row + column;
      end
    end
  endfunction

  function automatic void place_targets(int unsigned span);
    stamp_span = span;
    foreach (target[p]) begin
      if (random32() % 100 < 80) target[p] = pick(span / 8, span * 7 / 8);
      else target[p] = random32() % 4096;
    end
  endfunction

  function automatic int unsigned stamp_of(int unsigned pixel);
    if (random32() % 100 < 75) return (target[pixel] + pick(0, 24) + pick(0, 24) - 24) & 12'hFFF;
    return random32() % 4096;
  endfunction

  function automatic void next_lanes(output logic [3:0] valid, output logic [47:0] pixel, output logic [47:0] stamp);
    valid = '0;
    pixel = '0;
    stamp = '0;
    for (int k = 0; k < 4; k++) begin
      int unsigned p = 0;
      int unsigned t = 0;
      case (traffic)
        TRAFFIC_WORKLOAD: begin
          valid[k] = 1;
          p        = random32() % 4096;
          t        = stamp_of(p);
        end
        TRAFFIC_SUBSET: begin
          valid[k] = random32() % 100 < lane_percent;
          p        = ((random32() % subset_size) * 2654435761) >> 20;
          p        = p % 4096;
          t        = stamp_of(p);
        end
        // One queue at a time from lanes 1 to 3, and lane 0 mostly elsewhere,
        // so a queue entry overwritten from lane 0 changes a count
        TRAFFIC_QUEUES: begin
          int unsigned hot_queue = (phase_cycles / queue_span) % 8;
          valid[k] = k > 0 || random32() % 100 < 70;
          if (k > 0 || random32() % 100 < 30) p = queue_pixels[hot_queue][random32() % 16];
          else p = random32() % 4096;
          t = k > 0 ? random32() % stamp_span : stamp_of(p);
        end
        TRAFFIC_HOT: begin
          if (k < hot_lanes) begin
            valid[k] = 1;
            p        = hot_pixels[random32() % hot_pixels.size()];
            t        = (hot_stamp + random32() % hot_spread) & 12'hFFF;
          end else begin
            valid[k] = random32() % 2;
            p        = random32() % 4096;
            t        = stamp_of(p);
          end
        end
        default: ;
      endcase
      pixel[12*k +: 12] = p[11:0];
      stamp[12*k +: 12] = t[11:0];
    end
  endfunction

  // Port cycle tracking, as seen on tdc_window
  int  epoch          = 0;
  int  subframe       = 0;
  bit  in_window      = 0;
  int  phase_cycles   = 0;
  int  boundaries     = 0;
  longint core_cycles = 0;
  event window_started;
  event gap_started;

  always @(negedge core_clk) begin
    logic [3:0]  valid;
    logic [47:0] pixel;
    logic [47:0] stamp;
    bit          window;

    window = tdc_window === 1'b1;

    if (!core_rst_n && tdc_window !== 1'b0) fail("tdc_window not low in core reset");
    if (window != in_window) begin
      boundaries++;
      phase_cycles = 0;
      if (window) subframe++;
    end
    in_window = window;
    phase_cycles++;
    core_cycles++;
    if (trace && phase_cycles == 1) $display("%0.1f ns epoch %0d sub-frame %0d %s", $realtime, epoch, subframe,
                                             window ? "window" : "gap");
    if (window && phase_cycles == 1) ->window_started;
    if (!window && phase_cycles == 1 && subframe > 0) ->gap_started;

    log.cycle_time.push_back($realtime);
    log.cycle_window.push_back(window);
    next_lanes(valid, pixel, stamp);
    for (int k = 0; k < 4; k++) begin
      if (valid[k]) log.events.push_back('{log.cycle_time.size() - 1, '{pixel[12*k +: 12], stamp[12*k +: 12]}});
    end
    tdc_valid = valid;
    tdc_pixel = pixel;
    tdc_time  = stamp;
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_window_start();
    @(window_started);
  endtask

  task automatic wait_gap_start();
    @(gap_started);
  endtask

  task automatic wait_subframes(int count);
    repeat (count) wait_window_start();
  endtask

  // ------------------------------------------------------------------
  // Depth stream
  // ------------------------------------------------------------------

  int unsigned ready_percent = 100;
  bit          ready_held_low = 0;
  bit          last_valid = 0;
  bit          last_ready = 0;
  logic [63:0] last_data;
  int          idle_link_cycles = 0;

  always @(negedge link_clk) begin
    bit ready;

    ready = !ready_held_low && random32() % 100 < ready_percent;

    if (!link_rst_n && depth_valid !== 1'b0) fail("depth_valid high in link reset");
    if (link_rst_n && last_valid && !last_ready && (depth_valid !== 1'b1 || depth_data !== last_data))
      fail("depth_data changed before it was taken");
    depth_ready = ready;
    if (link_rst_n && depth_valid === 1'b1 && ready) log.words.push_back('{now(), depth_data});
    idle_link_cycles = depth_valid === 1'b1 ? 0 : idle_link_cycles + 1;
    last_valid = link_rst_n && depth_valid === 1'b1;
    last_ready = ready;
    last_data  = depth_data;
  end

  // ------------------------------------------------------------------
  // AHB-Lite master
  // ------------------------------------------------------------------

  real         ahb_free_at = -1.0;
  logic [31:0] shadow[8];
  logic [31:0] qstat_seen[4] = '{default: '0};
  logic [15:0] status_seen = 0;
  bit   [3:0]  stop_applied = 0;
  int          stops_seen[4] = '{default: 0};
  int          changes_seen[4][2][2] = '{default: '{default: '{default: 0}}};
  int          core_reset_on_wait = 0;

  // One transfer at a time. A background transfer also keeps out of resets
  // and of sequences whose accesses must follow one another at once.
  bit          bus_busy  = 0;
  bit          bus_held  = 0;
  bit          core_held = 0;

  function automatic logic [31:0] mask_of(logic [11:0] address);
    case (address)
      ADDR_CTRL:        return 32'h0000_0003;
      ADDR_QUAD_STOP:   return 32'h0000_000F;
      ADDR_SF_ACCUM:    return 32'h0000_FFFF;
      ADDR_SF_GAP:      return 32'h0000_FFFF;
      ADDR_TRACK:       return 32'h0000_07F7;
      ADDR_LOCK_THRESH: return 32'h0000_07FF;
      default:          return 32'h0000_0000;
    endcase
  endfunction

  function automatic void reset_shadow();
    foreach (shadow[i]) shadow[i] = '0;
    shadow[ADDR_SF_ACCUM >> 2]    = 32'h7D0;
    shadow[ADDR_SF_GAP >> 2]      = 32'h4B0;
    shadow[ADDR_TRACK >> 2]       = 32'h484;
    shadow[ADDR_LOCK_THRESH >> 2] = 32'h8;
  endfunction

  function automatic config_t shadow_config();
    return config_of(shadow[ADDR_SF_ACCUM >> 2], shadow[ADDR_SF_GAP >> 2], shadow[ADDR_TRACK >> 2],
                     shadow[ADDR_LOCK_THRESH >> 2]);
  endfunction

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error,
                              output int waits, input bit logged = 1, input bit background = 0);
    real request;
    bit  first_error = 0;

    while (bus_busy || background && (bus_held || core_held || hresetn !== 1'b1)) @(negedge hclk);
    bus_busy = 1;
    if ($realtime != ahb_free_at) @(negedge hclk);
    hsel   = 1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = size;
    request = $realtime;

    @(negedge hclk);
    hsel   = 0;
    htrans = 2'b00;
    if (write) hwdata = data;
    waits = 0;
    while (hreadyout !== 1'b1) begin
      if (hresp === 1'b1) first_error = 1;
      else if (first_error) fail($sformatf("ERROR response of %h dropped before its second cycle", address));
      if (core_reset_on_wait > 0 && waits == 0 && !background) begin
        core_reset_on_wait--;
        core_reset_assert();
      end
      waits++;
      if (waits > 5000) begin
        fail($sformatf("transfer to %h never completed", address));
        break;
      end
      @(negedge hclk);
    end
    error = hresp === 1'b1;
    if (error && !first_error) fail($sformatf("ERROR response of %h lasted one cycle", address));
    if (!error && first_error) fail($sformatf("ERROR response of %h ended OKAY", address));
    read_data = hrdata;
    ahb_free_at = $realtime;
    bus_busy = 0;
    if (trace) $display("%0.1f ns %s %h %h%s, %0d waits", $realtime, write ? "write" : "read", address,
                        write ? data : read_data, error ? " ERROR" : "", waits);
    if (!write && logged) log.reads.push_back('{request, now(), address, read_data, error});
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    bit          error;
    int          waits;

    ahb_transfer(1, address, data, 3'b010, unused, error, waits);
    if (error != expect_error)
      fail($sformatf("write of %h to %h ended %s", data, address, error ? "with ERROR" : "OKAY"));
    if ((address == ADDR_CTRL || address == ADDR_QUAD_STOP) && waits != 0)
      fail($sformatf("write to %h took %0d wait states", address, waits));
    if (error) return;

    case (address)
      ADDR_COMMIT: log.commits.push_back('{now(), shadow_config(), 1});
      ADDR_QUAD_STOP: log.stop_requests.push_back('{now(), data[3:0]});
      ADDR_CTRL: begin
        // The register takes the write on the hclk edge that ends the data phase
        #(hclk_period / 2 + 0.05);
        if (data[0] && !shadow[1][0]) core_reset_record();
        if (!data[0] && shadow[1][0]) core_release_record($realtime - 0.05);
        if (data[1] && !shadow[1][1]) link_reset_record();
        if (!data[1] && shadow[1][1]) log.link_resets[$].release_ns = $realtime;
      end
      default: ;
    endcase
    if (address <= ADDR_LOCK_THRESH) shadow[address >> 2] = data & mask_of(address);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;

    ahb_transfer(0, address, 32'h0, 3'b010, data, error, waits);
    if (address <= ADDR_LOCK_THRESH && address != ADDR_COMMIT) begin
      logic [31:0] expected = address == ADDR_ID ? ID_VALUE : shadow[address >> 2];
      if (error || data !== expected || waits != 0)
        fail($sformatf("read of %h gave %h%s after %0d waits, expected %h", address, data,
                       error ? " with ERROR" : "", waits, expected));
    end
  endtask

  task automatic read_quiet(logic [11:0] address);
    logic [31:0] data;
    bit          error;
    read_register(address, data, error);
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size = 3'b010);
    logic [31:0] data;
    bit          error;
    int          waits;

    ahb_transfer(write, address, 32'hFFFF_FFFF, size, data, error, waits, 0);
    if (!error) fail($sformatf("%s of %h size %0d ended OKAY", write ? "write" : "read", address, size));
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  int link_edges_since_reset = 4;

  always @(posedge link_clk) begin
    if (link_edges_since_reset < 4) begin
      link_edges_since_reset++;
      if (link_edges_since_reset == 4) log.core_resets[$].link_ns = now();
    end
  end

  function automatic void core_reset_record();
    log.core_resets.push_back('{now(), 1.0e30, 1.0e30});
    link_edges_since_reset = 0;
    epoch++;
    subframe     = 0;
    in_window    = 0;
    phase_cycles = 0;
    status_seen  = 0;
    stop_applied = 0;
    core_held    = 1;
    foreach (qstat_seen[q]) qstat_seen[q] = 0;
  endfunction

  function automatic void core_release_record(real release_ns = -1.0);
    log.core_resets[$].release_ns = release_ns < 0.0 ? $realtime : release_ns;
    core_held = 0;
  endfunction

  function automatic void link_reset_record();
    log.link_resets.push_back('{now(), 1.0e30, 1.0e30});
  endfunction

  // The pin moves just off the clock edges so the monitors see a settled reset
  task automatic core_reset_assert();
    #(0.011);
    core_rst_n = 0;
    core_reset_record();
  endtask

  real core_rise_ns = 0.0;

  always @(posedge core_clk) core_rise_ns = $realtime;

  // Keep the release 0.2 ns or more off a core_clk edge, so that the first
  // edge to see it is known
  task automatic core_reset_release();
    if ($realtime - core_rise_ns < 0.2 || core_rise_ns + core_period - $realtime < 0.2) #(0.4);
    core_rst_n = 1;
    core_release_record();
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_assert();
    #(pick(0, 7000) * 0.001);
    wait_core(cycles);
    #(pick(0, 7000) * 0.001);
    core_reset_release();
  endtask

  task automatic link_reset_pulse(int cycles);
    @(posedge link_clk);
    #(1.0);
    link_rst_n = 0;
    link_reset_record();
    repeat (cycles) @(posedge link_clk);
    #(1.0);
    link_rst_n = 1;
    log.link_resets[$].release_ns = $realtime;
  endtask

  // The bus stays held until the release, for the first access after it
  task automatic hclk_reset_assert(real delay_ns = -1.0);
    hold_bus();
    #(delay_ns < 0.0 ? pick(0, 19000) * 0.001 : delay_ns);
    hresetn = 0;
    reset_shadow();
    ahb_free_at = -1.0;
    log.stop_requests.push_back('{now(), 4'h0});
    log.commits.push_back('{now(), config_reset(), 0});
    log.hclk_idle.push_back('{now(), 1.0e30});
  endtask

  task automatic hclk_reset_release();
    @(negedge hclk);
    hresetn = 1;
    ahb_free_at = $realtime;
    bus_held = 0;
    log.hclk_idle[$].to_ns = $realtime;
  endtask

  // ------------------------------------------------------------------
  // Stops and commits, paced by QSTAT and STATUS
  // ------------------------------------------------------------------

  // Stops run, changes at window and gap starts counted from QSTAT
  localparam int STOP_COUNT        = 20;
  localparam int BOUNDARY_CHANGES  = 5;
  localparam int CLOCK_STOPS       = 20;
  localparam int STOPS_CYCLE_BOUND = 50000;

  task automatic wait_stop_applied(bit [3:0] changed);
    int rounds = 0;
    while (changed != 0) begin
      for (int q = 0; q < 4; q++) begin
        logic [31:0] value;
        bit          error;
        if (!changed[q]) continue;
        read_register(ADDR_QSTAT + 4 * q, value, error);
        if (!error && value !== qstat_seen[q]) begin
          qstat_seen[q]   = value;
          stop_applied[q] = value[0];
          if (value[0]) stops_seen[q]++;
          changes_seen[q][value[0]][value[1]]++;
          changed[q]      = 0;
        end
      end
      rounds++;
      if (rounds > 2000) begin
        fail($sformatf("QUAD_STOP change %b never applied", changed));
        break;
      end
      if (changed != 0) repeat (4) @(negedge hclk);
    end
  endtask

  task automatic set_stop(bit [3:0] value, bit wait_applied = 1);
    bit [3:0] changed = value ^ stop_applied;
    write_register(ADDR_QUAD_STOP, {28'h0, value});
    if (wait_applied) wait_stop_applied(changed);
  endtask

  // SWEEP_LEN of every quadrant once each sweep has ended
  task automatic read_sweep_lengths();
    forever begin
      wait_gap_start();
      fork
        read_after_sweep(epoch);
      join_none
    end
  endtask

  task automatic read_after_sweep(int sweep_epoch);
    wait_core(SWEEP_SHOWN + 1);
    if (epoch != sweep_epoch) return;
    for (int q = 0; q < 4; q++) begin
      logic [31:0] data;
      bit          error;
      int          waits;
      ahb_transfer(0, ADDR_SWEEP_LEN + 32 * q, 32'h0, 3'b010, data, error, waits, 1, 1);
    end
  endtask

  task automatic hold_bus();
    bus_held = 1;
    while (bus_busy) @(negedge hclk);
  endtask

  task automatic wait_commit_applied();
    int rounds = 0;
    forever begin
      logic [31:0] value;
      bit          error;
      read_register(ADDR_STATUS, value, error);
      if (!error && value[15:0] != status_seen) begin
        status_seen = value[15:0];
        break;
      end
      rounds++;
      if (rounds > 4000) begin
        fail("commit never taken");
        break;
      end
      repeat (4) @(negedge hclk);
    end
  endtask

  task automatic write_config(config_t c);
    write_register(ADDR_SF_ACCUM, c.sf_accum);
    write_register(ADDR_SF_GAP, c.sf_gap);
    write_register(ADDR_TRACK, {21'h0, c.loss_count[2:0], c.gain[3:0], 1'b0, c.bin_shift[2:0]});
    write_register(ADDR_LOCK_THRESH, c.lock_thresh);
  endtask

  task automatic commit(config_t c, bit wait_applied = 1);
    write_config(c);
    write_register(ADDR_COMMIT, 32'h1);
    if (wait_applied) wait_commit_applied();
  endtask

  function automatic config_t make_config(int accum, int gap, int shift, int gain, int loss, int lock);
    config_t c;
    c.sf_accum    = accum;
    c.sf_gap      = gap;
    c.bin_shift   = shift;
    c.gain        = gain;
    c.loss_count  = loss;
    c.lock_thresh = lock;
    return c;
  endfunction

  function automatic config_t random_config();
    return make_config(pick(200, 400), pick(1100, 1150), pick(3, 7), pick(1, 15), pick(1, 7), pick(1, 6));
  endfunction

  // ------------------------------------------------------------------
  // Start and finish of a run
  // ------------------------------------------------------------------

  task automatic start(config_t c);
    log.core_resets.push_back('{0.0, 1.0e30, 0.0});
    log.link_resets.push_back('{0.0, 1.0e30, 0.0});
    log.hclk_idle.push_back('{0.0, 1.0e30});
    core_held = 1;
    reset_shadow();
    place_targets(BINS << c.bin_shift);
    repeat (4) @(negedge hclk);
    hclk_reset_release();

    // The core takes the committed copy when it leaves reset
    write_config(c);
    write_register(ADDR_COMMIT, 32'h1);
    repeat (3) @(negedge link_clk);
    link_rst_n = 1;
    log.link_resets[0].release_ns = $realtime;
    wait_core(3);
    #(0.77);
    core_reset_release();
  endtask

  task automatic start_subset(config_t c, int unsigned percent, int unsigned size);
    start(c);
    traffic      = TRAFFIC_SUBSET;
    lane_percent = percent;
    subset_size  = size;
  endtask

  // Events in a bin that the fine_bins run needs in every queue entry
  localparam int ENTRY_EVENTS = 50;

  task automatic finish(string name);
    logic [31:0] value;
    bit          error;
    logic [31:0] counter[4][6];
    logic [31:0] dropped;
    logic [31:0] discarded;
    logic [31:0] padded;
    int          longest = 0;

    // Quiet port, last sweep out, stream drained
    // A window has no result words, so an empty stream there means the last sweep is out
    wait_gap_start();
    traffic = TRAFFIC_OFF;
    ready_held_low = 0;
    ready_percent = 100;
    wait_window_start();
    while (!in_window || idle_link_cycles < 8) @(negedge link_clk);
    log.cut_ns = $realtime;

    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 6; i++) read_register(ADDR_EVENTS + 32 * q + 4 * i, counter[q][i], error);
      read_quiet(ADDR_QSTAT + 4 * q);
    end
    read_register(ADDR_DROPPED, dropped, error);
    read_register(ADDR_DISCARD, discarded, error);
    read_register(ADDR_PAD, padded, error);
    read_quiet(ADDR_STATUS);
    read_quiet(ADDR_SUBFRAME);

    log.evaluate(hclk_period);

    if (log.stream_done) begin
      if (dropped != log.dropped_expected)
        fail($sformatf("DROPPED_WORDS %0d, stream gives %0d", dropped, log.dropped_expected));
      if (padded != log.pad_expected)
        fail($sformatf("PAD_WORDS %0d, stream gives %0d", padded, log.pad_expected));
      if (discarded < log.discard_low || discarded > log.discard_high)
        fail($sformatf("DISCARD_WORDS %0d, expected %0d to %0d", discarded, log.discard_low, log.discard_high));
    end
    for (int q = 0; q < 4; q++) begin
      if (counter[q][5] > GAP_MIN || counter[q][5][31:11] != 0)
        fail($sformatf("SWEEP_LEN%0d is %0d", q, counter[q][5]));
      if (log.last_epoch_sweeps > 0 && counter[q][5] == 0) fail($sformatf("SWEEP_LEN%0d is zero after a sweep", q));
      if (counter[q][5] > longest) longest = counter[q][5];
    end

    if (name == "hot_bank") begin
      foreach (log.queue_losses[i]) begin
        $display("queue %0d lost %0d events to a full queue", i, log.queue_losses[i]);
        if (log.queue_losses[i] == 0) fail($sformatf("queue %0d never overflowed", i));
      end
      $display("%0d results at the confidence cap", log.confidence_capped);
      if (log.confidence_capped == 0) fail("no result reached the confidence cap");
    end

    // Every entry of every queue takes events that land in a bin, so a time
    // bit stored in any entry moves one of them
    if (name == "fine_bins") log.check_entries(ENTRY_EVENTS);

    if (name == "workload") begin
      longint accepted = 0;
      for (int q = 0; q < 4; q++) accepted += counter[q][0];
      $display("events accepted %0d in %0d window cycles", accepted, log.window_total);
      if (log.window_total > 0) $display("FIGURE events_per_cycle %0.4f", real'(accepted) / real'(log.window_total));
      $display("FIGURE sweep_cycles %0d", longest);
    end

    $display("counts written %0d or more cycles before a sweep write-back", log.write_back_margin);
    $display("run %s: %0d sub-frames in %0d epochs, %0d stream words, %0d cycles", name, log.sweeps.size(),
             log.epoch_count, log.words.size(), core_cycles);
    if (name == "stops" && core_cycles >= STOPS_CYCLE_BOUND)
      fail($sformatf("stops run took %0d core cycles, %0d allowed", core_cycles, STOPS_CYCLE_BOUND - 1));
    if (bench_errors + log.errors > 0) begin
      $display("BENCH FAIL %0d mismatches", bench_errors + log.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  // Sustained four events per cycle (R1 throughput, R5)
  task automatic run_workload();
    start(make_config(2000, 1200, 5, 8, 2, 2));
    traffic = TRAFFIC_WORKLOAD;
    ready_percent = 90;
    wait_subframes(2);
    for (int i = 0; i < 6; i++) begin
      wait_core(pick(50, 900));
      read_quiet(ADDR_EVENTS + 32 * (i % 4));
      read_quiet(ADDR_LOST_GAP + 32 * (i % 4));
      read_quiet(ADDR_SUBFRAME);
    end
    wait_subframes(4);
  endtask

  int hclk_stops = 0;
  int link_stops = 0;

  function automatic bit stops_reached(int stops);
    for (int q = 0; q < 4; q++) begin
      if (changes_seen[q][1][0] + changes_seen[q][1][1] < stops) return 0;
      if (changes_seen[q][0][0] + changes_seen[q][0][1] < stops) return 0;
      for (int stopped = 0; stopped < 2; stopped++) begin
        for (int boundary = 0; boundary < 2; boundary++)
          if (changes_seen[q][stopped][boundary] < BOUNDARY_CHANGES * stops / STOP_COUNT) return 0;
      end
    end
    return 1;
  endfunction

  // A change lands only at a boundary, so QSTAT is read from the next one on
  task automatic toggle_stops(int stops);
    while (!stops_reached(stops)) begin
      bit [3:0] toggles = 0;
      int       marker  = boundaries;
      bit       next    = in_window;

      // Hold a quadrant past a boundary kind that is ahead, so its stops move
      // between window and gap starts
      for (int q = 0; q < 4; q++) begin
        bit change = !stop_applied[q];
        toggles[q] = random32() % 100 < 90 && changes_seen[q][change][next] < changes_seen[q][change][!next] + 3;
      end
      write_register(ADDR_QUAD_STOP, {28'h0, stop_applied ^ toggles});
      if (boundaries == marker) @(window_started or gap_started);
      wait_stop_applied(toggles);
    end
  endtask

  // Keep link_clk stops 8 to 18 us apart, because the link drains a sweep with
  // only 9% to spare and closer stops overflow the depth FIFO.
  task automatic stop_clock(bit link, int stops);
    repeat (stops) begin
      #(pick(link ? 8000 : 3000, link ? 18000 : 11000) * 1.0);
      if (link) begin
        link_running = 0;
        #(pick(30, 1500) * 1.0 + pick(0, 999) * 0.001);
        link_running = 1;
        link_stops++;
      end else begin
        hclk_running = 0;
        log.hclk_idle.push_back('{now(), 1.0e30});
        #(pick(30, 800) * 1.0 + pick(0, 999) * 0.001);
        hclk_running = 1;
        log.hclk_idle[$].to_ns = now();
        hclk_stops++;
      end
    end
  endtask

  // Quadrant, hclk and link_clk stops, and a stop across a core reset (R3, R8).
  // The quadrants toggle at nearly every boundary to keep the run under
  // STOPS_CYCLE_BOUND core cycles.
  task automatic run_stops();
    start_subset(make_config(200, 1100, 6, 6, 3, 2), 50, 256);
    wait_window_start();

    fork
      stop_clock(0, CLOCK_STOPS);
      stop_clock(1, CLOCK_STOPS);
      begin
        toggle_stops(STOP_COUNT / 2);

        // Quadrant 1 stopped across a core reset
        set_stop(4'b0010);
        wait_core(pick(20, 150));
        core_reset_pulse(30);
        wait_stop_applied(4'b0010);
        wait_subframes(1);
        set_stop(4'b0000);

        toggle_stops(STOP_COUNT);
        set_stop(4'b0000);
      end
    join

    for (int q = 0; q < 4; q++) begin
      $display("quadrant %0d stopped %0d times (%0d at window and %0d at gap starts), restarted %0d times (%0d and %0d)",
               q, stops_seen[q], changes_seen[q][1][0], changes_seen[q][1][1],
               changes_seen[q][0][0] + changes_seen[q][0][1], changes_seen[q][0][0], changes_seen[q][0][1]);
      if (stops_seen[q] < STOP_COUNT) fail($sformatf("quadrant %0d stopped only %0d times", q, stops_seen[q]));
      if (changes_seen[q][0][0] + changes_seen[q][0][1] < STOP_COUNT)
        fail($sformatf("quadrant %0d restarted only %0d times", q, changes_seen[q][0][0] + changes_seen[q][0][1]));
      for (int stopped = 0; stopped < 2; stopped++) begin
        for (int boundary = 0; boundary < 2; boundary++) begin
          if (changes_seen[q][stopped][boundary] < BOUNDARY_CHANGES)
            fail($sformatf("quadrant %0d %s only %0d times at %s starts", q, stopped ? "stopped" : "restarted",
                           changes_seen[q][stopped][boundary], boundary ? "gap" : "window"));
        end
      end
    end
    $display("hclk stopped %0d times, link_clk stopped %0d times", hclk_stops, link_stops);
    if (hclk_stops < CLOCK_STOPS) fail($sformatf("hclk stopped only %0d times", hclk_stops));
    if (link_stops < CLOCK_STOPS) fail($sformatf("link_clk stopped only %0d times", link_stops));
  endtask

  // Core reset alone, in a window, in a sweep, from CTRL, with words stored
  // and with hclk stopped (R6, R9)
  task automatic run_core_reset();
    logic [31:0] value;
    bit          error;
    config_t     committed = make_config(400, 1100, 5, 10, 3, 3);

    start_subset(make_config(400, 1100, 6, 8, 2, 2), 60, 512);
    wait_subframes(2);

    // In a window, with an access in the first cycle after the release
    wait_core(200);
    core_reset_pulse(20);
    read_register(ADDR_STATUS, value, error);
    if (!error && value[15:0] != 0) fail($sformatf("STATUS %h right after core reset", value));
    read_quiet(ADDR_EVENTS);
    wait_core(4);
    read_register(ADDR_SUBFRAME, value, error);

    // In a sweep, 300 words into it
    wait_subframes(2);
    wait_gap_start();
    wait_core(DRAIN + RES_LATENCY + 300);
    core_reset_pulse(25);
    read_quiet(ADDR_EVENTS + 32);

    // Commit, an uncommitted write, then core reset from CTRL in a window
    wait_subframes(1);
    commit(committed);
    write_register(ADDR_LOCK_THRESH, 32'h7FF);
    write_register(ADDR_TRACK, 32'h0000_0171);
    wait_window_start();
    wait_core(150);
    write_register(ADDR_CTRL, 32'h1);
    wait_core(10);
    read_quiet(ADDR_STATUS);
    read_quiet(ADDR_EVENTS + 64);
    write_register(ADDR_CTRL, 32'h0);
    wait_subframes(2);

    // 300 words stored, link_clk stopped through the reset
    wait_gap_start();
    ready_held_low = 1;
    wait_core(DRAIN + RES_LATENCY + 310);
    link_running = 0;
    #(53.0);
    core_reset_pulse(40);
    wait_core(30);
    link_running = 1;
    ready_held_low = 0;
    wait_subframes(2);

    // hclk stopped through a core reset and the init pass
    wait_window_start();
    wait_core(300);
    hold_bus();
    hclk_running = 0;
    log.hclk_idle.push_back('{now(), 1.0e30});
    core_reset_pulse(20);
    wait_core(INIT_CYCLES + 300);
    if (subframe != 0) fail("first window before the reload, with hclk stopped");
    hclk_running = 1;
    log.hclk_idle[$].to_ns = now();
    bus_held = 0;
    wait_subframes(2);
  endtask

  // hclk reset alone after an odd number of commits, first-cycle accesses (R7, R10)
  task automatic run_hclk_reset();
    logic [31:0] value;
    bit          error;

    start_subset(make_config(600, 1100, 5, 8, 3, 2), 60, 512);
    wait_window_start();
    commit(make_config(600, 1100, 5, 12, 3, 3));
    commit(make_config(500, 1120, 6, 5, 2, 2));
    commit(make_config(550, 1100, 5, 9, 4, 3));
    set_stop(4'b0100);
    wait_window_start();
    wait_core(200);

    // Write in the first cycle after release, then read back
    hclk_reset_assert();
    repeat (5) @(negedge hclk);
    hclk_reset_release();
    write_register(ADDR_LOCK_THRESH, 32'h0000_0123);
    read_quiet(ADDR_LOCK_THRESH);
    wait_stop_applied(4'b0100);
    wait_subframes(2);

    // Read in the first cycle after release, in a sweep
    wait_gap_start();
    wait_core(400);
    hclk_reset_assert();
    repeat (3) @(negedge hclk);
    hclk_reset_release();
    read_quiet(ADDR_ID);
    read_quiet(ADDR_EVENTS);
    wait_subframes(2);

    // The committed copy now holds the reset values
    wait_core(100);
    core_reset_pulse(20);
    wait_subframes(1);

    // hclk reset with a commit offer outstanding, then a plain commit. A
    // reset inside the load check drops the load, a later one keeps it.
    for (int i = 0; i < 4; i++) begin
      bit cut_early = i % 2 == 0;
      wait_window_start();
      wait_core(pick(20, 150));
      write_config(make_config(450 + 10 * i, 1100 + i, 5, 8 + i, 3, 2));
      write_register(ADDR_COMMIT, 32'h1);
      hclk_reset_assert(hclk_period / 2 + (cut_early ? pick(10000, 25000) : pick(80000, 300000)) * 0.001);
      repeat (3) @(negedge hclk);
      hclk_reset_release();
      if (!cut_early) wait_commit_applied();
      wait_subframes(1);
      read_quiet(ADDR_STATUS);
      commit(make_config(600 + 10 * i, 1110 + i, 6, 6 + i, 2, 3));
      wait_subframes(1);
    end
  endtask

  // Link reset alone with 490 words stored, core_clk stopped through one (R6)
  task automatic run_link_reset();
    logic [31:0] value;
    bit          error;

    start_subset(make_config(800, 1100, 5, 8, 3, 2), 60, 512);
    wait_subframes(2);

    wait_gap_start();
    ready_held_low = 1;
    wait_core(DRAIN + RES_LATENCY + 490);
    hold_bus();
    fork
      link_reset_pulse(20);
      begin
        @(negedge hclk);
        while (link_rst_n) @(negedge hclk);
        read_register(ADDR_PAD, value, error);
        if (!error) fail("PAD_WORDS read in link reset ended OKAY");
        read_quiet(ADDR_DROPPED);
      end
    join
    bus_held = 0;
    read_quiet(ADDR_DROPPED);
    ready_held_low = 0;
    read_register(ADDR_PAD, value, error);
    if (!error && value != 0) fail($sformatf("PAD_WORDS %0d right after link reset", value));
    wait_subframes(2);

    wait_gap_start();
    ready_held_low = 1;
    wait_core(DRAIN + RES_LATENCY + 490);
    core_running = 0;
    #(37.0);
    link_reset_pulse(20);
    repeat (20) @(posedge link_clk);
    core_running = 1;
    read_quiet(ADDR_DROPPED);
    ready_held_low = 0;
    wait_subframes(1);

    wait_core(100);
    write_register(ADDR_CTRL, 32'h2);
    wait_core(10);
    read_register(ADDR_PAD, value, error);
    if (!error) fail("PAD_WORDS read under CTRL.LINK_RESET ended OKAY");
    write_register(ADDR_CTRL, 32'h0);
    wait_subframes(2);
  endtask

  // Every queue to overflow in turn, all lanes on one bank, saturated bins and
  // the confidence cap (R3)
  task automatic run_hot_bank();
    start(make_config(1000, 1100, 4, 8, 3, 8));
    place_queue_pixels();
    queue_span = 1000 / 8;
    traffic = TRAFFIC_QUEUES;
    wait_window_start();

    // Hot stamps sit in bin 2 of a gate that moved one window per sweep
    wait_gap_start();
    hot_pixels = '{12'h000, 12'h002, 12'h044};
    hot_stamp  = 96 + 36;
    traffic = TRAFFIC_HOT;

    wait_gap_start();
    hot_pixels = '{12'hFFF};
    hot_stamp  = 192 + 36;

    wait_gap_start();
    hot_pixels = '{12'h020, 12'h022, 12'h060, 12'h062};
    hot_lanes  = 2;
    hot_stamp  = 288 + 36;

    // Bin 3 past 128 and bin 2 about half of it, in both banks of quadrant
    // 0, so the sweep divides by a sum above 256
    wait_gap_start();
    hot_pixels = '{12'h006, 12'h008, 12'h04A, 12'h007, 12'h009, 12'h04B};
    hot_lanes  = 4;
    hot_stamp  = 384 + 32;
    hot_spread = 48;

    // Pixel 0 stepped back to gate 4064 and then lost lock, so one event per
    // cycle over its whole window, across the wrap at 4096, takes its total
    // past 448 and its confidence to the cap
    wait_gap_start();
    hot_pixels = '{12'h000};
    hot_lanes  = 1;
    hot_stamp  = 4064;
    hot_spread = 96;
    wait_window_start();
  endtask

  // COMMIT followed at once by a configuration write, and in a sweep (R2)
  task automatic run_commit();
    logic [31:0] unused;
    bit          error;
    int          waits;

    start_subset(make_config(300, 1100, 5, 8, 3, 2), 60, 512);
    wait_window_start();

    for (int i = 0; i < 12; i++) begin
      wait_window_start();
      wait_core(pick(5, 90));
      #(pick(0, 19999) * 0.001);
      write_config(random_config());
      write_register(ADDR_COMMIT, 32'h1);
      ahb_transfer(1, ADDR_SF_GAP + 4 * (i % 3), 32'h0000_0461 + i, 3'b010, unused, error, waits);
      if (error) fail("configuration write after COMMIT ended with ERROR");
      else shadow[(ADDR_SF_GAP >> 2) + i % 3] = (32'h0000_0461 + i) & mask_of(ADDR_SF_GAP + 4 * (i % 3));

      // A second COMMIT while the first offer is outstanding
      if (i % 3 == 1) begin
        write_register(ADDR_COMMIT, 32'h1);
        write_register(ADDR_LOCK_THRESH, 32'h4);
      end

      // COMMIT in mid-sweep
      if (i % 2 == 0) begin
        wait_gap_start();
        wait_core(pick(40, 800));
        #(pick(0, 19999) * 0.001);
        write_config(random_config());
        write_register(ADDR_COMMIT, 32'h1);
        write_register(ADDR_TRACK, 32'h0000_0253);
      end
      wait_commit_applied();
    end
    wait_subframes(1);
  endtask

  // Error responses and accesses around a core reset (R7)
  task automatic run_ahb_errors();
    logic [11:0] unmapped[9] = '{12'h020, 12'h03C, 12'h048, 12'h060, 12'h118, 12'h188, 12'h1C4, 12'h200, 12'hFFC};
    logic [31:0] value;
    bit          error;

    start_subset(make_config(300, 1100, 5, 8, 3, 2), 40, 256);
    wait_window_start();

    // Size, alignment, map and direction
    expect_error(0, ADDR_ID, 3'b000);
    expect_error(1, ADDR_CTRL, 3'b001);
    expect_error(0, ADDR_EVENTS, 3'b011);
    expect_error(1, ADDR_QUAD_STOP + 1);
    expect_error(0, ADDR_ID + 2);
    expect_error(0, ADDR_STATUS + 1);
    foreach (unmapped[i]) expect_error(0, unmapped[i]);
    expect_error(1, 12'h020);
    expect_error(1, ADDR_ID);
    expect_error(1, ADDR_STATUS);
    expect_error(1, ADDR_EVENTS);
    expect_error(1, ADDR_PAD);
    expect_error(0, ADDR_COMMIT);
    read_quiet(ADDR_CTRL);
    read_quiet(ADDR_QUAD_STOP);
    read_quiet(ADDR_ID);
    wait_subframes(1);

    // Reads in a core reset, and the first cycle after it, after odd and even read counts
    for (int reads = 1; reads <= 2; reads++) begin
      wait_core(100);
      core_reset_assert();
      wait_core(5);
      for (int i = 0; i < reads; i++) read_quiet(ADDR_EVENTS + 4 * i);
      read_quiet(ADDR_ID);
      read_quiet(ADDR_LOCK_THRESH);
      @(negedge hclk);
      core_reset_release();
      read_register(ADDR_EVENTS, value, error);
      if (!error && value != 0) fail($sformatf("EVENTS0 %0d right after core reset", value));
      wait_core(4);
      read_register(ADDR_STATUS, value, error);
      if (error) fail("STATUS read after core reset ended with ERROR");
      wait_subframes(1);
    end

    // A read waiting on the core when the core is reset
    wait_core(100);
    core_reset_on_wait = 1;
    read_register(ADDR_EVENTS + 32, value, error);
    if (!error) fail("read cut by a core reset ended OKAY");
    wait_core(20);
    core_reset_release();
    wait_subframes(1);

    // A write waiting on an offer when the core is reset
    wait_core(50);
    write_config(make_config(320, 1100, 4, 7, 2, 3));
    write_register(ADDR_COMMIT, 32'h1);
    core_reset_on_wait = 1;
    begin
      logic [31:0] unused;
      int          waits;
      ahb_transfer(1, ADDR_LOCK_THRESH, 32'h0000_0055, 3'b010, unused, error, waits);
      if (waits == 0) fail("configuration write after COMMIT did not wait");
      if (!error) fail("write waiting on an offer ended OKAY across a core reset");
      core_reset_on_wait = 0;
    end
    read_quiet(ADDR_LOCK_THRESH);
    wait_core(20);
    core_reset_release();
    wait_subframes(2);

    // PAD_WORDS in a link reset
    hold_bus();
    fork
      link_reset_pulse(30);
      begin
        @(negedge hclk);
        while (link_rst_n) @(negedge hclk);
        read_register(ADDR_PAD, value, error);
        if (!error) fail("PAD_WORDS read in link reset ended OKAY");
        read_quiet(ADDR_DISCARD);
        read_quiet(ADDR_TRACK);
      end
    join
    bus_held = 0;
    wait_subframes(1);
  endtask

  // Bin shift 3, where bit 3 of a time stamp and every bit above it move an
  // event to another bin, with traffic through every entry of every queue
  task automatic run_fine_bins();
    start_subset(make_config(1000, 1100, 3, 2, 7, 2), 100, 512);
    ready_percent = 90;
    wait_subframes(5);
  endtask

  // depth_ready low for 8 us in one sweep, then ten windows (R1)
  task automatic run_link_stall();
    log.strict_stream = 0;
    start_subset(make_config(300, 1100, 5, 8, 3, 2), 60, 512);
    wait_subframes(2);
    wait_gap_start();
    wait_core(40);
    ready_held_low = 1;
    #(8000.0);
    ready_held_low = 0;
    wait_subframes(10);
  endtask

  // link_clk stopped for several sub-frames
  task automatic run_link_stop();
    log.strict_stream = 0;
    start_subset(make_config(300, 1100, 5, 8, 3, 2), 60, 512);
    wait_subframes(2);
    wait_core(100);
    link_running = 0;
    wait_subframes(4);
    wait_core(300);
    link_running = 1;
    wait_subframes(3);
  endtask

  // ------------------------------------------------------------------
  // Run selection and watchdog
  // ------------------------------------------------------------------

  initial begin
    string name = "workload";
    int    limit_us = 2000;

    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    log.dump_words = trace;
    if (seed == 0) seed = 1;

    fork
      begin
        #(limit_us * 1000.0);
        $display("watchdog: no verdict after %0d us", limit_us);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    #(1.0);
    fork
      read_sweep_lengths();
    join_none
    case (name)
      "workload":   run_workload();
      "stops":      run_stops();
      "core_reset": run_core_reset();
      "hclk_reset": run_hclk_reset();
      "link_reset": run_link_reset();
      "hot_bank":   run_hot_bank();
      "commit":     run_commit();
      "ahb_errors": run_ahb_errors();
      "link_stall": run_link_stall();
      "link_stop":  run_link_stop();
      "fine_bins":  run_fine_bins();
      default: begin
        $display("BENCH FAIL unknown run %s", name);
        $finish;
      end
    endcase
    finish(name);
  end

endmodule
