// Static clock select on a kept kit multiplexer.
module clock_mux (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  output logic clock_out
);

  (* keep *) sg13g2_mux2_1 u_mux (
    .X  (clock_out),
    .A0 (clock0),
    .A1 (clock1),
    .S  (select)
  );

endmodule
