-- Amethyst-NI message model: two tiles, the corner, the synchronization handler and a remote home

const
  TILE_COUNT         : 2;
  ENTRY_COUNT        : 3;
  INJECTION_DEPTH    : 3;
  REQUEST_CREDITS    : 2;
  RESPONSE_CREDITS   : 1;
  CLASS_BUFFER_DEPTH : 1;
  QUEUE_MAX          : 3;

  -- design rules, true in the design
  KEEP_TURN_AT_HEAD  : true;
  TWO_CREDIT_HEAD    : true;
  OWNER_HAS_TILE     : true;
  RELEASE_WAITS      : true;
  HANDLER_ANSWERS_ALL: true;

type
  tile_t     : 0..TILE_COUNT-1;
  port_t     : 0..1;
  entry_t    : 0..ENTRY_COUNT-1;
  count_t    : 0..ENTRY_COUNT;
  depth_t    : 0..QUEUE_MAX;
  address_t  : enum { ADDRESS_A, ADDRESS_B, ADDRESS_LOCK };
  opcode_t   : enum { OP_LOAD, OP_STORE, OP_ACQUIRE, OP_RELEASE };
  kind_t     : enum { KIND_SINGLE, KIND_HEAD, KIND_TAIL };
  unit_t     : enum { UNIT_HOME, UNIT_SYNC };
  message_t  : enum { MSG_LOAD, MSG_STORE, MSG_ACQUIRE, MSG_RELEASE,
                      MSG_LOAD_DATA, MSG_STORE_ACK, MSG_ACQUIRE_RESULT, MSG_RELEASE_ACK };
  status_t   : enum { STATUS_OK, STATUS_FAIL, STATUS_ERROR };
  acquire_t  : enum { ACQUIRE_IDLE, ACQUIRE_PARKED, ACQUIRE_SENT };

  flit_t : record
    kind    : kind_t;
    unit    : unit_t;
    tile    : tile_t;
    tag     : entry_t;
    message : message_t;
    address : address_t;
    status  : status_t;
  end;

  queue_t : record
    count : depth_t;
    slot  : array[0..QUEUE_MAX-1] of flit_t;
  end;

  -- For a load, rank is its place among the thread's loads not yet
  -- returned to the core, and older counts the thread's earlier stores to
  -- the same address that the home has not yet applied. Both are checks only.
  entry_state_t : record
    valid   : boolean;
    opcode  : opcode_t;
    address : address_t;
    ready   : boolean;
    rank    : count_t;
    older   : count_t;
  end;

  tile_state_t : record
    entry               : array[entry_t] of entry_state_t;
    load_order          : array[entry_t] of entry_t;
    load_count          : count_t;
    loads               : count_t;
    stores              : count_t;
    release_parked      : boolean;
    release_address     : address_t;
    release_outstanding : boolean;
    acquire             : acquire_t;
    acquire_address     : address_t;
    injection           : queue_t;
  end;

  core_state_t : record
    holds           : boolean;
    unapplied       : array[address_t] of count_t;
    loads_in_flight : count_t;
  end;

  pending_tail_t : record
    waiting : boolean;
    tile    : tile_t;
    tag     : entry_t;
    address : address_t;
  end;

var
  tiles           : array[tile_t] of tile_state_t;
  cores           : array[tile_t] of core_state_t;

  -- corner
  port_map        : array[tile_t] of port_t;
  turn            : array[port_t] of tile_t;
  held_for_tail   : array[port_t] of boolean;
  held_tile       : array[port_t] of tile_t;
  overtakes       : array[tile_t] of 0..2;
  class_response  : array[port_t] of queue_t;

  -- router input buffers, as deep as the credits
  router_request  : array[port_t] of queue_t;
  router_response : array[port_t] of queue_t;

  -- remote home
  home_tail       : array[port_t] of pending_tail_t;

  -- synchronization handler
  lock_held       : boolean;
  lock_owner      : tile_t;
  handler_tail    : array[port_t] of pending_tail_t;

-- queues

procedure push(var queue : queue_t; flit : flit_t);
begin
  queue.slot[queue.count] := flit;
  queue.count := queue.count + 1;
end;

