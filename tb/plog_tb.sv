// -----------------------------------------------------------------------------
// plog_tb.sv: self-checking top-level testbench of the logger
// -----------------------------------------------------------------------------

module plog_tb;

  import plog_pkg::*;
  import plog_model_pkg::*;

  // ===========================================================================
  // Run options and clocks
  // ===========================================================================

  real    period_ns;
  real    apb_period_ns;
  string  test_name;
  string  fault_path;
  int     fault_writes;
  int     seed;
  int     rounds;
  longint cycle_limit;

  logic   clk;
  logic   apb_clk;
  logic   rst_n;
  logic   apb_rst_n;
  bit     apb_clock_stopped;
  bit     apb_from_core;
  bit     apb_chain;

  initial begin
    period_ns = 0.74;
    apb_period_ns = 10.0;
    test_name = "workload";
    fault_path = "";
    fault_writes = -1;
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("macro_fault=%s", fault_path));
    void'($value$plusargs("macro_fault_writes=%d", fault_writes));
  end

  initial begin
    clk = 1'b0;
    #(0.1);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts at a phase that depends on the seed
  initial begin
    apb_clk = 1'b0;
    #(0.3 + 0.37 * (seed % 7));
    forever #(apb_period_ns / 2.0) apb_clk = apb_clock_stopped ? 1'b0 : ~apb_clk;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic                 test_mode;
  logic                 scan_en;
  logic [ALL_CHAINS-1:0] scan_in;
  logic [ALL_CHAINS-1:0] scan_out;

  logic                 st_valid [SLICES];
  logic                 st_ready [SLICES];
  logic                 st_prior [SLICES];
  logic [LINE_W-1:0]    st_data  [SLICES];
  logic [MASK_W-1:0]    st_mask  [SLICES];
  logic [LINE_A_W-1:0]  st_line  [SLICES];
  logic [ID_W-1:0]      st_id    [SLICES];
  logic                 rl_valid [SLICES];
  logic [N_ID-1:0]      rl_mask  [SLICES];
  logic                 wb_valid [SLICES];
  logic [ID_W-1:0]      wb_id    [SLICES];

  logic                 lg_valid  [PORTS];
  logic [LINE_W-1:0]    lg_data   [PORTS];
  logic [LINE_A_W-1:0]  lg_addr   [PORTS];
  logic [TAG_W-1:0]     lg_tag    [PORTS];
  logic                 lg_credit [PORTS];
  logic                 ak_valid  [PORTS];
  logic [TAG_W-1:0]     ak_tag    [PORTS];

  logic                 tx_valid;
  logic                 tx_ready;
  logic                 tx_end;
  logic [ID_W-1:0]      tx_id;

  logic                 apb_psel;
  logic                 apb_penable;
  logic                 apb_pwrite;
  logic [11:0]          apb_paddr;
  logic [31:0]          apb_pwdata;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;

  plog dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .st0_valid   (st_valid[0]),
    .st0_ready   (st_ready[0]),
    .st0_prior   (st_prior[0]),
    .st0_data    (st_data[0]),
    .st0_mask    (st_mask[0]),
    .st0_line    (st_line[0]),
    .st0_id      (st_id[0]),
    .rl0_valid   (rl_valid[0]),
    .rl0_mask    (rl_mask[0]),
    .wb0_valid   (wb_valid[0]),
    .wb0_id      (wb_id[0]),
    .st1_valid   (st_valid[1]),
    .st1_ready   (st_ready[1]),
    .st1_prior   (st_prior[1]),
    .st1_data    (st_data[1]),
    .st1_mask    (st_mask[1]),
    .st1_line    (st_line[1]),
    .st1_id      (st_id[1]),
    .rl1_valid   (rl_valid[1]),
    .rl1_mask    (rl_mask[1]),
    .wb1_valid   (wb_valid[1]),
    .wb1_id      (wb_id[1]),
    .st2_valid   (st_valid[2]),
    .st2_ready   (st_ready[2]),
    .st2_prior   (st_prior[2]),
    .st2_data    (st_data[2]),
    .st2_mask    (st_mask[2]),
    .st2_line    (st_line[2]),
    .st2_id      (st_id[2]),
    .rl2_valid   (rl_valid[2]),
    .rl2_mask    (rl_mask[2]),
    .wb2_valid   (wb_valid[2]),
    .wb2_id      (wb_id[2]),
    .st3_valid   (st_valid[3]),
    .st3_ready   (st_ready[3]),
    .st3_prior   (st_prior[3]),
    .st3_data    (st_data[3]),
    .st3_mask    (st_mask[3]),
    .st3_line    (st_line[3]),
    .st3_id      (st_id[3]),
    .rl3_valid   (rl_valid[3]),
    .rl3_mask    (rl_mask[3]),
    .wb3_valid   (wb_valid[3]),
    .wb3_id      (wb_id[3]),
    .lg0_valid   (lg_valid[0]),
    .lg0_data    (lg_data[0]),
    .lg0_addr    (lg_addr[0]),
    .lg0_tag     (lg_tag[0]),
    .lg0_credit  (lg_credit[0]),
    .ak0_valid   (ak_valid[0]),
    .ak0_tag     (ak_tag[0]),
    .lg1_valid   (lg_valid[1]),
    .lg1_data    (lg_data[1]),
    .lg1_addr    (lg_addr[1]),
    .lg1_tag     (lg_tag[1]),
    .lg1_credit  (lg_credit[1]),
    .ak1_valid   (ak_valid[1]),
    .ak1_tag     (ak_tag[1]),
    .lg2_valid   (lg_valid[2]),
    .lg2_data    (lg_data[2]),
    .lg2_addr    (lg_addr[2]),
    .lg2_tag     (lg_tag[2]),
    .lg2_credit  (lg_credit[2]),
    .ak2_valid   (ak_valid[2]),
    .ak2_tag     (ak_tag[2]),
    .lg3_valid   (lg_valid[3]),
    .lg3_data    (lg_data[3]),
    .lg3_addr    (lg_addr[3]),
    .lg3_tag     (lg_tag[3]),
    .lg3_credit  (lg_credit[3]),
    .ak3_valid   (ak_valid[3]),
    .ak3_tag     (ak_tag[3]),
    .lg4_valid   (lg_valid[4]),
    .lg4_data    (lg_data[4]),
    .lg4_addr    (lg_addr[4]),
    .lg4_tag     (lg_tag[4]),
    .lg4_credit  (lg_credit[4]),
    .ak4_valid   (ak_valid[4]),
    .ak4_tag     (ak_tag[4]),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_end      (tx_end),
    .tx_id       (tx_id),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  localparam int ADDR_CTRL        = 12'h000;
  localparam int ADDR_STATUS      = 12'h004;
  localparam int ADDR_ERROR       = 12'h008;
  localparam int ADDR_BIST_CTRL   = 12'h00C;
  localparam int ADDR_BIST_CYCLES = 12'h010;
  localparam int ADDR_BIST_FAIL0  = 12'h014;
  localparam int ADDR_STALLS0     = 12'h020;
  localparam int ADDR_OPEN_IDS    = 12'h030;
  localparam int ADDR_NEXT_SEQ    = 12'h034;
  localparam int ADDR_REGION      = 12'h040;

  localparam int CREDIT_CEILING   = 240;
  localparam int LINE_POOL        = 1024;
  localparam int BEGIN_TO_STORE   = 8;

  typedef struct {
    bit          prior;
    line_data_t  data;
    logic [63:0] mask;
    logic [39:0] line;
    int          id;
    int          measure;
  } store_op_t;

  typedef struct {
    bit is_end;
    int id;
  } tx_op_t;

  typedef struct {
    int     id;
    longint due;
  } wb_op_t;

  typedef struct {
    int     tag;
    longint due;
  } ack_op_t;

  typedef enum int {
    TRAFFIC_BEGIN,
    TRAFFIC_STORES,
    TRAFFIC_DELAY,
    TRAFFIC_END
  } traffic_step_e;

  typedef struct {
    int            id;
    traffic_step_e step;
    longint        ticket;
    int            delay;
  } traffic_txn_t;

  typedef class bench_sequences;

  plog_model    model;
  wb_op_t       wb_op;
  ack_op_t      ack_op;
  longint       cycle;
  int           epoch;
  int           live_count;
  int           reset_edges;
  bit           core_live;
  bit           bist_window;
  bit           bypass_window;
  line_data_t   bypass_value;
  int           bypass_lines [SLICES];
  bit           reset_noise;
  int           bench_errors;

  // Store channels
  store_op_t    store_queue [SLICES][$];
  store_op_t    store_current [SLICES];
  bit           store_busy [SLICES];
  int           store_gap_percent;
  int           ops_pending [IDS];
  longint       measure_first [SLICES][3];
  longint       measure_last [SLICES][3];
  int           measure_count [SLICES][3];

  // Transaction channel
  tx_op_t       tx_queue[$];
  bit           tx_busy;
  longint       tx_pushed;
  longint       tx_done;
  longint       tx_last_accept;
  int           tx_gap_percent;

  // Cache slices
  wb_op_t       wb_queue [SLICES][$];
  bit           wb_hold [SLICES];
  bit           wb_hold_id [IDS];
  int           wb_delay_max;
  int           wb_inject [SLICES][$];
  line_data_t   cache_value [longint];
  int           line_owner [longint];
  longint       txn_keys [IDS][$];
  int           set_open [SLICES*64];
  int           slice_open [SLICES];
  bit           id_claimed [IDS];
  int           active_txns;
  logic [39:0]  pool_base [SLICES];

  // Random traffic
  bench_sequences sequences;
  traffic_txn_t traffic_txns[$];
  int           traffic_remaining;
  int           traffic_gap;
  int           traffic_concurrency;
  int           traffic_lines_max;
  int           traffic_stores_max;
  int           traffic_pool;
  int           traffic_boost;

  // Memory controller
  ack_op_t      mc_pending [PORT_SLOTS][$];
  int           mc_free [PORTS];
  int           mc_buffers [PORTS];
  bit           credit_enable [PORTS];
  int           credit_gap [PORTS];
  longint       credit_last [PORTS];
  bit           ack_hold [PORTS];
  bit           ack_hold_header [PORTS];
  int           ack_hold_record;
  int           ack_delay_min;
  int           ack_delay_max;
  int           ack_force [PORT_SLOTS][$];
  int           ack_stray [PORT_SLOTS][$];
  longint       last_write_cycle;
  longint       last_progress_cycle;
  bit           write_log_enable;
  longint       write_log_cycle [PORT_SLOTS][$];
  bit           write_log_header [PORT_SLOTS][$];

  // Releases
  int           stray_tag;
  int           stray_id;
  int           chosen;
  int           start;
  logic         next_wb_valid [SLICES];
  logic [5:0]   next_wb_id [SLICES];
  logic         next_ak_valid [PORTS];
  logic [7:0]   next_ak_tag [PORTS];
  logic         next_credit [PORTS];
  tx_op_t       tx_current;
  int           release_group_size;

  // APB
  int           apb_wait_min;
  int           apb_wait_max;
  int           clk_edges_low;
  int           apb_edges_low;
  int           ctrl_writes_open;
  int           reset_transfers;
  int           apb_kicks;
  int           releases;

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  class bench_random;
    longint unsigned state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0] ^ state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function line_data_t line();
      line_data_t value;
      for (int i = 0; i < 16; i++) value[32*i +: 32] = next();
      return value;
    endfunction

    function logic [63:0] mask();
      int choice;
      logic [63:0] value;
      choice = range(0, 9);
      if (choice < 3) return '1;
      value[63:32] = next();
      value[31:0] = next();
      if (choice < 6) begin
        value[63:32] = value[63:32] & next();
        value[31:0] = value[31:0] & next();
      end
      if (value == 0) value[range(0, 63)] = 1'b1;
      return value;
    endfunction
  endclass

  bench_random random;

  function automatic int unsigned rand32();
    return random.next();
  endfunction

  function automatic int rand_range(int low, int high);
    return random.range(low, high);
  endfunction

  function automatic line_data_t rand_line();
    return random.line();
  endfunction

  function automatic logic [63:0] rand_mask();
    return random.mask();
  endfunction

  function automatic void bench_fail(string message);
    bench_errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
    $error("%s", message);
  endfunction

  // ===========================================================================
  // Monitors and drivers on the core clock
  // ===========================================================================

  function automatic bit outputs_low();
    for (int k = 0; k < SLICES; k++) begin
      if (st_ready[k] !== 1'b0 || rl_valid[k] !== 1'b0) return 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (lg_valid[p] !== 1'b0) return 1'b0;
    end
    return tx_ready === 1'b0;
  endfunction

  function automatic void clear_core_side(bit memory_controller = 1'b1);
    epoch++;
    for (int k = 0; k < SLICES; k++) begin
      store_queue[k].delete();
      store_busy[k] = 1'b0;
      wb_queue[k].delete();
      wb_inject[k].delete();
      slice_open[k] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (memory_controller) begin
        mc_pending[p].delete();
        mc_free[p] = mc_buffers[p];
      end
      ack_force[p].delete();
      ack_stray[p].delete();
    end
    foreach (ops_pending[i]) ops_pending[i] = 0;
    foreach (set_open[i]) set_open[i] = 0;
    foreach (id_claimed[i]) id_claimed[i] = 1'b0;
    foreach (txn_keys[i]) txn_keys[i].delete();
    line_owner.delete();
    tx_queue.delete();
    tx_busy = 1'b0;
    tx_pushed = 0;
    tx_done = 0;
    active_txns = 0;
    traffic_txns.delete();
    traffic_remaining = 0;
    traffic_gap = 0;
  endfunction

  function automatic void txn_ended(int id);
    int k;
    for (int i = 0; i < txn_keys[id].size(); i++) begin
      k = int'(txn_keys[id][i] >> 40);
      set_open[k*64 + int'(txn_keys[id][i] & 63)]--;
      slice_open[k]--;
    end
  endfunction

  function automatic void slice_wb_done(int k, int id);
    for (int i = 0; i < txn_keys[id].size(); i++) begin
      if (int'(txn_keys[id][i] >> 40) == k && line_owner.exists(txn_keys[id][i]) && line_owner[txn_keys[id][i]] == id) begin
        line_owner.delete(txn_keys[id][i]);
      end
    end
  endfunction

  function automatic void on_release(logic [63:0] mask);
    int count;
    count = 0;
    for (int id = 0; id < IDS; id++) begin
      if (!mask[id]) continue;
      count++;
      for (int k = 0; k < SLICES; k++) begin
        wb_op.id = id;
        wb_op.due = cycle + rand_range(1, wb_delay_max);
        wb_queue[k].push_back(wb_op);
      end
    end
    if (count > release_group_size) release_group_size = count;
  endfunction

  // The first store of a transaction may be offered 8 cycles after its Begin
  function automatic bit store_allowed(int id);
    if (model.txn[id] == null || model.txn[id].state != ID_OPEN) return 1'b1;
    return cycle + 1 >= model.txn[id].begin_cycle + BEGIN_TO_STORE;
  endfunction

  // Only time with work pending counts towards the watchdog
  function automatic void watchdog();
    if (bench_quiet()) last_progress_cycle = cycle;
    if (cycle > cycle_limit || cycle - last_progress_cycle > 20000) begin
      $display("MISMATCH cycle %0d: watchdog, %s", cycle, cycle > cycle_limit ? "the run passed its cycle limit" : "no transfer for 20000 cycles");
      $display("NOTE watchdog: %s of ID %0d %s, %0d IDs open, %0d ended, %0d released, %0d writes outstanding, %0d entries ready",
               tx_current.is_end ? "End" : "Begin", tx_current.id, tx_busy ? "offered" : "not offered",
               model.count_state(ID_OPEN), model.count_state(ID_ENDED), model.count_state(ID_RELEASED),
               model.writes_outstanding(), model.ready.size());
      $display("NOTE watchdog: stores queued %0d %0d %0d %0d, region 4 %0d lines live and %0d reserved",
               store_queue[0].size(), store_queue[1].size(), store_queue[2].size(), store_queue[3].size(),
               model.region_lines_live(4), model.commits_reserved());
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic bit is_header(int p, int tag);
    return model.outstanding[p].exists(tag) && model.outstanding[p][tag].kind == WRITE_HEADER;
  endfunction

  // Acknowledges held back: header lines of a port, or the commit record of
  // one transaction
  function automatic bit ack_withheld(int p, int tag);
    model_write w;
    if (ack_hold_header[p] && is_header(p, tag)) return 1'b1;
    if (p != 4 || ack_hold_record < 0 || !model.outstanding[p].exists(tag)) return 1'b0;
    w = model.outstanding[p][tag];
    return w.record != null && w.record.txn != null && w.record.txn.id == ack_hold_record;
  endfunction

  // Traffic in test mode, where header words and records come from bypass
  // registers as well, so the model is left out. Every log write is
  // acknowledged, and each data line of a slice must carry the one value
  // that was stored. A header line of a two-entry group has a zero upper half.
  function automatic void bypass_monitor();
    int byte_index;
    for (int p = 0; p < PORTS; p++) begin
      if (!lg_valid[p]) continue;
      ack_op.tag = int'(lg_tag[p]);
      ack_op.due = cycle + rand_range(ack_delay_min, ack_delay_max);
      mc_pending[p].push_back(ack_op);
      last_progress_cycle = cycle;
      if (p == SLICES || lg_data[p][511:256] === '0) continue;
      bypass_lines[p]++;
      if (lg_data[p] !== bypass_value) begin
        byte_index = first_byte_difference(lg_data[p], bypass_value);
        bench_fail($sformatf("test mode: log port %0d data line differs from the stored value from byte %0d (%h, expected %h)",
                             p, byte_index, lg_data[p][8*byte_index +: 8], bypass_value[8*byte_index +: 8]));
      end
    end

    if (tx_valid && tx_ready) begin
      tx_last_accept = cycle;
      tx_busy = 1'b0;
      tx_done++;
      last_progress_cycle = cycle;
    end

    for (int k = 0; k < SLICES; k++) begin
      if (st_valid[k] && st_ready[k]) begin
        ops_pending[store_current[k].id]--;
        store_busy[k] = 1'b0;
        last_progress_cycle = cycle;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (model != null) begin
      model.now = cycle;

      // Reset window. The fourth edge of a core reset clears the outputs,
      // and this process sees that edge's results one edge later.
      if (!rst_n) begin
        live_count = 0;
        if (reset_edges < 8) reset_edges++;
      end else begin
        reset_edges = 0;
        if (live_count < 8) live_count++;
      end
      core_live = rst_n && live_count >= 5;
      if (!core_live && (!rst_n ? reset_edges >= 5 : 1'b1) && !outputs_low()) begin
        bench_fail($sformatf("a ready or valid output is high in a core reset (%0d edges into it, %0d after it)",
                             reset_edges, live_count));
      end
      if (bist_window && !outputs_low()) begin
        bench_fail("a ready or valid output is high during a BIST run");
      end

      // Channels closed while disabled
      if (core_live && !model.enable && ctrl_writes_open == 0) begin
        for (int k = 0; k < SLICES; k++) begin
          if (st_ready[k] !== 1'b0) bench_fail($sformatf("store channel %0d is ready while CTRL.ENABLE is 0", k));
        end
        if (tx_ready !== 1'b0) bench_fail("transaction channel is ready while CTRL.ENABLE is 0");
      end

      if (core_live && bypass_window) begin
        bypass_monitor();
      end else if (core_live) begin
        // Log writes, then acknowledges, then credits
        for (int p = 0; p < PORTS; p++) begin
          if (lg_valid[p]) begin
            model.log_write(p, lg_addr[p], int'(lg_tag[p]), lg_data[p]);
            ack_op.tag = int'(lg_tag[p]);
            ack_op.due = cycle + rand_range(ack_delay_min, ack_delay_max);
            mc_pending[p].push_back(ack_op);
            last_write_cycle = cycle;
            last_progress_cycle = cycle;
            if (write_log_enable && p < 4 && model.position_write[p].exists(model.tail[p] - 1)) begin
              write_log_cycle[p].push_back(cycle);
              write_log_header[p].push_back(model.position_write[p][model.tail[p] - 1].kind == WRITE_HEADER);
            end
          end
        end
        for (int p = 0; p < PORTS; p++) begin
          if (ak_valid[p]) model.ack(p, int'(ak_tag[p]));
        end
        for (int p = 0; p < PORTS; p++) begin
          if (lg_credit[p]) model.credit(p);
        end

        // Transaction channel
        if (tx_valid && tx_ready) begin
          if (cycle == tx_last_accept + 1) begin
            bench_fail("transaction channel accepted transfers in consecutive cycles");
          end
          tx_last_accept = cycle;
          model.tx_accept(tx_end, int'(tx_id));
          if (tx_end && model.txn[tx_id] != null && model.txn[tx_id].end_cycle == cycle) txn_ended(int'(tx_id));
          if (!tx_end && model.txn[tx_id] != null && model.txn[tx_id].begin_cycle == cycle) txn_keys[tx_id].delete();
          tx_busy = 1'b0;
          tx_done++;
          last_progress_cycle = cycle;
        end

        // Store channels
        for (int k = 0; k < SLICES; k++) begin
          if (st_valid[k] && st_ready[k]) begin
            model.store_accept(k, st_prior[k], st_data[k], st_mask[k], st_line[k], int'(st_id[k]));
            ops_pending[store_current[k].id]--;
            if (store_current[k].measure != 0 && !store_current[k].prior) begin
              measure_last[k][store_current[k].measure] = cycle;
              measure_count[k][store_current[k].measure]++;
            end
            store_busy[k] = 1'b0;
            last_progress_cycle = cycle;
          end else if (st_valid[k] && store_current[k].measure != 0) begin
            // Measured stores go only where no store can wait
            bench_fail($sformatf("store channel %0d held back a measured transfer while no store waits (one transfer a cycle, Logger interface specification, section 2.2)", k));
          end
        end

        // Writeback done
        for (int k = 0; k < SLICES; k++) begin
          if (wb_valid[k]) begin
            model.wb_done(k, int'(wb_id[k]));
            slice_wb_done(k, int'(wb_id[k]));
          end
        end

        // Releases
        if (rl_valid[0] || rl_valid[1] || rl_valid[2] || rl_valid[3]) begin
          for (int k = 1; k < SLICES; k++) begin
            if (rl_valid[k] !== rl_valid[0] || rl_mask[k] !== rl_mask[0]) begin
              bench_fail($sformatf("release port %0d differs from release port 0", k));
            end
          end
          model.release_mask(rl_mask[0]);
          on_release(rl_mask[0]);
          last_progress_cycle = cycle;
        end

        model.cycle_check();
        if (sequences != null) sequences.wait_checks();
      end else begin
        for (int k = 0; k < SLICES; k++) begin
          if (st_valid[k] === 1'b1 && st_ready[k] === 1'b1) reset_transfers++;
        end
      end

      // Random traffic
      if (sequences != null) sequences.traffic_step();

      // Store channel drivers
      for (int k = 0; k < SLICES; k++) begin
        if (!store_busy[k] && store_queue[k].size() > 0 && store_allowed(store_queue[k][0].id) &&
            rand_range(0, 99) >= store_gap_percent) begin
          store_current[k] = store_queue[k].pop_front();
          store_busy[k] = 1'b1;
          if (store_current[k].measure != 0 && measure_first[k][store_current[k].measure] < 0) begin
            measure_first[k][store_current[k].measure] = cycle + 1;
          end
        end
        st_valid[k] <= store_busy[k];
        st_prior[k] <= store_current[k].prior;
        st_data[k] <= store_current[k].data;
        st_mask[k] <= store_current[k].mask;
        st_line[k] <= store_current[k].line;
        st_id[k] <= store_current[k].id[5:0];
      end

      // Transaction channel driver
      if (!tx_busy && tx_queue.size() > 0 && rand_range(0, 99) >= tx_gap_percent) begin
        tx_busy = 1'b1;
        tx_current = tx_queue.pop_front();
        tx_end <= tx_current.is_end;
        tx_id <= tx_current.id[5:0];
      end
      tx_valid <= tx_busy;

      // Writeback done drivers
      for (int k = 0; k < SLICES; k++) begin
        next_wb_valid[k] = 1'b0;
        next_wb_id[k] = wb_id[k];
        if (reset_noise && !rst_n) begin
          next_wb_valid[k] = rand32() % 2;
          next_wb_id[k] = 6'(rand32());
        end else if (core_live && wb_inject[k].size() > 0) begin
          stray_id = wb_inject[k].pop_front();
          next_wb_valid[k] = 1'b1;
          next_wb_id[k] = stray_id[5:0];
        end else if (core_live && !wb_hold[k]) begin
          chosen = -1;
          for (int i = 0; i < wb_queue[k].size(); i++) begin
            if (chosen < 0 && wb_queue[k][i].due <= cycle && !wb_hold_id[wb_queue[k][i].id]) chosen = i;
          end
          if (chosen >= 0) begin
            stray_id = wb_queue[k][chosen].id;
            wb_queue[k].delete(chosen);
            next_wb_valid[k] = 1'b1;
            next_wb_id[k] = stray_id[5:0];
          end
        end
      end

      // Memory controller: acknowledges in random order and credits
      for (int p = 0; p < PORTS; p++) begin
        next_ak_valid[p] = 1'b0;
        next_ak_tag[p] = ak_tag[p];
        next_credit[p] = 1'b0;
        chosen = -1;
        if (reset_noise && !rst_n) begin
          next_ak_valid[p] = rand32() % 2;
          next_ak_tag[p] = 8'(rand32());
          next_credit[p] = rand32() % 2;
        end else if (core_live && ack_stray[p].size() > 0) begin
          stray_tag = ack_stray[p].pop_front();
          next_ak_valid[p] = 1'b1;
          next_ak_tag[p] = stray_tag[7:0];
        end else if (core_live && ack_force[p].size() > 0) begin
          stray_tag = ack_force[p].pop_front();
          for (int i = 0; i < mc_pending[p].size(); i++) begin
            if (chosen < 0 && mc_pending[p][i].tag == stray_tag) chosen = i;
          end
        end else if (core_live && !ack_hold[p] && mc_pending[p].size() > 0) begin
          start = rand_range(0, mc_pending[p].size() - 1);
          for (int n = 0; n < mc_pending[p].size(); n++) begin
            int index;
            index = (start + n) % mc_pending[p].size();
            if (chosen < 0 && mc_pending[p][index].due <= cycle && !ack_withheld(p, mc_pending[p][index].tag)) begin
              chosen = index;
            end
          end
        end
        if (chosen >= 0) begin
          stray_tag = mc_pending[p][chosen].tag;
          mc_pending[p].delete(chosen);
          next_ak_valid[p] = 1'b1;
          next_ak_tag[p] = stray_tag[7:0];
          mc_free[p]++;
        end
        if (core_live && credit_enable[p] && mc_free[p] > 0 && model.credits[p] - model.writes[p] < CREDIT_CEILING &&
            cycle - credit_last[p] > credit_gap[p]) begin
          next_credit[p] = 1'b1;
          mc_free[p]--;
          credit_last[p] = cycle;
        end
      end

      for (int k = 0; k < SLICES; k++) begin
        wb_valid[k] <= next_wb_valid[k];
        wb_id[k] <= next_wb_id[k];
      end
      for (int p = 0; p < PORTS; p++) begin
        ak_valid[p] <= next_ak_valid[p];
        ak_tag[p] <= next_ak_tag[p];
        lg_credit[p] <= next_credit[p];
      end

      watchdog();
    end
  end

  // A Begin or End driven at once, between clock edges, so that the logger
  // samples it on the next edge
  function automatic void offer_tx_now();
    if (tx_busy || tx_queue.size() == 0) return;
    tx_busy = 1'b1;
    tx_current = tx_queue.pop_front();
    tx_end <= tx_current.is_end;
    tx_id <= tx_current.id[5:0];
    tx_valid <= 1'b1;
  endfunction

  // A store driven at once, like offer_tx_now
  function automatic void offer_store_now(int k);
    if (store_busy[k] || store_queue[k].size() == 0) return;
    store_busy[k] = 1'b1;
    store_current[k] = store_queue[k].pop_front();
    st_valid[k] <= 1'b1;
    st_prior[k] <= store_current[k].prior;
    st_data[k] <= store_current[k].data;
    st_mask[k] <= store_current[k].mask;
    st_line[k] <= store_current[k].line;
    st_id[k] <= store_current[k].id[5:0];
  endfunction

  // Reset length counters
  always @(posedge clk) begin
    if (!rst_n || !apb_rst_n) clk_edges_low++;
  end

  always @(posedge apb_clk) begin
    if (!rst_n || !apb_rst_n) apb_edges_low++;
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  // The master keeps address, direction and write data from the setup phase
  // until pready. The holding registers of the slave may then load at any
  // edge of an access, since they always see the same values. The check
  // samples on the falling edge, where the master and the slave have both
  // settled, because Verilator may run it after the master's updates of the
  // same rising edge.
  logic        apb_open;
  logic [11:0] apb_open_addr;
  logic        apb_open_write;
  logic [31:0] apb_open_wdata;

  always @(negedge apb_clk) begin
    if (!apb_rst_n || apb_from_core) begin
      apb_open = 1'b0;
    end else begin
      if (apb_open && (apb_psel !== 1'b1 || apb_paddr !== apb_open_addr || apb_pwrite !== apb_open_write ||
                       (apb_open_write && apb_pwdata !== apb_open_wdata))) begin
        bench_fail("the APB master changed an access before pready");
      end
      apb_open = apb_psel === 1'b1 && !(apb_penable === 1'b1 && apb_pready === 1'b1);
      apb_open_addr = apb_paddr;
      apb_open_write = apb_pwrite;
      apb_open_wdata = apb_pwdata;
    end
  end

  // An APB reset drops the master's select at once, as a reset master would
  always @(negedge apb_rst_n) begin
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  end

  // One process makes every access and checks its outcome, so that the
  // access code is built once
  typedef struct {
    bit          write;
    int          address;
    logic [31:0] wdata;
    bit          check;
    logic [31:0] expected;
    logic [31:0] care;
    bit          expect_error;
    bit          expect_done;
    string       name;
  } apb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit          slverr;
    bit          completed;
  } apb_result_t;


  // Static methods stay out of line in Verilator, which keeps the bench small
  class bench_pack;

    static function store_op_t make_store(bit prior, line_data_t data, logic [63:0] mask, logic [39:0] line, int id, int measure);
      store_op_t op;
      op.prior = prior;
      op.data = data;
      op.mask = mask;
      op.line = line;
      op.id = id;
      op.measure = measure;
      return op;
    endfunction

    static function apb_request_t make_request(bit write, int address, logic [31:0] wdata, bit check, logic [31:0] expected,
                                                  logic [31:0] care, bit expect_error, bit expect_done, string name);
      apb_request_t request;
      request.write = write;
      request.address = address;
      request.wdata = wdata;
      request.check = check;
      request.expected = expected;
      request.care = care;
      request.expect_error = expect_error;
      request.expect_done = expect_done;
      request.name = name;
      return request;
    endfunction
  endclass

  apb_request_t apb_requests[$];
  apb_result_t  apb_results[longint];
  longint       apb_issued;
  longint       apb_served;

  function automatic void apb_outcome(apb_request_t request, apb_result_t result);
    if (!request.expect_done) return;
    if (!result.completed) begin
      bench_fail($sformatf("APB access to %h cut off", request.address));
      return;
    end
    if (result.slverr !== request.expect_error) begin
      bench_fail($sformatf("APB %s %h: pslverr %b, expected %b", request.write ? "write to" : "read of",
                           request.address, result.slverr, request.expect_error));
    end
    if (request.check && (result.rdata & request.care) !== (request.expected & request.care)) begin
      bench_fail($sformatf("register %s (%h) reads %h, expected %h", request.name, request.address,
                           result.rdata & request.care, request.expected & request.care));
    end
    if (!request.write || request.expect_error) return;
    if (request.address == ADDR_CTRL) model.enable = request.wdata[0];
    if (request.address == ADDR_ERROR) model.error_flags = model.error_flags & ~request.wdata[7:0];
    if (request.address >= ADDR_REGION && request.address < ADDR_REGION + 16 * PORTS) begin
      model.write_region((request.address - ADDR_REGION) / 16, ((request.address - ADDR_REGION) % 16) / 4, request.wdata);
    end
  endfunction

  // In test mode the APB domain runs on clk
  task automatic apb_edge();
    if (apb_from_core) @(posedge clk);
    else @(posedge apb_clk);
  endtask

  // A kick starts a queued access between edges, so that its setup phase is
  // the next APB cycle. Kicks and releases are counted rather than sent as
  // events, because a Verilator event left over from an earlier trigger
  // would end the next wait at once.
  task automatic apb_edge_or_kick();
    if (apb_from_core) @(posedge clk or apb_kicks);
    else @(posedge apb_clk or apb_kicks);
  endtask

  initial begin
    apb_request_t request;
    apb_result_t result;
    int waits;
    bit chained;
    chained = 1'b0;
    apb_issued = 0;
    apb_served = 0;
    forever begin
      if (!chained) apb_edge_or_kick();
      chained = 1'b0;
      if (apb_requests.size() == 0) continue;
      request = apb_requests.pop_front();
      result.rdata = '0;
      result.slverr = 1'b0;
      result.completed = 1'b0;
      if (apb_rst_n) begin
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= request.write;
        apb_paddr <= request.address[11:0];
        apb_pwdata <= request.wdata;
        apb_edge();
        if (apb_rst_n) begin
          apb_penable <= 1'b1;
          waits = 0;
          forever begin
            apb_edge();
            if (!apb_rst_n || !apb_psel) break;
            waits++;
            if (apb_pready === 1'b1) begin
              result.rdata = apb_prdata;
              result.slverr = apb_pslverr;
              result.completed = 1'b1;
              if (!apb_from_core && waits < apb_wait_min) apb_wait_min = waits;
              if (!apb_from_core && waits > apb_wait_max) apb_wait_max = waits;
              break;
            end
            if (waits > 400) begin
              bench_fail($sformatf("APB access to %h never completed", request.address));
              break;
            end
          end
          // A chained access goes from access to setup phase with psel held
          if (apb_chain && result.completed && apb_requests.size() > 0) begin
            chained = 1'b1;
          end else begin
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
          end
        end
      end
      apb_results[apb_served] = result;
      apb_served++;
    end
  end

  function automatic bit bench_quiet();
    for (int k = 0; k < SLICES; k++) begin
      if (store_queue[k].size() != 0 || store_busy[k] || wb_queue[k].size() != 0) return 1'b0;
    end
    return active_txns == 0 && traffic_remaining == 0 && tx_queue.size() == 0 && !tx_busy && model.quiet();
  endfunction

  // ===========================================================================
  // Register read-back monitor
  // ===========================================================================

  // CTRL and the region registers change only by APB writes and core resets,
  // so every read of them that completes without pslverr must return what
  // the register held when the access started, a core reset during the
  // access included. A write that a reset may have cut leaves its register
  // unknown until the next read.
  localparam int WATCHED = 1 + 3 * PORTS;

  logic [31:0] watch_value [WATCHED];
  bit          watch_known [WATCHED];
  int          core_resets;
  bit          watch_open;
  int          watch_index;
  logic [11:0] watch_address;
  bit          watch_write;
  logic [31:0] watch_wdata;
  logic [31:0] watch_expected;
  bit          watch_sure;
  int          watch_resets;
  bit          watch_core_low;
  int          watch_sample_resets;

  function automatic int watch_slot(logic [11:0] address);
    int offset;
    address[1:0] = 2'b00;
    if (address == ADDR_CTRL) return 0;
    if (address < ADDR_REGION || address >= ADDR_REGION + 16 * PORTS) return -1;
    offset = (address - ADDR_REGION) % 16;
    if (offset == 12) return -1;
    return 1 + 3 * ((address - ADDR_REGION) / 16) + offset / 4;
  endfunction

  function automatic logic [31:0] watch_mask(int index);
    if (index == 0) return 32'h0000_0001;
    case ((index - 1) % 3)
      0:       return 32'hFFFF_FFFF;
      1:       return 32'h0000_00FF;
      default: return 32'h00FF_FFFF;
    endcase
  endfunction

  always @(negedge rst_n) begin
    core_resets++;
    for (int i = 0; i < WATCHED; i++) begin
      watch_value[i] = '0;
      watch_known[i] = 1'b1;
    end
  end

  // Sampled between edges, like the master check above. An access offered
  // at once can reach its access phase before the first sample, so it is
  // followed from whichever phase is seen first. A core reset since the
  // last sample leaves such a start in doubt.
  function automatic void watch_sample();
    logic [31:0] mask;
    bit clean;
    bit fresh;
    string cause;
    fresh = core_resets == watch_sample_resets;
    watch_sample_resets = core_resets;
    if (watch_open && (apb_rst_n !== 1'b1 || apb_psel !== 1'b1)) begin
      if (watch_write && watch_index >= 0) watch_known[watch_index] = 1'b0;
      watch_open = 1'b0;
    end
    if (apb_rst_n !== 1'b1 || apb_psel !== 1'b1) return;

    // Start
    if (!watch_open) begin
      watch_open = 1'b1;
      watch_address = apb_paddr;
      watch_index = watch_slot(apb_paddr);
      watch_write = apb_pwrite;
      watch_wdata = apb_pwdata;
      watch_resets = core_resets;
      watch_core_low = rst_n !== 1'b1 || !fresh;
      if (watch_index >= 0) begin
        watch_expected = watch_value[watch_index];
        watch_sure = watch_known[watch_index] && fresh;
      end
    end else if (rst_n !== 1'b1) begin
      watch_core_low = 1'b1;
    end

    // Completion at the next rising edge
    if (apb_penable !== 1'b1 || apb_pready !== 1'b1) return;
    watch_open = 1'b0;
    if (watch_index < 0 || apb_pslverr === 1'b1) return;
    mask = watch_mask(watch_index);
    clean = core_resets == watch_resets && !watch_core_low;
    if (watch_write) begin
      watch_value[watch_index] = watch_wdata & mask;
      watch_known[watch_index] = clean;
    end else if (watch_sure) begin
      if (apb_prdata !== watch_expected) begin
        cause = "";
        if (core_resets != watch_resets) cause = " and rst_n fell during it (Logger interface specification, section 8)";
        bench_fail($sformatf("APB read of %h completed without pslverr with %h, while the register held %h when the access started%s",
                             watch_address, apb_prdata, watch_expected, cause));
      end
    end else if (clean) begin
      watch_value[watch_index] = apb_prdata & mask;
      watch_known[watch_index] = 1'b1;
    end
  endfunction

  always @(negedge apb_clk) begin
    if (!apb_from_core) watch_sample();
  end

  always @(negedge clk) begin
    if (apb_from_core) watch_sample();
  end

  // ===========================================================================
  // Sequences
  // ===========================================================================

  // Tasks that wait are methods of one class, which Verilator builds out of
  // line. Module tasks with timing controls are inlined into every caller.
  class bench_sequences;

    // Sequences run 3 ps after each rising clk edge, when the clock process
    // has sampled and driven. Clock edges lie on a 10 ps grid and reset
    // edges 5 ps off it, so no two of these share a time step.
    task tick();
      @(posedge clk);
      #(0.003);
    endtask

    task apb_request(input apb_request_t request, output apb_result_t result, input bit at_once = 1'b0);
      longint ticket;
      bit ctrl_write;
      ctrl_write = request.write && request.address == ADDR_CTRL;
      if (ctrl_write) ctrl_writes_open++;
      ticket = apb_issued;
      apb_issued++;
      apb_requests.push_back(request);
      if (at_once) apb_kicks++;
      while (apb_served <= ticket) tick();
      result = apb_results[ticket];
      apb_results.delete(ticket);
      apb_outcome(request, result);
      if (ctrl_write) ctrl_writes_open--;
    endtask

    task apb_access(input bit write, input int address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit completed,
                              input bit at_once = 1'b0);
      apb_result_t result;
      apb_request(bench_pack::make_request(write, address, wdata, 1'b0, '0, '0, 1'b0, 1'b0, ""), result, at_once);
      rdata = result.rdata;
      slverr = result.slverr;
      completed = result.completed;
    endtask

    // The specification counts 4 to 12 cycles from the start of the access
    // phase to the rise of pready. Sampled, that is 4 to 13 access cycles.
    task check_apb_wait();
      if (apb_wait_min < 4) bench_fail($sformatf("an APB access completed after %0d access cycles, fewer than 4", apb_wait_min));
      if (apb_wait_max > 13) bench_fail($sformatf("an APB access completed after %0d access cycles, more than 13", apb_wait_max));
    endtask

    task reg_write(int address, logic [31:0] data, bit expect_error = 1'b0);
      apb_result_t result;
      apb_request(bench_pack::make_request(1'b1, address, data, 1'b0, '0, '0, expect_error, 1'b1, ""), result);
    endtask

    task reg_read(int address, output logic [31:0] data, input bit expect_error = 1'b0);
      apb_result_t result;
      apb_request(bench_pack::make_request(1'b0, address, '0, 1'b0, '0, '0, expect_error, 1'b1, ""), result);
      data = result.rdata;
    endtask

    task reg_check(int address, logic [31:0] expected, logic [31:0] care = 32'hFFFF_FFFF, string name = "");
      apb_result_t result;
      apb_request(bench_pack::make_request(1'b0, address, '0, 1'b1, expected, care, 1'b0, 1'b1, name), result);
    endtask

    task check_error_register();
      reg_check(ADDR_ERROR, {24'h0, model.error_flags}, 32'hFFFF_FFFF, "ERROR");
    endtask

    task clear_errors();
      reg_write(ADDR_ERROR, 32'hFF);
      check_error_register();
    endtask

    task wait_cycles(int count);
      repeat (count) tick();
    endtask

    // An access that starts within 4 APB cycles after a core reset may fail
    // with pslverr, so checks wait 5
    task wait_apb_settle();
      repeat (5) @(posedge apb_clk);
      tick();
    endtask

    // ===========================================================================
    // Set-up and traffic
    // ===========================================================================

    task program_regions(int size0, int size1, int size2, int size3, int size4, bit read_back = 1'b1);
      int sizes[PORTS];
      logic [39:0] base;
      sizes = '{size0, size1, size2, size3, size4};
      for (int r = 0; r < PORTS; r++) begin
        base[39:32] = 8'(rand_range(0, 255));
        base[31:16] = 16'(rand32());
        base[15:0] = 16'h0;
        base = base + 40'(r) * 40'h10_0000;
        reg_write(ADDR_REGION + 16*r,     base[31:0]);
        reg_write(ADDR_REGION + 16*r + 4, {24'h0, base[39:32]});
        reg_write(ADDR_REGION + 16*r + 8, sizes[r]);
        if (!read_back) continue;
        reg_check(ADDR_REGION + 16*r,     base[31:0], 32'hFFFF_FFFF, "REGION_BASE");
        reg_check(ADDR_REGION + 16*r + 4, {24'h0, base[39:32]}, 32'h0000_00FF, "REGION_BASEHI");
        reg_check(ADDR_REGION + 16*r + 8, sizes[r], 32'h00FF_FFFF, "REGION_SIZE");
      end
    endtask

    task enable_logger();
      reg_write(ADDR_CTRL, 32'h1);
      reg_check(ADDR_CTRL, 32'h1, 32'h1, "CTRL");
    endtask

    task setup(int size0 = 1024, int size1 = 1024, int size2 = 1024, int size3 = 1024, int size4 = 256);
      program_regions(size0, size1, size2, size3, size4);
      enable_logger();

      // Every test sets up straight after a core reset, before any store
      for (int k = 0; k < SLICES; k++) begin
        reg_check(ADDR_STALLS0 + 4*k, 32'h0, 32'hFFFF_FFFF, $sformatf("STALLS%0d after reset", k));
      end
    endtask

    function longint tx_push(bit is_end, int id);
      tx_op_t op;
      op.is_end = is_end;
      op.id = id;
      tx_queue.push_back(op);
      tx_pushed++;
      return tx_pushed - 1;
    endfunction

    task tx_send(bit is_end, int id, bit at_once = 1'b0);
      longint ticket;
      int my_epoch;
      my_epoch = epoch;
      ticket = tx_push(is_end, id);
      if (at_once) offer_tx_now();
      while (tx_done <= ticket && epoch == my_epoch) tick();
    endtask

    function logic [39:0] pool_line(int k, int index);
      return pool_base[k] + 40'(index);
    endfunction

    function longint line_key(int k, logic [39:0] line);
      return (longint'(k) << 40) | longint'(line);
    endfunction

    function bit line_usable(int k, logic [39:0] line);
      longint key;
      key = line_key(k, line);
      if (line_owner.exists(key)) return 1'b0;
      if (set_open[k*64 + int'(line[5:0])] >= 4) return 1'b0;
      return slice_open[k] < 128;
    endfunction

    function void claim_line(int k, int id, logic [39:0] line);
      longint key;
      key = line_key(k, line);
      line_owner[key] = id;
      txn_keys[id].push_back(key);
      set_open[k*64 + int'(line[5:0])]++;
      slice_open[k]++;
      if (!cache_value.exists(key)) cache_value[key] = rand_line();
    endfunction

    function int pick_line(int k, int id, int pool);
      logic [39:0] line;
      for (int attempt = 0; attempt < 64; attempt++) begin
        line = pool_line(k, rand_range(0, pool - 1));
        if (line_usable(k, line)) begin
          claim_line(k, id, line);
          return int'(line - pool_base[k]);
        end
      end
      return -1;
    endfunction

    function void push_store(int k, int id, logic [39:0] line, bit opens, int measure);
      longint key;
      line_data_t data;
      logic [63:0] mask;
      key = line_key(k, line);
      if (opens) begin
        store_queue[k].push_back(bench_pack::make_store(1'b1, cache_value[key], '0, line, id, measure));
        ops_pending[id]++;
      end
      data = rand_line();
      mask = rand_mask();
      cache_value[key] = merge_bytes(cache_value[key], data, mask);
      store_queue[k].push_back(bench_pack::make_store(1'b0, data, mask, line, id, measure));
      ops_pending[id]++;
    endfunction

    function int pick_id();
      int candidates[$];
      int truncating[$];
      for (int id = 0; id < IDS; id++) begin
        if (id_claimed[id]) continue;
        if (model.txn[id] == null || model.txn[id].state == ID_FREE) candidates.push_back(id);
        else if (model.txn[id].state == ID_TRUNCATING) truncating.push_back(id);
      end
      if (candidates.size() > 0) return candidates[rand_range(0, candidates.size() - 1)];
      if (truncating.size() > 0) return truncating[rand_range(0, truncating.size() - 1)];
      return -1;
    endfunction

    task wait_ops(int id);
      int my_epoch;
      my_epoch = epoch;
      while (ops_pending[id] > 0 && epoch == my_epoch) tick();
    endtask

    // ===========================================================================
    // Random traffic
    // ===========================================================================

    // The clock process steps every transaction of the random traffic once a
    // cycle, in order of start. Forked threads would resume in an order that
    // differs between simulators and builds.
    function void start_traffic(int count, int concurrency, int lines_max, int stores_max, int pool, int boost_slice = -1);
      traffic_remaining = count;
      traffic_concurrency = concurrency;
      traffic_lines_max = lines_max;
      traffic_stores_max = stores_max;
      traffic_pool = pool;
      traffic_boost = boost_slice;
      traffic_gap = 0;
    endfunction

    // A few lines in each slice, opened and stored to in random order
    function void traffic_stores(int id);
      logic [39:0] lines[SLICES][$];
      int count;
      int index;
      for (int k = 0; k < SLICES; k++) begin
        count = k == traffic_boost ? rand_range(2, 3 * traffic_lines_max) : rand_range(0, traffic_lines_max);
        for (int n = 0; n < count; n++) begin
          index = pick_line(k, id, traffic_pool);
          if (index < 0) break;
          lines[k].push_back(pool_line(k, index));
          push_store(k, id, pool_line(k, index), 1'b1, 0);
          repeat (rand_range(0, traffic_stores_max - 1)) begin
            push_store(k, id, lines[k][rand_range(0, lines[k].size() - 1)], 1'b0, 0);
          end
        end
      end
    endfunction

    // Begin, stores, End once every store transfer has been accepted
    function bit traffic_advance(int i);
      forever begin
        case (traffic_txns[i].step)
          TRAFFIC_BEGIN: begin
            if (tx_done <= traffic_txns[i].ticket) return 1'b0;
            traffic_stores(traffic_txns[i].id);
            traffic_txns[i].step = TRAFFIC_STORES;
          end
          TRAFFIC_STORES: begin
            if (ops_pending[traffic_txns[i].id] > 0) return 1'b0;
            traffic_txns[i].delay = rand_range(0, 3);
            traffic_txns[i].step = TRAFFIC_DELAY;
          end
          TRAFFIC_DELAY: begin
            if (traffic_txns[i].delay > 0) begin
              traffic_txns[i].delay--;
              return 1'b0;
            end
            traffic_txns[i].ticket = tx_push(1'b1, traffic_txns[i].id);
            traffic_txns[i].step = TRAFFIC_END;
          end
          default: begin
            if (tx_done <= traffic_txns[i].ticket) return 1'b0;
            id_claimed[traffic_txns[i].id] = 1'b0;
            active_txns--;
            return 1'b1;
          end
        endcase
      end
    endfunction

    function void traffic_step();
      traffic_txn_t txn;
      int i;
      i = 0;
      while (i < traffic_txns.size()) begin
        if (traffic_advance(i)) traffic_txns.delete(i);
        else i++;
      end
      if (traffic_gap > 0) begin
        traffic_gap--;
        return;
      end
      while (traffic_remaining > 0 && active_txns < traffic_concurrency) begin
        txn.id = pick_id();
        if (txn.id < 0) return;
        id_claimed[txn.id] = 1'b1;
        active_txns++;
        traffic_remaining--;
        txn.step = TRAFFIC_BEGIN;
        txn.ticket = tx_push(1'b0, txn.id);
        txn.delay = 0;
        traffic_txns.push_back(txn);
        traffic_gap = rand_range(0, 4);
        if (traffic_gap > 0) return;
      end
    endfunction

    // Returns once the last transaction has started
    task random_traffic(int count, int concurrency, int lines_max, int stores_max, int pool, int boost_slice = -1);
      int my_epoch;
      my_epoch = epoch;
      start_traffic(count, concurrency, lines_max, stores_max, pool, boost_slice);
      while (traffic_remaining > 0 && epoch == my_epoch) tick();
    endtask

    task wait_traffic();
      int my_epoch;
      my_epoch = epoch;
      while ((traffic_remaining > 0 || active_txns > 0) && epoch == my_epoch) tick();
    endtask

    task wait_quiet(int limit = 60000);
      longint start;
      start = cycle;
      while (!(bench_quiet() && cycle - last_write_cycle > 150)) begin
        tick();
        if (cycle - start > limit) begin
          bench_fail($sformatf("traffic did not finish within %0d cycles (%0d IDs open, %0d ended, %0d released, %0d writes outstanding)",
                               limit, model.count_state(ID_OPEN), model.count_state(ID_ENDED),
                               model.count_state(ID_RELEASED), model.writes_outstanding()));
          return;
        end
      end
    endtask

    // Checks once traffic has stopped: registers, heads, idle
    task quiet_checks();
      logic [31:0] data;
      logic [23:0] heads[PORTS];
      logic [31:0] stalls[SLICES];
      wait_quiet();
      check_error_register();
      reg_check(ADDR_STATUS, 32'h1, 32'h3, "STATUS");
      reg_check(ADDR_OPEN_IDS, 32'h0, 32'h7F, "OPEN_IDS");
      reg_check(ADDR_NEXT_SEQ, model.next_seq, 32'hFFFF, "NEXT_SEQ");
      for (int r = 0; r < PORTS; r++) begin
        reg_read(ADDR_REGION + 16*r + 12, data);
        heads[r] = data[23:0];
      end
      model.quiet_heads_check(heads);
      if (cycle - last_write_cycle < 100) begin
        bench_fail("log writes went on after the logger was idle");
      end

      // No store is offered, so no wait cycle may count
      for (int k = 0; k < SLICES; k++) begin
        reg_read(ADDR_STALLS0 + 4*k, data);
        stalls[k] = data;
      end
      for (int k = 0; k < SLICES; k++) begin
        reg_check(ADDR_STALLS0 + 4*k, stalls[k], 32'hFFFF_FFFF, $sformatf("STALLS%0d while idle", k));
      end
    endtask

    task flush_all_holds();
      for (int p = 0; p < PORTS; p++) begin
        ack_hold[p] = 1'b0;
        ack_hold_header[p] = 1'b0;
        credit_enable[p] = 1'b1;
      end
      for (int k = 0; k < SLICES; k++) wb_hold[k] = 1'b0;
      foreach (wb_hold_id[i]) wb_hold_id[i] = 1'b0;
    endtask

    // ===========================================================================
    // Resets
    // ===========================================================================

    // Wait about delay_ns, to a time 5 ps off the clocks' 10 ps grid
    task reset_delay(real delay_ns);
      longint target;
      target = longint'(($realtime + delay_ns) * 1000.0);
      target += (15 - target % 10) % 10;
      #(real'(target) / 1000.0 - $realtime);
    endtask

    // Hold the chosen resets for their minimum length in both clocks. The
    // assertion falls at a random point of a clk cycle unless a phase (percent
    // of the period) is given. The minimum always ends on an APB edge, so a
    // release at another phase of apb_clk needs extra_ns.
    task pulse_resets(bit core, bit apb, int phase_percent = -1, real extra_ns = 0.0);
      if (phase_percent < 0) phase_percent = rand_range(0, 99);
      reset_delay(real'(phase_percent) * 0.01 * period_ns);
      clk_edges_low = 0;
      apb_edges_low = 0;
      if (core) begin
        rst_n <= 1'b0;
        model.core_reset();
        clear_core_side();
      end
      if (apb) apb_rst_n <= 1'b0;
      while (clk_edges_low < (core ? 16 : 4) || apb_edges_low < 4) #(0.05);
      reset_delay(real'(rand_range(1, 30)) * 0.01 + extra_ns);
      rst_n <= 1'b1;
      apb_rst_n <= 1'b1;
      #(0.001);
      releases++;
    endtask

    // ===========================================================================
    // Tests
    // ===========================================================================

    task test_smoke();
      setup();
      random_traffic(40, 8, 2, 3, LINE_POOL);
      quiet_checks();
    endtask

    // ---------------------------------------------------------------------------
    // Workload and figures
    // ---------------------------------------------------------------------------

    function void reset_measure();
      for (int k = 0; k < SLICES; k++) begin
        for (int m = 0; m < 3; m++) begin
          measure_first[k][m] = -1;
          measure_last[k][m] = -1;
          measure_count[k][m] = 0;
        end
      end
    endfunction

    // Worst slice's cycles for each measured store
    function real measured_rate(int kind);
      real worst;
      real rate;
      worst = 0.0;
      for (int k = 0; k < SLICES; k++) begin
        if (measure_count[k][kind] == 0) continue;
        rate = real'(measure_last[k][kind] - measure_first[k][kind] + 1) / real'(measure_count[k][kind]);
        if (rate > worst) worst = rate;
      end
      return worst;
    endfunction

    // Worst port's cycles per group over the longest run of full groups
    function real drain_rate(output int groups_measured);
      real worst;
      int data_count;
      longint first_cycle;
      longint run_start;
      int run_groups;
      int best_groups;
      real best_rate;
      worst = 0.0;
      groups_measured = 0;
      for (int p = 0; p < SLICES; p++) begin
        data_count = 0;
        run_groups = 0;
        best_groups = 0;
        best_rate = 0.0;
        first_cycle = -1;
        run_start = -1;
        for (int i = 0; i < write_log_cycle[p].size(); i++) begin
          if (!write_log_header[p][i]) begin
            if (data_count == 0) first_cycle = write_log_cycle[p][i];
            data_count++;
            continue;
          end
          if (data_count == 4) begin
            if (run_groups == 0) run_start = first_cycle;
            run_groups++;
            if (run_groups > best_groups) begin
              best_groups = run_groups;
              best_rate = real'(write_log_cycle[p][i] - run_start + 1) / real'(run_groups);
            end
          end else begin
            run_groups = 0;
          end
          data_count = 0;
        end
        if (best_rate > worst) worst = best_rate;
        if (groups_measured == 0 || best_groups < groups_measured) groups_measured = best_groups;
      end
      return worst;
    endfunction

    // Four transactions open sixteen lines in every slice back to back, store
    // to them back to back, then end together so that every drain has a backlog.
    task burst_phase(int txns, int lines, int plain_stores);
      int ids[$];
      logic [39:0] opened[SLICES][$];
      int id;
      reset_measure();
      store_gap_percent = 0;
      for (int n = 0; n < txns; n++) begin
        id = pick_id();
        id_claimed[id] = 1'b1;
        ids.push_back(id);
        tx_send(1'b0, id);
      end
      for (int n = 0; n < txns; n++) begin
        for (int k = 0; k < SLICES; k++) begin
          for (int l = 0; l < lines; l++) begin
            int index;
            index = pick_line(k, ids[n], LINE_POOL);
            if (index < 0) begin
              bench_fail("burst: no free line for a measured store");
              continue;
            end
            opened[k].push_back(pool_line(k, index));
            push_store(k, ids[n], pool_line(k, index), 1'b1, 1);
          end
        end
      end
      foreach (ids[n]) wait_ops(ids[n]);
      for (int n = 0; n < txns; n++) begin
        for (int k = 0; k < SLICES; k++) begin
          for (int s = 0; s < plain_stores; s++) begin
            int line_index;
            line_index = n * lines + rand_range(0, lines - 1);
            push_store(k, ids[n], opened[k][line_index], 1'b0, 2);
          end
        end
      end
      foreach (ids[n]) wait_ops(ids[n]);
      write_log_enable = 1'b1;
      foreach (ids[n]) begin
        tx_send(1'b1, ids[n]);
        id_claimed[ids[n]] = 1'b0;
      end
      store_gap_percent = 10;
    endtask

    function void push_full_store(int k, int id, logic [39:0] line, bit opens);
      longint key;
      key = line_key(k, line);
      if (opens) begin
        store_queue[k].push_back(bench_pack::make_store(1'b1, cache_value[key], '0, line, id, 1));
        ops_pending[id]++;
      end
      cache_value[key] = rand_line();
      store_queue[k].push_back(bench_pack::make_store(1'b0, cache_value[key], '1, line, id, 1));
      ops_pending[id]++;
    endfunction

    // ID 1 opens 121 lines back to back on channel 0 from an idle block, with
    // full masks, and every opening store after the first is followed by a
    // full-mask store to a line opened at least five openings earlier (any
    // earlier line at first). Such a line has left the merge line buffer, so
    // its store needs a fetch while the openings fill the banks. The picks
    // come from a generator of their own, so that other traffic cannot move
    // the pattern. The channel must take a transfer in every cycle, and the
    // cycles are charged to each kind of store in turn, with the other kind
    // at its limit.
    task interleaved_stores(output real open_rate, output real store_rate);
      logic [39:0] lines[$];
      logic [31:0] stalls_before;
      logic [31:0] stalls_after;
      longint cycles;
      int openings;
      int held_stores;
      int id;
      bench_random picks;
      openings = 121;
      held_stores = openings - 1;
      id = 1;
      picks = new(3);
      reset_measure();
      store_gap_percent = 0;
      reg_read(ADDR_STALLS0, stalls_before);
      open_txn(id);
      for (int j = 0; j < openings; j++) begin
        int earlier;
        lines.push_back(40'((32'h700 + j / 64) * 64 + j % 64));
        claim_line(0, id, lines[j]);
        push_full_store(0, id, lines[j], 1'b1);
        if (j == 0) continue;
        earlier = j < 5 ? picks.range(0, j - 1) : picks.range(0, j - 5);
        push_full_store(0, id, lines[earlier], 1'b0);
      end
      wait_ops(id);
      cycles = measure_last[0][1] - measure_first[0][1] + 1;
      $display("NOTE interleaved stores: %0d transfers in %0d cycles", 2 * openings + held_stores, cycles);
      if (measure_first[0][1] < 0 || measure_count[0][1] != openings + held_stores) begin
        bench_fail($sformatf("interleaved stores: %0d of %0d stores measured", measure_count[0][1], openings + held_stores));
      end else if (cycles != 2 * openings + held_stores) begin
        bench_fail($sformatf("interleaved stores: %0d transfers took %0d cycles on channel 0, not one a cycle (Logger interface specification, section 2.2)",
                             2 * openings + held_stores, cycles));
      end
      open_rate = real'(cycles - held_stores) / real'(openings);
      store_rate = real'(cycles - 2 * openings) / real'(held_stores);
      end_txn(id);
      store_gap_percent = 10;
      wait_quiet();
      reg_read(ADDR_STALLS0, stalls_after);
      if (stalls_after != stalls_before) begin
        bench_fail($sformatf("interleaved stores: STALLS0 counted %0d wait cycles where no store can wait", stalls_after - stalls_before));
      end
    endtask

    task test_workload();
      int groups;
      real open_rate;
      real store_rate;
      real group_rate;
      real interleaved_open_rate;
      real interleaved_store_rate;
      setup(1024, 1024, 1024, 1024, 256);
      for (int p = 0; p < PORTS; p++) mc_buffers[p] = 250;
      clear_core_side();
      ack_delay_min = 4;
      ack_delay_max = 30;

      // Openings interleaved with stores to lines out of the line buffer
      interleaved_stores(interleaved_open_rate, interleaved_store_rate);

      // Warm-up traffic
      random_traffic(24, 12, 2, 3, LINE_POOL);
      wait_quiet();

      // Measured bursts with ample credits. R4 (entries concentrated in one
      // bank) cannot be forced from the ports, since the logger picks the
      // banks. The bursts give every drain a backlog of full groups instead.
      burst_phase(4, 16, 32);
      open_rate = measured_rate(1);
      store_rate = measured_rate(2);
      if (interleaved_open_rate > open_rate) open_rate = interleaved_open_rate;
      if (interleaved_store_rate > store_rate) store_rate = interleaved_store_rate;
      wait_quiet();
      write_log_enable = 1'b0;
      group_rate = drain_rate(groups);
      if (groups < 8) bench_fail($sformatf("drain backlog gave only %0d full groups in a row", groups));

      // Sustained mixed traffic, longer than region 4
      random_traffic(300, 20, 3, 4, LINE_POOL);
      quiet_checks();

      $display("FIGURE drain_cycles_per_group %0.2f", group_rate);
      $display("FIGURE store_cycles %0.2f", store_rate);
      $display("FIGURE open_store_cycles %0.2f", open_rate);
      $display("FIGURE release_latency_max %0d", model.release_latency_max);
      if (group_rate > 5.0) bench_fail($sformatf("drain takes %0.2f cycles per group, more than 5.0", group_rate));
      if (store_rate > 1.0) bench_fail($sformatf("stores take %0.2f cycles each, more than 1.0", store_rate));
      if (open_rate > 2.0) bench_fail($sformatf("opening stores take %0.2f cycles each, more than 2.0", open_rate));
      if (model.commits <= 256) bench_fail($sformatf("only %0d commit records, region 4 never wrapped", model.commits));
    endtask

    // ---------------------------------------------------------------------------
    // Memory BIST
    // ---------------------------------------------------------------------------

    function int find_text(string text, string pattern);
      for (int i = 0; i + pattern.len() <= text.len(); i++) begin
        if (text.substr(i, i + pattern.len() - 1) == pattern) return i;
      end
      return -1;
    endfunction

    function int digit_after(string text, string pattern);
      int at;
      at = find_text(text, pattern);
      if (at < 0 || at + pattern.len() >= text.len()) return -1;
      return text[at + pattern.len()] - "0";
    endfunction

    // Macro number of a fault path (Logger specification, section 6)
    function int fault_macro(string path);
      int slice;
      int index;
      if (find_text(path, "u_txn_table") >= 0) return 64 + digit_after(path, "g_file[");
      slice = digit_after(path, "u_slice");
      if (slice < 0) return -1;
      if (find_text(path, "u_coalescer") >= 0) return 16*slice + 12 + digit_after(path, "g_way[");
      index = digit_after(path, "g_bank[");
      if (find_text(path, "u_header") >= 0) return 16*slice + 8 + index;
      if (find_text(path, "u_data_hi") >= 0) return 16*slice + 2*index + 1;
      if (find_text(path, "u_data_lo") >= 0) return 16*slice + 2*index;
      return -1;
    endfunction

    task run_bist(logic [95:0] expected);
      logic [31:0] data;
      logic [31:0] fail_words[3];
      bit busy_seen;
      int polls;
      reg_check(ADDR_STATUS, 32'h1, 32'h3, "STATUS before BIST");
      bist_window = 1'b1;
      reg_write(ADDR_BIST_CTRL, 32'h1);
      busy_seen = 1'b0;
      polls = 0;
      forever begin
        reg_read(ADDR_STATUS, data);
        if (data[1]) busy_seen = 1'b1;
        if (data[2] && !data[1]) break;
        polls++;
        if (polls > 400) begin
          bench_fail("BIST never reported done");
          break;
        end
      end
      bist_window = 1'b0;
      if (!busy_seen) bench_fail("STATUS.BIST_BUSY was never seen during the run");
      model.bist_end();
      clear_core_side(1'b0);
      reg_read(ADDR_BIST_CYCLES, data);
      $display("FIGURE mbist_cycles %0d", data);
      if (data == 0 || data > 20000) bench_fail($sformatf("BIST_CYCLES is %0d", data));
      for (int w = 0; w < 3; w++) begin
        reg_read(ADDR_BIST_FAIL0 + 4*w, fail_words[w]);
      end
      if ({fail_words[2][1:0], fail_words[1], fail_words[0]} !== expected[65:0]) begin
        bench_fail($sformatf("BIST fail bits %h_%h_%h, expected %h", fail_words[2][1:0], fail_words[1], fail_words[0], expected[65:0]));
      end
      if (fail_words[2][31:2] !== 0) bench_fail("BIST_FAIL2 has bits set above bit 1");
      reg_check(ADDR_STATUS, {28'h0, expected == 0, 1'b1, 1'b0, 1'b1}, 32'hF, "STATUS after BIST");
      reg_check(ADDR_NEXT_SEQ, 32'h0, 32'hFFFF, "NEXT_SEQ after BIST");
    endtask

    task test_bist();
      logic [31:0] data;
      setup();
      random_traffic(16, 8, 2, 3, LINE_POOL);
      quiet_checks();

      // Refused while enabled
      reg_write(ADDR_BIST_CTRL, 32'h1);
      wait_cycles(40);
      model.set_error(ERR_BIST_REFUSED);
      check_error_register();
      reg_check(ADDR_STATUS, 32'h1, 32'h7, "STATUS after a refused start");
      clear_errors();

      // Refused while disabled but busy
      for (int p = 0; p < PORTS; p++) ack_hold[p] = 1'b1;
      random_traffic(6, 6, 2, 2, LINE_POOL);
      wait_traffic();
      wait_cycles(100);
      reg_write(ADDR_CTRL, 32'h0);
      reg_check(ADDR_STATUS, 32'h0, 32'h1, "STATUS.IDLE while busy");
      reg_write(ADDR_BIST_CTRL, 32'h1);
      wait_cycles(40);
      model.set_error(ERR_BIST_REFUSED);
      check_error_register();
      reg_check(ADDR_STATUS, 32'h0, 32'h6, "STATUS after a refused start");
      clear_errors();
      flush_all_holds();
      enable_logger();
      quiet_checks();

      // Run
      reg_write(ADDR_CTRL, 32'h0);
      run_bist('0);
      reg_check(ADDR_CTRL, 32'h0, 32'h1, "CTRL after BIST");
      for (int r = 0; r < PORTS; r++) begin
        reg_check(ADDR_REGION + 16*r, model.region_base[r][31:0], 32'hFFFF_FFFF, "REGION_BASE after BIST");
        reg_check(ADDR_REGION + 16*r + 8, model.region_size[r], 32'hFF_FFFF, "REGION_SIZE after BIST");
        reg_read(ADDR_REGION + 16*r + 12, data);
        if (data[23:0] != 0) bench_fail($sformatf("REGION%0d_HEAD is %0d after BIST", r, data[23:0]));
      end

      // Traffic after the run
      enable_logger();
      random_traffic(30, 10, 2, 3, LINE_POOL);
      quiet_checks();
    endtask

    // A fault limited by +macro_fault_writes is gone by the second run,
    // which must then report every macro sound. A fail bit left over from
    // the first run would show there.
    task test_bist_fault();
      logic [95:0] expected;
      string paths;
      string path;
      int start;
      int macro;
      expected = '0;
      paths = {fault_path, ","};
      start = 0;
      for (int index = 0; index < paths.len(); index++) begin
        if (paths[index] != ",") continue;
        path = paths.substr(start, index - 1);
        start = index + 1;
        if (path.len() == 0) continue;
        macro = fault_macro(path);
        if (macro < 0) begin
          bench_fail($sformatf("no macro number for +macro_fault entry %s", path));
          return;
        end
        expected[macro] = 1'b1;
      end
      if (expected == 0) begin
        bench_fail("+macro_fault names no macro");
        return;
      end
      // The macro models inject stuck-at faults, which ascending and
      // descending March elements find alike, so the direction of the
      // descending elements is not seen at the ports
      $display("NOTE %0d faulty macros, fail bits %h", $countones(expected), expected[65:0]);
      program_regions(1024, 1024, 1024, 1024, 256);
      run_bist(expected);

      // Second run on repaired macros, with no reset between
      if (fault_writes >= 0) begin
        $display("NOTE faults ended after %0d writes, second BIST run", fault_writes);
        run_bist('0);
      end
    endtask

    // ---------------------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------------------

    // R7 and R12. A Begin is offered in the first clk cycle after the reset,
    // while the logger is still disabled, and the stores and End follow with
    // no gaps. The stores go out on every channel in the first cycle they
    // may, 8 cycles after the Begin.
    // The offer register's ID before the first offer reaches no output, because the offer's valid bit, reset with it, qualifies every use, so its reset value cannot be tested.
    task first_cycle_traffic(int id);
      int my_epoch;
      int store_gap;
      int tx_gap;
      @(releases);
      my_epoch = epoch;
      store_gap = store_gap_percent;
      tx_gap = tx_gap_percent;
      store_gap_percent = 0;
      tx_gap_percent = 0;
      id_claimed[id] = 1'b1;
      fork
        begin
          tx_send(1'b0, id, 1'b1);
          for (int k = 0; k < SLICES; k++) begin
            claim_line(k, id, pool_line(k, 5));
            push_store(k, id, pool_line(k, 5), 1'b1, 0);
          end
          wait_ops(id);
          tx_send(1'b1, id);
          id_claimed[id] = 1'b0;
        end
      join_none

      wait_apb_settle();
      reg_check(ADDR_REGION + 4, 32'h0, 32'hFF, "REGION0_BASEHI after a write during reset");
      program_regions(1024, 1024, 1024, 1024, 256);
      enable_logger();
      while (model.txn[id] == null || model.txn[id].state == ID_OPEN) begin
        tick();
        if (epoch != my_epoch) break;
      end
      store_gap_percent = store_gap;
      tx_gap_percent = tx_gap;
    endtask

    // A write made during the core reset has no effect. The same lines are
    // used again after the reset (R7), by ID 1 after a core reset and ID 0
    // after both.
    task core_reset_in_traffic(bit also_apb);
      start_traffic(1000, 16, 3, 3, 64);
      wait_cycles(rand_range(300, 900));
      fork
        pulse_resets(1'b1, also_apb);
        begin
          logic [31:0] rdata;
          bit slverr;
          bit completed;
          #(2.0);
          apb_access(1'b1, ADDR_REGION + 4, 32'h5A, rdata, slverr, completed);
          if (completed && !slverr) bench_fail("APB write during a core reset completed without pslverr");
        end
        first_cycle_traffic(also_apb ? 0 : 1);
      join
      random_traffic(60, 12, 3, 3, 64);
      quiet_checks();
    endtask

    // The core runs on through an APB reset, and an access in the first APB
    // cycle after it completes normally
    task apb_reset_in_traffic();
      start_traffic(80, 16, 2, 3, LINE_POOL);
      wait_cycles(rand_range(200, 600));
      fork
        pulse_resets(1'b0, 1'b1);
        begin
          logic [31:0] rdata;
          bit slverr;
          bit completed;
          @(releases);
          apb_access(1'b0, ADDR_CTRL, '0, rdata, slverr, completed, 1'b1);
          if (!completed || slverr || rdata[0] !== 1'b1) begin
            bench_fail($sformatf("first access after an APB reset: completed %b, pslverr %b, CTRL %h", completed, slverr, rdata));
          end
        end
      join
      for (int r = 0; r < PORTS; r++) begin
        reg_check(ADDR_REGION + 16*r + 8, model.region_size[r], 32'hFF_FFFF, "REGION_SIZE after an APB reset");
      end
      wait_traffic();
      quiet_checks();
      core_offers_after_apb_reset();
    endtask

    // Offers in the first clk cycle after an APB reset alone: the prior
    // values of opening stores on every channel, for a transaction opened
    // before the reset, and a Begin. The core is not reset, so each prior
    // value transfers on that first edge.
    task core_offers_after_apb_reset();
      int x;
      int y;
      longint ticket;
      logic [39:0] lines[SLICES];
      x = pick_id();
      open_txn(x);
      y = pick_id();
      id_claimed[y] = 1'b1;
      store_gap_percent = 0;
      for (int k = 0; k < SLICES; k++) lines[k] = pool_line(k, 70 + 3 * k);
      fork
        pulse_resets(1'b0, 1'b1);
        begin
          @(releases);
          for (int k = 0; k < SLICES; k++) begin
            claim_line(k, x, lines[k]);
            push_store(k, x, lines[k], 1'b1, 0);
            offer_store_now(k);
          end
          ticket = tx_push(1'b0, y);
          offer_tx_now();
          tick();
          for (int k = 0; k < SLICES; k++) begin
            if (store_busy[k] && store_current[k].prior) begin
              bench_fail($sformatf("prior value offered on channel %0d in the first clk cycle after an APB reset was not taken", k));
            end
          end
          while (tx_done <= ticket) tick();
        end
      join
      store_gap_percent = 10;
      open_line(0, y, pool_line(0, 90));
      end_txn(x);
      end_txn(y);
      wait_quiet();
      check_error_register();
      $display("NOTE stores and a Begin offered in the first clk cycle after an APB reset: taken");
    endtask

    // An access whose setup phase is sampled on the first APB edge after a
    // core reset, alone or with the APB reset, either fails with no effect
    // or completes. The release falls at the given point of an APB cycle.
    task first_access_after_core_reset(bit also_apb, real extra_ns);
      logic [31:0] rdata;
      logic [31:0] written;
      string which;
      bit slverr;
      bit completed;
      if (also_apb) which = "both resets";
      else which = "a core reset";
      written = rand32() | 32'h1;
      fork
        pulse_resets(1'b1, also_apb, -1, extra_ns);
      join_none
      @(releases);
      apb_access(1'b1, ADDR_REGION + 32, written, rdata, slverr, completed, 1'b1);
      wait_apb_settle();
      if (!completed) bench_fail($sformatf("first access after %s never completed", which));
      reg_check(ADDR_REGION + 32, slverr ? 32'h0 : written, 32'hFFFF_FFFF,
                $sformatf("REGION2_BASE after the first access after %s, released %0.1f ns after an APB edge, pslverr %b",
                          which, extra_ns, slverr));
      $display("NOTE first access after %s released %0.1f ns after an APB edge: pslverr %b", which, extra_ns, slverr);
    endtask

    // Regions and enable without read-back, for sweeps that set up often
    task quick_setup();
      program_regions(1024, 1024, 1024, 1024, 256, 1'b0);
      enable_logger();
    endtask

    // R20. Every channel offers the prior value of an opening store, and a
    // core reset is asserted before the new bytes, from the cycle before the
    // prior's transfer to five cycles after it. Each cache slice is reset with
    // the logger and forgets its half store. The reset clears the logger's
    // half too, so ERROR stays 0 and the same line opens again on every
    // channel with a new prior value.
    task reset_in_opening_store();
      int distances[6];
      logic [39:0] lines[SLICES];
      int id;
      distances = '{-1, 0, 1, 2, 3, 5};
      id = 9;
      for (int k = 0; k < SLICES; k++) lines[k] = pool_line(k, 40 + 17 * k);
      store_gap_percent = 0;
      reg_write(ADDR_CTRL, 32'h0);
      quick_setup();
      foreach (distances[n]) begin
        open_txn(id);
        for (int k = 0; k < SLICES; k++) begin
          claim_line(k, id, lines[k]);
          raw_store(k, id, 1'b1, lines[k], cache_value[line_key(k, lines[k])], '0);
        end

        // A distance of -1 asserts the reset while the priors are offered.
        // The ready outputs keep their value until the fourth edge, so the
        // priors transfer on the first edge after the assertion.
        if (distances[n] < 0) begin
          while (st_valid[0] !== 1'b1) tick();
          reset_transfers = 0;
          pulse_resets(1'b1, 1'b0, 50);
          if (reset_transfers != SLICES) begin
            bench_fail($sformatf("%0d of %0d prior values transferred on the first edge of a core reset", reset_transfers, SLICES));
          end
        end else begin
          wait_ops(id);
          repeat (distances[n]) tick();
          pulse_resets(1'b1, 1'b0, rand_range(0, 90));
        end

        wait_apb_settle();
        quick_setup();
        check_error_register();
        open_txn(id);
        for (int k = 0; k < SLICES; k++) begin
          open_line(k, id, lines[k]);
          push_store(k, id, lines[k], 1'b0, 0);
        end
        end_txn(id);
        wait_quiet();
        check_error_register();
        $display("NOTE core reset %0d cycles after the prior values: no error, lines opened again", distances[n]);
      end
      store_gap_percent = 10;
      random_traffic(20, 8, 2, 3, LINE_POOL);
      quiet_checks();
    endtask

    // New bytes (prior 0) with no prior value before them on the channel,
    // for a line that the transaction has not opened. Each is dropped and
    // sets ERROR.STORE_NO_PRIOR, writes nothing, and the line then opens
    // normally.
    task store_without_prior();
      logic [39:0] lines[SLICES];
      logic [39:0] held_line;
      string what;
      int id;
      int holder;
      int other;
      id = 9;
      for (int k = 0; k < SLICES; k++) lines[k] = pool_line(k, 40 + 17 * k);

      // R20 with cache slices that are not reset with the logger. Each offers
      // the new bytes of its opening store from the fifth edge of the reset
      // until the channel opens again. ID 9 is opened again in the first
      // cycle after the reset for channels 0 and 1, and not for 2 and 3.
      for (int pass = 0; pass < 2; pass++) begin
        open_txn(id);
        for (int k = 2 * pass; k < 2 * pass + 2; k++) begin
          claim_line(k, id, lines[k]);
          raw_store(k, id, 1'b1, lines[k], cache_value[line_key(k, lines[k])], '0);
        end
        wait_ops(id);
        fork
          pulse_resets(1'b1, 1'b0);
          begin
            while (rst_n === 1'b1 || reset_edges < 5) tick();
            for (int k = 2 * pass; k < 2 * pass + 2; k++) begin
              raw_store(k, id, 1'b0, lines[k], rand_line(), rand_mask());
            end
          end
        join_none
        @(releases);
        if (pass == 0) begin
          fork
            begin
              id_claimed[id] = 1'b1;
              tx_send(1'b0, id, 1'b1);
            end
          join_none
        end
        wait_apb_settle();
        quick_setup();
        wait_ops(id);
        if (pass == 0) what = "opened again";
        else what = "left free";
        expect_error_bit(ERR_STORE_NO_PRIOR, $sformatf("new bytes held through a core reset on channels %0d and %0d, ID %s",
                                                       2 * pass, 2 * pass + 1, what));
        if (pass == 0) end_txn(id);
        wait_quiet();
      end

      // New bytes as the first transfer after a core reset, and after a
      // whole opening store to another line
      pulse_resets(1'b1, 1'b0);
      wait_apb_settle();
      quick_setup();
      open_txn(id);
      for (int k = 0; k < SLICES; k++) begin
        raw_store(k, id, 1'b0, lines[k], rand_line(), rand_mask());
        wait_ops(id);
        expect_error_bit(ERR_STORE_NO_PRIOR, $sformatf("new bytes as the first transfer of channel %0d after a core reset", k));
      end
      for (int k = 0; k < SLICES; k++) begin
        open_line(k, id, pool_line(k, 48 + 17 * k));
        raw_store(k, id, 1'b0, lines[k], rand_line(), rand_mask());
        wait_ops(id);
        expect_error_bit(ERR_STORE_NO_PRIOR, $sformatf("new bytes after a whole opening store on channel %0d", k));
      end
      for (int k = 0; k < SLICES; k++) open_line(k, id, lines[k]);
      end_txn(id);
      wait_quiet();

      // New bytes for a line that another transaction holds. The holder has
      // been written back but its commit record is not acknowledged, so it
      // is not truncated. The store waits and is dropped and flagged only
      // once the holder is truncated.
      holder = pick_id();
      open_txn(holder);
      held_line = pool_line(1, 60);
      open_line(1, holder, held_line);
      ack_hold_record = holder;
      end_txn(holder);
      while (line_owner.exists(line_key(1, held_line))) tick();
      other = pick_id();
      open_txn(other);
      raw_store(1, other, 1'b0, held_line, rand_line(), rand_mask());
      wait_cycles(300);
      check_error_register();
      ack_hold_record = -1;
      while (!model.txn[holder].truncated()) tick();
      wait_ops(other);
      expect_error_bit(ERR_STORE_NO_PRIOR, "new bytes for a line held by a released transaction");
      end_txn(other);
      wait_quiet();
      check_error_register();
    endtask

    task test_resets();
      // Both resets at their minimum length from the start state
      reset_noise = 1'b1;
      pulse_resets(1'b1, 1'b1);
      reset_noise = 1'b0;
      wait_apb_settle();
      check_error_register();
      setup(1024, 1024, 1024, 1024, 256);
      random_traffic(20, 8, 2, 3, 64);
      quiet_checks();

      // Core reset alone, then both together, in mid-traffic
      reset_noise = 1'b1;
      core_reset_in_traffic(1'b0);
      core_reset_in_traffic(1'b1);

      // Core reset inside opening stores
      reset_in_opening_store();
      reset_noise = 1'b0;
      store_without_prior();

      // APB reset alone in mid-traffic
      apb_reset_in_traffic();

      for (int step = 0; step < 8; step++) begin
        first_access_after_core_reset(step % 2, real'(step / 2) * 0.25 * apb_period_ns);
      end
      check_error_register();

      apb_back_to_back();
      apb_in_test_mode();
      bypass_in_test_mode();
    endtask

    // ---------------------------------------------------------------------------
    // Resets across the clock crossing
    // ---------------------------------------------------------------------------

    // A write to REGION1_BASE, cut by a reset that is asserted a number of
    // APB and then clk cycles after the APB edge that starts the write. The
    // logger is disabled, so the register can be written. A core reset must
    // leave it 0 unless the write completed after the reset, and an APB reset
    // alone must leave the old or the new value whole. After a core reset
    // the read-back waits 5 APB cycles, from when every access completes
    // normally.
    task cut_write(bit core, bit apb, int apb_cycles, int clk_cycles, inout logic [31:0] value, output bit late);
      string which;
      logic [31:0] written;
      logic [31:0] data;
      logic [31:0] rdata;
      bit slverr;
      bit completed;
      realtime done_time;
      realtime reset_time;
      written = rand32();
      if (written == value) written = ~value;
      done_time = 0.0;
      reset_time = 0.0;
      fork
        begin
          apb_access(1'b1, ADDR_REGION + 16, written, rdata, slverr, completed);
          done_time = $realtime;
        end
        begin
          @(posedge apb_clk);
          repeat (apb_cycles) @(posedge apb_clk);
          repeat (clk_cycles) @(posedge clk);
          reset_time = $realtime;
          pulse_resets(core, apb);
        end
      join
      late = completed && reset_time > done_time + 2.0 * apb_period_ns;
      if (apb) which = "core and APB";
      else which = "core";
      if (core) wait_apb_settle();
      reg_read(ADDR_REGION + 16, data);
      if (core) begin
        if (data !== 32'h0 && !(data === written && completed && !slverr)) begin
          bench_fail($sformatf("%s reset %0d APB and %0d clk cycles into a write: REGION1_BASE %h, expected 0",
                               which, apb_cycles, clk_cycles, data));
        end
      end else begin
        if (data !== value && data !== written) begin
          bench_fail($sformatf("APB reset %0d APB cycles into a write: REGION1_BASE %h, neither %h nor %h",
                               apb_cycles, data, value, written));
        end
        if (completed && !slverr && data !== written) begin
          bench_fail($sformatf("APB reset %0d APB cycles into a write: the write completed but REGION1_BASE is %h",
                               apb_cycles, data));
        end
      end
      value = data;
    endtask

    // A read of REGION1_BASE cut in the same way. A read that completes
    // without pslverr returns the value that the register held before the
    // reset, even where a core reset has cleared it since, and the next
    // access (STATUS, which reads IDLE alone while disabled) must get its own
    // response, not one left over from the cut read.
    task cut_read(bit core, bit apb, int apb_cycles, int clk_cycles, inout logic [31:0] value, output bit late);
      string which;
      logic [31:0] rdata;
      bit slverr;
      bit completed;
      realtime done_time;
      realtime reset_time;
      if (value == 32'h0) begin
        value = rand32() | 32'h100;
        reg_write(ADDR_REGION + 16, value);
      end
      done_time = 0.0;
      reset_time = 0.0;
      fork
        begin
          apb_access(1'b0, ADDR_REGION + 16, '0, rdata, slverr, completed);
          done_time = $realtime;
        end
        begin
          @(posedge apb_clk);
          repeat (apb_cycles) @(posedge apb_clk);
          repeat (clk_cycles) @(posedge clk);
          reset_time = $realtime;
          pulse_resets(core, apb);
        end
      join
      late = completed && reset_time > done_time + 2.0 * apb_period_ns;
      if (!core) which = "APB";
      else if (apb) which = "core and APB";
      else which = "core";
      if (completed && !slverr && rdata !== value) begin
        bench_fail($sformatf("%s reset %0d APB and %0d clk cycles into a read: REGION1_BASE read %h without pslverr, held %h before the reset (Logger interface specification, section 8)",
                             which, apb_cycles, clk_cycles, rdata, value));
      end
      if (completed && slverr && rdata !== 32'h0) begin
        bench_fail($sformatf("%s reset %0d APB and %0d clk cycles into a read: pslverr with data %h", which, apb_cycles, clk_cycles, rdata));
      end
      if (core) begin
        value = 32'h0;
        wait_apb_settle();
      end
      reg_check(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, $sformatf("STATUS after a %s reset %0d APB and %0d clk cycles into a read",
                                                          which, apb_cycles, clk_cycles));
      reg_check(ADDR_REGION + 16, value, 32'hFFFF_FFFF, "REGION1_BASE after a cut read");
    endtask

    // A write that starts in each of the first APB cycles after a core reset
    // ends, at several phases of clk. It either fails with pslverr and no
    // effect or completes and takes effect.
    task access_after_core_reset(int apb_cycles, int phase_percent);
      logic [31:0] rdata;
      logic [31:0] written;
      bit slverr;
      bit completed;
      written = rand32() | 32'h1;
      fork
        pulse_resets(1'b1, 1'b0, phase_percent);
      join_none
      @(releases);
      repeat (apb_cycles) @(posedge apb_clk);
      apb_access(1'b1, ADDR_REGION + 16, written, rdata, slverr, completed, 1'b1);
      wait_apb_settle();
      if (!completed) bench_fail($sformatf("write %0d APB cycles after a core reset never completed", apb_cycles));
      reg_check(ADDR_REGION + 16, slverr ? 32'h0 : written, 32'hFFFF_FFFF,
                $sformatf("REGION1_BASE after a write %0d APB cycles after a core reset, pslverr %b", apb_cycles, slverr));
      $display("NOTE write %0d APB cycles after a core reset, phase %0d%%: pslverr %b", apb_cycles, phase_percent, slverr);
    endtask

    // REGION0_BASE holds A5A5A5A5 and a read of it starts with its setup
    // phase at an APB edge. rst_n alone falls 28 to 48 ns after that edge, so
    // that the core reset lands after the register bank has acknowledged and
    // before the APB side captures the response. The read must complete with
    // pslverr, or without it and with A5A5A5A5.
    task read_cut_after_acknowledge();
      int under_way;
      int refused;
      under_way = 0;
      refused = 0;
      for (int delay = 28; delay <= 48; delay++) begin
        logic [31:0] rdata;
        bit slverr;
        bit completed;
        realtime fall_time;
        realtime done_time;
        reg_write(ADDR_REGION, 32'hA5A5_A5A5);
        fall_time = 0.0;
        done_time = 0.0;
        fork
          begin
            apb_access(1'b0, ADDR_REGION, '0, rdata, slverr, completed);
            done_time = $realtime;
          end
          begin
            @(posedge apb_clk);
            reset_delay(real'(delay));
            fall_time = $realtime;
            pulse_resets(1'b1, 1'b0, 0);
          end
        join
        if (!completed) begin
          bench_fail($sformatf("read of REGION0_BASE with rst_n falling %0d ns after its setup edge never completed", delay));
        end else if (!slverr && rdata !== 32'hA5A5_A5A5) begin
          bench_fail($sformatf("read of REGION0_BASE under way as rst_n fell %0d ns after its setup edge completed without pslverr with %h, held A5A5A5A5 before the reset (Logger interface specification, section 8)",
                               delay, rdata));
        end
        if (completed && done_time > fall_time) under_way++;
        if (completed && slverr) refused++;
        wait_apb_settle();
        reg_check(ADDR_REGION, 32'h0, 32'hFFFF_FFFF, "REGION0_BASE after a core reset");
      end
      $display("NOTE read of REGION0_BASE with rst_n falling 28 to 48 ns after its setup edge: %0d of 21 under way at the fall, %0d with pslverr",
               under_way, refused);
      if (under_way == 0) bench_fail("no read of REGION0_BASE was under way when rst_n fell, so the cut read went untested");
    endtask

    // An access whose wait is bounded. One that does not complete in time is
    // left with the master, which ends it at the next APB reset.
    task bounded_access(input bit write, input int address, input logic [31:0] wdata, input bit at_once,
                        output apb_result_t result, output longint ticket, output bit hung);
      realtime limit;
      ticket = apb_issued;
      apb_issued++;
      apb_requests.push_back(bench_pack::make_request(write, address, wdata, 1'b0, '0, '0, 1'b0, 1'b0, ""));
      if (at_once) apb_kicks++;
      limit = $realtime + 40.0 * apb_period_ns;
      while (apb_served <= ticket && $realtime < limit) tick();
      hung = apb_served <= ticket;
      if (hung) return;
      result = apb_results[ticket];
      apb_results.delete(ticket);
    endtask

    // Both resets are held past their minimum. apb_rst_n is released 1 ns
    // after an APB edge with an access offered at once, so that its setup
    // phase is the next APB cycle. The APB side first runs at the third APB
    // edge after that release, and the register bank leaves reset at the
    // fourth clk edge after rst_n rises. rst_n is released offset_ns after
    // apb_rst_n or, with from_window set, offset_ns before the latest release
    // that still lets the register bank leave reset in the last clk cycle
    // ahead of that APB edge. The access must complete with pslverr and no
    // effect or normally, and the next access, 5 APB cycles after both
    // releases, normally.
    task access_as_resets_end(real offset_ns, bit from_window, bit write, inout int hangs, inout int window_hits,
                              inout longint stale_ticket);
      apb_result_t result;
      apb_result_t next;
      longint ticket;
      bit hung;
      realtime edge_time;
      realtime apb_release;
      realtime core_release;
      longint period_ps;
      longint rise_ps;
      longint run_ps;
      longint last_ps;
      longint exit_ps;
      logic [31:0] written;
      logic [31:0] expected;
      int address;
      string what;

      // Both resets, which also end an access left hung by the last step
      reset_delay(0.0);
      clk_edges_low = 0;
      apb_edges_low = 0;
      rst_n <= 1'b0;
      apb_rst_n <= 1'b0;
      model.core_reset();
      clear_core_side();
      while (clk_edges_low < 16 || apb_edges_low < 4) #(0.05);
      if (stale_ticket >= 0) begin
        while (apb_served <= stale_ticket) tick();
        apb_results.delete(stale_ticket);
        stale_ticket = -1;
      end

      // Release times
      @(posedge apb_clk);
      edge_time = $realtime;
      apb_release = edge_time + apb_period_ns + 1.0;
      @(posedge clk);
      period_ps = longint'(period_ns * 1000.0 + 0.5);
      rise_ps = longint'($realtime * 1000.0 + 0.5);
      run_ps = longint'((edge_time + 4.0 * apb_period_ns) * 1000.0 + 0.5);
      last_ps = rise_ps + ((run_ps - rise_ps - 1) / period_ps) * period_ps;
      if (from_window) core_release = real'(last_ps - 3 * period_ps) / 1000.0 - offset_ns;
      else core_release = apb_release + offset_ns;
      written = rand32() | 32'h1;
      address = write ? ADDR_REGION + 32 : ADDR_CTRL;
      fork
        begin
          reset_delay(apb_release - $realtime);
          apb_rst_n <= 1'b1;
          #(0.001);
          bounded_access(write, address, written, 1'b1, result, ticket, hung);
        end
        begin
          reset_delay(core_release - $realtime);
          core_release = $realtime;
          rst_n <= 1'b1;
        end
      join

      // Whether the register bank left reset in the last clk cycle before
      // the APB side ran
      exit_ps = longint'(core_release * 1000.0 + 0.5);
      exit_ps = rise_ps + ((exit_ps - rise_ps) / period_ps + 4) * period_ps;
      if (exit_ps == last_ps) window_hits++;

      if (write) what = "write of REGION2_BASE";
      else what = "read of CTRL";
      what = $sformatf("%s offered as apb_rst_n rose, with rst_n released %0.2f ns after apb_rst_n", what, core_release - apb_release);
      if (hung) begin
        hangs++;
        stale_ticket = ticket;
        bench_fail($sformatf("%s: no pready within 40 APB cycles (an access after the resets must complete, Logger interface specification, section 8)", what));
        return;
      end
      if (!result.completed) bench_fail($sformatf("%s: cut off", what));
      if (!write && !result.slverr && result.rdata !== 32'h0) begin
        bench_fail($sformatf("%s: CTRL read %h without pslverr, expected 0 after a core reset", what, result.rdata));
      end

      // The next access
      wait_apb_settle();
      bounded_access(1'b0, address, '0, 1'b0, next, ticket, hung);
      if (hung) begin
        hangs++;
        stale_ticket = ticket;
        bench_fail($sformatf("%s: the next access had no pready within 40 APB cycles (Logger interface specification, section 8)", what));
        return;
      end
      expected = write && result.completed && !result.slverr ? written : 32'h0;
      if (next.slverr || next.rdata !== expected) begin
        bench_fail($sformatf("%s, pslverr %b: the next access, a read, gave pslverr %b and %h, expected no pslverr and %h (Logger interface specification, section 8)",
                             what, result.slverr, next.slverr, next.rdata, expected));
      end
    endtask

    // rst_n released against apb_rst_n in 2 ns steps from 4 ns before it to
    // 32 ns after it, then in 120 ps steps across the clk cycle in which the
    // register bank leaves reset just before the APB side first runs. Reads
    // and writes alternate.
    task resets_end_under_access();
      int hangs;
      int window_hits;
      int steps;
      longint stale_ticket;
      hangs = 0;
      window_hits = 0;
      steps = 0;
      stale_ticket = -1;
      for (int offset = -4; offset <= 32; offset += 2) begin
        access_as_resets_end(real'(offset), 1'b0, steps % 2 == 1, hangs, window_hits, stale_ticket);
        steps++;
      end
      window_hits = 0;
      for (int n = -3; n <= 9; n++) begin
        access_as_resets_end(0.12 * real'(n), 1'b1, steps % 2 == 1, hangs, window_hits, stale_ticket);
        steps++;
      end
      pulse_resets(1'b1, 1'b1);
      if (stale_ticket >= 0) begin
        while (apb_served <= stale_ticket) tick();
        apb_results.delete(stale_ticket);
      end
      wait_apb_settle();
      $display("NOTE rst_n released against apb_rst_n in %0d steps, %0d in the last clk cycle before the APB side runs: %0d accesses hung",
               steps, window_hits, hangs);
      if (window_hits == 0) bench_fail("no release of rst_n let the register bank leave reset in the clk cycle before the APB side ran");
    endtask

    // The APB reset alone acts on APB edges, so it is stepped in APB cycles.
    // The core reset, alone and with the APB reset, is stepped in clk cycles
    // from the start of the access until two APB cycles after it has
    // completed, so that it finds the request and the acknowledge in every
    // stage of both crossings, first for a write and then for a read. A read
    // cut between the acknowledge and the capture of its response, writes
    // that start in each of the first six APB cycles after a core reset, and
    // accesses offered as both resets end follow.
    task test_reset_crossing();
      logic [31:0] value;
      bit late;
      int offset;
      value = 32'h0;
      for (int cycles = 0; cycles < 16; cycles++) cut_write(1'b0, 1'b1, cycles, 0, value, late);
      for (int cycles = 0; cycles < 16; cycles++) cut_read(1'b0, 1'b1, cycles, 0, value, late);
      for (int kind = 0; kind < 4; kind++) begin
        string which;
        string access;
        if (kind % 2 == 1) which = "core and APB";
        else which = "core";
        if (kind < 2) access = "write";
        else access = "read";
        offset = 0;
        late = 1'b0;
        while (!late && offset < 400) begin
          if (kind < 2) cut_write(1'b1, kind == 1, 0, offset, value, late);
          else cut_read(1'b1, kind == 3, 0, offset, value, late);
          offset++;
        end
        $display("NOTE %s reset stepped through %0d clk cycles of a %s", which, offset, access);
      end
      read_cut_after_acknowledge();
      for (int cycles = 0; cycles < 6; cycles++) begin
        for (int phase = 0; phase < 100; phase += 25) access_after_core_reset(cycles, phase);
      end
      resets_end_under_access();
      check_error_register();
      setup(1024, 1024, 1024, 1024, 256);
      random_traffic(20, 8, 2, 3, 64);
      quiet_checks();
    endtask

    // Accesses with psel held from one access phase into the next setup phase
    task apb_back_to_back();
      apb_request_t requests[$];
      apb_result_t result;
      longint first;
      requests.push_back(bench_pack::make_request(1'b1, ADDR_REGION + 32, 32'hA5C3_0F01, 1'b0, '0, '0, 1'b0, 1'b1, ""));
      requests.push_back(bench_pack::make_request(1'b1, ADDR_REGION + 40, 32'h0000_0640, 1'b0, '0, '0, 1'b0, 1'b1, ""));
      requests.push_back(bench_pack::make_request(1'b0, ADDR_REGION + 32, '0, 1'b1, 32'hA5C3_0F01, 32'hFFFF_FFFF, 1'b0, 1'b1, "REGION2_BASE"));
      requests.push_back(bench_pack::make_request(1'b1, ADDR_REGION + 48, 32'h1E2D_3C4B, 1'b0, '0, '0, 1'b0, 1'b1, ""));
      requests.push_back(bench_pack::make_request(1'b0, ADDR_REGION + 40, '0, 1'b1, 32'h0000_0640, 32'h00FF_FFFF, 1'b0, 1'b1, "REGION2_SIZE"));
      requests.push_back(bench_pack::make_request(1'b0, ADDR_REGION + 48, '0, 1'b1, 32'h1E2D_3C4B, 32'hFFFF_FFFF, 1'b0, 1'b1, "REGION3_BASE"));
      requests.push_back(bench_pack::make_request(1'b0, 12'h038, '0, 1'b1, 32'h0, 32'hFFFF_FFFF, 1'b1, 1'b1, "unlisted 0x038"));
      requests.push_back(bench_pack::make_request(1'b0, ADDR_REGION + 32, '0, 1'b1, 32'hA5C3_0F01, 32'hFFFF_FFFF, 1'b0, 1'b1, "REGION2_BASE"));
      requests.push_back(bench_pack::make_request(1'b1, 12'h0A0, 32'h0000_0001, 1'b0, '0, '0, 1'b1, 1'b1, ""));
      requests.push_back(bench_pack::make_request(1'b0, ADDR_REGION + 48, '0, 1'b1, 32'h1E2D_3C4B, 32'hFFFF_FFFF, 1'b0, 1'b1, "REGION3_BASE"));
      requests.push_back(bench_pack::make_request(1'b1, ADDR_REGION + 36, 32'h0000_0077, 1'b0, '0, '0, 1'b0, 1'b1, ""));
      requests.push_back(bench_pack::make_request(1'b0, 12'hFFC, '0, 1'b1, 32'h0, 32'hFFFF_FFFF, 1'b1, 1'b1, "unlisted 0xFFC"));
      requests.push_back(bench_pack::make_request(1'b0, ADDR_REGION + 36, '0, 1'b1, 32'h0000_0077, 32'h0000_00FF, 1'b0, 1'b1, "REGION2_BASEHI"));

      // Queue them together so that each completion finds the next waiting
      apb_chain = 1'b1;
      first = apb_issued;
      foreach (requests[n]) begin
        apb_requests.push_back(requests[n]);
        apb_issued++;
      end
      while (apb_served < apb_issued) tick();
      apb_chain = 1'b0;
      foreach (requests[n]) begin
        result = apb_results[first + n];
        apb_results.delete(first + n);
        apb_outcome(requests[n], result);
      end
    endtask

    // With test_mode = 1 and scan_en = 0 the APB domain runs on clk, so an
    // access must complete with apb_clk stopped. The master moves to clk
    // before apb_clk stops, because an idle master waits on its own clock.
    task apb_in_test_mode();
      apb_from_core = 1'b1;
      wait_cycles(40);
      test_mode <= 1'b1;
      wait_cycles(4);
      apb_clock_stopped = 1'b1;
      wait_cycles(40);
      reg_check(ADDR_REGION + 32, 32'hA5C3_0F01, 32'hFFFF_FFFF, "REGION2_BASE in test mode");
      reg_write(ADDR_REGION + 48, 32'h0BAD_F00D);
      reg_check(ADDR_REGION + 48, 32'h0BAD_F00D, 32'hFFFF_FFFF, "REGION3_BASE in test mode");
      apb_clock_stopped = 1'b0;
      wait_cycles(40);
      test_mode <= 1'b0;
      wait_cycles(4);
      apb_from_core = 1'b0;
      wait_cycles(40);
      reg_check(ADDR_REGION + 48, 32'h0BAD_F00D, 32'hFFFF_FFFF, "REGION3_BASE after test mode");
    endtask

    // In test mode each macro's read data is the write data that its bypass
    // register captured. Eight transactions open one line in every slice,
    // with the prior value and a full-mask store both equal to one pattern,
    // so each logged data line must carry that pattern. The pattern is
    // inverted after four transactions, and the redo entries take the banks
    // in turn, so every data macro sees both values. Lines lie in distinct
    // sets because the way files answer from their bypass registers too.
    task bypass_in_test_mode();
      logic [39:0] line;
      longint start;

      // Clean core, then test mode with the APB master on clk
      pulse_resets(1'b1, 1'b0);
      wait_apb_settle();
      apb_from_core = 1'b1;
      wait_cycles(40);
      test_mode <= 1'b1;
      wait_cycles(4);
      apb_clock_stopped = 1'b1;
      bypass_window = 1'b1;
      foreach (bypass_lines[k]) bypass_lines[k] = 0;
      quick_setup();

      for (int n = 0; n < 8; n++) begin
        bypass_value = {8{64'h0123_4567_89AB_CDEF}};
        if (n >= 4) bypass_value = ~bypass_value;
        tx_send(1'b0, n);
        wait_cycles(BEGIN_TO_STORE + 2);
        for (int k = 0; k < SLICES; k++) begin
          line = pool_line(k, 3000 + 9 * n);
          store_queue[k].push_back(bench_pack::make_store(1'b1, bypass_value, '0, line, n, 0));
          store_queue[k].push_back(bench_pack::make_store(1'b0, bypass_value, '1, line, n, 0));
          ops_pending[n] += 2;
        end
        wait_ops(n);
        tx_send(1'b1, n);

        // Undo and redo data lines of this transaction on every slice port
        start = cycle;
        while (bypass_lines[0] < 2 * (n + 1) || bypass_lines[1] < 2 * (n + 1) ||
               bypass_lines[2] < 2 * (n + 1) || bypass_lines[3] < 2 * (n + 1)) begin
          tick();
          if (cycle - start > 3000) begin
            bench_fail($sformatf("test mode: transaction %0d logged %0d, %0d, %0d and %0d data lines in all, expected %0d each",
                                 n, bypass_lines[0], bypass_lines[1], bypass_lines[2], bypass_lines[3], 2 * (n + 1)));
            break;
          end
        end
        wait_cycles(20);
      end
      foreach (bypass_lines[k]) begin
        if (bypass_lines[k] != 16) bench_fail($sformatf("test mode: log port %0d wrote %0d data lines, expected 16", k, bypass_lines[k]));
      end
      $display("NOTE test mode: %0d, %0d, %0d and %0d data lines checked on the slice ports",
               bypass_lines[0], bypass_lines[1], bypass_lines[2], bypass_lines[3]);

      // Back to functional mode. A core reset leaves nothing of the test mode
      // traffic behind.
      apb_clock_stopped = 1'b0;
      wait_cycles(40);
      test_mode <= 1'b0;
      wait_cycles(4);
      apb_from_core = 1'b0;
      wait_cycles(40);
      pulse_resets(1'b1, 1'b0);
      bypass_window = 1'b0;
      wait_apb_settle();
    endtask

    // ---------------------------------------------------------------------------
    // Protocol errors
    // ---------------------------------------------------------------------------

    task open_txn(int id);
      id_claimed[id] = 1'b1;
      tx_send(1'b0, id);
    endtask

    task end_txn(int id);
      wait_ops(id);
      tx_send(1'b1, id);
      id_claimed[id] = 1'b0;
    endtask

    task open_line(int k, int id, logic [39:0] line);
      claim_line(k, id, line);
      push_store(k, id, line, 1'b1, 0);
    endtask

    task raw_store(int k, int id, bit prior, logic [39:0] line, line_data_t data, logic [63:0] mask);
      store_queue[k].push_back(bench_pack::make_store(prior, data, mask, line, id, 0));
      ops_pending[id]++;
    endtask

    task expect_error_bit(int bit_index, string what);
      wait_cycles(60);
      model.set_error(bit_index);
      check_error_register();
      reg_write(ADDR_ERROR, 32'h1 << bit_index);
      check_error_register();
      $display("NOTE %s: flagged and cleared", what);
    endtask

    // Writeback done of every ID on every slice while all IDs are free,
    // each flagged on its own
    task wb_unexpected_sweep();
      logic [31:0] data;
      for (int k = 0; k < SLICES; k++) begin
        for (int id = 0; id < IDS; id++) begin
          wb_inject[k].push_back(id);
          wait_cycles(10);
          reg_read(ADDR_ERROR, data);
          if (data[7:0] !== model.error_flags) begin
            bench_fail($sformatf("writeback done of free ID %0d from slice %0d: ERROR reads %h, expected %h",
                                 id, k, data[7:0], model.error_flags));
          end
          reg_write(ADDR_ERROR, 32'h1 << ERR_WB_UNEXPECTED);
        end
      end
      check_error_register();
      $display("NOTE writeback done of each free ID from each slice: flagged");
    endtask

    // Prior value without its store while every way of its set is held by
    // ended transactions, which keep their ways while their slice gets no
    // acknowledges. The prior value is dropped, so nothing may wait for a
    // way, and the acknowledges stay held until every transfer is accepted.
    task unpaired_on_full_set();
      int holders[$];
      int x;
      line_data_t data_value;
      logic [63:0] mask;
      logic [39:0] held_line;
      for (int k = 0; k < SLICES; k++) begin
        holders.delete();
        ack_hold[k] = 1'b1;
        fill_slice(k, 4, 1, 45, holders);
        x = pick_id();
        open_txn(x);
        held_line = pool_line(k, 64 * 50 + 3);
        open_line(k, x, held_line);
        wait_ops(x);
        data_value = rand_line();
        mask = rand_mask();
        cache_value[line_key(k, held_line)] = merge_bytes(cache_value[line_key(k, held_line)], data_value, mask);
        raw_store(k, x, 1'b1, pool_line(k, 64 * 51 + 45), rand_line(), '0);
        raw_store(k, x, 1'b0, held_line, data_value, mask);
        wait_ops(x);
        expect_error_bit(ERR_PRIOR_UNPAIRED, $sformatf("prior value without its store on a full set of channel %0d", k));
        ack_hold[k] = 1'b0;
        end_txn(x);
        wait_quiet();
      end
    endtask

    task test_errors();
      int a;
      int b;
      logic [31:0] data;
      logic [31:0] seq_before;
      logic [39:0] line;
      setup();

      // Unlisted addresses and region registers while enabled
      reg_read(12'h038, data, 1'b1);
      if (data !== 0) bench_fail("unlisted address 0x038 reads nonzero");
      reg_read(12'hFFC, data, 1'b1);
      if (data !== 0) bench_fail("unlisted address 0xFFC reads nonzero");
      reg_write(12'h0A0, 32'h1, 1'b1);
      reg_write(ADDR_REGION + 8, 32'h800, 1'b1);
      reg_check(ADDR_REGION + 8, model.region_size[0], 32'hFF_FFFF, "REGION0_SIZE after a write while enabled");

      // End for a free ID
      tx_send(1'b1, 17);
      expect_error_bit(ERR_END_NOT_OPEN, "End for a free ID");

      // Begin for an open ID, which is dropped
      a = 20;
      open_txn(a);
      reg_read(ADDR_NEXT_SEQ, seq_before);
      tx_send(1'b0, a);
      wait_cycles(30);
      reg_check(ADDR_NEXT_SEQ, seq_before, 32'hFFFF, "NEXT_SEQ after a dropped Begin");
      expect_error_bit(ERR_BEGIN_OPEN, "Begin for an open ID");

      // Store to a line the transaction does not hold
      line = pool_line(0, 100);
      raw_store(0, a, 1'b0, line, rand_line(), '1);
      open_line(0, a, pool_line(0, 101));
      wait_ops(a);
      expect_error_bit(ERR_STORE_NO_PRIOR, "store without a prior value");

      // Prior value not followed by its store, on every channel
      for (int k = 0; k < SLICES; k++) begin
        line_data_t data_value;
        logic [63:0] mask;
        logic [39:0] held_line;
        held_line = pool_line(k, 103 + 4*k);
        open_line(k, a, held_line);
        wait_ops(a);
        data_value = rand_line();
        mask = rand_mask();
        cache_value[line_key(k, held_line)] = merge_bytes(cache_value[line_key(k, held_line)], data_value, mask);
        raw_store(k, a, 1'b1, pool_line(k, 104 + 4*k), rand_line(), '0);
        raw_store(k, a, 1'b0, held_line, data_value, mask);
        wait_ops(a);
        expect_error_bit(ERR_PRIOR_UNPAIRED, $sformatf("prior value without its store on channel %0d", k));
      end

      // Prior value for a line already held
      open_line(2, a, pool_line(2, 105));
      raw_store(2, a, 1'b1, pool_line(2, 105), rand_line(), '0);
      push_store(2, a, pool_line(2, 105), 1'b0, 0);
      wait_ops(a);
      expect_error_bit(ERR_PRIOR_ON_HELD, "prior value for a held line");

      // End for an ended ID, held at its acknowledges
      for (int p = 0; p < PORTS; p++) ack_hold[p] = 1'b1;
      end_txn(a);
      wait_cycles(50);
      tx_send(1'b1, a);
      expect_error_bit(ERR_END_NOT_OPEN, "End for an ended ID");

      // End for a released ID, held at writeback done
      wb_hold[1] = 1'b1;
      wb_hold[2] = 1'b1;
      wb_hold[3] = 1'b1;
      for (int p = 0; p < PORTS; p++) ack_hold[p] = 1'b0;
      while (model.txn[a].state != ID_RELEASED) tick();
      tx_send(1'b1, a);
      expect_error_bit(ERR_END_NOT_OPEN, "End for a released ID");

      // Second writeback done from one slice
      wait_cycles(60);
      wb_inject[0].push_back(a);
      expect_error_bit(ERR_WB_UNEXPECTED, "second writeback done");

      // Writeback done for a free ID
      wb_inject[3].push_back(40);
      expect_error_bit(ERR_WB_UNEXPECTED, "writeback done for a free ID");

      // Begin for the released ID waits until it is free
      fork
        begin
          id_claimed[a] = 1'b1;
          tx_send(1'b0, a);
        end
      join_none
      wait_cycles(300);
      if (model.txn[a].state != ID_RELEASED) bench_fail("released ID changed state with writeback done held back");
      for (int k = 0; k < SLICES; k++) wb_hold[k] = 1'b0;
      while (model.txn[a].state != ID_OPEN) tick();
      open_line(3, a, pool_line(3, 106));
      end_txn(a);

      // Acknowledges with no write outstanding
      wait_quiet();
      ack_stray[2].push_back(77);
      expect_error_bit(ERR_ACK_UNEXPECTED, "acknowledge with nothing outstanding");
      b = 30;
      open_txn(b);
      for (int k = 0; k < SLICES; k++) open_line(k, b, pool_line(k, 200 + k));
      for (int p = 0; p < PORTS; p++) ack_hold[p] = 1'b1;
      end_txn(b);
      while (model.writes_outstanding() < 8) tick();
      for (int t = 0; t < 256; t++) begin
        if (!model.outstanding[1].exists(t)) begin
          ack_stray[1].push_back(t);
          break;
        end
      end
      wait_cycles(40);
      for (int p = 0; p < PORTS; p++) ack_hold[p] = 1'b0;
      expect_error_bit(ERR_ACK_UNEXPECTED, "acknowledge of a tag not outstanding");

      // Second writeback done of a released ID, from each slice in turn,
      // with IDs from the whole range on every slice
      for (int n = 0; n < 16; n++) begin
        int k;
        int id;
        k = n % SLICES;
        id = 4 * n + k;
        for (int j = 0; j < SLICES; j++) wb_hold[j] = (j != k);
        open_txn(id);
        open_line(k, id, pool_line(k, 400 + id));
        end_txn(id);
        while (model.txn[id].state != ID_RELEASED) tick();
        wait_cycles(30);
        wb_inject[k].push_back(id);
        expect_error_bit(ERR_WB_UNEXPECTED, $sformatf("second writeback done of ID %0d from slice %0d", id, k));
        for (int j = 0; j < SLICES; j++) wb_hold[j] = 1'b0;
        while (!model.txn[id].truncated()) tick();
        wait_cycles(20);
      end

      wb_unexpected_sweep();
      unpaired_on_full_set();

      // ERROR bits clear only where a 1 is written
      tx_send(1'b1, 50);
      wb_inject[1].push_back(51);
      wait_cycles(60);
      model.set_error(ERR_END_NOT_OPEN);
      model.set_error(ERR_WB_UNEXPECTED);
      reg_write(ADDR_ERROR, 32'h0);
      check_error_register();
      reg_write(ADDR_ERROR, 32'h2);
      check_error_register();
      clear_errors();

      random_traffic(20, 8, 2, 3, LINE_POOL);
      quiet_checks();

      region_restart();
    endtask

    // ---------------------------------------------------------------------------
    // Capacity limits
    // ---------------------------------------------------------------------------

    // Ended transactions that fill one slice, either in one set or spread
    // over every set
    task fill_slice(int k, int txns, int lines_each, int same_set, output int ids[$]);
      int id;
      for (int n = 0; n < txns; n++) begin
        id = pick_id();
        open_txn(id);
        ids.push_back(id);
        for (int l = 0; l < lines_each; l++) begin
          logic [39:0] line;
          if (same_set >= 0) begin
            line = pool_line(k, 64 * (n * lines_each + l + 1) + same_set);
          end else begin
            line = pool_line(k, 64 * (n / 4 + 1) + 16 * (n % 4) + l);
          end
          open_line(k, id, line);
        end
        end_txn(id);
      end
    endtask

    task read_stalls(int k, output logic [31:0] value);
      reg_read(ADDR_STALLS0 + 4*k, value);
    endtask

    // Extra stores behind the waiting one make the wait show at the port even
    // when the intake has already taken the opening pair
    task expect_wait(int k, int id, logic [31:0] stalls_before, string what);
      logic [31:0] stalls_after;
      wait_cycles(300);
      if (ops_pending[id] == 0) bench_fail($sformatf("%s: the store did not wait", what));
      if (model.txn[id].state != ID_OPEN) bench_fail($sformatf("%s: the waiting transaction left Open", what));
      read_stalls(k, stalls_after);
      if (stalls_after <= stalls_before) bench_fail($sformatf("%s: STALLS%0d did not count", what, k));
      $display("NOTE %s: STALLS%0d went from %0d to %0d", what, k, stalls_before, stalls_after);
    endtask

    task waiting_store(int k, int id, logic [39:0] line);
      open_line(k, id, line);
      repeat (8) push_store(k, id, line, 1'b0, 0);
    endtask

    // Four ended transactions hold every way of a set while their slice gets
    // no acknowledges. With end_at_once the new transaction's End follows its
    // last accepted transfer at once.
    task full_set(int k, bit end_at_once);
      int ids[$];
      int x;
      logic [31:0] stalls_before;
      ack_hold[k] = 1'b1;
      fill_slice(k, 4, 1, 9, ids);
      wait_cycles(50);
      read_stalls(k, stalls_before);
      x = pick_id();
      open_txn(x);
      if (end_at_once) begin
        tx_gap_percent = 0;
        open_line(k, x, pool_line(k, 64 * 40 + 9));
        fork
          end_txn(x);
        join_none
        wait_cycles(300);
        if (model.txn[x].complete) bench_fail("full set: the transaction completed while its store waited");
      end else begin
        waiting_store(k, x, pool_line(k, 64 * 40 + 9));
        expect_wait(k, x, stalls_before, "full set");
      end
      ack_hold[k] = 1'b0;
      if (!end_at_once) end_txn(x);
      wait_quiet();
      tx_gap_percent = 10;
    endtask

    // Thirty-two ended transactions with four lines in every slice take all
    // 256 entries of every log buffer. The slices get no acknowledges, so no
    // entry is freed, and one more store in every slice must then wait. The
    // held acknowledges then return in a burst while the drains resume.
    task fill_every_slice();
      int id;
      int x;
      logic [31:0] stalls_before[SLICES];
      logic [31:0] stalls_after;
      for (int p = 0; p < SLICES; p++) ack_hold[p] = 1'b1;
      for (int n = 0; n < 32; n++) begin
        id = pick_id();
        open_txn(id);
        for (int k = 0; k < SLICES; k++) begin
          for (int l = 0; l < 4; l++) open_line(k, id, pool_line(k, 2048 + 4 * n + l));
        end
        end_txn(id);
      end
      wait_cycles(50);
      for (int k = 0; k < SLICES; k++) read_stalls(k, stalls_before[k]);
      x = pick_id();
      open_txn(x);
      for (int k = 0; k < SLICES; k++) waiting_store(k, x, pool_line(k, 2200 + k));

      // STALLS saturates at 0xFFFFFFFF, which no run of this length reaches
      wait_cycles(300);
      for (int k = 0; k < SLICES; k++) begin
        read_stalls(k, stalls_after);
        if (store_queue[k].size() == 0 && !store_busy[k]) bench_fail($sformatf("full log buffers: the store of slice %0d did not wait", k));
        if (stalls_after <= stalls_before[k]) bench_fail($sformatf("full log buffers: STALLS%0d did not count", k));
      end
      for (int p = 0; p < SLICES; p++) ack_hold[p] = 1'b0;
      end_txn(x);
      wait_quiet();
    endtask

    // The ports first use up the credits they hold. Credits then come back
    // one at a time and a few cycles apart, so that lines of a group, header
    // lines too, wait for their credit. Transactions of one to six lines in
    // every slice give groups of two and four entries.
    // Entries become ready in undo and redo pairs, so a group of one entry, with its own completion check, never forms.
    task credit_trickle();
      int ids[$];
      int id;
      int lines;
      longint start;
      for (int p = 0; p < SLICES; p++) credit_enable[p] = 1'b0;
      wait_cycles(4);
      id = pick_id();
      open_txn(id);
      ids.push_back(id);
      for (int k = 0; k < SLICES; k++) begin
        lines = int'(model.credits[k] - model.writes[k]) / 2 + 4;
        for (int l = 0; l < lines; l++) open_line(k, id, pool_line(k, 2400 + l));
      end
      end_txn(id);
      start = cycle;
      for (int p = 0; p < SLICES; p++) begin
        while (model.writes[p] < model.credits[p] && cycle - start < 4000) tick();
      end
      for (int n = 1; n <= 6; n++) begin
        id = pick_id();
        open_txn(id);
        ids.push_back(id);
        for (int k = 0; k < SLICES; k++) begin
          for (int l = 0; l < n; l++) open_line(k, id, pool_line(k, 2500 + 8 * n + l));
        end
        end_txn(id);
      end
      for (int p = 0; p < SLICES; p++) begin
        credit_gap[p] = 6;
        credit_enable[p] = 1'b1;
      end
      foreach (ids[n]) begin
        while (model.txn[ids[n]].state == ID_ENDED) tick();
      end
      for (int p = 0; p < SLICES; p++) credit_gap[p] = 0;
      wait_quiet();
    endtask

    // A released transaction whose writeback done is held keeps the head of
    // region k while later transactions fill the region behind it. A group
    // of two entries writes three lines and reserves four, so the fill stops
    // one line short of the head. The End after it must wait, and must go
    // ahead once the held transaction is truncated.
    task region_to_head(int k);
      int size;
      int held;
      int id;
      int pairs;
      int free_lines;
      int bulk;
      int next_line;
      int delay;
      int ids[$];
      longint start_tail;
      longint tail_before;
      longint start;
      logic [31:0] data;
      wait_quiet();
      size = int'(model.region_size[k]);
      if (model.region_lines_live(k) != 0) begin
        bench_fail($sformatf("region to head: region %0d holds %0d live lines before the fill", k, model.region_lines_live(k)));
        return;
      end
      start_tail = model.tail[k];
      next_line = 4100;

      // Head held by one transaction
      held = pick_id();
      open_txn(held);
      open_line(k, held, pool_line(k, 4095));
      wb_hold_id[held] = 1'b1;
      end_txn(held);
      start = cycle;
      while (model.txn[held].state != ID_RELEASED && cycle - start < 3000) tick();
      free_lines = size - int'(model.tail[k] - start_tail);

      // Four-line transactions, ten region lines each
      bulk = (free_lines - 7) / 10;
      for (int n = 0; n < bulk; n++) begin
        id = pick_id();
        while (id < 0) begin
          tick();
          id = pick_id();
        end
        open_txn(id);
        ids.push_back(id);
        for (int l = 0; l < 4; l++) open_line(k, id, pool_line(k, next_line + l));
        next_line += 4;
        end_txn(id);
      end
      start = cycle;
      foreach (ids[n]) begin
        while (model.txn[ids[n]].state inside {ID_OPEN, ID_ENDED} && cycle - start < 20000) tick();
      end

      // Last lines one transaction at a time, so that every End finds its
      // reservation exactly where the bench counts it
      free_lines = size - int'(model.tail[k] - start_tail);
      while (free_lines >= 4) begin
        pairs = ((free_lines - 4) % 3 == 0 || free_lines < 8) ? 1 : 2;
        id = pick_id();
        open_txn(id);
        for (int l = 0; l < pairs; l++) open_line(k, id, pool_line(k, next_line + l));
        next_line += pairs;
        end_txn(id);
        start = cycle;
        while (model.txn[id].state == ID_ENDED && cycle - start < 3000) tick();
        if (model.txn[id].state == ID_ENDED) begin
          bench_fail($sformatf("region to head: End of ID %0d reserving %0d lines waited with %0d lines free in region %0d",
                               id, 4 * pairs, free_lines, k));
          break;
        end
        free_lines = size - int'(model.tail[k] - start_tail);
      end
      if (free_lines != 1) begin
        bench_fail($sformatf("region to head: region %0d filled to %0d of %0d lines behind ID %0d, expected one line short",
                             k, size - free_lines, size, held));
      end

      // One more End, which does not fit
      id = pick_id();
      open_txn(id);
      open_line(k, id, pool_line(k, next_line));
      end_txn(id);
      tail_before = model.tail[k];
      wait_cycles(300);
      if (model.tail[k] != tail_before || model.txn[id].state != ID_ENDED) begin
        bench_fail($sformatf("region to head: End of ID %0d went ahead with %0d line free in region %0d", id, free_lines, k));
      end
      reg_read(ADDR_REGION + 16*k + 12, data);
      $display("NOTE region to head: region %0d filled to %0d of %0d lines behind ID %0d, head at %0d, End of ID %0d waiting",
               k, size - free_lines, size, held, data[23:0], id);

      // Writeback done of the held transaction frees the region
      wb_hold_id[held] = 1'b0;
      start = cycle;
      while (!model.txn[id].truncated() && cycle - start < 1000) tick();
      delay = int'(cycle - start);
      if (!model.txn[id].truncated()) begin
        bench_fail($sformatf("region to head: ID %0d not truncated %0d cycles after the writeback done of ID %0d, but a waiting End must go ahead once truncation frees its region",
                             id, delay, held));
      end else begin
        $display("NOTE region to head: ID %0d truncated %0d cycles after the writeback done of ID %0d", id, delay, held);
      end
      wait_quiet();
    endtask

    task test_capacity();
      int ids[$];
      int x;
      int held;
      longint start;
      setup(1024, 1024, 520, 1024, 256);
      clear_core_side();

      // Full set (C4) in every slice. The waiting transaction's End follows
      // its last accepted store transfer.
      for (int k = 0; k < SLICES; k++) full_set(k, 1'b0);

      fill_every_slice();

      // Full region, writeback done held back
      for (int k = 0; k < SLICES; k++) wb_hold[k] = 1'b1;
      start_traffic(60, 8, 4, 2, LINE_POOL, 2);
      wait_cycles(3000);
      for (int k = 0; k < SLICES; k++) wb_hold[k] = 1'b0;
      wait_traffic();
      wait_quiet();
      $display("NOTE full region: region 2 written %0d times over %0d lines", model.tail[2], model.region_size[2]);
      if (model.tail[2] <= model.region_size[2]) bench_fail("full region: region 2 never wrapped");

      // No credits. Port 3 gets more entries than the credits it holds, so it
      // must use them all and then stop until credits return.
      credit_enable[3] = 1'b0;
      wait_cycles(4);
      held = int'(model.credits[3] - model.writes[3]);
      x = pick_id();
      open_txn(x);
      for (int l = 0; l < held / 2 + 8; l++) open_line(3, x, pool_line(3, 3000 + l));
      end_txn(x);
      start = cycle;
      while (model.writes[3] < model.credits[3] && cycle - start < 4000) tick();
      wait_cycles(200);
      $display("NOTE no credits: log port 3 stopped after %0d of %0d credits with %0d entries of ID %0d unwritten",
               model.writes[3], model.credits[3], model.count_ready(model.txn[x]), x);
      if (model.writes[3] != model.credits[3]) bench_fail("no credits: log port 3 did not use the credits it held");
      if (model.count_ready(model.txn[x]) == 0) bench_fail("no credits: nothing was left waiting for a credit");
      if (model.txn[x].state != ID_ENDED) bench_fail("no credits: the transaction left Ended without its writes");
      credit_enable[3] = 1'b1;
      wait_quiet();

      credit_trickle();

      // Every tag outstanding cannot be reached from the ports. A port has
      // 256 tags, and the memory controller may hold at most 255 credits
      // outstanding. Port 0 is driven as close as the credit ceiling allows.
      mc_buffers[0] = 400;
      mc_free[0] = 400 - mc_pending[0].size();
      ack_hold[0] = 1'b1;
      ids.delete();
      fill_slice(0, 8, 16, -1, ids);
      wait_cycles(600);
      $display("NOTE log port 0 stops at %0d writes outstanding, with %0d entries ready and %0d credits unused",
               model.outstanding[0].size(), model.ready.size(), model.credits[0] - model.writes[0]);
      ack_hold[0] = 1'b0;
      wait_quiet();
      mc_buffers[0] = 64;

      // 64 open transactions
      ids.delete();
      for (int n = 0; n < IDS; n++) begin
        open_txn(n);
        open_line(n % SLICES, n, pool_line(n % SLICES, 300 + n));
      end
      reg_check(ADDR_OPEN_IDS, 64, 32'h7F, "OPEN_IDS with every ID open");
      tx_send(1'b0, 12);
      for (int n = 0; n < IDS; n++) end_txn(n);
      wait_cycles(30);
      model.set_error(ERR_BEGIN_OPEN);
      reg_check(ADDR_NEXT_SEQ, model.next_seq, 32'hFFFF, "NEXT_SEQ after a dropped Begin");
      clear_errors();

      region_to_head(2);

      random_traffic(30, 10, 2, 3, LINE_POOL);
      quiet_checks();

      one_transaction_full_slice();
    endtask

    // ---------------------------------------------------------------------------
    // Design review cases
    // ---------------------------------------------------------------------------

    task review_r1();
      int id;
      logic [39:0] line;
      id = 5;
      line = pool_line(2, 500);
      open_txn(id);
      open_line(2, id, line);
      end_txn(id);
      while (!(model.txn[id].state == ID_TRUNCATING)) tick();
      open_txn(id);
      open_line(2, id, line);
      end_txn(id);
      wait_quiet();
    endtask

    task review_r3();
      int id;
      id = pick_id();
      open_txn(id);
      open_line(3, id, pool_line(3, 600));
      end_txn(id);
      wait_quiet();
    endtask

    // Two transactions on each of two slices end before credits return, and
    // every header acknowledge of the four ports goes last, in one cycle
    task review_r5();
      int ids[4];
      int last_header[PORTS];
      for (int p = 0; p < SLICES; p++) begin
        credit_enable[p] = 1'b0;
        ack_hold[p] = 1'b1;
      end
      for (int n = 0; n < 4; n++) begin
        ids[n] = pick_id();
        open_txn(ids[n]);
        for (int k = 0; k < SLICES; k++) begin
          if ((k % 2) == (n / 2)) open_line(k, ids[n], pool_line(k, 700 + n));
        end
      end
      for (int n = 0; n < 4; n++) end_txn(ids[n]);
      wait_cycles(40);
      for (int p = 0; p < SLICES; p++) credit_enable[p] = 1'b1;
      while (model.ready.size() != 0 || model.pending_data[0].size() + model.pending_data[1].size() +
             model.pending_data[2].size() + model.pending_data[3].size() != 0) tick();
      wait_cycles(10);
      for (int p = 0; p < SLICES; p++) begin
        last_header[p] = -1;
        for (int i = 0; i < mc_pending[p].size(); i++) begin
          int tag;
          tag = mc_pending[p][i].tag;
          if (model.outstanding[p][tag].kind == WRITE_HEADER) begin
            if (last_header[p] >= 0) ack_force[p].push_back(last_header[p]);
            last_header[p] = tag;
          end else begin
            ack_force[p].push_back(tag);
          end
        end
      end
      while (ack_force[0].size() + ack_force[1].size() + ack_force[2].size() + ack_force[3].size() != 0) tick();
      wait_cycles(5);
      release_group_size = 0;
      for (int p = 0; p < SLICES; p++) begin
        if (last_header[p] >= 0) ack_force[p].push_back(last_header[p]);
        ack_hold[p] = 1'b0;
      end
      wait_cycles(20);
      $display("NOTE R5: %0d transactions released in one cycle", release_group_size);
      if (release_group_size < 2) bench_fail("R5: transactions that completed together were not released together");
      wait_quiet();
    endtask

    // Begin for an ended ID that is not free, and a second transaction on a
    // line still held by the first
    task review_held_begin();
      int p;
      int q;
      logic [39:0] line;
      p = pick_id();
      open_txn(p);
      q = pick_id();
      open_txn(q);
      line = pool_line(1, 800);
      open_line(1, p, line);
      wb_hold[3] = 1'b1;
      end_txn(p);
      while (model.txn[p].state != ID_RELEASED) tick();
      fork
        begin
          id_claimed[p] = 1'b1;
          tx_send(1'b0, p);
          id_claimed[p] = 1'b0;
          end_txn(p);
        end
      join_none
      while (line_owner.exists(line_key(1, line))) tick();
      open_line(1, q, line);
      wait_cycles(300);
      if (model.txn[p].state != ID_RELEASED) bench_fail("held Begin: ID left Released with writeback done held back");
      wb_hold[3] = 1'b0;
      end_txn(q);
      wait_quiet();
    endtask

    // Transaction P holds a line in way w of one set in each slice, with
    // ways below w taken first by transaction R, which is then truncated.
    // The acknowledge of P's commit record is held back, so P stays released
    // after every slice has reported writeback done. Transaction Q may then
    // offer a store to P's line, which must wait until P is truncated, while
    // the set has free ways.
    task review_held_line(int way);
      int p;
      int q;
      int r;
      logic [39:0] lines[SLICES];
      r = -1;
      if (way > 0) begin
        r = pick_id();
        open_txn(r);
        for (int k = 0; k < SLICES; k++) begin
          for (int w = 0; w < way; w++) open_line(k, r, pool_line(k, 64 * (13 + w) + 17 + k));
        end
      end
      p = pick_id();
      open_txn(p);
      for (int k = 0; k < SLICES; k++) begin
        lines[k] = pool_line(k, 64 * (13 + way) + 17 + k);
        open_line(k, p, lines[k]);
      end
      ack_hold_record = p;
      if (r >= 0) end_txn(r);
      end_txn(p);
      if (r >= 0) begin
        while (!model.txn[r].truncated()) tick();
      end
      for (int k = 0; k < SLICES; k++) begin
        while (line_owner.exists(line_key(k, lines[k]))) tick();
      end
      q = pick_id();
      open_txn(q);
      for (int k = 0; k < SLICES; k++) waiting_store(k, q, lines[k]);
      wait_cycles(300);
      if (model.txn[p].truncated()) bench_fail("held line: the holder was truncated with its commit record unacknowledged");
      for (int k = 0; k < SLICES; k++) begin
        if (store_queue[k].size() == 0 && !store_busy[k]) begin
          bench_fail($sformatf("held line: a store to the line of ID %0d in way %0d of slice %0d did not wait", p, way, k));
        end
      end
      ack_hold_record = -1;
      end_txn(q);
      wait_quiet();
    endtask

    // Transaction A ends with 24 lines in every slice while B, which has
    // opened 24 lines of its own, stores to them back to back. More lines
    // than the line buffer holds are stored to, so the coalescer fetches and
    // evicts in every bank while the drain reads A's entries.
    // A slot spilled for a fetch only saves retries, so it changes neither
    // content nor a stated time.
    task review_store_drain();
      int a;
      int b;
      a = pick_id();
      open_txn(a);
      b = pick_id();
      open_txn(b);
      store_gap_percent = 0;
      for (int k = 0; k < SLICES; k++) begin
        for (int l = 0; l < 24; l++) open_line(k, a, pool_line(k, 1100 + l));
        for (int l = 0; l < 24; l++) open_line(k, b, pool_line(k, 1200 + l));
      end
      wait_ops(a);
      wait_ops(b);
      for (int k = 0; k < SLICES; k++) begin
        for (int n = 0; n < 96; n++) push_store(k, b, pool_line(k, 1200 + rand_range(0, 23)), 1'b0, 0);
      end
      end_txn(a);
      end_txn(b);
      store_gap_percent = 10;
      wait_quiet();
    endtask

    // Thirty-two lines opened in a row in each slice, then stores back to
    // back to lines that share a bank. With equal free counts and the redo
    // turn at t, the redo entries of successive openings take banks t, t+2,
    // t+3, t+1, t+2, t, t+1 and t+3, and the pattern repeats. Lines 0, 5, 8,
    // 13, 16 and 21 therefore share bank t, and lines 2, 7, 10, 15, 18 and 23
    // share bank t+3, which takes the undo entry of the 34th opening. The
    // slices must hold no entries at the start.
    //
    // Stores that go round five such lines come first. Each fetch parks the
    // line that a store just behind it wants, and that store takes the line
    // back from the parking register, so the coalescer keeps up and the
    // channel must take a store in every cycle (Logger interface
    // specification, section 2.2).
    task review_one_bank_stores();
      int id;
      real rate;
      int bank_t_lines[6] = '{0, 5, 8, 13, 16, 21};
      int bank_t3_lines[6] = '{2, 7, 10, 15, 18, 23};
      id = pick_id();
      open_txn(id);
      store_gap_percent = 0;
      for (int k = 0; k < SLICES; k++) begin
        for (int l = 0; l < 32; l++) open_line(k, id, pool_line(k, 1300 + l));
      end
      wait_ops(id);

      // Five lines of one bank. The first four rounds are not measured,
      // because a fetch there can still find the parking register full and
      // retry while the line buffer fills with lines of that bank.
      reset_measure();
      for (int n = 0; n < 60; n++) begin
        for (int k = 0; k < SLICES; k++) push_store(k, id, pool_line(k, 1300 + bank_t_lines[n % 5]), 1'b0, n < 20 ? 0 : 2);
      end
      wait_ops(id);
      rate = measured_rate(2);
      $display("NOTE five lines of one bank: %0.2f cycles a store", rate);
      if (rate > 1.0) bench_fail($sformatf("stores round five lines of one bank take %0.2f cycles each, more than 1.0", rate));

      for (int phase = 0; phase < 4; phase++) begin
        for (int n = 0; n < 24; n++) begin
          for (int k = 0; k < SLICES; k++) push_store(k, id, pool_line(k, 1300 + phase + 4 * (n % 8)), 1'b0, 0);
        end
      end

      // Six lines of one bank. A fetch then finds every buffered line in
      // its own bank while the parking register holds the line of the fetch
      // before, and a buffered line must be written back first.
      for (int n = 0; n < 48; n++) begin
        for (int k = 0; k < SLICES; k++) push_store(k, id, pool_line(k, 1300 + bank_t_lines[n % 6]), 1'b0, 0);
      end
      wait_ops(id);
      wait_cycles(40);

      // One burst: an opening, the line buffer filled from the undo bank of
      // the next opening, a fetch through the parking register, and that
      // opening directly behind it. The first opening leaves one transfer
      // waiting in the store queue, so the second prior value issues in the
      // cycle after the fetch. It must move its undo entry to the redo bank
      // and take a victim at once, because the parking register is taken.
      reset_measure();
      for (int k = 0; k < SLICES; k++) begin
        claim_line(k, id, pool_line(k, 1332));
        claim_line(k, id, pool_line(k, 1333));
        push_store(k, id, pool_line(k, 1332), 1'b1, 2);
        for (int n = 0; n < 5; n++) push_store(k, id, pool_line(k, 1300 + bank_t3_lines[n]), 1'b0, 2);
        push_store(k, id, pool_line(k, 1333), 1'b1, 2);
        for (int n = 0; n < 12; n++) push_store(k, id, pool_line(k, n % 2 == 0 ? 1333 : 1300 + bank_t3_lines[4]), 1'b0, 2);
      end
      wait_ops(id);
      $display("NOTE opening behind a parked fetch: %0d stores in %0d cycles", measure_count[0][2],
               measure_last[0][2] - measure_first[0][2] + 1);

      end_txn(id);
      store_gap_percent = 10;
      wait_quiet();
    endtask

    // Two transactions with their lines in one slice, B storing round five
    // lines of bank t. Once the End of A is applied, the drain reads the
    // entries of A while every buffered line is in bank t. A refused drain
    // read blocks the bank, so a store of B that takes its line back from
    // the parking register finds no victim and waits for a spill. The delay
    // of the End moves the refusal against the stores of B.
    task review_reclaim_in_flush(int delay);
      int a;
      int b;
      int bank_t_lines[5] = '{5, 8, 13, 16, 21};
      a = pick_id();
      open_txn(a);
      b = pick_id();
      open_txn(b);
      store_gap_percent = 0;
      for (int k = 0; k < SLICES; k++) begin
        for (int l = 0; l < 24; l++) open_line(k, (l == 0 || l == 22) ? a : b, pool_line(k, 1400 + l));
      end
      wait_ops(a);
      wait_ops(b);
      for (int k = 0; k < SLICES; k++) begin
        push_store(k, a, pool_line(k, 1400), 1'b0, 0);
        for (int n = 0; n < 40; n++) push_store(k, b, pool_line(k, 1400 + bank_t_lines[n % 5]), 1'b0, 0);
      end
      wait_ops(a);
      wait_cycles(delay);
      end_txn(a);
      end_txn(b);
      store_gap_percent = 10;
      wait_quiet();
    endtask

    task review_r13();
      int id;
      id = pick_id();
      open_txn(id);
      store_gap_percent = 0;
      for (int w = 0; w < 4; w++) open_line(0, id, pool_line(0, 64 * (w + 20) + 33));
      for (int w = 0; w < 4; w++) push_store(0, id, pool_line(0, 64 * (w + 20) + 33), 1'b0, 0);
      end_txn(id);
      store_gap_percent = 10;
      wait_quiet();
    endtask

    // Data acknowledges return while every header acknowledge is held back,
    // so no entry is persistent and nothing may be released
    task review_header_acks();
      int id;
      int data_outstanding;
      id = pick_id();
      open_txn(id);
      for (int k = 0; k < SLICES; k++) open_line(k, id, pool_line(k, 640 + k));
      for (int p = 0; p < SLICES; p++) ack_hold_header[p] = 1'b1;
      end_txn(id);
      wait_cycles(400);
      data_outstanding = 0;
      for (int p = 0; p < SLICES; p++) begin
        foreach (model.outstanding[p][tag]) begin
          if (model.outstanding[p][tag].kind == WRITE_DATA) data_outstanding++;
        end
      end
      if (data_outstanding != 0) bench_fail($sformatf("header acknowledges held: %0d data writes still unacknowledged", data_outstanding));
      if (model.txn[id].state != ID_ENDED) bench_fail("header acknowledges held: the transaction left Ended");
      for (int p = 0; p < SLICES; p++) ack_hold_header[p] = 1'b0;
      wait_quiet();
    endtask

    // Stores to the line that the transfer before opened, in the next cycle,
    // once on one channel and four times in a row on another.
    // A prior value leaves the queue only once the transfer behind it is in
    // place, and it allocates only when that transfer is its own store, so
    // two allocations never reach the decide stage back to back.
    task review_same_line();
      int id;
      id = pick_id();
      open_txn(id);
      store_gap_percent = 0;
      open_line(0, id, pool_line(0, 650));
      push_store(0, id, pool_line(0, 650), 1'b0, 0);
      open_line(1, id, pool_line(1, 651));
      repeat (4) push_store(1, id, pool_line(1, 651), 1'b0, 0);
      end_txn(id);
      store_gap_percent = 10;
      wait_quiet();
    endtask

    // A and B open lines 0 and 2 of one slice. A ends and drains with B
    // still open.
    task review_two_open();
      int a;
      int b;
      a = pick_id();
      open_txn(a);
      b = pick_id();
      open_txn(b);
      open_line(2, a, pool_line(2, 0));
      open_line(2, b, pool_line(2, 2));
      end_txn(a);
      while (model.txn[a].state == ID_ENDED) tick();
      if (model.txn[b].state != ID_OPEN) bench_fail("two open: B left Open without its End");
      end_txn(b);
      wait_quiet();
    endtask

    // C1 without entries. B's entries reach region 0 with their header
    // acknowledge held, so B cannot complete. E has no entries and is
    // committed and truncated meanwhile. E's record counts B's lines, so it
    // must hold region 4's head until B is truncated and a head record has
    // carried region 0's head past them.
    task review_empty_commit();
      int b;
      int e;
      int size;
      int heads_after;
      model_record held;
      logic [31:0] data;
      size = int'(model.region_size[4]);
      b = pick_id();
      open_txn(b);
      open_line(0, b, pool_line(0, 670));
      ack_hold_header[0] = 1'b1;
      end_txn(b);
      while (model.ready.size() != 0 || model.pending_data[0].size() != 0) tick();
      e = pick_id();
      open_txn(e);
      end_txn(e);
      while (!model.txn[e].truncated()) tick();
      wait_cycles(200);
      held = model.commit_record(model.txn[e]);
      if (held == null) begin
        bench_fail("empty commit: no commit record for the transaction without entries");
        return;
      end
      reg_read(ADDR_REGION + 16*4 + 12, data);
      if (longint'(data[23:0]) != (model.tail[4] - model.region_lines_live(4)) % size ||
          (held.position - model.tail[4] + model.region_lines_live(4)) != 0) begin
        bench_fail($sformatf("empty commit: REGION4_HEAD is %0d with ID %0d truncated, the model holds it at %0d, its commit record is at %0d",
                             data[23:0], e, (model.tail[4] - model.region_lines_live(4)) % size, held.position % size));
      end
      ack_hold_header[0] = 1'b0;
      wait_quiet();
      heads_after = 0;
      foreach (model.records[i]) begin
        if (model.records[i].position > held.position && !model.records[i].is_commit) heads_after++;
      end
      reg_check(ADDR_REGION + 16*4 + 12, model.tail[4] % size, 32'hFF_FFFF, "REGION4_HEAD once B is truncated");
      if (heads_after == 0) bench_fail("empty commit: no head record released the commit record");
      $display("NOTE empty commit: record at %0d held until B was truncated, %0d head records after it",
               held.position % size, heads_after);
    endtask

    // A head record retires once it is persistent. Three commit records
    // follow it and the middle one is acknowledged first, so the next record
    // takes over its tag, and that acknowledge is held. Region 4's head must
    // still pass the head record. Empty transactions first put the head
    // record in the lower half of a block of eight ring positions, four
    // positions before the record on the reused tag.
    // In a flight slot other than the head record's, a position bit inverted on its own hold path as well flips every cycle and delays the retirement by one cycle at most, which no stated time bounds.
    task review_head_record();
      int size;
      int id;
      int first;
      int distance;
      bit passed;
      longint start;
      longint head_position;
      longint last_position;
      logic [31:0] data;
      model_write writes[$];
      size = int'(model.region_size[4]);

      // Alignment
      for (int n = 0; n < 8 && (model.tail[4] + 1) % 8 >= 4; n++) begin
        id = pick_id();
        open_txn(id);
        end_txn(id);
        wait_quiet();
      end

      // Commit record held by the heads, then its head record
      id = pick_id();
      open_txn(id);
      open_line(0, id, pool_line(0, 690));
      end_txn(id);
      while (!model.txn[id].commit_acked) tick();
      ack_hold[4] = 1'b1;
      first = model.records.size();
      start = cycle;
      while (model.records.size() == first && cycle - start < 3000) tick();
      if (model.records.size() == first || model.records[first].is_commit) begin
        bench_fail("head record: no head record followed a commit record held by the heads");
        ack_hold[4] = 1'b0;
        wait_quiet();
        return;
      end

      // Three records behind it, the middle one acknowledged
      for (int n = 0; n < 3; n++) begin
        id = pick_id();
        open_txn(id);
        end_txn(id);
      end
      start = cycle;
      while (model.records.size() < first + 4 && cycle - start < 3000) tick();
      for (int n = 0; n < 4 && first + n < model.records.size(); n++) begin
        writes.push_back(model.position_write[4][model.records[first + n].position]);
      end
      if (writes.size() < 4) begin
        bench_fail($sformatf("head record: %0d commit records written behind it, expected 3", writes.size() - 1));
        ack_hold[4] = 1'b0;
        wait_quiet();
        return;
      end
      ack_force[4].push_back(writes[2].tag);
      start = cycle;
      while (!writes[2].acked && cycle - start < 200) tick();

      // A fourth record on the freed tag, whose acknowledge stays held
      id = pick_id();
      open_txn(id);
      end_txn(id);
      start = cycle;
      while (model.records.size() < first + 5 && cycle - start < 3000) tick();
      if (model.records.size() < first + 5) begin
        bench_fail("head record: no commit record for the fourth transaction");
        ack_hold[4] = 1'b0;
        wait_quiet();
        return;
      end
      writes.push_back(model.position_write[4][model.records[first + 4].position]);
      ack_force[4].push_back(writes[0].tag);
      ack_force[4].push_back(writes[1].tag);
      ack_force[4].push_back(writes[3].tag);
      start = cycle;
      while (!(writes[0].acked && writes[1].acked && writes[3].acked) && cycle - start < 200) tick();

      head_position = writes[0].position;
      last_position = writes[4].position;
      passed = 1'b0;
      distance = 0;
      start = cycle;
      while (!passed && cycle - start < 3000) begin
        reg_read(ADDR_REGION + 16*4 + 12, data);
        distance = int'((longint'(data[23:0]) - head_position % size + size) % size);
        passed = distance >= 1 && distance <= last_position - head_position;
      end
      if (!passed) begin
        bench_fail($sformatf("head record: REGION4_HEAD is %0d, short of the acknowledged head record at %0d, with the acknowledge at %0d held",
                             data[23:0], head_position % size, last_position % size));
      end
      $display("NOTE head record at %0d, tags %0d %0d %0d %0d %0d, REGION4_HEAD %0d with the last one held",
               head_position % size, writes[0].tag, writes[1].tag, writes[2].tag, writes[3].tag, writes[4].tag, data[23:0]);
      ack_hold[4] = 1'b0;
      wait_quiet();
    endtask

    // Writeback done of two ended IDs is held back. Their entries hold the
    // head of every region, so no later commit record can retire, and the
    // records kept reach the limit of 64 well before 256 lines of region 4
    // are used. An End must then wait until the two IDs are truncated, and
    // must not wait while there is room.
    task region4_fill(int txns, string what);
      int held[2];
      int waiting;
      int early;
      int end_id;
      bit room;
      longint start;
      for (int n = 0; n < 2; n++) begin
        held[n] = pick_id();
        open_txn(held[n]);
        for (int k = 0; k < SLICES; k++) open_line(k, held[n], pool_line(k, 900 + n));
        wb_hold_id[held[n]] = 1'b1;
        end_txn(held[n]);
      end

      // Traffic starts once both are released, so that their commit records
      // come first in region 4
      for (int n = 0; n < 2; n++) begin
        while (model.txn[held[n]].state != ID_RELEASED) tick();
      end
      start_traffic(txns, 8, 1, 1, LINE_POOL);

      // An End offered while region 4 is full
      start = cycle;
      waiting = 0;
      early = 0;
      end_id = -1;
      while (waiting < 300) begin
        tick();
        if (tx_busy && tx_current.is_end && model.txn[tx_current.id] != null && model.txn[tx_current.id].state == ID_OPEN) begin
          end_id = tx_current.id;
          room = model.record_line_free();
          for (int k = 0; k < SLICES; k++) begin
            if (2 * model.region_lines_live(k) > model.region_size[k]) room = 1'b0;
          end
          waiting = room ? 0 : waiting + 1;
          early = room ? early + 1 : 0;
        end else begin
          waiting = 0;
          early = 0;
        end
        if (early >= 3000) begin
          bench_fail($sformatf("%s: End of ID %0d held for %0d cycles with %0d region 4 records kept and %0d reserved",
                               what, end_id, early, model.region_lines_live(4), model.commits_reserved()));
          break;
        end
        if (cycle - start > 40000) begin
          bench_fail($sformatf("%s: no End was held for want of a record line", what));
          break;
        end
      end
      if (waiting >= 300) begin
        $display("NOTE %s: End of ID %0d held with %0d records kept and %0d reserved, region 4 of %0d lines", what,
                 end_id, model.region_lines_live(4), model.commits_reserved(), model.region_size[4]);
      end

      // Writeback done lets the held IDs truncate, and the End goes through
      for (int n = 0; n < 2; n++) wb_hold_id[held[n]] = 1'b0;
      start = cycle;
      while (end_id >= 0 && model.txn[end_id].state == ID_OPEN && cycle - start < 5000) tick();
      if (end_id >= 0 && model.txn[end_id].state == ID_OPEN) begin
        bench_fail($sformatf("%s: the held End was not taken once lines were free", what));
      end
      wait_traffic();
      wait_quiet();

      // The held IDs again
      for (int n = 0; n < 2; n++) begin
        open_txn(held[n]);
        open_line(n, held[n], pool_line(n, 902));
        end_txn(held[n]);
      end
      wait_quiet();
    endtask

    // ---------------------------------------------------------------------------
    // Region restarts, persistent heads and waits
    // ---------------------------------------------------------------------------

    // An offered End may wait only while region 4 lacks a line for its
    // commit record, and a store only while ended transactions hold what it
    // needs. The limits leave room for head scans and truncation.
    localparam int END_WAIT_LIMIT   = 3000;
    localparam int STORE_WAIT_LIMIT = 1000;
    localparam int TRUNCATE_SETTLE  = 200;

    int     end_wait;
    int     store_wait [SLICES];
    longint wait_check_cycle;
    bit     record_acks_late;

    // Called once a cycle while the core is out of reset
    function void wait_checks();
      bit blocked;
      if (cycle != wait_check_cycle + 1) begin
        end_wait = 0;
        foreach (store_wait[k]) store_wait[k] = 0;
      end
      wait_check_cycle = cycle;

      if (tx_valid !== 1'b1 || tx_ready !== 1'b0 || tx_end !== 1'b1 || !model.enable || model.txn[tx_id] == null) begin
        end_wait = 0;
      end else if (model.txn[tx_id].state == ID_OPEN && model.record_line_free()) begin
        end_wait++;
      end else begin
        end_wait = 0;
      end
      if (end_wait == END_WAIT_LIMIT) begin
        bench_fail($sformatf("End of ID %0d held for %0d cycles while region 4 has a line for its commit record (%0d records kept, %0d lines reserved)",
                             tx_id, END_WAIT_LIMIT, model.region_lines_live(4), model.commits_reserved()));
      end

      blocked = model.count_state(ID_ENDED) + model.count_state(ID_RELEASED) != 0 ||
                model.now - model.last_truncate_cycle < TRUNCATE_SETTLE;
      for (int k = 0; k < SLICES; k++) begin
        if (st_valid[k] === 1'b1 && st_ready[k] === 1'b0 && model.enable && !bist_window && !blocked) begin
          store_wait[k]++;
        end else begin
          store_wait[k] = 0;
        end
        if (store_wait[k] == STORE_WAIT_LIMIT) begin
          bench_fail($sformatf("store channel %0d has refused a transfer for %0d cycles while no transaction is ended, so only the waiting one could end the wait",
                               k, STORE_WAIT_LIMIT));
        end
      end
    endfunction

    // Both resets, then every region at a fixed base
    task restart_logger(int size0, int size1, int size2, int size3, int size4);
      int sizes[PORTS];
      flush_all_holds();
      ack_hold_record = -1;
      record_acks_late = 1'b0;
      store_gap_percent = 10;
      pulse_resets(1'b1, 1'b1);
      wait_apb_settle();
      sizes = '{size0, size1, size2, size3, size4};
      for (int r = 0; r < PORTS; r++) begin
        reg_write(ADDR_REGION + 16*r, 32'h10_0000 * (r + 1));
        reg_write(ADDR_REGION + 16*r + 8, sizes[r]);
      end
      enable_logger();
    endtask

    // A case that has hung the logger is left through a reset, so that the
    // rest of the run still runs
    task abandon_case();
      flush_all_holds();
      ack_hold_record = -1;
      record_acks_late = 1'b0;
      store_gap_percent = 10;
      pulse_resets(1'b1, 1'b1);
      wait_apb_settle();
    endtask

    // Log port 4 acknowledges each write a fixed number of cycles after it
    task late_record_acks(int delay);
      int tag;
      ack_hold[4] = 1'b1;
      while (record_acks_late) begin
        tick();
        if (model.outstanding[4].first(tag) == 0) continue;
        do begin
          if (model.now - model.outstanding[4][tag].cycle == longint'(delay)) ack_force[4].push_back(tag);
        end while (model.outstanding[4].next(tag) != 0);
      end
      ack_hold[4] = 1'b0;
    endtask

    // ID 1 fills positions 0 to 319 of region 1 and commits with HEAD1 = 0.
    // Once it is truncated, the head record that carries 320 is acknowledged
    // 3,000 cycles late, and ID 2 writes 320 lines from position 320 on. ID 2
    // must not be released while position 0 is written over and the newest
    // persistent record still carries HEAD1 = 0.
    task persistent_head_wrap();
      model_record commit;
      int first_record;
      bit head_written;
      longint start;
      restart_logger(512, 512, 512, 512, 256);

      // ID 1, two lines in every set of slice 1
      open_txn(1);
      for (int j = 0; j < 128; j++) open_line(1, 1, pool_line(1, 64 + j));
      wb_hold_id[1] = 1'b1;
      end_txn(1);
      start = cycle;
      while (!model.txn[1].commit_acked && cycle - start < 5000) tick();
      commit = model.commit_record(model.txn[1]);
      if (commit == null || !commit.acked || commit.head[1] != 0 || model.tail[1] != 320) begin
        bench_fail($sformatf("persistent head: ID 1 left region 1 at %0d, expected a commit record with HEAD1 = 0 acknowledged and the tail at 320",
                             model.tail[1]));
        abandon_case();
        return;
      end

      // Late record acknowledges, writeback done of ID 1
      record_acks_late = 1'b1;
      fork
        late_record_acks(3000);
      join_none
      first_record = model.records.size();
      wb_hold_id[1] = 1'b0;
      head_written = 1'b0;
      start = cycle;
      while (!head_written && cycle - start < 3000) begin
        tick();
        for (int i = first_record; i < model.records.size(); i++) begin
          if (!model.records[i].is_commit && model.records[i].head[1] == 320) head_written = 1'b1;
        end
      end
      if (!head_written) begin
        bench_fail("persistent head: no head record carried region 1's head to 320 once ID 1 was truncated");
        abandon_case();
        return;
      end

      // ID 2 on the same sets
      wait_cycles(200);
      open_txn(2);
      for (int j = 0; j < 128; j++) open_line(1, 2, pool_line(1, 192 + j));
      end_txn(2);
      start = cycle;
      while (model.txn[2].state == ID_ENDED && cycle - start < 8000) tick();
      if (model.txn[2].state == ID_ENDED) begin
        bench_fail($sformatf("persistent head: ID 2 not released %0d cycles after its End, with region 1's tail at %0d",
                             cycle - start, model.region_offset(1, model.tail[1])));
        abandon_case();
        return;
      end
      $display("NOTE persistent head: ID 2 released in cycle %0d with %0d lines of region 1 written and HEAD1 = %0d persistent",
               model.txn[2].release_cycle, model.tail[1], model.region_offset(1, model.persistent_head(1)));
      record_acks_late = 1'b0;
      wait_quiet();
      if (model.tail[1] < 640) bench_fail($sformatf("persistent head: region 1 did not wrap (%0d lines written)", model.tail[1]));
    endtask

    // ID 1 is held at writeback done while ID 6 is used four times and left
    // open. The first use's commit record then retires like any other, and
    // region 4 must still take 70 transactions on other IDs.
    task reused_id_records();
      model_txn first_use;
      model_record held;
      logic [31:0] data;
      longint start;
      longint distance;
      longint offset;
      bit passed;
      int size;
      restart_logger(512, 512, 512, 512, 256);
      size = int'(model.region_size[4]);

      // ID 1 held, then the first use of ID 6
      open_txn(1);
      open_line(0, 1, pool_line(0, 10));
      wb_hold_id[1] = 1'b1;
      end_txn(1);
      start = cycle;
      while (!model.txn[1].commit_acked && cycle - start < 3000) tick();
      open_txn(6);
      first_use = model.txn[6];
      open_line(1, 6, pool_line(1, 11));
      end_txn(6);
      start = cycle;
      while (!first_use.truncated() && cycle - start < 3000) tick();
      held = model.commit_record(first_use);
      if (held == null || !first_use.truncated() || !model.txn[1].commit_acked) begin
        bench_fail("reused ID: the first use of ID 6 was not committed and truncated behind ID 1");
        abandon_case();
        return;
      end

      // Three more uses, a fourth left open
      for (int n = 0; n < 3; n++) begin
        open_txn(6);
        end_txn(6);
      end
      open_txn(6);

      // Writeback done of ID 1
      wb_hold_id[1] = 1'b0;
      start = cycle;
      while (!model.txn[1].truncated() && cycle - start < 3000) tick();

      // Region 4's head must pass the first use's record
      offset = model.region_offset(4, held.position);
      passed = 1'b0;
      start = cycle;
      while (!passed && cycle - start < 1500) begin
        reg_read(ADDR_REGION + 16*4 + 12, data);
        distance = (longint'(data[23:0]) - offset + size) % size;
        passed = distance >= 1 && distance <= model.tail[4] - held.position;
      end
      if (!passed && model.position_free(4, held.position)) begin
        bench_fail($sformatf("reused ID: REGION4_HEAD stays at %0d, the commit record of the first use of ID 6, which has retired, while its fifth use is open",
                             data[23:0]));
      end else if (!passed) begin
        bench_fail($sformatf("reused ID: REGION4_HEAD stays at %0d, and the model has not retired the commit record of the first use of ID 6 either",
                             data[23:0]));
      end else begin
        $display("NOTE reused ID: REGION4_HEAD at %0d passed the first record of ID 6 at %0d with its fifth use open", data[23:0], offset);
      end

      // Region 4 must take more records than the ring holds
      start_traffic(70, 8, 1, 1, LINE_POOL);
      start = cycle;
      while ((traffic_remaining > 0 || active_txns > 0) && end_wait < END_WAIT_LIMIT && cycle - start < 15000) tick();
      if (traffic_remaining > 0 || active_txns > 0) begin
        bench_fail($sformatf("reused ID: %0d of 70 transactions ended while ID 6 is open, with %0d region 4 records kept",
                             70 - traffic_remaining - active_txns, model.region_lines_live(4)));
        abandon_case();
        return;
      end
      end_txn(6);
      wait_quiet();
    endtask

    function void queue_full_store(int k, int id, logic [39:0] line, bit opens);
      longint key;
      line_data_t data;
      key = line_key(k, line);
      if (opens) begin
        store_queue[k].push_back(bench_pack::make_store(1'b1, cache_value[key], '0, line, id, 0));
        ops_pending[id]++;
      end
      data = rand_line();
      cache_value[key] = data;
      store_queue[k].push_back(bench_pack::make_store(1'b0, data, '1, line, id, 0));
      ops_pending[id]++;
    endfunction

    // One transaction opens 128 lines of slice 0, two in every set, each
    // opening followed by a store to the line before it, then stores to
    // every line. It holds every entry of the slice and must still have
    // each store accepted.
    task one_transaction_full_slice();
      logic [39:0] line;
      int transfers;
      longint start;
      restart_logger(512, 512, 512, 512, 256);
      open_txn(6);
      store_gap_percent = 0;
      for (int j = 0; j < 128; j++) begin
        line = 40'h1_C000 + 40'(j);
        claim_line(0, 6, line);
        queue_full_store(0, 6, line, 1'b1);
        if (j > 0) queue_full_store(0, 6, line - 40'h1, 1'b0);
      end
      for (int j = 0; j < 128; j++) queue_full_store(0, 6, 40'h1_C000 + 40'(j), 1'b0);
      transfers = ops_pending[6];
      start = cycle;
      while (ops_pending[6] > 0 && store_wait[0] < STORE_WAIT_LIMIT && cycle - start < 10000) tick();
      if (ops_pending[6] > 0) begin
        bench_fail($sformatf("full slice: %0d of %0d transfers of one transaction with 128 lines in slice 0 accepted, then st0_ready stayed low",
                             transfers - ops_pending[6], transfers));
        abandon_case();
        return;
      end
      end_txn(6);
      store_gap_percent = 10;
      wait_quiet();
      $display("NOTE full slice: %0d transfers of one transaction with 128 lines in slice 0 accepted", transfers);
    endtask

    task slice0_transaction(int lines, int first_index);
      int id;
      id = pick_id();
      open_txn(id);
      for (int l = 0; l < lines; l++) open_line(0, id, pool_line(0, first_index + l));
      end_txn(id);
      wait_quiet();
    endtask

    // One register of region r is written while the logger is disabled and
    // idle. The region restarts at position 0, and the next transaction
    // must be written from there.
    task region_write_case(int r, int field, int value, string what);
      logic [31:0] data;
      logic [23:0] heads[PORTS];
      int id;
      reg_write(ADDR_CTRL, 32'h0);
      reg_check(ADDR_STATUS, 32'h1, 32'h1, "STATUS.IDLE before a region write");
      reg_write(ADDR_REGION + 16*r + 4*field, value);
      reg_read(ADDR_REGION + 16*r + 12, data);
      if (data[23:0] != 0) begin
        bench_fail($sformatf("%s: REGION%0d_HEAD reads %0d after the write, where the region restarts at position 0", what, r, data[23:0]));
      end
      enable_logger();
      id = pick_id();
      open_txn(id);
      open_line(0, id, pool_line(0, 1000));
      end_txn(id);
      wait_quiet(8000);
      if (bench_quiet()) begin
        for (int p = 0; p < PORTS; p++) begin
          reg_read(ADDR_REGION + 16*p + 12, data);
          heads[p] = data[23:0];
        end
        model.quiet_heads_check(heads);
      end
      $display("NOTE %s: tail of region %0d at %0d after one transaction", what, r, model.region_offset(r, model.tail[r]));
    endtask

    // Each case resets, places region 0's or region 4's tail, and writes one
    // register
    task region_restart();
      int rounds;

      // Region 0 of 1,024 lines at 600, shrunk to 512 and to 601
      for (int n = 0; n < 2; n++) begin
        restart_logger(1024, 512, 512, 512, 256);
        slice0_transaction(120, 64);
        slice0_transaction(120, 256);
        if (model.tail[0] != 600) bench_fail($sformatf("region restart: region 0's tail at %0d before the write, expected 600", model.tail[0]));
        region_write_case(0, 2, n == 0 ? 512 : 601, n == 0 ? "region 0 shrunk to 512 lines" : "region 0 shrunk to 601 lines");
      end

      // Region 0 of 512 lines at 511, grown to 1,024
      restart_logger(512, 512, 512, 512, 256);
      slice0_transaction(101, 64);
      slice0_transaction(102, 256);
      slice0_transaction(1, 512);
      if (model.tail[0] != 511) bench_fail($sformatf("region restart: region 0's tail at %0d before the write, expected 511", model.tail[0]));
      region_write_case(0, 2, 1024, "region 0 grown to 1024 lines");

      // Region 4 of 512 lines past 320, shrunk to 308
      restart_logger(512, 512, 512, 512, 512);
      rounds = 0;
      while (model.tail[4] < 320 && rounds < 20) begin
        random_traffic(40, 16, 0, 1, LINE_POOL);
        wait_traffic();
        rounds++;
      end
      wait_quiet();
      if (model.tail[4] < 320 || model.tail[4] >= 512) bench_fail($sformatf("region restart: region 4's tail at %0d before the write, expected 320 to 511", model.tail[4]));
      region_write_case(4, 2, 308, "region 4 shrunk to 308 lines");
      if (!bench_quiet()) abandon_case();
    endtask

    task test_review();
      setup(512, 1024, 520, 1024, 256);
      clear_core_side();
      review_r1();

      // R2 and C5: End in the cycle after the stalled store's transfer
      full_set(1, 1'b1);

      review_r3();
      review_r5();
      review_held_begin();
      for (int way = 0; way < 4; way++) review_held_line(way);
      review_store_drain();
      review_one_bank_stores();
      for (int delay = 0; delay < 4; delay++) review_reclaim_in_flush(delay);
      review_r13();
      review_header_acks();
      review_same_line();
      review_two_open();

      // C1
      review_empty_commit();
      review_head_record();
      region4_fill(120, "full region 4");

      // R6: region 2 just above its minimum with writeback done held back
      for (int k = 0; k < SLICES; k++) wb_hold[k] = 1'b1;
      start_traffic(50, 8, 4, 2, LINE_POOL, 2);
      wait_cycles(2500);
      for (int k = 0; k < SLICES; k++) wb_hold[k] = 1'b0;
      wait_traffic();
      quiet_checks();
      if (model.tail[2] <= model.region_size[2]) bench_fail("R6: region 2 never wrapped");

      persistent_head_wrap();
      reused_id_records();
    endtask

    // Every draw is a statement of its own, because simulators evaluate the
    // arguments of a call in different orders
    task test_random();
      int size0;
      int size1;
      int size4;
      int concurrency;
      int lines_max;
      int stores_max;
      int pool;
      size0 = 512 + rand_range(0, 64);
      size1 = 512 + rand_range(0, 512);
      size4 = 256 + rand_range(0, 16);
      setup(size0, size1, 1024, 512, size4);
      for (int p = 0; p < PORTS; p++) mc_buffers[p] = rand_range(4, 64);
      clear_core_side();
      store_gap_percent = rand_range(0, 40);
      tx_gap_percent = rand_range(0, 40);
      ack_delay_max = rand_range(2, 80);
      wb_delay_max = rand_range(1, 60);
      concurrency = rand_range(4, 40);
      lines_max = rand_range(1, 4);
      stores_max = rand_range(1, 5);
      pool = rand_range(16, LINE_POOL);
      random_traffic(150, concurrency, lines_max, stores_max, pool);
      quiet_checks();
    endtask

  endclass

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    model = new();
    model.verbose = $test$plusargs("trace");
    cycle = 0;
    epoch = 0;
    live_count = 0;
    reset_edges = 0;
    bist_window = 1'b0;
    bypass_window = 1'b0;
    reset_noise = 1'b0;
    bench_errors = 0;
    active_txns = 0;
    store_gap_percent = 10;
    tx_gap_percent = 10;
    wb_delay_max = 20;
    ack_delay_min = 2;
    ack_delay_max = 40;
    last_write_cycle = 0;
    last_progress_cycle = 0;
    tx_last_accept = -10;
    write_log_enable = 1'b0;
    release_group_size = 0;
    apb_wait_min = 1000;
    apb_wait_max = 0;
    apb_clock_stopped = 1'b0;
    apb_from_core = 1'b0;
    apb_chain = 1'b0;
    ctrl_writes_open = 0;
    reset_transfers = 0;
    apb_kicks = 0;
    releases = 0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tx_valid = 1'b0;
    tx_end = 1'b0;
    tx_id = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    for (int k = 0; k < SLICES; k++) begin
      st_valid[k] = 1'b0;
      st_prior[k] = 1'b0;
      st_data[k] = '0;
      st_mask[k] = '0;
      st_line[k] = '0;
      st_id[k] = '0;
      wb_valid[k] = 1'b0;
      wb_id[k] = '0;
      wb_hold[k] = 1'b0;
      store_current[k] = bench_pack::make_store(1'b0, '0, '0, '0, 0, 0);
    end
    for (int p = 0; p < PORTS; p++) begin
      lg_credit[p] = 1'b0;
      ak_valid[p] = 1'b0;
      ak_tag[p] = '0;
      mc_buffers[p] = 64;
      credit_enable[p] = 1'b1;
      credit_gap[p] = 0;
      credit_last[p] = 0;
      ack_hold[p] = 1'b0;
      ack_hold_header[p] = 1'b0;
    end
    foreach (wb_hold_id[i]) wb_hold_id[i] = 1'b0;
    ack_hold_record = -1;
    random = new(seed);
    for (int k = 0; k < SLICES; k++) begin
      pool_base[k] = {4'(k), 20'(rand32()), 16'h0};
    end
    clear_core_side();
    sequences = new();
    sequences.reset_measure();
    if (crc32c({{(512 - 72){1'b0}}, "987654321"}, 9) !== 32'hE306_9283) begin
      bench_fail("model CRC-32C fails its check value");
    end

    cycle_limit = 400000;
    rounds = 1;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("rounds=%d", rounds));
    $display("NOTE test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    if (test_name != "resets") begin
      #(5.0);
      sequences.pulse_resets(1'b1, 1'b1);
      sequences.wait_apb_settle();
    end

    case (test_name)
      "smoke":      sequences.test_smoke();
      "workload":   sequences.test_workload();
      "bist":       sequences.test_bist();
      "bist_fault": sequences.test_bist_fault();
      "resets":     sequences.test_resets();
      "reset_crossing": sequences.test_reset_crossing();
      "errors":     sequences.test_errors();
      "capacity":   sequences.test_capacity();
      "review":     sequences.test_review();
      "random":     sequences.test_random();
      default:      bench_fail($sformatf("unknown test %s", test_name));
    endcase

    // Further rounds of random traffic, each after both resets and with the
    // next seed
    for (int round = 1; round < rounds && test_name == "random"; round++) begin
      sequences.pulse_resets(1'b1, 1'b1);
      sequences.wait_apb_settle();
      random = new(seed + round);
      sequences.test_random();
    end

    model.final_check();
    sequences.check_apb_wait();
    $display("FIGURE cycles %0d", cycle);
    $display("NOTE %0d model checks, %0d releases, %0d entries persistent, %0d commit records, APB access cycles %0d to %0d",
             model.checks, model.releases, model.entries_persistent, model.commits, apb_wait_min, apb_wait_max);
    // Groups of one and three entries do not form. A line's undo and redo
    // entries become ready in the same cycle, and a group closes before its
    // fourth entry only when no entry is ready, so every group holds two or
    // four.
    $display("NOTE groups of 1, 2, 3 and 4 entries: %0d, %0d, %0d, %0d",
             model.group_sizes[1], model.group_sizes[2], model.group_sizes[3], model.group_sizes[4]);
    if (model.errors == 0 && bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
