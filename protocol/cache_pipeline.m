-- SCOPE
-- The top's lookup pipeline one clock cycle per rule, as built in the lookup RTL. Two partitions
-- with TAGS lookup tags each and two buckets, A in bank 0 and C in bank 1. The partitions issue
-- lookups under credits, the memory accepts AR when it chooses and returns the beats of open
-- accesses in any order and with any latency, each beat OKAY or in error. In FREE mode a core
-- reset can come at any edge, and an index-layout write whenever the lookup side and both
-- partitions are idle.
--
-- Units modelled, one record field per register group:
--   * input queues of four entries with their credit flops and the partitions' credit counters
--   * the per-bank round-robin arbiter, the stage registers s1 and s2 and the read-data register
--   * tag compare, the hit-path final queues of two entries and their reservations
--   * the outstanding table, the AR pick stage and the AR output register
--   * the registered R beat, R routing, the lkr_ output registers and the fill register
--   * the sweep and the cache lines that hold the modelled buckets
--
-- LEFT OUT
-- The sweep is two cycles instead of 2,048. Two buckets that share a line are left to the message
-- model. The table has the
-- modelled ARIDs only, and the AR pick's round robin runs over them. The four address stages
-- between the pick stage and the AR register, and the AR skid register, are left out. They only
-- delay a request. Bucket sizes are 0 and 8 (both in STEADY mode: A empty, C with a rest
-- burst of two beats). The cap at 38, bursts longer than two beats and records ending at beat 1
-- with positions are left to the testbench. Addresses are ghost bucket names. A partition may
-- reuse a tag in the cycle after its final beat, which is sooner than it can, and it ignores the
-- four cycles after reset in which the top sends nothing.
--
-- With one tag per partition, a partition has one lookup at most in flight, so the hit-queue
-- reservation and the input queues are never full here. The reservation is checked by the
-- directed run described under HIT_QUEUE_RESERVES. With TAGS 2 the check does not finish in five
-- minutes. It ran for 20 minutes (16.95 million states, 11.6 million still queued) without an
-- error.
--
-- Deadlock freedom is checked as liveness in STEADY mode only (no reset, no layout write, A empty
-- and C with a rest burst), since a reset ends every lookup and would satisfy it trivially. FREE
-- mode checks the safety properties with resets and layout writes at any time.
--
-- DECISIONS
-- A lookup is arbitrated for its partition only while that partition's hit queue entries plus its
-- lookups in s1 and s2 number at most one. A lookup's result is known only at compare, so each one
-- in flight must hold a place in the queue, and the interface's "wait while full" is read that way.
--
-- Record and rest requests are pending bits in the table rather than a queue, since each ARID has
-- at most one request. A round robin over the pending bits picks one into the pick stage, rest
-- requests before record requests, and a record request waits while its ARID still drains an
-- errored access. The pick stage reads the table and loads the AR register, which holds until
-- arready.
--
-- A fill holds lookups on its bank for the cycle in which it writes. The sweep writes both banks
-- every cycle and lookups wait for it. The lookup side never stalls R.
--
-- The decisions of the message model hold here too (error handling, drain, stale beats only during
-- the sweep, fills from every OKAY record, status found for every lookup ended by R beats).
--
-- COUNTEREXAMPLES
-- Each one is reproduced by setting its switch to false, the first with the further changes it
-- names.
--
-- HIT_QUEUE_RESERVES: lookups wait only while the hit queue holds two entries. Found with TAGS 4,
-- partition 1 silent, bucket A cached empty at power-up and no sweep (680,955 states, 28 s). Tag 0
-- of partition 0 misses bucket C. Tags 1, 2 and 3 look up A in three consecutive cycles. The
-- memory returns the two record beats of tag 0 in the cycles in which the finals of tags 1 and 2
-- enter the hit queue, so R wins the port twice and the queue does not drain. The compare of tag 3
-- then finds the queue full ("hit queue overflow").
--
-- FILL_HOLDS_LOOKUP: the arbiter ignores the fill. A lookup on bank 0 is granted in the cycle in
-- which the fill writes bank 0 ("read and write on one bank in one cycle").
--
-- STALE_ONLY_IN_SWEEP: a record access of partition 1 is open at a core reset. After the sweep the
-- partition reuses the tag, the new lookup misses and its request is picked. The old access's
-- first beat then arrives before the new AR is accepted and is taken as the new record's beat 0
-- ("stale beat taken for an open lookup"). The design cannot tell the two apart, so it relies on
-- the memory dropping its accesses at reset (34,683 states, 2 s).

