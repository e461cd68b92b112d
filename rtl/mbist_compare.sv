// Pipelined read-data check of one memory port against a solid background.
module mbist_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        compare,
  input  logic        expected,
  input  logic [31:0] read_data,
  output logic        fail
);

  logic mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
      fail <= 1'b0;
    end else begin
      mismatch <= compare & (read_data != {32{expected}});
      fail <= ~clear & (fail | mismatch);
    end
  end

endmodule
