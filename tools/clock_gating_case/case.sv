// A reset bypass whose select comes from another clock, as the core's resets have it.
module clock_gating_case #(parameter bit SELECT_ON_CLK = 1'b0) (
  input  logic        clk,
  input  logic        tck,
  input  logic        rst_n,
  input  logic        test_request,
  input  logic        load,
  input  logic [15:0] data,
  output logic [15:0] value
);

  logic test_mode_q;
  logic test_mode;
  logic stage;
  logic released;
  logic domain_rst_n;
  logic load_q;

  if (SELECT_ON_CLK) begin : g_select
    always_ff @(posedge clk or negedge rst_n) if (!rst_n) test_mode_q <= 1'b0; else test_mode_q <= test_request;
  end else begin : g_select
    always_ff @(posedge tck or negedge rst_n) if (!rst_n) test_mode_q <= 1'b0; else test_mode_q <= test_request;
  end

  (* keep *) sg13g2_buf_2 u_test_mode_buf (.X (test_mode), .A (test_mode_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  (* keep *) sg13g2_mux2_1 u_bypass_mux (.X (domain_rst_n), .A0 (released), .A1 (rst_n), .S (test_mode));

  always_ff @(posedge clk or negedge domain_rst_n) begin
    if (!domain_rst_n) load_q <= 1'b0;
    else load_q <= load;
  end

  always_ff @(posedge clk or negedge domain_rst_n) begin
    if (!domain_rst_n) value <= '0;
    else if (load_q) value <= data;
  end

endmodule
