// -----------------------------------------------------------------------------
// plog_clock_mux.sv: test clock select for the APB domain
// -----------------------------------------------------------------------------

module plog_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // Kit cells, so that synthesis cannot add a consensus term that passes
  // test_clk while test_mode is held at 0 by case analysis. test_mode is
  // static in every mode, so the select never glitches.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1(test_clk),
    .A2(test_mode),
    .B1(func_clk),
    .B2(func_select),
    .Y (clk_out)
  );

endmodule
