// -----------------------------------------------------------------------------
// plog_apb.sv: APB slave on apb_clk, request handshake to the core
// -----------------------------------------------------------------------------

module plog_apb (
  input  logic        clk,
  input  logic        rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Request towards the core clock domain
  output logic        req,
  output logic [9:0]  hold_addr,
  output logic [31:0] hold_wdata,
  output logic        hold_write,

  // Response from the core clock domain
  input  logic        ack,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error,
  input  logic        core_rst_n
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic ack_sync;
  logic core_running;

  plog_sync #(
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(ack),
    .sync_out(ack_sync)
  );

  // No reset, so that the stages follow the core's state through an APB
  // reset. An assumed state could let the first access raise a request that
  // the register bank, leaving its own reset, never takes.
  plog_sync u_core_reset_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in(core_rst_n),
    .sync_out(core_running)
  );

  // ---------------------------------------------------------------------------
  // Holding registers
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  state_t state;
  logic   start;

  assign start = (state == IDLE) && apb_psel && apb_penable && !ack_sync;

  // No reset here: an APB reset during an access must leave the address,
  // data and direction stable for the core, which may still be using them.
  always_ff @(posedge clk) begin
    if (start) begin
      hold_addr  <= apb_paddr[11:2];
      hold_wdata <= apb_pwdata;
      hold_write <= apb_pwrite;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // An access during which the core was seen in reset is cut, and it
  // completes with an error no earlier than a normal access would. An access
  // that starts cut never raises the request, because the core may already
  // have left its reset and would carry the access out.
  logic       cut;
  logic [1:0] wait_count;
  logic       error_done;
  logic       normal_done;

  assign error_done  = (state == REQUEST) && (cut || !core_running) && (wait_count == 2'd3);
  assign normal_done = (state == REQUEST) && ack_sync && !cut && core_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      req        <= 1'b0;
      cut        <= 1'b0;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= REQUEST;
            req        <= core_running;
            cut        <= !core_running;
            wait_count <= '0;
          end
        end
        REQUEST: begin
          if (wait_count != 2'd3) begin
            wait_count <= wait_count + 2'd1;
          end
          if (!core_running) begin
            cut <= 1'b1;
          end
          if (error_done || normal_done) begin
            state <= RELEASE;
            req   <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= error_done || normal_done;
      apb_pslverr <= error_done || (normal_done && resp_error);
      if (error_done) begin
        apb_prdata <= '0;
      end else if (normal_done) begin
        apb_prdata <= resp_rdata;
      end
    end
  end

endmodule
