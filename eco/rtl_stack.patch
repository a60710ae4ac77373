diff --git a/rtl/rtu_stack_ctrl.sv b/rtl/rtu_stack_ctrl.sv
index fe83b57..41fb44f 100644
--- a/rtl/rtu_stack_ctrl.sv
+++ b/rtl/rtu_stack_ctrl.sv
@@ -61,7 +61,7 @@ module rtu_stack_ctrl
 
   localparam int SLOTS = 8;
   localparam logic [3:0] TILE_ID = 4'(TILE);
-  localparam logic [5:0] PUSH_LIMIT = 6'd31;
+  localparam logic [5:0] PUSH_LIMIT = 6'd32;
 
   localparam logic [2:0] STATE_FREE = 3'd0;
   localparam logic [2:0] STATE_FETCHING = 3'd1;
@@ -114,6 +114,8 @@ module rtu_stack_ctrl
   logic        push_write;
   logic        push_drop;
   logic        leaf_visit;
+  logic        visit_write;
+  logic        visit_replace;
   logic        node_visit;
   logic        result_pop;
   logic        stack_write;
@@ -171,6 +173,17 @@ module rtu_stack_ctrl
   logic [31:0] backing_reference;
   logic [18:0] backing_distance;
 
+  // Leaf visit on a full stack
+  logic        bypass_room;
+  logic        bypass_load;
+  logic        bypass_serve;
+  logic        bypass_culled;
+  logic        bypass_to_leaf;
+  logic        bypass_valid;
+  logic        bypass_clk;
+  logic [31:0] bypass_reference;
+  logic [18:0] bypass_distance;
+
   // Completion
   logic [SLOTS-1:0] complete_request;
   logic [SLOTS-1:0] complete_grant;
@@ -220,6 +233,7 @@ module rtu_stack_ctrl
   assign push_write = result_valid && result_kind == RESULT_PUSH && push_fits;
   assign push_drop = result_valid && result_kind == RESULT_PUSH && !push_fits;
   assign leaf_visit = result_valid && result_kind == RESULT_VISIT && result_leaf;
+  assign visit_write = leaf_visit && push_fits;
   assign node_visit = result_valid && result_kind == RESULT_VISIT && !result_leaf;
   assign result_pop = result_valid && result_kind == RESULT_POP;
   assign stack_write = result_valid && (result_kind == RESULT_PUSH || (result_kind == RESULT_VISIT && result_leaf));
@@ -275,7 +289,7 @@ module rtu_stack_ctrl
 
   // Issue when the port and a credit are free
   assign pop_credit = leaf_held == 2'd0 || (leaf_held == 2'd1 && !pop_valid);
-  assign pop_issue = !stack_write && pop_credit && pop_any;
+  assign pop_issue = !stack_write && pop_credit && pop_any && !bypass_valid;
 
   rtu_prefix_scan #(
     .WIDTH (SLOTS)
@@ -303,8 +317,15 @@ module rtu_stack_ctrl
     end
   end
 
+  // Hold the bypassed visit's slot as the pop choice until it is served, which selects its t-max and tag
   always_ff @(posedge clk) begin
-    pop_select <= pop_grant;
+    if (bypass_load) begin
+      for (int slot = 0; slot < SLOTS; slot++) begin
+        pop_select[slot] <= result_slot == 3'(slot);
+      end
+    end else if (!bypass_valid) begin
+      pop_select <= pop_grant;
+    end
   end
 
   // Mark the slots with a pop in flight, read or retiring
@@ -317,9 +338,10 @@ module rtu_stack_ctrl
   end
 
   // Drive the stack memory, pushes first
-  assign ram_write = push_write || leaf_visit;
+  // A replacing visit meets a full stack, whose pointer reads 32, and overwrites its top entry 31.
+  assign ram_write = push_write || visit_write || visit_replace;
   assign ram_enable = ram_write || pop_issue;
