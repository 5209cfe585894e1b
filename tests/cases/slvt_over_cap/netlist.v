// -----------------------------------------------------------------------------
// netlist.v: ten cells, four of them SLVT
// -----------------------------------------------------------------------------

module slvt_over_cap (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx2_ASAP7_75t_SL u_inv (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_SL u_buffer (.A(n2),
    .Y(n3));
 AND2x2_ASAP7_75t_SL u_and (.A(n3),
    .B(a),
    .Y(n4));
 OR2x2_ASAP7_75t_R u_or (.A(n4),
    .B(b),
    .Y(n5));
 XOR2xp5_ASAP7_75t_R u_xor (.A(n5),
    .B(a),
    .Y(n6));
 INVx1_ASAP7_75t_L u_inv_out (.A(n6),
    .Y(n7));
 BUFx2_ASAP7_75t_R u_buffer_out (.A(n7),
    .Y(n8));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk),
    .D(n8),
    .QN(y));
 TIELOx1_ASAP7_75t_R u_tie ();
 TAPCELL_ASAP7_75t_R u_tap ();
 fakeregfile_64x64 u_file ();
endmodule
