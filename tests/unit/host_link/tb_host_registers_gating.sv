// Host link with its configuration gate beside the release 2.1 host link, compared in every cycle.
module tb_host_registers_gating;

  localparam int CORE_PERIOD = 8000;
  localparam int TRACE_SIZE = 1 << 20;
  localparam int REPORT_LIMIT = 12;
  localparam int RANDOM_PACKETS = 600;

  localparam logic [5:0] CONTROL       = 6'h01;
  localparam logic [5:0] STATUS        = 6'h02;
  localparam logic [5:0] THRESHOLD     = 6'h03;
  localparam logic [5:0] WINDOW_LENGTH = 6'h04;
  localparam logic [5:0] START_TOOTH   = 6'h06;
  localparam logic [5:0] TABLE_ADDRESS = 6'h07;
  localparam logic [5:0] TABLE_DATA    = 6'h08;
  localparam logic [5:0] CONFIG_COUNT  = 6'h09;

  // CLOCKS AND RESETS
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic [1:0] divider;
  logic       link_clk;
  logic       link_strobe;
  logic [1:0] link_sync;
  logic       link_rst_n;
  logic       host_clk;

  always #(CORE_PERIOD / 2) clk = ~clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 2'd0;
    end else begin
      divider <= divider + 2'd1;
    end
  end

  assign link_clk    = divider[1];
  assign link_strobe = divider == 2'd1;

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_sync <= 2'd0;
    end else begin
      link_sync <= {link_sync[0], 1'b1};
    end
  end

  assign link_rst_n = link_sync[1];
  assign host_clk   = link_clk & link_rst_n & rst_n;

  // INPUTS
  logic [7:0]  host_in_data = 8'd0;
  logic        host_in_valid = 1'b0;
  logic        capture_on = 1'b0;
  logic        capture_reset_busy = 1'b0;
  logic        capture_idle = 1'b1;
  logic        marker_idle = 1'b1;
  logic        resampler_idle = 1'b1;
  logic        fft_idle = 1'b1;
  logic        estimator_idle = 1'b1;
  logic        bist_request = 1'b0;
  logic        bist_active = 1'b0;
  logic        bist_done = 1'b0;
  logic        overflow_event = 1'b0;
  logic        capture_dropped_event = 1'b0;
  logic        fft_dropped_event = 1'b0;
  logic [13:0] fft_cycles = 14'd11352;
  logic [3:0]  turnaround_cycles = 4'd10;
  logic        record_valid = 1'b0;
  logic [10:0] record_teeth = 11'd0;
  logic [4:0]  record_exponent = 5'd0;
  logic [20:0] record_position = 21'd0;
  logic [15:0] record_phase = 16'd0;
  logic [31:0] record_range = 32'd0;
  logic [3:0]  record_flags = 4'd0;

  // OUTPUTS OF THE GATED UNIT
  logic [7:0]  host_out_data;
  logic        host_out_valid;
  logic        run;
  logic        capture_reset_request;
  logic        stopped;
  logic [13:0] threshold;
  logic [11:0] window_length;
  logic [31:0] interp_gain;
  logic [19:0] start_tooth;
  logic        table_write;
  logic        table_select;
  logic [8:0]  table_address;
  logic [31:0] table_data;
  logic        record_ready;
  logic        idle;

  host_link dut (.*);

  // OUTPUTS OF THE 2.1 UNIT
  logic [7:0]  reference_host_out_data;
  logic        reference_host_out_valid;
  logic        reference_run;
  logic        reference_capture_reset_request;
  logic        reference_stopped;
  logic [13:0] reference_threshold;
  logic [11:0] reference_window_length;
  logic [31:0] reference_interp_gain;
  logic [19:0] reference_start_tooth;
  logic        reference_table_write;
  logic        reference_table_select;
  logic [8:0]  reference_table_address;
  logic [31:0] reference_table_data;
  logic        reference_record_ready;
  logic        reference_idle;

  host_link_r21 reference (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .link_clk              (link_clk),
    .link_rst_n            (link_rst_n),
    .link_strobe           (link_strobe),
    .host_in_data          (host_in_data),
    .host_in_valid         (host_in_valid),
    .host_out_data         (reference_host_out_data),
    .host_out_valid        (reference_host_out_valid),
    .run                   (reference_run),
    .capture_reset_request (reference_capture_reset_request),
    .stopped               (reference_stopped),
    .threshold             (reference_threshold),
    .window_length         (reference_window_length),
    .interp_gain           (reference_interp_gain),
    .start_tooth           (reference_start_tooth),
    .capture_on            (capture_on),
    .capture_reset_busy    (capture_reset_busy),
    .capture_idle          (capture_idle),
    .marker_idle           (marker_idle),
    .resampler_idle        (resampler_idle),
    .fft_idle              (fft_idle),
    .estimator_idle        (estimator_idle),
    .bist_request          (bist_request),
    .bist_active           (bist_active),
    .bist_done             (bist_done),
    .overflow_event        (overflow_event),
    .capture_dropped_event (capture_dropped_event),
    .fft_dropped_event     (fft_dropped_event),
    .fft_cycles            (fft_cycles),
    .turnaround_cycles     (turnaround_cycles),
    .table_write           (reference_table_write),
    .table_select          (reference_table_select),
    .table_address         (reference_table_address),
    .table_data            (reference_table_data),
    .record_valid          (record_valid),
    .record_ready          (reference_record_ready),
    .record_teeth          (record_teeth),
    .record_exponent       (record_exponent),
    .record_position       (record_position),
    .record_phase          (record_phase),
    .record_range          (record_range),
    .record_flags          (record_flags),
    .idle                  (reference_idle)
  );

  // GATE UNDER TEST
  logic configuration_enable;
  logic configuration_idle;

  assign configuration_enable = dut.u_registers.configuration_clock_enable;
  assign configuration_idle = rst_n && !dut.u_registers.write_valid && !dut.u_registers.table_write;

  // SAMPLE POINT
  // Checks run just before each rising edge of the core clock, where every
  // signal has settled and holds what that edge will use. The cycle count
  // steps at the sample.
  event sample;
  int   cycle = 0;

  always @(negedge clk) begin
    #(CORE_PERIOD / 2 - 1);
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
  int bist_runs = 0;
  int accepted_writes = 0;
  int refused_writes = 0;
  int table_writes = 0;
  int tables_cleared = 0;
  bit checking = 1'b0;

  function automatic void report();
    $display("%0d cycles, gate open in %0d, no write and no table write in %0d, %0d BIST runs",
             cycle, open_cycles, idle_cycles, bist_runs);
    $display("configuration writes: %0d accepted, %0d refused, %0d table writes, %0d table flags cleared by BIST",
             accepted_writes, refused_writes, table_writes, tables_cleared);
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
  `define SAME_OUTPUT(name) \
    always @(sample) begin \
      if (checking) begin \
        check(name === reference_``name, output_misses, `"name`"); \
      end \
    end

  `SAME_OUTPUT(host_out_data)
  `SAME_OUTPUT(host_out_valid)
  `SAME_OUTPUT(run)
  `SAME_OUTPUT(capture_reset_request)
  `SAME_OUTPUT(stopped)
  `SAME_OUTPUT(threshold)
  `SAME_OUTPUT(window_length)
  `SAME_OUTPUT(interp_gain)
  `SAME_OUTPUT(start_tooth)
  `SAME_OUTPUT(table_write)
  `SAME_OUTPUT(table_select)
  `SAME_OUTPUT(table_address)
  `SAME_OUTPUT(table_data)
  `SAME_OUTPUT(record_ready)
  `SAME_OUTPUT(idle)

  // REGISTERS OF BOTH COPIES
  `define SAME(path) \
    always @(sample) begin \
      if (checking) begin \
        check(dut.path === reference.path, register_misses, `"path`"); \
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

  // REGISTER FILE
  `SAME(u_registers.flags)
  `SAME(u_registers.run)
  `SAME(u_registers.capture_reset_request)
  `SAME(u_registers.stopped)
  `SAME(u_registers.threshold)
  `SAME(u_registers.window_length)
  `SAME(u_registers.interp_gain)
  `SAME(u_registers.start_tooth)
  `SAME(u_registers.config_count)
  `SAME(u_registers.table_write)
  `SAME(u_registers.table_select)
  `SAME(u_registers.table_address)
  `SAME(u_registers.window_loaded)
  `SAME(u_registers.twiddle_loaded)
  `SAME(u_registers.sweep_count)

  // RECEIVER AND TRANSMITTER
  `SAME(u_receiver.state)
  `SAME(u_receiver.words_left)
  `SAME(u_receiver.byte_index)
  `SAME(u_receiver.word_low)
  `SAME(u_receiver.address)
  `SAME(u_receiver.write_data)
  `SAME(u_receiver.write_valid)
  `SAME(u_receiver.read_valid)
  `SAME(u_receiver.header_error)
  `SAME(u_transmitter.reply_full)
  `SAME(u_transmitter.reply_address_held)
  `SAME(u_transmitter.reply_value_held)
  `SAME(u_transmitter.record_full)
  `SAME(u_transmitter.held_sequence)
  `SAME(u_transmitter.held_config_count)
  `SAME(u_transmitter.held_flags)
  `SAME(u_transmitter.sending)
  `SAME(u_transmitter.index)
  `SAME(u_transmitter.send_data)
  `SAME(u_transmitter.send_valid)

  // BEHIND THE CONFIGURATION GATE
  `HELD(configuration_enable, u_registers.threshold, threshold)
  `HELD(configuration_enable, u_registers.window_length, window_length)
  `HELD(configuration_enable, u_registers.interp_gain, interp_gain)
  `HELD(configuration_enable, u_registers.start_tooth, start_tooth)
  `HELD(configuration_enable, u_registers.config_count, config_count)
  `HELD(configuration_enable, u_registers.table_select, table_select)
  `HELD(configuration_enable, u_registers.table_address, table_address)

  // IDLE STATE
  always @(sample) begin
    if (checking) begin
      accepted_writes += int'(reference.u_registers.config_accept);
      refused_writes += int'(reference.u_registers.config_refuse);
      table_writes += int'(reference.u_registers.table_write);
      tables_cleared += int'(reference.u_registers.bist_done && reference.u_registers.tables_valid);
      if (configuration_idle) begin
        idle_cycles++;
        check(!configuration_enable, idle_misses, "configuration gate open with no write in decode and no table write");
      end
      if (configuration_enable) begin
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
      $fwrite(trace_handle, "%b\n", configuration_enable);
    end
    cycle++;
  end

  // The simulator keeps one value for all force statements on a signal and can
  // pass a changed value on late, so the one force statement is executed again
  // in every cycle. It runs just after the edge, where the checks have taken
  // the enable that the edge used, and before the gate's latch opens.
  always @(posedge clk) begin
    if (fault != "none") begin
      #1;
      if (fault == "early" && cycle + 1 < TRACE_SIZE) begin
        forced_enable = trace[cycle] === 1'b1 && trace[cycle + 1] === 1'b1;
      end
      force dut.u_registers.configuration_clock_enable = forced_enable;
    end
  end

  // PROCESSING STATE MODEL
  // Capture follows the run bit after a delay, and the units leave idle only
  // while capture is on. BIST runs only when started by the sequence below.
  int run_delay = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      capture_on <= 1'b0;
      run_delay = 0;
    end else if (run != capture_on) begin
      run_delay++;
      if (run_delay > 12) begin
        capture_on <= run;
        run_delay = 0;
      end
    end
    capture_idle <= !capture_on || $urandom_range(3) == 0;
    marker_idle <= !capture_on || $urandom_range(2) == 0;
    resampler_idle <= !capture_on || $urandom_range(2) == 0;
    fft_idle <= !capture_on || $urandom_range(1) == 0;
    estimator_idle <= !capture_on || $urandom_range(4) != 0;
    overflow_event <= capture_on && $urandom_range(499) == 0;
    capture_dropped_event <= capture_on && $urandom_range(799) == 0;
    fft_dropped_event <= capture_on && $urandom_range(799) == 0;
    capture_reset_busy <= capture_reset_request || (capture_reset_busy && $urandom_range(7) != 0);
  end

  // Records are handed over for one cycle while capture is on
  always @(posedge clk) begin
    record_valid <= capture_on && $urandom_range(299) == 0;
    if (capture_on) begin
      record_teeth <= 11'($urandom);
      record_exponent <= 5'($urandom);
      record_position <= 21'($urandom);
      record_phase <= 16'($urandom);
      record_range <= $urandom;
      record_flags <= 4'($urandom);
    end
  end

  // BIST as mbist drives it: a request, the run with the ports active, then a done pulse.
  // Levels change just after an edge, as from a register.
  task automatic run_bist(input int length);
    @(posedge clk);
    #1;
    bist_request = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    bist_request = 1'b0;
    bist_active = 1'b1;
    repeat (length) @(posedge clk);
    #1;
    bist_active = 1'b0;
    bist_done = 1'b1;
    @(posedge clk);
    #1;
    bist_done = 1'b0;
  endtask

  // HOST MODEL
  task automatic send_byte(input logic [7:0] value);
    @(posedge host_clk);
    #5000;
    host_in_data  = value;
    host_in_valid = 1'b1;
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) begin
      @(posedge host_clk);
      #5000;
      host_in_valid = 1'b0;
      host_in_data  = 8'h00;
    end
  endtask

  task automatic send_write(input logic [5:0] address, input logic [31:0] words[$], input int spacing);
    send_byte({2'b01, address});
    gap(spacing);
    send_byte(8'(words.size() - 1));
    foreach (words[i]) begin
      for (int b = 0; b < 4; b++) begin
        gap(spacing);
        send_byte(words[i][8 * b +: 8]);
      end
    end
    gap(1);
  endtask

  task automatic write_one(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] words[$];
    words.push_back(value);
    send_write(address, words, 0);
  endtask

  task automatic send_read(input logic [5:0] address);
    send_byte({2'b10, address});
    gap(6);
  endtask

  // Word 510 and 511 of one table, so its loaded flag sets
  task automatic load_table_end(input bit select);
    logic [31:0] words[$];
    write_one(TABLE_ADDRESS, {19'd0, select, 3'd0, 9'd510});
    words.push_back($urandom);
    words.push_back($urandom);
    send_write(TABLE_DATA, words, 0);
  endtask

  task automatic idle_stretch(input int cycles);
    gap(1);
    repeat (cycles) @(posedge clk);
  endtask

  // One packet of a random kind, configuration writes the most frequent
  task automatic random_packet();
    int          kind;
    int          count;
    logic [5:0]  address;
    logic [31:0] words[$];
    kind = $urandom_range(99);
    count = $urandom_range(3, 1);
    words = {};
    if (kind < 45) begin
      address = 6'($urandom_range(TABLE_DATA, THRESHOLD));
      if (address == TABLE_DATA) begin
        count = $urandom_range(6, 1);
      end
      if (address == TABLE_ADDRESS && $urandom_range(1) == 0) begin
        words.push_back({19'd0, 1'($urandom), 3'd0, 9'($urandom_range(511, 505))});
      end
      while (words.size() < count) begin
        words.push_back($urandom);
      end
      send_write(address, words, $urandom_range(2));
    end else if (kind < 55) begin
      words.push_back({29'($urandom), 1'($urandom_range(3) == 0), 1'($urandom_range(5) == 0),
                       1'($urandom_range(4) == 0)});
      send_write(CONTROL, words, $urandom_range(1));
    end else if (kind < 80) begin
      send_read(6'($urandom_range(15)));
    end else if (kind < 92) begin
      address = 6'($urandom);
      if (address >= THRESHOLD && address <= TABLE_DATA) begin
        address = CONFIG_COUNT;
      end
      if (address == CONTROL) begin
        address = STATUS;
      end
      words.push_back($urandom);
      send_write(address, words, $urandom_range(1));
    end else begin
      send_byte($urandom_range(1) == 0 ? 8'h00 : 8'hC0 | 8'($urandom_range(63)));
      gap(1);
    end
    gap($urandom_range(3));
  endtask

  // SEQUENCE
  logic [8:0] session_in[111];
  int         resets_in_write = 0;

  initial begin
    $readmemh("tests/cases/host_link/session_in.mem", session_in);

    repeat (16) @(posedge clk);
    #1000;
    rst_n = 1'b1;
    checking = 1'b1;
    idle_stretch(120);

    // Session of the unit bench, with reads answered before the next byte
    for (int i = 0; i < 111; i++) begin
      send_byte(session_in[i][7:0]);
      gap(session_in[i][8] ? 8 : $urandom_range(3));
    end
    idle_stretch(200);

    // Both tables loaded, then cleared by BIST, with a write refused during it
    load_table_end(1'b0);
    load_table_end(1'b1);
    send_read(STATUS);
    idle_stretch(60);
    fork
      run_bist(160);
      begin
        repeat (20) @(posedge clk);
        write_one(THRESHOLD, 32'h0000_1234);
        load_table_end(1'b0);
      end
    join
    bist_runs++;
    send_read(STATUS);
    idle_stretch(100);

    // Random traffic, stopped and running, with BIST runs and idle stretches
    for (int i = 0; i < RANDOM_PACKETS; i++) begin
      random_packet();
      if (i % 100 == 50) begin
        write_one(CONTROL, 32'd1);
        repeat (3) random_packet();
        write_one(CONTROL, 32'd0);
        idle_stretch(150);
      end
      if (i % 150 == 75) begin
        write_one(CONTROL, 32'd0);
        idle_stretch(40);
        load_table_end(1'b0);
        load_table_end(1'b1);
        idle_stretch(20);
        fork
          run_bist(80 + $urandom_range(60));
          repeat (4) random_packet();
        join
        bist_runs++;
        idle_stretch(80);
      end
      if (i % 120 == 119) begin
        idle_stretch(300);
      end
    end

    // Reset in the middle of a table write, then one write and read afterwards
    write_one(CONTROL, 32'd0);
    idle_stretch(40);
    fork
      begin
        logic [31:0] words[$];
        write_one(TABLE_ADDRESS, 32'd100);
        for (int i = 0; i < 8; i++) begin
          words.push_back($urandom);
        end
        send_write(TABLE_DATA, words, 0);
      end
      begin
        wait (table_write);
        repeat (9) @(posedge clk);
        #1000;
        checking = 1'b0;
        rst_n = 1'b0;
        repeat (16) @(posedge clk);
        #1000;
        rst_n = 1'b1;
        checking = 1'b1;
        resets_in_write++;
      end
    join
    idle_stretch(60);
    write_one(WINDOW_LENGTH, 32'd1500);
    send_read(WINDOW_LENGTH);
    idle_stretch(200);

    check(bist_runs == 1 + RANDOM_PACKETS / 150, output_misses, "BIST runs made");
    check(resets_in_write == 1, output_misses, "reset landed in a table write");
    check(accepted_writes > 300 && refused_writes > 20 && tables_cleared == bist_runs, output_misses,
          "writes accepted and refused, tables cleared by BIST");
    check(idle_cycles > 1000 && open_cycles > 200, output_misses, "gate seen both idle and open");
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
