// Reset bench for a four-state run: no control output of the chip is unknown once both resets have been applied.
`timescale 1ns / 1ps

module reset_known_tb;

  localparam real CORE_PERIOD = 8.51;
  localparam real ADC_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
  localparam real RESET_NS = 400.0;        // over the 136 ns minimum of rst_n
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

  // CLOCKS
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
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
    #1.0;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #(TRST_NS) jtag_trst_n = 1'b1;
    #(RESET_NS - TRST_NS) rst_n = 1'b1;
    #(SETTLE_NS) watching = 1'b1;
    #(WATCH_NS) watching = 1'b0;
    $display("%0d samples from %0.0f ns to %0.0f ns, %0d unknown, %0d host_clk edges", samples,
             RESET_NS + SETTLE_NS, RESET_NS + SETTLE_NS + WATCH_NS, unknown, host_clock_edges);
    // A running link clock shows that the chip left reset, so a quiet chip cannot pass.
    if (samples == 0 || unknown != 0 || host_clock_edges == 0) begin
      $error("RESET FAIL: control outputs unknown after reset");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
