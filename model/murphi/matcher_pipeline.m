const
  -- two lines of one lane, in one macro
  ENTRIES: 2;
  SLOTS: 3;

type
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  mask_t: array [slot_t] of boolean;

  -- flit 0 is none, 1..ENTRIES a decoded line, above that a replayed line
  flit_t: 0..2*ENTRIES;
  offer_t: 0..ENTRIES;

  slot_state_t: enum { S_FREE, S_WAIT, S_DONE };
  slot_rec_t: record
    state: slot_state_t;
    entry: entry_t;
    page: 0..1;
    bypass: boolean;
    data_entry: entry_t;
    data_page: 0..1;
    pointer: slot_t;
  end;

  line_t: record
    entry: entry_t;
    page: 0..1;
  end;

  stage1_t: record
    valid: boolean;
    entry: entry_t;
    slot: slot_t;
    read: boolean;
    base: mask_t;
  end;

  stage2_t: record
    valid: boolean;
    entry: entry_t;
    mask: mask_t;
  end;

  lookup_t: record
    valid: boolean;
    entry: entry_t;
    read: boolean;
    extra: mask_t;
    page: 0..1;
  end;

var
  not_empty: array [entry_t] of boolean;
  decoded: array [entry_t] of boolean;
  ram: array [entry_t] of mask_t;
  ram_out: mask_t;

  demand: stage1_t;
  write: stage2_t;
  lookup: lookup_t;

  page: 0..1;
  emitted: array [entry_t] of boolean;
  replay_pending: array [entry_t] of boolean;

  slots: array [slot_t] of slot_rec_t;
  head: slot_t;
  count: 0..SLOTS;
  rob: array [slot_t] of line_t;

function full_mask(): mask_t;
var
  m: mask_t;
begin
  for s: slot_t do
    m[s] := true;
  end;
  return m;
end;

function empty_mask(): mask_t;
var
  m: mask_t;
begin
  for s: slot_t do
    m[s] := false;
  end;
  return m;
end;

function merge(a: mask_t; b: mask_t): mask_t;
var
  m: mask_t;
begin
  for s: slot_t do
    m[s] := a[s] | b[s];
  end;
  return m;
end;

function age(s: slot_t): 0..SLOTS-1;
begin
  return (s + SLOTS - head) % SLOTS;
end;

-- mask of the demand stage, with its own slot
function stage1_mask(): mask_t;
var
  m: mask_t;
begin
  if demand.read then
    m := ram_out;
  else
    m := demand.base;
  end;
  m[demand.slot] := true;
  return m;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].state := S_FREE;
  undefine slots[s].entry;
  undefine slots[s].page;
  slots[s].bypass := false;
  undefine slots[s].data_entry;
  undefine slots[s].data_page;
  undefine slots[s].pointer;
end;

procedure clear_demand();
begin
  demand.valid := false;
  undefine demand.entry;
  undefine demand.slot;
  demand.read := false;
  demand.base := empty_mask();
end;

procedure clear_write();
begin
  write.valid := false;
  undefine write.entry;
  write.mask := empty_mask();
end;

startstate
begin
  -- the macros power up with arbitrary contents
  for e: entry_t do
    not_empty[e] := false;
    decoded[e] := false;
    emitted[e] := false;
    replay_pending[e] := false;
    for s: slot_t do
      ram[e][s] := true;
    end;
  end;
  ram_out := full_mask();
  clear_demand();
  clear_write();
  lookup.valid := false;
  undefine lookup.entry;
  lookup.read := false;
  lookup.extra := empty_mask();
  undefine lookup.page;
  page := 0;
  for s: slot_t do
    clear_slot(s);
    undefine rob[s];
  end;
  head := 0;
  count := 0;
end;

