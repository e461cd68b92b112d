// Estimator unit bench: model vectors through the snoop and a set A read port, records checked bit-exactly.
module estimator_tb;

  timeunit 1ns;
  timeprecision 100ps;

  localparam int READ_LATENCY = 5;
  localparam int HEADER_WORDS = 16;
  localparam int CASE_WORDS = HEADER_WORDS + 2048;
  localparam int MAX_CASES = 64;
  localparam int LATENCY_LIMIT = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear = 1'b0;
  logic idle;

  logic [11:0] window_length = '0;
  logic [31:0] interp_gain = '0;
  logic [19:0] start_tooth = '0;

  logic        snoop_valid = 1'b0;
  logic [10:0] snoop_bin = '0;
  logic [15:0] snoop_real = '0;
  logic [15:0] snoop_imag = '0;

  logic        transform_done = 1'b0;
  logic [4:0]  exponent = '0;
  logic [10:0] teeth = '0;
  logic [3:0]  sweep_flags = '0;

  logic        estimator_read_enable;
  logic [10:0] estimator_read_bin;
  logic [31:0] estimator_read_data;
  logic        estimator_release;

  logic        record_valid;
  logic        record_ready = 1'b1;
  logic [10:0] record_teeth;
  logic [4:0]  record_exponent;
  logic [20:0] record_position;
  logic [15:0] record_phase;
  logic [31:0] record_range;
  logic [3:0]  record_flags;

  always #5 clk = ~clk;

  estimator dut (.scan_en (1'b0), .*);

  // SET A READ PORT
  // Words are scrambled on release, so a read after it gives a wrong record.
  logic [31:0] set_a [2048];
  logic [10:0] read_bin_delay [READ_LATENCY];
  logic        read_enable_delay [READ_LATENCY];
  int          reads_after_release = 0;
  bit          released = 1'b0;

  always_ff @(posedge clk) begin
    read_bin_delay[0] <= estimator_read_bin;
    read_enable_delay[0] <= estimator_read_enable;
    for (int i = 1; i < READ_LATENCY; i++) begin
      read_bin_delay[i] <= read_bin_delay[i-1];
      read_enable_delay[i] <= read_enable_delay[i-1];
    end
    if (estimator_read_enable && released) begin
      reads_after_release <= reads_after_release + 1;
    end
  end

  assign estimator_read_data = read_enable_delay[READ_LATENCY-1] ? set_a[read_bin_delay[READ_LATENCY-1]]
                                                                 : 32'hDEADBEEF;

  // VECTORS
  logic [31:0] vectors [1 + MAX_CASES * CASE_WORDS];
  int passed = 0;
  int failed = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int release_count = 0;

  always_ff @(posedge clk) begin
    if (estimator_release) begin
      release_count <= release_count + 1;
    end
  end

  // Inputs change 1 ns after the clock edge, outputs are sampled there too
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  function automatic logic [31:0] word(int case_index, int offset);
    return vectors[1 + case_index * CASE_WORDS + offset];
  endfunction

  function automatic logic [10:0] bit_reverse(logic [10:0] value);
    logic [10:0] result;
    for (int i = 0; i < 11; i++) begin
      result[i] = value[10-i];
    end
    return result;
  endfunction

  task automatic check(string name, logic [31:0] seen, logic [31:0] expected, int case_index);
    if (seen !== expected) begin
      $display("FAIL case %0d %s: 0x%08x, expected 0x%08x", case_index, name, seen, expected);
      failed++;
    end else begin
      passed++;
    end
  endtask

  task automatic run_case(int case_index);
    logic [31:0] options;
    int gap;
    int done_delay;
    int stall;
    int clear_delay;
    int cycles;
    int releases_before;
    bit abandon;
    bit by_reset;

    window_length = word(case_index, 0)[11:0];
    interp_gain = word(case_index, 1);
    start_tooth = word(case_index, 2)[19:0];
    options = word(case_index, 6);
    gap = int'(options[3:0]);
    done_delay = int'(options[7:4]);
    stall = int'(options[15:8]);
    abandon = options[16];
    by_reset = options[17];
    clear_delay = int'(options[27:20]);
    for (int i = 0; i < 2048; i++) begin
      set_a[i] = word(case_index, HEADER_WORDS + i);
    end
    released = 1'b0;
    releases_before = release_count;

    // Snoop in pass 11 write order, both halves, with optional gaps
    for (int address = 0; address < 2048; address++) begin
      logic [10:0] bin;
      bin = bit_reverse(11'(address));
      snoop_valid = 1'b1;
      snoop_bin = bin;
      snoop_real = set_a[bin][15:0];
      snoop_imag = set_a[bin][31:16];
      if (done_delay == 0 && address == 2047) begin
        transform_done = 1'b1;
        exponent = word(case_index, 3)[4:0];
        teeth = word(case_index, 4)[10:0];
        sweep_flags = word(case_index, 5)[3:0];
      end
      tick();
      snoop_valid = 1'b0;
      if (gap != 0 && address % gap == 0) begin
        tick();
      end
    end
    if (done_delay != 0) begin
      repeat (done_delay - 1) tick();
      transform_done = 1'b1;
      exponent = word(case_index, 3)[4:0];
      teeth = word(case_index, 4)[10:0];
      sweep_flags = word(case_index, 5)[3:0];
      tick();
    end
    transform_done = 1'b0;
    exponent = 'x;
    teeth = 'x;
    sweep_flags = 'x;

    // Record, release and latency
    cycles = 1;
    record_ready = (stall == 0);
    while (!record_valid && !(abandon && cycles == clear_delay) && cycles < 2000) begin
      tick();
      if (estimator_release) begin
        released = 1'b1;
        for (int i = 0; i < 2048; i++) begin
          set_a[i] = 32'h5A5A0000 ^ i;
        end
      end
      cycles++;
    end
    if (abandon) begin
      if (by_reset) begin
        rst_n = 1'b0;
      end else begin
        clear = 1'b1;
      end
      tick();
      rst_n = 1'b1;
      clear = 1'b0;
      repeat (400) begin
        tick();
        if (record_valid) begin
          $display("FAIL case %0d: record after clear", case_index);
          failed++;
          break;
        end
      end
      check("idle after clear", 32'(idle), 32'd1, case_index);
      check("no release after clear", 32'(release_count - releases_before), 32'(released), case_index);
      return;
    end
    if (!record_valid) begin
      $display("FAIL case %0d: no record", case_index);
      failed++;
      return;
    end
    check("busy while the record waits", 32'(idle), 32'd0, case_index);
    latency_min = (cycles < latency_min) ? cycles : latency_min;
    latency_max = (cycles > latency_max) ? cycles : latency_max;
    if (cycles > LATENCY_LIMIT) begin
      $display("FAIL case %0d: record %0d cycles after transform_done", case_index, cycles);
      failed++;
    end
    repeat (stall) begin
      tick();
      check("valid held", 32'(record_valid), 32'd1, case_index);
    end
    check("position", 32'(record_position), word(case_index, 7), case_index);
    check("phase", 32'(record_phase), word(case_index, 8), case_index);
    check("range", record_range, word(case_index, 9), case_index);
    check("flags", 32'(record_flags), word(case_index, 10), case_index);
    check("teeth", 32'(record_teeth), word(case_index, 11), case_index);
    check("exponent", 32'(record_exponent), word(case_index, 12), case_index);
    record_ready = 1'b1;
    tick();
    record_ready = 1'b0;
    tick();
    check("valid dropped", 32'(record_valid), 32'd0, case_index);
    check("releases", 32'(release_count - releases_before), 32'd1, case_index);
    check("reads after release", 32'(reads_after_release), 32'd0, case_index);
    check("idle", 32'(idle), 32'd1, case_index);
    repeat (3) tick();
  endtask

  initial begin
    string path;
    int case_count;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/estimator/cases.hex";
    end
    $readmemh(path, vectors);
    case_count = int'(vectors[0]);
    if (case_count == 0 || case_count > MAX_CASES) begin
      $display("FAIL no vectors read from %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end

    repeat (4) tick();
    rst_n = 1'b1;
    repeat (2) tick();
    check("idle after reset", 32'(idle), 32'd1, 0);

    for (int case_index = 0; case_index < case_count; case_index++) begin
      run_case(case_index);
    end

    $display("%0d cases, record latency %0d to %0d cycles after transform_done", case_count, latency_min,
             latency_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
