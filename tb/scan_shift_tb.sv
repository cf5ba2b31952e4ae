`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 64;
  localparam int MAX_CYCLES = 2 * MAX_LENGTH + EXTRA;
  localparam real PERIOD_NS = 10.0;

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

  // CHAIN FILE
  // A word is {inverting, 15'b0, length}. The array is filled with ones first, so a
  // missing or short file shows as a word that no chain can have.
  logic [31:0] chain_word [0:CHAINS];
  int          length [CHAINS];
  bit          inverting [CHAINS];
  int          cycles;

  // SHIFT RECORD
  logic        shifted_in [CHAINS][MAX_CYCLES];
  logic        seen_out [CHAINS][MAX_CYCLES];
  int          failures;

  task automatic fail(input string reason);
    $display("SCAN FAIL: %s", reason);
    $fatal(1, "scan shift check failed");
  endtask

  task automatic load_chains;
    string path;
    int    handle;
    if (!$value$plusargs("chains=%s", path))
      fail("no +chains=FILE given");
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"cannot read ", path});
    $fclose(handle);

    foreach (chain_word[index])
      chain_word[index] = '1;
    $readmemh(path, chain_word);
    if (chain_word[CHAINS] !== '1)
      fail({path, " holds more words than there are chains"});
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain]) || chain_word[chain][30:16] != 0)
        fail($sformatf("%s: word %0d is missing or malformed", path, chain));
      length[chain] = int'(chain_word[chain][15:0]);
      inverting[chain] = chain_word[chain][31];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        fail($sformatf("%s: chain %0d length %0d out of range", path, chain, length[chain]));
      if (inverting[chain] != length[chain][0])
        fail($sformatf("%s: chain %0d parity disagrees with its length", path, chain));
      if (2 * length[chain] + EXTRA > cycles)
        cycles = 2 * length[chain] + EXTRA;
    end
  endtask

  // FUNCTIONAL INPUTS
  // These change in every cycle, so a scan cell that still listens to its D pin is seen.
  task automatic scramble;
    rst_n = 1'($urandom);
    {ant0_tvalid, ant0_tuser, ant0_tdata} = 19'($urandom);
    {ant1_tvalid, ant1_tuser, ant1_tdata} = 19'($urandom);
    {ant2_tvalid, ant2_tuser, ant2_tdata} = 19'($urandom);
    {ant3_tvalid, ant3_tuser, ant3_tdata} = 19'($urandom);
  endtask

  // LENGTH SEARCH
  // Only run after a miss: the lag and parity under which the output follows the input.
  task automatic explain(input int chain);
    int  matched;
    bit  found;
    found = 0;
    for (int lag = 1; lag < cycles - EXTRA && !found; lag++) begin
      for (int flip = 0; flip < 2 && !found; flip++) begin
        matched = 1;
        for (int cycle = lag; cycle < cycles && matched; cycle++)
          if (seen_out[chain][cycle] !== (shifted_in[chain][cycle - lag] ^ 1'(flip)))
            matched = 0;
        if (matched) begin
          $display("  chain %0d behaves as %0d flops, %s", chain, lag, flip ? "inverting" : "not inverting");
          found = 1;
        end
      end
    end
    if (!found)
      $display("  chain %0d: the output follows the input at no length up to %0d", chain, cycles - EXTRA - 1);
  endtask

  // MAIN
  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = 8'd0;
    failures = 0;
    scramble();
    load_chains();
    $display("scan shift: %0d chains, %0d shift cycles at %0.1f ns", CHAINS, cycles, PERIOD_NS);

    // Sample before each edge, then shift one bit in.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen_out[chain][cycle] = scan_out[chain];
        shifted_in[chain][cycle] = 1'($urandom);
        scan_in[chain] = shifted_in[chain][cycle];
      end
      scramble();
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
    end

    // A chain of n flops shows at cycle t the bit shifted in at t - n, inverted n times.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int misses;
      int unknowns;
      misses = 0;
      unknowns = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(seen_out[chain][cycle]))
          unknowns++;
        else if (seen_out[chain][cycle] !== (shifted_in[chain][cycle - length[chain]] ^ inverting[chain]))
          misses++;
      end
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong, %0d unknown", chain, length[chain],
               inverting[chain] ? "inverting" : "not inverting", cycles - length[chain], misses, unknowns);
      if (misses + unknowns > 0) begin
        failures++;
        explain(chain);
      end
    end

    if (failures > 0)
      fail($sformatf("%0d of %0d chains do not shift as listed", failures, CHAINS));
    $display("SCAN PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #((2 * MAX_CYCLES + 16) * PERIOD_NS);
    fail("watchdog expired");
  end

endmodule
