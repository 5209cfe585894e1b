// -----------------------------------------------------------------------------
// plog_intake.sv: store channel queue and prior pairing
// -----------------------------------------------------------------------------

module plog_intake
  import plog_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cfg_enable,

  // Store channel
  input  logic                  st_valid,
  output logic                  st_ready,
  input  logic                  st_prior,
  input  logic [LINE_W-1:0]     st_data,
  input  logic [MASK_W-1:0]     st_mask,
  input  logic [LINE_A_W-1:0]   st_line,
  input  logic [ID_W-1:0]       st_id,

  // Accepted transfers, one cycle late
  output logic                  accept_valid,
  output logic [ID_W-1:0]       accept_id,

  // Oldest transfer not yet issued
  output logic                  head_valid,
  output logic                  head_prior,
  output logic                  head_unpaired,
  output logic [LINE_A_W-1:0]   head_line,
  output logic [ID_W-1:0]       head_id,
  output logic [IN_PTR_W-1:0]   head_pointer,
  input  logic                  issue,
  input  logic                  rewind,
  input  logic [IN_PTR_W-1:0]   rewind_pointer,

  // Payload of an issued transfer, freed in order
  input  logic [IN_PTR_W-2:0]   read_index,
  output logic [LINE_W-1:0]     read_data,
  output logic [MASK_W-1:0]     read_mask,
  input  logic                  release_entry,

  output logic                  empty
);

  localparam int INDEX_BITS = IN_PTR_W - 1;

  // ---------------------------------------------------------------------------
  // Landing register
  // ---------------------------------------------------------------------------

  // The store pins drive these registers and nothing else, because the layout
  // pads their hold here and the input budget is spent on wire. st_valid is
  // therefore taken raw and qualified with the ready that the channel saw.
  logic                landing_valid;
  logic                landing_ready;
  logic                landed;
  logic                landing_clk;
  logic                landing_prior;
  logic [LINE_W-1:0]   landing_data;
  logic [MASK_W-1:0]   landing_mask;
  logic [LINE_A_W-1:0] landing_line;
  logic [ID_W-1:0]     landing_id;

  always_ff @(posedge clk) begin
    landing_valid <= st_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_ready <= 1'b0;
    end else begin
      landing_ready <= st_ready;
    end
  end

  assign landed = landing_valid && landing_ready;

  // Payload is clocked only while the channel is open
  plog_clock_gate u_landing_gate (
    .clk      (clk),
    .enable   (st_ready),
    .scan_en  (scan_en),
    .gated_clk(landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing_prior <= st_prior;
    landing_data  <= st_data;
    landing_mask  <= st_mask;
    landing_line  <= st_line;
    landing_id    <= st_id;
  end

  assign accept_valid = landed;
  assign accept_id    = landing_id;

  // ---------------------------------------------------------------------------
  // Queue storage
  // ---------------------------------------------------------------------------

  // Payload registers carry no reset, because the pointers alone say which
  // entries hold a transfer
  logic [IN_DEPTH-1:0]                queue_prior;
  logic [IN_DEPTH-1:0][LINE_W-1:0]    queue_data;
  logic [IN_DEPTH-1:0][MASK_W-1:0]    queue_mask;
  logic [IN_DEPTH-1:0][LINE_A_W-1:0]  queue_line;
  logic [IN_DEPTH-1:0][ID_W-1:0]      queue_id;

  logic [IN_PTR_W-1:0] write_pointer;
  logic [IN_PTR_W-1:0] issue_pointer;
  logic [IN_PTR_W-1:0] free_pointer;

  for (genvar entry = 0; entry < IN_DEPTH; entry++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = landed && (write_pointer[INDEX_BITS-1:0] == entry[INDEX_BITS-1:0]);

    plog_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (load),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic                prior;
    logic [LINE_W-1:0]   data;
    logic [MASK_W-1:0]   mask;
    logic [LINE_A_W-1:0] line;
    logic [ID_W-1:0]     id;

    always_ff @(posedge entry_clk) begin
      prior <= landing_prior;
      data  <= landing_data;
      mask  <= landing_mask;
      line  <= landing_line;
      id    <= landing_id;
    end

    assign queue_prior[entry] = prior;
    assign queue_data[entry]  = data;
    assign queue_mask[entry]  = mask;
    assign queue_line[entry]  = line;
    assign queue_id[entry]    = id;
  end

  // ---------------------------------------------------------------------------
  // Pointers and ready
  // ---------------------------------------------------------------------------

  logic [IN_PTR_W-1:0] held;
  logic [IN_PTR_W-1:0] held_worst;

  assign held = write_pointer - free_pointer;

  // Ready is registered and a transfer spends one cycle in the landing
  // register, so the count takes the landed transfer and a transfer in every
  // cycle that ready is high as already held
  assign held_worst = held + IN_PTR_W'(landed) + IN_PTR_W'(st_ready) - IN_PTR_W'(release_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      free_pointer  <= '0;
      st_ready      <= 1'b0;
    end else begin
      if (landed) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (rewind) begin
        issue_pointer <= rewind_pointer;
      end else if (issue) begin
        issue_pointer <= issue_pointer + 1'b1;
      end

      if (release_entry) begin
        free_pointer <= free_pointer + 1'b1;
      end

      st_ready <= cfg_enable && (held_worst < IN_PTR_W'(IN_DEPTH));
    end
  end

  // ---------------------------------------------------------------------------
  // Head and prior pairing
  // ---------------------------------------------------------------------------

  // A prior value waits at the head until the next transfer has been written,
  // because only that transfer tells whether the prior is paired. Each landed
  // transfer is compared with a copy of the one before it, and the result is
  // written beside the older entry as the newer one enters the queue.
  logic [LINE_A_W-1:0]   older_line;
  logic [ID_W-1:0]       older_id;
  logic [INDEX_BITS-1:0] older_index;
  logic [IN_DEPTH-1:0]   paired;

  always_ff @(posedge clk) begin
    if (landed) begin
      older_line <= landing_line;
      older_id   <= landing_id;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_index <= '0;
      paired      <= '0;
    end else if (landed) begin
      older_index         <= write_pointer[INDEX_BITS-1:0];
      paired[older_index] <= !landing_prior && (landing_line == older_line) && (landing_id == older_id);
    end
  end

  logic [IN_PTR_W-1:0]   waiting;
  logic [INDEX_BITS-1:0] head_index;

  assign waiting    = write_pointer - issue_pointer;
  assign head_index = issue_pointer[INDEX_BITS-1:0];

  assign head_prior    = queue_prior[head_index];
  assign head_valid    = (waiting != '0) && (!head_prior || (waiting > IN_PTR_W'(1)));
  assign head_unpaired = head_prior && !paired[head_index];
  assign head_line     = queue_line[head_index];
  assign head_id       = queue_id[head_index];
  assign head_pointer  = issue_pointer;

  // ---------------------------------------------------------------------------
  // Payload read
  // ---------------------------------------------------------------------------

  assign read_data = queue_data[read_index];
  assign read_mask = queue_mask[read_index];

  assign empty = (held == '0) && !landed;

endmodule
