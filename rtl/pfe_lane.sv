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

  output logic         lane_credit,
  output logic         lane_space,
  output logic         lane_ended,
  output logic         lane_idle,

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

  typedef enum logic [3:0] {
    S_IDLE,
    S_TOKEN,
    S_LITERAL_EXT,
    S_LITERAL,
    S_OFFSET,
    S_MATCH_EXT,
    S_MATCH,
    S_END_LINE,
    S_END_FLIT,
    S_DONE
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

  assign lane_wake = rst | start_valid | beat_valid | replay_valid;

  pfe_clock_gate u_clock_gate (
    .CLK  (clk),
    .ENA  (lane_wake | lane_active),
    .SE   (scan_en),
    .GCLK (gclk)
  );

  // page state

  state_t      state;
  logic        page_live;
  logic        beat_fault;
  logic        end_flush;
  logic [1:0]  end_status;
  logic [39:0] frame;
  logic        start_q;
  logic        page_started;
  logic [12:0] start_clen_q;
  logic        start_bad;

  assign start_bad = (start_clen_q == 13'd0) | (start_clen_q > 13'd4352);

  always_ff @(posedge gclk) begin
    if (rst) begin
      start_q <= 1'b0;
      page_started <= 1'b0;
    end else begin
      start_q <= start_valid;
      if (start_q) begin
        page_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (start_valid) begin
      start_clen_q <= start_clen;
      frame <= start_frame;
    end
  end

  // landing registers

  logic [511:0]      landing_0;
  logic [511:0]      landing_1;
  logic [1:0]        landing_full;
  logic              landing_write_sel;
  logic              landing_read_sel;
  logic [2:0]        drain_word;
  logic              beat_take;
  logic              beat_drop;
  logic              drain_go;
  logic              drain_last;
  logic [63:0]       drain_data;
  logic [5:0]        fifo_write_ptr;
  logic [5:0]        fifo_read_ptr;
  logic [6:0]        fifo_count;
  logic [6:0]        fifo_count_next;
  logic              fifo_full;
  logic              fifo_empty;

  assign beat_take = beat_valid & page_live & ~beat_error & ~beat_fault;
  assign beat_drop = beat_valid & ~beat_take;
  assign drain_go = landing_full[landing_read_sel] & ~fifo_full & page_live;
  assign drain_last = drain_go & (drain_word == 3'd7);
  assign drain_data = landing_read_sel ? landing_1[drain_word*64 +: 64] : landing_0[drain_word*64 +: 64];

  // each landing register has its own clock gate, which saves a hold
  // multiplexer on every one of its bits
  logic [1:0] landing_clk;

  pfe_clock_gate u_landing_gate_0 (
    .CLK  (gclk),
    .ENA  (beat_take & ~landing_write_sel),
    .SE   (scan_en),
    .GCLK (landing_clk[0])
  );

  pfe_clock_gate u_landing_gate_1 (
    .CLK  (gclk),
    .ENA  (beat_take & landing_write_sel),
    .SE   (scan_en),
    .GCLK (landing_clk[1])
  );

  always_ff @(posedge landing_clk[0]) begin
    landing_0 <= beat_data;
  end

  always_ff @(posedge landing_clk[1]) begin
    landing_1 <= beat_data;
  end

  always_ff @(posedge gclk) begin
    if (rst || start_q || end_flush) begin
      landing_full <= '0;
      landing_write_sel <= 1'b0;
      landing_read_sel <= 1'b0;
      drain_word <= '0;
    end else begin
      if (beat_take) begin
        landing_full[landing_write_sel] <= 1'b1;
        landing_write_sel <= ~landing_write_sel;
      end
      if (drain_go) begin
        drain_word <= drain_word + 3'd1;
      end
      if (drain_last) begin
        landing_full[landing_read_sel] <= 1'b0;
        landing_read_sel <= ~landing_read_sel;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || start_q) begin
      beat_fault <= 1'b0;
    end else if (beat_valid && beat_error && page_live) begin
      beat_fault <= 1'b1;
    end
  end

  // input fifo

  logic        fifo_read;
  logic [63:0] fifo_read_data;
  logic        read_pending;
  logic        word_valid;
  logic [7:0][7:0] word_q;
  logic        word_append;
  logic        read_move;
  logic [4:0]  in_count;
  logic        buffer_room;

  // the buffer holds 24 bytes so that a whole word can still be appended
  // after a one- or two-byte take, which keeps literal chunks at 8 bytes
  assign word_append = word_valid & buffer_room;
  assign read_move = read_pending & (~word_valid | word_append);
  assign fifo_read = page_live & ~fifo_empty & (~read_pending | read_move);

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

  assign fifo_count_next = fifo_count + {6'd0, drain_go} - {6'd0, fifo_read};

  always_ff @(posedge gclk) begin
    if (rst || start_q || end_flush) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_count <= '0;
      fifo_full <= 1'b0;
      fifo_empty <= 1'b1;
      read_pending <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (drain_go) begin
        fifo_write_ptr <= fifo_write_ptr + 6'd1;
      end
      if (fifo_read) begin
        fifo_read_ptr <= fifo_read_ptr + 6'd1;
      end
      fifo_count <= fifo_count_next;
      fifo_full <= fifo_count_next == 7'd64;
      fifo_empty <= fifo_count_next == 7'd0;
      read_pending <= fifo_read | (read_pending & ~read_move);
      word_valid <= read_move | (word_valid & ~word_append);
    end
  end

  always_ff @(posedge gclk) begin
    if (read_move) begin
      word_q <= fifo_read_data;
    end
  end

  // input byte buffer

  logic [23:0][7:0] in_buf;
  logic [31:0][7:0] merged;
  logic [4:0]       merged_count;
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

  logic [12:0] lit_rem;
  logic [12:0] match_rem;
  logic        match_ext;
  logic [11:0] offset_q;
  logic [12:0] out_pos;
  logic [12:0] out_room;
  logic [12:0] in_room;
  logic [5:0]  in_pos;
  logic        token_busy;
  logic        replay_high;
  logic        replay_pending;
  logic        issue_chunk;
  logic        issue_last_line;
  logic        issue_end;
  logic [5:0]  replay_line_q;

  logic        parsing;
  logic        replay_go;
  logic        decode_turn;
  logic [3:0]  lit_chunk;
  logic [3:0]  match_chunk;
  logic [3:0]  match_full;
  logic        match_full_last;
  logic        offset_small;
  logic [3:0]  match_step;
  logic        lit_last;
  logic        match_last;
  logic [3:0]  need;
  logic [3:0]  chunk;
  logic [3:0]  chunk_full;
  logic        short_out;
  logic        short_room;
  logic        short_data;
  logic        line_wait;
  logic        input_dry;
  logic [15:0] offset;
  logic        offset_bad;
  logic [11:0] match_offset;
  logic        page_at_end;
  logic        advance;
  logic        finish_ok;
  logic        decode_error;
  logic        input_error;
  logic        line_done;
  logic        consumed;
  logic [13:0] ext_sum_lit;
  logic [13:0] ext_sum_match;

  assign parsing = (state == S_TOKEN) | (state == S_LITERAL_EXT) | (state == S_LITERAL) |
                   (state == S_OFFSET) | (state == S_MATCH_EXT) | (state == S_MATCH);
  assign replay_ready = ~replay_pending & page_started;
  assign replay_go = replay_pending & ~token_busy & ~replay_high;
  assign decode_turn = parsing & ~replay_go & ~replay_high;

  assign lit_chunk = (lit_rem[12:3] != 10'd0) ? 4'd8 : {1'b0, lit_rem[2:0]};
  assign match_full = (match_rem[12:3] != 10'd0) ? 4'd8 : {1'b0, match_rem[2:0]};
  assign lit_last = (lit_rem[12:4] == 9'd0) & (~lit_rem[3] | (lit_rem[2:0] == 3'd0));
  assign match_full_last = (match_rem[12:4] == 9'd0) & (~match_rem[3] | (match_rem[2:0] == 3'd0));

  // an offset below 8 copies at most offset bytes a cycle and doubles after
  // each chunk, so a chunk never reads bytes that it writes itself
  assign offset_small = match_offset[11:3] == 9'd0;
  assign match_chunk = (offset_small && ({1'b0, match_offset[2:0]} < match_full)) ? {1'b0, match_offset[2:0]} : match_full;
  assign match_step = offset_small ? {1'b0, match_offset[2:0]} : 4'd8;
  assign match_last = offset_small ? ((match_rem[12:3] == 10'd0) & (match_rem[2:0] <= match_offset[2:0])) : match_full_last;

  always_comb begin
    need = 4'd0;
    chunk = 4'd0;
    chunk_full = 4'd0;
    case (state)
      S_TOKEN, S_LITERAL_EXT, S_MATCH_EXT: need = 4'd1;
      S_OFFSET: begin
        need = 4'd2;
        chunk = match_ext ? 4'd0 : match_chunk;
        chunk_full = match_ext ? 4'd0 : match_full;
      end
      S_LITERAL: begin
        need = lit_chunk;
        chunk = lit_chunk;
        chunk_full = lit_chunk;
      end
      S_MATCH: begin
        chunk = match_chunk;
        chunk_full = match_full;
      end
      default: need = 4'd0;
    endcase
  end

  // after a read-data error no byte past the bad beat arrives, so a parser
  // that waits for input with nothing left in the lane ends the page
  assign input_dry = beat_fault & (landing_full == 2'b00) & fifo_empty & ~read_pending & ~word_valid;
  assign short_out = (out_room[12:4] == 9'd0) & (out_room[3:0] < chunk_full);
  assign short_room = (in_room[12:4] == 9'd0) & (in_room[3:0] < need);
  assign short_data = in_count < {1'b0, need};
  // a chunk in the last word of a line may complete it, and then needs the
  // output register, so it waits while the register is owed to another flit
  assign line_wait = (chunk_full != 4'd0) & token_busy & (out_pos[5:3] == 3'd7) & (out_pos[11:6] != 6'd63);
  assign page_at_end = (state == S_OFFSET) & out_pos[12];
  assign offset = {in_buf[1], in_buf[0]};
  assign offset_bad = (offset == 16'd0) | ({3'd0, offset} > {6'd0, out_pos});
  assign match_offset = (state == S_OFFSET) ? offset[11:0] : offset_q;

  always_comb begin
    advance = 1'b0;
    finish_ok = 1'b0;
    decode_error = 1'b0;
    input_error = 1'b0;
    if (decode_turn) begin
      if (page_at_end) begin
        finish_ok = in_room == 13'd0;
        decode_error = in_room != 13'd0;
      end else if ((state == S_LITERAL) && short_out) begin
        decode_error = 1'b1;
      end else if (short_room) begin
        decode_error = 1'b1;
      end else if (short_data) begin
        input_error = input_dry;
      end else if ((state == S_OFFSET) && offset_bad) begin
        decode_error = 1'b1;
      end else if (short_out) begin
        decode_error = 1'b1;
      end else if (line_wait) begin
        advance = 1'b0;
      end else begin
        advance = 1'b1;
      end
    end
  end

  // take leaves out the error terms to shorten the path into in_buf; a cycle
  // that ends the page flushes the buffer, so what it takes does not matter
  assign take = (decode_turn & ~short_data & ~line_wait) ? need : 4'd0;
  assign line_done = ({1'b0, out_pos[5:0]} + {3'd0, chunk} >= 7'd64) & (out_pos[11:6] != 6'd63);
  assign consumed = {1'b0, in_pos} + {3'd0, take} >= 7'd64;
  assign ext_sum_lit = {1'b0, lit_rem} + {6'd0, in_buf[0]};
  assign ext_sum_match = {1'b0, match_rem} + {6'd0, in_buf[0]};

  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= S_IDLE;
      page_live <= 1'b0;
      lane_ended <= 1'b1;
      end_flush <= 1'b0;
      end_status <= STATUS_OK;
      in_count <= '0;
      buffer_room <= 1'b1;
    end else begin
      end_flush <= 1'b0;
      if (start_q) begin
        state <= start_bad ? S_END_FLIT : S_TOKEN;
        page_live <= ~start_bad;
        lane_ended <= start_bad;
        end_status <= start_bad ? STATUS_DECODE : STATUS_OK;
        in_count <= '0;
        buffer_room <= 1'b1;
      end else begin
        // line 63 stays in the assembly register until the end check has
        // passed, so a page that ends in error never emits it
        if (finish_ok || decode_error || input_error) begin
          page_live <= 1'b0;
          lane_ended <= 1'b1;
          end_flush <= 1'b1;
          end_status <= finish_ok ? STATUS_OK : (decode_error ? STATUS_DECODE : STATUS_READ);
          state <= finish_ok ? S_END_LINE : S_END_FLIT;
        end
        if (end_flush) begin
          in_count <= '0;
          buffer_room <= 1'b1;
        end else begin
          in_count <= merged_count - {1'b0, take};
          buffer_room <= merged_count - {1'b0, take} <= 5'd16;
        end
        if (advance) begin
          case (state)
            S_TOKEN: begin
              if (in_buf[0][7:4] == 4'd15) begin
                state <= S_LITERAL_EXT;
              end else if (in_buf[0][7:4] != 4'd0) begin
                state <= S_LITERAL;
              end else begin
                state <= S_OFFSET;
              end
            end
            S_LITERAL_EXT: begin
              if (in_buf[0] != 8'd255) begin
                state <= S_LITERAL;
              end
            end
            S_LITERAL: begin
              if (lit_last) begin
                state <= S_OFFSET;
              end
            end
            S_OFFSET: begin
              if (match_ext) begin
                state <= S_MATCH_EXT;
              end else if (match_last) begin
                state <= S_TOKEN;
              end else begin
                state <= S_MATCH;
              end
            end
            S_MATCH_EXT: begin
              if (in_buf[0] != 8'd255) begin
                state <= S_MATCH;
              end
            end
            S_MATCH: begin
              if (match_last) begin
                state <= S_TOKEN;
              end
            end
            default: state <= state;
          endcase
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
    if (rst || start_q) begin
      out_pos <= '0;
      out_room <= 13'd4096;
      in_room <= rst ? 13'd0 : start_clen_q;
      in_pos <= '0;
    end else if (advance) begin
      in_room <= in_room - {9'd0, take};
      in_pos <= in_pos + {2'd0, take};
      out_pos <= out_pos + {9'd0, chunk};
      out_room <= out_room - {9'd0, chunk};
      case (state)
        S_TOKEN: begin
          lit_rem <= {9'd0, in_buf[0][7:4]};
          match_rem <= {9'd0, in_buf[0][3:0]} + 13'd4;
          match_ext <= in_buf[0][3:0] == 4'd15;
        end
        S_LITERAL_EXT: lit_rem <= ext_sum_lit[13] ? 13'h1fff : ext_sum_lit[12:0];
        // a remainder is left stale after the last chunk, which leaves the
        // state, so a full chunk is taken off in every other case
        S_LITERAL: lit_rem <= lit_rem - 13'd8;
        S_OFFSET: begin
          offset_q <= (offset_small && !match_ext) ? {offset[10:0], 1'b0} : offset[11:0];
          if (!match_ext) begin
            match_rem <= match_rem - {9'd0, match_step};
          end
        end
        S_MATCH_EXT: match_rem <= ext_sum_match[13] ? 13'h1fff : ext_sum_match[12:0];
        S_MATCH: begin
          match_rem <= match_rem - {9'd0, match_step};
          if (offset_small) begin
            offset_q <= {offset_q[10:0], 1'b0};
          end
        end
        default: match_rem <= match_rem;
      endcase
    end
  end

  // read-data credits and space

  logic [2:0] credit_owed;
  logic [2:0] credit_add;
  logic [3:0] beats_held;
  logic [4:0] space_owed;
  logic [4:0] space_add;

  always_comb begin
    credit_add = {2'd0, beat_drop};
    space_add = {4'd0, beat_drop};
    if (end_flush) begin
      credit_add = credit_add + {2'd0, landing_full[0]} + {2'd0, landing_full[1]};
      space_add = space_add + {1'b0, beats_held};
    end else begin
      credit_add = credit_add + {2'd0, drain_last};
      space_add = space_add + {4'd0, consumed};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      credit_owed <= '0;
      space_owed <= '0;
      beats_held <= '0;
      lane_credit <= 1'b0;
      lane_space <= 1'b0;
    end else begin
      credit_owed <= credit_owed + credit_add - {2'd0, credit_owed != 3'd0};
      space_owed <= space_owed + space_add - {4'd0, space_owed != 5'd0};
      lane_credit <= credit_owed != 3'd0;
      lane_space <= space_owed != 5'd0;
      if (start_q || end_flush) begin
        beats_held <= '0;
      end else begin
        beats_held <= beats_held + {3'd0, beat_take} - {3'd0, consumed};
      end
    end
  end

  // descriptor issue

  logic token_take;
  logic out_accept;

  assign issue_chunk = advance & (chunk_full != 4'd0);
  assign issue_last_line = (state == S_END_LINE) & ~token_busy & ~replay_pending;
  assign issue_end = (state == S_END_FLIT) & ~token_busy & ~replay_pending & ~start_q;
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
    if (replay_valid && replay_ready) begin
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
    end else if (state == S_LITERAL) begin
      d_op <= OP_LITERAL;
    end else if ((state == S_MATCH) || (state == S_OFFSET)) begin
      d_op <= OP_MATCH;
    end else if (state == S_END_LINE) begin
      d_op <= OP_LAST_LINE;
    end else begin
      d_op <= OP_END;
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
    // a literal chunk rides in the first window word, which it does not read
    window_q[31:8] <= window_read_data[3:1];
    window_q[7:0] <= (a_op == OP_LITERAL) ? a_literal : window_read_data[0];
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

  always_ff @(posedge gclk) begin
    if (rst) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= s_valid;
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
  logic [3:0]       window_write;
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
      window_write[b] = 1'b0;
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
      window_write[b] = window_write_mask[b] != 64'd0;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_window
    pfe_ram_window u_window (
      .clk           (gclk),
      .write_enable  (window_write[b]),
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
    .CLK  (gclk),
    .ENA  (line_load | replay_low_load),
    .SE   (scan_en),
    .GCLK (out_clk[0])
  );

  pfe_clock_gate u_out_high_gate (
    .CLK  (gclk),
    .ENA  (line_load | replay_high_load),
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
      out_kind <= end_load ? ((end_status == STATUS_OK) ? 2'd2 : 2'd3) : (replay_high_load ? 2'd1 : 2'd0);
      out_line <= end_load ? 6'd0 : (replay_high_load ? s_line : ((f_op == OP_LAST_LINE) ? 6'd63 : f_pos[11:6]));
      out_status <= end_load ? {2'd0, end_status} : 4'd0;
    end
  end

  assign out_frame = frame;

  // lane status

  logic lane_quiet;

  assign lane_quiet = ((state == S_IDLE) | (state == S_DONE)) & ~start_q & ~end_flush &
                      ~token_busy & ~out_valid & ~replay_high & ~replay_pending &
                      ~d_valid & ~a_valid & ~s_valid & ~f_valid & (landing_full == 2'b00) &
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
      assert (!(start_valid && !lane_idle));
      assert (!(start_q && beat_valid));
      assert (!(lane_idle && !lane_quiet));
    end
  end

endmodule
