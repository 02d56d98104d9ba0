// ------------------------------------------------------------------
// dtp_scoreboard.sv   Port log and end-of-run checks
// ------------------------------------------------------------------

package dtp_scoreboard_pkg;

  import dtp_pkg::*;
  import dtp_model_pkg::*;

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_COMMIT      = 12'h008;
  localparam logic [11:0] ADDR_QUAD_STOP   = 12'h00C;
  localparam logic [11:0] ADDR_SF_ACCUM    = 12'h010;
  localparam logic [11:0] ADDR_SF_GAP      = 12'h014;
  localparam logic [11:0] ADDR_TRACK       = 12'h018;
  localparam logic [11:0] ADDR_LOCK_THRESH = 12'h01C;
  localparam logic [11:0] ADDR_STATUS      = 12'h040;
  localparam logic [11:0] ADDR_SUBFRAME    = 12'h044;
  localparam logic [11:0] ADDR_QSTAT       = 12'h050;
  localparam logic [11:0] ADDR_EVENTS      = 12'h100;
  localparam logic [11:0] ADDR_LOST_GAP    = 12'h104;
  localparam logic [11:0] ADDR_LOST_STOP   = 12'h108;
  localparam logic [11:0] ADDR_LOST_FULL   = 12'h10C;
  localparam logic [11:0] ADDR_LOST_SAT    = 12'h110;
  localparam logic [11:0] ADDR_SWEEP_LEN   = 12'h114;
  localparam logic [11:0] ADDR_DROPPED     = 12'h180;
  localparam logic [11:0] ADDR_DISCARD     = 12'h184;
  localparam logic [11:0] ADDR_PAD         = 12'h1C0;

  localparam logic [31:0] ID_VALUE = 32'h4454_5031;

  // ------------------------------------------------------------------
  // Timing allowances, in core cycles
  // ------------------------------------------------------------------

  // A QUAD_STOP write or a commit seen this close before a boundary may land
  // at that boundary or the next one, because of the synchronizer delay.
  localparam int SYNC_MARGIN    = 12;
  localparam int COMMIT_MARGIN  = 40;

  // Pipeline from the port to the counters, for reads taken while counting
  localparam int COUNT_LATENCY  = 40;

  // First result word leaves the partition this many cycles after gap start
  localparam int FIRST_RESULT   = DRAIN + 2 + RES_LATENCY;

  // A sweep whose words may still sit in the FIFO this long after its last
  // word is formed can lose them to a core reset without a count.
  localparam int FIFO_EXPOSURE  = 700;

  // Sweep length of every swept quadrant, and the gap cycle by which
  // SWEEP_LEN shows it
  localparam int SWEEP_CYCLES   = DRAIN + 1 + PIXELS - 1 + RES_LATENCY;
  localparam int SWEEP_SHOWN    = FIRST_RESULT + PIXELS + 8;

  // Core cycles from the first core_clk edge with the reset released to the
  // first window, when the reload beats the init pass
  localparam int FIRST_WINDOW   = 550;

  // An accepted event's count is written at most EVENT_WRITTEN cycles after
  // its port cycle, plus its wait in the queue. The sweep's first write-back
  // comes in gap cycle FIRST_WRITE_BACK, with pixel 0's result.
  localparam int EVENT_WRITTEN    = 11;
  localparam int FIRST_WRITE_BACK = DRAIN + 1 + RES_LATENCY;

  // Commit load check, in core cycles from the end of the COMMIT data phase.
  // An hclk reset before LOAD_DROP always drops the load, one after
  // LOAD_KEEP never does, and the bench keeps out of the span between.
  localparam int LOAD_DROP      = 3;
  localparam int LOAD_KEEP      = 6;

  typedef struct {
    longint cycle;
    event_t lane;
  } port_event_t;

  typedef struct {
    real         request;
    real         reply;
    logic [11:0] address;
    logic [31:0] value;
    bit          error;
  } read_t;

  typedef struct {
    real      time_ns;
    bit [3:0] value;
  } stop_request_t;

  typedef struct {
    real     time_ns;
    config_t settings;
    bit      commit;
  } commit_t;

  // link_ns is the fourth link_clk edge after a core reset asserts. The link
  // side acts on the reset only after its reset-request synchronizer, so
  // words can still leave the FIFO until then.
  typedef struct {
    real assert_ns;
    real release_ns;
    real link_ns;
  } reset_t;

  typedef struct {
    real         time_ns;
    logic [63:0] data;
  } word_t;

  typedef struct {
    real from_ns;
    real to_ns;
  } span_t;

  typedef struct {
    int          epoch;
    int          subframe;
    bit   [3:0]  swept;
    real         start_ns;
    real         cutoff_ns;
    bit          complete;
    logic [63:0] words[PIXELS];
  } sweep_t;

  typedef struct {
    real window_ns;
    real gap_ns;
    int  window_cycle;
    int  gap_cycle;
  } subframe_t;

  class dtp_scoreboard;

    real core_period;
    bit  strict_stream = 1;
    bit  dump_words    = 0;
    real cut_ns        = 1.0e30;

    // Port log
    real           cycle_time[$];
    bit            cycle_window[$];
    port_event_t   events[$];
    read_t         reads[$];
    stop_request_t stop_requests[$];
    commit_t       commits[$];
    reset_t        core_resets[$];
    reset_t        link_resets[$];
    span_t         hclk_idle[$];
    word_t         words[$];

    // Results
    int            errors;
    int            error_lines;
    sweep_t        sweeps[$];
    counters_t     final_count[4];
    longint        window_total;
    int            epoch_count;
    longint        dropped_expected;
    longint        pad_expected;
    longint        discard_low;
    longint        discard_high;
    int            last_epoch_sweeps;
    bit            stream_done;
    longint        queue_losses[8];
    longint        confidence_capped;
    longint        entry_writes[8][QUEUE_DEPTH];
    longint        entry_binned[8][QUEUE_DEPTH];
    int            write_back_margin = 1 << 30;

    function new(real period);
      core_period = period;
    endfunction

    function void fail(string text);
      errors++;
      if (error_lines < 30) $display("MISMATCH %s", text);
      error_lines++;
    endfunction

    // ------------------------------------------------------------------
    // Epochs
    // ------------------------------------------------------------------

    function real epoch_start(int e);
      return core_resets[e].assert_ns;
    endfunction

    function real epoch_end(int e);
      return e + 1 < core_resets.size() ? core_resets[e + 1].assert_ns : 1.0e30;
    endfunction

    function bit core_domain(logic [11:0] address);
      return address >= ADDR_STATUS && address < ADDR_PAD;
    endfunction

    function config_t committed_at(real time_ns);
      config_t settings = config_reset();
      foreach (commits[i]) begin
        if (commits[i].time_ns < time_ns) settings = commits[i].settings;
      end
      return settings;
    endfunction

    function bit request_at(int q, real time_ns);
      bit value = 0;
      foreach (stop_requests[i]) begin
        if (stop_requests[i].time_ns < time_ns) value = stop_requests[i].value[q];
      end
      return value;
    endfunction

    function bit request_steady(int q, real from_ns, real to_ns);
      foreach (stop_requests[i]) begin
        if (stop_requests[i].time_ns >= from_ns && stop_requests[i].time_ns < to_ns) return 0;
      end
      return 1;
    endfunction

    // ------------------------------------------------------------------
    // One epoch: timeline, stops, commits, events and sweeps
    // ------------------------------------------------------------------

    function void check_epoch(int e);
      real       from_ns = epoch_start(e);
      real       to_ns   = epoch_end(e);
      longint    first   = -1;
      longint    last    = -1;
      subframe_t frames[$];
      int        change_key  [4][$];
      bit        change_value[4][$];
      config_t   active[$];
      int        activated = -1;
      dtp_model  model = new();
      read_t     counter_reads[$];
      longint    low_cycle[$];
      longint    high_cycle[$];
      counters_t low_count[];
      counters_t high_count[];
      int        event_index;

      // Cycles of the epoch
      foreach (cycle_time[c]) begin
        if (cycle_time[c] > from_ns && cycle_time[c] < to_ns) begin
          if (first < 0) first = c;
          last = c;
        end
      end
      if (first < 0) return;

      // Windows and gaps seen on tdc_window
      for (longint c = first; c <= last; c++) begin
        bit previous = c > first ? cycle_window[c - 1] : 0;
        if (cycle_window[c] && !previous) begin
          subframe_t frame;
          frame.window_ns    = cycle_time[c];
          frame.window_cycle = c;
          frame.gap_cycle    = -1;
          frame.gap_ns       = 1.0e30;
          frames.push_back(frame);
        end
        if (!cycle_window[c] && previous) begin
          frames[frames.size() - 1].gap_cycle = c;
          frames[frames.size() - 1].gap_ns    = cycle_time[c];
        end
      end

      if (dump_words) begin
        $display("epoch %0d from %0.1f release %0.1f cycles %0d to %0d", e, from_ns, core_resets[e].release_ns, first, last);
        foreach (frames[i]) $display("  sub-frame %0d window %0d %0.1f gap %0d %0.1f", i + 1, frames[i].window_cycle,
                                     frames[i].window_ns, frames[i].gap_cycle, frames[i].gap_ns);
      end

      // Stop changes from QSTAT
      foreach (reads[r]) begin
        int q;
        int key;
        int position;
        if (reads[r].error || reads[r].address < ADDR_QSTAT || reads[r].address > ADDR_QSTAT + 12) continue;
        if (reads[r].request <= core_resets[e].release_ns || reads[r].reply >= to_ns) continue;
        q = (reads[r].address - ADDR_QSTAT) / 4;
        if (reads[r].value[31:16] == 0) begin
          if (reads[r].value[1:0] != 0) fail($sformatf("QSTAT%0d reads %h with no change recorded", q, reads[r].value));
          continue;
        end
        key = 2 * reads[r].value[31:16] + reads[r].value[1];
        position = change_key[q].size();
        for (int i = 0; i < change_key[q].size(); i++) begin
          if (change_key[q][i] >= key) begin
            position = i;
            break;
          end
        end
        if (position < change_key[q].size() && change_key[q][position] == key) begin
          if (change_value[q][position] != reads[r].value[0])
            fail($sformatf("QSTAT%0d gives two states for one boundary, %h", q, reads[r].value));
        end else begin
          change_key[q].insert(position, key);
          change_value[q].insert(position, reads[r].value[0]);
        end
      end
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < change_value[q].size(); i++) begin
          if (change_value[q][i] != (i % 2 == 0))
            fail($sformatf("epoch %0d QSTAT%0d changes do not alternate at boundary %0d", e, q, change_key[q][i]));
          if (change_key[q][i] / 2 > frames.size())
            fail($sformatf("epoch %0d QSTAT%0d change in sub-frame %0d, past the last window", e, q, change_key[q][i] / 2));
        end
      end

      // Stop changes against the requests
      for (int s = 1; s <= frames.size(); s++) begin
        for (int boundary = 0; boundary < 2; boundary++) begin
          real at_ns = boundary ? frames[s - 1].gap_ns : frames[s - 1].window_ns;
          int  key   = 2 * s + boundary;
          if (at_ns > 1.0e29) continue;
          for (int q = 0; q < 4; q++) begin
            bit previous = stopped_after(change_key[q], change_value[q], key - 1);
            bit current  = stopped_after(change_key[q], change_value[q], key);
            real settle = at_ns - SYNC_MARGIN * core_period;
            if (previous != current && request_at(q, at_ns) != current)
              fail($sformatf("epoch %0d quadrant %0d changed at sub-frame %0d %s with no request",
                             e, q, s, boundary ? "gap" : "window"));
            if (previous == current && request_at(q, settle) != previous && request_steady(q, settle, at_ns))
              fail($sformatf("epoch %0d quadrant %0d request not applied at sub-frame %0d %s",
                             e, q, s, boundary ? "gap" : "window"));
          end
        end
      end

      // Active configuration of every sub-frame
      active.push_back(committed_at(core_resets[e].release_ns));
      for (int s = 1; s <= frames.size(); s++) active.push_back(active[s - 1]);
      for (int i = 0; i < commits.size(); i++) begin
        if (commits[i].time_ns < core_resets[e].release_ns) activated = i;
      end
      for (int s = 1; s <= frames.size(); s++) begin
        bit shown = 0;
        foreach (reads[r]) begin
          if (reads[r].address == ADDR_STATUS && !reads[r].error && reads[r].request > core_resets[e].release_ns
              && reads[r].reply < to_ns && reads[r].value[15:0] == s) shown = 1;
        end
        if (shown) begin
          int definite  = -1;
          int uncertain = 0;
          int latest    = -1;
          for (int i = activated + 1; i < commits.size(); i++) begin
            if (!commits[i].commit || commits[i].time_ns >= frames[s - 1].window_ns) continue;
            latest = i;
            if (commits[i].time_ns < frames[s - 1].window_ns - COMMIT_MARGIN * core_period) definite = i;
            else uncertain++;
          end
          if (latest < 0) begin
            fail($sformatf("epoch %0d STATUS shows a commit taken at sub-frame %0d with none written", e, s));
          end else if (uncertain > 0 && definite >= 0 || uncertain > 1) begin
            fail($sformatf("epoch %0d commits too close to window %0d to resolve", e, s));
          end else begin
            activated = latest;
            for (int t = s; t <= frames.size(); t++) active[t] = commits[latest].settings;
          end
        end else begin
          for (int i = activated + 1; i < commits.size(); i++) begin
            if (commits[i].commit && commits[i].time_ns < frames[s - 1].window_ns - COMMIT_MARGIN * core_period) begin
              fail($sformatf("epoch %0d commit at %0.1f ns not taken at window %0d", e, commits[i].time_ns, s));
              break;
            end
          end
        end
      end

      // Timeline
      if (frames.size() > 0) begin
        int init = 0;
        for (longint c = first; c < frames[0].window_cycle; c++) begin
          if (cycle_time[c] > core_resets[e].release_ns) init++;
        end
        if (init < INIT_CYCLES)
          fail($sformatf("epoch %0d first window %0d cycles current reset release, under the init pass", e, init));
        check_first_window(e, first, frames[0].window_cycle);
      end
      foreach (frames[i]) begin
        int s = i + 1;
        if (frames[i].gap_cycle >= 0) begin
          window_total += frames[i].gap_cycle - frames[i].window_cycle;
          if (frames[i].gap_cycle - frames[i].window_cycle != window_cycles(active[s]))
            fail($sformatf("epoch %0d window %0d lasts %0d cycles, expected %0d", e, s,
                           frames[i].gap_cycle - frames[i].window_cycle, window_cycles(active[s])));
        end
        if (i + 1 < frames.size()) begin
          if (frames[i + 1].window_cycle - frames[i].gap_cycle != gap_cycles(active[s]))
            fail($sformatf("epoch %0d gap %0d lasts %0d cycles, expected %0d", e, s,
                           frames[i + 1].window_cycle - frames[i].gap_cycle, gap_cycles(active[s])));
        end
      end

      // Counter reads of this epoch, bracketed by the cycles around them
      foreach (reads[r]) begin
        if (reads[r].address < ADDR_EVENTS || reads[r].address >= ADDR_DROPPED) continue;
        if ((reads[r].address & 12'h01F) > 12'h010 || reads[r].error) continue;
        if (reads[r].request <= core_resets[e].release_ns || reads[r].reply >= to_ns) continue;
        counter_reads.push_back(reads[r]);
        low_cycle.push_back(first - 1);
        high_cycle.push_back(first - 1);
        for (longint c = first; c <= last; c++) begin
          if (cycle_time[c] <= reads[r].request - COUNT_LATENCY * core_period) low_cycle[$] = c;
          if (cycle_time[c] <= reads[r].reply) high_cycle[$] = c;
        end
      end
      low_count  = new[counter_reads.size()];
      high_count = new[counter_reads.size()];

      // Events and sweeps through the model
      model.reset();
      foreach (counter_reads[k]) begin
        if (low_cycle[k] < first) low_count[k] = model.count[(counter_reads[k].address >> 5) & 3];
        if (high_cycle[k] < first) high_count[k] = model.count[(counter_reads[k].address >> 5) & 3];
      end
      event_index = 0;
      while (event_index < events.size() && events[event_index].cycle < first) event_index++;
      begin
        int s = 0;
        for (longint c = first; c <= last; c++) begin
          event_t   lanes[$];
          bit [3:0] stopped;
          if (s < frames.size() && frames[s].window_cycle == c) s++;
          while (event_index < events.size() && events[event_index].cycle == c) begin
            lanes.push_back(events[event_index].lane);
            event_index++;
          end

          // Sweep at gap start, after the window's events
          if (s > 0 && frames[s - 1].gap_cycle == c) begin
            sweep_t   record;
            bit [3:0] swept;
            for (int q = 0; q < 4; q++) swept[q] = !stopped_after(change_key[q], change_value[q], 2 * s + 1);
            record.epoch     = e;
            record.subframe  = s;
            record.swept     = swept;
            record.start_ns  = cycle_time[c];
            record.cutoff_ns = cycle_time[c] + (FIRST_RESULT + PIXELS + FIFO_EXPOSURE) * core_period;
            record.complete  = to_ns > cycle_time[c] + (FIRST_RESULT + PIXELS + 8) * core_period;
            model.sweep(swept, active[s], record.words);
            if (to_ns > cycle_time[c] + DRAIN * core_period && cycle_time[c] < cut_ns) sweeps.push_back(record);
          end

          if (s > 0) begin
            for (int q = 0; q < 4; q++) stopped[q] = stopped_after(change_key[q], change_value[q], 2 * s);
            model.cycle(lanes, cycle_window[c], stopped, active[s]);
            if (frames[s - 1].gap_cycle >= 0) check_write_back(e, c, frames[s - 1].gap_cycle, model.accepted_wait);
          end

          foreach (counter_reads[k]) begin
            if (low_cycle[k] == c) low_count[k] = model.count[(counter_reads[k].address >> 5) & 3];
            if (high_cycle[k] == c) high_count[k] = model.count[(counter_reads[k].address >> 5) & 3];
          end
        end
      end

      foreach (counter_reads[k]) begin
        int          q    = (counter_reads[k].address >> 5) & 3;
        logic [31:0] low  = field(low_count[k], counter_reads[k].address);
        logic [31:0] high = field(high_count[k], counter_reads[k].address);
        if (counter_reads[k].value < low || counter_reads[k].value > high)
          fail($sformatf("epoch %0d %s%0d read %0d at %0.1f ns, model gives %0d to %0d", e,
                         counter_name(counter_reads[k].address), q, counter_reads[k].value,
                         counter_reads[k].request, low, high));
      end

      // Sub-frame reads
      foreach (reads[r]) begin
        int low = 0;
        int high = 0;
        if (reads[r].address != ADDR_SUBFRAME || reads[r].error) continue;
        if (reads[r].request <= core_resets[e].release_ns || reads[r].reply >= to_ns) continue;
        foreach (frames[i]) begin
          if (frames[i].window_ns < reads[r].request - 4 * core_period) low = i + 1;
          if (frames[i].window_ns < reads[r].reply) high = i + 1;
        end
        if (reads[r].value[15:0] < low || reads[r].value[15:0] > high || reads[r].value[31:16] != 0)
          fail($sformatf("epoch %0d SUBFRAME read %0d at %0.1f ns, expected %0d to %0d", e,
                         reads[r].value, reads[r].request, low, high));
      end

      final_count = model.count;
      foreach (queue_losses[i]) queue_losses[i] += model.queue_full[i];
      confidence_capped += model.confidence_capped;
      for (int i = 0; i < 8; i++) begin
        for (int n = 0; n < QUEUE_DEPTH; n++) begin
          entry_writes[i][n] += model.entry_writes[i][n];
          entry_binned[i][n] += model.entry_binned[i][n];
        end
      end
    endfunction

    function void check_entries(int wanted);
      longint fewest = -1;
      for (int i = 0; i < 8; i++) begin
        for (int n = 0; n < QUEUE_DEPTH; n++) begin
          if (fewest < 0 || entry_binned[i][n] < fewest) fewest = entry_binned[i][n];
          if (entry_binned[i][n] < wanted)
            fail($sformatf("queue %0d entry %0d took %0d events in a bin, %0d wanted", i, n, entry_binned[i][n], wanted));
        end
      end
      $display("every queue entry took %0d or more events in a bin", fewest);
    endfunction

    // No event may meet a sweep write-back of its word, since the bank
    // forwards only event writes. Every count of a window must therefore be
    // written before the first write-back of the sweep that follows.
    function void check_write_back(int e, longint c, longint gap_cycle, int accepted_wait[4]);
      for (int q = 0; q < 4; q++) begin
        int margin;
        if (accepted_wait[q] < 0) continue;
        margin = int'(gap_cycle + FIRST_WRITE_BACK - (c + EVENT_WRITTEN + accepted_wait[q]));
        if (margin < write_back_margin) write_back_margin = margin;
        if (margin <= 0)
          fail($sformatf("epoch %0d quadrant %0d event of port cycle %0d, %0d cycles before the gap, written %0d cycles into the sweep's write-backs",
                         e, q, c, gap_cycle - c, 1 - margin));
      end
    endfunction

    // Edges from the first core_clk edge after the release to the first
    // window. The rising edge of cycle c lies half a period before its log
    // time. Only a release clear of an edge, with hclk running and out of
    // reset until the window, has its reload well inside the init pass.
    function void check_first_window(int e, longint first, longint window_cycle);
      real    release_ns = core_resets[e].release_ns;
      real    window_ns  = cycle_time[window_cycle];
      longint rise       = -1;
      real    rise_ns;
      bit     clean;
      int     edges;

      for (longint c = first; c <= window_cycle; c++) begin
        if (cycle_time[c] - core_period / 2 > release_ns) begin
          rise = c;
          break;
        end
      end
      if (rise < 0) return;
      rise_ns = cycle_time[rise] - core_period / 2;
      clean   = rise_ns - release_ns > 0.1 && release_ns - (rise_ns - core_period) > 0.1;
      foreach (hclk_idle[i]) begin
        if (hclk_idle[i].from_ns < window_ns && hclk_idle[i].to_ns > release_ns - 50.0) clean = 0;
      end
      edges = window_cycle - rise;
      if (!clean) $display("epoch %0d first window %0d cycles after the reset release, not judged", e, edges);
      else $display("epoch %0d first window %0d cycles after the reset release", e, edges);
      if (clean && edges != FIRST_WINDOW)
        fail($sformatf("epoch %0d first window %0d cycles after the reset release, expected %0d", e, edges,
                       FIRST_WINDOW));
    endfunction

    // ------------------------------------------------------------------
    // Sweep lengths
    // ------------------------------------------------------------------

    function bit sweep_length_read(read_t r);
      return !r.error && r.address >= ADDR_SWEEP_LEN && r.address < ADDR_DROPPED
          && (r.address & 12'h01F) == (ADDR_SWEEP_LEN & 12'h01F);
    endfunction

    function bit hclk_reset_during(real from_ns, real to_ns);
      foreach (commits[i]) begin
        if (!commits[i].commit && commits[i].time_ns >= from_ns && commits[i].time_ns < to_ns) return 1;
      end
      return 0;
    endfunction

    // Every read of SWEEP_LENq outside a sweep of q gives 0 before the
    // epoch's first sweep of q and SWEEP_CYCLES after it. Every complete
    // sweep is read before the quadrant's next sweep starts.
    function void check_sweep_lengths(int e);
      real from_ns = core_resets[e].release_ns;
      real to_ns   = epoch_end(e);

      foreach (reads[r]) begin
        int  q;
        bit  done     = 0;
        bit  started  = 0;
        bit  sweeping = 0;
        if (!sweep_length_read(reads[r]) || reads[r].request <= from_ns || reads[r].reply >= to_ns) continue;
        q = (reads[r].address >> 5) & 3;
        foreach (sweeps[c]) begin
          real start_ns = sweeps[c].start_ns;
          real shown_ns = start_ns + SWEEP_SHOWN * core_period;
          if (sweeps[c].epoch != e || !sweeps[c].swept[q]) continue;
          if (start_ns < reads[r].reply && shown_ns > reads[r].request - 4 * core_period) sweeping = 1;
          if (shown_ns < reads[r].request - 4 * core_period) done = 1;
          if (start_ns < reads[r].reply) started = 1;
        end
        if (reads[r].value != 0 && reads[r].value != SWEEP_CYCLES || sweeping) begin
          if (reads[r].value[31:11] != 0)
            fail($sformatf("epoch %0d SWEEP_LEN%0d reads %h", e, q, reads[r].value));
          else if (!sweeping)
            fail($sformatf("epoch %0d SWEEP_LEN%0d read %0d at %0.1f ns, a sweep takes %0d", e, q, reads[r].value,
                           reads[r].request, SWEEP_CYCLES));
          continue;
        end
        if (done && reads[r].value != SWEEP_CYCLES)
          fail($sformatf("epoch %0d SWEEP_LEN%0d read %0d at %0.1f ns after a sweep of %0d cycles", e, q,
                         reads[r].value, reads[r].request, SWEEP_CYCLES));
        if (!started && reads[r].value != 0)
          fail($sformatf("epoch %0d SWEEP_LEN%0d read %0d at %0.1f ns before the first sweep", e, q,
                         reads[r].value, reads[r].request));
      end

      foreach (sweeps[c]) begin
        if (sweeps[c].epoch != e || !sweeps[c].complete) continue;
        for (int q = 0; q < 4; q++) begin
          real shown_ns = sweeps[c].start_ns + SWEEP_SHOWN * core_period;
          real until_ns = to_ns;
          bit  read     = 0;
          if (!sweeps[c].swept[q]) continue;
          for (int n = c + 1; n < sweeps.size(); n++) begin
            if (sweeps[n].epoch == e && sweeps[n].swept[q]) begin
              until_ns = sweeps[n].start_ns;
              break;
            end
          end
          if (until_ns >= to_ns && to_ns < shown_ns + 400 * core_period || hclk_reset_during(shown_ns, until_ns))
            continue;
          foreach (reads[r]) begin
            if (sweep_length_read(reads[r]) && ((reads[r].address >> 5) & 3) == q
                && reads[r].request > shown_ns && reads[r].reply < until_ns)
              read = 1;
          end
          if (!read)
            fail($sformatf("epoch %0d SWEEP_LEN%0d not read after the sweep of sub-frame %0d", e, q,
                           sweeps[c].subframe));
        end
      end
    endfunction

    // A COMMIT whose load an hclk reset cuts is never taken
    function void drop_cut_loads(real hclk_period);
      for (int i = 0; i + 1 < commits.size(); i++) begin
        real offered_ns = commits[i].time_ns + hclk_period / 2;
        real cut_ns     = commits[i + 1].time_ns - offered_ns;
        if (!commits[i].commit || commits[i + 1].commit || cut_ns > 50 * core_period) continue;
        if (cut_ns > LOAD_KEEP * core_period) begin
          $display("COMMIT at %0.1f ns, hclk reset %0.1f ns after the offer, load kept", commits[i].time_ns, cut_ns);
          continue;
        end
        $display("COMMIT at %0.1f ns, hclk reset %0.1f ns after the offer, load dropped", commits[i].time_ns, cut_ns);
        if (cut_ns > LOAD_DROP * core_period)
          fail($sformatf("hclk reset %0.1f ns after COMMIT at %0.1f ns, too close to resolve", cut_ns,
                         commits[i].time_ns));
        commits[i].commit = 0;
      end
    endfunction

    function bit stopped_after(int keys[$], bit values[$], int key);
      bit state = 0;
      foreach (keys[i]) begin
        if (keys[i] <= key) state = values[i];
      end
      return state;
    endfunction

    function logic [31:0] field(counters_t c, logic [11:0] address);
      longint unsigned value;
      case (address & 12'h01F)
        12'h000: value = c.events;
        12'h004: value = c.lost_gap;
        12'h008: value = c.lost_stop;
        12'h00C: value = c.lost_full;
        default: value = c.lost_sat;
      endcase
      return value[31:0];
    endfunction

    function string counter_name(logic [11:0] address);
      case (address & 12'h01F)
        12'h000: return "EVENTS";
        12'h004: return "LOST_GAP";
        12'h008: return "LOST_STOP";
        12'h00C: return "LOST_FULL";
        12'h010: return "LOST_SAT";
        default: return "SWEEP_LEN";
      endcase
    endfunction

    // ------------------------------------------------------------------
    // Core-domain reads against the core resets
    // ------------------------------------------------------------------

    function void check_read_responses(real hclk_period);
      foreach (reads[r]) begin
        bit in_reset = 0;
        bit crossed  = 0;
        bit near     = 0;
        if (!core_domain(reads[r].address)) continue;
        foreach (core_resets[e]) begin
          if (reads[r].request >= core_resets[e].assert_ns && reads[r].request <= core_resets[e].release_ns)
            in_reset = 1;
          if (reads[r].request < core_resets[e].assert_ns && core_resets[e].assert_ns < reads[r].reply - 4 * hclk_period)
            crossed = 1;
          if (reads[r].request > core_resets[e].release_ns
              && reads[r].request < core_resets[e].release_ns + 6 * core_period)
            near = 1;
          if (reads[r].request < core_resets[e].assert_ns && core_resets[e].assert_ns >= reads[r].reply - 4 * hclk_period
              && core_resets[e].assert_ns < reads[r].reply)
            near = 1;
        end
        if ((in_reset || crossed) && !reads[r].error)
          fail($sformatf("read of %h at %0.1f ns ended OKAY with the core in reset", reads[r].address, reads[r].request));
        if (!in_reset && !crossed && !near && reads[r].error)
          fail($sformatf("read of %h at %0.1f ns ended with ERROR", reads[r].address, reads[r].request));
      end
    endfunction

    // ------------------------------------------------------------------
    // Stream against the sweeps
    // ------------------------------------------------------------------

    function real next_core_reset(real after_ns, bit link_side = 0);
      foreach (core_resets[e]) begin
        if (core_resets[e].assert_ns > after_ns) return link_side ? core_resets[e].link_ns : core_resets[e].assert_ns;
      end
      return 1.0e30;
    endfunction

    function bit link_reset_during(real from_ns, real to_ns);
      foreach (link_resets[i]) begin
        if (i > 0 && link_resets[i].assert_ns < to_ns && link_resets[i].release_ns > from_ns) return 1;
      end
      return 0;
    endfunction

    // Match one stream sub-frame against sweep c. Words are real until the
    // first replaced word and null after it. Once the link side has seen a
    // core reset, only the word already on the output may still be real.
    function bit match(int c, int first, int count, output int real_words, output int pads, output int drops,
                       output string reason);
      real reset_ns  = next_core_reset(sweeps[c].start_ns);
      real seen_ns   = next_core_reset(sweeps[c].start_ns, 1);
      bit  padding   = 0;
      int  late_real = 0;
      real_words = 0;
      pads       = 0;
      drops      = 0;
      reason     = "";
      for (int i = 0; i < count; i++) begin
        word_t w = words[first + i];
        bit    after_reset = w.time_ns > reset_ns;
        bit    link_saw    = w.time_ns > seen_ns;
        if (w.time_ns < sweeps[c].start_ns + (FIRST_RESULT + i) * core_period) begin
          reason = $sformatf("word %0d at %0.1f ns previous sweep %0d.%0d formed it", i, w.time_ns,
                             sweeps[c].epoch, sweeps[c].subframe);
          return 0;
        end
        if (!padding && w.data === sweeps[c].words[i] && (!link_saw || late_real == 0)) begin
          real_words++;
          if (link_saw) late_real++;
          continue;
        end
        if (w.data !== NULL_WORD) begin
          reason = $sformatf("word %0d at %0.1f ns is %h, sweep %0d.%0d gives %h", i, w.time_ns, w.data,
                             sweeps[c].epoch, sweeps[c].subframe, sweeps[c].words[i]);
          return 0;
        end
        padding = 1;
        if (after_reset) pads++;
        else drops++;
      end
      return 1;
    endfunction

    function void check_stream();
      int  next_sweep = 0;
      int  position   = 0;
      int  link_index = 1;
      int  frame      = 0;
      longint dropped_whole = 0;
      longint drops_last    = 0;
      longint pads_since    = 0;
      int  last_epoch = core_resets.size() - 1;
      int  used[$];

      int  word_count = 0;

      while (word_count < words.size() && words[word_count].time_ns < cut_ns) word_count++;
      while (position < word_count) begin
        int  count = 0;
        int  chosen = -1;
        int  real_words;
        int  pads;
        int  drops;
        string reason;
        string first_reason = "";
        real cut_ns_link = 1.0e30;

        // Link resets before this sub-frame restart the count
        while (link_index < link_resets.size() && link_resets[link_index].assert_ns < words[position].time_ns) begin
          while (next_sweep < sweeps.size() && sweeps[next_sweep].start_ns < link_resets[link_index].assert_ns)
            next_sweep++;
          pads_since = 0;
          link_index++;
        end
        if (link_index < link_resets.size()) cut_ns_link = link_resets[link_index].assert_ns;
        while (count < PIXELS && position + count < word_count && words[position + count].time_ns < cut_ns_link) count++;

        for (int c = next_sweep; c < sweeps.size(); c++) begin
          if (sweeps[c].start_ns + FIRST_RESULT * core_period > words[position].time_ns) break;
          if (match(c, position, count, real_words, pads, drops, reason)) begin
            chosen = c;
            break;
          end
          if (first_reason == "") first_reason = reason;
          if (strict_stream && next_core_reset(sweeps[c].start_ns) > sweeps[c].cutoff_ns
              && !link_reset_during(sweeps[c].start_ns, sweeps[c].cutoff_ns)) break;
        end

        if (chosen < 0) begin
          fail($sformatf("stream sub-frame %0d from %0.1f ns matches no sweep: %s", frame, words[position].time_ns,
                         first_reason == "" ? "no sweep had started" : first_reason));
          if (next_sweep < sweeps.size()) lane_report(next_sweep, position, count);
          return;
        end
        if (count < PIXELS && position + count >= word_count)
          fail($sformatf("stream ends inside sub-frame %0d current %0d words", frame, count));

        for (int c = next_sweep; c < chosen; c++) skipped(c, last_epoch, dropped_whole);
        if (sweeps[chosen].epoch == last_epoch) drops_last += drops;
        if (drops > 0 && strict_stream)
          fail($sformatf("stream sub-frame %0d has %0d replaced words", frame, drops));
        pads_since += pads;
        used.push_back(chosen);
        next_sweep = chosen + 1;
        position += count;
        frame++;
      end

      for (int c = next_sweep; c < sweeps.size(); c++) skipped(c, last_epoch, dropped_whole);
      dropped_expected = drops_last + dropped_whole;
      pad_expected     = pads_since;
      stream_done      = 1;
      last_epoch_sweeps = 0;
      foreach (sweeps[c]) if (sweeps[c].epoch == last_epoch) last_epoch_sweeps++;
    endfunction

    // Which model quadrant each stream lane agrees with, over one sub-frame
    function void lane_report(int c, int first, int count);
      for (int lane = 0; lane < 4; lane++) begin
        string text = "";
        for (int q = 0; q < 4; q++) begin
          int agree = 0;
          for (int i = 0; i < count; i++) agree += words[first + i].data[16*lane +: 16] === sweeps[c].words[i][16*q +: 16];
          text = {text, $sformatf(" %0d", agree)};
        end
        $display("stream lane %0d agrees with model quadrants 0 to 3 in%s of %0d words", lane, text, count);
      end
      if (dump_words) for (int i = 0; i < count; i++) $display("WORD %0d %h %h", i, words[first + i].data, sweeps[c].words[i]);
    endfunction

    function void skipped(int c, int last_epoch, inout longint dropped_whole);
      bit exposed = next_core_reset(sweeps[c].start_ns) < sweeps[c].cutoff_ns;
      bit linked  = link_reset_during(sweeps[c].start_ns - 100 * core_period, sweeps[c].cutoff_ns);
      if (!sweeps[c].complete || exposed || linked) return;
      if (strict_stream)
        fail($sformatf("sweep %0d.%0d at %0.1f ns missing from the stream", sweeps[c].epoch, sweeps[c].subframe,
                       sweeps[c].start_ns));
      if (sweeps[c].epoch == last_epoch) dropped_whole += PIXELS;
    endfunction

    // Words of the sweep running at each link reset of the last epoch
    function void expect_discards();
      int last_epoch = core_resets.size() - 1;
      discard_low  = 0;
      discard_high = 0;
      for (int i = 1; i < link_resets.size(); i++) begin
        if (link_resets[i].assert_ns < epoch_start(last_epoch)) continue;
        foreach (sweeps[c]) begin
          real first_ns = sweeps[c].start_ns + FIRST_RESULT * core_period;
          real last_ns  = first_ns + PIXELS * core_period;
          int  formed;
          if (link_resets[i].assert_ns > last_ns + 20 * core_period || link_resets[i].release_ns < first_ns - 20 * core_period)
            continue;
          formed = int'((link_resets[i].assert_ns - first_ns) / core_period);
          if (formed < 0) formed = 0;
          if (formed > PIXELS) formed = PIXELS;
          discard_low  += PIXELS - formed - 10 > 0 ? PIXELS - formed - 10 : 0;
          discard_high += PIXELS - formed + 6 < PIXELS ? PIXELS - formed + 6 : PIXELS;
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // Whole run
    // ------------------------------------------------------------------

    function void evaluate(real hclk_period);
      epoch_count = core_resets.size();
      drop_cut_loads(hclk_period);
      foreach (core_resets[e]) check_epoch(e);
      foreach (core_resets[e]) check_sweep_lengths(e);
      check_read_responses(hclk_period);
      check_stream();
      expect_discards();
    endfunction

  endclass

endpackage
