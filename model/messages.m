-- SIZES
const
  PORTS: 2;                             -- 0 receive on lane A, 1 transmit on lane B
  WAYS: 2;                              -- one set
  PEERS: 2;
  INDICES: 2;
  GENERATIONS: 4;
  CREDITS: 2;                           -- slice queue entries
  IDS_OUT: 2;                           -- IDs out of the bitmap and not yet in the map
  FREE_QUEUE_DEPTH: IDS_OUT;
  MAP_QUEUE_DEPTH: IDS_OUT + 1;         -- every such create and one clear
  RECLAIM_DEPTH: 2;

-- TYPES
type
  port_t: 0..PORTS-1;
  way_t: 0..WAYS-1;
  peer_t: scalarset(PEERS);
  index_t: scalarset(INDICES);
  generation_t: 0..GENERATIONS-1;
  credit_t: 0..CREDITS;
  free_count_t: 0..FREE_QUEUE_DEPTH;
  map_count_t: 0..MAP_QUEUE_DEPTH;
  reclaim_count_t: 0..RECLAIM_DEPTH;
  reclaim_slot_t: 1..RECLAIM_DEPTH;

  id_t: record
    generation: generation_t;
    index: index_t;
  end;

  way_state_t: enum { WAY_FREE, WAY_ACTIVE, WAY_CLOSING };

  way_entry_t: record
    state: way_state_t;
    peer: peer_t;
    id: id_t;
    announced: boolean;                 -- its CREATED response has reached the port
  end;

  kind_t: enum { KIND_KEY, KIND_LOCAL, KIND_FREE_WAY };

  request_t: record
    kind: kind_t;
    port: port_t;
    peer: peer_t;
    first: boolean;
    close: boolean;
    id_valid: boolean;
    id: id_t;                           -- attached ID, local ID or free-way owner
    way: way_t;                         -- from the reverse map, or the free-way target
    live: boolean;                      -- local ID named an announced context that is not yet freed
  end;

  result_t: enum {
    UPDATED, CREATED, NO_CONTEXT, NACK_RESOURCE, CLOSING, STALE, CLOSE_NOTICE
  };

  response_t: record
    completion: boolean;
    port: port_t;
    result: result_t;
    id: id_t;
    way: way_t;
    freed: boolean;
    unused_id_valid: boolean;
    unused_id: id_t;
    close: boolean;                     -- answers a close request
  end;

  map_entry_t: record
    valid: boolean;
    way: way_t;
    generation: generation_t;
  end;

  map_kind_t: enum { MAP_CREATE, MAP_CLEAR };

  map_operation_t: record
    kind: map_kind_t;
    index: index_t;
    generation: generation_t;
    way: way_t;
  end;

  reclaim_state_t: enum { RECLAIM_NOTICE, RECLAIM_CLEARING, RECLAIM_CLEARED, RECLAIM_SENT };

  reclaim_t: record
    valid: boolean;
    state: reclaim_state_t;
    id: id_t;
    way: way_t;
  end;

-- STATE
var
  -- ports and lanes
  lane: array [port_t] of record count: credit_t; entry: array [1..CREDITS] of request_t; end;
  credits: credit_t;
  closes: reclaim_count_t;              -- close requests in flight
  draining: boolean;                    -- ports have stopped sending

  -- slice
  ways: array [way_t] of way_entry_t;

  -- top
  reverse_map: array [index_t] of map_entry_t;
  map_queue: record count: map_count_t; entry: array [1..MAP_QUEUE_DEPTH] of map_operation_t; end;
  map_running: record valid: boolean; operation: map_operation_t; end;   -- read done, write pending
  bitmap: array [index_t] of boolean;
  free_queue: record count: free_count_t; entry: array [1..FREE_QUEUE_DEPTH] of id_t; end;
  ids_out: 0..IDS_OUT;
  reclaims: array [reclaim_slot_t] of reclaim_t;

-- FUNCTIONS
procedure push_lane(port: port_t; request: request_t);
begin
  assert lane[port].count < CREDITS "lane overflow";
  assert credits > 0 "request without a credit";
  credits := credits - 1;
  lane[port].count := lane[port].count + 1;
  lane[port].entry[lane[port].count] := request;
