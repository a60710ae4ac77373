diff --git a/rtl/rtu_skid_buffer.sv b/rtl/rtu_skid_buffer.sv
index c1c5775..462327b 100644
--- a/rtl/rtu_skid_buffer.sv
+++ b/rtl/rtu_skid_buffer.sv
@@ -6,7 +6,6 @@ module rtu_skid_buffer (
   input  logic         rst_n,
   input  logic         scan_en,
   input  logic         halted,
-  input  logic [127:0] slot_busy,
   input  logic         nret_valid,
   output logic         nret_ready,
   input  logic [6:0]   nret_slot,
@@ -14,13 +13,17 @@ module rtu_skid_buffer (
   output logic [3:0]   head_rows,
   output logic [6:0]   head_slot,
   output logic [567:0] head_data,
-  input  logic         head_taken
+  input  logic         head_taken,
+  output logic         arrived,
+  output logic [6:0]   arrived_slot,
+  input  logic         verdict
 );
 
   logic         head_select;
   logic         head_valid;
   logic         spare_valid;
-  logic         head_busy;
+  logic         head_keep;
+  logic         arrival_place;
   logic [3:0]   head_row;
   logic         arrive;
   logic         discard;
@@ -32,6 +35,7 @@ module rtu_skid_buffer (
   logic [1:0]   entry_load;
   logic [1:0]   entry_clock;
   logic [6:0]   entry_slot [2];
+  logic [1:0]   entry_keep;
   logic [567:0] entry_data [2];
 
   // Offer the head of the two entries
@@ -40,15 +44,23 @@ module rtu_skid_buffer (
   assign head_slot = head_select ? entry_slot[1] : entry_slot[0];
   assign head_data = head_select ? entry_data[1] : entry_data[0];
 
-  // Look up the slot of the head
-  // The lookup uses the registered slot, one or more cycles after acceptance, and gives the answer a lookup at
-  // acceptance would give: a slot cannot complete while its node is on the way, and returns for free slots come
-  // only from before a core reset. Those are all taken before the write that ends the halt, and intake can make a
-  // slot busy no earlier than the second edge after that capture, when they have left.
+  // Offer the last arrival for judgement
+  // A return is judged in the cycle after its acceptance, from the slot in its entry, which is the entry that
+  // was not the head at acceptance.
   assign arrive = nret_valid & nret_ready & rst_n;
-  assign head_busy = slot_busy[head_slot];
-  assign discard = head_valid & (halted | !head_busy);
-  assign head_request = head_valid & !halted & head_busy;
+  assign arrived_slot = arrival_place ? entry_slot[1] : entry_slot[0];
+
+  always_ff @(posedge clk) begin
+    arrived <= arrive;
+    arrival_place <= !head_select;
+  end
+
+  // Follow the verdict of the head
+  // A return that went straight to the head leaves the spare entry empty. It takes the verdict directly, because
+  // its entry's verdict loads only at the next edge.
+  assign head_keep = (arrived & !spare_valid) ? verdict : entry_keep[head_select];
+  assign discard = head_valid & (halted | !head_keep);
+  assign head_request = head_valid & !halted & head_keep;
 
   // Decode the row of the head
   always_comb begin
@@ -85,6 +97,7 @@ module rtu_skid_buffer (
   for (genvar place = 0; place < 2; place++) begin : gen_entry
     logic [6:0]   slot_value;
     logic [567:0] data_value;
+    logic         keep_value;
 
     assign entry_load[place] = !spare_valid & (head_select != 1'(place));
 
@@ -100,8 +113,17 @@ module rtu_skid_buffer (
       data_value <= nret_data;
     end
 
+    // Load the verdict a cycle after the return
+    // The verdict is clocked by clk, not by the entry's gated clock, because the gated clock is later than the
+    // awaited map's flops that launch into it.
+    always_ff @(posedge clk) begin
+      if (arrived && arrival_place == 1'(place))
+        keep_value <= verdict;
+    end
+
     assign entry_slot[place] = slot_value;
     assign entry_data[place] = data_value;
+    assign entry_keep[place] = keep_value;
   end
 
   // Check that an arrival always finds room
diff --git a/rtl/rtu_west_strip.sv b/rtl/rtu_west_strip.sv
index d21c54d..34270c5 100644
--- a/rtl/rtu_west_strip.sv
+++ b/rtl/rtu_west_strip.sv
@@ -72,6 +72,13 @@ module rtu_west_strip #(
 
   logic [SLOTS-1:0]    busy;
   logic [127:0]        slot_busy;
+  logic [SLOTS-1:0]    awaited;
+  logic [127:0]        slot_awaited;
+  logic [1:0]          sent;
+  logic [1:0][6:0]     sent_slot;
+  logic [1:0]          arrived;
+  logic [1:0][6:0]     arrived_slot;
+  logic [1:0]          verdict;
   logic [TILES-1:0]    fetch_busy;
   logic [SLOTS-1:0]    root_write;
   logic [SLOTS-1:0]    pending_set;
@@ -231,6 +238,51 @@ module rtu_west_strip #(
     .departed     (departed[1])
   );
 
+  // Register the request transfers
+  // A one-cycle core reset lets a request transfer at its second edge, so the register is cleared in reset to
+  // keep that transfer out of the map that the reset clears.
+  always_ff @(posedge clk) begin
+    if (reset)
+      sent <= 2'b00;
+    else
+      sent <= departed;
+  end
+
+  always_ff @(posedge clk) begin
+    sent_slot[0] <= nreq0_slot;
+    sent_slot[1] <= nreq1_slot;
+  end
+
+  // Keep one bit for each slot whose node request awaits its return
+  // Both updates come from registers and land one edge late, so in the cycle after a return's acceptance at
+  // edge E the map reads as it stood at E. The set wins, because a request that leaves in the cycle of a return
+  // for its slot is still unanswered.
+  always_ff @(posedge clk) begin
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      if (reset)
+        awaited[slot] <= 1'b0;
+      else
+        awaited[slot] <= (awaited[slot]
+                          && !(arrived[0] && arrived_slot[0] == {3'(slot / TILES), 4'(slot % TILES)})
+                          && !(arrived[1] && arrived_slot[1] == {3'(slot / TILES), 4'(slot % TILES)}))
+                         || (sent[0] && sent_slot[0] == {3'(slot / TILES), 4'(slot % TILES)})
+                         || (sent[1] && sent_slot[1] == {3'(slot / TILES), 4'(slot % TILES)});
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
+  // Judge each return in the cycle after its acceptance
+  // A return is kept only when its slot has a request out. Port 0 is judged first, and a return on port 1 for the
+  // slot that port 0 took at the same edge is discarded, because at most one of them answers the request.
+  assign verdict[0] = slot_awaited[arrived_slot[0]];
+  assign verdict[1] = slot_awaited[arrived_slot[1]] && !(arrived[0] && arrived_slot[0] == arrived_slot[1]);
+
   // Take node returns
   rtu_skid_buffer u_skid_buffer0 (
     .clk          (clk),
@@ -238,7 +290,6 @@ module rtu_west_strip #(
     .rst_n        (rst_n),
     .scan_en      (scan_en),
     .halted       (halted),
-    .slot_busy    (slot_busy),
     .nret_valid   (nret0_valid),
     .nret_ready   (nret0_ready),
     .nret_slot    (nret0_slot),
@@ -246,7 +297,10 @@ module rtu_west_strip #(
     .head_rows    (node_rows[0]),
     .head_slot    (node_slot[0]),
     .head_data    (node_data[0]),
-    .head_taken   (node_taken[0])
+    .head_taken   (node_taken[0]),
+    .arrived      (arrived[0]),
+    .arrived_slot (arrived_slot[0]),
+    .verdict      (verdict[0])
   );
 
   rtu_skid_buffer u_skid_buffer1 (
@@ -255,7 +309,6 @@ module rtu_west_strip #(
     .rst_n        (rst_n),
     .scan_en      (scan_en),
     .halted       (halted),
-    .slot_busy    (slot_busy),
     .nret_valid   (nret1_valid),
     .nret_ready   (nret1_ready),
     .nret_slot    (nret1_slot),
@@ -263,7 +316,10 @@ module rtu_west_strip #(
     .head_rows    (node_rows[1]),
     .head_slot    (node_slot[1]),
     .head_data    (node_data[1]),
-    .head_taken   (node_taken[1])
+    .head_taken   (node_taken[1]),
+    .arrived      (arrived[1]),
+    .arrived_slot (arrived_slot[1]),
+    .verdict      (verdict[1])
   );
 
   // Drive the row buses
