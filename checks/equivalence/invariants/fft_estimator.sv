module invariants (
  input logic        settled,

  // INTAKE
  input logic        gold__u_fft_engine__u_intake__point_held, gate__u_fft_engine__u_intake__point_held,
  input logic [15:0] gold__u_fft_engine__u_intake__held_value, gate__u_fft_engine__u_intake__held_value,
  input logic [10:0] gold__u_fft_engine__u_intake__held_index, gate__u_fft_engine__u_intake__held_index,
  input logic        gold__u_fft_engine__u_intake__input_locked, gate__u_fft_engine__u_intake__input_locked,
  input logic [9:0]  gold__u_fft_engine__u_intake__words_read, gate__u_fft_engine__u_intake__words_read,
  input logic        gold__u_fft_engine__u_intake__input_large, gate__u_fft_engine__u_intake__input_large,
  input logic        gold__u_fft_engine__u_intake__input_medium, gate__u_fft_engine__u_intake__input_medium,
  input logic        gold__u_fft_engine__u_intake__last_valid, gate__u_fft_engine__u_intake__last_valid,
  input logic        gold__u_fft_engine__u_intake__last_half, gate__u_fft_engine__u_intake__last_half,
  input logic [8:0]  gold__u_fft_engine__u_intake__last_word, gate__u_fft_engine__u_intake__last_word,
  input logic [31:0] gold__u_fft_engine__u_intake__last_data, gate__u_fft_engine__u_intake__last_data,
  input logic        gold__u_fft_engine__u_intake__input0_enable, gate__u_fft_engine__u_intake__input0_enable,
  input logic        gold__u_fft_engine__u_intake__input0_write, gate__u_fft_engine__u_intake__input0_write,
  input logic [8:0]  gold__u_fft_engine__u_intake__input0_address, gate__u_fft_engine__u_intake__input0_address,
  input logic        gold__u_fft_engine__u_intake__input1_enable, gate__u_fft_engine__u_intake__input1_enable,
  input logic        gold__u_fft_engine__u_intake__input1_write, gate__u_fft_engine__u_intake__input1_write,
  input logic [8:0]  gold__u_fft_engine__u_intake__input1_address, gate__u_fft_engine__u_intake__input1_address,
  input logic [31:0] gold__u_fft_engine__u_intake__write_data, gate__u_fft_engine__u_intake__write_data,

  // SEQUENCER ON CLK
  input logic        gold__u_fft_engine__u_sequencer__active, gate__u_fft_engine__u_sequencer__active,
  input logic        gold__u_fft_engine__u_sequencer__sweep_dropped, gate__u_fft_engine__u_sequencer__sweep_dropped,
  input logic [11:0] gold__u_fft_engine__u_sequencer__transform_point_count, gate__u_fft_engine__u_sequencer__transform_point_count,
  input logic [10:0] gold__u_fft_engine__u_sequencer__transform_teeth, gate__u_fft_engine__u_sequencer__transform_teeth,
  input logic [3:0]  gold__u_fft_engine__u_sequencer__transform_sweep_flags, gate__u_fft_engine__u_sequencer__transform_sweep_flags,
  input logic        gold__u_fft_engine__u_sequencer__running, gate__u_fft_engine__u_sequencer__running,
  input logic [8:0]  gold__u_fft_engine__u_sequencer__valid_pipe, gate__u_fft_engine__u_sequencer__valid_pipe,
  input logic [3:0]  gold__u_fft_engine__u_sequencer__set_a_enable, gate__u_fft_engine__u_sequencer__set_a_enable,
  input logic        gold__u_fft_engine__u_sequencer__set_a_write, gate__u_fft_engine__u_sequencer__set_a_write,
  input logic [8:0]  gold__u_fft_engine__u_sequencer__set_a_address, gate__u_fft_engine__u_sequencer__set_a_address,
  input logic [7:0]  gold__u_fft_engine__u_sequencer__estimator_bank_pipe, gate__u_fft_engine__u_sequencer__estimator_bank_pipe,
  input logic        gold__u_fft_engine__u_sequencer__snoop_valid, gate__u_fft_engine__u_sequencer__snoop_valid,
  input logic        gold__u_fft_engine__u_sequencer__last_write_drive, gate__u_fft_engine__u_sequencer__last_write_drive,
  input logic        gold__u_fft_engine__u_sequencer__final_write_drive, gate__u_fft_engine__u_sequencer__final_write_drive,
  input logic        gold__u_fft_engine__u_sequencer__transform_done, gate__u_fft_engine__u_sequencer__transform_done,
  input logic        gold__u_fft_engine__u_sequencer__busy, gate__u_fft_engine__u_sequencer__busy,
  input logic        gold__u_fft_engine__u_sequencer__set_a_held, gate__u_fft_engine__u_sequencer__set_a_held,
  input logic [31:0] gold__u_fft_engine__estimator_read_data, gate__u_fft_engine__estimator_read_data,

  // SEQUENCER BEHIND THE GATE
  input logic [3:0]  gold__u_fft_engine__u_sequencer__stage, gate__u_fft_engine__u_sequencer__stage,
  input logic        gold__u_fft_engine__u_sequencer__pass_one, gate__u_fft_engine__u_sequencer__pass_one,
  input logic        gold__u_fft_engine__u_sequencer__last_pass, gate__u_fft_engine__u_sequencer__last_pass,
  input logic [10:0] gold__u_fft_engine__u_sequencer__slot, gate__u_fft_engine__u_sequencer__slot,
  input logic [79:0] gold__u_fft_engine__u_sequencer__butterfly_pipe, gate__u_fft_engine__u_sequencer__butterfly_pipe,
  input logic [7:0]  gold__u_fft_engine__u_sequencer__zero_pipe, gate__u_fft_engine__u_sequencer__zero_pipe,
  input logic [3:0]  gold__u_fft_engine__u_sequencer__rotate_pipe, gate__u_fft_engine__u_sequencer__rotate_pipe,
  input logic [3:0]  gold__u_fft_engine__u_sequencer__set_b_enable, gate__u_fft_engine__u_sequencer__set_b_enable,
  input logic        gold__u_fft_engine__u_sequencer__set_b_write, gate__u_fft_engine__u_sequencer__set_b_write,
  input logic [8:0]  gold__u_fft_engine__u_sequencer__set_b_address, gate__u_fft_engine__u_sequencer__set_b_address,
  input logic        gold__u_fft_engine__u_sequencer__twiddle_enable, gate__u_fft_engine__u_sequencer__twiddle_enable,
  input logic [8:0]  gold__u_fft_engine__u_sequencer__twiddle_address, gate__u_fft_engine__u_sequencer__twiddle_address,
  input logic [1:0]  gold__u_fft_engine__u_sequencer__pass_shift, gate__u_fft_engine__u_sequencer__pass_shift,
  input logic [4:0]  gold__u_fft_engine__u_sequencer__exponent, gate__u_fft_engine__u_sequencer__exponent,
  input logic        gold__u_fft_engine__u_sequencer__large_seen, gate__u_fft_engine__u_sequencer__large_seen,
  input logic        gold__u_fft_engine__u_sequencer__medium_seen, gate__u_fft_engine__u_sequencer__medium_seen,
  input logic [10:0] gold__u_fft_engine__u_sequencer__snoop_bin, gate__u_fft_engine__u_sequencer__snoop_bin,
  input logic [13:0] gold__u_fft_engine__u_sequencer__cycle_count, gate__u_fft_engine__u_sequencer__cycle_count,
  input logic [3:0]  gold__u_fft_engine__u_sequencer__turnaround_count, gate__u_fft_engine__u_sequencer__turnaround_count,
  input logic [3:0]  gold__u_fft_engine__u_sequencer__turnaround_worst, gate__u_fft_engine__u_sequencer__turnaround_worst,
  input logic [13:0] gold__u_fft_engine__u_sequencer__fft_cycles, gate__u_fft_engine__u_sequencer__fft_cycles,
  input logic [3:0]  gold__u_fft_engine__u_sequencer__turnaround_cycles, gate__u_fft_engine__u_sequencer__turnaround_cycles,

  // BUTTERFLY
  input logic        gold__u_fft_engine__u_butterfly__pass_one_local, gate__u_fft_engine__u_butterfly__pass_one_local,
  input logic        gold__u_fft_engine__u_butterfly__set_b_local, gate__u_fft_engine__u_butterfly__set_b_local,
  input logic [15:0] gold__u_fft_engine__u_butterfly__held_point_a, gate__u_fft_engine__u_butterfly__held_point_a,
  input logic [15:0] gold__u_fft_engine__u_butterfly__held_point_b, gate__u_fft_engine__u_butterfly__held_point_b,
  input logic [15:0] gold__u_fft_engine__u_butterfly__a_real, gate__u_fft_engine__u_butterfly__a_real,
  input logic [15:0] gold__u_fft_engine__u_butterfly__a_imag, gate__u_fft_engine__u_butterfly__a_imag,
  input logic [15:0] gold__u_fft_engine__u_butterfly__b_real, gate__u_fft_engine__u_butterfly__b_real,
  input logic [15:0] gold__u_fft_engine__u_butterfly__b_imag, gate__u_fft_engine__u_butterfly__b_imag,
  input logic        gold__u_fft_engine__u_butterfly__a_real_round, gate__u_fft_engine__u_butterfly__a_real_round,
  input logic        gold__u_fft_engine__u_butterfly__a_imag_round, gate__u_fft_engine__u_butterfly__a_imag_round,
  input logic        gold__u_fft_engine__u_butterfly__b_real_round, gate__u_fft_engine__u_butterfly__b_real_round,
  input logic        gold__u_fft_engine__u_butterfly__b_imag_round, gate__u_fft_engine__u_butterfly__b_imag_round,
  input logic [15:0] gold__u_fft_engine__u_butterfly__sum_real, gate__u_fft_engine__u_butterfly__sum_real,
  input logic [15:0] gold__u_fft_engine__u_butterfly__sum_imag, gate__u_fft_engine__u_butterfly__sum_imag,
  input logic [15:0] gold__u_fft_engine__u_butterfly__difference_real, gate__u_fft_engine__u_butterfly__difference_real,
  input logic [15:0] gold__u_fft_engine__u_butterfly__difference_imag, gate__u_fft_engine__u_butterfly__difference_imag,
  input logic [16:0] gold__u_fft_engine__u_butterfly__difference_total, gate__u_fft_engine__u_butterfly__difference_total,
  input logic [15:0] gold__u_fft_engine__u_butterfly__weight_real, gate__u_fft_engine__u_butterfly__weight_real,
  input logic [16:0] gold__u_fft_engine__u_butterfly__weight_difference, gate__u_fft_engine__u_butterfly__weight_difference,
  input logic [16:0] gold__u_fft_engine__u_butterfly__weight_sum, gate__u_fft_engine__u_butterfly__weight_sum,
  input logic [20:0] gold__u_fft_engine__u_butterfly__u_multiply_common__partial_low, gate__u_fft_engine__u_butterfly__u_multiply_common__partial_low,
  input logic [21:0] gold__u_fft_engine__u_butterfly__u_multiply_common__partial_middle, gate__u_fft_engine__u_butterfly__u_multiply_common__partial_middle,
  input logic [21:0] gold__u_fft_engine__u_butterfly__u_multiply_common__partial_high, gate__u_fft_engine__u_butterfly__u_multiply_common__partial_high,
  input logic [32:0] gold__u_fft_engine__u_butterfly__u_multiply_common__product, gate__u_fft_engine__u_butterfly__u_multiply_common__product,
  input logic [20:0] gold__u_fft_engine__u_butterfly__u_multiply_real__partial_low, gate__u_fft_engine__u_butterfly__u_multiply_real__partial_low,
  input logic [21:0] gold__u_fft_engine__u_butterfly__u_multiply_real__partial_middle, gate__u_fft_engine__u_butterfly__u_multiply_real__partial_middle,
  input logic [21:0] gold__u_fft_engine__u_butterfly__u_multiply_real__partial_high, gate__u_fft_engine__u_butterfly__u_multiply_real__partial_high,
  input logic [32:0] gold__u_fft_engine__u_butterfly__u_multiply_real__product, gate__u_fft_engine__u_butterfly__u_multiply_real__product,
  input logic [20:0] gold__u_fft_engine__u_butterfly__u_multiply_imag__partial_low, gate__u_fft_engine__u_butterfly__u_multiply_imag__partial_low,
  input logic [21:0] gold__u_fft_engine__u_butterfly__u_multiply_imag__partial_middle, gate__u_fft_engine__u_butterfly__u_multiply_imag__partial_middle,
  input logic [21:0] gold__u_fft_engine__u_butterfly__u_multiply_imag__partial_high, gate__u_fft_engine__u_butterfly__u_multiply_imag__partial_high,
  input logic [32:0] gold__u_fft_engine__u_butterfly__u_multiply_imag__product, gate__u_fft_engine__u_butterfly__u_multiply_imag__product,
  input logic [31:0] gold__u_fft_engine__u_butterfly__sum_delay_1, gate__u_fft_engine__u_butterfly__sum_delay_1,
  input logic [31:0] gold__u_fft_engine__u_butterfly__sum_delay_2, gate__u_fft_engine__u_butterfly__sum_delay_2,
  input logic [31:0] gold__u_fft_engine__u_butterfly__sum_data, gate__u_fft_engine__u_butterfly__sum_data,
  input logic [31:0] gold__u_fft_engine__u_butterfly__product_data, gate__u_fft_engine__u_butterfly__product_data,

  // ESTIMATOR ON CLK
  input logic [4:0]  gold__u_estimator__state, gate__u_estimator__state,
  input logic        gold__u_estimator__estimator_read_enable, gate__u_estimator__estimator_read_enable,
  input logic [10:0] gold__u_estimator__estimator_read_bin, gate__u_estimator__estimator_read_bin,
  input logic        gold__u_estimator__estimator_release, gate__u_estimator__estimator_release,
  input logic        gold__u_estimator__record_valid, gate__u_estimator__record_valid,
  input logic        gate__u_estimator__snoop_window,

  // ESTIMATOR BEHIND THE GATE
  input logic [2:0]  gold__u_estimator__drain_count, gate__u_estimator__drain_count,
  input logic [9:0]  gold__u_estimator__peak_bin, gate__u_estimator__peak_bin,
  input logic [1:0]  gold__u_estimator__read_count, gate__u_estimator__read_count,
  input logic [1:0]  gold__u_estimator__gather_count, gate__u_estimator__gather_count,
  input logic [4:0]  gold__u_estimator__read_pending, gate__u_estimator__read_pending,
  input logic [31:0] gold__u_estimator__lower_word, gate__u_estimator__lower_word,
  input logic [31:0] gold__u_estimator__centre_word, gate__u_estimator__centre_word,
  input logic [31:0] gold__u_estimator__upper_word, gate__u_estimator__upper_word,
  input logic [19:0] gold__u_estimator__lower_magnitude, gate__u_estimator__lower_magnitude,
  input logic [19:0] gold__u_estimator__upper_magnitude, gate__u_estimator__upper_magnitude,
  input logic [20:0] gold__u_estimator__outer_sum, gate__u_estimator__outer_sum,
  input logic [19:0] gold__u_estimator__outer_difference, gate__u_estimator__outer_difference,
  input logic        gold__u_estimator__offset_negative, gate__u_estimator__offset_negative,
  input logic [21:0] gold__u_estimator__denominator_sum, gate__u_estimator__denominator_sum,
  input logic [17:0] gold__u_estimator__raw_offset, gate__u_estimator__raw_offset,
  input logic [16:0] gold__u_estimator__offset_square, gate__u_estimator__offset_square,
  input logic [16:0] gold__u_estimator__gain, gate__u_estimator__gain,
  input logic [22:0] gold__u_estimator__scaled_offset, gate__u_estimator__scaled_offset,
  input logic [17:0] gold__u_estimator__offset, gate__u_estimator__offset,
  input logic [26:0] gold__u_estimator__position_fine, gate__u_estimator__position_fine,
  input logic [16:0] gold__u_estimator__phase_fine, gate__u_estimator__phase_fine,
  input logic [19:0] gold__u_estimator__coarse_integer, gate__u_estimator__coarse_integer,
  input logic [16:0] gold__u_estimator__coarse_difference, gate__u_estimator__coarse_difference,
  input logic        gold__u_estimator__cordic_start, gate__u_estimator__cordic_start,
  input logic        gold__u_estimator__divide_start, gate__u_estimator__divide_start,
  input logic        gold__u_estimator__multiply_start, gate__u_estimator__multiply_start,
  input logic [10:0] gold__u_estimator__record_teeth, gate__u_estimator__record_teeth,
  input logic [4:0]  gold__u_estimator__record_exponent, gate__u_estimator__record_exponent,
  input logic [20:0] gold__u_estimator__record_position, gate__u_estimator__record_position,
  input logic [15:0] gold__u_estimator__record_phase, gate__u_estimator__record_phase,
  input logic [31:0] gold__u_estimator__record_range, gate__u_estimator__record_range,
  input logic [3:0]  gold__u_estimator__record_flags, gate__u_estimator__record_flags,

  // ARITHMETIC UNITS
  input logic [20:0] gold__u_estimator__u_cordic__x, gate__u_estimator__u_cordic__x,
  input logic [20:0] gold__u_estimator__u_cordic__y, gate__u_estimator__u_cordic__y,
  input logic [19:0] gold__u_estimator__u_cordic__z, gate__u_estimator__u_cordic__z,
  input logic [3:0]  gold__u_estimator__u_cordic__step, gate__u_estimator__u_cordic__step,
  input logic        gold__u_estimator__u_cordic__running, gate__u_estimator__u_cordic__running,
  input logic        gold__u_estimator__u_cordic__done, gate__u_estimator__u_cordic__done,
  input logic [23:0] gold__u_estimator__u_divider__remainder, gate__u_estimator__u_divider__remainder,
  input logic [21:0] gold__u_estimator__u_divider__divisor, gate__u_estimator__u_divider__divisor,
  input logic [16:0] gold__u_estimator__u_divider__quotient, gate__u_estimator__u_divider__quotient,
  input logic [4:0]  gold__u_estimator__u_divider__step, gate__u_estimator__u_divider__step,
  input logic        gold__u_estimator__u_divider__running, gate__u_estimator__u_divider__running,
  input logic        gold__u_estimator__u_divider__done, gate__u_estimator__u_divider__done,
  input logic [21:0] gold__u_estimator__u_multiplier__accumulator, gate__u_estimator__u_multiplier__accumulator,
  input logic [27:0] gold__u_estimator__u_multiplier__pending, gate__u_estimator__u_multiplier__pending,
  input logic [20:0] gold__u_estimator__u_multiplier__factor, gate__u_estimator__u_multiplier__factor,
  input logic [4:0]  gold__u_estimator__u_multiplier__step, gate__u_estimator__u_multiplier__step,
  input logic [4:0]  gold__u_estimator__u_multiplier__last_step, gate__u_estimator__u_multiplier__last_step,
  input logic        gold__u_estimator__u_multiplier__running, gate__u_estimator__u_multiplier__running,
  input logic        gold__u_estimator__u_multiplier__done, gate__u_estimator__u_multiplier__done,

  // PEAK SEARCH
  input logic        gold__u_estimator__u_peak_search__point_valid, gate__u_estimator__u_peak_search__point_valid,
  input logic [9:0]  gold__u_estimator__u_peak_search__point_bin, gate__u_estimator__u_peak_search__point_bin,
  input logic [15:0] gold__u_estimator__u_peak_search__point_real, gate__u_estimator__u_peak_search__point_real,
  input logic [15:0] gold__u_estimator__u_peak_search__point_imag, gate__u_estimator__u_peak_search__point_imag,
  input logic        gold__u_estimator__u_peak_search__partial_valid, gate__u_estimator__u_peak_search__partial_valid,
  input logic [9:0]  gold__u_estimator__u_peak_search__partial_bin, gate__u_estimator__u_peak_search__partial_bin,
  input logic [15:0] gold__u_estimator__u_peak_search__real_high_square, gate__u_estimator__u_peak_search__real_high_square,
  input logic [15:0] gold__u_estimator__u_peak_search__real_low_square, gate__u_estimator__u_peak_search__real_low_square,
  input logic [15:0] gold__u_estimator__u_peak_search__real_cross, gate__u_estimator__u_peak_search__real_cross,
  input logic [15:0] gold__u_estimator__u_peak_search__imag_high_square, gate__u_estimator__u_peak_search__imag_high_square,
  input logic [15:0] gold__u_estimator__u_peak_search__imag_low_square, gate__u_estimator__u_peak_search__imag_low_square,
  input logic [15:0] gold__u_estimator__u_peak_search__imag_cross, gate__u_estimator__u_peak_search__imag_cross,
  input logic        gold__u_estimator__u_peak_search__square_valid, gate__u_estimator__u_peak_search__square_valid,
  input logic [9:0]  gold__u_estimator__u_peak_search__square_bin, gate__u_estimator__u_peak_search__square_bin,
  input logic [31:0] gold__u_estimator__u_peak_search__real_square, gate__u_estimator__u_peak_search__real_square,
  input logic [31:0] gold__u_estimator__u_peak_search__imag_square, gate__u_estimator__u_peak_search__imag_square,
  input logic        gold__u_estimator__u_peak_search__half_valid, gate__u_estimator__u_peak_search__half_valid,
  input logic [9:0]  gold__u_estimator__u_peak_search__half_bin, gate__u_estimator__u_peak_search__half_bin,
  input logic [16:0] gold__u_estimator__u_peak_search__magnitude_low, gate__u_estimator__u_peak_search__magnitude_low,
  input logic [15:0] gold__u_estimator__u_peak_search__real_square_high, gate__u_estimator__u_peak_search__real_square_high,
  input logic [15:0] gold__u_estimator__u_peak_search__imag_square_high, gate__u_estimator__u_peak_search__imag_square_high,
  input logic        gold__u_estimator__u_peak_search__magnitude_valid, gate__u_estimator__u_peak_search__magnitude_valid,
  input logic [9:0]  gold__u_estimator__u_peak_search__magnitude_bin, gate__u_estimator__u_peak_search__magnitude_bin,
  input logic [31:0] gold__u_estimator__u_peak_search__magnitude, gate__u_estimator__u_peak_search__magnitude,
  input logic [10:0] gold__u_estimator__u_peak_search__best_bin, gate__u_estimator__u_peak_search__best_bin,
  input logic [31:0] gold__u_estimator__u_peak_search__best_magnitude, gate__u_estimator__u_peak_search__best_magnitude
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

  assign valid = gate__u_fft_engine__u_sequencer__valid_pipe;
  assign transform = gate__u_fft_engine__u_sequencer__running || (valid != '0);
  assign first_slot = gate__u_fft_engine__u_sequencer__running && gate__u_fft_engine__u_sequencer__pass_one && (gate__u_fft_engine__u_sequencer__slot == '0);
  assign counted = (valid != '0) || (gate__u_fft_engine__u_sequencer__running && !first_slot);

  always @* if (settled) begin
    // Intake
    assert (gold__u_fft_engine__u_intake__point_held == gate__u_fft_engine__u_intake__point_held);
    assert (gold__u_fft_engine__u_intake__held_value == gate__u_fft_engine__u_intake__held_value);
    assert (gold__u_fft_engine__u_intake__held_index == gate__u_fft_engine__u_intake__held_index);
    assert (gold__u_fft_engine__u_intake__input_locked == gate__u_fft_engine__u_intake__input_locked);
    assert (gold__u_fft_engine__u_intake__words_read == gate__u_fft_engine__u_intake__words_read);
    assert (gold__u_fft_engine__u_intake__input_large == gate__u_fft_engine__u_intake__input_large);
    assert (gold__u_fft_engine__u_intake__input_medium == gate__u_fft_engine__u_intake__input_medium);
    assert (gold__u_fft_engine__u_intake__last_valid == gate__u_fft_engine__u_intake__last_valid);
    assert (gold__u_fft_engine__u_intake__last_half == gate__u_fft_engine__u_intake__last_half);
    assert (gold__u_fft_engine__u_intake__last_word == gate__u_fft_engine__u_intake__last_word);
    assert (gold__u_fft_engine__u_intake__last_data == gate__u_fft_engine__u_intake__last_data);
    assert (gold__u_fft_engine__u_intake__input0_enable == gate__u_fft_engine__u_intake__input0_enable);
    assert (gold__u_fft_engine__u_intake__input0_write == gate__u_fft_engine__u_intake__input0_write);
    assert (gold__u_fft_engine__u_intake__input0_address == gate__u_fft_engine__u_intake__input0_address);
    assert (gold__u_fft_engine__u_intake__input1_enable == gate__u_fft_engine__u_intake__input1_enable);
    assert (gold__u_fft_engine__u_intake__input1_write == gate__u_fft_engine__u_intake__input1_write);
    assert (gold__u_fft_engine__u_intake__input1_address == gate__u_fft_engine__u_intake__input1_address);
    assert (gold__u_fft_engine__u_intake__write_data == gate__u_fft_engine__u_intake__write_data);

    // Sequencer on clk
    assert (gold__u_fft_engine__u_sequencer__active == gate__u_fft_engine__u_sequencer__active);
    assert (gold__u_fft_engine__u_sequencer__sweep_dropped == gate__u_fft_engine__u_sequencer__sweep_dropped);
    assert (gold__u_fft_engine__u_sequencer__transform_point_count == gate__u_fft_engine__u_sequencer__transform_point_count);
    assert (gold__u_fft_engine__u_sequencer__transform_teeth == gate__u_fft_engine__u_sequencer__transform_teeth);
    assert (gold__u_fft_engine__u_sequencer__transform_sweep_flags == gate__u_fft_engine__u_sequencer__transform_sweep_flags);
    assert (gold__u_fft_engine__u_sequencer__running == gate__u_fft_engine__u_sequencer__running);
    assert (gold__u_fft_engine__u_sequencer__valid_pipe == gate__u_fft_engine__u_sequencer__valid_pipe);
    assert (gold__u_fft_engine__u_sequencer__set_a_enable == gate__u_fft_engine__u_sequencer__set_a_enable);
    assert (gold__u_fft_engine__u_sequencer__set_a_write == gate__u_fft_engine__u_sequencer__set_a_write);
    assert (gold__u_fft_engine__u_sequencer__set_a_address == gate__u_fft_engine__u_sequencer__set_a_address);
    assert (gold__u_fft_engine__u_sequencer__estimator_bank_pipe == gate__u_fft_engine__u_sequencer__estimator_bank_pipe);
    assert (gold__u_fft_engine__u_sequencer__snoop_valid == gate__u_fft_engine__u_sequencer__snoop_valid);
    assert (gold__u_fft_engine__u_sequencer__last_write_drive == gate__u_fft_engine__u_sequencer__last_write_drive);
    assert (gold__u_fft_engine__u_sequencer__final_write_drive == gate__u_fft_engine__u_sequencer__final_write_drive);
    assert (gold__u_fft_engine__u_sequencer__transform_done == gate__u_fft_engine__u_sequencer__transform_done);
    assert (gold__u_fft_engine__u_sequencer__busy == gate__u_fft_engine__u_sequencer__busy);
    assert (gold__u_fft_engine__u_sequencer__set_a_held == gate__u_fft_engine__u_sequencer__set_a_held);
    assert (gold__u_fft_engine__estimator_read_data == gate__u_fft_engine__estimator_read_data);

    // Port and drive bits of the gated copy
    assert (gate__u_fft_engine__u_sequencer__twiddle_enable == valid[2]);
    if (gate__u_fft_engine__u_sequencer__set_b_enable != '0) assert (valid[1] || valid[9]);
    if (gate__u_fft_engine__u_sequencer__set_b_write) assert (valid[9]);
    if (gate__u_fft_engine__u_sequencer__set_a_write) assert (valid[9]);
    if (gate__u_fft_engine__u_sequencer__snoop_valid) assert (valid[9]);
    if (gate__u_fft_engine__u_sequencer__last_write_drive) assert (valid[9]);
    if (gate__u_fft_engine__u_sequencer__final_write_drive) assert (valid[9]);

    // Gated registers that 2.1 also holds
    assert (gold__u_fft_engine__u_sequencer__stage == gate__u_fft_engine__u_sequencer__stage);
    assert (gold__u_fft_engine__u_sequencer__pass_one == gate__u_fft_engine__u_sequencer__pass_one);
    assert (gold__u_fft_engine__u_sequencer__last_pass == gate__u_fft_engine__u_sequencer__last_pass);
    assert (gold__u_fft_engine__u_sequencer__slot == gate__u_fft_engine__u_sequencer__slot);
    assert (gold__u_fft_engine__u_sequencer__set_b_enable == gate__u_fft_engine__u_sequencer__set_b_enable);
    assert (gold__u_fft_engine__u_sequencer__set_b_write == gate__u_fft_engine__u_sequencer__set_b_write);
    assert (gold__u_fft_engine__u_sequencer__set_b_address == gate__u_fft_engine__u_sequencer__set_b_address);
    assert (gold__u_fft_engine__u_sequencer__twiddle_enable == gate__u_fft_engine__u_sequencer__twiddle_enable);
    assert (gold__u_fft_engine__u_sequencer__pass_shift == gate__u_fft_engine__u_sequencer__pass_shift);
    assert (gold__u_fft_engine__u_sequencer__exponent == gate__u_fft_engine__u_sequencer__exponent);
    assert (gold__u_fft_engine__u_sequencer__large_seen == gate__u_fft_engine__u_sequencer__large_seen);
    assert (gold__u_fft_engine__u_sequencer__medium_seen == gate__u_fft_engine__u_sequencer__medium_seen);
    assert (gold__u_fft_engine__u_sequencer__turnaround_worst == gate__u_fft_engine__u_sequencer__turnaround_worst);
    assert (gold__u_fft_engine__u_sequencer__fft_cycles == gate__u_fft_engine__u_sequencer__fft_cycles);
    assert (gold__u_fft_engine__u_sequencer__turnaround_cycles == gate__u_fft_engine__u_sequencer__turnaround_cycles);

    // Counts within a transform
    // 2.1 counts turnaround_count on to 15 while the gate is off, and the first read of a transform,
    // in its first slot, sets both copies to 1 again.
    assert ((transform ? gold__u_fft_engine__u_sequencer__cycle_count : '0)
            == (transform ? gate__u_fft_engine__u_sequencer__cycle_count : '0));
    assert ((counted ? gold__u_fft_engine__u_sequencer__turnaround_count : '0)
            == (counted ? gate__u_fft_engine__u_sequencer__turnaround_count : '0));

    // Twiddle address and snoop bin
    assert ((valid[2] ? gold__u_fft_engine__u_sequencer__twiddle_address : '0)
            == (valid[2] ? gate__u_fft_engine__u_sequencer__twiddle_address : '0));
    assert ((valid[9] ? gold__u_fft_engine__u_sequencer__snoop_bin : '0) == (valid[9] ? gate__u_fft_engine__u_sequencer__snoop_bin : '0));

    // Butterfly stages
    // 2.1 loads set_b_local in the first cycle after reset, and the gated copy only at the next transform.
    assert ((transform ? gold__u_fft_engine__u_butterfly__pass_one_local : '0)
            == (transform ? gate__u_fft_engine__u_butterfly__pass_one_local : '0));
    assert ((transform ? gold__u_fft_engine__u_butterfly__set_b_local : '0)
            == (transform ? gate__u_fft_engine__u_butterfly__set_b_local : '0));
    assert ((valid != '0 ? gold__u_fft_engine__u_butterfly__held_point_a : '0)
            == (valid != '0 ? gate__u_fft_engine__u_butterfly__held_point_a : '0));
    assert ((valid != '0 ? gold__u_fft_engine__u_butterfly__held_point_b : '0)
            == (valid != '0 ? gate__u_fft_engine__u_butterfly__held_point_b : '0));
    assert ((valid[5] ? gold__u_fft_engine__u_butterfly__a_real : '0) == (valid[5] ? gate__u_fft_engine__u_butterfly__a_real : '0));
    assert ((valid[5] ? gold__u_fft_engine__u_butterfly__a_imag : '0) == (valid[5] ? gate__u_fft_engine__u_butterfly__a_imag : '0));
    assert ((valid[5] ? gold__u_fft_engine__u_butterfly__b_real : '0) == (valid[5] ? gate__u_fft_engine__u_butterfly__b_real : '0));
    assert ((valid[5] ? gold__u_fft_engine__u_butterfly__b_imag : '0) == (valid[5] ? gate__u_fft_engine__u_butterfly__b_imag : '0));
    assert ((valid[5] ? gold__u_fft_engine__u_butterfly__a_real_round : '0)
            == (valid[5] ? gate__u_fft_engine__u_butterfly__a_real_round : '0));
    assert ((valid[5] ? gold__u_fft_engine__u_butterfly__a_imag_round : '0)
            == (valid[5] ? gate__u_fft_engine__u_butterfly__a_imag_round : '0));
    assert ((valid[5] ? gold__u_fft_engine__u_butterfly__b_real_round : '0)
            == (valid[5] ? gate__u_fft_engine__u_butterfly__b_real_round : '0));
    assert ((valid[5] ? gold__u_fft_engine__u_butterfly__b_imag_round : '0)
            == (valid[5] ? gate__u_fft_engine__u_butterfly__b_imag_round : '0));
    assert ((valid[6] ? gold__u_fft_engine__u_butterfly__sum_real : '0) == (valid[6] ? gate__u_fft_engine__u_butterfly__sum_real : '0));
    assert ((valid[6] ? gold__u_fft_engine__u_butterfly__sum_imag : '0) == (valid[6] ? gate__u_fft_engine__u_butterfly__sum_imag : '0));
    assert ((valid[6] ? gold__u_fft_engine__u_butterfly__difference_real : '0)
            == (valid[6] ? gate__u_fft_engine__u_butterfly__difference_real : '0));
    assert ((valid[6] ? gold__u_fft_engine__u_butterfly__difference_imag : '0)
            == (valid[6] ? gate__u_fft_engine__u_butterfly__difference_imag : '0));
    assert ((valid[6] ? gold__u_fft_engine__u_butterfly__difference_total : '0)
            == (valid[6] ? gate__u_fft_engine__u_butterfly__difference_total : '0));
    assert ((valid[6] ? gold__u_fft_engine__u_butterfly__weight_real : '0)
            == (valid[6] ? gate__u_fft_engine__u_butterfly__weight_real : '0));
    assert ((valid[6] ? gold__u_fft_engine__u_butterfly__weight_difference : '0)
            == (valid[6] ? gate__u_fft_engine__u_butterfly__weight_difference : '0));
    assert ((valid[6] ? gold__u_fft_engine__u_butterfly__weight_sum : '0)
            == (valid[6] ? gate__u_fft_engine__u_butterfly__weight_sum : '0));
    assert ((valid[7] ? gold__u_fft_engine__u_butterfly__u_multiply_common__partial_low : '0)
            == (valid[7] ? gate__u_fft_engine__u_butterfly__u_multiply_common__partial_low : '0));
    assert ((valid[7] ? gold__u_fft_engine__u_butterfly__u_multiply_common__partial_middle : '0)
            == (valid[7] ? gate__u_fft_engine__u_butterfly__u_multiply_common__partial_middle : '0));
    assert ((valid[7] ? gold__u_fft_engine__u_butterfly__u_multiply_common__partial_high : '0)
            == (valid[7] ? gate__u_fft_engine__u_butterfly__u_multiply_common__partial_high : '0));
    assert ((valid[7] ? gold__u_fft_engine__u_butterfly__u_multiply_real__partial_low : '0)
            == (valid[7] ? gate__u_fft_engine__u_butterfly__u_multiply_real__partial_low : '0));
    assert ((valid[7] ? gold__u_fft_engine__u_butterfly__u_multiply_real__partial_middle : '0)
            == (valid[7] ? gate__u_fft_engine__u_butterfly__u_multiply_real__partial_middle : '0));
    assert ((valid[7] ? gold__u_fft_engine__u_butterfly__u_multiply_real__partial_high : '0)
            == (valid[7] ? gate__u_fft_engine__u_butterfly__u_multiply_real__partial_high : '0));
    assert ((valid[7] ? gold__u_fft_engine__u_butterfly__u_multiply_imag__partial_low : '0)
            == (valid[7] ? gate__u_fft_engine__u_butterfly__u_multiply_imag__partial_low : '0));
    assert ((valid[7] ? gold__u_fft_engine__u_butterfly__u_multiply_imag__partial_middle : '0)
            == (valid[7] ? gate__u_fft_engine__u_butterfly__u_multiply_imag__partial_middle : '0));
    assert ((valid[7] ? gold__u_fft_engine__u_butterfly__u_multiply_imag__partial_high : '0)
            == (valid[7] ? gate__u_fft_engine__u_butterfly__u_multiply_imag__partial_high : '0));
    assert ((valid[7] ? gold__u_fft_engine__u_butterfly__sum_delay_1 : '0)
            == (valid[7] ? gate__u_fft_engine__u_butterfly__sum_delay_1 : '0));
    assert ((valid[8] ? gold__u_fft_engine__u_butterfly__u_multiply_common__product : '0)
            == (valid[8] ? gate__u_fft_engine__u_butterfly__u_multiply_common__product : '0));
    assert ((valid[8] ? gold__u_fft_engine__u_butterfly__u_multiply_real__product : '0)
            == (valid[8] ? gate__u_fft_engine__u_butterfly__u_multiply_real__product : '0));
    assert ((valid[8] ? gold__u_fft_engine__u_butterfly__u_multiply_imag__product : '0)
            == (valid[8] ? gate__u_fft_engine__u_butterfly__u_multiply_imag__product : '0));
    assert ((valid[8] ? gold__u_fft_engine__u_butterfly__sum_delay_2 : '0)
            == (valid[8] ? gate__u_fft_engine__u_butterfly__sum_delay_2 : '0));
    assert ((valid[9] ? gold__u_fft_engine__u_butterfly__sum_data : '0) == (valid[9] ? gate__u_fft_engine__u_butterfly__sum_data : '0));
    assert ((valid[9] ? gold__u_fft_engine__u_butterfly__product_data : '0)
            == (valid[9] ? gate__u_fft_engine__u_butterfly__product_data : '0));
  end

  // CONTROL PIPELINE
  for (genvar index = 1; index <= 8; index++) begin : butterfly_stages
    always @* if (settled)
      assert ((valid[index] ? gold__u_fft_engine__u_sequencer__butterfly_pipe[(8 - index) * 10 +: 10] : '0)
              == (valid[index] ? gate__u_fft_engine__u_sequencer__butterfly_pipe[(8 - index) * 10 +: 10] : '0));
  end

  for (genvar index = 1; index <= 4; index++) begin : zero_stages
    always @* if (settled)
      assert ((valid[index] ? gold__u_fft_engine__u_sequencer__zero_pipe[(4 - index) * 2 +: 2] : '0)
              == (valid[index] ? gate__u_fft_engine__u_sequencer__zero_pipe[(4 - index) * 2 +: 2] : '0));
  end

  for (genvar index = 2; index <= 5; index++) begin : rotate_stages
    always @* if (settled)
      assert ((valid[index] && gold__u_fft_engine__u_sequencer__rotate_pipe[index - 2])
              == (valid[index] && gate__u_fft_engine__u_sequencer__rotate_pipe[index - 2]));
  end

  // ESTIMATOR STATES
  localparam logic [4:0] IDLE = 5'd0, DRAIN = 5'd1, READ = 5'd2, GATHER = 5'd3, CORDIC_LOWER = 5'd4,
                         CORDIC_CENTRE = 5'd6, DIVIDE = 5'd9, SQUARE = 5'd11, CUBIC = 5'd12, SCALE = 5'd13,
                         CENTRE_SHIFT = 5'd15, COARSE = 5'd17, OUTPUT = 5'd19;

  logic [4:0] state;
  logic [4:0] pending;
  logic       point_valid;
  logic       partial_valid;
  logic       square_valid;
  logic       half_valid;
  logic       magnitude_valid;
  logic       search_valid;

  assign state = gate__u_estimator__state;
  assign pending = gate__u_estimator__read_pending;
  assign point_valid = gate__u_estimator__u_peak_search__point_valid;
  assign partial_valid = gate__u_estimator__u_peak_search__partial_valid;
  assign square_valid = gate__u_estimator__u_peak_search__square_valid;
  assign half_valid = gate__u_estimator__u_peak_search__half_valid;
  assign magnitude_valid = gate__u_estimator__u_peak_search__magnitude_valid;
  assign search_valid = point_valid || partial_valid || square_valid || half_valid || magnitude_valid;

  always @* if (settled) begin
    // Estimator, equal in every register but the search stages
    assert (gold__u_estimator__state == gate__u_estimator__state);
    assert (gold__u_estimator__estimator_read_enable == gate__u_estimator__estimator_read_enable);
    assert (gold__u_estimator__estimator_read_bin == gate__u_estimator__estimator_read_bin);
    assert (gold__u_estimator__estimator_release == gate__u_estimator__estimator_release);
    assert (gold__u_estimator__record_valid == gate__u_estimator__record_valid);
    assert (gold__u_estimator__drain_count == gate__u_estimator__drain_count);
    assert (gold__u_estimator__peak_bin == gate__u_estimator__peak_bin);
    assert (gold__u_estimator__read_count == gate__u_estimator__read_count);
    assert (gold__u_estimator__gather_count == gate__u_estimator__gather_count);
    assert (gold__u_estimator__read_pending == gate__u_estimator__read_pending);
    assert (gold__u_estimator__lower_word == gate__u_estimator__lower_word);
    assert (gold__u_estimator__centre_word == gate__u_estimator__centre_word);
    assert (gold__u_estimator__upper_word == gate__u_estimator__upper_word);
    assert (gold__u_estimator__lower_magnitude == gate__u_estimator__lower_magnitude);
    assert (gold__u_estimator__upper_magnitude == gate__u_estimator__upper_magnitude);
    assert (gold__u_estimator__outer_sum == gate__u_estimator__outer_sum);
    assert (gold__u_estimator__outer_difference == gate__u_estimator__outer_difference);
    assert (gold__u_estimator__offset_negative == gate__u_estimator__offset_negative);
    assert (gold__u_estimator__denominator_sum == gate__u_estimator__denominator_sum);
    assert (gold__u_estimator__raw_offset == gate__u_estimator__raw_offset);
    assert (gold__u_estimator__offset_square == gate__u_estimator__offset_square);
    assert (gold__u_estimator__gain == gate__u_estimator__gain);
    assert (gold__u_estimator__scaled_offset == gate__u_estimator__scaled_offset);
    assert (gold__u_estimator__offset == gate__u_estimator__offset);
    assert (gold__u_estimator__position_fine == gate__u_estimator__position_fine);
    assert (gold__u_estimator__phase_fine == gate__u_estimator__phase_fine);
    assert (gold__u_estimator__coarse_integer == gate__u_estimator__coarse_integer);
    assert (gold__u_estimator__coarse_difference == gate__u_estimator__coarse_difference);
    assert (gold__u_estimator__cordic_start == gate__u_estimator__cordic_start);
    assert (gold__u_estimator__divide_start == gate__u_estimator__divide_start);
    assert (gold__u_estimator__multiply_start == gate__u_estimator__multiply_start);
    assert (gold__u_estimator__record_teeth == gate__u_estimator__record_teeth);
    assert (gold__u_estimator__record_exponent == gate__u_estimator__record_exponent);
    assert (gold__u_estimator__record_position == gate__u_estimator__record_position);
    assert (gold__u_estimator__record_phase == gate__u_estimator__record_phase);
    assert (gold__u_estimator__record_range == gate__u_estimator__record_range);
    assert (gold__u_estimator__record_flags == gate__u_estimator__record_flags);
    assert (gold__u_estimator__u_cordic__x == gate__u_estimator__u_cordic__x);
    assert (gold__u_estimator__u_cordic__y == gate__u_estimator__u_cordic__y);
    assert (gold__u_estimator__u_cordic__z == gate__u_estimator__u_cordic__z);
    assert (gold__u_estimator__u_cordic__step == gate__u_estimator__u_cordic__step);
    assert (gold__u_estimator__u_cordic__running == gate__u_estimator__u_cordic__running);
    assert (gold__u_estimator__u_cordic__done == gate__u_estimator__u_cordic__done);
    assert (gold__u_estimator__u_divider__remainder == gate__u_estimator__u_divider__remainder);
    assert (gold__u_estimator__u_divider__divisor == gate__u_estimator__u_divider__divisor);
    assert (gold__u_estimator__u_divider__quotient == gate__u_estimator__u_divider__quotient);
    assert (gold__u_estimator__u_divider__step == gate__u_estimator__u_divider__step);
    assert (gold__u_estimator__u_divider__running == gate__u_estimator__u_divider__running);
    assert (gold__u_estimator__u_divider__done == gate__u_estimator__u_divider__done);
    assert (gold__u_estimator__u_multiplier__accumulator == gate__u_estimator__u_multiplier__accumulator);
    assert (gold__u_estimator__u_multiplier__pending == gate__u_estimator__u_multiplier__pending);
    assert (gold__u_estimator__u_multiplier__factor == gate__u_estimator__u_multiplier__factor);
    assert (gold__u_estimator__u_multiplier__step == gate__u_estimator__u_multiplier__step);
    assert (gold__u_estimator__u_multiplier__last_step == gate__u_estimator__u_multiplier__last_step);
    assert (gold__u_estimator__u_multiplier__running == gate__u_estimator__u_multiplier__running);
    assert (gold__u_estimator__u_multiplier__done == gate__u_estimator__u_multiplier__done);
    assert (gold__u_estimator__u_peak_search__point_valid == gate__u_estimator__u_peak_search__point_valid);
    assert (gold__u_estimator__u_peak_search__partial_valid == gate__u_estimator__u_peak_search__partial_valid);
    assert (gold__u_estimator__u_peak_search__square_valid == gate__u_estimator__u_peak_search__square_valid);
    assert (gold__u_estimator__u_peak_search__half_valid == gate__u_estimator__u_peak_search__half_valid);
    assert (gold__u_estimator__u_peak_search__magnitude_valid == gate__u_estimator__u_peak_search__magnitude_valid);
    assert (gold__u_estimator__u_peak_search__best_bin == gate__u_estimator__u_peak_search__best_bin);
    assert (gold__u_estimator__u_peak_search__best_magnitude == gate__u_estimator__u_peak_search__best_magnitude);

    // Search stages, equal with their valid bit
    assert ((point_valid ? gold__u_estimator__u_peak_search__point_bin : '0)
            == (point_valid ? gate__u_estimator__u_peak_search__point_bin : '0));
    assert ((point_valid ? gold__u_estimator__u_peak_search__point_real : '0)
            == (point_valid ? gate__u_estimator__u_peak_search__point_real : '0));
    assert ((point_valid ? gold__u_estimator__u_peak_search__point_imag : '0)
            == (point_valid ? gate__u_estimator__u_peak_search__point_imag : '0));
    assert ((partial_valid ? gold__u_estimator__u_peak_search__partial_bin : '0)
            == (partial_valid ? gate__u_estimator__u_peak_search__partial_bin : '0));
    assert ((partial_valid ? gold__u_estimator__u_peak_search__real_high_square : '0)
            == (partial_valid ? gate__u_estimator__u_peak_search__real_high_square : '0));
    assert ((partial_valid ? gold__u_estimator__u_peak_search__real_low_square : '0)
            == (partial_valid ? gate__u_estimator__u_peak_search__real_low_square : '0));
    assert ((partial_valid ? gold__u_estimator__u_peak_search__real_cross : '0)
            == (partial_valid ? gate__u_estimator__u_peak_search__real_cross : '0));
    assert ((partial_valid ? gold__u_estimator__u_peak_search__imag_high_square : '0)
            == (partial_valid ? gate__u_estimator__u_peak_search__imag_high_square : '0));
    assert ((partial_valid ? gold__u_estimator__u_peak_search__imag_low_square : '0)
            == (partial_valid ? gate__u_estimator__u_peak_search__imag_low_square : '0));
    assert ((partial_valid ? gold__u_estimator__u_peak_search__imag_cross : '0)
            == (partial_valid ? gate__u_estimator__u_peak_search__imag_cross : '0));
    assert ((square_valid ? gold__u_estimator__u_peak_search__square_bin : '0)
            == (square_valid ? gate__u_estimator__u_peak_search__square_bin : '0));
    assert ((square_valid ? gold__u_estimator__u_peak_search__real_square : '0)
            == (square_valid ? gate__u_estimator__u_peak_search__real_square : '0));
    assert ((square_valid ? gold__u_estimator__u_peak_search__imag_square : '0)
            == (square_valid ? gate__u_estimator__u_peak_search__imag_square : '0));
    assert ((half_valid ? gold__u_estimator__u_peak_search__half_bin : '0)
            == (half_valid ? gate__u_estimator__u_peak_search__half_bin : '0));
    assert ((half_valid ? gold__u_estimator__u_peak_search__magnitude_low : '0)
            == (half_valid ? gate__u_estimator__u_peak_search__magnitude_low : '0));
    assert ((half_valid ? gold__u_estimator__u_peak_search__real_square_high : '0)
            == (half_valid ? gate__u_estimator__u_peak_search__real_square_high : '0));
    assert ((half_valid ? gold__u_estimator__u_peak_search__imag_square_high : '0)
            == (half_valid ? gate__u_estimator__u_peak_search__imag_square_high : '0));
    assert ((magnitude_valid ? gold__u_estimator__u_peak_search__magnitude_bin : '0)
            == (magnitude_valid ? gate__u_estimator__u_peak_search__magnitude_bin : '0));
    assert ((magnitude_valid ? gold__u_estimator__u_peak_search__magnitude : '0)
            == (magnitude_valid ? gate__u_estimator__u_peak_search__magnitude : '0));

    // Estimator sequence, in the gated copy
    // Each arithmetic unit runs only in the states that wait for it, and the set A reads drain in
    // GATHER, so IDLE leaves nothing for 2.1 to load while the gate is off.
    assert (state <= OUTPUT);
    if (gate__u_estimator__u_cordic__running || gate__u_estimator__u_cordic__done || gate__u_estimator__cordic_start)
      assert (state >= CORDIC_LOWER && state <= CORDIC_CENTRE);
    if (gate__u_estimator__u_divider__running || gate__u_estimator__u_divider__done || gate__u_estimator__divide_start)
      assert (state == DIVIDE);
    if (gate__u_estimator__u_multiplier__running || gate__u_estimator__u_multiplier__done || gate__u_estimator__multiply_start)
      assert (state == SQUARE || state == CUBIC || state == SCALE || state == CENTRE_SHIFT || state == COARSE);
    assert (gate__u_estimator__u_cordic__running + gate__u_estimator__u_cordic__done + gate__u_estimator__cordic_start <= 2'd1);
    assert (gate__u_estimator__u_divider__running + gate__u_estimator__u_divider__done + gate__u_estimator__divide_start <= 2'd1);
    assert (gate__u_estimator__u_multiplier__running + gate__u_estimator__u_multiplier__done + gate__u_estimator__multiply_start
            <= 2'd1);
    if (state == READ) begin
      assert (gate__u_estimator__estimator_read_enable && gate__u_estimator__read_count <= 2'd2);
      assert (gate__u_estimator__gather_count == 2'd0);
      assert (pending == (5'd1 << gate__u_estimator__read_count) - 5'd1);
    end else if (state == GATHER) begin
      assert (!gate__u_estimator__estimator_read_enable);
      assert ((gate__u_estimator__gather_count == 2'd0 && (pending == 5'b00111 || pending == 5'b01110 || pending == 5'b11100))
              || (gate__u_estimator__gather_count == 2'd1 && pending == 5'b11000)
              || (gate__u_estimator__gather_count == 2'd2 && pending == 5'b10000));
    end else begin
      assert (!gate__u_estimator__estimator_read_enable && pending == '0);
    end

    // Snoop window
    // The last snoop of a transform comes with its final write, so transform_done finds the window open.
    if (gate__u_fft_engine__u_sequencer__final_write_drive) assert (gate__u_fft_engine__u_sequencer__snoop_valid);
    if (gate__u_fft_engine__u_sequencer__transform_done) assert (gate__u_estimator__snoop_window);
    if (point_valid) assert (gate__u_estimator__snoop_window);
    if (search_valid && state != DRAIN) assert (gate__u_estimator__snoop_window);
  end

endmodule
