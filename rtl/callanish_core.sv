// Callanish-ADM core: every unit, the thirteen SRAM wrappers, table write muxes, BIST and scan hooks.
module callanish_core #(
  parameter int FARROW_TAPS = 5
) (
  input  logic        clk_core,
  input  logic        adc_clk,
  input  logic        rst_n,
  input  logic        sweep_sync,
  input  logic        scan_en,

  input  logic [13:0] adc_data,

  input  logic [7:0]  host_in_data,
  input  logic        host_in_valid,
  output logic [7:0]  host_out_data,
  output logic        host_out_valid,
  output logic        host_clk,

  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,

  input  logic [7:0]  scan_in,    // the adc_data[7:0] pad nets, joined to the chains after placement
  output logic [7:0]  scan_out
);

  // TEST ACCESS PORT
  logic        test_mode_request;
  logic        bist_request_level;
  logic        bist_active;
  logic        bist_request;              // waiting for the chip to stop
  logic        bist_running;              // registered copy for the TAP's synchronizer
  logic        bist_result_valid;
  logic [12:0] bist_result_pass;

  logic [3:0]  revision;

  revision_id u_revision_id (
    .revision (revision)
  );

  jtag_tap u_jtag_tap (
    .jtag_tck          (jtag_tck),
    .jtag_tms          (jtag_tms),
    .jtag_tdi          (jtag_tdi),
    .jtag_trst_n       (jtag_trst_n),
    .jtag_tdo          (jtag_tdo),
    .test_mode_request (test_mode_request),
    .bist_request      (bist_request_level),
    .bist_running      (bist_running),
    .bist_result_valid (bist_result_valid),
    .bist_result_pass  (bist_result_pass),
    .revision          (revision)
  );

  // CLOCKS AND RESETS
  logic test_mode;
  logic link_clk;
  logic link_strobe;
  logic adc_clk_fall;
  logic core_rst_n;
  logic link_rst_n;
  logic adc_rst_n;

  // The TAP synchronizes the BIST state, so it must see one flop and no decode. A request that waits
  // for the chip to stop already reads as running.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_running <= 1'b0;
    end else begin
      bist_running <= bist_active | bist_request;
    end
  end

  clock_reset u_clock_reset (
    .clk_core          (clk_core),
    .adc_clk           (adc_clk),
    .rst_n             (rst_n),
    .test_mode_request (test_mode_request),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .link_clk          (link_clk),
    .link_strobe       (link_strobe),
    .adc_clk_fall      (adc_clk_fall),
    .host_clk          (host_clk),
    .core_rst_n        (core_rst_n),
    .link_rst_n        (link_rst_n),
    .adc_rst_n         (adc_rst_n)
  );

  // CAPTURE
  logic        capture_enable;
  logic        capture_enable_ack;
  logic        capture_reset;
  logic        capture_reset_ack;
  logic [8:0]  read_pointer_gray;
  logic [8:0]  write_pointer_gray;
  logic        overflow_toggle;
  logic        capture_write_enable;
  logic [7:0]  capture_write_address;
  logic [31:0] capture_write_data;

  adc_capture u_adc_capture (
    .adc_clk               (adc_clk),
    .adc_clk_fall          (adc_clk_fall),
    .rst_n                 (adc_rst_n),
    .adc_data              (adc_data),
    .sweep_sync            (sweep_sync),
    .capture_enable        (capture_enable),
    .capture_enable_ack    (capture_enable_ack),
    .capture_reset         (capture_reset),
    .capture_reset_ack     (capture_reset_ack),
    .read_pointer_gray     (read_pointer_gray),
    .write_pointer_gray    (write_pointer_gray),
    .overflow_toggle       (overflow_toggle),
    .capture_write_enable  (capture_write_enable),
    .capture_write_address (capture_write_address),
    .capture_write_data    (capture_write_data)
  );

  logic        run;
  logic        capture_reset_request;
  logic        capture_on;
  logic        capture_reset_busy;
  logic        capture_dropped;
  logic        overflow_event;
  logic        front_clear;
  logic        run_delayed;
  logic        stop_clear;                // one cycle after the run bit falls

  // STOP
  // A stop abandons the transform and estimate in progress as well, so no record of a
  // sweep from before the stop is sent after it.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_delayed <= 1'b0;
    end else begin
      run_delayed <= run;
    end
  end

  assign stop_clear = run_delayed & ~run;
  logic        capture_idle;
  logic        capture_read_enable;
  logic [7:0]  capture_read_address;
  logic [31:0] capture_read_data;
  logic        marker_valid;
  logic [13:0] marker_sample;
  logic        marker_sweep_start;
  logic        marker_hold;
  logic        marker_stopped;
  logic        target_valid;
  logic        target_ready;
  logic [13:0] target_sample;
  logic        target_sweep_start;

  capture_reader u_capture_reader (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .run                   (run),
    .capture_reset_request (capture_reset_request),
    .capture_on            (capture_on),
    .capture_reset_busy    (capture_reset_busy),
    .sweep_dropped         (capture_dropped),
    .overflow_event     (overflow_event),
    .front_clear           (front_clear),
    .idle                  (capture_idle),
    .capture_enable        (capture_enable),
    .capture_enable_ack    (capture_enable_ack),
    .capture_reset         (capture_reset),
    .capture_reset_ack     (capture_reset_ack),
    .write_pointer_gray    (write_pointer_gray),
    .read_pointer_gray     (read_pointer_gray),
    .overflow_toggle       (overflow_toggle),
    .capture_read_enable   (capture_read_enable),
    .capture_read_address  (capture_read_address),
    .capture_read_data     (capture_read_data),
    .marker_valid          (marker_valid),
    .marker_sample         (marker_sample),
    .marker_sweep_start    (marker_sweep_start),
    .marker_hold           (marker_hold),
    .marker_stopped        (marker_stopped),
    .target_valid          (target_valid),
    .target_ready          (target_ready),
    .target_sample         (target_sample),
    .target_sweep_start    (target_sweep_start)
  );

  // MARKER DETECTOR
  logic [13:0] threshold;
  logic        event_valid;
  logic        event_ready;
  logic        event_kind;
  logic [23:0] event_time;
  logic [15:0] horizon_index;
  logic        horizon_wait;
  logic        marker_idle;

  marker_detector u_marker_detector (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .clear              (front_clear),
    .threshold          (threshold),
    .marker_valid       (marker_valid),
    .marker_sample      (marker_sample),
    .marker_sweep_start (marker_sweep_start),
    .marker_hold        (marker_hold),
    .streams_stopped    (marker_stopped && horizon_wait),
    .event_valid        (event_valid),
    .event_ready        (event_ready),
    .event_kind         (event_kind),
    .event_time         (event_time),
    .horizon_index      (horizon_index),
    .idle               (marker_idle)
  );

  // RESAMPLER
  logic [11:0] window_length;
  logic        point_valid;
  logic        point_ready;
  logic [15:0] point_value;
  logic [10:0] point_index;
  logic        sweep_end_valid;
  logic        sweep_end_ready;
  logic [11:0] point_count;
  logic [10:0] teeth;
  logic [3:0]  sweep_flags;
  logic        window_enable;
  logic [8:0]  window_address;
  logic [31:0] window_read_data;
  logic        resampler_idle;

  resampler #(
    .FARROW_TAPS (FARROW_TAPS)
  ) u_resampler (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .clear              (front_clear),
    .window_length      (window_length),
    .target_valid       (target_valid),
    .target_ready       (target_ready),
    .target_sample      (target_sample),
    .target_sweep_start (target_sweep_start),
    .event_valid        (event_valid),
    .event_ready        (event_ready),
    .event_kind         (event_kind),
    .event_time         (event_time),
    .horizon_index      (horizon_index),
    .overflow_event     (overflow_event),
    .horizon_wait       (horizon_wait),
    .point_valid        (point_valid),
    .point_ready        (point_ready),
    .point_value        (point_value),
    .point_index        (point_index),
    .sweep_end_valid    (sweep_end_valid),
    .sweep_end_ready    (sweep_end_ready),
    .point_count        (point_count),
    .teeth              (teeth),
    .sweep_flags        (sweep_flags),
    .window_enable      (window_enable),
    .window_address     (window_address),
    .window_read_data   (window_read_data),
    .idle               (resampler_idle)
  );

  // FFT ENGINE
  logic             input0_enable;
  logic             input0_write;
  logic [8:0]       input0_address;
  logic [31:0]      input0_write_data;
  logic [31:0]      input0_read_data;
  logic             input1_enable;
  logic             input1_write;
  logic [8:0]       input1_address;
  logic [31:0]      input1_write_data;
  logic [31:0]      input1_read_data;
  logic [3:0]       bank_a_enable;
  logic [3:0]       bank_a_write;
  logic [3:0][8:0]  bank_a_address;
  logic [3:0][31:0] bank_a_write_data;
  logic [3:0][31:0] bank_a_read_data;
  logic [3:0]       bank_b_enable;
  logic [3:0]       bank_b_write;
  logic [3:0][8:0]  bank_b_address;
  logic [3:0][31:0] bank_b_write_data;
  logic [3:0][31:0] bank_b_read_data;
  logic             twiddle_enable;
  logic [8:0]       twiddle_address;
  logic [31:0]      twiddle_read_data;
  logic             snoop_valid;
  logic [10:0]      snoop_bin;
  logic [15:0]      snoop_real;
  logic [15:0]      snoop_imag;
  logic             transform_done;
  logic [4:0]       exponent;
  logic [10:0]      transform_teeth;
  logic [3:0]       transform_sweep_flags;
  logic             estimator_read_enable;
  logic [10:0]      estimator_read_bin;
  logic [31:0]      estimator_read_data;
  logic             estimator_release;
  logic             fft_idle;
  logic             fft_dropped;
  logic [13:0]      fft_cycles;
  logic [3:0]       turnaround_cycles;

  fft_engine u_fft_engine (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .clear                 (stop_clear),
    .intake_clear          (front_clear),
    .point_valid           (point_valid),
    .point_ready           (point_ready),
    .point_value           (point_value),
    .point_index           (point_index),
    .sweep_end_valid       (sweep_end_valid),
    .sweep_end_ready       (sweep_end_ready),
    .point_count           (point_count),
    .teeth                 (teeth),
    .sweep_flags           (sweep_flags),
    .sweep_dropped         (fft_dropped),
    .input0_enable         (input0_enable),
    .input0_write          (input0_write),
    .input0_address        (input0_address),
    .input0_write_data     (input0_write_data),
    .input0_read_data      (input0_read_data),
    .input1_enable         (input1_enable),
    .input1_write          (input1_write),
    .input1_address        (input1_address),
    .input1_write_data     (input1_write_data),
    .input1_read_data      (input1_read_data),
    .bank_a0_enable        (bank_a_enable[0]),
    .bank_a0_write         (bank_a_write[0]),
    .bank_a0_address       (bank_a_address[0]),
    .bank_a0_write_data    (bank_a_write_data[0]),
    .bank_a0_read_data     (bank_a_read_data[0]),
    .bank_a1_enable        (bank_a_enable[1]),
    .bank_a1_write         (bank_a_write[1]),
    .bank_a1_address       (bank_a_address[1]),
    .bank_a1_write_data    (bank_a_write_data[1]),
    .bank_a1_read_data     (bank_a_read_data[1]),
    .bank_a2_enable        (bank_a_enable[2]),
    .bank_a2_write         (bank_a_write[2]),
    .bank_a2_address       (bank_a_address[2]),
    .bank_a2_write_data    (bank_a_write_data[2]),
    .bank_a2_read_data     (bank_a_read_data[2]),
    .bank_a3_enable        (bank_a_enable[3]),
    .bank_a3_write         (bank_a_write[3]),
    .bank_a3_address       (bank_a_address[3]),
    .bank_a3_write_data    (bank_a_write_data[3]),
    .bank_a3_read_data     (bank_a_read_data[3]),
    .bank_b0_enable        (bank_b_enable[0]),
    .bank_b0_write         (bank_b_write[0]),
    .bank_b0_address       (bank_b_address[0]),
    .bank_b0_write_data    (bank_b_write_data[0]),
    .bank_b0_read_data     (bank_b_read_data[0]),
    .bank_b1_enable        (bank_b_enable[1]),
    .bank_b1_write         (bank_b_write[1]),
    .bank_b1_address       (bank_b_address[1]),
    .bank_b1_write_data    (bank_b_write_data[1]),
    .bank_b1_read_data     (bank_b_read_data[1]),
    .bank_b2_enable        (bank_b_enable[2]),
    .bank_b2_write         (bank_b_write[2]),
    .bank_b2_address       (bank_b_address[2]),
    .bank_b2_write_data    (bank_b_write_data[2]),
    .bank_b2_read_data     (bank_b_read_data[2]),
    .bank_b3_enable        (bank_b_enable[3]),
    .bank_b3_write         (bank_b_write[3]),
    .bank_b3_address       (bank_b_address[3]),
    .bank_b3_write_data    (bank_b_write_data[3]),
    .bank_b3_read_data     (bank_b_read_data[3]),
    .twiddle_enable        (twiddle_enable),
    .twiddle_address       (twiddle_address),
    .twiddle_read_data     (twiddle_read_data),
    .snoop_valid           (snoop_valid),
    .snoop_bin             (snoop_bin),
    .snoop_real            (snoop_real),
    .snoop_imag            (snoop_imag),
    .snoop_upper_real      (),
    .snoop_upper_imag      (),
    .transform_done        (transform_done),
    .exponent              (exponent),
    .transform_point_count (),
    .transform_teeth       (transform_teeth),
    .transform_sweep_flags (transform_sweep_flags),
    .estimator_read_enable (estimator_read_enable),
    .estimator_read_bin    (estimator_read_bin),
    .estimator_read_data   (estimator_read_data),
    .estimator_release     (estimator_release),
    .idle                  (fft_idle),
    .fft_cycles            (fft_cycles),
    .turnaround_cycles     (turnaround_cycles)
  );

  // ESTIMATOR
  logic [31:0] interp_gain;
  logic [19:0] start_tooth;
  logic        estimator_idle;
  logic        record_valid;
  logic        record_ready;
  logic [10:0] record_teeth;
  logic [4:0]  record_exponent;
  logic [20:0] record_position;
  logic [15:0] record_phase;
  logic [31:0] record_range;
  logic [3:0]  record_flags;

  estimator u_estimator (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .clear                 (stop_clear),
    .idle                  (estimator_idle),
    .window_length         (window_length),
    .interp_gain           (interp_gain),
    .start_tooth           (start_tooth),
    .snoop_valid           (snoop_valid),
    .snoop_bin             (snoop_bin),
    .snoop_real            (snoop_real),
    .snoop_imag            (snoop_imag),
    .transform_done        (transform_done),
    .exponent              (exponent),
    .teeth                 (transform_teeth),
    .sweep_flags           (transform_sweep_flags),
    .estimator_read_enable (estimator_read_enable),
    .estimator_read_bin    (estimator_read_bin),
    .estimator_read_data   (estimator_read_data),
    .estimator_release     (estimator_release),
    .record_valid          (record_valid),
    .record_ready          (record_ready),
    .record_teeth          (record_teeth),
    .record_exponent       (record_exponent),
    .record_position       (record_position),
    .record_phase          (record_phase),
    .record_range          (record_range),
    .record_flags          (record_flags)
  );

  // HOST LINK
  logic [7:0]  link_out_data;
  logic        table_write;
  logic        table_select;
  logic [8:0]  table_address;
  logic [31:0] table_data;
  logic        link_idle;
  logic        bist_done;

  host_link u_host_link (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .link_clk              (link_clk),
    .link_rst_n            (link_rst_n),
    .link_strobe           (link_strobe),
    .host_in_data          (host_in_data),
    .host_in_valid         (host_in_valid),
    .host_out_data         (link_out_data),
    .host_out_valid        (host_out_valid),
    .run                   (run),
    .capture_reset_request (capture_reset_request),
    .stopped               (),
    .threshold             (threshold),
    .window_length         (window_length),
    .interp_gain           (interp_gain),
    .start_tooth           (start_tooth),
    .capture_on            (capture_on),
    .capture_reset_busy    (capture_reset_busy),
    .capture_idle          (capture_idle),
    .marker_idle           (marker_idle),
    .resampler_idle        (resampler_idle),
    .fft_idle              (fft_idle),
    .estimator_idle        (estimator_idle),
    .bist_request          (bist_request),
    .bist_active           (bist_active),
    .bist_done             (bist_done),
    .overflow_event     (overflow_event),
    .capture_dropped_event (capture_dropped),
    .fft_dropped_event     (fft_dropped),
    .fft_cycles            (fft_cycles),
    .turnaround_cycles     (turnaround_cycles),
    .table_write           (table_write),
    .table_select          (table_select),
    .table_address         (table_address),
    .table_data            (table_data),
    .record_valid          (record_valid),
    .record_ready          (record_ready),
    .record_teeth          (record_teeth),
    .record_exponent       (record_exponent),
    .record_position       (record_position),
    .record_phase          (record_phase),
    .record_range          (record_range),
    .record_flags          (record_flags),
    .idle                  (link_idle)
  );

  // MEMORY BIST
  // The host link's stopped bit also waits for BIST to be neither requested nor running, so BIST
  // takes the same idle terms without those two.
  logic              processing_stopped;
  logic              bist_enable;
  logic              bist_clock_select;
  logic              bist_access;
  logic              bist_write;
  logic [8:0]        bist_address;
  logic [31:0]       bist_write_data;
  logic              bist_capture_access;
  logic              bist_capture_read;
  logic [31:0]       capture_a_read_data;
  logic [12:1][31:0] memory_read_data;

  assign processing_stopped = ~run & capture_idle & marker_idle & resampler_idle & fft_idle
                            & estimator_idle & link_idle;

  mbist u_mbist (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .request_level       (bist_request_level),
    .stopped             (processing_stopped),
    .capture_on          (capture_on),
    .bist_request        (bist_request),
    .bist_active         (bist_active),
    .bist_done           (bist_done),
    .result_valid        (bist_result_valid),
    .result_pass         (bist_result_pass),
    .bist_enable         (bist_enable),
    .bist_clock_select   (bist_clock_select),
    .bist_access         (bist_access),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_write_data     (bist_write_data),
    .capture_access      (bist_capture_access),
    .capture_read        (bist_capture_read),
    .capture_a_read_data (capture_a_read_data),
    .capture_b_read_data (capture_read_data),
    .memory_read_data    (memory_read_data)
  );

  assign memory_read_data[4:1] = bank_a_read_data;
  assign memory_read_data[8:5] = bank_b_read_data;
  assign memory_read_data[9] = input0_read_data;
  assign memory_read_data[10] = input1_read_data;
  assign memory_read_data[11] = twiddle_read_data;
  assign memory_read_data[12] = window_read_data;

  // TABLE WRITE MUXES
  // Table writes come only while the chip is stopped, so they never meet a read of the same table.
  logic       window_table_write;
  logic       twiddle_table_write;
  logic       window_port_enable;
  logic [8:0] window_port_address;
  logic       twiddle_port_enable;
  logic [8:0] twiddle_port_address;

  assign window_table_write = table_write & ~table_select;
  assign twiddle_table_write = table_write & table_select;
  assign window_port_enable = window_enable | window_table_write;
  assign window_port_address = window_table_write ? table_address : window_address;
  assign twiddle_port_enable = twiddle_enable | twiddle_table_write;
  assign twiddle_port_address = twiddle_table_write ? table_address : twiddle_address;

  // CAPTURE MEMORY
  sram_2p_256x32 u_capture (
    .write_clock       (adc_clk),
    .write_rst_n       (adc_rst_n),
    .core_clock        (clk_core),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .bist_clock_select (bist_clock_select),
    .write_enable      (capture_write_enable),
    .write_address     (capture_write_address),
    .write_data        (capture_write_data),
    .read_enable       (capture_read_enable),
    .read_address      (capture_read_address),
    .read_data         (capture_read_data),
    .bist_enable       (bist_enable),
    .bist_a_access     (bist_capture_access),
    .bist_a_write      (bist_write),
    .bist_a_address    (bist_address[7:0]),
    .bist_a_write_data (bist_write_data),
    .bist_a_read_data  (capture_a_read_data),
    .bist_b_access     (bist_capture_read),
    .bist_b_address    (bist_address[7:0])
  );

  // FFT BANKS
  sram_1p_512x32 u_bank_a0 (
    .clock           (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (bank_a_enable[0]),
    .write           (bank_a_write[0]),
    .address         (bank_a_address[0]),
    .write_data      (bank_a_write_data[0]),
    .read_data       (bank_a_read_data[0]),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_1p_512x32 u_bank_a1 (
    .clock           (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (bank_a_enable[1]),
    .write           (bank_a_write[1]),
    .address         (bank_a_address[1]),
    .write_data      (bank_a_write_data[1]),
    .read_data       (bank_a_read_data[1]),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_1p_512x32 u_bank_a2 (
    .clock           (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (bank_a_enable[2]),
    .write           (bank_a_write[2]),
    .address         (bank_a_address[2]),
    .write_data      (bank_a_write_data[2]),
    .read_data       (bank_a_read_data[2]),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_1p_512x32 u_bank_a3 (
    .clock           (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (bank_a_enable[3]),
    .write           (bank_a_write[3]),
    .address         (bank_a_address[3]),
    .write_data      (bank_a_write_data[3]),
    .read_data       (bank_a_read_data[3]),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_1p_512x32 u_bank_b0 (
    .clock           (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (bank_b_enable[0]),
    .write           (bank_b_write[0]),
    .address         (bank_b_address[0]),
    .write_data      (bank_b_write_data[0]),
    .read_data       (bank_b_read_data[0]),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_1p_512x32 u_bank_b1 (
    .clock           (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (bank_b_enable[1]),
    .write           (bank_b_write[1]),
    .address         (bank_b_address[1]),
    .write_data      (bank_b_write_data[1]),
    .read_data       (bank_b_read_data[1]),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_1p_512x32 u_bank_b2 (
    .clock           (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (bank_b_enable[2]),
    .write           (bank_b_write[2]),
    .address         (bank_b_address[2]),
    .write_data      (bank_b_write_data[2]),
    .read_data       (bank_b_read_data[2]),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_1p_512x32 u_bank_b3 (
    .clock           (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (bank_b_enable[3]),
    .write           (bank_b_write[3]),
    .address         (bank_b_address[3]),
    .write_data      (bank_b_write_data[3]),
    .read_data       (bank_b_read_data[3]),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // INPUT BUFFER
  sram_1p_512x32 u_input0 (
    .clock           (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (input0_enable),
    .write           (input0_write),
    .address         (input0_address),
    .write_data      (input0_write_data),
    .read_data       (input0_read_data),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_1p_512x32 u_input1 (
    .clock           (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (input1_enable),
    .write           (input1_write),
    .address         (input1_address),
    .write_data      (input1_write_data),
    .read_data       (input1_read_data),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // TABLES
  sram_1p_512x32 u_twiddle (
    .clock           (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (twiddle_port_enable),
    .write           (twiddle_table_write),
    .address         (twiddle_port_address),
    .write_data      (table_data),
    .read_data       (twiddle_read_data),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_1p_512x32 u_window (
    .clock           (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .enable          (window_port_enable),
    .write           (window_table_write),
    .address         (window_port_address),
    .write_data      (table_data),
    .read_data       (window_read_data),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // SCAN OUTPUTS
  // Each buffer closes a chain of zero length in the RTL, so synthesis keeps the output mux.
  // The stitching step puts the chain's flops between scan_in and the buffer.
  (* keep *) sg13g2_buf_1 u_scan_out_buf_0 (.X (scan_out[0]), .A (scan_in[0]));
  (* keep *) sg13g2_buf_1 u_scan_out_buf_1 (.X (scan_out[1]), .A (scan_in[1]));
  (* keep *) sg13g2_buf_1 u_scan_out_buf_2 (.X (scan_out[2]), .A (scan_in[2]));
  (* keep *) sg13g2_buf_1 u_scan_out_buf_3 (.X (scan_out[3]), .A (scan_in[3]));
  (* keep *) sg13g2_buf_1 u_scan_out_buf_4 (.X (scan_out[4]), .A (scan_in[4]));
  (* keep *) sg13g2_buf_1 u_scan_out_buf_5 (.X (scan_out[5]), .A (scan_in[5]));
  (* keep *) sg13g2_buf_1 u_scan_out_buf_6 (.X (scan_out[6]), .A (scan_in[6]));
  (* keep *) sg13g2_buf_1 u_scan_out_buf_7 (.X (scan_out[7]), .A (scan_in[7]));

  // Kept multiplexers, so case analysis on the test mode blocks the scan path in function.
  // A mux built by synthesis had a consensus term that kept the scan-out flops timed to the pins.
  (* keep *) sg13g2_mux2_1 u_scan_out_mux_0 (.X (host_out_data[0]), .A0 (link_out_data[0]), .A1 (scan_out[0]), .S (test_mode));
  (* keep *) sg13g2_mux2_1 u_scan_out_mux_1 (.X (host_out_data[1]), .A0 (link_out_data[1]), .A1 (scan_out[1]), .S (test_mode));
  (* keep *) sg13g2_mux2_1 u_scan_out_mux_2 (.X (host_out_data[2]), .A0 (link_out_data[2]), .A1 (scan_out[2]), .S (test_mode));
  (* keep *) sg13g2_mux2_1 u_scan_out_mux_3 (.X (host_out_data[3]), .A0 (link_out_data[3]), .A1 (scan_out[3]), .S (test_mode));
  (* keep *) sg13g2_mux2_1 u_scan_out_mux_4 (.X (host_out_data[4]), .A0 (link_out_data[4]), .A1 (scan_out[4]), .S (test_mode));
  (* keep *) sg13g2_mux2_1 u_scan_out_mux_5 (.X (host_out_data[5]), .A0 (link_out_data[5]), .A1 (scan_out[5]), .S (test_mode));
  (* keep *) sg13g2_mux2_1 u_scan_out_mux_6 (.X (host_out_data[6]), .A0 (link_out_data[6]), .A1 (scan_out[6]), .S (test_mode));
  (* keep *) sg13g2_mux2_1 u_scan_out_mux_7 (.X (host_out_data[7]), .A0 (link_out_data[7]), .A1 (scan_out[7]), .S (test_mode));

endmodule
