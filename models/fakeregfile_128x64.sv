// -----------------------------------------------------------------------------
// fakeregfile_128x64.sv: simulation model of the 128x64 two-port register file
// -----------------------------------------------------------------------------

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic        rclk,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  // Fault injection for BIST tests
  // A run given +macro_fault=PATH makes bit 0 of this instance stuck at 1
  // when the instance's hierarchical name ends with PATH. PATH may list
  // several instances separated by commas. Escapes and spaces of netlist
  // names are dropped before the comparison, and so is the u_ that
  // sign-off's gate-level simulation puts in front of instance names.
  // With +macro_fault_writes=N the fault acts on the instance's first N
  // writes only, as on a macro that is repaired between two BIST runs.
  string fault_path;
  string own_path;
  string clean_path;
  string entry;
  int    entry_start;
  logic  stuck;
  int    fault_writes;
  int    writes_done;
  logic  stuck_now;

  initial begin
    stuck = 1'b0;
    writes_done = 0;
    fault_writes = -1;
    void'($value$plusargs("macro_fault_writes=%d", fault_writes));
    if ($value$plusargs("macro_fault=%s", fault_path)) begin
      own_path = $sformatf("%m");
      clean_path = "";
      for (int index = 0; index < own_path.len(); index++) begin
        if (own_path.substr(index, index + 3) == "u_u_") begin
          index++;
        end else if (own_path[index] != "\\" && own_path[index] != " ") begin
          clean_path = {clean_path, own_path.substr(index, index)};
        end
      end
      fault_path = {fault_path, ","};
      entry_start = 0;
      for (int index = 0; index < fault_path.len(); index++) begin
        if (fault_path[index] == ",") begin
          entry = fault_path.substr(entry_start, index - 1);
          if (entry.len() > 0 && clean_path.len() >= entry.len()) begin
            if (clean_path.substr(clean_path.len() - entry.len(), clean_path.len() - 1) == entry) begin
              stuck = 1'b1;
            end
          end
          entry_start = index + 1;
        end
      end
    end
  end

  assign stuck_now = stuck && (fault_writes < 0 || writes_done < fault_writes);

  always @(posedge wclk) begin
    if (wen_in) begin
      writes_done <= writes_done + 1;
    end
  end

  // A read of a word written on the same edge returns the old word
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= ((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) | {63'b0, stuck_now};
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
