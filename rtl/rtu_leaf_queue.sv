// Leaf candidate queue
module rtu_leaf_queue #(
  parameter int TILES = 12
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   rst_n,

  // Offers from the stack controllers
  input  logic [TILES-1:0]       offer_valid,
  input  logic [TILES-1:0][2:0]  offer_slot,
  input  logic [TILES-1:0][31:0] offer_reference,
  input  logic [TILES-1:0][18:0] offer_distance,
  input  logic [TILES-1:0][15:0] offer_tag,
  input  logic [TILES-1:0][15:0] offer_time,
  output logic [TILES-1:0]       offer_taken,

  // Credit returns
  output logic [1:0]             return_valid,
  output logic [1:0][6:0]        return_slot,

  // Leaf ports
  output logic [1:0]             leaf_valid,
  input  logic [1:0]             leaf_ready,
  output logic [1:0][95:0]       leaf_data
);

  logic [TILES-1:0][89:0] candidate;
  logic [TILES-1:0]       request;
  logic [TILES-1:1]       upper;
  logic [TILES-1:0]       masked;
  logic [2*TILES-1:0]     one_before;
  logic [2*TILES-1:0]     two_before;
  logic [TILES-1:0]       one_ahead;
  logic [TILES-1:0]       two_ahead;
  logic [TILES-1:0]       first;
  logic [TILES-1:0]       second;
  logic [TILES-1:0]       first_before;
  logic [TILES-1:0]       second_before;
  logic                   second_last;
  logic [1:0]             room;
  logic [1:0][TILES-1:0]  select;
  logic [1:0]             pick_valid;
  logic [1:0][89:0]       pick_data;
  logic [TILES-1:0]       granted;
  logic [TILES-1:0]       following;
  logic [1:0]             taken;
  logic [1:0]             transfer;
  logic [1:0]             out_open;
  logic [1:0]             out_load;
  logic [1:0]             spare_load;
  logic [1:0]             spare_valid;
  logic [1:0][89:0]       spare_data;
  logic [1:0][89:0]       out_data;

  // Format the candidates
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_candidate
    assign candidate[tile] = {offer_time[tile], offer_distance[tile], offer_reference[tile], offer_slot[tile], 4'(tile), offer_tag[tile]};
  end

  // Mask the offers granted last cycle, since a controller replaces its offer only a cycle after the grant
  assign request = offer_valid & ~offer_taken;

  // Pick two round-robin
  // Each controller counts the requests ahead of it in circular order, from the masked requests followed by all
  // requests, so both picks come from one scan.
  assign masked = request & {upper, 1'b0};

  rtu_prefix_scan #(
    .WIDTH (2 * TILES)
  ) u_scan (
    .request    ({request, masked}),
    .one_before (one_before),
    .two_before (two_before),
    .one_total  (),
    .two_total  ()
  );

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      one_ahead[tile] = masked[tile] ? one_before[tile] : one_before[TILES+tile];
      two_ahead[tile] = masked[tile] ? two_before[tile] : two_before[TILES+tile];
    end
  end

  assign first = request & ~one_ahead;
  assign second = request & one_ahead & ~two_ahead;

  // Route picks to ports with room
  assign room[0] = !(leaf_valid[0] && spare_valid[0]);
  assign room[1] = !(leaf_valid[1] && spare_valid[1]);
  assign select[0] = room[0] ? first : '0;
  assign select[1] = !room[1] ? '0 : room[0] ? second : first;
  assign pick_valid[0] = |select[0];
  assign pick_valid[1] = |select[1];
  assign granted = select[0] | select[1];

  always_comb begin
    pick_data = '0;
    for (int port = 0; port < 2; port++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        pick_data[port] = pick_data[port] | ({90{select[port][tile]}} & candidate[tile]);
      end
    end
  end

  // Move the pointer past the last pick
  // The positions above each pick come straight from the picks, and only then is the last pick chosen.
  rtu_prefix_scan #(
    .WIDTH (TILES)
  ) u_first_scan (
    .request    (first),
    .one_before (first_before),
    .two_before (),
    .one_total  (),
    .two_total  ()
  );

  rtu_prefix_scan #(
    .WIDTH (TILES)
  ) u_second_scan (
    .request    (second),
    .one_before (second_before),
    .two_before (),
    .one_total  (),
    .two_total  ()
  );

  assign second_last = room[0] && room[1] && |second;
  assign following = second_last ? second_before : first_before;

  always_ff @(posedge clk) begin
    if (reset) begin
      upper <= '0;
    end else if (|granted) begin
      upper <= following[TILES-1:1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_taken <= '0;
    end else begin
      offer_taken <= granted;
    end
  end

  // Keep a spare register behind each output register, so that the picks never wait on leafK_ready
  // The data registers move on valid and ready without rst_n, since a core reset clears the valid flags at the
  // next edge, and only the valid flags and the credit return see rst_n.
  for (genvar port = 0; port < 2; port++) begin : gen_port
    assign taken[port] = leaf_valid[port] && leaf_ready[port];
    assign transfer[port] = taken[port] && rst_n;
    assign out_open[port] = transfer[port] || !leaf_valid[port];
    assign out_load[port] = taken[port] || !leaf_valid[port];
    assign spare_load[port] = pick_valid[port] && (!out_load[port] || spare_valid[port]);

    always_ff @(posedge clk) begin
      if (reset) begin
        leaf_valid[port] <= 1'b0;
        spare_valid[port] <= 1'b0;
      end else if (out_open[port]) begin
        leaf_valid[port] <= spare_valid[port] || pick_valid[port];
        spare_valid[port] <= spare_valid[port] && pick_valid[port];
      end else begin
        spare_valid[port] <= spare_valid[port] || pick_valid[port];
      end
    end

    always_ff @(posedge clk) begin
      if (out_load[port]) begin
        out_data[port] <= spare_valid[port] ? spare_data[port] : pick_data[port];
      end
    end

    assign leaf_data[port] = {6'd0, out_data[port]};

    always_ff @(posedge clk) begin
      if (spare_load[port]) begin
        spare_data[port] <= pick_data[port];
      end
    end

    // Return the credit after the transfer
    always_ff @(posedge clk) begin
      if (reset) begin
        return_valid[port] <= 1'b0;
      end else begin
        return_valid[port] <= transfer[port];
      end
    end

    always_ff @(posedge clk) begin
      return_slot[port] <= out_data[port][22:16];
    end
  end

endmodule
