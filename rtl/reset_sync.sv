// Reset synchronizer with asynchronous assertion and a two-flop release.
module reset_sync (
  input  logic clk,
  input  logic rst_n,        // pin reset, asynchronous
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // TEST BYPASS
  // Scan controls every reset from the pin. A kept multiplexer, because a synthesized one had a
  // consensus term that carried the raw pin to the domain's resets in function.
  (* keep *) sg13g2_mux2_1 u_bypass_mux (
    .X  (rst_sync_n),
    .A0 (released),
    .A1 (rst_n),
    .S  (test_mode)
  );

endmodule
