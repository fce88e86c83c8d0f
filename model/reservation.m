-- CONSTANTS
const
  PORTS: 2;
  ENGINES: 2;
  DEPTH: 3;                 -- tile queue entries
  HORIZON: 32;              -- arrival mask covers g to g + 31
  OLD_ROOM_RULE: false;
  FILL_BROKEN: true;
  BROKEN_KEYS: true;
  PARK_CHECK: false;        -- carry issue + 14 with on-time keys

-- TYPES
type
  port_t: 0..PORTS-1;
  engine_t: 0..ENGINES-1;
  delay_t: 0..3;
  offset_t: 0..HORIZON+8;
  bits_t: 0..4294967295;
  input_t: enum { IDLE, ONE_BEAT, TWO_BEAT, CONTINUE };

  beat_t: record
    first: boolean;
    last: boolean;
    delay: delay_t;         -- first beats only
    stage: port_t;          -- first beats only
    write_by: offset_t;     -- issue + 14, on-time first beats only
  end;

  engine_rec: record
    starts: bits_t;                     -- granted beats not yet in the lanes
    path: array [0..2] of beat_t;       -- band register, tile pins, tile input register
    queue: array [0..DEPTH-1] of beat_t;
    count: 0..DEPTH;
    second_cycle: boolean;              -- lanes in the second cycle of the head beat
    waited: delay_t;
    want_second: boolean;               -- next lane beat must be a second beat
  end;

  port_rec: record
    open_key: boolean;      -- last beat was a LOOKUP with last low
    granted: boolean;
    engine: engine_t;
  end;

-- STATE
-- One step is one core cycle, the reservation cycle g of the lookups issued
-- in the cycle before. Cycle numbers in the state are offsets from the cycle
-- of the step, and bit i of a schedule or mask stands for offset i.
var
  engines: array [engine_t] of engine_rec;
  ports: array [port_t] of port_rec;
  mask: array [port_t] of bits_t;

-- BIT VECTORS
function bit(v: bits_t; i: offset_t): boolean;
begin
  return ((v >> i) & 1) = 1;
end;

function with_bit(v: bits_t; i: offset_t): bits_t;
begin
  if bit(v, i) then
    return v;
  end;
  return v + (1 << i);
end;

-- RESERVATION TABLES
-- The next free lane cycle follows from the last granted beat. The figures
-- are taken once a cycle, because an engine granted in the cycle is not
-- offered again in it.
procedure survey(e: engine_t; var next_free: offset_t; var room_one: boolean; var room_two: boolean);
var
  near: 0..HORIZON;
  far: 0..HORIZON;
  pending: 0..HORIZON;
  rest: bits_t;
  j: offset_t;
begin
  next_free := 4;
  near := 0;
  far := 0;
  pending := 0;
  rest := engines[e].starts;
  j := 0;
  while rest != 0 do
    if rest % 2 = 1 then
      pending := pending + 1;
      if j >= 3 then
        near := near + 1;
      end;
      if j >= 4 then
        far := far + 1;
      end;
      if j + 2 > next_free then
        next_free := j + 2;
      end;
    end;
    rest := rest / 2;
    j := j + 1;
  end;

  if OLD_ROOM_RULE then
    room_one := pending <= 3;
    room_two := pending <= 3;
  else
    room_one := near <= 2;
    room_two := far <= 1;
  end;
end;

procedure enter_path(e: engine_t; b: beat_t);
begin
  if !isundefined(engines[e].path[0].first) then
    error "two beats at one engine's crossbar input in one cycle";
  end;
  engines[e].path[0] := b;
end;

-- TILE
procedure run_tile(e: engine_t);
var
  head: beat_t;
  beats: 1..2;
  arrival: offset_t;
  started: boolean;
begin
  alias eng: engines[e] do

  -- lanes
  started := false;
  if eng.second_cycle then
    eng.want_second := eng.queue[0].first & !eng.queue[0].last;
    for i: 0..DEPTH-2 do
      eng.queue[i] := eng.queue[i + 1];
    end;
    undefine eng.queue[DEPTH-1];
    eng.count := eng.count - 1;
    eng.second_cycle := false;
  elsif eng.count > 0 then
    head := eng.queue[0];
    if eng.want_second then
      if head.first then
        error "tile: first beat of a new key where a second beat was due";
      end;
      eng.want_second := false;
      eng.second_cycle := true;
      started := true;
    elsif !head.first then
      error "tile: second beat with no first beat";
    elsif eng.waited < head.delay then
      eng.waited := eng.waited + 1;
    else
      if head.last then
        beats := 1;
      else
        beats := 2;
      end;
      arrival := 2 * beats + 4;
      if !bit(mask[head.stage], arrival) then
        error "two results for one stage in one cycle";
      end;
      mask[head.stage] := mask[head.stage] - (1 << arrival);
      if !isundefined(head.write_by) then
        if arrival + 1 > head.write_by then
          error "on-time result parked less than one cycle before its slot is read";
        end;
      end;
      undefine eng.queue[0].delay;
      undefine eng.queue[0].stage;
      undefine eng.queue[0].write_by;
      eng.waited := 0;
      eng.second_cycle := true;
      started := true;
    end;
  elsif eng.want_second then
    error "tile: second beat missing";
  end;

  -- The tile's own start must be the one in the schedule, which makes the
  -- arrival the predicted one as well.
  if started != bit(eng.starts, 0) then
    error "beat starts outside its scheduled cycle";
  end;

  -- queue write at the end of the cycle
  if !isundefined(eng.path[2].first) then
    if eng.count = DEPTH then
      error "tile queue overflow";
    end;
    eng.queue[eng.count] := eng.path[2];
    eng.count := eng.count + 1;
  end;
  eng.path[2] := eng.path[1];
  eng.path[1] := eng.path[0];
  undefine eng.path[0];

  end;
