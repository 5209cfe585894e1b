// -----------------------------------------------------------------------------
// plog_txn_table.sv: transaction record table, two 64x64 files
// -----------------------------------------------------------------------------

module plog_txn_table (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         scan_en,

  // Record port
  input  logic         write,
  input  logic [5:0]   write_slot,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic [5:0]   read_slot,
  output logic [127:0] read_data,

  // BIST
  input  logic         bist_sel,
  input  logic         bist_ren,
  input  logic         bist_wen,
  input  logic [5:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_expect,
  output logic [1:0]   bist_mismatch
);

  for (genvar f = 0; f < 2; f++) begin : g_file
    plog_regfile #(
      .ADDR_W(6)
    ) u_file (
      .clk          (clk),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .ren          (read),
      .raddr        (read_slot),
      .rdata        (read_data[64*f +: 64]),
      .wen          (write),
      .waddr        (write_slot),
      .wdata        (write_data[64*f +: 64]),
      .bist_sel     (bist_sel),
      .bist_ren     (bist_ren),
      .bist_wen     (bist_wen),
      .bist_addr    (bist_addr),
      .bist_wbit    (bist_wbit),
      .bist_expect  (bist_expect),
      .bist_mismatch(bist_mismatch[f])
    );
  end

endmodule
