// -----------------------------------------------------------------------------
// plog_drain.sv: drain groups, CRC-32C and acknowledge matching
// -----------------------------------------------------------------------------

module plog_drain
  import plog_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            credit_rst_n,
  input  logic [LINE_A_W-1:0]             cfg_base,
  input  logic [POS_W-1:0]                cfg_size,

  // Log port and persist acknowledge
  output logic                            lg_valid,
  output logic [LINE_W-1:0]               lg_data,
  output logic [LINE_A_W-1:0]             lg_addr,
  output logic [TAG_W-1:0]                lg_tag,
  input  logic                            lg_credit,
  input  logic                            ak_valid,
  input  logic [TAG_W-1:0]                ak_tag,

  // Log buffer
  input  logic [N_BANK-1:0]               ready_valid,
  input  logic [N_BANK-1:0][INDEX_W-1:0]  ready_index,
  input  logic [N_BANK-1:0]               ready_current,
  output logic [N_BANK-1:0]               ready_take,
  output logic                            drain_flip,
  input  logic                            current_pending,
  output logic                            drain_read_valid,
  output logic [ENTRY_W-1:0]              drain_read_entry,
  output logic [ENTRY_W-1:0]              owner_entry,
  input  logic [ID_W-1:0]                 owner_id,
  input  logic [N_BANK-1:0][LINE_W-1:0]   bank_rdata,
  input  logic [N_BANK-1:0][63:0]         header_rdata,

  // Coalescer
  input  logic [N_BANK-1:0]               access_banks,
  output logic [N_BANK-1:0]               bank_block,

  // Transaction state
  input  logic                            reserve_valid,
  input  logic [ID_W-1:0]                 reserve_id,
  input  logic [9:0]                      reserve_lines,
  output logic [POS_W:0]                  free_lines,
  output logic                            persist_valid,
  output logic [3:0]                      persist_mask,
  output logic [3:0][ID_W-1:0]            persist_id,
  output logic                            zero_done_valid,
  output logic [ID_W-1:0]                 zero_done_id,
  input  logic                            idop_valid,
  input  logic                            idop_truncate,
  input  logic [ID_W-1:0]                 idop_id,

  // Tracker and status
  output logic                            trk_ended_valid,
  output logic [ID_W-1:0]                 trk_ended_id,
  output logic [POS_W-1:0]                trk_ended_bound,
  output logic [POS_W-1:0]                sts_head,
  output logic                            error_ack_unexpected,
  output logic                            busy
);

  // ---------------------------------------------------------------------------
  // Edge registers
  // ---------------------------------------------------------------------------

  // The acknowledge arrives from a register in the strip, so its record is
  // decoded ahead of the edge register to shorten the matching cycle
  logic                 credit_in;
  logic                 ack_in;
  logic [2:0]           ack_in_tag;
  logic [N_RECORD-1:0]  ack_here;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_in     <= 1'b0;
      ack_in_tag <= '0;
      ack_here   <= '0;
    end else begin
      ack_in     <= ak_valid;
      ack_in_tag <= ak_tag[2:0];
      ack_here   <= ak_valid ? (N_RECORD'(1) << ak_tag[TAG_W-1:3]) : '0;
    end
  end

  // Credits belong to the memory controller, which a BIST run does not
  // reset, so only a core reset clears them and credits count during BIST.
  logic [7:0] credits;
  logic       credit_take;

  always_ff @(posedge clk) begin
    if (!credit_rst_n) begin
      credit_in <= 1'b0;
      credits   <= '0;
    end else begin
      credit_in <= lg_credit;
      credits   <= credits + 8'(credit_in) - 8'(credit_take);
    end
  end

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Open group
  logic                   group_open;
  logic [2:0]             group_count;
  logic [RECORD_W-1:0]    group_record;
  logic [POS_W-1:0]       group_start;

  // Group records: one for each group in flight, freed when fully acknowledged.
  // A tag is {record, 0, slot} for a data line and {record, 100} for a header.
  logic [N_RECORD-1:0]                record_busy;
  logic [N_RECORD-1:0][3:0]           record_slot_valid;
  logic [N_RECORD-1:0][3:0][ID_W-1:0] record_slot_id;
  logic [N_RECORD-1:0][3:0]           record_data_acked;
  logic [N_RECORD-1:0]                record_header_sent;
  logic [N_RECORD-1:0]                record_header_acked;
  logic                               record_free_valid;
  logic [RECORD_W-1:0]                record_free_index;

  // Region positions
  logic [POS_W-1:0]       size_last;
  logic [POS_W-1:0]       tail;
  logic [POS_W-1:0]       tail_next;
  logic [POS_W-1:0]       head;
  logic [POS_W:0]         used;
  logic [POS_W:0]         reserved;

  // Transactions started in the region, for the head
  logic [N_ID-1:0]              started;
  logic [N_ID-1:0][POS_W-1:0]   start_position;
  logic                         current_valid;
  logic [ID_W-1:0]              current_id;

  // ---------------------------------------------------------------------------
  // Select and request
  // ---------------------------------------------------------------------------

  // One data line or one header line is selected a cycle into a queue of
  // two requests, with its position, tag and credit already fixed. The head
  // waits while the coalescer's access stage holds its bank. Selection looks
  // only at whether the second place is free, so it never waits on that.
  typedef struct packed {
    logic               header;
    logic [BANK_W-1:0]  bank;
    logic [INDEX_W-1:0] index;
    logic [1:0]         slot;
    logic [POS_W-1:0]   position;
    logic [TAG_W-1:0]   tag;
    logic [POS_W-1:0]   start;
  } request_t;

  logic                   request_valid;
  request_t               request;
  logic                   spare_valid;
  request_t               spare;
  request_t               selected;
  logic                   request_header;
  logic [BANK_W-1:0]      request_bank;
  logic [1:0]             request_slot;
  logic [POS_W-1:0]       request_position;
  logic [TAG_W-1:0]       request_tag;
  logic [POS_W-1:0]       request_start;
  logic                   request_done;
  logic                   load;

  assign request_header   = request.header;
  assign request_bank     = request.bank;
  assign request_slot     = request.slot;
  assign request_position = request.position;
  assign request_tag      = request.tag;
  assign request_start    = request.start;

  assign drain_read_valid = request_valid && !request.header && !access_banks[request.bank];
  assign drain_read_entry = {request.bank, request.index};
  assign request_done     = request_valid && (request.header || !access_banks[request.bank]);
  assign load             = !spare_valid;

  logic [N_BANK-1:0]      selectable;
  logic                   has_credit;
  logic                   group_room;
  logic                   select_data;
  logic                   select_header;
  logic [BANK_W-1:0]      select_bank;
  logic [BANK_W-1:0]      bank_turn;
  logic [1:0]             select_slot;
  logic [RECORD_W-1:0]    select_record;
  logic [POS_W-1:0]       select_start;

  // The next transaction's entries are taken once no entry of the current
  // one is left, offered or ready. That flip depends on registers alone.
  assign drain_flip = !current_pending && (|(ready_valid & ~ready_current));
  assign selectable = ready_valid & (ready_current | {N_BANK{drain_flip}});

  assign has_credit  = (credits != '0);
  assign credit_take = select_data || select_header;
  assign group_room = group_open ? (group_count != 3'd4) : record_free_valid;

  assign select_data   = load && has_credit && group_room && (|selectable);
  assign select_header = load && !select_data && has_credit && group_open
                         && ((group_count == 3'd4) || !(|ready_valid));

  // Banks are taken in turn
  always_comb begin
    logic [BANK_W-1:0] rotated;
    select_bank = '0;
    for (int step = N_BANK - 1; step >= 0; step--) begin
      rotated = bank_turn + BANK_W'(step);
      if (selectable[rotated]) begin
        select_bank = rotated;
      end
    end
  end

  assign select_slot   = group_count[1:0];
  assign select_record = group_open ? group_record : record_free_index;
  assign select_start  = group_open ? group_start : tail;


  always_comb begin
    for (int bank = 0; bank < N_BANK; bank++) begin
      ready_take[bank] = select_data && (select_bank == BANK_W'(bank));
    end
  end

  assign selected.header   = select_header;
  assign selected.bank     = select_bank;
  assign selected.index    = ready_index[select_bank];
  assign selected.slot     = select_slot;
  assign selected.position = tail;
  assign selected.tag      = select_data ? {select_record, 1'b0, select_slot} : {group_record, 3'b100};
  assign selected.start    = select_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      spare_valid   <= 1'b0;
      bank_turn     <= '0;
    end else begin
      if (!request_valid || request_done) begin
        request_valid <= spare_valid || select_data || select_header;
        spare_valid   <= 1'b0;
      end else if (!spare_valid) begin
        spare_valid   <= select_data || select_header;
      end
      if (select_data) begin
        bank_turn <= select_bank + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!request_valid || request_done) begin
      request <= spare_valid ? spare : selected;
    end
    if (!spare_valid) begin
      spare <= selected;
    end
  end

  // The owner of the requested entry marks where a transaction starts
  logic request_starts;

  assign owner_entry    = {request.bank, request.index};
  assign request_starts = !current_valid || (current_id != owner_id);

  // A bank that a waiting read is refused is kept free of new coalescer
  // accesses until the read goes through
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_block <= '0;
    end else if (request_valid && !request_header && access_banks[request_bank]) begin
      bank_block <= N_BANK'(1) << request_bank;
    end else begin
      bank_block <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Group state
  // ---------------------------------------------------------------------------

  // Selections are registered once more for the line counters, which can
  // follow a cycle late
  logic                   counted_data;
  logic                   counted_header;
  logic [2:0]             counted_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_data   <= 1'b0;
      counted_header <= 1'b0;
      counted_group  <= '0;
    end else begin
      counted_data   <= select_data;
      counted_header <= select_header;
      counted_group  <= group_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_open    <= 1'b0;
      group_count   <= '0;
      group_record  <= '0;
      group_start   <= '0;
      current_valid <= 1'b0;
      current_id    <= '0;
    end else begin
      if (select_data) begin
        group_open   <= 1'b1;
        group_count  <= group_count + 1'b1;
        group_record <= select_record;
        group_start  <= select_start;
      end else if (select_header) begin
        group_open  <= 1'b0;
        group_count <= '0;
      end

      if (request_done && !request_header && request_starts) begin
        current_valid <= 1'b1;
        current_id    <= owner_id;
      end else if (idop_valid && idop_truncate && (idop_id == current_id)) begin
        current_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read and output pipeline
  // ---------------------------------------------------------------------------

  // Read: the macros were addressed in the request cycle and answer in this one
  logic                   read_valid;
  logic                   read_header;
  logic [BANK_W-1:0]      read_bank;
  logic [1:0]             read_slot;
  logic [POS_W-1:0]       read_position;
  logic [TAG_W-1:0]       read_tag;
  logic                   read_starts;
  logic [ID_W-1:0]        read_owner;
  logic [POS_W-1:0]       read_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_header <= 1'b0;
      read_starts <= 1'b0;
    end else begin
      read_valid  <= request_done;
      read_header <= request_header;
      read_starts <= request_done && !request_header && request_starts;
    end
  end

  always_ff @(posedge clk) begin
    read_bank     <= request_bank;
    read_slot     <= request_slot;
    read_position <= request_position;
    read_tag      <= request_tag;
    read_owner    <= owner_id;
    read_start    <= request_start;
  end

  // Check: the entry's line is registered before the CRC
  logic                   check_valid;
  logic                   check_header;
  logic [1:0]             check_slot;
  logic [LINE_W-1:0]      check_data;
  logic [63:0]            check_word;
  logic [LINE_A_W-1:0]    check_address;
  logic [TAG_W-1:0]       check_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid  <= 1'b0;
      check_header <= 1'b0;
    end else begin
      check_valid  <= read_valid;
      check_header <= read_header;
    end
  end

  always_ff @(posedge clk) begin
    check_slot    <= read_slot;
    check_data    <= bank_rdata[read_bank];
    check_word    <= header_rdata[read_bank];
    check_address <= cfg_base + LINE_A_W'(read_position);
    check_tag     <= read_tag;
  end

  logic [31:0] check_crc;

  plog_crc32c #(
    .BYTES(64)
  ) u_crc (
    .data(check_data),
    .crc (check_crc)
  );

  // Header line of the group: slot s in bits 128s+127 to 128s
  logic [3:0]             slot_filled;
  logic [3:0][63:0]       slot_word;
  logic [3:0][31:0]       slot_crc;
  logic [LINE_W-1:0]      header_line;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      header_line[128*slot +: 128] = slot_filled[slot] ? {slot_crc[slot], 32'd0, slot_word[slot]}
                                                       : 128'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_filled <= '0;
    end else if (check_valid && check_header) begin
      slot_filled <= '0;
    end else if (check_valid) begin
      slot_filled[check_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid && !check_header) begin
      slot_word[check_slot] <= check_word;
      slot_crc[check_slot]  <= check_crc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lg_valid <= 1'b0;
      lg_addr  <= '0;
      lg_tag   <= '0;
    end else begin
      lg_valid <= check_valid;
      lg_addr  <= check_address;
      lg_tag   <= check_tag;
    end
  end

  always_ff @(posedge clk) begin
    lg_data <= check_header ? header_line : check_data;
  end

  // ---------------------------------------------------------------------------
  // Acknowledge matching
  // ---------------------------------------------------------------------------

  // Each record checks the acknowledge against its own state, so only the
  // persist outputs need a select over the records
  logic                     ack_header;
  logic [3:0]               ack_slot_bit;
  logic [N_RECORD-1:0]      record_expects;
  logic [N_RECORD-1:0][3:0] record_persists;
  logic [N_RECORD-1:0]      record_completes;
  logic                     ack_expected;
  logic [3:0]               ack_persists;
  logic [3:0][ID_W-1:0]     ack_ids;

  assign ack_header   = ack_in_tag[2];
  assign ack_slot_bit = 4'b0001 << ack_in_tag[1:0];

  always_comb begin
    ack_expected = 1'b0;
    ack_persists = '0;
    ack_ids      = '0;
    for (int record = 0; record < N_RECORD; record++) begin
      logic [3:0] acked_after;
      logic       header_after;
      if (ack_header) begin
        record_expects[record]  = record_busy[record] && (ack_in_tag[1:0] == 2'd0)
                                  && record_header_sent[record] && !record_header_acked[record];
        record_persists[record] = record_slot_valid[record] & record_data_acked[record];
        acked_after             = record_data_acked[record];
        header_after            = 1'b1;
      end else begin
        record_expects[record]  = record_busy[record]
                                  && (|(record_slot_valid[record] & ~record_data_acked[record] & ack_slot_bit));
        record_persists[record] = record_header_acked[record] ? ack_slot_bit : 4'b0000;
        acked_after             = record_data_acked[record] | ack_slot_bit;
        header_after            = record_header_acked[record];
      end
      record_completes[record] = header_after
                                 && ((acked_after & record_slot_valid[record]) == record_slot_valid[record]);
      if (ack_here[record] && record_expects[record]) begin
        ack_expected = 1'b1;
        ack_persists = record_persists[record];
        ack_ids      = record_slot_id[record];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      persist_valid        <= 1'b0;
      persist_mask         <= '0;
      persist_id           <= '0;
      error_ack_unexpected <= 1'b0;
    end else begin
      persist_valid        <= ack_expected && (|ack_persists);
      persist_mask         <= ack_persists;
      persist_id           <= ack_ids;
      error_ack_unexpected <= ack_in && !ack_expected;
    end
  end

  // Record updates from selection and acknowledge may touch one record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_busy         <= '0;
      record_slot_valid   <= '0;
      record_data_acked   <= '0;
      record_header_sent  <= '0;
      record_header_acked <= '0;
    end else begin
      for (int record = 0; record < N_RECORD; record++) begin
        logic accept;
        accept = ack_here[record] && record_expects[record];

        if (select_data && !group_open && (select_record == RECORD_W'(record))) begin
          record_busy[record]         <= 1'b1;
          record_slot_valid[record]   <= 4'b0001;
          record_data_acked[record]   <= 4'b0000;
          record_header_sent[record]  <= 1'b0;
          record_header_acked[record] <= 1'b0;
        end else begin
          if (select_data && (select_record == RECORD_W'(record))) begin
            record_slot_valid[record] <= record_slot_valid[record] | (4'b0001 << select_slot);
          end
          if (select_header && (group_record == RECORD_W'(record))) begin
            record_header_sent[record] <= 1'b1;
          end
          if (accept && ack_header) begin
            record_header_acked[record] <= 1'b1;
          end
          if (accept && !ack_header) begin
            record_data_acked[record] <= record_data_acked[record] | ack_slot_bit;
          end
          if (accept && record_completes[record]) begin
            record_busy[record] <= 1'b0;
          end
        end
      end
    end
  end

  // Owners of the slots reach a record two cycles after its data write is
  // selected, long before the write can be acknowledged
  always_ff @(posedge clk) begin
    if (read_valid && !read_header) begin
      record_slot_id[read_tag[TAG_W-1:3]][read_tag[1:0]] <= read_owner;
    end
  end

  // Next free record, skipping one taken in this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_free_valid <= 1'b0;
      record_free_index <= '0;
    end else if (!record_free_valid || (select_data && !group_open)) begin
      logic [N_RECORD-1:0] candidates;
      candidates = ~record_busy;
      if (record_free_valid) begin
        candidates[record_free_index] = 1'b0;
      end
      record_free_valid <= |candidates;
      record_free_index <= '0;
      for (int record = N_RECORD - 1; record >= 0; record--) begin
        if (candidates[record]) begin
          record_free_index <= record[RECORD_W-1:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Region tail, reservations and End reports
  // ---------------------------------------------------------------------------

  // Each applied entry reserves two lines. A data line uses one, and the
  // header line together with the group's unused lines returns the rest.
  logic [POS_W:0] reserve_add;
  logic [POS_W:0] reserve_sub;
  logic [POS_W:0] head_release;

  assign reserve_add = reserve_valid ? (POS_W+1)'(reserve_lines) : '0;
  assign reserve_sub = counted_data   ? (POS_W+1)'(1)
                     : counted_header ? (POS_W+1)'(counted_group) : '0;

  // The size is static while the slice is enabled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_last <= '0;
    end else begin
      size_last <= cfg_size - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail       <= '0;
      tail_next  <= 24'd1;
      used       <= '0;
      reserved   <= '0;
      free_lines <= '0;
    end else begin
      // The next position is kept ready, so a selection only moves it
      if (select_data || select_header) begin
        tail      <= tail_next;
        tail_next <= (tail_next == size_last) ? '0 : tail_next + 1'b1;
      end
      used       <= used + (POS_W+1)'(counted_data || counted_header) - head_release;
      reserved   <= reserved + reserve_add - reserve_sub;
      free_lines <= (POS_W+1)'(cfg_size) - used - reserved;
    end
  end

  // Bound: tail plus every reserved line, modulo the size
  logic               ended_valid;
  logic [ID_W-1:0]    ended_id;
  logic               ended_zero;
  logic               bound_valid;
  logic [ID_W-1:0]    bound_id;
  logic               bound_zero;
  logic [POS_W:0]     bound_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_valid     <= 1'b0;
      ended_id        <= '0;
      ended_zero      <= 1'b0;
      bound_valid     <= 1'b0;
      bound_id        <= '0;
      bound_zero      <= 1'b0;
      bound_sum       <= '0;
      trk_ended_valid <= 1'b0;
      trk_ended_id    <= '0;
      trk_ended_bound <= '0;
    end else begin
      ended_valid     <= reserve_valid;
      ended_id        <= reserve_id;
      ended_zero      <= (reserve_lines == '0);
      bound_valid     <= ended_valid;
      bound_id        <= ended_id;
      bound_zero      <= ended_zero;
      bound_sum       <= (POS_W+1)'(tail) + reserved;
      trk_ended_valid <= bound_valid;
      trk_ended_id    <= bound_id;
      trk_ended_bound <= (bound_sum >= (POS_W+1)'(cfg_size)) ? POS_W'(bound_sum - (POS_W+1)'(cfg_size))
                                                             : POS_W'(bound_sum);
    end
  end

  // An End with no entry here is done as it is reported
  assign zero_done_valid = bound_valid && bound_zero;
  assign zero_done_id    = bound_id;

  // ---------------------------------------------------------------------------
  // Region head
  // ---------------------------------------------------------------------------

  // Groups are written in End order, so the head is the start of the group
  // holding the first entry of the oldest transaction not yet truncated. A
  // scan over the 64 IDs finds it, and the head moves once a scan.
  logic [6:0]         scan_step;
  logic               scan_read_valid;
  logic               scan_read_started;
  logic [POS_W-1:0]   scan_read_position;
  logic               scan_distance_valid;
  logic [POS_W-1:0]   scan_distance;
  logic [POS_W-1:0]   scan_minimum;
  logic [POS_W:0]     head_sum;
  logic [POS_W-1:0]   reference;
  logic [POS_W-1:0]   reference_distance;

  // Both differences are formed at once and the sign picks one
  function automatic logic [POS_W-1:0] distance_from_head(input logic [POS_W-1:0] position,
                                                          input logic [POS_W-1:0] from,
                                                          input logic [POS_W-1:0] size);
    logic [POS_W:0]   plain;
    logic [POS_W-1:0] wrapped;
    plain   = {1'b0, position} - {1'b0, from};
    wrapped = position + size - from;
    return plain[POS_W] ? wrapped : plain[POS_W-1:0];
  endfunction

  // The start of the open group, or the tail, taken before the scan begins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference          <= '0;
      reference_distance <= '0;
    end else begin
      if (scan_step == 7'd70) begin
        reference <= group_open ? group_start : tail;
      end
      if (scan_step == 7'd71) begin
        reference_distance <= distance_from_head(reference, head, cfg_size);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_step           <= '0;
      scan_read_valid     <= 1'b0;
      scan_read_started   <= 1'b0;
      scan_read_position  <= '0;
      scan_distance_valid <= 1'b0;
      scan_distance       <= '0;
      scan_minimum        <= '0;
      head_sum            <= '0;
      head                <= '0;
      head_release        <= '0;
    end else begin
      scan_step <= (scan_step == 7'd71) ? 7'd0 : scan_step + 1'b1;

      scan_read_valid    <= (scan_step < 7'd64) && started[scan_step[5:0]];
      scan_read_started  <= started[scan_step[5:0]];
      scan_read_position <= start_position[scan_step[5:0]];

      scan_distance_valid <= scan_read_valid && scan_read_started;
      scan_distance       <= distance_from_head(scan_read_position, head, cfg_size);

      if (scan_step == 7'd0) begin
        scan_minimum <= reference_distance;
      end else if (scan_distance_valid && (scan_distance < scan_minimum)) begin
        scan_minimum <= scan_distance;
      end

      head_release <= '0;
      if (scan_step == 7'd68) begin
        head_sum <= (POS_W+1)'(head) + (POS_W+1)'(scan_minimum);
      end
      if (scan_step == 7'd69) begin
        head         <= (head_sum >= (POS_W+1)'(cfg_size)) ? POS_W'(head_sum - (POS_W+1)'(cfg_size))
                                                           : POS_W'(head_sum);
        head_release <= (POS_W+1)'(scan_minimum);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
    end else begin
      for (int id = 0; id < N_ID; id++) begin
        if (read_starts && (read_owner == ID_W'(id))) begin
          started[id] <= 1'b1;
        end else if (idop_valid && idop_truncate && (idop_id == ID_W'(id))) begin
          started[id] <= 1'b0;
        end
      end
    end
  end

  // Start positions are read only where started is set
  always_ff @(posedge clk) begin
    if (read_starts) begin
      start_position[read_owner] <= read_start;
    end
  end

  assign sts_head = head;

  assign busy = (|record_busy) || group_open || request_valid || read_valid || check_valid || lg_valid;

endmodule
