// Configuration parser and register file, with loads aligned to the effective position.
module config_parser (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        config_valid,          // stage 0
  input  wire        config_separator,
  input  wire [15:0] config_data,
  output reg  [3:0]  delay_load,            // stage 3 of the effective position
  output wire [31:0] delay_value,
  output wire [31:0] delay_rate,
  output reg  [3:0]  phase_load,
  output wire [31:0] phase_value,
  output wire [31:0] phase_rate,
  output reg         threshold_load,        // stage 17
  output reg  [10:0] threshold_ant,
  output reg  [12:0] threshold_ref,
  output reg         settings_load,         // stage 18
  output reg  [31:0] integration_length,
  output reg  [31:0] gains,
  output reg  [4:0]  tracker_shift,
  output reg  [31:0] peak_min,
  output reg         readout_request
);

  // A packet commits eight positions late, so the word stream itself is delayed rather than
  // the committed values. Two framers read the delayed stream at the taps whose commit edge
  // lines up with their consumers, and each consumer sees its value with its own pulse.
  localparam EARLY_TAP = 9;
  localparam LATE_TAP = 22;

  // WORD DELAY LINE
  reg [LATE_TAP:1]      line_valid;
  reg [LATE_TAP:1]      line_separator;
  reg [16*LATE_TAP-1:0] line_data;

  wire line_busy = config_valid | config_separator | (|line_valid) | (|line_separator);
  wire line_clk;

  // An empty line holds, because shifting would only move idle slots.
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (rst | line_busy),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always @(posedge line_clk) begin
    if (rst) begin
      line_valid <= {LATE_TAP{1'b0}};
      line_separator <= {LATE_TAP{1'b0}};
    end else begin
      line_valid <= {line_valid[LATE_TAP-1:1], config_valid};
      line_separator <= {line_separator[LATE_TAP-1:1], config_separator};
    end
  end

  // The words shift only while a configuration word enters or is on the line. Positions
  // without a valid bit then hold stale words, unknown after power-up, which no framer reads.
  wire word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (rst | config_valid | (|line_valid)),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    line_data <= {line_data[16*(LATE_TAP-1)-1:0], config_data};
  end

  // DELAY AND PHASE FRAMER
  wire        early_complete;
  wire [7:0]  early_register;
  wire [63:0] early_shadow;

  config_framer #(
    .WORDS (4)
  ) u_early_framer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .word_valid      (line_valid[EARLY_TAP]),
    .separator       (line_separator[EARLY_TAP]),
    .word            (line_data[16*(EARLY_TAP-1) +: 16]),
    .complete        (early_complete),
    .register_number (early_register),
    .shadow          (early_shadow)
  );

  // Stage 3 of the effective position
  always @(posedge clk) begin
    if (rst) begin
      delay_load <= 4'd0;
      phase_load <= 4'd0;
    end else begin
      delay_load[0] <= early_complete && early_register == 8'h10;
      delay_load[1] <= early_complete && early_register == 8'h11;
      delay_load[2] <= early_complete && early_register == 8'h12;
      delay_load[3] <= early_complete && early_register == 8'h13;
      phase_load[0] <= early_complete && early_register == 8'h20;
      phase_load[1] <= early_complete && early_register == 8'h21;
      phase_load[2] <= early_complete && early_register == 8'h22;
      phase_load[3] <= early_complete && early_register == 8'h23;
    end
  end

  assign delay_value = early_shadow[31:0];
  assign delay_rate = early_shadow[63:32];
  assign phase_value = early_shadow[31:0];
  assign phase_rate = early_shadow[63:32];

  // SETTINGS FRAMER
  wire        late_complete;
  wire [7:0]  late_register;
  wire [47:0] late_shadow;

  config_framer #(
    .WORDS (3)
  ) u_late_framer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .word_valid      (line_valid[LATE_TAP]),
    .separator       (line_separator[LATE_TAP]),
    .word            (line_data[16*(LATE_TAP-1) +: 16]),
    .complete        (late_complete),
    .register_number (late_register),
    .shadow          (late_shadow)
  );

  // The shadow words and register number hold for two more edges after a commit, because
  // the next packet needs a separator and a header before its first data word.
  reg late_commit;     // stage 16
  reg settings_commit; // stage 17

  always @(posedge clk) begin
    if (rst) begin
      late_commit <= 1'b0;
      settings_commit <= 1'b0;
      threshold_load <= 1'b0;
      settings_load <= 1'b0;
      readout_request <= 1'b0;
    end else begin
      late_commit <= late_complete;
      settings_commit <= late_commit;
      threshold_load <= late_commit && late_register == 8'h02;
      settings_load <= settings_commit && (late_register == 8'h01 || late_register == 8'h03 || late_register == 8'h04);
      readout_request <= settings_commit && late_register == 8'h00 && late_shadow[0];
    end
  end

  // REGISTER FILE
  wire write_thresholds = late_commit && late_register == 8'h02;
  wire write_integration = settings_commit && late_register == 8'h01;
  wire write_gains = settings_commit && late_register == 8'h03;
  wire write_tracker = settings_commit && late_register == 8'h04;
  wire file_clk;

  clock_gate u_file_gate (
    .clk         (clk),
    .enable      (rst | write_thresholds | write_integration | write_gains | write_tracker),
    .test_enable (scan_en),
    .gated_clk   (file_clk)
  );

  always @(posedge file_clk) begin
    if (rst) begin
      threshold_ant <= 11'd128;
      threshold_ref <= 13'd256;
      integration_length <= 32'd8192;
      gains <= 32'd0;
      tracker_shift <= 5'd0;
      peak_min <= 32'd1;
    end else begin
      if (write_thresholds) begin
        threshold_ant <= late_shadow[10:0];
        threshold_ref <= late_shadow[28:16];
      end
      if (write_integration) begin
        integration_length <= late_shadow[31:0];
      end
      if (write_gains) begin
        gains <= late_shadow[31:0];
      end
      if (write_tracker) begin
        tracker_shift <= late_shadow[4:0];
        peak_min <= late_shadow[47:16];
      end
    end
  end

endmodule
