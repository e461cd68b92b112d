module invariants (
  input logic        settled,

  input logic [2:0]  gold__state,
  input logic [2:0]  gate__state,
  input logic [2:0]  gold__wait_count,
  input logic [2:0]  gate__wait_count,
  input logic        gold__request_previous,
  input logic        gate__request_previous,
  input logic        gold__u_request_sync__meta,
  input logic        gate__u_request_sync__meta,
  input logic        gold__u_request_sync__q,
  input logic        gate__u_request_sync__q,

  input logic [2:0]  gold__element,
  input logic [2:0]  gate__element,
  input logic [8:0]  gold__address,
  input logic [8:0]  gate__address,
  input logic        gold__second_operation,
  input logic        gate__second_operation,

  input logic        gold__bist_access,
  input logic        gate__bist_access,
  input logic        gold__bist_write,
  input logic        gate__bist_write,
  input logic [8:0]  gold__bist_address,
  input logic [8:0]  gate__bist_address,
  input logic        gold__access_data,
  input logic        gate__access_data,
  input logic        gold__capture_access,
  input logic        gate__capture_access,
  input logic        gold__capture_read,
  input logic        gate__capture_read,

  input logic [2:0]  gold__memory_compare,
  input logic [2:0]  gate__memory_compare,
  input logic [2:0]  gold__capture_compare,
  input logic [2:0]  gate__capture_compare,
  input logic [2:0]  gold__compare_expected,
  input logic [2:0]  gate__compare_expected,
  input logic        gold__u_compare_capture_a__mismatch,
  input logic        gate__u_compare_capture_a__mismatch,
  input logic        gold__u_compare_capture_b__mismatch,
  input logic        gate__u_compare_capture_b__mismatch,
  input logic        gold__u_compare_capture_a__fail,
  input logic        gate__u_compare_capture_a__fail,
  input logic        gold__u_compare_capture_b__fail,
  input logic        gate__u_compare_capture_b__fail,
  input logic [12:0] gold__fail,
  input logic [12:0] gate__fail,

  input logic        gate__after_reset,
  input logic        gate__u_clock_gate_sequencer__u_gate__enable_latch
);

  localparam logic [2:0] IDLE = 3'd0;

  logic idle;

  assign idle = (gate__state == IDLE);

  always @* if (settled) begin

    // SAME IN BOTH COPIES
    assert (gold__state == gate__state);
    assert (gate__state <= 3'd6);
    assert (gold__request_previous == gate__request_previous);
    assert (gold__u_request_sync__meta == gate__u_request_sync__meta);
    assert (gold__u_request_sync__q == gate__u_request_sync__q);
    assert (gold__element == gate__element);
    assert (gold__address == gate__address);
    assert (gold__second_operation == gate__second_operation);
    assert (gold__access_data == gate__access_data);
    assert (gold__memory_compare == gate__memory_compare);
    assert (gold__capture_compare == gate__capture_compare);
    assert (gold__compare_expected == gate__compare_expected);
    assert (gold__u_compare_capture_a__mismatch == gate__u_compare_capture_a__mismatch);
    assert (gold__u_compare_capture_b__mismatch == gate__u_compare_capture_b__mismatch);
    assert (gold__u_compare_capture_a__fail == gate__u_compare_capture_a__fail);
    assert (gold__u_compare_capture_b__fail == gate__u_compare_capture_b__fail);
    assert (gold__fail == gate__fail);

    // WAIT COUNT
    // The gated count holds in idle while the 2.1 count runs down, and start reloads both.
    if (!idle) assert (gold__wait_count == gate__wait_count);

    // SEQUENCER GATE
    if (!idle) assert (gate__u_clock_gate_sequencer__u_gate__enable_latch);
    if (gate__after_reset) begin
      assert (idle);
      assert (!gate__bist_write);
    end

    // IDLE VALUES
    // Every gated register sits where 2.1 keeps reloading it, so an idle edge with the gate shut
    // changes nothing in either copy.
    if (idle) begin
      assert (gold__element == 3'd0 && gate__element == 3'd0);
      assert (gold__address == 9'd0 && gate__address == 9'd0);
      assert (!gold__second_operation && !gate__second_operation);
      assert (!gold__bist_access && !gate__bist_access);
      assert (gold__bist_write == !gate__after_reset && gate__bist_write == !gate__after_reset);
      assert (gold__bist_address == 9'd0 && gate__bist_address == 9'd0);
      assert (!gold__access_data && !gate__access_data);
      assert (!gold__capture_access && !gate__capture_access);
      assert (!gold__capture_read && !gate__capture_read);
      assert (gold__memory_compare == 3'd0 && gate__memory_compare == 3'd0);
      assert (gold__capture_compare == 3'd0 && gate__capture_compare == 3'd0);
      assert (gold__compare_expected == 3'd0 && gate__compare_expected == 3'd0);
      assert (!gold__u_compare_capture_a__mismatch && !gate__u_compare_capture_a__mismatch);
      assert (!gold__u_compare_capture_b__mismatch && !gate__u_compare_capture_b__mismatch);
    end

  end

endmodule
