// Equivalence shell of the 512x32 one-port SRAM macro, for proofs across a change of its interface.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  // EFFECTIVE PORT
  wire        clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  // SEEN AT EACH EDGE
  // A pin that the macro ignores at an edge is seen as 0 there. The toggle counts the edges.
  reg         edge_seen;
  reg         bist_seen;
  reg         delay_seen;
  reg         enable_seen;
  reg         write_seen;
  reg         read_seen;
  reg  [8:0]  address_seen;
  reg  [31:0] mask_seen;
  reg  [31:0] data_seen;

  always @(posedge clock) begin
    edge_seen    <= ~edge_seen;
    bist_seen    <= A_BIST_EN;
    delay_seen   <= A_DLY;
    enable_seen  <= enable;
    write_seen   <= enable & write;
    read_seen    <= enable & read;
    address_seen <= enable & (write | read) ? address : 9'd0;
    mask_seen    <= enable & write ? mask : 32'd0;
    data_seen    <= enable & write ? data & mask : 32'd0;
  end

  sram_1p_512x32_seen u_seen (
    .seen ({edge_seen, bist_seen, delay_seen, enable_seen, write_seen, read_seen, address_seen,
            mask_seen, data_seen})
  );

  // READ DATA
  // Each read, write-through included, loads a value that both designs share, and the output holds
  // between reads.
  wire [31:0] value;
  reg  [31:0] read_data;

  sram_1p_512x32_value u_value (
    .value (value)
  );

  always @(posedge clock) begin
    if (enable & read) read_data <= value;
  end

  assign A_DOUT = read_data;

endmodule
