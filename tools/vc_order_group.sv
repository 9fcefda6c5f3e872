module vc_order_group
  import vc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 tok_valid,
  output logic                                 tok_ready,
  input  logic [TOKEN_BITS-1:0]                tok_data,
  output logic [ENGINES-1:0]                   tok_drained,
  output logic                                 tok_error,
  input  logic                                 attr_error,
  input  logic                                 retire_error,
  input  logic [ENGINES-1:0]                   retired,
  input  logic [ENGINES-1:0]                   attr_idle,
  output logic [ENGINES-1:0]                   serve,
  output logic [ENGINES-1:0]                   clamp,
  output logic [ENGINES-1:0]                   slice_rst_n,
  output logic [ENGINES-1:0]                   grant_valid,
  output logic [GRANT_BITS-1:0]                grant_count,
  input  logic [ENGINES-1:0]                   head_valid,
  output logic [ENGINES-1:0]                   head_pop,
  input  logic [ENGINES-1:0][TRI_SLOT_BITS-1:0] head_slot,
  input  logic [ENGINES-1:0][TRI_POS_BITS-1:0] head_position,
  output logic                                 tri_valid,
  input  logic                                 tri_ready,
  output logic [TRI_VERTEX_BITS-1:0]           tri_vertex,
  output logic [TRI_POS_BITS-1:0]              tri_position
);

  logic [ENGINES-1:0]     enabled;
  logic [ENGINES-1:0]     busy;
  logic [ENGINES-1:0]     accept;
  logic [ENGINES-1:0]     hold;
  logic [ENGINES-1:0]     drain_done;
  logic                   enable_write;
  logic [ENGINES-1:0]     enable_data;
  logic                   error_clear;
  logic                   token_error;
  logic                   run_push;
  logic [ENGINE_BITS-1:0] run_engine;
  logic [GRANT_BITS-1:0]  run_count;
  logic [ENGINES-1:0]     run_full;
  logic [ENGINES-1:0]     runs_idle;
  logic [ENGINES-1:0]     merge_idle;

  // The top's reset tree gives these three units copies of one root flop, which are equal from the
  // first edge on, so one reset net stands for all of them.
  vc_token_queue u_token (
    .clk          (clk),
    .reset        (reset),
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

  assign drain_done = runs_idle & merge_idle & retired & attr_idle;

  vc_config u_config (
    .clk          (clk),
    .reset        (reset),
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

  vc_merge u_merge (
    .clk           (clk),
    .reset         (reset),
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

endmodule