procedure pop(var queue : queue_t);
begin
  for i : 0..QUEUE_MAX-2 do
    if i + 1 < queue.count then
      queue.slot[i] := queue.slot[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.slot[queue.count];
end;

procedure clear_queue(var queue : queue_t);
begin
  undefine queue;
  queue.count := 0;
end;

-- flits

procedure request_flit(var flit : flit_t; kind : kind_t; unit : unit_t; t : tile_t;
                       e : entry_t; message : message_t; address : address_t);
begin
  undefine flit;
  flit.kind := kind;
  flit.unit := unit;
  flit.tile := t;
  flit.tag := e;
  flit.message := message;
  flit.address := address;
end;

procedure response_flit(var flit : flit_t; request : flit_t; message : message_t;
                        status : status_t);
begin
  undefine flit;
  flit.kind := KIND_SINGLE;
  flit.tile := request.tile;
  flit.tag := request.tag;
  flit.message := message;
  flit.status := status;
end;

-- The lock word and every acquire or release belong to this node, whose
-- ejection side hands every request to the synchronization handler.
function to_this_node(flit : flit_t) : boolean;
begin
  return flit.unit = UNIT_SYNC | flit.address = ADDRESS_LOCK;
end;

-- tracking table

function free_entries(t : tile_t) : count_t;
var count : count_t;
begin
  count := 0;
  for e : entry_t do
    if !tiles[t].entry[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function first_free(t : tile_t) : entry_t;
begin
  for e : entry_t do
    if !tiles[t].entry[e].valid then
      return e;
    end;
  end;
  error "no free tracking entry";
end;

function injection_room(t : tile_t) : depth_t;
begin
  return INJECTION_DEPTH - tiles[t].injection.count;
end;

function thread_ready(t : tile_t) : boolean;
begin
  return !tiles[t].release_parked & tiles[t].acquire = ACQUIRE_IDLE;
end;

procedure allocate(t : tile_t; e : entry_t; opcode : opcode_t; address : address_t);
begin
  undefine tiles[t].entry[e];
  tiles[t].entry[e].valid := true;
  tiles[t].entry[e].opcode := opcode;
  tiles[t].entry[e].address := address;
  tiles[t].entry[e].ready := false;
end;

procedure free_entry(t : tile_t; e : entry_t);
begin
  undefine tiles[t].entry[e];
  tiles[t].entry[e].valid := false;
end;

function outstanding(t : tile_t; opcode : opcode_t) : count_t;
var count : count_t;
begin
  count := 0;
  for e : entry_t do
    if tiles[t].entry[e].valid then
      if opcode = OP_LOAD & tiles[t].entry[e].opcode = OP_LOAD & !tiles[t].entry[e].ready then
        count := count + 1;
      end;
      if opcode = OP_STORE & (tiles[t].entry[e].opcode = OP_STORE | tiles[t].entry[e].opcode = OP_RELEASE) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function unapplied_stores(t : tile_t) : count_t;
var count : count_t;
begin
  count := 0;
  for a : address_t do
    count := count + cores[t].unapplied[a];
  end;
  return count;
end;

-- Both threads have thread number 0 in their own tile, so only the tile
-- tells the owners apart.
function owner_matches(t : tile_t) : boolean;
begin
  if OWNER_HAS_TILE then
    return lock_owner = t;
  else
    return true;
  end;
end;

-- The first thread issues every request. To keep the state count down
-- the second only stores to ADDRESS_A and takes and frees the lock.
-- An acquire of ADDRESS_A lies outside the lock region.
function may_issue(t : tile_t; opcode : opcode_t; a : address_t) : boolean;
begin
  switch opcode
  case OP_LOAD:
    return t = 0;
  case OP_STORE:
    return t = 0 | a = ADDRESS_A;
  case OP_ACQUIRE:
    return a = ADDRESS_LOCK | (t = 0 & a = ADDRESS_A);
  case OP_RELEASE:
    return a = ADDRESS_LOCK;
  end;
end;

-- corner arbitration

function request_room(p : port_t) : depth_t;
begin
  return REQUEST_CREDITS - router_request[p].count;
end;

function head_with_tail(t : tile_t; p : port_t) : boolean;
begin
  return port_map[t] = p & tiles[t].injection.count >= 2
       & tiles[t].injection.slot[0].kind = KIND_HEAD;
end;

function eligible(t : tile_t; p : port_t) : boolean;
begin
  if port_map[t] != p | tiles[t].injection.count = 0 then
    return false;
  end;
  if tiles[t].injection.slot[0].kind = KIND_SINGLE then
    return request_room(p) >= 1;
  end;
  if TWO_CREDIT_HEAD then
    return head_with_tail(t, p) & request_room(p) >= 2;
  else
    return head_with_tail(t, p) & request_room(p) >= 1;
  end;
end;

function keeps_turn(t : tile_t; p : port_t) : boolean;
begin
  return KEEP_TURN_AT_HEAD & head_with_tail(t, p);
end;

function next_tile(t : tile_t) : tile_t;
begin
  if t = TILE_COUNT - 1 then
    return 0;
  else
    return t + 1;
  end;
end;

-- reset, one start state per port map up to swapping the ports

ruleset second_port : port_t do
  startstate "reset"
    for t : tile_t do
      undefine tiles[t];
      for e : entry_t do
        tiles[t].entry[e].valid := false;
      end;
      tiles[t].load_count := 0;
      tiles[t].loads := 0;
      tiles[t].stores := 0;
      tiles[t].release_parked := false;
      tiles[t].release_outstanding := false;
      tiles[t].acquire := ACQUIRE_IDLE;
      clear_queue(tiles[t].injection);

      cores[t].holds := false;
      for a : address_t do
        cores[t].unapplied[a] := 0;
      end;
      cores[t].loads_in_flight := 0;

      overtakes[t] := 0;
    end;

    port_map[0] := 0;
    port_map[1] := second_port;

    for p : port_t do
      turn[p] := 0;
      held_for_tail[p] := false;
      undefine held_tile[p];
      clear_queue(class_response[p]);
      clear_queue(router_request[p]);
      clear_queue(router_response[p]);
      undefine home_tail[p];
      home_tail[p].waiting := false;
      undefine handler_tail[p];
      handler_tail[p].waiting := false;
    end;

    lock_held := false;
    undefine lock_owner;
  end;
end;

ruleset t : tile_t do

  -- core requests

  ruleset a : address_t do
    rule "core load"
      may_issue(t, OP_LOAD, a) & thread_ready(t) & free_entries(t) >= 2 & injection_room(t) >= 2
    ==>
    var e : entry_t;
        flit : flit_t;
    begin
      e := first_free(t);
      allocate(t, e, OP_LOAD, a);
      tiles[t].entry[e].rank := tiles[t].load_count;
      tiles[t].entry[e].older := cores[t].unapplied[a];
      cores[t].loads_in_flight := cores[t].loads_in_flight + 1;
      tiles[t].load_order[tiles[t].load_count] := e;
      tiles[t].load_count := tiles[t].load_count + 1;
      tiles[t].loads := tiles[t].loads + 1;
      request_flit(flit, KIND_SINGLE, UNIT_HOME, t, e, MSG_LOAD, a);
      push(tiles[t].injection, flit);
    end;

    rule "core store"
      may_issue(t, OP_STORE, a) & thread_ready(t) & free_entries(t) >= 2 & injection_room(t) >= 3
    ==>
    var e : entry_t;
        flit : flit_t;
    begin
      e := first_free(t);
      allocate(t, e, OP_STORE, a);
      undefine tiles[t].entry[e].address;
      tiles[t].stores := tiles[t].stores + 1;
      cores[t].unapplied[a] := cores[t].unapplied[a] + 1;
      request_flit(flit, KIND_HEAD, UNIT_HOME, t, e, MSG_STORE, a);
      push(tiles[t].injection, flit);
      flit.kind := KIND_TAIL;
      push(tiles[t].injection, flit);
    end;
  end;

  ruleset a : address_t do
    rule "core acquire"
      may_issue(t, OP_ACQUIRE, a) & thread_ready(t)
    ==>
    begin
      tiles[t].acquire := ACQUIRE_PARKED;
      tiles[t].acquire_address := a;
    end;

    rule "core release"
      may_issue(t, OP_RELEASE, a) & thread_ready(t)
    ==>
    begin
      tiles[t].release_parked := true;
      tiles[t].release_address := a;
      if a = ADDRESS_LOCK then
        cores[t].holds := false;
      end;
    end;
  end;

  -- sync slot

  rule "release grant"
    tiles[t].release_parked
    & (!RELEASE_WAITS | (tiles[t].loads = 0 & tiles[t].stores = 0))
  ==>
  var e : entry_t;
      flit : flit_t;
  begin
    assert unapplied_stores(t) = 0 "release granted before an earlier store was applied";
    assert cores[t].loads_in_flight = 0 "release granted before an earlier load completed";
    assert free_entries(t) >= 1 "no entry left for a release grant";
    assert injection_room(t) >= 1 "no queue slot left for a release grant";
    e := first_free(t);
    allocate(t, e, OP_RELEASE, tiles[t].release_address);
    undefine tiles[t].entry[e].address;
    tiles[t].stores := tiles[t].stores + 1;
    tiles[t].release_outstanding := true;
    request_flit(flit, KIND_SINGLE, UNIT_SYNC, t, e, MSG_RELEASE, tiles[t].release_address);
    push(tiles[t].injection, flit);
    tiles[t].release_parked := false;
    undefine tiles[t].release_address;
  end;

  rule "acquire send"
    tiles[t].acquire = ACQUIRE_PARKED & !tiles[t].release_outstanding
    & free_entries(t) >= 2 & injection_room(t) >= 2
  ==>
  var e : entry_t;
      flit : flit_t;
  begin
    e := first_free(t);
    allocate(t, e, OP_ACQUIRE, tiles[t].acquire_address);
    request_flit(flit, KIND_SINGLE, UNIT_SYNC, t, e, MSG_ACQUIRE, tiles[t].acquire_address);
    push(tiles[t].injection, flit);
    tiles[t].acquire := ACQUIRE_SENT;
  end;

  -- depacketizer

  ruleset p : port_t do
  rule "depacketize"
    class_response[p].count > 0 & class_response[p].slot[0].tile = t
  ==>
  var flit : flit_t;
      e : entry_t;
  begin
    flit := class_response[p].slot[0];
    e := flit.tag;
    if !tiles[t].entry[e].valid then
      error "response names no valid tracking entry";
    end;
    switch flit.message
    case MSG_LOAD_DATA:
      if tiles[t].entry[e].opcode != OP_LOAD | tiles[t].entry[e].ready then
        error "load data for an entry that expects none";
      end;
      tiles[t].entry[e].ready := true;
      undefine tiles[t].entry[e].older;
      tiles[t].loads := tiles[t].loads - 1;
      cores[t].loads_in_flight := cores[t].loads_in_flight - 1;
    case MSG_STORE_ACK:
      if tiles[t].entry[e].opcode != OP_STORE then
        error "store acknowledgment for an entry that is no store";
      end;
      tiles[t].stores := tiles[t].stores - 1;
      free_entry(t, e);
    case MSG_RELEASE_ACK:
      if tiles[t].entry[e].opcode != OP_RELEASE then
        error "release acknowledgment for an entry that is no release";
      end;
      tiles[t].stores := tiles[t].stores - 1;
      tiles[t].release_outstanding := false;
      free_entry(t, e);
    case MSG_ACQUIRE_RESULT:
      if tiles[t].entry[e].opcode != OP_ACQUIRE | tiles[t].acquire != ACQUIRE_SENT then
        error "acquire result for an entry that is no acquire";
      end;
      if flit.status = STATUS_OK then
        assert tiles[t].entry[e].address = ADDRESS_LOCK "acquire granted outside the lock region";
        cores[t].holds := true;
      end;
      tiles[t].acquire := ACQUIRE_IDLE;
      undefine tiles[t].acquire_address;
      free_entry(t, e);
    else
      error "request flit on the response path";
    end;
    pop(class_response[p]);
  end;
  end;

  -- in-order load return

  rule "load to core"
    tiles[t].load_count > 0 & tiles[t].entry[tiles[t].load_order[0]].ready
  ==>
  var e : entry_t;
  begin
    e := tiles[t].load_order[0];
    assert tiles[t].entry[e].rank = 0 "loads returned out of issue order";
    for i : 0..ENTRY_COUNT-2 do
      if i + 1 < tiles[t].load_count then
        tiles[t].load_order[i] := tiles[t].load_order[i + 1];
      end;
    end;
    tiles[t].load_count := tiles[t].load_count - 1;
    undefine tiles[t].load_order[tiles[t].load_count];
    free_entry(t, e);
    for f : entry_t do
      if tiles[t].entry[f].valid & tiles[t].entry[f].opcode = OP_LOAD then
        tiles[t].entry[f].rank := tiles[t].entry[f].rank - 1;
      end;
    end;
  end;

end;

ruleset p : port_t do

  -- corner request ports

  ruleset t : tile_t do
    rule "port request"
      !held_for_tail[p] & eligible(t, p)
      & (turn[p] = t | (!eligible(turn[p], p) & !keeps_turn(turn[p], p)))
    ==>
    var flit : flit_t;
    begin
      flit := tiles[t].injection.slot[0];
      for u : tile_t do
        if u != t & head_with_tail(u, p) & overtakes[u] < 2 then
          overtakes[u] := overtakes[u] + 1;
        end;
      end;
      overtakes[t] := 0;
      push(router_request[p], flit);
      pop(tiles[t].injection);
      if flit.kind = KIND_HEAD then
        held_for_tail[p] := true;
        held_tile[p] := t;
      else
        turn[p] := next_tile(t);
      end;
    end;
  end;

  rule "port store tail"
    held_for_tail[p] & request_room(p) >= 1
  ==>
  var t : tile_t;
  begin
    t := held_tile[p];
    assert tiles[t].injection.count > 0 & tiles[t].injection.slot[0].kind = KIND_TAIL
      "store tail missing behind its head";
    push(router_request[p], tiles[t].injection.slot[0]);
    pop(tiles[t].injection);
    held_for_tail[p] := false;
    undefine held_tile[p];
    turn[p] := next_tile(t);
  end;

  -- mesh

  rule "mesh response to this node"
    router_response[p].count > 0 & class_response[p].count < CLASS_BUFFER_DEPTH
  ==>
  begin
    push(class_response[p], router_response[p].slot[0]);
    pop(router_response[p]);
  end;

  -- remote home, whose response reaches the port of its request

  rule "home"
    router_request[p].count > 0 & !to_this_node(router_request[p].slot[0])
    & (router_request[p].slot[0].kind = KIND_HEAD | class_response[p].count < CLASS_BUFFER_DEPTH)
  ==>
  var flit : flit_t;
      response : flit_t;
      a : address_t;
  begin
    flit := router_request[p].slot[0];
    switch flit.kind
    case KIND_HEAD:
      if home_tail[p].waiting | flit.message != MSG_STORE then
        error "home got a store head it does not expect";
      end;
      home_tail[p].waiting := true;
      home_tail[p].tile := flit.tile;
      home_tail[p].tag := flit.tag;
      home_tail[p].address := flit.address;
    case KIND_TAIL:
      if !home_tail[p].waiting | home_tail[p].tile != flit.tile | home_tail[p].tag != flit.tag then
        error "home got a store tail without its head";
      end;
      a := home_tail[p].address;
      cores[flit.tile].unapplied[a] := cores[flit.tile].unapplied[a] - 1;
      for e : entry_t do
        if tiles[flit.tile].entry[e].valid & tiles[flit.tile].entry[e].opcode = OP_LOAD
           & !tiles[flit.tile].entry[e].ready & tiles[flit.tile].entry[e].address = a
           & tiles[flit.tile].entry[e].older > 0 then
          tiles[flit.tile].entry[e].older := tiles[flit.tile].entry[e].older - 1;
        end;
      end;
      response_flit(response, flit, MSG_STORE_ACK, STATUS_OK);
      push(class_response[p], response);
      undefine home_tail[p];
      home_tail[p].waiting := false;
    case KIND_SINGLE:
      if home_tail[p].waiting | flit.message != MSG_LOAD then
        error "home got a message it does not expect";
      end;
      assert tiles[flit.tile].entry[flit.tag].older = 0 "load overtook an earlier store of its thread";
      response_flit(response, flit, MSG_LOAD_DATA, STATUS_OK);
      push(class_response[p], response);
    end;
    pop(router_request[p]);
  end;

  -- synchronization handler, answering on the port of the request

  rule "handler"
    router_request[p].count > 0 & to_this_node(router_request[p].slot[0])
    & (router_request[p].slot[0].kind = KIND_HEAD | router_response[p].count < RESPONSE_CREDITS)
  ==>
  var flit : flit_t;
      response : flit_t;
      answer : boolean;
  begin
    flit := router_request[p].slot[0];
    undefine response;
    answer := flit.kind != KIND_HEAD;
    switch flit.kind
    case KIND_HEAD:
      if handler_tail[p].waiting | flit.message != MSG_STORE then
        error "handler got a store head it does not expect";
      end;
      handler_tail[p].waiting := true;
      handler_tail[p].tile := flit.tile;
      handler_tail[p].tag := flit.tag;
      handler_tail[p].address := flit.address;
    case KIND_TAIL:
      if !handler_tail[p].waiting | handler_tail[p].tile != flit.tile | handler_tail[p].tag != flit.tag then
        error "handler got a store tail without its head";
      end;
      cores[flit.tile].unapplied[ADDRESS_LOCK] := cores[flit.tile].unapplied[ADDRESS_LOCK] - 1;
      response_flit(response, flit, MSG_STORE_ACK, STATUS_ERROR);
      answer := HANDLER_ANSWERS_ALL;
      undefine handler_tail[p];
      handler_tail[p].waiting := false;
    case KIND_SINGLE:
      if handler_tail[p].waiting then
        error "handler got a request between a store head and its tail";
      end;
      switch flit.message
      case MSG_LOAD:
        response_flit(response, flit, MSG_LOAD_DATA, STATUS_ERROR);
        answer := HANDLER_ANSWERS_ALL;
      case MSG_ACQUIRE:
        if flit.address != ADDRESS_LOCK then
          response_flit(response, flit, MSG_ACQUIRE_RESULT, STATUS_ERROR);
        elsif lock_held & owner_matches(flit.tile) then
          response_flit(response, flit, MSG_ACQUIRE_RESULT, STATUS_ERROR);
        elsif lock_held then
          response_flit(response, flit, MSG_ACQUIRE_RESULT, STATUS_FAIL);
        else
          lock_held := true;
          lock_owner := flit.tile;
          response_flit(response, flit, MSG_ACQUIRE_RESULT, STATUS_OK);
        end;
      case MSG_RELEASE:
        if flit.address = ADDRESS_LOCK & lock_held & owner_matches(flit.tile) then
          lock_held := false;
          undefine lock_owner;
          response_flit(response, flit, MSG_RELEASE_ACK, STATUS_OK);
        else
          response_flit(response, flit, MSG_RELEASE_ACK, STATUS_ERROR);
        end;
      else
        error "handler got a message it does not expect";
      end;
    end;
    if answer then
      push(router_response[p], response);
    end;
    pop(router_request[p]);
  end;

end;

-- ownership

invariant "one lock owner"
  !(cores[0].holds & cores[1].holds);

invariant "a thread that holds the lock owns it"
  forall t : tile_t do
    cores[t].holds -> (lock_held & lock_owner = t)
  end;

-- counters

invariant "counters match the table"
  forall t : tile_t do
    tiles[t].loads = outstanding(t, OP_LOAD) & tiles[t].stores = outstanding(t, OP_STORE)
  end;

-- request ports

invariant "a store tail never waits for a credit"
  forall p : port_t do
    held_for_tail[p] -> request_room(p) >= 1
  end;

invariant "a store head is passed at most once"
  forall t : tile_t do
    overtakes[t] <= 1
  end;

-- progress

-- From every state the system can drain, so every tracking entry is
-- answered and every thread becomes ready again.
liveness "every request answered"
  forall t : tile_t do
    thread_ready(t) & free_entries(t) = ENTRY_COUNT
  end;

-- reached cases

cover "store head keeps the turn without two credits"
  exists p : port_t do
    exists t : tile_t do
      turn[p] = t & head_with_tail(t, p) & request_room(p) < 2
      & exists u : tile_t do u != t & port_map[u] = p & tiles[u].injection.count > 0 end
    end
  end;

cover "acquire of a held lock fails"
  exists p : port_t do
    class_response[p].count > 0 & class_response[p].slot[0].message = MSG_ACQUIRE_RESULT
    & class_response[p].slot[0].status = STATUS_FAIL
  end;

cover "release by a thread that does not own the lock"
  exists p : port_t do
    router_request[p].count > 0 & router_request[p].slot[0].message = MSG_RELEASE
    & router_request[p].slot[0].address = ADDRESS_LOCK
    & !(lock_held & lock_owner = router_request[p].slot[0].tile)
  end;

cover "handler between a store head and its tail"
  exists p : port_t do handler_tail[p].waiting end;

cover "load data back out of issue order"
  exists t : tile_t do
    tiles[t].load_count > 1 & !tiles[t].entry[tiles[t].load_order[0]].ready
    & tiles[t].entry[tiles[t].load_order[1]].ready
  end;
