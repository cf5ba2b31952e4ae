// Status generator alone, with tracker_data_valid as given or hidden in the first cycle after a reset.
module status_reader #(
  parameter LAGS = 12
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         blank,
  input  wire         apply,
  input  wire [3:0]   estimate_valid,
  input  wire [3:0]   estimate_edge,
  input  wire [63:0]  estimate_m,
  input  wire [39:0]  estimate_theta,
  input  wire [103:0] estimate_xd,
  input  wire [63:0]  estimate_xp,
  input  wire [7:0]   estimate_number,
  input  wire [23:0]  estimate_length,
  input  wire [3:0]   discarded_delay,
  input  wire [3:0]   discarded_phase,
  input  wire         swap,
  input  wire         readout_start,
  input  wire         readout_abort,
  input  wire [7:0]   finished_number,
  input  wire [3:0]   finished_saturated,
  output wire         readout_running,
  output wire         readout_sending,
  output wire         readout_read,
  output wire [6:0]   readout_address,
  input  wire         readout_taken,
  input  wire [63:0]  readout_data,
  input  wire         readout_data_valid,
  input  wire [63:0]  tracker_data,
  input  wire         tracker_data_valid,
  output wire         status_valid,
  output wire [23:0]  status_word
);

  wire reset_seen;
  wire released;

  release_cycle u_release (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (reset_seen),
    .released   (released)
  );

  // The accumulator holds swap low in the two cycles after a reset edge.
  wire swap_known = swap & ~(reset_seen | released);

  status_generator #(
    .LAGS (LAGS)
  ) u_status_generator (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .blank              (blank),
    .apply              (apply),
    .estimate_valid     (estimate_valid),
    .estimate_edge      (estimate_edge),
    .estimate_m         (estimate_m),
    .estimate_theta     (estimate_theta),
    .estimate_xd        (estimate_xd),
    .estimate_xp        (estimate_xp),
    .estimate_number    (estimate_number),
    .estimate_length    (estimate_length),
    .discarded_delay    (discarded_delay),
    .discarded_phase    (discarded_phase),
    .swap               (swap_known),
    .readout_start      (readout_start),
    .readout_abort      (readout_abort),
    .finished_number    (finished_number),
    .finished_saturated (finished_saturated),
    .readout_running    (readout_running),
    .readout_sending    (readout_sending),
    .readout_read       (readout_read),
    .readout_address    (readout_address),
    .readout_taken      (readout_taken),
    .readout_data       (readout_data),
    .readout_data_valid (readout_data_valid),
    .tracker_data       (tracker_data),
    .tracker_data_valid (tracker_data_valid),
    .status_valid       (status_valid),
    .status_word        (status_word)
  );

endmodule

// The same, with tracker_data_valid taken as 0 in the first cycle after a reset.
module status_reader_masked #(
  parameter LAGS = 12
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         blank,
  input  wire         apply,
  input  wire [3:0]   estimate_valid,
  input  wire [3:0]   estimate_edge,
  input  wire [63:0]  estimate_m,
  input  wire [39:0]  estimate_theta,
  input  wire [103:0] estimate_xd,
  input  wire [63:0]  estimate_xp,
  input  wire [7:0]   estimate_number,
  input  wire [23:0]  estimate_length,
  input  wire [3:0]   discarded_delay,
  input  wire [3:0]   discarded_phase,
  input  wire         swap,
  input  wire         readout_start,
  input  wire         readout_abort,
  input  wire [7:0]   finished_number,
  input  wire [3:0]   finished_saturated,
  output wire         readout_running,
  output wire         readout_sending,
  output wire         readout_read,
  output wire [6:0]   readout_address,
  input  wire         readout_taken,
  input  wire [63:0]  readout_data,
  input  wire         readout_data_valid,
  input  wire [63:0]  tracker_data,
  input  wire         tracker_data_valid,
  output wire         status_valid,
  output wire [23:0]  status_word
);

  wire reset_seen;
  wire released;

  release_cycle u_release (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (reset_seen),
    .released   (released)
  );

  // The accumulator holds swap low in the two cycles after a reset edge.
  wire swap_known = swap & ~(reset_seen | released);

  status_generator #(
    .LAGS (LAGS)
  ) u_status_generator (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .blank              (blank),
    .apply              (apply),
    .estimate_valid     (estimate_valid),
    .estimate_edge      (estimate_edge),
    .estimate_m         (estimate_m),
    .estimate_theta     (estimate_theta),
    .estimate_xd        (estimate_xd),
    .estimate_xp        (estimate_xp),
    .estimate_number    (estimate_number),
    .estimate_length    (estimate_length),
    .discarded_delay    (discarded_delay),
    .discarded_phase    (discarded_phase),
    .swap               (swap_known),
    .readout_start      (readout_start),
    .readout_abort      (readout_abort),
    .finished_number    (finished_number),
    .finished_saturated (finished_saturated),
    .readout_running    (readout_running),
    .readout_sending    (readout_sending),
    .readout_read       (readout_read),
    .readout_address    (readout_address),
    .readout_taken      (readout_taken),
    .readout_data       (readout_data),
    .readout_data_valid (readout_data_valid),
    .tracker_data       (tracker_data),
    .tracker_data_valid (tracker_data_valid & ~released),
    .status_valid       (status_valid),
    .status_word        (status_word)
  );

endmodule
