`timescale 1ns/1ps

module kerava_pfe_tb;
  import pfe_tb_pkg::*;

  logic               mclk;
  logic               lclk;
  logic               tclk;
  logic               rst_n;
  logic               mpll_locked;
  logic               test_mode;
  logic               scan_en;
  logic [15:0]        scan_in;
  logic [15:0]        scan_out;
  logic               clksw_busy;
  logic               clksw_sel;
  logic               req_valid;
  logic               req_ready;
  logic [127:0]       req_data;
  logic               rdreq_valid;
  logic               rdreq_ready;
  logic [45:0]        rdreq_addr;
  logic [9:0]         rdreq_tag;
  logic               rdat_valid;
  logic [511:0]       rdat_data;
  logic [9:0]         rdat_tag;
  logic               rdat_error;
  logic [LANES-1:0]   rdat_credit;
  logic               rdat_flush;
  logic               stg_valid;
  logic               stg_ready;
  logic [511:0]       stg_data;
  logic [45:0]        stg_addr;
  logic               stg_last;
  logic               fill_valid;
  logic               fill_ready;
  logic [511:0]       fill_data;
  logic [11:0]        fill_tag;
  logic [3:0]         fill_status;

  // the bench's core clock follows MCLK edges while clksw_sel shows MCLK, else LCLK edges
  logic mclk_pulse = 1'b0;
  logic lclk_pulse = 1'b0;
  wire core_clock = mclk_pulse | lclk_pulse;

  kerava_pfe dut (
    .rdreq_valid (rdreq_valid),
    .rdreq_ready (rdreq_ready),
    .rdreq_addr  (rdreq_addr),
    .rdreq_tag   (rdreq_tag),
    .rdat_valid  (rdat_valid),
    .rdat_data   (rdat_data),
    .rdat_tag    (rdat_tag),
    .rdat_error  (rdat_error),
    .rdat_credit (rdat_credit),
    .rdat_flush  (rdat_flush),
    .mclk        (mclk),
    .lclk        (lclk),
    .tclk        (tclk),
    .rst_n       (rst_n),
    .mpll_locked (mpll_locked),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .clksw_busy  (clksw_busy),
    .clksw_sel   (clksw_sel),
    .stg_valid   (stg_valid),
    .stg_ready   (stg_ready),
    .stg_data    (stg_data),
    .stg_addr    (stg_addr),
    .stg_last    (stg_last),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .fill_tag    (fill_tag),
    .fill_status (fill_status),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data)
  );

  pfe_tb_dram dram (
    .core_clock  (core_clock),
    .rdreq_valid (rdreq_valid),
    .rdreq_ready (rdreq_ready),
    .rdreq_addr  (rdreq_addr),
    .rdreq_tag   (rdreq_tag),
    .rdat_valid  (rdat_valid),
    .rdat_data   (rdat_data),
    .rdat_tag    (rdat_tag),
    .rdat_error  (rdat_error),
    .rdat_credit (rdat_credit),
    .rdat_flush  (rdat_flush),
    .clksw_busy  (clksw_busy)
  );

  pfe_tb_checker scoreboard (
    .core_clock  (core_clock),
    .stg_valid   (stg_valid),
    .stg_ready   (stg_ready),
    .stg_data    (stg_data),
    .stg_addr    (stg_addr),
    .stg_last    (stg_last),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .fill_tag    (fill_tag),
    .fill_status (fill_status),
    .clksw_busy  (clksw_busy)
  );

  // clocks
  real mclk_period;
  bit mclk_run;
  string test;
  int seed;

  initial begin
    mclk_period = 0.714;
    if (!$value$plusargs("period_ns=%f", mclk_period)) mclk_period = 0.714;
    mclk_run = 1;
    mclk = 1'b0;
    forever begin
      #(mclk_period / 2.0);
      if (mclk_run || mclk) mclk = ~mclk;
    end
  end

  initial begin
    lclk = 1'b0;
    #(0.37);
    forever begin
      lclk = 1'b1;
      #(LCLK_NS / 2.0);
      lclk = 1'b0;
      #(LCLK_NS / 2.0);
    end
  end

  initial begin
    tclk = 1'b0;
    forever #(TCLK_NS / 2.0) tclk = ~tclk;
  end

  always @(posedge mclk) begin
    if (clksw_sel === 1'b1) begin
      mclk_pulse = 1'b1;
      #(0.1);
      mclk_pulse = 1'b0;
    end
  end

  always @(posedge lclk) begin
    if (clksw_sel !== 1'b1) begin
      lclk_pulse = 1'b1;
      #(0.1);
      lclk_pulse = 1'b0;
    end
  end

  // requester and clock-switch monitor
  demand_t demand_log [$];
  bit ready_before;
  bit feeder_done;
  longint first_ready_cycle;
  longint first_send_cycle;
  bit after_release;
  int release_credit_pulses;
  longint release_cycle;
  longint credits_done_cycle;
  int request_gap_pct;
  bit switch_active;
  bit switch_target;
  longint switch_e0;
  realtime switch_e0_time;
  realtime worst_switch_ns;
  int switches_done;
  int switches_with_next;
  bit switch_queued;
  bit queued_target;
  longint quiet_until;
  bit quiet_sel;
  int refused_switches;

  always @(posedge core_clock) begin
    bit send;
    packet_t packet;

    send = 0;
    if (monitor) begin
      if ($isunknown({req_ready, clksw_busy, clksw_sel}))
        fail($sformatf("unknown control output: req_ready %b clksw_busy %b clksw_sel %b", req_ready, clksw_busy, clksw_sel));

      if (after_release && req_ready === 1'b1 && first_ready_cycle < 0) first_ready_cycle = cycle;

      if (ready_before && request_queue.size() > 0 && request_queue[0].earliest <= cycle + 1 && !chance(request_gap_pct)) begin
        packet = request_queue.pop_front();
        send = 1;
        last_progress = cycle;
        if (after_release && first_send_cycle < 0) first_send_cycle = cycle + 1;
        if (packet.demand) begin
          demand_t entry;
          entry.tag = packet.tag;
          entry.page = packet.page;
          entry.line = packet.line;
          entry.accept_cycle = cycle + 1;
          entry.stg_cycle = 0;
          entry.timed = 0;
          accepted.push_back(entry);
          demand_log.push_back(entry);
          demands_accepted++;
          if (pages[packet.page].probe == PROBE_TIMING) probe_log.push_back(entry);
          if (!page_demanded[packet.page]) begin
            page_demanded[packet.page] = 1;
            pages[packet.page].lane_mask = lane_mask;
          end
          if (accepted.size() > max_outstanding) max_outstanding = accepted.size();
          if (accepted.size() > FILL_SLOTS)
            fail($sformatf("demand accepted with %0d demands outstanding, more than the %0d fill slots", accepted.size(), FILL_SLOTS));
        end else begin
          bit [7:0] register;
          bit [31:0] value;
          register = packet.data[39:32];
          value = packet.data[31:0];
          if (register == 8'h01) lane_mask = value[LANES-1:0];
          if (register == 8'h00) begin
            if (switch_active || clksw_busy === 1'b1) begin
              switch_queued = 1;
              queued_target = value[0];
            end else if (value[0] == clksw_sel || (value[0] && mpll_locked !== 1'b1)) begin
              quiet_until = cycle + 24;
              quiet_sel = clksw_sel;
              if (value[0] != clksw_sel) refused_switches++;
            end else begin
              switch_active = 1;
              switch_target = value[0];
              switch_e0 = cycle + 1;
              switch_e0_time = $realtime;
              $display("INFO switch toward %s taken in cycle %0d with %0d beats requested and not yet returned, %0d of them for next pages",
                       value[0] ? "MCLK" : "LCLK", cycle + 1, dram.in_flight(), dram.next_page_in_flight());
              if (dram.next_page_in_flight() > 0) switches_with_next++;
            end
          end
        end
      end

      // busy timing of a switch taken at the pins in cycle e0
      if (switch_active && cycle == switch_e0 + 1 && clksw_busy !== 1'b0)
        fail("clksw_busy high in cycle e0 + 1 of a clock switch");
      if (switch_active && cycle == switch_e0 + 2) begin
        if (clksw_busy !== 1'b1) fail("clksw_busy not high in cycle e0 + 2 of a clock switch");
        if (req_ready !== 1'b0) fail("req_ready not low with clksw_busy");
      end
      if (clksw_busy === 1'b1 && !switch_active && !switch_queued) fail("clksw_busy high with no clock switch requested");
      if (cycle <= quiet_until && (clksw_busy !== 1'b0 || clksw_sel !== quiet_sel))
        fail($sformatf("a CLOCK_SELECT write that should be ignored changed the switch: busy %b sel %b", clksw_busy, clksw_sel));

      ready_before = (req_ready === 1'b1);
    end else begin
      ready_before = 0;
    end

    #(DRIVE_DELAY_NS);
    req_valid = send;
    req_data = send ? packet.data : {rand32(), rand32(), rand32(), rand32()};
  end

  // a switch ends when clksw_busy falls, on the new clock
  always @(negedge clksw_busy) begin
    if (monitor && rst_n === 1'b1 && (switch_active || switch_queued)) begin
      realtime taken;
      #(0.001);
      if (switch_active) begin
        taken = $realtime - switch_e0_time;
        if (taken > 8.0 * LCLK_NS + 0.002) fail($sformatf("clock switch took %0.3f ns from e0, more than 8 LCLK cycles", taken));
        if (taken > worst_switch_ns) worst_switch_ns = taken;
        if (clksw_sel !== switch_target) fail($sformatf("clksw_sel %b after a switch toward %b", clksw_sel, switch_target));
        switches_done++;
        switch_active = 0;
        if (switch_queued) begin
          switch_queued = 0;
          if (queued_target != clksw_sel) begin
            switch_active = 1;
            switch_target = queued_target;
            switch_e0 = -10;
            switch_e0_time = $realtime;
          end
        end
      end else begin
        switch_queued = 0;
      end
    end
  end

  realtime busy_fell_at;

  always @(negedge clksw_busy) busy_fell_at = $realtime;

  always @(posedge clksw_sel or negedge clksw_sel) begin
    #(0.001);
    if (monitor && rst_n === 1'b1 && clksw_busy !== 1'b1 && $realtime - busy_fell_at > 0.002 && !$isunknown(clksw_sel))
      fail("clksw_sel changed while clksw_busy is low");
  end

  // the reset contract, from two LCLK cycles after rst_n falls
  int lclk_in_reset;

  always @(posedge lclk) begin
    if (rst_n === 1'b0) begin
      lclk_in_reset++;
      if (lclk_in_reset >= 3) begin
        if (req_ready !== 1'b0 || rdreq_valid !== 1'b0 || stg_valid !== 1'b0 || fill_valid !== 1'b0 ||
            rdat_credit !== '0 || clksw_busy !== 1'b0 || rdat_flush !== 1'b1 || clksw_sel !== 1'b0)
          fail($sformatf({"reset contract: req_ready %b rdreq_valid %b stg_valid %b fill_valid %b rdat_credit %b ",
                          "clksw_busy %b rdat_flush %b clksw_sel %b"},
                         req_ready, rdreq_valid, stg_valid, fill_valid, rdat_credit, clksw_busy, rdat_flush, clksw_sel));
      end
    end else begin
      lclk_in_reset = 0;
    end
  end

  // cycle count, reset-release checks and watchdog
  always @(posedge core_clock) begin
    #(DRIVE_DELAY_NS);
    cycle++;
    if (monitor && after_release && credits_done_cycle < 0 && credit_pulses - release_credit_pulses >= 2 * LANES) credits_done_cycle = cycle;
    if (monitor && after_release && cycle == release_cycle + 24) begin
      if (first_ready_cycle >= 0 && credits_done_cycle >= 0)
        $display("INFO after rst_n rose: req_ready high in cycle %0d, initial credits granted by cycle %0d",
                 first_ready_cycle - release_cycle, credits_done_cycle - release_cycle);
      if (first_ready_cycle < 0 || first_ready_cycle - release_cycle > 16) fail("req_ready not high within 16 core cycles of rst_n rising");
      if (credits_done_cycle < 0 || credits_done_cycle - release_cycle > 16) fail("initial credits not granted within 16 core cycles of rst_n rising");
      if (credit_pulses - release_credit_pulses != 2 * LANES)
        fail($sformatf("%0d credit pulses after rst_n rose, expected %0d", credit_pulses - release_credit_pulses, 2 * LANES));
    end
    if (monitor && (accepted.size() > 0 || request_queue.size() > 0) && cycle - last_progress > 5000) begin
      fail($sformatf("watchdog: no transfer for 5000 cycles, %0d demands outstanding, %0d packets waiting", accepted.size(), request_queue.size()));
      finish_run();
    end
  end

  initial begin
    #(2.0e5);
    fail("watchdog: run longer than 200 us");
    finish_run();
  end

  // scenario steps

  task automatic run_cycles(int count);
    repeat (count) @(posedge core_clock);
  endtask

  task automatic wait_sent();
    while (request_queue.size() > 0 && request_queue[0].earliest <= cycle) @(posedge core_clock);
  endtask

  task automatic wait_idle(int limit = 20000);
    longint start;
    start = cycle;
    while (request_queue.size() > 0 || accepted.size() > 0 || !dram.idle() || scoreboard.pages_busy() || switch_active) begin
      @(posedge core_clock);
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d packets waiting, %0d demands outstanding", limit, request_queue.size(), accepted.size()));
        finish_run();
      end
    end
    // lanes are freed a few cycles after their last beat and staging write
    run_cycles(60);
  endtask

  task automatic reset_assert();
    $display("INFO reset asserted at %0.3f ns with %0d beats requested and not yet returned, %0d demands outstanding",
             $realtime, dram.in_flight(), accepted.size());
    monitor = 0;
    rst_n = 1'b0;
    after_release = 0;
    clear_scoreboard();
    switch_active = 0;
    switch_queued = 0;
    quiet_until = -1;
    lane_mask = '1;
  endtask

  task automatic reset_release();
    rst_n = 1'b1;
    monitor = 1;
    after_release = 1;
    first_ready_cycle = -1;
    first_send_cycle = -1;
    credits_done_cycle = -1;
    release_cycle = cycle;
    release_credit_pulses = credit_pulses;
    last_progress = cycle;
  endtask

  task automatic switch_clock(bit target);
    queue_config(8'h00, 32'(target), cycle);
    wait_sent();
    run_cycles(4);
    while (switch_active || switch_queued || clksw_busy === 1'b1) @(posedge core_clock);
    run_cycles(2);
  endtask

  // one demand for a new page as soon as a lane takes it, and a few more for lines of the same page
  task automatic feed_pages(int first, int count, int extra_max, longint stop_at = 0);
    for (int i = first; i < first + count; i++) begin
      if (stop_at > 0 && cycle >= stop_at) break;
      queue_demand(i, rand_range(0, 63), cycle);
      for (int e = rand_range(0, extra_max); e > 0; e--) queue_demand(i, rand_range(0, 63), cycle + rand_range(1, 250));
      while (request_queue.size() > 0 && request_queue[0].earliest <= cycle && !(stop_at > 0 && cycle >= stop_at)) @(posedge core_clock);
    end
  endtask

  function automatic int make_pages(int count, style_t style);
    int first;
    first = page_count;
    for (int i = 0; i < count; i++) void'(new_page(style, PAGE_GOOD));
    return first;
  endfunction

  // staging lines per 1000 core cycles between the first and last `margin` lines
  function automatic int lines_per_kcycle(int margin);
    int total;
    longint span;
    total = stg_cycles.size();
    if (total <= 2 * margin + 1) begin
      fail($sformatf("only %0d staging writes, too few to measure past %0d lines of start-up and drain", total, margin));
      return 0;
    end
    span = stg_cycles[total - 1 - margin] - stg_cycles[margin];
    if (span <= 0) return 0;
    return int'((longint'(total - 1 - 2 * margin) * 1000) / span);
  endfunction

  // runs

  task automatic run_workload();
    int first;
    first = make_pages(64, STYLE_MIXED);
    switch_clock(1'b1);
    stg_cycles.delete();
    feed_pages(first, 64, 2);
    wait_idle();
    $display("FIGURE lines_per_kcycle %0d", lines_per_kcycle(512));
    if (stg_times.size() > 1024) begin
      $display("FIGURE steady_start_ns %0d", int'(stg_times[512]));
      $display("FIGURE steady_end_ns %0d", int'(stg_times[stg_times.size() - 513]));
    end
    $display("FIGURE fill_latency_cycles %0d", worst_fill_latency);
    check_head_latency(worst_fill_latency);
    $display("INFO %0d head fills timed for fill latency", timed_fills);
    if (timed_fills == 0) fail("no head demand was timed for fill latency");
    every_lane_freed();
  endtask

  // The figure is measured at the specification's design point of the read latency. Each lane's own rate is
  // taken from one page end to the next on that lane, so it spans whole pages and their changes.
  task automatic run_incompressible();
    int first;
    int rate;
    real figure;
    longint first_end [LANES];
    longint last_end [LANES];
    int ends [LANES];

    first = make_pages(40, STYLE_RANDOM);
    switch_clock(1'b1);
    dram_latency_min = DESIGN_READ_LATENCY;
    dram_latency_max = DESIGN_READ_LATENCY;
    stg_cycles.delete();
    feed_pages(first, 40, 0);
    wait_idle();
    rate = lines_per_kcycle(256);
    figure = real'(rate) * 64.0 / 1000.0 / LANES;
    $display("FIGURE incompressible_bytes_per_cycle_per_lane %0.2f", figure);
    if (figure < LANE_RATE_GOAL - 0.001)
      fail($sformatf("incompressible_bytes_per_cycle_per_lane %0.2f at a read latency of %0d cycles, below the goal of %0.1f",
                     figure, DESIGN_READ_LATENCY, LANE_RATE_GOAL));

    foreach (ends[l]) ends[l] = 0;
    for (int p = first; p < first + 40; p++) begin
      int l;
      l = fetch_lane[p];
      if (l < 0 || page_last_line[p] == 0) continue;
      if (ends[l] == 0 || page_last_line[p] < first_end[l]) first_end[l] = page_last_line[p];
      if (ends[l] == 0 || page_last_line[p] > last_end[l]) last_end[l] = page_last_line[p];
      ends[l]++;
    end
    for (int l = 0; l < LANES; l++) begin
      real lane_rate;
      if (ends[l] < 3) begin
        fail($sformatf("lane %0d decoded only %0d incompressible pages, too few for its own rate", l, ends[l]));
        continue;
      end
      lane_rate = 4096.0 * real'(ends[l] - 1) / real'(last_end[l] - first_end[l]);
      $display("INFO lane %0d: %0d incompressible pages, %0.2f bytes per cycle from its first page end to its last", l, ends[l], lane_rate);
      if (lane_rate < LANE_RATE_GOAL)
        fail($sformatf("lane %0d decodes incompressible pages at %0.2f bytes per cycle, below the goal of %0.1f", l, lane_rate, LANE_RATE_GOAL));
    end
    dram_latency_min = 60;
    dram_latency_max = 60;
  endtask

  task automatic run_readthrough();
    int first;
    first = make_pages(24, STYLE_MIXED);
    for (int p = first; p < first + 24; p++) pages[p].probe = PROBE_READ_THROUGH;
    switch_clock(1'b1);
    stg_cycles.delete();
    probes_active = 1;

    // at most six pages at a time, since req_ready stays low while every lane is busy and the host could not follow
    for (int p = first; p < first + 24; p++) begin
      int in_flight;
      do begin
        @(posedge core_clock);
        in_flight = 0;
        for (int q = first; q < p; q++) if (page_last_line[q] == 0) in_flight++;
      end while (in_flight >= 6);
      queue_demand(p, 0, cycle);
      wait_sent();
    end
    wait_idle();
    probes_active = 0;
    $display("FIGURE readthrough_lines_per_kcycle %0d", lines_per_kcycle(256));
    $display("INFO %0d fills for %0d staging lines", fills_seen, stg_seen);
  endtask

  task automatic run_demand_timing();
    int first;
    int histogram [int];
    first = make_pages(8, STYLE_RANDOM);
    for (int p = first; p < first + 8; p++) pages[p].probe = PROBE_TIMING;
    switch_clock(1'b1);
    probes_active = 1;
    for (int round = 0; round < 2; round++) begin
      for (int p = first + 4 * round; p < first + 4 * round + 4; p++) queue_demand(p, 0, cycle);
      wait_sent();
      wait_idle();
    end
    probes_active = 0;
    foreach (probe_log[i]) begin
      if (probe_log[i].line > 0) begin
        int offset;
        offset = int'(probe_log[i].accept_cycle - line_stg_cycle[probe_log[i].page][probe_log[i].line]);
        if (histogram.exists(offset)) histogram[offset]++;
        else histogram[offset] = 1;
      end
    end
    for (int offset = -16; offset <= 4; offset++)
      $display("INFO demands accepted %0d cycles from their line's staging write: %0d", offset, histogram.exists(offset) ? histogram[offset] : 0);
    for (int offset = -12; offset <= 0; offset++)
      if (!histogram.exists(offset)) fail($sformatf("no demand was accepted %0d cycles from its line's staging write", offset));
  endtask

  task automatic run_multi_demand();
    int first;
    int page_a;
    int page_b;
    int page_c;
    int page_s;
    int slow;

    switch_clock(1'b1);
    dram_random_pick = 0;

    // a line that three slots wait on finishes a cycle or so ahead of the head's line
    first = new_page(STYLE_MIXED, PAGE_GOOD);
    for (int skew = -1; skew <= 3; skew++) begin
      int leading;
      int trailing;
      leading = copy_page(first);
      trailing = copy_page(first);
      if (skew < 0) begin
        queue_demand(trailing, 0, cycle);
        queue_demand(leading, 0, cycle + 1);
      end else begin
        queue_demand(leading, 0, cycle);
        queue_demand(trailing, 0, cycle + 1 + skew);
      end
      wait_sent();
      queue_demand(trailing, 20, cycle);
      repeat (3) queue_demand(leading, 20, cycle);
      wait_idle();
    end
    $display("FIGURE multi_demand_fill_latency_cycles %0d", worst_fill_latency);
    check_head_latency(worst_fill_latency);

    // two slots share line 50 of page B, and the slots before them leave and are reused by replays
    page_b = new_page(STYLE_MIXED, PAGE_GOOD);
    page_a = new_page(STYLE_MIXED, PAGE_GOOD);
    page_c = new_page(STYLE_MIXED, PAGE_GOOD);
    page_s = new_page(STYLE_RANDOM, PAGE_GOOD);
    pages[page_s].extra_latency = 500;
    queue_demand(page_b, 0, cycle);
    wait_sent();
    run_cycles(150);
    for (int line = 60; line <= 62; line++) queue_demand(page_a, line, cycle);
    queue_demand(page_b, 50, cycle);
    for (int line = 0; line < 35; line++) queue_demand(page_c, line, cycle);
    queue_demand(page_s, 63, cycle);
    queue_demand(page_b, 50, cycle);
    for (int line = 1; line <= 30; line++) queue_demand(page_b, line, cycle);
    wait_idle();
    dram_random_pick = 1;
    held_page_demands();
    replays_at_switch();
    next_page_after_start();
    held_page_second_lane();
  endtask

  // One enabled lane. The host reads each line of the current page just after its staging write while the lane
  // holds a next page, so replays of the old page are queued and in the crossbar as the lane switches, and the last
  // demands arrive around the retire.
  task automatic replays_at_switch();
    queue_config(8'h01, 32'h0000_0001, cycle);
    probes_active = 1;
    for (int round = 0; round < 3; round++) begin
      int current;
      int held;
      current = new_page(STYLE_MIXED, PAGE_GOOD);
      held = new_page(STYLE_MIXED, PAGE_GOOD);
      pages[current].probe = PROBE_READ_THROUGH;
      queue_demand(current, 0, cycle);
      queue_demand(held, rand_range(0, 63), cycle);
      queue_demand(held, rand_range(0, 63), cycle + 5);
      wait_sent();
      wait_idle();
      if (fetch_count[held] != 1) fail($sformatf("page %0d, held while the current page was read through, was fetched %0d times", held, fetch_count[held]));
      $display("INFO read-through page %0d with next page %0d: %0d fetches of the read-through page", current, held, fetch_count[current]);
    end
    probes_active = 0;
    queue_config(8'h01, 32'(ALL_LANES), cycle);
    wait_sent();
  endtask

  // One enabled lane. A short page starts in the free lane and a demand for a new page follows 1 to 6 cycles later,
  // so the new page may become the lane's next page only once the lane has started the first. With the long read
  // latency every beat of the first page is requested long before its first beat returns.
  task automatic next_page_after_start();
    queue_config(8'h01, 32'h0000_0001, cycle);
    dram_latency_min = 150;
    dram_latency_max = 150;
    for (int gap = 1; gap <= 6; gap++) begin
      int first;
      int second;
      first = new_page(STYLE_TOKENS, PAGE_GOOD);
      second = new_page(STYLE_TOKENS, PAGE_GOOD);
      queue_demand(first, rand_range(0, 63), cycle);
      queue_demand(second, rand_range(0, 63), cycle + gap);
      queue_demand(first, 63, cycle + gap + 1);
      wait_sent();
      wait_idle();
      if (fetch_count[first] != 1 || fetch_count[second] != 1 || pages[second].lane != 0)
        fail($sformatf("pages %0d and %0d, %0d cycles apart: %0d and %0d fetches, the second on lane %0d",
                       first, second, gap, fetch_count[first], fetch_count[second], pages[second].lane));
    end
    dram_latency_min = 60;
    dram_latency_max = 60;
    queue_config(8'h01, 32'(ALL_LANES), cycle);
    wait_sent();
  endtask

  // Two enabled lanes, both with a page. A demand makes a new page the next page of one of them, and a second demand
  // for it must wait for that lane rather than make it the other lane's next page too.
  task automatic held_page_second_lane();
    int busy [2];
    int held;
    int after;
    queue_config(8'h01, 32'h0000_0003, cycle);
    for (int l = 0; l < 2; l++) busy[l] = new_page(STYLE_RANDOM, PAGE_GOOD);
    held = new_page(STYLE_MIXED, PAGE_GOOD);
    after = new_page(STYLE_MIXED, PAGE_GOOD);
    for (int l = 0; l < 2; l++) queue_demand(busy[l], 63, cycle);
    queue_demand(held, 20, cycle + 30);
    queue_demand(held, 40, cycle + 31);
    queue_demand(after, 5, cycle + 32);
    wait_sent();
    wait_idle();
    if (fetch_count[held] != 1) fail($sformatf("page %0d, demanded twice while held as a next page, was fetched %0d times", held, fetch_count[held]));
    $display("INFO page %0d held as the next page of lane %0d, page %0d after it on lane %0d", held, pages[held].lane, after, pages[after].lane);
    queue_config(8'h01, 32'(ALL_LANES), cycle);
    wait_sent();
  endtask

  // One enabled lane. The demand that makes a page the lane's next page becomes the head of the fill order once the
  // current page's fill leaves, and later demands for the held page, with one for the current page behind them, wait
  // in intake until the lane starts it. The two pages differ, so a line of the current page that takes the held
  // demand's place shows in the data. In the last case the held demand is alone.
  task automatic held_page_demands();
    localparam int HELD_LINES [5] = '{0, 1, 9, 40, 40};
    int late_decided;

    late_decided = 0;
    worst_fill_latency = 0;
    queue_config(8'h01, 32'h0000_0001, cycle);
    foreach (HELD_LINES[v]) begin
      int current;
      int held;
      bit alone;
      bit [11:0] held_tag;
      bit [11:0] later_tag;
      longint current_end;

      alone = v == $size(HELD_LINES) - 1;
      current = new_page(STYLE_MIXED, PAGE_GOOD);
      held = new_page(STYLE_MIXED, PAGE_GOOD);
      queue_demand(current, 63, cycle);
      held_tag = next_tag;
      queue_demand(held, HELD_LINES[v], cycle);
      later_tag = next_tag;
      if (!alone) begin
        queue_demand(held, HELD_LINES[v], cycle + 20);
        queue_demand(held, 0, cycle + 20);
        queue_demand(held, 63, cycle + 21);
        queue_demand(current, 10, cycle + 22);
      end

      // the current page is fetched again for the last demand, so its first end is taken now
      wait_sent();
      while (page_last_line[current] == 0 && accepted.size() > 0) @(posedge core_clock);
      current_end = page_last_line[current];
      wait_idle();

      if (fetch_count[held] != 1) fail($sformatf("page %0d, demanded while held as a next page, was fetched %0d times", held, fetch_count[held]));
      if (pages[held].lane != 0) fail($sformatf("page %0d went to lane %0d, not lane 0 as its next page", held, pages[held].lane));
      if (!alone && accept_cycle_of_tag(later_tag) + 20 < current_end) late_decided++;
      if (!latency_by_tag.exists(held_tag)) begin
        fail($sformatf("the held demand for line %0d of page %0d was not timed at the head of the fill order", HELD_LINES[v], held));
      end else begin
        $display("INFO held demand for line %0d of the next page, %0s: head fill latency %0d cycles",
                 HELD_LINES[v], alone ? "alone" : "with later demands", latency_by_tag[held_tag]);
        check_head_latency(latency_by_tag[held_tag]);
      end
    end
    $display("INFO worst head fill latency with held demands: %0d cycles", worst_fill_latency);
    if (late_decided < $size(HELD_LINES) - 1)
      fail($sformatf("only %0d of %0d later demands for a held page were accepted well before the current page ended",
                     late_decided, $size(HELD_LINES) - 1));
    queue_config(8'h01, 32'(ALL_LANES), cycle);
    wait_sent();
  endtask

  // Once the bench is idle every lane has been freed, so no page is resident. A demand for each lane's last page
  // fetches it again, and these pages, demanded in lane order, take the lanes in that order from lane 0. A lane that
  // was not freed keeps its page, which then gets a replay, or takes one of the pages as its next page.
  task automatic every_lane_freed();
    int probe [LANES];
    int fetches [LANES];
    queue_config(8'h01, 32'(ALL_LANES), cycle);
    wait_sent();
    wait_idle();
    for (int l = 0; l < LANES; l++) begin
      probe[l] = dram.lane_page[l];
      if (probe[l] < 0 || fetch_lane[probe[l]] != l || pages[probe[l]].fault != PAGE_GOOD) probe[l] = new_page(STYLE_RANDOM, PAGE_GOOD);
      fetches[l] = fetch_count[probe[l]];
      queue_demand(probe[l], rand_range(0, 63), cycle);
    end
    wait_sent();
    wait_idle();
    for (int l = 0; l < LANES; l++)
      if (fetch_count[probe[l]] != fetches[l] + 1 || fetch_lane[probe[l]] != l)
        fail($sformatf("page %0d, demanded after the bench went idle, was fetched %0d more times and last on lane %0d, expected once on lane %0d, so a lane was not freed",
                       probe[l], fetch_count[probe[l]] - fetches[l], fetch_lane[probe[l]], l));
  endtask

  task automatic run_errors();
    fault_t kinds [$];
    int bad;
    int good;
    int line;

    kinds = '{PAGE_OFFSET_ZERO, PAGE_OFFSET_FAR, PAGE_OVERRUN, PAGE_TRUNCATED, PAGE_LEFTOVER,
              PAGE_CLEN_ZERO, PAGE_CLEN_BIG, PAGE_READ_ERROR};
    switch_clock(1'b1);

    // two lanes are enabled so that one stays free for the demands that follow. The bad page and the good page
    // after it both take lane 0.
    queue_config(8'h01, 32'h0000_0003, cycle);
    foreach (kinds[k]) begin
      bad = new_page(STYLE_MIXED, kinds[k]);
      good = new_page(STYLE_MIXED, PAGE_GOOD);
      pages[bad].lane_mask = 8'h01;
      pages[good].lane_mask = 8'h01;
      page_demanded[bad] = 1;
      page_demanded[good] = 1;
      line = pages[bad].fault == PAGE_READ_ERROR ? pages[bad].bound_line : pages[bad].error_line;
      if (line > 63) line = 63;
      queue_demand(bad, 63, cycle);
      if (line > 0) queue_demand(bad, line - 1, cycle);
      queue_demand(bad, line, cycle);
      queue_demand(bad, 5, cycle);
      wait_sent();
      while (accepted.size() > 0) @(posedge core_clock);
      queue_demand(bad, line, cycle);
      queue_demand(bad, 0, cycle);
      queue_demand(bad, 63, cycle);
      wait_idle();
      queue_demand(good, 10, cycle);
      queue_demand(good, 40, cycle);
      wait_idle();
    end

    // all lanes, bad pages among good ones
    queue_config(8'h01, 32'h0000_00ff, cycle);
    for (int i = 0; i < 24; i++) begin
      int p;
      p = (i % 3 == 1) ? new_page(STYLE_MIXED, kinds[rand_range(0, kinds.size() - 1)]) : new_page(STYLE_MIXED, PAGE_GOOD);
      queue_demand(p, rand_range(0, 63), cycle);
      queue_demand(p, rand_range(0, 63), cycle + rand_range(0, 400));
      wait_sent();
    end
    wait_idle();
    foreach (kinds[k]) if (!error_fills_by_fault.exists(kinds[k])) fail($sformatf("no fill with error status for a %s page", kinds[k].name()));
    next_page_errors();
    every_lane_freed();
  endtask

  // a decode-error page whose error lies in line `from` or later
  function automatic int late_decode_error(int from);
    int p;
    for (int tries = 0; tries < 20; tries++) begin
      p = new_page(STYLE_MIXED, PAGE_OFFSET_ZERO, 0, from);
      if (pages[p].error_line >= from) return p;
    end
    $fatal(1, "BENCH FAIL no page with a decode error in line %0d or later", from);
    return p;
  endfunction

  // a decode-error page whose bad offset lies in its first beat
  function automatic int first_beat_decode_error();
    int p;
    for (int tries = 0; tries < 40; tries++) begin
      p = new_page(STYLE_MIXED, PAGE_OFFSET_ZERO, 0, 0);
      if (pages[p].hold_beat == 0) return p;
    end
    $fatal(1, "BENCH FAIL no page with a decode error in its first beat");
    return p;
  endfunction

  // One enabled lane, so the second page of each pair is the lane's next page. Rounds 0 to 3: an error late in the
  // current page comes with the next page's beats in flight, an early one with the current page's own beats still
  // to issue. Rounds 4 to 6: a bad beat of the next page, by rdat_error or by a wrong beat number, arrives while the
  // current page decodes. Rounds 7 and 8: the current page fails on its first beat with the next beats landed.
  // Rounds 9 to 12: a next page without beats follows a short page that failed while the memory held its last beats
  // back until the page after had begun, or follows a good page, or takes a free lane, and a good page follows it.
  task automatic next_page_errors();
    int current;
    int next;
    int last;
    longint evidence;

    queue_config(8'h01, 32'h0000_0001, cycle);
    for (int round = 0; round < 13; round++) begin
      last = -1;
      case (round)
        0: begin
          current = late_decode_error(56);
          next = new_page(STYLE_MIXED, PAGE_GOOD);
        end
        1: begin
          current = new_page(STYLE_MIXED, PAGE_OFFSET_ZERO, 0, 8);
          next = new_page(STYLE_MIXED, PAGE_GOOD);
        end
        2: begin
          current = new_page(STYLE_RANDOM, PAGE_READ_ERROR);
          set_error_beat(current, page_beats(current) - 2);
          next = new_page(STYLE_MIXED, PAGE_GOOD);
        end
        3: begin
          current = new_page(STYLE_RANDOM, PAGE_READ_ERROR);
          set_error_beat(current, 3);
          next = new_page(STYLE_MIXED, PAGE_GOOD);
        end
        4, 5, 6: begin
          current = new_page(STYLE_TOKENS, PAGE_GOOD, PAGE_BYTES);
          next = new_page(STYLE_MIXED, PAGE_READ_ERROR);
          set_error_beat(next, round == 6 ? 0 : 1);
          pages[next].tag_error = round == 5;
        end
        7: begin
          current = first_beat_decode_error();
          next = new_page(STYLE_MIXED, PAGE_GOOD);
        end
        8: begin
          current = new_page(STYLE_MIXED, PAGE_READ_ERROR);
          set_error_beat(current, 0);
          next = new_page(STYLE_MIXED, PAGE_GOOD);
        end
        9, 10: begin
          current = new_page(STYLE_TOKENS, PAGE_OFFSET_ZERO, 0, 1);
          pages[current].hold_cycles = 800;
          next = new_page(STYLE_MIXED, round == 9 ? PAGE_CLEN_ZERO : PAGE_CLEN_BIG);
          last = new_page(STYLE_MIXED, PAGE_GOOD);
        end
        11: begin
          current = new_page(STYLE_MIXED, PAGE_GOOD);
          next = new_page(STYLE_MIXED, PAGE_CLEN_ZERO);
          last = new_page(STYLE_MIXED, PAGE_GOOD);
        end
        default: begin
          current = new_page(STYLE_MIXED, PAGE_CLEN_ZERO);
          next = new_page(STYLE_MIXED, PAGE_GOOD);
        end
      endcase
      if (round >= 9) begin
        dram_latency_min = DESIGN_READ_LATENCY;
        dram_latency_max = DESIGN_READ_LATENCY;
      end

      queue_demand(current, 63, cycle);
      queue_demand(current, edge_line(current), cycle);
      queue_demand(next, edge_line(next), cycle);
      queue_demand(current, 0, cycle);
      queue_demand(next, 63, cycle + 20);
      if (last >= 0) queue_demand(last, rand_range(0, 63), cycle + 20);
      wait_sent();

      // once the current page has ended the lane holds the next one, so the page is fetched again
      if (round < 4 && pages[current].fault != PAGE_GOOD) begin
        wait_error_found(current);
        if (round == 0) evidence = line_stg_cycle[current][pages[current].error_line - 1];
        queue_demand(current, edge_line(current), cycle + 30);
        queue_demand(current, 0, cycle + 30);
      end
      if (round >= 4 && round <= 6) begin
        while (page_last_line[current] == 0 && accepted.size() > 0) @(posedge core_clock);
        evidence = page_last_line[current];
      end
      wait_idle();
      dram_latency_min = 60;
      dram_latency_max = 60;

      $display("INFO round %0d: page %0d (%0s) then page %0d (%0s), the first page's requests %0s",
               round, current, pages[current].fault.name(), next, pages[next].fault.name(), stream_cut[current] ? "cut short" : "complete");
      if (pages[next].lane >= 0 && pages[next].lane != 0) fail($sformatf("page %0d went to lane %0d, not lane 0", next, pages[next].lane));
      if (last >= 0 && pages[last].lane != 0) fail($sformatf("page %0d went to lane %0d, not lane 0", last, pages[last].lane));
      case (round)
        0: if (page_first_read[next] >= evidence)
             fail($sformatf("page %0d was first requested after page %0d wrote its last line before the error", next, current));
        1, 3: if (!stream_cut[current])
                fail($sformatf("page %0d ended in error only after all its beats were requested", current));
        2: if (page_first_read[next] >= error_launch_cycle[current])
             fail($sformatf("page %0d was first requested after the read error of page %0d returned", next, current));
        4, 5, 6: if (!error_launched[next] || error_launch_cycle[next] >= evidence)
                   fail($sformatf("the read error of page %0d returned after page %0d had ended", next, current));
        9, 10: if (pages[current].hold_release < 0 || page_first_read[last] >= pages[current].hold_release)
                 fail($sformatf("page %0d was not requested while the held beats of page %0d were still out", last, current));
        default: ;
      endcase
    end

    // every dropped beat returned its space, so the lane again keeps ten beats requested
    dram_latency_min = 150;
    dram_latency_max = 150;
    foreach (dram.most_ahead[l]) dram.most_ahead[l] = 0;
    current = new_page(STYLE_RANDOM, PAGE_GOOD);
    queue_demand(current, 0, cycle);
    wait_idle();
    $display("INFO lane 0 kept %0d beats requested after the error rounds", dram.most_ahead[0]);
    if (dram.most_ahead[0] != LANE_BEATS_AHEAD)
      fail($sformatf("lane 0 kept at most %0d beats requested after the error rounds, not %0d", dram.most_ahead[0], LANE_BEATS_AHEAD));
    dram_latency_min = 60;
    dram_latency_max = 60;
    queue_config(8'h01, 32'(ALL_LANES), cycle);
    wait_sent();
  endtask

  task automatic run_reset();
    int first;
    first = make_pages(60, STYLE_MIXED);
    switch_clock(1'b1);

    // reset on MCLK in mid-traffic, at a time unrelated to either clock
    fork
      feed_pages(first, 20, 2, cycle + 1500);
    join_none
    run_cycles(1504);
    #(0.123);
    reset_assert();
    repeat (12) @(posedge lclk);
    queue_demand(first + 20, 7, 0);
    queue_demand(first + 21, 9, 0);
    #(0.29);
    reset_release();
    run_cycles(26);
    if (first_send_cycle != first_ready_cycle + 2)
      fail($sformatf("first request after reset in cycle %0d, req_ready first high in cycle %0d", first_send_cycle, first_ready_cycle));
    fork
      feed_pages(first + 22, 18, 2, cycle + 1200);
    join_none
    run_cycles(1204);
    #(0.41);

    // reset again on LCLK
    reset_assert();
    repeat (9) @(posedge lclk);
    queue_demand(first + 40, 3, 0);
    #(0.05);
    reset_release();
    run_cycles(26);
    if (first_send_cycle != first_ready_cycle + 2)
      fail($sformatf("first request after reset in cycle %0d, req_ready first high in cycle %0d", first_send_cycle, first_ready_cycle));
    switch_clock(1'b1);
    feed_pages(first + 41, 19, 2);
    wait_idle();
    reset_with_next_pages();
    every_lane_freed();
  endtask

  // Every lane holds a next page whose beats are requested, and the read latency is long enough that those beats
  // would return after the reset. The first request after it names a page that was a next page before it. The
  // reset falls on LCLK, because the bench's core clock follows clksw_sel, which returns to LCLK in reset.
  task automatic reset_with_next_pages();
    int current [LANES];
    int held [LANES];
    int waiting;
    longint start;

    switch_clock(1'b0);
    for (int l = 0; l < LANES; l++) current[l] = new_page(STYLE_TOKENS, PAGE_GOOD);
    for (int l = 0; l < LANES; l++) held[l] = new_page(STYLE_MIXED, PAGE_GOOD);
    dram_latency_min = 150;
    dram_latency_max = 300;
    for (int l = 0; l < LANES; l++) queue_demand(current[l], 63, cycle);
    for (int l = 0; l < LANES; l++) queue_demand(held[l], rand_range(0, 63), cycle);
    wait_sent();
    start = cycle;
    while (dram.next_page_in_flight() < 2 * LANES && cycle - start < 2000) @(posedge core_clock);
    waiting = dram.next_page_in_flight();
    if (waiting < 2 * LANES) fail($sformatf("only %0d beats of next pages in flight before the reset", waiting));

    // rst_n falls just before an edge at which the memory launches a beat
    start = cycle;
    do begin
      @(posedge core_clock);
      #(DRIVE_DELAY_NS + 0.01);
    end while (!dram.beat_due() && cycle - start < 1000);
    #(0.2);
    reset_assert();
    $display("INFO %0d of the beats in flight at the reset belong to next pages", waiting);
    repeat (10) @(posedge lclk);
    queue_demand(held[2], 0, 0);
    queue_demand(current[2], 40, 0);
    queue_demand(held[0], 63, 0);
    #(0.17);
    reset_release();
    run_cycles(26);
    if (first_send_cycle != first_ready_cycle + 2)
      fail($sformatf("first request after reset in cycle %0d, req_ready first high in cycle %0d", first_send_cycle, first_ready_cycle));
    wait_idle();
    if (fetch_count[held[2]] != 1) fail($sformatf("page %0d fetched %0d times after the reset, expected once", held[2], fetch_count[held[2]]));
    $display("INFO %0d beats launched after rst_n fell, before the memory saw rdat_flush", dram.beats_in_reset);
    if (dram.beats_in_reset == 0) fail("no beat was launched between rst_n falling and rdat_flush rising");
    dram_latency_min = 60;
    dram_latency_max = 60;
  endtask

  task automatic run_clock_switch();
    int first;
    first = make_pages(70, STYLE_MIXED);

    feeder_done = 0;
    fork
      begin
        feed_pages(first, 60, 3);
        feeder_done = 1;
      end
    join_none
    run_cycles(400);
    switch_clock(1'b1);
    run_cycles(700);
    switch_clock(1'b0);
    run_cycles(500);
    switch_clock(1'b1);
    run_cycles(500);

    // a second write waits behind the switch in progress
    queue_config(8'h00, 32'h0, cycle);
    queue_config(8'h00, 32'h1, cycle);
    wait_sent();
    run_cycles(4);
    while (switch_active || switch_queued || clksw_busy === 1'b1) @(posedge core_clock);
    if (clksw_sel !== 1'b1) fail("clksw_sel not 1 after two CLOCK_SELECT writes ending with MCLK");
    run_cycles(400);

    // a write naming the clock in use is ignored
    queue_config(8'h00, 32'h1, cycle);
    wait_sent();
    run_cycles(30);
    switch_clock(1'b0);

    // the memory PLL loses lock and MCLK stops, so a switch toward MCLK is refused
    mpll_locked = 1'b0;
    repeat (10) @(posedge lclk);
    mclk_run = 0;
    queue_config(8'h00, 32'h1, cycle);
    wait_sent();
    run_cycles(40);
    if (clksw_sel !== 1'b0) fail("clksw_sel left LCLK while mpll_locked was low");
    if (refused_switches == 0) fail("the switch toward MCLK with mpll_locked low was not tried");
    mclk_run = 1;
    repeat (20) @(posedge lclk);
    mpll_locked = 1'b1;
    repeat (10) @(posedge lclk);
    switch_clock(1'b1);
    while (!feeder_done) @(posedge core_clock);
    feed_pages(first + 60, 10, 2);
    wait_idle();
    $display("INFO %0d clock switches, the longest %0.3f ns from e0 to clksw_busy falling", switches_done, worst_switch_ns);
    if (switches_done < 6) fail($sformatf("only %0d clock switches completed", switches_done));
    switch_behind_held_page();
    $display("INFO %0d clock switches taken with beats of next pages in flight", switches_with_next);
    if (switches_with_next < 3) fail($sformatf("only %0d clock switches taken with beats of next pages in flight", switches_with_next));
  endtask

  // Every lane has a page, a demand makes a new page lane 0's next page and a second demand for it waits in intake.
  // A CLOCK_SELECT right behind them must still raise clksw_busy in e0 + 2 and end within 8 LCLK cycles.
  task automatic switch_behind_held_page();
    for (int round = 0; round < 2; round++) begin
      int first;
      longint start;
      first = make_pages(LANES + 1, STYLE_RANDOM);
      for (int i = 0; i < LANES; i++) queue_demand(first + i, 63, cycle);
      queue_demand(first + LANES, 5, cycle + 30);
      queue_demand(first + LANES, 40, cycle + 30);
      queue_config(8'h00, 32'(round), cycle + 30);
      start = cycle;
      while (request_queue.size() > 0 && cycle - start < 2000) @(posedge core_clock);
      run_cycles(4);
      while ((switch_active || clksw_busy === 1'b1) && cycle - start < 2000) @(posedge core_clock);
      if (clksw_sel !== 1'(round)) fail($sformatf("clksw_sel %b after a CLOCK_SELECT of %0d behind a held page's demand", clksw_sel, round));
      wait_idle();
    end
  endtask

  task automatic run_backpressure();
    int first;
    first = make_pages(48, STYLE_MIXED);
    switch_clock(1'b1);
    every_entry_taken();
    stg_ready_pct = 70;
    fill_ready_pct = 60;
    rdreq_ready_pct = 75;
    dram_latency_min = 20;
    dram_latency_max = 150;
    request_gap_pct = 20;

    feed_pages(first, 10, 3);
    queue_config(8'h01, 32'(LOW_LANES), cycle);
    queue_config(8'h07, 32'hffff_ffff, cycle);
    feed_pages(first + 10, 8, 2);
    queue_config(8'h01, 32'(ALL_LANES & ~LOW_LANES), cycle);
    feed_pages(first + 18, 8, 2);
    queue_config(8'h01, 32'(LAST_LANE | 1), cycle);
    feed_pages(first + 26, 6, 2);
    queue_config(8'h01, 32'(ALL_LANES), cycle);

    // hold fills back until every fill slot is in use, on four pages that the held slots keep resident
    wait_idle(40000);
    fill_hold = 1;
    for (int i = 0; i < 4; i++) queue_demand(first + 32 + i, rand_range(0, 63), cycle);
    wait_sent();
    for (int i = 0; i < 80; i++) queue_demand(first + 32 + i % 4, rand_range(0, 63), cycle);
    run_cycles(900);
    fill_hold = 0;
    $display("INFO %0d demands outstanding at most", max_outstanding);
    if (max_outstanding < FILL_SLOTS) fail($sformatf("only %0d demands outstanding at most, the fill slots never filled", max_outstanding));
    feed_pages(first + 40, 8, 3);
    wait_idle(40000);
    stg_ready_pct = 100;
    fill_ready_pct = 100;
    rdreq_ready_pct = 100;
  endtask

  // Twelve new pages at once: four take the lanes, four more their next-page entries, and the demand for the ninth
  // waits in intake's decision stage. Until a lane's page ends, only the six-entry queue may take requests behind it.
  // Later demands for the held pages wait for them.
  task automatic every_entry_taken();
    int first;
    int behind;
    int requested;
    longint ninth_accept;
    longint first_end;

    first = make_pages(12, STYLE_RANDOM);
    for (int i = 0; i < 12; i++) queue_demand(first + i, rand_range(0, 63), cycle);
    for (int i = 0; i < 2 * LANES; i++) queue_demand(first + LANES + i % LANES, rand_range(0, 63), cycle);
    for (int i = 0; i < 30; i++) queue_demand(first + i % LANES, rand_range(0, 63), cycle);

    // the lanes' first pages are fetched again later, so their end and the pages requested by then are taken now
    first_end = 0;
    requested = 0;
    while (first_end == 0 && accepted.size() + request_queue.size() > 0) begin
      @(posedge core_clock);
      for (int i = 0; i < LANES; i++) if (page_last_line[first + i] > 0) first_end = page_last_line[first + i];
    end
    if (first_end == 0) fail("none of the lanes' first pages ended");
    for (int i = 0; i < 12; i++) if (fetch_count[first + i] > 0 && page_first_read[first + i] < first_end) requested++;
    wait_sent();
    wait_idle();

    ninth_accept = accepted_cycle_of(first + 2 * LANES);
    behind = 0;
    foreach (demand_log[i]) if (demand_log[i].accept_cycle > ninth_accept && demand_log[i].accept_cycle <= first_end - 8) behind++;
    $display("INFO %0d pages requested before the first page ended, %0d requests taken behind the ninth page's demand meanwhile",
             requested, behind);
    if (requested != 2 * LANES)
      fail($sformatf("%0d pages requested before the first of the lanes' pages ended, expected %0d", requested, 2 * LANES));
    if (behind > 6) fail($sformatf("%0d requests taken behind a demand that waits for a next-page entry, more than the queue's 6", behind));
    for (int i = 0; i < 2 * LANES; i++)
      if (pages[first + i].lane != i % LANES) fail($sformatf("page %0d went to lane %0d, expected lane %0d", first + i, pages[first + i].lane, i % LANES));

    // later demands for a held page wait for it, and start it nowhere else
    for (int i = LANES; i < 2 * LANES; i++)
      if (fetch_count[first + i] != 1) fail($sformatf("page %0d, demanded again while held as a next page, was fetched %0d times", first + i, fetch_count[first + i]));
  endtask

  task automatic run_same_cycle();
    localparam int LINE = 12;
    localparam int HEAD_SLOTS [2] = '{13, 41};
    int gap_worst;
    int calibration [LANES];
    int finish [LANES];
    int order [LANES];
    int worst;
    int variant_page [LANES];

    switch_clock(1'b1);
    dram_random_pick = 0;
    for (int v = 0; v < LANES; v++) variant_page[v] = new_page(STYLE_TOKENS, PAGE_GOOD, 64 * v);

    // time from the starting demand to line LINE's staging write, each variant alone on its lane
    for (int v = 0; v < LANES; v++) begin
      int p;
      p = copy_page(variant_page[v]);
      queue_demand(p, 0, cycle);
      wait_sent();
      calibration[v] = p;
      run_cycles(80);
    end
    wait_idle();
    for (int v = 0; v < LANES; v++) begin
      finish[v] = int'(line_stg_cycle[calibration[v]][LINE]) - int'(accepted_cycle_of(calibration[v]));
      $display("INFO variant %0d: line %0d staged %0d cycles after its page's first demand", v, LINE, finish[v]);
    end

    // slowest variant first
    for (int v = 0; v < LANES; v++) order[v] = v;
    for (int i = 0; i < LANES; i++)
      for (int j = i + 1; j < LANES; j++)
        if (finish[order[j]] > finish[order[i]]) begin
          int swap;
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end

    // the slowest page starts first, alone on lane 7, and the head demand waits on it. The other lanes start later,
    // each with a demand for the same line, timed so that every line finishes in one cycle. The head demand goes in
    // while lanes are still free, because req_ready stays low once every lane is busy.
    worst = 0;
    for (int trial_index = 0; trial_index < 10; trial_index++) begin
      int shift;
      int trial [LANES];
      longint start [LANES];
      longint first_stg;
      longint last_stg;
      int latency;
      bit [11:0] head_tag;

      // Fill slots are taken in ring order, one per demand since reset. The sweep runs at two points of the ring, and
      // the head demand reaches its slot by advancing from an older one rather than by registering at the head.
      shift = trial_index % 5 - 2;
      pad_to_slot(HEAD_SLOTS[trial_index / 5] - 1, variant_page[order[LANES - 1]]);

      for (int i = 0; i < LANES; i++) begin
        trial[i] = copy_page(variant_page[order[i]]);
        start[i] = cycle + 20 + finish[order[0]] - finish[order[i]];
        if (i > 0 && start[i] < start[0] + 2 + i) start[i] = start[0] + 2 + i;
      end
      start[0] += shift;
      queue_config(8'h01, 32'(LAST_LANE), start[0] - 2);
      queue_demand(trial[0], 0, start[0]);
      queue_config(8'h01, 32'(ALL_LANES), start[0] + 1);
      head_tag = next_tag;
      queue_demand(trial[0], LINE, start[0] + 2);
      for (int i = 1; i < LANES; i++) queue_demand(trial[i], LINE, start[i]);
      wait_idle();

      first_stg = line_stg_cycle[trial[0]][LINE];
      last_stg = first_stg;
      for (int i = 0; i < LANES; i++) begin
        if (line_stg_cycle[trial[i]][LINE] < first_stg) first_stg = line_stg_cycle[trial[i]][LINE];
        if (line_stg_cycle[trial[i]][LINE] > last_stg) last_stg = line_stg_cycle[trial[i]][LINE];
      end
      latency = int'(fill_cycle_by_tag[head_tag] - first_stg) + DECODE_TO_STAGING;
      $display("INFO shift %0d, head in slot %0d: line %0d of all lanes staged within %0d cycles, head fill %0d cycles after the first",
               shift, slot_of(head_tag), LINE, int'(last_stg - first_stg), int'(fill_cycle_by_tag[head_tag] - first_stg));
      if (latency > worst) worst = latency;
    end
    $display("FIGURE same_cycle_fill_latency_cycles %0d", worst);
    check_head_latency(worst);

    // One cycle of low fill_ready, swept across the head line's decode, so that the line passes the head while
    // the port is held. Only the cycles in which fill_ready allowed a transfer count toward the limit.
    gap_worst = 0;
    for (int gap = -6; gap <= 0; gap++) begin
      int p;
      int latency;
      bit [11:0] head_tag;

      p = copy_page(variant_page[order[0]]);
      queue_demand(p, 0, cycle);
      head_tag = next_tag;
      queue_demand(p, LINE, cycle);
      wait_sent();
      fill_gap_cycle = accepted_cycle_of(p) + finish[order[0]] + gap;
      wait_idle();
      latency = int'(fill_cycle_by_tag[head_tag] - line_stg_cycle[p][LINE]) + DECODE_TO_STAGING;
      if (fill_gap_cycle + 2 <= fill_cycle_by_tag[head_tag]) latency--;
      $display("INFO fill_ready low in cycle %0d from line %0d's staging write: head fill %0d cycles after it",
               int'(fill_gap_cycle - line_stg_cycle[p][LINE]), LINE, int'(fill_cycle_by_tag[head_tag] - line_stg_cycle[p][LINE]));
      if (latency > gap_worst) gap_worst = latency;
    end
    fill_gap_cycle = -1;
    $display("FIGURE fill_gap_head_latency_cycles %0d", gap_worst);
    check_head_latency(gap_worst);
    dram_random_pick = 1;
  endtask

  // demands for a spare page until the next demand accepted takes the given fill slot
  task automatic pad_to_slot(int slot, int source);
    int padding;
    int spare;
    padding = ((slot - demands_accepted) % FILL_SLOTS + FILL_SLOTS) % FILL_SLOTS;
    if (padding == 0) return;
    spare = copy_page(source);
    for (int i = 0; i < padding; i++) queue_demand(spare, rand_range(0, 63), cycle);
    wait_sent();
    wait_idle();
  endtask

  // lines next to a page's error point: the error line of a decode fault, the first line that needs the bad beat
  function automatic int edge_line(int p);
    int line;
    case (pages[p].fault)
      PAGE_GOOD: line = 32;
      PAGE_READ_ERROR: line = pages[p].bound_line;
      default: line = pages[p].error_line;
    endcase
    return (line > 63) ? 63 : line;
  endfunction

  task automatic wait_error_found(int p);
    longint start;
    start = cycle;
    while (cycle - start < 4000) begin
      if (pages[p].fault == PAGE_READ_ERROR && error_launched[p]) break;
      if (pages[p].fault != PAGE_READ_ERROR && (pages[p].error_line == 0 || line_stg_cycle[p][pages[p].error_line - 1] != 0)) break;
      @(posedge core_clock);
    end
    if (cycle - start >= 4000) fail($sformatf("page %0d never reached its error point", p));
  endtask

  task automatic run_lane_errors();
    fault_t kinds [4];
    int page [LANES];

    kinds = '{PAGE_OFFSET_ZERO, PAGE_READ_ERROR, PAGE_OFFSET_FAR, PAGE_GOOD};
    switch_clock(1'b1);
    fill_ready_pct = 35;

    // each round starts four pages together on idle lanes, so they take lanes 0 to 3 in order and every lane
    // meets every kind. The beats past each error point are held back, so demands that arrive after the error
    // find the page still on its lane.
    for (int round = 0; round < 4; round++) begin
      for (int l = 0; l < LANES; l++) begin
        page[l] = new_page(STYLE_MIXED, kinds[(l + round) % 4]);
        if (pages[page[l]].fault != PAGE_GOOD) pages[page[l]].hold_cycles = 700;
      end
      for (int l = 0; l < LANES; l++) queue_demand(page[l], 63, cycle);
      for (int l = 0; l < LANES; l++) begin
        int line;
        line = edge_line(page[l]);
        queue_demand(page[l], line, cycle);
        if (line > 0) queue_demand(page[l], line - 1, cycle);
        queue_demand(page[l], 0, cycle);
        if (line < 63) queue_demand(page[l], line + 1, cycle);
        queue_demand(page[l], rand_range(line, 63), cycle + rand_range(0, 40));
      end
      wait_sent();

      // demands after the error, while the page is held on its lane
      for (int l = 0; l < LANES; l++) begin
        int line;
        if (pages[page[l]].fault == PAGE_GOOD) continue;
        wait_error_found(page[l]);
        line = edge_line(page[l]);
        queue_demand(page[l], line, cycle + 30);
        queue_demand(page[l], 63, cycle + 60);
        queue_demand(page[l], rand_range(line, 63), cycle + 200);
        for (int g = 0; g < LANES; g++) if (pages[page[g]].fault == PAGE_GOOD) queue_demand(page[g], rand_range(0, 63), cycle + 40);
      end
      wait_idle();
      for (int l = 0; l < LANES; l++)
        $display("INFO round %0d: page %0d (%s) on lane %0d", round, page[l], pages[page[l]].fault.name(), pages[page[l]].lane);
    end
    fill_ready_pct = 100;

    for (int l = 0; l < LANES; l++) begin
      if (!error_fills_by_lane[l][1]) fail($sformatf("no fill with decode error status for a page on lane %0d", l));
      if (!error_fills_by_lane[l][2]) fail($sformatf("no fill with read-data error status for a page on lane %0d", l));
    end
    every_lane_freed();
  endtask

  // every fill slot stays in use while fills leave slowly, and demands crowd onto a few lines at a time, so that
  // one line completes slots on both sides of the head as the slot ring wraps.
  task automatic run_fill_ring();
    localparam int LATE_LINE = 56;
    int first;
    int source;
    int late_fills;

    first = make_pages(LANES, STYLE_MIXED);
    switch_clock(1'b1);
    fill_ready_pct = 45;
    for (int i = 0; i < LANES; i++) queue_demand(first + i, 63, cycle);
    for (int n = 0; n < 800; n++) queue_demand(first + rand_range(0, LANES - 1), (n / 40) % 60 + rand_range(0, 3), cycle);
    wait_idle(40000);

    // the oldest and the newest of 64 held demands wait on one late line of a new page, and the others on its
    // earlier lines. Each round adds one demand ahead of the 64, so over 64 rounds the pair straddles every point
    // of the slot ring, and the slots it leaves are reused while the rest drain slowly.
    source = new_page(STYLE_MIXED, PAGE_GOOD);
    fill_ready_pct = 30;
    late_fills = 0;
    for (int round = 0; round < FILL_SLOTS; round++) begin
      int p;
      longint start;
      p = copy_page(source);
      queue_demand(p, 0, cycle);
      wait_sent();
      while (accepted.size() > 0) @(posedge core_clock);
      fill_hold = 1;
      queue_demand(p, LATE_LINE, cycle);
      for (int i = 0; i < FILL_SLOTS - 2; i++) queue_demand(p, rand_range(1, LATE_LINE - 6), cycle);
      queue_demand(p, LATE_LINE, cycle);
      wait_sent();
      start = cycle;
      while (line_stg_cycle[p][LATE_LINE] == 0 && cycle - start < 4000) @(posedge core_clock);
      if (accepted.size() == FILL_SLOTS && line_stg_cycle[p][LATE_LINE] > 0) late_fills++;
      run_cycles(20);
      fill_hold = 0;
    end
    wait_idle(40000);
    fill_ready_pct = 100;
    $display("INFO %0d demands outstanding at most, %0d of %0d rounds held every slot until the late line", max_outstanding, late_fills, FILL_SLOTS);
    if (max_outstanding < FILL_SLOTS) fail($sformatf("only %0d demands outstanding at most, the fill slots never filled", max_outstanding));
    if (late_fills < FILL_SLOTS) fail($sformatf("only %0d of %0d rounds held every slot until the late line decoded", late_fills, FILL_SLOTS));
  endtask

  function automatic void check_head_latency(int latency);
    if (latency > HEAD_FILL_LIMIT)
      fail($sformatf("a head demand's line left the fill port %0d cycles after it decoded, more than %0d", latency, HEAD_FILL_LIMIT));
  endfunction

  function automatic int slot_of(bit [11:0] tag);
    for (int i = demand_log.size() - 1; i >= 0; i--) if (demand_log[i].tag == tag) return i % FILL_SLOTS;
    return -1;
  endfunction

  function automatic longint accept_cycle_of_tag(bit [11:0] tag);
    for (int i = demand_log.size() - 1; i >= 0; i--) if (demand_log[i].tag == tag) return demand_log[i].accept_cycle;
    return 0;
  endfunction

  function automatic longint accepted_cycle_of(int p);
    foreach (demand_log[i]) if (demand_log[i].page == p) return demand_log[i].accept_cycle;
    return 0;
  endfunction

  task automatic finish_run();
    if (monitor) begin
      dram.final_check();
      scoreboard.final_check();
    end
    $display("INFO test %s: %0d demands, %0d fills (%0d with error status), %0d staging writes",
             test, demands_accepted, fills_seen, error_fills, stg_seen);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_random(seed);
    init_state();
    next_tag = 12'(rand32());
    request_gap_pct = 0;
    ready_before = 0;
    feeder_done = 0;
    after_release = 0;
    first_ready_cycle = -1;
    first_send_cycle = -1;
    credits_done_cycle = -1;
    release_cycle = 0;
    release_credit_pulses = 0;
    switch_active = 0;
    switch_target = 0;
    switch_e0 = -10;
    switch_e0_time = 0;
    worst_switch_ns = 0;
    switches_done = 0;
    switches_with_next = 0;
    switch_queued = 0;
    queued_target = 0;
    quiet_until = -1;
    quiet_sel = 0;
    refused_switches = 0;
    busy_fell_at = -1.0;
    lclk_in_reset = 0;
    demand_log.delete();

    monitor = 0;
    rst_n = 1'b0;
    mpll_locked = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    req_data = '0;
    repeat (20) @(posedge lclk);
    #(0.2);
    reset_release();
    run_cycles(26);

    case (test)
      "workload": run_workload();
      "incompressible": run_incompressible();
      "readthrough": run_readthrough();
      "demand_timing": run_demand_timing();
      "multi_demand": run_multi_demand();
      "errors": run_errors();
      "reset": run_reset();
      "clock_switch": run_clock_switch();
      "backpressure": run_backpressure();
      "same_cycle": run_same_cycle();
      "lane_errors": run_lane_errors();
      "fill_ring": run_fill_ring();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
