-- Insert engine read-modify-write pipeline

const
  -- 0: hold both locks until a context is free
  -- 1: one shared retry register
  -- 2: one retry entry per item in flight
  RETRY_MODE : 2;

  -- 0: seven distinct keys then a duplicate, 1: eight distinct keys then a duplicate
  STREAM : 0;

  -- 0: as designed, 1: duplicate search skips the contexts, 2: admission checks only the lock of i1,
  -- 3: a full stash leaves the overflow flag clear, 4: the probe compares stash entries with i1 only,
  -- 5: duplicate search skips the parked items
  MUTATION : 0;

  NBUCKETS : 4;
  NSLOTS : 2;
  NFP : 8;
  NCTX : 2;
  IN_FLIGHT : 2;
  STASH_SIZE : 1;
  KICK_LIMIT : 2;
  READ_LATENCY : 2;
  MAX_KEYS : 9;

type
  bucket_t : 0..NBUCKETS - 1;
  arm_t : 0..1;
  slot_t : 0..NSLOTS - 1;
  fp_t : 0..NFP;
  entry_t : 0..IN_FLIGHT - 1;
  ctx_t : 0..NCTX - 1;
  stash_t : 0..STASH_SIZE - 1;
  requester_t : 0..IN_FLIGHT + NCTX - 1;
  key_t : 0..MAX_KEYS - 1;
  count_t : 0..MAX_KEYS;
  word_t : array [slot_t] of fp_t;

  read_state_t : enum { R_REQ, R_WAIT, R_DONE };
  read_t : record
    state : read_state_t;
    delay : 0..READ_LATENCY;
    data : word_t;
  end;

  entry_state_t : enum { E_FREE, E_QUEUED, E_READ, E_WRITE, E_HOLD, E_PARKED };
  entry_rec : record
    state : entry_state_t;
    fp : fp_t;
    i1 : bucket_t;
    rd : array [arm_t] of read_t;
    wbucket : bucket_t;
    wslot : slot_t;
  end;

  ctx_state_t : enum { C_IDLE, C_LOCK, C_READ, C_WRITE };
  ctx_rec : record
    state : ctx_state_t;
    fp : fp_t;
    bucket : bucket_t;
    kicks : 0..KICK_LIMIT;
    rd : read_t;
    wslot : slot_t;
    last : boolean;
  end;

  stash_rec : record
    valid : boolean;
    fp : fp_t;
    index : bucket_t;
  end;

  retry_rec : record
    valid : boolean;
    fp : fp_t;
    i1 : bucket_t;
  end;

  state_t : record
    mem : array [bucket_t] of word_t;
    lock : array [bucket_t] of boolean;
    entry : array [entry_t] of entry_rec;
    queue : array [entry_t] of entry_t;
    qlen : 0..IN_FLIGHT;
    parked : array [entry_t] of entry_t;
    plen : 0..IN_FLIGHT;
    ctx : array [ctx_t] of ctx_rec;
    stash : array [stash_t] of stash_rec;
    overflow : boolean;
    reg : retry_rec;
    sent : count_t;
    dup : key_t;
  end;

var
  s : state_t;

-- Key stream

-- Fingerprints 1 to 6 use alt = 2, 7 and 8 use alt = 3, so pairs {0,2}, {0,3} and {1,2} overlap.
function alt(fp : fp_t) : bucket_t;
begin
  if fp <= 6 then
    return 2;
  else
    return 3;
  endif;
end;

function stream_length() : count_t;
begin
  if STREAM = 0 then
    return 8;
  else
    return 9;
  endif;
end;

function distinct_fp(k : key_t) : fp_t;
begin
  switch k
    case 0: return 1;
    case 1: return 7;
    case 2: return 2;
    case 3: return 8;
    case 4: return 3;
    case 5: return 4;
    case 6: return 5;
    else return 6;
  endswitch;
end;

function distinct_index(k : key_t) : bucket_t;
begin
  switch k
    case 0: return 0;
    case 1: return 0;
    case 2: return 2;
    case 3: return 2;
    case 4: return 0;
    case 5: return 2;
    case 6: return 0;
    else return 0;
  endswitch;
