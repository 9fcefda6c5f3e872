class vc_env;

  vc_random random;
  vc_scoreboard scoreboard;
  vc_engine_model engine[ENGINES];
  vc_token_source tokens;
  vc_setup_model setup;
  vc_interpolator interpolator;
  vc_rasterizer rasterizer;

  // index streams
  int fresh_count[ENGINES];
  bit [31:0] recent[ENGINES][$];
  bit random_filler;

  // the cache each lookup will meet, followed in the order the triangles are made
  bit [31:0] planned[ENGINES][$];
  bit planned_held[ENGINES][bit [31:0]];

  function new(bit [63:0] seed);
    random = new(seed);
    scoreboard = new();
    for (int k = 0; k < ENGINES; k++) begin
      engine[k] = new(k, scoreboard, random);
      fresh_count[k] = 0;
    end
    tokens = new(scoreboard, random);
    setup = new(random);
    interpolator = new(scoreboard, random);
    rasterizer = new(scoreboard, random);
    random_filler = 0;
  endfunction

  // a chip reset clears every engine, port and model
  function void reset();
    scoreboard.reset();
    for (int k = 0; k < ENGINES; k++) begin
      engine[k].reset();
      recent[k].delete();
      planned[k].delete();
      planned_held[k].delete();
    end
    tokens.reset();
    setup.reset();
    interpolator.reset();
    rasterizer.reset();
  endfunction

  function void quiet();
    for (int k = 0; k < ENGINES; k++)
      engine[k].quiet();
    tokens.valid = 0;
    setup.ready = 0;
    interpolator.req_valid = 0;
    interpolator.rsp_ready = 0;
    rasterizer.ret_valid = 0;
  endfunction

  function bit idle();
    if (!scoreboard.quiet() || tokens.queue.size() != 0 || interpolator.busy() || rasterizer.busy())
      return 0;
    for (int k = 0; k < ENGINES; k++)
      if (engine[k].busy())
        return 0;
    return 1;
  endfunction

  function string summary();
    return $sformatf("%s; tokens queued %0d, attribute requests queued %0d, retires queued %0d",
                     scoreboard.summary(), tokens.queue.size(), interpolator.pending.size(),
                     rasterizer.pending.size());
  endfunction

  // transfers seen at an edge
  function void shade_fired(int k, logic [31:0] index, logic [7:0] slot);
    engine[k].req_fired(scoreboard.shade_request(k, index, slot));
  endfunction

  function void idx_fired(int k);
    scoreboard.idx_accepted(k);
    engine[k].idx_fired();
  endfunction

  function void triangle_fired(logic [25:0] handle, logic [383:0] position);
    vc_triangle triangle = scoreboard.triangle_output(handle, position);
    if (triangle == null)
      return;
    if (interpolator.triangle_output(triangle) == 0)
      rasterizer.schedule(triangle);
  endfunction

  function void beat_fired(logic [1023:0] data);
    vc_triangle triangle = scoreboard.beat_accepted(data);
    if (triangle != null)
      rasterizer.schedule(triangle);
  endfunction

  // engines 2 and 3 ignore their slice from the rise of tok_drained until its fall
  function void drained_rose(int k);
    if (k >= 2) begin
      engine[k].powered = 0;
      recent[k].delete();
      planned[k].delete();
      planned_held[k].delete();
    end
  endfunction

  function void drained_fell(int k);
    engine[k].powered = 1;
  endfunction

  function void step();
    for (int k = 0; k < ENGINES; k++)
      engine[k].step();
    tokens.step();
    setup.step();
    interpolator.step();
    rasterizer.step();
  endfunction

  // stimulus
  function bit [63:0] filler();
    bit [63:0] value;
    if (!random_filler)
      return '0;
    value = random.next();
    return value;
  endfunction

  function void order(int k, int count, longint at = 0);
    tokens.push(order_token(k, count, filler()), at);
  endfunction

  function void configure(bit [7:0] address, bit [31:0] data, longint at = 0);
    bit [63:0] value = filler();
    // ENGINE_ENABLE ignores bits 31 to 4
    if (address == REG_ENGINE_ENABLE)
      data[31:4] = value[31:4];
    tokens.push(config_packet(address, data, value), at);
  endfunction

  function vc_triangle add_triangle(int k, bit [31:0] first, bit [31:0] second, bit [31:0] third);
    int number = scoreboard.triangles[k].size();
    vc_triangle triangle = new(k, number, first, second, third);
    bit [31:0] missed[$];
    bit seen;

    scoreboard.triangles[k].push_back(triangle);
    for (int c = 0; c < 3; c++) begin
      seen = planned_held[k].exists(triangle.index[c]);
      foreach (missed[m])
        if (missed[m] == triangle.index[c])
          seen = 1;
      if (!seen)
        missed.push_back(triangle.index[c]);
    end
    foreach (missed[m]) begin
      planned[k].push_back(missed[m]);
      planned_held[k][missed[m]] = 1;
      if (planned[k].size() > cam_entries)
        planned_held[k].delete(planned[k].pop_front());
    end
    return triangle;
  endfunction

  function bit [31:0] fresh_index(int k);
    bit [31:0] index = mix32(32'(fresh_count[k]) ^ (32'(k) << 28) ^ 32'h5bd1_e995);
    fresh_count[k]++;
    recent[k].push_back(index);
    if (recent[k].size() > 12)
      void'(recent[k].pop_front());
    return index;
  endfunction

  function void make_triangle(int k, int pattern);
    bit [31:0] corner[3];
    bit [31:0] swap;
    int misses;
    int pick;
    int used[$];
    bit taken;

    // hits on the entries that this triangle's own misses replace
    if (pattern == PATTERN_OLDEST && planned[k].size() >= cam_entries) begin
      void'(add_triangle(k, planned[k][0], fresh_index(k), planned[k][0]));
      return;
    end
    if (pattern == PATTERN_EDGE && planned[k].size() >= cam_entries) begin
      case (random.range(0, 3))
        0: void'(add_triangle(k, planned[k][0], planned[k][0], fresh_index(k)));
        1: void'(add_triangle(k, planned[k][0], fresh_index(k), fresh_index(k)));
        2: void'(add_triangle(k, fresh_index(k), planned[k][1], fresh_index(k)));
        default: void'(add_triangle(k, planned[k][0], planned[k][1], fresh_index(k)));
      endcase
      return;
    end

    if (pattern == PATTERN_FRESH || recent[k].size() < 3)
      misses = 3;
    else if (pattern == PATTERN_REUSE)
      misses = random.chance(15) ? 0 : 1;
    else
      misses = random.range(0, 3);

    for (int c = 0; c < 3; c++) begin
      if (c < misses) begin
        corner[c] = fresh_index(k);
      end else begin
        do begin
          pick = random.range(0, recent[k].size() - 1 - misses);
          taken = 0;
          foreach (used[i])
            if (used[i] == pick)
              taken = 1;
        end while (taken);
        used.push_back(pick);
        corner[c] = recent[k][pick];
      end
    end

    // a degenerate triangle names one index twice
    if (pattern == PATTERN_MIXED && random.chance(4))
      corner[2] = corner[random.range(0, 1)];

    for (int c = 2; c > 0; c--) begin
      pick = random.range(0, c);
      swap = corner[c];
      corner[c] = corner[pick];
      corner[pick] = swap;
    end
    void'(add_triangle(k, corner[0], corner[1], corner[2]));
  endfunction

  function void batch(int k, int count, int pattern, longint at = 0);
    for (int i = 0; i < count; i++)
      make_triangle(k, pattern);
    order(k, count, at);
  endfunction

  // figures over the API positions first to last
  function real tri_rate(int first, int last);
    longint span = scoreboard.output_cycle[last] - scoreboard.output_cycle[first];
    return real'(last - first) / real'(span);
  endfunction

endclass
