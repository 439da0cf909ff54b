`timescale 1ns/1ps

module latency_probe;

  import pfe_tb_pkg::LANES;
  import pfe_tb_pkg::DECODE_TO_STAGING;

  kerava_pfe_tb bench();

  int cycle;
  int loads[longint][$];
  int fastest = 1000;
  int slowest = 0;
  int lines = 0;
  int expected = DECODE_TO_STAGING;

  initial begin
    void'($value$plusargs("expected=%d", expected));
  end

  always @(posedge bench.dut.clk) begin
    cycle <= cycle + 1;
  end

  // cycle of each line's last decoded byte, by page frame
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(posedge bench.dut.clk) begin
      if (bench.dut.g_lane[lane].u_lane.line_load && !bench.dut.rst) begin
        loads[longint'(bench.dut.g_lane[lane].u_lane.frame)].push_back(cycle);
      end
    end
  end

  always @(posedge bench.dut.clk) begin
    if (bench.dut.stg_valid) begin
      longint frame;
      int delay;
      frame = longint'(bench.dut.stg_addr[45:6]);
      if (loads.exists(frame) && loads[frame].size() != 0) begin
        delay = cycle - loads[frame].pop_front();
        lines++;
        if (delay < fastest) fastest = delay;
        if (delay > slowest) slowest = delay;
      end
    end
  end

  final begin
    $display("FIGURE decode_to_staging_min %0d", fastest);
    $display("FIGURE decode_to_staging_max %0d", slowest);
    $display("FIGURE decode_to_staging_lines %0d", lines);
    if (lines == 0 || fastest != expected) begin
      $display("LATENCY FAIL: %0d lines, fastest %0d cycles, the testbench assumes %0d", lines, fastest, expected);
      $error("decode to staging latency");
    end else begin
      $display("LATENCY PASS");
    end
  end

endmodule
