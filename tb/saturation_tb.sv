`timescale 1ns/1ps

module saturation_tb;

  localparam int ROWS = 1 << 18;
  localparam int MAX_CYCLES = 1 << 20;
  localparam int STATUS_ROWS = 8192;
  localparam int HEADER_ROWS = 16;
  localparam int WRITE_ROWS = 64;
  localparam int REPORT_LIMIT = 16;
  localparam int GUARD = 8;                 // edges without an SRAM access to the cell around a write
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

  // LAG-SUM SRAM
  // The flat netlist keeps the macro as one escaped name under the top.
  wire        sram_clk;
  wire        sram_enable;
  wire [7:0]  sram_address;

`ifdef NETLIST
  assign sram_clk = dut.\u_lag_accumulator.u_sram.u_macro .clk;
  assign sram_enable = dut.\u_lag_accumulator.u_sram.u_macro .ce_in;
  assign sram_address = dut.\u_lag_accumulator.u_sram.u_macro .addr_in;

  function automatic logic [63:0] read_sum(input logic [7:0] address);
    return dut.\u_lag_accumulator.u_sram.u_macro .memory[address];
  endfunction

  task automatic write_sum(input logic [7:0] address, input logic [63:0] value);
    dut.\u_lag_accumulator.u_sram.u_macro .memory[address] = value;
  endtask