end;

-- RESET
startstate "reset ends"
begin
  for e: engine_t do
    engines[e].starts := 0;
    undefine engines[e].path;
    undefine engines[e].queue;
    engines[e].count := 0;
    engines[e].second_cycle := false;
    engines[e].waited := 0;
    engines[e].want_second := false;
  end;
  for p: port_t do
    ports[p].open_key := false;
    ports[p].granted := false;
    undefine ports[p].engine;
    mask[p] := 0;
  end;
end;

-- CYCLE
-- Either port may go first, which covers the rotating order.
-- A late lookup refused for want of a context leaves every table as an idle
-- cycle does, so every late lookup is granted here and the idle input stands
-- for the refusal.
ruleset in0: input_t; in1: input_t; head_port: port_t do
  rule "cycle"
    (in0 != CONTINUE | ports[0].open_key) & (in1 != CONTINUE | ports[1].open_key) &
    (BROKEN_KEYS | ((in0 = CONTINUE) = ports[0].open_key & (in1 = CONTINUE) = ports[1].open_key)) &
    (head_port = 0 | ((in0 = ONE_BEAT | in0 = TWO_BEAT) & (in1 = ONE_BEAT | in1 = TWO_BEAT)))
  ==>
  var
    inputs: array [port_t] of input_t;
    blocked: array [engine_t] of boolean;
    taken: array [engine_t] of boolean;
    next_free: array [engine_t] of offset_t;
    room_one: array [engine_t] of boolean;
    room_two: array [engine_t] of boolean;
    arrival: offset_t;
    granted: array [port_t] of boolean;
    chosen: array [port_t] of engine_t;
    p: port_t;
    beats: 1..2;
    best: 0..ENGINES;
    best_arrival: offset_t;
    best_delay: delay_t;
    d: 0..4;
    start: offset_t;
    b: beat_t;
  begin
    inputs[0] := in0;
    inputs[1] := in1;

    for e: engine_t do
      run_tile(e);
      survey(e, next_free[e], room_one[e], room_two[e]);
      blocked[e] := false;
      taken[e] := false;
    end;

    -- second beats and the two-beat block
    for q: port_t do
      if ports[q].open_key & ports[q].granted then
        blocked[ports[q].engine] := true;
        if inputs[q] = CONTINUE | FILL_BROKEN then
          undefine b;
          b.first := false;
          b.last := true;
          enter_path(ports[q].engine, b);
        end;
      end;
    end;

    -- grants in port order
    for k: port_t do
      p := (head_port + k) % PORTS;
      granted[p] := false;
      undefine chosen[p];
      if inputs[p] = ONE_BEAT | inputs[p] = TWO_BEAT then
        if inputs[p] = ONE_BEAT then
          beats := 1;
        else
          beats := 2;
        end;

        best := ENGINES;
        undefine best_arrival;
        undefine best_delay;
        for e: engine_t do
          if !blocked[e] & !taken[e] & ((beats = 1 & room_one[e]) | (beats = 2 & room_two[e])) then
            d := 0;
            arrival := next_free[e] + 2 * beats + 4;
            while d < 4 & (arrival > HORIZON - 1 | bit(mask[p], arrival)) do
              d := d + 1;
              arrival := arrival + 1;
            end;
            if d < 4 & (best = ENGINES | arrival < best_arrival) then
              best := e;
              best_delay := d;
              best_arrival := arrival;
            end;
          end;
        end;

        if best < ENGINES then
          granted[p] := true;
          chosen[p] := best;
          taken[best] := true;
          start := next_free[best] + best_delay;
          engines[best].starts := with_bit(engines[best].starts, start);
          if beats = 2 then
            engines[best].starts := with_bit(engines[best].starts, start + 2);
          end;
          mask[p] := with_bit(mask[p], best_arrival);
          undefine b;
          b.first := true;
          b.last := beats = 1;
          b.delay := best_delay;
          b.stage := p;
          if PARK_CHECK & best_arrival <= 12 then
            b.write_by := 13;
          end;
          enter_path(best, b);
        end;
      end;
    end;

    for q: port_t do
      ports[q].open_key := inputs[q] = TWO_BEAT;
      ports[q].granted := ports[q].open_key & granted[q];
      if ports[q].granted then
        ports[q].engine := chosen[q];
      else
        undefine ports[q].engine;
      end;
    end;

    -- next cycle
    for e: engine_t do
      engines[e].starts := engines[e].starts >> 1;
      for i: 0..2 do
        if !isundefined(engines[e].path[i].write_by) then
          engines[e].path[i].write_by := engines[e].path[i].write_by - 1;
        end;
      end;
      for i: 0..DEPTH-1 do
        if !isundefined(engines[e].queue[i].write_by) then
          engines[e].queue[i].write_by := engines[e].queue[i].write_by - 1;
        end;
      end;
    end;
    for q: port_t do
      mask[q] := mask[q] >> 1;
    end;
  end;
end;

-- PROPERTIES
invariant "queue count matches entries"
  forall e: engine_t do
    forall i: 0..DEPTH-1 do
      isundefined(engines[e].queue[i].first) = (i >= engines[e].count)
    end
  end;
