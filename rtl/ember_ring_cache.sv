// ----------------------------------------------------------------------------
// ember_ring_cache.sv   Packet ring macros, slot valid bits, side table
// ----------------------------------------------------------------------------

module ember_ring_cache
  import ember_cp_pkg::*;
#(
  parameter  int NUM_QUEUES = NUM_QUEUES_DEFAULT,
  localparam int SPQ        = slots_per_queue(NUM_QUEUES),
  localparam int USED_SLOTS = NUM_QUEUES * SPQ
) (
  input  logic                                  clk,
  input  logic                                  core_reset,
  input  logic                                  scan_en,

  // Queue control
  input  logic [NUM_QUEUES-1:0]                 queue_start,

  // Line write from the fill path
  input  logic                                  ring_write_valid,
  input  logic [SLOT_WIDTH-1:0]                 ring_write_slot,
  input  logic [PACKET_WIDTH-1:0]               ring_write_data,

  // Side table write from beat 0
  input  logic                                  side_write_valid,
  input  logic [SLOT_WIDTH-1:0]                 side_write_slot,
  input  logic [SIDE_CODE_WIDTH-1:0]            side_write_code,

  // Head slots seen by the picker
  input  logic [NUM_QUEUES*SLOT_WIDTH-1:0]      head_slot,
  output logic [NUM_QUEUES-1:0]                 head_valid,
  output logic [NUM_QUEUES*SIDE_CODE_WIDTH-1:0] head_code,

  // Pick read
  input  logic                                  pick_valid,
  input  logic [NUM_QUEUES-1:0]                 pick_onehot,
  input  logic [SLOT_WIDTH-1:0]                 pick_slot,
  output logic [PACKET_WIDTH-1:0]               read_data
);

  localparam int BANK_WIDTH = PACKET_WIDTH / 4;

  // ==========================================================================
  // Slot valid bits and side table
  // ==========================================================================

  logic [RING_SLOTS-1:0]      slot_valid;
  logic [SIDE_CODE_WIDTH-1:0] side_code [RING_SLOTS];

  // A slot turns valid with its line write and stops being valid when it is
  // picked. The pick clears its queue's head slot, which the picker holds in
  // a flop, so the clear needs no decode of the muxed pick slot.
  for (genvar s = 0; s < RING_SLOTS; s++) begin : g_slot
    if (s < USED_SLOTS) begin : g_used
      localparam int Q = s / SPQ;

      logic picked;

      assign picked = pick_onehot[Q] & (head_slot[Q*SLOT_WIDTH +: SLOT_WIDTH] == SLOT_WIDTH'(s));

      always_ff @(posedge clk) begin
        if (core_reset || queue_start[Q]) begin
          slot_valid[s] <= 1'b0;
        end else if (ring_write_valid && ring_write_slot == SLOT_WIDTH'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (picked) begin
          slot_valid[s] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (side_write_valid && side_write_slot == SLOT_WIDTH'(s)) begin
          side_code[s] <= side_write_code;
        end
      end
    end else begin : g_unused
      assign slot_valid[s] = 1'b0;
      assign side_code[s]  = '0;
    end
  end

  // Head slot state, each queue choosing among its own slots
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_head
    always_comb begin
      head_valid[q]                                   = 1'b0;
      head_code[q*SIDE_CODE_WIDTH +: SIDE_CODE_WIDTH] = '0;
      for (int j = 0; j < SPQ; j++) begin
        if (head_slot[q*SLOT_WIDTH +: SLOT_WIDTH] == SLOT_WIDTH'(q * SPQ + j)) begin
          head_valid[q]                                   = slot_valid[q*SPQ + j];
          head_code[q*SIDE_CODE_WIDTH +: SIDE_CODE_WIDTH] = side_code[q*SPQ + j];
        end
      end
    end
  end

  // ==========================================================================
  // Ring macros
  // ==========================================================================

  // Writes and picks never share a cycle, since a line write that meets a
  // pick waits one cycle in the intake and no pick follows a pick.
  logic                    ring_enable;
  logic [SLOT_WIDTH-1:0]   ring_address;
  logic [PACKET_WIDTH-1:0] macro_data;
  logic                    read_pending;

  assign ring_enable  = ring_write_valid | pick_valid;
  assign ring_address = ring_write_valid ? ring_write_slot : pick_slot;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    ember_ram_256x128 u_ram (
      .clk        (clk),
      .enable     (ring_enable),
      .write      (ring_write_valid),
      .address    (ring_address),
      .write_data (ring_write_data[b*BANK_WIDTH +: BANK_WIDTH]),
      .read_data  (macro_data[b*BANK_WIDTH +: BANK_WIDTH]),
      .scan_en    (scan_en)
    );
  end

  // Read data registered beside the macros
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
