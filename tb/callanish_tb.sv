// Self-checking chip testbench driving and observing callanish_chip at its pins alone.
`timescale 1ns/1ps

module callanish_tb;

  import callanish_tb_pkg::*;

  localparam int SLOTS = 9;
  localparam int WINDOWS = 4;
  localparam int LAST_BIN_SLOT = 8;
  localparam real ADC_PERIOD_NS = 20.0;
  localparam int SWEEP_CYCLES = 23500;
  localparam int FFT_CYCLES_LIMIT = 11400;
  localparam int TURNAROUND_LIMIT = 10;
  localparam int FFT_CYCLES_EXPECTED = 11352;
  localparam int TURNAROUND_EXPECTED = 10;

  // REGISTERS
  localparam logic [5:0] CHIP_ID       = 6'h00;
  localparam logic [5:0] CONTROL       = 6'h01;
  localparam logic [5:0] STATUS        = 6'h02;
  localparam logic [5:0] THRESHOLD     = 6'h03;
  localparam logic [5:0] WINDOW_LENGTH = 6'h04;
  localparam logic [5:0] INTERP_GAIN   = 6'h05;
  localparam logic [5:0] START_TOOTH   = 6'h06;
  localparam logic [5:0] TABLE_ADDRESS = 6'h07;
  localparam logic [5:0] TABLE_DATA    = 6'h08;
  localparam logic [5:0] CONFIG_COUNT  = 6'h09;
  localparam logic [5:0] SWEEP_COUNT   = 6'h0A;
  localparam logic [5:0] FFT_STATS     = 6'h0B;

  localparam int RUNNING = 0;
  localparam int STOPPED = 1;
  localparam int CAPTURE_ON = 2;
  localparam int TABLES_VALID = 3;
  localparam int BIST_ACTIVE = 4;
  localparam int CAPTURE_RESET_BUSY = 5;
  localparam int OVERFLOW = 8;
  localparam int SWEEP_DROPPED = 9;
  localparam int WRITE_REFUSED = 10;
  localparam int TEETH_CLIPPED = 11;
  localparam int READ_OVERRUN = 12;
  localparam int BAD_HEADER = 14;
  localparam int RUN_REFUSED = 15;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [3:0] IR_TEST_MODE    = 4'b0100;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b0101;
  localparam logic [3:0] IR_BIST_STATUS  = 4'b0110;
  localparam logic [31:0] IDCODE = 32'h1CA1A001;
  localparam logic [31:0] CHIP_ID_VALUE = 32'h43414C31;

  // PINS
  logic        clk_core;
  logic        adc_clk;
  logic        rst_n;
  logic        sweep_sync;
  logic        scan_en;
  logic [13:0] adc_data;
  logic [7:0]  host_in_data;
  logic        host_in_valid;
  logic [7:0]  host_out_data;
  logic        host_out_valid;
  logic        host_clk;
  logic        jtag_tck;
  logic        jtag_tms;
  logic        jtag_tdi;
  logic        jtag_tdo;
  logic        jtag_trst_n;

  callanish_chip dut (
    .clk_core       (clk_core),
    .adc_clk        (adc_clk),
    .adc_data       (adc_data),
    .rst_n          (rst_n),
    .sweep_sync     (sweep_sync),
    .scan_en        (scan_en),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_clk       (host_clk),
    .jtag_tck       (jtag_tck),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .jtag_trst_n    (jtag_trst_n)
  );

  // CLOCKS
  real    period_ns = 8.51;
  bit     core_clock_on = 1;
  bit     adc_clock_on = 1;
  longint core_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    adc_clk = 1'b0;
  end

  always begin
    #(period_ns / 2.0 * 1ns);
    if (core_clock_on)
      clk_core = ~clk_core;
  end

  always @(posedge clk_core)
    core_cycle++;

  initial begin
    #3.3ns;
    forever begin
      #(ADC_PERIOD_NS / 2.0 * 1ns);
      if (adc_clock_on)
        adc_clk = ~adc_clk;
    end
  end

  // MODELS
  adc_source #(.SLOTS(SLOTS)) adc (
    .adc_clk    (adc_clk),
    .core_cycle (core_cycle),
    .adc_data   (adc_data),
    .sweep_sync (sweep_sync)
  );

  host_model host (
    .host_clk       (host_clk),
    .rst_n          (rst_n),
    .core_cycle     (core_cycle),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid)
  );

  jtag_driver jtag (
    .core_cycle  (core_cycle),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo)
  );

  // CASES
  logic [31:0]  twiddle_words [512];
  logic [31:0]  window_words [WINDOWS * 512];
  logic [31:0]  slot_config [SLOTS * 8];
  logic [127:0] case_records [SLOTS];

  initial begin
    $readmemh("tests/cases/chip/twiddle.hex", twiddle_words);
    $readmemh("tests/cases/chip/windows.hex", window_words);
    $readmemh("tests/cases/chip/slots.hex", slot_config);
    $readmemh("tests/cases/chip/records.hex", case_records);
  end

  function automatic int slot_teeth(input int slot);
    return int'(slot_config[slot * 8]);
  endfunction

  function automatic int slot_window_length(input int slot);
    return int'(slot_config[slot * 8 + 1]);
  endfunction

  function automatic int slot_window(input int slot);
    return int'(slot_config[slot * 8 + 5]);
  endfunction

  // CHECKS
  int     errors = 0;
  int     checks = 0;
  string  test = "workload";

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("CHECK FAIL %s at cycle %0d", what, core_cycle);
    end
  endfunction

  function automatic void finish();
    errors += host.framing_errors + jtag.errors;
    $display("%0d checks, %0d failed (host framing %0d, TAP %0d)", checks, errors, host.framing_errors, jtag.errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Reset ports stay quiet: host_clk and host_out_valid are low whenever rst_n is low
  bit quiet_check = 1;

  always @(negedge clk_core) begin
    if (!rst_n && quiet_check) begin
      if (host_clk !== 1'b0 || host_out_valid !== 1'b0) begin
        errors++;
        $display("CHECK FAIL reset: host_clk %b host_out_valid %b while rst_n is low at cycle %0d",
                 host_clk, host_out_valid, core_cycle);
      end
    end
  end

  // EXPECTED STATE
  int       config_count = 0;
  int       sweep_count = 0;
  bit       tables_valid = 0;
  int       loaded_window = -1;
  int       record_latency_max = 0;
  int       records_checked = 0;

  typedef struct {
    int         entry;
    int         slot;
    logic [7:0] sequence_number;
    logic [7:0] config_low;
    bit         tables_invalid;
    bit         tables_zero;
    logic [3:0] flags_set;
  } expectation_t;

  expectation_t expected_records [$];

  function automatic void expect_record(input int entry, input int slot, input bit tables_zero);
    expectation_t expectation;
    sweep_count++;
    expectation.entry = entry;
    expectation.slot = slot;
    expectation.sequence_number = 8'(sweep_count);
    expectation.config_low = 8'(config_count);
    expectation.tables_invalid = !tables_valid;
    expectation.tables_zero = tables_zero;
    expectation.flags_set = 4'd0;
    expected_records.push_back(expectation);
  endfunction

  // A stretch in which the capture FIFO overflowed: its teeth and spectrum are not known here
  function automatic void expect_overflow_record(input int entry);
    expectation_t expectation;
    sweep_count++;
    expectation.entry = entry;
    expectation.slot = -2;
    expectation.sequence_number = 8'(sweep_count);
    expectation.config_low = 8'(config_count);
    expectation.tables_invalid = !tables_valid;
    expectation.tables_zero = 0;
    expectation.flags_set = 4'b0010;
    expected_records.push_back(expectation);
  endfunction

  // RECORD CHECKER
  initial begin
    forever begin
      @(posedge clk_core);
      while (host.records.size() > 0) begin
        frame_t frame;
        frame = host.records.pop_front();
        check_record(frame);
      end
    end
  end

  function automatic void check_record(input frame_t frame);
    expectation_t expectation;
    logic [127:0] wanted;
    logic [127:0] mask;
    int latency;

    if (expected_records.size() == 0) begin
      check(0, $sformatf("record: unexpected record %032h (sequence %0d)", frame.data, frame.data[15:8]));
      return;
    end
    expectation = expected_records.pop_front();
    records_checked++;

    // A stretch of idle samples between two sweep starts is a sweep with no teeth and no peak
    if (expectation.slot == -2) begin
      // Only the header, sequence, configuration count and flags 1 and 0 are held to a value
      wanted = frame.data;
      wanted[7:0] = 8'hA5;
      wanted[17:16] = 2'b00;
    end else if (expectation.slot < 0) begin
      wanted = {120'd0, 8'hA5} | (128'h08 << 16);
    end else if (expectation.tables_zero) begin
      // March C- ends on up(r0), so after BIST the window table is zero: every point and bin is zero
      wanted = {120'd0, 8'hA5} | (128'h08 << 16) | (128'(slot_teeth(expectation.slot)) << 32);
    end else begin
      wanted = case_records[expectation.slot];
    end
    wanted[15:8] = expectation.sequence_number;
    wanted[16] = expectation.tables_invalid;
    wanted[19:16] = wanted[19:16] | expectation.flags_set;
    wanted[31:24] = expectation.config_low;
    check(frame.data == wanted,
          $sformatf("record: sweep %0d (slot %0d%s) got %032h expected %032h", expectation.entry,
                    expectation.slot, expectation.tables_zero ? ", tables zero after BIST" : "", frame.data, wanted));

    if (expectation.entry + 1 < adc.log_cycle.size()) begin
      latency = int'(frame.last_cycle - adc.log_cycle[expectation.entry + 1]);
      check(latency > 0 && latency <= SWEEP_CYCLES,
            $sformatf("record: latency %0d cycles for sweep %0d", latency, expectation.entry));
      if (latency > record_latency_max)
        record_latency_max = latency;
    end else begin
      check(0, $sformatf("record: sweep %0d reported before its end", expectation.entry));
    end
  endfunction

  task automatic wait_records(input int timeout_cycles);
    int waited = 0;
    while (expected_records.size() > 0 && waited < timeout_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    check(expected_records.size() == 0,
          $sformatf("record: %0d expected records missing after %0d cycles", expected_records.size(), timeout_cycles));
    expected_records.delete();
  endtask

  // HOST ACCESS
  task automatic read_register(input logic [5:0] address, output logic [31:0] value);
    int waited = 0;
    host.queue_read(address);
    while (host.replies.size() == 0 && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    if (host.replies.size() == 0) begin
      check(0, $sformatf("host: no reply to a read of 0x%02h", address));
      value = 'x;
    end else begin
      frame_t frame;
      frame = host.replies.pop_front();
      check(frame.data[7:0] == {2'b01, address},
            $sformatf("host: reply header 0x%02h to a read of 0x%02h", frame.data[7:0], address));
      value = host.reply_value(frame);
    end
  endtask

  bit run_bit = 0;

  task automatic write_register(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] words [$];
    if (address == CONTROL)
      run_bit = value[0];
    words.push_back(value);
    host.queue_write(address, words);
    host.wait_sent();
  endtask

  // A configuration write that the chip must accept or refuse
  task automatic configure_words(input logic [5:0] address, input logic [31:0] words [$], input bit accepted);
    host.queue_write(address, words);
    host.wait_sent();
    if (accepted)
      config_count += words.size();
  endtask

  task automatic configure(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] words [$];
    words.push_back(value);
    configure_words(address, words, 1);
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] wanted, input logic [31:0] mask,
                                 input string what);
    logic [31:0] value;
    read_register(address, value);
    check((value & mask) === (wanted & mask),
          $sformatf("%s: register 0x%02h reads %08h, expected %08h under mask %08h", what, address, value, wanted, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS, status);
  endtask

  // Poll STATUS until a bit reaches a level
  task automatic wait_status(input int position, input logic level, input int timeout_cycles, input string what);
    logic [31:0] status;
    longint start = core_cycle;
    do begin
      read_status(status);
    end while (status[position] !== level && core_cycle - start < timeout_cycles);
    check(status[position] === level,
          $sformatf("%s: STATUS bit %0d not %b within %0d cycles (STATUS %08h)", what, position, level, timeout_cycles, status));
  endtask

  // TABLES AND SETUP
  task automatic load_table(input bit twiddle, input int window, input int first, input int packet_words);
    logic [31:0] words [$];
    int address;
    int sent = 0;
    configure(TABLE_ADDRESS, {19'd0, twiddle, 3'd0, 9'(first)});
    address = first;
    while (sent < 512) begin
      words.delete();
      for (int i = 0; i < packet_words && sent < 512; i++) begin
        words.push_back(twiddle ? twiddle_words[address] : window_words[window * 512 + address]);
        address = (address + 1) % 512;
        sent++;
      end
      configure_words(TABLE_DATA, words, 1);
    end
  endtask

  task automatic load_tables(input int window);
    load_table(0, window, 0, 256);
    load_table(1, 0, 0, 256);
    tables_valid = 1;
    loaded_window = window;
  endtask

  task automatic setup_slot(input int slot);
    if (loaded_window != slot_window(slot)) begin
      if (loaded_window < 0)
        load_tables(slot_window(slot));
      else begin
        load_table(0, slot_window(slot), 0, 256);
        loaded_window = slot_window(slot);
      end
    end
    configure(THRESHOLD, slot_config[slot * 8 + 4]);
    configure(WINDOW_LENGTH, slot_config[slot * 8 + 1]);
    configure(INTERP_GAIN, slot_config[slot * 8 + 2]);
    configure(START_TOOTH, slot_config[slot * 8 + 3]);
    expect_register(CONFIG_COUNT, 32'(config_count & 16'hFFFF), 32'hFFFF_FFFF, "setup");
  endtask

  task automatic start_run();
    write_register(CONTROL, 32'h1);
    wait_status(CAPTURE_ON, 1'b1, 2000, "start");
    expect_register(STATUS, 32'h5, 32'h7, "start");
  endtask

  task automatic stop_run();
    write_register(CONTROL, 32'h0);
    wait_status(STOPPED, 1'b1, 3 * SWEEP_CYCLES, "stop");
  endtask

  task automatic clear_flags();
    write_register(CONTROL, {29'd0, 2'b10, run_bit});
  endtask

  // Waits until the sweep_sync edge that ends a logged sweep
  task automatic wait_sweep_end(input int entry);
    longint start = core_cycle;
    longint limit = longint'(entry + 3 - adc.log_cycle.size()) * SWEEP_CYCLES;
    while (adc.log_cycle.size() <= entry + 1 && core_cycle - start < limit)
      @(posedge clk_core);
    check(adc.log_cycle.size() > entry + 1, $sformatf("adc: sweep %0d never ended", entry));
  endtask

  task automatic wait_sweep_start(input int entry);
    longint start = core_cycle;
    longint limit = longint'(entry + 2 - adc.log_cycle.size()) * SWEEP_CYCLES;
    while (adc.log_cycle.size() <= entry && core_cycle - start < limit)
      @(posedge clk_core);
    check(adc.log_cycle.size() > entry, $sformatf("adc: sweep %0d never started", entry));
  endtask

  // RESETS
  real reset_ns;

  task automatic pulse_rst_n(input real length_ns);
    rst_n = 1'b0;
    run_bit = 0;
    #(length_ns * 1ns);
    rst_n = 1'b1;
    config_count = 0;
    sweep_count = 0;
    tables_valid = 0;
    loaded_window = -1;
    expected_records.delete();
    host.replies.delete();
  endtask

  task automatic pulse_trst_n(input real length_ns);
    jtag_trst_n = 1'b0;
    bist_level = 0;
    #(length_ns * 1ns);
    jtag_trst_n = 1'b1;
  endtask

  // STATUS with the stopped bit left out while the BIST request level is high, which the interface leaves open
  function automatic logic [31:0] status_mask();
    return bist_level ? ~(32'h1 << STOPPED) : 32'hFFFF_FFFF;
  endfunction

  // After rst_n: a read sent from the first host_clk edge comes back whole, and the chip is stopped and clear
  task automatic check_after_reset(input string what);
    logic [31:0] value;
    check(host.link_ready == 0, $sformatf("%s: host_clk edge seen before the bench queued its packet", what));
    host.queue_read(STATUS);
    host.wait_first_edge();
    read_from_queue(STATUS, value);
    check((value & status_mask()) === (32'h2 & status_mask()),
          $sformatf("%s: first read after reset gives STATUS %08h, expected 00000002", what, value));
    expect_register(CONFIG_COUNT, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(SWEEP_COUNT, 32'h0, 32'hFFFF_FFFF, what);
  endtask

  // Collects the reply to a read already queued
  task automatic read_from_queue(input logic [5:0] address, output logic [31:0] value);
    int waited = 0;
    while (host.replies.size() == 0 && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    if (host.replies.size() == 0) begin
      check(0, $sformatf("host: no reply to the read of 0x%02h sent from the first edge", address));
      value = 'x;
    end else begin
      frame_t frame;
      frame = host.replies.pop_front();
      check(frame.data[7:0] == {2'b01, address}, $sformatf("host: reply header 0x%02h", frame.data[7:0]));
      value = host.reply_value(frame);
    end
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    scan_en = 1'b0;
    #(reset_ns * 1ns);
    #100ns;
    jtag_trst_n = 1'b1;
    jtag.mark_reset();
    rst_n = 1'b1;
    check_after_reset("power-on");
  endtask

  // TAP ACCESS
  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    jtag.write_ir(code, captured);
    check(captured == 4'b0001, $sformatf("tap: instruction register captured %04b", captured));
  endtask

  task automatic tap_data(input logic [31:0] data, input int length, output logic [31:0] captured);
    jtag.write_dr(data, length, captured);
  endtask

  bit bist_level = 0;

  task automatic bist_request(input logic level);
    logic [31:0] unused;
    bist_level = level;
    tap_instruction(IR_BIST_CONTROL);
    tap_data({31'd0, level}, 1, unused);
  endtask

  task automatic bist_status(output logic [15:0] status);
    logic [31:0] captured;
    tap_instruction(IR_BIST_STATUS);
    tap_data(32'd0, 16, captured);
    status = captured[15:0];
  endtask

  // host_clk edges counted over 80 core cycles: 20 at core/4, 80 in test mode
  task automatic count_host_clk(output int edges);
    int count = 0;
    fork
      begin
        repeat (80) @(posedge clk_core);
      end
      begin
        forever begin
          @(posedge host_clk);
          count++;
        end
      end
    join_any
    disable fork;
    edges = count;
  endtask

  // Test mode is changed only with the functional clocks stopped
  task automatic test_mode_write(input logic [3:0] code, input bit write_bit, input logic bit_value);
    logic [31:0] unused;
    logic [3:0] captured;
    wait_cycles(4);
    core_clock_on = 0;
    adc_clock_on = 0;
    jtag.write_ir(code, captured);
    check(captured == 4'b0001, $sformatf("tap: instruction register captured %04b", captured));
    if (write_bit)
      tap_data({31'd0, bit_value}, 1, unused);
    core_clock_on = 1;
    adc_clock_on = 1;
  endtask

  task automatic expect_test_mode(input bit on, input string what);
    int edges;
    count_host_clk(edges);
    if (on)
      check(edges >= 78, $sformatf("%s: test mode expected, host_clk gave %0d edges in 80 core cycles", what, edges));
    else
      check(edges >= 19 && edges <= 21, $sformatf("%s: function expected, host_clk gave %0d edges in 80 core cycles", what, edges));
  endtask

  // ========================================================================
  // RUN 1: WORKLOAD
  task automatic test_workload();
    int entry [$];
    logic [31:0] stats;
    logic [31:0] value;
    int slots [$] = '{0, 1, 2, 3, 1};

    power_on();
    setup_slot(0);
    start_run();
    foreach (slots[i]) begin
      entry.push_back(adc.play(slots[i]));
      expect_record(entry[i], slots[i], 0);
    end
    wait_sweep_end(entry[entry.size() - 1]);
    wait_records(SWEEP_CYCLES);

    read_register(FFT_STATS, stats);
    $display("FIGURE fft_cycles %0d", stats[13:0]);
    $display("FIGURE pass_turnaround_cycles %0d", stats[19:16]);
    $display("FIGURE record_latency_cycles %0d", record_latency_max);
    check(stats[13:0] >= 11 * 1024 && stats[13:0] <= FFT_CYCLES_LIMIT,
          $sformatf("workload: FFT took %0d cycles, limit %0d", stats[13:0], FFT_CYCLES_LIMIT));
    check(stats[19:16] >= 1 && stats[19:16] <= TURNAROUND_LIMIT,
          $sformatf("workload: pass turnaround %0d cycles, limit %0d", stats[19:16], TURNAROUND_LIMIT));
    // Both counts are counts of real events, and the FFT's pipeline fixes them exactly
    check(stats[13:0] == FFT_CYCLES_EXPECTED && stats[19:16] == TURNAROUND_EXPECTED,
          $sformatf("workload: FFT_STATS gives %0d cycles and turnaround %0d, expected %0d and %0d",
                    stats[13:0], stats[19:16], FFT_CYCLES_EXPECTED, TURNAROUND_EXPECTED));
    check(records_checked == slots.size() && record_latency_max > 0 && record_latency_max <= SWEEP_CYCLES,
          $sformatf("workload: %0d records, latency %0d", records_checked, record_latency_max));

    expect_register(SWEEP_COUNT, 32'(slots.size()), 32'hFFFF_FFFF, "workload");
    read_status(value);
    check(value[15:8] == 8'h00, $sformatf("workload: flags %02h after clean sweeps", value[15:8]));
    stop_run();
    wait_cycles(2000);
  endtask

  // ========================================================================
  // RUN 2: TABLES, CONFIGURATION AND READBACK
  task automatic test_config();
    logic [31:0] value;
    logic [31:0] words [$];
    int entry;

    power_on();
    expect_register(CHIP_ID, CHIP_ID_VALUE, 32'hFFFF_FFFF, "config");
    expect_register(CONTROL, 32'h0, 32'hFFFF_FFFF, "config");

    // Unused bits read as zero
    configure(THRESHOLD, 32'hFFFF_FFFF);
    expect_register(THRESHOLD, 32'h0000_3FFF, 32'hFFFF_FFFF, "config THRESHOLD");
    configure(WINDOW_LENGTH, 32'hFFFF_F7D0);
    expect_register(WINDOW_LENGTH, 32'h0000_07D0, 32'hFFFF_FFFF, "config WINDOW_LENGTH");
    configure(INTERP_GAIN, 32'hA5C3_5A3C);
    expect_register(INTERP_GAIN, 32'hA5C3_5A3C, 32'hFFFF_FFFF, "config INTERP_GAIN");
    configure(START_TOOTH, 32'hFFFF_FFFF);
    expect_register(START_TOOTH, 32'h000F_FFFF, 32'hFFFF_FFFF, "config START_TOOTH");
    configure(TABLE_ADDRESS, 32'hFFFF_FFFF);
    expect_register(TABLE_ADDRESS, 32'h0000_11FF, 32'hFFFF_FFFF, "config TABLE_ADDRESS");
    expect_register(CONFIG_COUNT, 32'(config_count), 32'hFFFF_FFFF, "config count");

    // Read-only registers ignore writes
    write_register(CHIP_ID, 32'h0);
    write_register(SWEEP_COUNT, 32'h1234);
    expect_register(CHIP_ID, CHIP_ID_VALUE, 32'hFFFF_FFFF, "config read-only CHIP_ID");
    expect_register(SWEEP_COUNT, 32'h0, 32'hFFFF_FFFF, "config read-only SWEEP_COUNT");

    // Invalid headers and the flag clear
    clear_flags();
    begin
      byte bad [$] = '{8'h00, 8'hC7, 8'h3F};
      host.send_bytes(bad);
      host.wait_sent();
    end
    expect_register(STATUS, 32'h0000_4002, 32'hFFFF_FFFF, "config bad header");
    clear_flags();
    expect_register(STATUS, 32'h0000_0002, 32'hFFFF_FFFF, "config flag clear");
    expect_register(CONTROL, 32'h0, 32'hFFFF_FFFF, "config CONTROL after flag clear");

    // Two reads back to back: the second is answered or dropped with read_overrun
    host.queue_read(CHIP_ID);
    host.queue_read(CONFIG_COUNT);
    wait_cycles(400);
    check(host.replies.size() >= 1, "config: no reply to the first of two reads");
    if (host.replies.size() >= 1) begin
      frame_t frame;
      frame = host.replies.pop_front();
      check(frame.data[39:0] == {CHIP_ID_VALUE, 8'h40}, $sformatf("config: first of two reads gives %010h", frame.data[39:0]));
    end
    if (host.replies.size() == 1) begin
      frame_t frame;
      frame = host.replies.pop_front();
      check(frame.data[39:0] == {32'(config_count), 8'h49}, $sformatf("config: second of two reads gives %010h", frame.data[39:0]));
      expect_register(STATUS, 32'h0000_0002, 32'hFFFF_FFFF, "config two reads answered");
    end else begin
      check(host.replies.size() == 0, "config: more replies than reads");
      expect_register(STATUS, 32'h0000_1002, 32'hFFFF_FFFF, "config read overrun");
    end
    clear_flags();

    // Window from word 300 with the wrap from 511 to 0, twiddles with gaps in uneven packets
    host.gap_percent = 30;
    load_table(0, slot_window(4), 300, 212);
    expect_register(TABLE_ADDRESS, 32'd300, 32'hFFFF_FFFF, "config window wrap");
    configure(TABLE_ADDRESS, 32'h0000_1000);
    words.delete();
    for (int i = 0; i < 511; i++) begin
      words.push_back(twiddle_words[i]);
      if (words.size() == 100 || words.size() == 256 || i == 510) begin
        configure_words(TABLE_DATA, words, 1);
        words.delete();
      end
    end
    expect_register(TABLE_ADDRESS, 32'h0000_11FF, 32'hFFFF_FFFF, "config twiddle address");
    expect_register(STATUS, 32'h0, 32'h1 << TABLES_VALID, "config tables invalid before word 511");
    words.delete();
    words.push_back(twiddle_words[511]);
    configure_words(TABLE_DATA, words, 1);
    host.gap_percent = 0;
    expect_register(TABLE_ADDRESS, 32'h0000_1000, 32'hFFFF_FFFF, "config twiddle wrap");
    expect_register(STATUS, 32'h1 << TABLES_VALID, 32'hFFFF_FFFF & ~32'h3, "config tables valid");
    tables_valid = 1;
    loaded_window = slot_window(4);

    // The loaded tables give the expected record
    setup_slot(4);
    expect_register(THRESHOLD, slot_config[4 * 8 + 4], 32'hFFFF_FFFF, "config THRESHOLD");
    expect_register(WINDOW_LENGTH, slot_config[4 * 8 + 1], 32'hFFFF_FFFF, "config WINDOW_LENGTH");
    expect_register(INTERP_GAIN, slot_config[4 * 8 + 2], 32'hFFFF_FFFF, "config INTERP_GAIN");
    expect_register(START_TOOTH, slot_config[4 * 8 + 3], 32'hFFFF_FFFF, "config START_TOOTH");
    start_run();
    expect_register(CONTROL, 32'h1, 32'hFFFF_FFFF, "config CONTROL run");
    entry = adc.play(4);
    expect_record(entry, 4, 0);
    wait_sweep_end(entry);
    wait_records(SWEEP_CYCLES);
    expect_register(SWEEP_COUNT, 32'h1, 32'hFFFF_FFFF, "config sweep count");
    stop_run();
    expect_register(STATUS, 32'h0000_000A, 32'hFFFF_FFFF, "config stopped");
  endtask

  // ========================================================================
  // RUN 3: 800, 1,000 AND 1,024 TEETH
  task automatic test_teeth();
    int plan [$] = '{5, 6, 4, 0};
    int entry;
    logic [31:0] value;
    int i = 0;

    power_on();
    while (i < plan.size()) begin
      setup_slot(plan[i]);
      start_run();
      entry = adc.play(plan[i]);
      expect_record(entry, plan[i], 0);
      if (i + 1 < plan.size() && slot_window(plan[i + 1]) == slot_window(plan[i])) begin
        entry = adc.play(plan[i + 1]);
        expect_record(entry, plan[i + 1], 0);
        i++;
      end
      i++;
      wait_sweep_end(entry);
      wait_records(SWEEP_CYCLES);
      stop_run();
    end

    // A 1,026th marker after the last tooth, and the sweep stretched past index 65,535 with marker runs
    // that give no tooth (300 samples long, and at and past that index): points for the first 1,024 teeth
    // only, and teeth_clipped
    start_run();
    adc.hold_edge = 1;
    entry = adc.play_marked(0, 9975);
    expect_record(entry, 0, 0);
    expected_records[expected_records.size() - 1].flags_set = 4'b0100;
    wait_sweep_start(entry);
    adc.idle_markers(10200, 300, 1);
    adc.idle_markers(65530, 20, 1);
    adc.idle_markers(65700, 10, 1);
    while (adc.slot >= 0 || adc.index < 66000)
      @(posedge clk_core);
    adc.hold_edge = 0;
    adc.idle_markers_off();
    entry = adc.play(0);
    expect_record(entry, 0, 0);
    wait_sweep_end(entry);
    wait_records(SWEEP_CYCLES);
    read_status(value);
    check(value[15:8] == 8'h08, $sformatf("teeth: 1,025 teeth give flags %02h, expected teeth_clipped alone", value[15:8]));
    clear_flags();
    stop_run();
    expect_register(STATUS, 32'h0000_000A, 32'hFFFF_FFFF, "teeth stopped and clear");
    expect_register(SWEEP_COUNT, 32'(sweep_count), 32'hFFFF_FFFF, "teeth sweep count");
  endtask

  // ========================================================================
  // RUN 4: RESETS
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] captured;
    logic [15:0] bist;
    int entry;

    power_on();

    // rst_n alone, mid-sweep and mid-frame, with the TAP left in BYPASS
    setup_slot(1);
    tap_instruction(IR_BYPASS);
    start_run();
    entry = adc.play(1);
    wait_cycles(5000 + $urandom % 1000);
    host.queue_read(CHIP_ID);
    @(posedge host_out_valid);
    wait_cycles($urandom % 8);
    pulse_rst_n(reset_ns);
    check_after_reset("rst_n mid-traffic");
    tap_data(32'hA5, 8, captured);
    check(captured[7:0] == 8'h4A, $sformatf("rst_n mid-traffic: TAP left BYPASS, DR gave %02h", captured[7:0]));
    wait_sweep_end(entry);
    wait_cycles(SWEEP_CYCLES / 2);

    // rst_n in each core cycle of a link transfer
    for (int k = 0; k < 4; k++) begin
      host.queue_read(CHIP_ID);
      @(posedge host_out_valid);
      @(posedge host_clk);
      wait_cycles(k);
      #1ns;
      pulse_rst_n(reset_ns);
      check_after_reset($sformatf("rst_n at link phase %0d", k));
    end

    // rst_n in each core cycle of the BIST request handshake (R2)
    for (int k = 0; k < 8; k++) begin
      bist_request(0);
      bist_request(1);
      while (core_cycle < jtag.update_cycle + k)
        @(posedge clk_core);
      #1ns;
      pulse_rst_n(reset_ns);
      check_after_reset($sformatf("rst_n %0d cycles after the BIST request", k));
      wait_cycles(200);
      expect_register(STATUS, 32'h2, status_mask(), $sformatf("no BIST after rst_n at offset %0d", k));
      bist_status(bist);
      check(bist[15] == 1'b0, $sformatf("rst_n at offset %0d: BIST running after reset (status %04h)", k, bist));
    end
    bist_request(0);

    // Tables load and a record follows: no BIST cleared them behind the bench
    setup_slot(1);
    start_run();

    // jtag_trst_n alone in each core cycle of the request handshake, records unbroken
    entry = adc.play(1);
    expect_record(entry, 1, 0);
    wait_sweep_start(entry);
    for (int k = 0; k < 8; k++) begin
      bist_request(1);
      while (core_cycle < jtag.update_cycle + k)
        @(posedge clk_core);
      #1ns;
      jtag_trst_n = 1'b0;
      bist_level = 0;
      #100ns;
      @(negedge jtag_tck);
      #10ns;
      jtag_trst_n = 1'b1;
      tap_data(32'h0, 32, captured);
      check(captured == IDCODE, $sformatf("trst at offset %0d: first access gives %08h", k, captured));
      read_status(value);
      check(value[BIST_ACTIVE] == 1'b0 && value[RUNNING] == 1'b1,
            $sformatf("trst at offset %0d: STATUS %08h", k, value));
    end
    entry = adc.play(2);
    expect_record(entry, 2, 0);
    wait_sweep_end(entry);
    wait_records(SWEEP_CYCLES);
    expect_register(STATUS, 32'h0000_000D, 32'hFFFF_FFFF, "trst alone");

    // Capture reset at several points of a sweep, then a sweep started right after the last one (R1)
    expect_record(adc.edges() - 1, -1, 0);
    entry = adc.play(3);
    wait_sweep_start(entry);
    for (int k = 0; k < 8; k++) begin
      wait_cycles(1200 + 17 * k);
      write_register(CONTROL, 32'h3);
      wait_status(CAPTURE_RESET_BUSY, 1'b0, 2000, $sformatf("capture reset %0d", k));
      read_status(value);
      check(value[SWEEP_DROPPED] == 1'b1 && value[OVERFLOW] == 1'b0 && value[RUNNING] == 1'b1,
            $sformatf("capture reset %0d: STATUS %08h", k, value));
    end
    entry = adc.play(0);
    adc.cut = 1;
    expect_record(entry, 0, 0);
    wait_sweep_end(entry);
    wait_records(SWEEP_CYCLES);
    read_status(value);
    check(value[OVERFLOW] == 1'b0, $sformatf("capture reset: overflow after the following sweep (STATUS %08h)", value));

    // All three together in mid-traffic
    write_register(CONTROL, 32'h3);
    fork
      pulse_rst_n(reset_ns);
      pulse_trst_n(reset_ns);
    join
    check_after_reset("all resets");
    jtag.idle(1);
    tap_data(32'h0, 32, captured);
    check(captured == IDCODE, $sformatf("all resets: TAP gives %08h", captured));
    wait_cycles(SWEEP_CYCLES);
  endtask

  // ========================================================================
  // RUN 5: WRITES REFUSED WHILE RUNNING AND DURING BIST
  task automatic refuse_write(input logic [5:0] address, input logic [31:0] data, input string what);
    logic [31:0] words [$];
    logic [31:0] value;
    words.push_back(data);
    configure_words(address, words, 0);
    read_status(value);
    check(value[WRITE_REFUSED] == 1'b1, $sformatf("%s: write to 0x%02h not flagged (STATUS %08h)", what, address, value));
    clear_flags();
  endtask

  task automatic test_refused();
    logic [31:0] value;
    logic [15:0] bist;
    int first;
    int second;
    longint start;

    power_on();
    setup_slot(2);
    start_run();
    first = adc.play(2);
    second = adc.play(3);
    expect_record(first, 2, 0);

    // Mid-sweep: registers and both tables
    wait_sweep_start(first);
    wait_cycles(8000);
    refuse_write(THRESHOLD, 32'h0000_0001, "running");
    refuse_write(WINDOW_LENGTH, 32'h0000_0100, "running");
    refuse_write(INTERP_GAIN, 32'h0, "running");
    refuse_write(START_TOOTH, 32'h1, "running");
    refuse_write(TABLE_ADDRESS, 32'h0000_1000, "running");
    refuse_write(TABLE_DATA, 32'h7FFF_7FFF, "running");

    // A table word in each FFT pass of the first sweep
    wait_sweep_end(first);
    start = core_cycle;
    for (int pass = 0; pass < 12; pass++) begin
      while (core_cycle < start + 200 + pass * 1034)
        @(posedge clk_core);
      refuse_write(TABLE_DATA, 32'h1234_5678 + pass, $sformatf("pass %0d", pass + 1));
    end
    expect_register(CONFIG_COUNT, 32'(config_count), 32'hFFFF_FFFF, "running refused count");
    expect_register(THRESHOLD, slot_config[2 * 8 + 4], 32'hFFFF_FFFF, "running THRESHOLD unchanged");
    expect_register(TABLE_ADDRESS, 32'h0000_1000, 32'hFFFF_FFFF, "running TABLE_ADDRESS unchanged");

    // Stop while the second sweep is in the FFT: no record comes for it, and writes are refused until stopped
    wait_sweep_end(second);
    wait_cycles(2000);
    write_register(CONTROL, 32'h0);
    start = core_cycle;
    do begin
      logic [31:0] words [$];
      words.push_back(32'h0000_0400);
      configure_words(WINDOW_LENGTH, words, 0);
      read_status(value);
      if (value[WRITE_REFUSED]) begin
        clear_flags();
        wait_cycles(400);
      end else begin
        config_count++;
        check(value[STOPPED], $sformatf("draining: write accepted, STATUS %08h", value));
        configure(WINDOW_LENGTH, slot_config[2 * 8 + 1]);
      end
    end while (!value[STOPPED] && core_cycle - start < SWEEP_CYCLES);
    check(value[STOPPED] == 1'b1, "draining: never stopped");
    wait_records(SWEEP_CYCLES);
    expect_register(WINDOW_LENGTH, slot_config[2 * 8 + 1], 32'hFFFF_FFFF, "drain WINDOW_LENGTH");
    configure(THRESHOLD, slot_config[2 * 8 + 4]);
    expect_register(STATUS, 32'h0000_000A, 32'hFFFF_FFFF, "stopped write accepted");

    // During BIST: writes and run refused
    bist_request(1);
    wait_status(BIST_ACTIVE, 1'b1, 500, "BIST start");
    refuse_write(THRESHOLD, 32'h0000_0002, "BIST");
    refuse_write(TABLE_DATA, 32'h0, "BIST");
    write_register(CONTROL, 32'h1);
    read_status(value);
    check(value[RUN_REFUSED] == 1'b1 && value[RUNNING] == 1'b0, $sformatf("BIST: run not refused (STATUS %08h)", value));
    expect_register(CONTROL, 32'h0, 32'h1, "BIST run bit");
    run_bit = 0;
    clear_flags();
    wait_status(BIST_ACTIVE, 1'b0, 20000, "BIST end");
    tables_valid = 0;
    expect_register(STATUS, 32'h0000_0002, status_mask(), "after BIST");

    // A request level left high after BIST is no request: run is taken and no second BIST starts
    start_run();
    read_status(value);
    check(value[RUN_REFUSED] == 1'b0 && value[BIST_ACTIVE] == 1'b0, $sformatf("request held: STATUS %08h", value));
    stop_run();
    bist_request(0);
    expect_register(CONFIG_COUNT, 32'(config_count), 32'hFFFF_FFFF, "BIST refused count");
    expect_register(THRESHOLD, slot_config[2 * 8 + 4], 32'hFFFF_FFFF, "BIST THRESHOLD unchanged");
  endtask

  // ========================================================================
  // RUN 6: TAP
  task automatic test_tap();
    logic [31:0] captured;
    logic [3:0] other [$] = '{4'b0000, 4'b0010, 4'b0011, 4'b0111, 4'b1000, 4'b1110};

    // Random power-up with jtag_trst_n low: function, not test mode
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    scan_en = 1'b0;
    #(reset_ns * 1ns);
    rst_n = 1'b1;
    check_after_reset("TAP power-up");
    expect_test_mode(0, "trst low at power-up");

    // IDCODE from the first TCK cycle after jtag_trst_n
    @(negedge jtag_tck);
    #10ns;
    jtag_trst_n = 1'b1;
    jtag.mark_reset();
    jtag.idle(1);
    tap_data(32'h0, 32, captured);
    check(captured == IDCODE, $sformatf("tap: IDCODE %08h", captured));

    // BYPASS and unused codes
    tap_instruction(IR_BYPASS);
    tap_data(32'h0000_00B5, 9, captured);
    check(captured[8:0] == 9'h16A, $sformatf("tap: BYPASS gave %03h", captured[8:0]));
    foreach (other[i]) begin
      tap_instruction(other[i]);
      tap_data(32'h0000_0033, 8, captured);
      check(captured[7:0] == 8'h66, $sformatf("tap: code %04b gave %02h, not BYPASS", other[i], captured[7:0]));
    end
    tap_instruction(IR_IDCODE);
    tap_data(32'hFFFF_FFFF, 32, captured);
    check(captured == IDCODE, $sformatf("tap: IDCODE instruction gives %08h", captured));
    tap_instruction(IR_BIST_STATUS);
    tap_data(32'h0, 16, captured);
    check(captured[15:0] == 16'h0, $sformatf("tap: BIST status %04h before any BIST", captured[15:0]));

    // Scans stopped in Pause-IR and Pause-DR, in mid-register and after the last bit
    jtag.shift_paused(1, {28'd0, IR_BYPASS}, 4, 2, captured);
    check(captured[3:0] == 4'b0001, $sformatf("tap: paused IR scan captured %04b", captured[3:0]));
    jtag.shift_paused(0, 32'h0000_00B5, 9, 4, captured);
    check(captured[8:0] == 9'h16A, $sformatf("tap: paused BYPASS scan gave %03h", captured[8:0]));
    jtag.shift_paused(1, {28'd0, IR_IDCODE}, 4, 4, captured);
    check(captured[3:0] == 4'b0001, $sformatf("tap: IR scan paused at its end captured %04b", captured[3:0]));
    jtag.shift_paused(0, 32'h0, 32, 16, captured);
    check(captured == IDCODE, $sformatf("tap: IDCODE paused after 16 bits gave %08h", captured));
    jtag.shift_paused(0, 32'h0, 32, 32, captured);
    check(captured == IDCODE, $sformatf("tap: IDCODE paused at its end gave %08h", captured));

    // Capture-IR straight to Update-IR loads the captured 0001, which is IDCODE
    tap_instruction(IR_BYPASS);
    jtag.capture_update(1);
    jtag.capture_update(0);
    tap_data(32'h0, 32, captured);
    check(captured == IDCODE, $sformatf("tap: instruction updated from its capture gives %08h, not IDCODE", captured));

    // Test mode needs the instruction and its bit together (R5)
    test_mode_write(IR_TEST_MODE, 1, 1'b0);
    expect_test_mode(0, "instruction alone");
    test_mode_write(IR_TEST_MODE, 1, 1'b1);
    expect_test_mode(1, "instruction and bit");
    test_mode_write(IR_BYPASS, 0, 1'b0);
    expect_test_mode(0, "bit alone under BYPASS");
    test_mode_write(IR_BIST_STATUS, 0, 1'b0);
    expect_test_mode(0, "bit alone under BIST_STATUS");
    test_mode_write(IR_TEST_MODE, 0, 1'b0);
    expect_test_mode(1, "instruction back with the bit held");

    // Test-Logic-Reset by TMS clears the bit
    core_clock_on = 0;
    adc_clock_on = 0;
    jtag.tms_reset();
    core_clock_on = 1;
    adc_clock_on = 1;
    expect_test_mode(0, "after TMS reset");
    test_mode_write(IR_TEST_MODE, 0, 1'b0);
    expect_test_mode(0, "instruction after TMS reset, bit cleared");
    tap_data(32'h0, 1, captured);
    test_mode_write(IR_TEST_MODE, 1, 1'b1);
    expect_test_mode(1, "set again");

    // jtag_trst_n clears it too
    core_clock_on = 0;
    adc_clock_on = 0;
    pulse_trst_n(100.0);
    jtag.mark_reset();
    core_clock_on = 1;
    adc_clock_on = 1;
    expect_test_mode(0, "after jtag_trst_n");
    jtag.idle(1);
    tap_data(32'h0, 32, captured);
    check(captured == IDCODE, $sformatf("tap: IDCODE after jtag_trst_n %08h", captured));

    // Function after the test mode episode
    pulse_rst_n(reset_ns);
    check_after_reset("after test mode");
    expect_register(CHIP_ID, CHIP_ID_VALUE, 32'hFFFF_FFFF, "after test mode");
  endtask

  // ========================================================================
  // RUN 7: BIST
  task automatic test_bist();
    logic [15:0] status;
    logic [31:0] value;
    longint start;
    int entry;

    power_on();
    load_tables(0);
    setup_slot(0);
    expect_register(STATUS, 32'h0000_000A, 32'hFFFF_FFFF, "BIST before");

    for (int round = 0; round < 2; round++) begin
      bist_request(1);
      start = jtag.update_cycle;
      wait_status(BIST_ACTIVE, 1'b1, 500, $sformatf("BIST %0d start", round));
      do begin
        bist_status(status);
      end while (!status[0] && core_cycle - start < 20000);
      $display("BIST round %0d: status %04h after about %0d cycles", round, status, core_cycle - start);
      if (round == 0)
        $display("FIGURE bist_cycles %0d", core_cycle - start);
      check(status[14:0] == 15'h7FFF, $sformatf("BIST %0d: status %04h, expected done and all 13 passing", round, status));

      // Running may read 1 for two TCK edges after done, while ports and clock are released
      bist_status(status);
      check(status == 16'h7FFF, $sformatf("BIST %0d: next status %04h, expected 7fff with running low", round, status));
      tables_valid = 0;
      expect_register(STATUS, 32'h0000_0002, status_mask(), $sformatf("BIST %0d end", round));

      // The level still high starts nothing more
      wait_cycles(1000);
      expect_register(STATUS, 32'h0000_0002, status_mask(), $sformatf("BIST %0d held request", round));
      bist_request(0);
    end

    // A record with the tables invalid says so, and the zeroed window leaves no peak
    start_run();
    entry = adc.play(0);
    expect_record(entry, 0, 1);
    wait_sweep_end(entry);
    wait_records(SWEEP_CYCLES);
    stop_run();

    // Reloaded tables give the exact record again
    load_tables(0);
    expect_register(STATUS, 32'h0000_000A, 32'hFFFF_FFFF, "BIST reload");
    start_run();
    entry = adc.play(0);
    expect_record(entry, 0, 0);
    wait_sweep_end(entry);
    wait_records(SWEEP_CYCLES);
    stop_run();
  endtask

  // ========================================================================
  // RUN 8: STOP AND RESTART IN MID-SWEEP
  task automatic test_restart();
    int first;
    int joined;
    int next;

    power_on();

    // First start after rst_n falls in the middle of a sweep
    setup_slot(1);
    first = adc.play(2);
    wait_sweep_start(first);
    wait_cycles(9000);
    start_run();
    next = adc.play(1);
    expect_record(next, 1, 0);
    wait_sweep_end(next);

    // Stop and start again within one sweep: the two pieces never make a record
    joined = adc.play(3);
    wait_sweep_start(joined);
    wait_records(SWEEP_CYCLES);
    write_register(CONTROL, 32'h0);
    wait_cycles(3000);
    start_run();
    next = adc.play(0);
    expect_record(next, 0, 0);
    wait_sweep_end(next);
    wait_records(SWEEP_CYCLES);
    expect_register(SWEEP_COUNT, 32'd2, 32'hFFFF_FFFF, "restart sweep count");
    stop_run();
    wait_cycles(1000);

    // Marker pulses on every other sample outrun the centroid divider: the capture FIFO overflows, the
    // flag is set, the stretch's record carries the overflow flag, and the stop drops the next sweep
    start_run();
    next = adc.play(0);
    expect_record(next, 0, 0);
    wait_sweep_start(next);
    adc.idle_markers(200, 40000, 2);
    wait_sweep_end(next);
    wait_records(SWEEP_CYCLES);
    wait_status(OVERFLOW, 1'b1, SWEEP_CYCLES, "overflow");
    adc.idle_markers_off();
    wait_cycles(3000);
    expect_overflow_record(next + 1);
    joined = adc.play(0);
    wait_sweep_start(joined);
    wait_records(SWEEP_CYCLES);
    stop_run();
    adc.idle_markers_off();
    clear_flags();
    expect_register(STATUS, 32'h0000_000A, 32'hFFFF_FFFF, "overflow stopped and clear");
    expect_register(SWEEP_COUNT, 32'd4, 32'hFFFF_FFFF, "overflow sweep count");
  endtask

  // ========================================================================
  // RUN 9: FIRST LINK CYCLE AFTER RESET
  task automatic test_link_start();
    real launches [$] = '{1.0, 14.0, 7.5};
    logic [31:0] value;
    logic [31:0] words [$];

    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    scan_en = 1'b0;
    foreach (launches[i]) begin
      host.launch_ns = launches[i];
      #((reset_ns + 50.0 * i) * 1ns);
      jtag_trst_n = 1'b1;
      rst_n = 1'b1;
      words.delete();
      words.push_back(32'h0000_0100 + i);
      host.queue_write(THRESHOLD, words);
      host.queue_read(THRESHOLD);
      host.wait_first_edge();
      read_from_queue(THRESHOLD, value);
      check(value == 32'h0000_0100 + i,
            $sformatf("link start, launch %.1f ns: write from the first edge reads back %08h", launches[i], value));
      expect_register(CONFIG_COUNT, 32'h1, 32'hFFFF_FFFF, "link start count");
      expect_register(STATUS, 32'h2, 32'hFFFF_FFFF, "link start STATUS");
      wait_cycles(50);
      rst_n = 1'b0;
      #1ns;
      check(host_clk == 1'b0, "link start: host_clk high in reset");
    end
    host.launch_ns = 5.0;
    pulse_rst_n(reset_ns);
    check_after_reset("link start final");
  endtask

  // ========================================================================
  // RUN 10: TONE ON THE LAST BIN WRITTEN
  // The flat window leaves bin 1,023 as the only searched bin that is not zero, and pass 11 writes it
  // last. The peak search still holds zero in the first cycles after transform_done, so a no_peak taken
  // before the search has drained shows in the record.
  task automatic test_last_bin();
    logic [127:0] wanted;
    logic [31:0] value;
    int entry;

    // The case record has a peak on bin 1,023 exactly
    wanted = case_records[LAST_BIN_SLOT];
    check(wanted[19] == 1'b0 && wanted[79:56] == 24'(1023 << 10) && wanted[47:32] == 16'd1024,
          $sformatf("last bin: case record %032h has no peak on bin 1,023", wanted));

    power_on();
    setup_slot(LAST_BIN_SLOT);
    start_run();
    entry = adc.play(LAST_BIN_SLOT);
    expect_record(entry, LAST_BIN_SLOT, 0);
    wait_sweep_end(entry);
    wait_records(SWEEP_CYCLES);
    read_status(value);
    check(value[15:8] == 8'h00, $sformatf("last bin: flags %02h after the sweep", value[15:8]));
    stop_run();
    expect_register(SWEEP_COUNT, 32'h1, 32'hFFFF_FFFF, "last bin sweep count");
  endtask

  // ========================================================================
  // RUN 11: BIST REQUESTED AGAIN DURING A SWEEP
  // March C- takes ten accesses a word over 512 words, so no run ends sooner after it starts.
  localparam int MARCH_CYCLES = 10 * 512;
  localparam int AGAIN_STUCK_MEMORY = 6;        // u_bank_b1
  localparam int AGAIN_STUCK_BIT = 17;
  localparam logic [15:0] ALL_PASSED = 16'h7FFF;

  task automatic test_bist_again();
    logic [15:0] status;
    logic [15:0] expected;
    logic [31:0] captured;
    logic [31:0] value;
    longint start;
    longint raise_cycle = -1;
    longint stop_cycle = -1;
    longint done_cycle = -1;
    longint first_capture = -1;
    bit     raised = 0;
    bit     done = 0;
    int     reads = 0;
    int     waiting_reads = 0;
    int     entry;

    // Slot 0's registers without its tables, which BIST clears
    power_on();
    configure(THRESHOLD, slot_config[0 * 8 + 4]);
    configure(WINDOW_LENGTH, slot_config[0 * 8 + 1]);
    configure(INTERP_GAIN, slot_config[0 * 8 + 2]);
    configure(START_TOOTH, slot_config[0 * 8 + 3]);

    // Each 1P memory has the fault model, found by its own name
    for (int memory = 1; memory < MEMORIES; memory++)
      check(fault_models[memory] == 1,
            $sformatf("BIST again: %0d fault models at %s, expected 1", fault_models[memory], memory_name(memory)));
    check(fault_models_unplaced == 0, $sformatf("BIST again: %0d fault models outside the memories", fault_models_unplaced));

    // First run to its end
    bist_request(1);
    start = jtag.update_cycle;
    do begin
      bist_status(status);
    end while (!status[0] && core_cycle - start < 20000);
    check(status[14:0] == ALL_PASSED[14:0], $sformatf("BIST again: first run ends with status %04h", status));
    bist_status(status);
    check(status == ALL_PASSED, $sformatf("BIST again: first run then reads %04h, expected %04h", status, ALL_PASSED));
    tables_valid = 0;

    // A sweep with the request level still high
    start_run();
    entry = adc.play(0);
    wait_sweep_start(entry);
    wait_cycles(2000);
    bist_request(0);

    fork
      // TAP: the raise, then BIST_STATUS from its first capture on
      begin
        bist_level = 1;
        jtag.shift(0, 32'h1, 1, captured, 0);
        check(captured[0] == 1'b0, "BIST again: BIST_CONTROL captured 1 after the level was lowered");
        jtag.shift(1, {28'd0, IR_BIST_STATUS}, 4, captured, 0);
        check(captured[3:0] == 4'b0001, $sformatf("tap: instruction register captured %04b", captured[3:0]));

        // The raise's Update-DR comes at the falling edge after that scan returns, so it is read here
        raise_cycle = jtag.update_cycle;
        raised = 1;
        while (!done && core_cycle - raise_cycle < 4 * SWEEP_CYCLES) begin
          jtag.shift(0, 32'd0, 16, captured, 0);
          status = captured[15:0];
          reads++;
          if (reads == 1)
            first_capture = jtag.capture_cycle - raise_cycle;
          if (!status[0]) begin
            waiting_reads++;
            check(status == 16'h8000,
                  $sformatf("BIST again: read %0d, captured %0d cycles after the request, gives %04h, expected 8000 (running alone)",
                            reads, jtag.capture_cycle - raise_cycle, status));
          end else if (stop_cycle < 0 || jtag.capture_cycle - stop_cycle < MARCH_CYCLES) begin
            check(0, $sformatf("BIST again: read %0d, captured %0d cycles after the request and %s, gives done with %04h before the second run can end",
                               reads, jtag.capture_cycle - raise_cycle,
                               stop_cycle < 0 || jtag.capture_cycle < stop_cycle ? "before the stop" :
                                 $sformatf("%0d after the stop", jtag.capture_cycle - stop_cycle),
                               status));
          end else begin
            done = 1;
            done_cycle = jtag.capture_cycle;
          end
        end
        check(done, $sformatf("BIST again: no done within %0d cycles of the request (last read %04h)", 4 * SWEEP_CYCLES, status));
      end

      // Host: the fault, then the stop that lets the run start
      begin
        wait (raised);
        wait_cycles(200);
        stuck_mask = 32'h1 << AGAIN_STUCK_BIT;
        stuck_memory = AGAIN_STUCK_MEMORY;
        wait_cycles(1500);
        read_status(value);
        check(value[RUNNING] && value[CAPTURE_ON], $sformatf("BIST again: the sweep stopped for the request (STATUS %08h)", value));
        write_register(CONTROL, 32'h0);
        stop_cycle = core_cycle;
      end
    join

    // The second run's result, then running low
    expected = ALL_PASSED & ~(16'h1 << (2 + AGAIN_STUCK_MEMORY)) & ~16'h2;
    $display("BIST again: first capture %0d cycles after the request, %0d reads, %0d waiting, done %0d cycles after the request and %0d after the stop, status %04h",
             first_capture, reads, waiting_reads, done_cycle - raise_cycle, done_cycle - stop_cycle, status);
    check(first_capture * period_ns <= 12.0 * 50.0,
          $sformatf("BIST again: first capture %0d cycles after the request, later than the TAP allows", first_capture));
    check(status[14:0] == expected[14:0],
          $sformatf("BIST again: second run gives %04h, expected %04h with %s failing alone", status, expected,
                    memory_name(AGAIN_STUCK_MEMORY)));
    jtag.shift(0, 32'd0, 16, captured, 0);
    check(captured[15:0] == expected, $sformatf("BIST again: next read %04h, expected %04h", captured[15:0], expected));
    stuck_memory = -1;

    bist_request(0);
    expect_register(STATUS, 32'h0000_0002, 32'h3F, "BIST again end");
  endtask

  // ========================================================================
  // MAIN
  int watchdog_cycles = 1500000;

  // POWER-UP
  // The chip runs 32 core cycles from its random start before rst_n falls, and jtag_trst_n falls at 1 ns.
  // A reset level present from time zero is no edge in simulation: a synchronized reset that starts low
  // would never clear the flops of a clock that stops in reset (the link domain), as it does on silicon.
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    scan_en = 1'b0;
    #1ns;
    jtag_trst_n = 1'b0;
    repeat (32) @(posedge clk_core);
    #1ns;
    rst_n = 1'b0;
    #0;
    reset_ns = 16.0 * period_ns + 0.1;
    if (reset_ns < 4.0 * ADC_PERIOD_NS)
      reset_ns = 4.0 * ADC_PERIOD_NS;
    $display("test %s, clk_core period %.3f ns, reset %.2f ns", test, period_ns, reset_ns);

    case (test)
      "workload":   test_workload();
      "config":     test_config();
      "teeth":      test_teeth();
      "resets":     test_resets();
      "refused":    test_refused();
      "tap":        test_tap();
      "bist":       test_bist();
      "restart":    test_restart();
      "link_start": test_link_start();
      "last_bin":   test_last_bin();
      "bist_again": test_bist_again();
      default:      check(0, $sformatf("unknown test %s", test));
    endcase
    wait_cycles(100);
    check(expected_records.size() == 0, "end: records still expected");
    finish();
  end

  // WATCHDOG
  initial begin
    #1ns;
    #(watchdog_cycles * period_ns * 1ns);
    $display("CHECK FAIL watchdog: test %s still running after %0d core cycles", test, watchdog_cycles);
    errors++;
    finish();
  end

endmodule
