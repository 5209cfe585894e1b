// -----------------------------------------------------------------------------
// x_reset_top_tb.sv: no unknown control output after the block's resets
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module x_reset_top_tb;

  import plog_pkg::*;

  // Both resets are held past their minimum lengths, 16 clk and 4 apb_clk cycles
  localparam int RESET_APB_CYCLES = 8;
  localparam int RUN_CYCLES       = 200;

  // ===========================================================================
  // Ports of the block
  // ===========================================================================

  // Clocks and resets
  logic                          clk;
  logic                          rst_n;
  logic                          apb_clk;
  logic                          apb_rst_n;

  // Test
  logic                          test_mode;
  logic                          scan_en;
  logic [ALL_CHAINS-1:0]         scan_in;
  logic [ALL_CHAINS-1:0]         scan_out;

  // Slice 0: store channel, release and writeback done
  logic                          st0_valid;
  logic                          st0_ready;
  logic                          st0_prior;
  logic [LINE_W-1:0]             st0_data;
  logic [MASK_W-1:0]             st0_mask;
  logic [LINE_A_W-1:0]           st0_line;
  logic [ID_W-1:0]               st0_id;
  logic                          rl0_valid;
  logic [N_ID-1:0]               rl0_mask;
  logic                          wb0_valid;
  logic [ID_W-1:0]               wb0_id;

  // Slice 1: store channel, release and writeback done
  logic                          st1_valid;
  logic                          st1_ready;
  logic                          st1_prior;
  logic [LINE_W-1:0]             st1_data;
  logic [MASK_W-1:0]             st1_mask;
  logic [LINE_A_W-1:0]           st1_line;
  logic [ID_W-1:0]               st1_id;
  logic                          rl1_valid;
  logic [N_ID-1:0]               rl1_mask;
  logic                          wb1_valid;
  logic [ID_W-1:0]               wb1_id;

  // Slice 2: store channel, release and writeback done
  logic                          st2_valid;
  logic                          st2_ready;
  logic                          st2_prior;
  logic [LINE_W-1:0]             st2_data;
  logic [MASK_W-1:0]             st2_mask;
  logic [LINE_A_W-1:0]           st2_line;
  logic [ID_W-1:0]               st2_id;
  logic                          rl2_valid;
  logic [N_ID-1:0]               rl2_mask;
  logic                          wb2_valid;
  logic [ID_W-1:0]               wb2_id;

  // Slice 3: store channel, release and writeback done
  logic                          st3_valid;
  logic                          st3_ready;
  logic                          st3_prior;
  logic [LINE_W-1:0]             st3_data;
  logic [MASK_W-1:0]             st3_mask;
  logic [LINE_A_W-1:0]           st3_line;
  logic [ID_W-1:0]               st3_id;
  logic                          rl3_valid;
  logic [N_ID-1:0]               rl3_mask;
  logic                          wb3_valid;
  logic [ID_W-1:0]               wb3_id;

  // Log port 0 and its persist acknowledge
  logic                          lg0_valid;
  logic [LINE_W-1:0]             lg0_data;
  logic [LINE_A_W-1:0]           lg0_addr;
  logic [TAG_W-1:0]              lg0_tag;
  logic                          lg0_credit;
  logic                          ak0_valid;
  logic [TAG_W-1:0]              ak0_tag;

  // Log port 1 and its persist acknowledge
  logic                          lg1_valid;
  logic [LINE_W-1:0]             lg1_data;
  logic [LINE_A_W-1:0]           lg1_addr;
  logic [TAG_W-1:0]              lg1_tag;
  logic                          lg1_credit;
  logic                          ak1_valid;
  logic [TAG_W-1:0]              ak1_tag;

  // Log port 2 and its persist acknowledge
  logic                          lg2_valid;
  logic [LINE_W-1:0]             lg2_data;
  logic [LINE_A_W-1:0]           lg2_addr;
  logic [TAG_W-1:0]              lg2_tag;
  logic                          lg2_credit;
  logic                          ak2_valid;
  logic [TAG_W-1:0]              ak2_tag;

  // Log port 3 and its persist acknowledge
  logic                          lg3_valid;
  logic [LINE_W-1:0]             lg3_data;
  logic [LINE_A_W-1:0]           lg3_addr;
  logic [TAG_W-1:0]              lg3_tag;
  logic                          lg3_credit;
  logic                          ak3_valid;
  logic [TAG_W-1:0]              ak3_tag;

  // Log port 4 and its persist acknowledge
  logic                          lg4_valid;
  logic [LINE_W-1:0]             lg4_data;
  logic [LINE_A_W-1:0]           lg4_addr;
  logic [TAG_W-1:0]              lg4_tag;
  logic                          lg4_credit;
  logic                          ak4_valid;
  logic [TAG_W-1:0]              ak4_tag;

  // Transaction channel from the coherence agent
  logic                          tx_valid;
  logic                          tx_ready;
  logic                          tx_end;
  logic [ID_W-1:0]               tx_id;

  // APB on apb_clk
  logic                          apb_psel;
  logic                          apb_penable;
  logic                          apb_pwrite;
  logic [11:0]                   apb_paddr;
  logic [31:0]                   apb_pwdata;
  logic [31:0]                   apb_prdata;
  logic                          apb_pready;
  logic                          apb_pslverr;

  plog u_dut (.*);

  // ===========================================================================
  // Clocks, resets and quiet inputs
  // ===========================================================================

  initial begin
    clk = 1'b0;
    forever #0.37 clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #1.3;
    forever #5 apb_clk = ~apb_clk;
  end

  initial begin
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    test_mode = '0;
    scan_en = '0;
    scan_in = '0;
    st0_valid = '0;
    st0_prior = '0;
    st0_data = '0;
    st0_mask = '0;
    st0_line = '0;
    st0_id = '0;
    wb0_valid = '0;
    wb0_id = '0;
    st1_valid = '0;
    st1_prior = '0;
    st1_data = '0;
    st1_mask = '0;
    st1_line = '0;
    st1_id = '0;
    wb1_valid = '0;
    wb1_id = '0;
    st2_valid = '0;
    st2_prior = '0;
    st2_data = '0;
    st2_mask = '0;
    st2_line = '0;
    st2_id = '0;
    wb2_valid = '0;
    wb2_id = '0;
    st3_valid = '0;
    st3_prior = '0;
    st3_data = '0;
    st3_mask = '0;
    st3_line = '0;
    st3_id = '0;
    wb3_valid = '0;
    wb3_id = '0;
    lg0_credit = '0;
    ak0_valid = '0;
    ak0_tag = '0;
    lg1_credit = '0;
    ak1_valid = '0;
    ak1_tag = '0;
    lg2_credit = '0;
    ak2_valid = '0;
    ak2_tag = '0;
    lg3_credit = '0;
    ak3_valid = '0;
    ak3_tag = '0;
    lg4_credit = '0;
    ak4_valid = '0;
    ak4_tag = '0;
    tx_valid = '0;
    tx_end = '0;
    tx_id = '0;
    apb_psel = '0;
    apb_penable = '0;
    apb_pwrite = '0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  int unknown;
  int checked;

  task automatic expect_known(string name, logic [63:0] value);
    checked++;
    if ($isunknown(value)) begin
      if (unknown < 10) begin
        $display("X RESET: %s unknown at %0t", name, $time);
      end
      unknown++;
    end
  endtask

  initial begin
    unknown = 0;
    checked = 0;
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;

    repeat (RUN_CYCLES) begin
      @(negedge clk);
      expect_known("st0_ready", st0_ready);
      expect_known("st1_ready", st1_ready);
      expect_known("st2_ready", st2_ready);
      expect_known("st3_ready", st3_ready);
      expect_known("rl0_valid", rl0_valid);
      expect_known("rl1_valid", rl1_valid);
      expect_known("rl2_valid", rl2_valid);
      expect_known("rl3_valid", rl3_valid);
      expect_known("lg0_valid", lg0_valid);
      expect_known("lg1_valid", lg1_valid);
      expect_known("lg2_valid", lg2_valid);
      expect_known("lg3_valid", lg3_valid);
      expect_known("lg4_valid", lg4_valid);
      expect_known("tx_ready", tx_ready);
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
    end

    if (unknown != 0) begin
      $error("X RESET FAIL: %0d of %0d output samples unknown", unknown, checked);
    end else begin
      $display("X RESET PASS: %0d output samples known over %0d cycles after reset", checked, RUN_CYCLES);
    end
    $finish;
  end

endmodule
