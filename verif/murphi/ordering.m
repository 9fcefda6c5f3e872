-- engine 0 is always on, always hits one slot and gets runs of one triangle;
-- engine 1 stands for a switched slice (2 or 3) and carries the slot life
const
  ENGINES: 2;
  SWITCHED: 1;
  SLOTS: 2;
  MAX_COUNT: 2;
  TOKEN_DEPTH: 2;
  MAX_RUN: 2;
  MAX_RUNS: 1;
  WINDOW: 2;
  TRI_DEPTH: 2;
  RSP_ENTRIES: 2;
  RAST_DEPTH: 2;
  REF_DEPTH: 16;
  OFFSET_MAX: 15;
  ID_MAX: 7;
  GRANT_MAX: 4;
  OWED_MAX: 16;

type
  engine_t: 0..ENGINES-1;
  slot_t: 0..SLOTS-1;
  run_length_t: 1..MAX_RUN;
  offset_t: 0..OFFSET_MAX;
  id_t: 0..ID_MAX;
  tag_t: 0..RSP_ENTRIES-1;

  token_t: record
    order: boolean;
    engine: engine_t;
    count: run_length_t;
    enable: boolean;
  end;

  run_t: record
    next: offset_t;
    left: run_length_t;
  end;

  entry_t: record
    valid: boolean;
    engine: engine_t;
    slot: slot_t;
    id: id_t;
  end;

  slot_state_t: record
    count: 0..MAX_COUNT;
    cached: boolean;
    shading: boolean;
    written: boolean;
    free: boolean;
  end;

  tri_t: record
    slot: slot_t;
    id: id_t;
  end;

  read_t: record
    slot: slot_t;
    tag: tag_t;
  end;

  slice_t: record
    grant: 0..GRANT_MAX;
    cache_valid: boolean;
    cache_slot: slot_t;
    slots: array [slot_t] of slot_state_t;
    tri: array [0..TRI_DEPTH-1] of tri_t;
    tri_count: 0..TRI_DEPTH;
    reads: array [0..RSP_ENTRIES-1] of read_t;
    read_count: 0..RSP_ENTRIES;
  end;

  sequence_t: enum { ENABLED, DRAINING, CLAMPED, RESETTING, DRAINED, ENABLING, RELEASED };

  beat_t: record
    zero: boolean;
    engine: engine_t;
    slot: slot_t;
    written: boolean;
  end;

  response_t: record
    state: enum { R_FREE, R_WAIT, R_FULL };
    engine: engine_t;
    slot: slot_t;
    beat: beat_t;
  end;

  raster_t: record
    valid: boolean;
    engine: engine_t;
    slot: slot_t;
    state: enum { T_IDLE, T_REQ };
    rank: tag_t;
  end;

  host_t: enum { H_ON, H_DISABLE_SENT, H_DRAINED, H_POWER_OFF, H_ENABLE_SENT };

var
  -- token channel and decoder
  tokens: array [0..TOKEN_DEPTH-1] of token_t;
  token_count: 0..TOKEN_DEPTH;
  tok_error: boolean;

  -- engine sequencing in the configuration block
  sequence: array [engine_t] of sequence_t;
  clamp: array [engine_t] of boolean;
  slice_reset: array [engine_t] of boolean;
  tok_drained: array [engine_t] of boolean;
  powered: array [engine_t] of boolean;

  -- merge, offsets counted from the output pointer
  runs: array [engine_t] of array [0..MAX_RUNS-1] of run_t;
  run_count: array [engine_t] of 0..MAX_RUNS;
  next_offset: offset_t;
  window: array [0..WINDOW-1] of entry_t;
  unretired: array [engine_t] of 0..RAST_DEPTH;

  -- slices
  slice: array [engine_t] of slice_t;

  -- attribute response buffer
  rsp: array [tag_t] of response_t;
  rsp_count: 0..RSP_ENTRIES;

  -- environment: host, power manager, engines, rasterizer
  host: host_t;
  owed: array [engine_t] of 0..OWED_MAX;
  pending: array [engine_t] of boolean;
  pending_hit: array [engine_t] of boolean;
  engine_next: array [engine_t] of id_t;
  raster: array [0..RAST_DEPTH-1] of raster_t;
  raster_count: 0..RAST_DEPTH;
  raster_requests: 0..RSP_ENTRIES;

  -- reference: engine of each API position from the output pointer on
  reference: array [0..REF_DEPTH-1] of engine_t;
  reference_count: 0..REF_DEPTH;