const
  HIT_QUEUE_RESERVES: true;
  FILL_HOLDS_LOOKUP: true;
  STALE_ONLY_IN_SWEEP: true;

  PARTS: 2;
  TAGS: 1;
  IDS: PARTS * TAGS;
  BUCKETS: 2;
  ROWS: 2;
  MAX_N: 8;
  QUEUE_SLOTS: 4;
  HIT_SLOTS: 2;

type
  Part: 0..PARTS - 1;
  PartOrNone: 0..PARTS;
  Tag: 0..TAGS - 1;
  Id: 0..IDS - 1;
  IdOrNone: 0..IDS;
  Bank: 0..1;
  Bucket: 0..BUCKETS - 1;
  Count: 0..MAX_N;
  Index: 0..MAX_N + 4;
  Status: enum { FOUND, EMPTY, FAILED };
  Mode: enum { FREE, STEADY };

  -- PARTITION SIDE
  Lookup: record
    busy: boolean;
    bucket: Bucket;
    got: Count;
  end;

  Partition: record
    credits: 0..QUEUE_SLOTS;
    lkq_valid: boolean;
    lkq_tag: Tag;
    lkq_bucket: Bucket;
    lookup: array [Tag] of Lookup;
  end;

  -- MEMORY SIDE
  Access: record
    open: boolean;
    stale: boolean;
    rest: boolean;
    bucket: Bucket;
    beat: 0..7;
    beats: 1..8;
  end;

  -- TOP SIDE
  Request: record
    tag: Tag;
    bucket: Bucket;
    expect_hit: boolean;   -- held by the fill of its own bucket
  end;

  Queue: record
    count: 0..QUEUE_SLOTS;
    slot: array [0..QUEUE_SLOTS - 1] of Request;
  end;

  Line: record
    valid: boolean;
    bucket: Bucket;        -- stands for the tag, since all modelled buckets are in row 0
    n: Count;
  end;

  Stage: record
    valid: boolean;
    part: Part;
    tag: Tag;
    bucket: Bucket;
    expect_hit: boolean;
    data: Line;            -- the SRAM word read with this stage
  end;

  HitQueue: record
    count: 0..HIT_SLOTS;
    slot: array [0..HIT_SLOTS - 1] of Tag;
  end;

  Entry: record
    open: boolean;
    request: boolean;
    rest: boolean;
    second: boolean;
    drain: boolean;
    bucket: Bucket;
    rest_pointer: Bucket;
    n: Count;
    left: Count;
  end;

  Pick: record
    valid: boolean;
    id: Id;
    rest: boolean;
  end;

  Address: record
    valid: boolean;
    id: Id;
    rest: boolean;
    bucket: Bucket;
    beats: 1..8;
  end;

  Beat: record
    valid: boolean;
    id: Id;
    failed: boolean;
    last: boolean;
    stale: boolean;        -- ghost: opened before the last reset
    bucket: Bucket;        -- ghost: the bucket the data belongs to
    first: Index;          -- ghost: index of the beat's first position
  end;

  Result: record
    valid: boolean;
    tag: Tag;
    count: Count;
    last: boolean;
    status: Status;
    from_r: boolean;       -- ghost
    bucket: Bucket;        -- ghost
    first: Index;          -- ghost
  end;

  Fill: record
    valid: boolean;
    bucket: Bucket;
    n: Count;
  end;

  PartFlags: array [Part] of boolean;

  Top: record
    queue: array [Part] of Queue;
    credit: array [Part] of boolean;
    last_served: array [Bank] of Part;
    s1: array [Bank] of Stage;
    s2: array [Bank] of Stage;
    read_data: array [Bank] of Line;
    hit_queue: array [Part] of HitQueue;
    table: array [Id] of Entry;
    last_picked: Id;
    pick: Pick;
    ar: Address;
    r: Beat;
    lkr: array [Part] of Result;
    fill: Fill;
    sweep_active: boolean;
    sweep_row: 0..ROWS - 1;
    cache: array [Bank] of Line;
    idle: boolean;
  end;

var
  mode: Mode;
  memory_n: array [Bucket] of Count;
  partition: array [Part] of Partition;
  access: array [Id] of Access;
  top: Top;

