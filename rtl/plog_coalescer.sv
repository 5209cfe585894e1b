// -----------------------------------------------------------------------------
// plog_coalescer.sv: way lookup, allocation and merge line buffer
// -----------------------------------------------------------------------------

module plog_coalescer
  import plog_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic                            scan_en,

  // Way file BIST
  input  logic                            bist_sel,
  input  logic [5:0]                      bist_addr,
  input  logic                            bist_ren,
  input  logic                            bist_wen,
  input  logic                            bist_wbit,
  input  logic                            bist_expect,
  output logic [N_WAY-1:0]                bist_mismatch,

  // Intake queue
  input  logic                            head_valid,
  input  logic                            head_prior,
  input  logic                            head_unpaired,
  input  logic [LINE_A_W-1:0]             head_line,
  input  logic [ID_W-1:0]                 head_id,
  input  logic [IN_PTR_W-1:0]             head_pointer,
  output logic                            issue,
  output logic                            rewind,
  output logic [IN_PTR_W-1:0]             rewind_pointer,
  output logic [IN_PTR_W-2:0]             read_index,
  input  logic [LINE_W-1:0]               read_data,
  input  logic [MASK_W-1:0]               read_mask,
  output logic                            release_entry,

  // Entry allocation
  input  logic [N_BANK-1:0]               free_valid,
  input  logic [N_BANK-1:0][INDEX_W-1:0]  free_index,
  input  logic [N_BANK-1:0][6:0]          free_count,
  input  logic [N_BANK-1:0]               bank_block,
  output logic                            alloc_valid,
  output logic [ENTRY_W-1:0]              alloc_undo,
  output logic [ENTRY_W-1:0]              alloc_redo,
  output logic [ID_W-1:0]                 alloc_id,

  // Log buffer access
  output logic                            undo_valid,
  output logic [ENTRY_W-1:0]              undo_entry,
  output logic [LINE_W-1:0]               undo_data,
  output logic                            evict_valid,
  output logic [ENTRY_W-1:0]              evict_entry,
  output logic [LINE_W-1:0]               evict_data,
  output logic                            fetch_valid,
  output logic [ENTRY_W-1:0]              fetch_entry,
  output logic                            header_valid,
  output logic [ENTRY_W-1:0]              header_undo_entry,
  output logic [ENTRY_W-1:0]              header_redo_entry,
  output logic [63:0]                     header_undo_word,
  output logic [63:0]                     header_redo_word,
  output logic                            park_write,
  output logic [ENTRY_W-1:0]              park_write_entry,
  output logic [LINE_W-1:0]               park_write_data,
  output logic [N_BANK-1:0]               access_banks,
  input  logic                            drain_read_valid,
  input  logic [BANK_W-1:0]               drain_read_bank,
  input  logic [N_BANK-1:0][LINE_W-1:0]   bank_rdata,

  // Transaction state
  output logic                            merged_valid,
  output logic [ID_W-1:0]                 merged_id,
  output logic                            entries_valid,
  output logic [ID_W-1:0]                 entries_id,
  output logic [ID_W-1:0]                 seq_id,
  input  logic [SEQ_W-1:0]                seq_value,
  input  logic                            flush_request,
  input  logic [ID_W-1:0]                 flush_id,
  output logic                            flush_done,
  input  logic                            idop_valid,
  input  logic                            idop_truncate,
  input  logic [ID_W-1:0]                 idop_id,

  // Status
  output logic                            stall,
  output logic                            error_no_prior,
  output logic                            error_unpaired,
  output logic                            error_on_held,
  output logic                            busy
);

  localparam int SLOT_W = $clog2(LB_SLOTS);
  localparam int WAY_W  = $clog2(N_WAY);

  // ---------------------------------------------------------------------------
  // Way table and line buffer state
  // ---------------------------------------------------------------------------

  // Valid bits and owners sit in registers, so that a truncation, a reset
  // and a BIST run clear them in one cycle. The way files hold tag and redo
  // entry: bits 33:0 tag, 41:34 redo entry, the rest zero.
  logic [N_SET-1:0][N_WAY-1:0]            way_valid;
  logic [N_SET-1:0][N_WAY-1:0][ID_W-1:0]  way_owner;

  logic [LB_SLOTS-1:0]                    slot_valid;
  logic [LB_SLOTS-1:0][ENTRY_W-1:0]       slot_entry;
  logic [LB_SLOTS-1:0][ID_W-1:0]          slot_owner;
  logic [LB_SLOTS-1:0][LINE_W-1:0]        slot_data;
  logic [LB_SLOTS-1:0][BANK_W-1:0]        slot_bank;
  logic [SLOT_W-1:0]                      victim_pointer;

  always_comb begin
    for (int slot = 0; slot < LB_SLOTS; slot++) begin
      slot_bank[slot] = slot_entry[slot][ENTRY_W-1:INDEX_W];
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------

  // Lookup: way files read with the set
  logic                          lookup_valid;
  logic                          lookup_prior;
  logic                          lookup_unpaired;
  logic [LINE_A_W-1:0]           lookup_line;
  logic [ID_W-1:0]               lookup_id;
  logic [IN_PTR_W-1:0]           lookup_pointer;

  // Compare: tags compared, with ways allocated after the read forwarded
  logic                          compare_valid;
  logic                          compare_prior;
  logic                          compare_unpaired;
  logic [LINE_A_W-1:0]           compare_line;
  logic [ID_W-1:0]               compare_id;
  logic [IN_PTR_W-1:0]           compare_pointer;
  logic [N_WAY-1:0]              compare_forward;
  logic [N_WAY-1:0]              compare_forward_hit;
  logic [N_WAY-1:0][ENTRY_W-1:0] compare_forward_redo;
  logic [N_WAY-1:0][ID_W-1:0]    compare_owner;

  // Decide: commit or replay
  logic                          decide_valid;
  logic                          decide_prior;
  logic                          decide_unpaired;
  logic [LINE_A_W-1:0]           decide_line;
  logic [ID_W-1:0]               decide_id;
  logic [IN_PTR_W-1:0]           decide_pointer;
  logic [N_WAY-1:0]              decide_tag_hit;
  logic [N_WAY-1:0][ENTRY_W-1:0] decide_redo;
  logic [N_WAY-1:0]              decide_way_valid;
  logic [N_WAY-1:0]              decide_own;
  logic [N_WAY-1:0][LB_SLOTS-1:0] decide_slot_match;

  // Access: macro reads and writes
  logic                          access_valid;
  logic [IN_PTR_W-2:0]           access_pointer;
  logic [ID_W-1:0]               access_id;
  logic [LINE_A_W-1:0]           access_line;
  logic                          access_fill;
  logic                          access_write_slot;
  logic [SLOT_W-1:0]             access_slot;
  logic [ENTRY_W-1:0]            access_undo;
  logic [ENTRY_W-1:0]            access_redo;
  logic [WAY_W-1:0]              access_way;
  logic                          access_evict;
  logic [SLOT_W-1:0]             access_evict_slot;
  logic [ENTRY_W-1:0]            access_evict_entry;
  logic [ID_W-1:0]               access_evict_owner;
  logic                          access_fetch;
  logic                          access_park;
  logic                          access_reclaim;
  logic [ENTRY_W-1:0]            access_fetch_entry;

  // Merge: byte merge into the line buffer
  logic                          merge_valid;
  logic [ID_W-1:0]               merge_id;
  logic                          merge_write_slot;
  logic [SLOT_W-1:0]             merge_slot;
  logic                          merge_fetch;
  logic                          merge_reclaim;
  logic [BANK_W-1:0]             merge_fetch_bank;
  logic [LINE_W-1:0]             merge_data;
  logic [MASK_W-1:0]             merge_mask;

  // ---------------------------------------------------------------------------
  // Way files
  // ---------------------------------------------------------------------------

  logic [N_WAY-1:0][63:0] way_rdata;
  logic [63:0]            way_wdata;
  logic [N_WAY-1:0]       way_write;

  assign way_wdata = {22'd0, access_redo, access_line[LINE_A_W-1:SET_W]};

  for (genvar way = 0; way < N_WAY; way++) begin : g_way
    assign way_write[way] = access_valid && access_fill && (access_way == WAY_W'(way));

    plog_regfile #(
      .ADDR_W(6)
    ) u_way_file (
      .clk          (clk),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .ren          (lookup_valid),
      .raddr        (lookup_line[SET_W-1:0]),
      .rdata        (way_rdata[way]),
      .wen          (way_write[way]),
      .waddr        (access_line[SET_W-1:0]),
      .wdata        (way_wdata),
      .bist_sel     (bist_sel),
      .bist_ren     (bist_ren),
      .bist_wen     (bist_wen),
      .bist_addr    (bist_addr),
      .bist_wbit    (bist_wbit),
      .bist_expect  (bist_expect),
      .bist_mismatch(bist_mismatch[way])
    );
  end

  // ---------------------------------------------------------------------------
  // Plans made a cycle ahead
  // ---------------------------------------------------------------------------

  // Victims and the entry pair are chosen from the state of the cycle before
  // the decision, so that the decide stage only checks them. A plan goes
  // stale in two ways, both seen from the access stage: the slot that the
  // last commit took, and the entries of an allocation in the last cycle.
  logic [N_BANK:0]                 victim_first_found;
  logic [N_BANK:0][SLOT_W-1:0]     victim_first_slot;
  logic [N_BANK:0]                 victim_second_found;
  logic [N_BANK:0][SLOT_W-1:0]     victim_second_slot;
  logic [N_BANK-1:0]               taken_last;
  logic [N_BANK-1:0]               taken_before;
  logic [BANK_W-1:0]               redo_turn;
  logic                            plan_ok;
  logic                            plan_swap_ok;
  logic                            plan_pair_exists;
  logic [BANK_W-1:0]               plan_undo_bank;
  logic [BANK_W-1:0]               plan_redo_bank;
  logic [INDEX_W-1:0]              plan_undo_index;
  logic [INDEX_W-1:0]              plan_redo_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_first_found  <= '0;
      victim_first_slot   <= '0;
      victim_second_found <= '0;
      victim_second_slot  <= '0;
      plan_ok             <= 1'b0;
      plan_swap_ok        <= 1'b0;
      plan_pair_exists    <= 1'b0;
      plan_undo_bank      <= '0;
      plan_redo_bank      <= '0;
      plan_undo_index     <= '0;
      plan_redo_index     <= '0;
      taken_last          <= '0;
      taken_before        <= '0;
      redo_turn           <= '0;
    end else begin
      if (alloc_commit) begin
        redo_turn <= redo_bank + 1'b1;
      end

      for (int bank = 0; bank < N_BANK; bank++) begin
        taken_last[bank] <= alloc_commit
                            && ((plan_undo_bank == BANK_W'(bank)) || (plan_redo_bank == BANK_W'(bank)));
      end
      taken_before <= taken_last;

      // Empty slots first, then slots of other banks from the pointer on.
      // The last row takes a slot of any bank, for an eviction that goes
      // through the parking register or that shares no cycle with a read.
      for (int bank = 0; bank <= N_BANK; bank++) begin
        logic [LB_SLOTS-1:0]   eligible;
        logic [LB_SLOTS-1:0]   turned;
        logic [2*LB_SLOTS-1:0] order;
        logic [2*LB_SLOTS-1:0] first_bit;
        logic [2*LB_SLOTS-1:0] rest;
        logic [SLOT_W-1:0]     first_choice;
        logic [SLOT_W-1:0]     second_choice;

        for (int slot = 0; slot < LB_SLOTS; slot++) begin
          eligible[slot] = slot_valid[slot] && !bank_block[slot_bank[slot]]
                           && ((bank == N_BANK) || (slot_bank[slot] != BANK_W'(bank)));
        end
        for (int step = 0; step < LB_SLOTS; step++) begin
          turned[step] = eligible[SLOT_W'(victim_pointer + SLOT_W'(step))];
        end
        order = {turned, ~slot_valid};

        first_bit     = order & ~(order - 1'b1);
        rest          = order & ~first_bit;
        first_choice  = '0;
        second_choice = '0;
        for (int place = 2 * LB_SLOTS - 1; place >= 0; place--) begin
          logic [SLOT_W-1:0] slot;
          slot = (place < LB_SLOTS) ? SLOT_W'(place) : victim_pointer + SLOT_W'(place - LB_SLOTS);
          if (order[place]) begin
            first_choice = slot;
          end
          if (rest[place]) begin
            second_choice = slot;
          end
        end

        victim_first_found[bank]  <= |order;
        victim_first_slot[bank]   <= first_choice;
        victim_second_found[bank] <= |rest;
        victim_second_slot[bank]  <= second_choice;
      end

      // Each pair takes one entry from each of the two banks with the most
      // free entries. No bank then holds more than half of the free entries,
      // and a truncation frees whole pairs, which keeps that true, so two
      // banks have a free entry whenever two entries are free. The counts
      // run two cycles late, so the allocations since are taken off here
      // (they are at least two cycles apart). A truncation may show late,
      // and a store waits while fewer than two counted banks have a free
      // entry rather than take a pair outside the top two.
      begin
        int                banks_free;
        int                banks_counted;
        logic [6:0]        count [N_BANK];
        logic [BANK_W-1:0] first_choice;
        logic [BANK_W-1:0] second_choice;
        logic [BANK_W-1:0] redo_choice;
        logic [BANK_W-1:0] undo_choice;
        banks_free    = 0;
        banks_counted = 0;
        first_choice  = '0;
        second_choice = '0;
        for (int bank = 0; bank < N_BANK; bank++) begin
          banks_free    = banks_free + int'(free_valid[bank]);
          count[bank]   = free_count[bank] - 7'(taken_last[bank] || taken_before[bank]);
          banks_counted = banks_counted + int'(count[bank] != '0);
        end

        // Ties go to the banks from the redo turn on, and the first bank
        // takes the redo entry, so that redo lines spread over all four
        for (int bank = 0; bank < N_BANK; bank++) begin
          int beaten_by;
          beaten_by = 0;
          for (int other = 0; other < N_BANK; other++) begin
            if ((count[other] > count[bank])
                || ((count[other] == count[bank])
                    && (BANK_W'(other - redo_turn) < BANK_W'(bank - redo_turn)))) begin
              beaten_by = beaten_by + 1;
            end
          end
          if (beaten_by == 0) begin
            first_choice = BANK_W'(bank);
          end
          if (beaten_by == 1) begin
            second_choice = BANK_W'(bank);
          end
        end

        // The undo entry is written at once, so it avoids a blocked bank
        undo_choice = bank_block[second_choice] ? first_choice : second_choice;
        redo_choice = bank_block[second_choice] ? second_choice : first_choice;
        plan_pair_exists <= (banks_free >= 2) && (banks_counted >= 2);
        plan_ok          <= free_valid[undo_choice] && free_valid[redo_choice]
                            && !bank_block[undo_choice];
        plan_swap_ok     <= !bank_block[redo_choice];
        plan_undo_bank   <= undo_choice;
        plan_redo_bank   <= redo_choice;
        plan_undo_index  <= free_index[undo_choice];
        plan_redo_index  <= free_index[redo_choice];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decide stage
  // ---------------------------------------------------------------------------

  logic [N_WAY-1:0]     hit;
  logic [N_WAY-1:0]     held;
  logic                 any_hit;
  logic                 any_held;
  logic                 any_free;
  logic [WAY_W-1:0]     free_way_index;
  logic [ENTRY_W-1:0]   hit_redo;
  logic [LB_SLOTS-1:0]  buffered;
  logic                 any_buffered;
  logic [SLOT_W-1:0]    buffered_slot;

  // The slot taken by the last commit holds its new entry only from now
  logic               retag_last;
  logic [SLOT_W-1:0]  retag_last_slot;
  logic [ENTRY_W-1:0] retag_last_entry;

  always_comb begin
    hit_redo       = '0;
    free_way_index = '0;
    buffered       = '0;
    buffered_slot  = '0;
    for (int way = N_WAY - 1; way >= 0; way--) begin
      hit[way]  = decide_tag_hit[way] && decide_way_valid[way] && decide_own[way];
      held[way] = decide_tag_hit[way] && decide_way_valid[way] && !decide_own[way];
      if (hit[way]) begin
        hit_redo = decide_redo[way];
      end
      if (!decide_way_valid[way]) begin
        free_way_index = WAY_W'(way);
      end
    end
    for (int slot = LB_SLOTS - 1; slot >= 0; slot--) begin
      for (int way = 0; way < N_WAY; way++) begin
        logic match;
        if (retag_last && (retag_last_slot == SLOT_W'(slot))) begin
          match = (decide_redo[way] == retag_last_entry);
        end else begin
          match = decide_slot_match[way][slot];
        end
        if (hit[way] && match && slot_valid[slot]) begin
          buffered[slot] = 1'b1;
        end
      end
      if (buffered[slot]) begin
        buffered_slot = SLOT_W'(slot);
      end
    end
  end

  assign any_hit      = |hit;
  assign any_held     = |held;
  assign any_free     = !(&decide_way_valid);
  assign any_buffered = |buffered;

  // Victims, checked against the slot that the last commit took
  logic [N_BANK:0]               row_found;
  logic [N_BANK:0][SLOT_W-1:0]   row_slot;
  logic [N_BANK-1:0]             victim_found;
  logic [N_BANK-1:0][SLOT_W-1:0] victim_slot;
  logic                          victim_any_found;
  logic [SLOT_W-1:0]             victim_any_slot;

  always_comb begin
    for (int row = 0; row <= N_BANK; row++) begin
      if (victim_first_found[row]
          && !(access_valid && access_write_slot && (access_slot == victim_first_slot[row]))) begin
        row_found[row] = 1'b1;
        row_slot[row]  = victim_first_slot[row];
      end else begin
        row_found[row] = victim_second_found[row];
        row_slot[row]  = victim_second_slot[row];
      end
    end
  end

  assign victim_found     = row_found[N_BANK-1:0];
  assign victim_slot      = row_slot[N_BANK-1:0];
  assign victim_any_found = row_found[N_BANK];
  assign victim_any_slot  = row_slot[N_BANK];

  // A line evicted through the parking register can be taken back from it
  // before it reaches its bank. The match looks at the register and at the
  // line that the access stage moves into it now.
  logic                 park_valid;
  logic [ENTRY_W-1:0]   park_entry;
  logic                 park_busy;
  logic [N_WAY-1:0]     reclaim_way;
  logic                 any_reclaim;

  // A line that leaves the register in this cycle frees it for the next
  assign park_busy = (park_valid && !park_write) || (access_valid && access_park);

  always_comb begin
    for (int way = 0; way < N_WAY; way++) begin
      reclaim_way[way] = hit[way]
                         && ((park_valid && (decide_redo[way] == park_entry))
                             || (access_valid && access_park && (decide_redo[way] == access_evict_entry)));
    end
  end

  assign any_reclaim = |reclaim_way;

  logic                 flush_block;
  logic                 alloc_park;
  logic                 swap;
  logic [BANK_W-1:0]    undo_bank;
  logic [BANK_W-1:0]    redo_bank;
  logic [INDEX_W-1:0]   undo_index;
  logic [INDEX_W-1:0]   redo_index;
  logic                 alloc_ok;
  logic [BANK_W-1:0]    fetch_bank;
  logic                 fetch_direct;
  logic                 fetch_park;
  logic                 fetch_ok;
  logic                 reclaim_ok;

  // When every victim sits in the bank that the access stage writes or
  // reads, the victim goes to the parking register instead. An allocation
  // first moves its undo entry to the other bank of the pair, to keep the
  // parking register for fetches, which have no such choice. An allocation
  // directly behind another would reuse its free entries.
  assign swap         = !victim_found[plan_undo_bank] && victim_found[plan_redo_bank] && plan_swap_ok;
  assign alloc_park   = !victim_found[plan_undo_bank] && !swap && !park_busy && victim_any_found;
  assign undo_bank    = swap ? plan_redo_bank : plan_undo_bank;
  assign redo_bank    = swap ? plan_undo_bank : plan_redo_bank;
  assign undo_index   = swap ? plan_redo_index : plan_undo_index;
  assign redo_index   = swap ? plan_undo_index : plan_redo_index;
  assign alloc_ok     = plan_ok && (victim_found[undo_bank] || alloc_park) && !flush_block
                        && !(access_valid && access_fill);
  assign fetch_bank   = hit_redo[ENTRY_W-1:INDEX_W];
  assign fetch_direct = victim_found[fetch_bank];
  assign fetch_park   = !victim_found[fetch_bank] && !park_busy && victim_any_found;
  assign fetch_ok     = !bank_block[fetch_bank] && (fetch_direct || fetch_park) && !flush_block;
  assign reclaim_ok   = victim_any_found && !flush_block;

  // Outcome
  logic proceed;
  logic wait_counted;
  logic do_alloc;
  logic do_merge_buffered;
  logic do_fetch;
  logic do_reclaim;
  logic drop_unpaired;
  logic drop_on_held;
  logic drop_no_prior;
  logic spill_needed;

  always_comb begin
    proceed           = 1'b0;
    wait_counted      = 1'b0;
    do_alloc          = 1'b0;
    do_merge_buffered = 1'b0;
    do_fetch          = 1'b0;
    do_reclaim        = 1'b0;
    drop_unpaired     = 1'b0;
    drop_on_held      = 1'b0;
    drop_no_prior     = 1'b0;
    spill_needed      = 1'b0;

    if (decide_prior) begin
      if (decide_unpaired) begin
        proceed       = 1'b1;
        drop_unpaired = 1'b1;
      end else if (any_hit) begin
        proceed      = 1'b1;
        drop_on_held = 1'b1;
      end else if (any_held || !any_free || !plan_pair_exists) begin
        wait_counted = 1'b1;
      end else if (alloc_ok) begin
        proceed  = 1'b1;
        do_alloc = 1'b1;
      end
    end else begin
      if (any_hit && any_buffered) begin
        proceed           = 1'b1;
        do_merge_buffered = 1'b1;
      end else if (any_hit && any_reclaim) begin
        if (reclaim_ok) begin
          proceed    = 1'b1;
          do_reclaim = 1'b1;
        end else begin
          spill_needed = 1'b1;
        end
      end else if (any_hit) begin
        if (fetch_ok) begin
          proceed  = 1'b1;
          do_fetch = 1'b1;
        end else if (!fetch_direct && !fetch_park) begin
          spill_needed = 1'b1;
        end
      end else if (any_held) begin
        wait_counted = 1'b1;
      end else begin
        proceed       = 1'b1;
        drop_no_prior = 1'b1;
      end
    end
  end

  logic               commit;
  logic               replay;
  logic               alloc_commit;
  logic               retag;
  logic [SLOT_W-1:0]  new_slot;
  logic [ENTRY_W-1:0] new_entry;
  logic               new_evicts;
  logic               use_any;
  logic               to_park;

  assign commit       = decide_valid && proceed;
  assign replay       = decide_valid && !proceed;
  assign alloc_commit = commit && do_alloc;
  assign retag        = commit && (do_alloc || do_fetch || do_reclaim);
  assign use_any      = (do_alloc && alloc_park) || (do_fetch && fetch_park) || do_reclaim;
  assign to_park      = (do_alloc && alloc_park) || (do_fetch && fetch_park);
  assign new_slot     = use_any  ? victim_any_slot
                      : do_alloc ? victim_slot[undo_bank] : victim_slot[fetch_bank];
  assign new_entry    = do_alloc ? alloc_redo : hit_redo;
  assign new_evicts   = slot_valid[new_slot];

  assign alloc_valid = alloc_commit;
  assign alloc_undo  = {undo_bank, undo_index};
  assign alloc_redo  = {redo_bank, redo_index};
  assign alloc_id    = decide_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retag_last <= 1'b0;
    end else begin
      retag_last <= retag;
    end
  end

  always_ff @(posedge clk) begin
    retag_last_slot  <= new_slot;
    retag_last_entry <= new_entry;
  end

  // ---------------------------------------------------------------------------
  // Issue and replay
  // ---------------------------------------------------------------------------

  // A store that cannot proceed goes back to the lookup stage, and the two
  // younger stores behind it are dropped and issued again from the queue.
  assign issue          = head_valid && !replay;
  assign rewind         = replay;
  assign rewind_pointer = decide_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= replay || head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (replay) begin
      lookup_prior    <= decide_prior;
      lookup_unpaired <= decide_unpaired;
      lookup_line     <= decide_line;
      lookup_id       <= decide_id;
      lookup_pointer  <= decide_pointer;
    end else begin
      lookup_prior    <= head_prior;
      lookup_unpaired <= head_unpaired;
      lookup_line     <= head_line;
      lookup_id       <= head_id;
      lookup_pointer  <= head_pointer;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup to compare
  // ---------------------------------------------------------------------------

  // The read misses a way written by the access stage in this cycle and one
  // allocated by the decide stage in this cycle, so both are forwarded.
  logic [LTAG_W-1:0] lookup_tag;
  logic [LTAG_W-1:0] decide_tag;
  logic [LTAG_W-1:0] access_tag;

  assign lookup_tag = lookup_line[LINE_A_W-1:SET_W];
  assign decide_tag = decide_line[LINE_A_W-1:SET_W];
  assign access_tag = access_line[LINE_A_W-1:SET_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_valid && !replay;
    end
  end

  always_ff @(posedge clk) begin
    compare_prior    <= lookup_prior;
    compare_unpaired <= lookup_unpaired;
    compare_line     <= lookup_line;
    compare_id       <= lookup_id;
    compare_pointer  <= lookup_pointer;
    for (int way = 0; way < N_WAY; way++) begin
      if (alloc_commit && (free_way_index == WAY_W'(way))
          && (decide_line[SET_W-1:0] == lookup_line[SET_W-1:0])) begin
        compare_owner[way] <= decide_id;
      end else begin
        compare_owner[way] <= way_owner[lookup_line[SET_W-1:0]][way];
      end
    end
    for (int way = 0; way < N_WAY; way++) begin
      if (alloc_commit && (free_way_index == WAY_W'(way))
          && (decide_line[SET_W-1:0] == lookup_line[SET_W-1:0])) begin
        compare_forward[way]      <= 1'b1;
        compare_forward_hit[way]  <= (decide_tag == lookup_tag);
        compare_forward_redo[way] <= alloc_redo;
      end else begin
        compare_forward[way]      <= way_write[way]
                                     && (access_line[SET_W-1:0] == lookup_line[SET_W-1:0]);
        compare_forward_hit[way]  <= (access_tag == lookup_tag);
        compare_forward_redo[way] <= access_redo;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compare to decide
  // ---------------------------------------------------------------------------

  // Known critical path: way file read, test mux, 34-bit compare, register.
  // The slot compares hang off the 8-bit redo field beside it.
  logic [LTAG_W-1:0]              compare_tag;
  logic [SET_W-1:0]               compare_set;
  logic [N_WAY-1:0]               concurrent;
  logic [N_WAY-1:0]               tag_hit_next;
  logic [N_WAY-1:0][ENTRY_W-1:0]  redo_next;
  logic [N_WAY-1:0][LB_SLOTS-1:0] slot_match_next;
  logic [LB_SLOTS-1:0]            slot_match_alloc;

  assign compare_tag = compare_line[LINE_A_W-1:SET_W];
  assign compare_set = compare_line[SET_W-1:0];

  // Slot tags as they stand now. A slot that the decide stage takes in this
  // cycle is checked again there in the next one.
  always_comb begin
    for (int slot = 0; slot < LB_SLOTS; slot++) begin
      slot_match_alloc[slot] = slot_valid[slot] && (slot_entry[slot] == alloc_redo);
    end
    for (int way = 0; way < N_WAY; way++) begin
      logic [ENTRY_W-1:0] file_redo;
      file_redo       = way_rdata[way][LTAG_W+ENTRY_W-1:LTAG_W];
      concurrent[way] = alloc_commit && (free_way_index == WAY_W'(way))
                        && (decide_line[SET_W-1:0] == compare_set);
      if (concurrent[way]) begin
        tag_hit_next[way] = (decide_tag == compare_tag);
        redo_next[way]    = alloc_redo;
      end else if (compare_forward[way]) begin
        tag_hit_next[way] = compare_forward_hit[way];
        redo_next[way]    = compare_forward_redo[way];
      end else begin
        tag_hit_next[way] = (way_rdata[way][LTAG_W-1:0] == compare_tag);
        redo_next[way]    = file_redo;
      end
      for (int slot = 0; slot < LB_SLOTS; slot++) begin
        if (concurrent[way]) begin
          slot_match_next[way][slot] = slot_match_alloc[slot];
        end else if (compare_forward[way]) begin
          slot_match_next[way][slot] = slot_valid[slot]
                                       && (slot_entry[slot] == compare_forward_redo[way]);
        end else begin
          slot_match_next[way][slot] = slot_valid[slot] && (slot_entry[slot] == file_redo);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= compare_valid && !replay;
    end
  end

  always_ff @(posedge clk) begin
    decide_prior      <= compare_prior;
    decide_unpaired   <= compare_unpaired;
    decide_line       <= compare_line;
    decide_id         <= compare_id;
    decide_pointer    <= compare_pointer;
    decide_tag_hit    <= tag_hit_next;
    decide_redo       <= redo_next;
    decide_slot_match <= slot_match_next;
    for (int way = 0; way < N_WAY; way++) begin
      decide_way_valid[way] <= concurrent[way] || way_valid[compare_set][way];
      decide_own[way]       <= concurrent[way] ? (decide_id == compare_id)
                                               : (compare_owner[way] == compare_id);
    end
  end

  // ---------------------------------------------------------------------------
  // Way state, errors and stall
  // ---------------------------------------------------------------------------

  logic truncate;
  logic waiting;

  assign truncate = idop_valid && idop_truncate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_valid <= '0;
    end else begin
      for (int set = 0; set < N_SET; set++) begin
        for (int way = 0; way < N_WAY; way++) begin
          if (alloc_commit && (decide_line[SET_W-1:0] == SET_W'(set))
              && (free_way_index == WAY_W'(way))) begin
            way_valid[set][way] <= 1'b1;
          end else if (truncate && (way_owner[set][way] == idop_id)) begin
            way_valid[set][way] <= 1'b0;
          end
        end
      end
    end
  end

  // Owners are read only under the valid bit, so they carry no reset
  always_ff @(posedge clk) begin
    if (alloc_commit) begin
      way_owner[decide_line[SET_W-1:0]][free_way_index] <= decide_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_no_prior <= 1'b0;
      error_unpaired <= 1'b0;
      error_on_held  <= 1'b0;
      waiting        <= 1'b0;
    end else begin
      error_no_prior <= commit && drop_no_prior;
      error_unpaired <= commit && drop_unpaired;
      error_on_held  <= commit && drop_on_held;
      if (replay && wait_counted) begin
        waiting <= 1'b1;
      end else if (commit) begin
        waiting <= 1'b0;
      end
    end
  end

  assign stall = waiting;

  // ---------------------------------------------------------------------------
  // Decide to access
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid      <= 1'b0;
      access_fill       <= 1'b0;
      access_write_slot <= 1'b0;
      access_evict      <= 1'b0;
      access_fetch      <= 1'b0;
      access_park       <= 1'b0;
      access_reclaim    <= 1'b0;
    end else begin
      access_valid      <= commit;
      access_fill       <= alloc_commit;
      access_write_slot <= commit && (do_alloc || do_fetch || do_merge_buffered || do_reclaim);
      access_evict      <= retag && new_evicts;
      access_fetch      <= commit && do_fetch;
      access_park       <= retag && new_evicts && to_park;
      access_reclaim    <= commit && do_reclaim;
    end
  end

  always_ff @(posedge clk) begin
    access_pointer     <= decide_pointer[IN_PTR_W-2:0];
    access_id          <= decide_id;
    access_line        <= decide_line;
    access_slot        <= do_merge_buffered ? buffered_slot : new_slot;
    access_undo        <= alloc_undo;
    access_redo        <= alloc_redo;
    access_way         <= free_way_index;
    access_evict_slot  <= new_slot;
    access_evict_entry <= slot_entry[new_slot];
    access_evict_owner <= slot_owner[new_slot];
    access_fetch_entry <= hit_redo;
  end

  // ---------------------------------------------------------------------------
  // Line buffer tags and write-back engine
  // ---------------------------------------------------------------------------

  // The engine writes a slot out through the eviction port when the access
  // stage and the drain leave it free. It serves the flush of an ended
  // transaction, and a spill when a fetch finds every other slot in its own
  // bank while the parking register is taken. Its slot is picked a cycle ahead and checked again when it is
  // written. A spilled slot that the decide stage merges into in the same
  // cycle stays valid, and the early copy is written again when it leaves.
  logic                 spill_wanted;
  logic                 writeback_planned;
  logic                 writeback_planned_flush;
  logic [SLOT_W-1:0]    writeback_slot;
  logic [ENTRY_W-1:0]   writeback_entry;
  logic [LB_SLOTS-1:0]  flush_match;
  logic                 flush_pending;
  logic                 flush_wanted;
  logic [ID_W-1:0]      flush_owner;

  // A local copy of the flush request keeps the End queue off this path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_wanted <= 1'b0;
      flush_owner  <= '0;
    end else begin
      flush_wanted <= flush_request;
      flush_owner  <= flush_id;
    end
  end
  logic [BANK_W-1:0]    writeback_bank;
  logic                 writeback_still;
  logic                 writeback_grant;

  always_comb begin
    for (int slot = 0; slot < LB_SLOTS; slot++) begin
      flush_match[slot] = slot_valid[slot] && (slot_owner[slot] == flush_owner);
    end
  end

  assign flush_pending   = flush_wanted && (|flush_match);
  assign writeback_bank  = writeback_entry[ENTRY_W-1:INDEX_W];
  assign writeback_still = slot_valid[writeback_slot] && (slot_entry[writeback_slot] == writeback_entry)
                           && !(access_valid && access_write_slot && (access_slot == writeback_slot))
                           && !(merge_valid && merge_write_slot && (merge_slot == writeback_slot))
                           && (writeback_planned_flush ? (flush_wanted && (slot_owner[writeback_slot] == flush_owner))
                                                       : spill_wanted);
  assign writeback_grant = writeback_planned && writeback_still
                           && !(access_valid && access_evict)
                           && !access_banks[writeback_bank]
                           && !(drain_read_valid && (drain_read_bank == writeback_bank))
                           && !(park_write && (park_bank == writeback_bank));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_planned       <= 1'b0;
      writeback_planned_flush <= 1'b0;
      writeback_slot          <= '0;
      writeback_entry         <= '0;
    end else begin
      writeback_planned       <= flush_pending || (spill_wanted && (|slot_valid));
      writeback_planned_flush <= flush_pending;
      for (int slot = LB_SLOTS - 1; slot >= 0; slot--) begin
        if (flush_pending ? flush_match[slot] : slot_valid[slot]) begin
          writeback_slot  <= SLOT_W'(slot);
          writeback_entry <= slot_entry[slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < LB_SLOTS; slot++) begin
      if (retag && (new_slot == SLOT_W'(slot))) begin
        slot_entry[slot] <= new_entry;
        slot_owner[slot] <= decide_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid     <= '0;
      victim_pointer <= '0;
      spill_wanted   <= 1'b0;
      flush_block    <= 1'b0;
      flush_done     <= 1'b0;
    end else begin
      for (int slot = 0; slot < LB_SLOTS; slot++) begin
        if (retag && (new_slot == SLOT_W'(slot))) begin
          slot_valid[slot] <= 1'b1;
        end else if (writeback_grant && (writeback_slot == SLOT_W'(slot))
                     && !(commit && do_merge_buffered && (buffered_slot == SLOT_W'(slot)))) begin
          slot_valid[slot] <= 1'b0;
        end else if (truncate && (slot_owner[slot] == idop_id)) begin
          slot_valid[slot] <= 1'b0;
        end
      end

      if (retag && new_evicts) begin
        victim_pointer <= new_slot + 1'b1;
      end

      if (replay && spill_needed) begin
        spill_wanted <= 1'b1;
      end else if (writeback_grant && !writeback_planned_flush) begin
        spill_wanted <= 1'b0;
      end

      flush_block <= flush_pending && !writeback_grant;
      flush_done  <= flush_wanted && flush_request && !(|flush_match)
                     && !(access_valid && access_evict && (access_evict_owner == flush_owner))
                     && !(park_valid && (park_owner == flush_owner));
    end
  end

  // ---------------------------------------------------------------------------
  // Access stage
  // ---------------------------------------------------------------------------

  logic              evict_from_access;
  logic [SLOT_W-1:0] evict_slot;

  assign evict_from_access = access_valid && access_evict;
  assign evict_slot        = evict_from_access ? access_evict_slot : writeback_slot;

  assign read_index    = access_pointer;
  assign release_entry = access_valid;

  assign undo_valid  = access_valid && access_fill;
  assign undo_entry  = access_undo;
  assign undo_data   = read_data;

  assign evict_valid = (evict_from_access && !access_park) || writeback_grant;
  assign evict_entry = evict_from_access ? access_evict_entry : writeback_entry;
  assign evict_data  = slot_data[evict_slot];

  assign fetch_valid = access_valid && access_fetch;
  assign fetch_entry = access_fetch_entry;

  // Headers are written a stage late, after the sequence number has been
  // read for the access stage's ID. Nothing reads them before the End.
  logic               header_pending;
  logic [ENTRY_W-1:0] header_undo;
  logic [ENTRY_W-1:0] header_redo;
  logic [ID_W-1:0]    header_id;
  logic [LINE_A_W-1:0] header_line;
  logic [SEQ_W-1:0]   header_seq;

  assign seq_id = access_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
    end else begin
      header_pending <= access_valid && access_fill;
    end
  end

  always_ff @(posedge clk) begin
    header_undo <= access_undo;
    header_redo <= access_redo;
    header_id   <= access_id;
    header_line <= access_line;
    header_seq  <= seq_value;
  end

  assign header_valid      = header_pending;
  assign header_undo_entry = header_undo;
  assign header_redo_entry = header_redo;
  assign header_undo_word  = {header_seq, TYPE_UNDO, header_id, header_line};
  assign header_redo_word  = {header_seq, TYPE_REDO, header_id, header_line};

  // Banks that the access stage takes in this cycle, from its registers
  always_comb begin
    for (int bank = 0; bank < N_BANK; bank++) begin
      access_banks[bank] = access_valid
                           && ((access_fill && (access_undo[ENTRY_W-1:INDEX_W] == BANK_W'(bank)))
                               || (access_fetch && (access_fetch_entry[ENTRY_W-1:INDEX_W] == BANK_W'(bank)))
                               || (access_evict && !access_park
                                   && (access_evict_entry[ENTRY_W-1:INDEX_W] == BANK_W'(bank))));
    end
  end

  // ---------------------------------------------------------------------------
  // Parking register
  // ---------------------------------------------------------------------------

  // Holds one evicted line until its bank is free of the access stage and
  // the drain. A store that takes the line back cancels the write, because
  // a later eviction of the same line may reach the bank first.
  logic               park_clk;
  logic [ID_W-1:0]    park_owner;
  logic [BANK_W-1:0]  park_bank;
  logic [LINE_W-1:0]  park_data;
  logic               park_load;
  logic               park_taken;

  assign park_bank  = park_entry[ENTRY_W-1:INDEX_W];
  assign park_load  = access_valid && access_park;
  assign park_taken = commit && do_reclaim;
  assign park_write = park_valid && !access_banks[park_bank]
                      && !(drain_read_valid && (drain_read_bank == park_bank));

  assign park_write_entry = park_entry;
  assign park_write_data  = park_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
    end else if (park_load) begin
      park_valid <= !park_taken;
    end else if (park_write || park_taken) begin
      park_valid <= 1'b0;
    end else if (truncate && (park_owner == idop_id)) begin
      park_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (park_load) begin
      park_entry <= access_evict_entry;
      park_owner <= access_evict_owner;
    end
  end

  plog_clock_gate u_park_gate (
    .clk      (clk),
    .enable   (park_load),
    .scan_en  (scan_en),
    .gated_clk(park_clk)
  );

  always_ff @(posedge park_clk) begin
    park_data <= evict_data;
  end

  // ---------------------------------------------------------------------------
  // Access to merge
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid      <= 1'b0;
      merge_write_slot <= 1'b0;
      merge_fetch      <= 1'b0;
      merge_reclaim    <= 1'b0;
    end else begin
      merge_valid      <= access_valid;
      merge_write_slot <= access_valid && access_write_slot;
      merge_fetch      <= access_valid && access_fetch;
      merge_reclaim    <= access_valid && access_reclaim;
    end
  end

  // An opening store's prior value fills the slot whole
  always_ff @(posedge clk) begin
    merge_id         <= access_id;
    merge_slot       <= access_slot;
    merge_fetch_bank <= access_fetch_entry[ENTRY_W-1:INDEX_W];
    merge_data       <= read_data;
    merge_mask       <= access_fill ? '1 : read_mask;
  end

  // ---------------------------------------------------------------------------
  // Merge stage
  // ---------------------------------------------------------------------------

  logic [LINE_W-1:0] merge_base;
  logic [LINE_W-1:0] merged;

  assign merge_base = merge_fetch   ? bank_rdata[merge_fetch_bank]
                    : merge_reclaim ? park_data : slot_data[merge_slot];

  always_comb begin
    for (int byte_index = 0; byte_index < MASK_W; byte_index++) begin
      merged[8*byte_index +: 8] = merge_mask[byte_index] ? merge_data[8*byte_index +: 8]
                                                         : merge_base[8*byte_index +: 8];
    end
  end

  for (genvar slot = 0; slot < LB_SLOTS; slot++) begin : g_slot
    logic              load;
    logic              slot_clk;
    logic [LINE_W-1:0] data;

    assign load = merge_write_slot && (merge_slot == SLOT_W'(slot));

    plog_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (load),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= merged;
    end

    assign slot_data[slot] = data;
  end

  assign merged_valid = merge_valid;
  assign merged_id    = merge_id;

  // ---------------------------------------------------------------------------
  // Entry count events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_valid <= 1'b0;
      entries_id    <= '0;
    end else begin
      entries_valid <= alloc_commit;
      entries_id    <= decide_id;
    end
  end

  assign busy = lookup_valid || compare_valid || decide_valid || access_valid || merge_valid
                || park_valid;

endmodule
