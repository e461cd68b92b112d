// Sweep hand-off, pass and butterfly sequencing, bank addressing and block exponent of the FFT.
module fft_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        butterfly_clock,
  output logic        butterfly_clock_enable,
  output logic        active,

  input  logic        point_valid,
  input  logic        sweep_end_valid,
  output logic        sweep_end_ready,
  input  logic [11:0] point_count,
  input  logic [10:0] teeth,
  input  logic [3:0]  sweep_flags,
  output logic        sweep_dropped,

  input  logic        point_held,
  input  logic        input_large,
  input  logic        input_medium,
  output logic        sweep_taken,
  output logic        transform_start,
  output logic        input_read,
  output logic [8:0]  input_read_word,

  output logic        select_pass_one,
  output logic        select_set_b,
  output logic        select_odd,
  output logic        select_zero_a,
  output logic        select_zero_b,
  output logic [1:0]  select_shift,
  output logic        rotate,
  input  logic        output_large,
  input  logic        output_medium,

  output logic [3:0]  set_a_enable,
  output logic        set_a_write,
  output logic [8:0]  set_a_address,
  output logic [3:0]  set_b_enable,
  output logic        set_b_write,
  output logic [8:0]  set_b_address,

  output logic        twiddle_enable,
  output logic [8:0]  twiddle_address,

  output logic        snoop_valid,
  output logic [10:0] snoop_bin,
  output logic        transform_done,
  output logic [4:0]  exponent,
  output logic [11:0] transform_point_count,
  output logic [10:0] transform_teeth,
  output logic [3:0]  transform_sweep_flags,
  input  logic        estimator_read_enable,
  input  logic [10:0] estimator_read_bin,
  output logic [1:0]  estimator_bank,
  input  logic        estimator_release,

  output logic        idle,
  output logic [13:0] fft_cycles,
  output logic [3:0]  turnaround_cycles
);

  localparam logic [10:0] LAST_SLOT = 11'd1031;   // 1,024 butterflies and 8 cycles to the last write
  localparam logic [3:0]  LAST_STAGE = 4'd10;

  function automatic logic [1:0] shift_class(input logic above_half, input logic above_quarter);
    return above_half ? 2'd2 : (above_quarter ? 2'd1 : 2'd0);
  endfunction

  function automatic logic [9:0] reverse10(input logic [9:0] value);
    logic [9:0] result;
    for (int i = 0; i < 10; i++) begin
      result[i] = value[9 - i];
    end
    return result;
  endfunction

  function automatic logic [8:0] reverse9(input logic [8:0] value);
    logic [8:0] result;
    for (int i = 0; i < 9; i++) begin
      result[i] = value[8 - i];
    end
    return result;
  endfunction

  logic        busy;
  logic        running;
  logic        set_a_held;
  logic [3:0]  stage;           // pass number minus one
  logic [10:0] slot;
  logic [1:0]  pass_shift;
  logic        large_seen;
  logic        medium_seen;

  // SWEEP END
  // A point on offer or waiting goes in before the sweep end, so the last point may come with it.
  logic sweep_accept;
  logic sweep_start;

  assign sweep_end_ready = active && !point_held && !point_valid;
  assign sweep_accept = sweep_end_valid && sweep_end_ready && !clear;
  assign sweep_start = sweep_accept && !busy && !set_a_held;
  assign sweep_taken = sweep_accept;
  assign transform_start = sweep_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      sweep_dropped <= 1'b0;
      transform_point_count <= '0;
      transform_teeth <= '0;
      transform_sweep_flags <= '0;
    end else begin
      active <= 1'b1;
      sweep_dropped <= sweep_accept && !sweep_start;
      if (sweep_start) begin
        transform_point_count <= point_count;
        transform_teeth <= teeth;
        transform_sweep_flags <= sweep_flags;
      end
    end
  end

  // PASS AND SLOT COUNTERS
  logic       issue;
  logic [9:0] butterfly;
  logic       pass_one;         // stage 0, kept as its own flop
  logic       last_pass;        // stage 10
  logic       pass_end;

  assign issue = running && !slot[10] && !clear;
  assign butterfly = slot[9:0];
  assign pass_end = running && (slot == LAST_SLOT);

  // Running flag on clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (clear) begin
      running <= 1'b0;
    end else if (sweep_start) begin
      running <= 1'b1;
    end else if (pass_end) begin
      running <= !last_pass;
    end
  end

  always_ff @(posedge butterfly_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      pass_one <= 1'b0;
      last_pass <= 1'b0;
      slot <= '0;
    end else if (!clear) begin
      if (sweep_start) begin
        stage <= '0;
        pass_one <= 1'b1;
        last_pass <= 1'b0;
        slot <= '0;
      end else if (pass_end) begin
        if (!last_pass) begin
          stage <= stage + 4'd1;
          pass_one <= 1'b0;
          last_pass <= (stage == LAST_STAGE - 4'd1);
        end
        slot <= '0;
      end else if (running) begin
        slot <= slot + 11'd1;
      end
    end
  end

  // CONTROL PIPELINE
  // Pass-wide controls are taken from stage directly, since no two passes are ever in the pipeline
  // together: the last write of a pass is issued in its last slot.
  logic [9:1]  valid_pipe;
  logic [9:0]  butterfly_pipe [1:8];
  logic [1:0]  zero_pipe [1:4];
  logic [5:2]  rotate_pipe;
  logic [9:0]  exponent_mask;
  logic [9:0]  twiddle_exponent;
  logic [11:0] point_a;
  logic [11:0] point_b;

  assign point_a = {2'b00, butterfly};
  assign point_b = {2'b01, butterfly};

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      exponent_mask[i] = (4'(i) >= stage);
    end
  end

  assign twiddle_exponent = butterfly_pipe[1] & exponent_mask;

  // Valid bits on clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= clear ? 9'd0 : {valid_pipe[8:1], issue};
    end
  end

  always_ff @(posedge butterfly_clock or negedge rst_n) begin
    if (!rst_n) begin
      rotate_pipe <= '0;
      for (int i = 1; i <= 8; i++) begin
        butterfly_pipe[i] <= '0;
      end
      for (int i = 1; i <= 4; i++) begin
        zero_pipe[i] <= '0;
      end
    end else begin
      butterfly_pipe[1] <= butterfly;
      for (int i = 2; i <= 8; i++) begin
        butterfly_pipe[i] <= butterfly_pipe[i - 1];
      end
      zero_pipe[1] <= {pass_one && (point_b >= transform_point_count), pass_one && (point_a >= transform_point_count)};
      for (int i = 2; i <= 4; i++) begin
        zero_pipe[i] <= zero_pipe[i - 1];
      end
      rotate_pipe <= {rotate_pipe[4:2], twiddle_exponent[9]};
    end
  end

  // BUTTERFLY CLOCK ENABLE
  // The gated registers hold outside a transform and its pipeline drain. A clear needs no term,
  // since the gated registers either hold through a clear or see it while running is still set.
  assign butterfly_clock_enable = sweep_start || running || (valid_pipe != '0);

  assign select_pass_one = pass_one;
  assign select_set_b = !stage[0];
  assign select_odd = butterfly_pipe[4][0];
  assign select_zero_a = zero_pipe[4][0];
  assign select_zero_b = zero_pipe[4][1];
  assign select_shift = pass_shift;
  assign rotate = rotate_pipe[5];

  // INPUT BUFFER READS
  // Pass 1 reads one word of each half on even slots, for butterflies 2w and 2w+1.
  assign input_read = issue && pass_one && !butterfly[0];
  assign input_read_word = butterfly[9:1];

  // BANK PORT REGISTERS
  // Point a sits in bank {a[10], a[0]} at word a[9:1]. Reads of butterfly n take points n and
  // n+1024, writes put points 2n and 2n+1.
  logic       bank_read;
  logic       write_issue;
  logic [9:0] write_butterfly;
  logic [3:0] read_enable;
  logic [3:0] write_enable;
  logic       estimator_access;
  logic [3:0] estimator_enable;

  assign bank_read = issue && !pass_one;
  assign write_issue = valid_pipe[8] && !clear;
  assign write_butterfly = butterfly_pipe[8];
  assign read_enable = butterfly[0] ? 4'b1010 : 4'b0101;
  assign write_enable = write_butterfly[9] ? 4'b1100 : 4'b0011;
  assign estimator_access = estimator_read_enable && set_a_held && !clear;
  assign estimator_enable = 4'b0001 << {estimator_read_bin[0], estimator_read_bin[10]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_a_enable <= '0;
      set_a_write <= 1'b0;
      set_a_address <= '0;
    end else begin
      if (write_issue && !stage[0]) begin
        set_a_enable <= write_enable;
        set_a_write <= 1'b1;
        set_a_address <= write_butterfly[8:0];
      end else if (bank_read && stage[0]) begin
        set_a_enable <= read_enable;
        set_a_write <= 1'b0;
        set_a_address <= butterfly[9:1];
      end else if (estimator_access) begin
        set_a_enable <= estimator_enable;
        set_a_write <= 1'b0;
        set_a_address <= reverse9(estimator_read_bin[9:1]);
      end else begin
        set_a_enable <= '0;
        set_a_write <= 1'b0;
      end
    end
  end

  // Set B port
  always_ff @(posedge butterfly_clock or negedge rst_n) begin
    if (!rst_n) begin
      set_b_enable <= '0;
      set_b_write <= 1'b0;
      set_b_address <= '0;
    end else begin
      if (write_issue && stage[0]) begin
        set_b_enable <= write_enable;
        set_b_write <= 1'b1;
        set_b_address <= write_butterfly[8:0];
      end else if (bank_read && !stage[0]) begin
        set_b_enable <= read_enable;
        set_b_write <= 1'b0;
        set_b_address <= butterfly[9:1];
      end else begin
        set_b_enable <= '0;
        set_b_write <= 1'b0;
      end
    end
  end

  // ESTIMATOR READ BANK
  logic [1:0] estimator_bank_pipe [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 4; i++) begin
        estimator_bank_pipe[i] <= '0;
      end
    end else begin
      estimator_bank_pipe[1] <= {estimator_read_bin[0], estimator_read_bin[10]};
      for (int i = 2; i <= 4; i++) begin
        estimator_bank_pipe[i] <= estimator_bank_pipe[i - 1];
      end
    end
  end

  assign estimator_bank = estimator_bank_pipe[4];

  // TWIDDLE PORT
  always_ff @(posedge butterfly_clock or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_enable <= 1'b0;
      twiddle_address <= '0;
    end else begin
      twiddle_enable <= valid_pipe[1] && !clear;
      twiddle_address <= twiddle_exponent[8:0];
    end
  end

  // BLOCK EXPONENT
  // The shift of a pass is set in its slot 1, after the last output of the pass before has been
  // seen and before its first butterfly reaches the input shift.
  logic [1:0] output_class;
  logic       shift_update;

  assign output_class = shift_class(large_seen, medium_seen);
  assign shift_update = running && (slot == 11'd1);

  always_ff @(posedge butterfly_clock or negedge rst_n) begin
    if (!rst_n) begin
      pass_shift <= '0;
      exponent <= '0;
      large_seen <= 1'b0;
      medium_seen <= 1'b0;
    end else begin
      if (sweep_start) begin
        pass_shift <= shift_class(input_large, input_medium);
        exponent <= 5'(shift_class(input_large, input_medium));
      end else if (shift_update && !pass_one) begin
        pass_shift <= output_class;
        exponent <= exponent + 5'(output_class);
      end

      if (shift_update) begin
        large_seen <= 1'b0;
        medium_seen <= 1'b0;
      end else if (valid_pipe[9]) begin
        large_seen <= large_seen | output_large;
        medium_seen <= medium_seen | output_medium;
      end
    end
  end

  // SNOOP AND COMPLETION
  logic last_write_issue;
  logic last_write_drive;
  logic final_write_drive;

  assign last_write_issue = write_issue && (write_butterfly == 10'd1023);

  // Snoop bin, read only with snoop_valid
  always_ff @(posedge butterfly_clock or negedge rst_n) begin
    if (!rst_n) begin
      snoop_bin <= '0;
    end else if (!clear) begin
      snoop_bin <= {1'b0, reverse10(write_butterfly)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_valid <= 1'b0;
      last_write_drive <= 1'b0;
      final_write_drive <= 1'b0;
      transform_done <= 1'b0;
      busy <= 1'b0;
      set_a_held <= 1'b0;
    end else if (clear) begin
      snoop_valid <= 1'b0;
      last_write_drive <= 1'b0;
      final_write_drive <= 1'b0;
      transform_done <= 1'b0;
      busy <= 1'b0;
      set_a_held <= 1'b0;
    end else begin
      snoop_valid <= write_issue && last_pass;
      last_write_drive <= last_write_issue;
      final_write_drive <= last_write_issue && last_pass;
      transform_done <= final_write_drive;
      if (sweep_start) begin
        busy <= 1'b1;
      end else if (final_write_drive) begin
        busy <= 1'b0;
      end
      if (final_write_drive) begin
        set_a_held <= 1'b1;
      end else if (estimator_release) begin
        set_a_held <= 1'b0;
      end
    end
  end

  assign idle = active && !busy && !set_a_held && !point_held;

  // CYCLE COUNTS
  // Both counts include the cycle a read is driven and the cycle a write is driven, which gives the
  // same counts as at the memories themselves.
  logic [13:0] cycle_count;
  logic [3:0]  turnaround_count;
  logic [3:0]  turnaround_worst;
  logic [3:0]  turnaround_next;

  assign turnaround_next = (turnaround_count > turnaround_worst) ? turnaround_count : turnaround_worst;

  always_ff @(posedge butterfly_clock or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      turnaround_count <= '0;
      turnaround_worst <= '0;
      fft_cycles <= '0;
      turnaround_cycles <= '0;
    end else begin
      if (sweep_start) begin
        cycle_count <= '0;
      end else if (cycle_count != 14'h3FFF) begin
        cycle_count <= cycle_count + 14'd1;
      end

      if (input_read || bank_read) begin
        turnaround_count <= 4'd1;
      end else if (turnaround_count != 4'hF) begin
        turnaround_count <= turnaround_count + 4'd1;
      end

      if (sweep_start) begin
        turnaround_worst <= '0;
      end else if (last_write_drive) begin
        turnaround_worst <= turnaround_next;
      end

      if (final_write_drive && !clear) begin
        fft_cycles <= cycle_count;
        turnaround_cycles <= turnaround_next;
      end
    end
  end

endmodule
