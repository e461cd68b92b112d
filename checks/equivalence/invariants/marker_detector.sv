module invariants (
  input logic         settled,

  input logic [119:0] gold__queue_entry,
  input logic [119:0] gate__queue_entry,
  input logic [2:0]   gold__queue_write,
  input logic [2:0]   gate__queue_write,
  input logic [2:0]   gold__queue_read,
  input logic [2:0]   gate__queue_read,
  input logic [3:0]   gold__queue_count,
  input logic [3:0]   gate__queue_count,

  input logic         gold__b_valid,
  input logic         gate__b_valid,
  input logic         gold__b_above,
  input logic         gate__b_above,
  input logic         gold__b_sweep,
  input logic         gate__b_sweep,
  input logic [13:0]  gold__b_excess,
  input logic [13:0]  gate__b_excess,

  input logic         gold__sweep_seen,
  input logic         gate__sweep_seen,
  input logic         gold__in_run,
  input logic         gate__in_run,
  input logic         gold__in_discard,
  input logic         gate__in_discard,
  input logic [15:0]  gold__index,
  input logic [15:0]  gate__index,
  input logic [7:0]   gold__length,
  input logic [7:0]   gate__length,
  input logic [15:0]  gold__first,
  input logic [15:0]  gate__first,
  input logic [21:0]  gold__sum,
  input logic [21:0]  gate__sum,
  input logic         gold__c_valid,
  input logic         gate__c_valid,
  input logic         gold__c_start,
  input logic         gate__c_start,
  input logic         gold__c_continue,
  input logic         gate__c_continue,
  input logic         gold__c_close,
  input logic         gate__c_close,
  input logic         gold__c_sweep,
  input logic         gate__c_sweep,
  input logic [15:0]  gold__c_index,
  input logic [15:0]  gate__c_index,
  input logic [29:0]  gold__moment,
  input logic [29:0]  gate__moment,

  input logic [49:0]  gold__event_entry,
  input logic [49:0]  gate__event_entry,
  input logic         gold__event_write,
  input logic         gate__event_write,
  input logic         gold__event_read,
  input logic         gate__event_read,
  input logic [1:0]   gold__event_count,
  input logic [1:0]   gate__event_count,
  input logic [15:0]  gold__horizon_index,
  input logic [15:0]  gate__horizon_index,

  input logic         gold__u_divider__busy,
  input logic         gate__u_divider__busy,
  input logic [4:0]   gold__u_divider__count,
  input logic [4:0]   gate__u_divider__count,
  input logic [21:0]  gold__u_divider__remainder,
  input logic [21:0]  gate__u_divider__remainder,
  input logic [21:0]  gold__u_divider__divisor,
  input logic [21:0]  gate__u_divider__divisor,
  input logic [16:0]  gold__u_divider__shift,
  input logic [16:0]  gate__u_divider__shift,
  input logic [15:0]  gold__u_divider__pulse_end,
  input logic [15:0]  gate__u_divider__pulse_end,
  input logic [15:0]  gold__u_divider__first,
  input logic [15:0]  gate__u_divider__first,

  input logic         gate__u_divider__u_clock_gate_divider__u_gate__enable_latch
);

  always @* if (settled) begin

    // SAME IN BOTH COPIES
    assert (gold__queue_entry == gate__queue_entry);
    assert (gold__queue_write == gate__queue_write);
    assert (gold__queue_read == gate__queue_read);
    assert (gold__queue_count == gate__queue_count);
    assert (gold__b_valid == gate__b_valid);
    assert (gold__b_above == gate__b_above);
    assert (gold__b_sweep == gate__b_sweep);
    assert (gold__b_excess == gate__b_excess);
    assert (gold__sweep_seen == gate__sweep_seen);
    assert (gold__in_run == gate__in_run);
    assert (gold__in_discard == gate__in_discard);
    assert (gold__index == gate__index);
    assert (gold__length == gate__length);
    assert (gold__first == gate__first);
    assert (gold__sum == gate__sum);
    assert (gold__c_valid == gate__c_valid);
    assert (gold__c_start == gate__c_start);
    assert (gold__c_continue == gate__c_continue);
    assert (gold__c_close == gate__c_close);
    assert (gold__c_sweep == gate__c_sweep);
    assert (gold__c_index == gate__c_index);
    assert (gold__moment == gate__moment);
    assert (gold__event_entry == gate__event_entry);
    assert (gold__event_write == gate__event_write);
    assert (gold__event_read == gate__event_read);
    assert (gold__event_count == gate__event_count);
    assert (gold__horizon_index == gate__horizon_index);

    // DIVIDER
    // 2.1 changes none of the registers below the divider gate while busy is low, because the
    // count is already zero then, so each one equals its 2.1 partner in every cycle.
    assert (gold__u_divider__busy == gate__u_divider__busy);
    assert (gold__u_divider__count == gate__u_divider__count);
    assert (gold__u_divider__remainder == gate__u_divider__remainder);
    assert (gold__u_divider__divisor == gate__u_divider__divisor);
    assert (gold__u_divider__shift == gate__u_divider__shift);
    assert (gold__u_divider__pulse_end == gate__u_divider__pulse_end);
    assert (gold__u_divider__first == gate__u_divider__first);
    if (!gate__u_divider__busy) assert (gate__u_divider__count == 5'd0);

    // DIVIDER GATE
    // Busy rises only at an edge that load let through, and the latch then holds the enable.
    if (gate__u_divider__busy) assert (gate__u_divider__u_clock_gate_divider__u_gate__enable_latch);

  end

endmodule
