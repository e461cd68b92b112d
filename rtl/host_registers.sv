// Host register file: control, status flags, configuration and table writes.
module host_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Packets
  input  logic        write_valid,
  input  logic        read_valid,
  input  logic [5:0]  address,
  input  logic [31:0] write_data,
  input  logic        header_error,

  // Replies and records
  output logic        reply_request,
  output logic [31:0] reply_value,
  input  logic        reply_overrun,
  input  logic        record_take,
  input  logic        record_clipped,
  input  logic        record_overrun,
  input  logic        record_path_idle,
  output logic [7:0]  record_sequence,
  output logic [7:0]  record_config_count,
  output logic        tables_valid,

  // Processing state
  input  logic        capture_on,
  input  logic        capture_reset_busy,
  input  logic        capture_idle,
  input  logic        marker_idle,
  input  logic        resampler_idle,
  input  logic        fft_idle,
  input  logic        estimator_idle,
  input  logic        bist_request,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        overflow_event,
  input  logic        capture_dropped_event,
  input  logic        fft_dropped_event,
  input  logic [13:0] fft_cycles,
  input  logic [3:0]  turnaround_cycles,

  // Control and configuration
  output logic        run,
  output logic        capture_reset_request,
  output logic        stopped,
  output logic [13:0] threshold,
  output logic [11:0] window_length,
  output logic [31:0] interp_gain,
  output logic [19:0] start_tooth,

  // Tables
  output logic        table_write,
  output logic        table_select,
  output logic [8:0]  table_address
);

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

  localparam logic [31:0] IDENTITY = 32'h4341_4C31;

  logic [15:0] config_count;
  logic [15:0] sweep_count;
  logic [7:0]  flags;                      // STATUS bits 15:8
  logic [7:0]  flag_events;
  logic        window_loaded;
  logic        twiddle_loaded;
  logic        configurable;
  logic        configuration_address;
  logic        config_accept;
  logic        config_refuse;
  logic        control_write;
  logic        run_request;
  logic        run_refuse;
  logic        flag_clear;
  logic        running;
  logic [31:0] status_value;
  logic        configuration_clock_enable;
  logic        configuration_clock;

  // WRITE DECODE
  // BIST inputs are used here directly as well as through the registered
  // stopped bit, so a table write can never share a cycle with a BIST request.
  assign configurable          = stopped & ~bist_request & ~bist_active;
  assign configuration_address = (address >= THRESHOLD) && (address <= TABLE_DATA);
  assign config_accept         = write_valid & configuration_address & configurable;
  assign config_refuse         = write_valid & configuration_address & ~configurable;
  assign control_write         = write_valid && (address == CONTROL);
  assign run_request           = control_write & write_data[0];
  assign run_refuse            = run_request & ~run & (bist_request | bist_active);
  assign flag_clear            = control_write & write_data[2];

  // STICKY FLAGS
  assign flag_events[0] = overflow_event;
  assign flag_events[1] = capture_dropped_event | fft_dropped_event;
  assign flag_events[2] = config_refuse;
  assign flag_events[3] = record_take & record_clipped;
  assign flag_events[4] = reply_overrun;
  assign flag_events[5] = record_overrun;
  assign flag_events[6] = header_error;
  assign flag_events[7] = run_refuse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 8'd0;
    end else begin
      flags <= (flags & {8{~flag_clear}}) | flag_events;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run                   <= 1'b0;
      capture_reset_request <= 1'b0;
    end else begin
      capture_reset_request <= control_write & write_data[1];
      if (control_write && !run_refuse) begin
        run <= write_data[0];
      end
    end
  end

  // STOPPED
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b0;
    end else begin
      stopped <= ~run & ~capture_on & capture_idle & marker_idle & resampler_idle
               & fft_idle & estimator_idle & record_path_idle
               & ~bist_request & ~bist_active;
    end
  end

  // CONFIGURATION CLOCK GATE
  // Configuration and table address registers change only in a configuration write or a table
  // write pulse. The gate also passes the clock while reset is held: a reset that is low from
  // time zero shows a simulator no falling edge, and window_length must still take 2048.
  assign configuration_clock_enable = (write_valid & configuration_address) | table_write | ~rst_n;

  clock_gate u_clock_gate_configuration (
    .clk       (clk),
    .enable    (configuration_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (configuration_clock)
  );

  // CONFIGURATION
  always_ff @(posedge configuration_clock or negedge rst_n) begin
    if (!rst_n) begin
      threshold     <= 14'd0;
      window_length <= 12'd2048;
      interp_gain   <= 32'd0;
      start_tooth   <= 20'd0;
      config_count  <= 16'd0;
    end else if (config_accept) begin
      config_count <= config_count + 16'd1;
      case (address)
        THRESHOLD:     threshold     <= write_data[13:0];
        WINDOW_LENGTH: window_length <= write_data[11:0];
        INTERP_GAIN:   interp_gain   <= write_data;
        START_TOOTH:   start_tooth   <= write_data[19:0];
        default:       ;
      endcase
    end
  end

  // TABLE WRITES
  // The address advances in the cycle of the write pulse, so table_address
  // is the word being written while table_write is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= config_accept && (address == TABLE_DATA);
    end
  end

  always_ff @(posedge configuration_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_select  <= 1'b0;
      table_address <= 9'd0;
    end else begin
      if (config_accept && (address == TABLE_ADDRESS)) begin
        table_select  <= write_data[12];
        table_address <= write_data[8:0];
      end else if (table_write) begin
        table_address <= table_address + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_loaded  <= 1'b0;
      twiddle_loaded <= 1'b0;
    end else if (bist_done) begin
      window_loaded  <= 1'b0;
      twiddle_loaded <= 1'b0;
    end else if (table_write && (table_address == 9'd511)) begin
      if (table_select) begin
        twiddle_loaded <= 1'b1;
      end else begin
        window_loaded <= 1'b1;
      end
    end
  end

  assign tables_valid = window_loaded & twiddle_loaded;

  // RECORD COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= 16'd0;
    end else if (record_take) begin
      sweep_count <= sweep_count + 16'd1;
    end
  end

  assign record_sequence     = sweep_count[7:0] + 8'd1;
  assign record_config_count = config_count[7:0];

  // READ MUX
  assign running      = run & capture_on;
  assign status_value = {16'd0, flags, 2'd0, capture_reset_busy, bist_active,
                         tables_valid, capture_on, stopped, running};

  always_comb begin
    case (address)
      CHIP_ID:       reply_value = IDENTITY;
      CONTROL:       reply_value = {31'd0, run};
      STATUS:        reply_value = status_value;
      THRESHOLD:     reply_value = {18'd0, threshold};
      WINDOW_LENGTH: reply_value = {20'd0, window_length};
      INTERP_GAIN:   reply_value = interp_gain;
      START_TOOTH:   reply_value = {12'd0, start_tooth};
      TABLE_ADDRESS: reply_value = {19'd0, table_select, 3'd0, table_address};
      CONFIG_COUNT:  reply_value = {16'd0, config_count};
      SWEEP_COUNT:   reply_value = {16'd0, sweep_count};
      FFT_STATS:     reply_value = {12'd0, turnaround_cycles, 2'd0, fft_cycles};
      default:       reply_value = 32'd0;
    endcase
  end

  assign reply_request = read_valid;

endmodule
