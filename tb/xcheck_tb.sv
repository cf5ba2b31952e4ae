`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS = 0.889;
  localparam int REPORT_LIMIT = 8;

  // First reset from power-up, traffic, then a reset in mid-traffic and more traffic.
  // The first integration keeps its reset length of 8192 positions, so the first swap,
  // the readout held for it and the first estimates come after about 9,500 positions.
  localparam int FIRST_RESET_EDGES = 16;
  localparam int FIRST_TRAFFIC = 11000;
  localparam int SECOND_RESET_EDGES = 8;
  localparam int SECOND_TRAFFIC = 600;

  // The interface's reset timing, counted from the edges that sample rst_n.
  localparam int RESET_LATENCY = 3;          // first reset edge after rst_n is sampled low
  localparam int QUIET_EDGE = RESET_LATENCY + 2;   // third reset edge, out_tvalid low from here
  localparam int OUTPUT_LATENCY = 20;

  // DESIGN PORTS
  logic        clk;
  logic        rst_n;
  logic        ant0_tvalid;
  logic [15:0] ant0_tdata;
  logic [1:0]  ant0_tuser;
  logic        ant1_tvalid;
  logic [15:0] ant1_tdata;
  logic [1:0]  ant1_tuser;
  logic        ant2_tvalid;
  logic [15:0] ant2_tdata;
  logic [1:0]  ant2_tuser;
  logic        ant3_tvalid;
  logic [15:0] ant3_tdata;
  logic [1:0]  ant3_tuser;
  logic        out_tvalid;
  logic [23:0] out_tdata;
  logic [1:0]  out_tuser;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  gonzales_fsc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ant0_tvalid (ant0_tvalid),
    .ant0_tdata  (ant0_tdata),
    .ant0_tuser  (ant0_tuser),
    .ant1_tvalid (ant1_tvalid),
    .ant1_tdata  (ant1_tdata),
    .ant1_tuser  (ant1_tuser),
    .ant2_tvalid (ant2_tvalid),
    .ant2_tdata  (ant2_tdata),
    .ant2_tuser  (ant2_tuser),
    .ant3_tvalid (ant3_tvalid),
    .ant3_tdata  (ant3_tdata),
    .ant3_tuser  (ant3_tuser),
    .out_tvalid  (out_tvalid),
    .out_tdata   (out_tdata),
    .out_tuser   (out_tuser),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  localparam int NEVER = 1 << 30;
  int          edge_count;
  int          low_edge;                      // edge that first sampled rst_n low
  int          start_edge;                    // E0 of the last reset
  int          known_from;                    // E0 + 20 of the first reset
  int          valid_from;                    // E0 + 20 of the last reset
  int          valid_until;                   // last edge before the next reset clears the output
  int          problems;
  int          quiet_checks;
  int          control_checks;
  int          data_beats;
  int          blank_beats;
  int          status_words;
  logic [7:0]  common_i [0:3];
  logic [7:0]  common_q [0:3];
  logic [15:0] config_words [$];

  task automatic problem(input string what);
    problems++;
    if (problems <= REPORT_LIMIT)
      $display("X-CHECK edge %0d: %s", edge_count, what);
  endtask

  // CHECKS
  // The outputs read here are those that a receiver samples at edge_count.
  task automatic check;
    if (edge_count >= low_edge + QUIET_EDGE && edge_count < start_edge + OUTPUT_LATENCY) begin
      quiet_checks++;
      if (out_tvalid !== 1'b0)
        problem($sformatf("out_tvalid is %b in or just after reset", out_tvalid));
    end

    if (edge_count >= known_from) begin
      control_checks++;
      if ($isunknown({out_tvalid, out_tuser}))
        problem($sformatf("control outputs unknown: out_tvalid %b out_tuser %b", out_tvalid, out_tuser));
    end

    // An unknown enable reads as false in the RTL, so a missing reset can show as a low valid.
    if (edge_count >= valid_from && edge_count <= valid_until && out_tvalid !== 1'b1)
      problem($sformatf("out_tvalid is %b after E0 + %0d", out_tvalid, OUTPUT_LATENCY));

    if (out_tvalid === 1'b1) begin
      if (out_tuser === 2'b00) begin
        data_beats++;
        if ($isunknown(out_tdata))
          problem($sformatf("out_tdata %h unknown on a valid beat", out_tdata));
      end else if (out_tuser === 2'b11) begin
        status_words++;
        if ($isunknown(out_tdata))
          problem($sformatf("out_tdata %h unknown in a status word", out_tdata));
      end else if (out_tuser === 2'b01) begin
        blank_beats++;
        if ($isunknown(out_tdata))
          problem($sformatf("out_tdata %h unknown in a blanked slot", out_tdata));
      end
    end
  endtask

  // TRAFFIC
  // The four antennas see one noise source, each a sample later than the one before,
  // so the correlator and the tracker find a peak.
  task automatic antennas(input int position);
    logic [7:0] noise_i;
    logic [7:0] noise_q;
    for (int slot = 3; slot > 0; slot--) begin
      common_i[slot] = common_i[slot - 1];
      common_q[slot] = common_q[slot - 1];
    end
    common_i[0] = 8'($signed(7'($urandom)));
    common_q[0] = 8'($signed(7'($urandom)));
    noise_i = 8'($signed(4'($urandom)));
    noise_q = 8'($signed(4'($urandom)));

    {ant0_tvalid, ant0_tuser, ant0_tdata} = {1'b1, 2'b00, common_i[0] + noise_i, common_q[0] + noise_q};
    {ant1_tvalid, ant1_tuser, ant1_tdata} = {1'b1, 2'b00, common_i[1] - noise_q, common_q[1] + noise_i};
    {ant2_tvalid, ant2_tuser, ant2_tdata} = {1'b1, 2'b00, common_i[2] + noise_q, common_q[2] - noise_i};
    {ant3_tvalid, ant3_tuser, ant3_tdata} = {1'b1, 2'b00, common_i[3] - noise_i, common_q[3] - noise_q};

    // Blanked runs give the status words their slots.
    if (position % 128 >= 100 && position % 128 < 116) begin
      case ((position / 128) % 4)
        0: ant0_tvalid = 1'b0;
        1: ant1_tuser[0] = 1'b1;
        2: ant2_tvalid = 1'b0;
        default: ant3_tuser[0] = 1'b1;
      endcase
    end
  endtask

  // A packet goes out in consecutive configuration slots on ant0.
  task automatic queue_packet(input logic [7:0] register, input logic [15:0] words [$]);
    config_words.push_back({register, 8'(words.size())});
    foreach (words[index])
      config_words.push_back(words[index]);
  endtask

  task automatic configure(input int position);
    case (position)
      30: queue_packet(8'h01, '{16'd600, 16'd0});                 // INTEGRATION
      50: queue_packet(8'h03, '{16'h1040, 16'h1040});             // GAINS
      70: queue_packet(8'h00, '{16'd1});                          // CONTROL, held until the first swap
      10000: queue_packet(8'h00, '{16'd1});                       // CONTROL, at once
      default: ;
    endcase
    if (config_words.size() > 0) begin
      ant0_tvalid = 1'b1;
      ant0_tuser = 2'b10;
      ant0_tdata = config_words.pop_front();
    end
  endtask

  // CLOCK
  task automatic cycle(input logic reset_n, input int position);
    check();
    if (reset_n === 1'b0 && rst_n !== 1'b0) begin
      low_edge = edge_count;
      start_edge = NEVER;
      valid_until = edge_count + RESET_LATENCY;
    end
    if (reset_n === 1'b1 && rst_n === 1'b0) begin
      start_edge = edge_count + RESET_LATENCY;
      valid_from = start_edge + OUTPUT_LATENCY;
      valid_until = NEVER;
      if (known_from == NEVER)
        known_from = start_edge + OUTPUT_LATENCY;
    end
    rst_n = reset_n;
    antennas(position);
    if (position >= 0)
      configure(position);
    #(PERIOD_NS / 2) clk = 1'b1;
    #(PERIOD_NS / 2) clk = 1'b0;
    edge_count++;
  endtask

  // Traffic positions count from E0, the first edge after reset that takes a sample.
  task automatic reset_and_run(input int reset_edges, input int traffic);
    for (int index = 0; index < reset_edges; index++)
      cycle(1'b0, -1);
    for (int index = 0; index < RESET_LATENCY; index++)
      cycle(1'b1, -1);
    for (int position = 0; position < traffic; position++)
      cycle(1'b1, position);
  endtask

  // MAIN
  initial begin
    clk = 1'b0;
    rst_n = 1'bx;
    scan_en = 1'b0;
    scan_in = 8'd0;
    edge_count = 0;
    low_edge = NEVER;
    start_edge = NEVER;
    known_from = NEVER;
    valid_from = NEVER;
    valid_until = NEVER;
    problems = 0;
    quiet_checks = 0;
    control_checks = 0;
    data_beats = 0;
    blank_beats = 0;
    status_words = 0;
    foreach (common_i[index]) begin
      common_i[index] = 8'd0;
      common_q[index] = 8'd0;
    end

    reset_and_run(FIRST_RESET_EDGES, FIRST_TRAFFIC);
    reset_and_run(SECOND_RESET_EDGES, SECOND_TRAFFIC);

    $display("x-check: %0d edges, %0d checked in reset, %0d with known controls expected", edge_count, quiet_checks,
             control_checks);
    $display("x-check: %0d data beats, %0d blanked slots, %0d status words", data_beats, blank_beats, status_words);
    if (status_words == 0)
      problem("no status word was sent, so the status path went unchecked");
    if (problems > 0) begin
      $display("XCHECK FAIL: %0d unknown or wrong outputs", problems);
      $fatal(1, "x-check failed");
    end
    $display("XCHECK PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #((FIRST_RESET_EDGES + SECOND_RESET_EDGES + FIRST_TRAFFIC + SECOND_TRAFFIC + 64) * PERIOD_NS);
    $display("XCHECK FAIL: watchdog expired at edge %0d", edge_count);
    $fatal(1, "x-check failed");
  end

endmodule
