// -----------------------------------------------------------------------------
// scan_slice_tb.sv: scan shift of the slice netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_slice_tb;

  import scan_chain_table::*;

  logic              clk;
  logic              rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              done;
  int                errors;

  // Shift clock, 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
  end

  // Functional inputs stay open. With scan_en high every flop takes its scan
  // input, and the clock gates are held open by their test enable.
  plog_slice u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_checker u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  initial begin
    wait (done);
    if (errors != 0) begin
      $error("SCAN FAIL: %0d wrong bits on %0d chains", errors, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, longest %0d flops", CHAINS, LONGEST);
    end
    $finish;
  end

endmodule
