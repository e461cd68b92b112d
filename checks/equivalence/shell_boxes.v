// Boxes of the equivalence shells. The checker compares a box's inputs in every cycle, and gives
// each box output one free value, shared by the two designs, in every cycle.
module sram_1p_512x32_seen (
  input [78:0] seen
);
endmodule

module sram_1p_512x32_value (
  output [31:0] value
);
endmodule

module sram_2p_256x32_seen (
  input [77:0] seen
);
endmodule

module sram_2p_256x32_value (
  output [31:0] value
);
endmodule

module scan_out_seen (
  input [1:0] seen
);
endmodule
