-- Tsumebite-IOMMU stage T pipeline, cycle by cycle
--
-- Cut down to run in under five minutes on two threads.  Left out: more
-- than one stream on a port (hits of another stream passing a miss, and
-- an egress queue taking two writes in one cycle), a second walk entry,
-- more than one bank and way (both pages sit in two sets of bank 0), the
-- walk cache, 2 MB and 1 GB leaves and faults above level 1, bus errors,
-- the second skid entry, egress queue entries beyond one (one entry and
-- the output register make two credits), a second slot, a table root
-- for each context, and more than one invalidation (page 0 or the
-- context of port 0) in a run.  The table is read when a walk narrows,
-- so a walk can be older than a page response.

const
  PORTS: 2;
  PAGES: 2;
  WALKS: 1;
  PB_PER_PORT: 2;
  PB_SIZE: 4;
  STORE_SIZE: 3;
  EGRESS_CREDITS: 2;
  WRITES_PER_PORT: 3;
  GENERATIONS: 2;
  SWEEP_STEPS: 4;

  -- Seeded fault, 0 for the design as specified.  The numbers name the
  -- design review findings (DR-n is n, second review R2-n is 20 + n) and
  -- the readings of the rules that the protocol document records (40 up).
  FAULT: 0;
  DR1: 1;
  DR2: 2;
  DR3: 3;
  R25: 25;
  MERGE_INTO_FILLED_DURING_INVALIDATION: 41;
  STALE_WALK_FILLS: 42;
  SHARED_CREDIT_UNCOUNTED: 43;
  PARK_KEEPS_ENTRY: 45;
  RELEASE_IGNORES_ORDER: 46;
  WAITER_TAKES_OTHER_PAGE: 47;
  STALE_CONTEXT_FILLS: 48;

type
  port_t: 0..PORTS-1;
  page_t: 0..PAGES-1;
  write_t: 0..PORTS*WRITES_PER_PORT-1;
  write_count_t: 0..WRITES_PER_PORT;
  pb_t: 0..PB_SIZE-1;
  pb_search_t: 0..PB_SIZE;
  walk_t: 0..WALKS-1;
  walk_search_t: 0..WALKS;
  gen_t: 0..GENERATIONS-1;
  store_t: 0..STORE_SIZE-1;
  store_count_t: 0..STORE_SIZE;
  credit_t: 0..EGRESS_CREDITS;
  egress_t: 0..EGRESS_CREDITS-1;

  status_t: enum {TRANSLATED, FAULTED};

  result_t: record
    status: status_t;
    page: page_t;
    gen: gen_t;
    context_gen: gen_t;
  end;

  stage_kind_t: enum {NEW_WRITE, RELOOKUP_WRITE, REPLAY_WRITE};

  stage_entry_t: record
    valid: boolean;
    kind: stage_kind_t;
    write: write_t;
    entry: pb_t;
    context_hit: boolean;
    context_gen: gen_t;
    looked_up: boolean;
    hit: boolean;
    gen: gen_t;
    before_fill: boolean;
    drain: boolean;
  end;

  egress_item_t: record
    write: write_t;
    result: result_t;
    drain: boolean;
  end;

  port_state_t: record
    ingress: record valid: boolean; write: write_t; end;
    b: stage_entry_t;
    r: stage_entry_t;
    t: stage_entry_t;
    egress_count: credit_t;
    egress: array[egress_t] of egress_item_t;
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
    context_gen: gen_t;
    faulted: boolean;
    result: result_t;
  end;

  walk_state_t: enum {W_FREE, W_WIDE, W_NARROW, W_DONE, W_FILL, W_HOLD1, W_HOLD2, W_HELD};
  walk_kind_t: enum {PAGE_WALK, CONTEXT_FETCH};

  walk_entry_t: record
    state: walk_state_t;
    kind: walk_kind_t;
    page: page_t;
    stream: port_t;
    stale: boolean;
    sweep_walk: boolean;
    pre_response: boolean;
    status: status_t;
    gen: gen_t;
  end;

  slot_state_t: enum {S_FREE, S_WAIT_SEND, S_WAIT_RESPONSE, S_REPLAY, S_REPLAY_BUSY, S_WAIT_WALK};
  force_t: enum {FORCE_NONE, FORCE_FAULTED};

  slot_entry_t: record
    state: slot_state_t;
    stream: port_t;
    page: page_t;
    walk: walk_t;
    force: force_t;
    failed: boolean;
    count: store_count_t;
    list: array[store_t] of write_t;
  end;

  inval_state_t: enum {I_IDLE, I_SWEEP, I_DRAIN};
  inval_kind_t: enum {INV_PAGE, INV_CONTEXT};

  inval_t: record
    state: inval_state_t;
    kind: inval_kind_t;
    step: 0..SWEEP_STEPS-1;
    page_gen: gen_t;
    context_gen: gen_t;
  end;

  -- outside events of one cycle
  arrival_t: 0..PAGES;
  software_t: enum {NOTHING, MAP_AND_SUCCEED, FAIL, MOVE_PAGE, MOVE_CONTEXT};

  unit_t: record
    port: array[port_t] of port_state_t;
    pb: array[pb_t] of pb_entry_t;
    walk: array[walk_t] of walk_entry_t;
    slot: slot_entry_t;
    iotlb: array[page_t] of record valid: boolean; gen: gen_t; end;
    context_cache: array[port_t] of record valid: boolean; gen: gen_t; end;
    inval: inval_t;
  end;

