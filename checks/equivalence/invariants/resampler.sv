module invariants (
  input logic          settled,

  // SCHEDULER AND QUEUES
  input logic [2:0]    gold__phase,
  input logic [2:0]    gate__phase,
  input logic          gold__have_marker,
  input logic          gate__have_marker,
  input logic [10:0]   gold__tooth_number,
  input logic [10:0]   gate__tooth_number,
  input logic          gold__clipped,
  input logic          gate__clipped,
  input logic          gold__overflowed,
  input logic          gate__overflowed,
  input logic [23:0]   gold__tooth_time,
  input logic [23:0]   gate__tooth_time,
  input logic [24:0]   gold__point_time,
  input logic [24:0]   gate__point_time,
  input logic [10:0]   gold__next_index,
  input logic [10:0]   gate__next_index,
  input logic [15:0]   gold__horizon,
  input logic [15:0]   gate__horizon,
  input logic [16:0]   gold__bound,
  input logic [16:0]   gate__bound,
  input logic          gold__bound_valid,
  input logic          gate__bound_valid,
  input logic          gold__aligned,
  input logic          gate__aligned,
  input logic [17:0]   gold__center,
  input logic [17:0]   gate__center,
  input logic [69:0]   gold__taps,
  input logic [69:0]   gate__taps,
  input logic [99:0]   gold__u_event_queue__entry,
  input logic [99:0]   gate__u_event_queue__entry,
  input logic [2:0]    gold__u_event_queue__read_pointer,
  input logic [2:0]    gate__u_event_queue__read_pointer,
  input logic [2:0]    gold__u_event_queue__write_pointer,
  input logic [2:0]    gate__u_event_queue__write_pointer,
  input logic          gold__u_event_queue__space,
  input logic          gate__u_event_queue__space,
  input logic [29:0]   gold__u_target_queue__entry,
  input logic [29:0]   gate__u_target_queue__entry,
  input logic [1:0]    gold__u_target_queue__read_pointer,
  input logic [1:0]    gate__u_target_queue__read_pointer,
  input logic [1:0]    gold__u_target_queue__write_pointer,
  input logic [1:0]    gate__u_target_queue__write_pointer,
  input logic          gold__u_target_queue__space,
  input logic          gate__u_target_queue__space,

  // ISSUE AND SLOTS
  input logic [69:0]   gold__filter_samples,
  input logic [69:0]   gate__filter_samples,
  input logic [7:0]    gold__filter_mu,
  input logic [7:0]    gate__filter_mu,
  input logic [14:0]   gold__valid_line,
  input logic [14:0]   gate__valid_line,
  input logic [2:0]    gold__alloc_pointer,
  input logic [2:0]    gate__alloc_pointer,
  input logic [2:0]    gold__lookup_pointer,
  input logic [2:0]    gate__lookup_pointer,
  input logic [2:0]    gold__fill_pointer,
  input logic [2:0]    gate__fill_pointer,
  input logic [2:0]    gold__read_pointer,
  input logic [2:0]    gate__read_pointer,
  input logic [3:0]    gold__slot_full,
  input logic [3:0]    gate__slot_full,
  input logic [43:0]   gold__slot_index,
  input logic [43:0]   gate__slot_index,
  input logic [63:0]   gold__slot_value,
  input logic [63:0]   gate__slot_value,

  // FARROW STAGES
  input logic [104:0]  gold__u_filter__low_sum,
  input logic [104:0]  gate__u_filter__low_sum,
  input logic [104:0]  gold__u_filter__high_sum,
  input logic [104:0]  gate__u_filter__high_sum,
  input logic [1049:0] gold__u_filter__coefficient,
  input logic [1049:0] gate__u_filter__coefficient,
  input logic [71:0]   gold__u_filter__mu_line,
  input logic [71:0]   gate__u_filter__mu_line,
  input logic [144:0]  gold__u_filter__product_low,
  input logic [144:0]  gate__u_filter__product_low,
  input logic [144:0]  gold__u_filter__product_high,
  input logic [144:0]  gate__u_filter__product_high,
  input logic [119:0]  gold__u_filter__horner,
  input logic [119:0]  gate__u_filter__horner,
  input logic [44:0]   gold__u_filter__scaled_low,
  input logic [44:0]   gate__u_filter__scaled_low,
  input logic [44:0]   gold__u_filter__scaled_high,
  input logic [44:0]   gate__u_filter__scaled_high,
  input logic [17:0]   gold__u_filter__value,
  input logic [17:0]   gate__u_filter__value,

  // WINDOW STAGES
  input logic          gold__u_window__window_enable,
  input logic          gate__u_window__window_enable,
  input logic [8:0]    gold__u_window__window_address,
  input logic [8:0]    gate__u_window__window_address,
  input logic [3:0]    gold__u_window__select_line,
  input logic [3:0]    gate__u_window__select_line,
  input logic [3:0]    gold__u_window__zero_line,
  input logic [3:0]    gate__u_window__zero_line,
  input logic [15:0]   gold__u_window__coefficient,
  input logic [15:0]   gate__u_window__coefficient,
  input logic [26:0]   gold__u_window__product_low,
  input logic [26:0]   gate__u_window__product_low,
  input logic [26:0]   gold__u_window__product_high,
  input logic [26:0]   gate__u_window__product_high,
  input logic [18:0]   gold__u_window__rounded,
  input logic [18:0]   gate__u_window__rounded
);

  logic [14:0] valid;

  assign valid = gold__valid_line;

  // UNGATED REGISTERS
  always @* if (settled) begin
    assert (gold__phase == gate__phase);
    assert (gold__have_marker == gate__have_marker);
    assert (gold__tooth_number == gate__tooth_number);
    assert (gold__clipped == gate__clipped);
    assert (gold__overflowed == gate__overflowed);
    assert (gold__tooth_time == gate__tooth_time);
    assert (gold__point_time == gate__point_time);
    assert (gold__next_index == gate__next_index);
    assert (gold__horizon == gate__horizon);
    assert (gold__bound == gate__bound);
    assert (gold__bound_valid == gate__bound_valid);
    assert (gold__aligned == gate__aligned);
    assert (gold__center == gate__center);
    assert (gold__taps == gate__taps);
    assert (gold__u_event_queue__entry == gate__u_event_queue__entry);
    assert (gold__u_event_queue__read_pointer == gate__u_event_queue__read_pointer);
    assert (gold__u_event_queue__write_pointer == gate__u_event_queue__write_pointer);
    assert (gold__u_event_queue__space == gate__u_event_queue__space);
    assert (gold__u_target_queue__entry == gate__u_target_queue__entry);
    assert (gold__u_target_queue__read_pointer == gate__u_target_queue__read_pointer);
    assert (gold__u_target_queue__write_pointer == gate__u_target_queue__write_pointer);
    assert (gold__u_target_queue__space == gate__u_target_queue__space);
    assert (gold__filter_samples == gate__filter_samples);
    assert (gold__filter_mu == gate__filter_mu);
    assert (gold__valid_line == gate__valid_line);
    assert (gold__alloc_pointer == gate__alloc_pointer);
    assert (gold__lookup_pointer == gate__lookup_pointer);
    assert (gold__fill_pointer == gate__fill_pointer);
    assert (gold__read_pointer == gate__read_pointer);
    assert (gold__slot_full == gate__slot_full);
    assert (gold__slot_index == gate__slot_index);
    assert (gold__slot_value == gate__slot_value);
    assert (gold__u_window__window_enable == gate__u_window__window_enable);
    assert (gold__u_window__window_address == gate__u_window__window_address);
  end

  // FARROW STAGES
  // A stage register of release 2.1 loads in every cycle and the gated one only with the valid
  // bit of the stage before it, so the two are equal only while the stage's own bit is set. Each
  // such relation compares the two values masked by that bit, so that the prover's signal
  // correspondence sees a pair of equal signals.
  always @* if (settled) begin
    assert ((valid[1] ? gold__u_filter__low_sum : '0) == (valid[1] ? gate__u_filter__low_sum : '0));
    assert ((valid[1] ? gold__u_filter__high_sum : '0) == (valid[1] ? gate__u_filter__high_sum : '0));
    assert ((valid[11] ? gold__u_filter__scaled_low : '0) == (valid[11] ? gate__u_filter__scaled_low : '0));
    assert ((valid[11] ? gold__u_filter__scaled_high : '0) == (valid[11] ? gate__u_filter__scaled_high : '0));
    assert ((valid[12] ? gold__u_filter__value : '0) == (valid[12] ? gate__u_filter__value : '0));
  end

  // Row 0 of the flattened coefficient array sits in the top bits
  for (genvar s = 2; s <= 9; s++) begin : g_coefficient
    always @* if (settled) begin
      assert ((valid[s] ? gold__u_filter__coefficient[(45 - 5 * s) * 21 +: 105] : '0)
              == (valid[s] ? gate__u_filter__coefficient[(45 - 5 * s) * 21 +: 105] : '0));
    end
  end

  for (genvar s = 1; s <= 8; s++) begin : g_mu
    always @* if (settled) begin
      assert ((valid[s] ? gold__u_filter__mu_line[(8 - s) * 8 +: 8] : '0)
              == (valid[s] ? gate__u_filter__mu_line[(8 - s) * 8 +: 8] : '0));
    end
  end

  for (genvar k = 1; k <= 4; k++) begin : g_horner
    always @* if (settled) begin
      assert ((valid[2 * k + 1] ? gold__u_filter__product_low[(4 - k) * 29 +: 29] : '0)
              == (valid[2 * k + 1] ? gate__u_filter__product_low[(4 - k) * 29 +: 29] : '0));
      assert ((valid[2 * k + 1] ? gold__u_filter__product_high[(4 - k) * 29 +: 29] : '0)
              == (valid[2 * k + 1] ? gate__u_filter__product_high[(4 - k) * 29 +: 29] : '0));
      assert ((valid[2 * k + 2] ? gold__u_filter__horner[(4 - k) * 24 +: 24] : '0)
              == (valid[2 * k + 2] ? gate__u_filter__horner[(4 - k) * 24 +: 24] : '0));
    end
  end

  // WINDOW STAGES
  // Line bit j belongs to the point j + 1 cycles after the lookup
  for (genvar j = 0; j <= 3; j++) begin : g_line
    always @* if (settled) begin
      assert ((valid[8 + j] ? gold__u_window__select_line[j] : 1'b0) == (valid[8 + j] ? gate__u_window__select_line[j] : 1'b0));
      assert ((valid[8 + j] ? gold__u_window__zero_line[j] : 1'b0) == (valid[8 + j] ? gate__u_window__zero_line[j] : 1'b0));
    end
  end

  always @* if (settled) begin
    assert ((valid[12] ? gold__u_window__coefficient : '0) == (valid[12] ? gate__u_window__coefficient : '0));
    assert ((valid[13] ? gold__u_window__product_low : '0) == (valid[13] ? gate__u_window__product_low : '0));
    assert ((valid[13] ? gold__u_window__product_high : '0) == (valid[13] ? gate__u_window__product_high : '0));
    assert ((valid[14] ? gold__u_window__rounded : '0) == (valid[14] ? gate__u_window__rounded : '0));
  end

endmodule
