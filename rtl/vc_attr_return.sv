module vc_attr_return
  import vc_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,
  input  logic                                    attr_req_valid,
  output logic                                    attr_req_ready,
  input  logic [HANDLE_BITS-1:0]                  attr_req_vertex,
  output logic                                    attr_rsp_valid,
  input  logic                                    attr_rsp_ready,
  output logic [ATTR_BITS-1:0]                    attr_rsp_data,
  input  logic [ENGINES-1:0]                      serve,
  output logic [ENGINES-1:0]                      read_valid,
  output logic [SLOT_BITS-1:0]                    read_slot,
  output logic [RSP_TAG_BITS-1:0]                 read_tag,
  input  logic [ENGINES-1:0][ENTRIES-1:0]         beat_select,
  input  logic [ENGINES-1:0][ATTR_BITS-1:0]       beat_data,
  output logic [ENGINES-1:0]                      idle,
  output logic                                    error
);

  // A zero beat waits as long as a slice read, for the spine, slice input,
  // macro read, slice output and boundary registers.
  localparam int ZERO_STAGES = 5;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam logic [RSP_TAG_BITS-1:0] LAST_ENTRY = RSP_TAG_BITS'(ENTRIES - 1);
  localparam int FIFO_ENTRIES = 2;
  localparam int GROUP_BITS = 32;
  localparam int GROUPS = ATTR_BITS / GROUP_BITS;

  logic                    accept;
  logic [COUNT_BITS-1:0]   held_count;
  logic [COUNT_BITS-1:0]   held_next;
  logic [COUNT_BITS-1:0]   taken;
  logic                    ready_next_valid;
  logic                    ready_next_idle;
  logic                    valid_n;
  logic                    attr_req_ready_next;
  logic                    req_valid;
  logic [HANDLE_BITS-1:0]  req_vertex;
  logic [ENGINE_BITS-1:0]  req_engine;
  logic                    req_serve;
  logic [RSP_TAG_BITS-1:0] alloc_ptr;
  logic [ENGINE_BITS-1:0]  vertex_engine;
  logic [ENGINES-1:0]      requested;
  logic [ENGINES-1:0]      idle_now;
  logic [ENTRIES-1:0]      held;
  logic [ENTRIES-1:0]      ready;
  logic [ENTRIES-1:0]      write;
  logic [ENTRIES-1:0]      zero_mark;
  logic [ENTRIES-1:0]      load_select;
  logic [ENTRIES-1:0]      load_pointer;
  logic [ENTRIES-1:0]      unload;
  logic [ENGINE_BITS-1:0]  engine [ENTRIES];
  logic [ENTRIES-1:0][ATTR_BITS-1:0] selected;
  logic [ZERO_STAGES-1:0]  zero_valid;
  logic [RSP_TAG_BITS-1:0] zero_tag [ZERO_STAGES];
  logic                    load;
  logic                    load_ready;
  logic [ATTR_BITS-1:0]    load_data;
  logic [ENGINE_BITS-1:0]  load_engine;
  logic                    ready_n;
  logic [FIFO_ENTRIES-1:0] fifo_valid;
  logic [FIFO_ENTRIES-1:0] fifo_valid_next;
  logic                    valid_next;
  logic                    head_next;
  logic                    valid_stay;
  logic                    valid_leave;
  logic                    head_stay;
  logic                    head_leave;
  logic [FIFO_ENTRIES-1:0] fill;
  logic [FIFO_ENTRIES-1:0] pop;
  logic                    fill_ptr;
  logic                    head;
  logic [GROUPS-1:0]       group_head;
  logic [GROUPS-1:0]       group_head_n;
  logic [GROUPS-1:0]       group_head_next;
  logic [GROUPS-1:0]       group_head_n_next;
  logic [ENGINE_BITS-1:0]  fifo_engine [FIFO_ENTRIES];
  logic [FIFO_ENTRIES-1:0][ATTR_BITS-1:0] fifo_data_n;

  // Credits count the response buffer entries from acceptance until the
  // beat moves on to the output FIFO. Both ends of the count come from
  // registers. The next ready is built twice from registers, once for a
  // cycle with attr_req_valid high and once for one without, and the late
  // attr_req_valid picks one in an instantiated AND-OR select, the only
  // gate that it passes (see the output FIFO's flags below).
  assign accept = attr_req_valid && attr_req_ready;
  assign taken = held_count + COUNT_BITS'(req_valid);
  assign held_next = taken - COUNT_BITS'(load);
  assign ready_next_valid = !reset && (load
    ? taken < COUNT_BITS'(ENTRIES) || (taken == COUNT_BITS'(ENTRIES) && !attr_req_ready)
    : taken < COUNT_BITS'(ENTRIES - 1) || (taken == COUNT_BITS'(ENTRIES - 1) && !attr_req_ready));
  assign ready_next_idle = !reset && (load
    ? taken <= COUNT_BITS'(ENTRIES)
    : taken <= COUNT_BITS'(ENTRIES - 1));
  assign valid_n = ~attr_req_valid;

  vc_ready_select u_ready_select (
    .select   (attr_req_valid),
    .select_n (valid_n),
    .leave    (ready_next_valid),
    .stay     (ready_next_idle),
    .next     (attr_req_ready_next)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      held_count <= '0;
      req_valid <= 1'b0;
    end else begin
      held_count <= held_next;
      req_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    attr_req_ready <= attr_req_ready_next;
  end

  // port register
  always_ff @(posedge clk) begin
    req_vertex <= attr_req_vertex;
  end

  // route to the slice, or answer with zeros
  assign req_engine = req_vertex[HANDLE_BITS-1:SLOT_BITS];
  assign req_serve = serve[req_engine];
  assign error = req_valid && !req_serve;

  always_ff @(posedge clk) begin
    if (reset)
      alloc_ptr <= '0;
    else if (req_valid)
      alloc_ptr <= (alloc_ptr == LAST_ENTRY) ? '0 : alloc_ptr + 1'b1;
  end

  for (genvar k = 0; k < ENGINES; k++) begin : g_spine
    always_ff @(posedge clk) begin
      if (reset)
        read_valid[k] <= 1'b0;
      else
        read_valid[k] <= req_valid && req_serve && req_engine == ENGINE_BITS'(k);
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= req_vertex[SLOT_BITS-1:0];
    read_tag <= alloc_ptr;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      zero_valid <= '0;
    end else begin
      zero_valid <= {zero_valid[ZERO_STAGES-2:0], req_valid && !req_serve};
    end
  end

  always_ff @(posedge clk) begin
    zero_tag[0] <= alloc_ptr;
    for (int i = 1; i < ZERO_STAGES; i++)
      zero_tag[i] <= zero_tag[i-1];
  end

  // response buffer
  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    logic [ENGINES-1:0]   take;
    logic [ATTR_BITS-1:0] beat;
    logic [ATTR_BITS-1:0] data_n;
    logic                 entry_clk;

    for (genvar s = 0; s < ENGINES; s++) begin : g_take
      assign take[s] = beat_select[s][j];
    end

    always_comb begin
      beat = '0;
      for (int s = 0; s < ENGINES; s++)
        beat = beat | (beat_data[s] & {ATTR_BITS{take[s]}});
    end

    assign write[j] = |take;
    assign zero_mark[j] = zero_valid[ZERO_STAGES-1] && zero_tag[ZERO_STAGES-1] == RSP_TAG_BITS'(j);

    always_ff @(posedge clk) begin
      if (reset) begin
        held[j] <= 1'b0;
        ready[j] <= 1'b0;
      end else begin
        if (req_valid && alloc_ptr == RSP_TAG_BITS'(j))
          held[j] <= 1'b1;
        else if (unload[j])
          held[j] <= 1'b0;
        if (write[j] || zero_mark[j])
          ready[j] <= 1'b1;
        else if (unload[j])
          ready[j] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (req_valid && alloc_ptr == RSP_TAG_BITS'(j))
        engine[j] <= req_engine;
    end

    // A zero beat is written like a slice's, since no select is then set
    // and the beat is all zeros. The kit's scan flops have only QN, so the
    // entry holds the inverted beat and QN feeds the select directly.
    vc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write[j] || zero_mark[j]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_n <= ~beat;
    end

    assign selected[j] = ~data_n & {ATTR_BITS{load_select[j]}};

    // one request and one beat an entry
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(req_valid && alloc_ptr == RSP_TAG_BITS'(j) && held[j]));
        assert (!((write[j] || zero_mark[j]) && (ready[j] || !held[j])));
        assert (!(write[j] && zero_mark[j]));
      end
    end
  end

  // credit invariant
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (held_count <= COUNT_BITS'(ENTRIES));
      assert (held_count == COUNT_BITS'($countones(held)));
    end
  end

  // Beats move to the output FIFO in request order. The load pointer is
  // one-hot and kept twice: load_select drives the selects of the 1,024 data
  // bits, and load_pointer the control, which would otherwise wait for the
  // slow edges of that fanout. A beat moves only into an entry that was free
  // at the start of the cycle, so attr_rsp_ready never reaches the load or
  // the FIFO's clock gates.
  assign load_ready = |(ready & load_pointer);
  assign load = load_ready && !fifo_valid[fill_ptr];
  assign unload = load_pointer & {ENTRIES{load}};

  always_comb begin
    load_data = '0;
    load_engine = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      load_data = load_data | selected[j];
      load_engine = load_engine | (engine[j] & {ENGINE_BITS{load_pointer[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_select <= ENTRIES'(1);
      load_pointer <= ENTRIES'(1);
    end else if (load) begin
      load_select <= {load_select[ENTRIES-2:0], load_select[ENTRIES-1]};
      load_pointer <= {load_pointer[ENTRIES-2:0], load_pointer[ENTRIES-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset)
      assert (load_select == load_pointer);
  end

  // Output FIFO flags and pointers. These are the only flops that
  // attr_rsp_ready reaches. The last gate before each is an instantiated
  // AND-OR select, which synthesis keeps, because it otherwise merges the
  // ready into the next-state logic and lengthens the late path. Both next
  // states are built from registers with the reset already in them, and
  // one inverter at the port gives the complement for every select.
  assign ready_n = ~attr_rsp_ready;

  for (genvar i = 0; i < FIFO_ENTRIES; i++) begin : g_flags
    logic stay;
    logic leave;

    assign fill[i] = load && fill_ptr == 1'(i);
    assign pop[i] = attr_rsp_valid && head == 1'(i);
    assign stay = !reset && (fifo_valid[i] || fill[i]);
    assign leave = !reset && ((fifo_valid[i] && !pop[i]) || fill[i]);

    vc_ready_select u_select (
      .select   (attr_rsp_ready),
      .select_n (ready_n),
      .leave    (leave),
      .stay     (stay),
      .next     (fifo_valid_next[i])
    );

    always_ff @(posedge clk) begin
      fifo_valid[i] <= fifo_valid_next[i];
    end
  end

  assign valid_stay = !reset && (fifo_valid != '0 || load);
  assign valid_leave = !reset && ((fifo_valid & ~pop) != '0 || load);
  assign head_stay = !reset && head;
  assign head_leave = !reset && (head ^ attr_rsp_valid);

  vc_ready_select u_valid_select (
    .select   (attr_rsp_ready),
    .select_n (ready_n),
    .leave    (valid_leave),
    .stay     (valid_stay),
    .next     (valid_next)
  );

  vc_ready_select u_head_select (
    .select   (attr_rsp_ready),
    .select_n (ready_n),
    .leave    (head_leave),
    .stay     (head_stay),
    .next     (head_next)
  );

  always_ff @(posedge clk) begin
    attr_rsp_valid <= valid_next;
    head <= head_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      fill_ptr <= 1'b0;
    else
      fill_ptr <= fill_ptr ^ load;
  end

  // output FIFO entries, each clocked only when it is filled
  for (genvar i = 0; i < FIFO_ENTRIES; i++) begin : g_fifo
    logic                 fifo_clk;
    logic [ATTR_BITS-1:0] data_n;

    vc_clock_gate u_fifo_gate (
      .clk       (clk),
      .enable    (fill[i]),
      .scan_en   (scan_en),
      .gated_clk (fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
      data_n <= ~load_data;
    end

    assign fifo_data_n[i] = data_n;

    always_ff @(posedge clk) begin
      if (fill[i])
        fifo_engine[i] <= load_engine;
    end
  end

  // Each group of 32 output bits has its own copy of the head pointer, in
  // both polarities and placed with the group, and selects its beat after
  // the registers. The copies keep the fanout of attr_rsp_ready to a few
  // dozen flops, and each flop drives 32 selects with no inverter between.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic stay;
    logic leave;

    assign stay = !reset && group_head[g];
    assign leave = !reset && (group_head[g] ^ attr_rsp_valid);

    vc_ready_select u_head_select (
      .select   (attr_rsp_ready),
      .select_n (ready_n),
      .leave    (leave),
      .stay     (stay),
      .next     (group_head_next[g])
    );

    vc_ready_select u_head_n_select (
      .select   (attr_rsp_ready),
      .select_n (ready_n),
      .leave    (!leave),
      .stay     (!stay),
      .next     (group_head_n_next[g])
    );

    always_ff @(posedge clk) begin
      group_head[g] <= group_head_next[g];
      group_head_n[g] <= group_head_n_next[g];
    end

    assign attr_rsp_data[g*GROUP_BITS +: GROUP_BITS] =
      ~(fifo_data_n[1][g*GROUP_BITS +: GROUP_BITS] & {GROUP_BITS{group_head[g]}}
      | fifo_data_n[0][g*GROUP_BITS +: GROUP_BITS] & {GROUP_BITS{group_head_n[g]}});
  end

  // FIFO invariants
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (attr_rsp_valid == fifo_valid[head]);
      assert (group_head == {GROUPS{head}});
      assert (!(fifo_valid[head] == 1'b0 && fifo_valid != '0));
    end
  end

  // Engines with a request out, registered from the next state, so that
  // the drain decision starts at a flop. A request is out from acceptance
  // until its beat is accepted at the port. The flags take the beat's
  // acceptance a cycle late, to keep attr_rsp_ready off them. That delays
  // no drain, because the triangle's retire comes after the beat. The
  // request of this cycle passes only the last gates.
  assign vertex_engine = attr_req_vertex[HANDLE_BITS-1:SLOT_BITS];

  for (genvar k = 0; k < ENGINES; k++) begin : g_idle
    logic [ENTRIES-1:0]      owned_next;
    logic [FIFO_ENTRIES-1:0] fifo_owned;

    for (genvar j = 0; j < ENTRIES; j++) begin : g_owned
      logic set;

      assign set = req_valid && alloc_ptr == RSP_TAG_BITS'(j);
      assign owned_next[j] = set ? req_engine == ENGINE_BITS'(k)
                                 : held[j] && !unload[j] && engine[j] == ENGINE_BITS'(k);
    end

    for (genvar i = 0; i < FIFO_ENTRIES; i++) begin : g_fifo_owned
      assign fifo_owned[i] = fill[i] ? load_engine == ENGINE_BITS'(k)
                                     : fifo_valid[i] && fifo_engine[i] == ENGINE_BITS'(k);
    end

    // As for the next ready, attr_req_valid passes only the last gate.
    logic stay;
    logic leave;
    logic next;

    assign stay = !reset && (owned_next != '0 || fifo_owned != '0);
    assign leave = !reset && (owned_next != '0 || fifo_owned != '0
                              || (attr_req_ready && vertex_engine == ENGINE_BITS'(k)));

    vc_ready_select u_requested_select (
      .select   (attr_req_valid),
      .select_n (valid_n),
      .leave    (leave),
      .stay     (stay),
      .next     (next)
    );

    always_ff @(posedge clk) begin
      requested[k] <= next;
    end
  end

  assign idle = ~requested;

  // the registered flags cover the current state
  always_comb begin
    for (int k = 0; k < ENGINES; k++) begin
      idle_now[k] = !(req_valid && req_engine == ENGINE_BITS'(k));
      for (int j = 0; j < ENTRIES; j++)
        if (held[j] && engine[j] == ENGINE_BITS'(k))
          idle_now[k] = 1'b0;
      for (int i = 0; i < FIFO_ENTRIES; i++)
        if (fifo_valid[i] && fifo_engine[i] == ENGINE_BITS'(k))
          idle_now[k] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset)
      assert ((idle & ~idle_now) == '0);
  end

endmodule
