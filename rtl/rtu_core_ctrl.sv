// Core reset, configuration and status

module rtu_core_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  output logic        reset,
  output logic [3:0]  tile_rst_n,
  input  logic        cfg_req,
  input  logic [32:0] cfg_data,
  output logic        cfg_ack,
  output logic        refresh,
  output logic        status_req,
  output logic [97:0] status_data,
  input  logic        status_ack,
  output logic        cfg_valid,
  output logic        cfg_run,
  output logic [31:0] cfg_root,
  output logic        halted,
  input  logic        stat_done,
  input  logic [1:0]  stat_node_accepted,
  input  logic        stat_overflow
);

  logic        cfg_req_sync;
  logic        cfg_armed;
  logic        cfg_capture;
  logic        cfg_accept;
  logic        status_ack_sync;
  logic [6:0]  status_wait;
  logic        status_sample;
  logic [31:0] rays_done;
  logic [31:0] nodes;
  logic [31:0] overflows;
  logic        done_q;
  logic [1:0]  node_accepted_q;
  logic        overflow_q;

  // Register the core reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Register one tile reset for each row
  always_ff @(posedge clk) begin
    tile_rst_n <= {4{rst_n}};
  end

  // Synchronize the ring's signals
  // These synchronizers have no reset, so that right after a core reset they still show whether the ring holds its
  // request or acknowledge up.
  rtu_sync u_cfg_req_sync (
    .clk(clk),
    .rst(1'b0),
    .d(cfg_req),
    .q(cfg_req_sync)
  );

  rtu_sync u_status_ack_sync (
    .clk(clk),
    .rst(1'b0),
    .d(status_ack),
    .q(status_ack_sync)
  );

  // Acknowledge the configuration request
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
    end
    else begin
      cfg_ack <= cfg_req_sync;
    end
  end

  assign cfg_capture = cfg_req_sync && !cfg_ack;

  // Arm once the request is seen low after the reset
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_armed <= 1'b0;
    end
    else if (!cfg_req_sync) begin
      cfg_armed <= 1'b1;
    end
  end

  // While refresh is up, take only a request that rose after the reset with run clear, which is the ring's answer.
  // A request held across the reset, or one with run set, may carry a write from before the reset, so it is
  // acknowledged and dropped.
  assign cfg_accept = cfg_capture && (!refresh || (cfg_armed && !cfg_data[0]));

  // Configuration crossing: held data qualified by the synchronized request
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid <= 1'b0;
      cfg_run <= 1'b0;
      cfg_root <= 32'd0;
    end
    else if (cfg_accept) begin
      cfg_valid <= 1'b1;
      cfg_run <= cfg_data[0];
      cfg_root <= cfg_data[32:1];
    end
  end

  // Ask the ring for a fresh copy
  always_ff @(posedge clk) begin
    if (reset) begin
      refresh <= 1'b1;
    end
    else if (cfg_accept) begin
      refresh <= 1'b0;
    end
  end

  // Halt until run is written after the reset
  always_ff @(posedge clk) begin
    if (reset) begin
      halted <= 1'b1;
    end
    else if (cfg_accept && cfg_data[0]) begin
      halted <= 1'b0;
    end
  end

  // Register the event pulses
  // They come from both edges of the block, so each gets a cycle of wire before its counter.
  always_ff @(posedge clk) begin
    if (reset) begin
      done_q <= 1'b0;
      node_accepted_q <= 2'd0;
      overflow_q <= 1'b0;
    end
    else begin
      done_q <= stat_done;
      node_accepted_q <= stat_node_accepted;
      overflow_q <= stat_overflow;
    end
  end

  // Step a count by one
  // A bit flips when the step is set and every bit below it is set, so each carry is an AND tree, not a ripple.
  function automatic logic [31:0] count_up(input logic [31:0] count, input logic step);
    logic [31:0] carry;
    carry[0] = step;
    for (int bit_index = 1; bit_index < 32; bit_index++) begin
      carry[bit_index] = step && &(count | ~((32'd1 << bit_index) - 32'd1));
    end
    count_up = count ^ carry;
  endfunction

  // Count completions, node returns and overflows
  always_ff @(posedge clk) begin
    if (reset) begin
      rays_done <= 32'd0;
      nodes <= 32'd0;
      overflows <= 32'd0;
    end
    else begin
      rays_done <= count_up(rays_done, done_q);
      nodes <= nodes + {30'd0, node_accepted_q};
      overflows <= count_up(overflows, overflow_q);
    end
  end

  // Wait 64 cycles after a core reset before the first status word
  // The ring can still see the request that the reset dropped for up to three ring_clk cycles and take the word,
  // so the word must not change before then.
  always_ff @(posedge clk) begin
    if (reset) begin
      status_wait <= 7'd0;
    end
    else if (!status_wait[6]) begin
      status_wait <= status_wait + 7'd1;
    end
  end

  assign status_sample = status_wait[6] && !status_req && !status_ack_sync;

  // Sample the status and hand it to the ring
  always_ff @(posedge clk) begin
    if (reset) begin
      status_req <= 1'b0;
    end
    else if (status_sample) begin
      status_req <= 1'b1;
    end
    else if (status_ack_sync) begin
      status_req <= 1'b0;
    end
  end

  // Status crossing: held data qualified by the synchronized request
  // A core reset leaves the word alone, so that a ring still seeing the old request takes the old word whole.
  always_ff @(posedge clk) begin
    if (!reset && status_sample) begin
      status_data <= {rays_done, nodes, overflows, cfg_valid, halted};
    end
  end

endmodule
