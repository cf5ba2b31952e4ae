// Lag accumulator whose tracker_data_valid is hidden in the first cycle after a reset.
module accumulator_released #(
  parameter LAGS = 12
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        settings_load,
  input  wire [31:0] integration_length,
  input  wire [31:0] gains,
  input  wire [4:0]  tracker_shift,
  input  wire [31:0] peak_min,
  input  wire        readout_request,
  input  wire        readout_running,
  input  wire        readout_sending,
  input  wire        dump_valid,
  input  wire [6:0]  dump_cell,
  input  wire [13:0] dump_re,
  input  wire [13:0] dump_im,
  output wire        drain,
  input  wire        tracker_read,
  input  wire [6:0]  tracker_address,
  output wire        tracker_taken,
  output wire        tracker_data_valid,
  output wire [63:0] tracker_data,
  input  wire        readout_read,
  input  wire [6:0]  readout_address,
  output wire        readout_taken,
  output wire        readout_data_valid,
  output wire [63:0] readout_data,
  output wire        swap,
  output wire        generator_swap,
  output wire        readout_start,
  output wire        readout_abort,
  output wire [7:0]  integration_number,
  output wire [7:0]  finished_number,
  output wire [23:0] length_used,
  output wire        finished_bank_ready,
  output wire [31:0] measured_gains,
  output wire [4:0]  measured_shift,
  output wire [31:0] measured_peak_min,
  output wire [3:0]  finished_saturated
);

  wire released;
  wire data_valid;

  release_cycle u_release (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (),
    .released   (released)
  );

  lag_accumulator #(
    .LAGS (LAGS)
  ) u_lag_accumulator (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .settings_load       (settings_load),
    .integration_length  (integration_length),
    .gains               (gains),
    .tracker_shift       (tracker_shift),
    .peak_min            (peak_min),
    .readout_request     (readout_request),
    .readout_running     (readout_running),
    .readout_sending     (readout_sending),
    .dump_valid          (dump_valid),
    .dump_cell           (dump_cell),
    .dump_re             (dump_re),
    .dump_im             (dump_im),
    .drain               (drain),
    .tracker_read        (tracker_read),
    .tracker_address     (tracker_address),
    .tracker_taken       (tracker_taken),
    .tracker_data_valid  (data_valid),
    .tracker_data        (tracker_data),
    .readout_read        (readout_read),
    .readout_address     (readout_address),
    .readout_taken       (readout_taken),
    .readout_data_valid  (readout_data_valid),
    .readout_data        (readout_data),
    .swap                (swap),
    .generator_swap      (generator_swap),
    .readout_start       (readout_start),
    .readout_abort       (readout_abort),
    .integration_number  (integration_number),
    .finished_number     (finished_number),
    .length_used         (length_used),
    .finished_bank_ready (finished_bank_ready),
    .measured_gains      (measured_gains),
    .measured_shift      (measured_shift),
    .measured_peak_min   (measured_peak_min),
    .finished_saturated  (finished_saturated)
  );

  assign tracker_data_valid = data_valid & ~released;

endmodule
