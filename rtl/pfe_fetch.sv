module pfe_fetch #(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic quiesce,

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

  input  logic fetch_valid,
  output logic fetch_ready,
  input  logic [2:0] fetch_lane,
  input  logic [45:0] fetch_caddr,
  input  logic [12:0] fetch_clen,
  input  logic [39:0] fetch_frame,

  output logic [LANES-1:0] start_valid,
  output logic [12:0] start_clen,
  output logic [39:0] start_frame,

  output logic [LANES-1:0] beat_valid,
  output logic [511:0] beat_data,
  output logic beat_error,

  input  logic [LANES-1:0] lane_credit,
  input  logic [LANES-1:0] lane_space,
  input  logic [LANES-1:0] lane_ended,
  output logic [LANES-1:0] fetch_idle
);

  localparam int MAX_OUTSTANDING = 10;

  // port flops
  logic rdreq_ready_q;
  logic rdat_valid_q;
  logic [511:0] rdat_data_q;
  logic [9:0] rdat_tag_q;
  logic rdat_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdreq_ready_q <= 1'b0;
      rdat_valid_q <= 1'b0;
    end else begin
      rdreq_ready_q <= rdreq_ready;
      rdat_valid_q <= rdat_valid;
    end
  end

  always_ff @(posedge clk) begin
    rdat_data_q <= rdat_data;
    rdat_tag_q <= rdat_tag;
    rdat_error_q <= rdat_error;
  end

  logic quiesce_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiesce_q <= 1'b0;
    end else begin
      quiesce_q <= quiesce;
    end
  end

  // page start
  logic [LANES-1:0] accept;
  logic [7:0] page_beats;
  logic [LANES-1:0][7:0] beats_left;
  logic [LANES-1:0] ended_armed;

  assign page_beats = {1'b0, fetch_clen[12:6]} + {7'd0, |fetch_clen[5:0]};
  assign fetch_ready = (32'(fetch_lane) < LANES) && (beats_left[fetch_lane] == 8'd0);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      accept[lane] = fetch_valid & fetch_ready & (fetch_lane == 3'(lane));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= '0;
    end else begin
      start_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (|accept) begin
      start_clen <= fetch_clen;
      start_frame <= fetch_frame;
    end
  end

  // lane_ended still shows the previous page for a few cycles after a start, so it counts only once it has been low
  always_ff @(posedge clk) begin
    if (rst) begin
      ended_armed <= '0;
    end else begin
      ended_armed <= (ended_armed | (~lane_ended & ~start_valid)) & ~accept;
    end
  end

  // request issue
  logic [LANES-1:0][45:0] beat_address;
  logic [LANES-1:0][6:0] next_beat;
  logic [LANES-1:0][3:0] window;
  logic [LANES-1:0][3:0] unreturned;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] grant;
  logic [2:0] last_grant;
  logic can_issue;
  logic issue;
  logic held;
  logic send;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = (beats_left[lane] != 8'd0) & ~(lane_ended[lane] & ended_armed[lane]) & (window[lane] < 4'(MAX_OUTSTANDING));
    end
  end

  assign can_issue = rdreq_ready_q & ~quiesce_q & ~held;

  logic [7:0] candidates;
  logic [7:0] chosen;

  always_comb begin
    candidates = '0;
    candidates[LANES-1:0] = eligible & {LANES{can_issue}};
  end

  assign chosen = round_robin(candidates, last_grant);
  assign grant = chosen[LANES-1:0];

  assign issue = |grant;

  // a request taken in the cycle that raises quiesce waits in the output flops
  assign send = (issue | (held & rdreq_ready_q)) & ~quiesce;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdreq_valid <= 1'b0;
      held <= 1'b0;
      last_grant <= 3'(LANES - 1);
    end else begin
      rdreq_valid <= send;
      held <= (issue | held) & ~send;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane]) begin
          last_grant <= 3'(lane);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        rdreq_addr <= beat_address[lane];
        rdreq_tag <= {3'(lane), next_beat[lane]};
      end
    end
  end

  // per-lane page state
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        beats_left[lane] <= 8'd0;
        next_beat[lane] <= 7'd0;
        window[lane] <= 4'd0;
        unreturned[lane] <= 4'd0;
      end else begin
        if (accept[lane]) begin
          beats_left[lane] <= page_beats;
          next_beat[lane] <= 7'd0;
        end else if (grant[lane]) begin
          beats_left[lane] <= beats_left[lane] - 8'd1;
          next_beat[lane] <= next_beat[lane] + 7'd1;
        end else if (lane_ended[lane] & ended_armed[lane]) begin
          beats_left[lane] <= 8'd0;
        end

        if (grant[lane] & ~lane_space[lane]) begin
          window[lane] <= window[lane] + 4'd1;
        end else if (~grant[lane] & lane_space[lane]) begin
          window[lane] <= window[lane] - 4'd1;
        end

        if (grant[lane] & ~lane_credit[lane]) begin
          unreturned[lane] <= unreturned[lane] + 4'd1;
        end else if (~grant[lane] & lane_credit[lane]) begin
          unreturned[lane] <= unreturned[lane] - 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (accept[lane]) begin
        beat_address[lane] <= fetch_caddr;
      end else if (grant[lane]) begin
        beat_address[lane] <= beat_address[lane] + 46'd1;
      end
    end
  end

  // credits
  logic [LANES-1:0][1:0] owed;
  logic [LANES-1:0] credit_grant;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      credit_grant[lane] = owed[lane] != 2'd0 && !quiesce && !rdat_flush;
    end
  end

  // two initial credits per lane, granted once rdat_flush has fallen
  always_ff @(posedge clk) begin
    if (rst) begin
      rdat_flush <= 1'b1;
      rdat_credit <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        owed[lane] <= 2'd2;
      end
    end else begin
      rdat_flush <= 1'b0;
      rdat_credit <= credit_grant;
      for (int lane = 0; lane < LANES; lane++) begin
        owed[lane] <= owed[lane] + 2'(lane_credit[lane]) - 2'(credit_grant[lane]);
      end
    end
  end

  // read data: pin flops, centre register, lanes
  logic [LANES-1:0][6:0] expected_beat;
  logic [2:0] arrival_lane;
  logic arrival_in_range;

  assign arrival_lane = rdat_tag_q[9:7];
  assign arrival_in_range = 32'(arrival_lane) < LANES;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst || accept[lane]) begin
        expected_beat[lane] <= 7'd0;
      end else if (rdat_valid_q && arrival_lane == 3'(lane)) begin
        expected_beat[lane] <= expected_beat[lane] + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        beat_valid[lane] <= rdat_valid_q && arrival_lane == 3'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= rdat_data_q;
    beat_error <= rdat_error_q || !arrival_in_range || rdat_tag_q[6:0] != expected_beat[arrival_lane];
  end

  // lane status
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fetch_idle[lane] = (beats_left[lane] == 8'd0) && unreturned[lane] == 4'd0 && owed[lane] == 2'd0 && !rdat_credit[lane]
                         && !(held && rdreq_tag[9:7] == 3'(lane)) && !accept[lane];
    end
  end

  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [2:0] last);
    logic [7:0] result;
    logic [2:0] index;
    logic found;
    result = '0;
    found = 1'b0;
    for (int step = 1; step <= 8; step++) begin
      index = last + 3'(step);
      if (!found && request[index]) begin
        result[index] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

endmodule
