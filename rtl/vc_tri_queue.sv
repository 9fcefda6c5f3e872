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
  output logic                          head_ready,
  output logic [2:0][SLOT_BITS-1:0]     lookup_slot,
  input  logic [2:0]                    lookup_position,
  input  logic [2:0]                    lookup_attr,
  output logic                          position_read,

  input  logic                          position_write,
  input  logic [SLOT_BITS-1:0]          position_slot,
  input  logic [POSITION_BITS-1:0]      write_position,
  input  logic                          attr_write,
  input  logic [SLOT_BITS-1:0]          attr_slot,

  output logic                          tri_valid,
  input  logic                          tri_ready,
  output logic [TRI_SLOT_BITS-1:0]      tri_slot,
  output logic [TRI_POS_BITS-1:0]       tri_position
);

  localparam int DEPTH = 64;
  localparam int QUEUE = DEPTH - 2;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int LANDING = 3;

  logic [QUEUE-1:0][TRI_SLOT_BITS-1:0]  entry_slot;
  logic [QUEUE-1:0]                     write_pointer;
  logic [QUEUE-1:0]                     read_pointer;
  logic [QUEUE-1:0]                     write_turned;
  logic [COUNT_BITS-1:0]                count;
  logic [COUNT_BITS-1:0]                count_stay;
  logic [COUNT_BITS-1:0]                count_grow;
  logic [TRI_SLOT_BITS-1:0]             queue_slot;
  logic                                 queue_empty;
  logic                                 front_valid;
  logic [2:0][SLOT_BITS-1:0]            front_slot;
  logic                                 front_free;
  logic                                 front_from_queue;
  logic [2:0][SLOT_BITS-1:0]            head_slot;
  logic                                 head_load;
  logic                                 bypass;
  logic                                 pointer_clk;
  logic                                 head_known;
  logic                                 front_known;
  logic                                 lookup_head;
  logic [2:0]                           head_position_done;
  logic [2:0]                           head_attr_done;
  logic [2:0]                           front_position_done;
  logic [2:0]                           front_attr_done;
  logic [2:0]                           head_position_now;
  logic [2:0]                           head_attr_now;
  logic [2:0]                           front_position_now;
  logic [2:0]                           front_attr_now;

  logic                                 read_valid;
  logic [TRI_SLOT_BITS-1:0]             read_slot;
  logic [TRI_POS_BITS-1:0]              read_position;
  logic                                 depart;
  logic [LANDING-1:0]                   held_valid;
  logic [LANDING-1:0]                   valid_above;
  logic [LANDING-1:0]                   valid_below;
  logic [1:0]                           write_entry;
  logic [1:0]                           read_entry;
  logic [LANDING-1:0][TRI_SLOT_BITS-1:0] landing_slot;
  logic [LANDING-1:0][TRI_POS_BITS-1:0]  landing_position;
  logic [LANDING-1:0]                   landing_clk;

  // A queue with one-hot pointers, then a front register and the head register. The front register lets the
  // slot table look up next cycle's head from a flop, whichever way the head moves.
  assign room = (count + COUNT_BITS'(front_valid) + COUNT_BITS'(head_valid)) < COUNT_BITS'(DEPTH);
  assign queue_empty = count == '0;
  assign head_load = ~head_valid | position_read;
  assign front_free = ~front_valid | head_load;
  assign front_from_queue = front_free & ~queue_empty;

  // a push that finds the front free and the queue empty goes to the front or the head, not the queue
  assign bypass = ~front_valid | (head_load & queue_empty);

  // the push comes late from stage 3, so it only selects between counts worked out without it
  assign count_stay = count - COUNT_BITS'(front_from_queue);
  assign count_grow = bypass ? count_stay : count_stay + 1'b1;
  assign write_turned = bypass ? write_pointer : {write_pointer[QUEUE-2:0], write_pointer[QUEUE-1]};

  vc_clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (push | reset),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (reset) begin
      write_pointer <= QUEUE'(1);
    end else begin
      write_pointer <= write_turned;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= QUEUE'(1);
      count <= '0;
      front_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        count <= count_grow;
      end else begin
        count <= count_stay;
      end
      if (front_from_queue) begin
        read_pointer <= {read_pointer[QUEUE-2:0], read_pointer[QUEUE-1]};
      end
      if (front_free) begin
        front_valid <= ~queue_empty | (push & queue_empty & (head_load == front_valid));
      end
      if (head_load) begin
        head_valid <= front_valid | push;
      end
    end
  end

  // The free entry at the pointer is written whether or not a triangle is pushed, to keep the push off the
  // enables, and a push that bypasses the queue leaves the pointer where it is.
  for (genvar j = 0; j < QUEUE; j++) begin : g_entry
    logic                     entry_clk;
    logic [TRI_SLOT_BITS-1:0] slot;

    vc_clock_gate u_gate (
      .clk       (clk),
      .enable    (room & write_pointer[j]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot <= push_slot;
    end

    assign entry_slot[j] = slot;
  end

  always_comb begin
    queue_slot = '0;
    for (int j = 0; j < QUEUE; j++) begin
      queue_slot = queue_slot | ({TRI_SLOT_BITS{read_pointer[j]}} & entry_slot[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (front_free) begin
      front_slot <= queue_empty ? push_slot : queue_slot;
    end
    if (head_load) begin
      head_slot <= front_valid ? front_slot : push_slot;
    end
  end

  // Written bits of the head and the front. A register that takes a new triangle looks its slots up in the
  // slot table in the next cycle, the head first, and from then on watches the writes. The front moves to the
  // head with its bits, so a queue that is not empty issues a triangle every cycle.
  assign lookup_head = head_valid & ~head_known;
  assign lookup_slot = lookup_head ? head_slot : front_slot;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      head_position_now[c] = head_position_done[c] | (position_write & (position_slot == head_slot[c]));
      head_attr_now[c] = head_attr_done[c] | (attr_write & (attr_slot == head_slot[c]));
      front_position_now[c] = front_position_done[c] | (position_write & (position_slot == front_slot[c]));
      front_attr_now[c] = front_attr_done[c] | (attr_write & (attr_slot == front_slot[c]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_known <= 1'b0;
      front_known <= 1'b0;
    end else begin
      if (head_load) begin
        head_known <= front_valid;
      end else if (lookup_head) begin
        head_known <= 1'b1;
      end
      if (front_free) begin
        front_known <= 1'b0;
      end else if (~lookup_head) begin
        front_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load & front_known) begin
      head_position_done <= front_position_now;
      head_attr_done <= front_attr_now;
    end else if (head_load | lookup_head) begin
      head_position_done <= lookup_position;
      head_attr_done <= lookup_attr;
    end else begin
      head_position_done <= head_position_now;
      head_attr_done <= head_attr_now;
    end
    if (front_known) begin
      front_position_done <= front_position_now;
      front_attr_done <= front_attr_now;
    end else begin
      front_position_done <= lookup_position;
      front_attr_done <= lookup_attr;
    end
  end

  assign head_ready = head_known & (&head_position_done) & (&head_attr_done);

  // issue the head once written, and only when its positions have a register to land in whatever tri_ready does
  assign depart = held_valid[0] & tri_ready;
  assign position_read = head_valid & head_ready & ~held_valid[2] & ~(held_valid[1] & read_valid);

  // one position copy per corner
  for (genvar c = 0; c < 3; c++) begin : g_position
    vc_sram_256x128 u_position (
      .clk        (clk),
      .read       (position_read),
      .write      (position_write),
      .addr       (position_read ? head_slot[c] : position_slot),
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

  // Three landing registers in a ring. A read lands in the entry after the last one written, and the
  // triangle output is the oldest entry through a select. tri_ready moves only the count and the read
  // entry, so the landing registers' clock gates never wait for it.
  assign valid_above = {1'b0, held_valid[LANDING-1:1]};
  assign valid_below = {held_valid[LANDING-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= '0;
    end else if (depart) begin
      held_valid <= valid_above | (held_valid & {LANDING{read_valid}});
    end else begin
      held_valid <= held_valid | ({LANDING{read_valid}} & valid_below);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_entry <= '0;
    end else if (read_valid) begin
      write_entry <= (write_entry == 2'(LANDING - 1)) ? '0 : write_entry + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_entry <= '0;
    end else if (depart) begin
      read_entry <= (read_entry == 2'(LANDING - 1)) ? '0 : read_entry + 1'b1;
    end
  end

  for (genvar k = 0; k < LANDING; k++) begin : g_landing
    vc_clock_gate u_gate (
      .clk       (clk),
      .enable    ((read_valid & (write_entry == 2'(k))) | reset),
      .scan_en   (scan_en),
      .gated_clk (landing_clk[k])
    );

    always_ff @(posedge landing_clk[k]) begin
      if (reset) begin
        landing_slot[k] <= '0;
        landing_position[k] <= '0;
      end else begin
        landing_slot[k] <= read_slot;
        landing_position[k] <= read_position;
      end
    end
  end

  assign tri_valid = held_valid[0];

  // The read entry counts 0, 1, 2 and wraps, so its value 3 is never reached; the select still gives that
  // value an output (all zeros) so that no index leaves the head unknown (review finding F4).
  always_comb begin
    tri_slot = '0;
    tri_position = '0;
    for (int k = 0; k < LANDING; k++) begin
      if (read_entry == 2'(k)) begin
        tri_slot = landing_slot[k];
        tri_position = landing_position[k];
      end
    end
  end

  // a read in flight always has a register to land in
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read_valid & held_valid[2] & ~depart));
    end
  end

endmodule
