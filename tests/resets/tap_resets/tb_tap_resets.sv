// TAP and BIST crossings of the chip against rst_n, jtag_trst_n and both, stepped across each transfer.
`timescale 1ns/1ps

module tb_tap_resets;

  localparam real TCK_PERIOD = 50.0;
  localparam real ADC_HALF_PERIOD = 10.0;
  localparam real TRST_LENGTH = 100.0;
  localparam int DONE_EDGE = 5136;                // core edges from the start of a run to done
  localparam int POLL_LIMIT = 80;
  localparam logic [31:0] IDCODE = 32'h1CA1_A001;
  localparam logic [15:0] ALL_PASS = 16'h7FFF;
  localparam logic [15:0] RUNNING_ONLY = 16'h8000;
  localparam logic [15:0] CLEARED = 16'h0000;

  localparam logic [3:0] INSTRUCTION_TEST_MODE = 4'b0100;
  localparam logic [3:0] INSTRUCTION_BIST_CONTROL = 4'b0101;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b0110;

  // Reset columns
  localparam int RST_ONLY = 0;
  localparam int TRST_ONLY = 1;
  localparam int BOTH = 2;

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

  // The scan input replaces the ADC source's data while scan_drive is set
  logic [13:0] scan_input = '0;
  bit          scan_drive = 1'b0;
  wire  [13:0] adc_pins = scan_drive ? scan_input : adc_data;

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

  // INTERNAL SIGNALS
  // Used to find the moment of a transfer and for the checks that no pin can show.
`ifdef NETLIST
  wire [2:0] bist_state = {dut.\u_core/u_mbist/state[2] , dut.\u_core/u_mbist/state[1] , dut.\u_core/u_mbist/state[0] };
  wire       result_valid = dut.\u_core/u_mbist/result_valid ;
  wire       tap_request_level = dut.\u_core/u_jtag_tap/bist_request ;
  wire       tap_test_mode_bit = dut.\u_core/u_jtag_tap/test_mode_bit ;
  wire [1:0] status_sync = {dut.\u_core/u_jtag_tap/u_status_sync/q[1] , dut.\u_core/u_jtag_tap/u_status_sync/q[0] };
  wire       test_mode = dut.\u_core/u_clock_reset/u_test_mode_buf .X;
