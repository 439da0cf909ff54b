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
  input  logic [12:0] fetch_clen,
  input  logic [39:0] fetch_frame,
  input  logic [LANES-1:0][45:0] next_caddr,

  output logic [LANES-1:0] start_valid,
  output logic [12:0] start_clen,
  output logic [39:0] start_frame,

  output logic [LANES-1:0] beat_valid,
  output logic [511:0] beat_data,
  output logic beat_error,
  output logic beat_first,

  input  logic [LANES-1:0] lane_credit,
  input  logic [LANES-1:0] lane_space,
  input  logic [LANES-1:0] lane_ended,
  input  logic [LANES-1:0] lane_phase,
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

  // lane status, registered on arrival
  logic [LANES-1:0] lane_credit_q;
  logic [LANES-1:0] lane_space_q;
  logic [LANES-1:0] lane_ended_q;
  logic [LANES-1:0] lane_phase_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_credit_q <= '0;
      lane_space_q <= '0;
      lane_ended_q <= '1;
      lane_phase_q <= '0;
    end else begin
      lane_credit_q <= lane_credit;
      lane_space_q <= lane_space;
      lane_ended_q <= lane_ended;
      lane_phase_q <= lane_phase;
    end
  end

  // page command buffer
  logic command_valid;
  logic [2:0] command_lane;
  logic [12:0] command_clen;
  logic [39:0] command_frame;
  logic command_drain;

  assign fetch_ready = !command_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= (fetch_valid && !command_valid) || (command_valid && !command_drain);
    end
  end

  always_ff @(posedge clk) begin
    if (!command_valid) begin
      command_lane <= fetch_lane;
      command_clen <= fetch_clen;
      command_frame <= fetch_frame;
    end
  end

  // next page per lane
  // A command waits in the buffer only while its lane's queued page has not
  // begun its issue. A clen out of range has no beats. The page's address is
  // read from intake's next_caddr as its issue begins. Intake rewrites that
  // entry only after the lane has started the page, and issue always begins
  // before the start, which is asserted below.
  logic [LANES-1:0] take;
  logic [LANES-1:0] queued_valid;
  logic [LANES-1:0][6:0] queued_beats;
  logic [6:0] page_beats;
  logic command_clen_good;

  assign command_clen_good = command_clen != 13'd0 && command_clen <= 13'd4352;
  assign page_beats = command_clen_good ? command_clen[12:6] + {6'd0, |command_clen[5:0]} : 7'd0;

  // a command for a lane that does not exist is dropped
  always_comb begin
    command_drain = command_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      take[lane] = command_valid && command_lane == 3'(lane) && !queued_valid[lane];
      if (command_lane == 3'(lane) && queued_valid[lane]) begin
        command_drain = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= '0;
    end else begin
      start_valid <= take;
    end
  end

  // the buffer empties as its command is taken and loads new fields only at
  // the end of the next cycle, so it still holds the command while
  // start_valid is high
  assign start_clen = command_clen;
  assign start_frame = command_frame;

  // issue of a queued page begins once the lane's previous page is issued or
  // stopped, and once that page's first beat has arrived, so that at most one
  // page boundary is open in a lane's returning beats
  logic [LANES-1:0] load;
  logic [LANES-1:0] load_last;
  logic [LANES-1:0][7:0] beats_left;
  logic [LANES-1:0] boundary_open;
  logic [LANES-1:0][6:0] boundary_count;
  logic [LANES-1:0] issue_phase;
  logic [LANES-1:0] lane_stop;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      load[lane] = queued_valid[lane] && beats_left[lane] == 8'd0 && !boundary_open[lane];
      lane_stop[lane] = lane_ended_q[lane] && lane_phase_q[lane] == issue_phase[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        queued_valid[lane] <= 1'b0;
      end else if (take[lane]) begin
        queued_valid[lane] <= 1'b1;
      end else if (load[lane]) begin
        queued_valid[lane] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (take[lane]) begin
        queued_beats[lane] <= page_beats;
      end
    end
  end

  // request issue
  logic [LANES-1:0][38:0] page_upper;
  logic [LANES-1:0][38:0] page_upper_next;
  logic [LANES-1:0][7:0] beat_low;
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

  // a space returned in this cycle counts at once
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = (beats_left[lane] != 8'd0) & ~lane_stop[lane] & ((window[lane] - 4'(lane_space_q[lane])) < 4'(MAX_OUTSTANDING));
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
        rdreq_addr <= {beat_low[lane][7] ? page_upper_next[lane] : page_upper[lane], beat_low[lane][6:0]};
        rdreq_tag <= {3'(lane), next_beat[lane]};
      end
    end
  end

  // per-lane page state
  // Beat numbers restart with each page that has beats. The previous page's
  // count marks where the new page starts among the returning beats.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        beats_left[lane] <= 8'd0;
        next_beat[lane] <= 7'd0;
        window[lane] <= 4'd0;
        unreturned[lane] <= 4'd0;
        issue_phase[lane] <= 1'b0;
      end else begin
        if (load[lane]) begin
          beats_left[lane] <= {1'b0, queued_beats[lane]};
          issue_phase[lane] <= ~issue_phase[lane];
          if (queued_beats[lane] != 7'd0) begin
            next_beat[lane] <= 7'd0;
          end
        end else if (grant[lane]) begin
          beats_left[lane] <= beats_left[lane] - 8'd1;
          next_beat[lane] <= next_beat[lane] + 7'd1;
        end else if (lane_stop[lane]) begin
          beats_left[lane] <= 8'd0;
        end

        if (grant[lane] & ~lane_space_q[lane]) begin
          window[lane] <= window[lane] + 4'd1;
        end else if (~grant[lane] & lane_space_q[lane]) begin
          window[lane] <= window[lane] - 4'd1;
        end

        if (grant[lane] & ~lane_credit_q[lane]) begin
          unreturned[lane] <= unreturned[lane] + 4'd1;
        end else if (~grant[lane] & lane_credit_q[lane]) begin
          unreturned[lane] <= unreturned[lane] - 4'd1;
        end
      end
    end
  end

  // beat address as page base plus beat; a page carries into the upper bits at most once
  // The incremented base settles one cycle after the page is taken. The carry is needed
  // no earlier than the second beat, which is granted two cycles after the page at the earliest.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      page_upper_next[lane] <= page_upper[lane] + 39'd1;
      if (load[lane]) begin
        page_upper[lane] <= next_caddr[lane][45:7];
        beat_low[lane] <= {1'b0, next_caddr[lane][6:0]};
      end else if (grant[lane]) begin
        beat_low[lane] <= beat_low[lane] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    load_last <= load;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(grant[lane] && beat_low[lane][7] && (load[lane] || load_last[lane])))
          else $error("carry beat granted before the incremented base settled");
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
        owed[lane] <= owed[lane] + 2'(lane_credit_q[lane]) - 2'(credit_grant[lane]);
      end
    end
  end

  // read data: pin flops, centre register, lanes
  // A lane's beats return in request order, so the beat that follows the
  // previous page's issued count is the new page's first, whatever its tag.
  logic [LANES-1:0][6:0] expected_beat;
  logic [LANES-1:0] at_boundary;
  logic [2:0] arrival_lane;
  logic arrival_in_range;
  logic arrival_first;
  logic [6:0] arrival_expected;

  assign arrival_lane = rdat_tag_q[9:7];
  assign arrival_in_range = 32'(arrival_lane) < LANES;

  always_comb begin
    arrival_first = 1'b0;
    arrival_expected = 7'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      at_boundary[lane] = boundary_open[lane] && expected_beat[lane] == boundary_count[lane];
      if (arrival_lane == 3'(lane)) begin
        arrival_first = at_boundary[lane];
        arrival_expected = at_boundary[lane] ? 7'd0 : expected_beat[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        expected_beat[lane] <= 7'd0;
        boundary_open[lane] <= 1'b0;
      end else begin
        if (rdat_valid_q && arrival_lane == 3'(lane)) begin
          expected_beat[lane] <= (at_boundary[lane] ? 7'd0 : expected_beat[lane]) + 7'd1;
        end
        if (load[lane] && queued_beats[lane] != 7'd0) begin
          boundary_open[lane] <= 1'b1;
        end else if (rdat_valid_q && arrival_lane == 3'(lane) && at_boundary[lane]) begin
          boundary_open[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (load[lane] && queued_beats[lane] != 7'd0) begin
        boundary_count[lane] <= next_beat[lane];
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
    beat_error <= rdat_error_q || !arrival_in_range || rdat_tag_q[6:0] != arrival_expected;
    beat_first <= arrival_first;
  end

  // lane status
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fetch_idle[lane] = (beats_left[lane] == 8'd0) && unreturned[lane] == 4'd0 && owed[lane] == 2'd0 && !rdat_credit[lane]
                         && !(held && rdreq_tag[9:7] == 3'(lane)) && !(command_valid && command_lane == 3'(lane))
                         && !queued_valid[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(load[lane] && queued_beats[lane] != 7'd0 && boundary_open[lane]))
          else $error("two page boundaries open in one lane's beats");
        assert (!(load[lane] && lane_phase_q[lane] != issue_phase[lane]))
          else $error("lane %0d started a page before fetch began it, so its next_caddr may have moved on", lane);
      end
      assert (!(rdreq_valid && rdat_flush))
        else $error("read request while rdat_flush is high");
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
