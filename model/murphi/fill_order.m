const
  LANES: 2;
  PAGES: 3;
  -- each beat stands for one line of output
  LINES: 2;
  SLOTS: 2;
  SKID: 1;
  CREDITS: 2;
  -- beats a lane may have outstanding, landing registers and FIFO together
  SPACE: 3;
  HOST: 3;
  READS: 6;
  RESETS: 1;
  SWITCHES: 1;
  NEXT_PAGES: true;
  -- flits pass the crossbar with a delay, and a lane issues at most a line
  -- and its page's end flit at once
  CROSSBAR: true;
  CROSSBAR_DEPTH: 2;
  -- pages with a clen of 0 or above 4352, which have no beats
  EMPTY_PAGES: true;

type
  lane_t: scalarset(LANES);
  page_t: scalarset(PAGES);
  line_t: 0..LINES-1;
  -- a beat position, LINES where none is marked
  mark_t: 0..LINES;
  slot_t: 0..SLOTS-1;
  outcome_t: 0..2;
  status_t: 0..2;

  demand_t: record
    page: page_t;
    line: line_t;
  end;

  slot_state_t: enum { S_FREE, S_HELD, S_WAIT, S_DONE };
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
  step_t: enum { X_NONE, X_RETIRED, X_STARTED };
  res_rec_t: record
    state: res_state_t;
    page: page_t;
    status: status_t;
    decoded: array [line_t] of boolean;
    step: step_t;
    next_valid: boolean;
    next_page: page_t;
    -- start_phase and lane_phase against switch_phase
    start_ahead: boolean;
    lane_ahead: boolean;
  end;

  beat_t: record
    page: page_t;
    index: line_t;
  end;

  landed_t: record
    page: page_t;
    index: line_t;
    held: boolean;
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
    empty: boolean;
    next: 0..LINES;
    first_due: boolean;
    bad: mark_t;
    held: boolean;
    held_page: page_t;
    held_empty: boolean;
    held_first_seen: boolean;
    held_bad: mark_t;
    landing: array [0..CREDITS-1] of landed_t;
    landing_count: 0..CREDITS;
    replay: array [line_t] of line_t;
    replay_count: 0..LINES;
  end;

  fetch_rec_t: record
    active: boolean;
    page: page_t;
    empty: boolean;
    issued: 0..LINES;
    -- beats issued for the lane that have not arrived
    in_flight: 0..SPACE;
    -- the first beat of the page last begun is still to arrive
    boundary: boolean;
    before: 0..SPACE;
    -- fetch's phase against lane_phase
    ahead: boolean;
    next_valid: boolean;
    next_page: page_t;
    next_empty: boolean;
    outstanding: 0..SPACE;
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

  crossbar: array [lane_t] of array [0..CROSSBAR_DEPTH-1] of flit_t;
  crossbar_count: array [lane_t] of 0..CROSSBAR_DEPTH;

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

function resident(l: lane_t; p: page_t): boolean;
begin
  return res[l].state != R_FREE & res[l].step = X_NONE & res[l].page = p;
end;

function held_next(l: lane_t; p: page_t): boolean;
begin
  return res[l].next_valid & res[l].next_page = p;
end;

function page_held(p: page_t): boolean;
begin
  return exists l: lane_t do resident(l, p) | held_next(l, p) end;
end;

function beats_of(empty: boolean): 0..LINES;
begin
  return empty ? 0 : LINES;
end;

-- flits of a page leave the lane only while lane_phase equals switch_phase
function lane_emits(l: lane_t): boolean;
begin
  return engine_runs() & !res[l].lane_ahead;
end;

procedure clear_held(l: lane_t);
begin
  lanes[l].held := false;
  undefine lanes[l].held_page;
  undefine lanes[l].held_empty;
  undefine lanes[l].held_first_seen;
  undefine lanes[l].held_bad;
end;

