module vc_config
  import vc_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               enable_write,
  input  logic [ENGINES-1:0] enable_data,
  input  logic               error_clear,
  input  logic               token_error,
  input  logic               attr_error,
  input  logic               retire_error,
  input  logic [ENGINES-1:0] drain_done,
  output logic [ENGINES-1:0] enabled,
  output logic [ENGINES-1:0] busy,
  output logic [ENGINES-1:0] accept,
  output logic [ENGINES-1:0] hold,
  output logic [ENGINES-1:0] serve,
  output logic [ENGINES-1:0] clamp,
  output logic [ENGINES-1:0] slice_rst_n,
  output logic [ENGINES-1:0] tok_drained,
  output logic               tok_error
);

  // engines 2 and 3 are on the switched rail
  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    vc_engine_state #(
      .SWITCHED (k >= 2)
    ) u_state (
      .clk          (clk),
      .reset        (reset),
      .write_enable (enable_write),
      .write_bit    (enable_data[k]),
      .drain_done   (drain_done[k]),
      .enabled      (enabled[k]),
      .busy         (busy[k]),
      .accept       (accept[k]),
      .hold         (hold[k]),
      .serve        (serve[k]),
      .drained      (tok_drained[k]),
      .clamp        (clamp[k]),
      .slice_rst_n  (slice_rst_n[k])
    );
  end

  // sticky error, a new error wins over a clear
  always_ff @(posedge clk) begin
    if (reset)
      tok_error <= 1'b0;
    else
      tok_error <= (tok_error && !error_clear) || token_error || attr_error || retire_error;
  end

endmodule
