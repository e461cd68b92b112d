// Host packet receiver: headers, counts and words from the link input register.
module host_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_strobe,
  input  logic [7:0]  byte_data,
  input  logic        byte_valid,
  output logic        write_valid,
  output logic        read_valid,
  output logic [5:0]  address,
  output logic [31:0] write_data,
  output logic        header_error
);

  localparam logic [1:0] HEADER = 2'd0;
  localparam logic [1:0] COUNT  = 2'd1;
  localparam logic [1:0] DATA   = 2'd2;

  logic [1:0]  state;
  logic [7:0]  words_left;                 // words after the current one
  logic [1:0]  byte_index;
  logic [23:0] word_low;
  logic        take;

  // The input register changes only at link edges, so it is stable for the
  // whole link cycle that ends at the strobe edge where it is taken here.
  assign take = link_strobe & byte_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= HEADER;
      words_left   <= 8'd0;
      byte_index   <= 2'd0;
      word_low     <= 24'd0;
      address      <= 6'd0;
      write_data   <= 32'd0;
      write_valid  <= 1'b0;
      read_valid   <= 1'b0;
      header_error <= 1'b0;
    end else begin
      write_valid  <= 1'b0;
      read_valid   <= 1'b0;
      header_error <= 1'b0;

      if (take) begin
        case (state)

          // HEADER
          HEADER: begin
            if (byte_data[7:6] == 2'b01) begin
              address <= byte_data[5:0];
              state   <= COUNT;
            end else if (byte_data[7:6] == 2'b10) begin
              address    <= byte_data[5:0];
              read_valid <= 1'b1;
            end else begin
              header_error <= 1'b1;
            end
          end

          // COUNT
          COUNT: begin
            words_left <= byte_data;
            byte_index <= 2'd0;
            state      <= DATA;
          end

          // WORDS
          default: begin
            if (byte_index == 2'd3) begin
              write_data  <= {byte_data, word_low};
              write_valid <= 1'b1;
              if (words_left == 8'd0) begin
                state <= HEADER;
              end
              words_left <= words_left - 8'd1;
            end else begin
              word_low <= {byte_data, word_low[23:8]};
            end
            byte_index <= byte_index + 2'd1;
          end

        endcase
      end
    end
  end

endmodule