procedure clear_fetch_next(l: lane_t);
begin
  fetch[l].next_valid := false;
  undefine fetch[l].next_page;
  undefine fetch[l].next_empty;
end;

function fetch_may_begin(l: lane_t): boolean;
begin
  return fetch[l].next_valid
    & (fetch[l].issued = beats_of(fetch[l].empty)
       | (lanes[l].state = L_ENDED & !fetch[l].ahead))
    & !fetch[l].boundary;
end;

-- fetch begins a page within a cycle of its condition, long before intake
-- and the lane can take their next step, so the model begins it at once
procedure fetch_begin(l: lane_t);
begin
  if fetch_may_begin(l) then
    assert fetch[l].active "next page for a fetch with no page";
    -- a page without beats opens no boundary, and the first beat of the
    -- next one follows every beat in flight, of whichever page
    if fetch[l].next_empty then
      undefine fetch[l].before;
    else
      fetch[l].before := fetch[l].in_flight;
    end;
    fetch[l].page := fetch[l].next_page;
    fetch[l].empty := fetch[l].next_empty;
    fetch[l].issued := 0;
    fetch[l].boundary := !fetch[l].next_empty;
    fetch[l].ahead := !fetch[l].ahead;
    clear_fetch_next(l);
  end;
end;

procedure clear_lane(l: lane_t);
begin
  lanes[l].state := L_IDLE;
  undefine lanes[l].page;
  undefine lanes[l].empty;
  lanes[l].next := 0;
  lanes[l].first_due := false;
  undefine lanes[l].bad;
  clear_held(l);
  undefine lanes[l].landing;
  lanes[l].landing_count := 0;
  undefine lanes[l].replay;
  lanes[l].replay_count := 0;

  fetch[l].active := false;
  undefine fetch[l].page;
  undefine fetch[l].empty;
  fetch[l].issued := 0;
  fetch[l].in_flight := 0;
  fetch[l].boundary := false;
  undefine fetch[l].before;
  fetch[l].ahead := false;
  clear_fetch_next(l);
  fetch[l].outstanding := 0;

  res[l].state := R_FREE;
  undefine res[l].page;
  undefine res[l].status;
  for n: line_t do
    res[l].decoded[n] := false;
  end;
  res[l].step := X_NONE;
  res[l].next_valid := false;
  undefine res[l].next_page;
  res[l].start_ahead := false;
  res[l].lane_ahead := false;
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

procedure complete(l: lane_t; n: line_t; p: page_t);
begin
  for s: slot_t do
    if s < used & slots[s].state = S_WAIT & slots[s].lane = l & slots[s].line = n then
      slots[s].state := S_DONE;
      slots[s].status := 0;
      slots[s].data_page := p;
      slots[s].data_line := n;
      undefine slots[s].lane;
    end;
  end;
end;

procedure deliver(l: lane_t; f: flit_t);
begin
  if res[l].state = R_FREE then
    error "flit for a lane that intake holds free";
  end;
  if f.data_page != res[l].page then
    error "flit of a page other than the lane's current one";
  end;

  switch f.kind
  case K_LINE:
    if res[l].state != R_DECODING then
      error "decoded line for a lane that is not decoding";
    end;
    if res[l].decoded[f.line] then
      error "line decoded twice";
    end;
    res[l].decoded[f.line] := true;
    complete(l, f.line, f.data_page);
  case K_REPLAY:
    if !mask_any(l, f.line) then
      error "replayed line that no slot waits for";
    end;
    complete(l, f.line, f.data_page);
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
  f.data_page := p;
  if k = K_LINE | k = K_REPLAY then
    f.line := n;
  end;
  if k = K_END_ERROR then
    f.status := st;
  end;
  if CROSSBAR then
    assert crossbar_count[l] < CROSSBAR_DEPTH "crossbar overflow";
    crossbar[l][crossbar_count[l]] := f;
    crossbar_count[l] := crossbar_count[l] + 1;
  else
    deliver(l, f);
  end;
