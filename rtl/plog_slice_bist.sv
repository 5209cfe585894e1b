// -----------------------------------------------------------------------------
// plog_slice_bist.sv: memory BIST controller of one slice
// -----------------------------------------------------------------------------

module plog_slice_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [15:0] fail,

  // Shared BIST port of the 16 macros
  output logic        bist_sel,
  output logic [6:0]  bist_addr,
  output logic        bist_wbit,
  output logic        bist_expect,
  output logic        sram_ce,
  output logic        sram_we,
  output logic        rf128_ren,
  output logic        rf128_wen,
  output logic        rf64_ren,
  output logic        rf64_wen,
  input  logic [15:0] mismatch
);

  // Macros 0 to 7 are 64x256 SRAMs, 8 to 11 header files, 12 to 15 way files
  localparam logic [15:0] SHORT_MACROS = 16'hF0FF;

  logic read;
  logic write;
  logic compare;
  logic compare_low_half;

  plog_march #(
    .ADDR_W(7)
  ) u_march (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .busy            (busy),
    .done            (done),
    .addr            (bist_addr),
    .read            (read),
    .write           (write),
    .wbit            (bist_wbit),
    .compare         (compare),
    .compare_low_half(compare_low_half),
    .expect_bit      (bist_expect)
  );

  assign bist_sel = busy;

  // Macro enables
  // The 64-word macros see only the lower half of the address range, so
  // they are tested twice as fast and then left idle.
  logic low_half;

  assign low_half  = !bist_addr[6];
  assign sram_ce   = (read || write) && low_half;
  assign sram_we   = write && low_half;
  assign rf128_ren = read;
  assign rf128_wen = write;
  assign rf64_ren  = read && low_half;
  assign rf64_wen  = write && low_half;

  // Fail bits, held until the next start
  logic [15:0] compare_mask;

  always_comb begin
    for (int macro = 0; macro < 16; macro++) begin
      compare_mask[macro] = SHORT_MACROS[macro] ? compare_low_half : compare;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && !busy) begin
      fail <= '0;
    end else begin
      fail <= fail | (mismatch & compare_mask);
    end
  end

endmodule
