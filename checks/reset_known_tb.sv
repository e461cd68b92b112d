// Reset bench for a four-state run: no control output of the chip is unknown once both resets have been applied.
`timescale 1ns / 1ps

module reset_known_tb;

  localparam real ADC_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real TRST_NS = 200.0;         // over the 100 ns minimum of jtag_trst_n
  localparam real SETTLE_NS = 1000.0;
  localparam real WATCH_NS = 4000.0;

  // CHIP PINS
  logic        clk_core = 1'b0;
  logic        adc_clk = 1'b0;
  logic [13:0] adc_data = '0;
  logic        rst_n = 1'b1;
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

  // CLOCKS AND RESET LENGTH
  // The period comes from +period_ns, and a run without it stops rather than assume a grade. rst_n
  // is held for the minimum of that grade, 16 core cycles and at least four ADC cycles,
  // rounded up to 0.1 ns (136.2 ns at 8.51 ns, 128 ns at 8.0 ns).
  real core_period = 0.0;
  real reset_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0)
      $fatal(1, "FAIL: no +period_ns, the core clock period of the run's speed grade");
    reset_ns = 16.0 * core_period;
    if (reset_ns < 4.0 * ADC_PERIOD) reset_ns = 4.0 * ADC_PERIOD;
    reset_ns = $ceil(10.0 * reset_ns - 1.0e-6) / 10.0;
    $display("core period %0.3f ns, rst_n low for %0.1f ns", core_period, reset_ns);
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  always #(ADC_PERIOD / 2) adc_clk = ~adc_clk;
  always #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;

  // CHECKS
  // Sampled at every falling edge of clk_core, between the rising edges that move the outputs.
  int samples = 0;
  int unknown = 0;
  int host_clock_edges = 0;
  bit watching = 1'b0;

  task automatic expect_known(string name, logic [7:0] value, int width);
    string bits;
    if ($isunknown(value)) begin
      bits = $sformatf("%b", value);
      if (unknown < 10) $display("FAIL: %s is %s at %0.1f ns", name, bits.substr(8 - width, 7), $realtime);
      unknown++;
    end
  endtask

  always @(posedge host_clk) begin
    if (watching) host_clock_edges++;
  end

  always @(negedge clk_core) begin
    if (watching) begin
      samples++;
      expect_known("host_out_valid", {7'd0, host_out_valid}, 1);
      expect_known("host_clk", {7'd0, host_clk}, 1);
      expect_known("jtag_tdo", {7'd0, jtag_tdo}, 1);
      expect_known(host_out_valid === 1'b1 ? "host_out_data while valid" : "host_out_data while not valid",
                   host_out_data, 8);
    end
  end

  // Both resets fall after time zero, so that every asynchronous reset sees an edge before the first clock.
  initial begin
    realtime released;
    #1.0;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    fork
      #(reset_ns) rst_n = 1'b1;
      #(TRST_NS) jtag_trst_n = 1'b1;
    join
    released = $realtime;
    #(SETTLE_NS) watching = 1'b1;
    #(WATCH_NS) watching = 1'b0;
    $display("%0d samples from %0.0f ns to %0.0f ns, %0d unknown, %0d host_clk edges", samples,
             released + SETTLE_NS, released + SETTLE_NS + WATCH_NS, unknown, host_clock_edges);
    // A running link clock shows that the chip left reset, so a quiet chip cannot pass.
    if (samples == 0 || unknown != 0 || host_clock_edges == 0) begin
      $error("RESET FAIL: control outputs unknown after reset");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
