// -----------------------------------------------------------------------------
// scan_top_tb.sv: scan shift of the block netlist with its slices
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_top_tb;

  import scan_chain_table::*;

  logic              clk;
  logic              apb_clk;
  logic              rst_n;
  logic              apb_rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              done;
  int                errors;

  // Shift clock, 100 MHz. In test mode the APB domain runs on clk.
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
  end

  // Functional inputs stay open, as in the slice's run
  plog u_dut (
    .clk       (clk),
    .apb_clk   (apb_clk),
    .rst_n     (rst_n),
    .apb_rst_n (apb_rst_n),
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