end;

-- The last key repeats key s.dup, presented with its other index as a merge pair may be.
function key_fp(k : key_t) : fp_t;
begin
  if k = stream_length() - 1 then
    return distinct_fp(s.dup);
  else
    return distinct_fp(k);
  endif;
end;

function key_index(k : key_t) : bucket_t;
begin
  if k = stream_length() - 1 then
    return distinct_index(s.dup) ^ alt(distinct_fp(s.dup));
  else
    return distinct_index(k);
  endif;
end;

-- Hash helpers

function partner(b : bucket_t; fp : fp_t) : bucket_t;
begin
  return b ^ alt(fp);
end;

function arm_of(b : bucket_t) : arm_t;
begin
  return b / 2;
end;

function same_item(fa : fp_t; ba : bucket_t; fb : fp_t; bb : bucket_t) : boolean;
begin
  return fa = fb & (ba = bb | ba = partner(bb, fb));
end;

function first_empty(w : word_t) : 0..NSLOTS;
begin
  for i : slot_t do
    if w[i] = 0 then
      return i;
    endif;
  endfor;
  return NSLOTS;
end;

function ctx_free_count() : 0..NCTX;
var c : 0..NCTX;
begin
  c := 0;
  for i : ctx_t do
    if s.ctx[i].state = C_IDLE then
      c := c + 1;
    endif;
  endfor;
  return c;
end;

-- Request presentation

function request_bucket(r : requester_t; a : arm_t) : 0..NBUCKETS;
var e : entry_t;
var c : ctx_t;
begin
  if r < IN_FLIGHT then
    e := r;
    if s.entry[e].state = E_READ then
      if s.entry[e].rd[a].state = R_REQ then
        if arm_of(s.entry[e].i1) = a then
          return s.entry[e].i1;
        else
          return partner(s.entry[e].i1, s.entry[e].fp);
        endif;
      endif;
    elsif s.entry[e].state = E_WRITE then
      if arm_of(s.entry[e].wbucket) = a then
        return s.entry[e].wbucket;
      endif;
    endif;
  else
    c := r - IN_FLIGHT;
    if s.ctx[c].state = C_READ then
      if s.ctx[c].rd.state = R_REQ & arm_of(s.ctx[c].bucket) = a then
        return s.ctx[c].bucket;
      endif;
    elsif s.ctx[c].state = C_WRITE then
      if arm_of(s.ctx[c].bucket) = a then
        return s.ctx[c].bucket;
      endif;
    endif;
  endif;
  return NBUCKETS;
end;

function arm_busy(a : arm_t) : boolean;
begin
  return exists r : requester_t do request_bucket(r, a) != NBUCKETS endexists;
end;

function kick_pending(c : ctx_t) : boolean;
begin
  return s.ctx[c].state = C_READ
       & s.ctx[c].rd.state = R_DONE
       & first_empty(s.ctx[c].rd.data) = NSLOTS
       & s.ctx[c].kicks < KICK_LIMIT;
end;

function lock_requests() : 0..NCTX + 1;
var n : 0..NCTX + 1;
begin
  n := 0;
  if s.qlen > 0 then
    n := n + 1;
  endif;
  for c : ctx_t do
    if s.ctx[c].state = C_LOCK then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function entry_free_exists() : boolean;
begin
  return exists e : entry_t do s.entry[e].state = E_FREE endexists;
end;

-- Item bookkeeping for the checks

