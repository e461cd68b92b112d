// Farrow interpolator: Lagrange coefficient sums, Horner steps in mu and scale removal.
module farrow_filter #(
  parameter int TAPS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [2*TAPS+1:0]      stage_valid,  // bit s: stage s holds a point, stage 0 being the input register
  input  logic [TAPS*14-1:0]     samples,      // oldest tap in the low bits
  input  logic [7:0]             mu,
  output logic signed [17:0]     value
);


  localparam int CW = farrow_coefficients::coefficient_bits(TAPS);
  localparam int HW = farrow_coefficients::horner_bits(TAPS);
  localparam int STEPS = TAPS - 1;
  localparam int SPLIT = TAPS / 2;
  localparam int PW = HW + 5;                    // Horner partial product
  localparam int SW = HW + 10;                   // Horner sum before the shift
  localparam int FACTOR = farrow_coefficients::normal_factor(TAPS);
  localparam int FACTOR_LOW = FACTOR % 1024;
  localparam int FACTOR_HIGH = FACTOR / 1024;
  localparam int SHIFT = farrow_coefficients::normal_shift(TAPS);
  localparam int QW = HW + 21;                   // normalizer product
  localparam int LAST = 2 * STEPS + 1;           // last stage that still needs a coefficient

  logic signed [13:0]   sample [TAPS];
  logic signed [CW-1:0] low_next [TAPS];
  logic signed [CW-1:0] high_next [TAPS];
  logic signed [CW-1:0] low_sum [TAPS];
  logic signed [CW-1:0] high_sum [TAPS];
  logic signed [CW-1:0] coefficient [LAST+1][TAPS];   // index 2 onwards are registers
  logic [7:0]           mu_line [2*STEPS+1];
  logic signed [HW-1:0] horner_in [STEPS+1];
  logic signed [HW-1:0] horner [STEPS+1];
  logic signed [PW-1:0] product_low [STEPS+1];
  logic signed [PW-1:0] product_high [STEPS+1];
  logic signed [SW-1:0] horner_sum [STEPS+1];
  logic signed [QW-1:0] scaled_low;
  logic signed [QW-1:0] scaled_high;
  logic signed [QW-1:0] scaled_sum;
  logic [2*TAPS+1:0]    stage_clock_enable;
  logic [2*TAPS+1:0]    stage_clock;

  for (genvar j = 0; j < TAPS; j++) begin : g_unpack
    assign sample[j] = samples[14*j +: 14];
  end

  // COEFFICIENT SUMS
  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      low_next[i] = '0;
      high_next[i] = '0;
      for (int j = 0; j < TAPS; j++) begin
        if (j < SPLIT) begin
          low_next[i] = low_next[i] + CW'(farrow_coefficients::weight(TAPS, i, j)) * CW'(sample[j]);
        end else begin
          high_next[i] = high_next[i] + CW'(farrow_coefficients::weight(TAPS, i, j)) * CW'(sample[j]);
        end
      end
    end
  end

  // STAGE CLOCK GATES
  // Gate s clocks the registers that take the point out of stage s, so between points
  // they keep the last point's values, which nothing reads without a valid bit. Each gate
  // also opens while reset is held, since a reset low from time zero gives a simulator no edge.
  assign stage_clock_enable = stage_valid | {(2*TAPS+2){~rst_n}};

  for (genvar s = 0; s <= 2 * TAPS + 1; s++) begin : g_stage_gate
    clock_gate u_clock_gate_stage (
      .clk       (clk),
      .enable    (stage_clock_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (stage_clock[s])
    );
  end

  always_ff @(posedge stage_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAPS; i++) begin
        low_sum[i] <= '0;
        high_sum[i] <= '0;
      end
    end else begin
      for (int i = 0; i < TAPS; i++) begin
        low_sum[i] <= low_next[i];
        high_sum[i] <= high_next[i];
      end
    end
  end

  always_ff @(posedge stage_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAPS; i++) begin
        coefficient[2][i] <= '0;
      end
    end else begin
      for (int i = 0; i < TAPS; i++) begin
        coefficient[2][i] <= low_sum[i] + high_sum[i];
      end
    end
  end

  // COEFFICIENT AND MU DELAY
  for (genvar s = 3; s <= LAST; s++) begin : g_coefficient_line
    always_ff @(posedge stage_clock[s-1] or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < TAPS; i++) begin
          coefficient[s][i] <= '0;
        end
      end else begin
        for (int i = 0; i < TAPS; i++) begin
          coefficient[s][i] <= coefficient[s-1][i];
        end
      end
    end
  end

  assign mu_line[0] = mu;

  for (genvar s = 1; s <= 2 * STEPS; s++) begin : g_mu_line
    always_ff @(posedge stage_clock[s-1] or negedge rst_n) begin
      if (!rst_n) begin
        mu_line[s] <= '0;
      end else begin
        mu_line[s] <= mu_line[s-1];
      end
    end
  end

  // HORNER STEPS
  assign horner[0] = HW'(coefficient[2][TAPS-1]) <<< farrow_coefficients::HORNER_FRACTION;

  for (genvar k = 1; k <= STEPS; k++) begin : g_horner
    assign horner_in[k] = horner[k-1];

    // Partial products of the two mu nibbles
    always_ff @(posedge stage_clock[2*k] or negedge rst_n) begin
      if (!rst_n) begin
        product_low[k] <= '0;
        product_high[k] <= '0;
      end else begin
        product_low[k] <= PW'(horner_in[k]) * PW'($signed({1'b0, mu_line[2*k][3:0]}));
        product_high[k] <= PW'(horner_in[k]) * PW'($signed({1'b0, mu_line[2*k][7:4]}));
      end
    end

    // The next coefficient joins the rounded product as a fourth addend
    assign horner_sum[k] = (SW'(product_high[k]) <<< 4)
                         + SW'(product_low[k])
                         + SW'(128)
                         + (SW'(coefficient[2*k+1][TAPS-1-k]) <<< (farrow_coefficients::HORNER_FRACTION + 8));

    always_ff @(posedge stage_clock[2*k+1] or negedge rst_n) begin
      if (!rst_n) begin
        horner[k] <= '0;
      end else begin
        horner[k] <= HW'(horner_sum[k] >>> 8);
      end
    end
  end

  // SCALE REMOVAL
  always_ff @(posedge stage_clock[2*STEPS+2] or negedge rst_n) begin
    if (!rst_n) begin
      scaled_low <= '0;
      scaled_high <= '0;
    end else begin
      scaled_low <= QW'(horner[STEPS]) * QW'(FACTOR_LOW);
      scaled_high <= QW'(horner[STEPS]) * QW'(FACTOR_HIGH);
    end
  end

  assign scaled_sum = (scaled_high <<< 10) + scaled_low + QW'(SHIFT > 0 ? 2 ** (SHIFT - 1) : 0);

  always_ff @(posedge stage_clock[2*STEPS+3] or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= 18'(scaled_sum >>> SHIFT);
    end
  end

endmodule
