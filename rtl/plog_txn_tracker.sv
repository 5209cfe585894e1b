// -----------------------------------------------------------------------------
// plog_txn_tracker.sv: transaction states, release and truncation
// -----------------------------------------------------------------------------

module plog_txn_tracker
  import plog_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Accepted commands from the transaction channel
  input  logic                          cmd_begin,
  input  logic                          cmd_end,
  input  logic [ID_W-1:0]               cmd_id,

  // Begin and End broadcast to the slices
  output logic                          begin_valid,
  output logic [ID_W-1:0]               begin_id,
  output logic [SEQ_W-1:0]              begin_seq,
  output logic                          end_valid,
  output logic [ID_W-1:0]               end_id,

  // Done, writeback and truncation reports of the slices
  input  logic [N_SLICE-1:0]            done_valid,
  input  logic [N_SLICE-1:0][N_ID-1:0]  done_mask,
  input  logic [N_SLICE-1:0]            wb_valid,
  input  logic [N_SLICE-1:0][ID_W-1:0]  wb_id,
  input  logic [N_SLICE-1:0]            trunc_done_valid,
  input  logic [N_SLICE-1:0][N_ID-1:0]  trunc_done_mask,

  // Commit record acknowledged
  input  logic                          commit_ack_valid,
  input  logic [ID_W-1:0]               commit_ack_id,

  // Release, truncation and free events
  output logic                          release_valid,
  output logic [N_ID-1:0]               release_mask,
  output logic                          trunc_valid,
  output logic [N_ID-1:0]               trunc_mask,
  output logic                          free_valid,
  output logic [N_ID-1:0]               free_mask,

  // State seen by the commit port and the registers
  output logic [N_ID-1:0]               id_free,
  output logic                          all_free,
  output logic [ID_W:0]                 open_count,
  output logic [SEQ_W-1:0]              next_seq,
  output logic                          error_wb_unexpected
);

  // ---------------------------------------------------------------------------
  // Per-ID state
  // ---------------------------------------------------------------------------

  // One-hot state per ID, free when no bit is set
  logic [N_ID-1:0] id_open;
  logic [N_ID-1:0] id_ended;
  logic [N_ID-1:0] id_released;
  logic [N_ID-1:0] id_truncating;

  logic [N_SLICE-1:0][N_ID-1:0] done_seen;
  logic [N_SLICE-1:0][N_ID-1:0] wb_seen;
  logic [N_SLICE-1:0][N_ID-1:0] trunc_seen;
  logic [N_ID-1:0]              commit_acked;

  assign id_free = ~(id_open | id_ended | id_released | id_truncating);

  // ---------------------------------------------------------------------------
  // Input decode
  // ---------------------------------------------------------------------------

  logic [N_ID-1:0]              begin_onehot;
  logic [N_ID-1:0]              end_onehot;
  logic [N_ID-1:0]              ack_onehot;
  logic [N_SLICE-1:0][N_ID-1:0] wb_onehot;
  logic [N_SLICE-1:0][N_ID-1:0] done_in;
  logic [N_SLICE-1:0][N_ID-1:0] trunc_in;

  always_comb begin
    for (int id = 0; id < N_ID; id++) begin
      begin_onehot[id] = cmd_begin && (cmd_id == ID_W'(id));
      end_onehot[id]   = cmd_end && (cmd_id == ID_W'(id));
      ack_onehot[id]   = commit_ack_valid && (commit_ack_id == ID_W'(id));
      for (int slice = 0; slice < N_SLICE; slice++) begin
        wb_onehot[slice][id] = wb_valid[slice] && (wb_id[slice] == ID_W'(id));
      end
    end
    for (int slice = 0; slice < N_SLICE; slice++) begin
      done_in[slice]  = done_valid[slice] ? done_mask[slice] : '0;
      trunc_in[slice] = trunc_done_valid[slice] ? trunc_done_mask[slice] : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Release, truncation and free decisions
  // ---------------------------------------------------------------------------

  logic [N_ID-1:0] release_now;
  logic [N_ID-1:0] trunc_now;
  logic [N_ID-1:0] free_now;

  always_comb begin
    release_now = id_ended;
    trunc_now   = id_released & commit_acked;
    free_now    = id_truncating;
    for (int slice = 0; slice < N_SLICE; slice++) begin
      release_now = release_now & (done_seen[slice] | done_in[slice]);
      trunc_now   = trunc_now & wb_seen[slice];
      free_now    = free_now & (trunc_seen[slice] | trunc_in[slice]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_mask  <= '0;
      trunc_valid   <= 1'b0;
      trunc_mask    <= '0;
      free_valid    <= 1'b0;
      free_mask     <= '0;
    end else begin
      release_valid <= |release_now;
      release_mask  <= release_now;
      trunc_valid   <= |trunc_now;
      trunc_mask    <= trunc_now;
      free_valid    <= |free_now;
      free_mask     <= free_now;
    end
  end

  // ---------------------------------------------------------------------------
  // State update
  // ---------------------------------------------------------------------------

  // Writeback done counts only once per slice, and only while Released
  logic [N_SLICE-1:0][N_ID-1:0] wb_unexpected;

  always_comb begin
    for (int slice = 0; slice < N_SLICE; slice++) begin
      wb_unexpected[slice] = wb_onehot[slice] & ~(id_released & ~wb_seen[slice]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_open       <= '0;
      id_ended      <= '0;
      id_released   <= '0;
      id_truncating <= '0;
      done_seen     <= '0;
      wb_seen       <= '0;
      trunc_seen    <= '0;
      commit_acked  <= '0;
    end else begin
      id_open       <= (id_open | begin_onehot) & ~end_onehot;
      id_ended      <= (id_ended | end_onehot) & ~release_now;
      id_released   <= (id_released | release_now) & ~trunc_now;
      id_truncating <= (id_truncating | trunc_now) & ~free_now;
      commit_acked  <= (commit_acked | (ack_onehot & id_released)) & ~trunc_now;
      for (int slice = 0; slice < N_SLICE; slice++) begin
        done_seen[slice]  <= (done_seen[slice] | (done_in[slice] & id_ended)) & ~release_now;
        wb_seen[slice]    <= (wb_seen[slice] | (wb_onehot[slice] & id_released)) & ~trunc_now;
        trunc_seen[slice] <= (trunc_seen[slice] | (trunc_in[slice] & id_truncating)) & ~free_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_wb_unexpected <= 1'b0;
    end else begin
      error_wb_unexpected <= |wb_unexpected;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence numbers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= '0;
    end else if (cmd_begin) begin
      next_seq <= next_seq + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begin_valid <= 1'b0;
      begin_id    <= '0;
      begin_seq   <= '0;
      end_valid   <= 1'b0;
      end_id      <= '0;
    end else begin
      begin_valid <= cmd_begin;
      begin_id    <= cmd_id;
      begin_seq   <= next_seq;
      end_valid   <= cmd_end;
      end_id      <= cmd_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // Population count of the busy IDs in two stages, eight IDs a group
  logic [7:0][3:0] group_count;

  logic [7:0][3:0] group_sum;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_sum[group] = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        group_sum[group] = group_sum[group] + 4'(!id_free[8*group + bit_index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count <= '0;
    end else begin
      group_count <= group_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
      all_free   <= 1'b1;
    end else begin
      open_count <= (ID_W+1)'(group_count[0]) + (ID_W+1)'(group_count[1])
                  + (ID_W+1)'(group_count[2]) + (ID_W+1)'(group_count[3])
                  + (ID_W+1)'(group_count[4]) + (ID_W+1)'(group_count[5])
                  + (ID_W+1)'(group_count[6]) + (ID_W+1)'(group_count[7]);
      all_free   <= &id_free;
    end
  end

endmodule
