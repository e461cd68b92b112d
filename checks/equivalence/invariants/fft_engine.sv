module invariants (
  input logic        settled,

  // INTAKE
  input logic        gold__u_intake__point_held, gate__u_intake__point_held,
  input logic [15:0] gold__u_intake__held_value, gate__u_intake__held_value,
  input logic [10:0] gold__u_intake__held_index, gate__u_intake__held_index,
  input logic        gold__u_intake__input_locked, gate__u_intake__input_locked,
  input logic [9:0]  gold__u_intake__words_read, gate__u_intake__words_read,
  input logic        gold__u_intake__input_large, gate__u_intake__input_large,
  input logic        gold__u_intake__input_medium, gate__u_intake__input_medium,
  input logic        gold__u_intake__last_valid, gate__u_intake__last_valid,
  input logic        gold__u_intake__last_half, gate__u_intake__last_half,
  input logic [8:0]  gold__u_intake__last_word, gate__u_intake__last_word,
  input logic [31:0] gold__u_intake__last_data, gate__u_intake__last_data,
  input logic        gold__u_intake__input0_enable, gate__u_intake__input0_enable,
  input logic        gold__u_intake__input0_write, gate__u_intake__input0_write,
  input logic [8:0]  gold__u_intake__input0_address, gate__u_intake__input0_address,
  input logic        gold__u_intake__input1_enable, gate__u_intake__input1_enable,
  input logic        gold__u_intake__input1_write, gate__u_intake__input1_write,
  input logic [8:0]  gold__u_intake__input1_address, gate__u_intake__input1_address,
  input logic [31:0] gold__u_intake__write_data, gate__u_intake__write_data,

  // SEQUENCER ON CLK
  input logic        gold__u_sequencer__active, gate__u_sequencer__active,
  input logic        gold__u_sequencer__sweep_dropped, gate__u_sequencer__sweep_dropped,
  input logic [11:0] gold__u_sequencer__transform_point_count, gate__u_sequencer__transform_point_count,
  input logic [10:0] gold__u_sequencer__transform_teeth, gate__u_sequencer__transform_teeth,
  input logic [3:0]  gold__u_sequencer__transform_sweep_flags, gate__u_sequencer__transform_sweep_flags,
  input logic        gold__u_sequencer__running, gate__u_sequencer__running,
  input logic [8:0]  gold__u_sequencer__valid_pipe, gate__u_sequencer__valid_pipe,
  input logic [3:0]  gold__u_sequencer__set_a_enable, gate__u_sequencer__set_a_enable,
  input logic        gold__u_sequencer__set_a_write, gate__u_sequencer__set_a_write,
  input logic [8:0]  gold__u_sequencer__set_a_address, gate__u_sequencer__set_a_address,
  input logic [7:0]  gold__u_sequencer__estimator_bank_pipe, gate__u_sequencer__estimator_bank_pipe,
  input logic        gold__u_sequencer__snoop_valid, gate__u_sequencer__snoop_valid,
  input logic        gold__u_sequencer__last_write_drive, gate__u_sequencer__last_write_drive,
  input logic        gold__u_sequencer__final_write_drive, gate__u_sequencer__final_write_drive,
  input logic        gold__u_sequencer__transform_done, gate__u_sequencer__transform_done,
  input logic        gold__u_sequencer__busy, gate__u_sequencer__busy,
  input logic        gold__u_sequencer__set_a_held, gate__u_sequencer__set_a_held,
  input logic [31:0] gold__estimator_read_data, gate__estimator_read_data,

  // SEQUENCER BEHIND THE GATE
  input logic [3:0]  gold__u_sequencer__stage, gate__u_sequencer__stage,
  input logic        gold__u_sequencer__pass_one, gate__u_sequencer__pass_one,
  input logic        gold__u_sequencer__last_pass, gate__u_sequencer__last_pass,
  input logic [10:0] gold__u_sequencer__slot, gate__u_sequencer__slot,
  input logic [79:0] gold__u_sequencer__butterfly_pipe, gate__u_sequencer__butterfly_pipe,
  input logic [7:0]  gold__u_sequencer__zero_pipe, gate__u_sequencer__zero_pipe,
  input logic [3:0]  gold__u_sequencer__rotate_pipe, gate__u_sequencer__rotate_pipe,
  input logic [3:0]  gold__u_sequencer__set_b_enable, gate__u_sequencer__set_b_enable,
  input logic        gold__u_sequencer__set_b_write, gate__u_sequencer__set_b_write,
  input logic [8:0]  gold__u_sequencer__set_b_address, gate__u_sequencer__set_b_address,
  input logic        gold__u_sequencer__twiddle_enable, gate__u_sequencer__twiddle_enable,
  input logic [8:0]  gold__u_sequencer__twiddle_address, gate__u_sequencer__twiddle_address,
  input logic [1:0]  gold__u_sequencer__pass_shift, gate__u_sequencer__pass_shift,
  input logic [4:0]  gold__u_sequencer__exponent, gate__u_sequencer__exponent,
  input logic        gold__u_sequencer__large_seen, gate__u_sequencer__large_seen,
  input logic        gold__u_sequencer__medium_seen, gate__u_sequencer__medium_seen,
  input logic [10:0] gold__u_sequencer__snoop_bin, gate__u_sequencer__snoop_bin,
  input logic [13:0] gold__u_sequencer__cycle_count, gate__u_sequencer__cycle_count,
  input logic [3:0]  gold__u_sequencer__turnaround_count, gate__u_sequencer__turnaround_count,
  input logic [3:0]  gold__u_sequencer__turnaround_worst, gate__u_sequencer__turnaround_worst,
  input logic [13:0] gold__u_sequencer__fft_cycles, gate__u_sequencer__fft_cycles,
  input logic [3:0]  gold__u_sequencer__turnaround_cycles, gate__u_sequencer__turnaround_cycles,

  // BUTTERFLY
  input logic        gold__u_butterfly__pass_one_local, gate__u_butterfly__pass_one_local,
  input logic        gold__u_butterfly__set_b_local, gate__u_butterfly__set_b_local,
  input logic [15:0] gold__u_butterfly__held_point_a, gate__u_butterfly__held_point_a,
  input logic [15:0] gold__u_butterfly__held_point_b, gate__u_butterfly__held_point_b,
  input logic [15:0] gold__u_butterfly__a_real, gate__u_butterfly__a_real,
  input logic [15:0] gold__u_butterfly__a_imag, gate__u_butterfly__a_imag,
  input logic [15:0] gold__u_butterfly__b_real, gate__u_butterfly__b_real,
  input logic [15:0] gold__u_butterfly__b_imag, gate__u_butterfly__b_imag,
  input logic        gold__u_butterfly__a_real_round, gate__u_butterfly__a_real_round,
  input logic        gold__u_butterfly__a_imag_round, gate__u_butterfly__a_imag_round,
  input logic        gold__u_butterfly__b_real_round, gate__u_butterfly__b_real_round,
  input logic        gold__u_butterfly__b_imag_round, gate__u_butterfly__b_imag_round,
  input logic [15:0] gold__u_butterfly__sum_real, gate__u_butterfly__sum_real,
  input logic [15:0] gold__u_butterfly__sum_imag, gate__u_butterfly__sum_imag,
  input logic [15:0] gold__u_butterfly__difference_real, gate__u_butterfly__difference_real,
  input logic [15:0] gold__u_butterfly__difference_imag, gate__u_butterfly__difference_imag,
  input logic [16:0] gold__u_butterfly__difference_total, gate__u_butterfly__difference_total,
  input logic [15:0] gold__u_butterfly__weight_real, gate__u_butterfly__weight_real,
  input logic [16:0] gold__u_butterfly__weight_difference, gate__u_butterfly__weight_difference,
  input logic [16:0] gold__u_butterfly__weight_sum, gate__u_butterfly__weight_sum,
  input logic [20:0] gold__u_butterfly__u_multiply_common__partial_low, gate__u_butterfly__u_multiply_common__partial_low,
  input logic [21:0] gold__u_butterfly__u_multiply_common__partial_middle, gate__u_butterfly__u_multiply_common__partial_middle,
  input logic [21:0] gold__u_butterfly__u_multiply_common__partial_high, gate__u_butterfly__u_multiply_common__partial_high,
  input logic [32:0] gold__u_butterfly__u_multiply_common__product, gate__u_butterfly__u_multiply_common__product,
  input logic [20:0] gold__u_butterfly__u_multiply_real__partial_low, gate__u_butterfly__u_multiply_real__partial_low,
  input logic [21:0] gold__u_butterfly__u_multiply_real__partial_middle, gate__u_butterfly__u_multiply_real__partial_middle,
  input logic [21:0] gold__u_butterfly__u_multiply_real__partial_high, gate__u_butterfly__u_multiply_real__partial_high,
  input logic [32:0] gold__u_butterfly__u_multiply_real__product, gate__u_butterfly__u_multiply_real__product,
  input logic [20:0] gold__u_butterfly__u_multiply_imag__partial_low, gate__u_butterfly__u_multiply_imag__partial_low,
  input logic [21:0] gold__u_butterfly__u_multiply_imag__partial_middle, gate__u_butterfly__u_multiply_imag__partial_middle,
  input logic [21:0] gold__u_butterfly__u_multiply_imag__partial_high, gate__u_butterfly__u_multiply_imag__partial_high,
  input logic [32:0] gold__u_butterfly__u_multiply_imag__product, gate__u_butterfly__u_multiply_imag__product,
  input logic [31:0] gold__u_butterfly__sum_delay_1, gate__u_butterfly__sum_delay_1,
  input logic [31:0] gold__u_butterfly__sum_delay_2, gate__u_butterfly__sum_delay_2,
  input logic [31:0] gold__u_butterfly__sum_data, gate__u_butterfly__sum_data,
  input logic [31:0] gold__u_butterfly__product_data, gate__u_butterfly__product_data
);

  // VALID BITS
  // A relation that holds only with its valid bit compares the two values masked by that bit, so
  // the prover's signal correspondence sees a pair of equal signals. The flattened arrays hold their
  // first element at the top: butterfly_pipe[1] is bits 79:70, zero_pipe[1] bits 7:6 and
  // rotate_pipe[2] bit 0.
  logic [9:1] valid;
  logic       transform;
  logic       first_slot;
  logic       counted;

  assign valid = gate__u_sequencer__valid_pipe;
  assign transform = gate__u_sequencer__running || (valid != '0);
  assign first_slot = gate__u_sequencer__running && gate__u_sequencer__pass_one && (gate__u_sequencer__slot == '0);
  assign counted = (valid != '0) || (gate__u_sequencer__running && !first_slot);

  always @* if (settled) begin
    // Intake
    assert (gold__u_intake__point_held == gate__u_intake__point_held);
    assert (gold__u_intake__held_value == gate__u_intake__held_value);
    assert (gold__u_intake__held_index == gate__u_intake__held_index);
    assert (gold__u_intake__input_locked == gate__u_intake__input_locked);
    assert (gold__u_intake__words_read == gate__u_intake__words_read);
    assert (gold__u_intake__input_large == gate__u_intake__input_large);
    assert (gold__u_intake__input_medium == gate__u_intake__input_medium);
    assert (gold__u_intake__last_valid == gate__u_intake__last_valid);
    assert (gold__u_intake__last_half == gate__u_intake__last_half);
    assert (gold__u_intake__last_word == gate__u_intake__last_word);
    assert (gold__u_intake__last_data == gate__u_intake__last_data);
    assert (gold__u_intake__input0_enable == gate__u_intake__input0_enable);
    assert (gold__u_intake__input0_write == gate__u_intake__input0_write);
    assert (gold__u_intake__input0_address == gate__u_intake__input0_address);
    assert (gold__u_intake__input1_enable == gate__u_intake__input1_enable);
    assert (gold__u_intake__input1_write == gate__u_intake__input1_write);
    assert (gold__u_intake__input1_address == gate__u_intake__input1_address);
    assert (gold__u_intake__write_data == gate__u_intake__write_data);

    // Sequencer on clk
    assert (gold__u_sequencer__active == gate__u_sequencer__active);
    assert (gold__u_sequencer__sweep_dropped == gate__u_sequencer__sweep_dropped);
    assert (gold__u_sequencer__transform_point_count == gate__u_sequencer__transform_point_count);
    assert (gold__u_sequencer__transform_teeth == gate__u_sequencer__transform_teeth);
    assert (gold__u_sequencer__transform_sweep_flags == gate__u_sequencer__transform_sweep_flags);
    assert (gold__u_sequencer__running == gate__u_sequencer__running);
    assert (gold__u_sequencer__valid_pipe == gate__u_sequencer__valid_pipe);
    assert (gold__u_sequencer__set_a_enable == gate__u_sequencer__set_a_enable);
    assert (gold__u_sequencer__set_a_write == gate__u_sequencer__set_a_write);
    assert (gold__u_sequencer__set_a_address == gate__u_sequencer__set_a_address);
    assert (gold__u_sequencer__estimator_bank_pipe == gate__u_sequencer__estimator_bank_pipe);
    assert (gold__u_sequencer__snoop_valid == gate__u_sequencer__snoop_valid);
    assert (gold__u_sequencer__last_write_drive == gate__u_sequencer__last_write_drive);
    assert (gold__u_sequencer__final_write_drive == gate__u_sequencer__final_write_drive);
    assert (gold__u_sequencer__transform_done == gate__u_sequencer__transform_done);
    assert (gold__u_sequencer__busy == gate__u_sequencer__busy);
    assert (gold__u_sequencer__set_a_held == gate__u_sequencer__set_a_held);
    assert (gold__estimator_read_data == gate__estimator_read_data);

    // Port and drive bits of the gated copy
    assert (gate__u_sequencer__twiddle_enable == valid[2]);
    if (gate__u_sequencer__set_b_enable != '0) assert (valid[1] || valid[9]);
    if (gate__u_sequencer__set_b_write) assert (valid[9]);
    if (gate__u_sequencer__set_a_write) assert (valid[9]);
    if (gate__u_sequencer__snoop_valid) assert (valid[9]);
    if (gate__u_sequencer__last_write_drive) assert (valid[9]);
    if (gate__u_sequencer__final_write_drive) assert (valid[9]);

    // Gated registers that 2.1 also holds
    assert (gold__u_sequencer__stage == gate__u_sequencer__stage);
    assert (gold__u_sequencer__pass_one == gate__u_sequencer__pass_one);
    assert (gold__u_sequencer__last_pass == gate__u_sequencer__last_pass);
    assert (gold__u_sequencer__slot == gate__u_sequencer__slot);
    assert (gold__u_sequencer__set_b_enable == gate__u_sequencer__set_b_enable);
    assert (gold__u_sequencer__set_b_write == gate__u_sequencer__set_b_write);
    assert (gold__u_sequencer__set_b_address == gate__u_sequencer__set_b_address);
    assert (gold__u_sequencer__twiddle_enable == gate__u_sequencer__twiddle_enable);
    assert (gold__u_sequencer__pass_shift == gate__u_sequencer__pass_shift);
    assert (gold__u_sequencer__exponent == gate__u_sequencer__exponent);
    assert (gold__u_sequencer__large_seen == gate__u_sequencer__large_seen);
    assert (gold__u_sequencer__medium_seen == gate__u_sequencer__medium_seen);
    assert (gold__u_sequencer__turnaround_worst == gate__u_sequencer__turnaround_worst);
    assert (gold__u_sequencer__fft_cycles == gate__u_sequencer__fft_cycles);
    assert (gold__u_sequencer__turnaround_cycles == gate__u_sequencer__turnaround_cycles);

    // Counts within a transform
    // 2.1 counts turnaround_count on to 15 while the gate is off, and the first read of a transform,
    // in its first slot, sets both copies to 1 again.
    assert ((transform ? gold__u_sequencer__cycle_count : '0)
            == (transform ? gate__u_sequencer__cycle_count : '0));
    assert ((counted ? gold__u_sequencer__turnaround_count : '0)
            == (counted ? gate__u_sequencer__turnaround_count : '0));

    // Twiddle address and snoop bin
    assert ((valid[2] ? gold__u_sequencer__twiddle_address : '0)
            == (valid[2] ? gate__u_sequencer__twiddle_address : '0));
    assert ((valid[9] ? gold__u_sequencer__snoop_bin : '0) == (valid[9] ? gate__u_sequencer__snoop_bin : '0));

    // Butterfly stages
    // 2.1 loads set_b_local in the first cycle after reset, and the gated copy only at the next transform.
    assert ((transform ? gold__u_butterfly__pass_one_local : '0)
            == (transform ? gate__u_butterfly__pass_one_local : '0));
    assert ((transform ? gold__u_butterfly__set_b_local : '0)
            == (transform ? gate__u_butterfly__set_b_local : '0));
    assert ((valid != '0 ? gold__u_butterfly__held_point_a : '0)
            == (valid != '0 ? gate__u_butterfly__held_point_a : '0));
    assert ((valid != '0 ? gold__u_butterfly__held_point_b : '0)
            == (valid != '0 ? gate__u_butterfly__held_point_b : '0));
    assert ((valid[5] ? gold__u_butterfly__a_real : '0) == (valid[5] ? gate__u_butterfly__a_real : '0));
    assert ((valid[5] ? gold__u_butterfly__a_imag : '0) == (valid[5] ? gate__u_butterfly__a_imag : '0));
    assert ((valid[5] ? gold__u_butterfly__b_real : '0) == (valid[5] ? gate__u_butterfly__b_real : '0));
    assert ((valid[5] ? gold__u_butterfly__b_imag : '0) == (valid[5] ? gate__u_butterfly__b_imag : '0));
    assert ((valid[5] ? gold__u_butterfly__a_real_round : '0)
            == (valid[5] ? gate__u_butterfly__a_real_round : '0));
    assert ((valid[5] ? gold__u_butterfly__a_imag_round : '0)
            == (valid[5] ? gate__u_butterfly__a_imag_round : '0));
    assert ((valid[5] ? gold__u_butterfly__b_real_round : '0)
            == (valid[5] ? gate__u_butterfly__b_real_round : '0));
    assert ((valid[5] ? gold__u_butterfly__b_imag_round : '0)
            == (valid[5] ? gate__u_butterfly__b_imag_round : '0));
    assert ((valid[6] ? gold__u_butterfly__sum_real : '0) == (valid[6] ? gate__u_butterfly__sum_real : '0));
    assert ((valid[6] ? gold__u_butterfly__sum_imag : '0) == (valid[6] ? gate__u_butterfly__sum_imag : '0));
    assert ((valid[6] ? gold__u_butterfly__difference_real : '0)
            == (valid[6] ? gate__u_butterfly__difference_real : '0));
    assert ((valid[6] ? gold__u_butterfly__difference_imag : '0)
            == (valid[6] ? gate__u_butterfly__difference_imag : '0));
    assert ((valid[6] ? gold__u_butterfly__difference_total : '0)
            == (valid[6] ? gate__u_butterfly__difference_total : '0));
    assert ((valid[6] ? gold__u_butterfly__weight_real : '0)
            == (valid[6] ? gate__u_butterfly__weight_real : '0));
    assert ((valid[6] ? gold__u_butterfly__weight_difference : '0)
            == (valid[6] ? gate__u_butterfly__weight_difference : '0));
    assert ((valid[6] ? gold__u_butterfly__weight_sum : '0)
            == (valid[6] ? gate__u_butterfly__weight_sum : '0));
    assert ((valid[7] ? gold__u_butterfly__u_multiply_common__partial_low : '0)
            == (valid[7] ? gate__u_butterfly__u_multiply_common__partial_low : '0));
    assert ((valid[7] ? gold__u_butterfly__u_multiply_common__partial_middle : '0)
            == (valid[7] ? gate__u_butterfly__u_multiply_common__partial_middle : '0));
    assert ((valid[7] ? gold__u_butterfly__u_multiply_common__partial_high : '0)
            == (valid[7] ? gate__u_butterfly__u_multiply_common__partial_high : '0));
    assert ((valid[7] ? gold__u_butterfly__u_multiply_real__partial_low : '0)
            == (valid[7] ? gate__u_butterfly__u_multiply_real__partial_low : '0));
    assert ((valid[7] ? gold__u_butterfly__u_multiply_real__partial_middle : '0)
            == (valid[7] ? gate__u_butterfly__u_multiply_real__partial_middle : '0));
    assert ((valid[7] ? gold__u_butterfly__u_multiply_real__partial_high : '0)
            == (valid[7] ? gate__u_butterfly__u_multiply_real__partial_high : '0));
    assert ((valid[7] ? gold__u_butterfly__u_multiply_imag__partial_low : '0)
            == (valid[7] ? gate__u_butterfly__u_multiply_imag__partial_low : '0));
    assert ((valid[7] ? gold__u_butterfly__u_multiply_imag__partial_middle : '0)
            == (valid[7] ? gate__u_butterfly__u_multiply_imag__partial_middle : '0));
    assert ((valid[7] ? gold__u_butterfly__u_multiply_imag__partial_high : '0)
            == (valid[7] ? gate__u_butterfly__u_multiply_imag__partial_high : '0));
    assert ((valid[7] ? gold__u_butterfly__sum_delay_1 : '0)
            == (valid[7] ? gate__u_butterfly__sum_delay_1 : '0));
    assert ((valid[8] ? gold__u_butterfly__u_multiply_common__product : '0)
            == (valid[8] ? gate__u_butterfly__u_multiply_common__product : '0));
    assert ((valid[8] ? gold__u_butterfly__u_multiply_real__product : '0)
            == (valid[8] ? gate__u_butterfly__u_multiply_real__product : '0));
    assert ((valid[8] ? gold__u_butterfly__u_multiply_imag__product : '0)
            == (valid[8] ? gate__u_butterfly__u_multiply_imag__product : '0));
    assert ((valid[8] ? gold__u_butterfly__sum_delay_2 : '0)
            == (valid[8] ? gate__u_butterfly__sum_delay_2 : '0));
    assert ((valid[9] ? gold__u_butterfly__sum_data : '0) == (valid[9] ? gate__u_butterfly__sum_data : '0));
    assert ((valid[9] ? gold__u_butterfly__product_data : '0)
            == (valid[9] ? gate__u_butterfly__product_data : '0));
  end

  // CONTROL PIPELINE
  for (genvar index = 1; index <= 8; index++) begin : butterfly_stages
    always @* if (settled)
      assert ((valid[index] ? gold__u_sequencer__butterfly_pipe[(8 - index) * 10 +: 10] : '0)
              == (valid[index] ? gate__u_sequencer__butterfly_pipe[(8 - index) * 10 +: 10] : '0));
  end

  for (genvar index = 1; index <= 4; index++) begin : zero_stages
    always @* if (settled)
      assert ((valid[index] ? gold__u_sequencer__zero_pipe[(4 - index) * 2 +: 2] : '0)
              == (valid[index] ? gate__u_sequencer__zero_pipe[(4 - index) * 2 +: 2] : '0));
  end

  for (genvar index = 2; index <= 5; index++) begin : rotate_stages
    always @* if (settled)
      assert ((valid[index] && gold__u_sequencer__rotate_pipe[index - 2])
              == (valid[index] && gate__u_sequencer__rotate_pipe[index - 2]));
  end

endmodule
