// Pin-level harness for chip benches: callanish_chip, its clocks, the link, the cases and the checks.

  localparam real ADC_PERIOD_NS = 20.0;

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

  `include "chip_link.svh"

  // TAP MODEL
  jtag_driver jtag (
    .core_cycle  (core_cycle),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo)
  );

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

  task automatic pulse_rst_n(input real length_ns);
    rst_n = 1'b0;
    #(length_ns * 1ns);
    rst_n = 1'b1;
    forget_state();
  endtask

  task automatic pulse_trst_n(input real length_ns);
    jtag_trst_n = 1'b0;
    #(length_ns * 1ns);
    jtag_trst_n = 1'b1;
    jtag.mark_reset();
  endtask

