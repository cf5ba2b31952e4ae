// Combiner, requantizer and lag correlator, the only readers of the lanes' rotated samples.
module lane_readers #(
  parameter LAGS = 12
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire [43:0] lane_i,
  input  wire [43:0] lane_q,
  input  wire [3:0]  lane_blank,
  input  wire        threshold_load,
  input  wire [10:0] threshold_ant,
  input  wire [12:0] threshold_ref,
  input  wire        drain,
  output wire [23:0] sample,
  output wire        blank,
  output wire        dump_valid,
  output wire [6:0]  dump_cell,
  output wire [13:0] dump_re,
  output wire [13:0] dump_im
);

  wire [12:0] sum_i;
  wire [12:0] sum_q;
  wire [7:0]  level_ant_i;
  wire [7:0]  level_ant_q;
  wire [7:0]  level_ref_i;
  wire [7:0]  level_ref_q;
  wire        level_blank;

  combiner u_combiner (
    .clk        (clk),
    .rst        (rst),
    .lane_i     (lane_i),
    .lane_q     (lane_q),
    .lane_blank (lane_blank),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .sample     (sample),
    .blank      (blank)
  );

  requantizer u_requantizer (
    .clk            (clk),
    .rst            (rst),
    .z_i            (lane_i),
    .z_q            (lane_q),
    .sum_i          (sum_i),
    .sum_q          (sum_q),
    .blank          (blank),
    .threshold_load (threshold_load),
    .threshold_ant  (threshold_ant),
    .threshold_ref  (threshold_ref),
    .level_ant_i    (level_ant_i),
    .level_ant_q    (level_ant_q),
    .level_ref_i    (level_ref_i),
    .level_ref_q    (level_ref_q),
    .level_blank    (level_blank)
  );

  lag_correlator #(
    .LAGS (LAGS)
  ) u_lag_correlator (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .level_ant_i (level_ant_i),
    .level_ant_q (level_ant_q),
    .level_ref_i (level_ref_i),
    .level_ref_q (level_ref_q),
    .level_blank (level_blank),
    .drain       (drain),
    .dump_valid  (dump_valid),
    .dump_cell   (dump_cell),
    .dump_re     (dump_re),
    .dump_im     (dump_im)
  );

endmodule

// The same, with each lane's z_q taken as zero while that lane is blanked.
module lane_readers_masked #(
  parameter LAGS = 12
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire [43:0] lane_i,
  input  wire [43:0] lane_q,
  input  wire [3:0]  lane_blank,
  input  wire        threshold_load,
  input  wire [10:0] threshold_ant,
  input  wire [12:0] threshold_ref,
  input  wire        drain,
  output wire [23:0] sample,
  output wire        blank,
  output wire        dump_valid,
  output wire [6:0]  dump_cell,
  output wire [13:0] dump_re,
  output wire [13:0] dump_im
);

  wire [43:0] masked_q;

  genvar a;
  generate
    for (a = 0; a < 4; a = a + 1) begin : g_mask
      assign masked_q[11*a +: 11] = lane_blank[a] ? 11'd0 : lane_q[11*a +: 11];
    end
  endgenerate

  lane_readers #(
    .LAGS (LAGS)
  ) u_readers (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lane_i         (lane_i),
    .lane_q         (masked_q),
    .lane_blank     (lane_blank),
    .threshold_load (threshold_load),
    .threshold_ant  (threshold_ant),
    .threshold_ref  (threshold_ref),
    .drain          (drain),
    .sample         (sample),
    .blank          (blank),
    .dump_valid     (dump_valid),
    .dump_cell      (dump_cell),
    .dump_re        (dump_re),
    .dump_im        (dump_im)
  );

endmodule
