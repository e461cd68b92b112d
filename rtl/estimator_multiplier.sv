// Shift-and-add signed multiplier, one multiplier bit a cycle, for the estimator's sequential arithmetic.
module estimator_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [20:0] multiplicand,   // signed
  input  logic [27:0] multiplier,     // signed in its low steps bits
  input  logic [4:0]  steps,          // 2 to 28
  output logic        done,
  output logic [49:0] product_word    // product shifted left by 28 - steps
);

  logic signed [21:0] accumulator;
  logic [27:0]        pending;
  logic [20:0]        factor;
  logic [4:0]         step;
  logic [4:0]         last_step;
  logic               running;

  // PARTIAL PRODUCT
  // The multiplier's top bit weighs minus its power of two, so the last step subtracts.
  logic               subtract;
  logic [21:0]        addend;
  logic signed [21:0] sum;

  assign subtract = pending[0] && (step == last_step);
  assign addend = pending[0] ? ({factor[20], factor} ^ {22{subtract}}) : 22'd0;
  assign sum = accumulator + signed'(addend) + 22'(subtract);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      pending <= '0;
      factor <= '0;
      step <= '0;
      last_step <= '0;
      running <= 1'b0;
      done <= 1'b0;
    end else if (clear) begin
      step <= '0;
      running <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      accumulator <= '0;
      pending <= multiplier;
      factor <= multiplicand;
      step <= '0;
      last_step <= steps - 5'd1;
      running <= 1'b1;
      done <= 1'b0;
    end else if (running) begin
      accumulator <= sum >>> 1;
      pending <= {sum[0], pending[27:1]};
      step <= step + 5'd1;
      running <= (step != last_step);
      done <= (step == last_step);
    end else begin
      done <= 1'b0;
    end
  end

  assign product_word = {accumulator, pending};

endmodule
