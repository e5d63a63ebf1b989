-- Tsumebite-IOMMU fault and invalidation messages
--
-- Cut down to run in under five minutes on two threads.  Left out: a
-- third stream and a second slot (two slots replaying at once, and the
-- choice between free slots), a second root port, timing (every step is
-- atomic and B to T is one place), walk levels 4 and 3 (both pages sit in
-- one 2 MB region), ASID invalidation (one ASID, so it equals "all"),
-- context bus errors, a table root for each context, and more than one
-- invalidation or table change in a run.  Runs with faults and responses
-- have three writes, runs with an invalidation two.

const
  STREAMS: 2;
  PAGES: 2;
  SLOTS: 1;
  PB_SIZE: 2;
  STORE_SIZE: 3;
  WALKS: 2;
  EGRESS_SIZE: 1;
  WRITES: 3;
  GENERATIONS: 2;
  INVALIDATIONS: 1;
  EXTRA_RESPONSES: 1;
  BUS_ERRORS: 1;

  -- Seeded fault, 0 for the design as specified.  The numbers name the
  -- design review findings (DR-n is n, second review R2-n is 20 + n) and
  -- the readings of the rules that the protocol document records (30 up).
  FAULT: 0;
  DR4: 4;
  DR5: 5;
  DR6: 6;
  DR7: 7;
  DR8: 8;
  DR9: 9;
  R21: 21;
  R22: 22;
  R23: 23;
  R24: 24;
  R26: 26;
  DRAIN_KEEPS_PARKED: 31;
  CONTEXT_FAULT_REPLAYS: 32;
  NO_SLOT_WAIT_INHERIT: 33;
  DR5_ORDER: 35;
  PARK_KEEPS_ENTRY: 36;
  RELEASE_IGNORES_ORDER: 37;

type
  stream_t: 0..STREAMS-1;
  page_t: 0..PAGES-1;
  slot_t: 0..SLOTS-1;
  pb_t: 0..PB_SIZE-1;
  walk_t: 0..WALKS-1;
  write_t: 0..WRITES-1;
  write_count_t: 0..WRITES;
  gen_t: 0..GENERATIONS-1;
  store_t: 0..STORE_SIZE-1;
  store_count_t: 0..STORE_SIZE;
  egress_t: 0..EGRESS_SIZE-1;
  egress_count_t: 0..EGRESS_SIZE;
  level_t: 1..2;
  slot_search_t: 0..SLOTS;
  pb_search_t: 0..PB_SIZE;
  walk_search_t: 0..WALKS;

  l2_entry_t: enum {L2_NONE, L2_TABLE, L2_LEAF};
  size_t: enum {SIZE_4K, SIZE_2M};
  status_t: enum {TRANSLATED, FAULTED, BUS_ERROR};
  force_t: enum {FORCE_NONE, FORCE_FAULTED, FORCE_BUS_ERROR};
  response_t: enum {RESPONSE_SUCCESS, RESPONSE_FAILURE};
  answer_t: enum {MAP_AND_SUCCEED, SUCCEED, FAIL};
  change_t: enum {INVALIDATE_PAGE_1, MOVE_PAGE_0, UNMAP_PAGE_0, MOVE_LEAF, MOVE_CONTEXT, REMOVE_CONTEXT};

  translation_t: record
    size: size_t;
    page: page_t;
    gen: gen_t;
  end;

  result_t: record
    status: status_t;
    translation: translation_t;
    context_gen: gen_t;
  end;

  pb_state_t: enum {WAIT_WALK, WAIT_CONTEXT, RELOOKUP, READY, FAULT_HELD, PARK, SLOT_WAIT};

  pb_entry_t: record
    valid: boolean;
    write: write_t;
    state: pb_state_t;
    walk: walk_t;
    has_pred: boolean;
    pred: pb_t;
    in_flight: boolean;
    drain: boolean;
    has_context: boolean;
    context_gen: gen_t;
    faulted: boolean;
    result: result_t;
  end;

  walk_state_t: enum {W_FREE, W_L2_READ, W_L2_DATA, W_L1_READ, W_L1_DATA,
                      W_CONTEXT_READ, W_CONTEXT_DATA};

  walk_entry_t: record
    state: walk_state_t;
    page: page_t;
    stream: stream_t;
    stale: boolean;
    sweep_walk: boolean;
    pre_response: boolean;
    data_l2: l2_entry_t;
    data_present: boolean;
    data_gen: gen_t;
    data_error: boolean;
    old_data: array[slot_t] of boolean;
  end;

  slot_state_t: enum {S_FREE, S_WAIT_SEND, S_WAIT_RESPONSE, S_REPLAY, S_REPLAY_BUSY, S_WAIT_WALK};

  parked_write_t: record
    write: write_t;
    drain: boolean;
  end;

  slot_entry_t: record
    state: slot_state_t;
    stream: stream_t;
    page: page_t;
    walk: walk_t;
    force: force_t;
    failed: boolean;
    context_gen: gen_t;
    count: store_count_t;
    list: array[store_t] of parked_write_t;
  end;

  request_t: record
    valid: boolean;
    stream: stream_t;
    page: page_t;
    answered: boolean;
  end;

  pipe_kind_t: enum {NEW_WRITE, RELOOKUP_WRITE, REPLAY_WRITE};

  pipe_t: record
    valid: boolean;
    kind: pipe_kind_t;
    write: write_t;
    entry: pb_t;
    slot: slot_t;
    context_hit: boolean;
    context_gen: gen_t;
    drain: boolean;
  end;

  egress_item_t: record
    write: write_t;
    result: result_t;
    drain: boolean;
  end;

  inval_state_t: enum {I_IDLE, I_SWEEP, I_DRAIN};
  inval_kind_t: enum {INV_ALL, INV_PAGE, INV_CONTEXT};

