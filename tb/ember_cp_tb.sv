// ----------------------------------------------------------------------------
// ember_cp_tb.sv   Top-level testbench of Ember-CP
// ----------------------------------------------------------------------------

module ember_cp_tb;

  localparam int NUM_QUEUES = ember_cp_pkg::NUM_QUEUES_DEFAULT;
  localparam int QW = $clog2(NUM_QUEUES);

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

  ember_cp_bench #(
    .NUM_QUEUES (NUM_QUEUES)
  ) bench (.*);

endmodule
