// Prefix request scan

module rtu_prefix_scan #(
  parameter int WIDTH = 96
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] one_before,
  output logic [WIDTH-1:0] two_before,
  output logic             one_total,
  output logic             two_total
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] one_seen [LEVELS+1];
  logic [WIDTH-1:0] two_seen [LEVELS+1];

  // Join spans of doubling length
  always_comb begin
    one_seen[0] = request;
    two_seen[0] = '0;
    for (int level = 0; level < LEVELS; level++) begin
      for (int position = 0; position < WIDTH; position++) begin
        if (position >= (1 << level)) begin
          one_seen[level+1][position] = one_seen[level][position] | one_seen[level][position-(1<<level)];
          two_seen[level+1][position] = two_seen[level][position] | two_seen[level][position-(1<<level)]
                                        | (one_seen[level][position] & one_seen[level][position-(1<<level)]);
        end else begin
          one_seen[level+1][position] = one_seen[level][position];
          two_seen[level+1][position] = two_seen[level][position];
        end
      end
    end
  end

  // Shift to the exclusive form
  assign one_before = {one_seen[LEVELS][WIDTH-2:0], 1'b0};
  assign two_before = {two_seen[LEVELS][WIDTH-2:0], 1'b0};
  assign one_total = one_seen[LEVELS][WIDTH-1];
  assign two_total = two_seen[LEVELS][WIDTH-1];

endmodule
