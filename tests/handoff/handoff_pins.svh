// Chip pins and the TAP steps shared by the hand-off benches.

  // TESTER CYCLES
  // The scan runs take the scan and TAP cycles of the STIL protocol from their plusargs. The BIST
  // run keeps these figures and drives TCK as a board does, half a period high, with TMS and TDI
  // changing on the falling edge and TDO taken just before the rising one.
  real scan_period = 0.0;
  real scan_force = 0.0;
  real scan_strobe = 0.0;
  real scan_rise = 0.0;
  real scan_fall = 0.0;
  real tap_period = 50.0;
  real tap_force = 0.0;
  real tap_strobe = 24.0;
  real tap_rise = 25.0;
  real tap_fall = 50.0;

  function automatic real cycle_figure(string name);
    int picoseconds;
    if (!$value$plusargs({name, "_ps=%d"}, picoseconds)) $fatal(1, "FAIL: no +%s_ps", name);
    return picoseconds / 1000.0;
  endfunction

  task automatic read_tester_cycles();
    scan_period = cycle_figure("scan_period");
    scan_force = cycle_figure("scan_force");
    scan_strobe = cycle_figure("scan_strobe");
    scan_rise = cycle_figure("scan_rise");
    scan_fall = cycle_figure("scan_fall");
    tap_period = cycle_figure("tap_period");
    tap_force = cycle_figure("tap_force");
    tap_strobe = cycle_figure("tap_strobe");
    tap_rise = cycle_figure("tap_rise");
    tap_fall = cycle_figure("tap_fall");
    $display("scan cycle %0.1f ns: force %0.1f, strobe %0.1f, pulse %0.1f to %0.1f; TAP cycle %0.1f ns: force %0.1f, strobe %0.1f, pulse %0.1f to %0.1f",
             scan_period, scan_force, scan_strobe, scan_rise, scan_fall, tap_period, tap_force, tap_strobe, tap_rise,
             tap_fall);
  endtask

  // CORE CLOCK PERIOD
  // Each run names its grade's period in +period_ns. There is no default, so a run that leaves it
  // out stops rather than assume a grade.
  real core_period = 0.0;

  task automatic read_core_period();
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0)
      $fatal(1, "FAIL: no +period_ns, the core clock period of the run's speed grade");
    $display("core period %0.3f ns", core_period);
  endtask

  // CHIP PINS
  logic        clk_core = 1'b0;
  logic        adc_clk = 1'b0;
  logic [13:0] adc_data = '0;
  logic        rst_n = 1'b1;
  logic        sweep_sync = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  host_in_data;
  logic        host_in_valid;
  wire  [7:0]  host_out_data;
  wire         host_out_valid;
  wire         host_clk;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  wire         jtag_tdo;
  logic        jtag_trst_n = 1'b0;

  // SCAN CYCLE
  // The ADC pins and scan_en change at the drive time, and the host outputs are strobed before the
  // pulse, so a strobe sees what the previous cycle's pulse shifted out.
  longint scan_pulses = 0;

  task automatic scan_cycle(input logic [13:0] adc_value, input logic enable, input bit pulse,
                            output logic [7:0] strobed);
    logic [7:0] seen;
    fork
      begin
        #(scan_force);
        adc_data = adc_value;
        scan_en = enable;
      end
      begin
        #(scan_strobe);
        seen = host_out_data;
      end
      begin
        if (pulse) begin
          #(scan_rise) {clk_core, adc_clk} = 2'b11;
          #(scan_fall - scan_rise) {clk_core, adc_clk} = 2'b00;
        end
      end
      #(scan_period);
    join
    strobed = seen;
    if (pulse) scan_pulses++;
  endtask

  // JTAG
  logic tdo_sampled;
  longint tck_cycles = 0;

  task automatic tck_cycle(input logic tms, input logic tdi);
    fork
      begin
        #(tap_force);
        jtag_tms = tms;
        jtag_tdi = tdi;
      end
      begin
        #(tap_strobe);
        tdo_sampled = jtag_tdo;
      end
      begin
        #(tap_rise) jtag_tck = 1'b1;
        #(tap_fall - tap_rise) jtag_tck = 1'b0;
      end
      #(tap_period);
    join
    tck_cycles++;
  endtask

  // From Test-Logic-Reset or Run-Test/Idle through Shift-IR or Shift-DR, and back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input logic [31:0] value, input int bits,
                          output logic [31:0] captured);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b1, 1'b0);
    if (instruction) tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    captured = '0;
    for (int i = 0; i < bits; i++) begin
      tck_cycle(i == bits - 1, value[i]);
      captured[i] = tdo_sampled;
    end
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, {28'd0, code}, 4, captured);
    if (captured[3:0] !== 4'b0001) begin
      $display("FAIL: instruction register captured %b, not 0001", captured[3:0]);
      failures++;
    end
  endtask

  task automatic write_data(input logic [31:0] value, input int bits, output logic [31:0] captured);
    tap_scan(1'b0, value, bits, captured);
  endtask

  // Test-Logic-Reset by TMS, then Run-Test/Idle
  task automatic tap_reset();
    repeat (5) tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask
