// Tile node scheduler

module rtu_tile_scheduler (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         arrive_valid,
  input  logic [2:0]   arrive_slot,
  input  logic [255:0] arrive_front,
  output logic         queue_push,
  output logic         queue_pop,
  input  logic         queue_empty,
  input  logic [2:0]   queue_head,
  output logic [2:0]   buffer_read_slot,
  input  logic [567:0] buffer_read_data,
  output logic [2:0]   ray_read_slot,
  input  logic [271:0] ray_read_data,
  output logic         test_valid,
  output logic [2:0]   test_slot,
  output logic [1:0]   test_child,
  output logic [151:0] test_header,
  output logic [103:0] test_child_data,
  output logic [271:0] test_ray
);

  logic         can_start;
  logic         from_queue;
  logic         start;
  logic [1:0]   next_child;
  logic [255:0] start_front;
  logic         node_clk;
  logic         child_clk;

  // Start a node when child 3 leaves
  assign can_start = !test_valid || test_child == 2'd3;
  assign from_queue = !queue_empty;
  assign start = can_start && (from_queue || arrive_valid);

  // Bypass the queue when it is empty
  assign queue_pop = start && from_queue;
  assign queue_push = arrive_valid && !(can_start && !from_queue);

  // Select read slots
  assign buffer_read_slot = can_start ? queue_head : test_slot;
  assign ray_read_slot = from_queue ? queue_head : arrive_slot;

  // Pick header and child 0 of a starting node
  assign start_front = from_queue ? buffer_read_data[255:0] : arrive_front;

  // Step through the children
  assign next_child = test_child + 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      test_valid <= 1'b0;
      test_child <= 2'd0;
    end
    else begin
      test_valid <= start || (test_valid && test_child != 2'd3);
      test_child <= start ? 2'd0 : next_child;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      test_slot <= ray_read_slot;
    end
  end

  // Load a child only while a node is under test
  rtu_clock_gate child_gate (
    .clk(clk),
    .enable(start || test_valid),
    .test_enable(scan_en),
    .gated_clk(child_clk)
  );

  always_ff @(posedge child_clk) begin
    if (start) begin
      test_child_data <= start_front[255:152];
    end
    else begin
      test_child_data <= buffer_read_data[152 + 104 * next_child +: 104];
    end
  end

  // Hold header and ray over the node
  rtu_clock_gate node_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(node_clk)
  );

  always_ff @(posedge node_clk) begin
    test_header <= start_front[151:0];
    test_ray <= ray_read_data;
  end

endmodule
