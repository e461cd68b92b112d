// Radix-2 butterfly with block-floating-point input shift and three-multiplier twiddle product.
module fft_butterfly (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        select_pass_one,
  input  logic        select_set_b,
  input  logic        select_odd,
  input  logic        select_zero_a,
  input  logic        select_zero_b,
  input  logic [1:0]  select_shift,
  input  logic        rotate,

  input  logic [31:0] input0_read_data,
  input  logic [31:0] input1_read_data,
  input  logic [31:0] bank_a0_read_data,
  input  logic [31:0] bank_a1_read_data,
  input  logic [31:0] bank_a2_read_data,
  input  logic [31:0] bank_a3_read_data,
  input  logic [31:0] bank_b0_read_data,
  input  logic [31:0] bank_b1_read_data,
  input  logic [31:0] bank_b2_read_data,
  input  logic [31:0] bank_b3_read_data,
  input  logic [31:0] twiddle_read_data,

  output logic [31:0] sum_data,
  output logic [31:0] product_data,
  output logic        output_large,
  output logic        output_medium
);

  // Arithmetic shift, with the bit that rounds it to nearest, ties to even, above it.
  function automatic logic [16:0] scale(input logic signed [15:0] value, input logic [1:0] shift);
    case (shift)
      2'd1: return {value[0] & value[1], 16'(value >>> 1)};
      2'd2: return {value[1] & (value[0] | value[2]), 16'(value >>> 2)};
      default: return {1'b0, value};
    endcase
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7FFF;
    end
    if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // SELECT AND INPUT SHIFT
  // The pass-wide selects are copied into flops beside the multiplexers a cycle late. They change
  // only at the first slot of a pass, four cycles before its first butterfly reaches this stage.
  // A point at or above P is zeroed after the shift, which leaves zero at zero. The rounding bit of
  // the shift is added in the next stage, so that this one, which spans both rows of banks, holds no
  // carry chain.
  logic               pass_one_local;
  logic               set_b_local;
  logic [15:0]        held_point_a;   // high half of the input word, for the odd butterfly of pass 1
  logic [15:0]        held_point_b;
  logic [31:0]        even_word_a;
  logic [31:0]        even_word_b;
  logic [31:0]        odd_word_a;
  logic [31:0]        odd_word_b;
  logic [31:0]        word_a;
  logic [31:0]        word_b;
  logic signed [15:0] a_real;         // shifted parts
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;
  logic               a_real_round;   // their rounding bits
  logic               a_imag_round;
  logic               b_real_round;
  logic               b_imag_round;

  assign even_word_a = pass_one_local ? {16'd0, input0_read_data[15:0]}
                                      : (set_b_local ? bank_b0_read_data : bank_a0_read_data);
  assign odd_word_a = pass_one_local ? {16'd0, held_point_a}
                                     : (set_b_local ? bank_b1_read_data : bank_a1_read_data);
  assign even_word_b = pass_one_local ? {16'd0, input1_read_data[15:0]}
                                      : (set_b_local ? bank_b2_read_data : bank_a2_read_data);
  assign odd_word_b = pass_one_local ? {16'd0, held_point_b}
                                     : (set_b_local ? bank_b3_read_data : bank_a3_read_data);
  assign word_a = select_odd ? odd_word_a : even_word_a;
  assign word_b = select_odd ? odd_word_b : even_word_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_one_local <= 1'b0;
      set_b_local <= 1'b0;
      held_point_a <= '0;
      held_point_b <= '0;
      {a_real_round, a_real} <= '0;
      {a_imag_round, a_imag} <= '0;
      {b_real_round, b_real} <= '0;
      {b_imag_round, b_imag} <= '0;
    end else begin
      pass_one_local <= select_pass_one;
      set_b_local <= select_set_b;
      held_point_a <= input0_read_data[31:16];
      held_point_b <= input1_read_data[31:16];
      {a_real_round, a_real} <= select_zero_a ? 17'd0 : scale(word_a[15:0], select_shift);
      {a_imag_round, a_imag} <= scale(word_a[31:16], select_shift);
      {b_real_round, b_real} <= select_zero_b ? 17'd0 : scale(word_b[15:0], select_shift);
      {b_imag_round, b_imag} <= scale(word_b[31:16], select_shift);
    end
  end

  // SUM, DIFFERENCE AND DATA PRE-ADD
  // A twiddle exponent of 512 or more uses the table at e - 512, so the difference is turned by -i here.
  // Each subtrahend is inverted and its rounding bit enters inverted, since -(m + r) = ~m + !r.
  logic signed [15:0] plus_x;
  logic signed [15:0] minus_x;
  logic signed [15:0] plus_y;
  logic signed [15:0] minus_y;
  logic               plus_x_round;
  logic               minus_x_round;
  logic               plus_y_round;
  logic               minus_y_round;
  logic signed [15:0] sum_real;
  logic signed [15:0] sum_imag;
  logic signed [15:0] difference_real;
  logic signed [15:0] difference_imag;
  logic signed [16:0] difference_total;

  assign plus_x = rotate ? a_imag : a_real;
  assign minus_x = rotate ? b_imag : b_real;
  assign plus_y = rotate ? b_real : a_imag;
  assign minus_y = rotate ? a_real : b_imag;
  assign plus_x_round = rotate ? a_imag_round : a_real_round;
  assign minus_x_round = rotate ? b_imag_round : b_real_round;
  assign plus_y_round = rotate ? b_real_round : a_imag_round;
  assign minus_y_round = rotate ? a_real_round : b_imag_round;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_real <= '0;
      sum_imag <= '0;
      difference_real <= '0;
      difference_imag <= '0;
      difference_total <= '0;
    end else begin
      sum_real <= a_real + b_real + 16'(a_real_round) + 16'(b_real_round);
      sum_imag <= a_imag + b_imag + 16'(a_imag_round) + 16'(b_imag_round);
      difference_real <= plus_x + ~minus_x + 16'(plus_x_round) + 16'(!minus_x_round);
      difference_imag <= plus_y + ~minus_y + 16'(plus_y_round) + 16'(!minus_y_round);
      difference_total <= 17'(plus_x) + 17'(plus_y) + ~17'(minus_x) + ~17'(minus_y)
                        + 17'(plus_x_round) + 17'(plus_y_round) + 17'(!minus_x_round) + 17'(!minus_y_round);
    end
  end

  // TWIDDLE PRE-ADDS
  logic signed [15:0] twiddle_real;
  logic signed [15:0] twiddle_imag;
  logic signed [15:0] weight_real;
  logic signed [16:0] weight_difference;
  logic signed [16:0] weight_sum;

  assign twiddle_real = twiddle_read_data[15:0];
  assign twiddle_imag = twiddle_read_data[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_real <= '0;
      weight_difference <= '0;
      weight_sum <= '0;
    end else begin
      weight_real <= twiddle_real;
      weight_difference <= 17'(twiddle_imag) - 17'(twiddle_real);
      weight_sum <= 17'(twiddle_real) + 17'(twiddle_imag);
    end
  end

  // MULTIPLIES
  logic signed [32:0] product_common;
  logic signed [32:0] product_real_part;
  logic signed [32:0] product_imag_part;

  fft_multiplier u_multiply_common (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (weight_real),
    .multiplier   (difference_total),
    .product      (product_common)
  );

  fft_multiplier u_multiply_real (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (difference_imag),
    .multiplier   (weight_sum),
    .product      (product_real_part)
  );

  fft_multiplier u_multiply_imag (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (difference_real),
    .multiplier   (weight_difference),
    .product      (product_imag_part)
  );

  // SUM DELAY
  logic [31:0] sum_delay_1;
  logic [31:0] sum_delay_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_delay_1 <= '0;
      sum_delay_2 <= '0;
    end else begin
      sum_delay_1 <= {sum_imag, sum_real};
      sum_delay_2 <= sum_delay_1;
    end
  end

  // POST-ADDS, ROUNDING, SATURATION
  logic signed [33:0] full_real;
  logic signed [33:0] full_imag;

  assign full_real = 34'(product_common) - 34'(product_real_part) + 34'sd16384;
  assign full_imag = 34'(product_common) + 34'(product_imag_part) + 34'sd16384;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_data <= '0;
      product_data <= '0;
    end else begin
      sum_data <= sum_delay_2;
      product_data <= {saturate(full_imag[33:15]), saturate(full_real[33:15])};
    end
  end

  // OUTPUT MAGNITUDE CLASS
  assign output_large = (sum_data[15] ^ sum_data[14]) | (sum_data[31] ^ sum_data[30])
                      | (product_data[15] ^ product_data[14]) | (product_data[31] ^ product_data[30]);
  assign output_medium = (sum_data[14] ^ sum_data[13]) | (sum_data[30] ^ sum_data[29])
                       | (product_data[14] ^ product_data[13]) | (product_data[30] ^ product_data[29]);

endmodule
