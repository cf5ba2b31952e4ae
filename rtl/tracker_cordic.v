// Vectoring CORDIC for the phase of the peak lag sum, one iteration in two cycles.
module tracker_cordic (
  input  wire        clk,
  input  wire        rst,
  input  wire        start,
  input  wire [15:0] x_in,
  input  wire [15:0] y_in,
  output wire [9:0]  theta,          // 1/1024 turn, two's complement
  output wire        busy
);

  reg signed [18:0] x;
  reg signed [18:0] y;
  reg [15:0]        z;
  reg [3:0]         iteration;
  reg               running;
  reg               adding;                  // second cycle of an iteration

  // ANGLE TABLE
  reg [15:0] angle;

  always @(*) begin
    case (iteration)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      default: angle = 16'd1;
    endcase
  end

  // ROTATION
  // The shift by the iteration count is registered before the add, so the barrel shifter
  // and the adder each have a cycle of their own.
  wire signed [18:0] x_start = {{3{x_in[15]}}, x_in};
  wire signed [18:0] y_start = {{3{y_in[15]}}, y_in};
  reg  signed [18:0] x_step;
  reg  signed [18:0] y_step;
  reg         [15:0] angle_step;
  reg                rotate_down;

  assign busy = running;

  always @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      adding <= 1'b0;
      iteration <= 4'd0;
    end else if (start) begin
      running <= 1'b1;
      adding <= 1'b0;
      iteration <= 4'd0;
    end else if (running) begin
      adding <= ~adding;
      if (adding) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'd13) begin
          running <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      if (x_in[15]) begin
        x <= -x_start;
        y <= -y_start;
        z <= 16'd32768;
      end else begin
        x <= x_start;
        y <= y_start;
        z <= 16'd0;
      end
    end else if (running && !adding) begin
      x_step <= x >>> iteration;
      y_step <= y >>> iteration;
      angle_step <= angle;
      rotate_down <= ~y[18];
    end else if (running) begin
      if (rotate_down) begin
        x <= x + y_step;
        y <= y - x_step;
        z <= z + angle_step;
      end else begin
        x <= x - y_step;
        y <= y + x_step;
        z <= z - angle_step;
      end
    end
  end

  // Round to 1/1024 turn
  wire [15:0] z_rounded = z + 16'd32;

  assign theta = z_rounded[15:6];

endmodule
