// -----------------------------------------------------------------------------
// plog_reset_sync.sv: reset synchronizer with a test-mode bypass
// -----------------------------------------------------------------------------

module plog_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Asserted at once, released on the second edge. These are the only
  // registers with an asynchronous reset, so they stay off the scan chains.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The tester drives the reset pin directly. The bypass mux is made of kit
  // cells, so that synthesis cannot merge it into the reset's
  // fan-out with a consensus term, which keeps a timing path from
  // rst_in_n alive while test_mode is held at 0 by case analysis
  logic func_select;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(rst_in_n),
    .A2(test_mode),
    .B1(stage2),
    .B2(func_select),
    .Y (rst_out_n)
  );

endmodule
