module vc_retire
  import vc_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       ret_valid,
  output logic                       ret_ready,
  input  logic [TRI_VERTEX_BITS-1:0] ret_vertex,
  input  logic                       tri_sent,
  input  logic [ENGINE_BITS-1:0]     tri_engine,
  input  logic [ENGINES-1:0]         serve,
  input  logic [ENGINES-1:0]         slice_rst_n,
  output logic [ENGINES-1:0]         slice_ret_valid,
  output logic [TRI_SLOT_BITS-1:0]   slice_ret_slot,
  output logic [ENGINES-1:0]         retired,
  output logic                       error
);

  // An engine has at most 21,760 triangles out, because each counts three
  // of the 255 references that each of 256 slots can hold.
  localparam int OUT_BITS = 15;

  logic                       valid;
  logic [TRI_VERTEX_BITS-1:0] vertex;
  logic [ENGINE_BITS-1:0]     engine;
  logic                       take;
  logic [OUT_BITS-1:0]        out_count [ENGINES];
  logic [ENGINES-1:0]         outstanding;
  logic                       sent_valid;
  logic [ENGINE_BITS-1:0]     sent_engine;

  // port register
  always_ff @(posedge clk) begin
    if (reset) begin
      ret_ready <= 1'b0;
      valid <= 1'b0;
    end else begin
      ret_ready <= 1'b1;
      valid <= ret_valid && ret_ready;
    end
  end

  always_ff @(posedge clk) begin
    vertex <= ret_vertex;
  end

  // A triangle sent is counted a cycle late, to keep tri_ready off the
  // counters, and is taken as out while it waits to be counted.
  always_ff @(posedge clk) begin
    if (reset)
      sent_valid <= 1'b0;
    else
      sent_valid <= tri_sent;
  end

  always_ff @(posedge clk) begin
    sent_engine <= tri_engine;
  end

  // retire check
  assign engine = vertex[TRI_VERTEX_BITS-1:TRI_SLOT_BITS];
  assign take = valid && serve[engine] && outstanding[engine];
  assign error = valid && !take;

  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    logic sent;
    logic taken;

    assign sent = sent_valid && sent_engine == ENGINE_BITS'(k);
    assign taken = take && engine == ENGINE_BITS'(k);
    assign outstanding[k] = out_count[k] != '0 || sent;
    assign retired[k] = !outstanding[k];

    always_ff @(posedge clk) begin
      if (reset)
        out_count[k] <= '0;
      else if (sent && !taken)
        out_count[k] <= out_count[k] + 1'b1;
      else if (taken && !sent)
        out_count[k] <= out_count[k] - 1'b1;
    end

    always_ff @(posedge clk) begin
      if (reset || !slice_rst_n[k])
        slice_ret_valid[k] <= 1'b0;
      else
        slice_ret_valid[k] <= taken;
    end
  end

  always_ff @(posedge clk) begin
    slice_ret_slot <= vertex[TRI_SLOT_BITS-1:0];
  end

endmodule