-- functions

function slice_enabled(k: engine_t): boolean;
begin
  return powered[k] & !slice_reset[k];
end;

function find_free(k: engine_t): boolean;
begin
  return exists s: slot_t do slice[k].slots[s].free end;
end;

function named_by_request(k: engine_t; s: slot_t): boolean;
begin
  return (exists t: tag_t do rsp[t].state = R_WAIT & rsp[t].engine = k & rsp[t].slot = s end)
       | (exists i: 0..RSP_ENTRIES-1 do i < slice[k].read_count & slice[k].reads[i].slot = s end);
end;

function named_by_triangle(k: engine_t; s: slot_t): boolean;
begin
  return (exists i: 0..TRI_DEPTH-1 do i < slice[k].tri_count & slice[k].tri[i].slot = s end)
       | (exists w: 0..WINDOW-1 do window[w].valid & window[w].engine = k & window[w].slot = s end)
       | (exists r: 0..RAST_DEPTH-1 do r < raster_count & raster[r].engine = k & raster[r].slot = s end);
end;

function slice_idle(k: engine_t): boolean;
begin
  return slice[k].grant = 0 & slice[k].tri_count = 0 & slice[k].read_count = 0
       & forall s: slot_t do !slice[k].slots[s].shading end;
end;

function drain_done(k: engine_t): boolean;
begin
  return run_count[k] = 0
       & (forall w: 0..WINDOW-1 do !(window[w].valid & window[w].engine = k) end)
       & unretired[k] = 0
       & (forall t: tag_t do !(rsp[t].state = R_WAIT & rsp[t].engine = k) end);
end;

procedure clear_window_entry(w: 0..WINDOW-1);
begin
  window[w].valid := false;
  undefine window[w].engine;
  undefine window[w].slot;
  undefine window[w].id;
end;

procedure clear_slot(k: engine_t; s: slot_t);
begin
  slice[k].slots[s].count := 0;
  slice[k].slots[s].cached := false;
  slice[k].slots[s].shading := false;
  slice[k].slots[s].written := false;
  slice[k].slots[s].free := true;
end;

-- control state of a slice takes its reset value; the macros keep nothing usable
procedure reset_slice(k: engine_t);
begin
  if pending[k] then
    pending_hit[k] := false;
  end;
  slice[k].grant := 0;
  slice[k].cache_valid := false;
  undefine slice[k].cache_slot;
  for s: slot_t do
    clear_slot(k, s);
  end;
  undefine slice[k].tri;
  slice[k].tri_count := 0;
  undefine slice[k].reads;
  slice[k].read_count := 0;
end;

procedure free_if_unused(k: engine_t; s: slot_t);
begin
  if slice[k].slots[s].count = 0 & !slice[k].slots[s].cached then
    assert !named_by_triangle(k, s) "slot freed while a triangle names it";
    assert !named_by_request(k, s) "slot freed while a request names it";
    slice[k].slots[s].free := true;
    slice[k].slots[s].written := false;
  end;
end;

-- startstate: engine 0 enabled, engine 1 drained, clamped, in reset and powered

