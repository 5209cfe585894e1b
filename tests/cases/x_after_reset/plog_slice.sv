// -----------------------------------------------------------------------------
// plog_slice.sv: slice stand-in whose st_ready register has no reset
// -----------------------------------------------------------------------------

module plog_slice
  import plog_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out,
  input  logic                    st_valid,
  output logic                    st_ready,
  input  logic                    st_prior,
  input  logic [LINE_W-1:0]       st_data,
  input  logic [MASK_W-1:0]       st_mask,
  input  logic [LINE_A_W-1:0]     st_line,
  input  logic [ID_W-1:0]         st_id,
  output logic                    rl_valid,
  output logic [N_ID-1:0]         rl_mask,
  input  logic                    wb_valid,
  input  logic [ID_W-1:0]         wb_id,
  output logic                    lg_valid,
  output logic [LINE_W-1:0]       lg_data,
  output logic [LINE_A_W-1:0]     lg_addr,
  output logic [TAG_W-1:0]        lg_tag,
  input  logic                    lg_credit,
  input  logic                    ak_valid,
  input  logic [TAG_W-1:0]        ak_tag,
  input  logic                    trk_begin_valid,
  input  logic [ID_W-1:0]         trk_begin_id,
  input  logic [SEQ_W-1:0]        trk_begin_seq,
  input  logic                    trk_end_valid,
  input  logic [ID_W-1:0]         trk_end_id,
  output logic                    trk_done_valid,
  output logic [N_ID-1:0]         trk_done_mask,
  input  logic                    trk_release_valid,
  input  logic [N_ID-1:0]         trk_release_mask,
  output logic                    trk_wb_valid,
  output logic [ID_W-1:0]         trk_wb_id,
  input  logic                    trk_trunc_valid,
  input  logic [N_ID-1:0]         trk_trunc_mask,
  output logic                    trk_trunc_done_valid,
  output logic [N_ID-1:0]         trk_trunc_done_mask,
  input  logic                    cfg_enable,
  input  logic [LINE_A_W-1:0]     cfg_base,
  input  logic [POS_W-1:0]        cfg_size,
  output logic                    sts_idle,
  output logic [POS_W-1:0]        sts_head,
  output logic                    sts_stall,
  output logic [3:0]              sts_error,
  input  logic                    bist_start,
  output logic                    bist_busy,
  output logic                    bist_done,
  output logic [SLICE_MACROS-1:0] bist_fail
);

  logic ready_q;

  // The fault: no reset, so the register keeps its unknown start value
  always_ff @(posedge clk) begin
    ready_q <= ready_q | (st_valid & cfg_enable);
  end

  assign st_ready = ready_q;

  assign scan_out = '0;
  assign rl_valid = 1'b0;
  assign rl_mask = '0;
  assign lg_valid = 1'b0;
  assign lg_data = '0;
  assign lg_addr = '0;
  assign lg_tag = '0;
  assign trk_done_valid = 1'b0;
  assign trk_done_mask = '0;
  assign trk_wb_valid = 1'b0;
  assign trk_wb_id = '0;
  assign trk_trunc_done_valid = 1'b0;
  assign trk_trunc_done_mask = '0;
  assign sts_idle = 1'b1;
  assign sts_head = '0;
  assign sts_stall = 1'b0;
  assign sts_error = '0;
  assign bist_busy = 1'b0;
  assign bist_done = 1'b0;
  assign bist_fail = '0;

endmodule
