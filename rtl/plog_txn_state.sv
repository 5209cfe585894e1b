// -----------------------------------------------------------------------------
// plog_txn_state.sv: per-ID counts, End queue, done and truncation
// -----------------------------------------------------------------------------

module plog_txn_state
  import plog_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Tracker events, registered at the slice edge
  input  logic                        begin_valid,
  input  logic [ID_W-1:0]             begin_id,
  input  logic [SEQ_W-1:0]            begin_seq,
  input  logic                        end_valid,
  input  logic [ID_W-1:0]             end_id,
  input  logic                        trunc_valid,
  input  logic [N_ID-1:0]             trunc_mask,

  // Store counts
  input  logic                        accept_valid,
  input  logic [ID_W-1:0]             accept_id,
  input  logic                        merged_valid,
  input  logic [ID_W-1:0]             merged_id,
  input  logic                        entries_valid,
  input  logic [ID_W-1:0]             entries_id,

  // Sequence numbers for headers
  input  logic [ID_W-1:0]             seq_id,
  output logic [SEQ_W-1:0]            seq_value,

  // Line buffer flush
  output logic                        flush_request,
  output logic [ID_W-1:0]             flush_id,
  input  logic                        flush_done,

  // Apply and truncate
  output logic                        idop_valid,
  output logic                        idop_truncate,
  output logic [ID_W-1:0]             idop_id,
  output logic                        idop_entries,

  // Drain
  output logic                        reserve_valid,
  output logic [ID_W-1:0]             reserve_id,
  output logic [9:0]                  reserve_lines,
  input  logic [POS_W:0]              free_lines,
  input  logic                        next_pending,
  input  logic [3:0]                  persist_mask,
  input  logic [3:0][N_ID-1:0]        persist_hit,
  input  logic                        zero_done_valid,
  input  logic [ID_W-1:0]             zero_done_id,

  // Tracker reports
  output logic                        trk_done_valid,
  output logic [N_ID-1:0]             trk_done_mask,
  output logic                        trk_trunc_done_valid,
  output logic [N_ID-1:0]             trk_trunc_done_mask,

  output logic                        busy
);

  // ---------------------------------------------------------------------------
  // Sequence numbers
  // ---------------------------------------------------------------------------

  // Read only for IDs that have begun, so the table carries no reset
  logic [N_ID-1:0][SEQ_W-1:0] seq_table;

  always_ff @(posedge clk) begin
    if (begin_valid) begin
      seq_table[begin_id] <= begin_seq;
    end
  end

  assign seq_value = seq_table[seq_id];

  // ---------------------------------------------------------------------------
  // Stores accepted and not yet merged
  // ---------------------------------------------------------------------------

  // At most the queue, the access and the merge stage hold stores of one ID
  logic [N_ID-1:0][3:0] unmerged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unmerged <= '0;
    end else begin
      for (int id = 0; id < N_ID; id++) begin
        unmerged[id] <= unmerged[id] + 4'(accept_valid && (accept_id == ID_W'(id)))
                                     - 4'(merged_valid && (merged_id == ID_W'(id)));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries not yet persistent
  // ---------------------------------------------------------------------------

  // Counted up by two for each opening store, down as acknowledges make
  // entries persistent. An ID whose End is applied is done at zero.
  logic [N_ID-1:0][8:0] pending;
  logic [N_ID-1:0]      applied;
  logic [N_ID-1:0][2:0] persisted;
  logic [N_ID-1:0]      persist_done;

  always_comb begin
    for (int id = 0; id < N_ID; id++) begin
      persisted[id] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        persisted[id] = persisted[id] + 3'(persist_mask[slot] && persist_hit[slot][id]);
      end
      persist_done[id] = applied[id] && (persisted[id] != '0)
                         && (pending[id] == 9'(persisted[id]));
    end
  end

  // ---------------------------------------------------------------------------
  // End queue and application
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    END_IDLE,
    END_MERGE,
    END_FLUSH,
    END_APPLY
  } end_state_t;

  logic [N_ID-1:0][ID_W-1:0] end_queue;
  logic [ID_W:0]             end_write;
  logic [ID_W:0]             end_read;
  logic                      end_queue_empty;
  end_state_t                end_state;
  logic [ID_W-1:0]           end_current;
  logic                      current_unmerged_zero;
  logic [8:0]                current_pending;
  logic                      current_fits;
  logic                      apply;
  logic                      truncate;
  logic [ID_W-1:0]           truncate_id;
  logic [N_ID-1:0]           trunc_waiting;

  assign end_queue_empty = (end_write == end_read);

  // An End of an ID with no store in this slice takes no place in the queue.
  // It writes nothing here, and behind Ends that wait for log space it would
  // hold back the release of a transaction whose entries lie in other slices.
  logic [N_ID-1:0] stored;
  logic            end_stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      for (int id = 0; id < N_ID; id++) begin
        if (accept_valid && (accept_id == ID_W'(id))) begin
          stored[id] <= 1'b1;
        end else if (begin_valid && (begin_id == ID_W'(id))) begin
          stored[id] <= 1'b0;
        end
      end
    end
  end

  assign end_stored = stored[end_id] || (accept_valid && (accept_id == end_id));

  always_ff @(posedge clk) begin
    if (end_valid && end_stored) begin
      end_queue[end_write[ID_W-1:0]] <= end_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_write <= '0;
    end else if (end_valid && end_stored) begin
      end_write <= end_write + 1'b1;
    end
  end

  // An ID with entries needs two lines an entry, and waits while the entries
  // of the End before it are still queued behind the drain's current ones.
  assign current_unmerged_zero = (unmerged[end_current] == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_pending <= '0;
      current_fits    <= 1'b0;
    end else begin
      current_pending <= pending[end_current];
      current_fits    <= (current_pending == '0)
                         || (((POS_W+1)'(current_pending) << 1) <= free_lines);
    end
  end

  assign apply = (end_state == END_APPLY) && current_fits
                 && ((current_pending == '0) || !next_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_state     <= END_IDLE;
      end_current   <= '0;
      end_read      <= '0;
      flush_request <= 1'b0;
    end else begin
      case (end_state)
        END_IDLE: begin
          if (!end_queue_empty) begin
            end_current <= end_queue[end_read[ID_W-1:0]];
            end_state   <= END_MERGE;
          end
        end
        END_MERGE: begin
          if (current_unmerged_zero) begin
            flush_request <= 1'b1;
            end_state     <= END_FLUSH;
          end
        end
        END_FLUSH: begin
          if (flush_done) begin
            flush_request <= 1'b0;
            end_state     <= END_APPLY;
          end
        end
        END_APPLY: begin
          if (apply) begin
            end_read  <= end_read + 1'b1;
            end_state <= END_IDLE;
          end
        end
        default: begin
          end_state <= END_IDLE;
        end
      endcase
    end
  end

  assign flush_id = end_current;

  // ---------------------------------------------------------------------------
  // Apply and truncate operations
  // ---------------------------------------------------------------------------

  // One operation a cycle, an apply first and truncations otherwise
  assign truncate = !apply && (|trunc_waiting);

  always_comb begin
    truncate_id = '0;
    for (int id = N_ID - 1; id >= 0; id--) begin
      if (trunc_waiting[id]) begin
        truncate_id = id[ID_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunc_waiting <= '0;
    end else begin
      for (int id = 0; id < N_ID; id++) begin
        if (trunc_valid && trunc_mask[id]) begin
          trunc_waiting[id] <= 1'b1;
        end else if (truncate && (truncate_id == ID_W'(id))) begin
          trunc_waiting[id] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idop_valid    <= 1'b0;
      idop_truncate <= 1'b0;
      idop_id       <= '0;
      idop_entries  <= 1'b0;
      reserve_valid <= 1'b0;
      reserve_id    <= '0;
      reserve_lines <= '0;
    end else begin
      idop_valid    <= apply || truncate;
      idop_truncate <= truncate;
      idop_id       <= apply ? end_current : truncate_id;
      idop_entries  <= apply && (current_pending != '0);
      reserve_valid <= apply;
      reserve_id    <= end_current;
      reserve_lines <= {current_pending, 1'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // Per-ID counters and flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      applied <= '0;
    end else begin
      for (int id = 0; id < N_ID; id++) begin
        if (idop_valid && idop_truncate && (idop_id == ID_W'(id))) begin
          pending[id] <= '0;
          applied[id] <= 1'b0;
        end else begin
          // Entries are counted before the End and persist only after it,
          // so the two never meet on one ID
          if (entries_valid && (entries_id == ID_W'(id))) begin
            pending[id] <= pending[id] + 9'd2;
          end else begin
            pending[id] <= pending[id] - 9'(persisted[id]);
          end
          if (idop_valid && !idop_truncate && (idop_id == ID_W'(id)) && (pending[id] != '0)) begin
            applied[id] <= 1'b1;
          end else if (persist_done[id]) begin
            applied[id] <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tracker reports
  // ---------------------------------------------------------------------------

  // Done follows the acknowledge by three registers: the acknowledge edge
  // register, the persist register of the drain and this one. An End with no
  // store here is done two cycles after it arrives.
  logic            unstored_done_valid;
  logic [ID_W-1:0] unstored_done_id;
  logic [N_ID-1:0] zero_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unstored_done_valid <= 1'b0;
      unstored_done_id    <= '0;
    end else begin
      unstored_done_valid <= end_valid && !end_stored;
      unstored_done_id    <= end_id;
    end
  end

  always_comb begin
    for (int id = 0; id < N_ID; id++) begin
      zero_done[id] = (zero_done_valid && (zero_done_id == ID_W'(id)))
                      || (unstored_done_valid && (unstored_done_id == ID_W'(id)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_done_valid       <= 1'b0;
      trk_done_mask        <= '0;
      trk_trunc_done_valid <= 1'b0;
      trk_trunc_done_mask  <= '0;
    end else begin
      trk_done_valid       <= |(persist_done | zero_done);
      trk_done_mask        <= persist_done | zero_done;
      trk_trunc_done_valid <= idop_valid && idop_truncate;
      trk_trunc_done_mask  <= (idop_valid && idop_truncate) ? (N_ID'(1) << idop_id) : '0;
    end
  end

  assign busy = !end_queue_empty || (end_state != END_IDLE) || (|trunc_waiting) || unstored_done_valid;

endmodule
