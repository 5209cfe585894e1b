// -----------------------------------------------------------------------------
// plog_commit.sv: commit and head records on log port 4
// -----------------------------------------------------------------------------

module plog_commit
  import plog_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           port_rst_n,

  // Configuration
  input  logic [LINE_A_W-1:0]            region_base,
  input  logic [POS_W-1:0]               region_size,
  input  logic [N_SLICE-1:0][POS_W-1:0]  slice_size,
  input  logic [N_PORT-1:0]              region_restart,

  // Slice regions, from the strip registers
  input  logic [N_SLICE-1:0][POS_W-1:0]  slice_head,
  input  logic [N_SLICE-1:0]             slice_write,
  output logic [N_SLICE-1:0][POS_W:0]    slice_persist,

  // Tracker
  input  logic                           begin_valid,
  input  logic [ID_W-1:0]                begin_id,
  input  logic [SEQ_W-1:0]               begin_seq,
  input  logic                           release_valid,
  input  logic [N_ID-1:0]                release_mask,
  input  logic [N_ID-1:0]                id_free,
  output logic                           commit_ack_valid,
  output logic [ID_W-1:0]                commit_ack_id,

  // Region 4 lines for accepted Ends
  input  logic                           end_reserve,
  output logic                           end_room,

  // Log port 4
  output logic                           lg_valid,
  output logic [LINE_W-1:0]              lg_data,
  output logic [LINE_A_W-1:0]            lg_addr,
  output logic [TAG_W-1:0]               lg_tag,
  input  logic                           lg_credit,
  input  logic                           ak_valid,
  input  logic [TAG_W-1:0]               ak_tag,

  // Status
  output logic [POS_W-1:0]               head,
  output logic                           idle,
  output logic                           error_ack_unexpected,

  // Record table
  output logic                           table_write,
  output logic [5:0]                     table_write_slot,
  output logic [127:0]                   table_write_data,
  output logic                           table_read,
  output logic [5:0]                     table_read_slot,
  input  logic [127:0]                   table_read_data
);

  // Progress counts lines since reset, so that positions in a region can
  // be compared across its wrap. 26 bits cover any two points in time that
  // are compared here, which lie less than 2^24 lines apart.
  localparam int PROG_W   = 26;
  localparam int FLIGHT   = 8;
  localparam int FLIGHT_W = 3;

  typedef logic [N_SLICE-1:0][PROG_W-1:0] progress_t;

  // ---------------------------------------------------------------------------
  // Head and write progress of the slice regions
  // ---------------------------------------------------------------------------

  logic [N_SLICE-1:0][POS_W-1:0] head_last;
  logic [N_SLICE-1:0][POS_W:0]   step_raw;
  logic [N_SLICE-1:0][POS_W-1:0] step;
  logic [N_SLICE-1:0][POS_W-1:0] head_stepped;
  logic [N_SLICE-1:0][POS_W-1:0] head_folded;
  progress_t                     progress;
  progress_t                     written;

  // A restarted slice region drops its head to 0 a few cycles after the
  // register write. Its steps are ignored for nine cycles, which covers that
  // delay, and every line written before counts as passed.
  logic [N_SLICE-1:0][7:0] restart_delay;
  logic [N_SLICE-1:0]      restarting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_delay <= '0;
    end else begin
      for (int slice = 0; slice < N_SLICE; slice++) begin
        restart_delay[slice] <= {restart_delay[slice][6:0], region_restart[slice]};
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < N_SLICE; slice++) begin
      restarting[slice] = region_restart[slice] || (|restart_delay[slice]);
    end
  end

  // The step of a head is taken modulo the region size: a negative raw
  // difference means the head wrapped to position 0. Three stages, one
  // adder each, with the head delayed alongside so that it matches the
  // progress that includes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_last    <= '0;
      step_raw     <= '0;
      step         <= '0;
      head_stepped <= '0;
      head_folded  <= '0;
      progress     <= '0;
      written      <= '0;
    end else begin
      for (int slice = 0; slice < N_SLICE; slice++) begin
        head_last[slice]    <= slice_head[slice];
        head_stepped[slice] <= head_last[slice];
        head_folded[slice]  <= head_stepped[slice];
        written[slice]      <= written[slice] + PROG_W'(slice_write[slice]);
        if (restarting[slice]) begin
          step_raw[slice] <= '0;
          step[slice]     <= '0;
          progress[slice] <= written[slice];
        end else begin
          step_raw[slice] <= {1'b0, slice_head[slice]} - {1'b0, head_last[slice]};
          step[slice]     <= step_raw[slice][POS_W-1:0] + (step_raw[slice][POS_W] ? slice_size[slice] : '0);
          progress[slice] <= progress[slice] + PROG_W'(step[slice]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence numbers
  // ---------------------------------------------------------------------------

  logic [N_ID-1:0][SEQ_W-1:0] id_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_seq <= '0;
    end else if (begin_valid) begin
      id_seq[begin_id] <= begin_seq;
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // Credits belong to the memory controller's buffers, so a BIST run,
  // which resets the rest of this block, keeps them.
  logic             credit_q;
  logic [TAG_W-1:0] credit_count;
  logic             issue;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      credit_q     <= 1'b0;
      credit_count <= '0;
    end else begin
      credit_q     <= lg_credit;
      credit_count <= credit_count + TAG_W'(credit_q) - TAG_W'(issue);
    end
  end

  // ---------------------------------------------------------------------------
  // Record ring and flight slots
  // ---------------------------------------------------------------------------

  // Records live in region 4 from their write until their retirement. Their
  // retirement data is held in the record table, one slot each, in ring
  // order. A write on the port takes a flight slot, whose number is its tag.
  logic [6:0]                         ring_write;
  logic [6:0]                         ring_filled;
  logic [6:0]                         ring_read;
  logic [6:0]                         ring_count;
  logic [6:0]                         lines_used;

  logic [FLIGHT-1:0]                  flight_valid;
  logic [FLIGHT-1:0]                  flight_head;
  logic [FLIGHT-1:0][ID_W-1:0]        flight_id;
  logic [FLIGHT-1:0][5:0]             flight_slot;
  logic [FLIGHT-1:0]                  flight_capture;
  progress_t [FLIGHT-1:0]             flight_progress;

  assign ring_count = ring_write - ring_read;

  // ---------------------------------------------------------------------------
  // Record selection
  // ---------------------------------------------------------------------------

  logic [N_ID-1:0]     pending;
  logic [ID_W-1:0]     pick_id;
  logic [N_ID-1:0]     pick_onehot;
  logic [FLIGHT_W-1:0] free_slot;
  logic                flight_full;
  logic                can_issue;
  logic                commit_pick;
  logic                head_pick;
  logic                head_wanted;

  always_comb begin
    pick_id = '0;
    for (int id = N_ID - 1; id >= 0; id--) begin
      if (pending[id]) begin
        pick_id = ID_W'(id);
      end
    end
    free_slot = '0;
    for (int slot = FLIGHT - 1; slot >= 0; slot--) begin
      if (!flight_valid[slot]) begin
        free_slot = FLIGHT_W'(slot);
      end
    end
  end

  assign flight_full = &flight_valid;
  assign can_issue   = (credit_count != '0) && !flight_full;

  // A released transaction already holds a reserved line
  assign commit_pick = can_issue && (|pending) && (ring_count < 7'd64);
  assign head_pick   = can_issue && !commit_pick && head_wanted && (lines_used < 7'd64);
  assign issue       = commit_pick || head_pick;

  always_comb begin
    for (int id = 0; id < N_ID; id++) begin
      pick_onehot[id] = commit_pick && (pick_id == ID_W'(id));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending | (release_valid ? release_mask : '0)) & ~pick_onehot;
    end
  end

  logic                build_valid;
  logic                build_head;
  logic [ID_W-1:0]     build_id;
  logic [FLIGHT_W-1:0] build_flight;
  logic [5:0]          build_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid  <= 1'b0;
      build_head   <= 1'b0;
      build_id     <= '0;
      build_flight <= '0;
      build_slot   <= '0;
      ring_write   <= '0;
      ring_filled  <= '0;
    end else begin
      build_valid  <= issue;
      build_head   <= head_pick;
      build_id     <= commit_pick ? pick_id : '0;
      build_flight <= free_slot;
      build_slot   <= ring_write[5:0];
      if (issue) begin
        ring_write <= ring_write + 7'd1;
      end
      if (build_valid) begin
        ring_filled <= ring_filled + 7'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record build
  // ---------------------------------------------------------------------------

  logic [POS_W-1:0]    tail;
  logic [POS_W-1:0]    region_last;

  // The size is static while enabled, so its last position is registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_last <= '0;
    end else begin
      region_last <= region_size - 1'b1;
    end
  end

  // Only the fields that vary are registered. The rest of the 64 bytes is
  // zero by the record format.
  typedef struct packed {
    logic                            head_record;
    logic [ID_W-1:0]                 id;
    logic [SEQ_W-1:0]                seq;
    logic [N_PORT-1:0][POS_W-1:0]    heads;
  } fields_t;

  function automatic logic [479:0] body_of(input fields_t fields);
    logic [479:0] body;
    body          = '0;
    body[15:0]    = fields.seq;
    body[21:16]   = fields.id;
    body[31:24]   = fields.head_record ? REC_HEADS : REC_COMMIT;
    body[87:64]   = fields.heads[0];
    body[119:96]  = fields.heads[1];
    body[151:128] = fields.heads[2];
    body[183:160] = fields.heads[3];
    body[215:192] = fields.heads[4];
    return body;
  endfunction

  fields_t build_fields;

  assign build_fields.head_record = build_head;
  assign build_fields.id          = build_id;
  assign build_fields.seq         = build_head ? '0 : id_seq[build_id];
  assign build_fields.heads       = {head, head_folded[3], head_folded[2], head_folded[1], head_folded[0]};

  // Ring entry: write progress of every slice region, ID, type
  assign table_write      = build_valid;
  assign table_write_slot = build_slot;
  assign table_write_data = {17'b0, build_head, build_id,
                             written[3], written[2], written[1], written[0]};

  logic                crc_valid;
  fields_t             crc_fields;
  logic [LINE_A_W-1:0] crc_addr;
  logic [FLIGHT_W-1:0] crc_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_valid  <= 1'b0;
      crc_fields <= '0;
      crc_addr   <= '0;
      crc_tag    <= '0;
      tail       <= '0;
    end else begin
      crc_valid  <= build_valid;
      crc_fields <= build_fields;
      crc_addr   <= region_base + LINE_A_W'(tail);
      crc_tag    <= build_flight;
      if (region_restart[4]) begin
        tail <= '0;
      end else if (build_valid) begin
        tail <= (tail >= region_last) ? '0 : tail + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // CRC and port register
  // ---------------------------------------------------------------------------

  logic [31:0] record_crc;
  fields_t             port_fields;
  logic [31:0]         port_crc;
  logic [FLIGHT_W-1:0] port_tag;

  plog_crc32c #(
    .BYTES(60)
  ) u_crc (
    .data(body_of(crc_fields)),
    .crc (record_crc)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lg_valid    <= 1'b0;
      port_fields <= '0;
      port_crc    <= '0;
      lg_addr     <= '0;
      port_tag    <= '0;
    end else begin
      lg_valid    <= crc_valid;
      port_fields <= crc_fields;
      port_crc    <= record_crc;
      lg_addr     <= crc_addr;
      port_tag    <= crc_tag;
    end
  end

  assign lg_data = {port_crc, body_of(port_fields)};
  assign lg_tag  = TAG_W'(port_tag);

  // ---------------------------------------------------------------------------
  // Acknowledges
  // ---------------------------------------------------------------------------

  logic                ak_valid_q;
  logic [TAG_W-1:0]    ak_tag_q;
  logic [FLIGHT_W-1:0] ak_slot;
  logic                ak_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ak_valid_q <= 1'b0;
      ak_tag_q   <= '0;
    end else begin
      ak_valid_q <= ak_valid;
      ak_tag_q   <= ak_tag;
    end
  end

  assign ak_slot = ak_tag_q[FLIGHT_W-1:0];
  assign ak_hit  = ak_valid_q && (ak_tag_q[TAG_W-1:FLIGHT_W] == '0) && flight_valid[ak_slot];

  always_comb begin
    for (int slot = 0; slot < FLIGHT; slot++) begin
      flight_capture[slot] = build_valid && (build_flight == FLIGHT_W'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid    <= '0;
      flight_head     <= '0;
      flight_id       <= '0;
      flight_slot     <= '0;
      flight_progress <= '0;
    end else begin
      for (int slot = 0; slot < FLIGHT; slot++) begin
        if (issue && (free_slot == FLIGHT_W'(slot))) begin
          flight_valid[slot] <= 1'b1;
        end else if (ak_hit && (ak_slot == FLIGHT_W'(slot))) begin
          flight_valid[slot] <= 1'b0;
        end
        if (flight_capture[slot]) begin
          flight_head[slot]     <= build_head;
          flight_id[slot]       <= build_id;
          flight_slot[slot]     <= build_slot;
          flight_progress[slot] <= progress;
        end
      end
    end
  end

  logic      acked_valid;
  logic      acked_head;
  logic [ID_W-1:0] acked_id;
  progress_t acked_progress;
  progress_t persist_progress;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked_valid          <= 1'b0;
      acked_head           <= 1'b0;
      acked_id             <= '0;
      acked_progress       <= '0;
      error_ack_unexpected <= 1'b0;
    end else begin
      acked_valid          <= ak_hit;
      acked_head           <= flight_head[ak_slot];
      acked_id             <= flight_id[ak_slot];
      acked_progress       <= flight_progress[ak_slot];
      error_ack_unexpected <= ak_valid_q && !ak_hit;
    end
  end

  // Records may be acknowledged out of order, so keep the newest heads
  logic [N_SLICE-1:0][PROG_W-1:0] persist_gain;

  always_comb begin
    for (int slice = 0; slice < N_SLICE; slice++) begin
      persist_gain[slice] = acked_progress[slice] - persist_progress[slice];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      persist_progress <= '0;
      commit_ack_valid <= 1'b0;
      commit_ack_id    <= '0;
    end else begin
      for (int slice = 0; slice < N_SLICE; slice++) begin
        if (restarting[slice]) begin
          persist_progress[slice] <= written[slice];
        end else if (acked_valid && !persist_gain[slice][PROG_W-1]) begin
          persist_progress[slice] <= acked_progress[slice];
        end
      end
      commit_ack_valid <= acked_valid && !acked_head;
      commit_ack_id    <= acked_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Retirement of the oldest record
  // ---------------------------------------------------------------------------

  logic                  oldest_reading;
  logic                  oldest_loaded;
  logic                  oldest_head;
  logic [ID_W-1:0]       oldest_id;
  progress_t             oldest_target;
  logic                  retire;

  // The top 17 bits of the second file are not used by the ring entry
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]           table_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  assign table_spare = table_read_data[127:111];

  // Read only slots already written, since a read on the edge of the
  // write returns the old word
  assign table_read      = (ring_filled != ring_read) && !oldest_loaded && !oldest_reading;
  assign table_read_slot = ring_read[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_reading    <= 1'b0;
      oldest_loaded     <= 1'b0;
      oldest_head       <= 1'b0;
      oldest_id         <= '0;
      oldest_target     <= '0;
    end else begin
      oldest_reading <= table_read;
      if (oldest_reading) begin
        oldest_loaded     <= 1'b1;
        oldest_head       <= table_read_data[110];
        oldest_id         <= table_read_data[109:104];
        oldest_target     <= table_read_data[103:0];
      end else if (retire) begin
        oldest_loaded <= 1'b0;
      end
    end
  end

  // An ID is reused only once it is free, so of its records in the ring
  // only the latest can belong to a use that is not yet truncated. That
  // record stays live until the ID is free again.
  logic [N_ID-1:0]      latest_live;
  logic [N_ID-1:0][5:0] latest_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latest_live <= '0;
    end else begin
      for (int id = 0; id < N_ID; id++) begin
        if (build_valid && !build_head && (build_id == ID_W'(id))) begin
          latest_live[id] <= 1'b1;
        end else if (id_free[id]) begin
          latest_live[id] <= 1'b0;
        end
      end
    end
  end

  // Slots are read only where the live bit is set
  always_ff @(posedge clk) begin
    if (build_valid && !build_head) begin
      latest_slot[build_id] <= build_slot;
    end
  end

  // Checks, one cycle behind the loaded record. Every input only moves
  // towards retirement, so a check one cycle old is never too early.
  logic [N_SLICE-1:0] pass_persist;
  logic [N_SLICE-1:0] pass_current;
  logic               oldest_in_flight;
  logic               check_valid;
  logic               check_head;
  logic               check_truncated;
  logic               check_persist;
  logic               check_current;
  logic               check_in_flight;

  progress_t persist_margin;
  progress_t current_margin;

  always_comb begin
    for (int slice = 0; slice < N_SLICE; slice++) begin
      persist_margin[slice] = persist_progress[slice] - oldest_target[slice];
      current_margin[slice] = progress[slice] - oldest_target[slice];
      pass_persist[slice]   = !persist_margin[slice][PROG_W-1];
      pass_current[slice]   = !current_margin[slice][PROG_W-1];
    end
    oldest_in_flight = 1'b0;
    for (int slot = 0; slot < FLIGHT; slot++) begin
      if (flight_valid[slot] && (flight_slot[slot] == ring_read[5:0])) begin
        oldest_in_flight = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid     <= 1'b0;
      check_head      <= 1'b0;
      check_truncated <= 1'b0;
      check_persist   <= 1'b0;
      check_current   <= 1'b0;
      check_in_flight <= 1'b0;
    end else begin
      check_valid     <= oldest_loaded && !retire;
      check_head      <= oldest_head;
      check_truncated <= !latest_live[oldest_id] || (latest_slot[oldest_id] != ring_read[5:0]);
      check_persist   <= &pass_persist;
      check_current   <= &pass_current;
      check_in_flight <= oldest_in_flight;
    end
  end

  // A commit record leaves once its transaction is truncated and the
  // newest persistent record shows every region head past the lines
  // written up to its release. A head record leaves once persistent.
  assign retire = check_valid && (check_head ? !check_in_flight
                                             : (check_truncated && check_persist));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read <= '0;
    end else if (retire) begin
      ring_read <= ring_read + 7'd1;
    end
  end

  // Records kept across a restart of region 4 lie outside its new
  // positions, so they retire without moving the head
  logic [6:0] stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      stale <= '0;
    end else if (region_restart[4]) begin
      head  <= '0;
      stale <= ring_count - 7'(retire);
    end else if (retire && (stale != '0)) begin
      stale <= stale - 7'd1;
    end else if (retire) begin
      head  <= (head >= region_last) ? '0 : head + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Region 4 reservations
  // ---------------------------------------------------------------------------

  // Every accepted End reserves a line, which its commit record takes over
  // when issued. Ends may take all lines but one, and the last is left for a
  // head record. Without it, commit records waiting on the heads could fill
  // the ring, and no head record could be written to retire them.
  logic [6:0] reserved;
  logic [6:0] lines_next;

  assign lines_used = ring_count + reserved;
  assign lines_next = lines_used + 7'(end_reserve) + 7'(head_pick) - 7'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      end_room <= 1'b0;
    end else begin
      reserved <= reserved + 7'(end_reserve) - 7'(commit_pick);
      end_room <= (lines_next < 7'd63);
    end
  end

  // ---------------------------------------------------------------------------
  // Head record request
  // ---------------------------------------------------------------------------

  // A head record is written when the oldest commit record waits only on
  // the heads, or whenever a slice head has passed the one that the newest
  // persistent record carries, so that a slice that waits for space gets it.
  // The second case leaves region 4's last line to the first: a head record
  // behind the oldest record cannot retire before it. Wait three quiet cycles
  // after the last acknowledge, so that the persistent heads and the checks
  // above have caught up with it.
  logic [2:0] quiet;
  logic       behind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet  <= '0;
      behind <= 1'b0;
    end else begin
      quiet  <= {quiet[1:0], !(|flight_valid) && !acked_valid};
      behind <= (progress != persist_progress);
    end
  end

  assign head_wanted = (&quiet) && !(|flight_valid)
                    && ((check_valid && !check_head && check_truncated && !check_persist && check_current)
                        || (behind && (lines_used < 7'd63)));

  always_comb begin
    for (int slice = 0; slice < N_SLICE; slice++) begin
      slice_persist[slice] = persist_progress[slice][POS_W:0];
    end
  end

  assign idle = !(|flight_valid);

endmodule
