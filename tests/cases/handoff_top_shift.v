// The parent of the hand-off model check in shift mode: the parent clock drives tclk with test_mode high and
// scan_en low, so that the port paths are the functional ones on tclk
module handoff_top (
  input  clk,
  input  data_in,
  output data_out
);
  wire launched;
  wire request_valid;
  wire read_valid;

  DFFHQNx1_ASAP7_75t_L u_launch (.CLK(clk), .D(data_in), .QN(launched));
  BUFx4_ASAP7_75t_L u_drive (.A(launched), .Y(request_valid));

  kerava_pfe u_pfe (
    .mclk(1'b0),
    .lclk(1'b0),
    .tclk(clk),
    .test_mode(1'b1),
    .scan_en(1'b0),
    .req_valid(request_valid),
    .rdreq_valid(read_valid)
  );

  DFFHQNx1_ASAP7_75t_L u_capture (.CLK(clk), .D(read_valid), .QN(data_out));
endmodule
