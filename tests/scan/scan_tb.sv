`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int LINK_CHAIN = 7;
  localparam int TAIL = 128;            // bits checked beyond the longest chain
  localparam realtime HALF_PERIOD = 25.0;
  localparam realtime LINK_OFFSET = 12.5;  // link_clk a quarter period behind core_clk

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n;
  logic link_rst_n;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int inverted [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int cycles;

  scan_harness u_harness (
    .core_clk   (core_clk),
    .link_clk   (link_clk),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHIFT CLOCKS
  always #(HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    #(LINK_OFFSET);
    forever #(HALF_PERIOD) link_clk = ~link_clk;
  end

  // PATTERN
  // Five ones, a zero, the chain number in three bits and a zero mark the head, so a chain off by any count or a swapped chain shows.
  function automatic logic pattern(int chain, int position);
    if (position < 5) return 1'b1;
    if (position == 5 || position == 9) return 1'b0;
    if (position < 9) return chain[8 - position];
    return ((position - 10) % 4) >= 2;
  endfunction

  // Sample the chain's output before the coming edge, then present the next bit.
  task automatic step(int chain, int cycle);
    logic expected;
    if (cycle >= length[chain]) begin
      expected = pattern(chain, cycle - length[chain]) ^ inverted[chain][0];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
        mismatches[chain]++;
      end
    end
    scan_in[chain] = pattern(chain, cycle);
  endtask

  // RUN
  initial begin
    int longest;
    int failed;
    int value;

    // Mode pins are set here rather than tied in the instance, so that the compiler keeps the functional logic behind every D pin.
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1)
        $fatal(1, "FAIL scan shift: no length for chain %0d", chain);
      length[chain] = value;
      value = 0;
      if ($value$plusargs($sformatf("inverted%0d=%%d", chain), value))
        inverted[chain] = value;
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + TAIL;

    fork
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge core_clk);
        for (int chain = 0; chain < CHAINS; chain++)
          if (chain != LINK_CHAIN) step(chain, cycle);
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge link_clk);
        step(LINK_CHAIN, cycle);
      end
    join

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] < TAIL) begin
        failed++;
        $display("FAIL chain %0d: %0d flops on %s, %0d of %0d bits wrong, first at cycle %0d",
                 chain, length[chain], chain == LINK_CHAIN ? "link_clk" : "core_clk",
                 mismatches[chain], checked[chain], first_mismatch[chain]);
      end else begin
        $display("PASS chain %0d: %0d flops on %s, %0d bits after exactly %0d cycles",
                 chain, length[chain], chain == LINK_CHAIN ? "link_clk" : "core_clk",
                 checked[chain], length[chain]);
      end
    end
    if (failed != 0)
      $fatal(1, "FAIL scan shift: %0d of %0d chains", failed, CHAINS);
    $display("PASS scan shift: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
