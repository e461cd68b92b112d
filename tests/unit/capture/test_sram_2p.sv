// Behavioural model of the two-port capture SRAM wrapper with its registered ports and a collision check.
`timescale 1ns / 1ps

module test_sram_2p (
  input  logic        write_clock,
  input  logic        core_clock,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  // Reads and writes of one word closer together than this are reported.
  localparam realtime COLLISION_WINDOW = 3.0;

  logic [31:0] memory [256];
  realtime     write_time [256];
  realtime     read_time [256];
  int          collisions = 0;

  logic        a_enable_q = 1'b0;
  logic [7:0]  a_address_q;
  logic [31:0] a_data_q;
  logic        b_enable_q = 1'b0;
  logic [7:0]  b_address_q;
  logic [31:0] b_dout;

  initial begin
    for (int i = 0; i < 256; i++) begin
      memory[i] = 32'hDEAD0000 | i;
      write_time[i] = -100.0;
      read_time[i] = -100.0;
    end
  end

  // PORT A
  always @(posedge write_clock) begin
    if (a_enable_q) begin
      if ($realtime - read_time[a_address_q] < COLLISION_WINDOW) begin
        $display("ERROR write of word %0d %0.2f ns after its read", a_address_q, $realtime - read_time[a_address_q]);
        collisions++;
      end
      memory[a_address_q] <= a_data_q;
      write_time[a_address_q] = $realtime;
    end
    a_enable_q <= write_enable;
    a_address_q <= write_address;
    a_data_q <= write_data;
  end

  // PORT B
  always @(posedge core_clock) begin
    read_data <= b_dout;
    if (b_enable_q) begin
      if ($realtime - write_time[b_address_q] < COLLISION_WINDOW) begin
        $display("ERROR read of word %0d %0.2f ns after its write", b_address_q, $realtime - write_time[b_address_q]);
        collisions++;
      end
      b_dout <= memory[b_address_q];
      read_time[b_address_q] = $realtime;
    end
    b_enable_q <= read_enable;
    b_address_q <= read_address;
  end

endmodule
