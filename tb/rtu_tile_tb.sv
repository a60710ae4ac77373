// Tile testbench

module rtu_tile_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int IN_LINES = 65536;
  localparam int OUT_LINES = 262144;
  localparam int STEPS = 131072;
  localparam int LATENCY_LIMIT = 15;
  localparam int UPDATE_GAP = 2;
  localparam int BURSTS = 4;
  localparam int STALL_LIMIT = 400;
  localparam int NODE_CYCLES = 4;
  localparam int SHORT_RESET = 2;

  // Step kinds, as in tile_in.hex
  localparam int STEP_RAY = 1;
  localparam int STEP_NODE = 2;
  localparam int STEP_UPDATE = 3;

  // Result kinds
  localparam logic [1:0] RESULT_PUSH = 2'd0;
  localparam logic [1:0] RESULT_POP = 2'd2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;
  logic in_valid = 1'b0;
  logic in_kind = 1'b0;
  logic [2:0] in_slot = '0;
  logic [567:0] in_data = '0;
  logic upd_valid = 1'b0;
  logic [2:0] upd_slot = '0;
  logic [31:0] upd_tmax = '0;
  wire res_valid;
  wire [1:0] res_kind;
  wire [2:0] res_slot;
  wire res_leaf;
  wire [31:0] res_ref;
  wire [18:0] res_dist;

  rtu_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_slot(in_slot),
    .in_data(in_data),
    .upd_valid(upd_valid),
    .upd_slot(upd_slot),
    .upd_tmax(upd_tmax),
    .res_valid(res_valid),
    .res_kind(res_kind),
    .res_slot(res_slot),
    .res_leaf(res_leaf),
    .res_ref(res_ref),
    .res_dist(res_dist)
  );

  // Run options
  string test_name;
  string case_root;
  real period_ns;
  int period_ps;
  int errors = 0;
  bit finished = 1'b0;

  // Case files
  logic [576:0] in_file [IN_LINES];
  logic [64:0] out_file [OUT_LINES];
  int in_count = 0;
  int out_count = 0;
  int node_first [IN_LINES];
  int node_results [IN_LINES];

  // Stimulus program
  int step_line [STEPS];
  bit step_isolated [STEPS];
  bit step_burst [STEPS];
  bit step_shadow [STEPS];
  int step_count = 0;
  int step_next = 0;

  // Issue state
  longint cycle = 0;
  bit issuing = 1'b0;
  int gap_left = 0;
  int gap_max = 0;
  bit defer_updates = 1'b0;
  int deferred [$];
  longint deferred_from [$];
  bit slot_busy [8];
  longint slot_entry [8];
  longint slot_update [8];
  int nodes_inside = 0;
  longint idle_since = 0;
  int expected [$];
  longint last_progress = 0;

  // Figures
  int latency_max = 0;
  int results_seen = 0;
  int nodes_sent = 0;
  int updates_sent = 0;
  int bursts_seen = 0;
  int burst_run = 0;
  int overlapped_updates = 0;
  int shadow_updates = 0;
  longint last_node_edge = -10;
  longint burst_first_edge = -1;
  int burst_position [8];
  longint burst_start [8];
  int burst_slack_min = 1000;
  int burst_nodes_checked = 0;
  int reset_edges = 0;

  // Report failures
  function automatic void fail(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR %0t ps cycle %0d: %s", $time, cycle, message);
    if (errors >= 20)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // Draw random numbers
  logic [31:0] random_state = 32'h1F12_3BB5;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Field access
  function automatic int line_kind(input int line);
    return int'(in_file[line][575:572]);
  endfunction

  function automatic int line_slot(input int line);
    return int'(in_file[line][570:568]);
  endfunction

  function automatic string result_text(input logic [1:0] kind, input logic [2:0] slot, input logic leaf, input logic [31:0] reference, input logic [18:0] distance);
    return $sformatf("kind %0d slot %0d leaf %0d ref %h dist %h", kind, slot, leaf, reference, distance);
  endfunction

  function automatic string expected_text(input int index);
    logic [63:0] entry;
    entry = out_file[index][63:0];
    return result_text(entry[57:56], entry[54:52], entry[51], entry[31:0], entry[50:32]);
  endfunction

  // Read the vectors and split the results per node
  task automatic load_vectors();
    string folder;
    int result;
    folder = {case_root, "/tile"};
    for (int i = 0; i < IN_LINES; i++)
      in_file[i] = {1'b1, 576'd0};
    for (int i = 0; i < OUT_LINES; i++)
      out_file[i] = {1'b1, 64'd0};
    $readmemh({folder, "/tile_in.hex"}, in_file);
    $readmemh({folder, "/tile_out.hex"}, out_file);
    while (in_count < IN_LINES && in_file[in_count][576] == 1'b0)
      in_count++;
    while (out_count < OUT_LINES && out_file[out_count][64] == 1'b0)
      out_count++;
    $display("vectors %s: %0d input lines, %0d results", folder, in_count, out_count);
    if (in_count == 0 || out_count == 0) begin
      fail({"tile vectors in ", folder, " are missing or empty"});
      finish_run();
    end
    result = 0;
    for (int line = 0; line < in_count; line++) begin
      if (line_kind(line) < STEP_RAY || line_kind(line) > STEP_UPDATE || in_file[line][571])
        fail($sformatf("tile_in.hex line %0d has kind %0d slot %0d", line + 1, line_kind(line), in_file[line][571:568]));
      if (line_kind(line) != STEP_NODE)
        continue;
      node_first[line] = result;
      node_results[line] = 0;
      while (result < out_count) begin
        if (out_file[result][63:60] != 4'd1 || out_file[result][57:56] == 2'd3 || int'(out_file[result][54:52]) != line_slot(line)) begin
          fail($sformatf("tile_out.hex line %0d does not belong to the node of tile_in.hex line %0d", result + 1, line + 1));
          finish_run();
        end
        node_results[line]++;
        result++;
        if (out_file[result - 1][57:56] != RESULT_PUSH)
          break;
      end
      if (node_results[line] == 0 || out_file[result - 1][57:56] == RESULT_PUSH) begin
        fail($sformatf("tile_out.hex ends inside the results of tile_in.hex line %0d", line + 1));
        finish_run();
      end
    end
    if (result != out_count)
      fail($sformatf("tile_out.hex has %0d results after the last node", out_count - result));
    if (errors != 0)
      finish_run();
  endtask

  // Build programs
  function automatic void add_step(input int line, input bit isolated, input bit burst, input bit shadow);
    if (step_count >= STEPS) begin
      fail("stimulus program is full");
      return;
    end
    step_line[step_count] = line;
    step_isolated[step_count] = isolated;
    step_burst[step_count] = burst;
    step_shadow[step_count] = shadow;
    step_count++;
  endfunction

  function automatic void program_file(input bit isolated, input bit shadow);
    for (int line = 0; line < in_count; line++)
      add_step(line, isolated && line_kind(line) == STEP_NODE, 1'b0, shadow && line_kind(line) == STEP_RAY);
  endfunction

  // Replay eight nodes of eight slots back to back, each after its own slot state
  function automatic void program_bursts();
    int node_line [8];
    int ray_line [8];
    int seen [8];
    int found;
    for (int burst = 0; burst < BURSTS; burst++) begin
      found = 0;
      for (int slot = 0; slot < 8; slot++) begin
        node_line[slot] = -1;
        ray_line[slot] = -1;
        seen[slot] = 0;
      end
      for (int line = 0; line < in_count; line++) begin
        if (line_kind(line) == STEP_RAY)
          ray_line[line_slot(line)] = line;
        else if (line_kind(line) == STEP_NODE && node_line[line_slot(line)] < 0 && ray_line[line_slot(line)] >= 0) begin
          if (seen[line_slot(line)] == burst) begin
            node_line[line_slot(line)] = line;
            found++;
          end
          seen[line_slot(line)]++;
        end
      end
      if (found < 8)
        break;
      for (int slot = 0; slot < 8; slot++) begin
        ray_line[slot] = -1;
        for (int line = 0; line < node_line[slot]; line++)
          if (line_kind(line) == STEP_RAY && line_slot(line) == slot)
            ray_line[slot] = line;
        add_step(ray_line[slot], 1'b0, 1'b0, 1'b0);
        for (int line = ray_line[slot] + 1; line < node_line[slot]; line++)
          if (line_kind(line) == STEP_UPDATE && line_slot(line) == slot)
            add_step(line, 1'b0, 1'b0, 1'b0);
      end
      for (int slot = 0; slot < 8; slot++)
        add_step(node_line[(slot + burst) % 8], slot == 0, 1'b1, 1'b0);
    end
  endfunction

  // Check that a node of a burst finishes within the single-node latency plus four cycles for each node ahead
  // The tile tests one child a cycle, so the k-th node of a burst into an empty tile starts at most 4 k cycles after
  // the first.
  task automatic check_burst_node(input int slot);
    int allowed;
    int elapsed;
    allowed = LATENCY_LIMIT + NODE_CYCLES * burst_position[slot];
    elapsed = int'(cycle - burst_start[slot]);
    burst_nodes_checked++;
    if (allowed - elapsed < burst_slack_min)
      burst_slack_min = allowed - elapsed;
    if (elapsed > allowed)
      fail($sformatf("node %0d of a burst finished %0d cycles after the burst began, the limit is %0d", burst_position[slot], elapsed, allowed));
    burst_position[slot] = -1;
  endtask

  // Check one result
  task automatic take_result();
    int index;
    int slot;
    logic [63:0] entry;
    int latency;
    results_seen++;
    if ($isunknown({res_kind, res_slot, res_leaf, res_ref, res_dist})) begin
      fail("result fields are unknown");
      return;
    end
    slot = int'(res_slot);
    if (!slot_busy[slot]) begin
      fail($sformatf("result for slot %0d, which has no node inside: %s", slot, result_text(res_kind, res_slot, res_leaf, res_ref, res_dist)));
      return;
    end
    latency = int'(cycle - slot_entry[slot]);
    if (latency > latency_max)
      latency_max = latency;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected result %s", result_text(res_kind, res_slot, res_leaf, res_ref, res_dist)));
      return;
    end
    index = expected.pop_front();
    entry = out_file[index][63:0];
    if (res_kind != entry[57:56] || res_slot != entry[54:52])
      fail($sformatf("result %0d is %s, expected %s", index + 1, result_text(res_kind, res_slot, res_leaf, res_ref, res_dist), expected_text(index)));
    else if (res_kind != RESULT_POP && (res_leaf != entry[51] || res_ref != entry[31:0] || res_dist != entry[50:32]))
      fail($sformatf("result %0d is %s, expected %s", index + 1, result_text(res_kind, res_slot, res_leaf, res_ref, res_dist), expected_text(index)));
    if (res_kind != RESULT_PUSH && burst_position[slot] >= 0)
      check_burst_node(slot);
    if (res_kind != RESULT_PUSH) begin
      slot_busy[slot] = 1'b0;
      nodes_inside--;
      if (nodes_inside == 0)
        idle_since = cycle;
    end
    last_progress = cycle;
  endtask

  // Decide whether a step may enter now
  function automatic bit step_ready(input int step);
    int line;
    int slot;
    line = step_line[step];
    slot = line_slot(line);
    if (slot_busy[slot])
      return 1'b0;
    foreach (deferred[i])
      if (line_slot(step_line[deferred[i]]) == slot)
        return 1'b0;
    if (line_kind(line) == STEP_NODE && cycle + 1 < slot_update[slot] + UPDATE_GAP)
      return 1'b0;
    if (step_isolated[step] && (nodes_inside != 0 || cycle < idle_since + 2))
      return 1'b0;
    if (step_isolated[step] && step_burst[step])
      for (int other = 0; other < 8; other++)
        if (cycle + 1 < slot_update[other] + UPDATE_GAP + 8)
          return 1'b0;
    return 1'b1;
  endfunction

  // Drive one step onto the pins
  task automatic drive_step(input int step);
    int line;
    int slot;
    line = step_line[step];
    slot = line_slot(line);
    case (line_kind(line))
      STEP_RAY: begin
        in_valid <= 1'b1;
        in_kind <= 1'b1;
        in_slot <= 3'(slot);
        in_data <= in_file[line][567:0];
        if (step_shadow[step]) begin
          upd_valid <= 1'b1;
          upd_slot <= 3'(slot);
          upd_tmax <= 32'd0;
          shadow_updates++;
        end
      end
      STEP_NODE: begin
        in_valid <= 1'b1;
        in_kind <= 1'b0;
        in_slot <= 3'(slot);
        in_data <= in_file[line][567:0];
        slot_busy[slot] = 1'b1;
        slot_entry[slot] = cycle + 1;
        nodes_inside++;
        nodes_sent++;
        for (int index = node_first[line]; index < node_first[line] + node_results[line]; index++)
          expected.push_back(index);
        burst_position[slot] = -1;
        if (step_burst[step]) begin
          burst_run = last_node_edge == cycle ? burst_run + 1 : 1;

          // Remember where the node stands in a burst that began in an empty tile
          if (step_isolated[step])
            burst_first_edge = cycle + 1;
          else if (burst_run == 1)
            burst_first_edge = -1;
          burst_position[slot] = burst_first_edge >= 0 ? burst_run - 1 : -1;
          burst_start[slot] = burst_first_edge;
          if (burst_run == 8)
            bursts_seen++;
        end
        last_node_edge = cycle + 1;
      end
      default: begin
        upd_valid <= 1'b1;
        upd_slot <= 3'(slot);
        upd_tmax <= in_file[line][31:0];
        slot_update[slot] = cycle + 1;
        updates_sent++;
      end
    endcase
    last_progress = cycle;
  endtask

  // Advance by one edge
  task automatic tile_edge();
    bit update_used;
    int used_slot;
    int line;
    cycle++;
    if (!rst_n && reset_edges >= 3 && res_valid !== 1'b0)
      fail("res_valid is not low in reset");
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (rst_n && res_valid === 1'b1)
      take_result();
    else if (rst_n && res_valid !== 1'b0)
      fail("res_valid is unknown");
    in_valid <= 1'b0;
    upd_valid <= 1'b0;

    // Issue in program order
    if (issuing) begin
      update_used = 1'b0;
      used_slot = -1;
      while (defer_updates && step_next < step_count && line_kind(step_line[step_next]) == STEP_UPDATE) begin
        deferred.push_back(step_next);
        deferred_from.push_back(cycle + longint'(next_random() % 32'd5));
        step_next++;
      end
      if (gap_left > 0)
        gap_left--;
      else if (step_next < step_count && step_ready(step_next)) begin
        line = step_line[step_next];
        drive_step(step_next);
        update_used = line_kind(line) == STEP_UPDATE || step_shadow[step_next];
        used_slot = line_slot(line);
        step_next++;
        if (gap_max != 0)
          gap_left = int'(next_random() % 32'(gap_max + 1));
      end

      // Send a held update while other nodes are inside
      if (deferred.size() != 0 && !update_used) begin
        line = step_line[deferred[0]];
        if (!slot_busy[line_slot(line)] && line_slot(line) != used_slot && cycle >= deferred_from[0]) begin
          if (nodes_inside != 0)
            overlapped_updates++;
          drive_step(deferred.pop_front());
          void'(deferred_from.pop_front());
        end
      end
    end

    if (issuing && cycle > last_progress + STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: step %0d of %0d, %0d nodes inside, %0d results due", STALL_LIMIT, step_next, step_count, nodes_inside, expected.size()));
      finish_run();
    end
  endtask

  always @(posedge clk)
    if (!finished)
      tile_edge();

  // Generate the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    #(period_ps / 2);
    forever begin
      clk = 1'b1;
      #(period_ps / 2);
      clk = 1'b0;
      #(period_ps - period_ps / 2);
    end
  end

  // Sequence the run
  // The design's own assertions stay off until the first reset has acted, since a run from a random start
  // holds random register values until then.
  initial begin
    $assertoff;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "vectors";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    for (int slot = 0; slot < 8; slot++) begin
      burst_position[slot] = -1;
      slot_busy[slot] = 1'b0;
      slot_entry[slot] = 0;
      slot_update[slot] = -100;
    end
    $display("test %s, clk period %0d ps", test_name, period_ps);
    load_vectors();
    if (finished)
      @(negedge clk);
    case (test_name)
      "vectors": begin
        gap_max = 3;
        program_file(1'b0, 1'b0);
      end
      "buffer_full": begin
        program_file(1'b0, 1'b0);
        program_bursts();
      end
      "latency":
        program_file(1'b1, 1'b0);
      "updates": begin
        defer_updates = 1'b1;
        program_file(1'b0, 1'b1);
      end
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase
    $display("%0d steps", step_count);

    // Reset the tile, briefly in the latency run, where every flop must still start clean
    repeat (test_name == "latency" ? SHORT_RESET : 8) @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    last_progress = cycle;
    idle_since = cycle;
    issuing = 1'b1;

    // Wait for the end of the program and its results
    while (!finished && (step_next < step_count || deferred.size() != 0 || expected.size() != 0 || nodes_inside != 0))
      @(negedge clk);
    repeat (30) @(negedge clk);
    $display("%0d nodes, %0d updates (%0d while other nodes were inside), %0d updates beside a ray write of their slot, %0d results", nodes_sent, updates_sent, overlapped_updates, shadow_updates, results_seen);
    if (test_name == "latency") begin
      $display("FIGURE tile_latency_max %0d", latency_max);
      if (latency_max > LATENCY_LIMIT)
        fail($sformatf("a result left %0d cycles after its node entered, the limit is %0d", latency_max, LATENCY_LIMIT));
    end
    if (test_name == "buffer_full") begin
      $display("%0d bursts of eight nodes on consecutive cycles, %0d of their nodes checked, least slack %0d cycles", bursts_seen, burst_nodes_checked, burst_slack_min);
      if (burst_nodes_checked < 8 * bursts_seen)
        fail("the nodes of a burst were not all checked against the burst limit");
      if (bursts_seen == 0)
        fail("no burst of eight nodes entered on consecutive cycles");
    end
    if (test_name == "updates" && overlapped_updates == 0)
      fail("no distance update entered while other nodes were inside");
    finish_run();
  end

  // Stop a hung run
  initial begin
    #(64'd400_000_000);
    fail("watchdog");
    finish_run();
  end

endmodule
