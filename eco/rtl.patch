diff --git a/rtl/lane/wde_lane.sv b/rtl/lane/wde_lane.sv
index 0040612..829678b 100644
--- a/rtl/lane/wde_lane.sv
+++ b/rtl/lane/wde_lane.sv
@@ -257,6 +257,7 @@ module wde_lane #(
   logic [STREAMS-1:0]     pointer_zero;
   logic [8*STREAMS-1:0]   exponents;
   logic [STREAMS-1:0]     errors;
+  logic                   tile_arrived;
 
   for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
     logic [12:1] symbol_length;
@@ -305,7 +306,7 @@ module wde_lane #(
     );
   end
 
-  assign streams_ready = &ready;
+  assign streams_ready = &ready & (~last_step | tile_arrived);
 
   // --------------------------------------------------------------------------
   // Refill requests
@@ -381,7 +382,8 @@ module wde_lane #(
     .word_count     (word_count),
     .prefix_tile    (prefix_tile),
     .prefix_done    (prefix_done),
-    .tile_base      (tile_base)
+    .tile_base      (tile_base),
+    .tile_arrived   (tile_arrived)
   );
 
   // --------------------------------------------------------------------------
diff --git a/rtl/lane/wde_lane_prefix.sv b/rtl/lane/wde_lane_prefix.sv
index f1fe23d..143a421 100644
--- a/rtl/lane/wde_lane_prefix.sv
+++ b/rtl/lane/wde_lane_prefix.sv
@@ -28,7 +28,8 @@ module wde_lane_prefix #(
   input  logic [10:0]         word_count,
   output logic [1:0]          prefix_tile,
   output logic                prefix_done,
-  output logic [21:0]         tile_base
+  output logic [21:0]         tile_base,
+  output logic                tile_arrived
 );
 
   // Word positions within a tile are H0 to H3, then step 0 (P, S0, S1 and
@@ -88,6 +89,21 @@ module wde_lane_prefix #(
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Decoding tile written
+  // --------------------------------------------------------------------------
+
+  // A tile whose chunk lengths overstate its data ends with words that no
+  // stream reads. Its last step waits for them, so that the tile never
+  // completes before its last beat has been forwarded. The decoding tile
+  // has arrived once the prefix has moved on to the next tile and the write
+  // position has reached that tile's base. The flag is a cycle late, which
+  // is safe because a written word stays written and a tile has more than
+  // two steps.
+  always_ff @(posedge clk) begin
+    tile_arrived <= (prefix_tile != decode_tile) & ~available[10];
+  end
+
   // --------------------------------------------------------------------------
   // Choice of the next word
   // --------------------------------------------------------------------------
