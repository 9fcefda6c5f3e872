// a geometry engine: hands over its triangles in order, shades each
// requested index after its latency and returns the vertices in any order
class vc_engine_model;

  int engine;
  vc_scoreboard scoreboard;
  vc_random random;

  // port values for the next cycle
  bit idx_valid;
  bit [95:0] idx_data;
  bit req_ready;
  bit vtx_valid;
  bit [7:0] vtx_slot;
  bit [1151:0] vtx_data;

  // settings
  int idx_gap;
  int idx_spacing;
  longint idx_next;
  int req_stall;
  int vtx_gap;
  int shade_min;
  int shade_max;
  int slow_index[bit [31:0]];
  bit hold;
  bit powered;

  // shaded vertices waiting to be returned, by due cycle
  vc_vertex returns[$];
  longint due[$];
  vc_vertex presented;

  function new(int engine, vc_scoreboard scoreboard, vc_random random);
    this.engine = engine;
    this.scoreboard = scoreboard;
    this.random = random;
    reset();
  endfunction

  function void reset();
    idx_valid = 0;
    idx_data = '0;
    req_ready = 0;
    vtx_valid = 0;
    vtx_slot = '0;
    vtx_data = '0;
    idx_gap = 0;
    idx_spacing = 0;
    idx_next = 0;
    req_stall = 0;
    vtx_gap = 0;
    shade_min = 32;
    shade_max = 64;
    slow_index.delete();
    hold = 0;
    powered = engine < 2;
    returns.delete();
    due.delete();
    presented = null;
  endfunction

  function void quiet();
    idx_valid = 0;
    req_ready = 0;
    vtx_valid = 0;
  endfunction

  function bit busy();
    return returns.size() != 0 || vtx_valid;
  endfunction

  function void idx_fired();
    idx_valid = 0;
    idx_next = scoreboard.cycle + 1 + idx_spacing;
  endfunction

  function void req_fired(vc_vertex vertex);
    int latency;
    longint when;
    int at;

    if (vertex == null)
      return;
    if (slow_index.exists(vertex.index))
      latency = slow_index[vertex.index];
    else
      latency = random.range(shade_min, shade_max);
    when = scoreboard.cycle + latency;
    at = returns.size();
    while (at > 0 && due[at - 1] > when)
      at--;
    returns.insert(at, vertex);
    due.insert(at, when);
  endfunction

  function void vtx_fired();
    scoreboard.vertex_written(presented);
    presented = null;
    vtx_valid = 0;
  endfunction

  function void step();
    int next;

    // the engine ignores its slice while VDD_SW is off
    if (!powered) begin
      quiet();
      return;
    end

    next = scoreboard.accepted[engine];
    if (!idx_valid && !hold && next < scoreboard.triangles[engine].size() && scoreboard.cycle + 1 >= idx_next &&
        !random.chance(idx_gap)) begin
      idx_valid = 1;
      idx_data = scoreboard.triangles[engine][next].data();
    end

    req_ready = !random.chance(req_stall);

    if (!vtx_valid && returns.size() != 0 && due[0] <= scoreboard.cycle + 1 && !random.chance(vtx_gap)) begin
      presented = returns.pop_front();
      void'(due.pop_front());
      vtx_valid = 1;
      vtx_slot = 8'(presented.slot);
      vtx_data = vertex_data(engine, presented.index);
    end
  endfunction

endclass
