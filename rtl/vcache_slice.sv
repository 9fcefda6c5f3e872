module vcache_slice
  import vc_pkg::*;
#(
  parameter int CAM_ENTRIES = 72
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        eng_idx_valid,
  output logic                        eng_idx_ready,
  input  logic [3*INDEX_BITS-1:0]     eng_idx_data,
  output logic                        eng_req_valid,
  input  logic                        eng_req_ready,
  output logic [INDEX_BITS-1:0]       eng_req_index,
  output logic [SLOT_BITS-1:0]        eng_req_slot,
  input  logic                        eng_vtx_valid,
  output logic                        eng_vtx_ready,
  input  logic [SLOT_BITS-1:0]        eng_vtx_slot,
  input  logic [VERTEX_BITS-1:0]      eng_vtx_data,

  input  logic                        grant_valid,
  input  logic [GRANT_BITS-1:0]       grant_count,

  output logic                        tri_valid,
  input  logic                        tri_ready,
  output logic [TRI_SLOT_BITS-1:0]    tri_slot,
  output logic [TRI_POS_BITS-1:0]     tri_position,

  input  logic                        attr_req_valid,
  input  logic [SLOT_BITS-1:0]        attr_req_slot,
  input  logic [RSP_TAG_BITS-1:0]     attr_req_tag,
  output logic                        attr_rsp_valid,
  output logic [RSP_TAG_BITS-1:0]     attr_rsp_tag,
  output logic [ATTR_BITS-1:0]        attr_rsp_data,

  input  logic                        ret_valid,
  input  logic [TRI_SLOT_BITS-1:0]    ret_slot,

  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0]     scan_out
);

  localparam int LOOKUP_GROUP = 8;
  localparam int LOOKUP_COPIES = (CAM_ENTRIES + LOOKUP_GROUP - 1) / LOOKUP_GROUP;

  logic                               reset_n;
  logic                               reset;

  logic                               lookup_valid;
  logic [LOOKUP_COPIES-1:0][2:0][INDEX_BITS-1:0] lookup_index;
  logic                               lookup_advance;

  logic                               result_valid;
  logic [2:0][INDEX_BITS-1:0]         result_index;
  logic [2:0]                         result_hit;
  logic [2:0][SLOT_BITS-1:0]          result_slot;
  logic [2:0][2:0]                    result_bypass;
  logic [2:1]                         result_dup;
  logic                               result_dup_first;
  logic [2:0]                         result_miss;
  logic [2:0]                         result_miss_thermometer;
  logic                               result_fire;
  logic [2:0][INDEX_BITS-1:0]         insert_index;
  logic [2:0]                         evict_valid;
  logic [2:0][SLOT_BITS-1:0]          evict_slot;

  logic [2:0][SLOT_BITS-1:0]          free_slot;
  logic [2:0]                         free_ready;
  logic [2:0]                         evict;
  logic [2:0][1:0]                    hit_weight;
  logic [2:0][SLOT_BITS-1:0]          corner_slot;
  logic [2:0]                         saturated;
  logic                               near_full;

  logic [2:0]                         shade_room;
  logic                               tri_push;
  logic                               tri_room;

  logic                               head_valid;
  logic [2:0][SLOT_BITS-1:0]          lookup_slot;
  logic [2:0]                         lookup_position;
  logic [2:0]                         lookup_attr;
  logic                               head_ready;
  logic                               position_read;
  logic                               attr_read;
  logic [SLOT_BITS-1:0]               position_slot;
  logic [SLOT_BITS-1:0]               attr_slot;
  logic [POSITION_BITS-1:0]           write_position;
  logic [ATTR_BITS-1:0]               write_attr;
  logic                               position_write;
  logic                               attr_write;
  logic                               attr_force;

  // reset from the top, registered once
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign reset = ~reset_n;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  vc_index_in #(
    .COPIES (LOOKUP_COPIES)
  ) u_index_in (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .eng_idx_valid  (eng_idx_valid),
    .eng_idx_ready  (eng_idx_ready),
    .eng_idx_data   (eng_idx_data),
    .grant_valid    (grant_valid),
    .grant_count    (grant_count),
    .lookup_valid   (lookup_valid),
    .lookup_index   (lookup_index),
    .lookup_advance (lookup_advance)
  );

  vc_tag_cam #(
    .ENTRIES (CAM_ENTRIES),
    .COPIES  (LOOKUP_COPIES)
  ) u_tag_cam (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .lookup_valid     (lookup_valid),
    .lookup_index     (lookup_index),
    .lookup_advance   (lookup_advance),
    .result_valid     (result_valid),
    .result_index     (result_index),
    .result_hit       (result_hit),
    .result_slot      (result_slot),
    .result_bypass    (result_bypass),
    .result_dup       (result_dup),
    .result_dup_first (result_dup_first),
    .result_miss      (result_miss),
    .result_miss_thermometer    (result_miss_thermometer),
    .result_fire      (result_fire),
    .insert_index     (insert_index),
    .insert_slot      (free_slot),
    .evict_valid      (evict_valid),
    .evict_slot       (evict_slot)
  );

  vc_lookup u_lookup (
    .clk              (clk),
    .reset            (reset),
    .result_valid     (result_valid),
    .result_index     (result_index),
    .result_hit       (result_hit),
    .result_slot      (result_slot),
    .result_bypass    (result_bypass),
    .result_dup       (result_dup),
    .result_dup_first (result_dup_first),
    .result_miss      (result_miss),
    .result_miss_thermometer    (result_miss_thermometer),
    .result_fire      (result_fire),
    .insert_index     (insert_index),
    .evict_valid      (evict_valid),
    .free_slot        (free_slot),
    .free_ready       (free_ready),
    .evict            (evict),
    .hit_weight       (hit_weight),
    .corner_slot      (corner_slot),
    .saturated        (saturated),
    .near_full        (near_full),
    .result_load      (lookup_advance),
    .shade_room       (shade_room),
    .tri_push         (tri_push),
    .tri_room         (tri_room)
  );

  vc_slot_table u_slot_table (
    .clk          (clk),
    .reset        (reset),
    .fire         (result_fire),
    .offer        (result_miss_thermometer),
    .corner_slot  (corner_slot),
    .hit_slot     (result_slot),
    .hit_weight   (hit_weight),
    .saturated    (saturated),
    .near_full    (near_full),
    .free_slot    (free_slot),
    .free_ready   (free_ready),
    .evict        (evict),
    .evict_slot   (evict_slot),
    .ret_valid    (ret_valid),
    .ret_slot     (ret_slot),
    .position_write (position_write),
    .position_slot (position_slot),
    .attr_write   (attr_write),
    .attr_slot    (attr_slot),
    .lookup_slot     (lookup_slot),
    .lookup_position (lookup_position),
    .lookup_attr     (lookup_attr)
  );

  vc_shade_queue u_shade_queue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .fire          (result_fire),
    .offer         (result_miss_thermometer),
    .push_index    (insert_index),
    .push_slot     (free_slot),
    .room          (shade_room),
    .eng_req_valid (eng_req_valid),
    .eng_req_ready (eng_req_ready),
    .eng_req_index (eng_req_index),
    .eng_req_slot  (eng_req_slot)
  );

  vc_vertex_write u_vertex_write (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .eng_vtx_valid  (eng_vtx_valid),
    .eng_vtx_ready  (eng_vtx_ready),
    .eng_vtx_slot   (eng_vtx_slot),
    .eng_vtx_data   (eng_vtx_data),
    .position_read  (position_read),
    .attr_read      (attr_read),
    .head_valid     (head_valid),
    .head_ready     (head_ready),
    .position_slot  (position_slot),
    .write_position (write_position),
    .position_write (position_write),
    .attr_slot      (attr_slot),
    .write_attr     (write_attr),
    .attr_write     (attr_write),
    .attr_force     (attr_force)
  );

  vc_tri_queue u_tri_queue (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .push           (tri_push),
    .push_slot      (corner_slot),
    .room           (tri_room),
    .head_valid     (head_valid),
    .head_ready     (head_ready),
    .lookup_slot    (lookup_slot),
    .lookup_position (lookup_position),
    .lookup_attr    (lookup_attr),
    .position_read  (position_read),
    .position_write (position_write),
    .position_slot  (position_slot),
    .write_position (write_position),
    .attr_write     (attr_write),
    .attr_slot      (attr_slot),
    .tri_valid      (tri_valid),
    .tri_ready      (tri_ready),
    .tri_slot       (tri_slot),
    .tri_position   (tri_position)
  );

  vc_read_path u_read_path (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .attr_req_valid (attr_req_valid),
    .attr_req_slot  (attr_req_slot),
    .attr_req_tag   (attr_req_tag),
    .attr_rsp_valid (attr_rsp_valid),
    .attr_rsp_tag   (attr_rsp_tag),
    .attr_rsp_data  (attr_rsp_data),
    .attr_force     (attr_force),
    .attr_read      (attr_read),
    .attr_write     (attr_write),
    .attr_slot      (attr_slot),
    .write_attr     (write_attr)
  );

endmodule
