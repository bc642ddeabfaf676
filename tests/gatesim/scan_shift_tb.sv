// ----------------------------------------------------------------------------
// scan_shift_tb.sv   Shift test of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam int  WINDOW = 256;
  localparam real PERIOD = 10.0;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both clock pins carry the test clock in phase; functional inputs idle
  ember_cp dut (
    .clk              (clk),
    .ctrl_clk         (clk),
    .rst_n            (1'b1),
    .ctrl_rst_n       (1'b1),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .axi_awvalid      (1'b0),
    .axi_awaddr       ('0),
    .axi_wvalid       (1'b0),
    .axi_wdata        ('0),
    .axi_wstrb        ('0),
    .axi_bready       (1'b0),
    .axi_arvalid      (1'b0),
    .axi_araddr       ('0),
    .axi_rready       (1'b0),
    .mf_db_valid      (1'b0),
    .mf_db_queue      ('0),
    .mf_db_windex     ('0),
    .mf_fetch_ready   (1'b0),
    .mf_fill_valid    (1'b0),
    .mf_fill_tag      ('0),
    .mf_fill_last     (1'b0),
    .mf_fill_data     ('0),
    .mf_inv_ready     (1'b0),
    .mf_rdidx_ready   (1'b0),
    .l2_fence_ready   (1'b0),
    .l2_ack_valid     (1'b0),
    .l2_ack_id        ('0),
    .sig_req_ready    (1'b0),
    .sig_upd_valid    (1'b0),
    .sig_upd_addr     ('0),
    .sig_upd_value    ('0),
    .wgd_credit_valid (1'b0),
    .wgd_cpl_valid    (1'b0),
    .wgd_cpl_id       ('0)
  );

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  // One word a chain: bit 31 set when the chain inverts, bits 15:0 the cycles
  // from a scan_in change to its bit at scan_out
  logic [31:0] expected [CHAINS];
  int          cycles   [CHAINS];
  bit          invert   [CHAINS];
  int          compared [CHAINS];
  int          mismatch [CHAINS];
  int          first_bad[CHAINS];
  logic [CHAINS-1:0] history [];
  logic [CHAINS-1:0] drive;
  logic [CHAINS-1:0] past;
  logic [31:0] lfsr     [CHAINS];
  string       expect_path;
  int          longest;
  int          total;
  int          failed;

  initial begin
    if (!$value$plusargs("expect=%s", expect_path)) begin
      $display("SCAN FAIL no +expect= file given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      expected[chain] = 'x;
    $readmemh(expect_path, expected);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(expected[chain]) || expected[chain][15:0] == 0) begin
        $display("SCAN FAIL no expectation for chain %0d in %s", chain, expect_path);
        $finish;
      end
      cycles[chain] = expected[chain][15:0];
      invert[chain] = expected[chain][31];
      compared[chain] = 0;
      mismatch[chain] = 0;
      first_bad[chain] = -1;
      lfsr[chain] = 32'h2545_f491 ^ (32'(chain + 1) * 32'h9e37_79b9);
      if (cycles[chain] > longest)
        longest = cycles[chain];
    end
    total = longest + WINDOW;
    history = new[total];

    // ========================================================================
    // Shift
    // ========================================================================

    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < total; cycle++) begin
      #(PERIOD * 0.25);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr[chain] ^ (lfsr[chain] << 13);
        lfsr[chain] = lfsr[chain] ^ (lfsr[chain] >> 17);
        lfsr[chain] = lfsr[chain] ^ (lfsr[chain] << 5);
        drive[chain] = lfsr[chain][0];
      end
      history[cycle] = drive;
      scan_in = drive;

      #(PERIOD * 0.25);
      clk = 1'b0;

      #(PERIOD * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= cycles[chain]) begin
          compared[chain]++;
          past = history[cycle - cycles[chain]];
          if (scan_out[chain] !== (past[chain] ^ invert[chain])) begin
            mismatch[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end
        end
      end

      #(PERIOD * 0.1);
      clk = 1'b1;
    end

    // ========================================================================
    // Results
    // ========================================================================

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatch[chain] != 0 || compared[chain] < WINDOW) begin
        failed++;
        $display("chain %2d  %5d cycles  %-8s  FAIL  %0d of %0d bits wrong, first at cycle %0d",
                 chain, cycles[chain], invert[chain] ? "inverted" : "true", mismatch[chain], compared[chain],
                 first_bad[chain]);
      end else begin
        $display("chain %2d  %5d cycles  %-8s  pass  %0d bits", chain, cycles[chain],
                 invert[chain] ? "inverted" : "true", compared[chain]);
      end
    end
    if (failed == 0)
      $display("SCAN PASS  %0d chains, %0d shift cycles", CHAINS, total);
    else
      $display("SCAN FAIL  %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
