// -----------------------------------------------------------------------------
// plog_regs.sv: register bank in the core clock domain
// -----------------------------------------------------------------------------

module plog_regs
  import plog_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Request from the APB clock domain
  input  logic                              req,
  input  logic [9:0]                        hold_addr,
  input  logic [31:0]                       hold_wdata,
  input  logic                              hold_write,
  output logic                              ack,
  output logic [31:0]                       resp_rdata,
  output logic                              resp_error,

  // Configuration
  output logic                              ctrl_enable,
  output logic [N_PORT-1:0][LINE_A_W-1:0]   region_base,
  output logic [N_PORT-1:0][POS_W-1:0]      region_size,
  output logic [N_PORT-1:0]                 region_restart,

  // Status
  input  logic                              idle,
  input  logic [N_PORT-1:0][POS_W-1:0]      region_head,
  input  logic [N_SLICE-1:0]                stall,
  input  logic [ID_W:0]                     open_count,
  input  logic [SEQ_W-1:0]                  next_seq,
  input  logic [6:0]                        error_set,

  // Memory BIST
  output logic                              bist_start,
  input  logic                              bist_busy,
  input  logic                              bist_done,
  input  logic [ALL_MACROS-1:0]             bist_fail,
  input  logic [15:0]                       bist_cycles
);

  // ---------------------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------------------

  // Reset to 1, so that a request left high across a core reset is seen
  // as high until the real level arrives, and is never taken as new. The
  // APB side sees every core reset of the minimum length and cuts that
  // request, which lowers it and arms the bank.
  logic req_sync;
  logic armed;
  logic access;

  plog_sync #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(req),
    .sync_out(req_sync)
  );

  assign access = armed && req_sync && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack   <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
      end
      if (access) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  localparam logic [9:0] A_CTRL        = 10'h000;
  localparam logic [9:0] A_STATUS      = 10'h001;
  localparam logic [9:0] A_ERROR       = 10'h002;
  localparam logic [9:0] A_BIST_CTRL   = 10'h003;
  localparam logic [9:0] A_BIST_CYCLES = 10'h004;
  localparam logic [9:0] A_BIST_FAIL0  = 10'h005;
  localparam logic [9:0] A_BIST_FAIL1  = 10'h006;
  localparam logic [9:0] A_BIST_FAIL2  = 10'h007;
  localparam logic [9:0] A_STALLS0     = 10'h008;
  localparam logic [9:0] A_OPEN_IDS    = 10'h00C;
  localparam logic [9:0] A_NEXT_SEQ    = 10'h00D;
  localparam logic [9:0] A_REGION0     = 10'h010;

  logic       is_stalls;
  logic       is_region;
  logic [1:0] stalls_index;
  logic [2:0] region_index;
  logic [1:0] region_field;
  logic       known;
  logic       region_write;
  logic       write_now;

  assign is_stalls    = (hold_addr[9:2] == A_STALLS0[9:2]);
  assign stalls_index = hold_addr[1:0];
  assign region_index = 3'(hold_addr[4:2] - 3'd4);
  assign region_field = hold_addr[1:0];
  assign is_region    = (hold_addr >= A_REGION0) && (hold_addr < A_REGION0 + 10'(4 * N_PORT));

  assign known = (hold_addr <= A_BIST_FAIL2) || is_stalls || (hold_addr == A_OPEN_IDS)
              || (hold_addr == A_NEXT_SEQ) || is_region;

  // Region registers are read-only while the logger is enabled
  assign region_write = is_region && (region_field != 2'd3);
  assign write_now    = access && hold_write && known && !(region_write && ctrl_enable);

  // ---------------------------------------------------------------------------
  // Stores
  // ---------------------------------------------------------------------------

  logic [7:0]  error_flags;
  logic        start_request;
  logic        start_refused;

  assign start_request = write_now && (hold_addr == A_BIST_CTRL) && hold_wdata[0];
  assign start_refused = start_request && (ctrl_enable || !idle || bist_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      region_base <= '0;
      region_size <= '0;
      bist_start  <= 1'b0;
    end else begin
      bist_start <= start_request && !start_refused;
      if (write_now && (hold_addr == A_CTRL)) begin
        ctrl_enable <= hold_wdata[0];
      end
      for (int region = 0; region < N_PORT; region++) begin
        if (write_now && region_write && (region_index == 3'(region))) begin
          case (region_field)
            2'd0:    region_base[region][31:0]          <= hold_wdata;
            2'd1:    region_base[region][LINE_A_W-1:32] <= hold_wdata[LINE_A_W-33:0];
            default: region_size[region]                <= hold_wdata[POS_W-1:0];
          endcase
        end
      end
    end
  end

  // Any write to a region's registers restarts its positions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_restart <= '0;
    end else begin
      for (int region = 0; region < N_PORT; region++) begin
        region_restart[region] <= write_now && region_write && (region_index == 3'(region));
      end
    end
  end

  // Set by an event, cleared by writing 1; an event wins over a clear
  logic [7:0] error_clear;

  assign error_clear = (write_now && (hold_addr == A_ERROR)) ? hold_wdata[7:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | {start_refused, error_set};
    end
  end

  // Stall counters, saturating
  logic [N_SLICE-1:0][31:0] stall_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_count <= '0;
    end else begin
      for (int slice = 0; slice < N_SLICE; slice++) begin
        if (stall[slice] && (stall_count[slice] != '1)) begin
          stall_count[slice] <= stall_count[slice] + 32'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] read_data;
  logic        bist_pass;

  assign bist_pass = bist_done && !(|bist_fail);

  always_comb begin
    read_data = '0;
    if (is_stalls) begin
      read_data = stall_count[stalls_index];
    end else if (is_region) begin
      for (int region = 0; region < N_PORT; region++) begin
        if (region_index == 3'(region)) begin
          case (region_field)
            2'd0:    read_data = region_base[region][31:0];
            2'd1:    read_data = 32'(region_base[region][LINE_A_W-1:32]);
            2'd2:    read_data = 32'(region_size[region]);
            default: read_data = 32'(region_head[region]);
          endcase
        end
      end
    end else begin
      case (hold_addr)
        A_CTRL:        read_data = 32'(ctrl_enable);
        A_STATUS:      read_data = {28'b0, bist_pass, bist_done, bist_busy, idle};
        A_ERROR:       read_data = 32'(error_flags);
        A_BIST_CYCLES: read_data = 32'(bist_cycles);
        A_BIST_FAIL0:  read_data = bist_fail[31:0];
        A_BIST_FAIL1:  read_data = bist_fail[63:32];
        A_BIST_FAIL2:  read_data = 32'(bist_fail[65:64]);
        A_OPEN_IDS:    read_data = 32'(open_count);
        A_NEXT_SEQ:    read_data = 32'(next_seq);
        default:       read_data = '0;
      endcase
    end
  end

  // No reset. The APB side may capture the response on an acknowledge that
  // is still in its synchronizer when a core reset starts, so the reset must
  // leave the response as it is. It changes only on the next access.
  always_ff @(posedge clk) begin
    if (access) begin
      resp_rdata <= (hold_write || !known) ? '0 : read_data;
      resp_error <= !known || (hold_write && region_write && ctrl_enable);
    end
  end

endmodule
