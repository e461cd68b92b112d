// BIST bench on the thirteen wrappers with the kit's SRAM models.
`timescale 1ns/1ps
module tb_mbist;

  logic clk_core = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.255 clk_core = ~clk_core;
  always #10 adc_clk = ~adc_clk;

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

  // BIST SEQUENCER
  logic              request_level = 1'b0;
  logic              stopped = 1'b1;
  logic              capture_on = 1'b0;
  logic              bist_request;
  logic              bist_active;
  logic              bist_done;
  logic              result_valid;
  logic [12:0]       result_pass;
  logic              bist_enable;
  logic              bist_clock_select;
  logic              bist_access;
  logic              bist_write;
  logic [8:0]        bist_address;
  logic [31:0]       bist_write_data;
  logic              capture_access;
  logic              capture_read;
  logic [31:0]       capture_a_read_data;
  logic [31:0]       capture_b_read_data;
  logic [12:1][31:0] memory_read_data;

  mbist u_mbist (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .request_level       (request_level),
    .stopped             (stopped),
    .capture_on          (capture_on),
    .bist_request        (bist_request),
    .bist_active         (bist_active),
    .bist_done           (bist_done),
    .result_valid        (result_valid),
    .result_pass         (result_pass),
    .bist_enable         (bist_enable),
    .bist_clock_select   (bist_clock_select),
    .bist_access         (bist_access),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_write_data     (bist_write_data),
    .capture_access      (capture_access),
    .capture_read        (capture_read),
    .capture_a_read_data (capture_a_read_data),
    .capture_b_read_data (capture_b_read_data),
    .memory_read_data    (memory_read_data)
  );

  // MEMORIES
  sram_2p_256x32 u_capture (
    .write_clock       (adc_clk),
    .write_rst_n       (rst_n),
    .core_clock        (clk_core),
    .core_rst_n        (rst_n),
    .scan_en           (1'b0),
    .bist_clock_select (bist_clock_select),
    .write_enable      (1'b0),
    .write_address     (8'd0),
    .write_data        (32'd0),
    .read_enable       (1'b0),
    .read_address      (8'd0),
    .read_data         (capture_b_read_data),
    .bist_enable       (bist_enable),
    .bist_a_access     (capture_access),
    .bist_a_write      (bist_write),
    .bist_a_address    (bist_address[7:0]),
    .bist_a_write_data (bist_write_data),
    .bist_a_read_data  (capture_a_read_data),
    .bist_b_access     (capture_read),
    .bist_b_address    (bist_address[7:0])
  );

`define SINGLE_PORT(NAME, INDEX) \
  sram_1p_512x32 NAME ( \
    .clock           (clk_core), \
    .rst_n           (rst_n), \
    .scan_en         (1'b0), \
    .enable          (1'b0), \
    .write           (1'b0), \
    .address         (9'd0), \
    .write_data      (32'd0), \
    .read_data       (memory_read_data[INDEX]), \
    .bist_enable     (bist_enable), \
    .bist_access     (bist_access), \
    .bist_write      (bist_write), \
    .bist_address    (bist_address), \
    .bist_write_data (bist_write_data) \
  );

  `SINGLE_PORT(u_bank_a0, 1)
  `SINGLE_PORT(u_bank_a1, 2)
  `SINGLE_PORT(u_bank_a2, 3)
  `SINGLE_PORT(u_bank_a3, 4)
  `SINGLE_PORT(u_bank_b0, 5)
  `SINGLE_PORT(u_bank_b1, 6)
  `SINGLE_PORT(u_bank_b2, 7)
  `SINGLE_PORT(u_bank_b3, 8)
  `SINGLE_PORT(u_input0, 9)
  `SINGLE_PORT(u_input1, 10)
  `SINGLE_PORT(u_twiddle, 11)
  `SINGLE_PORT(u_window, 12)

  // MONITORS
  int active_cycles = 0;
  int done_pulses = 0;
  int capture_a_writes = 0;
  int capture_b_reads = 0;
  int bank_writes = 0;

  always @(posedge clk_core) begin
    if (bist_active) active_cycles++;
    if (bist_done) done_pulses++;
    if (bist_access && bist_write) bank_writes++;
    if (capture_access && bist_write) capture_a_writes++;
    if (capture_read) capture_b_reads++;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic chip_reset();
    #1 rst_n = 1'b0;
    cycles(16);
    #1 rst_n = 1'b1;
  endtask

  logic [12:0] expected_pass;
  int          run_cycles;

  initial begin
    expected_pass = 13'h1FFF;
    if ($value$plusargs("expect_fail=%d", run_cycles)) begin
      expected_pass[run_cycles] = 1'b0;
    end

    // A REQUEST HELD THROUGH RESET STARTS NOTHING
    request_level = 1'b1;
    chip_reset();
    cycles(200);
    check("no start after rst_n with the request high", {30'd0, bist_request, bist_active}, 32'd0);
    check("no done after rst_n", done_pulses, 0);

    // A NEW REQUEST WAITS FOR STOPPED AND CAPTURE OFF
    request_level = 1'b0;
    cycles(10);
    stopped = 1'b0;
    request_level = 1'b1;
    cycles(10);
    check("request pending while running", {30'd0, bist_request, bist_active}, 32'd2);
    capture_on = 1'b1;
    stopped = 1'b1;
    cycles(10);
    check("request pending while capture is on", {30'd0, bist_request, bist_active}, 32'd2);
    active_cycles = 0;
    capture_on = 1'b0;
    cycles(3);
    check("run started", {30'd0, bist_request, bist_active}, 32'd1);

    // FIRST RUN
    wait (done_pulses == 1);
    cycles(2);
    run_cycles = active_cycles;
    $display("BIST run: %0d cycles active, %0d bank writes, %0d capture port A writes, %0d port B reads",
             run_cycles, bank_writes, capture_a_writes, capture_b_reads);
    check("run length within 5,120 to 5,200 cycles", {31'd0, run_cycles >= 5120 && run_cycles <= 5200}, 32'd1);
    check("bank writes", bank_writes, 2560);
    check("capture port A writes", capture_a_writes, 1280);
    check("capture port B reads", capture_b_reads, 1280);
    check("result valid", {31'd0, result_valid}, 32'd1);
    check("pass bits", {19'd0, result_pass}, {19'd0, expected_pass});
    check("ports released", {30'd0, bist_enable, bist_clock_select}, 32'd0);

    // A HELD REQUEST DOES NOT RUN AGAIN
    cycles(200);
    check("one run per request", done_pulses, 1);

    // SECOND REQUEST
    request_level = 1'b0;
    cycles(10);
    request_level = 1'b1;
    cycles(8);
    check("second run started", {31'd0, bist_active}, 32'd1);
    check("result invalid while running", {31'd0, result_valid}, 32'd0);
    check("pass bits held while running", {19'd0, result_pass}, {19'd0, expected_pass});
    wait (done_pulses == 2);
    cycles(2);
    check("second run pass bits", {19'd0, result_pass}, {19'd0, expected_pass});

    // RESET DURING A RUN
    request_level = 1'b0;
    cycles(10);
    request_level = 1'b1;
    cycles(1000);
    check("third run active", {31'd0, bist_active}, 32'd1);
    chip_reset();
    check("reset ends the run", {29'd0, bist_active, bist_enable, bist_clock_select}, 32'd0);
    cycles(200);
    check("no restart after reset", {30'd0, bist_request, bist_active}, 32'd0);
    check("no result after reset", {31'd0, result_valid}, 32'd0);

    // RESETS IN EACH CYCLE OF THE REQUEST HANDSHAKE
    // rst_n alone leaves the request high, a TAP reset alone drops it. Neither may start a run
    // afterwards, and a request seen before it dropped runs once at most.
    for (int offset = 0; offset < 8; offset++) begin
      request_level = 1'b0;
      cycles(10);
      request_level = 1'b1;
      cycles(offset);
      chip_reset();
      cycles(100);
      check($sformatf("rst_n %0d cycles into the request", offset), {30'd0, bist_request, bist_active}, 32'd0);
    end
    for (int offset = 0; offset < 8; offset++) begin
      request_level = 1'b0;
      cycles(10);
      done_pulses = 0;
      request_level = 1'b1;
      cycles(offset);
      request_level = 1'b0;
      cycles(5300);
      check($sformatf("TAP reset %0d cycles into the request", offset),
            {30'd0, bist_request, bist_active}, 32'd0);
      check($sformatf("at most one run for a request cut %0d cycles in", offset),
            {31'd0, done_pulses <= 1}, 32'd1);
    end

    $display("mbist: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL time-out");
    $display("mbist: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
