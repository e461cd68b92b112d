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
  // Each square is split on the byte boundary of one factor so that a stage holds a 16 x 9 product.
  logic               partial_valid;
  logic [9:0]         partial_bin;
  logic signed [23:0] real_high;
  logic signed [24:0] real_low;
  logic signed [23:0] imag_high;
  logic signed [24:0] imag_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_bin <= '0;
      real_high <= '0;
      real_low <= '0;
      imag_high <= '0;
      imag_low <= '0;
    end else begin
      partial_valid <= point_valid && !restart;
      partial_bin <= point_bin;
      real_high <= point_real * signed'(point_real[15:8]);
      real_low <= point_real * signed'({1'b0, point_real[7:0]});
      imag_high <= point_imag * signed'(point_imag[15:8]);
      imag_low <= point_imag * signed'({1'b0, point_imag[7:0]});
    end
  end

  // SQUARES
  logic               square_valid;
  logic [9:0]         square_bin;
  logic signed [31:0] real_square;
  logic signed [31:0] imag_square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_bin <= '0;
      real_square <= '0;
      imag_square <= '0;
    end else begin
      square_valid <= partial_valid && !restart;
      square_bin <= partial_bin;
      real_square <= (32'(real_high) <<< 8) + 32'(real_low);
      imag_square <= (32'(imag_high) <<< 8) + 32'(imag_low);
    end
  end

  // MAGNITUDE
  logic        magnitude_valid;
  logic [9:0]  magnitude_bin;
  logic [31:0] magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_bin <= '0;
      magnitude <= '0;
    end else begin
      magnitude_valid <= square_valid && !restart;
      magnitude_bin <= square_bin;
      magnitude <= unsigned'(real_square) + unsigned'(imag_square);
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