var
  -- writes
  writes_total: write_count_t;
  arrived: write_count_t;
  write_stream: array[write_t] of stream_t;
  write_page: array[write_t] of page_t;
  write_left: array[write_t] of boolean;

  -- unit
  ingress: record valid: boolean; write: write_t; drain: boolean; end;
  pipe: pipe_t;
  pb: array[pb_t] of pb_entry_t;
  walk: array[walk_t] of walk_entry_t;
  slot: array[slot_t] of slot_entry_t;
  egress: record count: egress_count_t; item: array[egress_t] of egress_item_t; end;
  iotlb: array[page_t] of record valid: boolean; translation: translation_t; end;
  walk_cache: record valid: boolean; entry: l2_entry_t; gen: gen_t; end;
  context_cache: array[stream_t] of record valid: boolean; gen: gen_t; end;
  inval: record
    state: inval_state_t;
    kind: inval_kind_t;
    page: page_t;
    stream: stream_t;
    sweep: 0..PAGES;
    page_gen: array[page_t] of gen_t;
    region_gen: gen_t;
    context_gen: gen_t;
  end;

  -- memory
  l2: l2_entry_t;
  l1: array[page_t] of boolean;
  page_gen: array[page_t] of gen_t;
  region_gen: gen_t;
  context_present: array[stream_t] of boolean;
  context_gen: array[stream_t] of gen_t;

  -- bookkeeping left to do, kept with the state to speed up the guards
  busy: boolean;

  -- pending-buffer entries held by waiting replays, seeded fault only
  replay_holds: 0..SLOTS;

  -- software
  request: array[slot_t] of request_t;
  invalidations_left: 0..INVALIDATIONS;
  extra_left: 0..EXTRA_RESPONSES;
  bus_errors_left: 0..BUS_ERRORS;

  -- generations that no write may leave with any more
  retired_page: array[page_t] of gen_t;
  retired_region: gen_t;
  retired_context: array[stream_t] of gen_t;


-- Queries

function stream_slot(s: stream_t): slot_search_t;
begin
  for k: slot_t do
    if slot[k].state != S_FREE & slot[k].stream = s then
      return k;
    end;
  end;
  return SLOTS;
end;

-- A slot takes no new write from its response until it frees or asks again
function slot_replays(s: stream_t): boolean;
var k: slot_search_t;
begin
  k := stream_slot(s);
  if k = SLOTS then
    return false;
  end;
  return slot[k].state = S_REPLAY | slot[k].state = S_REPLAY_BUSY | slot[k].state = S_WAIT_WALK;
end;

function free_slot(): slot_search_t;
begin
  for k: slot_t do
    if slot[k].state = S_FREE then
      return k;
    end;
  end;
  return SLOTS;
end;

function youngest(s: stream_t): pb_search_t;
var found: pb_search_t;
begin
  found := PB_SIZE;
  for i: pb_t do
    if pb[i].valid & write_stream[pb[i].write] = s then
      if found = PB_SIZE then
        found := i;
      elsif pb[i].write > pb[found].write then
        found := i;
      end;
    end;
  end;
  return found;
end;

function stream_in_pb(s: stream_t): boolean;
begin
  return exists i: pb_t do pb[i].valid & write_stream[pb[i].write] = s end;
end;

function stream_slot_waits(s: stream_t): boolean;
begin
  return exists i: pb_t do
    pb[i].valid & write_stream[pb[i].write] = s & pb[i].state = SLOT_WAIT
  end;
end;

function free_pb(): pb_search_t;
begin
  for i: pb_t do
    if !pb[i].valid then
      return i;
    end;
  end;
  return PB_SIZE;
end;

