// Child time filter and slab tester

module rtu_child_test
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic [2:0]   in_slot,
  input  logic [1:0]   in_child,
  input  logic [151:0] in_header,
  input  logic [103:0] in_child_data,
  input  logic [271:0] in_ray,
  output logic         out_valid,
  output logic [2:0]   out_slot,
  output logic [1:0]   out_child,
  output logic         out_hit,
  output logic         out_leaf,
  output logic [31:0]  out_ref,
  output logic [18:0]  out_dist
);

  localparam int STAGES = CHILD_TEST_LATENCY;

  // Split the inputs into fields
  logic [15:0] time_base;
  logic [15:0] time_scale;
  logic [7:0]  time_low;
  logic [7:0]  time_high;
  logic [15:0] sample_time;
  logic [7:0]  child_type;

  assign time_base = in_header[135:120];
  assign time_scale = in_header[151:136];
  assign time_low = in_child_data[7:0];
  assign time_high = in_child_data[15:8];
  assign sample_time = in_ray[271:256];
  assign child_type = in_child_data[103:96];

  // Test the sample time exactly
  logic signed [24:0] time_offset;
  logic [8:0]         time_end;
  logic [23:0]        time_first;
  logic [24:0]        time_last;
  logic               time_holds;

  assign time_offset = $signed({1'b0, sample_time, 8'd0}) - $signed({1'b0, time_base, 8'd0});
  assign time_first = time_low * time_scale;
  assign time_end = {1'b0, time_high} + 9'd1;
  assign time_last = {16'd0, time_end} * {9'd0, time_scale};
  assign time_holds = !time_offset[24] && time_first <= time_offset[23:0]
                      && {1'b0, time_offset[23:0]} <= time_last;

  // Carry the child identity and verdict down the pipeline
  logic [STAGES-1:0] valid_q;
  logic [2:0]        slot_q [STAGES-1];
  logic [1:0]        child_q [STAGES-1];
  logic [31:0]       reference_q [STAGES-1];
  logic              leaf_q [STAGES-1];
  logic              tested_q [STAGES-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    slot_q[0] <= in_slot;
    child_q[0] <= in_child;
    reference_q[0] <= in_child_data[95:64];
    leaf_q[0] <= child_type == CHILD_LEAF;
    tested_q[0] <= (child_type == CHILD_INTERNAL || child_type == CHILD_LEAF) && time_holds;
    for (int stage = 1; stage < STAGES - 1; stage++) begin
      slot_q[stage] <= slot_q[stage-1];
      child_q[stage] <= child_q[stage-1];
      reference_q[stage] <= reference_q[stage-1];
      leaf_q[stage] <= leaf_q[stage-1];
      tested_q[stage] <= tested_q[stage-1];
    end
  end

  // Convert the ray's distance range one stage later
  logic [31:0] tmin_raw_q;
  logic [31:0] tmax_raw_q;
  logic [18:0] tmin_q [1:STAGES-2];
  logic [18:0] tmax_q [1:STAGES-2];

  always_ff @(posedge clk) begin
    tmin_raw_q <= in_ray[223:192];
    tmax_raw_q <= in_ray[255:224];
    tmin_q[1] <= f32_to_r19_down(tmin_raw_q);
    tmax_q[1] <= f32_to_r19_up(tmax_raw_q);
    for (int stage = 2; stage < STAGES - 1; stage++) begin
      tmin_q[stage] <= tmin_q[stage-1];
      tmax_q[stage] <= tmax_q[stage-1];
    end
  end

  // Form both planes of each axis
  logic [18:0] planes [3][2];
  logic [18:0] near [3];
  logic [18:0] far [3];

  for (genvar axis = 0; axis < 3; axis++) begin : gen_axis
    logic [7:0]        scale;
    logic              offset_sign;
    logic signed [9:0] offset_exponent;
    logic [9:0]        offset_fraction;
    logic              offset_inexact;
    logic              offset_zero;
    logic              offset_infinite;
    logic              offset_undefined;
    logic              step_negative;
    logic              step_zero;
    logic              step_infinite;
    logic signed [9:0] step_exponent;
    logic [23:0]       step_significand;

    assign scale = in_header[96+8*axis +: 8];

    // Set up the grid offset and the step
    rtu_f32_offset offset (
      .clk              (clk),
      .ray_origin       (in_ray[32*axis +: 32]),
      .node_origin      (in_header[32*axis +: 32]),
      .scale            (scale),
      .offset_sign      (offset_sign),
      .offset_exponent  (offset_exponent),
      .offset_fraction  (offset_fraction),
      .offset_inexact   (offset_inexact),
      .offset_zero      (offset_zero),
      .offset_infinite  (offset_infinite),
      .offset_undefined (offset_undefined)
    );

    rtu_f32_step step (
      .inverse          (in_ray[96+32*axis +: 32]),
      .scale            (scale),
      .step_negative    (step_negative),
      .step_zero        (step_zero),
      .step_infinite    (step_infinite),
      .step_exponent    (step_exponent),
      .step_significand (step_significand)
    );

    // Give each plane its bound by the sign of the step
    logic [7:0] near_bound_q [2];
    logic [7:0] far_bound_q [2];
    logic       near_up_q [2];

    always_ff @(posedge clk) begin
      near_bound_q[0] <= step_negative ? in_child_data[24+16*axis +: 8] : in_child_data[16+16*axis +: 8];
      far_bound_q[0] <= step_negative ? in_child_data[16+16*axis +: 8] : in_child_data[24+16*axis +: 8];
      near_up_q[0] <= step_negative;
      near_bound_q[1] <= near_bound_q[0];
      far_bound_q[1] <= far_bound_q[0];
      near_up_q[1] <= near_up_q[0];
    end

    // Hold the step until the products
    logic              step_negative_q [4];
    logic              step_zero_q [4];
    logic              step_infinite_q [4];
    logic signed [9:0] step_exponent_q [4];
    logic [23:0]       step_significand_q [4];

    always_ff @(posedge clk) begin
      step_negative_q[0] <= step_negative;
      step_zero_q[0] <= step_zero;
      step_infinite_q[0] <= step_infinite;
      step_exponent_q[0] <= step_exponent;
      step_significand_q[0] <= step_significand;
      for (int stage = 1; stage < 4; stage++) begin
        step_negative_q[stage] <= step_negative_q[stage-1];
        step_zero_q[stage] <= step_zero_q[stage-1];
        step_infinite_q[stage] <= step_infinite_q[stage-1];
        step_exponent_q[stage] <= step_exponent_q[stage-1];
        step_significand_q[stage] <= step_significand_q[stage-1];
      end
    end

    // Subtract the offset from both bounds and scale by the step
    for (genvar side = 0; side < 2; side++) begin : gen_side
      logic       difference_sign;
      logic [7:0] difference_exponent;
      logic [9:0] difference_fraction;
      logic       difference_increment;
      logic       difference_zero;
      logic       difference_infinite;

      rtu_r19_difference difference (
        .clk                  (clk),
        .up                   (side == 0 ? near_up_q[1] : !near_up_q[1]),
        .bound                (side == 0 ? near_bound_q[1] : far_bound_q[1]),
        .offset_sign          (offset_sign),
        .offset_exponent      (offset_exponent),
        .offset_fraction      (offset_fraction),
        .offset_inexact       (offset_inexact),
        .offset_zero          (offset_zero),
        .offset_infinite      (offset_infinite),
        .offset_undefined     (offset_undefined),
        .difference_sign      (difference_sign),
        .difference_exponent  (difference_exponent),
        .difference_fraction  (difference_fraction),
        .difference_increment (difference_increment),
        .difference_zero      (difference_zero),
        .difference_infinite  (difference_infinite)
      );

      rtu_r19_product #(.NEAR(side == 0)) scaled (
        .clk                  (clk),
        .difference_sign      (difference_sign),
        .difference_exponent  (difference_exponent),
        .difference_fraction  (difference_fraction),
        .difference_increment (difference_increment),
        .difference_zero      (difference_zero),
        .difference_infinite  (difference_infinite),
        .step_negative        (step_negative_q[3]),
        .step_zero            (step_zero_q[3]),
        .step_infinite        (step_infinite_q[3]),
        .step_exponent        (step_exponent_q[3]),
        .step_significand     (step_significand_q[3]),
        .plane                (planes[axis][side])
      );
    end
  end

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      near[axis] = planes[axis][0];
      far[axis] = planes[axis][1];
    end
  end

  // Take the largest entry and the smallest exit
  logic [18:0] entry_pair [2];
  logic [18:0] exit_pair [2];
  logic [18:0] entry_distance;
  logic [18:0] exit_distance;

  assign entry_pair[0] = r19_key(near[0]) >= r19_key(near[1]) ? near[0] : near[1];
  assign entry_pair[1] = r19_key(near[2]) >= r19_key(tmin_q[STAGES-2]) ? near[2] : tmin_q[STAGES-2];
  assign entry_distance = r19_key(entry_pair[0]) >= r19_key(entry_pair[1]) ? entry_pair[0] : entry_pair[1];
  assign exit_pair[0] = r19_key(far[0]) <= r19_key(far[1]) ? far[0] : far[1];
  assign exit_pair[1] = r19_key(far[2]) <= r19_key(tmax_q[STAGES-2]) ? far[2] : tmax_q[STAGES-2];
  assign exit_distance = r19_key(exit_pair[0]) <= r19_key(exit_pair[1]) ? exit_pair[0] : exit_pair[1];

  // Register the result
  always_ff @(posedge clk) begin
    out_slot <= slot_q[STAGES-2];
    out_child <= child_q[STAGES-2];
    out_ref <= reference_q[STAGES-2];
    out_leaf <= leaf_q[STAGES-2];
    out_hit <= tested_q[STAGES-2] && r19_key(entry_distance) <= r19_key(exit_distance);
    out_dist <= entry_distance;
  end

  assign out_valid = valid_q[STAGES-1];

endmodule
