// Distance update

module rtu_distance_update #(
  parameter int TILES = 12
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             rst_n,
  input  logic             halted,
  input  logic [127:0]     slot_busy,
  input  logic             fresh_valid,
  input  logic [6:0]       fresh_slot,
  input  logic             dist_valid,
  output logic             dist_ready,
  input  logic [6:0]       dist_slot,
  input  logic [31:0]      dist_tmax,
  output logic [TILES-1:0] tile_upd_valid,
  output logic [2:0]       tile_upd_slot,
  output logic [31:0]      tile_upd_tmax,
  output logic             upd_valid,
  output logic [6:0]       upd_slot,
  output logic [18:0]      upd_tmax
);

  import rtu_pkg::*;

  logic        update_valid;
  logic [6:0]  update_slot;
  logic [31:0] update_tmax;
  logic        update_used;

  // Register the port
  always_ff @(posedge clk) begin
    if (reset) begin
      dist_ready <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      dist_ready <= 1'b1;
      update_valid <= dist_valid & dist_ready & rst_n;
    end
  end

  always_ff @(posedge clk) begin
    update_slot <= dist_slot;
    update_tmax <= dist_tmax;
  end

  // Keep updates for busy slots only
  // A slot whose ray write is still in the intake counts as free, so the tile never sees both at once.
  assign update_used = update_valid && !halted && slot_busy[update_slot]
                       && !(fresh_valid && fresh_slot == update_slot);

  // Send to the tile and to the east strip
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_upd_valid <= '0;
      upd_valid <= 1'b0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        tile_upd_valid[tile] <= update_used && update_slot[3:0] == 4'(tile);
      end
      upd_valid <= update_used;
    end
  end

  always_ff @(posedge clk) begin
    tile_upd_slot <= update_slot[6:4];
    tile_upd_tmax <= update_tmax;
    upd_slot <= update_slot;
    upd_tmax <= f32_to_r19_up(update_tmax);
  end

endmodule
