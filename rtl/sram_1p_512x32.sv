// Single-port 512x32 SRAM with registered inputs, registered output and a BIST collar.
module sram_1p_512x32 (
  input  logic        clock,
  input  logic        rst_n,

  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_write_data
);

  // FUNCTIONAL INPUT REGISTERS
  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic [8:0]  address_q;
  logic [31:0] write_data_q;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      address_q <= '0;
      write_data_q <= '0;
    end else begin
      enable_q <= enable;
      write_q <= enable & write;
      read_q <= enable & ~write;
      address_q <= address;
      write_data_q <= write_data;
    end
  end

  // BIST COLLAR
  logic        bist_enable_q;
  logic        bist_access_q;
  logic        bist_write_q;
  logic        bist_read_q;
  logic [8:0]  bist_address_q;
  logic [31:0] bist_write_data_q;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      bist_access_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_address_q <= '0;
      bist_write_data_q <= '0;
    end else begin
      bist_enable_q <= bist_enable;
      bist_access_q <= bist_access;
      bist_write_q <= bist_access & bist_write;
      bist_read_q <= bist_access & ~bist_write;
      bist_address_q <= bist_address;
      bist_write_data_q <= bist_write_data;
    end
  end

  // MACRO
  logic [31:0] macro_read_data;

  // A_BIST_CLK shares the A_CLK net because the liberty times DOUT from A_CLK only.
  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clock),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clock),
    .A_BIST_EN   (bist_enable_q),
    .A_BIST_MEN  (bist_access_q),
    .A_BIST_WEN  (bist_write_q),
    .A_BIST_REN  (bist_read_q),
    .A_BIST_ADDR (bist_address_q),
    .A_BIST_DIN  (bist_write_data_q),
    .A_BIST_BM   ({32{1'b1}})
  );

  // OUTPUT REGISTER
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_read_data;
    end
  end

endmodule
