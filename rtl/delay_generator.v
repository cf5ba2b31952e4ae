// Integer delay, fraction and phase of one antenna for every position.
module delay_generator #(
  parameter integer MAX_DELAY = 500,       // samples, the clamp of D
  parameter integer DELAY_BITS = 9         // the width of D, which holds MAX_DELAY
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        delay_load,            // stage 3 events
  input  wire [31:0] delay_value,
  input  wire [31:0] delay_rate,
  input  wire        phase_load,
  input  wire [31:0] phase_value,
  input  wire [31:0] phase_rate,
  input  wire        swap,
  input  wire        apply,
  input  wire        apply_valid,
  input  wire [25:0] apply_xd,
  input  wire [15:0] apply_xp,
  output reg  [DELAY_BITS-1:0] delay,      // stage 3
  output reg  [9:0]  fraction,
  output reg  [9:0]  phase,
  output reg         discarded_delay,       // from the cycle after the apply pulse
  output reg         discarded_phase
);

  localparam [31:0] MAX_T16 = MAX_DELAY * 65536;  // MAX_DELAY samples in 2^-16
  localparam [DELAY_BITS-1:0] MAX_D = MAX_DELAY[DELAY_BITS-1:0];
  localparam T16_BITS = DELAY_BITS + 16;    // t16 up to MAX_T16
  localparam [T16_BITS:0] ROUND_UP = 65504;

  // STATE
  // These registers hold the state of position p at stage 2, so an event for p,
  // which arrives in the following cycle, still reaches the stage-3 outputs of p.
  reg [43:0] predicted;                      // P, 2^-32 sample
  reg [31:0] rate;
  reg [31:0] predicted_phase;                // F, 2^-32 turn
  reg [31:0] phase_step;                     // frate
  reg [25:0] xd;
  reg [15:0] xp;

  // Commits since the running integration began, and during the measured one
  reg delay_committed;
  reg delay_committed_measured;
  reg phase_committed;
  reg phase_committed_measured;

  // APPLY DECISION
  wire delay_free = apply_valid && !delay_committed && !delay_committed_measured;
  wire phase_free = apply_valid && !phase_committed && !phase_committed_measured;
  wire take_delay = apply && delay_free;
  wire take_phase = apply && phase_free;

  // Each output is formed both from a load and from the stored state, and the load
  // selects one at the end. This keeps the event inputs, which arrive from other
  // units, off the adders.

  // DELAY FROM A LOAD
  // D = (t10 + 1023) >> 10 and f = D * 1024 - t10 with t10 = (t16 + 32) >> 6 reduce
  // to D = (t16 + 65504) >> 16 and f = ((31 - t16) >> 6) mod 1024.
  wire load_above = delay_value > MAX_T16;
  wire [31:0] load_t16 = load_above ? MAX_T16 : delay_value;
  wire [T16_BITS:0] load_delay_sum = {1'b0, delay_value[T16_BITS-1:0]} + ROUND_UP;
  wire [15:0] load_fraction_sum = 16'd31 - delay_value[15:0];
  wire [DELAY_BITS-1:0] load_delay = load_above ? MAX_D : load_delay_sum[T16_BITS-1:16];
  wire [9:0]  load_fraction = load_above ? 10'd0 : load_fraction_sum[15:6];

  // DELAY FROM THE STATE
  wire [25:0] correction = take_delay ? apply_xd : xd;
  wire [28:0] whole = {predicted[43], predicted[43:16]};
  wire [28:0] correction_wide = {{3{correction[25]}}, correction};
  wire [28:0] corrected = whole + correction_wide;
  wire [28:0] excess = whole + correction_wide - (MAX_T16[28:0] + 29'd1);
  wire [28:0] delay_sum = whole + correction_wide + 29'd65504;
  wire [15:0] fraction_sum = 16'd31 - whole[15:0] - correction_wide[15:0];
  wire below = corrected[28];
  wire above = !excess[28];
  wire [DELAY_BITS-1:0] run_delay = below ? {DELAY_BITS{1'b0}} : above ? MAX_D : delay_sum[T16_BITS-1:16];
  wire [9:0] run_fraction = (below || above) ? 10'd0 : fraction_sum[15:6];

  // PHASE
  wire [15:0] phase_correction = take_phase ? apply_xp : xp;
  wire [15:0] load_phase_sum = phase_value[31:16] + 16'd32;
  wire [15:0] run_phase_sum = predicted_phase[31:16] + phase_correction + 16'd32;

  // NEXT STATE
  wire [43:0] load_predicted = {load_t16[27:0], 16'd0} + {{12{delay_rate[31]}}, delay_rate};
  wire [43:0] run_predicted = predicted + {{12{rate[31]}}, rate};

  always @(posedge clk) begin
    if (rst) begin
      predicted <= 44'd0;
    end else begin
      predicted <= delay_load ? load_predicted : run_predicted;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      predicted_phase <= 32'd0;
    end else begin
      predicted_phase <= phase_load ? phase_value + phase_rate : predicted_phase + phase_step;
    end
  end

  // RATES AND CORRECTIONS
  wire delay_clk;
  wire phase_clk;

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (rst | delay_load | take_delay),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (rst | phase_load | take_phase),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always @(posedge delay_clk) begin
    if (rst) begin
      rate <= 32'd0;
      xd <= 26'd0;
    end else begin
      rate <= delay_load ? delay_rate : rate;
      // The load is tested first, so a commit at the apply position wins.
      if (delay_load) begin
        xd <= 26'd0;
      end else if (take_delay) begin
        xd <= apply_xd;
      end
    end
  end

  always @(posedge phase_clk) begin
    if (rst) begin
      phase_step <= 32'd0;
      xp <= 16'd0;
    end else begin
      phase_step <= phase_load ? phase_rate : phase_step;
      if (phase_load) begin
        xp <= 16'd0;
      end else if (take_phase) begin
        xp <= apply_xp;
      end
    end
  end

  // DISCARD BOOKKEEPING
  // A commit at the swap position counts for the integration that begins there.
  always @(posedge clk) begin
    if (rst) begin
      delay_committed <= 1'b0;
      delay_committed_measured <= 1'b0;
      phase_committed <= 1'b0;
      phase_committed_measured <= 1'b0;
      discarded_delay <= 1'b0;
      discarded_phase <= 1'b0;
    end else begin
      if (swap) begin
        delay_committed <= delay_load;
        delay_committed_measured <= delay_committed;
        phase_committed <= phase_load;
        phase_committed_measured <= phase_committed;
      end else begin
        delay_committed <= delay_committed || delay_load;
        phase_committed <= phase_committed || phase_load;
      end
      if (apply) begin
        discarded_delay <= delay_load || !delay_free;
        discarded_phase <= phase_load || !phase_free;
      end
    end
  end

  // STAGE 3
  always @(posedge clk) begin
    if (rst) begin
      delay <= {DELAY_BITS{1'b0}};
      fraction <= 10'd0;
      phase <= 10'd0;
    end else begin
      delay <= delay_load ? load_delay : run_delay;
      fraction <= delay_load ? load_fraction : run_fraction;
      phase <= phase_load ? load_phase_sum[15:6] : run_phase_sum[15:6];
    end
  end

endmodule
