Release 1.1: STATUS[3] LIMIT and ID[7:4] revision. Applied by make to the copy in build/eco1.

diff -ru a/rtl/ese_regs.sv b/rtl/ese_regs.sv
--- a/rtl/ese_regs.sv
+++ b/rtl/ese_regs.sv
@@ -39,7 +39,8 @@
   input  logic [3:0]                                   active_batch,
   input  logic                                         batch_valid,
   input  logic [15:0]                                  last_repeats,
-  input  logic [7:0]                                   last_swap
+  input  logic [7:0]                                   last_swap,
+  input  logic                                         limit_hit
 );
 
   localparam logic [4:0] ID = 5'h00;
@@ -50,6 +51,7 @@
   localparam logic [4:0] LAST_REPEATS = 5'h05;
   localparam logic [4:0] LAST_SWAP = 5'h06;
   localparam logic [15:0] ID_VALUE = 16'h5E5E;
+  localparam logic [3:0] REVISION = 4'd1;
 
   // Decode
   logic [4:0] offset;
@@ -88,6 +90,7 @@
   logic irq_enable_q;
   logic done_q;
   logic irq_q;
+  logic limit_q;
   logic [4:0] batch_count_q;
   logic [15:0] repeat_limit_q;
   logic [BATCHES-1:0][SLOTS-1:0][EDGE_BITS-1:0] batch_entry_q;
@@ -100,6 +103,7 @@
       irq_enable_q <= 1'b0;
       done_q <= 1'b0;
       irq_q <= 1'b0;
+      limit_q <= 1'b0;
       batch_count_q <= 5'd1;
       repeat_limit_q <= '0;
       batch_entry_q <= '0;
@@ -112,6 +116,11 @@
       end else if (accept_write && offset == STATUS && wdata[1]) begin
         done_q <= 1'b0;
       end
+      if (start) begin
+        limit_q <= 1'b0;
+      end else if (limit_hit) begin
+        limit_q <= 1'b1;
+      end
       if (accept_write && offset == BATCH_COUNT) begin
         batch_count_q <= wdata[4:0];
       end
@@ -144,9 +153,9 @@
       register_rdata[SLOTS*EDGE_BITS-1:0] = entry_rdata;
     end else begin
       case (offset)
-        ID: register_rdata = {ID_VALUE, 12'd0, 4'(SLOTS)};
+        ID: register_rdata = {ID_VALUE, 8'd0, REVISION, 4'(SLOTS)};
         CTRL: register_rdata[8] = irq_enable_q;
-        STATUS: register_rdata[8:0] = {batch_valid, active_batch, 1'b0, swapping, done_q, busy};
+        STATUS: register_rdata[8:0] = {batch_valid, active_batch, limit_q, swapping, done_q, busy};
         BATCH_COUNT: register_rdata[4:0] = batch_count_q;
         REPEAT_LIMIT: register_rdata[15:0] = repeat_limit_q;
         LAST_REPEATS: register_rdata[15:0] = last_repeats;
diff -ru a/rtl/ese_top.sv b/rtl/ese_top.sv
--- a/rtl/ese_top.sv
+++ b/rtl/ese_top.sv
@@ -180,6 +180,7 @@
   logic [15:0]                                  last_repeats;
   logic [7:0]                                   last_swap;
   logic                                         swap_busy;
+  logic                                         limit_hit;
 
   ese_regs u_regs (
     .clk            (top_clk),
@@ -211,7 +212,8 @@
     .active_batch   (active_batch),
     .batch_valid    (pat_batch_valid),
     .last_repeats   (last_repeats),
-    .last_swap      (last_swap)
+    .last_swap      (last_swap),
+    .limit_hit      (limit_hit)
   );
 
   logic                            swap_read;
@@ -424,6 +426,19 @@
     .rdata     (results_rdata[1])
   );
 
+  // Repeat-limit flag. A result that a swap writes as valid, but neither converged, out
+  // of range nor without compares, comes from a slot that REPEAT_LIMIT stopped.
+  logic [2*TILES-1:0] limited;
+
+  for (genvar word = 0; word < 2 * TILES; word++) begin : g_limited
+    result_t result;
+
+    assign result = unload_data[word / 2][(word % 2) * RESULT_BITS +: RESULT_BITS];
+    assign limited[word] = result.valid && !result.converged && !result.out_of_range && !result.no_compare;
+  end
+
+  assign limit_hit = results_we && |limited;
+
   // Tiles
   ese_tile u_tile_0 (
     .clk            (tile_clk[0]),
