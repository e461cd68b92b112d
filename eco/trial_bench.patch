Trial chip bench change on the release 2.1 bench: IDCODE 0x2CA1A001, STATUS checks that follow
record_seen, and the record_seen case, which the last_bin run takes. Written by diff -u; make
eco-trial-copy applies it.

--- a/tb/callanish_tb.sv
+++ b/tb/callanish_tb.sv
@@ -35,6 +35,7 @@
   localparam int TABLES_VALID = 3;
   localparam int BIST_ACTIVE = 4;
   localparam int CAPTURE_RESET_BUSY = 5;
+  localparam int RECORD_SEEN = 6;
   localparam int OVERFLOW = 8;
   localparam int SWEEP_DROPPED = 9;
   localparam int WRITE_REFUSED = 10;
@@ -48,7 +49,7 @@
   localparam logic [3:0] IR_TEST_MODE    = 4'b0100;
   localparam logic [3:0] IR_BIST_CONTROL = 4'b0101;
   localparam logic [3:0] IR_BIST_STATUS  = 4'b0110;
-  localparam logic [31:0] IDCODE = 32'h1CA1A001;
+  localparam logic [31:0] IDCODE = 32'h2CA1A001;
   localparam logic [31:0] CHIP_ID_VALUE = 32'h43414C31;
 
   // PINS
@@ -218,6 +219,19 @@
   int       record_latency_max = 0;
   int       records_checked = 0;
 
