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
  logic [COUNT_BITS-1:0]   held_count;
  logic                    ready_next;
  logic                    req_valid;
  logic [HANDLE_BITS-1:0]  req_vertex;
  logic [ENGINE_BITS-1:0]  req_engine;
  logic                    req_serve;
  logic [RSP_TAG_BITS-1:0] alloc_ptr;
  logic [RSP_TAG_BITS-1:0] load_ptr;
  logic [RSP_TAG_BITS-1:0] free_ptr;
  logic [RSP_ENTRIES-1:0]  held;
  logic [RSP_ENTRIES-1:0]  zero;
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
  logic                    out_free;
  logic [ATTR_BITS-1:0]    load_data;
  logic                    out_clk;

  // Entries are counted from acceptance until the beat is accepted. The
  // next ready is decoded from the count first, so that the late port
  // inputs only pass its last gates.
  assign accept = attr_req_valid && attr_req_ready;
  assign done = attr_rsp_valid && attr_rsp_ready;
  assign ready_next = held_count < COUNT_BITS'(RSP_ENTRIES - 1) || done
                   || (held_count == COUNT_BITS'(RSP_ENTRIES - 1) && !accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      held_count <= '0;
      attr_req_ready <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      if (accept && !done)
        held_count <= held_count + 1'b1;
      else if (done && !accept)
        held_count <= held_count - 1'b1;
      attr_req_ready <= ready_next;
      req_valid <= accept;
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

  // response buffer
  for (genvar j = 0; j < RSP_ENTRIES; j++) begin : g_entry
    logic [ENGINES-1:0]   take;
    logic [ATTR_BITS-1:0] beat;
    logic [ATTR_BITS-1:0] data;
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
        else if (done && free_ptr == RSP_TAG_BITS'(j))
          held[j] <= 1'b0;
        if (write[j] || zero_mark[j])
          ready[j] <= 1'b1;
        else if (load && load_select[j])
          ready[j] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (req_valid && alloc_ptr == RSP_TAG_BITS'(j)) begin
        engine[j] <= req_engine;
        zero[j] <= !req_serve;
      end
    end

    vc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write[j]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat;
    end

    assign load_select[j] = load_ptr == RSP_TAG_BITS'(j);
    assign selected[j] = data & {ATTR_BITS{load_select[j] && !zero[j]}};

    // one request and one beat an entry
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(req_valid && alloc_ptr == RSP_TAG_BITS'(j) && held[j]));
        assert (!((write[j] || zero_mark[j]) && (ready[j] || !held[j])));
      end
    end
  end

  // engines with no request out
  always_comb begin
    for (int k = 0; k < ENGINES; k++) begin
      idle[k] = !(req_valid && req_engine == ENGINE_BITS'(k));
      for (int j = 0; j < RSP_ENTRIES; j++)
        if (held[j] && engine[j] == ENGINE_BITS'(k))
          idle[k] = 1'b0;
    end
  end

  // credit invariant
  always_ff @(posedge clk) begin
    if (!reset)
      assert (held_count <= COUNT_BITS'(RSP_ENTRIES));
  end

  // beats leave in request order
  assign load_ready = |(ready & load_select);
  assign out_free = !attr_rsp_valid || attr_rsp_ready;
  assign load = load_ready && out_free;

  always_comb begin
    load_data = '0;
    for (int j = 0; j < RSP_ENTRIES; j++)
      load_data = load_data | selected[j];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_ptr <= '0;
      free_ptr <= '0;
      attr_rsp_valid <= 1'b0;
    end else begin
      if (load)
        load_ptr <= (load_ptr == LAST_ENTRY) ? '0 : load_ptr + 1'b1;
      if (done)
        free_ptr <= (free_ptr == LAST_ENTRY) ? '0 : free_ptr + 1'b1;
      attr_rsp_valid <= load || (attr_rsp_valid && !attr_rsp_ready);
    end
  end

  // The output register's clock runs whenever a beat waits, and a hold
  // path takes attr_rsp_ready, which arrives too late for the gate's enable.
  vc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_ready || reset),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (reset)
      attr_rsp_data <= '0;
    else if (out_free)
      attr_rsp_data <= load_data;
  end

endmodule
