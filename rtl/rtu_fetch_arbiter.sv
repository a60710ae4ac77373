// Fetch arbiter

module rtu_fetch_arbiter #(
  parameter int SLOTS = 96
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [SLOTS-1:0] pending_set,
  input  logic [1:0]       departed,
  output logic [SLOTS-1:0] grant_first,
  output logic [SLOTS-1:0] grant_second,
  output logic             grant_first_valid,
  output logic             grant_second_valid,
  output logic             grant_first_port,
  output logic             grant_second_port
);

  localparam int PLACES = 3;
  localparam int WAIT_LIMIT = 48;

  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] priority_mask;
  logic [1:0]       room [2];
  logic             grant_cycle;

  logic [2*SLOTS-1:0] one_before;
  logic [2*SLOTS-1:0] two_before;
  logic               any_pending;
  logic               two_pending;
  logic               masked_one_total;
  logic               masked_two_total;

  logic [SLOTS-1:0] one_ahead;
  logic [SLOTS-1:0] two_ahead;
  logic [SLOTS-1:0] pick_first;
  logic [SLOTS-1:0] pick_second;
  logic [SLOTS-1:0] granted;
  logic [SLOTS-1:0] mask_next;
  logic [SLOTS-1:0] masked_reversed;
  logic [SLOTS-1:0] full_reversed;
  logic [SLOTS-1:0] masked_one_after_reversed;
  logic [SLOTS-1:0] masked_two_after_reversed;
  logic [SLOTS-1:0] full_one_after_reversed;
  logic [SLOTS-1:0] masked_one_from;
  logic [SLOTS-1:0] masked_two_from;
  logic [SLOTS-1:0] full_one_from;

  logic             first_valid;
  logic             second_valid;
  logic             first_port;
  logic             second_port;
  logic [1:0]       room_none [2];
  logic [1:0]       room_one [2];
  logic [1:0]       room_two [2];
  logic [5:0]       wait_count [SLOTS];

  // Open a grant cycle when two requests fit
  assign grant_cycle = (room[0] != 2'd0 && room[1] != 2'd0) || room[0] >= 2'd2 || room[1] >= 2'd2;

  // Scan the masked requests followed by all requests
  // In this doubled row a slot below the pointer finds the masked requests ahead of it in the scan itself,
  // so no total has to fan out to every slot.
  rtu_prefix_scan #(
    .WIDTH (2 * SLOTS)
  ) u_scan (
    .request    ({pending, pending & priority_mask}),
    .one_before (one_before),
    .two_before (two_before),
    .one_total  (),
    .two_total  ()
  );

  // Count the requests ahead in circular order
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      one_ahead[slot] = priority_mask[slot] ? one_before[slot] : one_before[SLOTS+slot];
      two_ahead[slot] = priority_mask[slot] ? two_before[slot] : two_before[SLOTS+slot];
    end
  end

  // Pick the first two requests
  assign pick_first = pending & ~one_ahead;
  assign pick_second = pending & one_ahead & ~two_ahead;
  assign granted = pending & ~two_ahead & {SLOTS{grant_cycle}};

  // Scan the requests from the top
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      masked_reversed[slot] = pending[SLOTS-1-slot] & priority_mask[SLOTS-1-slot];
      full_reversed[slot] = pending[SLOTS-1-slot];
    end
  end

  rtu_prefix_scan #(
    .WIDTH (SLOTS)
  ) u_masked_suffix (
    .request    (masked_reversed),
    .one_before (masked_one_after_reversed),
    .two_before (masked_two_after_reversed),
    .one_total  (masked_one_total),
    .two_total  (masked_two_total)
  );

  rtu_prefix_scan #(
    .WIDTH (SLOTS)
  ) u_full_suffix (
    .request    (full_reversed),
    .one_before (full_one_after_reversed),
    .two_before (),
    .one_total  (any_pending),
    .two_total  (two_pending)
  );

  // Count the requests at and above each slot
  // The exclusive count of the reversed scan one place further on is the inclusive count here.
  always_comb begin
    masked_one_from[0] = masked_one_total;
    masked_two_from[0] = masked_two_total;
    full_one_from[0] = any_pending;
    for (int slot = 1; slot < SLOTS; slot++) begin
      masked_one_from[slot] = masked_one_after_reversed[SLOTS-slot];
      masked_two_from[slot] = masked_two_after_reversed[SLOTS-slot];
      full_one_from[slot] = full_one_after_reversed[SLOTS-slot];
    end
  end

  // Move the pointer past the last pick
  // Each slot tells from its own scan outputs whether the last pick lies at or above it, so no total fans out
  // to every slot. Below the pointer the masked counts from the top equal the totals.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!grant_cycle)
        mask_next[slot] = priority_mask[slot];
      else if (priority_mask[slot])
        mask_next[slot] = !((one_before[slot] & !two_before[slot] & masked_one_from[slot])
                            | (!one_before[slot] & masked_two_from[slot])
                            | (!one_before[slot] & masked_one_from[slot] & !two_before[SLOTS+slot]));
      else
        mask_next[slot] = (two_before[SLOTS+slot] & !masked_two_from[slot])
                          | (one_before[SLOTS+slot] & !full_one_from[slot]);
    end
  end

  // Route the picks to the ports with room
  assign first_valid = grant_cycle & any_pending;
  assign second_valid = grant_cycle & two_pending;
  assign first_port = room[1] > room[0];
  assign second_port = (room[!first_port] != 2'd0) ? !first_port : first_port;

  // Prepare the room for each number of picks
  // The pick count arrives late, so it only selects among counts built from registers.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      room_none[port] = room[port] + 2'(departed[port]);
      room_one[port] = room_none[port] - 2'(first_port == 1'(port));
      room_two[port] = room_one[port] - 2'(second_port == 1'(port));
    end
  end

  // Update the pending vector and the pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      priority_mask <= '1;
    end else begin
      pending <= (pending & ~granted) | pending_set;
      priority_mask <= mask_next;
    end
  end

  // Track the room left in each port
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (reset)
        room[port] <= 2'(PLACES);
      else if (second_valid)
        room[port] <= room_two[port];
      else if (first_valid)
        room[port] <= room_one[port];
      else
        room[port] <= room_none[port];
    end
  end

  // Register the grants
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_first_valid <= 1'b0;
      grant_second_valid <= 1'b0;
    end else begin
      grant_first_valid <= first_valid;
      grant_second_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_first <= pick_first;
    grant_second <= pick_second;
    grant_first_port <= first_port;
    grant_second_port <= second_port;
  end

  // Count grant cycles per waiting slot
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (reset || !pending[slot] || granted[slot])
        wait_count[slot] <= '0;
      else if (grant_cycle)
        wait_count[slot] <= wait_count[slot] + 6'd1;
    end
  end

  // Check the wait bound
  // The intake keeps busy slots within the first 96 positions, so a grant cycle that passes over a waiting
  // slot grants two of the at most 95 distinct positions ahead of it.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!reset && pending[slot] && grant_cycle)
        assert (wait_count[slot] < 6'(WAIT_LIMIT))
        else $error("fetch arbiter: slot %0d waited more than %0d grant cycles", slot, WAIT_LIMIT);
    end
  end

endmodule
