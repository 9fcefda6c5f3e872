module vcache_tb;

  import vc_tb_pkg::*;

  `include "vc_harness.svh"

  // design review findings by run: R1, R2, R3 and R11 order, R4 stalls and
  // workload, R5 and R12 workload, R6 and R7 power, R8 errors and power,
  // R13 reuse, R14 resets and power, R18 stalls, errors and latency, R19
  // power, S1 order, S2 config and power, S3 and S4 power. R3 runs at the
  // slice's default CAM_ENTRIES here and at 32 in the bench's own build with
  // the parameter changed (bench-cam32). R9, R10 and R15 to R17 are layout,
  // power and scan findings that no simulation at the ports shows, and the
  // unknown outputs of R7 need the forces of the power-cycling bench.

  // cases of the protocol models by run: 2, 6 and 7 power, 3 every run (the
  // rasterizer retires only after the last beat), 4, 5, 9 and 10 order, 8, 9,
  // 11 and 12 reuse (slot pressure and exhaustion), 13 reuse (counts at 255)

  int seed = 1;
  string test = "workload";
  string slice_source = "rtl/vcache_slice.sv";

  function automatic real mean(longint total, int count);
    if (count == 0)
      return 0.0;
    return real'(total) / real'(count);
  endfunction

  // figures over the API positions first to last of the steady window
  task automatic report_window(int first, int last, string prefix);
    longint start = env.scoreboard.output_cycle[first];
    longint stop = env.scoreboard.output_cycle[last];
    longint span = stop - start;
    int beats = 0;
    int requests = 0;
    longint latency_total = 0;
    int latency_max = 0;
    int clear = 0;
    int clear_window = 0;
    int clear_max = 0;
    int waited;
    int behind;

    // triangles and beats accepted per cycle between the output edges of
    // the first and the last triangle of the window
    foreach (env.scoreboard.beat_cycle[i])
      if (env.scoreboard.beat_cycle[i] >= start && env.scoreboard.beat_cycle[i] < stop)
        beats++;

    // Latency runs from the edge that accepts a request to the edge that
    // accepts its beat. The bound of 8 cycles holds for every beat that no
    // vertex write delayed, directly or through a beat ahead of it, and the
    // figure is the maximum over those beats of the whole run. The mean and
    // maximum over every beat of the window stand beside it.
    foreach (env.scoreboard.beat_clear[i])
      if (env.scoreboard.beat_clear[i] && !env.scoreboard.beat_zero[i]) begin
        clear++;
        if (env.scoreboard.beat_latency[i] > clear_max)
          clear_max = env.scoreboard.beat_latency[i];
      end
    behind = 0;
    foreach (env.scoreboard.request_cycle[i])
      if (env.scoreboard.request_cycle[i] >= start && env.scoreboard.request_cycle[i] < stop) begin
        requests++;
        latency_total += env.scoreboard.beat_latency[i];
        if (env.scoreboard.beat_latency[i] > latency_max)
          latency_max = env.scoreboard.beat_latency[i];
        if (env.scoreboard.beat_clear[i])
          clear_window++;
        waited = 0;
        if (i > 0)
          waited = int'(env.scoreboard.beat_cycle[i - 1] + 1 - (env.scoreboard.request_cycle[i] + ATTR_LATENCY));
        if (waited > 0)
          behind++;
      end

    $display("%ssteady window: triangles %0d to %0d, cycles %0d to %0d", prefix, first, last, start, stop);
    $display("FIGURE %stri_per_cycle %0.4f", prefix, real'(last - first) / real'(span));
    $display("FIGURE %sbeat_per_cycle %0.4f", prefix, real'(beats) / real'(span));
    if (clear == 0) begin
      fail("no attribute beat of the run was clear of vertex writes");
      return;
    end
    $display("FIGURE %sattr_latency_cycles %0d", prefix, clear_max);
    $display("FIGURE %sattr_latency_mean_cycles %0.3f", prefix, mean(latency_total, requests));
    $display("FIGURE %sattr_latency_max_cycles %0d", prefix, latency_max);
    $display("FIGURE %sattr_beats_behind_earlier %0d", prefix, behind);
    $display("%0d of %0d beats of the run were clear of vertex writes, %0d of the %0d in the window, where %0d waited behind an earlier beat",
             clear, env.scoreboard.beat_clear.size(), clear_window, requests, behind);
    if (clear_max > ATTR_LATENCY)
      fail($sformatf("a beat clear of vertex writes took %0d cycles from its request, above %0d", clear_max,
                     ATTR_LATENCY));
  endtask

  task automatic test_workload();
    int first;
    int total;
    int long_first;
    int tail_first;
    int tail_count;

    enable_engines(4'hf);
    first = env.scoreboard.api_count;
    turn_batches(1800, PATTERN_REUSE);
    total = 0;
    for (int k = 0; k < ENGINES; k++)
      total += env.scoreboard.triangles[k].size();

    // a run of more than 64 on one engine, whose rate falls toward one half
    long_first = first + total;
    env.batch(0, MAX_RUN, PATTERN_REUSE);
    wait_idle(12000, "workload");
    if (env.scoreboard.failed)
      return;

    // While requests come one a cycle, a vertex write that takes a read can
    // delay every later beat until the requests pause, and the steady window
    // may then hold no beat clear of writes. This stream has no write in
    // flight, so the latency bound always has beats to judge.
    requests_without_writes(6, tail_first, tail_count);
    if (env.scoreboard.failed)
      return;

    report_window(first + 300, first + total - 40, "");
    $display("FIGURE long_run_tri_per_cycle %0.4f", env.tri_rate(long_first, long_first + MAX_RUN - 1));
  endtask

  // Requests one a cycle with no vertex write in flight: the triangles of
  // every engine leave first with their requests held, which are then sent
  // as a run on one slice, rounds over the slices and a random order.
  // Returns where the stream starts among the scoreboard's beats.
  task automatic requests_without_writes(int per_engine, output int first, output int count);
    vc_attr_request held[ENGINES][$];
    vc_attr_request order[$];
    int run;
    int engine;
    longint opened;
    longint closed;

    env.interpolator.hold = 1;
    env.interpolator.per_triangle_min = 3;
    env.interpolator.per_triangle_max = 3;
    for (int k = 0; k < ENGINES; k++)
      env.batch(k, per_engine, PATTERN_MIXED);
    for (int k = 0; k < ENGINES; k++)
      wait_granted_out(k, 3000, "triangles ahead of the requests");
    cycles(16);
    env.interpolator.per_triangle_min = 1;
    env.interpolator.per_triangle_max = 1;

    foreach (env.interpolator.pending[i])
      held[env.interpolator.pending[i].engine].push_back(env.interpolator.pending[i]);
    env.interpolator.pending.delete();
    run = held[0].size() < 40 ? held[0].size() : 40;
    for (int i = 0; i < run; i++)
      order.push_back(held[0].pop_front());
    for (int round = 0; round < 24; round++)
      for (int k = 0; k < ENGINES; k++)
        if (held[k].size() != 0)
          order.push_back(held[k].pop_front());
    while (held[0].size() + held[1].size() + held[2].size() + held[3].size() != 0) begin
      engine = env.random.range(0, ENGINES - 1);
      if (held[engine].size() != 0)
        order.push_back(held[engine].pop_front());
    end
    foreach (order[i]) begin
      order[i].due = 0;
      env.interpolator.pending.push_back(order[i]);
    end

    first = env.scoreboard.request_cycle.size();
    count = order.size();
    env.interpolator.hold = 0;
    wait_idle(4000, "requests one a cycle");
    if (env.scoreboard.failed)
      return;

    opened = env.scoreboard.request_cycle[first];
    closed = env.scoreboard.request_cycle[first + count - 1];
    for (int k = 0; k < ENGINES; k++)
      if (env.scoreboard.vertex_between(k, opened - 16, env.scoreboard.beat_cycle[first + count - 1]))
        fail($sformatf("engine %0d returned a vertex while the requests without writes ran", k));
    if (closed - opened != count - 1)
      fail($sformatf("with attr_rsp_ready high the port took %0d requests in %0d cycles, not one a cycle", count,
                     closed - opened + 1));
  endtask

  // Every beat of a stream without vertex writes must be accepted eight
  // cycles after its request.
  task automatic test_latency();
    int first;
    int count;
    int shortest;
    int longest;
    int late = 0;

    enable_engines(4'hf);
    requests_without_writes(16, first, count);
    if (env.scoreboard.failed)
      return;

    shortest = env.scoreboard.beat_latency[first];
    longest = shortest;
    for (int i = first; i < first + count; i++) begin
      if (env.scoreboard.beat_latency[i] < shortest)
        shortest = env.scoreboard.beat_latency[i];
      if (env.scoreboard.beat_latency[i] > longest)
        longest = env.scoreboard.beat_latency[i];
      if (env.scoreboard.beat_latency[i] > ATTR_LATENCY)
        late++;
    end
    $display("%0d requests one a cycle without vertex writes, beats %0d to %0d cycles after their requests", count,
             shortest, longest);
    $display("FIGURE directed_attr_latency_cycles %0d", longest);
    if (late != 0)
      fail($sformatf("with no vertex write in flight %0d of %0d beats came later than %0d cycles after their requests, the latest after %0d",
                     late, count, ATTR_LATENCY, longest));
  endtask

  task automatic test_peak();
    int total = 0;
    enable_engines(4'hf);
    turn_batches(480, PATTERN_FRESH);
    for (int k = 0; k < ENGINES; k++)
      total += env.scoreboard.triangles[k].size();
    wait_idle(12000, "peak");
    if (!env.scoreboard.failed)
      $display("FIGURE peak_tri_per_cycle %0.4f", env.tri_rate(64, total - 32));
  endtask

  // Runs of run_length triangles handed to the engines in turn, each engine
  // shading in exactly latency cycles and sending a strip of its own, so
  // every triangle after its first misses one index. The tokens go out ahead
  // of their triangles. About 3,000 triangles are sent, a whole number of
  // rounds over the engines, and the rate is taken over the middle two thirds.
  task automatic turns(int run_length, int latency);
    int round = ENGINES * run_length;
    int total = (3000 + round - 1) / round * round;
    int first = total / 6;
    int last = total - total / 6;
    string prefix = $sformatf("runs_of_%0d_shade_%0d_", run_length, latency);
    bit [31:0] base;
    longint start;
    longint span;
    int beats = 0;
    real tri_rate;
    real beat_rate;

    if (run_length < 1 || run_length > MAX_RUN) begin
      fail($sformatf("no run of %0d triangles fits the count field", run_length));
      return;
    end
    enable_engines(4'hf);
    for (int k = 0; k < ENGINES; k++) begin
      env.engine[k].shade_min = latency;
      env.engine[k].shade_max = latency;
      env.rasterizer.latency_min[k] = 0;
      env.rasterizer.latency_max[k] = 2;
      env.engine[k].hold = 1;
    end

    // strips, winding alternating
    for (int i = 0; i < total / ENGINES; i++)
      for (int k = 0; k < ENGINES; k++) begin
        base = 32'(k + 1) << 28;
        if (i % 2 == 0)
          void'(env.add_triangle(k, base + i, base + i + 1, base + i + 2));
        else
          void'(env.add_triangle(k, base + i + 1, base + i, base + i + 2));
      end
    for (int turn = 0; turn < total / run_length; turn++)
      env.order(turn % ENGINES, run_length);
    while (env.tokens.queue.size() == total / run_length && !env.scoreboard.failed)
      cycles(1);
    for (int k = 0; k < ENGINES; k++)
      env.engine[k].hold = 0;
    wait_idle(4 * total, $sformatf("runs of %0d at %0d cycles of shading", run_length, latency));
    if (env.scoreboard.failed)
      return;

    start = env.scoreboard.output_cycle[first];
    span = env.scoreboard.output_cycle[last] - start;
    foreach (env.scoreboard.beat_cycle[i])
      if (env.scoreboard.beat_cycle[i] >= start && env.scoreboard.beat_cycle[i] < start + span)
        beats++;
    tri_rate = real'(last - first) / real'(span);
    beat_rate = real'(beats) / real'(span);
    $display("runs of %0d in turn at %0d cycles of shading: triangles %0d to %0d in %0d cycles, %0d beats, %0d cycles without a triangle",
             run_length, latency, first, last, span, beats, span - (last - first));
    $display("FIGURE %stri_per_cycle %0.4f", prefix, tri_rate);
    $display("FIGURE %sbeat_per_cycle %0.4f", prefix, beat_rate);
    if (tri_rate < 1.0 || beat_rate < 1.0)
      fail($sformatf("runs of %0d in turn at %0d cycles of shading gave %0.4f triangles and %0.4f beats a cycle, below 1.0",
                     run_length, latency, tri_rate, beat_rate));
  endtask

  // run length and shading latency of each case
  localparam int turn_cases[3][2] = '{'{1, 24}, '{1, 64}, '{2, 64}};

  task automatic chip_reset();
    reset_assert();
    reset_release();
    cycles(ACCEPT_CYCLES);
  endtask

  // the three cases, each after a chip reset, or one case from the plusargs
  task automatic test_turns();
    int run_length = 0;
    int latency = 0;
    bit chosen;

    cycle_limit = 160000;
    chosen = $value$plusargs("run_length=%d", run_length);
    chosen |= $value$plusargs("shade_latency=%d", latency);
    if (chosen) begin
      turns(run_length > 0 ? run_length : 1, latency > 0 ? latency : 64);
      return;
    end

    foreach (turn_cases[i]) begin
      if (i > 0)
        chip_reset();
      turns(turn_cases[i][0], turn_cases[i][1]);
      if (env.scoreboard.failed)
        return;
    end
  endtask

  task automatic test_stalls();
    int count = 0;
    int size;
    int turn = 0;
    int long_at = env.random.range(8, 30);

    env.random_filler = 1;
    env.tokens.gap = 30;
    env.setup.stall = 30;
    env.interpolator.req_gap = 30;
    env.interpolator.rsp_stall = 35;
    env.interpolator.per_triangle_min = 0;
    env.interpolator.per_triangle_max = 3;
    env.rasterizer.gap = 30;
    for (int k = 0; k < ENGINES; k++) begin
      env.engine[k].idx_gap = 30;
      env.engine[k].req_stall = 30;
      env.engine[k].vtx_gap = 30;
      env.engine[k].shade_min = 1;
      env.engine[k].shade_max = 80;
      env.interpolator.delay_min[k] = 0;
      env.interpolator.delay_max[k] = 24;
      env.rasterizer.latency_min[k] = 1;
      env.rasterizer.latency_max[k] = 160;
    end
    enable_engines(4'hf);

    while (count < 900) begin
      if (turn == long_at)
        size = MAX_RUN;
      else if (env.random.chance(10))
        size = 1;
      else
        size = env.random.range(1, 40);
      env.batch(env.random.range(0, ENGINES - 1), size, PATTERN_MIXED);
      count += size;
      turn++;

      // a write of the value a bit holds, and a clear with no error, change nothing
      if (env.random.chance(10))
        env.configure(REG_ENGINE_ENABLE, 32'hf);
      if (env.random.chance(10))
        env.configure(REG_ERROR_CLEAR, 32'h0);
    end
    wait_idle(30000, "stalls");

    env.random_filler = 0;
    env.tokens.gap = 0;
    env.setup.stall = 0;
    env.interpolator.req_gap = 0;
    env.rasterizer.gap = 0;
    for (int k = 0; k < ENGINES; k++) begin
      env.engine[k].idx_gap = 0;
      env.engine[k].req_stall = 0;
      env.engine[k].vtx_gap = 0;
      env.interpolator.delay_max[k] = 0;
    end
    ready_pattern(1, 0, 0, "attr_rsp_ready toggling every cycle, even phase");
    ready_pattern(1, 1, 0, "attr_rsp_ready toggling every cycle, odd phase");
    ready_pattern(0, 0, 0, "attr_rsp_ready at random");
    ready_pattern(1, 0, 60, "attr_rsp_ready toggling every cycle, requests at random below the beat rate");
    ready_pattern(0, 0, 60, "attr_rsp_ready and requests at random");
  endtask

  // A stream of requests, each for a vertex of its own, against
  // attr_rsp_ready toggling every cycle or low half the time at random. The
  // requests come one a cycle, which fills the port, or at random with a gap
  // in gap percent of cycles, which lets it run empty. The scoreboard pairs
  // every beat with its request, so a lost or repeated beat shows as a wrong
  // one, and every request must get exactly one beat.
  task automatic ready_pattern(bit toggle, bit phase, int gap, string what);
    int first_request = env.scoreboard.attr_requests;
    int first_beat = env.scoreboard.beat_cycle.size();
    int requests;
    int stalled = 0;
    int refused = 0;

    env.interpolator.hold = 1;
    env.interpolator.every_corner = 1;
    env.interpolator.per_triangle_min = 3;
    env.interpolator.per_triangle_max = 3;
    env.interpolator.rsp_stall = 0;
    for (int k = 0; k < ENGINES; k++)
      env.batch(k, 8, PATTERN_FRESH);
    for (int k = 0; k < ENGINES; k++)
      wait_out(k, 3000, what);
    requests = env.interpolator.pending.size();

    env.interpolator.rsp_toggle = toggle;
    env.interpolator.rsp_stall = toggle ? 0 : 50;
    env.interpolator.rsp_ready = !phase;
    env.interpolator.req_gap = gap;
    env.interpolator.hold = 0;
    while (env.interpolator.busy() && !env.scoreboard.failed) begin
      cycles(1);
      if (attr_rsp_valid === 1'b1 && attr_rsp_ready !== 1'b1)
        stalled++;
      if (attr_req_valid === 1'b1 && attr_req_ready !== 1'b1)
        refused++;
    end
    wait_idle(3000, what);
    env.interpolator.req_gap = 0;
    env.interpolator.rsp_toggle = 0;
    env.interpolator.rsp_stall = 0;
    env.interpolator.every_corner = 0;
    env.interpolator.per_triangle_min = 1;
    env.interpolator.per_triangle_max = 1;
    if (env.scoreboard.failed)
      return;

    $display("%s: %0d requests, %0d beats checked, %0d cycles with a beat held, %0d with a request refused", what,
             env.scoreboard.attr_requests - first_request, env.scoreboard.beat_cycle.size() - first_beat, stalled,
             refused);
    if (env.scoreboard.attr_requests - first_request != requests ||
        env.scoreboard.beat_cycle.size() - first_beat != requests)
      fail($sformatf("%s: %0d requests made, %0d taken and %0d beats accepted", what, requests,
                     env.scoreboard.attr_requests - first_request, env.scoreboard.beat_cycle.size() - first_beat));
    if (stalled == 0 || (gap == 0 && refused == 0))
      fail($sformatf("%s: the stream never filled the port (%0d cycles with a beat held, %0d with a request refused)",
                     what, stalled, refused));
  endtask

  task automatic test_order();
    bit [31:0] a = 32'h0a00_0001;
    bit [31:0] b = 32'h0a00_0002;
    bit [31:0] c = 32'h0a00_0003;
    bit [31:0] d = 32'h0a00_0004;
    bit [31:0] e = 32'h0b00_0001;
    bit [31:0] f = 32'h0b00_0002;
    bit [31:0] g = 32'h0b00_0003;
    bit [31:0] strip = 32'h0c00_0000;
    bit [31:0] repeated;
    vc_triangle waiting;
    int previous;
    int misses;
    int first;
    int last;
    int count;
    int entered[ENGINES];
    string text;

    cycle_limit = 100000;
    enable_engines(4'hf);

    // R1: all-hit triangles behind a triangle that waits for a shade
    void'(env.add_triangle(1, e, f, g));
    env.order(1, 1);
    void'(env.add_triangle(0, a, b, c));
    env.order(0, 1);
    wait_idle(1000, "order setup");
    env.engine[0].slow_index[d] = 120;
    waiting = env.add_triangle(0, d, a, b);
    void'(env.add_triangle(0, a, b, c));
    void'(env.add_triangle(0, b, c, a));
    void'(env.add_triangle(0, c, a, b));
    void'(env.add_triangle(0, a, c, b));
    void'(env.add_triangle(0, b, a, c));
    void'(env.add_triangle(0, c, b, a));
    env.order(0, 7);
    void'(env.add_triangle(1, e, f, g));
    void'(env.add_triangle(1, f, g, e));
    void'(env.add_triangle(1, g, e, f));
    void'(env.add_triangle(1, e, g, f));
    env.order(1, 4);
    wait_idle(1000, "all-hit triangles behind a miss");
    if (waiting.output_cycle - waiting.accept_cycle < 120)
      fail("the triangle that waits for its shade left before its vertex could be written");
    $display("R1: the waiting triangle left %0d cycles after it entered, ahead of 10 all-hit triangles",
             waiting.output_cycle - waiting.accept_cycle);

    // R2: strips sent back to back, so that C = (12, 13, 14) follows A two triangles later
    env.engine[0].hold = 1;
    previous = env.scoreboard.shade_count[0];
    for (int j = 0; j < 10; j++)
      void'(env.add_triangle(0, strip + j, strip + j + 1, strip + j + 2));
    for (int j = 0; j < 10; j++)
      if (j % 2 == 0)
        void'(env.add_triangle(0, strip + 100 + j, strip + 101 + j, strip + 102 + j));
      else
        void'(env.add_triangle(0, strip + 101 + j, strip + 100 + j, strip + 102 + j));
    env.order(0, 20);
    cycles(40);
    env.engine[0].hold = 0;
    wait_idle(1000, "strip");
    misses = env.scoreboard.shade_count[0] - previous;
    text = "";
    for (int j = env.scoreboard.triangles[0].size() - 20; j < env.scoreboard.triangles[0].size(); j++)
      text = {text, $sformatf(" %0d", env.scoreboard.triangles[0][j].misses)};
    $display("R2: strip misses per triangle:%s", text);
    if (misses != 24)
      fail($sformatf("the two strips of 10 triangles made %0d shade requests, expected 24", misses));

    // (A, A, A) twice in a row: the second hits the first's miss through the bypass
    previous = env.scoreboard.shade_count[0];
    repeated = env.fresh_index(0);
    void'(env.add_triangle(0, repeated, repeated, repeated));
    void'(env.add_triangle(0, repeated, repeated, repeated));
    env.order(0, 2);
    wait_idle(1000, "repeated triangle");
    if (env.scoreboard.shade_count[0] - previous != 1)
      fail($sformatf("two triangles (A, A, A) in a row made %0d shade requests, expected 1",
                     env.scoreboard.shade_count[0] - previous));

    // R3, and a run of more than 64 triangles on one engine
    previous = env.scoreboard.shade_count[1];
    mesh(1, 32'h0d00_0000, first, last);
    if (!env.scoreboard.failed)
      $display("R3: mesh of width %0d on engine 1, %0d triangles, %0d shade requests, %0.4f triangles a cycle",
               cam_entries, last - first + 1, env.scoreboard.shade_count[1] - previous, env.tri_rate(first, last));

    // R11: tri_ready low while the window fills past its edge
    env.setup.hold = 1;
    env.batch(0, 1, PATTERN_REUSE);
    env.batch(1, 32, PATTERN_REUSE);
    env.batch(2, 32, PATTERN_REUSE);
    env.batch(3, 32, PATTERN_REUSE);
    env.batch(1, 16, PATTERN_REUSE);
    cycles(300);
    env.setup.hold = 0;
    env.setup.stall = 50;
    env.batch(2, 40, PATTERN_REUSE);
    env.batch(3, 40, PATTERN_REUSE);
    wait_idle(3000, "window edge");
    env.setup.stall = 0;

    // Triangles sent before their tokens while the token queue is full. The
    // held engine's first RUNS_IN_FLIGHT runs and the 30 runs of engines 1 to
    // 3 behind them are decoded, and its next run stops the decoder.
    env.engine[0].hold = 1;
    for (int k = 1; k < ENGINES; k++)
      entered[k] = env.scoreboard.accepted[k];
    for (int i = 0; i < RUNS_IN_FLIGHT + 1; i++)
      void'(env.add_triangle(0, a, b, c));
    for (int i = 0; i < 170; i++)
      env.make_triangle(1 + i % 3, PATTERN_REUSE);
    for (int i = 0; i < RUNS_IN_FLIGHT; i++)
      env.order(0, 1);
    for (int i = 0; i < 30; i++)
      env.order(1 + i % 3, 1);
    env.order(0, 1);
    for (int i = 30; i < 170; i++)
      env.order(1 + i % 3, 1);
    previous = env.tokens.blocked;
    count = 0;
    while (env.tokens.blocked - previous < 32 && count < 600) begin
      cycles(1);
      count++;
    end
    if (env.tokens.blocked - previous < 32)
      fail("the token queue did not fill behind the held engine");
    cycles(100);
    for (int k = 1; k < ENGINES; k++)
      if (env.scoreboard.accepted[k] - entered[k] != 10)
        fail($sformatf("with engine 0 held behind %0d runs of one triangle, engine %0d took %0d triangles, expected the 10 of its runs decoded before the next run of engine 0",
                       RUNS_IN_FLIGHT, k, env.scoreboard.accepted[k] - entered[k]));
    env.engine[0].hold = 0;
    wait_idle(4000, "full token queue");

    grant_spacing(0);
    grant_spacing(3);
    grant_depth(1);
    forced_write(2);
  endtask

  // three vertices of engine k, shaded and cached, for all-hit triangles
  task automatic cached_corners(int k, ref bit [31:0] corner[3], input string what);
    for (int c = 0; c < 3; c++)
      corner[c] = env.fresh_index(k);
    void'(env.add_triangle(k, corner[0], corner[1], corner[2]));
    env.order(k, 1);
    wait_idle(1000, what);
  endtask

  // cycles from the first to the last of count triangles entering the index port
  function automatic longint accept_span(int k, int first, int count);
    return env.scoreboard.triangles[k][first + count - 1].accept_cycle - env.scoreboard.triangles[k][first].accept_cycle;
  endfunction

  // The index port takes a triangle a cycle however much grant is left, up
  // to RUNS_IN_FLIGHT runs of 256. Twelve all-hit triangles enter with only
  // their own run granted, at the head of 1,035 granted, which they count
  // down to 1,024, and at the head of RUNS_IN_FLIGHT runs of 256, each time
  // granted before the engine presents the first. The next engine
  // then holds back with as many runs granted, and an all-hit run of a
  // third engine behind them must be decoded while both wait. That run is
  // numbered twice the largest grant past the output pointer and reaches the
  // head of its slice while the pointer stands, and it must still leave last.
  task automatic grant_depth(int k);
    bit [31:0] corner[3];
    bit [31:0] far[3];
    longint span[3];
    int granted[3];
    int first;
    int next = (k + 1) % ENGINES;
    int third = (k + 2) % ENGINES;
    int waited;
    vc_triangle behind;

    cached_corners(k, corner, "grant depth setup");
    cached_corners(third, far, "grant depth setup");
    granted[0] = 12;
    granted[1] = 1024 + 11;
    granted[2] = RUNS_IN_FLIGHT * MAX_RUN;
    for (int trial = 0; trial < 3; trial++) begin
      first = env.scoreboard.triangles[k].size();
      env.engine[k].hold = 1;
      for (int i = 0; i < 12; i++)
        void'(env.add_triangle(k, corner[i % 3], corner[(i + 1) % 3], corner[(i + 2) % 3]));
      for (int i = 12; i < granted[trial]; i++)
        env.make_triangle(k, PATTERN_REUSE);
      for (int sent = 0; sent < granted[trial]; sent += MAX_RUN)
        env.order(k, (granted[trial] - sent < MAX_RUN) ? granted[trial] - sent : MAX_RUN);

      if (trial == 2) begin
        env.engine[next].hold = 1;
        for (int sent = 0; sent < granted[trial]; sent += MAX_RUN)
          env.batch(next, MAX_RUN, PATTERN_REUSE);
        behind = env.add_triangle(third, far[0], far[1], far[2]);
        env.order(third, 1);
        waited = 0;
        while (behind.accept_cycle < 0 && waited < 1000 && !env.scoreboard.failed) begin
          cycles(1);
          waited++;
        end
        if (behind.accept_cycle < 0)
          fail($sformatf("engines %0d and %0d held back with %0d runs of %0d granted each, and the run of engine %0d behind them was not decoded within %0d cycles",
                         k, next, RUNS_IN_FLIGHT, MAX_RUN, third, waited));
        cycles(64);
      end

      while (env.tokens.queue.size() != 0 && !env.scoreboard.failed)
        cycles(1);
      cycles(16);
      env.engine[k].hold = 0;
      env.engine[next].hold = 0;
      wait_idle(6000 + 8 * granted[trial], "grant depth");
      if (env.scoreboard.failed)
        return;
      span[trial] = accept_span(k, first, 12);
    end
    $display("engine %0d index port: twelve triangles in %0d cycles with %0d granted, in %0d with %0d, in %0d with %0d",
             k, span[0] + 1, granted[0], span[1] + 1, granted[1], span[2] + 1, granted[2]);
    $display("%0d triangles of engines %0d and %0d granted before either presented one, then a run of engine %0d, left in order",
             2 * granted[2], k, next, third);
    for (int trial = 1; trial < 3; trial++)
      if (span[trial] != span[0])
        fail($sformatf("engine %0d took twelve triangles in %0d cycles with %0d granted, in %0d with %0d granted", k,
                       span[trial] + 1, granted[trial], span[0] + 1, granted[0]));
  endtask

  // Eight runs of one triangle, decoded one a cycle, must enter the index port
  // as fast as one run of eight, because a triangle waits only for its own
  // token. The engine presents its triangles before the tokens arrive.
  task automatic grant_spacing(int k);
    bit [31:0] corner[3];
    longint span[2];
    int first;

    cached_corners(k, corner, "grant spacing setup");
    for (int trial = 0; trial < 2; trial++) begin
      first = env.scoreboard.triangles[k].size();
      for (int i = 0; i < 8; i++)
        void'(env.add_triangle(k, corner[i % 3], corner[(i + 1) % 3], corner[(i + 2) % 3]));
      cycles(4);
      if (trial == 0)
        env.order(k, 8);
      else
        for (int i = 0; i < 8; i++)
          env.order(k, 1);
      wait_idle(1000, "grant spacing");
      if (env.scoreboard.failed)
        return;
      span[trial] = accept_span(k, first, 8);
    end
    $display("engine %0d index port: eight triangles in %0d cycles from one run, in %0d from eight runs of one", k,
             span[0] + 1, span[1] + 1);
    if (span[1] != span[0])
      fail($sformatf("engine %0d took eight runs of one triangle in %0d cycles, one run of eight in %0d", k,
                     span[1] + 1, span[0] + 1));
  endtask

  // one error cause: tok_error rises, holds and clears
  task automatic expect_error(string what);
    longint start = cycle;
    wait_error(1, 48, what);
    $display("%s: tok_error rose %0d cycles after the cause was accepted", what,
             cycle + 1 - env.scoreboard.error_cause_cycle);
    cycles(10);
    if (tok_error !== 1'b1)
      fail($sformatf("%s: tok_error did not stay high", what));
    clear_error(what);
  endtask

  task automatic clear_error(string what);
    env.configure(REG_ERROR_CLEAR, 32'h0);
    wait_error(0, 48, {what, ", then ERROR_CLEAR"});
    env.scoreboard.error_causes = 0;
  endtask

  // From empty, with attr_rsp_ready held low and a request offered in every
  // cycle, the port takes as many requests as it holds, in consecutive
  // cycles, and no more. Each request names a vertex of its own, and every
  // beat is checked once the ready returns.
  task automatic held_requests(int k);
    int taken = env.scoreboard.attr_requests;
    int first_beat = env.scoreboard.beat_cycle.size();
    longint released;
    longint last;

    env.interpolator.hold = 1;
    env.interpolator.every_corner = 1;
    env.interpolator.per_triangle_min = 3;
    env.interpolator.per_triangle_max = 3;
    env.batch(k, 8, PATTERN_FRESH);
    wait_out(k, 2000, "requests held with attr_rsp_ready low");
    env.interpolator.rsp_stall = 100;
    cycles(2);
    released = cycle;
    env.interpolator.hold = 0;
    do begin
      cycles(1);
      last = env.interpolator.last_accept > released ? env.interpolator.last_accept : released;
    end while (cycle - last < 48 && !env.scoreboard.failed);
    taken = env.scoreboard.attr_requests - taken;
    foreach (env.scoreboard.beats[i])
      if (env.scoreboard.beats[i].cycle != env.scoreboard.beats[0].cycle + i)
        fail($sformatf("with attr_rsp_ready low request %0d of %0d was taken at cycle %0d, %0d cycles after the first",
                       i + 1, taken, env.scoreboard.beats[i].cycle,
                       env.scoreboard.beats[i].cycle - env.scoreboard.beats[0].cycle));
    $display("with attr_rsp_ready low the port took %0d of the requests offered one a cycle, where %0d are held",
             taken, ATTR_HELD);
    if (taken != ATTR_HELD || attr_req_ready !== 1'b0 || !env.interpolator.req_valid || attr_rsp_valid !== 1'b1)
      fail($sformatf("with attr_rsp_ready low the port took %0d requests offered one a cycle, expected %0d (attr_req_ready %b, attr_rsp_valid %b)",
                     taken, ATTR_HELD, attr_req_ready, attr_rsp_valid));
    env.interpolator.rsp_stall = 0;
    wait_idle(2000, "beats after requests held with attr_rsp_ready low");
    env.interpolator.every_corner = 0;
    env.interpolator.per_triangle_min = 1;
    env.interpolator.per_triangle_max = 1;
    if (!env.scoreboard.failed)
      $display("then %0d beats checked in request order", env.scoreboard.beat_cycle.size() - first_beat);
  endtask

  // Real beats of engine k fill the port while attr_rsp_ready is low, the
  // last request after a pause with one place left. As many requests for
  // the drained engine as the port holds then pass through every response
  // buffer and output entry, each holding a real beat, and must come back
  // as zeros.
  task automatic response_buffer(int k, int drained);
    int waited = 0;

    env.interpolator.hold = 1;
    env.batch(k, ATTR_HELD + 2, PATTERN_REUSE);
    wait_out(k, 1000, "response buffer");
    env.interpolator.rsp_stall = 100;
    env.interpolator.hold = 0;
    while (env.scoreboard.beats.size() < ATTR_HELD - 2 && waited < 100 && !env.scoreboard.failed) begin
      cycles(1);
      waited++;
    end
    env.interpolator.hold = 1;
    cycles(4);
    if (env.scoreboard.beats.size() != ATTR_HELD - 1 || attr_req_ready !== 1'b1)
      fail($sformatf("with %0d beats held and attr_rsp_ready low attr_req_ready is %b, expected %0d held and room for one more",
                     env.scoreboard.beats.size(), attr_req_ready, ATTR_HELD - 1));
    env.interpolator.hold = 0;
    cycles(12);
    $display("response buffer: %0d requests held with attr_rsp_ready low, attr_req_ready %b",
             env.scoreboard.beats.size(), attr_req_ready);
    if (env.scoreboard.beats.size() != ATTR_HELD || attr_req_ready !== 1'b0 || !env.interpolator.req_valid)
      fail($sformatf("%0d requests held with attr_rsp_ready low and attr_req_ready %b, expected %0d and 0",
                     env.scoreboard.beats.size(), attr_req_ready, ATTR_HELD));
    env.interpolator.rsp_stall = 0;
    wait_idle(1000, "beats from a full response buffer");

    for (int i = 0; i < ATTR_HELD; i++)
      env.interpolator.zero_request(drained, 16 * i + 3, cycle + 1);
    expect_error($sformatf("%0d attribute requests for drained engine %0d", ATTR_HELD, drained));
  endtask

  task automatic test_errors();
    bit [63:0] token;
    longint clear_at;
    longint retire_at;
    int clear_latency;
    int retire_latency;

    cycles(8);
    if (tok_error !== 1'b0)
      fail("tok_error is high after reset");

    // undefined opcodes and addresses
    token = env.random.next();
    token[63:60] = 4'h0;
    env.tokens.push(token);
    expect_error("token with opcode 0");
    token[63:60] = 4'hf;
    env.tokens.push(token);
    expect_error("token with opcode f");
    token[63:60] = 4'h3;
    env.tokens.push(token);
    expect_error("token with opcode 3");
    env.configure(8'h02, 32'h0);
    expect_error("configuration packet for address 02");
    env.configure(8'hff, 32'hf);
    expect_error("configuration packet for address ff");

    // an ordering token for a drained engine is dropped, and its triangle never enters
    env.batch(2, 1, PATTERN_REUSE);
    expect_error("ordering token for drained engine 2");
    cycles(20);

    // beats and retires for drained engines
    env.interpolator.zero_request(3, 17, cycle + 1);
    expect_error("attribute request for drained engine 3");
    env.rasterizer.stray({2'd2, 24'h01_0203}, cycle + 1, "retire for engine 2, which is drained");
    expect_error("retire for drained engine 2");
    // triangles held at tri_* by setup first, so that only accepted ones count as out
    env.setup.stall = 60;
    env.batch(1, 12, PATTERN_REUSE);
    wait_idle(1000, "engine 1 traffic with setup stalls");
    env.setup.stall = 0;
    env.rasterizer.stray({2'd1, 24'h00_0000}, cycle + 1, "retire for engine 1, which has no triangle out");
    expect_error("retire for engine 1 with no triangle out");
    held_requests(1);
    response_buffer(1, 3);

    // an attribute request and a retire for an engine that is enabling
    write_enable(4'h7);
    while (env.scoreboard.changes[2].size() == 0 && !env.scoreboard.failed)
      cycles(1);
    cycles(4);
    env.interpolator.zero_request(2, 9, cycle + 1);
    env.rasterizer.stray({2'd2, 24'h00_0909}, cycle + 2, "retire for engine 2, which is enabling");
    wait_error(1, 48, "requests for enabling engine 2");
    wait_drained(2, 0, 600, "power-up of engine 2");
    if (env.interpolator.last_accept >= env.scoreboard.drained_fall[2] ||
        env.rasterizer.last_accept >= env.scoreboard.drained_fall[2])
      fail("engine 2 was enabled before its attribute request and retire were taken");
    clear_error("attribute request and retire for enabling engine 2");

    // an ordering token for an engine that is draining
    env.rasterizer.hold = 1;
    env.batch(1, 4, PATTERN_REUSE);
    while (env.scoreboard.output_count[1] < env.scoreboard.allowed[1] && !env.scoreboard.failed)
      cycles(1);
    write_enable(4'h1);
    env.batch(1, 1, PATTERN_REUSE);
    expect_error("ordering token for draining engine 1");
    env.rasterizer.hold = 0;
    wait_drained(1, 1, 1000, "drain of engine 1");
    enable_engines(4'h3);
    env.order(1, 1);
    wait_idle(1000, "engine 1 after its drain");

    // errors in mid-traffic leave the streams intact
    for (int i = 0; i < 12; i++) begin
      env.batch(i % 2, env.random.range(4, 16), PATTERN_MIXED);
      if (i % 4 == 1) begin
        token = env.random.next();
        token[63:60] = 4'h7;
        env.tokens.push(token);
      end
    end
    wait_idle(3000, "traffic with errors");
    expect_error("errors in mid-traffic");

    // latencies of a clear and of a retire error, with the design idle
    env.rasterizer.stray({2'd3, 24'h00_0000}, cycle + 4, "retire for engine 3, which is drained");
    wait_error(1, 48, "retire error");
    retire_latency = int'(cycle + 1 - env.rasterizer.last_accept);
    cycles(4);
    env.tokens.push(config_packet(REG_ERROR_CLEAR, 32'h0, 64'h0), cycle + 4);
    wait_error(0, 48, "clear");
    clear_latency = int'(cycle + 1 - env.tokens.last_accept);
    env.scoreboard.error_causes = 0;
    $display("a retire error shows after %0d cycles, a clear after %0d", retire_latency, clear_latency);

    // a clear in the same cycle as a new error leaves tok_error high
    for (int offset = -1; offset <= 1; offset++) begin
      cycles(8);
      clear_at = cycle + 8;
      retire_at = clear_at + clear_latency - retire_latency + offset;
      env.tokens.push(config_packet(REG_ERROR_CLEAR, 32'h0, 64'h0), clear_at);
      env.rasterizer.stray({2'd3, 24'h00_0000}, retire_at, "retire for engine 3, which is drained");
      cycles(48);
      if (env.tokens.last_accept != clear_at || env.rasterizer.last_accept != retire_at)
        fail($sformatf("clear and error not placed as planned: clear at %0d (planned %0d), retire at %0d (planned %0d)",
                       env.tokens.last_accept, clear_at, env.rasterizer.last_accept, retire_at));
      if (tok_error !== (offset >= 0))
        fail($sformatf("a clear %0d cycles after the error it meets leaves tok_error at %b",
                       -offset, tok_error));
      $display("error %0d cycles after the clear: tok_error %b", offset, tok_error);
      if (tok_error === 1'b1)
        clear_error("same-cycle trial");
      env.scoreboard.error_causes = 0;
    end
  endtask

  task automatic test_config();
    bit [3:0] enable;

    enable_engines(4'hf);
    for (int k = 0; k < ENGINES; k++)
      env.engine[k].idx_gap = 20;

    // packets in mid-traffic that change nothing
    for (int i = 0; i < 24; i++) begin
      env.batch(i % ENGINES, env.random.range(4, 24), PATTERN_REUSE);
      if (i % 4 == 1)
        env.configure(REG_ENGINE_ENABLE, 32'hf);
      if (i % 4 == 3)
        env.configure(REG_ERROR_CLEAR, 32'h0);
    end
    wait_idle(4000, "configuration in mid-traffic");

    // engine 0 disabled in the middle of its run; the rest of the run still enters,
    // and setup stalls so that the drain counts only the triangles it took
    env.setup.stall = 40;
    env.engine[0].idx_gap = 85;
    env.batch(0, 48, PATTERN_REUSE);
    write_enable(4'he);
    for (int i = 0; i < 6; i++)
      env.batch(1 + i % 3, env.random.range(8, 24), PATTERN_REUSE);
    wait_drained(0, 1, 4000, "disable of engine 0 mid-run");
    wait_idle(4000, "traffic while engine 0 drains");
    env.setup.stall = 0;
    env.engine[0].idx_gap = 20;
    enable_engines(4'hf);
    $display("engine 0 enabled %0d cycles after its packet",
             env.scoreboard.drained_fall[0] - env.tokens.last_accept);
    if (env.scoreboard.drained_fall[0] - env.tokens.last_accept > ACCEPT_CYCLES)
      fail("engine 0 took more than 16 cycles to enable with an idle token queue");
    for (int i = 0; i < 8; i++)
      env.batch(i % ENGINES, env.random.range(4, 24), PATTERN_REUSE);
    wait_idle(4000, "traffic after engine 0 returns");

    // engine 1 disabled mid-run and enabled at once; the enable waits at the decoder
    env.engine[1].idx_gap = 85;
    env.batch(1, 40, PATTERN_REUSE);
    write_enable(4'hd);
    write_enable(4'hf);
    for (int i = 0; i < 8; i++)
      env.batch(i % ENGINES, env.random.range(4, 16), PATTERN_REUSE);
    wait_idle(6000, "disable and enable of engine 1");
    if (env.scoreboard.drained_rise[1] < 0 || env.scoreboard.drained_fall[1] < env.scoreboard.drained_rise[1])
      fail("engine 1 did not drain before its enable took effect");
    env.engine[1].idx_gap = 20;

    // engines 0 and 1 together, while 2 and 3 carry the traffic
    env.batch(0, 16, PATTERN_REUSE);
    env.batch(1, 16, PATTERN_REUSE);
    write_enable(4'hc);
    for (int i = 0; i < 8; i++)
      env.batch(2 + i % 2, env.random.range(4, 24), PATTERN_REUSE);
    wait_drained(0, 1, 4000, "disable of engines 0 and 1");
    wait_drained(1, 1, 4000, "disable of engines 0 and 1");
    enable_engines(4'hf);
    for (int i = 0; i < 8; i++)
      env.batch(i % ENGINES, env.random.range(4, 24), PATTERN_REUSE);
    wait_idle(4000, "traffic after engines 0 and 1 return");
  endtask

  // a chip reset with accesses presented through it and in the first cycle after it
  task automatic reset_with_access(bit drained_access, string what);
    longint token_accept;
    reset_assert();
    void'(env.add_triangle(0, 32'h1, 32'h2, 32'h3));
    void'(env.add_triangle(0, 32'h2, 32'h3, 32'h4));
    void'(env.add_triangle(1, 32'h1, 32'h2, 32'h3));
    env.order(0, 2);
    env.order(1, 1);
    if (drained_access) begin
      env.interpolator.zero_request(2, 5, 0);
      env.rasterizer.stray({2'd3, 24'h00_0000}, 0, "retire for engine 3, which is drained");
    end
    reset_release();
    cycles(ACCEPT_CYCLES + 2);

    if (first_tok_ready < 0 || first_tok_ready > ACCEPT_CYCLES || first_ret_ready < 0 ||
        first_ret_ready > ACCEPT_CYCLES || first_attr_ready < 0 || first_attr_ready > ACCEPT_CYCLES ||
        first_vtx_ready[0] < 0 || first_vtx_ready[0] > ACCEPT_CYCLES || first_vtx_ready[1] < 0 ||
        first_vtx_ready[1] > ACCEPT_CYCLES)
      fail($sformatf("%s: a port was not ready within %0d cycles of the release (tok %0d, ret %0d, attr %0d, vtx0 %0d, vtx1 %0d)",
                     what, ACCEPT_CYCLES, first_tok_ready, first_ret_ready, first_attr_ready, first_vtx_ready[0],
                     first_vtx_ready[1]));
    if (drained_access)
      wait_error(1, ACCEPT_CYCLES, {what, ", accesses for drained engines"});
    wait_idle(600, what);
    token_accept = env.scoreboard.triangles[0][0].accept_cycle;
    $display("%s: tok_ready %0d, ret_ready %0d, attr_req_ready %0d cycles after the release, first triangle taken after %0d",
             what, first_tok_ready, first_ret_ready, first_attr_ready, token_accept - release_cycle);
    if (token_accept - release_cycle > 2 * ACCEPT_CYCLES)
      fail($sformatf("%s: the first triangle was taken %0d cycles after the release", what,
                     token_accept - release_cycle));
    if (drained_access)
      clear_error(what);
  endtask

  task automatic mild_stalls();
    env.tokens.gap = 10;
    env.setup.stall = 10;
    env.interpolator.rsp_stall = 10;
    env.interpolator.per_triangle_max = 2;
    for (int k = 0; k < ENGINES; k++) begin
      env.engine[k].idx_gap = 10;
      env.engine[k].req_stall = 10;
      env.engine[k].shade_min = 4;
      env.engine[k].shade_max = 40;
      env.rasterizer.latency_min[k] = 4;
      env.rasterizer.latency_max[k] = 80;
    end
  endtask

  task automatic test_resets();
    reset_with_access(0, "reset alone");

    // mid-traffic, at a random cycle
    mild_stalls();
    enable_engines(4'hf);
    turn_batches(300, PATTERN_MIXED);
    cycles(env.random.range(150, 450));
    reset_with_access(0, "reset in mid-traffic");

    // during the power-up sequence of engines 2 and 3
    mild_stalls();
    write_enable(4'hf);
    turn_batches(60, PATTERN_MIXED);
    cycles(env.random.range(4, 30));
    reset_with_access(0, "reset during power-up");

    // during the drain of engine 3, with accesses for drained engines after it
    mild_stalls();
    enable_engines(4'hf);
    turn_batches(200, PATTERN_MIXED);
    cycles(env.random.range(20, 120));
    write_enable(4'h7);
    cycles(env.random.range(10, 80));
    reset_with_access(1, "reset during a drain");

    mild_stalls();
    enable_engines(4'hf);
    turn_batches(200, PATTERN_MIXED);
    wait_idle(4000, "traffic after the resets");
  endtask

  task automatic test_power();
    int previous;
    int count;
    longint start;
    int latency[ENGINES][2];

    enable_engines(4'hf);

    // R6: engine 2 disabled with late retires and attribute requests in flight
    env.rasterizer.latency_min[2] = 300;
    env.rasterizer.latency_max[2] = 400;
    env.interpolator.delay_min[2] = 40;
    env.interpolator.delay_max[2] = 120;
    env.interpolator.per_triangle_max = 2;
    turn_batches(240, PATTERN_REUSE);
    write_enable(4'hb);
    for (int i = 0; i < 9; i++)
      env.batch(i % 2 == 0 ? i % 4 : 3, env.random.range(4, 24), PATTERN_REUSE);
    wait_drained(2, 1, 4000, "drain of engine 2");
    env.rasterizer.latency_min[2] = 64;
    env.rasterizer.latency_max[2] = 256;
    env.interpolator.delay_min[2] = 0;
    env.interpolator.delay_max[2] = 0;
    env.interpolator.per_triangle_max = 1;
    $display("R6: engine 2 drained %0d cycles after its disable, with %0d attribute requests and %0d retires in between",
             env.scoreboard.drained_rise[2] - env.scoreboard.disable_cycle[2], env.scoreboard.late_requests[2],
             env.scoreboard.late_retires[2]);
    if (env.scoreboard.late_requests[2] == 0 || env.scoreboard.late_retires[2] == 0)
      fail("the drain of engine 2 saw no attribute request or no retire after its disable");
    wait_idle(4000, "traffic after the drain of engine 2");

    // R7: the disable of engine 3 waits behind a full token queue
    start = cycle;
    env.engine[0].hold = 1;
    for (int i = 0; i < RUNS_IN_FLIGHT + 1; i++)
      env.batch(0, 1, PATTERN_REUSE);
    for (int i = 0; i < 150; i++)
      env.batch(i % 2 == 0 ? 1 : 3, 1, PATTERN_REUSE);
    write_enable(4'h3);
    env.batch(1, 4, PATTERN_REUSE);
    previous = env.tokens.blocked;
    count = 0;
    while (env.tokens.blocked - previous < 32 && count < 600) begin
      cycles(1);
      count++;
    end
    if (env.tokens.blocked - previous < 32)
      fail("the token queue did not fill ahead of the disable packet");
    if (env.scoreboard.disable_cycle[3] > start)
      fail("the disable packet of engine 3 was taken before the token queue filled");
    env.engine[0].hold = 0;
    wait_drained(3, 1, 6000, "drain of engine 3 behind a full token queue");
    wait_idle(4000, "traffic after the drain of engine 3");

    // power-up followed at once by tokens for both engines, which wait at the decoder
    write_enable(4'hf);
    for (int i = 0; i < 8; i++)
      env.batch(i % ENGINES, env.random.range(4, 16), PATTERN_REUSE);
    wait_drained(2, 0, 600, "power-up of engine 2");
    wait_drained(3, 0, 600, "power-up of engine 3");
    wait_idle(4000, "tokens right after the power-up");

    // engine 3 disabled in the middle of a run
    env.engine[3].idx_gap = 85;
    env.batch(3, 48, PATTERN_REUSE);
    write_enable(4'h7);
    for (int i = 0; i < 6; i++)
      env.batch(i % 3, env.random.range(4, 24), PATTERN_REUSE);
    wait_drained(3, 1, 6000, "disable of engine 3 mid-run");
    if (env.scoreboard.disable_left[3] < 8)
      fail($sformatf("the disable of engine 3 came with only %0d triangles of its run left to enter",
                     env.scoreboard.disable_left[3]));
    env.engine[3].idx_gap = 0;
    wait_idle(4000, "traffic while engine 3 drains");

    // back to full rate after the power-up
    enable_engines(4'hf);
    previous = env.scoreboard.api_count;
    turn_batches(640, PATTERN_REUSE);
    count = 0;
    for (int k = 0; k < ENGINES; k++)
      count += env.scoreboard.triangles[k].size() - env.scoreboard.allowed[k];
    wait_idle(6000, "traffic after the power-up");
    if (!env.scoreboard.failed) begin
      real rate = env.tri_rate(previous + 160, previous + count - 40);
      $display("FIGURE power_up_tri_per_cycle %0.4f", rate);
      if (rate < 1.0)
        fail($sformatf("after the power-up the output gives %0.4f triangles a cycle, not one", rate));
    end

    // drains that end on a retire at either cycle parity, engine 1 as the reference
    for (int k = 1; k < ENGINES; k += 2)
      for (int parity = 0; parity < 2; parity++)
        drain_after_retire(k, parity, latency[k][parity]);
    $display("tok_drained rose %0d and %0d cycles after the last retire for engine 1, %0d and %0d for engine 3",
             latency[1][0], latency[1][1], latency[3][0], latency[3][1]);
    if (latency[1][0] != latency[1][1] || latency[3][0] != latency[1][0] + 2 || latency[3][1] != latency[1][0] + 2)
      fail($sformatf("tok_drained rose %0d and %0d cycles after the last retire for engine 3, expected %0d in both, two more than for engine 1",
                     latency[3][0], latency[3][1], latency[1][0] + 2));

    served_while_draining();
    strays_in_slice_reset();
    stray_edges();
  endtask

  // R19: requests for engine 2 taken after its disable packet was decoded,
  // for triangles that left before it, get the slice's real beats until the
  // engine has drained. A triangle of engine 0 ordered behind the packet
  // enters only once the packet has been decoded.
  task automatic served_while_draining();
    vc_triangle marker;
    int first = env.scoreboard.beat_cycle.size();
    int requests = 16 * 3;
    int late = 0;
    longint last = -1;
    int waited = 0;

    env.interpolator.every_corner = 1;
    env.interpolator.per_triangle_min = 3;
    env.interpolator.per_triangle_max = 3;
    for (int k = 0; k < ENGINES; k++) begin
      env.interpolator.delay_min[k] = 150;
      env.interpolator.delay_max[k] = 250;
    end
    env.batch(2, 16, PATTERN_REUSE);
    for (int k = 0; k < ENGINES; k++)
      if (k != 2)
        env.batch(k, 8, PATTERN_REUSE);
    for (int k = 0; k < ENGINES; k++)
      wait_granted_out(k, 2000, "triangles ahead of the disable of engine 2");

    write_enable(4'hb);
    env.make_triangle(0, PATTERN_REUSE);
    marker = env.scoreboard.triangles[0][env.scoreboard.allowed[0]];
    env.order(0, 1);
    while (marker.accept_cycle < 0 && waited < 200 && !env.scoreboard.failed) begin
      cycles(1);
      waited++;
    end
    if (marker.accept_cycle < 0)
      fail("the triangle ordered behind the disable packet of engine 2 did not enter");
    wait_drained(2, 1, 4000, "drain of engine 2 with requests after its packet");
    wait_idle(2000, "requests after the disable of engine 2");
    env.interpolator.every_corner = 0;
    env.interpolator.per_triangle_min = 1;
    env.interpolator.per_triangle_max = 1;
    for (int k = 0; k < ENGINES; k++) begin
      env.interpolator.delay_min[k] = 0;
      env.interpolator.delay_max[k] = 0;
    end
    if (env.scoreboard.failed)
      return;

    for (int i = first; i < env.scoreboard.beat_cycle.size(); i++)
      if (env.scoreboard.beat_engine[i] == 2 && !env.scoreboard.beat_zero[i] &&
          env.scoreboard.request_cycle[i] > marker.accept_cycle) begin
        late++;
        last = env.scoreboard.beat_cycle[i];
      end
    $display("R19: %0d requests for engine 2 taken after its disable packet was decoded got real beats, the last %0d cycles before tok_drained[2] rose",
             late, env.scoreboard.drained_rise[2] - last);
    if (late != requests)
      fail($sformatf("%0d of the %0d requests for engine 2 came after its disable packet was decoded", late,
                     requests));
  endtask

  // R19: stray requests for engine 2 while its slice is held in reset, first
  // while the engine is drained and then across its power-up, where the
  // reset is released and the clamp opens with zero beats in flight. Every
  // third request of a stream one a cycle is a stray, the others name
  // vertices of engines 0, 1 and 3 of their own, and every beat must pair
  // with its request.
  task automatic strays_in_slice_reset();
    vc_attr_request others[$];
    vc_attr_request stray;
    int strays;
    int first;
    string when;

    for (int trial = 0; trial < 2; trial++) begin
      first = env.scoreboard.beat_cycle.size();
      env.interpolator.hold = 1;
      env.interpolator.every_corner = 1;
      env.interpolator.per_triangle_min = 3;
      env.interpolator.per_triangle_max = 3;
      for (int k = 0; k < ENGINES; k++)
        if (k != 2)
          env.batch(k, 4, PATTERN_FRESH);
      for (int k = 0; k < ENGINES; k++)
        if (k != 2)
          wait_granted_out(k, 2000, "triangles ahead of the stray requests");

      others = env.interpolator.pending;
      env.interpolator.pending.delete();
      strays = 0;
      foreach (others[i]) begin
        if (env.interpolator.pending.size() % 3 == 1 && env.interpolator.pending.size() < 29) begin
          stray = new();
          stray.triangle = null;
          stray.corner = 0;
          stray.engine = 2;
          stray.slot = 16 * strays + 5;
          stray.zero = 1;
          stray.due = 0;
          env.interpolator.pending.push_back(stray);
          strays++;
        end
        others[i].due = 0;
        env.interpolator.pending.push_back(others[i]);
      end

      if (trial == 1) begin
        write_enable(4'hf);
        while (env.tokens.queue.size() != 0 && !env.scoreboard.failed)
          cycles(1);
      end
      when = trial == 0 ? "while it is drained" : "across its power-up";
      env.interpolator.hold = 0;
      while (env.interpolator.busy() && !env.scoreboard.failed)
        cycles(1);
      expect_error($sformatf("stray requests for engine 2 %s", when));
      wait_idle(2000, "stray requests for engine 2");
      env.interpolator.every_corner = 0;
      env.interpolator.per_triangle_min = 1;
      env.interpolator.per_triangle_max = 1;
      if (env.scoreboard.failed)
        return;
      $display("R19: %0d stray requests for engine 2 among %0d for engines 0, 1 and 3 %s, %0d beats checked", strays,
               others.size(), when, env.scoreboard.beat_cycle.size() - first);
      if (trial == 1)
        wait_drained(2, 0, 600, "power-up of engine 2 after stray requests");
    end

    // engine 2 serves again among the others
    turn_batches(120, PATTERN_REUSE);
    wait_idle(4000, "traffic after the stray requests");
  endtask

  // R19 at the edges of the drain and of the power-up of engine 2. One stray
  // request for engine 2 a trial, followed by requests for engines 0, 1 and
  // 3, is swept over every edge from 8 cycles before the last retire of
  // engine 2 to 8 after tok_drained[2] rises, and from 8 cycles before to 8
  // after tok_drained[2] falls. The end of draining and the enable are not
  // seen at the ports, so each stray is placed from the retire or from the
  // enable packet by the latencies to tok_drained[2] that a trial without a
  // stray measures first, and judged by its edge relative to the edge at
  // which tok_drained[2] changed in its own trial. That edge is one before
  // the cycle in which the testbench first sees the new value.
  localparam int STRAY_MARGIN = 8;
  localparam int STRAY_HANG = 64;

  // Edges relative to the change of tok_drained[2]. The drain ends at edge
  // D, two edges before the rise, and a stray taken at D or later gets a
  // zero beat. At power-up the engine is enabled at the edge U of the fall,
  // and a stray taken at U or later is read from the slice.
  localparam int DRAIN_ZERO_FIRST = -2;
  localparam int POWER_SERVED_FIRST = 0;

  int stray_slot = 0;

  // requests for a triangle of each of engines 0, 1 and 3, every corner, held
  task automatic stray_followers(ref vc_attr_request others[$], input string what);
    env.interpolator.hold = 1;
    env.interpolator.every_corner = 1;
    env.interpolator.per_triangle_min = 3;
    env.interpolator.per_triangle_max = 3;
    for (int k = 0; k < ENGINES; k++)
      if (k != 2)
        env.batch(k, 1, PATTERN_FRESH);
    for (int k = 0; k < ENGINES; k++)
      if (k != 2)
        wait_granted_out(k, 1000, what);
    others = env.interpolator.pending;
    env.interpolator.pending.delete();
    env.interpolator.every_corner = 0;
    env.interpolator.per_triangle_min = 1;
    env.interpolator.per_triangle_max = 1;
  endtask

  // until every request has its beat and tok_drained[2] has the value
  task automatic stray_wait(vc_attr_request stray, bit drained, string what);
    int count = env.scoreboard.beat_cycle.size();
    longint moved = cycle;
    longint start = cycle;
    vc_beat oldest;
    string text;

    while ((env.interpolator.busy() || env.scoreboard.beats.size() != 0 ||
            env.scoreboard.drained_seen[2] != drained) && !env.scoreboard.failed) begin
      cycles(1);
      if (env.scoreboard.beat_cycle.size() != count || env.scoreboard.beats.size() == 0) begin
        count = env.scoreboard.beat_cycle.size();
        moved = cycle;
      end
      if (env.scoreboard.beats.size() != 0 && cycle - moved > STRAY_HANG) begin
        oldest = env.scoreboard.beats[0];
        text = stray == null ? "no stray" : $sformatf("the stray was taken at cycle %0d", stray.taken);
        fail($sformatf("%s: the attribute port hangs, no beat for %0d cycles with %0d requests outstanding, the oldest for engine %0d slot %0d taken at cycle %0d (%s, tok_drained %b)",
                       what, STRAY_HANG, env.scoreboard.beats.size(), oldest.engine, oldest.slot, oldest.cycle, text,
                       tok_drained));
      end else if (cycle - start > 1000) begin
        fail($sformatf("%s: not done within 1000 cycles (tok_drained %b, %0d beats outstanding)", what, tok_drained,
                       env.scoreboard.beats.size()));
      end
    end
  endtask

  // A served stray must carry the vertex that its slot holds, if any, a zero
  // one must be all zeros, and tok_error must be high exactly when the beat
  // is zero. Returns S for the slice's beat and Z for a zero beat.
  task automatic stray_judge(vc_attr_request stray, int relative, bit zero, string what, output string outcome);
    outcome = stray.answer_zero ? "Z" : "S";
    if (stray.answered < 0) begin
      fail($sformatf("%s: the stray got no beat", what));
      return;
    end
    if (zero && !stray.answer_zero)
      fail($sformatf("%s: the stray taken at edge %0d from the change of tok_drained[2] got a nonzero beat, expected zeros",
                     what, relative));
    if (!zero && stray.slot_held && !stray.answer_match)
      fail($sformatf("%s: the stray taken at edge %0d from the change of tok_drained[2] did not get the vertex that slot %0d holds%s",
                     what, relative, stray.slot, stray.answer_zero ? " but zeros" : ""));
    if (tok_error !== stray.answer_zero)
      fail($sformatf("%s: the stray taken at edge %0d from the change of tok_drained[2] got a %s beat, and tok_error is %b",
                     what, relative, stray.answer_zero ? "zero" : "nonzero", tok_error));
  endtask

  // One drain of engine 2 held open by the retire of its one triangle, with
  // the stray taken offset cycles after that retire. Returns the cycles from
  // the retire to the rise of tok_drained[2].
  task automatic stray_drain(int offset, bit with_stray, output int latency, output string outcome);
    vc_triangle triangle;
    vc_retire last = null;
    vc_attr_request others[$];
    vc_attr_request stray = null;
    longint retire_at;
    longint retired = -1;
    longint stray_at;
    int relative;
    int waited = 0;
    string what = with_stray ? $sformatf("stray %0d cycles after the last retire of engine 2", offset)
                             : "drain of engine 2 without a stray";

    latency = 0;
    outcome = "";
    wait_idle(2000, what);
    env.rasterizer.hold = 1;
    // the next grant takes the oldest triangle not yet granted, which a dropped token may have left
    env.batch(2, 1, PATTERN_FRESH);
    triangle = env.scoreboard.triangles[2][env.scoreboard.allowed[2]];
    while (last == null && waited < 1000 && !env.scoreboard.failed) begin
      cycles(1);
      waited++;
      foreach (env.rasterizer.pending[i])
        if (env.rasterizer.pending[i].triangle == triangle) begin
          last = env.rasterizer.pending[i];
          env.rasterizer.pending.delete(i);
          break;
        end
    end
    if (last == null) begin
      fail($sformatf("%s: the triangle of engine 2 was not ready to retire", what));
      return;
    end
    stray_slot = triangle.vertex[0].slot;
    stray_followers(others, what);

    write_enable(4'hb);
    while (!env.scoreboard.draining[2] && !env.scoreboard.failed)
      cycles(1);
    cycles(2 * STRAY_MARGIN);
    if (tok_drained[2] !== 1'b0)
      fail($sformatf("%s: engine 2 drained before the retire of its triangle", what));

    retire_at = cycle + 2 * STRAY_MARGIN;
    last.due = retire_at;
    env.rasterizer.insert(last);
    stray_at = with_stray ? retire_at + offset : retire_at + 6 * STRAY_MARGIN;
    if (with_stray)
      stray = env.interpolator.stray_request(2, stray_slot, stray_at);
    foreach (others[i]) begin
      others[i].due = stray_at + 1;
      env.interpolator.insert(others[i]);
    end
    env.rasterizer.hold = 0;
    env.interpolator.hold = 0;
    while (!triangle.retired && !env.scoreboard.failed && cycle < retire_at + 100)
      cycles(1);
    retired = triangle.retired ? cycle : -1;
    stray_wait(stray, 1, what);
    if (env.scoreboard.failed)
      return;

    if (retired != retire_at || (with_stray && stray.taken != stray_at))
      fail($sformatf("%s: retire taken at %0d (planned %0d), stray at %0d (planned %0d)", what, retired, retire_at,
                     with_stray ? stray.taken : -1, stray_at));
    latency = int'(env.scoreboard.drained_rise[2] - retired);
    if (with_stray) begin
      relative = int'(stray.taken - (env.scoreboard.drained_rise[2] - 1));
      stray_judge(stray, relative, relative >= DRAIN_ZERO_FIRST, what, outcome);
      // a served stray holds the drain until its beat, and tok_drained[2] rises two edges after the drain
      if (!stray.answer_zero && env.scoreboard.drained_rise[2] - 1 < stray.answered + 2)
        fail($sformatf("%s: tok_drained[2] rose at edge %0d, less than two edges after the stray's beat at edge %0d",
                       what, env.scoreboard.drained_rise[2] - 1, stray.answered));
    end else if (tok_error !== 1'b0) begin
      fail($sformatf("%s: tok_error is high", what));
    end
    if (tok_error === 1'b1)
      clear_error(what);
    env.scoreboard.error_causes = 0;
  endtask

  // One power-up of engine 2 from a packet taken at a planned cycle, with the
  // stray taken offset cycles from the edge at which tok_drained[2] is
  // planned to fall. The slot held a vertex before the drain, but the
  // interface leaves its data undefined after the slice reset, so a served
  // stray is judged by tok_error alone. Returns the cycles from the packet
  // to the fall.
  task automatic stray_power_up(int offset, bit with_stray, int power_up, output int latency,
                                output string outcome);
    vc_attr_request others[$];
    vc_attr_request stray = null;
    longint enable_at;
    longint stray_at;
    int relative;
    string what = with_stray ? $sformatf("stray %0d cycles from the fall of tok_drained[2]", offset)
                             : "power-up of engine 2 without a stray";

    latency = 0;
    outcome = "";
    wait_idle(2000, what);
    stray_followers(others, what);
    enable_at = cycle + STRAY_MARGIN;
    env.tokens.push(config_packet(REG_ENGINE_ENABLE, 32'hf, 64'h0), enable_at);
    stray_at = with_stray ? enable_at + power_up - 1 + offset : enable_at + POWER_UP_CYCLES + 2 * STRAY_MARGIN;
    if (with_stray)
      stray = env.interpolator.stray_request(2, stray_slot, stray_at);
    foreach (others[i]) begin
      others[i].due = stray_at + 1;
      env.interpolator.insert(others[i]);
    end
    env.interpolator.hold = 0;
    stray_wait(stray, 0, what);
    if (env.scoreboard.failed)
      return;

    latency = int'(env.scoreboard.drained_fall[2] - enable_at);
    if (env.tokens.last_accept != enable_at || (with_stray && stray.taken != stray_at))
      fail($sformatf("%s: enable packet taken at %0d (planned %0d), stray at %0d (planned %0d)", what,
                     env.tokens.last_accept, enable_at, with_stray ? stray.taken : -1, stray_at));
    if (with_stray && latency != power_up)
      fail($sformatf("%s: tok_drained[2] fell %0d cycles after the enable packet, %0d in the trial that placed the strays",
                     what, latency, power_up));
    if (with_stray) begin
      relative = int'(stray.taken - (env.scoreboard.drained_fall[2] - 1));
      stray_judge(stray, relative, relative < POWER_SERVED_FIRST, what, outcome);
    end else if (tok_error !== 1'b0) begin
      fail($sformatf("%s: tok_error is high", what));
    end
    if (tok_error === 1'b1)
      clear_error(what);
    env.scoreboard.error_causes = 0;
  endtask

  task automatic stray_edges();
    int drain_latency;
    int power_up;
    int latency;
    int drain_trials;
    int power_trials = 2 * STRAY_MARGIN + 1;
    string outcome;
    string drain_seen = "";
    string power_seen = "";

    for (int k = 0; k < ENGINES; k++) begin
      env.engine[k].shade_min = 4;
      env.engine[k].shade_max = 8;
      env.rasterizer.latency_min[k] = 4;
      env.rasterizer.latency_max[k] = 8;
    end
    stray_drain(0, 0, drain_latency, outcome);
    stray_power_up(0, 0, 0, power_up, outcome);
    drain_trials = drain_latency + 2 * STRAY_MARGIN + 1;
    for (int trial = 0; (trial < drain_trials || trial < power_trials) && !env.scoreboard.failed; trial++) begin
      stray_drain(trial - STRAY_MARGIN, trial < drain_trials, latency, outcome);
      drain_seen = {drain_seen, outcome};
      if (env.scoreboard.failed)
        break;
      stray_power_up(trial - STRAY_MARGIN, trial < power_trials, power_up, latency, outcome);
      power_seen = {power_seen, outcome};
    end
    wait_idle(1000, "retires after the strays");
    for (int k = 0; k < ENGINES; k++) begin
      env.engine[k].shade_min = 32;
      env.engine[k].shade_max = 64;
      env.rasterizer.latency_min[k] = 64;
      env.rasterizer.latency_max[k] = 256;
    end
    if (env.scoreboard.failed)
      return;
    $display("R19: a stray for engine 2 taken %0d to %0d edges from its last retire, with tok_drained[2] rising at edge %0d: %s",
             -STRAY_MARGIN, drain_latency + STRAY_MARGIN, drain_latency - 1, drain_seen);
    $display("R19: a stray for engine 2 taken %0d to %0d edges from the fall of tok_drained[2], at edge %0d from its enable packet: %s",
             -STRAY_MARGIN, STRAY_MARGIN, power_up - 1, power_seen);
    $display("R19: S is the slice's beat, Z a zero beat with tok_error, each followed by 9 requests for engines 0, 1 and 3");
  endtask

  // A drain held open by the retires of four triangles alone, released so that
  // the last retire is taken at the given parity of cycles from the engine's
  // last power-up. Returns the cycles from that retire to the rise of tok_drained.
  task automatic drain_after_retire(int k, int parity, output int latency);
    bit [3:0] enable = env.scoreboard.enable_stream;
    int waited = 0;

    env.rasterizer.latency_min[k] = 4;
    env.rasterizer.latency_max[k] = 4;
    env.rasterizer.hold = 1;
    env.batch(k, 4, PATTERN_REUSE);
    wait_out(k, 1000, "drain after a retire");
    while ((env.interpolator.busy() || env.scoreboard.requests_open[k] != 0) && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (env.interpolator.busy())
      fail($sformatf("engine %0d beats still outstanding before its drain", k));
    write_enable(enable & ~(4'(1) << k));
    cycles(32);
    if (!env.scoreboard.draining[k] || tok_drained[k] !== 1'b0)
      fail($sformatf("engine %0d is not draining on its held retires", k));
    while ((cycle - env.scoreboard.drained_fall[k]) % 2 != parity)
      cycles(1);
    env.rasterizer.hold = 0;
    wait_drained(k, 1, 1000, "drain after a retire");
    latency = int'(env.scoreboard.drained_rise[k] - env.rasterizer.last_accept);
    env.rasterizer.latency_min[k] = 64;
    env.rasterizer.latency_max[k] = 256;
    enable_engines(enable);
  endtask

  // every slot of engine k in use: lookups wait for retires, then all resume
  task automatic exhaust(int k, string what);
    int previous = env.scoreboard.output_count[k];
    int count = 0;
    bit [31:0] last;

    // 255 misses, one more for the last slot, then ten triangles that must wait
    env.rasterizer.hold = 1;
    for (int i = 0; i < 85; i++)
      env.make_triangle(k, PATTERN_FRESH);
    last = env.fresh_index(k);
    void'(env.add_triangle(k, env.recent[k][env.recent[k].size() - 2], last,
                           env.recent[k][env.recent[k].size() - 3]));
    for (int i = 0; i < 10; i++)
      env.make_triangle(k, PATTERN_FRESH);
    env.order(k, 96);
    while ((env.scoreboard.slots_in_use[k] < SLOTS || env.engine[k].busy()) && count < 3000 &&
           !env.scoreboard.failed) begin
      cycles(1);
      count++;
    end
    cycles(200);
    $display("%s: %0d slots of engine %0d in use, %0d triangles left, %0d waiting", what,
             env.scoreboard.slots_in_use[k], k, env.scoreboard.output_count[k] - previous,
             env.scoreboard.allowed[k] - env.scoreboard.output_count[k]);
    if (env.scoreboard.slots_in_use[k] != SLOTS || env.scoreboard.output_count[k] - previous != 86)
      fail($sformatf("%s: %0d slots are held and %0d triangles left, expected %0d and 86", what,
                     env.scoreboard.slots_in_use[k], env.scoreboard.output_count[k] - previous, SLOTS));
    env.rasterizer.hold = 0;
    wait_idle(4000, what);
  endtask

  // counts of three new slots climb toward 255 in steps of the corners that
  // name them (1: a b c, 2: a a b, 3: a a a); the lookup that would pass 255
  // waits, and the triangles behind it leave as retires trickle in
  task automatic plateau(int k, int steps[$], string what, int spacing = 0);
    bit [31:0] a = env.fresh_index(k);
    bit [31:0] b = env.fresh_index(k);
    bit [31:0] c = env.fresh_index(k);
    int count_a = 0;
    int count_b = 0;
    int count_c = 0;
    int expected = -1;
    int previous = env.scoreboard.output_count[k];
    int waited = 0;

    foreach (steps[i]) begin
      case (steps[i])
        1: begin
          void'(env.add_triangle(k, a, b, c));
          count_a += 1;
          count_b += 1;
          count_c += 1;
        end
        2: begin
          void'(env.add_triangle(k, a, b, a));
          count_a += 2;
          count_b += 1;
        end
        default: begin
          void'(env.add_triangle(k, a, a, a));
          count_a += 3;
        end
      endcase
      if (expected < 0 && (count_a > MAX_REFS || count_b > MAX_REFS || count_c > MAX_REFS))
        expected = i;
    end
    for (int sent = 0; sent < steps.size(); sent += MAX_RUN)
      env.order(k, (steps.size() - sent < MAX_RUN) ? steps.size() - sent : MAX_RUN);

    env.rasterizer.hold = 1;
    env.engine[k].idx_spacing = spacing;
    env.scoreboard.max_output_refs = 0;
    while (env.scoreboard.output_count[k] - previous < expected && waited < 3000 && !env.scoreboard.failed) begin
      cycles(1);
      waited++;
    end
    cycles(200);
    $display("%s: %0d triangles left before a retire, largest count %0d", what,
             env.scoreboard.output_count[k] - previous, env.scoreboard.max_output_refs);
    if (env.scoreboard.output_count[k] - previous != expected)
      fail($sformatf("%s: %0d triangles left without a retire, expected %0d", what,
                     env.scoreboard.output_count[k] - previous, expected));
    env.rasterizer.gap = 60;
    env.rasterizer.hold = 0;
    wait_idle(6000, what);
    env.rasterizer.gap = 0;
    env.engine[k].idx_spacing = 0;
  endtask

  // counts that come within reach of 255 in one step and are hit again at
  // once or a few cycles later, in steps of three after a run of threes
  task automatic saturation_edges(int k);
    int steps[$];
    int tail[$];
    int threes;
    string text;

    for (int t = 0; t < 5; t++)
      for (int spacing = 0; spacing < 3; spacing++) begin
        case (t)
          0: begin
            threes = 84;
            tail = {1, 3};
          end
          1: begin
            threes = 83;
            tail = {2, 2, 3};
          end
          2: begin
            threes = 83;
            tail = {1, 3, 3};
          end
          3: begin
            threes = 84;
            tail = {1, 2, 1};
          end
          default: begin
            threes = 84;
            tail = {1, 1, 1, 2};
          end
        endcase
        steps = {};
        for (int i = 0; i < threes; i++)
          steps.push_back(3);
        foreach (tail[i])
          steps.push_back(tail[i]);
        text = "";
        foreach (tail[i])
          text = {text, $sformatf(" %0d", tail[i])};
        plateau((k + t + spacing) % ENGINES, steps,
                $sformatf("counts at %0d in steps of three, then%s, %0d idle cycles between triangles", 3 * threes,
                          text, spacing), spacing);
      end
  endtask

  // a vertex that the queue head waits on takes the attribute macros from a
  // steady stream of reads after four cycles, so its triangle leaves soon after
  task automatic forced_write(int k);
    bit [31:0] index;
    vc_triangle waiting;
    int first_request;
    int count;
    int latency;
    int own;
    int delayed;
    bit reading;

    // reads start after the batch has left and outlast the shading of the miss
    env.interpolator.per_triangle_min = 32;
    env.interpolator.per_triangle_max = 32;
    env.interpolator.delay_min[k] = 60;
    env.interpolator.delay_max[k] = 460;
    env.batch(k, 16, PATTERN_REUSE);
    count = 0;
    while (env.scoreboard.output_count[k] < env.scoreboard.triangles[k].size() && count < 1000 &&
           !env.scoreboard.failed) begin
      cycles(1);
      count++;
    end
    env.interpolator.per_triangle_min = 1;
    env.interpolator.per_triangle_max = 1;
    env.interpolator.delay_min[k] = 0;
    env.interpolator.delay_max[k] = 0;
    first_request = env.scoreboard.request_cycle.size();

    index = env.fresh_index(k);
    env.engine[k].slow_index[index] = 200;
    waiting = env.add_triangle(k, index, env.recent[k][0], env.recent[k][1]);
    env.order(k, 1);
    count = 0;
    while (waiting.output_cycle < 0 && count < 1000 && !env.scoreboard.failed) begin
      cycles(1);
      count++;
    end
    reading = env.interpolator.busy();
    wait_idle(3000, "reads around a forced write");
    if (env.scoreboard.failed)
      return;

    latency = int'(waiting.output_cycle - waiting.vertex[0].written_cycle);
    delayed = 0;
    for (int i = first_request; i < env.scoreboard.request_cycle.size(); i++) begin
      own = env.scoreboard.beat_latency[i];
      if (i > 0 && env.scoreboard.beat_cycle[i - 1] + 1 > env.scoreboard.request_cycle[i] + ATTR_LATENCY)
        own -= int'(env.scoreboard.beat_cycle[i - 1] + 1 - (env.scoreboard.request_cycle[i] + ATTR_LATENCY));
      if (own > ATTR_LATENCY)
        delayed++;
      if (own > ATTR_LATENCY + 1)
        fail($sformatf("a beat took %0d cycles of its own with at most one vertex write in its way", own));
    end
    $display("forced write: the waiting triangle left %0d cycles after its vertex, %0d beats were one cycle late",
             latency, delayed);
    if (!reading)
      fail("the reads stopped before the waiting triangle left, so its write met no conflict");
    if (latency > 24)
      fail($sformatf("a triangle left %0d cycles after its vertex while attribute reads went on", latency));
  endtask

  // slots near exhaustion on one engine for a long stretch, with lookups that
  // hit the entries their own misses replace and every attribute read on one slice
  task automatic slot_pressure(int k, int total, int pattern, int requests);
    int first = env.scoreboard.shade_count[k];

    env.interpolator.per_triangle_min = requests;
    env.interpolator.per_triangle_max = requests;
    env.interpolator.delay_min[k] = 0;
    env.interpolator.delay_max[k] = 6;
    env.rasterizer.latency_min[k] = 20 + 130 * (requests != 0);
    env.rasterizer.latency_max[k] = 700;
    env.engine[k].shade_min = 8;
    env.engine[k].shade_max = 48;
    env.scoreboard.max_slots_in_use = 0;
    for (int i = 0; i < total; i += 16) begin
      for (int j = 0; j < 16; j++)
        env.make_triangle(k, env.random.chance(50) ? pattern : PATTERN_MIXED);
      env.order(k, 16);
    end
    wait_idle(20000, "slot pressure");
    $display("slot pressure on engine %0d: %0d triangles, %0d shade requests, up to %0d slots in use", k, total,
             env.scoreboard.shade_count[k] - first, env.scoreboard.max_slots_in_use);
    if (env.scoreboard.max_slots_in_use < SLOTS)
      fail($sformatf("slot pressure held at most %0d slots", env.scoreboard.max_slots_in_use));
    env.interpolator.per_triangle_min = 1;
    env.interpolator.per_triangle_max = 1;
    env.interpolator.delay_max[k] = 0;
    env.rasterizer.latency_min[k] = 64;
    env.rasterizer.latency_max[k] = 256;
    env.engine[k].shade_min = 32;
    env.engine[k].shade_max = 64;
  endtask

  task automatic test_reuse();
    int steps[$];
    int slots;
    int first;
    int last;

    cycle_limit = 80000;
    enable_engines(4'hf);
    mesh(0, 32'h0e00_0000, first, last);

    // R13: slots freed by eviction and retire are used again, every vertex checked
    env.interpolator.per_triangle_min = 3;
    env.interpolator.per_triangle_max = 3;
    env.engine[0].shade_min = 4;
    env.engine[0].shade_max = 16;
    env.rasterizer.latency_min[0] = 8;
    env.rasterizer.latency_max[0] = 24;
    for (int i = 0; i < 4; i++)
      env.batch(0, 50, PATTERN_FRESH);
    wait_idle(6000, "slot reuse");
    slots = 0;
    for (int s = 0; s < SLOTS; s++)
      slots += env.scoreboard.slot_used[0][s];
    $display("R13: %0d shade requests of engine 0 used %0d slots, %0d times a slot that had held a vertex before",
             env.scoreboard.shade_count[0], slots, env.scoreboard.slot_reuses);
    if (env.scoreboard.slot_reuses == 0)
      fail("no slot was used a second time");
    env.interpolator.per_triangle_min = 1;
    env.interpolator.per_triangle_max = 1;

    // a slot that is not freed after its reuse shows as one missing here
    exhaust(1, "every slot of engine 1 in use");
    exhaust(1, "every slot of engine 1 in use again");
    exhaust(0, "every slot of engine 0 in use after its reuse");
    exhaust(2, "every slot of engine 2 in use");
    exhaust(3, "every slot of engine 3 in use");
    slot_pressure(0, 960, PATTERN_EDGE, 3);
    exhaust(2, "every slot of engine 2 in use again");
    exhaust(3, "every slot of engine 3 in use again");
    slot_pressure(1, 640, PATTERN_OLDEST, 0);
    slot_pressure(0, 640, PATTERN_OLDEST, 1);
    exhaust(1, "every slot of engine 1 in use after its lookups on the oldest entries");

    steps = {};
    for (int i = 0; i < MAX_REFS + 8; i++)
      steps.push_back(1);
    plateau(0, steps, "counts at 255 in steps of one");
    steps = {};
    for (int i = 0; i < 130; i++)
      steps.push_back(2);
    plateau(0, steps, "counts at 254 in steps of two");
    steps = {1};
    for (int i = 0; i < 84; i++)
      steps.push_back(3);
    steps.push_back(2);
    for (int i = 0; i < 6; i++)
      steps.push_back(1);
    plateau(2, steps, "counts at 255 in steps of one, three and two");
    steps = {};
    for (int i = 0; i < 90; i++)
      steps.push_back(3);
    plateau(3, steps, "counts at 255 in steps of three");
    steps = {};
    for (int i = 0; i < 127; i++)
      steps.push_back(2);
    for (int i = 0; i < 6; i++)
      steps.push_back(1);
    plateau(0, steps, "counts at 255 in steps of two and one");
    saturation_edges(1);

    slot_pressure(2, 480, PATTERN_EDGE, 0);
    exhaust(2, "every slot of engine 2 in use after slot pressure");
  endtask

  // until every triangle of engine k has left on tri_*
  task automatic wait_out(int k, int limit, string what);
    int waited = 0;
    while (env.scoreboard.output_count[k] < env.scoreboard.triangles[k].size() && waited < limit &&
           !env.scoreboard.failed) begin
      cycles(1);
      waited++;
    end
    if (env.scoreboard.output_count[k] < env.scoreboard.triangles[k].size())
      fail($sformatf("%s: %0d triangles of engine %0d did not leave within %0d cycles", what,
                     env.scoreboard.triangles[k].size() - env.scoreboard.output_count[k], k, limit));
  endtask

  // until every token sent is taken and every triangle it grants engine k has
  // left on tri_*; triangles behind a dropped token are never granted
  task automatic wait_granted_out(int k, int limit, string what);
    int waited = 0;
    while ((env.tokens.queue.size() != 0 || env.scoreboard.output_count[k] < env.scoreboard.allowed[k]) &&
           waited < limit && !env.scoreboard.failed) begin
      cycles(1);
      waited++;
    end
    if (env.tokens.queue.size() != 0 || env.scoreboard.output_count[k] < env.scoreboard.allowed[k])
      fail($sformatf("%s: %0d tokens and %0d granted triangles of engine %0d still out after %0d cycles", what,
                     env.tokens.queue.size(), env.scoreboard.allowed[k] - env.scoreboard.output_count[k], k, limit));
  endtask

  // retires of the listed triangles, sent while all others stay held
  task automatic retire_now(vc_triangle list[$], string what);
    int waited;
    foreach (list[i]) begin
      waited = 0;
      while (!env.rasterizer.retire_early(list[i])) begin
        if (waited == 1000) begin
          fail($sformatf("%s: engine %0d triangle %0d never became ready to retire", what, list[i].engine,
                         list[i].number));
          return;
        end
        cycles(1);
        waited++;
      end
    end
    waited = 0;
    while (env.rasterizer.released.size() != 0 || env.rasterizer.ret_valid) begin
      cycles(1);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: retires not taken", what));
        return;
      end
    end
  endtask

  // Fresh vertices, one a triangle, until the model holds every slot below the
  // target. The design hands out the lowest free slot, so the next miss takes
  // the target; another order passes as well but reaches other slots.
  task automatic fill_below(int k, int target);
    int free;
    int rounds = 0;
    bit [31:0] index;

    do begin
      free = 0;
      for (int s = 0; s < target; s++)
        if (env.scoreboard.slot_owner[k][s] == null)
          free++;
      for (int i = 0; i < free; i++) begin
        index = env.fresh_index(k);
        void'(env.add_triangle(k, index, index, index));
      end
      if (free > 0) begin
        env.order(k, free);
        wait_out(k, 4000, $sformatf("fill below slot %0d", target));
      end
      rounds++;
    end while (free > 0 && rounds < 8 && !env.scoreboard.failed);
  endtask

  // A new vertex taken to 255 references, then hit once in each corner alone.
  // Each such lookup must wait until a retire lowers the count, because the
  // saturation check is made per corner and only a lone corner shows a fault
  // in one corner's select.
  task automatic saturate(int k, string what);
    bit [31:0] hot = env.fresh_index(k);
    bit [31:0] first = env.recent[k][env.recent[k].size() - 2];
    bit [31:0] second = env.recent[k][env.recent[k].size() - 3];
    vc_triangle full[$];
    vc_triangle taken[$];
    vc_triangle probe;
    vc_triangle top;
    vc_vertex vertex;

    for (int i = 0; i < MAX_REFS / 3; i++)
      full.push_back(env.add_triangle(k, hot, hot, hot));
    env.order(k, full.size());
    wait_out(k, 3000, what);
    if (env.scoreboard.failed)
      return;
    vertex = full[0].vertex[0];
    $display("%s: index %h in slot %0d with %0d references", what, hot, vertex.slot, vertex.output_refs);
    if (vertex.output_refs != MAX_REFS)
      fail($sformatf("%s: %0d references instead of %0d", what, vertex.output_refs, MAX_REFS));

    for (int c = 0; c < 3; c++) begin
      case (c)
        0: probe = env.add_triangle(k, hot, first, second);
        1: probe = env.add_triangle(k, first, hot, second);
        default: probe = env.add_triangle(k, first, second, hot);
      endcase
      env.order(k, 1);
      cycles(64);
      if (env.scoreboard.failed)
        return;

      // one retire of three references lets the probe go, and a corner pair brings the count back to 255
      taken.delete();
      taken.push_back(full.pop_front());
      retire_now(taken, what);
      wait_out(k, 500, $sformatf("%s, corner %0d after a retire", what, c));
      if (c < 2) begin
        top = env.add_triangle(k, hot, hot, first);
        env.order(k, 1);
        wait_out(k, 500, $sformatf("%s, back to 255 after corner %0d", what, c));
        full.push_back(top);
      end
      full.push_back(probe);
      if (env.scoreboard.failed)
        return;
    end
    retire_now(full, what);
  endtask

  // Triangle (v, v, v) that holds each slot of engine k while its slots are
  // checked one window at a time, and the slots already checked.
  vc_triangle slot_holder[SLOTS];
  bit slot_checked[SLOTS];

  // held slots whose vertex has left the cache, checked or unchecked ones first
  function automatic void old_slots(int k, int count, bit checked_first, ref int picked[$]);
    vc_vertex vertex;
    picked.delete();
    for (int pass = 0; pass < 2; pass++)
      for (int s = 0; s < SLOTS && picked.size() < count; s++) begin
        vertex = env.scoreboard.slot_owner[k][s];
        if (slot_holder[s] != null && vertex != null && !vertex.in_cache && slot_checked[s] == (checked_first != (pass == 1)))
          picked.push_back(s);
      end
  endfunction

  task automatic release_slots(int slots[$], string what);
    vc_triangle list[$];
    foreach (slots[i]) begin
      list.push_back(slot_holder[slots[i]]);
      slot_holder[slots[i]] = null;
    end
    retire_now(list, what);
  endtask

  // one triangle (v, v, v) for each index, which then holds its slot
  task automatic hold_indices(int k, bit [31:0] indices[$], ref vc_triangle list[$], input string what);
    list.delete();
    foreach (indices[i])
      list.push_back(env.add_triangle(k, indices[i], indices[i], indices[i]));
    env.order(k, indices.size());
    wait_out(k, 3000, what);
    if (env.scoreboard.failed)
      return;
    foreach (list[i])
      slot_holder[list[i].vertex[0].slot] = list[i];
  endtask

  // Every slot of engine k in turn holds a vertex that is retired while the
  // cache holds it, as one of its newest entries. A triangle of three misses
  // then replaces older entries in all three corners and takes the last free
  // slots, so a triangle of one miss behind it must wait for a retire. A slot
  // freed while its vertex is still cached would be handed to that miss.
  task automatic retired_while_cached(int k);
    string what = "slots retired while cached";
    int window = cam_entries - 8;
    int rounds = 0;
    int checked = 0;
    int waited;
    int slots[$];
    bit [31:0] indices[$];
    bit [31:0] index;
    bit [31:0] corner[3];
    bit requested;
    vc_triangle fresh[$];
    vc_triangle kept[$];
    vc_triangle list[$];
    vc_triangle replacing;
    vc_triangle waiting;

    env.rasterizer.hold = 1;
    foreach (slot_holder[s]) begin
      slot_holder[s] = null;
      slot_checked[s] = 0;
    end

    // every slot held, which also replaces every entry retired before
    do begin
      indices.delete();
      for (int s = 0; s < SLOTS; s++)
        if (env.scoreboard.slot_owner[k][s] == null)
          indices.push_back(env.fresh_index(k));
      if (indices.size() != 0)
        hold_indices(k, indices, list, what);
      rounds++;
    end while (indices.size() != 0 && rounds < 8 && !env.scoreboard.failed);
    for (int s = 0; s < SLOTS; s++)
      if (slot_holder[s] == null && !env.scoreboard.failed)
        fail($sformatf("%s: slot %0d of engine %0d is not held by a triangle of its own", what, s, k));

    rounds = 0;
    while (checked < SLOTS && rounds < 2 * SLOTS / window + 2 && !env.scoreboard.failed) begin
      old_slots(k, window, 0, slots);
      release_slots(slots, what);
      indices.delete();
      foreach (slots[i])
        indices.push_back(env.fresh_index(k));
      hold_indices(k, indices, fresh, what);
      retire_now(fresh, what);
      foreach (fresh[i])
        slot_holder[fresh[i].vertex[0].slot] = null;

      old_slots(k, 3, 1, slots);
      release_slots(slots, what);
      for (int c = 0; c < 3; c++)
        corner[c] = env.fresh_index(k);
      replacing = env.add_triangle(k, corner[0], corner[1], corner[2]);
      index = env.fresh_index(k);
      waiting = env.add_triangle(k, index, index, index);
      env.order(k, 2);
      waited = 0;
      while (replacing.output_cycle < 0 && waited < 1000 && !env.scoreboard.failed) begin
        cycles(1);
        waited++;
      end
      cycles(64);
      if (env.scoreboard.failed)
        return;
      requested = waiting.accept_cycle >= 0 && waiting.vertex[0].requested;
      if (replacing.output_cycle < 0 || waiting.accept_cycle < 0 || requested ||
          env.scoreboard.slots_in_use[k] != SLOTS)
        fail($sformatf("%s: with %0d slots of engine %0d in use a triangle of one miss did not wait behind one of three (left %0d, entered %0d, requested %0d)",
                       what, env.scoreboard.slots_in_use[k], k, replacing.output_cycle >= 0,
                       waiting.accept_cycle >= 0, requested));
      foreach (fresh[i])
        if (!fresh[i].vertex[0].in_cache)
          fail($sformatf("%s: index %h in slot %0d left the cache before the check", what, fresh[i].index[0],
                         fresh[i].vertex[0].slot));
      if (env.scoreboard.failed)
        return;

      // one retire lets the waiting miss go, then hits hold the checked slots again
      old_slots(k, 1, 1, slots);
      release_slots(slots, what);
      wait_out(k, 1000, what);
      if (env.scoreboard.failed)
        return;
      slot_holder[waiting.vertex[0].slot] = waiting;
      indices.delete();
      foreach (fresh[i]) begin
        if (!slot_checked[fresh[i].vertex[0].slot])
          checked++;
        slot_checked[fresh[i].vertex[0].slot] = 1;
        indices.push_back(fresh[i].index[0]);
      end
      for (int c = 0; c < 3; c++)
        indices.push_back(replacing.index[c]);
      hold_indices(k, indices, kept, what);
      list = {replacing};
      retire_now(list, what);
      rounds++;
    end

    $display("%s: %0d of %0d slots of engine %0d retired while cached and kept through replacements in all three corners, in %0d rounds",
             what, checked, SLOTS, k, rounds);
    if (checked != SLOTS && !env.scoreboard.failed)
      fail($sformatf("%s: only %0d of %0d slots of engine %0d were checked", what, checked, SLOTS, k));
    env.rasterizer.hold = 0;
    wait_idle(6000, what);
  endtask

  // Slot reference counts, which the slot table keeps as a low pair of bits
  // and a high part that steps on their carry and borrow.
  task automatic test_slots();
    bit [31:0] index;
    vc_triangle alone;
    vc_triangle list[$];
    int slot;

    env.engine[0].shade_min = 4;
    env.engine[0].shade_max = 16;
    env.rasterizer.hold = 1;

    // saturation in groups 1, 11 and 14 of sixteen slots, with the slots below held
    fill_below(0, 16);
    saturate(0, "count at 255 above 16 held slots");

    // a vertex that is retired while the cache still holds it keeps its slot
    fill_below(0, 135);
    index = env.fresh_index(0);
    alone = env.add_triangle(0, index, index, index);
    env.order(0, 1);
    wait_out(0, 500, "vertex retired while cached");
    list = {alone};
    retire_now(list, "vertex retired while cached");
    slot = alone.vertex[0].slot;
    for (int i = 0; i < 8; i++)
      env.make_triangle(0, PATTERN_FRESH);
    void'(env.add_triangle(0, index, index, index));
    env.order(0, 9);
    wait_out(0, 1000, "misses after a vertex retired while cached");
    $display("slot %0d kept its vertex through a retire and 24 misses while cached", slot);

    fill_below(0, 181);
    saturate(0, "count at 255 above 181 held slots");
    fill_below(0, 230);
    saturate(0, "count at 255 above 230 held slots");
    $display("up to %0d slots of engine 0 in use", env.scoreboard.max_slots_in_use);
    env.rasterizer.hold = 0;
    wait_idle(6000, "retires after saturation");

    // every slot of engine 0 at a count of six, in runs of 256, then free again
    env.rasterizer.hold = 1;
    for (int i = 0; i < SLOTS; i++) begin
      index = env.fresh_index(0);
      void'(env.add_triangle(0, index, index, index));
      void'(env.add_triangle(0, index, index, index));
    end
    env.order(0, MAX_RUN);
    env.order(0, MAX_RUN);
    wait_out(0, 6000, "counts of six on every slot");
    $display("%0d slots of engine 0 in use at a count of six", env.scoreboard.slots_in_use[0]);
    if (env.scoreboard.slots_in_use[0] != SLOTS)
      fail($sformatf("%0d slots in use at a count of six, expected %0d", env.scoreboard.slots_in_use[0], SLOTS));
    env.rasterizer.hold = 0;
    wait_idle(6000, "retires of counts of six");
    exhaust(0, "every slot of engine 0 in use after counts of six");

    // Every slot of every engine holds a vertex whose count steps 0, 3, 6, 9,
    // 6, 3, 0, then every slot must be free again. The runs of the engines
    // alternate, so that the slices fill side by side.
    enable_engines(4'hf);
    env.rasterizer.hold = 1;
    for (int k = 0; k < ENGINES; k++)
      for (int i = 0; i < SLOTS; i++) begin
        index = env.fresh_index(k);
        for (int j = 0; j < 3; j++)
          void'(env.add_triangle(k, index, index, index));
      end
    for (int run = 0; run < 3 * SLOTS / 32; run++)
      for (int k = 0; k < ENGINES; k++)
        env.order(k, 32);
    for (int k = 0; k < ENGINES; k++)
      wait_out(k, 8000, "counts of nine on every slot");
    $display("slots in use at a count of nine: %0d, %0d, %0d and %0d", env.scoreboard.slots_in_use[0],
             env.scoreboard.slots_in_use[1], env.scoreboard.slots_in_use[2], env.scoreboard.slots_in_use[3]);
    for (int k = 0; k < ENGINES; k++)
      if (env.scoreboard.slots_in_use[k] != SLOTS)
        fail($sformatf("%0d slots of engine %0d in use at a count of nine, expected %0d",
                       env.scoreboard.slots_in_use[k], k, SLOTS));
    env.rasterizer.hold = 0;
    wait_idle(12000, "retires of counts of nine");
    for (int k = 0; k < ENGINES; k++)
      exhaust(k, $sformatf("every slot of engine %0d in use after counts of nine", k));

    retired_while_cached(0);
  endtask

  initial begin
    bit [63:0] start_seed;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    start_seed = name_hash(test) ^ 64'(seed);
    env = new(start_seed);
    env.scoreboard.verbose = $test$plusargs("trace");
    void'($value$plusargs("slice_source=%s", slice_source));
    cam_entries = read_cam_entries(slice_source);
    if (cam_entries < 1)
      fail($sformatf("no default for CAM_ENTRIES found in %s", slice_source));
    $display("test %s, seed %0d, clock period %0.3f ns, CAM_ENTRIES %0d", test, seed, period_ns, cam_entries);

    first_reset();
    case (test)
      "workload": begin
        test_workload();
        if (!env.scoreboard.failed) begin
          chip_reset();
          test_turns();
        end
      end
      "latency": test_latency();
      "peak": test_peak();
      "turns": test_turns();
      "stalls": test_stalls();
      "order": test_order();
      "errors": test_errors();
      "config": test_config();
      "resets": test_resets();
      "power": test_power();
      "reuse": test_reuse();
      "slots": test_slots();
      default: fail($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

endmodule
