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
  logic [27:0] pair;

  initial begin
    $readmemh("tests/cases/chip/sweeps.hex", samples);
    adc_data = 14'd0;
    sweep_sync = 1'b0;
  end

  // SAMPLE SEQUENCE
  always @(posedge adc_clk) begin
    logic edge_now;

    edge_now = 1'b0;
    if (slot >= 0 && index == SWEEP_SAMPLES) begin
      edge_now = 1'b1;
      if (queue.size() > 0)
        slot = queue.pop_front();
      else
        slot = -1;
      index = 0;
    end else if ((slot < 0 || cut) && queue.size() > 0 && since_edge >= SYNC_SPACING) begin
      edge_now = 1'b1;
      slot = queue.pop_front();
      index = 0;
      cut = 0;
    end

    if (slot >= 0)
      pair = samples[slot * SWEEP_SAMPLES + index];
    else
      pair = {14'(int'($urandom % 31) - 15), 14'(int'($urandom % 61) - 30)};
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

  // CONTROL
  // Returns the log entry that the sweep will take
  function automatic int play(input int which);
    int entry;
    entry = log_slot.size() + queue.size();
    queue.push_back(which);
    return entry;
  endfunction

  function automatic int edges();
    return log_slot.size();
  endfunction

endmodule