end;

function crossbar_room(l: lane_t; n: 0..CROSSBAR_DEPTH): boolean;
begin
  return !CROSSBAR | crossbar_count[l] + n <= CROSSBAR_DEPTH;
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
    crossbar_count[l] := 0;
    undefine crossbar[l];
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

procedure hold_page(l: lane_t; p: page_t; empty: boolean);
begin
  if lanes[l].held then
    error "page given to a lane that holds a page it has not started";
  end;
  lanes[l].held := true;
  lanes[l].held_page := p;
  lanes[l].held_empty := empty;
  lanes[l].held_first_seen := false;
  lanes[l].held_bad := LINES;
end;

procedure lane_start(l: lane_t);
begin
  lanes[l].state := L_DECODING;
  lanes[l].page := lanes[l].held_page;
  lanes[l].empty := lanes[l].held_empty;
  lanes[l].next := 0;
  lanes[l].first_due := !lanes[l].held_first_seen & !lanes[l].held_empty;
  lanes[l].bad := lanes[l].held_bad;
  for i: 0..CREDITS-1 do
    if i < lanes[l].landing_count then
      lanes[l].landing[i].held := false;
    end;
  end;
  clear_held(l);
  res[l].lane_ahead := !res[l].lane_ahead;
  fetch[l].ahead := !fetch[l].ahead;
  fetch_begin(l);
end;

rule "intake takes demand for a resident page"
  engine_runs() & skid_count > 0 & used < SLOTS
  & exists l: lane_t do resident(l, skid[0].page) end
==>
var
  d: demand_t;
  s: slot_t;
begin
  s := used;
  take_demand(d);
  for l: lane_t do
    if resident(l, d.page) then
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

-- a page fetched again may get another clen, so emptiness is chosen per fetch
ruleset l: lane_t; empty: boolean do
  rule "intake starts page in a free lane"
    engine_runs() & skid_count > 0 & used < SLOTS & res[l].state = R_FREE
    & !page_held(skid[0].page) & (EMPTY_PAGES | !empty)
  ==>
  var
    d: demand_t;
    s: slot_t;
  begin
    s := used;
    take_demand(d);
    assert lanes[l].state = L_IDLE "new page given to a busy lane";
    assert !fetch[l].active "new page given to a busy fetch";
    res[l].state := R_DECODING;
    res[l].page := d.page;
    res[l].lane_ahead := !res[l].lane_ahead;
    slots[s].lane := l;

    fetch[l].active := true;
    fetch[l].page := d.page;
    fetch[l].empty := empty;
    fetch[l].issued := 0;
    fetch[l].boundary := !empty;
    if !empty then
      fetch[l].before := 0;
    end;
    fetch[l].ahead := !fetch[l].ahead;
    hold_page(l, d.page, empty);

    -- with no next page to race it, the lane's start of its first page
    -- changes nothing but the interleaving, so it is taken at once
    if !NEXT_PAGES then
      lane_start(l);
    end;
  end;

  -- a lane that has not yet started its current page still holds it, so it
  -- takes a next page only once lane_phase equals switch_phase
  rule "intake holds page as a lane's next page"
    NEXT_PAGES & engine_runs() & skid_count > 0 & used < SLOTS
    & res[l].state != R_FREE & !res[l].next_valid & !res[l].lane_ahead
    & !page_held(skid[0].page) & (EMPTY_PAGES | !empty)
    & !exists k: lane_t do res[k].state = R_FREE end
  ==>
  var
    d: demand_t;
    s: slot_t;
  begin
    s := used;
    take_demand(d);
    slots[s].state := S_HELD;
    slots[s].lane := l;
    res[l].next_valid := true;
    res[l].next_page := d.page;

    if fetch[l].next_valid then
      error "fetch given a second next page";
    end;
    fetch[l].next_valid := true;
    fetch[l].next_page := d.page;
    fetch[l].next_empty := empty;
    hold_page(l, d.page, empty);
    fetch_begin(l);
  end;
