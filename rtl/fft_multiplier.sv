// Signed 16 x 17 multiply split over two registered stages.
module fft_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] multiplicand,
  input  logic signed [16:0] multiplier,
  output logic signed [32:0] product
);

  logic signed [8:0]  multiplier_low;   // low byte, zero-extended
  logic signed [8:0]  multiplier_high;
  logic signed [24:0] partial_low;
  logic signed [24:0] partial_high;
  logic signed [32:0] high_aligned;
  logic signed [32:0] low_extended;

  assign multiplier_low = signed'({1'b0, multiplier[7:0]});
  assign multiplier_high = multiplier[16:8];

  // STAGE 1: TWO PARTIAL PRODUCTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_high <= '0;
    end else begin
      partial_low <= 25'(multiplicand) * 25'(multiplier_low);
      partial_high <= 25'(multiplicand) * 25'(multiplier_high);
    end
  end

  // STAGE 2: ALIGN AND ADD
  assign high_aligned = {partial_high, 8'b0};
  assign low_extended = 33'(partial_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= high_aligned + low_extended;
    end
  end

endmodule
