// -----------------------------------------------------------------------------
// plog_txn_channel.sv: transaction channel port and ID check
// -----------------------------------------------------------------------------

module plog_txn_channel
  import plog_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,

  // Port
  input  logic            tx_valid,
  output logic            tx_ready,
  input  logic            tx_end,
  input  logic [ID_W-1:0] tx_id,

  // IDs freed by the tracker
  input  logic            free_valid,
  input  logic [N_ID-1:0] free_mask,

  // A region 4 line is free for another End
  input  logic            end_room,

  // Accepted commands
  output logic            cmd_begin,
  output logic            cmd_end,
  output logic [ID_W-1:0] cmd_id,
  output logic            error_begin_open,
  output logic            error_end_not_open
);

  // ---------------------------------------------------------------------------
  // Offer register at the pins
  // ---------------------------------------------------------------------------

  logic            offer_valid;
  logic            offer_end;
  logic [ID_W-1:0] offer_id;
  logic [N_ID-1:0] offer_onehot;
  logic            enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid  <= 1'b0;
      offer_end    <= 1'b0;
      offer_id     <= '0;
      enable_q     <= 1'b0;
    end else begin
      offer_valid  <= tx_valid && !tx_ready;
      offer_end    <= tx_end;
      offer_id     <= tx_id;
      enable_q     <= enable;
    end
  end

  // Decoded behind the register, so that each tx_id pin reaches one register
  // through one gate and its hold padding serves every path from it
  assign offer_onehot = N_ID'(1) << offer_id;

  // ---------------------------------------------------------------------------
  // ID check against the local copy of the free and open bits
  // ---------------------------------------------------------------------------

  logic [N_ID-1:0] id_free;
  logic [N_ID-1:0] id_open;
  logic            offer_free;
  logic            offer_open;
  logic            decide;
  logic            accept;
  logic            begin_new;
  logic            end_open;

  assign offer_free = |(id_free & offer_onehot);
  assign offer_open = |(id_open & offer_onehot);

  // The offer seen while tx_ready is high is the one being transferred
  assign decide = offer_valid && !tx_ready && enable_q;

  // A Begin for an ID that has ended and is not yet free waits here, and so
  // does an End for an open ID until region 4 has a line for its record.
  // end_room shows an accepted End two cycles after the decision, and the
  // next decision comes three cycles after it at the earliest.
  assign accept    = decide && (offer_end ? (!offer_open || end_room) : (offer_free || offer_open));
  assign begin_new = decide && !offer_end && offer_free;
  assign end_open  = decide && offer_end && offer_open && end_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_ready           <= 1'b0;
      cmd_begin          <= 1'b0;
      cmd_end            <= 1'b0;
      cmd_id             <= '0;
      error_begin_open   <= 1'b0;
      error_end_not_open <= 1'b0;
    end else begin
      tx_ready           <= accept;
      cmd_begin          <= begin_new;
      cmd_end            <= end_open;
      cmd_id             <= offer_id;
      error_begin_open   <= decide && !offer_end && offer_open;
      error_end_not_open <= decide && offer_end && !offer_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_free <= '1;
      id_open <= '0;
    end else begin
      for (int id = 0; id < N_ID; id++) begin
        if (begin_new && offer_onehot[id]) begin
          id_free[id] <= 1'b0;
          id_open[id] <= 1'b1;
        end else begin
          if (free_valid && free_mask[id]) begin
            id_free[id] <= 1'b1;
          end
          if (end_open && offer_onehot[id]) begin
            id_open[id] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