function stored_copies(fp : fp_t; b : bucket_t) : 0..20;
var c : 0..20;
begin
  c := 0;
  for x : bucket_t do
    for y : slot_t do
      if s.mem[x][y] = fp & (x = b | x = partner(b, fp)) then
        c := c + 1;
      endif;
    endfor;
  endfor;
  for i : stash_t do
    if s.stash[i].valid then
      if same_item(s.stash[i].fp, s.stash[i].index, fp, b) then
        c := c + 1;
      endif;
    endif;
  endfor;
  for i : ctx_t do
    if s.ctx[i].state != C_IDLE then
      if same_item(s.ctx[i].fp, s.ctx[i].bucket, fp, b) then
        c := c + 1;
      endif;
    endif;
  endfor;
  for e : entry_t do
    if s.entry[e].state = E_WRITE | s.entry[e].state = E_HOLD | s.entry[e].state = E_PARKED then
      if same_item(s.entry[e].fp, s.entry[e].i1, fp, b) then
        c := c + 1;
      endif;
    endif;
  endfor;
  if s.reg.valid then
    if same_item(s.reg.fp, s.reg.i1, fp, b) then
      c := c + 1;
    endif;
  endif;
  return c;
end;

function undecided_copies(fp : fp_t; b : bucket_t) : 0..IN_FLIGHT;
var c : 0..IN_FLIGHT;
begin
  c := 0;
  for e : entry_t do
    if s.entry[e].state = E_QUEUED | s.entry[e].state = E_READ then
      if same_item(s.entry[e].fp, s.entry[e].i1, fp, b) then
        c := c + 1;
      endif;
    endif;
  endfor;
  return c;
end;

function rmw_owners(b : bucket_t) : 0..IN_FLIGHT + NCTX;
var c : 0..IN_FLIGHT + NCTX;
begin
  c := 0;
  for e : entry_t do
    if s.entry[e].state = E_READ | s.entry[e].state = E_HOLD then
      if s.entry[e].i1 = b | partner(s.entry[e].i1, s.entry[e].fp) = b then
        c := c + 1;
      endif;
    elsif s.entry[e].state = E_WRITE then
      if s.entry[e].wbucket = b then
        c := c + 1;
      endif;
    endif;
  endfor;
  for i : ctx_t do
    if s.ctx[i].state = C_READ | s.ctx[i].state = C_WRITE then
      if s.ctx[i].bucket = b then
        c := c + 1;
      endif;
    endif;
  endfor;
  return c;
end;

function probe(fp : fp_t; b : bucket_t) : boolean;
var other : bucket_t;
begin
  other := partner(b, fp);
  return (exists y : slot_t do s.mem[b][y] = fp | s.mem[other][y] = fp endexists)
       | (exists i : stash_t do
            s.stash[i].valid & s.stash[i].fp = fp & (s.stash[i].index = b | (s.stash[i].index = other & MUTATION != 4))
          endexists);
end;

function drained() : boolean;
begin
  return s.sent = stream_length()
       & (forall e : entry_t do s.entry[e].state = E_FREE endforall)
       & (forall c : ctx_t do s.ctx[c].state = C_IDLE endforall)
       & !s.reg.valid;
end;

-- Reset and clear sweep

procedure clear_all();
begin
  for b : bucket_t do
    for y : slot_t do
      s.mem[b][y] := 0;
    endfor;
    s.lock[b] := false;
  endfor;
  for e : entry_t do
    undefine s.entry[e];
    s.entry[e].state := E_FREE;
    undefine s.queue[e];
    undefine s.parked[e];
  endfor;
  s.qlen := 0;
  s.plen := 0;
  for c : ctx_t do
    undefine s.ctx[c];
    s.ctx[c].state := C_IDLE;
  endfor;
  for i : stash_t do
    undefine s.stash[i];
    s.stash[i].valid := false;
  endfor;
  s.overflow := false;
  undefine s.reg;
  s.reg.valid := false;
  s.sent := 0;
end;

-- Stream 0 repeats any of its seven items, stream 1 its last item
ruleset d : key_t do
startstate "reset"
begin
  clear_all();
  if STREAM = 0 then
    s.dup := (d < 7) ? d : 6;
  else
    s.dup := 7;
  endif;
end;
endruleset;

-- One clock cycle
--
-- Every choice parameter stands for a decision the hardware makes without the model knowing how:
-- take is the build stream's valid, order the lock table's grant order between the admission head
-- and the contexts, grant0 and grant1 each arm's bank arbiter, slot0 and slot1 the LFSR's victim slot.
-- The guard admits only choices that make a difference, so equal successors are not generated twice.

