// Engine testbench at eleven tiles

module rtu_tiles11_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int TILES = 11;
  localparam string DEFAULT_TEST = "workload";

`ifndef RTU_BENCH_PROBES
  `define RTU_BENCH_PROBES
`endif
  `include "rtu_bench.svh"

  rtu #(.TILES(11)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .dist_valid(dist_valid),
    .dist_ready(dist_ready),
    .dist_slot(dist_slot),
    .dist_tmax(dist_tmax),
    .nreq0_valid(nreq_valid[0]),
    .nreq0_ready(nreq_ready[0]),
    .nreq0_addr(nreq_addr[0]),
    .nreq0_slot(nreq_slot[0]),
    .nreq1_valid(nreq_valid[1]),
    .nreq1_ready(nreq_ready[1]),
    .nreq1_addr(nreq_addr[1]),
    .nreq1_slot(nreq_slot[1]),
    .nret0_valid(nret_valid[0]),
    .nret0_ready(nret_ready[0]),
    .nret0_slot(nret_slot[0]),
    .nret0_data(nret_data[0]),
    .nret1_valid(nret_valid[1]),
    .nret1_ready(nret_ready[1]),
    .nret1_slot(nret_slot[1]),
    .nret1_data(nret_data[1]),
    .leaf0_valid(leaf_valid[0]),
    .leaf0_ready(leaf_ready[0]),
    .leaf0_data(leaf_data[0]),
    .leaf1_valid(leaf_valid[1]),
    .leaf1_ready(leaf_ready[1]),
    .leaf1_data(leaf_data[1]),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_data(done_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
