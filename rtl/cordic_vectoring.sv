// Vectoring CORDIC, one iteration a cycle: magnitude times the CORDIC gain, and angle in turns.
module cordic_vectoring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [15:0] real_part,
  input  logic [15:0] imag_part,
  output logic        done,
  output logic [19:0] magnitude,   // gain 1.6468 and 8 guard steps
  output logic [19:0] angle        // unsigned Q0.20 turns
);

  localparam int ITERATIONS = 16;

  logic signed [20:0] x;
  logic signed [20:0] y;
  logic [19:0]        z;
  logic [3:0]         step;
  logic               running;

  // INPUT SCALING
  logic signed [20:0] x_start;
  logic signed [20:0] y_start;

  assign x_start = {{2{real_part[15]}}, real_part, 3'b000};
  assign y_start = {{2{imag_part[15]}}, imag_part, 3'b000};

  // ANGLE TABLE
  logic [19:0] angle_step;

  always_comb begin
    case (step)
      4'd0:    angle_step = 20'd131072;
      4'd1:    angle_step = 20'd77376;
      4'd2:    angle_step = 20'd40884;
      4'd3:    angle_step = 20'd20753;
      4'd4:    angle_step = 20'd10417;
      4'd5:    angle_step = 20'd5213;
      4'd6:    angle_step = 20'd2607;
      4'd7:    angle_step = 20'd1304;
      4'd8:    angle_step = 20'd652;
      4'd9:    angle_step = 20'd326;
      4'd10:   angle_step = 20'd163;
      4'd11:   angle_step = 20'd81;
      4'd12:   angle_step = 20'd41;
      4'd13:   angle_step = 20'd20;
      4'd14:   angle_step = 20'd10;
      default: angle_step = 20'd5;
    endcase
  end

  // MICRO-ROTATION
  logic signed [20:0] x_shifted;
  logic signed [20:0] y_shifted;
  logic               rotate_down;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign rotate_down = !y[20];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
      step <= '0;
      running <= 1'b0;
      done <= 1'b0;
    end else if (clear) begin
      step <= '0;
      running <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      // Left half-plane: turn by half a turn first, so every angle is within the iterations' reach
      if (x_start[20]) begin
        x <= -x_start;
        y <= -y_start;
        z <= 20'h80000;
      end else begin
        x <= x_start;
        y <= y_start;
        z <= '0;
      end
      step <= '0;
      running <= 1'b1;
      done <= 1'b0;
    end else if (running) begin
      if (rotate_down) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + angle_step;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - angle_step;
      end
      step <= step + 4'd1;
      running <= (step != 4'(ITERATIONS - 1));
      done <= (step == 4'(ITERATIONS - 1));
    end else begin
      done <= 1'b0;
    end
  end

  assign magnitude = x[19:0];
  assign angle = z;

endmodule
