module kerava_pfe #(
  parameter int LANES = 4
) (
  output logic rdreq_valid,
  input  logic rdreq_ready,
  output logic [45:0] rdreq_addr,
  output logic [9:0] rdreq_tag,

  input  logic rdat_valid,
  input  logic [511:0] rdat_data,
  input  logic [9:0] rdat_tag,
  input  logic rdat_error,
  output logic [LANES-1:0] rdat_credit,
  output logic rdat_flush,

  input  logic mclk,
  input  logic lclk,
  input  logic tclk,
  input  logic rst_n,
  input  logic mpll_locked,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  output logic clksw_busy,
  output logic clksw_sel,

  output logic stg_valid,
  input  logic stg_ready,
  output logic [511:0] stg_data,
  output logic [45:0] stg_addr,
  output logic stg_last,

  output logic fill_valid,
  input  logic fill_ready,
  output logic [511:0] fill_data,
  output logic [11:0] fill_tag,
  output logic [3:0] fill_status,

  input  logic req_valid,
  output logic req_ready,
  input  logic [127:0] req_data
);

  if (LANES < 4 || LANES > 8) begin : g_lanes_check
    $error("LANES must be 4 to 8");
  end

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // clocks and resets
  logic clk;
  logic rst;
  logic mclk_rst;
  logic lclk_rst;
  logic quiesce;
  logic cfg_clock_valid;
  logic cfg_clock_mclk;

  pfe_reset_sync u_reset_mclk (
    .clk(mclk),
    .rst_n(rst_n),
    .rst(mclk_rst)
  );

  pfe_reset_sync u_reset_lclk (
    .clk(lclk),
    .rst_n(rst_n),
    .rst(lclk_rst)
  );

  pfe_reset_sync u_reset_core (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  // the control ports pass a gate that the clock switch's port hold drives in reset
  logic port_hold;
  logic core_clksw_busy;
  logic core_clksw_sel;
  logic core_req_ready;
  logic core_rdreq_valid;
  logic [LANES-1:0] core_rdat_credit;
  logic core_rdat_flush;
  logic core_stg_valid;
  logic core_fill_valid;

  pfe_clock_switch u_clock_switch (
    .mclk(mclk),
    .lclk(lclk),
    .tclk(tclk),
    .mclk_rst(mclk_rst),
    .lclk_rst(lclk_rst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .mpll_locked(mpll_locked),
    .core_clk(clk),
    .clk(clk),
    .rst(rst),
    .cfg_clock_valid(cfg_clock_valid),
    .cfg_clock_mclk(cfg_clock_mclk),
    .quiesce(quiesce),
    .clksw_busy(core_clksw_busy),
    .clksw_sel(core_clksw_sel),
    .port_hold(port_hold)
  );

  // demand path
  logic fetch_valid;
  logic fetch_ready;
  logic [2:0] fetch_lane;
  logic [12:0] fetch_clen;
  logic [39:0] fetch_frame;
  logic [LANES-1:0][45:0] next_caddr;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] fetch_idle;
  logic [LANES-1:0] lane_ended;
  logic [LANES-1:0] lane_phase;
  logic [LANES-1:0] start_phase;
  logic [LANES-1:0] switch_phase;
  logic [LANES-1:0] replay_queued;
  logic [LANES-1:0] replay_valid;
  logic [5:0] replay_line;
  logic [LANES-1:0] replay_ready;
  logic head_valid;
  logic [2:0] head_lane;
  logic [5:0] head_line;
  logic x_valid;
  logic [1:0] x_kind;
  logic [2:0] x_lane;
  logic [5:0] x_line;
  logic [7:0] x_lane_select;
  logic [63:0] x_line_select;
  logic [511:0] x_data;
  logic [3:0] x_status;
  logic demand_valid;
  logic demand_ready;
  logic [5:0] demand_slot;
  logic [2:0] demand_lane;
  logic [5:0] demand_line;
  logic [11:0] demand_tag;
  logic page_start_valid;
  logic [2:0] page_start_lane;
  logic [6:0] fill_head;
  logic [LANES-1:0] matcher_lane_busy;
  logic [LANES-1:0] rob_lane_waiting;
  logic register_valid;
  logic [5:0] register_slot;
  logic [2:0] register_lane;
  logic [5:0] register_line;
  logic [11:0] register_tag;
  logic register_decoded;
  logic register_error;
  logic [3:0] register_status;
  logic result_valid;
  logic [63:0] result_mask;
  logic abort_valid;
  logic [2:0] abort_lane;
  logic [3:0] abort_status;

  // intake sees only the registered busy, since its CLOCK_SELECT decode feeds the early quiesce
  pfe_intake #(.LANES(LANES)) u_intake (
    .clk(clk),
    .rst(rst),
    .req_valid(req_valid),
    .req_ready(core_req_ready),
    .req_data(req_data),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_lane(fetch_lane),
    // fetch reads the page address from next_caddr instead
    .fetch_caddr(),
    .fetch_clen(fetch_clen),
    .fetch_frame(fetch_frame),
    .next_caddr(next_caddr),
    .cfg_clock_valid(cfg_clock_valid),
    .cfg_clock_mclk(cfg_clock_mclk),
    .quiesce(core_clksw_busy),
    .lane_idle(lane_idle),
    .fetch_idle(fetch_idle),
    .lane_ended(lane_ended),
    .lane_phase(lane_phase),
    .replay_queued(replay_queued),
    .start_phase(start_phase),
    .switch_phase(switch_phase),
    .x_valid(x_valid),
    .x_kind(x_kind),
    .x_lane(x_lane),
    .demand_valid(demand_valid),
    .demand_ready(demand_ready),
    .demand_slot(demand_slot),
    .demand_lane(demand_lane),
    .demand_line(demand_line),
    .demand_tag(demand_tag),
    .page_start_valid(page_start_valid),
    .page_start_lane(page_start_lane),
    .fill_head(fill_head),
    .matcher_lane_busy(matcher_lane_busy),
    .rob_lane_waiting(rob_lane_waiting)
  );

  pfe_matcher #(.LANES(LANES)) u_matcher (
    .clk(clk),
    .rst(rst),
    .demand_valid(demand_valid),
    .demand_ready(demand_ready),
    .demand_slot(demand_slot),
    .demand_lane(demand_lane),
    .demand_line(demand_line),
    .demand_tag(demand_tag),
    .page_start_valid(page_start_valid),
    .page_start_lane(page_start_lane),
    .x_valid(x_valid),
    .x_kind(x_kind),
    .x_lane(x_lane),
    .x_line(x_line),
    .x_lane_select(x_lane_select),
    .x_line_select(x_line_select),
    .x_status(x_status),
    .replay_valid(replay_valid),
    .replay_line(replay_line),
    .replay_ready(replay_ready),
    .lane_busy(matcher_lane_busy),
    .replay_queued(replay_queued),
    .register_valid(register_valid),
    .register_slot(register_slot),
    .register_lane(register_lane),
    .register_line(register_line),
    .register_tag(register_tag),
    .register_decoded(register_decoded),
    .register_error(register_error),
    .register_status(register_status),
    .result_valid(result_valid),
    .result_mask(result_mask),
    .abort_valid(abort_valid),
    .abort_lane(abort_lane),
    .abort_status(abort_status)
  );

  pfe_rob #(.LANES(LANES)) u_rob (
    .clk(clk),
    .rst(rst),
    .x_valid(x_valid),
    .x_kind(x_kind),
    .x_lane(x_lane),
    .x_line(x_line),
    .x_data(x_data),
    .register_valid(register_valid),
    .register_slot(register_slot),
    .register_lane(register_lane),
    .register_line(register_line),
    .register_tag(register_tag),
    .register_decoded(register_decoded),
    .register_error(register_error),
    .register_status(register_status),
    .result_valid(result_valid),
    .result_mask(result_mask),
    .abort_valid(abort_valid),
    .abort_lane(abort_lane),
    .abort_status(abort_status),
    .quiesce(quiesce),
    .fill_valid(core_fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_tag(fill_tag),
    .fill_status(fill_status),
    .head_valid(head_valid),
    .head_lane(head_lane),
    .head_line(head_line),
    .fill_head(fill_head),
    .lane_waiting(rob_lane_waiting)
  );

  // fetch
  logic [LANES-1:0] start_valid;
  logic [12:0] start_clen;
  logic [39:0] start_frame;
  logic [LANES-1:0] beat_valid;
  logic [511:0] beat_data;
  logic beat_error;
  logic beat_first;
  logic [LANES-1:0] lane_credit;
  logic [LANES-1:0] lane_space;

  pfe_fetch #(.LANES(LANES)) u_fetch (
    .clk(clk),
    .rst(rst),
    .quiesce(quiesce),
    .rdreq_valid(core_rdreq_valid),
    .rdreq_ready(rdreq_ready),
    .rdreq_addr(rdreq_addr),
    .rdreq_tag(rdreq_tag),
    .rdat_valid(rdat_valid),
    .rdat_data(rdat_data),
    .rdat_tag(rdat_tag),
    .rdat_error(rdat_error),
    .rdat_credit(core_rdat_credit),
    .rdat_flush(core_rdat_flush),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_lane(fetch_lane),
    .fetch_clen(fetch_clen),
    .fetch_frame(fetch_frame),
    .next_caddr(next_caddr),
    .start_valid(start_valid),
    .start_clen(start_clen),
    .start_frame(start_frame),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_error(beat_error),
    .beat_first(beat_first),
    .lane_credit(lane_credit),
    .lane_space(lane_space),
    .lane_ended(lane_ended),
    .lane_phase(lane_phase),
    .fetch_idle(fetch_idle)
  );

  // lanes
  logic [LANES-1:0] out_valid;
  logic [LANES-1:0] out_ready;
  logic [LANES-1:0][1:0] out_kind;
  logic [LANES-1:0][5:0] out_line;
  logic [LANES-1:0][511:0] out_data;
  logic [LANES-1:0][3:0] out_status;
  logic [LANES-1:0][39:0] out_frame;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pfe_lane #(.LANE_ID(lane)) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .start_valid(start_valid[lane]),
      .start_clen(start_clen),
      .start_frame(start_frame),
      .beat_valid(beat_valid[lane]),
      .beat_data(beat_data),
      .beat_error(beat_error),
      .beat_first(beat_first),
      .lane_credit(lane_credit[lane]),
      .lane_space(lane_space[lane]),
      .lane_ended(lane_ended[lane]),
      .lane_idle(lane_idle[lane]),
      .lane_phase(lane_phase[lane]),
      .start_phase(start_phase[lane]),
      .switch_phase(switch_phase[lane]),
      .replay_valid(replay_valid[lane]),
      .replay_line(replay_line),
      .replay_ready(replay_ready[lane]),
      .out_valid(out_valid[lane]),
      .out_ready(out_ready[lane]),
      .out_kind(out_kind[lane]),
      .out_line(out_line[lane]),
      .out_data(out_data[lane]),
      .out_status(out_status[lane]),
      .out_frame(out_frame[lane])
    );
  end

  // crossbar and staging writer
  logic line_valid;
  logic line_ready;
  logic [39:0] line_frame;

  pfe_xbar #(.LANES(LANES)) u_xbar (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_kind(out_kind),
    .out_line(out_line),
    .out_data(out_data),
    .out_status(out_status),
    .out_frame(out_frame),
    .head_valid(head_valid),
    .head_lane(head_lane),
    .head_line(head_line),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_frame(line_frame),
    .x_valid(x_valid),
    .x_kind(x_kind),
    .x_lane(x_lane),
    .x_line(x_line),
    .x_lane_select(x_lane_select),
    .x_line_select(x_line_select),
    .x_data(x_data),
    .x_status(x_status)
  );

  pfe_stage u_stage (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .quiesce(quiesce),
    .line_valid(line_valid),
    .line_ready(line_ready),
    .line_frame(line_frame),
    .line_number(x_line),
    .line_data(x_data),
    .stg_valid(core_stg_valid),
    .stg_ready(stg_ready),
    .stg_data(stg_data),
    .stg_addr(stg_addr),
    .stg_last(stg_last)
  );

  // control ports in reset
  assign clksw_busy = core_clksw_busy & ~port_hold;
  assign clksw_sel = core_clksw_sel & ~port_hold;
  assign req_ready = core_req_ready & ~port_hold;
  assign rdreq_valid = core_rdreq_valid & ~port_hold;
  assign rdat_credit = core_rdat_credit & ~{LANES{port_hold}};
  assign rdat_flush = core_rdat_flush | port_hold;
  assign stg_valid = core_stg_valid & ~port_hold;
  assign fill_valid = core_fill_valid & ~port_hold;

endmodule
