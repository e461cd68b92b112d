// Capture, reader and marker detector together on a pulse train, with a consumer that waits for marker events.
`timescale 1ns / 1ps

module tb_front_end;

  localparam int DATA_SIZE = 16384;
  localparam logic [13:0] BASELINE = 14'h3A24;   // -1500

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic pin_rst_n = 1'b0;
  logic core_rst_n;
  logic adc_rst_n;

  // The core period comes from +period_ns, with no default, so a run always names its grade.
  real core_period = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0)
      $fatal(1, "FAIL: no +period_ns, the core clock period of the run's speed grade");
    forever #(core_period / 2) clk = ~clk;
  end

  initial begin
    #7.1;
    forever #10 adc_clk = ~adc_clk;
  end

  reset_sync u_core_reset (.clk(clk), .rst_n(pin_rst_n), .test_mode(1'b0), .rst_sync_n(core_rst_n));
  reset_sync u_adc_reset (.clk(adc_clk), .rst_n(pin_rst_n), .test_mode(1'b0), .rst_sync_n(adc_rst_n));

  // CASE DATA
  logic [31:0] data [DATA_SIZE];
  int          sample_count;
  int          sweep_count;
  int          event_count;
  int          sweep_base;
  int          marker_base;
  int          event_base;

  // ADC BUS
  int unsigned sample = 0;
  logic [13:0] adc_data = '0;
  logic        sweep_sync = 1'b0;

  always @(posedge adc_clk) begin
    adc_data <= #2 sample[13:0];
    for (int i = 0; i < sweep_count; i++) begin
      if (int'(sample) + 2 == int'(data[sweep_base + i])) sweep_sync <= #10 1'b1;
      if (int'(sample) == int'(data[sweep_base + i]) + 100) sweep_sync <= #10 1'b0;
    end
  end

  always @(negedge adc_clk) begin
    adc_data <= #2 (int'(sample) < sample_count) ? data[marker_base + int'(sample)][13:0] : BASELINE;
    sample <= sample + 1;
  end

  // DUT
  logic        run = 1'b0;
  logic        capture_on;
  logic        capture_reset_busy;
  logic        sweep_dropped;
  logic        overflow_event;
  logic        front_clear;
  logic        reader_idle;
  logic        detector_idle;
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
  logic        marker_hold;
  logic        target_valid;
  logic        target_ready;
  logic [13:0] target_sample;
  logic        target_sweep_start;
  logic        event_valid;
  logic        event_kind;
  logic [23:0] event_time;
  logic [15:0] horizon_index;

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
    .capture_reset_request (1'b0),
    .capture_on            (capture_on),
    .capture_reset_busy    (capture_reset_busy),
    .sweep_dropped         (sweep_dropped),
    .overflow_event        (overflow_event),
    .front_clear           (front_clear),
    .idle                  (reader_idle),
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

  marker_detector u_detector (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
    .clear              (front_clear),
    .threshold          (14'd0),
    .marker_valid       (marker_valid),
    .marker_sample      (marker_sample),
    .marker_sweep_start (marker_sweep_start),
    .marker_hold        (marker_hold),
    .streams_stopped    (1'b0),
    .event_valid        (event_valid),
    .event_ready        (1'b1),
    .event_kind         (event_kind),
    .event_time         (event_time),
    .horizon_index      (horizon_index),
    .idle               (detector_idle)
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

  // CONSUMER
  // A target sample is taken only when a tooth event or the horizon of its own sweep lies at least four samples beyond it.
  int errors = 0;
  int events_taken = 0;
  int event_sweeps = 0;
  int known_index = 0;
  int target_sweeps = 0;
  int target_index = -1;
  int head_index;
  int head_sweep;
  int unsigned previous_sample = 0;
  int words_taken = 0;
  int overflow_events = 0;
  int waiting_cycles = 0;
  int max_fill = 0;
  int max_lead = 0;

  task automatic fail(string message);
    $display("ERROR %s at %0t", message, $realtime);
    errors++;
  endtask

  always_comb begin
    head_index = target_sweep_start ? 0 : target_index + 1;
    head_sweep = target_sweeps + (target_sweep_start ? 1 : 0);
    if (head_sweep < event_sweeps) begin
      target_ready = 1'b1;
    end else if (head_sweep == event_sweeps) begin
      target_ready = head_index + 4 <= ((known_index > int'(horizon_index)) ? known_index : int'(horizon_index));
    end else begin
      target_ready = 1'b0;
    end
  end

  always @(posedge clk) begin
    int fill;
    int lead;

    if (core_rst_n) begin
      fill = int'(u_reader.write_pointer - u_reader.target_pointer);
      lead = int'(u_reader.marker_pointer - u_reader.target_pointer);
      if (fill > max_fill) max_fill = fill;
      if (lead > max_lead) max_lead = lead;
      if (overflow_event) overflow_events++;
      if (target_valid && !target_ready) waiting_cycles++;

      if (event_valid) begin
        if (events_taken >= event_count) begin
          fail("extra marker event");
        end else if ({7'd0, event_kind, event_time} != data[event_base + events_taken]) begin
          fail($sformatf("event %0d is kind %0d time %0d, expected %h", events_taken, event_kind, event_time,
                         data[event_base + events_taken]));
        end
        events_taken++;
        if (event_kind) begin
          event_sweeps++;
          known_index = 0;
        end else begin
          known_index = int'(event_time[23:8]);
        end
      end

      if (target_valid && target_ready) begin
        if (words_taken == 0) begin
          if (int'(target_sample) != int'(data[sweep_base]) || !target_sweep_start) fail("first word is not the first sweep start");
        end else if (target_sample != 14'(previous_sample + 1)) begin
          fail($sformatf("sample %0d follows %0d", target_sample, previous_sample));
        end
        previous_sample = target_sample;
        words_taken++;
        target_index = head_index;
        target_sweeps = head_sweep;
      end
    end
  end

  // SEQUENCE
  initial begin
    string case_file;
    int waited;

    if (!$value$plusargs("case=%s", case_file)) begin
      case_file = "front_end_case.hex";
    end
    $readmemh(case_file, data);
    sample_count = int'(data[0]);
    sweep_count = int'(data[1]);
    event_count = int'(data[2]);
    sweep_base = 3;
    marker_base = sweep_base + sweep_count;
    event_base = marker_base + sample_count;

    repeat (20) @(posedge clk);
    pin_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    run <= 1'b1;

    waited = 0;
    while (int'(sample) < sample_count + 300 && waited < 40 * sample_count) begin
      @(posedge clk);
      waited++;
    end
    repeat (400) @(posedge clk);
    if (events_taken != event_count) fail($sformatf("%0d of %0d marker events", events_taken, event_count));
    if (words_taken < sample_count - int'(data[sweep_base]) - 20) fail($sformatf("only %0d target words", words_taken));
    if (overflow_events != 0) fail($sformatf("%0d overflow events", overflow_events));
    if (u_fifo.collisions != 0) fail($sformatf("%0d SRAM collisions", u_fifo.collisions));
    $display("front end: %0d events, %0d target words, largest fill %0d, largest marker lead %0d, %0d cycles waiting for events",
             events_taken, words_taken, max_fill, max_lead, waiting_cycles);
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    $finish;
  end

endmodule
