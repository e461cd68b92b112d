// Chip pins and the TAP steps shared by the hand-off benches.

  localparam real SCAN_PERIOD = 40.0;
  localparam real TCK_PERIOD = 50.0;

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

  // JTAG
  // TMS and TDI change with the falling edge, and TDO is taken just before the rising edge.
  logic tdo_sampled;
  longint tck_cycles = 0;

  task automatic tck_cycle(input logic tms, input logic tdi);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 2 - 1.0) tdo_sampled = jtag_tdo;
    #1.0 jtag_tck = 1'b1;
    #(TCK_PERIOD / 2) jtag_tck = 1'b0;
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