ruleset take : boolean; order : 0..5; grant0 : requester_t; grant1 : requester_t;
        slot0 : slot_t; slot1 : slot_t do
rule "cycle"
  (take -> (s.sent < stream_length() & entry_free_exists()))
  & (lock_requests() < 2 -> order = 0)
  & (arm_busy(0) -> request_bucket(grant0, 0) != NBUCKETS)
  & (!arm_busy(0) -> grant0 = 0)
  & (arm_busy(1) -> request_bucket(grant1, 1) != NBUCKETS)
  & (!arm_busy(1) -> grant1 = 0)
  & (!kick_pending(0) -> slot0 = 0)
  & (!kick_pending(1) -> slot1 = 0)
==>
var n : state_t;
var ctx_free : array [ctx_t] of boolean;
var reg_free : boolean;
var entry_taken : array [entry_t] of boolean;
var lock_taken : array [bucket_t] of boolean;
var dup : boolean;
var handed : boolean;
var found : boolean;
var other : bucket_t;
var target : 0..NBUCKETS;
var slot : 0..NSLOTS;
var victim : fp_t;
var g : requester_t;
var first : 0..NCTX;
var who : 0..NCTX;
var b : bucket_t;
var e : entry_t;
var c : ctx_t;
begin
  n := s;

  -- snapshot the contexts and register free at the start of the cycle
  for i : ctx_t do
    ctx_free[i] := s.ctx[i].state = C_IDLE;
  endfor;
  reg_free := !s.reg.valid;

  -- count down read latency
  for i : entry_t do
    if s.entry[i].state = E_READ then
      for a : arm_t do
        if s.entry[i].rd[a].state = R_WAIT then
          if s.entry[i].rd[a].delay = 1 then
            n.entry[i].rd[a].state := R_DONE;
            undefine n.entry[i].rd[a].delay;
          else
            n.entry[i].rd[a].delay := s.entry[i].rd[a].delay - 1;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  for i : ctx_t do
    if s.ctx[i].state = C_READ then
      if s.ctx[i].rd.state = R_WAIT then
        if s.ctx[i].rd.delay = 1 then
          n.ctx[i].rd.state := R_DONE;
          undefine n.ctx[i].rd.delay;
        else
          n.ctx[i].rd.delay := s.ctx[i].rd.delay - 1;
        endif;
      endif;
    endif;
  endfor;

  -- retry held items, which are older than any new decision
  for i : entry_t do
    if s.entry[i].state = E_HOLD then
      other := partner(s.entry[i].i1, s.entry[i].fp);
      handed := false;
      for k : ctx_t do
        if !handed & ctx_free[k] then
          ctx_free[k] := false;
          undefine n.ctx[k];
          n.ctx[k].state := C_LOCK;
          n.ctx[k].fp := s.entry[i].fp;
          n.ctx[k].bucket := s.entry[i].i1;
          n.ctx[k].kicks := 0;
          handed := true;
        endif;
      endfor;
      if !handed & RETRY_MODE = 1 & reg_free then
        reg_free := false;
        n.reg.valid := true;
        n.reg.fp := s.entry[i].fp;
        n.reg.i1 := s.entry[i].i1;
        handed := true;
      endif;
      if handed then
        n.lock[s.entry[i].i1] := false;
        n.lock[other] := false;
        undefine n.entry[i];
        n.entry[i].state := E_FREE;
      endif;
    endif;
  endfor;

  -- decide items whose two reads have returned
  for i : entry_t do
    if s.entry[i].state = E_READ then
      if s.entry[i].rd[0].state = R_DONE & s.entry[i].rd[1].state = R_DONE then
        other := partner(s.entry[i].i1, s.entry[i].fp);

        -- search read data, stash, contexts and parked items at once
        dup := false;
        for y : slot_t do
          if s.entry[i].rd[0].data[y] = s.entry[i].fp | s.entry[i].rd[1].data[y] = s.entry[i].fp then
            dup := true;
          endif;
        endfor;
        for k : stash_t do
          if s.stash[k].valid then
            if same_item(s.stash[k].fp, s.stash[k].index, s.entry[i].fp, s.entry[i].i1) then
              dup := true;
            endif;
          endif;
        endfor;
        for k : ctx_t do
          if s.ctx[k].state != C_IDLE & MUTATION != 1 then
            if same_item(s.ctx[k].fp, s.ctx[k].bucket, s.entry[i].fp, s.entry[i].i1) then
              dup := true;
            endif;
          endif;
        endfor;
        for k : entry_t do
          if s.entry[k].state = E_PARKED & MUTATION != 5 then
            if same_item(s.entry[k].fp, s.entry[k].i1, s.entry[i].fp, s.entry[i].i1) then
              dup := true;
            endif;
          endif;
        endfor;
        if s.reg.valid then
          if same_item(s.reg.fp, s.reg.i1, s.entry[i].fp, s.entry[i].i1) then
            dup := true;
          endif;
        endif;

        -- choose the first empty slot, bucket i1 first
        target := NBUCKETS;
        slot := first_empty(s.entry[i].rd[arm_of(s.entry[i].i1)].data);
        if slot < NSLOTS then
          target := s.entry[i].i1;
        else
          slot := first_empty(s.entry[i].rd[arm_of(other)].data);
          if slot < NSLOTS then
            target := other;
          endif;
        endif;

        if dup then
          -- drop the duplicate
          n.lock[s.entry[i].i1] := false;
          n.lock[other] := false;
          undefine n.entry[i];
          n.entry[i].state := E_FREE;
        elsif target < NBUCKETS then
          -- write back one bucket and release the other now
          n.entry[i].state := E_WRITE;
          n.entry[i].wbucket := target;
          n.entry[i].wslot := slot;
          n.lock[(target = other) ? s.entry[i].i1 : other] := false;
          undefine n.entry[i].rd[arm_of((target = other) ? s.entry[i].i1 : other)];
          n.entry[i].rd[arm_of(target)].state := R_DONE;
        else
          -- both buckets full
          -- The context inherits the lock and the read word of i1, so it decides its first kick next cycle.
          handed := false;
          for k : ctx_t do
            if !handed & ctx_free[k] then
              ctx_free[k] := false;
              undefine n.ctx[k];
              n.ctx[k].state := C_READ;
              n.ctx[k].fp := s.entry[i].fp;
              n.ctx[k].bucket := s.entry[i].i1;
              n.ctx[k].kicks := 0;
              n.ctx[k].rd.state := R_DONE;
              n.ctx[k].rd.data := s.entry[i].rd[arm_of(s.entry[i].i1)].data;
              handed := true;
            endif;
          endfor;
          if handed then
            n.lock[other] := false;
            undefine n.entry[i];
            n.entry[i].state := E_FREE;
          elsif RETRY_MODE = 2 then
            n.lock[s.entry[i].i1] := false;
            n.lock[other] := false;
            undefine n.entry[i].rd;
            n.entry[i].state := E_PARKED;
            n.parked[n.plen] := i;
            n.plen := n.plen + 1;
          elsif RETRY_MODE = 1 & reg_free then
            reg_free := false;
            n.reg.valid := true;
            n.reg.fp := s.entry[i].fp;
            n.reg.i1 := s.entry[i].i1;
            n.lock[s.entry[i].i1] := false;
            n.lock[other] := false;
            undefine n.entry[i];
            n.entry[i].state := E_FREE;
          else
            -- keep both locks until a context or the register frees
            undefine n.entry[i].rd;
            n.entry[i].state := E_HOLD;
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- decide each context whose read has returned
  for i : ctx_t do
    if s.ctx[i].state = C_READ then
      if s.ctx[i].rd.state = R_DONE then
        slot := first_empty(s.ctx[i].rd.data);
        if slot < NSLOTS then
          -- end the walk in an empty slot
          n.ctx[i].state := C_WRITE;
          n.ctx[i].wslot := slot;
          n.ctx[i].last := true;
        elsif s.ctx[i].kicks < KICK_LIMIT then
          -- kick the victim in the LFSR's slot
          n.ctx[i].state := C_WRITE;
          n.ctx[i].wslot := (i = 0) ? slot0 : slot1;
          n.ctx[i].last := false;
          n.ctx[i].kicks := s.ctx[i].kicks + 1;
        else
          -- move the carried item to the stash
          found := false;
          for k : stash_t do
            if !found & !n.stash[k].valid then
              n.stash[k].valid := true;
              n.stash[k].fp := s.ctx[i].fp;
              n.stash[k].index := s.ctx[i].bucket;
              found := true;
            endif;
          endfor;
          if !found & MUTATION != 3 then
            n.overflow := true;
          endif;
          n.lock[s.ctx[i].bucket] := false;
          undefine n.ctx[i];
          n.ctx[i].state := C_IDLE;
        endif;
      endif;
    endif;
  endfor;

  -- grant one access per bank
  for a : arm_t do
    if arm_busy(a) then
      g := (a = 0) ? grant0 : grant1;
      b := request_bucket(g, a);
      if g < IN_FLIGHT then
        e := g;
        if s.entry[e].state = E_READ then
          n.entry[e].rd[a].data := s.mem[b];
          if READ_LATENCY = 1 then
            n.entry[e].rd[a].state := R_DONE;
          else
            n.entry[e].rd[a].state := R_WAIT;
            n.entry[e].rd[a].delay := READ_LATENCY - 1;
          endif;
        else
          n.mem[b] := s.entry[e].rd[a].data;
          n.mem[b][s.entry[e].wslot] := s.entry[e].fp;
          n.lock[b] := false;
          undefine n.entry[e];
          n.entry[e].state := E_FREE;
        endif;
      else
        c := g - IN_FLIGHT;
        if s.ctx[c].state = C_READ then
          n.ctx[c].rd.data := s.mem[b];
          if READ_LATENCY = 1 then
            n.ctx[c].rd.state := R_DONE;
          else
            n.ctx[c].rd.state := R_WAIT;
            n.ctx[c].rd.delay := READ_LATENCY - 1;
          endif;
        else
          n.mem[b] := s.ctx[c].rd.data;
          n.mem[b][s.ctx[c].wslot] := s.ctx[c].fp;
          n.lock[b] := false;
          if s.ctx[c].last then
            undefine n.ctx[c];
            n.ctx[c].state := C_IDLE;
          else
            -- carry the victim to its other bucket
            victim := s.ctx[c].rd.data[s.ctx[c].wslot];
            n.ctx[c].fp := victim;
            n.ctx[c].bucket := partner(b, victim);
            n.ctx[c].state := C_LOCK;
            undefine n.ctx[c].rd;
            undefine n.ctx[c].wslot;
            undefine n.ctx[c].last;
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- grant locks from the table as it stood at the start of the cycle
  for b2 : bucket_t do
    lock_taken[b2] := s.lock[b2];
  endfor;
  for step : 0..NCTX do
    -- order numbers the six priority orders of admission head (0) and contexts (1, 2)
    switch order
      case 0: who := (step = 0) ? 0 : ((step = 1) ? 1 : 2);
      case 1: who := (step = 0) ? 0 : ((step = 1) ? 2 : 1);
      case 2: who := (step = 0) ? 1 : ((step = 1) ? 0 : 2);
      case 3: who := (step = 0) ? 1 : ((step = 1) ? 2 : 0);
      case 4: who := (step = 0) ? 2 : ((step = 1) ? 0 : 1);
      else    who := (step = 0) ? 2 : ((step = 1) ? 1 : 0);
    endswitch;
    if who = 0 then
      if s.qlen > 0 then
        e := s.queue[0];
        other := partner(s.entry[e].i1, s.entry[e].fp);
        if !lock_taken[s.entry[e].i1] & (!lock_taken[other] | MUTATION = 2) then
          lock_taken[s.entry[e].i1] := true;
          lock_taken[other] := true;
          n.lock[s.entry[e].i1] := true;
          n.lock[other] := true;
          n.entry[e].state := E_READ;
          for a : arm_t do
            n.entry[e].rd[a].state := R_REQ;
          endfor;
          -- pop the admission queue
          for q : entry_t do
            if q + 1 < s.qlen then
              n.queue[q] := s.queue[q + 1];
            endif;
          endfor;
          n.qlen := s.qlen - 1;
          undefine n.queue[s.qlen - 1];
        endif;
      endif;
    else
      c := who - 1;
      if s.ctx[c].state = C_LOCK then
        if !lock_taken[s.ctx[c].bucket] then
          lock_taken[s.ctx[c].bucket] := true;
          n.lock[s.ctx[c].bucket] := true;
          n.ctx[c].state := C_READ;
          n.ctx[c].rd.state := R_REQ;
        endif;
      endif;
    endif;
  endfor;

  -- return the oldest parked item to admission while a context is free
  if RETRY_MODE = 2 & s.plen > 0 & ctx_free_count() > 0 then
    e := s.parked[0];
    n.entry[e].state := E_QUEUED;
    n.queue[n.qlen] := e;
    n.qlen := n.qlen + 1;
    for q : entry_t do
      if q + 1 < n.plen then
        n.parked[q] := n.parked[q + 1];
      endif;
    endfor;
    n.plen := n.plen - 1;
    undefine n.parked[n.plen];
  endif;

  -- take entries that were free at the start of the cycle
  for i : entry_t do
    entry_taken[i] := s.entry[i].state != E_FREE;
  endfor;
  if RETRY_MODE = 1 & s.reg.valid & ctx_free_count() > 0 then
    found := false;
    for i : entry_t do
      if !found & !entry_taken[i] then
        entry_taken[i] := true;
        found := true;
        n.entry[i].state := E_QUEUED;
        n.entry[i].fp := s.reg.fp;
        n.entry[i].i1 := s.reg.i1;
        n.queue[n.qlen] := i;
        n.qlen := n.qlen + 1;
        undefine n.reg;
        n.reg.valid := false;
      endif;
    endfor;
  endif;

  -- admit a new key into its own entry
  if take then
    found := false;
    for i : entry_t do
      if !found & !entry_taken[i] then
        entry_taken[i] := true;
        found := true;
        n.entry[i].state := E_QUEUED;
        n.entry[i].fp := key_fp(s.sent);
        n.entry[i].i1 := key_index(s.sent);
        n.queue[n.qlen] := i;
        n.qlen := n.qlen + 1;
        n.sent := s.sent + 1;
      endif;
    endfor;
  endif;

  s := n;
