  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // engine ports
  logic [ENGINES-1:0] eng_idx_valid;
  wire  [ENGINES-1:0] eng_idx_ready;
  logic [95:0]        eng_idx_data [ENGINES];
  wire  [ENGINES-1:0] eng_req_valid;
  logic [ENGINES-1:0] eng_req_ready;
  wire  [31:0]        eng_req_index [ENGINES];
  wire  [7:0]         eng_req_slot [ENGINES];
  logic [ENGINES-1:0] eng_vtx_valid;
  wire  [ENGINES-1:0] eng_vtx_ready;
  logic [7:0]         eng_vtx_slot [ENGINES];
  logic [1151:0]      eng_vtx_data [ENGINES];

  // setup, rasterizer and interpolator
  wire          tri_valid;
  logic         tri_ready;
  wire  [25:0]  tri_vertex;
  wire  [383:0] tri_position;
  logic         ret_valid;
  wire          ret_ready;
  logic [25:0]  ret_vertex;
  logic         attr_req_valid;
  wire          attr_req_ready;
  logic [9:0]   attr_req_vertex;
  wire          attr_rsp_valid;
  logic         attr_rsp_ready;
  wire  [1023:0] attr_rsp_data;

  // token channel
  logic         tok_valid;
  wire          tok_ready;
  logic [63:0]  tok_data;
  wire  [3:0]   tok_drained;
  wire          tok_error;

  logic         scan_en = 1'b0;
  wire  [87:0]  scan_out;

  vcache dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .eng0_idx_valid (eng_idx_valid[0]),
    .eng0_idx_ready (eng_idx_ready[0]),
    .eng0_idx_data  (eng_idx_data[0]),
    .eng0_req_valid (eng_req_valid[0]),
    .eng0_req_ready (eng_req_ready[0]),
    .eng0_req_index (eng_req_index[0]),
    .eng0_req_slot  (eng_req_slot[0]),
    .eng0_vtx_valid (eng_vtx_valid[0]),
    .eng0_vtx_ready (eng_vtx_ready[0]),
    .eng0_vtx_slot  (eng_vtx_slot[0]),
    .eng0_vtx_data  (eng_vtx_data[0]),
    .eng1_idx_valid (eng_idx_valid[1]),
    .eng1_idx_ready (eng_idx_ready[1]),
    .eng1_idx_data  (eng_idx_data[1]),
    .eng1_req_valid (eng_req_valid[1]),
    .eng1_req_ready (eng_req_ready[1]),
    .eng1_req_index (eng_req_index[1]),
    .eng1_req_slot  (eng_req_slot[1]),
    .eng1_vtx_valid (eng_vtx_valid[1]),
    .eng1_vtx_ready (eng_vtx_ready[1]),
    .eng1_vtx_slot  (eng_vtx_slot[1]),
    .eng1_vtx_data  (eng_vtx_data[1]),
    .eng2_idx_valid (eng_idx_valid[2]),
    .eng2_idx_ready (eng_idx_ready[2]),
    .eng2_idx_data  (eng_idx_data[2]),
    .eng2_req_valid (eng_req_valid[2]),
    .eng2_req_ready (eng_req_ready[2]),
    .eng2_req_index (eng_req_index[2]),
    .eng2_req_slot  (eng_req_slot[2]),
    .eng2_vtx_valid (eng_vtx_valid[2]),
    .eng2_vtx_ready (eng_vtx_ready[2]),
    .eng2_vtx_slot  (eng_vtx_slot[2]),
    .eng2_vtx_data  (eng_vtx_data[2]),
    .eng3_idx_valid (eng_idx_valid[3]),
    .eng3_idx_ready (eng_idx_ready[3]),
    .eng3_idx_data  (eng_idx_data[3]),
    .eng3_req_valid (eng_req_valid[3]),
    .eng3_req_ready (eng_req_ready[3]),
    .eng3_req_index (eng_req_index[3]),
    .eng3_req_slot  (eng_req_slot[3]),
    .eng3_vtx_valid (eng_vtx_valid[3]),
    .eng3_vtx_ready (eng_vtx_ready[3]),
    .eng3_vtx_slot  (eng_vtx_slot[3]),
    .eng3_vtx_data  (eng_vtx_data[3]),
    .tri_valid      (tri_valid),
    .tri_ready      (tri_ready),
    .tri_vertex     (tri_vertex),
    .tri_position   (tri_position),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_vertex     (ret_vertex),
    .attr_req_valid (attr_req_valid),
    .attr_req_ready (attr_req_ready),
    .attr_req_vertex(attr_req_vertex),
    .attr_rsp_valid (attr_rsp_valid),
    .attr_rsp_ready (attr_rsp_ready),
    .attr_rsp_data  (attr_rsp_data),
    .tok_valid      (tok_valid),
    .tok_ready      (tok_ready),
    .tok_data       (tok_data),
    .tok_drained    (tok_drained),
    .tok_error      (tok_error),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  vc_env env;
  longint cycle = 0;
  longint cycle_limit = 40000;
  longint last_progress = 0;
  longint reset_start = 0;
  longint release_cycle = 0;
  int settle = RESET_SETTLE + 1;
  int since_release = 0;
  real period_ns = 0.714;

  // first edge after the release at which each ready was high
  int first_tok_ready = -1;
  int first_ret_ready = -1;
  int first_attr_ready = -1;
  int first_vtx_ready[2] = '{-1, -1};

  // outputs waiting for ready, which must hold
  bit tri_waiting = 0;
  logic [409:0] tri_held;
  bit [ENGINES-1:0] req_waiting = '0;
  logic [39:0] req_held [ENGINES];
  bit rsp_waiting = 0;
  logic [1023:0] rsp_held;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0 * 1ns) clk = ~clk;
  end

  // The design's own assertions hold once the first chip reset has reached every unit, RESET_SETTLE
  // cycles through the synchronizer and the reset tree. Before that a random start state breaks them.
  initial begin
    $assertoff(0, dut);
    repeat (RESET_SETTLE + 1) @(negedge clk);
    $asserton(0, dut);
  end

  initial begin
    tok_valid = 0;
    tok_data = '0;
    eng_idx_valid = '0;
    eng_req_ready = '0;
    eng_vtx_valid = '0;
    for (int k = 0; k < ENGINES; k++) begin
      eng_idx_data[k] = '0;
      eng_vtx_slot[k] = '0;
      eng_vtx_data[k] = '0;
    end
    tri_ready = 0;
    ret_valid = 0;
    ret_vertex = '0;
    attr_req_valid = 0;
    attr_req_vertex = '0;
    attr_rsp_ready = 0;
  end

  function automatic bit [63:0] name_hash(string text);
    bit [63:0] value = 64'hcbf2_9ce4_8422_2325;
    for (int i = 0; i < text.len(); i++)
      value = (value ^ 64'(text[i])) * 64'h0000_0100_0000_01b3;
    return value;
  endfunction

  function automatic void fail(string text);
    env.scoreboard.fail(text);
  endfunction

  // port rules that hold in every cycle
  function automatic void check_ports();
    bit in_reset = (rst_n !== 1'b1);
    logic [409:0] tri_now = {tri_vertex, tri_position};
    logic [39:0] req_now;

    if (in_reset || since_release <= RELEASE_CYCLES) begin
      if (tok_ready !== 1'b0 || eng_idx_ready !== '0 || eng_vtx_ready !== '0 || ret_ready !== 1'b0 ||
          attr_req_ready !== 1'b0)
        fail($sformatf("a ready is not low in reset (tok %b, idx %b, vtx %b, ret %b, attr %b)",
                       tok_ready, eng_idx_ready, eng_vtx_ready, ret_ready, attr_req_ready));
    end
    if (in_reset) begin
      if (eng_req_valid !== '0 || tri_valid !== 1'b0 || attr_rsp_valid !== 1'b0)
        fail($sformatf("a valid is not low in reset (req %b, tri %b, attr %b)", eng_req_valid, tri_valid,
                       attr_rsp_valid));
      if (tok_drained !== 4'hc || tok_error !== 1'b0)
        fail($sformatf("in reset tok_drained is %b and tok_error %b, expected 1100 and 0", tok_drained, tok_error));
    end

    // control outputs are never unknown once reset has acted
    if ($isunknown({tok_ready, tok_drained, tok_error, tri_valid, ret_ready, attr_req_ready, attr_rsp_valid}))
      fail($sformatf("unknown control output: tok_ready %b tok_drained %b tok_error %b tri_valid %b ret_ready %b attr_req_ready %b attr_rsp_valid %b",
                     tok_ready, tok_drained, tok_error, tri_valid, ret_ready, attr_req_ready, attr_rsp_valid));
    for (int k = 0; k < ENGINES; k++)
      if (env.engine[k].powered && $isunknown({eng_idx_ready[k], eng_req_valid[k], eng_vtx_ready[k]}))
        fail($sformatf("unknown engine %0d control output: idx_ready %b req_valid %b vtx_ready %b", k,
                       eng_idx_ready[k], eng_req_valid[k], eng_vtx_ready[k]));

    if (!in_reset && since_release > ACCEPT_CYCLES && ret_ready !== 1'b1)
      fail("ret_ready is low outside reset");

    // attribute credits, from the requests outstanding after the last edge
    if (!in_reset && since_release > ACCEPT_CYCLES) begin
      if (env.scoreboard.beats.size() < RESPONSE_ENTRIES && attr_req_ready !== 1'b1)
        fail($sformatf("attr_req_ready is low with %0d attribute requests outstanding", env.scoreboard.beats.size()));
      if (env.scoreboard.beats.size() >= ATTR_HELD && attr_req_ready !== 1'b0)
        fail($sformatf("attr_req_ready is high with %0d attribute requests outstanding", env.scoreboard.beats.size()));
    end

    // a valid output holds with its data until the transfer
    if (!in_reset) begin
      if (tri_waiting && (tri_valid !== 1'b1 || tri_now !== tri_held))
        fail("tri_valid fell or tri_* changed before the transfer");
      if (rsp_waiting && (attr_rsp_valid !== 1'b1 || attr_rsp_data !== rsp_held))
        fail("attr_rsp_valid fell or attr_rsp_data changed before the transfer");
      for (int k = 0; k < ENGINES; k++) begin
        req_now = {eng_req_index[k], eng_req_slot[k]};
        if (req_waiting[k] && env.engine[k].powered && (eng_req_valid[k] !== 1'b1 || req_now !== req_held[k]))
          fail($sformatf("eng%0d_req_valid fell or its request changed before the transfer", k));
      end
    end
    tri_waiting = !in_reset && tri_valid === 1'b1 && tri_ready !== 1'b1;
    tri_held = tri_now;
    rsp_waiting = !in_reset && attr_rsp_valid === 1'b1 && attr_rsp_ready !== 1'b1;
    rsp_held = attr_rsp_data;
    for (int k = 0; k < ENGINES; k++) begin
      req_waiting[k] = !in_reset && eng_req_valid[k] === 1'b1 && eng_req_ready[k] !== 1'b1;
      req_held[k] = {eng_req_index[k], eng_req_slot[k]};
    end

    // first ready after the release
    if (!in_reset) begin
      if (first_tok_ready < 0 && tok_ready === 1'b1)
        first_tok_ready = since_release;
      if (first_ret_ready < 0 && ret_ready === 1'b1)
        first_ret_ready = since_release;
      if (first_attr_ready < 0 && attr_req_ready === 1'b1)
        first_attr_ready = since_release;
      for (int k = 0; k < 2; k++)
        if (first_vtx_ready[k] < 0 && eng_vtx_ready[k] === 1'b1)
          first_vtx_ready[k] = since_release;
    end else begin
      first_tok_ready = -1;
      first_ret_ready = -1;
      first_attr_ready = -1;
      first_vtx_ready = '{-1, -1};
    end
  endfunction

  // transfers at this edge, in an order in which no transfer can depend on a later one
  function automatic bit transfers();
    bit moved = 0;
    for (int k = 0; k < ENGINES; k++)
      if (env.engine[k].powered && eng_req_valid[k] === 1'b1 && eng_req_ready[k] === 1'b1) begin
        env.shade_fired(k, eng_req_index[k], eng_req_slot[k]);
        moved = 1;
      end
    for (int k = 0; k < ENGINES; k++)
      if (env.engine[k].powered && eng_vtx_valid[k] === 1'b1 && eng_vtx_ready[k] === 1'b1) begin
        env.engine[k].vtx_fired();
        moved = 1;
      end
    if (tri_valid === 1'b1 && tri_ready === 1'b1) begin
      env.triangle_fired(tri_vertex, tri_position);
      moved = 1;
    end
    if (attr_rsp_valid === 1'b1 && attr_rsp_ready === 1'b1) begin
      env.beat_fired(attr_rsp_data);
      moved = 1;
    end
    if (ret_valid === 1'b1 && ret_ready === 1'b1) begin
      env.rasterizer.fired();
      moved = 1;
    end
    if (attr_req_valid === 1'b1 && attr_req_ready === 1'b1) begin
      env.interpolator.fired();
      moved = 1;
    end
    for (int k = 0; k < ENGINES; k++)
      if (eng_idx_valid[k] === 1'b1 && eng_idx_ready[k] === 1'b1) begin
        env.idx_fired(k);
        moved = 1;
      end
    if (tok_valid === 1'b1 && tok_ready === 1'b1) begin
      env.tokens.fired();
      moved = 1;
    end
    if (tok_valid === 1'b1 && tok_ready !== 1'b1 && rst_n === 1'b1)
      env.tokens.blocked++;
    return moved;
  endfunction

  always @(posedge clk) begin
    bit [3:0] previous;

    cycle = cycle + 1;
    env.scoreboard.cycle = cycle;
    if (rst_n !== 1'b1)
      since_release = 0;
    else if (since_release < 1_000_000)
      since_release++;

    if (settle > 0) begin
      // outputs are not judged until reset has acted
      settle--;
      if (settle == 0)
        env.reset();
      env.quiet();
      last_progress = cycle;
    end else begin
      check_ports();
      previous = env.scoreboard.drained_seen;
      env.scoreboard.observe(tok_drained, tok_error);
      for (int k = 0; k < ENGINES; k++)
        if (!previous[k] && env.scoreboard.drained_seen[k])
          env.drained_rose(k);
        else if (previous[k] && !env.scoreboard.drained_seen[k])
          env.drained_fell(k);
      if (transfers())
        last_progress = cycle;
      env.step();
      if (cycle > cycle_limit)
        fail($sformatf("watchdog: the run is longer than %0d cycles", cycle_limit));
      if (!env.idle() && cycle - last_progress > 2000)
        fail($sformatf("no transfer for 2000 cycles with work outstanding: %s", env.summary()));
    end

    tok_valid <= env.tokens.valid;
    tok_data <= env.tokens.data;
    for (int k = 0; k < ENGINES; k++) begin
      eng_idx_valid[k] <= env.engine[k].idx_valid;
      eng_idx_data[k] <= env.engine[k].idx_data;
      eng_req_ready[k] <= env.engine[k].req_ready;
      eng_vtx_valid[k] <= env.engine[k].vtx_valid;
      eng_vtx_slot[k] <= env.engine[k].vtx_slot;
      eng_vtx_data[k] <= env.engine[k].vtx_data;
    end
    tri_ready <= env.setup.ready;
    attr_req_valid <= env.interpolator.req_valid;
    attr_req_vertex <= env.interpolator.req_vertex;
    attr_rsp_ready <= env.interpolator.rsp_ready;
    ret_valid <= env.rasterizer.ret_valid;
    ret_vertex <= env.rasterizer.ret_vertex;

    if (env.scoreboard.failed) begin
      $display("state at the failure: %s", env.summary());
      $finish;
    end
  end

  // Every scan output rests low while scan_en is low, from the first edge on.
  // Bits 87 to 64 are tied low in the RTL and stitched in the layout, so only
  // the slices' chains through the boundary are checked.
  always @(posedge clk)
    assert (scan_en !== 1'b0 || scan_out[SLICE_SCAN_BITS-1:0] === '0)
      else if (env != null)
        fail($sformatf("scan_out[%0d:0] is %h while scan_en is low", SLICE_SCAN_BITS - 1,
                       scan_out[SLICE_SCAN_BITS-1:0]));

  // test steps, taken at the falling edge
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(int limit, string what);
    longint start = cycle;
    while (!env.idle() && !env.scoreboard.failed) begin
      @(negedge clk);
      if (cycle - start > limit)
        fail($sformatf("%s did not finish within %0d cycles: %s", what, limit, env.summary()));
    end
  endtask

  task automatic wait_drained(int k, bit value, int limit, string what);
    longint start = cycle;
    // waits for the scoreboard to have seen the change
    while (env.scoreboard.drained_seen[k] != value && !env.scoreboard.failed) begin
      @(negedge clk);
      if (cycle - start > limit)
        fail($sformatf("%s: tok_drained[%0d] did not become %0d within %0d cycles: %s", what, k, value, limit,
                       env.summary()));
    end
  endtask

  task automatic wait_error(bit value, int limit, string what);
    longint start = cycle;
    while (tok_error !== value && !env.scoreboard.failed) begin
      @(negedge clk);
      if (cycle - start > limit)
        fail($sformatf("%s: tok_error did not become %0d within %0d cycles", what, value, limit));
    end
  endtask

  // writes ENGINE_ENABLE; VDD_SW of an engine being enabled is already stable
  task automatic write_enable(bit [3:0] value);
    env.configure(REG_ENGINE_ENABLE, 32'(value));
  endtask

  task automatic enable_engines(bit [3:0] value);
    bit [3:0] rising = value & ~env.scoreboard.enable_stream;
    env.configure(REG_ENGINE_ENABLE, 32'(value));
    for (int k = 0; k < ENGINES; k++)
      if (rising[k])
        wait_drained(k, 0, 600, "enable");
  endtask

  // chip reset in two steps, so that a test can present accesses in between
  task automatic reset_assert();
    @(negedge clk);
    rst_n = 0;
    reset_start = cycle;
    settle = RESET_SETTLE;
    repeat (RESET_SETTLE + 1) @(negedge clk);
  endtask

  task automatic reset_release();
    while (cycle - reset_start < RESET_CYCLES)
      @(negedge clk);
    rst_n = 1;
    release_cycle = cycle;
  endtask

  task automatic first_reset();
    while (cycle < RESET_CYCLES)
      @(negedge clk);
    rst_n = 1;
    release_cycle = cycle;
    cycles(ACCEPT_CYCLES);
  endtask

  // batches of 4 to 32 handed to the engines in turn
  task automatic turn_batches(int total, int pattern);
    int count = 0;
    int turn = 0;
    int size;
    while (count < total) begin
      size = env.random.range(4, 32);
      env.batch(turn % ENGINES, size, pattern);
      count += size;
      turn++;
    end
  endtask

  // a mesh as wide as the CAM, row by row, so that each row's lookups meet
  // the replacement of the entries they hit; returns its API range
  task automatic mesh(int k, bit [31:0] base, output int first, output int last);
    int width = cam_entries;
    int count = 0;
    first = env.scoreboard.api_count;
    for (int row = 0; row < 2; row++)
      for (int column = 0; column < width - 1; column++) begin
        void'(env.add_triangle(k, base + row * width + column, base + row * width + column + 1,
                               base + (row + 1) * width + column));
        void'(env.add_triangle(k, base + row * width + column + 1, base + (row + 1) * width + column + 1,
                               base + (row + 1) * width + column));
        count += 2;
      end
    for (int sent = 0; sent < count; sent += 64)
      env.order(k, (count - sent < 64) ? count - sent : 64);
    wait_idle(6000, "mesh");
    last = first + count - 1;
  endtask

  task automatic finish_run();
    cycles(4);
    if (!env.idle())
      fail($sformatf("work left at the end of the run: %s", env.summary()));
    if (!env.scoreboard.failed) begin
      $display("checked %0d triangles, %0d beats, %0d shade requests in %0d cycles", env.scoreboard.api_count,
               env.scoreboard.beat_cycle.size(),
               env.scoreboard.shade_count[0] + env.scoreboard.shade_count[1] + env.scoreboard.shade_count[2] +
               env.scoreboard.shade_count[3], cycle);
      $display("BENCH PASS");
    end
    $finish;
  endtask
