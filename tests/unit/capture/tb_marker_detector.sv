// Marker detector against the model's events, with an emulated capture reader and a slow event consumer.
`timescale 1ns / 1ps

module tb_marker_detector;

  localparam int DATA_SIZE = 200000;
  localparam int READER_LATENCY = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.255 clk = ~clk;

  // DUT
  logic        clear;
  logic [13:0] threshold;
  logic        marker_valid;
  logic [13:0] marker_sample;
  logic        marker_sweep_start;
  logic        marker_hold;
  logic        event_valid;
  logic        event_ready;
  logic        event_kind;
  logic [23:0] event_time;
  logic [15:0] horizon_index;
  logic        streams_stopped = 1'b0;   // no target stream here
  logic        idle;

  marker_detector dut (.*, .scan_en (1'b0));

  // CASE DATA
  logic [31:0] data [DATA_SIZE];
  string       case_file;
  int          errors;
  int          case_errors;
  int          passed;
  int          failed;

  // EMULATED READER
  // A decision made in cycle d, with marker_hold seen in cycle d, gives marker_valid in cycle d + 5, as in capture_reader.
  logic [14:0] pipe_word [READER_LATENCY];
  logic        pipe_valid [READER_LATENCY];
  int          feed_next;
  int          feed_end;
  int          issue_percent;
  logic        issue;

  assign marker_valid = pipe_valid[READER_LATENCY - 1];
  assign marker_sample = pipe_word[READER_LATENCY - 1][13:0];
  assign marker_sweep_start = pipe_word[READER_LATENCY - 1][14];

  always @(posedge clk) begin
    issue = (feed_next < feed_end) && !marker_hold && !clear && (int'($urandom_range(99)) < issue_percent);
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

  // EVENT CONSUMER AND CHECKS
  int ready_percent;
  int stall_left;
  int expected_next;
  int expected_end;
  int epoch_horizon;
  logic [15:0] horizon_previous;
  logic epoch_start;
  int max_queue;

  always @(negedge clk) begin
    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      event_ready <= 1'b0;
    end else begin
      event_ready <= int'($urandom_range(99)) < ready_percent;
      if ($urandom_range(2999) == 0) begin
        stall_left <= 200 + int'($urandom_range(400));
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && !clear) begin
      if (int'(dut.queue_count) > max_queue) begin
        max_queue = int'(dut.queue_count);
      end
      // Horizon is non-decreasing within a sweep
      if (!epoch_start && horizon_index < horizon_previous) begin
        $display("ERROR horizon fell from %0d to %0d at %t", horizon_previous, horizon_index, $realtime);
        case_errors++;
      end
      if (int'(horizon_index) > epoch_horizon) begin
        epoch_horizon = int'(horizon_index);
      end
      horizon_previous <= horizon_index;
      epoch_start <= 1'b0;
      if (event_valid && event_ready) begin
        if (expected_next >= expected_end) begin
          $display("ERROR extra event kind %0d time %0d", event_kind, event_time);
          case_errors++;
        end else if ({7'd0, event_kind, event_time} != data[expected_next]) begin
          $display("ERROR event %0d: got kind %0d time %0d, expected kind %0d time %0d", expected_next - (expected_end - expected_next),
                   event_kind, event_time, data[expected_next][24], data[expected_next][23:0]);
          case_errors++;
        end
        if (!event_kind && int'(event_time) < 256 * epoch_horizon) begin
          $display("ERROR tooth at %0d is below the horizon %0d given earlier", event_time, epoch_horizon);
          case_errors++;
        end
        if (event_kind) begin
          epoch_horizon = 0;
          epoch_start <= 1'b1;
        end
        expected_next <= expected_next + 1;
      end
    end
  end

  // SEQUENCE
  initial begin
    int position;
    int case_count;
    int word_count;
    int event_count;
    int final_horizon;
    int timeout;

    if (!$value$plusargs("cases=%s", case_file)) begin
      case_file = "marker_cases.hex";
    end
    $readmemh(case_file, data);
    clear = 1'b0;
    threshold = '0;
    feed_next = 0;
    feed_end = 0;
    issue_percent = 100;
    ready_percent = 100;
    stall_left = 0;
    expected_next = 0;
    expected_end = 0;
    epoch_horizon = 0;
    epoch_start = 1'b1;
    horizon_previous = '0;
    max_queue = 0;
    passed = 0;
    failed = 0;
    for (int i = 0; i < READER_LATENCY; i++) begin
      pipe_valid[i] = 1'b0;
      pipe_word[i] = '0;
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    case_count = int'(data[0]);
    position = 1;
    for (int c = 0; c < case_count; c++) begin
      threshold = data[position][13:0];
      word_count = int'(data[position + 1]);
      event_count = int'(data[position + 2]);
      final_horizon = int'(data[position + 3]);
      issue_percent = int'(data[position + 4]);
      ready_percent = int'(data[position + 5]);
      position += 6;
      case_errors = 0;

      @(negedge clk);
      clear = 1'b1;
      @(negedge clk);
      clear = 1'b0;
      epoch_horizon = 0;
      epoch_start = 1'b1;
      expected_next = position + word_count;
      expected_end = position + word_count + event_count;
      feed_next = position;
      feed_end = position + word_count;

      timeout = 0;
      while (!(feed_next == feed_end && idle && !marker_valid && expected_next == expected_end) && timeout < 10 * word_count + 20000) begin
        @(posedge clk);
        timeout++;
      end
      repeat (4) @(posedge clk);
      if (expected_next != expected_end || feed_next != feed_end) begin
        $display("ERROR case %0d: %0d of %0d events, %0d of %0d words", c, expected_next - position - word_count, event_count,
                 feed_next - position, word_count);
        case_errors++;
      end
      if (int'(horizon_index) != final_horizon) begin
        $display("ERROR case %0d: final horizon %0d, expected %0d", c, horizon_index, final_horizon);
        case_errors++;
      end
      $display("case %0d: %0d words, %0d events, threshold %0d, issue %0d%%, ready %0d%%, %0d errors", c, word_count, event_count,
               $signed(threshold), issue_percent, ready_percent, case_errors);
      if (case_errors == 0) passed++;
      else failed++;
      position += word_count + event_count;
    end
    $display("largest input queue fill %0d of 8", max_queue);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
