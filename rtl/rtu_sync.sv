// Multi-flop synchronizer

module rtu_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  initial assert (STAGES >= 2);

  // Shift through the stages
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end
    else begin
      stage[0] <= d;
      for (int index = 1; index < STAGES; index++) begin
        stage[index] <= stage[index-1];
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
