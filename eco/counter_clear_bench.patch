--- a/model/dtp_model.sv
+++ b/model/dtp_model.sv
@@ -11,6 +11,12 @@
 
   localparam logic [63:0] NULL_WORD = {4{NULL_RESULT}};
 
+  // A saturated bin reaches LOST_SAT this many cycles after an event count,
+  // plus the event's wait in its queue, because the event passes the queue
+  // read, the partition boundary, the bank and the saturation flags first
+  localparam int SAT_DELAY   = 8;
+  localparam int SAT_HORIZON = 64;
+
   typedef struct {
     int unsigned sf_accum;
     int unsigned sf_gap;
@@ -89,6 +95,7 @@
     bit          track [4][PIXELS];
 
     counters_t   count [4];
+    counters_t   cleared[4];
     int unsigned occupancy[8];
     int unsigned write_pointer[8];
     longint      queue_full[8];
@@ -102,6 +109,10 @@
     // last cycle, -1 for none
     int          accepted_wait[4];
 
+    // Saturated events on their way to LOST_SAT, by landing cycle
+    longint      cycles;
+    int unsigned sat_landing[4][SAT_HORIZON];
+
     // Core reset and init pass
     function void reset();
       for (int q = 0; q < 4; q++) begin
@@ -111,8 +122,11 @@
           misses[q][p] = 0;
           track[q][p]  = 0;
         end
-        count[q] = '{0, 0, 0, 0, 0};
+        count[q]   = '{0, 0, 0, 0, 0};
+        cleared[q] = '{0, 0, 0, 0, 0};
+        for (int n = 0; n < SAT_HORIZON; n++) sat_landing[q][n] = 0;
       end
+      cycles = 0;
       for (int i = 0; i < 8; i++) begin
         occupancy[i]     = 0;
         write_pointer[i] = 0;
@@ -125,15 +139,16 @@
       confidence_capped = 0;
     endfunction
 
-    // Bank update of one accepted event, 1 when it falls in a bin
-    function bit apply(event_t e, config_t c);
+    // Bank update of one accepted event, 1 when it falls in a bin. ahead
+    // counts the events that leave its queue before it.
+    function bit apply(event_t e, config_t c, int unsigned ahead);
       int unsigned q   = quadrant_of(e.pixel);
       int unsigned p   = local_of(e.pixel);
       int unsigned bin = ((e.stamp - gate[q][p]) & 12'hFFF) >> c.bin_shift;
 
       if (bin >= BINS) return 0;
       if (histogram[q][p][bin] == 255) begin
-        count[q].lost_sat = saturated_add(count[q].lost_sat, 1);
+        sat_landing[q][(cycles + SAT_DELAY + ahead) % SAT_HORIZON]++;
         return 1;
       end
       histogram[q][p][bin]++;
@@ -166,10 +181,11 @@
           // waits behind the occupancy and the earlier ranks
           int unsigned n = (write_pointer[i] + taken[i]) % QUEUE_DEPTH;
           int          wait_cycles = occupancy[i] + taken[i];
+          int unsigned ahead       = (occupancy[i] > 0 ? occupancy[i] - 1 : 0) + taken[i];
           taken[i]++;
           count[q].events = saturated_add(count[q].events, 1);
           entry_writes[i][n]++;
-          if (apply(lanes[k], c)) entry_binned[i][n]++;
+          if (apply(lanes[k], c, ahead)) entry_binned[i][n]++;
           if (wait_cycles > accepted_wait[q]) accepted_wait[q] = wait_cycles;
         end
       end
@@ -178,6 +194,44 @@
         occupancy[i]     = occupancy[i] + taken[i] - (occupancy[i] > 0 ? 1 : 0);
         write_pointer[i] = (write_pointer[i] + taken[i]) % QUEUE_DEPTH;
       end
+
+      for (int q = 0; q < 4; q++) begin
+        count[q].lost_sat = saturated_add(count[q].lost_sat, sat_landing[q][cycles % SAT_HORIZON]);
+        sat_landing[q][cycles % SAT_HORIZON] = 0;
+      end
+      cycles++;
+    endfunction
+
+    // ------------------------------------------------------------------
+    // Read-and-clear aliases
+    // ------------------------------------------------------------------
+
+    // Counter index 0 to 4 is EVENTS, LOST_GAP, LOST_STOP, LOST_FULL, LOST_SAT
+    function longint unsigned field_of(counters_t c, int unsigned index);
+      case (index)
+        0:       return c.events;
+        1:       return c.lost_gap;
+        2:       return c.lost_stop;
+        3:       return c.lost_full;
+        default: return c.lost_sat;
+      endcase
+    endfunction
+
+    // Count since the last alias read, as the counter holds it
+    function longint unsigned counter(int unsigned q, int unsigned index);
+      return field_of(count[q], index) - field_of(cleared[q], index);
+    endfunction
+
+    // An alias read restarts the counter from the value it returned, so the
+    // events after its take cycle stay counted
+    function void restart(int unsigned q, int unsigned index, longint unsigned value);
+      case (index)
+        0:       cleared[q].events    += value;
+        1:       cleared[q].lost_gap  += value;
+        2:       cleared[q].lost_stop += value;
+        3:       cleared[q].lost_full += value;
+        default: cleared[q].lost_sat  += value;
+      endcase
     endfunction
 
     // Tracker lane for one pixel, returns the result
--- a/tb/dtp_scoreboard.sv
+++ b/tb/dtp_scoreboard.sv
@@ -34,6 +34,20 @@
 
   localparam logic [31:0] ID_VALUE = 32'h4454_5031;
 
+  // Read-and-clear alias of every counter
+  localparam logic [11:0] ALIAS_OFFSET     = 12'h200;
+
+  function automatic bit alias_address(logic [11:0] address);
+    logic [11:0] plain = address - ALIAS_OFFSET;
+    if (address < ADDR_EVENTS + ALIAS_OFFSET || plain[1:0] != 0) return 0;
+    if (plain < ADDR_DROPPED) return (plain & 12'h01F) <= 12'h010;
+    return plain == ADDR_DROPPED || plain == ADDR_DISCARD || plain == ADDR_PAD;
+  endfunction
+
+  function automatic logic [11:0] plain_address(logic [11:0] address);
+    return alias_address(address) ? address - ALIAS_OFFSET : address;
+  endfunction
+
   // ------------------------------------------------------------------
   // Timing allowances, in core cycles
   // ------------------------------------------------------------------
@@ -46,6 +60,12 @@
   // Pipeline from the port to the counters, for reads taken while counting
   localparam int COUNT_LATENCY  = 40;
 
+  // The far end of an alias read takes the count on the third core edge
+  // after the hclk edge that raised the request. The count then holds the
+  // events of the port cycles up to COUNT_EDGES before the take edge.
+  localparam int TAKE_EDGES     = 3;
+  localparam int COUNT_EDGES    = 6;
+
   // First result word leaves the partition this many cycles after gap start
   localparam int FIRST_RESULT   = DRAIN + 2 + RES_LATENCY;
 
@@ -79,12 +99,17 @@
     event_t lane;
   } port_event_t;
 
+  // An idle read found both request ends free, so its request rose on the
+  // second hclk edge of the transfer. A lost read had its reply cut by an
+  // hclk reset after the far end took the value.
   typedef struct {
     real         request;
     real         reply;
     logic [11:0] address;
     logic [31:0] value;
     bit          error;
+    bit          idle;
+    bit          lost;
   } read_t;
 
   typedef struct {
@@ -143,6 +168,8 @@
 
     // Port log
     real           cycle_time[$];
+    real           cycle_rise[$];
+    real           hclk_rise[$];
     bit            cycle_window[$];
     port_event_t   events[$];
     read_t         reads[$];
@@ -171,6 +198,13 @@
     longint        entry_writes[8][QUEUE_DEPTH];
     longint        entry_binned[8][QUEUE_DEPTH];
     int            write_back_margin = 1 << 30;
+    int            alias_reads;
+    int            alias_steps;
+    longint        alias_dropped;
+    longint        alias_discard;
+    longint        alias_pad;
+    longint        pad_words[];
+    real           pad_last_ns[];
 
     function new(real period);
       core_period = period;
@@ -241,6 +275,13 @@
       longint    high_cycle[$];
       counters_t low_count[];
       counters_t high_count[];
+      counters_t high_cleared[];
+      longint    take_early[$];
+      longint    take_late[$];
+      longint    early_value[];
+      longint    step_cycle[];
+      longint    alias_total[4][5] = '{default: '{default: 0}};
+      real       alias_last_ns[4][5] = '{default: '{default: -1.0}};
       int        event_index;
 
       // Cycles of the epoch
@@ -397,12 +438,24 @@
         end
       end
 
-      // Counter reads of this epoch, bracketed by the cycles around them
+      // Counter reads of this epoch, bracketed by the cycles around them. An
+      // alias read is checked at the cycles that its take edge allows instead.
       foreach (reads[r]) begin
-        if (reads[r].address < ADDR_EVENTS || reads[r].address >= ADDR_DROPPED) continue;
-        if ((reads[r].address & 12'h01F) > 12'h010 || reads[r].error) continue;
+        logic [11:0] address = plain_address(reads[r].address);
+        longint      early;
+        longint      late;
+        if (address < ADDR_EVENTS || address >= ADDR_DROPPED) continue;
+        if ((address & 12'h01F) > 12'h010 || reads[r].error) continue;
         if (reads[r].request <= core_resets[e].release_ns || reads[r].reply >= to_ns) continue;
+        take_cycles(reads[r], early, late);
+        if (alias_address(reads[r].address) && late < first) begin
+          fail($sformatf("epoch %0d alias read of %s%0d at %0.1f ns fits no take edge before its reply at %0.1f ns", e,
+                         counter_name(address), (address >> 5) & 3, reads[r].request, reads[r].reply));
+          continue;
+        end
         counter_reads.push_back(reads[r]);
+        take_early.push_back(early);
+        take_late.push_back(late);
         low_cycle.push_back(first - 1);
         high_cycle.push_back(first - 1);
         for (longint c = first; c <= last; c++) begin
@@ -410,14 +463,22 @@
           if (cycle_time[c] <= reads[r].reply) high_cycle[$] = c;
         end
       end
-      low_count  = new[counter_reads.size()];
-      high_count = new[counter_reads.size()];
+      low_count    = new[counter_reads.size()];
+      high_count   = new[counter_reads.size()];
+      high_cleared = new[counter_reads.size()];
+      early_value  = new[counter_reads.size()];
+      step_cycle   = new[counter_reads.size()];
+      foreach (step_cycle[k]) step_cycle[k] = -1;
 
       // Events and sweeps through the model
       model.reset();
       foreach (counter_reads[k]) begin
-        if (low_cycle[k] < first) low_count[k] = model.count[(counter_reads[k].address >> 5) & 3];
-        if (high_cycle[k] < first) high_count[k] = model.count[(counter_reads[k].address >> 5) & 3];
+        int q = (plain_address(counter_reads[k].address) >> 5) & 3;
+        if (low_cycle[k] < first) low_count[k] = model.count[q];
+        if (high_cycle[k] < first) begin
+          high_count[k]   = model.count[q];
+          high_cleared[k] = model.cleared[q];
+        end
       end
       event_index = 0;
       while (event_index < events.size() && events[event_index].cycle < first) event_index++;
@@ -453,23 +514,84 @@
             if (frames[s - 1].gap_cycle >= 0) check_write_back(e, c, frames[s - 1].gap_cycle, model.accepted_wait);
           end
 
+          // Alias reads restart the model's counters at their take cycles
           foreach (counter_reads[k]) begin
-            if (low_cycle[k] == c) low_count[k] = model.count[(counter_reads[k].address >> 5) & 3];
-            if (high_cycle[k] == c) high_count[k] = model.count[(counter_reads[k].address >> 5) & 3];
+            logic [11:0]     address = plain_address(counter_reads[k].address);
+            int              q       = (address >> 5) & 3;
+            int              index   = (address & 12'h01F) >> 2;
+            longint unsigned value   = model.counter(q, index);
+            if (take_early[k] == c) early_value[k] = value;
+            if (step_cycle[k] == c && value > 0) alias_steps++;
+            if (take_late[k] != c) continue;
+            alias_reads++;
+            if (take_early[k] == take_late[k]) step_cycle[k] = c + 1;
+            alias_total[q][index]  += counter_reads[k].lost ? value : counter_reads[k].value;
+            alias_last_ns[q][index] = counter_reads[k].request;
+            if (!counter_reads[k].lost && counter_reads[k].value != value && counter_reads[k].value != early_value[k]) begin
+              if (take_early[k] == take_late[k])
+                fail($sformatf("epoch %0d alias read of %s%0d at %0.1f ns gives %0d, model gives %0d", e,
+                               counter_name(address), q, counter_reads[k].request, counter_reads[k].value, value));
+              else
+                fail($sformatf("epoch %0d alias read of %s%0d at %0.1f ns gives %0d, model gives %0d or %0d", e,
+                               counter_name(address), q, counter_reads[k].request, counter_reads[k].value,
+                               early_value[k], value));
+            end else if (!counter_reads[k].lost) begin
+              value = counter_reads[k].value;
+            end
+            model.restart(q, index, value);
+          end
+
+          foreach (counter_reads[k]) begin
+            int q = (plain_address(counter_reads[k].address) >> 5) & 3;
+            if (low_cycle[k] == c) low_count[k] = model.count[q];
+            if (high_cycle[k] == c) begin
+              high_count[k]   = model.count[q];
+              high_cleared[k] = model.cleared[q];
+            end
           end
         end
       end
 
+      // Plain reads, less what alias reads took before them
       foreach (counter_reads[k]) begin
-        int          q    = (counter_reads[k].address >> 5) & 3;
-        logic [31:0] low  = field(low_count[k], counter_reads[k].address);
-        logic [31:0] high = field(high_count[k], counter_reads[k].address);
+        int          q       = (counter_reads[k].address >> 5) & 3;
+        logic [31:0] cleared = field(high_cleared[k], counter_reads[k].address);
+        logic [31:0] low     = field(low_count[k], counter_reads[k].address);
+        logic [31:0] high    = field(high_count[k], counter_reads[k].address) - cleared;
+        if (take_late[k] >= 0) continue;
+        low = low > cleared ? low - cleared : 0;
         if (counter_reads[k].value < low || counter_reads[k].value > high)
           fail($sformatf("epoch %0d %s%0d read %0d at %0.1f ns, model gives %0d to %0d", e,
                          counter_name(counter_reads[k].address), q, counter_reads[k].value,
                          counter_reads[k].request, low, high));
       end
 
+      // Alias reads of the last epoch and the last plain read of each counter
+      // against the model's total
+      if (e == core_resets.size() - 1) begin
+        for (int q = 0; q < 4; q++) begin
+          for (int index = 0; index < 5; index++) begin
+            logic [11:0] address  = ADDR_EVENTS + 32 * q + 4 * index;
+            bit          found    = 0;
+            logic [31:0] last_value;
+            if (alias_last_ns[q][index] < 0.0) continue;
+            foreach (counter_reads[k]) begin
+              if (counter_reads[k].address == address && counter_reads[k].request > alias_last_ns[q][index]) begin
+                found      = 1;
+                last_value = counter_reads[k].value;
+              end
+            end
+            if (!found) begin
+              fail($sformatf("epoch %0d %s%0d has no plain read after its alias reads", e, counter_name(address), q));
+            end else if (alias_total[q][index] + last_value != model.field_of(model.count[q], index)) begin
+              fail($sformatf("epoch %0d alias reads of %s%0d take %0d and the last read %0d, model counts %0d", e,
+                             counter_name(address), q, alias_total[q][index], last_value,
+                             model.field_of(model.count[q], index)));
+            end
+          end
+        end
+      end
+
       // Sub-frame reads
       foreach (reads[r]) begin
         int low = 0;
@@ -686,6 +808,73 @@
     endfunction
 
     // ------------------------------------------------------------------
+    // Take edges of alias reads
+    // ------------------------------------------------------------------
+
+    // First core or hclk edge after a time
+    function longint core_edge_after(real time_ns);
+      longint low  = 0;
+      longint high = cycle_rise.size();
+      while (low < high) begin
+        longint middle = (low + high) / 2;
+        if (cycle_rise[middle] > time_ns) high = middle;
+        else low = middle + 1;
+      end
+      return low;
+    endfunction
+
+    function int hclk_edge_after(real time_ns);
+      int low  = 0;
+      int high = hclk_rise.size();
+      while (low < high) begin
+        int middle = (low + high) / 2;
+        if (hclk_rise[middle] > time_ns) high = middle;
+        else low = middle + 1;
+      end
+      return low;
+    endfunction
+
+    // Port cycles whose counts an alias read returns, the earliest and the
+    // latest that its timing allows, or -1. The request rises on an hclk edge
+    // from the transfer's second on, and on the second itself for an idle
+    // read. The third hclk edge before the reply samples the acknowledge of
+    // the take edge.
+    function void take_cycles(read_t r, output longint early, output longint late);
+      int     start_edge = hclk_edge_after(r.request);
+      int     reply_edge = hclk_edge_after(r.reply);
+      real    raised_ns;
+      real    seen_ns;
+      real    before_ns;
+      longint rise;
+
+      early = -1;
+      late  = -1;
+      if (!alias_address(r.address) || start_edge + 1 >= hclk_rise.size() || reply_edge < 4) return;
+      raised_ns = hclk_rise[start_edge + 1];
+      seen_ns   = hclk_rise[reply_edge - 3];
+      before_ns = hclk_rise[reply_edge - 4];
+
+      if (r.idle) begin
+        rise = core_edge_after(raised_ns) + TAKE_EDGES - 1;
+        if (rise >= cycle_rise.size()) return;
+        if (!r.lost && (cycle_rise[rise] >= seen_ns || cycle_rise[rise] <= before_ns)) return;
+        early = rise - COUNT_EDGES;
+        late  = early;
+        return;
+      end
+
+      for (rise = core_edge_after(before_ns); rise < cycle_rise.size() && cycle_rise[rise] < seen_ns; rise++) begin
+        int raising;
+        if (rise < TAKE_EDGES) continue;
+        raising = hclk_edge_after(cycle_rise[rise - TAKE_EDGES]);
+        if (raising >= hclk_rise.size() || hclk_rise[raising] >= cycle_rise[rise - TAKE_EDGES + 1]) continue;
+        if (hclk_rise[raising] < raised_ns) continue;
+        if (early < 0) early = rise - COUNT_EDGES;
+        late = rise - COUNT_EDGES;
+      end
+    endfunction
+
+    // ------------------------------------------------------------------
     // Core-domain reads against the core resets
     // ------------------------------------------------------------------
 
@@ -694,7 +883,7 @@
         bit in_reset = 0;
         bit crossed  = 0;
         bit near     = 0;
-        if (!core_domain(reads[r].address)) continue;
+        if (!core_domain(plain_address(reads[r].address)) || reads[r].lost) continue;
         foreach (core_resets[e]) begin
           if (reads[r].request >= core_resets[e].assert_ns && reads[r].request <= core_resets[e].release_ns)
             in_reset = 1;
@@ -784,6 +973,10 @@
 
       int  word_count = 0;
 
+      pad_words   = new[link_resets.size()];
+      pad_last_ns = new[link_resets.size()];
+      foreach (pad_last_ns[i]) pad_last_ns[i] = -1.0;
+
       while (word_count < words.size() && words[word_count].time_ns < cut_ns) word_count++;
       while (position < word_count) begin
         int  count = 0;
@@ -830,6 +1023,10 @@
         if (drops > 0 && strict_stream)
           fail($sformatf("stream sub-frame %0d has %0d replaced words", frame, drops));
         pads_since += pads;
+        if (pads > 0) begin
+          pad_words[link_index - 1]  += pads;
+          pad_last_ns[link_index - 1] = words[position + count - 1].time_ns;
+        end
         used.push_back(chosen);
         next_sweep = chosen + 1;
         position += count;
@@ -894,6 +1091,40 @@
     // Whole run
     // ------------------------------------------------------------------
 
+    // Alias reads of DROPPED_WORDS and DISCARD_WORDS in the last epoch, and of
+    // PAD_WORDS in each link period. A period that ends in a link reset must
+    // have given all its pad words to its alias reads, when the last of them
+    // came after the last pad word.
+    function void sum_alias_words();
+      int     last_epoch = core_resets.size() - 1;
+      longint taken[]    = new[link_resets.size()];
+      real    last_ns[]  = new[link_resets.size()];
+
+      alias_dropped = 0;
+      alias_discard = 0;
+      foreach (last_ns[i]) last_ns[i] = -1.0;
+      foreach (reads[r]) begin
+        int period = 0;
+        if (reads[r].error || reads[r].lost) continue;
+        if (reads[r].request > core_resets[last_epoch].release_ns) begin
+          if (reads[r].address == ADDR_DROPPED + ALIAS_OFFSET) alias_dropped += reads[r].value;
+          if (reads[r].address == ADDR_DISCARD + ALIAS_OFFSET) alias_discard += reads[r].value;
+        end
+        if (reads[r].address != ADDR_PAD + ALIAS_OFFSET) continue;
+        foreach (link_resets[i]) if (reads[r].request > link_resets[i].release_ns) period = i;
+        taken[period]  += reads[r].value;
+        last_ns[period] = reads[r].request;
+      end
+      alias_pad = taken[link_resets.size() - 1];
+
+      for (int i = 0; i + 1 < link_resets.size(); i++) begin
+        bit all_taken = last_ns[i] > pad_last_ns[i] && last_ns[i] >= 0.0;
+        if (taken[i] > pad_words[i] || all_taken && taken[i] != pad_words[i])
+          fail($sformatf("alias reads of PAD_WORDS take %0d in link period %0d, the stream has %0d pad words", taken[i],
+                         i, pad_words[i]));
+      end
+    endfunction
+
     function void evaluate(real hclk_period);
       epoch_count = core_resets.size();
       drop_cut_loads(hclk_period);
@@ -902,6 +1133,7 @@
       check_read_responses(hclk_period);
       check_stream();
       expect_discards();
+      if (stream_done) sum_alias_words();
     endfunction
 
   endclass
--- a/tb/dtp_top_tb.sv
+++ b/tb/dtp_top_tb.sv
@@ -55,6 +55,12 @@
     end
   end
 
+  real core_rise_ns = 0.0;
+
+  always @(posedge core_clk) core_rise_ns = $realtime;
+
+  always @(posedge hclk) log.hclk_rise.push_back($realtime);
+
   // ------------------------------------------------------------------
   // Design
   // ------------------------------------------------------------------
@@ -147,7 +153,8 @@
   // TDC traffic
   // ------------------------------------------------------------------
 
-  typedef enum int {TRAFFIC_OFF, TRAFFIC_WORKLOAD, TRAFFIC_SUBSET, TRAFFIC_HOT, TRAFFIC_QUEUES} traffic_t;
+  typedef enum int {TRAFFIC_OFF, TRAFFIC_WORKLOAD, TRAFFIC_SUBSET, TRAFFIC_HOT, TRAFFIC_QUEUES,
+                    TRAFFIC_COUNTERS} traffic_t;
 
   traffic_t    traffic       = TRAFFIC_OFF;
   int unsigned lane_percent  = 100;
@@ -214,6 +221,19 @@
           else p = random32() % 4096;
           t = k > 0 ? random32() % stamp_span : stamp_of(p);
         end
+        // Four events a cycle, lanes 0 and 1 on the hot pixels to saturate a
+        // bin and lanes 2 and 3 on one queue at a time to fill it
+        TRAFFIC_COUNTERS: begin
+          int unsigned hot_queue = (phase_cycles / queue_span) % 8;
+          valid[k] = 1;
+          if (k < 2) begin
+            p = hot_pixels[random32() % hot_pixels.size()];
+            t = (hot_stamp + random32() % hot_spread) & 12'hFFF;
+          end else begin
+            p = queue_pixels[hot_queue][random32() % 16];
+            t = stamp_of(p);
+          end
+        end
         TRAFFIC_HOT: begin
           if (k < hot_lanes) begin
             valid[k] = 1;
@@ -265,6 +285,7 @@
     if (!window && phase_cycles == 1 && subframe > 0) ->gap_started;
 
     log.cycle_time.push_back($realtime);
+    log.cycle_rise.push_back(core_rise_ns);
     log.cycle_window.push_back(window);
     next_lanes(valid, pixel, stamp);
     for (int k = 0; k < 4; k++) begin
@@ -364,7 +385,7 @@
 
   task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input logic [2:0] size, output logic [31:0] read_data, output bit error,
-                              output int waits, input bit logged = 1, input bit background = 0);
+                              output int waits, input bit logged = 1, input bit background = 0, input bit idle = 0);
     real request;
     bit  first_error = 0;
 
@@ -405,7 +426,7 @@
     bus_busy = 0;
     if (trace) $display("%0.1f ns %s %h %h%s, %0d waits", $realtime, write ? "write" : "read", address,
                         write ? data : read_data, error ? " ERROR" : "", waits);
-    if (!write && logged) log.reads.push_back('{request, now(), address, read_data, error});
+    if (!write && logged) log.reads.push_back('{request, now(), address, read_data, error, idle, 0});
   endtask
 
   task automatic write_register(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
@@ -464,6 +485,88 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Read-and-clear aliases
+  // ------------------------------------------------------------------
+
+  // Alias reads that gave a nonzero count, by counter: the quadrant counters
+  // 5q + k, then DROPPED_WORDS, DISCARD_WORDS and PAD_WORDS
+  localparam int ALIAS_COUNTERS = 23;
+
+  int alias_nonzero[ALIAS_COUNTERS] = '{default: 0};
+
+  function automatic int counter_number(logic [11:0] address);
+    logic [11:0] plain = plain_address(address);
+    if (plain == ADDR_DROPPED) return 20;
+    if (plain == ADDR_DISCARD) return 21;
+    if (plain == ADDR_PAD) return 22;
+    return 5 * ((plain >> 5) & 3) + ((plain & 12'h01F) >> 2);
+  endfunction
+
+  function automatic logic [11:0] counter_alias(int number);
+    if (number == 20) return ADDR_DROPPED + ALIAS_OFFSET;
+    if (number == 21) return ADDR_DISCARD + ALIAS_OFFSET;
+    if (number == 22) return ADDR_PAD + ALIAS_OFFSET;
+    return ADDR_EVENTS + ALIAS_OFFSET + 32 * (number / 5) + 4 * (number % 5);
+  endfunction
+
+  // The bus idles first, so that both request ends are free and the request
+  // rises on the second hclk edge of the transfer
+  task automatic read_alias(input logic [11:0] address, output logic [31:0] data, output bit error);
+    int waits;
+
+    hold_bus();
+    repeat (3) @(negedge hclk);
+    ahb_transfer(0, address, 32'h0, 3'b010, data, error, waits, 1, 0, 1);
+    bus_held = 0;
+    if (!error && data != 0) alias_nonzero[counter_number(address)]++;
+  endtask
+
+  // Every counter through its alias, from a random first one, in rising and
+  // falling order by turns, so that a clear decoded for the wrong counter
+  // falls between that counter's own reads in one order or the other
+  bit aliases_falling = 0;
+
+  task automatic read_aliases();
+    int first = random32() % ALIAS_COUNTERS;
+    for (int i = 0; i < ALIAS_COUNTERS; i++) begin
+      logic [31:0] value;
+      bit          error;
+      int          number = aliases_falling ? (first + ALIAS_COUNTERS - i) % ALIAS_COUNTERS
+                                            : (first + i) % ALIAS_COUNTERS;
+      read_alias(counter_alias(number), value, error);
+      if (error) fail($sformatf("alias read of %h ended with ERROR", counter_alias(number)));
+    end
+    aliases_falling = !aliases_falling;
+  endtask
+
+  // An idle read's far end takes the count at most 57 ns into the transfer,
+  // and the hclk end latches the reply 90 ns in at the earliest, so an hclk
+  // reset at 75 ns cuts the reply of a count already taken
+  localparam real CUT_NS = 75.0;
+
+  task automatic read_alias_cut(logic [11:0] address);
+    logic [31:0] unused;
+    bit          error;
+    int          waits;
+    real         request;
+
+    hold_bus();
+    repeat (3) @(negedge hclk);
+    fork
+      ahb_transfer(0, address, 32'h0, 3'b010, unused, error, waits, 0);
+      begin
+        @(negedge hclk);
+        request = $realtime;
+        #(CUT_NS);
+        hclk_reset_now();
+      end
+    join
+    log.reads.push_back('{request, now(), address, 32'h0, 0, 1, 1});
+    repeat (3) @(negedge hclk);
+    hclk_reset_release();
+  endtask
+
+  // ------------------------------------------------------------------
   // Resets
   // ------------------------------------------------------------------
 
@@ -505,10 +608,6 @@
     core_reset_record();
   endtask
 
-  real core_rise_ns = 0.0;
-
-  always @(posedge core_clk) core_rise_ns = $realtime;
-
   // Keep the release 0.2 ns or more off a core_clk edge, so that the first
   // edge to see it is known
   task automatic core_reset_release();
@@ -540,13 +639,17 @@
   task automatic hclk_reset_assert(real delay_ns = -1.0);
     hold_bus();
     #(delay_ns < 0.0 ? pick(0, 19000) * 0.001 : delay_ns);
+    hclk_reset_now();
+  endtask
+
+  function automatic void hclk_reset_now();
     hresetn = 0;
     reset_shadow();
     ahb_free_at = -1.0;
     log.stop_requests.push_back('{now(), 4'h0});
     log.commits.push_back('{now(), config_reset(), 0});
     log.hclk_idle.push_back('{now(), 1.0e30});
-  endtask
+  endfunction
 
   task automatic hclk_reset_release();
     @(negedge hclk);
@@ -736,13 +839,17 @@
 
     log.evaluate(hclk_period);
 
+    // Alias reads took their share of the word counts
     if (log.stream_done) begin
-      if (dropped != log.dropped_expected)
-        fail($sformatf("DROPPED_WORDS %0d, stream gives %0d", dropped, log.dropped_expected));
-      if (padded != log.pad_expected)
-        fail($sformatf("PAD_WORDS %0d, stream gives %0d", padded, log.pad_expected));
-      if (discarded < log.discard_low || discarded > log.discard_high)
-        fail($sformatf("DISCARD_WORDS %0d, expected %0d to %0d", discarded, log.discard_low, log.discard_high));
+      if (dropped + log.alias_dropped != log.dropped_expected)
+        fail($sformatf("DROPPED_WORDS %0d after alias reads of %0d, stream gives %0d", dropped, log.alias_dropped,
+                       log.dropped_expected));
+      if (padded + log.alias_pad != log.pad_expected)
+        fail($sformatf("PAD_WORDS %0d after alias reads of %0d, stream gives %0d", padded, log.alias_pad,
+                       log.pad_expected));
+      if (discarded + log.alias_discard < log.discard_low || discarded + log.alias_discard > log.discard_high)
+        fail($sformatf("DISCARD_WORDS %0d after alias reads of %0d, expected %0d to %0d", discarded,
+                       log.alias_discard, log.discard_low, log.discard_high));
     end
     for (int q = 0; q < 4; q++) begin
       if (counter[q][5] > GAP_MIN || counter[q][5][31:11] != 0)
@@ -764,6 +871,16 @@
     // bit stored in any entry moves one of them
     if (name == "fine_bins") log.check_entries(ENTRY_EVENTS);
 
+    if (name == "counter_clear") begin
+      $display("%0d alias reads checked at their take cycles, %0d of them against a counted step", log.alias_reads,
+               log.alias_steps);
+      if (log.alias_steps == 0) fail("no alias read met a counted step in its take cycle");
+      for (int i = 0; i < ALIAS_COUNTERS; i++) begin
+        if (alias_nonzero[i] < 2)
+          fail($sformatf("alias reads of %h gave a nonzero count %0d times", counter_alias(i), alias_nonzero[i]));
+      end
+    end
+
     if (name == "workload") begin
       longint accepted = 0;
       for (int q = 0; q < 4; q++) accepted += counter[q][0];
@@ -1164,6 +1281,8 @@
   // Error responses and accesses around a core reset (R7)
   task automatic run_ahb_errors();
     logic [11:0] unmapped[9] = '{12'h020, 12'h03C, 12'h048, 12'h060, 12'h118, 12'h188, 12'h1C4, 12'h200, 12'hFFC};
+    logic [11:0] no_alias[14] = '{12'h204, 12'h240, 12'h250, 12'h314, 12'h318, 12'h334, 12'h354, 12'h374, 12'h37C,
+                                  12'h388, 12'h3A0, 12'h3C4, 12'h3E0, 12'h3FC};
     logic [31:0] value;
     bit          error;
 
@@ -1184,6 +1303,15 @@
     expect_error(1, ADDR_EVENTS);
     expect_error(1, ADDR_PAD);
     expect_error(0, ADDR_COMMIT);
+
+    // Alias range, where only the counters are mapped, and for reads alone
+    foreach (no_alias[i]) expect_error(0, no_alias[i]);
+    expect_error(0, ADDR_EVENTS + ALIAS_OFFSET + 2);
+    expect_error(0, ADDR_LOST_SAT + ALIAS_OFFSET, 3'b001);
+    expect_error(1, ADDR_EVENTS + ALIAS_OFFSET);
+    expect_error(1, ADDR_LOST_FULL + ALIAS_OFFSET + 96);
+    expect_error(1, ADDR_DISCARD + ALIAS_OFFSET);
+    expect_error(1, ADDR_PAD + ALIAS_OFFSET);
     read_quiet(ADDR_CTRL);
     read_quiet(ADDR_QUAD_STOP);
     read_quiet(ADDR_ID);
@@ -1285,6 +1413,150 @@
     wait_subframes(3);
   endtask
 
+  // Every counter read through its alias in mid-traffic at four events per
+  // cycle, with every loss cause, dropped, discarded and pad words, and
+  // alias reads around a core reset, a link reset and an hclk reset
+  task automatic run_counter_clear();
+    logic [31:0] value;
+    bit          error;
+    bit   [3:0]  stop_pattern[3] = '{4'b0101, 4'b1111, 4'b1010};
+
+    log.strict_stream = 0;
+    start(make_config(800, 1100, 5, 1, 3, 2));
+    place_queue_pixels();
+    queue_span = 800 / 8;
+    hot_pixels = '{12'h000, 12'h020, 12'h800, 12'h820};
+    hot_stamp  = 0;
+    hot_spread = 8;
+    traffic    = TRAFFIC_COUNTERS;
+    wait_window_start();
+
+    // In a window, in a sweep, and with quadrants stopped. Plain reads
+    // between them must clear nothing.
+    wait_core(60);
+    read_aliases();
+    for (int q = 0; q < 4; q++) read_quiet(ADDR_EVENTS + 32 * q + 4 * (q + 1));
+    wait_gap_start();
+    wait_core(150);
+    read_aliases();
+    write_register(ADDR_LOST_GAP + ALIAS_OFFSET, 32'h0, 1);
+    foreach (stop_pattern[i]) begin
+      set_stop(stop_pattern[i]);
+      if (!in_window) wait_window_start();
+      wait_core(100);
+      read_aliases();
+    end
+    set_stop(4'b0000);
+
+    // Alias reads against commits and configuration writes: a COMMIT, a
+    // TRACK write and a second COMMIT while the first is outstanding, with
+    // alias reads between them and after. Each read restarts only its own
+    // counter, whatever the commits do.
+    for (int i = 0; i < 3; i++) begin
+      wait_core(pick(20, 400));
+      write_config(make_config(800, 1100, 5, 1 + 2 * i, 3 + i, 2 + i % 2));
+      write_register(ADDR_COMMIT, 32'h1);
+      read_alias(counter_alias(random32() % ALIAS_COUNTERS), value, error);
+      write_register(ADDR_TRACK, {21'h0, 3'(4 - i), 4'(2 + i), 1'b0, 3'd5});
+      read_alias(counter_alias(random32() % ALIAS_COUNTERS), value, error);
+      write_register(ADDR_COMMIT, 32'h1);
+      read_aliases();
+      wait_commit_applied();
+      read_aliases();
+    end
+
+    // Core reset alone, 300 words into a sweep. The link pads the rest of
+    // its sub-frame meanwhile.
+    wait_gap_start();
+    wait_core(DRAIN + RES_LATENCY + 300);
+    read_alias(ADDR_EVENTS + ALIAS_OFFSET, value, error);
+    read_alias(ADDR_LOST_GAP + ALIAS_OFFSET + 32, value, error);
+    core_reset_assert();
+    wait_core(5);
+    read_register(ADDR_EVENTS + ALIAS_OFFSET, value, error);
+    read_register(ADDR_LOST_GAP + ALIAS_OFFSET + 32, value, error);
+    read_register(ADDR_DROPPED + ALIAS_OFFSET, value, error);
+    read_register(ADDR_PAD + ALIAS_OFFSET, value, error);
+    if (error) fail("PAD_WORDS alias read in core reset ended with ERROR");
+    wait_core(20);
+    core_reset_release();
+    read_register(ADDR_LOST_GAP + ALIAS_OFFSET + 32, value, error);
+    if (!error && value != 0) fail($sformatf("LOST_GAP1 alias %0d right after core reset", value));
+    wait_core(200);
+    read_alias(ADDR_PAD + ALIAS_OFFSET, value, error);
+    read_alias(ADDR_EVENTS + ALIAS_OFFSET, value, error);
+    read_quiet(ADDR_PAD);
+    wait_window_start();
+    read_alias(ADDR_PAD + ALIAS_OFFSET, value, error);
+    wait_core(100);
+    read_aliases();
+
+    // Depth FIFO full through a sweep, so the collector drops words. The
+    // DISCARD_WORDS alias and the plain read between must leave them counted.
+    wait_gap_start();
+    ready_held_low = 1;
+    wait_core(DRAIN + RES_LATENCY + 700);
+    read_alias(ADDR_DROPPED + ALIAS_OFFSET, value, error);
+    read_alias(ADDR_DISCARD + ALIAS_OFFSET, value, error);
+    read_quiet(ADDR_DROPPED);
+    wait_core(200);
+    ready_held_low = 0;
+    read_alias(ADDR_DROPPED + ALIAS_OFFSET, value, error);
+    wait_window_start();
+    wait_core(100);
+    read_aliases();
+
+    // The rest of the stalled sweep, after its sub-frame has drained
+    wait_subframes(1);
+    wait_core(100);
+    read_alias(ADDR_DROPPED + ALIAS_OFFSET, value, error);
+
+    // Link reset alone with 400 words stored, PAD_WORDS read before, in and
+    // after it, and the discarded words read while they are counted, after
+    // the DROPPED_WORDS alias
+    wait_gap_start();
+    ready_held_low = 1;
+    wait_core(DRAIN + RES_LATENCY + 400);
+    read_alias(ADDR_PAD + ALIAS_OFFSET, value, error);
+    hold_bus();
+    fork
+      link_reset_pulse(20);
+      begin
+        @(negedge hclk);
+        while (link_rst_n) @(negedge hclk);
+        read_register(ADDR_PAD + ALIAS_OFFSET, value, error);
+        if (!error) fail("PAD_WORDS alias read in link reset ended OKAY");
+        read_register(ADDR_DISCARD + ALIAS_OFFSET, value, error);
+      end
+    join
+    bus_held = 0;
+    ready_held_low = 0;
+    read_register(ADDR_PAD + ALIAS_OFFSET, value, error);
+    if (!error && value != 0) fail($sformatf("PAD_WORDS alias %0d right after link reset", value));
+    wait_core(100);
+    read_alias(ADDR_DROPPED + ALIAS_OFFSET, value, error);
+    read_alias(ADDR_DISCARD + ALIAS_OFFSET, value, error);
+    read_quiet(ADDR_DISCARD);
+    wait_window_start();
+    read_alias(ADDR_DISCARD + ALIAS_OFFSET, value, error);
+
+    // hclk reset in alias reads, after the far end took the count, with
+    // plain and alias reads of PAD_WORDS just before and after the reset
+    wait_core(100);
+    read_alias(ADDR_PAD + ALIAS_OFFSET, value, error);
+    read_alias_cut(ADDR_EVENTS + ALIAS_OFFSET + 32);
+    read_alias(ADDR_PAD + ALIAS_OFFSET, value, error);
+    read_quiet(ADDR_PAD);
+    read_alias(ADDR_EVENTS + ALIAS_OFFSET + 32, value, error);
+    wait_gap_start();
+    wait_core(100);
+    read_alias_cut(ADDR_LOST_GAP + ALIAS_OFFSET + 96);
+    read_alias(ADDR_LOST_GAP + ALIAS_OFFSET + 96, value, error);
+    wait_window_start();
+    wait_core(100);
+    read_aliases();
+  endtask
+
   // ------------------------------------------------------------------
   // Run selection and watchdog
   // ------------------------------------------------------------------
@@ -1313,17 +1585,18 @@
       read_sweep_lengths();
     join_none
     case (name)
-      "workload":   run_workload();
-      "stops":      run_stops();
-      "core_reset": run_core_reset();
-      "hclk_reset": run_hclk_reset();
-      "link_reset": run_link_reset();
-      "hot_bank":   run_hot_bank();
-      "commit":     run_commit();
-      "ahb_errors": run_ahb_errors();
-      "link_stall": run_link_stall();
-      "link_stop":  run_link_stop();
-      "fine_bins":  run_fine_bins();
+      "workload":      run_workload();
+      "stops":         run_stops();
+      "core_reset":    run_core_reset();
+      "hclk_reset":    run_hclk_reset();
+      "link_reset":    run_link_reset();
+      "hot_bank":      run_hot_bank();
+      "commit":        run_commit();
+      "ahb_errors":    run_ahb_errors();
+      "link_stall":    run_link_stall();
+      "link_stop":     run_link_stop();
+      "fine_bins":     run_fine_bins();
+      "counter_clear": run_counter_clear();
       default: begin
         $display("BENCH FAIL unknown run %s", name);
         $finish;
