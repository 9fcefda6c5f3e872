-- one rule is one clock cycle of stages 2 and 3 and the slot table
const
  ENTRIES: 3;
  INDICES: 4;
  SLOTS: 4;
  MAX_COUNT: 3;
  QUEUE_CORNERS: 4;

type
  index_t: scalarset(INDICES);
  entry_t: 0..ENTRIES-1;
  slot_t: scalarset(SLOTS);
  corner_t: 0..2;
  count_t: 0..MAX_COUNT;
  amount_t: 1..3;
  kind_t: enum { HIT, BYPASS, DUP, MISS };

  cam_entry_t: record
    valid: boolean;
    tag: index_t;
    slot: slot_t;
  end;

  lookup_t: record
    kind: kind_t;
    slot: slot_t;
    source: corner_t;
  end;

  stage2_t: record
    valid: boolean;
    index: array [corner_t] of index_t;
    ideal_miss: array [corner_t] of boolean;
  end;

  stage3_t: record
    valid: boolean;
    index: array [corner_t] of index_t;
    ideal_miss: array [corner_t] of boolean;
    lookup: array [corner_t] of lookup_t;
    misses: 0..3;
  end;

  triangle_t: array [corner_t] of slot_t;

  retire_t: record
    valid: boolean;
    slot: slot_t;
    amount: amount_t;
  end;

var
  cam: array [entry_t] of cam_entry_t;
  count: array [slot_t] of count_t;
  free: array [slot_t] of boolean;

  stage2: stage2_t;
  stage3: stage3_t;
  previous: triangle_t;

  stage3_wait: boolean;
  stage2_ready: boolean;

  -- corners of triangles past stage 3 that name each slot and are not retired
  outstanding: array [slot_t] of count_t;

  -- reference: what each slot holds, and the cache as an ideal FIFO
  vertex: array [slot_t] of index_t;
  ideal: array [entry_t] of index_t;
  ideal_count: 0..ENTRIES;

-- functions

function held(s: slot_t): boolean;
begin
  return exists e: entry_t do cam[e].valid & cam[e].slot = s end;
end;

function named_downstream(s: slot_t): boolean;
begin
  return outstanding[s] > 0;
end;

function queued(): 0..SLOTS*MAX_COUNT;
var
  n: 0..SLOTS*MAX_COUNT;
begin
  n := 0;
  for s: slot_t do
    n := n + outstanding[s];
  end;
  return n;
end;

function free_count(): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if free[s] then n := n + 1; end;
  end;
  return n;
end;

-- the CAM is kept rotated so that the replacement pointer is always entry 0
function masked(e: entry_t): boolean;
begin
  return stage3.valid & e < stage3.misses;
end;

function known_slot(c: corner_t): boolean;
begin
  return stage3.lookup[c].kind = HIT | stage3.lookup[c].kind = BYPASS
       | (stage3.lookup[c].kind = DUP & stage3.lookup[stage3.lookup[c].source].kind != MISS);
end;

function known_value(c: corner_t): slot_t;
var
  source: corner_t;
begin
  source := c;
  if stage3.lookup[c].kind = DUP then
    source := stage3.lookup[c].source;
  end;
  if stage3.lookup[source].kind = HIT then
    return stage3.lookup[source].slot;
  end;
  return previous[stage3.lookup[source].source];
end;

-- stage 3 waits for free slots and on count saturation
function stage3_waits(): boolean;
var
  uses: 0..3;
begin
  if !stage3.valid then
    return false;
  end;
  if free_count() < stage3.misses then
    return true;
  end;
  for c: corner_t do
    if known_slot(c) then
      uses := 0;
      for d: corner_t do
        if known_slot(d) then
          if known_value(d) = known_value(c) then uses := uses + 1; end;
        end;
      end;
      if count[known_value(c)] + uses > MAX_COUNT then
        return true;
      end;
    end;
  end;
  return false;
end;

function ideal_holds(v: index_t): boolean;
begin
  return exists i: entry_t do i < ideal_count & ideal[i] = v end;
end;

-- the specification's lookup order: every corner against the cache after every earlier triangle
procedure ideal_lookup(var t: stage2_t);
begin
  for c: corner_t do
    t.ideal_miss[c] := !ideal_holds(t.index[c])
      & !(exists d: corner_t do d < c & t.index[d] = t.index[c] end);
  end;
  for c: corner_t do
    if t.ideal_miss[c] then
      if ideal_count = ENTRIES then
        for i: entry_t do
          if i + 1 < ENTRIES then ideal[i] := ideal[i+1]; end;
        end;
        ideal[ENTRIES-1] := t.index[c];
      else
        ideal[ideal_count] := t.index[c];
        ideal_count := ideal_count + 1;
      end;
    end;
  end;
