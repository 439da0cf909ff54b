module pfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  assign rst = ~second;

endmodule
