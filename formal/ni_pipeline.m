-- Amethyst-NI tile pipeline model, one rule firing per clock edge

const
  THREAD_COUNT    : 2;
  ENTRY_COUNT     : 4;
  INJECTION_DEPTH : 6;

  -- a request may need two queue slots (a store)
  STORE_FLITS     : 2;

  -- A thread is ready when, after the next state, this many entries and
  -- queue slots are free: the request captured at the edge, the next one
  -- and the reserve for a release grant.
  READY_ENTRIES   : 3;
  READY_SLOTS     : 2 * STORE_FLITS + 1;

  -- false removes the per-thread hold register
  HOLD_REGISTER   : true;

  -- The sync port sends an acquire only while this many entries and slots
  -- are free before the edge, one entry and two slots more while a ready bit
  -- is out: the acquire, a request of the main port and the grant reserve.
  ACQUIRE_ENTRIES : 3;
  ACQUIRE_SLOTS   : STORE_FLITS + 2;

  -- false leaves a waiting acquire out of the ready rule (release 1.5)
  ACQUIRE_COUNTED : true;

  -- An acquire may wait behind the two loads or stores taken before the
  -- ready bits count it.
  ACQUIRE_PASSES  : 2;

type
  thread_t   : 0..THREAD_COUNT-1;
  entry_t    : 0..ENTRY_COUNT-1;
  count_t    : 0..ENTRY_COUNT;
  depth_t    : 0..INJECTION_DEPTH;
  opcode_t   : enum { OP_LOAD, OP_STORE, OP_ACQUIRE, OP_RELEASE };
  kind_t     : enum { KIND_SINGLE, KIND_HEAD, KIND_TAIL };
  sync_t     : enum { SYNC_IDLE, SYNC_RELEASE, SYNC_ACQUIRE_PARKED, SYNC_ACQUIRE_SENT };
  response_t : enum { RESPONSE_RELEASE, RESPONSE_ACQUIRE, RESPONSE_LOAD };

  request_t : record
    valid  : boolean;
    thread : thread_t;
    opcode : opcode_t;
  end;

  -- rank is a load's place among its thread's loads not yet at the core
  entry_state_t : record
    valid      : boolean;
    thread     : thread_t;
    opcode     : opcode_t;
    sent       : boolean;
    answered   : boolean;
    data_valid : boolean;
    rank       : count_t;
  end;

  flit_t : record
    kind : kind_t;
    tag  : entry_t;
  end;

  thread_state_t : record
    ready               : boolean;
    hold                : request_t;
    sync                : sync_t;
    release_outstanding : boolean;
    loads               : count_t;
    stores              : count_t;
    load_order          : array[0..ENTRY_COUNT-1] of entry_t;
    load_count          : count_t;
    acquire_result      : boolean;
    release_completion  : boolean;
    expected_releases   : 0..2;
    expected_acquires   : 0..2;
    acquire_passed      : 0..ACQUIRE_PASSES+1;
  end;

  ejection_t : record
    valid : boolean;
    tag   : entry_t;
  end;

  tile_state_t : record
    input      : request_t;
    thread     : array[thread_t] of thread_state_t;
    entry      : array[entry_t] of entry_state_t;
    injection  : array[0..INJECTION_DEPTH-1] of flit_t;
    queued     : depth_t;
    ej_input   : ejection_t;
    ej_lookup  : ejection_t;
    response   : boolean;
  end;

var
  tile : tile_state_t;

-- table and queue

