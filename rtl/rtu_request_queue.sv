// Node request queue

module rtu_request_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        rst_n,
  input  logic        write_first,
  input  logic [31:0] first_addr,
  input  logic [6:0]  first_slot,
  input  logic        write_second,
  input  logic [31:0] second_addr,
  input  logic [6:0]  second_slot,
  output logic        nreq_valid,
  input  logic        nreq_ready,
  output logic [31:0] nreq_addr,
  output logic [6:0]  nreq_slot,
  output logic        departed
);

  localparam int WIDTH = 39;

  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] entry [2];
  logic [1:0]       entry_valid;
  logic [WIDTH-1:0] arrival [2];
  logic [1:0]       arrival_valid;
  logic [WIDTH-1:0] stay [3];
  logic [WIDTH-1:0] shift [3];
  logic [2:0]       stay_valid;
  logic [2:0]       shift_valid;

  assign head = {nreq_slot, nreq_addr};

  // Order the new requests
  assign arrival[0] = write_first ? {first_slot, first_addr} : {second_slot, second_addr};
  assign arrival[1] = {second_slot, second_addr};
  assign arrival_valid[0] = write_first | write_second;
  assign arrival_valid[1] = write_first & write_second;

  // Fill the places without a transfer
  always_comb begin
    stay[0] = nreq_valid ? head : arrival[0];
    stay[1] = entry_valid[0] ? entry[0] : (nreq_valid ? arrival[0] : arrival[1]);
    stay[2] = entry_valid[1] ? entry[1] : (entry_valid[0] ? arrival[0] : arrival[1]);
    stay_valid[0] = nreq_valid | arrival_valid[0];
    stay_valid[1] = entry_valid[0] | (nreq_valid & arrival_valid[0]) | arrival_valid[1];
    stay_valid[2] = entry_valid[1] | (entry_valid[0] & arrival_valid[0]) | (nreq_valid & arrival_valid[1]);
  end

  // Fill the places after a transfer
  always_comb begin
    shift[0] = entry_valid[0] ? entry[0] : arrival[0];
    shift[1] = entry_valid[1] ? entry[1] : (entry_valid[0] ? arrival[0] : arrival[1]);
    shift[2] = entry_valid[1] ? arrival[0] : arrival[1];
    shift_valid[0] = entry_valid[0] | arrival_valid[0];
    shift_valid[1] = entry_valid[1] | (entry_valid[0] & arrival_valid[0]) | arrival_valid[1];
    shift_valid[2] = (entry_valid[1] & arrival_valid[0]) | (entry_valid[0] & arrival_valid[1]);
  end

  // Take the transfer
  // The ready input arrives late, so it only picks one of two states built from registers.
  assign departed = nreq_valid & nreq_ready & rst_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      nreq_valid <= 1'b0;
      entry_valid <= 2'b00;
    end else if (departed) begin
      nreq_valid <= shift_valid[0];
      entry_valid <= shift_valid[2:1];
    end else begin
      nreq_valid <= stay_valid[0];
      entry_valid <= stay_valid[2:1];
    end
  end

  always_ff @(posedge clk) begin
    if (departed) begin
      {nreq_slot, nreq_addr} <= shift[0];
      entry[0] <= shift[1];
      entry[1] <= shift[2];
    end else begin
      {nreq_slot, nreq_addr} <= stay[0];
      entry[0] <= stay[1];
      entry[1] <= stay[2];
    end
  end

  // Check the room promised by the arbiter
  always_ff @(posedge clk) begin
    if (!reset && !departed)
      assert (!(entry_valid[1] && arrival_valid[0]) && !(entry_valid[0] && arrival_valid[1]))
      else $error("request queue: overflow");
    if (!reset && departed)
      assert (!(entry_valid[1] && arrival_valid[1]))
      else $error("request queue: overflow");
  end

endmodule
