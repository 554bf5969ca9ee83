`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int MAX_LENGTH = 1024;
  localparam int PATTERN_BITS = 128;       // bits checked on every chain after it fills
  localparam real PERIOD_NS = 10.0;        // scan shift at 100 MHz

  `include "expander_signals.svh"

  expander dut (.*);

  // CHAIN DESCRIPTION
  // One word a chain: bit 31 is set when scan_out shows the complement of
  // the bit shifted in, bits 15:0 are the number of scan flops.
  logic [31:0] chain_word [CHAINS];
  int          chain_length [CHAINS];
  bit          chain_inverted [CHAINS];
  int          longest;

  task automatic read_chains();
    string path;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains= file");
    $readmemh(path, chain_word);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain]))
        $fatal(1, "chain file has no word for chain %0d", chain);
      chain_length[chain] = chain_word[chain][15:0];
      chain_inverted[chain] = chain_word[chain][31];
      if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH)
        $fatal(1, "chain %0d has length %0d", chain, chain_length[chain]);
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
  endtask

  // CLOCKS
  // The tester drives the core and APB clocks from one source in the scan modes.
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  assign apb_clk = clk;

  // STIMULUS
  bit stimulus [CHAINS][MAX_LENGTH + PATTERN_BITS];

  task automatic draw_stimulus();
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < MAX_LENGTH + PATTERN_BITS; bit_index++)
        stimulus[chain][bit_index] = $urandom_range(1, 0);
  endtask

  // SHIFT AND COMPARE
  // scan_in changes on the falling edge, and scan_out is sampled 1 ns
  // before the rising edge, so a lockup latch that opens on the low phase
  // has settled.
  int errors;
  int unknowns;
  int checked [CHAINS];
  int wrong [CHAINS];

  initial begin
    int cycles;
    clear_functional_inputs();
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    tap_trst_n = 1'b0;
    tap_tck = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    errors = 0;
    unknowns = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
    end

    read_chains();
    draw_stimulus();
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stimulus[chain][0];

    cycles = longest + PATTERN_BITS - 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus[chain][cycle + 1];
      #(PERIOD_NS / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle + 1 - chain_length[chain];
        if (source < 0)
          continue;
        expected = stimulus[chain][source] ^ chain_inverted[chain];
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknowns++;
          if (unknowns <= 10)
            $display("scan_out[%0d] unknown in cycle %0d", chain, cycle + 1);
        end
        else if (scan_out[chain] !== expected) begin
          errors++;
          wrong[chain]++;
          if (errors <= 10)
            $display("scan_out[%0d] is %b in cycle %0d, expected %b (bit %0d shifted in)",
                     chain, scan_out[chain], cycle + 1, expected, source);
        end
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d inverted %0d checked %0d wrong %0d", chain, chain_length[chain],
               chain_inverted[chain], checked[chain], wrong[chain]);
      if (checked[chain] < PATTERN_BITS) begin
        $display("chain %0d: only %0d bits checked", chain, checked[chain]);
        errors++;
      end
    end
    if (errors == 0 && unknowns == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    else
      $error("SCAN SHIFT FAIL: %0d wrong and %0d unknown bits", errors, unknowns);
    $finish;
  end

endmodule
