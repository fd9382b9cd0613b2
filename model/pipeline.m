-- SIZES
const
  SETS: 2;
  WAYS: 2;
  KEYS: 2;                              -- key 0 in set 0, key 1 in set 1
  IDS: 2;
  PSNS: 4;                              -- PSN arithmetic is modulo 4
  HALF: 3;                              -- offsets from here up are below the window
  WINDOW: 2;                            -- bitmap width

-- TYPES
type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  id_t: 0..IDS-1;
  psn_t: 0..PSNS-1;
  bitmap_t: 0..3;
  advance_t: 0..WINDOW;
  gap_t: 1..4;                          -- cycles since the last issue, 4 meaning four or more

  way_state_t: enum { WAY_FREE, WAY_ACTIVE, WAY_CLOSING };

  slot_t: record
    state: way_state_t;
    key: key_t;
  end;

  tag_word_t: array [way_t] of slot_t;

  context_t: record
    id: id_t;
    base: psn_t;
    bitmap: bitmap_t;                   -- bit 0 is the base PSN and is clear between updates
  end;

  context_row_t: array [way_t] of context_t;

  kind_t: enum { KIND_KEY, KIND_LOCAL, KIND_FREE_WAY };

  request_t: record
    kind: kind_t;
    set: set_t;
    way: way_t;                         -- local request and free-way command
    key: key_t;                         -- key request
    id_valid: boolean;
    id: id_t;                           -- attached ID, local ID or free-way owner
    psn: psn_t;
    first: boolean;
    close: boolean;
  end;

  result_t: enum {
    ACCEPTED, DUPLICATE, OUT_OF_WINDOW, CREATED, NO_CONTEXT,
    NACK_RESOURCE, CLOSING, STALE, CLOSE_NOTICE, COMPLETION
  };

  response_t: record
    result: result_t;
    id: id_t;
    base: psn_t;
    advance: advance_t;
    freed: boolean;
    unused_id_valid: boolean;
  end;

  issue_stage_t: record
    valid: boolean;
    request: request_t;
  end;

  read_stage_t: record
    valid: boolean;
    request: request_t;
    tag: tag_word_t;
    context: context_row_t;
  end;

  update_stage_t: record
    valid: boolean;
    request: request_t;
    tag: tag_word_t;
    tag_write: boolean;
    way: way_t;
    context: context_t;
    context_write: boolean;
    response: response_t;
  end;

-- STATE
var
  tag_macro: array [set_t] of tag_word_t;
  context_macro: array [set_t] of context_row_t;

  since_issue: gap_t;
  issue_stage: issue_stage_t;           -- macro read under way
  stage_a: read_stage_t;                -- after the bypass, issue + 1
  stage_b: update_stage_t;              -- written at issue + 3

  reference_tag: array [set_t] of tag_word_t;
  reference_context: array [set_t] of context_row_t;

-- WINDOW UPDATE
procedure window_update(psn: psn_t; var context: context_t; var response: response_t);
var
  offset: psn_t;
  run: advance_t;
begin
  offset := (psn + PSNS - context.base) % PSNS;
  response.advance := 0;
  if offset >= HALF then
    response.result := DUPLICATE;
  elsif offset >= WINDOW then
    response.result := OUT_OF_WINDOW;
  elsif (context.bitmap >> offset) % 2 = 1 then
    response.result := DUPLICATE;
  else
    context.bitmap := context.bitmap + (1 << offset);
    run := 0;
    while run < WINDOW & (context.bitmap >> run) % 2 = 1 do
      run := run + 1;
    end;
    context.base := (context.base + run) % PSNS;
    context.bitmap := context.bitmap >> run;
    response.advance := run;
    response.result := ACCEPTED;
  end;
  response.id := context.id;
  response.base := context.base;
end;

-- LOOKUP AND UPDATE
-- Used by the pipeline on its stage A data and by the reference on its own tables.
procedure lookup(request: request_t; var tag: tag_word_t; var context: context_row_t;
                 var response: response_t; var tag_write: boolean;
                 var way: way_t; var context_write: boolean);
var
  active_found: boolean;
  active_way: way_t;
  closing_found: boolean;
  free_found: boolean;
  free_way: way_t;
