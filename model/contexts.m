-- CONSTANTS
const
  TAGS: 2;                      -- packets in flight, one tag each
  CONTEXTS: 2;
  RESETS: 2;
  SLOTS: 2;                     -- late results in flight for one context
  RESET_DROPS_RESULTS: true;
  AGE_WAITING: false;
  TAG_CHECK: true;

-- TYPES
type
  tag_t: 0..TAGS-1;
  context_t: 0..CONTEXTS-1;
  slot_t: 0..SLOTS-1;
  context_state_t: enum { FREE, WAITING, FILLED };
  packet_state_t: enum { IDLE, LOOKING, HOLDING, PASSING };
  key_t: enum { GOOD, BROKEN, LENGTH_ERROR };
  grant_t: enum { ON_TIME, LATE, REFUSED };

  result_t: record
    owner: tag_t;               -- packet whose lookup computed it
    whole: boolean;             -- computed from the packet's own full key
    failed: boolean;            -- key-length error flag
  end;

  response_t: record
    miss: boolean;
    has_context: boolean;
    context: context_t;
    data: result_t;             -- hits only
  end;

  request_t: record
    pass: boolean;              -- SECOND_PASS, else LOOKUP
    judged: boolean;
    key: key_t;                 -- lookups
    context: context_t;         -- second passes
    response: response_t;
  end;

  packet_rec: record
    state: packet_state_t;
    context: context_t;         -- HOLDING and PASSING
  end;

  context_rec: record
    state: context_state_t;
    tag: tag_t;
    written: boolean;           -- bank written, state not yet filled
  end;

-- STATE
var
  packets: array [tag_t] of packet_rec;
  requests: array [tag_t] of request_t;
  results: array [context_t] of array [slot_t] of result_t;
  contexts: array [context_t] of context_rec;
  bank: array [context_t] of result_t;
  resets: 0..RESETS;

-- FUNCTIONS
function has_request(t: tag_t): boolean;
begin
  return !isundefined(requests[t].pass);
end;

function in_flight(c: context_t): boolean;
begin
  return !isundefined(results[c][0].owner);
end;

function free_context(): 0..CONTEXTS;
begin
  for c: context_t do
    if contexts[c].state = FREE then
      return c;
    end;
  end;
  return CONTEXTS;
end;

procedure release(c: context_t);
begin
  contexts[c].state := FREE;
  undefine contexts[c].tag;
  contexts[c].written := false;
  undefine bank[c];
end;

procedure miss(var r: response_t; with_context: boolean; c: context_t);
begin
  undefine r;
  r.miss := true;
  r.has_context := with_context;
  if with_context then
    r.context := c;
  end;
end;

procedure judge_pass(t: tag_t);
var
  c: context_t;
  same: boolean;
begin
  alias r: requests[t] do
  c := r.context;
  if contexts[c].state = FREE then
    same := false;
  else
    same := !TAG_CHECK | contexts[c].tag = t;
  end;

  -- Filled with the same tag returns the word and frees the context. A
  -- context that is written but not yet filled still reads as waiting.
  if contexts[c].state = FILLED & same then
    if bank[c].failed then
      miss(r.response, false, c);
    else
      undefine r.response;
      r.response.miss := false;
      r.response.has_context := false;
      r.response.data := bank[c];
    end;
    release(c);
  elsif contexts[c].state = WAITING & same then
    miss(r.response, true, c);
  else
    miss(r.response, false, c);
  end;
  r.judged := true;
  end;
end;

-- RESET ENDS
startstate "reset ends"
begin
  for t: tag_t do
    packets[t].state := IDLE;
    undefine packets[t].context;
    undefine requests[t];
  end;
  undefine results;
  for c: context_t do
    release(c);
  end;
  resets := 0;
end;

-- STAGE
ruleset t: tag_t; k: key_t do
  rule "lookup"
    packets[t].state = IDLE
  ==>
  begin
    undefine requests[t];
    requests[t].pass := false;
    requests[t].judged := false;
    requests[t].key := k;
    packets[t].state := LOOKING;
  end;
end;

ruleset t: tag_t do
  rule "second pass"
    packets[t].state = HOLDING
  ==>
  begin
    undefine requests[t];
    requests[t].pass := true;
    requests[t].judged := false;
    requests[t].context := packets[t].context;
    packets[t].state := PASSING;
  end;
end;

