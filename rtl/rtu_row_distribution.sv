// Row distribution

module rtu_row_distribution (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [3:0]        ray_rows,
  input  logic [6:0]        ray_slot,
  input  logic [271:0]      ray_data,
  input  logic [1:0][3:0]   node_rows,
  input  logic [1:0][6:0]   node_slot,
  input  logic [1:0][567:0] node_data,
  output logic [1:0]        node_taken,
  output logic [3:0]        row_valid,
  output logic [3:0][1:0]   row_column,
  output logic [3:0]        row_kind,
  output logic [3:0][2:0]   row_slot,
  output logic [3:0][567:0] row_data
);

  logic [3:0]      ray_here;
  logic [3:0][1:0] node_here;
  logic [3:0][1:0] node_wins;
  logic [3:0]      prefer_second;

  // Give each row the ray write first, then alternate the returns
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      ray_here[row] = ray_rows[row];
      for (int port = 0; port < 2; port++) begin
        node_here[row][port] = node_rows[port][row];
      end
      node_wins[row][1] = !ray_here[row] && node_here[row][1] && (!node_here[row][0] || prefer_second[row]);
      node_wins[row][0] = !ray_here[row] && node_here[row][0] && !node_wins[row][1];
    end
  end

  // Report the returns that leave
  always_comb begin
    node_taken = '0;
    for (int row = 0; row < 4; row++) begin
      node_taken = node_taken | node_wins[row];
    end
  end

  // Prefer the other port after a win
  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      if (reset)
        prefer_second[row] <= 1'b0;
      else if (node_wins[row] != 2'b00)
        prefer_second[row] <= node_wins[row][0];
    end
  end

  // Load the row registers
  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      if (reset)
        row_valid[row] <= 1'b0;
      else
        row_valid[row] <= ray_here[row] || node_here[row] != 2'b00;
    end
  end

  // Load a row only when a transfer goes to it
  // Each row bus runs past three tiles, so a row register that followed the idle port's data would drive those
  // wires on every return.
  for (genvar row = 0; row < 4; row++) begin : gen_row
    logic         row_clk;
    logic         kind;
    logic [1:0]   column;
    logic [2:0]   slot;
    logic [567:0] data;

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (ray_here[row] || node_here[row] != 2'b00),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (ray_here[row]) begin
        kind <= 1'b1;
        column <= ray_slot[3:2];
        slot <= ray_slot[6:4];
        data <= {296'd0, ray_data};
      end else if (node_wins[row][1]) begin
        kind <= 1'b0;
        column <= node_slot[1][3:2];
        slot <= node_slot[1][6:4];
        data <= node_data[1];
      end else begin
        kind <= 1'b0;
        column <= node_slot[0][3:2];
        slot <= node_slot[0][6:4];
        data <= node_data[0];
      end
    end

    assign row_kind[row] = kind;
    assign row_column[row] = column;
    assign row_slot[row] = slot;
    assign row_data[row] = data;
  end

endmodule
