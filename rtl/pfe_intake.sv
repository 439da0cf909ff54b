module pfe_intake #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             req_valid,
  output logic             req_ready,
  input  logic [127:0]     req_data,

  output logic             fetch_valid,
  input  logic             fetch_ready,
  output logic [2:0]       fetch_lane,
  output logic [45:0]      fetch_caddr,
  output logic [12:0]      fetch_clen,
  output logic [39:0]      fetch_frame,
  output logic [LANES-1:0][45:0] next_caddr,

  output logic             cfg_clock_valid,
  output logic             cfg_clock_mclk,
  input  logic             quiesce,

  input  logic [LANES-1:0] lane_idle,
  input  logic [LANES-1:0] fetch_idle,
  input  logic [LANES-1:0] lane_ended,
  input  logic [LANES-1:0] lane_phase,
  input  logic [LANES-1:0] replay_queued,
  output logic [LANES-1:0] start_phase,
  output logic [LANES-1:0] switch_phase,

  input  logic             x_valid,
  input  logic [1:0]       x_kind,
  input  logic [2:0]       x_lane,

  output logic             demand_valid,
  input  logic             demand_ready,
  output logic [5:0]       demand_slot,
  output logic [2:0]       demand_lane,
  output logic [5:0]       demand_line,
  output logic [11:0]      demand_tag,
  output logic             page_start_valid,
  output logic [2:0]       page_start_lane,

  input  logic [6:0]       fill_head,
  input  logic [LANES-1:0] matcher_lane_busy,
  input  logic [LANES-1:0] rob_lane_waiting
);

  localparam int DEPTH = 6;

  localparam logic [1:0] LANE_FREE = 2'd0;
  localparam logic [1:0] LANE_DECODING = 2'd1;
  localparam logic [1:0] LANE_ENDED_OK = 2'd2;
  localparam logic [1:0] LANE_ENDED_ERROR = 2'd3;

  if (LANES < 4 || LANES > 8) begin : g_lanes_check
    $error("LANES must be 4 to 8");
  end

  // port flops
  logic         request_valid;
  logic [127:0] request_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_data <= req_data;
  end

  logic is_config;
  logic clock_request;
  logic enable_request;
  logic demand_request;

  assign is_config = request_data[127];
  assign clock_request = request_valid && is_config && request_data[39:32] == 8'h00;
  assign enable_request = request_valid && is_config && request_data[39:32] == 8'h01;
  assign demand_request = request_valid && !is_config;

  // clock select
  // A CLOCK_SELECT is passed on from the port flop so that the switch can raise
  // busy two cycles after the pins. One arriving during a switch is held until
  // quiesce falls.
  logic clock_pending;
  logic clock_pending_value;
  logic clock_fire_pending;

  assign clock_fire_pending = clock_pending && !quiesce;
  assign cfg_clock_valid = clock_fire_pending || (clock_request && !quiesce);
  assign cfg_clock_mclk = clock_fire_pending ? clock_pending_value : request_data[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      clock_pending <= 1'b0;
    end else if (clock_request && (quiesce || clock_fire_pending)) begin
      clock_pending <= 1'b1;
    end else if (clock_fire_pending) begin
      clock_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clock_request && (quiesce || clock_fire_pending)) begin
      clock_pending_value <= request_data[0];
    end
  end

  // request queue
  logic [117:0] queue_data [DEPTH];
  logic [2:0]   queue_write;
  logic [2:0]   queue_read;
  logic [2:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;
  logic [117:0] queue_entry;
  logic [117:0] head_entry;
  logic         head_valid;
  logic         head_in_range;

  assign queue_push = demand_request || enable_request;
  assign queue_entry = is_config ? {1'b1, 109'd0, request_data[7:0]} : request_data[127:10];
  assign head_valid = queue_count != 3'd0;

  // the read index never passes the last row, but a read past it would be x
  assign head_in_range = queue_read < 3'(DEPTH);
  assign head_entry = head_in_range ? queue_data[queue_read] : '0;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_write] <= queue_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == 3'(DEPTH - 1)) ? 3'd0 : queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 3'(DEPTH - 1)) ? 3'd0 : queue_read + 3'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // residency table
  logic [LANES-1:0][1:0]  lane_state;
  logic [LANES-1:0][45:0] lane_caddr;
  logic [LANES-1:0]       lane_enable;
  logic [LANES-1:0]       lane_release;

  // next-page entries
  logic [LANES-1:0]       next_valid;
  logic [LANES-1:0][5:0]  next_slot;
  logic [LANES-1:0][5:0]  next_line;
  logic [LANES-1:0][11:0] next_tag;
  logic [LANES-1:0]       retired;
  logic [LANES-1:0]       lane_ended_q;
  logic [LANES-1:0]       lane_phase_q;

  // decision stage
  logic             stage_valid;
  logic [117:0]     stage_entry;
  logic [LANES-1:0] stage_match;
  logic [LANES-1:0] stage_next_match;
  logic             stage_load;
  logic             stage_done;
  logic             stage_demand;
  logic             stage_config;
  logic [45:0]      stage_caddr;

  assign stage_demand = stage_valid && !stage_entry[117];
  assign stage_config = stage_valid && stage_entry[117];
  assign stage_caddr = stage_entry[98:53];

  logic [LANES-1:0] resident_hit;
  logic             resident;
  logic [2:0]       resident_lane;
  logic [LANES-1:0] held_hit;
  logic             held;
  logic [LANES-1:0] free_lanes;
  logic             any_free;
  logic [2:0]       new_lane;
  logic [LANES-1:0] open_lanes;
  logic             any_open;
  logic [2:0]       open_lane;

  // A retired page is no longer resident, and a demand for it is a new page.
  // A lane takes a next page only once it has started the page it was last
  // given, so that it never holds two.
  always_comb begin
    resident_lane = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      resident_hit[lane] = stage_match[lane] && lane_state[lane] != LANE_FREE && !retired[lane];
      held_hit[lane] = stage_next_match[lane] && next_valid[lane];
      if (resident_hit[lane]) begin
        resident_lane = 3'(lane);
      end
    end
  end

  assign resident = |resident_hit;
  assign held = |held_hit;

  // a next page goes to the open lane whose current page became current first,
  // as that page is likely to end first
  logic [LANES-1:0][LANES-1:0] older;
  logic [LANES-1:0]            oldest_open;

  always_comb begin
    new_lane = 3'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      free_lanes[lane] = lane_state[lane] == LANE_FREE && lane_enable[lane];
      open_lanes[lane] = lane_state[lane] != LANE_FREE && lane_enable[lane] && !next_valid[lane] && !lane_release[lane]
                         && lane_phase_q[lane] == start_phase[lane];
      if (free_lanes[lane]) begin
        new_lane = 3'(lane);
      end
    end
  end

  always_comb begin
    open_lane = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      oldest_open[lane] = open_lanes[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && open_lanes[other] && !older[lane][other]) begin
          oldest_open[lane] = 1'b0;
        end
      end
      if (oldest_open[lane]) begin
        open_lane = 3'(lane);
      end
    end
  end

  assign any_free = |free_lanes;
  assign any_open = |open_lanes;

  // fill slots
  logic [6:0] slot_tail;
  logic [6:0] head_slot;
  logic       slot_available;

  assign slot_available = !(slot_tail[6] != head_slot[6] && slot_tail[5:0] == head_slot[5:0]);

  // switch to a held page, which takes the matcher's ports for its cycle
  logic             switch_fire;
  logic [2:0]       switch_lane;

  logic demand_go;
  logic new_page_go;
  logic next_go;
  logic stage_dispatch;
  logic stage_new_page;

  assign stage_new_page = stage_demand && slot_available && !switch_fire && !resident && !held;
  assign demand_go = stage_demand && demand_ready && slot_available && !switch_fire;
  assign fetch_valid = stage_new_page && (any_free ? demand_ready : any_open);
  assign new_page_go = fetch_valid && fetch_ready && any_free;
  assign next_go = fetch_valid && fetch_ready && !any_free;
  assign stage_dispatch = demand_go && (resident || new_page_go);
  assign demand_valid = switch_fire || stage_dispatch;
  assign stage_done = stage_config || stage_dispatch || next_go;
  assign stage_load = head_valid && (!stage_valid || stage_done);
  assign queue_pop = stage_load;

  assign demand_slot = switch_fire ? next_slot[switch_lane] : slot_tail[5:0];
  assign demand_lane = switch_fire ? switch_lane : (resident ? resident_lane : new_lane);
  assign demand_line = switch_fire ? next_line[switch_lane] : stage_entry[104:99];
  assign demand_tag = switch_fire ? next_tag[switch_lane] : stage_entry[116:105];
  assign page_start_valid = new_page_go || switch_fire;
  assign page_start_lane = switch_fire ? switch_lane : new_lane;

  assign fetch_lane = any_free ? new_lane : open_lane;
  assign fetch_caddr = stage_caddr;
  assign fetch_clen = stage_entry[52:40];
  assign fetch_frame = stage_entry[39:0];

  // residency compare per queue entry
  // Each entry's caddr is compared with the table as it is queued and again
  // whenever a page starts or is held, so that loading the stage takes only
  // registered match vectors. The lane state is applied later, at the stage.
  // A switch moves a lane's next-page match into its current-page match.
  logic [LANES-1:0] queue_match [DEPTH];
  logic [LANES-1:0] queue_next_match [DEPTH];
  logic [DEPTH-1:0] queue_same_page;
  logic [LANES-1:0] push_match;
  logic [LANES-1:0] push_next_match;
  logic [LANES-1:0] head_match;
  logic [LANES-1:0] head_next_match;
  logic             same_page_forward;
  logic             same_page_held;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      queue_same_page[entry] = queue_data[entry][98:53] == stage_caddr;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (new_page_go && new_lane == 3'(lane)) begin
        push_match[lane] = queue_entry[98:53] == stage_caddr;
      end else if (switch_fire && switch_lane == 3'(lane)) begin
        push_match[lane] = queue_entry[98:53] == next_caddr[lane];
      end else begin
        push_match[lane] = queue_entry[98:53] == lane_caddr[lane];
      end
      if (next_go && open_lane == 3'(lane)) begin
        push_next_match[lane] = queue_entry[98:53] == stage_caddr;
      end else begin
        push_next_match[lane] = queue_entry[98:53] == next_caddr[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (queue_push && queue_write == 3'(entry)) begin
        queue_match[entry] <= push_match;
        queue_next_match[entry] <= push_next_match;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (new_page_go && new_lane == 3'(lane)) begin
            queue_match[entry][lane] <= queue_same_page[entry];
          end
          if (next_go && open_lane == 3'(lane)) begin
            queue_next_match[entry][lane] <= queue_same_page[entry];
          end
          if (switch_fire && switch_lane == 3'(lane)) begin
            queue_match[entry][lane] <= queue_next_match[entry][lane];
            queue_next_match[entry][lane] <= 1'b0;
          end
        end
      end
    end
  end

  // a demand for the page that the stage is starting or holding sees no table entry yet
  assign same_page_forward = new_page_go && head_in_range && queue_same_page[queue_read];
  assign same_page_held = next_go && head_in_range && queue_same_page[queue_read];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (switch_fire && switch_lane == 3'(lane)) begin
        head_match[lane] = head_in_range && queue_next_match[queue_read][lane];
      end else begin
        head_match[lane] = (lane_state[lane] != LANE_FREE && head_in_range && queue_match[queue_read][lane])
                           || (same_page_forward && new_lane == 3'(lane));
      end
      if (next_go && open_lane == 3'(lane)) begin
        head_next_match[lane] = same_page_held;
      end else if (switch_fire && switch_lane == 3'(lane)) begin
        head_next_match[lane] = 1'b0;
      end else begin
        head_next_match[lane] = head_in_range && queue_next_match[queue_read][lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
    end else if (stage_done) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_entry <= head_entry;
      stage_match <= head_match;
      stage_next_match <= head_next_match;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (switch_fire && switch_lane == 3'(lane)) begin
          stage_match[lane] <= stage_next_match[lane];
          stage_next_match[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_tail <= 7'd0;
      head_slot <= 7'd0;
    end else begin
      head_slot <= fill_head;
      if (stage_dispatch || next_go) begin
        slot_tail <= slot_tail + 7'd1;
      end
    end
  end

  // a write that clears every lane is ignored, because a later demand for a new page
  // would wait for good and hold the write that enables them again behind it
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= '1;
    end else if (stage_config && |stage_entry[LANES-1:0]) begin
      lane_enable <= stage_entry[LANES-1:0];
    end
  end

  // lane release
  logic [LANES-1:0] lane_idle_q;
  logic [LANES-1:0] fetch_idle_q;
  logic [LANES-1:0] matcher_busy_q;
  logic [LANES-1:0] rob_waiting_q;
  logic [LANES-1:0] dispatch_recent;
  logic [LANES-1:0] dispatch_older;
  logic [LANES-1:0] replay_queued_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_idle_q <= '0;
      fetch_idle_q <= '0;
      matcher_busy_q <= '1;
      rob_waiting_q <= '1;
      dispatch_recent <= '0;
      dispatch_older <= '0;
      lane_ended_q <= '0;
      lane_phase_q <= '0;
      replay_queued_q <= '1;
    end else begin
      lane_idle_q <= lane_idle;
      fetch_idle_q <= fetch_idle;
      matcher_busy_q <= matcher_lane_busy;
      rob_waiting_q <= rob_lane_waiting;
      dispatch_recent <= demand_valid ? LANES'(1) << demand_lane : '0;
      dispatch_older <= dispatch_recent;
      lane_ended_q <= lane_ended;
      lane_phase_q <= lane_phase;
      replay_queued_q <= replay_queued;
    end
  end

  // the lane's end and phase are those of the page the table holds as current
  // only while the lane's phase equals switch_phase
  logic [LANES-1:0] lane_done;
  logic [LANES-1:0] retire;
  logic [LANES-1:0] go;
  logic [LANES-1:0] switch_ready;
  logic [LANES-1:0] matcher_clear;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      matcher_clear[lane] = !matcher_busy_q[lane] && !replay_queued_q[lane] && !dispatch_recent[lane];
      lane_release[lane] = lane_state[lane][1]
                           && !next_valid[lane]
                           && lane_idle_q[lane]
                           && fetch_idle_q[lane]
                           && !matcher_busy_q[lane]
                           && !rob_waiting_q[lane]
                           && !dispatch_recent[lane]
                           && !dispatch_older[lane]
                           && !(stage_demand && stage_match[lane]);
      lane_done[lane] = lane_ended_q[lane] && lane_phase_q[lane] == switch_phase[lane];
      retire[lane] = next_valid[lane] && !retired[lane] && lane_done[lane];
      go[lane] = retired[lane] && start_phase[lane] == switch_phase[lane] && matcher_clear[lane];
      switch_ready[lane] = retired[lane]
                           && start_phase[lane] != switch_phase[lane]
                           && lane_phase_q[lane] == start_phase[lane]
                           && lane_state[lane][1]
                           && matcher_clear[lane]
                           && !dispatch_older[lane]
                           && !rob_waiting_q[lane]
                           && demand_ready;
    end
  end

  always_comb begin
    switch_lane = 3'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (switch_ready[lane]) begin
        switch_lane = 3'(lane);
      end
    end
  end

  assign switch_fire = |switch_ready;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        lane_state[lane] <= LANE_FREE;
      end else if ((new_page_go && new_lane == 3'(lane)) || (switch_fire && switch_lane == 3'(lane))) begin
        lane_state[lane] <= LANE_DECODING;
      end else if (x_valid && x_kind[1] && x_lane == 3'(lane) && lane_state[lane] == LANE_DECODING) begin
        lane_state[lane] <= x_kind[0] ? LANE_ENDED_ERROR : LANE_ENDED_OK;
      end else if (lane_release[lane]) begin
        lane_state[lane] <= LANE_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (new_page_go && new_lane == 3'(lane)) begin
        lane_caddr[lane] <= stage_caddr;
      end else if (switch_fire && switch_lane == 3'(lane)) begin
        lane_caddr[lane] <= next_caddr[lane];
      end
    end
  end

  // order in which the lanes' current pages became current
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (rst) begin
          older[lane][other] <= lane < other;
        end else if ((new_page_go && new_lane == 3'(other)) || (switch_fire && switch_lane == 3'(other))) begin
          older[lane][other] <= lane != other;
        end else if ((new_page_go && new_lane == 3'(lane)) || (switch_fire && switch_lane == 3'(lane))) begin
          older[lane][other] <= 1'b0;
        end
      end
    end
  end

  // next page and switch sequence
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        next_valid[lane] <= 1'b0;
        retired[lane] <= 1'b0;
        start_phase[lane] <= 1'b0;
        switch_phase[lane] <= 1'b0;
      end else begin
        if (next_go && open_lane == 3'(lane)) begin
          next_valid[lane] <= 1'b1;
        end else if (switch_fire && switch_lane == 3'(lane)) begin
          next_valid[lane] <= 1'b0;
        end
        if (retire[lane]) begin
          retired[lane] <= 1'b1;
        end else if (switch_fire && switch_lane == 3'(lane)) begin
          retired[lane] <= 1'b0;
        end
        if ((new_page_go && new_lane == 3'(lane)) || go[lane]) begin
          start_phase[lane] <= ~start_phase[lane];
        end
        if ((new_page_go && new_lane == 3'(lane)) || (switch_fire && switch_lane == 3'(lane))) begin
          switch_phase[lane] <= ~switch_phase[lane];
        end
      end
    end
  end

  // the entry's address is also written when a free lane starts a page, so
  // that fetch always finds the address of the page last handed to the lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if ((next_go && open_lane == 3'(lane)) || (new_page_go && new_lane == 3'(lane))) begin
        next_caddr[lane] <= stage_caddr;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (next_go && open_lane == 3'(lane)) begin
        next_slot[lane] <= slot_tail[5:0];
        next_line[lane] <= stage_entry[104:99];
        next_tag[lane] <= stage_entry[116:105];
      end
    end
  end

  // request ready
  // Ready is sampled two cycles late by the sender, so room is kept for the
  // requests that the last three ready cycles allowed plus one more.
  logic [2:0] ready_history;
  logic [3:0] committed;
  logic       ready_next;

  logic [6:0] slots_used;
  logic [7:0] slots_claimed;

  assign committed = 4'(queue_count) + 4'(queue_push) + 4'(ready_history[0]) + 4'(ready_history[1])
                     + 4'(ready_history[2]) + 4'd1;

  // every request that may still arrive or wait ahead of slot allocation can be a demand
  assign slots_used = slot_tail - head_slot;
  assign slots_claimed = 8'(slots_used) + 8'(committed) + 8'(stage_valid);

  // a CLOCK_SELECT that waited behind a switch is decoded as busy falls, and busy rises again in the next cycle
  assign ready_next = committed <= 4'(DEPTH)
                      && slots_claimed <= 8'd64
                      && !quiesce
                      && !clock_request
                      && !clock_fire_pending
                      && slot_available
                      && !(stage_demand && !resident && !held && !any_free && !any_open);

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= 1'b0;
      ready_history <= 3'd0;
    end else begin
      req_ready <= ready_next;
      ready_history <= {ready_history[1:0], ready_next};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!stage_valid || (resident_hit & (resident_hit - LANES'(1))) == '0)
        else $error("a page is resident in two lanes");
      assert (!(stage_valid && resident && held))
        else $error("a page is both resident and held");
      assert (!(next_go && ($countones(oldest_open) != 1 || !oldest_open[open_lane])))
        else $error("a next page went to a lane other than the one oldest open lane");
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(demand_valid && !switch_fire && demand_lane == 3'(lane) && next_valid[lane] && demand_slot == next_slot[lane]))
          else $error("lane %0d's held demand dispatched before its page is current", lane);
        assert (!(switch_fire && switch_lane == 3'(lane) && !(page_start_valid && page_start_lane == 3'(lane))))
          else $error("lane %0d's held demand dispatched without its page start", lane);
        assert (!(x_valid && x_lane == 3'(lane) && x_kind != 2'd1 && lane_state[lane][1] && next_valid[lane]))
          else $error("lane %0d's next page passed the crossbar before the switch", lane);
      end
      assert (!(queue_push && queue_count == 3'(DEPTH) && !queue_pop))
        else $error("request queue overflow");
    end
  end

endmodule
