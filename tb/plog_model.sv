// -----------------------------------------------------------------------------
// plog_model.sv: transaction-level reference model of the logger
// -----------------------------------------------------------------------------

package plog_model_pkg;

  typedef logic [511:0] line_data_t;

  localparam int SLICES        = 4;
  localparam int PORTS         = 5;
  localparam int IDS           = 64;
  localparam int RELEASE_LIMIT = 10;
  localparam int RECORDS_KEPT  = 64;

  // A commit record counts the lines of regions 0 to 3 written at least
  // this many cycles before its own write on log port 4
  localparam int RECORD_COUNT_LAG = 3;

  // Arrays of queues and associative arrays are given a power-of-two number
  // of slots, because Verilator mixes up the elements of such an array with
  // five slots when they are indexed by a variable.
  localparam int PORT_SLOTS    = 8;

  // ERROR bits
  localparam int ERR_BEGIN_OPEN     = 0;
  localparam int ERR_END_NOT_OPEN   = 1;
  localparam int ERR_WB_UNEXPECTED  = 2;
  localparam int ERR_ACK_UNEXPECTED = 3;
  localparam int ERR_STORE_NO_PRIOR = 4;
  localparam int ERR_PRIOR_UNPAIRED = 5;
  localparam int ERR_PRIOR_ON_HELD  = 6;
  localparam int ERR_BIST_REFUSED   = 7;

  // Entry and record types
  localparam int KIND_UNDO = 1;
  localparam int KIND_REDO = 2;
  localparam logic [7:0] RECORD_COMMIT = 8'h01;
  localparam logic [7:0] RECORD_HEAD   = 8'h02;

  typedef enum int {
    ID_FREE,
    ID_OPEN,
    ID_ENDED,
    ID_RELEASED,
    ID_TRUNCATING
  } id_state_e;

  typedef enum int {
    WRITE_DATA,
    WRITE_HEADER,
    WRITE_RECORD
  } write_kind_e;

  // ===========================================================================
  // CRC-32C and byte merge
  // ===========================================================================

  function automatic logic [31:0] crc32c(line_data_t data, int bytes);
    /*verilator no_inline_task*/
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < bytes; i++) begin
      crc = crc ^ {24'h0, data[8*i +: 8]};
      for (int b = 0; b < 8; b++) begin
        if (crc[0]) begin
          crc = (crc >> 1) ^ 32'h82F6_3B78;
        end else begin
          crc = crc >> 1;
        end
      end
    end
    return ~crc;
  endfunction

  function automatic line_data_t merge_bytes(line_data_t old_value, line_data_t data, logic [63:0] mask);
    /*verilator no_inline_task*/
    line_data_t result;
    result = old_value;
    for (int i = 0; i < 64; i++) begin
      if (mask[i]) begin
        result[8*i +: 8] = data[8*i +: 8];
      end
    end
    return result;
  endfunction

  function automatic int first_byte_difference(line_data_t left, line_data_t right);
    /*verilator no_inline_task*/
    for (int i = 0; i < 64; i++) begin
      if (left[8*i +: 8] !== right[8*i +: 8]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // ===========================================================================
  // Model objects
  // ===========================================================================

  typedef class model_entry;
  typedef class model_group;
  typedef class model_record;

  class model_txn;
    int          id;
    int          seq;
    id_state_e   state;
    longint      begin_cycle;
    longint      end_cycle;
    longint      complete_cycle;
    longint      release_from;
    longint      release_cycle;
    longint      truncate_cycle;
    bit          complete;
    bit          commit_written;
    bit          commit_acked;
    bit          wb_done[SLICES];
    int          persistent_count;
    logic [SLICES-1:0] slices_used;
    bit          unreadable_flagged;
    model_entry  entries[$];
    longint      lines[$];

    function new(int id, int seq, longint now);
      this.id          = id;
      this.seq         = seq;
      this.state       = ID_OPEN;
      this.begin_cycle = now;
      this.slices_used = '0;
      foreach (wb_done[k]) wb_done[k] = 1'b0;
    endfunction

    function bit truncated();
      return state == ID_TRUNCATING || state == ID_FREE;
    endfunction
  endclass

  class model_write;
    int           port;
    longint       position;
    logic [39:0]  address;
    int           tag;
    line_data_t   data;
    longint       cycle;
    bit           acked;
    longint       ack_cycle;
    write_kind_e  kind;
    model_entry   entry;
    model_group   group;
    model_record  record;
  endclass

  class model_entry;
    model_txn    txn;
    int          slice;
    logic [39:0] line;
    int          kind;
    line_data_t  data;
    bit          written;
    bit          persistent;
    model_write  data_write;
    model_write  header_write;
  endclass

  class model_group;
    int          slice;
    longint      first_position;
    longint      header_position;
    model_entry  entries[$];

    function bit freed();
      foreach (entries[i]) begin
        if (!entries[i].txn.truncated()) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction
  endclass

  class model_record;
    longint    position;
    bit        is_commit;
    model_txn  txn;
    longint    head[PORTS];
    longint    counted[SLICES];
    bit        acked;
    longint    write_cycle;
  endclass

  class model_way;
    model_txn    txn;
    model_entry  undo;
    model_entry  redo;
  endclass

  // ===========================================================================
  // Logger model
  // ===========================================================================

  class plog_model;

    longint      now;
    int          errors;
    int          checks;
    bit          verbose;

    // Registers
    bit          enable;
    logic [39:0] region_base[PORTS];
    longint      region_size[PORTS];
    logic [7:0]  error_flags;
    logic [7:0]  error_maybe;
    int          next_seq;

    // Transactions and line tables
    model_txn    txn[IDS];
    model_way    ways[longint];
    model_entry  ready[longint];
    bit          prior_waiting[SLICES];
    line_data_t  prior_data[SLICES];
    logic [39:0] prior_line[SLICES];
    int          prior_id[SLICES];
    bit          channel_fresh[SLICES];
    model_txn    no_prior_holders[$];

    // Log ports and regions. Positions count the lines written since reset,
    // and a region's position 0 lies at region_start.
    longint      tail[PORTS];
    longint      region_start[PORTS];
    longint      record_head[PORTS];
    longint      register_head[PORTS];
    model_write  position_write[PORT_SLOTS][longint];
    model_write  pending_data[SLICES][$];
    model_write  outstanding[PORT_SLOTS][int];
    longint      credits[PORTS];
    longint      writes[PORTS];
    model_record records[$];
    model_record newest_acked;
    longint      last_truncate_cycle;

    // Figures
    int          release_latency_max;
    int          group_sizes[5];
    longint      releases;
    longint      entries_persistent;
    longint      commits;

    function new();
      errors = 0;
      checks = 0;
      verbose = 1'b0;
      release_latency_max = 0;
      releases = 0;
      entries_persistent = 0;
      commits = 0;
      foreach (group_sizes[n]) group_sizes[n] = 0;
      core_reset();
    endfunction

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------

    function void fail(string message);
      errors++;
      $display("MISMATCH cycle %0d: %s", now, message);
      $error("%s", message);
    endfunction

    function void set_error(int bit_index);
      error_flags[bit_index] = 1'b1;
    endfunction

    // -------------------------------------------------------------------------
    // Reset and BIST
    // -------------------------------------------------------------------------

    function void clear_state();
      foreach (txn[i]) begin
        txn[i] = null;
      end
      ways.delete();
      ready.delete();
      records.delete();
      newest_acked = null;
      last_truncate_cycle = 0;
      next_seq = 0;
      no_prior_holders.delete();
      for (int k = 0; k < SLICES; k++) begin
        prior_waiting[k] = 1'b0;
        channel_fresh[k] = 1'b1;
        pending_data[k].delete();
      end
      for (int p = 0; p < PORTS; p++) begin
        tail[p] = 0;
        region_start[p] = 0;
        record_head[p] = 0;
        register_head[p] = 0;
        position_write[p].delete();
        outstanding[p].delete();
        credits[p] = 0;
        writes[p] = 0;
      end
    endfunction

    function void core_reset();
      clear_state();
      enable = 1'b0;
      error_flags = 8'h00;
      error_maybe = 8'h00;
      for (int p = 0; p < PORTS; p++) begin
        region_base[p] = '0;
        region_size[p] = 0;
      end
    endfunction

    // Registers and log port credits are kept over a BIST run
    function void bist_end();
      longint kept_credits[PORTS];
      for (int p = 0; p < PORTS; p++) kept_credits[p] = credits[p] - writes[p];
      clear_state();
      for (int p = 0; p < PORTS; p++) credits[p] = kept_credits[p];
    endfunction

    // A write to a region's registers restarts its tail and head at
    // position 0
    function void write_region(int r, int field, logic [31:0] value);
      case (field)
        0: region_base[r][31:0]  = value;
        1: region_base[r][39:32] = value[7:0];
        2: region_size[r]        = longint'(value[23:0]);
        default: return;
      endcase
      region_start[r] = tail[r];
      record_head[r] = tail[r];
      register_head[r] = tail[r];
    endfunction

    function longint region_offset(int p, longint position);
      if (region_size[p] == 0) return 0;
      return (position - region_start[p]) % region_size[p];
    endfunction

    // Head of a region in the newest persistent record. A head carried from
    // before the region restarted counts as its new position 0.
    function longint persistent_head(int p);
      if (newest_acked == null || newest_acked.head[p] < region_start[p]) return region_start[p];
      return newest_acked.head[p];
    endfunction

    // -------------------------------------------------------------------------
    // Transaction channel
    // -------------------------------------------------------------------------

    function void tx_accept(bit is_end, int id);
      model_txn t;
      t = txn[id];
      checks++;
      if (verbose) $display("TRACE %0d tx %s %0d", now, is_end ? "end" : "begin", id);
      if (!is_end) begin
        if (t != null && t.state == ID_OPEN) begin
          set_error(ERR_BEGIN_OPEN);
          return;
        end
        if (t != null && (t.state == ID_ENDED || t.state == ID_RELEASED)) begin
          fail($sformatf("Begin for ID %0d accepted while the ID is %s, not free", id, t.state.name()));
          return;
        end
        txn[id] = new(id, next_seq, now);
        next_seq = (next_seq + 1) & 16'hFFFF;
        return;
      end
      if (t == null || t.state != ID_OPEN) begin
        set_error(ERR_END_NOT_OPEN);
        return;
      end
      if (!record_line_free()) begin
        fail($sformatf("End for ID %0d accepted with %0d region 4 records kept and %0d reserved, so no line is left for its commit record (region 4 of %0d lines, at most %0d records)",
                       id, region_lines_live(4), commits_reserved(), region_size[4], RECORDS_KEPT));
      end
      t.state = ID_ENDED;
      t.end_cycle = now;
      foreach (t.entries[i]) begin
        ready[entry_key(t.entries[i].slice, id, t.entries[i].line, t.entries[i].kind)] = t.entries[i];
      end
      if (t.entries.size() == 0) begin
        t.complete = 1'b1;
        t.complete_cycle = -1;
      end
    endfunction

    // Lines of a region from the first live position to the tail. Freed
    // lines at the head count as passed at once, so the logger can only
    // hold more.
    function longint region_lines_live(int p);
      longint first;
      if (region_size[p] == 0) return 0;
      first = tail[p] - region_start[p] > region_size[p] ? tail[p] - region_size[p] : region_start[p];
      for (longint q = first; q < tail[p]; q++) begin
        if (!position_free(p, q)) return tail[p] - q;
      end
      return 0;
    endfunction

    function int commits_reserved();
      int count;
      count = 0;
      foreach (txn[i]) begin
        if (txn[i] != null && (txn[i].state == ID_ENDED || txn[i].state == ID_RELEASED) && !txn[i].commit_written) count++;
      end
      return count;
    endfunction

    // An End needs a line for its commit record beside the line that is kept
    // for a head record. The logger keeps at most 64 records, so a region 4
    // larger than that counts as 64 lines.
    function bit record_line_free();
      longint lines;
      if (region_size[4] == 0) return 1'b1;
      lines = region_size[4] < RECORDS_KEPT ? region_size[4] : RECORDS_KEPT;
      return region_lines_live(4) + longint'(commits_reserved()) + 2 <= lines;
    endfunction

    function longint entry_key(int slice, int id, logic [39:0] line, int kind);
      return (longint'(slice) << 50) | (longint'(kind) << 46) | (longint'(id) << 40) | longint'(line);
    endfunction

    function longint way_key(int slice, logic [39:0] line);
      return (longint'(slice) << 40) | longint'(line);
    endfunction

    // -------------------------------------------------------------------------
    // Store channels
    // -------------------------------------------------------------------------

    function void store_accept(int k, bit prior, line_data_t data, logic [63:0] mask, logic [39:0] line, int id);
      bit fresh;
      checks++;
      if (verbose) $display("TRACE %0d st%0d prior %b line %h id %0d", now, k, prior, line, id);
      fresh = channel_fresh[k];
      channel_fresh[k] = 1'b0;

      // New bytes as the first transfer after a reset find no line held, so
      // they are dropped whether or not their ID is open again
      if (fresh && !prior && (txn[id] == null || txn[id].state != ID_OPEN)) begin
        set_error(ERR_STORE_NO_PRIOR);
        return;
      end

      if (prior_waiting[k]) begin
        prior_waiting[k] = 1'b0;
        if (!prior && line == prior_line[k] && id == prior_id[k]) begin
          open_store(k, prior_data[k], data, mask, line, id);
          return;
        end
        set_error(ERR_PRIOR_UNPAIRED);
      end
      if (prior) begin
        prior_waiting[k] = 1'b1;
        prior_data[k] = data;
        prior_line[k] = line;
        prior_id[k] = id;
        return;
      end
      plain_store(k, data, mask, line, id);
    endfunction

    function void open_store(int k, line_data_t prior_value, line_data_t data, logic [63:0] mask, logic [39:0] line, int id);
      model_txn t;
      model_way w;
      model_entry undo;
      model_entry redo;
      t = txn[id];
      if (t == null || t.state != ID_OPEN) begin
        fail($sformatf("bench: store to line %h in slice %0d for ID %0d, which is not open", line, k, id));
        return;
      end
      if (ways.exists(way_key(k, line))) begin
        w = ways[way_key(k, line)];
        if (w.txn == t) begin
          set_error(ERR_PRIOR_ON_HELD);
          w.redo.data = merge_bytes(w.redo.data, data, mask);
          return;
        end
        if (w.txn.state == ID_OPEN || w.txn.state == ID_ENDED) begin
          fail($sformatf("bench: line %h in slice %0d offered to ID %0d while ID %0d holds it", line, k, id, w.txn.id));
          return;
        end
      end
      undo = new;
      undo.txn = t;
      undo.slice = k;
      undo.line = line;
      undo.kind = KIND_UNDO;
      undo.data = prior_value;
      redo = new;
      redo.txn = t;
      redo.slice = k;
      redo.line = line;
      redo.kind = KIND_REDO;
      redo.data = merge_bytes(prior_value, data, mask);
      w = new;
      w.txn = t;
      w.undo = undo;
      w.redo = redo;
      ways[way_key(k, line)] = w;
      t.entries.push_back(undo);
      t.entries.push_back(redo);
      t.lines.push_back(way_key(k, line));
      t.slices_used[k] = 1'b1;
    endfunction

    function void plain_store(int k, line_data_t data, logic [63:0] mask, logic [39:0] line, int id);
      model_txn t;
      model_way w;
      t = txn[id];
      if (t == null || t.state != ID_OPEN) begin
        fail($sformatf("bench: store to line %h in slice %0d for ID %0d, which is not open", line, k, id));
        return;
      end
      if (ways.exists(way_key(k, line))) begin
        w = ways[way_key(k, line)];
        if (w.txn == t) begin
          w.redo.data = merge_bytes(w.redo.data, data, mask);
          return;
        end

        // A store without its prior waits for the line's holder to be
        // truncated, and is flagged only then
        if (w.txn.state == ID_OPEN || w.txn.state == ID_ENDED) begin
          fail($sformatf("bench: line %h in slice %0d offered to ID %0d while ID %0d holds it", line, k, id, w.txn.id));
          return;
        end
        no_prior_holders.push_back(w.txn);
        return;
      end
      set_error(ERR_STORE_NO_PRIOR);
    endfunction

    // -------------------------------------------------------------------------
    // Log ports
    // -------------------------------------------------------------------------

    function void credit(int port);
      credits[port]++;
    endfunction

    function void log_write(int port, logic [39:0] address, int tag, line_data_t data);
      model_write w;
      longint position;
      logic [39:0] expected;
      checks++;
      if (verbose) $display("TRACE %0d lg%0d addr %h tag %0d data %h", now, port, address, tag, data[63:0]);
      writes[port]++;
      if (writes[port] > credits[port]) begin
        fail($sformatf("log port %0d: write %0d sent with only %0d credits returned", port, writes[port], credits[port]));
      end
      if (outstanding[port].exists(tag)) begin
        fail($sformatf("log port %0d: tag %0d reused before its acknowledge", port, tag));
      end
      if (region_size[port] == 0) begin
        fail($sformatf("log port %0d: write while the region has no size", port));
        return;
      end
      position = tail[port];
      tail[port]++;
      if (address - region_base[port] >= 40'(region_size[port])) begin
        fail($sformatf("log port %0d: line %h written outside region %0d, which holds lines %h to %h",
                       port, address, port, region_base[port], region_base[port] + 40'(region_size[port] - 1)));
      end
      expected = region_base[port] + 40'(region_offset(port, position));
      if (address !== expected) begin
        fail($sformatf("log port %0d: address %h, expected %h (position %0d of region %0d)",
                       port, address, expected, region_offset(port, position), port));
      end
      if (position - region_start[port] >= region_size[port]) begin
        if (!position_free(port, position - region_size[port])) begin
          fail($sformatf("log port %0d: position %0d overwritten while it is live", port, region_offset(port, position)));
        end

        // Recovery reads region 4 from the head of the newest persistent
        // record, so no record may be written over a line from there on
        if (port == 4 && position - region_size[port] >= persistent_head(port)) begin
          fail($sformatf("log port 4: record written over position %0d of region 4, at or after the head %0d that the newest persistent record carries",
                         region_offset(port, position), region_offset(port, persistent_head(port))));
        end
      end
      w = new;
      w.port = port;
      w.position = position;
      w.address = address;
      w.tag = tag;
      w.data = data;
      w.cycle = now;
      position_write[port][position] = w;
      outstanding[port][tag] = w;
      if (port == 4) begin
        w.kind = WRITE_RECORD;
        parse_record(w);
        return;
      end
      if (pending_data[port].size() > 0 && looks_like_header(data, pending_data[port].size())) begin
        w.kind = WRITE_HEADER;
        parse_header(port, w);
        return;
      end
      if (pending_data[port].size() == 4) begin
        fail($sformatf("log port %0d: four data lines not followed by a header line (position %0d)",
                       port, region_offset(port, position)));
        pending_data[port].delete();
      end
      w.kind = WRITE_DATA;
      pending_data[port].push_back(w);
    endfunction

    function bit looks_like_header(line_data_t data, int used);
      logic [127:0] slot;
      for (int s = 0; s < 4; s++) begin
        slot = data[128*s +: 128];
        if (s < used) begin
          if (slot[95:64] != 32'h0) return 1'b0;
          if (slot[47:46] != 2'd1 && slot[47:46] != 2'd2) return 1'b0;
        end else if (slot != 128'h0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // A group's lines lie at consecutive positions of its region, as read
    // from their addresses. Lines outside the region are reported by
    // log_write.
    function void group_position_check(int port, model_write header);
      model_write d;
      longint first;
      longint offset;
      int count;
      count = pending_data[port].size();
      first = longint'(pending_data[port][0].address - region_base[port]);
      for (int s = 0; s <= count; s++) begin
        d = s < count ? pending_data[port][s] : header;
        offset = longint'(d.address - region_base[port]);
        if (offset >= region_size[port]) return;
        if (offset != (first + s) % region_size[port]) begin
          fail($sformatf("log port %0d: group of %0d entries from position %0d is split, its line %0d lies at position %0d of a region of %0d lines",
                         port, count, first, s, offset, region_size[port]));
          return;
        end
      end
    endfunction

    function void parse_header(int port, model_write w);
      model_group g;
      model_entry e;
      model_write d;
      logic [127:0] slot;
      logic [39:0] line;
      int id;
      int kind;
      int seq;
      logic [31:0] crc;
      longint key;
      int byte_index;
      group_position_check(port, w);
      g = new;
      g.slice = port;
      g.first_position = pending_data[port][0].position;
      g.header_position = w.position;
      w.group = g;
      for (int s = 0; s < pending_data[port].size(); s++) begin
        d = pending_data[port][s];
        d.group = g;
        slot = w.data[128*s +: 128];
        line = slot[39:0];
        id = int'(slot[45:40]);
        kind = int'(slot[47:46]);
        seq = int'(slot[63:48]);
        crc = slot[127:96];
        if (crc !== crc32c(d.data, 64)) begin
          fail($sformatf("log port %0d: header slot %0d CRC %h, data line gives %h", port, s, crc, crc32c(d.data, 64)));
        end
        key = entry_key(port, id, line, kind);
        if (!ready.exists(key)) begin
          fail($sformatf("log port %0d: header slot %0d names line %h ID %0d type %0d, which is no ready entry",
                         port, s, line, id, kind));
          continue;
        end
        e = ready[key];
        ready.delete(key);
        if (seq != e.txn.seq) begin
          fail($sformatf("log port %0d: entry of ID %0d line %h carries SEQ %0d, expected %0d", port, id, line, seq, e.txn.seq));
        end
        if (d.data !== e.data) begin
          byte_index = first_byte_difference(d.data, e.data);
          fail($sformatf("log port %0d: %s data of ID %0d line %h differs from byte %0d (%h, expected %h)",
                         port, kind == KIND_UNDO ? "undo" : "redo", id, line, byte_index,
                         d.data[8*byte_index +: 8], e.data[8*byte_index +: 8]));
        end
        if (d.cycle <= e.txn.end_cycle) begin
          fail($sformatf("log port %0d: entry of ID %0d written before its End", port, id));
        end
        e.written = 1'b1;
        e.data_write = d;
        e.header_write = w;
        d.entry = e;
        g.entries.push_back(e);
      end
      group_sizes[g.entries.size()]++;
      pending_data[port].delete();
    endfunction

    function void parse_record(model_write w);
      model_record r;
      logic [511:0] d;
      logic [7:0] kind;
      int id;
      int seq;
      model_txn t;
      logic [23:0] heads[PORTS];
      d = w.data;
      r = new;
      r.position = w.position;
      r.write_cycle = now;
      w.record = r;
      records.push_back(r);
      if (d[511:480] !== crc32c(d, 60)) begin
        fail($sformatf("log port 4: record CRC %h, expected %h", d[511:480], crc32c(d, 60)));
      end
      if (d[23:22] != 0 || d[63:32] != 0 || d[95:88] != 0 || d[127:120] != 0 || d[159:152] != 0 || d[191:184] != 0 || d[479:216] != 0) begin
        fail("log port 4: a reserved field of a record is not zero");
      end
      kind = d[31:24];
      id = int'(d[21:16]);
      seq = int'(d[15:0]);
      for (int p = 0; p < PORTS; p++) begin
        heads[p] = d[64 + 32*p +: 24];
      end
      if (kind == RECORD_COMMIT) begin
        r.is_commit = 1'b1;
        for (int p = 0; p < SLICES; p++) r.counted[p] = lines_counted(p, now);
        t = txn[id];
        if (t == null || !t.complete || t.commit_written || !(t.state == ID_ENDED || t.state == ID_RELEASED)) begin
          fail($sformatf("log port 4: commit record of ID %0d, which has not completed or was committed already", id));
        end else begin
          r.txn = t;
          t.commit_written = 1'b1;
          commits++;
          if (seq != t.seq) begin
            fail($sformatf("log port 4: commit record of ID %0d carries SEQ %0d, expected %0d", id, seq, t.seq));
          end
        end
      end else if (kind == RECORD_HEAD) begin
        r.is_commit = 1'b0;
        if (id != 0 || seq != 0) begin
          fail("log port 4: head record with a nonzero ID or SEQ");
        end

        // A head record is written only while no other record is in flight
        if (outstanding[4].size() > 1) begin
          fail($sformatf("log port 4: head record written with %0d other records in flight", outstanding[4].size() - 1));
        end
      end else begin
        fail($sformatf("log port 4: record type %h", kind));
      end
      check_heads(heads, 1'b1, "record");
      for (int p = 0; p < PORTS; p++) begin
        r.head[p] = record_head[p];
      end
    endfunction

    // Map each head onto the count of lines written to its region. Of the
    // positions with that value between the last head seen by the same
    // observer and the tail, take the highest that passes only freed lines.
    // Records and register reads are separate observers because a record is
    // formed some cycles before it is written.
    function void check_heads(logic [23:0] heads[PORTS], bit from_record, string what);
      longint lower;
      longint candidate;
      longint position;
      longint live;
      for (int p = 0; p < PORTS; p++) begin
        if (region_size[p] == 0) continue;
        lower = from_record ? record_head[p] : register_head[p];
        if (longint'(heads[p]) >= region_size[p]) begin
          fail($sformatf("%s: head of region %0d is %0d, outside a region of %0d lines", what, p, heads[p], region_size[p]));
          continue;
        end
        candidate = tail[p] - (region_offset(p, tail[p]) - longint'(heads[p]) + region_size[p]) % region_size[p];
        if (candidate < lower) begin
          fail($sformatf("%s: head of region %0d at %0d is behind the head seen before (%0d)",
                         what, p, heads[p], region_offset(p, lower)));
          continue;
        end
        position = -1;
        live = -1;
        while (candidate >= lower) begin
          live = first_live(p, lower, candidate);
          if (live < 0) begin
            position = candidate;
            break;
          end
          candidate -= region_size[p];
        end
        if (position < 0) begin
          fail($sformatf("%s: head of region %0d at %0d passes live position %0d", what, p, heads[p], region_offset(p, live)));
          continue;
        end
        if (p < 4 && position < tail[p] && position_write[p].exists(position)) begin
          if (position_write[p][position].group != null && position_write[p][position].group.first_position != position) begin
            fail($sformatf("%s: head of region %0d at %0d is inside a group", what, p, heads[p]));
          end
        end
        if (from_record) begin
          record_head[p] = position;
        end else begin
          register_head[p] = position;
        end
      end
    endfunction

    function longint first_live(int p, longint from, longint to);
      for (longint q = from; q < to; q++) begin
        if (!position_free(p, q)) return q;
      end
      return -1;
    endfunction

    function bit position_free(int p, longint position);
      model_write w;
      if (position < region_start[p]) return 1'b1;
      if (!position_write[p].exists(position)) return 1'b0;
      w = position_write[p][position];
      if (p < 4) begin
        if (w.group == null) return 1'b0;
        return w.group.freed();
      end
      return record_retired(w.record);
    endfunction

    // Lines of region p that a record written in record_cycle counts
    function longint lines_counted(int p, longint record_cycle);
      longint count;
      count = tail[p];
      while (count > 0 && position_write[p].exists(count - 1) &&
             position_write[p][count - 1].cycle > record_cycle - RECORD_COUNT_LAG) begin
        count--;
      end
      return count;
    endfunction

    // A commit record is retired once its transaction is truncated and a
    // persistent record carries heads past every line that the record
    // counted, whether the transaction's own or not. Without entries only
    // the other transactions' lines hold it. A head record is retired once
    // it is acknowledged.
    function bit record_retired(model_record r);
      model_txn t;
      if (r == null) return 1'b0;
      if (!r.is_commit) return r.acked;
      t = r.txn;
      if (t == null) return 1'b1;
      if (!t.truncated()) return 1'b0;
      if (newest_acked == null) return 1'b0;
      for (int p = 0; p < SLICES; p++) begin
        if (persistent_head(p) < r.counted[p]) return 1'b0;
      end
      return 1'b1;
    endfunction

    function model_record commit_record(model_txn t);
      foreach (records[i]) begin
        if (records[i].is_commit && records[i].txn == t) return records[i];
      end
      return null;
    endfunction

    // -------------------------------------------------------------------------
    // Acknowledges, releases and writeback done
    // -------------------------------------------------------------------------

    function void ack(int port, int tag);
      model_write w;
      checks++;
      if (verbose) $display("TRACE %0d ak%0d tag %0d", now, port, tag);
      if (!outstanding[port].exists(tag)) begin
        set_error(ERR_ACK_UNEXPECTED);
        return;
      end
      w = outstanding[port][tag];
      outstanding[port].delete(tag);
      w.acked = 1'b1;
      w.ack_cycle = now;
      if (w.kind == WRITE_RECORD) begin
        record_acked(w.record);
      end else if (w.kind == WRITE_HEADER) begin
        foreach (w.group.entries[i]) begin
          if (w.group.entries[i].data_write.acked) persist(w.group.entries[i]);
        end
      end else if (w.entry != null) begin
        if (w.entry.header_write.acked) persist(w.entry);
      end
    endfunction

    function void persist(model_entry e);
      model_txn t;
      t = e.txn;
      e.persistent = 1'b1;
      entries_persistent++;
      t.persistent_count++;
      if (t.persistent_count == t.entries.size() && t.state == ID_ENDED) begin
        t.complete = 1'b1;
        t.complete_cycle = now;
        t.release_from = now;
      end
    endfunction

    function void record_acked(model_record r);
      r.acked = 1'b1;
      if (newest_acked == null || r.position > newest_acked.position) begin
        newest_acked = r;
      end
      if (r.is_commit && r.txn != null) begin
        r.txn.commit_acked = 1'b1;
        try_truncate(r.txn);
      end
    endfunction

    function void release_mask(logic [63:0] mask);
      model_txn t;
      int latency;
      checks++;
      if (verbose) $display("TRACE %0d release %h", now, mask);
      for (int id = 0; id < IDS; id++) begin
        if (!mask[id]) continue;
        t = txn[id];
        if (t == null || t.state != ID_ENDED || !t.complete) begin
          if (t == null) begin
            fail($sformatf("release of ID %0d, which was never opened", id));
          end else begin
            fail($sformatf("release of ID %0d, which is %s with %0d of %0d entries persistent (%0d ready, not written)",
                           id, t.state.name(), t.persistent_count, t.entries.size(), count_ready(t)));
          end
          continue;
        end
        t.state = ID_RELEASED;
        t.release_cycle = now;
        releases++;
        if (t.complete_cycle >= 0) begin
          latency = int'(now - t.release_from);
          if (latency > release_latency_max) release_latency_max = latency;
          if (latency > RELEASE_LIMIT) begin
            fail($sformatf("release of ID %0d came %0d cycles after its last acknowledge", id, latency));
          end
        end
      end
      for (int id = 0; id < IDS; id++) begin
        t = txn[id];
        if (t == null || t.state != ID_ENDED || !t.complete || t.complete_cycle < 0) continue;
        for (int other = 0; other < IDS; other++) begin
          if (!mask[other] || txn[other] == null) continue;
          if (txn[other].complete_cycle >= 0 && txn[other].release_from == t.release_from) begin
            fail($sformatf("ID %0d completed in the same cycle as ID %0d but was not released with it", id, other));
            break;
          end
        end
      end
    endfunction

    function int count_ready(model_txn t);
      int count;
      count = 0;
      foreach (t.entries[i]) begin
        if (!t.entries[i].written) count++;
      end
      return count;
    endfunction

    function void wb_done(int k, int id);
      model_txn t;
      checks++;
      if (verbose) $display("TRACE %0d wb%0d id %0d", now, k, id);
      t = txn[id];
      if (t == null || t.state != ID_RELEASED || t.wb_done[k]) begin
        set_error(ERR_WB_UNEXPECTED);
        return;
      end
      t.wb_done[k] = 1'b1;
      try_truncate(t);
    endfunction

    function void try_truncate(model_txn t);
      if (t.state != ID_RELEASED || !t.commit_acked) return;
      for (int k = 0; k < SLICES; k++) begin
        if (!t.wb_done[k]) return;
      end
      t.state = ID_TRUNCATING;
      t.truncate_cycle = now;
      last_truncate_cycle = now;
      for (int i = no_prior_holders.size() - 1; i >= 0; i--) begin
        if (no_prior_holders[i] == t) begin
          set_error(ERR_STORE_NO_PRIOR);
          no_prior_holders.delete(i);
        end
      end
      foreach (t.lines[i]) begin
        if (ways.exists(t.lines[i]) && ways[t.lines[i]].txn == t) ways.delete(t.lines[i]);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Checks once a cycle and at the end
    // -------------------------------------------------------------------------

    // Recovery reads each region from the head that the newest persistent
    // record carries. A released transaction may be partly written back, so
    // no line of a region that holds its entries may be written over from
    // that head on until it is truncated.
    function int overwritten_region(model_txn t);
      for (int p = 0; p < SLICES; p++) begin
        if (t.slices_used[p] && tail[p] > persistent_head(p) + region_size[p]) return p;
      end
      return -1;
    endfunction

    function void recovery_check(model_txn t);
      int p;
      p = overwritten_region(t);
      if (p < 0) return;
      fail($sformatf("ID %0d is released while region %0d is written over at position %0d, the head that the newest persistent record carries, so recovery cannot reach its entries",
                     t.id, p, region_offset(p, persistent_head(p))));
      t.unreadable_flagged = 1'b1;
    endfunction

    function void cycle_check();
      model_txn t;
      for (int id = 0; id < IDS; id++) begin
        t = txn[id];
        if (t == null) continue;
        if (t.state == ID_RELEASED && !t.unreadable_flagged) recovery_check(t);
        if (t.state != ID_ENDED || !t.complete || t.complete_cycle < 0) continue;

        // A release may instead wait until a persistent record lets
        // recovery reach the entries, and the limit then counts from there
        if (overwritten_region(t) >= 0) t.release_from = now + 1;
        if (now - t.release_from == RELEASE_LIMIT + 1) begin
          fail($sformatf("ID %0d not released %0d cycles after its last acknowledge", id, RELEASE_LIMIT));
        end
      end
    endfunction

    function int count_state(id_state_e state);
      int count;
      count = 0;
      foreach (txn[i]) begin
        if (txn[i] != null && txn[i].state == state) count++;
      end
      return count;
    endfunction

    function int writes_outstanding();
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++) count += outstanding[p].size();
      return count;
    endfunction

    function bit quiet();
      if (count_state(ID_OPEN) + count_state(ID_ENDED) + count_state(ID_RELEASED) != 0) return 1'b0;
      if (writes_outstanding() != 0) return 1'b0;
      return ready.size() == 0;
    endfunction

    function void final_check();
      foreach (txn[i]) begin
        if (txn[i] == null) continue;
        if (txn[i].state == ID_OPEN) fail($sformatf("ID %0d still open at the end", i));
        if (txn[i].state == ID_ENDED) fail($sformatf("ID %0d ended but never released (%0d of %0d entries persistent)",
                                                     i, txn[i].persistent_count, txn[i].entries.size()));
        if (txn[i].state == ID_RELEASED) fail($sformatf("ID %0d released but never truncated", i));
        if (txn[i].state != ID_OPEN && txn[i].complete && !txn[i].commit_written) begin
          fail($sformatf("ID %0d has no commit record", i));
        end
      end
      if (ready.size() != 0) fail($sformatf("%0d ready entries never written", ready.size()));
      for (int k = 0; k < SLICES; k++) begin
        if (pending_data[k].size() != 0) fail($sformatf("log port %0d: data lines without a header line", k));
      end
    endfunction

    // Once traffic has stopped, every region 0 to 3 is empty, the newest record
    // carries those heads, and region 4's head has passed every commit record.
    function void quiet_heads_check(logic [23:0] heads[PORTS]);
      model_record last;
      longint last_commit;
      longint carried;
      for (int p = 0; p < SLICES; p++) begin
        if (region_size[p] != 0 && longint'(heads[p]) != region_offset(p, tail[p])) begin
          fail($sformatf("REGION%0d_HEAD is %0d once idle, the tail is at %0d", p, heads[p], region_offset(p, tail[p])));
        end
      end
      check_heads(heads, 1'b0, "REGION_HEAD");
      if (records.size() == 0) return;
      last = records[$];
      for (int p = 0; p < SLICES; p++) begin
        carried = last.head[p] > region_start[p] ? last.head[p] : region_start[p];
        if (carried != tail[p]) begin
          fail($sformatf("newest record carries head %0d of region %0d once idle, the tail is at %0d",
                         region_offset(p, carried), p, region_offset(p, tail[p])));
        end
      end
      last_commit = -1;
      foreach (records[i]) begin
        if (records[i].is_commit) last_commit = records[i].position;
      end
      if (last_commit >= 0 && register_head[4] <= last_commit) begin
        fail($sformatf("REGION4_HEAD at %0d has not passed the last commit record at %0d once idle",
                       heads[4], region_offset(4, last_commit)));
      end
    endfunction

  endclass

endpackage
