// the command processor's side of the token channel
class vc_token_source;

  vc_scoreboard scoreboard;
  vc_random random;

  bit valid;
  bit [63:0] data;

  bit [63:0] queue[$];
  longint not_before[$];
  int gap;
  bit hold;
  longint last_accept;
  int blocked;

  function new(vc_scoreboard scoreboard, vc_random random);
    this.scoreboard = scoreboard;
    this.random = random;
    reset();
  endfunction

  function void reset();
    valid = 0;
    data = '0;
    queue.delete();
    not_before.delete();
    gap = 0;
    hold = 0;
    last_accept = -1;
    blocked = 0;
  endfunction

  function void push(bit [63:0] token, longint at = 0);
    queue.push_back(token);
    not_before.push_back(at);
  endfunction

  function void fired();
    scoreboard.token_accepted(queue[0]);
    void'(queue.pop_front());
    void'(not_before.pop_front());
    valid = 0;
    last_accept = scoreboard.cycle;
  endfunction

  function void step();
    if (!valid && !hold && queue.size() != 0 && not_before[0] <= scoreboard.cycle + 1 && !random.chance(gap)) begin
      valid = 1;
      data = queue[0];
    end
  endfunction

endclass

// triangle setup
class vc_setup_model;

  vc_random random;
  bit ready;
  int stall;
  bit hold;

  function new(vc_random random);
    this.random = random;
    reset();
  endfunction

  function void reset();
    ready = 0;
    stall = 0;
    hold = 0;
  endfunction

  function void step();
    ready = !hold && !random.chance(stall);
  endfunction

endclass

// the interpolator: requests attributes of triangles that have left
class vc_interpolator;

  vc_scoreboard scoreboard;
  vc_random random;

  bit req_valid;
  bit [9:0] req_vertex;
  bit rsp_ready;

  int req_gap;
  int rsp_stall;
  bit rsp_toggle;
  bit every_corner;
  int per_triangle_min;
  int per_triangle_max;
  int delay_min[ENGINES];
  int delay_max[ENGINES];
  bit hold;

  vc_attr_request pending[$];
  vc_attr_request presented;
  longint last_accept;

  function new(vc_scoreboard scoreboard, vc_random random);
    this.scoreboard = scoreboard;
    this.random = random;
    reset();
  endfunction

  function void reset();
    last_accept = -1;
    req_valid = 0;
    req_vertex = '0;
    rsp_ready = 0;
    req_gap = 0;
    rsp_stall = 0;
    rsp_toggle = 0;
    every_corner = 0;
    per_triangle_min = 1;
    per_triangle_max = 1;
    for (int k = 0; k < ENGINES; k++) begin
      delay_min[k] = 0;
      delay_max[k] = 0;
    end
    hold = 0;
    pending.delete();
    presented = null;
  endfunction

  function bit busy();
    return pending.size() != 0 || req_valid;
  endfunction

  function void insert(vc_attr_request request);
    int at = pending.size();
    while (at > 0 && pending[at - 1].due > request.due)
      at--;
    pending.insert(at, request);
  endfunction

  // returns the number of requests made for the triangle
  function int triangle_output(vc_triangle triangle);
    vc_attr_request request;
    int count = random.range(per_triangle_min, per_triangle_max);

    triangle.beats_pending = count;
    for (int i = 0; i < count; i++) begin
      request = new();
      request.triangle = triangle;
      request.corner = every_corner ? i % 3 : random.range(0, 2);
      request.engine = triangle.engine;
      request.slot = triangle.vertex[request.corner].slot;
      request.zero = 0;
      request.due = scoreboard.cycle + 1 + random.range(delay_min[triangle.engine], delay_max[triangle.engine]);
      insert(request);
    end
    return count;
  endfunction

  // a request for an engine that is drained, answered with zeros
  function void zero_request(int engine, int slot, longint at);
    vc_attr_request request = new();
    request.triangle = null;
    request.corner = 0;
    request.engine = engine;
    request.slot = slot;
    request.zero = 1;
    request.due = at;
    insert(request);
  endfunction

  // a request that no legal traffic sends, whose outcome its test judges
  function vc_attr_request stray_request(int engine, int slot, longint at);
    vc_attr_request request = new();
    request.triangle = null;
    request.corner = 0;
    request.engine = engine;
    request.slot = slot;
    request.zero = 0;
    request.stray = 1;
    request.due = at;
    insert(request);
    return request;
  endfunction

  function void fired();
    scoreboard.attr_request_accepted(presented);
    presented = null;
    req_valid = 0;
    last_accept = scoreboard.cycle;
  endfunction

  function void step();
    if (!req_valid && !hold && pending.size() != 0 && pending[0].due <= scoreboard.cycle + 1 && !random.chance(req_gap)) begin
      presented = pending.pop_front();
      req_valid = 1;
      req_vertex = {2'(presented.engine), 8'(presented.slot)};
    end
    if (rsp_toggle)
      rsp_ready = !rsp_ready;
    else
      rsp_ready = !random.chance(rsp_stall);
  endfunction

