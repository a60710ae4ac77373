// Tile nearest-hit keeper

module rtu_hit_keeper
  import rtu_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_valid,
  input  logic [2:0]  test_slot,
  input  logic [1:0]  test_child,
  input  logic        test_hit,
  input  logic        test_leaf,
  input  logic [31:0] test_ref,
  input  logic [18:0] test_dist,
  output logic        res_valid,
  output logic [1:0]  res_kind,
  output logic [2:0]  res_slot,
  output logic        res_leaf,
  output logic [31:0] res_ref,
  output logic [18:0] res_dist
);

  logic        held_valid;
  logic        held_leaf;
  logic [31:0] held_ref;
  logic [18:0] held_dist;
  logic        holding;
  logic        closer;
  logic        push;
  logic        take;
  logic        found;
  logic        last;
  logic        closing_valid;
  logic [2:0]  closing_slot;

  // Map R19 to an unsigned order
  function automatic logic [18:0] order_key(input logic [18:0] value);
    order_key = value[18] ? ~value : {1'b1, value[17:0]};
  endfunction

  // Compare a hit with the held one
  assign holding = held_valid && test_child != 2'd0;
  assign closer = !holding || order_key(test_dist) < order_key(held_dist);
  assign push = test_valid && test_hit && holding;
  assign take = test_valid && test_hit && closer;
  assign found = holding || test_hit;
  assign last = test_valid && test_child == 2'd3;

  // Keep the nearest hit
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end
    else if (test_valid) begin
      held_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held_leaf <= test_leaf;
      held_ref <= test_ref;
      held_dist <= test_dist;
    end
  end

  // Close the node after child 3
  always_ff @(posedge clk) begin
    if (reset) begin
      closing_valid <= 1'b0;
    end
    else begin
      closing_valid <= last;
    end
  end

  always_ff @(posedge clk) begin
    if (last) begin
      closing_slot <= test_slot;
    end
  end

  // Send a push or the closing result
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end
    else begin
      res_valid <= push || closing_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      res_kind <= RESULT_PUSH;
      res_slot <= test_slot;
      res_leaf <= closer ? held_leaf : test_leaf;
      res_ref <= closer ? held_ref : test_ref;
      res_dist <= closer ? held_dist : test_dist;
    end
    // Take the closing hit from the held one. Child 0 of a next node replaces it only at this edge.
    else if (closing_valid) begin
      res_kind <= held_valid ? RESULT_VISIT : RESULT_POP;
      res_slot <= closing_slot;
      res_leaf <= held_valid && held_leaf;
      res_ref <= held_valid ? held_ref : 32'd0;
      res_dist <= held_valid ? held_dist : 19'd0;
    end
  end

  // Check that child 0 never pushes
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && closing_valid)) else $error("push collides with a closing result");
    end
  end

endmodule
