// Shared constants and R19 helpers

package rtu_pkg;

  localparam int TILE_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 8;

  localparam logic [1:0] RESULT_PUSH = 2'd0;
  localparam logic [1:0] RESULT_VISIT = 2'd1;
  localparam logic [1:0] RESULT_POP = 2'd2;

  localparam logic [7:0] CHILD_EMPTY = 8'd0;
  localparam logic [7:0] CHILD_INTERNAL = 8'd1;
  localparam logic [7:0] CHILD_LEAF = 8'd2;

  localparam int CHILD_TEST_LATENCY = 7;

  localparam logic [18:0] R19_ZERO = 19'h00000;
  localparam logic [18:0] R19_POSITIVE_INFINITY = 19'h3FC00;
  localparam logic [18:0] R19_NEGATIVE_INFINITY = 19'h7FC00;
  localparam logic [17:0] R19_LARGEST = 18'h3FBFF;
  localparam logic [17:0] R19_SMALLEST = 18'h00400;

  // Map an R19 value to its order key
  function automatic logic [18:0] r19_key(input logic [18:0] value);
    return value[18] ? ~value : {1'b1, value[17:0]};
  endfunction

  // Round a nonzero truncated magnitude in one direction
  // The biased exponent may lie outside 1..254, where the result saturates as the direction says.
  function automatic logic [18:0] r19_round(input logic sign, input logic signed [9:0] exponent,
                                            input logic [9:0] fraction, input logic inexact,
                                            input logic up);
    logic magnitude_up;
    logic [17:0] magnitude;
    magnitude_up = sign ^ up;
    if (exponent > 10'sd254) begin
      magnitude = magnitude_up ? R19_POSITIVE_INFINITY[17:0] : R19_LARGEST;
    end else if (exponent < 10'sd1) begin
      magnitude = magnitude_up ? R19_SMALLEST : 18'd0;
    end else begin
      magnitude = {exponent[7:0], fraction} + {17'd0, inexact & magnitude_up};
    end
    return {sign & (magnitude != 18'd0), magnitude};
  endfunction

  // Convert FP32 to R19 in one direction
  function automatic logic [18:0] f32_to_r19(input logic [31:0] value, input logic up);
    logic sign;
    logic [7:0] exponent;
    logic [22:0] fraction;
    sign = value[31];
    exponent = value[30:23];
    fraction = value[22:0];
    if (exponent == 8'hFF) begin
      return {sign, 8'hFF, 10'd0};
    end
    if (exponent == 8'd0 && fraction == 23'd0) begin
      return R19_ZERO;
    end
    if (exponent == 8'd0) begin
      return r19_round(sign, 10'sd0, 10'd0, 1'b1, up);
    end
    return r19_round(sign, {2'b00, exponent}, fraction[22:13], fraction[12:0] != 13'd0, up);
  endfunction

  function automatic logic [18:0] f32_to_r19_up(input logic [31:0] value);
    return f32_to_r19(value, 1'b1);
  endfunction

  function automatic logic [18:0] f32_to_r19_down(input logic [31:0] value);
    return f32_to_r19(value, 1'b0);
  endfunction

  // Count leading zeros of a 32-bit word
  function automatic logic [5:0] leading_zeros(input logic [31:0] value);
    logic [5:0] count;
    count = 6'd32;
    for (int index = 0; index < 32; index++) begin
      if (value[index]) begin
        count = 6'(31 - index);
      end
    end
    return count;
  endfunction

endpackage
