// Gated fft_engine beside its release 2.1 copy, with the clock gate's hold and idle checks.
module tb_fft_gating;

  localparam int CASE_WORDS = 5 + 512 + 2048 + 2048;
  localparam int MAX_CASES = 16;
  localparam int READ_LATENCY = 5;
  localparam int TRACE_LIMIT = 1 << 17;
  localparam int REPORT_LIMIT = 8;
  localparam int GATED = 0;
  localparam int REFERENCE = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic clear = 1'b0;
  logic intake_clear = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // VECTORS
  logic [31:0] vectors [1 + MAX_CASES * CASE_WORDS];
  int case_count;

  function automatic int field(int index, int offset);
    return int'(vectors[1 + index * CASE_WORDS + offset]);
  endfunction

  function automatic logic [31:0] twiddle_word(int index, int e);
    return vectors[1 + index * CASE_WORDS + 5 + e];
  endfunction

  function automatic logic [15:0] point_word(int index, int p);
    return vectors[1 + index * CASE_WORDS + 517 + p][15:0];
  endfunction

  function automatic logic [31:0] bin_word(int index, int k);
    return vectors[1 + index * CASE_WORDS + 2565 + k];
  endfunction

  // SHARED INPUTS
  logic        point_valid = 1'b0;
  logic [15:0] point_value = '0;
  logic [10:0] point_index = '0;
  logic        sweep_end_valid = 1'b0;
  logic [11:0] point_count = '0;
  logic [10:0] teeth = '0;
  logic [3:0]  sweep_flags = '0;
  logic        estimator_read_enable = 1'b0;
  logic [10:0] estimator_read_bin = '0;
  logic        estimator_release = 1'b0;

  logic        twiddle_load = 1'b0;
  logic [8:0]  twiddle_load_address = '0;
  logic [31:0] twiddle_load_data = '0;

  // OUTPUTS OF BOTH COPIES
  // Index 0 is the gated engine, index 1 the release 2.1 copy. Memory numbers are 0 and 1 for the
  // input buffer, 2 to 5 for set A, 6 to 9 for set B and 10 for the twiddle table.
  logic        point_ready [2];
  logic        sweep_end_ready [2];
  logic        sweep_dropped [2];
  logic        memory_enable [2][11];
  logic        memory_write [2][11];
  logic [8:0]  memory_address [2][11];
  logic [31:0] memory_write_data [2][11];
  logic [31:0] memory_read_data [2][11];
  logic        request_enable [2][11];
  logic        request_write [2][11];
  logic [8:0]  request_address [2][11];
  logic        snoop_valid [2];
  logic [10:0] snoop_bin [2];
  logic [15:0] snoop_real [2];
  logic [15:0] snoop_imag [2];
  logic [15:0] snoop_upper_real [2];
  logic [15:0] snoop_upper_imag [2];
  logic        transform_done [2];
  logic [4:0]  exponent [2];
  logic [11:0] transform_point_count [2];
  logic [10:0] transform_teeth [2];
  logic [3:0]  transform_sweep_flags [2];
  logic [31:0] estimator_read_data [2];
  logic        idle [2];
  logic [13:0] fft_cycles [2];
  logic [3:0]  turnaround_cycles [2];

  `define MEMORY_PORTS(NAME, M, S) \
    .NAME``_enable     (memory_enable[S][M]), \
    .NAME``_write      (memory_write[S][M]), \
    .NAME``_address    (memory_address[S][M]), \
    .NAME``_write_data (memory_write_data[S][M]), \
    .NAME``_read_data  (memory_read_data[S][M]),

  `define ENGINE_PORTS(S) \
    .clear                 (clear), \
    .intake_clear          (intake_clear), \
    .point_valid           (point_valid), \
    .point_ready           (point_ready[S]), \
    .point_value           (point_value), \
    .point_index           (point_index), \
    .sweep_end_valid       (sweep_end_valid), \
    .sweep_end_ready       (sweep_end_ready[S]), \
    .point_count           (point_count), \
    .teeth                 (teeth), \
    .sweep_flags           (sweep_flags), \
    .sweep_dropped         (sweep_dropped[S]), \
    `MEMORY_PORTS(input0, 0, S) \
    `MEMORY_PORTS(input1, 1, S) \
    `MEMORY_PORTS(bank_a0, 2, S) \
    `MEMORY_PORTS(bank_a1, 3, S) \
    `MEMORY_PORTS(bank_a2, 4, S) \
    `MEMORY_PORTS(bank_a3, 5, S) \
    `MEMORY_PORTS(bank_b0, 6, S) \
    `MEMORY_PORTS(bank_b1, 7, S) \
    `MEMORY_PORTS(bank_b2, 8, S) \
    `MEMORY_PORTS(bank_b3, 9, S) \
    .twiddle_enable        (memory_enable[S][10]), \
    .twiddle_address       (memory_address[S][10]), \
    .twiddle_read_data     (memory_read_data[S][10]), \
    .snoop_valid           (snoop_valid[S]), \
    .snoop_bin             (snoop_bin[S]), \
    .snoop_real            (snoop_real[S]), \
    .snoop_imag            (snoop_imag[S]), \
    .snoop_upper_real      (snoop_upper_real[S]), \
    .snoop_upper_imag      (snoop_upper_imag[S]), \
    .transform_done        (transform_done[S]), \
    .exponent              (exponent[S]), \
    .transform_point_count (transform_point_count[S]), \
    .transform_teeth       (transform_teeth[S]), \
    .transform_sweep_flags (transform_sweep_flags[S]), \
    .estimator_read_enable (estimator_read_enable), \
    .estimator_read_bin    (estimator_read_bin), \
    .estimator_read_data   (estimator_read_data[S]), \
    .estimator_release     (estimator_release), \
    .idle                  (idle[S]), \
    .fft_cycles            (fft_cycles[S]), \
    .turnaround_cycles     (turnaround_cycles[S])

  // DEVICES
  fft_engine gated (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    `ENGINE_PORTS(0)
  );

  fft_engine_r21 reference (
    .clk   (clk),
    .rst_n (rst_n),
    `ENGINE_PORTS(1)
  );

  for (genvar s = 0; s < 2; s++) begin : sides
    assign memory_write[s][10] = 1'b0;
    assign memory_write_data[s][10] = '0;

    for (genvar m = 0; m < 11; m++) begin : memories
      fft_test_sram u_memory (
        .clock           (clk),
        .enable          (memory_enable[s][m]),
        .write           (memory_write[s][m]),
        .address         (memory_address[s][m]),
        .write_data      (memory_write_data[s][m]),
        .read_data       (memory_read_data[s][m]),
        .load_enable     (m == 10 ? twiddle_load : 1'b0),
        .load_address    (twiddle_load_address),
        .load_data       (twiddle_load_data),
        .request_enable  (request_enable[s][m]),
        .request_write   (request_write[s][m]),
        .request_address (request_address[s][m])
      );
    end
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
  // follows the 2.1 copy, so a faulty engine does not change it.
  string fault = "";
  string trace_path = "";
  logic  fault_enable = 1'b0;
  logic  enable_trace [TRACE_LIMIT];
  logic  butterfly_enable;
  logic  butterfly_enable_before = 1'b1;

  assign butterfly_enable = gated.butterfly_clock_enable;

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
      force gated.butterfly_clock_enable = fault_enable;
      $display("fault: butterfly_clock_enable forced %s", fault);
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
    butterfly_enable_before <= butterfly_enable || scan_en;
    if (fault == "" && cycle < TRACE_LIMIT) begin
      enable_trace[cycle] = butterfly_enable;
    end
  end

  // A register behind the gate: 2.1 keeps it while the gate is off, and both copies agree.
  `define BEHIND(NAME, PATH) \
    logic [63:0] previous_``NAME; \
    always @(negedge clk) begin \
      if (checking && rst_n) begin \
        if (!butterfly_enable_before && 64'({reference.PATH}) !== previous_``NAME) begin \
          report(hold_failures, $sformatf("%s changes in 2.1 while the butterfly gate is off", `"PATH`")); \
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

  `UNGATED(estimator_read_data)
  `UNGATED(u_intake.point_held)
  `UNGATED(u_intake.held_value)
  `UNGATED(u_intake.held_index)
  `UNGATED(u_intake.input_locked)
  `UNGATED(u_intake.words_read)
  `UNGATED(u_intake.input_large)
  `UNGATED(u_intake.input_medium)
  `UNGATED(u_intake.last_valid)
  `UNGATED(u_intake.last_half)
  `UNGATED(u_intake.last_word)
  `UNGATED(u_intake.last_data)
  `UNGATED(u_intake.input0_enable)
  `UNGATED(u_intake.input0_write)
  `UNGATED(u_intake.input0_address)
  `UNGATED(u_intake.input1_enable)
  `UNGATED(u_intake.input1_write)
  `UNGATED(u_intake.input1_address)
  `UNGATED(u_intake.write_data)
  `UNGATED(u_sequencer.active)
  `UNGATED(u_sequencer.sweep_dropped)
  `UNGATED(u_sequencer.transform_point_count)
  `UNGATED(u_sequencer.transform_teeth)
  `UNGATED(u_sequencer.transform_sweep_flags)
  `UNGATED(u_sequencer.running)
  `UNGATED(u_sequencer.valid_pipe)
  `UNGATED(u_sequencer.set_a_enable)
  `UNGATED(u_sequencer.set_a_write)
  `UNGATED(u_sequencer.set_a_address)
  `UNGATED(u_sequencer.estimator_bank_pipe[1])
  `UNGATED(u_sequencer.estimator_bank_pipe[2])
  `UNGATED(u_sequencer.estimator_bank_pipe[3])
  `UNGATED(u_sequencer.estimator_bank_pipe[4])
  `UNGATED(u_sequencer.snoop_valid)
  `UNGATED(u_sequencer.last_write_drive)
  `UNGATED(u_sequencer.final_write_drive)
  `UNGATED(u_sequencer.transform_done)
  `UNGATED(u_sequencer.busy)
  `UNGATED(u_sequencer.set_a_held)

  `BEHIND(stage, u_sequencer.stage)
  `BEHIND(pass_one, u_sequencer.pass_one)
  `BEHIND(last_pass, u_sequencer.last_pass)
  `BEHIND(slot, u_sequencer.slot)
  `BEHIND(set_b_enable, u_sequencer.set_b_enable)
  `BEHIND(set_b_write, u_sequencer.set_b_write)
  `BEHIND(set_b_address, u_sequencer.set_b_address)
  `BEHIND(twiddle_enable, u_sequencer.twiddle_enable)
  `BEHIND(pass_shift, u_sequencer.pass_shift)
  `BEHIND(exponent, u_sequencer.exponent)
  `BEHIND(large_seen, u_sequencer.large_seen)
  `BEHIND(medium_seen, u_sequencer.medium_seen)
  `BEHIND(turnaround_worst, u_sequencer.turnaround_worst)
  `BEHIND(fft_cycles, u_sequencer.fft_cycles)
  `BEHIND(turnaround_cycles, u_sequencer.turnaround_cycles)

  // Behind the gate but unread until their next load, so neither held nor compared:
  // u_sequencer.butterfly_pipe[1..8], zero_pipe[1..4], rotate_pipe, twiddle_address, snoop_bin,
  // cycle_count and turnaround_count, and every register of u_butterfly and its three multipliers.

  // OUTPUTS
  // Every output is compared in every cycle except those that the gate leaves stale while nothing
  // reads them: the banks' write data without a write, the twiddle address without its enable and
  // the snoop's bin and data without snoop_valid.
  function automatic void compare(input string name, input logic [63:0] gated_value, input logic [63:0] reference_value);
    if (gated_value !== reference_value) begin
      report(output_failures, $sformatf("output %s is %0h, 2.1 has %0h", name, gated_value, reference_value));
    end else begin
      passed++;
    end
  endfunction

  always @(negedge clk) begin
    if (checking && rst_n) begin
      compare("point_ready", 64'(point_ready[GATED]), 64'(point_ready[REFERENCE]));
      compare("sweep_end_ready", 64'(sweep_end_ready[GATED]), 64'(sweep_end_ready[REFERENCE]));
      compare("sweep_dropped", 64'(sweep_dropped[GATED]), 64'(sweep_dropped[REFERENCE]));
      for (int m = 0; m < 11; m++) begin
        compare($sformatf("memory %0d enable", m), 64'(memory_enable[GATED][m]), 64'(memory_enable[REFERENCE][m]));
        compare($sformatf("memory %0d write", m), 64'(memory_write[GATED][m]), 64'(memory_write[REFERENCE][m]));
        if (m < 10 || memory_enable[REFERENCE][m]) begin
          compare($sformatf("memory %0d address", m), 64'(memory_address[GATED][m]), 64'(memory_address[REFERENCE][m]));
        end
        if (m < 2 || (memory_enable[REFERENCE][m] && memory_write[REFERENCE][m])) begin
          compare($sformatf("memory %0d write data", m), 64'(memory_write_data[GATED][m]), 64'(memory_write_data[REFERENCE][m]));
        end
      end
      compare("snoop_valid", 64'(snoop_valid[GATED]), 64'(snoop_valid[REFERENCE]));
      if (snoop_valid[REFERENCE]) begin
        compare("snoop_bin", 64'(snoop_bin[GATED]), 64'(snoop_bin[REFERENCE]));
        compare("snoop_real", 64'(snoop_real[GATED]), 64'(snoop_real[REFERENCE]));
        compare("snoop_imag", 64'(snoop_imag[GATED]), 64'(snoop_imag[REFERENCE]));
        compare("snoop_upper_real", 64'(snoop_upper_real[GATED]), 64'(snoop_upper_real[REFERENCE]));
        compare("snoop_upper_imag", 64'(snoop_upper_imag[GATED]), 64'(snoop_upper_imag[REFERENCE]));
      end
      compare("transform_done", 64'(transform_done[GATED]), 64'(transform_done[REFERENCE]));
      compare("exponent", 64'(exponent[GATED]), 64'(exponent[REFERENCE]));
      compare("transform_point_count", 64'(transform_point_count[GATED]), 64'(transform_point_count[REFERENCE]));
      compare("transform_teeth", 64'(transform_teeth[GATED]), 64'(transform_teeth[REFERENCE]));
      compare("transform_sweep_flags", 64'(transform_sweep_flags[GATED]), 64'(transform_sweep_flags[REFERENCE]));
      compare("estimator_read_data", 64'(estimator_read_data[GATED]), 64'(estimator_read_data[REFERENCE]));
      compare("idle", 64'(idle[GATED]), 64'(idle[REFERENCE]));
      compare("fft_cycles", 64'(fft_cycles[GATED]), 64'(fft_cycles[REFERENCE]));
      compare("turnaround_cycles", 64'(turnaround_cycles[GATED]), 64'(turnaround_cycles[REFERENCE]));
    end
  end

  // IDLE STATE
  // No transform is running or draining when the 2.1 copy is not busy and takes no sweep end, which
  // covers the time set A is held for the estimator; the butterfly gate must be off then.
  int idle_cycles = 0;

  always @(negedge clk) begin
    if (checking && rst_n && !reference.u_sequencer.busy && !reference.u_sequencer.sweep_start) begin
      idle_cycles++;
      if (butterfly_enable || scan_en) begin
        report(idle_failures, "butterfly gate on with no transform running");
      end else begin
        passed++;
      end
    end
  end

  // STIMULUS
  // Inputs change just after a rising edge, and a handshake is judged on the 2.1 copy's ready in the
  // middle of the cycle.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic send_point(input int index, input int p);
    bit taken;
    point_valid = 1'b1;
    point_value = point_word(index, p);
    point_index = 11'(p);
    do begin
      @(negedge clk);
      taken = point_ready[REFERENCE] && !clear && !intake_clear;
      next_cycle();
    end while (!taken);
    point_valid = 1'b0;
  endtask

  task automatic send_points(input int index, input bit reverse, input int gap_limit);
    int total;
    total = field(index, 0);
    for (int k = 0; k < total; k++) begin
      send_point(index, reverse ? total - 1 - k : k);
      if (gap_limit > 0) begin
        wait_cycles($urandom_range(gap_limit));
      end
    end
  endtask

  task automatic send_sweep_end(input int index);
    bit taken;
    point_count = 12'(field(index, 0));
    teeth = 11'(field(index, 1));
    sweep_flags = 4'(field(index, 2));
    sweep_end_valid = 1'b1;
    do begin
      @(negedge clk);
      taken = sweep_end_ready[REFERENCE] && !clear;
      next_cycle();
    end while (!taken);
    sweep_end_valid = 1'b0;
  endtask

  task automatic pulse_clear(input bit capture_only);
    if (capture_only) begin
      intake_clear = 1'b1;
    end else begin
      clear = 1'b1;
    end
    next_cycle();
    intake_clear = 1'b0;
    clear = 1'b0;
  endtask

  task automatic load_twiddles(input int index);
    for (int e = 0; e < 512; e++) begin
      twiddle_load = 1'b1;
      twiddle_load_address = 9'(e);
      twiddle_load_data = twiddle_word(index, e);
      next_cycle();
    end
    twiddle_load = 1'b0;
  endtask

  task automatic wait_done(input int index);
    int limit;
    limit = 12000;
    while (limit > 0 && !transform_done[REFERENCE]) begin
      next_cycle();
      limit--;
    end
    expect_true(limit > 0, $sformatf("case %0d transform done", index));
    expect_true(exponent[REFERENCE] == 5'(field(index, 3)), $sformatf("case %0d exponent %0d, model %0d", index,
                exponent[REFERENCE], field(index, 3)));
  endtask

  // Random bins through set A's port, each checked against the model five cycles later.
  task automatic read_bins(input int index, input int count);
    int pending_bin [$];
    int pending_cycle [$];
    int mismatches;
    mismatches = 0;
    for (int k = 0; k < count || pending_bin.size() > 0; ) begin
      if (pending_bin.size() > 0 && pending_cycle[0] + READ_LATENCY == cycle) begin
        if (estimator_read_data[REFERENCE] != bin_word(index, pending_bin[0])) begin
          mismatches++;
        end
        void'(pending_bin.pop_front());
        void'(pending_cycle.pop_front());
      end
      if (k < count && $urandom_range(2) != 0) begin
        estimator_read_enable = 1'b1;
        estimator_read_bin = 11'($urandom_range(2047));
        pending_bin.push_back(int'(estimator_read_bin));
        pending_cycle.push_back(cycle);
        k++;
      end else begin
        estimator_read_enable = 1'b0;
        estimator_read_bin = 11'($urandom);
      end
      next_cycle();
    end
    estimator_read_enable = 1'b0;
    expect_true(mismatches == 0, $sformatf("case %0d, %0d bins read through set A differ from the model", index, mismatches));
  endtask

  task automatic release_set_a();
    estimator_release = 1'b1;
    next_cycle();
    estimator_release = 1'b0;
  endtask

  // A point taken while no transform runs is held for one cycle; a capture reset or stop in that
  // cycle must drop it.
  task automatic drop_idle_point(input bit capture_only);
    send_point(0, 0);
    expect_true(reference.u_intake.point_held, "point held in the cycle after it is taken");
    pulse_clear(capture_only);
    expect_true(!reference.u_intake.point_held && idle[REFERENCE], "held point dropped");
  endtask

  // Sweep 1 streams in reverse order during pass 1 of sweep 0, so its first point waits for pass 1's
  // read of its word. A capture reset drops it there, and the sweep is sent again.
  task automatic stream_with_capture_reset(input int index);
    send_point(index, field(index, 0) - 1);
    wait_cycles(40);
    expect_true(reference.u_intake.point_held && reference.u_sequencer.running
                && reference.u_sequencer.pass_one, "point held by pass 1");
    pulse_clear(1'b1);
    expect_true(!reference.u_intake.point_held, "held point dropped by the capture reset");
    send_points(index, 1'b1, 0);
  endtask

  int dropped_count = 0;
  int done_count = 0;

  always @(negedge clk) begin
    if (sweep_dropped[REFERENCE]) begin
      dropped_count++;
    end
    if (transform_done[REFERENCE]) begin
      done_count++;
    end
  end

  // SEQUENCE
  initial begin
    $readmemh("cases.hex", vectors);
    case_count = int'(vectors[0]);
    if (case_count < 5) begin
      $fatal(1, "cases.hex not read");
    end

    // Reset falls after time zero, so that registers on a gated clock see its edge.
    #2 rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);

    // Idle: table load, then a held point dropped by each kind of clear
    load_twiddles(0);
    wait_cycles(100);
    drop_idle_point(1'b1);
    wait_cycles(20);
    drop_idle_point(1'b0);
    wait_cycles(20);

    // Sweep 0, with sweep 1 streamed behind pass 1 and cut by a capture reset
    send_points(0, 1'b0, 2);
    send_sweep_end(0);
    expect_true(reference.u_sequencer.busy, "case 0 started");
    fork
      stream_with_capture_reset(1);
      wait_done(0);
    join

    // Bins read while the gate is off, then sweep 1 back to back with the release
    wait_cycles(3);
    read_bins(0, 300);
    release_set_a();
    send_sweep_end(1);
    expect_true(reference.u_sequencer.busy, "case 1 started");

    // A drop while busy, sweep 2 streamed, then a stop in pass 7 while set B is read
    wait_cycles(50);
    send_sweep_end(1);
    send_points(2, 1'b0, 1);
    wait(reference.u_sequencer.stage == 4'd6 && reference.u_sequencer.slot == 11'd300);
    next_cycle();
    expect_true(reference.u_sequencer.set_b_enable != 0, "set B read in progress at the stop");
    pulse_clear(1'b0);
    wait_cycles(300);
    expect_true(idle[REFERENCE], "idle after the stop");

    // Restart with sweep 2, sweep 4 streamed during it and into the estimator's reads
    send_points(2, 1'b0, 0);
    send_sweep_end(2);
    expect_true(reference.u_sequencer.busy, "case 2 started");
    fork
      send_points(4, 1'b0, 10);
      begin
        wait_done(2);
        wait_cycles(2);
        read_bins(2, 200);
        release_set_a();
      end
    join
    send_sweep_end(4);
    expect_true(reference.u_sequencer.busy, "case 4 started");
    wait_done(4);
    read_bins(4, 200);

    // A drop while set A is held, the release, and a long idle stretch
    send_sweep_end(4);
    release_set_a();
    wait_cycles(600);

    expect_true(done_count == 3, $sformatf("%0d transforms done, expected 3", done_count));
    expect_true(dropped_count == 2, $sformatf("%0d sweep ends dropped, expected 2", dropped_count));
    expect_true(idle_cycles > 2000, $sformatf("%0d idle cycles checked", idle_cycles));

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
