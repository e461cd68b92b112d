// Resampler with its stage and slot gates beside the release 2.1 resampler, compared in every cycle.
`timescale 1ps/1ps
module tb_resampler_gating;

  parameter int FARROW_TAPS = 5;

  localparam int TAPS = FARROW_TAPS;
  localparam int STEPS = TAPS - 1;
  localparam int LATENCY = 2 * TAPS + 2;
  localparam int LAST = 2 * STEPS + 1;
  localparam int LINE = LATENCY + 3;
  localparam int WINDOW_STAGES = 7;
  localparam int SLOTS = 4;
  localparam int ENABLES = LATENCY + WINDOW_STAGES + 1 + SLOTS;

  localparam int CORE_PERIOD = 8000;
  localparam int ADC_PERIOD = 20000;
  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_EVENTS = 1 << 14;
  localparam int MAX_RECORDS = 1 << 15;
  localparam int SEGMENT_FIELDS = 10;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int LOOK_AHEAD = 255;
  localparam int TRACE_SIZE = 1 << 19;
  localparam int REPORT_LIMIT = 12;
  localparam int IDLE_STRETCH = 400;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  // INPUTS
  logic        clear;
  logic [11:0] window_length;
  logic        target_valid;
  logic [13:0] target_sample;
  logic        target_sweep_start;
  logic        event_valid;
  logic        event_kind;
  logic [23:0] event_time;
  logic [15:0] horizon_index;
  logic        horizon_wait;
  logic        overflow_event;
  logic        point_ready;
  logic        sweep_end_ready;

  // OUTPUTS OF THE GATED UNIT
  logic        target_ready;
  logic        event_ready;
  logic        window_enable;
  logic [8:0]  window_address;
  logic [31:0] window_read_data;
  logic        point_valid;
  logic [15:0] point_value;
  logic [10:0] point_index;
  logic        sweep_end_valid;
  logic [11:0] point_count;
  logic [10:0] teeth;
  logic [3:0]  sweep_flags;
  logic        idle;

  resampler #(.FARROW_TAPS(FARROW_TAPS)) dut (.*);

  // OUTPUTS OF THE 2.1 UNIT
  logic        reference_target_ready;
  logic        reference_event_ready;
  logic        reference_window_enable;
  logic [8:0]  reference_window_address;
  logic [31:0] reference_window_read_data;
  logic        reference_point_valid;
  logic [15:0] reference_point_value;
  logic [10:0] reference_point_index;
  logic        reference_sweep_end_valid;
  logic [11:0] reference_point_count;
  logic [10:0] reference_teeth;
  logic [3:0]  reference_sweep_flags;
  logic        reference_idle;

  resampler_r21 #(.FARROW_TAPS(FARROW_TAPS)) reference (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear),
    .window_length      (window_length),
    .target_valid       (target_valid),
    .target_ready       (reference_target_ready),
    .target_sample      (target_sample),
    .target_sweep_start (target_sweep_start),
    .event_valid        (event_valid),
    .event_ready        (reference_event_ready),
    .event_kind         (event_kind),
    .event_time         (event_time),
    .horizon_index      (horizon_index),
    .overflow_event     (overflow_event),
    .window_enable      (reference_window_enable),
    .window_address     (reference_window_address),
    .window_read_data   (reference_window_read_data),
    .point_valid        (reference_point_valid),
    .point_ready        (point_ready),
    .point_value        (reference_point_value),
    .point_index        (reference_point_index),
    .sweep_end_valid    (reference_sweep_end_valid),
    .sweep_end_ready    (sweep_end_ready),
    .point_count        (reference_point_count),
    .teeth              (reference_teeth),
    .sweep_flags        (reference_sweep_flags),
    .idle               (reference_idle)
  );

  // WINDOW TABLE WRAPPER MODELS
  // The wrapper's read register loads only after a read, as in release 2.2.
  logic [31:0] table_memory [512];

  logic        table_enable;
  logic [8:0]  table_address;
  logic [31:0] table_output;
  logic        reference_table_enable;
  logic [8:0]  reference_table_address;
  logic [31:0] reference_table_output;

  always_ff @(posedge clk) begin
    table_enable <= window_enable;
    table_address <= window_address;
    if (table_enable) begin
      table_output <= table_memory[table_address];
    end
    window_read_data <= table_output;

    reference_table_enable <= reference_window_enable;
    reference_table_address <= reference_window_address;
    if (reference_table_enable) begin
      reference_table_output <= table_memory[reference_table_address];
    end
    reference_window_read_data <= reference_table_output;
  end

  // LOAD ENABLES UNDER TEST
  // Filter stages first, then the window stages, the window's line shift and the slot gates.
  logic [ENABLES-1:0] enables;
  logic [LINE-1:0]    reference_line;

  assign enables = {dut.slot_clock_enable, dut.u_window.line_advance, dut.u_window.stage_valid,
                    dut.u_filter.stage_valid};
  assign reference_line = reference.valid_line;

  // SAMPLE POINT
  // Checks run just before each rising edge, where every signal has settled
  // and holds what that edge will use. The cycle count steps at the sample.
  event sample;
  int   cycle = 0;

  always @(negedge clk) begin
    #(CORE_PERIOD / 2 - 1);
    -> sample;
  end

  // CHECK COUNTS
  string case_name;
  int    passed = 0;
  int    failed = 0;
  int    output_misses = 0;
  int    register_misses = 0;
  int    read_misses = 0;
  int    hold_misses = 0;
  int    idle_misses = 0;
  int    record_misses = 0;
  int    open_cycles = 0;
  int    idle_cycles = 0;
  bit    checking = 1'b0;

  function automatic void report();
    $display("%s taps %0d: %0d cycles, an enable on in %0d, every enable idle in %0d",
             case_name, TAPS, cycle, open_cycles, idle_cycles);
    $display("misses: outputs %0d, registers %0d, stages when read %0d, slots held %0d, idle %0d, records %0d",
             output_misses, register_misses, read_misses, hold_misses, idle_misses, record_misses);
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
        $display("FAIL %s cycle %0d: %s", case_name, cycle, what);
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
  `define SAME_OUTPUT(name) \
    always @(sample) begin \
      if (checking) begin \
        check(name === reference_``name, output_misses, `"name`"); \
      end \
    end

  `SAME_OUTPUT(target_ready)
  `SAME_OUTPUT(event_ready)
  `SAME_OUTPUT(window_enable)
  `SAME_OUTPUT(window_address)
  `SAME_OUTPUT(window_read_data)
  `SAME_OUTPUT(point_valid)
  `SAME_OUTPUT(point_value)
  `SAME_OUTPUT(point_index)
  `SAME_OUTPUT(sweep_end_valid)
  `SAME_OUTPUT(point_count)
  `SAME_OUTPUT(teeth)
  `SAME_OUTPUT(sweep_flags)
  `SAME_OUTPUT(idle)

  // REGISTERS OF BOTH COPIES
  `define SAME(path) \
    always @(sample) begin \
      if (checking) begin \
        check(dut.path === reference.path, register_misses, $sformatf("%s in %m", `"path`")); \
      end \
    end

  // STAGE REGISTERS WHEN READ
  // Every register behind a stage enable is listed as unread until its next
  // load, so none of them is held to D equal to Q in the 2.1 copy. Each is
  // compared with the 2.1 copy instead in every cycle in which the stage that
  // reads it loads.
  `define WHEN_READ(reader, path) \
    always @(sample) begin \
      if (checking && (reader)) begin \
        check(dut.path === reference.path, read_misses, $sformatf("%s in %m when read", `"path`")); \
      end \
    end

  // SCHEDULER, QUEUES AND SLOTS
  `SAME(phase)
  `SAME(have_marker)
  `SAME(tooth_number)
  `SAME(clipped)
  `SAME(overflowed)
  `SAME(tooth_time)
  `SAME(point_time)
  `SAME(next_index)
  `SAME(horizon)
  `SAME(bound)
  `SAME(bound_valid)
  `SAME(aligned)
  `SAME(center)
  `SAME(taps)
  `SAME(filter_samples)
  `SAME(filter_mu)
  `SAME(valid_line)
  `SAME(alloc_pointer)
  `SAME(lookup_pointer)
  `SAME(fill_pointer)
  `SAME(read_pointer)
  `SAME(slot_full)
  for (genvar i = 0; i < 4; i++) begin : g_slot
    `SAME(slot_index[i])
    `SAME(slot_value[i])
  end
  `SAME(u_target_queue.head_valid)
  `SAME(u_target_queue.head_data)
  `SAME(u_target_queue.push_ready)
  `SAME(u_event_queue.head_valid)
  `SAME(u_event_queue.head_data)
  `SAME(u_event_queue.push_ready)

  // FILTER STAGES
  for (genvar i = 0; i < TAPS; i++) begin : g_sums
    `WHEN_READ(enables[1], u_filter.low_sum[i])
    `WHEN_READ(enables[1], u_filter.high_sum[i])
  end

  // Coefficient line s feeds line s + 1 and the Horner step that loads with it
  for (genvar s = 2; s <= LAST; s++) begin : g_coefficients
    for (genvar i = 0; i < TAPS; i++) begin : g_tap
      `WHEN_READ(enables[s], u_filter.coefficient[s][i])
    end
  end

  for (genvar s = 1; s <= 2 * STEPS; s++) begin : g_mu
    `WHEN_READ(enables[s], u_filter.mu_line[s])
  end

  for (genvar k = 1; k <= STEPS; k++) begin : g_horner
    `WHEN_READ(enables[2 * k + 1], u_filter.product_low[k])
    `WHEN_READ(enables[2 * k + 1], u_filter.product_high[k])
    `WHEN_READ(enables[2 * k + 2], u_filter.horner[k])
  end

  `WHEN_READ(enables[2 * TAPS + 1], u_filter.scaled_low)
  `WHEN_READ(enables[2 * TAPS + 1], u_filter.scaled_high)
  `WHEN_READ(enables[LATENCY + 5], u_filter.value)

  // SLOT VALUES WHILE THEIR GATE IS OFF
  // The slot values are not on the unread list, so the 2.1 copy must keep each one across every edge at
  // which its gate was off.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_hold
    bit          checked_before = 1'b0;
    logic        gate_before;
    logic [15:0] value_before;

    always @(sample) begin
      if (checking && checked_before && !gate_before) begin
        check(reference.slot_value[i] === value_before, hold_misses,
              $sformatf("slot_value[%0d] changes in 2.1 while its gate is off", i));
      end
      checked_before = checking;
      gate_before = enables[LATENCY + WINDOW_STAGES + 1 + i];
      value_before = reference.slot_value[i];
    end
  end

  // WINDOW STAGES
  // Only the last bit of each line is read, by the coefficient select.
  `SAME(u_window.window_enable)
  `SAME(u_window.window_address)
  `WHEN_READ(enables[LATENCY + 4], u_window.select_line[3])
  `WHEN_READ(enables[LATENCY + 4], u_window.zero_line[3])
  `WHEN_READ(enables[LATENCY + 5], u_window.coefficient)
  `WHEN_READ(enables[LATENCY + 6], u_window.product_low)
  `WHEN_READ(enables[LATENCY + 6], u_window.product_high)
  `WHEN_READ(reference_line[LATENCY + 2], u_window.rounded)

  // IDLE STATE
  // With no point anywhere in the 2.1 copy's valid line, no stage or slot may load.
  always @(sample) begin
    if (checking) begin
      if (reference_line == '0) begin
        idle_cycles++;
        check(enables == '0, idle_misses, $sformatf("enables %b with no point in the line", enables));
      end
      if (enables != '0) begin
        open_cycles++;
      end
    end
  end

  // FAULTS
  // +fault=low, high or early with +enable=N forces load enable N (the bit of
  // the enables vector above). An early shut takes the enables of a passing
  // run from +trace and keeps the enable on only in cycles whose next cycle
  // has it on as well. A slot fault forces one bit of slot_clock_enable and
  // leaves the other slots' gates to the RTL.
  string              fault = "none";
  string              trace_file;
  int                 fault_enable = -1;
  logic [ENABLES-1:0] trace [TRACE_SIZE];
  int                 trace_handle = 0;
  logic [LATENCY-1:0] forced_filter;
  logic [WINDOW_STAGES-1:0] forced_window;
  logic               forced_advance;
  logic               forced_slot;
  int                 slot;

  initial begin
    void'($value$plusargs("fault=%s", fault));
    if (fault != "none" && fault != "low" && fault != "high" && fault != "early") begin
      $fatal(1, "FAIL: unknown fault %s", fault);
    end
    if (fault != "none" && (!$value$plusargs("enable=%d", fault_enable) || fault_enable < 0
                            || fault_enable >= ENABLES)) begin
      $fatal(1, "FAIL: a fault needs +enable from 0 to %0d", ENABLES - 1);
    end
    if (fault == "early") begin
      if (!$value$plusargs("trace=%s", trace_file)) begin
        $fatal(1, "FAIL: an early shut needs +trace from a passing run");
      end
      for (int i = 0; i < TRACE_SIZE; i++) begin
        trace[i] = 'x;
      end
      $readmemb(trace_file, trace);
      if ($isunknown(trace[0])) begin
        $fatal(1, "FAIL: no enable trace in %s", trace_file);
      end
    end
    if (fault == "none" && $value$plusargs("trace=%s", trace_file)) begin
      trace_handle = $fopen(trace_file, "w");
      if (trace_handle == 0) begin
        $fatal(1, "FAIL: cannot write %s", trace_file);
      end
    end
  end

  always @(sample) begin
    if (trace_handle != 0) begin
      $fwrite(trace_handle, "%b\n", enables);
    end
    cycle++;
  end

  function automatic logic faulty(input logic value);
    if (fault == "low") begin
      return 1'b0;
    end else if (fault == "high") begin
      return 1'b1;
    end else if (cycle + 1 < TRACE_SIZE) begin
      return trace[cycle][fault_enable] === 1'b1 && trace[cycle + 1][fault_enable] === 1'b1;
    end
    return value;
  endfunction

  // The simulator keeps one value for all force statements on a signal and can
  // pass a changed value on late, so each force statement is executed again
  // in every cycle. It runs just after the edge, where the checks have taken
  // the enables that the edge used, and computes the enables of the next edge
  // from the valid line that the edge loaded.
  always @(posedge clk) begin
    if (fault != "none") begin
      #1;
      if (fault_enable < LATENCY) begin
        forced_filter = dut.valid_line[LATENCY-1:0];
        forced_filter[fault_enable] = faulty(forced_filter[fault_enable]);
        force dut.u_filter.stage_valid = forced_filter;
      end else if (fault_enable < LATENCY + WINDOW_STAGES) begin
        forced_window = dut.valid_line[LATENCY - 5 +: WINDOW_STAGES];
        forced_window[fault_enable - LATENCY] = faulty(forced_window[fault_enable - LATENCY]);
        force dut.u_window.stage_valid = forced_window;
      end else if (fault_enable == LATENCY + WINDOW_STAGES) begin
        forced_advance = faulty(|dut.valid_line[LATENCY - 5 +: 4]);
        force dut.u_window.line_advance = forced_advance;
      end else begin
        slot = fault_enable - LATENCY - WINDOW_STAGES - 1;
        forced_slot = faulty((dut.valid_line[LATENCY + 2] && dut.fill_pointer[1:0] == 2'(slot)) || !rst_n);
        case (slot)
          0: force dut.slot_clock_enable[0] = forced_slot;
          1: force dut.slot_clock_enable[1] = forced_slot;
          2: force dut.slot_clock_enable[2] = forced_slot;
          default: force dut.slot_clock_enable[3] = forced_slot;
        endcase
      end
    end
  end

  // CASE FILES
  logic [31:0] header [64];
  logic [31:0] words [MAX_WORDS];
  logic [63:0] events [MAX_EVENTS];
  logic [31:0] tables [4096];
  logic [31:0] expected [MAX_RECORDS];

  // SOURCE STATE
  int segment;
  int segments;
  int word_base;
  int event_base;
  int record_base;
  int word_count;
  int event_count;
  int record_count;
  int lag;
  int clear_after;
  bit by_reset;
  int written;
  int marker;
  int target;
  int next_event;
  int sweep_base;
  int rate;
  int records;
  int quiet;
  int last_start;
  int clears_in_sweep;
  int stall_left;
  int stalls_done;
  bit running;

  function automatic int field(int seg, int offset);
    return int'(header[1 + seg * SEGMENT_FIELDS + offset]);
  endfunction

  task automatic open_segment(int seg);
    word_count = field(seg, 0);
    event_count = field(seg, 1);
    window_length = 12'(field(seg, 2));
    lag = field(seg, 3);
    clear_after = field(seg, 4) & 32'h7FFF_FFFF;
    by_reset = header[1 + seg * SEGMENT_FIELDS + 4][31];
    record_count = field(seg, 5 + FARROW_TAPS - 2);
    for (int i = 0; i < 512; i++) begin
      table_memory[i] = tables[seg * 512 + i];
    end
    written = 0;
    marker = 0;
    target = 0;
    next_event = 0;
    sweep_base = 0;
    rate = 0;
    records = 0;
    quiet = 0;
    last_start = 0;
    for (int i = 0; i < event_count; i++) begin
      if (events[event_base + i][24]) begin
        last_start = int'(events[event_base + i][63:32]);
      end
    end
  endtask

  task automatic close_segment();
    word_base += word_count;
    event_base += event_count;
    record_base += record_count;
  endtask

  // Points and sweep ends against the model's record list as well
  function automatic void observe(logic [31:0] record, string what);
    if (records >= record_count || (clear_after != 0 && records >= clear_after)) begin
      check(1'b0, record_misses, $sformatf("unexpected %s %08x", what, record));
    end else begin
      check(record == expected[record_base + records], record_misses,
            $sformatf("record %0d: %s %08x, expected %08x", records, what, record,
                      expected[record_base + records]));
    end
    records++;
    quiet = 0;
  endfunction

  // STREAMS
  always @(posedge clk) begin
    if (running) begin
      if (target_valid && target_ready) begin
        target++;
      end
      if (event_valid && event_ready) begin
        next_event++;
      end
      if (point_valid && point_ready) begin
        observe({5'd0, point_index, point_value}, "point");
      end
      if (sweep_end_valid && sweep_end_ready) begin
        observe({1'b1, sweep_flags, point_count, 4'd0, teeth}, "sweep end");
      end
      quiet++;

      // One ADC word every 20 ns, marker read at most 255 words ahead of the target
      rate += CORE_PERIOD;
      if (rate >= ADC_PERIOD) begin
        rate -= ADC_PERIOD;
        if (written < word_count) begin
          written++;
        end
      end
      if (marker < written && marker - target < LOOK_AHEAD) begin
        marker++;
      end

      if (!(target_valid && !target_ready)) begin
        target_valid <= 1'b0;
        if (target < marker && $urandom_range(9) < 8) begin
          target_valid <= 1'b1;
          target_sample <= words[word_base + target][13:0];
          target_sweep_start <= words[word_base + target][28];
        end
      end

      if (!(event_valid && !event_ready)) begin
        logic [63:0] entry;
        int position;
        int hold;
        event_valid <= 1'b0;
        if (next_event < event_count) begin
          entry = events[event_base + next_event];
          position = int'(entry[63:32]);
          hold = entry[24] ? 1 : lag;
          if (marker >= position + hold) begin
            event_valid <= 1'b1;
            event_kind <= entry[24];
            event_time <= entry[23:0];
            if (entry[24]) begin
              sweep_base = position;
            end
          end
        end
      end
      if (marker - lag - sweep_base > 0) begin
        horizon_index <= 16'(marker - lag - sweep_base);
      end else begin
        horizon_index <= '0;
      end

      // Point stream stalls: random, and one long stall in the stall case
      if (stall_left > 0) begin
        stall_left--;
        point_ready <= 1'b0;
      end else if (stalls_done == 0 && case_name == "stall" && records == 1500) begin
        stall_left = 200;
        stalls_done++;
        point_ready <= 1'b0;
      end else begin
        point_ready <= $urandom_range(99) < 85;
      end
      sweep_end_ready <= $urandom_range(1) == 1;
    end else begin
      point_ready <= 1'b0;
      sweep_end_ready <= 1'b0;
    end
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "FAIL: no +case");
    end
    $readmemh({"tests/cases/resampler/", case_name, "_header.hex"}, header);
    $readmemh({"tests/cases/resampler/", case_name, "_words.hex"}, words);
    $readmemh({"tests/cases/resampler/", case_name, "_events.hex"}, events);
    $readmemh({"tests/cases/resampler/", case_name, "_window.hex"}, tables);
    $readmemh({"tests/cases/resampler/", case_name, "_expect", $sformatf("%0d", FARROW_TAPS), ".hex"},
              expected);
    segments = int'(header[0]);

    clear = 1'b0;
    overflow_event = 1'b0;
    target_valid = 1'b0;
    target_sample = '0;
    target_sweep_start = 1'b0;
    event_valid = 1'b0;
    event_kind = 1'b0;
    event_time = '0;
    horizon_index = '0;
    point_ready = 1'b0;
    sweep_end_ready = 1'b0;
    running = 1'b0;
    word_base = 0;
    event_base = 0;
    record_base = 0;
    clears_in_sweep = 0;
    stall_left = 0;
    stalls_done = 0;
    open_segment(0);

    repeat (5) @(posedge clk);
    #1000;
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_STRETCH) @(posedge clk);

    for (segment = 0; segment < segments; segment++) begin
      if (segment > 0) begin
        open_segment(segment);
      end
      running = 1'b1;

      if (clear_after != 0) begin
        wait (records >= clear_after || quiet > PROGRESS_LIMIT);
        check(quiet <= PROGRESS_LIMIT, record_misses, "progress before the clear");
        @(negedge clk);
        running = 1'b0;
        target_valid = 1'b0;
        event_valid = 1'b0;
        if (dut.valid_line != '0) begin
          clears_in_sweep++;
        end
        if (by_reset) begin
          #(CORE_PERIOD / 3);
          checking = 1'b0;
          rst_n = 1'b0;
          @(negedge clk);
          rst_n = 1'b1;
          checking = 1'b1;
        end else begin
          clear = 1'b1;
          @(negedge clk);
          clear = 1'b0;
        end
        @(negedge clk);
      end else begin
        wait (records >= record_count || quiet > PROGRESS_LIMIT);
        check(quiet <= PROGRESS_LIMIT, record_misses, $sformatf("progress, %0d of %0d records", records, record_count));
        repeat (IDLE_STRETCH) @(posedge clk);
        check(records == record_count, record_misses, "no records after the last sweep end");
        running = 1'b0;
      end
      repeat (IDLE_STRETCH) @(posedge clk);
      close_segment();
    end

    check(case_name != "clear" || clears_in_sweep > 0, output_misses, "a clear or reset with a point in the line");
    check(case_name != "stall" || stalls_done == 1, output_misses, "long point stall applied");
    check(idle_cycles > IDLE_STRETCH && open_cycles > 1000, output_misses, "enables seen both idle and on");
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