end;

procedure pop_lane(port: port_t);
begin
  for i := 1 to CREDITS - 1 do
    lane[port].entry[i] := lane[port].entry[i + 1];
  end;
  undefine lane[port].entry[CREDITS];
  lane[port].count := lane[port].count - 1;
end;

procedure push_map(operation: map_operation_t);
begin
  assert map_queue.count < MAP_QUEUE_DEPTH "map queue overflow";
  map_queue.count := map_queue.count + 1;
  map_queue.entry[map_queue.count] := operation;
end;

procedure return_id(id: id_t);
begin
  assert free_queue.count < FREE_QUEUE_DEPTH "unused ID finds the free-ID queue full";
  free_queue.count := free_queue.count + 1;
  free_queue.entry[free_queue.count] := id;
end;

procedure pop_free();
var
  i: 0..FREE_QUEUE_DEPTH;
begin
  i := 1;
  while i < FREE_QUEUE_DEPTH do
    free_queue.entry[i] := free_queue.entry[i + 1];
    i := i + 1;
  end;
  undefine free_queue.entry[FREE_QUEUE_DEPTH];
  free_queue.count := free_queue.count - 1;
end;

-- An ID is unbound while it is free, queued or attached to a request in
-- flight.
function unbound_ids(): boolean;
begin
  if free_queue.count > 0 then
    return true;
  end;
  for i: index_t do
    if bitmap[i] then
      return true;
    end;
  end;
  for p: port_t do
    for i := 1 to CREDITS do
      if i <= lane[p].count then
        if lane[p].entry[i].kind = KIND_KEY & lane[p].entry[i].id_valid then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function newest_generation(index: index_t): generation_t;
var
  generation: generation_t;
begin
  generation := reverse_map[index].generation;
  if map_running.valid then
    if map_running.operation.kind = MAP_CREATE & map_running.operation.index = index then
      generation := map_running.operation.generation;
    end;
  end;
  for i := 1 to MAP_QUEUE_DEPTH do
    if i <= map_queue.count then
      if map_queue.entry[i].kind = MAP_CREATE & map_queue.entry[i].index = index then
        generation := map_queue.entry[i].generation;
      end;
    end;
  end;
  return generation;
end;

-- Forwarding rule: the youngest queued or running create of the index wins
-- over the macro.
function map_way(index: index_t): way_t;
var
  way: way_t;
begin
  way := reverse_map[index].way;
  if map_running.valid then
    if map_running.operation.kind = MAP_CREATE & map_running.operation.index = index then
      way := map_running.operation.way;
    end;
  end;
  for i := 1 to MAP_QUEUE_DEPTH do
    if i <= map_queue.count then
      if map_queue.entry[i].kind = MAP_CREATE & map_queue.entry[i].index = index then
        way := map_queue.entry[i].way;
      end;
    end;
  end;
  return way;
end;

function id_live(id: id_t): boolean;
begin
  for w: way_t do
    if ways[w].state != WAY_FREE then
      if ways[w].announced & ways[w].id = id then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure forget_live(id: id_t);
begin
  for p: port_t do
    for i := 1 to CREDITS do
      if i <= lane[p].count then
        if lane[p].entry[i].kind = KIND_LOCAL & lane[p].entry[i].id = id then
          lane[p].entry[i].live := false;
        end;
      end;
    end;
  end;
end;

-- A close waits while the reclaim queue could not take a notice from every
-- close in flight.
function close_room(): boolean;
var
  used: 0..2 * RECLAIM_DEPTH;
begin
  used := closes;
  for r: reclaim_slot_t do
    if reclaims[r].valid then
      used := used + 1;
    end;
  end;
  return used < RECLAIM_DEPTH;
end;

-- TOP RESPONSE HANDLING
procedure top_response(response: response_t);
var
  operation: map_operation_t;
  found: boolean;
