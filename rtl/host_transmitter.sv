// Host frame transmitter: one reply and one record held, sent byte by byte without interleaving.
module host_transmitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_strobe,

  // Replies
  input  logic        reply_request,
  input  logic [5:0]  reply_address,
  input  logic [31:0] reply_value,
  output logic        reply_overrun,

  // Records
  input  logic        record_valid,
  output logic        record_ready,
  input  logic [10:0] record_teeth,
  input  logic [4:0]  record_exponent,
  input  logic [20:0] record_position,
  input  logic [15:0] record_phase,
  input  logic [31:0] record_range,
  input  logic [3:0]  record_flags,
  input  logic [7:0]  record_sequence,
  input  logic [7:0]  record_config_count,
  input  logic        tables_valid,
  output logic        record_take,
  output logic        record_overrun,
  output logic        record_path_idle,

  // Toward the output register
  output logic [7:0]  send_data,
  output logic        send_valid
);

  localparam logic [1:0] NONE   = 2'd0;
  localparam logic [1:0] REPLY  = 2'd1;
  localparam logic [1:0] RECORD = 2'd2;

  localparam logic [7:0] RECORD_HEADER = 8'hA5;

  logic        strobe_late;
  logic        send_step;                  // core cycle ending two cycles after a link edge
  logic        reply_full;
  logic [5:0]  reply_address_held;
  logic [31:0] reply_value_held;
  logic        record_full;
  logic [7:0]  held_sequence;
  logic [3:0]  held_flags;
  logic [7:0]  held_config_count;
  logic [10:0] held_teeth;
  logic [4:0]  held_exponent;
  logic [20:0] held_position;
  logic [15:0] held_phase;
  logic [31:0] held_range;
  logic [1:0]  sending;
  logic [3:0]  index;
  logic        frame_goes_on;
  logic [1:0]  next_kind;
  logic [3:0]  next_index;
  logic        reply_free;
  logic        record_free;
  logic        reply_accept;
  logic        record_accept;
  logic [7:0]  reply_byte;
  logic [7:0]  record_byte;

  // SEND PHASE
  // Bytes toward the link output register change two core cycles after a
  // link edge, so they are stable for two core cycles on each side of the
  // link edge that samples them and never race that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_late <= 1'b0;
      send_step   <= 1'b0;
    end else begin
      strobe_late <= link_strobe;
      send_step   <= strobe_late;
    end
  end

  // FRAME SEQUENCE
  assign frame_goes_on = (sending == REPLY  && index != 4'd4)
                       | (sending == RECORD && index != 4'd15);

  always_comb begin
    if (frame_goes_on) begin
      next_kind  = sending;
      next_index = index + 4'd1;
    end else if (reply_full) begin
      next_kind  = REPLY;
      next_index = 4'd0;
    end else if (record_full) begin
      next_kind  = RECORD;
      next_index = 4'd0;
    end else begin
      next_kind  = NONE;
      next_index = 4'd0;
    end
  end

  assign reply_free  = send_step && next_kind == REPLY  && next_index == 4'd4;
  assign record_free = send_step && next_kind == RECORD && next_index == 4'd15;

  // REPLY SLOT
  assign reply_accept  = reply_request & (~reply_full | reply_free);
  assign reply_overrun = reply_request & reply_full & ~reply_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_full         <= 1'b0;
      reply_address_held <= 6'd0;
      reply_value_held   <= 32'd0;
    end else begin
      if (reply_accept) begin
        reply_full         <= 1'b1;
        reply_address_held <= reply_address;
        reply_value_held   <= reply_value;
      end else if (reply_free) begin
        reply_full <= 1'b0;
      end
    end
  end

  // RECORD SLOT
  assign record_take    = record_valid & record_ready;
  assign record_accept  = record_take & (~record_full | record_free);
  assign record_overrun = record_take & record_full & ~record_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_ready <= 1'b0;
    end else begin
      record_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_full       <= 1'b0;
      held_sequence     <= 8'd0;
      held_flags        <= 4'd0;
      held_config_count <= 8'd0;
      held_teeth        <= 11'd0;
      held_exponent     <= 5'd0;
      held_position     <= 21'd0;
      held_phase        <= 16'd0;
      held_range        <= 32'd0;
    end else begin
      if (record_accept) begin
        record_full       <= 1'b1;
        held_sequence     <= record_sequence;
        held_flags        <= {record_flags[3:1], record_flags[0] | ~tables_valid};
        held_config_count <= record_config_count;
        held_teeth        <= record_teeth;
        held_exponent     <= record_exponent;
        held_position     <= record_position;
        held_phase        <= record_phase;
        held_range        <= record_range;
      end else if (record_free) begin
        record_full <= 1'b0;
      end
    end
  end

  assign record_path_idle = ~record_full & (sending != RECORD);

  // BYTE SELECT
  always_comb begin
    case (next_index[2:0])
      3'd0:    reply_byte = {2'b01, reply_address_held};
      3'd1:    reply_byte = reply_value_held[7:0];
      3'd2:    reply_byte = reply_value_held[15:8];
      3'd3:    reply_byte = reply_value_held[23:16];
      default: reply_byte = reply_value_held[31:24];
    endcase
  end

  always_comb begin
    case (next_index)
      4'd0:    record_byte = RECORD_HEADER;
      4'd1:    record_byte = held_sequence;
      4'd2:    record_byte = {4'd0, held_flags};
      4'd3:    record_byte = held_config_count;
      4'd4:    record_byte = held_teeth[7:0];
      4'd5:    record_byte = {5'd0, held_teeth[10:8]};
      4'd6:    record_byte = {3'd0, held_exponent};
      4'd7:    record_byte = held_position[7:0];
      4'd8:    record_byte = held_position[15:8];
      4'd9:    record_byte = {3'd0, held_position[20:16]};
      4'd10:   record_byte = held_phase[7:0];
      4'd11:   record_byte = held_phase[15:8];
      4'd12:   record_byte = held_range[7:0];
      4'd13:   record_byte = held_range[15:8];
      4'd14:   record_byte = held_range[23:16];
      default: record_byte = held_range[31:24];
    endcase
  end

  // SEND REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending    <= NONE;
      index      <= 4'd0;
      send_data  <= 8'd0;
      send_valid <= 1'b0;
    end else if (send_step) begin
      sending    <= next_kind;
      index      <= next_index;
      send_valid <= next_kind != NONE;
      if (next_kind == REPLY) begin
        send_data <= reply_byte;
      end else if (next_kind == RECORD) begin
        send_data <= record_byte;
      end else begin
        send_data <= 8'd0;
      end
    end
  end

endmodule