-- FUNCTIONS
function min(a: Count; b: Count): Count;
begin
  if a < b then return a; else return b; endif;
end;

function bucket_size(choice: 0..1): Count;
begin
  if choice = 0 then return 0; else return 8; endif;
end;

function bank_of(b: Bucket): Bank;
begin
  return b;
end;

function id_of(p: Part; t: Tag): Id;
begin
  return p * TAGS + t;
end;

function part_of(i: Id): Part;
begin
  return i / TAGS;
end;

function tag_of(i: Id): Tag;
begin
  return i % TAGS;
end;

-- 2 x ceil((n - 6) / 8) beats
function rest_beats(n: Count): 1..8;
begin
  return 2 * ((n - 6 + 7) / 8);
end;

procedure clear_line(var l: Line);
begin
  l.valid := false;
  undefine l.bucket;
  undefine l.n;
end;

procedure clear_stage(var s: Stage);
begin
  s.valid := false;
  undefine s.part;
  undefine s.tag;
  undefine s.bucket;
  undefine s.expect_hit;
  undefine s.data;
end;

procedure clear_result(var r: Result);
begin
  r.valid := false;
  undefine r.tag;
  undefine r.count;
  undefine r.last;
  undefine r.status;
  undefine r.from_r;
  undefine r.bucket;
  undefine r.first;
end;

procedure clear_entry(var e: Entry);
begin
  e.open := false;
  e.request := false;
  e.rest := false;
  e.second := false;
  e.drain := false;
  undefine e.bucket;
  undefine e.rest_pointer;
  undefine e.n;
  undefine e.left;
end;

procedure close_entry(var e: Entry);
var
  drain: boolean;
begin
  drain := e.drain;
  clear_entry(e);
  e.drain := drain;
end;

procedure close_access(i: Id);
begin
  access[i].open := false;
  access[i].stale := false;
  undefine access[i].rest;
  undefine access[i].bucket;
  undefine access[i].beat;
  undefine access[i].beats;
end;

procedure clear_lookup(var l: Lookup);
begin
  l.busy := false;
  undefine l.bucket;
  undefine l.got;
end;

procedure reset_top();
begin
  for p: Part do
    top.queue[p].count := 0;
    undefine top.queue[p].slot;
    top.credit[p] := false;
    top.hit_queue[p].count := 0;
    undefine top.hit_queue[p].slot;
    clear_result(top.lkr[p]);
  endfor;
  for k: Bank do
    top.last_served[k] := PARTS - 1;
    clear_stage(top.s1[k]);
    clear_stage(top.s2[k]);
    clear_line(top.read_data[k]);
  endfor;
  for i: Id do
    clear_entry(top.table[i]);
  endfor;
  top.last_picked := IDS - 1;
  top.pick.valid := false;
  undefine top.pick.id;
  undefine top.pick.rest;
  top.ar.valid := false;
  undefine top.ar.id;
  undefine top.ar.rest;
  undefine top.ar.bucket;
  undefine top.ar.beats;
  top.r.valid := false;
  undefine top.r.id;
  undefine top.r.failed;
  undefine top.r.last;
  undefine top.r.stale;
  undefine top.r.bucket;
  undefine top.r.first;
  top.fill.valid := false;
  undefine top.fill.bucket;
  undefine top.fill.n;
  top.sweep_active := true;
  top.sweep_row := 0;
  top.idle := false;
end;

procedure reset_partitions();
begin
  for p: Part do
    partition[p].credits := QUEUE_SLOTS;
    partition[p].lkq_valid := false;
    undefine partition[p].lkq_tag;
    undefine partition[p].lkq_bucket;
    for t: Tag do
      clear_lookup(partition[p].lookup[t]);
    endfor;
  endfor;
end;

-- Entries of the hit queue and lookups in s1 and s2 of one partition
function reserved(var old: Top; p: Part): 0..HIT_SLOTS + 4;
var
  count: 0..HIT_SLOTS + 4;
begin
  count := old.hit_queue[p].count;
  for k: Bank do
    if old.s1[k].valid & old.s1[k].part = p then count := count + 1; endif;
    if old.s2[k].valid & old.s2[k].part = p then count := count + 1; endif;
  endfor;
  return count;
end;

