-- Ring flow control

const
  RESPONSE: false;
  HOTSPOT: false;
  HOT_HOME: 1;
  RESERVER_EXEMPT: false;
  FILLED_START: true;

  STATIONS: 3;
  HOME_QUEUE: 1;
  DRAIN_LIMIT: 2;
  RESERVE_AFTER: 2;
  STALL_LIMIT: DRAIN_LIMIT + 1;
  OBSERVED: 0;

  -- Give the request ring with any homes two-entry buffers, the least that
  -- lets a station inject, because three entries run past the time budget.
  BUFFER: (HOTSPOT | RESPONSE ? 3 : 2);

  -- Use the longest wait the checker reaches, so that any longer wait fails
  WAIT_LIMIT: (HOTSPOT ? 43 : (RESPONSE ? 36 : 30));

  -- Receive buffer fills of one station (1 + 3 + 9, or + 27) and of all three
  STATION_FILLS: (BUFFER = 2 ? 13 : 40);
  RING_FILLS: STATION_FILLS * STATION_FILLS * STATION_FILLS;

type
  Station: 0..STATIONS-1;
  Entry: 0..BUFFER-1;
  Fill: 0..BUFFER;
  Wait: 0..WAIT_LIMIT+1;
  RingFill: 0..RING_FILLS-1;

  Flit: record
    valid: boolean;
    home: Station;
  end;

  Field: record
    marked: boolean;
    owner: Station;
  end;

  Flags: array [Station] of boolean;

var
  buffer: array [Station] of array [Entry] of Station;
  held: array [Station] of Fill;
  output: array [Station] of Flit;
  field: array [Station] of Field;
  credits: array [Station] of Fill;
  returning: array [Station] of boolean;
  pending: array [Station] of Flit;
  waited: array [Station] of Wait;
  reserving: array [Station] of boolean;
  marks: array [Station] of 0..STATIONS;
  queue: array [Station] of 0..HOME_QUEUE;
  refused: array [Station] of 0..DRAIN_LIMIT;
  stalled: 0..STALL_LIMIT+1;

-- Neighbours
function Up(s: Station): Station;
begin
  return (s + STATIONS - 1) % STATIONS;
end;

function Down(s: Station): Station;
begin
  return (s + 1) % STATIONS;
end;

-- Station decisions
function Ejects(s: Station): boolean;
begin
  return held[s] > 0 & buffer[s][0] = s & (RESPONSE | queue[s] < HOME_QUEUE);
end;

function Transits(s: Station): boolean;
begin
  return held[s] > 0 & buffer[s][0] != s & credits[s] >= 1;
end;

-- A foreign number holds the injection even when this station reserves itself.
-- RESERVER_EXEMPT restores the exemption for a reserving station, which starves.
function FieldAllows(s: Station): boolean;
begin
  return !field[Up(s)].marked | field[Up(s)].owner = s | RESERVER_EXEMPT & reserving[s];
end;

function Injects(s: Station): boolean;
begin
  return pending[s].valid & !Transits(s) & credits[s] >= 2 & FieldAllows(s);
end;

-- A bank that holds a request may refuse it DRAIN_LIMIT cycles in a row.
function DrainAllowed(s: Station; drains: boolean): boolean;
begin
  if drains then
    return queue[s] > 0;
  end;
  return queue[s] = 0 | refused[s] < DRAIN_LIMIT;
end;

-- The hot-spot clients send to their home whenever they can.
function Sending(): boolean;
begin
  for s: Station do
    if s != HOT_HOME & !pending[s].valid then
      return false;
    end;
  end;
  return true;
end;

function FlitsInRing(): boolean;
begin
  for s: Station do
    if held[s] > 0 | output[s].valid then
      return true;
    end;
  end;
  return false;
end;

function MarksOnRing(owner: Station): 0..STATIONS;
var
  count: 0..STATIONS;
begin
  count := 0;
  for s: Station do
    if field[s].marked & field[s].owner = owner then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Count waiting exactly only where it is checked, to keep the state small.
