// Read side of the capture FIFO with run control and the capture reset handshake.
module capture_reader (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        run,
  input  logic        capture_reset_request,
  output logic        capture_on,
  output logic        capture_reset_busy,
  output logic        sweep_dropped,
  output logic        overflow_event,
  output logic        front_clear,
  output logic        idle,

  output logic        capture_enable,
  input  logic        capture_enable_ack,
  output logic        capture_reset,
  input  logic        capture_reset_ack,
  input  logic [8:0]  write_pointer_gray,
  output logic [8:0]  read_pointer_gray,
  input  logic        overflow_toggle,

  output logic        capture_read_enable,
  output logic [7:0]  capture_read_address,
  input  logic [31:0] capture_read_data,

  output logic        marker_valid,
  output logic [13:0] marker_sample,
  output logic        marker_sweep_start,
  input  logic        marker_hold,
  output logic        marker_stopped,

  output logic        target_valid,
  input  logic        target_ready,
  output logic [13:0] target_sample,
  output logic        target_sweep_start
);

  localparam logic [1:0] READY = 2'd0;
  localparam logic [1:0] ASSERT = 2'd1;
  localparam logic [1:0] RELEASE = 2'd2;

  localparam int TARGET_DEPTH = 4;

  // SYNCHRONIZERS
  logic       enable_ack_level;
  logic       reset_ack_level;
  logic       overflow_level;
  logic [8:0] write_gray_level;

  sync_2ff u_enable_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_enable_ack),
    .q     (enable_ack_level)
  );

  sync_2ff u_reset_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_reset_ack),
    .q     (reset_ack_level)
  );

  sync_2ff u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_level)
  );

  sync_2ff #(.WIDTH(9)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_pointer_gray),
    .q     (write_gray_level)
  );

  // RUN CONTROL
  logic [1:0] state;
  logic       run_previous;
  logic       clear_pending;
  logic       clear_event;
  logic       clear_start;
  logic       reader_clear;
  logic       reader_active;

  assign clear_event = (run_previous && !run) || capture_reset_request;
  assign clear_start = (state == READY) && clear_pending;
  assign reader_clear = clear_start || (state != READY);
  assign reader_active = (state == READY) && !clear_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
      run_previous <= 1'b0;
      clear_pending <= 1'b0;
      capture_enable <= 1'b0;
      capture_reset <= 1'b0;
      front_clear <= 1'b0;
      sweep_dropped <= 1'b0;
    end else begin
      run_previous <= run;
      capture_enable <= run;
      clear_pending <= clear_event || (clear_pending && !clear_start);
      front_clear <= clear_start;
      sweep_dropped <= capture_reset_request && run;
      case (state)
        READY: begin
          if (clear_pending) begin
            state <= ASSERT;
            capture_reset <= 1'b1;
          end
        end
        ASSERT: begin
          if (reset_ack_level) begin
            state <= RELEASE;
            capture_reset <= 1'b0;
          end
        end
        default: begin
          if (!reset_ack_level) begin
            state <= READY;
          end
        end
      endcase
    end
  end

  assign capture_on = enable_ack_level;
  assign capture_reset_busy = (state != READY) || clear_pending;

  // OVERFLOW
  // Overflow seen during a capture reset is not reported, since every word in the FIFO is discarded anyway.
  logic overflow_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_previous <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      overflow_previous <= overflow_level;
      overflow_event <= (overflow_level != overflow_previous) && reader_active;
    end
  end

  // POINTERS
  logic [8:0] write_pointer;
  logic [8:0] write_pointer_next;
  logic [8:0] marker_pointer;
  logic [8:0] target_pointer;
  logic [8:0] marker_lead;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      write_pointer_next[i] = ^(write_gray_level >> i);
    end
  end

  assign marker_lead = marker_pointer - target_pointer;

  // READ ARBITRATION
  logic [3:0] tag_valid;
  logic [3:0] tag_marker;
  logic [2:0] target_in_flight;
  logic [2:0] target_count;
  logic       marker_wanted;
  logic       target_wanted;
  logic       pick_marker;
  logic       pick_target;
  logic       last_marker;

  always_comb begin
    target_in_flight = '0;
    for (int i = 0; i < 4; i++) begin
      target_in_flight = target_in_flight + {2'b00, tag_valid[i] & ~tag_marker[i]};
    end
  end

  assign marker_wanted = reader_active && (marker_pointer != write_pointer) && (marker_lead < 9'd255) && !marker_hold;
  assign target_wanted = reader_active && (target_pointer != marker_pointer) && (({1'b0, target_count} + {1'b0, target_in_flight}) < 4'(TARGET_DEPTH));
  assign pick_marker = marker_wanted && (!target_wanted || !last_marker);
  assign pick_target = target_wanted && !pick_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      marker_pointer <= '0;
      target_pointer <= '0;
      read_pointer_gray <= '0;
      last_marker <= 1'b0;
      capture_read_enable <= 1'b0;
      capture_read_address <= '0;
      tag_valid <= '0;
      tag_marker <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer_gray <= target_pointer ^ (target_pointer >> 1);
      tag_marker <= {tag_marker[2:0], pick_marker};
      if (reader_clear) begin
        marker_pointer <= '0;
        target_pointer <= '0;
        last_marker <= 1'b0;
        capture_read_enable <= 1'b0;
        tag_valid <= '0;
      end else begin
        capture_read_enable <= pick_marker || pick_target;
        tag_valid <= {tag_valid[2:0], pick_marker || pick_target};
        if (pick_marker) begin
          marker_pointer <= marker_pointer + 9'd1;
          capture_read_address <= marker_pointer[7:0];
          last_marker <= 1'b1;
        end
        if (pick_target) begin
          target_pointer <= target_pointer + 9'd1;
          capture_read_address <= target_pointer[7:0];
          last_marker <= 1'b0;
        end
      end
    end
  end

  // LEAD LIMIT
  // Words wait in the FIFO while the marker stream is at its lead and no marker read is in flight.
  assign marker_stopped = reader_active && (marker_pointer != write_pointer) && (marker_lead >= 9'd255)
                          && ((tag_valid & tag_marker) == 4'd0) && !marker_valid;

  // MARKER STREAM
  logic read_marker;
  logic read_target;

  assign read_marker = tag_valid[3] && tag_marker[3];
  assign read_target = tag_valid[3] && !tag_marker[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_valid <= 1'b0;
      marker_sample <= '0;
      marker_sweep_start <= 1'b0;
    end else begin
      marker_valid <= read_marker && !reader_clear;
      if (read_marker) begin
        marker_sample <= capture_read_data[27:14];
        marker_sweep_start <= capture_read_data[28];
      end
    end
  end

  // TARGET STREAM
  logic [14:0] target_entry [TARGET_DEPTH];
  logic [1:0]  target_write;
  logic [1:0]  target_read;
  logic        target_push;
  logic        target_pop;

  assign target_push = read_target;
  assign target_pop = target_valid && target_ready;
  assign target_valid = target_count != 3'd0;
  assign target_sample = target_entry[target_read][13:0];
  assign target_sweep_start = target_entry[target_read][14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TARGET_DEPTH; i++) begin
        target_entry[i] <= '0;
      end
      target_write <= '0;
      target_read <= '0;
      target_count <= '0;
    end else if (reader_clear) begin
      target_write <= '0;
      target_read <= '0;
      target_count <= '0;
    end else begin
      if (target_push) begin
        target_entry[target_write] <= {capture_read_data[28], capture_read_data[13:0]};
        target_write <= target_write + 2'd1;
      end
      if (target_pop) begin
        target_read <= target_read + 2'd1;
      end
      target_count <= target_count + {2'b00, target_push} - {2'b00, target_pop};
    end
  end

  // IDLE
  assign idle = !capture_enable && !enable_ack_level && (state == READY) && !clear_pending
                && (tag_valid == 4'd0) && (target_count == 3'd0) && !marker_valid;

endmodule
