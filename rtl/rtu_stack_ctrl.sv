// Traversal stack controller
module rtu_stack_ctrl
  import rtu_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // New rays and distance updates
  input  logic            init_valid,
  input  logic [6:0]      init_slot,
  input  logic [15:0]     init_tag,
  input  logic [15:0]     init_time,
  input  logic [18:0]     init_tmax,
  input  logic            upd_valid,
  input  logic [6:0]      upd_slot,
  input  logic [18:0]     upd_tmax,

  // Tile results
  input  logic            res_valid,
  input  logic [1:0]      res_kind,
  input  logic [2:0]      res_slot,
  input  logic            res_leaf,
  input  logic [31:0]     res_ref,
  input  logic [18:0]     res_dist,

  // Next fetch
  output logic            fetch_valid,
  output logic [2:0]      fetch_slot,
  output logic [31:0]     fetch_addr,

  // Stack memory
  output logic            ram_enable,
  output logic            ram_write,
  output logic [7:0]      ram_address,
  output logic [63:0]     ram_write_data,
  input  logic [63:0]     ram_read_data,

  // Leaf offer and credit returns
  output logic            offer_valid,
  output logic [2:0]      offer_slot,
  output logic [31:0]     offer_reference,
  output logic [18:0]     offer_distance,
  output logic [15:0]     offer_tag,
  output logic [15:0]     offer_time,
  input  logic            offer_taken,
  input  logic [1:0]      return_valid,
  input  logic [1:0][6:0] return_slot,

  // Completion and release
  output logic            complete_valid,
  output logic [2:0]      complete_slot,
  output logic            complete_overflow,
  output logic [15:0]     complete_tag,
  input  logic            complete_taken,
  input  logic            free_valid,
  input  logic [6:0]      free_slot
);

  localparam int SLOTS = 8;
  localparam logic [3:0] TILE_ID = 4'(TILE);
  localparam logic [5:0] PUSH_LIMIT = 6'd31;

  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_FETCHING = 3'd1;
  localparam logic [2:0] STATE_TESTING = 3'd2;
  localparam logic [2:0] STATE_POPPING = 3'd3;
  localparam logic [2:0] STATE_COMPLETING = 3'd4;

  // Map R19 onto an unsigned order
  function automatic logic [18:0] order_key(input logic [18:0] value);
    if (value[18]) begin
      order_key = {1'b0, ~value[17:0]};
    end else begin
      order_key = {1'b1, value[17:0]};
    end
  endfunction

  // Slot state
  logic [SLOTS-1:0][2:0]  state;
  logic [SLOTS-1:0][5:0]  pointer;
  logic [SLOTS-1:0]       overflow;
  logic [SLOTS-1:0][1:0]  leaf_count;
  logic [SLOTS-1:0][18:0] tmax;
  logic [SLOTS-1:0]       popping;
  logic [SLOTS-1:0]       filled;
  logic [SLOTS-1:0][4:0]  top_index;
  logic [SLOTS-1:0][2:0]  state_next;
  logic [SLOTS-1:0][5:0]  pointer_next;
  logic [SLOTS-1:0]       overflow_next;
  logic [SLOTS-1:0][1:0]  leaf_count_next;
  logic [SLOTS-1:0][18:0] tmax_next;
  logic [SLOTS-1:0]       filled_next;
  logic [SLOTS-1:0][4:0]  top_next;

  // Local distance update
  logic        update_hit;
  logic [2:0]  update_index;
  logic [18:0] update_tmax;

  // Result register
  logic        result_valid;
  logic [1:0]  result_kind;
  logic [2:0]  result_slot;
  logic        result_leaf;
  logic [31:0] result_reference;
  logic [18:0] result_distance;

  // Result decode
  logic [5:0]  result_pointer;
  logic        push_fits;
  logic        push_write;
  logic        push_drop;
  logic        leaf_visit;
  logic        node_visit;
  logic        result_pop;
  logic        stack_write;

  // Pop engine
  logic [SLOTS-1:0]       pop_blocked;
  logic [SLOTS-1:0]       pop_request;
  logic [SLOTS-1:0]       pop_masked;
  logic [SLOTS-1:0]       masked_before;
  logic [SLOTS-1:0]       plain_before;
  logic                   masked_any;
  logic                   pop_any;
  logic [SLOTS-1:0]       masked_first;
  logic [SLOTS-1:0]       plain_first;
  logic [SLOTS-1:0]       pop_grant;
  logic [SLOTS-1:1]       pop_upper;
  logic [SLOTS-1:0]       pop_following;
  logic [7:0]             masked_address;
  logic [7:0]             plain_address;
  logic [7:0]             pop_address;
  logic                   pop_credit;
  logic                   pop_issue;
  logic                   pop_valid;
  logic [SLOTS-1:0]       pop_select;
  logic [2:0]             pop_slot;
  logic [18:0]            pop_tmax;

  // Pop outcome
  logic [31:0] popped_reference;
  logic [18:0] popped_distance;
  logic        popped_leaf;
  logic        popped_culled;
  logic        pop_to_leaf;
  logic        pop_to_node;
  logic        pop_to_fetch;
  logic        pop_replay;
  logic        pop_commit;

  // Slot update a cycle after the pop
  logic             retire_valid;
  logic [SLOTS-1:0] retire_select;
  logic             retire_commit;
  logic             retire_fetch;
  logic             retire_leaf;

  // Leaf holding
  logic [1:0]  return_hit;
  logic [1:0]  leaf_held;
  logic        offer_open;
  logic        offer_from_backing;
  logic        offer_from_pop;
  logic        backing_load;
  logic        backing_valid;
  logic [2:0]  backing_slot;
  logic [31:0] backing_reference;
  logic [18:0] backing_distance;

  // Completion
  logic [SLOTS-1:0] complete_request;
  logic [SLOTS-1:0] complete_grant;
  logic [2:0]       complete_pick;
  logic             complete_open;
  logic             complete_push;

  // Attribute reads
  logic [2:0][2:0]  attribute_index;
  logic [2:0][15:0] attribute_tag;
  logic [2:0][15:0] attribute_time;

  // Register the distance update again here, since the broadcast crosses the strip and a deep compare follows.
  always_ff @(posedge clk) begin
    if (reset) begin
      update_hit <= 1'b0;
    end else begin
      update_hit <= upd_valid && upd_slot[3:0] == TILE_ID;
    end
  end

  always_ff @(posedge clk) begin
    update_index <= upd_slot[6:4];
    update_tmax <= upd_tmax;
  end

  // Register tile results
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_kind <= res_kind;
    result_slot <= res_slot;
    result_leaf <= res_leaf;
    result_reference <= res_ref;
    result_distance <= res_dist;
  end

  // Decode the registered result
  assign result_pointer = pointer[result_slot];
  assign push_fits = result_pointer < PUSH_LIMIT;
  assign push_write = result_valid && result_kind == RESULT_PUSH && push_fits;
  assign push_drop = result_valid && result_kind == RESULT_PUSH && !push_fits;
  assign leaf_visit = result_valid && result_kind == RESULT_VISIT && result_leaf;
  assign node_visit = result_valid && result_kind == RESULT_VISIT && !result_leaf;
  assign result_pop = result_valid && result_kind == RESULT_POP;
  assign stack_write = result_valid && (result_kind == RESULT_PUSH || (result_kind == RESULT_VISIT && result_leaf));

  // Find popping slots, counting a pop request that arrives now, so its first read starts a cycle earlier
  // The state, the stack depth and the pops in flight each have a flag of their own, so only the registered result
  // meets them here.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      pop_request[slot] = (popping[slot] || (result_pop && result_slot == 3'(slot))) && filled[slot] && !pop_blocked[slot];
    end
  end

  // Pick one round-robin
  assign pop_masked = pop_request & {pop_upper, 1'b0};

  rtu_prefix_scan #(
    .WIDTH (SLOTS)
  ) u_masked_scan (
    .request    (pop_masked),
    .one_before (masked_before),
    .two_before (),
    .one_total  (masked_any),
    .two_total  ()
  );

  rtu_prefix_scan #(
    .WIDTH (SLOTS)
  ) u_plain_scan (
    .request    (pop_request),
    .one_before (plain_before),
    .two_before (),
    .one_total  (pop_any),
    .two_total  ()
  );

  assign masked_first = pop_masked & ~masked_before;
  assign plain_first = pop_request & ~plain_before;
  assign pop_grant = masked_any ? masked_first : plain_first;

  // Form both pop addresses before the choice
  // The address of each candidate is read from the top index registers, so the masked total picks last.
  always_comb begin
    masked_address = 8'd0;
    plain_address = 8'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      masked_address = masked_address | ({3'(slot), top_index[slot]} & {8{masked_first[slot]}});
      plain_address = plain_address | ({3'(slot), top_index[slot]} & {8{plain_first[slot]}});
    end
  end

  assign pop_address = masked_any ? masked_address : plain_address;

  // Issue when the port and a credit are free
  assign pop_credit = leaf_held == 2'd0 || (leaf_held == 2'd1 && !pop_valid);
  assign pop_issue = !stack_write && pop_credit && pop_any;

  rtu_prefix_scan #(
    .WIDTH (SLOTS)
  ) u_grant_scan (
    .request    (pop_grant),
    .one_before (pop_following),
    .two_before (),
    .one_total  (),
    .two_total  ()
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_upper <= '0;
    end else if (pop_issue) begin
      pop_upper <= pop_following[SLOTS-1:1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= pop_issue;
    end
  end

  always_ff @(posedge clk) begin
    pop_select <= pop_grant;
  end

  // Mark the slots with a pop in flight, read or retiring
  always_ff @(posedge clk) begin
    if (reset) begin
      pop_blocked <= '0;
    end else begin
      pop_blocked <= (pop_grant & {SLOTS{pop_issue}}) | (pop_select & {SLOTS{pop_valid}});
    end
  end

  // Drive the stack memory, pushes first
  assign ram_write = push_write || leaf_visit;
  assign ram_enable = ram_write || pop_issue;
  assign ram_address = stack_write ? {result_slot, result_pointer[4:0]} : pop_address;
  assign ram_write_data = {12'd0, result_leaf, result_distance, result_reference};

  // Select the popped slot's t-max copy
  always_comb begin
    pop_slot = 3'd0;
    pop_tmax = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (pop_select[slot]) begin
        pop_slot = pop_slot | 3'(slot);
        pop_tmax = pop_tmax | tmax[slot];
      end
    end
  end

  // Judge the popped entry
  assign popped_reference = ram_read_data[31:0];
  assign popped_distance = ram_read_data[50:32];
  assign popped_leaf = ram_read_data[51];
  assign popped_culled = order_key(popped_distance) > order_key(pop_tmax);
  assign pop_to_leaf = pop_valid && !popped_culled && popped_leaf;
  assign pop_to_node = pop_valid && !popped_culled && !popped_leaf;

  // A tile visit owns the fetch channel, so a popped node entry that meets one stays on the stack and is read again.
  assign pop_replay = pop_to_node && node_visit;
  assign pop_to_fetch = pop_to_node && !node_visit;
  assign pop_commit = pop_valid && !pop_replay;

  // Apply the outcome to the slot a cycle later, which keeps the per-slot logic off the memory path.
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_select <= pop_select;
    retire_commit <= pop_commit;
    retire_fetch <= pop_to_fetch;
    retire_leaf <= pop_to_leaf;
  end

  // Next-fetch channel
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= node_visit || pop_to_fetch;
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot <= node_visit ? result_slot : pop_slot;
    fetch_addr <= node_visit ? result_reference : popped_reference;
  end

  // Count held leaf credits
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      return_hit[port] = return_valid[port] && return_slot[port][3:0] == TILE_ID;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      leaf_held <= 2'd0;
    end else begin
      leaf_held <= leaf_held + 2'(pop_to_leaf) - 2'(return_hit[0]) - 2'(return_hit[1]);
    end
  end

  // Move leaves through offer and backing
  assign offer_open = !offer_valid || offer_taken;
  assign offer_from_backing = offer_open && backing_valid;
  assign offer_from_pop = offer_open && !backing_valid;
  assign backing_load = pop_to_leaf && !offer_from_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_valid <= 1'b0;
      backing_valid <= 1'b0;
    end else if (offer_open) begin
      offer_valid <= backing_valid || pop_to_leaf;
      backing_valid <= backing_valid && pop_to_leaf;
    end else begin
      backing_valid <= backing_valid || pop_to_leaf;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_from_backing) begin
      offer_slot <= backing_slot;
      offer_reference <= backing_reference;
      offer_distance <= backing_distance;
      offer_tag <= attribute_tag[1];
      offer_time <= attribute_time[1];
    end else if (offer_from_pop) begin
      offer_slot <= pop_slot;
      offer_reference <= popped_reference;
      offer_distance <= popped_distance;
      offer_tag <= attribute_tag[0];
      offer_time <= attribute_time[0];
    end
  end

  always_ff @(posedge clk) begin
    if (backing_load) begin
      backing_slot <= pop_slot;
      backing_reference <= popped_reference;
      backing_distance <= popped_distance;
    end
  end

  // Find slots ready to complete. The pointer falls only when a pop retires, so an empty stack has no pop in flight.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      complete_request[slot] = popping[slot] && !filled[slot] && leaf_count[slot] == 2'd0;
    end
  end

  assign complete_grant = complete_request & (~complete_request + 1'b1);

  always_comb begin
    complete_pick = 3'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (complete_grant[slot]) begin
        complete_pick = complete_pick | 3'(slot);
      end
    end
  end

  // Queue one completion
  assign complete_open = !complete_valid || complete_taken;
  assign complete_push = complete_open && |complete_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= complete_push || (complete_valid && !complete_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (complete_push) begin
      complete_slot <= complete_pick;
      complete_overflow <= overflow[complete_pick];
      complete_tag <= attribute_tag[2];
    end
  end

  // Attribute table slice
  assign attribute_index[0] = pop_slot;
  assign attribute_index[1] = backing_slot;
  assign attribute_index[2] = complete_pick;

  rtu_attr_table #(
    .ENTRIES(SLOTS),
    .READS  (3)
  ) attributes (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_enable(init_valid && init_slot[3:0] == TILE_ID),
    .write_index (init_slot[6:4]),
    .write_tag   (init_tag),
    .write_time  (init_time),
    .read_index  (attribute_index),
    .read_tag    (attribute_tag),
    .read_time   (attribute_time)
  );

  // Update each slot
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      state_next[slot] = state[slot];
      pointer_next[slot] = pointer[slot];
      overflow_next[slot] = overflow[slot];
      leaf_count_next[slot] = leaf_count[slot];
      tmax_next[slot] = tmax[slot];
      filled_next[slot] = filled[slot];
      top_next[slot] = top_index[slot];

      // Apply the tile result
      if (result_slot == 3'(slot)) begin
        if (push_write || leaf_visit) begin
          pointer_next[slot] = pointer[slot] + 6'd1;
          filled_next[slot] = 1'b1;
          top_next[slot] = pointer[slot][4:0];
        end
        if (push_drop) begin
          overflow_next[slot] = 1'b1;
        end
        if (push_write || push_drop) begin
          state_next[slot] = STATE_TESTING;
        end
        if (node_visit) begin
          state_next[slot] = STATE_FETCHING;
        end
        if (leaf_visit || result_pop) begin
          state_next[slot] = STATE_POPPING;
        end
      end

      // Retire a pop
      if (retire_valid && retire_commit && retire_select[slot]) begin
        pointer_next[slot] = pointer[slot] - 6'd1;
        filled_next[slot] = top_index[slot] != 5'd0;
        top_next[slot] = top_index[slot] - 5'd1;
      end
      if (retire_valid && retire_fetch && retire_select[slot]) begin
        state_next[slot] = STATE_FETCHING;
      end

      // Count leaves in flight
      if (retire_valid && retire_leaf && retire_select[slot]) begin
        leaf_count_next[slot] = leaf_count_next[slot] + 2'd1;
      end
      for (int port = 0; port < 2; port++) begin
        if (return_valid[port] && return_slot[port] == {3'(slot), TILE_ID}) begin
          leaf_count_next[slot] = leaf_count_next[slot] - 2'd1;
        end
      end

      // Complete and release
      if (complete_push && complete_grant[slot]) begin
        state_next[slot] = STATE_COMPLETING;
      end
      if (free_valid && free_slot == {3'(slot), TILE_ID}) begin
        state_next[slot] = STATE_FREE;
      end

      // Lower the t-max copy
      if (update_hit && update_index == 3'(slot) && order_key(update_tmax) < order_key(tmax[slot])) begin
        tmax_next[slot] = update_tmax;
      end

      // Start a new ray
      if (init_valid && init_slot == {3'(slot), TILE_ID}) begin
        state_next[slot] = STATE_TESTING;
        pointer_next[slot] = 6'd0;
        overflow_next[slot] = 1'b0;
        leaf_count_next[slot] = 2'd0;
        tmax_next[slot] = init_tmax;
        filled_next[slot] = 1'b0;
        top_next[slot] = 5'd31;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= '0;
      pointer <= '0;
      overflow <= '0;
      leaf_count <= '0;
    end else begin
      state <= state_next;
      pointer <= pointer_next;
      overflow <= overflow_next;
      leaf_count <= leaf_count_next;
    end
  end

  // Keep copies of the state and depth for the pop engine
  // The top index is the pointer less one, so an empty stack holds 31.
  always_ff @(posedge clk) begin
    if (reset) begin
      popping <= '0;
      filled <= '0;
      top_index <= '1;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        popping[slot] <= state_next[slot] == STATE_POPPING;
      end
      filled <= filled_next;
      top_index <= top_next;
    end
  end

  always_ff @(posedge clk) begin
    tmax <= tmax_next;
  end

endmodule
