// Equivalence shell of the 256x32 two-port SRAM macro, for proofs across a change of its interface.
// Each port follows the rules of the one-port shell on its own effective clock.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  // PORT A
  wire        a_clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        a_enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_read    = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  reg         a_edge_seen;
  reg         a_bist_seen;
  reg         a_delay_seen;
  reg         a_enable_seen;
  reg         a_write_seen;
  reg         a_read_seen;
  reg  [7:0]  a_address_seen;
  reg  [31:0] a_mask_seen;
  reg  [31:0] a_data_seen;
  wire [31:0] a_value;
  reg  [31:0] a_read_data;

  always @(posedge a_clock) begin
    a_edge_seen    <= ~a_edge_seen;
    a_bist_seen    <= A_BIST_EN;
    a_delay_seen   <= A_DLY;
    a_enable_seen  <= a_enable;
    a_write_seen   <= a_enable & a_write;
    a_read_seen    <= a_enable & a_read;
    a_address_seen <= a_enable & (a_write | a_read) ? a_address : 8'd0;
    a_mask_seen    <= a_enable & a_write ? a_mask : 32'd0;
    a_data_seen    <= a_enable & a_write ? a_data & a_mask : 32'd0;
    if (a_enable & a_read) a_read_data <= a_value;
  end

  sram_2p_256x32_seen u_a_seen (
    .seen ({a_edge_seen, a_bist_seen, a_delay_seen, a_enable_seen, a_write_seen,
            a_read_seen, a_address_seen, a_mask_seen, a_data_seen})
  );

  sram_2p_256x32_value u_a_value (
    .value (a_value)
  );

  assign A_DOUT = a_read_data;

  // PORT B
  wire        b_clock   = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        b_enable  = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_write   = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_read    = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM : B_BM;

  reg         b_edge_seen;
  reg         b_bist_seen;
  reg         b_delay_seen;
  reg         b_enable_seen;
  reg         b_write_seen;
  reg         b_read_seen;
  reg  [7:0]  b_address_seen;
  reg  [31:0] b_mask_seen;
  reg  [31:0] b_data_seen;
  wire [31:0] b_value;
  reg  [31:0] b_read_data;

  always @(posedge b_clock) begin
    b_edge_seen    <= ~b_edge_seen;
    b_bist_seen    <= B_BIST_EN;
    b_delay_seen   <= B_DLY;
    b_enable_seen  <= b_enable;
    b_write_seen   <= b_enable & b_write;
    b_read_seen    <= b_enable & b_read;
    b_address_seen <= b_enable & (b_write | b_read) ? b_address : 8'd0;
    b_mask_seen    <= b_enable & b_write ? b_mask : 32'd0;
    b_data_seen    <= b_enable & b_write ? b_data & b_mask : 32'd0;
    if (b_enable & b_read) b_read_data <= b_value;
  end

  sram_2p_256x32_seen u_b_seen (
    .seen ({b_edge_seen, b_bist_seen, b_delay_seen, b_enable_seen, b_write_seen,
            b_read_seen, b_address_seen, b_mask_seen, b_data_seen})
  );

  sram_2p_256x32_value u_b_value (
    .value (b_value)
  );

  assign B_DOUT = b_read_data;

endmodule