startstate "chip reset"
begin
  undefine tokens;
  token_count := 0;
  tok_error := false;

  for k: engine_t do
    undefine runs[k];
    run_count[k] := 0;
    unretired[k] := 0;
    powered[k] := true;
    owed[k] := 0;
    pending[k] := false;
    undefine pending_hit[k];
    reset_slice(k);
    engine_next[k] := 0;
  end;
  slice[0].cache_valid := true;
  slice[0].cache_slot := 0;
  slice[0].slots[0].cached := true;
  slice[0].slots[0].written := true;
  slice[0].slots[0].free := false;
  sequence[0] := ENABLED;
  clamp[0] := false;
  slice_reset[0] := false;
  tok_drained[0] := false;
  sequence[SWITCHED] := DRAINED;
  clamp[SWITCHED] := true;
  slice_reset[SWITCHED] := true;
  tok_drained[SWITCHED] := true;

  next_offset := 0;
  for w: 0..WINDOW-1 do
    clear_window_entry(w);
  end;

  for t: tag_t do
    rsp[t].state := R_FREE;
    undefine rsp[t].engine;
    undefine rsp[t].slot;
    undefine rsp[t].beat;
  end;
  rsp_count := 0;

  host := H_DRAINED;
  undefine raster;
  raster_count := 0;
  raster_requests := 0;
  undefine reference;
  reference_count := 0;
end;

-- host: ordering tokens

ruleset k: engine_t; n: run_length_t do
  rule "host sends an ordering token"
    token_count < TOKEN_DEPTH
    & (k = SWITCHED ? (host = H_ON | host = H_ENABLE_SENT) : n = 1)
  ==>
  begin
    assert reference_count + n <= REF_DEPTH "reference overflow";
    tokens[token_count].order := true;
    tokens[token_count].engine := k;
    tokens[token_count].count := n;
    undefine tokens[token_count].enable;
    token_count := token_count + 1;
    for i: 1..MAX_RUN do
      if i <= n then
        reference[reference_count] := k;
        reference_count := reference_count + 1;
      end;
    end;
    owed[k] := owed[k] + n;
  end;
end;

-- host and power manager: power cycling of engine 1

rule "host sends the disable packet"
  token_count < TOKEN_DEPTH & host = H_ON
==>
begin
  tokens[token_count].order := false;
  undefine tokens[token_count].engine;
  undefine tokens[token_count].count;
  tokens[token_count].enable := false;
  token_count := token_count + 1;
  host := H_DISABLE_SENT;
end;

rule "host sees tok_drained rise"
  host = H_DISABLE_SENT & tok_drained[SWITCHED]
==>
begin
  host := H_DRAINED;
end;

rule "power manager switches VDD_SW off"
  host = H_DRAINED & powered[SWITCHED]
==>
begin
  assert tok_drained[SWITCHED] & clamp[SWITCHED] & slice_reset[SWITCHED] "power off with the clamp open or the slice out of reset";
  assert owed[SWITCHED] = 0 & !pending[SWITCHED] "power off with triangles owed";
  powered[SWITCHED] := false;
  undefine slice[SWITCHED];
  host := H_POWER_OFF;
end;

-- the slice reset is still asserted, so control state comes up at its reset value
rule "power manager switches VDD_SW on"
  host = H_POWER_OFF
==>
begin
  assert slice_reset[SWITCHED] "power on without the slice reset";
  powered[SWITCHED] := true;
  reset_slice(SWITCHED);
  host := H_DRAINED;
end;

rule "host sends the enable packet"
  token_count < TOKEN_DEPTH & host = H_DRAINED & powered[SWITCHED]
==>
begin
  tokens[token_count].order := false;
  undefine tokens[token_count].engine;
  undefine tokens[token_count].count;
  tokens[token_count].enable := true;
  token_count := token_count + 1;
  host := H_ENABLE_SENT;
end;

rule "host sees tok_drained fall"
  host = H_ENABLE_SENT & !tok_drained[SWITCHED]
==>
begin
  host := H_ON;
end;

-- token decoder

rule "decoder: ordering token"
  token_count > 0 & tokens[0].order
  & sequence[tokens[0].engine] != ENABLING & sequence[tokens[0].engine] != RELEASED
  & !(sequence[tokens[0].engine] = ENABLED & run_count[tokens[0].engine] = MAX_RUNS)
==>
var
  k: engine_t;
  n: run_length_t;
