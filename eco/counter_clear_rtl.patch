--- a/rtl/dtp_collector.sv
+++ b/rtl/dtp_collector.sv
@@ -14,7 +14,9 @@
   output logic        fifo_write,
   output logic [63:0] fifo_data,
   output logic [31:0] count_dropped,
-  output logic [31:0] count_discard
+  output logic [31:0] count_discard,
+  input  logic        clear_dropped,
+  input  logic        clear_discard
 );
 
   localparam int          WORDS     = 1024;
@@ -152,6 +154,7 @@
     .clk   (clk),
     .rst_n (rst_n),
     .step  (drop_word || (word_now && dropping && !discard_word)),
+    .clear (clear_dropped),
     .count (count_dropped)
   );
 
@@ -159,6 +162,7 @@
     .clk   (clk),
     .rst_n (rst_n),
     .step  (discard_word),
+    .clear (clear_discard),
     .count (count_discard)
   );
 
--- a/rtl/dtp_counter.sv
+++ b/rtl/dtp_counter.sv
@@ -1,5 +1,5 @@
 // ------------------------------------------------------------------
-// dtp_counter.sv   32-bit saturating event counter
+// dtp_counter.sv   32-bit saturating event counter, read and cleared
 // ------------------------------------------------------------------
 
 module dtp_counter #(
@@ -8,6 +8,7 @@
   input  logic                  clk,
   input  logic                  rst_n,
   input  logic [STEP_WIDTH-1:0] step,
+  input  logic                  clear,
   output logic [31:0]           count
 );
 
@@ -23,7 +24,10 @@
       count     <= '0;
     end else begin
       step_held <= step;
-      if (sum[32]) begin
+      // A clear keeps the step held in its cycle, so no event is lost
+      if (clear) begin
+        count <= {{(32-STEP_WIDTH){1'b0}}, step_held};
+      end else if (sum[32]) begin
         count <= '1;
       end else begin
         count <= sum[31:0];
--- a/rtl/dtp_depth_fifo.sv
+++ b/rtl/dtp_depth_fifo.sv
@@ -14,7 +14,8 @@
   output logic        depth_valid,
   output logic [63:0] depth_data,
   input  logic        depth_ready,
-  output logic [31:0] count_pad
+  output logic [31:0] count_pad,
+  input  logic        clear_pad
 );
 
   localparam logic [63:0] NULL_WORD = {4{dtp_pkg::NULL_RESULT}};
@@ -234,6 +235,7 @@
     .clk   (link_clk),
     .rst_n (link_rst_n),
     .step  (pad_load),
+    .clear (clear_pad),
     .count (count_pad)
   );
 
--- a/rtl/dtp_distributor.sv
+++ b/rtl/dtp_distributor.sv
@@ -19,7 +19,8 @@
   output logic [127:0] count_lost_gap,
   output logic [127:0] count_lost_stop,
   output logic [127:0] count_lost_full,
-  output logic [127:0] count_lost_sat
+  output logic [127:0] count_lost_sat,
+  input  logic [19:0]  count_clear
 );
 
   localparam int LANES  = 4;
@@ -256,6 +257,7 @@
         .clk   (clk),
         .rst_n (rst_n),
         .step  (step[cause][n]),
+        .clear (count_clear[5*n + cause]),
         .count (count[cause][32*n +: 32])
       );
     end
--- a/rtl/dtp_read_reply.sv
+++ b/rtl/dtp_read_reply.sv
@@ -8,6 +8,7 @@
   input  logic        request,
   input  logic [31:0] value,
   output logic        acknowledge,
+  output logic        take,
   output logic [31:0] data
 );
 
@@ -30,8 +31,10 @@
     end
   end
 
+  assign take = request_seen && !acknowledge;
+
   always_ff @(posedge clk) begin
-    if (request_seen && !acknowledge) begin
+    if (take) begin
       data <= value;
     end
   end
