// Largest squared magnitude of the pass 11 snoop over bins 1 to 1,023, lowest bin on a tie.
module estimator_peak_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        snoop_valid,
  input  logic [10:0] snoop_bin,
  input  logic [15:0] snoop_real,
  input  logic [15:0] snoop_imag,
  output logic [9:0]  peak_bin,
  output logic        peak_zero
);

  // INPUT REGISTER
  logic               point_valid;
  logic [9:0]         point_bin;
  logic signed [15:0] point_real;
  logic signed [15:0] point_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point_bin <= '0;
      point_real <= '0;
      point_imag <= '0;
    end else begin
      point_valid <= snoop_valid && !restart && !snoop_bin[10] && (snoop_bin[9:0] != 10'd0);
      point_bin <= snoop_bin[9:0];
      point_real <= snoop_real;
      point_imag <= snoop_imag;
    end
  end

  // PARTIAL PRODUCTS
  // With x = 256 a + b (a the signed high byte, b the unsigned low byte), x^2 = a^2 2^16 + ab 2^9 + b^2,
  // so a stage holds only 8 x 8 products. Neither a^2 nor b^2 reaches 2^16.
  logic               partial_valid;
  logic [9:0]         partial_bin;
  logic [15:0]        real_high_square;
  logic [15:0]        real_low_square;
  logic signed [15:0] real_cross;
  logic [15:0]        imag_high_square;
  logic [15:0]        imag_low_square;
  logic signed [15:0] imag_cross;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_bin <= '0;
      real_high_square <= '0;
      real_low_square <= '0;
      real_cross <= '0;
      imag_high_square <= '0;
      imag_low_square <= '0;
      imag_cross <= '0;
    end else begin
      partial_valid <= point_valid && !restart;
      partial_bin <= point_bin;
      real_high_square <= 16'(signed'(point_real[15:8]) * signed'(point_real[15:8]));
      real_low_square <= point_real[7:0] * point_real[7:0];
      real_cross <= signed'(point_real[15:8]) * signed'({1'b0, point_real[7:0]});
      imag_high_square <= 16'(signed'(point_imag[15:8]) * signed'(point_imag[15:8]));
      imag_low_square <= point_imag[7:0] * point_imag[7:0];
      imag_cross <= signed'(point_imag[15:8]) * signed'({1'b0, point_imag[7:0]});
    end
  end

  // SQUARES
  logic               square_valid;
  logic [9:0]         square_bin;
  logic [31:0]        real_square;
  logic [31:0]        imag_square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_bin <= '0;
      real_square <= '0;
      imag_square <= '0;
    end else begin
      square_valid <= partial_valid && !restart;
      square_bin <= partial_bin;
      real_square <= {real_high_square, real_low_square} + unsigned'(32'(real_cross) <<< 9);
      imag_square <= {imag_high_square, imag_low_square} + unsigned'(32'(imag_cross) <<< 9);
    end
  end

  // MAGNITUDE, LOW HALF
  // The 32-bit sum is split over two stages, the carry of the low half going with it.
  logic        half_valid;
  logic [9:0]  half_bin;
  logic [16:0] magnitude_low;
  logic [15:0] real_square_high;
  logic [15:0] imag_square_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_bin <= '0;
      magnitude_low <= '0;
      real_square_high <= '0;
      imag_square_high <= '0;
    end else begin
      half_valid <= square_valid && !restart;
      half_bin <= square_bin;
      magnitude_low <= 17'(real_square[15:0]) + 17'(imag_square[15:0]);
      real_square_high <= real_square[31:16];
      imag_square_high <= imag_square[31:16];
    end
  end

  // MAGNITUDE, HIGH HALF
  logic        magnitude_valid;
  logic [9:0]  magnitude_bin;
  logic [31:0] magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_bin <= '0;
      magnitude <= '0;
    end else begin
      magnitude_valid <= half_valid && !restart;
      magnitude_bin <= half_bin;
      magnitude <= {real_square_high + imag_square_high + 16'(magnitude_low[16]), magnitude_low[15:0]};
    end
  end

  // BEST SO FAR
  // An empty search holds bin 1,024, above every searched bin, so the first point always wins.
  logic [10:0] best_bin;
  logic [31:0] best_magnitude;
  logic        better;

  assign better = (magnitude > best_magnitude) ||
                  ((magnitude == best_magnitude) && ({1'b0, magnitude_bin} < best_bin));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_bin <= 11'd1024;
      best_magnitude <= '0;
    end else if (restart) begin
      best_bin <= 11'd1024;
      best_magnitude <= '0;
    end else if (magnitude_valid && better) begin
      best_bin <= {1'b0, magnitude_bin};
      best_magnitude <= magnitude;
    end
  end

  assign peak_bin = best_bin[9:0];
  assign peak_zero = (best_magnitude == 32'd0);

endmodule
