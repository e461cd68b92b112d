// Restoring divider, one quotient bit a cycle: floor(numerator * 2^16 / denominator), 17 bits.
module estimator_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [20:0] numerator,     // below twice the denominator
  input  logic [21:0] denominator,
  output logic        done,
  output logic [16:0] quotient
);

  localparam int QUOTIENT_BITS = 17;

  logic [23:0] remainder;
  logic [21:0] divisor;
  logic [4:0]  step;
  logic        running;
  logic [24:0] difference;
  logic        fits;

  assign difference = {1'b0, remainder} - {3'b000, divisor};
  assign fits = !difference[24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
      step <= '0;
      running <= 1'b0;
      done <= 1'b0;
    end else if (clear) begin
      step <= '0;
      running <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      remainder <= {3'b000, numerator};
      divisor <= denominator;
      quotient <= '0;
      step <= '0;
      running <= 1'b1;
      done <= 1'b0;
    end else if (running) begin
      remainder <= fits ? {difference[22:0], 1'b0} : {remainder[22:0], 1'b0};
      quotient <= {quotient[15:0], fits};
      step <= step + 5'd1;
      running <= (step != 5'(QUOTIENT_BITS - 1));
      done <= (step == 5'(QUOTIENT_BITS - 1));
    end else begin
      done <= 1'b0;
    end
  end

endmodule
