`timescale 1ns/1ps

module pfe_lane_tb;

  localparam int G_LITERAL = 0;
  localparam int G_LONG = 1;
  localparam int G_SHORT = 2;
  localparam int G_MIXED = 3;
  localparam int G_EXTENSION = 4;
  localparam int G_MATCH_END = 5;

  localparam int E_NONE = 0;
  localparam int E_OFFSET_ZERO = 1;
  localparam int E_OFFSET_FAR = 2;
  localparam int E_OVERFLOW = 3;
  localparam int E_LEFTOVER = 4;
  localparam int E_SHORT_CLEN = 5;
  localparam int E_CLEN_ZERO = 6;
  localparam int E_CLEN_BIG = 7;
  localparam int E_BEAT = 8;
  localparam int E_NO_LAST_TOKEN = 9;

  localparam int NO_LIMIT = 1 << 30;

  logic         clk = 1'b0;
  logic         rst;
  logic         start_valid;
  logic [12:0]  start_clen;
  logic [39:0]  start_frame;
  logic         beat_valid;
  logic [511:0] beat_data;
  logic         beat_error;
  logic         beat_first;
  logic         lane_credit;
  logic         lane_space;
  logic         lane_ended;
  logic         lane_idle;
  logic         lane_phase;
  logic         start_phase;
  logic         switch_phase;
  logic         replay_valid;
  logic [5:0]   replay_line;
  logic         replay_ready;
  logic         out_valid;
  logic         out_ready;
  logic [1:0]   out_kind;
  logic [5:0]   out_line;
  logic [511:0] out_data;
  logic [3:0]   out_status;
  logic [39:0]  out_frame;

  always #5 clk = ~clk;

  pfe_lane #(.LANE_ID(3)) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .start_valid  (start_valid),
    .start_clen   (start_clen),
    .start_frame  (start_frame),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_error   (beat_error),
    .beat_first   (beat_first),
    .lane_credit  (lane_credit),
    .lane_space   (lane_space),
    .lane_ended   (lane_ended),
    .lane_idle    (lane_idle),
    .lane_phase   (lane_phase),
    .start_phase  (start_phase),
    .switch_phase (switch_phase),
    .replay_valid (replay_valid),
    .replay_line  (replay_line),
    .replay_ready (replay_ready),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_kind     (out_kind),
    .out_line     (out_line),
    .out_data     (out_data),
    .out_status   (out_status),
    .out_frame    (out_frame)
  );

  // page under test

  byte unsigned comp [8192];
  byte unsigned plain [4096];
  byte unsigned expect_out [4096];
  int comp_len;
  int expect_status;
  int expect_bytes;
  int expect_lines;
  int errors = 0;
  int pages = 0;

  task automatic check(logic condition, string message);
    if (condition !== 1'b1) begin
      errors++;
      $error("page %0d: %s", pages, message);
    end
  endtask

  // page generator

  task automatic emit(int value);
    comp[comp_len] = value[7:0];
    comp_len++;
  endtask

  task automatic emit_extension(int value);
    while (value >= 255) begin
      emit(255);
      value -= 255;
    end
    emit(value);
  endtask

  function automatic int pick(int low, int high);
    return (high <= low) ? low : int'($urandom_range(high, low));
  endfunction

  function automatic int pick_literal(int mode, int op, int remaining);
    int count;
    int choices [7] = '{15, 16, 269, 270, 525, 600, 14};
    case (mode)
      G_LITERAL: count = remaining;
      G_LONG: count = pick(1, 64);
      G_SHORT: count = pick(0, 6);
      G_MIXED: count = (pick(0, 9) == 0) ? pick(100, 600) : pick(0, 20);
      G_EXTENSION: count = choices[pick(0, 6)];
      default: count = pick(0, 10);
    endcase
    if (op == 0 && count == 0) begin
      count = 1;
    end
    return (count > remaining) ? remaining : count;
  endfunction

  function automatic int pick_match(int mode, int room);
    int length;
    int choices [6] = '{19, 18, 273, 274, 532, 300};
    case (mode)
      G_LONG: length = pick(100, 800);
      G_SHORT: length = pick(4, 24);
      G_MIXED: length = (pick(0, 4) == 0) ? pick(100, 400) : pick(4, 40);
      G_EXTENSION: length = choices[pick(0, 5)];
      default: length = pick(4, 60);
    endcase
    return (length > room) ? room : length;
  endfunction

  function automatic int pick_offset(int mode, int op);
    int offset;
    int choices [9] = '{8, 16, 24, 32, 33, 39, 40, 64, 1000};
    case (mode)
      G_LONG: offset = (pick(0, 9) == 0) ? op : choices[pick(0, 8)];
      G_SHORT: offset = (pick(0, 3) == 0) ? pick(13, 48) : pick(1, 12);
      G_MIXED: offset = (pick(0, 1) == 0) ? pick(1, 40) : pick(1, op);
      G_EXTENSION: offset = pick(1, 70);
      default: offset = pick(1, 100);
    endcase
    return (offset > op) ? op : offset;
  endfunction

  task automatic build_page(int mode, int error_kind);
    int op;
    int sequence_number;
    int bad_sequence;
    int literal;
    int length;
    int offset;
    int remaining;
    bit last;
    comp_len = 0;
    op = 0;
    sequence_number = 0;
    bad_sequence = ((error_kind == E_OFFSET_ZERO) || (error_kind == E_OFFSET_FAR)) ? pick(0, 5) : -1;
    forever begin
      remaining = 4096 - op;
      literal = pick_literal(mode, op, remaining);
      last = (mode == G_LITERAL) || (remaining - literal < 4);
      length = 0;
      if (last) begin
        literal = remaining;
        if (error_kind == E_OVERFLOW) begin
          literal = remaining + pick(1, 20);
        end
      end else begin
        length = pick_match(mode, remaining - literal);
        if ((mode == G_MATCH_END) && (remaining - literal <= 300)) begin
          length = remaining - literal;
        end
      end
      emit(((literal >= 15) ? 15 : literal) * 16 + (last ? 0 : ((length - 4 >= 15) ? 15 : length - 4)));
      if (literal >= 15) begin
        emit_extension(literal - 15);
      end
      for (int i = 0; i < literal; i++) begin
        if (op < 4096) begin
          plain[op] = 8'($urandom);
          emit(plain[op]);
        end else begin
          emit(8'($urandom));
        end
        op++;
      end
      if (last) begin
        break;
      end
      offset = pick_offset(mode, op);
      if (sequence_number == bad_sequence) begin
        offset = (error_kind == E_OFFSET_ZERO) ? 0 : op + pick(1, 200);
      end
      emit(offset % 256);
      emit(offset / 256);
      if (length - 4 >= 15) begin
        emit_extension(length - 19);
      end
      for (int i = 0; i < length; i++) begin
        plain[op] = (offset == 0 || offset > op) ? 8'd0 : plain[op - offset];
        op++;
      end
      sequence_number++;
      if (op == 4096) begin
        if (error_kind == E_OVERFLOW) begin
          emit(8'h30);
          repeat (3) begin
            emit(8'($urandom));
          end
        end else if (error_kind != E_NO_LAST_TOKEN) begin
          emit(0);
        end
        break;
      end
    end
  endtask

  // reference decode

  // A literal run is checked whole at its length against the output left and
  // clen, and a match against the output left. Only the beats that have come
  // limit a literal run chunk by chunk, as the lane streams it out up to the
  // bad beat.
  function automatic int short_input(int ip, int count, int clen, int available);
    if (ip + count > clen) begin
      return 1;
    end
    if (ip + count > available) begin
      return 2;
    end
    return -1;
  endfunction

  task automatic read_extension(inout int ip, inout int total, input int clen, input int available);
    int value;
    do begin
      expect_status = short_input(ip, 1, clen, available);
      if (expect_status >= 0) begin
        return;
      end
      value = comp[ip];
      ip++;
      total = (total + value > 8191) ? 8191 : total + value;
    end while (value == 255);
  endtask

  task automatic reference_decode(int clen, int available);
    int ip;
    int op;
    int token;
    int literal;
    int length;
    int offset;
    int count;
    expect_status = (clen == 0 || clen > 4352) ? 1 : -1;
    ip = 0;
    op = 0;
    while (expect_status < 0) begin
      expect_status = short_input(ip, 1, clen, available);
      if (expect_status >= 0) break;
      token = comp[ip];
      ip++;
      literal = token / 16;
      if (literal == 15) begin
        read_extension(ip, literal, clen, available);
        if (expect_status >= 0) break;
      end

      if (op + literal > 4096 || ip + literal > clen || (op + literal == 4096 && ip + literal != clen)) begin
        expect_status = 1;
        break;
      end
      while (literal > 0) begin
        count = (literal > 8) ? 8 : literal;
        if (ip + count > available) begin
          expect_status = 2;
          break;
        end
        for (int i = 0; i < count; i++) begin
          expect_out[op] = comp[ip];
          op++;
          ip++;
        end
        literal -= count;
      end
      if (expect_status >= 0) break;

      if (op == 4096) begin
        expect_status = 0;
        break;
      end

      expect_status = short_input(ip, 2, clen, available);
      if (expect_status >= 0) break;
      offset = comp[ip] + 256 * comp[ip + 1];
      ip += 2;
      if (offset == 0 || offset > op) begin
        expect_status = 1;
        break;
      end
      length = token % 16 + 4;
      if (length == 19) begin
        read_extension(ip, length, clen, available);
        if (expect_status >= 0) break;
      end

      if (op + length > 4096) begin
        expect_status = 1;
        break;
      end
      for (int i = 0; i < length; i++) begin
        expect_out[op] = expect_out[op - offset];
        op++;
      end
    end
    expect_bytes = op;
    expect_lines = (expect_status == 0) ? 64 : ((op / 64 > 63) ? 63 : op / 64);
  endtask

  function automatic logic [511:0] expect_line(int line);
    logic [511:0] data;
    for (int i = 0; i < 64; i++) begin
      data[i*8 +: 8] = expect_out[line * 64 + i];
    end
    return data;
  endfunction

  // pages through the lane
  // The driver stands in for fetch and the demand path. Fetch hands a page to
  // the lane once the lane has started the one before and the demand path has
  // switched to it, and issues each page's beats after the page before, with
  // the first beat of each marked. The demand path turns start_phase once the
  // lane has ended its page and every replay of it has come back, and turns
  // switch_phase once the lane has started the held page and the old page's
  // end flit has left.

  localparam int MAX_STREAM = 8;
  localparam int CREDIT_CYCLES = 6;

  byte unsigned page_comp [MAX_STREAM][8192];
  byte unsigned page_expect [MAX_STREAM][4096];
  int page_clen [MAX_STREAM];
  int page_beats [MAX_STREAM];
  int page_error_beat [MAX_STREAM];
  int page_status [MAX_STREAM];
  int page_lines [MAX_STREAM];
  logic [39:0] page_frame [MAX_STREAM];
  string page_name [MAX_STREAM];

  int cycle = 0;
  int page_cycles;
  int stream_cycles;
  int switch_cycles;

  task automatic step();
    @(posedge clk);
    #1;
    cycle++;
  endtask

  task automatic prepare_page(int slot, int mode, int error_kind, string name);
    int clen;
    pages++;
    build_page(mode, error_kind);
    clen = comp_len;
    case (error_kind)
      E_LEFTOVER: begin
        repeat (pick(1, 10)) begin
          emit(8'($urandom));
        end
        clen = comp_len;
      end
      E_SHORT_CLEN: clen = comp_len - pick(1, 40);
      E_CLEN_ZERO: clen = 0;
      E_CLEN_BIG: clen = pick(4353, 5000);
      default: clen = comp_len;
    endcase
    store_page(slot, clen, error_kind == E_BEAT, name);
    if (error_kind == E_NONE) begin
      check(expect_status == 0, "generator page does not decode cleanly in the reference");
      for (int i = 0; i < 4096; i++) begin
        if (expect_out[i] != plain[i]) begin
          check(0, $sformatf("reference differs from generator at byte %0d", i));
          break;
        end
      end
    end
  endtask

  task automatic store_page(int slot, int clen, bit beat_error, string name);
    for (int i = comp_len; i < 8192; i++) begin
      comp[i] = 8'($urandom);
    end
    // fetch requests no beat for a clen out of range
    page_beats[slot] = (clen == 0 || clen > 4352) ? 0 : (clen + 63) / 64;
    page_error_beat[slot] = beat_error ? pick(0, page_beats[slot] - 1) : -1;
    reference_decode(clen, (page_error_beat[slot] >= 0) ? page_error_beat[slot] * 64 : NO_LIMIT);
    page_comp[slot] = comp;
    page_expect[slot] = expect_out;
    page_clen[slot] = clen;
    page_status[slot] = expect_status;
    page_lines[slot] = expect_lines;
    page_frame[slot] = {8'($urandom), 32'($urandom)};
    page_name[slot] = name;
  endtask

  // A page from a list of literal counts, each but the last followed by an
  // offset and a match length, with random literals. The reference must find
  // the error at error_point, or none for -1.
  task automatic prepare_script(int slot, int script [$], int clen_change, int error_point, string name);
    pages++;
    comp_len = 0;
    for (int s = 0; s < script.size(); s += 3) begin
      bit last;
      last = s + 1 >= script.size();
      emit(((script[s] >= 15) ? 15 : script[s]) * 16 + (last ? 0 : ((script[s + 2] - 4 >= 15) ? 15 : script[s + 2] - 4)));
      if (script[s] >= 15) begin
        emit_extension(script[s] - 15);
      end
      repeat (script[s]) begin
        emit(8'($urandom));
      end
      if (!last) begin
        emit(script[s + 1] % 256);
        emit(script[s + 1] / 256);
        if (script[s + 2] - 4 >= 15) begin
          emit_extension(script[s + 2] - 19);
        end
      end
    end
    store_page(slot, comp_len + clen_change, 0, name);
    check(expect_status == ((error_point >= 0) ? 1 : 0), $sformatf("reference status %0d", expect_status));
    check(error_point < 0 || expect_bytes == error_point, $sformatf("reference finds the error at byte %0d, expected %0d", expect_bytes, error_point));
  endtask

  function automatic logic [511:0] page_line(int slot, int line);
    logic [511:0] data;
    for (int i = 0; i < 64; i++) begin
      data[i*8 +: 8] = page_expect[slot][line * 64 + i];
    end
    return data;
  endfunction

  logic start_phase_drive = 1'b0;
  logic switch_phase_drive = 1'b0;

  assign start_phase = start_phase_drive;
  assign switch_phase = switch_phase_drive;

  task automatic run_stream(int count, bit stress, int replays, int latency, int reset_at = 0);
    int issue_page;
    int issue_beat;
    int issued;
    int delivered;
    int credits;
    int credit_due [$];
    int spaced;
    int ready_time [$];
    int beat_page [$];
    int beat_index [$];
    int handed;
    int started;
    int goes;
    int switches;
    int out_page;
    int lines_seen;
    int queue [$];
    bit replay_active;
    int replay_page;
    int replays_left;
    int start_cycle;
    int end_cycle [MAX_STREAM];
    int hand_at;
    int go_at;
    int switch_at;
    int timeout;
    logic phase_seen;
    int end_check;
    bit token_due;

    issue_page = 0;
    issue_beat = 0;
    issued = 0;
    delivered = 0;
    credits = 2;
    spaced = 0;
    handed = 0;
    started = 0;
    goes = 0;
    switches = 0;
    out_page = 0;
    lines_seen = 0;
    replay_active = 0;
    replays_left = replays;
    start_cycle = cycle;
    hand_at = cycle;
    go_at = -1;
    switch_at = -1;
    timeout = 30000 * count;
    phase_seen = lane_phase;
    end_check = -1;
    token_due = 0;
    switch_cycles = 0;
    forever begin
      check(!$isunknown({lane_credit, lane_space, lane_ended, lane_idle, lane_phase, replay_ready, out_valid}), "control output unknown");
      // a credit reaches the sender through fetch's two registers and the
      // rdat_credit port, and its beat the lane through the pin and centre
      // registers, six cycles in all
      if (lane_credit) begin
        credit_due.push_back(cycle + CREDIT_CYCLES);
      end
      while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        credits++;
        void'(credit_due.pop_front());
      end
      spaced += int'(lane_space);
      if (lane_phase !== phase_seen) begin
        started++;
        phase_seen = lane_phase;
        token_due = end_check >= 0;
      end

      // cycles from a page's end check to the next page's first token
      if (dut.finish_ok || dut.decode_error || dut.input_error) begin
        end_check = cycle;
      end
      if (token_due && dut.at_token && dut.move) begin
        switch_cycles = cycle - end_check;
        token_due = 0;
      end

      // fetch hands the next page, and begins the first one with both phases
      start_valid = 1'b0;
      if (handed < count && started == handed && switches == handed && cycle >= hand_at) begin
        start_valid = 1'b1;
        start_clen = 13'(page_clen[handed]);
        start_frame = page_frame[handed];
        if (handed == 0) begin
          start_phase_drive = ~start_phase_drive;
          switch_phase_drive = ~switch_phase_drive;
          goes = 1;
          switches = 1;
        end
        handed++;
      end

      // demand path: start, then switch
      if (goes == started && goes < handed && lane_ended && started == switches && queue.size() == 0 && !replay_valid) begin
        if (go_at < 0) go_at = cycle + (stress ? pick(0, 12) : 0);
        if (cycle >= go_at) begin
          start_phase_drive = ~start_phase_drive;
          goes++;
          go_at = -1;
        end
      end
      if (switches < goes && started == goes && out_page == switches && queue.size() == 0) begin
        if (switch_at < 0) switch_at = cycle + (stress ? pick(0, 12) : 0);
        if (cycle >= switch_at) begin
          switch_phase_drive = ~switch_phase_drive;
          switches++;
          switch_at = -1;
          hand_at = cycle + (stress ? pick(0, 200) : 0);
        end
      end

      // fetch issues beats page after page, and stops a page that has ended
      while (issue_page < handed && (issue_beat >= page_beats[issue_page] ||
             (lane_ended && started == issue_page + 1 && !start_valid))) begin
        issue_page++;
        issue_beat = 0;
      end
      if (issue_page < handed && issued - spaced < 10 && (!stress || pick(0, 3) != 0)) begin
        ready_time.push_back(cycle + latency + (stress ? pick(0, 40) : 0));
        beat_page.push_back(issue_page);
        beat_index.push_back(issue_beat);
        issue_beat++;
        issued++;
      end

      beat_valid = 1'b0;
      beat_error = 1'b0;
      beat_first = 1'b0;
      if (delivered < issued && ready_time[delivered] <= cycle && credits > 0 && (!stress || pick(0, 2) != 0)) begin
        int p;
        int b;
        p = beat_page[delivered];
        b = beat_index[delivered];
        beat_valid = 1'b1;
        beat_error = b == page_error_beat[p];
        beat_first = b == 0;
        for (int i = 0; i < 64; i++) begin
          beat_data[i*8 +: 8] = page_comp[p][b * 64 + i];
        end
        credits--;
        delivered++;
      end

      out_ready = stress ? (pick(0, 4) != 0) : 1'b1;
      if (out_valid && out_ready) begin
        check(out_page < count || out_kind == 2'd1, "flit after the last page's end");
        if (out_page < count || out_kind == 2'd1) begin
          check(out_page < switches || out_kind == 2'd1, $sformatf("flit of page %0d before the switch to it", out_page));
          case (out_kind)
            2'd0: begin
              check(out_frame == page_frame[out_page], "frame differs");
              check(out_line == 6'(lines_seen), $sformatf("line %0d out of order, expected %0d", out_line, lines_seen));
              check(lines_seen < page_lines[out_page], $sformatf("line %0d beyond the %0d expected", out_line, page_lines[out_page]));
              check(out_data == page_line(out_page, out_line), $sformatf("line %0d data differs", out_line));
              lines_seen++;
            end
            2'd1: begin
              check(queue.size() > 0, "replayed line without a request");
              if (queue.size() > 0) begin
                check(out_line == 6'(queue[0] % 64), $sformatf("replay line %0d, expected %0d", out_line, queue[0] % 64));
                check(out_data == page_line(queue[0] / 64, queue[0] % 64), $sformatf("replay line %0d data differs", queue[0] % 64));
                void'(queue.pop_front());
              end
            end
            default: begin
              check(lines_seen == page_lines[out_page], $sformatf("end after %0d lines, expected %0d", lines_seen, page_lines[out_page]));
              check(out_kind == ((page_status[out_page] == 0) ? 2'd2 : 2'd3), $sformatf("end kind %0d, expected status %0d", out_kind, page_status[out_page]));
              check(out_status == 4'(page_status[out_page]), $sformatf("end status %0d, expected %0d", out_status, page_status[out_page]));
              end_cycle[out_page] = cycle;
              $display("page %0d clen %0d status %0d lines %0d ends %0d cycles after the stream's start: %s", pages - count + out_page + 1,
                       page_clen[out_page], page_status[out_page], page_lines[out_page], cycle - start_cycle, page_name[out_page]);
              out_page++;
              lines_seen = 0;
              replays_left = replays;
            end
          endcase
        end
      end

      // replays of the page that the demand path holds, until the start
      if (!replay_active) begin
        replay_valid = 1'b0;
        if (replays_left > 0 && lines_seen > 0 && out_page == switches - 1 && goes == started && pick(0, 15) == 0) begin
          replay_valid = 1'b1;
          replay_line = 6'(pick(0, lines_seen - 1));
          replay_page = out_page;
          replays_left--;
        end
      end
      if (replay_valid && replay_ready) begin
        queue.push_back(replay_page * 64 + int'(replay_line));
      end
      replay_active = replay_valid && !replay_ready;

      if (out_page < count && out_page == switches - 1 && started == switches && !lane_ended) begin
        check(!lane_idle, "lane idle before its end flit");
      end
      if (reset_at > 0 && cycle - start_cycle == reset_at) begin
        beat_valid = 1'b0;
        replay_valid = 1'b0;
        start_valid = 1'b0;
        rst = 1'b1;
        start_phase_drive = 1'b0;
        switch_phase_drive = 1'b0;
        repeat (3) begin
          step();
        end
        rst = 1'b0;
        check(lane_idle, "lane not idle after a reset in mid-page");
        check(!out_valid && !lane_credit && !lane_space, "output after a reset in mid-page");
        $display("page %0d reset after %0d cycles with %0d lines out: %s", pages, reset_at, lines_seen, page_name[0]);
        step();
        return;
      end
      if (out_page == count && delivered == issued && !beat_valid && lane_idle && !replay_valid && queue.size() == 0 && credit_due.size() == 0) begin
        break;
      end
      timeout--;
      if (timeout == 0) begin
        check(0, $sformatf("timeout: page %0d, %0d lines, beats %0d of %0d delivered, handed %0d started %0d goes %0d switches %0d",
                           out_page, lines_seen, delivered, issued, handed, started, goes, switches));
        break;
      end
      step();
    end
    beat_valid = 1'b0;
    replay_valid = 1'b0;
    start_valid = 1'b0;
    check(lane_ended, "lane_ended low after the end");
    check(credits == 2, $sformatf("%0d credits held after the pages, expected 2", credits));
    check(spaced == delivered, $sformatf("%0d space pulses for %0d beats", spaced, delivered));
    page_cycles = end_cycle[0] - start_cycle;
    stream_cycles = (count > 1) ? (end_cycle[count - 1] - end_cycle[0]) / (count - 1) : page_cycles;
    step();
  endtask

  task automatic run_pair(int mode_a, int error_a, int mode_b, int error_b, string name);
    prepare_page(0, mode_a, error_a, name);
    prepare_page(1, mode_b, error_b, name);
    run_stream(2, 1, 8, 40);
  endtask

  task automatic run_page(int mode, int error_kind, bit stress, int replays, int latency, string name, int reset_at = 0);
    prepare_page(0, mode, error_kind, name);
    run_stream(1, stress, replays, latency, reset_at);
  endtask

  task automatic run_script(int script [$], int clen_change, int error_point, string name);
    prepare_script(0, script, clen_change, error_point, name);
    run_stream(1, 0, 0, 20);
  endtask

  // test sequence

  initial begin
    rst = 1'b1;
    start_valid = 1'b0;
    start_clen = '0;
    start_frame = '0;
    beat_valid = 1'b0;
    beat_data = '0;
    beat_error = 1'b0;
    beat_first = 1'b0;
    replay_valid = 1'b0;
    replay_line = '0;
    out_ready = 1'b1;
    repeat (5) step();
    rst = 1'b0;
    repeat (3) step();
    check(!$isunknown({lane_credit, lane_space, lane_ended, lane_idle, replay_ready, out_valid}), "control output unknown after reset");
    check(lane_idle, "lane not idle after reset");

    run_page(G_LITERAL, E_NONE, 0, 0, 20, "all literal");
    $display("FIGURE lane_cycles_all_literal %0d", page_cycles);
    run_page(G_LONG, E_NONE, 0, 0, 20, "long matches");
    $display("FIGURE lane_cycles_long_matches %0d", page_cycles);
    run_page(G_SHORT, E_NONE, 0, 0, 20, "short overlapping");
    $display("FIGURE lane_cycles_short_matches %0d", page_cycles);
    run_page(G_MIXED, E_NONE, 0, 0, 20, "mixed");
    run_page(G_EXTENSION, E_NONE, 0, 0, 20, "extension bytes");
    run_page(G_MATCH_END, E_NONE, 0, 0, 20, "ends on a match");
    run_page(G_MATCH_END, E_NO_LAST_TOKEN, 0, 0, 20, "no token after match");
    run_page(G_MIXED, E_OFFSET_ZERO, 0, 0, 20, "offset zero");
    run_page(G_SHORT, E_OFFSET_FAR, 0, 0, 20, "offset past output");
    run_page(G_LONG, E_OVERFLOW, 0, 0, 20, "output past 4096");
    run_page(G_LITERAL, E_OVERFLOW, 0, 0, 20, "literal past 4096");
    run_page(G_MIXED, E_LEFTOVER, 0, 0, 20, "input left over");
    run_page(G_MIXED, E_SHORT_CLEN, 0, 0, 20, "input past clen");
    run_page(G_LITERAL, E_SHORT_CLEN, 0, 0, 20, "literal past clen");
    run_page(G_MIXED, E_CLEN_ZERO, 0, 0, 20, "clen zero");
    run_page(G_MIXED, E_CLEN_BIG, 0, 0, 20, "clen above 4352");
    run_page(G_LITERAL, E_BEAT, 0, 0, 20, "beat error literal");
    run_page(G_MIXED, E_BEAT, 1, 4, 20, "beat error mixed");
    run_page(G_SHORT, E_NONE, 1, 12, 20, "replays short");
    run_page(G_LONG, E_NONE, 1, 12, 20, "replays long");
    run_page(G_LITERAL, E_NONE, 1, 12, 60, "replays literal");
    run_page(G_MIXED, E_NONE, 1, 6, 20, "reset in mid-page", 300);
    run_page(G_SHORT, E_NONE, 0, 0, 20, "first page after reset");

    // pages back to back, each page's beats requested behind the one before
    for (int n = 0; n < 6; n++) begin
      prepare_page(n, G_LITERAL, E_NONE, "literal stream");
    end
    run_stream(6, 0, 0, 60);
    $display("FIGURE lane_cycles_literal_stream %0d", stream_cycles);
    $display("FIGURE lane_cycles_end_check_to_next_token %0d", switch_cycles);
    run_pair(G_LITERAL, E_BEAT, G_LITERAL, E_NONE, "read error, next page in flight");
    run_pair(G_MIXED, E_OFFSET_ZERO, G_MIXED, E_NONE, "decode error, next page in flight");
    run_pair(G_LITERAL, E_SHORT_CLEN, G_LONG, E_NONE, "input past clen, next page in flight");
    run_pair(G_LITERAL, E_NONE, G_LITERAL, E_BEAT, "read error on the next page");
    run_pair(G_MIXED, E_CLEN_ZERO, G_SHORT, E_NONE, "clen zero, then a page");
    run_pair(G_SHORT, E_NONE, G_MIXED, E_CLEN_BIG, "a page, then clen above 4352");
    run_pair(G_MIXED, E_NONE, G_MIXED, E_NONE, "replays at the switch");

    // an early decode error with beats still to come, a page without beats, then a page
    prepare_page(0, G_MIXED, E_OFFSET_ZERO, "early error, then clen zero");
    prepare_page(1, G_MIXED, E_CLEN_ZERO, "clen zero after an early error");
    prepare_page(2, G_LITERAL, E_NONE, "a page after clen zero");
    run_stream(3, 0, 0, 80);
    prepare_page(0, G_MIXED, E_CLEN_BIG, "clen above 4352 first");
    prepare_page(1, G_LONG, E_NONE, "a page after clen above 4352");
    run_stream(2, 1, 4, 80);
    for (int n = 0; n < 12; n++) begin
      int count;
      count = pick(2, 5);
      for (int s = 0; s < count; s++) begin
        int mode;
        int error_kind;
        mode = pick(0, 5);
        error_kind = (pick(0, 2) == 0) ? pick(1, 9) : E_NONE;
        if (error_kind == E_NO_LAST_TOKEN) mode = G_MATCH_END;
        prepare_page(s, mode, error_kind, $sformatf("stream %0d/%0d", mode, error_kind));
      end
      run_stream(count, pick(0, 1) == 1, pick(0, 8), pick(5, 80));
    end
    for (int n = 0; n < 40; n++) begin
      int mode;
      int error_kind;
      mode = pick(0, 5);
      error_kind = (pick(0, 2) == 0) ? pick(1, 9) : E_NONE;
      if (error_kind == E_NO_LAST_TOKEN) mode = G_MATCH_END;
      run_page(mode, error_kind, pick(0, 1) == 1, pick(0, 8), pick(5, 80), $sformatf("random %0d/%0d", mode, error_kind));
    end

    // literal runs and matches checked whole at their lengths
    run_script('{4096}, 1, 0, "4096 literals, input left over");
    run_script('{4096}, -1, 0, "4096 literals, one byte past clen");
    run_script('{300, 120, 40, 3956}, 0, 340, "last run past 4096");
    run_script('{300, 120, 40, 3757}, 0, 340, "last run past 4096 by one");
    run_script('{300, 120, 40, 3756}, 0, -1, "last run to 4096");
    run_script('{500, 64, 3696, 0}, 0, 500, "match past 4096");
    run_script('{2000, 1000, 2097, 0}, 0, 2000, "match past 4096 by one");
    run_script('{2000, 1000, 2096, 0}, 0, -1, "match to 4096");
    run_script('{300, 120, 40, 3956}, -1000, 340, "last run past 4096 and clen");
    run_script('{1000, 500, 148, 12, 1000, 2936, 0}, -16, 1148, "short run past clen across a line");
    run_script('{100, 50, 3990, 14}, 0, 4090, "short last run past 4096");
    run_script('{100, 50, 3982, 14}, 1, 4082, "short last run, input left over");
    run_script('{100, 50, 3977, 2, 30, 18, 0}, 0, 4079, "short match past 4096 by one");
    run_script('{100, 50, 3976, 2, 30, 18, 0}, 0, -1, "short match to 4096");

    if (errors == 0) begin
      $display("PASS pfe_lane_tb %0d pages", pages);
    end else begin
      $display("FAIL pfe_lane_tb %0d errors in %0d pages", errors, pages);
    end
    $finish;
  end

endmodule
