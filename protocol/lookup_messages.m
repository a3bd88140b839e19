-- SCOPE
-- Three ARIDs (partition 0 with tags 0 and 1, partition 1 with tag 0) and two buckets that share one
-- cache line with different tags. At this level the ARIDs behave alike, so they form one symmetric
-- set. With four ARIDs the state space passes 15 million states and the check does not finish in
-- five minutes. Bucket sizes are 0, 5 and 8, which gives every record shape: an empty record, a
-- record whose beat 1 is the final beat, and a record with a rest burst of two beats whose last
-- beat carries no position. Positions are ghost values that name their bucket and their index.
--
-- Each start state picks whether core resets may happen. Deadlock freedom is checked as liveness
-- in the start states without resets, since a reset ends every lookup and would satisfy it.
--
-- LEFT OUT
-- Timing, the input queues and their credits, arbitration and the hit-path queue are in the
-- pipeline model. Hit-path finals are delivered in any order. A fill is applied at any later step
-- instead of the next cycle, which allows more orders than the design has. The cap of n at 38, n
-- above 8, address arithmetic and bucket masking are not modelled. The sweep is one step.
--
-- DECISIONS
-- An error beat ends the lookup at once with status error. Where it is not the last beat of its
-- access, the ARID keeps a drain flag until that last beat, and a new record request on the ARID
-- waits for the drain. Otherwise the tag can be reused while the old access is open.
--
-- Every record with two OKAY beats fills the cache, also after a hit with n > 0.
--
-- Beats of accesses opened before a core reset arrive only during the sweep that follows the
-- reset. The memory obeys ARESETn, and the sweep outlasts any register stage on the channel. The
-- design cannot tell such a beat from one of a reopened ARID, so this is an assumption.
--
-- An index-layout write happens only while the lookup side is idle, because the register block
-- refuses it otherwise.
--
-- Every lookup that ends through R beats ends with status found, also for a record with n = 0.
-- Status empty is given only by a cache hit on an empty bucket.
--
-- COUNTEREXAMPLES
-- Each one is reproduced by setting its switch to false.
--
-- DRAIN_HOLDS_REQUEST: record beat 0 of an ARID returns an error, so the lookup ends and the
-- partition reuses the tag. The new lookup misses, and its record request is accepted while beat 1
-- of the old record is still due ("two accesses open on one ARID").
--
-- STALE_ONLY_IN_SWEEP: a record access is open at a core reset. After the sweep, a lookup on the
-- same tag misses and its record request meets the old access ("two accesses open on one ARID").
-- Had the memory answered first, the old beats would have been taken as the new lookup's data.

const
  DRAIN_HOLDS_REQUEST: true;
  STALE_ONLY_IN_SWEEP: true;

  MAX_N: 8;
  REST_BEATS: 2;

type
  Arid: scalarset(3);
  Bucket: scalarset(2);
  Count: 0..MAX_N;
  Index: 0..MAX_N + 4;   -- first position of a beat, up to the end of the last block
  Phase: enum { IDLE, RECORD_WAIT, RECORD_OPEN, REST_WAIT, REST_OPEN };

  -- PARTITION SIDE
  Lookup: record
    busy: boolean;
    bucket: Bucket;
    got: Count;          -- positions received so far
  end;

  -- TOP SIDE
  Entry: record
    queued: boolean;     -- waiting for the cache read
    phase: Phase;
    drain: boolean;      -- an errored access still open at the memory
    bucket: Bucket;
    rest: Bucket;        -- rest-of-list pointer from record beat 0
    n: Count;
    left: Count;         -- positions not yet forwarded
    beat: 0..1;          -- record beat expected next
  end;

  Fill: record
    valid: boolean;
    bucket: Bucket;
    n: Count;
  end;

  Line: record
    valid: boolean;
    tag: Bucket;
    n: Count;
  end;

  -- MEMORY SIDE
  Access: record
    open: boolean;
    stale: boolean;      -- opened before the last core reset
    rest: boolean;
    bucket: Bucket;
    beat: 0..REST_BEATS-1;
  end;

var
  resets_allowed: boolean;
  memory_n: array [Bucket] of Count;
  lookup: array [Arid] of Lookup;
  entry: array [Arid] of Entry;
  hit_final: array [Arid] of boolean;
  fill: array [Arid] of Fill;
  line: Line;
  sweeping: boolean;
  access: array [Arid] of Access;

function min(a: Count; b: Count): Count;
begin
  if a < b then return a; else return b; endif;
end;

-- Bucket sizes 0, 5 and 8
function bucket_size(choice: 0..2): Count;
begin
  if choice = 0 then return 0; elsif choice = 1 then return 5; else return 8; endif;
end;

procedure clear_entry(i: Arid);
begin
  entry[i].queued := false;
  entry[i].phase := IDLE;
  entry[i].drain := false;
  undefine entry[i].bucket;
  undefine entry[i].rest;
  undefine entry[i].n;
  undefine entry[i].left;
  undefine entry[i].beat;
