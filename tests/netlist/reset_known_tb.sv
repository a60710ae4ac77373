// Known control outputs after reset

module reset_known_tb #(
  parameter bit TOP_LEVEL = 1'b0,
  parameter int TILES = 12
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = TOP_LEVEL ? 4 * TILES + 9 : 4;
  localparam int CONTROLS = TOP_LEVEL ? 10 : 1;
  localparam int CLK_LOW = 455;
  localparam int CLK_HIGH = 454;
  localparam int RING_HALF = 5000;
  localparam int CLK_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;

  // Ports at their idle values
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire [CONTROLS-1:0] control;
  bit ring_control [CONTROLS];
  string control_name [CONTROLS];
  wire [CHAINS-1:0] scan_out;

  // Data outputs, gathered for the count of unknown bits
  localparam int DATA_PORTS = TOP_LEVEL ? 9 : 6;
  wire [1023:0] data [DATA_PORTS];
  int data_width [DATA_PORTS];
  string data_name [DATA_PORTS];

  if (TOP_LEVEL) begin : top
    wire [31:0] nreq0_addr;
    wire [6:0] nreq0_slot;
    wire [31:0] nreq1_addr;
    wire [6:0] nreq1_slot;
    wire [95:0] leaf0_data;
    wire [95:0] leaf1_data;
    wire [31:0] done_data;
    wire [7:0] ring_out;

    rtu dut (
      .clk(clk),
      .rst_n(rst_n),
      .ray_valid(1'b0),
      .ray_ready(control[0]),
      .ray_data(288'd0),
      .dist_valid(1'b0),
      .dist_ready(control[1]),
      .dist_slot(7'd0),
      .dist_tmax(32'd0),
      .nreq0_valid(control[2]),
      .nreq0_ready(1'b1),
      .nreq0_addr(nreq0_addr),
      .nreq0_slot(nreq0_slot),
      .nreq1_valid(control[3]),
      .nreq1_ready(1'b1),
      .nreq1_addr(nreq1_addr),
      .nreq1_slot(nreq1_slot),
      .nret0_valid(1'b0),
      .nret0_ready(control[4]),
      .nret0_slot(7'd0),
      .nret0_data(1024'd0),
      .nret1_valid(1'b0),
      .nret1_ready(control[5]),
      .nret1_slot(7'd0),
      .nret1_data(1024'd0),
      .leaf0_valid(control[6]),
      .leaf0_ready(1'b1),
      .leaf0_data(leaf0_data),
      .leaf1_valid(control[7]),
      .leaf1_ready(1'b1),
      .leaf1_data(leaf1_data),
      .done_valid(control[8]),
      .done_ready(1'b1),
      .done_data(done_data),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .ring_in(8'd0),
      .ring_in_valid(1'b0),
      .ring_out(ring_out),
      .ring_out_valid(control[9]),
      .scan_en(1'b0),
      .scan_in({CHAINS{1'b0}}),
      .scan_out(scan_out)
    );

    assign data[0] = 1024'(nreq0_addr);
    assign data[1] = 1024'(nreq0_slot);
    assign data[2] = 1024'(nreq1_addr);
    assign data[3] = 1024'(nreq1_slot);
    assign data[4] = 1024'(leaf0_data);
    assign data[5] = 1024'(leaf1_data);
    assign data[6] = 1024'(done_data);
    assign data[7] = 1024'(ring_out);
    assign data[8] = 1024'(scan_out);

    initial begin
      control_name = '{"ray_ready", "dist_ready", "nreq0_valid", "nreq1_valid", "nret0_ready", "nret1_ready",
                       "leaf0_valid", "leaf1_valid", "done_valid", "ring_out_valid"};
      ring_control[CONTROLS-1] = 1'b1;
      data_name = '{"nreq0_addr", "nreq0_slot", "nreq1_addr", "nreq1_slot", "leaf0_data", "leaf1_data", "done_data",
                    "ring_out", "scan_out"};
      data_width = '{32, 7, 32, 7, 96, 96, 32, 8, CHAINS};
    end
  end
  else begin : tile
    wire [1:0] res_kind;
    wire [2:0] res_slot;
    wire res_leaf;
    wire [31:0] res_ref;
    wire [18:0] res_dist;

    rtu_tile dut (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .scan_in(4'd0),
      .scan_out(scan_out),
      .in_valid(1'b0),
      .in_kind(1'b0),
      .in_slot(3'd0),
      .in_data(568'd0),
      .upd_valid(1'b0),
      .upd_slot(3'd0),
      .upd_tmax(32'd0),
      .res_valid(control[0]),
      .res_kind(res_kind),
      .res_slot(res_slot),
      .res_leaf(res_leaf),
      .res_ref(res_ref),
      .res_dist(res_dist)
    );

    assign data[0] = 1024'(res_kind);
    assign data[1] = 1024'(res_slot);
    assign data[2] = 1024'(res_leaf);
    assign data[3] = 1024'(res_ref);
    assign data[4] = 1024'(res_dist);
    assign data[5] = 1024'(scan_out);

    initial begin
      control_name = '{"res_valid"};
      data_name = '{"res_kind", "res_slot", "res_leaf", "res_ref", "res_dist", "scan_out"};
      data_width = '{2, 3, 1, 32, 19, CHAINS};
    end
  end

  // Run both clocks from time 0
  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  always #RING_HALF ring_clk = !ring_clk;

  // Findings per control output
  int low_misses [CONTROLS];
  time first_low_miss [CONTROLS];
  int unknown_cycles [CONTROLS];
  time first_unknown [CONTROLS];
  int first_unknown_cycle [CONTROLS];
  logic first_unknown_value [CONTROLS];
  bit clk_done = 1'b0;
  bit ring_done = 1'b0;

  // Sample one domain's control outputs at a falling edge
  // While in reset, from the second rising edge on, an output must read 0. After release it must read 0 or 1.
  task automatic sample(input bit ring_domain, input bit in_reset, input int cycle);
    for (int index = 0; index < CONTROLS; index++) begin
      if (ring_control[index] != ring_domain)
        continue;
      if (in_reset && control[index] !== 1'b0) begin
        if (low_misses[index] == 0)
          first_low_miss[index] = $time;
        low_misses[index]++;
      end
      if (!in_reset && $isunknown(control[index])) begin
        if (unknown_cycles[index] == 0) begin
          first_unknown[index] = $time;
          first_unknown_cycle[index] = cycle;
          first_unknown_value[index] = control[index];
        end
        unknown_cycles[index]++;
      end
    end
  endtask

  // Show that the outputs start unknown
  task automatic count_unknown_control(input bit ring_domain);
    int unknown;
    int total;
    unknown = 0;
    total = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (ring_control[index] == ring_domain) begin
        total++;
        unknown += $isunknown(control[index]);
      end
    end
    $display("INFO %0d of %0d %0s control outputs unknown before the first edge of reset", unknown, total,
             ring_domain ? "ring_clk" : "clk");
  endtask

  // Hold, release and watch the core reset
  initial begin
    #(CLK_LOW - 1);
    count_unknown_control(1'b0);
    count_unknown_data("before the first edge");
    for (int edge_count = 1; edge_count <= CLK_RESET_CYCLES; edge_count++) begin
      @(negedge clk);
      if (edge_count >= 2)
        sample(1'b0, 1'b1, edge_count);
    end
    rst_n = 1'b1;
    $display("rst_n released at %0t ps after %0d clk cycles", $time, CLK_RESET_CYCLES);
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      sample(1'b0, 1'b0, cycle);
      if (cycle % 16 == 0)
        $display("clk cycle %0d of %0d after release at %0t ps", cycle, CHECK_CYCLES, $time);
    end
    count_unknown_data("64 clk cycles after release");
    clk_done = 1'b1;
  end

  // Hold, release and watch the ring reset
  initial begin
    #(RING_HALF - 1);
    if (TOP_LEVEL)
      count_unknown_control(1'b1);
    for (int edge_count = 1; edge_count <= RING_RESET_CYCLES; edge_count++) begin
      @(negedge ring_clk);
      if (edge_count >= 2)
        sample(1'b1, 1'b1, edge_count);
    end
    ring_rst_n = 1'b1;
    $display("ring_rst_n released at %0t ps after %0d ring_clk cycles", $time, RING_RESET_CYCLES);
    if (TOP_LEVEL) begin
      for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
        @(negedge ring_clk);
        sample(1'b1, 1'b0, cycle);
        if (cycle % 16 == 0)
          $display("ring_clk cycle %0d of %0d after release at %0t ps", cycle, CHECK_CYCLES, $time);
      end
    end
    ring_done = 1'b1;
  end

  // Count unknown bits of the data outputs
  task automatic count_unknown_data(input string moment);
    int total;
    int unknown;
    total = 0;
    for (int port = 0; port < DATA_PORTS; port++) begin
      unknown = 0;
      for (int bit_index = 0; bit_index < data_width[port]; bit_index++)
        unknown += $isunknown(data[port][bit_index]);
      total += unknown;
      $display("INFO %0s: %0s has %0d of %0d bits unknown", moment, data_name[port], unknown, data_width[port]);
    end
    $display("INFO %0s: %0d data output bits unknown in all", moment, total);
  endtask

  // Report each output once both domains are done
  initial begin
    wait (clk_done && ring_done);
    if (TOP_LEVEL)
      count_unknown_data("end of run");
    for (int index = 0; index < CONTROLS; index++) begin
      if (low_misses[index] == 0)
        $display("CHECK PASS %0s low in reset", control_name[index]);
      else
        $display("CHECK FAIL %0s low in reset: not 0 at %0d samples, first at %0t ps",
                 control_name[index], low_misses[index], first_low_miss[index]);
      if (unknown_cycles[index] == 0)
        $display("CHECK PASS %0s known after release: %0d cycles", control_name[index], CHECK_CYCLES);
      else
        $display("CHECK FAIL %0s known after release: %b in %0d of %0d cycles, first at %0t ps (cycle %0d after release)",
                 control_name[index], first_unknown_value[index], unknown_cycles[index], CHECK_CYCLES,
                 first_unknown[index], first_unknown_cycle[index]);
    end
    $display("BENCH DONE");
    $finish;
  end

endmodule
