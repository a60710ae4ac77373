// Madiun-RTU top

module rtu #(
  parameter int TILES = 12,
  localparam int SCAN_CHAINS = TILES * 4 + 9
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ray_valid,
  output logic                   ray_ready,
  input  logic [287:0]           ray_data,
  input  logic                   dist_valid,
  output logic                   dist_ready,
  input  logic [6:0]             dist_slot,
  input  logic [31:0]            dist_tmax,
  output logic                   nreq0_valid,
  input  logic                   nreq0_ready,
  output logic [31:0]            nreq0_addr,
  output logic [6:0]             nreq0_slot,
  output logic                   nreq1_valid,
  input  logic                   nreq1_ready,
  output logic [31:0]            nreq1_addr,
  output logic [6:0]             nreq1_slot,
  input  logic                   nret0_valid,
  output logic                   nret0_ready,
  input  logic [6:0]             nret0_slot,
  input  logic [1023:0]          nret0_data,
  input  logic                   nret1_valid,
  output logic                   nret1_ready,
  input  logic [6:0]             nret1_slot,
  input  logic [1023:0]          nret1_data,
  output logic                   leaf0_valid,
  input  logic                   leaf0_ready,
  output logic [95:0]            leaf0_data,
  output logic                   leaf1_valid,
  input  logic                   leaf1_ready,
  output logic [95:0]            leaf1_data,
  output logic                   done_valid,
  input  logic                   done_ready,
  output logic [31:0]            done_data,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [7:0]             ring_in,
  input  logic                   ring_in_valid,
  output logic [7:0]             ring_out,
  output logic                   ring_out_valid,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                    reset;
  logic [3:0]              tile_rst_n;
  logic                    cfg_req;
  logic [32:0]             cfg_data;
  logic                    cfg_ack;
  logic                    refresh;
  logic                    status_req;
  logic [97:0]             status_data;
  logic                    status_ack;
  logic                    cfg_valid;
  logic                    cfg_run;
  logic [31:0]             cfg_root;
  logic                    halted;
  logic                    stat_done;
  logic [1:0]              stat_node_accepted;
  logic                    stat_overflow;
  logic [3:0]              row_valid;
  logic [3:0][1:0]         row_column;
  logic [3:0]              row_kind;
  logic [3:0][2:0]         row_slot;
  logic [3:0][567:0]       row_data;
  logic [TILES-1:0]        tile_upd_valid;
  logic [2:0]              tile_upd_slot;
  logic [31:0]             tile_upd_tmax;
  logic                    init_valid;
  logic [6:0]              init_slot;
  logic [15:0]             init_tag;
  logic [15:0]             init_time;
  logic [18:0]             init_tmax;
  logic                    upd_valid;
  logic [6:0]              upd_slot;
  logic [18:0]             upd_tmax;
  logic [TILES-1:0]        fetch_valid;
  logic [TILES-1:0][2:0]   fetch_slot;
  logic [TILES-1:0][31:0]  fetch_addr;
  logic                    free_valid;
  logic [6:0]              free_slot;
  logic [TILES-1:0]        res_valid;
  logic [TILES-1:0][1:0]   res_kind;
  logic [TILES-1:0][2:0]   res_slot;
  logic [TILES-1:0]        res_leaf;
  logic [TILES-1:0][31:0]  res_ref;
  logic [TILES-1:0][18:0]  res_dist;

  initial assert (TILES >= 7 && TILES <= 14);

  // Core control
  rtu_core_ctrl u_core_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset),
    .tile_rst_n(tile_rst_n),
    .cfg_req(cfg_req),
    .cfg_data(cfg_data),
    .cfg_ack(cfg_ack),
    .refresh(refresh),
    .status_req(status_req),
    .status_data(status_data),
    .status_ack(status_ack),
    .cfg_valid(cfg_valid),
    .cfg_run(cfg_run),
    .cfg_root(cfg_root),
    .halted(halted),
    .stat_done(stat_done),
    .stat_node_accepted(stat_node_accepted),
    .stat_overflow(stat_overflow)
  );

  // Configuration ring
  rtu_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .cfg_req(cfg_req),
    .cfg_data(cfg_data),
    .cfg_ack(cfg_ack),
    .refresh(refresh),
    .status_req(status_req),
    .status_data(status_data),
    .status_ack(status_ack)
  );

  // Intake, fetch and row buses
  rtu_west_strip #(
    .TILES(TILES)
  ) u_west_strip (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset),
    .scan_en(scan_en),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .dist_valid(dist_valid),
    .dist_ready(dist_ready),
    .dist_slot(dist_slot),
    .dist_tmax(dist_tmax),
    .nreq0_valid(nreq0_valid),
    .nreq0_ready(nreq0_ready),
    .nreq0_addr(nreq0_addr),
    .nreq0_slot(nreq0_slot),
    .nreq1_valid(nreq1_valid),
    .nreq1_ready(nreq1_ready),
    .nreq1_addr(nreq1_addr),
    .nreq1_slot(nreq1_slot),
    .nret0_valid(nret0_valid),
    .nret0_ready(nret0_ready),
    .nret0_slot(nret0_slot),
    .nret0_data(nret0_data),
    .nret1_valid(nret1_valid),
    .nret1_ready(nret1_ready),
    .nret1_slot(nret1_slot),
    .nret1_data(nret1_data),
    .cfg_valid(cfg_valid),
    .cfg_run(cfg_run),
    .cfg_root(cfg_root),
    .halted(halted),
    .row_valid(row_valid),
    .row_column(row_column),
    .row_kind(row_kind),
    .row_slot(row_slot),
    .row_data(row_data),
    .tile_upd_valid(tile_upd_valid),
    .tile_upd_slot(tile_upd_slot),
    .tile_upd_tmax(tile_upd_tmax),
    .init_valid(init_valid),
    .init_slot(init_slot),
    .init_tag(init_tag),
    .init_time(init_time),
    .init_tmax(init_tmax),
    .upd_valid(upd_valid),
    .upd_slot(upd_slot),
    .upd_tmax(upd_tmax),
    .fetch_valid(fetch_valid),
    .fetch_slot(fetch_slot),
    .fetch_addr(fetch_addr),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .stat_node_accepted(stat_node_accepted)
  );

  // Tile array
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    rtu_tile u_tile (
      .clk(clk),
      .rst_n(tile_rst_n[t % 4]),
      .scan_en(scan_en),
      .scan_in(scan_in[4 * t +: 4]),
      .scan_out(scan_out[4 * t +: 4]),
      .in_valid(row_valid[t % 4] && row_column[t % 4] == 2'(t / 4)),
      .in_kind(row_kind[t % 4]),
      .in_slot(row_slot[t % 4]),
      .in_data(row_data[t % 4]),
      .upd_valid(tile_upd_valid[t]),
      .upd_slot(tile_upd_slot),
      .upd_tmax(tile_upd_tmax),
      .res_valid(res_valid[t]),
      .res_kind(res_kind[t]),
      .res_slot(res_slot[t]),
      .res_leaf(res_leaf[t]),
      .res_ref(res_ref[t]),
      .res_dist(res_dist[t])
    );
  end

  // Stacks and output queues
  rtu_east_strip #(
    .TILES(TILES)
  ) u_east_strip (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset),
    .scan_en(scan_en),
    .init_valid(init_valid),
    .init_slot(init_slot),
    .init_tag(init_tag),
    .init_time(init_time),
    .init_tmax(init_tmax),
    .upd_valid(upd_valid),
    .upd_slot(upd_slot),
    .upd_tmax(upd_tmax),
    .res_valid(res_valid),
    .res_kind(res_kind),
    .res_slot(res_slot),
    .res_leaf(res_leaf),
    .res_ref(res_ref),
    .res_dist(res_dist),
    .fetch_valid(fetch_valid),
    .fetch_slot(fetch_slot),
    .fetch_addr(fetch_addr),
    .free_valid(free_valid),
    .free_slot(free_slot),
    .stat_done(stat_done),
    .stat_overflow(stat_overflow),
    .leaf0_valid(leaf0_valid),
    .leaf0_ready(leaf0_ready),
    .leaf0_data(leaf0_data),
    .leaf1_valid(leaf1_valid),
    .leaf1_ready(leaf1_ready),
    .leaf1_data(leaf1_data),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_data(done_data)
  );

  // Tie the top's own scan outputs low
  // The layout stitches these chains by location and replaces the ties.
  assign scan_out[SCAN_CHAINS-1:TILES*4] = '0;

endmodule
