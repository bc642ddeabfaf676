// ----------------------------------------------------------------------------
// ember_completion.sv   Completion table, in-order retire and read indices
// ----------------------------------------------------------------------------

module ember_completion
  import ember_cp_pkg::*;
#(
  parameter  int NUM_QUEUES = NUM_QUEUES_DEFAULT,
  localparam int QW         = queue_width(NUM_QUEUES),
  localparam int EPQ        = entries_per_queue(NUM_QUEUES),
  localparam int ECW        = entry_counter_width(NUM_QUEUES),
  localparam int ENW        = entry_count_width(NUM_QUEUES),
  localparam int ENTRIES    = NUM_QUEUES * EPQ
) (
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          scan_en,

  // Queue control; write_index from the intake serves the drained test
  input  logic [NUM_QUEUES-1:0]         queue_enable,
  input  logic [NUM_QUEUES*16-1:0]      write_index,

  // Entry allocation at pick
  input  logic                          pick_valid,
  input  logic [QW-1:0]                 pick_queue,
  input  logic                          pick_class,
  output logic [NUM_QUEUES*9-1:0]       alloc_entry,
  output logic [NUM_QUEUES-1:0]         window_full,
  output logic [NUM_QUEUES-1:0]         entries_outstanding,

  // Entry contents from the parser
  input  logic                          entry_write_valid,
  input  logic [8:0]                    entry_write_id,
  input  logic [1:0]                    entry_write_release,
  input  logic [47:3]                   entry_write_signal,

  // Done marks from the tracker
  input  logic                          barrier_done_valid,
  input  logic [8:0]                    barrier_done_entry,

  // Header invalidate still waiting at the west port
  input  logic                          inv_busy,
  input  logic [8:0]                    inv_entry,

  // East completion events
  input  logic                          wgd_cpl_valid,
  input  logic [8:0]                    wgd_cpl_id,

  // Release flushes through the fence unit
  output logic                          release_request_valid,
  output logic [QW-1:0]                 release_request_queue,
  output logic                          release_request_scope,
  input  logic [NUM_QUEUES-1:0]         release_busy,
  input  logic [NUM_QUEUES-1:0]         release_open,
  output logic [NUM_QUEUES-1:0]         release_clear,
  input  logic [NUM_QUEUES-1:0]         release_sent,
  input  logic                          release_ack_valid,
  input  logic [QW-1:0]                 release_ack_queue,

  // Core register port
  input  logic                          ri_write_valid,
  input  logic [QW-1:0]                 ri_write_queue,
  input  logic                          ri_write_high,
  input  logic [31:0]                   ri_write_data,
  output logic [NUM_QUEUES*64-1:0]      read_index,

  // Signal cache reads, behind decrements on sig_req
  input  logic                          cache_read_valid,
  output logic                          cache_read_ready,
  input  logic [47:3]                   cache_read_addr,

  // North signal request
  output logic                          sig_req_valid,
  input  logic                          sig_req_ready,
  output logic                          sig_req_op,
  output logic [47:3]                   sig_req_addr,

  // West read-index return
  output logic                          mf_rdidx_valid,
  input  logic                          mf_rdidx_ready,
  output logic [QW-1:0]                 mf_rdidx_queue,
  output logic [63:0]                   mf_rdidx_index,

  // Events to the register block
  output logic [NUM_QUEUES-1:0]         queue_done_set,
  output logic                          error_stray_cpl
);

  // --------------------------------------------------------------------------
  // Queue events
  // --------------------------------------------------------------------------

  logic [NUM_QUEUES-1:0] enable_delayed;
  logic [NUM_QUEUES-1:0] enable_rise;
  logic [NUM_QUEUES-1:0] picked;

  assign enable_rise = queue_enable & ~enable_delayed;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      picked[q] = pick_valid && (pick_queue == QW'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable_delayed <= '0;
    end else begin
      enable_delayed <= queue_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Retire records
  // --------------------------------------------------------------------------

  // A record carries one decided entry to the two output ports. A record
  // with a release leaves only after its acknowledge. Its read index is one
  // past the last index its queue returned, so it is not kept.
  typedef struct packed {
    logic [QW-1:0] queue_id;
    logic [44:0]   signal;
    logic          nonzero;
    logic          has_release;
  } retire_record_t;

  // Records wait behind their queue's unacknowledged release for about one
  // L2 round trip. A queue may hold six records, enough to have its next
  // release decided before the acknowledge of the one ahead, and queues
  // with a release open leave the last four places to the others.
  localparam int RECORD_DEPTH  = 24;
  localparam int QUEUE_RECORDS = 6;
  localparam int OPEN_RESERVE  = 4;
  localparam int FW            = $clog2(RECORD_DEPTH + 1);

  // Record pops, one a cycle at most
  logic [NUM_QUEUES-1:0] popped;

  // --------------------------------------------------------------------------
  // Per-queue window and issue counters
  // --------------------------------------------------------------------------

  // The window counts entries from allocation to the pop of their record.
  // The issue pointer is the next entry to send down the read pipeline.
  logic [ECW-1:0] tail_local    [NUM_QUEUES];
  logic [8:0]     tail_entry    [NUM_QUEUES];
  logic [ENW-1:0] entry_count   [NUM_QUEUES];
  logic [ENW-1:0] count_next    [NUM_QUEUES];
  logic [ECW-1:0] issue_local   [NUM_QUEUES];
  logic [ECW-1:0] issue_next    [NUM_QUEUES];
  logic [8:0]     issue_entry   [NUM_QUEUES];
  logic [ENW-1:0] unissued      [NUM_QUEUES];
  logic [ENW-1:0] unissued_next [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] issued;
  logic [NUM_QUEUES-1:0] turning_back;
  logic [1:0]            squash_count;
  logic [NUM_QUEUES-1:0] record_room;
  logic [8:0]            decide_entry;
  logic [ECW-1:0]        decide_local;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      count_next[q]    = entry_count[q] + ENW'(picked[q]) - ENW'(popped[q]);
      unissued_next[q] = unissued[q] + ENW'(picked[q]) - ENW'(issued[q]);
      if (turning_back[q]) begin
        unissued_next[q] = unissued_next[q] + ENW'(squash_count) + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        tail_local[q]  <= '0;
        tail_entry[q]  <= 9'(q * EPQ);
        issue_local[q] <= '0;
        issue_next[q]  <= ECW'(1);
        issue_entry[q] <= 9'(q * EPQ);
        entry_count[q] <= '0;
        unissued[q]    <= '0;
      end
      window_full         <= '0;
      entries_outstanding <= '0;
      record_room         <= '1;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin

        // Allocation at pick
        if (enable_rise[q]) begin
          tail_local[q] <= '0;
          tail_entry[q] <= 9'(q * EPQ);
        end else if (picked[q]) begin
          if (tail_local[q] == ECW'(EPQ - 1)) begin
            tail_local[q] <= '0;
            tail_entry[q] <= 9'(q * EPQ);
          end else begin
            tail_local[q] <= tail_local[q] + 1'b1;
            tail_entry[q] <= tail_entry[q] + 1'b1;
          end
        end

        // Issue pointer, set back to a release turned back at the decision
        if (enable_rise[q]) begin
          issue_local[q] <= '0;
          issue_next[q]  <= ECW'(1);
          issue_entry[q] <= 9'(q * EPQ);
        end else if (turning_back[q]) begin
          issue_local[q] <= decide_local;
          issue_next[q]  <= (decide_local == ECW'(EPQ - 1)) ? '0 : decide_local + 1'b1;
          issue_entry[q] <= decide_entry;
        end else if (issued[q]) begin
          issue_local[q] <= issue_next[q];
          issue_next[q]  <= (issue_next[q] == ECW'(EPQ - 1)) ? '0 : issue_next[q] + 1'b1;
          issue_entry[q] <= (issue_local[q] == ECW'(EPQ - 1)) ? 9'(q * EPQ) : issue_entry[q] + 1'b1;
        end

        entry_count[q]         <= count_next[q];
        unissued[q]            <= unissued_next[q];
        window_full[q]         <= (count_next[q] == ENW'(EPQ));
        entries_outstanding[q] <= (count_next[q] != '0);
        record_room[q]         <= (count_next[q] - unissued_next[q]) < ENW'(QUEUE_RECORDS);
      end
    end
  end

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      alloc_entry[q*9 +: 9] = tail_entry[q];
    end
  end

  // --------------------------------------------------------------------------
  // Completion event register at the east edge
  // --------------------------------------------------------------------------

  logic       cpl_valid;
  logic [8:0] cpl_id;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cpl_valid <= 1'b0;
      cpl_id    <= '0;
    end else begin
      cpl_valid <= wgd_cpl_valid;
      cpl_id    <= wgd_cpl_id;
    end
  end

  // --------------------------------------------------------------------------
  // Per-entry pending and done bits
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] cpl_pending;
  logic [ENTRIES-1:0] done;
  logic [ENTRIES-1:0] cpl_hit;
  logic [ENTRIES-1:0] barrier_hit;

  logic          decide_valid;
  logic [QW-1:0] decide_queue;
  logic          decided;

  // A barrier-AND entry has no pending bit, so a completion event for it is a
  // stray; only the tracker marks it done.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      cpl_hit[e]     = cpl_valid && (cpl_id == 9'(e)) && cpl_pending[e];
      barrier_hit[e] = barrier_done_valid && (barrier_done_entry == 9'(e));
    end
  end

  // The done bit clears when the entry is decided
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cpl_pending <= '0;
      done        <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        for (int j = 0; j < EPQ; j++) begin
          if (picked[q] && tail_local[q] == ECW'(j)) begin
            cpl_pending[q*EPQ + j] <= (pick_class == PICK_DISPATCH);
          end else if (cpl_hit[q*EPQ + j]) begin
            cpl_pending[q*EPQ + j] <= 1'b0;
          end

          if (decided && decide_queue == QW'(q) && decide_local == ECW'(j)) begin
            done[q*EPQ + j] <= 1'b0;
          end else if (cpl_hit[q*EPQ + j] || barrier_hit[q*EPQ + j]) begin
            done[q*EPQ + j] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_stray_cpl <= 1'b0;
    end else begin
      error_stray_cpl <= cpl_valid && !(|cpl_hit);
    end
  end

  // --------------------------------------------------------------------------
  // Entry write register
  // --------------------------------------------------------------------------

  logic        write_valid;
  logic [8:0]  write_id;
  logic [1:0]  write_release;
  logic [47:3] write_signal;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= entry_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_write_valid) begin
      write_id      <= entry_write_id;
      write_release <= entry_write_release;
      write_signal  <= entry_write_signal;
    end
  end

  // --------------------------------------------------------------------------
  // Issue select (stage A)
  // --------------------------------------------------------------------------

  // The flag is computed with the issue pointer valid after this edge, so a
  // queue can issue its entries in consecutive cycles.
  logic [NUM_QUEUES-1:0] issue_done;
  logic [NUM_QUEUES-1:0] held;
  logic [NUM_QUEUES-1:0] credit_queue;
  logic [NUM_QUEUES-1:0] issue_request;
  logic [NUM_QUEUES-1:0] select_grant;
  logic [QW-1:0]         select_queue;
  logic                  select_any;
  logic [8:0]            select_entry;
  logic [ECW-1:0]        select_local;
  logic [FW+1:0]         records_in;
  logic                  credit_any;
  logic                  credit_open;
  logic [FW-1:0]         fifo_count;
  logic                  read_valid;
  logic [QW-1:0]         read_queue;
  logic [8:0]            read_entry;
  logic [ECW-1:0]        read_local;
  logic                  read_stall;
  logic                  read_take;
  logic                  capture_valid;
  logic                  turn_back;
  logic                  squash_select;
  logic                  squash_read;
  logic                  squash_capture;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_done <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (issued[q]) begin
          issue_done[q] <= (unissued_next[q] != '0) && done[q*EPQ + int'(issue_next[q])];
        end else begin
          issue_done[q] <= (unissued_next[q] != '0) && done[q*EPQ + int'(issue_local[q])];
        end
      end
    end
  end

  // Each entry in flight may need a place among the records
  assign records_in   = (FW+2)'(fifo_count) + (FW+2)'(read_valid) + (FW+2)'(capture_valid) + (FW+2)'(decide_valid);
  assign credit_any   = records_in < (FW+2)'(RECORD_DEPTH);
  assign credit_open  = records_in < (FW+2)'(RECORD_DEPTH - OPEN_RESERVE);
  assign credit_queue = {NUM_QUEUES{credit_open}} | ({NUM_QUEUES{credit_any}} & ~release_open);

  // A parser write takes the bank first, so a read of the same bank waits.
  assign read_stall    = read_valid && write_valid && (write_id[0] == read_entry[0]);
  assign read_take     = !read_valid || !read_stall;

  // An entry whose header invalidate still waits at the west port is not
  // issued, so its read index cannot leave first and no other queue waits
  // behind it. The invalidate state is taken a cycle late, which is safe:
  // it belongs to the newest pick, and no entry is done a cycle after its
  // own pick.
  logic                  inv_waiting;
  logic [8:0]            inv_waiting_entry;
  logic [NUM_QUEUES-1:0] inv_block;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      inv_waiting       <= 1'b0;
      inv_waiting_entry <= '0;
    end else begin
      inv_waiting       <= inv_busy;
      inv_waiting_entry <= inv_entry;
    end
  end

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      inv_block[q] = inv_waiting && (inv_waiting_entry == issue_entry[q]);
    end
  end

  assign issue_request = issue_done & ~held & ~inv_block & record_room & credit_queue & {NUM_QUEUES{read_take}};

  ember_round_robin #(
    .WIDTH (NUM_QUEUES)
  ) issue_arbiter (
    .clk         (clk),
    .reset       (core_reset),
    .request     (issue_request),
    .advance     (1'b1),
    .grant       (select_grant),
    .grant_index (select_queue),
    .grant_valid (select_any)
  );

  always_comb begin
    select_entry = '0;
    select_local = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      select_entry = select_entry | (issue_entry[q] & {9{select_grant[q]}});
      select_local = select_local | (issue_local[q] & {ECW{select_grant[q]}});
    end
  end

  assign issued = select_grant & ~turning_back;

  // --------------------------------------------------------------------------
  // Table read (stage B drives the macros, stage C registers the read)
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      read_queue <= '0;
      read_entry <= '0;
      read_local <= '0;
    end else if (read_take) begin
      read_valid <= select_any && !squash_select;
      read_queue <= select_queue;
      read_entry <= select_entry;
      read_local <= select_local;
    end else if (squash_read) begin
      read_valid <= 1'b0;
    end
  end

  logic [63:0]    bank_read_signal  [2];
  logic [31:0]    bank_read_release [2];
  logic [44:0]    bank_signal       [2];
  logic [1:0]     bank_release      [2];
  logic [QW-1:0]  capture_queue;
  logic [8:0]     capture_entry;
  logic [ECW-1:0] capture_local;
  logic           capture_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_address;

    assign bank_write   = write_valid && (write_id[0] == 1'(b));
    assign bank_read    = read_valid && !read_stall && (read_entry[0] == 1'(b));
    assign bank_address = bank_write ? write_id[8:1] : read_entry[8:1];

    ember_ram_256x64 signal_ram (
      .clk        (clk),
      .enable     (bank_write || bank_read),
      .write      (bank_write),
      .address    (bank_address),
      .write_data ({19'd0, write_signal}),
      .read_data  (bank_read_signal[b]),
      .scan_en    (scan_en)
    );

    ember_ram_256x32 release_ram (
      .clk        (clk),
      .enable     (bank_write || bank_read),
      .write      (bank_write),
      .address    (bank_address),
      .write_data ({30'd0, write_release}),
      .read_data  (bank_read_release[b]),
      .scan_en    (scan_en)
    );

    // Read register beside the macros
    always_ff @(posedge clk) begin
      if (capture_valid && capture_bank == 1'(b)) begin
        bank_signal[b]  <= bank_read_signal[b][44:0];
        bank_release[b] <= bank_read_release[b][1:0];
      end
    end
  end

  logic unused_read_bits;

  assign unused_read_bits = ^{bank_read_signal[0][63:45], bank_read_signal[1][63:45],
                              bank_read_release[0][31:2], bank_read_release[1][31:2]};

  // --------------------------------------------------------------------------
  // Read index chain beside the table read
  // --------------------------------------------------------------------------

  // Entries of one queue may follow each other down the pipeline, so an entry
  // takes the new index of the one ahead of it: from stage D, or from the
  // entry that left D in the last cycle, whose write the stage B read missed.
  logic [63:0]   ri [NUM_QUEUES];
  logic [63:0]   ri_select;
  logic [63:0]   capture_index;
  logic [63:0]   decide_index;
  logic          retired_valid;
  logic [QW-1:0] retired_queue;
  logic [63:0]   retired_index;
  logic [63:0]   capture_base_next;
  logic [63:0]   decide_index_next;
  logic [63:0]   retired_index_next;
  logic [63:0]   next_index;
  logic [63:0]   out_returned;
  logic [63:0]   out_index;

  always_comb begin
    ri_select = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (read_queue == QW'(q)) begin
        ri_select = ri[q];
      end
    end
  end

  // Increments split at bit 32 with a carry select
  function automatic logic [63:0] increment(logic [63:0] value);
    logic [32:0] low;
    logic [31:0] high;
    low  = {1'b0, value[31:0]} + 33'd1;
    high = low[32] ? value[63:32] + 32'd1 : value[63:32];
    return {high, low[31:0]};
  endfunction

  assign capture_base_next  = increment(capture_index);
  assign decide_index_next  = increment(decide_index);
  assign retired_index_next = increment(retired_index);

  always_comb begin
    if (decided && decide_queue == capture_queue) begin
      next_index = decide_index_next;
    end else if (retired_valid && retired_queue == capture_queue) begin
      next_index = retired_index_next;
    end else begin
      next_index = capture_base_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_valid <= 1'b0;
      decide_valid  <= 1'b0;
      retired_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid && !read_stall && !squash_read;
      decide_valid  <= capture_valid && !squash_capture;
      retired_valid <= decided;
    end
  end

  always_ff @(posedge clk) begin
    capture_queue <= read_queue;
    capture_entry <= read_entry;
    capture_local <= read_local;
    capture_bank  <= read_entry[0];
    capture_index <= ri_select;
    decide_queue  <= capture_queue;
    decide_local  <= capture_local;
    decide_index  <= next_index;
    retired_queue <= decide_queue;
    retired_index <= decide_index;
  end

  logic decide_bank;

  always_ff @(posedge clk) begin
    decide_entry <= capture_entry;
    decide_bank  <= capture_bank;
  end

  // --------------------------------------------------------------------------
  // Retire decision (stage D)
  // --------------------------------------------------------------------------

  // Every entry is decided here and becomes a record, and an entry with a
  // release sends its flush request. The fence unit holds one request per
  // queue behind the one outstanding, so a release that finds that place
  // taken is turned back with the entries of its queue behind it, and its
  // queue issues again once the place is free.
  logic [44:0]           decide_signal;
  logic [1:0]            decide_release;
  logic                  decide_nonzero;
  logic                  decide_busy;
  logic                  fifo_push;
  logic [NUM_QUEUES-1:0] turning_select;

  assign decide_signal  = decide_bank ? bank_signal[1]  : bank_signal[0];
  assign decide_release = decide_bank ? bank_release[1] : bank_release[0];
  assign decide_nonzero = (decide_signal != '0);
  assign decide_busy    = |(release_busy & turning_select);
  assign turn_back      = decide_valid && (decide_release != SCOPE_NONE) && decide_busy;
  assign decided        = decide_valid && !turn_back;
  assign fifo_push      = decided;

  assign squash_select  = turn_back && select_any && (select_queue == decide_queue);
  assign squash_read    = turn_back && read_valid && (read_queue == decide_queue);
  assign squash_capture = turn_back && capture_valid && (capture_queue == decide_queue);
  assign squash_count   = 2'(squash_read) + 2'(squash_capture);

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      turning_select[q] = (decide_queue == QW'(q));
      turning_back[q]   = turn_back && turning_select[q];
    end
  end

  // Flush request to the fence unit, taken there at this edge
  assign release_request_valid = decided && (decide_release != SCOPE_NONE);
  assign release_request_queue = decide_queue;
  assign release_request_scope = (decide_release == SCOPE_AGENT) ? FENCE_SCOPE_AGENT : FENCE_SCOPE_SYSTEM;

  // Turned-back queues
  always_ff @(posedge clk) begin
    if (core_reset) begin
      held <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (turning_back[q]) begin
          held[q] <= 1'b1;
        end else if (!release_busy[q]) begin
          held[q] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read indices
  // --------------------------------------------------------------------------

  logic [NUM_QUEUES-1:0] ri_write_select;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      ri_write_select[q] = ri_write_valid && (ri_write_queue == QW'(q));
    end
  end

  // RI advances at the decision, and the returned index in the cycle after
  // the record leaves the store, from the output register. A write reaches
  // only a disabled idle queue, which holds no record, so it sets both.
  logic [63:0]           returned [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] leave_queue;
  logic                  last_pop;
  logic [QW-1:0]         last_queue;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        ri[q]       <= '0;
        returned[q] <= '0;
      end
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (ri_write_select[q]) begin
          if (ri_write_high) begin
            ri[q][63:32]       <= ri_write_data;
            returned[q][63:32] <= ri_write_data;
          end else begin
            ri[q][31:0]       <= ri_write_data;
            returned[q][31:0] <= ri_write_data;
          end
        end else begin
          if (decided && decide_queue == QW'(q)) begin
            ri[q] <= decide_index;
          end
          if (last_pop && last_queue == QW'(q)) begin
            returned[q] <= out_index;
          end
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      read_index[q*64 +: 64] = ri[q];
    end
  end

  // --------------------------------------------------------------------------
  // Retire records
  // --------------------------------------------------------------------------

  // Records are kept in decision order, so the records of one queue are in
  // retire order. A record may leave when it is the oldest of its queue and
  // holds no unacknowledged release. The queues of acknowledged releases are
  // served first, in the order of their acknowledges, each up to and
  // including its release; other records leave oldest first.
  // A leaving record is taken out of the middle and the records above it
  // move down one place. Each record keeps a flag that it is the oldest of
  // its queue, set at the push or when the record ahead of it leaves.
  retire_record_t          fifo_data [RECORD_DEPTH];
  logic [RECORD_DEPTH-1:0] fifo_valid;
  logic [RECORD_DEPTH-1:0] fifo_head;
  logic [RECORD_DEPTH-1:0] fifo_acked;
  logic [RECORD_DEPTH-1:0] fifo_release;
  retire_record_t          push_record;
  logic [RECORD_DEPTH-1:0] ack_mark;
  logic [RECORD_DEPTH-1:0] ack_candidate;
  logic [RECORD_DEPTH-1:0] leave_ready;
  logic [RECORD_DEPTH-1:0] leave_urgent;
  logic [RECORD_DEPTH-1:0] leave_pick;
  logic [RECORD_DEPTH-1:0] pop_select;
  logic [RECORD_DEPTH-1:0] pop_above;
  logic [RECORD_DEPTH-1:0] successor_candidate;
  logic [RECORD_DEPTH-1:0] successor;
  logic [RECORD_DEPTH-1:0] push_same_queue;
  logic                    push_head;
  logic                    fifo_pop;
  retire_record_t          leave_record;
  retire_record_t          out_record;
  logic                    out_free;
  logic [63:0]             leave_returned;
  logic                    leave_after_last;
  logic [NUM_QUEUES-1:0]   out_queue;
  logic                    out_carry;
  logic                    out_valid;
  logic                    decrement_sent;
  logic                    rdidx_sent;
  logic                    decrement_want;
  logic                    rdidx_want;
  logic                    sig_in_ready;
  logic                    rdidx_in_ready;
  logic                    decrement_take;
  logic                    rdidx_take;
  logic                    out_done;

  assign push_record.queue_id    = decide_queue;
  assign push_record.signal      = decide_signal;
  assign push_record.nonzero     = decide_nonzero;
  assign push_record.has_release = (decide_release != SCOPE_NONE);

  // Lowest set bit
  function automatic logic [RECORD_DEPTH-1:0] first_set(logic [RECORD_DEPTH-1:0] bits);
    logic [RECORD_DEPTH-1:0] below;
    below = '0;
    for (int i = 1; i < RECORD_DEPTH; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  // Acknowledge of the oldest open release of its queue
  always_comb begin
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      ack_candidate[i] = release_ack_valid && fifo_valid[i] && fifo_data[i].has_release && !fifo_acked[i]
                      && (fifo_data[i].queue_id == release_ack_queue);
    end
  end

  assign ack_mark = first_set(ack_candidate);

  // Leaving record
  always_comb begin
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      fifo_release[i] = fifo_data[i].has_release;
    end
  end

  // Queues of acknowledged releases that have not left, in acknowledge
  // order. A queue has one release outstanding, so its acknowledges come in
  // the order of its releases, and each entry is taken out when that
  // release leaves.
  localparam int AW = $clog2(RECORD_DEPTH);

  logic [QW-1:0] acked_queue [RECORD_DEPTH];
  logic [AW-1:0] acked_write;
  logic [AW-1:0] acked_read;
  logic [FW-1:0] acked_count;
  logic          acked_any;
  logic [AW-1:0] acked_after;
  logic [QW-1:0] urgent_queue;
  logic [QW-1:0] urgent_stay;
  logic [QW-1:0] urgent_next;
  logic          urgent_leave;

  logic [FW-1:0] acked_count_next;

  assign acked_count_next = acked_count + FW'(release_ack_valid) - FW'(urgent_leave);
  assign acked_after = (acked_read == AW'(RECORD_DEPTH - 1)) ? '0 : acked_read + 1'b1;

  // The first queue in that order is kept in a register of its own, so the
  // choice of the leaving record starts from a flop. Both of its next values
  // are formed ahead of the late choice of whether its release leaves.
  assign urgent_stay = (acked_count == '0) ? release_ack_queue : urgent_queue;
  assign urgent_next = (acked_count == FW'(1)) ? release_ack_queue : acked_queue[acked_after];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acked_write  <= '0;
      acked_read   <= '0;
      acked_count  <= '0;
      acked_any    <= 1'b0;
      urgent_queue <= '0;
    end else begin
      if (release_ack_valid) begin
        acked_write <= (acked_write == AW'(RECORD_DEPTH - 1)) ? '0 : acked_write + 1'b1;
      end
      if (urgent_leave) begin
        acked_read   <= acked_after;
        urgent_queue <= urgent_next;
      end else begin
        urgent_queue <= urgent_stay;
      end
      acked_count <= acked_count_next;
      acked_any   <= (acked_count_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (release_ack_valid) begin
      acked_queue[acked_write] <= release_ack_queue;
    end
  end

  // The oldest record of the first queue in that order is a plain record or
  // the acknowledged release itself, so it can always leave.
  always_comb begin
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      leave_urgent[i] = acked_any && (fifo_data[i].queue_id == urgent_queue);
    end
  end

  assign leave_ready  = fifo_valid & fifo_head & (fifo_acked | ~fifo_release);
  assign leave_pick   = (|(leave_ready & leave_urgent)) ? first_set(leave_ready & leave_urgent) : first_set(leave_ready);
  assign fifo_pop     = (|leave_pick) && out_free;
  assign urgent_leave = fifo_pop && |(leave_pick & leave_urgent & fifo_release);

  always_comb begin
    leave_record = '0;
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      leave_record = leave_record | (fifo_data[i] & {$bits(retire_record_t){leave_pick[i]}});
    end
  end

  // The oldest record of the leaving record's queue behind it, and whether a
  // pushed record has another of its queue ahead of it
  assign pop_select = leave_pick & {RECORD_DEPTH{fifo_pop}};

  // pop_select is one-hot or zero
  assign pop_above = (pop_select == '0) ? '0 : ~(pop_select - 1'b1);

  always_comb begin
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      successor_candidate[i] = fifo_valid[i] && pop_above[i] && !pop_select[i]
                            && (fifo_data[i].queue_id == leave_record.queue_id);
      push_same_queue[i]     = fifo_valid[i] && !pop_select[i] && (fifo_data[i].queue_id == decide_queue);
    end
  end

  assign successor = first_set(successor_candidate);
  assign push_head = !(|push_same_queue);

  // Shift down above the leaving record, then push at the first free place
  retire_record_t          shifted_data  [RECORD_DEPTH];
  logic [RECORD_DEPTH-1:0] shifted_valid;
  logic [RECORD_DEPTH-1:0] shifted_head;
  logic [RECORD_DEPTH-1:0] shifted_acked;
  logic [RECORD_DEPTH-1:0] marked_head;
  logic [RECORD_DEPTH-1:0] marked_acked;
  logic [RECORD_DEPTH-1:0] push_slot;

  assign marked_head  = fifo_head | successor;
  assign marked_acked = fifo_acked | ack_mark;

  always_comb begin
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      if (pop_above[i] && i < RECORD_DEPTH - 1) begin
        shifted_data[i]  = fifo_data[i + 1];
        shifted_valid[i] = fifo_valid[i + 1];
        shifted_head[i]  = marked_head[i + 1];
        shifted_acked[i] = marked_acked[i + 1];
      end else if (pop_above[i]) begin
        shifted_data[i]  = fifo_data[i];
        shifted_valid[i] = 1'b0;
        shifted_head[i]  = 1'b0;
        shifted_acked[i] = 1'b0;
      end else begin
        shifted_data[i]  = fifo_data[i];
        shifted_valid[i] = fifo_valid[i];
        shifted_head[i]  = marked_head[i];
        shifted_acked[i] = marked_acked[i];
      end
      push_slot[i] = fifo_push && (FW'(i) == fifo_count - FW'(fifo_pop));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fifo_valid <= '0;
      fifo_head  <= '0;
      fifo_acked <= '0;
      fifo_count <= '0;
    end else begin
      fifo_valid <= shifted_valid | push_slot;
      fifo_head  <= (shifted_head & ~push_slot) | (push_slot & {RECORD_DEPTH{push_head}});
      fifo_acked <= shifted_acked & ~push_slot;
      fifo_count <= fifo_count + FW'(fifo_push) - FW'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      if (push_slot[i]) begin
        fifo_data[i] <= push_record;
      end else if (pop_above[i]) begin
        fifo_data[i] <= shifted_data[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Plain records ahead of each queue's newest release
  // --------------------------------------------------------------------------

  // A release flush goes to the L2 when the records ahead of it can leave
  // within the bound once it is acknowledged. A release with no plain
  // record of its queue ahead of it may always go: its acknowledge adds one
  // record to the work of the acknowledged queues, and acknowledges come one
  // a cycle. A release with plain records ahead of it may go only while no
  // acknowledged release waits in the store and at most PLAIN_BUDGET plain
  // records stand ahead of sent releases, its own included. The work of the
  // acknowledged queues then never exceeds 1 + PLAIN_BUDGET records, so each
  // acknowledged release leaves the store by the second cycle after its
  // acknowledge is marked, and reaches the ports two cycles later.
  //
  // A queue holds one release that is not yet sent, its newest, and the
  // records of one queue leave in order, so a plain record that leaves
  // while a count is nonzero is one of those it counts.
  localparam int PW           = $clog2(QUEUE_RECORDS + 1);
  localparam int PLAIN_BUDGET = 2;

  logic [PW-1:0] plain_count [NUM_QUEUES];
  logic [PW-1:0] plain_ahead [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] push_plain;
  logic [NUM_QUEUES-1:0] push_release;
  logic [NUM_QUEUES-1:0] pop_plain;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      push_plain[q]   = fifo_push && !push_record.has_release && (decide_queue == QW'(q));
      push_release[q] = fifo_push && push_record.has_release && (decide_queue == QW'(q));
      pop_plain[q]    = leave_queue[q] && !leave_record.has_release;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        plain_count[q] <= '0;
        plain_ahead[q] <= '0;
      end
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        plain_count[q] <= plain_count[q] + PW'(push_plain[q]) - PW'(pop_plain[q]);
        if (push_release[q]) begin
          plain_ahead[q] <= plain_count[q] - PW'(pop_plain[q]);
        end else if (pop_plain[q] && plain_ahead[q] != '0) begin
          plain_ahead[q] <= plain_ahead[q] - 1'b1;
        end
      end
    end
  end

  // Plain records ahead of each queue's newest sent release
  logic [PW-1:0] sent_ahead [NUM_QUEUES];
  logic [PW+3:0] sent_plains;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        sent_ahead[q] <= '0;
      end
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (release_sent[q]) begin
          sent_ahead[q] <= plain_ahead[q] - PW'(pop_plain[q] && plain_ahead[q] != '0);
        end else if (pop_plain[q] && sent_ahead[q] != '0) begin
          sent_ahead[q] <= sent_ahead[q] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    sent_plains = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      sent_plains = sent_plains + (PW+4)'(sent_ahead[q]);
    end
  end

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      release_clear[q] = (plain_ahead[q] == '0)
                      || (!acked_any && !release_ack_valid
                          && (sent_plains + (PW+4)'(plain_ahead[q]) <= (PW+4)'(PLAIN_BUDGET)));
    end
  end

  // --------------------------------------------------------------------------
  // Output ports
  // --------------------------------------------------------------------------

  // The leaving record moves to the output register, which sends a
  // decrement when the signal is nonzero, and the read index. The register
  // frees when both have been taken.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= fifo_pop;
    end
  end

  // The leaving record takes the last index its queue returned, and its own
  // read index, one more, is formed in the output register's cycle. That
  // index is the queue's returned index from the next cycle on, so a record
  // of the same queue that leaves right behind it takes it directly.
  always_comb begin
    leave_returned = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      leave_queue[q] = fifo_pop && (leave_record.queue_id == QW'(q));
      leave_returned = leave_returned | (returned[q] & {64{leave_record.queue_id == QW'(q)}});
    end
  end

  assign leave_after_last = last_pop && (last_queue == leave_record.queue_id);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_pop <= 1'b0;
    end else begin
      last_pop <= fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      out_record   <= leave_record;
      out_returned <= leave_after_last ? out_index : leave_returned;
      out_queue    <= leave_queue;
      last_queue   <= leave_record.queue_id;
    end
  end

  // Increment split at bit 32 with a carry select
  assign out_carry = &out_returned[31:0];
  assign out_index = {out_carry ? out_returned[63:32] + 32'd1 : out_returned[63:32], out_returned[31:0] + 32'd1};

  logic unused_out_release;

  assign unused_out_release = out_record.has_release;

  assign decrement_want = out_valid && out_record.nonzero && !decrement_sent;
  assign rdidx_want     = out_valid && !rdidx_sent;
  assign decrement_take = decrement_want && sig_in_ready;
  assign rdidx_take     = rdidx_want && rdidx_in_ready;
  assign out_done       = out_valid
                        && (!out_record.nonzero || decrement_sent || decrement_take)
                        && (rdidx_sent || rdidx_take);
  assign out_free       = !out_valid || out_done;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      decrement_sent <= 1'b0;
      rdidx_sent     <= 1'b0;
    end else if (out_done) begin
      decrement_sent <= 1'b0;
      rdidx_sent     <= 1'b0;
    end else begin
      if (decrement_take) begin
        decrement_sent <= 1'b1;
      end
      if (rdidx_take) begin
        rdidx_sent <= 1'b1;
      end
    end
  end

  // Decrements ahead of cache reads
  assign cache_read_ready = sig_in_ready && !decrement_want;

  ember_skid_buffer #(
    .WIDTH (46)
  ) sig_req_output (
    .clk       (clk),
    .reset     (core_reset),
    .in_valid  (decrement_want || cache_read_valid),
    .in_ready  (sig_in_ready),
    .in_data   (decrement_want ? {SIGNAL_DECREMENT, out_record.signal} : {SIGNAL_READ, cache_read_addr}),
    .out_valid (sig_req_valid),
    .out_ready (sig_req_ready),
    .out_data  ({sig_req_op, sig_req_addr})
  );

  ember_skid_buffer #(
    .WIDTH (QW + 64)
  ) rdidx_output (
    .clk       (clk),
    .reset     (core_reset),
    .in_valid  (rdidx_want),
    .in_ready  (rdidx_in_ready),
    .in_data   ({out_record.queue_id, out_index}),
    .out_valid (mf_rdidx_valid),
    .out_ready (mf_rdidx_ready),
    .out_data  ({mf_rdidx_queue, mf_rdidx_index})
  );

  // --------------------------------------------------------------------------
  // Queue drained
  // --------------------------------------------------------------------------

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      popped[q] = out_done && out_queue[q];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_done_set <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        queue_done_set[q] <= popped[q] && (count_next[q] == '0)
                          && (out_index[15:0] == write_index[q*16 +: 16]);
      end
    end
  end

endmodule
