`timescale 1ns/1ps

`ifndef ATPG_TOP
`define ATPG_TOP gonzales_fsc
`endif

module atpg_tb;

  localparam int CHAINS = 8;
  localparam int INPUTS = 85;
  localparam int OUTPUTS = 27;
  localparam int SHOWN = 20;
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

  `ATPG_TOP dut (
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

  // PATTERN FILE
  int    handle;
  int    length;
  int    patterns;
  int    limit;
  string load [CHAINS];
  string unload [CHAINS];
  string expected [CHAINS];
  string inputs;
  string outputs;

  // RESULTS
  longint compared;
  longint unknown;
  int     mismatches;

  task automatic fail(input string reason);
    $display("ATPG FAIL: %s", reason);
    $fatal(1, "pattern check failed");
  endtask

  function automatic string word();
    string text;
    if ($fscanf(handle, "%s", text) != 1)
      fail("the pattern file ends early");
    return text;
  endfunction

  function automatic int number();
    int value;
    if ($fscanf(handle, "%d", value) != 1)
      fail("a number is missing in the pattern file");
    return value;
  endfunction

  task automatic keyword(input string name);
    string text;
    text = word();
    if (text != name)
      fail($sformatf("expected '%s' in the pattern file, found '%s'", name, text));
  endtask

  task automatic check_string(input string text, input int size, input bit unknowns, input string what);
    if (text.len() != size)
      fail($sformatf("%s has %0d characters, %0d expected", what, text.len(), size));
    for (int index = 0; index < size; index++)
      if (!(text[index] inside {"0", "1"}) && !(unknowns && text[index] == "x"))
        fail($sformatf("%s: character '%s' at %0d", what, text.substr(index, index), index));
  endtask

  task automatic read_header;
    string path;
    if (!$value$plusargs("patterns=%s", path))
      fail("no +patterns=FILE given");
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"cannot read ", path});
    keyword("atpg_patterns");
    if (number() != 1)
      fail("pattern file version is not 1");
    keyword("chains");
    if (number() != CHAINS)
      fail("the pattern file has another chain count");
    keyword("length");
    length = number();
    keyword("patterns");
    patterns = number();
    keyword("inputs");
    if (number() != INPUTS)
      fail("the pattern file has another input count");
    keyword("outputs");
    if (number() != OUTPUTS)
      fail("the pattern file has another output count");
    if (length < 1 || patterns < 1)
      fail("the pattern file holds no pattern");
    limit = patterns;
    if ($value$plusargs("count=%d", limit) && (limit < 1 || limit > patterns))
      fail($sformatf("+count=%0d is outside 1 to %0d", limit, patterns));
  endtask

  task automatic read_pattern(input int index);
    keyword("pattern");
    if (number() != index)
      fail($sformatf("pattern %0d is out of order", index));
    keyword("pi");
    inputs = word();
    check_string(inputs, INPUTS, 0, $sformatf("pattern %0d inputs", index));
    keyword("po");
    outputs = word();
    check_string(outputs, OUTPUTS, 1, $sformatf("pattern %0d outputs", index));
    for (int chain = 0; chain < CHAINS; chain++) begin
      keyword("load");
      if (number() != chain)
        fail($sformatf("pattern %0d: load of chain %0d out of order", index, chain));
      load[chain] = word();
      check_string(load[chain], length, 0, $sformatf("pattern %0d load %0d", index, chain));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      keyword("unload");
      if (number() != chain)
        fail($sformatf("pattern %0d: unload of chain %0d out of order", index, chain));
      unload[chain] = word();
      check_string(unload[chain], length, 1, $sformatf("pattern %0d unload %0d", index, chain));
    end
  endtask

  task automatic compare(input logic actual, input byte want, input string where);
    if (want == "x") begin
      unknown++;
      return;
    end
    compared++;
    if (actual !== (want == "1")) begin
      mismatches++;
      if (mismatches <= SHOWN)
        $display("mismatch: %s is %b, %s expected", where, actual, want == "1" ? "1" : "0");
    end
  endtask

  task automatic cycle;
    #(PERIOD_NS / 2) clk = 1'b1;
    #(PERIOD_NS / 2) clk = 1'b0;
  endtask

  // SHIFT
  // Before each edge the chains show the response of the previous pattern, if any.
  task automatic shift(input int index, input bit loading, input bit unloading);
    for (int step = 0; step < length; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (unloading)
          compare(scan_out[chain], expected[chain][step],
                  $sformatf("pattern %0d chain %0d shift %0d", index - 1, chain, step));
        scan_in[chain] = loading ? (load[chain][step] == "1") : 1'b0;
      end
      cycle();
    end
  endtask

  // CAPTURE
  task automatic capture(input int index);
    logic [INPUTS-1:0] values;
    logic [OUTPUTS-1:0] seen;
    for (int bit_index = 0; bit_index < INPUTS; bit_index++)
      values[INPUTS - 1 - bit_index] = inputs[bit_index] == "1";
    scan_en = 1'b0;
    {rst_n, ant0_tvalid, ant0_tuser, ant0_tdata, ant1_tvalid, ant1_tuser, ant1_tdata,
     ant2_tvalid, ant2_tuser, ant2_tdata, ant3_tvalid, ant3_tuser, ant3_tdata, scan_in} = values;
    #(PERIOD_NS / 4);
    seen = {out_tvalid, out_tuser, out_tdata};
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++)
      compare(seen[OUTPUTS - 1 - bit_index], outputs[bit_index],
              $sformatf("pattern %0d output %0d", index, bit_index));
    #(PERIOD_NS / 4);
    cycle();
    scan_en = 1'b1;
  endtask

  // MAIN
  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    {rst_n, ant0_tvalid, ant0_tuser, ant0_tdata, ant1_tvalid, ant1_tuser, ant1_tdata,
     ant2_tvalid, ant2_tuser, ant2_tdata, ant3_tvalid, ant3_tuser, ant3_tdata} = '0;
    compared = 0;
    unknown = 0;
    mismatches = 0;
    read_header();
    $display("atpg_sim: %0d of %0d patterns, %0d chains of up to %0d flops", limit, patterns, CHAINS, length);

    for (int index = 0; index < limit; index++) begin
      read_pattern(index);
      shift(index, 1, index > 0);
      for (int chain = 0; chain < CHAINS; chain++)
        expected[chain] = unload[chain];
      capture(index);
    end
    shift(limit, 0, 1);
    $fclose(handle);

    $display("atpg_sim: %0d bits compared, %0d unknown bits skipped, %0d mismatches", compared, unknown, mismatches);
    if (mismatches > 0)
      fail($sformatf("%0d mismatches in %0d patterns", mismatches, limit));
    if (compared == 0)
      fail("no bit compared");
    $display("ATPG PASS");
    $finish;
  end

endmodule
