// Stack memory wrapper
module rtu_stack_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic memory_clk;

  // Clock the memory only on an access
  // The macro draws its clock energy on every edge whatever its enable, and the read data is used only in the
  // cycle after a read, so a held output changes nothing.
  rtu_clock_gate gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (memory_clk)
  );

  fakeram_256x64 memory (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (memory_clk),
    .ce_in  (enable)
  );

endmodule
