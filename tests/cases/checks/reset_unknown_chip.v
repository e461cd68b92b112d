// Chip netlist whose output valid register has no reset, so it stays unknown after reset.
module callanish_chip (clk_core, adc_clk, adc_data, rst_n, sweep_sync, scan_en, host_in_data, host_in_valid,
    host_out_data, host_out_valid, host_clk, jtag_tck, jtag_tms, jtag_tdi, jtag_tdo, jtag_trst_n);
  input clk_core;
  input adc_clk;
  input [13:0] adc_data;
  input rst_n;
  input sweep_sync;
  input scan_en;
  input [7:0] host_in_data;
  input host_in_valid;
  output [7:0] host_out_data;
  output host_out_valid;
  output host_clk;
  input jtag_tck;
  input jtag_tms;
  input jtag_tdi;
  output jtag_tdo;
  input jtag_trst_n;

  wire divider_q;
  wire divider_d;
  wire valid_q;
  wire high;
  wire low;

  // LINK CLOCK DIVIDER
  sg13g2_inv_1 divider_inv (.A(divider_q), .Y(divider_d));
  sg13g2_dfrbpq_1 divider (.CLK(clk_core), .D(divider_d), .RESET_B(rst_n), .Q(divider_q));
  sg13g2_buf_1 host_clk_buf (.A(divider_q), .X(host_clk));

  // OUTPUT VALID WITHOUT RESET
  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_dfrbpq_1 valid (.CLK(divider_q), .D(valid_q), .RESET_B(high), .Q(valid_q));
  sg13g2_buf_1 valid_buf (.A(valid_q), .X(host_out_valid));

  // QUIET OUTPUTS
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_buf_1 tdo_buf (.A(low), .X(jtag_tdo));
  sg13g2_buf_1 data_buf_0 (.A(low), .X(host_out_data[0]));
  sg13g2_buf_1 data_buf_1 (.A(low), .X(host_out_data[1]));
  sg13g2_buf_1 data_buf_2 (.A(low), .X(host_out_data[2]));
  sg13g2_buf_1 data_buf_3 (.A(low), .X(host_out_data[3]));
  sg13g2_buf_1 data_buf_4 (.A(low), .X(host_out_data[4]));
  sg13g2_buf_1 data_buf_5 (.A(low), .X(host_out_data[5]));
  sg13g2_buf_1 data_buf_6 (.A(low), .X(host_out_data[6]));
  sg13g2_buf_1 data_buf_7 (.A(low), .X(host_out_data[7]));

endmodule
