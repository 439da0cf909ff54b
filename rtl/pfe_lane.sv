module pfe_lane #(
  parameter int LANE_ID = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start_valid,
  input  logic [12:0]  start_clen,
  input  logic [39:0]  start_frame,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic         beat_error,
  input  logic         beat_first,

  output logic         lane_credit,
  output logic         lane_space,
  output logic         lane_ended,
  output logic         lane_idle,
  output logic         lane_phase,

  input  logic         start_phase,
  input  logic         switch_phase,

  input  logic         replay_valid,
  input  logic [5:0]   replay_line,
  output logic         replay_ready,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_kind,
  output logic [5:0]   out_line,
  output logic [511:0] out_data,
  output logic [3:0]   out_status,
  output logic [39:0]  out_frame
);

  // one-hot, so that each state is a flop output
  typedef enum logic [9:0] {
    S_IDLE = 10'b0000000001,
    S_TOKEN = 10'b0000000010,
    S_LITERAL_EXT = 10'b0000000100,
    S_LITERAL = 10'b0000001000,
    S_OFFSET = 10'b0000010000,
    S_MATCH_EXT = 10'b0000100000,
    S_MATCH = 10'b0001000000,
    S_END_LINE = 10'b0010000000,
    S_END_FLIT = 10'b0100000000,
    S_DONE = 10'b1000000000
  } state_t;

  typedef enum logic [2:0] {
    OP_LITERAL,
    OP_MATCH,
    OP_REPLAY_LOW,
    OP_REPLAY_HIGH,
    OP_LAST_LINE,
    OP_END
  } op_t;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_DECODE = 2'd1;
  localparam logic [1:0] STATUS_READ = 2'd2;

  if (LANE_ID < 0 || LANE_ID > 7) begin : g_lane_id_check
    $error("LANE_ID must be 0 to 7");
  end

  // lane clock gate

  logic gclk;
  logic lane_wake;
  logic lane_active;
  logic lane_enable;
  logic start_phase_q;
  logic switch_phase_q;

  // a phase change from the demand path wakes the lane so that its register takes it
  assign lane_wake = rst | start_valid | beat_valid | replay_valid | (start_phase != start_phase_q) | (switch_phase != switch_phase_q);
  assign lane_enable = lane_wake | lane_active;

  pfe_clock_gate u_clock_gate (
    .CLK  (clk),
    .ENA  (lane_enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

  // page state

  state_t      state;
  logic        at_idle;
  logic        at_token;
  logic        at_literal_ext;
  logic        at_literal;
  logic        at_offset;
  logic        at_match_ext;
  logic        at_match;
  logic        at_end_line;
  logic        at_end_flit;
  logic        at_done;
  logic        page_live;
  logic        beat_fault;
  logic        end_flush;
  logic [1:0]  end_status;
  logic [39:0] frame;
  logic        page_started;
  logic        switched;

  assign at_idle = state[0];
  assign at_token = state[1];
  assign at_literal_ext = state[2];
  assign at_literal = state[3];
  assign at_offset = state[4];
  assign at_match_ext = state[5];
  assign at_match = state[6];
  assign at_end_line = state[7];
  assign at_end_flit = state[8];
  assign at_done = state[9];

  always_ff @(posedge gclk) begin
    if (rst) begin
      start_phase_q <= 1'b0;
      switch_phase_q <= 1'b0;
    end else begin
      start_phase_q <= start_phase;
      switch_phase_q <= switch_phase;
    end
  end

  // the demand path has taken the lane's page as current, so its flits may leave
  assign switched = switch_phase_q == lane_phase;

  // held page

  logic        held_valid;
  logic [12:0] held_clen;
  logic [39:0] held_frame;
  logic        held_bad;
  logic        held_seen;
  logic        held_fault;
  logic        await_first;
  logic        start_go;
  logic        stale_input;
  logic        replay_pending;
  logic        replay_high;

  always_ff @(posedge gclk) begin
    if (start_valid) begin
      held_clen <= start_clen;
      held_frame <= start_frame;
      held_bad <= (start_clen == 13'd0) | (start_clen > 13'd4352);
    end
  end

  // The old page's replays all reach the lane before start_phase turns, and
  // are issued ahead of the new page's first chunk.
  assign start_go = held_valid & (at_idle | at_done) & (start_phase_q != lane_phase) & ~replay_pending & ~replay_high & ~stale_input;

  always_ff @(posedge gclk) begin
    if (rst) begin
      page_started <= 1'b0;
      lane_phase <= 1'b0;
    end else if (start_go) begin
      page_started <= 1'b1;
      lane_phase <= ~lane_phase;
    end
  end

  always_ff @(posedge gclk) begin
    if (start_go) begin
      frame <= held_frame;
    end
  end

  // landing registers

  logic [511:0]      landing_0;
  logic [511:0]      landing_1;
  logic [1:0]        landing_full;
  logic [1:0]        landing_next;
  logic              landing_write_sel;
  logic              landing_read_sel;
  logic [7:0]        drain_sel;
  logic [2:0]        drain_word;
  logic              beat_next;
  logic              beat_take;
  logic              beat_drop;
  logic              beat_take_q;
  logic              beat_drop_q;
  logic              beat_next_q;
  logic              beat_slot_q;
  logic              take_next_ok;
  logic              take_current_ok;
  logic [7:0][63:0]  drain_words;
  logic              drain_stale;
  logic              drain_go;
  logic              drain_last;
  logic [63:0]       drain_data;
  logic [5:0]        fifo_write_ptr;
  logic [5:0]        fifo_read_ptr;
  logic [6:0]        fifo_count;
  logic [6:0]        fifo_count_next;
  logic [6:0]        current_count;
  logic [6:0]        current_count_next;
  logic              fifo_full;
  logic              fifo_empty;
  logic              current_empty;

  // A beat belongs to the held page once that page's first beat has come, or
  // if it is marked first while the current page's own first beat is not
  // awaited. Every other beat is the current page's, and is taken only while
  // that page is live, has not failed and has had its first beat.
  assign take_next_ok = held_valid & ~held_fault;
  assign take_current_ok = page_live & ~beat_fault;
  assign beat_next = held_valid & (held_seen | (beat_first & ~await_first));
  assign beat_take = beat_valid & ~beat_error & (beat_next ? take_next_ok : (take_current_ok & (~await_first | beat_first)));
  assign beat_drop = beat_valid & ~beat_take;

  // a current page's beat left in a landing register after the page has ended
  // is emptied without a write
  assign drain_stale = landing_full[landing_read_sel] & ~landing_next[landing_read_sel] & ~page_live;
  assign drain_go = landing_full[landing_read_sel] & ~drain_stale & ~fifo_full;
  assign drain_last = drain_go & (drain_word == 3'd7);
  assign stale_input = (landing_full[0] & ~landing_next[0]) | (landing_full[1] & ~landing_next[1]) | (beat_take_q & ~beat_next_q);

  // A landing register's credit is returned as its first word is written, if
  // the FIFO has room for all eight, so that the drain then runs without a
  // stop. A beat sent on that credit passes the lane's credit flops, fetch's
  // two credit registers, the sender's cycle and the pin and centre registers,
  // so it reaches the register at least one cycle after the eighth word has
  // left. The register's credit is otherwise returned when it empties.
  logic early_credit;
  logic credit_taken;

  assign early_credit = drain_go & (drain_word == 3'd0) & (fifo_count <= 7'd56);

  // the read select has one copy per word, as one flop cannot drive the
  // whole 512-bit multiplexer in time
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      drain_words[w] = drain_sel[w] ? landing_1[w*64 +: 64] : landing_0[w*64 +: 64];
    end
  end

  assign drain_data = drain_words[drain_word];

  // each landing register has its own clock gate, which saves a hold
  // multiplexer on every one of its bits; the gates take the lane's enable
  // rather than its gated clock, so that no register sits behind two gates
  logic [1:0] landing_clk;

  pfe_clock_gate u_landing_gate_0 (
    .CLK  (clk),
    .ENA  (lane_enable & beat_take & ~landing_write_sel),
    .SE   (scan_en),
    .GCLK (landing_clk[0])
  );

  pfe_clock_gate u_landing_gate_1 (
    .CLK  (clk),
    .ENA  (lane_enable & beat_take & landing_write_sel),
    .SE   (scan_en),
    .GCLK (landing_clk[1])
  );

  always_ff @(posedge landing_clk[0]) begin
    landing_0 <= beat_data;
  end

  always_ff @(posedge landing_clk[1]) begin
    landing_1 <= beat_data;
  end

  // beat_valid and beat_error come from across the die, so only the capture
  // uses them directly and everything else counts from registered copies;
  // a beat taken as the held page's in the cycle of the start is the new
  // current page's
  always_ff @(posedge gclk) begin
    if (rst) begin
      beat_take_q <= 1'b0;
      beat_drop_q <= 1'b0;
    end else begin
      beat_take_q <= beat_take;
      beat_drop_q <= beat_drop;
    end
    beat_next_q <= beat_next & ~start_go;
    beat_slot_q <= landing_write_sel;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      landing_write_sel <= 1'b0;
    end else if (beat_take) begin
      landing_write_sel <= ~landing_write_sel;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      landing_full <= '0;
      landing_next <= '0;
      landing_read_sel <= 1'b0;
      drain_sel <= '0;
      drain_word <= '0;
    end else begin
      if (beat_take_q) begin
        landing_full[beat_slot_q] <= 1'b1;
        landing_next[beat_slot_q] <= beat_next_q;
      end
      if (start_go) begin
        landing_next <= '0;
      end
      if (drain_go) begin
        drain_word <= drain_word + 3'd1;
      end
      if (drain_last || drain_stale) begin
        landing_full[landing_read_sel] <= 1'b0;
        landing_read_sel <= ~landing_read_sel;
        drain_sel <= ~drain_sel;
        drain_word <= '0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || drain_last || drain_stale) begin
      credit_taken <= 1'b0;
    end else if (early_credit) begin
      credit_taken <= 1'b1;
    end
  end

  // held page and first-beat tracking
  logic held_seen_now;

  assign held_seen_now = held_seen | (beat_valid & beat_next);

  always_ff @(posedge gclk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_seen <= 1'b0;
      held_fault <= 1'b0;
      await_first <= 1'b0;
      beat_fault <= 1'b0;
    end else begin
      if (start_valid) begin
        held_valid <= 1'b1;
        held_seen <= 1'b0;
        held_fault <= 1'b0;
      end else if (start_go) begin
        held_valid <= 1'b0;
      end else begin
        held_seen <= held_seen_now;
        if (beat_valid && beat_error && beat_next) begin
          held_fault <= 1'b1;
        end
      end
      if (start_go) begin
        await_first <= ~held_bad & ~held_seen_now;
        beat_fault <= held_fault | (beat_valid & beat_error & beat_next);
      end else begin
        if (beat_valid && beat_first && !beat_next) begin
          await_first <= 1'b0;
        end
        if (beat_valid && beat_error && !beat_next && page_live && (!await_first || beat_first)) begin
          beat_fault <= 1'b1;
        end
      end
    end
  end

  // input fifo
  // The FIFO holds the current page's words and then the held page's. The
  // read side takes only current words while the page is live, and the held
  // page's once the current page's have been dropped at its end.

  logic        fifo_read;
  logic        read_allowed;
  logic        read_pending;
  logic [63:0] fifo_read_data;
  logic        word_valid;
  logic [7:0][7:0] word_q;
  logic        word_append;
  logic        read_move;
  logic [4:0]  in_count;
  logic [4:0]  in_count_copy;
  logic        buffer_room;

  // the buffer holds 24 bytes so that a whole word can still be appended
  // after a one- or two-byte take, which keeps literal chunks at 8 bytes
  assign word_append = word_valid & buffer_room;
  assign read_move = read_pending & (~word_valid | word_append);
  assign read_allowed = page_live ? ~current_empty : (held_valid & ~fifo_empty);
  assign fifo_read = read_allowed & ~end_flush & (~read_pending | read_move);

  pfe_ram_fifo u_fifo (
    .clk           (gclk),
    .write_enable  (drain_go),
    .write_address (fifo_write_ptr),
    .write_data    (drain_data),
    .write_mask    ('1),
    .read_enable   (fifo_read),
    .read_address  (fifo_read_ptr),
    .read_data     (fifo_read_data)
  );

  // at the end the current page's words are skipped, so the read pointer
  // lands on the held page's first word
  always_comb begin
    fifo_count_next = fifo_count + {6'd0, drain_go} - {6'd0, fifo_read};
    current_count_next = current_count + {6'd0, drain_go & ~landing_next[landing_read_sel]} - {6'd0, fifo_read & page_live};
    if (end_flush) begin
      fifo_count_next = fifo_count_next - current_count;
      current_count_next = '0;
    end
    if (start_go) begin
      current_count_next = fifo_count_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_count <= '0;
      current_count <= '0;
      fifo_full <= 1'b0;
      fifo_empty <= 1'b1;
      current_empty <= 1'b1;
      read_pending <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (drain_go) begin
        fifo_write_ptr <= fifo_write_ptr + 6'd1;
      end
      if (end_flush) begin
        fifo_read_ptr <= fifo_read_ptr + current_count[5:0];
      end else if (fifo_read) begin
        fifo_read_ptr <= fifo_read_ptr + 6'd1;
      end
      fifo_count <= fifo_count_next;
      current_count <= current_count_next;
      fifo_full <= fifo_count_next == 7'd64;
      fifo_empty <= fifo_count_next == 7'd0;
      current_empty <= current_count_next == 7'd0;
      if (end_flush) begin
        read_pending <= 1'b0;
        word_valid <= 1'b0;
      end else begin
        read_pending <= fifo_read | (read_pending & ~read_move);
        word_valid <= read_move | (word_valid & ~word_append);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (read_move) begin
      word_q <= fifo_read_data;
    end
  end

  // input byte buffer

  logic [23:0][7:0] in_buf;
  // rows 24 to 39 stay zero, so that a step of up to 15 bytes reads no x
  logic [39:0][7:0] merged;
  logic [4:0]       merged_count;
  logic [4:0]       moved_count;
  logic [3:0]       take;

  always_comb begin
    merged = '0;
    for (int i = 0; i < 24; i++) begin
      merged[i] = in_buf[i];
      if (word_append && (5'(i) >= in_count) && (5'(i) < in_count + 5'd8)) begin
        merged[i] = word_q[3'(5'(i) - in_count)];
      end
    end
    merged_count = in_count + (word_append ? 5'd8 : 5'd0);
  end

  // token parser

  // the counters add only up to 15 a cycle, so the low four bits are added
  // and the upper bits picked by the carry, which keeps the loop short
  function automatic logic [12:0] step_up(logic [12:0] value, logic [3:0] amount);
    logic [4:0] low;
    low = {1'b0, value[3:0]} + {1'b0, amount};
    return {low[4] ? value[12:4] + 9'd1 : value[12:4], low[3:0]};
  endfunction

  function automatic logic [12:0] step_down(logic [12:0] value, logic [3:0] amount);
    logic [4:0] low;
    low = {1'b0, value[3:0]} - {1'b0, amount};
    return {low[4] ? value[12:4] - 9'd1 : value[12:4], low[3:0]};
  endfunction

  function automatic logic [3:0] copy_size(logic [11:0] distance, logic [3:0] full);
    if ((distance[11:3] == 9'd0) && ({1'b0, distance[2:0]} < full)) begin
      return {1'b0, distance[2:0]};
    end else begin
      return full;
    end
  endfunction

  // whether at least 8 bytes remain after a step of 8, or of a small offset
  function automatic logic rem_big_after(logic [12:0] value, logic step_small, logic [2:0] step);
    return (value[12:4] != 9'd0) | (step_small & value[3] & (value[2:0] >= step));
  endfunction

  function automatic logic [12:0] extend(logic [12:0] value, logic [7:0] amount);
    logic [8:0] low;
    low = {1'b0, value[7:0]} + {1'b0, amount};
    if (!low[8]) begin
      return {value[12:8], low[7:0]};
    end else if (value[12:8] == 5'h1f) begin
      return 13'h1fff;
    end else begin
      return {value[12:8] + 5'd1, low[7:0]};
    end
  endfunction

  logic [12:0] lit_rem;
  logic [12:0] match_rem;
  logic        match_ext;
  logic [11:0] offset_q;
  logic [12:0] out_pos;
  logic [12:0] in_room;
  logic        length_over;
  logic        run_fill;
  logic        token_busy;
  logic        issue_chunk;
  logic        issue_last_line;
  logic        issue_end;
  logic [5:0]  replay_line_q;

  logic        parsing;
  logic        replay_go;
  logic        decode_turn;
  logic [3:0]  lit_chunk;
  logic [3:0]  match_chunk;
  logic [3:0]  offset_chunk;
  logic [3:0]  match_full;
  logic        match_full_last;
  logic        offset_small;
  logic [3:0]  match_step;
  logic        lit_last;
  logic        match_last;
  logic [3:0]  need;
  logic [3:0]  chunk;
  logic [3:0]  chunk_full;
  logic [12:0] length_base;
  logic [7:0]  length_byte;
  logic [12:0] length_sum;
  logic        match_short;
  logic        short_room;
  logic        short_data;
  logic        line_wait;
  logic        input_dry;
  logic [15:0] offset;
  logic        offset_bad;
  logic [11:0] match_offset;
  logic        page_at_end;
  logic        advance;
  logic        move;
  logic        finish_ok;
  logic        decode_error;
  logic        input_error;
  logic        line_done;
  logic        lit_big;
  logic        match_big;
  logic [12:0] out_pos_next;
  logic [12:0] in_room_next;

  assign parsing = at_token | at_literal_ext | at_literal | at_offset | at_match_ext | at_match;
  assign replay_ready = ~replay_pending & page_started;
  assign replay_go = replay_pending & ~token_busy & ~replay_high;
  assign decode_turn = parsing & ~replay_go & ~replay_high;

  assign lit_chunk = lit_big ? 4'd8 : {1'b0, lit_rem[2:0]};
  assign match_full = match_big ? 4'd8 : {1'b0, match_rem[2:0]};
  assign lit_last = (lit_rem[12:4] == 9'd0) & (~lit_rem[3] | (lit_rem[2:0] == 3'd0));
  assign match_full_last = (match_rem[12:4] == 9'd0) & (~match_rem[3] | (match_rem[2:0] == 3'd0));

  // an offset below 8 copies at most offset bytes a cycle and doubles after
  // each chunk, so a chunk never reads bytes that it writes itself
  assign offset_small = match_offset[11:3] == 9'd0;
  assign offset_chunk = copy_size(offset[11:0], match_full);
  assign match_chunk = copy_size(offset_q, match_full);
  assign match_step = offset_small ? {1'b0, match_offset[2:0]} : 4'd8;
  assign match_last = offset_small ? ((match_rem[12:3] == 10'd0) & (match_rem[2:0] <= match_offset[2:0])) : match_full_last;

  assign need = ({4{at_token | at_literal_ext | at_match_ext}} & 4'd1) | ({4{at_offset}} & 4'd2) | ({4{at_literal}} & lit_chunk);
  assign chunk = ({4{at_literal}} & lit_chunk) | ({4{at_offset & ~match_ext}} & offset_chunk) | ({4{at_match}} & match_chunk);
  assign chunk_full = ({4{at_literal}} & lit_chunk) | ({4{(at_offset & ~match_ext) | at_match}} & match_full);

  // after a read-data error no byte past the bad beat arrives, so a parser
  // that waits for input with none of its page's left in the lane ends the page
  assign input_dry = beat_fault & ~stale_input & current_empty & ~read_pending & ~word_valid;
  assign short_room = (in_room[12:4] == 9'd0) & (in_room[3:0] < need);
  // in_count drives the whole byte merge, so the parser reads a copy
  assign short_data = in_count_copy < {1'b0, need};
  // a chunk in the last word of a line may complete it, and then needs the
  // output register, so it waits while the register is owed to another flit
  // until the demand path has switched to this page no line of it may leave
  assign line_wait = (chunk_full != 4'd0) & (token_busy | ~switched) & (out_pos[5:3] == 3'd7) & (out_pos[11:6] != 6'd63);
  assign page_at_end = at_offset & out_pos[12];
  assign offset = {in_buf[1], in_buf[0]};
  assign offset_bad = (offset == 16'd0) | ({3'd0, offset} > {6'd0, out_pos});
  assign match_offset = at_offset ? offset[11:0] : offset_q;

  // Each literal run and match is checked whole at its length, before any of
  // it is written. The length so far is compared against the output and
  // input left as each of its fields is read, and the flags are read in the
  // next state, so no wide compare joins the decode path. The token's count
  // and every extension byte share one adder.
  assign length_base = ({13{at_literal_ext}} & lit_rem) | ({13{at_match_ext}} & match_rem);
  assign length_byte = at_token ? {4'd0, in_buf[0][7:4]} : in_buf[0];
  assign length_sum = extend(length_base, length_byte);
  // a match with extension bytes is longer than 18, so one that passes 4096
  // even at 19 ends the page at the offset
  assign match_short = out_pos[12] | ((out_pos[11:5] == 7'h7f) & ({1'b0, out_pos[4:0]} + {1'b0, match_rem[4:0]} > 6'd32));

  always_comb begin
    finish_ok = 1'b0;
    decode_error = 1'b0;
    input_error = 1'b0;
    if (decode_turn) begin
      if (page_at_end) begin
        finish_ok = ~run_fill;
        decode_error = run_fill;
      end else if ((at_literal & (length_over | run_fill)) | (at_match & length_over)) begin
        decode_error = 1'b1;
      end else if (short_room) begin
        decode_error = 1'b1;
      end else if (short_data) begin
        input_error = input_dry;
      end else if (at_offset && (offset_bad || match_short)) begin
        decode_error = 1'b1;
      end
    end
  end

  // move leaves out the error terms and steps the buffer, the counters and
  // the state; a cycle that ends the page flushes the buffer and sets the
  // state, so what it moved does not matter, and only advance issues a chunk
  assign move = decode_turn & ~short_data & ~line_wait;
  assign advance = move & ~finish_ok & ~decode_error;
  assign take = move ? need : 4'd0;
  // a chunk is at most 8 bytes, so only one that starts in the last word of
  // a line can complete it
  assign line_done = (out_pos[5:3] == 3'd7) & ({1'b0, out_pos[2:0]} + chunk >= 4'd8) & (out_pos[11:6] != 6'd63);
  assign moved_count = merged_count - {1'b0, need};
  assign out_pos_next = step_up(out_pos, chunk);
  assign in_room_next = step_down(in_room, need);

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= S_IDLE;
      page_live <= 1'b0;
      lane_ended <= 1'b1;
      end_flush <= 1'b0;
      end_status <= STATUS_OK;
      in_count <= '0;
      in_count_copy <= '0;
      buffer_room <= 1'b1;
    end else begin
      end_flush <= 1'b0;
      // the input buffer is not cleared at a start, as it already holds the
      // held page's first bytes
      if (end_flush) begin
        in_count <= '0;
        in_count_copy <= '0;
        buffer_room <= 1'b1;
      end else begin
        in_count <= move ? moved_count : merged_count;
        in_count_copy <= move ? moved_count : merged_count;
        buffer_room <= move ? (moved_count <= 5'd16) : (merged_count <= 5'd16);
      end
      if (start_go) begin
        state <= held_bad ? S_END_FLIT : S_TOKEN;
        page_live <= ~held_bad;
        lane_ended <= held_bad;
        end_status <= held_bad ? STATUS_DECODE : STATUS_OK;
      end else begin
        if (move) begin
          if (at_token) begin
            if (in_buf[0][7:4] == 4'd15) begin
              state <= S_LITERAL_EXT;
            end else if (in_buf[0][7:4] != 4'd0) begin
              state <= S_LITERAL;
            end else begin
              state <= S_OFFSET;
            end
          end else if (at_literal_ext) begin
            if (in_buf[0] != 8'd255) begin
              state <= S_LITERAL;
            end
          end else if (at_literal) begin
            if (lit_last) begin
              state <= S_OFFSET;
            end
          end else if (at_offset) begin
            if (match_ext) begin
              state <= S_MATCH_EXT;
            end else if (match_last) begin
              state <= S_TOKEN;
            end else begin
              state <= S_MATCH;
            end
          end else if (at_match_ext) begin
            if (in_buf[0] != 8'd255) begin
              state <= S_MATCH;
            end
          end else if (at_match) begin
            if (match_last) begin
              state <= S_TOKEN;
            end
          end
        end
        // line 63 stays in the assembly register until the end check has
        // passed, so a page that ends in error never emits it
        if (finish_ok || decode_error || input_error) begin
          page_live <= 1'b0;
          lane_ended <= 1'b1;
          end_flush <= 1'b1;
          end_status <= finish_ok ? STATUS_OK : (decode_error ? STATUS_DECODE : STATUS_READ);
          state <= finish_ok ? S_END_LINE : S_END_FLIT;
        end
        if (issue_last_line) begin
          state <= S_END_FLIT;
        end
        if (issue_end) begin
          state <= S_DONE;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 24; i++) begin
      in_buf[i] <= merged[i + int'(take)];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || start_go) begin
      out_pos <= '0;
      in_room <= rst ? 13'd0 : held_clen;
    end else if (move) begin
      in_room <= in_room_next;
      out_pos <= out_pos_next;
    end
  end

  // whole-length checks
  // An extension byte only adds to the length, with less input left, so the
  // last one's compare covers the earlier ones. A match without extension
  // bytes finds length_over clear, as the run before it has passed. in_room
  // still counts the field's own byte.
  always_ff @(posedge gclk) begin
    if (move && (at_token || at_literal_ext || at_match_ext)) begin
      length_over <= ({1'b0, length_sum} + {1'b0, out_pos} > 14'h1000) | (~at_match_ext & (length_sum >= in_room));
      run_fill <= ({1'b0, length_sum} + {1'b0, out_pos} == 14'h1000) & ({1'b0, length_sum} + 14'd1 != {1'b0, in_room});
    end
  end

  // stale values in a state that does not use them are harmless, so
  // these take no reset
  always_ff @(posedge gclk) begin
    if (move) begin
      if (at_token) begin
        lit_rem <= {9'd0, in_buf[0][7:4]};
        lit_big <= in_buf[0][7];
        match_rem <= {9'd0, in_buf[0][3:0]} + 13'd4;
        match_big <= in_buf[0][3] | in_buf[0][2];
        match_ext <= in_buf[0][3:0] == 4'd15;
      end
      if (at_literal_ext) begin
        lit_rem <= length_sum;
        lit_big <= 1'b1;
      end
      // a remainder is left stale after the last chunk, which leaves the
      // state, so a full chunk is taken off in every other case
      if (at_literal) begin
        lit_rem <= {lit_rem[12:3] - 10'd1, lit_rem[2:0]};
        lit_big <= lit_rem[12:4] != 9'd0;
      end
      if (at_offset) begin
        offset_q <= (offset_small && !match_ext) ? {offset[10:0], 1'b0} : offset[11:0];
        if (!match_ext) begin
          match_rem <= step_down(match_rem, match_step);
          match_big <= rem_big_after(match_rem, offset_small, match_offset[2:0]);
        end
      end
      if (at_match_ext) begin
        match_rem <= length_sum;
        match_big <= 1'b1;
      end
      if (at_match) begin
        match_rem <= step_down(match_rem, match_step);
        match_big <= rem_big_after(match_rem, offset_small, match_offset[2:0]);
        if (offset_small) begin
          offset_q <= {offset_q[10:0], 1'b0};
        end
      end
    end
  end

  // read-data credits and space

  logic [2:0] credit_owed;
  logic [2:0] credit_add;
  logic [3:0] beats_held;
  logic [3:0] held_beats;
  logic [4:0] space_owed;
  logic [4:0] space_add;
  logic [2:0] read_word;
  logic       beat_read;
  logic [4:0] space_total;
  logic       take_current_q;

  // A beat's space is returned as its eighth word leaves the FIFO, as the
  // read side has storage of its own. Each page's input starts at a beat, and
  // the flush resets the word count. beats_held counts the current page's
  // beats not yet read out and held_beats the held page's. A landing register
  // frees its credit as described above, and the flush returns the space of
  // every current beat, with one taken in the cycle before, which is not yet
  // counted.
  assign take_current_q = beat_take_q & ~beat_next_q;
  assign beat_read = fifo_read & (read_word == 3'd7);

  always_ff @(posedge gclk) begin
    if (rst || end_flush) begin
      read_word <= '0;
    end else if (fifo_read) begin
      read_word <= read_word + 3'd1;
    end
  end

  always_comb begin
    credit_add = {2'd0, beat_drop_q} + {2'd0, early_credit | ((drain_last | drain_stale) & ~credit_taken)};
    space_add = {4'd0, beat_drop_q};
    if (end_flush) begin
      space_add = space_add + {1'b0, beats_held} + {4'd0, take_current_q};
    end else begin
      space_add = space_add + {4'd0, beat_read};
    end
  end

  // the space pulse leaves in the cycle after the return, as it closes the
  // loop that bounds the read latency at full rate
  assign space_total = space_owed + space_add;

  always_ff @(posedge gclk) begin
    if (rst) begin
      credit_owed <= '0;
      space_owed <= '0;
      beats_held <= '0;
      held_beats <= '0;
      lane_credit <= 1'b0;
      lane_space <= 1'b0;
    end else begin
      credit_owed <= credit_owed + credit_add - {2'd0, credit_owed != 3'd0};
      space_owed <= space_total - {4'd0, space_total != 5'd0};
      lane_credit <= credit_owed != 3'd0;
      lane_space <= space_total != 5'd0;
      if (start_go) begin
        beats_held <= held_beats + {3'd0, beat_take_q} - {3'd0, beat_read};
        held_beats <= '0;
      end else begin
        held_beats <= held_beats + {3'd0, beat_take_q & beat_next_q} - {3'd0, beat_read & ~page_live};
        if (end_flush) begin
          beats_held <= '0;
        end else begin
          beats_held <= beats_held + {3'd0, take_current_q} - {3'd0, beat_read & page_live};
        end
      end
    end
  end

  // descriptor issue

  logic token_take;
  logic out_accept;

  assign issue_chunk = advance & (chunk_full != 4'd0);
  assign issue_last_line = at_end_line & ~token_busy & ~replay_pending & switched;
  assign issue_end = at_end_flit & ~token_busy & ~replay_pending & switched;
  assign token_take = (issue_chunk & line_done) | replay_go | issue_last_line | issue_end;
  assign out_accept = out_valid & out_ready;

  logic        d_valid;
  op_t         d_op;
  logic [11:0] d_pos;
  logic [3:0]  d_count;
  logic [11:0] d_src;
  logic        d_far;
  logic [7:0][7:0] d_literal;
  logic        d_line_done;
  logic [5:0]  d_line;

  always_ff @(posedge gclk) begin
    if (rst) begin
      d_valid <= 1'b0;
      token_busy <= 1'b0;
      replay_high <= 1'b0;
      replay_pending <= 1'b0;
    end else begin
      if (replay_valid && replay_ready) begin
        replay_pending <= 1'b1;
      end else if (replay_go) begin
        replay_pending <= 1'b0;
      end
      d_valid <= issue_chunk | replay_go | replay_high | issue_last_line | issue_end;
      replay_high <= replay_go;
      if (token_take) begin
        token_busy <= 1'b1;
      end else if (out_accept) begin
        token_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    // replay_ready also runs to the demand path, so the capture enable is
    // taken from the local flop alone; a line taken while idle is unused
    if (!replay_pending) begin
      replay_line_q <= replay_line;
    end
    d_pos <= out_pos[11:0];
    d_count <= chunk;
    d_literal <= in_buf[7:0];
    d_src <= out_pos[11:0] - match_offset;
    d_far <= match_offset[11:5] != 7'd0;
    d_line_done <= line_done;
    d_line <= out_pos[11:6];
    if (replay_go) begin
      d_op <= OP_REPLAY_LOW;
      d_line <= replay_line_q;
    end else if (replay_high) begin
      d_op <= OP_REPLAY_HIGH;
      d_line <= replay_line_q;
    end else if (at_literal) begin
      d_op <= OP_LITERAL;
    end else if (at_match || at_offset) begin
      d_op <= OP_MATCH;
    end else if (at_end_line) begin
      d_op <= OP_LAST_LINE;
    end else begin
      d_op <= OP_END;
      // the end status rides in the low position bits of the end flit, which
      // carries no bytes, as the held page may start before the flit reaches
      // the output register
      d_pos[1:0] <= end_status;
    end
  end

  // window read

  logic [3:0][6:0]  window_read_address;
  logic [3:0][63:0] window_read_data;
  logic             window_read;
  logic [8:0]       source_word;

  assign source_word = d_src[11:3];
  assign window_read = d_valid & ((d_op == OP_MATCH) | (d_op == OP_REPLAY_LOW) | (d_op == OP_REPLAY_HIGH));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (d_op == OP_MATCH) begin
        window_read_address[b] = (2'(b) >= source_word[1:0]) ? source_word[8:2] : source_word[8:2] + 7'd1;
      end else begin
        window_read_address[b] = {d_line, d_op == OP_REPLAY_HIGH};
      end
    end
  end

  logic            is_chunk;

  assign is_chunk = d_valid & ((d_op == OP_LITERAL) | (d_op == OP_MATCH));

  logic        a_valid;
  op_t         a_op;
  logic [11:0] a_pos;
  logic [3:0]  a_count;
  logic        a_line_done;
  logic [5:0]  a_line;
  logic [5:0]  a_src;
  logic        a_far;
  logic [7:0][7:0] a_literal;
  logic [7:0]      a_literal_sel;

  always_ff @(posedge gclk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= d_valid;
    end
  end

  always_ff @(posedge gclk) begin
    a_op <= d_op;
    a_pos <= d_pos;
    a_count <= is_chunk ? d_count : 4'd0;
    a_line_done <= d_line_done;
    a_line <= d_line;
    a_src <= d_src[5:0];
    a_far <= d_far;
    a_literal <= d_literal;
    a_literal_sel <= {8{d_op == OP_LITERAL}};
  end

  // byte lane control

  logic [31:0][7:0] window_q;
  logic             s_valid;
  op_t              s_op;
  logic [11:0]      s_pos;
  logic             s_line_done;
  logic [5:0]       s_line;
  logic [7:0]       s_rotate;
  logic [7:0][12:0] s_byte_source;
  logic [7:0]       s_lane_used;

  logic [2:0]       rotate;
  logic [7:0][12:0] byte_source;
  logic [7:0]       lane_used;

  // chunk byte i goes to lane (pos + i) mod 8 and comes from byte
  // (src + i) mod 8 of the first or the next source word, so the source
  // bytes are gathered into one word that every lane rotates alike
  assign rotate = (a_op == OP_LITERAL) ? a_pos[2:0] : a_pos[2:0] - a_src[2:0];

  // a near source byte is read from the line assembly register, or from the
  // chunk one stage ahead when that chunk has not been written there yet
  always_comb begin
    logic [2:0] index;
    logic [2:0] word;
    logic       near;
    logic       written;
    for (int j = 0; j < 8; j++) begin
      index = 3'(j) - a_pos[2:0];
      lane_used[j] = {1'b0, index} < a_count;
    end
    near = (a_op != OP_LITERAL) & ~a_far;
    for (int b = 0; b < 8; b++) begin
      word = (3'(b) < a_src[2:0]) ? a_src[5:3] + 3'd1 : a_src[5:3];
      written = s_lane_used[b] & (word == ((3'(b) < s_pos[2:0]) ? s_pos[5:3] + 3'd1 : s_pos[5:3]));
      for (int w = 0; w < 8; w++) begin
        byte_source[b][w] = near & ~written & (word == 3'(w));
      end
      for (int w = 0; w < 4; w++) begin
        byte_source[b][w + 8] = ((a_op != OP_LITERAL) & a_far & (word[1:0] == 2'(w))) | ((a_op == OP_LITERAL) & (w == 0));
      end
      byte_source[b][12] = near & written;
    end
  end

  // window data register


  always_ff @(posedge gclk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= a_valid;
    end
  end

  always_ff @(posedge gclk) begin
    // a literal chunk rides in the first window word, which it does not
    // read; its select has one copy per byte to keep the fan-out local
    window_q[31:8] <= window_read_data[3:1];
    for (int b = 0; b < 8; b++) begin
      window_q[b] <= a_literal_sel[b] ? a_literal[b] : window_read_data[0][b*8 +: 8];
    end
    s_op <= a_op;
    s_pos <= a_pos;
    s_line_done <= a_line_done;
    s_line <= a_line;
    for (int r = 0; r < 8; r++) begin
      s_rotate[r] <= rotate == 3'(r);
    end
    s_byte_source <= byte_source;
    s_lane_used <= lane_used;
  end

  // chunk formation

  logic [7:0][63:0] assembly;
  logic [63:0]      f_data;
  logic [7:0][7:0]  gathered;
  logic [7:0][7:0]  lane_byte;

  // matches up to 31 back are not read from the window, which is written
  // four cycles after issue and misses the last 24 bytes
  always_comb begin
    logic [2:0] pick;
    for (int b = 0; b < 8; b++) begin
      gathered[b] = {8{s_byte_source[b][12]}} & f_data[b * 8 +: 8];
      for (int w = 0; w < 8; w++) begin
        gathered[b] = gathered[b] | ({8{s_byte_source[b][w]}} & assembly[w][b * 8 +: 8]);
      end
      for (int w = 0; w < 4; w++) begin
        gathered[b] = gathered[b] | ({8{s_byte_source[b][w + 8]}} & window_q[w * 8 + b]);
      end
    end
    for (int j = 0; j < 8; j++) begin
      lane_byte[j] = '0;
      for (int r = 0; r < 8; r++) begin
        pick = 3'(j) - 3'(r);
        lane_byte[j] = lane_byte[j] | ({8{s_rotate[r]}} & gathered[pick]);
      end
    end
  end

  logic        f_valid;
  op_t         f_op;
  logic [11:0] f_pos;
  logic        f_line_done;
  logic [7:0]  f_lane_used;
  logic [3:0]  f_window_write;
  logic        s_chunk;
  logic        s_low_any;
  logic        s_high_any;

  // the bank write enables are decoded a stage early, as the write enable
  // pins of the window need their value early in the cycle
  always_comb begin
    s_chunk = s_valid & ((s_op == OP_LITERAL) | (s_op == OP_MATCH));
    s_low_any = 1'b0;
    s_high_any = 1'b0;
    for (int j = 0; j < 8; j++) begin
      s_low_any = s_low_any | (s_lane_used[j] & (3'(j) >= s_pos[2:0]));
      s_high_any = s_high_any | (s_lane_used[j] & (3'(j) < s_pos[2:0]));
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      f_valid <= 1'b0;
      f_window_write <= '0;
    end else begin
      f_valid <= s_valid;
      for (int b = 0; b < 4; b++) begin
        f_window_write[b] <= s_chunk & (((2'(b) == s_pos[4:3]) & s_low_any) | ((2'(b) == s_pos[4:3] + 2'd1) & s_high_any));
      end
    end
  end

  always_ff @(posedge gclk) begin
    f_op <= s_op;
    f_pos <= s_pos;
    f_line_done <= s_line_done;
    f_lane_used <= s_lane_used;
    f_data <= lane_byte;
  end

  // window write and line assembly

  logic [8:0]       write_word;
  logic [7:0]       low_lanes;
  logic [7:0]       high_lanes;
  logic [2:0]       high_slot;
  logic             f_chunk;
  logic [3:0][6:0]  window_write_address;
  logic [3:0][63:0] window_write_mask;
  logic [7:0][63:0] finished_line;

  assign write_word = f_pos[11:3];
  assign high_slot = write_word[2:0] + 3'd1;
  assign f_chunk = f_valid & ((f_op == OP_LITERAL) | (f_op == OP_MATCH));

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      low_lanes[j] = f_chunk & f_lane_used[j] & (3'(j) >= f_pos[2:0]);
      high_lanes[j] = f_chunk & f_lane_used[j] & (3'(j) < f_pos[2:0]);
    end
    for (int b = 0; b < 4; b++) begin
      window_write_mask[b] = '0;
      window_write_address[b] = (2'(b) >= write_word[1:0]) ? write_word[8:2] : write_word[8:2] + 7'd1;
      for (int j = 0; j < 8; j++) begin
        if (2'(b) == write_word[1:0]) begin
          window_write_mask[b][j*8 +: 8] = {8{low_lanes[j]}};
        end
        if (2'(b) == write_word[1:0] + 2'd1) begin
          window_write_mask[b][j*8 +: 8] = {8{high_lanes[j]}};
        end
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_window
    pfe_ram_window u_window (
      .clk           (gclk),
      .write_enable  (f_window_write[b]),
      .write_address (window_write_address[b]),
      .write_data    (f_data),
      .write_mask    (window_write_mask[b]),
      .read_enable   (window_read),
      .read_address  (window_read_address[b]),
      .read_data     (window_read_data[b])
    );
  end

  // a chunk that completes a line starts in the line's last word, so only
  // that word takes bytes from the chunk
  always_comb begin
    finished_line[6:0] = assembly[6:0];
    for (int j = 0; j < 8; j++) begin
      finished_line[7][j*8 +: 8] = low_lanes[j] ? f_data[j*8 +: 8] : assembly[7][j*8 +: 8];
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        if (((3'(k) == write_word[2:0]) && low_lanes[j]) || ((3'(k) == high_slot) && high_lanes[j])) begin
          assembly[k][j*8 +: 8] <= f_data[j*8 +: 8];
        end
      end
    end
  end

  // output register

  logic line_load;
  logic end_load;
  logic replay_low_load;
  logic replay_high_load;

  assign line_load = f_valid & ((((f_op == OP_LITERAL) | (f_op == OP_MATCH)) & f_line_done) | (f_op == OP_LAST_LINE));
  assign end_load = f_valid & (f_op == OP_END);
  assign replay_low_load = s_valid & (s_op == OP_REPLAY_LOW);
  assign replay_high_load = s_valid & (s_op == OP_REPLAY_HIGH);

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (line_load || end_load || replay_high_load) begin
      out_valid <= 1'b1;
    end else if (out_accept) begin
      out_valid <= 1'b0;
    end
  end

  // each half of the output data has its own clock gate, which saves a
  // hold multiplexer on every bit; an end flit leaves the data as it was
  logic [1:0] out_clk;

  pfe_clock_gate u_out_low_gate (
    .CLK  (clk),
    .ENA  (lane_enable & (line_load | replay_low_load)),
    .SE   (scan_en),
    .GCLK (out_clk[0])
  );

  pfe_clock_gate u_out_high_gate (
    .CLK  (clk),
    .ENA  (lane_enable & (line_load | replay_high_load)),
    .SE   (scan_en),
    .GCLK (out_clk[1])
  );

  logic [255:0] out_low;
  logic [255:0] out_high;

  always_ff @(posedge out_clk[0]) begin
    out_low <= line_load ? finished_line[3:0] : window_q;
  end

  always_ff @(posedge out_clk[1]) begin
    out_high <= line_load ? finished_line[7:4] : window_q;
  end

  assign out_data = {out_high, out_low};

  always_ff @(posedge gclk) begin
    if (line_load || end_load || replay_high_load) begin
      out_kind <= end_load ? ((f_pos[1:0] == STATUS_OK) ? 2'd2 : 2'd3) : (replay_high_load ? 2'd1 : 2'd0);
      out_line <= end_load ? 6'd0 : (replay_high_load ? s_line : ((f_op == OP_LAST_LINE) ? 6'd63 : f_pos[11:6]));
      out_status <= end_load ? {2'd0, f_pos[1:0]} : 4'd0;
    end
  end

  assign out_frame = frame;

  // lane status

  logic lane_quiet;

  assign lane_quiet = (at_idle | at_done) & ~held_valid & ~end_flush &
                      (start_phase_q == lane_phase) & (switch_phase_q == lane_phase) &
                      ~token_busy & ~out_valid & ~replay_high & ~replay_pending &
                      ~d_valid & ~a_valid & ~s_valid & ~f_valid & (landing_full == 2'b00) & fifo_empty &
                      ~beat_take_q & ~beat_drop_q &
                      (credit_owed == 3'd0) & (space_owed == 5'd0) & ~lane_credit & ~lane_space;

  // lane_idle and the gate enable come from flops, so both lag the decode by
  // a cycle; a quiet lane stays quiet until an input wakes it, and that input
  // clears lane_idle, so lane_idle is never high early
  always_ff @(posedge gclk) begin
    if (rst) begin
      lane_idle <= 1'b1;
    end else begin
      lane_idle <= lane_quiet & ~lane_wake;
    end
    lane_active <= lane_wake | ~lane_quiet;
  end

  // protocol checks

  always_ff @(posedge gclk) begin
    if (!rst) begin
      assert (!(beat_take && landing_full[landing_write_sel]));
      assert (drain_sel == {8{landing_read_sel}});
      assert ((state != '0) && ((state & (state - 10'd1)) == '0));
      assert (in_count_copy == in_count);
      assert (a_literal_sel == {8{a_op == OP_LITERAL}});
      for (int b = 0; b < 4; b++) begin
        assert (f_window_write[b] == (window_write_mask[b] != 64'd0));
      end
      assert (!at_literal || (lit_big == (lit_rem[12:3] != 10'd0)));
      assert (!(at_match || (at_offset && !match_ext)) || (match_big == (match_rem[12:3] != 10'd0)));
      assert (!(start_valid && held_valid))
        else $error("lane %0d given a page while it holds one", LANE_ID);
      assert (!(lane_idle && !lane_quiet));
      assert (!(replay_valid && replay_ready && !switched))
        else $error("lane %0d took a replay between its page start and the switch", LANE_ID);
      assert (!(start_go && (replay_pending || replay_high || stale_input)))
        else $error("lane %0d started a page with the old page's replay or input left", LANE_ID);
      assert (!(beat_valid && beat_first && held_valid && held_seen))
        else $error("lane %0d received a second first beat for its held page", LANE_ID);
      assert (!(beat_valid && beat_first && !held_valid && !await_first))
        else $error("lane %0d received a first beat for no page", LANE_ID);
      assert (!(page_live && current_count > fifo_count))
        else $error("lane %0d counts more current words than its FIFO holds", LANE_ID);
    end
  end

endmodule
