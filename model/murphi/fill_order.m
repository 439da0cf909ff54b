const
  LANES: 2;
  PAGES: 3;
  -- each beat stands for one line of output
  LINES: 2;
  SLOTS: 2;
  SKID: 1;
  CREDITS: 2;
  HOST: 3;
  READS: 4;
  RESETS: 1;
  SWITCHES: 1;

type
  lane_t: scalarset(LANES);
  page_t: scalarset(PAGES);
  line_t: 0..LINES-1;
  slot_t: 0..SLOTS-1;
  outcome_t: 0..2;
  status_t: 0..2;

  demand_t: record
    page: page_t;
    line: line_t;
  end;

  slot_state_t: enum { S_FREE, S_WAIT, S_DONE };
  slot_rec_t: record
    state: slot_state_t;
    lane: lane_t;
    page: page_t;
    line: line_t;
    must_data: boolean;
    status: status_t;
    data_page: page_t;
    data_line: line_t;
  end;

  res_state_t: enum { R_FREE, R_DECODING, R_ENDED_OK, R_ENDED_ERROR };
  res_rec_t: record
    state: res_state_t;
    page: page_t;
    status: status_t;
    decoded: array [line_t] of boolean;
  end;

  beat_t: record
    page: page_t;
    index: line_t;
  end;

  request_t: record
    page: page_t;
    index: line_t;
    stale: boolean;
  end;

  kind_t: enum { K_LINE, K_REPLAY, K_END_OK, K_END_ERROR };
  flit_t: record
    kind: kind_t;
    line: line_t;
    data_page: page_t;
    status: status_t;
  end;

  lane_state_t: enum { L_IDLE, L_DECODING, L_ENDED };
  lane_rec_t: record
    state: lane_state_t;
    page: page_t;
    next: 0..LINES;
    landing: array [0..CREDITS-1] of beat_t;
    landing_count: 0..CREDITS;
    replay: array [line_t] of line_t;
    replay_count: 0..LINES;
  end;

  fetch_rec_t: record
    active: boolean;
    page: page_t;
    issued: 0..LINES;
  end;

  switch_state_t: enum { W_IDLE, W_BUSY, W_GAP };

var
  in_reset: boolean;
  flush: boolean;
  resets_left: 0..RESETS;
  switches_left: 0..SWITCHES;

  host_queue: array [0..HOST-1] of demand_t;
  host_count: 0..HOST;
  host_seen_busy: boolean;

  skid: array [0..SKID-1] of demand_t;
  skid_count: 0..SKID;

  slots: array [slot_t] of slot_rec_t;
  used: 0..SLOTS;

  res: array [lane_t] of res_rec_t;
  lanes: array [lane_t] of lane_rec_t;
  fetch: array [lane_t] of fetch_rec_t;
  owed: array [lane_t] of 0..CREDITS;

  memory: array [lane_t] of array [0..READS-1] of request_t;
  memory_count: array [lane_t] of 0..READS;
  wire: array [lane_t] of beat_t;
  wire_full: array [lane_t] of boolean;
  sender_credit: array [lane_t] of 0..CREDITS;
  sender_seen_busy: boolean;

  clock_switch: switch_state_t;

function engine_runs(): boolean;
begin
  return !in_reset & clock_switch != W_GAP;
end;

function mask_any(l: lane_t; n: line_t): boolean;
begin
  return exists s: slot_t do
    s < used & slots[s].state = S_WAIT & !isundefined(slots[s].lane)
    & slots[s].lane = l & slots[s].line = n
  end;
end;

function lane_waited(l: lane_t): boolean;
begin
  return exists n: line_t do mask_any(l, n) end;
end;

procedure clear_lane(l: lane_t);
begin
  lanes[l].state := L_IDLE;
  undefine lanes[l].page;
  lanes[l].next := 0;
  undefine lanes[l].landing;
  lanes[l].landing_count := 0;
  undefine lanes[l].replay;
  lanes[l].replay_count := 0;
  fetch[l].active := false;
  undefine fetch[l].page;
  fetch[l].issued := 0;
  res[l].state := R_FREE;
  undefine res[l].page;
  undefine res[l].status;
  for n: line_t do
    res[l].decoded[n] := false;
  end;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].state := S_FREE;
  undefine slots[s].lane;
  undefine slots[s].page;
  undefine slots[s].line;
  slots[s].must_data := false;
  undefine slots[s].status;
  undefine slots[s].data_page;
  undefine slots[s].data_line;
end;

