// Tracker alone, with tracker_data_valid as given or hidden in the first cycle after a reset.
module tracker_reader #(
  parameter LAGS = 12
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         swap_early,
  input  wire         swap,
  input  wire [31:0]  gains,
  input  wire [4:0]   tracker_shift,
  input  wire [31:0]  peak_min,
  input  wire [7:0]   integration_number,
  input  wire [23:0]  length_used,
  output wire         tracker_read,
  output wire [6:0]   tracker_address,
  input  wire         tracker_taken,
  input  wire [63:0]  tracker_data,
  input  wire         tracker_data_valid,
  input  wire [3:0]   delay_load,
  input  wire [3:0]   phase_load,
  input  wire [3:0]   discarded_delay,
  input  wire [3:0]   discarded_phase,
  output wire         apply,
  output wire [3:0]   apply_valid,
  output wire [103:0] apply_xd,
  output wire [63:0]  apply_xp,
  output wire [63:0]  estimate_m,
  output wire [39:0]  estimate_theta,
  output wire [3:0]   estimate_edge,
  output wire [7:0]   estimate_number,
  output wire [23:0]  estimate_length
);

  wire reset_seen;
  wire released;

  release_cycle u_release (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (reset_seen),
    .released   (released)
  );

  // The accumulator holds both swap pulses low in the two cycles after a reset edge.
  wire swap_known = swap & ~(reset_seen | released);
  wire early_known = swap_early & ~(reset_seen | released);

  tracker #(
    .LAGS (LAGS)
  ) u_tracker (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .swap_early         (early_known),
    .swap               (swap_known),
    .gains              (gains),
    .tracker_shift      (tracker_shift),
    .peak_min           (peak_min),
    .integration_number (integration_number),
    .length_used        (length_used),
    .tracker_read       (tracker_read),
    .tracker_address    (tracker_address),
    .tracker_taken      (tracker_taken),
    .tracker_data       (tracker_data),
    .tracker_data_valid (tracker_data_valid),
    .delay_load         (delay_load),
    .phase_load         (phase_load),
    .discarded_delay    (discarded_delay),
    .discarded_phase    (discarded_phase),
    .apply              (apply),
    .apply_valid        (apply_valid),
    .apply_xd           (apply_xd),
    .apply_xp           (apply_xp),
    .estimate_m         (estimate_m),
    .estimate_theta     (estimate_theta),
    .estimate_edge      (estimate_edge),
    .estimate_number    (estimate_number),
    .estimate_length    (estimate_length)
  );

endmodule

// The same, with tracker_data_valid taken as 0 in the first cycle after a reset. The tracker keeps
// its instance name, so that its registers pair with the unmasked one.
module tracker_reader_masked #(
  parameter LAGS = 12
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         swap_early,
  input  wire         swap,
  input  wire [31:0]  gains,
  input  wire [4:0]   tracker_shift,
  input  wire [31:0]  peak_min,
  input  wire [7:0]   integration_number,
  input  wire [23:0]  length_used,
  output wire         tracker_read,
  output wire [6:0]   tracker_address,
  input  wire         tracker_taken,
  input  wire [63:0]  tracker_data,
  input  wire         tracker_data_valid,
  input  wire [3:0]   delay_load,
  input  wire [3:0]   phase_load,
  input  wire [3:0]   discarded_delay,
  input  wire [3:0]   discarded_phase,
  output wire         apply,
  output wire [3:0]   apply_valid,
  output wire [103:0] apply_xd,
  output wire [63:0]  apply_xp,
  output wire [63:0]  estimate_m,
  output wire [39:0]  estimate_theta,
  output wire [3:0]   estimate_edge,
  output wire [7:0]   estimate_number,
  output wire [23:0]  estimate_length
);

  wire reset_seen;
  wire released;

  release_cycle u_release (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (reset_seen),
    .released   (released)
  );

  // The accumulator holds both swap pulses low in the two cycles after a reset edge.
  wire swap_known = swap & ~(reset_seen | released);
  wire early_known = swap_early & ~(reset_seen | released);

  tracker #(
    .LAGS (LAGS)
  ) u_tracker (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .swap_early         (early_known),
    .swap               (swap_known),
    .gains              (gains),
    .tracker_shift      (tracker_shift),
    .peak_min           (peak_min),
    .integration_number (integration_number),
    .length_used        (length_used),
    .tracker_read       (tracker_read),
    .tracker_address    (tracker_address),
    .tracker_taken      (tracker_taken),
    .tracker_data       (tracker_data),
    .tracker_data_valid (tracker_data_valid & ~released),
    .delay_load         (delay_load),
    .phase_load         (phase_load),
    .discarded_delay    (discarded_delay),
    .discarded_phase    (discarded_phase),
    .apply              (apply),
    .apply_valid        (apply_valid),
    .apply_xd           (apply_xd),
    .apply_xp           (apply_xp),
    .estimate_m         (estimate_m),
    .estimate_theta     (estimate_theta),
    .estimate_edge      (estimate_edge),
    .estimate_number    (estimate_number),
    .estimate_length    (estimate_length)
  );

endmodule
