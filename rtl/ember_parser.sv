// ----------------------------------------------------------------------------
// ember_parser.sv   Descriptor, entry and barrier fields from a packet
// ----------------------------------------------------------------------------

module ember_parser
  import ember_cp_pkg::*;
#(
  parameter  int NUM_QUEUES = NUM_QUEUES_DEFAULT,
  localparam int QW         = queue_width(NUM_QUEUES)
) (
  input  logic                                    clk,
  input  logic                                    core_reset,

  // Picked packet and its ring line
  input  logic                                    packet_valid,
  input  logic [QW-1:0]                           packet_queue,
  input  logic [ENTRY_WIDTH-1:0]                  packet_entry,
  input  logic                                    packet_class,
  input  logic [1:0]                              packet_release,
  // The segment sizes and header bits have no load here, because the
  // picker takes the header from the side table.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PACKET_WIDTH-1:0]                 packet_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Descriptor to the dispatch output
  output logic                                    desc_valid,
  output logic [DESCRIPTOR_WIDTH-1:0]             desc_data,

  // Completion entry contents
  output logic                                    entry_write_valid,
  output logic [ENTRY_WIDTH-1:0]                  entry_write_id,
  output logic [1:0]                              entry_write_release,
  output logic [47:3]                             entry_write_signal,

  // Barrier-AND dependencies
  output logic                                    barrier_valid,
  output logic [QW-1:0]                           barrier_queue,
  output logic [ENTRY_WIDTH-1:0]                  barrier_entry,
  output logic [BARRIER_HANDLES*SIGNAL_WIDTH-1:0] barrier_handles
);

  logic [DESCRIPTOR_WIDTH-1:0]             descriptor;
  logic [BARRIER_HANDLES*SIGNAL_WIDTH-1:0] handles;

  // ==========================================================================
  // Descriptor fields
  // ==========================================================================

  assign descriptor[DESC_ID_LSB +: ENTRY_WIDTH]                    = packet_entry;
  assign descriptor[DESC_DIMENSIONS_LSB +: 2]                      = packet_data[SETUP_DIMENSIONS_LSB +: 2];
  assign descriptor[DESC_QUEUE_LSB +: DESC_QUEUE_WIDTH]            = DESC_QUEUE_WIDTH'(packet_queue);
  assign descriptor[DESC_KERNEL_OBJECT_LSB +: DESC_ADDRESS_WIDTH]  = packet_data[KERNEL_OBJECT_LSB +: DESC_ADDRESS_WIDTH];
  assign descriptor[DESC_KERNARG_ADDRESS_LSB +: DESC_ADDRESS_WIDTH] = packet_data[KERNARG_ADDRESS_LSB +: DESC_ADDRESS_WIDTH];
  assign descriptor[DESC_WORKGROUP_X_LSB +: 16]                    = packet_data[WORKGROUP_SIZE_X_LSB +: 16];
  assign descriptor[DESC_WORKGROUP_Y_LSB +: 16]                    = packet_data[WORKGROUP_SIZE_Y_LSB +: 16];
  assign descriptor[DESC_WORKGROUP_Z_LSB +: 16]                    = packet_data[WORKGROUP_SIZE_Z_LSB +: 16];
  assign descriptor[DESC_GRID_X_LSB +: 32]                         = packet_data[GRID_SIZE_X_LSB +: 32];
  assign descriptor[DESC_GRID_Y_LSB +: 32]                         = packet_data[GRID_SIZE_Y_LSB +: 32];
  assign descriptor[DESC_GRID_Z_LSB +: 32]                         = packet_data[GRID_SIZE_Z_LSB +: 32];

  // Dependency handles, signal address bits 47:3
  for (genvar i = 0; i < BARRIER_HANDLES; i++) begin : g_handle
    assign handles[i*SIGNAL_WIDTH +: SIGNAL_WIDTH] =
        packet_data[DEP_SIGNAL_0_LSB + i*DEP_SIGNAL_STRIDE + SIGNAL_ADDRESS_LSB +: SIGNAL_WIDTH];
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      desc_valid        <= 1'b0;
      entry_write_valid <= 1'b0;
      barrier_valid     <= 1'b0;
    end else begin
      desc_valid        <= packet_valid & (packet_class == PICK_DISPATCH);
      entry_write_valid <= packet_valid;
      barrier_valid     <= packet_valid & (packet_class == PICK_BARRIER_AND);
    end
  end

  always_ff @(posedge clk) begin
    if (packet_valid) begin
      entry_write_id      <= packet_entry;
      entry_write_release <= packet_release;
      entry_write_signal  <= packet_data[COMPLETION_SIGNAL_LSB + SIGNAL_ADDRESS_LSB +: SIGNAL_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (packet_valid && packet_class == PICK_DISPATCH) begin
      desc_data <= descriptor;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_valid && packet_class == PICK_BARRIER_AND) begin
      barrier_queue   <= packet_queue;
      barrier_entry   <= packet_entry;
      barrier_handles <= handles;
    end
  end

endmodule
