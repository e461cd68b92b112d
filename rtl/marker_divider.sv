// Restoring divider that turns a closed pulse's moments into its rounded centroid time.
module marker_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        load,
  input  logic [29:0] load_moment,     // sum of running sums, U
  input  logic [21:0] load_sum,        // M0
  input  logic [15:0] load_end,        // index of the first sample after the pulse
  input  logic [15:0] load_first,

  output logic        busy,
  output logic [15:0] first,
  output logic        result_valid,
  input  logic        result_accept,
  output logic [23:0] result_time
);

  logic [4:0]  count;
  logic [21:0] remainder;
  logic [21:0] divisor;
  logic [16:0] shift;            // dividend bits still to come, then quotient bits
  logic [15:0] pulse_end;
  logic [23:0] trial;
  logic        round_up;
  logic        divider_clock_enable;
  logic        divider_clock;

  // CLOCK GATE
  // Every register below the gate changes only at a load or while busy, since count is
  // zero whenever busy is low. Busy itself stays on the free clock as the gate's enable.
  // The gate also passes the clock while reset is held, so a reset that is low from time
  // zero, with no falling edge for a simulator to see, still reaches the registers below it.
  assign divider_clock_enable = busy | load | ~rst_n;

  clock_gate u_clock_gate_divider (
    .clk       (clk),
    .enable    (divider_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (divider_clock)
  );

  // BUSY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (clear) begin
      busy <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
    end else if (result_valid && result_accept) begin
      busy <= 1'b0;
    end
  end

  // STEP
  assign trial = {1'b0, remainder, shift[16]} - {2'b00, divisor};

  always_ff @(posedge divider_clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      remainder <= '0;
      divisor <= '0;
      shift <= '0;
      pulse_end <= '0;
      first <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (load) begin
      count <= 5'd17;
      remainder <= load_moment[29:8];
      divisor <= load_sum;
      shift <= {load_moment[7:0], 9'd0};
      pulse_end <= load_end;
      first <= load_first;
    end else if (busy && count != 5'd0) begin
      count <= count - 5'd1;
      shift <= {shift[15:0], ~trial[23]};
      remainder <= trial[23] ? {remainder[20:0], shift[16]} : trial[21:0];
    end
  end

  // RESULT
  // The quotient is floor(512 U / M0); halving it with the remainder gives the half-up rounding of the centroid.
  assign result_valid = busy && (count == 5'd0);
  assign round_up = shift[0] && (remainder != 22'd0);
  assign result_time = {pulse_end, 8'd0} - {8'd0, shift[16:1]} - {23'd0, round_up};

endmodule