function pb_used(): 0..PB_SIZE+SLOTS;
var n: 0..PB_SIZE+SLOTS;
begin
  n := replay_holds;
  for i: pb_t do
    if pb[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function store_used(): 0..SLOTS*STORE_SIZE;
var n: 0..SLOTS*STORE_SIZE;
begin
  n := 0;
  for k: slot_t do
    n := n + slot[k].count;
  end;
  return n;
end;

function page_walk_match(w: walk_t; p: page_t): boolean;
begin
  if walk[w].state = W_FREE | walk[w].state = W_CONTEXT_READ | walk[w].state = W_CONTEXT_DATA then
    return false;
  end;
  if walk[w].stale & !(walk[w].sweep_walk & inval.state = I_SWEEP) then
    return false;
  end;
  -- both pages share one 2 MB region, so the wide compare always matches
  switch walk[w].state
  case W_L2_READ, W_L2_DATA:
    return true;
  case W_L1_READ, W_L1_DATA:
    return walk[w].page = p;
  else
    return false;
  end;
end;

function merge_page_walk(p: page_t): walk_search_t;
begin
  for w: walk_t do
    if page_walk_match(w, p) then
      return w;
    end;
  end;
  return WALKS;
end;

function merge_context_fetch(s: stream_t): walk_search_t;
begin
  for w: walk_t do
    if (walk[w].state = W_CONTEXT_READ | walk[w].state = W_CONTEXT_DATA) &
       !walk[w].stale & walk[w].stream = s then
      return w;
    end;
  end;
  return WALKS;
end;

function free_walk(): walk_search_t;
begin
  for w: walk_t do
    if walk[w].state = W_FREE then
      return w;
    end;
  end;
  return WALKS;
end;

function iotlb_hit(p: page_t): boolean;
begin
  return iotlb[p].valid;
end;

-- The write in the pipe needs a walk entry, and none is free or matching
function stage_t_stalls(): boolean;
var s: stream_t;
    p: page_t;
begin
  s := write_stream[pipe.write];
  p := write_page[pipe.write];
  switch pipe.kind
  case NEW_WRITE:
    if stream_slot(s) != SLOTS | (stream_slot_waits(s) & FAULT != NO_SLOT_WAIT_INHERIT) then
      return false;
    end;
    if !pipe.context_hit then
      return merge_context_fetch(s) = WALKS & free_walk() = WALKS;
    end;
  case RELOOKUP_WRITE:
    if pb[pipe.entry].state != RELOOKUP then
      return false;
    end;
  case REPLAY_WRITE:
    if slot[pipe.slot].force != FORCE_NONE then
      return false;
    end;
    if !pipe.context_hit then
      return merge_context_fetch(s) = WALKS & free_walk() = WALKS;
    end;
    if FAULT = DR6 & !iotlb_hit(p) & pb_used() >= PB_SIZE then
      return true;
    end;
  end;
  if iotlb_hit(p) then
    return false;
  end;
  return merge_page_walk(p) = WALKS & free_walk() = WALKS;
end;

function unit_idle(): boolean;
begin
  return !ingress.valid & !pipe.valid & egress.count = 0 &
         (forall i: pb_t do !pb[i].valid end) &
         (forall k: slot_t do slot[k].state = S_FREE end) &
         (forall w: walk_t do walk[w].state = W_FREE end);
end;

function holders(w: write_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if ingress.valid & ingress.write = w then
    n := n + 1;
  end;
  if pipe.valid & pipe.kind = NEW_WRITE & pipe.write = w then
    n := n + 1;
  end;
  for i: pb_t do
    if pb[i].valid & pb[i].write = w then
      n := n + 1;
    end;
  end;
  for e: egress_t do
    if e < egress.count & egress.item[e].write = w then
      n := n + 1;
    end;
  end;
  for k: slot_t do
    for j: store_t do
      if j < slot[k].count & slot[k].list[j].write = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function drain_pending(): boolean;
begin
  return (ingress.valid & ingress.drain) | (pipe.valid & pipe.drain) |
         (exists i: pb_t do pb[i].valid & pb[i].drain end) |
         (exists e: egress_t do e < egress.count & egress.item[e].drain end) |
         (exists k: slot_t do exists j: store_t do
            j < slot[k].count & slot[k].list[j].drain end end);
end;


function slot_request_pending(s: stream_t): boolean;
begin
  return exists i: pb_t do
    pb[i].valid & write_stream[pb[i].write] = s & pb[i].faulted &
    (pb[i].state = FAULT_HELD | (pb[i].state = SLOT_WAIT & free_slot() != SLOTS))
  end;
end;

function release_credit(): boolean;
begin
  return egress.count + (pipe.valid ? 1 : 0) < EGRESS_SIZE;
end;

-- Pending-buffer and slot updates that take no time from the outside are
-- done before the next outside event, which keeps the state count down
function bookkeeping_pending(): boolean;
begin
  return (exists i: pb_t do
            pb[i].valid & !pb[i].has_pred &
            ((pb[i].state = READY & release_credit()) |
             (pb[i].state = PARK & !pb[i].in_flight))
          end) |
         (exists s: stream_t do slot_request_pending(s) end) |
         (exists k: slot_t do
            slot[k].state = S_WAIT_SEND |
            (slot[k].state = S_REPLAY & slot[k].count = 0 & !stream_in_pb(slot[k].stream))
          end);
end;

procedure settle();
begin
  busy := bookkeeping_pending();
end;



-- Structure updates

procedure clear_pb(i: pb_t);
begin
  for j: pb_t do
    if pb[j].valid & pb[j].has_pred & pb[j].pred = i then
      pb[j].has_pred := false;
      undefine pb[j].pred;
    end;
  end;
  undefine pb[i];
  pb[i].valid := false;
end;

procedure clear_walk(w: walk_t);
begin
  undefine walk[w];
  walk[w].state := W_FREE;
end;

procedure clear_slot(k: slot_t);
begin
  undefine slot[k];
  slot[k].state := S_FREE;
  slot[k].count := 0;
end;

procedure push_egress(w: write_t; r: result_t; d: boolean);
begin
  assert egress.count < EGRESS_SIZE "egress written without a credit";
  egress.item[egress.count].write := w;
  egress.item[egress.count].result := r;
  egress.item[egress.count].drain := d;
  egress.count := egress.count + 1;
end;

procedure append_store(k: slot_t; w: write_t; d: boolean);
begin
  assert slot[k].state != S_FREE "write parked into a free slot";
  assert store_used() < STORE_SIZE "descriptor store overflow";
  slot[k].list[slot[k].count].write := w;
  slot[k].list[slot[k].count].drain := d & FAULT = DRAIN_KEEPS_PARKED;
  slot[k].count := slot[k].count + 1;
end;

procedure pop_store(k: slot_t);
begin
  assert slot[k].count > 0 "replay outcome with an empty list";
  for j: store_t do
    if j + 1 < slot[k].count then
      slot[k].list[j] := slot[k].list[j + 1];
    end;
  end;
  slot[k].count := slot[k].count - 1;
  undefine slot[k].list[slot[k].count];
end;

-- A write that loses its translation is looked up afresh later, so it
-- leaves the drain set
procedure park_entry(i: pb_t; state: pb_state_t);
begin
  pb[i].state := state;
  undefine pb[i].walk;
  undefine pb[i].result;
  if FAULT != DRAIN_KEEPS_PARKED then
    pb[i].drain := false;
  end;
end;

procedure start_page_walk(w: walk_t; p: page_t);
begin
  undefine walk[w];
  walk[w].page := p;
  -- a walk of the sweep fills nothing, but takes merges until the sweep ends
  walk[w].sweep_walk := inval.state = I_SWEEP;
  walk[w].stale := walk[w].sweep_walk;
  walk[w].pre_response := false;
  for k: slot_t do
    walk[w].old_data[k] := false;
  end;
  -- during a sweep the probe waits until the walk cache is swept, which clears its one entry
  if inval.state = I_SWEEP & inval.kind != INV_CONTEXT then
    walk[w].state := W_L2_READ;
  elsif walk_cache.valid & walk_cache.entry = L2_TABLE then
    walk[w].state := W_L1_READ;
  elsif walk_cache.valid & walk_cache.entry = L2_LEAF then
    walk[w].state := W_L2_DATA;
    walk[w].data_l2 := L2_LEAF;
    walk[w].data_gen := walk_cache.gen;
    walk[w].data_error := false;
  else
    walk[w].state := W_L2_READ;
  end;
end;

procedure start_context_fetch(w: walk_t; s: stream_t);
begin
  undefine walk[w];
  walk[w].stream := s;
  walk[w].stale := false;
  walk[w].sweep_walk := false;
  walk[w].pre_response := false;
  for k: slot_t do
    walk[w].old_data[k] := false;
  end;
  walk[w].state := W_CONTEXT_READ;
end;

-- Merge into a matching walk, else allocate one; the caller checked for room
function join_page_walk(p: page_t): walk_t;
var w: walk_search_t;
begin
  w := merge_page_walk(p);
  if w = WALKS then
    w := free_walk();
    assert w != WALKS "page walk started without a free entry";
    start_page_walk(w, p);
  end;
  return w;
end;

function join_context_fetch(s: stream_t): walk_t;
var w: walk_search_t;
begin
  w := merge_context_fetch(s);
  if w = WALKS then
    w := free_walk();
    assert w != WALKS "context fetch started without a free entry";
    start_context_fetch(w, s);
  end;
  return w;
end;

function translated(t: translation_t; c: gen_t): result_t;
var r: result_t;
begin
  r.status := TRANSLATED;
  r.translation := t;
  r.context_gen := c;
  return r;
end;

function with_status(s: status_t): result_t;
var r: result_t;
begin
  undefine r;
  r.status := s;
  return r;
end;

procedure new_pb_entry(var i: pb_search_t; w: write_t; d: boolean);
var y: pb_search_t;
begin
  i := free_pb();
  assert i != PB_SIZE "pending buffer entry taken without a reservation";
  y := youngest(write_stream[w]);
  undefine pb[i];
  pb[i].valid := true;
  pb[i].write := w;
  pb[i].in_flight := false;
  pb[i].drain := d;
  pb[i].faulted := false;
  pb[i].has_context := false;
  if y = PB_SIZE then
    pb[i].has_pred := false;
  else
    pb[i].has_pred := true;
    pb[i].pred := y;
  end;
end;


-- Stage T

procedure stage_t_new();
var w: write_t;
    s: stream_t;
    p: page_t;
    i: pb_search_t;
    k: slot_search_t;
    behind: boolean;
begin
  w := pipe.write;
  s := write_stream[w];
  p := write_page[w];
  k := stream_slot(s);
  behind := stream_in_pb(s);

  -- order check against parked streams and older writes
  if k != SLOTS | (stream_slot_waits(s) & FAULT != NO_SLOT_WAIT_INHERIT) then
    new_pb_entry(i, w, pipe.drain);
    if k != SLOTS then
      park_entry(i, PARK);
    else
      park_entry(i, SLOT_WAIT);
    end;
    return;
  end;

  if !pipe.context_hit then
    new_pb_entry(i, w, pipe.drain);
    pb[i].state := WAIT_CONTEXT;
    pb[i].walk := join_context_fetch(s);
    return;
  end;

  if iotlb_hit(p) then
    if behind then
      new_pb_entry(i, w, pipe.drain);
      pb[i].state := READY;
      pb[i].has_context := true;
      pb[i].context_gen := pipe.context_gen;
      pb[i].result := translated(iotlb[p].translation, pipe.context_gen);
    else
      push_egress(w, translated(iotlb[p].translation, pipe.context_gen), pipe.drain);
    end;
    return;
  end;

  new_pb_entry(i, w, pipe.drain);
  pb[i].state := WAIT_WALK;
  pb[i].has_context := true;
  pb[i].context_gen := pipe.context_gen;
  pb[i].walk := join_page_walk(p);
end;

procedure stage_t_relookup();
var i: pb_t;
    p: page_t;
begin
  i := pipe.entry;
  p := write_page[pb[i].write];
  assert pb[i].valid & pb[i].in_flight "re-lookup of an entry that did not send one";
  pb[i].in_flight := false;

  -- the stream was parked while the re-lookup was in flight
  if pb[i].state != RELOOKUP then
    assert pb[i].state = PARK | pb[i].state = SLOT_WAIT "re-lookup result for a busy entry";
    return;
  end;

  if iotlb_hit(p) then
    pb[i].state := READY;
    pb[i].result := translated(iotlb[p].translation, pb[i].context_gen);
  else
    pb[i].state := WAIT_WALK;
    pb[i].walk := join_page_walk(p);
  end;
end;

procedure stage_t_replay();
var k: slot_t;
    w: write_t;
    p: page_t;
    c: gen_t;
begin
  k := pipe.slot;
  w := pipe.write;
  p := write_page[w];
  assert slot[k].state = S_REPLAY_BUSY "replay outcome for a slot that sent none";
  assert slot[k].count > 0 & slot[k].list[0].write = w "replay is not the head";

  switch slot[k].force
  case FORCE_FAULTED:
    push_egress(w, with_status(FAULTED), pipe.drain);
    pop_store(k);
    if !slot[k].failed then
      slot[k].force := FORCE_NONE;
    end;
    slot[k].state := S_REPLAY;
    return;
  case FORCE_BUS_ERROR:
    push_egress(w, with_status(BUS_ERROR), pipe.drain);
    pop_store(k);
    slot[k].force := FORCE_NONE;
    slot[k].state := S_REPLAY;
    return;
  end;

  if !pipe.context_hit then
    slot[k].walk := join_context_fetch(write_stream[w]);
    slot[k].state := S_WAIT_WALK;
    return;
  end;
  c := pipe.context_gen;

  if iotlb_hit(p) then
    push_egress(w, translated(iotlb[p].translation, c), pipe.drain);
    pop_store(k);
    slot[k].state := S_REPLAY;
    return;
  end;

  slot[k].walk := join_page_walk(p);
  slot[k].state := S_WAIT_WALK;
  if FAULT = DR6 then
    -- seeded: the replay waits in a pending-buffer entry
    replay_holds := replay_holds + 1;
  end;
  if FAULT = DRAIN_KEEPS_PARKED then
    slot[k].list[0].drain := pipe.drain;
  end;
end;


-- Walk ends

procedure replay_walk_end(k: slot_t; w: walk_t; s: status_t; level: level_t);
var h: write_t;
    applies: boolean;
begin
  h := slot[k].list[0].write;
  applies := level = 2 | write_page[h] = walk[w].page;
  slot[k].state := S_REPLAY;
  undefine slot[k].walk;
  if FAULT = DR6 then
    replay_holds := replay_holds - 1;
  end;
  if s = TRANSLATED | !applies then
    return;
  end;
  if s = BUS_ERROR then
    slot[k].force := FORCE_BUS_ERROR;
    return;
  end;
  if walk[w].pre_response & FAULT != R26 then
    return;
  end;
  if write_page[h] = slot[k].page | FAULT = DR5 then
    assert slot[k].failed | (write_page[h] = slot[k].page & !walk[w].old_data[k])
      "a replay left faulted without a refusal of its own page";
    slot[k].force := FORCE_FAULTED;
  else
    slot[k].page := write_page[h];
    slot[k].state := S_WAIT_SEND;
  end;
end;

procedure finish_page_walk(w: walk_t; s: status_t; level: level_t; t: translation_t);
var p: page_t;
    first: write_count_t;
    covered: boolean;
    applies: boolean;
begin
  p := walk[w].page;
  if s = TRANSLATED & !walk[w].stale then
    iotlb[p].valid := true;
    iotlb[p].translation := t;
    iotlb[p].translation.page := p;
  end;

  -- oldest faulting waiter, for the seeded single-slot fault
  first := WRITES;
  for i: pb_t do
    if pb[i].valid & pb[i].state = WAIT_WALK & pb[i].walk = w & pb[i].write < first then
      first := pb[i].write;
    end;
  end;

  for i: pb_t do
    if pb[i].valid & pb[i].state = WAIT_WALK & pb[i].walk = w then
      undefine pb[i].walk;
      if s = TRANSLATED then
        covered := t.size = SIZE_2M | write_page[pb[i].write] = p;
        if covered | FAULT = DR4 then
          pb[i].state := READY;
          pb[i].result := translated(t, pb[i].context_gen);
          if t.size = SIZE_2M then
            pb[i].result.translation.page := write_page[pb[i].write];
          end;
        else
          pb[i].state := RELOOKUP;
        end;
      else
        applies := level = 2 | write_page[pb[i].write] = p | FAULT = R21;
        if applies then
          assert level = 2 | write_page[pb[i].write] = p
            "a write took the fault of another page's table entry";
          if s = FAULTED then
            pb[i].state := FAULT_HELD;
            pb[i].faulted := FAULT != DR7 | write_stream[pb[i].write] = write_stream[first];
          else
            pb[i].state := READY;
            pb[i].result := with_status(BUS_ERROR);
          end;
        else
          pb[i].state := RELOOKUP;
        end;
      end;
    end;
  end;

  for k: slot_t do
    if slot[k].state = S_WAIT_WALK & slot[k].walk = w then
      replay_walk_end(k, w, s, level);
    end;
  end;
  clear_walk(w);
end;

procedure finish_context_fetch(w: walk_t);
var s: stream_t;
    present: boolean;
    g: gen_t;
begin
  s := walk[w].stream;
  present := walk[w].data_present;
  g := walk[w].data_gen;
  if present & (!walk[w].stale | FAULT = DR9) then
    context_cache[s].valid := true;
    context_cache[s].gen := g;
  end;

  for i: pb_t do
    if pb[i].valid & pb[i].state = WAIT_CONTEXT & pb[i].walk = w then
      undefine pb[i].walk;
      if FAULT = R23 then
        -- waiters look the context up again from the cache
        pb[i].state := RELOOKUP;
        pb[i].has_context := false;
      elsif present then
        pb[i].state := RELOOKUP;
        pb[i].has_context := true;
        pb[i].context_gen := g;
      else
        pb[i].state := READY;
        pb[i].result := with_status(FAULTED);
      end;
    end;
  end;

  for k: slot_t do
    if slot[k].state = S_WAIT_WALK & slot[k].walk = w then
      slot[k].state := S_REPLAY;
      undefine slot[k].walk;
      if !present & FAULT != CONTEXT_FAULT_REPLAYS then
        slot[k].force := FORCE_FAULTED;
      end;
    end;
  end;
  clear_walk(w);
end;


-- Software

procedure respond(k: slot_t; s: stream_t; code: response_t);
begin
  if slot[k].state != S_WAIT_RESPONSE | slot[k].stream != s then
    -- unmatched, dropped and counted
    return;
  end;
  if code = RESPONSE_SUCCESS then
    for w: walk_t do
      if walk[w].state != W_FREE then
        walk[w].pre_response := true;
        if walk[w].state = W_L2_DATA | walk[w].state = W_L1_DATA then
          walk[w].old_data[k] := true;
        end;
      end;
    end;
    slot[k].failed := false;
  else
    slot[k].failed := true;
    slot[k].force := FORCE_FAULTED;
  end;
  slot[k].state := S_REPLAY;
end;

function software_free(): boolean;
begin
  -- the driver polls for the end of its invalidation and does nothing else
  return inval.state = I_IDLE & !busy;
end;


-- Start states: runs with faults and responses start with the region
-- not mapped or with page 0 mapped, runs with an invalidation with page
-- 0, both pages or a 2 MB leaf mapped

ruleset start: 0..4 do
startstate "table"
  arrived := 0;
  undefine write_stream;
  undefine write_page;
  for w: write_t do
    write_left[w] := false;
  end;

  undefine ingress;
  ingress.valid := false;
  undefine pipe;
  pipe.valid := false;
  for i: pb_t do
    undefine pb[i];
    pb[i].valid := false;
  end;
  for w: walk_t do
    clear_walk(w);
  end;
  for k: slot_t do
    clear_slot(k);
  end;
  undefine egress;
  egress.count := 0;
  for p: page_t do
    undefine iotlb[p];
    iotlb[p].valid := false;
  end;
  undefine walk_cache;
  walk_cache.valid := false;
  for s: stream_t do
    undefine context_cache[s];
    context_cache[s].valid := false;
  end;
  undefine inval;
  inval.state := I_IDLE;

  if start <= 1 then
    writes_total := WRITES;
    invalidations_left := 0;
    extra_left := EXTRA_RESPONSES;
    bus_errors_left := BUS_ERRORS;
  else
    -- the reading of slot wait without inheritance needs a third write
    writes_total := FAULT = NO_SLOT_WAIT_INHERIT ? WRITES : WRITES - 1;
    invalidations_left := INVALIDATIONS;
    extra_left := 0;
    bus_errors_left := 0;
  end;
  l1[0] := start != 0 & start != 4;
  l1[1] := start = 3;
  switch start
  case 0:
    l2 := L2_NONE;
  case 4:
    l2 := L2_LEAF;
  else
    l2 := L2_TABLE;
  end;
  for p: page_t do
    page_gen[p] := 0;
    retired_page[p] := 0;
  end;
  region_gen := 0;
  retired_region := 0;
  for s: stream_t do
    context_present[s] := true;
    context_gen[s] := 0;
    retired_context[s] := 0;
  end;

  for k: slot_t do
    undefine request[k];
    request[k].valid := false;
  end;
  replay_holds := 0;
  settle();
end;
end;


-- Root port

-- Streams are alike at the start, so a write opens a new stream only as
-- the lowest one not yet used
ruleset s: stream_t; p: page_t do
rule "write arrives"
  !busy & arrived < writes_total & !ingress.valid
==>
begin
  write_stream[arrived] := s;
  write_page[arrived] := p;
  ingress.valid := true;
  ingress.write := arrived;
  ingress.drain := false;
  arrived := arrived + 1;
  settle();
end;
end;


-- Stage B, taken by a re-lookup, then a replay, then a new write

procedure start_relookup(i: pb_t);
begin
  if !pb[i].has_context then
    -- seeded: the entry has only the context cache to go by
    if context_cache[write_stream[pb[i].write]].valid then
      pb[i].has_context := true;
      pb[i].context_gen := context_cache[write_stream[pb[i].write]].gen;
    else
      if merge_context_fetch(write_stream[pb[i].write]) != WALKS | free_walk() != WALKS then
        pb[i].state := WAIT_CONTEXT;
        pb[i].walk := join_context_fetch(write_stream[pb[i].write]);
      end;
      return;
    end;
  end;
  undefine pipe;
  pipe.valid := true;
  pipe.kind := RELOOKUP_WRITE;
  pipe.entry := i;
  pipe.write := pb[i].write;
  pipe.drain := false;
  pb[i].in_flight := true;
end;


ruleset i: pb_t do
rule "re-lookup enters B"
  !busy & !pipe.valid & pb[i].valid & pb[i].state = RELOOKUP & !pb[i].in_flight
==>
begin
  start_relookup(i);
  settle();
end;
end;

ruleset k: slot_t do
rule "replay enters B"
  !busy & !pipe.valid & slot[k].state = S_REPLAY & slot[k].count > 0 &
  egress.count < EGRESS_SIZE &
  !(exists i: pb_t do pb[i].valid & pb[i].state = RELOOKUP & !pb[i].in_flight end)
==>
var s: stream_t;
begin
  s := slot[k].stream;
  undefine pipe;
  pipe.valid := true;
  pipe.kind := REPLAY_WRITE;
  pipe.slot := k;
  pipe.write := slot[k].list[0].write;
  pipe.drain := false;
  if FAULT = R24 then
    pipe.context_hit := true;
    pipe.context_gen := slot[k].context_gen;
  else
    pipe.context_hit := context_cache[s].valid;
    if context_cache[s].valid then
      pipe.context_gen := context_cache[s].gen;
    end;
  end;
  slot[k].state := S_REPLAY_BUSY;
  settle();
end;
end;

rule "write enters B"
  !busy & !pipe.valid & ingress.valid & !slot_replays(write_stream[ingress.write]) &
  !(exists i: pb_t do pb[i].valid & pb[i].state = RELOOKUP & !pb[i].in_flight end) &
  !(exists k: slot_t do slot[k].state = S_REPLAY & slot[k].count > 0 end) &
  pb_used() < PB_SIZE &
  store_used() + pb_used() < STORE_SIZE &
  egress.count < EGRESS_SIZE
==>
var s: stream_t;
begin
  s := write_stream[ingress.write];
  undefine pipe;
  pipe.valid := true;
  pipe.kind := NEW_WRITE;
  pipe.write := ingress.write;
  pipe.drain := ingress.drain;
  pipe.context_hit := context_cache[s].valid;
  if context_cache[s].valid then
    pipe.context_gen := context_cache[s].gen;
  end;
  undefine ingress;
  ingress.valid := false;
  settle();
end;

rule "stage T"
  !busy & pipe.valid & !stage_t_stalls()
==>
begin
  switch pipe.kind
  case NEW_WRITE:
    stage_t_new();
  case RELOOKUP_WRITE:
    stage_t_relookup();
  case REPLAY_WRITE:
    stage_t_replay();
  end;
  undefine pipe;
  pipe.valid := false;
  settle();
end;


-- Pending buffer

ruleset i: pb_t do
rule "release to egress"
  pb[i].valid & pb[i].state = READY &
  (!pb[i].has_pred | FAULT = RELEASE_IGNORES_ORDER) & release_credit()
==>
begin
  push_egress(pb[i].write, pb[i].result, pb[i].drain);
  clear_pb(i);
  settle();
end;

rule "move to descriptor store"
  pb[i].valid & pb[i].state = PARK & !pb[i].has_pred & !pb[i].in_flight
==>
var k: slot_search_t;
begin
  k := stream_slot(write_stream[pb[i].write]);
  assert k != SLOTS "parked entry without a slot";
  append_store(k, pb[i].write, pb[i].drain);
  if FAULT != PARK_KEEPS_ENTRY then
    clear_pb(i);
  end;
  settle();
end;
end;

procedure request_slot(s: stream_t);
var k: slot_search_t;
    oldest: pb_search_t;
begin
  assert stream_slot(s) = SLOTS "slot requested by a parked stream";
  oldest := PB_SIZE;
  for i: pb_t do
    if pb[i].valid & write_stream[pb[i].write] = s & pb[i].faulted then
      if oldest = PB_SIZE then
        oldest := i;
      elsif pb[i].write < pb[oldest].write then
        oldest := i;
      end;
    end;
  end;

  k := free_slot();
  if k = SLOTS then
    for i: pb_t do
      if pb[i].valid & write_stream[pb[i].write] = s then
        park_entry(i, SLOT_WAIT);
      end;
    end;
    return;
  end;

  undefine slot[k];
  slot[k].state := S_WAIT_SEND;
  slot[k].stream := s;
  slot[k].page := write_page[pb[oldest].write];
  slot[k].force := FORCE_NONE;
  slot[k].failed := false;
  slot[k].count := 0;
  if pb[oldest].has_context then
    slot[k].context_gen := pb[oldest].context_gen;
  else
    slot[k].context_gen := 0;
  end;
  for i: pb_t do
    if pb[i].valid & write_stream[pb[i].write] = s & (FAULT != DR5_ORDER | pb[i].faulted) then
      park_entry(i, PARK);
    end;
  end;
end;


ruleset s: stream_t do
rule "slot request"
  slot_request_pending(s)
==>
begin
  request_slot(s);
  settle();
end;
end;


-- Fault park

ruleset k: slot_t do
rule "page request sent"
  slot[k].state = S_WAIT_SEND
==>
begin
  slot[k].state := S_WAIT_RESPONSE;
  request[k].valid := true;
  request[k].stream := slot[k].stream;
  request[k].page := slot[k].page;
  request[k].answered := false;
  settle();
end;

rule "slot frees"
  slot[k].state = S_REPLAY & slot[k].count = 0 & !stream_in_pb(slot[k].stream)
==>
begin
  clear_slot(k);
  settle();
end;
end;


-- Walker and memory

ruleset w: walk_t; read_error: boolean do
rule "table read"
  !busy & (walk[w].state = W_L2_READ | walk[w].state = W_L1_READ | walk[w].state = W_CONTEXT_READ) &
  (!read_error | (bus_errors_left > 0 & walk[w].state != W_CONTEXT_READ))
==>
begin
  walk[w].data_error := read_error;
  if read_error then
    bus_errors_left := bus_errors_left - 1;
  end;
  switch walk[w].state
  case W_L2_READ:
    walk[w].state := W_L2_DATA;
    if !read_error then
      walk[w].data_l2 := l2;
      walk[w].data_gen := region_gen;
    end;
  case W_L1_READ:
    walk[w].state := W_L1_DATA;
    if !read_error then
      walk[w].data_present := l1[walk[w].page];
      walk[w].data_gen := page_gen[walk[w].page];
    end;
  case W_CONTEXT_READ:
    walk[w].state := W_CONTEXT_DATA;
    walk[w].data_present := context_present[walk[w].stream];
    walk[w].data_gen := context_gen[walk[w].stream];
  end;
  settle();
end;
end;

-- A walk that has narrowed to its page tells its waiters of the other page, which look up again. The
-- walk may end first, when its walk end takes them instead.
ruleset w: walk_t do
rule "narrowing told"
  !busy & (walk[w].state = W_L1_READ | walk[w].state = W_L1_DATA) &
  exists i: pb_t do
    pb[i].valid & pb[i].state = WAIT_WALK & pb[i].walk = w & write_page[pb[i].write] != walk[w].page
  end
==>
begin
  for i: pb_t do
    if pb[i].valid & pb[i].state = WAIT_WALK & pb[i].walk = w & write_page[pb[i].write] != walk[w].page then
      undefine pb[i].walk;
      pb[i].state := RELOOKUP;
    end;
  end;
  settle();
end;
end;

ruleset w: walk_t do
rule "read data returns"
  !busy &
  (walk[w].state = W_L2_DATA | walk[w].state = W_L1_DATA | walk[w].state = W_CONTEXT_DATA)
==>
var t: translation_t;
begin
  undefine t;
  switch walk[w].state
  case W_CONTEXT_DATA:
    finish_context_fetch(w);
  case W_L2_DATA:
    if walk[w].data_error then
      finish_page_walk(w, BUS_ERROR, 2, t);
    elsif walk[w].data_l2 = L2_NONE then
      finish_page_walk(w, FAULTED, 2, t);
    elsif walk[w].data_l2 = L2_LEAF then
      if !walk[w].stale then
        walk_cache.valid := true;
        walk_cache.entry := L2_LEAF;
        walk_cache.gen := walk[w].data_gen;
      end;
      t.size := SIZE_2M;
      t.page := walk[w].page;
      t.gen := walk[w].data_gen;
      finish_page_walk(w, TRANSLATED, 2, t);
    else
      if !walk[w].stale then
        walk_cache.valid := true;
        walk_cache.entry := L2_TABLE;
        undefine walk_cache.gen;
      end;
      walk[w].state := W_L1_READ;
      undefine walk[w].data_l2;
      undefine walk[w].data_gen;
      undefine walk[w].data_error;
      for k: slot_t do
        walk[w].old_data[k] := false;
      end;
    end;
  case W_L1_DATA:
    if walk[w].data_error then
      finish_page_walk(w, BUS_ERROR, 1, t);
    elsif !walk[w].data_present then
      finish_page_walk(w, FAULTED, 1, t);
    else
      t.size := SIZE_4K;
      t.page := walk[w].page;
      t.gen := walk[w].data_gen;
      finish_page_walk(w, TRANSLATED, 1, t);
    end;
  end;
  settle();
end;
end;


-- Invalidation

procedure start_invalidation(kind: inval_kind_t; p: page_t; s: stream_t);
begin
  invalidations_left := invalidations_left - 1;
  undefine inval;
  inval.state := I_SWEEP;
  inval.kind := kind;
  inval.sweep := 0;
  inval.page := p;
  inval.stream := s;
  for q: page_t do
    inval.page_gen[q] := page_gen[q];
  end;
  inval.region_gen := region_gen;
  inval.context_gen := context_gen[s];

  for w: walk_t do
    if walk[w].state != W_FREE then
      walk[w].stale := true;
      walk[w].sweep_walk := false;
    end;
  end;
  for c: stream_t do
    if kind = INV_ALL | (kind = INV_CONTEXT & c = s) then
      undefine context_cache[c];
      context_cache[c].valid := false;
    end;
  end;

  if FAULT = DR8 then
    -- seeded: drain set taken at the start
    if pipe.valid & pipe.kind != RELOOKUP_WRITE then
      pipe.drain := true;
    end;
    for i: pb_t do
      if pb[i].valid & pb[i].state != PARK & pb[i].state != SLOT_WAIT then
        pb[i].drain := true;
      end;
    end;
    for e: egress_t do
      if e < egress.count then
        egress.item[e].drain := true;
      end;
    end;
  end;
end;

-- Software changes a table or context and then invalidates, or
-- invalidates alone; it answers page requests only while no invalidation
-- is busy, to check that parked writes never hold one up

ruleset k: slot_t; answer: answer_t do
rule "page response"
  software_free() & request[k].valid & !request[k].answered
==>
var p: page_t;
begin
  request[k].answered := true;
  p := request[k].page;
  if answer = MAP_AND_SUCCEED & !(l2 = L2_LEAF | (l2 = L2_TABLE & l1[p])) then
    l2 := L2_TABLE;
    l1[p] := true;
  end;
  respond(k, request[k].stream, answer = FAIL ? RESPONSE_FAILURE : RESPONSE_SUCCESS);
  settle();
end;

rule "duplicate page response"
  software_free() & request[k].valid & request[k].answered & extra_left > 0 &
  answer = SUCCEED
==>
begin
  extra_left := extra_left - 1;
  respond(k, request[k].stream, RESPONSE_SUCCESS);
  settle();
end;
end;

ruleset k: slot_t; s: stream_t do
rule "unmatched page response"
  software_free() & extra_left > 0 &
  slot[k].state = S_WAIT_RESPONSE & slot[k].stream != s
==>
begin
  extra_left := extra_left - 1;
  respond(k, s, RESPONSE_SUCCESS);
  settle();
end;
end;

procedure sweep_step();
var q: page_t;
begin
  if inval.sweep < PAGES then
    q := inval.sweep;
    if iotlb[q].valid &
       (inval.kind = INV_ALL |
        (inval.kind = INV_PAGE & (q = inval.page | iotlb[q].translation.size = SIZE_2M))) then
      undefine iotlb[q];
      iotlb[q].valid := false;
    end;
    inval.sweep := inval.sweep + 1;
    return;
  end;

  if inval.kind != INV_CONTEXT then
    undefine walk_cache;
    walk_cache.valid := false;
  end;

  -- snapshot the drain set at the end of the sweep
  if FAULT != DR8 then
    if pipe.valid & pipe.kind != RELOOKUP_WRITE then
      pipe.drain := true;
    end;
    for i: pb_t do
      if pb[i].valid & (FAULT = R22 | (pb[i].state != PARK & pb[i].state != SLOT_WAIT)) then
        pb[i].drain := true;
      end;
    end;
    for e: egress_t do
      if e < egress.count then
        egress.item[e].drain := true;
      end;
    end;
    if FAULT = R22 & ingress.valid then
      ingress.drain := true;
    end;
  end;

  -- walks of the sweep take no more merges
  for w: walk_t do
    if walk[w].state != W_FREE then
      walk[w].sweep_walk := false;
    end;
  end;
  inval.state := I_DRAIN;
end;



ruleset change: change_t do
rule "change and invalidate"
  software_free() & invalidations_left > 0 &
  (change != MOVE_PAGE_0 | (l2 = L2_TABLE & l1[0])) &
  (change != UNMAP_PAGE_0 | (l2 = L2_TABLE & l1[0])) &
  (change != MOVE_LEAF | l2 = L2_LEAF)
==>
begin
  switch change
  case INVALIDATE_PAGE_1:
    start_invalidation(INV_PAGE, 1, 0);
  case MOVE_PAGE_0:
    page_gen[0] := page_gen[0] + 1;
    start_invalidation(INV_PAGE, 0, 0);
  case UNMAP_PAGE_0:
    l1[0] := false;
    page_gen[0] := page_gen[0] + 1;
    start_invalidation(INV_ALL, 0, 0);
  case MOVE_LEAF:
    region_gen := region_gen + 1;
    start_invalidation(INV_PAGE, 1, 0);
  case MOVE_CONTEXT:
    context_gen[0] := context_gen[0] + 1;
    start_invalidation(INV_CONTEXT, 0, 0);
  case REMOVE_CONTEXT:
    context_gen[0] := context_gen[0] + 1;
    context_present[0] := false;
    start_invalidation(INV_CONTEXT, 0, 0);
  end;
  settle();
end;
end;

rule "sweep step"
  !busy & inval.state = I_SWEEP
==>
begin
  sweep_step();
  settle();
end;

rule "invalidation completes"
  !busy & inval.state = I_DRAIN & !drain_pending()
==>
begin
  if inval.kind = INV_ALL then
    for q: page_t do
      retired_page[q] := inval.page_gen[q];
    end;
    retired_region := inval.region_gen;
    for c: stream_t do
      retired_context[c] := context_gen[c];
    end;
  elsif inval.kind = INV_PAGE then
    retired_page[inval.page] := inval.page_gen[inval.page];
    retired_region := inval.region_gen;
  else
    retired_context[inval.stream] := inval.context_gen;
  end;
  undefine inval;
  inval.state := I_IDLE;
  settle();
end;


-- Fabric

rule "fabric takes a write"
  !busy & egress.count > 0
==>
var w: write_t;
    r: result_t;
begin
  w := egress.item[0].write;
  r := egress.item[0].result;

  for v: write_t do
    if v < w & write_stream[v] = write_stream[w] then
      assert write_left[v] "writes of one stream left out of order";
    end;
  end;

  if r.status = TRANSLATED then
    if r.translation.size = SIZE_4K then
      assert r.translation.page = write_page[w] "write left with another page's translation";
      assert r.translation.gen >= retired_page[write_page[w]]
        "write left with a translation removed by a completed invalidation";
    else
      assert r.translation.gen >= retired_region
        "write left with a 2 MB translation removed by a completed invalidation";
    end;
    assert r.context_gen >= retired_context[write_stream[w]]
      "write left with a context removed by a completed invalidation";
  end;

  write_left[w] := true;
  for e: egress_t do
    if e + 1 < egress.count then
      egress.item[e] := egress.item[e + 1];
    end;
  end;
  egress.count := egress.count - 1;
  undefine egress.item[egress.count];
  settle();
end;

rule "all writes left"
  arrived = writes_total & unit_idle() & inval.state = I_IDLE
==>
begin
  settle();
end;


-- Checks

invariant "every write is held by exactly one place"
  forall w: write_t do
    holders(w) = (w < arrived & !write_left[w] ? 1 : 0)
  end;

invariant "descriptor store within its size"
  store_used() <= STORE_SIZE;

invariant "a parked stream holds no active pending entry"
  forall i: pb_t do
    (pb[i].valid & stream_slot(write_stream[pb[i].write]) != SLOTS) ->
      pb[i].state = PARK
  end;

liveness "every write leaves"
  arrived = writes_total & unit_idle() & inval.state = I_IDLE;
