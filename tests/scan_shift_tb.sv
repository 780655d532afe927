// Scan shift testbench

`timescale 1ps / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 8;
`endif
  localparam int HALF_PERIOD = 5000;
  localparam int EXTRA_CYCLES = 96;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #HALF_PERIOD clk = ~clk;

`ifdef SCAN_TOP
  margaret_mfnr dut (
    .clk_pix   (clk),
    .apb_clk   (clk),
    .rst_pix_n (1'b1),
    .apb_rst_n (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  merge_tile dut (
    .clk_pix  (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  int lengths [CHAINS];
  int longest;
  bit sent [CHAINS][$];
  bit seen [CHAINS][$];

  // Find the delay and polarity that best explain a chain's output
  function automatic string best_match(int chain);
    int best_count = -1;
    int best_delay = 0;
    bit best_inverted = 1'b0;
    for (int delay = 0; delay < seen[chain].size(); delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        int count = 0;
        for (int cycle = delay; cycle < seen[chain].size(); cycle++) begin
          count += seen[chain][cycle] == (sent[chain][cycle - delay] ^ 1'(inverted));
        end
        if (seen[chain].size() - delay >= EXTRA_CYCLES / 2 && count - (seen[chain].size() - delay) > best_count - (seen[chain].size() - best_delay)) begin
          best_count = count;
          best_delay = delay;
          best_inverted = 1'(inverted);
        end
      end
    end
    return $sformatf("best fit %0d of %0d bits at a delay of %0d%s", best_count, seen[chain].size() - best_delay,
                     best_delay, best_inverted ? ", inverted" : "");
  endfunction

  initial begin
    int failures = 0;
    int mismatches [CHAINS];
    int compared [CHAINS];
    int first_mismatch [CHAINS];

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] <= 0) begin
        $display("FAIL  chain %0d: no length given", chain);
        $display("scan: failed");
        $fatal(1, "missing chain length");
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_mismatch[chain] = -1;
    end
    $display("scan: shifting %0d chains, longest %0d flops, for %0d cycles", CHAINS, longest, longest + EXTRA_CYCLES);

    // Shift random bits in and compare each output with the bit sent a chain length before
    scan_in = '0;
    for (int cycle = 0; cycle < longest + EXTRA_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - lengths[chain]]) begin
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        seen[chain].push_back(scan_out[chain]);
        scan_in[chain] = 1'($urandom_range(1, 0));
        sent[chain].push_back(scan_in[chain]);
      end
      if (cycle % 500 == 0) begin
        $display("scan: cycle %0d", cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        $display("PASS  chain %0d: %0d bits out after %0d cycles, as sent", chain, compared[chain], lengths[chain]);
      end else begin
        $display("FAIL  chain %0d: %0d of %0d bits differ at a delay of %0d cycles, first at cycle %0d, %s", chain,
                 mismatches[chain], compared[chain], lengths[chain], first_mismatch[chain], best_match(chain));
        failures++;
      end
    end
    $display("scan: %s", failures == 0 ? "passed" : "failed");
    if (failures != 0) begin
      $fatal(1, "scan chains differ");
    end
    $finish;
  end

endmodule