-- Partition p asks for bank k.
function eligible(var old: Top; p: Part; k: Bank): boolean;
begin
  return old.queue[p].count > 0 & !old.sweep_active
    & (reserved(old, p) <= 1 | (!HIT_QUEUE_RESERVES & old.hit_queue[p].count < HIT_SLOTS))
    & bank_of(old.queue[p].slot[0].bucket) = k
    & (!FILL_HOLDS_LOOKUP | !(old.fill.valid & bank_of(old.fill.bucket) = k));
end;

-- A cache write ends the expectation of lookups on that line whose bucket it does not hold.
procedure line_written(k: Bank; l: Line);
begin
  for p: Part do
    for s: 0..QUEUE_SLOTS - 1 do
      if s < top.queue[p].count then
        if bank_of(top.queue[p].slot[s].bucket) = k
           & !(l.valid & l.bucket = top.queue[p].slot[s].bucket) then
          top.queue[p].slot[s].expect_hit := false;
        endif;
      endif;
    endfor;
  endfor;
end;

-- PARTITION RECEIVES A RESULT
procedure receive(p: Part; r: Result);
begin
  if r.valid then
    alias l: partition[p].lookup[r.tag] do
    assert l.busy "result for a lookup that is not open";
    if r.from_r then
      assert r.bucket = l.bucket "data of another bucket";
      if r.count > 0 then
        assert r.first = l.got "positions out of order or repeated";
        assert l.got + r.count <= memory_n[l.bucket] "more positions than the bucket holds";
        l.got := l.got + r.count;
      endif;
    else
      assert r.last & r.status = EMPTY & r.count = 0 "hit path carries data";
    endif;
    if r.last then
      switch r.status
      case FOUND:
        assert l.got = memory_n[l.bucket] "found result misses positions";
      case EMPTY:
        assert memory_n[l.bucket] = 0 "empty final for a bucket with positions";
      case FAILED:
        assert r.count = 0 "error final carries positions";
      endswitch;
      clear_lookup(l);
    endif;
    endalias;
  endif;
end;

-- R STAGE
-- One registered beat is looked up in the table by its ID. It is forwarded, ends the lookup, or
-- is dropped, and it never waits.
procedure r_stage(var old: Top; var routed: PartFlags);
var
  count: Count;
  n: Count;
begin
  if old.r.valid then
    alias e: old.table[old.r.id]; w: top.table[old.r.id]; p: part_of(old.r.id);
          out: top.lkr[part_of(old.r.id)] do

    if e.drain then
      if old.r.last then
        w.drain := false;
      endif;

    elsif e.open & !e.request then
      assert !old.r.stale "stale beat taken for an open lookup";
      routed[p] := true;
      out.valid := true;
      out.tag := tag_of(old.r.id);
      out.from_r := true;
      out.bucket := old.r.bucket;
      out.first := old.r.first;
      out.status := FOUND;

      if old.r.failed then
        out.count := 0;
        out.last := true;
        out.status := FAILED;
        close_entry(w);
        w.drain := !old.r.last;

      elsif !e.rest & !e.second then
        n := memory_n[old.r.bucket];
        count := min(n, 2);
        w.n := n;
        w.rest_pointer := old.r.bucket;
        w.left := n - count;
        w.second := true;
        out.count := count;
        out.last := false;

      elsif !e.rest then
        count := min(e.left, 4);
        assert old.r.bucket = e.bucket "fill from another bucket's record";
        top.fill.valid := true;
        top.fill.bucket := e.bucket;
        top.fill.n := e.n;
        out.count := count;
        if e.left <= 4 then
          out.last := true;
          close_entry(w);
        else
          out.last := false;
          w.left := e.left - count;
          w.rest := true;
          w.request := true;
        endif;

      else
        count := min(e.left, 4);
        out.count := count;
        out.last := old.r.last;
        if old.r.last then
          close_entry(w);
        else
          w.left := e.left - count;
        endif;
      endif;

    else
      assert old.r.stale "beat on an ARID with no open access";
    endif;

    endalias;
  endif;
end;

-- AR PICK
-- Round robin over the pending bits, starting after the last pick.
function pick_from(var old: Top; rest: boolean): IdOrNone;
var
  candidate: Id;
begin
  for offset: 1..IDS do
    candidate := (old.last_picked + offset) % IDS;
    alias e: old.table[candidate] do
      if e.open & e.request & e.rest = rest & (rest | !e.drain) then
        return candidate;
      endif;
    endalias;
  endfor;
  return IDS;
end;

