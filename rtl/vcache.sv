module vcache
  import vc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       eng0_idx_valid,
  output logic                       eng0_idx_ready,
  input  logic [3*INDEX_BITS-1:0]    eng0_idx_data,
  output logic                       eng0_req_valid,
  input  logic                       eng0_req_ready,
  output logic [INDEX_BITS-1:0]      eng0_req_index,
  output logic [SLOT_BITS-1:0]       eng0_req_slot,
  input  logic                       eng0_vtx_valid,
  output logic                       eng0_vtx_ready,
  input  logic [SLOT_BITS-1:0]       eng0_vtx_slot,
  input  logic [VERTEX_BITS-1:0]     eng0_vtx_data,
  input  logic                       eng1_idx_valid,
  output logic                       eng1_idx_ready,
  input  logic [3*INDEX_BITS-1:0]    eng1_idx_data,
  output logic                       eng1_req_valid,
  input  logic                       eng1_req_ready,
  output logic [INDEX_BITS-1:0]      eng1_req_index,
  output logic [SLOT_BITS-1:0]       eng1_req_slot,
  input  logic                       eng1_vtx_valid,
  output logic                       eng1_vtx_ready,
  input  logic [SLOT_BITS-1:0]       eng1_vtx_slot,
  input  logic [VERTEX_BITS-1:0]     eng1_vtx_data,
  input  logic                       eng2_idx_valid,
  output logic                       eng2_idx_ready,
  input  logic [3*INDEX_BITS-1:0]    eng2_idx_data,
  output logic                       eng2_req_valid,
  input  logic                       eng2_req_ready,
  output logic [INDEX_BITS-1:0]      eng2_req_index,
  output logic [SLOT_BITS-1:0]       eng2_req_slot,
  input  logic                       eng2_vtx_valid,
  output logic                       eng2_vtx_ready,
  input  logic [SLOT_BITS-1:0]       eng2_vtx_slot,
  input  logic [VERTEX_BITS-1:0]     eng2_vtx_data,
  input  logic                       eng3_idx_valid,
  output logic                       eng3_idx_ready,
  input  logic [3*INDEX_BITS-1:0]    eng3_idx_data,
  output logic                       eng3_req_valid,
  input  logic                       eng3_req_ready,
  output logic [INDEX_BITS-1:0]      eng3_req_index,
  output logic [SLOT_BITS-1:0]       eng3_req_slot,
  input  logic                       eng3_vtx_valid,
  output logic                       eng3_vtx_ready,
  input  logic [SLOT_BITS-1:0]       eng3_vtx_slot,
  input  logic [VERTEX_BITS-1:0]     eng3_vtx_data,
  output logic                       tri_valid,
  input  logic                       tri_ready,
  output logic [TRI_VERTEX_BITS-1:0] tri_vertex,
  output logic [TRI_POS_BITS-1:0]    tri_position,
  input  logic                       ret_valid,
  output logic                       ret_ready,
  input  logic [TRI_VERTEX_BITS-1:0] ret_vertex,
  input  logic                       attr_req_valid,
  output logic                       attr_req_ready,
  input  logic [HANDLE_BITS-1:0]     attr_req_vertex,
  output logic                       attr_rsp_valid,
  input  logic                       attr_rsp_ready,
  output logic [ATTR_BITS-1:0]       attr_rsp_data,
  input  logic                       tok_valid,
  output logic                       tok_ready,
  input  logic [TOKEN_BITS-1:0]      tok_data,
  output logic [ENGINES-1:0]         tok_drained,
  output logic                       tok_error,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0]      scan_out
);

  localparam int TOP_SCAN = ENGINES * SLICE_CHAINS;
  localparam int BUFFER_ENTRIES = 8;

  // reset branches
  localparam int RESET_TOKEN = 0;
  localparam int RESET_MERGE = 1;
  localparam int RESET_ATTR = 2;
  localparam int RESET_RETIRE = 3;
  localparam int RESET_CONFIG = 4;
  localparam int RESET_BOUNDARY = 5;
  localparam int RESET_BRANCHES = RESET_BOUNDARY + ENGINES;

  logic [RESET_BRANCHES-1:0]                 reset;
  logic [ENGINES-1:0]                        enabled;
  logic [ENGINES-1:0]                        busy;
  logic [ENGINES-1:0]                        accept;
  logic [ENGINES-1:0]                        hold;
  logic [ENGINES-1:0]                        serve;
  logic [ENGINES-1:0]                        clamp;
  logic [ENGINES-1:0]                        slice_rst_n;
  logic [ENGINES-1:0]                        drain_done;
  logic                                      enable_write;
  logic [ENGINES-1:0]                        enable_data;
  logic                                      error_clear;
  logic                                      token_error;
  logic                                      attr_error;
  logic                                      retire_error;
  logic                                      run_push;
  logic [ENGINE_BITS-1:0]                    run_engine;
  logic [GRANT_BITS-1:0]                     run_count;
  logic [ENGINES-1:0]                        run_full;
  logic [ENGINES-1:0]                        runs_idle;
  logic [ENGINES-1:0]                        merge_idle;
  logic [ENGINES-1:0]                        retired;
  logic [ENGINES-1:0]                        attr_idle;
  logic [ENGINES-1:0]                        grant_valid;
  logic [GRANT_BITS-1:0]                     grant_count;
  logic [ENGINES-1:0]                        read_valid;
  logic [SLOT_BITS-1:0]                      read_slot;
  logic [RSP_TAG_BITS-1:0]                   read_tag;
  logic [ENGINES-1:0]                        slice_ret_valid;
  logic [TRI_SLOT_BITS-1:0]                  slice_ret_slot;
  logic [ENGINES-1:0]                        slice_tri_valid;
  logic [ENGINES-1:0]                        slice_tri_ready;
  logic [ENGINES-1:0][TRI_SLOT_BITS-1:0]     slice_tri_slot;
  logic [ENGINES-1:0][TRI_POS_BITS-1:0]      slice_tri_position;
  logic [ENGINES-1:0]                        slice_rsp_valid;
  logic [ENGINES-1:0][RSP_TAG_BITS-1:0]      slice_rsp_tag;
  logic [ENGINES-1:0][ATTR_BITS-1:0]         slice_rsp_data;
  logic [ENGINES-1:0][SLICE_CHAINS-1:0]      slice_scan_out;
  logic [ENGINES-1:0]                        head_valid;
  logic [ENGINES-1:0]                        head_pop;
  logic [ENGINES-1:0][TRI_SLOT_BITS-1:0]     head_slot;
  logic [ENGINES-1:0][TRI_POS_BITS-1:0]      head_position;
  logic [ENGINES-1:0][BUFFER_ENTRIES-1:0]    beat_select;
  logic [ENGINES-1:0][ATTR_BITS-1:0]         beat_data;

  vc_reset_sync #(
    .BRANCHES (RESET_BRANCHES)
  ) u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  // token queue and decoder
  vc_token_queue u_token (
    .clk          (clk),
    .reset        (reset[RESET_TOKEN]),
    .tok_valid    (tok_valid),
    .tok_ready    (tok_ready),
    .tok_data     (tok_data),
    .enabled      (enabled),
    .busy         (busy),
    .accept       (accept),
    .hold         (hold),
    .run_full     (run_full),
    .slice_rst_n  (slice_rst_n),
    .run_push     (run_push),
    .run_engine   (run_engine),
    .run_count    (run_count),
    .grant_valid  (grant_valid),
    .grant_count  (grant_count),
    .enable_write (enable_write),
    .enable_data  (enable_data),
    .error_clear  (error_clear),
    .error        (token_error)
  );

  // engine states, drain and power sequencing
  assign drain_done = runs_idle & merge_idle & retired & attr_idle;

  vc_config u_config (
    .clk          (clk),
    .reset        (reset[RESET_CONFIG]),
    .enable_write (enable_write),
    .enable_data  (enable_data),
    .error_clear  (error_clear),
    .token_error  (token_error),
    .attr_error   (attr_error),
    .retire_error (retire_error),
    .drain_done   (drain_done),
    .enabled      (enabled),
    .busy         (busy),
    .accept       (accept),
    .hold         (hold),
    .serve        (serve),
    .clamp        (clamp),
    .slice_rst_n  (slice_rst_n),
    .tok_drained  (tok_drained),
    .tok_error    (tok_error)
  );

  // merge into API order
  vc_merge u_merge (
    .clk           (clk),
    .reset         (reset[RESET_MERGE]),
    .scan_en       (scan_en),
    .slice_rst_n   (slice_rst_n),
    .run_push      (run_push),
    .run_engine    (run_engine),
    .run_count     (run_count),
    .run_full      (run_full),
    .runs_idle     (runs_idle),
    .merge_idle    (merge_idle),
    .head_valid    (head_valid),
    .head_pop      (head_pop),
    .head_slot     (head_slot),
    .head_position (head_position),
    .tri_valid     (tri_valid),
    .tri_ready     (tri_ready),
    .tri_vertex    (tri_vertex),
    .tri_position  (tri_position)
  );

  // attribute requests and beats
  vc_attr_return #(
    .ENTRIES (BUFFER_ENTRIES)
  ) u_attr (
    .clk             (clk),
    .reset           (reset[RESET_ATTR]),
    .scan_en         (scan_en),
    .attr_req_valid  (attr_req_valid),
    .attr_req_ready  (attr_req_ready),
    .attr_req_vertex (attr_req_vertex),
    .attr_rsp_valid  (attr_rsp_valid),
    .attr_rsp_ready  (attr_rsp_ready),
    .attr_rsp_data   (attr_rsp_data),
    .serve           (serve),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_tag        (read_tag),
    .beat_select     (beat_select),
    .beat_data       (beat_data),
    .idle            (attr_idle),
    .error           (attr_error)
  );

  // retires
  vc_retire u_retire (
    .clk             (clk),
    .reset           (reset[RESET_RETIRE]),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_vertex      (ret_vertex),
    .tri_sent        (tri_valid && tri_ready),
    .tri_engine      (tri_vertex[TRI_VERTEX_BITS-1:TRI_SLOT_BITS]),
    .serve           (serve),
    .slice_rst_n     (slice_rst_n),
    .slice_ret_valid (slice_ret_valid),
    .slice_ret_slot  (slice_ret_slot),
    .retired         (retired),
    .error           (retire_error)
  );

  // slice boundary registers and clamps
  for (genvar k = 0; k < ENGINES; k++) begin : g_boundary
    vc_boundary #(
      .ENTRIES (BUFFER_ENTRIES)
    ) u_boundary (
      .clk                (clk),
      .reset              (reset[RESET_BOUNDARY+k]),
      .slice_rst_n        (slice_rst_n[k]),
      .clamp              (clamp[k]),
      .scan_en            (scan_en),
      .slice_tri_valid    (slice_tri_valid[k]),
      .slice_tri_ready    (slice_tri_ready[k]),
      .slice_tri_slot     (slice_tri_slot[k]),
      .slice_tri_position (slice_tri_position[k]),
      .slice_rsp_valid    (slice_rsp_valid[k]),
      .slice_rsp_tag      (slice_rsp_tag[k]),
      .slice_rsp_data     (slice_rsp_data[k]),
      .slice_scan_out     (slice_scan_out[k]),
      .scan_out           (scan_out[k*SLICE_CHAINS +: SLICE_CHAINS]),
      .tri_valid          (head_valid[k]),
      .tri_pop            (head_pop[k]),
      .tri_slot           (head_slot[k]),
      .tri_position       (head_position[k]),
      .rsp_select         (beat_select[k]),
      .rsp_data           (beat_data[k])
    );
  end

  // the top's own chains are stitched in the layout
  assign scan_out[SCAN_PORTS-1:TOP_SCAN] = '0;

  vcache_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .eng_idx_valid  (eng0_idx_valid),
    .eng_idx_ready  (eng0_idx_ready),
    .eng_idx_data   (eng0_idx_data),
    .eng_req_valid  (eng0_req_valid),
    .eng_req_ready  (eng0_req_ready),
    .eng_req_index  (eng0_req_index),
    .eng_req_slot   (eng0_req_slot),
    .eng_vtx_valid  (eng0_vtx_valid),
    .eng_vtx_ready  (eng0_vtx_ready),
    .eng_vtx_slot   (eng0_vtx_slot),
    .eng_vtx_data   (eng0_vtx_data),
    .grant_valid    (grant_valid[0]),
    .grant_count    (grant_count),
    .tri_valid      (slice_tri_valid[0]),
    .tri_ready      (slice_tri_ready[0]),
    .tri_slot       (slice_tri_slot[0]),
    .tri_position   (slice_tri_position[0]),
    .attr_req_valid (read_valid[0]),
    .attr_req_slot  (read_slot),
    .attr_req_tag   (read_tag),
    .attr_rsp_valid (slice_rsp_valid[0]),
    .attr_rsp_tag   (slice_rsp_tag[0]),
    .attr_rsp_data  (slice_rsp_data[0]),
    .ret_valid      (slice_ret_valid[0]),
    .ret_slot       (slice_ret_slot),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:0]),
    .scan_out       (slice_scan_out[0])
  );

  vcache_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .eng_idx_valid  (eng1_idx_valid),
    .eng_idx_ready  (eng1_idx_ready),
    .eng_idx_data   (eng1_idx_data),
    .eng_req_valid  (eng1_req_valid),
    .eng_req_ready  (eng1_req_ready),
    .eng_req_index  (eng1_req_index),
    .eng_req_slot   (eng1_req_slot),
    .eng_vtx_valid  (eng1_vtx_valid),
    .eng_vtx_ready  (eng1_vtx_ready),
    .eng_vtx_slot   (eng1_vtx_slot),
    .eng_vtx_data   (eng1_vtx_data),
    .grant_valid    (grant_valid[1]),
    .grant_count    (grant_count),
    .tri_valid      (slice_tri_valid[1]),
    .tri_ready      (slice_tri_ready[1]),
    .tri_slot       (slice_tri_slot[1]),
    .tri_position   (slice_tri_position[1]),
    .attr_req_valid (read_valid[1]),
    .attr_req_slot  (read_slot),
    .attr_req_tag   (read_tag),
    .attr_rsp_valid (slice_rsp_valid[1]),
    .attr_rsp_tag   (slice_rsp_tag[1]),
    .attr_rsp_data  (slice_rsp_data[1]),
    .ret_valid      (slice_ret_valid[1]),
    .ret_slot       (slice_ret_slot),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:16]),
    .scan_out       (slice_scan_out[1])
  );

  vcache_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .eng_idx_valid  (eng2_idx_valid),
    .eng_idx_ready  (eng2_idx_ready),
    .eng_idx_data   (eng2_idx_data),
    .eng_req_valid  (eng2_req_valid),
    .eng_req_ready  (eng2_req_ready),
    .eng_req_index  (eng2_req_index),
    .eng_req_slot   (eng2_req_slot),
    .eng_vtx_valid  (eng2_vtx_valid),
    .eng_vtx_ready  (eng2_vtx_ready),
    .eng_vtx_slot   (eng2_vtx_slot),
    .eng_vtx_data   (eng2_vtx_data),
    .grant_valid    (grant_valid[2]),
    .grant_count    (grant_count),
    .tri_valid      (slice_tri_valid[2]),
    .tri_ready      (slice_tri_ready[2]),
    .tri_slot       (slice_tri_slot[2]),
    .tri_position   (slice_tri_position[2]),
    .attr_req_valid (read_valid[2]),
    .attr_req_slot  (read_slot),
    .attr_req_tag   (read_tag),
    .attr_rsp_valid (slice_rsp_valid[2]),
    .attr_rsp_tag   (slice_rsp_tag[2]),
    .attr_rsp_data  (slice_rsp_data[2]),
    .ret_valid      (slice_ret_valid[2]),
    .ret_slot       (slice_ret_slot),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:32]),
    .scan_out       (slice_scan_out[2])
  );

  vcache_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .eng_idx_valid  (eng3_idx_valid),
    .eng_idx_ready  (eng3_idx_ready),
    .eng_idx_data   (eng3_idx_data),
    .eng_req_valid  (eng3_req_valid),
    .eng_req_ready  (eng3_req_ready),
    .eng_req_index  (eng3_req_index),
    .eng_req_slot   (eng3_req_slot),
    .eng_vtx_valid  (eng3_vtx_valid),
    .eng_vtx_ready  (eng3_vtx_ready),
    .eng_vtx_slot   (eng3_vtx_slot),
    .eng_vtx_data   (eng3_vtx_data),
    .grant_valid    (grant_valid[3]),
    .grant_count    (grant_count),
    .tri_valid      (slice_tri_valid[3]),
    .tri_ready      (slice_tri_ready[3]),
    .tri_slot       (slice_tri_slot[3]),
    .tri_position   (slice_tri_position[3]),
    .attr_req_valid (read_valid[3]),
    .attr_req_slot  (read_slot),
    .attr_req_tag   (read_tag),
    .attr_rsp_valid (slice_rsp_valid[3]),
    .attr_rsp_tag   (slice_rsp_tag[3]),
    .attr_rsp_data  (slice_rsp_data[3]),
    .ret_valid      (slice_ret_valid[3]),
    .ret_slot       (slice_ret_slot),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:48]),
    .scan_out       (slice_scan_out[3])
  );

endmodule
