// Plane distance from difference and step

module rtu_r19_product
  import rtu_pkg::*;
#(
  parameter bit NEAR = 1'b1
) (
  input  logic              first_clk,
  input  logic              second_clk,
  input  logic              difference_sign,
  input  logic [7:0]        difference_exponent,
  input  logic [9:0]        difference_fraction,
  input  logic              difference_increment,
  input  logic              difference_zero,
  input  logic              difference_infinite,
  input  logic              step_negative,
  input  logic              step_zero,
  input  logic              step_infinite,
  input  logic signed [9:0] step_exponent,
  input  logic [23:0]       step_significand,
  output logic [18:0]       plane
);

  // Multiply the truncated difference in two partial products
  // The rounding increment of the difference joins as a third row in the next stage.
  logic [10:0] difference_significand;
  logic [29:0] low_product;
  logic [28:0] high_product;

  assign difference_significand = {1'b1, difference_fraction};
  assign low_product = step_significand * difference_significand[5:0];
  assign high_product = step_significand * difference_significand[10:6];

  // Take zeros and infinities apart
  logic        carried_infinite;
  logic        infinite;
  logic        special;
  logic [18:0] special_value;
  logic        sign;

  assign carried_infinite = difference_increment && difference_exponent == 8'd254 && difference_fraction == 10'h3FF;
  assign infinite = difference_infinite || carried_infinite;
  assign sign = difference_sign ^ step_negative;

  always_comb begin
    special = 1'b1;
    special_value = R19_ZERO;
    if ((difference_zero && step_infinite) || (step_zero && infinite)) begin
      special_value = NEAR ? R19_NEGATIVE_INFINITY : R19_POSITIVE_INFINITY;
    end else if (difference_zero || step_zero) begin
      special_value = R19_ZERO;
    end else if (infinite || step_infinite) begin
      special_value = {sign, R19_POSITIVE_INFINITY[17:0]};
    end else begin
      special = 1'b0;
    end
  end

  // Register the partial products
  logic [29:0]       low_product_q;
  logic [28:0]       high_product_q;
  logic [23:0]       increment_row_q;
  logic signed [9:0] exponent_q;
  logic              sign_q;
  logic              special_q;
  logic [18:0]       special_value_q;

  always_ff @(posedge first_clk) begin
    low_product_q <= low_product;
    high_product_q <= high_product;
    increment_row_q <= difference_increment ? step_significand : 24'd0;
    exponent_q <= $signed({2'b00, difference_exponent}) + step_exponent;
    sign_q <= sign;
    special_q <= special;
    special_value_q <= special_value;
  end

  // Sum the rows and normalize by at most one place
  logic [34:0]       product;
  logic signed [9:0] exponent;
  logic [9:0]        fraction;
  logic              inexact;
  logic [18:0]       rounded;

  assign product = {5'd0, low_product_q} + {high_product_q, 6'd0} + {11'd0, increment_row_q};
  assign exponent = exponent_q + $signed({9'd0, product[34]});
  assign fraction = product[34] ? product[33:24] : product[32:23];
  assign inexact = product[34] ? product[23:0] != 24'd0 : product[22:0] != 23'd0;
  assign rounded = r19_round(sign_q, exponent, fraction, inexact, !NEAR);

  always_ff @(posedge second_clk) begin
    plane <= special_q ? special_value_q : rounded;
  end

endmodule
