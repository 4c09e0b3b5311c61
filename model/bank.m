-- Bank read-modify-write pipeline

const
  WAYS: 2;
  KEYS: 3;
  PORTS: 2;
  AGE_LIMIT: 3;
  QUEUE_DEPTH: 2;
  INTERLOCK: true;

  -- A window of three or less lets a stream of maintenance writes take every
  -- read slot, because each write keeps the port for three cycles.
  WINDOW: 4;

  -- Cycles for which one operation that may write keeps the port from reads
  HOLD: 3;

  -- A head finds a write under way and then loses to maintenance, to the other
  -- queue and, when the window is no longer than two holds, to maintenance again.
  -- Maintenance waits out its window and then one write.
  HEAD_WAIT_LIMIT: HOLD - 1 + HOLD * (WINDOW <= 2 * HOLD ? 3 : 2);
  MAINTENANCE_WAIT_LIMIT: WINDOW - 1 + HOLD - 1;

type
  Way: 0..WAYS-1;
  Key: scalarset(KEYS);
  Port: scalarset(PORTS);
  Age: 0..AGE_LIMIT;
  Depth: 0..QUEUE_DEPTH;

  Operation: enum { LOOKUP, LEARN, CONFIG_WRITE, CONFIG_DELETE, SWEEP, FLUSH };
  Source: enum { LOCAL, TRANSIT, MAINTENANCE };
  Status: enum { MISS, HIT, STATIC, FULL, NOT_FOUND, DONE };

  Entry: record
    valid: boolean;
    static: boolean;
    key: Key;
    age: Age;
    destination: Port;
  end;

  Set: array [Way] of Entry;

  Request: record
    operation: Operation;
    key: Key;
    port: Port;
    static: boolean;
  end;

  Answer: record
    status: Status;
    destination: Port;
  end;

  -- Macro input register: the request whose read is under way
  ReadStage: record
    valid: boolean;
    source: Source;
    request: Request;
    expected: Answer;
  end;

  -- Result register and the write it drives in the next cycle
  ResultStage: record
    valid: boolean;
    request: Request;
    writes: boolean;
    keyWrite: array [Way] of boolean;
    resultWrite: boolean;
    image: Set;
  end;

var
  table: Set;
  reference: Set;
  readStage: ReadStage;
  resultStage: ResultStage;
  localCount: Depth;
  transitCount: Depth;
  maintenancePending: boolean;
  turn: Source;
  maintenanceWait: 0..MAINTENANCE_WAIT_LIMIT+1;
  localWait: 0..HEAD_WAIT_LIMIT+1;
  transitWait: 0..HEAD_WAIT_LIMIT+1;

-- Entry helpers
procedure Invalidate(var entry: Entry);
begin
  entry.valid := false;
  entry.static := false;
  undefine entry.key;
  undefine entry.age;
  undefine entry.destination;
end;

procedure Install(var entry: Entry; key: Key; port: Port; static: boolean);
begin
  entry.valid := true;
  entry.static := static;
  entry.key := key;
  entry.age := 0;
  entry.destination := port;
end;

function MayWrite(operation: Operation): boolean;
begin
  return operation != LOOKUP;
end;

function IsConfiguration(operation: Operation): boolean;
begin
  return operation = CONFIG_WRITE | operation = CONFIG_DELETE;
end;

-- Lowest matching way wins
function Matches(set: Set; key: Key): boolean;
begin
  return exists w: Way do set[w].valid & set[w].key = key end;
end;

function MatchWay(set: Set; key: Key): Way;
begin
  for w: Way do
    if set[w].valid & set[w].key = key then
      return w;
    end;
  end;
  error "no matching way";
end;

-- Invalid way first, else the oldest dynamic way, lowest way on a tie
function HasVictim(set: Set): boolean;
begin
  return exists w: Way do !set[w].valid | !set[w].static end;
end;

function VictimWay(set: Set): Way;
var
  found: boolean;
  victim: Way;
begin
  for w: Way do
    if !set[w].valid then
      return w;
    end;
  end;
  found := false;
  for w: Way do
    if !set[w].static then
      if !found then
        found := true;
        victim := w;
      elsif set[w].age > set[victim].age then
        victim := w;
      end;
    end;
  end;
  assert found "victim from an all-static set";
  return victim;
end;

-- Compare, select, choose the victim and decide the write of one request
procedure Execute(set: Set; request: Request; var image: Set; var answer: Answer);
var
  w: Way;
