diff --git a/rtl/rtu_skid_buffer.sv b/rtl/rtu_skid_buffer.sv
index c1c5775..21e28b9 100644
--- a/rtl/rtu_skid_buffer.sv
+++ b/rtl/rtu_skid_buffer.sv
@@ -5,11 +5,10 @@ module rtu_skid_buffer (
   input  logic         reset,
   input  logic         rst_n,
   input  logic         scan_en,
-  input  logic         halted,
-  input  logic [127:0] slot_busy,
   input  logic         nret_valid,
   output logic         nret_ready,
   input  logic [6:0]   nret_slot,
+  input  logic         nret_keep,
   input  logic [567:0] nret_data,
   output logic [3:0]   head_rows,
   output logic [6:0]   head_slot,
@@ -20,7 +19,7 @@ module rtu_skid_buffer (
   logic         head_select;
   logic         head_valid;
   logic         spare_valid;
-  logic         head_busy;
+  logic         head_keep;
   logic [3:0]   head_row;
   logic         arrive;
   logic         discard;
@@ -32,6 +31,7 @@ module rtu_skid_buffer (
   logic [1:0]   entry_load;
   logic [1:0]   entry_clock;
   logic [6:0]   entry_slot [2];
+  logic [1:0]   entry_keep;
   logic [567:0] entry_data [2];
 
   // Offer the head of the two entries
@@ -40,15 +40,13 @@ module rtu_skid_buffer (
   assign head_slot = head_select ? entry_slot[1] : entry_slot[0];
   assign head_data = head_select ? entry_data[1] : entry_data[0];
 
-  // Look up the slot of the head
-  // The lookup uses the registered slot, one or more cycles after acceptance, and gives the answer a lookup at
-  // acceptance would give: a slot cannot complete while its node is on the way, and returns for free slots come
-  // only from before a core reset. Those are all taken before the write that ends the halt, and intake can make a
-  // slot busy no earlier than the second edge after that capture, when they have left.
+  // Follow the verdict of the head
+  // The west strip judges each return in the cycle that accepts it, and the verdict lands with the return. A
+  // return that is to be discarded leaves the head without a request, so it never reaches a tile.
   assign arrive = nret_valid & nret_ready & rst_n;
-  assign head_busy = slot_busy[head_slot];
-  assign discard = head_valid & (halted | !head_busy);
-  assign head_request = head_valid & !halted & head_busy;
+  assign head_keep = head_select ? entry_keep[1] : entry_keep[0];
+  assign discard = head_valid & !head_keep;
+  assign head_request = head_valid & head_keep;
 
   // Decode the row of the head
   always_comb begin
@@ -81,10 +79,11 @@ module rtu_skid_buffer (
 
   // Gate the wide registers
   // The spare entry loads whenever it is empty, so the enables come from registers alone, and an entry that
-  // loads without an arrival stays unused.
+  // loads without an arrival stays unused. The verdict loads with the return.
   for (genvar place = 0; place < 2; place++) begin : gen_entry
     logic [6:0]   slot_value;
     logic [567:0] data_value;
+    logic         keep_value;
 
     assign entry_load[place] = !spare_valid & (head_select != 1'(place));
 
@@ -98,10 +97,12 @@ module rtu_skid_buffer (
     always_ff @(posedge entry_clock[place]) begin
       slot_value <= nret_slot;
       data_value <= nret_data;
+      keep_value <= nret_keep;
     end
 
     assign entry_slot[place] = slot_value;
     assign entry_data[place] = data_value;
+    assign entry_keep[place] = keep_value;
   end
 
   // Check that an arrival always finds room
diff --git a/rtl/rtu_west_strip.sv b/rtl/rtu_west_strip.sv
index d21c54d..1c0e647 100644
--- a/rtl/rtu_west_strip.sv
+++ b/rtl/rtu_west_strip.sv
@@ -72,6 +72,10 @@ module rtu_west_strip #(
 
   logic [SLOTS-1:0]    busy;
   logic [127:0]        slot_busy;
+  logic [SLOTS-1:0]    awaited;
+  logic [127:0]        slot_awaited;
+  logic [1:0]          returned;
+  logic [1:0]          return_keep;
   logic [TILES-1:0]    fetch_busy;
   logic [SLOTS-1:0]    root_write;
   logic [SLOTS-1:0]    pending_set;
@@ -231,17 +235,52 @@ module rtu_west_strip #(
     .departed     (departed[1])
   );
 
+  // Keep one bit for each slot whose node request awaits its return
+  // The bit is set when the slot's request transfers on either request port and cleared when a return for the
+  // slot is accepted on either return port. A slot completes only once its last node has come back, so its bit is
+  // clear from before its completion until its next ray's first request transfers. A request that transfers in
+  // the cycle of a return for its slot keeps its bit, because that return cannot be its answer.
+  always_ff @(posedge clk) begin
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      if (reset)
+        awaited[slot] <= 1'b0;
+      else
+        awaited[slot] <= (awaited[slot]
+                          && !(returned[0] && nret0_slot == {3'(slot / TILES), 4'(slot % TILES)})
+                          && !(returned[1] && nret1_slot == {3'(slot / TILES), 4'(slot % TILES)}))
+                         || (departed[0] && nreq0_slot == {3'(slot / TILES), 4'(slot % TILES)})
+                         || (departed[1] && nreq1_slot == {3'(slot / TILES), 4'(slot % TILES)});
+    end
+  end
+
+  always_comb begin
+    slot_awaited = '0;
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      slot_awaited[{3'(slot / TILES), 4'(slot % TILES)}] = awaited[slot];
+    end
+  end
+
+  // Judge each return in the cycle that accepts it
+  // A return is kept only for a slot whose bit is set, and only while the core is not halted, so a return for a
+  // free slot, one for a slot that has no request out, and one that arrives during the halt after a core reset
+  // are all discarded. When both ports take a return for one slot in one cycle, at most one can be the slot's
+  // node, so port 1's is discarded. The verdict goes into the skid entry with the return, and the wide data
+  // path does not see it.
+  assign returned[0] = nret0_valid && nret0_ready && rst_n;
+  assign returned[1] = nret1_valid && nret1_ready && rst_n;
+  assign return_keep[0] = !halted && slot_awaited[nret0_slot];
+  assign return_keep[1] = !halted && slot_awaited[nret1_slot] && !(returned[0] && nret0_slot == nret1_slot);
+
   // Take node returns
   rtu_skid_buffer u_skid_buffer0 (
     .clk          (clk),
     .reset        (reset),
     .rst_n        (rst_n),
     .scan_en      (scan_en),
-    .halted       (halted),
-    .slot_busy    (slot_busy),
     .nret_valid   (nret0_valid),
     .nret_ready   (nret0_ready),
     .nret_slot    (nret0_slot),
+    .nret_keep    (return_keep[0]),
     .nret_data    (nret0_data[567:0]),
     .head_rows    (node_rows[0]),
     .head_slot    (node_slot[0]),
@@ -254,11 +293,10 @@ module rtu_west_strip #(
     .reset        (reset),
     .rst_n        (rst_n),
     .scan_en      (scan_en),
-    .halted       (halted),
-    .slot_busy    (slot_busy),
     .nret_valid   (nret1_valid),
     .nret_ready   (nret1_ready),
     .nret_slot    (nret1_slot),
+    .nret_keep    (return_keep[1]),
     .nret_data    (nret1_data[567:0]),
     .head_rows    (node_rows[1]),
     .head_slot    (node_slot[1]),
