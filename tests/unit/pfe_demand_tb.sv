`timescale 1ns/1ps

module pfe_demand_tb;

  localparam int LANES = 8;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #0.357 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // design signals
  logic                   req_valid;
  logic                   req_ready;
  logic [127:0]           req_data;
  logic                   fetch_valid;
  logic                   fetch_ready;
  logic [2:0]             fetch_lane;
  logic [45:0]            fetch_caddr;
  logic [12:0]            fetch_clen;
  logic [39:0]            fetch_frame;
  logic                   cfg_clock_valid;
  logic                   cfg_clock_mclk;
  logic                   quiesce;
  logic [LANES-1:0]       lane_idle;
  logic [LANES-1:0]       fetch_idle;
  logic [LANES-1:0]       lane_ended;
  logic [LANES-1:0]       lane_phase;
  logic [LANES-1:0]       start_phase;
  logic [LANES-1:0]       switch_phase;
  logic [LANES-1:0]       replay_queued;
  logic                   x_valid;
  logic [1:0]             x_kind;
  logic [2:0]             x_lane;
  logic [5:0]             x_line;
  logic [7:0]             x_lane_select;
  logic [63:0]            x_line_select;
  logic [511:0]           x_data;
  logic [3:0]             x_status;
  logic [LANES-1:0]       replay_valid;
  logic [5:0]             replay_line;
  logic [LANES-1:0]       replay_ready;
  logic                   head_valid;
  logic [2:0]             head_lane;
  logic [5:0]             head_line;
  logic                   fill_valid;
  logic                   fill_ready;
  logic [511:0]           fill_data;
  logic [11:0]            fill_tag;
  logic [3:0]             fill_status;

  logic                   demand_valid;
  logic                   demand_ready;
  logic [5:0]             demand_slot;
  logic [2:0]             demand_lane;
  logic [5:0]             demand_line;
  logic [11:0]            demand_tag;
  logic                   page_start_valid;
  logic [2:0]             page_start_lane;
  logic [6:0]             fill_head;
  logic [LANES-1:0]       matcher_lane_busy;
  logic [LANES-1:0]       rob_lane_waiting;
  logic                   register_valid;
  logic [5:0]             register_slot;
  logic [2:0]             register_lane;
  logic [5:0]             register_line;
  logic [11:0]            register_tag;
  logic                   register_decoded;
  logic                   register_error;
  logic [3:0]             register_status;
  logic                   result_valid;
  logic [63:0]            result_mask;
  logic                   abort_valid;
  logic [2:0]             abort_lane;
  logic [3:0]             abort_status;

  pfe_intake #(.LANES(LANES)) u_intake (
    .clk               (clk),
    .rst               (rst),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_data          (req_data),
    .fetch_valid       (fetch_valid),
    .fetch_ready       (fetch_ready),
    .fetch_lane        (fetch_lane),
    .fetch_caddr       (fetch_caddr),
    .fetch_clen        (fetch_clen),
    .fetch_frame       (fetch_frame),
    .cfg_clock_valid   (cfg_clock_valid),
    .cfg_clock_mclk    (cfg_clock_mclk),
    .quiesce           (quiesce),
    .lane_idle         (lane_idle),
    .fetch_idle        (fetch_idle),
    .lane_ended        (lane_ended),
    .lane_phase        (lane_phase),
    .replay_queued     (replay_queued),
    .start_phase       (start_phase),
    .switch_phase      (switch_phase),
    .x_valid           (x_valid),
    .x_kind            (x_kind),
    .x_lane            (x_lane),
    .demand_valid      (demand_valid),
    .demand_ready      (demand_ready),
    .demand_slot       (demand_slot),
    .demand_lane       (demand_lane),
    .demand_line       (demand_line),
    .demand_tag        (demand_tag),
    .page_start_valid  (page_start_valid),
    .page_start_lane   (page_start_lane),
    .fill_head         (fill_head),
    .matcher_lane_busy (matcher_lane_busy),
    .rob_lane_waiting  (rob_lane_waiting)
  );

  pfe_matcher #(.LANES(LANES)) u_matcher (
    .clk              (clk),
    .rst              (rst),
    .demand_valid     (demand_valid),
    .demand_ready     (demand_ready),
    .demand_slot      (demand_slot),
    .demand_lane      (demand_lane),
    .demand_line      (demand_line),
    .demand_tag       (demand_tag),
    .page_start_valid (page_start_valid),
    .page_start_lane  (page_start_lane),
    .x_valid          (x_valid),
    .x_kind           (x_kind),
    .x_lane           (x_lane),
    .x_line           (x_line),
    .x_lane_select    (x_lane_select),
    .x_line_select    (x_line_select),
    .x_status         (x_status),
    .replay_valid     (replay_valid),
    .replay_line      (replay_line),
    .replay_ready     (replay_ready),
    .lane_busy        (matcher_lane_busy),
    .replay_queued    (replay_queued),
    .register_valid   (register_valid),
    .register_slot    (register_slot),
    .register_lane    (register_lane),
    .register_line    (register_line),
    .register_tag     (register_tag),
    .register_decoded (register_decoded),
    .register_error   (register_error),
    .register_status  (register_status),
    .result_valid     (result_valid),
    .result_mask      (result_mask),
    .abort_valid      (abort_valid),
    .abort_lane       (abort_lane),
    .abort_status     (abort_status)
  );

  pfe_rob #(.LANES(LANES)) u_rob (
    .clk              (clk),
    .rst              (rst),
    .x_valid          (x_valid),
    .x_kind           (x_kind),
    .x_lane           (x_lane),
    .x_line           (x_line),
    .x_data           (x_data),
    .register_valid   (register_valid),
    .register_slot    (register_slot),
    .register_lane    (register_lane),
    .register_line    (register_line),
    .register_tag     (register_tag),
    .register_decoded (register_decoded),
    .register_error   (register_error),
    .register_status  (register_status),
    .result_valid     (result_valid),
    .result_mask      (result_mask),
    .abort_valid      (abort_valid),
    .abort_lane       (abort_lane),
    .abort_status     (abort_status),
    .quiesce          (quiesce),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .fill_tag         (fill_tag),
    .fill_status      (fill_status),
    .head_valid       (head_valid),
    .head_lane        (head_lane),
    .head_line        (head_line),
    .fill_head        (fill_head),
    .lane_waiting     (rob_lane_waiting)
  );

  assign x_lane_select = 8'd1 << x_lane;
  assign x_line_select = 64'd1 << x_line;

  // page contents and page outcomes
  function automatic logic [511:0] line_data(input logic [45:0] caddr, input int line);
    logic [511:0] value;
    logic [31:0]  word;
    word = caddr[31:0] ^ {caddr[45:32], 18'd0} ^ (32'h9e3779b9 * (line + 1));
    for (int index = 0; index < 16; index++) begin
      word = word * 32'h01000193 + 32'(index) + 32'h5bd1e995;
      value[index * 32 +: 32] = word;
    end
    return value;
  endfunction

  int page_error_line [logic [45:0]];
  int page_error_status [logic [45:0]];

  // lane and crossbar stand-in
  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  line;
    logic [3:0]  status;
  } flit_t;

  logic [45:0] lane_caddr [LANES];
  logic [45:0] held_caddr [LANES];
  logic        held_valid [LANES];
  int          held_pages = 0;
  logic        lane_busy [LANES];
  logic        lane_auto [LANES];
  int          lane_next_line [LANES];
  int          lane_next_time [LANES];
  int          lane_interval [LANES];
  logic        lane_done [LANES];
  int          lane_fetch_idle_time [LANES];
  int          lane_pages [LANES];
  logic        fetch_hold [LANES];
  flit_t       lane_queue [LANES][$];
  int          replay_time [LANES][$];
  int          replay_lines [LANES][$];
  int          replay_latency = 4;
  int          replay_ready_percent = 100;
  int          fetch_ready_percent = 100;
  int          fill_ready_percent = 100;
  int          start_delay = 12;
  int          decode_interval = 3;
  logic        manual_mode = 1'b0;
  int          round_robin = 0;

  // A page handed to a lane is held until start_phase turns and the lane has
  // emitted the old page's flits and replays, and the lane decodes it only
  // once switch_phase has followed.
  logic [LANES-1:0] lane_switched;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_idle[lane] = !held_valid[lane] && (!lane_busy[lane] || (lane_done[lane] && lane_queue[lane].size() == 0
                        && replay_lines[lane].size() == 0));
      fetch_idle[lane] = cycle >= lane_fetch_idle_time[lane] && !fetch_hold[lane] && !held_valid[lane];
      lane_ended[lane] = !lane_busy[lane] || lane_done[lane];
      lane_switched[lane] = switch_phase[lane] == lane_phase[lane];
    end
  end

  always @(posedge clk) begin
    fetch_ready <= ($urandom_range(99) < fetch_ready_percent);
    for (int lane = 0; lane < LANES; lane++) begin
      replay_ready[lane] <= ($urandom_range(99) < replay_ready_percent);
    end
  end

  function automatic void lane_push(int lane, logic [1:0] kind, int line, logic [3:0] status);
    flit_t flit;
    flit.kind = kind;
    flit.line = 6'(line);
    flit.status = status;
    lane_queue[lane].push_back(flit);
  endfunction

  // decode one more line of a lane, or end its page
  function automatic void lane_step(int lane);
    logic [45:0] caddr;
    caddr = lane_caddr[lane];
    if (lane_done[lane]) begin
      return;
    end
    if (page_error_line.exists(caddr) && page_error_line[caddr] == lane_next_line[lane]) begin
      lane_push(lane, 2'd3, 0, 4'(page_error_status[caddr]));
      lane_done[lane] = 1'b1;
    end else begin
      lane_push(lane, 2'd0, lane_next_line[lane], 4'd0);
      lane_next_line[lane]++;
      if (lane_next_line[lane] == 64) begin
        lane_push(lane, 2'd2, 0, 4'd0);
        lane_done[lane] = 1'b1;
      end
    end
  endfunction

  // the lane's page count when the matcher took each replay, checked as the lane takes it
  int          replay_page [LANES][$];

  logic trigger_armed = 1'b0;
  int   trigger_lane;
  int   x_lane_pick;
  logic x_found;

  initial begin
    lane_phase = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      held_valid[lane] = 1'b0;
      lane_busy[lane] = 1'b0;
      lane_done[lane] = 1'b0;
      lane_fetch_idle_time[lane] = 0;
      lane_pages[lane] = 0;
      fetch_hold[lane] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      x_valid <= 1'b0;
    end else begin
      if (u_matcher.take_replay) begin
        replay_page[u_matcher.stage_lane].push_back(lane_pages[u_matcher.stage_lane]);
      end
      if (fetch_valid && fetch_ready) begin
        if (held_valid[fetch_lane]) begin
          $display("ERROR cycle %0d: lane %0d given a page while it holds one", cycle, fetch_lane);
          errors++;
        end
        if (lane_busy[fetch_lane]) begin
          held_pages++;
        end
        held_caddr[fetch_lane] = fetch_caddr;
        held_valid[fetch_lane] = 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (held_valid[lane] && start_phase[lane] != lane_phase[lane] && lane_ended[lane] && lane_queue[lane].size() == 0
            && replay_lines[lane].size() == 0) begin
          held_valid[lane] = 1'b0;
          lane_phase[lane] <= ~lane_phase[lane];
          lane_caddr[lane] = held_caddr[lane];
          lane_busy[lane] = 1'b1;
          lane_done[lane] = 1'b0;
          lane_auto[lane] = !manual_mode;
          lane_next_line[lane] = 0;
          lane_next_time[lane] = cycle + start_delay;
          lane_interval[lane] = decode_interval;
          lane_fetch_idle_time[lane] = cycle + start_delay + 4;
          lane_pages[lane]++;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (replay_valid[lane] && replay_ready[lane]) begin
          if (replay_page[lane].size() == 0 || replay_page[lane].pop_front() != lane_pages[lane]) begin
            $display("ERROR cycle %0d: lane %0d took a replay of line %0d after it started another page", cycle, lane,
                     replay_line);
            errors++;
          end
          replay_time[lane].push_back(cycle + replay_latency);
          replay_lines[lane].push_back(int'(replay_line));
        end
        if (replay_time[lane].size() != 0 && replay_time[lane][0] <= cycle) begin
          lane_push(lane, 2'd1, replay_lines[lane][0], 4'd0);
          void'(replay_time[lane].pop_front());
          void'(replay_lines[lane].pop_front());
        end
        if (lane_busy[lane] && lane_auto[lane] && !lane_done[lane] && lane_switched[lane] && cycle >= lane_next_time[lane]) begin
          lane_step(lane);
          lane_next_time[lane] = cycle + lane_interval[lane];
        end
      end

      // a line that follows a matcher read by one cycle
      if (trigger_armed && u_matcher.take_read) begin
        lane_step(trigger_lane);
        trigger_armed = 1'b0;
      end

      // head lane first, then round robin
      x_found = 1'b0;
      x_lane_pick = 0;
      if (head_valid && lane_queue[head_lane].size() != 0) begin
        x_found = 1'b1;
        x_lane_pick = int'(head_lane);
      end
      for (int offset = 0; offset < LANES; offset++) begin
        if (!x_found && lane_queue[(round_robin + offset) % LANES].size() != 0) begin
          x_found = 1'b1;
          x_lane_pick = (round_robin + offset) % LANES;
        end
      end
      round_robin = (round_robin + 1) % LANES;
      x_valid <= x_found;
      if (x_found) begin
        x_kind <= lane_queue[x_lane_pick][0].kind;
        x_lane <= 3'(x_lane_pick);
        x_line <= lane_queue[x_lane_pick][0].line;
        x_status <= lane_queue[x_lane_pick][0].status;
        x_data <= lane_queue[x_lane_pick][0].kind[1] ? 512'd0
                  : line_data(lane_caddr[x_lane_pick], int'(lane_queue[x_lane_pick][0].line));
        void'(lane_queue[x_lane_pick].pop_front());
      end else begin
        x_kind <= 2'bxx;
        x_lane <= 3'bxxx;
        x_line <= 6'bxxxxxx;
        x_data <= 512'bx;
      end
    end
  end

  // decoded lines seen per lane page, for the checks
  logic [63:0] lane_decoded [LANES];
  int          line_seen_cycle [LANES][64];

  always @(posedge clk) begin
    if (fetch_valid && fetch_ready) begin
      lane_decoded[fetch_lane] <= 64'd0;
    end
    if (!rst && x_valid && x_kind == 2'd0) begin
      lane_decoded[x_lane][x_line] <= 1'b1;
      line_seen_cycle[x_lane][x_line] <= cycle;
    end
  end

  // clock switch stand-in
  logic clock_mclk = 1'b0;
  int   quiesce_until = 0;
  int   clock_requests = 0;

  always @(posedge clk) begin
    if (rst) begin
      quiesce <= 1'b0;
    end else begin
      if (cfg_clock_valid) begin
        clock_requests++;
        if (cfg_clock_mclk != clock_mclk) begin
          clock_mclk = cfg_clock_mclk;
          quiesce_until = cycle + 6;
          quiesce <= 1'b1;
        end
      end else if (quiesce && cycle >= quiesce_until) begin
        quiesce <= 1'b0;
      end
    end
  end

  // requester
  typedef struct {
    logic [11:0] tag;
    logic [45:0] caddr;
    int          line;
    int          accepted;
  } demand_t;

  demand_t    expected [$];
  logic [1:0] ready_seen;
  logic [11:0] next_tag = 12'd0;
  int          accepted_count = 0;
  int          fill_count = 0;

  // At a clock edge, ready_seen[0] still holds req_ready of two cycles before
  // the one that the edge starts.
  always @(posedge clk) begin
    ready_seen <= {ready_seen[0], rst ? 1'b0 : req_ready};
  end

  task automatic send_demand(input logic [45:0] caddr, input int line);
    demand_t record;
    while (!ready_seen[0]) begin
      @(posedge clk);
    end
    req_valid <= 1'b1;
    req_data <= {1'b0, next_tag, 6'(line), caddr, 13'd4096, caddr[39:0], 10'd0};
    record.tag = next_tag;
    record.caddr = caddr;
    record.line = line;
    record.accepted = cycle + 1;
    expected.push_back(record);
    next_tag++;
    accepted_count++;
    @(posedge clk);
    req_valid <= 1'b0;
    req_data <= 128'bx;
  endtask

  task automatic send_config(input logic [7:0] number, input logic [31:0] value);
    while (!ready_seen[0]) begin
      @(posedge clk);
    end
    req_valid <= 1'b1;
    req_data <= {1'b1, 87'd0, number, value};
    @(posedge clk);
    req_valid <= 1'b0;
    req_data <= 128'bx;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // fill receiver and checks
  logic [2:0] fill_ready_history;
  logic       quiesce_before;
  int         last_fill_cycle [logic [11:0]];
  int         last_fill_status [logic [11:0]];

  always @(posedge clk) begin
    fill_ready <= ($urandom_range(99) < fill_ready_percent);
    fill_ready_history <= {fill_ready_history[1:0], fill_ready};
    quiesce_before <= quiesce;
  end

  always @(posedge clk) begin
    demand_t record;
    if (!rst && fill_valid) begin
      fill_count++;
      if (!fill_ready_history[1]) begin
        $display("ERROR cycle %0d: fill_valid without fill_ready two cycles earlier", cycle);
        errors++;
      end
      if (quiesce_before) begin
        $display("ERROR cycle %0d: fill started during quiesce", cycle);
        errors++;
      end
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected fill tag %0d", cycle, fill_tag);
        errors++;
      end else begin
        record = expected.pop_front();
        last_fill_cycle[fill_tag] = cycle;
        last_fill_status[fill_tag] = int'(fill_status);
        if (fill_tag != record.tag) begin
          $display("ERROR cycle %0d: fill tag %0d, expected %0d", cycle, fill_tag, record.tag);
          errors++;
        end else if (fill_status == 4'd0) begin
          if (fill_data != line_data(record.caddr, record.line)) begin
            $display("ERROR cycle %0d: tag %0d wrong data for page %0h line %0d", cycle, fill_tag,
                     record.caddr, record.line);
            errors++;
          end
          if (page_error_line.exists(record.caddr) && record.line >= page_error_line[record.caddr]) begin
            $display("ERROR cycle %0d: tag %0d good status for a line past the error", cycle, fill_tag);
            errors++;
          end
        end else begin
          if (!page_error_line.exists(record.caddr) || int'(fill_status) != page_error_status[record.caddr]) begin
            $display("ERROR cycle %0d: tag %0d unexpected status %0d", cycle, fill_tag, fill_status);
            errors++;
          end
          if (fill_data != 512'd0) begin
            $display("ERROR cycle %0d: tag %0d error fill with data", cycle, fill_tag);
            errors++;
          end
        end
      end
    end
  end

  // control outputs known after reset
  always @(posedge clk) begin
    if (!rst && $isunknown({req_ready, fetch_valid, cfg_clock_valid, replay_valid, head_valid, fill_valid,
                            demand_valid, demand_ready, register_valid, result_valid, abort_valid})) begin
      $display("ERROR cycle %0d: a control output is unknown", cycle);
      errors++;
    end
  end

  task automatic drain(input int limit);
    int start;
    start = cycle;
    while (expected.size() != 0 && cycle - start < limit) begin
      @(posedge clk);
    end
    if (expected.size() != 0) begin
      $display("ERROR cycle %0d: %0d demands never filled, oldest tag %0d", cycle, expected.size(),
               expected[0].tag);
      errors++;
      expected.delete();
    end
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR cycle %0d: %s", cycle, message);
      errors++;
    end
  endtask

  task automatic wait_lanes_free();
    int start;
    start = cycle;
    while (cycle - start < 400 && (u_intake.lane_state != '0)) begin
      @(posedge clk);
    end
  endtask

  task automatic lane_emit(input int lane, input int count);
    for (int index = 0; index < count; index++) begin
      lane_step(lane);
    end
  endtask

  function automatic int lane_of(input logic [45:0] caddr);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_busy[lane] && !lane_done[lane] && lane_switched[lane] && lane_caddr[lane] == caddr) begin
        return lane;
      end
    end
    return -1;
  endfunction

  task automatic wait_lane_of(input logic [45:0] caddr, output int lane);
    lane = lane_of(caddr);
    while (lane < 0) begin
      @(posedge clk);
      lane = lane_of(caddr);
    end
  endtask

  // test cases
  logic [45:0] page_base;

  task automatic test_same_line();
    int lane;
    page_base = 46'h100;
    manual_mode = 1'b1;
    send_demand(page_base, 7);
    send_demand(page_base, 7);
    wait_lane_of(page_base, lane);
    wait_cycles(10);
    send_demand(page_base, 7);
    send_demand(page_base, 7);
    send_demand(page_base, 7);
    wait_cycles(5);
    lane_emit(lane, 8);
    wait_cycles(4);
    send_demand(page_base, 7);
    send_demand(page_base, 7);
    send_demand(page_base, 7);
    send_demand(page_base, 7);
    send_demand(page_base, 7);
    drain(200);
    lane_emit(lane, 56);
    wait_cycles(30);

    // three demands in consecutive cycles, the line in each cycle after them
    for (int offset = 0; offset < 8; offset++) begin
      page_base = 46'h110 + 46'(offset);
      send_demand(page_base, 2);
      wait_lane_of(page_base, lane);
      lane_emit(lane, 2);
      wait_cycles(12);
      fork
        begin
          send_demand(page_base, 2);
          send_demand(page_base, 2);
          send_demand(page_base, 2);
        end
        begin
          wait_cycles(offset);
          lane_emit(lane, 1);
        end
      join
      drain(200);
      lane_emit(lane, 61);
    end
    wait_cycles(30);
  endtask

  // A waiting line gets a second demand in each cycle from well before to well
  // after the line passes the crossbar output.
  task automatic test_race();
    int lane;
    for (int offset = -6; offset <= 10; offset++) begin
      page_base = 46'h200 + 46'(offset + 8);
      manual_mode = 1'b1;
      send_demand(page_base, 5);
      wait_lane_of(page_base, lane);
      lane_emit(lane, 5);
      wait_cycles(12);
      fork
        begin
          wait_cycles(offset + 6);
          lane_emit(lane, 1);
        end
        begin
          send_demand(page_base, 5);
          send_demand(page_base, 4);
        end
      join
      wait_cycles(10);
      send_demand(page_base, 5);
      wait_cycles(10);
      lane_emit(lane, 58);
      drain(300);
    end
    page_base = 46'h2ff;
    send_demand(page_base, 5);
    wait_lane_of(page_base, lane);
    lane_emit(lane, 5);
    wait_cycles(12);
    trigger_lane = lane;
    trigger_armed = 1'b1;
    send_demand(page_base, 5);
    wait_cycles(20);
    check(!trigger_armed, "second demand made no matcher read");
    lane_emit(lane, 58);
    drain(300);
    wait_cycles(40);
  endtask

  // Three demands wait on X behind a head demand on H, and X passes one cycle
  // before H.
  int head_line_cycle;
  int head_fill_latency;

  task automatic test_head_behind_line();
    int lane_w;
    int lane_x;
    int lane_h;
    logic [45:0] page_x;
    logic [45:0] page_h;
    logic [11:0] head_tag;
    page_x = 46'h300;
    page_h = 46'h301;
    manual_mode = 1'b1;
    while (expected.size() != 0) begin
      @(posedge clk);
    end
    for (int index = 0; index < 4; index++) begin
      send_demand(46'h302, index);
    end
    head_tag = next_tag;
    send_demand(page_h, 9);
    send_demand(page_x, 3);
    send_demand(page_x, 3);
    send_demand(page_x, 3);
    wait_lane_of(page_x, lane_x);
    wait_lane_of(page_h, lane_h);
    wait_lane_of(46'h302, lane_w);
    lane_emit(lane_w, 4);
    while (expected.size() == 0 || expected[0].tag != head_tag) begin
      @(posedge clk);
    end
    wait_cycles(3);
    lane_emit(lane_x, 3);
    lane_emit(lane_h, 9);
    while (lane_queue[lane_x].size() != 0 || lane_queue[lane_h].size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(3);
    lane_emit(lane_x, 1);
    @(posedge clk iff (x_valid && x_lane == 3'(lane_x) && x_line == 6'd3));
    lane_emit(lane_h, 1);
    wait_cycles(3);
    $display("X line at cycle %0d, H line at cycle %0d", line_seen_cycle[lane_x][3], line_seen_cycle[lane_h][9]);
    check(line_seen_cycle[lane_h][9] - line_seen_cycle[lane_x][3] inside {[1:2]}, "X did not pass just before H");
    while (!last_fill_cycle.exists(head_tag)) begin
      @(posedge clk);
    end
    head_fill_latency = last_fill_cycle[head_tag] - line_seen_cycle[lane_h][9];
    $display("head line at cycle %0d, fill at %0d, %0d cycles", line_seen_cycle[lane_h][9],
             last_fill_cycle[head_tag], head_fill_latency);
    check(head_fill_latency <= 2, "head bypass took more than 2 cycles");
    drain(200);
    lane_emit(lane_h, 54);
    lane_emit(lane_x, 60);
    lane_emit(lane_w, 60);
    wait_cycles(40);
  endtask

  // Slots 3 and 40 after the base wait on X, slot 39 on a slow page, X is
  // stored, slots 0 to 3 leave and slot 3 is reused by a replay. A base of 60
  // puts the two slots on both sides of the wrap.
  task automatic test_slot_reuse(input int base);
    int lane_a;
    int lane_b;
    int lane_z;
    logic [45:0] page_a;
    logic [45:0] page_b;
    logic [45:0] page_z;
    page_a = 46'h400;
    page_b = 46'h401;
    page_z = 46'h402;
    manual_mode = 1'b1;
    wait_lanes_free();
    check(u_intake.slot_tail[5:0] == u_rob.head_slot[5:0] && expected.size() == 0,
          "slots not empty before the reuse case");
    while (u_intake.slot_tail[5:0] != 6'(base)) begin
      send_demand(46'h4ff, int'(u_intake.slot_tail[5:0]));
      wait_lane_of(46'h4ff, lane_a);
      lane_emit(lane_a, 64);
      drain(200);
      wait_lanes_free();
    end
    reuse_first = (base + 3) % 64;
    reuse_second = (base + 40) % 64;
    reuse_store_slot = -1;
    send_demand(page_b, 0);
    send_demand(page_b, 1);
    send_demand(page_b, 2);
    send_demand(page_a, 10);
    for (int slot = 4; slot < 39; slot++) begin
      send_demand(page_b, 3 + slot % 20);
    end
    send_demand(page_z, 30);
    send_demand(page_a, 10);
    wait_lane_of(page_a, lane_a);
    wait_lane_of(page_b, lane_b);
    wait_lane_of(page_z, lane_z);
    while (u_rob.slot_state[reuse_second] != 2'd1) begin
      @(posedge clk);
    end
    lane_emit(lane_a, 11);
    while (reuse_store_slot < 0 && lane_queue[lane_a].size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(6);
    check(reuse_store_slot == reuse_second, "line of slots 3 and 40 not stored at slot 40");
    lane_emit(lane_b, 3);
    wait_cycles(20);
    check(u_rob.head_slot[5:0] == 6'((base + 4) % 64), "slots 0 to 3 did not leave");
    for (int slot = 41; slot < 64; slot++) begin
      send_demand(page_b, 40);
    end
    send_demand(page_a, 0);
    send_demand(page_a, 1);
    send_demand(page_a, 2);
    send_demand(page_a, 5);
    wait_cycles(8);
    check(!req_ready, "req_ready high with 64 slots in use");
    wait_cycles(30);
    lane_emit(lane_b, 61);
    wait_cycles(20);
    lane_emit(lane_z, 64);
    lane_emit(lane_a, 53);
    drain(600);
    wait_cycles(40);
  endtask

  // A page ends in error with demands waiting, replays pending and demands
  // arriving after the end; then the lane takes a good page.
  task automatic test_error();
    int          lane;
    logic [11:0] replay_tag;
    logic [45:0] page_e;
    page_e = 46'h500;
    page_error_line[page_e] = 12;
    page_error_status[page_e] = 1;
    manual_mode = 1'b1;
    wait_lanes_free();
    send_demand(page_e, 20);
    send_demand(page_e, 30);
    wait_lane_of(page_e, lane);
    fetch_hold[lane] = 1'b1;
    lane_emit(lane, 8);
    wait_cycles(20);
    replay_ready_percent = 0;
    replay_tag = next_tag;
    send_demand(page_e, 3);
    send_demand(page_e, 40);
    send_demand(page_e, 11);
    wait_cycles(2);
    lane_emit(lane, 5);
    wait_cycles(20);
    replay_ready_percent = 100;
    send_demand(page_e, 2);
    send_demand(page_e, 50);
    wait_cycles(20);
    send_demand(page_e, 1);
    drain(300);
    check(last_fill_status[expected_tag_offset(-1)] == 1, "demand after the error end got no error");
    check(last_fill_status[replay_tag] == 0, "replay pending at the error end got the error");
    // line 11 was decoded before the error, so its demand gets the line or the
    // error status, as it reached the matcher before or after the page's end
    check(last_fill_status[replay_tag + 12'd2] inside {0, 1}, "demand for a decoded line got a wrong status");
    check(u_intake.lane_state[lane] == 2'd3, "lane freed while its fetch was busy");
    fetch_hold[lane] = 1'b0;
    wait_lanes_free();
    check(u_intake.lane_state[lane] == 2'd0, "lane not freed after the error end");
    send_demand(46'h501, 4);
    wait_lane_of(46'h501, lane);
    lane_emit(lane, 64);
    drain(300);
    page_base = 46'h502;
    page_error_line[page_base] = 0;
    page_error_status[page_base] = 2;
    send_demand(page_base, 0);
    wait_lane_of(page_base, lane);
    lane_emit(lane, 1);
    drain(300);
    wait_cycles(40);
  endtask

  function automatic logic [11:0] expected_tag_offset(input int offset);
    return next_tag + 12'(offset);
  endfunction

  // a page is freed, a demand refetches it, and a disabled lane takes no page
  task automatic test_lane_free();
    int lane;
    int pages_before;
    manual_mode = 1'b1;
    wait_lanes_free();
    send_demand(46'h600, 1);
    wait_lane_of(46'h600, lane);
    lane_emit(lane, 64);
    drain(200);
    wait_lanes_free();
    check(u_intake.lane_state[lane] == 2'd0, "lane not freed");
    pages_before = lane_pages[lane];
    send_demand(46'h600, 2);
    wait_cycles(10);
    check(lane_pages[lane] == pages_before + 1, "freed page not fetched again in the lowest lane");
    lane_emit(lane_of(46'h600), 64);
    drain(200);
    wait_lanes_free();
    send_config(8'h01, 32'hfe);
    send_demand(46'h601, 1);
    wait_lane_of(46'h601, lane);
    check(lane == 1, "a disabled lane took a page");
    lane_emit(lane, 64);
    drain(200);
    send_config(8'h01, 32'hff);
    send_config(8'h00, 32'h1);
    wait_cycles(20);
    check(clock_requests == 1 && clock_mclk, "clock select not passed on");
    send_config(8'h00, 32'h0);
    wait_cycles(20);
  endtask

  // Lanes 0 and 1 only. Lane 1's replay waits at entry 3 of the matcher's replay queue, where the read index
  // points, and lane 0's replay goes to entry 0 behind the wrap. Lane 0's page then ends with a next page held, so
  // the lane must not start that page until its replay has been passed on.
  task automatic test_replay_wrap();
    int          lane_a;
    int          lane_b;
    int          lane_n;
    int          start;
    int          pages;
    logic [45:0] page_a;
    logic [45:0] page_b;
    logic [45:0] page_n;
    page_a = 46'h800;
    page_b = 46'h801;
    page_n = 46'h802;
    manual_mode = 1'b1;
    replay_ready_percent = 100;
    wait_lanes_free();
    send_config(8'h01, 32'h03);
    send_demand(page_a, 0);
    wait_lane_of(page_a, lane_a);
    send_demand(page_b, 0);
    wait_lane_of(page_b, lane_b);
    lane_emit(lane_a, 8);
    lane_emit(lane_b, 8);
    drain(200);

    // replays of page A until the write index reaches entry 3
    while (u_matcher.replay_write != 2'd3) begin
      send_demand(page_a, 1);
      drain(200);
    end
    check(u_matcher.replay_count == 3'd0 && u_matcher.replay_read == 2'd3, "replay queue not empty at entry 3");

    replay_ready_percent = 0;
    wait_cycles(2);
    send_demand(page_b, 2);
    send_demand(page_n, 0);
    start = cycle;
    while (!held_valid[lane_a] && cycle - start < 200) begin
      @(posedge clk);
    end
    check(held_valid[lane_a], "page N not held by page A's lane");
    send_demand(page_a, 5);
    wait_cycles(10);
    check(u_matcher.replay_count == 3'd2 && u_matcher.replay_read == 2'd3 && u_matcher.replay_write == 2'd1,
          "replays not held at entries 3 and 0");

    // the replays are let go once the lane has started page N, or well after its page has ended
    pages = lane_pages[lane_a];
    lane_emit(lane_a, 56);
    start = cycle;
    while (lane_pages[lane_a] == pages && cycle - start < 300) begin
      @(posedge clk);
    end
    replay_ready_percent = 100;
    lane_emit(lane_b, 56);
    wait_lane_of(page_n, lane_n);
    lane_emit(lane_n, 64);
    drain(400);
    send_config(8'h01, 32'hff);
    wait_cycles(40);
  endtask

  // random traffic with errors, backpressure and quiesce
  task automatic test_random(input int count);
    logic [45:0] caddr;
    int          line;
    manual_mode = 1'b0;
    fill_ready_percent = 70;
    replay_ready_percent = 60;
    fetch_ready_percent = 80;
    decode_interval = 2;
    for (int page = 0; page < 24; page++) begin
      if (page % 5 == 3) begin
        page_error_line[46'h700 + 46'(page)] = $urandom_range(63);
        page_error_status[46'h700 + 46'(page)] = $urandom_range(1, 2);
      end
    end
    for (int index = 0; index < count; index++) begin
      caddr = 46'h700 + 46'($urandom_range(23));
      line = $urandom_range(63);
      send_demand(caddr, line);
      if ($urandom_range(99) < 30) begin
        wait_cycles($urandom_range(6));
      end
      if ($urandom_range(999) < 3) begin
        send_config(8'h00, {31'd0, !clock_mclk});
      end
    end
    drain(5000);
    fill_ready_percent = 100;
    replay_ready_percent = 100;
    fetch_ready_percent = 100;
  endtask

  // path coverage
  int covered_join;
  int covered_merge_read;
  int covered_merge_buffer;
  int covered_read;
  int covered_new;
  int covered_replay;
  int covered_error;
  int covered_lookup_read_stage;
  int covered_lookup_buffer;
  int covered_bypass;
  int covered_store_fill;
  int covered_pointer_store;
  int covered_demand_stall;
  int covered_switch;
  int reuse_store_slot = -1;
  int reuse_first = 3;
  int reuse_second = 40;

  always @(posedge clk) begin
    if (!rst) begin
      covered_join += int'(u_matcher.take_join);
      covered_merge_read += int'(u_matcher.take_merge_read);
      covered_merge_buffer += int'(u_matcher.take_merge_buffer);
      covered_read += int'(u_matcher.take_read);
      covered_new += int'(u_matcher.take_new);
      covered_replay += int'(u_matcher.take_replay);
      covered_error += int'(u_matcher.take_error);
      covered_lookup_read_stage += int'(|u_matcher.read_hit_x);
      covered_lookup_buffer += int'(|u_matcher.buffer_hit_x);
      covered_bypass += int'(u_rob.bypass);
      covered_store_fill += int'(u_rob.take_store);
      covered_pointer_store += int'(u_rob.store_valid && $countones(u_rob.store_candidates) > 1);
      covered_demand_stall += int'(u_matcher.stage_valid && !u_matcher.stage_take);
      covered_switch += int'(u_intake.switch_fire);
      if (u_rob.store_valid && u_rob.store_candidates[reuse_first] && u_rob.store_candidates[reuse_second]) begin
        reuse_store_slot = int'(u_rob.store_target);
      end
    end
  end

  string test_name;

  initial begin
    req_valid = 1'b0;
    req_data = 128'bx;
    fill_ready = 1'b0;
    fetch_ready = 1'b1;
    replay_ready = '1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (20) @(posedge clk);
    if (test_name == "all" || test_name == "same") test_same_line();
    if (test_name == "all" || test_name == "race") test_race();
    if (test_name == "all" || test_name == "head") test_head_behind_line();
    if (test_name == "all" || test_name == "reuse") test_slot_reuse(0);
    if (test_name == "all" || test_name == "reuse") test_slot_reuse(60);
    if (test_name == "all" || test_name == "error") test_error();
    if (test_name == "all" || test_name == "free") test_lane_free();
    if (test_name == "all" || test_name == "wrap") test_replay_wrap();
    if (test_name == "all" || test_name == "random") test_random(3000);
    wait_cycles(50);
    check(expected.size() == 0, "demands left");
    $display("paths: join %0d, merge into read %0d, merge into buffer %0d, read %0d, new %0d, replay %0d, error %0d",
             covered_join, covered_merge_read, covered_merge_buffer, covered_read, covered_new, covered_replay,
             covered_error);
    $display("lookups merging the read stage %0d, the write buffer %0d; head bypass %0d, from the holding register %0d",
             covered_lookup_read_stage, covered_lookup_buffer, covered_bypass, covered_store_fill);
    $display("stores with pointers %0d; matcher stall cycles %0d", covered_pointer_store, covered_demand_stall);
    $display("pages held as a lane's next page %0d, switches %0d", held_pages, covered_switch);
    if (test_name == "all") begin
      check(covered_join != 0 && covered_merge_read != 0 && covered_merge_buffer != 0 && covered_read != 0
            && covered_new != 0 && covered_replay != 0 && covered_error != 0, "a matcher path was not taken");
      check(covered_lookup_read_stage != 0 && covered_lookup_buffer != 0, "no lookup merged a pending write");
      check(covered_bypass != 0 && covered_store_fill != 0 && covered_pointer_store != 0,
            "no head bypass or pointer store");
      check(held_pages != 0 && covered_switch != 0, "no page was held as a next page");
    end
    $display("accepted %0d, filled %0d, cycles %0d", accepted_count, fill_count, cycle);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
      $error("unit bench failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