begin
  credits := credits + 1;

  if response.completion then
    found := false;
    for r: reclaim_slot_t do
      if reclaims[r].valid then
        if reclaims[r].state = RECLAIM_SENT & reclaims[r].way = response.way
           & reclaims[r].id = response.id then
          found := true;
          undefine reclaims[r];
          reclaims[r].valid := false;
        end;
      end;
    end;
    assert found "completion without a reclaim";
    if response.freed then
      assert !bitmap[response.id.index] "freed ID already free";
      bitmap[response.id.index] := true;
    end;
  elsif response.unused_id_valid then
    return_id(response.unused_id);
  end;

  if !response.completion & response.result = CREATED then
    operation.kind := MAP_CREATE;
    operation.index := response.id.index;
    operation.generation := response.id.generation;
    operation.way := response.way;
    push_map(operation);
    ways[response.way].announced := true;
  end;

  if !response.completion & response.close then
    closes := closes - 1;
  end;

  if !response.completion & response.result = CLOSE_NOTICE then
    found := false;
    for r: reclaim_slot_t do
      if reclaims[r].valid then
        assert reclaims[r].id.index != response.id.index "two reclaims of one ID";
      elsif !found then
        found := true;
        reclaims[r].valid := true;
        reclaims[r].state := RECLAIM_NOTICE;
        reclaims[r].id := response.id;
        reclaims[r].way := response.way;
      end;
    end;
    assert found "reclaim queue overflow";
  end;
end;

-- INGRESS
-- Key requests are first packets or closes, since a plain update by key
-- moves no message that a local update does not. A key request is sent as it
-- is accepted, which covers every order of the ports.
ruleset port: port_t; peer: peer_t; close: boolean do
  rule "send key request"
    !draining & credits > 0
    & (close | free_queue.count > 0 | !unbound_ids())
    & (!close | close_room())
  ==>
  var
    request: request_t;
  begin
    undefine request;
    request.kind := KIND_KEY;
    request.port := port;
    request.peer := peer;
    request.first := !close;
    request.close := close;
    request.id_valid := false;
    if !close & free_queue.count > 0 then
      request.id_valid := true;
      request.id := free_queue.entry[1];
      pop_free();
    end;
    if close then
      closes := closes + 1;
    end;
    push_lane(port, request);
  end;
end;

-- A port uses the newest generation of an index or the one before it, so
-- that it sends live, early and stale IDs.
ruleset port: port_t; index: index_t; older: boolean; close: boolean do
  rule "send local request"
    !draining & credits > 0 & (!close | close_room())
  ==>
  var
    request: request_t;
  begin
    undefine request;
    request.kind := KIND_LOCAL;
    request.port := port;
    request.close := close;
    request.first := false;
    request.id_valid := true;
    request.id.index := index;
    request.id.generation := newest_generation(index);
    if older then
      request.id.generation := (request.id.generation + GENERATIONS - 1) % GENERATIONS;
    end;
    request.way := map_way(index);
    request.live := id_live(request.id);
    if close then
      closes := closes + 1;
    end;
    push_lane(port, request);
  end;
end;

-- RECLAIM
-- One clear at a time is queued or running. The free-way command leaves only
-- once its clear is written, so that no index returns to the bitmap with a
-- clear pending. The refill relies on this when it reads the macro.
function clear_pending(): boolean;
begin
  if map_running.valid then
    if map_running.operation.kind = MAP_CLEAR then
      return true;
    end;
  end;
  for i := 1 to MAP_QUEUE_DEPTH do
    if i <= map_queue.count then
      if map_queue.entry[i].kind = MAP_CLEAR then
        return true;
      end;
    end;
  end;
  return false;
end;

ruleset r: reclaim_slot_t do
  rule "queue clear"
    reclaims[r].valid & !clear_pending()
  ==>
  var
    operation: map_operation_t;
  begin
    if reclaims[r].state = RECLAIM_NOTICE then
      operation.kind := MAP_CLEAR;
      operation.index := reclaims[r].id.index;
      operation.generation := reclaims[r].id.generation;
      undefine operation.way;
      push_map(operation);
      reclaims[r].state := RECLAIM_CLEARING;
    end;
  end;

  rule "send free-way command"
    reclaims[r].valid & credits > 0
  ==>
  var
    request: request_t;
  begin
    if reclaims[r].state = RECLAIM_CLEARED then
      undefine request;
      request.kind := KIND_FREE_WAY;
      request.way := reclaims[r].way;
      request.id_valid := true;
      request.id := reclaims[r].id;
      request.close := false;
      push_lane(1, request);
      reclaims[r].state := RECLAIM_SENT;
    end;
  end;
