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

  // BIST mux, one cell level ahead of the macro
  assign mem_ce    = bist_sel ? bist_ce : ce;
  assign mem_we    = bist_sel ? bist_we : we;
  assign mem_addr  = bist_sel ? bist_addr : addr;
  assign mem_wdata = bist_sel ? {256{bist_wbit}} : wdata;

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

  assign rdata = test_mode ? bypass_q : mem_rdata;

endmodule
