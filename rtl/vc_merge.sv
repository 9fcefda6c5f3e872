module vc_merge
  import vc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic [ENGINES-1:0]                   slice_rst_n,
  input  logic                                 run_push,
  input  logic [ENGINE_BITS-1:0]               run_engine,
  input  logic [GRANT_BITS-1:0]                run_count,
  output logic [ENGINES-1:0]                   run_full,
  output logic [ENGINES-1:0]                   runs_idle,
  output logic [ENGINES-1:0]                   merge_idle,
  input  logic [ENGINES-1:0]                   head_valid,
  output logic [ENGINES-1:0]                   head_pop,
  input  logic [ENGINES-1:0][TRI_SLOT_BITS-1:0] head_slot,
  input  logic [ENGINES-1:0][TRI_POS_BITS-1:0] head_position,
  output logic                                 tri_valid,
  input  logic                                 tri_ready,
  output logic [TRI_VERTEX_BITS-1:0]           tri_vertex,
  output logic [TRI_POS_BITS-1:0]              tri_position
);

  // Sequence numbers span the window and every run in flight, at most
  // 64 + 32 x 256 numbers ahead of the output pointer.
  localparam int SEQ_BITS = 14;
  localparam int WINDOW = 64;
  localparam int WINDOW_BITS = $clog2(WINDOW);
  localparam int RUNS = 8;
  localparam int QUEUED = RUNS - 1;
  localparam int RUN_BITS = $clog2(RUNS);
  localparam int HELD_BITS = 7;
  localparam int ENTRY_BITS = TRI_VERTEX_BITS + TRI_POS_BITS;
  localparam int BANKS = 7;
  localparam int BANK_BITS = 64;

  logic [SEQ_BITS-1:0]                    api_next;
  logic [SEQ_BITS-1:0]                    out_ptr;
  logic [ENGINES-1:0]                     at_pointer;
  logic [ENGINES-1:0]                     ahead;
  logic [ENGINES-1:0][WINDOW_BITS-1:0]    slot_index;
  logic [ENGINES-1:0]                     grant;
  logic [ENGINE_BITS-1:0]                 turn;
  logic                                   write;
  logic [WINDOW_BITS-1:0]                 write_index;
  logic [ENTRY_BITS-1:0]                  write_entry;
  logic [ENTRY_BITS-1:0]                  bypass_entry;
  logic [WINDOW-1:0]                      present;
  logic                                   from_buffer;
  logic                                   from_bypass;
  logic [1:0]                             occupancy;
  logic                                   space;
  logic                                   issue;
  logic                                   issue_buffer;
  logic                                   issue_bypass;
  logic                                   landing;
  logic                                   landing_bypass;
  logic [ENTRY_BITS-1:0]                  bypass;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS*BANK_BITS-1:0]             read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENTRY_BITS-1:0]                  landed;
  logic                                   out_free;
  logic                                   out_load;
  logic                                   skid_load;
  logic                                   skid_valid;
  logic [ENTRY_BITS-1:0]                  skid;
  logic [ENTRY_BITS-1:0]                  out_entry;
  logic                                   tri_sent;
  logic                                   bypass_clk;
  logic                                   skid_clk;
  logic                                   out_clk;

  // run numbering
  always_ff @(posedge clk) begin
    if (reset)
      api_next <= '0;
    else if (run_push)
      api_next <= api_next + SEQ_BITS'(run_count) + 1'b1;
  end

  assign tri_sent = tri_valid && tri_ready;

  // Runs of each engine and the distance of its next triangle from the
  // output pointer. The distance is kept in a register, rather than the
  // triangle's number, to take the subtraction off the issue path. The run
  // being numbered is held in distance and left, so seven more wait in the
  // queue.
  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    logic [SEQ_BITS-1:0]   run_start [QUEUED];
    logic [GRANT_BITS-1:0] run_length [QUEUED];
    logic [QUEUED-1:0]     write_select;
    logic [QUEUED-1:0]     read_select;
    logic [RUN_BITS-1:0]   queued;
    logic                  current;
    logic [SEQ_BITS-1:0]   distance;
    logic [SEQ_BITS-1:0]   next_start;
    logic [SEQ_BITS-1:0]   next_distance;
    logic [SEQ_BITS-1:0]   next_distance_moved;
    logic [GRANT_BITS-1:0] next_length;
    logic [GRANT_BITS-1:0] left;
    logic [HELD_BITS-1:0]  held;
    logic                  clear;
    logic                  push;
    logic                  load;
    logic                  sent;

    assign clear = reset || !slice_rst_n[k];
    assign push = run_push && run_engine == ENGINE_BITS'(k);
    assign load = (!current || (head_pop[k] && left == '0)) && queued != '0;

    // The queue pointers are one-hot to keep the head select to one level.
    always_ff @(posedge clk) begin
      for (int r = 0; r < QUEUED; r++) begin
        if (push && write_select[r]) begin
          run_start[r] <= api_next;
          run_length[r] <= run_count;
        end
      end
    end

    always_comb begin
      next_start = '0;
      next_length = '0;
      for (int r = 0; r < QUEUED; r++) begin
        next_start = next_start | (run_start[r] & {SEQ_BITS{read_select[r]}});
        next_length = next_length | (run_length[r] & {GRANT_BITS{read_select[r]}});
      end
    end

    // One adder for a cycle in which the pointer stays, one for a cycle in which it moves.
    assign next_distance = next_start - out_ptr;
    assign next_distance_moved = next_start + ~out_ptr;

    always_ff @(posedge clk) begin
      if (clear) begin
        write_select <= QUEUED'(1);
        read_select <= QUEUED'(1);
        queued <= '0;
        current <= 1'b0;
      end else begin
        if (push)
          write_select <= {write_select[QUEUED-2:0], write_select[QUEUED-1]};
        if (load)
          read_select <= {read_select[QUEUED-2:0], read_select[QUEUED-1]};
        if (push && !load)
          queued <= queued + 1'b1;
        else if (load && !push)
          queued <= queued - 1'b1;
        if (load)
          current <= 1'b1;
        else if (head_pop[k] && left == '0)
          current <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        distance <= issue ? next_distance_moved : next_distance;
        left <= next_length;
      end else if (head_pop[k]) begin
        distance <= issue ? distance : distance + 1'b1;
        left <= left - 1'b1;
      end else if (issue) begin
        distance <= distance - 1'b1;
      end
    end

    assign run_full[k] = current && queued == RUN_BITS'(QUEUED);
    assign runs_idle[k] = !current && queued == '0;

    // window position
    assign at_pointer[k] = head_valid[k] && current && distance == '0;
    assign ahead[k] = head_valid[k] && current && distance != '0 && distance < SEQ_BITS'(WINDOW);
    assign slot_index[k] = out_ptr[WINDOW_BITS-1:0] + distance[WINDOW_BITS-1:0];

    // triangles numbered and not yet sent
    assign sent = tri_sent && tri_vertex[TRI_VERTEX_BITS-1:TRI_SLOT_BITS] == ENGINE_BITS'(k);

    always_ff @(posedge clk) begin
      if (clear)
        held <= '0;
      else if (head_pop[k] && !sent)
        held <= held + 1'b1;
      else if (sent && !head_pop[k])
        held <= held - 1'b1;
    end

    assign merge_idle[k] = held == '0;

    // a triangle always has its run
    always_ff @(posedge clk) begin
      if (!clear)
        assert (!head_valid[k] || current || queued != '0);
    end
  end

  // buffer write, slices in turn
  always_comb begin
    grant = '0;
    for (int i = 0; i < ENGINES; i++) begin
      if (grant == '0 && ahead[ENGINE_BITS'(turn + ENGINE_BITS'(i))])
        grant[ENGINE_BITS'(turn + ENGINE_BITS'(i))] = 1'b1;
    end
  end

  always_comb begin
    write_index = '0;
    write_entry = '0;
    bypass_entry = '0;
    for (int k = 0; k < ENGINES; k++) begin
      if (grant[k]) begin
        write_index = slot_index[k];
        write_entry = {ENGINE_BITS'(k), head_slot[k], head_position[k]};
      end
      if (at_pointer[k])
        bypass_entry = {ENGINE_BITS'(k), head_slot[k], head_position[k]};
    end
  end

  assign write = grant != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= '0;
    end else begin
      for (int k = 0; k < ENGINES; k++)
        if (grant[k])
          turn <= ENGINE_BITS'(k + 1);
    end
  end

  // fetch-ahead buffer
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [BANK_BITS-1:0] bank_data;

    if ((b + 1) * BANK_BITS <= ENTRY_BITS) begin : g_full
      assign bank_data = write_entry[b*BANK_BITS +: BANK_BITS];
    end else begin : g_part
      assign bank_data = {{((b + 1) * BANK_BITS - ENTRY_BITS){1'b0}}, write_entry[ENTRY_BITS-1:b*BANK_BITS]};
    end

    vc_rf_64x64 u_bank (
      .clk        (clk),
      .read       (issue_buffer),
      .read_addr  (out_ptr[WINDOW_BITS-1:0]),
      .read_data  (read_data[b*BANK_BITS +: BANK_BITS]),
      .write      (write),
      .write_addr (write_index),
      .write_data (bank_data)
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      present <= '0;
    end else begin
      for (int e = 0; e < WINDOW; e++) begin
        if (write && write_index == WINDOW_BITS'(e))
          present[e] <= 1'b1;
        else if (space && out_ptr[WINDOW_BITS-1:0] == WINDOW_BITS'(e))
          present[e] <= 1'b0;
      end
    end
  end

  // Issue the triangle at the output pointer, two cycles ahead of the
  // output register and only with room for it there. The pointer's buffer
  // entry is cleared whenever there is room, because it is either the one
  // issued or already clear, and no write can aim at it.
  assign from_buffer = present[out_ptr[WINDOW_BITS-1:0]];
  assign from_bypass = at_pointer != '0;
  assign occupancy = 2'(tri_valid) + 2'(skid_valid) + 2'(landing);
  assign space = occupancy <= 2'(1) + 2'(tri_sent);
  assign issue = space && (from_buffer || from_bypass);
  assign issue_buffer = space && from_buffer;
  assign issue_bypass = space && from_bypass;
  assign head_pop = grant | (at_pointer & {ENGINES{space}});

  always_ff @(posedge clk) begin
    if (reset) begin
      out_ptr <= '0;
      landing <= 1'b0;
      landing_bypass <= 1'b0;
    end else begin
      if (issue)
        out_ptr <= out_ptr + 1'b1;
      landing <= issue;
      landing_bypass <= issue_bypass;
    end
  end

  vc_clock_gate u_bypass_gate (
    .clk       (clk),
    .enable    (issue_bypass),
    .scan_en   (scan_en),
    .gated_clk (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass <= bypass_entry;
  end

  // The buffer word is registered straight from the macro in the cycle
  // after the read, because the macro does not hold it.
  assign landed = landing_bypass ? bypass : read_data[ENTRY_BITS-1:0];

  // output register and one skid entry behind it
  assign out_free = !tri_valid || tri_ready;
  assign out_load = out_free && (skid_valid || landing);
  assign skid_load = landing && !(out_free && !skid_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      tri_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      tri_valid <= !out_free || skid_valid || landing;
      skid_valid <= landing ? !(out_free && !skid_valid) : (skid_valid && !out_free);
    end
  end

  vc_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= landed;
  end

  vc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load || reset),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (reset)
      out_entry <= '0;
    else
      out_entry <= skid_valid ? skid : landed;
  end

  assign tri_vertex = out_entry[ENTRY_BITS-1:TRI_POS_BITS];
  assign tri_position = out_entry[TRI_POS_BITS-1:0];

  // buffer and skid invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(write && present[write_index]));
      assert (!(from_buffer && from_bypass));
      assert (!(landing && skid_valid && !out_free));
    end
  end

endmodule
