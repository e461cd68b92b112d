// Link clock divider, test-mode clock muxes, host clock gate and reset synchronizers.
module clock_reset (
  input  logic clk_core,
  input  logic adc_clk,
  input  logic rst_n,               // chip reset pin
  input  logic test_mode_request,   // from the TAP
  input  logic scan_en,

  output logic test_mode,
  output logic link_clk,
  output logic link_strobe,
  output logic adc_clk_fall,
  output logic host_clk,

  output logic core_rst_n,
  output logic link_rst_n,
  output logic adc_rst_n
);

  // TEST MODE
  // A named buffer gives every mode's constraints one pin for case analysis.
  (* keep *) sg13g2_buf_2 u_test_mode_buf (
    .X (test_mode),
    .A (test_mode_request)
  );

  // RESET SYNCHRONIZERS
  reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_link_reset_sync (
    .clk        (link_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (link_rst_n)
  );

  reset_sync u_adc_reset_sync (
    .clk        (adc_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (adc_rst_n)
  );

  // LINK CLOCK DIVIDER
  logic [1:0] divider_count;
  logic       link_divided;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divider_count <= 2'd0;
      link_strobe <= 1'b0;
    end else begin
      divider_count <= divider_count + 2'd1;
      link_strobe <= (divider_count == 2'd0);
    end
  end

  // The generated clock is defined on this cell's output.
  (* keep *) sg13g2_buf_4 u_link_clock_root (
    .X (link_divided),
    .A (divider_count[1])
  );

  clock_mux u_link_clock_mux (
    .clock0    (link_divided),
    .clock1    (clk_core),
    .select    (test_mode),
    .clock_out (link_clk)
  );

  // HOST CLOCK
  logic host_clock_enable;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      host_clock_enable <= 1'b0;
    end else begin
      host_clock_enable <= core_rst_n;
    end
  end

  clock_gate u_host_clock_gate (
    .clk       (link_clk),
    .enable    (host_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (host_clk)
  );

  // ADC FALLING-EDGE CLOCK
  logic adc_clk_inverted;

  (* keep *) sg13g2_inv_2 u_adc_clock_inv (
    .Y (adc_clk_inverted),
    .A (adc_clk)
  );

  // Scan clocks the falling-edge flops on the rising edge, so one tester clock serves both groups.
  clock_mux u_adc_fall_mux (
    .clock0    (adc_clk_inverted),
    .clock1    (adc_clk),
    .select    (test_mode),
    .clock_out (adc_clk_fall)
  );

endmodule
