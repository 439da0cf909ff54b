`timescale 1ns/1ps

module pfe_tb_checker
  import pfe_tb_pkg::*;
(
  input  logic          core_clock,
  input  logic          stg_valid,
  output logic          stg_ready,
  input  logic [511:0]  stg_data,
  input  logic [45:0]   stg_addr,
  input  logic          stg_last,
  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [511:0]  fill_data,
  input  logic [11:0]   fill_tag,
  input  logic [3:0]    fill_status,
  input  logic          clksw_busy
);

  bit [2:0] stg_history;
  bit [2:0] fill_history;
  bit stg_next;
  bit fill_next;
  int busy_recent;
  longint fill_low_cycle;
  int error_fill_line [MAX_PAGES];
  longint error_seen_cycle [MAX_PAGES];
  int lane_writing [LANES];
  int lane_writing_seq [LANES];

  initial begin
    stg_ready = 1'b1;
    fill_ready = 1'b1;
    stg_history = '1;
    fill_history = '1;
    busy_recent = 0;
    fill_low_cycle = -100;
    foreach (error_fill_line[p]) error_fill_line[p] = 64;
    foreach (error_seen_cycle[p]) error_seen_cycle[p] = 0;
    foreach (lane_writing[l]) lane_writing[l] = -1;
  end

  function automatic bit decode_fault(int p);
    return pages[p].fault != PAGE_GOOD && pages[p].fault != PAGE_READ_ERROR;
  endfunction

  function automatic bit error_fetch(int p);
    return decode_fault(p) || (pages[p].fault == PAGE_READ_ERROR && seq_fetch[p] == 1);
  endfunction

  // a write sequence that stops before line 63 is complete only for a fetch that ended in error
  function automatic void close_sequence(int p);
    if (!seq_open[p]) return;
    if (decode_fault(p)) begin
      if (next_line[p] != pages[p].error_line)
        fail($sformatf("page %0d (fault %s) wrote lines 0 to %0d, expected 0 to %0d before its error",
                       p, pages[p].fault.name(), next_line[p] - 1, pages[p].error_line - 1));
    end else if (!error_fetch(p)) begin
      fail($sformatf("page %0d stopped its staging writes after line %0d", p, next_line[p] - 1));
    end
    seq_open[p] = 0;
  endfunction

  function automatic void check_staging();
    bit [39:0] frame;
    int line;
    int p;
    bit expect_last;

    frame = stg_addr[45:6];
    line = int'(stg_addr[5:0]);
    if (!page_by_frame.exists(frame)) begin
      fail($sformatf("staging write to frame %h line %0d, which no demand named", frame, line));
      return;
    end
    p = page_by_frame[frame];
    stg_seen++;
    stg_cycles.push_back(cycle);
    stg_times.push_back($realtime);
    line_stg_cycle[p][line] = cycle;
    if (line == 0) begin
      close_sequence(p);

      // a lane writes its pages one after the other, so the page it wrote before this one is complete
      if (fetch_lane[p] >= 0) begin
        int older;
        older = lane_writing[fetch_lane[p]];
        if (older >= 0 && older != p && seq_open[older] && seq_count[older] == lane_writing_seq[fetch_lane[p]]) close_sequence(older);
      end
      if (seq_count[p] >= fetch_count[p]) begin
        fail($sformatf("page %0d written to staging again without a new fetch (%0d writes of line 0, %0d fetches)",
                       p, seq_count[p] + 1, fetch_count[p]));
      end
      seq_count[p]++;
      if (fetch_lane[p] >= 0) begin
        lane_writing[fetch_lane[p]] = p;
        lane_writing_seq[fetch_lane[p]] = seq_count[p];
      end
      seq_fetch[p] = fetch_count[p];
      next_line[p] = 0;
      seq_open[p] = 1;
    end
    if (!seq_open[p]) begin
      fail($sformatf("staging write of page %0d line %0d after the page was complete", p, line));
      return;
    end
    if (line != next_line[p]) fail($sformatf("staging write of page %0d line %0d, expected line %0d", p, line, next_line[p]));

    if (decode_fault(p) && line >= pages[p].error_line)
      fail($sformatf("staging write of page %0d line %0d, at or past its decode error in line %0d", p, line, pages[p].error_line));
    else if (error_fetch(p) && line >= pages[p].bound_line)
      fail($sformatf("staging write of page %0d line %0d, which needs the beat that carried the read error", p, line));
    else if (error_fetch(p) && line >= error_fill_line[p])
      fail($sformatf("staging write of page %0d line %0d after a fill gave that line error status", p, line));
    else if (stg_data !== line_of(p, line))
      fail($sformatf("staging data of page %0d line %0d differs from the page: got %h expected %h", p, line, stg_data, line_of(p, line)));

    expect_last = !error_fetch(p) && line == 63;
    if (stg_last !== expect_last) fail($sformatf("stg_last %b on page %0d line %0d, expected %b", stg_last, p, line, expect_last));

    if (error_fetch(p) && line + 1 > prefix_max[p]) prefix_max[p] = line + 1;
    if (decode_fault(p) && line == pages[p].error_line - 1 && error_seen_cycle[p] == 0) error_seen_cycle[p] = cycle;
    next_line[p] = line + 1;
    if (line == 63) begin
      seq_open[p] = 0;
      page_last_line[p] = cycle;
    end

    // head of the fill order waiting on this line
    if (accepted.size() > 0 && accepted[0].page == p && accepted[0].line == line && !accepted[0].timed && stg_history[0]) begin
      accepted[0].timed = 1;
      accepted[0].stg_cycle = cycle;
    end

    // host reading just behind the decode, or demands swept across the completion of line + 2
    if (probes_active && seq_count[p] == 1 && pages[p].probe == PROBE_READ_THROUGH && line > 0) queue_demand(p, line, cycle + rand_range(1, 3));
    if (probes_active && seq_count[p] == 1 && pages[p].probe == PROBE_TIMING && line % 2 == 0 && line + 2 < 64) begin
      int delay;
      delay = (line / 2 + 5 * p) % 18;
      queue_demand(p, line + 2, cycle + delay);
      queue_demand(p, line + 2, cycle + delay + 1);
    end
  endfunction

  function automatic void check_fill();
    demand_t head;
    int p;
    int line;
    bit [511:0] expected;
    bit must_error;
    bit before_error;
    bit held;
    bit late;

    fills_seen++;
    fill_cycle_by_tag[fill_tag] = cycle;
    if (accepted.size() == 0) begin
      fail($sformatf("fill with tag %h, status %0d, and no demand outstanding", fill_tag, fill_status));
      return;
    end
    head = accepted.pop_front();
    p = head.page;
    line = head.line;
    if (fill_tag !== head.tag) begin
      fail($sformatf("fill tag %h, expected %h (page %0d line %0d, the oldest demand without a fill)", fill_tag, head.tag, p, line));
      return;
    end
    expected = line_of(p, line);
    case (pages[p].fault)
      PAGE_GOOD: begin
        if (fill_status !== 4'd0) fail($sformatf("fill tag %h (page %0d line %0d) status %0d, expected 0", fill_tag, p, line, fill_status));
        else if (fill_data !== expected) fail($sformatf("fill tag %h (page %0d line %0d) data differs: got %h expected %h", fill_tag, p, line, fill_data, expected));
      end
      // a demand that arrives after the page ended in error gets the error status whatever its line
      PAGE_READ_ERROR: begin
        before_error = !error_launched[p] || head.accept_cycle <= error_launch_cycle[p];

        // the lane cannot be freed before every beat it requested has returned
        held = pages[p].hold_requested && (pages[p].hold_release < 0 || head.accept_cycle <= pages[p].hold_release);
        must_error = (before_error || held) && error_launched[p] && line >= pages[p].bound_line;

        // the page was retired while the demand waited in intake, and a new fetch decoded the line again
        if (fetch_count[p] >= 2 && line_stg_cycle[p][line] > error_launch_cycle[p]) must_error = 0;
        if (fill_status === 4'd2) begin
          error_fills++;
          error_fills_by_fault[pages[p].fault] = 1;
          if (pages[p].lane >= 0) error_fills_by_lane[pages[p].lane][2] = 1;
          if (fill_data !== '0) fail($sformatf("fill tag %h with status 2 carries nonzero data", fill_tag));
          if (before_error && seq_fetch[p] == 1 && line < prefix_max[p])
            fail($sformatf("fill tag %h gives page %0d line %0d status 2, but the line was written to staging before the error", fill_tag, p, line));
          if (before_error && line < error_fill_line[p]) error_fill_line[p] = line;
        end else if (fill_status === 4'd0 && !must_error) begin
          if (fill_data !== expected) fail($sformatf("fill tag %h (page %0d line %0d) data differs: got %h expected %h", fill_tag, p, line, fill_data, expected));
        end else begin
          fail($sformatf("fill tag %h (page %0d line %0d, read error in beat %0d) status %0d, expected 2",
                         fill_tag, p, line, pages[p].error_beat, fill_status));
        end
      end
      default: begin
        late = error_seen_cycle[p] > 0 && head.accept_cycle >= error_seen_cycle[p] - 8;
        if (line < pages[p].error_line && late && fill_status === 4'd1) begin
          error_fills++;
          if (fill_data !== '0) fail($sformatf("fill tag %h with status 1 carries nonzero data", fill_tag));
        end else if (line < pages[p].error_line) begin
          if (fill_status !== 4'd0) fail($sformatf("fill tag %h (page %0d line %0d, decoded before the error in line %0d) status %0d, expected 0",
                                                   fill_tag, p, line, pages[p].error_line, fill_status));
          else if (fill_data !== expected) fail($sformatf("fill tag %h (page %0d line %0d) data differs: got %h expected %h", fill_tag, p, line, fill_data, expected));
        end else begin
          error_fills++;
          error_fills_by_fault[pages[p].fault] = 1;
          if (pages[p].lane >= 0 && fill_status === 4'd1) error_fills_by_lane[pages[p].lane][1] = 1;
          if (fill_status !== 4'd1) fail($sformatf("fill tag %h (page %0d line %0d, %s in line %0d) status %0d, expected 1",
                                                   fill_tag, p, line, pages[p].fault.name(), pages[p].error_line, fill_status));
          else if (fill_data !== '0) fail($sformatf("fill tag %h with status 1 carries nonzero data", fill_tag));
        end
      end
    endcase

    if (fill_status === 4'd0) good_fills++;
    if (head.timed && fill_low_cycle < head.stg_cycle - 2) begin
      int latency;
      latency = int'(cycle - head.stg_cycle) + DECODE_TO_STAGING;
      latency_by_tag[head.tag] = latency;
      timed_fills++;
      if (latency > worst_fill_latency) worst_fill_latency = latency;
    end
  endfunction

  always @(posedge core_clock) begin
    if (clksw_busy === 1'b1) busy_recent = 3;
    else if (busy_recent > 0) busy_recent--;

    if (!monitor) foreach (lane_writing[l]) lane_writing[l] = -1;
    if (monitor) begin
      if ($isunknown({stg_valid, fill_valid}))
        fail($sformatf("unknown valid: stg_valid %b fill_valid %b", stg_valid, fill_valid));
      if (stg_valid === 1'b1) begin
        if (!stg_history[2]) fail("stg_valid without stg_ready two cycles before");
        if (clksw_busy === 1'b1) fail("staging write started while clksw_busy is high");
        if ($isunknown({stg_addr, stg_last})) fail("unknown staging address or stg_last");
        else check_staging();
        last_progress = cycle;
      end
      if (fill_valid === 1'b1) begin
        if (!fill_history[2]) fail("fill_valid without fill_ready two cycles before");
        if (clksw_busy === 1'b1) fail("fill started while clksw_busy is high");
        if ($isunknown({fill_tag, fill_status})) fail("unknown fill tag or status");
        else check_fill();
        last_progress = cycle;
      end
    end

    stg_next = busy_recent > 0 || stg_ready_pct >= 100 || chance(stg_ready_pct);
    fill_next = busy_recent > 0 || (!fill_hold && cycle != fill_gap_cycle && (fill_ready_pct >= 100 || chance(fill_ready_pct)));
    if (!fill_next) fill_low_cycle = cycle + 1;

    #(DRIVE_DELAY_NS);
    stg_ready = stg_next;
    fill_ready = fill_next;
    stg_history = {stg_history[1:0], stg_next};
    fill_history = {fill_history[1:0], fill_next};
  end

  // a page still being fetched or written to staging
  function automatic bit pages_busy();
    for (int p = 0; p < page_count; p++) begin
      if (pages[p].fault == PAGE_READ_ERROR) begin
        if (seq_open[p] && !error_fetch(p) && next_line[p] < 64) return 1;
        if (fetch_count[p] >= 2 && seq_fetch[p] != fetch_count[p]) return 1;
        continue;
      end
      if (seq_open[p] && !decode_fault(p) && next_line[p] < 64) return 1;
      if (seq_open[p] && decode_fault(p) && next_line[p] < pages[p].error_line) return 1;
      if (fetch_count[p] > seq_count[p] && !(decode_fault(p) && pages[p].error_line == 0)) return 1;
    end
    return 0;
  endfunction

  function automatic void final_check();
    if (accepted.size() != 0)
      fail($sformatf("%0d demands never got a fill, the oldest tag %h (page %0d line %0d)",
                     accepted.size(), accepted[0].tag, accepted[0].page, accepted[0].line));
    for (int p = 0; p < page_count; p++) begin
      close_sequence(p);
      if (pages[p].fault != PAGE_GOOD && pages[p].fault != PAGE_READ_ERROR && pages[p].error_line == 0) begin
        if (seq_count[p] != 0) fail($sformatf("page %0d with an error before line 0 wrote %0d staging sequences", p, seq_count[p]));
      end else if (pages[p].fault == PAGE_READ_ERROR) begin
        if (seq_count[p] > fetch_count[p] || seq_count[p] + 1 < fetch_count[p])
          fail($sformatf("page %0d: %0d fetches, %0d staging sequences", p, fetch_count[p], seq_count[p]));
      end else if (seq_count[p] != fetch_count[p]) begin
        fail($sformatf("page %0d: %0d fetches, %0d staging sequences", p, fetch_count[p], seq_count[p]));
      end
    end
  endfunction

endmodule
