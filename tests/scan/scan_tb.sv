// Scan flush of a netlist: a random pattern shifted through every chain at once
//
// The netlist starts unknown and shifts with scan_en at the shift mode's value (+scan_en=).
// Each chain must give back its pattern after exactly its length in clock edges, inverted
// where the chain inverts, for 256 bits. A chain that fails is searched for the length at
// which its data would match, to tell a wrong length from wrong data. SCAN_DUT names the
// level, and chains.svh gives each chain's length and inversion.
`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int COMPARED = 256;
  localparam int CYCLES = LONGEST + COMPARED;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clock, 10 ns as in the shift mode
  always #5 clk = ~clk;

  bit pattern [CHAINS][CYCLES + 1];
  logic observed [CHAINS][CYCLES];

  // patterns
  initial begin
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0a0b);
      for (int t = 0; t <= CYCLES; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][t] = state[0];
      end
    end
  end

  // errors of a chain if it were length long, with or without inversion
  function automatic int wrong_bits(int chain, int length, bit inverted, int limit = CYCLES);
    int wrong = 0;
    for (int t = 0; t + length - 1 < CYCLES && wrong < limit; t++)
      if (observed[chain][t + length - 1] !== (pattern[chain][t] ^ inverted))
        wrong++;
    return wrong;
  endfunction

  initial begin
    int failed;
    failed = 0;
    if (!$value$plusargs("scan_en=%b", scan_en)) begin
      $display("SCAN FAIL no +scan_en= given");
      $error("no shift-mode value of scan_en");
      $finish;
    end
    $display("scan: %0d chains of %0d to %0d flip-flops, scan_en %b, %0d cycles", CHAINS,
             SHORTEST, LONGEST, scan_en, CYCLES);

    // shift: the bit driven before edge t + 1 leaves a chain of length L after edge t + L
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][t] = scan_out[chain];
        scan_in[chain] = pattern[chain][t + 1];
      end
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      wrong = wrong_bits(chain, LENGTH[chain], INVERTED[chain]);
      if (wrong == 0) begin
        $display("chain %0d: %0d flip-flops, %s, %0d bits returned correctly", chain, LENGTH[chain],
                 INVERTED[chain] ? "inverting" : "not inverting", CYCLES - LENGTH[chain] + 1);
        continue;
      end
      failed++;
      unknown = 0;
      for (int t = LENGTH[chain] - 1; t < CYCLES; t++)
        if ($isunknown(observed[chain][t]))
          unknown++;
      $display("chain %0d: %0d of %0d bits wrong at length %0d, %0d of them unknown", chain, wrong,
               CYCLES - LENGTH[chain] + 1, LENGTH[chain], unknown);
      for (int length = 1; length <= LONGEST; length++)
        for (int inverted = 0; inverted < 2; inverted++)
          if (wrong_bits(chain, length, inverted, 1) == 0)
            $display("chain %0d: the data would match a chain of %0d flip-flops, %s", chain, length,
                     inverted ? "inverting" : "not inverting");
    end

    if (failed == 0)
      $display("SCAN PASS");
    else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
