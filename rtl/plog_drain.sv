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
  input  logic                            cfg_restart,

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
  input  logic [N_BANK-1:0][ID_W-1:0]     ready_owner,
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
  input  logic [POS_W:0]                  persist_lines,
  output logic [3:0]                      persist_mask,
  output logic [3:0][N_ID-1:0]            persist_hit,
  output logic                            zero_done_valid,
  output logic [ID_W-1:0]                 zero_done_id,
  input  logic                            idop_valid,
  input  logic                            idop_truncate,
  input  logic [ID_W-1:0]                 idop_id,

  // Status
  output logic [POS_W-1:0]                sts_head,
  output logic                            error_ack_unexpected,
  output logic                            busy
);

  // ---------------------------------------------------------------------------
  // Edge registers
  // ---------------------------------------------------------------------------

  // The acknowledge arrives early from a register in the strip, so its
  // record is looked up ahead of the edge register. The lookup takes the
  // record state that this edge writes, which covers the acknowledge ahead.
  logic                          credit_in;
  logic                          ack_in;
  logic                          ack_in_header;
  logic [1:0]                    ack_in_slot;
  logic [N_RECORD-1:0]           ack_here;
  logic                          ack_busy;
  logic [3:0]                    ack_slot_valid;
  logic [3:0]                    ack_data_acked;
  logic                          ack_header_sent;
  logic                          ack_header_acked;
  logic [3:0][ID_W-1:0]          ack_ids;
  logic [RECORD_W-1:0]           ak_record;

  logic [N_RECORD-1:0]                busy_next;
  logic [N_RECORD-1:0][3:0]           slot_valid_next;
  logic [N_RECORD-1:0][3:0]           data_acked_next;
  logic [N_RECORD-1:0]                header_sent_next;
  logic [N_RECORD-1:0]                header_acked_next;

  assign ak_record = ak_tag[TAG_W-1:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_in           <= 1'b0;
      ack_in_header    <= 1'b0;
      ack_in_slot      <= '0;
      ack_here         <= '0;
      ack_busy         <= 1'b0;
      ack_slot_valid   <= '0;
      ack_data_acked   <= '0;
      ack_header_sent  <= 1'b0;
      ack_header_acked <= 1'b0;
    end else begin
      ack_in           <= ak_valid;
      ack_in_header    <= ak_tag[2];
      ack_in_slot      <= ak_tag[1:0];
      ack_here         <= ak_valid ? (N_RECORD'(1) << ak_record) : '0;
      ack_busy         <= busy_next[ak_record];
      ack_slot_valid   <= slot_valid_next[ak_record];
      ack_data_acked   <= data_acked_next[ak_record];
      ack_header_sent  <= header_sent_next[ak_record];
      ack_header_acked <= header_acked_next[ak_record];
    end
  end

  // Slot owners are written two cycles after selection, long before the
  // write is sent, so they need no forwarding
  logic [N_RECORD-1:0][3:0][ID_W-1:0] record_slot_id;

  always_ff @(posedge clk) begin
    ack_ids <= record_slot_id[ak_record];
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
  logic [POS_W:0]         booked;
  logic [POS_W:0]         occupied;
  logic                   region_rst_n;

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
    logic [ID_W-1:0]    owner;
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
  assign selected.owner    = ready_owner[select_bank];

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

  assign request_starts = !current_valid || (current_id != request.owner);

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
  logic                   counted_header;
  logic [2:0]             counted_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_header <= 1'b0;
      counted_group  <= '0;
    end else begin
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
        current_id    <= request.owner;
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
    read_owner    <= request.owner;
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

  // The CRC is linear, so each half of the line gets its own tree and the
  // halves are combined only when the header line is formed. The zero-data
  // CRC cancels the offset that both halves carry.
  logic [31:0] check_crc_low;
  logic [31:0] check_crc_high;
  logic [31:0] crc_offset;

  plog_crc32c #(
    .BYTES(64)
  ) u_crc_low (
    .data({256'd0, check_data[255:0]}),
    .crc (check_crc_low)
  );

  plog_crc32c #(
    .BYTES(64)
  ) u_crc_high (
    .data({check_data[511:256], 256'd0}),
    .crc (check_crc_high)
  );

  plog_crc32c #(
    .BYTES(64)
  ) u_crc_zero (
    .data(512'd0),
    .crc (crc_offset)
  );

  // Header line of the group: slot s in bits 128s+127 to 128s
  logic [3:0]             slot_filled;
  logic [3:0][63:0]       slot_word;
  logic [3:0][31:0]       slot_crc_low;
  logic [3:0][31:0]       slot_crc_high;
  logic [LINE_W-1:0]      header_line;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [31:0] crc;
      crc = slot_crc_low[slot] ^ slot_crc_high[slot] ^ crc_offset;
      header_line[128*slot +: 128] = slot_filled[slot] ? {crc, 32'd0, slot_word[slot]} : 128'd0;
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
      slot_word[check_slot]     <= check_word;
      slot_crc_low[check_slot]  <= check_crc_low;
      slot_crc_high[check_slot] <= check_crc_high;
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

  // The record state came with the acknowledge, so the match is local
  logic       ack_expected;
  logic [3:0] ack_persists;
  logic       ack_completes;
  logic [3:0] ack_slot_bit;
  logic [3:0] acked_after;
  logic       header_after;

  assign ack_slot_bit = 4'b0001 << ack_in_slot;

  always_comb begin
    if (ack_in_header) begin
      ack_expected = ack_busy && (ack_in_slot == 2'd0) && ack_header_sent && !ack_header_acked;
      ack_persists = ack_slot_valid & ack_data_acked;
      acked_after  = ack_data_acked;
      header_after = 1'b1;
    end else begin
      ack_expected = ack_busy && (|(ack_slot_valid & ~ack_data_acked & ack_slot_bit));
      ack_persists = ack_header_acked ? ack_slot_bit : 4'b0000;
      acked_after  = ack_data_acked | ack_slot_bit;
      header_after = ack_header_acked;
    end
    ack_completes = header_after && ((acked_after & ack_slot_valid) == ack_slot_valid);
  end

  // Owners leave decoded, so the transaction state counts without comparators
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      persist_mask         <= '0;
      persist_hit          <= '0;
      error_ack_unexpected <= 1'b0;
    end else begin
      persist_mask         <= (ack_in && ack_expected) ? ack_persists : 4'b0000;
      for (int slot = 0; slot < 4; slot++) begin
        persist_hit[slot] <= N_ID'(1) << ack_ids[slot];
      end
      error_ack_unexpected <= ack_in && !ack_expected;
    end
  end

  // Record updates from selection and acknowledge may touch one record
  always_comb begin
    for (int record = 0; record < N_RECORD; record++) begin
      logic accept;
      accept = ack_here[record] && ack_expected;

      busy_next[record]         = record_busy[record];
      slot_valid_next[record]   = record_slot_valid[record];
      data_acked_next[record]   = record_data_acked[record];
      header_sent_next[record]  = record_header_sent[record];
      header_acked_next[record] = record_header_acked[record];

      if (select_data && !group_open && (select_record == RECORD_W'(record))) begin
        busy_next[record]         = 1'b1;
        slot_valid_next[record]   = 4'b0001;
        data_acked_next[record]   = 4'b0000;
        header_sent_next[record]  = 1'b0;
        header_acked_next[record] = 1'b0;
      end else begin
        if (select_data && (select_record == RECORD_W'(record))) begin
          slot_valid_next[record] = record_slot_valid[record] | (4'b0001 << select_slot);
        end
        if (select_header && (group_record == RECORD_W'(record))) begin
          header_sent_next[record] = 1'b1;
        end
        if (accept && ack_in_header) begin
          header_acked_next[record] = 1'b1;
        end
        if (accept && !ack_in_header) begin
          data_acked_next[record] = record_data_acked[record] | ack_slot_bit;
        end
        if (accept && ack_completes) begin
          busy_next[record] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_busy         <= '0;
      record_slot_valid   <= '0;
      record_data_acked   <= '0;
      record_header_sent  <= '0;
      record_header_acked <= '0;
    end else begin
      record_busy         <= busy_next;
      record_slot_valid   <= slot_valid_next;
      record_data_acked   <= data_acked_next;
      record_header_sent  <= header_sent_next;
      record_header_acked <= header_acked_next;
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
  // Region tail and reservations
  // ---------------------------------------------------------------------------

  // Each applied entry reserves two lines. A data line uses one, and the
  // header line together with the group's unused lines returns the rest.
  logic [POS_W:0] reserve_add;
  logic [POS_W:0] reserve_return;

  assign reserve_add    = reserve_valid ? (POS_W+1)'(reserve_lines) : '0;
  assign reserve_return = counted_header ? (POS_W+1)'(counted_group - 3'd1) : '0;

  // A write to the region's registers restarts its tail and head at 0
  assign region_rst_n = rst_n && !cfg_restart;

  // The size is static while the slice is enabled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_last <= '0;
    end else begin
      size_last <= cfg_size - 1'b1;
    end
  end

  // The next position is kept ready, so a selection only moves it
  always_ff @(posedge clk) begin
    if (!region_rst_n) begin
      tail      <= '0;
      tail_next <= 24'd1;
    end else if (select_data || select_header) begin
      tail      <= tail_next;
      tail_next <= (tail_next == size_last) ? '0 : tail_next + 1'b1;
    end
  end

  // Free space counts from the head that the newest persistent record
  // carries, because recovery reads from there and the slice's own head runs
  // ahead of it. Booked lines (written or reserved) and the persistent head
  // are both counted in lines since reset, which keeps a full region apart
  // from an empty one. Free lines follow a reservation by three cycles. Ends
  // are applied at least six cycles apart, so the next End always sees it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      booked     <= '0;
      occupied   <= '0;
      free_lines <= '0;
    end else begin
      booked     <= booked + reserve_add - reserve_return;
      occupied   <= booked - persist_lines;
      free_lines <= (POS_W+1)'(cfg_size) - occupied;
    end
  end

  // An End with no entry here is done two cycles after it is applied
  logic            ended_valid;
  logic [ID_W-1:0] ended_id;
  logic            ended_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_valid     <= 1'b0;
      ended_id        <= '0;
      ended_zero      <= 1'b0;
      zero_done_valid <= 1'b0;
      zero_done_id    <= '0;
    end else begin
      ended_valid     <= reserve_valid;
      ended_id        <= reserve_id;
      ended_zero      <= (reserve_lines == '0);
      zero_done_valid <= ended_valid && ended_zero;
      zero_done_id    <= ended_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Region head
  // ---------------------------------------------------------------------------

  // Groups are written in End order, so the head is the start of the group
  // holding the first entry of the oldest transaction not yet truncated. A
  // scan over the 64 IDs finds it, and the head moves once a scan. Each
  // distance from the head takes two steps: a difference, then the wrap.
  localparam int SCAN_LAST = 72;

  logic [6:0]         scan_step;
  logic               scan_read_valid;
  logic [POS_W-1:0]   scan_read_position;
  logic               scan_difference_valid;
  logic [POS_W:0]     scan_difference;
  logic               scan_distance_valid;
  logic [POS_W-1:0]   scan_distance;
  logic [POS_W-1:0]   scan_minimum;
  logic [POS_W:0]     head_sum;
  logic [POS_W:0]     head_over;
  logic [POS_W:0]     reference_difference;
  logic [POS_W-1:0]   reference_distance;

  function automatic logic [POS_W-1:0] wrap_distance(input logic [POS_W:0]   difference,
                                                     input logic [POS_W-1:0] region_size);
    return difference[POS_W] ? difference[POS_W-1:0] + region_size : difference[POS_W-1:0];
  endfunction

  // The start of the open group, or the tail, taken once the head has moved
  always_ff @(posedge clk) begin
    if (!region_rst_n) begin
      reference_difference <= '0;
      reference_distance   <= '0;
    end else begin
      if (scan_step == 7'(SCAN_LAST - 1)) begin
        reference_difference <= {1'b0, group_open ? group_start : tail} - {1'b0, head};
      end
      if (scan_step == 7'(SCAN_LAST)) begin
        reference_distance <= wrap_distance(reference_difference, cfg_size);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!region_rst_n) begin
      scan_step             <= '0;
      scan_read_valid       <= 1'b0;
      scan_read_position    <= '0;
      scan_difference_valid <= 1'b0;
      scan_difference       <= '0;
      scan_distance_valid   <= 1'b0;
      scan_distance         <= '0;
      scan_minimum          <= '0;
      head_sum              <= '0;
      head_over             <= '0;
      head                  <= '0;
    end else begin
      scan_step <= (scan_step == 7'(SCAN_LAST)) ? 7'd0 : scan_step + 1'b1;

      scan_read_valid    <= (scan_step < 7'd64) && started[scan_step[5:0]];
      scan_read_position <= start_position[scan_step[5:0]];

      scan_difference_valid <= scan_read_valid;
      scan_difference       <= {1'b0, scan_read_position} - {1'b0, head};

      scan_distance_valid <= scan_difference_valid;
      scan_distance       <= wrap_distance(scan_difference, cfg_size);

      if (scan_step == 7'd0) begin
        scan_minimum <= reference_distance;
      end else if (scan_distance_valid && (scan_distance < scan_minimum)) begin
        scan_minimum <= scan_distance;
      end

      // Last distance is in by step 67
      if (scan_step == 7'd68) begin
        head_sum <= (POS_W+1)'(head) + (POS_W+1)'(scan_minimum);
      end
      if (scan_step == 7'd69) begin
        head_over <= head_sum - (POS_W+1)'(cfg_size);
      end
      if (scan_step == 7'd70) begin
        head <= head_over[POS_W] ? POS_W'(head_sum) : POS_W'(head_over);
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
