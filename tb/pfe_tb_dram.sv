`timescale 1ns/1ps

module pfe_tb_dram
  import pfe_tb_pkg::*;
(
  input  logic               core_clock,
  input  logic               rdreq_valid,
  output logic               rdreq_ready,
  input  logic [45:0]        rdreq_addr,
  input  logic [9:0]         rdreq_tag,
  output logic               rdat_valid,
  output logic [511:0]       rdat_data,
  output logic [9:0]         rdat_tag,
  output logic               rdat_error,
  input  logic [LANES-1:0]   rdat_credit,
  input  logic               rdat_flush,
  input  logic               clksw_busy
);

  typedef struct {
    bit [9:0] tag;
    bit [45:0] address;
    longint due;
    int page;
    bit error;
    bit held;
    int stream;
  } beat_t;

  beat_t lane_queue [LANES][$];
  int credits [LANES];
  int next_beat [LANES];
  bit [45:0] lane_base [LANES];
  int lane_page [LANES];
  int lane_fetch [LANES];
  int lane_older_page [LANES];
  int lane_older_fetch [LANES];
  int lane_stream [LANES];
  int lane_returned [LANES];
  int beats_in_reset;
  int most_ahead [LANES];
  int third_lane;
  int third_page;
  int third_older;
  int third_older_fetch;
  bit [2:0] ready_history;
  bit ready_next;
  bit busy_seen;
  int busy_recent;

  initial begin
    rdreq_ready = 1'b1;
    rdat_valid = 1'b0;
    rdat_data = '0;
    rdat_tag = '0;
    rdat_error = 1'b0;
    ready_history = '0;
    busy_recent = 0;
    for (int l = 0; l < LANES; l++) begin
      credits[l] = 0;
      next_beat[l] = 0;
      lane_page[l] = -1;
      lane_older_page[l] = -1;
    end
    third_lane = -1;
    beats_in_reset = 0;
  end

  function automatic void drop_all();
    for (int l = 0; l < LANES; l++) begin
      lane_queue[l].delete();
      credits[l] = 0;
      next_beat[l] = 0;
      lane_page[l] = -1;
      lane_older_page[l] = -1;
    end
  endfunction

  // a fetch whose page ends in error, which may stop its requests early
  function automatic bit error_fetch(int p, int fetch);
    return pages[p].fault != PAGE_GOOD && (pages[p].fault != PAGE_READ_ERROR || fetch == 1);
  endfunction

  // a good page whose fetch is still decoding: beat 0 requested, line 63 not yet written to staging
  function automatic bit page_open(int p, int fetch);
    return p >= 0 && !error_fetch(p, fetch) && fetch_count[p] == fetch && page_last_line[p] < page_first_read[p];
  endfunction

  // the lane's request stream moves on to a new page
  function automatic void begin_page(int lane, int p);
    int previous;
    int requested;
    previous = lane_page[lane];
    requested = next_beat[lane];
    if (previous >= 0 && requested < page_beats(previous)) begin
      stream_cut[previous] = 1;
      if (!error_fetch(previous, lane_fetch[lane])) begin
        fail($sformatf("lane %0d begins page %0d after %0d of the %0d beats of page %0d, which has no error",
                       lane, p, requested, page_beats(previous), previous));
      end else if (pages[previous].hold_beat >= 0 && lane_returned[lane] <= pages[previous].hold_beat) begin
        fail($sformatf("lane %0d stops page %0d after %0d of its beats, before beat %0d that shows its %s returned",
                       lane, previous, requested, pages[previous].hold_beat, pages[previous].fault.name()));
      end
    end

    // one page boundary at a time in the lane's returning beats
    if (previous >= 0 && lane_returned[lane] == 0)
      fail($sformatf("lane %0d begins page %0d before the first beat of page %0d has returned", lane, p, previous));

    // no lane holds more than one page behind the one it decodes
    if (stg_ready_pct >= 100 && lane_older_page[lane] >= 0 && page_open(lane_older_page[lane], lane_older_fetch[lane])) begin
      third_lane = lane;
      third_page = p;
      third_older = lane_older_page[lane];
      third_older_fetch = lane_older_fetch[lane];
    end

    prefetched[p] = page_open(previous, lane_fetch[lane]);
    lane_older_page[lane] = previous;
    lane_older_fetch[lane] = lane_fetch[lane];
    lane_page[lane] = p;
    lane_fetch[lane] = fetch_count[p];
    fetch_lane[p] = lane;
    lane_stream[lane]++;
    lane_returned[lane] = 0;
  endfunction

  function automatic void take_request();
    int lane;
    int beat;
    int p;
    int address_beat;
    beat_t item;

    lane = int'(rdreq_tag[9:7]);
    beat = int'(rdreq_tag[6:0]);
    if (lane >= LANES) begin
      fail($sformatf("read request tag %h names lane %0d", rdreq_tag, lane));
      return;
    end
    p = page_of_address(rdreq_addr, address_beat);
    if (beat == 0) begin
      if (p < 0 || address_beat != 0) begin
        fail($sformatf("lane %0d starts a page at address %h, which holds no page", lane, rdreq_addr));
        p = -1;
      end else begin
        fetch_count[p]++;
        page_first_read[p] = cycle;
        if (fetch_count[p] == 1) pages[p].lane = lane;
        if (fetch_count[p] == 1 && !pages[p].lane_mask[lane])
          fail($sformatf("page %0d went to lane %0d, which LANE_ENABLE %b had disabled", p, lane, pages[p].lane_mask));
      end
      if (p >= 0) begin
        begin_page(lane, p);
      end else begin
        lane_page[lane] = -1;
        lane_older_page[lane] = -1;
      end
      lane_base[lane] = rdreq_addr;
    end else begin
      if (beat != next_beat[lane])
        fail($sformatf("lane %0d requests beat %0d, expected %0d", lane, beat, next_beat[lane]));
      if (rdreq_addr != lane_base[lane] + 46'(beat))
        fail($sformatf("lane %0d beat %0d address %h, expected %h", lane, beat, rdreq_addr, lane_base[lane] + 46'(beat)));
      p = lane_page[lane];
    end
    if (p >= 0 && beat >= page_beats(p))
      fail($sformatf("lane %0d requests beat %0d of page %0d, which has %0d beats", lane, beat, p, page_beats(p)));
    next_beat[lane] = beat + 1;

    item.tag = rdreq_tag;
    item.address = rdreq_addr;
    item.due = cycle + rand_range(dram_latency_min, dram_latency_max) + ((p >= 0) ? pages[p].extra_latency : 0);
    if (lane_queue[lane].size() > 0 && lane_queue[lane][$].due >= item.due) item.due = lane_queue[lane][$].due + 1;
    item.page = p;
    item.stream = lane_stream[lane];
    item.error = (p >= 0 && pages[p].fault == PAGE_READ_ERROR && fetch_count[p] == 1 && beat == pages[p].error_beat);

    // beats past the error point are held back, which keeps the page on its lane after the error
    item.held = p >= 0 && fetch_count[p] == 1 && pages[p].hold_cycles > 0 && pages[p].hold_beat >= 0 && beat > pages[p].hold_beat;
    if (item.held) begin
      item.due += pages[p].hold_cycles;
      pages[p].hold_requested = 1;
    end
    lane_queue[lane].push_back(item);
    if (lane_queue[lane].size() > most_ahead[lane]) most_ahead[lane] = lane_queue[lane].size();
    if (lane_queue[lane].size() > LANE_BEATS_AHEAD)
      fail($sformatf("lane %0d has %0d beats requested and not returned, more than %0d", lane, lane_queue[lane].size(), LANE_BEATS_AHEAD));
  endfunction

  always @(posedge core_clock) begin
    bit launch;
    beat_t chosen;
    int eligible [$];
    int lane;

    launch = 0;
    eligible.delete();
    if (clksw_busy === 1'b1) busy_recent = 3;
    else if (busy_recent > 0) busy_recent--;
    if (!monitor && rdat_flush !== 1'b0) begin
      drop_all();
    end else if (monitor) begin
      if ($isunknown({rdreq_valid, rdat_flush, rdat_credit}))
        fail($sformatf("unknown read port control: rdreq_valid %b rdat_flush %b rdat_credit %b", rdreq_valid, rdat_flush, rdat_credit));

      // requests
      if (rdreq_valid === 1'b1) begin
        if (!ready_history[2]) fail("rdreq_valid without rdreq_ready two cycles before");
        if (clksw_busy === 1'b1) fail("read request started while clksw_busy is high");
        if (rdat_flush === 1'b1) fail("read request while rdat_flush is high, so the sender discards its beat");
        take_request();
        last_progress = cycle;
      end

      // credits
      for (int l = 0; l < LANES; l++) begin
        if (rdat_credit[l] === 1'b1) begin
          if (clksw_busy === 1'b1) fail($sformatf("credit for lane %0d granted while clksw_busy is high", l));
          if (rdat_flush === 1'b1) fail($sformatf("credit for lane %0d granted while rdat_flush is high", l));
          if (rdat_flush !== 1'b1) begin
            credits[l]++;
            credit_pulses++;
            if (credits[l] > 2) fail($sformatf("lane %0d holds %0d credits", l, credits[l]));
          end
        end
      end

      // flush holds credits at zero and drops every beat requested before it falls
      if (rdat_flush === 1'b1) drop_all();
    end

    // launch, never once busy or rdat_flush has been sampled high. After rst_n falls, rdat_flush rises only at the
    // next edge, so a beat may leave at that edge and reach the pin flops in reset.
    if (monitor || rdat_flush === 1'b0) begin
      busy_seen = (clksw_busy === 1'b1);
      if (!busy_seen && rdat_flush === 1'b0) begin
        for (int l = 0; l < LANES; l++) begin
          if (credits[l] > 0 && lane_queue[l].size() > 0 && lane_queue[l][0].due <= cycle + 1) eligible.push_back(l);
        end
        if (eligible.size() > 0) begin
          if (dram_random_pick) begin
            lane = eligible[rand_range(0, eligible.size() - 1)];
          end else begin
            lane = eligible[0];
            foreach (eligible[i]) if (lane_queue[eligible[i]][0].due < lane_queue[lane][0].due) lane = eligible[i];
          end
          chosen = lane_queue[lane].pop_front();
          credits[lane]--;
          launch = 1;
          if (chosen.stream == lane_stream[lane]) lane_returned[lane]++;
          if (chosen.held && pages[chosen.page].hold_release < 0) pages[chosen.page].hold_release = cycle + 1;
          if (chosen.error) begin
            error_launched[chosen.page] = 1;
            error_launch_cycle[chosen.page] = cycle + 1;
          end
          if (!monitor) beats_in_reset++;
        end
      end
    end

    ready_next = (rdreq_ready_pct >= 100) || busy_recent > 0 || chance(rdreq_ready_pct);

    #(DRIVE_DELAY_NS);

    // after the scoreboard has taken this edge's staging write
    if (third_lane >= 0 && page_open(third_older, third_older_fetch))
      fail($sformatf("lane %0d requests page %0d while page %0d, two pages back on the lane, has not written line 63",
                     third_lane, third_page, third_older));
    third_lane = -1;
    rdat_valid = launch;
    if (launch) begin
      rdat_data = beat_data(chosen.address);
      rdat_tag = chosen.tag;
      rdat_error = chosen.error;

      // a bad beat number, with the lane field left as requested
      if (chosen.error && pages[chosen.page].tag_error) begin
        rdat_tag[6:0] = chosen.tag[6:0] + 7'd1;
        rdat_error = 1'b0;
      end
    end else begin
      rdat_data = {16{32'hdead_beef}};
      rdat_tag = 10'(rand32());
      rdat_error = chance(50);
    end
    rdreq_ready = ready_next;
    ready_history = {ready_history[1:0], ready_next};
  end

  function automatic int in_flight();
    int count;
    count = 0;
    for (int l = 0; l < LANES; l++) count += lane_queue[l].size();
    return count;
  endfunction

  // beats of pages that were requested behind an open page on their lane and have not yet written a line
  function automatic int next_page_in_flight();
    int count;
    count = 0;
    for (int l = 0; l < LANES; l++) begin
      foreach (lane_queue[l][i]) begin
        int p;
        p = lane_queue[l][i].page;
        if (p >= 0 && prefetched[p] && fetch_lane[p] == l && line_stg_cycle[p][0] < page_first_read[p]) count++;
      end
    end
    return count;
  endfunction

  // a beat would leave at the next edge
  function automatic bit beat_due();
    for (int l = 0; l < LANES; l++) begin
      if (credits[l] > 0 && lane_queue[l].size() > 0 && lane_queue[l][0].due <= cycle + 1) return 1;
    end
    return 0;
  endfunction

  function automatic bit idle();
    for (int l = 0; l < LANES; l++) begin
      if (lane_queue[l].size() != 0) return 0;
    end
    return 1;
  endfunction

  function automatic void final_check();
    for (int l = 0; l < LANES; l++) begin
      if (lane_queue[l].size() != 0) fail($sformatf("lane %0d still has %0d beats requested and not sent", l, lane_queue[l].size()));
      if (credits[l] != 2) fail($sformatf("lane %0d ends with %0d credits, expected 2", l, credits[l]));
    end
  endfunction

endmodule
