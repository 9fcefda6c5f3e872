class vc_change;

  bit enable;
  longint cycle;
  int allowed;

  function new(bit enable, longint cycle, int allowed);
    this.enable = enable;
    this.cycle = cycle;
    this.allowed = allowed;
  endfunction

endclass

class vc_attr_request;

  vc_triangle triangle;
  int corner;
  int engine;
  int slot;
  bit zero;
  longint due;

  // a stray's beat is judged by its test, which reads these
  bit stray;
  bit slot_held;
  longint taken;
  longint answered;
  bit answer_zero;
  bit answer_match;

  function new();
    stray = 0;
    slot_held = 0;
    taken = -1;
    answered = -1;
    answer_zero = 0;
    answer_match = 0;
  endfunction

endclass

class vc_retire;

  vc_triangle triangle;
  bit [25:0] handle;
  string reason;
  longint due;

endclass

class vc_beat;

  bit [1023:0] data;
  longint cycle;
  vc_triangle triangle;
  int engine;
  int slot;
  bit zero;
  longint run_start;
  vc_attr_request stray;

endclass

// predicts and checks everything seen at the ports
class vc_scoreboard;

  longint cycle;
  bit failed;
  int failures;
  bit verbose;
  string trace[$];

  // per engine
  vc_cache_model cache[ENGINES];
  vc_vertex slot_owner[ENGINES][SLOTS];
  bit slot_used[ENGINES][SLOTS];
  vc_triangle triangles[ENGINES][$];
  vc_vertex shades[ENGINES][$];
  vc_change changes[ENGINES][$];
  int accepted[ENGINES];
  int allowed[ENGINES];
  int output_count[ENGINES];
  int outstanding[ENGINES];
  int requests_open[ENGINES];
  int slots_in_use[ENGINES];
  int shade_count[ENGINES];
  longint drained_rise[ENGINES];
  longint drained_fall[ENGINES];
  bit draining[ENGINES];
  longint disable_cycle[ENGINES];
  int disable_left[ENGINES];
  int late_requests[ENGINES];
  int late_retires[ENGINES];

  // API order
  int run_engine[$];
  int run_left[$];
  int api_count;
  longint output_cycle[$];

  // engine states, as the token stream sets them and as observed
  bit [3:0] enable_stream;
  logic [3:0] drained_now;
  bit [3:0] drained_seen;

  // errors
  int error_causes;
  longint error_cause_cycle;

  // attribute beats
  vc_beat beats[$];
  int attr_requests;
  longint request_cycle[$];
  longint beat_cycle[$];
  int beat_latency[$];
  int beat_engine[$];
  bit beat_zero[$];

  // beats that no vertex write can have delayed, directly or behind another
  bit beat_clear[$];
  longint vertex_cycles[ENGINES][$];
  longint read_run_start[ENGINES];
  longint last_read_request[ENGINES];
  longint last_delayed_beat;

  // reached limits
  int max_slots_in_use;
  int max_output_refs;
  int slot_reuses;
  int dropped_tokens;

  function new();
    cycle = 0;
    verbose = 0;
    failed = 0;
    failures = 0;
    reset();
  endfunction

  function void reset();
    for (int k = 0; k < ENGINES; k++) begin
      cache[k] = new();
      for (int s = 0; s < SLOTS; s++) begin
        slot_owner[k][s] = null;
        slot_used[k][s] = 0;
      end
      triangles[k].delete();
      shades[k].delete();
      changes[k].delete();
      accepted[k] = 0;
      allowed[k] = 0;
      output_count[k] = 0;
      outstanding[k] = 0;
      requests_open[k] = 0;
      slots_in_use[k] = 0;
      shade_count[k] = 0;
      drained_rise[k] = -1;
      drained_fall[k] = -1;
      draining[k] = 0;
      disable_cycle[k] = -1;
      disable_left[k] = 0;
      late_requests[k] = 0;
      late_retires[k] = 0;
      vertex_cycles[k].delete();
      read_run_start[k] = -1;
      last_read_request[k] = -1000;
    end
    run_engine.delete();
    run_left.delete();
    api_count = 0;
    output_cycle.delete();
    enable_stream = 4'h3;
    drained_now = 4'hc;
    drained_seen = 4'hc;
    error_causes = 0;
    error_cause_cycle = -1;
    beats.delete();
    attr_requests = 0;
    request_cycle.delete();
    beat_cycle.delete();
    beat_latency.delete();
    beat_engine.delete();
    beat_zero.delete();
    beat_clear.delete();
    last_delayed_beat = -1;
    max_slots_in_use = 0;
    max_output_refs = 0;
    slot_reuses = 0;
    dropped_tokens = 0;
  endfunction

  // reporting
  function void note(string text);
    if (verbose)
      $display("%0d: %s", cycle, text);
    trace.push_back($sformatf("%0d: %s", cycle, text));
    if (trace.size() > 32)
      void'(trace.pop_front());
  endfunction

  function void fail(string text);
    failures++;
    if (failures <= 4)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (failures == 1) begin
      $display("last events:");
      foreach (trace[i])
        $display("  %s", trace[i]);
    end
    failed = 1;
  endfunction

  function void error_cause(string text);
    error_causes++;
    error_cause_cycle = cycle;
    note({"error cause: ", text});
  endfunction

  function string difference(logic [1023:0] got, bit [1023:0] expected, int words);
    int count = 0;
    int first = -1;
    for (int w = 0; w < words; w++)
      if (got[32*w +: 32] !== expected[32*w +: 32]) begin
        count++;
        if (first < 0)
          first = w;
      end
    if (first < 0)
      return "no difference";
    return $sformatf("%0d of %0d words differ, word %0d is %h, expected %h",
                     count, words, first, got[32*first +: 32], expected[32*first +: 32]);
  endfunction

  // token channel, in stream order
  function void token_accepted(bit [63:0] token);
    int engine;
    int count;
    bit [3:0] value;
    bit enable;
    vc_change change;

    if (token[63:60] == OP_ORDER) begin
      engine = int'(token[9:8]);
      count = int'(token[7:0]) + 1;
      if (enable_stream[engine]) begin
        allowed[engine] += count;
        run_engine.push_back(engine);
        run_left.push_back(count);
        note($sformatf("token (%0d, %0d)", engine, count));
      end else begin
        dropped_tokens++;
        error_cause($sformatf("ordering token for engine %0d, which is disabled", engine));
      end
    end else if (token[63:60] == OP_CONFIG) begin
      if (token[47:40] == REG_ENGINE_ENABLE) begin
        value = token[3:0];
        for (int k = 0; k < ENGINES; k++)
          if (value[k] != enable_stream[k]) begin
            // plain variables only: Verilator 5.046 mangles a bit-select or a call in the arguments of new()
            enable = value[k];
            count = allowed[k];
            change = new(enable, cycle, count);
            changes[k].push_back(change);
            if (!enable) begin
              draining[k] = 1;
              disable_cycle[k] = cycle;
              disable_left[k] = allowed[k] - accepted[k];
              late_requests[k] = 0;
              late_retires[k] = 0;
            end
          end
        enable_stream = value;
        note($sformatf("ENGINE_ENABLE %h", value));
      end else if (token[47:40] == REG_ERROR_CLEAR) begin
        note("ERROR_CLEAR");
      end else begin
        error_cause($sformatf("configuration packet for address %h", token[47:40]));
      end
    end else begin
      error_cause($sformatf("token with opcode %h", token[63:60]));
    end
  endfunction

  // index port and lookup
  function void idx_accepted(int engine);
    vc_triangle triangle;
    vc_vertex misses[$];
    vc_vertex list[$];

    if (drained_now[engine] === 1'b1)
      fail($sformatf("engine %0d index port took a triangle while tok_drained[%0d] is high", engine, engine));
    if (accepted[engine] >= allowed[engine]) begin
      fail($sformatf("engine %0d index port took triangle %0d, but the tokens accepted so far allow only %0d",
                     engine, accepted[engine], allowed[engine]));
      return;
    end

    triangle = triangles[engine][accepted[engine]];
    accepted[engine]++;
    triangle.accept_cycle = cycle;
    cache[engine].lookup(triangle, misses);
    foreach (misses[m])
      shades[engine].push_back(misses[m]);
    triangle.distinct(list);
    foreach (list[i])
      list[i].refs++;
    note($sformatf("engine %0d takes triangle %0d (%h %h %h), %0d misses", engine, triangle.number,
                   triangle.index[0], triangle.index[1], triangle.index[2], misses.size()));
  endfunction

  // shade requests leave in miss order and name a free slot
  function vc_vertex shade_request(int engine, logic [31:0] index, logic [7:0] slot);
    vc_vertex vertex;

    if ($isunknown({index, slot})) begin
      fail($sformatf("engine %0d shade request carries unknown bits", engine));
      return null;
    end
    if (shades[engine].size() == 0) begin
      fail($sformatf("engine %0d shade request for index %h in slot %0d, but no miss is outstanding",
                     engine, index, slot));
      return null;
    end
    vertex = shades[engine].pop_front();
    if (index != vertex.index) begin
      fail($sformatf("engine %0d shade request for index %h, but the next miss is index %h", engine, index, vertex.index));
      return null;
    end
    if (slot_owner[engine][slot] != null) begin
      fail($sformatf("engine %0d shade request for index %h names slot %0d, which is still in use by index %h",
                     engine, index, slot, slot_owner[engine][slot].index));
      return null;
    end

    if (slot_used[engine][slot])
      slot_reuses++;
    slot_used[engine][slot] = 1;
    vertex.slot = int'(slot);
    vertex.requested = 1;
    slot_owner[engine][slot] = vertex;
    slots_in_use[engine]++;
    if (slots_in_use[engine] > max_slots_in_use)
      max_slots_in_use = slots_in_use[engine];
    shade_count[engine]++;

    foreach (vertex.evictions[i]) begin
      vertex.evictions[i].in_cache = 0;
      free_slot(vertex.evictions[i]);
    end
    vertex.evictions.delete();
    note($sformatf("engine %0d shade request %h slot %0d, %0d slots in use", engine, index, slot, slots_in_use[engine]));
    return vertex;
  endfunction

  function void free_slot(vc_vertex vertex);
    if (vertex.released || vertex.in_cache || vertex.refs > 0 || vertex.slot < 0)
      return;
    vertex.released = 1;
    if (slot_owner[vertex.engine][vertex.slot] == vertex) begin
      slot_owner[vertex.engine][vertex.slot] = null;
      slots_in_use[vertex.engine]--;
    end
  endfunction

  function void vertex_written(vc_vertex vertex);
    if (vertex == null)
      return;
    vertex.written = 1;
    vertex.written_cycle = cycle;
    vertex_cycles[vertex.engine].push_back(cycle);
    note($sformatf("engine %0d vertex %h into slot %0d", vertex.engine, vertex.index, vertex.slot));
  endfunction

  // triangle output in API order
  function vc_triangle triangle_output(logic [25:0] handle, logic [383:0] position);
    int engine;
    vc_triangle triangle;
    vc_vertex vertex;
    vc_vertex list[$];
    bit [127:0] expected;

    if ($isunknown(handle)) begin
      fail($sformatf("tri_vertex %h has unknown bits", handle));
      return null;
    end
    if (run_engine.size() == 0) begin
      fail($sformatf("triangle of engine %0d left on tri_* with no ordering token outstanding", handle[25:24]));
      return null;
    end
    engine = run_engine[0];
    if (int'(handle[25:24]) != engine) begin
      fail($sformatf("triangle %0d in API order must come from engine %0d, but tri_vertex names engine %0d",
                     api_count, engine, handle[25:24]));
      return null;
    end
    if (output_count[engine] >= accepted[engine]) begin
      fail($sformatf("triangle %0d of engine %0d left on tri_* before it entered the index port",
                     output_count[engine], engine));
      return null;
    end

    triangle = triangles[engine][output_count[engine]];
    output_count[engine]++;
    run_left[0]--;
    if (run_left[0] == 0) begin
      void'(run_engine.pop_front());
      void'(run_left.pop_front());
    end

    for (int c = 0; c < 3; c++) begin
      vertex = triangle.vertex[c];
      if (!vertex.requested) begin
        fail($sformatf("engine %0d triangle %0d corner %0d (index %h) left before its shade request",
                       engine, triangle.number, c, vertex.index));
      end else begin
        if (!vertex.written || vertex.written_cycle >= cycle)
          fail($sformatf("engine %0d triangle %0d corner %0d (index %h) left before its vertex was written",
                         engine, triangle.number, c, vertex.index));
        if (handle[8*c +: 8] !== 8'(vertex.slot))
          fail($sformatf("engine %0d triangle %0d corner %0d names slot %0d, but index %h is in slot %0d",
                         engine, triangle.number, c, handle[8*c +: 8], vertex.index, vertex.slot));
      end
      expected = vertex_position(engine, vertex.index);
      if (position[128*c +: 128] !== expected)
        fail($sformatf("engine %0d triangle %0d corner %0d position is %h, expected %h for index %h",
                       engine, triangle.number, c, position[128*c +: 128], expected, vertex.index));
    end

    triangle.output_cycle = cycle;
    triangle.api = api_count;
    api_count++;
    output_cycle.push_back(cycle);
    outstanding[engine]++;
    // a slot counts one reference for each corner that names it
    for (int c = 0; c < 3; c++) begin
      vertex = triangle.vertex[c];
      vertex.output_refs++;
      if (vertex.output_refs > max_output_refs)
        max_output_refs = vertex.output_refs;
      if (vertex.output_refs > MAX_REFS)
        fail($sformatf("slot %0d of engine %0d is named by %0d corners of triangles that are not retired",
                       vertex.slot, engine, vertex.output_refs));
    end
    note($sformatf("tri_* API %0d: engine %0d triangle %0d", triangle.api, engine, triangle.number));
    return triangle;
  endfunction

  // attribute requests and beats
  function void attr_request_accepted(vc_attr_request request);
    vc_beat beat = new();
    vc_vertex vertex;

    beat.cycle = cycle;
    beat.engine = request.engine;
    beat.slot = request.slot;
    beat.zero = request.zero;
    beat.triangle = request.triangle;
    beat.run_start = -1;
    attr_requests++;
    if (request.stray) begin
      // the slice's beat is the vertex that the slot holds now, if any
      vertex = slot_owner[request.engine][request.slot];
      request.taken = cycle;
      request.slot_held = vertex != null;
      beat.stray = request;
      beat.data = '0;
      if (vertex != null)
        beat.data = vertex_attributes(request.engine, vertex.index);
      error_cause($sformatf("stray attribute request for engine %0d, which may get a zero beat", request.engine));
    end else if (request.zero) begin
      if (drained_now[request.engine] !== 1'b1)
        fail($sformatf("testbench: a request planned for drained engine %0d was taken while tok_drained[%0d] is %b",
                       request.engine, request.engine, drained_now[request.engine]));
      beat.data = '0;
      error_cause($sformatf("attribute request for engine %0d, which is drained or enabling", request.engine));
    end else begin
      if (cycle - last_read_request[request.engine] > READ_GAP)
        read_run_start[request.engine] = cycle;
      last_read_request[request.engine] = cycle;
      beat.run_start = read_run_start[request.engine];
      vertex = request.triangle.vertex[request.corner];
      if (slot_owner[request.engine][request.slot] != vertex || request.triangle.retired)
        fail($sformatf("testbench requested slot %0d of engine %0d, which its triangle does not hold",
                       request.slot, request.engine));
      beat.data = vertex_attributes(request.engine, vertex.index);
      requests_open[request.engine]++;
      if (draining[request.engine])
        late_requests[request.engine]++;
    end
    beats.push_back(beat);
    note($sformatf("attribute request (%0d, %0d)", request.engine, request.slot));
  endfunction

  function vc_triangle beat_accepted(logic [1023:0] data);
    vc_beat beat;
    int latency;

    if (beats.size() == 0) begin
      fail("attribute beat with no request outstanding");
      return null;
    end
    beat = beats.pop_front();
    latency = int'(cycle - beat.cycle);
    if (beat.stray != null) begin
      beat.stray.answered = cycle;
      beat.stray.answer_zero = data === '0;
      beat.stray.answer_match = beat.stray.slot_held && data === beat.data;
    end else if (data !== beat.data)
      fail($sformatf("beat for handle (%0d, %0d) requested at cycle %0d: %s", beat.engine, beat.slot,
                     beat.cycle, difference(data, beat.data, 32)));
    if (latency < ATTR_LATENCY)
      fail($sformatf("beat for handle (%0d, %0d) accepted %0d cycles after its request, earlier than %0d",
                     beat.engine, beat.slot, latency, ATTR_LATENCY));
    request_cycle.push_back(beat.cycle);
    beat_cycle.push_back(cycle);
    beat_latency.push_back(latency);
    beat_engine.push_back(beat.engine);
    beat_zero.push_back(beat.zero);
    beat_clear.push_back(clear_of_writes(beat, latency));
    note($sformatf("beat (%0d, %0d), latency %0d", beat.engine, beat.slot, latency));
    if (beat.zero || beat.stray != null)
      return null;
    requests_open[beat.engine]--;
    beat.triangle.beats_pending--;
    if (beat.triangle.beats_pending == 0)
      return beat.triangle;
    return null;
  endfunction

  // A beat later than the bound may have lost its read to a vertex write if
  // its slice took a vertex from the start of its run of reads, less the
  // margin, up to the cycle its beat was due, and it may have waited behind
  // any such beat still in flight when it was requested. A beat at the bound
  // was delayed by nothing. Zero beats read no slice.
  function bit vertex_between(int engine, longint first, longint last);
    for (int i = vertex_cycles[engine].size() - 1; i >= 0; i--) begin
      if (vertex_cycles[engine][i] < first)
        return 0;
      if (vertex_cycles[engine][i] <= last)
        return 1;
    end
    return 0;
  endfunction

  function bit clear_of_writes(vc_beat beat, int latency);
    bit clear = 1;
    if (latency > ATTR_LATENCY) begin
      if (!beat.zero && vertex_between(beat.engine, beat.run_start - WRITE_MARGIN, beat.cycle + ATTR_LATENCY))
        clear = 0;
      if (last_delayed_beat >= beat.cycle)
        clear = 0;
    end
    if (!clear)
      last_delayed_beat = cycle;
    return clear;
  endfunction

  // retires
  function void retire_accepted(vc_retire retire);
    vc_triangle triangle;
    vc_vertex list[$];

    if (retire.triangle == null) begin
      error_cause(retire.reason);
      return;
    end
    triangle = retire.triangle;
    if (triangle.retired || triangle.output_cycle < 0 || triangle.beats_pending != 0)
      fail($sformatf("testbench retired engine %0d triangle %0d out of turn", triangle.engine, triangle.number));
    triangle.retired = 1;
    for (int c = 0; c < 3; c++)
      triangle.vertex[c].output_refs--;
    triangle.distinct(list);
    foreach (list[i]) begin
      list[i].refs--;
      free_slot(list[i]);
    end
    outstanding[triangle.engine]--;
    if (draining[triangle.engine])
      late_retires[triangle.engine]++;
    note($sformatf("retire engine %0d triangle %0d", triangle.engine, triangle.number));
  endfunction

  // engine states; called with the values before this edge's transfers
  function void observe(logic [3:0] drained, logic error);
    drained_now = drained;
    for (int k = 0; k < ENGINES; k++) begin
      if (drained[k] === 1'b1 && !drained_seen[k])
        drained_rose(k);
      else if (drained[k] === 1'b0 && drained_seen[k])
        drained_fell(k);
    end
    drained_seen = drained;
    if (error === 1'b1 && error_causes == 0)
      fail("tok_error is high, but no error cause has been presented");
  endfunction

  function void drained_rose(int engine);
    vc_change change;

    if (changes[engine].size() == 0 || changes[engine][0].enable) begin
      fail($sformatf("tok_drained[%0d] rose with no packet that disables engine %0d", engine, engine));
      return;
    end
    change = changes[engine].pop_front();
    // tokens behind an enable that waits for this drain are not yet decoded
    if (accepted[engine] != change.allowed)
      fail($sformatf("tok_drained[%0d] rose with %0d entered of the %0d triangles allowed before its disable",
                     engine, accepted[engine], change.allowed));
    if (output_count[engine] != accepted[engine])
      fail($sformatf("tok_drained[%0d] rose with %0d triangles not yet on tri_*",
                     engine, accepted[engine] - output_count[engine]));
    if (outstanding[engine] != 0)
      fail($sformatf("tok_drained[%0d] rose with %0d triangles not yet retired", engine, outstanding[engine]));
    if (requests_open[engine] != 0)
      fail($sformatf("tok_drained[%0d] rose with %0d attribute requests waiting for their beats",
                     engine, requests_open[engine]));
    if (shades[engine].size() != 0)
      fail($sformatf("tok_drained[%0d] rose with %0d shade requests not yet sent", engine, shades[engine].size()));
    drained_rise[engine] = cycle;
    draining[engine] = 0;
    note($sformatf("tok_drained[%0d] rises, %0d cycles after its packet", engine, cycle - change.cycle));
    if (engine >= 2)
      reset_slice(engine);
  endfunction

  function void drained_fell(int engine);
    vc_change change;
    longint latency;

    if (changes[engine].size() == 0 || !changes[engine][0].enable) begin
      fail($sformatf("tok_drained[%0d] fell with no packet that enables engine %0d", engine, engine));
      return;
    end
    change = changes[engine].pop_front();
    latency = cycle - change.cycle;
    if (engine >= 2 && latency < POWER_UP_CYCLES)
      fail($sformatf("tok_drained[%0d] fell %0d cycles after its enable packet, before the slice reset and clamp sequence ended",
                     engine, latency));
    drained_fall[engine] = cycle;
    note($sformatf("tok_drained[%0d] falls, %0d cycles after its packet", engine, latency));
  endfunction

  // a slice reset empties its cache and frees every slot
  function void reset_slice(int engine);
    vc_vertex vertex;
    cache[engine].clear();
    for (int s = 0; s < SLOTS; s++) begin
      vertex = slot_owner[engine][s];
      if (vertex != null) begin
        if (vertex.refs != 0)
          fail($sformatf("engine %0d slot %0d still referenced at its slice reset", engine, s));
        vertex.released = 1;
        slot_owner[engine][s] = null;
      end
    end
    slots_in_use[engine] = 0;
  endfunction

  function bit quiet();
    if (run_engine.size() != 0 || beats.size() != 0)
      return 0;
    for (int k = 0; k < ENGINES; k++)
      if (accepted[k] != allowed[k] || output_count[k] != accepted[k] || shades[k].size() != 0 ||
          changes[k].size() != 0)
        return 0;
    return 1;
  endfunction

  function string summary();
    string text;
    text = $sformatf("API runs %0d, beats %0d", run_engine.size(), beats.size());
    for (int k = 0; k < ENGINES; k++)
      text = {text, $sformatf("; engine %0d: allowed %0d, entered %0d, left %0d, not retired %0d, misses due %0d, changes due %0d",
                              k, allowed[k], accepted[k], output_count[k], outstanding[k], shades[k].size(),
                              changes[k].size())};
    return text;
  endfunction

endclass