var
  -- writes
  writes_total: array[port_t] of write_count_t;
  arrived: array[port_t] of write_count_t;
  write_page: array[write_t] of page_t;
  write_left: array[write_t] of boolean;

  -- unit, and its copy at the start of the cycle
  u: unit_t;
  prev: unit_t;
  priority: port_t;
  allocated_now: array[walk_t] of boolean;
  credit_used: array[port_t] of 0..EGRESS_CREDITS+4;

  -- memory and software
  present: array[page_t] of boolean;
  page_gen: array[page_t] of gen_t;
  context_gen: array[port_t] of gen_t;
  invalidations_left: 0..1;
  change: software_t;

  -- generations that no write may leave with any more
  retired_page: array[page_t] of gen_t;
  retired_context: array[port_t] of gen_t;


-- Writes and streams (one stream for each port)

function port_of(w: write_t): port_t;
begin
  return w / WRITES_PER_PORT;
end;

function first_write(p: port_t): write_t;
begin
  return p * WRITES_PER_PORT;
end;


-- Pending buffer queries

function pb_count(p: port_t): 0..PB_SIZE;
var n: 0..PB_SIZE;
begin
  n := 0;
  for i: pb_t do
    if u.pb[i].valid & port_of(u.pb[i].write) = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function pb_total(): 0..PB_SIZE;
