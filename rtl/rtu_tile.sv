// Ray traversal tile

module rtu_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         in_valid,
  input  logic         in_kind,
  input  logic [2:0]   in_slot,
  input  logic [567:0] in_data,
  input  logic         upd_valid,
  input  logic [2:0]   upd_slot,
  input  logic [31:0]  upd_tmax,
  output logic         res_valid,
  output logic [1:0]   res_kind,
  output logic [2:0]   res_slot,
  output logic         res_leaf,
  output logic [31:0]  res_ref,
  output logic [18:0]  res_dist
);

  logic         reset;
  logic         in_clk;
  logic         upd_clk;
  logic         in_q_valid;
  logic         in_q_kind;
  logic [2:0]   in_q_slot;
  logic [567:0] in_q_data;
  logic         upd_q_valid;
  logic [2:0]   upd_q_slot;
  logic [31:0]  upd_q_tmax;
  logic         node_arrive;
  logic         ray_arrive;
  logic         queue_push;
  logic         queue_pop;
  logic         queue_empty;
  logic [2:0]   queue_head;
  logic [2:0]   buffer_read_slot;
  logic [567:0] buffer_read_data;
  logic [2:0]   ray_read_slot;
  logic [271:0] ray_read_data;
  logic         test_valid;
  logic [2:0]   test_slot;
  logic [1:0]   test_child;
  logic [151:0] test_header;
  logic [103:0] test_child_data;
  logic [271:0] test_ray;
  logic         tested_valid;
  logic [2:0]   tested_slot;
  logic [1:0]   tested_child;
  logic         tested_hit;
  logic         tested_leaf;
  logic [31:0]  tested_ref;
  logic [18:0]  tested_dist;

  // Tie scan outputs for stitching in layout
  assign scan_out = 4'd0;

  // Register reset at the pin
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Register west pins
  always_ff @(posedge clk) begin
    if (reset) begin
      in_q_valid <= 1'b0;
      upd_q_valid <= 1'b0;
    end
    else begin
      in_q_valid <= in_valid && rst_n;
      upd_q_valid <= upd_valid && rst_n;
    end
  end

  // Load the row bus and update fields only with their valid
  // The row bus moves for every tile of the row, so an ungated register here follows other tiles' traffic.
  rtu_clock_gate in_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_q_kind <= in_kind;
    in_q_slot <= in_slot;
    in_q_data <= in_data;
  end

  rtu_clock_gate upd_gate (
    .clk(clk),
    .enable(upd_valid),
    .test_enable(scan_en),
    .gated_clk(upd_clk)
  );

  always_ff @(posedge upd_clk) begin
    upd_q_slot <= upd_slot;
    upd_q_tmax <= upd_tmax;
  end

  assign node_arrive = in_q_valid && !in_q_kind;
  assign ray_arrive = in_q_valid && in_q_kind;

  // Store rays
  rtu_ray_file rays (
    .clk(clk),
    .scan_en(scan_en),
    .write_valid(ray_arrive),
    .write_slot(in_q_slot),
    .write_data(in_q_data[271:0]),
    .update_valid(upd_q_valid),
    .update_slot(upd_q_slot),
    .update_tmax(upd_q_tmax),
    .read_slot(ray_read_slot),
    .read_data(ray_read_data)
  );

  // Buffer nodes in test order
  rtu_node_buffer nodes (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_valid(node_arrive),
    .write_slot(in_q_slot),
    .write_data(in_q_data),
    .queue_push(queue_push),
    .queue_pop(queue_pop),
    .queue_empty(queue_empty),
    .queue_head(queue_head),
    .read_slot(buffer_read_slot),
    .read_data(buffer_read_data)
  );

  // Schedule nodes
  rtu_tile_scheduler scheduler (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .arrive_valid(node_arrive),
    .arrive_slot(in_q_slot),
    .arrive_front(in_q_data[255:0]),
    .queue_push(queue_push),
    .queue_pop(queue_pop),
    .queue_empty(queue_empty),
    .queue_head(queue_head),
    .buffer_read_slot(buffer_read_slot),
    .buffer_read_data(buffer_read_data),
    .ray_read_slot(ray_read_slot),
    .ray_read_data(ray_read_data),
    .test_valid(test_valid),
    .test_slot(test_slot),
    .test_child(test_child),
    .test_header(test_header),
    .test_child_data(test_child_data),
    .test_ray(test_ray)
  );

  // Test children
  rtu_child_test tester (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .in_valid(test_valid),
    .in_slot(test_slot),
    .in_child(test_child),
    .in_header(test_header),
    .in_child_data(test_child_data),
    .in_ray(test_ray),
    .out_valid(tested_valid),
    .out_slot(tested_slot),
    .out_child(tested_child),
    .out_hit(tested_hit),
    .out_leaf(tested_leaf),
    .out_ref(tested_ref),
    .out_dist(tested_dist)
  );

  // Keep the nearest hit and drive the east pins
  rtu_hit_keeper keeper (
    .clk(clk),
    .reset(reset),
    .test_valid(tested_valid),
    .test_slot(tested_slot),
    .test_child(tested_child),
    .test_hit(tested_hit),
    .test_leaf(tested_leaf),
    .test_ref(tested_ref),
    .test_dist(tested_dist),
    .res_valid(res_valid),
    .res_kind(res_kind),
    .res_slot(res_slot),
    .res_leaf(res_leaf),
    .res_ref(res_ref),
    .res_dist(res_dist)
  );

endmodule
