// -----------------------------------------------------------------------------
// plog_sram_64x256.sv: log data SRAM with BIST and test muxes
// -----------------------------------------------------------------------------

module plog_sram_64x256 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         scan_en,

  // Functional port
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,

  // BIST port
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_expect,
  output logic         bist_mismatch
);

  logic         mem_ce;
  logic         mem_we;
  logic [5:0]   mem_addr;
  logic [255:0] mem_wdata;
  logic [255:0] mem_rdata;

  // BIST mux of kit cells, one cell level ahead of the macro
  plog_test_mux #(.W(2 + 6 + 256)) u_bist_mux (
    .sel (bist_sel),
    .func({ce, we, addr, wdata}),
    .test({bist_ce, bist_we, bist_addr, {256{bist_wbit}}}),
    .y   ({mem_ce, mem_we, mem_addr, mem_wdata})
  );

  fakeram7_64x256 u_macro (
    .clk    (clk),
    .ce_in  (mem_ce),
    .we_in  (mem_we),
    .addr_in(mem_addr),
    .wd_in  (mem_wdata),
    .rd_out (mem_rdata)
  );

  // BIST compare on the raw read data
  assign bist_mismatch = |(mem_rdata ^ {256{bist_expect}});

  // Scan bypass
  // In test mode the read data comes from a register that captures the
  // write data, so the logic on both sides of the macro is observable.
  logic         bypass_clk;
  logic [255:0] bypass_q;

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
  plog_test_mux #(.W(256)) u_bypass_mux (
    .sel (test_mode),
    .func(mem_rdata),
    .test(bypass_q),
    .y   (rdata)
  );

endmodule
