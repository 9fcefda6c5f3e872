module power_x_tb;

  import vc_tb_pkg::*;

  `include "vc_harness.svh"

  localparam int WINDOW = 128;
  localparam int RECOVERY_LIMIT = 50_000;
  localparam int BACKLOG = 128;
  localparam int OFF_CYCLES = 400;

  bit [3:0] off = 4'h0;

  // ENGINE_ENABLE as the tail of the token stream leaves it, which the workload follows
  bit [3:0] enabled = 4'h3;
  bit feeding = 0;
  int turn = 0;

  // triangles that slices 2 and 3 handed to the merge
  int merged[ENGINES] = '{default: 0};

  // a switched-off slice drives unknowns on every output
  task automatic power_off(int k);
    if (k == 2) begin
      force dut.u_slice2.eng_idx_ready = 1'bx;
      force dut.u_slice2.eng_req_valid = 1'bx;
      force dut.u_slice2.eng_req_index = 'x;
      force dut.u_slice2.eng_req_slot = 'x;
      force dut.u_slice2.eng_vtx_ready = 1'bx;
      force dut.u_slice2.tri_valid = 1'bx;
      force dut.u_slice2.tri_slot = 'x;
      force dut.u_slice2.tri_position = 'x;
      force dut.u_slice2.attr_rsp_valid = 1'bx;
      force dut.u_slice2.attr_rsp_tag = 'x;
      force dut.u_slice2.attr_rsp_data = 'x;
      force dut.u_slice2.scan_out = 'x;
    end else begin
      force dut.u_slice3.eng_idx_ready = 1'bx;
      force dut.u_slice3.eng_req_valid = 1'bx;
      force dut.u_slice3.eng_req_index = 'x;
      force dut.u_slice3.eng_req_slot = 'x;
      force dut.u_slice3.eng_vtx_ready = 1'bx;
      force dut.u_slice3.tri_valid = 1'bx;
      force dut.u_slice3.tri_slot = 'x;
      force dut.u_slice3.tri_position = 'x;
      force dut.u_slice3.attr_rsp_valid = 1'bx;
      force dut.u_slice3.attr_rsp_tag = 'x;
      force dut.u_slice3.attr_rsp_data = 'x;
      force dut.u_slice3.scan_out = 'x;
    end
    off[k] = 1;
    $display("cycle %0d: slice %0d off", cycle, k);
  endtask

  task automatic power_on(int k);
    if (k == 2) begin
      release dut.u_slice2.eng_idx_ready;
      release dut.u_slice2.eng_req_valid;
      release dut.u_slice2.eng_req_index;
      release dut.u_slice2.eng_req_slot;
      release dut.u_slice2.eng_vtx_ready;
      release dut.u_slice2.tri_valid;
      release dut.u_slice2.tri_slot;
      release dut.u_slice2.tri_position;
      release dut.u_slice2.attr_rsp_valid;
      release dut.u_slice2.attr_rsp_tag;
      release dut.u_slice2.attr_rsp_data;
      release dut.u_slice2.scan_out;
    end else begin
      release dut.u_slice3.eng_idx_ready;
      release dut.u_slice3.eng_req_valid;
      release dut.u_slice3.eng_req_index;
      release dut.u_slice3.eng_req_slot;
      release dut.u_slice3.eng_vtx_ready;
      release dut.u_slice3.tri_valid;
      release dut.u_slice3.tri_slot;
      release dut.u_slice3.tri_position;
      release dut.u_slice3.attr_rsp_valid;
      release dut.u_slice3.attr_rsp_tag;
      release dut.u_slice3.attr_rsp_data;
      release dut.u_slice3.scan_out;
    end
    off[k] = 0;
    $display("cycle %0d: slice %0d on", cycle, k);
  endtask

  // the clamped scan outputs of a switched-off slice stay known
  always @(negedge clk)
    if (settle == 0 && rst_n === 1'b1)
      for (int k = 2; k < ENGINES; k++)
        if (off[k] && $isunknown(scan_out[16*k +: 16]))
          fail($sformatf("scan_out of slice %0d is unknown while it is off", k));

  always @(posedge clk) begin
    if (dut.u_slice2.tri_valid === 1'b1 && dut.u_slice2.tri_ready === 1'b1)
      merged[2]++;
    if (dut.u_slice3.tri_valid === 1'b1 && dut.u_slice3.tri_ready === 1'b1)
      merged[3]++;
  end

  // sustained workload: batches of 4 to 32 in turn to the enabled engines
  function automatic int backlog();
    int count = 0;
    for (int k = 0; k < ENGINES; k++)
      count += env.scoreboard.triangles[k].size() - env.scoreboard.output_count[k];
    return count;
  endfunction

  always @(negedge clk)
    if (feeding && settle == 0 && enabled != 0 && backlog() < BACKLOG) begin
      while (!enabled[turn % ENGINES])
        turn++;
      env.batch(turn % ENGINES, env.random.range(4, 32), PATTERN_REUSE);
      turn++;
    end

  function automatic int api_total();
    int count = 0;
    for (int k = 0; k < ENGINES; k++)
      count += env.scoreboard.allowed[k];
    return count;
  endfunction

  // the packet that clears the bits of slices, answered by their tok_drained
  task automatic disable_slices(bit [3:0] slices, string what);
    enabled &= ~slices;
    write_enable(enabled);
    for (int k = 2; k < ENGINES; k++)
      if (slices[k])
        wait_drained(k, 1, 6000, {what, ": drain"});
  endtask

  // A window counts once it holds a triangle of each slice behind the packet.
  function automatic bit holds_slices(bit [3:0] slices, int first[ENGINES], int position);
    vc_triangle triangle;
    bit found;
    for (int k = 2; k < ENGINES; k++) begin
      if (!slices[k])
        continue;
      found = 0;
      for (int i = first[k]; i < env.scoreboard.triangles[k].size() && !found; i++) begin
        triangle = env.scoreboard.triangles[k][i];
        if (triangle.api < 0 || triangle.api >= position + WINDOW)
          break;
        found = triangle.api >= position;
      end
      if (!found)
        return 0;
    end
    return 1;
  endfunction

  // power-up with the enable packet under the workload, then the wait for
  // WINDOW triangles in API order that leave one a cycle
  task automatic power_up(bit [3:0] slices, string what);
    int first[ENGINES];
    int position;
    int behind;
    int since = 0;
    longint packet;
    longint start;
    longint window_cycle;

    for (int k = 2; k < ENGINES; k++)
      if (slices[k])
        power_on(k);
    enabled |= slices;
    write_enable(enabled);
    start = cycle;
    while ((env.scoreboard.enable_stream & slices) != slices && !env.scoreboard.failed) begin
      @(negedge clk);
      if (cycle - start > 2000)
        fail($sformatf("%s: the enable packet was not taken within 2000 cycles", what));
    end
    packet = env.tokens.last_accept;
    position = api_total();
    behind = position;
    for (int k = 0; k < ENGINES; k++)
      first[k] = env.scoreboard.allowed[k];
    for (int k = 2; k < ENGINES; k++)
      if (slices[k])
        wait_drained(k, 0, 600, {what, ": power-up"});

    while (!env.scoreboard.failed) begin
      if (env.scoreboard.output_cycle.size() >= position + WINDOW) begin
        if (env.scoreboard.output_cycle[position + WINDOW - 1] - env.scoreboard.output_cycle[position] == WINDOW - 1 &&
            holds_slices(slices, first, position))
          break;
        position++;
        continue;
      end
      if (cycle - packet > RECOVERY_LIMIT) begin
        fail($sformatf("%s: no %0d triangles at one a cycle within %0d cycles of the enable packet", what, WINDOW,
                       RECOVERY_LIMIT));
        return;
      end
      @(negedge clk);
    end
    if (env.scoreboard.failed)
      return;
    window_cycle = env.scoreboard.output_cycle[position];
    for (int i = position + WINDOW - 1; i >= 0 && env.scoreboard.output_cycle[i] > packet; i--)
      since++;
    $display("%s: enable packet at cycle %0d, first triangle behind it out %0d cycles later, first %0d at one a cycle from %0d cycles after the packet",
             what, packet, env.scoreboard.output_cycle[behind] - packet, WINDOW, window_cycle - packet);
    $display("%s: %0.4f triangles a cycle from the packet to the end of that window", what,
             real'(since) / real'(env.scoreboard.output_cycle[position + WINDOW - 1] - packet));
    if (env.scoreboard.output_cycle[position + WINDOW - 1] - packet > RECOVERY_LIMIT)
      fail($sformatf("%s: one triangle a cycle came back more than %0d cycles after the enable packet", what,
                     RECOVERY_LIMIT));
  endtask

  // One power cycle under the workload. Slices 2 and 3 share VDD_SW, but a
  // cycle of one alone loses only that slice's state, so that its clamps are
  // seen to hold while the other slice carries traffic.
  task automatic power_cycle(bit [3:0] slices, string what);
    cycles(300);
    disable_slices(slices, what);
    for (int k = 2; k < ENGINES; k++)
      if (slices[k])
        power_off(k);
    cycles(OFF_CYCLES);
    power_up(slices, what);
  endtask

  // The disable packet of slices 2 and 3 arrives with triangles of both in
  // the merge behind a low tri_ready, and with their attribute beats held
  // behind a low attr_rsp_ready.
  task automatic busy_power_cycle(string what);
    int waited = 0;
    int in_merge[ENGINES];
    int requests[ENGINES];

    feeding = 0;
    while (env.scoreboard.beats.size() != 0 || env.interpolator.busy() || backlog() != 0) begin
      cycles(1);
      if (++waited > 4000) begin
        fail($sformatf("%s: the workload did not settle: %s", what, env.summary()));
        return;
      end
    end

    env.interpolator.rsp_stall = 100;
    env.batch(2, 4, PATTERN_REUSE);
    env.batch(3, 4, PATTERN_REUSE);
    waited = 0;
    while (env.scoreboard.requests_open[2] + env.scoreboard.requests_open[3] < 8 && waited < 1000) begin
      cycles(1);
      waited++;
    end

    env.setup.hold = 1;
    env.batch(0, 12, PATTERN_REUSE);
    env.batch(2, 12, PATTERN_REUSE);
    env.batch(1, 12, PATTERN_REUSE);
    env.batch(3, 12, PATTERN_REUSE);
    waited = 0;
    while (waited < 1000 &&
           (merged[2] != env.scoreboard.triangles[2].size() || merged[3] != env.scoreboard.triangles[3].size())) begin
      cycles(1);
      waited++;
    end

    enabled = 4'h3;
    write_enable(enabled);
    waited = 0;
    while (env.scoreboard.enable_stream[3:2] != 2'b00 && waited < 1000) begin
      cycles(1);
      waited++;
    end
    for (int k = 2; k < ENGINES; k++) begin
      in_merge[k] = merged[k] - env.scoreboard.output_count[k];
      requests[k] = env.scoreboard.requests_open[k];
    end
    $display("%s: the disable packet came with %0d and %0d triangles in the merge and %0d and %0d attribute requests waiting for their beats",
             what, in_merge[2], in_merge[3], requests[2], requests[3]);
    for (int k = 2; k < ENGINES; k++)
      if (in_merge[k] == 0 || requests[k] == 0)
        fail($sformatf("%s: engine %0d had %0d triangles in the merge and %0d attribute requests open at its disable packet",
                       what, k, in_merge[k], requests[k]));

    cycles(40);
    env.setup.hold = 0;
    env.interpolator.rsp_stall = 0;
    feeding = 1;
    for (int k = 2; k < ENGINES; k++)
      wait_drained(k, 1, 6000, {what, ": drain"});
    power_off(2);
    power_off(3);
    cycles(OFF_CYCLES);
    power_up(4'hc, what);
  endtask

  initial begin
    bit [63:0] start_seed;
    start_seed = name_hash("power_x");
    cam_entries = read_cam_entries("rtl/vcache_slice.sv");
    if (cam_entries < 1)
      fail("no default for CAM_ENTRIES found in rtl/vcache_slice.sv");
    env = new(start_seed);
    env.scoreboard.verbose = $test$plusargs("trace");
    cycle_limit = 400_000;
    first_reset();
    enable_engines(4'hf);
    enabled = 4'hf;
    feeding = 1;

    power_cycle(4'h4, "slice 2 alone");
    power_cycle(4'h8, "slice 3 alone");
    power_cycle(4'hc, "slices 2 and 3");
    busy_power_cycle("slices 2 and 3 with work in flight");

    cycles(300);
    feeding = 0;
    wait_idle(6000, "the end of the workload");
    finish_run();
  end

endmodule