end;

-- switch to the next page

ruleset l: lane_t do
  rule "intake retires ended page"
    engine_runs() & res[l].next_valid & res[l].step = X_NONE
    & lanes[l].state = L_ENDED & !res[l].lane_ahead
  ==>
  begin
    res[l].step := X_RETIRED;
  end;

  rule "intake lets lane start next page"
    engine_runs() & res[l].step = X_RETIRED
  ==>
  begin
    res[l].start_ahead := !res[l].start_ahead;
    res[l].step := X_STARTED;
  end;

  rule "intake takes next page as current"
    engine_runs() & res[l].step = X_STARTED
    & res[l].start_ahead = res[l].lane_ahead
    & (res[l].state = R_ENDED_OK | res[l].state = R_ENDED_ERROR)
    & !lane_waited(l)
  ==>
  var
    found: boolean;
  begin
    found := false;
    for s: slot_t do
      if s < used & slots[s].state = S_HELD & slots[s].lane = l then
        if found then
          error "two held demands for one lane";
        end;
        found := true;
        slots[s].state := S_WAIT;
      end;
    end;
    if !found then
      error "next page without its held demand";
    end;

    res[l].state := R_DECODING;
    res[l].page := res[l].next_page;
    undefine res[l].status;
    for n: line_t do
      res[l].decoded[n] := false;
    end;
    res[l].next_valid := false;
    undefine res[l].next_page;
    res[l].step := X_NONE;
    res[l].start_ahead := !res[l].start_ahead;
    res[l].lane_ahead := !res[l].lane_ahead;
  end;

  rule "lane starts held page"
    engine_runs() & lanes[l].held & res[l].start_ahead != res[l].lane_ahead
    & (lanes[l].state = L_IDLE
       | (lanes[l].state = L_ENDED & lanes[l].replay_count = 0
          & (lanes[l].landing_count = 0 | lanes[l].landing[0].held)))
  ==>
  begin
    lane_start(l);
  end;
end;

-- fetch and the read-data sender

ruleset l: lane_t do
  rule "fetch issues read"
    engine_runs() & clock_switch = W_IDLE & !flush & fetch[l].active
    & fetch[l].issued < beats_of(fetch[l].empty)
    & !(lanes[l].state = L_ENDED & !fetch[l].ahead)
    & fetch[l].outstanding < SPACE
  ==>
  begin
    memory[l][memory_count[l]].page := fetch[l].page;
    memory[l][memory_count[l]].index := fetch[l].issued;
    memory[l][memory_count[l]].stale := false;
    memory_count[l] := memory_count[l] + 1;
    fetch[l].issued := fetch[l].issued + 1;
    fetch[l].in_flight := fetch[l].in_flight + 1;
    fetch[l].outstanding := fetch[l].outstanding + 1;
    fetch_begin(l);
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

-- beat arrival

function marks_first(l: lane_t): boolean;
begin
  return fetch[l].boundary & fetch[l].before = 0;
end;

function goes_to_held(l: lane_t; first: boolean): boolean;
begin
  return lanes[l].held & (lanes[l].held_first_seen | (first & !lanes[l].first_due));
end;

procedure mark_arrival(l: lane_t);
var
  first: boolean;
begin
  first := marks_first(l);
  if first != (wire[l].index = 0) then
    error "beat_first on a beat that is not its page's first";
  end;
  if fetch[l].boundary then
    if fetch[l].before = 0 then
      fetch[l].boundary := false;
      undefine fetch[l].before;
    else
      fetch[l].before := fetch[l].before - 1;
    end;
  end;
  fetch[l].in_flight := fetch[l].in_flight - 1;
  fetch_begin(l);
end;

procedure take_wire(l: lane_t);
begin
  wire_full[l] := false;
  undefine wire[l];
end;

