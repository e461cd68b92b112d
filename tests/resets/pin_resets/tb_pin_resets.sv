// Both pin resets together in every cycle of the capture crossings and the link, on the whole chip.
`timescale 1ns/1ps

module tb_pin_resets;

`include "chip_harness.svh"

  localparam logic [31:0] IDCODE = 32'h1CA1A001;
  localparam logic [31:0] STATUS_RUNNING = 32'h0000_0005;
  localparam logic [31:0] STATUS_MASK = 32'h0000_0037;     // tables_valid and the flags left out
  localparam int OVERFLOW = 8;
  localparam int SWEEP_DROPPED = 9;
  localparam int FLOW_SLOT = 0;
  localparam int SWEEP_SAMPLES = 10000;
  localparam int CYCLE_LIMIT = 24;          // a transfer still in flight after this many source cycles fails
  localparam int FRAME_POSITIONS = 5;       // reply bytes of a register read
  localparam real SETTLE_NS = 0.01;         // after a clock edge, for the flops' new values

  // CHIP INTERNALS
  // Read only to time the resets and for extra checks beside those at the pins.
`ifdef NETLIST
  wire       adc_write_enable = dut.\u_core/u_adc_capture/capture_write_enable ;
  wire [8:0] adc_write_pointer = {dut.\u_core/u_adc_capture/write_pointer[8] ,
    dut.\u_core/u_adc_capture/write_pointer[7] , dut.\u_core/u_adc_capture/write_pointer[6] ,
    dut.\u_core/u_adc_capture/write_pointer[5] , dut.\u_core/u_adc_capture/write_pointer[4] ,
    dut.\u_core/u_adc_capture/write_pointer[3] , dut.\u_core/u_adc_capture/write_pointer[2] ,
    dut.\u_core/u_adc_capture/write_pointer[1] , dut.\u_core/u_adc_capture/write_pointer[0] };
  wire [8:0] adc_gray_early = {dut.\u_core/u_adc_capture/write_gray_early[8] ,
    dut.\u_core/u_adc_capture/write_gray_early[7] , dut.\u_core/u_adc_capture/write_gray_early[6] ,
    dut.\u_core/u_adc_capture/write_gray_early[5] , dut.\u_core/u_adc_capture/write_gray_early[4] ,
    dut.\u_core/u_adc_capture/write_gray_early[3] , dut.\u_core/u_adc_capture/write_gray_early[2] ,
    dut.\u_core/u_adc_capture/write_gray_early[1] , dut.\u_core/u_adc_capture/write_gray_early[0] };
  wire [8:0] adc_write_gray = {dut.\u_core/u_adc_capture/write_pointer_gray[8] ,
    dut.\u_core/u_adc_capture/write_pointer_gray[7] , dut.\u_core/u_adc_capture/write_pointer_gray[6] ,
    dut.\u_core/u_adc_capture/write_pointer_gray[5] , dut.\u_core/u_adc_capture/write_pointer_gray[4] ,
    dut.\u_core/u_adc_capture/write_pointer_gray[3] , dut.\u_core/u_adc_capture/write_pointer_gray[2] ,
    dut.\u_core/u_adc_capture/write_pointer_gray[1] , dut.\u_core/u_adc_capture/write_pointer_gray[0] };
  wire [8:0] adc_read_meta = {dut.\u_core/u_adc_capture/u_read_pointer_sync/meta[8] ,
    dut.\u_core/u_adc_capture/u_read_pointer_sync/meta[7] , dut.\u_core/u_adc_capture/u_read_pointer_sync/meta[6] ,
    dut.\u_core/u_adc_capture/u_read_pointer_sync/meta[5] , dut.\u_core/u_adc_capture/u_read_pointer_sync/meta[4] ,
    dut.\u_core/u_adc_capture/u_read_pointer_sync/meta[3] , dut.\u_core/u_adc_capture/u_read_pointer_sync/meta[2] ,
    dut.\u_core/u_adc_capture/u_read_pointer_sync/meta[1] , dut.\u_core/u_adc_capture/u_read_pointer_sync/meta[0] };
  wire [8:0] adc_read_level = {dut.\u_core/u_adc_capture/u_read_pointer_sync/q[8] ,
    dut.\u_core/u_adc_capture/u_read_pointer_sync/q[7] , dut.\u_core/u_adc_capture/u_read_pointer_sync/q[6] ,
    dut.\u_core/u_adc_capture/u_read_pointer_sync/q[5] , dut.\u_core/u_adc_capture/u_read_pointer_sync/q[4] ,
    dut.\u_core/u_adc_capture/u_read_pointer_sync/q[3] , dut.\u_core/u_adc_capture/u_read_pointer_sync/q[2] ,
    dut.\u_core/u_adc_capture/u_read_pointer_sync/q[1] , dut.\u_core/u_adc_capture/u_read_pointer_sync/q[0] };
  wire       adc_enable_meta = dut.\u_core/u_adc_capture/u_enable_sync/meta ;
  wire       adc_enable_level = dut.\u_core/u_adc_capture/u_enable_sync/q ;
  wire       adc_reset_meta = dut.\u_core/u_adc_capture/u_capture_reset_sync/meta ;
  wire       adc_reset_level = dut.\u_core/u_adc_capture/u_capture_reset_sync/q ;
  wire       adc_enable_ack = dut.\u_core/u_adc_capture/capture_enable_ack ;
  wire       adc_reset_ack = dut.\u_core/u_adc_capture/capture_reset_ack ;
  wire       adc_overflow_toggle = dut.\u_core/u_adc_capture/overflow_toggle ;
  wire       adc_capturing = dut.\u_core/u_adc_capture/capturing ;
  wire       reader_enable = dut.\u_core/u_capture_reader/capture_enable ;
  wire       reader_reset = dut.\u_core/u_capture_reader/capture_reset ;
  wire       reader_pending = dut.\u_core/u_capture_reader/clear_pending ;
  wire [1:0] reader_state = {dut.\u_core/u_capture_reader/state[1] , dut.\u_core/u_capture_reader/state[0] };
  wire [8:0] reader_write_meta = {dut.\u_core/u_capture_reader/u_write_pointer_sync/meta[8] ,
    dut.\u_core/u_capture_reader/u_write_pointer_sync/meta[7] ,
    dut.\u_core/u_capture_reader/u_write_pointer_sync/meta[6] ,
    dut.\u_core/u_capture_reader/u_write_pointer_sync/meta[5] ,
    dut.\u_core/u_capture_reader/u_write_pointer_sync/meta[4] ,
    dut.\u_core/u_capture_reader/u_write_pointer_sync/meta[3] ,
    dut.\u_core/u_capture_reader/u_write_pointer_sync/meta[2] ,
    dut.\u_core/u_capture_reader/u_write_pointer_sync/meta[1] ,
    dut.\u_core/u_capture_reader/u_write_pointer_sync/meta[0] };
  wire [8:0] reader_write_level = {dut.\u_core/u_capture_reader/u_write_pointer_sync/q[8] ,
    dut.\u_core/u_capture_reader/u_write_pointer_sync/q[7] , dut.\u_core/u_capture_reader/u_write_pointer_sync/q[6] ,
    dut.\u_core/u_capture_reader/u_write_pointer_sync/q[5] , dut.\u_core/u_capture_reader/u_write_pointer_sync/q[4] ,
    dut.\u_core/u_capture_reader/u_write_pointer_sync/q[3] , dut.\u_core/u_capture_reader/u_write_pointer_sync/q[2] ,
    dut.\u_core/u_capture_reader/u_write_pointer_sync/q[1] , dut.\u_core/u_capture_reader/u_write_pointer_sync/q[0] };
  wire [8:0] reader_write_pointer = {dut.\u_core/u_capture_reader/write_pointer[8] ,
    dut.\u_core/u_capture_reader/write_pointer[7] , dut.\u_core/u_capture_reader/write_pointer[6] ,
    dut.\u_core/u_capture_reader/write_pointer[5] , dut.\u_core/u_capture_reader/write_pointer[4] ,
    dut.\u_core/u_capture_reader/write_pointer[3] , dut.\u_core/u_capture_reader/write_pointer[2] ,
    dut.\u_core/u_capture_reader/write_pointer[1] , dut.\u_core/u_capture_reader/write_pointer[0] };
  wire [8:0] reader_read_gray = {dut.\u_core/u_capture_reader/read_pointer_gray[8] ,
    dut.\u_core/u_capture_reader/read_pointer_gray[7] , dut.\u_core/u_capture_reader/read_pointer_gray[6] ,
    dut.\u_core/u_capture_reader/read_pointer_gray[5] , dut.\u_core/u_capture_reader/read_pointer_gray[4] ,
    dut.\u_core/u_capture_reader/read_pointer_gray[3] , dut.\u_core/u_capture_reader/read_pointer_gray[2] ,
    dut.\u_core/u_capture_reader/read_pointer_gray[1] , dut.\u_core/u_capture_reader/read_pointer_gray[0] };
  wire [8:0] reader_marker_pointer = {dut.\u_core/u_capture_reader/marker_pointer[8] ,
    dut.\u_core/u_capture_reader/marker_pointer[7] , dut.\u_core/u_capture_reader/marker_pointer[6] ,
    dut.\u_core/u_capture_reader/marker_pointer[5] , dut.\u_core/u_capture_reader/marker_pointer[4] ,
    dut.\u_core/u_capture_reader/marker_pointer[3] , dut.\u_core/u_capture_reader/marker_pointer[2] ,
    dut.\u_core/u_capture_reader/marker_pointer[1] , dut.\u_core/u_capture_reader/marker_pointer[0] };
  wire [8:0] reader_target_pointer = {dut.\u_core/u_capture_reader/target_pointer[8] ,
    dut.\u_core/u_capture_reader/target_pointer[7] , dut.\u_core/u_capture_reader/target_pointer[6] ,
    dut.\u_core/u_capture_reader/target_pointer[5] , dut.\u_core/u_capture_reader/target_pointer[4] ,
    dut.\u_core/u_capture_reader/target_pointer[3] , dut.\u_core/u_capture_reader/target_pointer[2] ,
    dut.\u_core/u_capture_reader/target_pointer[1] , dut.\u_core/u_capture_reader/target_pointer[0] };
  wire       reader_ack_meta = dut.\u_core/u_capture_reader/u_enable_ack_sync/meta ;
  wire       reader_capture_on = dut.\u_core/u_capture_reader/u_enable_ack_sync/q ;
  wire       reader_reset_ack_meta = dut.\u_core/u_capture_reader/u_reset_ack_sync/meta ;
  wire       reader_reset_ack = dut.\u_core/u_capture_reader/u_reset_ack_sync/q ;
  wire       reader_overflow_meta = dut.\u_core/u_capture_reader/u_overflow_sync/meta ;
  wire       reader_overflow_level = dut.\u_core/u_capture_reader/u_overflow_sync/q ;
  wire       reader_overflow_previous = dut.\u_core/u_capture_reader/overflow_previous ;
  wire       reader_overflow_event = dut.\u_core/u_capture_reader/overflow_event ;
  wire       reader_marker_valid = dut.\u_core/u_capture_reader/marker_valid ;
  wire       reader_marker_sweep_start = dut.\u_core/u_capture_reader/marker_sweep_start ;
  wire       host_run = dut.\u_core/u_host_link/u_registers/run ;
  wire       host_request = dut.\u_core/u_host_link/u_registers/capture_reset_request ;
  wire       host_overflow_flag = dut.\u_core/u_host_link/u_registers/flags[0] ;
  wire       link_in_valid = dut.\u_core/u_host_link/in_valid ;
  wire [1:0] link_divider = {dut.\u_core/u_clock_reset/divider_count[1] ,
    dut.\u_core/u_clock_reset/divider_count[0] };
`else
  wire       adc_write_enable = dut.u_core.u_adc_capture.capture_write_enable;
  wire [8:0] adc_write_pointer = dut.u_core.u_adc_capture.write_pointer;
  wire [8:0] adc_gray_early = dut.u_core.u_adc_capture.write_gray_early;
  wire [8:0] adc_write_gray = dut.u_core.u_adc_capture.write_pointer_gray;
  wire [8:0] adc_read_meta = dut.u_core.u_adc_capture.u_read_pointer_sync.meta;
  wire [8:0] adc_read_level = dut.u_core.u_adc_capture.u_read_pointer_sync.q;
  wire       adc_enable_meta = dut.u_core.u_adc_capture.u_enable_sync.meta;
  wire       adc_enable_level = dut.u_core.u_adc_capture.u_enable_sync.q;
  wire       adc_reset_meta = dut.u_core.u_adc_capture.u_capture_reset_sync.meta;
  wire       adc_reset_level = dut.u_core.u_adc_capture.u_capture_reset_sync.q;
  wire       adc_enable_ack = dut.u_core.u_adc_capture.capture_enable_ack;
  wire       adc_reset_ack = dut.u_core.u_adc_capture.capture_reset_ack;
  wire       adc_overflow_toggle = dut.u_core.u_adc_capture.overflow_toggle;
  wire       adc_capturing = dut.u_core.u_adc_capture.capturing;
  wire       reader_enable = dut.u_core.u_capture_reader.capture_enable;
  wire       reader_reset = dut.u_core.u_capture_reader.capture_reset;
  wire       reader_pending = dut.u_core.u_capture_reader.clear_pending;
  wire [1:0] reader_state = dut.u_core.u_capture_reader.state;
  wire [8:0] reader_write_meta = dut.u_core.u_capture_reader.u_write_pointer_sync.meta;
  wire [8:0] reader_write_level = dut.u_core.u_capture_reader.u_write_pointer_sync.q;
  wire [8:0] reader_write_pointer = dut.u_core.u_capture_reader.write_pointer;
  wire [8:0] reader_read_gray = dut.u_core.u_capture_reader.read_pointer_gray;
  wire [8:0] reader_marker_pointer = dut.u_core.u_capture_reader.marker_pointer;
  wire [8:0] reader_target_pointer = dut.u_core.u_capture_reader.target_pointer;
  wire       reader_ack_meta = dut.u_core.u_capture_reader.u_enable_ack_sync.meta;
  wire       reader_capture_on = dut.u_core.u_capture_reader.u_enable_ack_sync.q;
  wire       reader_reset_ack_meta = dut.u_core.u_capture_reader.u_reset_ack_sync.meta;
  wire       reader_reset_ack = dut.u_core.u_capture_reader.u_reset_ack_sync.q;
  wire       reader_overflow_meta = dut.u_core.u_capture_reader.u_overflow_sync.meta;
  wire       reader_overflow_level = dut.u_core.u_capture_reader.u_overflow_sync.q;
  wire       reader_overflow_previous = dut.u_core.u_capture_reader.overflow_previous;
  wire       reader_overflow_event = dut.u_core.u_capture_reader.overflow_event;
  wire       reader_marker_valid = dut.u_core.u_capture_reader.marker_valid;
  wire       reader_marker_sweep_start = dut.u_core.u_capture_reader.marker_sweep_start;
  wire       host_run = dut.u_core.u_host_link.u_registers.run;
  wire       host_request = dut.u_core.u_host_link.u_registers.capture_reset_request;
  wire       host_overflow_flag = dut.u_core.u_host_link.u_registers.flags[0];
  wire       link_in_valid = dut.u_core.u_host_link.in_valid;
  wire [1:0] link_divider = dut.u_core.u_clock_reset.divider_count;
