// ----------------------------------------------------------------------------
// views_case.sv   Port list of the hand-off view check cases
// ----------------------------------------------------------------------------

// A few ports of each interface under the block's names; the module has no
// body, since the cases only read its ports.
module views_case #(
  parameter  int NUM_QUEUES = 4,
  localparam int QW         = $clog2(NUM_QUEUES)
) (
  // Clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ctrl_clk,
  input  logic          ctrl_rst_n,

  // South
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [1:0]    axi_wdata,
  output logic          irq,
  input  logic          scan_en,
  input  logic [1:0]    scan_in,
  output logic [1:0]    scan_out,

  // West
  input  logic          mf_db_valid,
  output logic          mf_db_ready,
  input  logic [QW-1:0] mf_db_queue,

  // North
  input  logic          l2_ack_valid,
  output logic          l2_fence_valid,
  output logic [4:3]    sig_req_addr,

  // East
  output logic          wgd_disp_valid,
  output logic [2:0]    wgd_disp_desc,
  input  logic          wgd_credit_valid,
  input  logic [1:0]    wgd_cpl_id
);

endmodule
