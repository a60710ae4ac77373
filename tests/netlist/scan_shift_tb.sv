// Scan shift through every chain

module scan_shift_tb #(
  parameter bit TOP_LEVEL = 1'b0,
  parameter int TILES = 12
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = TOP_LEVEL ? 4 * TILES + 9 : 4;
  localparam int HALF_PERIOD = 5000;
  localparam int RING_OFFSET = 2500;
  localparam int EXTRA_CYCLES = 16;
  localparam int PROGRESS_CYCLES = 500;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Chain table: bit 31 marks a ring_clk chain, bit 30 an inverting one, bits 27:0 hold the length
  logic [31:0] chain_table [CHAINS];
  bit ring_chain [CHAINS];
  bit inverting [CHAINS];
  int length [CHAINS];
  int cycles;
  bit pattern [CHAINS][];
  logic observed [CHAINS][];
  int clk_cycle = 0;
  int ring_cycle = 0;

  if (TOP_LEVEL) begin : top
    rtu dut (
      .clk(clk),
      .rst_n(1'b1),
      .ray_valid(1'b0),
      .ray_ready(),
      .ray_data(288'd0),
      .dist_valid(1'b0),
      .dist_ready(),
      .dist_slot(7'd0),
      .dist_tmax(32'd0),
      .nreq0_valid(),
      .nreq0_ready(1'b1),
      .nreq0_addr(),
      .nreq0_slot(),
      .nreq1_valid(),
      .nreq1_ready(1'b1),
      .nreq1_addr(),
      .nreq1_slot(),
      .nret0_valid(1'b0),
      .nret0_ready(),
      .nret0_slot(7'd0),
      .nret0_data(1024'd0),
      .nret1_valid(1'b0),
      .nret1_ready(),
      .nret1_slot(7'd0),
      .nret1_data(1024'd0),
      .leaf0_valid(),
      .leaf0_ready(1'b1),
      .leaf0_data(),
      .leaf1_valid(),
      .leaf1_ready(1'b1),
      .leaf1_data(),
      .done_valid(),
      .done_ready(1'b1),
      .done_data(),
      .ring_clk(ring_clk),
      .ring_rst_n(1'b1),
      .ring_in(8'd0),
      .ring_in_valid(1'b0),
      .ring_out(),
      .ring_out_valid(),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end
  else begin : tile
    rtu_tile dut (
      .clk(clk),
      .rst_n(1'b1),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .in_valid(1'b0),
      .in_kind(1'b0),
      .in_slot(3'd0),
      .in_data(568'd0),
      .upd_valid(1'b0),
      .upd_slot(3'd0),
      .upd_tmax(32'd0),
      .res_valid(),
      .res_kind(),
      .res_slot(),
      .res_leaf(),
      .res_ref(),
      .res_dist()
    );
  end

  // Read the chain table and draw the patterns
  // Each pattern starts with four zeros and four ones, then follows an xorshift sequence seeded by the chain's
  // index, so that a chain fed from the wrong port shows a foreign sequence.
  initial begin
    string table_file;
    int longest;
    logic [31:0] state;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("BENCH ERROR no +chains= table");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      chain_table[chain] = 'x;
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain])) begin
        $display("BENCH ERROR chain table %s has no line for chain %0d", table_file, chain);
        $finish;
      end
      ring_chain[chain] = chain_table[chain][31];
      inverting[chain] = chain_table[chain][30];
      length[chain] = int'(chain_table[chain][27:0]);
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + EXTRA_CYCLES;
    $display("shifting %0d chains for %0d cycles, longest chain %0d", CHAINS, cycles, longest);

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
      state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (cycle < 4)
          pattern[chain][cycle] = 1'b0;
        else if (cycle < 8)
          pattern[chain][cycle] = 1'b1;
        else
          pattern[chain][cycle] = state[0];
      end
    end
  end

  // Run both clocks at 10 ns
  // ring_clk runs a quarter period behind clk, as an unrelated clock would.
  always #HALF_PERIOD clk = !clk;

  initial begin
    #RING_OFFSET;
    forever #HALF_PERIOD ring_clk = !ring_clk;
  end

  // Sample and drive the clk chains
  // Each falling edge first records scan_out, then presents the next bit for the coming rising edge.
  always @(negedge clk) begin
    if (clk_cycle < cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!ring_chain[chain]) begin
          observed[chain][clk_cycle] = scan_out[chain];
          scan_in[chain] = pattern[chain][clk_cycle];
        end
      end
      clk_cycle++;
      if (clk_cycle % PROGRESS_CYCLES == 0)
        $display("shift cycle %0d of %0d at %0t ps", clk_cycle, cycles, $time);
    end
  end

  // Sample and drive the ring_clk chain
  always @(negedge ring_clk) begin
    if (ring_cycle < cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ring_chain[chain]) begin
          observed[chain][ring_cycle] = scan_out[chain];
          scan_in[chain] = pattern[chain][ring_cycle];
        end
      end
      ring_cycle++;
    end
  end

  // Judge each chain once both clocks are done
  // The flops start unknown and only the shifted bits are known, so the first known bit at scan_out gives the
  // chain's length. Every bit from there on must repeat scan_in that many cycles later, inverted where the table
  // says so.
  initial begin
    int measured;
    int mismatches;
    int first_mismatch;
    int failures;

    wait (cycles > 0);
    wait (clk_cycle == cycles && ring_cycle == cycles);
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      for (int cycle = 0; cycle < cycles && measured < 0; cycle++) begin
        if (!$isunknown(observed[chain][cycle]))
          measured = cycle;
      end
      mismatches = 0;
      first_mismatch = -1;
      if (measured >= 0) begin
        for (int cycle = measured; cycle < cycles; cycle++) begin
          if (observed[chain][cycle] !== logic'(pattern[chain][cycle - measured] ^ inverting[chain])) begin
            mismatches++;
            if (first_mismatch < 0)
              first_mismatch = cycle;
          end
        end
      end
      if (measured == length[chain] && mismatches == 0)
        $display("CHECK PASS chain %0d (%s): length %0d, measured %0d, %0d bits compared",
                 chain, ring_chain[chain] ? "ring_clk" : "clk", length[chain], measured, cycles - measured);
      else begin
        failures++;
        if (measured < 0)
          $display("CHECK FAIL chain %0d (%s): length %0d, measured none, scan_out stayed unknown for %0d cycles",
                   chain, ring_chain[chain] ? "ring_clk" : "clk", length[chain], cycles);
        else if (mismatches == 0)
          $display("CHECK FAIL chain %0d (%s): length %0d, measured %0d, %0d bits compared",
                   chain, ring_chain[chain] ? "ring_clk" : "clk", length[chain], measured, cycles - measured);
        else
          $display("CHECK FAIL chain %0d (%s): length %0d, measured %0d, %0d of %0d bits differ, first at cycle %0d",
                   chain, ring_chain[chain] ? "ring_clk" : "clk", length[chain], measured, mismatches,
                   cycles - measured, first_mismatch);
      end
    end
    $display("%0d of %0d chains shift as the table says", CHAINS - failures, CHAINS);
    $display("BENCH DONE");
    $finish;
  end

endmodule
