// ============================================================================
// scan_shift_tb.sv : pattern shifted through every chain of the netlist
// ============================================================================
`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD = 10000;
  localparam int PHASE  = 2500;

  logic [3:0]        test_clk = '0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  gemv_engine dut (
    .core_clk      (1'b0),
    .fabric_clk    (1'b0),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .w0_tdata      ('0),
    .w0_tkeep      ('0),
    .w0_tvalid     (1'b0),
    .w0_tlast      (1'b0),
    .w0_tready     (),
    .w1_tdata      ('0),
    .w1_tkeep      ('0),
    .w1_tvalid     (1'b0),
    .w1_tlast      (1'b0),
    .w1_tready     (),
    .vec_tdata     ('0),
    .vec_tvalid    (1'b0),
    .vec_tlast     (1'b0),
    .vec_tready    (),
    .res_tdata     (),
    .res_tvalid    (),
    .res_tlast     (),
    .res_tready    (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .test_clk0     (test_clk[0]),
    .test_clk1     (test_clk[1]),
    .test_clk2     (test_clk[2]),
    .test_clk3     (test_clk[3])
  );

  // --------------------------------------------------------------------------
  // Test clocks
  // --------------------------------------------------------------------------

  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    initial begin
      #(phase * PHASE);
      forever begin
        test_clk[phase] = 1'b1;
        #(PERIOD / 2);
        test_clk[phase] = 1'b0;
        #(PERIOD / 2);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Chain definitions and pattern
  // --------------------------------------------------------------------------

  int length [CHAINS];
  bit invert [CHAINS];
  int bits = 256;
  int longest = 0;
  bit pattern [CHAINS][];
  bit seen    [CHAINS][];

  // Only the chain lines are read. Segment, lockup and level lines are
  // skipped, and any other line fails.
  function automatic bit read_chains(string path);
    int    handle;
    int    number = 0;
    int    chain;
    int    chain_length;
    bit    defined [CHAINS];
    string line;
    string kind;
    string in_pin;
    string out_pin;
    string chain_invert;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN SHIFT FAIL: cannot open the chain definitions '%s'", path);
      return 0;
    end
    while ($fgets(line, handle) > 0) begin
      number++;
      if ($sscanf(line, "%s", kind) < 1 || kind.substr(0, 0) == "#"
          || kind == "level" || kind == "segment" || kind == "lockup") begin
        continue;
      end
      if (kind != "chain"
          || $sscanf(line, "%s %d %s %s %d %s", kind, chain, in_pin, out_pin, chain_length, chain_invert) != 6
          || chain < 0 || chain >= CHAINS || chain_length < 1 || (chain_invert != "0" && chain_invert != "1")
          || in_pin != $sformatf("scan_in[%0d]", chain) || out_pin != $sformatf("scan_out[%0d]", chain)
          || defined[chain]) begin
        $display("SCAN SHIFT FAIL: %s line %0d cannot be read: %s", path, number, line);
        $fclose(handle);
        return 0;
      end
      defined[chain] = 1;
      length[chain]  = chain_length;
      invert[chain]  = chain_invert == "1";
    end
    $fclose(handle);
    for (chain = 0; chain < CHAINS; chain++) begin
      if (!defined[chain]) begin
        $display("SCAN SHIFT FAIL: %s defines no chain %0d", path, chain);
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    int seed;
    string path;
    seed = 1;
    path = "";
    void'($value$plusargs("bits=%d", bits));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("chains=%s", path));
    void'($urandom(seed));
    if (!read_chains(path)) begin
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
      pattern[chain] = new[bits];
      for (int index = 0; index < bits; index++) begin
        pattern[chain][index] = 1'($urandom);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // scan_in changes at the falling edge of phase 0, half a period from the
  // top's capture. scan_out is sampled 2 ns after phase 3, the last to
  // launch, and just before the next phase 0 edge.
  initial begin
    int cycles;
    #1;
    cycles = bits + longest + 2;
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain] = new[cycles];
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 2 - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < bits ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD / 2 - 500);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      #(501);
    end
    judge();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  // A chain of N flops returns bit k in the sample of cycle k + N, inverted
  // when its definition says so. Another delay or the other polarity that
  // matches is reported, to tell a missing lockup latch (one cycle early)
  // or a wrong definition from a broken chain.
  function automatic int errors(int chain, int delay, bit inverted);
    int count = 0;
    for (int index = 0; index < bits; index++) begin
      count += int'(seen[chain][index + delay] != (pattern[chain][index] ^ inverted));
    end
    return count;
  endfunction

  function automatic void judge();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong = errors(chain, length[chain], invert[chain]);
      if (wrong == 0) begin
        $display("CHAIN %0d length %0d invert %0d: %0d bits returned after %0d shifts", chain, length[chain],
                 invert[chain], bits, length[chain]);
        continue;
      end
      failed++;
      $display("SCAN SHIFT FAIL: chain %0d length %0d: %0d of %0d bits wrong", chain, length[chain], wrong, bits);
      for (int delay = 1; delay <= longest + 1; delay++) begin
        if (delay != length[chain] && errors(chain, delay, invert[chain]) == 0) begin
          $display("SCAN SHIFT FAIL: chain %0d returns the pattern after %0d shifts instead", chain, delay);
        end
        if (errors(chain, delay, !invert[chain]) == 0) begin
          $display("SCAN SHIFT FAIL: chain %0d returns the pattern with invert %0d after %0d shifts, against its definition",
                   chain, !invert[chain], delay);
        end
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end
  endfunction

endmodule
