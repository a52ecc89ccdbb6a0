// Scan shift check

`timescale 1ns/1ps

module scan_shift_check
  import scan_chains_pkg::*;
#(
  parameter int EXTRA = 64
) (
  input  logic              clk,
  output logic [CHAINS-1:0] chain_in,
  input  logic [CHAINS-1:0] chain_out
);

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      result = LENGTH[chain] > result ? LENGTH[chain] : result;
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + EXTRA;

  bit pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int filling [CHAINS];
  int first_miss [CHAINS];
  bit expected;
  int seed;
  int passed;
  int failed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Draw every chain's pattern
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1, 0);
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      filling[chain] = 0;
      first_miss[chain] = -1;
    end
    $display("scan: %0d chains, %0d shift cycles, seed %0d", CHAINS, CYCLES, seed);

    // Present bit 0 ahead of the first edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_in[chain] = pattern[chain][0];
    end

    // Shift; after edge n a chain of length L shows the bit presented before edge n - L + 1
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTH[chain]) begin
          filling[chain] += $isunknown(chain_out[chain]);
        end else begin
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
          compared[chain]++;
          if ($isunknown(chain_out[chain])) begin
            unknown[chain]++;
          end else if (chain_out[chain] != expected) begin
            mismatches[chain]++;
          end
          if (chain_out[chain] !== expected && first_miss[chain] < 0) begin
            first_miss[chain] = cycle;
          end
        end
        if (cycle < CYCLES) begin
          chain_in[chain] = pattern[chain][cycle];
        end
      end
      if (cycle % 500 == 0) begin
        $display("scan: %0d of %0d cycles", cycle, CYCLES);
      end
    end

    // Verdict of each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] >= EXTRA && mismatches[chain] == 0 && unknown[chain] == 0) begin
        passed++;
        $display("scan: %s PASS  length %5d  invert %0d  compared %4d  mismatches 0  unknown 0  (unknown while filling %0d)",
                 NAME[chain], LENGTH[chain], INVERT[chain], compared[chain], filling[chain]);
      end else begin
        failed++;
        $display("scan: %s FAIL  length %5d  invert %0d  compared %4d  mismatches %0d  unknown %0d  first at cycle %0d",
                 NAME[chain], LENGTH[chain], INVERT[chain], compared[chain], mismatches[chain],
                 unknown[chain], first_miss[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
