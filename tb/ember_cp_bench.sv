// ----------------------------------------------------------------------------
// ember_cp_bench.sv   Clocks and pin hand-off to the test environment
// ----------------------------------------------------------------------------

module ember_cp_bench
  import ember_cp_env_pkg::*;
#(
  parameter int NUM_QUEUES = 16,
  parameter int QW         = $clog2(NUM_QUEUES)
) (
  output logic          clk,
  output logic          rst_n,
  output logic          ctrl_clk,
  output logic          ctrl_rst_n,

  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [11:0]   axi_awaddr,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [31:0]   axi_wdata,
  output logic [3:0]    axi_wstrb,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp,
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [11:0]   axi_araddr,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [31:0]   axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          irq,
  output logic          scan_en,
  output logic [15:0]   scan_in,
  input  logic [15:0]   scan_out,

  output logic          mf_db_valid,
  input  logic          mf_db_ready,
  output logic [QW-1:0] mf_db_queue,
  output logic [15:0]   mf_db_windex,
  input  logic          mf_fetch_valid,
  output logic          mf_fetch_ready,
  input  logic [45:0]   mf_fetch_addr,
  input  logic [7:0]    mf_fetch_tag,
  output logic          mf_fill_valid,
  input  logic          mf_fill_ready,
  output logic [7:0]    mf_fill_tag,
  output logic          mf_fill_last,
  output logic [255:0]  mf_fill_data,
  input  logic          mf_inv_valid,
  output logic          mf_inv_ready,
  input  logic [45:0]   mf_inv_addr,
  input  logic          mf_rdidx_valid,
  output logic          mf_rdidx_ready,
  input  logic [QW-1:0] mf_rdidx_queue,
  input  logic [63:0]   mf_rdidx_index,

  input  logic          l2_fence_valid,
  output logic          l2_fence_ready,
  input  logic [QW:0]   l2_fence_id,
  input  logic          l2_fence_scope,
  output logic          l2_ack_valid,
  output logic [QW:0]   l2_ack_id,
  input  logic          sig_req_valid,
  output logic          sig_req_ready,
  input  logic          sig_req_op,
  input  logic [47:3]   sig_req_addr,
  output logic          sig_upd_valid,
  output logic [47:0]   sig_upd_addr,
  output logic [63:0]   sig_upd_value,

  input  logic          wgd_disp_valid,
  input  logic [255:0]  wgd_disp_desc,
  output logic          wgd_credit_valid,
  output logic          wgd_cpl_valid,
  output logic [8:0]    wgd_cpl_id
);

  ember_cp_env env;
  real         period_ns;

  assign scan_in = '0;

  // ==========================================================================
  // Clocks, rising edges aligned
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk = 0;
    ctrl_clk = 0;
    #(period_ns);
    forever begin
      clk = 1;
      ctrl_clk = !ctrl_clk;
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 2.0);
    end
  end

  // ==========================================================================
  // Environment, reset pins and the test
  // ==========================================================================

  initial begin
    rst_n = 0;
    ctrl_rst_n = 0;
    apply_core_drive();
    apply_control_drive();
    env = new(NUM_QUEUES, period_ns > 0.0 ? period_ns : 1.111);
    fork
      forever begin
        @(env.pins);
        rst_n = env.rst_n;
        ctrl_rst_n = env.ctrl_rst_n;
      end
    join_none
    env.run();
  end

  // ==========================================================================
  // Pin hand-off at each edge
  // ==========================================================================

  function automatic void apply_core_drive();
    mf_db_valid      <= env == null ? 1'b0 : env.drive.mf_db_valid;
    mf_db_queue      <= env == null ? '0 : QW'(env.drive.mf_db_queue);
    mf_db_windex     <= env == null ? '0 : env.drive.mf_db_windex;
    mf_fetch_ready   <= env == null ? 1'b1 : env.drive.mf_fetch_ready;
    mf_fill_valid    <= env == null ? 1'b0 : env.drive.mf_fill_valid;
    mf_fill_tag      <= env == null ? '0 : env.drive.mf_fill_tag;
    mf_fill_last     <= env == null ? 1'b0 : env.drive.mf_fill_last;
    mf_inv_ready     <= env == null ? 1'b1 : env.drive.mf_inv_ready;
    mf_rdidx_ready   <= env == null ? 1'b1 : env.drive.mf_rdidx_ready;
    l2_fence_ready   <= env == null ? 1'b1 : env.drive.l2_fence_ready;
    l2_ack_valid     <= env == null ? 1'b0 : env.drive.l2_ack_valid;
    l2_ack_id        <= env == null ? '0 : (QW+1)'(env.drive.l2_ack_id);
    sig_req_ready    <= env == null ? 1'b1 : env.drive.sig_req_ready;
    sig_upd_valid    <= env == null ? 1'b0 : env.drive.sig_upd_valid;
    sig_upd_addr     <= env == null ? '0 : env.drive.sig_upd_addr;
    sig_upd_value    <= env == null ? '0 : env.drive.sig_upd_value;
    wgd_credit_valid <= env == null ? 1'b0 : env.drive.wgd_credit_valid;
    wgd_cpl_valid    <= env == null ? 1'b0 : env.drive.wgd_cpl_valid;
    wgd_cpl_id       <= env == null ? '0 : env.drive.wgd_cpl_id;
    scan_en          <= env == null ? 1'b0 : env.drive.scan_en;

    // The fill data takes an if, not a ternary: with --coverage-line, version
    // 5.046 of the simulator evaluates both arms of a ternary wider than 64
    // bits and reads through the null handle before the environment exists
    if (env == null)
      mf_fill_data <= '0;
    else
      mf_fill_data <= env.drive.mf_fill_data;
  endfunction

  function automatic void apply_control_drive();
    axi_awvalid <= env == null ? 1'b0 : env.control_drive.axi_awvalid;
    axi_awaddr  <= env == null ? '0 : env.control_drive.axi_awaddr;
    axi_wvalid  <= env == null ? 1'b0 : env.control_drive.axi_wvalid;
    axi_wdata   <= env == null ? '0 : env.control_drive.axi_wdata;
    axi_wstrb   <= env == null ? '0 : env.control_drive.axi_wstrb;
    axi_bready  <= env == null ? 1'b0 : env.control_drive.axi_bready;
    axi_arvalid <= env == null ? 1'b0 : env.control_drive.axi_arvalid;
    axi_araddr  <= env == null ? '0 : env.control_drive.axi_araddr;
    axi_rready  <= env == null ? 1'b0 : env.control_drive.axi_rready;
  endfunction

  always @(posedge clk) begin
    env.port.mf_db_ready    = mf_db_ready;
    env.port.mf_fetch_valid = mf_fetch_valid;
    env.port.mf_fetch_addr  = mf_fetch_addr;
    env.port.mf_fetch_tag   = mf_fetch_tag;
    env.port.mf_fill_ready  = mf_fill_ready;
    env.port.mf_inv_valid   = mf_inv_valid;
    env.port.mf_inv_addr    = mf_inv_addr;
    env.port.mf_rdidx_valid = mf_rdidx_valid;
    env.port.mf_rdidx_queue = 5'(mf_rdidx_queue);
    env.port.mf_rdidx_index = mf_rdidx_index;
    env.port.l2_fence_valid = l2_fence_valid;
    env.port.l2_fence_id    = 6'(l2_fence_id);
    env.port.l2_fence_scope = l2_fence_scope;
    env.port.sig_req_valid  = sig_req_valid;
    env.port.sig_req_op     = sig_req_op;
    env.port.sig_req_addr   = sig_req_addr;
    env.port.wgd_disp_valid = wgd_disp_valid;
    env.port.wgd_disp_desc  = wgd_disp_desc;
    env.ctrl_rising         = ctrl_clk;
    env.clock();
    apply_core_drive();
    -> env.core_edge;
  end

  always @(posedge ctrl_clk) begin
    env.control_port.axi_awready = axi_awready;
    env.control_port.axi_wready  = axi_wready;
    env.control_port.axi_bvalid  = axi_bvalid;
    env.control_port.axi_bresp   = axi_bresp;
    env.control_port.axi_arready = axi_arready;
    env.control_port.axi_rvalid  = axi_rvalid;
    env.control_port.axi_rdata   = axi_rdata;
    env.control_port.axi_rresp   = axi_rresp;
    env.control_port.irq         = irq;
    env.control_port.scan_out    = scan_out;
    env.control_clock();
    apply_control_drive();
    -> env.ctrl_edge;
  end

endmodule
