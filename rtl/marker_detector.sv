// Marker pulse detection with centroid timestamps and the tooth horizon.
module marker_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [13:0] threshold,

  input  logic        marker_valid,
  input  logic [13:0] marker_sample,
  input  logic        marker_sweep_start,
  output logic        marker_hold,
  input  logic        streams_stopped,  // marker stream at its lead and target stream at the horizon

  output logic        event_valid,
  input  logic        event_ready,
  output logic        event_kind,
  output logic [23:0] event_time,
  output logic [15:0] horizon_index,
  output logic        idle
);

  localparam int QUEUE_DEPTH = 8;
  localparam logic [3:0] HOLD_LEVEL = 4'd3;   // leaves room for the five samples a reader can have in flight

  // INPUT QUEUE
  logic [14:0] queue_entry [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic        queue_pop;
  logic        advance;

  assign marker_hold = queue_count >= HOLD_LEVEL;
  assign queue_pop = (queue_count != 4'd0) && advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_entry[i] <= '0;
      end
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else if (clear) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      assert (!(marker_valid && queue_count == 4'(QUEUE_DEPTH) && !queue_pop));
      if (marker_valid) begin
        queue_entry[queue_write] <= {marker_sweep_start, marker_sample};
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, marker_valid} - {3'd0, queue_pop};
    end
  end

  // THRESHOLD
  logic [14:0] head;
  logic [14:0] difference;
  logic        above;
  logic        b_valid;
  logic        b_above;
  logic        b_sweep;
  logic [13:0] b_excess;

  assign head = queue_entry[queue_read];
  assign difference = {head[13], head[13:0]} - {threshold[13], threshold};
  assign above = !difference[14] && (difference != 15'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_above <= 1'b0;
      b_sweep <= 1'b0;
      b_excess <= '0;
    end else if (clear) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= queue_pop;
      b_above <= above;
      b_sweep <= head[14];
      b_excess <= difference[13:0];
    end
  end

  // RUN TRACKING AND FIRST MOMENT
  logic        sweep_seen;
  logic        in_run;
  logic        in_discard;
  logic [15:0] index;
  logic [15:0] index_next;
  logic        index_full;
  logic [7:0]  length;
  logic [15:0] first;
  logic [21:0] sum;
  logic        c_valid;
  logic        c_start;
  logic        c_continue;
  logic        c_close;
  logic        c_sweep;
  logic [15:0] c_index;

  assign index_next = b_sweep ? 16'd0 : (index == 16'hFFFF) ? index : index + 16'd1;
  assign index_full = !b_sweep && (&index[15:1]);

  // GIVING UP A RUN
  // An open run holds the horizon at its first index. When the target stream waits on that horizon
  // and the marker stream waits on the target stream, with every word read taken in, the run cannot
  // close and is given up. Four cycles let the horizon settle in the resampler's bound.
  logic       divider_busy;
  logic [1:0] event_count;
  logic       stalled;
  logic [1:0] stall_count;
  logic       give_up;

  assign stalled = streams_stopped && in_run && (queue_count == 4'd0) && !b_valid && !c_valid
                   && !divider_busy && (event_count == 2'd0);
  assign give_up = stalled && (stall_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_count <= '0;
    end else if (clear || !stalled || give_up) begin
      stall_count <= '0;
    end else begin
      stall_count <= stall_count + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_seen <= 1'b0;
      in_run <= 1'b0;
      in_discard <= 1'b0;
      index <= '0;
      length <= '0;
      first <= '0;
      sum <= '0;
      c_valid <= 1'b0;
      c_start <= 1'b0;
      c_continue <= 1'b0;
      c_close <= 1'b0;
      c_sweep <= 1'b0;
      c_index <= '0;
    end else if (clear) begin
      sweep_seen <= 1'b0;
      in_run <= 1'b0;
      in_discard <= 1'b0;
      index <= '0;
      c_valid <= 1'b0;
    end else if (give_up) begin
      in_run <= 1'b0;
      in_discard <= 1'b1;
    end else if (advance) begin
      c_valid <= b_valid;
      c_start <= 1'b0;
      c_continue <= 1'b0;
      c_close <= 1'b0;
      c_sweep <= 1'b0;
      c_index <= index_next;
      if (b_valid && b_sweep) begin
        // A run that reaches the sweep-start sample may have begun before it, so it is never timed.
        sweep_seen <= 1'b1;
        index <= index_next;
        in_run <= 1'b0;
        in_discard <= b_above;
        c_sweep <= 1'b1;
      end else if (b_valid && sweep_seen) begin
        index <= index_next;
        if (b_above) begin
          if (in_run) begin
            if (length == 8'd255 || index_full) begin
              in_run <= 1'b0;
              in_discard <= 1'b1;
            end else begin
              sum <= sum + {8'd0, b_excess};
              length <= length + 8'd1;
              c_continue <= 1'b1;
            end
          end else if (!in_discard) begin
            if (index_full) begin
              in_discard <= 1'b1;
            end else begin
              in_run <= 1'b1;
              first <= index_next;
              sum <= {8'd0, b_excess};
              length <= 8'd1;
              c_start <= 1'b1;
            end
          end
        end else begin
          c_close <= in_run;
          in_run <= 1'b0;
          in_discard <= 1'b0;
        end
      end
    end
  end

  // SECOND MOMENT
  // U sums the running sums, so M1 = n M0 - U and the centroid is the pulse end minus U / M0, with no multiplier.
  logic [29:0] moment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moment <= '0;
    end else if (advance && c_valid) begin
      if (c_start) begin
        moment <= {8'd0, sum};
      end else if (c_continue) begin
        moment <= moment + {8'd0, sum};
      end
    end
  end

  // DIVIDER
  logic [15:0] divider_first;
  logic        divider_valid;
  logic [23:0] divider_time;
  logic        divider_load;
  logic        event_full;
  logic        sweep_push;
  logic        tooth_push;

  assign divider_load = c_valid && c_close && !divider_busy && !clear;
  assign sweep_push = c_valid && c_sweep && !divider_busy && !event_full;
  assign tooth_push = divider_valid && !event_full;
  assign advance = !(c_valid && ((c_close && divider_busy) || (c_sweep && (divider_busy || event_full))));

  marker_divider u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (clear),
    .load          (divider_load),
    .load_moment   (moment),
    .load_sum      (sum),
    .load_end      (c_index),
    .load_first    (first),
    .busy          (divider_busy),
    .first         (divider_first),
    .result_valid  (divider_valid),
    .result_accept (!event_full),
    .result_time   (divider_time)
  );

  // EVENT QUEUE
  logic [24:0] event_entry [2];
  logic        event_write;
  logic        event_read;
  logic        event_push;
  logic        event_pop;

  assign event_full = event_count == 2'd2;
  assign event_push = sweep_push || tooth_push;
  assign event_pop = event_valid && event_ready;
  assign event_valid = event_count != 2'd0;
  assign event_kind = event_entry[event_read][24];
  assign event_time = event_entry[event_read][23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_entry[0] <= '0;
      event_entry[1] <= '0;
      event_write <= 1'b0;
      event_read <= 1'b0;
      event_count <= '0;
    end else if (clear) begin
      event_write <= 1'b0;
      event_read <= 1'b0;
      event_count <= '0;
    end else begin
      if (event_push) begin
        event_entry[event_write] <= sweep_push ? {1'b1, 24'd0} : {1'b0, divider_time};
        event_write <= ~event_write;
      end
      if (event_pop) begin
        event_read <= ~event_read;
      end
      event_count <= event_count + {1'b0, event_push} - {1'b0, event_pop};
    end
  end

  // HORIZON
  // Candidates are taken oldest first. A sweep-start event still waiting ends the current sweep, so no tooth can follow.
  logic [15:0] horizon_next;

  always_comb begin
    if (!sweep_seen) begin
      horizon_next = 16'd0;
    end else if (event_valid) begin
      horizon_next = event_kind ? 16'hFFFF : event_time[23:8];
    end else if (divider_busy) begin
      horizon_next = divider_first;
    end else if (c_valid && c_sweep) begin
      horizon_next = 16'hFFFF;
    end else if ((c_valid && c_close) || in_run) begin
      horizon_next = first;
    end else begin
      horizon_next = (index == 16'hFFFF) ? index : index + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizon_index <= '0;
    end else if (clear || (event_pop && event_kind)) begin
      horizon_index <= '0;
    end else begin
      horizon_index <= horizon_next;
    end
  end

  // IDLE
  assign idle = (queue_count == 4'd0) && !b_valid && !c_valid && !divider_busy && (event_count == 2'd0);

endmodule
