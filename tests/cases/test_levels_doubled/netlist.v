// -----------------------------------------------------------------------------
// netlist.v: register file whose write enable has two BIST cells
// -----------------------------------------------------------------------------

module test_levels_doubled (clk, test_mode, scan_en, bist_start, ren, wen, raddr, waddr, wdata, rdata);
 input clk;
 input test_mode;
 input scan_en;
 input bist_start;
 input ren;
 input wen;
 input [5:0] raddr;
 input [5:0] waddr;
 input [63:0] wdata;
 output [63:0] rdata;

 wire busy_n;
 wire busy;
 wire read_n;
 wire write_n;
 wire wbit_n;
 wire wbit;
 wire bist_read;
 wire bist_write;
 wire bist_wbit;
 wire ren_mux;
 wire wen_gated;
 wire wen_mux;
 wire wen_buffered;
 wire wdata_0;
 wire read_0;
 wire mismatch;
 wire fail_n;
 wire test_mode_n;
 wire bypass_clk;
 wire bypass_n;
 wire bypass;
 wire macro_clk;

 // BIST controller
 DFFHQNx1_ASAP7_75t_R \u_bist.u_march.busy$_DFF_P_  (.CLK(clk),
    .D(bist_start),
    .QN(busy_n));
 DFFHQNx1_ASAP7_75t_R \u_bist.u_march.read$_DFF_P_  (.CLK(clk),
    .D(bist_start),
    .QN(read_n));
 DFFHQNx1_ASAP7_75t_R \u_bist.u_march.write$_DFF_P_  (.CLK(clk),
    .D(bist_start),
    .QN(write_n));
 DFFHQNx1_ASAP7_75t_R \u_bist.u_march.wbit$_DFF_P_  (.CLK(clk),
    .D(bist_start),
    .QN(wbit_n));
 DFFHQNx1_ASAP7_75t_R \u_bist.fail[0]$_DFF_P_  (.CLK(clk),
    .D(mismatch),
    .QN(fail_n));
 INVx1_ASAP7_75t_R u_busy (.A(busy_n),
    .Y(busy));
 INVx1_ASAP7_75t_R u_wbit (.A(wbit_n),
    .Y(wbit));
 NOR2x1_ASAP7_75t_R u_bist_read (.A(busy_n),
    .B(read_n),
    .Y(bist_read));
 NOR2x1_ASAP7_75t_R u_bist_write (.A(busy_n),
    .B(write_n),
    .Y(bist_write));
 NOR2x1_ASAP7_75t_R u_bist_wbit (.A(busy_n),
    .B(wbit_n),
    .Y(bist_wbit));

 // BIST muxes, one cell each
 AO21x1_ASAP7_75t_R u_ren_mux (.A1(busy_n),
    .A2(ren),
    .B(bist_read),
    .Y(ren_mux));
 AO21x1_ASAP7_75t_R u_wdata_mux (.A1(busy_n),
    .A2(wdata[0]),
    .B(bist_wbit),
    .Y(wdata_0));

 // Write enable mux split into two cells, the planted fault
 AND2x2_ASAP7_75t_R u_wen_gate (.A(busy_n),
    .B(wen),
    .Y(wen_gated));
 OR2x2_ASAP7_75t_R u_wen_mux (.A(wen_gated),
    .B(bist_write),
    .Y(wen_mux));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(wen_mux),
    .Y(wen_buffered));

 BUFx4_ASAP7_75t_R macro_clock_buffer_0 (.A(clk),
    .Y(macro_clk));
 fakeregfile_64x64 \u_file.g_64x64.u_macro  (.rdata_out({rdata[63:1],
    read_0}),
    .wdata_in({wdata[63:1],
    wdata_0}),
    .raddr_in(raddr),
    .waddr_in(waddr),
    .wmask_in(64'hffff_ffff_ffff_ffff),
    .wen_in(wen_buffered),
    .ren_in(ren_mux),
    .wclk(macro_clk),
    .rclk(macro_clk));

 // BIST compare
 XOR2xp5_ASAP7_75t_R u_compare (.A(read_0),
    .B(wbit),
    .Y(mismatch));

 // Scan bypass of read data bit 0
 ICGx1_ASAP7_75t_R \u_file.u_bypass_gate.u_icg  (.CLK(clk),
    .ENA(test_mode),
    .SE(scan_en),
    .GCLK(bypass_clk));
 DFFHQNx1_ASAP7_75t_R \u_file.bypass_q[0]$_DFF_P_  (.CLK(bypass_clk),
    .D(wdata_0),
    .QN(bypass_n));
 INVx1_ASAP7_75t_R u_bypass (.A(bypass_n),
    .Y(bypass));
 INVx1_ASAP7_75t_R u_test_mode (.A(test_mode),
    .Y(test_mode_n));
 AO22x1_ASAP7_75t_R u_read_mux (.A1(test_mode_n),
    .A2(read_0),
    .B1(test_mode),
    .B2(bypass),
    .Y(rdata[0]));
endmodule
