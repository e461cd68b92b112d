module invariants (
  input logic        settled,

  input logic [7:0]  gold__host_out_data,
  input logic [7:0]  gate__host_out_data,
  input logic        gold__host_out_valid,
  input logic        gate__host_out_valid,
  input logic [7:0]  gold__in_data,
  input logic [7:0]  gate__in_data,
  input logic        gold__in_valid,
  input logic        gate__in_valid,

  input logic        gold__u_receiver__write_valid,
  input logic        gate__u_receiver__write_valid,
  input logic        gold__u_receiver__read_valid,
  input logic        gate__u_receiver__read_valid,
  input logic [5:0]  gold__u_receiver__address,
  input logic [5:0]  gate__u_receiver__address,
  input logic [31:0] gold__u_receiver__write_data,
  input logic [31:0] gate__u_receiver__write_data,
  input logic        gold__u_receiver__header_error,
  input logic        gate__u_receiver__header_error,
  input logic [1:0]  gold__u_receiver__state,
  input logic [1:0]  gate__u_receiver__state,
  input logic [7:0]  gold__u_receiver__words_left,
  input logic [7:0]  gate__u_receiver__words_left,
  input logic [1:0]  gold__u_receiver__byte_index,
  input logic [1:0]  gate__u_receiver__byte_index,
  input logic [23:0] gold__u_receiver__word_low,
  input logic [23:0] gate__u_receiver__word_low,

  input logic [7:0]  gold__u_registers__flags,
  input logic [7:0]  gate__u_registers__flags,
  input logic        gold__u_registers__run,
  input logic        gate__u_registers__run,
  input logic        gold__u_registers__capture_reset_request,
  input logic        gate__u_registers__capture_reset_request,
  input logic        gold__u_registers__stopped,
  input logic        gate__u_registers__stopped,
  input logic [13:0] gold__u_registers__threshold,
  input logic [13:0] gate__u_registers__threshold,
  input logic [11:0] gold__u_registers__window_length,
  input logic [11:0] gate__u_registers__window_length,
  input logic [31:0] gold__u_registers__interp_gain,
  input logic [31:0] gate__u_registers__interp_gain,
  input logic [19:0] gold__u_registers__start_tooth,
  input logic [19:0] gate__u_registers__start_tooth,
  input logic [15:0] gold__u_registers__config_count,
  input logic [15:0] gate__u_registers__config_count,
  input logic        gold__u_registers__table_write,
  input logic        gate__u_registers__table_write,
  input logic        gold__u_registers__table_select,
  input logic        gate__u_registers__table_select,
  input logic [8:0]  gold__u_registers__table_address,
  input logic [8:0]  gate__u_registers__table_address,
  input logic        gold__u_registers__window_loaded,
  input logic        gate__u_registers__window_loaded,
  input logic        gold__u_registers__twiddle_loaded,
  input logic        gate__u_registers__twiddle_loaded,
  input logic [15:0] gold__u_registers__sweep_count,
  input logic [15:0] gate__u_registers__sweep_count,

  input logic        gold__u_transmitter__strobe_late,
  input logic        gate__u_transmitter__strobe_late,
  input logic        gold__u_transmitter__send_step,
  input logic        gate__u_transmitter__send_step,
  input logic        gold__u_transmitter__reply_full,
  input logic        gate__u_transmitter__reply_full,
  input logic [5:0]  gold__u_transmitter__reply_address_held,
  input logic [5:0]  gate__u_transmitter__reply_address_held,
  input logic [31:0] gold__u_transmitter__reply_value_held,
  input logic [31:0] gate__u_transmitter__reply_value_held,
  input logic        gold__u_transmitter__record_ready,
  input logic        gate__u_transmitter__record_ready,
  input logic        gold__u_transmitter__record_full,
  input logic        gate__u_transmitter__record_full,
  input logic [7:0]  gold__u_transmitter__held_sequence,
  input logic [7:0]  gate__u_transmitter__held_sequence,
  input logic [3:0]  gold__u_transmitter__held_flags,
  input logic [3:0]  gate__u_transmitter__held_flags,
  input logic [7:0]  gold__u_transmitter__held_config_count,
  input logic [7:0]  gate__u_transmitter__held_config_count,
  input logic [10:0] gold__u_transmitter__held_teeth,
  input logic [10:0] gate__u_transmitter__held_teeth,
  input logic [4:0]  gold__u_transmitter__held_exponent,
  input logic [4:0]  gate__u_transmitter__held_exponent,
  input logic [20:0] gold__u_transmitter__held_position,
  input logic [20:0] gate__u_transmitter__held_position,
  input logic [15:0] gold__u_transmitter__held_phase,
  input logic [15:0] gate__u_transmitter__held_phase,
  input logic [31:0] gold__u_transmitter__held_range,
  input logic [31:0] gate__u_transmitter__held_range,
  input logic [7:0]  gold__u_transmitter__send_data,
  input logic [7:0]  gate__u_transmitter__send_data,
  input logic        gold__u_transmitter__send_valid,
  input logic        gate__u_transmitter__send_valid,
  input logic [1:0]  gold__u_transmitter__sending,
  input logic [1:0]  gate__u_transmitter__sending,
  input logic [3:0]  gold__u_transmitter__index,
  input logic [3:0]  gate__u_transmitter__index
);

  always @* if (settled) begin

    // PIN REGISTERS
    assert (gold__host_out_data == gate__host_out_data);
    assert (gold__host_out_valid == gate__host_out_valid);
    assert (gold__in_data == gate__in_data);
    assert (gold__in_valid == gate__in_valid);

    // RECEIVER
    assert (gold__u_receiver__write_valid == gate__u_receiver__write_valid);
    assert (gold__u_receiver__read_valid == gate__u_receiver__read_valid);
    assert (gold__u_receiver__address == gate__u_receiver__address);
    assert (gold__u_receiver__write_data == gate__u_receiver__write_data);
    assert (gold__u_receiver__header_error == gate__u_receiver__header_error);
    assert (gold__u_receiver__state == gate__u_receiver__state);
    assert (gold__u_receiver__words_left == gate__u_receiver__words_left);
    assert (gold__u_receiver__byte_index == gate__u_receiver__byte_index);
    assert (gold__u_receiver__word_low == gate__u_receiver__word_low);

    // REGISTERS
    assert (gold__u_registers__flags == gate__u_registers__flags);
    assert (gold__u_registers__run == gate__u_registers__run);
    assert (gold__u_registers__capture_reset_request == gate__u_registers__capture_reset_request);
    assert (gold__u_registers__stopped == gate__u_registers__stopped);
    assert (gold__u_registers__table_write == gate__u_registers__table_write);
    assert (gold__u_registers__window_loaded == gate__u_registers__window_loaded);
    assert (gold__u_registers__twiddle_loaded == gate__u_registers__twiddle_loaded);
    assert (gold__u_registers__sweep_count == gate__u_registers__sweep_count);

    // CONFIGURATION GATE
    // 2.1 loads these registers only on a configuration write or a table write pulse, and both
    // open the gate, so each one equals its 2.1 partner in every cycle.
    assert (gold__u_registers__threshold == gate__u_registers__threshold);
    assert (gold__u_registers__window_length == gate__u_registers__window_length);
    assert (gold__u_registers__interp_gain == gate__u_registers__interp_gain);
    assert (gold__u_registers__start_tooth == gate__u_registers__start_tooth);
    assert (gold__u_registers__config_count == gate__u_registers__config_count);
    assert (gold__u_registers__table_select == gate__u_registers__table_select);
    assert (gold__u_registers__table_address == gate__u_registers__table_address);

    // TRANSMITTER
    assert (gold__u_transmitter__strobe_late == gate__u_transmitter__strobe_late);
    assert (gold__u_transmitter__send_step == gate__u_transmitter__send_step);
    assert (gold__u_transmitter__reply_full == gate__u_transmitter__reply_full);
    assert (gold__u_transmitter__reply_address_held == gate__u_transmitter__reply_address_held);
    assert (gold__u_transmitter__reply_value_held == gate__u_transmitter__reply_value_held);
    assert (gold__u_transmitter__record_ready == gate__u_transmitter__record_ready);
    assert (gold__u_transmitter__record_full == gate__u_transmitter__record_full);
    assert (gold__u_transmitter__held_sequence == gate__u_transmitter__held_sequence);
    assert (gold__u_transmitter__held_flags == gate__u_transmitter__held_flags);
    assert (gold__u_transmitter__held_config_count == gate__u_transmitter__held_config_count);
    assert (gold__u_transmitter__held_teeth == gate__u_transmitter__held_teeth);
    assert (gold__u_transmitter__held_exponent == gate__u_transmitter__held_exponent);
    assert (gold__u_transmitter__held_position == gate__u_transmitter__held_position);
    assert (gold__u_transmitter__held_phase == gate__u_transmitter__held_phase);
    assert (gold__u_transmitter__held_range == gate__u_transmitter__held_range);
    assert (gold__u_transmitter__send_data == gate__u_transmitter__send_data);
    assert (gold__u_transmitter__send_valid == gate__u_transmitter__send_valid);
    assert (gold__u_transmitter__sending == gate__u_transmitter__sending);
    assert (gold__u_transmitter__index == gate__u_transmitter__index);

  end

endmodule
