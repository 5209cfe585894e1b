// -----------------------------------------------------------------------------
// bist_top_tb.sv: memory BIST of the block over APB
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module bist_top_tb;

  import plog_pkg::*;

  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_ERROR       = 12'h008;
  localparam logic [11:0] ADDR_BIST_CTRL   = 12'h00C;
  localparam logic [11:0] ADDR_BIST_CYCLES = 12'h010;
  localparam logic [11:0] ADDR_BIST_FAIL0  = 12'h014;
  localparam logic [11:0] ADDR_BIST_FAIL1  = 12'h018;
  localparam logic [11:0] ADDR_BIST_FAIL2  = 12'h01C;

  // Resets are held past their minimum lengths, 16 clk and 4 apb_clk cycles
  localparam int RESET_APB_CYCLES  = 8;
  localparam int SETTLE_APB_CYCLES = 8;

  // The specification allows 13 access cycles and 20,000 core cycles of
  // BIST, about 1,500 apb_clk cycles, so these limits only catch a hang
  localparam int ACCESS_WAITS = 400;
  localparam int STATUS_POLLS = 400;

  // ===========================================================================
  // Ports of the block
  // ===========================================================================

  // Clocks and resets
  logic                          clk;
  logic                          rst_n;
  logic                          apb_clk;
  logic                          apb_rst_n;

  // Test
  logic                          test_mode;
  logic                          scan_en;
  logic [ALL_CHAINS-1:0]         scan_in;
  logic [ALL_CHAINS-1:0]         scan_out;

  // Slice 0: store channel, release and writeback done
  logic                          st0_valid;
  logic                          st0_ready;
  logic                          st0_prior;
  logic [LINE_W-1:0]             st0_data;
  logic [MASK_W-1:0]             st0_mask;
  logic [LINE_A_W-1:0]           st0_line;
  logic [ID_W-1:0]               st0_id;
  logic                          rl0_valid;
  logic [N_ID-1:0]               rl0_mask;
  logic                          wb0_valid;
  logic [ID_W-1:0]               wb0_id;

  // Slice 1: store channel, release and writeback done
  logic                          st1_valid;
  logic                          st1_ready;
  logic                          st1_prior;
  logic [LINE_W-1:0]             st1_data;
  logic [MASK_W-1:0]             st1_mask;
  logic [LINE_A_W-1:0]           st1_line;
  logic [ID_W-1:0]               st1_id;
  logic                          rl1_valid;
  logic [N_ID-1:0]               rl1_mask;
  logic                          wb1_valid;
  logic [ID_W-1:0]               wb1_id;

  // Slice 2: store channel, release and writeback done
  logic                          st2_valid;
  logic                          st2_ready;
  logic                          st2_prior;
  logic [LINE_W-1:0]             st2_data;
  logic [MASK_W-1:0]             st2_mask;
  logic [LINE_A_W-1:0]           st2_line;
  logic [ID_W-1:0]               st2_id;
  logic                          rl2_valid;
  logic [N_ID-1:0]               rl2_mask;
  logic                          wb2_valid;
  logic [ID_W-1:0]               wb2_id;

  // Slice 3: store channel, release and writeback done
  logic                          st3_valid;
  logic                          st3_ready;
  logic                          st3_prior;
  logic [LINE_W-1:0]             st3_data;
  logic [MASK_W-1:0]             st3_mask;
  logic [LINE_A_W-1:0]           st3_line;
  logic [ID_W-1:0]               st3_id;
  logic                          rl3_valid;
  logic [N_ID-1:0]               rl3_mask;
  logic                          wb3_valid;
  logic [ID_W-1:0]               wb3_id;

  // Log port 0 and its persist acknowledge
  logic                          lg0_valid;
  logic [LINE_W-1:0]             lg0_data;
  logic [LINE_A_W-1:0]           lg0_addr;
  logic [TAG_W-1:0]              lg0_tag;
  logic                          lg0_credit;
  logic                          ak0_valid;
  logic [TAG_W-1:0]              ak0_tag;

  // Log port 1 and its persist acknowledge
  logic                          lg1_valid;
  logic [LINE_W-1:0]             lg1_data;
  logic [LINE_A_W-1:0]           lg1_addr;
  logic [TAG_W-1:0]              lg1_tag;
  logic                          lg1_credit;
  logic                          ak1_valid;
  logic [TAG_W-1:0]              ak1_tag;

  // Log port 2 and its persist acknowledge
  logic                          lg2_valid;
  logic [LINE_W-1:0]             lg2_data;
  logic [LINE_A_W-1:0]           lg2_addr;
  logic [TAG_W-1:0]              lg2_tag;
  logic                          lg2_credit;
  logic                          ak2_valid;
  logic [TAG_W-1:0]              ak2_tag;

  // Log port 3 and its persist acknowledge
  logic                          lg3_valid;
  logic [LINE_W-1:0]             lg3_data;
  logic [LINE_A_W-1:0]           lg3_addr;
  logic [TAG_W-1:0]              lg3_tag;
  logic                          lg3_credit;
  logic                          ak3_valid;
  logic [TAG_W-1:0]              ak3_tag;

  // Log port 4 and its persist acknowledge
  logic                          lg4_valid;
  logic [LINE_W-1:0]             lg4_data;
  logic [LINE_A_W-1:0]           lg4_addr;
  logic [TAG_W-1:0]              lg4_tag;
  logic                          lg4_credit;
  logic                          ak4_valid;
  logic [TAG_W-1:0]              ak4_tag;

  // Transaction channel from the coherence agent
  logic                          tx_valid;
  logic                          tx_ready;
  logic                          tx_end;
  logic [ID_W-1:0]               tx_id;

  // APB on apb_clk
  logic                          apb_psel;
  logic                          apb_penable;
  logic                          apb_pwrite;
  logic [11:0]                   apb_paddr;
  logic [31:0]                   apb_pwdata;
  logic [31:0]                   apb_prdata;
  logic                          apb_pready;
  logic                          apb_pslverr;

  plog u_dut (.*);

  // ===========================================================================
  // Clocks, resets and quiet inputs
  // ===========================================================================

  initial begin
    clk = 1'b0;
    forever #0.37 clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #1.3;
    forever #5 apb_clk = ~apb_clk;
  end

  initial begin
    test_mode = '0;
    scan_en = '0;
    scan_in = '0;
    st0_valid = '0;
    st0_prior = '0;
    st0_data = '0;
    st0_mask = '0;
    st0_line = '0;
    st0_id = '0;
    wb0_valid = '0;
    wb0_id = '0;
    st1_valid = '0;
    st1_prior = '0;
    st1_data = '0;
    st1_mask = '0;
    st1_line = '0;
    st1_id = '0;
    wb1_valid = '0;
    wb1_id = '0;
    st2_valid = '0;
    st2_prior = '0;
    st2_data = '0;
    st2_mask = '0;
    st2_line = '0;
    st2_id = '0;
    wb2_valid = '0;
    wb2_id = '0;
    st3_valid = '0;
    st3_prior = '0;
    st3_data = '0;
    st3_mask = '0;
    st3_line = '0;
    st3_id = '0;
    wb3_valid = '0;
    wb3_id = '0;
    lg0_credit = '0;
    ak0_valid = '0;
    ak0_tag = '0;
    lg1_credit = '0;
    ak1_valid = '0;
    ak1_tag = '0;
    lg2_credit = '0;
    ak2_valid = '0;
    ak2_tag = '0;
    lg3_credit = '0;
    ak3_valid = '0;
    ak3_tag = '0;
    lg4_credit = '0;
    ak4_valid = '0;
    ak4_tag = '0;
    tx_valid = '0;
    tx_end = '0;
    tx_id = '0;
    apb_psel = '0;
    apb_penable = '0;
    apb_pwrite = '0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  task automatic fail_run(string text);
    $error("BIST RUN FAIL: %s at %0t", text, $time);
    $finish;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
      if (waits > ACCESS_WAITS) fail_run($sformatf("APB access to %h never completed", address));
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) fail_run($sformatf("APB access to %h completed with pslverr %b", address, apb_pslverr));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, data);
  endtask

  // Read values are printed as they are, unknown bits included, for the
  // record script to parse
  task automatic report_read(string name, logic [11:0] address);
    logic [31:0] data;
    reg_read(address, data);
    $display("BIST READ %s %h", name, data);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  longint core_cycles;
  bit     counting;

  always @(posedge clk) begin
    if (counting) core_cycles++;
  end

  initial begin
    logic [31:0] status;
    bit          busy_seen;
    int          polls;

    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_cycles = 0;
    counting = 1'b0;
    repeat (RESET_APB_CYCLES) @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (SETTLE_APB_CYCLES) @(posedge apb_clk);

    // Idle and disabled after reset, so the start is taken
    reg_read(ADDR_STATUS, status);
    $display("BIST READ %s %h", "STATUS0", status);
    if (status[1:0] !== 2'b01) fail_run($sformatf("STATUS %h before the start, IDLE 1 and BIST_BUSY 0 wanted", status));

    $display("BIST START at %0t", $time);
    counting = 1'b1;
    reg_write(ADDR_BIST_CTRL, 32'h1);
    busy_seen = 1'b0;
    polls = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if ($isunknown(status[2:1])) fail_run($sformatf("STATUS %h while running", status));
      if (status[1]) busy_seen = 1'b1;
      if (status[2] && !status[1]) break;
      polls++;
      if (polls > STATUS_POLLS) fail_run("BIST_DONE never set");
    end
    counting = 1'b0;
    if (!busy_seen) fail_run("BIST_BUSY never seen");
    $display("BIST DONE at %0t after %0d core cycles of the bench, %0d status polls", $time, core_cycles, polls);

    report_read("STATUS", ADDR_STATUS);
    report_read("ERROR", ADDR_ERROR);
    report_read("BIST_CYCLES", ADDR_BIST_CYCLES);
    report_read("BIST_FAIL0", ADDR_BIST_FAIL0);
    report_read("BIST_FAIL1", ADDR_BIST_FAIL1);
    report_read("BIST_FAIL2", ADDR_BIST_FAIL2);
    $display("BIST RUN END");
    $finish;
  end

endmodule
