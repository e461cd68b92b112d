// ADC bus model playing stored sweeps, with a sweep_sync edge at each sweep start.
`timescale 1ns/1ps

module adc_source #(
  parameter int SLOTS = 8
) (
  input  logic        adc_clk,
  input  longint      core_cycle,
  output logic [13:0] adc_data,
  output logic        sweep_sync
);

  localparam int SWEEP_SAMPLES = 10000;
  localparam int SYNC_HIGH = 50;
  localparam int SYNC_SPACING = 100;

  logic [27:0] samples [SLOTS * SWEEP_SAMPLES];
  real         launch_ns = 2.5;     // after each edge, within 0.8 to 4.5 ns
  int          queue [$];           // slots still to play, back to back
  int          log_slot [$];        // every sweep_sync edge: slot started, or -1 for idle
  longint      log_cycle [$];       // and the core cycle of that edge
  int          slot = -1;
  int          index = 0;
  int          since_edge = SYNC_SPACING;
  bit          cut = 0;             // end the current sweep at once and start the next queued one
  bit          hold_edge = 0;       // a sweep runs on into idle samples, with no edge at its end
  int          extra_queue [$];     // beside queue: sample of an extra marker pulse, or -1
  int          extra_marker = -1;
  int          run_first [$];       // marker runs in the idle stretch, by sample since its edge
  int          run_length [$];
  int          run_period [$];      // 1 for one solid run, 2 for a pulse every other sample
  logic [27:0] pair;

  localparam logic [13:0] MARKER_HIGH = 14'd4000;

  initial begin
    $readmemh("tests/cases/chip/sweeps.hex", samples);
    adc_data = 14'd0;
    sweep_sync = 1'b0;
  end

  // SAMPLE SEQUENCE
  always @(posedge adc_clk) begin
    logic edge_now;

    edge_now = 1'b0;
    if (slot >= 0 && index == SWEEP_SAMPLES && hold_edge) begin
      slot = -1;
    end else if (slot >= 0 && index == SWEEP_SAMPLES) begin
      edge_now = 1'b1;
      if (queue.size() > 0) begin
        slot = queue.pop_front();
        extra_marker = extra_queue.pop_front();
      end else begin
        slot = -1;
      end
      index = 0;
    end else if ((slot < 0 || cut) && queue.size() > 0 && since_edge >= SYNC_SPACING) begin
      edge_now = 1'b1;
      slot = queue.pop_front();
      extra_marker = extra_queue.pop_front();
      index = 0;
      cut = 0;
    end

    if (slot >= 0) begin
      pair = samples[slot * SWEEP_SAMPLES + index];
      if (extra_marker >= 0 && index >= extra_marker - 1 && index <= extra_marker + 1)
        pair[27:14] = index == extra_marker ? MARKER_HIGH : 14'd2426;
    end else begin
      pair = {14'(int'($urandom % 31) - 15), 14'(int'($urandom % 61) - 30)};
      if (idle_marker_high(index))
        pair[27:14] = MARKER_HIGH;
    end
    index++;
    since_edge = edge_now ? 0 : since_edge + 1;

    #(launch_ns * 1ns);
    adc_data = pair[13:0];
    if (edge_now) begin
      sweep_sync = 1'b1;
      log_slot.push_back(slot);
      log_cycle.push_back(core_cycle);
    end else if (since_edge == SYNC_HIGH) begin
      sweep_sync = 1'b0;
    end
  end

  always @(negedge adc_clk) begin
    #(launch_ns * 1ns);
    adc_data = pair[27:14];
  end

  function automatic bit idle_marker_high(input int sample);
    foreach (run_first[i])
      if (sample >= run_first[i] && sample < run_first[i] + run_length[i] && (sample - run_first[i]) % run_period[i] == 0)
        return 1;
    return 0;
  endfunction

  // CONTROL
  // Returns the log entry that the sweep will take
  function automatic int play(input int which);
    return play_marked(which, -1);
  endfunction

  // A sweep with one more Gaussian marker pulse (4,000 counts, 1 sample deviation) centred on a sample
  function automatic int play_marked(input int which, input int marker_sample);
    int entry;
    entry = log_slot.size() + queue.size();
    queue.push_back(which);
    extra_queue.push_back(marker_sample);
    return entry;
  endfunction

  // Marker samples at 4,000 counts in the next idle stretches, counted from the edge that starts each
  function automatic void idle_markers(input int first, input int length, input int period);
    run_first.push_back(first);
    run_length.push_back(length);
    run_period.push_back(period);
  endfunction

  function automatic void idle_markers_off();
    run_first.delete();
    run_length.delete();
    run_period.delete();
  endfunction

  function automatic int edges();
    return log_slot.size();
  endfunction

endmodule