`endif

  // RUN SETTINGS
  int  seed = 1;
  int  offsets = 4;                         // steps across one period of the other clock
  bit  verbose = 0;
  logic [4:0] rows = 5'b11111;              // rows of the table to run, for debugging

  // A faulty chip can stall every later step on its time-outs, so the run ends after this many failures
  int  fail_limit = 100;

  always @(posedge clk_core)
    if (checks_failed >= fail_limit) begin
      $display("%s: stopped after %0d failed checks", bench_name(), checks_failed);
      finish_bench();
    end

  // ADC CLOCK WITH A SETTABLE PHASE
  // The harness's generator is switched off at time zero. This one keeps the 10 ns high phase and can
  // stretch one low phase, so that the next rising edge falls a chosen time after a core edge. A low
  // phase is never cut short.
  real adc_last_rise = -1000.0;
  real adc_next_rise = 0.0;

  initial begin
    adc_clock_on = 0;
    #3.3ns;
    #10ns;
    forever begin
      adc_clk = 1'b1;
      adc_last_rise = $realtime;
      #10ns;
      adc_clk = 1'b0;
      #10ns;
      if (adc_next_rise > $realtime + 0.0005)
        #((adc_next_rise - $realtime) * 1ns);
    end
  end

  // Next rising edge at now plus phase, or one period later where that would shorten the low phase
  function automatic void set_adc_phase(input real phase);
    real earliest;
    real target;
    check(adc_next_rise <= $realtime + 0.0005, "adc_clk: phase set while a stretched low phase is pending");
    earliest = adc_last_rise + ADC_PERIOD_NS;
    target = $realtime + phase;
    while (target < earliest - 0.0005)
      target += ADC_PERIOD_NS;
    adc_next_rise = target;
  endfunction

  real core_last_rise = 0.0;

  always @(posedge clk_core)
    core_last_rise = $realtime;

  // PROBES AND WAITS
  typedef enum int {
    RUN, REQUEST, CAPTURE_ON_LEVEL, ADC_ENABLE_ACK, READER_RESET, ADC_RESET_LEVEL, ADC_RESET_ACK,
    HANDSHAKE_IDLE, WRITE_DECISION, MARKER_VALID
  } probe_t;

  function automatic logic probe(input probe_t which);
    case (which)
      RUN:              return host_run;
      REQUEST:          return host_request;
      CAPTURE_ON_LEVEL: return reader_capture_on;
      ADC_ENABLE_ACK:   return adc_enable_ack;
      READER_RESET:     return reader_reset;
      ADC_RESET_LEVEL:  return adc_reset_level;
      ADC_RESET_ACK:    return adc_reset_ack;
      HANDSHAKE_IDLE:   return reader_state == 2'd0 && reader_pending == 1'b0;
      WRITE_DECISION:   return adc_write_enable;
      MARKER_VALID:     return reader_marker_valid;
      default:          return 1'bx;
    endcase
  endfunction

  // Edge of one clock after which a probe first shows a level; a negative time if it never does
  task automatic wait_probe(input probe_t which, input logic level, input bit on_adc, input int limit,
                            output real at);
    real edge_time;
    at = -1.0;
    for (int n = 0; n < limit; n++) begin
      if (on_adc)
        @(posedge adc_clk);
      else
        @(posedge clk_core);
      edge_time = $realtime;
      #(SETTLE_NS * 1ns);
      if (probe(which) === level) begin
        at = edge_time;
        return;
      end
    end
  endtask

  // The same, failing a check on a time-out
  task automatic expect_probe(input probe_t which, input logic level, input bit on_adc, input int limit,
                              input string what, output real at);
    wait_probe(which, level, on_adc, limit, at);
    check(at >= 0.0, $sformatf("%s: %s not %b within %0d %s cycles", what, which.name(), level, limit,
                               on_adc ? "adc_clk" : "clk_core"));
  endtask

  task automatic wait_until(input real at);
    if (at > $realtime)
      #((at - $realtime) * 1ns);
  endtask

  function automatic logic [8:0] binary(input logic [8:0] gray);
    for (int i = 0; i < 9; i++)
      binary[i] = ^(gray >> i);
  endfunction

  // Overflow toggles on the ADC side and overflow events in the core, counted from the last reset
  int toggle_changes = 0;
  int overflow_events = 0;

  always @(adc_overflow_toggle)
    if (rst_n === 1'b1)
      toggle_changes++;

  always @(posedge clk_core)
    if (rst_n === 1'b1 && reader_overflow_event === 1'b1)
      overflow_events++;

  // CROSSING REGISTERS
  // Names of the registers on either side of the crossings that are not at their reset value
  function automatic string registers_set(input bit in_reset);
    string list = "";
    if (adc_write_pointer !== '0) list = {list, " adc write_pointer"};
    if (adc_gray_early !== '0) list = {list, " write_gray_early"};
    if (adc_write_gray !== '0) list = {list, " write_pointer_gray"};
    if (adc_read_level !== '0) list = {list, " adc read pointer"};
    if (adc_enable_level !== 1'b0) list = {list, " adc enable level"};
    if (adc_reset_level !== 1'b0) list = {list, " adc capture_reset level"};
    if (adc_enable_ack !== 1'b0) list = {list, " capture_enable_ack"};
    if (adc_reset_ack !== 1'b0) list = {list, " capture_reset_ack"};
    if (adc_capturing !== 1'b0) list = {list, " capturing"};
    if (adc_write_enable !== 1'b0) list = {list, " capture_write_enable"};
    if (reader_enable !== 1'b0) list = {list, " capture_enable"};
    if (reader_reset !== 1'b0) list = {list, " capture_reset"};
    if (reader_pending !== 1'b0) list = {list, " clear_pending"};
    if (reader_state !== 2'd0) list = {list, " reader state"};
    if (reader_write_level !== '0) list = {list, " core write pointer level"};
    if (reader_write_pointer !== '0) list = {list, " core write_pointer"};
    if (reader_read_gray !== '0) list = {list, " read_pointer_gray"};
    if (reader_marker_pointer !== '0) list = {list, " marker_pointer"};
    if (reader_target_pointer !== '0) list = {list, " target_pointer"};
    if (reader_capture_on !== 1'b0) list = {list, " capture_on"};
    if (reader_reset_ack !== 1'b0) list = {list, " core reset_ack level"};
    if (reader_overflow_level !== 1'b0) list = {list, " core overflow level"};
    if (reader_overflow_previous !== 1'b0) list = {list, " overflow_previous"};
    if (adc_overflow_toggle !== 1'b0) list = {list, " overflow_toggle"};
    if (in_reset) begin
      if (adc_read_meta !== '0) list = {list, " adc read pointer first flop"};
      if (adc_enable_meta !== 1'b0) list = {list, " adc enable first flop"};
      if (adc_reset_meta !== 1'b0) list = {list, " adc capture_reset first flop"};
      if (reader_write_meta !== '0) list = {list, " core write pointer first flop"};
      if (reader_ack_meta !== 1'b0) list = {list, " core enable ack first flop"};
      if (reader_reset_ack_meta !== 1'b0) list = {list, " core reset_ack first flop"};
      if (reader_overflow_meta !== 1'b0) list = {list, " core overflow first flop"};
      if (reader_overflow_event !== 1'b0) list = {list, " overflow_event"};
      if (host_run !== 1'b0) list = {list, " run"};
      if (host_overflow_flag !== 1'b0) list = {list, " overflow flag"};
      if (link_in_valid !== 1'b0) list = {list, " link input valid"};
      if (host_out_valid !== 1'b0) list = {list, " host_out_valid"};
    end
    return list;
  endfunction

  // RESET POINTS
  // Every reset's place: the step of the transfer, the cycle of the source clock and the offset in a
  // period of the other clock (from the last core edge, or to the next adc_clk edge)
  typedef struct {
    string step;
    int    cycle;
    real   offset;
    real   period;
  } point_t;

  point_t points [$];
  int     resets = 0;
  int     read_pointer_in_flight = 0;
  int     link_phases [4];

  // Core-sourced steps are placed against adc_clk, adc-sourced ones against clk_core
  function automatic void add_point(input string step, input int cycle, input bit source_adc, input real core_offset,
                                    input real adc_ahead);
    point_t point;
    point.step = step;
    point.cycle = cycle;
    if (source_adc) begin
      point.period = period_ns;
      point.offset = core_offset;
    end else begin
      point.period = ADC_PERIOD_NS;
      point.offset = adc_ahead;
      while (point.offset >= ADC_PERIOD_NS - 0.0005)
        point.offset -= ADC_PERIOD_NS;
    end
    points.push_back(point);
  endfunction

  // Every source cycle of a step has its resets spread over the other clock's period, none further apart
  // than one step
  function automatic void check_spread(input string step);
    int   first = 1000;
    int   last = -1;
    int   count = 0;
    real  widest = 0.0;
    real  period = 0.0;
    foreach (points[i]) begin
      if (points[i].step == step) begin
        count++;
        period = points[i].period;
        if (points[i].cycle < first) first = points[i].cycle;
        if (points[i].cycle > last) last = points[i].cycle;
      end
    end
    for (int cycle = first; cycle <= last; cycle++) begin
      real seen [$];
      real gap;
      foreach (points[i])
        if (points[i].step == step && points[i].cycle == cycle)
          seen.push_back(points[i].offset);
      seen.sort();
      check(seen.size() == offsets, $sformatf("%s: %0d resets in source cycle %0d, expected %0d", step, seen.size(),
                                              cycle, offsets));
      if (seen.size() == 0)
        continue;
      gap = seen[0] + period - seen[seen.size() - 1];
      for (int i = 1; i < seen.size(); i++)
        if (seen[i] - seen[i - 1] > gap)
          gap = seen[i] - seen[i - 1];
      if (gap > widest)
        widest = gap;
      check(gap <= period / offsets + 0.05,
            $sformatf("%s: source cycle %0d leaves %.2f ns of the other clock's %.2f ns unstepped", step, cycle, gap,
                      period));
    end
    $display("reset points %s: %0d resets, source cycles %0d to %0d, %0d offsets a cycle, widest gap %.2f of %.2f ns",
             step, count, first, last, offsets, widest, period);
  endfunction

  // BOTH PIN RESETS
  // rst_n and jtag_trst_n fall together. rst_n is held for the interface note's minimum, jtag_trst_n for
  // 100 ns and then up to the next falling TCK edge and 10 ns, so that the TAP leaves reset with TMS steady
  // before its first TCK cycle. Each side then makes its first access, and the host side goes on with the
  // row's next transfer.
  int  row = 0;
  bit  run_set = 0;
  bit  threshold_set = 0;
  bit  stop_trigger = 0;

  // A stretched adc_clk cycle may fall inside rst_n, which must still see four adc_clk cycles
  int  adc_edges_in_reset = 0;

  always @(posedge adc_clk)
    if (rst_n === 1'b0)
      adc_edges_in_reset++;

  task automatic both_resets(input string step, input int cycle, input bit source_adc);
    real start;
    real core_offset;
    real adc_after;
    string what;
    logic [31:0] captured;

    if (host.records.size() != 0)
      check(0, $sformatf("%s: %0d records before the reset that no sweep asked for", step, host.records.size()));
    start = $realtime;
    core_offset = start - core_last_rise;
    what = $sformatf("%s, cycle %0d, reset at %.2f ns", step, cycle, start);
    resets++;
    if (verbose)
      $display("reset %0d: %s", resets, what);

    adc_edges_in_reset = 0;
    fork
      begin
        rst_n = 1'b0;
        #((reset_length_ns() - SETTLE_NS) * 1ns);
        begin
          string left;
          left = registers_set(1);
          check(left == "", $sformatf("%s: set at the end of rst_n:%s", what, left));
        end
        check(adc_edges_in_reset >= 4, $sformatf("%s: %0d adc_clk edges while rst_n was low", what, adc_edges_in_reset));
        #(SETTLE_NS * 1ns);
        rst_n = 1'b1;
        forget_state();
        run_set = 0;
        threshold_set = 0;
        toggle_changes = 0;
        overflow_events = 0;
        status_after_reset(what);
        begin
          string left;
          left = registers_set(0);
          check(left == "", $sformatf("%s: capture not idle with both pointers zero after the reset:%s", what, left));
        end
        next_transfer(what);
      end
      begin
        jtag_trst_n = 1'b0;
        #100ns;
        @(negedge jtag_tck);
        #10ns;
        jtag_trst_n = 1'b1;
        jtag.mark_reset();
        jtag.shift(1'b0, 32'h0, 32, captured);
        check(captured === IDCODE, $sformatf("%s: first TAP access after jtag_trst_n gives %08h, expected IDCODE %08h",
                                             what, captured, IDCODE));
      end
      begin
        @(posedge adc_clk);
        adc_after = $realtime;
      end
    join
    add_point(step, cycle, source_adc, core_offset, adc_after - start);
  endtask

  // ========================================================================
  // TRANSFERS AFTER A RESET

  // Capture running on a new sweep, with words crossing both ways
  task automatic start_flow(input string what);
    real at;
    if (!threshold_set) begin
      configure(THRESHOLD, slot_config[FLOW_SLOT * 8 + 4]);
      threshold_set = 1;
    end
    if (!run_set) begin
      write_register(CONTROL, 32'h1);
      run_set = 1;
      wait_status(CAPTURE_ON, 1'b1, 400, $sformatf("%s, run set", what));
      expect_register(STATUS, STATUS_RUNNING, STATUS_MASK, $sformatf("%s, run set", what));
    end

    // The sweep in the source is cut, so a new sweep start comes at most 2 us later
    @(posedge adc_clk);
    #1ns;
    adc.cut = 1;
    void'(adc.play(FLOW_SLOT));
    expect_probe(MARKER_VALID, 1'b1, 0, 1000, $sformatf("%s, first word", what), at);
    check(at < 0.0 || reader_marker_sweep_start === 1'b1,
          $sformatf("%s: first word read after the clear is no sweep start", what));

    // Words written, their pointer in the core, words read and the read pointer on the ADC side
    for (int n = 0; n < 200 && !(reader_write_pointer >= 9'd16 && binary(adc_read_level) >= 9'd8); n++)
      @(posedge adc_clk);
    check(reader_write_pointer >= 9'd16 && binary(adc_read_level) >= 9'd8,
          $sformatf("%s: pointers not moving (core write pointer %0d, ADC read pointer %0d)", what,
                    reader_write_pointer, binary(adc_read_level)));
  endtask

  // Run set: capture_on in about 7 to 13 core cycles and in STATUS, then a stop that leaves the chip stopped
  int enable_cycles_low = 1000;
  int enable_cycles_high = 0;

  task automatic enable_transfer(input string what);
    real run_rise;
    real on_rise;
    int  cycles;
    logic [31:0] words [$];
    logic [31:0] value;
    words.push_back(32'h1);
    host.queue_write(CONTROL, words);
    expect_probe(RUN, 1'b1, 0, 400, what, run_rise);
    expect_probe(CAPTURE_ON_LEVEL, 1'b1, 0, 40, what, on_rise);
    cycles = int'((on_rise - run_rise) / period_ns);
    if (run_rise >= 0.0 && on_rise >= 0.0) begin
      if (cycles < enable_cycles_low) enable_cycles_low = cycles;
      if (cycles > enable_cycles_high) enable_cycles_high = cycles;
    end
    check(cycles >= 7 && cycles <= 13, $sformatf("%s: capture_on %0d core cycles after run", what, cycles));
    host.wait_sent();
    wait_status(CAPTURE_ON, 1'b1, 400, what);
    expect_register(STATUS, STATUS_RUNNING, 32'hFFFF_FFFF, $sformatf("%s, running", what));
    write_register(CONTROL, 32'h0);
    wait_status(STOPPED, 1'b1, 400, $sformatf("%s, stop", what));
    read_status(value);
    check(value === STATUS_AFTER_RESET, $sformatf("%s: STATUS %08h after the stop, expected %08h", what, value,
                                                  STATUS_AFTER_RESET));
  endtask

  // One whole capture reset handshake of the kind being stepped, through the host link
  int handshake_cycles_low = 1000;
  int handshake_cycles_high = 0;

  task automatic clean_handshake(input string what);
    real request;
    real reset_up;
    real ack_up;
    real reset_down;
    real ack_down;
    real idle;
    real level_up;
    real level_down;
    logic [31:0] words [$];
    logic [31:0] value;
    int cycles;

    start_flow(what);
    words.push_back(stop_trigger ? 32'h0 : 32'h3);
    host.queue_write(CONTROL, words);
    if (stop_trigger) begin
      run_set = 0;
      expect_probe(RUN, 1'b0, 0, 400, what, request);
    end else begin
      expect_probe(REQUEST, 1'b1, 0, 400, what, request);
    end
    expect_probe(READER_RESET, 1'b1, 0, 4, $sformatf("%s, capture_reset up", what), reset_up);
    expect_probe(ADC_RESET_LEVEL, 1'b1, 1, 8, $sformatf("%s, capture_reset taken", what), level_up);
    expect_probe(ADC_RESET_ACK, 1'b1, 1, 40, $sformatf("%s, ack up", what), ack_up);
    expect_probe(READER_RESET, 1'b0, 0, 8, $sformatf("%s, capture_reset down", what), reset_down);
    expect_probe(ADC_RESET_LEVEL, 1'b0, 1, 8, $sformatf("%s, release taken", what), level_down);
    expect_probe(ADC_RESET_ACK, 1'b0, 1, 8, $sformatf("%s, ack down", what), ack_down);
    expect_probe(HANDSHAKE_IDLE, 1'b1, 0, 8, $sformatf("%s, handshake end", what), idle);
    check(level_down - level_up >= 5.0 * ADC_PERIOD_NS - 0.05,
          $sformatf("%s: ADC side held in capture reset for %.2f ns, less than five adc_clk cycles", what,
                    level_down - level_up));
    cycles = int'((idle - request) / period_ns);
    if (cycles < handshake_cycles_low) handshake_cycles_low = cycles;
    if (cycles > handshake_cycles_high) handshake_cycles_high = cycles;
    host.wait_sent();
    if (stop_trigger) begin
      wait_status(STOPPED, 1'b1, 400, what);
      read_status(value);
      check(value === STATUS_AFTER_RESET, $sformatf("%s: STATUS %08h after the stop, expected %08h", what, value,
                                                    STATUS_AFTER_RESET));
    end else begin
      wait_status(CAPTURE_RESET_BUSY, 1'b0, 400, what);
      read_status(value);
      check(value === (STATUS_RUNNING | 32'h1 << SWEEP_DROPPED),
            $sformatf("%s: STATUS %08h after the capture reset, expected %08h", what, value,
                      STATUS_RUNNING | 32'h1 << SWEEP_DROPPED));
    end
  endtask

  // Marker pulses on every other sample: the FIFO fills, words are dropped and the flag is set
  task automatic start_overflow(input string what);
    int entry;
    logic [31:0] value;
    configure(THRESHOLD, slot_config[FLOW_SLOT * 8 + 4]);
    threshold_set = 1;

    // A sweep starts while capture is off, and its early end with a sweep start starts the capture
    @(posedge adc_clk);
    #1ns;
    adc.cut = 1;
    entry = adc.play(FLOW_SLOT);
    for (int n = 0; n < 400 && adc.edges() <= entry; n++)
      @(posedge adc_clk);
    check(adc.edges() > entry, $sformatf("%s: no sweep start from the source", what));
    write_register(CONTROL, 32'h1);
    run_set = 1;
    wait_status(CAPTURE_ON, 1'b1, 400, what);
    expect_register(STATUS, STATUS_RUNNING, STATUS_MASK, $sformatf("%s, run set", what));
    // sweep_sync must be low again, or the early end gives no rising edge
    for (int n = 0; n < 200 && sweep_sync !== 1'b0; n++)
      @(posedge adc_clk);
    repeat (2)
      @(posedge adc_clk);
    #1ns;
    adc.index = SWEEP_SAMPLES;

    wait_status(OVERFLOW, 1'b1, 4000, what);
    if (verbose)
      $display("%s: write pointer %0d, core write pointer %0d, marker pointer %0d, target pointer %0d", what,
               adc_write_pointer, reader_write_pointer, reader_marker_pointer, reader_target_pointer);
    read_status(value);
    check((value & (STATUS_MASK | 32'h1 << OVERFLOW)) === (STATUS_RUNNING | 32'h1 << OVERFLOW),
          $sformatf("%s: STATUS %08h while overflowing, expected %08h", what, value, STATUS_RUNNING | 32'h1 << OVERFLOW));
    check(toggle_changes > 0 && toggle_changes - overflow_events >= 0 && toggle_changes - overflow_events <= 2,
          $sformatf("%s: %0d overflow toggles and %0d overflow events since the reset", what, toggle_changes,
                    overflow_events));
  endtask

  // A partial write before the reset is lost, and a write and a read back follow on the link
  int link_value = 32'h100;

  task automatic link_readback(input string what);
    expect_register(THRESHOLD, 32'h0, 32'hFFFF_FFFF, $sformatf("%s, write cut by the reset", what));
    link_value++;
    configure(THRESHOLD, link_value);
    expect_register(THRESHOLD, link_value, 32'hFFFF_FFFF, $sformatf("%s, written after the reset", what));
    expect_register(CONFIG_COUNT, 32'h1, 32'hFFFF_FFFF, $sformatf("%s, count", what));
  endtask

  task automatic next_transfer(input string what);
    case (row)
      1: start_flow(what);
      2: enable_transfer(what);
      3: clean_handshake(what);
      4: start_overflow(what);
      5: link_readback(what);
      default: ;
    endcase
  endtask

  // ========================================================================
  // RESET PLACEMENT
  // Each step names the moment that starts it from the chip's registers. A core-sourced step places the
  // reset one nanosecond after core edge k of the step, with the next adc_clk edge set a chosen time after
  // the step's first edge. An adc-sourced step places it after adc_clk edge m of the step, a chosen time
  // after the next core edge.
  typedef enum int {
    WRITE_POINTER, ENABLE_UP, ENABLE_ACK_UP, RESET_UP, RESET_ACK_UP, RESET_DOWN, RESET_ACK_DOWN, OVERFLOW_TOGGLE
  } step_t;

  function automatic bit adc_sourced(input step_t step);
    return step inside {WRITE_POINTER, ENABLE_ACK_UP, RESET_ACK_UP, RESET_ACK_DOWN, OVERFLOW_TOGGLE};
  endfunction

  task automatic place_after_core_edge(input real first, input int cycle, input int offset);
    set_adc_phase(offset * ADC_PERIOD_NS / offsets);
    wait_until(first + cycle * period_ns + 1.0);
  endtask

  task automatic place_after_adc_edge(input int cycle, input int offset);
    repeat (cycle)
      @(posedge adc_clk);
    @(posedge clk_core);
    #((offset * period_ns / offsets + 0.05) * 1ns);
  endtask

  task automatic trigger_handshake();
    logic [31:0] words [$];
    words.push_back(stop_trigger ? 32'h0 : 32'h3);
    host.queue_write(CONTROL, words);
    if (stop_trigger)
      run_set = 0;
  endtask

  // Brings the chip to the step's first edge and waits for the reset's place; done tells whether the
  // step had already ended there
  task automatic arm(input step_t step, input string what, input int cycle, input int offset, output bit done);
    real first;
    logic [31:0] words [$];
    done = 0;
    case (step)
      WRITE_POINTER: begin
        logic [8:0] written;
        expect_probe(WRITE_DECISION, 1'b1, 1, 400, what, first);
        written = adc_write_pointer;
        place_after_adc_edge(cycle, offset);
        done = 9'(reader_write_pointer - written) < 9'd256;
        if (binary(reader_read_gray) != binary(adc_read_level))
          read_pointer_in_flight++;
      end
      ENABLE_UP: begin
        words.push_back(32'h1);
        host.queue_write(CONTROL, words);
        run_set = 1;
        expect_probe(RUN, 1'b1, 0, 400, what, first);
        place_after_core_edge(first, cycle, offset);
        done = reader_capture_on === 1'b1;
      end
      ENABLE_ACK_UP: begin
        words.push_back(32'h1);
        host.queue_write(CONTROL, words);
        run_set = 1;
        expect_probe(ADC_ENABLE_ACK, 1'b1, 1, 400, what, first);
        place_after_adc_edge(cycle, offset);
        done = reader_capture_on === 1'b1;
      end
      RESET_UP: begin
        start_flow(what);
        trigger_handshake();
        if (stop_trigger)
          expect_probe(RUN, 1'b0, 0, 400, what, first);
        else
          expect_probe(REQUEST, 1'b1, 0, 400, what, first);
        place_after_core_edge(first, cycle, offset);
        done = adc_reset_level === 1'b1;
      end
      RESET_ACK_UP: begin
        start_flow(what);
        trigger_handshake();
        expect_probe(ADC_RESET_ACK, 1'b1, 1, 400, what, first);
        place_after_adc_edge(cycle, offset);
        done = reader_reset === 1'b0;
      end
      RESET_DOWN: begin
        start_flow(what);
        trigger_handshake();
        expect_probe(READER_RESET, 1'b1, 0, 400, what, first);
        expect_probe(READER_RESET, 1'b0, 0, 40, what, first);
        place_after_core_edge(first, cycle, offset);
        done = adc_reset_ack === 1'b0;
      end
      RESET_ACK_DOWN: begin
        start_flow(what);
        trigger_handshake();
        expect_probe(ADC_RESET_ACK, 1'b1, 1, 400, what, first);
        expect_probe(ADC_RESET_ACK, 1'b0, 1, 40, what, first);
        place_after_adc_edge(cycle, offset);
        done = probe(HANDSHAKE_IDLE) === 1'b1;
      end
      OVERFLOW_TOGGLE: begin
        logic toggle;
        int   changes;
        first = -1.0;
        for (int n = 0; n < 40 && first < 0.0; n++) begin
          toggle = adc_overflow_toggle;
          @(posedge adc_clk);
          #(SETTLE_NS * 1ns);
          if (adc_overflow_toggle !== toggle)
            first = $realtime;
        end
        check(first >= 0.0, $sformatf("%s: overflow_toggle still", what));
        changes = toggle_changes;
        place_after_adc_edge(cycle, offset);
        done = overflow_events >= changes;
      end
      default: ;
    endcase
  endtask

  // Every source cycle of a step, with every offset, until the step has ended before the reset at every
  // offset of a cycle
  task automatic step_through(input step_t step, input string name);
    bit ended = 0;
    for (int cycle = 0; cycle < CYCLE_LIMIT && !ended; cycle++) begin
      ended = 1;
      for (int offset = 0; offset < offsets; offset++) begin
        bit done;
        string what;
        what = $sformatf("%s, cycle %0d, offset %0d", name, cycle, offset);
        arm(step, what, cycle, offset, done);
        ended &= done;
        both_resets(name, cycle, adc_sourced(step));
      end
    end
    check(ended, $sformatf("%s: step still running %0d source cycles after it began", name, CYCLE_LIMIT));
    check_spread(name);
  endtask

  // ========================================================================
  // LOOP END
  // Tables, a slot, one sweep and its record against the case record
  task automatic loop_record(input int slot, input string what);
    int entry;
    if (run_set) begin
      write_register(CONTROL, 32'h0);
      run_set = 0;
    end
    wait_status(STOPPED, 1'b1, 3 * SWEEP_CYCLES, $sformatf("%s, stop before the record", what));
    adc.idle_markers_off();
    setup_slot(slot);
    start_run();
    run_set = 1;
    @(posedge adc_clk);
    #1ns;
    adc.cut = 1;
    entry = play_sweep(slot);
    wait_sweep_end(entry);
    wait_records(SWEEP_CYCLES);
    stop_run();
    run_set = 0;
    expect_register(SWEEP_COUNT, 32'h1, 32'hFFFF_FFFF, $sformatf("%s, sweep count", what));
    $display("%s: record of slot %0d checked at core cycle %0d, %0d resets so far", what, slot, core_cycle, resets);
  endtask

  // ========================================================================
  // ROWS

  task automatic row_pointers();
    row = 1;
    start_flow("pointers, first flow");
    step_through(WRITE_POINTER, "write and read pointers");
    check(read_pointer_in_flight > 0, "pointers: no reset met a read pointer in flight");
    $display("pointers: %0d of the resets met a read pointer change not yet seen on the ADC side",
             read_pointer_in_flight);
    loop_record(0, "pointers");
  endtask

  task automatic row_enable();
    row = 2;
    step_through(ENABLE_UP, "capture_enable");
    step_through(ENABLE_ACK_UP, "capture_enable_ack");
    $display("enable: capture_on %0d to %0d core cycles after run in the transfers after the resets",
             enable_cycles_low, enable_cycles_high);
    loop_record(1, "enable");
  endtask

  task automatic row_handshake();
    row = 3;
    for (int kind = 0; kind < 2; kind++) begin
      string name;
      stop_trigger = kind == 0;
      name = stop_trigger ? "stop" : "capture reset request";
      step_through(RESET_UP, {name, ", capture_reset up"});
      step_through(RESET_ACK_UP, {name, ", ack up"});
      step_through(RESET_DOWN, {name, ", capture_reset down"});
      step_through(RESET_ACK_DOWN, {name, ", ack down"});
    end
    $display("handshake: %0d to %0d core cycles from the request to the end in the handshakes after the resets",
             handshake_cycles_low, handshake_cycles_high);
    loop_record(2, "handshake");
  endtask

  task automatic row_overflow();
    row = 4;
    adc.idle_markers(0, 1000000, 2);
    start_overflow("overflow, first fill");
    step_through(OVERFLOW_TOGGLE, "overflow toggle");
    adc.idle_markers_off();
    loop_record(3, "overflow");
  endtask

  // The reply of a read goes out while a write packet comes in. link_clk is clk_core divided by 4, so each
  // of the four core cycles of a link cycle is stepped and no other clock's offset applies.
  task automatic row_link();
    row = 5;
    $display("link: resets in each of the four core cycles of a link cycle; link_clk is clk_core divided by 4, so no other clock's offset is stepped");
    for (int position = 0; position < FRAME_POSITIONS; position++) begin
      for (int cycle = 0; cycle < 4; cycle++) begin
        logic [31:0] words [$];
        real link_edge = -1.0;
        string what;
        what = $sformatf("link, reply byte %0d", position);
        words.push_back(32'h0000_0A5A);
        host.queue_read(CHIP_ID);
        host.queue_write(THRESHOLD, words);
        for (int n = 0; n < 40 && link_edge < 0.0; n++) begin
          @(posedge host_clk);
          #(SETTLE_NS * 1ns);
          if (host_out_valid === 1'b1)
            link_edge = $realtime - SETTLE_NS;
        end
        check(link_edge >= 0.0, $sformatf("%s: no reply on the pins", what));
        for (int n = 0; n < position; n++) begin
          @(posedge host_clk);
          link_edge = $realtime;
        end
        wait_until(link_edge + cycle * period_ns + 1.0);
        check(link_in_valid === 1'b1 && host_out_valid === 1'b1,
              $sformatf("%s, core cycle %0d: no byte in flight both ways (input valid %b, host_out_valid %b)", what,
                        cycle, link_in_valid, host_out_valid));
        link_phases[link_divider]++;
        both_resets(what, cycle, 0);
      end
    end
    foreach (link_phases[i])
      check(link_phases[i] == FRAME_POSITIONS, $sformatf("link: %0d resets with the divider at %0d, expected %0d",
                                                          link_phases[i], i, FRAME_POSITIONS));
    $display("reset points link: %0d resets, divider phases %0d %0d %0d %0d", 4 * FRAME_POSITIONS, link_phases[0],
             link_phases[1], link_phases[2], link_phases[3]);
    loop_record(4, "link");
  endtask

  // ========================================================================
  // MAIN
  // Both resets start high; the chip runs from its start state until both fall together.
  initial begin
    longint started;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("offsets=%d", offsets));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("rows=%b", rows));
    void'($value$plusargs("fail_limit=%d", fail_limit));
    void'($urandom(seed));
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    scan_en = 1'b0;
    #1ns;
    $display("%s: clk_core period %.3f ns, rst_n %.2f ns, jtag_trst_n at least 100 ns, %0d offsets, seed %0d",
             bench_name(), period_ns, reset_length_ns(), offsets, seed);
    wait_cycles(32 + $urandom % 16);
    #(($urandom % 1000) * 0.001ns);
    row = 0;
    both_resets("power-on from the start state", 0, 0);
    void'(points.pop_back());

    started = core_cycle;
    if (rows[0]) row_pointers();
    if (rows[1]) row_enable();
    if (rows[2]) row_handshake();
    if (rows[3]) row_overflow();
    if (rows[4]) row_link();
    $display("%0d resets, both pins together, %0d core cycles", resets, core_cycle - started);
    wait_cycles(100);
    finish_bench();
  end

endmodule
