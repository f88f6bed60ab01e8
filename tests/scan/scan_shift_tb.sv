`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 10.0;  // shift at 100 MHz
  localparam realtime APB_OFFSET = 3.0;  // apb_clk is asynchronous to core_clk
  localparam int LEAD = 12;  // zeros around the walking one
  localparam int WALKING_ONE = 5;
  localparam int PATTERN = LEAD + 16;

  logic             core_clk = 1'b0;
  logic             apb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int inverted [CHAINS];
  int on_apb [CHAINS];
  int mismatches [CHAINS];

  viseu_ioa dut (
    .core_clk (core_clk),
    .apb_clk  (apb_clk),
    .scan_en  (1'b1),
    .scan_mode(1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // CLOCKS
  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(APB_OFFSET);
    forever #(PERIOD / 2) apb_clk = ~apb_clk;
  end

  // PATTERN
  // A walking one in zeros gives the exact length, then 0011 repeats, so that every flop
  // passes both values and both edges.
  function automatic logic pattern_bit(int index);
    if (index >= PATTERN) return 1'b0;
    if (index < LEAD) return index == WALKING_ONE;
    return ((index - LEAD) % 4) >= 2;
  endfunction

  task automatic wait_falling(int chain);
    if (on_apb[chain]) @(negedge apb_clk);
    else @(negedge core_clk);
  endtask

  // SHIFT
  // Bit k is set up before rising edge k + 1 and leaves the chain on edge k + length, so it
  // is checked at the falling edge after that one, through the inversions of the chain.
  task automatic shift_chain(int chain);
    logic expected;
    scan_in[chain] = pattern_bit(0);
    for (int edge_count = 1; edge_count < length[chain] + PATTERN; edge_count++) begin
      wait_falling(chain);
      if (edge_count >= length[chain]) begin
        expected = pattern_bit(edge_count - length[chain]) ^ inverted[chain][0];
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 4) begin
            $display("chain %0d: bit %0d read %b after %0d edges, expected %b", chain,
                     edge_count - length[chain], scan_out[chain], edge_count, expected);
          end
          mismatches[chain]++;
        end
      end
      scan_in[chain] = pattern_bit(edge_count);
    end
  endtask

  initial begin
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]) ||
          !$value$plusargs($sformatf("apb%0d=%%d", chain), on_apb[chain]) || length[chain] < 1) begin
        $fatal(1, "chain %0d: length, inversion or clock not given", chain);
      end
      mismatches[chain] = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%s chain %0d: %0d flops on %s, %0d bits checked, %0d mismatches",
               mismatches[chain] ? "FAIL" : "PASS", chain, length[chain],
               on_apb[chain] ? "apb_clk" : "core_clk", PATTERN, mismatches[chain]);
      if (mismatches[chain]) failed++;
    end
    if (failed) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
