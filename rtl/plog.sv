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

  // ---------------------------------------------------------------------------
  // Resets and clocks
  // ---------------------------------------------------------------------------

  logic rst_sync_n;

  plog_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_sync_n)
  );

  // Stage A, one register for each slice and one for the strip. The slices
  // add their own stage B, so every register leaves reset on the same edge.
  logic [N_SLICE-1:0] slice_rst_n;
  logic               strip_rst_a_n;
  logic               bist_hold;

  always_ff @(posedge clk) begin
    slice_rst_n   <= {N_SLICE{rst_sync_n}};
    strip_rst_a_n <= rst_sync_n;
  end

  // Stage B of the strip, one copy for each unit, each driving a local
  // tree. A single register cannot reach the whole strip in one cycle.
  // BIST holds the unit logic in reset, but not the registers, the BIST
  // controller or the port credits. Keep the name rst_b_n, because sign-off
  // finds its crossing into the APB domain by that name.
  logic                rst_b_n;
  logic                rst_b_bist_n;
  logic                rst_b_channel_n;
  logic                rst_b_tracker_n;
  logic                rst_b_commit_n;
  logic                rst_b_commit_port_n;
  logic                rst_b_status_n;
  logic [N_SLICE-1:0]  rst_b_strip_port_n;
  logic [N_SLICE-1:0]  rst_b_strip_report_n;

  always_ff @(posedge clk) begin
    rst_b_n              <= strip_rst_a_n;
    rst_b_bist_n         <= strip_rst_a_n;
    rst_b_commit_port_n  <= strip_rst_a_n;
    rst_b_strip_port_n   <= {N_SLICE{strip_rst_a_n}};
    rst_b_channel_n      <= strip_rst_a_n && !bist_hold;
    rst_b_tracker_n      <= strip_rst_a_n && !bist_hold;
    rst_b_commit_n       <= strip_rst_a_n && !bist_hold;
    rst_b_status_n       <= strip_rst_a_n && !bist_hold;
    rst_b_strip_report_n <= {N_SLICE{strip_rst_a_n && !bist_hold}};
  end

  logic apb_domain_clk;
  logic apb_side_rst_n;

  plog_clock_mux u_apb_clock_mux (
    .func_clk (apb_clk),
    .test_clk (clk),
    .test_mode(test_mode),
    .clk_out  (apb_domain_clk)
  );

  plog_reset_sync u_apb_reset_sync (
    .clk      (apb_domain_clk),
    .rst_in_n (apb_rst_n),
    .test_mode(test_mode),
    .rst_out_n(apb_side_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Slice signals
  // ---------------------------------------------------------------------------

  // Slice outputs
  logic [N_SLICE-1:0]                    slice_lg_valid;
  logic [N_SLICE-1:0][LINE_W-1:0]        slice_lg_data;
  logic [N_SLICE-1:0][LINE_A_W-1:0]      slice_lg_addr;
  logic [N_SLICE-1:0][TAG_W-1:0]         slice_lg_tag;
  logic [N_SLICE-1:0]                    slice_done_valid;
  logic [N_SLICE-1:0][N_ID-1:0]          slice_done_mask;
  logic [N_SLICE-1:0]                    slice_wb_valid;
  logic [N_SLICE-1:0][ID_W-1:0]          slice_wb_id;
  logic [N_SLICE-1:0]                    slice_trunc_done_valid;
  logic [N_SLICE-1:0][N_ID-1:0]          slice_trunc_done_mask;
  logic [N_SLICE-1:0]                    slice_idle;
  logic [N_SLICE-1:0][POS_W-1:0]         slice_head;
  logic [N_SLICE-1:0]                    slice_stall;
  logic [N_SLICE-1:0][3:0]               slice_error;
  logic [N_SLICE-1:0]                    slice_bist_done;
  logic [N_SLICE-1:0][SLICE_MACROS-1:0]  slice_bist_fail;
  logic [N_SLICE-1:0][SLICE_CHAINS-1:0]  slice_scan_out;

  // The BIST run ends on the done pulses, so the busy flags go unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [N_SLICE-1:0]                    slice_bist_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  // Strip registers towards the slices
  logic [N_SLICE-1:0]                    ak_valid_q;
  logic [N_SLICE-1:0][TAG_W-1:0]         ak_tag_q;
  logic [N_SLICE-1:0]                    credit_q;
  logic [N_SLICE-1:0]                    release_valid_q;
  logic [N_SLICE-1:0][N_ID-1:0]          release_mask_q;
  logic [N_SLICE-1:0]                    trunc_valid_q;
  logic [N_SLICE-1:0][N_ID-1:0]          trunc_mask_q;
  logic [N_SLICE-1:0][POS_W:0]           persist_q;

  // Strip registers from the slices
  logic [N_SLICE-1:0]                    lg_valid_q;
  logic [N_SLICE-1:0][LINE_W-1:0]        lg_data_q;
  logic [N_SLICE-1:0][LINE_A_W-1:0]      lg_addr_q;
  logic [N_SLICE-1:0][TAG_W-1:0]         lg_tag_q;
  logic [N_SLICE-1:0]                    done_valid_q;
  logic [N_SLICE-1:0][N_ID-1:0]          done_mask_q;
  logic [N_SLICE-1:0]                    wb_valid_q;
  logic [N_SLICE-1:0][ID_W-1:0]          wb_id_q;
  logic [N_SLICE-1:0]                    trunc_done_valid_q;
  logic [N_SLICE-1:0][N_ID-1:0]          trunc_done_mask_q;
  logic [N_SLICE-1:0]                    idle_q;
  logic [N_SLICE-1:0][POS_W-1:0]         head_q;
  logic [N_SLICE-1:0]                    stall_q;
  logic [N_SLICE-1:0][3:0]               error_q;

  // Top ports gathered by slice
  logic [N_SLICE-1:0]                    lg_credit_in;
  logic [N_SLICE-1:0]                    ak_valid_in;
  logic [N_SLICE-1:0][TAG_W-1:0]         ak_tag_in;

  assign lg_credit_in = {lg3_credit, lg2_credit, lg1_credit, lg0_credit};
  assign ak_valid_in  = {ak3_valid, ak2_valid, ak1_valid, ak0_valid};
  assign ak_tag_in    = {ak3_tag, ak2_tag, ak1_tag, ak0_tag};

  // Tracker and configuration
  logic                                  run_enable;
  logic                                  ctrl_enable;
  logic [N_PORT-1:0][LINE_A_W-1:0]       region_base;
  logic [N_PORT-1:0][POS_W-1:0]          region_size;
  logic [N_PORT-1:0]                     region_restart;
  logic [N_SLICE-1:0][POS_W:0]           slice_persist;
  logic                                  begin_valid;
  logic [ID_W-1:0]                       begin_id;
  logic [SEQ_W-1:0]                      begin_seq;
  logic                                  end_valid;
  logic [ID_W-1:0]                       end_id;
  logic                                  release_valid;
  logic [N_ID-1:0]                       release_mask;
  logic                                  trunc_valid;
  logic [N_ID-1:0]                       trunc_mask;
  logic                                  slice_bist_start;

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  plog_slice u_slice0 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[0]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[TOP_CHAINS + 0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out            (slice_scan_out[0]),
    .st_valid            (st0_valid),
    .st_ready            (st0_ready),
    .st_prior            (st0_prior),
    .st_data             (st0_data),
    .st_mask             (st0_mask),
    .st_line             (st0_line),
    .st_id               (st0_id),
    .rl_valid            (rl0_valid),
    .rl_mask             (rl0_mask),
    .wb_valid            (wb0_valid),
    .wb_id               (wb0_id),
    .lg_valid            (slice_lg_valid[0]),
    .lg_data             (slice_lg_data[0]),
    .lg_addr             (slice_lg_addr[0]),
    .lg_tag              (slice_lg_tag[0]),
    .lg_credit           (credit_q[0]),
    .ak_valid            (ak_valid_q[0]),
    .ak_tag              (ak_tag_q[0]),
    .trk_begin_valid     (begin_valid),
    .trk_begin_id        (begin_id),
    .trk_begin_seq       (begin_seq),
    .trk_end_valid       (end_valid),
    .trk_end_id          (end_id),
    /* verilator lint_off PINCONNECTEMPTY */
    /* verilator lint_on PINCONNECTEMPTY */
    .trk_done_valid      (slice_done_valid[0]),
    .trk_done_mask       (slice_done_mask[0]),
    .trk_release_valid   (release_valid_q[0]),
    .trk_release_mask    (release_mask_q[0]),
    .trk_wb_valid        (slice_wb_valid[0]),
    .trk_wb_id           (slice_wb_id[0]),
    .trk_trunc_valid     (trunc_valid_q[0]),
    .trk_trunc_mask      (trunc_mask_q[0]),
    .trk_persist         (persist_q[0]),
    .trk_trunc_done_valid(slice_trunc_done_valid[0]),
    .trk_trunc_done_mask (slice_trunc_done_mask[0]),
    .cfg_enable          (run_enable),
    .cfg_base            (region_base[0]),
    .cfg_size            (region_size[0]),
    .cfg_restart         (region_restart[0]),
    .sts_idle            (slice_idle[0]),
    .sts_head            (slice_head[0]),
    .sts_stall           (slice_stall[0]),
    .sts_error           (slice_error[0]),
    .bist_start          (slice_bist_start),
    .bist_busy           (slice_bist_busy[0]),
    .bist_done           (slice_bist_done[0]),
    .bist_fail           (slice_bist_fail[0])
  );

  plog_slice u_slice1 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[1]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[TOP_CHAINS + 1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out            (slice_scan_out[1]),
    .st_valid            (st1_valid),
    .st_ready            (st1_ready),
    .st_prior            (st1_prior),
    .st_data             (st1_data),
    .st_mask             (st1_mask),
    .st_line             (st1_line),
    .st_id               (st1_id),
    .rl_valid            (rl1_valid),
    .rl_mask             (rl1_mask),
    .wb_valid            (wb1_valid),
    .wb_id               (wb1_id),
    .lg_valid            (slice_lg_valid[1]),
    .lg_data             (slice_lg_data[1]),
    .lg_addr             (slice_lg_addr[1]),
    .lg_tag              (slice_lg_tag[1]),
    .lg_credit           (credit_q[1]),
    .ak_valid            (ak_valid_q[1]),
    .ak_tag              (ak_tag_q[1]),
    .trk_begin_valid     (begin_valid),
    .trk_begin_id        (begin_id),
    .trk_begin_seq       (begin_seq),
    .trk_end_valid       (end_valid),
    .trk_end_id          (end_id),
    /* verilator lint_off PINCONNECTEMPTY */
    /* verilator lint_on PINCONNECTEMPTY */
    .trk_done_valid      (slice_done_valid[1]),
    .trk_done_mask       (slice_done_mask[1]),
    .trk_release_valid   (release_valid_q[1]),
    .trk_release_mask    (release_mask_q[1]),
    .trk_wb_valid        (slice_wb_valid[1]),
    .trk_wb_id           (slice_wb_id[1]),
    .trk_trunc_valid     (trunc_valid_q[1]),
    .trk_trunc_mask      (trunc_mask_q[1]),
    .trk_persist         (persist_q[1]),
    .trk_trunc_done_valid(slice_trunc_done_valid[1]),
    .trk_trunc_done_mask (slice_trunc_done_mask[1]),
    .cfg_enable          (run_enable),
    .cfg_base            (region_base[1]),
    .cfg_size            (region_size[1]),
    .cfg_restart         (region_restart[1]),
    .sts_idle            (slice_idle[1]),
    .sts_head            (slice_head[1]),
    .sts_stall           (slice_stall[1]),
    .sts_error           (slice_error[1]),
    .bist_start          (slice_bist_start),
    .bist_busy           (slice_bist_busy[1]),
    .bist_done           (slice_bist_done[1]),
    .bist_fail           (slice_bist_fail[1])
  );

  plog_slice u_slice2 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[2]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[TOP_CHAINS + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out            (slice_scan_out[2]),
    .st_valid            (st2_valid),
    .st_ready            (st2_ready),
    .st_prior            (st2_prior),
    .st_data             (st2_data),
    .st_mask             (st2_mask),
    .st_line             (st2_line),
    .st_id               (st2_id),
    .rl_valid            (rl2_valid),
    .rl_mask             (rl2_mask),
    .wb_valid            (wb2_valid),
    .wb_id               (wb2_id),
    .lg_valid            (slice_lg_valid[2]),
    .lg_data             (slice_lg_data[2]),
    .lg_addr             (slice_lg_addr[2]),
    .lg_tag              (slice_lg_tag[2]),
    .lg_credit           (credit_q[2]),
    .ak_valid            (ak_valid_q[2]),
    .ak_tag              (ak_tag_q[2]),
    .trk_begin_valid     (begin_valid),
    .trk_begin_id        (begin_id),
    .trk_begin_seq       (begin_seq),
    .trk_end_valid       (end_valid),
    .trk_end_id          (end_id),
    /* verilator lint_off PINCONNECTEMPTY */
    /* verilator lint_on PINCONNECTEMPTY */
    .trk_done_valid      (slice_done_valid[2]),
    .trk_done_mask       (slice_done_mask[2]),
    .trk_release_valid   (release_valid_q[2]),
    .trk_release_mask    (release_mask_q[2]),
    .trk_wb_valid        (slice_wb_valid[2]),
    .trk_wb_id           (slice_wb_id[2]),
    .trk_trunc_valid     (trunc_valid_q[2]),
    .trk_trunc_mask      (trunc_mask_q[2]),
    .trk_persist         (persist_q[2]),
    .trk_trunc_done_valid(slice_trunc_done_valid[2]),
    .trk_trunc_done_mask (slice_trunc_done_mask[2]),
    .cfg_enable          (run_enable),
    .cfg_base            (region_base[2]),
    .cfg_size            (region_size[2]),
    .cfg_restart         (region_restart[2]),
    .sts_idle            (slice_idle[2]),
    .sts_head            (slice_head[2]),
    .sts_stall           (slice_stall[2]),
    .sts_error           (slice_error[2]),
    .bist_start          (slice_bist_start),
    .bist_busy           (slice_bist_busy[2]),
    .bist_done           (slice_bist_done[2]),
    .bist_fail           (slice_bist_fail[2])
  );

  plog_slice u_slice3 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[3]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[TOP_CHAINS + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out            (slice_scan_out[3]),
    .st_valid            (st3_valid),
    .st_ready            (st3_ready),
    .st_prior            (st3_prior),
    .st_data             (st3_data),
    .st_mask             (st3_mask),
    .st_line             (st3_line),
    .st_id               (st3_id),
    .rl_valid            (rl3_valid),
    .rl_mask             (rl3_mask),
    .wb_valid            (wb3_valid),
    .wb_id               (wb3_id),
    .lg_valid            (slice_lg_valid[3]),
    .lg_data             (slice_lg_data[3]),
    .lg_addr             (slice_lg_addr[3]),
    .lg_tag              (slice_lg_tag[3]),
    .lg_credit           (credit_q[3]),
    .ak_valid            (ak_valid_q[3]),
    .ak_tag              (ak_tag_q[3]),
    .trk_begin_valid     (begin_valid),
    .trk_begin_id        (begin_id),
    .trk_begin_seq       (begin_seq),
    .trk_end_valid       (end_valid),
    .trk_end_id          (end_id),
    /* verilator lint_off PINCONNECTEMPTY */
    /* verilator lint_on PINCONNECTEMPTY */
    .trk_done_valid      (slice_done_valid[3]),
    .trk_done_mask       (slice_done_mask[3]),
    .trk_release_valid   (release_valid_q[3]),
    .trk_release_mask    (release_mask_q[3]),
    .trk_wb_valid        (slice_wb_valid[3]),
    .trk_wb_id           (slice_wb_id[3]),
    .trk_trunc_valid     (trunc_valid_q[3]),
    .trk_trunc_mask      (trunc_mask_q[3]),
    .trk_persist         (persist_q[3]),
    .trk_trunc_done_valid(slice_trunc_done_valid[3]),
    .trk_trunc_done_mask (slice_trunc_done_mask[3]),
    .cfg_enable          (run_enable),
    .cfg_base            (region_base[3]),
    .cfg_size            (region_size[3]),
    .cfg_restart         (region_restart[3]),
    .sts_idle            (slice_idle[3]),
    .sts_head            (slice_head[3]),
    .sts_stall           (slice_stall[3]),
    .sts_error           (slice_error[3]),
    .bist_start          (slice_bist_start),
    .bist_busy           (slice_bist_busy[3]),
    .bist_done           (slice_bist_done[3]),
    .bist_fail           (slice_bist_fail[3])
  );

  // ---------------------------------------------------------------------------
  // Strip registers under each slice
  // ---------------------------------------------------------------------------

  // Log port boundary, credits and acknowledges. These keep running
  // through a BIST run, in which the slices write nothing.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < N_SLICE; slice++) begin
      if (!rst_b_strip_port_n[slice]) begin
        lg_valid_q[slice] <= 1'b0;
        lg_data_q[slice]  <= '0;
        lg_addr_q[slice]  <= '0;
        lg_tag_q[slice]   <= '0;
        credit_q[slice]   <= 1'b0;
        ak_valid_q[slice] <= 1'b0;
        ak_tag_q[slice]   <= '0;
      end else begin
        lg_valid_q[slice] <= slice_lg_valid[slice];
        lg_data_q[slice]  <= slice_lg_data[slice];
        lg_addr_q[slice]  <= slice_lg_addr[slice];
        lg_tag_q[slice]   <= slice_lg_tag[slice];
        credit_q[slice]   <= lg_credit_in[slice];
        ak_valid_q[slice] <= ak_valid_in[slice];
        ak_tag_q[slice]   <= ak_tag_in[slice];
      end
    end
  end

  assign lg0_valid = lg_valid_q[0];
  assign lg0_data  = lg_data_q[0];
  assign lg0_addr  = lg_addr_q[0];
  assign lg0_tag   = lg_tag_q[0];
  assign lg1_valid = lg_valid_q[1];
  assign lg1_data  = lg_data_q[1];
  assign lg1_addr  = lg_addr_q[1];
  assign lg1_tag   = lg_tag_q[1];
  assign lg2_valid = lg_valid_q[2];
  assign lg2_data  = lg_data_q[2];
  assign lg2_addr  = lg_addr_q[2];
  assign lg2_tag   = lg_tag_q[2];
  assign lg3_valid = lg_valid_q[3];
  assign lg3_data  = lg_data_q[3];
  assign lg3_addr  = lg_addr_q[3];
  assign lg3_tag   = lg_tag_q[3];

  // Tracker reports and release path
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < N_SLICE; slice++) begin
      if (!rst_b_strip_report_n[slice]) begin
        done_valid_q[slice]       <= 1'b0;
        done_mask_q[slice]        <= '0;
        wb_valid_q[slice]         <= 1'b0;
        wb_id_q[slice]            <= '0;
        trunc_done_valid_q[slice] <= 1'b0;
        trunc_done_mask_q[slice]  <= '0;
        idle_q[slice]             <= 1'b0;
        head_q[slice]             <= '0;
        stall_q[slice]            <= 1'b0;
        error_q[slice]            <= '0;
        release_valid_q[slice]    <= 1'b0;
        release_mask_q[slice]     <= '0;
        trunc_valid_q[slice]      <= 1'b0;
        trunc_mask_q[slice]       <= '0;
        persist_q[slice]          <= '0;
      end else begin
        done_valid_q[slice]       <= slice_done_valid[slice];
        done_mask_q[slice]        <= slice_done_mask[slice];
        wb_valid_q[slice]         <= slice_wb_valid[slice];
        wb_id_q[slice]            <= slice_wb_id[slice];
        trunc_done_valid_q[slice] <= slice_trunc_done_valid[slice];
        trunc_done_mask_q[slice]  <= slice_trunc_done_mask[slice];
        idle_q[slice]             <= slice_idle[slice];
        head_q[slice]             <= slice_head[slice];
        stall_q[slice]            <= slice_stall[slice];
        error_q[slice]            <= slice_error[slice];
        release_valid_q[slice]    <= release_valid;
        release_mask_q[slice]     <= release_mask;
        trunc_valid_q[slice]      <= trunc_valid;
        trunc_mask_q[slice]       <= trunc_mask;
        persist_q[slice]          <= slice_persist[slice];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Transaction channel and tracker
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_b_channel_n) begin
      run_enable <= 1'b0;
    end else begin
      run_enable <= ctrl_enable;
    end
  end

  logic            cmd_begin;
  logic            cmd_end;
  logic [ID_W-1:0] cmd_id;
  logic            error_begin_open;
  logic            error_end_not_open;
  logic            free_valid;
  logic [N_ID-1:0] free_mask;
  logic            end_room;

  plog_txn_channel u_txn_channel (
    .clk               (clk),
    .rst_n             (rst_b_channel_n),
    .enable            (run_enable),
    .tx_valid          (tx_valid),
    .tx_ready          (tx_ready),
    .tx_end            (tx_end),
    .tx_id             (tx_id),
    .free_valid        (free_valid),
    .free_mask         (free_mask),
    .end_room          (end_room),
    .cmd_begin         (cmd_begin),
    .cmd_end           (cmd_end),
    .cmd_id            (cmd_id),
    .error_begin_open  (error_begin_open),
    .error_end_not_open(error_end_not_open)
  );

  logic                 commit_ack_valid;
  logic [ID_W-1:0]      commit_ack_id;
  logic [N_ID-1:0]      id_free;
  logic                 all_free;
  logic [ID_W:0]        open_count;
  logic [SEQ_W-1:0]     next_seq;
  logic                 error_wb_unexpected;

  plog_txn_tracker u_txn_tracker (
    .clk                (clk),
    .rst_n              (rst_b_tracker_n),
    .cmd_begin          (cmd_begin),
    .cmd_end            (cmd_end),
    .cmd_id             (cmd_id),
    .begin_valid        (begin_valid),
    .begin_id           (begin_id),
    .begin_seq          (begin_seq),
    .end_valid          (end_valid),
    .end_id             (end_id),
    .done_valid         (done_valid_q),
    .done_mask          (done_mask_q),
    .wb_valid           (wb_valid_q),
    .wb_id              (wb_id_q),
    .trunc_done_valid   (trunc_done_valid_q),
    .trunc_done_mask    (trunc_done_mask_q),
    .commit_ack_valid   (commit_ack_valid),
    .commit_ack_id      (commit_ack_id),
    .release_valid      (release_valid),
    .release_mask       (release_mask),
    .trunc_valid        (trunc_valid),
    .trunc_mask         (trunc_mask),
    .free_valid         (free_valid),
    .free_mask          (free_mask),
    .id_free            (id_free),
    .all_free           (all_free),
    .open_count         (open_count),
    .next_seq           (next_seq),
    .error_wb_unexpected(error_wb_unexpected)
  );

  // ---------------------------------------------------------------------------
  // Commit port and transaction table
  // ---------------------------------------------------------------------------

  logic [POS_W-1:0] commit_head;
  logic             commit_idle;
  logic             error_ack_commit;
  logic             table_write;
  logic [5:0]       table_write_slot;
  logic [127:0]     table_write_data;
  logic             table_read;
  logic [5:0]       table_read_slot;
  logic [127:0]     table_read_data;

  plog_commit u_commit (
    .clk                 (clk),
    .rst_n               (rst_b_commit_n),
    .port_rst_n          (rst_b_commit_port_n),
    .region_base         (region_base[4]),
    .region_size         (region_size[4]),
    .slice_size          (region_size[3:0]),
    .region_restart      (region_restart),
    .slice_head          (head_q),
    .slice_write         (lg_valid_q),
    .slice_persist       (slice_persist),
    .begin_valid         (begin_valid),
    .begin_id            (begin_id),
    .begin_seq           (begin_seq),
    .release_valid       (release_valid),
    .release_mask        (release_mask),
    .id_free             (id_free),
    .commit_ack_valid    (commit_ack_valid),
    .commit_ack_id       (commit_ack_id),
    .end_reserve         (cmd_end),
    .end_room            (end_room),
    .lg_valid            (lg4_valid),
    .lg_data             (lg4_data),
    .lg_addr             (lg4_addr),
    .lg_tag              (lg4_tag),
    .lg_credit           (lg4_credit),
    .ak_valid            (ak4_valid),
    .ak_tag              (ak4_tag),
    .head                (commit_head),
    .idle                (commit_idle),
    .error_ack_unexpected(error_ack_commit),
    .table_write         (table_write),
    .table_write_slot    (table_write_slot),
    .table_write_data    (table_write_data),
    .table_read          (table_read),
    .table_read_slot     (table_read_slot),
    .table_read_data     (table_read_data)
  );

  logic                  table_bist_sel;
  logic [5:0]            table_bist_addr;
  logic                  table_bist_wbit;
  logic                  table_bist_expect;
  logic                  table_bist_ren;
  logic                  table_bist_wen;
  logic [TOP_MACROS-1:0] table_bist_mismatch;

  plog_txn_table u_txn_table (
    .clk          (clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .write        (table_write),
    .write_slot   (table_write_slot),
    .write_data   (table_write_data),
    .read         (table_read),
    .read_slot    (table_read_slot),
    .read_data    (table_read_data),
    .bist_sel     (table_bist_sel),
    .bist_ren     (table_bist_ren),
    .bist_wen     (table_bist_wen),
    .bist_addr    (table_bist_addr),
    .bist_wbit    (table_bist_wbit),
    .bist_expect  (table_bist_expect),
    .bist_mismatch(table_bist_mismatch)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  logic                  bist_start;
  logic                  bist_busy;
  logic                  bist_done;
  logic [ALL_MACROS-1:0] bist_fail;
  logic [15:0]           bist_cycles;

  plog_bist u_bist (
    .clk           (clk),
    .rst_n         (rst_b_bist_n),
    .start         (bist_start),
    .busy          (bist_busy),
    .hold          (bist_hold),
    .done          (bist_done),
    .fail          (bist_fail),
    .cycles        (bist_cycles),
    .slice_start   (slice_bist_start),
    .slice_done    (slice_bist_done),
    .slice_fail    (slice_bist_fail),
    .table_sel     (table_bist_sel),
    .table_addr    (table_bist_addr),
    .table_wbit    (table_bist_wbit),
    .table_expect  (table_bist_expect),
    .table_ren     (table_bist_ren),
    .table_wen     (table_bist_wen),
    .table_mismatch(table_bist_mismatch)
  );

  // ---------------------------------------------------------------------------
  // APB and registers
  // ---------------------------------------------------------------------------

  logic        apb_req;
  logic [9:0]  apb_hold_addr;
  logic [31:0] apb_hold_wdata;
  logic        apb_hold_write;
  logic        regs_ack;
  logic [31:0] regs_rdata;
  logic        regs_error;

  plog_apb u_apb (
    .clk        (apb_domain_clk),
    .rst_n      (apb_side_rst_n),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .req        (apb_req),
    .hold_addr  (apb_hold_addr),
    .hold_wdata (apb_hold_wdata),
    .hold_write (apb_hold_write),
    .ack        (regs_ack),
    .resp_rdata (regs_rdata),
    .resp_error (regs_error),
    .core_rst_n (rst_b_n)
  );

  logic       status_idle;
  logic [6:0] error_set;

  always_ff @(posedge clk) begin
    if (!rst_b_status_n) begin
      status_idle <= 1'b0;
      error_set   <= '0;
    end else begin
      status_idle <= all_free && (&idle_q) && commit_idle;
      error_set   <= {error_q[0][2] | error_q[1][2] | error_q[2][2] | error_q[3][2],
                      error_q[0][1] | error_q[1][1] | error_q[2][1] | error_q[3][1],
                      error_q[0][0] | error_q[1][0] | error_q[2][0] | error_q[3][0],
                      error_q[0][3] | error_q[1][3] | error_q[2][3] | error_q[3][3] | error_ack_commit,
                      error_wb_unexpected,
                      error_end_not_open,
                      error_begin_open};
    end
  end

  plog_regs u_regs (
    .clk        (clk),
    .rst_n      (rst_b_n),
    .req        (apb_req),
    .hold_addr  (apb_hold_addr),
    .hold_wdata (apb_hold_wdata),
    .hold_write (apb_hold_write),
    .ack        (regs_ack),
    .resp_rdata (regs_rdata),
    .resp_error (regs_error),
    .ctrl_enable(ctrl_enable),
    .region_base(region_base),
    .region_size(region_size),
    .region_restart(region_restart),
    .idle       (status_idle),
    .region_head({commit_head, head_q[3], head_q[2], head_q[1], head_q[0]}),
    .stall      (stall_q),
    .open_count (open_count),
    .next_seq   (next_seq),
    .error_set  (error_set),
    .bist_start (bist_start),
    .bist_busy  (bist_busy),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .bist_cycles(bist_cycles)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The top's chains are stitched on the netlist, after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[TOP_CHAINS-1:0];
  assign scan_out    = {slice_scan_out, {TOP_CHAINS{1'b0}}};

endmodule
