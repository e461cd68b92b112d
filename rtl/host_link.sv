// Host link: pin registers on link_clk, packet receiver, registers and frame transmitter on clk_core.
module host_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_strobe,

  // Pins
  input  logic [7:0]  host_in_data,
  input  logic        host_in_valid,
  output logic [7:0]  host_out_data,
  output logic        host_out_valid,

  // Control and configuration
  output logic        run,
  output logic        capture_reset_request,
  output logic        stopped,
  output logic [13:0] threshold,
  output logic [11:0] window_length,
  output logic [31:0] interp_gain,
  output logic [19:0] start_tooth,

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

  // Tables
  output logic        table_write,
  output logic        table_select,
  output logic [8:0]  table_address,
  output logic [31:0] table_data,

  // Records
  input  logic        record_valid,
  output logic        record_ready,
  input  logic [10:0] record_teeth,
  input  logic [4:0]  record_exponent,
  input  logic [20:0] record_position,
  input  logic [15:0] record_phase,
  input  logic [31:0] record_range,
  input  logic [3:0]  record_flags,
  output logic        idle
);

  logic [7:0]  in_data;
  logic        in_valid;
  logic        write_valid;
  logic        read_valid;
  logic [5:0]  address;
  logic        header_error;
  logic        reply_request;
  logic [31:0] reply_value;
  logic        reply_overrun;
  logic        record_take;
  logic        record_overrun;
  logic [7:0]  record_sequence;
  logic [7:0]  record_config_count;
  logic        tables_valid;
  logic [7:0]  send_data;
  logic        send_valid;

  // PIN REGISTERS
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      in_data        <= 8'd0;
      in_valid       <= 1'b0;
      host_out_data  <= 8'd0;
      host_out_valid <= 1'b0;
    end else begin
      in_data        <= host_in_data;
      in_valid       <= host_in_valid;
      host_out_data  <= send_data;
      host_out_valid <= send_valid;
    end
  end

  // RECEIVER
  host_receiver u_receiver (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_strobe  (link_strobe),
    .byte_data    (in_data),
    .byte_valid   (in_valid),
    .write_valid  (write_valid),
    .read_valid   (read_valid),
    .address      (address),
    .write_data   (table_data),
    .header_error (header_error)
  );

  // REGISTERS
  host_registers u_registers (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .write_valid           (write_valid),
    .read_valid            (read_valid),
    .address               (address),
    .write_data            (table_data),
    .header_error          (header_error),
    .reply_request         (reply_request),
    .reply_value           (reply_value),
    .reply_overrun         (reply_overrun),
    .record_take           (record_take),
    .record_clipped        (record_flags[2]),
    .record_overrun        (record_overrun),
    .record_path_idle      (idle),
    .record_sequence       (record_sequence),
    .record_config_count   (record_config_count),
    .tables_valid          (tables_valid),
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
    .overflow_event        (overflow_event),
    .capture_dropped_event (capture_dropped_event),
    .fft_dropped_event     (fft_dropped_event),
    .fft_cycles            (fft_cycles),
    .turnaround_cycles     (turnaround_cycles),
    .run                   (run),
    .capture_reset_request (capture_reset_request),
    .stopped               (stopped),
    .threshold             (threshold),
    .window_length         (window_length),
    .interp_gain           (interp_gain),
    .start_tooth           (start_tooth),
    .table_write           (table_write),
    .table_select          (table_select),
    .table_address         (table_address)
  );

  // TRANSMITTER
  host_transmitter u_transmitter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .link_strobe         (link_strobe),
    .reply_request       (reply_request),
    .reply_address       (address),
    .reply_value         (reply_value),
    .reply_overrun       (reply_overrun),
    .record_valid        (record_valid),
    .record_ready        (record_ready),
    .record_teeth        (record_teeth),
    .record_exponent     (record_exponent),
    .record_position     (record_position),
    .record_phase        (record_phase),
    .record_range        (record_range),
    .record_flags        (record_flags),
    .record_sequence     (record_sequence),
    .record_config_count (record_config_count),
    .tables_valid        (tables_valid),
    .record_take         (record_take),
    .record_overrun      (record_overrun),
    .record_path_idle    (idle),
    .send_data           (send_data),
    .send_valid          (send_valid)
  );

endmodule
