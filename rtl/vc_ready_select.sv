module vc_ready_select (
  input  logic select,
  input  logic select_n,
  input  logic leave,
  input  logic stay,
  output logic next
);

  AO22x1_ASAP7_75t_SL u_select (
    .A1 (select),
    .A2 (leave),
    .B1 (select_n),
    .B2 (stay),
    .Y  (next)
  );

endmodule
