// rst_n and the capture reset applied in each cycle of every transfer between adc_clk and clk_core in the capture FIFO.
`timescale 1ns / 1ps

module tb_capture_resets;

  localparam int SAMPLE_SPACE = 1 << 21;
  localparam int SWEEP_SAMPLES = 16;
  localparam int SESSION_WORDS = 6;
  localparam int FILL_WORDS = 260;         // 256 FIFO words and four target reads held in the buffer
  localparam int HANDSHAKE_MIN = 21;
  localparam int CAPTURE_ON_MIN = 7;
  localparam int CAPTURE_ON_MAX = 13;
  localparam real ADC_PERIOD = 20.0;

  localparam int PIN = 0;
  localparam int CAPTURE = 1;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic pin_rst_n = 1'b1;
  logic core_rst_n;
  logic adc_rst_n;

  real     core_period = 0.0;
  real     reset_ns = 0.0;                 // 16 core periods and 0.1 ns, rounded up to 0.1 ns
  int      handshake_bound = 0;            // 8 core cycles and 9 adc_clk cycles
  real     adc_stretch = 0.0;              // added once to the next low phase of adc_clk
  realtime adc_next_rise = 0.0;
  realtime core_edge = 0.0;
  realtime adc_edge = 0.0;
  int      core_index = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0)
      $fatal(1, "FAIL: no +period_ns, the core clock period of the run's speed grade");
    reset_ns = 16.0 * core_period + 0.1;
    if (reset_ns < 4.0 * ADC_PERIOD) reset_ns = 4.0 * ADC_PERIOD;
    reset_ns = $ceil(10.0 * reset_ns - 1.0e-6) / 10.0;
    handshake_bound = 8 + $rtoi(9.0 * ADC_PERIOD / core_period);
    forever #(core_period / 2) clk = ~clk;
  end

  // A stretched low phase shifts adc_clk against clk_core. The stretch is taken at the falling edge.
  initial begin
    real stretch;
    #3.3;
    forever begin
      adc_clk = 1'b1;
      #(ADC_PERIOD / 2);
      adc_clk = 1'b0;
      stretch = adc_stretch;
      adc_stretch = 0.0;
      adc_next_rise = $realtime + ADC_PERIOD / 2 + stretch;
      #(ADC_PERIOD / 2 + stretch);
    end
  end

  always @(posedge clk) begin
    core_edge = $realtime;
    core_index++;
  end

  always @(posedge adc_clk) adc_edge = $realtime;

  reset_sync u_core_reset (.clk(clk), .rst_n(pin_rst_n), .test_mode(1'b0), .rst_sync_n(core_rst_n));
  reset_sync u_adc_reset (.clk(adc_clk), .rst_n(pin_rst_n), .test_mode(1'b0), .rst_sync_n(adc_rst_n));

  // ADC BUS
  // Each word carries its sample number, as in the capture bench.
  int unsigned sample = 0;
  logic [13:0] adc_data = '0;
  logic        sweep_sync = 1'b0;
  int          sweep_count = 0;
  bit          sweep_raised [SAMPLE_SPACE];

  always @(posedge adc_clk) begin
    adc_data <= #2 sample[13:0];
  end

  always @(negedge adc_clk) begin
    adc_data <= #2 {sample[20:14], sample[6:0]};
    sample <= sample + 1;
  end

  initial begin
    forever begin
      @(posedge adc_clk);
      sweep_count = sweep_count + 1;
      if (sweep_count >= SWEEP_SAMPLES) begin
        sweep_count = 0;
        if (!sweep_sync) sweep_raised[sample] = 1'b1;
        #10 sweep_sync = 1'b1;
      end else if (sweep_count == SWEEP_SAMPLES / 2) begin
        #10 sweep_sync = 1'b0;
      end
    end
  end

  // DUT
  logic        run = 1'b0;
  logic        capture_reset_request = 1'b0;
  logic        capture_on;
  logic        capture_reset_busy;
  logic        sweep_dropped;
  logic        overflow_event;
  logic        front_clear;
  logic        idle;
  logic        capture_enable;
  logic        capture_enable_ack;
  logic        capture_reset;
  logic        capture_reset_ack;
  logic [8:0]  write_pointer_gray;
  logic [8:0]  read_pointer_gray;
  logic        overflow_toggle;
  logic        capture_write_enable;
  logic [7:0]  capture_write_address;
  logic [31:0] capture_write_data;
  logic        capture_read_enable;
  logic [7:0]  capture_read_address;
  logic [31:0] capture_read_data;
  logic        marker_valid;
  logic [13:0] marker_sample;
  logic        marker_sweep_start;
  logic        target_valid;
  logic        target_ready = 1'b1;
  logic [13:0] target_sample;
  logic        target_sweep_start;

  adc_capture u_adc (
    .adc_clk               (adc_clk),
    .adc_clk_fall          (~adc_clk),
    .rst_n                 (adc_rst_n),
    .adc_data              (adc_data),
    .sweep_sync            (sweep_sync),
    .capture_enable        (capture_enable),
    .capture_enable_ack    (capture_enable_ack),
    .capture_reset         (capture_reset),
    .capture_reset_ack     (capture_reset_ack),
    .read_pointer_gray     (read_pointer_gray),
    .write_pointer_gray    (write_pointer_gray),
    .overflow_toggle       (overflow_toggle),
    .capture_write_enable  (capture_write_enable),
    .capture_write_address (capture_write_address),
    .capture_write_data    (capture_write_data)
  );

  capture_reader u_reader (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .run                   (run),
    .capture_reset_request (capture_reset_request),
    .capture_on            (capture_on),
    .capture_reset_busy    (capture_reset_busy),
    .sweep_dropped         (sweep_dropped),
    .overflow_event        (overflow_event),
    .front_clear           (front_clear),
    .idle                  (idle),
    .capture_enable        (capture_enable),
    .capture_enable_ack    (capture_enable_ack),
    .capture_reset         (capture_reset),
    .capture_reset_ack     (capture_reset_ack),
    .write_pointer_gray    (write_pointer_gray),
    .read_pointer_gray     (read_pointer_gray),
    .overflow_toggle       (overflow_toggle),
    .capture_read_enable   (capture_read_enable),
    .capture_read_address  (capture_read_address),
    .capture_read_data     (capture_read_data),
    .marker_valid          (marker_valid),
    .marker_sample         (marker_sample),
    .marker_sweep_start    (marker_sweep_start),
    .marker_hold           (1'b0),
    .marker_stopped        (),
    .target_valid          (target_valid),
    .target_ready          (target_ready),
    .target_sample         (target_sample),
    .target_sweep_start    (target_sweep_start)
  );

  test_sram_2p u_fifo (
    .write_clock   (adc_clk),
    .core_clock    (clk),
    .write_enable  (capture_write_enable),
    .write_address (capture_write_address),
    .write_data    (capture_write_data),
    .read_enable   (capture_read_enable),
    .read_address  (capture_read_address),
    .read_data     (capture_read_data)
  );

  // CHECK GROUPS
  localparam int GROUPS = 8;
  localparam int RESET_VALUES = 0;
  localparam int CAPTURE_ON = 1;
  localparam int WORDS = 2;
  localparam int OVERFLOW = 3;
  localparam int HANDSHAKE = 4;
  localparam int DROPPED = 5;
  localparam int FILL = 6;
  localparam int COVERAGE = 7;

  string group_name [GROUPS] = '{"reset values", "capture_on", "words", "overflow events", "handshake",
                                 "sweep_dropped", "fill", "coverage"};
  string row_name [11] = '{"first reset", "write pointer", "read pointer", "capture_enable", "capture_enable_ack",
                           "capture_reset rise", "capture_reset_ack rise", "capture_reset fall",
                           "capture_reset_ack fall", "overflow toggle", "sweep_sync"};
  string column_name [2] = '{"rst_n", "capture reset"};

  int    group_errors [GROUPS];
  int    group_checks [GROUPS];
  string cell_name = "start";
  int    passed = 0;
  int    failed = 0;

  task automatic fault(int group, string message);
    group_errors[group]++;
    if (group_errors[group] <= 3) $display("FAIL %s, %s: %s at %0.3f ns", cell_name, group_name[group], message, $realtime);
  endtask

  function automatic int cell_errors();
    int sum = 0;
    for (int g = 0; g < GROUPS; g++) sum += group_errors[g];
    return sum;
  endfunction

  task automatic checked(int group);
    group_checks[group]++;
  endtask

  task automatic open_cell(string name);
    cell_name = name;
    for (int g = 0; g < GROUPS; g++) begin
      group_errors[g] = 0;
      group_checks[g] = 0;
    end
  endtask

  task automatic close_cell(int resets);
    for (int g = 0; g < GROUPS; g++) begin
      if (group_checks[g] == 0) continue;
      if (group_errors[g] == 0) begin
        passed++;
        $display("PASS %s, %s (%0d resets, %0d checks)", cell_name, group_name[g], resets, group_checks[g]);
      end else begin
        failed++;
        $display("FAIL %s, %s (%0d resets, %0d errors in %0d checks)", cell_name, group_name[g], resets,
                 group_errors[g], group_checks[g]);
      end
    end
  endtask

  // CORE SNAPSHOTS
  // Every register of the reader changes at a core edge, so its outputs are sampled 10 ps after each edge.
  bit  checking = 1'b0;
  int  front_clears = 0;
  int  drops = 0;
  int  reset_rises = 0;
  int  busy_rises = 0;
  int  busy_fall_index = 0;
  int  front_clear_index = 0;
  int  session_events = 0;
  int  pending_events [$];
  logic busy_after [64];
  logic capture_reset_previous = 1'b0;
  logic busy_previous = 1'b0;

  always @(posedge clk) begin
    int index;
    #0.01;
    index = core_index;
    busy_after[index % 64] = capture_reset_busy;
    if (checking && core_rst_n) begin
      if (front_clear) begin
        front_clears++;
        front_clear_index = index;
      end
      if (sweep_dropped) drops++;
      if (capture_reset && !capture_reset_previous) reset_rises++;
      if (capture_reset_busy && !busy_previous) busy_rises++;
      if (!capture_reset_busy && busy_previous) busy_fall_index = index;
      if (overflow_event) session_events++;

      // OVERFLOW MODEL
      // A toggle change is seen at the second core edge after it and reported at the third, unless a handshake is pending or running then.
      while (pending_events.size() != 0 && pending_events[0] < index) begin
        void'(pending_events.pop_front());
        checked(OVERFLOW);
        fault(OVERFLOW, "toggle change not checked");
      end
      if (pending_events.size() != 0 && pending_events[0] == index) begin
        void'(pending_events.pop_front());
        checked(OVERFLOW);
        if (overflow_event !== !busy_after[(index - 1) % 64]) begin
          fault(OVERFLOW, $sformatf("overflow_event %b for a toggle change, busy %b", overflow_event, busy_after[(index - 1) % 64]));
        end
      end else if (overflow_event) begin
        checked(OVERFLOW);
        fault(OVERFLOW, "overflow_event without a toggle change");
      end
    end
    capture_reset_previous = capture_reset;
    busy_previous = capture_reset_busy;
  end

  // ADC SIDE COUNTS
  int  writes = 0;                         // words written since the ADC side was last cleared
  int  toggles = 0;
  bit  fill_wanted = 1'b0;
  bit  fill_armed = 1'b0;
  bit  fill_seen = 1'b0;
  int  fill_writes = 0;

  always @(posedge adc_clk) begin
    if (capture_write_enable && adc_rst_n) writes++;
  end

  always @(negedge capture_reset_ack) begin
    writes = 0;
    if (fill_wanted) begin
      fill_armed = 1'b1;
      fill_wanted = 1'b0;
    end
  end

  always @(overflow_toggle) begin
    if (checking && pin_rst_n && adc_rst_n && core_rst_n) begin
      toggles++;
      pending_events.push_back(core_index + 3);
      if (fill_armed) begin
        fill_armed = 1'b0;
        fill_seen = 1'b1;
        fill_writes = writes;
      end
    end
  end

  // SCOREBOARD
  logic [14:0] marker_queue [$];
  bit          session_first = 1'b1;
  int unsigned session_floor = 0;
  int unsigned request_floor = 0;
  int unsigned previous_sample = 0;
  bit          gaps_allowed = 1'b0;
  int          gap_words = 0;
  int          session_words = 0;
  bit          clearing = 1'b0;

  always @(posedge clk) begin
    int unsigned taken;
    logic [14:0] head;

    if (!core_rst_n || !checking) begin
      marker_queue.delete();
      clearing = 1'b0;
    end else begin
      if (front_clear) begin
        marker_queue.delete();
        session_first = 1'b1;
        session_floor = request_floor;
        session_words = 0;
        session_events = 0;
        gap_words = 0;
        clearing = 1'b1;
      end
      if (!capture_reset_busy) clearing = 1'b0;
      if (clearing && (marker_valid || target_valid)) fault(WORDS, "stream output during a capture reset");

      if (marker_valid) begin
        marker_queue.push_back({marker_sweep_start, marker_sample});
        if (marker_queue.size() > 259) fault(WORDS, "marker stream more than 255 words ahead");
      end

      if (target_valid && target_ready) begin
        checked(WORDS);
        session_words++;
        if (marker_queue.size() == 0) begin
          fault(WORDS, "target word before its marker word");
        end else begin
          head = marker_queue.pop_front();
          if (head[6:0] != target_sample[6:0] || head[14] != target_sweep_start) begin
            fault(WORDS, $sformatf("marker %h does not pair with target %h", head, target_sample));
          end
          taken = {11'd0, head[13:7], target_sample};
          if (taken >= sample) fault(WORDS, $sformatf("word for sample %0d not yet sampled", taken));
          if (target_sweep_start != (taken >= 2 && sweep_raised[taken - 2])) begin
            fault(WORDS, $sformatf("sweep flag %0d on sample %0d", target_sweep_start, taken));
          end
          if (session_first) begin
            if (!target_sweep_start) fault(WORDS, $sformatf("first word after a clear, sample %0d, is not a sweep start", taken));
            if (taken <= session_floor) fault(WORDS, $sformatf("stale word, sample %0d, after a clear at sample %0d", taken, session_floor));
          end else if (taken != previous_sample + 1) begin
            if (gaps_allowed && taken > previous_sample) begin
              gap_words += int'(taken - previous_sample - 1);
            end else begin
              fault(WORDS, $sformatf("sample %0d follows %0d", taken, previous_sample));
            end
          end
          session_first = 1'b0;
          previous_sample = taken;
        end
      end
    end
  end

  // RESET VALUES
  // Every register resets asynchronously, so the ports hold their reset values from the reset's start.
  function automatic string core_mismatch();
    string text = "";
    if (capture_on !== 1'b0) text = {text, " capture_on"};
    if (capture_reset_busy !== 1'b0) text = {text, " capture_reset_busy"};
    if (sweep_dropped !== 1'b0) text = {text, " sweep_dropped"};
    if (overflow_event !== 1'b0) text = {text, " overflow_event"};
    if (front_clear !== 1'b0) text = {text, " front_clear"};
    if (idle !== 1'b1) text = {text, " idle"};
    if (capture_enable !== 1'b0) text = {text, " capture_enable"};
    if (capture_reset !== 1'b0) text = {text, " capture_reset"};
    if (read_pointer_gray !== 9'd0) text = {text, " read_pointer_gray"};
    if (capture_read_enable !== 1'b0) text = {text, " capture_read_enable"};
    if (marker_valid !== 1'b0) text = {text, " marker_valid"};
    if (target_valid !== 1'b0) text = {text, " target_valid"};
    return text;
  endfunction

  function automatic string adc_mismatch();
    string text = "";
    if (capture_enable_ack !== 1'b0) text = {text, " capture_enable_ack"};
    if (capture_reset_ack !== 1'b0) text = {text, " capture_reset_ack"};
    if (write_pointer_gray !== 9'd0) text = {text, " write_pointer_gray"};
    if (overflow_toggle !== 1'b0) text = {text, " overflow_toggle"};
    if (capture_write_enable !== 1'b0) text = {text, " capture_write_enable"};
    return text;
  endfunction

  task automatic check_reset_values(bit core_side, bit adc_side, string when);
    string text;
    if (core_side) begin
      checked(RESET_VALUES);
      text = core_mismatch();
      if (text != "") fault(RESET_VALUES, {"core ports not at reset values ", when, ":", text});
    end
    if (adc_side) begin
      checked(RESET_VALUES);
      text = adc_mismatch();
      if (text != "") fault(RESET_VALUES, {"ADC ports not at reset values ", when, ":", text});
    end
  endtask

  bit in_pin_reset = 1'b0;

  always @(posedge clk) begin
    #0.01;
    if (in_pin_reset && !core_rst_n) check_reset_values(1'b1, 1'b0, "during rst_n");
  end

  always @(posedge adc_clk) begin
    #0.01;
    if (in_pin_reset && !adc_rst_n) check_reset_values(1'b0, 1'b1, "during rst_n");
  end

  // The ADC side leaves reset at its own second edge, here checked before its first clocked change.
  always @(posedge adc_rst_n) begin
    if (in_pin_reset) begin
      check_reset_values(1'b0, 1'b1, "at the ADC release");
      writes = 0;
      if (fill_wanted) begin
        fill_armed = 1'b1;
        fill_wanted = 1'b0;
      end
    end
  end

  // CAPTURE_ON LATENCY
  int run_generation = 0;
  int capture_on_min = 1000;
  int capture_on_max = 0;

  always @(posedge run) begin
    if (checking && !capture_on) begin
      fork
        measure_capture_on(run_generation);
      join_none
    end
  end

  task automatic measure_capture_on(int generation);
    int edges = 0;
    while (edges < 40) begin
      @(posedge clk);
      #0.01;
      edges++;
      if (generation != run_generation || !run) return;
      if (capture_on) break;
    end
    checked(CAPTURE_ON);
    if (!capture_on) begin
      fault(CAPTURE_ON, "capture_on not raised in 40 cycles after run");
    end else begin
      if (edges < capture_on_min) capture_on_min = edges;
      if (edges > capture_on_max) capture_on_max = edges;
      if (edges < CAPTURE_ON_MIN || edges > CAPTURE_ON_MAX)
        fault(CAPTURE_ON, $sformatf("capture_on %0d cycles after run", edges));
    end
  endtask

  // STIMULUS
  int expected_drops = 0;
  int handshake_min = 1000;
  int handshake_max = 0;

  // Resumes after the core snapshot of the same edge.
  task automatic core_cycles(int count);
    repeat (count) begin
      @(posedge clk);
      #0.015;
    end
  endtask

  task automatic wait_until_time(realtime at);
    if (at > $realtime) #(at - $realtime);
  endtask

  task automatic wait_core(string what, int group, ref logic signal, input logic level, input int limit);
    int waited = 0;
    while (signal !== level && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    if (signal !== level) fault(group, $sformatf("%s not reached in %0d cycles", what, limit));
  endtask

  // Raised 10 ps after the core edge at, so the reader takes it at the next edge. A time already
  // passed moves to the next edge, to keep the request off the edge itself.
  task automatic request_at(realtime at, output int index, output bit busy, output bit moving);
    if (at + 0.01 < $realtime) begin
      @(posedge clk);
      #0.01;
    end
    wait_until_time(at + 0.01);
    index = core_index;
    busy = capture_reset_busy;
    moving = write_pointer_gray != 9'd0 || capture_write_enable;
    request_floor = sample;
    capture_reset_request = 1'b1;
    if (run) expected_drops++;
    core_cycles(1);
    capture_reset_request = 1'b0;
  endtask

  task automatic set_run(logic level);
    if (level && !run) run_generation++;
    if (!level) begin
      run_generation++;
      request_floor = sample;
    end
    run = level;
  endtask

  task automatic wait_words(int count, int limit);
    int waited = 0;
    checked(WORDS);
    while (session_words < count && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    if (session_words < count) fault(WORDS, $sformatf("%0d words in %0d cycles after the reset", session_words, limit));
  endtask

  task automatic check_drops(int drops_before, int expected_before);
    checked(DROPPED);
    if (drops - drops_before != expected_drops - expected_before) begin
      fault(DROPPED, $sformatf("%0d sweep_dropped pulses for %0d requests while running", drops - drops_before,
                               expected_drops - expected_before));
    end
  endtask

  // Stall the target side until the first word is dropped, then drain with gaps allowed.
  task automatic check_fill();
    int waited = 0;
    checked(FILL);
    while (!fill_seen && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    if (!fill_seen) begin
      fault(FILL, "no word dropped with the target side stalled");
    end else if (fill_writes != FILL_WORDS) begin
      fault(FILL, $sformatf("first word dropped after %0d writes, not %0d", fill_writes, FILL_WORDS));
    end
    fill_seen = 1'b0;
    fill_armed = 1'b0;
    fill_wanted = 1'b0;
    gaps_allowed = 1'b1;
    target_ready = 1'b1;
    waited = 0;
    while (writes - session_words > 8 && waited < 3000) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(8);
    checked(FILL);
    if (writes - session_words > 8) fault(FILL, $sformatf("FIFO not drained, %0d written and %0d taken", writes, session_words));
    if (gap_words != session_events) fault(FILL, $sformatf("%0d words missing but %0d overflow events", gap_words, session_events));
    gaps_allowed = 1'b0;
  endtask

  // A single handshake, counted from the request's cycle to the cycle in which busy is low again.
  task automatic check_handshake(int request_index, bit pointers_moving, int rises_before, int clears_before);
    int length;
    core_cycles(1);
    wait_core("end of the capture reset", HANDSHAKE, capture_reset_busy, 1'b0, 200);
    length = busy_fall_index - request_index;
    checked(HANDSHAKE);
    if (reset_rises - rises_before != 1 || front_clears - clears_before != 1) begin
      fault(HANDSHAKE, $sformatf("%0d capture_reset rises and %0d front_clear pulses for one request",
                                 reset_rises - rises_before, front_clears - clears_before));
    end
    if (length > handshake_bound || (pointers_moving && length < HANDSHAKE_MIN)) begin
      fault(HANDSHAKE, $sformatf("handshake of %0d cycles", length));
    end
    if (pointers_moving) begin
      if (length < handshake_min) handshake_min = length;
      if (length > handshake_max) handshake_max = length;
    end
  endtask

  // TRIAL STATES
  task automatic stream_running();
    target_ready = 1'b1;
    if (!run) set_run(1'b1);
    wait_core("capture_on", CAPTURE_ON, capture_on, 1'b1, 60);
    wait_core("end of the capture reset", HANDSHAKE, capture_reset_busy, 1'b0, 200);
    wait_words(2, 200);
  endtask

  task automatic stream_stopped();
    if (run) begin
      core_cycles(1);
      set_run(1'b0);
    end
    wait_core("idle", HANDSHAKE, idle, 1'b1, 200);
  endtask

  // Target side stalled until the FIFO is full and drops a word in every ADC cycle.
  task automatic stream_overflowing();
    int seen;
    int waited = 0;
    stream_running();
    target_ready = 1'b0;
    seen = toggles;
    while (toggles == seen && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    if (toggles == seen) fault(FILL, "FIFO never full with the target side stalled");
  endtask

  // A random stretch, then zero to two core cycles, so the launch can fall at any phase of adc_clk.
  // The odd 13.7 ps keeps the ADC edges from landing exactly on core edges.
  task automatic shift_adc_clock();
    adc_stretch = 0.1 * $urandom_range(199) + 0.0137;
    wait (adc_stretch == 0.0);
    @(posedge adc_clk);
    core_cycles($urandom_range(2));
  endtask

  // LAUNCH
  // The transfer's first edge, found from the ports 5 ps after each edge of its source clock.
  task automatic wait_launch(int row, output realtime launch, output bit found);
    logic [8:0] gray = read_pointer_gray;
    logic       level;
    int         waited = 0;
    found = 1'b0;
    case (row)
      3: level = capture_enable;
      4: level = capture_enable_ack;
      5, 7: level = capture_reset;
      6, 8: level = capture_reset_ack;
      9: level = overflow_toggle;
      10: level = sweep_sync;
      default: level = 1'b0;
    endcase
    while (!found && waited < 400) begin
      if (adc_source(row)) @(posedge adc_clk);
      else @(posedge clk);
      #0.005;
      waited++;
      case (row)
        1: found = capture_write_enable;
        2: found = read_pointer_gray != gray;
        3: found = capture_enable && !level;
        4: found = capture_enable_ack && !level;
        5: found = capture_reset && !level;
        6: found = capture_reset_ack && !level;
        7: found = !capture_reset && level;
        8: found = !capture_reset_ack && level;
        9: found = overflow_toggle != level;
        10: found = sweep_sync && !level;
        default: found = 1'b0;
      endcase
      case (row)
        3: level = capture_enable;
        4: level = capture_enable_ack;
        5, 7: level = capture_reset;
        6, 8: level = capture_reset_ack;
        9: level = overflow_toggle;
        10: level = sweep_sync;
        default: level = 1'b0;
      endcase
      gray = read_pointer_gray;
    end
    launch = adc_source(row) ? adc_edge : core_edge;
  endtask

  // TRANSFER WINDOWS
  // Source adc_clk: row 1 spans the write decision (edge k+2) to the adc cycle holding the reader's pointer
  // register, three core edges after the Gray code is published at k+4, so four ADC cycles. Rows 4, 6, 8 and 9
  // span the acknowledge or toggle edge and the adc cycle holding the third core edge after it (two cycles).
  // Row 10 spans the first ADC edge that samples the sweep_sync pin to the write of its flagged word (four cycles).
  // Source clk_core: rows 2, 3, 5 and 7 span the launch edge to the third ADC edge after it, at which the ADC
  // side acts on the synchronized level, so ceil(60 ns / period) = 8 core cycles at both grades.
  function automatic bit adc_source(int row);
    return row inside {1, 4, 6, 8, 9, 10};
  endfunction

  function automatic int transfer_cycles(int row);
    if (row == 1 || row == 10) return 4;
    if (adc_source(row)) return 2;
    return int'($ceil(3.0 * ADC_PERIOD / core_period - 1.0e-6));
  endfunction

  // One core period in ceil(period) steps (9 of 0.95 ns or 8 of 1 ns), or one ADC period in 20 steps of 1 ns.
  function automatic int offset_steps(int row);
    return adc_source(row) ? int'($ceil(core_period - 1.0e-6)) : 20;
  endfunction

  // Phase against the ADC edges still to come, which a pending stretch has already moved.
  function automatic real adc_phase(realtime at);
    realtime next_rise = adc_clk ? adc_edge + ADC_PERIOD + adc_stretch : adc_next_rise;
    real since = at - (next_rise - ADC_PERIOD);
    return since - ADC_PERIOD * $floor(since / ADC_PERIOD);
  endfunction

  bit covered [8][20];

  // Picks an uncovered cycle and offset that this launch can reach, starting at a random cycle.
  task automatic pick_reset(int row, int column, realtime launch, output bit found, output int cycle,
                            output int bin, output realtime at);
    int  cycles = transfer_cycles(row);
    int  steps = offset_steps(row);
    int  first = $urandom_range(cycles - 1);
    real step = core_period / steps;
    realtime window;
    realtime request_edge;
    found = 1'b0;
    for (int i = 0; i < cycles && !found; i++) begin
      cycle = (first + i) % cycles;
      if (adc_source(row)) begin
        window = launch + ADC_PERIOD * cycle;
        if (column == PIN) begin
          for (int b = 0; b < steps && !found; b++) begin
            if (!covered[cycle][b]) begin
              found = 1'b1;
              bin = b;
              at = window + (b + 0.5) * step;
            end
          end
        end else begin
          request_edge = core_edge + core_period * $ceil((window - core_edge) / core_period - 1.0e-9);
          bin = int'($floor((request_edge - window) / step));
          if (bin >= steps) bin = steps - 1;
          if (!covered[cycle][bin]) begin
            found = 1'b1;
            at = request_edge;
          end
        end
      end else begin
        window = launch + core_period * cycle;
        if (column == PIN) begin
          for (real offset = 0.1; offset < core_period - 0.1 && !found; offset += 0.25) begin
            bin = int'($floor(adc_phase(window + offset)));
            if (!covered[cycle][bin]) begin
              found = 1'b1;
              at = window + offset;
            end
          end
        end else begin
          bin = int'($floor(adc_phase(window)));
          if (!covered[cycle][bin]) begin
            found = 1'b1;
            at = window;
          end
        end
      end
    end
  endtask

  // RESETS
  task automatic pin_reset(realtime at);
    wait_until_time(at);
    pin_rst_n = 1'b0;
    in_pin_reset = 1'b1;
    set_run(1'b0);
    capture_reset_request = 1'b0;
    session_floor = sample;
    session_first = 1'b1;
    session_words = 0;
    session_events = 0;
    gap_words = 0;
    pending_events.delete();
    #0.02;
    check_reset_values(1'b1, 1'b1, "at the reset start");
    #(reset_ns - 0.02);
    pin_rst_n = 1'b1;
  endtask

  // First access: run in the first core cycle after the core domain's release.
  task automatic restart_after_pin_reset();
    wait (core_rst_n === 1'b1);
    check_reset_values(1'b1, 1'b0, "at the core release");
    set_run(1'b1);
    wait (adc_rst_n === 1'b1);
    #0.02;
    in_pin_reset = 1'b0;
  endtask

  task automatic after_pin_reset(int row);
    int drops_before = drops;
    int expected_before = expected_drops;
    int index;
    int rises;
    int clears;
    bit busy;
    bit moving;
    if (row == 2 || row == 9) begin
      fill_wanted = 1'b1;
      target_ready = 1'b0;
    end else begin
      target_ready = 1'b1;
    end
    restart_after_pin_reset();
    wait_core("capture_on", CAPTURE_ON, capture_on, 1'b1, 60);
    if (row == 2 || row == 9) begin
      check_fill();
    end
    wait_words(SESSION_WORDS, 2 * SWEEP_SAMPLES * 3 + 60);

    // Rows of the handshake: the next handshake in mid-traffic
    if (row >= 5 && row <= 8) begin
      core_cycles(int'($urandom_range(3)));
      rises = reset_rises;
      clears = front_clears;
      request_at(core_edge, index, busy, moving);
      check_handshake(index, moving, rises, clears);
      wait_words(SESSION_WORDS, 2 * SWEEP_SAMPLES * 3 + 60);
    end
    core_cycles(4);
    check_drops(drops_before, expected_before);
  endtask

  // Rows 5 to 8: a second request during the first handshake, started by the request at first_index.
  task automatic after_capture_reset(int row, realtime at, int first_index, int rises, int clears, int busy_before,
                                     int drops_before, int expected_before);
    int index;
    int first_length;
    int second_length;
    bit collision;
    bit moving;
    request_at(at, index, collision, moving);
    if (row == 2 || row == 9) begin
      fill_wanted = 1'b1;
      target_ready = 1'b0;
    end

    if (row >= 5 && row <= 8) begin
      // Collision: a second handshake after the first, each request with its own sweep_dropped
      wait_core("end of both handshakes", HANDSHAKE, capture_reset_busy, 1'b0, 400);
      core_cycles(2);
      checked(HANDSHAKE);
      if (reset_rises - rises != 2 || front_clears - clears != 2) begin
        fault(HANDSHAKE, $sformatf("%0d capture_reset rises and %0d front_clear pulses for two requests",
                                   reset_rises - rises, front_clears - clears));
      end
      if (collision && busy_rises - busy_before != 1) fault(HANDSHAKE, "capture_reset_busy fell between the two handshakes");
      first_length = (collision && row <= 6) ? front_clear_index - 1 - first_index : 0;
      second_length = busy_fall_index - (front_clear_index - 2);
      if (first_length > handshake_bound || second_length > handshake_bound) begin
        fault(HANDSHAKE, $sformatf("handshakes of %0d and %0d cycles", first_length, second_length));
      end
    end else begin
      check_handshake(index, moving, rises, clears);
    end
    if (row == 2 || row == 9) check_fill();
    wait_words(SESSION_WORDS, 2 * SWEEP_SAMPLES * 3 + 60);
    core_cycles(4);
    check_drops(drops_before, expected_before);
  endtask

  // CELLS
  int total_resets = 0;

  task automatic run_cell(int row, int column);
    int      cycles = transfer_cycles(row);
    int      steps = offset_steps(row);
    int      uncovered = cycles * steps;
    int      attempts = 0;
    int      resets = 0;
    int      cycle;
    int      bin;
    int      drops_before;
    int      expected_before;
    int      rises;
    int      clears;
    int      busy_before;
    int      first_index;
    bit      busy;
    bit      moving;
    bit      found;
    string   source;
    realtime launch;
    realtime at;

    open_cell($sformatf("row %0d %s, %s", row, row_name[row], column_name[column]));
    for (int c = 0; c < 8; c++) begin
      for (int b = 0; b < 20; b++) covered[c][b] = 1'b0;
    end

    while (uncovered > 0 && attempts < 12 * cycles * steps && cell_errors() < 100) begin
      attempts++;

      // State before the launch
      case (row)
        3, 4: stream_stopped();
        9: stream_overflowing();
        default: stream_running();
      endcase
      shift_adc_clock();
      drops_before = drops;
      expected_before = expected_drops;
      rises = reset_rises;
      clears = front_clears;
      busy_before = busy_rises;

      // Launch
      if (row == 3 || row == 4) begin
        core_cycles(1);
        set_run(1'b1);
      end else if (row >= 5 && row <= 8) begin
        request_at(core_edge, first_index, busy, moving);
      end

      // The release edges follow the ADC acknowledge by two to three core cycles and the acknowledge
      // follows its core edge by two to three ADC cycles, so only a shift in the step before reaches
      // every phase. The ADC side is held in reset during that step.
      if (row == 7) begin
        wait_core("capture_reset_ack", HANDSHAKE, capture_reset_ack, 1'b1, 200);
        adc_stretch = 0.1 * $urandom_range(199) + 0.0137;
      end else if (row == 8) begin
        wait_core("capture_reset", HANDSHAKE, capture_reset, 1'b1, 200);
        wait_core("capture_reset low", HANDSHAKE, capture_reset, 1'b0, 200);
        adc_stretch = 0.1 * $urandom_range(199) + 0.0137;
      end
      wait_launch(row, launch, found);
      if (!found) begin
        fault(COVERAGE, $sformatf("no launch of the %s transfer", row_name[row]));
        break;
      end

      pick_reset(row, column, launch, found, cycle, bin, at);
      if (!found) begin
        if (row >= 5 && row <= 8) begin
          wait_core("end of the capture reset", HANDSHAKE, capture_reset_busy, 1'b0, 200);
          core_cycles(4);
          check_drops(drops_before, expected_before);
        end
        if (row == 9) begin
          gaps_allowed = 1'b1;
          target_ready = 1'b1;
          core_cycles(800);
          gaps_allowed = 1'b0;
        end
        continue;
      end
      covered[cycle][bin] = 1'b1;
      uncovered--;
      resets++;

      if (column == PIN) begin
        pin_reset(at);
        after_pin_reset(row);
      end else begin
        after_capture_reset(row, at, first_index, rises, clears, busy_before, drops_before, expected_before);
      end
    end

    checked(COVERAGE);
    if (uncovered != 0) fault(COVERAGE, $sformatf("%0d of %0d cycle and offset steps not reached in %0d trials",
                                                  uncovered, cycles * steps, attempts));
    source = adc_source(row) ? "adc_clk" : "clk_core";
    $display("%s: %0d cycles of %s by %0d offsets, %0d resets in %0d trials", cell_name, cycles, source, steps,
             resets, attempts);
    total_resets += resets;
    close_cell(resets);
  endtask

  // MAIN
  int collisions_before = 0;

  initial begin
    realtime started;

    // Random start state with the pin high, then the first reset in mid-run
    target_ready = 1'b1;
    #0.001;
    $display("core period %0.2f ns, rst_n held for %0.1f ns", core_period, reset_ns);
    $display("start state: ADC write pointer %0d, reader state %0d, write pointer %0d, core reset %b, ADC reset %b",
             u_adc.write_pointer, u_reader.state, u_reader.write_pointer, core_rst_n, adc_rst_n);
    repeat (37) @(posedge clk);
    #(0.37 * core_period);
    open_cell("first reset from the start state");
    checking = 1'b1;
    collisions_before = u_fifo.collisions;
    pin_reset($realtime);
    collisions_before = u_fifo.collisions;
    after_pin_reset(0);
    close_cell(1);

    started = $realtime;
    for (int row = 1; row <= 10; row++) begin
      run_cell(row, PIN);
      run_cell(row, CAPTURE);
    end

    open_cell("all cells");
    checked(WORDS);
    if (u_fifo.collisions != collisions_before) fault(WORDS, $sformatf("%0d SRAM collisions", u_fifo.collisions - collisions_before));
    close_cell(total_resets);
    if (sample >= SAMPLE_SPACE) $display("FAIL sample numbers wrapped, the run is too long");
    $display("capture_on after run: %0d to %0d cycles, mid-traffic handshakes: %0d to %0d cycles", capture_on_min,
             capture_on_max, handshake_min, handshake_max);
    $display("%0d resets in %0.1f us", total_resets, ($realtime - started) / 1000.0);
    if (sample >= SAMPLE_SPACE) failed++;
    $display("resets: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(0, "capture reset bench failed");
    $finish;
  end

endmodule
