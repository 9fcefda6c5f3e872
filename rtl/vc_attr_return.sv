module vc_attr_return
  import vc_pkg::*;
(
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
  input  logic [ENGINES-1:0]                      drained,
  input  logic [ENGINES-1:0]                      slice_rst_n,
  output logic [ENGINES-1:0]                      read_valid,
  output logic [SLOT_BITS-1:0]                    read_slot,
  output logic [RSP_TAG_BITS-1:0]                 read_tag,
  input  logic [ENGINES-1:0][RSP_ENTRIES-1:0]     beat_select,
  input  logic [ENGINES-1:0][ATTR_BITS-1:0]       beat_data,
  output logic [ENGINES-1:0]                      idle,
  output logic                                    error
);

  // A zero beat waits as long as a slice read, for the spine, slice input,
  // macro read, slice output and boundary registers.
  localparam int ZERO_STAGES = 5;
  localparam int COUNT_BITS = $clog2(RSP_ENTRIES + 1);
  localparam logic [RSP_TAG_BITS-1:0] LAST_ENTRY = RSP_TAG_BITS'(RSP_ENTRIES - 1);

  logic                    accept;
  logic                    done;
  logic                    done_late;
  logic [COUNT_BITS-1:0]   counted;
  logic [COUNT_BITS-1:0]   held_count;
  logic                    ready_next;
  logic                    req_valid;
  logic [HANDLE_BITS-1:0]  req_vertex;
  logic [ENGINE_BITS-1:0]  req_engine;
  logic                    req_serve;
  logic [RSP_TAG_BITS-1:0] alloc_ptr;
  logic [RSP_TAG_BITS-1:0] free_ptr;
  logic [RSP_TAG_BITS-1:0] free_next;
  logic [RSP_TAG_BITS-1:0] free_after;
  logic [ENGINE_BITS-1:0]  vertex_engine;
  logic [ENGINES-1:0]      requested;
  logic [ENGINES-1:0]      idle_now;
  logic [RSP_ENTRIES-1:0]  held;
  logic [RSP_ENTRIES-1:0]  freeing;
  logic [RSP_ENTRIES-1:0]  ready;
  logic [RSP_ENTRIES-1:0]  write;
  logic [RSP_ENTRIES-1:0]  zero_mark;
  logic [RSP_ENTRIES-1:0]  load_select;
  logic [ENGINE_BITS-1:0]  engine [RSP_ENTRIES];
  logic [RSP_ENTRIES-1:0][ATTR_BITS-1:0] selected;
  logic [ZERO_STAGES-1:0]  zero_valid;
  logic [RSP_TAG_BITS-1:0] zero_tag [ZERO_STAGES];
  logic                    load;
  logic                    load_ready;
  logic [ATTR_BITS-1:0]    load_data;
  logic [ATTR_BITS-1:0]    hold_data;
  logic [ATTR_BITS-1:0]    out_data_n;
  logic                    out_clk;

  // Entries are counted from acceptance until the beat is accepted. The
  // count register takes both a cycle late, and the count of this cycle is
  // rebuilt from it and two flops, so that the late port inputs only pass
  // the last gates of the next ready.
  assign accept = attr_req_valid && attr_req_ready;
  assign done = attr_rsp_valid && attr_rsp_ready;
  assign held_count = counted + COUNT_BITS'(req_valid) - COUNT_BITS'(done_late);
  assign ready_next = held_count < COUNT_BITS'(RSP_ENTRIES - 1) || done
                   || (held_count == COUNT_BITS'(RSP_ENTRIES - 1) && !accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      counted <= '0;
      attr_req_ready <= 1'b0;
      req_valid <= 1'b0;
      done_late <= 1'b0;
    end else begin
      counted <= held_count;
      attr_req_ready <= ready_next;
      req_valid <= accept;
      done_late <= done;
    end
  end

  // port register
  always_ff @(posedge clk) begin
    req_vertex <= attr_req_vertex;
  end

  // route to the slice, or answer with zeros
  assign req_engine = req_vertex[HANDLE_BITS-1:SLOT_BITS];
  assign req_serve = serve[req_engine];
  assign error = req_valid && drained[req_engine];

  always_ff @(posedge clk) begin
    if (reset)
      alloc_ptr <= '0;
    else if (req_valid)
      alloc_ptr <= (alloc_ptr == LAST_ENTRY) ? '0 : alloc_ptr + 1'b1;
  end

  for (genvar k = 0; k < ENGINES; k++) begin : g_spine
    always_ff @(posedge clk) begin
      if (reset || !slice_rst_n[k])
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

  // The free pointer follows the beats a cycle late as well. An entry whose
  // beat was accepted in the cycle before is taken as free already.
  always_ff @(posedge clk) begin
    if (reset)
      free_ptr <= '0;
    else
      free_ptr <= free_after;
  end

  // response buffer
  for (genvar j = 0; j < RSP_ENTRIES; j++) begin : g_entry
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
    assign freeing[j] = done_late && free_ptr == RSP_TAG_BITS'(j);

    always_ff @(posedge clk) begin
      if (reset) begin
        held[j] <= 1'b0;
        ready[j] <= 1'b0;
      end else begin
        if (req_valid && alloc_ptr == RSP_TAG_BITS'(j))
          held[j] <= 1'b1;
        else if (freeing[j])
          held[j] <= 1'b0;
        if (write[j] || zero_mark[j])
          ready[j] <= 1'b1;
        else if (load && load_select[j])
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

  // Engines with no request out, registered from the next state, so that
  // the drain decision starts at a flop. The beat and the request of this
  // cycle pass only the last gates. Only the entry at the next free pointer
  // can be freed by this cycle's beat.
  assign free_next = (free_ptr == LAST_ENTRY) ? '0 : free_ptr + 1'b1;
  assign free_after = done_late ? free_next : free_ptr;
  assign vertex_engine = attr_req_vertex[HANDLE_BITS-1:SLOT_BITS];

  for (genvar k = 0; k < ENGINES; k++) begin : g_idle
    logic [RSP_ENTRIES-1:0] owned_next;
    logic [RSP_ENTRIES-1:0] at_free;
    logic                   others_clear;
    logic                   free_owned;

    for (genvar j = 0; j < RSP_ENTRIES; j++) begin : g_owned
      logic set;

      assign set = req_valid && alloc_ptr == RSP_TAG_BITS'(j);
      assign owned_next[j] = set ? req_engine == ENGINE_BITS'(k)
                                 : held[j] && !freeing[j] && engine[j] == ENGINE_BITS'(k);
      assign at_free[j] = free_after == RSP_TAG_BITS'(j);
    end

    assign others_clear = (owned_next & ~at_free) == '0;
    assign free_owned = (owned_next & at_free) != '0;

    always_ff @(posedge clk) begin
      if (reset)
        requested[k] <= 1'b0;
      else
        requested[k] <= !(others_clear && (!free_owned || done) && !(accept && vertex_engine == ENGINE_BITS'(k)));
    end
  end

  assign idle = ~requested;

  // the registered flags equal those of the current state
  always_comb begin
    for (int k = 0; k < ENGINES; k++) begin
      idle_now[k] = !(req_valid && req_engine == ENGINE_BITS'(k));
      for (int j = 0; j < RSP_ENTRIES; j++)
        if (held[j] && !freeing[j] && engine[j] == ENGINE_BITS'(k))
          idle_now[k] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset)
      assert (idle == idle_now);
  end

  // credit invariant
  always_ff @(posedge clk) begin
    if (!reset)
      assert (held_count <= COUNT_BITS'(RSP_ENTRIES));
  end

  // Beats leave in request order. The load pointer is one-hot, so that
  // each entry's select comes straight from a flop.
  assign load_ready = |(ready & load_select);
  assign load = load_ready && (!attr_rsp_valid || attr_rsp_ready);

  always_comb begin
    load_data = '0;
    for (int j = 0; j < RSP_ENTRIES; j++)
      load_data = load_data | selected[j];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_select <= RSP_ENTRIES'(1);
      attr_rsp_valid <= 1'b0;
    end else begin
      if (load)
        load_select <= {load_select[RSP_ENTRIES-2:0], load_select[RSP_ENTRIES-1]};
      attr_rsp_valid <= load || (attr_rsp_valid && !attr_rsp_ready);
    end
  end

  // The output register's clock runs whenever a beat waits. attr_rsp_ready
  // arrives too late for the gate's enable, so it selects between the next
  // beat and the held one in the last gate before the register. The register
  // holds the inverted beat, so that QN drives the port.
  vc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_ready || reset),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  assign hold_data = attr_rsp_valid ? attr_rsp_data : load_data;

  always_ff @(posedge out_clk) begin
    if (reset)
      out_data_n <= '1;
    else
      out_data_n <= ~(attr_rsp_ready ? load_data : hold_data);
  end

  assign attr_rsp_data = ~out_data_n;

endmodule
