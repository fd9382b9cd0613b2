// Shifts a walking bit and random bits through every scan chain and checks the far end.
module scan_shift_driver (
  output logic       clk,
  output logic       ring_clk,
  output logic       scan_en,
  output logic       test_mode,
  output logic [7:0] scan_in,
  input  logic [7:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam int PATTERN_BITS = 512;

  int length [CHAINS];
  int inverted [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  bit sent [CHAINS][$];
  int failures;

  // Each chain gets its walking one and walking zero at its own cycle, so a
  // swapped or shorted chain shows up as well as a wrong length.
  function automatic bit stimulus(int chain, int cycle);
    if (cycle < 32)
      return cycle == 8 + chain;
    if (cycle < 64)
      return cycle != 40 + chain;
    return 1'($urandom);
  endfunction

  task automatic shift(input bit ring);
    int cycles;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == RING_CHAIN) == ring && length[chain] > cycles)
        cycles = length[chain];
    end
    cycles += PATTERN_BITS;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == RING_CHAIN) == ring) begin
          sent[chain].push_back(stimulus(chain, cycle));
          scan_in[chain] = sent[chain][cycle];
        end
      end
      #2;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == RING_CHAIN) == ring && cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ 1'(inverted[chain]))) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: first mismatch at shift cycle %0d", chain, cycle);
            mismatches[chain]++;
          end
        end
      end

      if (ring)
        ring_clk = 1'b1;
      else
        clk = 1'b1;
      #5;
      ring_clk = 1'b0;
      clk = 1'b0;
      #3;
    end
  endtask

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    failures = 0;

    // CHAIN LENGTHS FROM THE NETLIST
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $display("FAIL scan shift: no length or inversion given for chain %0d", chain);
        $fatal(1);
      end
    end
    #10;

    // CORE CHAINS, THEN RING CHAIN
    // Only one clock runs in each pass, so a flop of the other clock in a
    // chain stops the pattern.
    shift(1'b0);
    shift(1'b1);

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %s, %0d flops, %s, %0d bits compared, %0d mismatches", chain,
               chain == RING_CHAIN ? "ring_clk" : "clk", length[chain],
               inverted[chain] ? "inverting" : "not inverting", compared[chain], mismatches[chain]);
      if (length[chain] < 1 || mismatches[chain] != 0 || compared[chain] < PATTERN_BITS)
        failures++;
    end
    if (failures != 0) begin
      $display("FAIL scan shift: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("PASS scan shift: %0d chains", CHAINS);
    $finish;
  end

endmodule
