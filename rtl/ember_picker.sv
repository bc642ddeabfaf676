// ----------------------------------------------------------------------------
// ember_picker.sv   Head eligibility, one-cycle pick, header invalidate
// ----------------------------------------------------------------------------

module ember_picker
  import ember_cp_pkg::*;
#(
  parameter  int NUM_QUEUES = NUM_QUEUES_DEFAULT,
  localparam int QW         = queue_width(NUM_QUEUES),
  localparam int SPQ        = slots_per_queue(NUM_QUEUES)
) (
  input  logic                                  clk,
  input  logic                                  core_reset,

  // Queue control
  input  logic [NUM_QUEUES-1:0]                 enable_sample,
  input  logic [NUM_QUEUES-1:0]                 queue_active,
  input  logic [NUM_QUEUES-1:0]                 queue_start,
  input  logic [NUM_QUEUES-1:0]                 queue_halt,
  input  logic [NUM_QUEUES*INDEX_WIDTH-1:0]     read_index_low,
  input  logic [NUM_QUEUES*RING_SIZE_WIDTH-1:0] ring_size_log,
  output logic [NUM_QUEUES-1:0]                 halt_set,
  output logic [NUM_QUEUES-1:0]                 pick_in_flight,

  // Head address of a started queue, from the intake
  input  logic                                  head_address_write_valid,
  input  logic [QW-1:0]                         head_address_write_queue,
  input  logic [LINE_ADDRESS_WIDTH-1:0]         head_address_write_data,

  // Ring cache
  output logic [NUM_QUEUES*SLOT_WIDTH-1:0]      head_slot,
  input  logic [NUM_QUEUES-1:0]                 head_valid,
  input  logic [NUM_QUEUES*SIDE_CODE_WIDTH-1:0] head_code,

  // Holds from the back units and the dispatch credits
  input  logic [NUM_QUEUES*ENTRY_WIDTH-1:0]     alloc_entry,
  input  logic [NUM_QUEUES-1:0]                 window_full,
  input  logic [NUM_QUEUES-1:0]                 entries_outstanding,
  input  logic [NUM_QUEUES-1:0]                 barrier_busy,
  input  logic [NUM_QUEUES-1:0]                 acquire_done,
  input  logic                                  credit_available,

  // Pick
  output logic                                  pick_valid,
  output logic [QW-1:0]                         pick_queue,
  output logic                                  pick_class,
  output logic                                  pick_dispatch,
  output logic [NUM_QUEUES-1:0]                 pick_onehot,
  output logic [SLOT_WIDTH-1:0]                 pick_slot,

  // Acquire requests to the fence unit
  output logic [NUM_QUEUES-1:0]                 acquire_request,
  output logic [NUM_QUEUES-1:0]                 acquire_scope,

  // West header invalidate
  output logic                                  mf_inv_valid,
  input  logic                                  mf_inv_ready,
  output logic [LINE_ADDRESS_WIDTH-1:0]         mf_inv_addr,
  output logic                                  inv_busy,
  output logic [ENTRY_WIDTH-1:0]                inv_entry,

  // Picked packet, aligned with the ring read data register
  output logic                                  packet_valid,
  output logic [QW-1:0]                         packet_queue,
  output logic [ENTRY_WIDTH-1:0]                packet_entry,
  output logic                                  packet_class,
  output logic [1:0]                            packet_release
);

  // ==========================================================================
  // Head state
  // ==========================================================================

  logic [SLOT_WIDTH-1:0]         head_slot_reg [NUM_QUEUES];
  logic [INDEX_WIDTH-1:0]        head_offset [NUM_QUEUES];
  logic [LINE_ADDRESS_WIDTH-1:0] head_address [NUM_QUEUES];
  logic [NUM_QUEUES-1:0]         head_ready;
  logic [NUM_QUEUES-1:0]         halt_local;
  logic [NUM_QUEUES-1:0]         halt_sample;
  logic [INDEX_WIDTH-1:0]        offset_mask [NUM_QUEUES];
  logic [NUM_QUEUES-1:0]         head_wraps;
  logic [NUM_QUEUES-1:0]         step_onehot;
  logic [INDEX_WIDTH-1:0]        step_offset;
  logic [INDEX_WIDTH-1:0]        step_mask;
  logic                          step_wraps;
  logic [INDEX_WIDTH-1:0]        step_offset_next;
  logic [LINE_ADDRESS_WIDTH-1:0] step_address_next;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_head
    localparam logic [SLOT_WIDTH-1:0] FIRST_SLOT = SLOT_WIDTH'(q * SPQ);
    localparam logic [SLOT_WIDTH-1:0] LAST_SLOT  = SLOT_WIDTH'(q * SPQ + SPQ - 1);

    assign offset_mask[q] = ring_offset_mask(ring_size_log[q*RING_SIZE_WIDTH +: RING_SIZE_WIDTH]);
    assign head_wraps[q]  = (head_offset[q] == offset_mask[q]);

    // Head slot moves in the pick cycle itself
    always_ff @(posedge clk) begin
      if (core_reset || queue_start[q]) begin
        head_slot_reg[q] <= FIRST_SLOT;
      end else if (pick_onehot[q]) begin
        head_slot_reg[q] <= (head_slot_reg[q] == LAST_SLOT) ? FIRST_SLOT : head_slot_reg[q] + 1'b1;
      end
    end

    assign head_slot[q*SLOT_WIDTH +: SLOT_WIDTH] = head_slot_reg[q];

    // Ring offset and line address of the head step one cycle after the
    // pick. The queue cannot be picked in that cycle.
    always_ff @(posedge clk) begin
      if (core_reset) begin
        head_offset[q] <= '0;
      end else if (queue_start[q]) begin
        head_offset[q] <= read_index_low[q*INDEX_WIDTH +: INDEX_WIDTH] & offset_mask[q];
      end else if (step_onehot[q]) begin
        head_offset[q] <= step_offset_next;
      end
    end

    always_ff @(posedge clk) begin
      if (head_address_write_valid && head_address_write_queue == QW'(q)) begin
        head_address[q] <= head_address_write_data;
      end else if (step_onehot[q]) begin
        head_address[q] <= step_address_next;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset || queue_start[q]) begin
        head_ready[q] <= 1'b0;
      end else if (head_address_write_valid && head_address_write_queue == QW'(q)) begin
        head_ready[q] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Eligibility, registered
  // ==========================================================================

  logic [NUM_QUEUES-1:0] eligible_next;
  logic [NUM_QUEUES-1:0] eligible;
  logic [NUM_QUEUES-1:0] head_barrier_and;
  logic [NUM_QUEUES-1:0] head_barrier_and_next;
  logic [1:0]            head_release [NUM_QUEUES];
  logic [1:0]            head_release_next [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] acquire_request_next;
  logic [NUM_QUEUES-1:0] acquire_scope_next;
  logic [NUM_QUEUES-1:0] unsupported;

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_eligible
    logic [1:0] code_class;
    logic       code_barrier;
    logic [1:0] code_acquire;
    logic       runnable;
    logic       barrier_hold;
    logic       acquire_hold;
    logic       slot_hold;
    logic       credit_hold;

    assign code_class   = head_code[q*SIDE_CODE_WIDTH + SIDE_CLASS_LSB +: 2];
    assign code_barrier = head_code[q*SIDE_CODE_WIDTH + SIDE_BARRIER];
    assign code_acquire = head_code[q*SIDE_CODE_WIDTH + SIDE_ACQUIRE_LSB +: 2];

    assign runnable     = enable_sample[q]
                        & queue_active[q]
                        & head_ready[q]
                        & ~halt_sample[q]
                        & ~halt_local[q]
                        & head_valid[q];
    assign barrier_hold = code_barrier & entries_outstanding[q];
    assign acquire_hold = (code_acquire != SCOPE_NONE) & ~acquire_done[q];
    assign slot_hold    = barrier_busy[q];
    assign credit_hold  = (code_class == CLASS_DISPATCH) & ~credit_available;

    assign eligible_next[q] = runnable
                            & ((code_class == CLASS_DISPATCH) | (code_class == CLASS_BARRIER_AND))
                            & ~barrier_hold
                            & ~acquire_hold
                            & ~slot_hold
                            & ~window_full[q]
                            & ~credit_hold;

    // Acquire once every other hold but the credit is clear
    assign acquire_request_next[q] = runnable
                                   & ((code_class == CLASS_DISPATCH) | (code_class == CLASS_BARRIER_AND))
                                   & acquire_hold
                                   & ~barrier_hold
                                   & ~slot_hold
                                   & ~window_full[q];
    assign acquire_scope_next[q]   = (code_acquire == SCOPE_SYSTEM);

    assign unsupported[q] = runnable & (code_class == CLASS_UNSUPPORTED);

    assign head_barrier_and_next[q] = (code_class == CLASS_BARRIER_AND);
    assign head_release_next[q]     = head_code[q*SIDE_CODE_WIDTH + SIDE_RELEASE_LSB +: 2];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      eligible        <= '0;
      acquire_request <= '0;
      acquire_scope   <= '0;
    end else begin
      eligible        <= eligible_next;
      acquire_request <= acquire_request_next;
      acquire_scope   <= acquire_scope_next;
    end
  end

  always_ff @(posedge clk) begin
    head_barrier_and <= head_barrier_and_next;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      head_release[q] <= head_release_next[q];
    end
  end

  // ==========================================================================
  // Halt on an unsupported packet
  // ==========================================================================

  // HALT is sampled like ENABLE, so a write that clears both is seen in one
  // cycle and cannot halt the queue again on its way out. The local halt
  // holds the queue until the register block shows HALT.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      halt_sample <= '0;
    end else begin
      halt_sample <= queue_halt;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      halt_local <= '0;
      halt_set   <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (queue_start[q] || halt_sample[q]) begin
          halt_local[q] <= 1'b0;
        end else if (unsupported[q]) begin
          halt_local[q] <= 1'b1;
        end
      end
      halt_set <= unsupported;
    end
  end

  // ==========================================================================
  // Pick
  // ==========================================================================

  // Eligibility is one cycle old, so no pick follows a pick. A pick also
  // needs the invalidate output empty. A line write due in the pick cycle
  // waits in the intake for the cycle after, in which no pick can come.
  logic                          picked_last;
  logic                          pick_enable;
  logic [NUM_QUEUES-1:0]         pick_candidates;
  logic [ENTRY_WIDTH-1:0]        pick_entry;
  logic [1:0]                    pick_release;
  logic [LINE_ADDRESS_WIDTH-1:0] pick_address;
  logic [INDEX_WIDTH-1:0]        pick_offset;
  logic [INDEX_WIDTH-1:0]        pick_mask;
  logic                          pick_wraps;

  assign pick_enable     = ~picked_last & ~mf_inv_valid;
  assign pick_candidates = eligible & {NUM_QUEUES{pick_enable}};

  ember_pick_arbiter #(
    .WIDTH (NUM_QUEUES)
  ) u_pick_arbiter (
    .clk         (clk),
    .reset       (core_reset),
    .request     (pick_candidates),
    .grant       (pick_onehot),
    .grant_index (pick_queue),
    .grant_valid (pick_valid)
  );

  // Picked queue's state
  always_comb begin
    pick_slot    = '0;
    pick_class   = 1'b0;
    pick_entry   = '0;
    pick_release = '0;
    pick_address = '0;
    pick_offset  = '0;
    pick_mask    = '0;
    pick_wraps   = 1'b0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (pick_onehot[q]) begin
        pick_slot    = pick_slot | head_slot_reg[q];
        pick_class   = pick_class | head_barrier_and[q];
        pick_entry   = pick_entry | alloc_entry[q*ENTRY_WIDTH +: ENTRY_WIDTH];
        pick_release = pick_release | head_release[q];
        pick_address = pick_address | head_address[q];
        pick_offset  = pick_offset | head_offset[q];
        pick_mask    = pick_mask | offset_mask[q];
        pick_wraps   = pick_wraps | head_wraps[q];
      end
    end
  end

  assign pick_dispatch = pick_valid & (pick_class == PICK_DISPATCH);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      picked_last <= 1'b0;
      step_onehot <= '0;
    end else begin
      picked_last <= pick_valid;
      step_onehot <= pick_onehot;
    end
  end

  // Head step of the picked queue
  always_ff @(posedge clk) begin
    if (pick_valid) begin
      step_offset <= pick_offset;
      step_mask   <= pick_mask;
      step_wraps  <= pick_wraps;
    end
  end

  assign step_offset_next  = step_wraps ? '0 : step_offset + 1'b1;
  assign step_address_next = step_wraps ? mf_inv_addr - LINE_ADDRESS_WIDTH'(step_mask) : mf_inv_addr + 1'b1;

  // ==========================================================================
  // Header invalidate
  // ==========================================================================

  logic [QW-1:0] inv_queue;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mf_inv_valid <= 1'b0;
    end else if (pick_valid) begin
      mf_inv_valid <= 1'b1;
    end else if (mf_inv_ready) begin
      mf_inv_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      mf_inv_addr <= pick_address;
      inv_entry   <= pick_entry;
      inv_queue   <= pick_queue;
    end
  end

  assign inv_busy = mf_inv_valid;

  // ==========================================================================
  // Picked packet pipeline
  // ==========================================================================

  // Stage 1 is the macro read cycle; stage 2 lines up with the read data
  // register. The later stages only track the packet for queue idle status,
  // up to its dispatch output register.
  localparam int TRACK_STAGES = 3;

  logic                    stage1_valid;
  logic [QW-1:0]           stage1_queue;
  logic [ENTRY_WIDTH-1:0]  stage1_entry;
  logic                    stage1_class;
  logic [1:0]              stage1_release;
  logic [TRACK_STAGES-1:0] track_valid;
  logic [QW-1:0]           track_queue [TRACK_STAGES];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid <= 1'b0;
      packet_valid <= 1'b0;
      track_valid  <= '0;
    end else begin
      stage1_valid <= pick_valid;
      packet_valid <= stage1_valid;
      track_valid  <= {track_valid[TRACK_STAGES-2:0], packet_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      stage1_queue   <= pick_queue;
      stage1_entry   <= pick_entry;
      stage1_class   <= pick_class;
      stage1_release <= pick_release;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      packet_queue   <= stage1_queue;
      packet_entry   <= stage1_entry;
      packet_class   <= stage1_class;
      packet_release <= stage1_release;
    end
  end

  always_ff @(posedge clk) begin
    track_queue[0] <= packet_queue;
    for (int i = 1; i < TRACK_STAGES; i++) begin
      track_queue[i] <= track_queue[i-1];
    end
  end

  // In-flight picks per queue
  always_comb begin
    pick_in_flight = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (mf_inv_valid && inv_queue == QW'(q)) begin
        pick_in_flight[q] = 1'b1;
      end
      if (stage1_valid && stage1_queue == QW'(q)) begin
        pick_in_flight[q] = 1'b1;
      end
      if (packet_valid && packet_queue == QW'(q)) begin
        pick_in_flight[q] = 1'b1;
      end
      for (int i = 0; i < TRACK_STAGES; i++) begin
        if (track_valid[i] && track_queue[i] == QW'(q)) begin
          pick_in_flight[q] = 1'b1;
        end
      end
    end
  end

endmodule