diff --git a/rtl/top/wde_ahb_regs.sv b/rtl/top/wde_ahb_regs.sv
index 809226c..6997bfd 100644
--- a/rtl/top/wde_ahb_regs.sv
+++ b/rtl/top/wde_ahb_regs.sv
@@ -25,6 +25,7 @@ module wde_ahb_regs (
   input  logic        tile_event,
   input  logic        abort_event,
   input  logic        drop_event,
+  input  logic        drop_batch,
   input  logic        response_event,
   input  logic        header_event,
   input  logic        code_event,
@@ -67,6 +68,7 @@ module wde_ahb_regs (
   logic [31:0] tiles;
   logic [31:0] aborts;
   logic [31:0] drops;
+  logic        batch_pending;
   logic [2:0]  counter_clk;
   logic [31:0] read_data;
 
@@ -165,9 +167,16 @@ module wde_ahb_regs (
     .gated_clk (counter_clk[1])
   );
 
+  // A batch of dropped scores counts its first with the event and the other
+  // 128 in the next cycle, from a register that takes the core's flag only
+  // with the event.
+  always_ff @(posedge clk) begin
+    batch_pending <= drop_event & drop_batch;
+  end
+
   wde_clock_gate u_drops_gate (
     .clk       (clk),
-    .enable    (drop_event | ~rst_n),
+    .enable    (drop_event | batch_pending | ~rst_n),
     .scan_en   (scan_en),
     .gated_clk (counter_clk[2])
   );
@@ -192,7 +201,7 @@ module wde_ahb_regs (
     if (!rst_n) begin
       drops <= '0;
     end else begin
-      drops <= drops + 32'd1;
+      drops <= drops + (batch_pending ? 32'd128 : 32'd1);
     end
   end
 
diff --git a/rtl/top/wde_event_cross.sv b/rtl/top/wde_event_cross.sv
index 98e55af..e80001d 100644
--- a/rtl/top/wde_event_cross.sv
+++ b/rtl/top/wde_event_cross.sv
@@ -3,24 +3,30 @@
 // ============================================================================
 
 module wde_event_cross #(
-  parameter int COUNT_BITS = 3
+  parameter int COUNT_BITS = 3,
+  parameter bit BATCH      = 1'b0
 ) (
   input  logic core_clk,
   input  logic core_clear_n,
   input  logic event_in,
   input  logic fab_clk,
   input  logic fab_clear_n,
-  output logic event_out
+  output logic event_out,
+  output logic event_batch
 );
 
   localparam logic [COUNT_BITS-1:0] FULL = '1;
+  localparam int                    TOP  = COUNT_BITS - 1;
 
   logic [COUNT_BITS-1:0] pending;
+  logic [COUNT_BITS-1:0] pending_next;
   logic                  request;
   logic                  request_sync;
   logic                  acknowledge;
   logic                  acknowledge_sync;
   logic                  send;
+  logic                  batch_ready;
+  logic                  batch_send;
 
   // ==========================================================================
   // Core side
@@ -30,16 +36,36 @@ module wde_event_cross #(
   // acknowledge, and neither counts as an event, so a reset never invents one.
   assign send = ~request & ~acknowledge_sync & (pending != '0);
 
+  // With BATCH set, a send while the count is above half its range carries
+  // 129 events as one: the single send's own event and the top bit's
+  // weight. The count then keeps up with events at any rate that the
+  // fabric clock's range allows.
+  if (BATCH) begin : g_batch_ready
+    assign batch_ready = pending[TOP] & (pending[TOP-1:0] != '0);
+  end else begin : g_no_batch
+    assign batch_ready = 1'b0;
+  end
+
+  assign batch_send = send & batch_ready;
+
+  always_comb begin
+    pending_next = pending;
+    if (event_in && !send && pending != FULL) begin
+      pending_next = pending + 1'b1;
+    end else if (!event_in && send) begin
+      pending_next = pending - 1'b1;
+    end
+    if (batch_send) begin
+      pending_next[TOP] = 1'b0;
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (!core_clear_n) begin
       pending <= '0;
       request <= 1'b0;
     end else begin
-      if (event_in && !send && pending != FULL) begin
-        pending <= pending + 1'b1;
-      end else if (!event_in && send) begin
-        pending <= pending - 1'b1;
-      end
+      pending <= pending_next;
       if (send) begin
         request <= 1'b1;
       end else if (acknowledge_sync) begin
@@ -48,6 +74,19 @@ module wde_event_cross #(
     end
   end
 
+  // The batch flag follows the batch condition while no request is up and
+  // holds from the send until the request falls. The fabric takes it only
+  // with the event, two fabric cycles or more after it settled.
+  if (BATCH) begin : g_batch
+    always_ff @(posedge core_clk) begin
+      if (!request) begin
+        event_batch <= batch_ready;
+      end
+    end
+  end else begin : g_single
+    assign event_batch = 1'b0;
+  end
+
   wde_sync #(.WIDTH(1)) u_acknowledge_sync (
     .clk   (core_clk),
     .rst_n (core_clear_n),
diff --git a/rtl/top/wde_top.sv b/rtl/top/wde_top.sv
index 5dbd6e8..8473a1d 100644
--- a/rtl/top/wde_top.sv
+++ b/rtl/top/wde_top.sv
@@ -126,6 +126,7 @@ module wde_top (
   logic             tile_event;
   logic             abort_event;
   logic             drop_event;
+  logic             drop_batch;
   logic             response_event;
   logic             header_event;
   logic             code_event;
@@ -504,7 +505,8 @@ module wde_top (
     .event_in     (tile_sent_q),
     .fab_clk      (fab_clk),
     .fab_clear_n  (fab_clear_n),
-    .event_out    (tile_event)
+    .event_out    (tile_event),
+    .event_batch  ()
   );
 
   wde_event_cross #(.COUNT_BITS(3)) u_abort_event (
@@ -513,16 +515,18 @@ module wde_top (
     .event_in     (ctl_abort),
     .fab_clk      (fab_clk),
     .fab_clear_n  (fab_clear_n),
-    .event_out    (abort_event)
+    .event_out    (abort_event),
+    .event_batch  ()
   );
 
-  wde_event_cross #(.COUNT_BITS(8)) u_drop_event (
+  wde_event_cross #(.COUNT_BITS(8), .BATCH(1'b1)) u_drop_event (
     .core_clk     (core_clk),
     .core_clear_n (core_clear_n),
     .event_in     (score_drop),
     .fab_clk      (fab_clk),
     .fab_clear_n  (fab_clear_n),
-    .event_out    (drop_event)
+    .event_out    (drop_event),
+    .event_batch  (drop_batch)
   );
 
   // Sticky error kinds need no count
@@ -532,7 +536,8 @@ module wde_top (
     .event_in     (event_response),
     .fab_clk      (fab_clk),
     .fab_clear_n  (fab_clear_n),
-    .event_out    (response_event)
+    .event_out    (response_event),
+    .event_batch  ()
   );
 
   wde_event_cross #(.COUNT_BITS(1)) u_header_event (
@@ -541,7 +546,8 @@ module wde_top (
     .event_in     (event_header),
     .fab_clk      (fab_clk),
     .fab_clear_n  (fab_clear_n),
-    .event_out    (header_event)
+    .event_out    (header_event),
+    .event_batch  ()
   );
 
   wde_event_cross #(.COUNT_BITS(1)) u_code_event (
@@ -550,7 +556,8 @@ module wde_top (
     .event_in     (code_error_q),
     .fab_clk      (fab_clk),
     .fab_clear_n  (fab_clear_n),
-    .event_out    (code_event)
+    .event_out    (code_event),
+    .event_batch  ()
   );
 
   wde_event_cross #(.COUNT_BITS(1)) u_request_event (
@@ -559,7 +566,8 @@ module wde_top (
     .event_in     (event_request),
     .fab_clk      (fab_clk),
     .fab_clear_n  (fab_clear_n),
-    .event_out    (request_event)
+    .event_out    (request_event),
+    .event_batch  ()
   );
 
   wde_ahb_regs u_regs (
@@ -585,6 +593,7 @@ module wde_top (
     .tile_event     (tile_event),
     .abort_event    (abort_event),
     .drop_event     (drop_event),
+    .drop_batch     (drop_batch),
     .response_event (response_event),
     .header_event   (header_event),
     .code_event     (code_event),
