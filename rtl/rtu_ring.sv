// Configuration ring

module rtu_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  output logic        cfg_req,
  output logic [32:0] cfg_data,
  input  logic        cfg_ack,
  input  logic        refresh,
  input  logic        status_req,
  input  logic [97:0] status_data,
  output logic        status_ack
);

  localparam logic [6:0] REGISTER_ID = 7'd0;
  localparam logic [6:0] REGISTER_ROOT = 7'd1;
  localparam logic [6:0] REGISTER_CONTROL = 7'd2;
  localparam logic [6:0] REGISTER_STATUS = 7'd3;
  localparam logic [6:0] REGISTER_RAYS_DONE = 7'd4;
  localparam logic [6:0] REGISTER_NODES = 7'd5;
  localparam logic [6:0] REGISTER_OVERFLOWS = 7'd6;
  localparam logic [31:0] BLOCK_ID = 32'h52540001;

  logic        ring_reset;
  logic [2:0]  byte_index;
  logic        hop_byte;
  logic        command_byte;
  logic        data_byte;
  logic        last_byte;
  logic        frame_hit;
  logic        frame_read;
  logic        write_root;
  logic        write_control;
  logic [31:0] frame_data;
  logic [31:0] write_word;
  logic        write_done;
  logic [31:0] read_word;
  logic [31:0] root;
  logic        run;
  logic [1:0]  core_status;
  logic [31:0] rays_done;
  logic [31:0] nodes;
  logic [31:0] overflows;
  logic        cfg_ack_sync;
  logic        refresh_sync;
  logic        config_pending;
  logic        transfer_start;
  logic        status_req_sync;
  logic [2:0]  idle_cycles;
  logic        frame_timeout;

  // The ring has no ready, so a byte that arrives in the first cycle after release must be taken. The raw pin
  // therefore resets the ring flops, with no register in between.
  assign ring_reset = !ring_rst_n;

  // Count idle cycles between bytes
  always_ff @(posedge ring_clk) begin
    if (ring_reset || ring_in_valid) begin
      idle_cycles <= 3'd0;
    end
    else if (!frame_timeout) begin
      idle_cycles <= idle_cycles + 3'd1;
    end
  end

  assign frame_timeout = idle_cycles == 3'd7;

  // Count bytes within the frame
  // Eight idle cycles in a row end a frame, so that the count finds the frames again after a ring reset that fell in
  // the middle of one upstream.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      byte_index <= 3'd0;
    end
    else if (ring_in_valid) begin
      byte_index <= last_byte ? 3'd0 : byte_index + 3'd1;
    end
    else if (frame_timeout) begin
      byte_index <= 3'd0;
    end
  end

  assign hop_byte = byte_index == 3'd0;
  assign command_byte = byte_index == 3'd1;
  assign data_byte = byte_index >= 3'd2;
  assign last_byte = byte_index == 3'd5;

  // Decode the frame header
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_hit <= 1'b0;
      frame_read <= 1'b0;
      write_root <= 1'b0;
      write_control <= 1'b0;
    end
    else if (ring_in_valid && hop_byte) begin
      frame_hit <= ring_in == 8'd0;
    end
    else if (ring_in_valid && command_byte) begin
      frame_read <= frame_hit && !ring_in[7];
      write_root <= frame_hit && ring_in[7] && ring_in[6:0] == REGISTER_ROOT;
      write_control <= frame_hit && ring_in[7] && ring_in[6:0] == REGISTER_CONTROL;
    end
  end

  // Select the register to read
  always_comb begin
    case (ring_in[6:0])
      REGISTER_ID: read_word = BLOCK_ID;
      REGISTER_ROOT: read_word = root;
      REGISTER_CONTROL: read_word = {31'd0, run};
      REGISTER_STATUS: read_word = {30'd0, core_status};
      REGISTER_RAYS_DONE: read_word = rays_done;
      REGISTER_NODES: read_word = nodes;
      REGISTER_OVERFLOWS: read_word = overflows;
      default: read_word = 32'd0;
    endcase
  end

  // Shift data bytes through one word
  // A read loads the register value at the command byte and sends it out a byte at a time. A write shifts the
  // incoming bytes in from the top, so the word is complete together with byte 5.
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && command_byte) begin
      frame_data <= read_word;
    end
    else if (ring_in_valid && data_byte) begin
      frame_data <= {ring_in, frame_data[31:8]};
    end
  end

  assign write_word = {ring_in, frame_data[31:8]};
  assign write_done = ring_in_valid && last_byte && (write_root || write_control);

  // Forward every byte
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out <= 8'd0;
    end
    else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid && hop_byte) begin
        ring_out <= ring_in - 8'd1;
      end
      else if (ring_in_valid && data_byte && frame_read) begin
        ring_out <= frame_data[7:0];
      end
      else if (ring_in_valid) begin
        ring_out <= ring_in;
      end
    end
  end

  // Write ROOT
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      root <= 32'd0;
    end
    else if (ring_in_valid && last_byte && write_root) begin
      root <= write_word;
    end
  end

  // Write CONTROL
  // The refresh after a core reset clears run, and wins over a write in the same cycle.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      run <= 1'b0;
    end
    else if (transfer_start && refresh_sync) begin
      run <= 1'b0;
    end
    else if (ring_in_valid && last_byte && write_control) begin
      run <= write_word[0];
    end
  end

  // Synchronize the core's signals
  rtu_sync u_cfg_ack_sync (
    .clk(ring_clk),
    .rst(ring_reset),
    .d(cfg_ack),
    .q(cfg_ack_sync)
  );

  rtu_sync u_refresh_sync (
    .clk(ring_clk),
    .rst(ring_reset),
    .d(refresh),
    .q(refresh_sync)
  );

  rtu_sync u_status_req_sync (
    .clk(ring_clk),
    .rst(ring_reset),
    .d(status_req),
    .q(status_req_sync)
  );

  // Track writes owed to the core
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      config_pending <= 1'b0;
    end
    else if (write_done) begin
      config_pending <= 1'b1;
    end
    else if (transfer_start) begin
      config_pending <= 1'b0;
    end
  end

  // Start a transfer once the previous handshake has closed. A core refresh is answered by the same transfer, with
  // run cleared.
  assign transfer_start = !cfg_req && !cfg_ack_sync && (refresh_sync || config_pending);

  // Raise and drop the configuration request
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      cfg_req <= 1'b0;
    end
    else if (transfer_start) begin
      cfg_req <= 1'b1;
    end
    else if (cfg_ack_sync) begin
      cfg_req <= 1'b0;
    end
  end

  // Configuration crossing: held data qualified by the synchronized request
  // The word is loaded only at the start of a transfer and stays stable until the acknowledge has closed the
  // handshake. A ring reset leaves it alone, so that a core still seeing the old request captures a whole word.
  always_ff @(posedge ring_clk) begin
    if (transfer_start) begin
      cfg_data <= {root, run && !refresh_sync};
    end
  end

  // Acknowledge the status request
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_ack <= 1'b0;
    end
    else begin
      status_ack <= status_req_sync;
    end
  end

  // Status crossing: held data qualified by the synchronized request
  // The core holds the word from before it raises the request until it has seen the acknowledge fall, so taking it
  // in every cycle of the synchronized request is safe.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      rays_done <= 32'd0;
      nodes <= 32'd0;
      overflows <= 32'd0;
      core_status <= 2'd0;
    end
    else if (status_req_sync) begin
      rays_done <= status_data[97:66];
      nodes <= status_data[65:34];
      overflows <= status_data[33:2];
      core_status <= status_data[1:0];
    end
  end

endmodule
