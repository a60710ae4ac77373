// Engine bench probes inside the top

  // Grant waits, counted as the fetch arbiter's fairness assertion counts them
  // A slot's count is the number of grant cycles in which it was pending, up to and including the one that grants
  // it, so the figure passes 48 exactly when the assertion fails.
  int grant_wait [SLOTS];
  int grant_wait_max = 0;
  int grant_wait_slot = -1;
  longint grant_wait_cycle = -1;
  int pending_peak = 0;
  bit probes_armed = 1'b0;

  // Tile port state for the node-buffer rule
  bit tile_node_inside [TILES][8];
  int tile_nodes_checked = 0;

  // Follow the arbiter from the edge's old values
  task automatic count_grant_waits();
    int pending_now;
    if (dut.u_west_strip.u_fetch_arbiter.reset === 1'b1) begin
      probes_armed = 1'b1;
      for (int slot = 0; slot < SLOTS; slot++)
        grant_wait[slot] = 0;
      return;
    end
    if (!probes_armed)
      return;
    pending_now = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (grant_wait[slot] % 64 != int'(dut.u_west_strip.u_fetch_arbiter.wait_count[slot]))
        fail($sformatf("arbiter slot %0d: own count %0d, the arbiter's wait_count %0d", slot, grant_wait[slot], dut.u_west_strip.u_fetch_arbiter.wait_count[slot]));
      if (dut.u_west_strip.u_fetch_arbiter.pending[slot]) begin
        pending_now++;
        if (dut.u_west_strip.u_fetch_arbiter.grant_cycle && grant_wait[slot] + 1 > grant_wait_max) begin
          grant_wait_max = grant_wait[slot] + 1;
          grant_wait_slot = slot;
          grant_wait_cycle = cycle;
        end
      end
      if (!dut.u_west_strip.u_fetch_arbiter.pending[slot] || dut.u_west_strip.u_fetch_arbiter.granted[slot])
        grant_wait[slot] = 0;
      else if (dut.u_west_strip.u_fetch_arbiter.grant_cycle)
        grant_wait[slot]++;
    end
    if (pending_now > pending_peak)
      pending_peak = pending_now;

    // Check that intake keeps to the first 96 arbiter positions
    for (int slot = RAY_LIMIT; slot < SLOTS; slot++)
      if (dut.u_west_strip.u_intake.busy[slot])
        fail($sformatf("intake holds a ray at arbiter position %0d, beyond the first %0d", slot, RAY_LIMIT));
  endtask

  always @(posedge clk)
    if (!finished)
      count_grant_waits();

  // Find the arbiter's pointer, the lowest position its mask still offers
  function automatic int arbiter_pointer();
    for (int slot = 0; slot < SLOTS; slot++)
      if (dut.u_west_strip.u_fetch_arbiter.priority_mask[slot])
        return slot;
    return SLOTS;
  endfunction

  // Check one tile's ports: no node or ray write for a local slot while a node of that slot is inside
  // A node is inside from the edge that takes it at the west pins to the edge that takes its visit or pop request
  // at the east pins, which covers every read of its node-buffer entry.
  task automatic check_tile_ports(input int tile, input logic tile_rst_n, input logic in_valid, input logic in_kind,
                                  input logic [2:0] in_slot, input logic res_valid, input logic [1:0] res_kind,
                                  input logic [2:0] res_slot);
    if (!probes_armed)
      return;
    if (tile_rst_n !== 1'b1) begin
      for (int local_slot = 0; local_slot < 8; local_slot++)
        tile_node_inside[tile][local_slot] = 1'b0;
      return;
    end
    if (res_valid === 1'b1) begin
      if (!tile_node_inside[tile][res_slot])
        fail($sformatf("tile %0d gives a result for local slot %0d, which has no node inside", tile, res_slot));
      if (res_kind != 2'd0)
        tile_node_inside[tile][res_slot] = 1'b0;
    end
    if (in_valid === 1'b1) begin
      if (tile_node_inside[tile][in_slot] && in_kind)
        fail($sformatf("tile %0d takes a ray write for local slot %0d while the slot's node is still inside", tile, in_slot));
      else if (tile_node_inside[tile][in_slot])
        fail($sformatf("tile %0d takes a node for local slot %0d while the slot's node is still inside", tile, in_slot));
      if (!in_kind) begin
        tile_node_inside[tile][in_slot] = 1'b1;
        tile_nodes_checked++;
      end
    end
  endtask

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile_rule
    always @(posedge clk)
      if (!finished)
        check_tile_ports(tile, dut.g_tile[tile].u_tile.rst_n, dut.g_tile[tile].u_tile.in_valid,
                         dut.g_tile[tile].u_tile.in_kind, dut.g_tile[tile].u_tile.in_slot,
                         dut.g_tile[tile].u_tile.res_valid, dut.g_tile[tile].u_tile.res_kind,
                         dut.g_tile[tile].u_tile.res_slot);
  end

  // Print the grant waits of the run
  task automatic report_grant_waits();
    note($sformatf("grant waits: longest %0d grant cycles (arbiter position %0d at cycle %0d), at most %0d slots pending at once, %0d nodes checked at the tile ports", grant_wait_max, grant_wait_slot, grant_wait_cycle, pending_peak, tile_nodes_checked));
    note($sformatf("FIGURE grant_wait_max %0d", grant_wait_max));
  endtask
