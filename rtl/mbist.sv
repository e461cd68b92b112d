// March C- memory BIST over all thirteen SRAMs at once.
module mbist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              request_level,        // TAP register, asynchronous
  input  logic              stopped,
  input  logic              capture_on,
  output logic              bist_request,
  output logic              bist_active,
  output logic              bist_done,

  output logic              result_valid,
  output logic [12:0]       result_pass,

  output logic              bist_enable,
  output logic              bist_clock_select,
  output logic              bist_access,
  output logic              bist_write,
  output logic [8:0]        bist_address,
  output logic [31:0]       bist_write_data,
  output logic              capture_access,
  output logic              capture_read,

  input  logic [31:0]       capture_a_read_data,
  input  logic [31:0]       capture_b_read_data,
  input  logic [12:1][31:0] memory_read_data     // bank A, bank B, input, twiddle, window
);

  // REQUEST
  logic request_synced;
  logic request_previous;

  // Both stages come out of reset at 1, so a request still high after rst_n looks already seen.
  sync_2ff #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_synced)
  );

  logic start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
      bist_request <= 1'b0;
    end else begin
      request_previous <= request_synced;
      if (!request_synced || start) begin
        bist_request <= 1'b0;
      end else if (!request_previous) begin
        bist_request <= 1'b1;
      end
    end
  end

  // CONTROL
  typedef enum logic [2:0] {
    IDLE,
    SELECT_CLOCK,
    ENABLE_PORTS,
    MARCH,
    DRAIN,
    DISABLE_PORTS,
    RELEASE_CLOCK
  } control_state_t;

  control_state_t state;
  logic [2:0]     wait_count;
  logic           march_last;

  assign start = bist_request & stopped & ~capture_on & (state == IDLE);

  // SEQUENCER CLOCK
  // The counters, access registers and compares load a new value only from start to the end of a run,
  // and bist_write once more at the first edge after reset. The wait count runs down in idle too, but
  // nothing reads it there and start loads it.
  logic after_reset;
  logic sequencer_clock_enable;
  logic sequencer_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_reset <= 1'b1;
    end else begin
      after_reset <= 1'b0;
    end
  end

  assign sequencer_clock_enable = start | bist_active | after_reset;

  clock_gate u_clock_gate_sequencer (
    .clk       (clk),
    .enable    (sequencer_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (sequencer_clock)
  );

  always_ff @(posedge sequencer_clock or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (start) begin
      wait_count <= 3'd3;
    end else if (march_last) begin
      wait_count <= 3'd7;
    end else if ((wait_count == 3'd0)
                 && ((state == SELECT_CLOCK) || (state == DRAIN) || (state == DISABLE_PORTS))) begin
      wait_count <= 3'd3;
    end else begin
      wait_count <= wait_count - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_clock_select <= 1'b0;
      bist_enable <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      bist_done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SELECT_CLOCK;
            bist_clock_select <= 1'b1;
          end
        end
        SELECT_CLOCK: begin
          if (wait_count == 3'd0) begin
            state <= ENABLE_PORTS;
            bist_enable <= 1'b1;
          end
        end
        ENABLE_PORTS: begin
          if (wait_count == 3'd0) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (march_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (wait_count == 3'd0) begin
            state <= DISABLE_PORTS;
            bist_enable <= 1'b0;
          end
        end
        DISABLE_PORTS: begin
          if (wait_count == 3'd0) begin
            state <= RELEASE_CLOCK;
            bist_clock_select <= 1'b0;
          end
        end
        RELEASE_CLOCK: begin
          if (wait_count == 3'd0) begin
            state <= IDLE;
            bist_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_active = (state != IDLE);

  // MARCH SEQUENCE
  // Elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0).
  logic [2:0] element;
  logic [8:0] address;
  logic       second_operation;
  logic       single_operation;
  logic       descending;
  logic       operation_write;
  logic       address_last;
  logic       element_done;

  assign single_operation = (element == 3'd0) | (element == 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign operation_write = (element == 3'd0) | second_operation;
  assign address_last = descending ? (address == 9'd0) : (address == 9'd511);
  assign element_done = (single_operation | second_operation) & address_last;
  assign march_last = (state == MARCH) & element_done & (element == 3'd5);

  always_ff @(posedge sequencer_clock or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      address <= '0;
      second_operation <= 1'b0;
    end else if (state != MARCH) begin
      element <= '0;
      address <= '0;
      second_operation <= 1'b0;
    end else if (!single_operation && !second_operation) begin
      second_operation <= 1'b1;
    end else begin
      second_operation <= 1'b0;
      if (element_done) begin
        element <= element + 3'd1;
        address <= ((element == 3'd2) | (element == 3'd3)) ? 9'd511 : 9'd0;
      end else if (descending) begin
        address <= address - 9'd1;
      end else begin
        address <= address + 9'd1;
      end
    end
  end

  // ACCESS REGISTERS
  // Write data is element[0] and read data its inverse, which gives the 0 and 1 backgrounds of each element.
  logic access_data;

  always_ff @(posedge sequencer_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_access <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= '0;
      access_data <= 1'b0;
      capture_access <= 1'b0;
      capture_read <= 1'b0;
    end else begin
      bist_access <= (state == MARCH);
      bist_write <= operation_write;
      bist_address <= address;
      access_data <= operation_write ? element[0] : ~element[0];
      capture_access <= (state == MARCH) & ~address[8];
      capture_read <= (state == MARCH) & ~address[8] & ~operation_write;
    end
  end

  assign bist_write_data = {32{access_data}};

  // COMPARE PIPELINE
  // Read data returns three cycles after the access leaves these registers.
  logic [2:0] memory_compare;
  logic [2:0] capture_compare;
  logic [2:0] compare_expected;

  always_ff @(posedge sequencer_clock or negedge rst_n) begin
    if (!rst_n) begin
      memory_compare <= '0;
      capture_compare <= '0;
      compare_expected <= '0;
    end else begin
      memory_compare <= {memory_compare[1:0], bist_access & ~bist_write};
      capture_compare <= {capture_compare[1:0], capture_read};
      compare_expected <= {compare_expected[1:0], access_data};
    end
  end

  logic        clear;
  logic [12:0] fail;
  logic        capture_a_fail;
  logic        capture_b_fail;

  assign clear = (state == SELECT_CLOCK);

  mbist_compare u_compare_capture_a (
    .clk       (sequencer_clock),
    .rst_n     (rst_n),
    .clear     (clear),
    .compare   (capture_compare[2]),
    .expected  (compare_expected[2]),
    .read_data (capture_a_read_data),
    .fail      (capture_a_fail)
  );

  mbist_compare u_compare_capture_b (
    .clk       (sequencer_clock),
    .rst_n     (rst_n),
    .clear     (clear),
    .compare   (capture_compare[2]),
    .expected  (compare_expected[2]),
    .read_data (capture_b_read_data),
    .fail      (capture_b_fail)
  );

  assign fail[0] = capture_a_fail | capture_b_fail;

  for (genvar i = 1; i <= 12; i++) begin : g_compare
    mbist_compare u_compare (
      .clk       (sequencer_clock),
      .rst_n     (rst_n),
      .clear     (clear),
      .compare   (memory_compare[2]),
      .expected  (compare_expected[2]),
      .read_data (memory_read_data[i]),
      .fail      (fail[i])
    );
  end

  // RESULT
  // Done clears as soon as a request is seen, even one that waits for the chip to stop, and a run that
  // ends with a newer request waiting leaves it clear. The pass bits change only as done rises or with
  // rst_n, which clears done as well, so the TAP holds its copy while its synchronized done is high.
  logic request_seen;

  assign request_seen = request_synced & ~request_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_pass <= '0;
    end else if (request_seen) begin
      result_valid <= 1'b0;
    end else if ((state == DRAIN) && (wait_count == 3'd0) && !bist_request) begin
      result_valid <= 1'b1;
      result_pass <= ~fail;
    end
  end

endmodule
