// Cubic Lagrange interpolation of I and Q at a 10-bit fraction, in Horner form.
module farrow_filter (
  input  wire        clk,
  input  wire        rst,
  input  wire [63:0] taps,                  // stage 8, x[m-1+k] as {I, Q} in [16k+15:16k]
  input  wire        taps_blank,
  input  wire [9:0]  fraction,
  output wire [9:0]  y_i,                   // stage 13, 1/4 of an input step
  output wire [9:0]  y_q,
  output reg         blank
);

  // BLANK FLAG, stages 9 to 13
  reg [3:0] blank_delayed;

  always @(posedge clk) begin
    if (rst) begin
      blank_delayed <= 4'hf;
      blank <= 1'b1;
    end else begin
      blank_delayed <= {blank_delayed[2:0], taps_blank};
      blank <= blank_delayed[3];
    end
  end

  // FRACTION, stages 9 to 11
  reg [9:0] mu_9;
  reg [9:0] mu_10;
  reg [9:0] mu_11;

  always @(posedge clk) begin
    mu_9 <= fraction;
    mu_10 <= mu_9;
    mu_11 <= mu_10;
  end

  wire signed [10:0] mu_9_signed = {1'b0, mu_9};
  wire signed [10:0] mu_10_signed = {1'b0, mu_10};
  wire signed [10:0] mu_11_signed = {1'b0, mu_11};

  // Part 0 filters Q (low byte of each tap) and part 1 filters I.
  wire [19:0] y_parts;

  genvar part;
  generate
    for (part = 0; part < 2; part = part + 1) begin : g_part
      wire signed [11:0] a = {{4{taps[8*part+7]}}, taps[8*part+7:8*part]};
      wire signed [11:0] b = {{4{taps[8*part+23]}}, taps[8*part+23:8*part+16]};
      wire signed [11:0] c = {{4{taps[8*part+39]}}, taps[8*part+39:8*part+32]};
      wire signed [11:0] d = {{4{taps[8*part+55]}}, taps[8*part+55:8*part+48]};

      // COEFFICIENTS, stage 9
      wire signed [11:0] k3_sum = 12'sd3 * (b - c) + d - a;
      wire signed [11:0] k2_sum = 12'sd3 * (a + c) - 12'sd6 * b;
      wire signed [11:0] k1_sum = 12'sd6 * c - 12'sd2 * a - 12'sd3 * b - d;
      wire signed [11:0] b6_sum = 12'sd6 * b;

      reg signed [10:0] k3;
      reg signed [11:0] k2_9;
      reg signed [11:0] k1_9;
      reg signed [10:0] b6_9;

      always @(posedge clk) begin
        k3 <= k3_sum[10:0];
        k2_9 <= k2_sum;
        k1_9 <= k1_sum;
        b6_9 <= b6_sum[10:0];
      end

      // v2 = k2 + floor((mu * k3 + 512) / 1024), stage 10
      wire signed [22:0] v2_sum = mu_9_signed * k3 + $signed({k2_9[11], k2_9, 10'd512});

      reg signed [12:0] v2;
      reg signed [11:0] k1_10;
      reg signed [10:0] b6_10;

      always @(posedge clk) begin
        v2 <= v2_sum[22:10];
        k1_10 <= k1_9;
        b6_10 <= b6_9;
      end

      // v1 = k1 + floor((mu * v2 + 512) / 1024), stage 11
      wire signed [23:0] v1_sum = mu_10_signed * v2 + $signed({{2{k1_10[11]}}, k1_10, 10'd512});

      reg signed [12:0] v1;
      reg signed [10:0] b6_11;

      always @(posedge clk) begin
        v1 <= v1_sum[22:10];
        b6_11 <= b6_10;
      end

      // v0 = 6b + floor((mu * v1 + 512) / 1024), stage 12
      wire signed [23:0] v0_sum = mu_11_signed * v1 + $signed({{3{b6_11[10]}}, b6_11, 10'd512});

      reg signed [13:0] v0;

      always @(posedge clk) begin
        v0 <= v0_sum[23:10];
      end

      // y = clamp(floor((4 v0 + 3) / 6), -511, 511), stage 13
      // floor((4 v0 + 3) / 6) equals floor((2 v0 + 1) / 3), which the reciprocal
      // product gives exactly for every 14-bit v0. The limits are tested on v0.
      wire signed [31:0] third = v0 * 32'sd87382 + 32'sd47787;
      wire [9:0] y_value = (v0 >= 14'sd766) ? 10'd511 : (v0 <= -14'sd766) ? 10'h201 : third[26:17];

      reg [9:0] y;

      always @(posedge clk) begin
        y <= blank_delayed[3] ? 10'd0 : y_value;
      end

      assign y_parts[10*part+9:10*part] = y;
    end
  endgenerate

  assign y_q = y_parts[9:0];
  assign y_i = y_parts[19:10];

endmodule