function idle_now(var old: Top): boolean;
begin
  return !old.pick.valid & !old.ar.valid & !old.fill.valid
    & (forall p: Part do
         old.queue[p].count = 0 & old.hit_queue[p].count = 0 & !old.lkr[p].valid
       endforall)
    & (forall k: Bank do !old.s1[k].valid & !old.s2[k].valid endforall)
    & (forall i: Id do !old.table[i].open & !old.table[i].drain endforall);
end;

-- START
ruleset start: Mode; valid: boolean; garbage: Bucket do
startstate "power up"
  mode := start;
  memory_n[0] := 0;
  memory_n[1] := (start = STEADY ? 8 : 0);
  reset_partitions();
  for i: Id do
    close_access(i);
  endfor;
  undefine top;
  reset_top();
  -- The cache powers up with any content.
  for k: Bank do
    clear_line(top.cache[k]);
  endfor;
  if valid then
    top.cache[bank_of(garbage)].valid := true;
    top.cache[bank_of(garbage)].bucket := garbage;
    top.cache[bank_of(garbage)].n := 5;
  endif;
end;
endruleset;

-- ONE CLOCK CYCLE
-- issue: 0 for none, else 1 + tag * BUCKETS + bucket. beat: the ARID whose next beat the memory
-- returns, IDS for none.
ruleset issue0: 0..TAGS * BUCKETS; issue1: 0..TAGS * BUCKETS; beat: IdOrNone; failed: boolean;
        arready: boolean do
rule "cycle"
  (issue0 = 0 | (partition[0].credits > 0
                 & !partition[0].lookup[(issue0 - 1) / BUCKETS].busy))
  & (issue1 = 0 | (partition[1].credits > 0
                   & !partition[1].lookup[(issue1 - 1) / BUCKETS].busy))
  & (beat = IDS
     | (access[beat].open
        & (!access[beat].stale | top.sweep_active | !STALE_ONLY_IN_SWEEP)))
  & (beat != IDS | !failed)
==>
var
  old: Top;
  issue: array [Part] of 0..TAGS * BUCKETS;
  written: array [Bank] of boolean;
  grant: array [Bank] of PartOrNone;
  granted: array [Part] of boolean;
  routed: PartFlags;
  head: Request;
  picked: IdOrNone;
  id: Id;
  hit: boolean;
  count: Count;
