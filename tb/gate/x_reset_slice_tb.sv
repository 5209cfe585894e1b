// -----------------------------------------------------------------------------
// x_reset_slice_tb.sv: no unknown control output after a slice reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module x_reset_slice_tb;

  import plog_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES   = 64;

  // ===========================================================================
  // Ports of the slice
  // ===========================================================================

  logic                     clk;
  logic                     rst_n;
  logic                     test_mode;
  logic                     scan_en;
  logic [15:0]              scan_in;
  logic [15:0]              scan_out;
  logic                     st_valid;
  logic                     st_ready;
  logic                     st_prior;
  logic [LINE_W-1:0]        st_data;
  logic [MASK_W-1:0]        st_mask;
  logic [LINE_A_W-1:0]      st_line;
  logic [ID_W-1:0]          st_id;
  logic                     rl_valid;
  logic [N_ID-1:0]          rl_mask;
  logic                     wb_valid;
  logic [ID_W-1:0]          wb_id;
  logic                     lg_valid;
  logic [LINE_W-1:0]        lg_data;
  logic [LINE_A_W-1:0]      lg_addr;
  logic [TAG_W-1:0]         lg_tag;
  logic                     lg_credit;
  logic                     ak_valid;
  logic [TAG_W-1:0]         ak_tag;
  logic                     trk_begin_valid;
  logic [ID_W-1:0]          trk_begin_id;
  logic [SEQ_W-1:0]         trk_begin_seq;
  logic                     trk_end_valid;
  logic [ID_W-1:0]          trk_end_id;
  logic                     trk_done_valid;
  logic [N_ID-1:0]          trk_done_mask;
  logic                     trk_release_valid;
  logic [N_ID-1:0]          trk_release_mask;
  logic                     trk_wb_valid;
  logic [ID_W-1:0]          trk_wb_id;
  logic                     trk_trunc_valid;
  logic [N_ID-1:0]          trk_trunc_mask;
  logic                     trk_trunc_done_valid;
  logic [N_ID-1:0]          trk_trunc_done_mask;
  logic [POS_W:0]           trk_persist;
  logic                     cfg_enable;
  logic [LINE_A_W-1:0]      cfg_base;
  logic [POS_W-1:0]         cfg_size;
  logic                     cfg_restart;
  logic                     sts_idle;
  logic [POS_W-1:0]         sts_head;
  logic                     sts_stall;
  logic [3:0]               sts_error;
  logic                     bist_start;
  logic                     bist_busy;
  logic                     bist_done;
  logic [SLICE_MACROS-1:0]  bist_fail;

  plog_slice u_dut (.*);

  // ===========================================================================
  // Clock, reset and quiet inputs
  // ===========================================================================

  initial begin
    clk = 1'b0;
    forever #0.37 clk = ~clk;
  end

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    st_valid = 1'b0;
    st_prior = 1'b0;
    st_data = '0;
    st_mask = '0;
    st_line = '0;
    st_id = '0;
    wb_valid = 1'b0;
    wb_id = '0;
    lg_credit = 1'b0;
    ak_valid = 1'b0;
    ak_tag = '0;
    trk_begin_valid = 1'b0;
    trk_begin_id = '0;
    trk_begin_seq = '0;
    trk_end_valid = 1'b0;
    trk_end_id = '0;
    trk_release_valid = 1'b0;
    trk_release_mask = '0;
    trk_trunc_valid = 1'b0;
    trk_trunc_mask = '0;
    trk_persist = '0;
    cfg_enable = 1'b0;
    cfg_restart = 1'b0;
    cfg_base = '0;
    cfg_size = POS_W'(512);
    bist_start = 1'b0;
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
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    repeat (RUN_CYCLES) begin
      @(negedge clk);
      expect_known("st_ready", st_ready);
      expect_known("rl_valid", rl_valid);
      expect_known("lg_valid", lg_valid);
      expect_known("trk_done_valid", trk_done_valid);
      expect_known("trk_wb_valid", trk_wb_valid);
      expect_known("trk_trunc_done_valid", trk_trunc_done_valid);
      expect_known("sts_idle", sts_idle);
      expect_known("sts_stall", sts_stall);
      expect_known("sts_error", sts_error);
      expect_known("bist_busy", bist_busy);
      expect_known("bist_done", bist_done);
      expect_known("bist_fail", bist_fail);
    end

    if (unknown != 0) begin
      $error("X RESET FAIL: %0d of %0d output samples unknown", unknown, checked);
    end else begin
      $display("X RESET PASS: %0d output samples known over %0d cycles after reset", checked, RUN_CYCLES);
    end
    $finish;
  end

endmodule