-  assign ram_address = stack_write ? {result_slot, result_pointer[4:0]} : pop_address;
+  assign ram_address = stack_write ? {result_slot, result_pointer[4:0] | {5{result_pointer[5]}}} : pop_address;
   assign ram_write_data = {12'd0, result_leaf, result_distance, result_reference};
 
   // Select the popped slot's t-max copy
@@ -352,7 +374,7 @@ module rtu_stack_ctrl
     if (reset) begin
       retire_valid <= 1'b0;
     end else begin
-      retire_valid <= pop_valid;
+      retire_valid <= pop_valid || bypass_serve;
     end
   end
 
@@ -360,7 +382,7 @@ module rtu_stack_ctrl
     retire_select <= pop_select;
     retire_commit <= pop_commit;
     retire_fetch <= pop_to_fetch;
-    retire_leaf <= pop_to_leaf;
+    retire_leaf <= pop_to_leaf || bypass_to_leaf;
   end
 
   // Next-fetch channel
@@ -388,10 +410,43 @@ module rtu_stack_ctrl
     if (reset) begin
       leaf_held <= 2'd0;
     end else begin
-      leaf_held <= leaf_held + 2'(pop_to_leaf) - 2'(return_hit[0]) - 2'(return_hit[1]);
+      leaf_held <= leaf_held + 2'(pop_to_leaf || bypass_to_leaf) - 2'(return_hit[0]) - 2'(return_hit[1]);
     end
   end
 
+  // Keep a leaf visit that meets a full stack
+  // The visit takes the register when it is free or served in this cycle, and otherwise overwrites the top entry
+  // and sets the overflow flag. No pop issues in the visit's own cycle, which counts as a stack write, nor while the
+  // register is full, so the visit leaves before every entry of its slot. It is served only when no leaf is held,
+  // which leaves the offer open and the backing register empty.
+  assign bypass_room = !bypass_valid || bypass_serve;
+  assign bypass_load = leaf_visit && !push_fits && bypass_room;
+  assign visit_replace = leaf_visit && !push_fits && !bypass_room;
+  assign bypass_serve = bypass_valid && leaf_held == 2'd0;
+  assign bypass_culled = order_key(bypass_distance) > order_key(pop_tmax);
+  assign bypass_to_leaf = bypass_serve && !bypass_culled;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      bypass_valid <= 1'b0;
+    end else begin
+      bypass_valid <= bypass_load || (bypass_valid && !bypass_serve);
+    end
+  end
+
+  // Clock the register only when it loads
+  rtu_clock_gate u_bypass_gate (
+    .clk        (clk),
+    .enable     (bypass_load),
+    .test_enable(scan_en),
+    .gated_clk  (bypass_clk)
+  );
+
+  always_ff @(posedge bypass_clk) begin
+    bypass_reference <= result_reference;
+    bypass_distance <= result_distance;
+  end
+
   // Move leaves through offer and backing
   assign offer_open = !offer_valid || offer_taken;
   assign offer_from_backing = offer_open && backing_valid;
@@ -403,7 +458,7 @@ module rtu_stack_ctrl
       offer_valid <= 1'b0;
       backing_valid <= 1'b0;
     end else if (offer_open) begin
-      offer_valid <= backing_valid || pop_to_leaf;
+      offer_valid <= backing_valid || pop_to_leaf || bypass_to_leaf;
       backing_valid <= backing_valid && pop_to_leaf;
     end else begin
       backing_valid <= backing_valid || pop_to_leaf;
@@ -419,8 +474,8 @@ module rtu_stack_ctrl
       offer_time <= attribute_time[1];
     end else if (offer_from_pop) begin
       offer_slot <= pop_slot;
-      offer_reference <= popped_reference;
-      offer_distance <= popped_distance;
+      offer_reference <= bypass_serve ? bypass_reference : popped_reference;
+      offer_distance <= bypass_serve ? bypass_distance : popped_distance;
       offer_tag <= attribute_tag[0];
       offer_time <= attribute_time[0];
     end
@@ -505,12 +560,12 @@ module rtu_stack_ctrl
 
       // Apply the tile result
       if (result_slot == 3'(slot)) begin
-        if (push_write || leaf_visit) begin
+        if (push_write || visit_write) begin
           pointer_next[slot] = pointer[slot] + 6'd1;
           filled_next[slot] = 1'b1;
           top_next[slot] = pointer[slot][4:0];
         end
-        if (push_drop) begin
+        if (push_drop || visit_replace) begin
           overflow_next[slot] = 1'b1;
         end
         if (push_write || push_drop) begin
