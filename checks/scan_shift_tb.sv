// Scan shift bench: enters test mode through the TAP and flushes a marked pattern through all eight chains.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam int MARKER_START = 9;
  localparam int MARKER_BITS = 12;

  // CHIP PINS
  logic        clk_core = 1'b0;
  logic        adc_clk = 1'b0;
  logic [13:0] adc_data = '0;
  logic        rst_n = 1'b0;
  logic        sweep_sync = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  host_in_data = '0;
  logic        host_in_valid = 1'b0;
  wire  [7:0]  host_out_data;
  wire         host_out_valid;
  wire         host_clk;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;
  logic        jtag_trst_n = 1'b0;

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

  // TRACED CHAINS
  int length [CHAINS];
  int parity [CHAINS];
  int cycles;
  int longest;

  // Chain c gets 0011 repeated, with its own 12-bit marker from cycle 9, so a wrong length of any
  // size, a swapped chain or an inversion shows at the output.
  function automatic logic pattern_bit(int chain, int cycle);
    logic [MARKER_BITS-1:0] marker;
    marker = {4'b1011, 4'(chain), 4'(~chain)};
    if (cycle >= MARKER_START && cycle < MARKER_START + MARKER_BITS) begin
      return marker[cycle - MARKER_START];
    end
    return cycle[1];
  endfunction

  // TESTER CYCLES
  // Figures of the tester timing table, in ns from the start of each cycle
  real scan_period;
  real scan_force;
  real scan_strobe;
  real scan_rise;
  real scan_fall;
  real tap_period;
  real tap_force;
  real tck_rise;
  real tck_fall;

  function automatic real table_figure(string name);
    int picoseconds;
    if (!$value$plusargs({name, "_ps=%d"}, picoseconds)) $fatal(1, "FAIL: no +%s_ps", name);
    return picoseconds / 1000.0;
  endfunction

  // JTAG
  task automatic tck_cycle(logic tms, logic tdi);
    fork
      begin
        #(tap_force);
        jtag_tms = tms;
        jtag_tdi = tdi;
      end
      begin
        #(tck_rise) jtag_tck = 1'b1;
        #(tck_fall - tck_rise) jtag_tck = 1'b0;
      end
      #(tap_period);
    join
  endtask

  task automatic shift_register(logic [31:0] value, int bits);
    for (int i = 0; i < bits; i++) begin
      tck_cycle(i == bits - 1, value[i]);
    end
  endtask

  task automatic enter_test_mode();
    #(2 * tap_period) jtag_trst_n = 1'b1;
    #(tap_period);
    for (int i = 0; i < 5; i++) tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);                 // run-test/idle
    tck_cycle(1'b1, 1'b0);                 // select-DR
    tck_cycle(1'b1, 1'b0);                 // select-IR
    tck_cycle(1'b0, 1'b0);                 // capture-IR
    tck_cycle(1'b0, 1'b0);                 // shift-IR
    shift_register(32'b0100, 4);           // TEST_MODE, exit1-IR
    tck_cycle(1'b1, 1'b0);                 // update-IR
    tck_cycle(1'b1, 1'b0);                 // select-DR
    tck_cycle(1'b0, 1'b0);                 // capture-DR
    tck_cycle(1'b0, 1'b0);                 // shift-DR
    shift_register(32'b1, 1);              // test mode bit, exit1-DR
    tck_cycle(1'b1, 1'b0);                 // update-DR
    tck_cycle(1'b0, 1'b0);                 // run-test/idle
  endtask

  // SHIFT
  // Inputs change at the drive time and the outputs are strobed before the pulse, so the strobe of
  // cycle k sees what the pulses before it shifted out.
  logic [CHAINS-1:0] observed [MAX_CYCLES];

  task automatic shift(int count);
    for (int cycle = 1; cycle <= count; cycle++) begin
      fork
        begin
          #(scan_force);
          for (int chain = 0; chain < CHAINS; chain++) begin
            adc_data[chain] = pattern_bit(chain, cycle);
          end
        end
        begin
          #(scan_strobe);
          observed[cycle] = host_out_data;
        end
        begin
          #(scan_rise);
          clk_core = 1'b1;
          adc_clk = 1'b1;
          #(scan_fall - scan_rise);
          clk_core = 1'b0;
          adc_clk = 1'b0;
        end
        #(scan_period);
      join
    end
  endtask

  // Before the pulse of cycle k the chain's last flop holds the bit applied in cycle k - length.
  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int cycle = delay + 1; cycle <= cycles; cycle++) begin
      if (observed[cycle][chain] !== (pattern_bit(chain, cycle - delay) ^ parity[chain][0])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int failures = 0;
    scan_period = table_figure("scan_period");
    scan_force = table_figure("scan_force");
    scan_strobe = table_figure("scan_strobe");
    scan_rise = table_figure("scan_rise");
    scan_fall = table_figure("scan_fall");
    tap_period = table_figure("tap_period");
    tap_force = table_figure("tap_force");
    tck_rise = table_figure("tck_rise");
    tck_fall = table_figure("tck_fall");
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "FAIL: no +length%0d", chain);
      end
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), parity[chain])) begin
        parity[chain] = 0;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + MARKER_START + MARKER_BITS + 32;
    if (cycles >= MAX_CYCLES) $fatal(1, "FAIL: chains of %0d flops are longer than the bench allows", longest);

    enter_test_mode();
    rst_n = 1'b1;
    scan_en = 1'b1;
    #(scan_period);
    shift(cycles);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int found;
      errors = mismatches(chain, length[chain]);
      found = -1;
      for (int delay = 1; delay <= cycles - MARKER_START - MARKER_BITS; delay++) begin
        if (found < 0 && mismatches(chain, delay) == 0) found = delay;
      end
      $display("chain %0d: traced %0d flops, pattern seen after %0d shifts, %0d wrong bits",
               chain, length[chain], found, errors);
      if (errors != 0) failures++;
    end
    if (failures != 0) begin
      $display("SCAN FAIL: %0d of %0d chains do not shift", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

  initial begin
    #(1ms);
    $fatal(1, "FAIL: watchdog");
  end

endmodule
