// Host side of the link, launching after and sampling between edges of host_clk.
`timescale 1ns/1ps

module host_model
  import callanish_tb_pkg::*;
(
  input  logic       host_clk,
  input  logic       rst_n,
  input  longint     core_cycle,
  output logic [7:0] host_in_data,
  output logic       host_in_valid,
  input  logic [7:0] host_out_data,
  input  logic       host_out_valid
);

  real        launch_ns = 5.0;      // after the rising edge, within 0 to 15 ns
  int         gap_percent = 0;      // chance of an idle link cycle before a byte
  byte        transmit [$];
  frame_t     replies [$];
  frame_t     records [$];
  int         framing_errors = 0;
  longint     first_edge_cycle = -1;
  int         edges_since_reset = 0;
  bit         link_ready = 0;

  logic [127:0] receive;
  int         received = 0;
  int         expected_length = 0;

  // TRANSMIT
  initial begin
    host_in_data = 8'h00;
    host_in_valid = 1'b0;
  end

  // The host listens from the first reset on, not while the chip runs from its random power-up state
  bit         powered = 0;

  always @(negedge rst_n)
    powered = 1;

  always @(posedge host_clk) begin
    if (rst_n && powered) begin
      edges_since_reset++;
      if (!link_ready) begin
        link_ready = 1;
        first_edge_cycle = core_cycle;
      end
      #(launch_ns * 1ns);
      if (rst_n && transmit.size() > 0 && ($urandom % 100) >= gap_percent) begin
        host_in_data = transmit.pop_front();
        host_in_valid = 1'b1;
      end else begin
        host_in_valid = 1'b0;
        host_in_data = 8'($urandom);
      end
    end
  end

  // The host loses its link clock in reset, so it drops what it was sending and waits for the first edge.
  always @(negedge rst_n) begin
    transmit.delete();
    host_in_valid = 1'b0;
    link_ready = 0;
    edges_since_reset = 0;
    received = 0;
  end

  // RECEIVE
  always @(negedge host_clk) begin
    if (rst_n && powered && host_out_valid) begin
      if (received == 0) begin
        if (host_out_data == 8'hA5)
          expected_length = 16;
        else if (host_out_data[7:6] == 2'b01)
          expected_length = 5;
        else begin
          expected_length = 0;
          framing_errors++;
          $display("CHECK FAIL host: byte 0x%02h starts no frame at cycle %0d", host_out_data, core_cycle);
        end
      end
      if (expected_length != 0) begin
        receive[8 * received +: 8] = host_out_data;
        received++;
        if (received == expected_length) begin
          frame_t frame;
          frame.data = receive;
          frame.length = expected_length;
          frame.last_cycle = core_cycle;
          if (expected_length == 16)
            records.push_back(frame);
          else
            replies.push_back(frame);
          received = 0;
        end
      end
    end
  end

  // PACKETS
  task automatic send_bytes(input byte data [$]);
    foreach (data[i])
      transmit.push_back(data[i]);
  endtask

  task automatic wait_sent();
    while (transmit.size() > 0)
      @(posedge host_clk);
    repeat (2) @(posedge host_clk);
  endtask

  task automatic queue_write(input logic [5:0] address, input logic [31:0] words [$]);
    byte packet [$];
    packet.push_back(byte'({2'b01, address}));
    packet.push_back(byte'(words.size() - 1));
    foreach (words[i])
      for (int b = 0; b < 4; b++)
        packet.push_back(byte'(words[i] >> (8 * b)));
    send_bytes(packet);
  endtask

  task automatic queue_read(input logic [5:0] address);
    byte packet [$];
    packet.push_back(byte'({2'b10, address}));
    send_bytes(packet);
  endtask

  task automatic wait_first_edge();
    wait (link_ready);
  endtask

  function automatic logic [31:0] reply_value(input frame_t frame);
    return frame.data[39:8];
  endfunction

endmodule
