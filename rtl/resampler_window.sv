// Hann window lookup in the mirrored table and the rounded, saturated product.
module resampler_window (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [11:0]        window_length,
  input  logic               lookup_valid,
  input  logic [10:0]        point_index,
  output logic               window_enable,
  output logic [8:0]         window_address,
  input  logic [31:0]        window_read_data,
  input  logic signed [17:0] value,          // five cycles after the lookup
  output logic [15:0]        windowed        // seven cycles after the lookup
);

  logic [9:0]         mirror;
  logic               lower;
  logic               in_window;
  logic [9:0]         table_index;
  logic [3:0]         select_line;
  logic [3:0]         zero_line;
  logic [15:0]        coefficient;
  logic signed [26:0] product_low;
  logic signed [26:0] product_high;
  logic signed [35:0] product_sum;
  logic signed [18:0] rounded;

  // TABLE INDEX
  assign mirror = window_length[9:0] - 10'd1 - point_index[9:0];
  assign lower = {1'b0, point_index} < {1'b0, window_length[11:1]};
  assign in_window = {1'b0, point_index} < window_length;
  assign table_index = lower ? point_index[9:0] : mirror;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_enable <= 1'b0;
      window_address <= '0;
      select_line <= '0;
      zero_line <= '0;
    end else begin
      window_enable <= lookup_valid;
      window_address <= table_index[9:1];
      select_line <= {select_line[2:0], table_index[0]};
      zero_line <= {zero_line[2:0], ~in_window};
    end
  end

  // COEFFICIENT SELECT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient <= '0;
    end else if (zero_line[3]) begin
      coefficient <= '0;
    end else if (select_line[3]) begin
      coefficient <= window_read_data[31:16];
    end else begin
      coefficient <= window_read_data[15:0];
    end
  end

  // PRODUCT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
    end else begin
      product_low <= 27'(value) * 27'($signed({1'b0, coefficient[7:0]}));
      product_high <= 27'(value) * 27'($signed({1'b0, coefficient[15:8]}));
    end
  end

  assign product_sum = (36'(product_high) <<< 8) + 36'(product_low) + 36'sd65536;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded <= '0;
    end else begin
      rounded <= 19'(product_sum >>> 17);
    end
  end

  // SATURATION
  always_comb begin
    if (rounded > 19'sd32767) begin
      windowed = 16'h7FFF;
    end else if (rounded < -19'sd32768) begin
      windowed = 16'h8000;
    end else begin
      windowed = rounded[15:0];
    end
  end

endmodule
