// Host link, ADC source, cases and record checks of a chip bench, after its pins, clocks and check().

  import callanish_tb_pkg::*;

  localparam int CASE_SLOTS = 9;
  localparam int CASE_WINDOWS = 4;
  localparam int SWEEP_CYCLES = 23500;
  localparam int REPLY_TIMEOUT_CYCLES = 3000;

  // REGISTERS
  localparam logic [5:0] CHIP_ID       = 6'h00;
  localparam logic [5:0] CONTROL       = 6'h01;
  localparam logic [5:0] STATUS        = 6'h02;
  localparam logic [5:0] THRESHOLD     = 6'h03;
  localparam logic [5:0] WINDOW_LENGTH = 6'h04;
  localparam logic [5:0] INTERP_GAIN   = 6'h05;
  localparam logic [5:0] START_TOOTH   = 6'h06;
  localparam logic [5:0] TABLE_ADDRESS = 6'h07;
  localparam logic [5:0] TABLE_DATA    = 6'h08;
  localparam logic [5:0] CONFIG_COUNT  = 6'h09;
  localparam logic [5:0] SWEEP_COUNT   = 6'h0A;
  localparam logic [5:0] FFT_STATS     = 6'h0B;

  // STATUS BITS
  localparam int RUNNING = 0;
  localparam int STOPPED = 1;
  localparam int CAPTURE_ON = 2;
  localparam int TABLES_VALID = 3;
  localparam int BIST_ACTIVE = 4;
  localparam int CAPTURE_RESET_BUSY = 5;

  localparam logic [31:0] STATUS_AFTER_RESET = 32'h0000_0002;

  // LINK AND ADC MODELS
  adc_source #(.SLOTS(CASE_SLOTS)) adc (
    .adc_clk    (adc_clk),
    .core_cycle (core_cycle),
    .adc_data   (adc_data),
    .sweep_sync (sweep_sync)
  );

  host_model host (
    .host_clk       (host_clk),
    .rst_n          (rst_n),
    .core_cycle     (core_cycle),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid)
  );

  // CASES
  logic [31:0]  twiddle_words [512];
  logic [31:0]  window_words [CASE_WINDOWS * 512];
  logic [31:0]  slot_config [CASE_SLOTS * 8];
  logic [127:0] case_records [CASE_SLOTS];

  initial begin
    $readmemh("tests/cases/chip/twiddle.hex", twiddle_words);
    $readmemh("tests/cases/chip/windows.hex", window_words);
    $readmemh("tests/cases/chip/slots.hex", slot_config);
    $readmemh("tests/cases/chip/records.hex", case_records);
  end

  function automatic int slot_window(input int slot);
    return int'(slot_config[slot * 8 + 5]);
  endfunction

  // EXPECTED RECORDS
  typedef struct {
    int         entry;
    int         slot;
    logic [7:0] sequence_number;
    logic [7:0] config_low;
    bit         tables_invalid;
  } record_expectation_t;

  record_expectation_t expected_records [$];

  // LINK STATE
  int  config_count = 0;
  int  sweep_count = 0;
  bit  tables_valid = 0;
  int  loaded_window = -1;

  // What the bench knows of the chip's state goes with rst_n
  function automatic void forget_state();
    config_count = 0;
    sweep_count = 0;
    tables_valid = 0;
    loaded_window = -1;
    expected_records.delete();
    host.replies.delete();
    host.records.delete();
  endfunction

  // HOST ACCESS
  task automatic collect_reply(input logic [5:0] address, output logic [31:0] value);
    int waited = 0;
    frame_t frame;
    while (host.replies.size() == 0 && waited < REPLY_TIMEOUT_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (host.replies.size() == 0) begin
      check(0, $sformatf("host: no reply to a read of 0x%02h", address));
      value = 'x;
      return;
    end
    frame = host.replies.pop_front();
    check(frame.data[7:0] === {2'b01, address},
          $sformatf("host: reply header 0x%02h to a read of 0x%02h", frame.data[7:0], address));
    value = host.reply_value(frame);
  endtask

  task automatic read_register(input logic [5:0] address, output logic [31:0] value);
    host.queue_read(address);
    collect_reply(address, value);
  endtask

  task automatic read_status(output logic [31:0] value);
    read_register(STATUS, value);
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] words [$];
    words.push_back(value);
    host.queue_write(address, words);
    host.wait_sent();
  endtask

  // Configuration words count in CONFIG_COUNT
  task automatic configure_words(input logic [5:0] address, input logic [31:0] words [$]);
    host.queue_write(address, words);
    host.wait_sent();
    config_count += words.size();
  endtask

  task automatic configure(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] words [$];
    words.push_back(value);
    configure_words(address, words);
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] wanted, input logic [31:0] mask,
                                 input string what);
    logic [31:0] value;
    read_register(address, value);
    check((value & mask) === (wanted & mask),
          $sformatf("%s: register 0x%02h reads %08h, expected %08h under mask %08h", what, address, value, wanted, mask));
  endtask

  task automatic wait_status(input int position, input logic level, input int timeout_cycles, input string what);
    logic [31:0] value;
    longint start = core_cycle;
    do
      read_status(value);
    while (value[position] !== level && core_cycle - start < timeout_cycles);
    check(value[position] === level, $sformatf("%s: STATUS bit %0d not %b within %0d cycles (STATUS %08h)", what,
                                               position, level, timeout_cycles, value));
  endtask

  // A STATUS read queued before the first host_clk edge after rst_n: stopped and clear
  task automatic status_after_reset(input string what);
    logic [31:0] value;
    check(host.link_ready == 0, $sformatf("%s: host_clk edge before the first read was queued", what));
    host.queue_read(STATUS);
    host.wait_first_edge();
    collect_reply(STATUS, value);
    check(value === STATUS_AFTER_RESET,
          $sformatf("%s: first STATUS after reset %08h, expected %08h", what, value, STATUS_AFTER_RESET));
    expect_register(CONFIG_COUNT, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(SWEEP_COUNT, 32'h0, 32'hFFFF_FFFF, what);
  endtask

  // TABLES AND SLOTS
  task automatic load_table(input bit twiddle, input int window);
    logic [31:0] words [$];
    configure(TABLE_ADDRESS, {19'd0, twiddle, 12'd0});
    for (int address = 0; address < 512; address++) begin
      words.push_back(twiddle ? twiddle_words[address] : window_words[window * 512 + address]);
      if (words.size() == 256) begin
        configure_words(TABLE_DATA, words);
        words.delete();
      end
    end
  endtask

  task automatic load_tables(input int window);
    load_table(0, window);
    load_table(1, 0);
    tables_valid = 1;
    loaded_window = window;
    expect_register(STATUS, 32'h1 << TABLES_VALID, 32'h1 << TABLES_VALID, "tables");
  endtask

  task automatic setup_slot(input int slot);
    if (loaded_window < 0) begin
      load_tables(slot_window(slot));
    end else if (loaded_window != slot_window(slot)) begin
      load_table(0, slot_window(slot));
      loaded_window = slot_window(slot);
    end
    configure(THRESHOLD, slot_config[slot * 8 + 4]);
    configure(WINDOW_LENGTH, slot_config[slot * 8 + 1]);
    configure(INTERP_GAIN, slot_config[slot * 8 + 2]);
    configure(START_TOOTH, slot_config[slot * 8 + 3]);
    expect_register(CONFIG_COUNT, 32'(config_count), 32'hFFFF_FFFF, $sformatf("slot %0d set-up", slot));
  endtask

  // RUN CONTROL
  task automatic start_run();
    write_register(CONTROL, 32'h1);
    wait_status(CAPTURE_ON, 1'b1, 2000, "start");
    expect_register(STATUS, 32'h5, 32'h7, "start");
  endtask

  task automatic stop_run();
    write_register(CONTROL, 32'h0);
    wait_status(STOPPED, 1'b1, 3 * SWEEP_CYCLES, "stop");
  endtask

  // SWEEPS AND RECORDS
  // Queues one case sweep and the record it must give; returns its entry in the ADC source's log
  function automatic int play_sweep(input int slot);
    record_expectation_t expectation;
    sweep_count++;
    expectation.entry = adc.play(slot);
    expectation.slot = slot;
    expectation.sequence_number = 8'(sweep_count);
    expectation.config_low = 8'(config_count);
    expectation.tables_invalid = !tables_valid;
    expected_records.push_back(expectation);
    return expectation.entry;
  endfunction

  task automatic wait_sweep_end(input int entry);
    longint start = core_cycle;
    while (adc.log_cycle.size() <= entry + 1 && core_cycle - start < 3 * SWEEP_CYCLES)
      @(posedge clk_core);
    check(adc.log_cycle.size() > entry + 1, $sformatf("adc: sweep %0d never ended", entry));
  endtask

  // Every expected record, in order, whole
  task automatic wait_records(input int timeout_cycles);
    longint start = core_cycle;
    while (expected_records.size() > 0 && core_cycle - start < timeout_cycles) begin
      @(posedge clk_core);
      while (host.records.size() > 0 && expected_records.size() > 0)
        compare_record(host.records.pop_front(), expected_records.pop_front());
    end
    check(expected_records.size() == 0, $sformatf("record: %0d records missing after %0d cycles",
                                                  expected_records.size(), timeout_cycles));
    expected_records.delete();
  endtask

  function automatic void compare_record(input frame_t frame, input record_expectation_t expectation);
    logic [127:0] wanted;
    wanted = case_records[expectation.slot];
    wanted[15:8] = expectation.sequence_number;
    wanted[16] = expectation.tables_invalid;
    wanted[31:24] = expectation.config_low;
    check(frame.data === wanted, $sformatf("record: sweep %0d of slot %0d gives %032h, expected %032h",
                                           expectation.entry, expectation.slot, frame.data, wanted));
  endfunction
