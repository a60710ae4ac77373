// West strip

module rtu_west_strip #(
  parameter  int TILES = 12,
  localparam int SLOTS = 8 * TILES
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   halted,
  input  logic                   cfg_valid,
  input  logic                   cfg_run,
  input  logic [31:0]            cfg_root,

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

  output logic [3:0]             row_valid,
  output logic [3:0][1:0]        row_column,
  output logic [3:0]             row_kind,
  output logic [3:0][2:0]        row_slot,
  output logic [3:0][567:0]      row_data,

  output logic [TILES-1:0]       tile_upd_valid,
  output logic [2:0]             tile_upd_slot,
  output logic [31:0]            tile_upd_tmax,

  output logic                   init_valid,
  output logic [6:0]             init_slot,
  output logic [15:0]            init_tag,
  output logic [15:0]            init_time,
  output logic [18:0]            init_tmax,
  output logic                   upd_valid,
  output logic [6:0]             upd_slot,
  output logic [18:0]            upd_tmax,

  input  logic [TILES-1:0]       fetch_valid,
  input  logic [TILES-1:0][2:0]  fetch_slot,
  input  logic [TILES-1:0][31:0] fetch_addr,
  input  logic                   free_valid,
  input  logic [6:0]             free_slot,

  output logic [1:0]             stat_node_accepted
);

  initial assert (TILES >= 7 && TILES <= 14);

  logic [SLOTS-1:0]    busy;
  logic [127:0]        slot_busy;
  logic [TILES-1:0]    fetch_busy;
  logic [SLOTS-1:0]    root_write;
  logic [SLOTS-1:0]    pending_set;

  logic                ray_write_valid;
  logic [3:0]          ray_write_rows;
  logic [6:0]          ray_write_slot;
  logic [271:0]        ray_write_data;

  logic [SLOTS-1:0]    grant_first;
  logic [SLOTS-1:0]    grant_second;
  logic                grant_first_valid;
  logic                grant_second_valid;
  logic                grant_first_port;
  logic                grant_second_port;
  logic [1:0]          departed;
  logic [31:0]         first_addr;
  logic [6:0]          first_slot;
  logic [31:0]         second_addr;
  logic [6:0]          second_slot;

  logic [1:0][3:0]     node_rows;
  logic [1:0][6:0]     node_slot;
  logic [1:0][567:0]   node_data;
  logic [1:0]          node_taken;

  // View the busy bitmap by slot number
  always_comb begin
    slot_busy = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_busy[{3'(slot / TILES), 4'(slot % TILES)}] = busy[slot];
    end
  end

  // Accept rays and allocate slots
  rtu_intake #(
    .TILES          (TILES)
  ) u_intake (
    .clk            (clk),
    .reset          (reset),
    .rst_n          (rst_n),
    .halted         (halted),
    .cfg_valid      (cfg_valid),
    .cfg_run        (cfg_run),
    .ray_valid      (ray_valid),
    .ray_ready      (ray_ready),
    .ray_data       (ray_data),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .fetch_busy     (fetch_busy),
    .busy           (busy),
    .write_valid    (ray_write_valid),
    .write_rows     (ray_write_rows),
    .write_slot     (ray_write_slot),
    .write_data     (ray_write_data),
    .root_write     (root_write),
    .init_valid     (init_valid),
    .init_slot      (init_slot),
    .init_tag       (init_tag),
    .init_time      (init_time),
    .init_tmax      (init_tmax)
  );

  // Handle distance updates
  rtu_distance_update #(
    .TILES          (TILES)
  ) u_distance_update (
    .clk            (clk),
    .reset          (reset),
    .rst_n          (rst_n),
    .halted         (halted),
    .slot_busy      (slot_busy),
    .fresh_valid    (ray_write_valid),
    .fresh_slot     (ray_write_slot),
    .dist_valid     (dist_valid),
    .dist_ready     (dist_ready),
    .dist_slot      (dist_slot),
    .dist_tmax      (dist_tmax),
    .tile_upd_valid (tile_upd_valid),
    .tile_upd_slot  (tile_upd_slot),
    .tile_upd_tmax  (tile_upd_tmax),
    .upd_valid      (upd_valid),
    .upd_slot       (upd_slot),
    .upd_tmax       (upd_tmax)
  );

  // Keep the next fetch address of every slot
  rtu_slot_table #(
    .TILES         (TILES)
  ) u_slot_table (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .cfg_root      (cfg_root),
    .fetch_valid   (fetch_valid),
    .fetch_slot    (fetch_slot),
    .fetch_addr    (fetch_addr),
    .root_write    (root_write),
    .fetch_busy    (fetch_busy),
    .entry_written (pending_set),
    .read_first    (grant_first),
    .read_second   (grant_second),
    .first_addr    (first_addr),
    .first_slot    (first_slot),
    .second_addr   (second_addr),
    .second_slot   (second_slot)
  );

  // Grant two fetches a cycle
  rtu_fetch_arbiter #(
    .SLOTS              (SLOTS)
  ) u_fetch_arbiter (
    .clk                (clk),
    .reset              (reset),
    .pending_set        (pending_set),
    .departed           (departed),
    .grant_first        (grant_first),
    .grant_second       (grant_second),
    .grant_first_valid  (grant_first_valid),
    .grant_second_valid (grant_second_valid),
    .grant_first_port   (grant_first_port),
    .grant_second_port  (grant_second_port)
  );

  // Queue the requests per port
  rtu_request_queue u_request_queue0 (
    .clk          (clk),
    .reset        (reset),
    .rst_n        (rst_n),
    .write_first  (grant_first_valid && !grant_first_port),
    .first_addr   (first_addr),
    .first_slot   (first_slot),
    .write_second (grant_second_valid && !grant_second_port),
    .second_addr  (second_addr),
    .second_slot  (second_slot),
    .nreq_valid   (nreq0_valid),
    .nreq_ready   (nreq0_ready),
    .nreq_addr    (nreq0_addr),
    .nreq_slot    (nreq0_slot),
    .departed     (departed[0])
  );

  rtu_request_queue u_request_queue1 (
    .clk          (clk),
    .reset        (reset),
    .rst_n        (rst_n),
    .write_first  (grant_first_valid && grant_first_port),
    .first_addr   (first_addr),
    .first_slot   (first_slot),
    .write_second (grant_second_valid && grant_second_port),
    .second_addr  (second_addr),
    .second_slot  (second_slot),
    .nreq_valid   (nreq1_valid),
    .nreq_ready   (nreq1_ready),
    .nreq_addr    (nreq1_addr),
    .nreq_slot    (nreq1_slot),
    .departed     (departed[1])
  );

  // Take node returns
  rtu_skid_buffer u_skid_buffer0 (
    .clk          (clk),
    .reset        (reset),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .halted       (halted),
    .slot_busy    (slot_busy),
    .nret_valid   (nret0_valid),
    .nret_ready   (nret0_ready),
    .nret_slot    (nret0_slot),
    .nret_data    (nret0_data[567:0]),
    .head_rows    (node_rows[0]),
    .head_slot    (node_slot[0]),
    .head_data    (node_data[0]),
    .head_taken   (node_taken[0])
  );

  rtu_skid_buffer u_skid_buffer1 (
    .clk          (clk),
    .reset        (reset),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .halted       (halted),
    .slot_busy    (slot_busy),
    .nret_valid   (nret1_valid),
    .nret_ready   (nret1_ready),
    .nret_slot    (nret1_slot),
    .nret_data    (nret1_data[567:0]),
    .head_rows    (node_rows[1]),
    .head_slot    (node_slot[1]),
    .head_data    (node_data[1]),
    .head_taken   (node_taken[1])
  );

  // Drive the row buses
  rtu_row_distribution u_row_distribution (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .ray_rows   (ray_write_rows),
    .ray_slot   (ray_write_slot),
    .ray_data   (ray_write_data),
    .node_rows  (node_rows),
    .node_slot  (node_slot),
    .node_data  (node_data),
    .node_taken (node_taken),
    .row_valid  (row_valid),
    .row_column (row_column),
    .row_kind   (row_kind),
    .row_slot   (row_slot),
    .row_data   (row_data)
  );

  // Count the returns that reach a tile
  always_ff @(posedge clk) begin
    if (reset)
      stat_node_accepted <= 2'd0;
    else
      stat_node_accepted <= 2'(node_taken[0]) + 2'(node_taken[1]);
  end

endmodule
