module vc_slot_table
  import vc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          fire,
  input  logic [2:0]                    offer,
  input  logic [2:0][SLOT_BITS-1:0]     corner_slot,
  input  logic [2:0][SLOT_BITS-1:0]     hit_slot,
  input  logic [2:0][1:0]               hit_weight,
  output logic [2:0]                    saturated,
  output logic                          near_full,

  output logic [2:0][SLOT_BITS-1:0]     free_slot,
  output logic [2:0]                    free_ready,
  input  logic [2:0]                    evict,
  input  logic [2:0][SLOT_BITS-1:0]     evict_slot,

  input  logic                          ret_valid,
  input  logic [TRI_SLOT_BITS-1:0]      ret_slot,

  input  logic                          position_write,
  input  logic [SLOT_BITS-1:0]          position_slot,
  input  logic                          attr_write,
  input  logic [SLOT_BITS-1:0]          attr_slot,
  input  logic [2:0][SLOT_BITS-1:0]     lookup_slot,
  output logic [2:0]                    lookup_position,
  output logic [2:0]                    lookup_attr
);

  localparam int COUNT_BITS = 8;
  localparam int HIGH_BITS = COUNT_BITS - 2;
  localparam int READY_DEPTH = 4;
  localparam int GROUPS = SLOTS / 16;

  logic [SLOTS-1:0][COUNT_BITS-1:0]     count;
  logic [SLOTS-1:0]                     near;
  logic [SLOTS-1:0]                     cached;
  logic [SLOTS-1:0]                     position_valid;
  logic [SLOTS-1:0]                     attr_valid;
  logic [SLOTS-1:0]                     free_map;

  logic                                 retire_valid;
  logic [2:0][SLOT_BITS-1:0]            retire_slot;
  logic                                 update_valid;
  logic [2:0][SLOT_BITS-1:0]            update_slot;
  logic [2:0]                           taken_valid;
  logic [2:0][SLOT_BITS-1:0]            taken_slot;
  logic [2:0]                           dropped_valid;
  logic [2:0][SLOT_BITS-1:0]            dropped_slot;

  logic [SLOTS-1:0][2:0]                up;
  logic [SLOTS-1:0][2:0]                down;
  logic [SLOTS-1:0][3:0]                low_sum;
  logic [SLOTS-1:0][HIGH_BITS-1:0]      high_up;
  logic [SLOTS-1:0][HIGH_BITS-1:0]      high_down;
  logic [SLOTS-1:0][HIGH_BITS-1:0]      high_next;
  logic [SLOTS-1:0][COUNT_BITS-1:0]     count_next;
  logic [SLOTS-1:0]                     taken;
  logic [SLOTS-1:0]                     dropped;
  logic [SLOTS-1:0]                     busy;
  logic [SLOTS-1:0]                     busy_next;
  logic [SLOTS-1:0]                     cached_next;
  logic [SLOTS-1:0]                     filled;
  logic [2:0][1:0]                      pending;
  logic [2:0][4:0]                      headroom;
  logic [2:0]                           sample_near;
  logic [2:0][3:0]                      sample_low;
  logic [2:0][4:0]                      sample_headroom;
  logic [2:0][GROUPS-1:0]               group_near;
  logic [2:0][GROUPS-1:0][3:0]          group_low;
  logic [2:0][3:0]                      group_index;
  logic [2:0][4:0]                      group_headroom;

  logic [READY_DEPTH-1:0][SLOT_BITS-1:0] ready_slot;
  logic [READY_DEPTH-1:0][SLOT_BITS-1:0] ready_hold;
  logic [READY_DEPTH-1:0][SLOT_BITS-1:0] ready_take;
  logic [2:0]                           ready_count;
  logic [2:0]                           ready_filled;
  logic [1:0]                           offer_count;
  logic                                 fill;
  logic [GROUPS-1:0]                    group_any;
  logic [GROUPS-1:0]                    group_first;
  logic [15:0]                          group_map;
  logic [15:0]                          member_first;
  logic [SLOT_BITS-1:0]                 first_free;

  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    logic [15:0] below;
    for (int i = 0; i < 16; i++) begin
      below[i] = |(bits & ((16'(1) << i) - 16'(1)));
    end
    lowest_one = bits & ~below;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    encode = '0;
    for (int i = 0; i < 16; i++) begin
      encode = encode | ({4{one_hot[i]}} & 4'(i));
    end
  endfunction

  // retire register
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_slot <= ret_slot;
  end

  // Stage 3 events are registered and applied to the slots a cycle later, to keep the per-slot decode off
  // the stage 3 path. Saturation adds the references still on their way.
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      taken_valid <= '0;
      dropped_valid <= '0;
    end else begin
      update_valid <= fire;
      taken_valid <= offer & {3{fire}};
      dropped_valid <= evict;
    end
  end

  always_ff @(posedge clk) begin
    update_slot <= corner_slot;
    taken_slot <= free_slot;
    dropped_slot <= evict_slot;
  end

  // per-slot events, one reference for each corner
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      taken[s] = 1'b0;
      dropped[s] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        up[s][k] = update_valid & (update_slot[k] == SLOT_BITS'(s));
        down[s][k] = retire_valid & (retire_slot[k] == SLOT_BITS'(s));
        taken[s] = taken[s] | (taken_valid[k] & (taken_slot[k] == SLOT_BITS'(s)));
        dropped[s] = dropped[s] | (dropped_valid[k] & (dropped_slot[k] == SLOT_BITS'(s)));
      end
      filled[s] = fill & group_first[s / 16] & member_first[s % 16];
    end
  end

  // Counts move by at most three either way. The two low bits take the events, and their carry or borrow
  // selects the high bits plus or minus one, which are worked out beside the event decode.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      low_sum[s] = 4'd4 + 4'(count[s][1:0]) + 4'(up[s][0]) + 4'(up[s][1]) + 4'(up[s][2]) - 4'(down[s][0]) - 4'(down[s][1]) - 4'(down[s][2]);
      high_up[s] = count[s][COUNT_BITS-1:2] + 1'b1;
      high_down[s] = count[s][COUNT_BITS-1:2] - 1'b1;
      if (low_sum[s][3]) begin
        high_next[s] = high_up[s];
      end else if (low_sum[s][2]) begin
        high_next[s] = count[s][COUNT_BITS-1:2];
      end else begin
        high_next[s] = high_down[s];
      end
      count_next[s] = {high_next[s], low_sum[s][1:0]};
      cached_next[s] = (cached[s] & ~dropped[s]) | taken[s];
      busy[s] = cached[s] | (count[s] != '0);
      busy_next[s] = cached_next[s] | (count_next[s] != '0);
    end
  end

  // A slot's written bits are cleared as it enters the free queue, since no triangle names it there.
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      near <= '0;
      cached <= '0;
      position_valid <= '0;
      attr_valid <= '0;
      free_map <= '1;
    end else begin
      count <= count_next;
      for (int s = 0; s < SLOTS; s++) begin
        near[s] <= count[s] >= 8'd247;
      end
      cached <= cached_next;
      for (int s = 0; s < SLOTS; s++) begin
        position_valid[s] <= (position_valid[s] & ~filled[s]) | (position_write & (position_slot == SLOT_BITS'(s)));
        attr_valid[s] <= (attr_valid[s] & ~filled[s]) | (attr_write & (attr_slot == SLOT_BITS'(s)));
        free_map[s] <= (free_map[s] & ~filled[s]) | (busy[s] & ~busy_next[s]);
      end
    end
  end

  // written bits for the triangle queue, with this cycle's writes
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      lookup_position[c] = position_valid[lookup_slot[c]] | (position_write & (position_slot == lookup_slot[c]));
      lookup_attr[c] = attr_valid[lookup_slot[c]] | (attr_write & (attr_slot == lookup_slot[c]));
    end
  end

  // A count that may pass 249 in the next cycle has a flop of its own, set from 247 up, so that the check of a
  // hit needs only the low four bits of its count, its weight and the references still on their way. The
  // 256-way selects are registered, and the check is made from the samples.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      pending[c] = '0;
      for (int k = 0; k < 3; k++) begin
        pending[c] = pending[c] + 2'(update_valid & (update_slot[k] == hit_slot[c]));
      end
      headroom[c] = 5'd15 - 5'(pending[c]) - 5'(hit_weight[c]);
    end
  end

  // the selects take two cycles, first within each group of sixteen slots, then among the groups
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_near[c][g] <= near[16 * g + int'(hit_slot[c][3:0])];
        for (int b = 0; b < 4; b++) begin
          group_low[c][g][b] <= count[16 * g + int'(hit_slot[c][3:0])][b];
        end
      end
      group_index[c] <= hit_slot[c][7:4];
      group_headroom[c] <= headroom[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      sample_near[c] <= group_near[c][group_index[c]];
      sample_low[c] <= group_low[c][group_index[c]];
      sample_headroom[c] <= group_headroom[c];
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      saturated[c] = sample_near[c] & ({1'b0, sample_low[c]} > sample_headroom[c]);
    end
  end

  assign near_full = |near;

  // lowest free slot, found in two levels of sixteen
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |free_map[16*g +: 16];
    end
    group_first = lowest_one(group_any);
    group_map = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_map = group_map | ({16{group_first[g]}} & free_map[16*g +: 16]);
    end
    member_first = lowest_one(group_map);
    first_free = {encode(group_first), encode(member_first)};
  end

  // Free slots ready for stage 3. The fire comes late, so it selects between the queue as it stands and the
  // queue less the offered misses.
  assign offer_count = 2'(offer[0]) + 2'(offer[1]) + 2'(offer[2]);
  assign fill = (ready_count != 3'(READY_DEPTH)) & (|group_any);
  assign ready_filled = ready_count + 3'(fill);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_count <= '0;
    end else if (fire) begin
      ready_count <= ready_filled - 3'(offer_count);
    end else begin
      ready_count <= ready_filled;
    end
  end

  always_comb begin
    for (int i = 0; i < READY_DEPTH; i++) begin
      ready_hold[i] = (3'(i) < ready_count) ? ready_slot[i] : first_free;
      ready_take[i] = first_free;
      for (int t = 1; t < 4; t++) begin
        if (i + t < READY_DEPTH && offer_count == 2'(t) && 3'(i + t) < ready_count) begin
          ready_take[i] = ready_slot[i + t];
        end
      end
      if (offer_count == 2'd0) begin
        ready_take[i] = ready_hold[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      ready_slot <= ready_take;
    end else begin
      ready_slot <= ready_hold;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_free
    assign free_slot[k] = ready_slot[k];
    assign free_ready[k] = ready_count > 3'(k);
  end

endmodule
