// Scan capture on the hand-off netlist against the RTL: a random load, one capture pulse and the unload, flop by flop.
`timescale 1ns / 1ps

module scan_capture_tb;

  localparam int MAX_CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam int MAX_REPORTS = 20;
  localparam int UNCOMPARED_LIMIT = 8;

  int failures = 0;

  `include "handoff_pins.svh"

  // The netlist's module is renamed in the build copy, so that both designs take the same pins.
  callanish_chip_netlist net (.*);
  wire [7:0] rtl_host_out_data;
  wire       rtl_host_out_valid;
  wire       rtl_host_clk;
  wire       rtl_jtag_tdo;

  callanish_chip rtl (
    .host_out_data  (rtl_host_out_data),
    .host_out_valid (rtl_host_out_valid),
    .host_clk       (rtl_host_clk),
    .jtag_tdo       (rtl_jtag_tdo),
    .*
  );

  `include "capture_hooks.svh"

  // CHAIN DESCRIPTION
  int chains;
  int scan_in [MAX_CHAINS];
  int scan_out [MAX_CHAINS];
  int length [MAX_CHAINS];
  int longest = 0;

  task automatic read_plusargs();
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS)
      $fatal(1, "FAIL: no usable +chains");
    for (int chain = 0; chain < chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "FAIL: no usable +length%0d", chain);
      if (!$value$plusargs($sformatf("scan_in%0d=%%d", chain), scan_in[chain]) ||
          !$value$plusargs($sformatf("scan_out%0d=%%d", chain), scan_out[chain]))
        $fatal(1, "FAIL: no scan pins for chain %0d", chain);
      if (length[chain] > longest) longest = length[chain];
    end
    if (longest > MAX_CYCLES) $fatal(1, "FAIL: chains of %0d flops are longer than the bench allows", longest);
  endtask

  // TESTER CYCLE
  // Outputs are strobed before the pulse, so strobe k of the unload sees the flop k places from the
  // scan-out pin after a capture.
  logic [MAX_CHAINS-1:0] load_bits [MAX_CYCLES];
  logic [MAX_CHAINS-1:0] unload_bits [MAX_CYCLES];

  task automatic tester_cycle(input logic [MAX_CHAINS-1:0] scan_data, input logic enable, input bit pulse,
                              output logic [MAX_CHAINS-1:0] strobed);
    logic [13:0] value;
    logic [7:0] seen;
    value = adc_data;
    for (int chain = 0; chain < chains; chain++) value[scan_in[chain]] = scan_data[chain];
    scan_cycle(value, enable, pulse, seen);
    for (int chain = 0; chain < chains; chain++) strobed[chain] = seen[scan_out[chain]];
  endtask

  // The flop `shift` places from the scan-out pin holds the bit applied that many cycles after the
  // chain's first.
  function automatic logic loaded_value(int chain, int shift);
    return load_bits[longest - length[chain] + shift][chain];
  endfunction

  // COMPARE
  logic predicted [COMPARED];
  logic netlist_loaded [COMPARED];
  logic rtl_next [COMPARED];
  logic netlist_next [COMPARED];

  function automatic int compare(string what, logic seen [COMPARED], logic expected [COMPARED], bit from_unload);
    int count = 0;
    for (int i = 0; i < COMPARED; i++) begin
      logic value;
      value = from_unload ? unload_bits[hook_shift[i]][hook_chain[i]] : seen[i];
      if (value !== expected[i] || $isunknown(expected[i])) begin
        if (count < MAX_REPORTS)
          $display("FAIL %s: %s (chain %0d, %0d from scan-out) is %b, expected %b", what, hook_name[i], hook_chain[i],
                   hook_shift[i], value, expected[i]);
        count++;
      end
    end
    $display("%s: %0d of %0d flops differ", what, count, COMPARED);
    return count;
  endfunction

  initial begin
    int seed;
    int changed;
    logic [MAX_CHAINS-1:0] strobed;
    logic [31:0] captured;
    $timeformat(-9, 1, " ns", 0);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_plusargs();
    read_tester_cycles();
    hook_table();
    if (UNCOMPARED > UNCOMPARED_LIMIT)
      $fatal(1, "FAIL: %0d chain flops have no RTL register, more than the %0d allowed", UNCOMPARED, UNCOMPARED_LIMIT);

    // The RTL's own assertions do not hold for a random state.
    $assertoff(0, rtl);

    // Power-up: both resets low, clocks stopped. The memories start with the same random words in
    // both designs, so the RTL's registers that synthesis removed never turn unknown, which would
    // spread through its arithmetic.
    {host_in_data, host_in_valid, sweep_sync} = '0;
    fill_memories();
    copy_memories();
    #1 rst_n = 1'b0;
    #(4 * tap_period);

    // Reset state: every scan flop of the kit resets to 0, so this also checks each register's polarity.
    netlist_read(netlist_loaded);
    rtl_read(rtl_next);
    for (int i = 0; i < COMPARED; i++) predicted[i] = 1'b0;
    failures += compare("reset state in the netlist", netlist_loaded, predicted, 0);
    failures += compare("reset state in the RTL as the netlist stores it", rtl_next, predicted, 0);
    rst_n = 1'b1;

    // Test mode through the TAP, as for the flush
    #(2 * tap_period) jtag_trst_n = 1'b1;
    #(tap_period);
    load_instruction(4'b0100);
    write_data(32'h1, 1, captured);

    // LOAD
    // As load_unload gives it: scan_en high for one cycle without a pulse, then the shift cycles.
    tester_cycle('0, 1'b1, 1'b0, strobed);
    for (int cycle = 0; cycle < longest; cycle++) begin
      load_bits[cycle] = MAX_CHAINS'($urandom);
      tester_cycle(load_bits[cycle], 1'b1, 1'b1, strobed);
    end
    for (int i = 0; i < COMPARED; i++) predicted[i] = loaded_value(hook_chain[i], hook_shift[i]);

    // The loaded state as the description places it goes into the RTL registers. The first
    // synchronizer stages and the memories are in no chain, so the RTL takes the netlist's values.
    netlist_read(netlist_loaded);
    failures += compare("loaded state in the netlist", netlist_loaded, predicted, 0);
    rtl_load(predicted);
    copy_unscanned();
    copy_memories();

    // CAPTURE
    // One cycle with scan_en low, as the capture procedure gives it
    tester_cycle('0, 1'b0, 1'b1, strobed);
    rtl_read(rtl_next);
    netlist_read(netlist_next);

    // UNLOAD
    tester_cycle('0, 1'b1, 1'b0, strobed);
    for (int cycle = 0; cycle < longest; cycle++) tester_cycle('0, 1'b1, 1'b1, unload_bits[cycle]);

    // A capture that changed few flops would prove little about the description.
    changed = 0;
    for (int i = 0; i < COMPARED; i++) changed += rtl_next[i] !== predicted[i];
    $display("capture changed %0d of %0d flops", changed, COMPARED);
    if (changed < COMPARED / 10) begin
      $display("FAIL: the capture changed only %0d flops", changed);
      failures++;
    end
    failures += compare("captured state in the netlist against the RTL", netlist_next, rtl_next, 0);
    failures += compare("unloaded state against the RTL", netlist_next, rtl_next, 1);
    $display("capture: %0d flops compared, %0d chain flops without an RTL register, seed %0d", COMPARED, UNCOMPARED, seed);
    $display("scan pulses %0d (load %0d, capture 1, unload %0d), TCK cycles %0d, simulated time %0t", scan_pulses,
             longest, longest, tck_cycles, $realtime);
    if (failures != 0) $fatal(1, "SCAN CAPTURE FAIL: %0d differences", failures);
    $display("SCAN CAPTURE PASS: %0d flops", COMPARED);
    $finish;
  end

  initial begin
    #(2ms);
    $fatal(1, "FAIL: time-out");
  end

endmodule
