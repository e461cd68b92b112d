// Bench of the butterfly datapath on random and extreme operands, saturation included.
module tb_fft_butterfly;

  localparam int MAX_VECTORS = 8192;
  localparam int VECTOR_WORDS = 7;
  localparam int LATENCY = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [31:0] vectors [1 + MAX_VECTORS * VECTOR_WORDS];
  int vector_count;

  function automatic logic [31:0] field(int index, int offset);
    return vectors[1 + index * VECTOR_WORDS + offset];
  endfunction

  logic [1:0]  select_shift = '0;
  logic        rotate = 1'b0;
  logic [31:0] word_a = '0;
  logic [31:0] word_b = '0;
  logic [31:0] twiddle = '0;
  logic [31:0] sum_data;
  logic [31:0] product_data;
  logic        output_large;
  logic        output_medium;

  fft_butterfly dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .select_pass_one   (1'b0),
    .select_set_b      (1'b0),
    .select_odd        (1'b0),
    .select_zero_a     (1'b0),
    .select_zero_b     (1'b0),
    .select_shift      (select_shift),
    .rotate            (rotate),
    .input0_read_data  (32'd0),
    .input1_read_data  (32'd0),
    .bank_a0_read_data (word_a),
    .bank_a1_read_data (32'd0),
    .bank_a2_read_data (word_b),
    .bank_a3_read_data (32'd0),
    .bank_b0_read_data (32'd0),
    .bank_b1_read_data (32'd0),
    .bank_b2_read_data (32'd0),
    .bank_b3_read_data (32'd0),
    .twiddle_read_data (twiddle),
    .sum_data          (sum_data),
    .product_data      (product_data),
    .output_large      (output_large),
    .output_medium     (output_medium)
  );

  function automatic bit large_of(logic [15:0] value);
    return value[15] ^ value[14];
  endfunction

  function automatic bit medium_of(logic [15:0] value);
    return value[14] ^ value[13];
  endfunction

  // Operands go in at cycle k, rotation and twiddle one cycle later, results at cycle k + 5.
  int passed = 0;
  int failed = 0;

  initial begin
    int index;
    logic [31:0] sum_expected;
    logic [31:0] product_expected;
    $readmemh("butterfly.hex", vectors);
    vector_count = int'(vectors[0]);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int k = 0; k < vector_count + LATENCY; k++) begin
      if (k < vector_count) begin
        word_a = field(k, 0);
        word_b = field(k, 1);
        select_shift = 2'(field(k, 3));
      end
      if (k >= 1 && k - 1 < vector_count) begin
        twiddle = field(k - 1, 2);
        rotate = field(k - 1, 4)[0];
      end
      if (k >= LATENCY) begin
        index = k - LATENCY;
        sum_expected = field(index, 5);
        product_expected = field(index, 6);
        if (sum_data == sum_expected && product_data == product_expected
            && output_large == (large_of(sum_expected[15:0]) | large_of(sum_expected[31:16])
                                | large_of(product_expected[15:0]) | large_of(product_expected[31:16]))
            && output_medium == (medium_of(sum_expected[15:0]) | medium_of(sum_expected[31:16])
                                 | medium_of(product_expected[15:0]) | medium_of(product_expected[31:16]))) begin
          passed++;
        end else begin
          failed++;
          if (failed < 5) begin
            $display("FAIL vector %0d: sum %08x expected %08x, product %08x expected %08x",
                     index, sum_data, sum_expected, product_data, product_expected);
          end
        end
      end
      @(negedge clk);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
