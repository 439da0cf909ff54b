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

  output logic             cfg_clock_valid,
  output logic             cfg_clock_mclk,
  input  logic             quiesce,

  input  logic [LANES-1:0] lane_idle,
  input  logic [LANES-1:0] fetch_idle,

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

  // decision stage
  logic             stage_valid;
  logic [117:0]     stage_entry;
  logic [LANES-1:0] stage_match;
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
  logic [LANES-1:0] free_lanes;
  logic             any_free;
  logic [2:0]       new_lane;

  always_comb begin
    resident_lane = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      resident_hit[lane] = stage_match[lane] && lane_state[lane] != LANE_FREE;
      if (resident_hit[lane]) begin
        resident_lane = 3'(lane);
      end
    end
  end

  assign resident = |resident_hit;

  always_comb begin
    new_lane = 3'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      free_lanes[lane] = lane_state[lane] == LANE_FREE && lane_enable[lane];
      if (free_lanes[lane]) begin
        new_lane = 3'(lane);
      end
    end
  end

  assign any_free = |free_lanes;

  // fill slots
  logic [6:0] slot_tail;
  logic [6:0] head_slot;
  logic       slot_available;

  assign slot_available = !(slot_tail[6] != head_slot[6] && slot_tail[5:0] == head_slot[5:0]);

  logic demand_go;
  logic new_page_go;

  assign demand_go = stage_demand && demand_ready && slot_available;
  assign fetch_valid = demand_go && !resident && any_free;
  assign new_page_go = fetch_valid && fetch_ready;
  assign demand_valid = demand_go && (resident || new_page_go);
  assign stage_done = stage_config || demand_valid;
  assign stage_load = head_valid && (!stage_valid || stage_done);
  assign queue_pop = stage_load;

  assign demand_slot = slot_tail[5:0];
  assign demand_lane = resident ? resident_lane : new_lane;
  assign demand_line = stage_entry[104:99];
  assign demand_tag = stage_entry[116:105];
  assign page_start_valid = new_page_go;
  assign page_start_lane = new_lane;

  assign fetch_lane = new_lane;
  assign fetch_caddr = stage_caddr;
  assign fetch_clen = stage_entry[52:40];
  assign fetch_frame = stage_entry[39:0];

  // residency compare per queue entry
  // Each entry's caddr is compared with the table as it is queued and again
  // whenever a page starts, so that loading the stage takes only a registered
  // match vector. The lane state is applied later, at the stage.
  logic [LANES-1:0] queue_match [DEPTH];
  logic [DEPTH-1:0] queue_same_page;
  logic [LANES-1:0] push_match;
  logic [LANES-1:0] head_match;
  logic             same_page_forward;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      queue_same_page[entry] = queue_data[entry][98:53] == stage_caddr;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (new_page_go && new_lane == 3'(lane)) begin
        push_match[lane] = queue_entry[98:53] == stage_caddr;
      end else begin
        push_match[lane] = queue_entry[98:53] == lane_caddr[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (queue_push && queue_write == 3'(entry)) begin
        queue_match[entry] <= push_match;
      end else if (new_page_go) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (new_lane == 3'(lane)) begin
            queue_match[entry][lane] <= queue_same_page[entry];
          end
        end
      end
    end
  end

  // a demand for the page that the stage is starting sees no table entry yet
  assign same_page_forward = new_page_go && head_in_range && queue_same_page[queue_read];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_match[lane] = (lane_state[lane] != LANE_FREE && head_in_range && queue_match[queue_read][lane])
                         || (same_page_forward && new_lane == 3'(lane));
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
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_tail <= 7'd0;
      head_slot <= 7'd0;
    end else begin
      head_slot <= fill_head;
      if (demand_valid) begin
        slot_tail <= slot_tail + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= '1;
    end else if (stage_config) begin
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

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_idle_q <= '0;
      fetch_idle_q <= '0;
      matcher_busy_q <= '1;
      rob_waiting_q <= '1;
      dispatch_recent <= '0;
      dispatch_older <= '0;
    end else begin
      lane_idle_q <= lane_idle;
      fetch_idle_q <= fetch_idle;
      matcher_busy_q <= matcher_lane_busy;
      rob_waiting_q <= rob_lane_waiting;
      dispatch_recent <= demand_valid ? LANES'(1) << demand_lane : '0;
      dispatch_older <= dispatch_recent;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_release[lane] = lane_state[lane][1]
                           && lane_idle_q[lane]
                           && fetch_idle_q[lane]
                           && !matcher_busy_q[lane]
                           && !rob_waiting_q[lane]
                           && !dispatch_recent[lane]
                           && !dispatch_older[lane]
                           && !(stage_demand && stage_match[lane]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        lane_state[lane] <= LANE_FREE;
      end else if (new_page_go && new_lane == 3'(lane)) begin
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

  assign ready_next = committed <= 4'(DEPTH)
                      && slots_claimed <= 8'd64
                      && !quiesce
                      && !clock_request
                      && slot_available
                      && !(stage_demand && !resident && !any_free);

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
      assert (!stage_valid || (stage_match & (stage_match - LANES'(1))) == '0)
        else $error("a page is resident in two lanes");
      assert (!(queue_push && queue_count == 3'(DEPTH) && !queue_pop))
        else $error("request queue overflow");
    end
  end

endmodule
