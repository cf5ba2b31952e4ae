// Four-antenna delay-tracking combiner with lag correlator, tracker and in-band status.
module gonzales_fsc #(
  parameter LAGS = 12,
  parameter integer DELAY_DEPTH = 512      // delay buffer samples: 512, or 1024 in the long-baseline derivative
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ant0_tvalid,
  input  wire [15:0] ant0_tdata,
  input  wire [1:0]  ant0_tuser,
  input  wire        ant1_tvalid,
  input  wire [15:0] ant1_tdata,
  input  wire [1:0]  ant1_tuser,
  input  wire        ant2_tvalid,
  input  wire [15:0] ant2_tdata,
  input  wire [1:0]  ant2_tuser,
  input  wire        ant3_tvalid,
  input  wire [15:0] ant3_tdata,
  input  wire [1:0]  ant3_tuser,
  output wire        out_tvalid,
  output wire [23:0] out_tdata,
  output wire [1:0]  out_tuser,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // The chains are stitched after placement.
  assign scan_out = 8'd0;

  // RESET
  localparam RESET_INPUTS = 4;
  localparam RESET_COMBINER = 5;
  localparam RESET_REQUANTIZER = 6;
  localparam RESET_CORRELATOR = 7;
  localparam RESET_ACCUMULATOR = 8;
  localparam RESET_TRACKER = 9;
  localparam RESET_CONFIG = 10;
  localparam RESET_STATUS = 11;
  localparam RESET_OUTPUT = 12;

  wire [12:0] rst;

  reset_tree #(
    .COPIES (13)
  ) u_reset_tree (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // ANTENNA PORTS
  wire [3:0]  ant_tvalid = {ant3_tvalid, ant2_tvalid, ant1_tvalid, ant0_tvalid};
  wire [63:0] ant_tdata = {ant3_tdata, ant2_tdata, ant1_tdata, ant0_tdata};
  wire [7:0]  ant_tuser = {ant3_tuser, ant2_tuser, ant1_tuser, ant0_tuser};

  // CONFIGURATION
  wire        config_valid;                // stage 0
  wire        config_separator;
  wire [15:0] config_data;
  wire [3:0]  delay_load;                  // stage 3
  wire [31:0] delay_value;
  wire [31:0] delay_rate;
  wire [3:0]  phase_load;
  wire [31:0] phase_value;
  wire [31:0] phase_rate;
  wire        threshold_load;              // stage 17
  wire [10:0] threshold_ant;
  wire [12:0] threshold_ref;
  wire        settings_load;               // stage 18
  wire [31:0] integration_length;
  wire [31:0] gains;
  wire [4:0]  tracker_shift;
  wire [31:0] peak_min;
  wire        readout_request;

  config_parser u_config_parser (
    .clk                (clk),
    .rst                (rst[RESET_CONFIG]),
    .scan_en            (scan_en),
    .config_valid       (config_valid),
    .config_separator   (config_separator),
    .config_data        (config_data),
    .delay_load         (delay_load),
    .delay_value        (delay_value),
    .delay_rate         (delay_rate),
    .phase_load         (phase_load),
    .phase_value        (phase_value),
    .phase_rate         (phase_rate),
    .threshold_load     (threshold_load),
    .threshold_ant      (threshold_ant),
    .threshold_ref      (threshold_ref),
    .settings_load      (settings_load),
    .integration_length (integration_length),
    .gains              (gains),
    .tracker_shift      (tracker_shift),
    .peak_min           (peak_min),
    .readout_request    (readout_request)
  );

  // LANES
  wire         generator_swap;             // stage 3 of the swap position
  wire         apply;                      // stage 3 of the apply position
  wire [3:0]   apply_valid;
  wire [103:0] apply_xd;
  wire [63:0]  apply_xp;
  wire [3:0]   discarded_delay;
  wire [3:0]   discarded_phase;
  wire [43:0]  lane_i;                     // stage 15
  wire [43:0]  lane_q;
  wire [3:0]   lane_blank;

  // The release's lanes are g_lane and the long-baseline derivative's g_deep_lane, with the
  // same body but for the delay generator's clamp and the delay buffer. Any other depth has
  // no lanes, and its instance of a module that does not exist stops elaboration.
  localparam LANES = (DELAY_DEPTH == 512) ? 4 : 0;
  localparam DEEP_LANES = (DELAY_DEPTH == 1024) ? 4 : 0;
  localparam DELAY_BITS = (DELAY_DEPTH == 1024) ? 10 : 9;

  genvar a;
  generate
    for (a = 0; a < LANES; a = a + 1) begin : g_lane
      wire [7:0]  sample_i;                // stage 0
      wire [7:0]  sample_q;
      wire        lane_config_valid;
      wire        lane_config_separator;
      wire [15:0] lane_config_data;
      wire [DELAY_BITS-1:0] delay;         // stage 3
      wire [9:0]  fraction;
      wire [9:0]  phase;
      wire [63:0] taps;                    // stage 8
      wire        taps_blank;
      wire [9:0]  taps_fraction;
      wire [9:0]  taps_phase;
      wire [9:0]  y_i;                     // stage 13
      wire [9:0]  y_q;
      wire        y_blank;

      input_port #(
        .ANT (a)
      ) u_input_port (
        .clk              (clk),
        .rst              (rst[RESET_INPUTS]),
        .tvalid           (ant_tvalid[a]),
        .tdata            (ant_tdata[16*a +: 16]),
        .tuser            (ant_tuser[2*a +: 2]),
        .sample_i         (sample_i),
        .sample_q         (sample_q),
        .config_valid     (lane_config_valid),
        .config_separator (lane_config_separator),
        .config_data      (lane_config_data)
      );

      delay_generator u_delay_generator (
        .clk             (clk),
        .rst             (rst[a]),
        .scan_en         (scan_en),
        .delay_load      (delay_load[a]),
        .delay_value     (delay_value),
        .delay_rate      (delay_rate),
        .phase_load      (phase_load[a]),
        .phase_value     (phase_value),
        .phase_rate      (phase_rate),
        .swap            (generator_swap),
        .apply           (apply),
        .apply_valid     (apply_valid[a]),
        .apply_xd        (apply_xd[26*a +: 26]),
        .apply_xp        (apply_xp[16*a +: 16]),
        .delay           (delay),
        .fraction        (fraction),
        .phase           (phase),
        .discarded_delay (discarded_delay[a]),
        .discarded_phase (discarded_phase[a])
      );

      delay_buffer u_delay_buffer (
        .clk           (clk),
        .rst           (rst[a]),
        .scan_en       (scan_en),
        .sample_i      (sample_i),
        .sample_q      (sample_q),
        .delay         (delay),
        .fraction      (fraction),
        .phase         (phase),
        .taps          (taps),
        .taps_blank    (taps_blank),
        .taps_fraction (taps_fraction),
        .taps_phase    (taps_phase)
      );

      farrow_filter u_farrow_filter (
        .clk        (clk),
        .rst        (rst[a]),
        .taps       (taps),
        .taps_blank (taps_blank),
        .fraction   (taps_fraction),
        .y_i        (y_i),
        .y_q        (y_q),
        .blank      (y_blank)
      );

      phase_rotator u_phase_rotator (
        .clk     (clk),
        .rst     (rst[a]),
        .y_i     (y_i),
        .y_q     (y_q),
        .y_blank (y_blank),
        .phase   (taps_phase),
        .z_i     (lane_i[11*a +: 11]),
        .z_q     (lane_q[11*a +: 11]),
        .blank   (lane_blank[a])
      );

      if (a == 0) begin : g_config
        assign config_valid = lane_config_valid;
        assign config_separator = lane_config_separator;
        assign config_data = lane_config_data;
      end
    end

    for (a = 0; a < DEEP_LANES; a = a + 1) begin : g_deep_lane
      wire [7:0]  sample_i;                // stage 0
      wire [7:0]  sample_q;
      wire        lane_config_valid;
      wire        lane_config_separator;
      wire [15:0] lane_config_data;
      wire [DELAY_BITS-1:0] delay;         // stage 3
      wire [9:0]  fraction;
      wire [9:0]  phase;
      wire [63:0] taps;                    // stage 8
      wire        taps_blank;
      wire [9:0]  taps_fraction;
      wire [9:0]  taps_phase;
      wire [9:0]  y_i;                     // stage 13
      wire [9:0]  y_q;
      wire        y_blank;

      input_port #(
        .ANT (a)
      ) u_input_port (
        .clk              (clk),
        .rst              (rst[RESET_INPUTS]),
        .tvalid           (ant_tvalid[a]),
        .tdata            (ant_tdata[16*a +: 16]),
        .tuser            (ant_tuser[2*a +: 2]),
        .sample_i         (sample_i),
        .sample_q         (sample_q),
        .config_valid     (lane_config_valid),
        .config_separator (lane_config_separator),
        .config_data      (lane_config_data)
      );

      delay_generator #(
        .MAX_DELAY  (1000),
        .DELAY_BITS (DELAY_BITS)
      ) u_delay_generator (
        .clk             (clk),
        .rst             (rst[a]),
        .scan_en         (scan_en),
        .delay_load      (delay_load[a]),
        .delay_value     (delay_value),
        .delay_rate      (delay_rate),
        .phase_load      (phase_load[a]),
        .phase_value     (phase_value),
        .phase_rate      (phase_rate),
        .swap            (generator_swap),
        .apply           (apply),
        .apply_valid     (apply_valid[a]),
        .apply_xd        (apply_xd[26*a +: 26]),
        .apply_xp        (apply_xp[16*a +: 16]),
        .delay           (delay),
        .fraction        (fraction),
        .phase           (phase),
        .discarded_delay (discarded_delay[a]),
        .discarded_phase (discarded_phase[a])
      );

      delay_buffer_deep u_delay_buffer (
        .clk           (clk),
        .rst           (rst[a]),
        .scan_en       (scan_en),
        .sample_i      (sample_i),
        .sample_q      (sample_q),
        .delay         (delay),
        .fraction      (fraction),
        .phase         (phase),
        .taps          (taps),
        .taps_blank    (taps_blank),
        .taps_fraction (taps_fraction),
        .taps_phase    (taps_phase)
      );

      farrow_filter u_farrow_filter (
        .clk        (clk),
        .rst        (rst[a]),
        .taps       (taps),
        .taps_blank (taps_blank),
        .fraction   (taps_fraction),
        .y_i        (y_i),
        .y_q        (y_q),
        .blank      (y_blank)
      );

      phase_rotator u_phase_rotator (
        .clk     (clk),
        .rst     (rst[a]),
        .y_i     (y_i),
        .y_q     (y_q),
        .y_blank (y_blank),
        .phase   (taps_phase),
        .z_i     (lane_i[11*a +: 11]),
        .z_q     (lane_q[11*a +: 11]),
        .blank   (lane_blank[a])
      );

      if (a == 0) begin : g_config
        assign config_valid = lane_config_valid;
        assign config_separator = lane_config_separator;
        assign config_data = lane_config_data;
      end
    end

    if (LANES + DEEP_LANES == 0) begin : g_depth_check
      delay_depth_must_be_512_or_1024 u_depth_check ();
    end
  endgenerate

  // COMBINED STREAM
  wire [12:0] sum_i;                       // stage 16
  wire [12:0] sum_q;
  wire [23:0] sample;
  wire        blank;

  combiner u_combiner (
    .clk        (clk),
    .rst        (rst[RESET_COMBINER]),
    .lane_i     (lane_i),
    .lane_q     (lane_q),
    .lane_blank (lane_blank),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .sample     (sample),
    .blank      (blank)
  );

  // CORRELATOR
  wire [7:0]  level_ant_i;                 // stage 17
  wire [7:0]  level_ant_q;
  wire [7:0]  level_ref_i;
  wire [7:0]  level_ref_q;
  wire        level_blank;
  wire        drain;                       // stage 18
  wire        dump_valid;                  // stage 20
  wire [6:0]  dump_cell;
  wire [13:0] dump_re;
  wire [13:0] dump_im;

  requantizer u_requantizer (
    .clk            (clk),
    .rst            (rst[RESET_REQUANTIZER]),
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
    .rst         (rst[RESET_CORRELATOR]),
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

  // INTEGRATION CONTROL AND LAG SUMS
  wire        readout_running;
  wire        readout_sending;
  wire        tracker_read;
  wire [6:0]  tracker_address;
  wire        tracker_taken;
  wire        tracker_data_valid;
  wire [63:0] tracker_data;
  wire        readout_read;
  wire [6:0]  readout_address;
  wire        readout_taken;
  wire        readout_data_valid;
  wire [63:0] readout_data;
  wire        swap;                        // stage 18
  wire        readout_start;
  wire        readout_abort;
  wire [7:0]  integration_number;          // unused, packets carry finished_number
  wire [7:0]  finished_number;
  wire [23:0] length_used;
  wire        finished_bank_ready;
  wire [3:0]  finished_saturated;
  wire [31:0] measured_gains;
  wire [4:0]  measured_shift;
  wire [31:0] measured_peak_min;

  lag_accumulator #(
    .LAGS (LAGS)
  ) u_lag_accumulator (
    .clk                 (clk),
    .rst                 (rst[RESET_ACCUMULATOR]),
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
    .tracker_data_valid  (tracker_data_valid),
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

  // TRACKER
  wire [63:0] estimate_m;
  wire [39:0] estimate_theta;
  wire [3:0]  estimate_edge;
  wire [7:0]  estimate_number;
  wire [23:0] estimate_length;

  tracker #(
    .LAGS (LAGS)
  ) u_tracker (
    .clk                (clk),
    .rst                (rst[RESET_TRACKER]),
    .scan_en            (scan_en),
    .swap_early         (generator_swap),
    .swap               (swap),
    .gains              (measured_gains),
    .tracker_shift      (measured_shift),
    .peak_min           (measured_peak_min),
    .integration_number (finished_number),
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

  // STATUS AND OUTPUT
  wire        status_valid;                // stage 18
  wire [23:0] status_word;

  status_generator #(
    .LAGS (LAGS)
  ) u_status_generator (
    .clk                (clk),
    .rst                (rst[RESET_STATUS]),
    .scan_en            (scan_en),
    .blank              (blank),
    .apply              (apply),
    .estimate_valid     (apply_valid),
    .estimate_edge      (estimate_edge),
    .estimate_m         (estimate_m),
    .estimate_theta     (estimate_theta),
    .estimate_xd        (apply_xd),
    .estimate_xp        (apply_xp),
    .estimate_number    (estimate_number),
    .estimate_length    (estimate_length),
    .discarded_delay    (discarded_delay),
    .discarded_phase    (discarded_phase),
    .swap               (swap),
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

  output_stage u_output_stage (
    .clk          (clk),
    .rst          (rst[RESET_OUTPUT]),
    .sample       (sample),
    .blank        (blank),
    .status_valid (status_valid),
    .status_word  (status_word),
    .out_tvalid   (out_tvalid),
    .out_tdata    (out_tdata),
    .out_tuser    (out_tuser)
  );

endmodule
