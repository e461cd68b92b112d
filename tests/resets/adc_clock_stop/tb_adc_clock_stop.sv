// Chip resets with adc_clk stopped through the whole of rst_n, and with adc_clk starting after it.
`timescale 1ns/1ps

module tb_adc_clock_stop;

`include "chip_harness.svh"

  // ADC DOMAIN RESET
`ifdef NETLIST
  wire adc_domain_reset_n = dut.\u_core/u_clock_reset/u_adc_reset_sync/u_bypass_mux .X;
  wire adc_stage = dut.\u_core/u_clock_reset/u_adc_reset_sync/stage ;
  wire adc_released = dut.\u_core/u_clock_reset/u_adc_reset_sync/released ;
`else
  wire adc_domain_reset_n = dut.u_core.u_clock_reset.u_adc_reset_sync.u_bypass_mux.X;
  wire adc_stage = dut.u_core.u_clock_reset.u_adc_reset_sync.stage;
  wire adc_released = dut.u_core.u_clock_reset.u_adc_reset_sync.released;
`endif

  int seed = 1;

  // Both synchronizer flops and the domain reset are low
  function automatic void check_adc_in_reset(input string what);
    check(adc_domain_reset_n === 1'b0 && adc_stage === 1'b0 && adc_released === 1'b0,
          $sformatf("%s: ADC reset synchronizer stage %b released %b, domain reset_n %b, expected all low", what,
                    adc_stage, adc_released, adc_domain_reset_n));
  endfunction

  // The domain reset stays low through ADC edge 1 and rises at edge 2 after the clock starts
  task automatic start_adc_clock_and_check(input string what);
    check_adc_in_reset($sformatf("%s, before adc_clk starts", what));
    start_adc_clock();
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      @(posedge adc_clk);
      #1ns;
      check(adc_domain_reset_n === (edge_number >= 2),
            $sformatf("%s: ADC domain reset_n %b after ADC edge %0d, expected %b", what, adc_domain_reset_n,
                      edge_number, edge_number >= 2));
    end
  endtask

  // STATUS with the ADC domain released and run clear: stopped, capture off
  task automatic check_capture_idle(input string what);
    logic [31:0] value;
    read_status(value);
    check(value[RUNNING] === 1'b0 && value[STOPPED] === 1'b1 && value[CAPTURE_ON] === 1'b0,
          $sformatf("%s: STATUS %08h before run is set, expected stopped with capture off", what, value));
  endtask

  // After the ADC domain is released: tables, set-up, a first capture and a first sweep
  task automatic first_sweep(input int slot, input string what);
    int entry;
    wait_cycles(50);
    check_capture_idle($sformatf("%s, ADC domain released", what));
    setup_slot(slot);
    check_capture_idle($sformatf("%s, tables loaded", what));
    start_run();

    // A sweep still playing from before the reset is cut, so the queued one starts at once
    adc.cut = 1;
    entry = play_sweep(slot);
    wait_sweep_end(entry);
    wait_records(SWEEP_CYCLES);
    expect_register(SWEEP_COUNT, 32'h1, 32'hFFFF_FFFF, what);
    stop_run();
    $display("%s: %s done at %.1f us, %0d passed, %0d failed so far", bench_name(), what, $realtime / 1000.0,
             checks_passed, checks_failed);
  endtask

  // ========================================================================
  // CASE B: ADC CLOCK STARTS AFTER RST_N
  // adc_clk has held one level since time zero; clk_core runs from its start state before rst_n falls.
  task automatic clock_after_reset();
    string what;
    what = $sformatf("adc_clk from %b after rst_n", adc_start_level);
    wait_cycles(32 + $urandom % 16);
    check(adc_edges == 0, $sformatf("%s: %0d adc_clk edges before rst_n", what, adc_edges));
    pulse_rst_n(reset_length_ns());
    status_after_reset(what);
    check_adc_in_reset($sformatf("%s, first STATUS read", what));
    wait_cycles(20 + $urandom % 200);
    start_adc_clock_and_check(what);
    first_sweep(0, what);
  endtask

  // ========================================================================
  // CASE A: ADC CLOCK STOPPED THROUGH RST_N
  // The clock stops mid-sweep with capture on, rst_n is low for its minimum length without an ADC edge,
  // and the clock starts again after the first STATUS read.
  task automatic clock_stopped_in_reset(input logic level, input int slot);
    string what;
    int entry;
    what = level ? "adc_clk stopped high through rst_n" : "adc_clk stopped low through rst_n";
    start_run();
    entry = play_sweep(slot);
    while (adc.log_cycle.size() <= entry)
      @(posedge clk_core);
    wait_cycles(1000 + $urandom % 2000);
    check(adc_domain_reset_n === 1'b1, $sformatf("%s: ADC domain in reset mid-sweep", what));
    stop_adc_clock(level);
    wait_cycles($urandom % 40);
    pulse_rst_n(reset_length_ns());
    status_after_reset(what);
    check_adc_in_reset($sformatf("%s, first STATUS read", what));
    wait_cycles(20 + $urandom % 200);
    start_adc_clock_and_check(what);
    first_sweep(slot, what);
  endtask

  // ========================================================================
  // MAIN
  // rst_n and jtag_trst_n start high. jtag_trst_n is pulsed first, so that test mode is off before rst_n.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    scan_en = 1'b0;
    adc_clock_on = 0;
    #1ns;
    $display("%s: clk_core period %.3f ns, rst_n %.2f ns, seed %0d, adc_clk held at %b from time zero", bench_name(),
             period_ns, reset_length_ns(), seed, adc_start_level);
    $display("%s: start state of the ADC reset synchronizer: stage %b released %b", bench_name(), adc_stage,
             adc_released);
    pulse_trst_n(100.0);

    clock_after_reset();
    clock_stopped_in_reset(1'b1, 1);
    clock_stopped_in_reset(1'b0, 2);
    wait_cycles(100);
    finish_bench();
  end

endmodule
