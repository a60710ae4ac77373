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

  // Print the grant waits of the run
  task automatic report_grant_waits();
    note($sformatf("grant waits: longest %0d grant cycles (arbiter position %0d at cycle %0d), at most %0d slots pending at once", grant_wait_max, grant_wait_slot, grant_wait_cycle, pending_peak));
    note($sformatf("FIGURE grant_wait_max %0d", grant_wait_max));
  endtask
