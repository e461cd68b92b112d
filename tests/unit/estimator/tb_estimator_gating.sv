// Gated estimator beside its release 2.1 copy, with the clock gate's hold and idle checks.
module tb_estimator_gating;

  localparam int READ_LATENCY = 5;
  localparam int HEADER_WORDS = 16;
  localparam int CASE_WORDS = HEADER_WORDS + 2048;
  localparam int MAX_CASES = 64;
  localparam int TRACE_LIMIT = 1 << 15;
  localparam int REPORT_LIMIT = 8;
  localparam int GATED = 0;
  localparam int REFERENCE = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic clear = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // VECTORS
  logic [31:0] vectors [1 + MAX_CASES * CASE_WORDS];
  int case_count;

  function automatic logic [31:0] word(int index, int offset);
    return vectors[1 + index * CASE_WORDS + offset];
  endfunction

  function automatic logic [10:0] bit_reverse(logic [10:0] value);
    logic [10:0] result;
    for (int i = 0; i < 11; i++) begin
      result[i] = value[10 - i];
    end
    return result;
  endfunction

  // SHARED INPUTS
  logic [11:0] window_length = '0;
  logic [31:0] interp_gain = '0;
  logic [19:0] start_tooth = '0;
  logic        snoop_valid = 1'b0;
  logic [10:0] snoop_bin = '0;
  logic [15:0] snoop_real = '0;
  logic [15:0] snoop_imag = '0;
  logic        transform_done = 1'b0;
  logic [4:0]  exponent = '0;
  logic [10:0] teeth = '0;
  logic [3:0]  sweep_flags = '0;
  logic        record_ready = 1'b0;

  // OUTPUTS OF BOTH COPIES
  // Index 0 is the gated estimator, index 1 the release 2.1 copy.
  logic        idle [2];
  logic        estimator_read_enable [2];
  logic [10:0] estimator_read_bin [2];
  logic [31:0] estimator_read_data [2];
  logic        estimator_release [2];
  logic        record_valid [2];
  logic [10:0] record_teeth [2];
  logic [4:0]  record_exponent [2];
  logic [20:0] record_position [2];
  logic [15:0] record_phase [2];
  logic [31:0] record_range [2];
  logic [3:0]  record_flags [2];

  `define ESTIMATOR_PORTS(S) \
    .clear                 (clear), \
    .idle                  (idle[S]), \
    .window_length         (window_length), \
    .interp_gain           (interp_gain), \
    .start_tooth           (start_tooth), \
    .snoop_valid           (snoop_valid), \
    .snoop_bin             (snoop_bin), \
    .snoop_real            (snoop_real), \
    .snoop_imag            (snoop_imag), \
    .transform_done        (transform_done), \
    .exponent              (exponent), \
    .teeth                 (teeth), \
    .sweep_flags           (sweep_flags), \
    .estimator_read_enable (estimator_read_enable[S]), \
    .estimator_read_bin    (estimator_read_bin[S]), \
    .estimator_read_data   (estimator_read_data[S]), \
    .estimator_release     (estimator_release[S]), \
    .record_valid          (record_valid[S]), \
    .record_ready          (record_ready), \
    .record_teeth          (record_teeth[S]), \
    .record_exponent       (record_exponent[S]), \
    .record_position       (record_position[S]), \
    .record_phase          (record_phase[S]), \
    .record_range          (record_range[S]), \
    .record_flags          (record_flags[S])

  // DEVICES
  estimator gated (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    `ESTIMATOR_PORTS(0)
  );

  estimator_r21 reference (
    .clk   (clk),
    .rst_n (rst_n),
    `ESTIMATOR_PORTS(1)
  );

  // SET A READ PORTS
  // Each copy reads through its own five-cycle delay line; cycles without a read return noise.
  logic [31:0] set_a [2048];
  logic [31:0] noise = 32'h1234_5678;

  always_ff @(posedge clk) begin
    noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
  end

  for (genvar s = 0; s < 2; s++) begin : read_ports
    logic [10:0] bin_delay [READ_LATENCY];
    logic        enable_delay [READ_LATENCY];

    always_ff @(posedge clk) begin
      bin_delay[0] <= estimator_read_bin[s];
      enable_delay[0] <= estimator_read_enable[s];
      for (int i = 1; i < READ_LATENCY; i++) begin
        bin_delay[i] <= bin_delay[i - 1];
        enable_delay[i] <= enable_delay[i - 1];
      end
    end

    assign estimator_read_data[s] = enable_delay[READ_LATENCY - 1] ? set_a[bin_delay[READ_LATENCY - 1]] : noise;
  end

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;
  int output_failures = 0;
  int register_failures = 0;
  int hold_failures = 0;
  int idle_failures = 0;
  int stimulus_failures = 0;

  function automatic void report(inout int count, input string what);
    failed++;
    count++;
    if (count <= REPORT_LIMIT) begin
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic void expect_true(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      report(stimulus_failures, what);
    end
  endfunction

  // GATE ENABLE AND FAULTS
  // A fault forces the enable at the gate's pin: low, high, or shut one cycle early, which takes
  // enable(t) & enable(t+1) from the trace of a clean run of the same stimulus. The stimulus only
  // follows the 2.1 copy, so a faulty estimator does not change it.
  string fault = "";
  string trace_path = "";
  logic  fault_enable = 1'b0;
  logic  enable_trace [TRACE_LIMIT];
  logic  estimator_enable;
  logic  estimator_enable_before = 1'b1;

  assign estimator_enable = gated.estimator_clock_enable;

  initial begin
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("trace=%s", trace_path));
    for (int t = 0; t < TRACE_LIMIT; t++) begin
      enable_trace[t] = 1'b0;
    end
    if (fault == "early") begin
      if (trace_path == "") begin
        $fatal(1, "fault early needs +trace=<file> from a clean run");
      end
      $readmemb(trace_path, enable_trace);
    end
    if (fault == "low" || fault == "high" || fault == "early") begin
      fault_enable = (fault == "high");
      force gated.estimator_clock_enable = fault_enable;
      $display("fault: estimator_clock_enable forced %s", fault);
    end else if (fault != "") begin
      $fatal(1, "unknown fault %s", fault);
    end
  end

  always @(posedge clk) begin
    if (fault == "early") begin
      #1;
      fault_enable = enable_trace[cycle] & enable_trace[cycle + 1];
    end
  end

  // HELD AND COMPARED REGISTERS
  // Sampled in the middle of each cycle. The enable seen then is what the gate's latch passes at the
  // next rising edge, so a register behind a gate that was off must show the same value in the 2.1
  // copy one sample later.
  bit checking = 1'b0;

  always @(negedge clk) begin
    checking <= rst_n;
    estimator_enable_before <= estimator_enable || scan_en;
    if (fault == "" && cycle < TRACE_LIMIT) begin
      enable_trace[cycle] = estimator_enable;
    end
  end

  // A register behind the gate: 2.1 keeps it while the gate is off, and both copies agree.
  `define BEHIND(NAME, PATH) \
    logic [63:0] previous_``NAME; \
    always @(negedge clk) begin \
      if (checking && rst_n) begin \
        if (!estimator_enable_before && 64'({reference.PATH}) !== previous_``NAME) begin \
          report(hold_failures, $sformatf("%s changes in 2.1 while the estimator gate is off", `"PATH`")); \
        end else begin \
          passed++; \
        end \
        if ({gated.PATH} !== {reference.PATH}) begin \
          report(register_failures, $sformatf("%s is %0h, 2.1 has %0h", `"PATH`", 64'({gated.PATH}), 64'({reference.PATH}))); \
        end else begin \
          passed++; \
        end \
      end \
      previous_``NAME = 64'({reference.PATH}); \
    end

  // A register outside every gate: both copies agree.
  `define UNGATED(PATH) \
    always @(negedge clk) begin \
      if (checking && rst_n) begin \
        if ({gated.PATH} !== {reference.PATH}) begin \
          report(register_failures, $sformatf("%s is %0h, 2.1 has %0h", `"PATH`", 64'({gated.PATH}), 64'({reference.PATH}))); \
        end else begin \
          passed++; \
        end \
      end \
    end

  `UNGATED(state)
  `UNGATED(estimator_read_enable)
  `UNGATED(estimator_read_bin)
  `UNGATED(estimator_release)
  `UNGATED(record_valid)

  `BEHIND(drain_count, drain_count)
  `BEHIND(peak_bin, peak_bin)
  `BEHIND(read_count, read_count)
  `BEHIND(gather_count, gather_count)
  `BEHIND(read_pending, read_pending)
  `BEHIND(lower_word, lower_word)
  `BEHIND(centre_word, centre_word)
  `BEHIND(upper_word, upper_word)
  `BEHIND(lower_magnitude, lower_magnitude)
  `BEHIND(upper_magnitude, upper_magnitude)
  `BEHIND(outer_sum, outer_sum)
  `BEHIND(outer_difference, outer_difference)
  `BEHIND(offset_negative, offset_negative)
  `BEHIND(denominator_sum, denominator_sum)
  `BEHIND(raw_offset, raw_offset)
  `BEHIND(offset_square, offset_square)
  `BEHIND(gain, gain)
  `BEHIND(scaled_offset, scaled_offset)
  `BEHIND(offset, offset)
  `BEHIND(position_fine, position_fine)
  `BEHIND(phase_fine, phase_fine)
  `BEHIND(coarse_integer, coarse_integer)
  `BEHIND(coarse_difference, coarse_difference)
  `BEHIND(cordic_start, cordic_start)
  `BEHIND(divide_start, divide_start)
  `BEHIND(multiply_start, multiply_start)
  `BEHIND(record_teeth, record_teeth)
  `BEHIND(record_exponent, record_exponent)
  `BEHIND(record_position, record_position)
  `BEHIND(record_phase, record_phase)
  `BEHIND(record_range, record_range)
  `BEHIND(record_flags, record_flags)
  `BEHIND(partial_valid, u_peak_search.partial_valid)
  `BEHIND(point_valid, u_peak_search.point_valid)
  `BEHIND(square_valid, u_peak_search.square_valid)
  `BEHIND(half_valid, u_peak_search.half_valid)
  `BEHIND(magnitude_valid, u_peak_search.magnitude_valid)
  `BEHIND(best_bin, u_peak_search.best_bin)
  `BEHIND(best_magnitude, u_peak_search.best_magnitude)
  `BEHIND(cordic_x, u_cordic.x)
  `BEHIND(cordic_y, u_cordic.y)
  `BEHIND(cordic_z, u_cordic.z)
  `BEHIND(cordic_step, u_cordic.step)
  `BEHIND(cordic_running, u_cordic.running)
  `BEHIND(cordic_done, u_cordic.done)
  `BEHIND(divider_remainder, u_divider.remainder)
  `BEHIND(divider_divisor, u_divider.divisor)
  `BEHIND(divider_quotient, u_divider.quotient)
  `BEHIND(divider_step, u_divider.step)
  `BEHIND(divider_running, u_divider.running)
  `BEHIND(divider_done, u_divider.done)
  `BEHIND(multiplier_accumulator, u_multiplier.accumulator)
  `BEHIND(multiplier_pending, u_multiplier.pending)
  `BEHIND(multiplier_factor, u_multiplier.factor)
  `BEHIND(multiplier_step, u_multiplier.step)
  `BEHIND(multiplier_last_step, u_multiplier.last_step)
  `BEHIND(multiplier_running, u_multiplier.running)
  `BEHIND(multiplier_done, u_multiplier.done)

  // Behind the gate but unread until their next load, so neither held nor compared:
  // u_peak_search.point_bin, u_peak_search.point_real, u_peak_search.point_imag,
  // u_peak_search.partial_bin, u_peak_search.real_high_square, u_peak_search.real_low_square,
  // u_peak_search.real_cross, u_peak_search.imag_high_square, u_peak_search.imag_low_square,
  // u_peak_search.imag_cross, u_peak_search.square_bin, u_peak_search.real_square,
  // u_peak_search.imag_square, u_peak_search.half_bin, u_peak_search.magnitude_low,
  // u_peak_search.real_square_high, u_peak_search.imag_square_high, u_peak_search.magnitude_bin,
  // u_peak_search.magnitude

  // OUTPUTS
  // The read bin is compared only with its enable; every other output in every cycle.
  function automatic void compare(input string name, input logic [63:0] gated_value, input logic [63:0] reference_value);
    if (gated_value !== reference_value) begin
      report(output_failures, $sformatf("output %s is %0h, 2.1 has %0h", name, gated_value, reference_value));
    end else begin
      passed++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking && rst_n) begin
      compare("idle", 64'(idle[GATED]), 64'(idle[REFERENCE]));
      compare("estimator_read_enable", 64'(estimator_read_enable[GATED]), 64'(estimator_read_enable[REFERENCE]));
      if (estimator_read_enable[REFERENCE]) begin
        compare("estimator_read_bin", 64'(estimator_read_bin[GATED]), 64'(estimator_read_bin[REFERENCE]));
      end
      compare("estimator_release", 64'(estimator_release[GATED]), 64'(estimator_release[REFERENCE]));
      compare("record_valid", 64'(record_valid[GATED]), 64'(record_valid[REFERENCE]));
      compare("record_teeth", 64'(record_teeth[GATED]), 64'(record_teeth[REFERENCE]));
      compare("record_exponent", 64'(record_exponent[GATED]), 64'(record_exponent[REFERENCE]));
      compare("record_position", 64'(record_position[GATED]), 64'(record_position[REFERENCE]));
      compare("record_phase", 64'(record_phase[GATED]), 64'(record_phase[REFERENCE]));
      compare("record_range", 64'(record_range[GATED]), 64'(record_range[REFERENCE]));
      compare("record_flags", 64'(record_flags[GATED]), 64'(record_flags[REFERENCE]));
    end
  end

  // IDLE STATE
  // The window of the specification is modelled here from the 2.1 copy: the first snoop of the last
  // pass opens it, DRAIN or a clear closes it. In IDLE with the window closed and no snoop or clear
  // the estimator gate must be off.
  bit snoop_window = 1'b0;
  int idle_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      snoop_window <= 1'b0;
    end else if (snoop_valid) begin
      snoop_window <= 1'b1;
    end else if (reference.state == reference.DRAIN) begin
      snoop_window <= 1'b0;
    end
  end

  always @(negedge clk) begin
    if (checking && rst_n && reference.state == reference.IDLE && !snoop_window && !snoop_valid && !clear) begin
      idle_cycles++;
      if (estimator_enable || scan_en) begin
        report(idle_failures, "estimator gate on while idle");
      end else begin
        passed++;
      end
    end
  end

  // STIMULUS
  // Inputs change just after a rising edge, and a handshake is judged on the 2.1 copy in the middle
  // of the cycle.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic load_case(input int index);
    window_length = word(index, 0)[11:0];
    interp_gain = word(index, 1);
    start_tooth = word(index, 2)[19:0];
    for (int i = 0; i < 2048; i++) begin
      set_a[i] = word(index, HEADER_WORDS + i);
    end
  endtask

  // Pass 11 shows the sum of butterfly n, bin bitrev11(2n), in each of 1,024 cycles; transform_done
  // follows in the cycle after the last. A stop may cut the pass after a number of points.
  task automatic snoop_pass(input int index, input int stop_after);
    for (int n = 0; n < 1024; n++) begin
      if (n == stop_after) begin
        snoop_valid = 1'b0;
        clear = 1'b1;
        next_cycle();
        clear = 1'b0;
        return;
      end
      snoop_valid = 1'b1;
      snoop_bin = bit_reverse(11'(2 * n));
      snoop_real = set_a[snoop_bin][15:0];
      snoop_imag = set_a[snoop_bin][31:16];
      next_cycle();
    end
    snoop_valid = 1'b0;
    snoop_bin = 11'($urandom);
    snoop_real = 16'($urandom);
    snoop_imag = 16'($urandom);
    transform_done = 1'b1;
    exponent = word(index, 3)[4:0];
    teeth = word(index, 4)[10:0];
    sweep_flags = word(index, 5)[3:0];
    next_cycle();
    transform_done = 1'b0;
  endtask

  // The host holds ready low for a while after the record appears, then takes it.
  task automatic take_record(input int index, input int hold);
    int limit;
    limit = 400;
    while (limit > 0 && !record_valid[REFERENCE]) begin
      next_cycle();
      limit--;
    end
    expect_true(limit > 0, $sformatf("case %0d record", index));
    wait_cycles(hold);
    expect_true(record_valid[REFERENCE], "record held while ready is low");
    expect_true(record_position[REFERENCE] == 21'(word(index, 7)) && record_phase[REFERENCE] == 16'(word(index, 8))
                && record_range[REFERENCE] == word(index, 9) && record_flags[REFERENCE] == 4'(word(index, 10)),
                $sformatf("case %0d record against the model", index));
    record_ready = 1'b1;
    next_cycle();
    record_ready = 1'b0;
    expect_true(!record_valid[REFERENCE] && idle[REFERENCE], "record taken");
  endtask

  task automatic stop_after(input int delay, input string state_name);
    wait_cycles(delay);
    expect_true(reference.state.name() == state_name, $sformatf("stop in %s, state %s", state_name,
                reference.state.name()));
    clear = 1'b1;
    next_cycle();
    clear = 1'b0;
    expect_true(idle[REFERENCE], "idle after the stop");
  endtask

  int release_count = 0;
  int record_count = 0;

  always @(negedge clk) begin
    if (estimator_release[REFERENCE]) begin
      release_count++;
    end
    if (record_valid[REFERENCE] && record_ready) begin
      record_count++;
    end
  end

  // SEQUENCE
  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/estimator/cases.hex";
    end
    $readmemh(path, vectors);
    case_count = int'(vectors[0]);
    if (case_count < 20 || case_count > MAX_CASES) begin
      $fatal(1, "no vectors read from %s", path);
    end

    // Reset falls after time zero, so that registers on a gated clock see its edge.
    #2 rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(200);

    // Complete estimate, the host slow to take the record
    load_case(0);
    snoop_pass(0, -1);
    take_record(0, 60);
    wait_cycles(100);

    // A stop while idle, then a stop in the CORDIC and one in the divider
    clear = 1'b1;
    next_cycle();
    clear = 1'b0;
    wait_cycles(100);
    load_case(1);
    snoop_pass(1, -1);
    stop_after(30, "CORDIC_LOWER");
    wait_cycles(100);
    load_case(2);
    snoop_pass(2, -1);
    stop_after(80, "DIVIDE");
    wait_cycles(100);

    // A stop during the snoop, then estimates without a peak and with a waiting record
    load_case(10);
    snoop_pass(10, 700);
    wait_cycles(100);
    load_case(7);
    snoop_pass(7, -1);
    take_record(7, 5);
    wait_cycles(50);
    load_case(2);
    snoop_pass(2, -1);
    take_record(2, 300);
    wait_cycles(20);

    // A transform that ends while the record still waits is missed, as in 2.1
    load_case(11);
    snoop_pass(11, -1);
    wait_cycles(250);
    expect_true(record_valid[REFERENCE], "case 11 record waiting");
    load_case(12);
    snoop_pass(12, -1);
    take_record(11, 0);
    wait_cycles(100);
    load_case(20);
    snoop_pass(20, -1);
    take_record(20, 0);
    wait_cycles(400);

    expect_true(record_count == 5, $sformatf("%0d records taken, expected 5", record_count));
    expect_true(release_count == 7, $sformatf("%0d releases, expected 7", release_count));
    expect_true(idle_cycles > 1000, $sformatf("%0d idle cycles checked", idle_cycles));

    if (fault == "" && trace_path != "") begin
      $writememb(trace_path, enable_trace, 0, cycle);
    end

    $display("%0d cycles, %0d idle; failures: %0d output, %0d register, %0d hold, %0d idle, %0d stimulus",
             cycle, idle_cycles, output_failures, register_failures, hold_failures, idle_failures, stimulus_failures);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "gating bench failed");
    end
    $finish;
  end

endmodule
