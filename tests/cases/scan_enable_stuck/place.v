// -----------------------------------------------------------------------------
// place.v: chain 9, flop 12 has SE tied low
// -----------------------------------------------------------------------------

module plog_slice (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire tie_low;
 wire chain0_0;
 wire chain0_1;
 wire chain0_2;
 wire chain0_3;
 wire chain0_4;
 wire chain0_5;
 wire chain0_6;
 wire chain0_7;
 wire chain0_8;
 wire chain0_9;
 wire chain0_10;
 wire chain0_11;
 wire chain0_12;
 wire chain0_13;
 wire chain0_14;
 wire chain0_15;
 wire chain0_16;
 wire chain0_17;
 wire chain0_18;
 wire chain1_0;
 wire chain1_1;
 wire chain1_2;
 wire chain1_3;
 wire chain1_4;
 wire chain1_5;
 wire chain1_6;
 wire chain1_7;
 wire chain1_8;
 wire chain1_9;
 wire chain1_10;
 wire chain1_11;
 wire chain1_12;
 wire chain1_13;
 wire chain1_14;
 wire chain1_15;
 wire chain1_16;
 wire chain1_17;
 wire chain1_18;
 wire chain2_0;
 wire chain2_1;
 wire chain2_2;
 wire chain2_3;
 wire chain2_4;
 wire chain2_5;
 wire chain2_6;
 wire chain2_7;
 wire chain2_8;
 wire chain2_9;
 wire chain2_10;
 wire chain2_11;
 wire chain2_12;
 wire chain2_13;
 wire chain2_14;
 wire chain2_15;
 wire chain2_16;
 wire chain2_17;
 wire chain2_18;
 wire chain3_0;
 wire chain3_1;
 wire chain3_2;
 wire chain3_3;
 wire chain3_4;
 wire chain3_5;
 wire chain3_6;
 wire chain3_7;
 wire chain3_8;
 wire chain3_9;
 wire chain3_10;
 wire chain3_11;
 wire chain3_12;
 wire chain3_13;
 wire chain3_14;
 wire chain3_15;
 wire chain3_16;
 wire chain3_17;
 wire chain3_18;
 wire chain4_0;
 wire chain4_1;
 wire chain4_2;
 wire chain4_3;
 wire chain4_4;
 wire chain4_5;
 wire chain4_6;
 wire chain4_7;
 wire chain4_8;
 wire chain4_9;
 wire chain4_10;
 wire chain4_11;
 wire chain4_12;
 wire chain4_13;
 wire chain4_14;
 wire chain4_15;
 wire chain4_16;
 wire chain4_17;
 wire chain4_18;
 wire chain5_0;
 wire chain5_1;
 wire chain5_2;
 wire chain5_3;
 wire chain5_4;
 wire chain5_5;
 wire chain5_6;
 wire chain5_7;
 wire chain5_8;
 wire chain5_9;
 wire chain5_10;
 wire chain5_11;
 wire chain5_12;
 wire chain5_13;
 wire chain5_14;
 wire chain5_15;
 wire chain5_16;
 wire chain5_17;
 wire chain5_18;
 wire chain6_0;
 wire chain6_1;
 wire chain6_2;
 wire chain6_3;
 wire chain6_4;
 wire chain6_5;
 wire chain6_6;
 wire chain6_7;
 wire chain6_8;
 wire chain6_9;
 wire chain6_10;
 wire chain6_11;
 wire chain6_12;
 wire chain6_13;
 wire chain6_14;
 wire chain6_15;
 wire chain6_16;
 wire chain6_17;
 wire chain6_18;
 wire chain7_0;
 wire chain7_1;
 wire chain7_2;
 wire chain7_3;
 wire chain7_4;
 wire chain7_5;
 wire chain7_6;
 wire chain7_7;
 wire chain7_8;
 wire chain7_9;
 wire chain7_10;
 wire chain7_11;
 wire chain7_12;
 wire chain7_13;
 wire chain7_14;
 wire chain7_15;
 wire chain7_16;
 wire chain7_17;
 wire chain7_18;
 wire chain8_0;
 wire chain8_1;
 wire chain8_2;
 wire chain8_3;
 wire chain8_4;
 wire chain8_5;
 wire chain8_6;
 wire chain8_7;
 wire chain8_8;
 wire chain8_9;
 wire chain8_10;
 wire chain8_11;
 wire chain8_12;
 wire chain8_13;
 wire chain8_14;
 wire chain8_15;
 wire chain8_16;
 wire chain8_17;
 wire chain8_18;
 wire chain9_0;
 wire chain9_1;
 wire chain9_2;
 wire chain9_3;
 wire chain9_4;
 wire chain9_5;
 wire chain9_6;
 wire chain9_7;
 wire chain9_8;
 wire chain9_9;
 wire chain9_10;
 wire chain9_11;
 wire chain9_12;
 wire chain9_13;
 wire chain9_14;
 wire chain9_15;
 wire chain9_16;
 wire chain9_17;
 wire chain9_18;
 wire chain10_0;
 wire chain10_1;
 wire chain10_2;
 wire chain10_3;
 wire chain10_4;
 wire chain10_5;
 wire chain10_6;
 wire chain10_7;
 wire chain10_8;
 wire chain10_9;
 wire chain10_10;
 wire chain10_11;
 wire chain10_12;
 wire chain10_13;
 wire chain10_14;
 wire chain10_15;
 wire chain10_16;
 wire chain10_17;
 wire chain10_18;
 wire chain11_0;
 wire chain11_1;
 wire chain11_2;
 wire chain11_3;
 wire chain11_4;
 wire chain11_5;
 wire chain11_6;
 wire chain11_7;
 wire chain11_8;
 wire chain11_9;
 wire chain11_10;
 wire chain11_11;
 wire chain11_12;
 wire chain11_13;
 wire chain11_14;
 wire chain11_15;
 wire chain11_16;
 wire chain11_17;
 wire chain11_18;
 wire chain12_0;
 wire chain12_1;
 wire chain12_2;
 wire chain12_3;
 wire chain12_4;
 wire chain12_5;
 wire chain12_6;
 wire chain12_7;
 wire chain12_8;
 wire chain12_9;
 wire chain12_10;
 wire chain12_11;
 wire chain12_12;
 wire chain12_13;
 wire chain12_14;
 wire chain12_15;
 wire chain12_16;
 wire chain12_17;
 wire chain12_18;
 wire chain13_0;
 wire chain13_1;
 wire chain13_2;
 wire chain13_3;
 wire chain13_4;
 wire chain13_5;
 wire chain13_6;
 wire chain13_7;
 wire chain13_8;
 wire chain13_9;
 wire chain13_10;
 wire chain13_11;
 wire chain13_12;
 wire chain13_13;
 wire chain13_14;
 wire chain13_15;
 wire chain13_16;
 wire chain13_17;
 wire chain13_18;
 wire chain14_0;
 wire chain14_1;
 wire chain14_2;
 wire chain14_3;
 wire chain14_4;
 wire chain14_5;
 wire chain14_6;
 wire chain14_7;
 wire chain14_8;
 wire chain14_9;
 wire chain14_10;
 wire chain14_11;
 wire chain14_12;
 wire chain14_13;
 wire chain14_14;
 wire chain14_15;
 wire chain14_16;
 wire chain14_17;
 wire chain14_18;
 wire chain15_0;
 wire chain15_1;
 wire chain15_2;
 wire chain15_3;
 wire chain15_4;
 wire chain15_5;
 wire chain15_6;
 wire chain15_7;
 wire chain15_8;
 wire chain15_9;
 wire chain15_10;
 wire chain15_11;
 wire chain15_12;
 wire chain15_13;
 wire chain15_14;
 wire chain15_15;
 wire chain15_16;
 wire chain15_17;
 wire chain15_18;

 TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));
 SDFHx1_ASAP7_75t_R u_chain0_flop0 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_0));
 SDFHx1_ASAP7_75t_R u_chain0_flop1 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_0),
    .QN(chain0_1));
 SDFHx1_ASAP7_75t_R u_chain0_flop2 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_1),
    .QN(chain0_2));
 SDFHx1_ASAP7_75t_R u_chain0_flop3 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_2),
    .QN(chain0_3));
 SDFHx1_ASAP7_75t_R u_chain0_flop4 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_3),
    .QN(chain0_4));
 SDFHx1_ASAP7_75t_R u_chain0_flop5 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_4),
    .QN(chain0_5));
 SDFHx1_ASAP7_75t_R u_chain0_flop6 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_5),
    .QN(chain0_6));
 SDFHx1_ASAP7_75t_R u_chain0_flop7 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_6),
    .QN(chain0_7));
 SDFHx1_ASAP7_75t_R u_chain0_flop8 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_7),
    .QN(chain0_8));
 SDFHx1_ASAP7_75t_R u_chain0_flop9 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_8),
    .QN(chain0_9));
 SDFHx1_ASAP7_75t_R u_chain0_flop10 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_9),
    .QN(chain0_10));
 SDFHx1_ASAP7_75t_R u_chain0_flop11 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_10),
    .QN(chain0_11));
 SDFHx1_ASAP7_75t_R u_chain0_flop12 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_11),
    .QN(chain0_12));
 SDFHx1_ASAP7_75t_R u_chain0_flop13 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_12),
    .QN(chain0_13));
 SDFHx1_ASAP7_75t_R u_chain0_flop14 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_13),
    .QN(chain0_14));
 SDFHx1_ASAP7_75t_R u_chain0_flop15 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_14),
    .QN(chain0_15));
 SDFHx1_ASAP7_75t_R u_chain0_flop16 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_15),
    .QN(chain0_16));
 SDFHx1_ASAP7_75t_R u_chain0_flop17 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_16),
    .QN(chain0_17));
 SDFHx1_ASAP7_75t_R u_chain0_flop18 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_17),
    .QN(chain0_18));
 SDFHx1_ASAP7_75t_R u_chain0_flop19 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_18),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R u_chain1_flop0 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_0));
 SDFHx1_ASAP7_75t_R u_chain1_flop1 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_0),
    .QN(chain1_1));
 SDFHx1_ASAP7_75t_R u_chain1_flop2 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_1),
    .QN(chain1_2));
 SDFHx1_ASAP7_75t_R u_chain1_flop3 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_2),
    .QN(chain1_3));
 SDFHx1_ASAP7_75t_R u_chain1_flop4 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_3),
    .QN(chain1_4));
 SDFHx1_ASAP7_75t_R u_chain1_flop5 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_4),
    .QN(chain1_5));
 SDFHx1_ASAP7_75t_R u_chain1_flop6 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_5),
    .QN(chain1_6));
 SDFHx1_ASAP7_75t_R u_chain1_flop7 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_6),
    .QN(chain1_7));
 SDFHx1_ASAP7_75t_R u_chain1_flop8 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_7),
    .QN(chain1_8));
 SDFHx1_ASAP7_75t_R u_chain1_flop9 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_8),
    .QN(chain1_9));
 SDFHx1_ASAP7_75t_R u_chain1_flop10 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_9),
    .QN(chain1_10));
 SDFHx1_ASAP7_75t_R u_chain1_flop11 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_10),
    .QN(chain1_11));
 SDFHx1_ASAP7_75t_R u_chain1_flop12 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_11),
    .QN(chain1_12));
 SDFHx1_ASAP7_75t_R u_chain1_flop13 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_12),
    .QN(chain1_13));
 SDFHx1_ASAP7_75t_R u_chain1_flop14 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_13),
    .QN(chain1_14));
 SDFHx1_ASAP7_75t_R u_chain1_flop15 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_14),
    .QN(chain1_15));
 SDFHx1_ASAP7_75t_R u_chain1_flop16 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_15),
    .QN(chain1_16));
 SDFHx1_ASAP7_75t_R u_chain1_flop17 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_16),
    .QN(chain1_17));
 SDFHx1_ASAP7_75t_R u_chain1_flop18 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_17),
    .QN(chain1_18));
 SDFHx1_ASAP7_75t_R u_chain1_flop19 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_18),
    .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R u_chain2_flop0 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(chain2_0));
 SDFHx1_ASAP7_75t_R u_chain2_flop1 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_0),
    .QN(chain2_1));
 SDFHx1_ASAP7_75t_R u_chain2_flop2 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_1),
    .QN(chain2_2));
 SDFHx1_ASAP7_75t_R u_chain2_flop3 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_2),
    .QN(chain2_3));
 SDFHx1_ASAP7_75t_R u_chain2_flop4 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_3),
    .QN(chain2_4));
 SDFHx1_ASAP7_75t_R u_chain2_flop5 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_4),
    .QN(chain2_5));
 SDFHx1_ASAP7_75t_R u_chain2_flop6 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_5),
    .QN(chain2_6));
 SDFHx1_ASAP7_75t_R u_chain2_flop7 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_6),
    .QN(chain2_7));
 SDFHx1_ASAP7_75t_R u_chain2_flop8 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_7),
    .QN(chain2_8));
 SDFHx1_ASAP7_75t_R u_chain2_flop9 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_8),
    .QN(chain2_9));
 SDFHx1_ASAP7_75t_R u_chain2_flop10 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_9),
    .QN(chain2_10));
 SDFHx1_ASAP7_75t_R u_chain2_flop11 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_10),
    .QN(chain2_11));
 SDFHx1_ASAP7_75t_R u_chain2_flop12 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_11),
    .QN(chain2_12));
 SDFHx1_ASAP7_75t_R u_chain2_flop13 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_12),
    .QN(chain2_13));
 SDFHx1_ASAP7_75t_R u_chain2_flop14 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_13),
    .QN(chain2_14));
 SDFHx1_ASAP7_75t_R u_chain2_flop15 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_14),
    .QN(chain2_15));
 SDFHx1_ASAP7_75t_R u_chain2_flop16 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_15),
    .QN(chain2_16));
 SDFHx1_ASAP7_75t_R u_chain2_flop17 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_16),
    .QN(chain2_17));
 SDFHx1_ASAP7_75t_R u_chain2_flop18 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_17),
    .QN(chain2_18));
 SDFHx1_ASAP7_75t_R u_chain2_flop19 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_18),
    .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R u_chain3_flop0 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(chain3_0));
 SDFHx1_ASAP7_75t_R u_chain3_flop1 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_0),
    .QN(chain3_1));
 SDFHx1_ASAP7_75t_R u_chain3_flop2 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_1),
    .QN(chain3_2));
 SDFHx1_ASAP7_75t_R u_chain3_flop3 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_2),
    .QN(chain3_3));
 SDFHx1_ASAP7_75t_R u_chain3_flop4 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_3),
    .QN(chain3_4));
 SDFHx1_ASAP7_75t_R u_chain3_flop5 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_4),
    .QN(chain3_5));
 SDFHx1_ASAP7_75t_R u_chain3_flop6 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_5),
    .QN(chain3_6));
 SDFHx1_ASAP7_75t_R u_chain3_flop7 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_6),
    .QN(chain3_7));
 SDFHx1_ASAP7_75t_R u_chain3_flop8 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_7),
    .QN(chain3_8));
 SDFHx1_ASAP7_75t_R u_chain3_flop9 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_8),
    .QN(chain3_9));
 SDFHx1_ASAP7_75t_R u_chain3_flop10 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_9),
    .QN(chain3_10));
 SDFHx1_ASAP7_75t_R u_chain3_flop11 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_10),
    .QN(chain3_11));
 SDFHx1_ASAP7_75t_R u_chain3_flop12 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_11),
    .QN(chain3_12));
 SDFHx1_ASAP7_75t_R u_chain3_flop13 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_12),
    .QN(chain3_13));
 SDFHx1_ASAP7_75t_R u_chain3_flop14 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_13),
    .QN(chain3_14));
 SDFHx1_ASAP7_75t_R u_chain3_flop15 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_14),
    .QN(chain3_15));
 SDFHx1_ASAP7_75t_R u_chain3_flop16 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_15),
    .QN(chain3_16));
 SDFHx1_ASAP7_75t_R u_chain3_flop17 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_16),
    .QN(chain3_17));
 SDFHx1_ASAP7_75t_R u_chain3_flop18 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_17),
    .QN(chain3_18));
 SDFHx1_ASAP7_75t_R u_chain3_flop19 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_18),
    .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R u_chain4_flop0 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[4]),
    .QN(chain4_0));
 SDFHx1_ASAP7_75t_R u_chain4_flop1 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_0),
    .QN(chain4_1));
 SDFHx1_ASAP7_75t_R u_chain4_flop2 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_1),
    .QN(chain4_2));
 SDFHx1_ASAP7_75t_R u_chain4_flop3 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_2),
    .QN(chain4_3));
 SDFHx1_ASAP7_75t_R u_chain4_flop4 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_3),
    .QN(chain4_4));
 SDFHx1_ASAP7_75t_R u_chain4_flop5 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_4),
    .QN(chain4_5));
 SDFHx1_ASAP7_75t_R u_chain4_flop6 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_5),
    .QN(chain4_6));
 SDFHx1_ASAP7_75t_R u_chain4_flop7 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_6),
    .QN(chain4_7));
 SDFHx1_ASAP7_75t_R u_chain4_flop8 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_7),
    .QN(chain4_8));
 SDFHx1_ASAP7_75t_R u_chain4_flop9 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_8),
    .QN(chain4_9));
 SDFHx1_ASAP7_75t_R u_chain4_flop10 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_9),
    .QN(chain4_10));
 SDFHx1_ASAP7_75t_R u_chain4_flop11 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_10),
    .QN(chain4_11));
 SDFHx1_ASAP7_75t_R u_chain4_flop12 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_11),
    .QN(chain4_12));
 SDFHx1_ASAP7_75t_R u_chain4_flop13 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_12),
    .QN(chain4_13));
 SDFHx1_ASAP7_75t_R u_chain4_flop14 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_13),
    .QN(chain4_14));
 SDFHx1_ASAP7_75t_R u_chain4_flop15 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_14),
    .QN(chain4_15));
 SDFHx1_ASAP7_75t_R u_chain4_flop16 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_15),
    .QN(chain4_16));
 SDFHx1_ASAP7_75t_R u_chain4_flop17 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_16),
    .QN(chain4_17));
 SDFHx1_ASAP7_75t_R u_chain4_flop18 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_17),
    .QN(chain4_18));
 SDFHx1_ASAP7_75t_R u_chain4_flop19 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_18),
    .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R u_chain5_flop0 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[5]),
    .QN(chain5_0));
 SDFHx1_ASAP7_75t_R u_chain5_flop1 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_0),
    .QN(chain5_1));
 SDFHx1_ASAP7_75t_R u_chain5_flop2 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_1),
    .QN(chain5_2));
 SDFHx1_ASAP7_75t_R u_chain5_flop3 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_2),
    .QN(chain5_3));
 SDFHx1_ASAP7_75t_R u_chain5_flop4 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_3),
    .QN(chain5_4));
 SDFHx1_ASAP7_75t_R u_chain5_flop5 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_4),
    .QN(chain5_5));
 SDFHx1_ASAP7_75t_R u_chain5_flop6 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_5),
    .QN(chain5_6));
 SDFHx1_ASAP7_75t_R u_chain5_flop7 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_6),
    .QN(chain5_7));
 SDFHx1_ASAP7_75t_R u_chain5_flop8 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_7),
    .QN(chain5_8));
 SDFHx1_ASAP7_75t_R u_chain5_flop9 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_8),
    .QN(chain5_9));
 SDFHx1_ASAP7_75t_R u_chain5_flop10 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_9),
    .QN(chain5_10));
 SDFHx1_ASAP7_75t_R u_chain5_flop11 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_10),
    .QN(chain5_11));
 SDFHx1_ASAP7_75t_R u_chain5_flop12 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_11),
    .QN(chain5_12));
 SDFHx1_ASAP7_75t_R u_chain5_flop13 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_12),
    .QN(chain5_13));
 SDFHx1_ASAP7_75t_R u_chain5_flop14 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_13),
    .QN(chain5_14));
 SDFHx1_ASAP7_75t_R u_chain5_flop15 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_14),
    .QN(chain5_15));
 SDFHx1_ASAP7_75t_R u_chain5_flop16 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_15),
    .QN(chain5_16));
 SDFHx1_ASAP7_75t_R u_chain5_flop17 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_16),
    .QN(chain5_17));
 SDFHx1_ASAP7_75t_R u_chain5_flop18 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_17),
    .QN(chain5_18));
 SDFHx1_ASAP7_75t_R u_chain5_flop19 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain5_18),
    .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R u_chain6_flop0 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[6]),
    .QN(chain6_0));
 SDFHx1_ASAP7_75t_R u_chain6_flop1 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_0),
    .QN(chain6_1));
 SDFHx1_ASAP7_75t_R u_chain6_flop2 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_1),
    .QN(chain6_2));
 SDFHx1_ASAP7_75t_R u_chain6_flop3 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_2),
    .QN(chain6_3));
 SDFHx1_ASAP7_75t_R u_chain6_flop4 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_3),
    .QN(chain6_4));
 SDFHx1_ASAP7_75t_R u_chain6_flop5 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_4),
    .QN(chain6_5));
 SDFHx1_ASAP7_75t_R u_chain6_flop6 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_5),
    .QN(chain6_6));
 SDFHx1_ASAP7_75t_R u_chain6_flop7 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_6),
    .QN(chain6_7));
 SDFHx1_ASAP7_75t_R u_chain6_flop8 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_7),
    .QN(chain6_8));
 SDFHx1_ASAP7_75t_R u_chain6_flop9 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_8),
    .QN(chain6_9));
 SDFHx1_ASAP7_75t_R u_chain6_flop10 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_9),
    .QN(chain6_10));
 SDFHx1_ASAP7_75t_R u_chain6_flop11 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_10),
    .QN(chain6_11));
 SDFHx1_ASAP7_75t_R u_chain6_flop12 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_11),
    .QN(chain6_12));
 SDFHx1_ASAP7_75t_R u_chain6_flop13 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_12),
    .QN(chain6_13));
 SDFHx1_ASAP7_75t_R u_chain6_flop14 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_13),
    .QN(chain6_14));
 SDFHx1_ASAP7_75t_R u_chain6_flop15 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_14),
    .QN(chain6_15));
 SDFHx1_ASAP7_75t_R u_chain6_flop16 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_15),
    .QN(chain6_16));
 SDFHx1_ASAP7_75t_R u_chain6_flop17 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_16),
    .QN(chain6_17));
 SDFHx1_ASAP7_75t_R u_chain6_flop18 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_17),
    .QN(chain6_18));
 SDFHx1_ASAP7_75t_R u_chain6_flop19 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_18),
    .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R u_chain7_flop0 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[7]),
    .QN(chain7_0));
 SDFHx1_ASAP7_75t_R u_chain7_flop1 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_0),
    .QN(chain7_1));
 SDFHx1_ASAP7_75t_R u_chain7_flop2 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_1),
    .QN(chain7_2));
 SDFHx1_ASAP7_75t_R u_chain7_flop3 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_2),
    .QN(chain7_3));
 SDFHx1_ASAP7_75t_R u_chain7_flop4 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_3),
    .QN(chain7_4));
 SDFHx1_ASAP7_75t_R u_chain7_flop5 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_4),
    .QN(chain7_5));
 SDFHx1_ASAP7_75t_R u_chain7_flop6 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_5),
    .QN(chain7_6));
 SDFHx1_ASAP7_75t_R u_chain7_flop7 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_6),
    .QN(chain7_7));
 SDFHx1_ASAP7_75t_R u_chain7_flop8 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_7),
    .QN(chain7_8));
 SDFHx1_ASAP7_75t_R u_chain7_flop9 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_8),
    .QN(chain7_9));
 SDFHx1_ASAP7_75t_R u_chain7_flop10 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_9),
    .QN(chain7_10));
 SDFHx1_ASAP7_75t_R u_chain7_flop11 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_10),
    .QN(chain7_11));
 SDFHx1_ASAP7_75t_R u_chain7_flop12 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_11),
    .QN(chain7_12));
 SDFHx1_ASAP7_75t_R u_chain7_flop13 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_12),
    .QN(chain7_13));
 SDFHx1_ASAP7_75t_R u_chain7_flop14 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_13),
    .QN(chain7_14));
 SDFHx1_ASAP7_75t_R u_chain7_flop15 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_14),
    .QN(chain7_15));
 SDFHx1_ASAP7_75t_R u_chain7_flop16 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_15),
    .QN(chain7_16));
 SDFHx1_ASAP7_75t_R u_chain7_flop17 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_16),
    .QN(chain7_17));
 SDFHx1_ASAP7_75t_R u_chain7_flop18 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_17),
    .QN(chain7_18));
 SDFHx1_ASAP7_75t_R u_chain7_flop19 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_18),
    .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_R u_chain8_flop0 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[8]),
    .QN(chain8_0));
 SDFHx1_ASAP7_75t_R u_chain8_flop1 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_0),
    .QN(chain8_1));
 SDFHx1_ASAP7_75t_R u_chain8_flop2 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_1),
    .QN(chain8_2));
 SDFHx1_ASAP7_75t_R u_chain8_flop3 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_2),
    .QN(chain8_3));
 SDFHx1_ASAP7_75t_R u_chain8_flop4 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_3),
    .QN(chain8_4));
 SDFHx1_ASAP7_75t_R u_chain8_flop5 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_4),
    .QN(chain8_5));
 SDFHx1_ASAP7_75t_R u_chain8_flop6 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_5),
    .QN(chain8_6));
 SDFHx1_ASAP7_75t_R u_chain8_flop7 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_6),
    .QN(chain8_7));
 SDFHx1_ASAP7_75t_R u_chain8_flop8 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_7),
    .QN(chain8_8));
 SDFHx1_ASAP7_75t_R u_chain8_flop9 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_8),
    .QN(chain8_9));
 SDFHx1_ASAP7_75t_R u_chain8_flop10 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_9),
    .QN(chain8_10));
 SDFHx1_ASAP7_75t_R u_chain8_flop11 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_10),
    .QN(chain8_11));
 SDFHx1_ASAP7_75t_R u_chain8_flop12 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_11),
    .QN(chain8_12));
 SDFHx1_ASAP7_75t_R u_chain8_flop13 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_12),
    .QN(chain8_13));
 SDFHx1_ASAP7_75t_R u_chain8_flop14 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_13),
    .QN(chain8_14));
 SDFHx1_ASAP7_75t_R u_chain8_flop15 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_14),
    .QN(chain8_15));
 SDFHx1_ASAP7_75t_R u_chain8_flop16 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_15),
    .QN(chain8_16));
 SDFHx1_ASAP7_75t_R u_chain8_flop17 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_16),
    .QN(chain8_17));
 SDFHx1_ASAP7_75t_R u_chain8_flop18 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_17),
    .QN(chain8_18));
 SDFHx1_ASAP7_75t_R u_chain8_flop19 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_18),
    .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_R u_chain9_flop0 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[9]),
    .QN(chain9_0));
 SDFHx1_ASAP7_75t_R u_chain9_flop1 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_0),
    .QN(chain9_1));
 SDFHx1_ASAP7_75t_R u_chain9_flop2 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_1),
    .QN(chain9_2));
 SDFHx1_ASAP7_75t_R u_chain9_flop3 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_2),
    .QN(chain9_3));
 SDFHx1_ASAP7_75t_R u_chain9_flop4 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_3),
    .QN(chain9_4));
 SDFHx1_ASAP7_75t_R u_chain9_flop5 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_4),
    .QN(chain9_5));
 SDFHx1_ASAP7_75t_R u_chain9_flop6 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_5),
    .QN(chain9_6));
 SDFHx1_ASAP7_75t_R u_chain9_flop7 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_6),
    .QN(chain9_7));
 SDFHx1_ASAP7_75t_R u_chain9_flop8 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_7),
    .QN(chain9_8));
 SDFHx1_ASAP7_75t_R u_chain9_flop9 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_8),
    .QN(chain9_9));
 SDFHx1_ASAP7_75t_R u_chain9_flop10 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_9),
    .QN(chain9_10));
 SDFHx1_ASAP7_75t_R u_chain9_flop11 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_10),
    .QN(chain9_11));
 SDFHx1_ASAP7_75t_R u_chain9_flop12 (.CLK(clk),
    .D(tie_low),
    .SE(tie_low),
    .SI(chain9_11),
    .QN(chain9_12));
 SDFHx1_ASAP7_75t_R u_chain9_flop13 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_12),
    .QN(chain9_13));
 SDFHx1_ASAP7_75t_R u_chain9_flop14 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_13),
    .QN(chain9_14));
 SDFHx1_ASAP7_75t_R u_chain9_flop15 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_14),
    .QN(chain9_15));
 SDFHx1_ASAP7_75t_R u_chain9_flop16 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_15),
    .QN(chain9_16));
 SDFHx1_ASAP7_75t_R u_chain9_flop17 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_16),
    .QN(chain9_17));
 SDFHx1_ASAP7_75t_R u_chain9_flop18 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_17),
    .QN(chain9_18));
 SDFHx1_ASAP7_75t_R u_chain9_flop19 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_18),
    .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_R u_chain10_flop0 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[10]),
    .QN(chain10_0));
 SDFHx1_ASAP7_75t_R u_chain10_flop1 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_0),
    .QN(chain10_1));
 SDFHx1_ASAP7_75t_R u_chain10_flop2 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_1),
    .QN(chain10_2));
 SDFHx1_ASAP7_75t_R u_chain10_flop3 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_2),
    .QN(chain10_3));
 SDFHx1_ASAP7_75t_R u_chain10_flop4 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_3),
    .QN(chain10_4));
 SDFHx1_ASAP7_75t_R u_chain10_flop5 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_4),
    .QN(chain10_5));
 SDFHx1_ASAP7_75t_R u_chain10_flop6 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_5),
    .QN(chain10_6));
 SDFHx1_ASAP7_75t_R u_chain10_flop7 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_6),
    .QN(chain10_7));
 SDFHx1_ASAP7_75t_R u_chain10_flop8 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_7),
    .QN(chain10_8));
 SDFHx1_ASAP7_75t_R u_chain10_flop9 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_8),
    .QN(chain10_9));
 SDFHx1_ASAP7_75t_R u_chain10_flop10 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_9),
    .QN(chain10_10));
 SDFHx1_ASAP7_75t_R u_chain10_flop11 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_10),
    .QN(chain10_11));
 SDFHx1_ASAP7_75t_R u_chain10_flop12 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_11),
    .QN(chain10_12));
 SDFHx1_ASAP7_75t_R u_chain10_flop13 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_12),
    .QN(chain10_13));
 SDFHx1_ASAP7_75t_R u_chain10_flop14 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_13),
    .QN(chain10_14));
 SDFHx1_ASAP7_75t_R u_chain10_flop15 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_14),
    .QN(chain10_15));
 SDFHx1_ASAP7_75t_R u_chain10_flop16 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_15),
    .QN(chain10_16));
 SDFHx1_ASAP7_75t_R u_chain10_flop17 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_16),
    .QN(chain10_17));
 SDFHx1_ASAP7_75t_R u_chain10_flop18 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_17),
    .QN(chain10_18));
 SDFHx1_ASAP7_75t_R u_chain10_flop19 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_18),
    .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_R u_chain11_flop0 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[11]),
    .QN(chain11_0));
 SDFHx1_ASAP7_75t_R u_chain11_flop1 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_0),
    .QN(chain11_1));
 SDFHx1_ASAP7_75t_R u_chain11_flop2 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_1),
    .QN(chain11_2));
 SDFHx1_ASAP7_75t_R u_chain11_flop3 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_2),
    .QN(chain11_3));
 SDFHx1_ASAP7_75t_R u_chain11_flop4 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_3),
    .QN(chain11_4));
 SDFHx1_ASAP7_75t_R u_chain11_flop5 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_4),
    .QN(chain11_5));
 SDFHx1_ASAP7_75t_R u_chain11_flop6 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_5),
    .QN(chain11_6));
 SDFHx1_ASAP7_75t_R u_chain11_flop7 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_6),
    .QN(chain11_7));
 SDFHx1_ASAP7_75t_R u_chain11_flop8 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_7),
    .QN(chain11_8));
 SDFHx1_ASAP7_75t_R u_chain11_flop9 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_8),
    .QN(chain11_9));
 SDFHx1_ASAP7_75t_R u_chain11_flop10 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_9),
    .QN(chain11_10));
 SDFHx1_ASAP7_75t_R u_chain11_flop11 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_10),
    .QN(chain11_11));
 SDFHx1_ASAP7_75t_R u_chain11_flop12 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_11),
    .QN(chain11_12));
 SDFHx1_ASAP7_75t_R u_chain11_flop13 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_12),
    .QN(chain11_13));
 SDFHx1_ASAP7_75t_R u_chain11_flop14 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_13),
    .QN(chain11_14));
 SDFHx1_ASAP7_75t_R u_chain11_flop15 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_14),
    .QN(chain11_15));
 SDFHx1_ASAP7_75t_R u_chain11_flop16 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_15),
    .QN(chain11_16));
 SDFHx1_ASAP7_75t_R u_chain11_flop17 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_16),
    .QN(chain11_17));
 SDFHx1_ASAP7_75t_R u_chain11_flop18 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_17),
    .QN(chain11_18));
 SDFHx1_ASAP7_75t_R u_chain11_flop19 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_18),
    .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_R u_chain12_flop0 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[12]),
    .QN(chain12_0));
 SDFHx1_ASAP7_75t_R u_chain12_flop1 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_0),
    .QN(chain12_1));
 SDFHx1_ASAP7_75t_R u_chain12_flop2 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_1),
    .QN(chain12_2));
 SDFHx1_ASAP7_75t_R u_chain12_flop3 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_2),
    .QN(chain12_3));
 SDFHx1_ASAP7_75t_R u_chain12_flop4 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_3),
    .QN(chain12_4));
 SDFHx1_ASAP7_75t_R u_chain12_flop5 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_4),
    .QN(chain12_5));
 SDFHx1_ASAP7_75t_R u_chain12_flop6 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_5),
    .QN(chain12_6));
 SDFHx1_ASAP7_75t_R u_chain12_flop7 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_6),
    .QN(chain12_7));
 SDFHx1_ASAP7_75t_R u_chain12_flop8 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_7),
    .QN(chain12_8));
 SDFHx1_ASAP7_75t_R u_chain12_flop9 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_8),
    .QN(chain12_9));
 SDFHx1_ASAP7_75t_R u_chain12_flop10 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_9),
    .QN(chain12_10));
 SDFHx1_ASAP7_75t_R u_chain12_flop11 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_10),
    .QN(chain12_11));
 SDFHx1_ASAP7_75t_R u_chain12_flop12 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_11),
    .QN(chain12_12));
 SDFHx1_ASAP7_75t_R u_chain12_flop13 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_12),
    .QN(chain12_13));
 SDFHx1_ASAP7_75t_R u_chain12_flop14 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_13),
    .QN(chain12_14));
 SDFHx1_ASAP7_75t_R u_chain12_flop15 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_14),
    .QN(chain12_15));
 SDFHx1_ASAP7_75t_R u_chain12_flop16 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_15),
    .QN(chain12_16));
 SDFHx1_ASAP7_75t_R u_chain12_flop17 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_16),
    .QN(chain12_17));
 SDFHx1_ASAP7_75t_R u_chain12_flop18 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_17),
    .QN(chain12_18));
 SDFHx1_ASAP7_75t_R u_chain12_flop19 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_18),
    .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_R u_chain13_flop0 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[13]),
    .QN(chain13_0));
 SDFHx1_ASAP7_75t_R u_chain13_flop1 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_0),
    .QN(chain13_1));
 SDFHx1_ASAP7_75t_R u_chain13_flop2 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_1),
    .QN(chain13_2));
 SDFHx1_ASAP7_75t_R u_chain13_flop3 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_2),
    .QN(chain13_3));
 SDFHx1_ASAP7_75t_R u_chain13_flop4 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_3),
    .QN(chain13_4));
 SDFHx1_ASAP7_75t_R u_chain13_flop5 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_4),
    .QN(chain13_5));
 SDFHx1_ASAP7_75t_R u_chain13_flop6 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_5),
    .QN(chain13_6));
 SDFHx1_ASAP7_75t_R u_chain13_flop7 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_6),
    .QN(chain13_7));
 SDFHx1_ASAP7_75t_R u_chain13_flop8 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_7),
    .QN(chain13_8));
 SDFHx1_ASAP7_75t_R u_chain13_flop9 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_8),
    .QN(chain13_9));
 SDFHx1_ASAP7_75t_R u_chain13_flop10 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_9),
    .QN(chain13_10));
 SDFHx1_ASAP7_75t_R u_chain13_flop11 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_10),
    .QN(chain13_11));
 SDFHx1_ASAP7_75t_R u_chain13_flop12 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_11),
    .QN(chain13_12));
 SDFHx1_ASAP7_75t_R u_chain13_flop13 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_12),
    .QN(chain13_13));
 SDFHx1_ASAP7_75t_R u_chain13_flop14 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_13),
    .QN(chain13_14));
 SDFHx1_ASAP7_75t_R u_chain13_flop15 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_14),
    .QN(chain13_15));
 SDFHx1_ASAP7_75t_R u_chain13_flop16 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_15),
    .QN(chain13_16));
 SDFHx1_ASAP7_75t_R u_chain13_flop17 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_16),
    .QN(chain13_17));
 SDFHx1_ASAP7_75t_R u_chain13_flop18 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_17),
    .QN(chain13_18));
 SDFHx1_ASAP7_75t_R u_chain13_flop19 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_18),
    .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_R u_chain14_flop0 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[14]),
    .QN(chain14_0));
 SDFHx1_ASAP7_75t_R u_chain14_flop1 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_0),
    .QN(chain14_1));
 SDFHx1_ASAP7_75t_R u_chain14_flop2 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_1),
    .QN(chain14_2));
 SDFHx1_ASAP7_75t_R u_chain14_flop3 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_2),
    .QN(chain14_3));
 SDFHx1_ASAP7_75t_R u_chain14_flop4 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_3),
    .QN(chain14_4));
 SDFHx1_ASAP7_75t_R u_chain14_flop5 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_4),
    .QN(chain14_5));
 SDFHx1_ASAP7_75t_R u_chain14_flop6 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_5),
    .QN(chain14_6));
 SDFHx1_ASAP7_75t_R u_chain14_flop7 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_6),
    .QN(chain14_7));
 SDFHx1_ASAP7_75t_R u_chain14_flop8 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_7),
    .QN(chain14_8));
 SDFHx1_ASAP7_75t_R u_chain14_flop9 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_8),
    .QN(chain14_9));
 SDFHx1_ASAP7_75t_R u_chain14_flop10 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_9),
    .QN(chain14_10));
 SDFHx1_ASAP7_75t_R u_chain14_flop11 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_10),
    .QN(chain14_11));
 SDFHx1_ASAP7_75t_R u_chain14_flop12 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_11),
    .QN(chain14_12));
 SDFHx1_ASAP7_75t_R u_chain14_flop13 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_12),
    .QN(chain14_13));
 SDFHx1_ASAP7_75t_R u_chain14_flop14 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_13),
    .QN(chain14_14));
 SDFHx1_ASAP7_75t_R u_chain14_flop15 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_14),
    .QN(chain14_15));
 SDFHx1_ASAP7_75t_R u_chain14_flop16 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_15),
    .QN(chain14_16));
 SDFHx1_ASAP7_75t_R u_chain14_flop17 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_16),
    .QN(chain14_17));
 SDFHx1_ASAP7_75t_R u_chain14_flop18 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_17),
    .QN(chain14_18));
 SDFHx1_ASAP7_75t_R u_chain14_flop19 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_18),
    .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_R u_chain15_flop0 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[15]),
    .QN(chain15_0));
 SDFHx1_ASAP7_75t_R u_chain15_flop1 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_0),
    .QN(chain15_1));
 SDFHx1_ASAP7_75t_R u_chain15_flop2 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_1),
    .QN(chain15_2));
 SDFHx1_ASAP7_75t_R u_chain15_flop3 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_2),
    .QN(chain15_3));
 SDFHx1_ASAP7_75t_R u_chain15_flop4 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_3),
    .QN(chain15_4));
 SDFHx1_ASAP7_75t_R u_chain15_flop5 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_4),
    .QN(chain15_5));
 SDFHx1_ASAP7_75t_R u_chain15_flop6 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_5),
    .QN(chain15_6));
 SDFHx1_ASAP7_75t_R u_chain15_flop7 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_6),
    .QN(chain15_7));
 SDFHx1_ASAP7_75t_R u_chain15_flop8 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_7),
    .QN(chain15_8));
 SDFHx1_ASAP7_75t_R u_chain15_flop9 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_8),
    .QN(chain15_9));
 SDFHx1_ASAP7_75t_R u_chain15_flop10 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_9),
    .QN(chain15_10));
 SDFHx1_ASAP7_75t_R u_chain15_flop11 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_10),
    .QN(chain15_11));
 SDFHx1_ASAP7_75t_R u_chain15_flop12 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_11),
    .QN(chain15_12));
 SDFHx1_ASAP7_75t_R u_chain15_flop13 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_12),
    .QN(chain15_13));
 SDFHx1_ASAP7_75t_R u_chain15_flop14 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_13),
    .QN(chain15_14));
 SDFHx1_ASAP7_75t_R u_chain15_flop15 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_14),
    .QN(chain15_15));
 SDFHx1_ASAP7_75t_R u_chain15_flop16 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_15),
    .QN(chain15_16));
 SDFHx1_ASAP7_75t_R u_chain15_flop17 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_16),
    .QN(chain15_17));
 SDFHx1_ASAP7_75t_R u_chain15_flop18 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_17),
    .QN(chain15_18));
 SDFHx1_ASAP7_75t_R u_chain15_flop19 (.CLK(clk),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_18),
    .QN(scan_out[15]));
endmodule
