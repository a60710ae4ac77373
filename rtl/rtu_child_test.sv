// Child time filter and slab tester

module rtu_child_test
  import rtu_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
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

  // Clock each stage only when a child enters it
  // The data registers hold between children, so the datapath does not move on idle cycles.
  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clk;

  assign stage_enable = {valid_q[STAGES-2:0], in_valid};

  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage_gate
    rtu_clock_gate gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  for (genvar stage = 0; stage < STAGES - 1; stage++) begin : gen_carry
    logic [2:0]  slot;
    logic [1:0]  child;
    logic [31:0] reference;
    logic        leaf;
    logic        tested;

    if (stage == 0) begin : gen_first
      always_ff @(posedge stage_clk[0]) begin
        slot <= in_slot;
        child <= in_child;
        reference <= in_child_data[95:64];
        leaf <= child_type == CHILD_LEAF;
        tested <= (child_type == CHILD_INTERNAL || child_type == CHILD_LEAF) && time_holds;
      end
    end else begin : gen_next
      always_ff @(posedge stage_clk[stage]) begin
        slot <= slot_q[stage-1];
        child <= child_q[stage-1];
        reference <= reference_q[stage-1];
        leaf <= leaf_q[stage-1];
        tested <= tested_q[stage-1];
      end
    end

    assign slot_q[stage] = slot;
    assign child_q[stage] = child;
    assign reference_q[stage] = reference;
    assign leaf_q[stage] = leaf;
    assign tested_q[stage] = tested;
  end

  // Convert the ray's distance range one stage later
  logic [31:0] tmin_raw_q;
  logic [31:0] tmax_raw_q;
  logic [18:0] tmin_q [1:STAGES-2];
  logic [18:0] tmax_q [1:STAGES-2];

  always_ff @(posedge stage_clk[0]) begin
    tmin_raw_q <= in_ray[223:192];
    tmax_raw_q <= in_ray[255:224];
  end

  for (genvar stage = 1; stage < STAGES - 1; stage++) begin : gen_range
    logic [18:0] low;
    logic [18:0] high;

    if (stage == 1) begin : gen_first
      always_ff @(posedge stage_clk[1]) begin
        low <= f32_to_r19_down(tmin_raw_q);
        high <= f32_to_r19_up(tmax_raw_q);
      end
    end else begin : gen_next
      always_ff @(posedge stage_clk[stage]) begin
        low <= tmin_q[stage-1];
        high <= tmax_q[stage-1];
      end
    end

    assign tmin_q[stage] = low;
    assign tmax_q[stage] = high;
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
      .first_clk        (stage_clk[0]),
      .second_clk       (stage_clk[1]),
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

    logic [7:0] near_bound_first;
    logic [7:0] far_bound_first;
    logic       near_up_first;
    logic [7:0] near_bound_second;
    logic [7:0] far_bound_second;
    logic       near_up_second;

    always_ff @(posedge stage_clk[0]) begin
      near_bound_first <= step_negative ? in_child_data[24+16*axis +: 8] : in_child_data[16+16*axis +: 8];
      far_bound_first <= step_negative ? in_child_data[16+16*axis +: 8] : in_child_data[24+16*axis +: 8];
      near_up_first <= step_negative;
    end

    always_ff @(posedge stage_clk[1]) begin
      near_bound_second <= near_bound_first;
      far_bound_second <= far_bound_first;
      near_up_second <= near_up_first;
    end

    assign near_bound_q[0] = near_bound_first;
    assign far_bound_q[0] = far_bound_first;
    assign near_up_q[0] = near_up_first;
    assign near_bound_q[1] = near_bound_second;
    assign far_bound_q[1] = far_bound_second;
    assign near_up_q[1] = near_up_second;

    // Hold the step until the products
    logic              step_negative_q [4];
    logic              step_zero_q [4];
    logic              step_infinite_q [4];
    logic signed [9:0] step_exponent_q [4];
    logic [23:0]       step_significand_q [4];

    for (genvar stage = 0; stage < 4; stage++) begin : gen_step
      logic              negative;
      logic              zero;
      logic              infinite;
      logic signed [9:0] exponent;
      logic [23:0]       significand;

      if (stage == 0) begin : gen_first
        always_ff @(posedge stage_clk[0]) begin
          negative <= step_negative;
          zero <= step_zero;
          infinite <= step_infinite;
          exponent <= step_exponent;
          significand <= step_significand;
        end
      end else begin : gen_next
        always_ff @(posedge stage_clk[stage]) begin
          negative <= step_negative_q[stage-1];
          zero <= step_zero_q[stage-1];
          infinite <= step_infinite_q[stage-1];
          exponent <= step_exponent_q[stage-1];
          significand <= step_significand_q[stage-1];
        end
      end

      assign step_negative_q[stage] = negative;
      assign step_zero_q[stage] = zero;
      assign step_infinite_q[stage] = infinite;
      assign step_exponent_q[stage] = exponent;
      assign step_significand_q[stage] = significand;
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
        .first_clk            (stage_clk[2]),
        .second_clk           (stage_clk[3]),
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
        .first_clk            (stage_clk[4]),
        .second_clk           (stage_clk[5]),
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
  always_ff @(posedge stage_clk[STAGES-1]) begin
    out_slot <= slot_q[STAGES-2];
    out_child <= child_q[STAGES-2];
    out_ref <= reference_q[STAGES-2];
    out_leaf <= leaf_q[STAGES-2];
    out_hit <= tested_q[STAGES-2] && r19_key(entry_distance) <= r19_key(exit_distance);
    out_dist <= entry_distance;
  end

  assign out_valid = valid_q[STAGES-1];

endmodule
