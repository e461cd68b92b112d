// Test model of the two-flop synchronizer whose first flop may resolve a cycle late when its input has just changed.
`timescale 1ns / 1ps

module sync_2ff #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam realtime WINDOW = 1.5;

  logic [WIDTH-1:0] meta;
  realtime          change_time [WIDTH];
  logic [WIDTH-1:0] d_previous;

  initial begin
    for (int i = 0; i < WIDTH; i++) begin
      change_time[i] = -100.0;
    end
    d_previous = '0;
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== d_previous[i]) begin
        change_time[i] = $realtime;
      end
    end
    d_previous = d;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if ($realtime - change_time[i] < WINDOW && $urandom_range(1) == 1) begin
          meta[i] <= meta[i];
        end else begin
          meta[i] <= d[i];
        end
      end
      q <= meta;
    end
  end

endmodule