ruleset offer: offer_t; flit: flit_t; fill_ready: boolean do
  rule "cycle"
    (offer = 0 | count < SLOTS)
    & (flit = 0
       | (flit <= ENTRIES & !emitted[flit-1])
       | (flit > ENTRIES & replay_pending[flit-ENTRIES-1]))
  ==>
  var
    port_busy: boolean;
    done_mask: mask_t;
    youngest: slot_t;
    found: boolean;
    e: entry_t;
    d: entry_t;
    tail: slot_t;
    taken: boolean;
    new_lookup: lookup_t;
    old_demand: stage1_t;
    old_write: stage2_t;
    old_demand_mask: mask_t;
    forward: boolean;
    forward_mask: mask_t;
    read_data: mask_t;
  begin
    port_busy := false;
    taken := false;
    tail := (head + count) % SLOTS;
    old_demand := demand;
    old_write := write;
    if demand.valid then
      old_demand_mask := stage1_mask();
    else
      old_demand_mask := empty_mask();
    end;
    new_lookup.valid := false;
    undefine new_lookup.entry;
    new_lookup.read := false;
    new_lookup.extra := empty_mask();
    undefine new_lookup.page;

    -- lookup result, one cycle after its read
    if lookup.valid then
      if lookup.read then
        done_mask := merge(ram_out, lookup.extra);
      else
        done_mask := lookup.extra;
      end;
      found := false;
      for s: slot_t do
        if done_mask[s] then
          if slots[s].state != S_WAIT | slots[s].entry != lookup.entry then
            error "line completes a slot that does not wait for it";
          end;
          if s != head & (!found | age(s) > age(youngest)) then
            found := true;
            youngest := s;
          end;
        end;
      end;
      for s: slot_t do
        if done_mask[s] then
          slots[s].state := S_DONE;
          if s = head then
            slots[s].bypass := true;
            slots[s].data_entry := lookup.entry;
            slots[s].data_page := lookup.page;
          else
            slots[s].pointer := youngest;
          end;
        end;
      end;
      if found then
        rob[youngest].entry := lookup.entry;
        rob[youngest].page := lookup.page;
      end;
    end;

    -- lookup on a decoded or replayed line
    if flit != 0 then
      if flit <= ENTRIES then
        e := flit - 1;
        emitted[e] := true;
        decoded[e] := true;
      else
        e := flit - ENTRIES - 1;
        replay_pending[e] := false;
        if !not_empty[e] then
          error "replayed line for an empty entry";
        end;
      end;
      if not_empty[e] | offer = e + 1 then
        new_lookup.valid := true;
        new_lookup.entry := e;
        new_lookup.page := page;
        if old_write.valid & old_write.entry = e then
          new_lookup.extra := merge(new_lookup.extra, old_write.mask);
          clear_write();
        end;
        if old_demand.valid & old_demand.entry = e then
          new_lookup.extra := merge(new_lookup.extra, old_demand_mask);
          clear_demand();
        end;
        if not_empty[e] & !(old_write.valid & old_write.entry = e)
           & !(old_demand.valid & old_demand.entry = e) then
          new_lookup.read := true;
          port_busy := true;
          read_data := ram[e];
        end;
        if offer = e + 1 then
          new_lookup.extra[tail] := true;
          slots[tail].state := S_WAIT;
          slots[tail].entry := e;
          slots[tail].page := page;
          taken := true;
        end;
        not_empty[e] := false;
      end;
    end;

    -- a dead word or read register is set to all ones, so that a stale use completes
    -- a slot that does not wait for it
    for k: entry_t do
      if !not_empty[k] then
        ram[k] := full_mask();
      end;
    end;

    -- pending write, unless the lookup holds the port
    if write.valid then
      if !port_busy then
        ram[write.entry] := write.mask;
        port_busy := true;
        clear_write();
      end;
    end;

    -- demand stage moves on, capturing its read data
    if demand.valid then
      if !write.valid then
        write.valid := true;
        write.entry := demand.entry;
        write.mask := old_demand_mask;
        clear_demand();
      else
        demand.base := old_demand_mask;
        demand.base[demand.slot] := false;
        demand.read := false;
      end;
    end;

    -- demand admission
    if offer != 0 & !taken & !demand.valid then
      d := offer - 1;
      forward := false;
      forward_mask := empty_mask();
      if old_write.valid & old_write.entry = d then
        forward := true;
        forward_mask := old_write.mask;
      end;
      if old_demand.valid & old_demand.entry = d then
        forward := true;
        forward_mask := old_demand_mask;
      end;
      if !not_empty[d] then
        not_empty[d] := true;
        if decoded[d] then
          if replay_pending[d] then
            error "second replay requested for one entry";
          end;
          replay_pending[d] := true;
        end;
        demand.valid := true;
        demand.entry := d;
        demand.slot := tail;
        demand.read := false;
        demand.base := empty_mask();
        taken := true;
      elsif forward then
        demand.valid := true;
        demand.entry := d;
        demand.slot := tail;
        demand.read := false;
        demand.base := forward_mask;
        taken := true;
      elsif !port_busy then
        demand.valid := true;
        demand.entry := d;
        demand.slot := tail;
        demand.read := true;
        demand.base := empty_mask();
        port_busy := true;
        read_data := ram[d];
        taken := true;
      end;
      if taken then
        slots[tail].state := S_WAIT;
        slots[tail].entry := d;
        slots[tail].page := page;
      end;
    end;

    if taken then
      count := count + 1;
    end;
    if port_busy & (new_lookup.read | demand.read) then
      ram_out := read_data;
    else
      ram_out := full_mask();
    end;
    lookup := new_lookup;
    if !lookup.valid then
      undefine lookup.entry;
      undefine lookup.page;
    end;

    -- fill output
    if fill_ready & count > 0 & slots[head].state = S_DONE then
      if slots[head].bypass then
        if slots[head].data_entry != slots[head].entry | slots[head].data_page != slots[head].page then
          error "head fill carries another line";
        end;
      else
        if rob[slots[head].pointer].entry != slots[head].entry
           | rob[slots[head].pointer].page != slots[head].page then
          error "fill carries another line";
        end;
      end;
      clear_slot(head);
      undefine rob[head];
      head := (head + 1) % SLOTS;
      count := count - 1;
    end;
  end;
end;

rule "lane freed and next page started"
  forall e: entry_t do emitted[e] & !not_empty[e] & !replay_pending[e] end
  & !demand.valid & !write.valid & !lookup.valid
  & forall s: slot_t do slots[s].state != S_WAIT end
==>
begin
  page := 1 - page;
  for e: entry_t do
    emitted[e] := false;
    decoded[e] := false;
  end;
end;

invariant "a waiting slot has its entry marked"
  forall s: slot_t do
    slots[s].state = S_WAIT
    -> not_empty[slots[s].entry] | (lookup.valid & lookup.entry = slots[s].entry)
  end;

invariant "a demand in the pipeline has its entry marked"
  (demand.valid -> not_empty[demand.entry]) & (write.valid -> not_empty[write.entry]);
