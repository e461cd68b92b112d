// Callanish-ADM chip: the pad ring around callanish_core.
module callanish_chip #(
  parameter int FARROW_TAPS = 5
) (
  input  wire        clk_core,
  input  wire        adc_clk,
  input  wire [13:0] adc_data,
  input  wire        rst_n,
  input  wire        sweep_sync,
  input  wire        scan_en,
  input  wire [7:0]  host_in_data,
  input  wire        host_in_valid,
  output wire [7:0]  host_out_data,
  output wire        host_out_valid,
  output wire        host_clk,
  input  wire        jtag_tck,
  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  output wire        jtag_tdo,
  input  wire        jtag_trst_n
);

  // PAD NETS OF THE INPUTS
  // A simulator may refuse an input port joined directly to the bidirectional pad pin, so each input
  // reaches its pad through a net of its own.
  wire        pad_clk_core;
  wire        pad_adc_clk;
  wire [13:0] pad_adc_data;
  wire        pad_rst_n;
  wire        pad_sweep_sync;
  wire        pad_scan_en;
  wire [7:0]  pad_host_in_data;
  wire        pad_host_in_valid;
  wire        pad_jtag_tck;
  wire        pad_jtag_tms;
  wire        pad_jtag_tdi;
  wire        pad_jtag_trst_n;

  assign pad_clk_core = clk_core;
  assign pad_adc_clk = adc_clk;
  assign pad_adc_data = adc_data;
  assign pad_rst_n = rst_n;
  assign pad_sweep_sync = sweep_sync;
  assign pad_scan_en = scan_en;
  assign pad_host_in_data = host_in_data;
  assign pad_host_in_valid = host_in_valid;
  assign pad_jtag_tck = jtag_tck;
  assign pad_jtag_tms = jtag_tms;
  assign pad_jtag_tdi = jtag_tdi;
  assign pad_jtag_trst_n = jtag_trst_n;

  // CORE SIDE NETS
  wire        core_clk_core;
  wire        core_adc_clk;
  wire [13:0] core_adc_data;
  wire        core_rst_n;
  wire        core_sweep_sync;
  wire        core_scan_en;
  wire [7:0]  core_host_in_data;
  wire        core_host_in_valid;
  wire [7:0]  core_host_out_data;
  wire        core_host_out_valid;
  wire        core_host_clk;
  wire        core_jtag_tck;
  wire        core_jtag_tms;
  wire        core_jtag_tdi;
  wire        core_jtag_tdo;
  wire        core_jtag_trst_n;

  callanish_core #(
    .FARROW_TAPS (FARROW_TAPS)
  ) u_core (
    .clk_core       (core_clk_core),
    .adc_clk        (core_adc_clk),
    .rst_n          (core_rst_n),
    .sweep_sync     (core_sweep_sync),
    .scan_en        (core_scan_en),
    .adc_data       (core_adc_data),
    .host_in_data   (core_host_in_data),
    .host_in_valid  (core_host_in_valid),
    .host_out_data  (core_host_out_data),
    .host_out_valid (core_host_out_valid),
    .host_clk       (core_host_clk),
    .jtag_tck       (core_jtag_tck),
    .jtag_tms       (core_jtag_tms),
    .jtag_tdi       (core_jtag_tdi),
    .jtag_trst_n    (core_jtag_trst_n),
    .jtag_tdo       (core_jtag_tdo),
    .scan_in        (core_adc_data[7:0]),
    .scan_out       ()
  );

  // SOUTH EDGE, WEST TO EAST
  // Pad supply pins are left open here and joined to the supply nets by the floorplan's global connections.
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  sg13g2_IOPadIn u_pad_adc_data_0 (.pad (pad_adc_data[0]), .p2c (core_adc_data[0]));
  sg13g2_IOPadIn u_pad_adc_data_1 (.pad (pad_adc_data[1]), .p2c (core_adc_data[1]));
  sg13g2_IOPadIn u_pad_adc_data_2 (.pad (pad_adc_data[2]), .p2c (core_adc_data[2]));
  sg13g2_IOPadIn u_pad_adc_data_3 (.pad (pad_adc_data[3]), .p2c (core_adc_data[3]));
  sg13g2_IOPadIn u_pad_adc_data_4 (.pad (pad_adc_data[4]), .p2c (core_adc_data[4]));
  sg13g2_IOPadIn u_pad_adc_data_5 (.pad (pad_adc_data[5]), .p2c (core_adc_data[5]));
  sg13g2_IOPadIn u_pad_adc_data_6 (.pad (pad_adc_data[6]), .p2c (core_adc_data[6]));
  sg13g2_IOPadIn u_pad_adc_clk (.pad (pad_adc_clk), .p2c (core_adc_clk));
  sg13g2_IOPadIn u_pad_adc_data_7 (.pad (pad_adc_data[7]), .p2c (core_adc_data[7]));
  sg13g2_IOPadIn u_pad_adc_data_8 (.pad (pad_adc_data[8]), .p2c (core_adc_data[8]));
  sg13g2_IOPadIn u_pad_adc_data_9 (.pad (pad_adc_data[9]), .p2c (core_adc_data[9]));
  sg13g2_IOPadIn u_pad_adc_data_10 (.pad (pad_adc_data[10]), .p2c (core_adc_data[10]));
  sg13g2_IOPadIn u_pad_adc_data_11 (.pad (pad_adc_data[11]), .p2c (core_adc_data[11]));
  sg13g2_IOPadIn u_pad_adc_data_12 (.pad (pad_adc_data[12]), .p2c (core_adc_data[12]));
  sg13g2_IOPadIn u_pad_adc_data_13 (.pad (pad_adc_data[13]), .p2c (core_adc_data[13]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  sg13g2_IOPadIn u_pad_host_in_data_0 (.pad (pad_host_in_data[0]), .p2c (core_host_in_data[0]));
  sg13g2_IOPadIn u_pad_host_in_data_1 (.pad (pad_host_in_data[1]), .p2c (core_host_in_data[1]));
  sg13g2_IOPadIn u_pad_host_in_data_2 (.pad (pad_host_in_data[2]), .p2c (core_host_in_data[2]));
  sg13g2_IOPadIn u_pad_host_in_data_3 (.pad (pad_host_in_data[3]), .p2c (core_host_in_data[3]));
  sg13g2_IOPadIn u_pad_host_in_data_4 (.pad (pad_host_in_data[4]), .p2c (core_host_in_data[4]));
  sg13g2_IOPadIn u_pad_host_in_data_5 (.pad (pad_host_in_data[5]), .p2c (core_host_in_data[5]));
  sg13g2_IOPadIn u_pad_host_in_data_6 (.pad (pad_host_in_data[6]), .p2c (core_host_in_data[6]));
  sg13g2_IOPadIn u_pad_host_in_data_7 (.pad (pad_host_in_data[7]), .p2c (core_host_in_data[7]));
  sg13g2_IOPadIn u_pad_host_in_valid (.pad (pad_host_in_valid), .p2c (core_host_in_valid));
  sg13g2_IOPadOut30mA u_pad_host_clk (.pad (host_clk), .c2p (core_host_clk));
  sg13g2_IOPadOut30mA u_pad_host_out_valid (.pad (host_out_valid), .c2p (core_host_out_valid));
  sg13g2_IOPadOut30mA u_pad_host_out_data_0 (.pad (host_out_data[0]), .c2p (core_host_out_data[0]));
  sg13g2_IOPadOut30mA u_pad_host_out_data_1 (.pad (host_out_data[1]), .c2p (core_host_out_data[1]));
  sg13g2_IOPadOut30mA u_pad_host_out_data_2 (.pad (host_out_data[2]), .c2p (core_host_out_data[2]));
  sg13g2_IOPadOut30mA u_pad_host_out_data_3 (.pad (host_out_data[3]), .c2p (core_host_out_data[3]));
  sg13g2_IOPadOut30mA u_pad_host_out_data_4 (.pad (host_out_data[4]), .c2p (core_host_out_data[4]));
  sg13g2_IOPadOut30mA u_pad_host_out_data_5 (.pad (host_out_data[5]), .c2p (core_host_out_data[5]));
  sg13g2_IOPadOut30mA u_pad_host_out_data_6 (.pad (host_out_data[6]), .c2p (core_host_out_data[6]));
  sg13g2_IOPadOut30mA u_pad_host_out_data_7 (.pad (host_out_data[7]), .c2p (core_host_out_data[7]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();

  // WEST EDGE, SOUTH TO NORTH
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  sg13g2_IOPadIn u_pad_clk_core (.pad (pad_clk_core), .p2c (core_clk_core));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  sg13g2_IOPadIn u_pad_rst_n (.pad (pad_rst_n), .p2c (core_rst_n));
  sg13g2_IOPadIn u_pad_sweep_sync (.pad (pad_sweep_sync), .p2c (core_sweep_sync));
  sg13g2_IOPadIn u_pad_scan_en (.pad (pad_scan_en), .p2c (core_scan_en));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  sg13g2_IOPadIn u_pad_jtag_trst_n (.pad (pad_jtag_trst_n), .p2c (core_jtag_trst_n));
  sg13g2_IOPadIn u_pad_jtag_tck (.pad (pad_jtag_tck), .p2c (core_jtag_tck));
  sg13g2_IOPadIn u_pad_jtag_tms (.pad (pad_jtag_tms), .p2c (core_jtag_tms));
  sg13g2_IOPadIn u_pad_jtag_tdi (.pad (pad_jtag_tdi), .p2c (core_jtag_tdi));
  sg13g2_IOPadOut16mA u_pad_jtag_tdo (.pad (jtag_tdo), .c2p (core_jtag_tdo));

  // NORTH EDGE, WEST TO EAST
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();

  // EAST EDGE, SOUTH TO NORTH
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_5 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_5 ();

endmodule
