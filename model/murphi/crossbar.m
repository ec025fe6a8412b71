-- Bank crossbar message protocol

const
  BANKS: 2;
  ROWS: 1;
  WORDS: 2;
  LANES: 2;
  REQS: 3;
  ENGINE: 2;
  DEPTH: 2;
  ROB_SIZE: 4;

  -- 0: as designed, 1: the build side starts once no probe is queued, 2: probes start once the
  -- crossbar holds no build request, 3: the round-robin pointer stays on the winner, 4: the read
  -- register captures after the next access of the bank, 5: an entry is complete after one arm
  MUTATION: 0;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  word_t: 0..WORDS-1;
  port_t: 0..REQS-1;
  lane_t: 0..LANES-1;
  seq_t: 0..ROB_SIZE-1;
  arm_t: 0..1;
  choice_t: 0..2 * BANKS * ROWS;

  side_t: enum { PROBE_SIDE, BUILD_SIDE };
  op_t: enum { READ, WRITE };
  owner_t: enum { PROBES, TO_BUILD, BUILD, TO_PROBES };
  entry_t: enum { FREE, OPEN, DONE };

  request_t: record
    side: side_t;
    op: op_t;
    bank: bank_t;
    row: row_t;
    data: word_t;
    seq: seq_t;
  end;

  queue_t: record
    count: 0..DEPTH;
    slot: array [0..DEPTH-1] of request_t;
    lost: 0..REQS;
  end;

  -- The hardware keeps only the bank; the other fields serve the checks
  read_t: record
    valid: boolean;
    side: side_t;
    bank: bank_t;
    row: row_t;
    expect: word_t;
    seq: seq_t;
  end;

  reorder_t: record
    state: entry_t;
    lane: lane_t;
    reported: array [arm_t] of boolean;
  end;

var
  queue: array [port_t] of queue_t;
  pointer: array [bank_t] of port_t;
  inflight: array [port_t] of read_t;

  memory: array [bank_t] of array [row_t] of word_t;
  output: array [bank_t] of word_t;
  shadow: array [bank_t] of array [row_t] of word_t;

  reorder: array [seq_t] of reorder_t;
  allocate: seq_t;
  retire: seq_t;
  north: array [seq_t] of boolean;

  owner: owner_t;
  engine_active: boolean;
  sweeping: boolean;
  sweep_row: row_t;

-- Queue helpers

procedure Push(p: port_t; side: side_t; op: op_t; bank: bank_t; row: row_t);
begin
  alias tail: queue[p].slot[queue[p].count] do
    tail.side := side;
    tail.op := op;
    tail.bank := bank;
    tail.row := row;
  end;
  queue[p].count := queue[p].count + 1;
end;

procedure Pop(p: port_t);
begin
  for k := 1 to DEPTH - 1 do
    queue[p].slot[k - 1] := queue[p].slot[k];
  end;
  undefine queue[p].slot[DEPTH - 1];
  queue[p].count := queue[p].count - 1;
end;

function Presents(p: port_t; b: bank_t): boolean;
begin
  return queue[p].count > 0 & queue[p].slot[0].bank = b;
end;

-- Ownership of the filter

function LaneOwnsPorts(): boolean;
begin
  return owner = PROBES | owner = TO_BUILD;
end;

function Queued(side: side_t): boolean;
begin
  for p: port_t do
    for k := 0 to DEPTH - 1 do
      if k < queue[p].count then
        if queue[p].slot[k].side = side then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function InFlight(side: side_t): boolean;
begin
  for p: port_t do
    if inflight[p].valid then
      if inflight[p].side = side then
        return true;
      end;
    end;
  end;
  return false;
end;

function KeysRetired(): boolean;
begin
  if MUTATION = 1 then
    return !Queued(PROBE_SIDE);
  end;
  for s: seq_t do
    if reorder[s].state != FREE then
      return false;
    end;
  end;
  return !Queued(PROBE_SIDE) & !InFlight(PROBE_SIDE);
end;

function EngineIdle(): boolean;
begin
  if MUTATION = 2 then
    return !Queued(BUILD_SIDE) & !InFlight(BUILD_SIDE);
  end;
  return !engine_active & !Queued(BUILD_SIDE) & !InFlight(BUILD_SIDE);
end;

-- A probe is outstanding from its request until its data returns
function ProbeOutstanding(b: bank_t): boolean;
begin
  for p: port_t do
    for k := 0 to DEPTH - 1 do
      if k < queue[p].count then
        if queue[p].slot[k].side = PROBE_SIDE & queue[p].slot[k].bank = b then
          return true;
        end;
      end;
    end;
    if inflight[p].valid then
      if inflight[p].side = PROBE_SIDE & inflight[p].bank = b then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Reorder buffer

function OldestUnreported(l: lane_t): seq_t;
var
  s: seq_t;
