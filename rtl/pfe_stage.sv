module pfe_stage (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic quiesce,

  input  logic line_valid,
  output logic line_ready,
  input  logic [39:0] line_frame,
  input  logic [5:0] line_number,
  input  logic [511:0] line_data,

  output logic stg_valid,
  input  logic stg_ready,
  output logic [511:0] stg_data,
  output logic [45:0] stg_addr,
  output logic stg_last
);

  logic stg_ready_q;
  logic quiesce_q;
  logic held;
  logic take;
  logic send;

  // port flop
  always_ff @(posedge clk) begin
    if (rst) begin
      stg_ready_q <= 1'b0;
      quiesce_q <= 1'b0;
    end else begin
      stg_ready_q <= stg_ready;
      quiesce_q <= quiesce;
    end
  end

  // a line taken in the cycle that raises quiesce waits in the output flops
  assign line_ready = stg_ready_q && !quiesce_q && !held;
  assign take = line_valid && line_ready;
  assign send = (take || (held && stg_ready_q)) && !quiesce;

  always_ff @(posedge clk) begin
    if (rst) begin
      stg_valid <= 1'b0;
      held <= 1'b0;
    end else begin
      stg_valid <= send;
      held <= (take || held) && !send;
    end
  end

  // output line register, loaded through its own clock gate
  logic line_clk;

  pfe_clock_gate u_gate_line (
    .CLK(clk),
    .ENA(take),
    .SE(scan_en),
    .GCLK(line_clk)
  );

  always_ff @(posedge line_clk) begin
    stg_data <= line_data;
    stg_addr <= {line_frame, line_number};
    stg_last <= line_number == 6'd63;
  end

endmodule
