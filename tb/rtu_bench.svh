// Engine bench body

  localparam int SLOTS = 8 * TILES;
  localparam int SCAN_CHAINS = 4 * TILES + 9;
  localparam int RAY_LIMIT = 96;
  localparam int FULL_LOAD = (SLOTS < RAY_LIMIT) ? SLOTS : RAY_LIMIT;
  localparam int NODE_LINES = 65536;
  localparam int RAY_LINES = 16384;
  localparam int EXPECT_LINES = 262144;
  localparam int INSTANCES = 32768;
  localparam int PENDING = 512;
  localparam int UPDATE_SETTLE = 64;
  localparam int WINDOW_CYCLES = 3000;
  localparam int FILL_CYCLES = 200;
  localparam int RING_PERIOD_PS = 10000;
  localparam int RING_FAST_PS = 700;
  localparam int RING_FAST_PERIODS [8] = '{700, 530, 410, 620, 470, 350, 680, 590};
  localparam int RING_FAST_WRITES = 8;
  localparam int CROSSING_CYCLES = 40;
  localparam int READY_LAG = 4;
  localparam int AXIS_WAVE = 36;
  localparam int LEAF_QUEUE_HELD = 4;
  localparam logic [31:0] ROOT_ADDRESS = 32'h4000_0000;
  localparam logic [31:0] ROOT_MOVED = 32'h6000_0000;
  localparam int RING_IDLE_END = 8;
  localparam int RING_GAP_MAX = 6;
  localparam int STATUS_LAG_READS = 3;
  localparam int HALT_HOLD_CYCLES = 600;
  localparam int RING_RESET_HOLD = 200;
  localparam int STATUS_COMMAND_GAP = 3;
  localparam logic [31:0] ID_VALUE = 32'h5254_0001;
  localparam logic [31:0] POSITIVE_INFINITY = 32'h7F80_0000;

  // Register indices
  localparam logic [6:0] REGISTER_ID = 7'd0;
  localparam logic [6:0] REGISTER_ROOT = 7'd1;
  localparam logic [6:0] REGISTER_CONTROL = 7'd2;
  localparam logic [6:0] REGISTER_STATUS = 7'd3;
  localparam logic [6:0] REGISTER_RAYS_DONE = 7'd4;
  localparam logic [6:0] REGISTER_NODES = 7'd5;
  localparam logic [6:0] REGISTER_OVERFLOWS = 7'd6;

  // Instance states
  localparam int INSTANCE_OFFERED = 1;
  localparam int INSTANCE_FLYING = 2;
  localparam int INSTANCE_DONE = 3;
  localparam int INSTANCE_DROPPED = 4;

  // Checking modes of an instance
  localparam int MODE_EXACT = 0;
  localparam int MODE_LOWERED = 1;
  localparam int MODE_NEUTRAL = 2;

  // Tag states
  localparam int TAG_FREE = 0;
  localparam int TAG_BUSY = 1;
  localparam int TAG_POISONED = 2;

  // Clocks, resets and ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ray_valid = 1'b0;
  wire ray_ready;
  logic [287:0] ray_data = '0;
  logic dist_valid = 1'b0;
  wire dist_ready;
  logic [6:0] dist_slot = '0;
  logic [31:0] dist_tmax = '0;
  wire [1:0] nreq_valid;
  logic [1:0] nreq_ready = '0;
  wire [31:0] nreq_addr [2];
  wire [6:0] nreq_slot [2];
  logic [1:0] nret_valid = '0;
  wire [1:0] nret_ready;
  logic [6:0] nret_slot [2];
  logic [1023:0] nret_data [2];
  wire [1:0] leaf_valid;
  logic [1:0] leaf_ready = '0;
  wire [95:0] leaf_data [2];
  wire done_valid;
  logic done_ready = 1'b0;
  wire [31:0] done_data;
  logic [7:0] ring_in = '0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out;
  wire ring_out_valid;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  // Run options
  string test_name;
  string case_root;
  real period_ns;
  int period_ps;
  int watchdog_cycles;
  int errors = 0;
  bit finished = 1'b0;

  // Case files
  logic [568:0] node_file [NODE_LINES];
  logic [288:0] ray_file [RAY_LINES];
  logic [80:0] expect_file [EXPECT_LINES];
  int node_count = 0;
  int ray_count = 0;
  int expect_count = 0;
  int ray_first [RAY_LINES];
  int ray_leaves [RAY_LINES];
  bit ray_overflow [RAY_LINES];

  // Ray instances
  int instance_count = 0;
  int instance_ray [INSTANCES];
  logic [15:0] instance_tag [INSTANCES];
  int instance_state [INSTANCES];
  int instance_mode [INSTANCES];
  int instance_slot [INSTANCES];
  int instance_next [INSTANCES];
  int instance_seen [INSTANCES];
  int instance_updates [INSTANCES];
  bit instance_limited [INSTANCES];
  logic [18:0] instance_limit [INSTANCES];
  longint instance_limit_cycle [INSTANCES];
  int tag_state [65536];
  int tag_instance [65536];
  logic [15:0] fresh_tag = 16'h8000;
  int slot_instance [128];
  bit slot_active [128];
  bit slot_outstanding [128];

  // Intake and update queues
  int offer_queue [$];
  bit intake_enable = 1'b0;
  bit intake_repeat = 1'b0;
  int offered_instance = -1;
  int update_slot_queue [$];
  logic [31:0] update_tmax_queue [$];
  int update_instance_queue [$];
  int update_instance = -1;

  // Node memory
  bit pending_used [PENDING];
  int pending_slot [PENDING];
  int pending_line [PENDING];
  longint pending_due [PENDING];
  bit pending_stale [PENDING];
  int pending_count = 0;
  int return_entry [2];
  int latency_low = 16;
  int latency_high = 32;

  // Port policies
  int request_stall_left [2];
  bit request_random_stalls = 1'b0;
  bit east_random_stalls = 1'b0;
  bit request_hold_low [2];
  bit leaf_pattern = 1'b0;
  bit done_wait_updates = 1'b0;
  bit update_modes = 1'b0;
  bit expect_halt = 1'b1;

  // Counters
  longint cycle = 0;
  int in_flight = 0;
  int in_flight_peak = 0;
  int rays_accepted = 0;
  int rays_completed = 0;
  int overflow_completions = 0;
  int returns_counted = 0;
  int stale_returns = 0;
  int requests_seen = 0;
  int leaves_seen = 0;
  int same_cycle_pairs = 0;
  int updates_sent = 0;
  int full_load_cycles = 0;
  longint full_load_cycle = -1;
  longint window_armed = -1;
  longint window_start = -1;
  longint window_end = -1;
  int window_returns = 0;
  int window_ready_low [2];
  int window_blocked [2];
  int stall_requests [2];
  bit high_tile_seen = 1'b0;

  // Ray intake check
  bit ready_check = 1'b0;
  bit ready_arm_pending = 1'b0;
  int ready_low_run = 0;
  int ready_low_longest = 0;

  // Coverage of the directed runs
  bit axis_seen [16][3][2];
  longint instance_accept_cycle [INSTANCES];
  longint instance_done_cycle [INSTANCES];
  bit instance_overflow [INSTANCES];

  // Leaf round-robin check
  bit leaf_hold = 1'b0;
  bit fairness_armed = 1'b0;
  bit fairness_waiting [16];
  int fairness_first [16];
  int fairness_leaves = 0;

  // Row alternation check
  int return_hold_row = -1;
  int return_only_row = -1;
  bit row_window = 1'b0;
  int row_window_taken [2];
  int row_last_port = -1;
  bit row_other_broken [2];
  int row_window_rays = 0;
  int row_checked_pairs = 0;

  // Previous samples
  int reset_run = 0;
  longint core_release_cycle = 0;
  int reset_run_before = 0;
  int reset_run_older = 0;
  bit previous_reset_high = 1'b0;
  bit [1:0] previous_nreq_pending;
  logic [38:0] previous_nreq [2];
  bit [1:0] previous_leaf_pending;
  logic [95:0] previous_leaf [2];
  bit previous_done_pending = 1'b0;
  logic [31:0] previous_done = '0;

  // Ring model
  logic [7:0] ring_send_byte [$];
  int ring_send_gap [$];
  int ring_gap_left = 0;
  longint ring_cycle = 0;
  int ring_position = 0;
  logic [7:0] ring_hop = '0;
  logic [7:0] ring_command = '0;
  bit ring_expect_valid = 1'b0;
  int ring_expect_position = 0;
  logic [7:0] ring_expect_byte = '0;
  bit ring_expect_replaced = 1'b0;
  logic [7:0] ring_frame_bytes [6];
  int ring_frames_done = 0;
  logic [7:0] ring_result [6];
  int ring_reset_cycles = 0;
  int ring_period_ps = RING_PERIOD_PS;
  int ring_idle_run = 0;
  int ring_frames_cut = 0;
  bit ring_last_in_reset = 1'b0;
  logic [31:0] root_address = ROOT_ADDRESS;

  // Register patterns
  logic [31:0] value_patterns [4] = '{32'hFFFF_FF80, 32'h5555_5500, 32'hAAAA_AA80, 32'h0000_0080};

  // Report failures
  function automatic void fail(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR %0t ps cycle %0d: %s", $time, cycle, message);
    if (errors >= 20)
      finish_run();
  endfunction

  // Report progress
  function automatic void note(input string message);
    if (!finished)
      $display("%s", message);
  endfunction

  // Close the run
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
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // Order 1-8-10 floats
  function automatic logic [18:0] r19_key(input logic [18:0] value);
    return value[18] ? ~value : (value | 19'h40000);
  endfunction

  function automatic logic [31:0] r19_to_f32(input logic [18:0] value);
    if (value[17:10] == 8'd0)
      return 32'd0;
    return {value[18], value[17:10], value[9:0], 13'd0};
  endfunction

  // Name slots
  function automatic bit slot_exists(input logic [6:0] slot);
    return int'(slot[3:0]) < TILES;
  endfunction

  // Read the case set
  task automatic load_cases(input string name);
    string folder;
    int line;
    int ray;
    int errors_before;
    logic [80:0] entry;
    errors_before = errors;
    folder = {case_root, "/", name};
    for (int i = 0; i < NODE_LINES; i++)
      node_file[i] = {1'b1, 568'd0};
    for (int i = 0; i < RAY_LINES; i++)
      ray_file[i] = {1'b1, 288'd0};
    for (int i = 0; i < EXPECT_LINES; i++)
      expect_file[i] = {1'b1, 80'd0};
    $readmemh({folder, "/nodes.hex"}, node_file);
    $readmemh({folder, "/rays.hex"}, ray_file);
    $readmemh({folder, "/expect.hex"}, expect_file);
    node_count = 0;
    while (node_count < NODE_LINES && node_file[node_count][568] == 1'b0)
      node_count++;
    ray_count = 0;
    while (ray_count < RAY_LINES && ray_file[ray_count][288] == 1'b0)
      ray_count++;
    expect_count = 0;
    while (expect_count < EXPECT_LINES && expect_file[expect_count][80] == 1'b0)
      expect_count++;
    note($sformatf("cases %s: %0d nodes, %0d rays, %0d expected lines", folder, node_count, ray_count, expect_count));
    if (node_count == 0 || ray_count == 0 || expect_count == 0) begin
      fail({"case set ", folder, " is missing or empty"});
      finish_run();
    end

    // Split the expectation per ray
    line = 0;
    for (ray = 0; ray < ray_count; ray++) begin
      ray_first[ray] = line;
      ray_leaves[ray] = 0;
      ray_overflow[ray] = 1'b0;
      while (line < expect_count && expect_file[line][79:76] == 4'd1) begin
        if (expect_file[line][75:60] != ray_file[ray][287:272])
          fail($sformatf("expect.hex line %0d: tag %h differs from ray %0d", line + 1, expect_file[line][75:60], ray));
        ray_leaves[ray]++;
        line++;
      end
      if (line >= expect_count) begin
        fail($sformatf("expect.hex ends before the completion of ray %0d", ray));
        finish_run();
      end
      entry = expect_file[line];
      if (entry[79:76] != 4'd2 || entry[75:60] != ray_file[ray][287:272])
        fail($sformatf("expect.hex line %0d is not the completion of ray %0d", line + 1, ray));
      ray_overflow[ray] = entry[0];
      line++;
    end
    if (line != expect_count)
      fail($sformatf("expect.hex has %0d lines after the last ray", expect_count - line));
    if (errors != errors_before)
      finish_run();
    if (finished)
      @(negedge clk);
  endtask

  // Queue rays for intake
  task automatic queue_all_rays();
    for (int ray = 0; ray < ray_count; ray++)
      offer_queue.push_back(ray);
  endtask

  // Pick an unused tag, the file's own first
  function automatic logic [15:0] choose_tag(input int ray);
    logic [15:0] tag;
    tag = ray_file[ray][287:272];
    if (tag_state[tag] == TAG_FREE)
      return tag;
    for (int tries = 0; tries < 65536; tries++) begin
      fresh_tag = fresh_tag + 16'd1;
      if (tag_state[fresh_tag] == TAG_FREE)
        return fresh_tag;
    end
    fail("no free tag left");
    return 16'd0;
  endfunction

  // Open an instance for the next offered ray
  function automatic int open_instance(input int ray);
    int index;
    logic [15:0] tag;
    index = instance_count;
    if (index >= INSTANCES) begin
      fail("instance table full");
      return -1;
    end
    instance_count++;
    tag = choose_tag(ray);
    instance_ray[index] = ray;
    instance_tag[index] = tag;
    instance_state[index] = INSTANCE_OFFERED;
    instance_slot[index] = -1;
    instance_next[index] = ray_first[ray];
    instance_seen[index] = 0;
    instance_updates[index] = 0;
    instance_limited[index] = 1'b0;
    instance_limit[index] = '0;
    instance_limit_cycle[index] = 0;
    instance_mode[index] = MODE_EXACT;
    if (update_modes) begin
      if (ray_overflow[ray] || ray_leaves[ray] == 0 || index % 2 == 1)
        instance_mode[index] = MODE_NEUTRAL;
      else
        instance_mode[index] = MODE_LOWERED;
    end
    tag_state[tag] = TAG_BUSY;
    tag_instance[tag] = index;
    return index;
  endfunction

  // Find the instance of an output
  function automatic int output_instance(input logic [15:0] tag, input logic [6:0] slot, input string what);
    int index;
    if (tag_state[tag] == TAG_POISONED) begin
      fail($sformatf("%s for tag %h of a ray dropped by the core reset", what, tag));
      return -1;
    end
    if (tag_state[tag] != TAG_BUSY || instance_state[tag_instance[tag]] != INSTANCE_FLYING) begin
      fail($sformatf("%s for tag %h, which has no ray in flight", what, tag));
      return -1;
    end
    index = tag_instance[tag];
    if (!slot_exists(slot)) begin
      fail($sformatf("%s for tag %h names slot %0d, which does not exist", what, tag, slot));
      return -1;
    end
    if (instance_slot[index] < 0) begin
      if (slot_instance[slot] >= 0) begin
        fail($sformatf("%s: slot %0d carries tag %h while it holds tag %h", what, slot, tag, instance_tag[slot_instance[slot]]));
        return -1;
      end
      instance_slot[index] = slot;
      slot_instance[slot] = index;
    end
    else if (instance_slot[index] != int'(slot)) begin
      fail($sformatf("%s for tag %h on slot %0d, earlier outputs used slot %0d", what, tag, slot, instance_slot[index]));
      return -1;
    end
    return index;
  endfunction

  // Compare a leaf with one expected line
  function automatic bit leaf_matches(input logic [95:0] data, input int line);
    logic [80:0] entry;
    entry = expect_file[line];
    return entry[79:76] == 4'd1 && entry[59:28] == data[54:23] && entry[26:8] == data[73:55];
  endfunction

  function automatic string leaf_text(input logic [95:0] data);
    return $sformatf("leaf ref %h dist %h", data[54:23], data[73:55]);
  endfunction

  function automatic string expect_text(input int line);
    logic [80:0] entry;
    entry = expect_file[line];
    if (entry[79:76] == 4'd2)
      return $sformatf("completion with overflow %0d", entry[0]);
    return $sformatf("leaf ref %h dist %h", entry[59:28], entry[26:8]);
  endfunction

  // Match a leaf in the no-update list from a position on
  function automatic int find_leaf(input int index, input logic [95:0] data, input int from);
    int ray;
    ray = instance_ray[index];
    for (int position = from; position < ray_leaves[ray]; position++)
      if (leaf_matches(data, ray_first[ray] + position))
        return position;
    return -1;
  endfunction

  // Queue a distance update after a leaf
  task automatic answer_leaf(input int index, input logic [95:0] data);
    logic [31:0] value;
    if (instance_mode[index] == MODE_EXACT)
      return;
    if (instance_mode[index] == MODE_LOWERED)
      value = r19_to_f32(data[73:55]);
    else if (instance_seen[index] % 2 == 0)
      value = POSITIVE_INFINITY;
    else
      value = ray_file[instance_ray[index]][255:224];
    update_slot_queue.push_back(instance_slot[index]);
    update_tmax_queue.push_back(value);
    update_instance_queue.push_back(index);
    instance_updates[index]++;
  endtask

  // Check one leaf, or two of one ray from one cycle
  task automatic check_leaves(input int index, input logic [95:0] first, input bit pair, input logic [95:0] second);
    int ray;
    int line;
    int position_a;
    int position_b;
    int position_c;
    int position_d;
    ray = instance_ray[index];
    line = instance_next[index];
    if (instance_mode[index] != MODE_LOWERED) begin
      if (!pair) begin
        if (!leaf_matches(first, line))
          fail($sformatf("tag %h: got %s, expected %s", instance_tag[index], leaf_text(first), expect_text(line)));
        else
          instance_next[index] = line + 1;
      end
      else begin
        if ((leaf_matches(first, line) && leaf_matches(second, line + 1)) || (leaf_matches(second, line) && leaf_matches(first, line + 1)))
          instance_next[index] = line + 2;
        else
          fail($sformatf("tag %h: got %s and %s in one cycle, expected %s then %s", instance_tag[index], leaf_text(first), leaf_text(second), expect_text(line), expect_text(line + 1)));
      end
      return;
    end

    // Accept an order-preserving subsequence that starts with the first leaf
    position_a = find_leaf(index, first, instance_next[index] - ray_first[ray]);
    if (!pair) begin
      if (position_a < 0 || (instance_seen[index] == 0 && position_a != 0))
        fail($sformatf("tag %h: %s is not next in the ray's list without updates", instance_tag[index], leaf_text(first)));
      else
        instance_next[index] = ray_first[ray] + position_a + 1;
      return;
    end
    position_b = position_a < 0 ? -1 : find_leaf(index, second, position_a + 1);
    position_c = find_leaf(index, second, instance_next[index] - ray_first[ray]);
    position_d = position_c < 0 ? -1 : find_leaf(index, first, position_c + 1);
    if (instance_seen[index] == 0) begin
      if (position_a != 0)
        position_b = -1;
      if (position_c != 0)
        position_d = -1;
    end
    if (position_b >= 0 && (position_d < 0 || position_b <= position_d))
      instance_next[index] = ray_first[ray] + position_b + 1;
    else if (position_d >= 0)
      instance_next[index] = ray_first[ray] + position_d + 1;
    else
      fail($sformatf("tag %h: %s and %s are not a subsequence of the ray's list without updates", instance_tag[index], leaf_text(first), leaf_text(second)));
  endtask

  // Check a leaf against the settled lower t-max
  task automatic check_limit(input int index, input logic [95:0] data);
    if (instance_mode[index] != MODE_LOWERED || !instance_limited[index])
      return;
    if (cycle - instance_limit_cycle[index] > UPDATE_SETTLE && r19_key(data[73:55]) > r19_key(instance_limit[index]))
      fail($sformatf("tag %h: %s arrives %0d cycles after t-max fell to %h", instance_tag[index], leaf_text(data), cycle - instance_limit_cycle[index], instance_limit[index]));
  endtask

  // Take the leaves of this edge
  task automatic take_leaves(input bit [1:0] transfer);
    int index [2];
    logic [6:0] slot;
    for (int port = 0; port < 2; port++) begin
      index[port] = -1;
      if (!transfer[port])
        continue;
      leaves_seen++;
      if ($isunknown(leaf_data[port]))
        fail($sformatf("leaf%0d data is unknown", port));
      slot = leaf_data[port][22:16];
      if (leaf_data[port][95:90] != 6'd0)
        fail($sformatf("leaf%0d reserved bits %h are not zero", port, leaf_data[port][95:90]));
      index[port] = output_instance(leaf_data[port][15:0], slot, $sformatf("leaf%0d", port));
      if (index[port] < 0)
        continue;
      if (leaf_data[port][89:74] != ray_file[instance_ray[index[port]]][271:256])
        fail($sformatf("leaf%0d of tag %h carries sample time %h, the ray has %h", port, leaf_data[port][15:0], leaf_data[port][89:74], ray_file[instance_ray[index[port]]][271:256]));
      check_limit(index[port], leaf_data[port]);
      if (slot[3:0] >= 4'd12)
        high_tile_seen = 1'b1;
      if (fairness_armed && fairness_waiting[slot[3:0]] && fairness_first[slot[3:0]] < 0)
        fairness_first[slot[3:0]] = fairness_leaves;
    end
    if (fairness_armed)
      fairness_leaves += int'(transfer[0]) + int'(transfer[1]);
    if (index[0] >= 0 && index[0] == index[1]) begin
      same_cycle_pairs++;
      check_leaves(index[0], leaf_data[0], 1'b1, leaf_data[1]);
      answer_leaf(index[0], leaf_data[0]);
      instance_seen[index[0]]++;
      answer_leaf(index[0], leaf_data[1]);
      instance_seen[index[0]]++;
      return;
    end
    for (int port = 0; port < 2; port++) begin
      if (index[port] < 0)
        continue;
      check_leaves(index[port], leaf_data[port], 1'b0, '0);
      answer_leaf(index[port], leaf_data[port]);
      instance_seen[index[port]]++;
    end
  endtask

  // Check that an offered completion has no leaves left
  task automatic check_done_offer();
    int index;
    logic [15:0] tag;
    tag = done_data[15:0];
    if (tag_state[tag] != TAG_BUSY)
      return;
    index = tag_instance[tag];
    if (instance_state[index] != INSTANCE_FLYING || instance_mode[index] == MODE_LOWERED)
      return;
    if (expect_file[instance_next[index]][79:76] != 4'd2)
      fail($sformatf("completion of tag %h offered while %s is still due", tag, expect_text(instance_next[index])));
  endtask

  // Take a completion
  task automatic take_done();
    int index;
    int ray;
    logic [6:0] slot;
    logic [80:0] entry;
    slot = done_data[22:16];
    if ($isunknown(done_data))
      fail("done data is unknown");
    if (done_data[31:24] != 8'd0)
      fail($sformatf("done reserved bits %h are not zero", done_data[31:24]));
    index = output_instance(done_data[15:0], slot, "completion");
    if (index < 0)
      return;
    ray = instance_ray[index];
    if (instance_mode[index] == MODE_LOWERED) begin
      if (done_data[23])
        fail($sformatf("tag %h reports an overflow with a lowered t-max, the ray has none without updates", done_data[15:0]));
      if (instance_seen[index] == 0)
        fail($sformatf("tag %h completes without its first leaf %s", done_data[15:0], expect_text(ray_first[ray])));
    end
    else begin
      entry = expect_file[instance_next[index]];
      if (entry[79:76] != 4'd2)
        fail($sformatf("tag %h completes while %s is still due", done_data[15:0], expect_text(instance_next[index])));
      else if (entry[0] != done_data[23])
        fail($sformatf("tag %h completes with overflow %0d, expected %0d", done_data[15:0], done_data[23], entry[0]));
    end
    if (instance_updates[index] != 0)
      fail($sformatf("completion of tag %h accepted with %0d updates unsent", done_data[15:0], instance_updates[index]));
    if (!slot_active[slot])
      fail($sformatf("slot %0d completes without having requested a node", slot));
    if (slot_outstanding[slot])
      fail($sformatf("slot %0d completes with a node request outstanding", slot));
    if (done_data[23])
      overflow_completions++;
    if (slot[3:0] >= 4'd12)
      high_tile_seen = 1'b1;
    instance_done_cycle[index] = cycle;
    instance_overflow[index] = done_data[23];
    for (int axis = 0; axis < 3; axis++)
      if (ray_file[ray][96 + 32 * axis +: 31] == 31'h7F80_0000)
        axis_seen[slot[3:0]][axis][ray_file[ray][96 + 32 * axis + 31]] = 1'b1;
    slot_active[slot] = 1'b0;
    slot_instance[slot] = -1;
    instance_state[index] = INSTANCE_DONE;
    tag_state[instance_tag[index]] = TAG_FREE;
    in_flight--;
    rays_completed++;
  endtask

  // Take a node request into the memory model
  task automatic take_request(input int port);
    logic [31:0] address;
    logic [6:0] slot;
    int line;
    int entry;
    int active;
    address = nreq_addr[port];
    slot = nreq_slot[port];
    requests_seen++;
    if ($isunknown({slot, address}))
      fail($sformatf("nreq%0d address or slot is unknown", port));
    if (!slot_exists(slot)) begin
      fail($sformatf("nreq%0d names slot %0d, which does not exist", port, slot));
      return;
    end
    if (slot_outstanding[slot])
      fail($sformatf("nreq%0d: slot %0d asks again with a request outstanding", port, slot));

    // Check that the slot is one of the first 96 in the arbiter's order
    if (int'(slot[6:4]) * TILES + int'(slot[3:0]) >= RAY_LIMIT)
      fail($sformatf("nreq%0d: slot %0d lies at arbiter position %0d, beyond the first %0d", port, slot, int'(slot[6:4]) * TILES + int'(slot[3:0]), RAY_LIMIT));
    line = -1;
    if (!slot_active[slot]) begin
      if (return_only_row >= 0 && slot % 4 == return_only_row)
        row_window_rays++;
      if (address != root_address)
        fail($sformatf("nreq%0d: first request of slot %0d is %h, not the root %h", port, slot, address, root_address));
      line = 0;
    end
    else if (address[6:0] != 7'd0 || address >= 32'(node_count) * 32'd128)
      fail($sformatf("nreq%0d: slot %0d asks for %h, which holds no node", port, slot, address));
    else
      line = int'(address >> 7);
    slot_active[slot] = 1'b1;
    active = 0;
    for (int s = 0; s < 128; s++)
      active += int'(slot_active[s]);
    if (active > in_flight)
      fail($sformatf("%0d slots fetch nodes while %0d rays are in flight", active, in_flight));
    if (slot[3:0] >= 4'd12)
      high_tile_seen = 1'b1;
    if (line < 0)
      return;
    slot_outstanding[slot] = 1'b1;
    entry = -1;
    for (int i = 0; i < PENDING; i++)
      if (!pending_used[i]) begin
        entry = i;
        break;
      end
    if (entry < 0) begin
      fail("node memory model is full");
      return;
    end
    pending_used[entry] = 1'b1;
    pending_slot[entry] = slot;
    pending_line[entry] = line;
    pending_due[entry] = cycle + longint'(random_range(latency_low, latency_high));
    pending_stale[entry] = 1'b0;
    pending_count++;
  endtask

  // Take a node return out of the memory model
  task automatic take_return(input int port);
    int entry;
    entry = return_entry[port];
    if (pending_stale[entry])
      stale_returns++;
    else begin
      returns_counted++;
      slot_outstanding[pending_slot[entry]] = 1'b0;
      if (window_start >= 0 && window_end < 0)
        window_returns++;
    end
    pending_used[entry] = 1'b0;
    pending_count--;
    return_entry[port] = -1;
  endtask

  // Offer due nodes, held back or picked by row in the row contention rounds
  function automatic bit return_allowed(input int entry);
    if (!pending_used[entry] || pending_due[entry] > cycle || entry == return_entry[0] || entry == return_entry[1])
      return 1'b0;
    if (return_hold_row >= 0 && pending_slot[entry] % 4 == return_hold_row)
      return 1'b0;
    if (return_only_row >= 0 && pending_slot[entry] % 4 != return_only_row)
      return 1'b0;
    return 1'b1;
  endfunction

  // Pick a due node for a return port
  function automatic int pick_return();
    int count;
    int choice;
    count = 0;
    for (int i = 0; i < PENDING; i++)
      if (return_allowed(i))
        count++;
    if (count == 0)
      return -1;
    choice = random_range(0, count - 1);
    for (int i = 0; i < PENDING; i++)
      if (return_allowed(i)) begin
        if (choice == 0)
          return i;
        choice--;
      end
    return -1;
  endfunction

  // Fill a return port
  task automatic drive_return(input int port, input int entry);
    logic [1023:0] data;
    for (int word = 0; word < 32; word++)
      data[word * 32 +: 32] = next_random();
    data[567:0] = node_file[pending_line[entry]][567:0];
    return_entry[port] = entry;
    nret_valid[port] <= 1'b1;
    nret_slot[port] <= 7'(pending_slot[entry]);
    nret_data[port] <= data;
  endtask

  // Check that the two return ports alternate on one row
  // In a window the memory offers returns of one row only, so once each port has taken two of them, both ports'
  // entries are for that row. A port that takes two returns while the other stays full throughout has won the row
  // twice in a row.
  task automatic check_row_alternation(input bit [1:0] transfer);
    bit [1:0] refused;
    refused = nret_valid & ~nret_ready;
    for (int port = 0; port < 2; port++)
      if (!refused[port])
        row_other_broken[port] = 1'b1;
    if (transfer == 2'b11)
      row_last_port = -1;
    else if (transfer != 2'b00) begin
      for (int port = 0; port < 2; port++)
        if (transfer[port]) begin
          if (row_window_taken[0] >= 2 && row_window_taken[1] >= 2) begin
            if (row_last_port == port && !row_other_broken[1 - port])
              fail($sformatf("nret%0d took two returns for row %0d while nret%0d waited full with one for the same row", port, return_only_row, 1 - port));
            else if (refused[1 - port])
              row_checked_pairs++;
          end
          row_last_port = port;
          row_other_broken[1 - port] = 1'b0;
        end
    end
    for (int port = 0; port < 2; port++)
      row_window_taken[port] += int'(transfer[port]);
  endtask

  // Drop everything in flight at a core reset
  task automatic drop_for_reset();
    int dropped;
    dropped = 0;
    for (int index = 0; index < instance_count; index++)
      if (instance_state[index] == INSTANCE_FLYING) begin
        instance_state[index] = INSTANCE_DROPPED;
        tag_state[instance_tag[index]] = TAG_POISONED;
        offer_queue.push_front(instance_ray[index]);
        dropped++;
      end
    for (int slot = 0; slot < 128; slot++) begin
      slot_instance[slot] = -1;
      slot_active[slot] = 1'b0;
      slot_outstanding[slot] = 1'b0;
    end
    for (int i = 0; i < PENDING; i++)
      if (pending_used[i]) begin
        pending_stale[i] = 1'b1;
        pending_due[i] = cycle;
      end
    update_slot_queue.delete();
    update_tmax_queue.delete();
    update_instance_queue.delete();
    update_instance = -1;
    in_flight = 0;
    rays_completed = 0;
    returns_counted = 0;
    overflow_completions = 0;
    if (dropped != 0 || pending_count != 0)
      note($sformatf("core reset at cycle %0d drops %0d rays, %0d node returns become stale", cycle, dropped, pending_count));
  endtask

  // Check reset and halt rules on the outputs
  task automatic check_quiet_outputs();
    bit must_be_low;
    must_be_low = reset_run_before >= 2 || (reset_run_before == 0 && reset_run_older >= 2);
    if (must_be_low) begin
      if (ray_ready !== 1'b0 || dist_ready !== 1'b0 || nreq_valid !== 2'b00 || nret_ready !== 2'b00 || leaf_valid !== 2'b00 || done_valid !== 1'b0)
        fail($sformatf("outputs not low in reset: ray_ready %b dist_ready %b nreq_valid %b nret_ready %b leaf_valid %b done_valid %b", ray_ready, dist_ready, nreq_valid, nret_ready, leaf_valid, done_valid));
    end
    else if (rst_n && previous_reset_high) begin
      if ($isunknown({ray_ready, dist_ready, nreq_valid, nret_ready, leaf_valid, done_valid}))
        fail("a valid or ready output is unknown");
    end
    if (expect_halt && rst_n) begin
      if (ray_ready !== 1'b0)
        fail("ray_ready is high while the core should be halted");
      if (nreq_valid !== 2'b00 || leaf_valid !== 2'b00 || done_valid !== 1'b0)
        fail("a request, leaf or completion is offered while the core should be halted");
    end
  endtask

  // Check that offered outputs hold until taken
  task automatic check_holds();
    for (int port = 0; port < 2; port++) begin
      if (previous_nreq_pending[port] && (nreq_valid[port] !== 1'b1 || {nreq_slot[port], nreq_addr[port]} !== previous_nreq[port]))
        fail($sformatf("nreq%0d changed before it was taken", port));
      if (previous_leaf_pending[port] && (leaf_valid[port] !== 1'b1 || leaf_data[port] !== previous_leaf[port]))
        fail($sformatf("leaf%0d changed before it was taken", port));
    end
    if (previous_done_pending && (done_valid !== 1'b1 || done_data !== previous_done))
      fail("done changed before it was taken");
  endtask

  // Advance the core side by one edge
  task automatic core_edge();
    bit ray_transfer;
    bit dist_transfer;
    bit [1:0] request_transfer;
    bit [1:0] return_transfer;
    bit [1:0] leaf_transfer;
    bit done_transfer;
    bit update_offered;
    int index;
    int choice;
    cycle++;
    reset_run_older = reset_run_before;
    reset_run_before = reset_run;
    reset_run = rst_n ? 0 : reset_run + 1;
    check_quiet_outputs();
    if (reset_run == 1)
      drop_for_reset();
    ray_transfer = rst_n && ray_valid && ray_ready;
    dist_transfer = rst_n && dist_valid && dist_ready;
    request_transfer = {2{rst_n}} & nreq_valid & nreq_ready;
    return_transfer = {2{rst_n}} & nret_valid & nret_ready;
    leaf_transfer = {2{rst_n}} & leaf_valid & leaf_ready;
    done_transfer = rst_n && done_valid && done_ready;
    if (rst_n && previous_reset_high)
      check_holds();
    if (rst_n && done_valid)
      check_done_offer();

    // Take distance updates
    if (dist_transfer) begin
      updates_sent++;
      if (update_instance >= 0) begin
        index = update_instance;
        instance_updates[index]--;
        if (instance_mode[index] == MODE_LOWERED) begin
          if (!instance_limited[index] || r19_key(dist_tmax[31:13]) < r19_key(instance_limit[index]))
            instance_limit[index] = dist_tmax[31:13];
          instance_limited[index] = 1'b1;
          instance_limit_cycle[index] = cycle;
        end
      end
      update_instance = -1;
    end

    // Take node requests and returns
    for (int port = 0; port < 2; port++)
      if (request_transfer[port])
        take_request(port);
    for (int port = 0; port < 2; port++)
      if (return_transfer[port])
        take_return(port);
    if (row_window)
      check_row_alternation(return_transfer);

    // Take leaves and completions
    take_leaves(leaf_transfer);
    if (done_transfer)
      take_done();

    // Take the intake after the completions of the same edge
    if (ray_transfer) begin
      index = offered_instance;
      instance_state[index] = INSTANCE_FLYING;
      instance_accept_cycle[index] = cycle;
      offered_instance = -1;
      in_flight++;
      rays_accepted++;
      if (in_flight > FULL_LOAD)
        fail($sformatf("%0d rays in flight, more than %0d", in_flight, FULL_LOAD));
      if (in_flight > in_flight_peak)
        in_flight_peak = in_flight;
    end
    if (in_flight >= FULL_LOAD) begin
      full_load_cycles++;
      if (full_load_cycle < 0)
        full_load_cycle = cycle;
    end

    // Check that ray_ready is high while fewer than the full load of rays are in flight
    // A completion frees its slot a few cycles after its transfer, so ray_ready may stay low for READY_LAG edges.
    if (ready_arm_pending && rst_n && ray_ready === 1'b1) begin
      ready_arm_pending = 1'b0;
      ready_check = 1'b1;
      ready_low_run = 0;
    end
    if (ready_check && rst_n && in_flight < FULL_LOAD && ray_ready !== 1'b1) begin
      ready_low_run++;
      if (ready_low_run > ready_low_longest)
        ready_low_longest = ready_low_run;
      if (ready_low_run == READY_LAG + 1)
        fail($sformatf("ray_ready low for %0d edges with %0d rays in flight", ready_low_run, in_flight));
    end
    else
      ready_low_run = 0;

    // Count the throughput window
    if (window_start < 0 && window_armed >= 0 && ((full_load_cycle >= 0 && cycle >= full_load_cycle + FILL_CYCLES) || cycle >= window_armed + 1500))
      window_start = cycle;
    if (window_start >= 0 && window_end < 0) begin
      for (int port = 0; port < 2; port++) begin
        window_ready_low[port] += int'(nret_ready[port] == 1'b0);
        window_blocked[port] += int'(nret_valid[port] && !nret_ready[port]);
      end
      if (cycle >= window_start + WINDOW_CYCLES)
        window_end = cycle;
    end
    for (int port = 0; port < 2; port++)
      if (request_hold_low[port] && request_transfer[1 - port])
        stall_requests[1 - port]++;

    // Remember what stays offered
    previous_reset_high = rst_n;
    previous_nreq_pending = nreq_valid & ~request_transfer;
    previous_leaf_pending = leaf_valid & ~leaf_transfer;
    previous_done_pending = done_valid && !done_transfer;
    for (int port = 0; port < 2; port++) begin
      previous_nreq[port] = {nreq_slot[port], nreq_addr[port]};
      previous_leaf[port] = leaf_data[port];
    end
    previous_done = done_data;

    // Offer the next ray
    if (!ray_valid || ray_transfer) begin
      if (intake_repeat && offer_queue.size() == 0)
        queue_all_rays();
      if (intake_enable && offer_queue.size() != 0) begin
        index = open_instance(offer_queue.pop_front());
        if (index >= 0) begin
          offered_instance = index;
          ray_valid <= 1'b1;
          ray_data <= {instance_tag[index], ray_file[instance_ray[index]][271:0]};
        end
      end
      else
        ray_valid <= 1'b0;
    end

    // Offer the next update
    update_offered = dist_valid && !dist_transfer;
    if (!dist_valid || dist_transfer) begin
      if (update_slot_queue.size() != 0) begin
        update_offered = 1'b1;
        update_instance = update_instance_queue.pop_front();
        dist_valid <= 1'b1;
        dist_slot <= 7'(update_slot_queue.pop_front());
        dist_tmax <= update_tmax_queue.pop_front();
      end
      else
        dist_valid <= 1'b0;
    end

    // Offer node returns
    for (int port = 0; port < 2; port++)
      if (nret_valid[port] && !return_transfer[port])
        continue;
      else begin
        choice = pick_return();
        if (choice >= 0)
          drive_return(port, choice);
        else begin
          return_entry[port] = -1;
          nret_valid[port] <= 1'b0;
        end
      end

    // Set request port readiness
    for (int port = 0; port < 2; port++) begin
      if (request_stall_left[port] > 0)
        request_stall_left[port]--;
      else if (request_random_stalls && random_range(0, 9) == 0)
        request_stall_left[port] = random_range(1, 3);
      nreq_ready[port] <= !request_hold_low[port] && request_stall_left[port] == 0;
    end

    // Set east readiness
    if (leaf_hold)
      leaf_ready <= 2'b00;
    else if (leaf_pattern)
      leaf_ready <= (cycle % 30 < 20) ? 2'b00 : 2'b11;
    else if (east_random_stalls)
      leaf_ready <= {random_range(0, 3) != 0, random_range(0, 3) != 0};
    else
      leaf_ready <= 2'b11;
    if (done_wait_updates)
      done_ready <= update_slot_queue.size() == 0 && !update_offered;
    else if (east_random_stalls)
      done_ready <= random_range(0, 2) != 0;
    else
      done_ready <= 1'b1;

    if (cycle >= longint'(watchdog_cycles)) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
      finish_run();
    end
  endtask

  always @(posedge clk)
    if (!finished)
      core_edge();

  // Advance the ring side by one edge
  task automatic ring_edge();
    bit transfer;
    logic [7:0] value;
    ring_cycle++;

    // Check the byte forwarded at the previous edge, once the reset has acted
    if (ring_reset_cycles < 2)
      ;
    else if (ring_out_valid !== ring_expect_valid)
      fail($sformatf("ring_out_valid is %b one ring cycle after a transfer flag of %b", ring_out_valid, ring_expect_valid));
    else if (ring_expect_valid) begin
      if (!ring_expect_replaced && ring_out !== ring_expect_byte)
        fail($sformatf("ring byte %0d forwarded as %h, expected %h", ring_expect_position, ring_out, ring_expect_byte));
      ring_frame_bytes[ring_expect_position] = ring_out;
      if (ring_expect_position == 5) begin
        for (int i = 0; i < 6; i++)
          ring_result[i] = ring_frame_bytes[i];
        ring_frames_done++;
      end
    end

    // Take this edge's transfer
    transfer = ring_rst_n && ring_in_valid;
    ring_expect_valid = transfer;
    ring_expect_replaced = 1'b0;
    if (!ring_rst_n) begin
      ring_position = 0;
      ring_reset_cycles++;
    end

    // End a frame after eight idle cycles in a row
    if (!ring_rst_n || transfer)
      ring_idle_run = 0;
    else if (ring_idle_run < RING_IDLE_END) begin
      ring_idle_run++;
      if (ring_idle_run == RING_IDLE_END && ring_position != 0) begin
        ring_frames_cut++;
        ring_position = 0;
      end
    end
    if (transfer && ring_position == 5)
      ring_last_in_reset = !rst_n;
    if (transfer) begin
      value = ring_in;
      ring_expect_position = ring_position;
      ring_expect_byte = value;
      if (ring_position == 0) begin
        ring_hop = value;
        ring_expect_byte = value - 8'd1;
      end
      else if (ring_position == 1)
        ring_command = value;
      else
        ring_expect_replaced = ring_hop == 8'd0 && !ring_command[7];
      ring_position = ring_position == 5 ? 0 : ring_position + 1;
    end

    // Drive the next byte
    if (ring_gap_left > 0) begin
      ring_gap_left--;
      ring_in_valid <= 1'b0;
    end
    else if (ring_send_byte.size() != 0) begin
      ring_gap_left = ring_send_gap.pop_front();
      ring_in <= ring_send_byte.pop_front();
      ring_in_valid <= 1'b1;
    end
    else
      ring_in_valid <= 1'b0;
  endtask

  always @(posedge ring_clk)
    if (!finished)
      ring_edge();

  // Queue a frame's bytes for the ring driver
  function automatic void ring_queue_frame(input logic [7:0] hop, input logic [7:0] command, input logic [31:0] data, input int gap_max);
    logic [7:0] bytes [6];
    bytes[0] = hop;
    bytes[1] = command;
    for (int i = 0; i < 4; i++)
      bytes[2 + i] = data[i * 8 +: 8];
    for (int i = 0; i < 6; i++) begin
      ring_send_byte.push_back(bytes[i]);
      ring_send_gap.push_back(gap_max == 0 ? 0 : random_range(0, gap_max));
    end
  endfunction

  // Queue a frame with the same number of idle cycles after every byte
  function automatic void ring_queue_spaced(input logic [7:0] hop, input logic [7:0] command, input logic [31:0] data, input int gap);
    ring_queue_frame(hop, command, data, 0);
    for (int i = 0; i < 6; i++)
      ring_send_gap[ring_send_gap.size() - 6 + i] = gap;
  endfunction

  // Start a frame without waiting for it
  task automatic ring_begin_frame(input logic [7:0] hop, input logic [7:0] command, input logic [31:0] data, output int frames);
    @(negedge ring_clk);
    frames = ring_frames_done;
    ring_queue_frame(hop, command, data, 0);
  endtask

  // Wait until the ring has taken one byte of the frame under way
  task automatic wait_ring_byte(input int position);
    for (int waited = 0; waited < 40; waited++) begin
      @(negedge ring_clk);
      if (ring_expect_valid && ring_expect_position == position)
        return;
    end
    fail($sformatf("byte %0d of the frame under way was not taken", position));
  endtask

  // Wait for the forwarded copy of a frame
  task automatic ring_wait_frame(input int frames, input logic [7:0] command, output logic [7:0] forwarded [6]);
    int waited;
    waited = 0;
    while (ring_frames_done == frames && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_frames_done == frames) begin
      fail("ring frame was not forwarded");
      for (int i = 0; i < 6; i++)
        forwarded[i] = 8'hxx;
      return;
    end
    for (int i = 0; i < 6; i++)
      forwarded[i] = ring_result[i];
    if (forwarded[1] !== command)
      fail($sformatf("ring command forwarded as %h, sent %h", forwarded[1], command));
  endtask

  // Send a frame and return the forwarded copy
  task automatic ring_frame(input logic [7:0] hop, input logic [7:0] command, input logic [31:0] data, input int gap_max, output logic [7:0] forwarded [6]);
    int frames;
    @(negedge ring_clk);
    frames = ring_frames_done;
    ring_queue_frame(hop, command, data, gap_max);
    ring_wait_frame(frames, command, forwarded);
  endtask

  function automatic logic [31:0] frame_data(input logic [7:0] forwarded [6]);
    return {forwarded[5], forwarded[4], forwarded[3], forwarded[2]};
  endfunction

  // Read and write ring registers of this engine
  task automatic ring_read(input logic [6:0] index, output logic [31:0] value);
    logic [7:0] forwarded [6];
    ring_frame(8'd0, {1'b0, index}, 32'hA5C3_5A3C, 0, forwarded);
    value = frame_data(forwarded);
  endtask

  // Write a register, and follow CONTROL.run with the ray_ready check
  task automatic ring_write(input logic [6:0] index, input logic [31:0] value);
    logic [7:0] forwarded [6];
    if (index == REGISTER_CONTROL)
      stop_ready_check();
    ring_frame(8'd0, {1'b1, index}, value, 0, forwarded);
    if (frame_data(forwarded) !== value)
      fail($sformatf("write frame data forwarded as %h, sent %h", frame_data(forwarded), value));
    if (index == REGISTER_CONTROL && value[0])
      ready_arm_pending = 1'b1;
  endtask

  function automatic void stop_ready_check();
    ready_check = 1'b0;
    ready_arm_pending = 1'b0;
    ready_low_run = 0;
  endfunction

  task automatic ring_write_spaced(input logic [6:0] index, input logic [31:0] value, input int gap);
    logic [7:0] forwarded [6];
    int frames;
    @(negedge ring_clk);
    frames = ring_frames_done;
    ring_queue_spaced(8'd0, {1'b1, index}, value, gap);
    ring_wait_frame(frames, {1'b1, index}, forwarded);
    if (frame_data(forwarded) !== value)
      fail($sformatf("spaced write frame data forwarded as %h, sent %h", frame_data(forwarded), value));
  endtask

  task automatic ring_expect(input logic [6:0] index, input logic [31:0] expected, input string name);
    logic [31:0] value;
    ring_read(index, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // Poll a counter until it settles on a value
  task automatic ring_settle(input logic [6:0] index, input logic [31:0] expected, input string name);
    logic [31:0] value;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_read(index, value);
      if (value === expected)
        return;
    end
    fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // Wait on the core clock
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Start the engine as software does after a reset
  task automatic start_engine();
    restart_engine(1'b1, ROOT_ADDRESS);
  endtask

  // Start with ROOT rewritten, or with the value the ring already holds
  task automatic restart_engine(input bit write_root, input logic [31:0] root);
    logic [31:0] status;
    int reads;
    bit ready;

    // Wait for the refresh before anything else
    status = '0;
    for (int attempt = 0; attempt < 40 && status !== 32'h0000_0003; attempt++)
      ring_read(REGISTER_STATUS, status);
    if (status !== 32'h0000_0003)
      fail($sformatf("STATUS reads %h after the reset, expected halted with a valid configuration", status));
    ring_expect(REGISTER_CONTROL, 32'd0, "CONTROL after the core reset");
    if (write_root)
      ring_write(REGISTER_ROOT, root);
    else
      ring_expect(REGISTER_ROOT, root, "ROOT written across the core reset");
    root_address = root;

    // Write run while STATUS still shows the halt
    ring_expect(REGISTER_STATUS, 32'h0000_0003, "STATUS just before CONTROL.run is written");
    expect_halt = 1'b0;
    ring_write(REGISTER_CONTROL, 32'd1);

    // Check that the halt bit falls within the status lag and stays low
    reads = 0;
    status = 32'h0000_0003;
    while (status === 32'h0000_0003 && reads < STATUS_LAG_READS) begin
      ring_read(REGISTER_STATUS, status);
      reads++;
    end
    if (status !== 32'h0000_0002)
      fail($sformatf("STATUS reads %h at read %0d after CONTROL.run was written, expected 00000002", status, reads));
    ring_expect(REGISTER_STATUS, 32'h0000_0002, "STATUS once the halt has ended");
    ready = ray_ready === 1'b1;
    for (int waited = 0; waited < 1000 && !ready; waited++) begin
      @(negedge clk);
      ready = ray_ready === 1'b1;
    end
    if (!ready)
      fail("ray_ready did not rise after CONTROL.run was written");
    note($sformatf("engine started at cycle %0d with root %h, STATUS showed the halt end at read %0d", cycle, root, reads));
  endtask

  // Wait until every accepted ray has completed
  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while ((in_flight != 0 || ray_valid || offer_queue.size() != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (in_flight != 0 || offer_queue.size() != 0) begin
      fail($sformatf("%0d rays still in flight and %0d not accepted after %0d cycles", in_flight, offer_queue.size(), limit));
      for (int index = 0; index < instance_count; index++)
        if (instance_state[index] == INSTANCE_FLYING)
          note($sformatf("  stuck: tag %h slot %0d next %s", instance_tag[index], instance_slot[index], expect_text(instance_next[index])));
    end
    wait_cycles(40);
    if (pending_count != 0)
      fail($sformatf("%0d node requests left unanswered", pending_count));
  endtask

  // Compare the ring counters with the bench's own
  task automatic check_counters();
    ring_settle(REGISTER_RAYS_DONE, 32'(rays_completed), "RAYS_DONE");
    ring_settle(REGISTER_NODES, 32'(returns_counted), "NODES");
    ring_settle(REGISTER_OVERFLOWS, 32'(overflow_completions), "OVERFLOWS");
    ring_expect(REGISTER_STATUS, 32'h0000_0002, "STATUS");
    ring_expect(REGISTER_ID, ID_VALUE, "ID");
    note($sformatf("%0d rays, %0d node returns, %0d leaves (%0d pairs of one ray in one cycle), %0d overflows, %0d updates, peak %0d rays in flight", rays_completed, returns_counted, leaves_seen, same_cycle_pairs, overflow_completions, updates_sent, in_flight_peak));
    note($sformatf("%0d cycles at full load, ray_ready low at most %0d edges in a row below it", full_load_cycles, ready_low_longest));
  endtask

  // Run the queued rays to the end
  task automatic run_rays(input int limit);
    intake_enable = 1'b1;
    wait_quiet(limit);
    intake_enable = 1'b0;
  endtask

  // Wait until the engine holds a given load
  task automatic wait_load(input int load, input int limit);
    int waited;
    waited = 0;
    while (in_flight < load && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (in_flight < load)
      fail($sformatf("only %0d rays in flight after %0d cycles, the run needs %0d", in_flight, limit, load));
  endtask

  // Sustained workload
  task automatic test_workload();
    real rate;
    load_cases("workload");
    start_engine();
    intake_repeat = 1'b1;
    intake_enable = 1'b1;
    window_armed = cycle;
    while (window_end < 0)
      wait_cycles(100);
    intake_enable = 1'b0;
    intake_repeat = 1'b0;
    offer_queue.delete();
    rate = real'(window_returns) / real'(WINDOW_CYCLES);
    if (full_load_cycle < 0 || full_load_cycle > window_start)
      note($sformatf("the engine never held %0d rays before the window, peak %0d", FULL_LOAD, in_flight_peak));
    note($sformatf("window cycles %0d to %0d: %0d node returns accepted", window_start, window_end, window_returns));
    note($sformatf("nret0_ready low %0d cycles, nret1_ready low %0d cycles of %0d", window_ready_low[0], window_ready_low[1], WINDOW_CYCLES));
    note($sformatf("nret0 blocked %0d cycles, nret1 blocked %0d cycles of %0d", window_blocked[0], window_blocked[1], WINDOW_CYCLES));
    note($sformatf("FIGURE visits_per_cycle %0.3f", rate));
    note($sformatf("FIGURE window_start_ns %0.1f", real'(window_start) * period_ns));
    note($sformatf("FIGURE window_end_ns %0.1f", real'(window_end) * period_ns));
    wait_quiet(15000);
    check_counters();
  endtask

  // Offer returns for free slots, which are taken and dropped
  task automatic return_to_free_slots();
    int entry;
    int waited;
    int stale_before;
    stale_before = stale_returns;
    for (int slot = 0; slot < 128; slot += 13)
      if (slot_exists(7'(slot)) && !slot_active[slot]) begin
        entry = -1;
        for (int i = 0; i < PENDING && entry < 0; i++)
          if (!pending_used[i])
            entry = i;
        pending_used[entry] = 1'b1;
        pending_slot[entry] = slot;
        pending_line[entry] = int'(next_random() % 32'(node_count));
        pending_due[entry] = cycle;
        pending_stale[entry] = 1'b1;
        pending_count++;
      end
    waited = 0;
    while (pending_count != 0 && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    if (pending_count != 0)
      fail($sformatf("%0d node returns for free slots not accepted", pending_count));
    wait_cycles(100);
    note($sformatf("%0d node returns for free slots accepted and dropped", stale_returns - stale_before));
  endtask

  // Passes over a case set
  task automatic test_set(input string name, input int passes);
    load_cases(name);
    start_engine();
    for (int pass = 0; pass < passes; pass++)
      queue_all_rays();
    run_rays(15000);
    return_to_free_slots();
    check_counters();
  endtask

  // The basic set, then the time_edges set, whose child time ranges end past 65535
  task automatic test_basic();
    test_set("basic", 1);
    load_cases("time_edges");
    queue_all_rays();
    run_rays(15000);
    check_counters();
  endtask

  // Random request stalls
  task automatic test_request_stalls();
    load_cases("workload");
    start_engine();
    request_random_stalls = 1'b1;
    east_random_stalls = 1'b1;
    queue_all_rays();
    run_rays(15000);
    request_random_stalls = 1'b0;
    east_random_stalls = 1'b0;
    check_counters();
  endtask

  // Hold one request port low while the other carries on
  task automatic stall_one_port(input int port, input int length);
    int carried_before;
    int carried;
    carried_before = stall_requests[1 - port];
    request_hold_low[port] = 1'b1;
    note($sformatf("request port %0d held low from cycle %0d for %0d cycles with %0d rays in flight", port, cycle, length, in_flight));
    wait_cycles(length);
    request_hold_low[port] = 1'b0;
    carried = stall_requests[1 - port] - carried_before;
    note($sformatf("port %0d carried %0d requests during the stall", 1 - port, carried));
    if (carried < length / 4)
      fail($sformatf("port %0d carried only %0d requests while port %0d was stalled", 1 - port, carried, port));
  endtask

  // Note whether the slots of tiles 12 and up were used
  task automatic note_high_tiles();
    if (TILES > 12 && high_tile_seen)
      note("slots of tiles 12 and up were used");
    else if (TILES > 12)
      note("slots of tiles 12 and up were not used");
  endtask

  // Request ports stalled at full load: port 1, then port 0, then both, back to back
  task automatic test_port_stall();
    load_cases("workload");
    start_engine();
    intake_repeat = 1'b1;
    intake_enable = 1'b1;
    wait_load(FULL_LOAD, 3000);
    wait_cycles(100);
    stall_one_port(1, 200);
    stall_one_port(0, 200);
    request_hold_low = '{1'b1, 1'b1};
    note($sformatf("both request ports held low from cycle %0d for 100 cycles with %0d rays in flight", cycle, in_flight));
    wait_cycles(100);
    request_hold_low = '{1'b0, 1'b0};
    note_high_tiles();
    wait_cycles(600);
    row_contention();
    intake_enable = 1'b0;
    intake_repeat = 1'b0;
    offer_queue.delete();
    wait_quiet(15000);
    check_counters();
    report_grant_waits();
  endtask

  // Both request ports stalled at full load, first with the workload, then just after the arbiter's pointer has
  // passed slot 0 while rays complete and new rays take their slots
  task automatic test_both_ports_stall();
    int waited;
    int completed_before;
    int accepted_before;
    load_cases("workload");
    start_engine();
    intake_repeat = 1'b1;
    intake_enable = 1'b1;
    wait_load(FULL_LOAD, 3000);
    wait_cycles(100);
    request_hold_low = '{1'b1, 1'b1};
    note($sformatf("both request ports held low from cycle %0d for 60 cycles with %0d rays in flight", cycle, in_flight));
    wait_cycles(60);
    request_hold_low = '{1'b0, 1'b0};
    note_high_tiles();
    wait_cycles(600);
    intake_enable = 1'b0;
    intake_repeat = 1'b0;
    offer_queue.delete();
    wait_quiet(15000);
    check_counters();
    if (!probes_built()) begin
      fail("this run needs the bench probes inside the top");
      return;
    end

    // Fill the engine with the short rays of the time_edges set, most of which end with their first node
    load_cases("time_edges");
    intake_repeat = 1'b1;
    intake_enable = 1'b1;
    wait_load(FULL_LOAD, 3000);

    // Stall both ports in the cycle after the pointer has passed slot 0
    waited = 0;
    while (arbiter_pointer() != 1 && waited < 5000) begin
      wait_cycles(1);
      waited++;
    end
    if (arbiter_pointer() != 1)
      fail("the arbiter's pointer never stood just past slot 0");
    request_hold_low = '{1'b1, 1'b1};
    completed_before = rays_completed;
    accepted_before = rays_accepted;
    note($sformatf("both request ports held low from cycle %0d, pointer at arbiter position %0d, %0d rays in flight", cycle, arbiter_pointer(), in_flight));

    // Keep them low until 16 rays have completed and 16 new ones have been taken
    waited = 0;
    while ((rays_completed - completed_before < 16 || rays_accepted - accepted_before < 16) && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    note($sformatf("ports released at cycle %0d after %0d cycles: %0d rays completed, %0d taken, pointer at %0d", cycle, waited, rays_completed - completed_before, rays_accepted - accepted_before, arbiter_pointer()));
    if (rays_completed - completed_before < 16 || rays_accepted - accepted_before < 16)
      fail("fewer than 16 rays completed and were replaced while both ports were stalled");
    request_hold_low = '{1'b0, 1'b0};
    wait_cycles(600);
    intake_enable = 1'b0;
    intake_repeat = 1'b0;
    offer_queue.delete();
    wait_quiet(15000);
    check_counters();
    report_grant_waits();
  endtask

  // Leaf ports held low while completions flow
  task automatic test_leaf_backpressure();
    int picked;
    load_cases("workload");
    start_engine();
    picked = 0;
    for (int ray = 0; ray < ray_count; ray++)
      if (ray_leaves[ray] == 1) begin
        offer_queue.push_back(ray);
        picked++;
      end
    note($sformatf("%0d one-leaf rays", picked));
    if (picked == 0)
      fail("the workload set has no ray with exactly one leaf");
    for (int pass = 0; pass < 3 && offer_queue.size() < 300; pass++)
      for (int i = 0; i < picked; i++)
        offer_queue.push_back(offer_queue[i]);
    leaf_pattern = 1'b1;
    run_rays(15000);
    leaf_pattern = 1'b0;
    check_counters();
    leaf_round_robin();
    check_counters();
  endtask

  // Distance updates from the intersection unit
  task automatic test_distance_updates();
    int lowered;
    load_cases("workload");
    start_engine();
    done_wait_updates = 1'b1;
    update_modes = 1'b1;
    queue_all_rays();
    run_rays(15000);
    update_modes = 1'b0;
    lowered = 0;
    for (int index = 0; index < instance_count; index++)
      lowered += int'(instance_mode[index] == MODE_LOWERED);
    note($sformatf("%0d rays with lowered t-max, %0d updates sent", lowered, updates_sent));
    if (lowered == 0)
      fail("no ray had its t-max lowered");

    // Send updates to free slots, which ignore them
    for (int slot = 0; slot < 128; slot++)
      if (slot_exists(7'(slot))) begin
        update_slot_queue.push_back(slot);
        update_tmax_queue.push_back(32'd0);
        update_instance_queue.push_back(-1);
      end
    while (update_slot_queue.size() != 0 || dist_valid)
      wait_cycles(1);
    for (int ray = 0; ray < ray_count && ray < 192; ray++)
      offer_queue.push_back(ray);
    run_rays(15000);
    check_counters();
  endtask

  // Fill the engine and wait for returns, leaves and completions in flight
  task automatic fill_for_reset();
    int waited;
    int completed_before;
    completed_before = rays_completed;
    intake_repeat = 1'b1;
    intake_enable = 1'b1;
    wait_load(FULL_LOAD, 3000);
    waited = 0;
    while ((pending_count < 4 || rays_completed - completed_before < 16 || !leaf_valid[0]) && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    if (pending_count < 4 || rays_completed - completed_before < 16)
      fail("traffic did not reach the middle of the run before the core reset");
  endtask

  // Pulse the core reset, aligned to clk
  task automatic reset_core(input int length);
    @(negedge clk);
    note($sformatf("core reset from cycle %0d for %0d cycles with %0d rays in flight and %0d returns pending", cycle, length, in_flight, pending_count));
    expect_halt = 1'b1;
    stop_ready_check();
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  // Check that old returns and an update are taken and dropped right after the reset
  task automatic check_reset_drain();
    int waited;
    int stale_before;
    bit taken;
    stale_before = stale_returns;
    update_slot_queue.push_back(0);
    update_tmax_queue.push_back(32'd0);
    update_instance_queue.push_back(-1);
    taken = 1'b0;
    for (waited = 0; waited < 10 && !taken; waited++) begin
      wait_cycles(1);
      taken = stale_returns > stale_before;
    end
    if (!taken)
      fail("no node return was accepted in the ten cycles after the core reset");
    waited = 0;
    while ((pending_count != 0 || dist_valid) && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    if (pending_count != 0)
      fail($sformatf("%0d stale node returns not accepted while halted", pending_count));
    if (dist_valid)
      fail("a distance update was not accepted while halted");
    note($sformatf("%0d stale node returns accepted and dropped while halted", stale_returns - stale_before));
  endtask

  // Keep the core halted after the refresh and feed it returns and updates
  task automatic hold_halt();
    logic [31:0] status;
    int waited;
    status = '0;
    for (int attempt = 0; attempt < 40 && status !== 32'h0000_0003; attempt++)
      ring_read(REGISTER_STATUS, status);
    if (status !== 32'h0000_0003)
      fail($sformatf("STATUS reads %h after the core reset, expected halted with a valid configuration", status));
    if (!ray_valid)
      fail("no ray is offered to the halted core");
    return_to_free_slots();
    for (int slot = 0; slot < 128; slot += 5)
      if (slot_exists(7'(slot))) begin
        update_slot_queue.push_back(slot);
        update_tmax_queue.push_back(32'd0);
        update_instance_queue.push_back(-1);
      end
    waited = 0;
    while ((update_slot_queue.size() != 0 || dist_valid) && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    if (update_slot_queue.size() != 0 || dist_valid)
      fail("distance updates were not accepted while halted after the refresh");
    wait_cycles(HALT_HOLD_CYCLES);
    ring_expect(REGISTER_STATUS, 32'h0000_0003, "STATUS while the core waits for run");
    note($sformatf("core still halted at cycle %0d with a ray offered", cycle));
  endtask

  // Release the ring reset with a read of STATUS whose first byte comes at the first edge after release
  // Three idle cycles put the command byte, which loads the value, at the fifth edge after release. The status
  // crossing's four-phase handshake and two-flop synchronizers then let the ring hold only a report requested before
  // release, and the refresh answer cannot leave the ring before it is out of reset, so that report was made before
  // the core could capture any configuration.
  task automatic release_ring_reading_status();
    logic [7:0] forwarded [6];
    logic [31:0] status;
    int frames;
    @(negedge ring_clk);
    frames = ring_frames_done;
    ring_rst_n = 1'b1;
    ring_queue_frame(8'd0, {1'b0, REGISTER_STATUS}, 32'h0, 0);
    ring_in = ring_send_byte.pop_front();
    void'(ring_send_gap.pop_front());
    ring_gap_left = STATUS_COMMAND_GAP;
    ring_in_valid = 1'b1;
    ring_wait_frame(frames, {1'b0, REGISTER_STATUS}, forwarded);
    status = frame_data(forwarded);
    note($sformatf("STATUS reads %h as the ring leaves its reset, %0d cycles after the core reset ended", status, cycle - core_release_cycle));
    if (status[1] !== 1'b0 || status[31:2] !== 30'd0)
      fail($sformatf("STATUS reads %h before the core can have captured its refresh, expected bit 1 clear", status));
  endtask

  // Core reset in mid-traffic, three times, the first two against a ring write and the third inside a ring reset
  task automatic test_core_reset();
    int frames;
    logic [7:0] forwarded [6];
    load_cases("workload");
    start_engine();

    // Reset from the edge that takes byte 4 of a ROOT write
    // An eight-cycle reset then ends about two nanoseconds before byte 5, so the write completes right after release,
    // before the refresh can have cleared run in the ring, and its transfer carries run set.
    fill_for_reset();
    ring_begin_frame(8'd0, {1'b1, REGISTER_ROOT}, ROOT_MOVED, frames);
    wait_ring_byte(3);
    @(posedge ring_clk);
    reset_core(8);
    check_reset_drain();
    ring_wait_frame(frames, {1'b1, REGISTER_ROOT}, forwarded);
    if (ring_last_in_reset)
      fail("the ROOT write ended during the core reset, not after it");
    hold_halt();

    // Restart without rewriting ROOT, so rays must fetch the moved root
    intake_repeat = 1'b0;
    while (offer_queue.size() > FULL_LOAD + 32)
      void'(offer_queue.pop_back());
    restart_engine(1'b0, ROOT_MOVED);
    run_rays(15000);
    check_counters();

    // Reset across the last byte of a CONTROL write with run set
    fill_for_reset();
    ring_begin_frame(8'd0, {1'b1, REGISTER_CONTROL}, 32'd1, frames);
    wait_ring_byte(4);
    reset_core(20);
    check_reset_drain();
    ring_wait_frame(frames, {1'b1, REGISTER_CONTROL}, forwarded);
    if (!ring_last_in_reset)
      fail("the CONTROL write did not end during the core reset");
    hold_halt();

    // Restart with the usual root
    intake_repeat = 1'b0;
    while (offer_queue.size() > FULL_LOAD + 32)
      void'(offer_queue.pop_back());
    restart_engine(1'b1, ROOT_ADDRESS);
    run_rays(15000);
    check_counters();

    // Reset the core inside a ring reset, and read STATUS as the ring leaves it
    fill_for_reset();
    @(negedge ring_clk);
    stop_ready_check();
    ring_rst_n = 1'b0;
    note($sformatf("ring reset from ring cycle %0d", ring_cycle));
    repeat (2) @(negedge ring_clk);
    reset_core(8);
    check_reset_drain();
    while (cycle < core_release_cycle + RING_RESET_HOLD)
      wait_cycles(1);
    release_ring_reading_status();
    hold_halt();

    // Restart with ROOT written again, since the ring reset cleared it
    intake_repeat = 1'b0;
    while (offer_queue.size() > FULL_LOAD + 32)
      void'(offer_queue.pop_back());
    restart_engine(1'b1, ROOT_ADDRESS);
    run_rays(15000);
    check_counters();
  endtask

  // Cut a frame with a ring reset and send its tail after release
  task automatic ring_reset_tail();
    int accepted_before;
    int cut_before;

    // Reset after byte 2 of a ROOT write whose tail reads as a write of CONTROL.run
    note($sformatf("ring reset after byte 2 of a frame at ring cycle %0d", ring_cycle));
    accepted_before = rays_accepted;
    cut_before = ring_frames_cut;
    @(negedge ring_clk);
    ring_send_byte.push_back(8'd0);
    ring_send_gap.push_back(0);
    ring_send_byte.push_back({1'b1, REGISTER_ROOT});
    ring_send_gap.push_back(0);
    ring_send_byte.push_back(8'h80);
    ring_send_gap.push_back(0);
    wait_ring_byte(2);
    stop_ready_check();
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);

    // Send bytes 3 to 5 from the first edge after release, then exactly eight idle cycles
    ring_rst_n = 1'b1;
    ring_in = 8'h00;
    ring_in_valid = 1'b1;
    ring_gap_left = 0;
    ring_send_byte.push_back({1'b1, REGISTER_CONTROL});
    ring_send_gap.push_back(0);
    ring_send_byte.push_back(8'h01);
    ring_send_gap.push_back(RING_IDLE_END);
    ring_expect(REGISTER_ROOT, 32'd0, "ROOT after the tail of a cut frame");
    ring_expect(REGISTER_CONTROL, 32'd0, "CONTROL after the tail of a cut frame");
    if (ring_frames_cut != cut_before + 1)
      fail($sformatf("%0d frames ended by idle cycles around the ring reset, expected one", ring_frames_cut - cut_before));
    ring_expect(REGISTER_ID, ID_VALUE, "ID after the tail of a cut frame");

    // Write ROOT with the longest gaps a frame may have, then CONTROL
    ring_write_spaced(REGISTER_ROOT, ROOT_ADDRESS, RING_GAP_MAX);
    ring_expect(REGISTER_ROOT, ROOT_ADDRESS, "ROOT written with six idle cycles between bytes");
    ring_write(REGISTER_CONTROL, 32'd1);
    ring_expect(REGISTER_CONTROL, 32'd1, "CONTROL after the cut frame");
    wait_cycles(300);
    if (rays_accepted - accepted_before < 20)
      fail($sformatf("only %0d rays accepted around the cut frame", rays_accepted - accepted_before));
  endtask

  // Ring reset in mid-traffic
  task automatic test_ring_reset();
    int accepted_before;
    int frames;
    logic [7:0] forwarded [6];
    load_cases("workload");
    start_engine();
    intake_repeat = 1'b1;
    intake_enable = 1'b1;
    wait_load(FULL_LOAD / 2, 3000);

    // Reset the ring during a ROOT write
    @(negedge ring_clk);
    ring_send_byte.push_back(8'd0);
    ring_send_gap.push_back(0);
    ring_send_byte.push_back({1'b1, REGISTER_ROOT});
    ring_send_gap.push_back(0);
    ring_send_byte.push_back(8'h80);
    ring_send_gap.push_back(0);
    repeat (4) @(negedge ring_clk);
    stop_ready_check();
    ring_rst_n = 1'b0;
    ring_send_byte.push_back(8'h33);
    ring_send_gap.push_back(0);
    repeat (5) @(negedge ring_clk);
    accepted_before = rays_accepted;
    note($sformatf("ring reset released at ring cycle %0d", ring_cycle));

    // Read ID with its first byte at the first edge after release
    frames = ring_frames_done;
    ring_rst_n = 1'b1;
    ring_queue_frame(8'd0, {1'b0, REGISTER_ID}, 32'h0, 0);
    ring_in = ring_send_byte.pop_front();
    ring_gap_left = ring_send_gap.pop_front();
    ring_in_valid = 1'b1;
    ring_wait_frame(frames, {1'b0, REGISTER_ID}, forwarded);
    if (forwarded[0] !== 8'hFF || frame_data(forwarded) !== ID_VALUE)
      fail($sformatf("ID frame in the first cycle after the ring reset forwarded as hop %h data %h", forwarded[0], frame_data(forwarded)));
    ring_expect(REGISTER_ROOT, 32'd0, "ROOT after the ring reset");
    ring_expect(REGISTER_CONTROL, 32'd0, "CONTROL after the ring reset");
    wait_cycles(300);
    if (rays_accepted - accepted_before < 20)
      fail($sformatf("only %0d rays accepted after the ring reset", rays_accepted - accepted_before));

    // Rewrite the registers as software does
    ring_write(REGISTER_ROOT, ROOT_ADDRESS);
    ring_write(REGISTER_CONTROL, 32'd1);
    ring_expect(REGISTER_ROOT, ROOT_ADDRESS, "ROOT after the rewrite");
    ring_expect(REGISTER_CONTROL, 32'd1, "CONTROL after the rewrite");
    wait_cycles(500);
    ring_reset_tail();
    intake_enable = 1'b0;
    intake_repeat = 1'b0;
    offer_queue.delete();
    wait_quiet(15000);
    check_counters();
  endtask

  // Configuration ring frames and registers
  task automatic test_ring_config();
    logic [7:0] forwarded [6];
    int accepted_before;
    load_cases("basic");
    start_engine();

    // Check identity and read-only registers
    ring_expect(REGISTER_ID, ID_VALUE, "ID");
    ring_write(REGISTER_ID, 32'h0000_0000);
    ring_expect(REGISTER_ID, ID_VALUE, "ID after a write");
    ring_write(REGISTER_RAYS_DONE, 32'hFFFF_FFFF);
    ring_settle(REGISTER_RAYS_DONE, 32'd0, "RAYS_DONE after a write");

    // Send frames for engines further down the ring
    for (int hop = 1; hop < 4; hop++) begin
      ring_frame(8'(hop), {1'b1, REGISTER_ROOT}, 32'h1234_5680, 2, forwarded);
      if (forwarded[0] !== 8'(hop - 1) || frame_data(forwarded) !== 32'h1234_5680)
        fail($sformatf("write with hop %0d forwarded as hop %h data %h", hop, forwarded[0], frame_data(forwarded)));
      ring_frame(8'(hop), {1'b0, REGISTER_ID}, 32'h0BAD_F00D, 2, forwarded);
      if (forwarded[0] !== 8'(hop - 1) || frame_data(forwarded) !== 32'h0BAD_F00D)
        fail($sformatf("read with hop %0d forwarded as hop %h data %h", hop, forwarded[0], frame_data(forwarded)));
    end
    ring_frame(8'hFF, {1'b1, REGISTER_CONTROL}, 32'd0, 0, forwarded);
    if (forwarded[0] !== 8'hFE)
      fail($sformatf("hop FF forwarded as %h", forwarded[0]));
    ring_expect(REGISTER_ROOT, ROOT_ADDRESS, "ROOT after frames for other engines");
    ring_expect(REGISTER_CONTROL, 32'd1, "CONTROL after frames for other engines");

    // Send a gapped frame with hop zero
    ring_frame(8'd0, {1'b0, REGISTER_ID}, 32'h0, 3, forwarded);
    if (forwarded[0] !== 8'hFF || frame_data(forwarded) !== ID_VALUE)
      fail($sformatf("gapped read of ID forwarded as hop %h data %h", forwarded[0], frame_data(forwarded)));

    // Write register patterns while no ray is offered
    foreach (value_patterns[i]) begin
      ring_frame(8'd0, {1'b1, REGISTER_ROOT}, value_patterns[i], 2, forwarded);
      ring_expect(REGISTER_ROOT, value_patterns[i], "ROOT pattern");
    end
    ring_write(REGISTER_ROOT, ROOT_ADDRESS);
    ring_write(7'h7F, 32'h0000_0000);
    ring_write(7'd7, 32'h0000_0000);
    ring_frame(8'd0, {1'b0, 7'h7F}, 32'h0, 0, forwarded);
    ring_frame(8'd0, {1'b0, 7'd7}, 32'h0, 0, forwarded);
    ring_expect(REGISTER_ROOT, ROOT_ADDRESS, "ROOT after writes to unused indices");
    ring_expect(REGISTER_CONTROL, 32'd1, "CONTROL after writes to unused indices");
    ring_write(REGISTER_CONTROL, 32'hFFFF_FFFF);
    ring_expect(REGISTER_CONTROL, 32'd1, "CONTROL after writing all ones");

    // Run with the basic set, then stop intake midway
    intake_repeat = 1'b1;
    intake_enable = 1'b1;
    wait_cycles(200);
    ring_write(REGISTER_CONTROL, 32'd0);
    wait_cycles(60);
    accepted_before = rays_accepted;
    wait_cycles(400);
    if (rays_accepted != accepted_before)
      fail($sformatf("%0d rays accepted with CONTROL.run clear", rays_accepted - accepted_before));
    if (!ray_valid)
      fail("no ray was offered while CONTROL.run was clear");
    ring_expect(REGISTER_STATUS, 32'h0000_0002, "STATUS with run clear");
    intake_repeat = 1'b0;
    offer_queue.delete();
    ring_write(REGISTER_CONTROL, 32'd1);
    wait_quiet(15000);
    intake_enable = 1'b0;
    check_counters();
    ring_fast_clock();
  endtask

  // Axis-parallel rays in waves, so that every tile meets every kind
  task automatic test_axis_parallel();
    int missing;
    load_cases("axis_parallel");
    start_engine();
    for (int first = 0; first < ray_count; first += AXIS_WAVE) begin
      for (int ray = first; ray < first + AXIS_WAVE && ray < ray_count; ray++)
        offer_queue.push_back(ray);
      run_rays(3000);
    end

    // Check that each tile completed rays parallel to every axis with both signs of zero
    missing = 0;
    for (int tile = 0; tile < TILES; tile++)
      for (int axis = 0; axis < 3; axis++)
        for (int sign = 0; sign < 2; sign++)
          if (!axis_seen[tile][axis][sign]) begin
            missing++;
            if (missing <= 5)
              note($sformatf("  tile %0d saw no ray parallel to axis %0d with inverse direction %s infinity", tile, axis, sign ? "minus" : "plus"));
          end
    if (missing != 0)
      fail($sformatf("%0d of %0d tile, axis and sign combinations were never exercised", missing, TILES * 6));
    else
      note($sformatf("every tile completed rays parallel to each axis with both signs of zero, %0d waves", (ray_count + AXIS_WAVE - 1) / AXIS_WAVE));
    return_to_free_slots();
    check_counters();
  endtask

  // Queue a full load in which, with slots taken lowest first, each tile gets one overflowing ray among clean ones
  // The overflowing ray takes a different local slot in each tile, so every local slot once holds the only ray of its
  // tile whose pushes are dropped.
  task automatic queue_one_overflow_per_tile();
    int overflowing [$];
    int clean [$];
    int tile;
    int local_slot;
    for (int ray = 0; ray < ray_count; ray++)
      if (ray_overflow[ray])
        overflowing.push_back(ray);
      else
        clean.push_back(ray);
    if (overflowing.size() == 0 || clean.size() == 0) begin
      fail("the stack_edges set needs rays with and without overflow");
      return;
    end
    for (int position = 0; position < FULL_LOAD; position++) begin
      tile = position % TILES;
      local_slot = position / TILES;
      if (local_slot == tile % 8)
        offer_queue.push_back(overflowing[position % overflowing.size()]);
      else
        offer_queue.push_back(clean[position % clean.size()]);
    end
  endtask

  // Deep stacks, with rays that overflow next to rays that do not in the same tile
  task automatic test_stack_edges();
    int mixed;
    bit tile_mixed [16];
    load_cases("stack_edges");
    start_engine();
    queue_one_overflow_per_tile();
    queue_all_rays();
    run_rays(20000);

    // Find tiles where an overflowing and a clean ray were in flight together
    for (int tile = 0; tile < 16; tile++)
      tile_mixed[tile] = 1'b0;
    for (int a = 0; a < instance_count; a++)
      for (int b = 0; b < instance_count; b++)
        if (instance_state[a] == INSTANCE_DONE && instance_state[b] == INSTANCE_DONE && instance_overflow[a] && !instance_overflow[b]
            && instance_slot[a] % 16 == instance_slot[b] % 16 && instance_accept_cycle[a] < instance_done_cycle[b]
            && instance_accept_cycle[b] < instance_done_cycle[a])
          tile_mixed[instance_slot[a] % 16] = 1'b1;
    mixed = 0;
    for (int tile = 0; tile < TILES; tile++)
      mixed += int'(tile_mixed[tile]);
    note($sformatf("%0d of %0d tiles held an overflowing and a clean ray at once", mixed, TILES));
    if (mixed != TILES)
      fail("some tiles never held an overflowing and a clean ray at once");
    return_to_free_slots();
    check_counters();
  endtask

  // Change the ring period between frames, so that the crossings meet clk at many phases
  task automatic ring_fast_period(input int choice);
    @(negedge ring_clk);
    ring_period_ps = RING_FAST_PERIODS[choice % 8];
    repeat (2) @(negedge ring_clk);
  endtask

  // Run the ring faster than the core clock and check that every write crosses
  task automatic ring_fast_clock();
    logic [31:0] root;
    int accepted_before;
    int next_ray;
    note($sformatf("ring_clk period %0d ps and shorter from cycle %0d", RING_FAST_PS, cycle));
    @(negedge ring_clk);
    ring_period_ps = RING_FAST_PS;
    repeat (4) @(negedge ring_clk);
    ring_expect(REGISTER_ID, ID_VALUE, "ID with the fast ring clock");
    ring_expect(REGISTER_STATUS, 32'h0000_0002, "STATUS with the fast ring clock");
    next_ray = 0;

    // Move the root with every write, and check the first request of the rays that follow
    for (int write = 0; write < RING_FAST_WRITES; write++) begin
      ring_fast_period(write);
      root = ROOT_ADDRESS + 32'(write + 1) * 32'h0010_0000;
      ring_write(REGISTER_ROOT, root);
      root_address = root;
      wait_cycles(CROSSING_CYCLES);
      for (int ray = 0; ray < 6; ray++) begin
        offer_queue.push_back(next_ray);
        next_ray = (next_ray + 1) % ray_count;
      end
      run_rays(3000);
      ring_expect(REGISTER_ROOT, root, "ROOT with the fast ring clock");
    end

    // Stop and restart intake through CONTROL.run
    for (int toggle = 0; toggle < 3; toggle++) begin
      ring_fast_period(2 * toggle + 1);
      ring_write(REGISTER_CONTROL, 32'd0);
      wait_cycles(CROSSING_CYCLES);
      accepted_before = rays_accepted;
      offer_queue.push_back(next_ray);
      next_ray = (next_ray + 1) % ray_count;
      intake_enable = 1'b1;
      wait_cycles(200);
      if (rays_accepted != accepted_before)
        fail("a ray was accepted after CONTROL.run = 0 was written with the fast ring clock");
      ring_expect(REGISTER_CONTROL, 32'd0, "CONTROL with the fast ring clock");
      ring_fast_period(2 * toggle + 2);
      ring_write(REGISTER_CONTROL, 32'd1);
      wait_quiet(3000);
      intake_enable = 1'b0;
      if (rays_accepted == accepted_before)
        fail("no ray was accepted after CONTROL.run = 1 was written with the fast ring clock");
    end
    check_counters();
    @(negedge ring_clk);
    ring_period_ps = RING_PERIOD_PS;
  endtask

  // Hold both leaf ports until the engine stops fetching, then check the round-robin over the controllers
  task automatic leaf_round_robin();
    int quiet;
    int waited;
    int requests_before;
    int waiting_tiles;
    int bound;
    int worst;
    int worst_tile;
    leaf_hold = 1'b1;
    for (int ray = 0; ray < ray_count && offer_queue.size() < FULL_LOAD; ray++)
      if (ray_leaves[ray] >= 2 && !ray_overflow[ray])
        offer_queue.push_back(ray);
    intake_enable = 1'b1;
    waited = 0;
    while ((offer_queue.size() != 0 || ray_valid) && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    intake_enable = 1'b0;

    // Wait until no request or return has moved for 100 cycles
    quiet = 0;
    waited = 0;
    while (quiet < 100 && waited < 6000) begin
      requests_before = requests_seen;
      wait_cycles(1);
      waited++;
      if (requests_seen == requests_before && pending_count == 0 && !nret_valid[0] && !nret_valid[1])
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 100)
      fail("the engine kept fetching while both leaf ports were held low");

    // Every tile with a busy slot now has a leaf waiting
    waiting_tiles = 0;
    for (int tile = 0; tile < 16; tile++) begin
      fairness_waiting[tile] = 1'b0;
      fairness_first[tile] = -1;
    end
    for (int slot = 0; slot < 128; slot++)
      if (slot_active[slot] && !fairness_waiting[slot % 16]) begin
        fairness_waiting[slot % 16] = 1'b1;
        waiting_tiles++;
      end
    note($sformatf("leaf ports released at cycle %0d with %0d rays in flight on %0d tiles", cycle, in_flight, waiting_tiles));
    if (waiting_tiles < TILES)
      fail($sformatf("only %0d tiles hold leaves when the leaf ports are released", waiting_tiles));
    fairness_leaves = 0;
    fairness_armed = 1'b1;
    leaf_hold = 1'b0;
    wait_quiet(15000);
    fairness_armed = 1'b0;

    // Each tile's first leaf may follow the leaves the queue already held and one of every other tile
    bound = LEAF_QUEUE_HELD + TILES - 1;
    worst = 0;
    worst_tile = -1;
    for (int tile = 0; tile < TILES; tile++) begin
      if (!fairness_waiting[tile])
        continue;
      if (fairness_first[tile] < 0)
        fail($sformatf("tile %0d held a leaf but none left after the release", tile));
      else if (fairness_first[tile] > worst) begin
        worst = fairness_first[tile];
        worst_tile = tile;
      end
    end
    note($sformatf("the first leaf of every waiting tile followed at most %0d others (tile %0d), bound %0d", worst, worst_tile, bound));
    if (worst > bound)
      fail($sformatf("tile %0d waited behind %0d leaves of other tiles after the release, more than %0d", worst_tile, worst, bound));
  endtask

  // Make both return ports contend for one row while new rays are written
  task automatic row_contention();
    int row;
    for (int round = 0; round < 8; round++) begin
      row = round % 4;

      // Let completions free slots in every row, then hold the row's returns
      intake_enable = 1'b0;
      wait_cycles(80);
      return_hold_row = row;
      wait_cycles(80);

      // Offer only the row's returns on both ports, and rays at the same time
      return_hold_row = -1;
      return_only_row = row;
      row_window_taken[0] = 0;
      row_window_taken[1] = 0;
      row_last_port = -1;
      row_window = 1'b1;
      intake_enable = 1'b1;
      wait_cycles(40);
      row_window = 1'b0;
      return_only_row = -1;
    end
    note($sformatf("row contention: %0d returns taken while the other port waited full, %0d rays started in the contended row meanwhile", row_checked_pairs, row_window_rays));
    if (row_checked_pairs < 20)
      fail("the return ports hardly ever contended for one row");
    if (row_window_rays < 8)
      fail("hardly any ray was written into the contended row");
  endtask

  // Probes inside the top, for the benches that tb/run.sh builds
  // The sign-off bench must not reach inside the design, and the gate netlists lack these signals, so the probes
  // are compiled only where RTU_BENCH_PROBES is defined.
`ifdef RTU_BENCH_PROBES
  `include "rtu_probes.svh"

  function automatic bit probes_built();
    return 1'b1;
  endfunction
`else
  function automatic bit probes_built();
    return 1'b0;
  endfunction

  function automatic int arbiter_pointer();
    return -1;
  endfunction

  task automatic report_grant_waits();
    note("grant waits not counted: the bench was built without its probes");
  endtask
`endif

  // Pick the run
  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "basic": test_basic();
      "stack_edges": test_stack_edges();
      "axis_parallel": test_axis_parallel();
      "request_stalls": test_request_stalls();
      "port_stall": test_port_stall();
      "leaf_backpressure": test_leaf_backpressure();
      "distance_updates": test_distance_updates();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_config": test_ring_config();
      "both_ports_stall": test_both_ports_stall();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  // Generate the clocks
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

  initial begin
    #1234;
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ps / 2);
      ring_clk = 1'b0;
      #(ring_period_ps - ring_period_ps / 2);
    end
  end

  // Sequence the run
  // The design's own assertions stay off until the first reset has acted, since a run from a random start
  // holds random register values until then.
  initial begin
    int seed;
    $assertoff;
    if (!$value$plusargs("test=%s", test_name))
      test_name = DEFAULT_TEST;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) ^ 32'h2545_F491;
    watchdog_cycles = 40000;
    for (int tag = 0; tag < 65536; tag++) begin
      tag_state[tag] = TAG_FREE;
      tag_instance[tag] = -1;
    end
    for (int slot = 0; slot < 128; slot++) begin
      slot_instance[slot] = -1;
      slot_active[slot] = 1'b0;
      slot_outstanding[slot] = 1'b0;
    end
    for (int i = 0; i < PENDING; i++)
      pending_used[i] = 1'b0;
    for (int port = 0; port < 2; port++) begin
      return_entry[port] = -1;
      request_stall_left[port] = 0;
      request_hold_low[port] = 1'b0;
      window_ready_low[port] = 0;
      window_blocked[port] = 0;
      stall_requests[port] = 0;
      nret_slot[port] = '0;
      nret_data[port] = '0;
    end
    previous_nreq_pending = '0;
    previous_leaf_pending = '0;
    note($sformatf("test %s, TILES %0d, clk period %0d ps", test_name, TILES, period_ps));

    // Reset both domains together
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_cycles(2);
    $asserton;
    rst_n = 1'b1;
    run_test();
    finish_run();
  end