procedure deliver(l: lane_t; f: flit_t);
begin
  switch f.kind
  case K_LINE:
    if res[l].state != R_DECODING then
      error "decoded line for a lane that is not decoding";
    end;
    if res[l].decoded[f.line] then
      error "line decoded twice";
    end;
    res[l].decoded[f.line] := true;
    for s: slot_t do
      if s < used & slots[s].state = S_WAIT & slots[s].lane = l & slots[s].line = f.line then
        slots[s].state := S_DONE;
        slots[s].status := 0;
        slots[s].data_page := f.data_page;
        slots[s].data_line := f.line;
        undefine slots[s].lane;
      end;
    end;
  case K_REPLAY:
    if !mask_any(l, f.line) then
      error "replayed line that no slot waits for";
    end;
    for s: slot_t do
      if s < used & slots[s].state = S_WAIT & slots[s].lane = l & slots[s].line = f.line then
        slots[s].state := S_DONE;
        slots[s].status := 0;
        slots[s].data_page := f.data_page;
        slots[s].data_line := f.line;
        undefine slots[s].lane;
      end;
    end;
  case K_END_OK:
    if res[l].state != R_DECODING then
      error "page end for a lane that is not decoding";
    end;
    for n: line_t do
      if !res[l].decoded[n] then
        error "page ended before all its lines";
      end;
    end;
    res[l].state := R_ENDED_OK;
  case K_END_ERROR:
    if res[l].state != R_DECODING then
      error "page error for a lane that is not decoding";
    end;
    res[l].state := R_ENDED_ERROR;
    res[l].status := f.status;
    for n: line_t do
      if !res[l].decoded[n] then
        for s: slot_t do
          if s < used & slots[s].state = S_WAIT & slots[s].lane = l & slots[s].line = n then
            slots[s].state := S_DONE;
            slots[s].status := f.status;
            undefine slots[s].lane;
          end;
        end;
      end;
    end;
  end;
end;

procedure emit(l: lane_t; k: kind_t; n: line_t; p: page_t; st: status_t);
var
  f: flit_t;
begin
  f.kind := k;
  if k = K_LINE | k = K_REPLAY then
    f.line := n;
    f.data_page := p;
  end;
  if k = K_END_ERROR then
    f.status := st;
  end;
  deliver(l, f);
end;

procedure engine_reset();
begin
  in_reset := true;
  flush := true;
  host_count := 0;
  undefine host_queue;
  host_seen_busy := false;
  skid_count := 0;
  undefine skid;
  for s: slot_t do
    clear_slot(s);
  end;
  used := 0;
  for l: lane_t do
    clear_lane(l);
    owed[l] := 0;
    wire_full[l] := false;
    undefine wire[l];
    sender_credit[l] := 0;
    for i: 0..READS-1 do
      if i < memory_count[l] then
        memory[l][i].stale := true;
      end;
    end;
  end;
  sender_seen_busy := false;
  clock_switch := W_IDLE;
end;

startstate
begin
  resets_left := RESETS;
  switches_left := SWITCHES;
  for l: lane_t do
    memory_count[l] := 0;
    undefine memory[l];
  end;
  engine_reset();
end;

-- reset

rule "reset asserted"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  engine_reset();
end;

rule "core reset released"
  in_reset
==>
begin
  in_reset := false;
end;

rule "credit state initialized"
  !in_reset & flush & clock_switch = W_IDLE
==>
begin
  flush := false;
  for l: lane_t do
    owed[l] := CREDITS;
  end;
end;

-- host

ruleset p: page_t; n: line_t do
  rule "host sends demand"
    !in_reset & host_count < HOST & skid_count < SKID & (clock_switch = W_IDLE | !host_seen_busy)
  ==>
  begin
    if clock_switch = W_GAP then
      error "request arrives while the core clock is stopped";
    end;
    host_queue[host_count].page := p;
    host_queue[host_count].line := n;
    host_count := host_count + 1;
    skid[skid_count].page := p;
    skid[skid_count].line := n;
    skid_count := skid_count + 1;
  end;
end;

rule "host samples busy"
  clock_switch != W_IDLE & !host_seen_busy
==>
begin
  host_seen_busy := true;
end;

-- intake and matcher

procedure take_demand(var d: demand_t);
begin
  d := skid[0];
  skid_count := skid_count - 1;
  undefine skid[0];
  slots[used].state := S_WAIT;
  slots[used].page := d.page;
  slots[used].line := d.line;
  used := used + 1;
end;

rule "intake takes demand for a resident page"
  engine_runs() & skid_count > 0 & used < SLOTS
  & exists l: lane_t do res[l].state != R_FREE & res[l].page = skid[0].page end
