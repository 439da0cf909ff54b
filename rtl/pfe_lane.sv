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

  localparam logic [1:0] FROM_LITERAL = 2'd0;
  localparam logic [1:0] FROM_RECENT = 2'd1;
  localparam logic [1:0] FROM_WINDOW = 2'd2;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_DECODE = 2'd1;
  localparam logic [1:0] STATUS_READ = 2'd2;

  if (LANE_ID < 0 || LANE_ID > 7) begin : g_lane_id_check
    $error("LANE_ID must be 0 to 7");
  end

  // lane clock gate

  logic gclk;
  logic lane_busy;

  pfe_clock_gate u_clock_gate (
    .CLK  (clk),
    .ENA  (rst | start_valid | beat_valid | replay_valid | lane_busy),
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
  logic [12:0] start_clen_q;
  logic        start_bad;

  assign start_bad = (start_clen_q == 13'd0) | (start_clen_q > 13'd4352);

  always_ff @(posedge gclk) begin
    if (rst) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (start_valid) begin
      start_clen_q <= start_clen;
      frame <= start_frame;
    end
  end

  // landing registers

  logic [1:0][511:0] landing;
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
  assign drain_data = landing[landing_read_sel][drain_word*64 +: 64];

  always_ff @(posedge gclk) begin
    if (beat_take) begin
      landing[landing_write_sel] <= beat_data;
    end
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
  logic        lit_last;
  logic        match_last;
  logic [3:0]  need;
  logic [3:0]  chunk;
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
  assign replay_ready = ~replay_pending & (state != S_IDLE);
  assign replay_go = replay_pending & ~token_busy & ~replay_high;
  assign decode_turn = parsing & ~replay_go & ~replay_high;

  assign lit_chunk = (lit_rem[12:3] != 10'd0) ? 4'd8 : {1'b0, lit_rem[2:0]};
  assign match_chunk = (match_rem[12:3] != 10'd0) ? 4'd8 : {1'b0, match_rem[2:0]};
  assign lit_last = (lit_rem[12:4] == 9'd0) & (~lit_rem[3] | (lit_rem[2:0] == 3'd0));
  assign match_last = (match_rem[12:4] == 9'd0) & (~match_rem[3] | (match_rem[2:0] == 3'd0));

  always_comb begin
    need = 4'd0;
    chunk = 4'd0;
    case (state)
      S_TOKEN, S_LITERAL_EXT, S_MATCH_EXT: need = 4'd1;
      S_OFFSET: begin
        need = 4'd2;
        chunk = match_ext ? 4'd0 : match_chunk;
      end
      S_LITERAL: begin
        need = lit_chunk;
        chunk = lit_chunk;
      end
      S_MATCH: chunk = match_chunk;
      default: need = 4'd0;
    endcase
  end

  // after a read-data error no byte past the bad beat arrives, so a parser
  // that waits for input with nothing left in the lane ends the page
  assign input_dry = beat_fault & (landing_full == 2'b00) & fifo_empty & ~read_pending & ~word_valid;
  assign short_out = (out_room[12:4] == 9'd0) & (out_room[3:0] < chunk);
  assign short_room = (in_room[12:4] == 9'd0) & (in_room[3:0] < need);
  assign short_data = in_count < {1'b0, need};
  // a chunk in the last word of a line may complete it, and then needs the
  // output register, so it waits while the register is owed to another flit
  assign line_wait = (chunk != 4'd0) & token_busy & (out_pos[5:3] == 3'd7) & (out_pos[11:6] != 6'd63);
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
        S_LITERAL: lit_rem <= lit_rem - {9'd0, chunk};
        S_OFFSET: begin
          offset_q <= offset[11:0];
          match_rem <= match_rem - {9'd0, chunk};
        end
        S_MATCH_EXT: match_rem <= ext_sum_match[13] ? 13'h1fff : ext_sum_match[12:0];
        S_MATCH: match_rem <= match_rem - {9'd0, chunk};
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

  assign issue_chunk = advance & (chunk != 4'd0);
  assign issue_last_line = (state == S_END_LINE) & ~token_busy & ~replay_pending;
  assign issue_end = (state == S_END_FLIT) & ~token_busy & ~replay_pending & ~start_q;
  assign token_take = (issue_chunk & line_done) | replay_go | issue_last_line | issue_end;
  assign out_accept = out_valid & out_ready;

  logic        d_valid;
  op_t         d_op;
  logic [11:0] d_pos;
  logic [3:0]  d_count;
  logic [11:0] d_src;
  logic [5:0]  d_offset;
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
    d_src <= out_pos[11:0] - match_offset;
    d_offset <= (match_offset > 12'd63) ? 6'd63 : match_offset[5:0];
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
      d_literal <= in_buf[7:0];
    end else if ((state == S_MATCH) || (state == S_OFFSET)) begin
      d_op <= OP_MATCH;
    end else if (state == S_END_LINE) begin
      d_op <= OP_LAST_LINE;
    end else begin
      d_op <= OP_END;
    end
  end

  // window read and lane select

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

  logic [7:0][1:0] byte_source;
  logic [7:0][4:0] byte_select;
  logic [7:0]      byte_used;
  logic            is_chunk;

  assign is_chunk = d_valid & ((d_op == OP_LITERAL) | (d_op == OP_MATCH));

  always_comb begin
    logic [2:0] reach;
    logic [3:0] window_rel;
    for (int i = 0; i < 8; i++) begin
      reach = 3'(i);
      if ((d_offset < 6'd8) && (d_offset != 6'd0)) begin
        reach = 3'(i % d_offset[2:0]);
      end
      window_rel = {1'b0, d_src[2:0]} + 4'(i);
      byte_used[i] = is_chunk & (4'(i) < d_count);
      if (d_op == OP_LITERAL) begin
        byte_source[i] = FROM_LITERAL;
        byte_select[i] = '0;
      end else if (d_offset > 6'(32 + i)) begin
        // a chunk is written to the window four cycles after its issue, so
        // the last 24 bytes may be missing there; bytes up to 32 back are
        // taken from the recent-byte register instead
        byte_source[i] = FROM_WINDOW;
        byte_select[i] = {d_src[4:3] + {1'b0, window_rel[3]}, window_rel[2:0]};
      end else begin
        byte_source[i] = FROM_RECENT;
        byte_select[i] = d_src[4:0] + {2'd0, reach};
      end
    end
  end

  logic        a_valid;
  op_t         a_op;
  logic [11:0] a_pos;
  logic [3:0]  a_count;
  logic        a_line_done;
  logic [5:0]  a_line;
  logic [7:0][1:0] a_byte_source;
  logic [7:0][4:0] a_byte_select;
  logic [7:0][7:0] a_literal;
  logic [7:0]  a_byte_used;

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
    a_byte_source <= byte_source;
    a_byte_select <= byte_select;
    a_literal <= d_literal;
    a_byte_used <= byte_used;
  end

  // rotation into byte lanes

  logic [7:0][1:0] lane_source;
  logic [7:0][4:0] lane_select;
  logic [7:0][7:0] lane_literal;
  logic [7:0]      lane_used;
  logic [31:0]     recent_enable;

  always_comb begin
    logic [2:0] index;
    for (int j = 0; j < 8; j++) begin
      index = 3'(j) - a_pos[2:0];
      lane_source[j] = a_byte_source[index];
      lane_select[j] = a_byte_select[index];
      lane_literal[j] = a_literal[index];
      lane_used[j] = a_byte_used[index];
    end
    for (int k = 0; k < 32; k++) begin
      recent_enable[k] = {1'b0, 5'(5'(k) - a_pos[4:0])} < {2'd0, a_count};
    end
  end

  // window data register

  logic [31:0][7:0] window_q;
  logic        s_valid;
  op_t         s_op;
  logic [11:0] s_pos;
  logic        s_line_done;
  logic [5:0]  s_line;
  logic [7:0][1:0] s_lane_source;
  logic [7:0][4:0] s_lane_select;
  logic [7:0][7:0] s_lane_literal;
  logic [7:0]  s_lane_used;
  logic [31:0] s_recent_enable;

  always_ff @(posedge gclk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= a_valid;
    end
  end

  always_ff @(posedge gclk) begin
    window_q <= window_read_data;
    s_op <= a_op;
    s_pos <= a_pos;
    s_line_done <= a_line_done;
    s_line <= a_line;
    s_lane_source <= lane_source;
    s_lane_select <= lane_select;
    s_lane_literal <= lane_literal;
    s_lane_used <= lane_used;
    s_recent_enable <= recent_enable;
  end

  // chunk formation and recent bytes

  logic [31:0][7:0] recent;
  logic [7:0][7:0]  lane_byte;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      case (s_lane_source[j])
        FROM_LITERAL: lane_byte[j] = s_lane_literal[j];
        FROM_RECENT: lane_byte[j] = recent[s_lane_select[j]];
        default: lane_byte[j] = window_q[s_lane_select[j]];
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 32; k++) begin
      if (s_recent_enable[k]) begin
        recent[k] <= lane_byte[k % 8];
      end
    end
  end

  logic        f_valid;
  op_t         f_op;
  logic [11:0] f_pos;
  logic        f_line_done;
  logic [7:0]  f_lane_used;
  logic [63:0] f_data;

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
  logic [7:0][63:0] assembly;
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

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        finished_line[k][j*8 +: 8] = assembly[k][j*8 +: 8];
        if ((3'(k) == write_word[2:0]) && low_lanes[j]) begin
          finished_line[k][j*8 +: 8] = f_data[j*8 +: 8];
        end
        if ((3'(k) == high_slot) && high_lanes[j] && (write_word[2:0] != 3'd7)) begin
          finished_line[k][j*8 +: 8] = f_data[j*8 +: 8];
        end
      end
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

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      if (out_accept) begin
        out_valid <= 1'b0;
      end
      if (s_valid && (s_op == OP_REPLAY_LOW)) begin
        out_data[255:0] <= window_q;
      end
      if (s_valid && (s_op == OP_REPLAY_HIGH)) begin
        out_data[511:256] <= window_q;
        out_valid <= 1'b1;
        out_kind <= 2'd1;
        out_line <= s_line;
        out_status <= 4'd0;
      end
      if (f_chunk && f_line_done) begin
        out_data <= finished_line;
        out_valid <= 1'b1;
        out_kind <= 2'd0;
        out_line <= f_pos[11:6];
        out_status <= 4'd0;
      end
      if (f_valid && (f_op == OP_LAST_LINE)) begin
        out_data <= assembly;
        out_valid <= 1'b1;
        out_kind <= 2'd0;
        out_line <= 6'd63;
        out_status <= 4'd0;
      end
      if (f_valid && (f_op == OP_END)) begin
        out_data <= '0;
        out_valid <= 1'b1;
        out_kind <= (end_status == STATUS_OK) ? 2'd2 : 2'd3;
        out_line <= 6'd0;
        out_status <= {2'd0, end_status};
      end
    end
  end

  assign out_frame = frame;

  // lane status

  assign lane_idle = ((state == S_IDLE) | (state == S_DONE)) & ~start_q & ~end_flush &
                     ~token_busy & ~out_valid & ~replay_high & ~replay_pending &
                     ~d_valid & ~a_valid & ~s_valid & ~f_valid & (landing_full == 2'b00) &
                     (credit_owed == 3'd0) & (space_owed == 5'd0) & ~lane_credit & ~lane_space;
  assign lane_busy = ~lane_idle;

  // protocol checks

  always_ff @(posedge gclk) begin
    if (!rst) begin
      assert (!(beat_take && landing_full[landing_write_sel]));
      assert (!(start_valid && !lane_idle));
    end
  end

endmodule
