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

  logic         head_valid;
  logic         head_busy;
  logic [3:0]   head_row;
  logic [3:0]   skid_row;
  logic [3:0]   arrive_row;
  logic         skid_valid;
  logic         skid_busy;
  logic [6:0]   skid_slot;
  logic [567:0] skid_data;
  logic         arrive;
  logic         arrive_busy;
  logic         discard;
  logic         head_request;
  logic         head_open;
  logic         skid_load;
  logic         head_valid_next;
  logic         skid_valid_next;
  logic         head_clock;
  logic         skid_clock;

  // Look up the slot on arrival
  // A return for a free slot, or any return while halted, leaves without a row. A slot cannot be freed
  // while its node is on the way, so the lookup at acceptance holds until the return leaves.
  assign arrive = nret_valid & nret_ready & rst_n;
  assign arrive_busy = slot_busy[nret_slot];
  assign discard = head_valid & (halted | !head_busy);
  assign head_request = head_valid & !halted & head_busy;
  assign head_rows = head_row & {4{head_request}};

  // Decode the row on arrival
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      arrive_row[row] = nret_slot[1:0] == 2'(row);
    end
  end

  // Refill from the skid entry first
  assign head_open = !head_valid | discard | head_taken;
  assign skid_load = arrive & !head_open;
  assign head_valid_next = !head_open | skid_valid | arrive;
  assign skid_valid_next = skid_load | (skid_valid & !head_open);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      nret_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      nret_ready <= !(head_valid_next & skid_valid_next);
    end
  end

  // Gate the wide registers
  // The enables leave out the port's valid so that they settle early, and an entry that loads without an
  // arrival stays invalid. The skid entry is never full while the port is ready, so it loads whenever it is empty.
  rtu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_open),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  rtu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge head_clock) begin
    head_busy <= skid_valid ? skid_busy : arrive_busy;
    head_row <= skid_valid ? skid_row : arrive_row;
    head_slot <= skid_valid ? skid_slot : nret_slot;
    head_data <= skid_valid ? skid_data : nret_data;
  end

  always_ff @(posedge skid_clock) begin
    skid_busy <= arrive_busy;
    skid_row <= arrive_row;
    skid_slot <= nret_slot;
    skid_data <= nret_data;
  end

  // Check that an arrival always finds room
  always_ff @(posedge clk) begin
    if (!reset)
      assert (!(arrive && skid_valid))
      else $error("node input: arrival while the skid entry is held");
  end

endmodule
