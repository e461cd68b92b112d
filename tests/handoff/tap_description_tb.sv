// Bench that applies the hand-off files to the TAP's RTL: the STIL set-up vectors and every ICL register.
`timescale 1ns/1ps
module tap_description_tb;

  logic        tck = 1'b0;
  logic        tms = 1'b0;
  logic        tdi = 1'b0;
  logic        trst_n = 1'b1;  // starts high, so the set-up's low level is an edge
  logic        tdo;
  logic        test_mode_request;
  logic        bist_request;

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
    .bist_running      (1'b0),
    .bist_result_valid (1'b0),
    .bist_result_pass  (13'd0),
    .revision          (revision)
  );

  task automatic check(input string name, input logic [31:0] seen, input logic [31:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: seen %0h, expected %0h", name, seen, expected);
    end
  endtask

  // TAP CYCLE
  // Every TCK cycle of the bench, the set-up vectors' and its own, has the protocol's times: inputs
  // change at the drive time, TDO is strobed before the rising edge, and the pulse follows.
  real period_ns;
  real force_ns;
  real strobe_ns;
  real rise_ns;
  real fall_ns;
  logic tdo_sampled;

  task automatic tap_cycle(input logic trst_value, input logic pulse, input logic tms_value, input logic tdi_value);
    fork
      begin
        #(force_ns);
        trst_n = trst_value;
        tms = tms_value;
        tdi = tdi_value;
      end
      begin
        #(strobe_ns);
        tdo_sampled = tdo;
      end
      begin
        if (pulse) begin
          #(rise_ns) tck = 1'b1;
          #(fall_ns - rise_ns) tck = 1'b0;
        end
      end
      #(period_ns);
    join
  endtask

  task automatic clock_cycle(input logic tms_value, input logic tdi_value);
    tap_cycle(1'b1, 1'b1, tms_value, tdi_value);
  endtask

  task automatic shift_instruction(input int length, input logic [31:0] code, output logic [31:0] captured);
    captured = '0;
    clock_cycle(1'b1, 1'b0);
    clock_cycle(1'b1, 1'b0);
    clock_cycle(1'b0, 1'b0);
    clock_cycle(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      clock_cycle(i == length - 1, code[i]);
      captured[i] = tdo_sampled;
    end
    clock_cycle(1'b1, 1'b0);
    clock_cycle(1'b0, 1'b0);
  endtask

  // Read the captured value over the stated length, then count the cycles a single 1 takes to
  // reach TDO, which is the register's real length.
  task automatic measure_data(input int length, output logic [31:0] captured, output int measured);
    captured = '0;
    measured = 0;
    clock_cycle(1'b1, 1'b0);
    clock_cycle(1'b0, 1'b0);
    clock_cycle(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      clock_cycle(1'b0, 1'b0);
      if (i < 32) captured[i] = tdo_sampled;
    end
    for (int k = 0; k <= 64; k++) begin
      clock_cycle(1'b0, k == 0);
      if (k > 0 && tdo_sampled === 1'b1 && measured == 0) measured = k;
    end
    clock_cycle(1'b1, 1'b0);
    clock_cycle(1'b1, 1'b0);
    clock_cycle(1'b0, 1'b0);
  endtask

  initial begin
    string folder;
    int setup_count;
    int register_count;
    int ir_length;
    int ir_capture;
    int period_ps;
    int force_ps;
    int strobe_ps;
    int rise_ps;
    int fall_ps;
    int handle;
    logic [3:0] vector;
    logic compare;
    logic expected;
    logic [31:0] code;
    logic [31:0] length;
    logic [31:0] known;
    logic [31:0] value;
    logic [31:0] captured;
    int measured;

    if (!$value$plusargs("folder=%s", folder) || !$value$plusargs("setup_count=%d", setup_count)
        || !$value$plusargs("register_count=%d", register_count) || !$value$plusargs("ir_length=%d", ir_length)
        || !$value$plusargs("ir_capture=%d", ir_capture) || !$value$plusargs("period_ps=%d", period_ps)
        || !$value$plusargs("force_ps=%d", force_ps) || !$value$plusargs("strobe_ps=%d", strobe_ps)
        || !$value$plusargs("rise_ps=%d", rise_ps) || !$value$plusargs("fall_ps=%d", fall_ps)) begin
      $display("FAIL: missing plusargs");
      $finish;
    end
    period_ns = period_ps / 1000.0;
    force_ns = force_ps / 1000.0;
    strobe_ns = strobe_ps / 1000.0;
    rise_ns = rise_ps / 1000.0;
    fall_ns = fall_ps / 1000.0;

    // SET-UP VECTORS
    handle = $fopen({folder, "/setup.vec"}, "r");
    if (handle == 0) begin
      $display("FAIL: no set-up vectors");
      $finish;
    end
    for (int i = 0; i < setup_count; i++) begin
      if ($fscanf(handle, "%b %b %b\n", vector, compare, expected) != 3) begin
        $display("FAIL: set-up vector %0d unreadable", i);
        failed++;
        break;
      end
      tap_cycle(vector[3], vector[2], vector[1], vector[0]);
      if (compare) check($sformatf("TDO strobe of set-up vector %0d", i), {31'd0, tdo_sampled}, {31'd0, expected});
    end
    $fclose(handle);
    check("test mode after test_setup", {31'd0, test_mode_request}, 32'd1);
    check("BIST request after test_setup", {31'd0, bist_request}, 32'd0);
    #(period_ns * 4);
    check("test mode held with TCK stopped", {31'd0, test_mode_request}, 32'd1);

    // EVERY INSTRUCTION CODE
    handle = $fopen({folder, "/registers.vec"}, "r");
    if (handle == 0) begin
      $display("FAIL: no register list");
      $finish;
    end
    for (int i = 0; i < register_count; i++) begin
      if ($fscanf(handle, "%h %h %h %h\n", code, length, known, value) != 4) begin
        $display("FAIL: register line %0d unreadable", i);
        failed++;
        break;
      end
      repeat (5) clock_cycle(1'b1, 1'b0);
      clock_cycle(1'b0, 1'b0);
      shift_instruction(ir_length, code, captured);
      check($sformatf("Capture-IR before code %0h", code), captured, ir_capture);
      measure_data(length, captured, measured);
      check($sformatf("length of the register of code %0h", code), measured, length);
      if (known != 0) begin
        check($sformatf("capture of the register of code %0h", code), captured, value);
      end
    end
    $fclose(handle);

    repeat (5) clock_cycle(1'b1, 1'b0);
    check("test mode after Test-Logic-Reset", {31'd0, test_mode_request}, 32'd0);

    $display("tap_description: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
