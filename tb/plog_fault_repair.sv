// -----------------------------------------------------------------------------
// plog_fault_repair.sv: clears a macro model's stuck bit on request
// -----------------------------------------------------------------------------

// Bound into each macro model. The stuck bit is cleared once the bench counts
// a repair, which lets a fault last for one BIST run only.
module plog_fault_repair (
  ref logic stuck
);

  int repairs_seen = 0;

  always @(posedge plog_tb.clk) begin
    if (plog_tb.fault_repairs != repairs_seen) begin
      repairs_seen = plog_tb.fault_repairs;
      stuck = 1'b0;
    end
  end

endmodule
