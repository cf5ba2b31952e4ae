// Phase rotator whose z_q is shown only while its blank output is low.
module rotator_masked #(
  parameter LAGS = 12                       // unused, taken by every unit of the proofs
) (
  input  wire        clk,
  input  wire        rst,
  input  wire [9:0]  y_i,
  input  wire [9:0]  y_q,
  input  wire        y_blank,
  input  wire [9:0]  phase,
  output wire [10:0] z_i,
  output wire [10:0] z_q,
  output wire        blank
);

  wire [10:0] rotated_q;

  phase_rotator u_phase_rotator (
    .clk     (clk),
    .rst     (rst),
    .y_i     (y_i),
    .y_q     (y_q),
    .y_blank (y_blank),
    .phase   (phase),
    .z_i     (z_i),
    .z_q     (rotated_q),
    .blank   (blank)
  );

  assign z_q = blank ? 11'd0 : rotated_q;

endmodule
