// Peak search, three-bin interpolation, CORDIC phase and range for each transform.
module estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  output logic        idle,

  // Configuration
  input  logic [11:0] window_length,
  input  logic [31:0] interp_gain,
  input  logic [19:0] start_tooth,

  // Pass 11 snoop
  input  logic        snoop_valid,
  input  logic [10:0] snoop_bin,
  input  logic [15:0] snoop_real,
  input  logic [15:0] snoop_imag,

  // Transform end
  input  logic        transform_done,
  input  logic [4:0]  exponent,
  input  logic [10:0] teeth,
  input  logic [3:0]  sweep_flags,

  // Set A read port
  output logic        estimator_read_enable,
  output logic [10:0] estimator_read_bin,
  input  logic [31:0] estimator_read_data,
  output logic        estimator_release,

  // Range record
  output logic        record_valid,
  input  logic        record_ready,
  output logic [10:0] record_teeth,
  output logic [4:0]  record_exponent,
  output logic [20:0] record_position,
  output logic [15:0] record_phase,
  output logic [31:0] record_range,
  output logic [3:0]  record_flags
);

  localparam int READ_LATENCY = 5;      // set A read enable to read data
  localparam int SEARCH_DRAIN = 6;      // snoop input to the search result
  localparam logic signed [17:0] OFFSET_ONE = 18'sd65536;

  typedef enum logic [4:0] {
    IDLE,
    DRAIN,
    READ,
    GATHER,
    CORDIC_LOWER,
    CORDIC_UPPER,
    CORDIC_CENTRE,
    SUMS,
    DIVIDE_START,
    DIVIDE,
    OFFSET,
    SQUARE,
    CUBIC,
    SCALE,
    LIMIT,
    CENTRE_SHIFT,
    PHASE,
    COARSE,
    RANGE,
    OUTPUT
  } state_t;

  state_t state;

  // ESTIMATOR CLOCK
  logic estimator_clock_enable;
  logic estimator_clock;

  clock_gate u_clock_gate_estimator (
    .clk       (clk),
    .enable    (estimator_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (estimator_clock)
  );

  // PEAK SEARCH
  logic [2:0] drain_count;
  logic       search_restart;
  logic [9:0] search_bin;
  logic       search_zero;

  estimator_peak_search u_peak_search (
    .clk         (estimator_clock),
    .rst_n       (rst_n),
    .restart     (search_restart),
    .snoop_valid (snoop_valid),
    .snoop_bin   (snoop_bin),
    .snoop_real  (snoop_real),
    .snoop_imag  (snoop_imag),
    .peak_bin    (search_bin),
    .peak_zero   (search_zero)
  );

  assign search_restart = clear || (state == DRAIN && drain_count == 3'd0);

  // ARITHMETIC UNITS
  logic        cordic_start;
  logic [31:0] cordic_word;
  logic        cordic_done;
  logic [19:0] cordic_magnitude;
  logic [19:0] cordic_angle;

  cordic_vectoring u_cordic (
    .clk       (estimator_clock),
    .rst_n     (rst_n),
    .clear     (clear),
    .start     (cordic_start),
    .real_part (cordic_word[15:0]),
    .imag_part (cordic_word[31:16]),
    .done      (cordic_done),
    .magnitude (cordic_magnitude),
    .angle     (cordic_angle)
  );

  logic        divide_start;
  logic [20:0] numerator;
  logic [21:0] denominator;
  logic        divide_done;
  logic [16:0] quotient;

  estimator_divider u_divider (
    .clk         (estimator_clock),
    .rst_n       (rst_n),
    .clear       (clear),
    .start       (divide_start),
    .numerator   (numerator),
    .denominator (denominator),
    .done        (divide_done),
    .quotient    (quotient)
  );

  logic        multiply_start;
  logic [20:0] multiplicand;
  logic [27:0] multiplier;
  logic [4:0]  multiply_steps;
  logic        multiply_done;
  logic [49:0] product_word;

  estimator_multiplier u_multiplier (
    .clk          (estimator_clock),
    .rst_n        (rst_n),
    .clear        (clear),
    .start        (multiply_start),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .steps        (multiply_steps),
    .done         (multiply_done),
    .product_word (product_word)
  );

  // DATAPATH REGISTERS
  logic [9:0]         peak_bin;
  logic [1:0]         read_count;
  logic [1:0]         gather_count;
  logic [READ_LATENCY-1:0] read_pending;
  logic [31:0]        lower_word;
  logic [31:0]        centre_word;
  logic [31:0]        upper_word;
  logic [19:0]        lower_magnitude;
  logic [19:0]        upper_magnitude;
  logic [20:0]        outer_sum;
  logic [19:0]        outer_difference;
  logic               offset_negative;
  logic [21:0]        denominator_sum;
  logic signed [17:0] raw_offset;
  logic [16:0]        offset_square;
  logic signed [16:0] gain;
  logic signed [22:0] scaled_offset;
  logic signed [17:0] offset;
  logic [26:0]        position_fine;
  logic [16:0]        phase_fine;      // Q0.17 turns
  logic [19:0]        coarse_integer;
  logic signed [16:0] coarse_difference;

  // Gain fields, signed Q5.11
  logic signed [15:0] gain_linear;
  logic signed [15:0] gain_cubic;

  assign gain_linear = interp_gain[15:0];
  assign gain_cubic = interp_gain[31:16];

  // Operand selection, by the state that a start pulse enters
  always_comb begin
    case (state)
      CORDIC_LOWER: cordic_word = lower_word;
      CORDIC_UPPER: cordic_word = upper_word;
      default:      cordic_word = centre_word;
    endcase
  end

  assign numerator = {outer_difference, 1'b0};
  assign denominator = denominator_sum;

  always_comb begin
    case (state)
      SQUARE: begin
        multiplicand = 21'(raw_offset);
        multiplier = 28'(raw_offset);
        multiply_steps = 5'd18;
      end
      CUBIC: begin
        multiplicand = 21'(gain_cubic);
        multiplier = {11'd0, offset_square};
        multiply_steps = 5'd18;
      end
      SCALE: begin
        multiplicand = 21'(raw_offset);
        multiplier = 28'(gain);
        multiply_steps = 5'd17;
      end
      CENTRE_SHIFT: begin
        multiplicand = 21'(offset);
        multiplier = {16'd0, window_length - 12'd1};
        multiply_steps = 5'd13;
      end
      default: begin
        multiplicand = {1'b0, start_tooth};
        multiplier = {1'b0, position_fine};
        multiply_steps = 5'd28;
      end
    endcase
  end

  // Phase of the first point, Q0.20 turns before rounding
  logic [19:0] phase_difference;

  assign phase_difference = cordic_angle - product_word[42:23];

  // Range integer with its carry or borrow
  // The coarse integer reaches 2^20 - 1 only with a zero fraction, so a carry never leaves 20 bits and
  // only a borrow below zero needs a limit.
  logic signed [20:0] cycles;
  logic [31:0]        range_value;

  always_comb begin
    if (coarse_difference >= 17'sd32768) begin
      cycles = signed'({1'b0, coarse_integer}) + 21'sd1;
    end else if (coarse_difference < -17'sd32768) begin
      cycles = signed'({1'b0, coarse_integer}) - 21'sd1;
    end else begin
      cycles = signed'({1'b0, coarse_integer});
    end
    if (cycles[20]) begin
      range_value = 32'd0;
    end else begin
      range_value = {cycles[19:0], record_phase[15:4]};
    end
  end

  // SEQUENCER
  // The state, the set A request and release and the record valid stay on clk, since the FFT and
  // the host link see them and the state makes the clock enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      estimator_read_enable <= 1'b0;
      estimator_read_bin <= '0;
      estimator_release <= 1'b0;
      record_valid <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      estimator_read_enable <= 1'b0;
      estimator_release <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      estimator_release <= 1'b0;

      case (state)
        IDLE: begin
          if (transform_done) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (drain_count == 3'd0) begin
            if (search_zero) begin
              estimator_release <= 1'b1;
              record_valid <= 1'b1;
              state <= OUTPUT;
            end else begin
              estimator_read_enable <= 1'b1;
              estimator_read_bin <= {1'b0, search_bin} - 11'd1;
              state <= READ;
            end
          end
        end

        READ: begin
          estimator_read_bin <= estimator_read_bin + 11'd1;
          if (read_count == 2'd2) begin
            estimator_read_enable <= 1'b0;
            state <= GATHER;
          end
        end

        GATHER: begin
          if (read_pending[READ_LATENCY-1] && gather_count == 2'd2) begin
            estimator_release <= 1'b1;
            state <= CORDIC_LOWER;
          end
        end

        CORDIC_LOWER: begin
          if (cordic_done) begin
            state <= CORDIC_UPPER;
          end
        end

        CORDIC_UPPER: begin
          if (cordic_done) begin
            state <= CORDIC_CENTRE;
          end
        end

        CORDIC_CENTRE: begin
          if (cordic_done) begin
            state <= SUMS;
          end
        end

        SUMS: begin
          state <= DIVIDE_START;
        end

        DIVIDE_START: begin
          state <= DIVIDE;
        end

        DIVIDE: begin
          if (divide_done) begin
            state <= OFFSET;
          end
        end

        OFFSET: begin
          state <= SQUARE;
        end

        SQUARE: begin
          if (multiply_done) begin
            state <= CUBIC;
          end
        end

        CUBIC: begin
          if (multiply_done) begin
            state <= SCALE;
          end
        end

        SCALE: begin
          if (multiply_done) begin
            state <= LIMIT;
          end
        end

        LIMIT: begin
          state <= CENTRE_SHIFT;
        end

        CENTRE_SHIFT: begin
          if (multiply_done) begin
            state <= PHASE;
          end
        end

        PHASE: begin
          state <= COARSE;
        end

        COARSE: begin
          if (multiply_done) begin
            state <= RANGE;
          end
        end

        RANGE: begin
          record_valid <= 1'b1;
          state <= OUTPUT;
        end

        OUTPUT: begin
          if (record_ready) begin
            record_valid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ESTIMATOR CLOCK ENABLE
  // The window opens with the first snoop of the last pass and closes in DRAIN, from where the
  // state keeps the clock on until the record is taken. A clear outside the window still resets the
  // arithmetic units' step counters, so it is a term of its own.
  logic snoop_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_window <= 1'b0;
    end else if (clear) begin
      snoop_window <= 1'b0;
    end else if (snoop_valid) begin
      snoop_window <= 1'b1;
    end else if (state == DRAIN) begin
      snoop_window <= 1'b0;
    end
  end

  assign estimator_clock_enable = snoop_valid || snoop_window || (state != IDLE) || clear;

  // DATAPATH SEQUENCE
  always_ff @(posedge estimator_clock or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
      peak_bin <= '0;
      read_count <= '0;
      gather_count <= '0;
      read_pending <= '0;
      lower_word <= '0;
      centre_word <= '0;
      upper_word <= '0;
      lower_magnitude <= '0;
      upper_magnitude <= '0;
      outer_sum <= '0;
      outer_difference <= '0;
      offset_negative <= 1'b0;
      denominator_sum <= '0;
      raw_offset <= '0;
      offset_square <= '0;
      gain <= '0;
      scaled_offset <= '0;
      offset <= '0;
      position_fine <= '0;
      phase_fine <= '0;
      coarse_integer <= '0;
      coarse_difference <= '0;
      cordic_start <= 1'b0;
      divide_start <= 1'b0;
      multiply_start <= 1'b0;
      record_teeth <= '0;
      record_exponent <= '0;
      record_position <= '0;
      record_phase <= '0;
      record_range <= '0;
      record_flags <= '0;
    end else if (clear) begin
      read_pending <= '0;
      cordic_start <= 1'b0;
      divide_start <= 1'b0;
      multiply_start <= 1'b0;
    end else begin
      read_pending <= {read_pending[READ_LATENCY-2:0], estimator_read_enable};
      cordic_start <= 1'b0;
      divide_start <= 1'b0;
      multiply_start <= 1'b0;

      case (state)
        IDLE: begin
          if (transform_done) begin
            record_teeth <= teeth;
            record_exponent <= exponent;
            record_flags <= {1'b0, sweep_flags[2:0]};
            drain_count <= 3'(SEARCH_DRAIN - 1);
          end
        end

        // Search result, then the three bins around the peak
        DRAIN: begin
          drain_count <= drain_count - 3'd1;
          if (drain_count == 3'd0) begin
            peak_bin <= search_bin;
            if (search_zero) begin
              record_flags[3] <= 1'b1;
              record_position <= '0;
              record_phase <= '0;
              record_range <= '0;
            end else begin
              read_count <= 2'd0;
              gather_count <= 2'd0;
            end
          end
        end

        READ: begin
          read_count <= read_count + 2'd1;
        end

        GATHER: begin
          if (read_pending[READ_LATENCY-1] && gather_count == 2'd2) begin
            cordic_start <= 1'b1;
          end
        end

        // Magnitudes of the outer bins, then magnitude and angle of the peak
        CORDIC_LOWER: begin
          if (cordic_done) begin
            lower_magnitude <= cordic_magnitude;
            cordic_start <= 1'b1;
          end
        end

        CORDIC_UPPER: begin
          if (cordic_done) begin
            upper_magnitude <= cordic_magnitude;
            cordic_start <= 1'b1;
          end
        end

        // Offset d0 = 2 (R - Q) / (Q + 2 M + R)
        SUMS: begin
          outer_sum <= {1'b0, lower_magnitude} + {1'b0, upper_magnitude};
          if (upper_magnitude < lower_magnitude) begin
            outer_difference <= lower_magnitude - upper_magnitude;
            offset_negative <= 1'b1;
          end else begin
            outer_difference <= upper_magnitude - lower_magnitude;
            offset_negative <= 1'b0;
          end
        end

        DIVIDE_START: begin
          denominator_sum <= {1'b0, outer_sum} + {1'b0, cordic_magnitude, 1'b0};
          divide_start <= 1'b1;
        end

        OFFSET: begin
          if (quotient > 17'd65536) begin
            raw_offset <= offset_negative ? -OFFSET_ONE : OFFSET_ONE;
          end else begin
            raw_offset <= offset_negative ? -signed'({1'b0, quotient}) : signed'({1'b0, quotient});
          end
          multiply_start <= 1'b1;
        end

        // Correction d = d0 (g1 + g3 d0^2)
        SQUARE: begin
          if (multiply_done) begin
            offset_square <= product_word[42:26];
            multiply_start <= 1'b1;
          end
        end

        CUBIC: begin
          if (multiply_done) begin
            gain <= 17'(gain_linear) + 17'(signed'(product_word[41:26]));
            multiply_start <= 1'b1;
          end
        end

        SCALE: begin
          if (multiply_done) begin
            scaled_offset <= product_word[44:22];
          end
        end

        LIMIT: begin
          if (scaled_offset > 23'sd65536) begin
            offset <= OFFSET_ONE;
          end else if (scaled_offset < -23'sd65536) begin
            offset <= -OFFSET_ONE;
          end else begin
            offset <= scaled_offset[17:0];
          end
          multiply_start <= 1'b1;
        end

        // Phase at the first point, referred from the window centre
        CENTRE_SHIFT: begin
          position_fine <= {1'b0, peak_bin, 16'd0} + 27'(offset);
          if (multiply_done) begin
            phase_fine <= phase_difference[19:3];
          end
        end

        PHASE: begin
          record_position <= 21'((position_fine + 27'd32) >> 6);
          record_phase <= phase_fine[16:1] + 16'(phase_fine[0]);
          multiply_start <= 1'b1;
        end

        // Range: coarse cycles from the position, fraction from the phase
        COARSE: begin
          if (multiply_done) begin
            coarse_integer <= product_word[45:26];
            coarse_difference <= signed'({1'b0, product_word[25:10]}) - signed'({1'b0, record_phase});
          end
        end

        RANGE: begin
          record_range <= range_value;
        end

        default: begin
        end
      endcase

      // Words arrive in read order a fixed time after each enable
      if (read_pending[READ_LATENCY-1]) begin
        gather_count <= gather_count + 2'd1;
        case (gather_count)
          2'd0:    lower_word <= estimator_read_data;
          2'd1:    centre_word <= estimator_read_data;
          default: upper_word <= estimator_read_data;
        endcase
      end
    end
  end


  assign idle = (state == IDLE);

endmodule
