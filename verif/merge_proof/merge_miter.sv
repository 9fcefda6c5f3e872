module merge_miter
  import vc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic [ENGINES-1:0]                    slice_rst_n,
  input  logic                                  run_push,
  input  logic [ENGINE_BITS-1:0]                run_engine,
  input  logic [GRANT_BITS-1:0]                 run_count,
  input  logic [ENGINES-1:0]                    head_valid,
  input  logic [ENGINES-1:0][TRI_SLOT_BITS-1:0] head_slot,
  input  logic [ENGINES-1:0][TRI_POS_BITS-1:0]  head_position,
  input  logic                                  tri_ready
);

  logic [ENGINES-1:0]                    old_run_full;
  logic [ENGINES-1:0]                    old_runs_idle;
  logic [ENGINES-1:0]                    old_merge_idle;
  logic [ENGINES-1:0]                    old_head_pop;
  logic                                  old_tri_valid;
  logic [TRI_VERTEX_BITS-1:0]            old_tri_vertex;
  logic [TRI_POS_BITS-1:0]               old_tri_position;
`ifndef NUMBERING_ONLY
  logic [ENGINES-1:0]                    new_run_full;
  logic [ENGINES-1:0]                    new_runs_idle;
  logic [ENGINES-1:0]                    new_merge_idle;
  logic [ENGINES-1:0]                    new_head_pop;
  logic                                  new_tri_valid;
  logic [TRI_VERTEX_BITS-1:0]            new_tri_vertex;
  logic [TRI_POS_BITS-1:0]               new_tri_position;
`endif

  vc_merge_old u_old (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .slice_rst_n   (slice_rst_n),
    .run_push      (run_push),
    .run_engine    (run_engine),
    .run_count     (run_count),
    .run_full      (old_run_full),
    .runs_idle     (old_runs_idle),
    .merge_idle    (old_merge_idle),
    .head_valid    (head_valid),
    .head_pop      (old_head_pop),
    .head_slot     (head_slot),
    .head_position (head_position),
    .tri_valid     (old_tri_valid),
    .tri_ready     (tri_ready),
    .tri_vertex    (old_tri_vertex),
    .tri_position  (old_tri_position)
  );

