// Behavioural 512x32 single-port wrapper: request registered, array access, read data registered.
module fft_test_sram (
  input  logic        clock,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  input  logic        load_enable,
  input  logic [8:0]  load_address,
  input  logic [31:0] load_data,

  output logic        request_enable,
  output logic        request_write,
  output logic [8:0]  request_address
);

  logic [31:0] memory [512];
  logic [31:0] request_data;
  logic [31:0] data_out;
  logic [31:0] noise = 32'h1234_5678;

  always_ff @(posedge clock) begin
    request_enable <= enable;
    request_write <= write;
    request_address <= address;
    request_data <= write_data;
  end

  // Data out changes to noise on every cycle without a read, so a design that reuses it fails.
  always_ff @(posedge clock) begin
    noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    if (load_enable) begin
      memory[load_address] <= load_data;
    end
    if (request_enable && request_write) begin
      memory[request_address] <= request_data;
    end
    if (request_enable && !request_write) begin
      data_out <= memory[request_address];
    end else begin
      data_out <= noise;
    end
    read_data <= data_out;
  end

endmodule
