// ----------------------------------------------------------------------------
// ember_cp_pkg.sv   Block constants, codes and field positions
// ----------------------------------------------------------------------------

package ember_cp_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  // A build at another size defines EMBER_NUM_QUEUES (12 to 24)
`ifndef EMBER_NUM_QUEUES
`define EMBER_NUM_QUEUES 12
`endif
  localparam int NUM_QUEUES_DEFAULT  = `EMBER_NUM_QUEUES;
  localparam int RING_SLOTS          = 256;
  localparam int COMPLETION_ENTRIES  = 512;
  localparam int DISPATCH_CREDITS    = 16;
  localparam int BARRIER_HANDLES     = 5;
  localparam int SIGNAL_CACHE_WAYS   = 4;
  localparam int SIGNAL_CACHE_SETS   = 128;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------

  localparam int SLOT_WIDTH          = 8;
  localparam int ENTRY_WIDTH         = 9;
  localparam int LINE_ADDRESS_WIDTH  = 46;
  localparam int SIGNAL_WIDTH        = 45;
  localparam int SIGNAL_ADDRESS_LSB  = 3;
  localparam int INDEX_WIDTH         = 16;
  localparam int READ_INDEX_WIDTH    = 64;
  localparam int RING_SIZE_WIDTH     = 5;
  localparam int DESC_FILE_WIDTH     = 46;
  localparam int CREDIT_WIDTH        = 5;
  localparam int BEAT_WIDTH          = 256;
  localparam int PACKET_WIDTH        = 512;
  localparam int DESCRIPTOR_WIDTH    = 256;
  localparam int SIDE_CODE_WIDTH     = 7;
  localparam int RING_SIZE_LOG_MIN   = 4;
  localparam int RING_SIZE_LOG_MAX   = 16;

  // --------------------------------------------------------------------------
  // Sizes that follow from the queue count
  // --------------------------------------------------------------------------

  function automatic int queue_width(int num_queues);
    return $clog2(num_queues);
  endfunction

  function automatic int slots_per_queue(int num_queues);
    return RING_SLOTS / num_queues;
  endfunction

  function automatic int entries_per_queue(int num_queues);
    return COMPLETION_ENTRIES / num_queues;
  endfunction

  // Counter that wraps at slots_per_queue
  function automatic int slot_counter_width(int num_queues);
    return $clog2(RING_SLOTS / num_queues);
  endfunction

  // Occupancy from 0 to slots_per_queue inclusive
  function automatic int slot_count_width(int num_queues);
    return $clog2(RING_SLOTS / num_queues + 1);
  endfunction

  // Counter that wraps at entries_per_queue
  function automatic int entry_counter_width(int num_queues);
    return $clog2(COMPLETION_ENTRIES / num_queues);
  endfunction

  // Occupancy from 0 to entries_per_queue inclusive
  function automatic int entry_count_width(int num_queues);
    return $clog2(COMPLETION_ENTRIES / num_queues + 1);
  endfunction

  // Offset mask of a ring of 2**size_log packets
  function automatic logic [15:0] ring_offset_mask(logic [4:0] size_log);
    logic [15:0] mask;
    for (int i = 0; i < 16; i++) begin
      mask[i] = (size_log > 5'(i));
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Packet types, header byte 0
  // --------------------------------------------------------------------------

  localparam logic [7:0] TYPE_INVALID         = 8'd1;
  localparam logic [7:0] TYPE_KERNEL_DISPATCH = 8'd2;
  localparam logic [7:0] TYPE_BARRIER_AND     = 8'd3;

  // --------------------------------------------------------------------------
  // Fence scopes in the header and side table
  // --------------------------------------------------------------------------

  localparam logic [1:0] SCOPE_NONE   = 2'd0;
  localparam logic [1:0] SCOPE_AGENT  = 2'd1;
  localparam logic [1:0] SCOPE_SYSTEM = 2'd2;

  // --------------------------------------------------------------------------
  // Side-table packet classes
  // --------------------------------------------------------------------------

  localparam logic [1:0] CLASS_DISPATCH    = 2'd0;
  localparam logic [1:0] CLASS_BARRIER_AND = 2'd1;
  localparam logic [1:0] CLASS_INVALID     = 2'd2;
  localparam logic [1:0] CLASS_UNSUPPORTED = 2'd3;

  // --------------------------------------------------------------------------
  // Side-table code bits
  // --------------------------------------------------------------------------

  localparam int SIDE_CLASS_LSB   = 0;
  localparam int SIDE_BARRIER     = 2;
  localparam int SIDE_ACQUIRE_LSB = 3;
  localparam int SIDE_RELEASE_LSB = 5;

  // --------------------------------------------------------------------------
  // Codes on the north ports
  // --------------------------------------------------------------------------

  localparam logic FENCE_ACQUIRE      = 1'b0;
  localparam logic FENCE_RELEASE      = 1'b1;
  localparam logic FENCE_SCOPE_AGENT  = 1'b0;
  localparam logic FENCE_SCOPE_SYSTEM = 1'b1;
  localparam logic SIGNAL_READ        = 1'b0;
  localparam logic SIGNAL_DECREMENT   = 1'b1;

  // --------------------------------------------------------------------------
  // Pick classes to the back units
  // --------------------------------------------------------------------------

  localparam logic PICK_DISPATCH    = 1'b0;
  localparam logic PICK_BARRIER_AND = 1'b1;

  // --------------------------------------------------------------------------
  // Packet fields, bit positions in the 512-bit packet
  // --------------------------------------------------------------------------

  localparam int HEADER_TYPE_LSB        = 0;
  localparam int HEADER_BARRIER         = 8;
  localparam int HEADER_ACQUIRE_LSB     = 9;
  localparam int HEADER_RELEASE_LSB     = 11;
  localparam int SETUP_DIMENSIONS_LSB   = 16;
  localparam int WORKGROUP_SIZE_X_LSB   = 32;
  localparam int WORKGROUP_SIZE_Y_LSB   = 48;
  localparam int WORKGROUP_SIZE_Z_LSB   = 64;
  localparam int GRID_SIZE_X_LSB        = 96;
  localparam int GRID_SIZE_Y_LSB        = 128;
  localparam int GRID_SIZE_Z_LSB        = 160;
  localparam int KERNEL_OBJECT_LSB      = 256;
  localparam int KERNARG_ADDRESS_LSB    = 320;
  localparam int COMPLETION_SIGNAL_LSB  = 448;
  localparam int DEP_SIGNAL_0_LSB       = 64;
  localparam int DEP_SIGNAL_STRIDE      = 64;

  // --------------------------------------------------------------------------
  // Descriptor fields, bit positions in wgd_disp_desc
  // --------------------------------------------------------------------------

  localparam int DESC_ID_LSB               = 0;
  localparam int DESC_DIMENSIONS_LSB       = 9;
  localparam int DESC_QUEUE_LSB            = 11;
  localparam int DESC_QUEUE_WIDTH          = 5;
  localparam int DESC_KERNEL_OBJECT_LSB    = 16;
  localparam int DESC_KERNARG_ADDRESS_LSB  = 64;
  localparam int DESC_WORKGROUP_X_LSB      = 112;
  localparam int DESC_WORKGROUP_Y_LSB      = 128;
  localparam int DESC_WORKGROUP_Z_LSB      = 144;
  localparam int DESC_GRID_X_LSB           = 160;
  localparam int DESC_GRID_Y_LSB           = 192;
  localparam int DESC_GRID_Z_LSB           = 224;
  localparam int DESC_ADDRESS_WIDTH        = 48;

  // --------------------------------------------------------------------------
  // Block error bits
  // --------------------------------------------------------------------------

  localparam int ERROR_STRAY_FILL   = 0;
  localparam int ERROR_STRAY_ACK    = 1;
  localparam int ERROR_STRAY_CPL    = 2;
  localparam int ERROR_EXTRA_CREDIT = 3;

  // --------------------------------------------------------------------------
  // Descriptor files
  // --------------------------------------------------------------------------

  localparam logic DESC_SELECT_BASE = 1'b0;
  localparam logic DESC_SELECT_SIZE = 1'b1;

  // --------------------------------------------------------------------------
  // Register map, byte addresses
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_ERROR         = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h00C;
  localparam logic [11:0] REG_QUEUE_ERROR   = 12'h010;
  localparam logic [11:0] REG_QUEUE_DONE    = 12'h014;
  localparam logic [11:0] REG_QUEUE_BASE    = 12'h100;
  localparam int          REG_QUEUE_STRIDE  = 32;
  localparam logic [4:0]  REG_CONTROL       = 5'h00;
  localparam logic [4:0]  REG_QUEUE_STATUS  = 5'h04;
  localparam logic [4:0]  REG_RING_BASE_LO  = 5'h08;
  localparam logic [4:0]  REG_RING_BASE_HI  = 5'h0C;
  localparam logic [4:0]  REG_RING_SIZE     = 5'h10;
  localparam logic [4:0]  REG_READ_INDEX_LO = 5'h14;
  localparam logic [4:0]  REG_READ_INDEX_HI = 5'h18;
  localparam logic [15:0] BLOCK_VERSION     = 16'h0001;

endpackage