begin
  k := tokens[0].engine;
  n := tokens[0].count;
  if sequence[k] = ENABLED then
    assert slice_enabled(k) "grant to a slice in reset";
    runs[k][run_count[k]].next := next_offset;
    runs[k][run_count[k]].left := n;
    run_count[k] := run_count[k] + 1;
    next_offset := next_offset + n;
    slice[k].grant := slice[k].grant + n;
  else
    tok_error := true;
  end;
  for i: 0..TOKEN_DEPTH-1 do
    if i+1 < token_count then
      tokens[i] := tokens[i+1];
    else
      undefine tokens[i];
    end;
  end;
  token_count := token_count - 1;
end;

rule "decoder: configuration packet"
  token_count > 0 & !tokens[0].order
  & (sequence[SWITCHED] = ENABLED | sequence[SWITCHED] = DRAINED)
==>
begin
  if tokens[0].enable & sequence[SWITCHED] = DRAINED then
    sequence[SWITCHED] := ENABLING;
  elsif !tokens[0].enable & sequence[SWITCHED] = ENABLED then
    sequence[SWITCHED] := DRAINING;
  end;
  for i: 0..TOKEN_DEPTH-1 do
    if i+1 < token_count then
      tokens[i] := tokens[i+1];
    else
      undefine tokens[i];
    end;
  end;
  token_count := token_count - 1;
end;

-- configuration block: drain and power-up sequence of engine 1

rule "drain ends, clamp set"
  sequence[SWITCHED] = DRAINING & drain_done(SWITCHED)
==>
begin
  assert slice_idle(SWITCHED) "drain ended with work left in the slice";
  sequence[SWITCHED] := CLAMPED;
  clamp[SWITCHED] := true;
end;

rule "slice reset asserted"
  sequence[SWITCHED] = CLAMPED
==>
begin
  sequence[SWITCHED] := RESETTING;
  slice_reset[SWITCHED] := true;
  reset_slice(SWITCHED);
end;

rule "tok_drained rises"
  sequence[SWITCHED] = RESETTING
==>
begin
  assert clamp[SWITCHED] & slice_reset[SWITCHED] "tok_drained before clamp and reset";
  sequence[SWITCHED] := DRAINED;
  tok_drained[SWITCHED] := true;
end;

rule "slice reset released"
  sequence[SWITCHED] = ENABLING
==>
begin
  assert powered[SWITCHED] "slice reset released without power";
  sequence[SWITCHED] := RELEASED;
  slice_reset[SWITCHED] := false;
end;

rule "clamp opens, engine enabled"
  sequence[SWITCHED] = RELEASED
==>
begin
  assert slice_idle(SWITCHED) "clamp opened on a busy slice";
  sequence[SWITCHED] := ENABLED;
  clamp[SWITCHED] := false;
  tok_drained[SWITCHED] := false;
end;

-- engines: a triangle is presented once the host owes it, before or after its token

ruleset k: engine_t; hit: boolean do
  rule "engine presents a triangle"
    !pending[k] & owed[k] > 0 & (k = SWITCHED | hit)
    & (!hit | (slice_enabled(k) & slice[k].cache_valid))
  ==>
  begin
    pending[k] := true;
    pending_hit[k] := hit;
    owed[k] := owed[k] - 1;
  end;
end;

-- index port and lookup: ready while a grant is left

ruleset k: engine_t do
  rule "slice takes a triangle"
    pending[k] & slice_enabled(k) & slice[k].grant > 0 & slice[k].tri_count < TRI_DEPTH
    & (pending_hit[k] -> slice[k].slots[slice[k].cache_slot].count < MAX_COUNT)
    & (!pending_hit[k] -> find_free(k))
  ==>
  var
    s: slot_t;
  begin
    if pending_hit[k] then
      assert slice[k].cache_valid "hit without a cache entry";
      s := slice[k].cache_slot;
    else
      for f: slot_t do
        if slice[k].slots[f].free then
          s := f;
        end;
      end;
      assert !named_by_triangle(k, s) "slot reused while a triangle names it";
      assert !named_by_request(k, s) "slot reused while a request names it";
      slice[k].slots[s].free := false;
      slice[k].slots[s].shading := true;
      slice[k].slots[s].written := false;
      if slice[k].cache_valid then
        slice[k].slots[slice[k].cache_slot].cached := false;
        free_if_unused(k, slice[k].cache_slot);
      end;
      slice[k].cache_valid := true;
      slice[k].cache_slot := s;
      slice[k].slots[s].cached := true;
    end;
    slice[k].slots[s].count := slice[k].slots[s].count + 1;
    slice[k].tri[slice[k].tri_count].slot := s;
    slice[k].tri[slice[k].tri_count].id := engine_next[k];
    slice[k].tri_count := slice[k].tri_count + 1;
    engine_next[k] := engine_next[k] + 1;
    slice[k].grant := slice[k].grant - 1;
    pending[k] := false;
    undefine pending_hit[k];
  end;
