// Completion queue
module rtu_done_queue #(
  parameter int TILES = 12
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   rst_n,

  // Completions from the stack controllers
  input  logic [TILES-1:0]       complete_valid,
  input  logic [TILES-1:0][2:0]  complete_slot,
  input  logic [TILES-1:0]       complete_overflow,
  input  logic [TILES-1:0][15:0] complete_tag,
  output logic [TILES-1:0]       complete_taken,

  // Done port
  output logic                   done_valid,
  input  logic                   done_ready,
  output logic [31:0]            done_data,

  // Release and statistics
  output logic                   free_valid,
  output logic [6:0]             free_slot,
  output logic                   stat_done,
  output logic                   stat_overflow
);

  logic [TILES-1:0][23:0] candidate;
  logic [TILES-1:0]       request;
  logic [TILES-1:1]       upper;
  logic [2*TILES-1:0]     doubled;
  logic [2*TILES-1:0]     doubled_first;
  logic [TILES-1:0]       first;
  logic                   room;
  logic [TILES-1:0]       granted;
  logic [TILES-1:0]       following;
  logic                   pick_valid;
  logic [23:0]            pick_data;
  logic                   taken;
  logic                   transfer;
  logic                   out_open;
  logic                   out_load;
  logic                   spare_load;
  logic                   spare_valid;
  logic [23:0]            spare_data;
  logic [23:0]            out_data;

  // Format the candidates
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_candidate
    assign candidate[tile] = {complete_overflow[tile], complete_slot[tile], 4'(tile), complete_tag[tile]};
  end

  // Mask the completions granted last cycle, since a controller clears its entry only a cycle after the grant
  assign request = complete_valid & ~complete_taken;

  // Pick one round-robin
  assign doubled = {request, request & {upper, 1'b0}};
  assign doubled_first = doubled & (~doubled + 1'b1);
  assign first = doubled_first[2*TILES-1:TILES] | doubled_first[TILES-1:0];
  assign room = !(done_valid && spare_valid);
  assign granted = room ? first : '0;
  assign pick_valid = |granted;

  always_comb begin
    pick_data = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      pick_data = pick_data | ({24{granted[tile]}} & candidate[tile]);
    end
  end

  // Move the pointer past the pick
  assign following = ~(granted | (granted - 1'b1));

  always_ff @(posedge clk) begin
    if (reset) begin
      upper <= '0;
    end else if (pick_valid) begin
      upper <= following[TILES-1:1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      complete_taken <= '0;
    end else begin
      complete_taken <= granted;
    end
  end

  // Keep a spare register behind the output register, so that the pick never waits on done_ready
  // The data registers move on valid and ready without rst_n, since a core reset clears the valid flags at the
  // next edge, and only the valid flags and the release see rst_n.
  assign taken = done_valid && done_ready;
  assign transfer = taken && rst_n;
  assign out_open = transfer || !done_valid;
  assign out_load = taken || !done_valid;
  assign spare_load = pick_valid && (!out_load || spare_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_open) begin
      done_valid <= spare_valid || pick_valid;
      spare_valid <= spare_valid && pick_valid;
    end else begin
      spare_valid <= spare_valid || pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= spare_valid ? spare_data : pick_data;
    end
  end

  assign done_data = {8'd0, out_data};

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_data <= pick_data;
    end
  end

  // Release the slot after the transfer
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      stat_overflow <= 1'b0;
    end else begin
      free_valid <= transfer;
      stat_overflow <= transfer && out_data[23];
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= out_data[22:16];
  end

  assign stat_done = free_valid;

endmodule
