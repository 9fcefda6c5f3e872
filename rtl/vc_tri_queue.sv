module vc_tri_queue
  import vc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          push,
  input  logic [2:0][SLOT_BITS-1:0]     push_slot,
  output logic                          room,

  output logic                          head_valid,
  output logic [2:0][SLOT_BITS-1:0]     head_slot,
  input  logic [2:0]                    head_written,
  output logic                          position_read,

  input  logic                          position_write,
  input  logic [SLOT_BITS-1:0]          write_slot,
  input  logic [POSITION_BITS-1:0]      write_position,

  output logic                          tri_valid,
  input  logic                          tri_ready,
  output logic [TRI_SLOT_BITS-1:0]      tri_slot,
  output logic [TRI_POS_BITS-1:0]       tri_position
);

  localparam int DEPTH = 64;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int LANDING = 3;

  logic [DEPTH-1:0][TRI_SLOT_BITS-1:0]  entry_slot;
  logic [POINTER_BITS-1:0]              write_pointer;
  logic [POINTER_BITS-1:0]              read_pointer;
  logic [POINTER_BITS:0]                count;
  logic                                 head_load;
  logic                                 head_from_queue;
  logic                                 push_to_queue;

  logic                                 read_valid;
  logic [TRI_SLOT_BITS-1:0]             read_slot;
  logic [TRI_POS_BITS-1:0]              read_position;
  logic                                 depart;
  logic [LANDING-1:0]                   held_valid;
  logic [LANDING-1:0]                   valid_above;
  logic [LANDING-1:0]                   valid_below;
  logic [LANDING-1:0]                   load;
  logic [LANDING-1:1][TRI_SLOT_BITS-1:0] skid_slot;
  logic [LANDING-1:1][TRI_POS_BITS-1:0]  skid_position;
  logic                                 output_clk;
  logic                                 near_clk;
  logic                                 far_clk;

  // head register in front of the queue
  assign room = (count + (POINTER_BITS+1)'(head_valid)) < (POINTER_BITS+1)'(DEPTH);
  assign head_load = ~head_valid | position_read;
  assign head_from_queue = head_load & (count != '0);
  assign push_to_queue = push & ~(head_load & (count == '0));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_to_queue);
      read_pointer <= read_pointer + POINTER_BITS'(head_from_queue);
      count <= count + (POINTER_BITS+1)'(push_to_queue) - (POINTER_BITS+1)'(head_from_queue);
      if (head_load) begin
        head_valid <= push | (count != '0);
      end
    end
  end

  // the free entry at the pointer is written whether or not a triangle is pushed, to keep the push off the
  // enables, and a push that goes straight to the head leaves the pointer where it is
  always_ff @(posedge clk) begin
    if (room) begin
      entry_slot[write_pointer] <= push_slot;
    end
    if (head_from_queue) begin
      head_slot <= entry_slot[read_pointer];
    end else if (head_load) begin
      head_slot <= push_slot;
    end
  end

  // issue the head once written, and only when its positions have a register to land in whatever tri_ready does
  assign depart = held_valid[0] & tri_ready;
  assign position_read = head_valid & (&head_written) & ~held_valid[2] & ~(held_valid[1] & read_valid);

  // one position copy per corner
  for (genvar c = 0; c < 3; c++) begin : g_position
    vc_sram_256x128 u_position (
      .clk        (clk),
      .read       (position_read),
      .write      (position_write),
      .addr       (position_read ? head_slot[c] : write_slot),
      .write_data (write_position),
      .read_data  (read_position[POSITION_BITS*c +: POSITION_BITS])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= position_read;
    end
  end

  always_ff @(posedge clk) begin
    if (position_read) begin
      read_slot <= head_slot;
    end
  end

  // output register and two skid registers in order, each loaded from the macros in the cycle after the read
  assign valid_above = {1'b0, held_valid[LANDING-1:1]};
  assign valid_below = {held_valid[LANDING-2:0], 1'b1};
  assign load = depart ? (held_valid & (valid_above | {LANDING{read_valid}})) : ({LANDING{read_valid}} & ~held_valid & valid_below);

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= '0;
    end else if (depart) begin
      held_valid <= valid_above | (held_valid & {LANDING{read_valid}});
    end else begin
      held_valid <= held_valid | ({LANDING{read_valid}} & valid_below);
    end
  end

  assign tri_valid = held_valid[0];

  vc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load[0] | reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      tri_slot <= '0;
      tri_position <= '0;
    end else if (held_valid[1]) begin
      tri_slot <= skid_slot[1];
      tri_position <= skid_position[1];
    end else begin
      tri_slot <= read_slot;
      tri_position <= read_position;
    end
  end

  vc_clock_gate u_near_gate (
    .clk       (clk),
    .enable    (load[1]),
    .scan_en   (scan_en),
    .gated_clk (near_clk)
  );

  always_ff @(posedge near_clk) begin
    if (held_valid[2]) begin
      skid_slot[1] <= skid_slot[2];
      skid_position[1] <= skid_position[2];
    end else begin
      skid_slot[1] <= read_slot;
      skid_position[1] <= read_position;
    end
  end

  vc_clock_gate u_far_gate (
    .clk       (clk),
    .enable    (load[2]),
    .scan_en   (scan_en),
    .gated_clk (far_clk)
  );

  always_ff @(posedge far_clk) begin
    skid_slot[2] <= read_slot;
    skid_position[2] <= read_position;
  end

  // a read in flight always has a register to land in
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read_valid & held_valid[2] & ~depart));
    end
  end

endmodule
