module vc_boundary
  import vc_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     slice_rst_n,
  input  logic                     clamp,
  input  logic                     scan_en,
  input  logic                     slice_tri_valid,
  output logic                     slice_tri_ready,
  input  logic [TRI_SLOT_BITS-1:0] slice_tri_slot,
  input  logic [TRI_POS_BITS-1:0]  slice_tri_position,
  input  logic                     slice_rsp_valid,
  input  logic [RSP_TAG_BITS-1:0]  slice_rsp_tag,
  input  logic [ATTR_BITS-1:0]     slice_rsp_data,
  input  logic [SLICE_CHAINS-1:0]  slice_scan_out,
  output logic [SLICE_CHAINS-1:0]  scan_out,
  output logic                     tri_valid,
  input  logic                     tri_pop,
  output logic [TRI_SLOT_BITS-1:0] tri_slot,
  output logic [TRI_POS_BITS-1:0]  tri_position,
  output logic [ENTRIES-1:0]       rsp_select,
  output logic [ATTR_BITS-1:0]     rsp_data
);

  localparam int TRI_BITS = TRI_SLOT_BITS + TRI_POS_BITS;

  logic                    clear;
  logic                    open;
  logic                    in_tri_valid;
  logic [TRI_BITS-1:0]     in_tri;
  logic                    in_rsp_valid;
  logic [ENTRIES-1:0]      in_rsp_select;
  logic [ATTR_BITS-1:0]    in_rsp_data;
  logic                    push;
  logic                    skid_valid;
  logic [TRI_BITS-1:0]     head;
  logic [TRI_BITS-1:0]     skid;
  logic                    head_load;
  logic                    skid_load;
  logic                    head_valid_next;
  logic                    skid_valid_next;
  logic                    head_clk;
  logic                    skid_clk;
  logic                    rsp_clk;

  // cleared by a slice reset
  assign clear = reset || !slice_rst_n;

  // clamps
  assign open = !clamp;
  assign in_tri_valid = slice_tri_valid && open;
  assign in_tri = {slice_tri_slot, slice_tri_position} & {TRI_BITS{open}};
  assign in_rsp_valid = slice_rsp_valid && open;
  assign in_rsp_data = slice_rsp_data & {ATTR_BITS{open}};

  // The tag is decoded ahead of its register, so that the response buffer
  // gets its entry selects straight from flops.
  for (genvar j = 0; j < ENTRIES; j++) begin : g_select
    assign in_rsp_select[j] = in_rsp_valid && slice_rsp_tag == RSP_TAG_BITS'(j);
  end

  // Scan outputs are gated by scan_en alone. The clamp bits sit on a top
  // chain and change while it shifts, and in functional operation a low
  // scan_out leaves no timing path from a register to the pin.
  assign scan_out = slice_scan_out & {SLICE_CHAINS{scan_en}};

  // Triangle skid, head and one entry behind it. The skid takes every
  // triangle that arrives behind a head, even one that moves to the head in
  // the same cycle, to keep the late pop off its clock gate.
  assign push = in_tri_valid && slice_tri_ready;
  assign head_load = (tri_pop || !tri_valid) && (skid_valid || push);
  assign skid_load = push && tri_valid;
  assign head_valid_next = (tri_valid && !tri_pop) || skid_valid || push;
  assign skid_valid_next = tri_valid && (tri_pop ? (skid_valid && push) : (skid_valid || push));

  always_ff @(posedge clk) begin
    if (clear) begin
      tri_valid <= 1'b0;
      skid_valid <= 1'b0;
      slice_tri_ready <= 1'b0;
    end else begin
      tri_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      slice_tri_ready <= !(head_valid_next && skid_valid_next);
    end
  end

  vc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  vc_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : in_tri;
  end

  always_ff @(posedge skid_clk) begin
    skid <= in_tri;
  end

  assign tri_slot = head[TRI_BITS-1:TRI_POS_BITS];
  assign tri_position = head[TRI_POS_BITS-1:0];

  // attribute beat
  always_ff @(posedge clk) begin
    if (clear)
      rsp_select <= '0;
    else
      rsp_select <= in_rsp_select;
  end

  vc_clock_gate u_rsp_gate (
    .clk       (clk),
    .enable    (in_rsp_valid),
    .scan_en   (scan_en),
    .gated_clk (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= in_rsp_data;
  end

  // skid never overruns
  always_ff @(posedge clk) begin
    if (!clear)
      assert (!(push && tri_valid && skid_valid && !tri_pop));
  end

endmodule
