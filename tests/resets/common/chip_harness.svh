// Pin-level harness for chip benches: callanish_chip, its clocks, the link, the cases and the checks.

  import callanish_tb_pkg::*;

  localparam int CASE_SLOTS = 9;
  localparam int CASE_WINDOWS = 4;
  localparam real ADC_PERIOD_NS = 20.0;
  localparam int SWEEP_CYCLES = 23500;
  localparam int REPLY_TIMEOUT_CYCLES = 3000;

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

  // STATUS BITS
  localparam int RUNNING = 0;
  localparam int STOPPED = 1;
  localparam int CAPTURE_ON = 2;
  localparam int TABLES_VALID = 3;
  localparam int BIST_ACTIVE = 4;
  localparam int CAPTURE_RESET_BUSY = 5;

  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_0002;

  // PINS
  // The resets start high before any process runs: a netlist whose flops start from a drawn state would
  // otherwise see them low at time zero and clear that start.
  logic        clk_core = 1'b0;
  logic        adc_clk = $test$plusargs("adc_start_high");
  logic        rst_n = 1'b1;
  logic        sweep_sync;
  logic        scan_en = 1'b0;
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
  logic        jtag_trst_n = 1'b1;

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
  // Each clock keeps its own phase while stopped, so a restart resumes on the same time grid.
  real    period_ns;
  bit     core_clock_on = 1;
  bit     adc_clock_on = 1;     // clear it at time zero for an ADC clock that never ran
  logic   adc_start_level = $test$plusargs("adc_start_high");
  longint core_cycle = 0;
  longint adc_edges = 0;        // rising adc_clk edges since time zero

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("FAIL harness: no +period_ns given");
      $fatal(1, "no +period_ns");
    end
    forever begin
      #(period_ns / 2.0 * 1ns);
      if (core_clock_on)
        clk_core = ~clk_core;
    end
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

  always @(posedge adc_clk)
    adc_edges++;

  // Stops a running clock just after it reaches the given level
  task automatic stop_adc_clock(input logic level);
    if (adc_clock_on) begin
      do
        @(adc_clk);
      while (adc_clk !== level);
      adc_clock_on = 0;
    end
    check(adc_clk === level, $sformatf("clocks: adc_clk stopped at %b, wanted %b", adc_clk, level));
  endtask

  task automatic start_adc_clock();
    adc_clock_on = 1;
  endtask

  task automatic stop_core_clock(input logic level);
    if (core_clock_on) begin
      do
        @(clk_core);
      while (clk_core !== level);
      core_clock_on = 0;
    end
    check(clk_core === level, $sformatf("clocks: clk_core stopped at %b, wanted %b", clk_core, level));
  endtask

  task automatic start_core_clock();
    core_clock_on = 1;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // LINK, ADC AND TAP MODELS
  adc_source #(.SLOTS(CASE_SLOTS)) adc (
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
  logic [31:0]  window_words [CASE_WINDOWS * 512];
  logic [31:0]  slot_config [CASE_SLOTS * 8];
  logic [127:0] case_records [CASE_SLOTS];

  initial begin
    $readmemh("tests/cases/chip/twiddle.hex", twiddle_words);
    $readmemh("tests/cases/chip/windows.hex", window_words);
    $readmemh("tests/cases/chip/slots.hex", slot_config);
    $readmemh("tests/cases/chip/records.hex", case_records);
  end

  function automatic int slot_window(input int slot);
    return int'(slot_config[slot * 8 + 5]);
  endfunction

  // EXPECTED RECORDS
  typedef struct {
    int         entry;
    int         slot;
    logic [7:0] sequence_number;
    logic [7:0] config_low;
    bit         tables_invalid;
  } record_expectation_t;

  record_expectation_t expected_records [$];

  // CHECKS
  int checks_passed = 0;
  int checks_failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      checks_passed++;
    end else begin
      checks_failed++;
      $display("FAIL %s at %.1f ns, core cycle %0d", what, $realtime, core_cycle);
    end
  endfunction

  function automatic string bench_name();
    string path;
    path = $sformatf("%m");
    for (int i = 0; i < path.len(); i++)
      if (path.getc(i) == ".")
        return path.substr(0, i - 1);
    return path;
  endfunction

  function automatic void finish_bench();
    check(host.framing_errors == 0, $sformatf("host: %0d framing errors", host.framing_errors));
    check(jtag.errors == 0, $sformatf("tap: %0d TDO errors", jtag.errors));
    check(host.records.size() == 0, $sformatf("host: %0d records that no sweep asked for", host.records.size()));
    check(expected_records.size() == 0, $sformatf("host: %0d records expected and never checked",
                                                  expected_records.size()));
    $display("%s: %0d passed, %0d failed", bench_name(), checks_passed, checks_failed);
    if (checks_failed != 0 || checks_passed == 0)
      $fatal(1, "bench failed");
    $finish;
  endfunction

  // host_clk and host_out_valid are low whenever rst_n is low
  always @(negedge clk_core) begin
    if (rst_n === 1'b0 && host.powered && (host_clk !== 1'b0 || host_out_valid !== 1'b0)) begin
      checks_failed++;
      $display("FAIL reset: host_clk %b host_out_valid %b while rst_n is low at %.1f ns", host_clk,
               host_out_valid, $realtime);
    end
  end

  // WATCHDOG
  longint watchdog_cycles = 2000000;

  // Counted in time, so that it also ends a run whose core clock stopped
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #1ns;
    #(watchdog_cycles * period_ns * 1ns);
    check(0, $sformatf("watchdog: still running after %0d core cycles", watchdog_cycles));
    finish_bench();
  end

  // RESETS
  // The pin length of the interface note: 16 core cycles and four ADC cycles
  function automatic real reset_length_ns();
    real length;
    length = 16.0 * period_ns + 0.1;
    if (length < 4.0 * ADC_PERIOD_NS)
      length = 4.0 * ADC_PERIOD_NS;
    return length;
  endfunction

  int  config_count = 0;
  int  sweep_count = 0;
  bit  tables_valid = 0;
  int  loaded_window = -1;

  task automatic pulse_rst_n(input real length_ns);
    rst_n = 1'b0;
    #(length_ns * 1ns);
    rst_n = 1'b1;
    forget_state();
  endtask

  // What the bench knows of the chip's state goes with rst_n
  function automatic void forget_state();
    config_count = 0;
    sweep_count = 0;
    tables_valid = 0;
    loaded_window = -1;
    expected_records.delete();
    host.replies.delete();
    host.records.delete();
  endfunction

  task automatic pulse_trst_n(input real length_ns);
    jtag_trst_n = 1'b0;
    #(length_ns * 1ns);
    jtag_trst_n = 1'b1;
    jtag.mark_reset();
  endtask

  // HOST ACCESS
  task automatic collect_reply(input logic [5:0] address, output logic [31:0] value);
    int waited = 0;
    frame_t frame;
    while (host.replies.size() == 0 && waited < REPLY_TIMEOUT_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (host.replies.size() == 0) begin
      check(0, $sformatf("host: no reply to a read of 0x%02h", address));
      value = 'x;
      return;
    end
    frame = host.replies.pop_front();
    check(frame.data[7:0] === {2'b01, address},
          $sformatf("host: reply header 0x%02h to a read of 0x%02h", frame.data[7:0], address));
    value = host.reply_value(frame);
  endtask

  task automatic read_register(input logic [5:0] address, output logic [31:0] value);
    host.queue_read(address);
    collect_reply(address, value);
  endtask

  task automatic read_status(output logic [31:0] value);
    read_register(STATUS, value);
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] words [$];
    words.push_back(value);
    host.queue_write(address, words);
    host.wait_sent();
  endtask

  // Configuration words count in CONFIG_COUNT
  task automatic configure_words(input logic [5:0] address, input logic [31:0] words [$]);
    host.queue_write(address, words);
    host.wait_sent();
    config_count += words.size();
  endtask

  task automatic configure(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] words [$];
    words.push_back(value);
    configure_words(address, words);
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] wanted, input logic [31:0] mask,
                                 input string what);
    logic [31:0] value;
    read_register(address, value);
    check((value & mask) === (wanted & mask),
          $sformatf("%s: register 0x%02h reads %08h, expected %08h under mask %08h", what, address, value, wanted, mask));
  endtask

  task automatic wait_status(input int position, input logic level, input int timeout_cycles, input string what);
    logic [31:0] value;
    longint start = core_cycle;
    do
      read_status(value);
    while (value[position] !== level && core_cycle - start < timeout_cycles);
    check(value[position] === level, $sformatf("%s: STATUS bit %0d not %b within %0d cycles (STATUS %08h)", what,
                                               position, level, timeout_cycles, value));
  endtask

  // A STATUS read queued before the first host_clk edge after rst_n: stopped and clear
  task automatic status_after_reset(input string what);
    logic [31:0] value;
    check(host.link_ready == 0, $sformatf("%s: host_clk edge before the first read was queued", what));
    host.queue_read(STATUS);
    host.wait_first_edge();
    collect_reply(STATUS, value);
    check(value === STATUS_AFTER_RESET,
          $sformatf("%s: first STATUS after reset %08h, expected %08h", what, value, STATUS_AFTER_RESET));
    expect_register(CONFIG_COUNT, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(SWEEP_COUNT, 32'h0, 32'hFFFF_FFFF, what);
  endtask

  // TABLES AND SLOTS
  task automatic load_table(input bit twiddle, input int window);
    logic [31:0] words [$];
    configure(TABLE_ADDRESS, {19'd0, twiddle, 12'd0});
    for (int address = 0; address < 512; address++) begin
      words.push_back(twiddle ? twiddle_words[address] : window_words[window * 512 + address]);
      if (words.size() == 256) begin
        configure_words(TABLE_DATA, words);
        words.delete();
      end
    end
  endtask

  task automatic load_tables(input int window);
    load_table(0, window);
    load_table(1, 0);
    tables_valid = 1;
    loaded_window = window;
    expect_register(STATUS, 32'h1 << TABLES_VALID, 32'h1 << TABLES_VALID, "tables");
  endtask

  task automatic setup_slot(input int slot);
    if (loaded_window < 0) begin
      load_tables(slot_window(slot));
    end else if (loaded_window != slot_window(slot)) begin
      load_table(0, slot_window(slot));
      loaded_window = slot_window(slot);
    end
    configure(THRESHOLD, slot_config[slot * 8 + 4]);
    configure(WINDOW_LENGTH, slot_config[slot * 8 + 1]);
    configure(INTERP_GAIN, slot_config[slot * 8 + 2]);
    configure(START_TOOTH, slot_config[slot * 8 + 3]);
    expect_register(CONFIG_COUNT, 32'(config_count), 32'hFFFF_FFFF, $sformatf("slot %0d set-up", slot));
  endtask

  // RUN CONTROL
  task automatic start_run();
    write_register(CONTROL, 32'h1);
    wait_status(CAPTURE_ON, 1'b1, 2000, "start");
    expect_register(STATUS, 32'h5, 32'h7, "start");
  endtask

  task automatic stop_run();
    write_register(CONTROL, 32'h0);
    wait_status(STOPPED, 1'b1, 3 * SWEEP_CYCLES, "stop");
  endtask

  // SWEEPS AND RECORDS
  // Queues one case sweep and the record it must give; returns its entry in the ADC source's log
  function automatic int play_sweep(input int slot);
    record_expectation_t expectation;
    sweep_count++;
    expectation.entry = adc.play(slot);
    expectation.slot = slot;
    expectation.sequence_number = 8'(sweep_count);
    expectation.config_low = 8'(config_count);
    expectation.tables_invalid = !tables_valid;
    expected_records.push_back(expectation);
    return expectation.entry;
  endfunction

  task automatic wait_sweep_end(input int entry);
    longint start = core_cycle;
    while (adc.log_cycle.size() <= entry + 1 && core_cycle - start < 3 * SWEEP_CYCLES)
      @(posedge clk_core);
    check(adc.log_cycle.size() > entry + 1, $sformatf("adc: sweep %0d never ended", entry));
  endtask

  // Every expected record, in order, whole
  task automatic wait_records(input int timeout_cycles);
    longint start = core_cycle;
    while (expected_records.size() > 0 && core_cycle - start < timeout_cycles) begin
      @(posedge clk_core);
      while (host.records.size() > 0 && expected_records.size() > 0)
        compare_record(host.records.pop_front(), expected_records.pop_front());
    end
    check(expected_records.size() == 0, $sformatf("record: %0d records missing after %0d cycles",
                                                  expected_records.size(), timeout_cycles));
    expected_records.delete();
  endtask

  function automatic void compare_record(input frame_t frame, input record_expectation_t expectation);
    logic [127:0] wanted;
    wanted = case_records[expectation.slot];
    wanted[15:8] = expectation.sequence_number;
    wanted[16] = expectation.tables_invalid;
    wanted[31:24] = expectation.config_low;
    check(frame.data === wanted, $sformatf("record: sweep %0d of slot %0d gives %032h, expected %032h",
                                           expectation.entry, expectation.slot, frame.data, wanted));
  endfunction