begin
  old := top;
  issue[0] := issue0;
  issue[1] := issue1;

  -- PARTITIONS TAKE THE RESULTS
  for p: Part do
    receive(p, old.lkr[p]);
  endfor;

  -- SWEEP AND FILL WRITES
  for k: Bank do
    written[k] := false;
  endfor;
  if old.sweep_active then
    assert !old.fill.valid "fill during a sweep";
    for k: Bank do
      written[k] := true;
      if old.sweep_row = 0 then
        clear_line(top.cache[k]);
        line_written(k, top.cache[k]);
      endif;
    endfor;
    if old.sweep_row = ROWS - 1 then
      top.sweep_active := false;
      top.sweep_row := 0;
    else
      top.sweep_row := old.sweep_row + 1;
    endif;
  endif;
  if old.fill.valid then
    alias k: bank_of(old.fill.bucket) do
    written[k] := true;
    top.cache[k].valid := true;
    top.cache[k].bucket := old.fill.bucket;
    top.cache[k].n := old.fill.n;
    line_written(k, top.cache[k]);
    endalias;
    top.fill.valid := false;
    undefine top.fill.bucket;
    undefine top.fill.n;
  endif;

  -- ARBITER
  for p: Part do
    granted[p] := false;
  endfor;
  for k: Bank do
    grant[k] := PARTS;
    for offset: 1..PARTS do
      alias q: (old.last_served[k] + offset) % PARTS do
      if grant[k] = PARTS & eligible(old, q, k) then
        grant[k] := q;
      endif;
      endalias;
    endfor;
    for p: Part do
      assert !(eligible(old, p, k) & grant[k] != p & grant[k] = old.last_served[k])
        "round robin serves the same partition twice while another waits";
    endfor;
    if grant[k] != PARTS then
      assert !written[k] "read and write on one bank in one cycle";
      granted[grant[k]] := true;
      top.last_served[k] := grant[k];
    endif;
  endfor;

  -- A head held by the fill of its own bucket expects to hit.
  for p: Part do
    if old.queue[p].count > 0 & !granted[p] then
      alias h: top.queue[p].slot[0] do
      if old.fill.valid & old.fill.bucket = h.bucket then
        h.expect_hit := true;
      endif;
      endalias;
    endif;
  endfor;

  -- BANK READ, READ-DATA REGISTER AND COMPARE
  for k: Bank do
    top.s2[k] := old.s1[k];
    if old.s1[k].valid then
      top.read_data[k] := old.s1[k].data;
    else
      clear_line(top.read_data[k]);
    endif;
    if grant[k] != PARTS then
      head := old.queue[grant[k]].slot[0];
      top.s1[k].valid := true;
      top.s1[k].part := grant[k];
      top.s1[k].tag := head.tag;
      top.s1[k].bucket := head.bucket;
      top.s1[k].expect_hit := head.expect_hit;
      top.s1[k].data := old.cache[k];
    else
      clear_stage(top.s1[k]);
    endif;
  endfor;

  -- R ROUTING
  for p: Part do
    routed[p] := false;
    clear_result(top.lkr[p]);
  endfor;
  r_stage(old, routed);

  -- HIT-PATH FINALS: R first, then the queue head
  for p: Part do
    alias hq: top.hit_queue[p] do
    if !routed[p] & old.hit_queue[p].count > 0 then
      top.lkr[p].valid := true;
      top.lkr[p].tag := old.hit_queue[p].slot[0];
      top.lkr[p].count := 0;
      top.lkr[p].last := true;
      top.lkr[p].status := EMPTY;
      top.lkr[p].from_r := false;
      if old.hit_queue[p].count > 1 then
        hq.slot[0] := old.hit_queue[p].slot[1];
      else
        undefine hq.slot[0];
      endif;
      undefine hq.slot[HIT_SLOTS - 1];
      hq.count := hq.count - 1;
    endif;
    endalias;
  endfor;

  for k: Bank do
    alias s: old.s2[k]; d: old.read_data[k] do
    if s.valid then
      hit := d.valid & d.bucket = s.bucket;
      assert !s.expect_hit | hit "lookup held by its own fill misses";
      if hit & d.n = 0 then
        alias hq: top.hit_queue[s.part] do
        assert hq.count < HIT_SLOTS "hit queue overflow";
        hq.slot[hq.count] := s.tag;
        hq.count := hq.count + 1;
        endalias;
      else
        id := id_of(s.part, s.tag);
        assert !old.table[id].open "lookup opens an ARID that is open";
        top.table[id].open := true;
        top.table[id].request := true;
        top.table[id].rest := false;
        top.table[id].second := false;
        top.table[id].bucket := s.bucket;
      endif;
    endif;
    endalias;
  endfor;

  -- MEMORY TAKES AR
  if old.ar.valid & arready then
    id := old.ar.id;
    assert !access[id].open "two accesses open on one ARID";
    access[id].open := true;
    access[id].stale := false;
    access[id].rest := old.ar.rest;
    access[id].bucket := old.ar.bucket;
    access[id].beat := 0;
    access[id].beats := old.ar.beats;
  endif;

  -- AR REGISTER AND PICK STAGE
  if !old.ar.valid | arready then
    if old.pick.valid then
      alias e: old.table[old.pick.id] do
      top.ar.valid := true;
      top.ar.id := old.pick.id;
      top.ar.rest := old.pick.rest;
      if old.pick.rest then
        top.ar.bucket := e.rest_pointer;
        top.ar.beats := rest_beats(e.n);
      else
        top.ar.bucket := e.bucket;
        top.ar.beats := 2;
      endif;
      endalias;
    else
      top.ar.valid := false;
      undefine top.ar.id;
      undefine top.ar.rest;
      undefine top.ar.bucket;
      undefine top.ar.beats;
    endif;
  endif;
  if !old.ar.valid | arready then
    picked := pick_from(old, true);
    top.pick.rest := true;
    if picked = IDS then
      picked := pick_from(old, false);
      top.pick.rest := false;
    endif;
    if picked = IDS then
      top.pick.valid := false;
      undefine top.pick.id;
      undefine top.pick.rest;
    else
      top.pick.valid := true;
      top.pick.id := picked;
      top.table[picked].request := false;
      top.last_picked := picked;
    endif;
  endif;

  -- MEMORY RETURNS A BEAT
  if beat = IDS then
    top.r.valid := false;
    undefine top.r.id;
    undefine top.r.failed;
    undefine top.r.last;
    undefine top.r.stale;
    undefine top.r.bucket;
    undefine top.r.first;
  else
    alias a: access[beat] do
    top.r.valid := true;
    top.r.id := beat;
    top.r.failed := failed;
    top.r.last := a.beat = a.beats - 1;
    top.r.stale := a.stale;
    top.r.bucket := a.bucket;
    if a.rest then
      top.r.first := 6 + 4 * a.beat;
    else
      top.r.first := 2 * a.beat;
    endif;
    if a.beat = a.beats - 1 then
      close_access(beat);
    else
      a.beat := a.beat + 1;
    endif;
    endalias;
  endif;

  -- INPUT QUEUES AND CREDITS
  for p: Part do
    alias q: top.queue[p] do
    if granted[p] then
      for s: 0..QUEUE_SLOTS - 2 do
        q.slot[s] := q.slot[s + 1];
      endfor;
      undefine q.slot[QUEUE_SLOTS - 1];
      q.count := q.count - 1;
    endif;
    if partition[p].lkq_valid then
      assert q.count < QUEUE_SLOTS "input queue overflow";
      q.slot[q.count].tag := partition[p].lkq_tag;
      q.slot[q.count].bucket := partition[p].lkq_bucket;
      q.slot[q.count].expect_hit := false;
      q.count := q.count + 1;
    endif;
    top.credit[p] := granted[p];
    endalias;
  endfor;

  -- PARTITIONS ISSUE
  for p: Part do
    alias pp: partition[p] do
    if old.credit[p] then
      pp.credits := pp.credits + 1;
    endif;
    if issue[p] = 0 then
      pp.lkq_valid := false;
      undefine pp.lkq_tag;
      undefine pp.lkq_bucket;
    else
      pp.credits := pp.credits - 1;
      pp.lkq_valid := true;
      pp.lkq_tag := (issue[p] - 1) / BUCKETS;
      pp.lkq_bucket := (issue[p] - 1) % BUCKETS;
      pp.lookup[pp.lkq_tag].busy := true;
      pp.lookup[pp.lkq_tag].bucket := pp.lkq_bucket;
      pp.lookup[pp.lkq_tag].got := 0;
    endif;
    endalias;
  endfor;

  top.idle := idle_now(old);

  -- Accesses from before the reset are gone once the sweep has ended.
  if STALE_ONLY_IN_SWEEP & !top.sweep_active then
    for i: Id do
      if access[i].stale then close_access(i); endif;
    endfor;
  endif;
