// Tile node buffer

module rtu_node_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [2:0]   write_slot,
  input  logic [567:0] write_data,
  input  logic         queue_push,
  input  logic         queue_pop,
  output logic         queue_empty,
  output logic [2:0]   queue_head,
  input  logic [2:0]   read_slot,
  output logic [567:0] read_data
);

  logic [567:0] stored [8];
  logic [2:0]   order [8];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;

  // Write each entry through its gate
  for (genvar entry = 0; entry < 8; entry++) begin : entries
    logic         entry_clk;
    logic [567:0] node;

    rtu_clock_gate gate (
      .clk(clk),
      .enable(write_valid && write_slot == 3'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      node <= write_data;
    end

    assign stored[entry] = node;
  end

  // Read the selected entry
  assign read_data = stored[read_slot];

  // Queue slot numbers in arrival order
  always_ff @(posedge clk) begin
    if (queue_push) begin
      order[write_pointer] <= write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end
    else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  assign queue_empty = count == 4'd0;
  assign queue_head = order[read_pointer];

  // Check queue bounds
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(queue_push && !queue_pop && count == 4'd8)) else $error("node queue overflow");
      assert (!(queue_pop && count == 4'd0)) else $error("node queue underflow");
    end
  end

endmodule