end;

procedure end_entry(i: Arid);
var
  drain: boolean;
begin
  drain := entry[i].drain;
  clear_entry(i);
  entry[i].drain := drain;
end;

procedure clear_lookup(i: Arid);
begin
  lookup[i].busy := false;
  undefine lookup[i].bucket;
  undefine lookup[i].got;
end;

procedure close_access(i: Arid);
begin
  access[i].open := false;
  access[i].stale := false;
  undefine access[i].rest;
  undefine access[i].bucket;
  undefine access[i].beat;
end;

procedure clear_fill(i: Arid);
begin
  fill[i].valid := false;
  undefine fill[i].bucket;
  undefine fill[i].n;
end;

-- Fills of one ARID write in order.
procedure apply_fill(i: Arid);
begin
  assert !sweeping "fill during a sweep";
  line.valid := true;
  line.tag := fill[i].bucket;
  line.n := fill[i].n;
  clear_fill(i);
end;

-- RESULT BEATS AT THE PARTITION
procedure data_beat(i: Arid; bucket: Bucket; first: Index; count: Count);
begin
  assert lookup[i].busy "data beat for a lookup that is not open";
  assert lookup[i].bucket = bucket "data beat carries another bucket's positions";
  if count > 0 then
    assert first = lookup[i].got "positions out of order or repeated";
    assert lookup[i].got + count <= memory_n[bucket] "more positions than the bucket holds";
    lookup[i].got := lookup[i].got + count;
  endif;
end;

procedure final_found(i: Arid);
begin
  assert lookup[i].busy "final beat for a lookup that is not open";
  assert lookup[i].got = memory_n[lookup[i].bucket] "found result misses positions";
  clear_lookup(i);
end;

procedure final_error(i: Arid);
begin
  assert lookup[i].busy "error final for a lookup that is not open";
  clear_lookup(i);
end;

procedure final_empty(i: Arid);
begin
  assert lookup[i].busy "empty final for a lookup that is not open";
  assert memory_n[lookup[i].bucket] = 0 "empty final for a bucket with positions";
  clear_lookup(i);
end;

-- R BEAT AT THE TOP
-- The memory's side of the beat: the bucket its address belongs to, the index of its first
-- position, and beat 0's n and rest pointer.
procedure r_beat(i: Arid; failed: boolean; last: boolean; stale: boolean; bucket: Bucket;
                 first: Index);
var
  count: Count;
begin
  alias e: entry[i] do

  if e.drain then
    if last then
      e.drain := false;
    endif;

  elsif e.phase = RECORD_OPEN & e.beat = 0 then
    assert !last "record beat 0 marked last";
    if failed then
      final_error(i);
      e.drain := true;
      end_entry(i);
    else
      e.n := memory_n[bucket];
      e.rest := bucket;
      count := min(e.n, 2);
      e.left := e.n - count;
      e.beat := 1;
      data_beat(i, bucket, first, count);
    endif;

  elsif e.phase = RECORD_OPEN then
    assert last "record beat 1 not marked last";
    if failed then
      final_error(i);
      end_entry(i);
    else
      count := min(e.left, 4);
      e.left := e.left - count;
      data_beat(i, bucket, first, count);
      assert bucket = e.bucket "fill from another bucket's record";
      if fill[i].valid then
        apply_fill(i);
      endif;
      fill[i].valid := true;
      fill[i].bucket := e.bucket;
      fill[i].n := e.n;
      if e.n <= 6 then
        final_found(i);
        end_entry(i);
      else
        e.phase := REST_WAIT;
        undefine e.beat;
      endif;
    endif;

  elsif e.phase = REST_OPEN then
    if failed then
      final_error(i);
      e.drain := !last;
      end_entry(i);
    else
      count := min(e.left, 4);
      e.left := e.left - count;
      data_beat(i, bucket, first, count);
      if last then
        final_found(i);
        end_entry(i);
      endif;
    endif;

  else
    -- No open access on this ARID: the beat is dropped.
    assert stale "beat on an ARID with no open access";
  endif;

  endalias;
end;

procedure core_reset();
begin
  for i: Arid do
    clear_lookup(i);
    clear_entry(i);
    hit_final[i] := false;
    clear_fill(i);
    if access[i].open then
      access[i].stale := true;
    endif;
  endfor;
  sweeping := true;
end;

function top_idle(): boolean;
begin
  return forall i: Arid do
    entry[i].phase = IDLE & !entry[i].queued & !entry[i].drain
      & !hit_final[i] & !fill[i].valid
  endforall;
end;

function rest_waiting(): boolean;
begin
  return exists i: Arid do entry[i].phase = REST_WAIT endexists;
end;