end;

-- SLICE
-- The top takes each response in the step of its lookup. One slice answers
-- in order and the lanes keep that order, so nothing comes between.
ruleset port: port_t do
  rule "slice lookup"
    lane[port].count > 0
  ==>
  var
    request: request_t;
    response: response_t;
    active_found: boolean;
    active_way: way_t;
    closing_found: boolean;
    free_found: boolean;
    free_way: way_t;
    way: way_t;
  begin
    request := lane[port].entry[1];
    pop_lane(port);
    undefine response;
    response.completion := false;
    response.freed := false;
    response.unused_id_valid := false;
    response.close := request.close;

    switch request.kind

    case KIND_KEY:
      response.port := request.port;
      active_found := false;
      active_way := 0;
      closing_found := false;
      free_found := false;
      free_way := 0;
      for w: way_t do
        if ways[w].state = WAY_FREE then
          if !free_found then
            free_found := true;
            free_way := w;
          end;
        elsif ways[w].peer = request.peer then
          if ways[w].state = WAY_ACTIVE then
            assert !active_found "two active ways hold one peer";
            active_found := true;
            active_way := w;
          else
            closing_found := true;
          end;
        end;
      end;

      if active_found then
        response.way := active_way;
        response.id := ways[active_way].id;
        if request.close then
          ways[active_way].state := WAY_CLOSING;
          response.result := CLOSE_NOTICE;
        else
          response.result := UPDATED;
        end;
      elsif request.first & !request.close then
        if request.id_valid & free_found then
          ways[free_way].state := WAY_ACTIVE;
          ways[free_way].peer := request.peer;
          ways[free_way].id := request.id;
          ways[free_way].announced := false;
          response.result := CREATED;
          response.way := free_way;
          response.id := request.id;
        else
          response.result := NACK_RESOURCE;
        end;
      elsif closing_found then
        response.result := CLOSING;
      else
        response.result := NO_CONTEXT;
      end;

      if request.id_valid & response.result != CREATED then
        response.unused_id_valid := true;
        response.unused_id := request.id;
      end;

    case KIND_LOCAL:
      response.port := request.port;
      way := request.way;
      response.way := way;
      response.id := request.id;
      response.result := STALE;
      if ways[way].state != WAY_FREE then
        if ways[way].id = request.id then
          if ways[way].state = WAY_CLOSING then
            response.result := CLOSING;
          elsif request.close then
            ways[way].state := WAY_CLOSING;
            response.result := CLOSE_NOTICE;
          else
            response.result := UPDATED;
          end;
        end;
      end;
      assert !request.live | response.result != STALE "live local ID answered STALE";

    case KIND_FREE_WAY:
      response.completion := true;
      way := request.way;
      response.way := way;
      response.id := request.id;
      if ways[way].state = WAY_CLOSING then
        if ways[way].id = request.id then
          forget_live(request.id);
          undefine ways[way];
          ways[way].state := WAY_FREE;
          response.freed := true;
        end;
      end;

    end;

    top_response(response);
  end;
end;

-- REVERSE MAP
-- An operation reads in one step and writes in a later one.
rule "map read"
  map_queue.count > 0 & !map_running.valid
==>
begin
  map_running.valid := true;
  map_running.operation := map_queue.entry[1];
  for i := 1 to MAP_QUEUE_DEPTH - 1 do
    map_queue.entry[i] := map_queue.entry[i + 1];
  end;
  undefine map_queue.entry[MAP_QUEUE_DEPTH];
  map_queue.count := map_queue.count - 1;
end;

rule "map write"
  map_running.valid
==>
var
  operation: map_operation_t;
