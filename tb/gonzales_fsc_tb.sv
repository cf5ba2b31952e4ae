`timescale 1ns/1ps

module gonzales_fsc_tb;

  localparam int ROWS = 1 << 18;
  localparam int MAX_CYCLES = 1 << 20;
  localparam int STATUS_ROWS = 8192;
  localparam int HEADER_ROWS = 16;
  localparam int REPORT_LIMIT = 8;
  localparam logic [31:0] MAGIC = 32'h6f5c_0001;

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

  // CASE FILES
  // A stimulus row is {3'b0, rst_n} and then, for ant0 to ant3, {1'b0, tuser, tvalid, tdata}.
  // An expected row is {1'b0, out_tvalid, out_tuser, out_tdata}.
  // A line with the top bit set instead holds the row above it for the count in its low 16 bits.
  logic [83:0] stimulus [0:ROWS-1];
  logic [27:0] expected [0:ROWS-1];
  logic [31:0] status [0:STATUS_ROWS-1];
  logic [31:0] header [0:HEADER_ROWS-1];

  string       test_name;
  string       folder;
  real         period_ns;
  real         low_ns;
  real         high_ns;
  int          cycles;
  int          compare_from;
  int          status_count;
  int          impulse_edge;
  int          window_start;
  int          window_end;

  // RUN STATE
  int          cycle;
  int          stimulus_line;
  int          stimulus_left;
  int          expected_line;
  int          expected_left;
  logic [83:0] stimulus_row;
  logic [27:0] expected_row;
  int          mismatches;
  int          status_seen;
  int          beats;
  int          latency;
  int          first_status_skew;
  int          samples;
  int          blanked;
  int          estimates_seen;
  int          readouts_seen;
  int          lag_sums;
  int          packet_left;
  logic [3:0]  packet_kind;
  bit          loaded;
  bit          done;

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $fatal(1, "bench failed");
  endtask

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic mismatch(input string what, input logic [31:0] want, input logic [31:0] got);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("MISMATCH cycle %0d %s expected %h actual %h", cycle, what, want, got);
    if (mismatches == REPORT_LIMIT)
      reject($sformatf("%0d mismatches in %s, stopped at cycle %0d", mismatches, test_name, cycle));
  endtask

  task automatic reject(input string reason);
    if (first_status_skew >= 0)
      $display("NOTE status slots first differ from the model at cycle %0d", first_status_skew);
    fail(reason);
  endtask

  // LOADING
  // Every array is filled with ones first, which no generated row can hold, so a short,
  // long or unreadable file is found before the run starts.
  task automatic load_case;
    string base;
    int    total;
    int    lines;
    base = {folder, "/", test_name};
    foreach (header[index])
      header[index] = '1;
    foreach (stimulus[index])
      stimulus[index] = '1;
    foreach (expected[index])
      expected[index] = '1;
    foreach (status[index])
      status[index] = '1;

    if (!readable({base, ".hdr"}))
      fail({"cannot read ", base, ".hdr"});
    $readmemh({base, ".hdr"}, header);
    if (header[0] !== MAGIC)
      fail({base, ".hdr has the wrong format"});
    cycles = int'(header[1]);
    compare_from = int'(header[2]);
    status_count = int'(header[3]);
    impulse_edge = int'(header[4]);
    window_start = int'(header[5]);
    window_end = int'(header[6]);
    if (cycles < 8 || cycles >= MAX_CYCLES || status_count >= STATUS_ROWS || compare_from >= cycles)
      fail({base, ".hdr gives sizes out of range"});
    if (window_end > cycles || window_start > window_end || impulse_edge >= cycles)
      fail({base, ".hdr gives a window out of range"});

    if (!readable({base, ".stim"}))
      fail({"cannot read ", base, ".stim"});
    $readmemh({base, ".stim"}, stimulus);
    if (!readable({base, ".expect"}))
      fail({"cannot read ", base, ".expect"});
    $readmemh({base, ".expect"}, expected);
    if (status_count > 0) begin
      if (!readable({base, ".status"}))
        fail({"cannot read ", base, ".status"});
      $readmemh({base, ".status"}, status);
    end

    // The lines of each file must cover the header's cycles exactly.
    total = 0;
    lines = 0;
    while (total < cycles && lines < ROWS) begin
      if (stimulus[lines] === '1)
        fail($sformatf("%s.stim ends at line %0d, before cycle %0d", base, lines, total));
      if (stimulus[lines][83]) begin
        if (lines == 0 || stimulus[lines][82:16] != 0 || stimulus[lines][15:0] == 0)
          fail($sformatf("%s.stim line %0d is a malformed repeat", base, lines));
        total += int'(stimulus[lines][15:0]);
      end else begin
        if ((stimulus[lines] & 84'hE_80000_80000_80000_80000) != 0)
          fail($sformatf("%s.stim line %0d is malformed", base, lines));
        total++;
      end
      lines++;
    end
    if (total != cycles || (lines < ROWS && stimulus[lines] !== '1))
      fail($sformatf("%s.stim does not hold exactly %0d cycles", base, cycles));

    total = 0;
    lines = 0;
    while (total < cycles && lines < ROWS) begin
      if (expected[lines] === '1)
        fail($sformatf("%s.expect ends at line %0d, before cycle %0d", base, lines, total));
      if (expected[lines][27]) begin
        if (lines == 0 || expected[lines][26:16] != 0 || expected[lines][15:0] == 0)
          fail($sformatf("%s.expect line %0d is a malformed repeat", base, lines));
        total += int'(expected[lines][15:0]);
      end else begin
        total++;
      end
      lines++;
    end
    if (total != cycles || (lines < ROWS && expected[lines] !== '1))
      fail($sformatf("%s.expect does not hold exactly %0d cycles", base, cycles));

    for (int row = 0; row < status_count; row++) begin
      if (status[row][31:24] != 0)
        fail($sformatf("%s.status row %0d is missing or malformed", base, row));
    end
    if (status[status_count] !== '1)
      fail({base, ".status is longer than the header says"});
  endtask

  // STATUS PACKETS
  // The expected words are split into packets by the lengths in their headers. A readout's
  // trailer gives the number of lag sums it carried.
  task automatic tally(input logic [23:0] word);
    if (packet_left == 0) begin
      packet_kind = word[23:20];
      packet_left = int'(word[11:0]);
      if (packet_kind == 4'h1)
        estimates_seen++;
      else if (packet_kind == 4'h2)
        readouts_seen++;
    end else begin
      packet_left--;
      if (packet_left == 0 && packet_kind == 4'h2)
        lag_sums += int'(word[6:0]);
    end
  endtask

  // DRIVE AND COMPARE
  task automatic next_rows;
    if (stimulus_left == 0) begin
      if (stimulus[stimulus_line][83]) begin
        stimulus_left = int'(stimulus[stimulus_line][15:0]);
      end else begin
        stimulus_row = stimulus[stimulus_line];
        stimulus_left = 1;
      end
      stimulus_line++;
    end
    if (expected_left == 0) begin
      if (expected[expected_line][27]) begin
        expected_left = int'(expected[expected_line][15:0]);
      end else begin
        expected_row = expected[expected_line];
        expected_left = 1;
      end
      expected_line++;
    end
    stimulus_left--;
    expected_left--;
  endtask

  task automatic drive(input logic [83:0] row);
    rst_n = row[80];
    ant0_tvalid = row[76];
    ant0_tuser = row[78:77];
    ant0_tdata = row[75:60];
    ant1_tvalid = row[56];
    ant1_tuser = row[58:57];
    ant1_tdata = row[55:40];
    ant2_tvalid = row[36];
    ant2_tuser = row[38:37];
    ant2_tdata = row[35:20];
    ant3_tvalid = row[16];
    ant3_tuser = row[18:17];
    ant3_tdata = row[15:0];
  endtask

  // The outputs read here are those that a receiver samples at edge `cycle`.
  task automatic check;
    logic        want_valid;
    logic [1:0]  want_user;
    logic [23:0] want_data;
    {want_valid, want_user, want_data} = expected_row[26:0];

    if ($isunknown({out_tvalid, out_tuser, out_tdata}))
      mismatch("unknown output {tvalid, tuser, tdata}", {5'b0, want_valid, want_user, want_data},
               {5'b0, out_tvalid, out_tuser, out_tdata});
    if (out_tvalid !== want_valid)
      mismatch("out_tvalid", 32'(want_valid), 32'(out_tvalid));
    if (out_tuser[0] !== want_user[0])
      mismatch("out_tuser[0]", 32'(want_user[0]), 32'(out_tuser[0]));
    if (out_tuser === 2'b10)
      mismatch("status flag on an unblanked slot", 32'(want_user), 32'(out_tuser));

    // Status words are judged by their order alone; the first slot where their timing
    // differs from the model is kept to help read a failure.
    if (first_status_skew < 0 && (out_tuser === 2'b11) != (want_user == 2'b11))
      first_status_skew = cycle;

    if (want_valid && want_user[0])
      blanked++;
    if (!want_user[0]) begin
      if (out_tdata !== want_data)
        mismatch("out_tdata", 32'(want_data), 32'(out_tdata));
      if (want_valid)
        samples++;
    end else if (out_tuser === 2'b11) begin
      if (status_seen >= status_count) begin
        mismatch($sformatf("status word %0d beyond the expected %0d", status_seen, status_count), 32'hx,
                 32'(out_tdata));
      end else begin
        if (out_tdata !== status[status_seen][23:0])
          mismatch($sformatf("status word %0d", status_seen), status[status_seen], 32'(out_tdata));
        tally(status[status_seen][23:0]);
      end
      status_seen++;
    end else if (out_tdata !== 24'd0) begin
      mismatch("blanked slot without a status word", 32'd0, 32'(out_tdata));
    end
  endtask

  // FIGURES
  task automatic measure;
    if (cycle >= window_start && cycle < window_end && out_tvalid === 1'b1)
      beats++;
    if (impulse_edge > 0 && latency < 0 && cycle > impulse_edge && out_tvalid === 1'b1 && out_tuser === 2'b00
        && out_tdata !== 24'd0)
      latency = cycle - impulse_edge;
  endtask

  // MAIN
  initial begin
    clk = 1'b0;
    loaded = 1'b0;
    done = 1'b0;
    mismatches = 0;
    status_seen = 0;
    beats = 0;
    latency = -1;
    first_status_skew = -1;
    samples = 0;
    blanked = 0;
    estimates_seen = 0;
    readouts_seen = 0;
    lag_sums = 0;
    packet_left = 0;
    packet_kind = 4'h0;
    cycle = 0;
    stimulus_line = 0;
    stimulus_left = 0;
    expected_line = 0;
    expected_left = 0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    drive('0);
    rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    if (period_ns < 0.1 || period_ns > 1000.0)
      fail($sformatf("period_ns %f out of range", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    high_ns = period_ns - low_ns;

    load_case();
    loaded = 1'b1;
    $display("test %s: %0d cycles, %0d status words, period %0.3f ns", test_name, cycles, status_count, period_ns);

    for (cycle = 0; cycle < cycles; cycle++) begin
      next_rows();
      if (cycle >= compare_from) begin
        check();
        measure();
      end
      drive(stimulus_row);
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
    done = 1'b1;

    if (status_seen != status_count)
      mismatch($sformatf("status word count at the end (%0d expected)", status_count), status_count,
               status_seen);
    if (mismatches > 0)
      reject($sformatf("%0d mismatches in %s", mismatches, test_name));
    if (impulse_edge > 0) begin
      if (latency < 0)
        fail("the impulse never reached the output");
      $display("FIGURE latency_cycles %0d", latency);
    end
    if (window_end > window_start)
      $display("FIGURE samples_per_cycle %0.3f", real'(beats) / real'(window_end - window_start));
    $display("FIGURE cycles %0d", cycles);
    $display("test %s: %0d cycles, %0d integrations reported, %0d lag readouts, %0d lag sums compared", test_name,
             cycles, estimates_seen, readouts_seen, lag_sums);
    $display("test %s: %0d output samples compared, %0d blanked slots, %0d status words, %0d mismatches", test_name,
             samples, blanked, status_seen, mismatches);
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #((cycles + 64) * period_ns);
    if (!done)
      fail($sformatf("watchdog expired at cycle %0d of %0d", cycle, cycles));
  end

endmodule