--- a/rtl/dtp_regs.sv
+++ b/rtl/dtp_regs.sv
@@ -49,7 +49,11 @@
 
   input  logic         link_clk,
   input  logic         link_rst_n,
-  input  logic [31:0]  count_pad
+  input  logic [31:0]  count_pad,
+  output logic [19:0]  count_clear,
+  output logic         clear_dropped,
+  output logic         clear_discard,
+  output logic         clear_pad
 );
 
   localparam logic [31:0] ID_VALUE = 32'h44545031;
@@ -149,16 +153,25 @@
   // Address decode
   // ------------------------------------------------------------------
 
-  logic accept;
-  logic map_read;
-  logic map_write;
-  logic map_core;
-  logic map_link;
-  logic map_offer;
-  logic legal;
+  logic        accept;
+  logic        alias_read;
+  logic [11:0] plain_addr;
+  logic        map_read;
+  logic        map_write;
+  logic        map_core;
+  logic        map_link;
+  logic        map_offer;
+  logic        legal;
 
   assign accept = hsel && htrans[1] && hready;
 
+  // Read-and-clear aliases, 0x200 above each counter. An alias is decoded as
+  // its plain address, so it takes the same path and returns the same value.
+  assign alias_read = haddr[11:9] == 3'b001 && haddr[8] &&
+                      (haddr[7] ? haddr[5:3] == 3'b000 && !(haddr[6] && haddr[2])
+                                : !(haddr[4] && haddr[3:2] != 2'b00));
+  assign plain_addr = {haddr[11:10], haddr[9] && !alias_read, haddr[8:0]};
+
   always_comb begin
     map_read  = 1'b0;
     map_write = 1'b0;
@@ -166,7 +179,7 @@
     map_link  = 1'b0;
     map_offer = 1'b0;
 
-    case (haddr)
+    case (plain_addr)
       ADDR_ID: begin
         map_read = 1'b1;
       end
@@ -196,13 +209,13 @@
     endcase
 
     // QSTAT0 to QSTAT3
-    if (haddr[11:4] == 8'h05) begin
+    if (plain_addr[11:4] == 8'h05) begin
       map_read = 1'b1;
       map_core = 1'b1;
     end
 
     // Quadrant counters and SWEEP_LEN, 0x100 + 0x20q
-    if (haddr[11:7] == 5'b00010 && haddr[4:2] <= 3'd5) begin
+    if (plain_addr[11:7] == 5'b00010 && plain_addr[4:2] <= 3'd5) begin
       map_read = 1'b1;
       map_core = 1'b1;
     end
@@ -229,6 +242,8 @@
   logic        data_write;
   logic        data_offer;
   logic        data_link;
+  logic        data_clear;
+  logic        link_clear;
   logic        data_waited;
   logic [2:0]  settle_count;
   logic        offer_busy;
@@ -275,7 +290,6 @@
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       state        <= STATE_IDLE;
-      data_addr    <= '0;
       data_write   <= 1'b0;
       data_offer   <= 1'b0;
       data_link    <= 1'b0;
@@ -283,7 +297,6 @@
       settle_count <= '0;
     end else begin
       if (hreadyout && accept) begin
-        data_addr    <= haddr[8:2];
         data_write   <= hwrite;
         data_offer   <= hwrite && map_offer;
         data_link    <= map_link;
@@ -337,6 +350,27 @@
     end
   end
 
+  // The held read address and aliases take no reset, because a far end can
+  // still take a value after hresetn falls, and a restart decoded from
+  // bits that change then could load part of a counter. A master holds
+  // HTRANS at IDLE in reset, so they change only on an accepted transfer.
+  // The link end keeps its own alias bit, loaded by link transfers alone,
+  // since its request synchronizer holds a request through a link_clk stop
+  // and takes it when the clock restarts.
+  logic pad_addr;
+
+  assign pad_addr = plain_addr[11:2] == ADDR_PAD_WORDS[11:2];
+
+  always_ff @(posedge hclk) begin
+    if (hreadyout && accept) begin
+      data_addr  <= plain_addr[8:2];
+      data_clear <= alias_read && !pad_addr;
+    end
+    if (hreadyout && accept && pad_addr) begin
+      link_clear <= alias_read;
+    end
+  end
+
   // ------------------------------------------------------------------
   // hclk registers
   // ------------------------------------------------------------------
@@ -637,26 +671,50 @@
     end
   end
 
+  logic core_take;
+  logic core_clear;
+
   dtp_read_reply u_core_reply (
     .clk         (core_clk),
     .rst_n       (core_end_rst_n),
     .request     (core_read_request),
     .value       (core_value),
     .acknowledge (core_read_ack),
+    .take        (core_take),
     .data        (core_read_data)
   );
 
+  // Counter restarts, on the edge at which the reply takes the value
+  assign core_clear = core_take && data_clear;
+
+  always_comb begin
+    for (int q = 0; q < 4; q++) begin
+      for (int k = 0; k < 5; k++) begin
+        count_clear[5*q + k] = core_clear && !data_addr[7] && quadrant == 2'(q) && data_addr[4:2] == 3'(k);
+      end
+    end
+  end
+
+  assign clear_dropped = core_clear && data_addr[7] && !data_addr[2];
+  assign clear_discard = core_clear && data_addr[7] && data_addr[2];
+
   // ------------------------------------------------------------------
   // Remote reads, link end
   // ------------------------------------------------------------------
 
+  logic link_take;
+
   dtp_read_reply u_link_reply (
     .clk         (link_clk),
     .rst_n       (link_end_rst_n),
     .request     (link_read_request),
     .value       (count_pad),
     .acknowledge (link_read_ack),
+    .take        (link_take),
     .data        (link_read_data)
   );
 
+  // PAD_WORDS is the only link address
+  assign clear_pad = link_take && link_clear;
+
 endmodule
--- a/rtl/dtp_top.sv
+++ b/rtl/dtp_top.sv
@@ -97,6 +97,10 @@
   logic [31:0]  count_dropped;
   logic [31:0]  count_discard;
   logic [31:0]  count_pad;
+  logic [19:0]  count_clear;
+  logic         clear_dropped;
+  logic         clear_discard;
+  logic         clear_pad;
 
   dtp_regs u_regs (
     .hclk                (hclk_root),
@@ -141,7 +145,11 @@
     .count_discard       (count_discard),
     .link_clk            (link_clk_root),
     .link_rst_n          (link_rst_n_sync),
-    .count_pad           (count_pad)
+    .count_pad           (count_pad),
+    .count_clear         (count_clear),
+    .clear_dropped       (clear_dropped),
+    .clear_discard       (clear_discard),
+    .clear_pad           (clear_pad)
   );
 
   // ------------------------------------------------------------------
@@ -239,7 +247,8 @@
     .count_lost_gap  (count_lost_gap),
     .count_lost_stop (count_lost_stop),
     .count_lost_full (count_lost_full),
-    .count_lost_sat  (count_lost_sat)
+    .count_lost_sat  (count_lost_sat),
+    .count_clear     (count_clear)
   );
 
   // ------------------------------------------------------------------
@@ -419,7 +428,9 @@
     .fifo_write    (fifo_write),
     .fifo_data     (fifo_data),
     .count_dropped (count_dropped),
-    .count_discard (count_discard)
+    .count_discard (count_discard),
+    .clear_dropped (clear_dropped),
+    .clear_discard (clear_discard)
   );
 
   dtp_depth_fifo u_depth_fifo (
@@ -434,7 +445,8 @@
     .depth_valid (depth_valid),
     .depth_data  (depth_data),
     .depth_ready (depth_ready),
-    .count_pad   (count_pad)
+    .count_pad   (count_pad),
+    .clear_pad   (clear_pad)
   );
 
 endmodule
