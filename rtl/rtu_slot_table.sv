// Slot table

module rtu_slot_table #(
  parameter  int TILES = 12,
  localparam int SLOTS = 8 * TILES
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic [31:0]            cfg_root,
  input  logic [TILES-1:0]       fetch_valid,
  input  logic [TILES-1:0][2:0]  fetch_slot,
  input  logic [TILES-1:0][31:0] fetch_addr,
  input  logic [SLOTS-1:0]       root_write,
  output logic [TILES-1:0]       fetch_busy,
  output logic [SLOTS-1:0]       entry_written,
  input  logic [SLOTS-1:0]       read_first,
  input  logic [SLOTS-1:0]       read_second,
  output logic [31:0]            first_addr,
  output logic [6:0]             first_slot,
  output logic [31:0]            second_addr,
  output logic [6:0]             second_slot
);

  logic [TILES-1:0]       fetch_valid_q;
  logic [TILES-1:0][2:0]  fetch_slot_q;
  logic [TILES-1:0][31:0] fetch_addr_q;
  logic [TILES-1:0][31:0] write_data;
  logic [31:0]            entry [SLOTS];

  // Register the next-fetch channels
  always_ff @(posedge clk) begin
    if (reset)
      fetch_valid_q <= '0;
    else
      fetch_valid_q <= fetch_valid;
  end

  always_ff @(posedge clk) begin
    fetch_slot_q <= fetch_slot;
    fetch_addr_q <= fetch_addr;
  end

  assign fetch_busy = fetch_valid_q;

  // Share one write bus per tile
  // The intake writes a root address only while the tile's channel is idle.
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      write_data[tile] = fetch_valid_q[tile] ? fetch_addr_q[tile] : cfg_root;
    end
  end

  // Write whole entries through clock gates
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
    localparam int TILE = slot % TILES;
    localparam int LOCAL = slot / TILES;

    logic        entry_clock;
    logic [31:0] entry_value;

    assign entry_written[slot] = (fetch_valid_q[TILE] && fetch_slot_q[TILE] == 3'(LOCAL)) || root_write[slot];

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_written[slot]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= write_data[TILE];
    end

    assign entry[slot] = entry_value;
  end

  // Read the granted entries
  always_comb begin
    first_addr = '0;
    first_slot = '0;
    second_addr = '0;
    second_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      first_addr = first_addr | (entry[slot] & {32{read_first[slot]}});
      first_slot = first_slot | ({3'(slot / TILES), 4'(slot % TILES)} & {7{read_first[slot]}});
      second_addr = second_addr | (entry[slot] & {32{read_second[slot]}});
      second_slot = second_slot | ({3'(slot / TILES), 4'(slot % TILES)} & {7{read_second[slot]}});
    end
  end

endmodule
