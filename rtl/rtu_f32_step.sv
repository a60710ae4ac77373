// Inverse direction in node grid units

module rtu_f32_step
  import rtu_pkg::*;
(
  input  logic [31:0]       inverse,
  input  logic [7:0]        scale,
  output logic              step_negative,
  output logic              step_zero,
  output logic              step_infinite,
  output logic signed [9:0] step_exponent,
  output logic [23:0]       step_significand
);

  logic [7:0]  biased;
  logic [22:0] fraction;
  logic [5:0]  count;
  logic [9:0]  effective;

  assign biased = inverse[30:23];
  assign fraction = inverse[22:0];

  // Normalize a subnormal inverse
  assign count = leading_zeros({fraction, 9'h1FF}) + 6'd1;
  assign effective = biased == 8'd0 ? 10'd1 - {4'd0, count} : {2'b00, biased};

  assign step_negative = inverse[31];
  assign step_zero = biased == 8'd0 && fraction == 23'd0;
  assign step_infinite = biased == 8'hFF;
  assign step_exponent = $signed(effective) - 10'sd127 + $signed({{2{scale[7]}}, scale});
  assign step_significand = biased == 8'd0 ? {fraction, 1'b0} << (count - 6'd1) : {1'b1, fraction};

endmodule