`ifndef NUMBERING_ONLY
  vc_merge u_new (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .slice_rst_n   (slice_rst_n),
    .run_push      (run_push),
    .run_engine    (run_engine),
    .run_count     (run_count),
    .run_full      (new_run_full),
    .runs_idle     (new_runs_idle),
    .merge_idle    (new_merge_idle),
    .head_valid    (head_valid),
    .head_pop      (new_head_pop),
    .head_slot     (head_slot),
    .head_position (head_position),
    .tri_valid     (new_tri_valid),
    .tri_ready     (tri_ready),
    .tri_vertex    (new_tri_vertex),
    .tri_position  (new_tri_position)
  );
`endif

  // first reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (reset)
      started <= 1'b1;
  end

  // input protocol
  always_comb begin
    // Interface, Ports of vcache: scan_en is low in the functional modes
    assume (!scan_en);

    // Interface, Resets: the cache starts from the chip reset, which may come again at any time
    if (!started)
      assume (reset);

    if (!reset) begin
      // Interface, Tokens: the decoder waits while the engine of the next ordering token has eight runs in flight
      assume (!(run_push && old_run_full[run_engine]));

      // Interface, Engine states: ordering tokens are decoded only for an enabled engine, whose slice is out of reset
      assume (!(run_push && !slice_rst_n[run_engine]));

      for (int k = 0; k < ENGINES; k++) begin
        // Specification, Operation: a slice takes a triangle only against its grant, so none reaches the merge without a number
        assume (!(head_valid[k] && old_runs_idle[k]));

        // Interface, Engine states and Resets: a slice reset comes only after draining, when no run of the engine is left
        assume (slice_rst_n[k] || old_runs_idle[k]);
      end
    end
  end

  // Helper invariants. The old merge's registers are tied to the new one's,
  // and its run numbers are held to a partition of the numbers from the
  // output pointer up to the next run: each is left in exactly one engine's
  // runs or waits in the fetch-ahead buffer. Numbers are taken as distances
  // from the output pointer. NUMBERING_ONLY builds the old merge alone for
  // the numbering, EQUIVALENCE_ONLY leaves the numbering out, with the old
  // merge's own assertions assumed, and OUTPUTS_ONLY keeps only the outputs.
  localparam int SEQ_BITS = 14;
  localparam int WINDOW_BITS = 6;
  localparam int WINDOW = 64;
  localparam int QUEUED = 7;
  localparam int RUNS = QUEUED + 1;
  localparam int ENTRY_BITS = TRI_VERTEX_BITS + TRI_POS_BITS;
  localparam int WORD_BITS = 7 * 64;

  logic [SEQ_BITS-1:0]                      pointer;
  logic [SEQ_BITS:0]                        api_distance;
  logic [ENGINES-1:0][2:0]                  read_index;
  logic [ENGINES-1:0][RUNS-1:0]             run_live;
  logic [ENGINES-1:0][RUNS-1:0][SEQ_BITS:0] run_first;
  logic [ENGINES-1:0][RUNS-1:0][SEQ_BITS:0] run_last;
  logic [ENGINES-1:0][RUNS-1:0][7:0]        run_left;
  logic [SEQ_BITS+1:0]                      remaining;
  logic [SEQ_BITS+1:0]                      buffered;

  // ring positions of the run queues, which hold seven entries
  function automatic logic [2:0] ring_step(logic [2:0] from, logic [2:0] steps);
    logic [3:0] sum;
    sum = 4'(from) + 4'(steps);
    return sum >= 4'(QUEUED) ? 3'(sum - 4'(QUEUED)) : 3'(sum);
  endfunction

  assign pointer = u_old.out_ptr;
  assign api_distance = {1'b0, SEQ_BITS'(u_old.api_next - pointer)};

  // remaining runs of each engine in order, the current run first
  for (genvar k = 0; k < ENGINES; k++) begin : g_runs
    always_comb begin
      read_index[k] = '0;
      for (int r = 0; r < QUEUED; r++)
        if (u_old.g_engine[k].read_select[r])
          read_index[k] = 3'(r);
    end

    assign run_live[k][0] = u_old.g_engine[k].current;
    assign run_first[k][0] = {1'b0, SEQ_BITS'(u_old.g_engine[k].number - pointer)};
    assign run_left[k][0] = u_old.g_engine[k].left;
    assign run_last[k][0] = run_first[k][0] + (SEQ_BITS+1)'(run_left[k][0]);

    for (genvar i = 1; i < RUNS; i++) begin : g_queued
      logic [2:0] entry;

      assign entry = ring_step(read_index[k], 3'(i - 1));
      assign run_live[k][i] = 3'(i - 1) < u_old.g_engine[k].queued;
      assign run_first[k][i] = {1'b0, SEQ_BITS'(u_old.g_engine[k].run_start[entry] - pointer)};
      assign run_left[k][i] = u_old.g_engine[k].run_length[entry];
      assign run_last[k][i] = run_first[k][i] + (SEQ_BITS+1)'(run_left[k][i]);
    end
  end

  always_comb begin
    remaining = '0;
    buffered = '0;
    for (int k = 0; k < ENGINES; k++)
      for (int i = 0; i < RUNS; i++)
        if (run_live[k][i])
          remaining = remaining + (SEQ_BITS+2)'(run_left[k][i]) + 1'b1;
    for (int e = 0; e < WINDOW; e++)
      buffered = buffered + (SEQ_BITS+2)'(u_old.present[e]);
  end

`ifndef OUTPUTS_ONLY
  // run queues and skid of the old merge
  always_comb begin
    if (started) begin
      assert (u_old.skid_write_ptr == (u_old.skid_read_ptr ^ (u_old.skid_count[0] && !u_old.skid_count[1])));
      assert (!(u_old.skid_count[1] && !u_old.skid_count[0]));
      assert (!(u_old.landing && u_old.skid_count[1]));
    end
  end

  for (genvar k = 0; k < ENGINES; k++) begin : g_ring
    always_comb begin
      if (started) begin
        assert (u_old.g_engine[k].read_select != '0 && (u_old.g_engine[k].read_select & (u_old.g_engine[k].read_select - 1'b1)) == '0);
        assert (u_old.g_engine[k].write_select != '0 && (u_old.g_engine[k].write_select & (u_old.g_engine[k].write_select - 1'b1)) == '0);
        assert (u_old.g_engine[k].write_select[ring_step(read_index[k], u_old.g_engine[k].queued)]);
      end
    end
  end
`ifndef EQUIVALENCE_ONLY
  // numbering of the old merge
  always_comb begin
    if (started) begin
      assert (u_old.out_high_next == u_old.out_ptr[SEQ_BITS-1:WINDOW_BITS] + 1'b1);
      assert ({1'b0, api_distance} == remaining + buffered);
      for (int k = 0; k < ENGINES; k++) begin
        for (int i = 0; i < RUNS; i++) begin
          if (run_live[k][i])
            assert (run_last[k][i] < api_distance);
          if (i > 0 && run_live[k][i])
            assert (!run_live[k][i-1] || run_last[k][i-1] < run_first[k][i]);
          if (i > 1 && run_live[k][i])
            assert (run_live[k][i-1]);
          for (int j = k + 1; j < ENGINES; j++)
            for (int m = 0; m < RUNS; m++)
              if (run_live[k][i] && run_live[j][m])
                assert (run_last[k][i] < run_first[j][m] || run_last[j][m] < run_first[k][i]);
          for (int e = 0; e < WINDOW; e++)
            if (run_live[k][i] && u_old.present[e])
              assert (!(run_first[k][i] <= (SEQ_BITS+1)'(6'(e - pointer[5:0]))
                        && (SEQ_BITS+1)'(6'(e - pointer[5:0])) <= run_last[k][i]));
        end
      end
      for (int e = 0; e < WINDOW; e++)
        if (u_old.present[e])
          assert ((SEQ_BITS+1)'(6'(e - pointer[5:0])) < api_distance);
    end
  end

`endif

`endif

`ifndef NUMBERING_ONLY
  // outputs
  always_comb begin
    if (started) begin
      assert (old_run_full == new_run_full);
      assert (old_runs_idle == new_runs_idle);
      assert (old_merge_idle == new_merge_idle);
      assert (old_head_pop == new_head_pop);
      assert (old_tri_valid == new_tri_valid);
      assert (old_tri_vertex == new_tri_vertex);
      assert (old_tri_position == new_tri_position);
    end
  end

`ifndef OUTPUTS_ONLY
  // old and new registers
  logic [WINDOW-1:0][WORD_BITS-1:0] old_word;
  logic [WINDOW-1:0][WORD_BITS-1:0] new_word;
  logic [ENTRY_BITS-1:0]            old_landed;
  logic [ENTRY_BITS-1:0]            new_landed;
  logic [ENTRY_BITS-1:0]            old_skid_head;
  logic [ENTRY_BITS-1:0]            new_skid_head;

  for (genvar e = 0; e < WINDOW; e++) begin : g_word
    for (genvar b = 0; b < 7; b++) begin : g_bank
      assign old_word[e][b*64 +: 64] = u_old.g_bank[b].u_bank.u_macro.mem[e];
      assign new_word[e][b*64 +: 64] = u_new.g_bank[b].u_bank.u_macro.mem[e];
    end
  end

  assign old_landed = u_old.landing_bypass ? u_old.bypass : u_old.read_data[ENTRY_BITS-1:0];
  assign new_landed = u_new.landing_bypass ? u_new.bypass : u_new.read_data[ENTRY_BITS-1:0];
  assign old_skid_head = u_old.skid_read_ptr ? u_old.skid_second : u_old.skid_first;
  assign new_skid_head = u_new.skid_read_ptr ? u_new.skid_second : u_new.skid_first;

  always_comb begin
    if (started) begin
      assert (u_old.api_next == u_new.api_next);
      assert (u_old.sent_valid == u_new.sent_valid);
      assert (!u_old.sent_valid || u_old.sent_engine == u_new.sent_engine);
      assert (u_old.turn == u_new.turn);
      assert (u_old.present == u_new.present);
      assert (u_old.out_ptr == u_new.out_ptr);
      assert (u_old.out_high_next == u_new.out_high_next);
      assert (u_old.landing == u_new.landing);
      assert (u_old.tri_valid == u_new.tri_valid);
      assert (u_old.skid_count == u_new.skid_count);
      assert (u_old.skid_write_ptr == u_new.skid_write_ptr);
      assert (u_old.skid_read_ptr == u_new.skid_read_ptr);
      assert (u_old.out_entry == u_new.out_entry);
      assert (!u_old.landing || old_landed == new_landed);
      assert (!u_old.skid_count[0] || old_skid_head == new_skid_head);
      assert (!u_old.skid_count[1] || (u_old.skid_first == u_new.skid_first && u_old.skid_second == u_new.skid_second));
      assert (!u_new.staged || u_old.present[u_new.staged_index]);
      assert (!u_new.staged || old_word[u_new.staged_index] == WORD_BITS'(u_new.staged_entry));
      for (int e = 0; e < WINDOW; e++)
        if (u_old.present[e] && !(u_new.staged && u_new.staged_index == 6'(e)))
          assert (old_word[e] == new_word[e]);
    end
  end

  for (genvar k = 0; k < ENGINES; k++) begin : g_engine_equal
    always_comb begin
      if (started) begin
        assert (u_old.g_engine[k].write_select == u_new.g_engine[k].write_select);
        assert (u_old.g_engine[k].read_select == u_new.g_engine[k].read_select);
        assert (u_old.g_engine[k].queued == u_new.g_engine[k].queued);
        assert (u_old.g_engine[k].current == u_new.g_engine[k].current);
        assert (u_old.g_engine[k].held == u_new.g_engine[k].held);
        if (u_old.g_engine[k].current) begin
          assert (u_old.g_engine[k].number == u_new.g_engine[k].number);
          assert (u_old.g_engine[k].left == u_new.g_engine[k].left);
        end
        for (int r = 0; r < QUEUED; r++)
          if (ring_step(3'(r), 3'(QUEUED) - read_index[k]) < u_old.g_engine[k].queued) begin
            assert (u_old.g_engine[k].run_start[r] == u_new.g_engine[k].run_start[r]);
            assert (u_old.g_engine[k].run_length[r] == u_new.g_engine[k].run_length[r]);
          end
      end
    end
  end
`endif
`endif

endmodule
