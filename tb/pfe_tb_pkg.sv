`timescale 1ns/1ps

package pfe_tb_pkg;

  localparam int LANES = 4;
  localparam int ALL_LANES = (1 << LANES) - 1;
  localparam int LOW_LANES = (1 << (LANES / 2)) - 1;
  localparam int LAST_LANE = 1 << (LANES - 1);
  localparam int PAGE_BYTES = 4096;
  localparam int MAX_CLEN = 4352;
  localparam int FILL_SLOTS = 64;
  localparam int MAX_PAGES = 400;
  localparam int PAGE_BEATS = 128;
  localparam int STREAM_BYTES = 4480;
  localparam real LCLK_NS = 1.0;
  localparam real TCLK_NS = 10.0;
  localparam real DRIVE_DELAY_NS = 0.05;

  // cycles from a line's last byte decoding to its staging write at the pins with no contention,
  // from the specification's Fixed latencies
  localparam int DECODE_TO_STAGING = 4;
  localparam int HEAD_FILL_LIMIT = 8;

  // the specification's Fixed latencies and throughput: the read latency of the design point and the per-lane goal
  localparam int DESIGN_READ_LATENCY = 64;
  localparam real LANE_RATE_GOAL = 7.2;

  // requests that a lane may have outstanding, over both of its pages
  localparam int LANE_BEATS_AHEAD = 10;

  localparam bit [45:0] CADDR_BASE = 46'h2d5a_1200_0000;
  localparam bit [39:0] FRAME_BASE = 40'ha5_3c00_0000;

  typedef enum int {
    PAGE_GOOD,
    PAGE_OFFSET_ZERO,
    PAGE_OFFSET_FAR,
    PAGE_OVERRUN,
    PAGE_TRUNCATED,
    PAGE_LEFTOVER,
    PAGE_CLEN_ZERO,
    PAGE_CLEN_BIG,
    PAGE_READ_ERROR
  } fault_t;

  typedef enum int {
    STYLE_MIXED,
    STYLE_RANDOM,
    STYLE_TOKENS
  } style_t;

  localparam int PROBE_NONE = 0;
  localparam int PROBE_READ_THROUGH = 1;
  localparam int PROBE_TIMING = 2;

  typedef struct {
    bit [45:0] caddr;
    int clen;
    bit [39:0] frame;
    fault_t fault;
    int error_line;
    int error_beat;
    bit tag_error;
    int bound_line;
    int probe;
    int extra_latency;
    bit [LANES-1:0] lane_mask;
    int lane;
    int hold_beat;
    int hold_cycles;
    bit hold_requested;
    longint hold_release;
  } page_t;

  typedef struct {
    bit [11:0] tag;
    int page;
    int line;
    longint accept_cycle;
    longint stg_cycle;
    bit timed;
  } demand_t;

  typedef struct {
    bit [127:0] data;
    bit demand;
    int page;
    int line;
    bit [11:0] tag;
    longint earliest;
  } packet_t;

  typedef struct {
    int lit_start;
    int lit_len;
    int offset;
    int match_len;
  } sequence_t;

  // page store
  bit [7:0] plain [MAX_PAGES][PAGE_BYTES];
  bit [7:0] stream [MAX_PAGES][STREAM_BYTES];
  page_t pages [MAX_PAGES];
  int page_count;

  // scoreboard used by the requester, the DRAM model and the checkers
  packet_t request_queue [$];
  demand_t accepted [$];
  int fetch_count [MAX_PAGES];
  int seq_count [MAX_PAGES];
  int seq_fetch [MAX_PAGES];
  int next_line [MAX_PAGES];
  bit seq_open [MAX_PAGES];
  int prefix_max [MAX_PAGES];
  bit error_launched [MAX_PAGES];
  longint error_launch_cycle [MAX_PAGES];
  longint line_stg_cycle [MAX_PAGES][64];
  longint page_first_read [MAX_PAGES];
  longint page_last_line [MAX_PAGES];
  int page_by_frame [bit [39:0]];
  int fetch_lane [MAX_PAGES];
  bit prefetched [MAX_PAGES];

  // run state
  longint cycle;
  bit monitor;
  bit [LANES-1:0] lane_mask;
  int errors;
  int fills_seen;
  int stg_seen;
  int demands_accepted;
  int error_fills;
  int worst_fill_latency;
  int timed_fills;
  longint stg_cycles [$];
  realtime stg_times [$];
  longint last_progress;
  int max_outstanding;
  bit probes_active;
  bit dram_random_pick;
  int credit_pulses;
  bit page_demanded [MAX_PAGES];
  longint fill_cycle_by_tag [bit [11:0]];
  int latency_by_tag [bit [11:0]];
  int good_fills;
  bit stream_cut [MAX_PAGES];
  demand_t probe_log [$];
  bit error_fills_by_fault [int];
  bit [3:0] error_fills_by_lane [LANES];

  // ready behaviour for the bench's receivers and the DRAM, percent of cycles high
  int stg_ready_pct;
  int fill_ready_pct;
  int rdreq_ready_pct;
  int dram_latency_min;
  int dram_latency_max;
  bit fill_hold;
  longint fill_gap_cycle;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL t=%0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // xorshift, so that page contents do not depend on the simulator's $urandom
  bit [31:0] rng_state = 32'h1234_5678;

  function automatic void seed_random(int seed);
    rng_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (rng_state == 0) rng_state = 32'h1;
    repeat (8) void'(rand32());
  endfunction

  function automatic bit [31:0] rand32();
    bit [31:0] x;
    x = rng_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng_state = x;
    return x;
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low) return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  // page contents

  function automatic void make_plain(int p, style_t style);
    int position;
    int length;
    int kind;
    int source;
    bit [63:0] word;
    bit [63:0] stride;
    string letters;

    letters = "etaoin shrdlucmfwyp";
    case (style)
      STYLE_RANDOM: begin
        for (int i = 0; i < PAGE_BYTES; i++) plain[p][i] = 8'(rand32());
      end
      STYLE_TOKENS: begin
        for (int i = 0; i < PAGE_BYTES; i++) plain[p][i] = 8'h00;
        for (int i = 2048; i < PAGE_BYTES; i += 97) plain[p][i] = 8'(rand32()) | 8'h01;
      end
      default: begin
        position = 0;
        while (position < PAGE_BYTES) begin
          length = rand_range(8, 240);
          if (position + length > PAGE_BYTES) length = PAGE_BYTES - position;
          kind = rand_range(0, 99);
          if (kind < 20) begin
            for (int i = 0; i < length; i++) plain[p][position + i] = 8'h00;
          end else if (kind < 45 && position >= 64) begin
            source = rand_range(0, position - 8);
            for (int i = 0; i < length; i++) plain[p][position + i] = plain[p][source + i];
            if (chance(50)) plain[p][position + rand_range(0, length - 1)] = 8'(rand32());
          end else if (kind < 65) begin
            for (int i = 0; i < length; i++) plain[p][position + i] = letters[rand_range(0, letters.len() - 1)];
          end else if (kind < 85) begin
            word = {16'(rand32()), rand32()};
            stride = 64'(rand_range(1, 8) * 8);
            for (int i = 0; i < length; i++) begin
              if (i % 8 == 0 && i != 0) word += stride;
              plain[p][position + i] = word[8 * (i % 8) +: 8];
            end
          end else begin
            for (int i = 0; i < length; i++) plain[p][position + i] = 8'(rand32());
          end
          position += length;
        end
      end
    endcase
  endfunction

  // greedy LZ4-sequence encoder

  sequence_t sequences [$];

  function automatic int hash4(int p, int position);
    bit [31:0] value;
    value = {plain[p][position + 3], plain[p][position + 2], plain[p][position + 1], plain[p][position]};
    value = value * 32'h9e37_79b1;
    return int'(value[31:20]);
  endfunction

  // matches stop 5 bytes before the end of the page, so the page always ends on literals. Before short_until
  // every match is cut to 4 bytes, which costs the decoder one token per 4 bytes.
  function automatic void find_sequences(int p, int short_until);
    int head [4096];
    int position;
    int anchor;
    int candidate;
    int length;
    int limit;
    sequence_t item;

    sequences.delete();
    foreach (head[i]) head[i] = -1;
    limit = PAGE_BYTES - 5;
    position = 0;
    anchor = 0;
    while (position + 4 <= limit) begin
      int h;
      h = hash4(p, position);
      candidate = head[h];
      head[h] = position;
      if (candidate >= 0 && position - candidate <= 65535 &&
          plain[p][candidate] == plain[p][position] && plain[p][candidate + 1] == plain[p][position + 1] &&
          plain[p][candidate + 2] == plain[p][position + 2] && plain[p][candidate + 3] == plain[p][position + 3]) begin
        length = 4;
        if (position >= short_until) begin
          while (position + length < limit && plain[p][candidate + length] == plain[p][position + length]) length++;
        end
        item.lit_start = anchor;
        item.lit_len = position - anchor;
        item.offset = position - candidate;
        item.match_len = length;
        sequences.push_back(item);
        for (int i = 1; i < length; i++) begin
          if (position + i + 4 <= limit) head[hash4(p, position + i)] = position + i;
        end
        position += length;
        anchor = position;
      end else begin
        position++;
      end
    end
    item.lit_start = anchor;
    item.lit_len = PAGE_BYTES - anchor;
    item.offset = 0;
    item.match_len = 0;
    sequences.push_back(item);
  endfunction

  int seq_out_start [$];
  int seq_lit_end [$];
  int seq_offset_at [$];

  function automatic void put_length(int p, ref int length_out, input int value);
    while (value >= 255) begin
      stream[p][length_out++] = 8'd255;
      value -= 255;
    end
    stream[p][length_out++] = 8'(value);
  endfunction

  // the last entry of sequences[] has no match
  function automatic int serialize(int p);
    int out_length;
    int produced;
    bit [7:0] token;

    out_length = 0;
    produced = 0;
    seq_out_start.delete();
    seq_lit_end.delete();
    seq_offset_at.delete();
    for (int i = 0; i < STREAM_BYTES; i++) stream[p][i] = 8'(rand32());
    foreach (sequences[s]) begin
      bit last;
      last = (s == sequences.size() - 1);
      seq_out_start.push_back(produced);
      token[7:4] = (sequences[s].lit_len >= 15) ? 4'd15 : 4'(sequences[s].lit_len);
      token[3:0] = last ? 4'd0 : ((sequences[s].match_len - 4 >= 15) ? 4'd15 : 4'(sequences[s].match_len - 4));
      stream[p][out_length++] = token;
      if (sequences[s].lit_len >= 15) put_length(p, out_length, sequences[s].lit_len - 15);
      for (int i = 0; i < sequences[s].lit_len; i++) stream[p][out_length++] = plain[p][sequences[s].lit_start + i];
      produced += sequences[s].lit_len;
      seq_lit_end.push_back(produced);
      seq_offset_at.push_back(out_length);
      if (!last) begin
        stream[p][out_length++] = 8'(sequences[s].offset);
        stream[p][out_length++] = 8'(sequences[s].offset >> 8);
        if (sequences[s].match_len - 4 >= 15) put_length(p, out_length, sequences[s].match_len - 4 - 15);
        produced += sequences[s].match_len;
      end
    end
    return out_length;
  endfunction

  // reference decoder, giving 1 on a decode error and the output position where it was found

  bit [7:0] decoded [PAGE_BYTES];
  int beat_bound [PAGE_BEATS];

  function automatic bit decode_stream(int p, int clen, output int error_at);
    int in_pos;
    int out_pos;
    int literal_count;
    int match_length;
    int offset;
    bit [7:0] token;
    bit [7:0] value;

    foreach (beat_bound[b]) beat_bound[b] = -1;
    error_at = 0;
    if (clen <= 0 || clen > MAX_CLEN) return 1;
    in_pos = 0;
    out_pos = 0;
    forever begin
      if (in_pos >= clen) begin
        error_at = out_pos;
        return 1;
      end
      if (beat_bound[in_pos / 64] < 0) beat_bound[in_pos / 64] = out_pos;
      token = stream[p][in_pos++];
      literal_count = token[7:4];
      if (literal_count == 15) begin
        do begin
          if (in_pos >= clen) begin
            error_at = out_pos;
            return 1;
          end
          if (beat_bound[in_pos / 64] < 0) beat_bound[in_pos / 64] = out_pos;
          value = stream[p][in_pos++];
          literal_count += value;
        end while (value == 255);
      end
      if (out_pos + literal_count > PAGE_BYTES) begin
        error_at = out_pos;
        return 1;
      end
      for (int i = 0; i < literal_count; i++) begin
        if (in_pos >= clen) begin
          error_at = out_pos;
          return 1;
        end
        if (beat_bound[in_pos / 64] < 0) beat_bound[in_pos / 64] = out_pos;
        decoded[out_pos++] = stream[p][in_pos++];
      end
      if (out_pos == PAGE_BYTES) begin
        error_at = out_pos;
        return in_pos != clen;
      end
      for (int i = 0; i < 2; i++) begin
        if (in_pos + i >= clen) begin
          error_at = out_pos;
          return 1;
        end
        if (beat_bound[(in_pos + i) / 64] < 0) beat_bound[(in_pos + i) / 64] = out_pos;
      end
      offset = stream[p][in_pos] | (int'(stream[p][in_pos + 1]) << 8);
      in_pos += 2;
      if (offset == 0 || offset > out_pos) begin
        error_at = out_pos;
        return 1;
      end
      match_length = token[3:0] + 4;
      if (token[3:0] == 15) begin
        do begin
          if (in_pos >= clen) begin
            error_at = out_pos;
            return 1;
          end
          if (beat_bound[in_pos / 64] < 0) beat_bound[in_pos / 64] = out_pos;
          value = stream[p][in_pos++];
          match_length += value;
        end while (value == 255);
      end
      if (out_pos + match_length > PAGE_BYTES) begin
        error_at = out_pos;
        return 1;
      end
      for (int i = 0; i < match_length; i++) begin
        decoded[out_pos] = decoded[out_pos - offset];
        out_pos++;
      end
    end
  endfunction

  // a sequence whose literals start and end inside one line, not on its first byte,
  // so the line in which an error is found does not depend on how far the parser runs ahead
  function automatic int pick_sequence(int first_line);
    for (int s = 0; s < sequences.size() - 1; s++) begin
      if (seq_lit_end[s] / 64 >= first_line && seq_lit_end[s] / 64 <= 60 &&
          seq_out_start[s] / 64 == seq_lit_end[s] / 64 && seq_lit_end[s] % 64 != 0)
        return s;
    end
    return -1;
  endfunction

  function automatic int new_page(style_t style, fault_t fault, int short_until = 0, int error_from = -1);
    int p;
    int length;
    int s;
    int error_at;
    bit bad;
    sequence_t item;

    p = page_count++;
    if (p >= MAX_PAGES) $fatal(1, "BENCH FAIL page store full");
    make_plain(p, style);
    find_sequences(p, style == STYLE_TOKENS ? short_until : 0);

    if (fault == PAGE_OVERRUN) begin
      int keep;
      int end_at;
      keep = 0;
      end_at = 0;
      for (int i = 0; i < sequences.size() - 1; i++) begin
        int finish;
        finish = sequences[i].lit_start + sequences[i].lit_len + sequences[i].match_len;
        if (finish <= 4032) begin
          keep = i + 1;
          end_at = finish;
        end
      end
      while (sequences.size() > keep) void'(sequences.pop_back());
      item.lit_start = end_at;
      item.lit_len = 4040 - end_at;
      item.offset = 8;
      item.match_len = 4;
      sequences.push_back(item);
      item.lit_start = 4044;
      item.lit_len = 4;
      item.offset = 4;
      item.match_len = 60;
      sequences.push_back(item);
      // serialize() writes a token for this closing entry, which is cut off by the length
      item.lit_start = 4044;
      item.lit_len = 0;
      item.offset = 0;
      item.match_len = 0;
      sequences.push_back(item);
    end

    length = serialize(p);
    if (fault == PAGE_OVERRUN) length -= 1;

    pages[p].fault = fault;
    pages[p].clen = length;
    pages[p].caddr = CADDR_BASE + 46'(p) * PAGE_BEATS;
    pages[p].frame = FRAME_BASE + 40'(p) * 40'h1_0003;
    pages[p].error_line = 64;
    pages[p].error_beat = -1;
    pages[p].tag_error = 0;
    pages[p].bound_line = 64;
    pages[p].probe = PROBE_NONE;
    pages[p].extra_latency = 0;
    pages[p].lane_mask = '1;
    pages[p].lane = -1;
    pages[p].hold_beat = -1;
    pages[p].hold_cycles = 0;
    pages[p].hold_requested = 0;
    pages[p].hold_release = -1;

    case (fault)
      PAGE_OFFSET_ZERO, PAGE_OFFSET_FAR, PAGE_TRUNCATED: begin
        s = pick_sequence(error_from >= 0 ? error_from : rand_range(8, 40));
        if (s < 0) s = pick_sequence(1);
        if (s < 0) $fatal(1, "BENCH FAIL no sequence fits the error case of page %0d", p);
        if (fault == PAGE_TRUNCATED) begin
          pages[p].clen = seq_offset_at[s] + 1;
        end else begin
          int bad_offset;
          bad_offset = (fault == PAGE_OFFSET_ZERO) ? 0 : seq_lit_end[s] + 1;
          stream[p][seq_offset_at[s]] = 8'(bad_offset);
          stream[p][seq_offset_at[s] + 1] = 8'(bad_offset >> 8);
          pages[p].hold_beat = (seq_offset_at[s] + 1) / 64;
        end
      end
      PAGE_LEFTOVER: pages[p].clen = length + 70;
      PAGE_CLEN_ZERO: pages[p].clen = 0;
      PAGE_CLEN_BIG: pages[p].clen = MAX_CLEN + 1;
      default: ;
    endcase

    bad = decode_stream(p, pages[p].clen, error_at);
    if (fault == PAGE_GOOD || fault == PAGE_READ_ERROR) begin
      if (bad) $fatal(1, "BENCH FAIL encoder made a bad stream for page %0d at byte %0d", p, error_at);
      for (int i = 0; i < PAGE_BYTES; i++) begin
        if (decoded[i] != plain[p][i]) $fatal(1, "BENCH FAIL encoder stream of page %0d differs at byte %0d", p, i);
      end
    end else begin
      if (!bad) $fatal(1, "BENCH FAIL error page %0d decodes without error", p);
      pages[p].error_line = (error_at / 64 > 63) ? 63 : error_at / 64;
      for (int i = 0; i < pages[p].error_line * 64; i++) begin
        if (decoded[i] != plain[p][i]) $fatal(1, "BENCH FAIL error page %0d differs before its error at byte %0d", p, i);
      end
    end
    if (fault == PAGE_READ_ERROR) begin
      int beats;
      beats = (pages[p].clen + 63) / 64;
      pages[p].error_beat = beats / 2;
      pages[p].hold_beat = beats / 2;
      pages[p].bound_line = beat_bound[beats / 2] / 64;
    end
    page_by_frame[pages[p].frame] = p;
    return p;
  endfunction

  function automatic int copy_page(int source);
    int p;
    p = page_count++;
    if (p >= MAX_PAGES) $fatal(1, "BENCH FAIL page store full");
    plain[p] = plain[source];
    stream[p] = stream[source];
    pages[p] = pages[source];
    pages[p].caddr = CADDR_BASE + 46'(p) * PAGE_BEATS;
    pages[p].frame = FRAME_BASE + 40'(p) * 40'h1_0003;
    pages[p].lane = -1;
    pages[p].hold_requested = 0;
    pages[p].hold_release = -1;
    page_by_frame[pages[p].frame] = p;
    return p;
  endfunction

  function automatic int page_beats(int p);
    if (pages[p].clen <= 0 || pages[p].clen > MAX_CLEN) return PAGE_BEATS;
    return (pages[p].clen + 63) / 64;
  endfunction

  // moves a read-error page's bad beat, and the first line that needs it
  function automatic void set_error_beat(int p, int beat);
    int error_at;
    if (pages[p].fault != PAGE_READ_ERROR || beat >= page_beats(p)) $fatal(1, "BENCH FAIL page %0d cannot take a read error in beat %0d", p, beat);
    void'(decode_stream(p, pages[p].clen, error_at));
    pages[p].error_beat = beat;
    pages[p].hold_beat = beat;
    pages[p].bound_line = beat_bound[beat] / 64;
  endfunction

  function automatic bit [511:0] line_of(int p, int line);
    bit [511:0] value;
    for (int i = 0; i < 64; i++) value[8 * i +: 8] = plain[p][64 * line + i];
    return value;
  endfunction

  function automatic bit [511:0] beat_data(bit [45:0] address);
    bit [511:0] value;
    bit [45:0] offset;
    int p;
    int beat;
    offset = address - CADDR_BASE;
    p = int'(offset / PAGE_BEATS);
    beat = int'(offset % PAGE_BEATS);
    if (address < CADDR_BASE || p >= page_count || 64 * beat + 64 > STREAM_BYTES) begin
      for (int i = 0; i < 16; i++) value[32 * i +: 32] = {address[31:0]} * 32'h2545_f491 + 32'(i);
      return value;
    end
    for (int i = 0; i < 64; i++) value[8 * i +: 8] = stream[p][64 * beat + i];
    return value;
  endfunction

  function automatic int page_of_address(bit [45:0] address, output int beat);
    bit [45:0] offset;
    int p;
    beat = 0;
    if (address < CADDR_BASE) return -1;
    offset = address - CADDR_BASE;
    p = int'(offset / PAGE_BEATS);
    beat = int'(offset % PAGE_BEATS);
    if (p >= page_count) return -1;
    return p;
  endfunction

  // request packets

  bit [11:0] next_tag;

  function automatic void queue_demand(int p, int line, longint earliest = 0);
    packet_t packet;
    int place;
    packet.demand = 1;
    packet.page = p;
    packet.line = line;
    packet.tag = next_tag;
    next_tag += 12'd1;
    packet.earliest = earliest;
    packet.data = {1'b0, packet.tag, 6'(line), pages[p].caddr, 13'(pages[p].clen), pages[p].frame, 10'(rand32())};
    place = request_queue.size();
    while (place > 0 && request_queue[place - 1].earliest > earliest) place--;
    request_queue.insert(place, packet);
  endfunction

  function automatic void queue_config(bit [7:0] register, bit [31:0] value, longint earliest = 0);
    packet_t packet;
    int place;
    packet.demand = 0;
    packet.page = -1;
    packet.line = 0;
    packet.tag = 0;
    packet.earliest = earliest;
    packet.data = {1'b1, 23'(rand32()), rand32(), rand32(), register, value};
    place = request_queue.size();
    while (place > 0 && request_queue[place - 1].earliest > earliest) place--;
    request_queue.insert(place, packet);
  endfunction

  // every variable is set here, since gate-level runs start the bench's own state at random
  function automatic void init_state();
    page_count = 0;
    cycle = 0;
    monitor = 0;
    lane_mask = '1;
    errors = 0;
    fills_seen = 0;
    stg_seen = 0;
    demands_accepted = 0;
    error_fills = 0;
    worst_fill_latency = 0;
    timed_fills = 0;
    stg_cycles.delete();
    stg_times.delete();
    last_progress = 0;
    max_outstanding = 0;
    probes_active = 0;
    dram_random_pick = 1;
    credit_pulses = 0;
    fill_cycle_by_tag.delete();
    latency_by_tag.delete();
    good_fills = 0;
    probe_log.delete();
    error_fills_by_fault.delete();
    foreach (error_fills_by_lane[l]) error_fills_by_lane[l] = '0;
    page_by_frame.delete();
    stg_ready_pct = 100;
    fill_ready_pct = 100;
    rdreq_ready_pct = 100;
    dram_latency_min = 60;
    dram_latency_max = 60;
    fill_hold = 0;
    fill_gap_cycle = -1;
    for (int p = 0; p < MAX_PAGES; p++) begin
      page_first_read[p] = 0;
      page_last_line[p] = 0;
      fetch_lane[p] = -1;
      prefetched[p] = 0;
      stream_cut[p] = 0;
      error_launch_cycle[p] = 0;
      for (int line = 0; line < 64; line++) line_stg_cycle[p][line] = 0;
    end
    clear_scoreboard();
  endfunction

  function automatic void clear_scoreboard();
    request_queue.delete();
    accepted.delete();
    for (int p = 0; p < MAX_PAGES; p++) begin
      fetch_count[p] = 0;
      seq_count[p] = 0;
      seq_fetch[p] = 0;
      next_line[p] = 0;
      seq_open[p] = 0;
      prefix_max[p] = 0;
      error_launched[p] = 0;
      page_demanded[p] = 0;
    end
  endfunction

endpackage