begin
  tag_write := false;
  context_write := false;
  way := 0;
  response.result := NO_CONTEXT;
  response.id := 0;
  response.base := 0;
  response.advance := 0;
  response.freed := false;
  response.unused_id_valid := false;

  switch request.kind

  case KIND_KEY:
    active_found := false;
    active_way := 0;
    closing_found := false;
    free_found := false;
    free_way := 0;
    for w: way_t do
      if tag[w].state = WAY_FREE then
        if !free_found then
          free_found := true;
          free_way := w;
        end;
      elsif tag[w].key = request.key then
        if tag[w].state = WAY_ACTIVE then
          if active_found then
            error "two active ways hold one key";
          end;
          active_found := true;
          active_way := w;
        else
          closing_found := true;
        end;
      end;
    end;

    if active_found then
      way := active_way;
      if request.close then
        tag[way].state := WAY_CLOSING;
        tag_write := true;
        response.result := CLOSE_NOTICE;
        response.id := context[way].id;
        response.base := context[way].base;
      else
        window_update(request.psn, context[way], response);
        context_write := true;
      end;
    elsif request.first & !request.close then
      if request.id_valid & free_found then
        way := free_way;
        tag[way].state := WAY_ACTIVE;
        tag[way].key := request.key;
        tag_write := true;
        context[way].id := request.id;
        context[way].base := (request.psn + 1) % PSNS;
        context[way].bitmap := 0;
        context_write := true;
        response.result := CREATED;
        response.id := request.id;
        response.base := context[way].base;
        response.advance := 1;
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
    end;

  case KIND_LOCAL:
    way := request.way;
    response.result := STALE;
    response.id := request.id;
    if tag[way].state != WAY_FREE then
      if context[way].id = request.id then
        if tag[way].state = WAY_CLOSING then
          response.result := CLOSING;
          response.base := context[way].base;
        elsif request.close then
          tag[way].state := WAY_CLOSING;
          tag_write := true;
          response.result := CLOSE_NOTICE;
          response.base := context[way].base;
        else
          window_update(request.psn, context[way], response);
          context_write := true;
        end;
      end;
    end;

  case KIND_FREE_WAY:
    way := request.way;
    response.result := COMPLETION;
    response.id := request.id;
    if tag[way].state = WAY_CLOSING then
      if context[way].id = request.id then
        tag[way].state := WAY_FREE;
        tag[way].key := 0;
        tag_write := true;
        response.freed := true;
      end;
    end;

  end;
end;

-- ONE CLOCK EDGE
procedure edge(issue: boolean; request: request_t);
var
  next_issue: issue_stage_t;
  next_a: read_stage_t;
  next_b: update_stage_t;
  expected: response_t;
  expected_tag_write: boolean;
  expected_way: way_t;
  expected_context_write: boolean;
  bypass: boolean;
begin
  -- Issue rule
  if issue then
    assert since_issue = 2 | since_issue = 4 "issue at a forbidden gap";
    if stage_b.valid then
      if stage_b.tag_write | stage_b.context_write then
        error "read meets write on one macro";
      end;
    end;
  end;

  -- Macro read at issue
  undefine next_issue;
  next_issue.valid := false;
  if issue then
    next_issue.valid := true;
    next_issue.request := request;
  end;

  -- Stage A with the single bypass
  -- The read data is taken from the macros before this edge's write, which is
  -- the content at the read edge because no write may land on that edge.
  undefine next_a;
  next_a.valid := false;
  if issue_stage.valid then
    next_a.valid := true;
    next_a.request := issue_stage.request;
    next_a.tag := tag_macro[issue_stage.request.set];
    next_a.context := context_macro[issue_stage.request.set];
    bypass := false;
    if stage_b.valid then
      bypass := stage_b.request.set = issue_stage.request.set;
    end;
    if bypass then
      next_a.tag := stage_b.tag;
      if stage_b.context_write then
        next_a.context[stage_b.way] := stage_b.context;
      end;
    end;
  end;

  -- Stage B and the sequential reference
  undefine next_b;
  next_b.valid := false;
  if stage_a.valid then
    next_b.valid := true;
    next_b.request := stage_a.request;
    next_b.tag := stage_a.tag;
    lookup(stage_a.request, next_b.tag, stage_a.context, next_b.response,
           next_b.tag_write, next_b.way, next_b.context_write);
    next_b.context := stage_a.context[next_b.way];
    if !next_b.context_write then
      undefine next_b.context;
    end;

    lookup(stage_a.request, reference_tag[stage_a.request.set],
           reference_context[stage_a.request.set], expected,
           expected_tag_write, expected_way, expected_context_write);
    assert next_b.response = expected "lookup missed the effect of an earlier one";
    for w: way_t do
      if reference_tag[stage_a.request.set][w].state = WAY_FREE then
        undefine reference_context[stage_a.request.set][w];
      end;
    end;
  end;

  -- Write-back at issue + 3
  if stage_b.valid then
    if stage_b.tag_write then
      tag_macro[stage_b.request.set] := stage_b.tag;
      if stage_b.tag[stage_b.way].state = WAY_FREE then
        undefine context_macro[stage_b.request.set][stage_b.way];
      end;
    end;
    if stage_b.context_write then
      context_macro[stage_b.request.set][stage_b.way] := stage_b.context;
    end;
  end;

  issue_stage := next_issue;
  stage_a := next_a;
  stage_b := next_b;
  if issue then
    since_issue := 1;
  elsif since_issue < 4 then
    since_issue := since_issue + 1;
  end;
