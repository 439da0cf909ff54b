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
  } beat_t;

  beat_t lane_queue [LANES][$];
  int credits [LANES];
  int next_beat [LANES];
  bit [45:0] lane_base [LANES];
  int lane_page [LANES];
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
    end
  end

  function automatic void drop_all();
    for (int l = 0; l < LANES; l++) begin
      lane_queue[l].delete();
      credits[l] = 0;
      next_beat[l] = 0;
      lane_page[l] = -1;
    end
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
      lane_page[lane] = p;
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
    item.error = (p >= 0 && pages[p].fault == PAGE_READ_ERROR && fetch_count[p] == 1 && beat == pages[p].error_beat);

    // beats past the error point are held back, which keeps the page on its lane after the error
    item.held = p >= 0 && fetch_count[p] == 1 && pages[p].hold_cycles > 0 && pages[p].hold_beat >= 0 && beat > pages[p].hold_beat;
    if (item.held) begin
      item.due += pages[p].hold_cycles;
      pages[p].hold_requested = 1;
    end
    lane_queue[lane].push_back(item);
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
    if (!monitor) begin
      drop_all();
    end else begin
      if ($isunknown({rdreq_valid, rdat_flush, rdat_credit}))
        fail($sformatf("unknown read port control: rdreq_valid %b rdat_flush %b rdat_credit %b", rdreq_valid, rdat_flush, rdat_credit));

      // requests
      if (rdreq_valid === 1'b1) begin
        if (!ready_history[2]) fail("rdreq_valid without rdreq_ready two cycles before");
        if (clksw_busy === 1'b1) fail("read request started while clksw_busy is high");
        take_request();
        last_progress = cycle;
      end

      // credits
      for (int l = 0; l < LANES; l++) begin
        if (rdat_credit[l] === 1'b1) begin
          if (clksw_busy === 1'b1) fail($sformatf("credit for lane %0d granted while clksw_busy is high", l));
          if (rdat_flush !== 1'b1) begin
            credits[l]++;
            credit_pulses++;
            if (credits[l] > 2) fail($sformatf("lane %0d holds %0d credits", l, credits[l]));
          end
        end
      end

      // flush holds credits at zero and drops every beat requested before it falls
      if (rdat_flush === 1'b1) drop_all();

      // launch, never once busy has been sampled high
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
          if (chosen.held && pages[chosen.page].hold_release < 0) pages[chosen.page].hold_release = cycle + 1;
          if (chosen.error) begin
            error_launched[chosen.page] = 1;
            error_launch_cycle[chosen.page] = cycle + 1;
          end
        end
      end
    end

    ready_next = (rdreq_ready_pct >= 100) || busy_recent > 0 || chance(rdreq_ready_pct);

    #(DRIVE_DELAY_NS);
    rdat_valid = launch;
    if (launch) begin
      rdat_data = beat_data(chosen.address);
      rdat_tag = chosen.tag;
      rdat_error = chosen.error;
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
