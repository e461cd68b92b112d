// Gated mbist and SRAM wrappers beside their release 2.1 copies, with the gates' hold and idle checks.
`timescale 1ns/1ps
module tb_mbist_gating;

  localparam int GATED = 0;
  localparam int REFERENCE = 1;
  localparam int REPORT_LIMIT = 8;
  localparam int TRACE_LIMIT = 1 << 15;

  logic clk_core = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  // Never a common edge, so each port A edge of the capture memory falls in a known core cycle
  always #4 clk_core = ~clk_core;
  always #10 adc_clk = ~adc_clk;

  int cycle = 0;
  always @(posedge clk_core) cycle <= cycle + 1;

  // SHARED INPUTS
  logic              request_level = 1'b0;
  logic              stopped = 1'b0;
  logic              capture_on = 1'b0;

  logic              function_enable [1:12];
  logic              function_write [1:12];
  logic [8:0]        function_address [1:12];
  logic [31:0]       function_write_data [1:12];
  logic              capture_write_enable = 1'b0;
  logic [7:0]        capture_write_address = '0;
  logic [31:0]       capture_write_data = '0;
  logic              capture_read_enable = 1'b0;
  logic [7:0]        capture_read_address = '0;

  // OUTPUTS OF BOTH COPIES
  // Index 0 is the gated copy, index 1 the release 2.1 copy. Memories 1 to 12 are the single-port
  // wrappers in mbist's order, the capture memory is the two-port wrapper.
  logic              bist_request [2];
  logic              bist_active [2];
  logic              bist_done [2];
  logic              result_valid [2];
  logic [12:0]       result_pass [2];
  logic              bist_enable [2];
  logic              bist_clock_select [2];
  logic              bist_access [2];
  logic              bist_write [2];
  logic [8:0]        bist_address [2];
  logic [31:0]       bist_write_data [2];
  logic              capture_access [2];
  logic              capture_read [2];
  logic [31:0]       capture_a_read_data [2];
  logic [31:0]       capture_b_read_data [2];
  logic [12:1][31:0] memory_read_data [2];

  `define MBIST_PINS(S) \
    .request_level       (request_level), \
    .stopped             (stopped), \
    .capture_on          (capture_on), \
    .bist_request        (bist_request[S]), \
    .bist_active         (bist_active[S]), \
    .bist_done           (bist_done[S]), \
    .result_valid        (result_valid[S]), \
    .result_pass         (result_pass[S]), \
    .bist_enable         (bist_enable[S]), \
    .bist_clock_select   (bist_clock_select[S]), \
    .bist_access         (bist_access[S]), \
    .bist_write          (bist_write[S]), \
    .bist_address        (bist_address[S]), \
    .bist_write_data     (bist_write_data[S]), \
    .capture_access      (capture_access[S]), \
    .capture_read        (capture_read[S]), \
    .capture_a_read_data (capture_a_read_data[S]), \
    .capture_b_read_data (capture_b_read_data[S]), \
    .memory_read_data    (memory_read_data[S])

  `define ONE_PORT_PINS(S, M) \
    .enable          (function_enable[M]), \
    .write           (function_write[M]), \
    .address         (function_address[M]), \
    .write_data      (function_write_data[M]), \
    .read_data       (memory_read_data[S][M]), \
    .bist_enable     (bist_enable[S]), \
    .bist_access     (bist_access[S]), \
    .bist_write      (bist_write[S]), \
    .bist_address    (bist_address[S]), \
    .bist_write_data (bist_write_data[S])

  `define TWO_PORT_PINS(S) \
    .write_clock       (adc_clk), \
    .write_rst_n       (rst_n), \
    .core_clock        (clk_core), \
    .core_rst_n        (rst_n), \
    .bist_clock_select (bist_clock_select[S]), \
    .write_enable      (capture_write_enable), \
    .write_address     (capture_write_address), \
    .write_data        (capture_write_data), \
    .read_enable       (capture_read_enable), \
    .read_address      (capture_read_address), \
    .read_data         (capture_b_read_data[S]), \
    .bist_enable       (bist_enable[S]), \
    .bist_a_access     (capture_access[S]), \
    .bist_a_write      (bist_write[S]), \
    .bist_a_address    (bist_address[S][7:0]), \
    .bist_a_write_data (bist_write_data[S]), \
    .bist_a_read_data  (capture_a_read_data[S]), \
    .bist_b_access     (capture_read[S]), \
    .bist_b_address    (bist_address[S][7:0])

  // DEVICES
  if (1) begin : gated
    mbist u_mbist (.clk (clk_core), .rst_n (rst_n), .scan_en (scan_en), `MBIST_PINS(0));
    sram_2p_256x32 u_capture (.scan_en (scan_en), `TWO_PORT_PINS(0));
    sram_1p_512x32 u_bank_a0 (.clock (clk_core), .rst_n (rst_n), .scan_en (scan_en), `ONE_PORT_PINS(0, 1));
    sram_1p_512x32 u_bank_a1 (.clock (clk_core), .rst_n (rst_n), .scan_en (scan_en), `ONE_PORT_PINS(0, 2));
    sram_1p_512x32 u_bank_a2 (.clock (clk_core), .rst_n (rst_n), .scan_en (scan_en), `ONE_PORT_PINS(0, 3));
    sram_1p_512x32 u_bank_a3 (.clock (clk_core), .rst_n (rst_n), .scan_en (scan_en), `ONE_PORT_PINS(0, 4));
    sram_1p_512x32 u_bank_b0 (.clock (clk_core), .rst_n (rst_n), .scan_en (scan_en), `ONE_PORT_PINS(0, 5));
    sram_1p_512x32 u_bank_b1 (.clock (clk_core), .rst_n (rst_n), .scan_en (scan_en), `ONE_PORT_PINS(0, 6));
    sram_1p_512x32 u_bank_b2 (.clock (clk_core), .rst_n (rst_n), .scan_en (scan_en), `ONE_PORT_PINS(0, 7));
    sram_1p_512x32 u_bank_b3 (.clock (clk_core), .rst_n (rst_n), .scan_en (scan_en), `ONE_PORT_PINS(0, 8));
    sram_1p_512x32 u_input0 (.clock (clk_core), .rst_n (rst_n), .scan_en (scan_en), `ONE_PORT_PINS(0, 9));
    sram_1p_512x32 u_input1 (.clock (clk_core), .rst_n (rst_n), .scan_en (scan_en), `ONE_PORT_PINS(0, 10));
    sram_1p_512x32 u_twiddle (.clock (clk_core), .rst_n (rst_n), .scan_en (scan_en), `ONE_PORT_PINS(0, 11));
    sram_1p_512x32 u_window (.clock (clk_core), .rst_n (rst_n), .scan_en (scan_en), `ONE_PORT_PINS(0, 12));
  end

  if (1) begin : reference
    mbist_r21 u_mbist (.clk (clk_core), .rst_n (rst_n), `MBIST_PINS(1));
    sram_2p_256x32_r21 u_capture (`TWO_PORT_PINS(1));
    sram_1p_512x32_r21 u_bank_a0 (.clock (clk_core), .rst_n (rst_n), `ONE_PORT_PINS(1, 1));
    sram_1p_512x32_r21 u_bank_a1 (.clock (clk_core), .rst_n (rst_n), `ONE_PORT_PINS(1, 2));
    sram_1p_512x32_r21 u_bank_a2 (.clock (clk_core), .rst_n (rst_n), `ONE_PORT_PINS(1, 3));
    sram_1p_512x32_r21 u_bank_a3 (.clock (clk_core), .rst_n (rst_n), `ONE_PORT_PINS(1, 4));
    sram_1p_512x32_r21 u_bank_b0 (.clock (clk_core), .rst_n (rst_n), `ONE_PORT_PINS(1, 5));
    sram_1p_512x32_r21 u_bank_b1 (.clock (clk_core), .rst_n (rst_n), `ONE_PORT_PINS(1, 6));
    sram_1p_512x32_r21 u_bank_b2 (.clock (clk_core), .rst_n (rst_n), `ONE_PORT_PINS(1, 7));
    sram_1p_512x32_r21 u_bank_b3 (.clock (clk_core), .rst_n (rst_n), `ONE_PORT_PINS(1, 8));
    sram_1p_512x32_r21 u_input0 (.clock (clk_core), .rst_n (rst_n), `ONE_PORT_PINS(1, 9));
    sram_1p_512x32_r21 u_input1 (.clock (clk_core), .rst_n (rst_n), `ONE_PORT_PINS(1, 10));
    sram_1p_512x32_r21 u_twiddle (.clock (clk_core), .rst_n (rst_n), `ONE_PORT_PINS(1, 11));
    sram_1p_512x32_r21 u_window (.clock (clk_core), .rst_n (rst_n), `ONE_PORT_PINS(1, 12));
  end

  // CHECK COUNTS
  int passed = 0;
  int failed = 0;
  int output_failures = 0;
  int register_failures = 0;
  int hold_failures = 0;
  int idle_failures = 0;
  int stimulus_failures = 0;

  function automatic void report(inout int count, input string what);
    failed++;
    count++;
    if (count <= REPORT_LIMIT) begin
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic void expect_true(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      report(stimulus_failures, what);
    end
  endfunction

  function automatic void compare_output(input string name, input logic [63:0] gated_value,
                                         input logic [63:0] reference_value);
    if (gated_value !== reference_value) begin
      report(output_failures, $sformatf("output %s is %0h, 2.1 has %0h", name, gated_value, reference_value));
    end else begin
      passed++;
    end
  endfunction

  function automatic void compare_register(input string name, input logic [63:0] gated_value,
                                           input logic [63:0] reference_value);
    if (gated_value !== reference_value) begin
      report(register_failures, $sformatf("%s is %0h, 2.1 has %0h", name, gated_value, reference_value));
    end else begin
      passed++;
    end
  endfunction

  // SAMPLE POINTS
  // Registers and outputs are sampled 1 ns after each rising edge, before the bench moves any input or
  // reset. Gate enables are sampled 3 ns after each falling edge, in the low phase in which a gate's
  // latch is open, so the enable seen there is what the gate passes at the next rising edge. A hold
  // check takes that enable and the 2.1 register in the samples on either side of that edge. A fault
  // changes the forced enable 1 ns after the falling edge.
  event core_sample;
  event port_a_sample;
  int   core_samples = 0;
  int   port_a_samples = 0;
  bit   core_checking = 1'b0;
  bit   port_a_checking = 1'b0;
  bit   core_reset_seen = 1'b0;
  bit   port_a_reset_seen = 1'b0;
  logic port_a_clock;

  assign port_a_clock = reference.u_capture.port_a_clock;

  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
    port_a_reset_seen = 1'b1;
  end

  // A check needs two samples with no reset between them.
  always @(posedge clk_core) begin
    #1;
    core_checking = rst_n && !core_reset_seen;
    core_reset_seen = !rst_n;
    -> core_sample;
  end

  always @(posedge port_a_clock) begin
    #1;
    port_a_checking = rst_n && !port_a_reset_seen;
    port_a_reset_seen = !rst_n;
    -> port_a_sample;
  end

  always @(negedge clk_core) begin
    #3;
    sample_core_enables();
    record_core_trace();
    core_samples++;
  end

  always @(negedge port_a_clock) begin
    #3;
    sample_port_a_enables();
    record_port_a_trace();
    port_a_samples++;
  end

  // REGISTER CHECKS
  // A register outside every gate and load enable: both copies agree.
  `define UNGATED(SAMPLE, CHECKING, PATH) \
    always @(SAMPLE) begin \
      if (CHECKING) begin \
        compare_register(`"PATH`", 64'({gated.PATH}), 64'({reference.PATH})); \
      end \
    end

  // A register behind a gate or load enable: 2.1 keeps it in every cycle in which that enable was off,
  // and both copies agree.
  `define BEHIND(SAMPLE, CHECKING, ENABLE, PATH) \
    always @(SAMPLE) begin \
      logic [63:0] previous; \
      if (CHECKING) begin \
        if (!(ENABLE) && 64'({reference.PATH}) !== previous) begin \
          report(hold_failures, $sformatf("%s changes in 2.1 while %s is off", `"PATH`", `"ENABLE`")); \
        end else begin \
          passed++; \
        end \
        compare_register(`"PATH`", 64'({gated.PATH}), 64'({reference.PATH})); \
      end \
      previous = 64'({reference.PATH}); \
    end

  // A register that the specification lists as unread until its next load: compared only in a cycle
  // in which its reader takes it.
  `define UNREAD(SAMPLE, CHECKING, READ, PATH) \
    always @(SAMPLE) begin \
      if (CHECKING && (READ)) begin \
        compare_register(`"PATH`", 64'({gated.PATH}), 64'({reference.PATH})); \
      end \
    end

  // GATE ENABLES
  // The enables as the gates and load enables see them in the low phase before each rising edge.
  logic       sequencer_on;
  logic       collar_on [1:12];
  logic       read_load_on [1:12];
  logic       port_a_collar_on;
  logic       a_read_load_on;
  logic       port_b_collar_on;
  logic       b_read_load_on;
  logic       address_on [1:12];
  logic       write_data_on [1:12];
  logic       port_a_input_on;
  logic       port_b_address_on;

  // 2.1 flags of a read at the coming edge, for the read registers' load enables one cycle later
  logic       read_coming [1:12];
  logic       read_before [1:12];
  logic       a_read_coming = 1'b0;
  logic       a_read_before = 1'b0;
  logic       b_read_coming = 1'b0;
  logic       b_read_before = 1'b0;

  `define SAMPLE_ONE_PORT(M, NAME) \
    collar_on[M] = gated.NAME.collar_clock_enable | scan_en; \
    read_load_on[M] = gated.NAME.read_return; \
    address_on[M] = gated.NAME.address_clock_enable | scan_en; \
    write_data_on[M] = gated.NAME.write_data_clock_enable | scan_en; \
    read_before[M] = read_coming[M]; \
    read_coming[M] = reference.NAME.read_q | reference.NAME.bist_read_q;

  function automatic void sample_core_enables();
    sequencer_on = gated.u_mbist.sequencer_clock_enable | scan_en;
    `SAMPLE_ONE_PORT(1, u_bank_a0)
    `SAMPLE_ONE_PORT(2, u_bank_a1)
    `SAMPLE_ONE_PORT(3, u_bank_a2)
    `SAMPLE_ONE_PORT(4, u_bank_a3)
    `SAMPLE_ONE_PORT(5, u_bank_b0)
    `SAMPLE_ONE_PORT(6, u_bank_b1)
    `SAMPLE_ONE_PORT(7, u_bank_b2)
    `SAMPLE_ONE_PORT(8, u_bank_b3)
    `SAMPLE_ONE_PORT(9, u_input0)
    `SAMPLE_ONE_PORT(10, u_input1)
    `SAMPLE_ONE_PORT(11, u_twiddle)
    `SAMPLE_ONE_PORT(12, u_window)
    port_b_collar_on = gated.u_capture.port_b_collar_clock_enable | scan_en;
    b_read_load_on = gated.u_capture.b_read_return;
    port_b_address_on = gated.u_capture.port_b_address_clock_enable | scan_en;
    b_read_before = b_read_coming;
    b_read_coming = reference.u_capture.b_enable_q | reference.u_capture.b_bist_access_q;
  endfunction

  function automatic void sample_port_a_enables();
    port_a_collar_on = gated.u_capture.port_a_collar_clock_enable | scan_en;
    a_read_load_on = gated.u_capture.a_read_return;
    port_a_input_on = gated.u_capture.port_a_input_clock_enable | scan_en;
    a_read_before = a_read_coming;
    a_read_coming = reference.u_capture.a_bist_read_q;
  endfunction

  initial begin
    for (int m = 1; m <= 12; m++) begin
      read_coming[m] = 1'b0;
      read_before[m] = 1'b0;
    end
  end

  // FAULTS
  // +gate names an enable and +fault forces it low, high, or shut one cycle early. Two more show the
  // remaining checks failing: address_load holds u_bank_a0's address register at its reset value, as if
  // its load enable never opened, and expected_pass expects the stuck memory to pass. An early fault takes
  // enable(t) & enable(t+1) from the trace of a clean run of the same stimulus, which follows only the
  // 2.1 copy, so a faulty gated copy does not change it. Bit order of the core trace: sequencer,
  // u_bank_a0's collar and read load, the capture memory's port B collar and read load, u_bank_a0's
  // address and write data gates, the port B address gate; of the port A trace: port A collar, read
  // load and input gate.
  localparam int CORE_TRACED = 8;
  localparam int PORT_A_TRACED = 3;

  string                    fault_gate = "";
  string                    fault = "";
  string                    trace_path = "";
  logic                     fault_value = 1'b0;
  int                       fault_bit = -1;
  int                       traced_cycles;
  bit                       fault_port_a = 1'b0;
  logic [CORE_TRACED-1:0]   core_trace [TRACE_LIMIT];
  logic [PORT_A_TRACED-1:0] port_a_trace [TRACE_LIMIT];

  initial begin
    void'($value$plusargs("gate=%s", fault_gate));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("trace=%s", trace_path));
    for (int t = 0; t < TRACE_LIMIT; t++) begin
      core_trace[t] = '0;
      port_a_trace[t] = '0;
    end
    if (fault != "" && fault != "low" && fault != "high" && fault != "early") begin
      $fatal(1, "unknown fault %s", fault);
    end
    if (fault == "early") begin
      if (trace_path == "") begin
        $fatal(1, "fault early needs +trace=<file> from a clean run");
      end
      $readmemb({trace_path, ".core"}, core_trace);
      $readmemb({trace_path, ".port_a"}, port_a_trace);
      traced_cycles = 0;
      for (int t = 0; t < TRACE_LIMIT; t++) begin
        traced_cycles += int'(core_trace[t][0]) + int'(port_a_trace[t][0]);
      end
      if (traced_cycles < 1000) begin
        $fatal(1, "no enable trace in %s", trace_path);
      end
    end
    fault_value = (fault == "high");
    if (fault != "") begin
      case (fault_gate)
        "sequencer": begin
          fault_bit = 0;
          force gated.u_mbist.sequencer_clock_enable = fault_value;
        end
        "collar": begin
          fault_bit = 1;
          force gated.u_bank_a0.collar_clock_enable = fault_value;
        end
        "read_load": begin
          fault_bit = 2;
          force gated.u_bank_a0.read_return = fault_value;
        end
        "port_b_collar": begin
          fault_bit = 3;
          force gated.u_capture.port_b_collar_clock_enable = fault_value;
        end
        "port_b_read_load": begin
          fault_bit = 4;
          force gated.u_capture.b_read_return = fault_value;
        end
        "address": begin
          fault_bit = 5;
          force gated.u_bank_a0.address_clock_enable = fault_value;
        end
        "write_data": begin
          fault_bit = 6;
          force gated.u_bank_a0.write_data_clock_enable = fault_value;
        end
        "port_b_address": begin
          fault_bit = 7;
          force gated.u_capture.port_b_address_clock_enable = fault_value;
        end
        "port_a_collar": begin
          fault_bit = 0;
          fault_port_a = 1'b1;
          force gated.u_capture.port_a_collar_clock_enable = fault_value;
        end
        "port_a_read_load": begin
          fault_bit = 1;
          fault_port_a = 1'b1;
          force gated.u_capture.a_read_return = fault_value;
        end
        "port_a_input": begin
          fault_bit = 2;
          fault_port_a = 1'b1;
          force gated.u_capture.port_a_input_clock_enable = fault_value;
        end
        "address_load": begin
          if (fault != "low") $fatal(1, "address_load takes only fault low");
          force gated.u_bank_a0.address_q = '0;
        end
        "expected_pass": begin
          if (fault != "low") $fatal(1, "expected_pass takes only fault low");
        end
        default: begin
          $fatal(1, "unknown gate %s", fault_gate);
        end
      endcase
      $display("fault: %s forced %s", fault_gate, fault);
    end
  end

  always @(negedge clk_core) begin
    if (fault == "early" && !fault_port_a) begin
      #1;
      fault_value = core_trace[core_samples][fault_bit] & core_trace[core_samples + 1][fault_bit];
    end
  end

  always @(negedge port_a_clock) begin
    if (fault == "early" && fault_port_a) begin
      #1;
      fault_value = port_a_trace[port_a_samples][fault_bit] & port_a_trace[port_a_samples + 1][fault_bit];
    end
  end

  function automatic void record_core_trace();
    if (fault == "" && core_samples < TRACE_LIMIT) begin
      core_trace[core_samples] = {port_b_address_on, write_data_on[1], address_on[1], b_read_load_on, port_b_collar_on,
                                  read_load_on[1], collar_on[1], sequencer_on};
    end
  endfunction

  function automatic void record_port_a_trace();
    if (fault == "" && port_a_samples < TRACE_LIMIT) begin
      port_a_trace[port_a_samples] = {port_a_input_on, a_read_load_on, port_a_collar_on};
    end
  endfunction

  // IDLE STATES
  // The sequencer gate is off while the 2.1 sequencer is idle with no start and no reset just left, and
  // the collar gates are off in func with no BIST; each is checked on its enable and on its gated clock.
  // A read register's load enable is off unless its macro read at the edge before, or the edge is the
  // first after reset.
  int  sequencer_edges = 0;
  int  sequencer_edges_seen = 0;
  bit  sequencer_idle = 1'b0;
  int  collar_edges = 0;
  int  collar_edges_seen = 0;
  int  idle_cycles = 0;
  bit  collars_idle = 1'b0;
  logic after_reset = 1'b1;

  always @(posedge gated.u_mbist.sequencer_clock) sequencer_edges++;
  always @(posedge gated.u_bank_a0.collar_clock) collar_edges++;
  always @(posedge gated.u_capture.port_b_collar_clock) collar_edges++;

  always @(posedge clk_core or negedge rst_n) begin
    after_reset <= !rst_n;
  end

  always @(negedge clk_core) begin
    #3.5;
    sequencer_idle = rst_n && !after_reset && !reference.u_mbist.bist_active
                     && !reference.u_mbist.start;
    collars_idle = rst_n && !reference.u_mbist.bist_enable && !reference.u_mbist.bist_clock_select;
    if (rst_n) begin
      if (sequencer_idle) begin
        idle_cycles++;
        if (sequencer_on) report(idle_failures, "sequencer gate on in idle");
        else passed++;
      end
      if (collars_idle) begin
        for (int m = 1; m <= 12; m++) begin
          if (collar_on[m]) report(idle_failures, $sformatf("collar gate of memory %0d on in func", m));
          else passed++;
        end
        if (port_b_collar_on) report(idle_failures, "port B collar gate on in func");
        else passed++;
      end
      for (int m = 1; m <= 12; m++) begin
        if (!read_before[m] && !after_reset) begin
          if (read_load_on[m]) report(idle_failures, $sformatf("read load of memory %0d on with no read", m));
          else passed++;
        end
      end
      if (!b_read_before && !after_reset) begin
        if (b_read_load_on) report(idle_failures, "port B read load on with no read");
        else passed++;
      end
    end
    sequencer_edges_seen = sequencer_edges;
    collar_edges_seen = collar_edges;
  end

  always @(core_sample) begin
    if (rst_n && sequencer_idle) begin
      if (sequencer_edges != sequencer_edges_seen) report(idle_failures, "sequencer clock ran in idle");
      else passed++;
    end
    if (rst_n && collars_idle) begin
      if (collar_edges != collar_edges_seen) report(idle_failures, "collar clock ran in func");
      else passed++;
    end
  end

  int   port_a_edges = 0;
  int   port_a_edges_seen = 0;
  bit   port_a_idle = 1'b0;
  logic port_a_after_reset = 1'b1;

  always @(posedge gated.u_capture.port_a_collar_clock) port_a_edges++;

  always @(posedge port_a_clock or negedge rst_n) begin
    port_a_after_reset <= !rst_n;
  end

  always @(negedge port_a_clock) begin
    #3.5;
    port_a_idle = rst_n && !reference.u_mbist.bist_enable && !reference.u_mbist.bist_clock_select;
    if (port_a_idle) begin
      if (port_a_collar_on) report(idle_failures, "port A collar gate on in func");
      else passed++;
    end
    if (rst_n && !a_read_before && !port_a_after_reset) begin
      if (a_read_load_on) report(idle_failures, "port A read load on with no read");
      else passed++;
    end
    port_a_edges_seen = port_a_edges;
  end

  always @(port_a_sample) begin
    if (rst_n && port_a_idle) begin
      if (port_a_edges != port_a_edges_seen) report(idle_failures, "port A collar clock ran in func");
      else passed++;
    end
  end

  // INPUT GATES IN IDLE
  // A wrapper is idle in func with no access at the coming edge and its read flags low, and the capture
  // memory's idle state takes the terms of both ports. The registers behind an input gate load in every
  // cycle in 2.1, so with the gate stuck on they still match, and only these checks see it.
  int  input_idle_cycles = 0;
  int  port_a_input_idle_cycles = 0;
  int  port_b_address_idle_cycles = 0;
  bit  wrappers_in_func;

  always @(negedge clk_core) begin
    #3.5;
    wrappers_in_func = rst_n && !after_reset && !reference.u_mbist.bist_enable
                       && !reference.u_mbist.bist_clock_select;
    if (wrappers_in_func) begin
      for (int m = 1; m <= 12; m++) begin
        if (!function_enable[m] && !read_before[m]) begin
          input_idle_cycles++;
          if (address_on[m]) report(idle_failures, $sformatf("address gate of memory %0d on in idle", m));
          else passed++;
          if (write_data_on[m]) report(idle_failures, $sformatf("write data gate of memory %0d on in idle", m));
          else passed++;
        end
      end
      if (!capture_read_enable && !capture_write_enable && !b_read_before && !a_read_before) begin
        port_b_address_idle_cycles++;
        if (port_b_address_on) report(idle_failures, "port B address gate on in idle");
        else passed++;
      end
    end
  end

  always @(negedge port_a_clock) begin
    #3.5;
    if (rst_n && !port_a_after_reset && !reference.u_mbist.bist_enable && !reference.u_mbist.bist_clock_select
        && !capture_write_enable && !capture_read_enable && !a_read_before && !b_read_before) begin
      port_a_input_idle_cycles++;
      if (port_a_input_on) report(idle_failures, "port A input gate on in idle");
      else passed++;
    end
  end

  // MBIST REGISTERS
  `UNGATED(core_sample, core_checking, u_mbist.u_request_sync.meta)
  `UNGATED(core_sample, core_checking, u_mbist.u_request_sync.q)
  `UNGATED(core_sample, core_checking, u_mbist.request_previous)
  `UNGATED(core_sample, core_checking, u_mbist.bist_request)
  `UNGATED(core_sample, core_checking, u_mbist.state)
  `UNGATED(core_sample, core_checking, u_mbist.bist_done)
  `UNGATED(core_sample, core_checking, u_mbist.result_valid)
  `UNGATED(core_sample, core_checking, u_mbist.result_pass)
  `UNREAD(core_sample, core_checking, reference.u_mbist.bist_active, u_mbist.wait_count)
  `UNGATED(core_sample, core_checking, u_mbist.bist_clock_select)
  `UNGATED(core_sample, core_checking, u_mbist.bist_enable)
  `BEHIND(core_sample, core_checking, sequencer_on, u_mbist.element)
  `BEHIND(core_sample, core_checking, sequencer_on, u_mbist.address)
  `BEHIND(core_sample, core_checking, sequencer_on, u_mbist.second_operation)
  `BEHIND(core_sample, core_checking, sequencer_on, u_mbist.bist_access)
  `BEHIND(core_sample, core_checking, sequencer_on, u_mbist.bist_write)
  `BEHIND(core_sample, core_checking, sequencer_on, u_mbist.bist_address)
  `BEHIND(core_sample, core_checking, sequencer_on, u_mbist.access_data)
  `BEHIND(core_sample, core_checking, sequencer_on, u_mbist.capture_access)
  `BEHIND(core_sample, core_checking, sequencer_on, u_mbist.capture_read)
  `BEHIND(core_sample, core_checking, sequencer_on, u_mbist.memory_compare)
  `BEHIND(core_sample, core_checking, sequencer_on, u_mbist.capture_compare)
  `BEHIND(core_sample, core_checking, sequencer_on, u_mbist.compare_expected)

  `define COMPARE_REGISTERS(INSTANCE) \
    `BEHIND(core_sample, core_checking, sequencer_on, u_mbist.INSTANCE.mismatch) \
    `BEHIND(core_sample, core_checking, sequencer_on, u_mbist.INSTANCE.fail)

  `COMPARE_REGISTERS(u_compare_capture_a)
  `COMPARE_REGISTERS(u_compare_capture_b)
  `COMPARE_REGISTERS(g_compare[1].u_compare)
  `COMPARE_REGISTERS(g_compare[2].u_compare)
  `COMPARE_REGISTERS(g_compare[3].u_compare)
  `COMPARE_REGISTERS(g_compare[4].u_compare)
  `COMPARE_REGISTERS(g_compare[5].u_compare)
  `COMPARE_REGISTERS(g_compare[6].u_compare)
  `COMPARE_REGISTERS(g_compare[7].u_compare)
  `COMPARE_REGISTERS(g_compare[8].u_compare)
  `COMPARE_REGISTERS(g_compare[9].u_compare)
  `COMPARE_REGISTERS(g_compare[10].u_compare)
  `COMPARE_REGISTERS(g_compare[11].u_compare)
  `COMPARE_REGISTERS(g_compare[12].u_compare)

  // SINGLE-PORT WRAPPER REGISTERS
  `define ONE_PORT_REGISTERS(M, NAME) \
    `UNGATED(core_sample, core_checking, NAME.enable_q) \
    `UNGATED(core_sample, core_checking, NAME.write_q) \
    `UNGATED(core_sample, core_checking, NAME.read_q) \
    `UNREAD(core_sample, core_checking, reference.NAME.enable_q && !reference.NAME.bist_enable_q, NAME.address_q) \
    `UNREAD(core_sample, core_checking, reference.NAME.write_q && !reference.NAME.bist_enable_q, NAME.write_data_q) \
    `UNGATED(core_sample, core_checking, NAME.bist_enable_q) \
    `BEHIND(core_sample, core_checking, collar_on[M], NAME.bist_access_q) \
    `BEHIND(core_sample, core_checking, collar_on[M], NAME.bist_write_q) \
    `BEHIND(core_sample, core_checking, collar_on[M], NAME.bist_read_q) \
    `BEHIND(core_sample, core_checking, collar_on[M], NAME.bist_address_q) \
    `BEHIND(core_sample, core_checking, collar_on[M], NAME.bist_write_data_q) \
    `BEHIND(core_sample, core_checking, read_load_on[M], NAME.read_data)

  `ONE_PORT_REGISTERS(1, u_bank_a0)
  `ONE_PORT_REGISTERS(2, u_bank_a1)
  `ONE_PORT_REGISTERS(3, u_bank_a2)
  `ONE_PORT_REGISTERS(4, u_bank_a3)
  `ONE_PORT_REGISTERS(5, u_bank_b0)
  `ONE_PORT_REGISTERS(6, u_bank_b1)
  `ONE_PORT_REGISTERS(7, u_bank_b2)
  `ONE_PORT_REGISTERS(8, u_bank_b3)
  `ONE_PORT_REGISTERS(9, u_input0)
  `ONE_PORT_REGISTERS(10, u_input1)
  `ONE_PORT_REGISTERS(11, u_twiddle)
  `ONE_PORT_REGISTERS(12, u_window)

  // TWO-PORT WRAPPER REGISTERS
  `UNGATED(port_a_sample, port_a_checking, u_capture.a_enable_q)
  `UNREAD(port_a_sample, port_a_checking, reference.u_capture.a_enable_q && !reference.u_capture.a_bist_enable_q,
          u_capture.a_address_q)
  `UNREAD(port_a_sample, port_a_checking, reference.u_capture.a_enable_q && !reference.u_capture.a_bist_enable_q,
          u_capture.a_write_data_q)
  `UNGATED(port_a_sample, port_a_checking, u_capture.a_bist_enable_q)
  `BEHIND(port_a_sample, port_a_checking, port_a_collar_on, u_capture.a_bist_access_q)
  `BEHIND(port_a_sample, port_a_checking, port_a_collar_on, u_capture.a_bist_write_q)
  `BEHIND(port_a_sample, port_a_checking, port_a_collar_on, u_capture.a_bist_read_q)
  `BEHIND(port_a_sample, port_a_checking, port_a_collar_on, u_capture.a_bist_address_q)
  `BEHIND(port_a_sample, port_a_checking, port_a_collar_on, u_capture.a_bist_write_data_q)
  `BEHIND(port_a_sample, port_a_checking, a_read_load_on, u_capture.bist_a_read_data)
  `UNGATED(core_sample, core_checking, u_capture.b_enable_q)
  `UNREAD(core_sample, core_checking, reference.u_capture.b_enable_q && !reference.u_capture.b_bist_enable_q,
          u_capture.b_address_q)
  `UNGATED(core_sample, core_checking, u_capture.b_bist_enable_q)
  `BEHIND(core_sample, core_checking, port_b_collar_on, u_capture.b_bist_access_q)
  `BEHIND(core_sample, core_checking, port_b_collar_on, u_capture.b_bist_address_q)
  `BEHIND(core_sample, core_checking, b_read_load_on, u_capture.read_data)

  // OUTPUTS
  always @(core_sample) begin
    if (core_checking) begin
      compare_output("bist_request", 64'(bist_request[GATED]), 64'(bist_request[REFERENCE]));
      compare_output("bist_active", 64'(bist_active[GATED]), 64'(bist_active[REFERENCE]));
      compare_output("bist_done", 64'(bist_done[GATED]), 64'(bist_done[REFERENCE]));
      compare_output("result_valid", 64'(result_valid[GATED]), 64'(result_valid[REFERENCE]));
      compare_output("result_pass", 64'(result_pass[GATED]), 64'(result_pass[REFERENCE]));
      compare_output("bist_enable", 64'(bist_enable[GATED]), 64'(bist_enable[REFERENCE]));
      compare_output("bist_clock_select", 64'(bist_clock_select[GATED]), 64'(bist_clock_select[REFERENCE]));
      compare_output("bist_access", 64'(bist_access[GATED]), 64'(bist_access[REFERENCE]));
      compare_output("bist_write", 64'(bist_write[GATED]), 64'(bist_write[REFERENCE]));
      compare_output("bist_address", 64'(bist_address[GATED]), 64'(bist_address[REFERENCE]));
      compare_output("bist_write_data", 64'(bist_write_data[GATED]), 64'(bist_write_data[REFERENCE]));
      compare_output("capture_access", 64'(capture_access[GATED]), 64'(capture_access[REFERENCE]));
      compare_output("capture_read", 64'(capture_read[GATED]), 64'(capture_read[REFERENCE]));
      compare_output("capture read_data", 64'(capture_b_read_data[GATED]), 64'(capture_b_read_data[REFERENCE]));
      for (int m = 1; m <= 12; m++) begin
        compare_output($sformatf("memory %0d read_data", m), 64'(memory_read_data[GATED][m]),
                       64'(memory_read_data[REFERENCE][m]));
      end
    end
  end

  always @(port_a_sample) begin
    if (port_a_checking) begin
      compare_output("capture bist_a_read_data", 64'(capture_a_read_data[GATED]), 64'(capture_a_read_data[REFERENCE]));
    end
  end

  // MEMORY CONTENTS
  // Both copies' arrays are compared after each stretch of the sequence.
  task automatic compare_arrays(input string when);
    int differences;
    differences = 0;
    `define ONE_PORT_ARRAY(NAME) \
      for (int word = 0; word < 512; word++) begin \
        if (gated.NAME.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word] \
            !== reference.NAME.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word]) differences++; \
      end
    `ONE_PORT_ARRAY(u_bank_a0)
    `ONE_PORT_ARRAY(u_bank_a1)
    `ONE_PORT_ARRAY(u_bank_a2)
    `ONE_PORT_ARRAY(u_bank_a3)
    `ONE_PORT_ARRAY(u_bank_b0)
    `ONE_PORT_ARRAY(u_bank_b1)
    `ONE_PORT_ARRAY(u_bank_b2)
    `ONE_PORT_ARRAY(u_bank_b3)
    `ONE_PORT_ARRAY(u_input0)
    `ONE_PORT_ARRAY(u_input1)
    `ONE_PORT_ARRAY(u_twiddle)
    `ONE_PORT_ARRAY(u_window)
    for (int word = 0; word < 256; word++) begin
      if (gated.u_capture.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[word]
          !== reference.u_capture.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[word]) differences++;
    end
    if (differences != 0) begin
      report(output_failures, $sformatf("%0d memory words differ from 2.1 %s", differences, when));
    end else begin
      passed++;
    end
  endtask

  // STIMULUS
  // Functional traffic on every memory while the chip runs, addresses and data that keep moving with
  // every enable low while it does not. The addresses stay in a few words so that reads find data.
  bit traffic = 1'b0;
  int one_port_reads = 0;
  int capture_reads = 0;
  int capture_writes = 0;

  initial begin
    for (int m = 1; m <= 12; m++) begin
      function_enable[m] = 1'b0;
      function_write[m] = 1'b0;
      function_address[m] = '0;
      function_write_data[m] = '0;
    end
  end

  always @(posedge clk_core) begin
    #2;
    for (int m = 1; m <= 12; m++) begin
      function_enable[m] = traffic && ($urandom_range(2) == 0);
      function_write[m] = 1'($urandom_range(1));
      function_address[m] = ($urandom_range(7) == 0) ? 9'd77 : 9'($urandom_range(15));
      function_write_data[m] = $urandom;
      if (function_enable[m] && !function_write[m]) one_port_reads++;
    end
    capture_read_enable = traffic && ($urandom_range(2) == 0);
    capture_read_address = ($urandom_range(7) == 0) ? 8'd77 : 8'($urandom_range(15));
    if (capture_read_enable) capture_reads++;
  end

  always @(posedge adc_clk) begin
    #2;
    capture_write_enable = traffic && ($urandom_range(1) == 0);
    capture_write_address = ($urandom_range(7) == 0) ? 8'd77 : 8'($urandom_range(15));
    capture_write_data = $urandom;
    if (capture_write_enable) capture_writes++;
  end

  task automatic next_cycle();
    @(posedge clk_core);
    #2;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic chip_reset();
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
  endtask

  // The chip stops before BIST and runs again after it.
  task automatic run_chip(input int count);
    stopped = 1'b0;
    traffic = 1'b1;
    wait_cycles(count);
  endtask

  task automatic stop_chip(input int count);
    traffic = 1'b0;
    wait_cycles(2);
    stopped = 1'b1;
    wait_cycles(count);
  endtask

  task automatic pulse_request();
    request_level = 1'b0;
    wait_cycles(10);
    request_level = 1'b1;
  endtask

  int done_count = 0;
  int read_data_changes = 0;
  logic [12:1][31:0] read_data_before = '0;

  always @(negedge clk_core) begin
    if (bist_done[REFERENCE]) done_count++;
    for (int m = 1; m <= 12; m++) begin
      if (memory_read_data[REFERENCE][m] != read_data_before[m]) read_data_changes++;
    end
    read_data_before = memory_read_data[REFERENCE];
  end

  task automatic wait_done(input int count, input string run);
    int limit;
    limit = 6000;
    while (limit > 0 && done_count < count) begin
      next_cycle();
      limit--;
    end
    expect_true(limit > 0, $sformatf("%s ends", run));
  endtask

  // SEQUENCE
  string       stuck_memory = "";
  logic [12:0] expected_pass = 13'h1FFF;
  string       memory_names [13] = '{"u_capture", "u_bank_a0", "u_bank_a1", "u_bank_a2", "u_bank_a3", "u_bank_b0",
                                     "u_bank_b1", "u_bank_b2", "u_bank_b3", "u_input0", "u_input1", "u_twiddle",
                                     "u_window"};

  initial begin
    void'($value$plusargs("stuck_memory=%s", stuck_memory));
    for (int m = 0; m < 13; m++) begin
      if (memory_names[m] == stuck_memory) expected_pass[m] = 1'b0;
    end
    if (stuck_memory != "" && expected_pass == 13'h1FFF) begin
      $fatal(1, "no memory named %s", stuck_memory);
    end
    if ($test$plusargs("gate=expected_pass")) begin
      expected_pass = 13'h1FFF;
    end

    // Reset falls after time zero, so that registers on a gated clock see its edge.
    #2 rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);

    // Functional traffic, then idle in func
    run_chip(800);
    traffic = 1'b0;
    wait_cycles(300);
    compare_arrays("after functional traffic");

    // A request waits while the chip runs and while capture is on
    request_level = 1'b1;
    run_chip(40);
    expect_true(bist_request[REFERENCE] && !bist_active[REFERENCE], "request pending while the chip runs");
    capture_on = 1'b1;
    stop_chip(10);
    expect_true(bist_request[REFERENCE] && !bist_active[REFERENCE], "request pending while capture is on");
    capture_on = 1'b0;
    wait_cycles(3);
    expect_true(bist_active[REFERENCE], "first run started");

    // First run
    wait_done(1, "first run");
    wait_cycles(2);
    expect_true(result_valid[REFERENCE] && result_pass[REFERENCE] == expected_pass,
                $sformatf("first run pass bits %h, expected %h", result_pass[REFERENCE], expected_pass));
    compare_arrays("after the first run");

    // Traffic with the request still high starts nothing
    run_chip(400);
    expect_true(done_count == 1 && !bist_active[REFERENCE], "one run per request");
    traffic = 1'b0;
    wait_cycles(100);

    // A second request, and a newer one during its run, which follows it at once
    stop_chip(5);
    pulse_request();
    wait_cycles(8);
    expect_true(bist_active[REFERENCE] && !result_valid[REFERENCE], "second run started, result cleared");
    wait_cycles(1000);
    pulse_request();
    wait_done(2, "second run");
    expect_true(!result_valid[REFERENCE], "no result from a run with a newer request waiting");
    wait_cycles(2);
    expect_true(bist_active[REFERENCE], "third run follows the second");
    wait_done(3, "third run");
    wait_cycles(2);
    expect_true(result_valid[REFERENCE] && result_pass[REFERENCE] == expected_pass,
                $sformatf("third run pass bits %h, expected %h", result_pass[REFERENCE], expected_pass));
    compare_arrays("after the third run");

    // A run cut by reset
    pulse_request();
    wait_cycles(600);
    expect_true(bist_active[REFERENCE], "fourth run active");
    chip_reset();
    wait_cycles(20);
    expect_true(!bist_active[REFERENCE] && !bist_request[REFERENCE], "reset ends the run");

    // Traffic after BIST, then idle in func
    run_chip(600);
    traffic = 1'b0;
    wait_cycles(300);
    compare_arrays("at the end");

    expect_true(done_count == 3, $sformatf("%0d runs done, expected 3", done_count));
    expect_true(one_port_reads > 2000 && capture_reads > 400 && capture_writes > 200,
                $sformatf("%0d one-port reads, %0d capture reads, %0d capture writes", one_port_reads,
                          capture_reads, capture_writes));
    expect_true(read_data_changes > 2000, $sformatf("read data changed %0d times", read_data_changes));
    expect_true(idle_cycles > 1500, $sformatf("%0d idle cycles checked", idle_cycles));
    expect_true(input_idle_cycles > 10000 && port_a_input_idle_cycles > 200 && port_b_address_idle_cycles > 500,
                $sformatf("input gates checked idle in %0d, %0d and %0d cycles", input_idle_cycles,
                          port_a_input_idle_cycles, port_b_address_idle_cycles));

    if (fault == "" && trace_path != "") begin
      $writememb({trace_path, ".core"}, core_trace, 0, core_samples - 1);
      $writememb({trace_path, ".port_a"}, port_a_trace, 0, port_a_samples - 1);
    end

    $display("%0d cycles; failures: %0d output, %0d register, %0d hold, %0d idle, %0d stimulus", cycle,
             output_failures, register_failures, hold_failures, idle_failures, stimulus_failures);
    $display("mbist_gating: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("gated mbist and wrappers differ from release 2.1");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time-out");
    $display("mbist_gating: %0d passed, %0d failed", passed, failed + 1);
    $error("time-out");
    $finish;
  end

endmodule
