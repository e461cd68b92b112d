// Point intake into the input buffer, kept behind the pass 1 reads.
module fft_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        intake_clear,   // drops points of an abandoned sweep
  input  logic        active,

  input  logic        point_valid,
  output logic        point_ready,
  input  logic [15:0] point_value,
  input  logic [10:0] point_index,

  input  logic        sweep_taken,
  input  logic        transform_start,
  input  logic        input_read,
  input  logic [8:0]  input_read_word,

  output logic        point_held,
  output logic        input_large,
  output logic        input_medium,

  output logic        input0_enable,
  output logic        input0_write,
  output logic [8:0]  input0_address,
  output logic [31:0] input0_write_data,
  output logic        input1_enable,
  output logic        input1_write,
  output logic [8:0]  input1_address,
  output logic [31:0] input1_write_data
);

  logic [15:0] held_value;
  logic [10:0] held_index;
  logic        point_taken;
  logic        write_now;

  assign point_ready = active && !point_held;
  assign point_taken = point_valid && point_ready && !clear && !intake_clear;

  // HELD POINT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_held <= 1'b0;
      held_value <= '0;
      held_index <= '0;
    end else if (clear || intake_clear) begin
      point_held <= 1'b0;
    end else if (point_taken) begin
      point_held <= 1'b1;
      held_value <= point_value;
      held_index <= point_index;
    end else if (write_now) begin
      point_held <= 1'b0;
    end
  end

  // READ-AHEAD GUARD
  // A point goes into a word only after pass 1 has issued its read of that word, since the word
  // still holds a point of the transform being started.
  logic       input_locked;
  logic [9:0] words_read;

  assign write_now = point_held && !clear && !intake_clear && !input_read && (!input_locked || ({1'b0, held_index[9:1]} < words_read));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_locked <= 1'b0;
      words_read <= '0;
    end else if (clear) begin
      input_locked <= 1'b0;
    end else if (transform_start) begin
      input_locked <= 1'b1;
      words_read <= '0;
    end else if (input_read) begin
      input_locked <= (words_read != 10'd511);
      words_read <= words_read + 10'd1;
    end
  end

  // INPUT MAGNITUDE CLASS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_large <= 1'b0;
      input_medium <= 1'b0;
    end else if (clear || intake_clear || sweep_taken) begin
      input_large <= 1'b0;
      input_medium <= 1'b0;
    end else if (point_taken) begin
      input_large <= input_large | (point_value[15] ^ point_value[14]);
      input_medium <= input_medium | (point_value[14] ^ point_value[13]);
    end
  end

  // WORD MERGE
  // Each point rewrites its whole word, with the other half taken from the last word written
  // when that was the same word, and zero otherwise.
  logic        last_valid;
  logic        last_half;
  logic [8:0]  last_word;
  logic [31:0] last_data;
  logic [31:0] base_data;
  logic [31:0] merged_data;

  assign base_data = (last_valid && last_half == held_index[10] && last_word == held_index[9:1]) ? last_data : 32'd0;
  assign merged_data = held_index[0] ? {held_value, base_data[15:0]} : {base_data[31:16], held_value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_half <= 1'b0;
      last_word <= '0;
      last_data <= '0;
    end else if (clear || intake_clear || sweep_taken) begin
      last_valid <= 1'b0;
    end else if (write_now) begin
      last_valid <= 1'b1;
      last_half <= held_index[10];
      last_word <= held_index[9:1];
      last_data <= merged_data;
    end
  end

  // PORT REGISTERS
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input0_enable <= 1'b0;
      input0_write <= 1'b0;
      input1_enable <= 1'b0;
      input1_write <= 1'b0;
      input0_address <= '0;
      input1_address <= '0;
      write_data <= '0;
    end else begin
      input0_enable <= input_read || (write_now && !held_index[10]);
      input0_write <= write_now && !held_index[10];
      input1_enable <= input_read || (write_now && held_index[10]);
      input1_write <= write_now && held_index[10];
      input0_address <= input_read ? input_read_word : held_index[9:1];
      input1_address <= input_read ? input_read_word : held_index[9:1];
      if (write_now) begin
        write_data <= merged_data;
      end
    end
  end

  assign input0_write_data = write_data;
  assign input1_write_data = write_data;

endmodule
