// Self-checking bench of fft_engine against the model's vectors, with behavioural memories.
module tb_fft_engine;

  localparam int CASE_WORDS = 5 + 512 + 2048 + 2048;
  localparam int MAX_CASES = 16;
  localparam int READ_LATENCY = 5;
  localparam int FFT_CYCLE_LIMIT = 11374;
  localparam int TURNAROUND_LIMIT = 10;
  localparam int START_LIMIT = 16;

  localparam int STREAM_EARLY = 1;
  localparam int DROP_HELD = 2;
  localparam int DROP_BUSY = 4;
  localparam int CLEAR_FIRST = 8;
  localparam int REVERSE_ORDER = 16;
  localparam int RESET_FIRST = 32;
  localparam int RESET_CYCLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear = 1'b0;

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

  // DEVICE
  logic        point_valid = 1'b0;
  logic        point_ready;
  logic [15:0] point_value = '0;
  logic [10:0] point_index = '0;
  logic        sweep_end_valid = 1'b0;
  logic        sweep_end_ready;
  logic [11:0] point_count = '0;
  logic [10:0] teeth = '0;
  logic [3:0]  sweep_flags = '0;
  logic        sweep_dropped;

  logic        memory_enable [11];
  logic        memory_write [11];
  logic [8:0]  memory_address [11];
  logic [31:0] memory_write_data [11];
  logic [31:0] memory_read_data [11];
  logic        request_enable [11];
  logic        request_write [11];
  logic [8:0]  request_address [11];

  logic        twiddle_load = 1'b0;
  logic [8:0]  twiddle_load_address = '0;
  logic [31:0] twiddle_load_data = '0;

  logic        snoop_valid;
  logic [10:0] snoop_bin;
  logic [15:0] snoop_real;
  logic [15:0] snoop_imag;
  logic [15:0] snoop_upper_real;
  logic [15:0] snoop_upper_imag;
  logic        transform_done;
  logic [4:0]  exponent;
  logic [11:0] transform_point_count;
  logic [10:0] transform_teeth;
  logic [3:0]  transform_sweep_flags;
  logic        estimator_read_enable = 1'b0;
  logic [10:0] estimator_read_bin = '0;
  logic [31:0] estimator_read_data;
  logic        estimator_release = 1'b0;
  logic        idle;
  logic [13:0] fft_cycles;
  logic [3:0]  turnaround_cycles;

  // Memory numbers: 0 and 1 input buffer, 2 to 5 set A, 6 to 9 set B, 10 twiddle table.
  fft_engine dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .clear                 (clear),
    .point_valid           (point_valid),
    .point_ready           (point_ready),
    .point_value           (point_value),
    .point_index           (point_index),
    .sweep_end_valid       (sweep_end_valid),
    .sweep_end_ready       (sweep_end_ready),
    .point_count           (point_count),
    .teeth                 (teeth),
    .sweep_flags           (sweep_flags),
    .sweep_dropped         (sweep_dropped),
    .input0_enable         (memory_enable[0]),
    .input0_write          (memory_write[0]),
    .input0_address        (memory_address[0]),
    .input0_write_data     (memory_write_data[0]),
    .input0_read_data      (memory_read_data[0]),
    .input1_enable         (memory_enable[1]),
    .input1_write          (memory_write[1]),
    .input1_address        (memory_address[1]),
    .input1_write_data     (memory_write_data[1]),
    .input1_read_data      (memory_read_data[1]),
    .bank_a0_enable        (memory_enable[2]),
    .bank_a0_write         (memory_write[2]),
    .bank_a0_address       (memory_address[2]),
    .bank_a0_write_data    (memory_write_data[2]),
    .bank_a0_read_data     (memory_read_data[2]),
    .bank_a1_enable        (memory_enable[3]),
    .bank_a1_write         (memory_write[3]),
    .bank_a1_address       (memory_address[3]),
    .bank_a1_write_data    (memory_write_data[3]),
    .bank_a1_read_data     (memory_read_data[3]),
    .bank_a2_enable        (memory_enable[4]),
    .bank_a2_write         (memory_write[4]),
    .bank_a2_address       (memory_address[4]),
    .bank_a2_write_data    (memory_write_data[4]),
    .bank_a2_read_data     (memory_read_data[4]),
    .bank_a3_enable        (memory_enable[5]),
    .bank_a3_write         (memory_write[5]),
    .bank_a3_address       (memory_address[5]),
    .bank_a3_write_data    (memory_write_data[5]),
    .bank_a3_read_data     (memory_read_data[5]),
    .bank_b0_enable        (memory_enable[6]),
    .bank_b0_write         (memory_write[6]),
    .bank_b0_address       (memory_address[6]),
    .bank_b0_write_data    (memory_write_data[6]),
    .bank_b0_read_data     (memory_read_data[6]),
    .bank_b1_enable        (memory_enable[7]),
    .bank_b1_write         (memory_write[7]),
    .bank_b1_address       (memory_address[7]),
    .bank_b1_write_data    (memory_write_data[7]),
    .bank_b1_read_data     (memory_read_data[7]),
    .bank_b2_enable        (memory_enable[8]),
    .bank_b2_write         (memory_write[8]),
    .bank_b2_address       (memory_address[8]),
    .bank_b2_write_data    (memory_write_data[8]),
    .bank_b2_read_data     (memory_read_data[8]),
    .bank_b3_enable        (memory_enable[9]),
    .bank_b3_write         (memory_write[9]),
    .bank_b3_address       (memory_address[9]),
    .bank_b3_write_data    (memory_write_data[9]),
    .bank_b3_read_data     (memory_read_data[9]),
    .twiddle_enable        (memory_enable[10]),
    .twiddle_address       (memory_address[10]),
    .twiddle_read_data     (memory_read_data[10]),
    .snoop_valid           (snoop_valid),
    .snoop_bin             (snoop_bin),
    .snoop_real            (snoop_real),
    .snoop_imag            (snoop_imag),
    .snoop_upper_real      (snoop_upper_real),
    .snoop_upper_imag      (snoop_upper_imag),
    .transform_done        (transform_done),
    .exponent              (exponent),
    .transform_point_count (transform_point_count),
    .transform_teeth       (transform_teeth),
    .transform_sweep_flags (transform_sweep_flags),
    .estimator_read_enable (estimator_read_enable),
    .estimator_read_bin    (estimator_read_bin),
    .estimator_read_data   (estimator_read_data),
    .estimator_release     (estimator_release),
    .idle                  (idle),
    .fft_cycles            (fft_cycles),
    .turnaround_cycles     (turnaround_cycles)
  );

  assign memory_write[10] = 1'b0;
  assign memory_write_data[10] = '0;

  for (genvar m = 0; m < 11; m++) begin : memories
    fft_test_sram u_memory (
      .clock           (clk),
      .enable          (memory_enable[m]),
      .write           (memory_write[m]),
      .address         (memory_address[m]),
      .write_data      (memory_write_data[m]),
      .read_data       (memory_read_data[m]),
      .load_enable     (m == 10 ? twiddle_load : 1'b0),
      .load_address    (twiddle_load_address),
      .load_data       (twiddle_load_data),
      .request_enable  (request_enable[m]),
      .request_write   (request_write[m]),
      .request_address (request_address[m])
    );
  end

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // MEMORY MONITOR
  // Counts are taken at the memories, from the cycle a request sits in a wrapper's input register.
  bit estimator_phase = 0;
  bit transform_seen = 0;
  int first_read = -1;
  int last_read = -1;
  int last_write = -1;
  int worst_turnaround = 0;
  int later_turnaround = 0;
  int pass_count = 0;
  int sweep_end_cycle = 0;
  int start_delay = 0;
  int writes_to_held_set = 0;

  always @(negedge clk) begin
    bit fft_read;
    bit bank_write;
    fft_read = 0;
    bank_write = 0;
    for (int m = 0; m < 10; m++) begin
      if (request_enable[m] && !request_write[m] && !(estimator_phase && m >= 2 && m <= 5)) begin
        fft_read = 1;
      end
      if (m >= 2 && request_enable[m] && request_write[m]) begin
        bank_write = 1;
        if (estimator_phase && m <= 5) begin
          writes_to_held_set++;
        end
      end
    end
    if (fft_read) begin
      if (first_read < 0) begin
        first_read = cycle;
        start_delay = cycle - sweep_end_cycle;
      end else if (cycle - last_read > 2) begin
        pass_count++;
        if (last_write - last_read + 1 > worst_turnaround) begin
          worst_turnaround = last_write - last_read + 1;
        end
        if (pass_count > 1 && last_write - last_read + 1 > later_turnaround) begin
          later_turnaround = last_write - last_read + 1;
        end
      end
      last_read = cycle;
    end
    if (bank_write) begin
      last_write = cycle;
    end
  end

  task automatic reset_measure();
    first_read = -1;
    last_read = -1;
    last_write = -1;
    worst_turnaround = 0;
    later_turnaround = 0;
    pass_count = 0;
  endtask

  // SNOOP MONITOR
  int snoop_count = 0;
  int snoop_errors = 0;
  bit snoop_seen [2048];
  int current_case = 0;

  always @(negedge clk) begin
    if (snoop_valid) begin
      snoop_count++;
      if (snoop_bin[10] || snoop_seen[snoop_bin]) begin
        snoop_errors++;
      end else begin
        snoop_seen[snoop_bin] = 1;
        if ({snoop_imag, snoop_real} != bin_word(current_case, int'(snoop_bin))) begin
          snoop_errors++;
        end
        if ({snoop_upper_imag, snoop_upper_real} != bin_word(current_case, int'(snoop_bin) + 1024)) begin
          snoop_errors++;
        end
      end
    end
  end

  int dropped_count = 0;
  int done_count = 0;
  always @(negedge clk) begin
    if (sweep_dropped) begin
      dropped_count++;
    end
    if (transform_done) begin
      done_count++;
    end
  end

  // DRIVERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Reversed order starts at the top word, which pass 1 reads last.
  task automatic send_points(input int index, input int gap_limit);
    int total;
    int p;
    total = field(index, 0);
    for (int k = 0; k < total; k++) begin
      p = (field(index, 4) & REVERSE_ORDER) != 0 ? total - 1 - k : k;
      point_valid = 1'b1;
      point_value = point_word(index, p);
      point_index = 11'(p);
      do begin
        @(negedge clk);
      end while (!point_ready_seen);
      point_valid = 1'b0;
      if (gap_limit > 0) begin
        wait_cycles($urandom_range(gap_limit));
      end
    end
  endtask

  // Ready is sampled at the rising edge that takes the transfer.
  bit point_ready_seen;
  bit sweep_end_ready_seen;
  always @(posedge clk) begin
    point_ready_seen <= point_ready && point_valid;
    sweep_end_ready_seen <= sweep_end_ready && sweep_end_valid;
  end

  task automatic send_sweep_end(input int index);
    point_count = 12'(field(index, 0));
    teeth = 11'(field(index, 1));
    sweep_flags = 4'(field(index, 2));
    sweep_end_valid = 1'b1;
    do begin
      @(negedge clk);
    end while (!sweep_end_ready_seen);
    sweep_end_valid = 1'b0;
    sweep_end_cycle = cycle - 1;
  endtask

  task automatic load_twiddles(input int index);
    for (int e = 0; e < 512; e++) begin
      twiddle_load = 1'b1;
      twiddle_load_address = 9'(e);
      twiddle_load_data = twiddle_word(index, e);
      @(negedge clk);
    end
    twiddle_load = 1'b0;
  endtask

  task automatic wait_done(output bit seen);
    int limit;
    limit = 20000;
    seen = 0;
    while (limit > 0 && !seen) begin
      @(negedge clk);
      seen = transform_done;
      limit--;
    end
  endtask

  // Reads every bin in a shuffled order and compares each word five cycles after its request.
  task automatic read_bins(input int index, output int mismatches);
    int order [2048];
    int pending_bin [$];
    int pending_cycle [$];
    mismatches = 0;
    for (int k = 0; k < 2048; k++) begin
      order[k] = k;
    end
    order.shuffle();
    for (int k = 0; k < 2048 || pending_bin.size() > 0; ) begin
      if (pending_bin.size() > 0 && pending_cycle[0] + READ_LATENCY == cycle) begin
        if (estimator_read_data != bin_word(index, pending_bin[0])) begin
          mismatches++;
          if (mismatches < 4) begin
            $display("bin %0d read %08x expected %08x", pending_bin[0], estimator_read_data, bin_word(index, pending_bin[0]));
          end
        end
        void'(pending_bin.pop_front());
        void'(pending_cycle.pop_front());
      end
      if (k < 2048 && $urandom_range(3) != 0) begin
        estimator_read_enable = 1'b1;
        estimator_read_bin = 11'(order[k]);
        pending_bin.push_back(order[k]);
        pending_cycle.push_back(cycle);
        k++;
      end else begin
        estimator_read_enable = 1'b0;
        estimator_read_bin = 11'($urandom);
      end
      @(negedge clk);
    end
    estimator_read_enable = 1'b0;
  endtask

  task automatic release_set_a();
    estimator_phase = 0;
    estimator_release = 1'b1;
    @(negedge clk);
    estimator_release = 1'b0;
  endtask

  // ONE TRANSFORM
  task automatic run_case(input int index, input bit points_sent);
    int scenario;
    bit seen;
    int mismatches;
    int dropped_before;
    int done_before;
    scenario = field(index, 4);

    if (!points_sent) begin
      send_points(index, 3);
    end
    load_twiddles(index);

    if ((scenario & CLEAR_FIRST) != 0) begin
      done_before = done_count;
      send_sweep_end(index);
      wait_cycles(3000 + $urandom_range(2000));
      clear = 1'b1;
      @(negedge clk);
      clear = 1'b0;
      wait_cycles(12);
      check(idle, "idle after clear");
      check(done_count == done_before, "no completion after clear");
      send_points(index, 2);
    end

    // Reset in mid-transform, then points offered from the first cycle after it ends.
    if ((scenario & RESET_FIRST) != 0) begin
      done_before = done_count;
      send_sweep_end(index);
      wait_cycles(6000);
      rst_n = 1'b0;
      wait_cycles(1);
      check(!point_ready && !sweep_end_ready && !idle && !snoop_valid, "no transfer taken in reset");
      wait_cycles(RESET_CYCLES - 1);
      rst_n = 1'b1;
      send_points(index, 0);
      wait_cycles(2);
      check(idle, "idle after reset");
      check(done_count == done_before && fft_cycles == 0, "no completion after reset");
    end

    reset_measure();
    for (int k = 0; k < 2048; k++) begin
      snoop_seen[k] = 0;
    end
    snoop_count = 0;
    snoop_errors = 0;
    current_case = index;
    dropped_before = dropped_count;
    send_sweep_end(index);
    check(!idle, "busy after sweep end");

    fork
      begin
        if (index + 1 < case_count && (field(index + 1, 4) & STREAM_EARLY) != 0) begin
          send_points(index + 1, 0);
        end
      end
      begin
        if ((scenario & DROP_BUSY) != 0) begin
          wait_cycles(4000);
          send_sweep_end(index);
          wait_cycles(2);
          check(dropped_count == dropped_before + 1, "sweep end dropped while busy");
          dropped_before = dropped_count;
        end
      end
      begin
        // The last write reaches its memory in the cycle of transform_done, so the monitor
        // gets one more cycle before set A counts as held.
        wait_done(seen);
        @(negedge clk);
        estimator_phase = 1;
      end
    join

    check(seen, $sformatf("case %0d transform done", index));
    check(dropped_count == dropped_before, "no unexpected drop");
    check(int'(exponent) == field(index, 3), $sformatf("case %0d exponent %0d expected %0d", index, exponent, field(index, 3)));
    check(int'(transform_point_count) == field(index, 0) && int'(transform_teeth) == field(index, 1)
          && int'(transform_sweep_flags) == field(index, 2), "record fields");
    check(snoop_count == 1024 && snoop_errors == 0, $sformatf("case %0d snoop %0d points, %0d errors", index, snoop_count, snoop_errors));

    if (last_write - last_read + 1 > worst_turnaround) begin
      worst_turnaround = last_write - last_read + 1;
    end
    if (last_write - last_read + 1 > later_turnaround) begin
      later_turnaround = last_write - last_read + 1;
    end
    pass_count++;
    check(pass_count == 11, $sformatf("passes seen %0d", pass_count));
    check(start_delay <= START_LIMIT, $sformatf("pass 1 start %0d cycles after the sweep end", start_delay));
    check(int'(fft_cycles) == last_write - first_read + 1, $sformatf("fft_cycles %0d, at the memories %0d", fft_cycles, last_write - first_read + 1));
    check(int'(turnaround_cycles) == worst_turnaround, $sformatf("turnaround %0d, at the memories %0d", turnaround_cycles, worst_turnaround));
    check(int'(fft_cycles) <= FFT_CYCLE_LIMIT, "fft cycles within limit");
    check(int'(turnaround_cycles) <= TURNAROUND_LIMIT, "turnaround within limit");
    $display("case %0d: exponent %0d, fft_cycles %0d (memories %0d), turnaround %0d (memories %0d, passes 2 to 11 %0d), start %0d cycles",
             index, exponent, fft_cycles, last_write - first_read + 1, turnaround_cycles, worst_turnaround, later_turnaround, start_delay);

    read_bins(index, mismatches);
    check(mismatches == 0, $sformatf("case %0d estimator port, %0d bins differ", index, mismatches));

    if ((scenario & DROP_HELD) != 0) begin
      dropped_before = dropped_count;
      check(!idle, "not idle while set A is held");
      send_sweep_end(index);
      wait_cycles(2);
      check(dropped_count == dropped_before + 1, "sweep end dropped while set A is held");
    end

    release_set_a();
    wait_cycles(2);
    check(idle, "idle after release");
  endtask

  // SEQUENCE
  initial begin
    bit points_sent;
    $readmemh("cases.hex", vectors);
    case_count = int'(vectors[0]);

    wait_cycles(3);
    check(!point_ready && !sweep_end_ready && !idle, "no transfer taken in reset");
    rst_n = 1'b1;
    wait_cycles(3);
    check(idle, "idle after reset");

    points_sent = 0;
    for (int index = 0; index < case_count; index++) begin
      run_case(index, points_sent);
      points_sent = index + 1 < case_count && (field(index + 1, 4) & STREAM_EARLY) != 0;
    end
    check(writes_to_held_set == 0, "no write to set A while held");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