procedure drop_arrival(l: lane_t);
begin
  owed[l] := owed[l] + 1;
  fetch[l].outstanding := fetch[l].outstanding - 1;
  take_wire(l);
end;

ruleset l: lane_t do
  rule "beat arrives"
    wire_full[l] & !in_reset
  ==>
  var
    first: boolean;
    keep: boolean;
    held: boolean;
  begin
    if clock_switch = W_GAP then
      error "beat arrives while the core clock is stopped";
    end;
    if lanes[l].state = L_IDLE & !lanes[l].held then
      error "beat for a lane without a page";
    end;
    first := marks_first(l);
    mark_arrival(l);

    held := goes_to_held(l, first);
    if held then
      if first & !lanes[l].held_first_seen then
        lanes[l].held_first_seen := true;
      end;
      if wire[l].page != lanes[l].held_page then
        error "beat taken for the held page belongs to another page";
      end;
      keep := true;
    else
      if first & !lanes[l].held & !lanes[l].first_due then
        error "first beat for a lane that holds no page";
      end;
      if first & lanes[l].first_due then
        lanes[l].first_due := false;
        keep := lanes[l].state = L_DECODING;
      else
        keep := lanes[l].state = L_DECODING & !lanes[l].first_due & !lanes[l].empty;
      end;
      if keep & wire[l].page != lanes[l].page then
        error "beat taken for the current page belongs to another page";
      end;
    end;

    if !keep then
      drop_arrival(l);
    else
      if lanes[l].landing_count = CREDITS then
        error "beat without a free landing register";
      end;
      if !held & lanes[l].landing_count > 0 & lanes[l].landing[lanes[l].landing_count-1].held then
        error "beat of the current page behind one of the held page";
      end;
      lanes[l].landing[lanes[l].landing_count].page := wire[l].page;
      lanes[l].landing[lanes[l].landing_count].index := wire[l].index;
      lanes[l].landing[lanes[l].landing_count].held := held;
      lanes[l].landing_count := lanes[l].landing_count + 1;
      take_wire(l);
    end;
  end;

  -- a bad beat of the held page is dropped and marks the page
  rule "bad beat arrives for the held page"
    wire_full[l] & !in_reset & clock_switch != W_GAP
    & goes_to_held(l, marks_first(l))
  ==>
  begin
    if marks_first(l) then
      lanes[l].held_first_seen := true;
    end;
    mark_arrival(l);
    if wire[l].page != lanes[l].held_page then
      error "bad beat marked on the held page belongs to another page";
    end;
    if lanes[l].held_bad = LINES then
      lanes[l].held_bad := wire[l].index;
    end;
    drop_arrival(l);
  end;
end;

-- lanes

procedure pop_landing(l: lane_t);
begin
  lanes[l].landing_count := lanes[l].landing_count - 1;
  for i: 0..CREDITS-2 do
    if i < lanes[l].landing_count then
      lanes[l].landing[i] := lanes[l].landing[i+1];
    end;
  end;
  undefine lanes[l].landing[lanes[l].landing_count];
  owed[l] := owed[l] + 1;
  fetch[l].outstanding := fetch[l].outstanding - 1;
end;

