diff --git a/rtl/rtu.sv b/rtl/rtu.sv
index ff2ea10..c06ebdb 100644
--- a/rtl/rtu.sv
+++ b/rtl/rtu.sv
@@ -65,6 +65,8 @@ module rtu #(
   logic                    stat_done;
   logic [1:0]              stat_node_accepted;
   logic                    stat_overflow;
+  logic                    stat_east_stall;
+  logic [31:0]             status_east_stalls;
   logic [3:0]              row_valid;
   logic [3:0][1:0]         row_column;
   logic [3:0]              row_kind;
@@ -114,7 +116,10 @@ module rtu #(
     .halted(halted),
     .stat_done(stat_done),
     .stat_node_accepted(stat_node_accepted),
-    .stat_overflow(stat_overflow)
+    .stat_overflow(stat_overflow),
+    .stat_east_stall(stat_east_stall),
+    .scan_en(scan_en),
+    .status_east_stalls(status_east_stalls)
   );
 
   // Configuration ring
@@ -131,7 +136,9 @@ module rtu #(
     .refresh(refresh),
     .status_req(status_req),
     .status_data(status_data),
-    .status_ack(status_ack)
+    .status_ack(status_ack),
+    .status_east_stalls(status_east_stalls),
+    .scan_en(scan_en)
   );
 
   // Intake, fetch and row buses
@@ -246,6 +253,7 @@ module rtu #(
     .free_slot(free_slot),
     .stat_done(stat_done),
     .stat_overflow(stat_overflow),
+    .stat_east_stall(stat_east_stall),
     .leaf0_valid(leaf0_valid),
     .leaf0_ready(leaf0_ready),
     .leaf0_data(leaf0_data),
diff --git a/rtl/rtu_core_ctrl.sv b/rtl/rtu_core_ctrl.sv
index 63148e6..934d07e 100644
--- a/rtl/rtu_core_ctrl.sv
+++ b/rtl/rtu_core_ctrl.sv
@@ -18,7 +18,10 @@ module rtu_core_ctrl (
   output logic        halted,
   input  logic        stat_done,
   input  logic [1:0]  stat_node_accepted,
-  input  logic        stat_overflow
+  input  logic        stat_overflow,
+  input  logic        stat_east_stall,
+  input  logic        scan_en,
+  output logic [31:0] status_east_stalls
 );
 
   logic        cfg_req_sync;
