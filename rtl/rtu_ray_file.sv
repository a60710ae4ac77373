// Tile ray file

module rtu_ray_file (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [2:0]   write_slot,
  input  logic [271:0] write_data,
  input  logic         update_valid,
  input  logic [2:0]   update_slot,
  input  logic [31:0]  update_tmax,
  input  logic [2:0]   read_slot,
  output logic [271:0] read_data
);

  logic [271:0] stored [8];
  logic [31:0]  old_tmax;
  logic         both_zero;
  logic         update_lower;
  logic [31:0]  lower_tmax;

  // Map FP32 to an unsigned order
  function automatic logic [31:0] order_key(input logic [31:0] value);
    order_key = value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

  // Compare against the stored t-max
  assign old_tmax = stored[update_slot][255:224];

  // Keep the stored value when both are zeros, since -0 equals +0
  assign both_zero = update_tmax[30:0] == 31'd0 && old_tmax[30:0] == 31'd0;
  assign update_lower = order_key(update_tmax) < order_key(old_tmax) && !both_zero;
  assign lower_tmax = update_lower ? update_tmax : old_tmax;

  // Write each entry through its gate
  for (genvar entry = 0; entry < 8; entry++) begin : entries
    logic         ray_write;
    logic         tmax_write;
    logic         entry_clk;
    logic [271:0] ray;

    assign ray_write = write_valid && write_slot == 3'(entry);
    assign tmax_write = update_valid && update_slot == 3'(entry);

    rtu_clock_gate gate (
      .clk(clk),
      .enable(ray_write || tmax_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    // Let a ray write win over an update
    always_ff @(posedge entry_clk) begin
      if (ray_write) begin
        ray <= write_data;
      end
      else begin
        ray[255:224] <= lower_tmax;
      end
    end

    assign stored[entry] = ray;
  end

  // Read the ray for a starting node
  assign read_data = stored[read_slot];

endmodule
