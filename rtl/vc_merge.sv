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
  // 64 + 4 x 32 x 256 = 32,832 numbers ahead of the output pointer.
  localparam int WINDOW = 64;
  localparam int WINDOW_BITS = $clog2(WINDOW);
  localparam int RUNS = RUNS_IN_FLIGHT;
  localparam int SEQ_BITS = $clog2(WINDOW + ENGINES * RUNS * (2 ** GRANT_BITS) + 1);
  localparam int QUEUED = RUNS - 1;
  localparam int RUN_BITS = $clog2(RUNS);
  localparam int HELD_BITS = 7;
  localparam int ENTRY_BITS = TRI_VERTEX_BITS + TRI_POS_BITS;
  localparam int BANKS = 7;
  localparam int BANK_BITS = 64;

  logic [SEQ_BITS-1:0]                    api_next;
  logic [SEQ_BITS-1:0]                    out_ptr;
  logic [SEQ_BITS-1:WINDOW_BITS]          out_high_next;
  logic [ENGINES-1:0]                     at_pointer;
  logic [ENGINES-1:0]                     ahead;
  logic [ENGINES-1:0][WINDOW_BITS-1:0]    slot_index;
  logic [ENGINES-1:0]                     grant;
  logic [ENGINE_BITS-1:0]                 turn;
  logic                                   write;
  logic [WINDOW_BITS-1:0]                 write_index;
  logic [ENTRY_BITS-1:0]                  write_entry;
  logic [ENTRY_BITS-1:0]                  bypass_entry;
  logic                                   staged;
  logic [WINDOW_BITS-1:0]                 staged_index;
  logic [ENTRY_BITS-1:0]                  staged_entry;
  logic                                   from_staged;
  logic [WINDOW-1:0]                      present;
  logic                                   from_buffer;
  logic                                   from_bypass;
  logic [2:0]                             occupancy;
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
  logic [1:0]                             skid_count;
  logic [1:0]                             skid_entries;
  logic                                   skid_write_ptr;
  logic                                   skid_read_ptr;
  logic                                   skid_push;
  logic                                   skid_pop;
  logic [ENTRY_BITS-1:0]                  skid_first;
  logic [ENTRY_BITS-1:0]                  skid_second;
  logic [ENTRY_BITS-1:0]                  skid_head;
  logic [ENTRY_BITS-1:0]                  out_entry;
  logic                                   tri_sent;
  logic                                   sent_valid;
  logic [ENGINE_BITS-1:0]                 sent_engine;
  logic                                   bypass_clk;
  logic [1:0]                             skid_clk;
  logic                                   out_clk;

  // run numbering
  always_ff @(posedge clk) begin
    if (reset)
      api_next <= '0;
    else if (run_push)
      api_next <= api_next + SEQ_BITS'(run_count) + 1'b1;
  end

  assign tri_sent = tri_valid && tri_ready;

  // A triangle sent is counted a cycle late, to keep tri_ready off the
  // counters, and is taken as held while it waits to be counted.
  always_ff @(posedge clk) begin
    if (reset)
      sent_valid <= 1'b0;
    else
      sent_valid <= tri_sent;
  end

  always_ff @(posedge clk) begin
    sent_engine <= tri_vertex[TRI_VERTEX_BITS-1:TRI_SLOT_BITS];
  end

  // Runs of each engine and the number of its next triangle. The window is
  // tested by comparing the number with the output pointer, high and low
  // parts apart, so no subtraction lies on the issue path. The run being
  // numbered is held in number and left, so RUNS - 1 more wait in the queue.
  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    logic [SEQ_BITS-1:0]   run_start [QUEUED];
    logic [GRANT_BITS-1:0] run_length [QUEUED];
    logic [QUEUED-1:0]     write_select;
    logic [QUEUED-1:0]     read_select;
    logic [RUN_BITS-1:0]   queued;
    logic                  current;
    logic [SEQ_BITS-1:0]   number;
    logic [SEQ_BITS-1:0]   next_start;
    logic [GRANT_BITS-1:0] next_length;
    logic [GRANT_BITS-1:0] left;
    logic [HELD_BITS-1:0]  held;
    logic                  clear;
    logic                  push;
    logic                  load;
    logic                  sent;
    logic                  high_same;
    logic                  high_next;
    logic                  low_same;
    logic                  low_at_or_above;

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
        number <= next_start;
        left <= next_length;
      end else if (head_pop[k]) begin
        number <= number + 1'b1;
        left <= left - 1'b1;
      end
    end

    assign run_full[k] = current && queued == RUN_BITS'(QUEUED);
    assign runs_idle[k] = !current && queued == '0;

    // Window position. The number is never behind the pointer, so it lies
    // within 63 ahead when its high part equals the pointer's and its low
    // part is not below, or its high part is one more and its low part is.
    assign high_same = number[SEQ_BITS-1:WINDOW_BITS] == out_ptr[SEQ_BITS-1:WINDOW_BITS];
    assign high_next = number[SEQ_BITS-1:WINDOW_BITS] == out_high_next;
    assign low_same = number[WINDOW_BITS-1:0] == out_ptr[WINDOW_BITS-1:0];
    assign low_at_or_above = number[WINDOW_BITS-1:0] >= out_ptr[WINDOW_BITS-1:0];
    assign at_pointer[k] = head_valid[k] && current && high_same && low_same;
    assign ahead[k] = head_valid[k] && current && !(high_same && low_same)
                   && ((high_same && low_at_or_above) || (high_next && !low_at_or_above));
    assign slot_index[k] = number[WINDOW_BITS-1:0];

    // triangles numbered and not yet sent, less one sent in the cycle before
    assign sent = sent_valid && sent_engine == ENGINE_BITS'(k);

    always_ff @(posedge clk) begin
      if (clear)
        held <= '0;
      else if (head_pop[k] && !sent)
        held <= held + 1'b1;
      else if (sent && !head_pop[k])
        held <= held - 1'b1;
    end

    assign merge_idle[k] = held == HELD_BITS'(sent);

    // a triangle always has its run, and a count never runs below zero
    always_ff @(posedge clk) begin
      if (!clear) begin
        assert (!head_valid[k] || current || queued != '0);
        assert (!(sent && held == '0));
        assert (!(current && SEQ_BITS'(number - out_ptr) > SEQ_BITS'(WINDOW + ENGINES * RUNS * (2 ** GRANT_BITS))));
      end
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

  // The granted entry is registered before the buffer write (review finding C18), so that the window
  // compare, the grant and the entry select end at a flop and the buffer's write pins have a cycle of
  // their own. The entry counts as present from the grant on, as before: in the cycle after the grant
  // it lives only in the stage register, and if it is then the one at the output pointer it is issued
  // from there through the bypass register, and the buffer is not read.
  always_ff @(posedge clk) begin
    if (reset)
      staged <= 1'b0;
    else
      staged <= write;
  end

  always_ff @(posedge clk) begin
    staged_index <= write_index;
    staged_entry <= write_entry;
  end

  assign from_staged = staged && staged_index == out_ptr[WINDOW_BITS-1:0];

  // fetch-ahead buffer
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [BANK_BITS-1:0] bank_data;

    if ((b + 1) * BANK_BITS <= ENTRY_BITS) begin : g_full
      assign bank_data = staged_entry[b*BANK_BITS +: BANK_BITS];
    end else begin : g_part
      assign bank_data = {{((b + 1) * BANK_BITS - ENTRY_BITS){1'b0}}, staged_entry[ENTRY_BITS-1:b*BANK_BITS]};
    end

    vc_rf_64x64 u_bank (
      .clk        (clk),
      .read       (issue_buffer),
      .read_addr  (out_ptr[WINDOW_BITS-1:0]),
      .read_data  (read_data[b*BANK_BITS +: BANK_BITS]),
      .write      (staged),
      .write_addr (staged_index),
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
  // output register and only with room for it there. Room is counted from
  // registers alone, against the output register and two skid entries, so
  // that tri_ready stays off the issue decision. The pointer's buffer entry
  // is cleared whenever there is room, because it is either the one issued
  // or already clear, and no write can aim at it.
  assign from_buffer = present[out_ptr[WINDOW_BITS-1:0]];
  assign from_bypass = at_pointer != '0;
  assign skid_entries = {1'b0, skid_count[0]} + {1'b0, skid_count[1]};
  assign occupancy = 3'(tri_valid) + 3'(skid_entries) + 3'(landing);
  assign space = occupancy <= 3'(2);
  assign issue = space && (from_buffer || from_bypass);
  assign issue_buffer = space && from_buffer && !from_staged;
  assign issue_bypass = space && (from_bypass || from_staged);
  assign head_pop = grant | (at_pointer & {ENGINES{space}});

  // out_high_next is the pointer's high part plus one, kept for the window test
  always_ff @(posedge clk) begin
    if (reset) begin
      out_ptr <= '0;
      out_high_next <= (SEQ_BITS - WINDOW_BITS)'(1);
      landing <= 1'b0;
      landing_bypass <= 1'b0;
    end else begin
      if (issue)
        out_ptr <= out_ptr + 1'b1;
      if (issue && out_ptr[WINDOW_BITS-1:0] == '1)
        out_high_next <= out_high_next + 1'b1;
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
    // at most one of the engines' heads and the stage register is at the pointer
    bypass <= bypass_entry | (staged_entry & {ENTRY_BITS{from_staged}});
  end

  // The buffer word is registered straight from the macro in the cycle
  // after the read, because the macro does not hold it.
  assign landed = landing_bypass ? bypass : read_data[ENTRY_BITS-1:0];

  // Output register and two skid entries behind it. A landing triangle is
  // written to the skid entry at the write pointer in every case, so that
  // the entry clocks follow landing alone. It is counted there only when
  // the output register does not take it directly. The count is kept as two
  // flags, one or more and two, so that tri_ready passes few gates.
  assign out_free = !tri_valid || tri_ready;
  assign out_load = out_free && (skid_count[0] || landing);
  assign skid_push = landing && !(out_free && !skid_count[0]);
  assign skid_pop = out_free && skid_count[0];
  assign skid_head = skid_read_ptr ? skid_second : skid_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      tri_valid <= 1'b0;
      skid_count <= '0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
    end else begin
      tri_valid <= !out_free || skid_count[0] || landing;
      skid_count[0] <= (landing && !out_free) || (skid_count[0] && !(out_free && !landing && !skid_count[1]));
      skid_count[1] <= (skid_count[0] && landing && !out_free) || (skid_count[1] && !(out_free && !landing));
      skid_write_ptr <= skid_write_ptr ^ skid_push;
      skid_read_ptr <= skid_read_ptr ^ skid_pop;
    end
  end

  vc_clock_gate u_skid_first_gate (
    .clk       (clk),
    .enable    (landing && !skid_write_ptr),
    .scan_en   (scan_en),
    .gated_clk (skid_clk[0])
  );

  vc_clock_gate u_skid_second_gate (
    .clk       (clk),
    .enable    (landing && skid_write_ptr),
    .scan_en   (scan_en),
    .gated_clk (skid_clk[1])
  );

  always_ff @(posedge skid_clk[0]) begin
    skid_first <= landed;
  end

  always_ff @(posedge skid_clk[1]) begin
    skid_second <= landed;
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
      out_entry <= skid_count[0] ? skid_head : landed;
  end

  assign tri_vertex = out_entry[ENTRY_BITS-1:TRI_POS_BITS];
  assign tri_position = out_entry[TRI_POS_BITS-1:0];

  // buffer and skid invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(write && present[write_index]));
      assert (!(from_buffer && from_bypass));
      assert (!(from_staged && from_bypass));
      assert (!(from_staged && !from_buffer));
      assert (!(staged && write && staged_index == write_index));
      assert (!(landing && skid_count[1]));
      assert (!(skid_count[1] && !skid_count[0]));
    end
  end

endmodule
