// -----------------------------------------------------------------------------
// netlist.v: slice stand-in with one register behind four buffers
// -----------------------------------------------------------------------------

module plog_slice (clk, test_mode, scan_en, d, q);
 input clk;
 input test_mode;
 input scan_en;
 input d;
 output q;

 wire c1;
 wire c2;
 wire c3;
 wire c4;
 wire gated;
 wire q0;
 wire q1;
 wire q2;

 BUFx2_ASAP7_75t_R u_buffer1 (.A(clk),
    .Y(c1));
 BUFx2_ASAP7_75t_R u_buffer2 (.A(c1),
    .Y(c2));
 BUFx2_ASAP7_75t_R u_buffer3 (.A(c2),
    .Y(c3));
 BUFx2_ASAP7_75t_R u_buffer4 (.A(c3),
    .Y(c4));
 ICGx1_ASAP7_75t_R u_gate (.CLK(clk),
    .ENA(d),
    .SE(scan_en),
    .GCLK(gated));
 SDFHx1_ASAP7_75t_R u_near (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(test_mode),
    .QN(q0));
 SDFHx1_ASAP7_75t_R u_gated (.CLK(gated),
    .D(q0),
    .SE(scan_en),
    .SI(q0),
    .QN(q1));
 SDFHx1_ASAP7_75t_R u_far (.CLK(c4),
    .D(q1),
    .SE(scan_en),
    .SI(q1),
    .QN(q2));
 INVx1_ASAP7_75t_R u_out (.A(q2),
    .Y(q));
endmodule
