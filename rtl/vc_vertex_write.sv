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
  input  logic [2:0][SLOT_BITS-1:0]   head_slot,

  output logic [SLOT_BITS-1:0]        write_slot,
  output logic [POSITION_BITS-1:0]    write_position,
  output logic [ATTR_BITS-1:0]        write_attr,
  output logic                        position_write,
  output logic                        attr_write,
  output logic                        attr_force
);

  localparam int FORCE_CYCLES = 4;

  logic                     accept;
  logic                     data_clk;
  logic                     position_pending;
  logic                     attr_pending;
  logic                     position_pending_next;
  logic                     attr_pending_next;
  logic                     head_waits;
  logic [2:0]               wait_cycles;

  assign accept = eng_vtx_valid & eng_vtx_ready;

  // write register
  vc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_slot <= eng_vtx_slot;
    write_position <= eng_vtx_data[POSITION_BITS-1:0];
    write_attr <= eng_vtx_data[VERTEX_BITS-1:POSITION_BITS];
  end

  // each half is written in a cycle in which its group is not read
  assign position_write = position_pending & ~position_read;
  assign attr_write = attr_pending & ~attr_read;

  // a vertex that the queue head waits on takes the attribute group after four cycles
  // the head cannot change while it waits, so the count alone decides when to take the group
  assign head_waits = head_valid & ((head_slot[0] == write_slot) | (head_slot[1] == write_slot) | (head_slot[2] == write_slot));
  assign attr_force = attr_pending & (wait_cycles == 3'(FORCE_CYCLES));

  assign position_pending_next = accept | (position_pending & ~position_write);
  assign attr_pending_next = accept | (attr_pending & ~attr_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      position_pending <= 1'b0;
      attr_pending <= 1'b0;
      wait_cycles <= '0;
      eng_vtx_ready <= 1'b0;
    end else begin
      position_pending <= position_pending_next;
      attr_pending <= attr_pending_next;
      if (accept) begin
        wait_cycles <= '0;
      end else if (attr_pending & head_waits & ~attr_write) begin
        wait_cycles <= wait_cycles + 1'b1;
      end
      eng_vtx_ready <= ~position_pending_next & ~attr_pending_next;
    end
  end

endmodule
