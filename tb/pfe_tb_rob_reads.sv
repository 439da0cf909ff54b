`timescale 1ns/1ps

module pfe_tb_rob_reads
  import pfe_tb_pkg::*;
(
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int reads;
  int fills_before;
  int quiet_edges;
  bit reported;

  initial begin
    reads = 0;
    fills_before = 0;
    quiet_edges = 0;
    reported = 0;
  end

  function automatic void report(string message);
    if (!reported) fail(message);
    reported = 1;
  endfunction

  // Each read loads a read buffer that one slot empties into a good fill, so at most two reads wait for their fills.
  // Such a read changes no port, so only this monitor sees it.
  always @(posedge clk) begin
    if (!monitor) begin
      reads = 0;
      fills_before = good_fills;
      quiet_edges++;

      // the core reset has taken hold a few edges after rst_n falls
      if (quiet_edges > 4 && ce_in === 1'b1)
        report($sformatf("reorder buffer macro %m %0s during reset", we_in === 1'b1 ? "written" : "read"));
    end else begin
      quiet_edges = 0;
      if (ce_in === 1'b1 && we_in === 1'b0) begin
        reads++;
        if (accepted.size() == 0)
          report($sformatf("reorder buffer macro %m read with no demand waiting for its fill"));
        else if (reads > good_fills - fills_before + 2)
          report($sformatf("reorder buffer macro %m read %0d times, against %0d good fills", reads, good_fills - fills_before));
      end
    end
  end

endmodule

bind fakeram7_64x256 pfe_tb_rob_reads rob_reads (.clk(clk), .ce_in(ce_in), .we_in(we_in));
