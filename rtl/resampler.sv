// Tooth points on the target stream through a Farrow filter and the Hann window.
module resampler#(
  parameter int FARROW_TAPS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [11:0] window_length,

  input  logic        target_valid,
  output logic        target_ready,
  input  logic [13:0] target_sample,
  input  logic        target_sweep_start,

  input  logic        event_valid,
  output logic        event_ready,
  input  logic        event_kind,
  input  logic [23:0] event_time,
  input  logic [15:0] horizon_index,
  input  logic        overflow_event,   // a capture word was dropped
  output logic        horizon_wait,     // the target stream waits on the horizon

  output logic        window_enable,
  output logic [8:0]  window_address,
  input  logic [31:0] window_read_data,

  output logic        point_valid,
  input  logic        point_ready,
  output logic [15:0] point_value,
  output logic [10:0] point_index,

  output logic        sweep_end_valid,
  input  logic        sweep_end_ready,
  output logic [11:0] point_count,
  output logic [10:0] teeth,
  output logic [3:0]  sweep_flags,

  output logic        idle
);


  localparam int TAPS = FARROW_TAPS;
  localparam int HALF = TAPS / 2;
  localparam int LATENCY = farrow_coefficients::filter_latency(TAPS);
  localparam int LINE = LATENCY + 3;
  localparam int LOOKUP_STAGE = LATENCY - 5;
  localparam int WRITE_STAGE = LATENCY + 2;
  localparam logic [10:0] MAX_TEETH = 11'd1024;

  localparam logic [2:0] IDLE        = 3'd0;
  localparam logic [2:0] WAIT_TOOTH  = 3'd1;
  localparam logic [2:0] TOOTH_READY = 3'd2;
  localparam logic [2:0] WAIT_MID    = 3'd3;
  localparam logic [2:0] MID_READY   = 3'd4;
  localparam logic [2:0] MID_GUESS   = 3'd5;
  localparam logic [2:0] NO_POINTS   = 3'd6;
  localparam logic [2:0] ENDING      = 3'd7;

  // INPUT QUEUES
  logic        sample_valid;
  logic [13:0] sample_data;
  logic        sample_start;
  logic        sample_pop;
  logic        head_valid;
  logic        head_kind;
  logic [23:0] head_time;
  logic        event_pop;

  resampler_queue #(.WIDTH(15), .DEPTH_BITS(1)) u_target_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .push_valid (target_valid),
    .push_ready (target_ready),
    .push_data  ({target_sweep_start, target_sample}),
    .head_valid (sample_valid),
    .head_data  ({sample_start, sample_data}),
    .pop        (sample_pop)
  );

  resampler_queue #(.WIDTH(25), .DEPTH_BITS(2)) u_event_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .push_valid (event_valid),
    .push_ready (event_ready),
    .push_data  ({event_kind, event_time}),
    .head_valid (head_valid),
    .head_data  ({head_kind, head_time}),
    .pop        (event_pop)
  );

  // SCHEDULER STATE
  logic [2:0]         phase;
  logic               have_marker;
  logic [10:0]        tooth_number;          // tooth of tooth_time, and teeth confirmed so far
  logic               clipped;
  logic               overflowed;
  logic [23:0]        tooth_time;
  logic [24:0]        point_time;
  logic [10:0]        next_index;
  logic [15:0]        horizon;
  logic [16:0]        bound;                 // lowest sample index the next point can sit on
  logic               bound_valid;
  logic               bound_open;            // no tooth of the sweep can follow
  logic               aligned;
  logic signed [17:0] center;                // newest tap index minus TAPS/2
  logic [TAPS*14-1:0] taps;

  logic        head_tooth;
  logic        head_start;
  logic        point_phase;
  logic        point_known;
  logic        begin_sweep;
  logic        issue;
  logic        guess;
  logic        abort;
  logic        changing;
  logic [24:0] tooth_span;
  logic [24:0] tooth_gap;
  logic [16:0] guess_limit;
  logic [24:0] mid_time;
  logic [10:0] first_number;
  logic [16:0] bound_next;
  logic        bound_ok;
  logic        horizon_open;

  // OUTPUT SLOTS
  logic [2:0]  alloc_pointer;
  logic [2:0]  lookup_pointer;
  logic [2:0]  fill_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  outstanding;
  logic [10:0] slot_index [4];
  logic [15:0] slot_value [4];
  logic [3:0]  slot_full;
  logic        head_full;
  logic        release_head;
  logic        discard_head;
  logic        slot_pop;
  logic [LINE-1:0] valid_line;
  logic [TAPS*14-1:0] filter_samples;
  logic [7:0]         filter_mu;
  logic signed [17:0] filter_value;
  logic [15:0]        windowed;
  logic [3:0]         slot_clock_enable;
  logic [3:0]         slot_clock;

  // EVENT DECODE
  assign head_tooth = head_valid & ~head_kind;
  assign head_start = head_valid & head_kind;
  assign point_known = phase == TOOTH_READY || phase == MID_READY || phase == MID_GUESS;
  assign point_phase = point_known || phase == WAIT_TOOTH || phase == WAIT_MID;

  // Midpoint of two teeth, held at most 128 samples after the first
  assign tooth_gap = {tooth_time[23:8] + 17'd128, tooth_time[7:0]};
  assign tooth_span = {tooth_time[23:8] + 17'd256, tooth_time[7:0]};
  assign guess_limit = tooth_span[24:8] + 17'(tooth_time[7:0] != 8'd0);
  assign mid_time = {1'b0, head_time} >= tooth_span ? tooth_gap : 25'(({1'b0, tooth_time} + {1'b0, head_time}) >> 1);

  assign first_number = have_marker ? tooth_number + 11'd1 : 11'd0;

  // TRANSITIONS
  assign sweep_end_valid = phase == ENDING && aligned && outstanding == 3'd0 && !clear;
  assign begin_sweep = (phase == IDLE && head_start) || (sweep_end_valid && sweep_end_ready);
  assign abort = head_start && (phase == WAIT_TOOTH || phase == TOOTH_READY || phase == WAIT_MID
                                || phase == MID_GUESS || phase == NO_POINTS);
  assign horizon_open = horizon == 16'hFFFF;
  assign guess = phase == WAIT_MID && !head_valid && ({1'b0, horizon} >= guess_limit || horizon_open);
  assign issue = point_known && !abort && bound_valid && aligned && center >= $signed({1'b0, bound})
                 && outstanding != 3'd4;
  assign event_pop = (phase == IDLE && head_valid) || begin_sweep
                     || (head_tooth && (phase == WAIT_TOOTH || phase == WAIT_MID || phase == NO_POINTS));
  assign changing = event_pop || abort || issue || guess;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      have_marker <= 1'b0;
      tooth_number <= '0;
      clipped <= 1'b0;
      tooth_time <= '0;
      point_time <= '0;
      next_index <= '0;
    end else if (clear) begin
      phase <= IDLE;
      have_marker <= 1'b0;
      tooth_number <= '0;
      clipped <= 1'b0;
    end else if (begin_sweep) begin
      phase <= WAIT_TOOTH;
      have_marker <= 1'b0;
      tooth_number <= '0;
      clipped <= 1'b0;
    end else if (abort) begin
      phase <= ENDING;
    end else begin
      case (phase)
        WAIT_TOOTH: begin
          if (head_tooth) begin
            have_marker <= 1'b1;
            tooth_number <= first_number;
            tooth_time <= head_time;
            point_time <= {1'b0, head_time};
            next_index <= {first_number[9:0], 1'b0};
            phase <= first_number == MAX_TEETH ? NO_POINTS : TOOTH_READY;
          end
        end
        TOOTH_READY: begin
          if (issue) begin
            phase <= WAIT_MID;
          end
        end
        WAIT_MID: begin
          if (head_tooth) begin
            tooth_number <= tooth_number + 11'd1;
            tooth_time <= head_time;
            point_time <= mid_time;
            next_index <= {tooth_number[9:0], 1'b1};
            phase <= MID_READY;
          end else if (guess) begin
            point_time <= tooth_gap;
            next_index <= {tooth_number[9:0], 1'b1};
            phase <= MID_GUESS;
          end
        end
        MID_READY: begin
          if (issue) begin
            point_time <= {1'b0, tooth_time};
            next_index <= {tooth_number[9:0], 1'b0};
            phase <= tooth_number == MAX_TEETH ? NO_POINTS : TOOTH_READY;
          end
        end
        MID_GUESS: begin
          if (issue) begin
            phase <= WAIT_TOOTH;
          end
        end
        NO_POINTS: begin
          if (head_tooth) begin
            clipped <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // BOUND ON THE NEXT POINT
  // A horizon is used only while no event waits in the queue, so every tooth
  // still to come was presented after the cycle the horizon was sampled in.
  always_comb begin
    bound_next = point_time[24:8];
    bound_ok = 1'b0;
    case (phase)
      TOOTH_READY, MID_READY, MID_GUESS: begin
        bound_ok = 1'b1;
      end
      WAIT_TOOTH: begin
        bound_next = {1'b0, horizon};
        bound_ok = !head_valid;
      end
      WAIT_MID: begin
        bound_next = 17'(({1'b0, tooth_time[23:8]} + {1'b0, horizon}) >> 1);
        bound_ok = !head_valid;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizon <= '0;
      bound <= '0;
      bound_valid <= 1'b0;
      bound_open <= 1'b0;
    end else if (clear) begin
      horizon <= '0;
      bound <= '0;
      bound_valid <= 1'b0;
      bound_open <= 1'b0;
    end else begin
      horizon <= horizon_index;
      bound <= bound_next;
      bound_valid <= bound_ok && !changing;
      bound_open <= phase == WAIT_TOOTH && horizon_open;
    end
  end

  assign horizon_wait = (phase == WAIT_TOOTH || phase == WAIT_MID) && aligned && bound_valid && !bound_open
                        && center >= $signed({1'b0, bound});

  // TAP SHIFT REGISTER
  // Samples are taken only up to the next point's window. A sweep start at the
  // head while a point still needs samples is answered with zeros.
  logic want_sample;
  logic free_run;
  logic take_sample;
  logic take_start;
  logic fill_zero;

  assign want_sample = aligned && point_phase && bound_valid && (bound_open || center < $signed({1'b0, bound}));
  assign free_run = !point_phase || !aligned;
  assign take_sample = sample_valid && !sample_start && (free_run || want_sample);
  assign take_start = sample_valid && sample_start && !aligned && phase != IDLE;
  assign fill_zero = sample_valid && sample_start && want_sample;
  assign sample_pop = take_sample || take_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      center <= '0;
      taps <= '0;
    end else if (clear) begin
      aligned <= 1'b0;
      center <= '0;
      taps <= '0;
    end else begin
      if (begin_sweep) begin
        aligned <= 1'b0;
      end else if (take_start) begin
        aligned <= 1'b1;
      end

      if (take_start) begin
        center <= -18'(HALF);
        taps <= {sample_data, {((TAPS-1)*14){1'b0}}};
      end else if (take_sample) begin
        center <= center + 18'sd1;
        taps <= {sample_data, taps[TAPS*14-1:14]};
      end else if (fill_zero) begin
        center <= center + 18'sd1;
        taps <= {14'd0, taps[TAPS*14-1:14]};
      end
    end
  end

  // FILTER AND WINDOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_samples <= '0;
      filter_mu <= '0;
      valid_line <= '0;
    end else if (clear) begin
      valid_line <= '0;
    end else begin
      if (issue) begin
        filter_samples <= taps;
        filter_mu <= point_time[7:0];
      end
      valid_line <= {valid_line[LINE-2:0], issue};
    end
  end

  farrow_filter #(.TAPS(TAPS)) u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stage_valid (valid_line[LATENCY-1:0]),
    .samples     (filter_samples),
    .mu          (filter_mu),
    .value       (filter_value)
  );

  resampler_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .window_length    (window_length),
    .stage_valid      (valid_line[LOOKUP_STAGE +: 7]),
    .point_index      (slot_index[lookup_pointer[1:0]]),
    .window_enable    (window_enable),
    .window_address   (window_address),
    .window_read_data (window_read_data),
    .value            (filter_value),
    .windowed         (windowed)
  );

  // OUTPUT SLOTS
  // A slot is taken at issue. Points of a tooth whose interval is not yet
  // closed by the next tooth stay in their slot, and the sweep end drops them.
  assign outstanding = alloc_pointer - read_pointer;
  assign head_full = slot_full[read_pointer[1:0]];
  assign release_head = head_full && slot_index[read_pointer[1:0]][10:1] < tooth_number[9:0]
                        || head_full && tooth_number == MAX_TEETH;
  assign discard_head = head_full && !release_head && phase == ENDING;
  assign slot_pop = (point_valid && point_ready) || discard_head;

  assign point_valid = release_head && !clear;
  assign point_value = slot_value[read_pointer[1:0]];
  assign point_index = slot_index[read_pointer[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      lookup_pointer <= '0;
      fill_pointer <= '0;
      read_pointer <= '0;
      slot_full <= '0;
    end else if (clear) begin
      alloc_pointer <= '0;
      lookup_pointer <= '0;
      fill_pointer <= '0;
      read_pointer <= '0;
      slot_full <= '0;
    end else begin
      if (issue) begin
        alloc_pointer <= alloc_pointer + 3'd1;
      end
      if (valid_line[LOOKUP_STAGE]) begin
        lookup_pointer <= lookup_pointer + 3'd1;
      end
      if (valid_line[WRITE_STAGE]) begin
        fill_pointer <= fill_pointer + 3'd1;
      end
      if (slot_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      for (int i = 0; i < 4; i++) begin
        if (valid_line[WRITE_STAGE] && fill_pointer[1:0] == 2'(i)) begin
          slot_full[i] <= 1'b1;
        end else if (slot_pop && read_pointer[1:0] == 2'(i)) begin
          slot_full[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        slot_index[i] <= '0;
      end
    end else if (issue) begin
      slot_index[alloc_pointer[1:0]] <= next_index;
    end
  end

  // SLOT VALUE CLOCK GATES
  // Each gate opens while reset is held as well, since a reset low from time zero gives a
  // simulator no edge, and point_value shows a slot's reset value.
  for (genvar i = 0; i < 4; i++) begin : g_slot_gate
    assign slot_clock_enable[i] = (valid_line[WRITE_STAGE] && fill_pointer[1:0] == 2'(i)) || !rst_n;

    clock_gate u_clock_gate_slot (
      .clk       (clk),
      .enable    (slot_clock_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clock[i])
    );

    always_ff @(posedge slot_clock[i] or negedge rst_n) begin
      if (!rst_n) begin
        slot_value[i] <= '0;
      end else begin
        slot_value[i] <= windowed;
      end
    end
  end

  // SWEEP END
  assign point_count = {tooth_number, 1'b0};
  assign teeth = tooth_number;
  assign sweep_flags = {1'b0, clipped, overflowed, 1'b0};

  // OVERFLOW FLAG
  // Words dropped by the capture FIFO mark the sweep the resampler holds when the event arrives. An
  // overflow at the very start of a sweep can therefore mark the one before it as well.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflowed <= 1'b0;
    end else if (clear) begin
      overflowed <= 1'b0;
    end else if (begin_sweep) begin
      overflowed <= overflow_event;
    end else if (overflow_event) begin
      overflowed <= 1'b1;
    end
  end
  assign idle = phase == IDLE && outstanding == 3'd0;

endmodule
