// Clock and reset bench: synchronizer release, host clock start, link strobe and test mode.
`timescale 1ns/1ps
module tb_clock_reset;

  logic clk_core = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode_request = 1'b0;
  logic scan_en = 1'b0;

  logic test_mode;
  logic link_clk;
  logic link_strobe;
  logic adc_clk_fall;
  logic host_clk;
  logic core_rst_n;
  logic link_rst_n;
  logic adc_rst_n;

  // The core period comes from +period_ns, with no default, so a run always names its grade.
  real core_period = 0.0;
  real reset_ns;                           // rst_n minimum, 16 core and four ADC cycles

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0)
      $fatal(1, "FAIL: no +period_ns, the core clock period of the run's speed grade");
    reset_ns = 16.0 * core_period;
    if (reset_ns < 80.0) reset_ns = 80.0;
    reset_ns = $ceil(10.0 * reset_ns - 1.0e-6) / 10.0;
    forever #(core_period / 2) clk_core = ~clk_core;
  end
  always #10.0 adc_clk = ~adc_clk;

  clock_reset u_clock_reset (
    .clk_core          (clk_core),
    .adc_clk           (adc_clk),
    .rst_n             (rst_n),
    .test_mode_request (test_mode_request),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .link_clk          (link_clk),
    .link_strobe       (link_strobe),
    .adc_clk_fall      (adc_clk_fall),
    .host_clk          (host_clk),
    .core_rst_n        (core_rst_n),
    .link_rst_n        (link_rst_n),
    .adc_rst_n         (adc_rst_n)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic [31:0] seen, input logic [31:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: seen %0d, expected %0d", name, seen, expected);
    end
  endtask

  // EDGE COUNTERS
  // Core edges after the pin release, and host clock edges seen while a reset is still low.
  int   core_edges = 0;
  int   adc_edges = 0;
  int   core_release_edge = -1;
  int   adc_release_edge = -1;
  int   link_release_edge = -1;
  int   host_first_edge = -1;
  int   host_edges = 0;
  int   host_edges_in_reset = 0;
  int   strobe_errors = 0;
  int   strobe_checks = 0;
  logic counting = 1'b0;

  always @(posedge clk_core) begin
    if (counting) begin
      core_edges++;
    end
  end

  always @(posedge adc_clk) begin
    if (counting) begin
      adc_edges++;
    end
  end

  always @(posedge core_rst_n) begin
    if (counting && core_release_edge < 0) core_release_edge = core_edges;
  end

  always @(posedge adc_rst_n) begin
    if (counting && adc_release_edge < 0) adc_release_edge = adc_edges;
  end

  always @(posedge link_rst_n) begin
    if (counting && link_release_edge < 0) link_release_edge = core_edges;
  end

  always @(posedge host_clk) begin
    host_edges++;
    if (!test_mode && (!link_rst_n || !core_rst_n)) host_edges_in_reset++;
    if (counting && host_first_edge < 0) host_first_edge = core_edges;
  end

  // Sampled between core edges: the strobe must be high exactly in the cycles that end at a link clock rise.
  logic strobe_before;
  logic link_before;

  always @(negedge clk_core) begin
    if (core_rst_n && !test_mode) begin
      if (link_clk && !link_before) begin
        strobe_checks++;
        if (!strobe_before) strobe_errors++;
      end else if (strobe_before) begin
        strobe_errors++;
      end
    end
    strobe_before = link_strobe;
    link_before = link_clk;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  int   start_phase;
  logic mismatch;

  initial begin
    // RESET FROM A RANDOM PHASE
    start_phase = $urandom_range(0, 19);
    #(start_phase + 1);
    rst_n = 1'b0;
    #1 check("core reset asserted at once", {31'd0, core_rst_n}, 0);
    check("link reset asserted at once", {31'd0, link_rst_n}, 0);
    check("adc reset asserted at once", {31'd0, adc_rst_n}, 0);
    #(reset_ns - 1);
    check("host clock low in reset", {31'd0, host_clk}, 0);
    check("no host clock edge in reset", host_edges, 0);

    @(negedge clk_core);
    counting = 1'b1;
    rst_n = 1'b1;
    core_cycles(60);
    check("core reset released at the second edge", core_release_edge, 2);
    check("adc reset released at the second edge", {31'd0, adc_release_edge == 2}, 1);
    check("link reset after core reset", {31'd0, link_release_edge > core_release_edge}, 1);
    check("first host clock edge after both releases",
          {31'd0, host_first_edge > link_release_edge && host_first_edge > core_release_edge}, 1);
    check("no host clock edge while a reset is low", host_edges_in_reset, 0);
    $display("release: core at edge %0d, link at core edge %0d, first host_clk at core edge %0d",
             core_release_edge, link_release_edge, host_first_edge);

    // LINK STROBE AND CLOCK RATIO
    core_cycles(400);
    check("strobe errors", strobe_errors, 0);
    check("link clock rises every fourth core edge", {31'd0, strobe_checks >= 114 && strobe_checks <= 116}, 1);
    mismatch = 1'b0;
    repeat (100) begin
      @(adc_clk);
      #1 if (adc_clk_fall !== ~adc_clk) mismatch = 1'b1;
    end
    check("falling-edge branch inverted in function", {31'd0, mismatch}, 0);

    // RESET IN MID-TRAFFIC
    @(posedge link_clk);
    #2 rst_n = 1'b0;
    #1 check("resets asserted in mid-traffic", {29'd0, core_rst_n, link_rst_n, adc_rst_n}, 0);
    host_edges = 0;
    core_cycles(16);
    check("host clock stops with the reset", host_edges, 0);
    check("host clock low after the reset", {31'd0, host_clk}, 0);
    core_release_edge = -1;
    link_release_edge = -1;
    adc_release_edge = -1;
    host_first_edge = -1;
    @(negedge clk_core);
    core_edges = 0;
    adc_edges = 0;
    rst_n = 1'b1;
    core_cycles(60);
    $display("second release: core at edge %0d, link at core edge %0d, first host_clk at core edge %0d",
             core_release_edge, link_release_edge, host_first_edge);
    check("second release in order",
          {31'd0, core_release_edge == 2 && link_release_edge > 2 && host_first_edge > link_release_edge}, 1);
    check("no host clock edge while a reset is low after the second release", host_edges_in_reset, 0);

    // TEST MODE
    test_mode_request = 1'b1;
    #1 check("test mode buffered", {31'd0, test_mode}, 1);
    mismatch = 1'b0;
    repeat (40) begin
      @(clk_core);
      #1 if (link_clk !== clk_core || host_clk !== clk_core) mismatch = 1'b1;
    end
    check("link and host clocks follow the core clock", {31'd0, mismatch}, 0);
    mismatch = 1'b0;
    repeat (20) begin
      @(adc_clk);
      #1 if (adc_clk_fall !== adc_clk) mismatch = 1'b1;
    end
    check("falling-edge branch follows the ADC clock", {31'd0, mismatch}, 0);
    rst_n = 1'b0;
    #1 check("resets follow the pin low", {29'd0, core_rst_n, link_rst_n, adc_rst_n}, 0);
    #3 rst_n = 1'b1;
    #1 check("resets follow the pin high", {29'd0, core_rst_n, link_rst_n, adc_rst_n}, 7);

    $display("clock_reset: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
