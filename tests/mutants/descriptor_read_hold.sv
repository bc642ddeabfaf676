// ----------------------------------------------------------------------------
// descriptor_read_hold.sv   Intake and core port joined, capture hold asserted
// ----------------------------------------------------------------------------

module descriptor_read_hold
  import ember_cp_pkg::*;
#(
  parameter  int NUM_QUEUES = NUM_QUEUES_DEFAULT,
  localparam int QW         = queue_width(NUM_QUEUES)
) (
  // Clocks and reset
  input  logic                                    clk,
  input  logic                                    ctrl_clk,
  input  logic                                    core_reset,
  input  logic                                    scan_en,

  // Intake queue control
  input  logic [NUM_QUEUES-1:0]                   queue_enable,
  input  logic [NUM_QUEUES*INDEX_WIDTH-1:0]       read_index_low,
  output logic [NUM_QUEUES-1:0]                   enable_sample,
  output logic [NUM_QUEUES-1:0]                   queue_active,
  output logic [NUM_QUEUES-1:0]                   queue_start,
  output logic [NUM_QUEUES*RING_SIZE_WIDTH-1:0]   ring_size_log,
  output logic [NUM_QUEUES*INDEX_WIDTH-1:0]       write_index,
  output logic [NUM_QUEUES-1:0]                   fetch_pending,

  // Descriptor file writes
  input  logic                                    desc_write_valid,
  input  logic [QW-1:0]                           desc_write_queue,
  input  logic                                    desc_write_select,
  input  logic [DESC_FILE_WIDTH-1:0]              desc_write_data,
  input  logic [DESC_FILE_WIDTH-1:0]              desc_write_mask,

  // West ports
  input  logic                                    mf_db_valid,
  output logic                                    mf_db_ready,
  input  logic [QW-1:0]                           mf_db_queue,
  input  logic [INDEX_WIDTH-1:0]                  mf_db_windex,
  output logic                                    mf_fetch_valid,
  input  logic                                    mf_fetch_ready,
  output logic [LINE_ADDRESS_WIDTH-1:0]           mf_fetch_addr,
  output logic [SLOT_WIDTH-1:0]                   mf_fetch_tag,
  input  logic                                    mf_fill_valid,
  output logic                                    mf_fill_ready,
  input  logic [SLOT_WIDTH-1:0]                   mf_fill_tag,
  input  logic                                    mf_fill_last,
  input  logic [BEAT_WIDTH-1:0]                   mf_fill_data,

  // Ring and side table writes
  output logic                                    ring_write_valid,
  output logic [SLOT_WIDTH-1:0]                   ring_write_slot,
  output logic [PACKET_WIDTH-1:0]                 ring_write_data,
  output logic                                    side_write_valid,
  output logic [SLOT_WIDTH-1:0]                   side_write_slot,
  output logic [SIDE_CODE_WIDTH-1:0]              side_write_code,

  // Picker
  input  logic                                    pick_valid,
  input  logic [NUM_QUEUES-1:0]                   pick_onehot,
  output logic                                    head_address_write_valid,
  output logic [QW-1:0]                           head_address_write_queue,
  output logic [LINE_ADDRESS_WIDTH-1:0]           head_address_write_data,

  // Intake error
  output logic                                    error_stray_fill,

  // Core register port
  input  logic                                    core_request_valid,
  input  logic                                    core_request_write,
  input  logic                                    core_request_descriptor,
  input  logic                                    core_request_select,
  input  logic                                    core_request_high,
  input  logic [QW-1:0]                           core_request_queue,
  input  logic [31:0]                             core_request_data,
  output logic                                    core_response_valid,
  output logic [31:0]                             core_response_data,
  output logic                                    ri_write_valid,
  output logic [QW-1:0]                           ri_write_queue,
  output logic                                    ri_write_high,
  output logic [31:0]                             ri_write_data,
  input  logic [NUM_QUEUES*READ_INDEX_WIDTH-1:0]  read_index,

  // Core events
  input  logic [NUM_QUEUES-1:0]                   halt_set,
  input  logic [NUM_QUEUES-1:0]                   queue_done_set,
  input  logic [3:0]                              error_set,
  output logic [NUM_QUEUES-1:0]                   halt_set_held,
  output logic [NUM_QUEUES-1:0]                   queue_done_set_held,
  output logic [3:0]                              error_set_held,
  output logic                                    core_in_reset,

  // Hold of this wrapper
  output logic                                    capture_hold
);

  logic                       desc_read_valid;
  logic [QW-1:0]              desc_read_queue;
  logic                       desc_read_select;
  logic                       desc_read_done;
  logic [DESC_FILE_WIDTH-1:0] desc_read_data;

  ember_core_port #(.NUM_QUEUES (NUM_QUEUES)) u_core_port (.*);
  ember_intake    #(.NUM_QUEUES (NUM_QUEUES)) u_intake    (.*);

  // --------------------------------------------------------------------------
  // Capture hold
  // --------------------------------------------------------------------------

  // A core read in any stage of the descriptor pipeline finds the intake busy
  // and its select equal to the core port's captured select. The intake is
  // busy only while the core port's descriptor read is valid, which blocks a
  // new capture, and at most one core read is in the pipeline; these make the
  // hold inductive.
  logic stage1_core;
  logic stage2_core;
  logic stage3_core;
  logic busy_held;
  logic stage1_hold;
  logic stage2_hold;
  logic stage3_hold;
  logic single_read;

  assign stage1_core = u_intake.read1_valid && u_intake.read1_kind == u_intake.KIND_CORE;
  assign stage2_core = u_intake.read2_valid && u_intake.read2_kind == u_intake.KIND_CORE;
  assign stage3_core = u_intake.read3_valid && u_intake.read3_kind == u_intake.KIND_CORE;

  assign busy_held   = !u_intake.core_read_busy || desc_read_valid;
  assign stage1_hold = !stage1_core || (u_intake.core_read_busy && u_intake.read1_select == u_core_port.request_select);
  assign stage2_hold = !stage2_core || (u_intake.core_read_busy && u_intake.read2_select == u_core_port.request_select);
  assign stage3_hold = !stage3_core || (u_intake.core_read_busy && u_intake.read3_select == u_core_port.request_select);
  assign single_read = 2'(stage1_core) + 2'(stage2_core) + 2'(stage3_core) <= 2'd1;

  assign capture_hold = busy_held && stage1_hold && stage2_hold && stage3_hold && single_read;

  always_comb begin
    assert (capture_hold);
  end

endmodule