begin
  image := set;
  undefine answer.destination;
  answer.status := DONE;
  if request.operation = LOOKUP then
    if Matches(set, request.key) then
      w := MatchWay(set, request.key);
      answer.status := HIT;
      answer.destination := set[w].destination;
    else
      answer.status := MISS;
    end;

  elsif request.operation = LEARN then
    if Matches(set, request.key) then
      w := MatchWay(set, request.key);
      if set[w].static then
        answer.status := STATIC;
        answer.destination := set[w].destination;
      else
        answer.status := HIT;
        answer.destination := request.port;
        image[w].age := 0;
        image[w].destination := request.port;
      end;
    elsif HasVictim(set) then
      answer.status := MISS;
      answer.destination := request.port;
      Install(image[VictimWay(set)], request.key, request.port, false);
    else
      answer.status := FULL;
    end;

  elsif request.operation = CONFIG_WRITE then
    if Matches(set, request.key) then
      Install(image[MatchWay(set, request.key)], request.key, request.port, request.static);
    elsif HasVictim(set) then
      Install(image[VictimWay(set)], request.key, request.port, request.static);
    else
      answer.status := FULL;
    end;

  elsif request.operation = CONFIG_DELETE then
    if Matches(set, request.key) then
      Invalidate(image[MatchWay(set, request.key)]);
    else
      answer.status := NOT_FOUND;
    end;

  elsif request.operation = SWEEP then
    for v: Way do
      if set[v].valid & !set[v].static then
        if set[v].age = AGE_LIMIT then
          Invalidate(image[v]);
        else
          image[v].age := set[v].age + 1;
        end;
      end;
    end;

  else
    for v: Way do
      if set[v].valid & !set[v].static & set[v].destination = request.port then
        Invalidate(image[v]);
      end;
    end;
  end;
end;

-- Compare two entries, undefined fields included
function SameEntry(a: Entry; b: Entry): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.static = b.static & a.key = b.key & a.age = b.age & a.destination = b.destination;
end;

function SameKeyMacro(a: Entry; b: Entry): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.static = b.static & a.key = b.key & a.age = b.age;
end;

-- An invalid entry needs no destination written
function SameDestination(old: Entry; new: Entry): boolean;
begin
  if !new.valid then
    return true;
  end;
  if !old.valid then
    return false;
  end;
  return old.destination = new.destination;
end;

function SameAnswer(a: Answer; b: Answer): boolean;
begin
  if a.status != b.status then
    return false;
  end;
  if isundefined(a.destination) | isundefined(b.destination) then
    return isundefined(a.destination) & isundefined(b.destination);
  end;
  return a.destination = b.destination;
end;

-- The arbiter may issue a read in this cycle
function PortFree(): boolean;
begin
  if resultStage.valid & resultStage.writes then
    return false;
  end;
  if INTERLOCK then
    if readStage.valid & MayWrite(readStage.request.operation) then
      return false;
    end;
    if resultStage.valid & MayWrite(resultStage.request.operation) then
      return false;
    end;
  end;
  return true;
end;

-- Maintenance takes priority once it has waited WINDOW - 1 cycles. The two
-- queues take turns.
function Grant(): Source;
begin
  if maintenancePending & maintenanceWait >= WINDOW - 1 then
    return MAINTENANCE;
  end;
  if localCount > 0 & transitCount > 0 then
    return turn;
  end;
  if localCount > 0 then
    return LOCAL;
  end;
  if transitCount > 0 then
    return TRANSIT;
  end;
  return MAINTENANCE;
end;

function Issues(): boolean;
begin
  return PortFree() & (localCount > 0 | transitCount > 0 | maintenancePending);
end;

-- Clients send lookups and learns, the maintenance unit the rest
function Fits(source: Source; operation: Operation; static: boolean): boolean;
begin
  if static & operation != CONFIG_WRITE then
    return false;
  end;
  if source = MAINTENANCE then
    return operation != LOOKUP & operation != LEARN;
  end;
  return operation = LOOKUP | operation = LEARN;
end;

-- One clock cycle of the bank
procedure Cycle(request: Request);
var
  written: Set;
  image: Set;
  answer: Answer;
  source: Source;
  issues: boolean;
