// TAP bench: IDCODE, BYPASS, test mode, BIST registers, resets and the TDO edge.
`timescale 1ns/1ps
module tb_jtag_tap;

  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b1;
  logic        tdo;
  logic        test_mode_request;
  logic        bist_request;
  logic        bist_running = 1'b0;
  logic        bist_result_valid = 1'b0;
  logic [12:0] bist_result_pass = '0;

  int passed = 0;
  int failed = 0;

  logic [3:0] revision;

  revision_id u_revision_id (
    .revision (revision)
  );

  jtag_tap u_tap (
    .jtag_tck          (tck),
    .jtag_tms          (tms),
    .jtag_tdi          (tdi),
    .jtag_trst_n       (trst_n),
    .jtag_tdo          (tdo),
    .test_mode_request (test_mode_request),
    .bist_request      (bist_request),
    .bist_running      (bist_running),
    .bist_result_valid (bist_result_valid),
    .bist_result_pass  (bist_result_pass),
    .revision          (revision)
  );

  task automatic check(input string name, input logic [31:0] seen, input logic [31:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: seen %h, expected %h", name, seen, expected);
    end
  endtask

  // TCK CYCLE
  // TMS and TDI change in the low phase, TDO is sampled just before the rising edge.
  logic tdo_sampled;

  task automatic clock_cycle(input logic tms_value, input logic tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    #24;
    tdo_sampled = tdo;
    #1 tck = 1'b1;
    #25 tck = 1'b0;
  endtask

  task automatic reset_by_tms();
    repeat (5) clock_cycle(1'b1, 1'b0);
  endtask

  task automatic goto_idle();
    clock_cycle(1'b0, 1'b0);
  endtask

  // From Run-Test/Idle, shift an instruction and return to Run-Test/Idle.
  task automatic shift_instruction(input logic [3:0] value, output logic [3:0] captured);
    clock_cycle(1'b1, 1'b0);
    clock_cycle(1'b1, 1'b0);
    clock_cycle(1'b0, 1'b0);
    clock_cycle(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      clock_cycle(i == 3, value[i]);
      captured[i] = tdo_sampled;
    end
    clock_cycle(1'b1, 1'b0);
    clock_cycle(1'b0, 1'b0);
  endtask

  // From Run-Test/Idle, shift a data register of the given length and return to Run-Test/Idle.
  task automatic shift_data(input int length, input logic [31:0] value, output logic [31:0] captured);
    captured = '0;
    clock_cycle(1'b1, 1'b0);
    clock_cycle(1'b0, 1'b0);
    clock_cycle(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      clock_cycle(i == length - 1, value[i]);
      captured[i] = tdo_sampled;
    end
    clock_cycle(1'b1, 1'b0);
    clock_cycle(1'b0, 1'b0);
  endtask

  logic [3:0]  instruction_out;
  logic [31:0] data_out;

  initial begin
    #1 trst_n = 1'b0;
    #99 trst_n = 1'b1;
    goto_idle();

    // IDCODE AFTER RESET
    shift_data(32, 32'h0, data_out);
    check("idcode after reset", data_out, 32'h1CA1A001);

    // IDCODE FIELDS
    // The version comes from the revision cells, so a metal change of revision_id alone moves it.
    check("idcode version from the revision cells", {28'd0, data_out[31:28]}, {28'd0, revision});
    check("idcode part and manufacturer", {4'd0, data_out[27:0]}, 32'h0CA1_A001);

    // INSTRUCTION CAPTURE
    shift_instruction(4'b1111, instruction_out);
    check("instruction capture", {28'd0, instruction_out}, 32'h1);

    // BYPASS
    shift_data(9, 32'h0A5, data_out);
    check("bypass delay", data_out, {23'd0, 8'hA5, 1'b0});
    shift_instruction(4'b0011, instruction_out);
    shift_data(9, 32'h15A, data_out);
    check("unused code is bypass", data_out, {22'd0, 9'h15A, 1'b0} & 32'h1FF);

    // IDCODE BY INSTRUCTION
    shift_instruction(4'b0001, instruction_out);
    shift_data(32, 32'hFFFF_FFFF, data_out);
    check("idcode by instruction", data_out, 32'h1CA1A001);

    // TEST MODE NEEDS INSTRUCTION AND BIT
    shift_instruction(4'b0100, instruction_out);
    check("test mode instruction alone", {31'd0, test_mode_request}, 32'h0);
    shift_data(1, 32'h1, data_out);
    check("test mode bit read before set", data_out, 32'h0);
    check("test mode on", {31'd0, test_mode_request}, 32'h1);
    shift_instruction(4'b1111, instruction_out);
    check("test mode bit alone", {31'd0, test_mode_request}, 32'h0);
    shift_instruction(4'b0100, instruction_out);
    check("test mode back with instruction", {31'd0, test_mode_request}, 32'h1);
    shift_data(1, 32'h0, data_out);
    check("test mode bit read", data_out, 32'h1);
    check("test mode cleared by bit", {31'd0, test_mode_request}, 32'h0);

    // TEST-LOGIC-RESET CLEARS
    shift_data(1, 32'h1, data_out);
    check("test mode on again", {31'd0, test_mode_request}, 32'h1);
    reset_by_tms();
    check("test mode cleared by TMS reset", {31'd0, test_mode_request}, 32'h0);
    goto_idle();
    shift_data(32, 32'h0, data_out);
    check("idcode after TMS reset", data_out, 32'h1CA1A001);
    shift_instruction(4'b0100, instruction_out);
    shift_data(1, 32'h0, data_out);
    check("test mode bit cleared by TMS reset", data_out, 32'h0);

    // BIST CONTROL
    shift_instruction(4'b0101, instruction_out);
    shift_data(1, 32'h1, data_out);
    check("bist request set", {31'd0, bist_request}, 32'h1);
    shift_data(1, 32'h1, data_out);
    check("bist request read", data_out, 32'h1);
    reset_by_tms();
    check("bist request cleared by TMS reset", {31'd0, bist_request}, 32'h0);
    goto_idle();
    shift_instruction(4'b0101, instruction_out);
    shift_data(1, 32'h1, data_out);
    #1 trst_n = 1'b0;
    #1 check("bist request cleared by trst", {31'd0, bist_request}, 32'h0);
    #98 trst_n = 1'b1;
    goto_idle();

    // BIST STATUS
    shift_instruction(4'b0110, instruction_out);
    bist_running = 1'b1;
    bist_result_pass = 13'h1ABC;
    repeat (3) clock_cycle(1'b0, 1'b0);
    shift_data(16, 32'h0, data_out);
    check("status while running", data_out, 32'h8000);
    bist_running = 1'b0;
    bist_result_valid = 1'b1;
    repeat (3) clock_cycle(1'b0, 1'b0);
    shift_data(16, 32'h0, data_out);
    check("status with a failure", data_out, {16'd0, 1'b0, 13'h1ABC, 1'b0, 1'b1});
    // A new run clears done, and its pass bits arrive as done rises again
    bist_result_valid = 1'b0;
    repeat (3) clock_cycle(1'b0, 1'b0);
    bist_result_pass = 13'h1FFF;
    bist_result_valid = 1'b1;
    repeat (3) clock_cycle(1'b0, 1'b0);
    shift_data(16, 32'h0, data_out);
    check("status all passed", data_out, 32'h7FFF);
    bist_result_valid = 1'b0;
    repeat (3) clock_cycle(1'b0, 1'b0);
    shift_data(16, 32'h0, data_out);
    check("status pass bits held back without valid", data_out, 32'h0);

    // TDO ON THE FALLING EDGE
    shift_instruction(4'b0001, instruction_out);
    clock_cycle(1'b1, 1'b0);
    clock_cycle(1'b0, 1'b0);
    clock_cycle(1'b0, 1'b0);
    begin
      logic before_rise;
      logic after_rise;
      logic after_fall;
      int   changes_at_rise;
      int   changes_at_fall;
      changes_at_rise = 0;
      changes_at_fall = 0;
      for (int i = 0; i < 31; i++) begin
        tms = 1'b0;
        tdi = 1'b0;
        #20 before_rise = tdo;
        #5 tck = 1'b1;
        #5 after_rise = tdo;
        #20 tck = 1'b0;
        #5 after_fall = tdo;
        if (after_rise !== before_rise) changes_at_rise++;
        if (after_fall !== after_rise) changes_at_fall++;
      end
      check("tdo never changes at the rising edge", changes_at_rise, 0);
      check("tdo changes at falling edges", {31'd0, changes_at_fall > 5}, 32'h1);
    end
    reset_by_tms();
    #30 check("tdo low outside shift", {31'd0, tdo}, 32'h0);

    $display("jtag_tap: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
