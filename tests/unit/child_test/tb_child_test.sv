// Child tester check against model vectors

module tb_child_test;
  import rtu_pkg::*;

  localparam int CAPACITY = 65536;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         scan_en = 1'b0;
  logic         in_valid = 1'b0;
  logic [2:0]   in_slot = '0;
  logic [1:0]   in_child = '0;
  logic [151:0] in_header = '0;
  logic [103:0] in_child_data = '0;
  logic [271:0] in_ray = '0;
  logic         out_valid;
  logic [2:0]   out_slot;
  logic [1:0]   out_child;
  logic         out_hit;
  logic         out_leaf;
  logic [31:0]  out_ref;
  logic [18:0]  out_dist;

  logic [535:0] stimulus [CAPACITY];
  logic [59:0]  expected [CAPACITY];
  logic [71:0]  conversion [CAPACITY];
  int           conversions;
  int           conversions_wrong;
  int           issue_cycle [CAPACITY];
  int           count;
  int           sent;
  int           received;
  int           passed;
  int           failed;
  int           cycle;
  string        folder;

  rtu_child_test dut (.*);

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Load vectors
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("count=%d", count)) begin
      count = 0;
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, count - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, count - 1);
    $display("loaded %0d vectors", count);
    if (!$value$plusargs("conversions=%d", conversions)) begin
      conversions = 0;
    end
    if (conversions > 0) begin
      $readmemh({folder, "/conversions.hex"}, conversion, 0, conversions - 1);
    end
    if (count == 0 || count % 4 != 0 || count > CAPACITY) begin
      $fatal(1, "vector count %0d is not a positive multiple of four", count);
    end
  end

  // Check both FP32 conversions of the package
  initial begin
    int wrong;
    wrong = 0;
    conversions_wrong = 0;
    #1;
    for (int index = 0; index < conversions; index++) begin
      if (f32_to_r19_down(conversion[index][71:40]) !== conversion[index][38:20]
          || f32_to_r19_up(conversion[index][71:40]) !== conversion[index][18:0]) begin
        if (wrong < 10) begin
          $display("FAIL conversion of %h: got %h %h, expected %h %h", conversion[index][71:40],
                   f32_to_r19_down(conversion[index][71:40]), f32_to_r19_up(conversion[index][71:40]),
                   conversion[index][38:20], conversion[index][18:0]);
        end
        wrong++;
      end
    end
    $display("checked %0d conversions, %0d wrong", conversions, wrong);
    conversions_wrong = wrong;
  end

  // Present each node's four children in consecutive cycles, with gaps between nodes
  int gap;

  always @(posedge clk) begin
    if (reset) begin
      sent <= 0;
      gap <= 0;
      in_valid <= 1'b0;
    end else if (sent < count && gap == 0) begin
      in_valid <= 1'b1;
      in_ray <= stimulus[sent][535:264];
      in_child_data <= stimulus[sent][263:160];
      in_header <= stimulus[sent][159:8];
      in_slot <= stimulus[sent][6:4];
      in_child <= stimulus[sent][1:0];
      issue_cycle[sent] <= cycle + 1;
      sent <= sent + 1;
      if (stimulus[sent][1:0] == 2'd3) begin
        gap <= (sent / 4) % 3 == 0 ? (sent / 4) % 5 : 0;
      end
      if ((sent + 1) % 1000 == 0) begin
        $display("sent %0d of %0d", sent + 1, count);
      end
    end else begin
      in_valid <= 1'b0;
      in_header <= 'x;
      in_ray <= 'x;
      in_child_data <= 'x;
      if (gap > 0) begin
        gap <= gap - 1;
      end
    end
  end

  // Finish after the last result
  initial begin
    cycle = 0;
    repeat (3) @(posedge clk);
    reset = 1'b0;
    wait (sent == count);
    repeat (CHILD_TEST_LATENCY + 4) @(posedge clk);
    $display("latency %0d cycles", CHILD_TEST_LATENCY);
    $display("%0d passed, %0d failed", passed + conversions - conversions_wrong, failed + conversions_wrong);
    if (failed != 0 || conversions_wrong != 0 || received != count || conversions == 0) begin
      $fatal(1, "child test mismatches: %0d failed, %0d of %0d received", failed, received, count);
    end
    $finish;
  end

  // Compare results in order
  initial begin
    received = 0;
    passed = 0;
    failed = 0;
  end

  always @(posedge clk) begin
    if (!reset && out_valid) begin
      logic [59:0] actual;
      actual = {3'd0, out_hit, 3'd0, out_leaf, out_ref, 1'b0, out_dist};
      if (received >= count) begin
        $display("FAIL unexpected result after %0d vectors", count);
        failed <= failed + 1;
      end else if (actual !== expected[received] || out_slot !== stimulus[received][6:4]
                   || out_child !== stimulus[received][1:0] || cycle - issue_cycle[received] != CHILD_TEST_LATENCY) begin
        if (failed < 10) begin
          $display("FAIL vector %0d: got %h slot %0d child %0d after %0d cycles, expected %h",
                   received, actual, out_slot, out_child, cycle - issue_cycle[received], expected[received]);
        end
        failed <= failed + 1;
      end else begin
        passed <= passed + 1;
      end
      received <= received + 1;
    end
  end

endmodule
