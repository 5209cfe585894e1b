// -----------------------------------------------------------------------------
// scan_checker.sv: flush and shifted pattern through every chain
// -----------------------------------------------------------------------------

module scan_checker
  import scan_chain_table::*;
(
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                errors
);

  // Each phase runs long enough to fill the longest chain and then check
  // as many bits again
  localparam int PHASE_CYCLES = 2 * LONGEST + 8;
  localparam int CYCLES       = 2 * PHASE_CYCLES;
  localparam int REPORTED     = 5;

  bit sent [CHAINS][CYCLES];
  int checked [CHAINS];
  int failed [CHAINS];

  // Flush with 0011, shifted by one step on each chain, then random bits,
  // which also tell a chain that is a multiple of four flops too long
  function automatic bit pattern_bit(int chain, int cycle);
    if (cycle < PHASE_CYCLES) begin
      return bit'((cycle + chain) / 2 % 2);
    end
    return bit'($urandom() & 1);
  endfunction

  // A bit applied at a falling edge reaches scan_out LENGTH rising edges
  // later, inverted once for every QN-only flop and inverter on the way
  initial begin
    done = 1'b0;
    errors = 0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      failed[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < LENGTH[chain]) begin
          continue;
        end
        expected = sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          failed[chain]++;
          if (errors < REPORTED) begin
            $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b (%s)",
                     chain, cycle, scan_out[chain], expected,
                     cycle < PHASE_CYCLES + LENGTH[chain] ? "flush" : "shifted pattern");
          end
          errors++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = pattern_bit(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %3d  %5d flops  %s  %5d bits checked  %5d wrong",
               chain, LENGTH[chain], INVERTED[chain] ? "inverting    " : "not inverting",
               checked[chain], failed[chain]);
      if (checked[chain] == 0) begin
        errors++;
      end
    end
    done = 1'b1;
  end

endmodule
