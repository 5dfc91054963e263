// ------------------------------------------------------------------
// cfr_scan_tb.sv : scan shift testbench of the placed netlist
// ------------------------------------------------------------------

`timescale 1ns/10ps

module cfr_scan_tb;

  // ----------------------------------------------------------------
  // Limits
  // ----------------------------------------------------------------

  localparam real PERIOD_NS    = 10.0;
  localparam int  CHAINS       = 16;
  localparam int  MAX_LENGTH   = 4096;
  localparam int  MARGIN       = 64;
  localparam int  ERROR_PRINTS = 20;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  cfr dut (
    .tx0_in_valid    (1'b0),
    .tx0_in_i        (16'h0),
    .tx0_in_q        (16'h0),
    .cfg_in_valid    (1'b0),
    .cfg_in_data     (16'h0),
    .cfg_instance_id (4'h0),
    .tx1_in_valid    (1'b0),
    .tx1_in_i        (16'h0),
    .tx1_in_q        (16'h0),
    .tx0_out_valid   (),
    .tx0_out_i       (),
    .tx0_out_q       (),
    .cfg_out_valid   (),
    .cfg_out_data    (),
    .tx1_out_valid   (),
    .tx1_out_i       (),
    .tx1_out_q       (),
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ----------------------------------------------------------------
  // Chains from the netlist
  // ----------------------------------------------------------------

  int   expected_length [CHAINS];
  logic expected_parity [CHAINS];
  int   longest;

  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    length;
    int    parity;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=<file> given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $finish;
    end
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d %d\n", chain, length, parity) != 3 || chain != index
          || length < 1 || length > MAX_LENGTH) begin
        $display("SCAN FAIL: line %0d of %s is not a chain record", index + 1, path);
        $finish;
      end
      expected_length[index] = length;
      expected_parity[index] = parity[0];
      if (length > longest) longest = length;
    end
    $fclose(file);
  endtask

  // ----------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------

  int errors;
  int cycle;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) $display("cycle %0d: %s", cycle, message);
  endtask

  // Drives scan_in for the next rising edge, then returns scan_out as
  // it stands before that edge
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] observed);
    scan_in  = bits;
    observed = scan_out;
    @(negedge clk);
    cycle++;
  endtask

  logic              pattern    [CHAINS][2 * MAX_LENGTH + MARGIN];
  int                measured   [CHAINS];
  logic              parity     [CHAINS];
  logic [31:0]       lfsr       [CHAINS];
  int                mismatches [CHAINS];
  logic [CHAINS-1:0] observed;
  logic [CHAINS-1:0] bits;
  int                shift_cycles;

  initial begin
    errors  = 0;
    cycle   = 0;
    clk     = 1'b0;
    rst_n   = 1'b0;
    scan_en = 1'b1;
    scan_in = 'x;
    read_chains();
    shift_cycles = 2 * longest + MARGIN;

    fork
      forever #(PERIOD_NS / 2.0) clk = ~clk;
    join_none
    @(negedge clk);

    // A single 1, then a pseudo-random load of the longest chain plus
    // the margin, then zeros to unload. The chains start unknown, so
    // the first known bit out of a chain is the 1.
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]       = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
      measured[chain]   = -1;
      mismatches[chain] = 0;
    end
    for (int step = 0; step < shift_cycles; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        if (step == 0)                      pattern[chain][step] = 1'b1;
        else if (step < longest + MARGIN)   pattern[chain][step] = lfsr[chain][0];
        else                                pattern[chain][step] = 1'b0;
        bits[chain] = pattern[chain][step];
      end
      shift(bits, observed);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = expected_length[chain];
        if (measured[chain] < 0 && !$isunknown(observed[chain])) begin
          measured[chain] = step;
          parity[chain]   = ~observed[chain];
        end
        if (step < length) continue;
        if (observed[chain] !== (pattern[chain][step - length] ^ expected_parity[chain])) begin
          if (mismatches[chain] == 0)
            fail($sformatf("chain %0d: bit %0d of the pattern came out as %b", chain, step - length,
                           observed[chain]));
          mismatches[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] < 0)
        fail($sformatf("chain %0d: no known bit within %0d shifts", chain, shift_cycles));
      else if (measured[chain] != expected_length[chain] || parity[chain] !== expected_parity[chain])
        fail($sformatf("chain %0d: length %0d parity %0d, netlist gives %0d parity %0d", chain,
                       measured[chain], parity[chain], expected_length[chain], expected_parity[chain]));
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0)
        fail($sformatf("chain %0d: %0d of %0d pattern bits wrong", chain, mismatches[chain],
                       shift_cycles - expected_length[chain]));
    end

    if (errors == 0)
      $display("SCAN PASS: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycle);
    else
      $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