end;
endruleset;

-- RESET AND INDEX-LAYOUT WRITE
rule "core reset"
  mode = FREE
==>
begin
  reset_top();
  reset_partitions();
  for i: Id do
    if access[i].open then
      access[i].stale := true;
    endif;
  endfor;
end;

-- The write takes effect with the sweep_start pulse, while nothing is in flight.
ruleset b: Bucket; choice: 0..1 do
rule "index-layout write"
  mode = FREE & top.idle & idle_now(top) & memory_n[b] != bucket_size(choice)
  & (forall p: Part do
       !partition[p].lkq_valid & (forall t: Tag do !partition[p].lookup[t].busy endforall)
     endforall)
==>
begin
  memory_n[b] := bucket_size(choice);
  top.sweep_active := true;
  top.sweep_row := 0;
end;
endruleset;

-- PROPERTIES
invariant "a valid cache entry equals the memory's count"
  top.sweep_active
  | forall k: Bank do !top.cache[k].valid | top.cache[k].n = memory_n[top.cache[k].bucket] endforall;

invariant "credits, queue entries and lookups in flight add up to four"
  forall p: Part do
    partition[p].credits + top.queue[p].count + (partition[p].lkq_valid ? 1 : 0)
      + (top.credit[p] ? 1 : 0) = QUEUE_SLOTS
  endforall;

invariant "an open access belongs to an open lookup or a drain"
  forall i: Id do
    !access[i].open | access[i].stale
      | (top.table[i].open & !top.table[i].request & access[i].rest = top.table[i].rest)
      | top.table[i].drain
  endforall;

invariant "at most one ARID request in the AR stages"
  forall i: Id do
    !(top.pick.valid & top.ar.valid & top.pick.id = i & top.ar.id = i)
  endforall;

liveness "every lookup completes"
  mode = FREE
  | forall p: Part do forall t: Tag do !partition[p].lookup[t].busy endforall endforall;
