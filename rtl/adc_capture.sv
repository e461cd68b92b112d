// Write side of the capture FIFO, taking both ADC channels off the DDR bus.
module adc_capture (
  input  logic        adc_clk,
  input  logic        adc_clk_fall,
  input  logic        rst_n,

  input  logic [13:0] adc_data,
  input  logic        sweep_sync,

  input  logic        capture_enable,
  output logic        capture_enable_ack,
  input  logic        capture_reset,
  output logic        capture_reset_ack,
  input  logic [8:0]  read_pointer_gray,
  output logic [8:0]  write_pointer_gray,
  output logic        overflow_toggle,

  output logic        capture_write_enable,
  output logic [7:0]  capture_write_address,
  output logic [31:0] capture_write_data
);

  // FALLING-EDGE BRANCH
  logic [13:0] target_fall;

  always_ff @(posedge adc_clk_fall or negedge rst_n) begin
    if (!rst_n) begin
      target_fall <= '0;
    end else begin
      target_fall <= adc_data;
    end
  end

  // SYNCHRONIZERS
  logic       sweep_level;
  logic       enable_level;
  logic       reset_level;
  logic [8:0] read_gray_level;

  // Both sweep flops reset high, so a sweep_sync pin already high after rst_n is not taken as a sweep start.
  sync_2ff #(.RESET_VALUE(1'b1)) u_sweep_sync (
    .clk   (adc_clk),
    .rst_n (rst_n),
    .d     (sweep_sync),
    .q     (sweep_level)
  );

  sync_2ff u_enable_sync (
    .clk   (adc_clk),
    .rst_n (rst_n),
    .d     (capture_enable),
    .q     (enable_level)
  );

  sync_2ff u_capture_reset_sync (
    .clk   (adc_clk),
    .rst_n (rst_n),
    .d     (capture_reset),
    .q     (reset_level)
  );

  sync_2ff #(.WIDTH(9)) u_read_pointer_sync (
    .clk   (adc_clk),
    .rst_n (rst_n),
    .d     (read_pointer_gray),
    .q     (read_gray_level)
  );

  // WORD ASSEMBLY
  logic [13:0] target_sample;
  logic [13:0] marker_sample;
  logic        sweep_previous;
  logic        sweep_start;

  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_sample <= '0;
      marker_sample <= '0;
      sweep_previous <= 1'b1;
      sweep_start <= 1'b0;
    end else begin
      target_sample <= target_fall;
      marker_sample <= adc_data;
      sweep_previous <= sweep_level;
      sweep_start <= sweep_level & ~sweep_previous;
    end
  end

  // FULL TEST
  logic [8:0] read_pointer;
  logic [8:0] write_pointer;
  logic       full;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      read_pointer[i] = ^(read_gray_level >> i);
    end
  end

  assign full = (write_pointer[8] != read_pointer[8]) && (write_pointer[7:0] == read_pointer[7:0]);

  // WRITE CONTROL
  logic capturing;
  logic word_wanted;
  logic word_written;

  assign word_wanted = enable_level && (capturing || sweep_start);
  assign word_written = word_wanted && !full;

  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      write_pointer <= '0;
      capture_write_enable <= 1'b0;
      capture_write_address <= '0;
      capture_write_data[28:0] <= '0;
      overflow_toggle <= 1'b0;
    end else if (reset_level) begin
      capturing <= 1'b0;
      write_pointer <= '0;
      capture_write_enable <= 1'b0;
    end else begin
      capturing <= word_wanted;
      capture_write_enable <= word_written;
      if (word_written) begin
        capture_write_address <= write_pointer[7:0];
        capture_write_data[28:0] <= {sweep_start, marker_sample, target_sample};
        write_pointer <= write_pointer + 9'd1;
      end
      if (word_wanted && full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  assign capture_write_data[31:29] = 3'b000;

  // POINTER AND ACKNOWLEDGES
  // The Gray pointer is published two cycles after the write is issued, at the edge on which the macro stores the word.
  logic [8:0] write_gray_early;

  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray_early <= '0;
      write_pointer_gray <= '0;
      capture_enable_ack <= 1'b0;
      capture_reset_ack <= 1'b0;
    end else begin
      write_gray_early <= write_pointer ^ (write_pointer >> 1);
      write_pointer_gray <= write_gray_early;
      capture_enable_ack <= enable_level;
      capture_reset_ack <= reset_level && (write_pointer == 9'd0) && (write_gray_early == 9'd0) && (write_pointer_gray == 9'd0) && (read_gray_level == 9'd0);
    end
  end

endmodule
