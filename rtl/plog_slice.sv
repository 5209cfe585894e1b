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
  input  logic [POS_W:0]       trk_persist,

  // South: configuration and status
  input  logic                 cfg_enable,
  input  logic [LINE_A_W-1:0]  cfg_base,
  input  logic [POS_W-1:0]     cfg_size,
  input  logic                 cfg_restart,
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

  // ---------------------------------------------------------------------------
  // Reset stage B
  // ---------------------------------------------------------------------------

  // The port is a synchronous reset from the strip. One copy of stage B
  // serves each unit, and the units are also held in reset while BIST runs,
  // so that the slice leaves a run in its reset state. The BIST controller
  // and the log port credits take the copy that BIST does not assert.
  localparam int RESET_COPIES = 6;

  logic                    bist_busy_raw;
  logic                    reset_core_n;
  logic [RESET_COPIES-1:0] reset_unit_n;

  always_ff @(posedge clk) begin
    reset_core_n <= rst_n;
    for (int copy = 0; copy < RESET_COPIES; copy++) begin
      reset_unit_n[copy] <= rst_n && !bist_busy_raw;
    end
  end

  logic reset_edge_n;
  logic reset_intake_n;
  logic reset_coalescer_n;
  logic reset_buffer_n;
  logic reset_drain_n;
  logic reset_state_n;

  assign reset_edge_n      = reset_unit_n[0];
  assign reset_intake_n    = reset_unit_n[1];
  assign reset_coalescer_n = reset_unit_n[2];
  assign reset_buffer_n    = reset_unit_n[3];
  assign reset_drain_n     = reset_unit_n[4];
  assign reset_state_n     = reset_unit_n[5];

  // ---------------------------------------------------------------------------
  // Edge registers
  // ---------------------------------------------------------------------------

  logic                 begin_valid;
  logic [ID_W-1:0]      begin_id;
  logic [SEQ_W-1:0]     begin_seq;
  logic                 end_valid;
  logic [ID_W-1:0]      end_id;
  logic                 trunc_valid;
  logic [N_ID-1:0]      trunc_mask;
  logic                 enable;
  logic [LINE_A_W-1:0]  base;
  logic [POS_W-1:0]     size;
  logic                 restart;
  logic [POS_W:0]       persist;
  logic                 writeback_valid;
  logic [ID_W-1:0]      writeback_id;

  always_ff @(posedge clk) begin
    if (!reset_edge_n) begin
      begin_valid     <= 1'b0;
      begin_id        <= '0;
      begin_seq       <= '0;
      end_valid       <= 1'b0;
      end_id          <= '0;
      trunc_valid     <= 1'b0;
      trunc_mask      <= '0;
      enable          <= 1'b0;
      base            <= '0;
      size            <= '0;
      restart         <= 1'b0;
      persist         <= '0;
      writeback_valid <= 1'b0;
      writeback_id    <= '0;
    end else begin
      begin_valid     <= trk_begin_valid;
      begin_id        <= trk_begin_id;
      begin_seq       <= trk_begin_seq;
      end_valid       <= trk_end_valid;
      end_id          <= trk_end_id;
      trunc_valid     <= trk_trunc_valid;
      trunc_mask      <= trk_trunc_mask;
      enable          <= cfg_enable;
      base            <= cfg_base;
      size            <= cfg_size;
      restart         <= cfg_restart;
      persist         <= trk_persist;
      writeback_valid <= wb_valid;
      writeback_id    <= wb_id;
    end
  end

  // Release and writeback done pass through one register each way
  always_ff @(posedge clk) begin
    if (!reset_edge_n) begin
      rl_valid     <= 1'b0;
      rl_mask      <= '0;
      trk_wb_valid <= 1'b0;
      trk_wb_id    <= '0;
    end else begin
      rl_valid     <= trk_release_valid;
      rl_mask      <= trk_release_mask;
      trk_wb_valid <= writeback_valid;
      trk_wb_id    <= writeback_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  logic        bist_sel;
  logic [6:0]  bist_addr;
  logic        bist_wbit;
  logic        bist_expect;
  logic        bist_sram_ce;
  logic        bist_sram_we;
  logic        bist_rf128_ren;
  logic        bist_rf128_wen;
  logic        bist_rf64_ren;
  logic        bist_rf64_wen;
  logic [15:0] bist_mismatch;

  plog_slice_bist u_bist (
    .clk        (clk),
    .rst_n      (reset_core_n),
    .start      (bist_start),
    .busy       (bist_busy_raw),
    .done       (bist_done),
    .fail       (bist_fail),
    .bist_sel   (bist_sel),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_expect(bist_expect),
    .sram_ce    (bist_sram_ce),
    .sram_we    (bist_sram_we),
    .rf128_ren  (bist_rf128_ren),
    .rf128_wen  (bist_rf128_wen),
    .rf64_ren   (bist_rf64_ren),
    .rf64_wen   (bist_rf64_wen),
    .mismatch   (bist_mismatch)
  );

  assign bist_busy = bist_busy_raw;

  // ---------------------------------------------------------------------------
  // Intake
  // ---------------------------------------------------------------------------

  logic                   accept_valid;
  logic [ID_W-1:0]        accept_id;
  logic                   head_valid;
  logic                   head_prior;
  logic                   head_unpaired;
  logic [LINE_A_W-1:0]    head_line;
  logic [ID_W-1:0]        head_id;
  logic [IN_PTR_W-1:0]    head_pointer;
  logic                   issue;
  logic                   rewind;
  logic [IN_PTR_W-1:0]    rewind_pointer;
  logic [IN_PTR_W-2:0]    read_index;
  logic [LINE_W-1:0]      read_data;
  logic [MASK_W-1:0]      read_mask;
  logic                   release_entry;
  logic                   intake_empty;

  plog_intake u_intake (
    .clk           (clk),
    .rst_n         (reset_intake_n),
    .scan_en       (scan_en),
    .cfg_enable    (enable),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_prior      (st_prior),
    .st_data       (st_data),
    .st_mask       (st_mask),
    .st_line       (st_line),
    .st_id         (st_id),
    .accept_valid  (accept_valid),
    .accept_id     (accept_id),
    .head_valid    (head_valid),
    .head_prior    (head_prior),
    .head_unpaired (head_unpaired),
    .head_line     (head_line),
    .head_id       (head_id),
    .head_pointer  (head_pointer),
    .issue         (issue),
    .rewind        (rewind),
    .rewind_pointer(rewind_pointer),
    .read_index    (read_index),
    .read_data     (read_data),
    .read_mask     (read_mask),
    .release_entry (release_entry),
    .empty         (intake_empty)
  );

  // ---------------------------------------------------------------------------
  // Coalescer
  // ---------------------------------------------------------------------------

  logic [N_BANK-1:0]               free_valid;
  logic [N_BANK-1:0][INDEX_W-1:0]  free_index;
  logic [N_BANK-1:0][6:0]          free_count;
  logic [N_BANK-1:0]               bank_block;
  logic                            alloc_valid;
  logic [ENTRY_W-1:0]              alloc_undo;
  logic [ENTRY_W-1:0]              alloc_redo;
  logic [ID_W-1:0]                 alloc_id;
  logic                            undo_valid;
  logic [ENTRY_W-1:0]              undo_entry;
  logic [LINE_W-1:0]               undo_data;
  logic                            evict_valid;
  logic [ENTRY_W-1:0]              evict_entry;
  logic [LINE_W-1:0]               evict_data;
  logic                            fetch_valid;
  logic [ENTRY_W-1:0]              fetch_entry;
  logic                            park_write;
  logic [ENTRY_W-1:0]              park_write_entry;
  logic [LINE_W-1:0]               park_write_data;
  logic                            header_valid;
  logic [ENTRY_W-1:0]              header_undo_entry;
  logic [ENTRY_W-1:0]              header_redo_entry;
  logic [63:0]                     header_undo_word;
  logic [63:0]                     header_redo_word;
  logic [N_BANK-1:0]               access_banks;
  logic                            drain_read_valid;
  logic [ENTRY_W-1:0]              drain_read_entry;
  logic [N_BANK-1:0][LINE_W-1:0]   bank_rdata;
  logic                            merged_valid;
  logic [ID_W-1:0]                 merged_id;
  logic                            entries_valid;
  logic [ID_W-1:0]                 entries_id;
  logic [ID_W-1:0]                 seq_id;
  logic [SEQ_W-1:0]                seq_value;
  logic                            flush_request;
  logic [ID_W-1:0]                 flush_id;
  logic                            flush_done;
  logic                            idop_valid;
  logic                            idop_truncate;
  logic [ID_W-1:0]                 idop_id;
  logic                            idop_entries;
  logic                            coalescer_stall;
  logic                            error_no_prior;
  logic                            error_unpaired;
  logic                            error_on_held;
  logic                            coalescer_busy;

  plog_coalescer u_coalescer (
    .clk              (clk),
    .rst_n            (reset_coalescer_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .bist_sel         (bist_sel),
    .bist_addr        (bist_addr[5:0]),
    .bist_ren         (bist_rf64_ren),
    .bist_wen         (bist_rf64_wen),
    .bist_wbit        (bist_wbit),
    .bist_expect      (bist_expect),
    .bist_mismatch    (bist_mismatch[15:12]),
    .head_valid       (head_valid),
    .head_prior       (head_prior),
    .head_unpaired    (head_unpaired),
    .head_line        (head_line),
    .head_id          (head_id),
    .head_pointer     (head_pointer),
    .issue            (issue),
    .rewind           (rewind),
    .rewind_pointer   (rewind_pointer),
    .read_index       (read_index),
    .read_data        (read_data),
    .read_mask        (read_mask),
    .release_entry    (release_entry),
    .free_valid       (free_valid),
    .free_index       (free_index),
    .free_count       (free_count),
    .bank_block       (bank_block),
    .alloc_valid      (alloc_valid),
    .alloc_undo       (alloc_undo),
    .alloc_redo       (alloc_redo),
    .alloc_id         (alloc_id),
    .undo_valid       (undo_valid),
    .undo_entry       (undo_entry),
    .undo_data        (undo_data),
    .evict_valid      (evict_valid),
    .evict_entry      (evict_entry),
    .evict_data       (evict_data),
    .fetch_valid      (fetch_valid),
    .fetch_entry      (fetch_entry),
    .header_valid     (header_valid),
    .header_undo_entry(header_undo_entry),
    .header_redo_entry(header_redo_entry),
    .header_undo_word (header_undo_word),
    .header_redo_word (header_redo_word),
    .park_write       (park_write),
    .park_write_entry (park_write_entry),
    .park_write_data  (park_write_data),
    .access_banks     (access_banks),
    .drain_read_valid (drain_read_valid),
    .drain_read_bank  (drain_read_entry[ENTRY_W-1:INDEX_W]),
    .bank_rdata       (bank_rdata),
    .merged_valid     (merged_valid),
    .merged_id        (merged_id),
    .entries_valid    (entries_valid),
    .entries_id       (entries_id),
    .seq_id           (seq_id),
    .seq_value        (seq_value),
    .flush_request    (flush_request),
    .flush_id         (flush_id),
    .flush_done       (flush_done),
    .idop_valid       (idop_valid),
    .idop_truncate    (idop_truncate),
    .idop_id          (idop_id),
    .stall            (coalescer_stall),
    .error_no_prior   (error_no_prior),
    .error_unpaired   (error_unpaired),
    .error_on_held    (error_on_held),
    .busy             (coalescer_busy)
  );

  // ---------------------------------------------------------------------------
  // Log buffer
  // ---------------------------------------------------------------------------

  logic [N_BANK-1:0][63:0]         header_rdata;
  logic                            drain_flip;
  logic                            next_pending;
  logic [N_BANK-1:0]               ready_valid;
  logic [N_BANK-1:0][INDEX_W-1:0]  ready_index;
  logic [N_BANK-1:0]               ready_current;
  logic [N_BANK-1:0][ID_W-1:0]     ready_owner;
  logic [N_BANK-1:0]               ready_take;
  logic                            current_pending;
  logic                            entries_held;

  plog_log_buffer u_log_buffer (
    .clk              (clk),
    .rst_n            (reset_buffer_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .bist_sel         (bist_sel),
    .bist_addr        (bist_addr),
    .bist_wbit        (bist_wbit),
    .bist_expect      (bist_expect),
    .bist_sram_ce     (bist_sram_ce),
    .bist_sram_we     (bist_sram_we),
    .bist_header_ren  (bist_rf128_ren),
    .bist_header_wen  (bist_rf128_wen),
    .bist_mismatch    (bist_mismatch[11:0]),
    .alloc_valid      (alloc_valid),
    .alloc_undo       (alloc_undo),
    .alloc_redo       (alloc_redo),
    .alloc_id         (alloc_id),
    .free_valid       (free_valid),
    .free_index       (free_index),
    .free_count       (free_count),
    .undo_valid       (undo_valid),
    .undo_entry       (undo_entry),
    .undo_data        (undo_data),
    .evict_valid      (evict_valid),
    .evict_entry      (evict_entry),
    .evict_data       (evict_data),
    .fetch_valid      (fetch_valid),
    .fetch_entry      (fetch_entry),
    .park_valid       (park_write),
    .park_entry       (park_write_entry),
    .park_data        (park_write_data),
    .header_valid     (header_valid),
    .header_undo_entry(header_undo_entry),
    .header_redo_entry(header_redo_entry),
    .header_undo_word (header_undo_word),
    .header_redo_word (header_redo_word),
    .drain_read_valid (drain_read_valid),
    .drain_read_entry (drain_read_entry),
    .bank_rdata       (bank_rdata),
    .header_rdata     (header_rdata),
    .idop_valid       (idop_valid),
    .idop_truncate    (idop_truncate),
    .idop_id          (idop_id),
    .idop_entries     (idop_entries),
    .ready_valid      (ready_valid),
    .ready_index      (ready_index),
    .ready_current    (ready_current),
    .ready_take       (ready_take),
    .drain_flip       (drain_flip),
    .current_pending  (current_pending),
    .next_pending     (next_pending),
    .ready_owner      (ready_owner),
    .entries_held     (entries_held)
  );

  // ---------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------

  logic                            reserve_valid;
  logic [ID_W-1:0]                 reserve_id;
  logic [9:0]                      reserve_lines;
  logic [POS_W:0]                  free_lines;
  logic [3:0]                      persist_mask;
  logic [3:0][N_ID-1:0]            persist_hit;
  logic                            zero_done_valid;
  logic [ID_W-1:0]                 zero_done_id;
  logic                            error_ack;
  logic                            drain_busy;

  plog_drain u_drain (
    .clk                 (clk),
    .rst_n               (reset_drain_n),
    .credit_rst_n        (reset_core_n),
    .cfg_base            (base),
    .cfg_size            (size),
    .cfg_restart         (restart),
    .lg_valid            (lg_valid),
    .lg_data             (lg_data),
    .lg_addr             (lg_addr),
    .lg_tag              (lg_tag),
    .lg_credit           (lg_credit),
    .ak_valid            (ak_valid),
    .ak_tag              (ak_tag),
    .ready_valid         (ready_valid),
    .ready_index         (ready_index),
    .ready_current       (ready_current),
    .ready_take          (ready_take),
    .drain_flip          (drain_flip),
    .current_pending     (current_pending),
    .drain_read_valid    (drain_read_valid),
    .drain_read_entry    (drain_read_entry),
    .ready_owner         (ready_owner),
    .bank_rdata          (bank_rdata),
    .header_rdata        (header_rdata),
    .access_banks        (access_banks),
    .bank_block          (bank_block),
    .reserve_valid       (reserve_valid),
    .reserve_id          (reserve_id),
    .reserve_lines       (reserve_lines),
    .free_lines          (free_lines),
    .persist_lines       (persist),
    .persist_mask        (persist_mask),
    .persist_hit         (persist_hit),
    .zero_done_valid     (zero_done_valid),
    .zero_done_id        (zero_done_id),
    .idop_valid          (idop_valid),
    .idop_truncate       (idop_truncate),
    .idop_id             (idop_id),
    .sts_head            (sts_head),
    .error_ack_unexpected(error_ack),
    .busy                (drain_busy)
  );

  // ---------------------------------------------------------------------------
  // Transaction state
  // ---------------------------------------------------------------------------

  logic state_busy;

  plog_txn_state u_txn_state (
    .clk                 (clk),
    .rst_n               (reset_state_n),
    .begin_valid         (begin_valid),
    .begin_id            (begin_id),
    .begin_seq           (begin_seq),
    .end_valid           (end_valid),
    .end_id              (end_id),
    .trunc_valid         (trunc_valid),
    .trunc_mask          (trunc_mask),
    .accept_valid        (accept_valid),
    .accept_id           (accept_id),
    .merged_valid        (merged_valid),
    .merged_id           (merged_id),
    .entries_valid       (entries_valid),
    .entries_id          (entries_id),
    .seq_id              (seq_id),
    .seq_value           (seq_value),
    .flush_request       (flush_request),
    .flush_id            (flush_id),
    .flush_done          (flush_done),
    .idop_valid          (idop_valid),
    .idop_truncate       (idop_truncate),
    .idop_id             (idop_id),
    .idop_entries        (idop_entries),
    .reserve_valid       (reserve_valid),
    .reserve_id          (reserve_id),
    .reserve_lines       (reserve_lines),
    .free_lines          (free_lines),
    .next_pending        (next_pending),
    .persist_mask        (persist_mask),
    .persist_hit         (persist_hit),
    .zero_done_valid     (zero_done_valid),
    .zero_done_id        (zero_done_id),
    .trk_done_valid      (trk_done_valid),
    .trk_done_mask       (trk_done_mask),
    .trk_trunc_done_valid(trk_trunc_done_valid),
    .trk_trunc_done_mask (trk_trunc_done_mask),
    .busy                (state_busy)
  );

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_edge_n) begin
      sts_idle  <= 1'b1;
      sts_stall <= 1'b0;
      sts_error <= '0;
    end else begin
      sts_idle  <= intake_empty && !coalescer_busy && !entries_held && !state_busy && !drain_busy;
      sts_stall <= coalescer_stall;
      sts_error <= {error_ack, error_on_held, error_unpaired, error_no_prior};
    end
  end

  // Chains are stitched on the netlist
  assign scan_out = '0;

endmodule
