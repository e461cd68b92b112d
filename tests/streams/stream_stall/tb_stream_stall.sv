// Marker and target streams of the chip through long pulses and sweeps and a paused ADC clock, seen in the records.
`timescale 1ns/1ps

module tb_stream_stall;

`include "chip_harness.svh"

  localparam logic [31:0] MARKER_THRESHOLD = 32'd1500;
  localparam int NORMAL_SLOTS = 4;                  // slots 0 to 3: 1,024 teeth, Hann over 2,048 points
  localparam int SWEEP_SAMPLES = 10000;
  localparam longint RECORD_LIMIT_CYCLES = 23500;   // sweep_sync edge that ends a sweep to its last record byte
  localparam int INDEX_LIMIT = 65535;               // last sample index of a sweep
  localparam int FLAG_SHIFT = 3;                    // largest distance of the sweep-start word from the edge

  // MARKER PATTERNS
  localparam int SHORT_PULSE = 3;
  localparam int SHORT_SPACING = 23;
  localparam int SPARSE_SPACING = 100;
  localparam int FIRST_PULSE = 40;
  localparam int LAST_PULSE_GAP = 100;              // no pulse starts in the last samples of a sweep
  localparam int LONG_PULSE_START = 3000;
  localparam int LONG_PULSE_CLEARANCE = 20;         // samples free of short pulses on each side of the long one
  localparam int LONGEST_EVENT_RUN = 255;

  // PAUSED ADC CLOCK
  localparam int PAUSE_AFTER = 5000;                // the pulse paused in is the first full one from this sample
  localparam int FULL_PULSE = 3;                    // samples above THRESHOLD in a full pulse of the case sweeps
  localparam int CAPTURE_LAG = 4;                   // samples launched after the last word the core can read
  localparam real RESTART_LEAD_NS = 5.0;            // adc_clk restarted half a period ahead of its next edge

  // RECORD FLAGS
  localparam int RECORD_OVERFLOW = 17;
  localparam int RECORD_NO_PEAK = 19;

  // STATUS FLAGS
  localparam int STATUS_OVERFLOW = 8;
  localparam logic [31:0] OTHER_FLAGS = 32'h0000_FE00;
  localparam logic [31:0] STATUS_CLEAR_STOPPED = 32'h0000_000A;

  // EXPECTED RECORDS
  typedef enum int {
    EXACT,       // a case record, whole
    NO_TEETH,    // an idle sweep: teeth 0, no_peak, every result field zero
    MARKED       // a sweep of the bench's own pulses: its teeth, unless words were dropped
  } record_kind_t;

  typedef struct {
    record_kind_t kind;
    string        name;
    int           entry;            // ADC source log entry of the edge that starts the sweep
    int           slot;
    int           teeth;
    logic [7:0]   sequence_number;
    logic [7:0]   config_low;
  } sweep_expectation_t;

  sweep_expectation_t pending [$];
  logic [127:0]       stall_records [NORMAL_SLOTS];
  int                 next_slot = 0;
  string              case_name;
  int                 case_passed;
  int                 case_failed;
  bit                 case_overflow;

  initial
    $readmemh("tests/cases/stream_stall/records.hex", stall_records);

  // ========================================================================
  // SWEEPS
  function automatic sweep_expectation_t expectation_of(input record_kind_t kind, input string name, input int slot,
                                                        input int teeth);
    sweep_expectation_t expectation;
    sweep_count++;
    expectation.kind = kind;
    expectation.name = name;
    expectation.slot = slot;
    expectation.teeth = teeth;
    expectation.sequence_number = 8'(sweep_count);
    expectation.config_low = 8'(config_count);
    return expectation;
  endfunction

  // A case sweep of the next normal slot; returns its log entry
  function automatic int play_normal(input string name);
    sweep_expectation_t expectation;
    expectation = expectation_of(EXACT, name, next_slot, 1024);
    expectation.entry = adc.play(next_slot);
    next_slot = (next_slot + 1) % NORMAL_SLOTS;
    pending.push_back(expectation);
    return expectation.entry;
  endfunction

  task automatic wait_edges(input int count);
    while (adc.edges() < count)
      @(posedge clk_core);
  endtask

  // The edge that ends the normal sweep at entry starts an idle stretch. It is held for the given number
  // of samples, and the next sweep's edge ends it. Marker runs set beforehand are played into it.
  task automatic play_idle_sweep(input int normal_entry, input int samples, input record_kind_t kind, input int teeth,
                                 input string name);
    sweep_expectation_t expectation;
    expectation = expectation_of(kind, name, -1, teeth);
    expectation.entry = normal_entry + 1;
    pending.push_back(expectation);
    wait_edges(expectation.entry + 1);
    check(adc.log_slot[expectation.entry] == -1, $sformatf("%s: sweep %0d of the ADC source is not idle", name,
                                                            expectation.entry));
    while (adc.index < samples)
      @(negedge adc_clk);
  endtask

  // Pulses of SHORT_PULSE samples at 4,000 counts every spacing samples, starting from first and before last;
  // returns how many
  function automatic int short_pulses(input int first, input int last, input int spacing);
    if (last <= first)
      return 0;
    for (int offset = 0; offset < SHORT_PULSE; offset++)
      adc.idle_markers(first + offset, last - first, spacing);
    return (last - first + spacing - 1) / spacing;
  endfunction

  // Pulses that start from first and before last, whose runs end clear of the last sample index wherever
  // the chip flags the sweep-start word
  function automatic int pulses_before_limit(input int first, input int last, input int spacing);
    int count;
    count = 0;
    for (int start = first; start < last; start += spacing)
      if (start + SHORT_PULSE - 1 + FLAG_SHIFT < INDEX_LIMIT)
        count++;
      else
        check(start - FLAG_SHIFT > INDEX_LIMIT, $sformatf("%s: pulse at sample %0d may or may not reach index %0d",
                                                          case_name, start, INDEX_LIMIT));
    return count;
  endfunction

  // ========================================================================
  // RECORDS
  function automatic void compare_stall_record(input frame_t frame, input sweep_expectation_t expectation,
                                               input longint end_cycle);
    logic [127:0] wanted;
    logic         overflow;
    int           teeth;

    overflow = frame.data[RECORD_OVERFLOW];
    teeth = int'(frame.data[47:32]);
    $display("%s: record of %s, sequence %02h, flags %02h, %0d teeth, %0d cycles after its sweep", bench_name(),
             expectation.name, frame.data[15:8], frame.data[23:16], teeth, frame.last_cycle - end_cycle);
    check(frame.last_cycle - end_cycle <= RECORD_LIMIT_CYCLES,
          $sformatf("record: %s ends %0d cycles after its sweep, limit %0d", expectation.name,
                    frame.last_cycle - end_cycle, RECORD_LIMIT_CYCLES));
    if (overflow)
      case_overflow = 1;

    case (expectation.kind)
      EXACT: begin
        wanted = stall_records[expectation.slot];
        wanted[15:8] = expectation.sequence_number;
        wanted[31:24] = expectation.config_low;
        check(frame.data === wanted, $sformatf("record: %s (slot %0d) gives %032h, expected %032h",
                                               expectation.name, expectation.slot, frame.data, wanted));
      end
      NO_TEETH: begin
        check(frame.data[31:0] === {expectation.config_low, 4'b0000, 1'b1, 1'b0, overflow, 1'b0,
                                    expectation.sequence_number, 8'hA5},
              $sformatf("record: %s starts %08h, expected sequence %02h, flags 08 or 0a, count %02h",
                        expectation.name, frame.data[31:0], expectation.sequence_number, expectation.config_low));
        check(frame.data[127:32] === '0, $sformatf("record: %s gives teeth %0d and results %024h, expected all zero",
                                                   expectation.name, teeth, frame.data[127:48]));
      end
      MARKED: begin
        check(frame.data[31:0] === {expectation.config_low, 4'b0000, frame.data[RECORD_NO_PEAK], 1'b0, overflow,
                                    1'b0, expectation.sequence_number, 8'hA5},
              $sformatf("record: %s starts %08h, expected sequence %02h, no flag but overflow or no_peak, count %02h",
                        expectation.name, frame.data[31:0], expectation.sequence_number, expectation.config_low));
        if (overflow)
          check(teeth >= 1 && teeth <= expectation.teeth + 1,
                $sformatf("record: %s with overflow gives %0d teeth, expected 1 to %0d", expectation.name, teeth,
                          expectation.teeth + 1));
        else
          check(teeth == expectation.teeth, $sformatf("record: %s without overflow gives %0d teeth, expected %0d",
                                                      expectation.name, teeth, expectation.teeth));
        check(frame.data[55:48] <= 8'd22, $sformatf("record: %s gives exponent %0d", expectation.name,
                                                    frame.data[55:48]));
      end
    endcase
  endfunction

  // Every record of the case in order, each within its limit from the end of its sweep
  task automatic check_case_records();
    frame_t frame;
    longint end_cycle;
    bit     later;

    while (pending.size() > 0) begin
      wait_edges(pending[0].entry + 2);
      end_cycle = adc.log_cycle[pending[0].entry + 1];
      while (host.records.size() == 0 && core_cycle <= end_cycle + RECORD_LIMIT_CYCLES)
        @(posedge clk_core);
      if (host.records.size() == 0) begin
        check(0, $sformatf("record: none for %s within %0d cycles of its end at core cycle %0d", pending[0].name,
                           RECORD_LIMIT_CYCLES, end_cycle));
        void'(pending.pop_front());
        continue;
      end

      // A record whose sequence belongs to a later sweep shows the sweeps before it as missing
      frame = host.records.pop_front();
      later = 0;
      foreach (pending[i])
        if (i > 0 && pending[i].sequence_number == frame.data[15:8])
          later = 1;
      while (later && pending[0].sequence_number != frame.data[15:8]) begin
        check(0, $sformatf("record: none for %s, the next record has sequence %02h", pending[0].name,
                           frame.data[15:8]));
        void'(pending.pop_front());
      end
      compare_stall_record(frame, pending[0], adc.log_cycle[pending[0].entry + 1]);
      void'(pending.pop_front());
    end
  endtask

  // ========================================================================
  // CASE FRAME
  // Each case starts stopped and clear, and its sequence numbers follow SWEEP_COUNT as read.
  task automatic begin_case(input string name);
    logic [31:0] value;
    case_name = name;
    case_passed = checks_passed;
    case_failed = checks_failed;
    case_overflow = 0;
    $display("%s: %s begins at core cycle %0d", bench_name(), name, core_cycle);
    write_register(CONTROL, 32'h4);
    expect_register(STATUS, STATUS_CLEAR_STOPPED, 32'hFFFF_FFFF, $sformatf("%s, before the start", name));
    read_register(SWEEP_COUNT, value);
    sweep_count = int'(value & 32'h0000_FFFF);
    start_run();
  endtask

  // Records checked, then STATUS still running with the overflow flag as the records show, then a stop
  task automatic end_case();
    logic [31:0] value;

    check_case_records();
    read_status(value);
    $display("%s: %s, STATUS %08h before the stop", bench_name(), case_name, value);
    check(value[RUNNING] === 1'b1, $sformatf("%s: STATUS %08h not running before the stop", case_name, value));
    check(value[STATUS_OVERFLOW] === case_overflow,
          $sformatf("%s: STATUS overflow %b, while the case's records show overflow %b", case_name,
                    value[STATUS_OVERFLOW], case_overflow));
    check((value & OTHER_FLAGS) === 32'h0, $sformatf("%s: STATUS %08h shows a flag other than overflow", case_name,
                                                      value));
    expect_register(SWEEP_COUNT, 32'(sweep_count), 32'h0000_FFFF, $sformatf("%s, records produced", case_name));
    stop_run();
    expect_register(STATUS, 32'h2, 32'h7, $sformatf("%s, after the stop", case_name));
    check(host.records.size() == 0, $sformatf("%s: %0d records that no sweep asked for", case_name,
                                              host.records.size()));
    host.records.delete();
    adc.idle_markers_off();
    $display("%s: case %s: %0d passed, %0d failed", bench_name(), case_name, checks_passed - case_passed,
             checks_failed - case_failed);
  endtask

  // ========================================================================
  // CASES
  // 3-sample pulses every 23 samples and one long pulse in the second sweep, three normal sweeps after it
  task automatic long_pulse(input int length, input string name);
    int entry;
    int events;

    begin_case(name);
    entry = play_normal("first sweep");
    wait_edges(entry + 1);
    events = short_pulses(FIRST_PULSE, LONG_PULSE_START - LONG_PULSE_CLEARANCE, SHORT_SPACING);
    events += short_pulses(LONG_PULSE_START + length + LONG_PULSE_CLEARANCE, SWEEP_SAMPLES - LAST_PULSE_GAP,
                           SHORT_SPACING);
    adc.idle_markers(LONG_PULSE_START, length, 1);
    if (length <= LONGEST_EVENT_RUN)
      events++;
    play_idle_sweep(entry, SWEEP_SAMPLES, MARKED, events - 1, $sformatf("sweep with the %0d-sample pulse", length));
    void'(play_normal("first sweep after it"));
    adc.idle_markers_off();
    void'(play_normal("second sweep after it"));
    void'(play_normal("third sweep after it"));
    end_case();
  endtask

  // A sweep of idle samples with sweep_sync low, then a normal sweep
  task automatic long_sweep(input int samples, input string name);
    int entry;

    begin_case(name);
    entry = play_normal("first sweep");
    play_idle_sweep(entry, samples, NO_TEETH, 0, $sformatf("idle sweep of %0d samples", samples));
    void'(play_normal("sweep after it"));
    end_case();
  endtask

  // 3-sample pulses every 100 samples through a sweep that passes the last index before its 1,025th marker
  task automatic long_marked_sweep(input int samples, input string name);
    int entry;
    int events;

    begin_case(name);
    entry = play_normal("first sweep");
    wait_edges(entry + 1);
    void'(short_pulses(FIRST_PULSE, samples - LAST_PULSE_GAP, SPARSE_SPACING));
    events = pulses_before_limit(FIRST_PULSE, samples - LAST_PULSE_GAP, SPARSE_SPACING);
    check(events <= 1024, $sformatf("%s: %0d markers before the last index", name, events));
    play_idle_sweep(entry, samples, MARKED, events - 1, $sformatf("marked sweep of %0d samples", samples));
    void'(play_normal("sweep after it"));
    adc.idle_markers_off();
    end_case();
  endtask

  function automatic bit marker_above(input int slot, input int sample);
    return $signed(adc.samples[slot * SWEEP_SAMPLES + sample][27:14]) > $signed(MARKER_THRESHOLD[13:0]);
  endfunction

  // First sample of the first pulse of exactly FULL_PULSE samples that starts at or after first; -1 if none
  function automatic int full_pulse_start(input int slot, input int first);
    int run;
    run = 0;
    for (int sample = first; sample < SWEEP_SAMPLES; sample++) begin
      if (marker_above(slot, sample)) begin
        run++;
      end else begin
        if (run == FULL_PULSE)
          return sample - run;
        run = 0;
      end
    end
    return -1;
  endfunction

  // adc_clk is stopped high just after the rising edge that launches the given sample of the sweep at entry.
  // The ADC source runs on that clock, so it holds its sample and data, and it resumes on the clock's own
  // time grid with the next sample.
  task automatic pause_adc_clock(input int entry, input int sample, input real pause_ns);
    longint  edges_before;
    int      index_before;
    realtime stopped_at;

    while (adc.edges() < entry + 1 || adc.index < sample)
      @(negedge adc_clk);
    stop_adc_clock(1'b1);
    stopped_at = $realtime;
    #1ns;
    check(adc.edges() == entry + 1 && adc.index == sample + 1,
          $sformatf("%s: adc_clk stopped at sample %0d of sweep %0d, wanted %0d of sweep %0d", case_name,
                    adc.index - 1, adc.edges() - 1, sample, entry));
    edges_before = adc_edges;
    index_before = adc.index;

    #(pause_ns * 1ns - RESTART_LEAD_NS * 1ns - 1ns);
    check(adc_edges == edges_before && adc.index == index_before && adc_clk === 1'b1,
          $sformatf("%s: adc_clk ran during the pause", case_name));
    start_adc_clock();
    @(adc_clk);
    $display("%s: adc_clk stopped after sample %0d for %.1f ns", bench_name(), sample, $realtime - stopped_at);
  endtask

  // A case sweep with adc_clk paused once, inside a pulse or between pulses, and a case sweep after it. The
  // capture path keeps its last CAPTURE_LAG samples while adc_clk is stopped, so the stop is placed that far
  // after the last sample that the chip is to read before the pause. Inside a pulse that sample is the
  // pulse's middle one, so the chip holds an open run through the pause.
  task automatic paused_sweep(input real pause_ns, input bit in_pulse, input string name);
    int slot;
    int entry;
    int first;
    int last_read;

    begin_case(name);
    slot = next_slot;
    entry = play_normal("sweep with the pause");
    void'(play_normal("sweep after it"));

    first = full_pulse_start(slot, PAUSE_AFTER);
    check(first >= PAUSE_AFTER, $sformatf("%s: no pulse of %0d samples in slot %0d", name, FULL_PULSE, slot));
    last_read = in_pulse ? first + 1 : first + FULL_PULSE + 2;
    if (!in_pulse)
      for (int sample = first + FULL_PULSE; sample <= last_read + CAPTURE_LAG; sample++)
        check(!marker_above(slot, sample), $sformatf("%s: sample %0d is in a pulse", name, sample));

    pause_adc_clock(entry, last_read + CAPTURE_LAG, pause_ns);
    end_case();
  endtask

  // ========================================================================
  // MAIN
  // jtag_trst_n is held low with TCK stopped, as the board holds it while the TAP is not in use.
  initial begin
    rst_n = 1'b1;
    scan_en = 1'b0;
    #1ns;
    jtag_trst_n = 1'b0;
    jtag.running = 0;
    $display("%s: clk_core period %.3f ns, rst_n %.2f ns", bench_name(), period_ns, reset_length_ns());
    wait_cycles(32);
    pulse_rst_n(reset_length_ns());
    status_after_reset("start");

    // Standard set-up: Hann over 2,048 points, twiddles, the fitted INTERP_GAIN and the case threshold
    for (int slot = 1; slot < NORMAL_SLOTS; slot++)
      check(slot_config[slot * 8 + 1] === slot_config[1] && slot_config[slot * 8 + 2] === slot_config[2]
            && slot_config[slot * 8 + 3] === slot_config[3] && slot_config[slot * 8 + 5] === slot_config[5],
            $sformatf("cases: slot %0d is set up unlike slot 0", slot));
    check(stall_records[0][7:0] === 8'hA5 && stall_records[NORMAL_SLOTS - 1][7:0] === 8'hA5,
          "cases: no record in tests/cases/stream_stall/records.hex");
    load_tables(slot_window(0));
    configure(THRESHOLD, MARKER_THRESHOLD);
    configure(WINDOW_LENGTH, slot_config[1]);
    configure(INTERP_GAIN, slot_config[2]);
    configure(START_TOOTH, slot_config[3]);
    expect_register(CONFIG_COUNT, 32'(config_count), 32'hFFFF_FFFF, "set-up");
    expect_register(THRESHOLD, MARKER_THRESHOLD, 32'h0000_3FFF, "set-up");

    long_pulse(255, "pulse of 255 samples");
    long_pulse(400, "pulse of 400 samples");
    long_pulse(240, "pulse of 240 samples");
    long_sweep(70000, "idle sweep of 70,000 samples");
    long_sweep(65600, "idle sweep of 65,600 samples");
    long_marked_sweep(66000, "marked sweep of 66,000 samples");
    paused_sweep(2000.0, 1, "adc_clk paused 2 us in a pulse");
    paused_sweep(500.0, 1, "adc_clk paused 0.5 us in a pulse");
    paused_sweep(2000.0, 0, "adc_clk paused 2 us between pulses");

    wait_cycles(100);
    finish_bench();
  end

endmodule