`else
  wire [2:0] bist_state = dut.u_core.u_mbist.state;
  wire       result_valid = dut.u_core.u_mbist.result_valid;
  wire       tap_request_level = dut.u_core.u_jtag_tap.bist_request;
  wire       tap_test_mode_bit = dut.u_core.u_jtag_tap.test_mode_bit;
  wire [1:0] status_sync = {dut.u_core.u_jtag_tap.bist_running_sync, dut.u_core.u_jtag_tap.bist_result_valid_sync};
  wire       test_mode = dut.u_core.test_mode;
`endif

  wire bist_active = ((bist_state != 3'd0) === 1'b1);

  // CHECKS
  int    passed = 0;
  int    failed = 0;
  string cell_name = "start";

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s at %0.2f ns", cell_name, what, $realtime);
    end
  endfunction

  task automatic finish_run();
    $display("tb_tap_resets: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "tb_tap_resets failed");
    $finish;
  endtask

  // CLOCKS
  // Each clock finishes its cycle low when stopped and restarts with a half period low.
  real    core_period = 0.0;
  real    reset_length = 0.0;
  bit     core_clock_on = 1'b1;
  bit     adc_clock_on = 1'b1;
  real    last_core_edge = -1.0;
  longint core_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $display("FAIL start: no +period_ns, the core clock period of the run's speed grade");
      $display("tb_tap_resets: 0 passed, 1 failed");
      $fatal(1, "no +period_ns");
    end
    reset_length = 16.0 * core_period + 0.1;
    if (reset_length < 4.0 * 2.0 * ADC_HALF_PERIOD) reset_length = 4.0 * 2.0 * ADC_HALF_PERIOD + 0.1;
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

  always @(posedge clk_core) begin
    last_core_edge = $realtime;
    core_cycle++;
  end

  task automatic stop_clocks();
    core_clock_on = 1'b0;
    adc_clock_on = 1'b0;
    #(2.0 * ADC_HALF_PERIOD + core_period + 1.0);
    check(clk_core === 1'b0 && adc_clk === 1'b0, "functional clocks stopped low");
  endtask

  task automatic start_clocks();
    core_clock_on = 1'b1;
    adc_clock_on = 1'b1;
  endtask

  // Distance from t to the nearest core edge, with clk_core running steadily
  function automatic real core_edge_distance(input real t);
    real phase;
    phase = (t - last_core_edge) - core_period * $floor((t - last_core_edge) / core_period);
    return phase < core_period - phase ? phase : core_period - phase;
  endfunction

  // HOST LINK AND ADC SOURCE
  `include "chip_link.svh"

  // BIST ACTIVITY
  int  run_starts = 0;
  real run_start_time = -1.0;
  int  done_rises = 0;
  real done_time = -1.0;
  int  host_edges = 0;

  always @(posedge bist_active) begin
    run_starts++;
    run_start_time = $realtime;
  end

  always @(posedge result_valid) begin
    done_rises++;
    done_time = $realtime;
  end

  always @(posedge host_clk) host_edges++;

  // JTAG
  // TMS and TDI change as a cycle starts, TDO is taken 1 ns before the rising edge at mid-cycle.
  logic tdo_sampled;
  real  last_tck_edge = -1.0;
  real  update_edge = -1.0;

  task automatic tck_cycle(input logic tms, input logic tdi);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 2.0 - 1.0);
    tdo_sampled = jtag_tdo;
    #1.0;
    jtag_tck = 1'b1;
    last_tck_edge = $realtime;
    #(TCK_PERIOD / 2.0);
    jtag_tck = 1'b0;
  endtask

  // A scan with chain set leaves Update by Select-DR-Scan, and the next scan starts there.
  bit tap_at_select = 1'b0;

  // Instruction scan from Run-Test/Idle or Select-DR-Scan
  task automatic load_instruction(input logic [3:0] code, input bit chain = 1'b0);
    logic [3:0] captured;
    if (!tap_at_select) tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, code[i]);
      captured[i] = tdo_sampled;
    end
    tck_cycle(1'b1, 1'b0);
    tck_cycle(chain, 1'b0);
    tap_at_select = chain;
    check(captured === 4'b0001, $sformatf("instruction register captured %b, not 0001", captured));
  endtask

  // Data scan, idling first in Run-Test/Idle until the capture edge is the first TCK edge after not_before.
  // The update edge is the falling edge in Update-DR, which ends the last cycle but one.
  task automatic scan_data(input int bits, input logic [31:0] value, output logic [31:0] captured,
                           input real not_before = -1.0, input bit chain = 1'b0);
    if (!tap_at_select) begin
      while ($realtime + TCK_PERIOD / 2.0 + 2.0 * TCK_PERIOD <= not_before) tck_cycle(1'b0, 1'b0);
      tck_cycle(1'b1, 1'b0);
    end
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    captured = '0;
    for (int i = 0; i < bits; i++) begin
      tck_cycle(i == bits - 1, value[i]);
      captured[i] = tdo_sampled;
    end
    tck_cycle(1'b1, 1'b0);
    update_edge = $realtime;
    tck_cycle(chain, 1'b0);
    tap_at_select = chain;
  endtask

  // Update edge of a scan_data started now
  function automatic real next_update_edge(input int bits);
    return $realtime + (bits + 4) * TCK_PERIOD;
  endfunction

  task automatic set_request_level(input logic level);
    logic [31:0] captured;
    scan_data(1, {31'd0, level}, captured);
  endtask

  task automatic read_bist_status(output logic [15:0] status, input real not_before = -1.0);
    logic [31:0] captured;
    scan_data(16, 32'h0, captured, not_before);
    status = captured[15:0];
  endtask

  task automatic expect_status(input logic [15:0] expected, input string what, input real not_before = -1.0);
    logic [15:0] status;
    read_bist_status(status, not_before);
    check(status === expected, $sformatf("%s: BIST_STATUS 0x%04h, expected 0x%04h", what, status, expected));
  endtask

  // Drives TMS low until a TCK edge has come after jtag_trst_n rose, which takes the TAP to Run-Test/Idle.
  task automatic leave_tap_reset(input real release_time);
    while (!(jtag_trst_n === 1'b1 && last_tck_edge > release_time)) tck_cycle(1'b0, 1'b0);
    tap_at_select = 1'b0;
  endtask

  task automatic expect_idcode(input string what);
    logic [31:0] captured;
    scan_data(32, 32'h0, captured);
    check(captured === IDCODE, $sformatf("%s: IDCODE 0x%08h, expected 0x%08h", what, captured, IDCODE));
  endtask

  // RESETS
  // The pins fall together; rst_n is held for 16 core periods and 0.1 ns, jtag_trst_n for 100 ns.
  real rst_release = -1.0;
  real trst_release = -1.0;
  real reset_begin = -1.0;
  real core_edge_at_reset = -1.0;
  int  starts_at_release = 0;
  int  done_at_release = 0;
  bit  reset_done = 1'b1;
  bit  trst_released = 1'b1;

  // Called before the process is forked, so the caller never sees the flags of the last reset
  function automatic void schedule_resets(input int column, input real start);
    reset_done = 1'b0;
    trst_released = column == RST_ONLY;
    reset_begin = start;
    rst_release = column == TRST_ONLY ? -1.0 : start + reset_length;
    trst_release = column == RST_ONLY ? -1.0 : start + TRST_LENGTH;
  endfunction

  task automatic apply_resets(input int column, input real start);
    if (start > $realtime) #(start - $realtime);
    core_edge_at_reset = last_core_edge;
    if (column != TRST_ONLY) rst_n = 1'b0;
    if (column != RST_ONLY) jtag_trst_n = 1'b0;
    fork
      begin
        if (column != TRST_ONLY) begin
          #(reset_length);
          rst_n = 1'b1;
          forget_state();
        end
      end
      begin
        if (column != RST_ONLY) begin
          #(TRST_LENGTH);
          jtag_trst_n = 1'b1;
          trst_released = 1'b1;
        end
      end
    join
    starts_at_release = run_starts;
    done_at_release = done_rises;
    reset_done = 1'b1;
  endtask

  // Clears the core between cases with both clocks running
  task automatic core_reset();
    rst_n = 1'b0;
    #(reset_length);
    rst_n = 1'b1;
    forget_state();
    repeat (40) @(posedge clk_core);
  endtask

  // The TAP clears at once and its status synchronizer reads 0 until the second TCK edge after the reset.
  always @(negedge jtag_trst_n) begin
    #0.01;
    check(tap_request_level === 1'b0 && tap_test_mode_bit === 1'b0 && status_sync === 2'b00 && test_mode === 1'b0,
          $sformatf("TAP in reset: request level %b, test mode bit %b, status synchronizer %b, test mode %b",
                    tap_request_level, tap_test_mode_bit, status_sync, test_mode));
  end

  always @(posedge jtag_trst_n) begin
    @(posedge jtag_tck);
    #0.01;
    check(status_sync === 2'b00, $sformatf("status synchronizer %b after the first TCK edge out of reset", status_sync));
  end

  // A full BIST run from a request already raised, polled until done
  task automatic finish_full_run(input int starts_before, input string what);
    logic [15:0] status;
    int polls = 0;
    do begin
      repeat (60) tck_cycle(1'b0, 1'b0);
      read_bist_status(status);
      polls++;
    end while (status[0] !== 1'b1 && polls < POLL_LIMIT);
    check(status === ALL_PASS, $sformatf("%s: full run gives BIST_STATUS 0x%04h after %0d reads, expected 0x%04h", what,
                                         status, polls, ALL_PASS));
    check(run_starts - starts_before == 1, $sformatf("%s: %0d runs for one request", what, run_starts - starts_before));
  endtask

  // The next request edge: the level lowered if needed and raised, exactly one run started, running read
  task automatic next_request(input bit lower_first, input string what, output int starts_before);
    real raised;
    load_instruction(INSTRUCTION_BIST_CONTROL);
    if (lower_first) set_request_level(1'b0);
    starts_before = run_starts;
    set_request_level(1'b1);
    raised = update_edge;
    load_instruction(INSTRUCTION_BIST_STATUS);
    expect_status(RUNNING_ONLY, $sformatf("%s, next request", what));
    check(run_starts - starts_before == 1 && run_start_time > raised && run_start_time < raised + 5.0 * core_period,
          $sformatf("%s: next request gives %0d runs, the last starting %0.2f ns after the update", what,
                    run_starts - starts_before, run_start_time - raised));
  endtask

  // RECORD AT THE END OF A LOOP
  // The loop's last BIST run has overwritten the tables, so they are loaded again before one case sweep, and
  // the run is stopped so that the next loop starts from a stopped chip.
  int record_slot = 0;
  int records_checked = 0;

  task automatic loop_record();
    int    slot;
    int    entry;
    int    framing_before;
    string loop_name;

    slot = record_slot % CASE_SLOTS;
    record_slot++;
    loop_name = cell_name;
    cell_name = $sformatf("%s, record of slot %0d", loop_name, slot);
    framing_before = host.framing_errors;

    // Tables gone with the BIST run
    tables_valid = 0;
    loaded_window = -1;
    expect_register(STATUS, 32'h0000_0002, 32'h0000_001F, "after the BIST run");

    setup_slot(slot);
    start_run();
    entry = play_sweep(slot);
    wait_sweep_end(entry);
    wait_records(SWEEP_CYCLES);
    stop_run();
    check(host.framing_errors == framing_before,
          $sformatf("%0d framing errors on the link", host.framing_errors - framing_before));
    check(host.records.size() == 0, $sformatf("%0d records that no sweep asked for", host.records.size()));
    records_checked++;
    cell_name = loop_name;
  endtask

  // ROW 1: REQUEST LEVEL INTO clk_core
  // The reset starts at core period step plus (phase + 0.5) / core_steps of a period after the update edge U.
  // The steps run from one TCK cycle before U to the run's start, so the reset meets each stage of u_request_sync,
  // the edge register and bist_request.
  int core_steps = 4;
  int first_core_step = -6;
  int last_core_step = 5;
  bit from_start_state = 1'b1;
  int runs_left_going = 0;

  task automatic request_case(input int column, input int step, input int phase);
    logic [31:0] captured;
    real         update;
    real         offset;
    bit          seen;
    bit          run_expected;
    int          starts_before;
    string       what;

    what = $sformatf("step %0d phase %0d", step, phase);

    // Core idle with the level low
    if (!from_start_state) core_reset();
    from_start_state = 1'b0;
    load_instruction(INSTRUCTION_BIST_CONTROL);
    set_request_level(1'b0);
    while (core_edge_distance(next_update_edge(1)) < 0.2) #0.5;
    update = next_update_edge(1);
    offset = step * core_period + (phase + 0.5) * core_period / core_steps;
    starts_before = run_starts;

    // Raise the level with the reset stepped across the transfer
    schedule_resets(column, update + offset);
    fork
      apply_resets(column, update + offset);
    join_none
    scan_data(1, 32'h1, captured, -1.0, column == RST_ONLY);
    check(captured[0] === 1'b0, $sformatf("%s: BIST_CONTROL captured %b before the update, expected 0", what, captured[0]));

    // First access after the reset
    if (column == RST_ONLY) begin
      // The TAP runs on through rst_n, so BIST_STATUS is loaded at once and captured as soon as it can be.
      load_instruction(INSTRUCTION_BIST_STATUS, 1'b1);
      expect_status(CLEARED, $sformatf("%s, first read after rst_n", what), update + offset + reset_length);
      check(reset_done && run_starts == starts_at_release && done_rises == done_at_release,
            $sformatf("%s: %0d runs and %0d done after rst_n with the level high", what, run_starts - starts_at_release,
                      done_rises - done_at_release));
      check(!bist_active, $sformatf("%s: BIST active after rst_n", what));
    end else begin
      wait (reset_done);

      // A level that rose before jtag_trst_n fell and was high at a core edge starts one run.
      seen = core_edge_at_reset > update;
      leave_tap_reset(trst_release);
      expect_idcode($sformatf("%s, first access after jtag_trst_n", what));
      load_instruction(INSTRUCTION_BIST_STATUS);
      run_expected = column == TRST_ONLY && seen;
      if (column == TRST_ONLY && core_edge_distance(reset_begin) < 0.05) run_expected = run_starts != starts_before;
      expect_status(run_expected ? RUNNING_ONLY : CLEARED, $sformatf("%s, BIST_STATUS after the reset", what));
      if (column == TRST_ONLY) begin
        check(run_starts - starts_before == (run_expected ? 1 : 0),
              $sformatf("%s: %0d runs for a level %s a core edge", what, run_starts - starts_before,
                        seen ? "high at" : "never high at"));
        check(bist_active == run_expected, $sformatf("%s: BIST active %b after jtag_trst_n", what, bist_active));
      end else begin
        check(run_starts == starts_at_release && !bist_active,
              $sformatf("%s: BIST active %b, %0d runs after both resets", what, bist_active,
                        run_starts - starts_at_release));
      end
      check(done_rises == done_at_release, $sformatf("%s: done rose after the reset", what));

      // The run that the level started goes on; the core is cleared before the next request.
      if (run_expected) begin
        runs_left_going++;
        core_reset();
      end
    end

    // Next transfer through the same crossing
    next_request(column == RST_ONLY, what, starts_before);
  endtask

  task automatic request_loop(input int column, input string name);
    int starts_before;
    cell_name = $sformatf("request level, %s", name);
    runs_left_going = 0;
    for (int step = first_core_step; step <= last_core_step; step++)
      for (int phase = 0; phase < core_steps; phase++)
        request_case(column, step, phase);

    // The last next request runs to its end
    starts_before = run_starts - 1;
    finish_full_run(starts_before, "end of loop");
    loop_record();
    $display("tb_tap_resets: request level against %s, %0d resets, %0d left a run going, %0d passed, %0d failed so far",
             name, (last_core_step - first_core_step + 1) * core_steps, runs_left_going, passed, failed);
  endtask

  // ROW 2: TEST MODE
  // clk_core and adc_clk are stopped while the TEST_MODE bit is updated, as the specification requires, so the
  // reset is stepped only across TCK: tck_steps positions in each of the cycles ending at U - 50, U and U + 50.
  int tck_steps = 4;

  // Host clock after the functional clocks restart: clk_core itself in test mode, core/4 otherwise
  task automatic check_host_clock(input bit on, input string what);
    int mismatches = 0;
    int edges_before;
    start_clocks();
    if (on) begin
      repeat (3) @(posedge clk_core);
      for (int i = 0; i < 32; i++) begin
        @(clk_core);
        #1.0;
        if (host_clk !== clk_core) mismatches++;
      end
      check(mismatches == 0, $sformatf("%s: host_clk differs from clk_core at %0d of 32 samples in test mode", what,
                                       mismatches));
`ifndef NETLIST
      // The RTL's scan chains have no flops, so scan_in reaches host_out_data directly.
      scan_input[7:0] = 8'hA5;
      scan_drive = 1'b1;
      #1.0;
      check(host_out_data === 8'hA5, $sformatf("%s: host_out_data 0x%02h in test mode, scan input 0xA5", what,
                                               host_out_data));
      scan_drive = 1'b0;
`endif
    end else begin
      repeat (24) @(posedge clk_core);
      edges_before = host_edges;
      repeat (32) @(posedge clk_core);
      check(host_edges - edges_before == 8, $sformatf("%s: %0d host_clk edges in 32 core cycles, expected 8", what,
                                                      host_edges - edges_before));
    end
  endtask

  task automatic set_test_mode_bit(input logic value, output logic captured_bit, input real not_before = -1.0);
    logic [31:0] captured;
    scan_data(1, {31'd0, value}, captured, not_before);
    captured_bit = captured[0];
  endtask

  task automatic test_mode_case(input int column, input int position);
    logic  captured_bit;
    real   update;
    real   offset;
    string what;

    what = $sformatf("position %0d", position);
    offset = -2.0 * TCK_PERIOD + (position + 0.5) * TCK_PERIOD / tck_steps;

    // Functional clocks stopped, TEST_MODE loaded with its bit clear
    stop_clocks();
    load_instruction(INSTRUCTION_TEST_MODE);
    check(test_mode === 1'b0, $sformatf("%s: test mode on before the update", what));
    update = next_update_edge(1);
    schedule_resets(column, update + offset);
    fork
      apply_resets(column, update + offset);
    join_none
    set_test_mode_bit(1'b1, captured_bit);
    check(captured_bit === 1'b0, $sformatf("%s: TEST_MODE captured %b before the update, expected 0", what, captured_bit));

    // First access, then the pins with the clocks running again
    if (column == RST_ONLY) begin
      set_test_mode_bit(1'b1, captured_bit, update + offset + reset_length);
      check(captured_bit === 1'b1, $sformatf("%s: TEST_MODE reads %b after rst_n, expected 1", what, captured_bit));
      wait (reset_done);
      check(test_mode === 1'b1, $sformatf("%s: test mode off after rst_n", what));
      check_host_clock(1'b1, $sformatf("%s, test mode kept through rst_n", what));

      // Next transfer: the bit cleared with the clocks stopped, then the chip reset as test mode is left
      stop_clocks();
      set_test_mode_bit(1'b0, captured_bit);
      check(test_mode === 1'b0, $sformatf("%s: test mode on after its bit was cleared", what));
      start_clocks();
      core_reset();
      check_host_clock(1'b0, $sformatf("%s, after leaving test mode", what));
    end else begin
      wait (reset_done);
      leave_tap_reset(trst_release);
      expect_idcode($sformatf("%s, first access after jtag_trst_n", what));
      check(test_mode === 1'b0, $sformatf("%s: test mode on after jtag_trst_n", what));
      load_instruction(INSTRUCTION_TEST_MODE);
      set_test_mode_bit(1'b0, captured_bit);
      check(captured_bit === 1'b0, $sformatf("%s: TEST_MODE reads %b after jtag_trst_n, expected 0", what,
                                             captured_bit));
      check_host_clock(1'b0, $sformatf("%s, test mode cleared by jtag_trst_n", what));

      // Next transfer: test mode set again with the clocks stopped, then left
      stop_clocks();
      set_test_mode_bit(1'b1, captured_bit);
      check(test_mode === 1'b1, $sformatf("%s: test mode off after its bit was set", what));
      check_host_clock(1'b1, $sformatf("%s, test mode set again", what));
      stop_clocks();
      set_test_mode_bit(1'b0, captured_bit);
      start_clocks();
      core_reset();
    end
  endtask

  task automatic test_mode_loop(input int column, input string name);
    int starts_before;
    cell_name = $sformatf("test mode, %s", name);
    for (int position = 0; position < 3 * tck_steps; position++)
      test_mode_case(column, position);
    next_request(1'b1, "end of loop", starts_before);
    finish_full_run(starts_before, "end of loop");
    loop_record();
    $display("tb_tap_resets: test mode against %s, %0d resets, %0d passed, %0d failed so far", name, 3 * tck_steps,
             passed, failed);
  endtask

  // ROW 3: BIST STATUS INTO jtag_tck
  // The run's done edge D is found from its start. TCK is moved so that its first edge after D comes at
  // (phase + 0.5) / tck_steps of a TCK period, and the reset starts in the middle of each core cycle from the one
  // before D to the one holding the second TCK edge after D, where the synchronizer's second flop takes done.
  task automatic status_case(input int column, input int phase, input int step, input bit last);
    real   done_edge;
    real   first_tck_edge;
    real   start;
    int    starts_before;
    int    done_before;
    int    done_expected;
    string what;

    what = $sformatf("phase %0d step %0d", phase, step);

    // TCK moved to its phase against D
    done_edge = run_start_time + DONE_EDGE * core_period;
    first_tck_edge = done_edge + (phase + 0.5) * TCK_PERIOD / tck_steps;
    while ($realtime + TCK_PERIOD / 2.0 + 4.0 * TCK_PERIOD <= first_tck_edge) tck_cycle(1'b0, 1'b0);
    #(first_tck_edge - TCK_PERIOD / 2.0 - 3.0 * TCK_PERIOD - $realtime);
    start = done_edge + (step + 0.5) * core_period;
    while (start - first_tck_edge - TCK_PERIOD * $floor((start - first_tck_edge) / TCK_PERIOD) < 0.1
           || first_tck_edge + TCK_PERIOD * $ceil((start - first_tck_edge) / TCK_PERIOD) - start < 0.1)
      start += 0.3;
    done_before = done_rises;
    done_expected = column == TRST_ONLY || step >= 0 ? 1 : 0;
    schedule_resets(column, start);
    fork
      apply_resets(column, start);
    join_none

    // First access after the reset, with TCK running on through it
    if (column == RST_ONLY) begin
      expect_status(CLEARED, $sformatf("%s, first read after rst_n", what), start + reset_length);
    end else begin
      while (!trst_released) tck_cycle(1'b0, 1'b0);
      leave_tap_reset(trst_release);
      expect_idcode($sformatf("%s, first access after jtag_trst_n", what));
      load_instruction(INSTRUCTION_BIST_STATUS);
      expect_status(column == TRST_ONLY ? ALL_PASS : CLEARED, $sformatf("%s, first read after the reset", what));
    end
    wait (reset_done);
    check(done_rises - done_before == done_expected && (done_expected == 0 || done_time - done_edge < 0.01),
          $sformatf("%s: done rose %0d times, last at %0.2f ns, expected %0d at %0.2f ns", what, done_rises - done_before,
                    done_time, done_expected, done_edge));

    // The result read again, or still gone, and no run after the reset
    expect_status(column == TRST_ONLY ? ALL_PASS : CLEARED, $sformatf("%s, second read", what));
    check(run_starts == starts_at_release, $sformatf("%s: a run started after the reset", what));
    if (column != TRST_ONLY)
      check(!bist_active, $sformatf("%s: BIST active after the reset", what));

    // Next transfer: a request edge, which starts the next case's run
    next_request(column == RST_ONLY, what, starts_before);
    if (last) finish_full_run(starts_before, "end of loop");
  endtask

  task automatic status_loop(input int column, input string name);
    int starts_before;
    int resets = 0;
    int last_step;
    cell_name = $sformatf("BIST status, %s", name);
    core_reset();
    next_request(1'b1, "start of loop", starts_before);
    for (int phase = 0; phase < tck_steps; phase++) begin
      last_step = int'($floor(((phase + 0.5) * TCK_PERIOD / tck_steps + TCK_PERIOD) / core_period));
      for (int step = -1; step <= last_step; step++) begin
        status_case(column, phase, step, phase == tck_steps - 1 && step == last_step);
        resets++;
      end
    end
    loop_record();
    $display("tb_tap_resets: BIST status against %s, %0d resets, %0d passed, %0d failed so far", name, resets,
             passed, failed);
  endtask

  // SEQUENCE
  string rows = "123";

  initial begin
    void'($value$plusargs("core_steps=%d", core_steps));
    void'($value$plusargs("tck_steps=%d", tck_steps));
    void'($value$plusargs("rows=%s", rows));
    wait (core_period > 0.0);
    $display("tb_tap_resets: core period %0.3f ns, rst_n %0.2f ns, jtag_trst_n %0.1f ns, %0d core steps, %0d TCK steps",
             core_period, reset_length, TRST_LENGTH, core_steps, tck_steps);

    // Both resets high from time zero; the TAP is brought to Run-Test/Idle by TMS
    repeat (50) @(posedge clk_core);
`ifdef NETLIST
    // The netlist starts unknown, and TMS alone cannot take an unknown TAP state to Test-Logic-Reset.
    schedule_resets(TRST_ONLY, $realtime);
    apply_resets(TRST_ONLY, $realtime);
`endif
    repeat (5) tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);

    for (int row = 1; row <= 3; row++) begin
      automatic bit selected = 1'b0;
      for (int i = 0; i < rows.len(); i++)
        if (int'(rows.getc(i)) == 48 + row) selected = 1'b1;
      if (!selected) continue;
      for (int column = RST_ONLY; column <= BOTH; column++) begin
        string name;
        name = column == RST_ONLY ? "rst_n" : column == TRST_ONLY ? "jtag_trst_n" : "both";
        case (row)
          1: request_loop(column, name);
          2: test_mode_loop(column, name);
          default: status_loop(column, name);
        endcase
      end
    end

    $display("tb_tap_resets: %0d core cycles, simulated time %0.1f us, %0d records", core_cycle, $realtime / 1000.0,
             records_checked);
    finish_run();
  end

  // WATCHDOG
  initial begin
    #30ms;
    $display("FAIL watchdog: run still going after 30 ms");
    failed++;
    finish_run();
  end

endmodule
