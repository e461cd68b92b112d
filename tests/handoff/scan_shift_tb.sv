// Scan flush on the hand-off netlist: every chain shifts 0011 and a walking one from its scan-in pad to its host output.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int STRIPES = 64;

  int failures = 0;

  `include "handoff_pins.svh"

  callanish_chip dut (.*);

  `include "handoff_host.svh"

  // Functional clocks, for the run after test mode
  bit functional = 0;
  initial begin
    read_core_period();
    forever #(core_period / 2) if (functional) clk_core = ~clk_core;
  end
  always #10.0 if (functional) adc_clk = ~adc_clk;

  // CHAIN DESCRIPTION
  int chains;
  int scan_in [MAX_CHAINS];
  int scan_out [MAX_CHAINS];
  int length [MAX_CHAINS];
  int lockups [MAX_CHAINS];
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
      if (!$value$plusargs($sformatf("lockups%0d=%%d", chain), lockups[chain])) lockups[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end
  endtask

  // PATTERN
  // 0011 repeated, then zeros with one 1 whose cycle differs from chain to chain, so a swapped
  // output or a length off by any amount shows.
  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < STRIPES) return cycle[1];
    return cycle == STRIPES + 8 + 3 * chain;
  endfunction

  // SHIFT
  // The tester clock drives clk_core and adc_clk in phase, in the protocol's scan cycle.
  logic [MAX_CHAINS-1:0] observed [MAX_CYCLES];
  int cycles;

  task automatic shift(int count);
    logic [13:0] value;
    logic [7:0] strobed;
    for (int cycle = 0; cycle < count; cycle++) begin
      value = adc_data;
      for (int chain = 0; chain < chains; chain++) value[scan_in[chain]] = pattern_bit(chain, cycle);
      scan_cycle(value, 1'b1, 1'b1, strobed);
      for (int chain = 0; chain < chains; chain++) observed[cycle][chain] = strobed[scan_out[chain]];
    end
  endtask

  // TEST MODE ENTRY
  // As the integration notes give it: clocks stopped, the TAP released, TEST_MODE loaded and its bit
  // set, the TAP left in Run-Test/Idle, then the tester clock.
  task automatic enter_test_mode();
    logic [31:0] captured;
    #(2 * tap_period) jtag_trst_n = 1'b1;
    #(tap_period);
    load_instruction(4'b0100);
    write_data(32'h1, 1, captured);
  endtask

  initial begin
    int first_one;
    logic [7:0] strobed;
    logic [31:0] chip_id;
    logic [31:0] status;
    $timeformat(-9, 1, " ns", 0);
    read_plusargs();
    read_tester_cycles();
    cycles = STRIPES + 8 + 3 * chains + longest + 16;
    if (cycles > MAX_CYCLES) $fatal(1, "FAIL: chains of %0d flops are longer than the bench allows", longest);

    // Power-up: both resets low, clocks stopped
    #1 rst_n = 1'b0;
    #(4 * tap_period) rst_n = 1'b1;
    // The host listens again from the reset that ends test mode; the host pins carry scan data until then.
    u_host.powered = 0;
    enter_test_mode();
    scan_cycle(adc_data, 1'b1, 1'b0, strobed);
    shift(cycles);

    // The bit applied in cycle k reaches the chain's last flop at the pulse of cycle k + length - 1,
    // and the strobe of the next cycle sees it.
    for (int chain = 0; chain < chains; chain++) begin
      int wrong;
      int unknown;
      wrong = 0;
      unknown = 0;
      first_one = -1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        logic expected;
        expected = cycle >= length[chain] ? pattern_bit(chain, cycle - length[chain]) : 1'bx;
        if (cycle >= STRIPES + length[chain] && observed[cycle][chain] === 1'b1 && first_one < 0)
          first_one = cycle - (STRIPES + 8 + 3 * chain);
        if (expected === 1'bx) continue;
        if (observed[cycle][chain] === 1'bx || observed[cycle][chain] === 1'bz) unknown++;
        else if (observed[cycle][chain] !== expected) wrong++;
      end
      $display("chain %0d: scan-in adc_data[%0d], scan-out host_out_data[%0d], %0d flops and %0d lockups, walking one out after %0d cycles, %0d wrong and %0d unknown bits",
               chain, scan_in[chain], scan_out[chain], length[chain], lockups[chain], first_one, wrong, unknown);
      if (wrong != 0 || unknown != 0 || first_one != length[chain]) failures++;
    end
    // LEAVING TEST MODE
    // As the integration notes give it: clocks stopped, the TAP reset by jtag_trst_n, then rst_n with
    // the functional clocks running. The chip must then answer on the host link as after power-up.
    jtag_trst_n = 1'b0;
    scan_en = 1'b0;
    #(2 * tap_period) rst_n = 1'b0;
    functional = 1;
    #(400ns) rst_n = 1'b1;
    u_host.wait_first_edge();
    host_register(6'h00, chip_id);
    host_register(6'h02, status);
    $display("after test mode: CHIP_ID 0x%08h, STATUS 0x%08h", chip_id, status);
    if (chip_id !== 32'h43414C31 || status !== 32'h00000002 || u_host.framing_errors != 0) begin
      $display("FAIL: after test mode CHIP_ID 0x%08h and STATUS 0x%08h, expected 0x43414c31 and 0x00000002", chip_id, status);
      failures++;
    end

    $display("shift cycles %0d, scan pulses %0d, TCK cycles %0d, simulated time %0t", cycles, scan_pulses, tck_cycles,
             $realtime);
    if (failures != 0) $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, chains);
    $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", chains, cycles);
    $finish;
  end

  initial begin
    #(2ms);
    $fatal(1, "FAIL: time-out");
  end

endmodule