-- START
ruleset mode: boolean; valid: boolean; tag: Bucket; choice: 0..2 do
startstate "power up"
  resets_allowed := mode;
  for b: Bucket do
    memory_n[b] := 0;
  endfor;
  for i: Arid do
    clear_lookup(i);
    clear_entry(i);
    hit_final[i] := false;
    clear_fill(i);
    close_access(i);
  endfor;
  -- The cache powers up with any content.
  line.valid := valid;
  line.tag := tag;
  line.n := bucket_size(choice);
  sweeping := true;
end;
endruleset;

-- PARTITIONS
ruleset i: Arid; b: Bucket do
rule "partition issues a lookup"
  !lookup[i].busy
==>
begin
  lookup[i].busy := true;
  lookup[i].bucket := b;
  lookup[i].got := 0;
  assert entry[i].phase = IDLE & !entry[i].queued "tag reused while its lookup is open";
  entry[i].queued := true;
  entry[i].bucket := b;
end;
endruleset;

-- CACHE READ AND COMPARE
ruleset i: Arid do
rule "cache read"
  entry[i].queued & !sweeping
==>
begin
  entry[i].queued := false;
  if line.valid & line.tag = entry[i].bucket & line.n = 0 then
    hit_final[i] := true;
    undefine entry[i].bucket;
  else
    entry[i].phase := RECORD_WAIT;
  endif;
end;
endruleset;

ruleset i: Arid do
rule "hit-path final"
  hit_final[i]
==>
begin
  hit_final[i] := false;
  final_empty(i);
end;
endruleset;

ruleset i: Arid do
rule "fill writes the line"
  fill[i].valid
==>
begin
  apply_fill(i);
end;
endruleset;

-- AR ISSUE
ruleset i: Arid do
rule "record request"
  entry[i].phase = RECORD_WAIT & !rest_waiting()
  & (!DRAIN_HOLDS_REQUEST | !entry[i].drain)
==>
begin
  assert !access[i].open "two accesses open on one ARID";
  access[i].open := true;
  access[i].stale := false;
  access[i].rest := false;
  access[i].bucket := entry[i].bucket;
  access[i].beat := 0;
  entry[i].phase := RECORD_OPEN;
  entry[i].beat := 0;
end;
endruleset;

ruleset i: Arid do
rule "rest request"
  entry[i].phase = REST_WAIT
==>
begin
  assert !access[i].open "two accesses open on one ARID";
  access[i].open := true;
  access[i].stale := false;
  access[i].rest := true;
  access[i].bucket := entry[i].rest;
  access[i].beat := 0;
  entry[i].phase := REST_OPEN;
end;
endruleset;

-- MEMORY
-- Beats of one ARID leave in order, different ARIDs in any order. Any beat can carry an error.
-- The guard depends on the memory alone, so the top never holds R back.
ruleset i: Arid; failed: boolean do
rule "R beat"
  access[i].open & (!access[i].stale | sweeping | !STALE_ONLY_IN_SWEEP)
==>
var
  last: boolean;
  stale: boolean;
  first: Index;
  bucket: Bucket;
begin
  bucket := access[i].bucket;
  stale := access[i].stale;
  if access[i].rest then
    first := 6 + 4 * access[i].beat;
    last := access[i].beat = REST_BEATS - 1;
  else
    first := 2 * access[i].beat;
    last := access[i].beat = 1;
  endif;
  if last then
    close_access(i);
  else
    access[i].beat := access[i].beat + 1;
  endif;
  r_beat(i, failed, last, stale, bucket, first);
end;
endruleset;

-- RESET AND SWEEP
rule "core reset"
  resets_allowed
==>
begin
  core_reset();
end;

rule "sweep ends"
  sweeping
==>
begin
  line.valid := false;
  undefine line.tag;
  undefine line.n;
  sweeping := false;
  if STALE_ONLY_IN_SWEEP then
    for i: Arid do
      if access[i].stale then
        close_access(i);
      endif;
    endfor;
  endif;
end;

ruleset b: Bucket; choice: 0..2 do
rule "index-layout write"
  top_idle() & memory_n[b] != bucket_size(choice)
==>
begin
  memory_n[b] := bucket_size(choice);
  sweeping := true;
end;
endruleset;

-- PROPERTIES
invariant "a valid cache entry equals the memory's count"
  sweeping | !line.valid | line.n = memory_n[line.tag];

invariant "an open access belongs to an open record, rest or drain"
  forall i: Arid do
    !access[i].open | access[i].stale
      | (access[i].rest & entry[i].phase = REST_OPEN)
      | (!access[i].rest & entry[i].phase = RECORD_OPEN)
      | entry[i].drain
  endforall;

invariant "an open record or rest has its access"
  forall i: Arid do
    (entry[i].phase != RECORD_OPEN & entry[i].phase != REST_OPEN)
      | (access[i].open & !access[i].stale)
  endforall;

invariant "a top entry is in use only for an open lookup"
  forall i: Arid do
    (entry[i].phase = IDLE & !entry[i].queued & !hit_final[i]) | lookup[i].busy
  endforall;

liveness "every lookup completes"
  resets_allowed | forall i: Arid do !lookup[i].busy endforall;
