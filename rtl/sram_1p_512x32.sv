// Single-port 512x32 SRAM with registered inputs, registered output and a BIST collar.
module sram_1p_512x32 (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        scan_en,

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
  // The macro reads the address only with enable_q set and the write data only with write_q set, so
  // between accesses both may keep an older value, and their reset values are never read.
  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic [8:0]  address_q;
  logic [31:0] write_data_q;
  logic        address_clock_enable;
  logic        address_clock;
  logic        write_data_clock_enable;
  logic        write_data_clock;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q <= enable & write;
      read_q <= enable & ~write;
    end
  end

  // Input gates
  assign address_clock_enable = enable;
  assign write_data_clock_enable = enable & write;

  clock_gate u_clock_gate_address (
    .clk       (clock),
    .enable    (address_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (address_clock)
  );

  clock_gate u_clock_gate_write_data (
    .clk       (clock),
    .enable    (write_data_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (write_data_clock)
  );

  always_ff @(posedge address_clock or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
    end else begin
      address_q <= address;
    end
  end

  always_ff @(posedge write_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_data_q <= '0;
    end else begin
      write_data_q <= write_data;
    end
  end

  // BIST COLLAR
  // mbist changes the collar's inputs only while it holds bist_enable, so the collar clock follows it.
  // bist_enable_q stays on clock, since it takes the fall of bist_enable after the gate has shut.
  logic        bist_enable_q;
  logic        bist_access_q;
  logic        bist_write_q;
  logic        bist_read_q;
  logic [8:0]  bist_address_q;
  logic [31:0] bist_write_data_q;
  logic        collar_clock_enable;
  logic        collar_clock;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
    end else begin
      bist_enable_q <= bist_enable;
    end
  end

  assign collar_clock_enable = bist_enable;

  clock_gate u_clock_gate_collar (
    .clk       (clock),
    .enable    (collar_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (collar_clock)
  );

  always_ff @(posedge collar_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_access_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_address_q <= '0;
      bist_write_data_q <= '0;
    end else begin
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
  // DOUT changes only at an edge that reads, so read_data loads in the cycle after a functional or a
  // BIST read. The flag comes out of reset set, so the gate is open in reset and the first edge after
  // reset loads DOUT as before.
  logic read_return;
  logic read_data_clock_enable;
  logic read_data_clock;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      read_return <= 1'b1;
    end else begin
      read_return <= read_q | bist_read_q;
    end
  end

  assign read_data_clock_enable = read_return;

  clock_gate u_clock_gate_read_data (
    .clk       (clock),
    .enable    (read_data_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (read_data_clock)
  );

  always_ff @(posedge read_data_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_read_data;
    end
  end

endmodule