+  // STATUS.record_seen is unknown after a flag clear that may have met a record's take, which comes
+  // between the end of its sweep and its arrival at the host
+  bit       record_seen = 0;
+  bit       record_seen_known = 1;
+  longint   flag_clear_cycle = -1;
+  localparam int CLEAR_LANDING_CYCLES = 16;
+
+  always @(negedge rst_n) begin
+    record_seen = 0;
+    record_seen_known = 1;
+    flag_clear_cycle = -1;
+  end
+
   typedef struct {
     int         entry;
     int         slot;
@@ -277,10 +291,14 @@
 
     if (expected_records.size() == 0) begin
       check(0, $sformatf("record: unexpected record %032h (sequence %0d)", frame.data, frame.data[15:8]));
+      record_seen_known = 0;
       return;
     end
     expectation = expected_records.pop_front();
     records_checked++;
+    record_seen = 1;
+    record_seen_known = expectation.entry + 1 >= adc.log_cycle.size() ||
+                        flag_clear_cycle + CLEAR_LANDING_CYCLES < adc.log_cycle[expectation.entry + 1];
 
     // A stretch of idle samples between two sweep starts is a sweep with no teeth and no peak
     if (expectation.slot == -2) begin
@@ -355,8 +373,16 @@
     words.push_back(value);
     host.queue_write(address, words);
     host.wait_sent();
+    if (address == CONTROL && value[2])
+      flag_cleared();
   endtask
 
+  function automatic void flag_cleared();
+    record_seen = 0;
+    record_seen_known = 1;
+    flag_clear_cycle = core_cycle;
+  endfunction
+
   // A configuration write that the chip must accept or refuse
   task automatic configure_words(input logic [5:0] address, input logic [31:0] words [$], input bit accepted);
     host.queue_write(address, words);
@@ -383,6 +409,16 @@
     read_register(STATUS, status);
   endtask
 
+  // STATUS under a mask, with record_seen as expected and left out while unknown
+  task automatic expect_status(input logic [31:0] wanted, input logic [31:0] mask, input string what);
+    logic [31:0] seen_mask = mask;
+    if (record_seen_known)
+      wanted[RECORD_SEEN] = record_seen;
+    else
+      seen_mask[RECORD_SEEN] = 1'b0;
+    expect_register(STATUS, wanted, seen_mask, what);
+  endtask
+
   // Poll STATUS until a bit reaches a level
   task automatic wait_status(input int position, input logic level, input int timeout_cycles, input string what);
     logic [31:0] status;
@@ -475,13 +511,17 @@
     run_bit = 0;
     #(length_ns * 1ns);
     rst_n = 1'b1;
+    reset_expected();
+  endtask
+
+  function automatic void reset_expected();
     config_count = 0;
     sweep_count = 0;
     tables_valid = 0;
     loaded_window = -1;
     expected_records.delete();
     host.replies.delete();
-  endtask
+  endfunction
 
   task automatic pulse_trst_n(input real length_ns);
     jtag_trst_n = 1'b0;
@@ -535,6 +575,7 @@
     jtag_trst_n = 1'b1;
     jtag.mark_reset();
     rst_n = 1'b1;
+    reset_expected();
     check_after_reset("power-on");
   endtask
 
@@ -748,7 +789,7 @@
     wait_records(SWEEP_CYCLES);
     expect_register(SWEEP_COUNT, 32'h1, 32'hFFFF_FFFF, "config sweep count");
     stop_run();
-    expect_register(STATUS, 32'h0000_000A, 32'hFFFF_FFFF, "config stopped");
+    expect_status(32'h0000_000A, 32'hFFFF_FFFF, "config stopped");
   endtask
 
   // ========================================================================
@@ -800,7 +841,7 @@
     check(value[15:8] == 8'h08, $sformatf("teeth: 1,025 teeth give flags %02h, expected teeth_clipped alone", value[15:8]));
     clear_flags();
     stop_run();
-    expect_register(STATUS, 32'h0000_000A, 32'hFFFF_FFFF, "teeth stopped and clear");
+    expect_status(32'h0000_000A, 32'hFFFF_FFFF, "teeth stopped and clear");
     expect_register(SWEEP_COUNT, 32'(sweep_count), 32'hFFFF_FFFF, "teeth sweep count");
   endtask
 
@@ -886,7 +927,7 @@
     expect_record(entry, 2, 0);
     wait_sweep_end(entry);
     wait_records(SWEEP_CYCLES);
-    expect_register(STATUS, 32'h0000_000D, 32'hFFFF_FFFF, "trst alone");
+    expect_status(32'h0000_000D, 32'hFFFF_FFFF, "trst alone");
 
     // Capture reset at several points of a sweep, then a sweep started right after the last one (R1)
     expect_record(adc.edges() - 1, -1, 0);
@@ -992,7 +1033,7 @@
     wait_records(SWEEP_CYCLES);
     expect_register(WINDOW_LENGTH, slot_config[2 * 8 + 1], 32'hFFFF_FFFF, "drain WINDOW_LENGTH");
     configure(THRESHOLD, slot_config[2 * 8 + 4]);
-    expect_register(STATUS, 32'h0000_000A, 32'hFFFF_FFFF, "stopped write accepted");
+    expect_status(32'h0000_000A, 32'hFFFF_FFFF, "stopped write accepted");
 
     // During BIST: writes and run refused
     bist_request(1);
@@ -1007,7 +1048,7 @@
     clear_flags();
     wait_status(BIST_ACTIVE, 1'b0, 20000, "BIST end");
     tables_valid = 0;
-    expect_register(STATUS, 32'h0000_0002, status_mask(), "after BIST");
+    expect_status(32'h0000_0002, status_mask(), "after BIST");
 
     // A request level left high after BIST is no request: run is taken and no second BIST starts
     start_run();
@@ -1168,7 +1209,7 @@
 
     // Reloaded tables give the exact record again
     load_tables(0);
-    expect_register(STATUS, 32'h0000_000A, 32'hFFFF_FFFF, "BIST reload");
+    expect_status(32'h0000_000A, 32'hFFFF_FFFF, "BIST reload");
     start_run();
     entry = adc.play(0);
     expect_record(entry, 0, 0);
@@ -1230,7 +1271,7 @@
     stop_run();
     adc.idle_markers_off();
     clear_flags();
-    expect_register(STATUS, 32'h0000_000A, 32'hFFFF_FFFF, "overflow stopped and clear");
+    expect_status(32'h0000_000A, 32'hFFFF_FFFF, "overflow stopped and clear");
     expect_register(SWEEP_COUNT, 32'd4, 32'hFFFF_FFFF, "overflow sweep count");
   endtask
 
@@ -1421,6 +1462,240 @@
   endtask
 
   // ========================================================================
+  // RUN 12: RECORD_SEEN
+  localparam int TEETH_CLIPPED_SAMPLE = 9975;   // a 1,026th marker, so 1,025 teeth
+  localparam int CLEAR_WRITE_CYCLES = 24;       // first byte of a one-word write to the last, at core/4
+  localparam int CLEAR_ATTEMPTS = 10;
+
+  longint  host_edge_cycle = -1;
+  longint  host_in_last_cycle = -1;
+  realtime core_edge_time = 0;
+  realtime adc_edge_time = 0;
+
+  always @(posedge clk_core)
+    core_edge_time = $realtime;
+
+  always @(posedge adc_clk)
+    adc_edge_time = $realtime;
+
+  always @(posedge host_clk) begin
+    host_edge_cycle = core_cycle;
+    if (host_in_valid)
+      host_in_last_cycle = core_cycle;
+  end
+
+  // Reads STATUS until the record of a sweep has come in. record_seen must keep its level until that
+  // sweep's transform can have ended, and must be set once the record is in.
+  task automatic poll_record_seen(input int entry, input int records_wanted, input logic held, input string what);
+    logic [31:0] value;
+    int reads_before = 0;
+    int wrong = 0;
+    longint start = core_cycle;
+
+    while (records_checked < records_wanted && core_cycle - start < 3 * SWEEP_CYCLES) begin
+      read_status(value);
+      if (adc.log_cycle.size() <= entry + 1 || core_cycle < adc.log_cycle[entry + 1] + FFT_CYCLES_EXPECTED) begin
+        reads_before++;
+        if (value[RECORD_SEEN] !== held) begin
+          if (wrong == 0)
+            $display("%s: STATUS %08h before the record of sweep %0d could be taken", what, value, entry);
+          wrong++;
+        end
+      end
+      wait_cycles(100);
+    end
+    check(wrong == 0, $sformatf("%s: record_seen not %b in %0d of %0d reads before the record could be taken", what,
+                                held, wrong, reads_before));
+    check(records_checked >= records_wanted, $sformatf("%s: no record for sweep %0d", what, entry));
+    check(reads_before >= 50, $sformatf("%s: %0d reads before the record", what, reads_before));
+    read_status(value);
+    check(value[RECORD_SEEN] === 1'b1, $sformatf("%s: STATUS %08h after the record of sweep %0d", what, value, entry));
+  endtask
+
+  // Core cycle that the bench logs for a sweep_sync edge at the next rising edge of adc_clk, and the
+  // time of that edge after the rising edge of clk_core before it
+  function automatic longint next_sweep_edge_cycle(output real phase_ns);
+    real cycles;
+    cycles = $floor((adc_edge_time + ADC_PERIOD_NS - core_edge_time) / period_ns);
+    phase_ns = adc_edge_time + ADC_PERIOD_NS - core_edge_time - cycles * period_ns;
+    return core_cycle + longint'($floor((adc_edge_time + ADC_PERIOD_NS + adc.launch_ns - core_edge_time) / period_ns));
+  endfunction
+
+  function automatic real phase_distance(input real first, input real second);
+    real distance = second - first;
+    if (distance > period_ns / 2.0)
+      distance -= period_ns;
+    if (distance < -period_ns / 2.0)
+      distance += period_ns;
+    return distance < 0.0 ? -distance : distance;
+  endfunction
+
+  function automatic int modulo_4(input longint value);
+    return int'(((value % 4) + 4) % 4);
+  endfunction
+
+  // A sweep of 1,025 teeth that runs on with no edge at its end, so that the next start ends it
+  function automatic int play_clipped();
+    int entry;
+    entry = adc.play_marked(0, TEETH_CLIPPED_SAMPLE);
+    expect_record(entry, 0, 0);
+    expected_records[expected_records.size() - 1].flags_set = 4'b0100;
+    return entry;
+  endfunction
+
+  // FLAG CLEAR IN THE CYCLE OF A TAKE
+  // The take of a sweep with 1,025 teeth also sets teeth_clipped, and flag_clear clears both, so the
+  // two bits must read alike after every clear. Each attempt ends a sweep on a chosen core cycle and
+  // places the last byte of the clear at an offset from that end, halving the span between offsets
+  // that left teeth_clipped set and offsets that cleared it. Two neighbouring offsets close the search,
+  // and the lower one puts the clear in the cycle of the take. Every sweep ends at one phase of adc_clk
+  // against clk_core, because the capture FIFO's crossing time, and so the take's cycle, follows it.
+  task automatic clear_meets_take();
+    logic [31:0] value;
+    logic [31:0] words [$];
+    longint set_offset;
+    longint clear_offset;
+    bit      set_tested = 0;
+    bit      clear_tested = 0;
+    longint  target;
+    longint  predicted;
+    real     phase;
+    real     first_phase;
+    bit      placed;
+    longint  sweep_end;
+    longint  offset;
+    int      entry;
+    int      next;
+    int      attempts = 0;
+    int      wanted;
+
+    // The clear is surely before the take 128 cycles ahead of the record's last byte, and surely after
+    // it 32 cycles ahead, since the record's 16 bytes take 64 cycles on the link
+    set_offset = record_latency_max - 128;
+    clear_offset = record_latency_max - 32;
+
+    start_run();
+    adc.hold_edge = 1;
+    entry = play_clipped();
+    while (attempts < CLEAR_ATTEMPTS && !(set_tested && clear_tested && clear_offset - set_offset == 1)) begin
+      attempts++;
+      if (clear_offset - set_offset > 1)
+        target = (set_offset + clear_offset) / 2;
+      else if (!set_tested)
+        target = set_offset;
+      else
+        target = clear_offset;
+
+      // The next sweep starts on the edge that puts the clear's first byte on a host_clk edge
+      wait_sweep_start(entry);
+      while (adc.slot >= 0)
+        @(posedge clk_core);
+      placed = 0;
+      for (int tries = 0; tries < 200 && !placed; tries++) begin
+        @(posedge adc_clk);
+        #1ns;
+        predicted = next_sweep_edge_cycle(phase);
+        placed = modulo_4(predicted + target - CLEAR_WRITE_CYCLES - host_edge_cycle) == 0 &&
+                 (attempts == 1 || phase_distance(first_phase, phase) < 0.5);
+      end
+      check(placed, $sformatf("record_seen: no sweep end found for offset %0d", target));
+      if (attempts == 1)
+        first_phase = phase;
+      next = play_clipped();
+      wanted = records_checked + 1;
+      wait_sweep_start(next);
+      sweep_end = adc.log_cycle[entry + 1];
+      check(sweep_end == predicted, $sformatf("record_seen: sweep %0d ended on cycle %0d, predicted %0d", entry, sweep_end, predicted));
+
+      while (core_cycle < sweep_end + target - CLEAR_WRITE_CYCLES - 2)
+        @(posedge clk_core);
+      @(posedge host_clk);
+      words.delete();
+      words.push_back(32'h5);
+      host.queue_write(CONTROL, words);
+      host.wait_sent();
+      flag_cleared();
+      offset = host_in_last_cycle - sweep_end;
+
+      while (records_checked < wanted && core_cycle - sweep_end < SWEEP_CYCLES)
+        @(posedge clk_core);
+      read_status(value);
+      $display("record_seen: attempt %0d, clear %0d cycles after the end of sweep %0d (aimed at %0d), STATUS %08h",
+               attempts, offset, entry, target, value);
+      check(records_checked >= wanted, $sformatf("record_seen: no record for sweep %0d", entry));
+      check(value[RECORD_SEEN] === value[TEETH_CLIPPED],
+            $sformatf("record_seen: clear %0d cycles after the sweep's end, STATUS %08h with record_seen and teeth_clipped apart",
+                      offset, value));
+      check(offset > set_offset && offset < clear_offset,
+            $sformatf("record_seen: clear at offset %0d outside the span %0d to %0d still open", offset, set_offset, clear_offset));
+      if (value[TEETH_CLIPPED]) begin
+        set_offset = offset;
+        set_tested = 1;
+      end else begin
+        clear_offset = offset;
+        clear_tested = 1;
+      end
+      clear_flags();
+      entry = next;
+    end
+    check(set_tested && clear_tested && clear_offset - set_offset == 1,
+          $sformatf("record_seen: after %0d attempts the clear was left at offsets %0d to %0d of the take", attempts,
+                    set_offset, clear_offset));
+    $display("record_seen: a clear %0d cycles after the sweep's end meets the take, found in %0d attempts", set_offset,
+             attempts);
+
+    // The last sweep ends on its own edge
+    adc.hold_edge = 0;
+    wait_sweep_end(entry);
+    wait_records(SWEEP_CYCLES);
+    stop_run();
+  endtask
+
+  task automatic test_record_seen();
+    logic [31:0] value;
+    int entry [$];
+    int slots [$] = '{0, 1, 2};
+    int records_before;
+
+    // Clear after reset and configuration
+    power_on();
+    setup_slot(0);
+    expect_register(STATUS, 32'h0000_000A, 32'hFFFF_FFFF, "record_seen after configuration");
+
+    // Set by the first record and held while records go on
+    start_run();
+    records_before = records_checked;
+    foreach (slots[i]) begin
+      entry.push_back(adc.play(slots[i]));
+      expect_record(entry[i], slots[i], 0);
+    end
+    poll_record_seen(entry[0], records_before + 1, 1'b0, "first record");
+    poll_record_seen(entry[1], records_before + 2, 1'b1, "second record");
+
+    // Kept by a CONTROL write without flag_clear, cleared with it, and set again by the next record
+    write_register(CONTROL, 32'h1);
+    expect_register(STATUS, 32'h0000_004D, 32'hFFFF_FFFF, "record_seen after run written again");
+    clear_flags();
+    expect_register(STATUS, 32'h0000_000D, 32'hFFFF_FFFF, "record_seen cleared while running");
+    poll_record_seen(entry[2], records_before + 3, 1'b0, "record after the clear");
+    wait_sweep_end(entry[2]);
+    wait_records(SWEEP_CYCLES);
+
+    // Kept over a stop and cleared while stopped
+    stop_run();
+    expect_register(STATUS, 32'h0000_004A, 32'hFFFF_FFFF, "record_seen after the stop");
+    clear_flags();
+    expect_register(STATUS, 32'h0000_000A, 32'hFFFF_FFFF, "record_seen cleared while stopped");
+
+    clear_meets_take();
+
+    // Set by the last sweep and cleared by rst_n
+    expect_register(STATUS, 32'h0000_084A, 32'hFFFF_FFFF, "record_seen before rst_n");
+    pulse_rst_n(reset_ns);
+    check_after_reset("record_seen after rst_n");
+  endtask
+
+  // ========================================================================
   // MAIN
   int watchdog_cycles = 1500000;
 
@@ -1455,8 +1730,13 @@
       "bist":       test_bist();
       "restart":    test_restart();
       "link_start": test_link_start();
-      "last_bin":   test_last_bin();
+      // The bench has twelve runs at most, so this run takes record_seen too
+      "last_bin": begin
+        test_last_bin();
+        test_record_seen();
+      end
       "bist_again": test_bist_again();
+      "record_seen": test_record_seen();
       default:      check(0, $sformatf("unknown test %s", test));
     endcase
     wait_cycles(100);