==>
var
  d: demand_t;
  s: slot_t;
begin
  s := used;
  take_demand(d);
  for l: lane_t do
    if res[l].state != R_FREE & res[l].page = d.page then
      if res[l].state = R_ENDED_ERROR then
        slots[s].state := S_DONE;
        slots[s].status := res[l].status;
      else
        if res[l].decoded[d.line] then
          slots[s].must_data := true;
          if !mask_any(l, d.line) then
            assert lanes[l].replay_count < LINES "replay queue overflow";
            lanes[l].replay[lanes[l].replay_count] := d.line;
            lanes[l].replay_count := lanes[l].replay_count + 1;
          end;
        end;
        slots[s].lane := l;
      end;
    end;
  end;
end;

ruleset l: lane_t do
  rule "intake starts page in a free lane"
    engine_runs() & skid_count > 0 & used < SLOTS & res[l].state = R_FREE
    & !exists k: lane_t do res[k].state != R_FREE & res[k].page = skid[0].page end
  ==>
  var
    d: demand_t;
    s: slot_t;
  begin
    s := used;
    take_demand(d);
    assert lanes[l].state = L_IDLE "new page given to a busy lane";
    res[l].state := R_DECODING;
    res[l].page := d.page;
    lanes[l].state := L_DECODING;
    lanes[l].page := d.page;
    fetch[l].active := true;
    fetch[l].page := d.page;
    fetch[l].issued := 0;
    slots[s].lane := l;
  end;
end;

-- fetch and the read-data sender

ruleset l: lane_t do
  rule "fetch issues read"
    engine_runs() & clock_switch = W_IDLE & !flush & fetch[l].active & fetch[l].issued < LINES
    & lanes[l].state = L_DECODING
  ==>
  begin
    memory[l][memory_count[l]].page := fetch[l].page;
    memory[l][memory_count[l]].index := fetch[l].issued;
    memory[l][memory_count[l]].stale := false;
    memory_count[l] := memory_count[l] + 1;
    fetch[l].issued := fetch[l].issued + 1;
  end;

  rule "sender launches beat"
    memory_count[l] > 0 & !memory[l][0].stale & sender_credit[l] > 0 & !wire_full[l]
    & !flush & !(clock_switch != W_IDLE & sender_seen_busy)
  ==>
  begin
    wire[l].page := memory[l][0].page;
    wire[l].index := memory[l][0].index;
    wire_full[l] := true;
    sender_credit[l] := sender_credit[l] - 1;
    memory_count[l] := memory_count[l] - 1;
    for i: 0..READS-2 do
      if i < memory_count[l] then
        memory[l][i] := memory[l][i+1];
      end;
    end;
    undefine memory[l][memory_count[l]];
  end;

  rule "sender discards stale request"
    memory_count[l] > 0 & memory[l][0].stale
  ==>
  begin
    memory_count[l] := memory_count[l] - 1;
    for i: 0..READS-2 do
      if i < memory_count[l] then
        memory[l][i] := memory[l][i+1];
      end;
    end;
    undefine memory[l][memory_count[l]];
  end;

  rule "beat arrives"
    wire_full[l] & !in_reset
  ==>
  begin
    if clock_switch = W_GAP then
      error "beat arrives while the core clock is stopped";
    end;
    if lanes[l].state = L_IDLE then
      error "beat for a lane without a page";
    end;
    if lanes[l].landing_count = CREDITS then
      error "beat without a free landing register";
    end;
    lanes[l].landing[lanes[l].landing_count] := wire[l];
    lanes[l].landing_count := lanes[l].landing_count + 1;
    wire_full[l] := false;
    undefine wire[l];
  end;

  rule "engine grants credit"
    engine_runs() & clock_switch = W_IDLE & !flush & owed[l] > 0
  ==>
  begin
    owed[l] := owed[l] - 1;
    sender_credit[l] := sender_credit[l] + 1;
  end;
end;

rule "sender samples busy"
  clock_switch != W_IDLE & !sender_seen_busy
==>
begin
  sender_seen_busy := true;
end;

-- lanes