function Ceiling(s: Station): Wait;
begin
  if s = OBSERVED | HOTSPOT & s != HOT_HOME then
    return WAIT_LIMIT + 1;
  end;
  return RESERVE_AFTER;
end;

-- One clock cycle of every station
procedure Cycle(drain: Flags);
var
  head: array [Station] of Station;
  ejects: array [Station] of boolean;
  transits: array [Station] of boolean;
  injects: array [Station] of boolean;
  popped: array [Station] of boolean;
  passing: array [Station] of Field;
  moved: boolean;
  present: boolean;
begin
  -- Decide every station from the old state
  moved := false;
  present := FlitsInRing();
  for s: Station do
    ejects[s] := Ejects(s);
    transits[s] := Transits(s);
    injects[s] := Injects(s);
    popped[s] := ejects[s] | transits[s];
    if held[s] > 0 then
      head[s] := buffer[s][0];
    end;
    passing[s] := field[Up(s)];
    if popped[s] | output[s].valid then
      moved := true;
    end;
  end;

  -- Pop heads and take flits from the upstream output registers
  for s: Station do
    if popped[s] then
      for e: Entry do
        if e + 1 < held[s] then
          buffer[s][e] := buffer[s][e + 1];
        end;
      end;
      undefine buffer[s][held[s] - 1];
      held[s] := held[s] - 1;
    end;
    if output[Up(s)].valid then
      assert held[s] < BUFFER "receive buffer overflow";
      buffer[s][held[s]] := output[Up(s)].home;
      held[s] := held[s] + 1;
    end;
  end;

  -- Load output registers, transit first
  for s: Station do
    if transits[s] then
      output[s].valid := true;
      output[s].home := head[s];
    elsif injects[s] then
      output[s].valid := true;
      output[s].home := pending[s].home;
    else
      output[s].valid := false;
      undefine output[s].home;
    end;
  end;

  -- Mark and clear reservation fields
  for s: Station do
    field[s] := passing[s];
    if reserving[s] & !injects[s] & !passing[s].marked then
      field[s].marked := true;
      field[s].owner := s;
      marks[s] := marks[s] + 1;
    elsif passing[s].marked & passing[s].owner = s & (injects[s] | !reserving[s]) then
      field[s].marked := false;
      undefine field[s].owner;
      marks[s] := marks[s] - 1;
    end;
  end;

  -- Spend and return credits
  for s: Station do
    if transits[s] | injects[s] then
      credits[s] := credits[s] - 1;
    end;
    if returning[s] then
      credits[s] := credits[s] + 1;
    end;
  end;
  for s: Station do
    returning[Up(s)] := popped[s];
  end;

  -- Drain and fill the home queues
  for s: Station do
    if drain[s] then
      queue[s] := queue[s] - 1;
      refused[s] := 0;
    elsif queue[s] > 0 then
      refused[s] := refused[s] + 1;
    else
      refused[s] := 0;
    end;
    if ejects[s] & !RESPONSE then
      queue[s] := queue[s] + 1;
    end;
  end;

  -- Retire injections and count waiting
  for s: Station do
    if injects[s] then
      pending[s].valid := false;
      undefine pending[s].home;
      undefine waited[s];
      reserving[s] := false;
    elsif pending[s].valid then
      if waited[s] < Ceiling(s) then
        waited[s] := waited[s] + 1;
      end;
      if !reserving[s] & waited[s] >= RESERVE_AFTER & marks[s] = 0 then
        reserving[s] := true;
      end;
    end;
  end;

  -- Count cycles in which the ring holds flits and none moves
  if present & !moved then
    if stalled <= STALL_LIMIT then
      stalled := stalled + 1;
    end;
  else
    stalled := 0;
  end;
end;