end;

procedure cycle(var incoming: stage2_t; var retire: retire_t);
var
  stall: boolean;
  advance: boolean;
  slot: triangle_t;
  increment: array [slot_t] of 0..3;
  decrement: array [slot_t] of 0..3;
  result: stage3_t;
  lowest: slot_t;
  found: boolean;
begin
  stall := stage3_wait | (stage3.valid & queued() + 3 > QUEUE_CORNERS);
  if retire.valid then
    assert retire.amount <= outstanding[retire.slot] "retire of a slot that no triangle names";
  end;
  advance := !stage3.valid | !stall;
  for s: slot_t do
    increment[s] := 0;
    decrement[s] := 0;
  end;

  -- stage 2 compare, against the CAM as it stands at the start of the cycle
  result.valid := false;
  if stage2.valid & advance then
    result.valid := true;
    result.index := stage2.index;
    result.ideal_miss := stage2.ideal_miss;
    result.misses := 0;
    for c: corner_t do
      undefine result.lookup[c].slot;
      undefine result.lookup[c].source;
      found := false;
      for d: corner_t do
        if !found & d < c then
          if stage2.index[d] = stage2.index[c] then
            result.lookup[c].kind := DUP;
            result.lookup[c].source := d;
            found := true;
          end;
        end;
      end;
      if !found & stage3.valid then
        for d: corner_t do
          if !found & stage3.lookup[d].kind = MISS then
            if stage3.index[d] = stage2.index[c] then
              result.lookup[c].kind := BYPASS;
              result.lookup[c].source := d;
              found := true;
            end;
          end;
        end;
      end;
      if !found then
        for x: entry_t do
          if cam[x].valid & !masked(x) then
            if cam[x].tag = stage2.index[c] then
              assert !found "two entries match one index";
              result.lookup[c].kind := HIT;
              result.lookup[c].slot := cam[x].slot;
              found := true;
            end;
          end;
        end;
      end;
      if !found then
        result.lookup[c].kind := MISS;
        result.misses := result.misses + 1;
      end;
    end;
  end;

  -- stage 3: pop free slots, count references, write missed tags at the pointer
  if stage3.valid & !stall then
    for c: corner_t do
      switch stage3.lookup[c].kind
      case HIT:
        slot[c] := stage3.lookup[c].slot;
      case BYPASS:
        slot[c] := previous[stage3.lookup[c].source];
      case DUP:
        slot[c] := slot[stage3.lookup[c].source];
      case MISS:
        found := false;
        for s: slot_t do
          if !found & free[s] then
            lowest := s;
            found := true;
          end;
        end;
        assert found "miss without a free slot";
        assert !held(lowest) "free slot held by the CAM";
        assert !named_downstream(lowest) "free slot named by a triangle";
        free[lowest] := false;
        vertex[lowest] := stage3.index[c];
        slot[c] := lowest;
        for x: entry_t do
          if x + 1 < ENTRIES then
            cam[x] := cam[x+1];
          end;
        end;
        cam[ENTRIES-1].valid := true;
        cam[ENTRIES-1].tag := stage3.index[c];
        cam[ENTRIES-1].slot := lowest;
      end;
    end;
    for c: corner_t do
      assert (stage3.lookup[c].kind = MISS) = stage3.ideal_miss[c] "lookup differs from the ideal cache";
      assert vertex[slot[c]] = stage3.index[c] "slot holds another vertex";
      increment[slot[c]] := increment[slot[c]] + 1;
    end;
    previous := slot;
  end;

  -- retire: up to three corners of triangles that left stage 3 in earlier cycles
  if retire.valid then
    decrement[retire.slot] := retire.amount;
  end;

  -- free rule: count after the cycle's updates is zero and no entry holds the slot
  for s: slot_t do
    assert count[s] + increment[s] <= MAX_COUNT "count out of range";
    count[s] := count[s] + increment[s] - decrement[s];
  end;
  if retire.valid then
    outstanding[retire.slot] := outstanding[retire.slot] - retire.amount;
  end;
  if stage3.valid & !stall then
    for c: corner_t do
      outstanding[slot[c]] := outstanding[slot[c]] + 1;
    end;
  end;
  if advance then
    if result.valid then
      stage3 := result;
    else
      stage3.valid := false;
      undefine stage3.index;
      undefine stage3.ideal_miss;
      undefine stage3.lookup;
      undefine stage3.misses;
    end;
  end;
  for s: slot_t do
    if !free[s] & count[s] = 0 & !held(s) then
      assert !named_downstream(s) "slot freed while a triangle names it";
      if stage3.valid then
        for c: corner_t do
          assert !(stage3.lookup[c].kind = HIT & stage3.lookup[c].slot = s) "slot freed while a lookup names it";
        end;
      end;
      free[s] := true;
      undefine vertex[s];
    end;
  end;

  -- keep the previous triangle's slots only while a bypass needs them
  for c: corner_t do
    if !(stage3.valid & exists d: corner_t do stage3.lookup[d].kind = BYPASS & stage3.lookup[d].source = c end) then
      undefine previous[c];
    end;
  end;

  -- stage 2 load
  if advance | !stage2.valid then
    if incoming.valid then
      ideal_lookup(incoming);
      stage2 := incoming;
    else
      stage2.valid := false;
      undefine stage2.index;
      undefine stage2.ideal_miss;
    end;
  end;

  -- stall and ready are kept as state so that the guards stay cheap
  stage3_wait := stage3_waits();
  stage2_ready := !stage2.valid | !stage3.valid
                | !(stage3_wait | queued() + 3 > QUEUE_CORNERS);
