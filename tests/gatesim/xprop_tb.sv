// ----------------------------------------------------------------------------
// xprop_tb.sv   Four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  localparam int NUM_QUEUES   = ember_cp_pkg::NUM_QUEUES_DEFAULT;
  localparam int QW           = $clog2(NUM_QUEUES);
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 600;

  logic          clk;
  logic          rst_n;
  logic          ctrl_clk;
  logic          ctrl_rst_n;

  logic          axi_awvalid;
  logic          axi_awready;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [11:0]   axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          irq;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  logic          mf_db_valid;
  logic          mf_db_ready;
  logic [QW-1:0] mf_db_queue;
  logic [15:0]   mf_db_windex;
  logic          mf_fetch_valid;
  logic          mf_fetch_ready;
  logic [45:0]   mf_fetch_addr;
  logic [7:0]    mf_fetch_tag;
  logic          mf_fill_valid;
  logic          mf_fill_ready;
  logic [7:0]    mf_fill_tag;
  logic          mf_fill_last;
  logic [255:0]  mf_fill_data;
  logic          mf_inv_valid;
  logic          mf_inv_ready;
  logic [45:0]   mf_inv_addr;
  logic          mf_rdidx_valid;
  logic          mf_rdidx_ready;
  logic [QW-1:0] mf_rdidx_queue;
  logic [63:0]   mf_rdidx_index;

  logic          l2_fence_valid;
  logic          l2_fence_ready;
  logic [QW:0]   l2_fence_id;
  logic          l2_fence_scope;
  logic          l2_ack_valid;
  logic [QW:0]   l2_ack_id;
  logic          sig_req_valid;
  logic          sig_req_ready;
  logic          sig_req_op;
  logic [47:3]   sig_req_addr;
  logic          sig_upd_valid;
  logic [47:0]   sig_upd_addr;
  logic [63:0]   sig_upd_value;

  logic          wgd_disp_valid;
  logic [255:0]  wgd_disp_desc;
  logic          wgd_credit_valid;
  logic          wgd_cpl_valid;
  logic [8:0]    wgd_cpl_id;

  ember_cp dut (.*);

  `include "xprop_probes.svh"

  real    period_ns;
  int     words;
  int     unknown_words;
  int     unknown_outputs;
  int     scan_errors;
  longint cycle;

  // ==========================================================================
  // Clocks, rising edges aligned
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk = 1'b0;
    ctrl_clk = 1'b0;
    #(period_ns);
    forever begin
      clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // ==========================================================================
  // Idle inputs, reset, then known outputs in every cycle
  // ==========================================================================

  initial begin
    rst_n            = 1'b0;
    ctrl_rst_n       = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    axi_awvalid      = 1'b0;
    axi_awaddr       = '0;
    axi_wvalid       = 1'b0;
    axi_wdata        = '0;
    axi_wstrb        = '0;
    axi_bready       = 1'b1;
    axi_arvalid      = 1'b0;
    axi_araddr       = '0;
    axi_rready       = 1'b1;
    mf_db_valid      = 1'b0;
    mf_db_queue      = '0;
    mf_db_windex     = '0;
    mf_fetch_ready   = 1'b1;
    mf_fill_valid    = 1'b0;
    mf_fill_tag      = '0;
    mf_fill_last     = 1'b0;
    mf_fill_data     = '0;
    mf_inv_ready     = 1'b1;
    mf_rdidx_ready   = 1'b1;
    l2_fence_ready   = 1'b1;
    l2_ack_valid     = 1'b0;
    l2_ack_id        = '0;
    sig_req_ready    = 1'b1;
    sig_upd_valid    = 1'b0;
    sig_upd_addr     = '0;
    sig_upd_value    = '0;
    wgd_credit_valid = 1'b0;
    wgd_cpl_valid    = 1'b0;
    wgd_cpl_id       = '0;

    // Macros power up unknown, so that nothing below rests on their contents
    #(period_ns / 4.0);
    if ($test$plusargs("fill_memory"))
      fill_macro_words();
    count_macro_words(words, unknown_words);
    $display("macros: %0d of %0d words unknown before the first clock", unknown_words, words);
    $display("outputs: %0d of %0d control outputs unknown before the first clock", unknown_control_outputs(),
             CONTROL_OUTPUTS);
    if (unknown_words != words) begin
      $display("XPROP FAIL  %0d macro words start known; memories must power up unknown", words - unknown_words);
      $finish;
    end

    // Resets held for some cycles, released between edges
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;

    unknown_outputs = 0;
    scan_errors = 0;
    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      check_control_outputs(cycle, unknown_outputs);
      if (scan_out !== '0) begin
        if (scan_errors < 20)
          $display("cycle %0d  scan_out is %b with scan_en low", cycle, scan_out);
        scan_errors++;
      end
    end

    count_macro_words(words, unknown_words);
    $display("macros: %0d of %0d words still unknown after %0d cycles", unknown_words, words, CHECK_CYCLES);
    $display("outputs: mf_db_ready %b  mf_fill_ready %b  axi_awready %b  axi_arready %b  irq %b",
             mf_db_ready, mf_fill_ready, axi_awready, axi_arready, irq);
    if (unknown_outputs == 0 && scan_errors == 0)
      $display("XPROP PASS  %0d control outputs known in each of %0d cycles after reset", CONTROL_OUTPUTS,
               CHECK_CYCLES);
    else
      $display("XPROP FAIL  %0d unknown control output samples, %0d scan_out samples not 0", unknown_outputs,
               scan_errors);
    $finish;
  end

endmodule
