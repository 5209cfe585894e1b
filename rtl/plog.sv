// -----------------------------------------------------------------------------
// plog.sv: undo/redo persistence logger, top level
// -----------------------------------------------------------------------------

module plog
  import plog_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,

  // Test
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [ALL_CHAINS-1:0] scan_in,
  output logic [ALL_CHAINS-1:0] scan_out,

  // Slice 0: store channel, release and writeback done
  input  logic                 st0_valid,
  output logic                 st0_ready,
  input  logic                 st0_prior,
  input  logic [LINE_W-1:0]    st0_data,
  input  logic [MASK_W-1:0]    st0_mask,
  input  logic [LINE_A_W-1:0]  st0_line,
  input  logic [ID_W-1:0]      st0_id,
  output logic                 rl0_valid,
  output logic [N_ID-1:0]      rl0_mask,
  input  logic                 wb0_valid,
  input  logic [ID_W-1:0]      wb0_id,

  // Slice 1: store channel, release and writeback done
  input  logic                 st1_valid,
  output logic                 st1_ready,
  input  logic                 st1_prior,
  input  logic [LINE_W-1:0]    st1_data,
  input  logic [MASK_W-1:0]    st1_mask,
  input  logic [LINE_A_W-1:0]  st1_line,
  input  logic [ID_W-1:0]      st1_id,
  output logic                 rl1_valid,
  output logic [N_ID-1:0]      rl1_mask,
  input  logic                 wb1_valid,
  input  logic [ID_W-1:0]      wb1_id,

  // Slice 2: store channel, release and writeback done
  input  logic                 st2_valid,
  output logic                 st2_ready,
  input  logic                 st2_prior,
  input  logic [LINE_W-1:0]    st2_data,
  input  logic [MASK_W-1:0]    st2_mask,
  input  logic [LINE_A_W-1:0]  st2_line,
  input  logic [ID_W-1:0]      st2_id,
  output logic                 rl2_valid,
  output logic [N_ID-1:0]      rl2_mask,
  input  logic                 wb2_valid,
  input  logic [ID_W-1:0]      wb2_id,

  // Slice 3: store channel, release and writeback done
  input  logic                 st3_valid,
  output logic                 st3_ready,
  input  logic                 st3_prior,
  input  logic [LINE_W-1:0]    st3_data,
  input  logic [MASK_W-1:0]    st3_mask,
  input  logic [LINE_A_W-1:0]  st3_line,
  input  logic [ID_W-1:0]      st3_id,
  output logic                 rl3_valid,
  output logic [N_ID-1:0]      rl3_mask,
  input  logic                 wb3_valid,
  input  logic [ID_W-1:0]      wb3_id,

  // Log port 0 and its persist acknowledge
  output logic                 lg0_valid,
  output logic [LINE_W-1:0]    lg0_data,
  output logic [LINE_A_W-1:0]  lg0_addr,
  output logic [TAG_W-1:0]     lg0_tag,
  input  logic                 lg0_credit,
  input  logic                 ak0_valid,
  input  logic [TAG_W-1:0]     ak0_tag,

  // Log port 1 and its persist acknowledge
  output logic                 lg1_valid,
  output logic [LINE_W-1:0]    lg1_data,
  output logic [LINE_A_W-1:0]  lg1_addr,
  output logic [TAG_W-1:0]     lg1_tag,
  input  logic                 lg1_credit,
  input  logic                 ak1_valid,
  input  logic [TAG_W-1:0]     ak1_tag,

  // Log port 2 and its persist acknowledge
  output logic                 lg2_valid,
  output logic [LINE_W-1:0]    lg2_data,
  output logic [LINE_A_W-1:0]  lg2_addr,
  output logic [TAG_W-1:0]     lg2_tag,
  input  logic                 lg2_credit,
  input  logic                 ak2_valid,
  input  logic [TAG_W-1:0]     ak2_tag,

  // Log port 3 and its persist acknowledge
  output logic                 lg3_valid,
  output logic [LINE_W-1:0]    lg3_data,
  output logic [LINE_A_W-1:0]  lg3_addr,
  output logic [TAG_W-1:0]     lg3_tag,
  input  logic                 lg3_credit,
  input  logic                 ak3_valid,
  input  logic [TAG_W-1:0]     ak3_tag,

  // Log port 4 and its persist acknowledge
  output logic                 lg4_valid,
  output logic [LINE_W-1:0]    lg4_data,
  output logic [LINE_A_W-1:0]  lg4_addr,
  output logic [TAG_W-1:0]     lg4_tag,
  input  logic                 lg4_credit,
  input  logic                 ak4_valid,
  input  logic [TAG_W-1:0]     ak4_tag,

  // Transaction channel from the coherence agent
  input  logic                 tx_valid,
  output logic                 tx_ready,
  input  logic                 tx_end,
  input  logic [ID_W-1:0]      tx_id,

  // APB on apb_clk
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr
);

endmodule