end;

-- engine shades a requested vertex, in any order

ruleset k: engine_t; s: slot_t do
  rule "engine returns a shaded vertex"
    slice_enabled(k) & slice[k].slots[s].shading
  ==>
  begin
    slice[k].slots[s].shading := false;
    slice[k].slots[s].written := true;
  end;
end;

-- merge takes the head of a slice's triangle queue

ruleset k: engine_t do
  rule "merge takes a triangle"
    !clamp[k] & slice[k].tri_count > 0
    & slice[k].slots[slice[k].tri[0].slot].written
    & run_count[k] > 0 & runs[k][0].next < WINDOW
  ==>
  var
    w: offset_t;
  begin
    assert slice_enabled(k) "slice output read unclamped while off or in reset";
    w := runs[k][0].next;
    assert !window[w].valid "fetch-ahead entry overwritten";
    window[w].valid := true;
    window[w].engine := k;
    window[w].slot := slice[k].tri[0].slot;
    window[w].id := slice[k].tri[0].id;
    for i: 0..TRI_DEPTH-1 do
      if i+1 < slice[k].tri_count then
        slice[k].tri[i] := slice[k].tri[i+1];
      else
        undefine slice[k].tri[i];
      end;
    end;
    slice[k].tri_count := slice[k].tri_count - 1;
    if runs[k][0].left = 1 then
      for i: 0..MAX_RUNS-1 do
        if i+1 < run_count[k] then
          runs[k][i] := runs[k][i+1];
        else
          undefine runs[k][i];
        end;
      end;
      run_count[k] := run_count[k] - 1;
    else
      runs[k][0].next := runs[k][0].next + 1;
      runs[k][0].left := runs[k][0].left - 1;
    end;
  end;
end;

-- a slice that offers a triangle without a run is an unexpected message
invariant "triangle without a run"
  forall k: engine_t do
    (!clamp[k] & slice[k].tri_count > 0) -> slice[k].grant + run_count[k] > 0
  end;

-- triangle output to setup, API order checked against the reference

rule "tri_* output"
  window[0].valid & raster_count < RAST_DEPTH
==>
var
  k: engine_t;
begin
  k := window[0].engine;
  assert reference_count > 0 & reference[0] = k "triangle out of API order (engine)";
  assert window[0].id = 0 "triangle out of engine order";
  assert slice[k].slots[window[0].slot].written "triangle output before its vertex";

  raster[raster_count].valid := true;
  raster[raster_count].engine := k;
  raster[raster_count].slot := window[0].slot;
  raster[raster_count].state := T_IDLE;
  undefine raster[raster_count].rank;
  raster_count := raster_count + 1;
  unretired[k] := unretired[k] + 1;

  for i: 0..REF_DEPTH-1 do
    if i+1 < reference_count then
      reference[i] := reference[i+1];
    else
      undefine reference[i];
    end;
  end;
  reference_count := reference_count - 1;

  -- advance the output pointer and renumber everything counted from it
  for w: 0..WINDOW-2 do
    if window[w+1].valid then
      window[w] := window[w+1];
    else
      clear_window_entry(w);
    end;
  end;
  clear_window_entry(WINDOW-1);
  assert next_offset > 0 "output pointer passed the decoder";
  next_offset := next_offset - 1;
  for j: engine_t do
    for i: 0..MAX_RUNS-1 do
      if i < run_count[j] then
        assert runs[j][i].next > 0 "output pointer passed a run";
        runs[j][i].next := runs[j][i].next - 1;
      end;
    end;
  end;
  for w: 0..WINDOW-1 do
    if window[w].valid & window[w].engine = k then
      window[w].id := window[w].id - 1;
    end;
  end;
  if slice_enabled(k) then
    for i: 0..TRI_DEPTH-1 do
      if i < slice[k].tri_count then
        slice[k].tri[i].id := slice[k].tri[i].id - 1;
      end;
    end;
  end;
  engine_next[k] := engine_next[k] - 1;
