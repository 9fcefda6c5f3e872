module vc_slot_table
  import vc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          count_valid,
  input  logic [2:0][SLOT_BITS-1:0]     corner_slot,
  input  logic [2:0][SLOT_BITS-1:0]     hit_slot,
  input  logic [2:0][1:0]               hit_weight,
  output logic [2:0]                    saturated,

  input  logic [2:0]                    allocate,
  output logic [2:0][SLOT_BITS-1:0]     free_slot,
  output logic [2:0]                    free_ready,
  input  logic [2:0]                    evict,
  input  logic [2:0][SLOT_BITS-1:0]     evict_slot,

  input  logic                          ret_valid,
  input  logic [TRI_SLOT_BITS-1:0]      ret_slot,

  input  logic                          position_write,
  input  logic                          attr_write,
  input  logic [SLOT_BITS-1:0]          write_slot,
  input  logic [2:0][SLOT_BITS-1:0]     head_slot,
  output logic [2:0]                    head_written
);

  localparam int COUNT_BITS = 8;
  localparam logic [COUNT_BITS-1:0] NEAR_FULL = 8'd253;
  localparam int READY_DEPTH = 4;
  localparam int GROUPS = SLOTS / 16;

  logic [SLOTS-1:0][COUNT_BITS-1:0]     count;
  logic [SLOTS-1:0]                     cached;
  logic [SLOTS-1:0]                     position_valid;
  logic [SLOTS-1:0]                     attr_valid;
  logic [SLOTS-1:0]                     free_map;

  logic                                 retire_valid;
  logic [2:0][SLOT_BITS-1:0]            retire_slot;

  logic [SLOTS-1:0][1:0]                up;
  logic [SLOTS-1:0][1:0]                down;
  logic [SLOTS-1:0][COUNT_BITS-1:0]     retired;
  logic [SLOTS-1:0]                     taken;
  logic [SLOTS-1:0]                     dropped;
  logic [SLOTS-1:0]                     busy;
  logic [SLOTS-1:0]                     busy_next;
  logic [SLOTS-1:0]                     idle_next;
  logic [SLOTS-1:0]                     near_next;
  logic [SLOTS-1:0]                     near;
  logic [SLOTS-1:0]                     written;
  logic [SLOTS-1:0][COUNT_BITS-1:0]     count_next;
  logic [SLOTS-1:0]                     cached_next;

  logic [READY_DEPTH-1:0][SLOT_BITS-1:0] ready_slot;
  logic [READY_DEPTH-1:0][SLOT_BITS-1:0] ready_shift;
  logic [2:0]                           ready_count;
  logic [1:0]                           take_count;
  logic                                 fill;
  logic [GROUPS-1:0]                    group_any;
  logic [GROUPS-1:0]                    group_first;
  logic [15:0]                          group_map;
  logic [15:0]                          member_first;
  logic [SLOT_BITS-1:0]                 first_free;
  logic [SLOTS-1:0]                     filled;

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

  // per-slot events of this cycle, one reference for each corner
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      up[s] = '0;
      down[s] = '0;
      taken[s] = 1'b0;
      dropped[s] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        up[s] = up[s] + 2'(count_valid & (corner_slot[k] == SLOT_BITS'(s)));
        down[s] = down[s] + 2'(retire_valid & (retire_slot[k] == SLOT_BITS'(s)));
        taken[s] = taken[s] | (allocate[k] & (free_slot[k] == SLOT_BITS'(s)));
        dropped[s] = dropped[s] | (evict[k] & (evict_slot[k] == SLOT_BITS'(s)));
      end
      filled[s] = fill & group_first[s / 16] & member_first[s % 16];
    end
  end

  // counts and cache bits, freed when both are clear after this cycle's updates
  // retires are taken off first, and the late references of stage 3 are added at the end
  // a count of 253 or more has a flop of its own to keep the count off the path into stage 3
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      retired[s] = count[s] - COUNT_BITS'(down[s]);
      count_next[s] = retired[s] + COUNT_BITS'(up[s]);
      idle_next[s] = (retired[s] == '0) & (up[s] == '0);
      near_next[s] = (retired[s] >= NEAR_FULL) | ((up[s] != '0) & (retired[s] >= NEAR_FULL - 8'd1)) | ((up[s] >= 2'd2) & (retired[s] >= NEAR_FULL - 8'd2)) | ((up[s] == 2'd3) & (retired[s] >= NEAR_FULL - 8'd3));
      cached_next[s] = (cached[s] & ~dropped[s]) | taken[s];
      busy[s] = cached[s] | (count[s] != '0);
      busy_next[s] = cached_next[s] | ~idle_next[s];
    end
  end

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
      near <= near_next;
      cached <= cached_next;
      for (int s = 0; s < SLOTS; s++) begin
        position_valid[s] <= (position_valid[s] & ~taken[s]) | (position_write & (write_slot == SLOT_BITS'(s)));
        attr_valid[s] <= (attr_valid[s] & ~taken[s]) | (attr_write & (write_slot == SLOT_BITS'(s)));
        free_map[s] <= (free_map[s] & ~filled[s]) | (busy[s] & ~busy_next[s]);
      end
    end
  end

  // lookups for stage 3 and the triangle queue head
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      written[s] = position_valid[s] & attr_valid[s];
    end
    for (int c = 0; c < 3; c++) begin
      saturated[c] = near[hit_slot[c]] & ((3'(count[hit_slot[c]][1:0]) + 3'(hit_weight[c])) >= 3'd4);
      head_written[c] = written[head_slot[c]];
    end
  end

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

  // free slots ready for stage 3
  assign take_count = 2'(allocate[0]) + 2'(allocate[1]) + 2'(allocate[2]);
  assign fill = (ready_count != 3'(READY_DEPTH)) & (|group_any);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_count <= '0;
    end else begin
      ready_count <= ready_count - 3'(take_count) + 3'(fill);
    end
  end

  always_comb begin
    for (int i = 0; i < READY_DEPTH; i++) begin
      ready_shift[i] = first_free;
      for (int t = 0; t < 4; t++) begin
        if (i + t < READY_DEPTH && take_count == 2'(t) && 3'(i + t) < ready_count) begin
          ready_shift[i] = ready_slot[i + t];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ready_slot <= ready_shift;
  end

  for (genvar k = 0; k < 3; k++) begin : g_free
    assign free_slot[k] = ready_slot[k];
    assign free_ready[k] = ready_count > 3'(k);
  end

endmodule
