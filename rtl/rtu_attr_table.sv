// Ray attribute table
module rtu_attr_table #(
  parameter int ENTRIES = 8,
  parameter int READS = 3
) (
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic                                   write_enable,
  input  logic [$clog2(ENTRIES)-1:0]             write_index,
  input  logic [15:0]                            write_tag,
  input  logic [15:0]                            write_time,
  input  logic [READS-1:0][$clog2(ENTRIES)-1:0]  read_index,
  output logic [READS-1:0][15:0]                 read_tag,
  output logic [READS-1:0][15:0]                 read_time
);

  logic [ENTRIES-1:0][15:0] tag;
  logic [ENTRIES-1:0][15:0] sample_time;
  logic [ENTRIES-1:0]       entry_write;
  logic [ENTRIES-1:0]       entry_clock;

  // Write one entry through its gate
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    assign entry_write[entry] = write_enable && write_index == entry;

    rtu_clock_gate gate (
      .clk        (clk),
      .enable     (entry_write[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock[entry])
    );

    logic [15:0] entry_tag;
    logic [15:0] entry_time;

    always_ff @(posedge entry_clock[entry]) begin
      entry_tag <= write_tag;
      entry_time <= write_time;
    end

    assign tag[entry] = entry_tag;
    assign sample_time[entry] = entry_time;
  end

  // Read ports
  for (genvar port = 0; port < READS; port++) begin : gen_read
    assign read_tag[port] = tag[read_index[port]];
    assign read_time[port] = sample_time[read_index[port]];
  end

endmodule
