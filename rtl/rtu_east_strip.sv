// East strip
module rtu_east_strip #(
  parameter int TILES = 12
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // New rays and distance updates from the west strip
  input  logic                   init_valid,
  input  logic [6:0]             init_slot,
  input  logic [15:0]            init_tag,
  input  logic [15:0]            init_time,
  input  logic [18:0]            init_tmax,
  input  logic                   upd_valid,
  input  logic [6:0]             upd_slot,
  input  logic [18:0]            upd_tmax,

  // Tile results
  input  logic [TILES-1:0]       res_valid,
  input  logic [TILES-1:0][1:0]  res_kind,
  input  logic [TILES-1:0][2:0]  res_slot,
  input  logic [TILES-1:0]       res_leaf,
  input  logic [TILES-1:0][31:0] res_ref,
  input  logic [TILES-1:0][18:0] res_dist,

  // Next fetches and releases to the west strip
  output logic [TILES-1:0]       fetch_valid,
  output logic [TILES-1:0][2:0]  fetch_slot,
  output logic [TILES-1:0][31:0] fetch_addr,
  output logic                   free_valid,
  output logic [6:0]             free_slot,
  output logic                   stat_done,
  output logic                   stat_overflow,

  // Leaf candidate ports
  output logic                   leaf0_valid,
  input  logic                   leaf0_ready,
  output logic [95:0]            leaf0_data,
  output logic                   leaf1_valid,
  input  logic                   leaf1_ready,
  output logic [95:0]            leaf1_data,

  // Completion port
  output logic                   done_valid,
  input  logic                   done_ready,
  output logic [31:0]            done_data
);

  // Broadcast registers
  logic        init_valid_q;
  logic [6:0]  init_slot_q;
  logic [15:0] init_tag_q;
  logic [15:0] init_time_q;
  logic [18:0] init_tmax_q;
  logic        upd_valid_q;
  logic [6:0]  upd_slot_q;
  logic [18:0] upd_tmax_q;

  // Controller links
  logic [TILES-1:0]       offer_valid;
  logic [TILES-1:0][2:0]  offer_slot;
  logic [TILES-1:0][31:0] offer_reference;
  logic [TILES-1:0][18:0] offer_distance;
  logic [TILES-1:0][15:0] offer_tag;
  logic [TILES-1:0][15:0] offer_time;
  logic [TILES-1:0]       offer_taken;
  logic [1:0]             return_valid;
  logic [1:0][6:0]        return_slot;
  logic [TILES-1:0]       complete_valid;
  logic [TILES-1:0][2:0]  complete_slot;
  logic [TILES-1:0]       complete_overflow;
  logic [TILES-1:0][15:0] complete_tag;
  logic [TILES-1:0]       complete_taken;
  logic [1:0]             leaf_valid;
  logic [1:0]             leaf_ready;
  logic [1:0][95:0]       leaf_data;

  // Register the west strip broadcasts
  always_ff @(posedge clk) begin
    if (reset) begin
      init_valid_q <= 1'b0;
      upd_valid_q <= 1'b0;
    end else begin
      init_valid_q <= init_valid;
      upd_valid_q <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    init_slot_q <= init_slot;
    init_tag_q <= init_tag;
    init_time_q <= init_time;
    init_tmax_q <= init_tmax;
    upd_slot_q <= upd_slot;
    upd_tmax_q <= upd_tmax;
  end

  // Stack controller and memory per tile
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address;
    logic [63:0] ram_write_data;
    logic [63:0] ram_read_data;

    rtu_stack_ctrl #(
      .TILE(tile)
    ) control (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .init_valid       (init_valid_q),
      .init_slot        (init_slot_q),
      .init_tag         (init_tag_q),
      .init_time        (init_time_q),
      .init_tmax        (init_tmax_q),
      .upd_valid        (upd_valid_q),
      .upd_slot         (upd_slot_q),
      .upd_tmax         (upd_tmax_q),
      .res_valid        (res_valid[tile]),
      .res_kind         (res_kind[tile]),
      .res_slot         (res_slot[tile]),
      .res_leaf         (res_leaf[tile]),
      .res_ref          (res_ref[tile]),
      .res_dist         (res_dist[tile]),
      .fetch_valid      (fetch_valid[tile]),
      .fetch_slot       (fetch_slot[tile]),
      .fetch_addr       (fetch_addr[tile]),
      .ram_enable       (ram_enable),
      .ram_write        (ram_write),
      .ram_address      (ram_address),
      .ram_write_data   (ram_write_data),
      .ram_read_data    (ram_read_data),
      .offer_valid      (offer_valid[tile]),
      .offer_slot       (offer_slot[tile]),
      .offer_reference        (offer_reference[tile]),
      .offer_distance       (offer_distance[tile]),
      .offer_tag        (offer_tag[tile]),
      .offer_time       (offer_time[tile]),
      .offer_taken      (offer_taken[tile]),
      .return_valid     (return_valid),
      .return_slot      (return_slot),
      .complete_valid   (complete_valid[tile]),
      .complete_slot    (complete_slot[tile]),
      .complete_overflow(complete_overflow[tile]),
      .complete_tag     (complete_tag[tile]),
      .complete_taken   (complete_taken[tile]),
      .free_valid       (free_valid),
      .free_slot        (free_slot)
    );

    rtu_stack_ram memory (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (ram_enable),
      .write     (ram_write),
      .address   (ram_address),
      .write_data(ram_write_data),
      .read_data (ram_read_data)
    );
  end

  // Leaf candidates
  assign leaf_ready[0] = leaf0_ready;
  assign leaf_ready[1] = leaf1_ready;

  rtu_leaf_queue #(
    .TILES(TILES)
  ) leaves (
    .clk         (clk),
    .reset       (reset),
    .rst_n       (rst_n),
    .offer_valid (offer_valid),
    .offer_slot  (offer_slot),
    .offer_reference   (offer_reference),
    .offer_distance  (offer_distance),
    .offer_tag   (offer_tag),
    .offer_time  (offer_time),
    .offer_taken (offer_taken),
    .return_valid(return_valid),
    .return_slot (return_slot),
    .leaf_valid  (leaf_valid),
    .leaf_ready  (leaf_ready),
    .leaf_data   (leaf_data)
  );

  assign leaf0_valid = leaf_valid[0];
  assign leaf0_data = leaf_data[0];
  assign leaf1_valid = leaf_valid[1];
  assign leaf1_data = leaf_data[1];

  // Completions
  rtu_done_queue #(
    .TILES(TILES)
  ) completions (
    .clk              (clk),
    .reset            (reset),
    .rst_n            (rst_n),
    .complete_valid   (complete_valid),
    .complete_slot    (complete_slot),
    .complete_overflow(complete_overflow),
    .complete_tag     (complete_tag),
    .complete_taken   (complete_taken),
    .done_valid       (done_valid),
    .done_ready       (done_ready),
    .done_data        (done_data),
    .free_valid       (free_valid),
    .free_slot        (free_slot),
    .stat_done        (stat_done),
    .stat_overflow    (stat_overflow)
  );

endmodule
