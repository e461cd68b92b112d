// Small first-in first-out queue with a registered ready.
module resampler_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH_BITS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int DEPTH = 2 ** DEPTH_BITS;

  logic [WIDTH-1:0]    entry [DEPTH];
  logic [DEPTH_BITS:0] write_pointer;
  logic [DEPTH_BITS:0] read_pointer;
  logic [DEPTH_BITS:0] next_write;
  logic [DEPTH_BITS:0] next_read;
  logic                space;
  logic                push;

  assign push = push_valid & push_ready;
  assign next_write = write_pointer + (DEPTH_BITS+1)'(push);
  assign next_read = read_pointer + (DEPTH_BITS+1)'(pop & head_valid);
  assign head_valid = write_pointer != read_pointer;
  assign head_data = entry[read_pointer[DEPTH_BITS-1:0]];
  assign push_ready = space & ~clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      space <= 1'b0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      space <= 1'b0;
    end else begin
      write_pointer <= next_write;
      read_pointer <= next_read;
      space <= (next_write - next_read) != (DEPTH_BITS+1)'(DEPTH);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else if (push) begin
      entry[write_pointer[DEPTH_BITS-1:0]] <= push_data;
    end
  end

endmodule