function free_entries(state : tile_state_t) : count_t;
var count : count_t;
begin
  count := 0;
  for e : entry_t do
    if !state.entry[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function queue_room(state : tile_state_t) : depth_t;
begin
  return INJECTION_DEPTH - state.queued;
end;

function flits_of(opcode : opcode_t) : 0..2;
begin
  switch opcode
  case OP_STORE:
    return STORE_FLITS;
  case OP_LOAD, OP_ACQUIRE, OP_RELEASE:
    return 1;
  end;
end;

-- The request path takes the lowest free entry and the sync port (a release
-- grant or an acquire) the highest, so both can allocate in one cycle.
function lowest_free(state : tile_state_t) : entry_t;
begin
  for e : entry_t do
    if !state.entry[e].valid then
      return e;
    end;
  end;
  error "no free entry";
end;

function highest_free(state : tile_state_t) : entry_t;
var found : entry_t;
begin
  undefine found;
  for e : entry_t do
    if !state.entry[e].valid then
      found := e;
    end;
  end;
  if isundefined(found) then
    error "no free entry";
  end;
  return found;
end;

procedure push_flit(var state : tile_state_t; kind : kind_t; e : entry_t);
begin
  if state.queued = INJECTION_DEPTH then
    error "injection queue overflow";
  end;
  state.injection[state.queued].kind := kind;
  state.injection[state.queued].tag := e;
  state.queued := state.queued + 1;
end;

procedure allocate(var state : tile_state_t; e : entry_t; t : thread_t; opcode : opcode_t);
begin
  undefine state.entry[e];
  state.entry[e].valid := true;
  state.entry[e].thread := t;
  state.entry[e].opcode := opcode;
  state.entry[e].sent := false;
  state.entry[e].answered := false;
  if opcode = OP_LOAD then
    state.entry[e].data_valid := false;
  end;
end;

procedure free_entry(var state : tile_state_t; e : entry_t);
begin
  undefine state.entry[e];
  state.entry[e].valid := false;
end;

-- issue a load or store into the table and the injection queue
procedure issue(var state : tile_state_t; t : thread_t; opcode : opcode_t);
var e : entry_t;
begin
  if free_entries(state) = 0 then
    error "request lost: no free entry";
  end;
  if queue_room(state) < flits_of(opcode) then
    error "request lost: no injection queue room";
  end;
  if state.thread[t].sync = SYNC_ACQUIRE_PARKED | state.thread[t].sync = SYNC_ACQUIRE_SENT then
    error "request sent before the thread's acquire completed";
  end;
  e := lowest_free(state);
  allocate(state, e, t, opcode);
  if opcode = OP_LOAD then
    state.entry[e].rank := state.thread[t].load_count;
    state.thread[t].load_order[state.thread[t].load_count] := e;
    state.thread[t].load_count := state.thread[t].load_count + 1;
    state.thread[t].loads := state.thread[t].loads + 1;
    push_flit(state, KIND_SINGLE, e);
  else
    state.thread[t].stores := state.thread[t].stores + 1;
    push_flit(state, KIND_HEAD, e);
    push_flit(state, KIND_TAIL, e);
  end;
end;

procedure park(var state : tile_state_t; t : thread_t; opcode : opcode_t);
begin
  if state.thread[t].sync != SYNC_IDLE then
    error "request lost: sync slot overwritten";
  end;
  if opcode = OP_RELEASE then
    state.thread[t].sync := SYNC_RELEASE;
  else
    state.thread[t].sync := SYNC_ACQUIRE_PARKED;
  end;
end;

function thread_done(state : tile_state_t; t : thread_t) : boolean;
begin
  for e : entry_t do
    if state.entry[e].valid & state.entry[e].thread = t then
      if state.entry[e].opcode = OP_STORE | state.entry[e].opcode = OP_RELEASE then
        return false;
      end;
      if state.entry[e].opcode = OP_LOAD & !state.entry[e].data_valid then
        return false;
      end;
    end;
  end;
  return true;
end;

-- ghost check of the counters
function counted(state : tile_state_t; t : thread_t; loads : boolean) : count_t;
var count : count_t;
begin
  count := 0;
  for e : entry_t do
    if state.entry[e].valid & state.entry[e].thread = t then
      if loads & state.entry[e].opcode = OP_LOAD & !state.entry[e].data_valid then
        count := count + 1;
      end;
      if !loads & (state.entry[e].opcode = OP_STORE | state.entry[e].opcode = OP_RELEASE) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- A held load or store whose thread is free again takes the issue slot, so
-- every ready bit falls until it has gone.
function replay_waiting(state : tile_state_t) : boolean;
begin
  return exists t : thread_t do
    state.thread[t].hold.valid & state.thread[t].sync = SYNC_IDLE
    & (state.thread[t].hold.opcode = OP_LOAD | state.thread[t].hold.opcode = OP_STORE)
  end;
end;

function any_ready(state : tile_state_t) : boolean;
begin
  return exists t : thread_t do state.thread[t].ready end;
end;

-- in its sync slot, with the thread's earlier releases acknowledged
function acquire_due(state : tile_state_t; t : thread_t) : boolean;
begin
  return state.thread[t].sync = SYNC_ACQUIRE_PARKED & !state.thread[t].release_outstanding;
end;

function any_acquire_due(state : tile_state_t) : boolean;
begin
  return exists t : thread_t do acquire_due(state, t) end;
end;

-- reset

startstate "reset"
  undefine tile;
  tile.input.valid := false;
  for t : thread_t do
    tile.thread[t].ready := false;
    tile.thread[t].hold.valid := false;
    tile.thread[t].sync := SYNC_IDLE;
    tile.thread[t].release_outstanding := false;
    tile.thread[t].loads := 0;
    tile.thread[t].stores := 0;
    tile.thread[t].load_count := 0;
    tile.thread[t].acquire_result := false;
    tile.thread[t].release_completion := false;
    tile.thread[t].expected_releases := 0;
    tile.thread[t].expected_acquires := 0;
    tile.thread[t].acquire_passed := 0;
  end;
  for e : entry_t do
    tile.entry[e].valid := false;
  end;
  tile.queued := 0;
  tile.ej_input.valid := false;
  tile.ej_lookup.valid := false;
  tile.response := false;
end;

-- One clock edge. The core may present a request of a ready thread, the
-- corner may take one injection flit, and one response may arrive for any
-- request that has left the tile. Every register is computed from the
-- values before the edge.
ruleset request_thread : 0..THREAD_COUNT; request_opcode : opcode_t;
        response_tag : 0..ENTRY_COUNT; link_free : boolean do
  rule "clock"
    (request_thread = THREAD_COUNT & request_opcode = OP_LOAD
     | request_thread < THREAD_COUNT & tile.thread[request_thread].ready)
    & (response_tag = ENTRY_COUNT
       | response_tag < ENTRY_COUNT & tile.entry[response_tag].valid
         & tile.entry[response_tag].sent & !tile.entry[response_tag].answered)
    & (!link_free | tile.queued > 0)
  ==>
  var next : tile_state_t;
      t : thread_t;
      e : entry_t;
      decremented : 0..THREAD_COUNT;
      granted : boolean;
      zero_after_decrement : boolean;
      request_path_used : boolean;
      acquire_sent : boolean;
      acquire_waiting : boolean;
      needed_entries : 0..ACQUIRE_ENTRIES+1;
      needed_slots : 0..ACQUIRE_SLOTS+STORE_FLITS;
      promised_entries : count_t;
      promised_slots : depth_t;
      delivered : boolean;
  begin
    next := tile;

    -- core response port, one per cycle, release completion first
    delivered := false;
    for u : thread_t do
      if !delivered & tile.thread[u].release_completion then
        assert tile.thread[u].expected_releases > 0 "release completion the core did not expect";
        next.thread[u].expected_releases := next.thread[u].expected_releases - 1;
        next.thread[u].release_completion := false;
        delivered := true;
      end;
    end;
    for u : thread_t do
      if !delivered & tile.thread[u].acquire_result then
        assert tile.thread[u].expected_acquires > 0 "acquire result the core did not expect";
        next.thread[u].expected_acquires := next.thread[u].expected_acquires - 1;
        next.thread[u].acquire_result := false;
        delivered := true;
      end;
    end;
    for u : thread_t do
      if !delivered & tile.thread[u].load_count > 0 then
        e := tile.thread[u].load_order[0];
        if tile.entry[e].data_valid then
          assert tile.entry[e].rank = 0 "loads returned out of issue order";
          for i : 0..ENTRY_COUNT-2 do
            if i + 1 < tile.thread[u].load_count then
              next.thread[u].load_order[i] := tile.thread[u].load_order[i + 1];
            end;
          end;
          next.thread[u].load_count := tile.thread[u].load_count - 1;
          undefine next.thread[u].load_order[next.thread[u].load_count];
          free_entry(next, e);
          for f : entry_t do
            if next.entry[f].valid & next.entry[f].thread = u & next.entry[f].opcode = OP_LOAD then
              next.entry[f].rank := next.entry[f].rank - 1;
            end;
          end;
          delivered := true;
        end;
      end;
    end;
    next.response := delivered;

    -- A release completion that is not sent at this edge would be
    -- overwritten by the next grant.
    for u : thread_t do
      assert !next.thread[u].release_completion "release completion lost";
    end;

    -- ejection: decrement, zero test and grant
    decremented := THREAD_COUNT;
    if tile.ej_lookup.valid then
      e := tile.ej_lookup.tag;
      if !tile.entry[e].valid | !tile.entry[e].answered then
        error "response for an entry that expects none";
      end;
      t := tile.entry[e].thread;
      switch tile.entry[e].opcode
      case OP_LOAD:
        next.entry[e].data_valid := true;
        next.thread[t].loads := next.thread[t].loads - 1;
      case OP_STORE:
        next.thread[t].stores := next.thread[t].stores - 1;
        free_entry(next, e);
      case OP_RELEASE:
        next.thread[t].stores := next.thread[t].stores - 1;
        next.thread[t].release_outstanding := false;
        free_entry(next, e);
      case OP_ACQUIRE:
        if tile.thread[t].sync != SYNC_ACQUIRE_SENT | tile.thread[t].acquire_result then
          error "acquire result the thread does not expect";
        end;
        next.thread[t].acquire_result := true;
        next.thread[t].sync := SYNC_IDLE;
        free_entry(next, e);
      end;
      decremented := t;
    end;

    -- at most one grant, the thread just decremented first
    zero_after_decrement := false;
    if decremented < THREAD_COUNT then
      zero_after_decrement := tile.thread[decremented].sync = SYNC_RELEASE
                              & next.thread[decremented].loads = 0
                              & next.thread[decremented].stores = 0;
    end;
    granted := false;
    for step : 0..THREAD_COUNT do
      if step = 0 then
        t := (decremented = THREAD_COUNT) ? 0 : decremented;
      else
        t := step - 1;
      end;
      if !granted & tile.thread[t].sync = SYNC_RELEASE
         & next.thread[t].loads = 0 & next.thread[t].stores = 0 then
        assert thread_done(next, t) "release granted before the thread's earlier loads and stores completed";
        if free_entries(next) = 0 then
          error "release grant found no free entry";
        end;
        e := highest_free(next);
        allocate(next, e, t, OP_RELEASE);
        next.thread[t].stores := next.thread[t].stores + 1;
        next.thread[t].release_outstanding := true;
        next.thread[t].release_completion := true;
        next.thread[t].sync := SYNC_IDLE;
        push_flit(next, KIND_SINGLE, e);
        granted := true;
      end;
    end;
    if zero_after_decrement then
      assert next.thread[decremented].release_completion "release not granted in the cycle of its last decrement";
    end;

    -- sync port acquire, only in a cycle without a grant
    if any_ready(tile) then
      needed_entries := ACQUIRE_ENTRIES + 1;
      needed_slots := ACQUIRE_SLOTS + STORE_FLITS;
    else
      needed_entries := ACQUIRE_ENTRIES;
      needed_slots := ACQUIRE_SLOTS;
    end;
    acquire_sent := false;
    if !granted & free_entries(tile) >= needed_entries & queue_room(tile) >= needed_slots then
      for u : thread_t do
        if !acquire_sent & acquire_due(tile, u) then
          e := highest_free(next);
          allocate(next, e, u, OP_ACQUIRE);
          push_flit(next, KIND_SINGLE, e);
          next.thread[u].sync := SYNC_ACQUIRE_SENT;
          acquire_sent := true;
        end;
      end;
    end;

    -- injection link, one flit per cycle while the corner has room
    if link_free then
      e := tile.injection[0].tag;
      if tile.injection[0].kind != KIND_HEAD then
        next.entry[e].sent := true;
      end;
      for i : 0..INJECTION_DEPTH-2 do
        next.injection[i] := next.injection[i + 1];
      end;
      undefine next.injection[INJECTION_DEPTH-1];
      next.queued := next.queued - 1;
    end;

    -- input register
    request_path_used := false;
    if tile.input.valid then
      t := tile.input.thread;
      if HOLD_REGISTER & (tile.thread[t].sync != SYNC_IDLE | tile.thread[t].hold.valid) then
        if tile.thread[t].hold.valid then
          error "request lost: hold register overwritten";
        end;
        next.thread[t].hold := tile.input;
      elsif tile.input.opcode = OP_LOAD | tile.input.opcode = OP_STORE then
        issue(next, t, tile.input.opcode);
        request_path_used := true;
      else
        park(next, t, tile.input.opcode);
      end;
    end;

    -- The hold register uses the request path only in a cycle that the input
    -- register leaves free, and only beyond what the ready bits have already
    -- promised.
    if any_ready(tile) then
      promised_entries := 1;
      promised_slots := STORE_FLITS;
    else
      promised_entries := 0;
      promised_slots := 0;
    end;
    for u : thread_t do
      if !request_path_used & tile.thread[u].hold.valid & next.thread[u].sync = SYNC_IDLE
         & tile.thread[u].sync = SYNC_IDLE then
        switch tile.thread[u].hold.opcode
        case OP_ACQUIRE, OP_RELEASE:
          park(next, u, tile.thread[u].hold.opcode);
          undefine next.thread[u].hold;
          next.thread[u].hold.valid := false;
        case OP_LOAD, OP_STORE:
          if free_entries(next) >= promised_entries + 2
             & queue_room(next) >= promised_slots + 1 + flits_of(tile.thread[u].hold.opcode) then
            issue(next, u, tile.thread[u].hold.opcode);
            undefine next.thread[u].hold;
            next.thread[u].hold.valid := false;
            request_path_used := true;
          end;
        end;
      end;
    end;

    -- ghost count of loads and stores issued past a waiting acquire
    for u : thread_t do
      if acquire_due(tile, u) & next.thread[u].sync = SYNC_ACQUIRE_PARKED then
        if request_path_used & tile.thread[u].acquire_passed <= ACQUIRE_PASSES then
          next.thread[u].acquire_passed := tile.thread[u].acquire_passed + 1;
        end;
      else
        next.thread[u].acquire_passed := 0;
      end;
    end;

    -- ejection path registers, the queue bypassed since nothing stalls it
    next.ej_lookup := tile.ej_input;
    if response_tag < ENTRY_COUNT then
      next.entry[response_tag].answered := true;
      next.ej_input.valid := true;
      next.ej_input.tag := response_tag;
    else
      undefine next.ej_input;
      next.ej_input.valid := false;
    end;

    -- capture the core request
    undefine next.input;
    next.input.valid := false;
    if request_thread < THREAD_COUNT then
      next.input.valid := true;
      next.input.thread := request_thread;
      next.input.opcode := request_opcode;
      switch request_opcode
      case OP_RELEASE:
        next.thread[request_thread].expected_releases := next.thread[request_thread].expected_releases + 1;
      case OP_ACQUIRE:
        next.thread[request_thread].expected_acquires := next.thread[request_thread].expected_acquires + 1;
      else
      end;
    end;

    -- registered ready, from the state after this edge without the request
    -- captured at it
    -- An acquire that was due before the edge and is still unsent holds one
    -- more entry and slot, one in all however many are due. One sent at the
    -- edge is already taken from the next state.
    acquire_waiting := ACQUIRE_COUNTED & any_acquire_due(tile) & !acquire_sent;
    for u : thread_t do
      next.thread[u].ready := next.thread[u].sync = SYNC_IDLE & !next.thread[u].hold.valid
                              & !replay_waiting(next)
                              & free_entries(next) >= READY_ENTRIES + (acquire_waiting ? 1 : 0)
                              & queue_room(next) >= READY_SLOTS + (acquire_waiting ? 1 : 0);
    end;

    tile := next;
  end;
end;

-- invariants

invariant "counters match the table"
  forall t : thread_t do
    tile.thread[t].loads = counted(tile, t, true) & tile.thread[t].stores = counted(tile, t, false)
  end;

invariant "one release outstanding per thread"
  forall t : thread_t do
    tile.thread[t].release_outstanding -> tile.thread[t].stores >= 1
  end;

invariant "a due acquire is passed by at most two loads or stores"
  forall t : thread_t do
    tile.thread[t].acquire_passed <= ACQUIRE_PASSES
  end;

-- progress

ruleset e : entry_t do
  liveness "tracking entry freed"
    !tile.entry[e].valid;
end;

ruleset t : thread_t do
  liveness "thread ready again"
    tile.thread[t].ready;

  liveness "core gets every response"
    tile.thread[t].expected_releases = 0 & tile.thread[t].expected_acquires = 0
    & tile.thread[t].load_count = 0;
end;

-- reached cases

cover "hold register in use"
  exists t : thread_t do tile.thread[t].hold.valid end;

cover "two releases back to back"
  exists t : thread_t do
    tile.thread[t].sync = SYNC_RELEASE & tile.thread[t].hold.valid & tile.thread[t].hold.opcode = OP_RELEASE
  end;

cover "release completion and load due together"
  exists t : thread_t do tile.thread[t].release_completion end
  & exists t : thread_t do
      tile.thread[t].load_count > 0 & tile.entry[tile.thread[t].load_order[0]].data_valid
    end;

cover "release completion and acquire result due together"
  exists t : thread_t do tile.thread[t].release_completion end
  & exists t : thread_t do tile.thread[t].acquire_result end;

cover "acquire result and load due together"
  exists t : thread_t do tile.thread[t].acquire_result end
  & exists t : thread_t do
      tile.thread[t].load_count > 0 & tile.entry[tile.thread[t].load_order[0]].data_valid
    end;

cover "load data back out of issue order"
  exists t : thread_t do
    tile.thread[t].load_count > 1 & !tile.entry[tile.thread[t].load_order[0]].data_valid
    & tile.entry[tile.thread[t].load_order[1]].data_valid
  end;

cover "both threads parked"
  forall t : thread_t do tile.thread[t].sync != SYNC_IDLE end;

cover "table full"
  free_entries(tile) = 0;

cover "load or store issued past a due acquire"
  exists t : thread_t do tile.thread[t].acquire_passed = ACQUIRE_PASSES end;
