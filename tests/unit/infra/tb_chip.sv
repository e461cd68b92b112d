// Chip smoke bench: reset, host clock start, IDCODE, a full BIST run and test mode through the pins.
`timescale 1ns/1ps
module tb_chip;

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

  // The core period comes from +period_ns, with no default, so a run always names its grade.
  real core_period = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0)
      $fatal(1, "FAIL: no +period_ns, the core clock period of the run's speed grade");
    forever #(core_period / 2) clk_core = ~clk_core;
  end
  always #10.0 adc_clk = ~adc_clk;

  callanish_chip u_chip (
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

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic [31:0] seen, input logic [31:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: seen %h, expected %h", name, seen, expected);
    end
  endtask

  int host_edges = 0;
  always @(posedge host_clk) host_edges++;

  // JTAG
  logic tdo_sampled;

  task automatic tck_cycle(input logic tms_value, input logic tdi_value);
    jtag_tms = tms_value;
    jtag_tdi = tdi_value;
    #24;
    tdo_sampled = jtag_tdo;
    #1 jtag_tck = 1'b1;
    #25 jtag_tck = 1'b0;
  endtask

  task automatic load_instruction(input logic [3:0] value);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) tck_cycle(i == 3, value[i]);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask

  task automatic shift_data(input int length, input logic [31:0] value, output logic [31:0] captured);
    captured = '0;
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, value[i]);
      captured[i] = tdo_sampled;
    end
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask

  logic [31:0] data_out;
  int          polls;
  logic        mismatch;

  initial begin
    #1 jtag_trst_n = 1'b0;
    rst_n = 1'b0;
    repeat (20) @(posedge clk_core);
    #1 rst_n = 1'b1;
    #100 jtag_trst_n = 1'b1;
    tck_cycle(1'b0, 1'b0);

    // RESET AND HOST CLOCK
    repeat (100) @(posedge clk_core);
    check("host clock running after reset", {31'd0, host_edges > 15}, 1);

    // IDCODE
    shift_data(32, 32'h0, data_out);
    check("idcode at the pins", data_out, 32'h1CA1A001);

    // BIST
    load_instruction(4'b0110);
    shift_data(16, 32'h0, data_out);
    check("status before BIST", data_out, 32'h0);
    load_instruction(4'b0101);
    shift_data(1, 32'h1, data_out);
    load_instruction(4'b0110);
    polls = 0;
    do begin
      repeat (20) tck_cycle(1'b0, 1'b0);
      shift_data(16, 32'h0, data_out);
      polls++;
    end while (!data_out[0] && polls < 100);
    $display("BIST done after %0d status polls, status %h", polls, data_out[15:0]);
    check("BIST status at the pins", data_out, 32'h7FFF);

    // TEST MODE
    load_instruction(4'b0100);
    shift_data(1, 32'h1, data_out);
    mismatch = 1'b0;
    repeat (20) begin
      @(clk_core);
      #1 if (host_out_data !== 8'h00 || host_clk !== clk_core) mismatch = 1'b1;
    end
    check("test mode: scan outputs on the host pins, host clock from the core clock", {31'd0, mismatch}, 0);
    load_instruction(4'b1111);
    repeat (5) tck_cycle(1'b1, 1'b0);

    $display("chip: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time-out");
    $display("chip: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
