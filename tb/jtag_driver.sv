// JTAG master driving TMS and TDI on falling TCK edges and following the TAP state.
`timescale 1ns/1ps

module jtag_driver (
  input  longint core_cycle,
  input  logic   jtag_trst_n,
  output logic   jtag_tck,
  output logic   jtag_tms,
  output logic   jtag_tdi,
  input  logic   jtag_tdo
);

  typedef enum int {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR, UNKNOWN
  } tap_state_t;

  tap_state_t state = UNKNOWN;
  bit         running = 1;
  int         errors = 0;
  realtime    last_fall = -1.0;
  longint     update_cycle = -1;    // core cycle of the falling TCK edge in the last Update-DR
  longint     capture_cycle = -1;   // core cycle of the rising TCK edge in the last Capture-DR

  initial begin
    jtag_tck = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
  end

  // TCK at 20 MHz
  always begin
    #25ns;
    if (running)
      jtag_tck = ~jtag_tck;
  end

  always @(negedge jtag_trst_n)
    state = RESET;

  // STATE FOLLOWER
  always @(posedge jtag_tck) begin
    if (jtag_trst_n && state != UNKNOWN) begin
      if (state != SHIFT_DR && state != SHIFT_IR && jtag_tdo !== 1'b0) begin
        errors++;
        $display("CHECK FAIL tap: TDO %b outside a shift state (%s) at cycle %0d", jtag_tdo, state.name(), core_cycle);
      end
      if (state == CAPTURE_DR)
        capture_cycle = core_cycle;
      state = next_state(state, jtag_tms);
    end
  end

  always @(negedge jtag_tck) begin
    last_fall = $realtime;
    if (state == UPDATE_DR)
      update_cycle = core_cycle;
  end

  // TDO may change only with a falling TCK edge
  always @(jtag_tdo) begin
    if (jtag_trst_n && state != UNKNOWN && last_fall >= 0.0 && $realtime != last_fall) begin
      errors++;
      $display("CHECK FAIL tap: TDO changed at %0t, not on a falling TCK edge (cycle %0d)", $realtime, core_cycle);
    end
  end

  function automatic tap_state_t next_state(input tap_state_t now, input logic tms);
    case (now)
      RESET:      return tms ? RESET : IDLE;
      IDLE:       return tms ? SELECT_DR : IDLE;
      SELECT_DR:  return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return tms ? SELECT_DR : IDLE;
      SELECT_IR:  return tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:  return tms ? SELECT_DR : IDLE;
      default:    return UNKNOWN;
    endcase
  endfunction

  // One TCK cycle: TMS and TDI set after the falling edge, TDO taken at the rising edge
  task automatic step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    #1ns;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  function automatic void mark_reset();
    state = RESET;
  endfunction

  task automatic tms_reset();
    logic unused;
    repeat (5) step(1'b1, 1'b0, unused);
    state = RESET;
    step(1'b0, 1'b0, unused);
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles) step(1'b0, 1'b0, unused);
  endtask

  // Shift from Run-Test/Idle or an Update state through a register and back to Run-Test/Idle, returning
  // the captured bits. With to_idle clear it stops in Update, so the next scan follows at once.
  task automatic shift(input bit instruction, input logic [31:0] data, input int length, output logic [31:0] captured,
                       input bit to_idle = 1'b1);
    logic bit_out;
    if (state == RESET)
      step(1'b0, 1'b0, bit_out);
    step(1'b1, 1'b0, bit_out);
    if (instruction)
      step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    captured = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data[i], bit_out);
      captured[i] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
    if (to_idle)
      step(1'b0, 1'b0, bit_out);
  endtask

  // The same scan with a stop in Pause after pause_at bits; after the last bit it leaves Exit2 for Update
  task automatic shift_paused(input bit instruction, input logic [31:0] data, input int length, input int pause_at,
                              output logic [31:0] captured);
    logic bit_out;
    if (state == RESET)
      step(1'b0, 1'b0, bit_out);
    step(1'b1, 1'b0, bit_out);
    if (instruction)
      step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    captured = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_at - 1, data[i], bit_out);
      captured[i] = bit_out;
      if (i == pause_at - 1) begin
        step(1'b0, 1'b0, bit_out);
        step(1'b0, 1'b0, bit_out);
        step(1'b1, 1'b0, bit_out);
        if (i < length - 1)
          step(1'b0, 1'b0, bit_out);
      end
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
  endtask

  // Capture straight to Exit1 and Update, shifting nothing
  task automatic capture_update(input bit instruction);
    logic unused;
    if (state == RESET)
      step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    if (instruction)
      step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic write_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] all;
    shift(1'b1, {28'd0, code}, 4, all);
    captured = all[3:0];
  endtask

  task automatic write_dr(input logic [31:0] data, input int length, output logic [31:0] captured);
    shift(1'b0, data, length, captured);
  endtask

endmodule
