module vc_vertex_write
  import vc_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  input  logic                        eng_vtx_valid,
  output logic                        eng_vtx_ready,
  input  logic [SLOT_BITS-1:0]        eng_vtx_slot,
  input  logic [VERTEX_BITS-1:0]      eng_vtx_data,

  input  logic                        position_read,
  input  logic                        attr_read,
  input  logic                        head_valid,
  input  logic                        head_ready,

  output logic [SLOT_BITS-1:0]        position_slot,
  output logic [POSITION_BITS-1:0]    write_position,
  output logic                        position_write,
  output logic [SLOT_BITS-1:0]        attr_slot,
  output logic [ATTR_BITS-1:0]        write_attr,
  output logic                        attr_write,
  output logic                        attr_force
);

  localparam int FORCE_CYCLES = 4;

  logic                     accept;
  logic                     position_pending;
  logic                     attr_pending;
  logic                     position_skid_valid;
  logic                     attr_skid_valid;
  logic                     position_skid_next;
  logic                     attr_skid_next;
  logic                     position_free;
  logic                     attr_free;
  logic                     position_skid_load;
  logic                     attr_skid_load;
  logic                     position_head_clock;
  logic                     attr_head_clock;
  logic                     position_skid_clock;
  logic                     attr_skid_clock;
  logic                     position_head_clk;
  logic                     position_skid_clk;
  logic                     attr_head_clk;
  logic                     attr_skid_clk;
  logic [SLOT_BITS-1:0]     position_skid_slot;
  logic [POSITION_BITS-1:0] position_skid;
  logic [SLOT_BITS-1:0]     attr_skid_slot;
  logic [ATTR_BITS-1:0]     attr_skid;
  logic                     head_waits;
  logic [2:0]               wait_cycles;

  assign accept = eng_vtx_valid & eng_vtx_ready;

  // each half is written in a cycle in which its group is not read
  assign position_write = position_pending & ~position_read;
  assign attr_write = attr_pending & ~attr_read;

  // Once the queue head has waited four cycles on a vertex that is not written, the oldest pending attribute
  // write takes the attribute group from the reads in every further cycle of the wait, whatever vertex it
  // holds. Only such a write delays an attribute read. The position group needs no such rule, because it is
  // read only for a head whose vertices are all written.
  assign head_waits = head_valid & ~head_ready;
  assign attr_force = attr_pending & (wait_cycles == 3'(FORCE_CYCLES));

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_cycles <= '0;
    end else if (~head_waits) begin
      wait_cycles <= '0;
    end else if (wait_cycles != 3'(FORCE_CYCLES)) begin
      wait_cycles <= wait_cycles + 1'b1;
    end
  end

  // two entries for each half, a head that the macros write from and a skid entry behind it, so that a vertex
  // can be taken every cycle
  assign position_free = ~position_pending | position_write;
  assign attr_free = ~attr_pending | attr_write;
  assign position_skid_load = accept & ~position_free;
  assign attr_skid_load = accept & ~attr_free;
  // The entries' clock gates open whenever ready is high, without eng_vtx_valid, because an engine input
  // into a gate's enable would have to arrive before the gate's early clock. Data taken without a vertex
  // stays unused, since the pending and skid flags follow accept.
  assign position_head_clock = position_free & (position_skid_valid | eng_vtx_ready);
  assign attr_head_clock = attr_free & (attr_skid_valid | eng_vtx_ready);
  assign position_skid_clock = eng_vtx_ready & ~position_free;
  assign attr_skid_clock = eng_vtx_ready & ~attr_free;
  assign position_skid_next = position_skid_load | (position_skid_valid & ~position_free);
  assign attr_skid_next = attr_skid_load | (attr_skid_valid & ~attr_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      position_pending <= 1'b0;
      attr_pending <= 1'b0;
      position_skid_valid <= 1'b0;
      attr_skid_valid <= 1'b0;
    end else begin
      position_pending <= position_skid_valid | accept | ~position_free;
      attr_pending <= attr_skid_valid | accept | ~attr_free;
      position_skid_valid <= position_skid_next;
      attr_skid_valid <= attr_skid_next;
    end
  end

  vc_clock_gate u_position_head_gate (
    .clk       (clk),
    .enable    (position_head_clock),
    .scan_en   (scan_en),
    .gated_clk (position_head_clk)
  );

  always_ff @(posedge position_head_clk) begin
    if (position_skid_valid) begin
      position_slot <= position_skid_slot;
      write_position <= position_skid;
    end else begin
      position_slot <= eng_vtx_slot;
      write_position <= eng_vtx_data[POSITION_BITS-1:0];
    end
  end

  vc_clock_gate u_position_skid_gate (
    .clk       (clk),
    .enable    (position_skid_clock),
    .scan_en   (scan_en),
    .gated_clk (position_skid_clk)
  );

  always_ff @(posedge position_skid_clk) begin
    position_skid_slot <= eng_vtx_slot;
    position_skid <= eng_vtx_data[POSITION_BITS-1:0];
  end

  vc_clock_gate u_attr_head_gate (
    .clk       (clk),
    .enable    (attr_head_clock),
    .scan_en   (scan_en),
    .gated_clk (attr_head_clk)
  );

  always_ff @(posedge attr_head_clk) begin
    if (attr_skid_valid) begin
      attr_slot <= attr_skid_slot;
      write_attr <= attr_skid;
    end else begin
      attr_slot <= eng_vtx_slot;
      write_attr <= eng_vtx_data[VERTEX_BITS-1:POSITION_BITS];
    end
  end

  vc_clock_gate u_attr_skid_gate (
    .clk       (clk),
    .enable    (attr_skid_clock),
    .scan_en   (scan_en),
    .gated_clk (attr_skid_clk)
  );

  always_ff @(posedge attr_skid_clk) begin
    attr_skid_slot <= eng_vtx_slot;
    attr_skid <= eng_vtx_data[VERTEX_BITS-1:POSITION_BITS];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eng_vtx_ready <= 1'b0;
    end else begin
      eng_vtx_ready <= ~position_skid_next & ~attr_skid_next;
    end
  end

  // a vertex is taken only while both halves have room
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(accept & (position_skid_valid | attr_skid_valid)));
    end
  end

endmodule
