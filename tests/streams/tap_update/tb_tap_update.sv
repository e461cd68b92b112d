// TAP update edges seen at the chip's pins, and BIST_STATUS captured as rst_n falls.
`timescale 1ns/1ps

module tb_tap_update;

  localparam real ADC_HALF_PERIOD = 10.0;
  localparam real TRST_LENGTH = 100.0;
  localparam real HOLD_LOW = 200.0;               // TCK held low after an update edge
  localparam real EDGE_MARGIN = 2.0;              // around a TCK edge, where either reading is allowed
  localparam int  BIST_CYCLES = 5144;
  localparam int  POLL_LIMIT = 20;
  localparam logic [31:0] IDCODE = 32'h1CA1_A001;
  localparam logic [15:0] ALL_PASS = 16'h7FFF;
  localparam logic [15:0] CLEARED = 16'h0000;
  localparam logic [7:0]  SCAN_PATTERN = 8'h5A;

  localparam logic [3:0] INSTRUCTION_BYPASS = 4'b1111;
  localparam logic [3:0] INSTRUCTION_TEST_MODE = 4'b0100;
  localparam logic [3:0] INSTRUCTION_BIST_CONTROL = 4'b0101;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b0110;

  // CHIP PINS
  logic        clk_core = 1'b0;
  logic        adc_clk = 1'b0;
  logic [13:0] adc_data;
  logic        rst_n = 1'b1;
  logic        sweep_sync;
  logic        scan_en = 1'b0;
  logic [7:0]  host_in_data;
  logic        host_in_valid;
  wire  [7:0]  host_out_data;
  wire         host_out_valid;
  wire         host_clk;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;
  logic        jtag_trst_n = 1'b1;

  // A fixed level replaces the ADC source's data while adc_hold is set
  logic [13:0] adc_level = '0;
  bit          adc_hold = 1'b0;
  wire  [13:0] adc_pins = adc_hold ? adc_level : adc_data;

  callanish_chip dut (
    .clk_core       (clk_core),
    .adc_clk        (adc_clk),
    .adc_data       (adc_pins),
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

  // CHECKS
  int    passed = 0;
  int    failed = 0;
  string section = "start";

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s at %0.2f ns", section, what, $realtime);
    end
  endfunction

  task automatic finish_run();
    $display("tb_tap_update: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "tb_tap_update failed");
    $finish;
  endtask

  // CLOCKS
  // Each clock finishes its cycle low when stopped and restarts with a half period low.
  real    core_period = 0.0;
  real    reset_length = 0.0;
  bit     core_clock_on = 1'b1;
  bit     adc_clock_on = 1'b1;
  longint core_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $display("FAIL start: no +period_ns, the core clock period of the run's speed grade");
      $display("tb_tap_update: 0 passed, 1 failed");
      $fatal(1, "no +period_ns");
    end
    reset_length = 16.0 * core_period + 0.1;
    if (reset_length < 8.0 * ADC_HALF_PERIOD) reset_length = 8.0 * ADC_HALF_PERIOD + 0.1;
    #0.37;
    forever begin
      wait (core_clock_on);
      #(core_period / 2.0) clk_core = 1'b1;
      #(core_period / 2.0) clk_core = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      wait (adc_clock_on);
      #(ADC_HALF_PERIOD) adc_clk = 1'b1;
      #(ADC_HALF_PERIOD) adc_clk = 1'b0;
    end
  end

  always @(posedge clk_core) core_cycle++;

  // clk_core stops low inside a high phase of host_clk, so the link clock and clk_core then differ at the pin.
  task automatic stop_clocks();
    @(posedge host_clk);
    core_clock_on = 1'b0;
    adc_clock_on = 1'b0;
    #(2.0 * ADC_HALF_PERIOD + core_period + 1.0);
    check(clk_core === 1'b0 && adc_clk === 1'b0, "functional clocks stopped low");
  endtask

  task automatic start_clocks();
    core_clock_on = 1'b1;
    adc_clock_on = 1'b1;
  endtask

  // HOST LINK AND ADC SOURCE
  `include "chip_link.svh"

  // RESETS
  bit reset_done = 1'b1;

  task automatic pulse_rst_n();
    rst_n = 1'b0;
    #(reset_length);
    rst_n = 1'b1;
    forget_state();
  endtask

  // Set reset_done clear before forking this
  task automatic pulse_rst_n_at(input real start);
    if (start > $realtime) #(start - $realtime);
    pulse_rst_n();
    reset_done = 1'b1;
  endtask

  // After rst_n, with both clocks running: the link up and the chip stopped
  task automatic chip_reset(input string what);
    pulse_rst_n();
    repeat (40) @(posedge clk_core);
    wait_status(STOPPED, 1'b1, 2000, what);
    expect_register(STATUS, 32'h0000_0002, 32'h0000_0037, what);
  endtask

  // JTAG
  // TMS and TDI change as a cycle starts with TCK low, TDO is taken 1 ns before the rising edge at mid-cycle.
  real  tck_period = 50.0;
  logic tdo_sampled;
  real  last_rise = -1.0;
  real  capture_edge = -1.0;

  task automatic tck_rise(input logic tms, input logic tdi);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(tck_period / 2.0 - 1.0);
    tdo_sampled = jtag_tdo;
    #1.0;
    jtag_tck = 1'b1;
    last_rise = $realtime;
  endtask

  task automatic tck_fall();
    #(last_rise + tck_period / 2.0 - $realtime);
    jtag_tck = 1'b0;
  endtask

  task automatic tck_cycle(input logic tms, input logic tdi);
    tck_rise(tms, tdi);
    tck_fall();
  endtask

  task automatic tms_reset();
    repeat (5) tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask

  // Instruction scan from Run-Test/Idle, leaving Update-IR for Run-Test/Idle or, with to_select, Select-DR-Scan
  task automatic load_instruction(input logic [3:0] code, input bit to_select = 1'b0);
    logic [3:0] captured;
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, code[i]);
      captured[i] = tdo_sampled;
    end
    tck_cycle(1'b1, 1'b0);
    tck_cycle(to_select, 1'b0);
    check(captured === 4'b0001, $sformatf("instruction register captured %b, not 0001", captured));
  endtask

  // Data scan from Run-Test/Idle or Select-DR-Scan, ending in Run-Test/Idle
  task automatic scan_data(input int bits, input logic [31:0] value, output logic [31:0] captured,
                           input bit from_select = 1'b0);
    if (!from_select) tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    capture_edge = last_rise;
    captured = '0;
    for (int i = 0; i < bits; i++) begin
      tck_cycle(i == bits - 1, value[i]);
      captured[i] = tdo_sampled;
    end
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask

  task automatic expect_idcode(input string what);
    logic [31:0] captured;
    scan_data(32, 32'h0, captured);
    check(captured === IDCODE, $sformatf("%s: IDCODE 0x%08h, expected 0x%08h", what, captured, IDCODE));
  endtask

  task automatic read_bist_status(output logic [15:0] status, input bit from_select = 1'b0);
    logic [31:0] captured;
    scan_data(16, 32'h0, captured, from_select);
    status = captured[15:0];
  endtask

  // TEST MODE AT THE PINS
  // With clk_core stopped low in a high phase of the link clock, host_clk reads 0 in test mode and 1 out of it.
  // host_out_data shows the scan outputs in test mode, which the RTL's empty chains take straight from
  // adc_data[7:0], and the link's output register out of it.
  logic [7:0] link_value;

  task automatic expect_test_mode(input bit on, input string what);
    bit    data_ok;
    string mode;
    mode = on ? "on" : "off";
    data_ok = 1'b1;
`ifndef NETLIST
    data_ok = host_out_data === (on ? adc_pins[7:0] : link_value);
`endif
    check(host_clk === !on && data_ok,
          $sformatf("%s: test mode expected %s, host_clk %b, host_out_data 0x%02h (scan input 0x%02h, link 0x%02h)",
                    what, mode, host_clk, host_out_data, adc_pins[7:0], link_value));
  endtask

  // Rising edge into an Update state or Test-Logic-Reset, the pins checked on either side of the falling edge
  // and while TCK is held low after it
  task automatic update_edge(input logic tms, input bit on_before, input bit on_after, input string state_name);
    tck_rise(tms, jtag_tdi);
    #1.0;
    expect_test_mode(on_before, $sformatf("just after the rising edge into %s", state_name));
    #(tck_period / 2.0 - 2.0);
    expect_test_mode(on_before, $sformatf("just before the falling edge in %s", state_name));
    tck_fall();
    #0.5;
    expect_test_mode(on_after, $sformatf("just after the falling edge in %s", state_name));
    #(HOLD_LOW);
    expect_test_mode(on_after, $sformatf("with TCK held low %0.0f ns after the falling edge in %s", HOLD_LOW,
                                         state_name));
  endtask

  // Sets the TEST_MODE bit from Run-Test/Idle and checks the pins across the update
  task automatic scan_test_mode_bit(input logic value, input bit on_before, input logic expected_capture,
                                    input string what);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b1, value);
    check(tdo_sampled === expected_capture, $sformatf("%s: TEST_MODE captured %b, expected %b", what, tdo_sampled,
                                                      expected_capture));
    update_edge(1'b1, on_before, value, "Update-DR");
    tck_cycle(1'b0, 1'b0);
    expect_test_mode(value, $sformatf("%s, back in Run-Test/Idle", what));
  endtask

  // Instruction scan from Run-Test/Idle, checking the pins across Update-IR
  task automatic scan_instruction_checked(input logic [3:0] code, input bit on_before, input bit on_after);
    logic [3:0] captured;
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, code[i]);
      captured[i] = tdo_sampled;
    end
    check(captured === 4'b0001, $sformatf("instruction register captured %b, not 0001", captured));
    expect_test_mode(on_before, "in Exit1-IR");
    update_edge(1'b1, on_before, on_after, "Update-IR");
    tck_cycle(1'b0, 1'b0);
    expect_test_mode(on_after, "back in Run-Test/Idle");
  endtask

  task automatic update_cases();
    logic [31:0] captured;

    // Stopped chip, TAP reset by TMS
    section = $sformatf("update edges, TCK %0.0f ns", tck_period);
    start_clocks();
    chip_reset("before the update cases");
    tms_reset();
    expect_idcode("after the TMS reset");
    stop_clocks();
    link_value = host_out_data;
    check(host_clk === 1'b1, $sformatf("host_clk %b with clk_core stopped in the link clock's high phase", host_clk));
    adc_level = {6'd0, SCAN_PATTERN};
    if (link_value === SCAN_PATTERN) adc_level = {6'd0, ~SCAN_PATTERN};
    adc_hold = 1'b1;
    check(!$isunknown(link_value), $sformatf("host_out_data 0x%02h out of test mode", link_value));
    expect_test_mode(1'b0, "functional clocks stopped");

    // Case a: TEST_MODE bit set by a data scan
    section = $sformatf("update edges, TCK %0.0f ns, Update-DR of TEST_MODE", tck_period);
    load_instruction(INSTRUCTION_TEST_MODE);
    expect_test_mode(1'b0, "TEST_MODE loaded with its bit clear");
    scan_test_mode_bit(1'b1, 1'b0, 1'b0, "bit set");

    // Case b: BYPASS ends test mode at Update-IR
    section = $sformatf("update edges, TCK %0.0f ns, Update-IR of BYPASS", tck_period);
    scan_instruction_checked(INSTRUCTION_BYPASS, 1'b1, 1'b0);

    // The bit held under BYPASS brings test mode back with the TEST_MODE instruction
    section = $sformatf("update edges, TCK %0.0f ns, Update-IR of TEST_MODE with the bit held", tck_period);
    scan_instruction_checked(INSTRUCTION_TEST_MODE, 1'b0, 1'b1);

    // Case c: five TMS-high cycles from Shift-DR of TEST_MODE, shifting ones
    section = $sformatf("update edges, TCK %0.0f ns, Test-Logic-Reset from Shift-DR", tck_period);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    repeat (4) tck_cycle(1'b0, 1'b1);
    expect_test_mode(1'b1, "shifting ones in Shift-DR");
    tck_cycle(1'b1, 1'b1);
    expect_test_mode(1'b1, "in Exit1-DR");
    update_edge(1'b1, 1'b1, 1'b1, "Update-DR");
    tck_cycle(1'b1, 1'b1);
    expect_test_mode(1'b1, "in Select-DR-Scan");
    tck_cycle(1'b1, 1'b1);
    expect_test_mode(1'b1, "in Select-IR-Scan");
    update_edge(1'b1, 1'b1, 1'b0, "Test-Logic-Reset");
    tck_cycle(1'b1, 1'b0);
    expect_test_mode(1'b0, "after a second cycle in Test-Logic-Reset");
    tck_cycle(1'b0, 1'b0);
    expect_idcode("after Test-Logic-Reset");
    load_instruction(INSTRUCTION_TEST_MODE);
    expect_test_mode(1'b0, "TEST_MODE loaded after Test-Logic-Reset");
    scan_data(1, 32'h0, captured);
    check(captured[0] === 1'b0, $sformatf("TEST_MODE bit reads %b after Test-Logic-Reset, expected 0", captured[0]));

    // Out of test mode the chip restarts from rst_n
    adc_hold = 1'b0;
    tms_reset();
    start_clocks();
    chip_reset("after the update cases");
  endtask

  // BIST STATUS AT rst_n
  // A full run on good memories, read until done with running low, and the request level then lowered
  task automatic bist_pass(input string what);
    logic [31:0] captured;
    logic [15:0] status;
    int          polls;

    load_instruction(INSTRUCTION_BIST_CONTROL);
    scan_data(1, 32'h1, captured);
    check(captured[0] === 1'b0, $sformatf("%s: request level read %b before it was raised", what, captured[0]));
    load_instruction(INSTRUCTION_BIST_STATUS);
    #((BIST_CYCLES + 40) * core_period);
    polls = 0;
    do begin
      read_bist_status(status);
      polls++;
    end while ((status[0] !== 1'b1 || status[15] !== 1'b0) && polls < POLL_LIMIT);
    check(status === ALL_PASS, $sformatf("%s: BIST_STATUS 0x%04h after %0d reads, expected 0x%04h", what, status,
                                         polls, ALL_PASS));
    load_instruction(INSTRUCTION_BIST_CONTROL);
    scan_data(1, 32'h0, captured);
    check(captured[0] === 1'b1, $sformatf("%s: request level read %b before it was lowered", what, captured[0]));
  endtask

  // The capture edge of a BIST_STATUS instruction scan started now, through Select-DR-Scan with held_ns of TCK
  // low there, to Capture-DR
  function automatic real next_status_capture(input real held_ns);
    return $realtime + 11.0 * tck_period + tck_period / 2.0 + held_ns;
  endfunction

  int  cleared_seen = 0;
  int  pass_seen = 0;
  real last_cleared = 0.0;        // latest offset that read cleared, TCK running throughout
  real first_pass = 0.0;          // earliest offset that read the result

  // rst_n falls at offset_ns from the rising edge in Capture-DR of BIST_STATUS. A fall before the second rising
  // edge ahead of the capture reaches it through both synchronizer stages, and one after the capture is too late.
  // In between, either whole value is right.
  task automatic status_case(input real offset_ns, input real held_ns);
    real         capture;
    real         second_edge;
    logic [15:0] status;
    string       what;

    what = $sformatf("rst_n %0.1f ns from the capture%s", offset_ns,
                     held_ns > 0.0 ? $sformatf(", TCK held %0.0f ns in Select-DR-Scan", held_ns) : "");
    bist_pass(what);
    capture = next_status_capture(held_ns);
    second_edge = -2.0 * tck_period - held_ns;
    reset_done = 1'b0;
    fork
      pulse_rst_n_at(capture + offset_ns);
    join_none
    load_instruction(INSTRUCTION_BIST_STATUS, 1'b1);
    if (held_ns > 0.0) #(held_ns);
    read_bist_status(status, 1'b1);
    check(capture_edge - capture < 0.01 && capture - capture_edge < 0.01,
          $sformatf("%s: capture at %0.2f ns, planned at %0.2f ns", what, capture_edge, capture));

    if (status === CLEARED) cleared_seen++;
    if (status === ALL_PASS) pass_seen++;
    if (offset_ns < second_edge - EDGE_MARGIN) begin
      check(status === CLEARED, $sformatf("%s: BIST_STATUS 0x%04h, expected 0x%04h", what, status, CLEARED));
    end else if (offset_ns > EDGE_MARGIN) begin
      check(status === ALL_PASS, $sformatf("%s: BIST_STATUS 0x%04h, expected 0x%04h", what, status, ALL_PASS));
    end else begin
      check(status === CLEARED || status === ALL_PASS,
            $sformatf("%s: BIST_STATUS 0x%04h, expected 0x%04h or 0x%04h", what, status, ALL_PASS, CLEARED));
    end
    if (held_ns == 0.0 && status === CLEARED && offset_ns > last_cleared) last_cleared = offset_ns;
    if (held_ns == 0.0 && status === ALL_PASS && offset_ns < first_pass) first_pass = offset_ns;

    wait (reset_done);
    repeat (40) @(posedge clk_core);
    wait_status(STOPPED, 1'b1, 2000, what);
  endtask

  // Offsets every 2.5 ns from 2.5 TCK periods before the capture to half a period after it, and closer on
  // either side of each rising edge
  task automatic status_sweep();
    real offsets [$];
    real near [4];

    section = $sformatf("BIST_STATUS at rst_n, TCK %0.0f ns", tck_period);
    cleared_seen = 0;
    pass_seen = 0;
    last_cleared = -1.0e6;
    first_pass = 1.0e6;
    for (int k = -int'(tck_period); k <= int'(tck_period / 5.0); k++)
      offsets.push_back(k * 2.5);
    near = '{-1.0, -0.2, 0.2, 1.0};
    for (int e = -2; e <= 0; e++)
      foreach (near[n])
        offsets.push_back(e * tck_period + near[n]);
    offsets.sort();

    tms_reset();
    foreach (offsets[i])
      status_case(offsets[i], 0.0);

    // TCK held low in Select-DR-Scan for four periods while rst_n falls, so one rising edge comes before the capture
    status_case(-1.5 * tck_period - 2.0 * tck_period, 4.0 * tck_period);
    status_case(-1.5 * tck_period - 0.5 * tck_period, 4.0 * tck_period);
    status_case(-1.5 * tck_period - 0.1, 4.0 * tck_period);

    check(cleared_seen > 0 && pass_seen > 0,
          $sformatf("%0d captures read 0x%04h and %0d read 0x%04h, expected both", cleared_seen, CLEARED, pass_seen,
                    ALL_PASS));
    check(last_cleared < first_pass, $sformatf("0x%04h read at %0.1f ns, after 0x%04h at %0.1f ns", CLEARED,
                                               last_cleared, ALL_PASS, first_pass));
    $display("tb_tap_update: TCK %0.0f ns, %0d resets, 0x0000 %0d times up to %0.1f ns, 0x7fff %0d times from %0.1f ns",
             tck_period, offsets.size() + 3, cleared_seen, last_cleared, pass_seen, first_pass);
    $display("tb_tap_update: TCK %0.0f ns, %0d passed, %0d failed so far", tck_period, passed, failed);
  endtask

  // SEQUENCE
  real tck_periods [2] = '{50.0, 110.0};

  initial begin
    wait (core_period > 0.0);
    $display("tb_tap_update: core period %0.3f ns, rst_n %0.2f ns", core_period, reset_length);
    repeat (50) @(posedge clk_core);
`ifdef NETLIST
    // The netlist starts unknown, and TMS alone cannot take an unknown TAP state to Test-Logic-Reset.
    jtag_trst_n = 1'b0;
    #(TRST_LENGTH);
    jtag_trst_n = 1'b1;
`endif

    foreach (tck_periods[i]) begin
      tck_period = tck_periods[i];
      update_cases();
    end
    foreach (tck_periods[i]) begin
      tck_period = tck_periods[i];
      status_sweep();
    end

    check(host.framing_errors == 0, $sformatf("%0d framing errors on the link", host.framing_errors));
    $display("tb_tap_update: %0d core cycles, simulated time %0.1f us", core_cycle, $realtime / 1000.0);
    finish_run();
  end

  // WATCHDOG
  initial begin
    #40ms;
    $display("FAIL watchdog: run still going after 40 ms");
    failed++;
    finish_run();
  end

endmodule
