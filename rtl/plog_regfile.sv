// -----------------------------------------------------------------------------
// plog_regfile.sv: two-port register file with BIST and test muxes
// -----------------------------------------------------------------------------

module plog_regfile #(
  parameter int ADDR_W = 6
) (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              scan_en,

  // Functional ports
  input  logic              ren,
  input  logic [ADDR_W-1:0] raddr,
  output logic [63:0]       rdata,
  input  logic              wen,
  input  logic [ADDR_W-1:0] waddr,
  input  logic [63:0]       wdata,

  // BIST port
  input  logic              bist_sel,
  input  logic              bist_ren,
  input  logic              bist_wen,
  input  logic [ADDR_W-1:0] bist_addr,
  input  logic              bist_wbit,
  input  logic              bist_expect,
  output logic              bist_mismatch
);

  logic              mem_ren;
  logic              mem_wen;
  logic [ADDR_W-1:0] mem_raddr;
  logic [ADDR_W-1:0] mem_waddr;
  logic [63:0]       mem_wdata;
  logic [63:0]       mem_rdata;

  // BIST mux of kit cells, one cell level ahead of the macro
  plog_test_mux #(.W(2 + 2 * ADDR_W + 64)) u_bist_mux (
    .sel (bist_sel),
    .func({ren, wen, raddr, waddr, wdata}),
    .test({bist_ren, bist_wen, bist_addr, bist_addr, {64{bist_wbit}}}),
    .y   ({mem_ren, mem_wen, mem_raddr, mem_waddr, mem_wdata})
  );

  // Both clocks of the macro run from the core clock
  if (ADDR_W == 7) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rclk     (clk),
      .wclk     (clk),
      .ren_in   (mem_ren),
      .raddr_in (mem_raddr),
      .rdata_out(mem_rdata),
      .wen_in   (mem_wen),
      .waddr_in (mem_waddr),
      .wdata_in (mem_wdata),
      .wmask_in ({64{1'b1}})
    );
  end else begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rclk     (clk),
      .wclk     (clk),
      .ren_in   (mem_ren),
      .raddr_in (mem_raddr),
      .rdata_out(mem_rdata),
      .wen_in   (mem_wen),
      .waddr_in (mem_waddr),
      .wdata_in (mem_wdata),
      .wmask_in ({64{1'b1}})
    );
  end

  // BIST compare on the raw read data
  assign bist_mismatch = |(mem_rdata ^ {64{bist_expect}});

  // Scan bypass
  // In test mode the read data comes from a register that captures the
  // write data, so the logic on both sides of the macro is observable.
  logic        bypass_clk;
  logic [63:0] bypass_q;

  plog_clock_gate u_bypass_gate (
    .clk      (clk),
    .enable   (test_mode),
    .scan_en  (scan_en),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_q <= mem_wdata;
  end

  // Read data select of kit cells, one cell level behind the macro
  plog_test_mux #(.W(64)) u_bypass_mux (
    .sel (test_mode),
    .func(mem_rdata),
    .test(bypass_q),
    .y   (rdata)
  );

endmodule
