// Node return input

module rtu_skid_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         halted,
  input  logic [127:0] slot_busy,
  input  logic         nret_valid,
  output logic         nret_ready,
  input  logic [6:0]   nret_slot,
  input  logic [567:0] nret_data,
  output logic [3:0]   head_rows,
  output logic [6:0]   head_slot,
  output logic [567:0] head_data,
  input  logic         head_taken
);

  logic         head_select;
  logic         head_valid;
  logic         spare_valid;
  logic         head_busy;
  logic [3:0]   head_row;
  logic         arrive;
  logic         discard;
  logic         head_request;
  logic         head_open;
  logic         head_turn;
  logic         head_valid_next;
  logic         spare_valid_next;
  logic [1:0]   entry_load;
  logic [1:0]   entry_clock;
  logic [6:0]   entry_slot [2];
  logic [567:0] entry_data [2];

  // Offer the head of the two entries
  // A return lands in the entry that is not the head, straight from the port, so no logic sits between the
  // port and the registers.
  assign head_slot = head_select ? entry_slot[1] : entry_slot[0];
  assign head_data = head_select ? entry_data[1] : entry_data[0];

  // Look up the slot of the head
  // The lookup uses the registered slot, one or more cycles after acceptance, and gives the answer a lookup at
  // acceptance would give: a slot cannot complete while its node is on the way, and returns for free slots come
  // only from before a core reset. Those are all taken before the write that ends the halt, and intake can make a
  // slot busy no earlier than the second edge after that capture, when they have left.
  assign arrive = nret_valid & nret_ready & rst_n;
  assign head_busy = slot_busy[head_slot];
  assign discard = head_valid & (halted | !head_busy);
  assign head_request = head_valid & !halted & head_busy;

  // Decode the row of the head
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      head_row[row] = head_slot[1:0] == 2'(row);
    end
  end

  assign head_rows = head_row & {4{head_request}};

  // Refill from the spare entry first
  assign head_open = !head_valid | discard | head_taken;
  assign head_turn = head_open & (spare_valid | arrive);
  assign head_valid_next = !head_open | spare_valid | arrive;
  assign spare_valid_next = (arrive | spare_valid) & !head_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_select <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      nret_ready <= 1'b0;
    end else begin
      head_select <= head_select ^ head_turn;
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      nret_ready <= !(head_valid_next & spare_valid_next);
    end
  end

  // Gate the wide registers
  // The spare entry loads whenever it is empty, so the enables come from registers alone, and an entry that
  // loads without an arrival stays unused.
  for (genvar place = 0; place < 2; place++) begin : gen_entry
    logic [6:0]   slot_value;
    logic [567:0] data_value;

    assign entry_load[place] = !spare_valid & (head_select != 1'(place));

    rtu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[place]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[place])
    );

    always_ff @(posedge entry_clock[place]) begin
      slot_value <= nret_slot;
      data_value <= nret_data;
    end

    assign entry_slot[place] = slot_value;
    assign entry_data[place] = data_value;
  end

  // Check that an arrival always finds room
  always_ff @(posedge clk) begin
    if (!reset)
      assert (!(arrive && spare_valid))
      else $error("node input: arrival while the spare entry is held");
  end

endmodule