begin
  -- Arbitrate on the state at the clock edge
  issues := Issues();
  if issues then
    source := Grant();
  end;

  -- Write the result stage into the macros
  written := table;
  if resultStage.valid & resultStage.writes then
    for w: Way do
      if resultStage.keyWrite[w] then
        if resultStage.image[w].valid then
          written[w].valid := true;
          written[w].static := resultStage.image[w].static;
          written[w].key := resultStage.image[w].key;
          written[w].age := resultStage.image[w].age;
        else
          Invalidate(written[w]);
        end;
      end;

      -- Write every destination of the result macro from the read data
      if resultStage.resultWrite & resultStage.image[w].valid & written[w].valid then
        written[w].destination := resultStage.image[w].destination;
      end;

      -- Take the destination from the read data when the key macro revalidates
      -- a way that the result macro does not write. The result macro keeps the
      -- bits of an invalidated way, and only a stale read can get here.
      if written[w].valid & isundefined(written[w].destination) then
        written[w].destination := resultStage.image[w].destination;
      end;
    end;

    -- Check that only configuration touches static entries, and that a delete
    -- touches no entry but the one holding its key
    for w: Way do
      if resultStage.request.operation = CONFIG_DELETE & !SameEntry(table[w], written[w]) then
        assert table[w].valid & table[w].key = resultStage.request.key "delete changed another entry";
      end;
      if table[w].valid & table[w].static & !SameEntry(table[w], written[w]) then
        assert IsConfiguration(resultStage.request.operation) "static entry changed";
      end;
      if written[w].valid & written[w].static & !SameEntry(table[w], written[w]) then
        assert resultStage.request.operation = CONFIG_WRITE "static entry made";
      end;
    end;
  end;

  -- Compare the read data and form the result register
  if readStage.valid then
    Execute(table, readStage.request, image, answer);
    assert SameAnswer(readStage.expected, answer) "answer differs from issue order";
    resultStage.valid := true;
    resultStage.request := readStage.request;
    resultStage.writes := false;
    resultStage.resultWrite := false;
    for w: Way do
      resultStage.keyWrite[w] := !SameKeyMacro(table[w], image[w]);
      if resultStage.keyWrite[w] then
        resultStage.writes := true;
      end;
      if !SameDestination(table[w], image[w]) then
        resultStage.resultWrite := true;
        resultStage.writes := true;
      end;
    end;
    resultStage.image := image;
  else
    resultStage.valid := false;
    undefine resultStage.request;
    resultStage.writes := false;
    for w: Way do
      resultStage.keyWrite[w] := false;
    end;
    resultStage.resultWrite := false;
    undefine resultStage.image;
  end;

  -- Issue the granted request and apply it to the reference table
  if issues then
    readStage.valid := true;
    readStage.source := source;
    readStage.request := request;
    Execute(reference, request, image, answer);
    reference := image;
    readStage.expected := answer;
  else
    readStage.valid := false;
    undefine readStage.source;
    undefine readStage.request;
    undefine readStage.expected;
  end;

  -- Pop the queues and count waiting heads
  if maintenancePending then
    if issues & source = MAINTENANCE then
      maintenancePending := false;
      undefine maintenanceWait;
    elsif maintenanceWait <= MAINTENANCE_WAIT_LIMIT then
      maintenanceWait := maintenanceWait + 1;
    end;
  end;
  if localCount > 0 then
    if issues & source = LOCAL then
      localCount := localCount - 1;
      turn := TRANSIT;
      if localCount > 0 then
        localWait := 0;
      else
        undefine localWait;
      end;
    elsif localWait <= HEAD_WAIT_LIMIT then
      localWait := localWait + 1;
    end;
  end;
  if transitCount > 0 then
    if issues & source = TRANSIT then
      transitCount := transitCount - 1;
      turn := LOCAL;
      if transitCount > 0 then
        transitWait := 0;
      else
        undefine transitWait;
      end;
    elsif transitWait <= HEAD_WAIT_LIMIT then
      transitWait := transitWait + 1;
    end;
  end;

  table := written;
end;

startstate "reset"
begin
  for w: Way do
    Invalidate(table[w]);
    Invalidate(reference[w]);
  end;
  readStage.valid := false;
  resultStage.valid := false;
  resultStage.writes := false;
  for w: Way do
    resultStage.keyWrite[w] := false;
  end;
  resultStage.resultWrite := false;
  localCount := 0;
  transitCount := 0;
  maintenancePending := false;
  turn := LOCAL;
end;

-- Take new requests between two clock edges
rule "local request"
  localCount < QUEUE_DEPTH
==>
begin
  if localCount = 0 then
    localWait := 0;
  end;
  localCount := localCount + 1;
end;

rule "transit request"
  transitCount < QUEUE_DEPTH
==>
begin
  if transitCount = 0 then
    transitWait := 0;
  end;
  transitCount := transitCount + 1;
end;

rule "maintenance request"
  !maintenancePending
==>
begin
  maintenancePending := true;
  maintenanceWait := 0;
end;

-- Choose the content of the issued request here. Nothing looks at a queue
-- entry before it issues, so this covers every queue content.
ruleset operation: Operation; key: Key; port: Port; static: boolean do
rule "clock"
  Issues() & Fits(Grant(), operation, static)
  | !Issues() & operation = LOOKUP & !static
==>
var
  request: Request;
begin
  request.operation := operation;
  if operation = SWEEP then
    undefine request.key;
  else
    request.key := key;
  end;
  if operation = LEARN | operation = CONFIG_WRITE | operation = FLUSH then
    request.port := port;
  else
    undefine request.port;
  end;
  request.static := operation = CONFIG_WRITE & static;
  Cycle(request);
end;
end;

invariant "no key stored twice"
  forall v: Way do
    forall w: Way do
      v < w & table[v].valid & table[w].valid -> table[v].key != table[w].key
    end
  end;

invariant "table matches issue order when no write is due"
  (readStage.valid & MayWrite(readStage.request.operation)
   | resultStage.valid & MayWrite(resultStage.request.operation))
  | forall w: Way do SameEntry(table[w], reference[w]) end;

invariant "queue head issues in time"
  (localCount > 0 -> localWait <= HEAD_WAIT_LIMIT)
  & (transitCount > 0 -> transitWait <= HEAD_WAIT_LIMIT);

invariant "maintenance issues in time"
  maintenancePending -> maintenanceWait <= MAINTENANCE_WAIT_LIMIT;
