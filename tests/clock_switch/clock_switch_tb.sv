`timescale 1ns/1ps

module clock_switch_tb;

  localparam int LANES = 8;
  // the memory clock of the speed grade under test (DDR5-5600 by default); the shortest phase that the switch may
  // give is half of it
`ifndef MCLK_PERIOD_NS
`define MCLK_PERIOD_NS 0.714
`endif
  localparam real MCLK_PERIOD = `MCLK_PERIOD_NS;
  localparam real LCLK_PERIOD = 1.0;
  localparam real TCLK_PERIOD = 10.0;
  localparam real SHORTEST_PHASE = MCLK_PERIOD / 2.0;
  localparam real SWITCH_LIMIT = 8.0;
  localparam int RACE_STEPS = 65;

  // busy rises two cycles after the packet and the old clock runs three more, so the core clock
  // can stand still for at most the rest of the switch limit, counted with mclk as the old clock
  localparam real STOP_LIMIT = SWITCH_LIMIT * LCLK_PERIOD - 5.0 * MCLK_PERIOD;
  localparam int PAGE_LEN = 4114;

  logic mclk = 1'b0;
  logic lclk = 1'b0;
  logic tclk = 1'b0;
  logic rst_n = 1'b1;
  logic mpll_locked = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic rdreq_valid;
  logic rdreq_ready = 1'b0;
  logic [45:0] rdreq_addr;
  logic [9:0] rdreq_tag;
  logic rdat_valid = 1'b0;
  logic [511:0] rdat_data = '0;
  logic [9:0] rdat_tag = '0;
  logic rdat_error = 1'b0;
  logic [LANES-1:0] rdat_credit;
  logic rdat_flush;
  logic clksw_busy;
  logic clksw_sel;
  logic stg_valid;
  logic stg_ready = 1'b0;
  logic [511:0] stg_data;
  logic [45:0] stg_addr;
  logic stg_last;
  logic fill_valid;
  logic fill_ready = 1'b0;
  logic [511:0] fill_data;
  logic [11:0] fill_tag;
  logic [3:0] fill_status;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [127:0] req_data = '0;
  logic shift_mode;

  assign shift_mode = test_mode & scan_en;

  kerava_pfe dut (.*);

  int errors = 0;
  int switches = 0;
  int refusals = 0;
  int phases = 0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real longest_switch = 0.0;
  real longest_phase = 0.0;
  bit check_fills;
  bit ports_ignored = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t %s", $realtime, text);
  endtask

  // source clocks with random phase
  real mclk_phase;
  real lclk_phase;
  bit mclk_running = 1'b0;
  bit mclk_stop_level = 1'b0;
  real lclk_stretch = 0.0;

  // mclk is low until it first runs, and the memory pll stops it at either level and restarts it at a random phase
  initial begin
    mclk_phase = real'($urandom_range(0, int'(MCLK_PERIOD * 1000.0) - 1)) / 1000.0;
    lclk_phase = real'($urandom_range(0, 999)) / 1000.0;
    #(mclk_phase);
    forever begin
      #(MCLK_PERIOD / 2.0);
      if (mclk_running || mclk != mclk_stop_level) begin
        mclk = ~mclk;
      end else begin
        wait (mclk_running);
        #(real'($urandom_range(0, 713)) / 1000.0);
        mclk = ~mclk;
      end
    end
  end

  // a stretched phase moves lclk against mclk
  initial begin
    #(lclk_phase);
    forever begin
      real half;
      half = LCLK_PERIOD / 2.0 + lclk_stretch;
      lclk_stretch = 0.0;
      #(half);
      lclk = ~lclk;
    end
  end

  real mclk_rise = 0.0;
  real lclk_rise = 0.0;

  always @(posedge mclk) mclk_rise = $realtime;
  always @(posedge lclk) lclk_rise = $realtime;

  initial begin
    forever #(TCLK_PERIOD / 2.0) tclk = ~tclk;
  end

  // phase widths at the switch output
  real last_edge = 0.0;
  bit measuring = 1'b0;

  always @(`CORE_CLOCK) begin
    real width;
    width = $realtime - last_edge;
    if (measuring) begin
      phases++;
      if (`CORE_CLOCK == 1'b0) begin
        if (width < shortest_high) shortest_high = width;
        if (width < SHORTEST_PHASE - 0.0005) fail($sformatf("high phase of %0.3f ns", width));
      end else begin
        if (width < shortest_low) shortest_low = width;
        if (width < SHORTEST_PHASE - 0.0005) fail($sformatf("low phase of %0.3f ns", width));
      end
      if (rst_n && !shift_mode && width > longest_phase) longest_phase = width;
    end
    last_edge = $realtime;
  end

  // core clock stops
  initial begin
    forever begin
      #0.1;
      if (measuring && rst_n && !shift_mode && $realtime - last_edge > STOP_LIMIT) begin
        fail($sformatf("core clock stopped for more than %0.2f ns", STOP_LIMIT));
        #20;
        finish_test();
      end
    end
  end

  // mclk stopped
  always @(posedge clksw_sel) begin
    if (!mclk_running) fail("clksw_sel rose while MCLK was stopped");
  end

  always @(posedge clksw_busy) begin
    if (!mclk_running) fail("a switch started while MCLK was stopped");
  end

`ifdef SWITCH_STATUS
  // the switch's side status is read by the core without a synchronizer, so it must never move near a core edge
  real status_change = -100.0;
  real core_rise = -100.0;

  // the sequencer is held in reset while rst_n is low and ignores the status then
  always @(`SWITCH_STATUS) begin
    status_change = $realtime;
    if (measuring && rst_n && status_change - core_rise < 0.1) fail("switch status moved just after a core clock edge");
  end

  always @(posedge `CORE_CLOCK) begin
    core_rise = $realtime;
    if (measuring && rst_n && core_rise - status_change < 0.1) fail("switch status moved just before a core clock edge");
  end
`endif

  // the control ports hold their reset values from two lclk periods after rst_n falls until the core reset is released
  // at the second core edge after rst_n rises, and the flops hold them after that edge
  int reset_port_checks = 0;
  int reset_port_misses = 0;

  function automatic string reset_port_errors();
    string wrong;
    wrong = "";
    if (req_ready !== 1'b0) wrong = {wrong, " req_ready"};
    if (rdreq_valid !== 1'b0) wrong = {wrong, " rdreq_valid"};
    if (stg_valid !== 1'b0) wrong = {wrong, " stg_valid"};
    if (fill_valid !== 1'b0) wrong = {wrong, " fill_valid"};
    if (rdat_credit !== '0) wrong = {wrong, " rdat_credit"};
    if (clksw_busy !== 1'b0) wrong = {wrong, " clksw_busy"};
    if (rdat_flush !== 1'b1) wrong = {wrong, " rdat_flush"};
    if (clksw_sel !== 1'b0) wrong = {wrong, " clksw_sel"};
    return wrong;
  endfunction

  int core_rises = 0;
  int rises_at_release = 0;

  real core_rise_time = -1.0;

  // a core edge at the time of the rise counts as the first after it, in whichever order the two are seen
  always @(posedge `CORE_CLOCK) begin
    core_rises++;
    core_rise_time = $realtime;
  end

  always @(posedge rst_n) rises_at_release = core_rise_time == $realtime ? core_rises - 1 : core_rises;

  task automatic watch_reset(input real fell);
    string wrong;
    bit missed;
    missed = 1'b0;
    #(2.0 * LCLK_PERIOD - 0.001 - ($realtime - fell));
    while (!rst_n) begin
      wrong = reset_port_errors();
      if (wrong != "" && !missed) begin
        fail($sformatf("%0.3f ns after rst_n fell, not at reset values:%s", $realtime - fell, wrong));
        missed = 1'b1;
      end
      #0.05;
    end
    while (core_rises < rises_at_release + 2) begin
      wrong = reset_port_errors();
      if (wrong != "" && !missed) begin
        fail($sformatf("%0d core edges after rst_n rose, not at reset values:%s", core_rises - rises_at_release, wrong));
        missed = 1'b1;
      end
      #0.02;
    end
    wrong = reset_port_errors();
    if (wrong != "" && !missed) begin
      fail($sformatf("after the core reset's release, not at reset values:%s", wrong));
      missed = 1'b1;
    end
    reset_port_checks++;
    if (missed) reset_port_misses++;
  endtask

  // rst_n falls 1 ps into power-up, so that the four-state cell models of a netlist see the edge that clears the
  // reset synchronizers
  initial begin
    #0.001;
    rst_n = 1'b0;
  end

  always @(negedge rst_n) watch_reset($realtime);

  // page contents
  function automatic logic [7:0] literal_byte(input logic [45:0] caddr, input int index);
    return 8'((caddr * 37) + (index * 11) + (index >> 8));
  endfunction

  function automatic logic [7:0] compressed_byte(input logic [45:0] caddr, input int offset);
    if (offset == 0) return 8'hf0;
    if (offset <= 16) return 8'hff;
    if (offset == 17) return 8'h01;
    if (offset < PAGE_LEN) return literal_byte(caddr, offset - 18);
    return 8'h00;
  endfunction

  // request sender, ready latency 2
  logic req_ready_seen = 1'b0;
  bit send_pending = 1'b0;
  logic [127:0] send_packet;
  real packet_taken = 0.0;
  bit packet_sent = 1'b0;

  always @(posedge `CORE_CLOCK) begin
    bit allowed;
    allowed = req_ready_seen;
    req_ready_seen <= req_ready;
    if (req_valid) begin
      packet_taken = $realtime;
      packet_sent = 1'b1;
    end
    if (send_pending && allowed) begin
      req_valid <= 1'b1;
      req_data <= send_packet;
      send_pending = 1'b0;
    end else begin
      req_valid <= 1'b0;
    end
  end

  bit sender_taken = 1'b0;

  task automatic send(input logic [127:0] packet);
    wait (!sender_taken);
    sender_taken = 1'b1;
    send_packet = packet;
    send_pending = 1'b1;
    packet_sent = 1'b0;
    wait (packet_sent);
    sender_taken = 1'b0;
  endtask

  function automatic logic [127:0] clock_packet(input bit select_mclk);
    return {1'b1, 87'd0, 8'h00, 31'd0, select_mclk};
  endfunction

  int pages_sent = 0;
  logic [45:0] page_caddr [int];
  int lines_seen [int];

  logic [45:0] demand_caddr [int];
  int demand_line [int];

  task automatic send_demand(input int page);
    logic [45:0] caddr;
    logic [39:0] frame;
    int line;
    caddr = 46'h100 + 46'(page) * 46'h80;
    frame = 40'h5000 + 40'(page);
    line = $urandom_range(0, 63);
    page_caddr[int'(frame)] = caddr;
    lines_seen[int'(frame)] = 0;
    demand_caddr[page] = caddr;
    demand_line[page] = line;
    send({1'b0, 12'(page), 6'(line), caddr, 13'(PAGE_LEN), frame, 10'd0});
    pages_sent++;
  endtask

  // read requests and read data
  typedef struct {
    logic [45:0] addr;
    logic [9:0] tag;
    longint due;
  } read_t;

  read_t reads [LANES][$];
  int credits [LANES];
  longint cycle = 0;
  logic [1:0] rdreq_ready_seen = 2'b00;
  int rdreq_count = 0;

  always @(posedge `CORE_CLOCK) begin
    bit sent;
    cycle++;
    if (rdreq_valid && !rdreq_ready_seen[1] && !ports_ignored) fail("rdreq_valid without ready two cycles before");
    rdreq_ready_seen <= {rdreq_ready_seen[0], rdreq_ready};
    rdreq_ready <= $urandom_range(0, 7) != 0;
    if (rdreq_valid && !ports_ignored) begin
      read_t item;
      item.addr = rdreq_addr;
      item.tag = rdreq_tag;
      item.due = cycle + longint'($urandom_range(12, 40));
      reads[rdreq_tag[9:7]].push_back(item);
      rdreq_count++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (rdat_flush) credits[lane] = 0;
      else if (rdat_credit[lane] && !ports_ignored) credits[lane]++;
      if (credits[lane] > 2) fail($sformatf("lane %0d holds %0d credits", lane, credits[lane]));
    end
    if (rdat_flush) begin
      for (int lane = 0; lane < LANES; lane++) reads[lane].delete();
    end
    sent = 1'b0;
    if (!clksw_busy) begin
      for (int step = 0; step < LANES && !sent; step++) begin
        int lane;
        lane = (int'(cycle) + step) % LANES;
        if (reads[lane].size() != 0 && credits[lane] > 0 && reads[lane][0].due <= cycle) begin
          read_t item;
          logic [45:0] caddr;
          int beat;
          item = reads[lane].pop_front();
          beat = int'(item.tag[6:0]);
          caddr = item.addr - 46'(beat);
          for (int index = 0; index < 64; index++) begin
            rdat_data[8 * index +: 8] <= compressed_byte(caddr, 64 * beat + index);
          end
          rdat_tag <= item.tag;
          credits[lane]--;
          sent = 1'b1;
        end
      end
    end
    rdat_valid <= sent;
  end

  // staging receiver
  logic [1:0] stg_ready_seen = 2'b00;
  int staged = 0;

  always @(posedge `CORE_CLOCK) begin
    if (stg_valid && !ports_ignored) begin
      int frame;
      int line;
      frame = int'(stg_addr[45:6]);
      line = int'(stg_addr[5:0]);
      if (!stg_ready_seen[1]) fail("stg_valid without ready two cycles before");
      if (!page_caddr.exists(frame)) begin
        fail($sformatf("staging write to unknown frame %0h", frame));
      end else begin
        for (int index = 0; index < 64; index++) begin
          if (stg_data[8 * index +: 8] !== literal_byte(page_caddr[frame], 64 * line + index)) begin
            fail($sformatf("frame %0h line %0d byte %0d wrong", frame, line, index));
            break;
          end
        end
        if (line != lines_seen[frame]) fail($sformatf("frame %0h line %0d out of order", frame, line));
        if (stg_last != (line == 63)) fail("stg_last wrong");
        lines_seen[frame] = line + 1;
      end
      staged++;
    end
    stg_ready_seen <= {stg_ready_seen[0], stg_ready};
    stg_ready <= $urandom_range(0, 5) != 0;
  end

  // fill receiver
  int fills = 0;
  logic [1:0] fill_ready_seen = 2'b00;

  always @(posedge `CORE_CLOCK) begin
    if (fill_valid && !ports_ignored) begin
      if (!fill_ready_seen[1]) fail("fill_valid without ready two cycles before");
      if (fill_tag != 12'(fills)) fail($sformatf("fill tag %0d, expected %0d", fill_tag, fills));
      if (fill_status != 4'd0) fail($sformatf("fill status %0d", fill_status));
      if (demand_caddr.exists(fills)) begin
        for (int index = 0; index < 64; index++) begin
          if (fill_data[8 * index +: 8] !== literal_byte(demand_caddr[fills], 64 * demand_line[fills] + index)) begin
            fail($sformatf("fill %0d byte %0d wrong", fills, index));
            break;
          end
        end
      end
      fills++;
    end
    fill_ready_seen <= {fill_ready_seen[0], fill_ready};
    fill_ready <= $urandom_range(0, 3) != 0;
  end

  // nothing starts while busy is high
  always @(posedge `CORE_CLOCK) begin
    if (rst_n && clksw_busy && !ports_ignored) begin
      if (rdreq_valid) fail("rdreq_valid while clksw_busy");
      if (stg_valid) fail("stg_valid while clksw_busy");
      if (fill_valid) fail("fill_valid while clksw_busy");
      if (rdat_credit != '0) fail("rdat_credit while clksw_busy");
      if (req_ready) fail("req_ready while clksw_busy");
    end
  end

  // switch time and old-clock cycles
  real busy_rise = 0.0;
  int edges_while_busy = 0;

  always @(posedge `CORE_CLOCK) begin
    if (clksw_busy) edges_while_busy++;
  end

  always @(posedge clksw_busy) begin
    busy_rise = $realtime;
    edges_while_busy = 0;
  end

  task automatic time_switch(input bit select_mclk, input real taken);
    real elapsed;
    if (busy_rise - taken > (select_mclk ? LCLK_PERIOD : MCLK_PERIOD) + 0.01) fail("clksw_busy rose late");
    while (clksw_busy && $realtime - taken < 2.0 * SWITCH_LIMIT * LCLK_PERIOD) @(negedge clksw_busy or posedge lclk);
    if (clksw_busy) begin
      fail("switch did not end");
      return;
    end
    elapsed = ($realtime - taken) / LCLK_PERIOD;
    if (elapsed > longest_switch) longest_switch = elapsed;
    if (elapsed > SWITCH_LIMIT) fail($sformatf("switch took %0.2f LCLK cycles", elapsed));
    if (edges_while_busy < 4) fail($sformatf("only %0d core edges while busy", edges_while_busy));
    if (clksw_sel != select_mclk) fail("clksw_sel did not follow the switch");
    switches++;
  endtask

  task automatic request_switch(input bit select_mclk);
    bit expected;
    bit old_select;
    real taken;
    old_select = clksw_sel;
    expected = (select_mclk != old_select) && (mpll_locked || !select_mclk);
    send(clock_packet(select_mclk));
    taken = packet_taken;
    for (int count = 0; count < 6 && !clksw_busy; count++) @(posedge `CORE_CLOCK);
    if (!expected) begin
      if (clksw_busy) fail("a switch started that should have been refused");
      if (clksw_sel != old_select) fail("clksw_sel moved on a refused switch");
      if (select_mclk && !mpll_locked) refusals++;
      return;
    end
    if (!clksw_busy) begin
      fail("no switch after CLOCK_SELECT");
      return;
    end
    time_switch(select_mclk, taken);
  endtask

  // lock race
  int race_step = 0;
  int race_started = 0;
  int race_refused = 0;
  int mclk_stops = 0;
  real latest_start = -100.0;
  real earliest_refusal = 100.0;
  logic [16:0] offsets_tried = '0;

  // the memory pll lowers mpll_locked, waits 8 lclk cycles and stops mclk if clksw_sel and
  // clksw_busy are low. otherwise it keeps mclk running, lets the switch end and asks for lclk,
  // and stops mclk after that switch, so that every step ends with mclk stopped
  task automatic pll_race(input real offset);
    logic [127:0] mclk_packet;
    bit lowered;
    real fall_time;
    real taken;
    real actual;
    bit started;
    mclk_packet = clock_packet(1'b1);
    lowered = 1'b0;
    started = 1'b0;
    if (clksw_sel) request_switch(1'b0);
    repeat ($urandom_range(2, 12)) @(posedge `CORE_CLOCK);
    #(real'($urandom_range(0, 999)) / 1000.0);

    fork
      begin
        if (offset >= 1.0) begin
          wait (lowered);
          #((offset - 1.0) * LCLK_PERIOD);
        end
        send(mclk_packet);
        taken = packet_taken;
        for (int count = 0; count < 6 && !clksw_busy; count++) @(posedge `CORE_CLOCK);
        started = clksw_busy;
        if (started) time_switch(1'b1, taken);
        else if (clksw_sel) fail("clksw_sel moved on a refused switch");
      end

      begin
        // the packet is taken one lclk cycle after the sender drives it, so the fall can be placed after it
        if (offset < 1.0) begin
          wait (send_pending && send_packet == mclk_packet);
          wait (!send_pending);
          #((1.0 - offset) * LCLK_PERIOD);
        end
        mpll_locked = 1'b0;
        fall_time = $realtime;
        lowered = 1'b1;
        #(SWITCH_LIMIT * LCLK_PERIOD);
        if (clksw_sel || clksw_busy) begin
          while (clksw_busy) @(negedge clksw_busy or posedge lclk);
          if (clksw_sel) request_switch(1'b0);
        end
        if (!clksw_sel && !clksw_busy) begin
          mclk_running = 1'b0;
          mclk_stops++;
        end else begin
          fail("MCLK could not be stopped");
        end
      end
    join

    actual = (taken - fall_time) / LCLK_PERIOD;
    if (actual >= -4.0 && actual < 13.0) offsets_tried[int'($floor(actual)) + 4] = 1'b1;
    if (started) begin
      race_started++;
      if (actual > latest_start) latest_start = actual;
      // a packet decoded up to three cycles after the fall may still see the synchronized lock high
      if (actual >= 3.0) fail($sformatf("switch toward MCLK started %0.2f cycles after mpll_locked fell", actual));
    end else begin
      race_refused++;
      if (actual < earliest_refusal) earliest_refusal = actual;
      if (actual <= -2.0) fail($sformatf("switch toward MCLK refused %0.2f cycles before mpll_locked fell", -actual));
    end

    repeat ($urandom_range(2, 10)) @(posedge lclk);
    mclk_running = 1'b1;
    repeat (10) @(posedge lclk);
    mpll_locked = 1'b1;
    repeat (4) @(posedge `CORE_CLOCK);
    race_step++;
  endtask

  task automatic next_race();
    pll_race(-4.0 + 16.0 * real'(race_step) / real'(RACE_STEPS - 1) + real'($urandom_range(0, 249)) / 1000.0);
  endtask

  // test mode
  real test_mode_switch = 0.0;
  int test_mode_refusals = 0;
  int shift_checks = 0;

  // waits for eight core periods in a row of the given length and gives the edge that began them
  task automatic await_core_period(input real period, input real timeout, output real run_start);
    real begin_time;
    real previous;
    int run;
    begin_time = $realtime;
    previous = -1.0;
    run = 0;
    run_start = -1.0;
    while (run < 8 && $realtime - begin_time < timeout) begin
      @(posedge `CORE_CLOCK);
      if (previous >= 0.0 && $realtime - previous > period - 0.01 && $realtime - previous < period + 0.01) begin
        if (run == 0) run_start = previous;
        run++;
      end else begin
        run = 0;
      end
      previous = $realtime;
    end
    if (run < 8) run_start = -1.0;
  endtask

  task automatic raise_test_mode();
    real raised;
    real run_start;
    if (!clksw_sel) request_switch(1'b1);
    repeat ($urandom_range(3, 20)) @(posedge `CORE_CLOCK);
    #(real'($urandom_range(0, 999)) / 1000.0);
    test_mode = 1'b1;
    raised = $realtime;
    await_core_period(LCLK_PERIOD, 40.0, run_start);
    if (run_start < 0.0) begin
      fail("core clock did not turn to LCLK under test_mode");
    end else begin
      if ((run_start - raised) / LCLK_PERIOD > test_mode_switch) test_mode_switch = (run_start - raised) / LCLK_PERIOD;
      if (run_start - raised > SWITCH_LIMIT * LCLK_PERIOD) fail("core clock took too long to turn to LCLK under test_mode");
    end
  endtask

  // scan_en moves with tclk and lclk both low, as on a tester, so that the test clock mux makes no short phase
  task automatic set_scan_enable(input bit value);
    @(negedge tclk);
    @(negedge lclk);
    #0.1;
    scan_en = value;
  endtask

  task automatic test_mode_capture();
    real taken;
    real run_start;
    bit busy_seen;
    bit select_seen;
    raise_test_mode();

    // a write toward lclk is tried as well, because a switch that reports mclk in use would ignore the first
    busy_seen = 1'b0;
    select_seen = 1'b0;
    for (int value = 1; value >= 0; value--) begin
      send(clock_packet(value[0]));
      taken = packet_taken;
      while ($realtime - taken < SWITCH_LIMIT * LCLK_PERIOD) begin
        @(posedge `CORE_CLOCK);
        busy_seen |= clksw_busy;
        select_seen |= clksw_sel;
      end
      await_core_period(LCLK_PERIOD, 20.0, run_start);
      if (run_start < 0.0) fail("core clock left LCLK after CLOCK_SELECT under test_mode");
      test_mode_refusals++;
    end
    if (busy_seen) fail("CLOCK_SELECT started a switch under test_mode");
    if (select_seen) fail("clksw_sel was 1 while test_mode selected LCLK");

    repeat ($urandom_range(3, 20)) @(posedge `CORE_CLOCK);
    #(real'($urandom_range(0, 999)) / 1000.0);
    test_mode = 1'b0;
    repeat (2) @(posedge lclk);
    await_core_period(clksw_sel ? MCLK_PERIOD : LCLK_PERIOD, 40.0, run_start);
    if (run_start < 0.0) fail("core clock does not match clksw_sel after test_mode fell");
    request_switch(!clksw_sel);
    request_switch(!clksw_sel);
  endtask

  task automatic test_mode_shift();
    real run_start;
    raise_test_mode();

    // scan shift loads the scanned flops of a netlist, so the port monitors rest and the engine is reset after it
    ports_ignored = 1'b1;
    set_scan_enable(1'b1);
    await_core_period(TCLK_PERIOD, 120.0, run_start);
    if (run_start < 0.0) fail("core clock is not TCLK in scan shift");
    else shift_checks++;
    set_scan_enable(1'b0);
    await_core_period(LCLK_PERIOD, 20.0, run_start);
    if (run_start < 0.0) fail("core clock did not return to LCLK after scan shift");

    rst_n = 1'b0;
    repeat (4) @(posedge lclk);
    ports_ignored = 1'b0;
    repeat (4) @(posedge lclk);
    rst_n = 1'b1;
    test_mode = 1'b0;
    repeat (30) @(posedge `CORE_CLOCK);
    if (clksw_sel) fail("clksw_sel is 1 after reset");
    request_switch(1'b1);
    request_switch(1'b0);
  endtask

  // reset while the core runs on mclk, at every pair of mclk and lclk phase steps
  localparam int RESET_STEPS = 15;
  int resets = 0;
  int short_resets = 0;
  int stopped_resets = 0;
  real reset_to_lclk = 0.0;
  logic [RESET_STEPS-1:0] reset_pairs [RESET_STEPS] = '{default: '0};

  // waits for lclk at the core in reset and releases rst_n at a random time after it
  task automatic check_lclk_in_reset(input real fell, input string when);
    real run_start;
    await_core_period(LCLK_PERIOD, 30.0, run_start);
    if (run_start < 0.0) begin
      fail($sformatf("core clock not on LCLK in reset %s", when));
    end else if ((run_start - fell) / LCLK_PERIOD > reset_to_lclk) begin
      reset_to_lclk = (run_start - fell) / LCLK_PERIOD;
    end
    #(real'($urandom_range(0, 999)) / 1000.0);
    rst_n = 1'b1;
    repeat (30) @(posedge `CORE_CLOCK);
    if (clksw_sel) fail("clksw_sel is 1 after reset");
  endtask

  task automatic reset_on_mclk(input int mclk_step, input int lclk_step);
    real fall;
    real stretch;
    int errors_before;
    if (!clksw_sel) request_switch(1'b1);
    repeat ($urandom_range(4, 12)) @(posedge `CORE_CLOCK);

    // rst_n falls at the mclk step five mclk periods on, and one lclk phase is stretched to put it at the lclk step
    @(posedge mclk);
    fall = $realtime + (5.0 + (real'(mclk_step) + 0.5) / real'(RESET_STEPS)) * MCLK_PERIOD;
    stretch = fall - lclk_rise - (real'(lclk_step) + 0.5) / real'(RESET_STEPS) * LCLK_PERIOD;
    lclk_stretch = stretch - $floor(stretch / LCLK_PERIOD) * LCLK_PERIOD;
    #(fall - $realtime);
    reset_pairs[int'($floor((fall - mclk_rise) / MCLK_PERIOD * RESET_STEPS)) % RESET_STEPS]
      [int'($floor((fall - lclk_rise) / LCLK_PERIOD * RESET_STEPS)) % RESET_STEPS] = 1'b1;
    errors_before = errors;
    rst_n = 1'b0;
    check_lclk_in_reset(fall, "from MCLK");
    if (errors != errors_before) begin
      short_resets++;
      $display("INFO reset at MCLK step %0d LCLK step %0d (rst_n fell at %0.3f ns) failed", mclk_step, lclk_step, fall);
    end
    resets++;
  endtask

  // the memory pll's sequence ahead of a stop, then rst_n at the lclk step
  task automatic reset_with_mclk_stopped(input bit level, input int lclk_step);
    real fall;
    if (clksw_sel) request_switch(1'b0);
    mpll_locked = 1'b0;
    repeat (8) @(posedge lclk);
    mclk_stop_level = level;
    mclk_running = 1'b0;
    wait (mclk == level);
    #(2.0 * MCLK_PERIOD);
    @(posedge lclk);
    #((real'(lclk_step) + 0.5) / real'(RESET_STEPS) * LCLK_PERIOD);
    fall = $realtime;
    rst_n = 1'b0;
    check_lclk_in_reset(fall, $sformatf("with MCLK stopped at %0d", level));
    if (mclk != level) fail("MCLK moved while stopped");
    mclk_running = 1'b1;
    mclk_stop_level = 1'b0;
    repeat (10) @(posedge lclk);
    mpll_locked = 1'b1;
    repeat (4) @(posedge `CORE_CLOCK);
    stopped_resets++;
  endtask

`ifdef MCLK_SIDE_STATE
  // a power-up state with the mclk side on and mclk low, which only the clear after four lclk cycles of reset ends
  initial begin
    if (!$test$plusargs("mclk_side_off")) `MCLK_SIDE_STATE = `MCLK_SIDE_ON;
  end
`endif

  // rst_n for the shortest pulse at a point of a switch in either direction
  localparam int SWITCH_RESET_STEPS = 33;
  int switch_resets = 0;

  task automatic reset_in_switch(input bit select_mclk, input int step);
    real offset;
    real taken;
    if (clksw_sel == select_mclk) request_switch(!select_mclk);
    repeat ($urandom_range(4, 12)) @(posedge `CORE_CLOCK);
    offset = 8.0 * LCLK_PERIOD * (real'(step) + real'($urandom_range(0, 999)) / 1000.0) / real'(SWITCH_RESET_STEPS);
    send(clock_packet(select_mclk));
    taken = packet_taken;
    #(taken + offset - $realtime);
    rst_n = 1'b0;
    #(2.0 * LCLK_PERIOD);
    rst_n = 1'b1;
    repeat (30) @(posedge `CORE_CLOCK);
    if (clksw_busy) fail($sformatf("clksw_busy high after a reset %0.3f ns into a switch", offset));
    if (clksw_sel) fail($sformatf("clksw_sel is 1 after a reset %0.3f ns into a switch", offset));
    switch_resets++;
  endtask

  // rst_n for two lclk periods at a point of the eight lclk cycles after test_mode rises with the engine idle on mclk;
  // test_mode stays high until the core reset has been released
  localparam int TEST_MODE_RESET_STEPS = 65;
  int test_mode_resets = 0;

  task automatic reset_after_test_mode(input int step);
    real offset;
    if (!clksw_sel) request_switch(1'b1);
    repeat ($urandom_range(4, 12)) @(posedge `CORE_CLOCK);
    #(real'($urandom_range(0, 999)) / 1000.0);
    test_mode = 1'b1;
    offset = SWITCH_LIMIT * LCLK_PERIOD * (real'(step) + real'($urandom_range(0, 999)) / 1000.0)
      / real'(TEST_MODE_RESET_STEPS);
    #(offset);
    rst_n = 1'b0;
    #(2.0 * LCLK_PERIOD);
    rst_n = 1'b1;
    repeat (30) @(posedge `CORE_CLOCK);
    if (clksw_sel) fail($sformatf("clksw_sel is 1 after a reset %0.3f ns after test_mode rose", offset));
    test_mode = 1'b0;
    repeat (30) @(posedge `CORE_CLOCK);
    test_mode_resets++;
  endtask

  // +power_up_test_mode: test_mode is high from power-up and mclk never runs, so that the core clock is still until
  // the mclk side's power-up state has been cleared; the run ends once the core reset has been released
  bit power_up_test_mode;

  initial begin
    power_up_test_mode = $test$plusargs("power_up_test_mode");
    if (power_up_test_mode) test_mode = 1'b1;
  end

  task automatic finish_power_up();
    real run_start;
    wait (reset_port_checks == 1);
    await_core_period(LCLK_PERIOD, 20.0, run_start);
    if (run_start < 0.0) fail("core clock not on LCLK after reset with test_mode high");
    if (clksw_sel) fail("clksw_sel is 1 after reset with test_mode high");
    $display("FIGURE power_up_test_mode 1");
    $display("FIGURE reset_port_checks %0d", reset_port_checks);
    $display("FIGURE reset_port_misses %0d of %0d", reset_port_misses, reset_port_checks);
    if (errors == 0) begin
      $display("CLOCK SWITCH PASS");
      $finish;
    end else begin
      $display("CLOCK SWITCH FAIL %0d errors", errors);
      $fatal(1, "clock switch test failed");
    end
  endtask

  // stimulus
  int switch_target;
  int page_target;

  initial begin
    if (!$value$plusargs("switches=%d", switch_target)) switch_target = 200;
    if (!$value$plusargs("pages=%d", page_target)) page_target = 48;
    check_fills = !$test$plusargs("nofills");

    begin
      real run_start;
      await_core_period(LCLK_PERIOD, 15.0, run_start);
      if (run_start < 0.0) fail("core clock not on LCLK in reset before MCLK first ran");
    end
    if (power_up_test_mode) begin
      #10;
      rst_n = 1'b1;
      finish_power_up();
    end
    mclk_running = 1'b1;
    #10;
    rst_n = 1'b1;
    repeat (20) @(posedge `CORE_CLOCK);
    measuring = 1'b1;

    fork
      begin
        for (int page = 0; page < page_target; page++) begin
          repeat ($urandom_range(20, 120)) @(posedge `CORE_CLOCK);
          send_demand(page);
        end
      end
    join_none

    for (int index = 0; index < switch_target; index++) begin
      if (index % 3 == 0 && race_step < RACE_STEPS) next_race();
      if (index == switch_target / 2) test_mode_capture();
      repeat ($urandom_range(3, 60)) @(posedge `CORE_CLOCK);
      #($urandom_range(0, 999) / 1000.0);
      if (clksw_sel == 1'b0 && $urandom_range(0, 5) == 0) begin
        mpll_locked = 1'b0;
        repeat (4) @(posedge `CORE_CLOCK);
        request_switch(1'b1);
        mpll_locked = 1'b1;
        repeat (4) @(posedge `CORE_CLOCK);
      end
      if ($urandom_range(0, 7) == 0) begin
        request_switch(clksw_sel);
      end
      request_switch(!clksw_sel);
    end
    while (race_step < RACE_STEPS) next_race();

    wait (pages_sent == page_target);
    for (int count = 0; count < 30000 && !(staged == 64 * page_target && (!check_fills || fills == page_target)); count++) begin
      @(posedge lclk);
    end
    repeat (50) @(posedge `CORE_CLOCK);
    for (int mclk_step = 0; mclk_step < RESET_STEPS; mclk_step++) begin
      for (int lclk_step = 0; lclk_step < RESET_STEPS; lclk_step++) reset_on_mclk(mclk_step, lclk_step);
    end
    for (int lclk_step = 0; lclk_step < RESET_STEPS; lclk_step++) begin
      reset_with_mclk_stopped(1'b0, lclk_step);
      reset_with_mclk_stopped(1'b1, lclk_step);
    end
    for (int step = 0; step < SWITCH_RESET_STEPS; step++) begin
      reset_in_switch(1'b1, step);
      reset_in_switch(1'b0, step);
    end
    for (int step = 0; step < TEST_MODE_RESET_STEPS; step++) reset_after_test_mode(step);
    test_mode_shift();
    finish_test();
  end

  initial begin
    #200000;
    fail("watchdog");
    finish_test();
  end

  task automatic finish_test();
    if (staged != 64 * page_target) fail($sformatf("%0d staging lines of %0d", staged, 64 * page_target));
    if (check_fills && fills != page_target) fail($sformatf("%0d fills of %0d", fills, page_target));
    if (refusals == 0) fail("no switch toward MCLK was tried with mpll_locked low");
    if (offsets_tried != '1) fail($sformatf("lock race offsets tried %b", offsets_tried));
    if (mclk_stops < RACE_STEPS) fail($sformatf("MCLK stopped %0d times in %0d race steps", mclk_stops, RACE_STEPS));
    if (test_mode_refusals == 0) fail("no CLOCK_SELECT was tried under test_mode");
    if (shift_checks == 0) fail("scan shift clock not checked");
    foreach (reset_pairs[step]) begin
      if (reset_pairs[step] !== '1) fail($sformatf("reset at MCLK step %0d tried at LCLK steps %b", step, reset_pairs[step]));
    end
    if (stopped_resets != 2 * RESET_STEPS) fail($sformatf("%0d resets with MCLK stopped", stopped_resets));
    if (switch_resets != 2 * SWITCH_RESET_STEPS) fail($sformatf("%0d resets in a switch", switch_resets));
    if (test_mode_resets != TEST_MODE_RESET_STEPS) fail($sformatf("%0d resets after test_mode rose", test_mode_resets));
    $display("FIGURE mclk_period_ns %0.3f", MCLK_PERIOD);
    $display("FIGURE switches %0d", switches);
    $display("FIGURE refused %0d", refusals);
    $display("FIGURE phases %0d", phases);
    $display("FIGURE shortest_high_ns %0.3f", shortest_high);
    $display("FIGURE shortest_low_ns %0.3f", shortest_low);
    $display("FIGURE longest_switch_lclk_cycles %0.2f", longest_switch);
    $display("FIGURE longest_phase_ns %0.3f", longest_phase);
    $display("FIGURE race_steps %0d", race_step);
    $display("FIGURE race_switches %0d", race_started);
    $display("FIGURE race_refused %0d", race_refused);
    $display("FIGURE race_latest_start_lclk_cycles %0.2f", latest_start);
    $display("FIGURE race_earliest_refusal_lclk_cycles %0.2f", earliest_refusal);
    $display("FIGURE mclk_stops %0d", mclk_stops);
    $display("FIGURE test_mode_switch_lclk_cycles %0.2f", test_mode_switch);
    $display("FIGURE resets_from_mclk %0d", resets);
    $display("FIGURE resets_with_short_phase %0d of %0d", short_resets, resets);
    $display("FIGURE resets_with_mclk_stopped %0d", stopped_resets);
    $display("FIGURE reset_to_lclk_cycles %0.2f", reset_to_lclk);
    $display("FIGURE resets_in_switch %0d", switch_resets);
    $display("FIGURE resets_after_test_mode %0d", test_mode_resets);
    $display("FIGURE reset_port_checks %0d", reset_port_checks);
    $display("FIGURE reset_port_misses %0d of %0d", reset_port_misses, reset_port_checks);
    $display("FIGURE staging_lines %0d", staged);
    if (check_fills) $display("FIGURE fills %0d", fills);
    else $display("fills not checked");
    if (errors == 0) begin
      $display("CLOCK SWITCH PASS");
      $finish;
    end else begin
      $display("CLOCK SWITCH FAIL %0d errors", errors);
      $fatal(1, "clock switch test failed");
    end
  endtask

endmodule
