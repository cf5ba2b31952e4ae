`timescale 1ns/1ps

// Top-level bench of the long-baseline derivative (DELAY_DEPTH = 1024). It is the release's
// file-driven bench with these changes: the cases come from tests/cases_deep, a run may play a
// second case after the first (+also=NAME, which must start with its own reset), and a case whose
// header lists impulses has each impulse's output position measured, from which the bench gives
// the delay reach (FIGURE delay_reach_samples).
module gonzales_fsc_deep_tb;

  localparam int ROWS = 1 << 18;
  localparam int MAX_CYCLES = 1 << 20;
  localparam int STATUS_ROWS = 8192;
  localparam int HEADER_ROWS = 256;
  localparam int MAX_IMPULSES = HEADER_ROWS - 10;
  localparam int MAX_OUTPUTS = 2 * MAX_IMPULSES;
  localparam int REPORT_LIMIT = 8;
  localparam logic [31:0] MAGIC = 32'h6f5c_0001;
  localparam int LATENCY = 20;        // cycles from the antenna ports to out_* (Latency)
  localparam int REACH = 1000;        // the derivative's largest delay in samples (Delay clamp)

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

  gonzales_fsc_deep dut (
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
  // Header rows: 0 format, 1 cycles, 2 first compared cycle, 3 status words, 4 impulse edge or 0,
  // 5 and 6 the throughput window. A case with impulses adds row 7, the number K of impulses,
  // row 8, the end of the impulse window (an edge), and rows 9 to 8+K, one per impulse,
  // {antenna[1:0], D[9:0], edge[19:0]}: the impulse enters on the antenna's port at that edge with
  // the integer delay D in force after the clamp, f = 0 and zero phase. The rows are in the order
  // of their output edges, edge + 20 + D, which strictly increase. From the first impulse's edge
  // to the end of the window only the impulses are nonzero at the ports (configuration words
  // aside), so the k-th unblanked nonzero output slot there is the k-th row's impulse.
  logic [83:0] stimulus [0:ROWS-1];
  logic [27:0] expected [0:ROWS-1];
  logic [31:0] status [0:STATUS_ROWS-1];
  logic [31:0] header [0:HEADER_ROWS-1];

  string       test_name;
  string       also_name;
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

  // IMPULSE LIST
  typedef enum int {IN_RANGE, ABOVE, BELOW} request_t;
  int          impulse_count;
  int          impulse_from;               // the first impulse's edge
  int          impulse_until;              // the end of the impulse window
  int          imp_edge [MAX_IMPULSES];
  int          imp_antenna [MAX_IMPULSES];
  int          imp_delay [MAX_IMPULSES];   // D in force after the clamp, from the header
  request_t    imp_request [MAX_IMPULSES]; // what the stimulus asks for, from the DELAY register
  int          by_input [MAX_IMPULSES];    // impulses in the order of their input edges
  int          next_input;                 // first of by_input not yet taken at the ports
  int          last_impulse [4];           // per antenna, the last impulse taken, or -1
  int          outputs [MAX_OUTPUTS];      // edges of the unblanked nonzero slots in the window
  int          output_count;
  // DELAY REGISTERS AS THE STIMULUS PROGRAMS THEM (Configuration)
  typedef struct {
    int          at;
    int          antenna;
    logic [31:0] delay;
    logic [31:0] rate;
  } commit_t;
  int          commit_edge [4];            // edge from which each antenna's register holds
  commit_t     pending [$];
  logic [31:0] delay_reg [4];
  logic [31:0] rate_reg [4];
  int          accept_from;                // E0 of the current reset, or -1 before any reset
  bit          in_reset;
  int          parser_state;               // 0 idle, 1 data, 2 done
  logic [7:0]  packet_register;
  int          packet_count;
  int          packet_index;
  logic [15:0] packet_words [4];

  // RUN STATE
  int          cycle;
  int          run_cycles;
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
  realtime     deadline;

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

  // A case with an impulse list runs to its end whatever it meets, so that the reach is measured;
  // the others stop at the report limit as the release bench does.
  task automatic mismatch(input string what, input logic [31:0] want, input logic [31:0] got);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("MISMATCH cycle %0d %s expected %h actual %h", cycle, what, want, got);
    if (mismatches == REPORT_LIMIT && impulse_count == 0)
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
    int    list_end;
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
    for (int row = 1; row < 7; row++) begin
      if (header[row] === '1)
        fail($sformatf("%s.hdr lacks row %0d", base, row));
    end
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

    // The impulse list: row 7 absent means none.
    impulse_count = 0;
    list_end = 7;
    if (header[7] !== '1) begin
      impulse_count = int'(header[7]);
      impulse_until = int'(header[8]);
      if (header[8] === '1 || impulse_count > MAX_IMPULSES || impulse_until > cycles)
        fail($sformatf("%s.hdr gives an impulse list out of range", base));
      list_end = 9 + impulse_count;
    end
    for (int row = 9; row < list_end; row++) begin
      if (header[row] === '1)
        fail($sformatf("%s.hdr lacks row %0d", base, row));
    end
    if (header[list_end] !== '1)
      fail($sformatf("%s.hdr is longer than its impulse count says", base));
    impulse_from = cycles;
    for (int i = 0; i < impulse_count; i++) begin
      imp_antenna[i] = int'(header[9 + i][31:30]);
      imp_delay[i] = int'(header[9 + i][29:20]);
      imp_edge[i] = int'(header[9 + i][19:0]);
      if (imp_delay[i] > REACH || imp_edge[i] < compare_from || imp_edge[i] + LATENCY + imp_delay[i] >= impulse_until)
        fail($sformatf("%s.hdr impulse %0d is out of range", base, i));
      if (i > 0 && imp_edge[i] + imp_delay[i] <= imp_edge[i - 1] + imp_delay[i - 1])
        fail($sformatf("%s.hdr impulse %0d does not leave after impulse %0d", base, i, i - 1));
      if (imp_edge[i] < impulse_from)
        impulse_from = imp_edge[i];
      // Insert into the order of input edges; two impulses may not share an edge.
      by_input[i] = i;
      for (int j = i; j > 0 && imp_edge[by_input[j - 1]] >= imp_edge[i]; j--) begin
        if (imp_edge[by_input[j - 1]] == imp_edge[i])
          fail($sformatf("%s.hdr impulses %0d and %0d share edge %0d", base, by_input[j - 1], i, imp_edge[i]));
        by_input[j] = by_input[j - 1];
        by_input[j - 1] = i;
      end
    end
    if (test_name == "reach" && impulse_count == 0)
      fail({base, ".hdr lists no impulses"});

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

  // IMPULSE CASE: WHAT THE STIMULUS PROGRAMS
  // The bench follows the configuration words on ant0 as the interface's Configuration section
  // gives them, to know each antenna's DELAY register at every edge. From it, the Delay section's
  // formulas give the delay that each impulse meets; it must be the header's, and the request,
  // before the clamp, sorts the impulse: within 0 to 1000 samples, above or below.
  task automatic apply_commit(input int antenna, input logic [31:0] delay, input logic [31:0] rate);
    int i;
    i = last_impulse[antenna];
    // A new delay must not govern the output position of the antenna's last impulse.
    if (i >= 0 && cycle > imp_edge[i] && cycle <= imp_edge[i] + imp_delay[i])
      fail($sformatf("%s: the delay of ant%0d changes at edge %0d, before impulse %0d has left", test_name, antenna,
                     cycle, i));
    delay_reg[antenna] = delay;
    rate_reg[antenna] = rate;
    commit_edge[antenna] = cycle;
  endtask

  // The delay of antenna a at the position that enters at edge `at`, with no tracker correction
  // (a commit clears it): P = min(delay, 1000 * 2^16) << 16 at the commit's effective position,
  // plus the rate for every position since, as 44 bits; D and f from t16 = clamp(P >>> 16).
  task automatic delay_at(input int a, input int at, output int whole, output int fraction, output request_t request);
    longint steps;
    longint p;
    longint asked;
    longint t16;
    longint t10;
    steps = longint'(at - commit_edge[a]);
    p = (longint'(delay_reg[a] > REACH * 65536 ? REACH * 65536 : delay_reg[a]) <<< 16)
        + longint'($signed(rate_reg[a])) * steps;
    p = (p <<< 20) >>> 20;
    asked = ((longint'(delay_reg[a]) <<< 16) + longint'($signed(rate_reg[a])) * steps) >>> 16;
    t16 = p >>> 16;
    if (t16 < 0)
      t16 = 0;
    if (t16 > REACH * 65536)
      t16 = REACH * 65536;
    t10 = (t16 + 32) >>> 6;
    whole = int'((t10 + 1023) >>> 10);
    fraction = whole * 1024 - int'(t10);
    request = (asked > REACH * 65536) ? ABOVE : (asked < 0) ? BELOW : IN_RANGE;
  endtask

  task automatic follow(input logic [83:0] row);
    logic        valid;
    logic [1:0]  user;
    logic [15:0] data;
    bit          sample;
    // Commits that take effect at this edge come first.
    while (pending.size() > 0 && pending[0].at <= cycle) begin
      apply_commit(pending[0].antenna, pending[0].delay, pending[0].rate);
      void'(pending.pop_front());
    end

    if (!row[80]) begin
      // Reset: the registers return to their reset values and nothing is taken until E0.
      if (!in_reset)
        for (int a = 0; a < 4; a++)
          apply_commit(a, 32'd0, 32'd0);
      pending.delete();
      parser_state = 0;
      in_reset = 1'b1;
      accept_from = -1;
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      accept_from = cycle + 3;
    end
    if (accept_from < 0 || cycle < accept_from)
      return;

    // Configuration words and separators on ant0
    valid = row[76];
    user = row[78:77];
    data = row[75:60];
    if (valid && user[1]) begin
      case (parser_state)
        0: begin
          packet_register = data[15:8];
          packet_count = int'(data[7:0]);
          packet_index = 0;
          parser_state = (packet_count == 0) ? 2 : 1;
        end
        1: begin
          if (packet_index < 4)
            packet_words[packet_index] = data;
          packet_index++;
          if (packet_index == packet_count) begin
            parser_state = 2;
            if (packet_register[7:2] == 6'b000100 && packet_count == 4)
              pending.push_back('{cycle + 8, int'(packet_register[1:0]), {packet_words[1], packet_words[0]},
                                  {packet_words[3], packet_words[2]}});
          end
        end
        default: ;
      endcase
    end else if (valid) begin
      parser_state = 0;
    end

    // Samples: up to the last input that can reach the impulse window, only the listed impulses
    // may be nonzero, each on its own antenna and edge.
    if (cycle + LATENCY - 2 < impulse_until) begin
      for (int a = 0; a < 4; a++) begin
        valid = row[76 - 20 * a];
        user = row[78 - 20 * a -: 2];
        data = row[75 - 20 * a -: 16];
        sample = valid && !user[0] && !(a == 0 && user[1]) && data != 16'd0;
        if (next_input < impulse_count && imp_edge[by_input[next_input]] == cycle
            && imp_antenna[by_input[next_input]] == a) begin
          if (!sample)
            fail($sformatf("%s: impulse %0d on ant%0d at edge %0d is not a nonzero valid sample", test_name,
                           by_input[next_input], a, cycle));
        end else if (sample) begin
          fail($sformatf("%s: ant%0d carries a nonzero sample at edge %0d that is not a listed impulse", test_name,
                         a, cycle));
        end
      end
    end

    if (next_input < impulse_count && imp_edge[by_input[next_input]] == cycle) begin
      int       i;
      int       a;
      int       whole;
      int       fraction;
      request_t request;
      i = by_input[next_input];
      a = imp_antenna[i];
      // The delay that meets the impulse is the one of its output position.
      delay_at(a, cycle + imp_delay[i], whole, fraction, request);
      if (whole != imp_delay[i] || fraction != 0)
        fail($sformatf("%s: impulse %0d lists D = %0d on ant%0d, but the stimulus (DELAY %h, rate %h from edge %0d) gives D = %0d, f = %0d",
                       test_name, i, imp_delay[i], a, delay_reg[a], rate_reg[a], commit_edge[a], whole, fraction));
      imp_request[i] = request;
      last_impulse[a] = i;
      next_input++;
    end
  endtask

  // FIGURES
  task automatic measure;
    if (cycle >= window_start && cycle < window_end && out_tvalid === 1'b1)
      beats++;
    if (impulse_edge > 0 && latency < 0 && cycle > impulse_edge && out_tvalid === 1'b1 && out_tuser === 2'b00
        && out_tdata !== 24'd0)
      latency = cycle - impulse_edge;

    // The unblanked nonzero slots of the impulse window, in order
    if (impulse_count > 0 && cycle >= impulse_from && cycle < impulse_until && out_tvalid === 1'b1
        && out_tuser === 2'b00 && !$isunknown(out_tdata) && out_tdata != 24'd0) begin
      if (output_count < MAX_OUTPUTS)
        outputs[output_count] = cycle;
      output_count++;
    end
  endtask

  // The reach is the largest delay D, among those asked for within 0 to 1000 samples, for which
  // every impulse at D, and at every smaller such delay, appeared exactly D positions later than
  // its antenna's impulse at D = 0. The k-th slot found is the k-th impulse's. An impulse asked
  // for above 1000 samples must appear as at 1000, and one below 0 as at 0.
  task automatic report_reach;
    int    reference [4];
    int    seen [MAX_IMPULSES];
    int    reach;
    int    tested;
    int    clamped_wrong;
    bit    chain;
    bit    good;
    bit    above;
    string line;
    string verdict;

    if (output_count != impulse_count)
      $display("reach: %0d unblanked nonzero outputs from edge %0d to %0d for %0d impulses", output_count,
               impulse_from, impulse_until, impulse_count);
    for (int i = 0; i < impulse_count; i++)
      seen[i] = (i < output_count && i < MAX_OUTPUTS) ? outputs[i] - imp_edge[i] : -1;
    for (int a = 0; a < 4; a++)
      reference[a] = -1;
    for (int i = 0; i < impulse_count; i++) begin
      if (imp_request[i] == IN_RANGE && imp_delay[i] == 0 && reference[imp_antenna[i]] < 0 && seen[i] >= 0)
        reference[imp_antenna[i]] = seen[i];
    end
    for (int a = 0; a < 4; a++) begin
      if (reference[a] < 0)
        fail($sformatf("%s: no impulse on ant%0d asked for a delay of 0 was seen, so the reach has no reference",
                       test_name, a));
      $display("reach: ant%0d at delay 0 appears %0d cycles after its impulse", a, reference[a]);
    end

    // The delays asked for within 0 to 1000 samples, in increasing order
    reach = -1;
    chain = 1'b1;
    tested = -1;
    while (1) begin
      int next;
      next = -1;
      for (int i = 0; i < impulse_count; i++) begin
        if (imp_request[i] == IN_RANGE && imp_delay[i] > tested && (next < 0 || imp_delay[i] < next))
          next = imp_delay[i];
      end
      if (next < 0)
        break;
      tested = next;
      good = 1'b1;
      line = "";
      for (int i = 0; i < impulse_count; i++) begin
        if (imp_request[i] != IN_RANGE || imp_delay[i] != tested)
          continue;
        if (seen[i] != reference[imp_antenna[i]] + tested) begin
          good = 1'b0;
          $display("reach: impulse %0d on ant%0d at edge %0d, delay %0d, expected at edge %0d, slot %0d found at %0d",
                   i, imp_antenna[i], imp_edge[i], tested, imp_edge[i] + reference[imp_antenna[i]] + tested, i,
                   (seen[i] < 0) ? -1 : imp_edge[i] + seen[i]);
        end
        line = {line, $sformatf(" ant%0d:%0d", imp_antenna[i], (seen[i] < 0) ? -1 : seen[i] - reference[imp_antenna[i]])};
      end
      verdict = good ? "good" : "WRONG";
      $display("reach: delay %0d %s, shifts%s", tested, verdict, line);
      chain = chain && good;
      if (chain)
        reach = tested;
    end

    // Requests beyond the clamp
    above = 1'b0;
    clamped_wrong = -1;
    for (int i = 0; i < impulse_count; i++) begin
      if (imp_request[i] == IN_RANGE)
        continue;
      if (imp_request[i] == ABOVE)
        above = 1'b1;
      good = (seen[i] == reference[imp_antenna[i]] + imp_delay[i]);
      verdict = good ? "good" : "WRONG";
      line = (imp_request[i] == ABOVE) ? "above 1000" : "below 0";
      $display("reach: impulse %0d on ant%0d asked for %s, shift %0d (clamp %0d) %s", i, imp_antenna[i], line,
               (seen[i] < 0) ? -1 : seen[i] - reference[imp_antenna[i]], imp_delay[i], verdict);
      if (!good && clamped_wrong < 0)
        clamped_wrong = i;
    end

    $display("FIGURE delay_reach_samples %0d", reach);
    if (!above)
      fail($sformatf("%s has no impulse asked for above %0d samples", test_name, REACH));
    if (clamped_wrong >= 0)
      fail($sformatf("%s: impulse %0d, asked for beyond the clamp, did not appear at D = %0d", test_name, clamped_wrong,
                     imp_delay[clamped_wrong]));
  endtask

  // ONE CASE
  task automatic run_case(input string name, input bit following);
    test_name = name;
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
    stimulus_line = 0;
    stimulus_left = 0;
    expected_line = 0;
    expected_left = 0;
    next_input = 0;
    output_count = 0;
    pending.delete();
    for (int a = 0; a < 4; a++) begin
      last_impulse[a] = -1;
      delay_reg[a] = 32'd0;
      rate_reg[a] = 32'd0;
      commit_edge[a] = 0;
    end
    accept_from = -1;
    in_reset = 1'b0;
    parser_state = 0;

    load_case();
    // A case played after another starts from the state that one left, so it must begin in reset.
    if (following && stimulus[0][80] !== 1'b0)
      fail({test_name, " must start with rst_n low to follow another case"});
    deadline = $realtime + (cycles + 64) * period_ns;
    loaded = 1'b1;
    $display("test %s: %0d cycles, %0d status words, %0d impulses, period %0.3f ns", test_name, cycles, status_count,
             impulse_count, period_ns);

    for (cycle = 0; cycle < cycles; cycle++) begin
      next_rows();
      if (cycle >= compare_from) begin
        check();
        measure();
      end
      if (impulse_count > 0)
        follow(stimulus_row);
      drive(stimulus_row);
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
    done = 1'b1;
    run_cycles += cycles;

    if (status_seen != status_count)
      mismatch($sformatf("status word count at the end (%0d expected)", status_count), status_count,
               status_seen);
    if (next_input != impulse_count)
      fail($sformatf("%s: impulse %0d was not taken at the ports", test_name, by_input[next_input]));
    if (impulse_count > 0)
      report_reach();
    if (mismatches > 0)
      reject($sformatf("%0d mismatches in %s", mismatches, test_name));
    if (impulse_edge > 0) begin
      if (latency < 0)
        fail("the impulse never reached the output");
      $display("FIGURE latency_cycles %0d", latency);
    end
    if (window_end > window_start)
      $display("FIGURE samples_per_cycle %0.3f", real'(beats) / real'(window_end - window_start));
    $display("test %s: %0d cycles, %0d integrations reported, %0d lag readouts, %0d lag sums compared", test_name,
             cycles, estimates_seen, readouts_seen, lag_sums);
    $display("test %s: %0d output samples compared, %0d blanked slots, %0d status words, %0d mismatches", test_name,
             samples, blanked, status_seen, mismatches);
  endtask

  // MAIN
  initial begin
    clk = 1'b0;
    loaded = 1'b0;
    done = 1'b0;
    impulse_count = 0;
    run_cycles = 0;
    cycle = 0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    drive('0);
    rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    if (!$value$plusargs("also=%s", also_name))
      also_name = "";
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases_deep";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    if (period_ns < 0.1 || period_ns > 1000.0)
      fail($sformatf("period_ns %f out of range", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    high_ns = period_ns - low_ns;

    run_case(test_name, 1'b0);
    if (also_name != "")
      run_case(also_name, 1'b1);
    $display("FIGURE cycles %0d", run_cycles);
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  // Each case sets its own deadline when it has been loaded.
  initial begin
    wait (loaded);
    forever begin
      #(64 * period_ns);
      if (!done && $realtime > deadline)
        fail($sformatf("watchdog expired at cycle %0d of %0d in %s", cycle, cycles, test_name));
    end
  end

endmodule