var n: 0..PB_SIZE;
begin
  n := 0;
  for i: pb_t do
    if u.pb[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function stream_in_pb(s: port_t): boolean;
begin
  return exists i: pb_t do u.pb[i].valid & port_of(u.pb[i].write) = s end;
end;

function stream_slot_waits(s: port_t): boolean;
begin
  return exists i: pb_t do
    u.pb[i].valid & port_of(u.pb[i].write) = s & u.pb[i].state = SLOT_WAIT
  end;
end;

function youngest(s: port_t): pb_search_t;
var found: pb_search_t;
begin
  found := PB_SIZE;
  for i: pb_t do
    if u.pb[i].valid & port_of(u.pb[i].write) = s then
      if found = PB_SIZE then
        found := i;
      elsif u.pb[i].write > u.pb[found].write then
        found := i;
      end;
    end;
  end;
  return found;
end;

function free_pb(): pb_search_t;
begin
  for i: pb_t do
    if !u.pb[i].valid then
      return i;
    end;
  end;
  return PB_SIZE;
end;

function slot_holds(s: port_t): boolean;
begin
  return u.slot.state != S_FREE & u.slot.stream = s;
end;

-- A slot takes no new write from its response until it frees or asks again
function slot_replayed(s: port_t): boolean;
begin
  return (prev.slot.state = S_REPLAY | prev.slot.state = S_REPLAY_BUSY | prev.slot.state = S_WAIT_WALK) &
         prev.slot.stream = s;
end;

function new_writes_in_flight(p: port_t): 0..3;
var n: 0..3;
begin
  n := 0;
  if u.port[p].b.valid & u.port[p].b.kind = NEW_WRITE then n := n + 1; end;
  if u.port[p].r.valid & u.port[p].r.kind = NEW_WRITE then n := n + 1; end;
  if u.port[p].t.valid & u.port[p].t.kind = NEW_WRITE then n := n + 1; end;
  return n;
end;

function stages_in_flight(p: port_t): 0..3;
var n: 0..3;
begin
  n := 0;
  if prev.port[p].b.valid then n := n + 1; end;
  if prev.port[p].r.valid then n := n + 1; end;
  if prev.port[p].t.valid then n := n + 1; end;
  return n;
end;


-- Walk table queries, on the entries as registered at the start of the cycle

function walk_matches(w: walk_t; p: page_t): boolean;
begin
  if prev.walk[w].state = W_FREE then
    return false;
  end;
  if prev.walk[w].kind != PAGE_WALK then
    return false;
  end;
  -- a walk of the sweep takes merges up to the snapshot cycle
  if prev.walk[w].stale & !(prev.walk[w].sweep_walk & prev.inval.state = I_SWEEP) then
    return false;
  end;
  -- both pages share one 2 MB region, so the wide compare always matches
  switch prev.walk[w].state
  case W_WIDE:
    return true;
  case W_NARROW:
    return prev.walk[w].page = p;
  else
    return false;
  end;
end;

function walk_filled(w: walk_t; p: page_t): boolean;
begin
  if prev.walk[w].state = W_FREE | prev.walk[w].state = W_WIDE | prev.walk[w].state = W_NARROW then
    return false;
  end;
  if prev.walk[w].kind != PAGE_WALK | prev.walk[w].status != TRANSLATED then
    return false;
  end;
  if prev.walk[w].stale &
     (FAULT != MERGE_INTO_FILLED_DURING_INVALIDATION | prev.walk[w].state = W_DONE) then
    return false;
  end;
  return prev.walk[w].page = p;
end;

function context_matches(w: walk_t; s: port_t): boolean;
begin
  if prev.walk[w].state != W_WIDE & prev.walk[w].state != W_NARROW then
    return false;
  end;
  return prev.walk[w].kind = CONTEXT_FETCH & !prev.walk[w].stale & prev.walk[w].stream = s;
end;

-- an entry allocated by the other port's miss in this cycle
function allocated_match(w: walk_t; kind: walk_kind_t; p: page_t; s: port_t): boolean;
begin
  if !allocated_now[w] | u.walk[w].kind != kind then
    return false;
  end;
  if kind = CONTEXT_FETCH then
    return u.walk[w].stream = s;
  end;
  return true;
end;

function free_walk(): walk_search_t;
begin
  for w: walk_t do
    if prev.walk[w].state = W_FREE & !allocated_now[w] then
      return w;
    end;
  end;
  return WALKS;
end;

function find_page_walk(p: page_t): walk_search_t;
begin
  for w: walk_t do
    if walk_matches(w, p) | allocated_match(w, PAGE_WALK, p, 0) then
      return w;
    end;
  end;
  return WALKS;
end;

function find_filled(p: page_t): walk_search_t;
begin
  for w: walk_t do
    if walk_filled(w, p) then
      return w;
    end;
  end;
  return WALKS;
end;

function find_context_fetch(s: port_t): walk_search_t;
begin
  for w: walk_t do
    if context_matches(w, s) | allocated_match(w, CONTEXT_FETCH, 0, s) then
      return w;
    end;
  end;
  return WALKS;
end;


-- Structure updates

procedure clear_stage(var st: stage_entry_t);
begin
  undefine st;
  st.valid := false;
end;

procedure clear_pb(i: pb_t);
begin
  for j: pb_t do
    if u.pb[j].valid & u.pb[j].has_pred & u.pb[j].pred = i then
      u.pb[j].has_pred := false;
      undefine u.pb[j].pred;
    end;
  end;
  undefine u.pb[i];
  u.pb[i].valid := false;
end;

procedure push_egress(p: port_t; w: write_t; r: result_t; d: boolean);
begin
  assert u.port[p].egress_count < EGRESS_CREDITS "egress queue overflow";
  u.port[p].egress[u.port[p].egress_count].write := w;
  u.port[p].egress[u.port[p].egress_count].result := r;
  u.port[p].egress[u.port[p].egress_count].drain := d;
  u.port[p].egress_count := u.port[p].egress_count + 1;
end;

procedure pop_store();
begin
  assert u.slot.count > 0 "replay outcome with an empty list";
  for j: store_t do
    if j + 1 < u.slot.count then
      u.slot.list[j] := u.slot.list[j + 1];
    end;
  end;
  u.slot.count := u.slot.count - 1;
  undefine u.slot.list[u.slot.count];
end;

procedure park_entry(i: pb_t; state: pb_state_t);
begin
  u.pb[i].state := state;
  undefine u.pb[i].walk;
  undefine u.pb[i].result;
  u.pb[i].drain := false;
end;

procedure insert_pb(var i: pb_search_t; w: write_t; d: boolean; c: gen_t);
var y: pb_search_t;
begin
  i := free_pb();
  assert i != PB_SIZE "pending buffer entry taken without a reservation";
  y := youngest(port_of(w));
  undefine u.pb[i];
  u.pb[i].valid := true;
  u.pb[i].write := w;
  u.pb[i].in_flight := false;
  u.pb[i].drain := d;
  u.pb[i].faulted := false;
  u.pb[i].context_gen := c;
  if y = PB_SIZE then
    u.pb[i].has_pred := false;
  else
    u.pb[i].has_pred := true;
    u.pb[i].pred := y;
  end;
end;

procedure allocate_walk(w: walk_t; kind: walk_kind_t; p: page_t; s: port_t);
begin
  undefine u.walk[w];
  u.walk[w].state := W_WIDE;
  u.walk[w].kind := kind;
  if kind = PAGE_WALK then
    u.walk[w].page := p;
  else
    u.walk[w].stream := s;
  end;
  -- a page walk of the sweep fills nothing, but takes merges until the sweep ends
  u.walk[w].sweep_walk := kind = PAGE_WALK & prev.inval.state = I_SWEEP;
  u.walk[w].stale := u.walk[w].sweep_walk;
  u.walk[w].pre_response := false;
  allocated_now[w] := true;
end;

function translated(p: page_t; g: gen_t; c: gen_t): result_t;
var r: result_t;
begin
  r.status := TRANSLATED;
  r.page := p;
  r.gen := g;
  r.context_gen := c;
  return r;
end;

function faulted(): result_t;
var r: result_t;
begin
  undefine r;
  r.status := FAULTED;
  return r;
end;


-- Walk ends, told in the first DONE cycle

procedure walk_ends(w: walk_t);
var h: write_t;
begin
  for i: pb_t do
    if u.pb[i].valid & (u.pb[i].state = WAIT_WALK | u.pb[i].state = WAIT_CONTEXT) &
       u.pb[i].walk = w then
      undefine u.pb[i].walk;
      if prev.walk[w].kind = CONTEXT_FETCH then
        u.pb[i].state := RELOOKUP;
        u.pb[i].context_gen := prev.walk[w].gen;
      elsif prev.walk[w].status = FAULTED then
        if write_page[u.pb[i].write] = prev.walk[w].page then
          u.pb[i].state := FAULT_HELD;
          u.pb[i].faulted := true;
        else
          u.pb[i].state := RELOOKUP;
        end;
      elsif write_page[u.pb[i].write] = prev.walk[w].page | FAULT = WAITER_TAKES_OTHER_PAGE then
        u.pb[i].state := READY;
        u.pb[i].result := translated(prev.walk[w].page, prev.walk[w].gen, u.pb[i].context_gen);
      else
        u.pb[i].state := RELOOKUP;
      end;
    end;
  end;

  if u.slot.state = S_WAIT_WALK & u.slot.walk = w then
    h := u.slot.list[0];
    u.slot.state := S_REPLAY;
    undefine u.slot.walk;
    if prev.walk[w].kind = PAGE_WALK & prev.walk[w].status = FAULTED &
       write_page[h] = prev.walk[w].page & !prev.walk[w].pre_response then
      if write_page[h] = u.slot.page then
        u.slot.force := FORCE_FAULTED;
      else
        u.slot.page := write_page[h];
        u.slot.state := S_WAIT_SEND;
      end;
    end;
  end;

  if prev.walk[w].kind = CONTEXT_FETCH & (!prev.walk[w].stale | FAULT = STALE_CONTEXT_FILLS) then
    u.context_cache[prev.walk[w].stream].valid := true;
    u.context_cache[prev.walk[w].stream].gen := prev.walk[w].gen;
  end;
end;

-- A filled entry that some lookup still needs
function hold_needed(w: walk_t): boolean;
begin
  for p: port_t do
    if prev.port[p].r.valid & prev.port[p].r.looked_up then
      if FAULT = DR2 & prev.port[p].r.before_fill then
        return true;
      end;
      if FAULT = R25 & write_page[prev.port[p].r.write] = prev.walk[w].page then
        return true;
      end;
    end;
    if prev.port[p].t.valid & prev.port[p].t.looked_up then
      if FAULT = DR2 & prev.port[p].t.before_fill then
        return true;
      end;
      if FAULT = R25 & write_page[prev.port[p].t.write] = prev.walk[w].page then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure walk_table(advance: boolean);
begin
  for w: walk_t do
    allocated_now[w] := false;
    switch prev.walk[w].state
    case W_WIDE:
      if advance then
        -- the entry is read here and the data is in flight from here on
        u.walk[w].state := W_NARROW;
        if prev.walk[w].kind = CONTEXT_FETCH then
          u.walk[w].gen := context_gen[prev.walk[w].stream];
        else
          if present[prev.walk[w].page] then
            u.walk[w].status := TRANSLATED;
            u.walk[w].gen := page_gen[prev.walk[w].page];
          else
            u.walk[w].status := FAULTED;
          end;
        end;
      end;
    case W_NARROW:
      -- From the cycle after the compare narrows, the narrowing may be told to the waiters of the other
      -- page, which look up again. The walk may end first, when its walk end takes them instead.
      if advance then
        u.walk[w].state := W_DONE;
      elsif prev.walk[w].kind = PAGE_WALK then
        for i: pb_t do
          if u.pb[i].valid & u.pb[i].state = WAIT_WALK & u.pb[i].walk = w &
             write_page[u.pb[i].write] != prev.walk[w].page then
            undefine u.pb[i].walk;
            u.pb[i].state := RELOOKUP;
          end;
        end;
        -- and a replay waiting on it in its descriptor entry is replayed
        if u.slot.state = S_WAIT_WALK & u.slot.walk = w & u.slot.count > 0 &
           write_page[u.slot.list[0]] != prev.walk[w].page then
          undefine u.slot.walk;
          u.slot.state := S_REPLAY;
        end;
      end;
    case W_DONE:
      walk_ends(w);
      if prev.walk[w].kind = PAGE_WALK & prev.walk[w].status = TRANSLATED &
         (!prev.walk[w].stale | FAULT = STALE_WALK_FILLS) then
        u.walk[w].state := W_FILL;
      else
        undefine u.walk[w];
        u.walk[w].state := W_FREE;
      end;
    case W_FILL:
      if FAULT = DR2 then
        -- seeded: remember the lookups that read the bank before the fill
        for p: port_t do
          if prev.port[p].r.valid & prev.port[p].r.looked_up then
            prev.port[p].r.before_fill := true;
            u.port[p].r.before_fill := true;
          end;
          if prev.port[p].t.valid & prev.port[p].t.looked_up then
            prev.port[p].t.before_fill := true;
            u.port[p].t.before_fill := true;
          end;
        end;
      end;

      -- the fill takes the bank in B in this cycle
      if !prev.walk[w].stale | FAULT = STALE_WALK_FILLS then
        u.iotlb[prev.walk[w].page].valid := true;
        u.iotlb[prev.walk[w].page].gen := prev.walk[w].gen;
      end;
      u.walk[w].state := W_HOLD1;
    case W_HOLD1:
      u.walk[w].state := W_HOLD2;
    case W_HOLD2, W_HELD:
      if hold_needed(w) then
        u.walk[w].state := W_HELD;
      else
        undefine u.walk[w];
        u.walk[w].state := W_FREE;
      end;
    end;
  end;
end;


-- Pending buffer releases, store moves and slot requests

procedure pending_buffer();
var done_release: array[port_t] of boolean;
    moved: boolean;
    oldest: pb_search_t;
    requester: pb_search_t;
begin
  for p: port_t do
    done_release[p] := false;
  end;
  moved := false;
  for i: pb_t do
    if prev.pb[i].valid & (!prev.pb[i].has_pred | FAULT = RELEASE_IGNORES_ORDER) then
      if prev.pb[i].state = READY & !done_release[port_of(prev.pb[i].write)] &
         credit_used[port_of(prev.pb[i].write)] < EGRESS_CREDITS then
        done_release[port_of(prev.pb[i].write)] := true;
        if FAULT != SHARED_CREDIT_UNCOUNTED then
          credit_used[port_of(prev.pb[i].write)] := credit_used[port_of(prev.pb[i].write)] + 1;
        end;
        push_egress(port_of(prev.pb[i].write), prev.pb[i].write, u.pb[i].result, u.pb[i].drain);
        clear_pb(i);
      elsif prev.pb[i].state = PARK & !prev.pb[i].has_pred & !prev.pb[i].in_flight & !moved then
        moved := true;
        assert slot_holds(port_of(prev.pb[i].write)) "parked entry without a slot";
        assert u.slot.count < STORE_SIZE "descriptor store overflow";
        u.slot.list[u.slot.count] := prev.pb[i].write;
        u.slot.count := u.slot.count + 1;
        if FAULT != PARK_KEEPS_ENTRY then
          clear_pb(i);
        end;
      end;
    end;
  end;

  -- one slot request for each cycle
  requester := PB_SIZE;
  for i: pb_t do
    if prev.pb[i].valid & prev.pb[i].faulted &
       (prev.pb[i].state = FAULT_HELD | (prev.pb[i].state = SLOT_WAIT & prev.slot.state = S_FREE)) &
       requester = PB_SIZE then
      requester := i;
    end;
  end;
  if requester != PB_SIZE then
    oldest := requester;
    for i: pb_t do
      if u.pb[i].valid & u.pb[i].faulted &
         port_of(u.pb[i].write) = port_of(u.pb[requester].write) &
         u.pb[i].write < u.pb[oldest].write then
        oldest := i;
      end;
    end;
    if prev.slot.state = S_FREE then
      undefine u.slot;
      u.slot.state := S_WAIT_SEND;
      u.slot.stream := port_of(u.pb[oldest].write);
      u.slot.page := write_page[u.pb[oldest].write];
      u.slot.force := FORCE_NONE;
      u.slot.failed := false;
      u.slot.count := 0;
    end;
    for i: pb_t do
      if u.pb[i].valid & port_of(u.pb[i].write) = port_of(u.pb[requester].write) then
        if prev.slot.state = S_FREE then
          park_entry(i, PARK);
        else
          park_entry(i, SLOT_WAIT);
        end;
      end;
    end;
  end;
end;

procedure fault_park(answer: software_t);
begin
  switch prev.slot.state
  case S_WAIT_SEND:
    if u.slot.state = S_WAIT_SEND then
      u.slot.state := S_WAIT_RESPONSE;
    end;
  case S_WAIT_RESPONSE:
    if answer = MAP_AND_SUCCEED then
      present[u.slot.page] := true;
      u.slot.state := S_REPLAY;
      for w: walk_t do
        if u.walk[w].state != W_FREE then
          u.walk[w].pre_response := true;
        end;
      end;
    elsif answer = FAIL then
      u.slot.failed := true;
      u.slot.force := FORCE_FAULTED;
      u.slot.state := S_REPLAY;
    end;
  case S_REPLAY:
    if u.slot.state = S_REPLAY & u.slot.count = 0 & !stream_in_pb(u.slot.stream) &
       !(exists p: port_t do
           (prev.port[p].b.valid & port_of(prev.port[p].b.write) = u.slot.stream) |
           (prev.port[p].r.valid & port_of(prev.port[p].r.write) = u.slot.stream) |
           (prev.port[p].t.valid & port_of(prev.port[p].t.write) = u.slot.stream)
         end) then
      undefine u.slot;
      u.slot.state := S_FREE;
      u.slot.count := 0;
    end;
  end;
end;


-- Stage T

-- Join a walk for a miss: merge, take a filled translation, or allocate
procedure join_walk(kind: walk_kind_t; p: page_t; s: port_t;
                    var w: walk_search_t; var filled: boolean; var stall: boolean);
begin
  filled := false;
  stall := false;
  if kind = CONTEXT_FETCH then
    w := find_context_fetch(s);
  else
    w := find_page_walk(p);
    if w = WALKS then
      w := find_filled(p);
      filled := w != WALKS & FAULT != DR3;
    end;
  end;
  if w = WALKS then
    w := free_walk();
    if w = WALKS then
      stall := true;
      return;
    end;
    allocate_walk(w, kind, p, s);
  end;
end;

function t_needs_pb(p: port_t): boolean;
var st: stage_entry_t;
begin
  st := prev.port[p].t;
  if st.kind != NEW_WRITE then
    return false;
  end;
  if slot_holds(p) | stream_slot_waits(p) | stream_in_pb(p) | !st.context_hit then
    return true;
  end;
  return !st.hit & find_filled(write_page[st.write]) = WALKS;
end;

procedure stage_t(p: port_t; var stall: boolean);
var st: stage_entry_t;
    w: walk_search_t;
    filled: boolean;
    i: pb_search_t;
    pg: page_t;
    g: gen_t;
    behind: boolean;
begin
  stall := false;
  st := prev.port[p].t;
  if !st.valid then
    return;
  end;
  pg := write_page[st.write];

  -- seeded: no reservation at entry to B, so T waits for room
  if FAULT = DR1 & t_needs_pb(p) &
     (pb_count(p) >= PB_PER_PORT | free_pb() = PB_SIZE |
      u.slot.count + pb_total() >= STORE_SIZE) then
    stall := true;
    return;
  end;

  switch st.kind
  case NEW_WRITE:
    behind := stream_in_pb(p);
    if slot_holds(p) | stream_slot_waits(p) then
      insert_pb(i, st.write, false, 0);
      if slot_holds(p) then
        park_entry(i, PARK);
      else
        park_entry(i, SLOT_WAIT);
      end;
      undefine u.pb[i].context_gen;
    elsif !st.context_hit then
      join_walk(CONTEXT_FETCH, pg, p, w, filled, stall);
      if stall then
        return;
      end;
      insert_pb(i, st.write, st.drain, 0);
      undefine u.pb[i].context_gen;
      u.pb[i].state := WAIT_CONTEXT;
      u.pb[i].walk := w;
    else
      if st.hit then
        g := st.gen;
      else
        join_walk(PAGE_WALK, pg, p, w, filled, stall);
        if stall then
          return;
        end;
        if filled then
          g := prev.walk[w].gen;
        end;
      end;
      if st.hit | filled then
        if behind then
          insert_pb(i, st.write, st.drain, st.context_gen);
          u.pb[i].state := READY;
          u.pb[i].result := translated(pg, g, st.context_gen);
        else
          push_egress(p, st.write, translated(pg, g, st.context_gen), st.drain);
        end;
      else
        insert_pb(i, st.write, st.drain, st.context_gen);
        u.pb[i].state := WAIT_WALK;
        u.pb[i].walk := w;
      end;
    end;

  case RELOOKUP_WRITE:
    i := st.entry;
    assert u.pb[i].valid & u.pb[i].in_flight "re-lookup of an entry that sent none";
    if u.pb[i].state != RELOOKUP then
      -- the stream was parked while the re-lookup was in flight
      u.pb[i].in_flight := false;
      return;
    end;
    if st.hit then
      g := st.gen;
    else
      join_walk(PAGE_WALK, pg, p, w, filled, stall);
      if stall then
        return;
      end;
      if filled then
        g := prev.walk[w].gen;
      end;
    end;
    u.pb[i].in_flight := false;
    if st.hit | filled then
      u.pb[i].state := READY;
      u.pb[i].result := translated(pg, g, u.pb[i].context_gen);
    else
      u.pb[i].state := WAIT_WALK;
      u.pb[i].walk := w;
    end;

  case REPLAY_WRITE:
    assert u.slot.state = S_REPLAY_BUSY & u.slot.list[0] = st.write "replay outcome without a replay";
    if u.slot.force = FORCE_FAULTED then
      push_egress(p, st.write, faulted(), st.drain);
      pop_store();
      if !u.slot.failed then
        u.slot.force := FORCE_NONE;
      end;
      u.slot.state := S_REPLAY;
    elsif !st.context_hit then
      join_walk(CONTEXT_FETCH, pg, p, w, filled, stall);
      if stall then
        return;
      end;
      u.slot.walk := w;
      u.slot.state := S_WAIT_WALK;
    else
      if st.hit then
        g := st.gen;
      else
        join_walk(PAGE_WALK, pg, p, w, filled, stall);
        if stall then
          return;
        end;
        if filled then
          g := prev.walk[w].gen;
        end;
      end;
      if st.hit | filled then
        push_egress(p, st.write, translated(pg, g, st.context_gen), st.drain);
        pop_store();
        u.slot.state := S_REPLAY;
      else
        u.slot.walk := w;
        u.slot.state := S_WAIT_WALK;
      end;
    end;
  end;

  clear_stage(u.port[p].t);
end;


-- Stages B and R, and entry to B

function bank_taken(): boolean;
begin
  if exists w: walk_t do prev.walk[w].state = W_FILL end then
    return true;
  end;
  if prev.inval.state != I_SWEEP then
    return false;
  end;
  -- a read step takes the bank, a write step only where a way matches
  switch prev.inval.step
  case 0, 2:
    return true;
  else
    return prev.inval.kind = INV_PAGE & prev.inval.step = 1 & prev.iotlb[0].valid;
  end;
end;

function needs_bank(st: stage_entry_t): boolean;
begin
  if !st.valid then
    return false;
  end;
  switch st.kind
  case RELOOKUP_WRITE:
    return true;
  case REPLAY_WRITE:
    return st.context_hit & prev.slot.force = FORCE_NONE;
  else
    return st.context_hit;
  end;
end;

procedure enter_b(p: port_t; st: stage_entry_t);
begin
  u.port[p].b := st;
  u.port[p].b.looked_up := false;
  u.port[p].b.before_fill := false;
  undefine u.port[p].b.hit;
  undefine u.port[p].b.gen;
end;

procedure pipeline(p: port_t; t_stall: boolean; bank_won: boolean);
var st: stage_entry_t;
    i: pb_search_t;
    w: write_t;
begin
  if t_stall then
    return;
  end;

  -- R to T
  u.port[p].t := prev.port[p].r;

  -- B to R, reading the bank
  clear_stage(u.port[p].r);
  if prev.port[p].b.valid then
    if needs_bank(prev.port[p].b) & !bank_won then
      return;
    end;
    u.port[p].r := prev.port[p].b;
    if needs_bank(prev.port[p].b) then
      w := prev.port[p].b.write;
      u.port[p].r.looked_up := true;
      u.port[p].r.hit := prev.iotlb[write_page[w]].valid;
      if prev.iotlb[write_page[w]].valid then
        u.port[p].r.gen := prev.iotlb[write_page[w]].gen;
      end;
    end;
    clear_stage(u.port[p].b);
  end;

  -- B taken by a re-lookup, then a replay, then a new write
  i := PB_SIZE;
  for j: pb_t do
    if u.pb[j].valid & port_of(u.pb[j].write) = p & u.pb[j].state = RELOOKUP &
       !u.pb[j].in_flight & i = PB_SIZE then
      i := j;
    end;
  end;
  undefine st;
  st.valid := true;
  st.drain := false;
  if i != PB_SIZE then
    st.kind := RELOOKUP_WRITE;
    st.write := u.pb[i].write;
    st.entry := i;
    st.context_hit := true;
    u.pb[i].in_flight := true;
    enter_b(p, st);
    return;
  end;

  if prev.slot.state = S_REPLAY & u.slot.state = S_REPLAY & prev.slot.count > 0 &
     prev.slot.stream = p & credit_used[p] < EGRESS_CREDITS then
    credit_used[p] := credit_used[p] + 1;
    st.kind := REPLAY_WRITE;
    st.write := prev.slot.list[0];
    st.context_hit := prev.context_cache[p].valid;
    if prev.context_cache[p].valid then
      st.context_gen := prev.context_cache[p].gen;
    end;
    u.slot.state := S_REPLAY_BUSY;
    enter_b(p, st);
    return;
  end;

  if !prev.port[p].ingress.valid | credit_used[p] >= EGRESS_CREDITS | slot_replayed(p) then
    return;
  end;
  if FAULT != DR1 &
     (pb_count(p) + new_writes_in_flight(p) >= PB_PER_PORT |
      u.slot.count + pb_total() + new_writes_in_flight(0) + new_writes_in_flight(1) >= STORE_SIZE) then
    return;
  end;
  credit_used[p] := credit_used[p] + 1;
  st.kind := NEW_WRITE;
  st.write := prev.port[p].ingress.write;
  st.context_hit := prev.context_cache[p].valid;
  if prev.context_cache[p].valid then
    st.context_gen := prev.context_cache[p].gen;
  end;
  enter_b(p, st);
  undefine u.port[p].ingress;
  u.port[p].ingress.valid := false;
end;


-- Invalidation

procedure invalidation(software: software_t);
begin
  switch prev.inval.state
  case I_IDLE:
    if software = MOVE_PAGE | software = MOVE_CONTEXT then
      invalidations_left := 0;
      u.inval.state := I_SWEEP;
      u.inval.step := 0;
      if software = MOVE_PAGE then
        page_gen[0] := page_gen[0] + 1;
        u.inval.kind := INV_PAGE;
        u.inval.page_gen := page_gen[0];
        undefine u.inval.context_gen;
      else
        context_gen[0] := context_gen[0] + 1;
        u.inval.kind := INV_CONTEXT;
        u.inval.context_gen := context_gen[0];
        undefine u.inval.page_gen;
        undefine u.context_cache[0];
        u.context_cache[0].valid := false;
      end;
      for w: walk_t do
        if u.walk[w].state != W_FREE then
          u.walk[w].stale := true;
          u.walk[w].sweep_walk := false;
        end;
      end;
    end;
  case I_SWEEP:
    if prev.inval.step = 1 & prev.inval.kind = INV_PAGE then
      undefine u.iotlb[0];
      u.iotlb[0].valid := false;
    end;
    if prev.inval.step < SWEEP_STEPS - 1 then
      u.inval.step := prev.inval.step + 1;
    else
      -- take the drain set at the end of the sweep
      undefine u.inval.step;
      u.inval.state := I_DRAIN;
      for p: port_t do
        if u.port[p].b.valid & u.port[p].b.kind != RELOOKUP_WRITE then
          u.port[p].b.drain := true;
        end;
        if u.port[p].r.valid & u.port[p].r.kind != RELOOKUP_WRITE then
          u.port[p].r.drain := true;
        end;
        if u.port[p].t.valid & u.port[p].t.kind != RELOOKUP_WRITE then
          u.port[p].t.drain := true;
        end;
        for e: egress_t do
          if e < u.port[p].egress_count then
            u.port[p].egress[e].drain := true;
          end;
        end;
      end;
      for i: pb_t do
        if u.pb[i].valid & u.pb[i].state != PARK & u.pb[i].state != SLOT_WAIT then
          u.pb[i].drain := true;
        end;
      end;

      -- walks of the sweep take no more merges
      for w: walk_t do
        if u.walk[w].state != W_FREE then
          u.walk[w].sweep_walk := false;
        end;
      end;
    end;
  case I_DRAIN:
  end;
end;

function drain_pending(): boolean;
begin
  return (exists p: port_t do
            (u.port[p].b.valid & u.port[p].b.drain) |
            (u.port[p].r.valid & u.port[p].r.drain) |
            (u.port[p].t.valid & u.port[p].t.drain) |
            (exists e: egress_t do e < u.port[p].egress_count & u.port[p].egress[e].drain end)
          end) |
         (exists i: pb_t do u.pb[i].valid & u.pb[i].drain end);
end;

procedure complete_invalidation();
begin
  if u.inval.state = I_DRAIN & !drain_pending() then
    if u.inval.kind = INV_PAGE then
      retired_page[0] := u.inval.page_gen;
    else
      retired_context[0] := u.inval.context_gen;
    end;
    undefine u.inval;
    u.inval.state := I_IDLE;
  end;
end;


-- Fabric

procedure fabric(p: port_t);
var w: write_t;
    r: result_t;
begin
  w := u.port[p].egress[0].write;
  r := u.port[p].egress[0].result;
  for v: write_t do
    if port_of(v) = p & v < w then
      assert write_left[v] "writes of one stream left out of order";
    end;
  end;
  if r.status = TRANSLATED then
    assert r.page = write_page[w] "write left with another page's translation";
    assert r.gen >= retired_page[write_page[w]]
      "write left with a translation removed by a completed invalidation";
    assert r.context_gen >= retired_context[p]
      "write left with a context removed by a completed invalidation";
  end;
  write_left[w] := true;
  for e: egress_t do
    if e + 1 < u.port[p].egress_count then
      u.port[p].egress[e] := u.port[p].egress[e + 1];
    end;
  end;
  u.port[p].egress_count := u.port[p].egress_count - 1;
  undefine u.port[p].egress[u.port[p].egress_count];
end;


-- Checks

function holders(w: write_t): 0..16;
var n: 0..16;
begin
  n := 0;
  for p: port_t do
    if u.port[p].ingress.valid & u.port[p].ingress.write = w then n := n + 1; end;
    if u.port[p].b.valid & u.port[p].b.kind = NEW_WRITE & u.port[p].b.write = w then n := n + 1; end;
    if u.port[p].r.valid & u.port[p].r.kind = NEW_WRITE & u.port[p].r.write = w then n := n + 1; end;
    if u.port[p].t.valid & u.port[p].t.kind = NEW_WRITE & u.port[p].t.write = w then n := n + 1; end;
    for e: egress_t do
      if e < u.port[p].egress_count & u.port[p].egress[e].write = w then n := n + 1; end;
    end;
  end;
  for i: pb_t do
    if u.pb[i].valid & u.pb[i].write = w then n := n + 1; end;
  end;
  for j: store_t do
    if j < u.slot.count & u.slot.list[j] = w then n := n + 1; end;
  end;
  return n;
end;

function unit_idle(): boolean;
begin
  return (forall p: port_t do
            !u.port[p].ingress.valid & !u.port[p].b.valid & !u.port[p].r.valid &
            !u.port[p].t.valid & u.port[p].egress_count = 0
          end) &
         (forall i: pb_t do !u.pb[i].valid end) &
         (forall w: walk_t do u.walk[w].state = W_FREE end) &
         u.slot.state = S_FREE & u.inval.state = I_IDLE;
end;

function all_left(): boolean;
begin
  return (forall p: port_t do arrived[p] = writes_total[p] end) & unit_idle();
end;


-- Start states: writes on warm caches, a cold context cache, a missing
-- page with its page request, and an invalidation racing the writes with
-- port 0 starting cold

ruleset start: 0..3 do
startstate "scenario"
  for w: write_t do
    write_left[w] := false;
  end;
  undefine write_page;
  undefine u;
  undefine prev;
  for p: port_t do
    arrived[p] := 0;
    u.port[p].ingress.valid := false;
    clear_stage(u.port[p].b);
    clear_stage(u.port[p].r);
    clear_stage(u.port[p].t);
    u.port[p].egress_count := 0;
    u.context_cache[p].valid := start != 1 & (start != 3 | p = 1);
    if u.context_cache[p].valid then
      u.context_cache[p].gen := 0;
    end;
    context_gen[p] := 0;
    retired_context[p] := 0;
  end;
  for i: pb_t do
    u.pb[i].valid := false;
  end;
  for w: walk_t do
    u.walk[w].state := W_FREE;
    allocated_now[w] := false;
  end;
  u.slot.state := S_FREE;
  u.slot.count := 0;
  for pg: page_t do
    u.iotlb[pg].valid := false;
    present[pg] := pg = 0 | start != 2;
    page_gen[pg] := 0;
    retired_page[pg] := 0;
  end;
  u.inval.state := I_IDLE;
  priority := 0;
  undefine credit_used;

  switch start
  case 0:
    writes_total[0] := 3;
    writes_total[1] := 2;
  else
    writes_total[0] := 2;
    writes_total[1] := 1;
  end;
  invalidations_left := start = 3 ? 1 : 0;
end;
end;


-- One clock cycle

ruleset arrive0: arrival_t; arrive1: arrival_t; ready0: boolean; ready1: boolean;
        advance: boolean; software: software_t do
rule "cycle"
  (arrive0 = 0 | (arrived[0] < writes_total[0] & !u.port[0].ingress.valid)) &
  (arrive1 = 0 | (arrived[1] < writes_total[1] & !u.port[1].ingress.valid)) &
  (!ready0 | u.port[0].egress_count > 0) &
  (!ready1 | u.port[1].egress_count > 0) &
  (software = NOTHING |
   ((software = MAP_AND_SUCCEED | software = FAIL) & u.slot.state = S_WAIT_RESPONSE) |
   ((software = MOVE_PAGE | software = MOVE_CONTEXT) & invalidations_left > 0 & u.inval.state = I_IDLE)) &
  (!advance | exists w: walk_t do u.walk[w].state = W_WIDE | u.walk[w].state = W_NARROW end) &
  !all_left()
==>
var stall: array[port_t] of boolean;
    bank_won: array[port_t] of boolean;
    a: arrival_t;
begin
  prev := u;
  for p: port_t do
    credit_used[p] := prev.port[p].egress_count + stages_in_flight(p);
  end;

  -- fabric handshakes, credits come back next cycle
  if ready0 then
    fabric(0);
  end;
  if ready1 then
    fabric(1);
  end;

  walk_table(advance);
  pending_buffer();
  fault_park(software);

  -- stage T, port 0 first so that it wins a same-cycle allocation
  for p: port_t do
    stage_t(p, stall[p]);
  end;

  -- bank arbitration in B, priority alternating each cycle
  for p: port_t do
    bank_won[p] := !bank_taken() & !stall[p];
  end;
  if bank_won[0] & bank_won[1] & needs_bank(prev.port[0].b) & needs_bank(prev.port[1].b) then
    bank_won[1 - priority] := false;
  end;
  for p: port_t do
    pipeline(p, stall[p], bank_won[p]);
  end;

  -- new writes into the ingress registers
  for p: port_t do
    a := p = 0 ? arrive0 : arrive1;
    if a != 0 then
      write_page[first_write(p) + arrived[p]] := a - 1;
      u.port[p].ingress.valid := true;
      u.port[p].ingress.write := first_write(p) + arrived[p];
      arrived[p] := arrived[p] + 1;
    end;
  end;

  invalidation(software);
  complete_invalidation();

  priority := 1 - priority;
  undefine prev;
  undefine credit_used;
  for w: walk_t do
    allocated_now[w] := false;
  end;
end;
end;

rule "all writes left"
  all_left()
==>
begin
end;


-- Checks

invariant "every write is held by exactly one place"
  forall w: write_t do
    holders(w) = ((w - first_write(port_of(w)) < arrived[port_of(w)] & !write_left[w]) ? 1 : 0)
  end;

invariant "pending buffer within the port's share"
  forall p: port_t do pb_count(p) <= PB_PER_PORT end;

invariant "pending buffer and store within the store size"
  u.slot.count + pb_total() <= STORE_SIZE;

invariant "a parked stream holds no active pending entry"
  forall i: pb_t do
    (u.pb[i].valid & slot_holds(port_of(u.pb[i].write))) -> u.pb[i].state = PARK
  end;

liveness "every write leaves"
  all_left();
