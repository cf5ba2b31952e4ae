// Delay and phase tracker run on the finished lag-sum bank after every swap.
module tracker #(
  parameter LAGS = 16
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // Integration control
  input  wire         swap_early,            // stage 3 of the swap position
  input  wire         swap,                  // stage 18 of the swap position
  input  wire [31:0]  gains,                 // settings of the integration that ends at the swap
  input  wire [4:0]   tracker_shift,
  input  wire [31:0]  peak_min,
  input  wire [7:0]   integration_number,    // number of the integration that ends at the swap
  input  wire [23:0]  length_used,

  // Lag-sum reads
  output reg          tracker_read,          // held until tracker_taken
  output reg  [6:0]   tracker_address,
  input  wire         tracker_taken,
  input  wire [63:0]  tracker_data,          // {re, im}, two cycles after tracker_taken
  input  wire         tracker_data_valid,

  // Correction state
  input  wire [3:0]   delay_load,            // stage 3 commits
  input  wire [3:0]   phase_load,
  input  wire [3:0]   discarded_delay,       // valid from the cycle after the apply pulse
  input  wire [3:0]   discarded_phase,
  output reg          apply,                 // stage 3 of s+1024
  output wire [3:0]   apply_valid,
  output wire [103:0] apply_xd,
  output wire [63:0]  apply_xp,

  // Estimates, stable from the apply pulse until the next run
  output wire [63:0]  estimate_m,
  output wire [39:0]  estimate_theta,
  output wire [3:0]   estimate_edge,
  output reg  [7:0]   estimate_number,
  output reg  [23:0]  estimate_length
);

  localparam HALF = LAGS / 2;
  localparam APPLY_COUNT = 10'd1007;         // swap at stage 18 to apply at stage 3, 1024 positions on
  localparam LAST_COUNT = 10'd1023;

  localparam READ = 3'd0;
  localparam SOLVE = 3'd1;
  localparam WAIT = 3'd2;
  localparam KALMAN = 3'd3;
  localparam DONE = 3'd4;

  // RUN CONTROL
  reg       running;
  reg [9:0] count;

  always @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      count <= 10'd0;
      apply <= 1'b0;
    end else begin
      apply <= running && count == APPLY_COUNT;
      if (swap) begin
        running <= 1'b1;
        count <= 10'd0;
      end else if (running) begin
        count <= count + 10'd1;
        if (count == LAST_COUNT) begin
          running <= 1'b0;
        end
      end
    end
  end

  // The read of cell 0 is requested for the tracker slot of the swap position itself, the
  // first one that reads the new finished bank, so the status generator can take the same
  // lag sum for a readout that starts at the swap.
  reg [3:0] early_count;

  always @(posedge clk) begin
    if (rst) begin
      early_count <= 4'd0;
    end else if (swap_early) begin
      early_count <= 4'd14;
    end else if (early_count != 4'd0) begin
      early_count <= early_count - 4'd1;
    end
  end

  wire early_read = early_count == 4'd1;
  wire run_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (rst | swap | running | early_read),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // RUN SETTINGS
  reg [7:0]  alpha_d;
  reg [7:0]  beta_d;
  reg [7:0]  alpha_p;
  reg [7:0]  beta_p;
  reg [4:0]  shift;
  reg [31:0] threshold;

  always @(posedge run_clk) begin
    if (rst) begin
      alpha_d <= 8'd0;
      beta_d <= 8'd0;
      alpha_p <= 8'd0;
      beta_p <= 8'd0;
      shift <= 5'd0;
      threshold <= 32'd0;
      estimate_number <= 8'd0;
      estimate_length <= 24'd0;
    end else if (swap) begin
      alpha_d <= gains[7:0];
      beta_d <= gains[15:8];
      alpha_p <= gains[23:16];
      beta_p <= gains[31:24];
      shift <= tracker_shift;
      threshold <= peak_min;
      estimate_number <= integration_number;
      estimate_length <= length_used;
    end
  end

  // SEQUENCE
  reg [2:0] state;
  reg [1:0] antenna;
  reg [4:0] lag_requested;
  reg [4:0] lag_compared;
  reg [3:0] step;

  wire [6:0] first_cell = antenna * LAGS;
  wire [4:0] lag_next = lag_requested + {4'd0, tracker_taken};
  wire       last_lag_compared;
  wire divider_busy;
  wire cordic_busy;

  always @(posedge run_clk) begin
    if (rst || swap) begin
      state <= READ;
      antenna <= 2'd0;
      lag_requested <= 5'd0;
      step <= 4'd0;
      tracker_read <= 1'b0;
      tracker_address <= 7'd0;
    end else begin
      tracker_read <= 1'b0;
      case (state)
        READ: begin
          // A read is taken at most every fourth cycle, so the address moves on in time.
          lag_requested <= lag_next;
          tracker_read <= lag_next != LAGS;
          tracker_address <= first_cell + {2'd0, lag_next};
          if (last_lag_compared) begin
            state <= SOLVE;
            step <= 4'd0;
          end
        end
        SOLVE: begin
          step <= step + 4'd1;
          if (step == 4'd3) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!divider_busy && !cordic_busy) begin
            state <= KALMAN;
            step <= 4'd0;
          end
        end
        KALMAN: begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            antenna <= antenna + 2'd1;
            lag_requested <= 5'd0;
            state <= antenna == 2'd3 ? DONE : READ;
          end
        end
        default: begin
          state <= DONE;
        end
      endcase
      if (early_read) begin
        tracker_read <= 1'b1;
        tracker_address <= 7'd0;
      end
    end
  end

  // LAG PIPELINE
  // Lag sums arrive at least four cycles apart, the length of one pass through here.
  reg               loaded;                  // lag sum in
  reg               reduced;                 // pr, pi in
  reg               square_real;
  reg               square_wait;
  reg               square_imag;
  reg               power_ready;
  reg signed [31:0] sum_re;
  reg signed [31:0] sum_im;
  reg signed [15:0] lag_pr;
  reg signed [15:0] lag_pi;
  reg signed [15:0] candidate_pr;
  reg signed [15:0] candidate_pi;
  reg        [31:0] power;

  wire signed [33:0] product;

  always @(posedge run_clk) begin
    if (rst || swap) begin
      loaded <= 1'b0;
      reduced <= 1'b0;
      square_real <= 1'b0;
      square_wait <= 1'b0;
      square_imag <= 1'b0;
      power_ready <= 1'b0;
    end else begin
      loaded <= tracker_data_valid && state == READ;
      reduced <= loaded;
      square_real <= reduced;
      square_wait <= square_real;
      square_imag <= square_wait;
      power_ready <= square_imag;
    end
  end

  // Shift and clamp to 16 bits
  wire signed [31:0] shifted_re = sum_re >>> shift;
  wire signed [31:0] shifted_im = sum_im >>> shift;

  function [15:0] clamp16;
    input signed [31:0] value;
    begin
      if (value > 32'sd32767) begin
        clamp16 = 16'h7fff;
      end else if (value < -32'sd32768) begin
        clamp16 = 16'h8000;
      end else begin
        clamp16 = value[15:0];
      end
    end
  endfunction

  always @(posedge run_clk) begin
    if (tracker_data_valid) begin
      sum_re <= tracker_data[63:32];
      sum_im <= tracker_data[31:0];
    end
    if (loaded) begin
      lag_pr <= clamp16(shifted_re);
      lag_pi <= clamp16(shifted_im);
    end
    if (square_real) begin
      candidate_pr <= lag_pr;
      candidate_pi <= lag_pi;
    end
  end

  // Power, two squares through the shared multiplier
  always @(posedge run_clk) begin
    if (square_imag) begin
      power <= product[31:0];
    end else if (power_ready) begin
      power <= power + product[31:0];
    end
  end

  // PEAK SEARCH
  reg [31:0] peak_power;
  reg [31:0] power_before;
  reg [31:0] power_after;
  reg [31:0] previous_power;
  reg [4:0]  peak_index;
  reg [15:0] peak_pr;
  reg [15:0] peak_pi;
  reg        peak_compare;

  always @(posedge run_clk) begin
    if (rst || swap) begin
      peak_compare <= 1'b0;
    end else begin
      peak_compare <= power_ready;
    end
  end

  assign last_lag_compared = peak_compare && lag_compared == LAGS - 1;

  // The lowest index wins a tie, so only a strictly larger power moves the peak.
  always @(posedge run_clk) begin
    if (rst || swap || state == KALMAN) begin
      lag_compared <= 5'd0;
    end else if (peak_compare) begin
      lag_compared <= lag_compared + 5'd1;
      previous_power <= power;
      if (lag_compared != 5'd0 && lag_compared == peak_index + 5'd1) begin
        power_after <= power;
      end
      if (lag_compared == 5'd0 || power > peak_power) begin
        peak_power <= power;
        peak_index <= lag_compared;
        power_before <= previous_power;
        peak_pr <= candidate_pr;
        peak_pi <= candidate_pi;
      end
    end
  end

  // INTERPOLATION
  // delta + 512 = floor((2049 u + v) / (2 (u + v))), with u and v the drops to either neighbour.
  reg        valid;
  reg        edge_peak;
  reg [31:0] drop_before;
  reg [31:0] drop_after;
  reg [32:0] drop_sum;
  reg [42:0] drop_scaled;
  reg [42:0] dividend;
  reg [33:0] divisor;

  wire [10:0] quotient;
  wire [9:0]  theta;
  reg         cordic_start;
  reg         divider_start;

  always @(posedge run_clk) begin
    if (rst || swap) begin
      cordic_start <= 1'b0;
      divider_start <= 1'b0;
    end else begin
      cordic_start <= state == READ && last_lag_compared;
      divider_start <= state == SOLVE && step == 4'd2 && !edge_peak;
    end
  end

  always @(posedge run_clk) begin
    if (state == SOLVE) begin
      case (step)
        4'd0: begin
          valid <= peak_power >= threshold;
          edge_peak <= peak_index == 5'd0 || peak_index == LAGS - 1;
          drop_before <= peak_power - power_before;
          drop_after <= peak_power - power_after;
        end
        4'd1: begin
          drop_sum <= {1'b0, drop_before} + {1'b0, drop_after};
          drop_scaled <= {drop_before, 11'd0} + {11'd0, drop_before};
        end
        4'd2: begin
          dividend <= drop_scaled + {11'd0, drop_after};
          divisor <= {drop_sum, 1'b0};
        end
        default: begin
        end
      endcase
    end
  end

  tracker_divider u_divider (
    .clk      (run_clk),
    .rst      (rst),
    .start    (divider_start),
    .dividend (dividend),
    .divisor  (divisor),
    .quotient (quotient),
    .busy     (divider_busy)
  );

  tracker_cordic u_cordic (
    .clk   (run_clk),
    .rst   (rst),
    .start (cordic_start),
    .x_in  (peak_pr),
    .y_in  (peak_pi),
    .theta (theta),
    .busy  (cordic_busy)
  );

  // Delay error in 1/1024 sample
  wire signed [5:0]  lag_offset = $signed({1'b0, peak_index}) - HALF;
  wire signed [11:0] delta = edge_peak ? 12'sd0 : $signed({1'b0, quotient}) - 12'sd512;
  wire signed [15:0] error = {lag_offset, 10'd0} + {{4{delta[11]}}, delta};

  // CORRECTION STATE
  // A mirror of each generator's corrections. At the stage-3 swap it takes the state of the
  // swap position, which the run works from; later commits only set a flag until the apply.
  reg [25:0] state_xd [0:3];
  reg [25:0] state_vd [0:3];
  reg [15:0] state_xp [0:3];
  reg [15:0] state_vp [0:3];
  reg [3:0]  cleared_delay;
  reg [3:0]  cleared_phase;
  reg        applied;                        // cycle after the apply pulse

  reg [25:0] result_xd [0:3];
  reg [25:0] result_vd [0:3];
  reg [15:0] result_xp [0:3];
  reg [15:0] result_vp [0:3];
  reg [15:0] result_m [0:3];
  reg [9:0]  result_theta [0:3];
  reg [3:0]  result_valid;
  reg [3:0]  result_edge;

  always @(posedge clk) begin
    if (rst) begin
      applied <= 1'b0;
    end else begin
      applied <= apply;
    end
  end

  wire state_clk;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (rst | swap_early | applied | (|delay_load) | (|phase_load)),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  integer i;

  always @(posedge state_clk) begin
    for (i = 0; i < 4; i = i + 1) begin
      if (rst) begin
        state_xd[i] <= 26'd0;
        state_vd[i] <= 26'd0;
        cleared_delay[i] <= 1'b0;
      end else if (swap_early) begin
        if (cleared_delay[i] || delay_load[i]) begin
          state_xd[i] <= 26'd0;
          state_vd[i] <= 26'd0;
        end
        cleared_delay[i] <= 1'b0;
      end else if (applied && result_valid[i] && !discarded_delay[i]) begin
        state_xd[i] <= result_xd[i];
        state_vd[i] <= result_vd[i];
        cleared_delay[i] <= delay_load[i];
      end else if (delay_load[i]) begin
        cleared_delay[i] <= 1'b1;
      end

      if (rst) begin
        state_xp[i] <= 16'd0;
        state_vp[i] <= 16'd0;
        cleared_phase[i] <= 1'b0;
      end else if (swap_early) begin
        if (cleared_phase[i] || phase_load[i]) begin
          state_xp[i] <= 16'd0;
          state_vp[i] <= 16'd0;
        end
        cleared_phase[i] <= 1'b0;
      end else if (applied && result_valid[i] && !discarded_phase[i]) begin
        state_xp[i] <= result_xp[i];
        state_vp[i] <= result_vp[i];
        cleared_phase[i] <= phase_load[i];
      end else if (phase_load[i]) begin
        cleared_phase[i] <= 1'b1;
      end
    end
  end

  // KALMAN UPDATE
  // (gain * innovation + 128) / 256 with innovation = -64 e reduces to (gain * -e + 2) >> 2.
  reg signed [16:0] operand_a;
  reg signed [16:0] operand_b;
  reg signed [15:0] error_held;
  reg signed [9:0]  theta_held;
  reg signed [16:0] negated_error;
  reg signed [16:0] negated_theta;
  reg signed [20:0] correction_xd;
  reg signed [20:0] correction_vd;
  reg signed [15:0] correction_xp;
  reg signed [15:0] correction_vp;
  reg        [25:0] selected_xd;
  reg        [25:0] selected_vd;
  reg        [15:0] selected_xp;
  reg        [15:0] selected_vp;
  reg signed [26:0] sum_xd_vd;
  reg        [15:0] sum_xp_vp;

  wire signed [33:0] rounded = product + 34'sd2;

  always @(*) begin
    if (state == KALMAN && step == 4'd2) begin
      operand_a = {9'd0, alpha_d};
      operand_b = negated_error;
    end else if (state == KALMAN && step == 4'd3) begin
      operand_a = {9'd0, beta_d};
      operand_b = negated_error;
    end else if (state == KALMAN && step == 4'd4) begin
      operand_a = {9'd0, alpha_p};
      operand_b = negated_theta;
    end else if (state == KALMAN && step == 4'd5) begin
      operand_a = {9'd0, beta_p};
      operand_b = negated_theta;
    end else if (reduced) begin
      operand_a = {lag_pr[15], lag_pr};
      operand_b = {lag_pr[15], lag_pr};
    end else begin
      operand_a = {lag_pi[15], lag_pi};
      operand_b = {lag_pi[15], lag_pi};
    end
  end

  tracker_multiplier u_multiplier (
    .clk     (run_clk),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  always @(posedge run_clk) begin
    if (state == KALMAN) begin
      case (step)
        4'd0: begin
          error_held <= error;
          theta_held <= theta;
          selected_xd <= state_xd[antenna];
          selected_vd <= state_vd[antenna];
          selected_xp <= state_xp[antenna];
          selected_vp <= state_vp[antenna];
        end
        4'd1: begin
          negated_error <= -{error_held[15], error_held};
          negated_theta <= -{{7{theta_held[9]}}, theta_held};
          sum_xd_vd <= {selected_xd[25], selected_xd} + {selected_vd[25], selected_vd};
          sum_xp_vp <= selected_xp + selected_vp;
        end
        4'd5: begin
          correction_xd <= rounded[22:2];
        end
        4'd6: begin
          correction_vd <= rounded[22:2];
        end
        4'd7: begin
          correction_xp <= rounded[17:2];
        end
        4'd8: begin
          correction_vp <= rounded[17:2];
        end
        default: begin
        end
      endcase
    end
  end

  // Saturation to 26 and 16 bits
  wire signed [27:0] next_xd = {sum_xd_vd[26], sum_xd_vd} + {{7{correction_xd[20]}}, correction_xd};
  wire signed [26:0] next_vd = {selected_vd[25], selected_vd} + {{6{correction_vd[20]}}, correction_vd};
  wire        [15:0] next_xp = sum_xp_vp + correction_xp;
  wire signed [16:0] next_vp = {selected_vp[15], selected_vp} + {correction_vp[15], correction_vp};

  function [25:0] clamp26;
    input signed [27:0] value;
    begin
      if (value > 28'sd33554431) begin
        clamp26 = 26'h1ffffff;
      end else if (value < -28'sd33554432) begin
        clamp26 = 26'h2000000;
      end else begin
        clamp26 = value[25:0];
      end
    end
  endfunction

  wire [25:0] clamped_xd = clamp26(next_xd);
  wire [25:0] clamped_vd = clamp26({next_vd[26], next_vd});
  wire [15:0] clamped_vp = (next_vp[16] != next_vp[15]) ? {next_vp[16], {15{~next_vp[16]}}} : next_vp[15:0];

  // RESULTS
  wire store = state == KALMAN && step == 4'd9;

  always @(posedge run_clk) begin
    if (rst) begin
      result_valid <= 4'd0;
      result_edge <= 4'd0;
    end else if (store) begin
      result_xd[antenna] <= clamped_xd;
      result_vd[antenna] <= clamped_vd;
      result_xp[antenna] <= next_xp;
      result_vp[antenna] <= clamped_vp;
      result_m[antenna] <= error_held;
      result_theta[antenna] <= theta_held;
      result_valid[antenna] <= valid;
      result_edge[antenna] <= edge_peak;
    end
  end

  assign apply_valid = result_valid;
  assign estimate_edge = result_edge;

  genvar a;
  generate
    for (a = 0; a < 4; a = a + 1) begin : g_result
      assign apply_xd[26*a +: 26] = result_xd[a];
      assign apply_xp[16*a +: 16] = result_xp[a];
      assign estimate_m[16*a +: 16] = result_m[a];
      assign estimate_theta[10*a +: 10] = result_theta[a];
    end
  endgenerate

endmodule
