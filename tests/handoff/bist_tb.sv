// Memory BIST on the hand-off netlist, started and read through the TAP in the integration notes' sequence.
`timescale 1ns / 1ps

module bist_tb;

  localparam int MEMORIES = 13;
  localparam int MAX_POLLS = 200;
  localparam logic [15:0] ALL_PASS = 16'h7FFF;

  int failures = 0;

  `include "handoff_pins.svh"

  callanish_chip dut (.*);

  // FUNCTIONAL CLOCKS
  initial begin
    read_core_period();
    forever #(core_period / 2) clk_core = ~clk_core;
  end
  always #10.0 adc_clk = ~adc_clk;

  `include "handoff_host.svh"

  // MEMORIES IN STATUS ORDER
  string memory_name [MEMORIES] = '{"u_capture", "u_bank_a0", "u_bank_a1", "u_bank_a2", "u_bank_a3", "u_bank_b0",
                                     "u_bank_b1", "u_bank_b2", "u_bank_b3", "u_input0", "u_input1", "u_twiddle",
                                     "u_window"};

  function automatic int memory_index(string name);
    for (int i = 0; i < MEMORIES; i++)
      if (memory_name[i] == name) return i;
    return -1;
  endfunction

  // STUCK BIT
  // +stuck_memory=NAME +stuck_bit=N holds one bit of that macro's data output at +stuck_value (1 by
  // default). The force takes the model's read register with that bit replaced, so the other bits
  // still read through. On the capture macro +stuck_port=B takes the read port instead of port A.
  int stuck_bit = 5;
  logic stuck_value = 1'b1;
  string stuck_port = "A";
  logic [31:0] stuck_mask = '0;

  function automatic logic [31:0] stuck(logic [31:0] read_data);
    return stuck_value ? read_data | stuck_mask : read_data & ~stuck_mask;
  endfunction

  task automatic apply_stuck_bit(string name);
    stuck_mask = 32'd1 << stuck_bit;
    case (name)
      "u_capture":
        if (stuck_port == "B")
          force dut.\u_core/u_capture/u_sram .B_DOUT = stuck(dut.\u_core/u_capture/u_sram .i_SRAM_2P_behavioral_bm_bist.dr_b_r);
        else
          force dut.\u_core/u_capture/u_sram .A_DOUT = stuck(dut.\u_core/u_capture/u_sram .i_SRAM_2P_behavioral_bm_bist.dr_a_r);
      "u_bank_a0": force dut.\u_core/u_bank_a0/u_sram .A_DOUT = stuck(dut.\u_core/u_bank_a0/u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r);
      "u_bank_a1": force dut.\u_core/u_bank_a1/u_sram .A_DOUT = stuck(dut.\u_core/u_bank_a1/u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r);
      "u_bank_a2": force dut.\u_core/u_bank_a2/u_sram .A_DOUT = stuck(dut.\u_core/u_bank_a2/u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r);
      "u_bank_a3": force dut.\u_core/u_bank_a3/u_sram .A_DOUT = stuck(dut.\u_core/u_bank_a3/u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r);
      "u_bank_b0": force dut.\u_core/u_bank_b0/u_sram .A_DOUT = stuck(dut.\u_core/u_bank_b0/u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r);
      "u_bank_b1": force dut.\u_core/u_bank_b1/u_sram .A_DOUT = stuck(dut.\u_core/u_bank_b1/u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r);
      "u_bank_b2": force dut.\u_core/u_bank_b2/u_sram .A_DOUT = stuck(dut.\u_core/u_bank_b2/u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r);
      "u_bank_b3": force dut.\u_core/u_bank_b3/u_sram .A_DOUT = stuck(dut.\u_core/u_bank_b3/u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r);
      "u_input0": force dut.\u_core/u_input0/u_sram .A_DOUT = stuck(dut.\u_core/u_input0/u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r);
      "u_input1": force dut.\u_core/u_input1/u_sram .A_DOUT = stuck(dut.\u_core/u_input1/u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r);
      "u_twiddle": force dut.\u_core/u_twiddle/u_sram .A_DOUT = stuck(dut.\u_core/u_twiddle/u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r);
      "u_window": force dut.\u_core/u_window/u_sram .A_DOUT = stuck(dut.\u_core/u_window/u_sram .i_SRAM_1P_behavioral_bm_bist.dr_r);
      default: $fatal(1, "FAIL: no memory %s", name);
    endcase
    $display("stuck bit: %s %s_DOUT[%0d] held at %b", name, name == "u_capture" ? stuck_port : "A", stuck_bit, stuck_value);
  endtask

  // BIST LENGTH
  // Taken from the BIST state register of the netlist, for the record and against the specification.
  localparam int ACTIVE_CYCLES = 5144;
  wire [2:0] bist_state = {dut.\u_core/u_mbist/state[2] , dut.\u_core/u_mbist/state[1] , dut.\u_core/u_mbist/state[0] };
  longint active_cycles = 0;
  longint active_first = -1;
  always @(posedge clk_core) begin
    if (bist_state !== 3'd0) begin
      active_cycles++;
      if (active_first < 0) active_first = core_cycle;
    end
  end

  // CHAINED SCANS
  // A scan from Run-Test/Idle or an Update state that stops in Update, so that the next one follows at
  // once. capture_cycle is the core cycle of its capture edge.
  longint capture_cycle = -1;

  task automatic scan_on(input bit instruction, input logic [31:0] value, input int bits, output logic [31:0] captured);
    tck_cycle(1'b1, 1'b0);
    if (instruction) tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    fork
      tck_cycle(1'b0, 1'b0);
      #(tap_rise) capture_cycle = core_cycle;
    join
    captured = '0;
    for (int i = 0; i < bits; i++) begin
      tck_cycle(i == bits - 1, value[i]);
      captured[i] = tdo_sampled;
    end
    tck_cycle(1'b1, 1'b0);
  endtask

  // SECOND REQUEST
  // With +again the first run passes with no fault, processing starts, and the level is lowered and
  // raised. BIST_STATUS is then read from the first capture that the TAP allows, the stuck bit is
  // applied while the request waits, and processing stops. Every read must show running alone until
  // the second run ends with the stuck memory's pass bit clear.
  localparam int MARCH_CYCLES = 10 * 512;
  localparam int MAX_AGAIN_CYCLES = 60000;

  task automatic second_request(input string stuck_memory, input logic [15:0] expected);
    logic [31:0] status;
    logic [31:0] captured;
    logic [15:0] bist_status;
    longint raise_cycle;
    longint stop_cycle = -1;
    longint first_capture = -1;
    longint done_cycle = -1;
    longint active_before;
    bit raised = 0;
    bit done = 0;
    int polls;
    int reads = 0;
    int waiting = 0;

    // Processing on, and a sweep started
    u_host.queue_write(6'h01, '{32'h1});
    u_host.wait_sent();
    polls = 0;
    do begin
      host_register(6'h02, status);
      polls++;
    end while ((status[0] !== 1'b1 || status[2] !== 1'b1) && polls < 20);
    $display("STATUS with processing on 0x%08h after %0d reads", status, polls);
    if (status[0] !== 1'b1 || status[2] !== 1'b1) $fatal(1, "FAIL: processing did not start (0x%08h)", status);
    sweep_sync = 1'b1;
    #(200ns) sweep_sync = 1'b0;
    #(2us);
    active_before = active_cycles;

    // Level lowered and raised, then BIST_STATUS at once
    load_instruction(4'b0101);
    write_data(32'h0, 1, captured);
    scan_on(1'b0, 32'h1, 1, captured);
    raise_cycle = core_cycle;
    scan_on(1'b1, {28'd0, 4'b0110}, 4, captured);
    if (captured[3:0] !== 4'b0001) begin
      $display("FAIL: instruction register captured %b, not 0001", captured[3:0]);
      failures++;
    end

    fork
      begin
        raised = 1;
        while (!done && core_cycle - raise_cycle < MAX_AGAIN_CYCLES) begin
          scan_on(1'b0, 32'h0, 16, captured);
          bist_status = captured[15:0];
          reads++;
          if (reads == 1) first_capture = capture_cycle - raise_cycle;
          if (bist_status[0] !== 1'b1) begin
            waiting++;
            if (bist_status !== 16'h8000) begin
              $display("FAIL: BIST_STATUS read %0d, captured %0d core cycles after the request, gives 0x%04h, expected 0x8000 (running alone)",
                       reads, capture_cycle - raise_cycle, bist_status);
              failures++;
            end
          end else if (stop_cycle < 0 || capture_cycle - stop_cycle < MARCH_CYCLES) begin
            $display("FAIL: BIST_STATUS read %0d, captured %0d core cycles after the request and %s, gives done with 0x%04h before the second run can end",
                     reads, capture_cycle - raise_cycle,
                     stop_cycle < 0 || capture_cycle < stop_cycle ? "before the stop" : $sformatf("%0d after the stop", capture_cycle - stop_cycle),
                     bist_status);
            failures++;
          end else begin
            done = 1;
            done_cycle = capture_cycle;
          end
        end
      end
      begin
        wait (raised);
        #(2us);
        apply_stuck_bit(stuck_memory);
        #(10us);
        host_register(6'h02, status);
        $display("STATUS with the request waiting 0x%08h", status);
        if (status[0] !== 1'b1 || status[2] !== 1'b1) begin
          $display("FAIL: processing stopped for the waiting request (0x%08h)", status);
          failures++;
        end
        u_host.queue_write(6'h01, '{32'h0});
        u_host.wait_sent();
        stop_cycle = core_cycle;
      end
    join

    $display("BIST_STATUS 0x%04h after %0d reads (%0d waiting), first capture %0d core cycles after the request, done %0d after the stop, BIST state active for %0d cycles in the second run",
             bist_status, reads, waiting, first_capture, done_cycle - stop_cycle, active_cycles - active_before);
    if (!done) $fatal(1, "FAIL: no done within %0d core cycles of the second request", MAX_AGAIN_CYCLES);
    if (first_capture * core_period > 12 * tap_period) begin
      $display("FAIL: first capture %0d core cycles after the request, later than the TAP allows", first_capture);
      failures++;
    end
    if (bist_status[14:0] !== expected[14:0]) begin
      $display("FAIL: second run gives 0x%04h, expected 0x%04h", bist_status, expected);
      failures++;
    end
    scan_on(1'b0, 32'h0, 16, captured);
    if (captured[15:0] !== expected) begin
      $display("FAIL: BIST_STATUS after the second run 0x%04h, expected 0x%04h", captured[15:0], expected);
      failures++;
    end
    if (active_cycles - active_before != ACTIVE_CYCLES) begin
      $display("FAIL: second run active for %0d cycles, the specification gives %0d", active_cycles - active_before, ACTIVE_CYCLES);
      failures++;
    end
  endtask

  initial begin
    string stuck_memory;
    string expect_fail;
    int failing;
    bit again;
    logic [15:0] expected;
    logic [15:0] first_expected;
    logic [31:0] status;
    logic [31:0] captured;
    logic [15:0] bist_status;
    longint request_cycle;
    longint done_cycle;
    int polls;

    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%b", stuck_value));
    void'($value$plusargs("stuck_port=%s", stuck_port));
    again = $test$plusargs("again");
    if ($value$plusargs("stuck_memory=%s", stuck_memory)) begin
      if (memory_index(stuck_memory) < 0) $fatal(1, "FAIL: +stuck_memory=%s names no memory", stuck_memory);
      if (!again) apply_stuck_bit(stuck_memory);
    end
    if (again && stuck_memory == "") $fatal(1, "FAIL: +again needs +stuck_memory");
    // The memory expected to fail is the stuck one, unless +expect_fail names another or "none".
    expect_fail = stuck_memory;
    void'($value$plusargs("expect_fail=%s", expect_fail));
    failing = expect_fail == "" || expect_fail == "none" ? -1 : memory_index(expect_fail);
    if (expect_fail != "" && expect_fail != "none" && failing < 0) $fatal(1, "FAIL: +expect_fail=%s names no memory", expect_fail);
    expected = failing < 0 ? ALL_PASS : ALL_PASS & ~(16'd1 << (2 + failing)) & ~16'd2;
    first_expected = again ? ALL_PASS : expected;

    // Power-up: rst_n and jtag_trst_n low with the clocks running
    #1 rst_n = 1'b0;
    #(400ns) rst_n = 1'b1;

    // 1. The host clears run and waits for STATUS.stopped
    u_host.wait_first_edge();
    u_host.queue_write(6'h01, '{32'h0});
    u_host.wait_sent();
    polls = 0;
    do begin
      host_register(6'h02, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 20);
    $display("STATUS before BIST 0x%08h after %0d reads", status, polls);
    if (status[1] !== 1'b1) $fatal(1, "FAIL: STATUS.stopped never set (0x%08h)", status);

    // 2. BIST_CONTROL, shift a 1
    // The notes do not say when jtag_trst_n is released; the board holds it low, so it is driven high here.
    jtag_trst_n = 1'b1;
    #(tap_period);
    load_instruction(4'b0101);
    write_data(32'h1, 1, captured);
    request_cycle = core_cycle;

    // 3. BIST_STATUS, read until done
    load_instruction(4'b0110);
    polls = 0;
    do begin
      repeat (20) tck_cycle(1'b0, 1'b0);
      write_data(32'h0, 16, captured);
      polls++;
      if (^captured[15:0] === 1'bx) begin
        $display("FAIL: BIST_STATUS read 0x%04h with unknown bits", captured[15:0]);
        failures++;
      end
    end while (captured[0] !== 1'b1 && polls < MAX_POLLS);
    done_cycle = core_cycle;
    bist_status = captured[15:0];
    $display("BIST_STATUS 0x%04h after %0d reads, %0d core cycles after the request, BIST state active for %0d cycles from cycle %0d",
             captured[15:0], polls, done_cycle - request_cycle, active_cycles, active_first);
    if (captured[0] !== 1'b1) $fatal(1, "FAIL: done not set after %0d reads", polls);
    if (captured[15:0] !== first_expected) begin
      $display("FAIL: BIST_STATUS 0x%04h, expected 0x%04h", captured[15:0], first_expected);
      failures++;
    end
    for (int i = 0; i < MEMORIES; i++)
      $display("memory %2d %s %s", i, memory_name[i], captured[2 + i] ? "pass" : "fail");
    if (active_cycles != ACTIVE_CYCLES) begin
      $display("FAIL: BIST active for %0d cycles, the specification gives %0d", active_cycles, ACTIVE_CYCLES);
      failures++;
    end

    if (again) begin
      second_request(stuck_memory, expected);
      bist_status = expected;
    end

    // 4. BIST_CONTROL, shift a 0, then the board holds jtag_trst_n low
    load_instruction(4'b0101);
    write_data(32'h0, 1, captured);
    if (captured[0] !== 1'b1) begin
      $display("FAIL: BIST_CONTROL captured %b, not the request level 1", captured[0]);
      failures++;
    end
    jtag_trst_n = 1'b0;

    // The tables are invalid after BIST, and the chip is stopped again.
    host_register(6'h02, status);
    $display("STATUS after BIST 0x%08h", status);
    if (status[1] !== 1'b1 || status[3] !== 1'b0 || status[4] !== 1'b0) begin
      $display("FAIL: STATUS after BIST 0x%08h, expected stopped, tables invalid and BIST inactive", status);
      failures++;
    end
    if (u_host.framing_errors != 0) failures++;

    $display("core cycles %0d, TCK cycles %0d, simulated time %0t", core_cycle, tck_cycles, $realtime);
    if (failures != 0) $fatal(1, "BIST FAIL: %0d checks", failures);
    $display("BIST PASS: status 0x%04h as expected", bist_status);
    $finish;
  end

  initial begin
    #(2ms);
    $fatal(1, "FAIL: time-out");
  end

endmodule
