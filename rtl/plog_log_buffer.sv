// -----------------------------------------------------------------------------
// plog_log_buffer.sv: entry banks, header files and entry table
// -----------------------------------------------------------------------------

module plog_log_buffer
  import plog_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic                            scan_en,

  // Macro BIST
  input  logic                            bist_sel,
  input  logic [6:0]                      bist_addr,
  input  logic                            bist_wbit,
  input  logic                            bist_expect,
  input  logic                            bist_sram_ce,
  input  logic                            bist_sram_we,
  input  logic                            bist_header_ren,
  input  logic                            bist_header_wen,
  output logic [11:0]                     bist_mismatch,

  // Allocation
  input  logic                            alloc_valid,
  input  logic [ENTRY_W-1:0]              alloc_undo,
  input  logic [ENTRY_W-1:0]              alloc_redo,
  input  logic [ID_W-1:0]                 alloc_id,
  output logic [N_BANK-1:0]               free_valid,
  output logic [N_BANK-1:0][INDEX_W-1:0]  free_index,
  output logic [N_BANK-1:0][6:0]          free_count,

  // Coalescer access
  input  logic                            undo_valid,
  input  logic [ENTRY_W-1:0]              undo_entry,
  input  logic [LINE_W-1:0]               undo_data,
  input  logic                            evict_valid,
  input  logic [ENTRY_W-1:0]              evict_entry,
  input  logic [LINE_W-1:0]               evict_data,
  input  logic                            fetch_valid,
  input  logic [ENTRY_W-1:0]              fetch_entry,
  input  logic                            park_valid,
  input  logic [ENTRY_W-1:0]              park_entry,
  input  logic [LINE_W-1:0]               park_data,
  input  logic                            header_valid,
  input  logic [ENTRY_W-1:0]              header_undo_entry,
  input  logic [ENTRY_W-1:0]              header_redo_entry,
  input  logic [63:0]                     header_undo_word,
  input  logic [63:0]                     header_redo_word,

  // Drain read
  input  logic                            drain_read_valid,
  input  logic [ENTRY_W-1:0]              drain_read_entry,
  output logic [N_BANK-1:0][LINE_W-1:0]   bank_rdata,
  output logic [N_BANK-1:0][63:0]         header_rdata,

  // Apply and truncate
  input  logic                            idop_valid,
  input  logic                            idop_truncate,
  input  logic [ID_W-1:0]                 idop_id,
  input  logic                            idop_entries,

  // Ready entries for the drain, one candidate a bank
  output logic [N_BANK-1:0]               ready_valid,
  output logic [N_BANK-1:0][INDEX_W-1:0]  ready_index,
  output logic [N_BANK-1:0]               ready_current,
  input  logic [N_BANK-1:0]               ready_take,
  input  logic                            drain_flip,
  output logic                            current_pending,
  output logic                            next_pending,

  // Owner of each bank's ready entry, for the drain's group records
  output logic [N_BANK-1:0][ID_W-1:0]     ready_owner,

  output logic                            entries_held
);

  // ---------------------------------------------------------------------------
  // Data banks and header files
  // ---------------------------------------------------------------------------

  // Requesters never meet on a bank: the coalescer's access stage picks
  // distinct banks, and the drain and the parking register take only banks
  // that it leaves free. The parking register also yields to the drain.
  for (genvar bank = 0; bank < N_BANK; bank++) begin : g_bank
    logic                undo_here;
    logic                evict_here;
    logic                fetch_here;
    logic                park_here;
    logic                drain_here;
    logic                ce;
    logic                we;
    logic [INDEX_W-1:0]  addr;
    logic [LINE_W-1:0]   wdata;

    assign undo_here  = undo_valid && (undo_entry[ENTRY_W-1:INDEX_W] == bank);
    assign evict_here = evict_valid && (evict_entry[ENTRY_W-1:INDEX_W] == bank);
    assign fetch_here = fetch_valid && (fetch_entry[ENTRY_W-1:INDEX_W] == bank);
    assign park_here  = park_valid && (park_entry[ENTRY_W-1:INDEX_W] == bank);
    assign drain_here = drain_read_valid && (drain_read_entry[ENTRY_W-1:INDEX_W] == bank);

    // At most one requester is here, so the selection is a plain AND-OR
    assign ce    = undo_here || evict_here || fetch_here || park_here || drain_here;
    assign we    = undo_here || evict_here || park_here;
    assign addr  = ({INDEX_W{undo_here}}  & undo_entry[INDEX_W-1:0])
                 | ({INDEX_W{evict_here}} & evict_entry[INDEX_W-1:0])
                 | ({INDEX_W{fetch_here}} & fetch_entry[INDEX_W-1:0])
                 | ({INDEX_W{park_here}}  & park_entry[INDEX_W-1:0])
                 | ({INDEX_W{drain_here}} & drain_read_entry[INDEX_W-1:0]);
    assign wdata = undo_here ? undo_data : park_here ? park_data : evict_data;

    plog_sram_64x256 u_data_lo (
      .clk          (clk),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .ce           (ce),
      .we           (we),
      .addr         (addr),
      .wdata        (wdata[255:0]),
      .rdata        (bank_rdata[bank][255:0]),
      .bist_sel     (bist_sel),
      .bist_ce      (bist_sram_ce),
      .bist_we      (bist_sram_we),
      .bist_addr    (bist_addr[5:0]),
      .bist_wbit    (bist_wbit),
      .bist_expect  (bist_expect),
      .bist_mismatch(bist_mismatch[2*bank])
    );

    plog_sram_64x256 u_data_hi (
      .clk          (clk),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .ce           (ce),
      .we           (we),
      .addr         (addr),
      .wdata        (wdata[511:256]),
      .rdata        (bank_rdata[bank][511:256]),
      .bist_sel     (bist_sel),
      .bist_ce      (bist_sram_ce),
      .bist_we      (bist_sram_we),
      .bist_addr    (bist_addr[5:0]),
      .bist_wbit    (bist_wbit),
      .bist_expect  (bist_expect),
      .bist_mismatch(bist_mismatch[2*bank+1])
    );

    // Header word 0 of bank b lives in file b at {0, index}. Word 1 holds
    // only the CRC, which the drain computes as it reads the entry, so the
    // upper half of the file is left to BIST.
    logic                header_undo_here;
    logic                header_redo_here;
    logic                header_wen;
    logic [6:0]          header_waddr;
    logic [63:0]         header_wdata;

    assign header_undo_here = header_valid && (header_undo_entry[ENTRY_W-1:INDEX_W] == bank);
    assign header_redo_here = header_valid && (header_redo_entry[ENTRY_W-1:INDEX_W] == bank);
    assign header_wen       = header_undo_here || header_redo_here;
    assign header_waddr     = {1'b0, header_undo_here ? header_undo_entry[INDEX_W-1:0]
                                                      : header_redo_entry[INDEX_W-1:0]};
    assign header_wdata     = header_undo_here ? header_undo_word : header_redo_word;

    plog_regfile #(
      .ADDR_W(7)
    ) u_header (
      .clk          (clk),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .ren          (drain_here),
      .raddr        ({1'b0, drain_read_entry[INDEX_W-1:0]}),
      .rdata        (header_rdata[bank]),
      .wen          (header_wen),
      .waddr        (header_waddr),
      .wdata        (header_wdata),
      .bist_sel     (bist_sel),
      .bist_ren     (bist_header_ren),
      .bist_wen     (bist_header_wen),
      .bist_addr    (bist_addr),
      .bist_wbit    (bist_wbit),
      .bist_expect  (bist_expect),
      .bist_mismatch(bist_mismatch[8+bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Entry table
  // ---------------------------------------------------------------------------

  // Ready entries are kept relative to the drain: those of the transaction
  // that it drains now, and those of the one applied after it. A flip moves
  // the second set into the first once the first is empty.
  logic [N_ENTRY-1:0]           entry_valid;
  logic [N_ENTRY-1:0][ID_W-1:0] entry_owner;
  logic [N_ENTRY-1:0]           ready_now;
  logic [N_ENTRY-1:0]           ready_next;
  logic [N_ENTRY-1:0]           id_match;
  logic [N_ENTRY-1:0]           drain_clear;

  always_comb begin
    for (int entry = 0; entry < N_ENTRY; entry++) begin
      id_match[entry] = idop_valid && entry_valid[entry] && (entry_owner[entry] == idop_id);
    end
  end

  logic [N_ENTRY-1:0] alloc_hit;

  always_comb begin
    for (int entry = 0; entry < N_ENTRY; entry++) begin
      alloc_hit[entry] = alloc_valid && ((alloc_undo == ENTRY_W'(entry)) || (alloc_redo == ENTRY_W'(entry)));
    end
  end

  // Owners are read only under the valid bit, so they carry no reset
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < N_ENTRY; entry++) begin
      if (alloc_hit[entry]) begin
        entry_owner[entry] <= alloc_id;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < N_BANK; bank++) begin
      ready_owner[bank] = entry_owner[{BANK_W'(bank), ready_index[bank]}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      ready_now   <= '0;
      ready_next  <= '0;
    end else begin
      for (int entry = 0; entry < N_ENTRY; entry++) begin
        if (alloc_hit[entry]) begin
          entry_valid[entry] <= 1'b1;
        end else if (id_match[entry] && idop_truncate) begin
          entry_valid[entry] <= 1'b0;
        end
      end

      ready_now  <= ((ready_now | (drain_flip ? ready_next : '0)) & ~drain_clear)
                    & ~(idop_truncate ? id_match : '0);
      ready_next <= ((drain_flip ? '0 : ready_next) & ~drain_clear & ~(idop_truncate ? id_match : '0))
                    | (idop_truncate ? '0 : id_match);
    end
  end

  assign entries_held = |entry_valid;

  // ---------------------------------------------------------------------------
  // Set bit searches
  // ---------------------------------------------------------------------------

  // Lowest set bit of 64 in two levels of eight
  function automatic logic [INDEX_W-1:0] first_index(input logic [BANK_D-1:0] bits);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_first;
    logic [2:0]      group;
    group_first = '0;
    for (int outer = 0; outer < 8; outer++) begin
      group_any[outer] = |bits[8*outer +: 8];
      for (int inner = 7; inner >= 0; inner--) begin
        if (bits[8*outer+inner]) begin
          group_first[outer] = 3'(inner);
        end
      end
    end
    group = '0;
    for (int outer = 7; outer >= 0; outer--) begin
      if (group_any[outer]) begin
        group = 3'(outer);
      end
    end
    return {group, group_first[group]};
  endfunction

  // The same search, giving the bit itself
  function automatic logic [BANK_D-1:0] first_bit(input logic [BANK_D-1:0] bits);
    logic [7:0] group_any;
    logic [7:0] group_lead;
    logic [7:0] seen;
    logic [BANK_D-1:0] result;
    for (int outer = 0; outer < 8; outer++) begin
      group_any[outer] = |bits[8*outer +: 8];
    end
    seen = '0;
    for (int outer = 1; outer < 8; outer++) begin
      seen[outer] = seen[outer-1] | group_any[outer-1];
    end
    group_lead = group_any & ~seen;
    for (int outer = 0; outer < 8; outer++) begin
      logic [7:0] inner_seen;
      inner_seen = '0;
      for (int inner = 1; inner < 8; inner++) begin
        inner_seen[inner] = inner_seen[inner-1] | bits[8*outer+inner-1];
      end
      result[8*outer +: 8] = bits[8*outer +: 8] & ~inner_seen & {8{group_lead[outer]}};
    end
    return result;
  endfunction

  // Bit order reversed, for the highest set bit
  function automatic logic [BANK_D-1:0] reverse(input logic [BANK_D-1:0] bits);
    logic [BANK_D-1:0] result;
    for (int index = 0; index < BANK_D; index++) begin
      result[index] = bits[BANK_D-1-index];
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Free entry candidates
  // ---------------------------------------------------------------------------

  // A bank offers its lowest free entry. The valid bit of a taken entry is
  // set only at the same edge, so in that cycle the offer skips the entry
  // that was allocated, taking the highest free one if need be.
  for (genvar bank = 0; bank < N_BANK; bank++) begin : g_free
    logic [BANK_D-1:0]   free_entries;
    logic                taken;
    logic [INDEX_W-1:0]  taken_index;
    logic                any_free;
    logic [INDEX_W-1:0]  lowest;
    logic [INDEX_W-1:0]  highest;
    logic [7:0][3:0]     group_count;

    assign free_entries = ~entry_valid[bank*BANK_D +: BANK_D];
    assign any_free     = |free_entries;
    assign taken        = alloc_valid && ((alloc_undo[ENTRY_W-1:INDEX_W] == BANK_W'(bank))
                                          || (alloc_redo[ENTRY_W-1:INDEX_W] == BANK_W'(bank)));
    assign taken_index  = (alloc_undo[ENTRY_W-1:INDEX_W] == BANK_W'(bank)) ? alloc_undo[INDEX_W-1:0]
                                                                        : alloc_redo[INDEX_W-1:0];
    assign lowest       = first_index(free_entries);
    assign highest      = ~first_index(reverse(free_entries));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_valid[bank] <= 1'b0;
        free_index[bank] <= '0;
      end else begin
        if (taken) begin
          free_valid[bank] <= any_free && ((lowest != taken_index) || (highest != taken_index));
          free_index[bank] <= (lowest != taken_index) ? lowest : highest;
        end else begin
          free_valid[bank] <= any_free;
          free_index[bank] <= lowest;
        end
      end
    end

    // Free entries of the bank as they stood two cycles ago
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_count      <= '0;
        free_count[bank] <= '0;
      end else begin
        for (int group = 0; group < 8; group++) begin
          logic [3:0] ones;
          ones = '0;
          for (int index = 0; index < 8; index++) begin
            ones = ones + 4'(free_entries[8*group+index]);
          end
          group_count[group] <= ones;
        end
        free_count[bank] <= 7'(group_count[0]) + 7'(group_count[1]) + 7'(group_count[2])
                            + 7'(group_count[3]) + 7'(group_count[4]) + 7'(group_count[5])
                            + 7'(group_count[6]) + 7'(group_count[7]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ready entry candidates
  // ---------------------------------------------------------------------------

  // A bank offers one ready entry, of the current transaction if it has
  // one. The ready bit of an offered entry is cleared a cycle later, so the
  // late take from the drain only steers the offer register. The entry
  // offered in the last cycle is masked from the next choice meanwhile.
  logic [N_BANK-1:0] bank_now;
  logic [N_BANK-1:0] bank_next;

  for (genvar bank = 0; bank < N_BANK; bank++) begin : g_ready
    logic [BANK_D-1:0]   offered;
    logic [BANK_D-1:0]   now_entries;
    logic [BANK_D-1:0]   next_entries;
    logic [BANK_D-1:0]   now_first;
    logic [BANK_D-1:0]   next_first;
    logic [BANK_D-1:0]   choose_from;
    logic [BANK_D-1:0]   choice_bit;
    logic                choice_now;
    logic [INDEX_W-1:0]  choice;
    logic                load;

    assign now_entries  = ready_now[bank*BANK_D +: BANK_D] & ~offered;
    assign next_entries = ready_next[bank*BANK_D +: BANK_D] & ~offered;
    assign now_first    = first_bit(now_entries);
    assign next_first   = first_bit(next_entries);
    assign choice_now   = |now_entries;
    assign choose_from  = choice_now ? now_entries : next_entries;
    assign choice_bit   = choice_now ? now_first : next_first;
    assign load         = !ready_valid[bank] || ready_take[bank];

    assign drain_clear[bank*BANK_D +: BANK_D] = offered;

    assign choice = choice_now ? first_index(now_entries) : first_index(next_entries);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_valid[bank]   <= 1'b0;
        ready_index[bank]   <= '0;
        ready_current[bank] <= 1'b0;
        offered             <= '0;
      end else begin
        if (load) begin
          ready_valid[bank]   <= |choose_from;
          ready_index[bank]   <= choice;
          ready_current[bank] <= choice_now || drain_flip;
        end else if (drain_flip) begin
          ready_current[bank] <= 1'b1;
        end
        offered <= load ? choice_bit : '0;
      end
    end

    // Entries of each set as they stand after this cycle
    logic stays_valid;
    logic stays_now;

    assign stays_valid = load ? (|choose_from) : ready_valid[bank];
    assign stays_now   = load ? choice_now : ready_current[bank];

    assign bank_now[bank]  = (|now_entries) || (drain_flip && (|next_entries))
                             || (stays_valid && (stays_now || drain_flip));
    assign bank_next[bank] = (!drain_flip && (|next_entries))
                             || (stays_valid && !stays_now && !drain_flip);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_pending <= 1'b0;
      next_pending    <= 1'b0;
    end else begin
      current_pending <= |bank_now;
      next_pending    <= (|bank_next) || (idop_valid && !idop_truncate && idop_entries);
    end
  end

endmodule
