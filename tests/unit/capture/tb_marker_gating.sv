// Marker detector with its divider gate beside the release 2.1 detector, compared in every cycle.
`timescale 1ns / 1ps

module tb_marker_gating;

  localparam int DATA_SIZE = 200000;
  localparam int READER_LATENCY = 5;
  localparam int TRACE_SIZE = 1 << 20;
  localparam int IDLE_STRETCH = 200;
  localparam int REPORT_LIMIT = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  always #4 clk = ~clk;

  // UNITS
  logic        clear;
  logic [13:0] threshold;
  logic        marker_valid;
  logic [13:0] marker_sample;
  logic        marker_sweep_start;
  logic        event_ready;

  logic        marker_hold;
  logic        event_valid;
  logic        event_kind;
  logic [23:0] event_time;
  logic [15:0] horizon_index;
  logic        streams_stopped = 1'b0;   // no target stream here
  logic        idle;

  logic        reference_marker_hold;
  logic        reference_event_valid;
  logic        reference_event_kind;
  logic [23:0] reference_event_time;
  logic [15:0] reference_horizon_index;
  logic        reference_idle;

  marker_detector dut (.*);

  marker_detector_r21 reference (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear),
    .threshold          (threshold),
    .marker_valid       (marker_valid),
    .marker_sample      (marker_sample),
    .marker_sweep_start (marker_sweep_start),
    .marker_hold        (reference_marker_hold),
    .event_valid        (reference_event_valid),
    .event_ready        (event_ready),
    .event_kind         (reference_event_kind),
    .event_time         (reference_event_time),
    .horizon_index      (reference_horizon_index),
    .idle               (reference_idle)
  );

  // GATE UNDER TEST
  logic divider_enable;
  logic divider_idle;

  assign divider_enable = dut.u_divider.divider_clock_enable;
  assign divider_idle = rst_n && idle;

  // SAMPLE POINT
  // Checks run just before each rising edge, where every signal has settled
  // and holds what that edge will use. The cycle count steps at the sample.
  event sample;
  int   cycle = 0;

  always @(negedge clk) begin
    #3.999;
    -> sample;
  end

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;
  int output_misses = 0;
  int register_misses = 0;
  int hold_misses = 0;
  int idle_misses = 0;
  int open_cycles = 0;
  int idle_cycles = 0;
  int clears_in_division = 0;
  bit checking = 1'b0;

  function automatic void report();
    $display("%0d cycles, gate open in %0d, detector idle in %0d, %0d clears in a division",
             cycle, open_cycles, idle_cycles, clears_in_division);
    $display("misses: outputs %0d, registers %0d, held %0d, idle %0d",
             output_misses, register_misses, hold_misses, idle_misses);
    $display("%0d passed, %0d failed", passed, failed);
  endfunction

  // A failing run prints its first few misses and stops 2,000 cycles after the
  // first, so a fault run ends early but still shows which checks it trips.
  int first_failure = 0;

  function automatic void check(bit condition, ref int misses, input string what);
    if (condition) begin
      passed++;
    end else begin
      if (failed == 0) begin
        first_failure = cycle;
      end
      failed++;
      misses++;
      if (failed <= REPORT_LIMIT) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  always @(sample) begin
    if (failed != 0 && cycle > first_failure + 2000) begin
      report();
      $fatal(1, "FAIL: stopped 2000 cycles after the first of %0d failed checks", failed);
    end
  end

  // OUTPUTS IN EVERY CYCLE
  always @(sample) begin
    if (checking) begin
      check(marker_hold === reference_marker_hold, output_misses, "marker_hold");
      check(event_valid === reference_event_valid, output_misses, "event_valid");
      check(!event_valid || event_kind === reference_event_kind, output_misses, "event_kind");
      check(!event_valid || event_time === reference_event_time, output_misses, "event_time");
      check(horizon_index === reference_horizon_index, output_misses, "horizon_index");
      check(idle === reference_idle, output_misses, "idle");
    end
  end

  // REGISTERS OF BOTH COPIES
  `define SAME(path) \
    always @(sample) begin \
      if (checking) begin \
        check(dut.path === reference.path, register_misses, $sformatf("%s in %m", `"path`")); \
      end \
    end

  // D EQUAL TO Q IN THE 2.1 COPY BEHIND A CLOSED GATE
  // The next sample shows what the edge after this one loaded.
  `define HELD(enable, path, label) \
    logic [$bits(reference.path)-1:0] held_``label; \
    logic closed_``label = 1'b0; \
    always @(sample) begin \
      if (checking && closed_``label) begin \
        check(reference.path === held_``label, hold_misses, \
              $sformatf("%s loads %0h behind the closed gate, holds %0h", `"path`", reference.path, held_``label)); \
      end \
      held_``label = reference.path; \
      closed_``label = rst_n && !(enable); \
    end

  // DETECTOR REGISTERS
  for (genvar i = 0; i < 8; i++) begin : g_queue
    `SAME(queue_entry[i])
  end
  `SAME(queue_write)
  `SAME(queue_read)
  `SAME(queue_count)
  `SAME(b_valid)
  `SAME(b_above)
  `SAME(b_sweep)
  `SAME(b_excess)
  `SAME(sweep_seen)
  `SAME(in_run)
  `SAME(in_discard)
  `SAME(index)
  `SAME(length)
  `SAME(first)
  `SAME(sum)
  `SAME(c_valid)
  `SAME(c_start)
  `SAME(c_continue)
  `SAME(c_close)
  `SAME(c_sweep)
  `SAME(c_index)
  `SAME(moment)
  `SAME(event_entry[0])
  `SAME(event_entry[1])
  `SAME(event_write)
  `SAME(event_read)
  `SAME(event_count)
  `SAME(horizon_index)

  // DIVIDER REGISTERS
  `SAME(u_divider.busy)
  `SAME(u_divider.count)
  `SAME(u_divider.remainder)
  `SAME(u_divider.divisor)
  `SAME(u_divider.shift)
  `SAME(u_divider.pulse_end)
  `SAME(u_divider.first)

  `HELD(divider_enable, u_divider.count, count)
  `HELD(divider_enable, u_divider.remainder, remainder)
  `HELD(divider_enable, u_divider.divisor, divisor)
  `HELD(divider_enable, u_divider.shift, shift)
  `HELD(divider_enable, u_divider.pulse_end, pulse_end)
  `HELD(divider_enable, u_divider.first, first)

  // IDLE STATE
  always @(sample) begin
    if (checking) begin
      if (divider_idle) begin
        idle_cycles++;
        check(!divider_enable, idle_misses, "divider gate open while the detector is idle");
      end
      if (divider_enable) begin
        open_cycles++;
      end
    end
  end

  // FAULTS
  // +fault=low, high or early forces the gate enable. An early shut takes the
  // enable of a passing run from +trace and opens the gate only in cycles
  // whose next cycle is open as well.
  string fault = "none";
  string trace_file;
  logic  trace [TRACE_SIZE];
  logic  forced_enable = 1'b0;
  int    trace_handle = 0;

  initial begin
    void'($value$plusargs("fault=%s", fault));
    if (fault != "none" && fault != "low" && fault != "high" && fault != "early") begin
      $fatal(1, "FAIL: unknown fault %s", fault);
    end
    if (fault == "early") begin
      if (!$value$plusargs("trace=%s", trace_file)) begin
        $fatal(1, "FAIL: an early shut needs +trace from a passing run");
      end
      for (int i = 0; i < TRACE_SIZE; i++) begin
        trace[i] = 1'bx;
      end
      $readmemb(trace_file, trace);
      if (trace[0] === 1'bx) begin
        $fatal(1, "FAIL: no enable trace in %s", trace_file);
      end
    end
    forced_enable = fault == "high";
    if (fault == "none" && $value$plusargs("trace=%s", trace_file)) begin
      trace_handle = $fopen(trace_file, "w");
      if (trace_handle == 0) begin
        $fatal(1, "FAIL: cannot write %s", trace_file);
      end
    end
  end

  always @(sample) begin
    if (trace_handle != 0) begin
      $fwrite(trace_handle, "%b\n", divider_enable);
    end
    cycle++;
  end

  // The simulator keeps one value for all force statements on a signal and can
  // pass a changed value on late, so the one force statement is executed again
  // in every cycle. It runs just after the edge, where the checks have taken
  // the enable that the edge used, and before the gate's latch opens.
  always @(posedge clk) begin
    if (fault != "none") begin
      #1ps;
      if (fault == "early" && cycle + 1 < TRACE_SIZE) begin
        forced_enable = trace[cycle] === 1'b1 && trace[cycle + 1] === 1'b1;
      end
      force dut.u_divider.divider_clock_enable = forced_enable;
    end
  end

  // EMULATED READER
  // A decision made in cycle d, with marker_hold seen in cycle d, gives marker_valid in cycle d + 5.
  // Either copy's hold stops the reader, so neither input queue overflows once the copies differ.
  logic [31:0] data [DATA_SIZE];
  logic [14:0] pipe_word [READER_LATENCY];
  logic        pipe_valid [READER_LATENCY];
  int          feed_next;
  int          feed_end;
  int          issue_percent;
  int          ready_percent;
  logic        issue;

  assign marker_valid = pipe_valid[READER_LATENCY - 1];
  assign marker_sample = pipe_word[READER_LATENCY - 1][13:0];
  assign marker_sweep_start = pipe_word[READER_LATENCY - 1][14];

  always @(posedge clk) begin
    issue = (feed_next < feed_end) && !marker_hold && !reference_marker_hold && !clear
            && (int'($urandom_range(99)) < issue_percent);
    pipe_valid[0] <= issue;
    pipe_word[0] <= issue ? {data[feed_next][28], data[feed_next][27:14]} : 15'd0;
    if (issue) begin
      feed_next <= feed_next + 1;
    end
    for (int i = 1; i < READER_LATENCY; i++) begin
      pipe_valid[i] <= clear ? 1'b0 : pipe_valid[i - 1];
      pipe_word[i] <= pipe_word[i - 1];
    end
  end

  // EVENT CONSUMER
  int stall_left = 0;

  always @(negedge clk) begin
    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      event_ready <= 1'b0;
    end else begin
      event_ready <= int'($urandom_range(99)) < ready_percent;
      if ($urandom_range(999) == 0) begin
        stall_left <= 50 + int'($urandom_range(200));
      end
    end
  end

  // CLEARS
  task automatic pulse_clear();
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
  endtask

  // A clear lands on a division in progress, its count picked from the case number.
  task automatic clear_during_division(input int case_number);
    int waited;
    int target_count;
    target_count = 2 + (case_number * 5) % 14;
    waited = 0;
    while (!(dut.u_divider.busy && int'(dut.u_divider.count) == target_count) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (waited < 20000) begin
      clear = 1'b1;
      @(negedge clk);
      clear = 1'b0;
      clears_in_division++;
    end
  endtask

  // SEQUENCE
  initial begin
    string case_file;
    int position;
    int case_count;
    int word_count;
    int event_count;
    int timeout;

    if (!$value$plusargs("cases=%s", case_file)) begin
      $fatal(1, "FAIL: no +cases");
    end
    $readmemh(case_file, data);
    clear = 1'b0;
    threshold = '0;
    feed_next = 0;
    feed_end = 0;
    issue_percent = 100;
    ready_percent = 100;
    event_ready = 1'b0;
    for (int i = 0; i < READER_LATENCY; i++) begin
      pipe_valid[i] = 1'b0;
      pipe_word[i] = '0;
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    case_count = int'(data[0]);
    position = 1;
    for (int c = 0; c < case_count; c++) begin
      threshold = data[position][13:0];
      word_count = int'(data[position + 1]);
      event_count = int'(data[position + 2]);
      issue_percent = int'(data[position + 4]);
      ready_percent = int'(data[position + 5]);
      position += 6;

      pulse_clear();
      feed_next = position;
      feed_end = position + word_count;

      // Every other case is cleared once in the middle of a division and then played on
      if (c % 2 == 1) begin
        clear_during_division(c);
      end

      timeout = 0;
      while (!(feed_next == feed_end && idle && !marker_valid) && timeout < 10 * word_count + 20000) begin
        @(posedge clk);
        timeout++;
      end
      check(feed_next == feed_end && idle, output_misses, $sformatf("case %0d played to the end", c));

      // Idle stretch with the consumer still running
      repeat (IDLE_STRETCH) @(posedge clk);
      position += word_count + event_count;
    end

    // Reset in the middle of a division, then the first case again
    threshold = data[1][13:0];
    feed_next = 7;
    feed_end = 7 + int'(data[2]);
    timeout = 0;
    while (!(dut.u_divider.busy && int'(dut.u_divider.count) == 9) && timeout < 20000) begin
      @(negedge clk);
      timeout++;
    end
    check(timeout < 20000, output_misses, "a division to reset");
    checking = 1'b0;
    rst_n = 1'b0;
    feed_end = feed_next;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_STRETCH) @(posedge clk);

    check(clears_in_division == case_count / 2, output_misses, "clears landed in divisions");
    check(idle_cycles > 1000 && open_cycles > 1000, output_misses, "gate seen both idle and open");
    if (trace_handle != 0) begin
      $fclose(trace_handle);
    end
    report();
    if (failed != 0) begin
      $fatal(1, "FAIL: %0d gating checks failed", failed);
    end
    $finish;
  end

endmodule