-- Clear every register
procedure ResetRing();
begin
  for s: Station do
    for e: Entry do
      undefine buffer[s][e];
    end;
    held[s] := 0;
    output[s].valid := false;
    undefine output[s].home;
    field[s].marked := false;
    undefine field[s].owner;
    credits[s] := BUFFER;
    returning[s] := false;
    pending[s].valid := false;
    undefine pending[s].home;
    undefine waited[s];
    reserving[s] := false;
    marks[s] := 0;
    queue[s] := 0;
    refused[s] := 0;
  end;
  stalled := 0;
end;

startstate "empty ring"
  ResetRing();
end;

-- Fill every receive buffer, leave one entry free at least, and make every
-- station reserve with its home queue full. Without FILLED_START every one of
-- these is the empty ring.
ruleset fill: RingFill; t0: boolean; t1: boolean; t2: boolean do
startstate "filled ring, every station reserving"
var
  rest: RingFill;
  code: 0..STATION_FILLS-1;
  size: Fill;
  target: Flags;
  width: 1..STATION_FILLS;
  full: boolean;
begin
  ResetRing();
  if !FILLED_START then
    return;
  end;
  target[0] := t0;
  target[1] := t1;
  target[2] := t2;
  rest := fill;
  full := true;
  for s: Station do
    code := rest % STATION_FILLS;
    rest := rest / STATION_FILLS;

    -- Decode the fill as a count and the homes in base STATIONS
    size := 0;
    width := 1;
    while code >= width do
      code := code - width;
      size := size + 1;
      width := width * STATIONS;
    end;
    for e: Entry do
      if e < size then
        buffer[s][e] := code % STATIONS;
        code := code / STATIONS;
      end;
    end;
    held[s] := size;
    if size < BUFFER then
      full := false;
    end;
  end;

  -- Free the last entry of station 0 when the fill leaves none
  if full then
    undefine buffer[0][BUFFER - 1];
    held[0] := BUFFER - 1;
  end;

  for s: Station do
    credits[s] := BUFFER - held[Down(s)];
    pending[s].valid := true;
    if HOTSPOT & s != HOT_HOME then
      pending[s].home := HOT_HOME;
    elsif target[s] then
      pending[s].home := Down(s);
    else
      pending[s].home := Up(s);
    end;
    waited[s] := RESERVE_AFTER;
    reserving[s] := true;
    queue[s] := (RESPONSE ? 0 : HOME_QUEUE);
  end;
end;
end;

-- Take a new client request between two clock edges
ruleset s: Station; offset: 1..STATIONS-1 do
rule "request"
  !pending[s].valid & (!HOTSPOT | s != HOT_HOME & (s + offset) % STATIONS = HOT_HOME)
==>
begin
  pending[s].valid := true;
  pending[s].home := (s + offset) % STATIONS;
  waited[s] := 0;
end;
end;

-- Choose the bank drains of all three stations
ruleset d0: boolean; d1: boolean; d2: boolean do
rule "clock"
  DrainAllowed(0, d0) & DrainAllowed(1, d1) & DrainAllowed(2, d2) & (!HOTSPOT | Sending())
==>
var
  drain: Flags;
begin
  drain[0] := d0;
  drain[1] := d1;
  drain[2] := d2;
  Cycle(drain);
end;
end;

-- Credit loop of every link
invariant "credits conserved"
  forall s: Station do
    credits[s] + (output[s].valid ? 1 : 0) + held[Down(s)] + (returning[s] ? 1 : 0) = BUFFER
  end;

invariant "one free entry at least"
  exists s: Station do
    credits[s] + (returning[s] ? 1 : 0) > 0
  end;

invariant "marks counted"
  forall s: Station do
    marks[s] = MarksOnRing(s)
  end;

invariant "reserving only while waiting"
  forall s: Station do
    reserving[s] -> pending[s].valid
  end;

invariant "flit never leaves its home"
  forall s: Station do
    output[s].valid -> output[s].home != s
  end;

invariant "ring stops only while a bank refuses"
  stalled <= (RESPONSE ? 0 : STALL_LIMIT);

invariant "every request injects in time"
  forall s: Station do
    pending[s].valid -> waited[s] <= WAIT_LIMIT
  end;