begin
  operation := map_running.operation;
  undefine map_running;
  map_running.valid := false;

  switch operation.kind
  case MAP_CREATE:
    assert !reverse_map[operation.index].valid
           & reverse_map[operation.index].generation = operation.generation
      "create over a live entry or with an old generation";
    reverse_map[operation.index].valid := true;
    reverse_map[operation.index].way := operation.way;
    reverse_map[operation.index].generation := operation.generation;
    ids_out := ids_out - 1;
  case MAP_CLEAR:
    if reverse_map[operation.index].valid
       & reverse_map[operation.index].generation = operation.generation then
      reverse_map[operation.index].valid := false;
      reverse_map[operation.index].generation := (operation.generation + 1) % GENERATIONS;
    end;
    for r: reclaim_slot_t do
      if reclaims[r].valid then
        if reclaims[r].state = RECLAIM_CLEARING & reclaims[r].id.index = operation.index then
          reclaims[r].state := RECLAIM_CLEARED;
        end;
      end;
    end;
  end;
end;

-- FREE IDS
-- The generation is read from the macro while no map operation is queued.
ruleset index: index_t do
  rule "refill"
    bitmap[index] & map_queue.count = 0 & ids_out < IDS_OUT
  ==>
  var
    id: id_t;
  begin
    bitmap[index] := false;
    ids_out := ids_out + 1;
    id.index := index;
    id.generation := reverse_map[index].generation;
    assert free_queue.count < FREE_QUEUE_DEPTH "refill finds the free-ID queue full";
    free_queue.count := free_queue.count + 1;
    free_queue.entry[free_queue.count] := id;
  end;
end;

-- RESET
startstate
begin
  for p: port_t do
    undefine lane[p];
    lane[p].count := 0;
  end;
  credits := CREDITS;
  closes := 0;
  draining := false;
  for w: way_t do
    undefine ways[w];
    ways[w].state := WAY_FREE;
  end;
  for r: reclaim_slot_t do
    undefine reclaims[r];
    reclaims[r].valid := false;
  end;
  for i: index_t do
    reverse_map[i].valid := false;
    reverse_map[i].way := 0;
    reverse_map[i].generation := 1;
    bitmap[i] := true;
  end;
  undefine map_queue;
  map_queue.count := 0;
  undefine map_running;
  map_running.valid := false;
  undefine free_queue;
  free_queue.count := 0;
  ids_out := 0;
end;

-- OWNERSHIP
-- Every index is in exactly one place: free, queued, attached to a request
-- or held by a way.
function holders(index: index_t): 0..16;
var
  count: 0..16;
begin
  count := 0;
  if bitmap[index] then
    count := count + 1;
  end;
  for i := 1 to FREE_QUEUE_DEPTH do
    if i <= free_queue.count then
      if free_queue.entry[i].index = index then
        count := count + 1;
      end;
    end;
  end;
  for p: port_t do
    for i := 1 to CREDITS do
      if i <= lane[p].count then
        if lane[p].entry[i].kind = KIND_KEY & lane[p].entry[i].id_valid then
          if lane[p].entry[i].id.index = index then
            count := count + 1;
          end;
        end;
      end;
    end;
  end;
  for w: way_t do
    if ways[w].state != WAY_FREE then
      if ways[w].id.index = index then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "every ID in exactly one place"
  forall i: index_t do
    holders(i) = 1
  end;

invariant "no index in the bitmap with a map operation pending"
  forall i: index_t do
    !bitmap[i]
    | ((!map_running.valid | map_running.operation.index != i)
       & forall q: 1..MAP_QUEUE_DEPTH do
           q > map_queue.count | map_queue.entry[q].index != i
         end)
  end;

invariant "one active way per peer"
  forall v: way_t do
    forall w: way_t do
      v = w
      | ways[v].state != WAY_ACTIVE
      | ways[w].state != WAY_ACTIVE
      | ways[v].peer != ways[w].peer
    end
  end;

-- PROGRESS
-- The ports may stop at any point. From then on every rule makes progress,
-- so a state in which nothing is enabled and the drain rule is not is a
-- deadlock. The drain rule also demands that a first packet could be sent.
function drained(): boolean;
begin
  return lane[0].count = 0 & lane[1].count = 0
         & map_queue.count = 0 & !map_running.valid
         & (forall r: reclaim_slot_t do !reclaims[r].valid end)
         & (forall w: way_t do ways[w].state != WAY_CLOSING end)
         & (free_queue.count > 0 | !unbound_ids());
end;

rule "stop ports"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & drained()
==>
begin
end;