end;

-- REQUESTS
function key_set(key: key_t): set_t;
begin
  return key;
end;

function allowed(): boolean;
begin
  return since_issue = 2 | since_issue = 4;
end;

rule "no issue"
  true
==>
var
  request: request_t;
begin
  undefine request;
  edge(false, request);
end;

-- Set 1 only sees updates and one create, so that it stays small and still
-- places a lookup of another set between two of set 0.
-- mode 0 update, 1 first packet without an ID, 2 first packet with an ID, 3 close
ruleset key: key_t; mode: 0..3; id: id_t; psn: psn_t do
  rule "key request"
    allowed() & (mode = 2 | id = 0) & (mode != 3 | psn = 0)
    & (key = 0 | mode = 0 | (mode = 2 & id = 0))
  ==>
  var
    request: request_t;
  begin
    undefine request;
    request.kind := KIND_KEY;
    request.set := key_set(key);
    request.key := key;
    request.id_valid := mode = 2;
    if mode = 2 then
      request.id := id;
    end;
    request.first := mode = 1 | mode = 2;
    request.close := mode = 3;
    if mode != 3 then
      request.psn := psn;
    end;
    edge(true, request);
  end;
end;

-- Local updates carry one PSN, since key updates already cover every offset.
ruleset way: way_t; id: id_t do
  rule "local request"
    allowed()
  ==>
  var
    request: request_t;
  begin
    undefine request;
    request.kind := KIND_LOCAL;
    request.set := 0;
    request.way := way;
    request.id_valid := true;
    request.id := id;
    request.first := false;
    request.close := false;
    request.psn := 0;
    edge(true, request);
  end;
end;

ruleset way: way_t; id: id_t do
  rule "free-way command"
    allowed()
  ==>
  var
    request: request_t;
  begin
    undefine request;
    request.kind := KIND_FREE_WAY;
    request.set := 0;
    request.way := way;
    request.id_valid := true;
    request.id := id;
    request.first := false;
    request.close := false;
    edge(true, request);
  end;
end;

-- RESET
-- Context macros are not cleared, so their words start undefined.
startstate
begin
  for s: set_t do
    for w: way_t do
      tag_macro[s][w].state := WAY_FREE;
      tag_macro[s][w].key := 0;
    end;
  end;
  undefine context_macro;
  reference_tag := tag_macro;
  undefine reference_context;
  since_issue := 4;
  undefine issue_stage;
  issue_stage.valid := false;
  undefine stage_a;
  stage_a.valid := false;
  undefine stage_b;
  stage_b.valid := false;
end;

-- PROPERTIES
invariant "macros with the pending write equal the reference"
  forall s: set_t do
    forall w: way_t do
      (stage_b.valid & stage_b.tag_write & stage_b.request.set = s
        ? stage_b.tag[w] = reference_tag[s][w]
        : tag_macro[s][w] = reference_tag[s][w])
      &
      (reference_tag[s][w].state = WAY_FREE
        | (stage_b.valid & stage_b.context_write & stage_b.request.set = s & stage_b.way = w
            ? stage_b.context = reference_context[s][w]
            : context_macro[s][w] = reference_context[s][w]))
    end
  end;

invariant "one active way per key"
  forall s: set_t do
    forall v: way_t do
      forall w: way_t do
        v = w
        | tag_macro[s][v].state != WAY_ACTIVE
        | tag_macro[s][w].state != WAY_ACTIVE
        | tag_macro[s][v].key != tag_macro[s][w].key
      end
    end
  end;
