module vc_lookup
  import vc_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic                        result_valid,
  input  logic [2:0][INDEX_BITS-1:0]  result_index,
  input  logic [2:0]                  result_hit,
  input  logic [2:0][SLOT_BITS-1:0]   result_slot,
  input  logic [2:0][2:0]             result_bypass,
  input  logic [2:1]                  result_dup,
  input  logic                        result_dup_first,
  input  logic [2:0]                  result_miss,
  input  logic [2:0]                  result_miss_thermometer,
  output logic                        result_fire,

  output logic [2:0][INDEX_BITS-1:0]  insert_index,
  input  logic [2:0]                  evict_valid,

  input  logic [2:0][SLOT_BITS-1:0]   free_slot,
  input  logic [2:0]                  free_ready,
  output logic [2:0]                  evict,
  output logic [2:0][1:0]             hit_weight,
  output logic [2:0][SLOT_BITS-1:0]   corner_slot,
  input  logic [2:0]                  saturated,
  input  logic                        near_full,
  input  logic                        result_load,

  input  logic [2:0]                  shade_room,
  output logic                        tri_push,
  input  logic                        tri_room
);

  logic [2:0][SLOT_BITS-1:0]          new_slot;
  logic [2:0][SLOT_BITS-1:0]          own_slot;
  logic [2:0][SLOT_BITS-1:0]          last_slot;
  logic [1:0]                         count_stage;
  logic                               count_checked;

  // misses take free slots in corner order
  assign new_slot[0] = free_slot[0];
  assign new_slot[1] = result_miss[0] ? free_slot[1] : free_slot[0];
  assign new_slot[2] = (result_miss[0] & result_miss[1]) ? free_slot[2] : ((result_miss[0] | result_miss[1]) ? free_slot[1] : free_slot[0]);

  assign insert_index[0] = result_miss[0] ? result_index[0] : (result_miss[1] ? result_index[1] : result_index[2]);
  assign insert_index[1] = (result_miss[0] & result_miss[1]) ? result_index[1] : result_index[2];
  assign insert_index[2] = result_index[2];

  // slot of each corner: a hit, a miss of the previous triangle, or a new slot
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      own_slot[c] = ({SLOT_BITS{result_hit[c]}} & result_slot[c]) | ({SLOT_BITS{result_miss[c]}} & new_slot[c]);
      for (int i = 0; i < 3; i++) begin
        own_slot[c] = own_slot[c] | ({SLOT_BITS{result_bypass[c][i]}} & last_slot[i]);
      end
    end
  end

  // a repeated index takes the slot of its first corner
  assign corner_slot[0] = own_slot[0];
  assign corner_slot[1] = result_dup[1] ? own_slot[0] : own_slot[1];
  assign corner_slot[2] = result_dup[2] ? (result_dup_first ? own_slot[0] : own_slot[1]) : own_slot[2];

  // Wait for free slots, queue room and counts that stay at 255 or below. The count check reads 256-way
  // selects, which the slot table samples over the triangle's first two cycles in stage 3 and compares in the
  // third, so a triangle waits three cycles for it, but only while some count is 247 or more.
  always_ff @(posedge clk) begin
    if (reset) begin
      count_stage <= '0;
      count_checked <= 1'b0;
    end else begin
      count_stage[0] <= result_valid & ~result_load;
      count_stage[1] <= count_stage[0] & ~result_load;
      count_checked <= count_stage[1] & ~result_load & ~(|(result_hit & saturated));
    end
  end

  assign result_fire = result_valid & tri_room & (&(~result_miss_thermometer | free_ready)) & (&(~result_miss_thermometer | shade_room)) & (~near_full | count_checked);

  assign evict = result_miss_thermometer & evict_valid & {3{result_fire}};
  assign tri_push = result_fire;

  // each corner counts a reference, so a hit weighs one more for each later corner that repeats it
  assign hit_weight[0] = 2'd1 + {1'b0, result_dup[1]} + {1'b0, result_dup[2] & result_dup_first};
  assign hit_weight[1] = 2'd1 + {1'b0, result_dup[2] & ~result_dup_first};
  assign hit_weight[2] = 2'd1;

  always_ff @(posedge clk) begin
    if (result_fire) begin
      last_slot <= corner_slot;
    end
  end

endmodule
