// Hann window lookup in the mirrored table and the rounded, saturated product.
module resampler_window (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [11:0]        window_length,
  input  logic [6:0]         stage_valid,    // bit 0: the lookup, bit n: n cycles after it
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
  logic               line_advance;
  logic               line_clock_enable;
  logic               line_clock;
  logic               coefficient_clock_enable;
  logic               coefficient_clock;
  logic               product_clock_enable;
  logic               product_clock;
  logic               rounded_clock_enable;
  logic               rounded_clock;

  // TABLE INDEX
  assign mirror = window_length[9:0] - 10'd1 - point_index[9:0];
  assign lower = {1'b0, point_index} < {1'b0, window_length[11:1]};
  assign in_window = {1'b0, point_index} < window_length;
  assign table_index = lower ? point_index[9:0] : mirror;

  // The table address leaves the unit, so it loads in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_enable <= 1'b0;
      window_address <= '0;
    end else begin
      window_enable <= stage_valid[0];
      window_address <= table_index[9:1];
    end
  end

  // STAGE CLOCK GATES
  // Both lines shift while any of their four stages holds a point, so each bit has
  // moved on with its point by the time the coefficient select reads bit 3. Every gate
  // also opens while reset is held, since a reset low from time zero gives a simulator no edge.
  assign line_advance = |stage_valid[3:0];
  assign line_clock_enable = line_advance | ~rst_n;
  assign coefficient_clock_enable = stage_valid[4] | ~rst_n;
  assign product_clock_enable = stage_valid[5] | ~rst_n;
  assign rounded_clock_enable = stage_valid[6] | ~rst_n;

  clock_gate u_clock_gate_line (
    .clk       (clk),
    .enable    (line_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (line_clock)
  );

  clock_gate u_clock_gate_coefficient (
    .clk       (clk),
    .enable    (coefficient_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (coefficient_clock)
  );

  clock_gate u_clock_gate_product (
    .clk       (clk),
    .enable    (product_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (product_clock)
  );

  clock_gate u_clock_gate_rounded (
    .clk       (clk),
    .enable    (rounded_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (rounded_clock)
  );

  // TABLE HALF AND ZERO LINES
  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      select_line <= '0;
      zero_line <= '0;
    end else begin
      select_line <= {select_line[2:0], table_index[0]};
      zero_line <= {zero_line[2:0], ~in_window};
    end
  end

  // COEFFICIENT SELECT
  always_ff @(posedge coefficient_clock or negedge rst_n) begin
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
  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
    end else begin
      product_low <= 27'(value) * 27'($signed({1'b0, coefficient[7:0]}));
      product_high <= 27'(value) * 27'($signed({1'b0, coefficient[15:8]}));
    end
  end

  assign product_sum = (36'(product_high) <<< 8) + 36'(product_low) + 36'sd65536;

  always_ff @(posedge rounded_clock or negedge rst_n) begin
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
