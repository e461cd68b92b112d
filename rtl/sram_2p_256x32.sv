// Two-port 256x32 SRAM, write port A and read port B, with registered ports and a BIST collar on both.
module sram_2p_256x32 (
  input  logic        write_clock,
  input  logic        write_rst_n,
  input  logic        core_clock,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        bist_clock_select,

  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  input  logic        bist_enable,
  input  logic        bist_a_access,
  input  logic        bist_a_write,
  input  logic [7:0]  bist_a_address,
  input  logic [31:0] bist_a_write_data,
  output logic [31:0] bist_a_read_data,
  input  logic        bist_b_access,
  input  logic [7:0]  bist_b_address
);

  // PORT A CLOCK
  logic port_a_clock;

  // BIST runs port A on core_clock so its read data is timed in one domain.
  clock_mux u_write_clock_mux (
    .clock0    (write_clock),
    .clock1    (core_clock),
    .select    (bist_clock_select),
    .clock_out (port_a_clock)
  );

  // PORT A REGISTERS
  // The macro reads address and data only with a_enable_q set, so between writes both may keep an
  // older value, and their reset values are never read. The gate sits after the clock mux, and
  // write_enable is low around every clock switch, since capture is off then.
  logic        a_enable_q;
  logic [7:0]  a_address_q;
  logic [31:0] a_write_data_q;
  logic        port_a_input_clock_enable;
  logic        port_a_input_clock;

  always_ff @(posedge port_a_clock or negedge write_rst_n) begin
    if (!write_rst_n) begin
      a_enable_q <= 1'b0;
    end else begin
      a_enable_q <= write_enable;
    end
  end

  assign port_a_input_clock_enable = write_enable;

  clock_gate u_clock_gate_port_a_input (
    .clk       (port_a_clock),
    .enable    (port_a_input_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (port_a_input_clock)
  );

  always_ff @(posedge port_a_input_clock or negedge write_rst_n) begin
    if (!write_rst_n) begin
      a_address_q <= '0;
      a_write_data_q <= '0;
    end else begin
      a_address_q <= write_address;
      a_write_data_q <= write_data;
    end
  end

  // PORT A COLLAR
  // bist_enable rises four cycles after port A moves to core_clock and falls four cycles before it
  // moves back, so this gate's enable never changes while adc_clk runs through it. a_bist_enable_q
  // stays ungated, since it takes the fall of bist_enable after the gate has shut.
  logic        a_bist_enable_q;
  logic        a_bist_access_q;
  logic        a_bist_write_q;
  logic        a_bist_read_q;
  logic [7:0]  a_bist_address_q;
  logic [31:0] a_bist_write_data_q;
  logic        port_a_collar_clock_enable;
  logic        port_a_collar_clock;

  always_ff @(posedge port_a_clock or negedge write_rst_n) begin
    if (!write_rst_n) begin
      a_bist_enable_q <= 1'b0;
    end else begin
      a_bist_enable_q <= bist_enable;
    end
  end

  assign port_a_collar_clock_enable = bist_enable;

  clock_gate u_clock_gate_port_a_collar (
    .clk       (port_a_clock),
    .enable    (port_a_collar_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (port_a_collar_clock)
  );

  always_ff @(posedge port_a_collar_clock or negedge write_rst_n) begin
    if (!write_rst_n) begin
      a_bist_access_q <= 1'b0;
      a_bist_write_q <= 1'b0;
      a_bist_read_q <= 1'b0;
      a_bist_address_q <= '0;
      a_bist_write_data_q <= '0;
    end else begin
      a_bist_access_q <= bist_a_access;
      a_bist_write_q <= bist_a_access & bist_a_write;
      a_bist_read_q <= bist_a_access & ~bist_a_write;
      a_bist_address_q <= bist_a_address;
      a_bist_write_data_q <= bist_a_write_data;
    end
  end

  // PORT B REGISTERS
  // The macro reads the address only with b_enable_q set, so its reset value is never read.
  logic        b_enable_q;
  logic [7:0]  b_address_q;
  logic        port_b_address_clock_enable;
  logic        port_b_address_clock;

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      b_enable_q <= 1'b0;
    end else begin
      b_enable_q <= read_enable;
    end
  end

  assign port_b_address_clock_enable = read_enable;

  clock_gate u_clock_gate_port_b_address (
    .clk       (core_clock),
    .enable    (port_b_address_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (port_b_address_clock)
  );

  always_ff @(posedge port_b_address_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      b_address_q <= '0;
    end else begin
      b_address_q <= read_address;
    end
  end

  // PORT B COLLAR
  logic        b_bist_enable_q;
  logic        b_bist_access_q;
  logic [7:0]  b_bist_address_q;
  logic        port_b_collar_clock_enable;
  logic        port_b_collar_clock;

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      b_bist_enable_q <= 1'b0;
    end else begin
      b_bist_enable_q <= bist_enable;
    end
  end

  assign port_b_collar_clock_enable = bist_enable;

  clock_gate u_clock_gate_port_b_collar (
    .clk       (core_clock),
    .enable    (port_b_collar_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (port_b_collar_clock)
  );

  always_ff @(posedge port_b_collar_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      b_bist_access_q <= 1'b0;
      b_bist_address_q <= '0;
    end else begin
      b_bist_access_q <= bist_b_access;
      b_bist_address_q <= bist_b_address;
    end
  end

  // MACRO
  logic [31:0] macro_a_read_data;
  logic [31:0] macro_b_read_data;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (port_a_clock),
    .A_MEN       (a_enable_q),
    .A_WEN       (a_enable_q),
    .A_REN       (1'b0),
    .A_ADDR      (a_address_q),
    .A_DIN       (a_write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (port_a_clock),
    .A_BIST_EN   (a_bist_enable_q),
    .A_BIST_MEN  (a_bist_access_q),
    .A_BIST_WEN  (a_bist_write_q),
    .A_BIST_REN  (a_bist_read_q),
    .A_BIST_ADDR (a_bist_address_q),
    .A_BIST_DIN  (a_bist_write_data_q),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (core_clock),
    .B_MEN       (b_enable_q),
    .B_WEN       (1'b0),
    .B_REN       (b_enable_q),
    .B_ADDR      (b_address_q),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (core_clock),
    .B_BIST_EN   (b_bist_enable_q),
    .B_BIST_MEN  (b_bist_access_q),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (b_bist_access_q),
    .B_BIST_ADDR (b_bist_address_q),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // OUTPUT REGISTERS
  // Each DOUT changes only at an edge that reads on its port, and port A reads only in BIST. The
  // flags come out of reset set, so both gates are open in reset and the first edge after reset
  // loads DOUT as before.
  logic a_read_return;
  logic b_read_return;
  logic port_a_read_data_clock_enable;
  logic port_a_read_data_clock;
  logic port_b_read_data_clock_enable;
  logic port_b_read_data_clock;

  always_ff @(posedge port_a_clock or negedge write_rst_n) begin
    if (!write_rst_n) begin
      a_read_return <= 1'b1;
    end else begin
      a_read_return <= a_bist_read_q;
    end
  end

  assign port_a_read_data_clock_enable = a_read_return;

  clock_gate u_clock_gate_port_a_read_data (
    .clk       (port_a_clock),
    .enable    (port_a_read_data_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (port_a_read_data_clock)
  );

  always_ff @(posedge port_a_read_data_clock or negedge write_rst_n) begin
    if (!write_rst_n) begin
      bist_a_read_data <= '0;
    end else begin
      bist_a_read_data <= macro_a_read_data;
    end
  end

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      b_read_return <= 1'b1;
    end else begin
      b_read_return <= b_enable_q | b_bist_access_q;
    end
  end

  assign port_b_read_data_clock_enable = b_read_return;

  clock_gate u_clock_gate_port_b_read_data (
    .clk       (core_clock),
    .enable    (port_b_read_data_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (port_b_read_data_clock)
  );

  always_ff @(posedge port_b_read_data_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_b_read_data;
    end
  end

endmodule