end;

-- rasterizer: at most one attribute request per triangle, retire after its beat

ruleset r: 0..RAST_DEPTH-1 do
  rule "attr_req_* accepted"
    r < raster_count & raster[r].state = T_IDLE & rsp_count < RSP_ENTRIES
  ==>
  var
    t: tag_t;
    k: engine_t;
  begin
    k := raster[r].engine;
    raster[r].state := T_REQ;
    raster[r].rank := raster_requests;
    raster_requests := raster_requests + 1;

    t := rsp_count;
    assert rsp[t].state = R_FREE "response entry reused";
    rsp[t].engine := k;
    rsp[t].slot := raster[r].slot;
    rsp_count := rsp_count + 1;
    if sequence[k] = DRAINED then
      tok_error := true;
      rsp[t].state := R_FULL;
      rsp[t].beat.zero := true;
      undefine rsp[t].beat.engine;
      undefine rsp[t].beat.slot;
      undefine rsp[t].beat.written;
    else
      assert slice_enabled(k) "read sent to a slice that is off or in reset";
      rsp[t].state := R_WAIT;
      assert slice[k].read_count < RSP_ENTRIES "slice read queue overflow";
      slice[k].reads[slice[k].read_count].slot := raster[r].slot;
      slice[k].reads[slice[k].read_count].tag := t;
      slice[k].read_count := slice[k].read_count + 1;
    end;
  end;
end;

ruleset k: engine_t do
  rule "slice returns an attribute beat"
    !clamp[k] & slice[k].read_count > 0
  ==>
  var
    t: tag_t;
    s: slot_t;
  begin
    assert slice_enabled(k) "slice output read unclamped while off or in reset";
    t := slice[k].reads[0].tag;
    s := slice[k].reads[0].slot;
    assert rsp[t].state = R_WAIT & rsp[t].engine = k "beat for an entry that does not wait for it";
    rsp[t].state := R_FULL;
    rsp[t].beat.zero := false;
    rsp[t].beat.engine := k;
    rsp[t].beat.slot := s;
    rsp[t].beat.written := slice[k].slots[s].written;
    for i: 0..RSP_ENTRIES-1 do
      if i+1 < slice[k].read_count then
        slice[k].reads[i] := slice[k].reads[i+1];
      else
        undefine slice[k].reads[i];
      end;
    end;
    slice[k].read_count := slice[k].read_count - 1;
  end;
end;

rule "attr_rsp_* accepted"
  rsp_count > 0 & rsp[0].state = R_FULL
==>
var
  found: boolean;
begin
  found := false;
  for r: 0..RAST_DEPTH-1 do
    if r < raster_count then
      if raster[r].state = T_REQ then
        if raster[r].rank = 0 then
          assert !rsp[0].beat.zero "zero beat for an engine not drained";
          assert rsp[0].beat.engine = raster[r].engine
               & rsp[0].beat.slot = raster[r].slot "beat carries another vertex";
          assert rsp[0].beat.written "beat from a slot without a vertex";
          raster[r].state := T_IDLE;
          undefine raster[r].rank;
          found := true;
        else
          raster[r].rank := raster[r].rank - 1;
        end;
      end;
    end;
  end;
  assert found "beat without a request";
  raster_requests := raster_requests - 1;

  -- entries are kept in request order, so tags in flight move down with them
  for t: tag_t do
    if t+1 < rsp_count then
      rsp[t] := rsp[t+1];
    else
      rsp[t].state := R_FREE;
      undefine rsp[t].engine;
      undefine rsp[t].slot;
      undefine rsp[t].beat;
    end;
  end;
  rsp_count := rsp_count - 1;
  for k: engine_t do
    if powered[k] then
      for i: 0..RSP_ENTRIES-1 do
        if i < slice[k].read_count then
          assert slice[k].reads[i].tag > 0 "read in flight for a sent beat";
          slice[k].reads[i].tag := slice[k].reads[i].tag - 1;
        end;
      end;
    end;
  end;
