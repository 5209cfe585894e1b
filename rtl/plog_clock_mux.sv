// -----------------------------------------------------------------------------
// plog_clock_mux.sv: test clock select for the APB domain
// -----------------------------------------------------------------------------

module plog_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  // test_mode is static in every mode, so the select never glitches
  assign clk_out = test_mode ? test_clk : func_clk;

endmodule
