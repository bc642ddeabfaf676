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

  // Queue control
  // write_index is an added input from the intake, needed for QUEUE_DONE.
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
  logic [NUM_QUEUES-1:0] advance;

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
  // Per-queue window counters
  // --------------------------------------------------------------------------

  logic [ECW-1:0] tail_local   [NUM_QUEUES];
  logic [8:0]     tail_entry   [NUM_QUEUES];
  logic [ECW-1:0] head_local   [NUM_QUEUES];
  logic [ECW-1:0] head_next    [NUM_QUEUES];
  logic [8:0]     head_entry   [NUM_QUEUES];
  logic [ENW-1:0] entry_count  [NUM_QUEUES];
  logic [ENW-1:0] count_next   [NUM_QUEUES];

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      count_next[q] = entry_count[q] + ENW'(picked[q]) - ENW'(advance[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        tail_local[q]  <= '0;
        tail_entry[q]  <= 9'(q * EPQ);
        head_local[q]  <= '0;
        head_next[q]   <= ECW'(1);
        head_entry[q]  <= 9'(q * EPQ);
        entry_count[q] <= '0;
      end
      window_full         <= '0;
      entries_outstanding <= '0;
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

        // Release at the end of a retire
        if (enable_rise[q]) begin
          head_local[q] <= '0;
          head_next[q]  <= ECW'(1);
          head_entry[q] <= 9'(q * EPQ);
        end else if (advance[q]) begin
          head_local[q] <= head_next[q];
          if (head_next[q] == ECW'(EPQ - 1)) begin
            head_next[q] <= '0;
          end else begin
            head_next[q] <= head_next[q] + 1'b1;
          end
          if (head_local[q] == ECW'(EPQ - 1)) begin
            head_entry[q] <= 9'(q * EPQ);
          end else begin
            head_entry[q] <= head_entry[q] + 1'b1;
          end
        end

        entry_count[q]         <= count_next[q];
        window_full[q]         <= (count_next[q] == ENW'(EPQ));
        entries_outstanding[q] <= (count_next[q] != '0);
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

  // A barrier-AND entry has no pending bit, so a completion event for it is a
  // stray; only the tracker marks it done.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      cpl_hit[e]     = cpl_valid && (cpl_id == 9'(e)) && cpl_pending[e];
      barrier_hit[e] = barrier_done_valid && (barrier_done_entry == 9'(e));
    end
  end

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

          if (advance[q] && head_local[q] == ECW'(j)) begin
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
  // Head entry ready to retire
  // --------------------------------------------------------------------------

  // The flag is computed with the head that is valid after this edge, so a
  // queue that advances is never selected again on its old head.
  logic [NUM_QUEUES-1:0] head_done;
  logic [NUM_QUEUES-1:0] retire_busy;
  logic [NUM_QUEUES-1:0] head_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_done <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (advance[q]) begin
          head_done[q] <= (count_next[q] != '0) && done[q*EPQ + int'(head_next[q])];
        end else begin
          head_done[q] <= (count_next[q] != '0) && done[q*EPQ + int'(head_local[q])];
        end
      end
    end
  end

  assign head_ready = head_done & ~retire_busy;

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
  // Retire select (stage A)
  // --------------------------------------------------------------------------

  logic [NUM_QUEUES-1:0] select_grant;
  logic [QW-1:0]         select_queue;
  logic                  select_any;
  logic                  read_valid;
  logic [QW-1:0]         read_queue;
  logic [8:0]            read_entry;
  logic                  read_stall;
  logic                  read_take;
  logic [8:0]            select_entry;

  // A parser write takes the bank first, so a read of the same bank waits.
  assign read_stall = read_valid && write_valid && (write_id[0] == read_entry[0]);
  assign read_take  = !read_valid || !read_stall;

  ember_round_robin #(
    .WIDTH (NUM_QUEUES)
  ) retire_arbiter (
    .clk         (clk),
    .reset       (core_reset),
    .request     (head_ready),
    .advance     (read_take),
    .grant       (select_grant),
    .grant_index (select_queue),
    .grant_valid (select_any)
  );

  always_comb begin
    select_entry = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      select_entry = select_entry | (head_entry[q] & {9{select_grant[q]}});
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      read_queue <= '0;
      read_entry <= '0;
    end else if (read_take) begin
      read_valid <= select_any;
      read_queue <= select_queue;
      read_entry <= select_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Table macros (stage B drives, stage C registers the read)
  // --------------------------------------------------------------------------

  logic [63:0] bank_read_signal  [2];
  logic [31:0] bank_read_release [2];
  logic [44:0] bank_signal       [2];
  logic [1:0]  bank_release      [2];
  logic        capture_valid;
  logic [QW-1:0] capture_queue;
  logic        capture_bank;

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
  // Read index pipeline beside the table read
  // --------------------------------------------------------------------------

  logic [63:0]   ri        [NUM_QUEUES];
  logic [63:0]   ri_select;
  logic [63:0]   ri_capture;
  logic [32:0]   ri_low_increment;
  logic [31:0]   ri_high;
  logic [31:0]   ri_high_increment;
  logic [63:0]   ri_increment;
  logic          decide_valid;
  logic [QW-1:0] decide_queue;
  logic          decide_bank;

  always_comb begin
    ri_select = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (read_queue == QW'(q)) begin
        ri_select = ri[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_valid <= 1'b0;
      decide_valid  <= 1'b0;
    end else begin
      capture_valid <= read_valid && !read_stall;
      decide_valid  <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_queue <= read_queue;
    capture_bank  <= read_entry[0];
    ri_capture    <= ri_select;
    decide_queue  <= capture_queue;
    decide_bank   <= capture_bank;
  end

  // The 64-bit increment is split in two halves with a carry select, to keep
  // the carry chain out of the retire decision stage.
  always_ff @(posedge clk) begin
    ri_low_increment  <= {1'b0, ri_capture[31:0]} + 33'd1;
    ri_high           <= ri_capture[63:32];
    ri_high_increment <= ri_capture[63:32] + 32'd1;
  end

  assign ri_increment = {ri_low_increment[32] ? ri_high_increment : ri_high, ri_low_increment[31:0]};

  // --------------------------------------------------------------------------
  // Retire decision (stage D)
  // --------------------------------------------------------------------------

  logic [44:0] decide_signal;
  logic [1:0]  decide_release;
  logic        decide_flush;
  logic        decide_nonzero;

  assign decide_signal  = decide_bank ? bank_signal[1]  : bank_signal[0];
  assign decide_release = decide_bank ? bank_release[1] : bank_release[0];
  assign decide_flush   = (decide_release != SCOPE_NONE);
  assign decide_nonzero = (decide_signal != '0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_request_valid <= 1'b0;
      release_request_queue <= '0;
      release_request_scope <= 1'b0;
    end else begin
      release_request_valid <= decide_valid && decide_flush;
      release_request_queue <= decide_queue;
      release_request_scope <= (decide_release == SCOPE_AGENT) ? FENCE_SCOPE_AGENT : FENCE_SCOPE_SYSTEM;
    end
  end

  // --------------------------------------------------------------------------
  // Per-queue retire state
  // --------------------------------------------------------------------------

  logic [44:0]           retire_signal [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] retire_nonzero;
  logic [NUM_QUEUES-1:0] decrement_pending;
  logic [NUM_QUEUES-1:0] rdidx_pending;
  logic [NUM_QUEUES-1:0] released;
  logic [NUM_QUEUES-1:0] finishing;
  logic [NUM_QUEUES-1:0] decide_select;
  logic [NUM_QUEUES-1:0] ack_select;
  logic [NUM_QUEUES-1:0] decrement_taken;
  logic [NUM_QUEUES-1:0] rdidx_taken;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      decide_select[q] = decide_valid && (decide_queue == QW'(q));
      ack_select[q]    = release_ack_valid && (release_ack_queue == QW'(q));
    end
  end

  assign advance = finishing & ~decrement_pending & ~rdidx_pending;

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (decide_select[q]) begin
        retire_signal[q] <= decide_signal;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      retire_busy       <= '0;
      retire_nonzero    <= '0;
      decrement_pending <= '0;
      rdidx_pending     <= '0;
      released          <= '0;
      finishing         <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin

        if (read_take && select_grant[q]) begin
          retire_busy[q] <= 1'b1;
        end else if (advance[q]) begin
          retire_busy[q] <= 1'b0;
        end

        if (decide_select[q]) begin
          retire_nonzero[q] <= decide_nonzero;
        end

        // Outputs wait for the flush acknowledge when the entry has a release
        if (decide_select[q] && !decide_flush) begin
          decrement_pending[q] <= decide_nonzero;
          rdidx_pending[q]     <= 1'b1;
          finishing[q]         <= 1'b1;
        end else if (ack_select[q]) begin
          decrement_pending[q] <= retire_nonzero[q];
          rdidx_pending[q]     <= 1'b1;
          released[q]          <= 1'b1;
          finishing[q]         <= 1'b1;
        end else begin
          if (decrement_taken[q]) begin
            decrement_pending[q] <= 1'b0;
          end
          if (rdidx_taken[q]) begin
            rdidx_pending[q] <= 1'b0;
          end
          if (advance[q]) begin
            released[q]  <= 1'b0;
            finishing[q] <= 1'b0;
          end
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

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        ri[q] <= '0;
      end
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (ri_write_select[q]) begin
          if (ri_write_high) begin
            ri[q][63:32] <= ri_write_data;
          end else begin
            ri[q][31:0] <= ri_write_data;
          end
        end else if (decide_select[q]) begin
          ri[q] <= ri_increment;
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
  // Decrement output, ahead of cache reads
  // --------------------------------------------------------------------------

  logic [NUM_QUEUES-1:0] decrement_urgent;
  logic [NUM_QUEUES-1:0] decrement_request;
  logic [NUM_QUEUES-1:0] decrement_grant;
  logic [QW-1:0]         unused_decrement_queue;
  logic                  decrement_any;
  logic                  sig_in_ready;
  logic [44:0]           decrement_addr;

  // Entries released by an acknowledge go first, which keeps the acknowledge
  // to output time bounded whatever other queues have waiting.
  assign decrement_urgent  = decrement_pending & released;
  assign decrement_request = (|decrement_urgent) ? decrement_urgent : decrement_pending;

  ember_round_robin #(
    .WIDTH (NUM_QUEUES)
  ) decrement_arbiter (
    .clk         (clk),
    .reset       (core_reset),
    .request     (decrement_request),
    .advance     (sig_in_ready),
    .grant       (decrement_grant),
    .grant_index (unused_decrement_queue),
    .grant_valid (decrement_any)
  );

  always_comb begin
    decrement_addr = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      decrement_addr = decrement_addr | (retire_signal[q] & {45{decrement_grant[q]}});
    end
  end

  assign decrement_taken  = decrement_grant & {NUM_QUEUES{sig_in_ready}};
  assign cache_read_ready = sig_in_ready && !decrement_any;

  ember_skid_buffer #(
    .WIDTH (46)
  ) sig_req_output (
    .clk       (clk),
    .reset     (core_reset),
    .in_valid  (decrement_any || cache_read_valid),
    .in_ready  (sig_in_ready),
    .in_data   (decrement_any ? {SIGNAL_DECREMENT, decrement_addr} : {SIGNAL_READ, cache_read_addr}),
    .out_valid (sig_req_valid),
    .out_ready (sig_req_ready),
    .out_data  ({sig_req_op, sig_req_addr})
  );

  // --------------------------------------------------------------------------
  // Read-index return
  // --------------------------------------------------------------------------

  // A queue's return waits while the west port still holds the header
  // invalidate of the same entry. The flag is a cycle late only when it falls.
  logic [NUM_QUEUES-1:0] inv_block;
  logic [NUM_QUEUES-1:0] rdidx_ready;
  logic [NUM_QUEUES-1:0] rdidx_urgent;
  logic [NUM_QUEUES-1:0] rdidx_request;
  logic [NUM_QUEUES-1:0] rdidx_grant;
  logic [QW-1:0]         rdidx_grant_queue;
  logic                  rdidx_any;
  logic                  rdidx_in_ready;
  logic [63:0]           rdidx_value;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      inv_block <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        inv_block[q] <= inv_busy && (inv_entry == head_entry[q]);
      end
    end
  end

  assign rdidx_ready   = rdidx_pending & ~inv_block;
  assign rdidx_urgent  = rdidx_ready & released;
  assign rdidx_request = (|rdidx_urgent) ? rdidx_urgent : rdidx_ready;

  ember_round_robin #(
    .WIDTH (NUM_QUEUES)
  ) rdidx_arbiter (
    .clk         (clk),
    .reset       (core_reset),
    .request     (rdidx_request),
    .advance     (rdidx_in_ready),
    .grant       (rdidx_grant),
    .grant_index (rdidx_grant_queue),
    .grant_valid (rdidx_any)
  );

  always_comb begin
    rdidx_value = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      rdidx_value = rdidx_value | (ri[q] & {64{rdidx_grant[q]}});
    end
  end

  assign rdidx_taken = rdidx_grant & {NUM_QUEUES{rdidx_in_ready}};

  ember_skid_buffer #(
    .WIDTH (QW + 64)
  ) rdidx_output (
    .clk       (clk),
    .reset     (core_reset),
    .in_valid  (rdidx_any),
    .in_ready  (rdidx_in_ready),
    .in_data   ({rdidx_grant_queue, rdidx_value}),
    .out_valid (mf_rdidx_valid),
    .out_ready (mf_rdidx_ready),
    .out_data  ({mf_rdidx_queue, mf_rdidx_index})
  );

  // --------------------------------------------------------------------------
  // Queue drained
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_done_set <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        queue_done_set[q] <= advance[q] && (count_next[q] == '0)
                          && (ri[q][15:0] == write_index[q*16 +: 16]);
      end
    end
  end

endmodule