endrule;
endruleset;

-- Start a new build on the cleared filter once the last one drained, so a drained state is never a dead end
rule "clear after drain"
  drained()
==>
begin
  clear_all();
endrule;

-- Checks

invariant "lock exclusivity"
  forall b : bucket_t do
    rmw_owners(b) <= 1 & (s.lock[b] = (rmw_owners(b) = 1))
  endforall;

invariant "item stored at most once"
  forall k : key_t do
    k < s.sent -> stored_copies(key_fp(k), key_index(k)) <= 1
  endforall;

invariant "no item lost without overflow"
  !s.overflow ->
  forall k : key_t do
    k < s.sent -> stored_copies(key_fp(k), key_index(k)) + undecided_copies(key_fp(k), key_index(k)) >= 1
  endforall;

invariant "probe finds every item after drain"
  (drained() & !s.overflow) ->
  forall k : key_t do
    k < s.sent -> probe(key_fp(k), key_index(k))
  endforall;

liveness "build drains"
  drained();

cover "full pair with every context busy"
  (exists e : entry_t do s.entry[e].state = E_PARKED | s.entry[e].state = E_HOLD endexists) | s.reg.valid;

cover "full pair while both contexts walk"
  ((exists e : entry_t do s.entry[e].state = E_PARKED | s.entry[e].state = E_HOLD endexists) | s.reg.valid)
  & ctx_free_count() = 0;

cover "stash used"
  s.stash[0].valid;

-- Stream 1 always overflows because six of its items share the pair {0,2}, which holds four plus the stash.
cover "drained without overflow"
  STREAM != 0 | (drained() & !s.overflow);

cover "drained with overflow"
  drained() & s.overflow;