begin
  s := retire;
  for k := 0 to ROB_SIZE - 1 do
    if reorder[s].state = OPEN then
      if reorder[s].lane = l & !reorder[s].reported[0] then
        return s;
      end;
    end;
    s := (s + 1) % ROB_SIZE;
  end;
  error "lane receives a return with no probe outstanding";
  return s;
end;

procedure ReorderWrite(arm: arm_t; s: seq_t);
begin
  if reorder[s].state != OPEN then
    error "reorder write to an entry that is not open";
  end;
  if reorder[s].reported[arm] then
    error "second reorder write from one arm";
  end;
  reorder[s].reported[arm] := true;
  if reorder[s].reported[0] & reorder[s].reported[1] then
    reorder[s].state := DONE;
  end;
  if MUTATION = 5 & reorder[s].reported[0] then
    reorder[s].state := DONE;
  end;
end;

procedure Retire();
begin
  if reorder[retire].state != DONE then
    error "retire of an entry that is not complete";
  end;
  reorder[retire].state := FREE;
  undefine reorder[retire].lane;
  undefine reorder[retire].reported;
  retire := (retire + 1) % ROB_SIZE;
end;

-- Read return at the arm read register

procedure ReadReturn(p: port_t; line: read_t; word: word_t);
begin
  if p != ENGINE & LaneOwnsPorts() then
    if line.side != PROBE_SIDE then
      error "lane receives the return of a build read";
    end;
    if line.seq != OldestUnreported(p) then
      error "lane receives a return out of request order";
    end;
    if word != line.expect then
      error "probe receives a word other than the one it was granted";
    end;
    ReorderWrite(0, line.seq);
  else
    if line.side != BUILD_SIDE then
      error "engine receives the return of a probe";
    end;
    if word != line.expect then
      error "engine receives a word other than the one it was granted";
    end;
  end;
end;

-- One clock edge

procedure Clock();
var
  winner: array [bank_t] of port_t;
  won: array [bank_t] of boolean;
  granted: array [port_t] of boolean;
  command: array [bank_t] of boolean;
  probed: array [bank_t] of boolean;
  captured: array [port_t] of read_t;
  head: request_t;
  p: port_t;
begin
  -- note the banks with a probe outstanding before this edge
  for b: bank_t do
    probed[b] := ProbeOutstanding(b);
  end;

  -- capture read data before the SRAMs sample this edge's commands
  for q: port_t do
    captured[q] := inflight[q];
    if captured[q].valid & MUTATION != 4 then
      ReadReturn(q, captured[q], output[captured[q].bank]);
    end;
    undefine inflight[q];
    inflight[q].valid := false;
  end;

  -- arbitrate each bank round robin
  for b: bank_t do
    won[b] := false;
    command[b] := false;
    for k := 0 to REQS - 1 do
      p := (pointer[b] + k) % REQS;
      if !won[b] & Presents(p, b) then
        won[b] := true;
        winner[b] := p;
      end;
    end;
  end;
  for q: port_t do
    granted[q] := false;
  end;

  -- deliver grants, and let each SRAM sample its command
  for b: bank_t do
    if won[b] then
      p := winner[b];
      if sweeping then
        error "grant during the clear sweep";
      end;
      if granted[p] then
        error "two grants to one requester in a cycle";
      end;
      if command[b] then
        error "two accesses to one bank in a cycle";
      end;
      granted[p] := true;
      command[b] := true;
      head := queue[p].slot[0];
      Pop(p);
      if MUTATION = 3 then
        pointer[b] := p;
      else
        pointer[b] := (p + 1) % REQS;
      end;

      if head.op = WRITE then
        if p != ENGINE then
          error "write from a port that cannot write";
        end;
        if probed[b] then
          error "write to a bank with a probe outstanding";
        end;
        shadow[b][head.row] := head.data;
        memory[b][head.row] := head.data;
        output[b] := head.data;
      else
        output[b] := memory[b][head.row];
        inflight[p].valid := true;
        inflight[p].side := head.side;
        inflight[p].bank := b;
        inflight[p].row := head.row;
        inflight[p].expect := shadow[b][head.row];
        if head.side = PROBE_SIDE then
          inflight[p].seq := head.seq;
        end;
      end;
    end;
  end;

  -- late capture, after the next access of the bank has changed its output
  if MUTATION = 4 then
    for q: port_t do
      if captured[q].valid then
        ReadReturn(q, captured[q], output[captured[q].bank]);
      end;
    end;
  end;

  -- count lost arbitrations
  for q: port_t do
    if queue[q].count = 0 | granted[q] then
      queue[q].lost := 0;
    else
      queue[q].lost := queue[q].lost + 1;
      if queue[q].lost >= REQS then
        error "head not granted within REQS cycles";
      end;
    end;
  end;

  -- clear sweep
  if sweeping then
    if Queued(PROBE_SIDE) | Queued(BUILD_SIDE) | InFlight(PROBE_SIDE) | InFlight(BUILD_SIDE) then
      error "clear sweep meets a request";
    end;
    for b: bank_t do
      if probed[b] then
        error "sweep writes a bank with a probe outstanding";
      end;
      memory[b][sweep_row] := 0;
      shadow[b][sweep_row] := 0;
      output[b] := 0;
    end;
    if sweep_row = ROWS - 1 then
      sweeping := false;
      undefine sweep_row;
    else
      sweep_row := sweep_row + 1;
    end;
  end;

  -- retire one complete entry in sequence order
  if reorder[retire].state = DONE then
    Retire();
  end;

  -- hand the filter over once the other side has drained
  if owner = TO_BUILD & KeysRetired() then
    owner := BUILD;
    engine_active := true;
  end;
  if owner = TO_PROBES & EngineIdle() then
    owner := PROBES;
  end;
