module gated_pair (clk,
    scan_en,
    enable,
    q);
 input clk;
 input scan_en;
 input enable;
 output [1:0] q;

 wire scan_en_core;
 wire scan_en_buffered;
 wire scan_en_inverted;
 wire scan_en_restored;
 wire clock_a;
 wire clock_b;
 wire reset_high;

 sg13g2_IOPadIn u_pad_scan_en (.p2c(scan_en_core),
    .pad(scan_en));
 sg13g2_buf_4 scan_en_buffer (.A(scan_en_core),
    .X(scan_en_buffered));
 sg13g2_inv_2 scan_en_first (.A(scan_en_buffered),
    .Y(scan_en_inverted));
 sg13g2_inv_2 scan_en_second (.A(scan_en_inverted),
    .Y(scan_en_restored));
 sg13g2_tiehi reset_tie (.L_HI(reset_high));
 sg13g2_slgcp_1 u_clock_gate_a (.GATE(enable),
    .SCE(scan_en_buffered),
    .CLK(clk),
    .GCLK(clock_a));
 sg13g2_lgcp_1 u_clock_gate_b (.GATE(enable),
    .CLK(clk),
    .GCLK(clock_b));
 sg13g2_dfrbpq_1 flop_a (.RESET_B(reset_high),
    .D(enable),
    .Q(q[0]),
    .CLK(clock_a));
 sg13g2_dfrbpq_1 flop_b (.RESET_B(reset_high),
    .D(enable),
    .Q(q[1]),
    .CLK(clock_b));
endmodule