`else
  assign sram_clk = dut.u_lag_accumulator.u_sram.u_macro.clk;
  assign sram_enable = dut.u_lag_accumulator.u_sram.u_macro.ce_in;
  assign sram_address = dut.u_lag_accumulator.u_sram.u_macro.addr_in;

  function automatic logic [63:0] read_sum(input logic [7:0] address);
    return dut.u_lag_accumulator.u_sram.u_macro.memory[address];
  endfunction

  task automatic write_sum(input logic [7:0] address, input logic [63:0] value);
    dut.u_lag_accumulator.u_sram.u_macro.memory[address] = value;
  endtask
`endif

  // CASE FILES
  // A stimulus row is {3'b0, rst_n} and then, for ant0 to ant3, {1'b0, tuser, tvalid, tdata}.
  // An expected row is {1'b0, out_tvalid, out_tuser, out_tdata}. A test write row is
  // {edge[31:0], address[7:0], sum before[63:0], sum written[63:0]}, in edge order.
  logic [83:0]  stimulus [0:ROWS-1];
  logic [27:0]  expected [0:ROWS-1];
  logic [31:0]  status [0:STATUS_ROWS-1];
  logic [31:0]  header [0:HEADER_ROWS-1];
  logic [167:0] writes [0:WRITE_ROWS-1];

  string       test_name;
  string       folder;
  real         period_ns;
  real         low_ns;
  real         high_ns;
  int          cycles;
  int          compare_from;
  int          status_count;
  int          write_count;

  // RUN STATE
  int          cycle;
  int          stimulus_line;
  int          stimulus_left;
  int          expected_line;
  int          expected_left;
  logic [83:0] stimulus_row;
  logic [27:0] expected_row;
  int          next_write;
  int          mismatches;
  int          flag_mismatches;
  int          status_seen;
  int          estimates_seen;
  int          flags_expected;
  int          packet_left;
  int          packet_index;
  logic [3:0]  packet_kind;
  logic [7:0]  packet_number;
  int          last_access [0:255];
  int          guarded_until [0:255];
  bit          loaded;
  bit          done;

  task automatic fail(input string reason);
    $display("SATURATION FAIL: %s", reason);
    $fatal(1, "saturation bench failed");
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
      fail($sformatf("%0d mismatches in %s, stopped at cycle %0d", mismatches, test_name, cycle));
  endtask

  // LOADING
  // The lines of a file must cover the header's cycles exactly. A repeat line has its top
  // bit set and a count in its low 16 bits.
  task automatic count_lines(input string path, input bit stimulus_file);
    int          total;
    int          line;
    int          top;
    logic [83:0] row;
    total = 0;
    line = 0;
    top = stimulus_file ? 83 : 27;
    while (total < cycles && line < ROWS) begin
      if (stimulus_file ? stimulus[line] === '1 : expected[line] === '1)
        fail($sformatf("%s ends at line %0d, before cycle %0d", path, line, total));
      row = stimulus_file ? stimulus[line] : 84'(expected[line]);
      if (row[top]) begin
        if (line == 0 || (row >> 16) != (84'(1) << (top - 16)) || row[15:0] == 0)
          fail($sformatf("%s line %0d is a malformed repeat", path, line));
        total += int'(row[15:0]);
      end else begin
        if (stimulus_file && (row & 84'hE_80000_80000_80000_80000) != 0)
          fail($sformatf("%s line %0d is malformed", path, line));
        total++;
      end
      line++;
    end
    if (total != cycles || (line < ROWS && (stimulus_file ? stimulus[line] !== '1 : expected[line] !== '1)))
      fail($sformatf("%s does not hold exactly %0d cycles", path, cycles));
  endtask

  // Every array is filled with ones first, which no generated row can hold, so a short,
  // long or missing file stops the run before it starts.
  task automatic load_case;
    string base;
    base = {folder, "/", test_name};
    foreach (header[index])
      header[index] = '1;
    foreach (stimulus[index])
      stimulus[index] = '1;
    foreach (expected[index])
      expected[index] = '1;
    foreach (status[index])
      status[index] = '1;
    foreach (writes[index])
      writes[index] = '1;

    if (!readable({base, ".hdr"}))
      fail({"cannot read ", base, ".hdr"});
    $readmemh({base, ".hdr"}, header);
    if (header[0] !== MAGIC)
      fail({base, ".hdr has the wrong format"});
    if (header[7] === '1 || header[8] !== '1)
      fail({base, ".hdr does not end with the count of test writes"});
    cycles = int'(header[1]);
    compare_from = int'(header[2]);
    status_count = int'(header[3]);
    write_count = int'(header[7]);
    if (cycles < 8 || cycles >= MAX_CYCLES || status_count >= STATUS_ROWS || compare_from >= cycles)
      fail({base, ".hdr gives sizes out of range"});
    if (write_count < 1 || write_count >= WRITE_ROWS)
      fail($sformatf("%s.hdr gives %0d test writes", base, write_count));

    if (!readable({base, ".stim"}))
      fail({"cannot read ", base, ".stim"});
    $readmemh({base, ".stim"}, stimulus);
    count_lines({base, ".stim"}, 1'b1);
    if (!readable({base, ".expect"}))
      fail({"cannot read ", base, ".expect"});
    $readmemh({base, ".expect"}, expected);
    count_lines({base, ".expect"}, 1'b0);

    if (!readable({base, ".status"}))
      fail({"cannot read ", base, ".status"});
    $readmemh({base, ".status"}, status);
    for (int row = 0; row < status_count; row++) begin
      if (status[row][31:24] != 0)
        fail($sformatf("%s.status row %0d is missing or malformed", base, row));
    end
    if (status[status_count] !== '1)
      fail({base, ".status is longer than the header says"});

    if (!readable({base, ".inject"}))
      fail({"cannot read ", base, ".inject"});
    $readmemh({base, ".inject"}, writes);
    for (int row = 0; row < write_count; row++) begin
      if (writes[row] === '1 || $isunknown(writes[row]))
        fail($sformatf("%s.inject row %0d is missing or malformed", base, row));
      if (int'(writes[row][167:136]) >= cycles || (row > 0 && writes[row][167:136] < writes[row-1][167:136]))
        fail($sformatf("%s.inject row %0d is out of order or past the end", base, row));
    end
    if (writes[write_count] !== '1)
      fail({base, ".inject is longer than the header says"});
  endtask

  // TEST WRITES
  // A write lands between two edges. Should the design read the cell shortly before it,
  // the write-back of that read would overwrite it, and a read or write just after it
  // means the case was built on another SRAM schedule.
  always @(posedge sram_clk) begin
    if (loaded && sram_enable === 1'b1 && !$isunknown(sram_address)) begin
      if (cycle <= guarded_until[sram_address])
        fail($sformatf("SRAM access to address %0d at edge %0d, %0d edges after a test write", sram_address, cycle,
                       cycle - guarded_until[sram_address] + GUARD));
      last_access[sram_address] = cycle;
    end
  end

  task automatic apply_writes;
    while (next_write < write_count && int'(writes[next_write][167:136]) == cycle) begin
      logic [7:0]  address;
      logic [63:0] old_sum;
      logic [63:0] new_sum;
      {address, old_sum, new_sum} = writes[next_write][135:0];
      if (cycle - last_access[address] <= GUARD)
        fail($sformatf("test write to address %0d at edge %0d, %0d edges after an SRAM access", address, cycle,
                       cycle - last_access[address]));
      if (read_sum(address) !== old_sum)
        fail($sformatf("lag sum at address %0d is %h at edge %0d, the model has %h", address, read_sum(address), cycle,
                       old_sum));
      write_sum(address, new_sum);
      guarded_until[address] = cycle + GUARD;
      $display("write edge %0d address %0d: %h to %h", cycle, address, old_sum, new_sum);
      next_write++;
    end
  endtask

  // STATUS PACKETS
  // Expected words are followed packet by packet, so that a word of an estimates packet
  // can be named by integration and antenna.
  task automatic follow(input logic [23:0] word);
    if (packet_left == 0) begin
      packet_kind = word[23:20];
      packet_number = word[19:12];
      packet_left = int'(word[11:0]);
      packet_index = 0;
      if (packet_kind == 4'h1)
        estimates_seen++;
    end else begin
      packet_left--;
      packet_index++;
      if (packet_kind == 4'h1 && packet_index % 3 == 2 && word[20])
        flags_expected++;
    end
  endtask

  task automatic compare_status(input logic [23:0] want, input logic [23:0] got);
    if (got === want)
      return;
    if (packet_kind == 4'h1 && packet_left > 0 && (packet_index + 1) % 3 == 2 && got[20] !== want[20]) begin
      flag_mismatches++;
      $display("MISMATCH cycle %0d saturated of antenna %0d in the estimates of integration %0d expected %b actual %b",
               cycle, (packet_index + 1) / 3, packet_number, want[20], got[20]);
    end
    mismatch($sformatf("status word %0d", status_seen), 32'(want), 32'(got));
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
    {ant0_tuser, ant0_tvalid, ant0_tdata} = row[78:60];
    {ant1_tuser, ant1_tvalid, ant1_tdata} = row[58:40];
    {ant2_tuser, ant2_tvalid, ant2_tdata} = row[38:20];
    {ant3_tuser, ant3_tvalid, ant3_tdata} = row[18:0];
  endtask

  // Status words are compared in order, every bit of each.
  task automatic check;
    logic        want_valid;
    logic [1:0]  want_user;
    logic [23:0] want_data;
    {want_valid, want_user, want_data} = expected_row[26:0];

    if ($isunknown({out_tvalid, out_tuser, out_tdata}))
      mismatch("unknown output", {5'b0, want_valid, want_user, want_data}, {5'b0, out_tvalid, out_tuser, out_tdata});
    if (out_tvalid !== want_valid)
      mismatch("out_tvalid", 32'(want_valid), 32'(out_tvalid));
    if (out_tuser[0] !== want_user[0])
      mismatch("out_tuser[0]", 32'(want_user[0]), 32'(out_tuser[0]));
    if (out_tuser === 2'b10)
      mismatch("status flag on an unblanked slot", 32'(want_user), 32'(out_tuser));

    if (!want_user[0]) begin
      if (out_tdata !== want_data)
        mismatch("out_tdata", 32'(want_data), 32'(out_tdata));
    end else if (out_tuser === 2'b11) begin
      if (status_seen >= status_count) begin
        mismatch($sformatf("status word %0d beyond the expected %0d", status_seen, status_count), 32'hx,
                 32'(out_tdata));
      end else begin
        compare_status(status[status_seen][23:0], out_tdata);
        follow(status[status_seen][23:0]);
      end
      status_seen++;
    end else if (out_tdata !== 24'd0) begin
      mismatch("blanked slot without a status word", 32'd0, 32'(out_tdata));
    end
  endtask

  // MAIN
  initial begin
    clk = 1'b0;
    loaded = 1'b0;
    done = 1'b0;
    mismatches = 0;
    flag_mismatches = 0;
    status_seen = 0;
    estimates_seen = 0;
    flags_expected = 0;
    packet_left = 0;
    packet_index = 0;
    packet_kind = 4'h0;
    packet_number = 8'h00;
    next_write = 0;
    cycle = 0;
    stimulus_line = 0;
    stimulus_left = 0;
    expected_line = 0;
    expected_left = 0;
    foreach (last_access[index])
      last_access[index] = -(1 << 30);
    foreach (guarded_until[index])
      guarded_until[index] = -(1 << 30);
    scan_en = 1'b0;
    scan_in = 8'd0;
    drive('0);
    rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    if (!$value$plusargs("cases=%s", folder))
      fail("no +cases=FOLDER given");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    if (period_ns < 0.1 || period_ns > 1000.0)
      fail($sformatf("period_ns %f out of range", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    high_ns = period_ns - low_ns;

    load_case();
    loaded = 1'b1;
    $display("test %s: %0d cycles, %0d status words, %0d test writes, period %0.3f ns", test_name, cycles, status_count,
             write_count, period_ns);

    for (cycle = 0; cycle < cycles; cycle++) begin
      next_rows();
      if (cycle >= compare_from)
        check();
      drive(stimulus_row);
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
      apply_writes();
    end
    done = 1'b1;

    if (next_write != write_count)
      mismatch("test writes made", write_count, next_write);
    if (status_seen != status_count)
      mismatch($sformatf("status word count at the end (%0d expected)", status_count), status_count, status_seen);
    if (mismatches > 0)
      fail($sformatf("%0d mismatches in %s, %0d of them in saturated bits", mismatches, test_name, flag_mismatches));
    $display("test %s: %0d estimates packets, %0d saturated bits set, %0d test writes, %0d status words, 0 mismatches",
             test_name, estimates_seen, flags_expected, write_count, status_seen);
    $display("SATURATION PASS");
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
