// ----------------------------------------------------------------------------
// ember_cp.sv   Ember-CP packet processor top level
// ----------------------------------------------------------------------------

module ember_cp
  import ember_cp_pkg::*;
#(
  parameter  int NUM_QUEUES = NUM_QUEUES_DEFAULT,
  localparam int QW         = $clog2(NUM_QUEUES)
) (
  // Clocks and resets
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          ctrl_clk,
  input  logic                          ctrl_rst_n,

  // South, AXI4-Lite slave on ctrl_clk
  input  logic                          axi_awvalid,
  output logic                          axi_awready,
  input  logic [11:0]                   axi_awaddr,
  input  logic                          axi_wvalid,
  output logic                          axi_wready,
  input  logic [31:0]                   axi_wdata,
  input  logic [3:0]                    axi_wstrb,
  output logic                          axi_bvalid,
  input  logic                          axi_bready,
  output logic [1:0]                    axi_bresp,
  input  logic                          axi_arvalid,
  output logic                          axi_arready,
  input  logic [11:0]                   axi_araddr,
  output logic                          axi_rvalid,
  input  logic                          axi_rready,
  output logic [31:0]                   axi_rdata,
  output logic [1:0]                    axi_rresp,
  output logic                          irq,

  // South, scan
  // The chains are stitched after synthesis; scan_in has no load here.
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                   scan_out,

  // West, doorbell
  input  logic                          mf_db_valid,
  output logic                          mf_db_ready,
  input  logic [QW-1:0]                 mf_db_queue,
  input  logic [15:0]                   mf_db_windex,

  // West, ring fetch
  output logic                          mf_fetch_valid,
  input  logic                          mf_fetch_ready,
  output logic [45:0]                   mf_fetch_addr,
  output logic [7:0]                    mf_fetch_tag,

  // West, packet fill
  input  logic                          mf_fill_valid,
  output logic                          mf_fill_ready,
  input  logic [7:0]                    mf_fill_tag,
  input  logic                          mf_fill_last,
  input  logic [255:0]                  mf_fill_data,

  // West, header invalidate
  output logic                          mf_inv_valid,
  input  logic                          mf_inv_ready,
  output logic [45:0]                   mf_inv_addr,

  // West, read-index return
  output logic                          mf_rdidx_valid,
  input  logic                          mf_rdidx_ready,
  output logic [QW-1:0]                 mf_rdidx_queue,
  output logic [63:0]                   mf_rdidx_index,

  // North, fence request and acknowledge
  output logic                          l2_fence_valid,
  input  logic                          l2_fence_ready,
  output logic [QW:0]                   l2_fence_id,
  output logic                          l2_fence_scope,
  input  logic                          l2_ack_valid,
  input  logic [QW:0]                   l2_ack_id,

  // North, signal request and update
  output logic                          sig_req_valid,
  input  logic                          sig_req_ready,
  output logic                          sig_req_op,
  output logic [47:3]                   sig_req_addr,
  input  logic                          sig_upd_valid,
  input  logic [47:0]                   sig_upd_addr,
  input  logic [63:0]                   sig_upd_value,

  // East, dispatch, credit return and completion
  output logic                          wgd_disp_valid,
  output logic [255:0]                  wgd_disp_desc,
  input  logic                          wgd_credit_valid,
  input  logic                          wgd_cpl_valid,
  input  logic [8:0]                    wgd_cpl_id
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset;
  logic ctrl_reset;

  ember_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .reset       (core_reset)
  );

  ember_reset_sync u_ctrl_reset_sync (
    .clk         (ctrl_clk),
    .reset_pin_n (ctrl_rst_n),
    .reset       (ctrl_reset)
  );

  assign scan_out = '0;

  // Port gates during reset
  // The unit output registers clear one edge after their reset asserts, so
  // each valid and ready is also gated here, to be low from the edge at
  // which the reset takes effect.
  logic fetch_out_valid;
  logic inv_out_valid;
  logic rdidx_out_valid;
  logic fence_out_valid;
  logic sig_out_valid;
  logic disp_out_valid;

  assign mf_fetch_valid = fetch_out_valid & ~core_reset;
  assign mf_inv_valid   = inv_out_valid & ~core_reset;
  assign mf_rdidx_valid = rdidx_out_valid & ~core_reset;
  assign l2_fence_valid = fence_out_valid & ~core_reset;
  assign sig_req_valid  = sig_out_valid & ~core_reset;
  assign wgd_disp_valid = disp_out_valid & ~core_reset;

  // South outputs, gated in the same way by the control reset
  logic awready_out;
  logic wready_out;
  logic bvalid_out;
  logic arready_out;
  logic rvalid_out;
  logic irq_out;

  assign axi_awready = awready_out & ~ctrl_reset;
  assign axi_wready  = wready_out & ~ctrl_reset;
  assign axi_bvalid  = bvalid_out & ~ctrl_reset;
  assign axi_arready = arready_out & ~ctrl_reset;
  assign axi_rvalid  = rvalid_out & ~ctrl_reset;
  assign irq         = irq_out & ~ctrl_reset;

  // ==========================================================================
  // Inter-unit signals
  // ==========================================================================

  localparam int HW = $clog2(NUM_QUEUES * BARRIER_HANDLES);

  // Queue control
  logic [NUM_QUEUES-1:0]                   queue_enable;
  logic [NUM_QUEUES-1:0]                   queue_halt;
  logic [NUM_QUEUES-1:0]                   enable_sample;
  logic [NUM_QUEUES-1:0]                   queue_active;
  logic [NUM_QUEUES-1:0]                   queue_start;
  logic [NUM_QUEUES-1:0]                   queue_idle;
  logic [NUM_QUEUES*RING_SIZE_WIDTH-1:0]   ring_size_log;
  logic [NUM_QUEUES*INDEX_WIDTH-1:0]       write_index;
  logic [NUM_QUEUES*READ_INDEX_WIDTH-1:0]  read_index;
  logic [NUM_QUEUES*INDEX_WIDTH-1:0]       read_index_low;
  logic [NUM_QUEUES-1:0]                   fetch_pending;
  logic [NUM_QUEUES-1:0]                   pick_in_flight;

  // Descriptor files and core register port
  logic                                    desc_write_valid;
  logic [QW-1:0]                           desc_write_queue;
  logic                                    desc_write_select;
  logic [DESC_FILE_WIDTH-1:0]              desc_write_data;
  logic [DESC_FILE_WIDTH-1:0]              desc_write_mask;
  logic                                    desc_read_valid;
  logic [QW-1:0]                           desc_read_queue;
  logic                                    desc_read_select;
  logic                                    desc_read_done;
  logic [DESC_FILE_WIDTH-1:0]              desc_read_data;
  logic                                    core_request_valid;
  logic                                    core_request_write;
  logic                                    core_request_descriptor;
  logic                                    core_request_select;
  logic                                    core_request_high;
  logic [QW-1:0]                           core_request_queue;
  logic [31:0]                             core_request_data;
  logic                                    core_response_valid;
  logic [31:0]                             core_response_data;
  logic                                    ri_write_valid;
  logic [QW-1:0]                           ri_write_queue;
  logic                                    ri_write_high;
  logic [31:0]                             ri_write_data;

  // Core events
  logic [NUM_QUEUES-1:0]                   halt_set;
  logic [NUM_QUEUES-1:0]                   queue_done_set;
  logic [3:0]                              error_set;
  logic [NUM_QUEUES-1:0]                   halt_set_held;
  logic [NUM_QUEUES-1:0]                   queue_done_set_held;
  logic [3:0]                              error_set_held;
  logic                                    core_in_reset;
  logic                                    error_stray_fill;
  logic                                    error_stray_ack;
  logic                                    error_stray_cpl;
  logic                                    error_extra_credit;

  // Fill path and ring
  logic                                    ring_write_valid;
  logic [SLOT_WIDTH-1:0]                   ring_write_slot;
  logic [PACKET_WIDTH-1:0]                 ring_write_data;
  logic                                    side_write_valid;
  logic [SLOT_WIDTH-1:0]                   side_write_slot;
  logic [SIDE_CODE_WIDTH-1:0]              side_write_code;
  logic                                    head_address_write_valid;
  logic [QW-1:0]                           head_address_write_queue;
  logic [LINE_ADDRESS_WIDTH-1:0]           head_address_write_data;
  logic [NUM_QUEUES*SLOT_WIDTH-1:0]        head_slot;
  logic [NUM_QUEUES-1:0]                   head_valid;
  logic [NUM_QUEUES*SIDE_CODE_WIDTH-1:0]   head_code;
  logic [PACKET_WIDTH-1:0]                 ring_read_data;

  // Pick
  logic                                    pick_valid;
  logic [QW-1:0]                           pick_queue;
  logic                                    pick_class;
  logic                                    pick_dispatch;
  logic [NUM_QUEUES-1:0]                   pick_onehot;
  logic [SLOT_WIDTH-1:0]                   pick_slot;
  logic                                    credit_available;
  logic [NUM_QUEUES*ENTRY_WIDTH-1:0]       alloc_entry;
  logic [NUM_QUEUES-1:0]                   window_full;
  logic [NUM_QUEUES-1:0]                   entries_outstanding;
  logic [NUM_QUEUES-1:0]                   barrier_busy;
  logic [NUM_QUEUES-1:0]                   acquire_request;
  logic [NUM_QUEUES-1:0]                   acquire_scope;
  logic [NUM_QUEUES-1:0]                   acquire_done;
  logic [NUM_QUEUES-1:0]                   acquire_outstanding;
  logic                                    inv_busy;
  logic [ENTRY_WIDTH-1:0]                  inv_entry;

  // Picked packet
  logic                                    packet_valid;
  logic [QW-1:0]                           packet_queue;
  logic [ENTRY_WIDTH-1:0]                  packet_entry;
  logic                                    packet_class;
  logic [1:0]                              packet_release;
  logic                                    desc_valid;
  logic [DESCRIPTOR_WIDTH-1:0]             desc_data;
  logic                                    entry_write_valid;
  logic [ENTRY_WIDTH-1:0]                  entry_write_id;
  logic [1:0]                              entry_write_release;
  logic [47:3]                             entry_write_signal;
  logic                                    barrier_valid;
  logic [QW-1:0]                           barrier_queue;
  logic [ENTRY_WIDTH-1:0]                  barrier_entry;
  logic [BARRIER_HANDLES*SIGNAL_WIDTH-1:0] barrier_handles;

  // Retire, fences and signals
  logic                                    barrier_done_valid;
  logic [ENTRY_WIDTH-1:0]                  barrier_done_entry;
  logic                                    release_request_valid;
  logic [QW-1:0]                           release_request_queue;
  logic                                    release_request_scope;
  logic                                    release_ack_valid;
  logic [NUM_QUEUES-1:0]                   release_busy;
  logic [NUM_QUEUES-1:0]                   release_open;
  logic [NUM_QUEUES-1:0]                   release_clear;
  logic [NUM_QUEUES-1:0]                   release_sent;
  logic [QW-1:0]                           release_ack_queue;
  logic                                    cache_read_valid;
  logic                                    cache_read_ready;
  logic [47:3]                             cache_read_addr;
  logic                                    update_valid;
  logic [47:3]                             update_addr;
  logic                                    update_zero;
  logic                                    lookup_valid;
  logic                                    lookup_ready;
  logic [HW-1:0]                           lookup_handle;
  logic [47:3]                             lookup_addr;
  logic                                    result_valid;
  logic [HW-1:0]                           result_handle;
  logic                                    result_satisfied;
  logic                                    result_read;
  logic                                    handle_read_valid;
  logic                                    handle_read_ready;
  logic [47:3]                             handle_read_addr;

  // Low read-index bits for the front
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_read_index_low
    assign read_index_low[q*INDEX_WIDTH +: INDEX_WIDTH] = read_index[q*READ_INDEX_WIDTH +: INDEX_WIDTH];
  end

  // Queue idle status and block errors
  assign queue_idle = ~fetch_pending & ~pick_in_flight & ~entries_outstanding & ~acquire_outstanding;

  assign error_set[ERROR_STRAY_FILL]   = error_stray_fill;
  assign error_set[ERROR_STRAY_ACK]    = error_stray_ack;
  assign error_set[ERROR_STRAY_CPL]    = error_stray_cpl;
  assign error_set[ERROR_EXTRA_CREDIT] = error_extra_credit;

  // ==========================================================================
  // Control
  // ==========================================================================

  ember_regs #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_regs (
    .ctrl_clk                (ctrl_clk),
    .ctrl_reset              (ctrl_reset),
    .axi_awvalid             (axi_awvalid),
    .axi_awready             (awready_out),
    .axi_awaddr              (axi_awaddr),
    .axi_wvalid              (axi_wvalid),
    .axi_wready              (wready_out),
    .axi_wdata               (axi_wdata),
    .axi_wstrb               (axi_wstrb),
    .axi_bvalid              (bvalid_out),
    .axi_bready              (axi_bready),
    .axi_bresp               (axi_bresp),
    .axi_arvalid             (axi_arvalid),
    .axi_arready             (arready_out),
    .axi_araddr              (axi_araddr),
    .axi_rvalid              (rvalid_out),
    .axi_rready              (axi_rready),
    .axi_rdata               (axi_rdata),
    .axi_rresp               (axi_rresp),
    .irq                     (irq_out),
    .queue_enable            (queue_enable),
    .queue_halt              (queue_halt),
    .desc_write_valid        (desc_write_valid),
    .desc_write_queue        (desc_write_queue),
    .desc_write_select       (desc_write_select),
    .desc_write_data         (desc_write_data),
    .desc_write_mask         (desc_write_mask),
    .core_request_valid      (core_request_valid),
    .core_request_write      (core_request_write),
    .core_request_descriptor (core_request_descriptor),
    .core_request_select     (core_request_select),
    .core_request_high       (core_request_high),
    .core_request_queue      (core_request_queue),
    .core_request_data       (core_request_data),
    .core_response_valid     (core_response_valid),
    .core_response_data      (core_response_data),
    .halt_set_held           (halt_set_held),
    .queue_done_set_held     (queue_done_set_held),
    .error_set_held          (error_set_held),
    .queue_idle              (queue_idle),
    .core_in_reset           (core_in_reset)
  );

  ember_core_port #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_core_port (
    .clk                     (clk),
    .core_reset              (core_reset),
    .core_request_valid      (core_request_valid),
    .core_request_write      (core_request_write),
    .core_request_descriptor (core_request_descriptor),
    .core_request_select     (core_request_select),
    .core_request_high       (core_request_high),
    .core_request_queue      (core_request_queue),
    .core_request_data       (core_request_data),
    .core_response_valid     (core_response_valid),
    .core_response_data      (core_response_data),
    .ri_write_valid          (ri_write_valid),
    .ri_write_queue          (ri_write_queue),
    .ri_write_high           (ri_write_high),
    .ri_write_data           (ri_write_data),
    .read_index              (read_index),
    .desc_read_valid         (desc_read_valid),
    .desc_read_queue         (desc_read_queue),
    .desc_read_select        (desc_read_select),
    .desc_read_done          (desc_read_done),
    .desc_read_data          (desc_read_data),
    .halt_set                (halt_set),
    .queue_done_set          (queue_done_set),
    .error_set               (error_set),
    .halt_set_held           (halt_set_held),
    .queue_done_set_held     (queue_done_set_held),
    .error_set_held          (error_set_held),
    .core_in_reset           (core_in_reset)
  );

  // ==========================================================================
  // Front
  // ==========================================================================

  ember_intake #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_intake (
    .clk                      (clk),
    .ctrl_clk                 (ctrl_clk),
    .core_reset               (core_reset),
    .scan_en                  (scan_en),
    .queue_enable             (queue_enable),
    .read_index_low           (read_index_low),
    .enable_sample            (enable_sample),
    .queue_active             (queue_active),
    .queue_start              (queue_start),
    .ring_size_log            (ring_size_log),
    .write_index              (write_index),
    .fetch_pending            (fetch_pending),
    .desc_write_valid         (desc_write_valid),
    .desc_write_queue         (desc_write_queue),
    .desc_write_select        (desc_write_select),
    .desc_write_data          (desc_write_data),
    .desc_write_mask          (desc_write_mask),
    .desc_read_valid          (desc_read_valid),
    .desc_read_queue          (desc_read_queue),
    .desc_read_select         (desc_read_select),
    .desc_read_done           (desc_read_done),
    .desc_read_data           (desc_read_data),
    .mf_db_valid              (mf_db_valid),
    .mf_db_ready              (mf_db_ready),
    .mf_db_queue              (mf_db_queue),
    .mf_db_windex             (mf_db_windex),
    .mf_fetch_valid           (fetch_out_valid),
    .mf_fetch_ready           (mf_fetch_ready),
    .mf_fetch_addr            (mf_fetch_addr),
    .mf_fetch_tag             (mf_fetch_tag),
    .mf_fill_valid            (mf_fill_valid),
    .mf_fill_ready            (mf_fill_ready),
    .mf_fill_tag              (mf_fill_tag),
    .mf_fill_last             (mf_fill_last),
    .mf_fill_data             (mf_fill_data),
    .ring_write_valid         (ring_write_valid),
    .ring_write_slot          (ring_write_slot),
    .ring_write_data          (ring_write_data),
    .side_write_valid         (side_write_valid),
    .side_write_slot          (side_write_slot),
    .side_write_code          (side_write_code),
    .pick_valid               (pick_valid),
    .pick_onehot              (pick_onehot),
    .head_address_write_valid (head_address_write_valid),
    .head_address_write_queue (head_address_write_queue),
    .head_address_write_data  (head_address_write_data),
    .error_stray_fill         (error_stray_fill)
  );

  ember_ring_cache #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_ring_cache (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .queue_start      (queue_start),
    .ring_write_valid (ring_write_valid),
    .ring_write_slot  (ring_write_slot),
    .ring_write_data  (ring_write_data),
    .side_write_valid (side_write_valid),
    .side_write_slot  (side_write_slot),
    .side_write_code  (side_write_code),
    .head_slot        (head_slot),
    .head_valid       (head_valid),
    .head_code        (head_code),
    .pick_valid       (pick_valid),
    .pick_onehot      (pick_onehot),
    .pick_slot        (pick_slot),
    .read_data        (ring_read_data)
  );

  ember_picker #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_picker (
    .clk                      (clk),
    .core_reset               (core_reset),
    .enable_sample            (enable_sample),
    .queue_active             (queue_active),
    .queue_start              (queue_start),
    .queue_halt               (queue_halt),
    .read_index_low           (read_index_low),
    .ring_size_log            (ring_size_log),
    .halt_set                 (halt_set),
    .pick_in_flight           (pick_in_flight),
    .head_address_write_valid (head_address_write_valid),
    .head_address_write_queue (head_address_write_queue),
    .head_address_write_data  (head_address_write_data),
    .head_slot                (head_slot),
    .head_valid               (head_valid),
    .head_code                (head_code),
    .alloc_entry              (alloc_entry),
    .window_full              (window_full),
    .entries_outstanding      (entries_outstanding),
    .barrier_busy             (barrier_busy),
    .acquire_done             (acquire_done),
    .credit_available         (credit_available),
    .pick_valid               (pick_valid),
    .pick_queue               (pick_queue),
    .pick_class               (pick_class),
    .pick_dispatch            (pick_dispatch),
    .pick_onehot              (pick_onehot),
    .pick_slot                (pick_slot),
    .acquire_request          (acquire_request),
    .acquire_scope            (acquire_scope),
    .mf_inv_valid             (inv_out_valid),
    .mf_inv_ready             (mf_inv_ready),
    .mf_inv_addr              (mf_inv_addr),
    .inv_busy                 (inv_busy),
    .inv_entry                (inv_entry),
    .packet_valid             (packet_valid),
    .packet_queue             (packet_queue),
    .packet_entry             (packet_entry),
    .packet_class             (packet_class),
    .packet_release           (packet_release)
  );

  ember_parser #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_parser (
    .clk                 (clk),
    .core_reset          (core_reset),
    .packet_valid        (packet_valid),
    .packet_queue        (packet_queue),
    .packet_entry        (packet_entry),
    .packet_class        (packet_class),
    .packet_release      (packet_release),
    .packet_data         (ring_read_data),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data),
    .entry_write_valid   (entry_write_valid),
    .entry_write_id      (entry_write_id),
    .entry_write_release (entry_write_release),
    .entry_write_signal  (entry_write_signal),
    .barrier_valid       (barrier_valid),
    .barrier_queue       (barrier_queue),
    .barrier_entry       (barrier_entry),
    .barrier_handles     (barrier_handles)
  );

  ember_dispatch u_dispatch (
    .clk                (clk),
    .core_reset         (core_reset),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .pick_dispatch      (pick_dispatch),
    .credit_available   (credit_available),
    .wgd_disp_valid     (disp_out_valid),
    .wgd_disp_desc      (wgd_disp_desc),
    .wgd_credit_valid   (wgd_credit_valid),
    .error_extra_credit (error_extra_credit)
  );

  // ==========================================================================
  // Back
  // ==========================================================================

  ember_completion #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_completion (
    .clk                   (clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .queue_enable          (queue_enable),
    .write_index           (write_index),
    .pick_valid            (pick_valid),
    .pick_queue            (pick_queue),
    .pick_class            (pick_class),
    .alloc_entry           (alloc_entry),
    .window_full           (window_full),
    .entries_outstanding   (entries_outstanding),
    .entry_write_valid     (entry_write_valid),
    .entry_write_id        (entry_write_id),
    .entry_write_release   (entry_write_release),
    .entry_write_signal    (entry_write_signal),
    .barrier_done_valid    (barrier_done_valid),
    .barrier_done_entry    (barrier_done_entry),
    .inv_busy              (inv_busy),
    .inv_entry             (inv_entry),
    .wgd_cpl_valid         (wgd_cpl_valid),
    .wgd_cpl_id            (wgd_cpl_id),
    .release_request_valid (release_request_valid),
    .release_request_queue (release_request_queue),
    .release_request_scope (release_request_scope),
    .release_busy          (release_busy),
    .release_open          (release_open),
    .release_clear         (release_clear),
    .release_sent          (release_sent),
    .release_ack_valid     (release_ack_valid),
    .release_ack_queue     (release_ack_queue),
    .ri_write_valid        (ri_write_valid),
    .ri_write_queue        (ri_write_queue),
    .ri_write_high         (ri_write_high),
    .ri_write_data         (ri_write_data),
    .read_index            (read_index),
    .cache_read_valid      (cache_read_valid),
    .cache_read_ready      (cache_read_ready),
    .cache_read_addr       (cache_read_addr),
    .sig_req_valid         (sig_out_valid),
    .sig_req_ready         (sig_req_ready),
    .sig_req_op            (sig_req_op),
    .sig_req_addr          (sig_req_addr),
    .mf_rdidx_valid        (rdidx_out_valid),
    .mf_rdidx_ready        (mf_rdidx_ready),
    .mf_rdidx_queue        (mf_rdidx_queue),
    .mf_rdidx_index        (mf_rdidx_index),
    .queue_done_set        (queue_done_set),
    .error_stray_cpl       (error_stray_cpl)
  );

  ember_fence #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_fence (
    .clk                   (clk),
    .core_reset            (core_reset),
    .queue_enable          (queue_enable),
    .acquire_request       (acquire_request),
    .acquire_scope         (acquire_scope),
    .pick_valid            (pick_valid),
    .pick_queue            (pick_queue),
    .acquire_done          (acquire_done),
    .acquire_outstanding   (acquire_outstanding),
    .release_request_valid (release_request_valid),
    .release_request_queue (release_request_queue),
    .release_request_scope (release_request_scope),
    .release_busy          (release_busy),
    .release_open          (release_open),
    .release_clear         (release_clear),
    .release_sent          (release_sent),
    .release_ack_valid     (release_ack_valid),
    .release_ack_queue     (release_ack_queue),
    .l2_fence_valid        (fence_out_valid),
    .l2_fence_ready        (l2_fence_ready),
    .l2_fence_id           (l2_fence_id),
    .l2_fence_scope        (l2_fence_scope),
    .l2_ack_valid          (l2_ack_valid),
    .l2_ack_id             (l2_ack_id),
    .error_stray_ack       (error_stray_ack)
  );

  ember_tracker #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_tracker (
    .clk                (clk),
    .core_reset         (core_reset),
    .pick_valid         (pick_valid),
    .pick_queue         (pick_queue),
    .pick_class         (pick_class),
    .barrier_busy       (barrier_busy),
    .barrier_valid      (barrier_valid),
    .barrier_queue      (barrier_queue),
    .barrier_entry      (barrier_entry),
    .barrier_handles    (barrier_handles),
    .barrier_done_valid (barrier_done_valid),
    .barrier_done_entry (barrier_done_entry),
    .update_valid       (update_valid),
    .update_addr        (update_addr),
    .update_zero        (update_zero),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_handle      (lookup_handle),
    .lookup_addr        (lookup_addr),
    .result_valid       (result_valid),
    .result_handle      (result_handle),
    .result_satisfied   (result_satisfied),
    .result_read        (result_read),
    .handle_read_valid  (handle_read_valid),
    .handle_read_ready  (handle_read_ready),
    .handle_read_addr   (handle_read_addr)
  );

  ember_signal_cache #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_signal_cache (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .sig_upd_valid     (sig_upd_valid),
    .sig_upd_addr      (sig_upd_addr),
    .sig_upd_value     (sig_upd_value),
    .update_valid      (update_valid),
    .update_addr       (update_addr),
    .update_zero       (update_zero),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .lookup_handle     (lookup_handle),
    .lookup_addr       (lookup_addr),
    .result_valid      (result_valid),
    .result_handle     (result_handle),
    .result_satisfied  (result_satisfied),
    .result_read       (result_read),
    .handle_read_valid (handle_read_valid),
    .handle_read_ready (handle_read_ready),
    .handle_read_addr  (handle_read_addr),
    .cache_read_valid  (cache_read_valid),
    .cache_read_ready  (cache_read_ready),
    .cache_read_addr   (cache_read_addr)
  );

endmodule
