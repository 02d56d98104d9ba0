diff --git a/tb/dtp_scoreboard.sv b/tb/dtp_scoreboard.sv
index 04a9973..37705d6 100644
--- a/tb/dtp_scoreboard.sv
+++ b/tb/dtp_scoreboard.sv
@@ -90,10 +90,24 @@ package dtp_scoreboard_pkg;
 
   // Commit load check, in core cycles from the end of the COMMIT data phase.
   // An hclk reset before LOAD_DROP always drops the load, one after
-  // LOAD_KEEP never does, and the bench keeps out of the span between.
+  // LOAD_KEEP never does. A reset in the span between may do either, and
+  // the next window start shows which.
   localparam int LOAD_DROP      = 3;
   localparam int LOAD_KEEP      = 6;
 
+  // Link reset against the FIFO's core side, which runs again within
+  // LINK_RESUME cycles of the release. A reset asserted FLUSH_LEAD cycles or
+  // more before a sweep's first word flushes the FIFO before the sweep
+  // starts, so that sweep loses its words as dropped rather than discarded.
+  localparam int LINK_RESUME    = 40;
+  localparam int FLUSH_LEAD     = 28;
+
+  // A domain reset shorter than SHORT_RESET hclk cycles never holds the
+  // domain's reset request up for the six cycles a read waits on it, and
+  // one that lasts LONG_RESET cycles past the point a read meets it always does.
+  localparam int SHORT_RESET    = 2;
+  localparam int LONG_RESET     = 7;
+
   typedef struct {
     longint cycle;
     event_t lane;
@@ -170,14 +184,17 @@ package dtp_scoreboard_pkg;
     real           cycle_time[$];
     real           cycle_rise[$];
     real           hclk_rise[$];
+    real           link_rise[$];
     bit            cycle_window[$];
     port_event_t   events[$];
     read_t         reads[$];
     stop_request_t stop_requests[$];
     commit_t       commits[$];
+    bit            near_cut[int];
     reset_t        core_resets[$];
     reset_t        link_resets[$];
     span_t         hclk_idle[$];
+    span_t         link_down[$];
     word_t         words[$];
 
     // Results
@@ -205,6 +222,7 @@ package dtp_scoreboard_pkg;
     longint        alias_pad;
     longint        pad_words[];
     real           pad_last_ns[];
+    bit            held_sweep[];
 
     function new(real period);
       core_period = period;
@@ -389,22 +407,29 @@ package dtp_scoreboard_pkg;
           int definite  = -1;
           int uncertain = 0;
           int latest    = -1;
+          int chosen;
           for (int i = activated + 1; i < commits.size(); i++) begin
             if (!commits[i].commit || commits[i].time_ns >= frames[s - 1].window_ns) continue;
             latest = i;
             if (commits[i].time_ns < frames[s - 1].window_ns - COMMIT_MARGIN * core_period) definite = i;
             else uncertain++;
           end
+          chosen = latest;
+          if (uncertain > 0 && definite >= 0 || uncertain > 1) chosen = resolve_commit(e, s, activated, frames);
+          else if (latest >= 0 && near_cut.exists(latest)) chosen = resolve_cut_load(e, s, latest, activated, frames);
           if (latest < 0) begin
             fail($sformatf("epoch %0d STATUS shows a commit taken at sub-frame %0d with none written", e, s));
-          end else if (uncertain > 0 && definite >= 0 || uncertain > 1) begin
-            fail($sformatf("epoch %0d commits too close to window %0d to resolve", e, s));
-          end else begin
-            activated = latest;
-            for (int t = s; t <= frames.size(); t++) active[t] = commits[latest].settings;
+          end else if (chosen >= 0) begin
+            activated = chosen;
+            for (int t = s; t <= frames.size(); t++) active[t] = commits[chosen].settings;
           end
         end else begin
           for (int i = activated + 1; i < commits.size(); i++) begin
+            if (commits[i].commit && near_cut.exists(i) && commits[i].time_ns < frames[s - 1].window_ns) begin
+              $display("COMMIT at %0.1f ns not taken at window %0d, load dropped", commits[i].time_ns, s);
+              commits[i].commit = 0;
+              continue;
+            end
             if (commits[i].commit && commits[i].time_ns < frames[s - 1].window_ns - COMMIT_MARGIN * core_period) begin
               fail($sformatf("epoch %0d commit at %0.1f ns not taken at window %0d", e, commits[i].time_ns, s));
               break;
@@ -618,6 +643,67 @@ package dtp_scoreboard_pkg;
       end
     endfunction
 
+    // A window start takes the pending copy, and a later COMMIT replaces that
+    // copy only once its load is done. With a COMMIT inside COMMIT_MARGIN of
+    // the window, the window took either the last copy loaded before it or
+    // one of the close ones, and its length tells which.
+    function int resolve_commit(int e, int s, int activated, subframe_t frames[$]);
+      int chosen = -1;
+      int length;
+
+      if (frames[s - 1].gap_cycle < 0) begin
+        fail($sformatf("epoch %0d commits too close to window %0d to resolve", e, s));
+        return -1;
+      end
+      length = frames[s - 1].gap_cycle - frames[s - 1].window_cycle;
+      for (int i = activated + 1; i < commits.size(); i++) begin
+        if (!commits[i].commit || commits[i].time_ns >= frames[s - 1].window_ns) continue;
+        if (commits[i].time_ns < frames[s - 1].window_ns - COMMIT_MARGIN * core_period) chosen = -1;
+        if (window_cycles(commits[i].settings) != length) continue;
+        if (chosen >= 0 && config_text(commits[chosen].settings) != config_text(commits[i].settings)) begin
+          fail($sformatf("epoch %0d commits too close to window %0d to resolve", e, s));
+          return -1;
+        end
+        chosen = i;
+      end
+      if (chosen < 0)
+        fail($sformatf("epoch %0d window %0d lasts %0d cycles, which no copy committed before it gives", e, s, length));
+      return chosen;
+    endfunction
+
+    // A load that an hclk reset nearly cut was either done, so the window
+    // took its copy, or dropped, so the window took the copy pending before
+    // it. The window length tells which, and the reset values are never taken.
+    function int resolve_cut_load(int e, int s, int cut, int activated, subframe_t frames[$]);
+      int length;
+      int earlier = -1;
+
+      if (frames[s - 1].gap_cycle < 0) begin
+        fail($sformatf("epoch %0d window %0d after a load cut by an hclk reset has no end", e, s));
+        return -1;
+      end
+      length = frames[s - 1].gap_cycle - frames[s - 1].window_cycle;
+      for (int i = activated + 1; i < cut; i++) begin
+        if (commits[i].commit) earlier = i;
+      end
+      if (earlier >= 0 && window_cycles(commits[earlier].settings) == window_cycles(commits[cut].settings)) begin
+        fail($sformatf("epoch %0d window %0d, the copy cut by an hclk reset and the pending one give one length",
+                       e, s));
+        return -1;
+      end
+      if (window_cycles(commits[cut].settings) == length) return cut;
+      if (earlier >= 0 && window_cycles(commits[earlier].settings) == length) begin
+        $display("COMMIT at %0.1f ns not taken at window %0d, load dropped", commits[cut].time_ns, s);
+        commits[cut].commit = 0;
+        return earlier;
+      end
+      fail($sformatf("epoch %0d window %0d lasts %0d cycles after a load cut by an hclk reset, %s %0d%s", e, s,
+                     length, "the cut copy gives", window_cycles(commits[cut].settings),
+                     earlier >= 0 ? $sformatf(" and the pending one %0d", window_cycles(commits[earlier].settings))
+                                  : ""));
+      return -1;
+    endfunction
+
     function void check_entries(int wanted);
       longint fewest = -1;
       for (int i = 0; i < 8; i++) begin
@@ -768,10 +854,13 @@ package dtp_scoreboard_pkg;
           $display("COMMIT at %0.1f ns, hclk reset %0.1f ns after the offer, load kept", commits[i].time_ns, cut_ns);
           continue;
         end
+        if (cut_ns > LOAD_DROP * core_period) begin
+          $display("COMMIT at %0.1f ns, hclk reset %0.1f ns after the offer, load kept or dropped", commits[i].time_ns,
+                   cut_ns);
+          near_cut[i] = 1;
+          continue;
+        end
         $display("COMMIT at %0.1f ns, hclk reset %0.1f ns after the offer, load dropped", commits[i].time_ns, cut_ns);
-        if (cut_ns > LOAD_DROP * core_period)
-          fail($sformatf("hclk reset %0.1f ns after COMMIT at %0.1f ns, too close to resolve", cut_ns,
-                         commits[i].time_ns));
         commits[i].commit = 0;
       end
     endfunction
@@ -875,31 +964,72 @@ package dtp_scoreboard_pkg;
     endfunction
 
     // ------------------------------------------------------------------
-    // Core-domain reads against the core resets
+    // Core-domain and link-domain reads against the domain resets
     // ------------------------------------------------------------------
 
+    function int link_edge_after(real time_ns);
+      int low  = 0;
+      int high = link_rise.size();
+      while (low < high) begin
+        int middle = (low + high) / 2;
+        if (link_rise[middle] > time_ns) high = middle;
+        else low = middle + 1;
+      end
+      return low;
+    endfunction
+
+    // A domain reset ends on the second edge of its own clock after the pin rises
+    function real reset_end(bit link, int i);
+      if (link) begin
+        int rise = link_edge_after(link_resets[i].release_ns) + 1;
+        return rise < link_rise.size() ? link_rise[rise] : 1.0e30;
+      end else begin
+        longint rise = core_edge_after(core_resets[i].release_ns) + 1;
+        return rise < cycle_rise.size() ? cycle_rise[rise] : 1.0e30;
+      end
+    endfunction
+
+    // A read taken after its domain's reset ended must end OKAY, and so must
+    // one that only short resets overlap. A long reset in force when the read
+    // is taken, or arriving while it waits, must end it with ERROR. A read
+    // taken near the end of a long reset, or one that a reset meets in its
+    // last four cycles, may end either way.
     function void check_read_responses(real hclk_period);
       foreach (reads[r]) begin
-        bit in_reset = 0;
-        bit crossed  = 0;
-        bit near     = 0;
-        if (!core_domain(plain_address(reads[r].address)) || reads[r].lost) continue;
-        foreach (core_resets[e]) begin
-          if (reads[r].request >= core_resets[e].assert_ns && reads[r].request <= core_resets[e].release_ns)
-            in_reset = 1;
-          if (reads[r].request < core_resets[e].assert_ns && core_resets[e].assert_ns < reads[r].reply - 4 * hclk_period)
-            crossed = 1;
-          if (reads[r].request > core_resets[e].release_ns
-              && reads[r].request < core_resets[e].release_ns + 6 * core_period)
-            near = 1;
-          if (reads[r].request < core_resets[e].assert_ns && core_resets[e].assert_ns >= reads[r].reply - 4 * hclk_period
-              && core_resets[e].assert_ns < reads[r].reply)
-            near = 1;
+        logic [11:0] address    = plain_address(reads[r].address);
+        bit          link       = address == ADDR_PAD;
+        bit          must_error = 0;
+        bit          may_error  = 0;
+        int          taken_edge;
+        real         taken_ns;
+        int          resets;
+
+        if (!core_domain(address) && !link || reads[r].lost) continue;
+        taken_edge = hclk_edge_after(reads[r].request);
+        if (taken_edge >= hclk_rise.size()) continue;
+        taken_ns = hclk_rise[taken_edge];
+        resets   = link ? link_resets.size() : core_resets.size();
+
+        for (int i = 0; i < resets; i++) begin
+          real assert_ns = link ? link_resets[i].assert_ns : core_resets[i].assert_ns;
+          real end_ns    = reset_end(link, i);
+          if (taken_ns > end_ns + 0.1 || assert_ns >= reads[r].reply) continue;
+          if (end_ns - assert_ns < SHORT_RESET * hclk_period) continue;
+          if (taken_ns >= assert_ns && end_ns >= taken_ns + LONG_RESET * hclk_period)
+            must_error = 1;
+          else if (assert_ns > taken_ns && assert_ns < reads[r].reply - 4 * hclk_period
+                   && end_ns >= assert_ns + (LONG_RESET + 2) * hclk_period)
+            must_error = 1;
+          else
+            may_error = 1;
         end
-        if ((in_reset || crossed) && !reads[r].error)
-          fail($sformatf("read of %h at %0.1f ns ended OKAY with the core in reset", reads[r].address, reads[r].request));
-        if (!in_reset && !crossed && !near && reads[r].error)
-          fail($sformatf("read of %h at %0.1f ns ended with ERROR", reads[r].address, reads[r].request));
+
+        if (must_error && !reads[r].error)
+          fail($sformatf("read of %h at %0.1f ns ended OKAY with the %s domain in reset", reads[r].address,
+                         reads[r].request, link ? "link" : "core"));
+        if (!must_error && !may_error && reads[r].error)
+          fail($sformatf("read of %h at %0.1f ns, taken at %0.1f ns, ended with ERROR", reads[r].address,
+                         reads[r].request, taken_ns));
       end
     endfunction
 
@@ -921,6 +1051,42 @@ package dtp_scoreboard_pkg;
       return 0;
     endfunction
 
+    // link_down holds the spans from a core reset made with link_clk stopped
+    // to the clock's return, in which the FIFO's core side cannot run
+    function bit link_held_during(real from_ns, real to_ns);
+      if (link_reset_during(from_ns, to_ns)) return 1;
+      foreach (link_down[i]) begin
+        if (link_down[i].from_ns < to_ns && link_down[i].to_ns > from_ns) return 1;
+      end
+      return 0;
+    endfunction
+
+    // A sweep whose first word comes with the FIFO's core side held out of
+    // RUN, flushed before the sweep began, has no word in the FIFO and is
+    // dropped whole. A release too close to the first word to tell fails.
+    function bit dropped_whole_sweep(int c);
+      real first_ns = sweeps[c].start_ns + FIRST_RESULT * core_period;
+      real from_ns[$];
+      real to_ns[$];
+
+      for (int i = 1; i < link_resets.size(); i++) begin
+        from_ns.push_back(link_resets[i].assert_ns);
+        to_ns.push_back(link_resets[i].release_ns);
+      end
+      foreach (link_down[i]) begin
+        from_ns.push_back(link_down[i].from_ns);
+        to_ns.push_back(link_down[i].to_ns);
+      end
+      foreach (from_ns[i]) begin
+        if (from_ns[i] >= first_ns - FLUSH_LEAD * core_period) continue;
+        if (first_ns < to_ns[i]) return 1;
+        if (first_ns < to_ns[i] + LINK_RESUME * core_period)
+          fail($sformatf("link held until %0.1f ns, too close to the first word of sweep %0d.%0d to resolve", to_ns[i],
+                         sweeps[c].epoch, sweeps[c].subframe));
+      end
+      return 0;
+    endfunction
+
     // Match one stream sub-frame against sweep c. Words are real until the
     // first replaced word and null after it. Once the link side has seen a
     // core reset, only the word already on the output may still be real.
@@ -973,6 +1139,9 @@ package dtp_scoreboard_pkg;
 
       int  word_count = 0;
 
+      held_sweep = new[sweeps.size()];
+      foreach (held_sweep[c]) held_sweep[c] = dropped_whole_sweep(c);
+
       pad_words   = new[link_resets.size()];
       pad_last_ns = new[link_resets.size()];
       foreach (pad_last_ns[i]) pad_last_ns[i] = -1.0;
@@ -988,10 +1157,14 @@ package dtp_scoreboard_pkg;
         string first_reason = "";
         real cut_ns_link = 1.0e30;
 
-        // Link resets before this sub-frame restart the count
+        // Link resets before this sub-frame restart the count. A sweep that
+        // was out of the FIFO before the reset must have been sent.
         while (link_index < link_resets.size() && link_resets[link_index].assert_ns < words[position].time_ns) begin
-          while (next_sweep < sweeps.size() && sweeps[next_sweep].start_ns < link_resets[link_index].assert_ns)
+          while (next_sweep < sweeps.size() && sweeps[next_sweep].start_ns < link_resets[link_index].assert_ns) begin
+            if (sweeps[next_sweep].cutoff_ns < link_resets[link_index].assert_ns)
+              skipped(next_sweep, last_epoch, dropped_whole);
             next_sweep++;
+          end
           pads_since = 0;
           link_index++;
         end
@@ -1006,7 +1179,7 @@ package dtp_scoreboard_pkg;
           end
           if (first_reason == "") first_reason = reason;
           if (strict_stream && next_core_reset(sweeps[c].start_ns) > sweeps[c].cutoff_ns
-              && !link_reset_during(sweeps[c].start_ns, sweeps[c].cutoff_ns)) break;
+              && !link_reset_during(sweeps[c].start_ns, sweeps[c].cutoff_ns) && !held_sweep[c]) break;
         end
 
         if (chosen < 0) begin
