// ADC capture and capture reader with the two-port FIFO: order, rate, overflow, stops, capture resets and rst_n.
`timescale 1ns / 1ps

module tb_capture;

  localparam int SAMPLE_SPACE = 1 << 21;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic pin_rst_n = 1'b0;
  logic core_rst_n;
  logic adc_rst_n;

  // The core period comes from +period_ns, with no default, so a run always names its grade.
  real core_period = 0.0;
  real reset_ns;                           // rst_n minimum, 16 core and four ADC cycles

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0)
      $fatal(1, "FAIL: no +period_ns, the core clock period of the run's speed grade");
    reset_ns = 16.0 * core_period;
    if (reset_ns < 80.0) reset_ns = 80.0;
    reset_ns = $ceil(10.0 * reset_ns - 1.0e-6) / 10.0;
    forever #(core_period / 2) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #10 adc_clk = ~adc_clk;
  end

  reset_sync u_core_reset (.clk(clk), .rst_n(pin_rst_n), .test_mode(1'b0), .rst_sync_n(core_rst_n));
  reset_sync u_adc_reset (.clk(adc_clk), .rst_n(pin_rst_n), .test_mode(1'b0), .rst_sync_n(adc_rst_n));

  // ADC BUS
  // Target of sample s is launched 2 ns after the rising edge and its marker 2 ns after the falling edge.
  // The marker carries bits 20:14 and 6:0 of s, so a word names its sample and shows the pairing of the two edges.
  int unsigned sample = 0;
  logic [13:0] adc_data = '0;
  logic        sweep_sync = 1'b0;
  int          sweep_samples = 1000;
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
      if (sweep_count >= sweep_samples) begin
        sweep_count = 0;
        if (!sweep_sync) sweep_raised[sample] = 1'b1;
        #10 sweep_sync = 1'b1;
      end else if (sweep_count == sweep_samples / 2) begin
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
  logic        marker_hold = 1'b0;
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
    .marker_hold           (marker_hold),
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

  // SCOREBOARD
  int          errors = 0;
  logic [14:0] marker_queue [$];
  logic [5:0]  hold_history = '0;
  bit          session_first = 1'b1;
  int unsigned session_floor = 0;
  int unsigned request_floor = 0;
  int unsigned previous_sample = 0;
  bit          gaps_allowed = 1'b0;
  int          gap_words = 0;
  int          overflow_events = 0;
  int          words_taken = 0;
  int          front_clears = 0;
  int          drops = 0;
  int          max_fill = 0;
  int          max_lead = 0;
  bit          clearing = 1'b0;

  task automatic fail(string message);
    $display("ERROR %s at %0t", message, $realtime);
    errors++;
  endtask

  always @(posedge clk) begin
    int unsigned taken;
    int fill;
    logic [14:0] head;

    hold_history <= {hold_history[4:0], marker_hold};
    if (!core_rst_n) begin
      marker_queue.delete();
      session_first = 1'b1;
    end else begin
      fill = int'(u_reader.write_pointer - u_reader.target_pointer);
      if (!capture_reset_busy && fill > max_fill) max_fill = fill;
      if (marker_queue.size() > max_lead) max_lead = marker_queue.size();
      if (overflow_event) overflow_events++;
      if (sweep_dropped) drops++;
      if (front_clear) begin
        front_clears++;
        marker_queue.delete();
        session_first = 1'b1;
        session_floor = request_floor;
        clearing = 1'b1;
      end
      if (!capture_reset_busy) clearing = 1'b0;
      if (clearing && (marker_valid || target_valid)) fail("stream output during a capture reset");

      if (marker_valid) begin
        if (hold_history[4]) fail("marker sample more than five cycles after marker_hold");
        marker_queue.push_back({marker_sweep_start, marker_sample});
        if (marker_queue.size() > 259) fail("marker stream more than 255 words ahead");
      end

      if (target_valid && target_ready) begin
        words_taken++;
        if (marker_queue.size() == 0) begin
          fail("target word before its marker word");
        end else begin
          head = marker_queue.pop_front();
          if (head[6:0] != target_sample[6:0] || head[14] != target_sweep_start) begin
            fail($sformatf("marker %h does not pair with target %h", head, target_sample));
          end
          taken = {11'd0, head[13:7], target_sample};
          if (taken >= sample) fail($sformatf("word for sample %0d not yet sampled", taken));
          if (target_sweep_start != (taken >= 2 && sweep_raised[taken - 2])) begin
            fail($sformatf("sweep flag %0d on sample %0d", target_sweep_start, taken));
          end
          if (session_first) begin
            if (!target_sweep_start) fail($sformatf("first word of a session, sample %0d, is not a sweep start", taken));
            if (taken <= session_floor) fail($sformatf("stale word, sample %0d, after a clear at sample %0d", taken, session_floor));
          end else if (taken != previous_sample + 1) begin
            if (gaps_allowed && taken > previous_sample) begin
              gap_words += int'(taken - previous_sample - 1);
            end else begin
              fail($sformatf("sample %0d follows %0d", taken, previous_sample));
            end
          end
          session_first = 1'b0;
          previous_sample = taken;
        end
      end
    end
  end

  // STIMULUS HELPERS
  int ready_percent = 100;
  int hold_percent = 0;

  always @(posedge clk) begin
    target_ready <= int'($urandom_range(99)) < ready_percent;
    if (hold_percent != 0 && $urandom_range(39) == 0) begin
      marker_hold <= 1'b1;
    end else if ($urandom_range(3) == 0) begin
      marker_hold <= 1'b0;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_session();
    session_floor = sample;
    @(posedge clk);
    run <= 1'b1;
  endtask

  task automatic pulse_capture_reset();
    request_floor = sample;
    @(posedge clk);
    capture_reset_request <= 1'b1;
    @(posedge clk);
    capture_reset_request <= 1'b0;
  endtask

  task automatic wait_for(string what, ref logic signal, input logic level, input int limit, output int waited);
    waited = 0;
    while (signal !== level && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (signal !== level) fail($sformatf("%s not reached in %0d cycles", what, limit));
  endtask

  // PHASES
  int passed = 0;
  int failed = 0;
  int phase_errors = 0;

  task automatic finish_phase(string name);
    if (errors == phase_errors) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - phase_errors);
    end
    phase_errors = errors;
  endtask

  initial begin
    int waited;
    int busy_min;
    int busy_max;
    int idle_max;
    int on_max;
    int words_before;
    int expected_words;
    int events_before;
    int drops_before;
    int clears_before;
    logic [8:0] gray;
    realtime skew;

    // Reset and idle
    repeat (20) @(posedge clk);
    pin_rst_n = 1'b1;
    cycles(10);
    if (!idle || capture_on || capture_reset_busy) fail("not idle after rst_n");
    finish_phase("idle after rst_n");

    // Full rate for three sweeps
    start_session();
    wait_for("capture_on", capture_on, 1'b1, 40, on_max);
    words_before = words_taken;
    cycles(int'($ceil(3 * 1000 * 20.0 / core_period)));
    expected_words = 3000 - 1000;
    if (words_taken - words_before < expected_words) fail($sformatf("only %0d words in three sweeps", words_taken - words_before));
    if (overflow_events != 0) fail("overflow at full rate");
    $display("full rate: %0d words, capture_on after %0d cycles, largest fill %0d, largest marker lead %0d",
             words_taken - words_before, on_max, max_fill, max_lead);
    finish_phase("no loss at 50 MSPS with the target taken at full rate");

    // Target ready 60 percent and marker hold bursts
    max_fill = 0;
    ready_percent = 60;
    hold_percent = 1;
    cycles(12000);
    if (overflow_events != 0) fail("overflow with ready at 60 percent");
    $display("ready 60 percent with hold bursts: largest fill %0d, largest marker lead %0d", max_fill, max_lead);
    ready_percent = 100;
    hold_percent = 0;
    finish_phase("no loss with a slower target side and marker hold");

    // Target stalled, then resumed
    gaps_allowed = 1'b1;
    gap_words = 0;
    ready_percent = 0;
    cycles(1500);
    ready_percent = 100;
    cycles(3000);
    if (overflow_events == 0) fail("no overflow with the target side stalled");
    if (gap_words != overflow_events) fail($sformatf("%0d words missing but %0d overflow events", gap_words, overflow_events));
    $display("stall: %0d words dropped, %0d overflow events", gap_words, overflow_events);
    gaps_allowed = 1'b0;
    overflow_events = 0;
    finish_phase("overflow when the target side stalls");

    // Stops and starts at random points
    idle_max = 0;
    for (int i = 0; i < 6; i++) begin
      cycles(200 + int'($urandom_range(3000)));
      clears_before = front_clears;
      @(posedge clk);
      run <= 1'b0;
      wait_for("idle after a stop", idle, 1'b1, 200, waited);
      if (waited > idle_max) idle_max = waited;
      if (front_clears != clears_before + 1) fail("front_clear not raised once on a stop");
      if (capture_on) fail("capture_on still set when idle");
      cycles(int'($urandom_range(300)));
      start_session();
    end
    cycles(3000);
    if (overflow_events != 0) fail("overflow around stops");
    $display("stop to idle: at most %0d cycles", idle_max);
    finish_phase("stop clears the reader, first word after each start is a sweep start");

    // Capture reset at each Gray transition of the write pointer
    sweep_samples = 64;
    busy_min = 1000;
    busy_max = 0;
    drops_before = drops;
    for (int position = 1; position < 512; position++) begin
      ready_percent = (position % 3 == 0) ? 70 : 100;
      gray = 9'(position ^ (position >> 1));
      waited = 0;
      while (write_pointer_gray != gray && waited < 20000) begin
        @(write_pointer_gray or posedge clk);
        if (clk) waited++;
      end
      if (write_pointer_gray != gray) fail($sformatf("write pointer never reached %0d", position));
      cycles(int'($urandom_range(3)));
      pulse_capture_reset();
      waited = 0;
      while (capture_reset_busy) begin
        @(posedge clk);
        waited++;
      end
      if (waited + 1 < busy_min) busy_min = waited + 1;
      if (waited + 1 > busy_max) busy_max = waited + 1;
    end
    ready_percent = 100;
    cycles(2000);
    if (drops - drops_before != 511) fail($sformatf("%0d sweep_dropped pulses for 511 capture resets", drops - drops_before));
    if (overflow_events != 0) fail("overflow around capture resets");
    $display("capture reset: busy for %0d to %0d cycles", busy_min, busy_max);
    finish_phase("capture reset in mid-traffic at each Gray transition");

    // Capture reset while stopped
    sweep_samples = 1000;
    @(posedge clk);
    run <= 1'b0;
    wait_for("idle", idle, 1'b1, 200, waited);
    drops_before = drops;
    pulse_capture_reset();
    if (idle) fail("idle during a capture reset");
    wait_for("idle after a capture reset", idle, 1'b1, 200, waited);
    if (drops != drops_before) fail("sweep_dropped while stopped");
    start_session();
    cycles(3000);
    finish_phase("capture reset while stopped");

    // rst_n in mid-traffic for its minimum length, then a restart
    for (int i = 0; i < 4; i++) begin
      cycles(500 + int'($urandom_range(2000)));
      skew = 0.11 * core_period * $urandom_range(9);
      #(skew);
      pin_rst_n = 1'b0;
      run = 1'b0;
      #(reset_ns);
      pin_rst_n = 1'b1;
      cycles(4);
      if (!idle) fail("not idle after rst_n");
      cycles(int'($urandom_range(50)));
      start_session();
    end
    cycles(3000);
    if (overflow_events != 0) fail("overflow around rst_n");
    finish_phase("rst_n in mid-traffic");

    if (u_fifo.collisions != 0) fail($sformatf("%0d SRAM collisions", u_fifo.collisions));
    finish_phase("no read meets a write of the same word");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
