// -----------------------------------------------------------------------------
// plog_march.sv: March C- sequencer for the memory BIST
// -----------------------------------------------------------------------------

module plog_march #(
  parameter int ADDR_W = 7
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              busy,
  output logic              done,

  // Issue stage, towards the macros
  output logic [ADDR_W-1:0] addr,
  output logic              read,
  output logic              write,
  output logic              wbit,

  // Compare stage, one cycle after the read
  output logic              compare,
  output logic              compare_low_half,
  output logic              expect_bit
);

  // ---------------------------------------------------------------------------
  // Element and address counters
  // ---------------------------------------------------------------------------

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0)
  logic              running;
  logic [2:0]        element;
  logic [ADDR_W-1:0] address;
  logic              phase;

  logic              element_down;
  logic              element_has_read;
  logic              element_has_write;
  logic              op_read;
  logic              op_write;
  logic              op_data;
  logic              address_last;
  logic              element_last;
  logic              run_last;

  assign element_down      = (element == 3'd3) || (element == 3'd4);
  assign element_has_read  = (element != 3'd0);
  assign element_has_write = (element != 3'd5);

  assign op_read  = element_has_read && (phase == 1'b0);
  assign op_write = element_has_write && (!element_has_read || (phase == 1'b1));

  // Data value of the current op: reads of elements 1 and 3 expect 0,
  // reads of 2 and 4 expect 1, and every write stores the opposite
  always_comb begin
    case (element)
      3'd1:    op_data = op_read ? 1'b0 : 1'b1;
      3'd2:    op_data = op_read ? 1'b1 : 1'b0;
      3'd3:    op_data = op_read ? 1'b0 : 1'b1;
      3'd4:    op_data = op_read ? 1'b1 : 1'b0;
      default: op_data = 1'b0;
    endcase
  end

  assign address_last = element_down ? (address == '0) : (address == '1);
  assign element_last = address_last && (op_write || !element_has_write);
  assign run_last     = element_last && (element == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= '0;
      phase   <= 1'b0;
    end else if (!running) begin
      if (start && !busy) begin
        running <= 1'b1;
        element <= 3'd0;
        address <= '0;
        phase   <= 1'b0;
      end
    end else if (run_last) begin
      running <= 1'b0;
    end else if (op_read && element_has_write) begin
      phase <= 1'b1;
    end else if (element_last) begin
      phase   <= 1'b0;
      element <= element + 3'd1;
      address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
    end else begin
      phase   <= 1'b0;
      address <= element_down ? address - 1'b1 : address + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue stage
  // ---------------------------------------------------------------------------

  logic issue_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr         <= '0;
      read         <= 1'b0;
      write        <= 1'b0;
      wbit         <= 1'b0;
      issue_last   <= 1'b0;
    end else begin
      addr         <= address;
      read         <= running && op_read;
      write        <= running && op_write;
      wbit         <= op_data;
      issue_last   <= running && run_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Compare stage and completion
  // ---------------------------------------------------------------------------

  logic compare_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare          <= 1'b0;
      compare_low_half <= 1'b0;
      expect_bit       <= 1'b0;
      compare_last     <= 1'b0;
      done             <= 1'b0;
    end else begin
      compare          <= read;
      compare_low_half <= read && !addr[ADDR_W-1];
      expect_bit       <= wbit;
      compare_last     <= issue_last;
      done             <= compare_last;
    end
  end

  // Busy covers the run and both pipeline stages, and falls as done rises
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
    end else if (compare_last) begin
      busy <= 1'b0;
    end
  end

endmodule