@@ -1018,6 +1191,9 @@ package dtp_scoreboard_pkg;
         if (count < PIXELS && position + count >= word_count)
           fail($sformatf("stream ends inside sub-frame %0d current %0d words", frame, count));
 
+        if (real_words == 0)
+          fail($sformatf("stream sub-frame %0d from %0.1f ns holds only null words for sweep %0d.%0d", frame,
+                         words[position].time_ns, sweeps[chosen].epoch, sweeps[chosen].subframe));
         for (int c = next_sweep; c < chosen; c++) skipped(c, last_epoch, dropped_whole);
         if (sweeps[chosen].epoch == last_epoch) drops_last += drops;
         if (drops > 0 && strict_stream)
@@ -1056,8 +1232,13 @@ package dtp_scoreboard_pkg;
     endfunction
 
     function void skipped(int c, int last_epoch, inout longint dropped_whole);
-      bit exposed = next_core_reset(sweeps[c].start_ns) < sweeps[c].cutoff_ns;
-      bit linked  = link_reset_during(sweeps[c].start_ns - 100 * core_period, sweeps[c].cutoff_ns);
+      real first_ns = sweeps[c].start_ns + FIRST_RESULT * core_period;
+      bit  exposed  = next_core_reset(sweeps[c].start_ns) < sweeps[c].cutoff_ns;
+      bit  linked   = link_held_during(first_ns - LINK_RESUME * core_period, sweeps[c].cutoff_ns);
+      if (held_sweep[c]) begin
+        if (sweeps[c].complete && sweeps[c].epoch == last_epoch) dropped_whole += PIXELS;
+        return;
+      end
       if (!sweeps[c].complete || exposed || linked) return;
       if (strict_stream)
         fail($sformatf("sweep %0d.%0d at %0.1f ns missing from the stream", sweeps[c].epoch, sweeps[c].subframe,
@@ -1078,6 +1259,7 @@ package dtp_scoreboard_pkg;
           int  formed;
           if (link_resets[i].assert_ns > last_ns + 20 * core_period || link_resets[i].release_ns < first_ns - 20 * core_period)
             continue;
+          if (link_resets[i].assert_ns < first_ns - FLUSH_LEAD * core_period) continue;
           formed = int'((link_resets[i].assert_ns - first_ns) / core_period);
           if (formed < 0) formed = 0;
           if (formed > PIXELS) formed = PIXELS;
diff --git a/tb/dtp_top_tb.sv b/tb/dtp_top_tb.sv
index 7aaa68c..1e91ce4 100644
--- a/tb/dtp_top_tb.sv
+++ b/tb/dtp_top_tb.sv
@@ -56,11 +56,17 @@ module dtp_top_tb;
   end
 
   real core_rise_ns = 0.0;
+  real link_rise_ns = 0.0;
 
   always @(posedge core_clk) core_rise_ns = $realtime;
 
   always @(posedge hclk) log.hclk_rise.push_back($realtime);
 
+  always @(posedge link_clk) begin
+    link_rise_ns = $realtime;
+    log.link_rise.push_back($realtime);
+  end
+
   // ------------------------------------------------------------------
   // Design
   // ------------------------------------------------------------------
@@ -258,6 +264,7 @@ module dtp_top_tb;
   bit  in_window      = 0;
   int  phase_cycles   = 0;
   int  boundaries     = 0;
+  int  window_length  = 0;
   longint core_cycles = 0;
   event window_started;
   event gap_started;
@@ -273,6 +280,7 @@ module dtp_top_tb;
     if (!core_rst_n && tdc_window !== 1'b0) fail("tdc_window not low in core reset");
     if (window != in_window) begin
       boundaries++;
+      if (!window) window_length = phase_cycles;
       phase_cycles = 0;
       if (window) subframe++;
     end
@@ -1023,7 +1031,7 @@ module dtp_top_tb;
   endtask
 
   // Core reset alone, in a window, in a sweep, from CTRL, with words stored
-  // and with hclk stopped (R6, R9)
+  // and with hclk stopped, then reads against short resets (R6, R7, R9)
   task automatic run_core_reset();
     logic [31:0] value;
     bit          error;
@@ -1087,6 +1095,9 @@ module dtp_top_tb;
     log.hclk_idle[$].to_ns = now();
     bus_held = 0;
     wait_subframes(2);
+
+    // Reads against short core and link resets
+    reads_after_short_resets();
   endtask
 
   // hclk reset alone after an odd number of commits, first-cycle accesses (R7, R10)
@@ -1146,7 +1157,8 @@ module dtp_top_tb;
     end
   endtask
 
-  // Link reset alone with 490 words stored, core_clk stopped through one (R6)
+  // Link reset alone with 490 words stored, core_clk stopped through one,
+  // and whole sweeps in a link reset (R6)
   task automatic run_link_reset();
     logic [31:0] value;
     bit          error;
@@ -1194,6 +1206,9 @@ module dtp_top_tb;
     if (!error) fail("PAD_WORDS read under CTRL.LINK_RESET ended OKAY");
     write_register(ADDR_CTRL, 32'h0);
     wait_subframes(2);
+
+    // Whole sweeps in a link reset
+    sweeps_in_link_reset();
   endtask
 
   // Every queue to overflow in turn, all lanes on one bank, saturated bins and
@@ -1239,7 +1254,8 @@ module dtp_top_tb;
     wait_window_start();
   endtask
 
-  // COMMIT followed at once by a configuration write, and in a sweep (R2)
+  // COMMIT followed at once by a configuration write, in a sweep and just
+  // before a window start (R2, R10)
   task automatic run_commit();
     logic [31:0] unused;
     bit          error;
@@ -1276,6 +1292,12 @@ module dtp_top_tb;
       wait_commit_applied();
     end
     wait_subframes(1);
+
+    // COMMIT just before a window start
+    commits_before_window();
+
+    // hclk reset at the end of a load
+    loads_cut_by_hclk_reset();
   endtask
 
   // Error responses and accesses around a core reset (R7)
@@ -1557,6 +1579,468 @@ module dtp_top_tb;
     read_aliases();
   endtask
 
+  // ------------------------------------------------------------------
+  // Short domain resets against register reads
+  // ------------------------------------------------------------------
+
+  // Core pin low for a given time, or for exactly two core cycles when the
+  // time is zero
+  task automatic core_reset_short(real width_ns);
+    if (width_ns == 0.0) begin
+      @(posedge core_clk);
+      #(1.0);
+      core_reset_assert();
+      repeat (2) @(posedge core_clk);
+      #(1.0);
+    end else begin
+      core_reset_assert();
+      #(width_ns);
+    end
+    core_reset_release();
+  endtask
+
+  // The release keeps 0.2 ns or more off a link_clk edge, like the core one
+  task automatic link_reset_short(real width_ns);
+    link_rst_n = 0;
+    link_reset_record();
+    #(width_ns);
+    if ($realtime - link_rise_ns < 0.2 || link_rise_ns + link_period - $realtime < 0.2) #(0.4);
+    link_rst_n = 1;
+    log.link_resets[$].release_ns = $realtime;
+  endtask
+
+  task automatic link_pin(bit level);
+    @(posedge link_clk);
+    #(1.0);
+    link_rst_n = level;
+    if (!level) link_reset_record();
+    else log.link_resets[$].release_ns = $realtime;
+  endtask
+
+  // Every address here reads zero in a new core epoch until its first
+  // window, apart from the STATUS flags in [17:16]
+  task automatic read_reset_value(logic [11:0] address, string when);
+    logic [31:0] value;
+    bit          error;
+    int          waits;
+
+    ahb_transfer(0, address, 32'h0, 3'b010, value, error, waits);
+    if (error)
+      fail($sformatf("read of %h %s ended with ERROR after %0d waits", address, when, waits));
+    else if ((address == ADDR_STATUS ? {16'h0, value[15:0]} : value) != 0)
+      fail($sformatf("read of %h %s gave %h, not its reset value", address, when, value));
+  endtask
+
+  // The address phase ends on the first hclk edge after the domain reset
+  // ends, so it starts before that end when the end falls late in an hclk
+  // cycle. A start already past falls back to the next cycle.
+  task automatic read_after_end(real end_ns, logic [11:0] address, string when);
+    real edge_ns = log.hclk_rise[$];
+
+    while (edge_ns <= end_ns) edge_ns += hclk_period;
+    if (edge_ns - hclk_period / 2 - 1.0 > $realtime) #(edge_ns - hclk_period / 2 - 1.0 - $realtime);
+    read_reset_value(address, when);
+  endtask
+
+  // hclk stops low, with the bus held for the read that restarts it
+  task automatic stop_hclk();
+    hold_bus();
+    @(negedge hclk);
+    hclk_running = 0;
+    log.hclk_idle.push_back('{now(), 1.0e30});
+  endtask
+
+  // The read goes on the bus with hclk still stopped, and its address
+  // phase ends on the first edge after the restart
+  task automatic read_at_restart(logic [11:0] address, string when);
+    logic [31:0] value;
+    bit          error;
+    int          waits;
+
+    ahb_free_at = $realtime;
+    fork
+      ahb_transfer(0, address, 32'h0, 3'b010, value, error, waits);
+      begin
+        #(3.0);
+        hclk_running = 1;
+        log.hclk_idle[$].to_ns = now();
+      end
+    join
+    bus_held = 0;
+    if (error) fail($sformatf("read of %h %s ended with ERROR after %0d waits", address, when, waits));
+  endtask
+
+  // A short reset that meets a read while it waits on its domain. A read
+  // still waiting four hclk cycles after the reset has gone back and been
+  // sent again, so it returns the new epoch's value.
+  task automatic read_across_reset(bit link, logic [11:0] address, real delay_ns, real width_ns);
+    logic [31:0] value;
+    bit          error;
+    int          waits;
+    real         pulse_ns;
+    real         reply_ns;
+
+    hold_bus();
+    fork
+      begin
+        ahb_transfer(0, address, 32'h0, 3'b010, value, error, waits);
+        reply_ns = $realtime;
+      end
+      begin
+        wait (hsel === 1'b1);
+        #(delay_ns);
+        pulse_ns = $realtime;
+        if (link) link_reset_short(width_ns);
+        else core_reset_short(width_ns);
+      end
+    join
+    bus_held = 0;
+    if (error)
+      fail($sformatf("read of %h met by a %0.1f ns %s reset %0.1f ns into it ended with ERROR", address, width_ns,
+                     link ? "link" : "core", delay_ns));
+    else if (reply_ns - pulse_ns > 4 * hclk_period && value != 0)
+      fail($sformatf("read of %h met by a %0.1f ns %s reset gave %h, not its reset value", address, width_ns,
+                     link ? "link" : "core", value));
+  endtask
+
+  // Reads of core and link addresses in the first hclk cycle after a core
+  // or link reset of 1 to 8 ns or two core cycles, reads on the bus when a
+  // stopped hclk restarts after a longer reset, and reads that a short
+  // reset meets while they wait (R7)
+  task automatic reads_after_short_resets();
+    real         core_widths[8] = '{7.0, 1.0, 2.5, 0.0, 4.0, 5.5, 8.0, 3.0};
+    real         link_widths[8] = '{1.0, 7.0, 4.5, 2.0, 8.0, 3.5, 5.0, 6.0};
+    logic [11:0] core_reads[8]  = '{ADDR_LOST_STOP + 96, ADDR_SUBFRAME, ADDR_STATUS, ADDR_LOST_STOP + 96,
+                                    ADDR_QSTAT + 8, ADDR_EVENTS + 32, ADDR_LOST_FULL + 64, ADDR_LOST_GAP + 96};
+    logic [11:0] pad_reads[2]   = '{ADDR_PAD, ADDR_PAD + ALIAS_OFFSET};
+    real         edge_period;
+
+    // A 1000-cycle window holds both resets of a round ahead of the next
+    // sweep. A core reset reloads the committed copy, so the length stays.
+    commit(make_config(1000, 1100, 5, 8, 3, 2));
+    place_targets(BINS << 5);
+    wait_window_start();
+    @(posedge core_clk);
+    edge_period = $realtime;
+    @(posedge core_clk);
+    edge_period = $realtime - edge_period;
+
+    // The stream of the last sweep is out 130 cycles into a window, so the
+    // resets here meet an empty FIFO
+    foreach (core_widths[i]) begin
+      wait_window_start();
+      wait_core(300);
+      hold_bus();
+      @(negedge hclk);
+      #(pick(0, 19999) * 0.001);
+      link_reset_short(link_widths[i]);
+      read_after_end(link_rise_ns + 2 * link_period, pad_reads[i % 2],
+                     $sformatf("after a %0.1f ns link reset", link_widths[i]));
+      bus_held = 0;
+
+      wait_core(100);
+      hold_bus();
+      @(negedge hclk);
+      #(pick(0, 19999) * 0.001);
+      core_reset_short(core_widths[i]);
+      read_after_end(core_rise_ns + 2 * edge_period, core_reads[i],
+                     core_widths[i] == 0.0 ? "after a two-cycle core reset"
+                                           : $sformatf("after a %0.1f ns core reset", core_widths[i]));
+      bus_held = 0;
+    end
+
+    // hclk stopped through a core reset of 100 ns to 2 us and the cycles after it
+    for (int i = 0; i < 3; i++) begin
+      wait_window_start();
+      wait_core(300);
+      stop_hclk();
+      core_reset_assert();
+      #(pick(100, 2000) * 1.0 + pick(0, 999) * 0.001);
+      core_reset_release();
+      wait_core(pick(100, 1100));
+      read_at_restart(i == 1 ? ADDR_SUBFRAME : ADDR_LOST_STOP + 96 - 32 * i, "at the hclk restart after a core reset");
+    end
+
+    // hclk stopped through a link reset of 296 ns
+    for (int i = 0; i < 2; i++) begin
+      wait_window_start();
+      wait_core(300);
+      stop_hclk();
+      link_reset_short(296.0);
+      #(pick(50, 900) * 1.0);
+      read_at_restart(pad_reads[i], "at the hclk restart after a link reset");
+    end
+
+    // Short resets while the read waits
+    for (int i = 0; i < 4; i++) begin
+      bit link = i % 2;
+      wait_window_start();
+      wait_core(300);
+      read_across_reset(link, link ? pad_reads[i / 2] : ADDR_SUBFRAME, pick(12000, 40000) * 0.001,
+                        link ? pick(1, 8) : pick(0, 8));
+    end
+    wait_subframes(1);
+  endtask
+
+  // ------------------------------------------------------------------
+  // COMMIT near a window start
+  // ------------------------------------------------------------------
+
+  localparam int COMMIT_ROUNDS = 6;
+
+  // COMMIT of a first copy in a gap, the later settings written, then a
+  // second COMMIT whose load is still running at the window start, or
+  // whose load an hclk reset cuts. The window must take a copy, the first
+  // one unless the second load was done in time (R2, R10).
+  task automatic commits_before_window();
+    config_t later = make_config(300, 1100, 5, 8, 3, 2);
+
+    // The rounds time the second COMMIT from a gap of later's length
+    commit(later);
+    wait_gap_start();
+
+    for (int i = 0; i < COMMIT_ROUNDS; i++) begin
+      bit          cut       = i % 3 == 2;
+      config_t     earlier   = make_config(301 + i, 1100, 5, 8, 3, 2);
+      longint      gap_cycle = core_cycles;
+      logic [31:0] value;
+      logic [31:0] unused;
+      bit          error;
+      int          waits;
+      int          window;
+      int          edges     = -1;
+      real         edge_period;
+      real         window_ns;
+      real         offer_ns;
+      string       taken;
+
+      // First copy, then the later settings with no wait on its load
+      wait_core(500);
+      write_config(earlier);
+      write_register(ADDR_COMMIT, 32'h1);
+      wait_core(25);
+      ahb_transfer(1, ADDR_SF_ACCUM, later.sf_accum, 3'b010, unused, error, waits);
+      if (error) fail("SF_ACCUM write after the first load ended with ERROR");
+      else if (waits != 0) fail($sformatf("SF_ACCUM write after the first load took %0d wait states", waits));
+      shadow[ADDR_SF_ACCUM >> 2] = later.sf_accum;
+
+      if (cut) begin
+        wait_core(300);
+        write_register(ADDR_COMMIT, 32'h1);
+        hclk_reset_assert(hclk_period / 2 + pick(12000, 24000) * 0.001);
+        repeat (3) @(negedge hclk);
+        hclk_reset_release();
+      end else begin
+        // Offer on the hclk edge 2.5 hclk periods after the call, four to
+        // six core edges before the window start
+        wait_core(gap_cycles(later) - 20 - int'(core_cycles - gap_cycle));
+        @(posedge core_clk);
+        edge_period = $realtime;
+        @(posedge core_clk);
+        edge_period = $realtime - edge_period;
+        window_ns = $realtime + 18 * edge_period;
+        hold_bus();
+        @(negedge hclk);
+        while (window_ns - ($realtime + 2.5 * hclk_period) > 6 * edge_period - 0.3) @(negedge hclk);
+        #(0.1);
+        write_register(ADDR_COMMIT, 32'h1);
+        bus_held = 0;
+        offer_ns = $realtime + hclk_period / 2;
+        edges = int'($floor((window_ns - offer_ns) / edge_period)) + 1;
+      end
+
+      wait_window_start();
+      window = subframe;
+      wait_core(42);
+      read_register(ADDR_STATUS, value, error);
+      wait_gap_start();
+      if (error || value[15:0] != window) begin
+        taken = "no";
+        fail($sformatf("STATUS %h after the start of window %0d, which took no copy", value, window));
+      end else if (window_length == earlier.sf_accum) begin
+        taken = "the first";
+      end else if (!cut && window_length == later.sf_accum) begin
+        taken = "the second";
+      end else begin
+        taken = "an unknown";
+        fail($sformatf("window %0d lasted %0d cycles, the pending copy gives %0d", window, window_length,
+                       earlier.sf_accum));
+      end
+      if (cut) $display("window %0d took %s copy, the second load cut by an hclk reset", window, taken);
+      else $display("window %0d took %s copy, the second COMMIT offered %0d core edges before it", window, taken,
+                    edges);
+
+      // The second copy follows at the next window start
+      if (!cut && taken == "the first") begin
+        wait_window_start();
+        window = subframe;
+        wait_core(42);
+        read_register(ADDR_STATUS, value, error);
+        if (error || value[15:0] != window)
+          fail($sformatf("STATUS %h after the start of window %0d, which did not take the second copy", value, window));
+        wait_gap_start();
+        if (window_length != later.sf_accum)
+          fail($sformatf("window %0d lasted %0d cycles, the second copy gives %0d", window, window_length,
+                         later.sf_accum));
+      end
+    end
+    wait_subframes(1);
+  endtask
+
+  // ------------------------------------------------------------------
+  // hclk reset at the end of a load
+  // ------------------------------------------------------------------
+
+  localparam int CUT_ROUNDS = 48;
+  localparam int CUT_STEPS  = 24;
+
+  // COMMIT of a copy unlike the reset values, then an hclk reset started 0
+  // to 8 core cycles after the offer reaches the core, in sixths of a cycle
+  // over two passes. Every third round first loads a copy that is still
+  // pending at the reset. The next window must take the new copy or the
+  // pending one, or keep the active one, and never the reset values (R10).
+  task automatic loads_cut_by_hclk_reset();
+    config_t     active  = make_config(320, 1110, 6, 5, 2, 3);
+    int          kept    = 0;
+    int          dropped = 0;
+    logic [31:0] value;
+    bit          error;
+
+    // STATUS read first, because the COMMITs before the last window start
+    // were not paced by it
+    read_register(ADDR_STATUS, value, error);
+    if (!error) status_seen = value[15:0];
+    commit(active);
+    wait_gap_start();
+
+    for (int i = 0; i < CUT_ROUNDS; i++) begin
+      bit          pending = i % 3 == 1;
+      config_t     waiting = make_config(380 + i, 1140 + i % 8, 7, 3 + i % 4, 5, 6 + i % 2);
+      config_t     fresh   = make_config(340 + i, 1120 + i % 8, 3 + i % 3, 9 + i % 6, 1 + i % 3, 2 + i % 4);
+      real         delay   = (i % CUT_STEPS) * core_period / 3.0 + (i / CUT_STEPS) * core_period / 6.0 + 0.137;
+      bit          taken;
+      int          window;
+      string       copy;
+
+      wait_core(200);
+      if (pending) begin
+        commit(waiting, 0);
+        wait_core(60);
+      end
+      write_config(fresh);
+
+      // The offer rises on the hclk edge after the COMMIT data phase and
+      // reaches the core on the second core_clk edge after that
+      hold_bus();
+      write_register(ADDR_COMMIT, 32'h1);
+      @(posedge hclk);
+      repeat (2) @(posedge core_clk);
+      #(delay);
+      hclk_reset_now();
+      repeat (3) @(negedge hclk);
+      hclk_reset_release();
+
+      wait_window_start();
+      window = subframe;
+      wait_core(42);
+      read_register(ADDR_STATUS, value, error);
+      wait_gap_start();
+      taken = !error && value[15:0] == window;
+      if (taken) status_seen = value[15:0];
+
+      if (taken && window_length == fresh.sf_accum) begin
+        copy   = "the new";
+        active = fresh;
+        kept++;
+      end else if (taken && pending && window_length == waiting.sf_accum) begin
+        copy   = "the pending";
+        active = waiting;
+        dropped++;
+      end else if (!taken && !pending && window_length == active.sf_accum) begin
+        copy = "no";
+        dropped++;
+      end else begin
+        string given = taken ? $sformatf("the new copy gives %0d", fresh.sf_accum)
+                             : $sformatf("the active one gives %0d", active.sf_accum);
+        if (pending) given = {given, $sformatf(" and the pending one %0d", waiting.sf_accum)};
+        copy = "an unknown";
+        fail($sformatf("window %0d lasted %0d cycles after an hclk reset %0.2f core cycles after the offer %s, %s",
+                       window, window_length, delay / core_period, "reached the core", given));
+      end
+      if (pending && !taken)
+        fail($sformatf("STATUS %h after the start of window %0d, which did not take the pending copy", value,
+                       window));
+      $display("window %0d took %s copy, hclk reset %0.2f core cycles after the offer reached the core", window,
+               copy, delay / core_period);
+    end
+    $display("loads cut by an hclk reset: %0d kept, %0d dropped", kept, dropped);
+    if (kept == 0 || dropped == 0) fail("hclk resets around the load end never both kept and dropped a load");
+    wait_subframes(1);
+  endtask
+
+  // ------------------------------------------------------------------
+  // Sweeps with the link held
+  // ------------------------------------------------------------------
+
+  // A whole sweep in a link reset, from CTRL.LINK_RESET and from the pin,
+  // released 8, 1, 3 and 5 us before the next sweep start, and the first
+  // sweep after a core reset made with link_clk stopped. Each such sweep is
+  // dropped whole and the next one is sent whole (R6).
+  task automatic sweeps_in_link_reset();
+    real         release_us[4] = '{8.0, 1.0, 3.0, 5.0};
+    config_t     c = make_config(2000, 1200, 5, 8, 3, 2);
+    logic [31:0] dropped_start;
+    logic [31:0] dropped_end;
+    bit          error;
+
+    // The release times count back from the end of a 2000-cycle window
+    commit(c);
+    wait_window_start();
+
+    foreach (release_us[i]) begin
+      bit    from_ctrl = i % 2 == 0;
+      string source    = from_ctrl ? "from CTRL" : "on the pin";
+      wait_core(600);
+      read_register(ADDR_DROPPED, dropped_start, error);
+      if (from_ctrl) write_register(ADDR_CTRL, 32'h2);
+      else link_pin(0);
+      wait_gap_start();
+      wait_window_start();
+      wait_core(window_cycles(c) + DRAIN - int'(release_us[i] * 1000.0 / core_period));
+      if (from_ctrl) write_register(ADDR_CTRL, 32'h0);
+      else link_pin(1);
+      wait_window_start();
+      wait_core(300);
+      read_register(ADDR_DROPPED, dropped_end, error);
+      if (error || dropped_end - dropped_start != PIXELS)
+        fail($sformatf("DROPPED_WORDS grew by %0d across a link reset %s released %0.0f us before a sweep, %s %0d",
+                       dropped_end - dropped_start, source, release_us[i], "one dropped sweep gives", PIXELS));
+    end
+
+    // The core side stays out of RUN until link_clk returns
+    for (int i = 0; i < 2; i++) begin
+      real back_ns = i == 0 ? pick(1000, 4000) * 1.0 : pick(5000, 8000) * 1.0;
+      wait_core(600);
+      link_running = 0;
+      #(37.0);
+      log.link_down.push_back('{now(), 1.0e30});
+      core_reset_pulse(20);
+      wait_window_start();
+      wait_gap_start();
+      wait_window_start();
+      wait_core(window_cycles(c) + DRAIN - int'(back_ns / core_period));
+      link_running = 1;
+      log.link_down[$].to_ns = now();
+      wait_window_start();
+      wait_core(300);
+      read_register(ADDR_DROPPED, dropped_end, error);
+      if (error || dropped_end != PIXELS)
+        fail($sformatf("DROPPED_WORDS %0d after a first sweep made with link_clk stopped, %s %0.1f us %s %0d",
+                       dropped_end, "the clock back", back_ns / 1000.0, "before the next, one dropped sweep gives",
+                       PIXELS));
+    end
+  endtask
+
   // ------------------------------------------------------------------
   // Run selection and watchdog
   // ------------------------------------------------------------------
@@ -1585,17 +2069,17 @@ module dtp_top_tb;
       read_sweep_lengths();
     join_none
     case (name)
-      "workload":      run_workload();
-      "stops":         run_stops();
-      "core_reset":    run_core_reset();
-      "hclk_reset":    run_hclk_reset();
-      "link_reset":    run_link_reset();
-      "hot_bank":      run_hot_bank();
-      "commit":        run_commit();
-      "ahb_errors":    run_ahb_errors();
-      "link_stall":    run_link_stall();
-      "link_stop":     run_link_stop();
-      "fine_bins":     run_fine_bins();
+      "workload":     run_workload();
+      "stops":        run_stops();
+      "core_reset":   run_core_reset();
+      "hclk_reset":   run_hclk_reset();
+      "link_reset":   run_link_reset();
+      "hot_bank":     run_hot_bank();
+      "commit":       run_commit();
+      "ahb_errors":   run_ahb_errors();
+      "link_stall":   run_link_stall();
+      "link_stop":    run_link_stop();
+      "fine_bins":    run_fine_bins();
       "counter_clear": run_counter_clear();
       default: begin
         $display("BENCH FAIL unknown run %s", name);
