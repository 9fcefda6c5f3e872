module vc_reset_sync #(
  parameter int BRANCHES = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  output logic [BRANCHES-1:0] reset
);

  logic rst_n_sync;
  logic reset_root;

  vc_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  // reset tree, one flop per unit
  always_ff @(posedge clk) begin
    reset_root <= ~rst_n_sync;
    reset <= {BRANCHES{reset_root}};
  end

endmodule
