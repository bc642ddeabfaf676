// ----------------------------------------------------------------------------
// ember_intake.sv   Doorbells, fetch scheduler and fill capture
// ----------------------------------------------------------------------------

module ember_intake
  import ember_cp_pkg::*;
#(
  parameter  int NUM_QUEUES = NUM_QUEUES_DEFAULT,
  localparam int QW         = queue_width(NUM_QUEUES),
  localparam int SPQ        = slots_per_queue(NUM_QUEUES),
  localparam int SNW        = slot_count_width(NUM_QUEUES),
  localparam int USED_SLOTS = NUM_QUEUES * SPQ
) (
  input  logic                                  clk,
  input  logic                                  ctrl_clk,
  input  logic                                  core_reset,
  input  logic                                  scan_en,

  // Queue control
  input  logic [NUM_QUEUES-1:0]                 queue_enable,
  input  logic [NUM_QUEUES*INDEX_WIDTH-1:0]     read_index_low,
  output logic [NUM_QUEUES-1:0]                 enable_sample,
  output logic [NUM_QUEUES-1:0]                 queue_active,
  output logic [NUM_QUEUES-1:0]                 queue_start,
  output logic [NUM_QUEUES*RING_SIZE_WIDTH-1:0] ring_size_log,
  output logic [NUM_QUEUES*INDEX_WIDTH-1:0]     write_index,
  output logic [NUM_QUEUES-1:0]                 fetch_pending,

  // Descriptor file write side, ctrl_clk
  input  logic                                  desc_write_valid,
  input  logic [QW-1:0]                         desc_write_queue,
  input  logic                                  desc_write_select,
  input  logic [DESC_FILE_WIDTH-1:0]            desc_write_data,
  input  logic [DESC_FILE_WIDTH-1:0]            desc_write_mask,

  // Descriptor read-through for the core register port
  input  logic                                  desc_read_valid,
  input  logic [QW-1:0]                         desc_read_queue,
  input  logic                                  desc_read_select,
  output logic                                  desc_read_done,
  output logic [DESC_FILE_WIDTH-1:0]            desc_read_data,

  // West doorbell
  input  logic                                  mf_db_valid,
  output logic                                  mf_db_ready,
  input  logic [QW-1:0]                         mf_db_queue,
  input  logic [INDEX_WIDTH-1:0]                mf_db_windex,

  // West ring fetch
  output logic                                  mf_fetch_valid,
  input  logic                                  mf_fetch_ready,
  output logic [LINE_ADDRESS_WIDTH-1:0]         mf_fetch_addr,
  output logic [SLOT_WIDTH-1:0]                 mf_fetch_tag,

  // West packet fill
  input  logic                                  mf_fill_valid,
  output logic                                  mf_fill_ready,
  input  logic [SLOT_WIDTH-1:0]                 mf_fill_tag,
  input  logic                                  mf_fill_last,
  input  logic [BEAT_WIDTH-1:0]                 mf_fill_data,

  // Ring line write and side table write
  output logic                                  ring_write_valid,
  output logic [SLOT_WIDTH-1:0]                 ring_write_slot,
  output logic [PACKET_WIDTH-1:0]               ring_write_data,
  output logic                                  side_write_valid,
  output logic [SLOT_WIDTH-1:0]                 side_write_slot,
  output logic [SIDE_CODE_WIDTH-1:0]            side_write_code,

  // Picker
  input  logic                                  pick_valid,
  input  logic [NUM_QUEUES-1:0]                 pick_onehot,
  output logic                                  head_address_write_valid,
  output logic [QW-1:0]                         head_address_write_queue,
  output logic [LINE_ADDRESS_WIDTH-1:0]         head_address_write_data,

  // Error event
  output logic                                  error_stray_fill
);

  localparam int          FETCH_DEPTH = 4;
  localparam logic [1:0]  KIND_FETCH  = 2'd0;
  localparam logic [1:0]  KIND_INIT   = 2'd1;
  localparam logic [1:0]  KIND_CORE   = 2'd2;

  // ==========================================================================
  // Queue enable
  // ==========================================================================

  // queue_enable is a ctrl_clk flop; the clocks are related, so one clk
  // sample is enough. A queue starts in the cycle after its sample rises.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable_sample <= '0;
      queue_active  <= '0;
    end else begin
      enable_sample <= queue_enable;
      queue_active  <= enable_sample;
    end
  end

  assign queue_start = enable_sample & ~queue_active;

  // ==========================================================================
  // Ring size shadow
  // ==========================================================================

  // The ring size is copied from every write of descriptor file D1, so
  // doorbells and fetches need no file read. The copy has no reset because
  // the file it mirrors keeps its contents through a core reset.
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_size_shadow
    always_ff @(posedge clk) begin
      if (desc_write_valid && desc_write_select == DESC_SELECT_SIZE && desc_write_queue == QW'(q)) begin
        ring_size_log[q*RING_SIZE_WIDTH +: RING_SIZE_WIDTH] <=
            (ring_size_log[q*RING_SIZE_WIDTH +: RING_SIZE_WIDTH] & ~desc_write_mask[RING_SIZE_WIDTH-1:0])
          | (desc_write_data[RING_SIZE_WIDTH-1:0] & desc_write_mask[RING_SIZE_WIDTH-1:0]);
      end
    end
  end

  // ==========================================================================
  // Doorbells
  // ==========================================================================

  logic                       db_valid_in;
  logic [QW-1:0]              db_queue_in;
  logic [INDEX_WIDTH-1:0]     db_index_in;
  logic [INDEX_WIDTH-1:0]     db_read_index;
  logic [INDEX_WIDTH-1:0]     db_write_index;
  logic                       db_valid_check;
  logic [QW-1:0]              db_queue_check;
  logic [INDEX_WIDTH-1:0]     db_index_check;
  logic [INDEX_WIDTH-1:0]     db_ahead_read;
  logic [INDEX_WIDTH-1:0]     db_ahead_write;
  logic [INDEX_WIDTH-1:0]     db_ahead_last;
  logic                       db_same_queue;
  logic                       db_accepted_last;
  logic [INDEX_WIDTH-1:0]     db_ahead;
  logic [RING_SIZE_WIDTH-1:0] db_size_log;
  logic [INDEX_WIDTH:0]       db_ring_size;
  logic                       db_within_ring;
  logic                       db_advances;
  logic                       db_accept;
  logic                       db_queue_known;
  logic                       db_queue_still;
  logic [INDEX_WIDTH-1:0]     write_index_reg [NUM_QUEUES];

  // Input register
  // The ready follows the core reset in the same cycle, so no doorbell is
  // taken from the edge at which the reset takes effect to the edge at which
  // it ends.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      db_valid_in <= 1'b0;
    end else begin
      db_valid_in <= mf_db_valid;
    end
  end

  // Fields are taken every cycle, so no pin drives a clock-gate enable
  always_ff @(posedge clk) begin
    db_queue_in <= mf_db_queue;
    db_index_in <= mf_db_windex;
  end

  assign mf_db_ready = ~core_reset;

  // Index select
  always_comb begin
    db_read_index  = '0;
    db_write_index = '0;
    db_queue_known = 1'b0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (db_queue_in == QW'(q)) begin
        db_read_index  = read_index_low[q*INDEX_WIDTH +: INDEX_WIDTH];
        db_write_index = write_index_reg[q];
        db_queue_known = queue_active[q];
      end
    end
  end

  // Distances from the read and write indices
  // A doorbell still in the check stage may move the write index at this
  // edge, so the distance from its value is kept as well and chosen one
  // cycle later.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      db_valid_check   <= 1'b0;
      db_same_queue    <= 1'b0;
      db_accepted_last <= 1'b0;
    end else begin
      db_valid_check   <= db_valid_in & db_queue_known;
      db_same_queue    <= db_valid_check & (db_queue_in == db_queue_check);
      db_accepted_last <= db_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (db_valid_in) begin
      db_queue_check <= db_queue_in;
      db_index_check <= db_index_in;
      db_ahead_read  <= db_index_in - db_read_index;
      db_ahead_write <= db_index_in - db_write_index;
      db_ahead_last  <= db_index_in - db_index_check;
    end
  end

  // Window check
  // The doorbell is taken when it lies past the write index and no further
  // than one ring from the read index.
  always_comb begin
    db_size_log    = '0;
    db_queue_still = 1'b0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (db_queue_check == QW'(q)) begin
        db_size_log    = ring_size_log[q*RING_SIZE_WIDTH +: RING_SIZE_WIDTH];
        db_queue_still = queue_active[q];
      end
    end
  end

  assign db_ahead       = (db_same_queue && db_accepted_last) ? db_ahead_last : db_ahead_write;
  assign db_ring_size   = (INDEX_WIDTH+1)'(1) << db_size_log;
  assign db_within_ring = {1'b0, db_ahead_read} <= db_ring_size;
  assign db_advances    = (db_ahead != '0) & (db_ahead <= db_ahead_read);
  assign db_accept      = db_valid_check & db_queue_still & db_within_ring & db_advances;

  // Write index
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_write_index
    always_ff @(posedge clk) begin
      if (core_reset) begin
        write_index_reg[q] <= '0;
      end else if (queue_start[q]) begin
        write_index_reg[q] <= read_index_low[q*INDEX_WIDTH +: INDEX_WIDTH];
      end else if (db_accept && db_queue_check == QW'(q)) begin
        write_index_reg[q] <= db_index_check;
      end
    end

    assign write_index[q*INDEX_WIDTH +: INDEX_WIDTH] = write_index_reg[q];
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [RING_SLOTS-1:0]  pending;
  logic [RING_SLOTS-1:0]  refetch;
  logic [INDEX_WIDTH-1:0] fetch_index [NUM_QUEUES];
  logic [SLOT_WIDTH-1:0]  tail_slot [NUM_QUEUES];
  logic [SNW-1:0]         slot_count [NUM_QUEUES];
  logic [NUM_QUEUES-1:0]  new_grant;
  logic [NUM_QUEUES-1:0]  refetch_grant;
  logic [SLOT_WIDTH-1:0]  refetch_first [NUM_QUEUES];
  logic [NUM_QUEUES-1:0]  refetch_any;
  logic [SLOT_WIDTH-1:0]  refetch_slot [NUM_QUEUES];
  logic                   fill_hit;
  logic                   fill_invalid;
  logic                   fill_beat_first;
  logic                   fill_beat_last;
  logic                   fill_expect_last;
  logic                   fill_valid_in;
  logic [SLOT_WIDTH-1:0]  fill_tag_in;
  logic                   fill_last_in;
  logic [SLOT_WIDTH-1:0]  staging_tag;

  // Per-queue fetch indices, slot counters and occupancy
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue_state
    localparam logic [SLOT_WIDTH-1:0] FIRST_SLOT = SLOT_WIDTH'(q * SPQ);
    localparam logic [SLOT_WIDTH-1:0] LAST_SLOT  = SLOT_WIDTH'(q * SPQ + SPQ - 1);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        fetch_index[q] <= '0;
        tail_slot[q]   <= FIRST_SLOT;
      end else if (queue_start[q]) begin
        fetch_index[q] <= read_index_low[q*INDEX_WIDTH +: INDEX_WIDTH];
        tail_slot[q]   <= FIRST_SLOT;
      end else if (new_grant[q]) begin
        fetch_index[q] <= fetch_index[q] + 1'b1;
        tail_slot[q]   <= (tail_slot[q] == LAST_SLOT) ? FIRST_SLOT : tail_slot[q] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset || queue_start[q]) begin
        slot_count[q] <= '0;
      end else if (new_grant[q] && !pick_onehot[q]) begin
        slot_count[q] <= slot_count[q] + 1'b1;
      end else if (pick_onehot[q] && !new_grant[q]) begin
        slot_count[q] <= slot_count[q] - 1'b1;
      end
    end

    // Lowest slot waiting for a re-fetch
    always_comb begin
      refetch_first[q] = FIRST_SLOT;
      refetch_any[q]   = 1'b0;
      for (int j = SPQ - 1; j >= 0; j--) begin
        if (refetch[q*SPQ + j]) begin
          refetch_first[q] = SLOT_WIDTH'(q * SPQ + j);
          refetch_any[q]   = 1'b1;
        end
      end
    end

    assign fetch_pending[q] = |(pending[q*SPQ +: SPQ] | refetch[q*SPQ +: SPQ]);
  end

  // Pending and re-fetch bits
  // A slot is pending from its fetch to the last beat of its fill. A fill
  // whose header reads INVALID turns it into a re-fetch, which a disabled
  // queue drops.
  for (genvar s = 0; s < RING_SLOTS; s++) begin : g_slot_state
    if (s < USED_SLOTS) begin : g_used
      localparam int Q = s / SPQ;

      logic fetch_set;
      logic fill_clear;
      logic refetch_set;

      assign fetch_set   = (new_grant[Q] & (tail_slot[Q] == SLOT_WIDTH'(s)))
                         | (refetch_grant[Q] & (refetch_slot[Q] == SLOT_WIDTH'(s)));
      assign refetch_set = fill_beat_first & fill_hit & fill_invalid & (fill_tag_in == SLOT_WIDTH'(s));
      assign fill_clear  = refetch_set
                         | (fill_beat_last & fill_expect_last & (staging_tag == SLOT_WIDTH'(s)));

      always_ff @(posedge clk) begin
        if (core_reset || queue_start[Q]) begin
          pending[s] <= 1'b0;
        end else if (fetch_set) begin
          pending[s] <= 1'b1;
        end else if (fill_clear) begin
          pending[s] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (core_reset || queue_start[Q] || !queue_active[Q]) begin
          refetch[s] <= 1'b0;
        end else if (refetch_set) begin
          refetch[s] <= 1'b1;
        end else if (refetch_grant[Q] && refetch_slot[Q] == SLOT_WIDTH'(s)) begin
          refetch[s] <= 1'b0;
        end
      end
    end else begin : g_unused
      assign pending[s] = 1'b0;
      assign refetch[s] = 1'b0;
    end
  end

  // ==========================================================================
  // Fetch scheduler
  // ==========================================================================

  logic [NUM_QUEUES-1:0] new_request;
  logic [NUM_QUEUES-1:0] refetch_request;
  logic [NUM_QUEUES-1:0] fetch_request;
  logic [NUM_QUEUES-1:0] fetch_refetch;
  logic                  grant_refetch;
  logic [NUM_QUEUES-1:0] fetch_grant_last;
  logic [NUM_QUEUES-1:0] fetch_candidates;
  logic [NUM_QUEUES-1:0] fetch_grant;
  logic [QW-1:0]         fetch_grant_queue;
  logic                  fetch_grant_valid;
  logic [2:0]            fetch_credit;
  logic                  fetch_open;
  logic                  core_read_busy;
  logic                  claim_core;
  logic [NUM_QUEUES-1:0] init_pending;
  logic                  claim_init;
  logic [QW-1:0]         init_queue;
  logic                  fetch_pop;

  // Requests, registered
  // A queue's re-fetches go ahead of its own new fetches, and the queues
  // share one round robin. A queue granted in the previous cycle is left
  // out, because its registered request predates the grant.
  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_request
    assign new_request[q]     = queue_active[q]
                              & (fetch_index[q] != write_index_reg[q])
                              & (slot_count[q] < SNW'(SPQ));
    assign refetch_request[q] = queue_active[q] & refetch_any[q];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_request    <= '0;
      fetch_refetch    <= '0;
      fetch_grant_last <= '0;
    end else begin
      fetch_request    <= refetch_request | new_request;
      fetch_refetch    <= refetch_request;
      fetch_grant_last <= fetch_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      refetch_slot[q] <= refetch_first[q];
    end
  end

  // Port claims
  // Core register reads and queue starts are rare and take the descriptor
  // read port ahead of fetches.
  assign claim_core = desc_read_valid & ~core_read_busy;
  assign claim_init = ~claim_core & (|init_pending);
  assign fetch_open = ~claim_core & ~claim_init & (fetch_credit != '0);

  assign fetch_candidates = fetch_request & ~fetch_grant_last & {NUM_QUEUES{fetch_open}};

  ember_pick_arbiter #(
    .WIDTH (NUM_QUEUES)
  ) u_fetch_arbiter (
    .clk         (clk),
    .reset       (core_reset),
    .request     (fetch_candidates),
    .grant       (fetch_grant),
    .grant_index (fetch_grant_queue),
    .grant_valid (fetch_grant_valid)
  );

  assign new_grant     = fetch_grant & ~fetch_refetch;
  assign refetch_grant = fetch_grant & fetch_refetch;
  assign grant_refetch = |refetch_grant;

  // Queue starts waiting for the head address
  always_comb begin
    init_queue = '0;
    for (int q = NUM_QUEUES - 1; q >= 0; q--) begin
      if (init_pending[q]) begin
        init_queue = QW'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      init_pending <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (queue_start[q]) begin
          init_pending[q] <= 1'b1;
        end else if (claim_init && init_queue == QW'(q)) begin
          init_pending[q] <= 1'b0;
        end
      end
    end
  end

  // Fetch credits, one per output buffer entry
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_credit <= 3'(FETCH_DEPTH);
    end else if (fetch_grant_valid && !fetch_pop) begin
      fetch_credit <= fetch_credit - 1'b1;
    end else if (fetch_pop && !fetch_grant_valid) begin
      fetch_credit <= fetch_credit + 1'b1;
    end
  end

  // ==========================================================================
  // Descriptor read pipeline
  // ==========================================================================

  // Stage 1 addresses the descriptor files, stage 2 takes their read data
  // into the registers beside them, and stage 3 adds the ring base.
  logic                          read1_valid;
  logic [1:0]                    read1_kind;
  logic [QW-1:0]                 read1_queue;
  logic                          read1_select;
  logic                          read1_refetch;
  logic [INDEX_WIDTH-1:0]        read1_index;
  logic [SLOT_WIDTH-1:0]         read1_tail;
  logic [SLOT_WIDTH-1:0]         read1_slot;
  logic [RING_SIZE_WIDTH-1:0]    read1_size_log;
  logic [INDEX_WIDTH-1:0]        grant_index_value;
  logic [SLOT_WIDTH-1:0]         grant_tail;
  logic [SLOT_WIDTH-1:0]         grant_slot;
  logic [RING_SIZE_WIDTH-1:0]    grant_size_log;
  logic [SLOT_WIDTH-1:0]         refetch_back;
  logic [SLOT_WIDTH-1:0]         refetch_distance;
  logic                          read2_valid;
  logic [1:0]                    read2_kind;
  logic [QW-1:0]                 read2_queue;
  logic                          read2_select;
  logic [INDEX_WIDTH-1:0]        read2_index;
  logic [SLOT_WIDTH-1:0]         read2_distance;
  logic [SLOT_WIDTH-1:0]         read2_slot;
  logic [RING_SIZE_WIDTH-1:0]    read2_size_log;
  logic                          read3_valid;
  logic [1:0]                    read3_kind;
  logic [QW-1:0]                 read3_queue;
  logic                          read3_select;
  logic [SLOT_WIDTH-1:0]         read3_slot;
  logic [INDEX_WIDTH-1:0]        read3_offset;
  logic [DESC_FILE_WIDTH-1:0]    read3_base;
  logic [DESC_FILE_WIDTH-1:0]    read3_size;
  logic [DESC_FILE_WIDTH-1:0]    base_file_data;
  logic [DESC_FILE_WIDTH-1:0]    size_file_data;
  logic [LINE_ADDRESS_WIDTH-1:0] line_address;
  logic [INDEX_WIDTH-1:0]        init_index;
  logic [RING_SIZE_WIDTH-1:0]    init_size_log;

  // Granted queue's state
  always_comb begin
    grant_index_value  = '0;
    grant_tail         = '0;
    grant_slot         = '0;
    grant_size_log     = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (fetch_grant[q]) begin
        grant_index_value  = grant_index_value | fetch_index[q];
        grant_tail         = grant_tail | tail_slot[q];
        grant_slot         = grant_slot | (fetch_refetch[q] ? refetch_slot[q] : tail_slot[q]);
        grant_size_log     = grant_size_log | ring_size_log[q*RING_SIZE_WIDTH +: RING_SIZE_WIDTH];
      end
    end
  end

  always_comb begin
    init_index    = '0;
    init_size_log = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (init_queue == QW'(q)) begin
        init_index    = read_index_low[q*INDEX_WIDTH +: INDEX_WIDTH];
        init_size_log = ring_size_log[q*RING_SIZE_WIDTH +: RING_SIZE_WIDTH];
      end
    end
  end

  // Stage 1
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read1_valid <= 1'b0;
    end else begin
      read1_valid <= claim_core | claim_init | fetch_grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (claim_core) begin
      read1_kind    <= KIND_CORE;
      read1_queue   <= desc_read_queue;
      read1_select  <= desc_read_select;
      read1_refetch <= 1'b0;
    end else if (claim_init) begin
      read1_kind     <= KIND_INIT;
      read1_queue    <= init_queue;
      read1_select   <= DESC_SELECT_BASE;
      read1_refetch  <= 1'b0;
      read1_index    <= init_index;
      read1_size_log <= init_size_log;
    end else if (fetch_grant_valid) begin
      read1_kind     <= KIND_FETCH;
      read1_queue    <= fetch_grant_queue;
      read1_select   <= DESC_SELECT_BASE;
      read1_refetch  <= grant_refetch;
      read1_index    <= grant_index_value;
      read1_tail     <= grant_tail;
      read1_slot     <= grant_slot;
      read1_size_log <= grant_size_log;
    end
  end

  // Core read bookkeeping
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_read_busy <= 1'b0;
    end else if (claim_core) begin
      core_read_busy <= 1'b1;
    end else if (desc_read_done) begin
      core_read_busy <= 1'b0;
    end
  end

  // Re-fetch distance behind the fetch index
  // Slots of a queue are taken in index order, so the slot d places behind
  // the tail holds the index d places behind the fetch index.
  assign refetch_back     = read1_tail - read1_slot;
  assign refetch_distance = (read1_tail > read1_slot) ? refetch_back : refetch_back + SLOT_WIDTH'(SPQ);

  // Descriptor files
  ember_regfile_32x46 u_base_file (
    .write_clk     (ctrl_clk),
    .write_enable  (desc_write_valid & (desc_write_select == DESC_SELECT_BASE)),
    .write_address (5'(desc_write_queue)),
    .write_data    (desc_write_data),
    .write_mask    (desc_write_mask),
    .read_clk      (clk),
    .read_enable   (read1_valid & (read1_select == DESC_SELECT_BASE)),
    .read_address  (5'(read1_queue)),
    .read_data     (base_file_data),
    .scan_en       (scan_en)
  );

  ember_regfile_32x46 u_size_file (
    .write_clk     (ctrl_clk),
    .write_enable  (desc_write_valid & (desc_write_select == DESC_SELECT_SIZE)),
    .write_address (5'(desc_write_queue)),
    .write_data    (desc_write_data),
    .write_mask    (desc_write_mask),
    .read_clk      (clk),
    .read_enable   (read1_valid & (read1_select == DESC_SELECT_SIZE)),
    .read_address  (5'(read1_queue)),
    .read_data     (size_file_data),
    .scan_en       (scan_en)
  );

  // Stage 2
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read2_valid <= 1'b0;
    end else begin
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read1_valid) begin
      read2_kind     <= read1_kind;
      read2_queue    <= read1_queue;
      read2_select   <= read1_select;
      read2_index    <= read1_index;
      read2_distance <= read1_refetch ? refetch_distance : '0;
      read2_slot     <= read1_slot;
      read2_size_log <= read1_size_log;
    end
  end

  // Stage 3, read data registered beside the files
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read3_valid <= 1'b0;
    end else begin
      read3_valid <= read2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read2_valid) begin
      read3_kind   <= read2_kind;
      read3_queue  <= read2_queue;
      read3_select <= read2_select;
      read3_slot   <= read2_slot;
      read3_offset <= (read2_index - INDEX_WIDTH'(read2_distance)) & ring_offset_mask(read2_size_log);
      read3_base   <= base_file_data;
      read3_size   <= size_file_data;
    end
  end

  assign line_address = read3_base + LINE_ADDRESS_WIDTH'(read3_offset);

  // Head address of a started queue
  assign head_address_write_valid = read3_valid & (read3_kind == KIND_INIT);
  assign head_address_write_queue = read3_queue;
  assign head_address_write_data  = line_address;

  // Core read answer
  assign desc_read_done = read3_valid & (read3_kind == KIND_CORE);
  assign desc_read_data = (read3_select == DESC_SELECT_SIZE) ? read3_size : read3_base;

  // ==========================================================================
  // Fetch output buffer
  // ==========================================================================

  logic [LINE_ADDRESS_WIDTH-1:0] fetch_buffer_address [FETCH_DEPTH];
  logic [SLOT_WIDTH-1:0]         fetch_buffer_tag [FETCH_DEPTH];
  logic [1:0]                    fetch_write_pointer;
  logic [1:0]                    fetch_read_pointer;
  logic [2:0]                    fetch_count;
  logic                          fetch_push;

  assign fetch_push = read3_valid & (read3_kind == KIND_FETCH);
  assign fetch_pop  = mf_fetch_valid & mf_fetch_ready;

  always_ff @(posedge clk) begin
    if (fetch_push) begin
      fetch_buffer_address[fetch_write_pointer] <= line_address;
      fetch_buffer_tag[fetch_write_pointer]     <= read3_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fetch_write_pointer <= '0;
      fetch_read_pointer  <= '0;
      fetch_count         <= '0;
      mf_fetch_valid      <= 1'b0;
    end else begin
      if (fetch_push) begin
        fetch_write_pointer <= fetch_write_pointer + 1'b1;
      end
      if (fetch_pop) begin
        fetch_read_pointer <= fetch_read_pointer + 1'b1;
      end
      fetch_count    <= fetch_count + 3'(fetch_push) - 3'(fetch_pop);
      mf_fetch_valid <= (fetch_count + 3'(fetch_push) - 3'(fetch_pop)) != '0;
    end
  end

  assign mf_fetch_addr = fetch_buffer_address[fetch_read_pointer];
  assign mf_fetch_tag  = fetch_buffer_tag[fetch_read_pointer];

  // ==========================================================================
  // Fill capture
  // ==========================================================================

  logic [BEAT_WIDTH-1:0]   fill_data_in;
  logic [BEAT_WIDTH-1:0]   staging_data;
  logic [1:0]              fill_scope_acquire;
  logic [1:0]              fill_scope_release;
  logic [1:0]              fill_class;
  logic [7:0]              fill_type;

  // Input register, ready as for doorbells
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_valid_in <= 1'b0;
    end else begin
      fill_valid_in <= mf_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_tag_in  <= mf_fill_tag;
    fill_last_in <= mf_fill_last;
    fill_data_in <= mf_fill_data;
  end

  assign mf_fill_ready = ~core_reset;

  assign fill_beat_first = fill_valid_in & ~fill_last_in;
  assign fill_beat_last  = fill_valid_in & fill_last_in;
  assign fill_hit        = pending[fill_tag_in];

  // Header decode
  assign fill_type = fill_data_in[HEADER_TYPE_LSB +: 8];

  always_comb begin
    case (fill_type)
      TYPE_KERNEL_DISPATCH: fill_class = CLASS_DISPATCH;
      TYPE_BARRIER_AND:     fill_class = CLASS_BARRIER_AND;
      TYPE_INVALID:         fill_class = CLASS_INVALID;
      default:              fill_class = CLASS_UNSUPPORTED;
    endcase
  end

  // Reserved scope 3 acts as system scope
  assign fill_scope_acquire = (fill_data_in[HEADER_ACQUIRE_LSB +: 2] == 2'd3) ? SCOPE_SYSTEM : fill_data_in[HEADER_ACQUIRE_LSB +: 2];
  assign fill_scope_release = (fill_data_in[HEADER_RELEASE_LSB +: 2] == 2'd3) ? SCOPE_SYSTEM : fill_data_in[HEADER_RELEASE_LSB +: 2];
  assign fill_invalid       = (fill_class == CLASS_INVALID);

  // Beat 0 staging
  always_ff @(posedge clk) begin
    if (fill_beat_first) begin
      staging_data <= fill_data_in;
      staging_tag  <= fill_tag_in;
    end
  end

  // Beat 1 is written only after a beat 0 that hit a pending slot with a
  // valid header; a stray fill is dropped whole.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_expect_last <= 1'b0;
    end else if (fill_beat_first) begin
      fill_expect_last <= fill_hit & ~fill_invalid;
    end else if (fill_beat_last) begin
      fill_expect_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_stray_fill <= 1'b0;
    end else begin
      error_stray_fill <= fill_beat_first & ~fill_hit;
    end
  end

  // Side table entry
  assign side_write_valid = fill_beat_first & fill_hit & ~fill_invalid;
  assign side_write_slot  = fill_tag_in;
  assign side_write_code  = {fill_scope_release, fill_scope_acquire, fill_data_in[HEADER_BARRIER], fill_class};

  // Ring line write
  // A line write that meets a pick waits one cycle, in which no pick can
  // follow, so the pick keeps its cycle. Beat 0 and the tag stay in the
  // staging register through that cycle, since the next beat 0 lands at its
  // end at the earliest.
  logic                  line_write_due;
  logic                  line_write_held;
  logic [BEAT_WIDTH-1:0] held_beat_data;

  assign line_write_due = fill_beat_last & fill_expect_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      line_write_held <= 1'b0;
    end else begin
      line_write_held <= line_write_due & pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (line_write_due) begin
      held_beat_data <= fill_data_in;
    end
  end

  assign ring_write_valid = (line_write_due & ~pick_valid) | line_write_held;
  assign ring_write_slot  = staging_tag;
  assign ring_write_data  = {line_write_held ? held_beat_data : fill_data_in, staging_data};

endmodule