@@ -34,6 +37,10 @@ module rtu_core_ctrl (
   logic        done_q;
   logic [1:0]  node_accepted_q;
   logic        overflow_q;
+  logic        east_stall_q;
+  logic        east_stalls_clk;
+  logic [31:0] east_stalls;
+  logic        status_stalls_clk;
 
   // Register the core reset
   always_ff @(posedge clk) begin
@@ -138,6 +145,16 @@ module rtu_core_ctrl (
     end
   end
 
+  // Register the stall flag from the east edge
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      east_stall_q <= 1'b0;
+    end
+    else begin
+      east_stall_q <= stat_east_stall;
+    end
+  end
+
   // Step a count by one
   // A bit flips when the step is set and every bit below it is set, so each carry is an AND tree, not a ripple.
   function automatic logic [31:0] count_up(input logic [31:0] count, input logic step);
@@ -163,6 +180,24 @@ module rtu_core_ctrl (
     end
   end
 
+  // Count stalled cycles
+  // The count's clock runs only in a cycle that steps or clears it.
+  rtu_clock_gate u_east_stalls_gate (
+    .clk(clk),
+    .enable(reset || east_stall_q),
+    .test_enable(scan_en),
+    .gated_clk(east_stalls_clk)
+  );
+
+  always_ff @(posedge east_stalls_clk) begin
+    if (reset) begin
+      east_stalls <= 32'd0;
+    end
+    else begin
+      east_stalls <= count_up(east_stalls, 1'b1);
+    end
+  end
+
   // Wait 64 cycles after a core reset before the first status word
   // The ring can still see the request that the reset dropped for up to three ring_clk cycles and take the word,
   // so the word must not change before then.
@@ -198,4 +233,16 @@ module rtu_core_ctrl (
     end
   end
 
+  // Sample the stall count with the rest of the status word
+  rtu_clock_gate u_status_stalls_gate (
+    .clk(clk),
+    .enable(!reset && status_sample),
+    .test_enable(scan_en),
+    .gated_clk(status_stalls_clk)
+  );
+
+  always_ff @(posedge status_stalls_clk) begin
+    status_east_stalls <= east_stalls;
+  end
+
 endmodule
diff --git a/rtl/rtu_east_strip.sv b/rtl/rtu_east_strip.sv
index 4a92008..96c9d47 100644
--- a/rtl/rtu_east_strip.sv
+++ b/rtl/rtu_east_strip.sv
@@ -33,6 +33,7 @@ module rtu_east_strip #(
   output logic [6:0]             free_slot,
   output logic                   stat_done,
   output logic                   stat_overflow,
+  output logic                   stat_east_stall,
 
   // Leaf candidate ports
   output logic                   leaf0_valid,
@@ -97,6 +98,15 @@ module rtu_east_strip #(
     upd_tmax_q <= upd_tmax;
   end
 
+  // Flag a cycle in which an east port holds its valid against a low ready
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      stat_east_stall <= 1'b0;
+    end else begin
+      stat_east_stall <= (leaf0_valid && !leaf0_ready) || (leaf1_valid && !leaf1_ready) || (done_valid && !done_ready);
+    end
+  end
+
   // Stack controller and memory per tile
   for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
     logic        ram_enable;
diff --git a/rtl/rtu_ring.sv b/rtl/rtu_ring.sv
index f9d6cbf..a9a8d7f 100644
--- a/rtl/rtu_ring.sv
+++ b/rtl/rtu_ring.sv
@@ -13,7 +13,9 @@ module rtu_ring (
   input  logic        refresh,
   input  logic        status_req,
   input  logic [97:0] status_data,
-  output logic        status_ack
+  output logic        status_ack,
+  input  logic [31:0] status_east_stalls,
+  input  logic        scan_en
 );
 
   localparam logic [6:0] REGISTER_ID = 7'd0;
@@ -23,7 +25,8 @@ module rtu_ring (
   localparam logic [6:0] REGISTER_RAYS_DONE = 7'd4;
   localparam logic [6:0] REGISTER_NODES = 7'd5;
   localparam logic [6:0] REGISTER_OVERFLOWS = 7'd6;
-  localparam logic [31:0] BLOCK_ID = 32'h52540001;
+  localparam logic [6:0] REGISTER_EAST_STALLS = 7'd7;
+  localparam logic [31:0] BLOCK_ID = 32'h52540002;
 
   logic        ring_reset;
   logic [2:0]  byte_index;
@@ -45,6 +48,8 @@ module rtu_ring (
   logic [31:0] rays_done;
   logic [31:0] nodes;
   logic [31:0] overflows;
+  logic [31:0] east_stalls;
+  logic        east_stalls_clk;
   logic        cfg_ack_sync;
   logic        refresh_sync;
   logic        config_pending;
@@ -117,6 +122,7 @@ module rtu_ring (
       REGISTER_RAYS_DONE: read_word = rays_done;
       REGISTER_NODES: read_word = nodes;
       REGISTER_OVERFLOWS: read_word = overflows;
+      REGISTER_EAST_STALLS: read_word = east_stalls;
       default: read_word = 32'd0;
     endcase
   end
@@ -269,4 +275,22 @@ module rtu_ring (
     end
   end
 
+  // Take the stall count with the rest of the status word
+  // Its clock runs only while the synchronized request is up or the ring is in reset.
+  rtu_clock_gate u_east_stalls_gate (
+    .clk(ring_clk),
+    .enable(ring_reset || status_req_sync),
+    .test_enable(scan_en),
+    .gated_clk(east_stalls_clk)
+  );
+
+  always_ff @(posedge east_stalls_clk) begin
+    if (ring_reset) begin
+      east_stalls <= 32'd0;
+    end
+    else begin
+      east_stalls <= status_east_stalls;
+    end
+  end
+
 endmodule