-- A hit ends the packet, and a new packet can take its tag.
ruleset t: tag_t do
  rule "response"
    has_request(t) & requests[t].judged
  ==>
  begin
    alias r: requests[t].response do
    if packets[t].state != LOOKING & packets[t].state != PASSING then
      error "response for a packet with no request";
    end;
    if !r.miss then
      if r.data.owner != t then
        error "result of another packet returned";
      end;
      if !r.data.whole | r.data.failed then
        error "result of a broken or failed key returned as valid";
      end;
      packets[t].state := IDLE;
      undefine packets[t].context;
    elsif r.has_context then
      packets[t].state := HOLDING;
      packets[t].context := r.context;
    else
      packets[t].state := IDLE;
      undefine packets[t].context;
    end;
    end;
    undefine requests[t];
  end;
end;

-- RESERVATION
ruleset t: tag_t; g: grant_t do
  rule "reserve"
    has_request(t) & !requests[t].pass & !requests[t].judged &
    (g != LATE | free_context() < CONTEXTS)
  ==>
  var
    c: context_t;
    placed: boolean;
  begin
    alias r: requests[t] do
    switch g
    case ON_TIME:
      if r.key = GOOD then
        undefine r.response;
        r.response.miss := false;
        r.response.has_context := false;
        r.response.data.owner := t;
        r.response.data.whole := true;
        r.response.data.failed := false;
      else
        miss(r.response, false, 0);
      end;
    case LATE:
      c := free_context();
      contexts[c].state := WAITING;
      contexts[c].tag := t;
      placed := false;
      for i: slot_t do
        if !placed & isundefined(results[c][i].owner) then
          results[c][i].owner := t;
          results[c][i].whole := r.key = GOOD;
          results[c][i].failed := r.key = LENGTH_ERROR;
          placed := true;
        end;
      end;
      assert placed "late result slots full";
      -- The stage hears of a broken key in time to answer without a context,
      -- a length error only when the result comes.
      miss(r.response, r.key != BROKEN, c);
    case REFUSED:
      miss(r.response, false, 0);
    end;
    r.judged := true;
    end;
  end;
end;

ruleset t: tag_t do
  rule "judge second pass"
    has_request(t) & requests[t].pass & !requests[t].judged
  ==>
  begin
    judge_pass(t);
  end;
end;

-- CONTEXT BANK
-- A late result for a context that is not waiting is dropped.
ruleset c: context_t; i: slot_t do
  rule "late result"
    !isundefined(results[c][i].owner)
  ==>
  begin
    if contexts[c].state = WAITING then
      bank[c] := results[c][i];
      contexts[c].written := true;
    end;
    for j: slot_t do
      if j >= i & j < SLOTS - 1 then
        results[c][j] := results[c][j + 1];
      end;
    end;
    undefine results[c][SLOTS - 1];
  end;
end;

ruleset c: context_t do
  rule "filled"
    contexts[c].written
  ==>
  begin
    contexts[c].state := FILLED;
    contexts[c].written := false;
  end;
end;

-- A waiting context can age out only once its result has been written,
-- because the age limit is far longer than the latest arrival.
ruleset c: context_t do
  rule "aged out"
    contexts[c].state = FILLED |
    (contexts[c].state = WAITING & (AGE_WAITING | (!in_flight(c) & !contexts[c].written)))
  ==>
  begin
    release(c);
  end;
end;

-- RESET
-- Requests in the complex get no response. The stage sends a full lookup for
-- a lost lookup, and for a lost second pass either that or the pass again.
ruleset again: boolean do
  rule "reset"
    resets < RESETS
  ==>
  begin
    for t: tag_t do
      if packets[t].state = LOOKING then
        packets[t].state := IDLE;
        undefine packets[t].context;
      elsif packets[t].state = PASSING then
        if again then
          packets[t].state := HOLDING;
        else
          packets[t].state := IDLE;
          undefine packets[t].context;
        end;
      end;
      undefine requests[t];
    end;
    if RESET_DROPS_RESULTS then
      undefine results;
    end;
    for c: context_t do
      release(c);
    end;
    resets := resets + 1;
  end;
end;

-- PROPERTIES
invariant "context bank holds its own packet's result"
  forall c: context_t do
    (contexts[c].state = FILLED | contexts[c].written) -> bank[c].owner = contexts[c].tag
  end;

invariant "packet with a request is waiting for it"
  forall t: tag_t do
    has_request(t) = (packets[t].state = LOOKING | packets[t].state = PASSING)
  end;

ruleset t: tag_t do
  liveness "packet settles"
    packets[t].state = IDLE;
end;

ruleset c: context_t do
  liveness "context comes free"
    contexts[c].state = FREE;
end;
