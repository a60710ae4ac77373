// Ray intake

module rtu_intake #(
  parameter  int TILES = 12,
  localparam int SLOTS = 8 * TILES
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             rst_n,
  input  logic             halted,
  input  logic             cfg_valid,
  input  logic             cfg_run,
  input  logic             ray_valid,
  output logic             ray_ready,
  input  logic [287:0]     ray_data,
  input  logic             free_valid,
  input  logic [6:0]       free_slot,
  input  logic [TILES-1:0] fetch_busy,
  output logic [SLOTS-1:0] busy,
  output logic             write_valid,
  output logic [3:0]       write_rows,
  output logic [6:0]       write_slot,
  output logic [271:0]     write_data,
  output logic [SLOTS-1:0] root_write,
  output logic             init_valid,
  output logic [6:0]       init_slot,
  output logic [15:0]      init_tag,
  output logic [15:0]      init_time,
  output logic [18:0]      init_tmax
);

  import rtu_pkg::*;

  localparam int RAY_LIMIT = 96;

  logic             transfer;
  logic             free_valid_q;
  logic [6:0]       free_slot_q;
  logic [SLOTS-1:0] freed;
  logic [SLOTS-1:0] lowest;
  logic [6:0]       lowest_slot;
  logic [6:0]       in_flight;
  logic             room_now;
  logic             room_later;

  logic [SLOTS-1:0] open_now;
  logic [SLOTS-1:0] open_later;
  logic [SLOTS-1:0] open_now_before;
  logic [SLOTS-1:0] open_later_before;
  logic             open_now_exists;
  logic             open_later_exists;

  logic [287:0]     ray;
  logic [SLOTS-1:0] root_request;
  logic             root_earlier;

  assign transfer = ray_valid & ray_ready & rst_n;

  // Register the free channel
  always_ff @(posedge clk) begin
    if (reset)
      free_valid_q <= 1'b0;
    else
      free_valid_q <= free_valid;
  end

  always_ff @(posedge clk) begin
    free_slot_q <= free_slot;
  end

  // Update the busy bitmap
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      freed[slot] = free_valid_q && free_slot_q == {3'(slot / TILES), 4'(slot % TILES)};
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      busy <= '0;
    else
      busy <= (busy | (lowest & {SLOTS{transfer}})) & ~freed;
  end

  // Find the lowest free slot with and without the current choice
  // Both searches run from flops, and the transfer only selects between them.
  assign open_now = ~busy;
  assign open_later = ~busy & ~lowest;

  rtu_prefix_scan #(
    .WIDTH (SLOTS)
  ) u_now_scan (
    .request    (open_now),
    .one_before (open_now_before),
    .two_before (),
    .one_total  (open_now_exists),
    .two_total  ()
  );

  rtu_prefix_scan #(
    .WIDTH (SLOTS)
  ) u_later_scan (
    .request    (open_later),
    .one_before (open_later_before),
    .two_before (),
    .one_total  (open_later_exists),
    .two_total  ()
  );

  always_ff @(posedge clk) begin
    if (transfer)
      lowest <= open_later & ~open_later_before;
    else
      lowest <= open_now & ~open_now_before;
  end

  // Number the chosen slot
  always_comb begin
    lowest_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      lowest_slot = lowest_slot | ({3'(slot / TILES), 4'(slot % TILES)} & {7{lowest[slot]}});
    end
  end

  // Count the rays in flight
  // The ready check counts the busy slots that the free search sees, so an allocation finds at most 95 others
  // busy and stays within the first 96 slots. This keeps the fetch arbiter's wait bound at 13 and 14 tiles.
  assign room_now = in_flight < 7'(RAY_LIMIT) && open_now_exists;
  assign room_later = in_flight < 7'(RAY_LIMIT - 1) && open_later_exists;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
      ray_ready <= 1'b0;
    end else begin
      if (transfer && !free_valid_q)
        in_flight <= in_flight + 7'd1;
      else if (!transfer && free_valid_q)
        in_flight <= in_flight - 7'd1;
      ray_ready <= cfg_valid && cfg_run && !halted && (transfer ? room_later : room_now);
    end
  end

  // Check that allocations stay in the first 96 slots
  always_ff @(posedge clk) begin
    for (int slot = RAY_LIMIT; slot < SLOTS; slot++) begin
      if (!reset && transfer)
        assert (!lowest[slot])
        else $error("intake: allocation at position %0d, beyond the first %0d", slot, RAY_LIMIT);
    end
  end

  // Register the accepted ray
  // The ray is used only in the cycle after its transfer, so the register loads every cycle without an enable.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_rows <= '0;
    end else begin
      write_valid <= transfer;
      for (int row = 0; row < 4; row++) begin
        write_rows[row] <= transfer && lowest_slot[1:0] == 2'(row);
      end
    end
  end

  always_ff @(posedge clk) begin
    ray <= ray_data;
    write_slot <= lowest_slot;
  end

  assign write_data = ray[271:0];

  // Announce the ray to the east strip
  always_ff @(posedge clk) begin
    if (reset)
      init_valid <= 1'b0;
    else
      init_valid <= write_valid;
  end

  always_ff @(posedge clk) begin
    init_slot <= write_slot;
    init_tag <= ray[287:272];
    init_time <= ray[271:256];
    init_tmax <= f32_to_r19_up(ray[255:224]);
  end

  // Write the root address once the ray write has left
  // A busy fetch channel owns the tile's write bus, so the root write waits for an idle cycle.
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      root_earlier = 1'b0;
      for (int local_slot = 0; local_slot < 8; local_slot++) begin
        root_write[local_slot*TILES+tile] = root_request[local_slot*TILES+tile] && !root_earlier && !fetch_busy[tile];
        root_earlier = root_earlier || root_request[local_slot*TILES+tile];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (reset)
        root_request[slot] <= 1'b0;
      else
        root_request[slot] <= (root_request[slot] && !root_write[slot])
                              || (write_valid && write_slot == {3'(slot / TILES), 4'(slot % TILES)});
    end
  end

endmodule
