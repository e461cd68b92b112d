// 2,048-point block-floating-point FFT, one radix-2 butterfly a cycle over two sets of four banks.
module fft_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        intake_clear,

  // POINTS AND SWEEP END
  input  logic        point_valid,
  output logic        point_ready,
  input  logic [15:0] point_value,
  input  logic [10:0] point_index,
  input  logic        sweep_end_valid,
  output logic        sweep_end_ready,
  input  logic [11:0] point_count,
  input  logic [10:0] teeth,
  input  logic [3:0]  sweep_flags,
  output logic        sweep_dropped,

  // INPUT BUFFER
  output logic        input0_enable,
  output logic        input0_write,
  output logic [8:0]  input0_address,
  output logic [31:0] input0_write_data,
  input  logic [31:0] input0_read_data,
  output logic        input1_enable,
  output logic        input1_write,
  output logic [8:0]  input1_address,
  output logic [31:0] input1_write_data,
  input  logic [31:0] input1_read_data,

  // BANK SET A
  output logic        bank_a0_enable,
  output logic        bank_a0_write,
  output logic [8:0]  bank_a0_address,
  output logic [31:0] bank_a0_write_data,
  input  logic [31:0] bank_a0_read_data,
  output logic        bank_a1_enable,
  output logic        bank_a1_write,
  output logic [8:0]  bank_a1_address,
  output logic [31:0] bank_a1_write_data,
  input  logic [31:0] bank_a1_read_data,
  output logic        bank_a2_enable,
  output logic        bank_a2_write,
  output logic [8:0]  bank_a2_address,
  output logic [31:0] bank_a2_write_data,
  input  logic [31:0] bank_a2_read_data,
  output logic        bank_a3_enable,
  output logic        bank_a3_write,
  output logic [8:0]  bank_a3_address,
  output logic [31:0] bank_a3_write_data,
  input  logic [31:0] bank_a3_read_data,

  // BANK SET B
  output logic        bank_b0_enable,
  output logic        bank_b0_write,
  output logic [8:0]  bank_b0_address,
  output logic [31:0] bank_b0_write_data,
  input  logic [31:0] bank_b0_read_data,
  output logic        bank_b1_enable,
  output logic        bank_b1_write,
  output logic [8:0]  bank_b1_address,
  output logic [31:0] bank_b1_write_data,
  input  logic [31:0] bank_b1_read_data,
  output logic        bank_b2_enable,
  output logic        bank_b2_write,
  output logic [8:0]  bank_b2_address,
  output logic [31:0] bank_b2_write_data,
  input  logic [31:0] bank_b2_read_data,
  output logic        bank_b3_enable,
  output logic        bank_b3_write,
  output logic [8:0]  bank_b3_address,
  output logic [31:0] bank_b3_write_data,
  input  logic [31:0] bank_b3_read_data,

  // TWIDDLE TABLE
  output logic        twiddle_enable,
  output logic [8:0]  twiddle_address,
  input  logic [31:0] twiddle_read_data,

  // ESTIMATOR
  output logic        snoop_valid,
  output logic [10:0] snoop_bin,
  output logic [15:0] snoop_real,
  output logic [15:0] snoop_imag,
  output logic [15:0] snoop_upper_real,
  output logic [15:0] snoop_upper_imag,
  output logic        transform_done,
  output logic [4:0]  exponent,
  output logic [11:0] transform_point_count,
  output logic [10:0] transform_teeth,
  output logic [3:0]  transform_sweep_flags,
  input  logic        estimator_read_enable,
  input  logic [10:0] estimator_read_bin,
  output logic [31:0] estimator_read_data,
  input  logic        estimator_release,

  // STATUS
  output logic        idle,
  output logic [13:0] fft_cycles,
  output logic [3:0]  turnaround_cycles
);

  logic        active;
  logic        point_held;
  logic        input_large;
  logic        input_medium;
  logic        sweep_taken;
  logic        transform_start;
  logic        input_read;
  logic [8:0]  input_read_word;
  logic        select_pass_one;
  logic        select_set_b;
  logic        select_odd;
  logic        select_zero_a;
  logic        select_zero_b;
  logic [1:0]  select_shift;
  logic        rotate;
  logic        output_large;
  logic        output_medium;
  logic [3:0]  set_a_enable;
  logic        set_a_write;
  logic [8:0]  set_a_address;
  logic [3:0]  set_b_enable;
  logic        set_b_write;
  logic [8:0]  set_b_address;
  logic [1:0]  estimator_bank;
  logic [31:0] sum_data;
  logic [31:0] product_data;
  logic        butterfly_clock_enable;
  logic        butterfly_clock;

  // BUTTERFLY CLOCK
  // The intake, set A's port, the estimator's read path and the hand-off registers stay on clk,
  // since points, estimator reads and clears arrive while no transform runs.
  clock_gate u_clock_gate_butterfly (
    .clk       (clk),
    .enable    (butterfly_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (butterfly_clock)
  );

  fft_intake u_intake (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (clear),
    .intake_clear      (intake_clear),
    .active            (active),
    .point_valid       (point_valid),
    .point_ready       (point_ready),
    .point_value       (point_value),
    .point_index       (point_index),
    .sweep_taken       (sweep_taken),
    .transform_start   (transform_start),
    .input_read        (input_read),
    .input_read_word   (input_read_word),
    .point_held        (point_held),
    .input_large       (input_large),
    .input_medium      (input_medium),
    .input0_enable     (input0_enable),
    .input0_write      (input0_write),
    .input0_address    (input0_address),
    .input0_write_data (input0_write_data),
    .input1_enable     (input1_enable),
    .input1_write      (input1_write),
    .input1_address    (input1_address),
    .input1_write_data (input1_write_data)
  );

  fft_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .clear                 (clear),
    .butterfly_clock       (butterfly_clock),
    .butterfly_clock_enable (butterfly_clock_enable),
    .active                (active),
    .point_valid           (point_valid),
    .sweep_end_valid       (sweep_end_valid),
    .sweep_end_ready       (sweep_end_ready),
    .point_count           (point_count),
    .teeth                 (teeth),
    .sweep_flags           (sweep_flags),
    .sweep_dropped         (sweep_dropped),
    .point_held            (point_held),
    .input_large           (input_large),
    .input_medium          (input_medium),
    .sweep_taken           (sweep_taken),
    .transform_start       (transform_start),
    .input_read            (input_read),
    .input_read_word       (input_read_word),
    .select_pass_one       (select_pass_one),
    .select_set_b          (select_set_b),
    .select_odd            (select_odd),
    .select_zero_a         (select_zero_a),
    .select_zero_b         (select_zero_b),
    .select_shift          (select_shift),
    .rotate                (rotate),
    .output_large          (output_large),
    .output_medium         (output_medium),
    .set_a_enable          (set_a_enable),
    .set_a_write           (set_a_write),
    .set_a_address         (set_a_address),
    .set_b_enable          (set_b_enable),
    .set_b_write           (set_b_write),
    .set_b_address         (set_b_address),
    .twiddle_enable        (twiddle_enable),
    .twiddle_address       (twiddle_address),
    .snoop_valid           (snoop_valid),
    .snoop_bin             (snoop_bin),
    .transform_done        (transform_done),
    .exponent              (exponent),
    .transform_point_count (transform_point_count),
    .transform_teeth       (transform_teeth),
    .transform_sweep_flags (transform_sweep_flags),
    .estimator_read_enable (estimator_read_enable),
    .estimator_read_bin    (estimator_read_bin),
    .estimator_bank        (estimator_bank),
    .estimator_release     (estimator_release),
    .idle                  (idle),
    .fft_cycles            (fft_cycles),
    .turnaround_cycles     (turnaround_cycles)
  );

  fft_butterfly u_butterfly (
    .clk               (butterfly_clock),
    .rst_n             (rst_n),
    .select_pass_one   (select_pass_one),
    .select_set_b      (select_set_b),
    .select_odd        (select_odd),
    .select_zero_a     (select_zero_a),
    .select_zero_b     (select_zero_b),
    .select_shift      (select_shift),
    .rotate            (rotate),
    .input0_read_data  (input0_read_data),
    .input1_read_data  (input1_read_data),
    .bank_a0_read_data (bank_a0_read_data),
    .bank_a1_read_data (bank_a1_read_data),
    .bank_a2_read_data (bank_a2_read_data),
    .bank_a3_read_data (bank_a3_read_data),
    .bank_b0_read_data (bank_b0_read_data),
    .bank_b1_read_data (bank_b1_read_data),
    .bank_b2_read_data (bank_b2_read_data),
    .bank_b3_read_data (bank_b3_read_data),
    .twiddle_read_data (twiddle_read_data),
    .sum_data          (sum_data),
    .product_data      (product_data),
    .output_large      (output_large),
    .output_medium     (output_medium)
  );

  // BANK PORTS
  // Even points (sums) live in banks 0 and 2, odd points (products) in banks 1 and 3.
  assign bank_a0_enable = set_a_enable[0];
  assign bank_a1_enable = set_a_enable[1];
  assign bank_a2_enable = set_a_enable[2];
  assign bank_a3_enable = set_a_enable[3];
  assign bank_b0_enable = set_b_enable[0];
  assign bank_b1_enable = set_b_enable[1];
  assign bank_b2_enable = set_b_enable[2];
  assign bank_b3_enable = set_b_enable[3];

  assign bank_a0_write = set_a_write;
  assign bank_a1_write = set_a_write;
  assign bank_a2_write = set_a_write;
  assign bank_a3_write = set_a_write;
  assign bank_b0_write = set_b_write;
  assign bank_b1_write = set_b_write;
  assign bank_b2_write = set_b_write;
  assign bank_b3_write = set_b_write;

  assign bank_a0_address = set_a_address;
  assign bank_a1_address = set_a_address;
  assign bank_a2_address = set_a_address;
  assign bank_a3_address = set_a_address;
  assign bank_b0_address = set_b_address;
  assign bank_b1_address = set_b_address;
  assign bank_b2_address = set_b_address;
  assign bank_b3_address = set_b_address;

  assign bank_a0_write_data = sum_data;
  assign bank_a1_write_data = product_data;
  assign bank_a2_write_data = sum_data;
  assign bank_a3_write_data = product_data;
  assign bank_b0_write_data = sum_data;
  assign bank_b1_write_data = product_data;
  assign bank_b2_write_data = sum_data;
  assign bank_b3_write_data = product_data;

  // SNOOP
  assign snoop_real = sum_data[15:0];
  assign snoop_imag = sum_data[31:16];
  assign snoop_upper_real = product_data[15:0];
  assign snoop_upper_imag = product_data[31:16];

  // ESTIMATOR READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimator_read_data <= '0;
    end else begin
      case (estimator_bank)
        2'd0: estimator_read_data <= bank_a0_read_data;
        2'd1: estimator_read_data <= bank_a1_read_data;
        2'd2: estimator_read_data <= bank_a2_read_data;
        default: estimator_read_data <= bank_a3_read_data;
      endcase
    end
  end

endmodule
