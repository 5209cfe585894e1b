// -----------------------------------------------------------------------------
// plog_pkg.sv: sizes and field layouts shared by the logger
// -----------------------------------------------------------------------------

package plog_pkg;

  // Internal beat width, the sizing parameter (128 to 512)
  localparam int BEAT_W   = 512;

  // Interface widths
  localparam int LINE_W   = 512;
  localparam int MASK_W   = 64;
  localparam int LINE_A_W = 40;
  localparam int ID_W     = 6;
  localparam int TAG_W    = 8;
  localparam int SEQ_W    = 16;
  localparam int POS_W    = 24;

  // Transaction and slice counts
  localparam int N_ID     = 64;
  localparam int N_SLICE  = 4;
  localparam int N_PORT   = 5;

  // Coalescer table
  localparam int N_SET    = 64;
  localparam int SET_W    = 6;
  localparam int N_WAY    = 4;
  localparam int LTAG_W   = LINE_A_W - SET_W;

  // Log buffer
  localparam int N_BANK   = 4;
  localparam int BANK_W   = 2;
  localparam int BANK_D   = 64;
  localparam int INDEX_W  = 6;
  localparam int ENTRY_W  = BANK_W + INDEX_W;
  localparam int N_ENTRY  = N_BANK * BANK_D;
  localparam int HDR_W    = 128;

  // Scan chains
  localparam int SLICE_CHAINS = 16;
  localparam int TOP_CHAINS   = 8;
  localparam int ALL_CHAINS   = TOP_CHAINS + N_SLICE * SLICE_CHAINS;

  // Macro counts for BIST status
  localparam int SLICE_MACROS = 16;
  localparam int TOP_MACROS   = 2;
  localparam int ALL_MACROS   = TOP_MACROS + N_SLICE * SLICE_MACROS;

  // Entry types in a header
  localparam logic [1:0] TYPE_NONE = 2'd0;
  localparam logic [1:0] TYPE_UNDO = 2'd1;
  localparam logic [1:0] TYPE_REDO = 2'd2;

  // Record types on log port 4
  localparam logic [7:0] REC_COMMIT = 8'h01;
  localparam logic [7:0] REC_HEADS  = 8'h02;

  // CRC-32C, reflected, as in iSCSI
  localparam logic [31:0] CRC32C_POLY_REFLECTED = 32'h82F63B78;

  // Slice queues and buffers
  localparam int IN_DEPTH  = 8;
  localparam int IN_PTR_W  = 4;
  localparam int LB_SLOTS  = 4;
  localparam int N_RECORD  = 32;
  localparam int RECORD_W  = 5;

endpackage
