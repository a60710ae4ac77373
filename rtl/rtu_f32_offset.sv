// Ray origin in node grid units

module rtu_f32_offset
  import rtu_pkg::*;
(
  input  logic              first_clk,
  input  logic              second_clk,
  input  logic [31:0]       ray_origin,
  input  logic [31:0]       node_origin,
  input  logic [7:0]        scale,
  output logic              offset_sign,
  output logic signed [9:0] offset_exponent,
  output logic [9:0]        offset_fraction,
  output logic              offset_inexact,
  output logic              offset_zero,
  output logic              offset_infinite,
  output logic              offset_undefined
);

  // Decode both operands, node origin negated
  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        a_infinite;
  logic        b_infinite;

  assign a_sign = ray_origin[31];
  assign b_sign = ~node_origin[31];
  assign a_exponent = ray_origin[30:23] | {7'd0, ray_origin[30:23] == 8'd0};
  assign b_exponent = node_origin[30:23] | {7'd0, node_origin[30:23] == 8'd0};
  assign a_significand = {ray_origin[30:23] != 8'd0, ray_origin[22:0]};
  assign b_significand = {node_origin[30:23] != 8'd0, node_origin[22:0]};
  assign a_infinite = ray_origin[30:23] == 8'hFF;
  assign b_infinite = node_origin[30:23] == 8'hFF;

  // Align each operand to the other one's exponent
  // Start both shifts before the magnitude comparison settles, which then only picks one of them.
  logic [8:0]  a_ahead;
  logic [8:0]  b_ahead;
  logic [4:0]  a_shift;
  logic [4:0]  b_shift;
  logic [26:0] a_aligned;
  logic [26:0] b_aligned;

  assign a_ahead = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_ahead = {1'b0, b_exponent} - {1'b0, a_exponent};
  assign b_shift = a_ahead[8] ? 5'd0 : a_ahead[7:0] > 8'd27 ? 5'd27 : a_ahead[4:0];
  assign a_shift = b_ahead[8] ? 5'd0 : b_ahead[7:0] > 8'd27 ? 5'd27 : b_ahead[4:0];
  assign a_aligned = align(a_significand, a_shift);
  assign b_aligned = align(b_significand, b_shift);

  // Shift right with three guard places and a sticky bit
  function automatic logic [26:0] align(input logic [23:0] significand, input logic [4:0] shift);
    logic [53:0] shifted;
    shifted = {significand, 30'd0} >> shift;
    return {shifted[53:28], shifted[27] | (shifted[26:0] != 27'd0)};
  endfunction

  // Pick the larger magnitude
  logic a_larger;

  assign a_larger = {a_exponent, a_significand} >= {b_exponent, b_significand};

  // Find the exponent of a leading one at sum bit 27 in grid units
  logic signed [9:0] a_base;
  logic signed [9:0] b_base;

  assign a_base = $signed({2'b00, a_exponent}) + 10'sd1 - $signed({{2{scale[7]}}, scale});
  assign b_base = $signed({2'b00, b_exponent}) + 10'sd1 - $signed({{2{scale[7]}}, scale});

  // Register the aligned operands
  logic [23:0]       big_significand_q;
  logic [26:0]       aligned_q;
  logic              subtract_q;
  logic              sign_q;
  logic signed [9:0] base_q;
  logic              infinite_q;
  logic              undefined_q;

  always_ff @(posedge first_clk) begin
    big_significand_q <= a_larger ? a_significand : b_significand;
    aligned_q <= a_larger ? b_aligned : a_aligned;
    subtract_q <= a_sign ^ b_sign;
    sign_q <= a_infinite ? a_sign : b_infinite ? b_sign : a_larger ? a_sign : b_sign;
    base_q <= a_larger ? a_base : b_base;
    infinite_q <= a_infinite | b_infinite;
    undefined_q <= a_infinite & b_infinite & (a_sign ^ b_sign);
  end

  // Add or subtract the magnitudes
  logic [27:0] sum;

  assign sum = subtract_q ? {1'b0, big_significand_q, 3'd0} - {1'b0, aligned_q}
                          : {1'b0, big_significand_q, 3'd0} + {1'b0, aligned_q};

  // Normalize the sum
  logic [5:0]  count;
  logic [26:0] normalized;

  assign count = leading_zeros({sum, 4'hF});
  assign normalized = 27'(sum << count);

  always_ff @(posedge second_clk) begin
    offset_sign <= sign_q;
    offset_exponent <= base_q - $signed({4'd0, count});
    offset_fraction <= normalized[26:17];
    offset_inexact <= normalized[16:0] != 17'd0;
    offset_zero <= sum == 28'd0;
    offset_infinite <= infinite_q;
    offset_undefined <= undefined_q;
  end

endmodule
