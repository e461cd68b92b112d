// Unit testbench for the resampler: stream sources, a window table model and a record checker.
`timescale 1ps/1ps
module tb_resampler;

  parameter int FARROW_TAPS = 4;

  localparam int ADC_PERIOD = 20000;
  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_EVENTS = 1 << 14;
  localparam int MAX_RECORDS = 1 << 15;
  localparam int SEGMENT_FIELDS = 10;
  localparam int PROGRESS_LIMIT = 200000;
  localparam int LOOK_AHEAD = 255;
  localparam int FIFO_WORDS = 256;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // The core period comes from +period_ns, with no default, so a run always names its grade. The
  // ADC word rate of the sources follows from it.
  int core_period = 0;                     // ps

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "FAIL: no +period_ns, the core clock period of the run's speed grade");
    core_period = int'(period_ns * 1000.0);
    forever #(core_period / 2) clk = ~clk;
  end

  // DEVICE UNDER TEST
  logic        clear;
  logic [11:0] window_length;
  logic        target_valid;
  logic        target_ready;
  logic [13:0] target_sample;
  logic        target_sweep_start;
  logic        event_valid;
  logic        event_ready;
  logic        event_kind;
  logic [23:0] event_time;
  logic [15:0] horizon_index;
  logic        horizon_wait;
  logic        overflow_event;   // the chip bench covers the overflow flag

  assign overflow_event = 1'b0;

  logic        window_enable;
  logic [8:0]  window_address;
  logic [31:0] window_read_data;
  logic        point_valid;
  logic        point_ready;
  logic [15:0] point_value;
  logic [10:0] point_index;
  logic        sweep_end_valid;
  logic        sweep_end_ready;
  logic [11:0] point_count;
  logic [10:0] teeth;
  logic [3:0]  sweep_flags;
  logic        idle;

  resampler #(.FARROW_TAPS(FARROW_TAPS)) dut (.*, .scan_en (1'b0));

  // WINDOW TABLE WRAPPER MODEL
  logic [31:0] table_memory [512];
  logic        table_enable;
  logic [8:0]  table_address;
  logic [31:0] table_output;

  always_ff @(posedge clk) begin
    table_enable <= window_enable;
    table_address <= window_address;
    if (table_enable) begin
      table_output <= table_memory[table_address];
    end
    window_read_data <= table_output;
  end

  // CASE FILES
  string       case_name;
  logic [31:0] header [64];
  logic [31:0] words [MAX_WORDS];
  logic [63:0] events [MAX_EVENTS];
  logic [31:0] tables [4096];
  logic [31:0] expected [MAX_RECORDS];

  // SOURCE AND CHECKER STATE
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
  int passed;
  int failed;
  int most_ahead;
  int most_held;
  int stall_left;
  int stalls_done;
  int cycle;
  int last_start;
  bit overflow_seen;
  bit running;

  function automatic int field(int seg, int offset);
    return int'(header[1 + seg * SEGMENT_FIELDS + offset]);
  endfunction

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s: %s (cycle %0d)", case_name, what, cycle);
      end
    end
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

  // Points and sweep ends come as one ordered record list
  function automatic void observe(logic [31:0] record, string what);
    if (records >= record_count || (clear_after != 0 && records >= clear_after)) begin
      check(1'b0, $sformatf("unexpected %s %08x", what, record));
    end else begin
      check(record == expected[record_base + records],
            $sformatf("record %0d: %s %08x, expected %08x", records, what, record,
                      expected[record_base + records]));
    end
    records++;
    quiet = 0;
  endfunction

  // STREAMS
  always @(posedge clk) begin
    if (running) begin
      cycle++;

      // Transfers of the cycle that ends here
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
      rate += core_period;
      if (rate >= ADC_PERIOD) begin
        rate -= ADC_PERIOD;
        if (written < word_count) begin
          written++;
        end
      end
      if (written - target > FIFO_WORDS) begin
        overflow_seen = 1'b1;
      end
      if (marker < written && marker - target < LOOK_AHEAD) begin
        marker++;
      end
      if (marker - target > most_ahead) begin
        most_ahead = marker - target;
      end
      if (written - target > most_held) begin
        most_held = written - target;
      end

      // Target samples lag the marker samples
      if (!(target_valid && !target_ready)) begin
        target_valid <= 1'b0;
        if (target < marker && $urandom_range(9) < 8) begin
          target_valid <= 1'b1;
          target_sample <= words[word_base + target][13:0];
          target_sweep_start <= words[word_base + target][28];
        end
      end

      // Events once the marker read has passed them by the lag, horizon behind it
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

      // Point stream stalls: random, and one long stall per case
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
    end
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "sweeps";
    end
    $readmemh({"tests/cases/resampler/", case_name, "_header.hex"}, header);
    $readmemh({"tests/cases/resampler/", case_name, "_words.hex"}, words);
    $readmemh({"tests/cases/resampler/", case_name, "_events.hex"}, events);
    $readmemh({"tests/cases/resampler/", case_name, "_window.hex"}, tables);
    $readmemh({"tests/cases/resampler/", case_name, "_expect", $sformatf("%0d", FARROW_TAPS), ".hex"},
              expected);
    segments = int'(header[0]);

    clear = 1'b0;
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
    passed = 0;
    failed = 0;
    most_ahead = 0;
    most_held = 0;
    stall_left = 0;
    stalls_done = 0;
    cycle = 0;
    overflow_seen = 1'b0;
    open_segment(0);

    repeat (5) @(posedge clk);
    check(!target_ready && !event_ready && !point_valid && !sweep_end_valid && !window_enable,
          "ports quiet in reset");
    rst_n = 1'b1;
    @(posedge clk);

    for (segment = 0; segment < segments; segment++) begin
      if (segment > 0) begin
        open_segment(segment);
      end
      running = 1'b1;

      if (clear_after != 0) begin
        wait (records >= clear_after || quiet > PROGRESS_LIMIT);
        check(quiet <= PROGRESS_LIMIT, "progress before the clear");
        @(negedge clk);
        running = 1'b0;
        target_valid = 1'b0;
        event_valid = 1'b0;
        if (by_reset) begin
          #(core_period / 3);
          rst_n = 1'b0;
          #1;
          check(!target_ready && !event_ready && !point_valid && !sweep_end_valid && !window_enable,
                "ports quiet in reset");
          @(negedge clk);
          rst_n = 1'b1;
        end else begin
          clear = 1'b1;
          @(negedge clk);
          check(!target_ready && !event_ready && !point_valid && !sweep_end_valid,
                "ports quiet during clear");
          @(negedge clk);
          clear = 1'b0;
        end
        @(negedge clk);
        check(idle == 1'b1, by_reset ? "idle after reset" : "idle after clear");
      end else begin
        wait (records >= record_count || quiet > PROGRESS_LIMIT);
        check(quiet <= PROGRESS_LIMIT, $sformatf("progress, %0d of %0d records", records, record_count));
        repeat (3000) @(posedge clk);
        check(records == record_count, "no records after the last sweep end");
        check(target > last_start, "every target word before the last sweep start taken");
        running = 1'b0;
      end
      close_segment();
    end

    check(!overflow_seen, "capture FIFO never overflowed");
    check(case_name != "stall" || stalls_done == 1, "long point stall applied");
    $display("%s taps %0d: %0d cycles, look-ahead up to %0d words, FIFO up to %0d words",
             case_name, FARROW_TAPS, cycle, most_ahead, most_held);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
