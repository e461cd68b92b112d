// Unit testbench for host_link with a host model on the divided link clock.
module tb_host_link;

  localparam int CORE_PERIOD = 8510;
  localparam int RECORDS = 16;
  localparam int FIRST_GROUP = 8;

  // CLOCKS AND RESETS
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [1:0] divider;
  logic       link_clk;
  logic       link_strobe;
  logic [1:0] link_sync;
  logic       link_rst_n;
  logic       host_clk;

  always #(CORE_PERIOD / 2) clk = ~clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider <= 2'd0;
    end else begin
      divider <= divider + 2'd1;
    end
  end

  assign link_clk    = divider[1];
  assign link_strobe = divider == 2'd1;

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_sync <= 2'd0;
    end else begin
      link_sync <= {link_sync[0], 1'b1};
    end
  end

  assign link_rst_n = link_sync[1];
  assign host_clk   = link_clk & link_rst_n & rst_n;

  // DEVICE
  logic [7:0]  host_in_data = 8'd0;
  logic        host_in_valid = 1'b0;
  logic [7:0]  host_out_data;
  logic        host_out_valid;
  logic        run;
  logic        capture_reset_request;
  logic        stopped;
  logic [13:0] threshold;
  logic [11:0] window_length;
  logic [31:0] interp_gain;
  logic [19:0] start_tooth;
  logic        capture_on = 1'b0;
  logic        capture_reset_busy = 1'b0;
  logic        capture_idle = 1'b1;
  logic        marker_idle = 1'b1;
  logic        resampler_idle = 1'b1;
  logic        fft_idle = 1'b1;
  logic        estimator_idle = 1'b1;
  logic        bist_request = 1'b0;
  logic        bist_active = 1'b0;
  logic        bist_done = 1'b0;
  logic        overflow_event = 1'b0;
  logic        capture_dropped_event = 1'b0;
  logic        fft_dropped_event = 1'b0;
  logic [13:0] fft_cycles = 14'd11374;
  logic [3:0]  turnaround_cycles = 4'd9;
  logic        table_write;
  logic        table_select;
  logic [8:0]  table_address;
  logic [31:0] table_data;
  logic        record_valid = 1'b0;
  logic        record_ready;
  logic [10:0] record_teeth = 11'd0;
  logic [4:0]  record_exponent = 5'd0;
  logic [20:0] record_position = 21'd0;
  logic [15:0] record_phase = 16'd0;
  logic [31:0] record_range = 32'd0;
  logic [3:0]  record_flags = 4'd0;
  logic        idle;

  host_link dut (.*, .scan_en (1'b0));

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // LINK EDGE COUNT AND OUTPUT COLLECTOR
  int      link_edges = 0;
  byte     out_bytes[$];
  int      out_edges[$];

  always @(posedge link_clk) link_edges++;

  // Outputs are sampled mid-cycle, where the pins have settled.
  always @(negedge link_clk) begin
    if (host_out_valid) begin
      out_bytes.push_back(host_out_data);
      out_edges.push_back(link_edges);
    end
  end

  // TABLE WRITE MONITOR
  logic [41:0] table_writes[$];
  logic        table_write_last = 1'b0;

  always @(posedge clk) begin
    if (table_write) begin
      table_writes.push_back({table_select, table_address, table_data});
      check(!table_write_last, "table_write lasts one core cycle");
    end
    table_write_last <= table_write;
  end

  // HOST MODEL
  int      last_take_edge;                 // link edge at which the chip takes the last byte sent
  realtime last_take_time;

  task automatic send_byte(input logic [7:0] value);
    @(posedge host_clk);
    #5000;
    host_in_data  = value;
    host_in_valid = 1'b1;
    last_take_edge = link_edges + 1;
    last_take_time = $realtime - 5000 + 4 * CORE_PERIOD;
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) begin
      @(posedge host_clk);
      #5000;
      host_in_valid = 1'b0;
      host_in_data  = 8'hXX;
    end
  endtask

  task automatic send_write(input logic [5:0] address, input logic [31:0] words[$], input int spacing);
    send_byte({2'b01, address});
    gap(spacing);
    send_byte(8'(words.size() - 1));
    foreach (words[i]) begin
      for (int b = 0; b < 4; b++) begin
        gap(spacing);
        send_byte(words[i][8 * b +: 8]);
      end
    end
    gap(3);
  endtask

  task automatic write_one(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] words[$];
    words.push_back(value);
    send_write(address, words, 0);
  endtask

  task automatic send_read(input logic [5:0] address);
    send_byte({2'b10, address});
    gap(1);
  endtask

  // Wait for the next whole frame, checking that its bytes come on consecutive link cycles.
  task automatic get_frame(output byte frame[$], output int first_edge);
    int length;
    int waited = 0;
    frame = {};
    while (out_bytes.size() == 0 && waited < 200) begin
      @(negedge link_clk);
      waited++;
    end
    if (out_bytes.size() == 0) begin
      first_edge = -1;
      return;
    end
    length = (out_bytes[0] == 8'hA5) ? 16 : 5;
    while (out_bytes.size() < length && waited < 200) begin
      @(negedge link_clk);
      waited++;
    end
    first_edge = out_edges[0];
    for (int i = 0; i < length && out_bytes.size() > 0; i++) begin
      if (i > 0) begin
        check(out_edges[0] == first_edge + i, "frame bytes on consecutive link cycles");
      end
      frame.push_back(out_bytes.pop_front());
      void'(out_edges.pop_front());
    end
  endtask

  task automatic expect_reply(input logic [5:0] address, input logic [31:0] value, input string what);
    byte frame[$];
    int  edge_number;
    get_frame(frame, edge_number);
    if (frame.size() != 5) begin
      check(1'b0, $sformatf("%s: no reply", what));
      return;
    end
    check(frame[0] == {2'b01, address}, $sformatf("%s: reply header %02x", what, frame[0]));
    check({frame[4], frame[3], frame[2], frame[1]} == value,
          $sformatf("%s: value %02x%02x%02x%02x, expected %08x", what, frame[4], frame[3], frame[2], frame[1], value));
  endtask

  task automatic read_register(input logic [5:0] address, output logic [31:0] value);
    byte frame[$];
    int  edge_number;
    send_read(address);
    get_frame(frame, edge_number);
    if (frame.size() == 5 && frame[0] == {2'b01, address}) begin
      value = {frame[4], frame[3], frame[2], frame[1]};
    end else begin
      value = 32'hDEAD_DEAD;
      check(1'b0, $sformatf("reply to a read of %02x", address));
    end
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] value, input string what);
    send_read(address);
    expect_reply(address, value, what);
  endtask

  task automatic expect_quiet(input int cycles, input string what);
    repeat (cycles) @(negedge link_clk);
    check(out_bytes.size() == 0, what);
    out_bytes = {};
    out_edges = {};
  endtask

  task automatic send_record(input logic [239:0] vector);
    @(posedge clk);
    #1000;
    record_teeth    = vector[138:128];
    record_exponent = vector[148:144];
    record_position = vector[172:152];
    record_phase    = vector[191:176];
    record_range    = vector[223:192];
    record_flags    = vector[227:224];
    record_valid    = 1'b1;
    check(record_ready == 1'b1, "record_ready high out of reset");
    @(posedge clk);
    #1000;
    record_valid = 1'b0;
  endtask

  task automatic do_reset(input int core_cycles);
    #1000;
    rst_n = 1'b0;
    host_in_valid = 1'b0;
    repeat (core_cycles) @(posedge clk);
    #1000;
    rst_n = 1'b1;
    out_bytes = {};
    out_edges = {};
    table_writes = {};
  endtask

  localparam logic [5:0] CHIP_ID       = 6'h00;
  localparam logic [5:0] CONTROL       = 6'h01;
  localparam logic [5:0] STATUS        = 6'h02;
  localparam logic [5:0] THRESHOLD     = 6'h03;
  localparam logic [5:0] WINDOW_LENGTH = 6'h04;
  localparam logic [5:0] INTERP_GAIN   = 6'h05;
  localparam logic [5:0] START_TOOTH   = 6'h06;
  localparam logic [5:0] TABLE_ADDRESS = 6'h07;
  localparam logic [5:0] TABLE_DATA    = 6'h08;
  localparam logic [5:0] CONFIG_COUNT  = 6'h09;
  localparam logic [5:0] SWEEP_COUNT   = 6'h0A;
  localparam logic [5:0] FFT_STATS     = 6'h0B;

  localparam logic [31:0] STOPPED_IDLE = 32'h0000_0002;

  logic [239:0] record_vectors[RECORDS];
  logic [8:0]   session_in[111];
  logic [7:0]   session_out[40];

  // WATCHDOG
  initial begin
    #5ms;
    failed++;
    $display("FAIL at %0t ps: watchdog, the test did not finish", $time);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // TESTS
  initial begin
    logic [31:0] value;
    logic [31:0] words[$];
    byte         frame[$];
    int          edge_number;
    int          start_edge;
    int          config_expected;

    $readmemh("tests/cases/host_link/records.mem", record_vectors);
    $readmemh("tests/cases/host_link/session_in.mem", session_in);
    $readmemh("tests/cases/host_link/session_out.mem", session_out);

    repeat (16) @(posedge clk);
    #1000;
    rst_n = 1'b1;

    // Reset state
    @(posedge host_clk);
    expect_register(CHIP_ID, 32'h4341_4C31, "CHIP_ID in the first link cycle after reset");
    expect_register(STATUS, STOPPED_IDLE, "STATUS after reset");
    expect_register(WINDOW_LENGTH, 32'd2048, "WINDOW_LENGTH after reset");
    check(stopped && !run && record_ready && idle, "control outputs after reset");

    // Session from the model's packets, with random gaps between bytes
    begin
      automatic int out_index = 0;
      for (int i = 0; i < 111; i++) begin
        send_byte(session_in[i][7:0]);
        if (session_in[i][8]) begin
          gap(1);
          get_frame(frame, edge_number);
          foreach (frame[j]) begin
            check(frame[j] == session_out[out_index], $sformatf("session reply byte %0d", out_index));
            out_index++;
          end
        end else begin
          gap($urandom_range(0, 3));
        end
      end
      check(out_index == 40, "session gave every reply byte");
    end
    check(start_tooth == 20'hFFFFF, "start_tooth output after a three-word write");
    check(window_length == 12'd1500, "window_length output masked to 12 bits");

    // Write timing: the register changes 5 core cycles after the edge that takes the last byte
    write_one(THRESHOLD, 32'h0000_0155);
    check(threshold == 14'h155, "THRESHOLD output after a write");
    do_write_timing_check();

    // Read timing: reply header two link edges after the edge that takes the read header
    send_read(SWEEP_COUNT);
    start_edge = last_take_edge;
    get_frame(frame, edge_number);
    check(edge_number == start_edge + 2, $sformatf("reply launched %0d link edges after the read is taken", edge_number - start_edge));

    // FFT_STATS
    expect_register(FFT_STATS, {12'd0, 4'd9, 2'd0, 14'd11374}, "FFT_STATS");

    // Unmapped and read-only addresses
    expect_register(6'h3F, 32'd0, "unmapped address reads zero");
    read_register(CONFIG_COUNT, value);
    config_expected = int'(value);
    write_one(CHIP_ID, 32'h0);
    write_one(CONFIG_COUNT, 32'h0);
    write_one(6'h20, 32'hFFFF_FFFF);
    expect_register(CHIP_ID, 32'h4341_4C31, "write to CHIP_ID ignored");
    expect_register(CONFIG_COUNT, config_expected, "writes to read-only registers not counted");

    // Refusal while not stopped
    check_refusals(config_expected);

    // Table writes with wrap and tables_valid
    check_tables();

    // Bad header
    send_byte(8'h00);
    gap(1);
    send_byte(8'hC3);
    gap(1);
    send_byte(8'h3F);
    gap(1);
    expect_quiet(12, "no reply to bad headers");
    read_register(STATUS, value);
    check(value[14] == 1'b1, "bad_header set");
    check(value[15] == 1'b0 && value[12] == 1'b0, "only bad_header set");
    write_one(CONTROL, 32'h4);
    expect_register(STATUS, STOPPED_IDLE, "flag_clear clears bad_header");
    expect_register(THRESHOLD, 32'h155, "framing intact after bad headers");

    // Read overrun: the second read arrives while the first reply waits
    send_byte({2'b10, THRESHOLD});
    send_byte({2'b10, CHIP_ID});
    gap(1);
    expect_reply(THRESHOLD, 32'h155, "first of two back-to-back reads");
    expect_quiet(12, "second back-to-back read dropped");
    read_register(STATUS, value);
    check(value[12] == 1'b1, "read_overrun set");
    write_one(CONTROL, 32'h4);

    // Sticky event flags
    @(posedge clk);
    #1000;
    overflow_event = 1'b1;
    @(posedge clk);
    #1000;
    overflow_event = 1'b0;
    @(posedge clk);
    #1000;
    capture_dropped_event = 1'b1;
    @(posedge clk);
    #1000;
    capture_dropped_event = 1'b0;
    read_register(STATUS, value);
    check(value[9:8] == 2'b11, "overflow and sweep_dropped from capture");
    write_one(CONTROL, 32'h4);
    @(posedge clk);
    #1000;
    fft_dropped_event = 1'b1;
    @(posedge clk);
    #1000;
    fft_dropped_event = 1'b0;
    read_register(STATUS, value);
    check(value[9:8] == 2'b10, "sweep_dropped from the FFT");
    write_one(CONTROL, 32'h4);

    // Event in the cycle of flag_clear stays set
    fork
      write_one(CONTROL, 32'h4);
      begin
        @(posedge dut.write_valid);
        #1000;
        overflow_event = 1'b1;
        @(posedge clk);
        #1000;
        overflow_event = 1'b0;
      end
    join
    read_register(STATUS, value);
    check(value[8] == 1'b1, "overflow event meeting flag_clear stays set");
    write_one(CONTROL, 32'h4);
    expect_register(STATUS, STOPPED_IDLE, "flags clear after a plain flag_clear");

    // Capture reset request pulse
    fork
      write_one(CONTROL, 32'h2);
      begin
        automatic int width = 0;
        @(posedge capture_reset_request);
        while (capture_reset_request) begin
          @(posedge clk);
          #1;
          width++;
        end
        check(width == 1, "capture_reset_request is one core cycle");
      end
    join
    expect_register(CONTROL, 32'h0, "capture_reset reads zero");

    // Records against the model
    check_records();

    // Reply and record meeting
    check_collisions();

    // Resets
    check_resets();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  task automatic do_write_timing_check();
    logic [31:0] words[$];
    words = {32'h0000_0AAA};
    send_write(START_TOOTH, words, 2);
    check(start_tooth == 20'hAAA, "START_TOOTH output after a write");
    check(write_latency_cycles == 5, $sformatf("write takes effect %0d core cycles after the taking edge", write_latency_cycles));
  endtask

  // Core cycles from the link edge that takes a write's last byte to the register change
  int write_latency_cycles = -1;

  always @(start_tooth) begin
    if (rst_n) begin
      write_latency_cycles = int'(($realtime - last_take_time) / CORE_PERIOD);
    end
  end

  task automatic check_refusals(inout int config_expected);
    logic [31:0] value;

    // Each condition that breaks stopped refuses a write
    for (int condition = 0; condition < 9; condition++) begin
      case (condition)
        0: capture_on = 1'b1;
        1: capture_idle = 1'b0;
        2: marker_idle = 1'b0;
        3: resampler_idle = 1'b0;
        4: fft_idle = 1'b0;
        5: estimator_idle = 1'b0;
        6: bist_request = 1'b1;
        7: bist_active = 1'b1;
        default: write_one(CONTROL, 32'h1);
      endcase
      repeat (4) @(posedge clk);
      check(!stopped, $sformatf("not stopped under condition %0d", condition));
      write_one(THRESHOLD, 32'h3FFF);
      write_one(TABLE_ADDRESS, 32'h1FF);
      write_one(TABLE_DATA, 32'h1234_5678);
      check(table_writes.size() == 0, $sformatf("no table cycle on refusal, condition %0d", condition));
      check(threshold == 14'h155, $sformatf("threshold unchanged on refusal, condition %0d", condition));
      read_register(STATUS, value);
      check(value[10] == 1'b1, $sformatf("write_refused set, condition %0d", condition));
      check(value[1] == 1'b0, "STATUS.stopped clear");
      expect_register(CONFIG_COUNT, config_expected, "refused writes not counted");
      expect_register(TABLE_ADDRESS, 32'h0, "TABLE_ADDRESS unchanged on refusal");
      capture_on = 1'b0;
      capture_idle = 1'b1;
      marker_idle = 1'b1;
      resampler_idle = 1'b1;
      fft_idle = 1'b1;
      estimator_idle = 1'b1;
      bist_request = 1'b0;
      bist_active = 1'b0;
      write_one(CONTROL, 32'h4);
      repeat (4) @(posedge clk);
      expect_register(STATUS, STOPPED_IDLE, "stopped again with flags clear");
    end

    // BIST request rising in the cycle of a table write pulse, while stopped still shows the cycle before
    fork
      write_one(TABLE_DATA, 32'h0BAD_0BAD);
      begin
        @(posedge dut.write_valid);
        check(stopped, "stopped still set in the cycle of the write pulse");
        #1000;
        bist_request = 1'b1;
        repeat (2) @(posedge clk);
        #1000;
        bist_request = 1'b0;
      end
    join
    repeat (4) @(posedge clk);
    check(table_writes.size() == 0, "no table cycle when a BIST request meets the write");
    read_register(STATUS, value);
    check(value[10] == 1'b1, "write_refused when a BIST request meets the write");
    expect_register(CONFIG_COUNT, config_expected, "write meeting a BIST request not counted");
    write_one(CONTROL, 32'h4);
    repeat (4) @(posedge clk);

    // Running shows in STATUS with capture acknowledged
    write_one(CONTROL, 32'h1);
    capture_on = 1'b1;
    expect_register(STATUS, 32'h5, "STATUS running with capture on");
    expect_register(CONTROL, 32'h1, "CONTROL reads run");
    capture_on = 1'b0;
    write_one(CONTROL, 32'h0);
    check(!run, "clearing run accepted");

    // Setting run while BIST is requested or active
    bist_request = 1'b1;
    write_one(CONTROL, 32'h1);
    check(!run, "run refused while BIST is requested");
    bist_request = 1'b0;
    bist_active = 1'b1;
    write_one(CONTROL, 32'h1);
    check(!run, "run refused while BIST is active");
    bist_active = 1'b0;
    read_register(STATUS, value);
    check(value[15] == 1'b1, "run_refused set");
    check(value[4] == 1'b0, "bist_active shown clear");
    bist_active = 1'b1;
    read_register(STATUS, value);
    check(value[4] == 1'b1, "bist_active shown");
    bist_active = 1'b0;
    write_one(CONTROL, 32'h4);
    repeat (4) @(posedge clk);
    expect_register(STATUS, STOPPED_IDLE, "flags clear after run_refused");

    // Accepted writes count
    write_one(THRESHOLD, 32'h155);
    config_expected++;
    expect_register(CONFIG_COUNT, config_expected, "accepted write counted");
  endtask

  task automatic check_tables();
    logic [31:0] words[$];
    logic [31:0] value;
    logic [41:0] seen;
    int          count_before;

    read_register(CONFIG_COUNT, value);
    count_before = int'(value);

    // Window words 500 to 511, then 0 to 7 after the wrap
    write_one(TABLE_ADDRESS, 32'h0000_01F4);
    words = {};
    for (int i = 0; i < 20; i++) words.push_back(32'hC000_0000 + i);
    send_write(TABLE_DATA, words, 0);
    repeat (8) @(posedge clk);
    check(table_writes.size() == 20, $sformatf("20 table writes, saw %0d", table_writes.size()));
    for (int i = 0; i < 20 && table_writes.size() > 0; i++) begin
      seen = table_writes.pop_front();
      check(seen == {1'b0, 9'((500 + i) % 512), 32'hC000_0000 + i},
            $sformatf("window write %0d: select %0d address %0d data %08x", i, seen[41], seen[40:32], seen[31:0]));
    end
    expect_register(TABLE_ADDRESS, 32'd8, "TABLE_ADDRESS after the wrap");
    expect_register(CONFIG_COUNT, count_before + 21, "table writes counted");
    read_register(STATUS, value);
    check(value[3] == 1'b0, "tables_valid clear with one table loaded");

    // Twiddle word 511 alone
    write_one(TABLE_ADDRESS, 32'h0000_11FF);
    write_one(TABLE_DATA, 32'h7FFF_0000);
    repeat (8) @(posedge clk);
    seen = table_writes.pop_front();
    check(seen == {1'b1, 9'd511, 32'h7FFF_0000}, "twiddle write at 511");
    expect_register(TABLE_ADDRESS, 32'h0000_1000, "twiddle address wraps to 0");
    read_register(STATUS, value);
    check(value[3] == 1'b1, "tables_valid after word 511 of both tables");

    // BIST done invalidates the tables
    @(posedge clk);
    #1000;
    bist_done = 1'b1;
    @(posedge clk);
    #1000;
    bist_done = 1'b0;
    read_register(STATUS, value);
    check(value[3] == 1'b0, "tables_valid cleared by bist_done");
    table_writes = {};
  endtask

  task automatic load_tables();
    logic [31:0] words[$];
    write_one(TABLE_ADDRESS, 32'h0000_0000);
    words = {};
    for (int i = 0; i < 256; i++) words.push_back(i);
    send_write(TABLE_DATA, words, 0);
    send_write(TABLE_DATA, words, 0);
    write_one(TABLE_ADDRESS, 32'h0000_1000);
    send_write(TABLE_DATA, words, 0);
    send_write(TABLE_DATA, words, 0);
    repeat (8) @(posedge clk);
    check(table_writes.size() == 1024, "1,024 table writes for both tables");
    table_writes = {};
  endtask

  task automatic check_records();
    logic [31:0] words[$];
    logic [31:0] value;
    byte         frame[$];
    int          edge_number;

    // Scenario of the vector generator
    do_reset(16);
    @(posedge host_clk);
    words = {32'd1, 32'd2, 32'd3};
    send_write(THRESHOLD, words, 0);
    for (int r = 0; r < RECORDS; r++) begin
      if (r == FIRST_GROUP) begin
        load_tables();
        words = {32'd4, 32'd5, 32'd6};
        send_write(THRESHOLD, words, 0);
        read_register(STATUS, value);
        check(value[3] == 1'b1, "tables valid before the second record group");
      end
      send_record(record_vectors[r]);
      @(posedge clk);
      check(!idle, "record path busy while a record is held");
      get_frame(frame, edge_number);
      check(frame.size() == 16, $sformatf("record %0d is 16 bytes", r));
      for (int i = 0; i < 16 && i < frame.size(); i++) begin
        check(frame[i] == record_vectors[r][8 * i +: 8],
              $sformatf("record %0d byte %0d: %02x, model %02x", r, i, frame[i], record_vectors[r][8 * i +: 8]));
      end
      repeat (4) @(posedge clk);
      check(idle, "record path idle after the record");
    end
    expect_register(SWEEP_COUNT, RECORDS, "SWEEP_COUNT counts records");
    read_register(STATUS, value);
    check(value[11] == 1'b1, "teeth_clipped from record flags");
    write_one(CONTROL, 32'h4);
  endtask

  task automatic check_collisions();
    byte         frame[$];
    int          edge_number;
    int          record_end;
    logic [31:0] value;

    // Record and read reply arrive together: the reply goes first
    fork
      send_read(CHIP_ID);
      begin
        @(posedge dut.read_valid);
        #1000;
        record_valid = 1'b1;
        record_teeth = 11'd77;
        @(posedge clk);
        #1000;
        record_valid = 1'b0;
      end
    join
    get_frame(frame, edge_number);
    check(frame.size() == 5 && frame[0] == 8'h40, "reply first when both wait");
    record_end = edge_number + 5;
    get_frame(frame, edge_number);
    check(frame.size() == 16 && frame[0] == 8'hA5 && frame[4] == 8'd77, "record after the reply");
    check(edge_number == record_end, "record follows the reply without a gap");

    // Read while a record is being sent: the reply waits for the record's end
    send_record(record_vectors[3]);
    repeat (6) @(posedge link_clk);
    send_read(CHIP_ID);
    get_frame(frame, edge_number);
    check(frame.size() == 16 && frame[0] == 8'hA5, "record not cut by a reply");
    record_end = edge_number + 16;
    get_frame(frame, edge_number);
    check(frame.size() == 5 && frame[0] == 8'h40, "reply after the record");
    check(edge_number == record_end, "reply right after the record");

    // Record overrun: a second record while the first still waits
    read_register(SWEEP_COUNT, value);
    send_record(record_vectors[5]);
    repeat (3) @(posedge clk);
    send_record(record_vectors[6]);
    get_frame(frame, edge_number);
    check(frame.size() == 16 && frame[1] == 8'(value + 1), "first record of two sent");
    expect_quiet(24, "second record dropped");
    read_register(STATUS, value);
    check(value[13] == 1'b1, "record_overrun set");
    read_register(SWEEP_COUNT, value);
    check(value == RECORDS + 4, "dropped record still counted");
    write_one(CONTROL, 32'h4);

    // Record arriving while a reply is sent waits for the reply's end
    send_read(STATUS);
    while (out_bytes.size() == 0) @(negedge link_clk);
    send_record(record_vectors[8]);
    get_frame(frame, edge_number);
    check(frame.size() == 5 && frame[0] == 8'h42, "reply not cut by a record");
    record_end = edge_number + 5;
    get_frame(frame, edge_number);
    check(frame.size() == 16 && frame[1] == 8'(RECORDS + 5), "record after the reply");
    check(edge_number == record_end, "record right after the reply");
  endtask

  task automatic check_resets();
    logic [31:0] words[$];
    byte         frame[$];
    int          edge_number;

    // Reset in the middle of a write packet
    write_one(THRESHOLD, 32'h0111);
    fork
      begin
        send_byte({2'b01, THRESHOLD});
        send_byte(8'd0);
        send_byte(8'h22);
      end
    join
    do_reset(16);
    check(threshold == 14'd0 && window_length == 12'd2048, "configuration at reset values");
    check(!host_out_valid, "no output while the link restarts");
    @(posedge host_clk);
    expect_register(THRESHOLD, 32'h0, "first access after a reset mid-packet");

    // Reset in the middle of a record
    send_record(record_vectors[2]);
    wait (out_bytes.size() == 6);
    do_reset(16);
    check(!host_out_valid, "record cut by reset");
    expect_quiet(20, "no leftover record bytes after reset");
    @(posedge host_clk);
    expect_register(SWEEP_COUNT, 32'h0, "first access after a reset mid-record");
    expect_register(STATUS, STOPPED_IDLE, "flags and tables clear after reset");

    // Reset in each core cycle of a link cycle, with a byte in flight
    for (int phase = 0; phase < 4; phase++) begin
      write_one(START_TOOTH, 32'h0005_0000 + phase);
      send_byte({2'b10, START_TOOTH});
      repeat (phase + 4) @(posedge clk);
      do_reset(16);
      expect_quiet(12, $sformatf("reset at core phase %0d drops the reply", phase));
      @(posedge host_clk);
      expect_register(START_TOOTH, 32'h0, $sformatf("first access after reset at phase %0d", phase));
    end
  endtask

endmodule