end;

ruleset r: 0..RAST_DEPTH-1 do
  rule "ret_* accepted"
    r < raster_count & raster[r].state != T_REQ
  ==>
  var
    k: engine_t;
    s: slot_t;
  begin
    k := raster[r].engine;
    s := raster[r].slot;
    for i: 0..RAST_DEPTH-1 do
      if i >= r then
        if i+1 < raster_count then
          raster[i] := raster[i+1];
        else
          undefine raster[i];
        end;
      end;
    end;
    raster_count := raster_count - 1;

    if sequence[k] = DRAINED then
      tok_error := true;
    else
      assert slice_enabled(k) "retire sent to a slice that is off or in reset";
      assert unretired[k] > 0 "retire without an output triangle";
      unretired[k] := unretired[k] - 1;
      assert slice[k].slots[s].count > 0 "retire of a slot with no reference";
      slice[k].slots[s].count := slice[k].slots[s].count - 1;
      free_if_unused(k, s);
    end;
  end;
end;

-- properties

invariant "no error status in legal traffic"
  !tok_error;

invariant "clamp open only on a powered slice out of reset"
  forall k: engine_t do !clamp[k] -> (powered[k] & !slice_reset[k]) end;

invariant "tok_drained only behind the clamp"
  forall k: engine_t do tok_drained[k] -> clamp[k] end;

invariant "drained slice held in reset"
  forall k: engine_t do (sequence[k] = DRAINED | sequence[k] = ENABLING) -> slice_reset[k] end;

invariant "power off only when drained"
  !powered[SWITCHED] -> (sequence[SWITCHED] = DRAINED & host = H_POWER_OFF);

invariant "free slot unused"
  forall k: engine_t do
    slice_enabled(k) ->
      forall s: slot_t do
        slice[k].slots[s].free ->
          (slice[k].slots[s].count = 0 & !slice[k].slots[s].cached & !slice[k].slots[s].shading
           & !named_by_triangle(k, s) & !named_by_request(k, s))
      end
  end;

invariant "no slot leak"
  forall k: engine_t do
    slice_enabled(k) ->
      forall s: slot_t do
        (slice[k].slots[s].count = 0 & !slice[k].slots[s].cached) -> slice[k].slots[s].free
      end
  end;

function references(k: engine_t; s: slot_t): 0..TRI_DEPTH+WINDOW+RAST_DEPTH;
var
  n: 0..TRI_DEPTH+WINDOW+RAST_DEPTH;
begin
  n := 0;
  for i: 0..TRI_DEPTH-1 do
    if i < slice[k].tri_count then
      if slice[k].tri[i].slot = s then n := n + 1; end;
    end;
  end;
  for w: 0..WINDOW-1 do
    if window[w].valid then
      if window[w].engine = k & window[w].slot = s then n := n + 1; end;
    end;
  end;
  for r: 0..RAST_DEPTH-1 do
    if r < raster_count then
      if raster[r].engine = k & raster[r].slot = s then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "count equals the triangles that name the slot"
  forall k: engine_t do
    slice_enabled(k) ->
      forall s: slot_t do slice[k].slots[s].count = references(k, s) end
  end;

function idle(): boolean;
begin
  return token_count = 0 & next_offset = 0 & reference_count = 0
       & raster_count = 0 & rsp_count = 0
       & (sequence[SWITCHED] = ENABLED | sequence[SWITCHED] = DRAINED)
       & forall k: engine_t do
           run_count[k] = 0 & owed[k] = 0 & !pending[k] & unretired[k] = 0
           & (powered[k] -> slice_idle(k))
         end;
end;

liveness "back to idle"
  idle();
