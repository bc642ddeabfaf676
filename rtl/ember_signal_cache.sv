// ----------------------------------------------------------------------------
// ember_signal_cache.sv   Snooping signal cache, 4 ways x 128 sets
// ----------------------------------------------------------------------------

module ember_signal_cache
  import ember_cp_pkg::*;
#(
  parameter  int NUM_QUEUES = NUM_QUEUES_DEFAULT,
  localparam int HANDLES    = NUM_QUEUES * BARRIER_HANDLES,
  localparam int HW         = $clog2(HANDLES)
) (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,

  // North update port
  input  logic          sig_upd_valid,
  input  logic [47:0]   sig_upd_addr,
  input  logic [63:0]   sig_upd_value,

  // Accepted update, watched by the tracker
  output logic          update_valid,
  output logic [47:3]   update_addr,
  output logic          update_zero,

  // Look-ups from the tracker
  input  logic          lookup_valid,
  output logic          lookup_ready,
  input  logic [HW-1:0] lookup_handle,
  input  logic [47:3]   lookup_addr,

  // Look-up results
  output logic          result_valid,
  output logic [HW-1:0] result_handle,
  output logic          result_satisfied,
  output logic          result_read,

  // Reads owed by handles
  input  logic          handle_read_valid,
  output logic          handle_read_ready,
  input  logic [47:3]   handle_read_addr,

  // Reads to the signal request port
  output logic          cache_read_valid,
  input  logic          cache_read_ready,
  output logic [47:3]   cache_read_addr
);

  localparam int WAYS       = SIGNAL_CACHE_WAYS;
  localparam int SETS       = SIGNAL_CACHE_SETS;
  localparam int SET_WIDTH  = $clog2(SETS);
  localparam int TAG_WIDTH  = 48 - SET_WIDTH - 3;
  localparam int MISS_COUNT = 4;

  // Line write, kept for the two cycles after it lands
  typedef struct packed {
    logic                 valid;
    logic [SET_WIDTH-1:0] set;
    logic [1:0]           way;
    logic                 allocate;
    logic [TAG_WIDTH-1:0] tag;
    logic                 zero;
  } line_write_t;

  // --------------------------------------------------------------------------
  // Tag sweep after reset
  // --------------------------------------------------------------------------

  // The register files are not reset, so every tag word is written invalid
  // before the first look-up or update is taken.
  logic                 sweeping;
  logic [SET_WIDTH-1:0] sweep_set;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweeping  <= 1'b1;
      sweep_set <= '0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == SET_WIDTH'(SETS - 1)) begin
        sweeping <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Update port register at the north edge (stage U1)
  // --------------------------------------------------------------------------

  logic [63:0] update_value;
  logic [2:0]  unused_update_offset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= sig_upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sig_upd_valid) begin
      update_addr  <= sig_upd_addr[47:3];
      update_zero  <= (sig_upd_value == 64'd0);
      update_value <= sig_upd_value;
    end
  end

  assign unused_update_offset = sig_upd_addr[2:0];

  // --------------------------------------------------------------------------
  // Register file read ports (U1 or L1)
  // --------------------------------------------------------------------------

  // An update always takes the tag read port; a look-up in the same cycle is
  // lost and handled as a miss.
  logic                 lookup_take;
  logic                 lookup_lost;
  logic                 tag_read;
  logic [SET_WIDTH-1:0] tag_read_set;
  logic                 value_read;

  assign lookup_ready = ~sweeping;
  assign lookup_take  = lookup_valid & lookup_ready;
  assign lookup_lost  = update_valid;
  assign tag_read     = (update_valid & ~sweeping) | lookup_take;
  assign tag_read_set = update_valid ? update_addr[9:3] : lookup_addr[9:3];
  assign value_read   = lookup_take & ~lookup_lost;

  // --------------------------------------------------------------------------
  // Pipeline stages behind the read
  // --------------------------------------------------------------------------

  // Update: U2 while the files answer, U3 compares and writes
  logic                 read_update_valid;
  logic [47:3]          read_update_addr;
  logic [63:0]          read_update_value;
  logic                 read_update_zero;
  logic                 capture_valid;
  logic [47:3]          capture_addr;
  logic [63:0]          capture_value;
  logic                 capture_zero;

  // Look-up: L2 while the files answer, L3 decides
  logic                 read_lookup_valid;
  logic                 read_lookup_lost;
  logic [HW-1:0]        read_lookup_handle;
  logic [47:3]          read_lookup_addr;
  logic                 read_lookup_seen;
  logic                 decide_valid;
  logic                 decide_lost;
  logic [HW-1:0]        decide_handle;
  logic [47:3]          decide_addr;
  logic                 decide_seen;

  // Zero updates of the looked-up address in the update register, from the
  // cycle of the read on. They repeat the handle's own watch, whose compare
  // is a cycle late in the tracker, so that a handle already satisfied takes
  // no miss register and owes no read.
  logic                 take_seen;
  logic                 read_seen;
  logic                 decide_seen_now;

  assign take_seen       = update_valid && update_zero && (update_addr == lookup_addr);
  assign read_seen       = update_valid && update_zero && (update_addr == read_lookup_addr);
  assign decide_seen_now = update_valid && update_zero && (update_addr == decide_addr);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_update_valid <= 1'b0;
      capture_valid     <= 1'b0;
      read_lookup_valid <= 1'b0;
      decide_valid      <= 1'b0;
    end else begin
      read_update_valid <= update_valid & ~sweeping;
      capture_valid     <= read_update_valid;
      read_lookup_valid <= lookup_take;
      decide_valid      <= read_lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_update_addr   <= update_addr;
    read_update_value  <= update_value;
    read_update_zero   <= update_zero;
    capture_addr       <= read_update_addr;
    capture_value      <= read_update_value;
    capture_zero       <= read_update_zero;
    read_lookup_lost   <= lookup_lost;
    read_lookup_handle <= lookup_handle;
    read_lookup_addr   <= lookup_addr;
    read_lookup_seen   <= take_seen;
    decide_lost        <= read_lookup_lost;
    decide_handle      <= read_lookup_handle;
    decide_addr        <= read_lookup_addr;
    decide_seen        <= read_lookup_seen || read_seen;
  end

  // --------------------------------------------------------------------------
  // Register files and their read registers
  // --------------------------------------------------------------------------

  line_write_t          present;
  logic [63:0]          tag_read_data   [WAYS];
  logic [63:0]          value_read_data [WAYS];
  logic [TAG_WIDTH:0]   tag_capture     [WAYS];
  logic [63:0]          value_capture   [WAYS];
  logic [SET_WIDTH-1:0] capture_set;
  logic [TAG_WIDTH-1:0] capture_tag;

  assign capture_set = capture_addr[9:3];
  assign capture_tag = capture_addr[47:10];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic                 tag_write;
    logic [SET_WIDTH-1:0] tag_write_set;
    logic [63:0]          tag_write_data;
    logic                 value_write;

    // The update compare writes in its own cycle
    assign tag_write      = sweeping | (present.valid & present.allocate & (present.way == 2'(w)));
    assign tag_write_set  = sweeping ? sweep_set : capture_set;
    assign tag_write_data = sweeping ? 64'd0 : {{(63 - TAG_WIDTH){1'b0}}, 1'b1, capture_tag};
    assign value_write    = present.valid & (present.way == 2'(w));

    ember_regfile_128x64 tag_file (
      .write_clk     (clk),
      .write_enable  (tag_write),
      .write_address (tag_write_set),
      .write_data    (tag_write_data),
      .write_mask    ({64{1'b1}}),
      .read_clk      (clk),
      .read_enable   (tag_read),
      .read_address  (tag_read_set),
      .read_data     (tag_read_data[w]),
      .scan_en       (scan_en)
    );

    ember_regfile_128x64 value_file (
      .write_clk     (clk),
      .write_enable  (value_write),
      .write_address (capture_set),
      .write_data    (capture_value),
      .write_mask    ({64{1'b1}}),
      .read_clk      (clk),
      .read_enable   (value_read),
      .read_address  (lookup_addr[9:3]),
      .read_data     (value_read_data[w]),
      .scan_en       (scan_en)
    );

    // Read registers beside the files; the tag port serves one stage a cycle
    always_ff @(posedge clk) begin
      if (read_update_valid || (read_lookup_valid && !read_lookup_lost)) begin
        tag_capture[w] <= tag_read_data[w][TAG_WIDTH:0];
      end
    end

    always_ff @(posedge clk) begin
      if (read_lookup_valid && !read_lookup_lost) begin
        value_capture[w] <= value_read_data[w];
      end
    end
  end

  logic unused_tag_bits;

  always_comb begin
    unused_tag_bits = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      unused_tag_bits = unused_tag_bits ^ (^tag_read_data[w][63:TAG_WIDTH+1]);
    end
  end

  // --------------------------------------------------------------------------
  // Writes landed in the last two cycles
  // --------------------------------------------------------------------------

  // A read returns the files as they were before the write landing on its own
  // edge, so data read two cycles ago misses the two writes landed since.
  // The older write keeps no set or tag, since its compares were made while
  // it was the recent one.
  line_write_t landed_recent;
  logic        older_valid;
  logic [1:0]  older_way;
  logic        older_allocate;
  logic        older_zero;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      landed_recent  <= '0;
      older_valid    <= 1'b0;
      older_way      <= '0;
      older_allocate <= 1'b0;
      older_zero     <= 1'b0;
    end else begin
      landed_recent  <= present;
      older_valid    <= landed_recent.valid;
      older_way      <= landed_recent.way;
      older_allocate <= landed_recent.allocate;
      older_zero     <= landed_recent.zero;
    end
  end

  // --------------------------------------------------------------------------
  // Miss registers
  // --------------------------------------------------------------------------

  logic [MISS_COUNT-1:0] miss_live;
  logic [47:3]           miss_addr      [MISS_COUNT];
  logic [MISS_COUNT-1:0] miss_read_owed;
  logic [MISS_COUNT-1:0] miss_allocate;
  logic [MISS_COUNT-1:0] miss_match_end;

  // --------------------------------------------------------------------------
  // Compares made a stage early
  // --------------------------------------------------------------------------

  // Each later stage sees the landed writes and miss registers of its own
  // cycle, so these compares take the state after this edge: the write being
  // presented now, and a miss register allocated or ended now.
  logic                  update_recent_set;
  logic                  update_recent_tag;
  logic                  update_older_set;
  logic                  update_older_tag;
  logic [MISS_COUNT-1:0] update_miss_match;
  logic [1:0]            update_victim;
  logic                  lookup_recent_set;
  logic                  lookup_recent_tag;
  logic                  lookup_older_set;
  logic                  lookup_older_tag;
  logic [MISS_COUNT-1:0] lookup_miss_match;
  logic [1:0]            victim [SETS];
  logic                  victim_advance;
  logic [1:0]            victim_next;

  always_ff @(posedge clk) begin
    update_recent_set <= (capture_set == read_update_addr[9:3]);
    update_recent_tag <= (capture_tag == read_update_addr[47:10]);
    update_older_set  <= (landed_recent.set == read_update_addr[9:3]);
    update_older_tag  <= (landed_recent.tag == read_update_addr[47:10]);
    lookup_recent_set <= (capture_set == read_lookup_addr[9:3]);
    lookup_recent_tag <= (capture_tag == read_lookup_addr[47:10]);
    lookup_older_set  <= (landed_recent.set == read_lookup_addr[9:3]);
    lookup_older_tag  <= (landed_recent.tag == read_lookup_addr[47:10]);

    if (victim_advance && capture_set == read_update_addr[9:3]) begin
      update_victim <= victim_next;
    end else begin
      update_victim <= victim[read_update_addr[9:3]];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      update_miss_match <= '0;
      lookup_miss_match <= '0;
    end else begin
      for (int m = 0; m < MISS_COUNT; m++) begin
        if (miss_allocate[m]) begin
          update_miss_match[m] <= (decide_addr == read_update_addr);
          lookup_miss_match[m] <= (decide_addr == read_lookup_addr);
        end else begin
          update_miss_match[m] <= miss_live[m] && !miss_match_end[m] && (miss_addr[m] == read_update_addr);
          lookup_miss_match[m] <= miss_live[m] && !miss_match_end[m] && (miss_addr[m] == read_lookup_addr);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Update compare and write (stage U3)
  // --------------------------------------------------------------------------

  logic [WAYS-1:0] update_view_valid;
  logic [WAYS-1:0] update_hit;
  logic            update_hit_any;
  logic [1:0]      update_hit_way;
  logic            update_found;
  logic            set_full;
  logic [1:0]      first_invalid_way;

  // Newest view of the set: read data, then the older and the recent write
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      update_view_valid[w] = tag_capture[w][TAG_WIDTH];
      update_hit[w]        = tag_capture[w][TAG_WIDTH] && (tag_capture[w][TAG_WIDTH-1:0] == capture_tag);
      if (older_valid && older_allocate && update_older_set && older_way == 2'(w)) begin
        update_view_valid[w] = 1'b1;
        update_hit[w]        = update_older_tag;
      end
      if (landed_recent.valid && landed_recent.allocate && update_recent_set && landed_recent.way == 2'(w)) begin
        update_view_valid[w] = 1'b1;
        update_hit[w]        = update_recent_tag;
      end
    end
  end

  always_comb begin
    update_hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (update_hit[w]) begin
        update_hit_way = update_hit_way | 2'(w);
      end
    end
  end

  assign update_hit_any = |update_hit;
  assign update_found   = |update_miss_match;

  // Victim: the lowest invalid way, else the set's round-robin pointer
  always_comb begin
    first_invalid_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!update_view_valid[w]) begin
        first_invalid_way = 2'(w);
      end
    end
  end

  assign set_full = &update_view_valid;

  always_comb begin
    present.valid    = capture_valid && (update_hit_any || update_found);
    present.set      = capture_set;
    present.allocate = !update_hit_any;
    present.tag      = capture_tag;
    present.zero     = capture_zero;
    if (update_hit_any) begin
      present.way = update_hit_way;
    end else if (!set_full) begin
      present.way = first_invalid_way;
    end else begin
      present.way = update_victim;
    end
  end

  // The match ends the miss, since its write lands at this edge
  assign miss_match_end = update_miss_match & {MISS_COUNT{capture_valid}};
  assign victim_advance = capture_valid && update_found && !update_hit_any && set_full;
  assign victim_next    = update_victim + 1'b1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int s = 0; s < SETS; s++) begin
        victim[s] <= '0;
      end
    end else if (victim_advance) begin
      victim[capture_set] <= victim_next;
    end
  end

  // --------------------------------------------------------------------------
  // Look-up decision (stage L3)
  // --------------------------------------------------------------------------

  logic [WAYS-1:0] lookup_hit;
  logic [WAYS-1:0] lookup_view_zero;
  logic            lookup_hit_any;
  logic            lookup_zero;
  logic            lookup_satisfied;
  logic            lookup_found;
  logic            lookup_miss;
  logic            lookup_read;
  logic [TAG_WIDTH-1:0] decide_tag;

  assign decide_tag = decide_addr[47:10];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      lookup_hit[w]       = tag_capture[w][TAG_WIDTH] && (tag_capture[w][TAG_WIDTH-1:0] == decide_tag);
      lookup_view_zero[w] = (value_capture[w] == 64'd0);
      if (older_valid && lookup_older_set && older_way == 2'(w)) begin
        lookup_view_zero[w] = older_zero;
        if (older_allocate) begin
          lookup_hit[w] = lookup_older_tag;
        end
      end
      if (landed_recent.valid && lookup_recent_set && landed_recent.way == 2'(w)) begin
        lookup_view_zero[w] = landed_recent.zero;
        if (landed_recent.allocate) begin
          lookup_hit[w] = lookup_recent_tag;
        end
      end
      lookup_hit[w] = lookup_hit[w] && !decide_lost;
    end
  end

  assign lookup_hit_any   = |lookup_hit;
  assign lookup_zero      = |(lookup_hit & lookup_view_zero);
  assign lookup_satisfied = lookup_zero || decide_seen || decide_seen_now;
  assign lookup_found     = |lookup_miss_match;
  assign lookup_miss      = decide_valid && !lookup_hit_any && !lookup_satisfied;

  // A live register for the address has not met its update yet, and that
  // update will pass the handle's watch, so the handle only waits. With no
  // register free the read goes out for the handle alone.
  always_comb begin
    miss_allocate = '0;
    for (int m = MISS_COUNT - 1; m >= 0; m--) begin
      if (!miss_live[m]) begin
        miss_allocate    = '0;
        miss_allocate[m] = lookup_miss && !lookup_found;
      end
    end
  end

  assign lookup_read = lookup_miss && !lookup_found && (&miss_live);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_valid     <= 1'b0;
      result_handle    <= '0;
      result_satisfied <= 1'b0;
      result_read      <= 1'b0;
    end else begin
      result_valid     <= decide_valid;
      result_handle    <= decide_handle;
      result_satisfied <= lookup_satisfied;
      result_read      <= lookup_read;
    end
  end

  // --------------------------------------------------------------------------
  // Miss register state
  // --------------------------------------------------------------------------

  logic [MISS_COUNT-1:0] miss_read_request;
  logic [MISS_COUNT-1:0] miss_read_grant;
  logic                  miss_read_any;

  // A register whose update arrives now owes no read
  assign miss_read_request = miss_read_owed & ~miss_match_end;

  always_comb begin
    miss_read_grant = '0;
    for (int m = MISS_COUNT - 1; m >= 0; m--) begin
      if (miss_read_request[m]) begin
        miss_read_grant    = '0;
        miss_read_grant[m] = 1'b1;
      end
    end
  end

  assign miss_read_any = |miss_read_request;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      miss_live      <= '0;
      miss_read_owed <= '0;
    end else begin
      for (int m = 0; m < MISS_COUNT; m++) begin
        if (miss_allocate[m]) begin
          miss_live[m]      <= 1'b1;
          miss_read_owed[m] <= 1'b1;
        end else if (miss_match_end[m]) begin
          miss_live[m]      <= 1'b0;
          miss_read_owed[m] <= 1'b0;
        end else if (cache_read_ready && miss_read_grant[m]) begin
          miss_read_owed[m] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MISS_COUNT; m++) begin
      if (miss_allocate[m]) begin
        miss_addr[m] <= decide_addr;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Signal reads, miss registers first
  // --------------------------------------------------------------------------

  logic [47:3] miss_read_addr;

  always_comb begin
    miss_read_addr = '0;
    for (int m = 0; m < MISS_COUNT; m++) begin
      miss_read_addr = miss_read_addr | (miss_addr[m] & {45{miss_read_grant[m]}});
    end
  end

  assign cache_read_valid  = miss_read_any | handle_read_valid;
  assign cache_read_addr   = miss_read_any ? miss_read_addr : handle_read_addr;
  assign handle_read_ready = cache_read_ready & ~miss_read_any;

endmodule
