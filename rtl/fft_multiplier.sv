// Signed 16 x 17 multiply split over two registered stages.
module fft_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] multiplicand,
  input  logic signed [16:0] multiplier,
  output logic signed [32:0] product
);

  // The multiplier is cut into three slices of 5 or 6 bits, so that the first stage holds 16 x 6
  // products only and the second, which has the slack, sums three terms.
  logic signed [5:0]  multiplier_low;      // bits 4:0, zero-extended
  logic signed [6:0]  multiplier_middle;   // bits 10:5, zero-extended
  logic signed [5:0]  multiplier_high;     // bits 16:11
  logic signed [20:0] partial_low;
  logic signed [21:0] partial_middle;
  logic signed [21:0] partial_high;

  assign multiplier_low = signed'({1'b0, multiplier[4:0]});
  assign multiplier_middle = signed'({1'b0, multiplier[10:5]});
  assign multiplier_high = multiplier[16:11];

  // STAGE 1: THREE PARTIAL PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_middle <= '0;
      partial_high <= '0;
    end else begin
      partial_low <= 21'(multiplicand) * 21'(multiplier_low);
      partial_middle <= 22'(multiplicand) * 22'(multiplier_middle);
      partial_high <= 22'(multiplicand) * 22'(multiplier_high);
    end
  end

  // STAGE 2: ALIGN AND ADD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= (33'(partial_high) <<< 11) + (33'(partial_middle) <<< 5) + 33'(partial_low);
    end
  end

endmodule