end;

-- Requests offered in a cycle

function Valid(p: port_t; c: choice_t): boolean;
begin
  if c = 0 then
    return true;
  end;
  if queue[p].count = DEPTH | sweeping then
    return false;
  end;
  if c > BANKS * ROWS then
    return p = ENGINE & engine_active;
  end;
  if p = ENGINE then
    return engine_active;
  end;
  if owner = PROBES then
    return reorder[allocate].state = FREE;
  end;
  return (owner = BUILD | owner = TO_PROBES) & engine_active;
end;

-- Write the complement of the word the location will hold, so every write is seen
function NextWord(b: bank_t; r: row_t): word_t;
var
  word: word_t;
begin
  word := shadow[b][r];
  for k := 0 to DEPTH - 1 do
    if k < queue[ENGINE].count then
      alias slot: queue[ENGINE].slot[k] do
        if slot.op = WRITE & slot.bank = b & slot.row = r then
          word := slot.data;
        end;
      end;
    end;
  end;
  return (word + 1) % WORDS;
end;

procedure Offer(p: port_t; c: choice_t);
var
  b: bank_t;
  r: row_t;
  word: word_t;
begin
  if c != 0 then
    b := ((c - 1) / ROWS) % BANKS;
    r := (c - 1) % ROWS;
    if c > BANKS * ROWS then
      word := NextWord(b, r);
      Push(p, BUILD_SIDE, WRITE, b, r);
      queue[p].slot[queue[p].count - 1].data := word;
    elsif p != ENGINE & owner = PROBES then
      reorder[allocate].state := OPEN;
      reorder[allocate].lane := p;
      reorder[allocate].reported[0] := false;
      reorder[allocate].reported[1] := false;
      north[allocate] := true;
      Push(p, PROBE_SIDE, READ, b, r);
      queue[p].slot[queue[p].count - 1].seq := allocate;
      allocate := (allocate + 1) % ROB_SIZE;
    else
      Push(p, BUILD_SIDE, READ, b, r);
    end;
  end;
end;

-- Each cycle offers at most one request per port, in port order, then clocks
ruleset c0: choice_t; c1: choice_t; c2: choice_t do
  rule "cycle"
    Valid(0, c0) & Valid(1, c1) & Valid(ENGINE, c2)
  ==>
  begin
    Offer(0, c0);
    if Valid(1, c1) then
      Offer(1, c1);
    end;
    Offer(ENGINE, c2);
    Clock();
  end;
end;

-- Events between clock edges

-- The north arm is not modelled beyond its one report per key
ruleset s: seq_t do
  rule "north arm reports"
    north[s]
  ==>
  begin
    north[s] := false;
    ReorderWrite(1, s);
  end;
end;

rule "build batch waits"
  owner = PROBES
==>
begin
  owner := TO_BUILD;
end;

rule "probe batch waits"
  owner = BUILD & !sweeping
==>
begin
  owner := TO_PROBES;
end;

rule "engine completes its last entry"
  owner = TO_PROBES & engine_active
==>
begin
  engine_active := false;
end;

rule "commit or clear"
  owner = BUILD & !sweeping & !Queued(BUILD_SIDE) & !InFlight(BUILD_SIDE)
==>
begin
  sweeping := true;
  sweep_row := 0;
end;

-- Reset: the sweep runs with the build side owning the filter

startstate
begin
  for p: port_t do
    queue[p].count := 0;
    undefine queue[p].slot;
    queue[p].lost := 0;
    undefine inflight[p];
    inflight[p].valid := false;
  end;
  for b: bank_t do
    pointer[b] := 0;
  end;
  undefine memory;
  undefine output;
  undefine shadow;
  for s: seq_t do
    reorder[s].state := FREE;
    undefine reorder[s].lane;
    undefine reorder[s].reported;
    north[s] := false;
  end;
  allocate := 0;
  retire := 0;
  owner := BUILD;
  engine_active := true;
  sweeping := true;
  sweep_row := 0;
end;

-- Properties

liveness "a waiting build batch gets the filter"
  owner != TO_BUILD;

liveness "a waiting probe batch gets the filter"
  owner != TO_PROBES;

liveness "every probe key retires"
  forall s: seq_t do reorder[s].state = FREE end;
