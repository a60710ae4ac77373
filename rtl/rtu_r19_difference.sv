// Child bound minus grid offset

module rtu_r19_difference
  import rtu_pkg::*;
(
  input  logic              first_clk,
  input  logic              second_clk,
  input  logic              up,
  input  logic [7:0]        bound,
  input  logic              offset_sign,
  input  logic signed [9:0] offset_exponent,
  input  logic [9:0]        offset_fraction,
  input  logic              offset_inexact,
  input  logic              offset_zero,
  input  logic              offset_infinite,
  input  logic              offset_undefined,
  output logic              difference_sign,
  output logic [7:0]        difference_exponent,
  output logic [9:0]        difference_fraction,
  output logic              difference_increment,
  output logic              difference_zero,
  output logic              difference_infinite
);

  // Round the offset against the direction of the difference
  logic [18:0] offset;

  always_comb begin
    if (offset_undefined) begin
      offset = up ? R19_NEGATIVE_INFINITY : R19_POSITIVE_INFINITY;
    end else if (offset_infinite) begin
      offset = {offset_sign, R19_POSITIVE_INFINITY[17:0]};
    end else if (offset_zero) begin
      offset = R19_ZERO;
    end else begin
      offset = r19_round(offset_sign, offset_exponent, offset_fraction, offset_inexact, !up);
    end
  end

  // Normalize the bound as an 11-bit significand
  logic [2:0]  bound_zeros;
  logic [10:0] bound_significand;
  logic [7:0]  bound_exponent;

  assign bound_zeros = 3'(leading_zeros({bound, 24'hFFFFFF}));
  assign bound_significand = {bound << bound_zeros, 3'd0};
  assign bound_exponent = 8'd134 - {5'd0, bound_zeros};

  // Decode the negated offset
  logic        negated_sign;
  logic [7:0]  negated_exponent;
  logic [10:0] negated_significand;

  assign negated_sign = ~offset[18];
  assign negated_exponent = offset[17:10];
  assign negated_significand = {offset[17:10] != 8'd0, offset[9:0]};

  // Align each operand to the other one's exponent
  logic [8:0]  bound_ahead;
  logic [8:0]  negated_ahead;
  logic [3:0]  bound_shift;
  logic [3:0]  negated_shift;
  logic [13:0] bound_aligned;
  logic [13:0] negated_aligned;

  assign bound_ahead = {1'b0, bound_exponent} - {1'b0, negated_exponent};
  assign negated_ahead = {1'b0, negated_exponent} - {1'b0, bound_exponent};
  assign negated_shift = bound_ahead[8] ? 4'd0 : bound_ahead[7:0] > 8'd14 ? 4'd14 : bound_ahead[3:0];
  assign bound_shift = negated_ahead[8] ? 4'd0 : negated_ahead[7:0] > 8'd14 ? 4'd14 : negated_ahead[3:0];
  assign bound_aligned = align(bound_significand, bound_shift);
  assign negated_aligned = align(negated_significand, negated_shift);

  // Shift right with three guard places and a sticky bit
  function automatic logic [13:0] align(input logic [10:0] significand, input logic [3:0] shift);
    logic [27:0] shifted;
    shifted = {significand, 17'd0} >> shift;
    return {shifted[27:15], shifted[14] | (shifted[13:0] != 14'd0)};
  endfunction

  // Pick the larger magnitude
  logic bound_larger;

  assign bound_larger = {bound_exponent, bound_significand} >= {negated_exponent, negated_significand};

  // Take the exact result where the bound is zero or the offset infinite
  logic        special;
  logic        special_zero;

  assign special = negated_exponent == 8'hFF || bound == 8'd0;
  assign special_zero = negated_exponent == 8'd0;

  // Register the aligned operands
  logic [10:0] big_significand_q;
  logic [13:0] aligned_q;
  logic        subtract_q;
  logic        sign_q;
  logic [7:0]  big_exponent_q;
  logic        up_q;
  logic        special_q;
  logic        special_zero_q;
  logic [18:0] special_value_q;

  always_ff @(posedge first_clk) begin
    big_significand_q <= bound_larger ? bound_significand : negated_significand;
    aligned_q <= bound_larger ? negated_aligned : bound_aligned;
    subtract_q <= negated_sign;
    sign_q <= bound_larger ? 1'b0 : negated_sign;
    big_exponent_q <= bound_larger ? bound_exponent : negated_exponent;
    up_q <= up;
    special_q <= special;
    special_zero_q <= special_zero;
    special_value_q <= {negated_sign, offset[17:0]};
  end

  // Add or subtract the magnitudes
  logic [14:0] sum;

  assign sum = subtract_q ? {1'b0, big_significand_q, 3'd0} - {1'b0, aligned_q}
                          : {1'b0, big_significand_q, 3'd0} + {1'b0, aligned_q};

  // Normalize the sum
  logic [5:0]        count;
  logic [13:0]       normalized;
  logic signed [9:0] exponent;
  logic              magnitude_up;
  logic              overflow;

  assign count = leading_zeros({sum, 17'h1FFFF});
  assign normalized = 14'(sum << count);
  assign exponent = $signed({2'b00, big_exponent_q}) + 10'sd1 - $signed({4'd0, count});
  assign magnitude_up = sign_q ^ up_q;
  assign overflow = exponent > 10'sd254;

  // Saturate and leave the rounding increment to the product
  always_ff @(posedge second_clk) begin
    if (special_q) begin
      difference_sign <= special_value_q[18] & !special_zero_q;
      difference_exponent <= special_value_q[17:10];
      difference_fraction <= special_value_q[9:0];
      difference_increment <= 1'b0;
      difference_zero <= special_zero_q;
      difference_infinite <= special_value_q[17:10] == 8'hFF;
    end else begin
      difference_sign <= sign_q;
      difference_exponent <= overflow ? 8'd254 : exponent[7:0];
      difference_fraction <= overflow ? 10'h3FF : normalized[13:4];
      difference_increment <= !overflow && magnitude_up && normalized[3:0] != 4'd0;
      difference_zero <= sum == 15'd0;
      difference_infinite <= overflow && magnitude_up;
    end
  end

endmodule
