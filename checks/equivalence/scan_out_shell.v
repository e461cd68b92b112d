// Equivalence shell of a scan-out multiplexer, which shows the link's bit while test mode is off.
module scan_out_shell (
  input  A0,
  input  A1,
  input  S,
  output X
);

  assign X = S ? A1 : A0;

  scan_out_seen u_seen (
    .seen ({S, A0 & ~S})
  );

endmodule
