// ----------------------------------------------------------------------------
// ember_tracker.sv   Barrier-AND dependency slots, one per queue
// ----------------------------------------------------------------------------

module ember_tracker
  import ember_cp_pkg::*;
#(
  parameter  int NUM_QUEUES = NUM_QUEUES_DEFAULT,
  localparam int QW         = queue_width(NUM_QUEUES),
  localparam int HANDLES    = NUM_QUEUES * BARRIER_HANDLES,
  localparam int HW         = $clog2(HANDLES)
) (
  input  logic                                    clk,
  input  logic                                    core_reset,

  // Picks
  input  logic                                    pick_valid,
  input  logic [QW-1:0]                           pick_queue,
  input  logic                                    pick_class,
  output logic [NUM_QUEUES-1:0]                   barrier_busy,

  // Barrier-AND packets from the parser
  input  logic                                    barrier_valid,
  input  logic [QW-1:0]                           barrier_queue,
  input  logic [8:0]                              barrier_entry,
  input  logic [BARRIER_HANDLES*SIGNAL_WIDTH-1:0] barrier_handles,

  // Done marks to the completion table
  output logic                                    barrier_done_valid,
  output logic [8:0]                              barrier_done_entry,

  // Accepted updates from the signal cache
  input  logic                                    update_valid,
  input  logic [47:3]                             update_addr,
  input  logic                                    update_zero,

  // Look-ups
  output logic                                    lookup_valid,
  input  logic                                    lookup_ready,
  output logic [HW-1:0]                           lookup_handle,
  output logic [47:3]                             lookup_addr,
  input  logic                                    result_valid,
  input  logic [HW-1:0]                           result_handle,
  input  logic                                    result_satisfied,
  input  logic                                    result_read,

  // Reads owed by handles
  output logic                                    handle_read_valid,
  input  logic                                    handle_read_ready,
  output logic [47:3]                             handle_read_addr
);

  localparam int HPQ = BARRIER_HANDLES;

  // --------------------------------------------------------------------------
  // Slot and handle state
  // --------------------------------------------------------------------------

  logic [NUM_QUEUES-1:0] loaded;
  logic [8:0]            slot_entry   [NUM_QUEUES];
  logic [47:3]           handle_addr  [HANDLES];
  logic [HANDLES-1:0]    pending;
  logic [HANDLES-1:0]    need_lookup;
  logic [HANDLES-1:0]    in_lookup;
  logic [HANDLES-1:0]    read_owed;
  logic [HANDLES-1:0]    staged_lookup_onehot;

  // --------------------------------------------------------------------------
  // Update watch
  // --------------------------------------------------------------------------

  // The compare of every watching handle with the update register takes its
  // own stage, so a zero update satisfies its handles one cycle later.
  logic [HANDLES-1:0] presented_lookup;
  logic [HANDLES-1:0] watching;
  logic [HANDLES-1:0] watch_match;

  always_comb begin
    for (int h = 0; h < HANDLES; h++) begin
      presented_lookup[h] = lookup_valid && (lookup_handle == HW'(h));
    end
  end

  // A handle watches from the cycle its look-up is taken by the cache
  assign watching = pending & ~need_lookup & ~staged_lookup_onehot
                  & ~(presented_lookup & {HANDLES{~lookup_ready}});

  always_ff @(posedge clk) begin
    if (core_reset) begin
      watch_match <= '0;
    end else begin
      for (int h = 0; h < HANDLES; h++) begin
        watch_match[h] <= update_valid && update_zero && watching[h] && (handle_addr[h] == update_addr);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Satisfaction
  // --------------------------------------------------------------------------

  logic [HANDLES-1:0] result_select;
  logic [HANDLES-1:0] satisfied_now;

  always_comb begin
    for (int h = 0; h < HANDLES; h++) begin
      result_select[h] = result_valid && (result_handle == HW'(h));
    end
  end

  assign satisfied_now = pending & (watch_match | (result_select & {HANDLES{result_satisfied}}));

  // --------------------------------------------------------------------------
  // Handle selection for look-ups and reads
  // --------------------------------------------------------------------------

  // Look-ups and reads take turns while both wait, and either kind goes in
  // every cycle while the other has none, one handle a cycle. The grant is
  // registered as a one-hot vector and the handle address is multiplexed in
  // the next cycle, when the request register of that kind is known free.
  logic                  select_phase;
  logic                  lookup_turn;
  logic                  lookup_free;
  logic                  read_free;
  logic                  select_load;
  logic [HANDLES-1:0]    select_request;
  logic [NUM_QUEUES-1:0] queue_request;
  logic [HPQ-1:0]        queue_first   [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] queue_grant;
  logic [QW-1:0]         unused_queue_granted;
  logic                  select_any;
  logic [HANDLES-1:0]    select_onehot;
  logic                  read_request_valid;
  logic [HW-1:0]         read_request_handle;
  logic                  staged_valid;
  logic                  staged_lookup;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      select_phase <= 1'b0;
    end else begin
      select_phase <= !select_phase;
    end
  end

  assign lookup_turn    = (|need_lookup) & (select_phase | ~(|read_owed));
  assign select_request = lookup_turn ? need_lookup : read_owed;

  // Lowest handle of each queue
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      queue_first[q] = '0;
      for (int i = HPQ - 1; i >= 0; i--) begin
        if (select_request[q*HPQ + i]) begin
          queue_first[q]    = '0;
          queue_first[q][i] = 1'b1;
        end
      end
      queue_request[q] = |select_request[q*HPQ +: HPQ];
    end
  end

  ember_round_robin #(
    .WIDTH (NUM_QUEUES)
  ) select_arbiter (
    .clk         (clk),
    .reset       (core_reset),
    .request     (queue_request),
    .advance     (select_load),
    .grant       (queue_grant),
    .grant_index (unused_queue_granted),
    .grant_valid (select_any)
  );

  // The look-up register frees in the cycle the cache takes its look-up.
  // The cache refuses look-ups only in its tag sweep after reset, so a port
  // ready now is ready in the next cycle, and a look-up may follow one still
  // in the granted register. A read waits until no read is ahead of it.
  assign lookup_free = lookup_ready | (~lookup_valid & ~(staged_valid & staged_lookup));
  assign read_free   = ~read_request_valid & ~(staged_valid & ~staged_lookup);
  assign select_load = select_any & (lookup_turn ? lookup_free : read_free);

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      for (int i = 0; i < HPQ; i++) begin
        select_onehot[q*HPQ + i] = select_load & queue_grant[q] & queue_first[q][i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Granted handle register
  // --------------------------------------------------------------------------

  logic [HANDLES-1:0] staged_onehot;
  logic [HW-1:0]      staged_handle;
  logic [47:3]        staged_addr;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      staged_valid  <= 1'b0;
      staged_lookup <= 1'b0;
      staged_onehot <= '0;
    end else begin
      staged_valid  <= select_load;
      staged_lookup <= lookup_turn;
      staged_onehot <= select_onehot;
    end
  end

  always_comb begin
    staged_addr   = '0;
    staged_handle = '0;
    for (int h = 0; h < HANDLES; h++) begin
      staged_addr   = staged_addr | (handle_addr[h] & {45{staged_onehot[h]}});
      staged_handle = staged_handle | (HW'(h) & {HW{staged_onehot[h]}});
    end
  end

  assign staged_lookup_onehot = staged_onehot & {HANDLES{staged_lookup}};

  // --------------------------------------------------------------------------
  // Request registers
  // --------------------------------------------------------------------------

  logic [HANDLES-1:0] presented_read;
  logic               read_withdrawn;
  logic               staged_read_cancel;

  always_comb begin
    for (int h = 0; h < HANDLES; h++) begin
      presented_read[h] = read_request_valid && (read_request_handle == HW'(h));
    end
  end

  // A handle satisfied while its read waits no longer needs the read
  assign read_withdrawn     = |(presented_read & satisfied_now);
  assign staged_read_cancel = |(staged_onehot & (satisfied_now | ~pending));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_valid       <= 1'b0;
      read_request_valid <= 1'b0;
    end else begin
      if (staged_valid && staged_lookup) begin
        lookup_valid <= 1'b1;
      end else if (lookup_ready) begin
        lookup_valid <= 1'b0;
      end

      if (read_request_valid) begin
        read_request_valid <= !handle_read_ready && !read_withdrawn;
      end else if (staged_valid && !staged_lookup) begin
        read_request_valid <= !staged_read_cancel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (staged_valid && staged_lookup) begin
      lookup_handle <= staged_handle;
      lookup_addr   <= staged_addr;
    end
    if (staged_valid && !staged_lookup) begin
      read_request_handle <= staged_handle;
      handle_read_addr    <= staged_addr;
    end
  end

  assign handle_read_valid = read_request_valid;

  // --------------------------------------------------------------------------
  // Done marks
  // --------------------------------------------------------------------------

  logic [NUM_QUEUES-1:0] slot_complete;
  logic [NUM_QUEUES-1:0] done_grant;
  logic [QW-1:0]         done_queue;
  logic                  done_any;
  logic [8:0]            done_entry;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      slot_complete[q] = loaded[q] && !(|pending[q*HPQ +: HPQ]) && !(|in_lookup[q*HPQ +: HPQ]);
    end
  end

  ember_round_robin #(
    .WIDTH (NUM_QUEUES)
  ) done_arbiter (
    .clk         (clk),
    .reset       (core_reset),
    .request     (slot_complete),
    .advance     (1'b1),
    .grant       (done_grant),
    .grant_index (done_queue),
    .grant_valid (done_any)
  );

  always_comb begin
    done_entry = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      done_entry = done_entry | (slot_entry[q] & {9{done_grant[q]}});
    end
  end

  logic unused_done_queue;

  assign unused_done_queue = ^done_queue;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      barrier_done_valid <= 1'b0;
      barrier_done_entry <= '0;
    end else begin
      barrier_done_valid <= done_any;
      barrier_done_entry <= done_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Slot updates
  // --------------------------------------------------------------------------

  logic [NUM_QUEUES-1:0] pick_select;
  logic [NUM_QUEUES-1:0] load_select;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      pick_select[q] = pick_valid && (pick_class == PICK_BARRIER_AND) && (pick_queue == QW'(q));
      load_select[q] = barrier_valid && (barrier_queue == QW'(q));
    end
  end

  // The pick reserves the slot; the handles follow from the parser
  always_ff @(posedge clk) begin
    if (core_reset) begin
      barrier_busy <= '0;
      loaded       <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (pick_select[q]) begin
          barrier_busy[q] <= 1'b1;
        end else if (done_grant[q]) begin
          barrier_busy[q] <= 1'b0;
        end

        if (load_select[q]) begin
          loaded[q] <= 1'b1;
        end else if (done_grant[q]) begin
          loaded[q] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (load_select[q]) begin
        slot_entry[q] <= barrier_entry;
        for (int i = 0; i < HPQ; i++) begin
          handle_addr[q*HPQ + i] <= barrier_handles[i*SIGNAL_WIDTH +: SIGNAL_WIDTH];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending     <= '0;
      need_lookup <= '0;
      in_lookup   <= '0;
      read_owed   <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        for (int i = 0; i < HPQ; i++) begin
          if (load_select[q]) begin
            // A zero handle is satisfied at once
            pending[q*HPQ + i]     <= (barrier_handles[i*SIGNAL_WIDTH +: SIGNAL_WIDTH] != '0);
            need_lookup[q*HPQ + i] <= (barrier_handles[i*SIGNAL_WIDTH +: SIGNAL_WIDTH] != '0);
            in_lookup[q*HPQ + i]   <= 1'b0;
            read_owed[q*HPQ + i]   <= 1'b0;
          end else begin
            if (satisfied_now[q*HPQ + i]) begin
              pending[q*HPQ + i] <= 1'b0;
            end

            // Selected into a request register
            if (select_onehot[q*HPQ + i] && lookup_turn) begin
              need_lookup[q*HPQ + i] <= 1'b0;
              in_lookup[q*HPQ + i]   <= 1'b1;
            end else if (result_select[q*HPQ + i]) begin
              in_lookup[q*HPQ + i] <= 1'b0;
            end

            if (satisfied_now[q*HPQ + i]) begin
              read_owed[q*HPQ + i] <= 1'b0;
            end else if (select_onehot[q*HPQ + i] && !lookup_turn) begin
              read_owed[q*HPQ + i] <= 1'b0;
            end else if (result_select[q*HPQ + i] && result_read && pending[q*HPQ + i]) begin
              read_owed[q*HPQ + i] <= 1'b1;
            end
          end
        end
      end
    end
  end

endmodule
