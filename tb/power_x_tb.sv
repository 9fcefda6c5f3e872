module power_x_tb;

  import vc_tb_pkg::*;

  `include "vc_harness.svh"

  bit [3:0] off = 4'h0;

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

  task automatic full_rate(string what);
    int first = env.scoreboard.api_count;
    int count = 0;
    real rate;
    turn_batches(640, PATTERN_REUSE);
    for (int k = 0; k < ENGINES; k++)
      count += env.scoreboard.triangles[k].size() - env.scoreboard.allowed[k];
    wait_idle(6000, what);
    if (env.scoreboard.failed)
      return;
    rate = env.tri_rate(first + 160, first + count - 40);
    $display("%s: %0.4f triangles a cycle", what, rate);
    if (rate < 1.0)
      fail($sformatf("%s: the output gives %0.4f triangles a cycle, not one", what, rate));
  endtask

  initial begin
    bit [63:0] start_seed = name_hash("power_x");
    cam_entries = read_cam_entries("rtl/vcache_slice.sv");
    if (cam_entries < 1)
      fail("no default for CAM_ENTRIES found in rtl/vcache_slice.sv");
    env = new(start_seed);
    env.scoreboard.verbose = $test$plusargs("trace");
    first_reset();
    enable_engines(4'hf);
    turn_batches(200, PATTERN_REUSE);
    cycles(100);

    // power-down under traffic
    write_enable(4'h3);
    for (int i = 0; i < 12; i++)
      env.batch(i % 2, env.random.range(4, 24), PATTERN_REUSE);
    // VDD_SW goes off only once both engines have drained
    wait_drained(2, 1, 4000, "drain of engine 2");
    wait_drained(3, 1, 4000, "drain of engine 3");
    power_off(2);
    power_off(3);
    for (int i = 0; i < 16; i++)
      env.batch(i % 2, env.random.range(4, 24), PATTERN_REUSE);
    wait_idle(4000, "traffic while slices 2 and 3 are off");

    // power-up, with tokens right behind the enable packet
    power_on(2);
    power_on(3);
    write_enable(4'hf);
    for (int i = 0; i < 8; i++)
      env.batch(i % ENGINES, env.random.range(4, 16), PATTERN_REUSE);
    wait_drained(2, 0, 600, "power-up of engine 2");
    wait_drained(3, 0, 600, "power-up of engine 3");
    full_rate("after the power-up");
    finish_run();
  end

endmodule