ruleset l: lane_t do
  -- outcome 1 is a decode error, 2 a read-data error on the beat
  ruleset outcome: outcome_t do
    rule "lane decodes beat"
      lane_emits(l) & crossbar_room(l, 2) & lanes[l].state = L_DECODING & !lanes[l].empty
      & lanes[l].next != lanes[l].bad
      & lanes[l].landing_count > 0 & !lanes[l].landing[0].held
    ==>
    var
      b: landed_t;
    begin
      b := lanes[l].landing[0];
      pop_landing(l);

      if b.page != lanes[l].page | b.index != lanes[l].next then
        error "beat out of order within its lane";
      end;
      if outcome != 0 then
        emit(l, K_END_ERROR, 0, lanes[l].page, outcome);
        lanes[l].state := L_ENDED;
        fetch_begin(l);
      else
        emit(l, K_LINE, b.index, b.page, 0);
        lanes[l].next := lanes[l].next + 1;
        if lanes[l].next = LINES then
          emit(l, K_END_OK, 0, lanes[l].page, 0);
          lanes[l].state := L_ENDED;
          fetch_begin(l);
        end;
      end;
    end;
  end;

  rule "lane ends page without beats"
    lane_emits(l) & crossbar_room(l, 1) & lanes[l].state = L_DECODING & lanes[l].empty
  ==>
  begin
    emit(l, K_END_ERROR, 0, lanes[l].page, 1);
    lanes[l].state := L_ENDED;
    fetch_begin(l);
  end;

  rule "lane reaches marked bad beat"
    lane_emits(l) & crossbar_room(l, 1) & lanes[l].state = L_DECODING & !lanes[l].empty
    & lanes[l].next = lanes[l].bad
  ==>
  begin
    emit(l, K_END_ERROR, 0, lanes[l].page, 2);
    lanes[l].state := L_ENDED;
    fetch_begin(l);
  end;

  rule "lane discards beat after end"
    engine_runs() & lanes[l].state = L_ENDED & lanes[l].landing_count > 0
    & !lanes[l].landing[0].held
  ==>
  begin
    pop_landing(l);
  end;

  rule "lane replays line"
    lane_emits(l) & crossbar_room(l, 1) & lanes[l].replay_count > 0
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

-- crossbar

ruleset l: lane_t do
  rule "crossbar passes flit"
    CROSSBAR & engine_runs() & crossbar_count[l] > 0
  ==>
  var
    f: flit_t;
  begin
    f := crossbar[l][0];
    crossbar_count[l] := crossbar_count[l] - 1;
    for i: 0..CROSSBAR_DEPTH-2 do
      if i < crossbar_count[l] then
        crossbar[l][i] := crossbar[l][i+1];
      end;
    end;
    undefine crossbar[l][crossbar_count[l]];
    deliver(l, f);
  end;
end;

-- lane state

ruleset l: lane_t do
  rule "lane freed"
    engine_runs()
    & (res[l].state = R_ENDED_OK | res[l].state = R_ENDED_ERROR)
    & !res[l].next_valid & !lanes[l].held & !fetch[l].next_valid
    & lanes[l].state = L_ENDED & lanes[l].replay_count = 0
    & lanes[l].landing_count = 0
    & memory_count[l] = 0 & !wire_full[l] & owed[l] = 0
    & !lane_waited(l)
  ==>
  begin
    assert res[l].step = X_NONE & !res[l].start_ahead & !res[l].lane_ahead
      & !fetch[l].ahead "lane freed with its phases apart";
    assert fetch[l].outstanding = 0 "lane freed with beats outstanding";
    assert crossbar_count[l] = 0 "lane freed with a flit in the crossbar";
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

invariant "a page is held by one lane at most"
  forall l: lane_t do
    forall k: lane_t do
      l = k
      | ((res[l].state = R_FREE | res[l].step != X_NONE
          | !(resident(k, res[l].page) | held_next(k, res[l].page)))
         & (!res[l].next_valid
            | !(resident(k, res[l].next_page) | held_next(k, res[l].next_page))))
    end
  end
  & forall l: lane_t do
    !(res[l].next_valid & resident(l, res[l].next_page))
  end;

invariant "a held demand for each next page"
  forall l: lane_t do
    res[l].next_valid = exists s: slot_t do
      s < used & slots[s].state = S_HELD & slots[s].lane = l
    end
  end;

invariant "start phase apart only between start and switch"
  forall l: lane_t do
    res[l].start_ahead = (res[l].step = X_STARTED)
  end;

invariant "fetch begins every page it may begin"
  forall l: lane_t do
    !fetch_may_begin(l)
  end;
