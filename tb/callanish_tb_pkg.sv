// Types used by both the chip testbench and its host model.
`timescale 1ns/1ps
package callanish_tb_pkg;

  typedef struct {
    logic [127:0] data;             // byte i in bits 8i+7:8i
    int           length;
    longint       last_cycle;
  } frame_t;

endpackage
