// IEEE 1149.1 test access port with IDCODE, BYPASS, test mode and BIST registers.
module jtag_tap (
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,

  output logic        test_mode_request,
  output logic        bist_request,       // level, to the core through a synchronizer

  input  logic        bist_running,       // core domain
  input  logic        bist_result_valid,  // core domain, qualifies bist_result_pass
  input  logic [12:0] bist_result_pass,   // core domain, changes only as bist_result_valid rises or with rst_n
  input  logic [3:0]  revision            // IDCODE version, from the revision cells
);

  localparam logic [27:0] IDCODE_PART = 28'hCA1_A001;  // part number and manufacturer

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_TEST_MODE = 4'b0100;
  localparam logic [3:0] INSTRUCTION_BIST_CONTROL = 4'b0101;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b0110;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  // CONTROLLER
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = jtag_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
    end
  end

  // Update-IR, Update-DR and Test-Logic-Reset load on the falling edge within the state.
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  logic select_idcode;
  logic select_test_mode;
  logic select_bist_control;
  logic select_bist_status;

  assign select_idcode = (instruction == INSTRUCTION_IDCODE);
  assign select_test_mode = (instruction == INSTRUCTION_TEST_MODE);
  assign select_bist_control = (instruction == INSTRUCTION_BIST_CONTROL);
  assign select_bist_status = (instruction == INSTRUCTION_BIST_STATUS);

  // BIST STATUS FROM THE CORE
  logic bist_running_sync;
  logic bist_result_valid_sync;

  sync_2ff #(.WIDTH(2)) u_status_sync (
    .clk   (jtag_tck),
    .rst_n (jtag_trst_n),
    .d     ({bist_running, bist_result_valid}),
    .q     ({bist_running_sync, bist_result_valid_sync})
  );

  // The pass bits are loaded only while the synchronized done is low, and held while it is high. They
  // change in the core only as done rises or with rst_n, which clears done, so a capture never mixes
  // an old done with cleared pass bits.
  logic [12:0] pass_held;
  logic [12:0] result_pass;
  logic [15:0] bist_status;

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      pass_held <= '0;
    end else if (!bist_result_valid_sync) begin
      pass_held <= bist_result_pass;
    end
  end

  assign result_pass = bist_result_valid_sync ? pass_held : 13'd0;
  assign bist_status = {bist_running_sync, result_pass, bist_result_valid_sync & (&result_pass), bist_result_valid_sync};

  // DATA REGISTERS
  logic [31:0] data_shift;
  logic        test_mode_bit;

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift <= {revision, IDCODE_PART};
      end else if (select_test_mode) begin
        data_shift <= {31'd0, test_mode_bit};
      end else if (select_bist_control) begin
        data_shift <= {31'd0, bist_request};
      end else if (select_bist_status) begin
        data_shift <= {16'd0, bist_status};
      end else begin
        data_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        data_shift <= {jtag_tdi, data_shift[31:1]};
      end else if (select_bist_status) begin
        data_shift <= {16'd0, jtag_tdi, data_shift[15:1]};
      end else begin
        data_shift <= {31'd0, jtag_tdi};
      end
    end
  end

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      test_mode_bit <= 1'b0;
      bist_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode_bit <= 1'b0;
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (select_test_mode) begin
        test_mode_bit <= data_shift[0];
      end
      if (select_bist_control) begin
        bist_request <= data_shift[0];
      end
    end
  end

  // Test mode needs the instruction and the bit, so one flop at a random power-up value cannot enter it.
  assign test_mode_request = select_test_mode & test_mode_bit;

  // TDO ON THE FALLING EDGE
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      jtag_tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      jtag_tdo <= data_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

endmodule
