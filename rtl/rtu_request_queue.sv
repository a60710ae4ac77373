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

  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       held;
  logic [WIDTH-1:0] arrival [2];
  logic [1:0]       arrival_valid;
  logic [1:0]       arrivals;
  logic [WIDTH-1:0] head_next;
  logic             head_open;
  logic             head_fill;

  // Order the new requests
  assign arrival[0] = write_first ? {first_slot, first_addr} : {second_slot, second_addr};
  assign arrival[1] = {second_slot, second_addr};
  assign arrival_valid[0] = write_first | write_second;
  assign arrival_valid[1] = write_first & write_second;
  assign arrivals = {1'b0, arrival_valid[0]} + {1'b0, arrival_valid[1]};

  // Write every arrival into the entries
  // Entries are written at the write pointer whatever the port does, so nreq_ready reaches only the output
  // register and the pointers. A request that goes straight to an empty output register is written too, and the
  // read pointer steps over it.
  always_ff @(posedge clk) begin
    if (arrival_valid[0])
      entry[write_pointer] <= arrival[0];
    if (arrival_valid[1])
      entry[!write_pointer] <= arrival[1];
  end

  // Choose the next head from registers and arrivals
  assign head_next = held != 2'd0 ? entry[read_pointer] : arrival[0];

  // Take the transfer
  assign departed = nreq_valid & nreq_ready & rst_n;
  assign head_open = !nreq_valid | departed;
  assign head_fill = head_open & ((held != 2'd0) | arrival_valid[0]);

  always_ff @(posedge clk) begin
    if (head_open)
      {nreq_slot, nreq_addr} <= head_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      nreq_valid <= 1'b0;
      held <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      nreq_valid <= !head_open | head_fill;
      held <= held + arrivals - {1'b0, head_fill};
      write_pointer <= write_pointer ^ (arrivals == 2'd1);
      read_pointer <= read_pointer ^ head_fill;
    end
  end

  // Check the room promised by the arbiter
  // The arbiter counts a departure from the next cycle on, so the entries never rely on the head leaving now.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ({1'b0, held} + {1'b0, arrivals} <= 3'd2)
      else $error("request queue: overflow");
      assert (held == 2'd0 || nreq_valid)
      else $error("request queue: entries held behind an empty head");
    end
  end

endmodule
