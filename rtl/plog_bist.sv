// -----------------------------------------------------------------------------
// plog_bist.sv: memory BIST of the whole logger
// -----------------------------------------------------------------------------

module plog_bist
  import plog_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  start,
  output logic                                  busy,
  output logic                                  hold,
  output logic                                  done,
  output logic [ALL_MACROS-1:0]                 fail,
  output logic [15:0]                           cycles,

  // Slice controllers
  output logic                                  slice_start,
  input  logic [N_SLICE-1:0]                    slice_done,
  input  logic [N_SLICE-1:0][SLICE_MACROS-1:0]  slice_fail,

  // Transaction table files
  output logic                                  table_sel,
  output logic [5:0]                            table_addr,
  output logic                                  table_wbit,
  output logic                                  table_expect,
  output logic                                  table_ren,
  output logic                                  table_wen,
  input  logic [TOP_MACROS-1:0]                 table_mismatch
);

  // ---------------------------------------------------------------------------
  // Own sequencer
  // ---------------------------------------------------------------------------

  // The same 7-bit sequence as the slices, with the 64-word files taking
  // the lower half, so that every controller finishes in the same cycle.
  logic       march_busy;
  logic       march_done;
  logic [6:0] march_addr;
  logic       march_read;
  logic       march_write;
  logic       march_compare;
  logic       march_compare_low_half;

  plog_march #(
    .ADDR_W(7)
  ) u_march (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .busy            (march_busy),
    .done            (march_done),
    .addr            (march_addr),
    .read            (march_read),
    .write           (march_write),
    .wbit            (table_wbit),
    .compare         (march_compare),
    .compare_low_half(march_compare_low_half),
    .expect_bit      (table_expect)
  );

  assign table_sel  = march_busy;
  assign table_addr = march_addr[5:0];
  assign table_ren  = march_read && !march_addr[6];
  assign table_wen  = march_write && !march_addr[6];

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  logic [N_SLICE-1:0] slice_finished;
  logic               own_finished;
  logic               all_finished;

  assign all_finished = own_finished && (&slice_finished);

  // The logic behind the ports is held in reset from the start until the
  // end of the run, and then leaves it as after a core reset.
  assign hold = start || busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      done           <= 1'b0;
      slice_start    <= 1'b0;
      slice_finished <= '0;
      own_finished   <= 1'b0;
      cycles         <= '0;
    end else begin
      slice_start <= start && !busy;
      if (start && !busy) begin
        busy           <= 1'b1;
        done           <= 1'b0;
        slice_finished <= '0;
        own_finished   <= 1'b0;
        cycles         <= 16'd1;
      end else if (busy) begin
        slice_finished <= slice_finished | slice_done;
        own_finished   <= own_finished | march_done;
        if (all_finished) begin
          busy <= 1'b0;
          done <= 1'b1;
        end else if (cycles != '1) begin
          cycles <= cycles + 16'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fail bits
  // ---------------------------------------------------------------------------

  // Captured on each controller's done, because a slice resets itself
  // after its run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && !busy) begin
      fail <= '0;
    end else begin
      for (int slice = 0; slice < N_SLICE; slice++) begin
        if (slice_done[slice]) begin
          fail[SLICE_MACROS*slice +: SLICE_MACROS] <= slice_fail[slice];
        end
      end
      if (march_compare) begin
        fail[ALL_MACROS-1 -: TOP_MACROS] <= fail[ALL_MACROS-1 -: TOP_MACROS]
                                          | (table_mismatch & {TOP_MACROS{march_compare_low_half}});
      end
    end
  end

endmodule
