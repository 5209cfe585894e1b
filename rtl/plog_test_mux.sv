// -----------------------------------------------------------------------------
// plog_test_mux.sv: test-side select of kit cells, one cell level a bit
// -----------------------------------------------------------------------------

// The specification allows test logic one cell level on a macro's inputs and
// one on its read data. A mux written as an expression is merged by
// synthesis into the functional logic beside it, which gave two or three
// levels on some macro pins. This mux is made of kit cells, so each bit
// passes exactly one AO22 between the functional logic and the macro. The
// select's inverter lies on the test side only.

module plog_test_mux #(
  parameter int W = 1
) (
  input  logic         sel,
  input  logic [W-1:0] func,
  input  logic [W-1:0] test,
  output logic [W-1:0] y
);

  logic sel_n;

  INVx1_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  for (genvar i = 0; i < W; i++) begin : g_bit
    AO22x1_ASAP7_75t_R u_mux (
      .A1(test[i]),
      .A2(sel),
      .B1(func[i]),
      .B2(sel_n),
      .Y (y[i])
    );
  end

endmodule