endclass

// the rasterizer: retires each triangle after its last beat
class vc_rasterizer;

  vc_scoreboard scoreboard;
  vc_random random;

  bit ret_valid;
  bit [25:0] ret_vertex;

  int gap;
  int latency_min[ENGINES];
  int latency_max[ENGINES];
  bit hold;

  vc_retire pending[$];
  vc_retire released[$];
  vc_retire presented;
  longint last_accept;

  function new(vc_scoreboard scoreboard, vc_random random);
    this.scoreboard = scoreboard;
    this.random = random;
    reset();
  endfunction

  function void reset();
    last_accept = -1;
    ret_valid = 0;
    ret_vertex = '0;
    gap = 0;
    for (int k = 0; k < ENGINES; k++) begin
      latency_min[k] = 64;
      latency_max[k] = 256;
    end
    hold = 0;
    pending.delete();
    released.delete();
    presented = null;
  endfunction

  function bit busy();
    return pending.size() != 0 || released.size() != 0 || ret_valid;
  endfunction

  // one triangle's retire sent out of turn, even while the others are held
  function bit retire_early(vc_triangle triangle);
    foreach (pending[i])
      if (pending[i].triangle == triangle) begin
        released.push_back(pending[i]);
        pending.delete(i);
        return 1;
      end
    return 0;
  endfunction

  function void insert(vc_retire retire);
    int at = pending.size();
    while (at > 0 && pending[at - 1].due > retire.due)
      at--;
    pending.insert(at, retire);
  endfunction

  function void schedule(vc_triangle triangle);
    vc_retire retire = new();
    retire.triangle = triangle;
    retire.handle = triangle.handle();
    retire.reason = "";
    retire.due = scoreboard.cycle + random.range(latency_min[triangle.engine], latency_max[triangle.engine]);
    insert(retire);
  endfunction

  // a retire that the cache must drop with an error
  function void stray(bit [25:0] handle, longint at, string reason);
    vc_retire retire = new();
    retire.triangle = null;
    retire.handle = handle;
    retire.reason = reason;
    retire.due = at;
    insert(retire);
  endfunction

  function void fired();
    scoreboard.retire_accepted(presented);
    presented = null;
    ret_valid = 0;
    last_accept = scoreboard.cycle;
  endfunction

  function void step();
    if (!ret_valid && released.size() != 0) begin
      presented = released.pop_front();
      ret_valid = 1;
      ret_vertex = presented.handle;
    end else if (!ret_valid && !hold && pending.size() != 0 && pending[0].due <= scoreboard.cycle + 1 &&
                 !random.chance(gap)) begin
      presented = pending.pop_front();
      ret_valid = 1;
      ret_vertex = presented.handle;
    end
  endfunction

endclass
