// -----------------------------------------------------------------------------
// plog_slice.sv: one slice partition of the logger
// -----------------------------------------------------------------------------

module plog_slice
  import plog_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Test
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out,

  // North: store channel from the cache slice
  input  logic                 st_valid,
  output logic                 st_ready,
  input  logic                 st_prior,
  input  logic [LINE_W-1:0]    st_data,
  input  logic [MASK_W-1:0]    st_mask,
  input  logic [LINE_A_W-1:0]  st_line,
  input  logic [ID_W-1:0]      st_id,

  // North: writeback release to the cache slice
  output logic                 rl_valid,
  output logic [N_ID-1:0]      rl_mask,

  // North: writeback done from the cache slice
  input  logic                 wb_valid,
  input  logic [ID_W-1:0]      wb_id,

  // South: log port and persist acknowledge
  output logic                 lg_valid,
  output logic [LINE_W-1:0]    lg_data,
  output logic [LINE_A_W-1:0]  lg_addr,
  output logic [TAG_W-1:0]     lg_tag,
  input  logic                 lg_credit,
  input  logic                 ak_valid,
  input  logic [TAG_W-1:0]     ak_tag,

  // South: tracker
  input  logic                 trk_begin_valid,
  input  logic [ID_W-1:0]      trk_begin_id,
  input  logic [SEQ_W-1:0]     trk_begin_seq,
  input  logic                 trk_end_valid,
  input  logic [ID_W-1:0]      trk_end_id,
  output logic                 trk_ended_valid,
  output logic [ID_W-1:0]      trk_ended_id,
  output logic [POS_W-1:0]     trk_ended_bound,
  output logic                 trk_done_valid,
  output logic [N_ID-1:0]      trk_done_mask,
  input  logic                 trk_release_valid,
  input  logic [N_ID-1:0]      trk_release_mask,
  output logic                 trk_wb_valid,
  output logic [ID_W-1:0]      trk_wb_id,
  input  logic                 trk_trunc_valid,
  input  logic [N_ID-1:0]      trk_trunc_mask,
  output logic                 trk_trunc_done_valid,
  output logic [N_ID-1:0]      trk_trunc_done_mask,

  // South: configuration and status
  input  logic                 cfg_enable,
  input  logic [LINE_A_W-1:0]  cfg_base,
  input  logic [POS_W-1:0]     cfg_size,
  output logic                 sts_idle,
  output logic [POS_W-1:0]     sts_head,
  output logic                 sts_stall,
  output logic [3:0]           sts_error,

  // South: memory BIST
  input  logic                 bist_start,
  output logic                 bist_busy,
  output logic                 bist_done,
  output logic [SLICE_MACROS-1:0] bist_fail
);

endmodule
