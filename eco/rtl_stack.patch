diff --git a/rtl/rtu_stack_ctrl.sv b/rtl/rtu_stack_ctrl.sv
index fe83b57..a41b108 100644
--- a/rtl/rtu_stack_ctrl.sv
+++ b/rtl/rtu_stack_ctrl.sv
@@ -61,7 +61,7 @@ module rtu_stack_ctrl
 
   localparam int SLOTS = 8;
   localparam logic [3:0] TILE_ID = 4'(TILE);
-  localparam logic [5:0] PUSH_LIMIT = 6'd31;
+  localparam logic [5:0] PUSH_LIMIT = 6'd32;
 
   localparam logic [2:0] STATE_FREE = 3'd0;
   localparam logic [2:0] STATE_FETCHING = 3'd1;
@@ -114,6 +114,7 @@ module rtu_stack_ctrl
   logic        push_write;
   logic        push_drop;
   logic        leaf_visit;
+  logic        visit_write;
   logic        node_visit;
   logic        result_pop;
   logic        stack_write;
@@ -141,12 +142,25 @@ module rtu_stack_ctrl
   logic [2:0]             pop_slot;
   logic [18:0]            pop_tmax;
 
+  // Held leaf visits
+  logic [SLOTS-1:0]       held_load;
+  logic [SLOTS-1:0]       held_valid;
+  logic [SLOTS-1:0]       held_clk;
+  logic [SLOTS-1:0][31:0] held_reference;
+  logic [SLOTS-1:0][18:0] held_distance;
+  logic                   serve_valid;
+  logic [31:0]            served_reference;
+  logic [18:0]            served_distance;
+  logic                   served_culled;
+
   // Pop outcome
   logic [31:0] popped_reference;
   logic [18:0] popped_distance;
   logic        popped_leaf;
   logic        popped_culled;
   logic        pop_to_leaf;
+  logic [31:0] leaf_reference;
+  logic [18:0] leaf_distance;
   logic        pop_to_node;
   logic        pop_to_fetch;
   logic        pop_replay;
@@ -220,6 +234,7 @@ module rtu_stack_ctrl
   assign push_write = result_valid && result_kind == RESULT_PUSH && push_fits;
   assign push_drop = result_valid && result_kind == RESULT_PUSH && !push_fits;
   assign leaf_visit = result_valid && result_kind == RESULT_VISIT && result_leaf;
+  assign visit_write = leaf_visit && push_fits;
   assign node_visit = result_valid && result_kind == RESULT_VISIT && !result_leaf;
   assign result_pop = result_valid && result_kind == RESULT_POP;
   assign stack_write = result_valid && (result_kind == RESULT_PUSH || (result_kind == RESULT_VISIT && result_leaf));
@@ -307,6 +322,39 @@ module rtu_stack_ctrl
     pop_select <= pop_grant;
   end
 
+  // Hold a leaf visit that meets a full stack
+  // A slot only pops after its leaf visit, so it holds at most one, and its next pop grant serves the visit instead
+  // of reading an entry. Its stack stays full until then, which keeps its completion back.
+  always_comb begin
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      held_load[slot] = leaf_visit && !push_fits && result_slot == 3'(slot);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      held_valid <= '0;
+      serve_valid <= 1'b0;
+    end else begin
+      held_valid <= held_load | (held_valid & ~(pop_grant & {SLOTS{pop_issue}}));
+      serve_valid <= pop_issue && |(pop_grant & held_valid);
+    end
+  end
+
+  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_held
+    rtu_clock_gate gate (
+      .clk        (clk),
+      .enable     (held_load[slot]),
+      .test_enable(scan_en),
+      .gated_clk  (held_clk[slot])
+    );
+
+    always_ff @(posedge held_clk[slot]) begin
+      held_reference[slot] <= result_reference;
+      held_distance[slot] <= result_distance;
+    end
+  end
+
   // Mark the slots with a pop in flight, read or retiring
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -317,7 +365,8 @@ module rtu_stack_ctrl
   end
 
   // Drive the stack memory, pushes first
-  assign ram_write = push_write || leaf_visit;
+  // A serve also reads the slot's top entry and drops it, which keeps the hold flags off the enable path.
+  assign ram_write = push_write || visit_write;
   assign ram_enable = ram_write || pop_issue;
   assign ram_address = stack_write ? {result_slot, result_pointer[4:0]} : pop_address;
   assign ram_write_data = {12'd0, result_leaf, result_distance, result_reference};
@@ -334,18 +383,32 @@ module rtu_stack_ctrl
     end
   end
 
+  // Select the served visit
+  always_comb begin
+    served_reference = '0;
+    served_distance = '0;
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      served_reference = served_reference | (held_reference[slot] & {32{pop_select[slot]}});
+      served_distance = served_distance | (held_distance[slot] & {19{pop_select[slot]}});
+    end
+  end
+
+  assign served_culled = order_key(served_distance) > order_key(pop_tmax);
+
   // Judge the popped entry
   assign popped_reference = ram_read_data[31:0];
   assign popped_distance = ram_read_data[50:32];
   assign popped_leaf = ram_read_data[51];
   assign popped_culled = order_key(popped_distance) > order_key(pop_tmax);
-  assign pop_to_leaf = pop_valid && !popped_culled && popped_leaf;
-  assign pop_to_node = pop_valid && !popped_culled && !popped_leaf;
+  assign pop_to_leaf = pop_valid && (serve_valid ? !served_culled : !popped_culled && popped_leaf);
+  assign pop_to_node = pop_valid && !serve_valid && !popped_culled && !popped_leaf;
+  assign leaf_reference = serve_valid ? served_reference : popped_reference;
+  assign leaf_distance = serve_valid ? served_distance : popped_distance;
 
   // A tile visit owns the fetch channel, so a popped node entry that meets one stays on the stack and is read again.
   assign pop_replay = pop_to_node && node_visit;
   assign pop_to_fetch = pop_to_node && !node_visit;
-  assign pop_commit = pop_valid && !pop_replay;
+  assign pop_commit = pop_valid && !serve_valid && !pop_replay;
 
   // Apply the outcome to the slot a cycle later, which keeps the per-slot logic off the memory path.
   always_ff @(posedge clk) begin
@@ -419,8 +482,8 @@ module rtu_stack_ctrl
       offer_time <= attribute_time[1];
     end else if (offer_from_pop) begin
       offer_slot <= pop_slot;
-      offer_reference <= popped_reference;
-      offer_distance <= popped_distance;
+      offer_reference <= leaf_reference;
+      offer_distance <= leaf_distance;
       offer_tag <= attribute_tag[0];
       offer_time <= attribute_time[0];
     end
@@ -429,8 +492,8 @@ module rtu_stack_ctrl
   always_ff @(posedge clk) begin
     if (backing_load) begin
       backing_slot <= pop_slot;
-      backing_reference <= popped_reference;
-      backing_distance <= popped_distance;
+      backing_reference <= leaf_reference;
+      backing_distance <= leaf_distance;
     end
   end
 
@@ -505,7 +568,7 @@ module rtu_stack_ctrl
 
       // Apply the tile result
       if (result_slot == 3'(slot)) begin
-        if (push_write || leaf_visit) begin
+        if (push_write || visit_write) begin
           pointer_next[slot] = pointer[slot] + 6'd1;
           filled_next[slot] = 1'b1;
           top_next[slot] = pointer[slot][4:0];