end;

startstate "reset"
begin
  for e: entry_t do
    cam[e].valid := false;
    undefine cam[e].tag;
    undefine cam[e].slot;
  end;
  for s: slot_t do
    count[s] := 0;
    free[s] := true;
    undefine vertex[s];
  end;
  stage2.valid := false;
  undefine stage2.index;
  undefine stage2.ideal_miss;
  stage3.valid := false;
  undefine stage3.index;
  undefine stage3.ideal_miss;
  undefine stage3.lookup;
  undefine stage3.misses;
  undefine previous;
  for s: slot_t do
    outstanding[s] := 0;
  end;
  undefine ideal;
  ideal_count := 0;
  stage3_wait := false;
  stage2_ready := true;
end;

-- the engine offers a triangle only when stage 2 can take it, so stage 1 is not
-- kept; a cycle that retires takes no new triangle, to keep the rule count down
ruleset a: index_t; b: index_t; c: index_t do
  rule "cycle with a triangle"
    stage2_ready
  ==>
  var
    incoming: stage2_t;
    retire: retire_t;
  begin
    incoming.valid := true;
    incoming.index[0] := a;
    incoming.index[1] := b;
    incoming.index[2] := c;
    undefine incoming.ideal_miss;
    retire.valid := false;
    undefine retire.slot;
    undefine retire.amount;
    cycle(incoming, retire);
  end;
end;

rule "idle cycle"
  true
==>
var
  incoming: stage2_t;
  retire: retire_t;
begin
  incoming.valid := false;
  undefine incoming.index;
  undefine incoming.ideal_miss;
  retire.valid := false;
  undefine retire.slot;
  undefine retire.amount;
  cycle(incoming, retire);
end;

ruleset s: slot_t; n: amount_t do
  rule "cycle with a retire"
    n <= outstanding[s]
  ==>
  var
    incoming: stage2_t;
    retire: retire_t;
  begin
    incoming.valid := false;
    undefine incoming.index;
    undefine incoming.ideal_miss;
    retire.valid := true;
    retire.slot := s;
    retire.amount := n;
    cycle(incoming, retire);
  end;
end;

-- properties

invariant "a tag is held in at most one entry"
  forall e: entry_t do forall f: entry_t do
    (e != f & cam[e].valid & cam[f].valid) -> cam[e].tag != cam[f].tag
  end end;

invariant "an entry's slot holds the vertex of its tag"
  forall e: entry_t do cam[e].valid -> vertex[cam[e].slot] = cam[e].tag end;

invariant "the CAM equals the ideal FIFO when stages 2 and 3 are empty"
  (!stage2.valid & !stage3.valid) ->
    forall i: entry_t do
      i < ideal_count ->
        (cam[ENTRIES - ideal_count + i].valid & cam[ENTRIES - ideal_count + i].tag = ideal[i])
    end;

invariant "a free slot is unused"
  forall s: slot_t do free[s] -> (count[s] = 0 & !held(s) & !named_downstream(s)) end;

invariant "no slot leaks"
  forall s: slot_t do (count[s] = 0 & !held(s)) -> free[s] end;

invariant "a count equals the corners that name the slot"
  forall s: slot_t do
    count[s] = outstanding[s]
  end;

-- from every state a lookup that waits for slots or on saturation can go on;
-- a wait for room behind stage 3 always ends, because every retire is enabled
liveness "a waiting lookup proceeds"
  !stage3_wait;