ruleset l: lane_t do
  -- outcome 1 is a decode error, 2 a read-data error on the beat
  ruleset outcome: outcome_t do
    rule "lane decodes beat"
      engine_runs() & lanes[l].state = L_DECODING & lanes[l].landing_count > 0
    ==>
    var
      b: beat_t;
    begin
      b := lanes[l].landing[0];
      lanes[l].landing_count := lanes[l].landing_count - 1;
      for i: 0..CREDITS-2 do
        if i < lanes[l].landing_count then
          lanes[l].landing[i] := lanes[l].landing[i+1];
        end;
      end;
      undefine lanes[l].landing[lanes[l].landing_count];
      owed[l] := owed[l] + 1;

      if b.index != lanes[l].next then
        error "beat out of order within its lane";
      end;
      if outcome != 0 then
        emit(l, K_END_ERROR, 0, lanes[l].page, outcome);
        lanes[l].state := L_ENDED;
      else
        emit(l, K_LINE, b.index, b.page, 0);
        lanes[l].next := lanes[l].next + 1;
        if lanes[l].next = LINES then
          emit(l, K_END_OK, 0, lanes[l].page, 0);
          lanes[l].state := L_ENDED;
        end;
      end;
    end;
  end;

  rule "lane discards beat after end"
    engine_runs() & lanes[l].state = L_ENDED & lanes[l].landing_count > 0
  ==>
  begin
    lanes[l].landing_count := lanes[l].landing_count - 1;
    for i: 0..CREDITS-2 do
      if i < lanes[l].landing_count then
        lanes[l].landing[i] := lanes[l].landing[i+1];
      end;
    end;
    undefine lanes[l].landing[lanes[l].landing_count];
    owed[l] := owed[l] + 1;
  end;

  rule "lane replays line"
    engine_runs() & lanes[l].replay_count > 0
  ==>
  var
    n: line_t;
  begin
    n := lanes[l].replay[0];
    lanes[l].replay_count := lanes[l].replay_count - 1;
    for i: 0..LINES-2 do
      if i < lanes[l].replay_count then
        lanes[l].replay[i] := lanes[l].replay[i+1];
      end;
    end;
    undefine lanes[l].replay[lanes[l].replay_count];
    if n >= lanes[l].next then
      error "replay of a line the lane has not decoded";
    end;
    emit(l, K_REPLAY, n, lanes[l].page, 0);
  end;
end;

-- lane state

ruleset l: lane_t do
  rule "lane freed"
    engine_runs()
    & (res[l].state = R_ENDED_OK | res[l].state = R_ENDED_ERROR)
    & lanes[l].state = L_ENDED & lanes[l].replay_count = 0
    & lanes[l].landing_count = 0
    & memory_count[l] = 0 & !wire_full[l] & owed[l] = 0
    & !lane_waited(l)
  ==>
  begin
    clear_lane(l);
  end;
end;

-- fill output

rule "fill leaves"
  engine_runs() & clock_switch = W_IDLE & used > 0 & slots[0].state = S_DONE
==>
begin
  if host_count = 0 then
    error "fill with no demand outstanding";
  end;
  if host_queue[0].page != slots[0].page | host_queue[0].line != slots[0].line then
    error "fill out of arrival order";
  end;
  if slots[0].status = 0 then
    if slots[0].data_page != slots[0].page | slots[0].data_line != slots[0].line then
      error "fill carries another line's data";
    end;
  elsif slots[0].must_data then
    error "error fill for a line decoded before the error";
  end;
  host_count := host_count - 1;
  for i: 0..HOST-2 do
    if i < host_count then
      host_queue[i] := host_queue[i+1];
    end;
  end;
  undefine host_queue[host_count];
  used := used - 1;
  for i: 0..SLOTS-2 do
    if i < used then
      slots[i] := slots[i+1];
    end;
  end;
  clear_slot(used);
end;

-- clock switch

rule "switch starts"
  !in_reset & clock_switch = W_IDLE & switches_left > 0
==>
begin
  switches_left := switches_left - 1;
  clock_switch := W_BUSY;
  host_seen_busy := false;
  sender_seen_busy := false;
end;

rule "old clock disabled"
  clock_switch = W_BUSY & host_seen_busy & sender_seen_busy
  & forall l: lane_t do !wire_full[l] end
==>
begin
  clock_switch := W_GAP;
end;

rule "new clock enabled"
  clock_switch = W_GAP
==>
begin
  clock_switch := W_IDLE;
  host_seen_busy := false;
  sender_seen_busy := false;
end;

-- properties

invariant "credits conserved"
  in_reset | flush
  | forall l: lane_t do
      sender_credit[l] + owed[l] + lanes[l].landing_count + (wire_full[l] ? 1 : 0) = CREDITS
    end;

invariant "slots beyond the count are free"
  forall s: slot_t do
    (s < used) = (slots[s].state != S_FREE)
  end;

invariant "order ghost matches slots"
  in_reset | host_count = used + skid_count;
