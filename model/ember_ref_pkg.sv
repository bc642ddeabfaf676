// ----------------------------------------------------------------------------
// ember_ref_pkg.sv   Reference model of the Ember-CP ports and registers
// ----------------------------------------------------------------------------

package ember_ref_pkg;

  // ==========================================================================
  // Codes and sizes
  // ==========================================================================

  localparam int DISPATCH_CREDITS = 16;
  localparam int RING_SLOTS       = 256;
  localparam int ENTRIES          = 512;

  localparam int TYPE_VENDOR          = 0;
  localparam int TYPE_INVALID         = 1;
  localparam int TYPE_KERNEL_DISPATCH = 2;
  localparam int TYPE_BARRIER_AND     = 3;
  localparam int TYPE_AGENT_DISPATCH  = 4;
  localparam int TYPE_BARRIER_OR      = 5;

  localparam int SCOPE_NONE     = 0;
  localparam int SCOPE_AGENT    = 1;
  localparam int SCOPE_SYSTEM   = 2;
  localparam int SCOPE_RESERVED = 3;

  localparam int CLASS_DISPATCH    = 0;
  localparam int CLASS_BARRIER     = 1;
  localparam int CLASS_INVALID     = 2;
  localparam int CLASS_UNSUPPORTED = 3;

  localparam int OP_ACQUIRE = 0;
  localparam int OP_RELEASE = 1;

  localparam int SIGNAL_READ      = 0;
  localparam int SIGNAL_DECREMENT = 1;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // Register map
  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_STATUS      = 12'h004;
  localparam bit [11:0] REG_ERROR       = 12'h008;
  localparam bit [11:0] REG_IRQ_ENABLE  = 12'h00C;
  localparam bit [11:0] REG_QUEUE_ERROR = 12'h010;
  localparam bit [11:0] REG_QUEUE_DONE  = 12'h014;
  localparam bit [11:0] QUEUE_BLOCK     = 12'h100;
  localparam bit [11:0] QUEUE_STRIDE    = 12'h020;

  localparam bit [11:0] Q_CONTROL       = 12'h00;
  localparam bit [11:0] Q_STATUS        = 12'h04;
  localparam bit [11:0] Q_RING_BASE_LO  = 12'h08;
  localparam bit [11:0] Q_RING_BASE_HI  = 12'h0C;
  localparam bit [11:0] Q_RING_SIZE     = 12'h10;
  localparam bit [11:0] Q_READ_INDEX_LO = 12'h14;
  localparam bit [11:0] Q_READ_INDEX_HI = 12'h18;

  localparam int ERROR_STRAY_FILL   = 0;
  localparam int ERROR_STRAY_ACK    = 1;
  localparam int ERROR_STRAY_CPL    = 2;
  localparam int ERROR_EXTRA_CREDIT = 3;

  localparam int IRQ_QUEUE_ERROR = 0;
  localparam int IRQ_QUEUE_DONE  = 1;
  localparam int IRQ_BLOCK_ERROR = 2;
  localparam int IRQ_CORE_RESET  = 3;

  // ==========================================================================
  // Allowances at the ports
  // ==========================================================================

  // Core reset against an access to a core register
  localparam int RESET_APART  = 0;
  localparam int RESET_ERROR  = 1;
  localparam int RESET_UNSEEN = 2;

  // The core keeps acting for a few cycles after a control reset or a
  // disable write, because both reach it through the register block.
  localparam int CONTROL_GRACE = 12;

  // A core event must show in a register read this many cycles after it.
  localparam int SETTLE        = 24;

  localparam int RELEASE_BOUND = 6;

  // The pick raises mf_inv_valid one cycle later and the descriptor five
  localparam int PICK_TO_DESCRIPTOR = 4;

  // A barrier's look-up starts after its pick, which mf_inv shows one cycle
  // later, so a signal value of the pick cycle counts as seen.
  localparam int LOOKUP_LEAD   = 1;

  // A new fetch may still leave in the cycles that decode an INVALID fill.
  // One granted at the edge that takes the fill's second beat reaches the
  // port five edges later.
  localparam int REFETCH_GRACE = 5;

  // A doorbell takes effect inside the core a few cycles after the port.
  localparam int DOORBELL_LAG  = 4;

  // A fetch leaves the port some cycles after the round robin grants it, and
  // a doorbell or pick reaches the requests a few cycles after the ports show
  // it. A queue counts as waiting for its turn only once it has waited this
  // long with the fetch port ready.
  localparam int FETCH_TURN_MARGIN = 24;

  typedef bit [511:0]      line_t;
  typedef bit [255:0]      descriptor_t;
  typedef longint unsigned index_t;

  // ==========================================================================
  // Packet
  // ==========================================================================

  class ember_packet;
    int unsigned kind;
    bit          barrier;
    int unsigned acquire_scope;
    int unsigned release_scope;
    int unsigned dimensions;
    bit [15:0]   workgroup_size [3];
    bit [31:0]   grid_size [3];
    bit [31:0]   private_segment_size;
    bit [31:0]   group_segment_size;
    bit [63:0]   kernel_object;
    bit [63:0]   kernarg_address;
    bit [63:0]   completion_signal;
    bit [63:0]   dependency [5];

    function new();
      kind = TYPE_KERNEL_DISPATCH;
      dimensions = 1;
      foreach (workgroup_size[i]) workgroup_size[i] = 1;
      foreach (grid_size[i]) grid_size[i] = 1;
      foreach (dependency[i]) dependency[i] = 0;
    endfunction

    function line_t encode();
      line_t line;
      line = '0;
      line[7:0]   = kind[7:0];
      line[8]     = barrier;
      line[10:9]  = acquire_scope[1:0];
      line[12:11] = release_scope[1:0];
      if (kind == TYPE_BARRIER_AND) begin
        for (int i = 0; i < 5; i++)
          line[64 + 64*i +: 64] = dependency[i];
      end else begin
        line[17:16]    = dimensions[1:0];
        line[32 +: 16] = workgroup_size[0];
        line[48 +: 16] = workgroup_size[1];
        line[64 +: 16] = workgroup_size[2];
        line[96 +: 32]  = grid_size[0];
        line[128 +: 32] = grid_size[1];
        line[160 +: 32] = grid_size[2];
        line[192 +: 32] = private_segment_size;
        line[224 +: 32] = group_segment_size;
        line[256 +: 64] = kernel_object;
        line[320 +: 64] = kernarg_address;
      end
      line[448 +: 64] = completion_signal;
      return line;
    endfunction

    function int klass();
      case (kind)
        TYPE_KERNEL_DISPATCH: return CLASS_DISPATCH;
        TYPE_BARRIER_AND:     return CLASS_BARRIER;
        TYPE_INVALID:         return CLASS_INVALID;
        default:              return CLASS_UNSUPPORTED;
      endcase
    endfunction

    function descriptor_t descriptor(int entry, int queue);
      descriptor_t value;
      value = '0;
      value[8:0]     = entry[8:0];
      value[10:9]    = dimensions[1:0];
      value[15:11]   = queue[4:0];
      value[63:16]   = kernel_object[47:0];
      value[111:64]  = kernarg_address[47:0];
      value[127:112] = workgroup_size[0];
      value[143:128] = workgroup_size[1];
      value[159:144] = workgroup_size[2];
      value[191:160] = grid_size[0];
      value[223:192] = grid_size[1];
      value[255:224] = grid_size[2];
      return value;
    endfunction

    function bit [47:3] signal_address();
      return completion_signal[47:3];
    endfunction
  endclass

  function automatic int fence_scope(int packet_scope);
    return (packet_scope == SCOPE_AGENT) ? 0 : 1;
  endfunction

  // ==========================================================================
  // Picked packet, from its pick to its retire
  // ==========================================================================

  class ember_record;
    int          queue;
    index_t      index;
    bit [45:0]   line;
    ember_packet packet;
    int          klass;
    int          entry;
    longint      pick_cycle;
    bit          inv_accepted;
    longint      inv_accept_cycle;
    bit          described;
    bit          done;
    longint      done_cycle;
    bit          release_issued;
    longint      release_issue_cycle;
    bit          release_acked;
    longint      release_ack_cycle;
    longint      release_ack_stalls;
    longint      release_run_stalls;
    bit          decremented;
    longint      decrement_cycle;
    bit          returned;
    longint      return_cycle;
    bit          return_presented;
    bit          late_reported;

    function bit needs_release();
      return packet.release_scope != SCOPE_NONE;
    endfunction

    function bit needs_decrement();
      return packet.signal_address() != 0;
    endfunction
  endclass

  // ==========================================================================
  // Signal value history at the L2
  // ==========================================================================

  class ember_signal_trace;
    bit [63:0] initial_value;
    longint    cycles [$];
    bit [63:0] values [$];

    function bit [63:0] value_at(longint cycle);
      bit [63:0] value;
      value = initial_value;
      foreach (cycles[i]) begin
        if (cycles[i] > cycle)
          break;
        value = values[i];
      end
      return value;
    endfunction

    // First cycle at or after `from` at which the value was zero, else -1
    function longint first_zero_since(longint from);
      if (value_at(from) == 0)
        return from;
      foreach (cycles[i])
        if (cycles[i] > from && values[i] == 0)
          return cycles[i];
      return -1;
    endfunction
  endclass

  // ==========================================================================
  // Register bit that the core sets and software clears
  // ==========================================================================

  class ember_event_bit;
    bit     may;
    longint must_after;

    function new();
      clear();
    endfunction

    function void clear();
      may = 0;
      must_after = -1;
    endfunction

    function void set_event(longint cycle);
      may = 1;
      if (must_after < 0)
        must_after = cycle + SETTLE;
    endfunction

    function void set_possible();
      may = 1;
    endfunction

    function bit must(longint cycle);
      return must_after >= 0 && cycle >= must_after;
    endfunction
  endclass

  // ==========================================================================
  // Queue state as seen from the ports
  // ==========================================================================

  typedef struct {
    bit [45:0] line;
    int        tag;
    index_t    index;
    longint    cycle;
  } refetch_t;

  class ember_queue_model;
    int            id;
    bit [31:0]     base_low;
    bit [13:0]     base_high;
    bit            base_low_known;
    bit            base_high_known;
    int            ring_log2;
    bit            size_known;

    bit            enabled;
    longint        enable_cycle;
    longint        disable_cycle;
    int            epoch;
    bit            halt_written;
    longint        halt_write_cycle;

    index_t        read_index;
    index_t        write_index;
    index_t        previous_write_index;
    bit            write_open;
    index_t        open_write_index;
    int            open_doorbells;
    longint        doorbell_cycle;
    index_t        fetch_index;
    index_t        head_index;
    int            slot_counter;
    int            entry_counter;
    longint        last_activity;
    longint        control_cycle;

    // Round robin of fetches and re-fetches
    longint        wait_start;
    index_t        wait_write_index;
    index_t        wait_head_index;
    longint        last_fetch_cycle;

    ember_packet   published [index_t];
    longint        delivered [index_t];
    refetch_t      refetches [$];

    ember_record   records [$];
    ember_record   last_barrier;
    ember_record   release_record;
    bit            acquire_outstanding;
    bit            acquire_acked;
    index_t        acquire_index;
    longint        acquire_issue_cycle;
    longint        acquire_ack_cycle;

    bit            halt_condition;
    ember_event_bit halt_bit;
    ember_event_bit queue_error;
    ember_event_bit queue_done;

    function new(int id);
      this.id = id;
      halt_bit = new();
      queue_error = new();
      queue_done = new();
      disable_cycle = -1000;
      control_cycle = -1000;
      forget_fetch_turns();
    endfunction

    function void forget_fetch_turns();
      wait_start = -1;
      last_fetch_cycle = -1;
    endfunction

    function bit [45:0] ring_base();
      return {base_high, base_low};
    endfunction

    function int ring_size();
      return 1 << ring_log2;
    endfunction

    function bit [45:0] ring_line(index_t index);
      return ring_base() + 46'(index & index_t'(ring_size() - 1));
    endfunction

    function bit acting(longint cycle);
      return enabled || cycle <= disable_cycle + CONTROL_GRACE;
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef struct {
    bit        valid;
    int        queue;
    int        epoch;
    index_t    index;
    bit [45:0] line;
    longint    cycle;
  } pending_fetch_t;

  class ember_ref_model;
    int               num_queues;
    int               queue_width;
    int               slots_per_queue;
    int               entries_per_queue;

    longint           cycle;
    int               errors;
    int               error_print_limit;

    ember_queue_model queues [];
    pending_fetch_t   pending [RING_SLOTS];
    ember_record      inv_order [$];
    longint           last_pick_cycle;
    longint           last_descriptor_cycle;
    longint           pick_to_descriptor;
    int               credit_balance;
    longint           stall_cycles;
    longint           release_run_base;

    ember_signal_trace signals [longint unsigned];
    longint           read_outstanding [longint unsigned];
    int               lookups [longint unsigned];
    int               reads [longint unsigned];

    bit [3:0]         irq_enable;
    ember_event_bit   block_error [4];
    ember_event_bit   core_reset_seen;
    bit               core_in_reset;
    longint           core_change_cycle;
    longint           core_reset_effect_cycle;
    longint           core_reset_end_cycle;
    bit               ctrl_in_reset;
    longint           ctrl_release_cycle;

    longint           picks;
    longint           descriptors;
    longint           retires;
    longint           decrements;
    longint           fences;
    longint           signal_reads;
    longint           release_latency_max;
    longint           release_latency_count;
    longint           fetch_turn_checks;
    longint           fetch_order_break;

    function new(int num_queues);
      this.num_queues   = num_queues;
      queue_width       = $clog2(num_queues);
      slots_per_queue   = RING_SLOTS / num_queues;
      entries_per_queue = ENTRIES / num_queues;
      error_print_limit = 30;
      queues = new[num_queues];
      foreach (queues[q])
        queues[q] = new(q);
      foreach (block_error[i])
        block_error[i] = new();
      core_reset_seen = new();
      pick_to_descriptor = -1;
      last_pick_cycle = -10;
      last_descriptor_cycle = -10;
      credit_balance = DISPATCH_CREDITS;
      fetch_order_break = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function void fail(string channel, string expected, string seen);
      errors++;
      if (errors <= error_print_limit)
        $display("%0d  FAIL  %-12s expected %s  seen %s", cycle, channel, expected, seen);
    endfunction

    function void tick(longint cycle, bit stalled);
      this.cycle = cycle;
      if (stalled)
        stall_cycles++;
    endfunction

    // ------------------------------------------------------------------------
    // Signals at the L2
    // ------------------------------------------------------------------------

    function ember_signal_trace trace(bit [47:3] address);
      longint unsigned key;
      key = longint'(address);
      if (!signals.exists(key))
        signals[key] = new();
      return signals[key];
    endfunction

    function void signal_initial(bit [47:3] address, bit [63:0] value);
      ember_signal_trace entry;
      entry = trace(address);
      entry.initial_value = value;
      entry.cycles.delete();
      entry.values.delete();
    endfunction

    function void signal_update(bit [47:0] address, bit [63:0] value);
      ember_signal_trace entry;
      longint unsigned key;
      entry = trace(address[47:3]);
      entry.cycles.push_back(cycle);
      entry.values.push_back(value);
      key = longint'(address[47:3]);
      if (read_outstanding.exists(key))
        read_outstanding.delete(key);
    endfunction

    // Cycle from which a barrier's handles were all satisfiable, else -1
    function longint barrier_satisfied(ember_record record);
      longint latest;
      latest = record.pick_cycle;
      for (int i = 0; i < 5; i++) begin
        bit [47:3] address;
        longint    zero;
        address = record.packet.dependency[i][47:3];
        if (address == 0)
          continue;
        zero = trace(address).first_zero_since(record.pick_cycle - LOOKUP_LEAD);
        if (zero < 0)
          return -1;
        if (zero > latest)
          latest = zero;
      end
      return latest;
    endfunction

    // Done strictly before the current cycle
    function bit record_done(ember_record record);
      if (record.klass == CLASS_BARRIER) begin
        longint satisfied;
        satisfied = barrier_satisfied(record);
        return satisfied >= 0 && satisfied < cycle;
      end
      return record.done && record.done_cycle < cycle;
    endfunction

    function bit record_retirable(ember_record record);
      if (!record_done(record))
        return 0;
      if (record.needs_release())
        return record.release_acked && record.release_ack_cycle < cycle;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Host side: packets written, doorbells
    // ------------------------------------------------------------------------

    function void publish(int q, index_t index, ember_packet packet);
      queues[q].published[index] = packet;
    endfunction

    // Read index after the retires that the block has decided, the RI that
    // the doorbell window is judged against. A release entry is decided
    // before its flush is requested, and any entry before its read index is
    // presented. An entry that is done may be decided already, which the
    // ports do not show, so the lowest and highest possible RI are returned.
    // Entries behind a release that waits for its acknowledge are decided
    // at their own decisions, so the highest RI runs on through them.
    function void decided_read_index(ember_queue_model queue, output index_t lowest, output index_t highest);
      index_t position;
      lowest = queue.read_index;
      highest = queue.read_index;
      position = queue.read_index;
      foreach (queue.records[i]) begin
        ember_record record;
        bit          decided;
        record = queue.records[i];
        if (record.returned)
          continue;
        position++;
        decided = record.return_presented || (record.needs_release() && record.release_issued);
        if (decided)
          lowest = position;
        else if (!record_done(record))
          break;
        highest = position;
      end
    endfunction

    // A doorbell must move WI forward and stay within the ring from RI. A
    // value behind WI also passes the window test on its own, yet taking it
    // would leave FI beyond WI, so it is ignored like any value that does not
    // advance WI within the window.
    function bit doorbell_taken(ember_queue_model queue, index_t write_index, index_t read_index, bit [15:0] value);
      bit [15:0] ahead;
      bit [15:0] window;
      bit [15:0] span;
      ahead  = value - write_index[15:0];
      window = value - read_index[15:0];
      span   = write_index[15:0] - read_index[15:0];
      return !(ahead == 0 || 32'(window) > queue.ring_size() || window <= span);
    endfunction

    // A doorbell whose outcome rests on a retire that the ports do not show
    // leaves WI open between two values, and the first fetch past the lower
    // one settles it. Returns 1 when WI may have moved.
    function bit doorbell(int q, bit [15:0] value);
      ember_queue_model queue;
      index_t           lowest;
      index_t           highest;
      index_t           outcome [$];
      index_t           low;
      index_t           high;
      if (q >= num_queues)
        return 0;
      queue = queues[q];
      if (!queue.enabled)
        return 0;
      decided_read_index(queue, lowest, highest);
      for (int branch = 0; branch < (queue.write_open ? 2 : 1); branch++) begin
        index_t write_index;
        write_index = branch == 0 ? queue.write_index : queue.open_write_index;
        for (int r = 0; r < 2; r++) begin
          index_t read_index;
          read_index = r == 0 ? lowest : highest;
          if (doorbell_taken(queue, write_index, read_index, value))
            outcome.push_back(write_index + index_t'(16'(value - write_index[15:0])));
          else
            outcome.push_back(write_index);
        end
      end
      low = outcome[0];
      high = outcome[0];
      foreach (outcome[i]) begin
        if (outcome[i] - queue.read_index < low - queue.read_index)
          low = outcome[i];
        if (outcome[i] - queue.read_index > high - queue.read_index)
          high = outcome[i];
      end
      foreach (outcome[i])
        if (outcome[i] != low && outcome[i] != high)
          fail("mf_db", $sformatf("queue %0d WI open between at most two values (bench)", q),
               $sformatf("%0d, %0d and %0d", low, outcome[i], high));
      if (low == queue.write_index && high == (queue.write_open ? queue.open_write_index : low))
        return 0;
      if (high != low)
        queue.open_doorbells++;
      queue.previous_write_index = queue.write_index;
      queue.doorbell_cycle = cycle;
      queue.write_index = low;
      queue.open_write_index = high;
      queue.write_open = high != low;
      return 1;
    endfunction

    // The open doorbell was ignored: the bench calls this once the block has
    // had time to fetch past the lower WI and did not
    function void close_doorbell(int q);
      queues[q].write_open = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Fetch and fill
    // ------------------------------------------------------------------------

    function void fetch(bit [45:0] line, int tag);
      ember_queue_model queue;
      bit [45:0] expected_line;
      int        expected_tag;
      int        q;

      if (tag >= num_queues * slots_per_queue) begin
        fail("mf_fetch", $sformatf("tag below %0d", num_queues * slots_per_queue), $sformatf("tag %0d", tag));
        return;
      end
      q = tag / slots_per_queue;
      queue = queues[q];
      queue.last_activity = cycle;

      if (pending[tag].valid)
        fail("mf_fetch", $sformatf("tag %0d free", tag), "tag still waiting for its fill");
      if (!queue.acting(cycle))
        fail("mf_fetch", $sformatf("no fetch for disabled queue %0d", q), $sformatf("line %h tag %0d", line, tag));

      // Re-fetch of an INVALID header
      foreach (queue.refetches[i]) begin
        if (queue.refetches[i].tag == tag) begin
          if (queue.refetches[i].line != line)
            fail("mf_fetch", $sformatf("re-fetch line %h", queue.refetches[i].line), $sformatf("line %h", line));
          pending[tag] = '{1, q, queue.epoch, queue.refetches[i].index, line, cycle};
          queue.refetches.delete(i);
          check_fetch_turns(q);
          return;
        end
      end
      if (queue.enabled && queue.refetches.size() > 0 && cycle > queue.refetches[0].cycle + REFETCH_GRACE)
        fail("mf_fetch", $sformatf("re-fetch of tag %0d ahead of new fetches", queue.refetches[0].tag),
             $sformatf("new fetch tag %0d", tag));

      if (queue.write_open && queue.fetch_index == queue.write_index) begin
        queue.write_index = queue.open_write_index;
        queue.write_open = 0;
      end
      check_fetch_turns(q);
      expected_line = queue.ring_line(queue.fetch_index);
      expected_tag  = q * slots_per_queue + queue.slot_counter;
      if (queue.write_index - queue.fetch_index == 0 || queue.write_index - queue.fetch_index >= index_t'(1) << 63)
        fail("mf_fetch", $sformatf("queue %0d fetch only below WI %0d", q, queue.write_index),
             $sformatf("fetch of index %0d", queue.fetch_index));
      if (queue.fetch_index - queue.head_index > index_t'(slots_per_queue))
        fail("mf_fetch", $sformatf("queue %0d at most %0d slots fetched and not picked", q, slots_per_queue),
             $sformatf("%0d", queue.fetch_index - queue.head_index + 1));
      if (line != expected_line || tag != expected_tag)
        fail("mf_fetch", $sformatf("queue %0d index %0d line %h tag %0d", q, queue.fetch_index, expected_line, expected_tag),
             $sformatf("line %h tag %0d", line, tag));
      pending[tag] = '{1, q, queue.epoch, queue.fetch_index, line, cycle};
      queue.fetch_index++;
      queue.slot_counter = (queue.slot_counter + 1) % slots_per_queue;
    endfunction

    // Round robin of fetches. Re-fetches and new fetches of every queue share
    // one round robin, and a queue's re-fetch goes ahead of its own new
    // fetches only. A queue that has waited for a fetch since before queue
    // q's previous fetch of either kind, and still waits, must have been
    // served in between. Waiting means enabled, with no CONTROL write in its
    // last few cycles, and either a re-fetch owed for longer than a fill takes
    // to decode, or FI below the WI and within the slots from the values that
    // WI and HI had when the wait began. A stalled fetch port or a core reset
    // leaves the order unjudged for a margin.
    function void fetch_turn_tick(bit fetch_stalled);
      if (fetch_stalled || core_in_reset)
        fetch_order_break = cycle;
      foreach (queues[q]) begin
        ember_queue_model queue;
        bit               active;
        bit               waiting;
        bit               refetch_waiting;
        queue = queues[q];
        active = queue.enabled && cycle > queue.control_cycle + CONTROL_GRACE;
        waiting = active &&
                  queue.write_index - queue.fetch_index - 1 < index_t'(1 << 16) &&
                  queue.fetch_index - queue.head_index < index_t'(slots_per_queue);
        if (waiting && queue.wait_start >= 0)
          waiting = queue.wait_write_index - queue.fetch_index - 1 < index_t'(1 << 16) &&
                    queue.fetch_index - queue.wait_head_index < index_t'(slots_per_queue);
        refetch_waiting = active && queue.refetches.size() > 0 && cycle > queue.refetches[0].cycle + REFETCH_GRACE;
        waiting = waiting || refetch_waiting;
        if (!waiting) begin
          queue.wait_start = -1;
        end else if (queue.wait_start < 0) begin
          queue.wait_start = cycle;
          queue.wait_write_index = queue.write_index;
          queue.wait_head_index = queue.head_index;
        end
      end
    endfunction

    function void check_fetch_turns(int q);
      ember_queue_model queue;
      longint           previous;
      queue = queues[q];
      previous = queue.last_fetch_cycle;
      queue.last_fetch_cycle = cycle;
      if (previous < 0 || fetch_order_break >= previous - FETCH_TURN_MARGIN)
        return;
      foreach (queues[r]) begin
        if (r == q || queues[r].wait_start < 0 || queues[r].wait_start > previous - FETCH_TURN_MARGIN)
          continue;
        fetch_turn_checks++;
        if (queues[r].last_fetch_cycle < previous) begin
          fail("mf_fetch", $sformatf("queue %0d, waiting since %0d, fetched between queue %0d's fetches at %0d and %0d (round robin)",
                                     r, queues[r].wait_start, q, previous, cycle),
               $sformatf("queue %0d fetched again first", q));
          return;
        end
      end
    endfunction

    function bit tag_pending(int tag);
      return tag < RING_SLOTS && pending[tag].valid;
    endfunction

    // Called when the second beat of a fill is accepted
    function void fill(int tag, line_t data);
      ember_queue_model queue;
      pending_fetch_t   entry;
      if (!tag_pending(tag)) begin
        fail("mf_fill", "fill for a pending tag (bench)", $sformatf("tag %0d", tag));
        return;
      end
      entry = pending[tag];
      pending[tag].valid = 0;
      queue = queues[entry.queue];
      queue.last_activity = cycle;
      if (entry.epoch != queue.epoch)
        return;
      if (data[7:0] == 8'(TYPE_INVALID)) begin
        queue.refetches.push_back('{entry.line, tag, entry.index, cycle});
        return;
      end
      queue.delivered[entry.index] = cycle;
      check_halt(queue);
    endfunction

    function void stray_fill();
      block_error[ERROR_STRAY_FILL].set_event(cycle);
    endfunction

    function bit fetch_pending(int q);
      foreach (pending[tag])
        if (pending[tag].valid && pending[tag].queue == q)
          return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Unsupported head halts the queue
    // ------------------------------------------------------------------------

    function void check_halt(ember_queue_model queue);
      ember_packet packet;
      if (!queue.enabled || queue.halt_condition)
        return;
      if (!queue.published.exists(queue.head_index) || !queue.delivered.exists(queue.head_index))
        return;
      packet = queue.published[queue.head_index];
      if (packet.klass() != CLASS_UNSUPPORTED)
        return;
      queue.halt_condition = 1;
      queue.halt_bit.set_event(cycle);
      queue.queue_error.set_event(cycle);
    endfunction

    function bit unsupported_head(ember_queue_model queue);
      return queue.published.exists(queue.head_index) && queue.delivered.exists(queue.head_index) &&
             queue.published[queue.head_index].klass() == CLASS_UNSUPPORTED;
    endfunction

    function bit halted(ember_queue_model queue);
      if (queue.halt_condition)
        return 1;
      return queue.halt_written && cycle > queue.halt_write_cycle + CONTROL_GRACE;
    endfunction

    // ------------------------------------------------------------------------
    // Pick, seen as the header invalidate write it issues
    // ------------------------------------------------------------------------

    // Returns the queue picked, or -1
    function int pick(bit [45:0] line);
      ember_queue_model queue;
      ember_record      record;
      ember_packet      packet;
      int               q;

      q = -1;
      foreach (queues[i]) begin
        if (!queues[i].base_low_known || !queues[i].size_known)
          continue;
        if (queues[i].fetch_index - queues[i].head_index - 1 < index_t'(slots_per_queue + 1) && queues[i].ring_line(queues[i].head_index) == line) begin
          q = i;
          break;
        end
      end
      if (q < 0) begin
        fail("mf_inv", "line of a fetched head packet", $sformatf("line %h", line));
        return -1;
      end
      queue = queues[q];
      queue.last_activity = cycle;

      if (cycle == last_pick_cycle + 1)
        fail("pick", "no pick in the cycle after a pick", $sformatf("queue %0d picked at %0d and %0d", q, last_pick_cycle, cycle));
      last_pick_cycle = cycle;

      if (!queue.acting(cycle))
        fail("pick", $sformatf("no pick for disabled queue %0d", q), $sformatf("index %0d", queue.head_index));
      if (halted(queue))
        fail("pick", $sformatf("no pick for halted queue %0d", q), $sformatf("index %0d", queue.head_index));
      if (!queue.published.exists(queue.head_index)) begin
        fail("pick", $sformatf("queue %0d index %0d published", q, queue.head_index), "nothing written there");
        return q;
      end
      packet = queue.published[queue.head_index];
      if (!queue.delivered.exists(queue.head_index))
        fail("pick", $sformatf("queue %0d index %0d filled with a valid header", q, queue.head_index), "picked before");
      if (packet.klass() != CLASS_DISPATCH && packet.klass() != CLASS_BARRIER)
        fail("pick", $sformatf("queue %0d index %0d not picked (type %0d)", q, queue.head_index, packet.kind), "picked");

      // Holds that the pick must respect
      if (packet.barrier)
        foreach (queue.records[i])
          if (!record_retirable(queue.records[i]))
            fail("pick", $sformatf("queue %0d index %0d barrier bit waits for entry %0d", q, queue.head_index, queue.records[i].entry),
                 "picked while outstanding");
      if (packet.acquire_scope != SCOPE_NONE) begin
        if (!(queue.acquire_acked && queue.acquire_index == queue.head_index && queue.acquire_ack_cycle < cycle))
          fail("pick", $sformatf("queue %0d index %0d acquire acknowledged first", q, queue.head_index), "picked without it");
      end
      if (queue.last_barrier != null) begin
        longint satisfied;
        satisfied = barrier_satisfied(queue.last_barrier);
        if (satisfied < 0 || satisfied >= cycle)
          fail("pick", $sformatf("queue %0d index %0d waits for barrier entry %0d", q, queue.head_index, queue.last_barrier.entry),
               "picked while the barrier slot is busy");
      end
      foreach (queue.records[i])
        if (queue.records[i].index + index_t'(entries_per_queue) == queue.head_index && !record_retirable(queue.records[i]))
          fail("pick", $sformatf("queue %0d index %0d waits for a free completion entry", q, queue.head_index),
               $sformatf("entry %0d still outstanding", queue.records[i].entry));

      record = new();
      record.queue      = q;
      record.index      = queue.head_index;
      record.line       = line;
      record.packet     = packet;
      record.klass      = packet.klass();
      record.entry      = q * entries_per_queue + queue.entry_counter;
      record.pick_cycle = cycle;
      queue.entry_counter = (queue.entry_counter + 1) % entries_per_queue;
      queue.head_index++;
      queue.records.push_back(record);
      inv_order.push_back(record);
      if (record.klass == CLASS_BARRIER) begin
        queue.last_barrier = record;
        for (int h = 0; h < 5; h++) begin
          longint unsigned key;
          key = longint'(packet.dependency[h][47:3]);
          if (key != 0)
            lookups[key] = lookups.exists(key) ? lookups[key] + 1 : 1;
        end
      end
      if (packet.acquire_scope != SCOPE_NONE)
        queue.acquire_acked = 0;
      if (record.klass == CLASS_DISPATCH) begin
        credit_balance--;
        if (credit_balance < 0)
          fail("credit", "a credit for every dispatch", $sformatf("queue %0d index %0d picked with none", q, record.index));
      end
      picks++;
      check_halt(queue);
      return q;
    endfunction

    function void inv_accepted(bit [45:0] line);
      ember_record record;
      if (inv_order.size() == 0) begin
        fail("mf_inv", "no header invalidate", $sformatf("line %h", line));
        return;
      end
      record = inv_order.pop_front();
      if (record.line != line)
        fail("mf_inv", $sformatf("line %h", record.line), $sformatf("line %h", line));
      record.inv_accepted = 1;
      record.inv_accept_cycle = cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Dispatch, credits and completions
    // ------------------------------------------------------------------------

    function void descriptor(descriptor_t value);
      ember_queue_model queue;
      ember_record      record;
      descriptor_t      expected;
      int               q;

      q = value[15:11];
      if (cycle == last_descriptor_cycle + 1)
        fail("wgd_disp", "no descriptor in the cycle after a descriptor", "two in a row");
      last_descriptor_cycle = cycle;
      if (q >= num_queues) begin
        fail("wgd_disp", "queue field below NUM_QUEUES", $sformatf("%0d", q));
        return;
      end
      queue = queues[q];
      queue.last_activity = cycle;
      foreach (queue.records[i]) begin
        if (queue.records[i].klass == CLASS_DISPATCH && !queue.records[i].described) begin
          record = queue.records[i];
          break;
        end
      end
      if (record == null) begin
        fail("wgd_disp", $sformatf("no descriptor for queue %0d", q), $sformatf("%h", value));
        return;
      end
      expected = record.packet.descriptor(record.entry, q);
      if (value != expected)
        fail("wgd_disp", $sformatf("queue %0d index %0d %h", q, record.index, expected), $sformatf("%h", value));
      if (pick_to_descriptor < 0) begin
        pick_to_descriptor = cycle - record.pick_cycle;
        if (pick_to_descriptor != PICK_TO_DESCRIPTOR)
          fail("wgd_disp", $sformatf("descriptor %0d cycles after its header invalidate rises", PICK_TO_DESCRIPTOR),
               $sformatf("%0d cycles", pick_to_descriptor));
      end else if (cycle - record.pick_cycle != pick_to_descriptor)
        fail("wgd_disp", $sformatf("%0d cycles after the pick", pick_to_descriptor),
             $sformatf("%0d cycles", cycle - record.pick_cycle));
      record.described = 1;
      descriptors++;
    endfunction

    function void credit_returned();
      if (credit_balance < DISPATCH_CREDITS)
        credit_balance++;
      else
        block_error[ERROR_EXTRA_CREDIT].set_event(cycle);
    endfunction

    // Returns 0 when no outstanding dispatch has this id (a stray)
    function bit completion(int id);
      int q;
      q = id / entries_per_queue;
      if (q < num_queues)
        foreach (queues[q].records[i])
          if (queues[q].records[i].entry == id && queues[q].records[i].klass == CLASS_DISPATCH &&
              queues[q].records[i].described && !queues[q].records[i].done) begin
            queues[q].records[i].done = 1;
            queues[q].records[i].done_cycle = cycle;
            return 1;
          end
      block_error[ERROR_STRAY_CPL].set_event(cycle);
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Fences
    // ------------------------------------------------------------------------

    function void fence(int id, int scope);
      ember_queue_model queue;
      int op;
      int q;

      op = id >> queue_width;
      q  = id & ((1 << queue_width) - 1);
      fences++;
      if (q >= num_queues) begin
        fail("l2_fence", "queue below NUM_QUEUES", $sformatf("id %0d", id));
        return;
      end
      queue = queues[q];
      queue.last_activity = cycle;
      if (!queue.acting(cycle) && op == OP_ACQUIRE)
        fail("l2_fence", $sformatf("no acquire for disabled queue %0d", q), "acquire");
      if (op == OP_ACQUIRE)
        acquire_fence(queue, scope);
      else
        release_fence(queue, scope);
    endfunction

    function void acquire_fence(ember_queue_model queue, int scope);
      ember_packet packet;
      index_t      index;
      index = queue.head_index;
      if (queue.acquire_outstanding)
        fail("l2_fence", $sformatf("one acquire outstanding on queue %0d", queue.id), "a second acquire");
      if (queue.acquire_acked && queue.acquire_index == index)
        fail("l2_fence", $sformatf("one acquire for queue %0d index %0d", queue.id, index), "a second acquire");
      queue.acquire_outstanding = 1;
      queue.acquire_acked = 0;
      queue.acquire_index = index;
      queue.acquire_issue_cycle = cycle;
      if (!queue.published.exists(index) || !queue.delivered.exists(index)) begin
        fail("l2_fence", $sformatf("acquire for a fetched head of queue %0d", queue.id), $sformatf("index %0d not filled", index));
        return;
      end
      packet = queue.published[index];
      if (packet.acquire_scope == SCOPE_NONE || packet.klass() > CLASS_BARRIER) begin
        fail("l2_fence", $sformatf("no acquire for queue %0d index %0d", queue.id, index), "acquire");
        return;
      end
      if (scope != fence_scope(packet.acquire_scope))
        fail("l2_fence", $sformatf("acquire scope %0d for queue %0d index %0d", fence_scope(packet.acquire_scope), queue.id, index),
             $sformatf("scope %0d", scope));

      // Issued only once every other hold but credit is clear
      if (queue.last_barrier != null) begin
        longint satisfied;
        satisfied = barrier_satisfied(queue.last_barrier);
        if (satisfied < 0 || satisfied >= cycle)
          fail("l2_fence", $sformatf("acquire for queue %0d after barrier entry %0d is satisfied", queue.id, queue.last_barrier.entry),
               "acquire while it waits");
      end
      if (packet.barrier)
        foreach (queue.records[i])
          if (!record_retirable(queue.records[i]))
            fail("l2_fence", $sformatf("acquire for queue %0d index %0d after entry %0d", queue.id, index, queue.records[i].entry),
                 "acquire under the barrier bit");
      foreach (queue.records[i])
        if (queue.records[i].index + index_t'(entries_per_queue) == index && !record_retirable(queue.records[i]))
          fail("l2_fence", $sformatf("acquire for queue %0d after a completion entry frees", queue.id), "acquire with the window full");
    endfunction

    function void release_fence(ember_queue_model queue, int scope);
      ember_record record;
      if (queue.release_record != null && !queue.release_record.release_acked)
        fail("l2_fence", $sformatf("one release outstanding on queue %0d", queue.id), "a second release");
      foreach (queue.records[i]) begin
        if (queue.records[i].needs_release() && !queue.records[i].release_issued) begin
          record = queue.records[i];
          break;
        end
        if (!queue.records[i].needs_release() && !record_done(queue.records[i])) begin
          fail("l2_fence", $sformatf("release of queue %0d after entry %0d retires", queue.id, queue.records[i].entry),
               "release out of order");
          break;
        end
      end
      if (record == null) begin
        fail("l2_fence", $sformatf("no release for queue %0d", queue.id), "release");
        return;
      end
      if (!record_done(record))
        fail("l2_fence", $sformatf("release for entry %0d after it is done", record.entry), "release while it runs");
      if (scope != fence_scope(record.packet.release_scope))
        fail("l2_fence", $sformatf("release scope %0d for entry %0d", fence_scope(record.packet.release_scope), record.entry),
             $sformatf("scope %0d", scope));
      record.release_issued = 1;
      record.release_issue_cycle = cycle;
      queue.release_record = record;
    endfunction

    // Returns 0 when nothing waits for this acknowledge (a stray)
    function bit ack(int id);
      ember_queue_model queue;
      int op;
      int q;
      op = id >> queue_width;
      q  = id & ((1 << queue_width) - 1);
      if (q < num_queues) begin
        queue = queues[q];
        if (op == OP_ACQUIRE && queue.acquire_outstanding) begin
          queue.acquire_outstanding = 0;
          queue.acquire_acked = 1;
          queue.acquire_ack_cycle = cycle;
          queue.last_activity = cycle;
          return 1;
        end
        if (op == OP_RELEASE && queue.release_record != null && !queue.release_record.release_acked) begin
          queue.release_record.release_acked = 1;
          queue.release_record.release_ack_cycle = cycle;
          queue.release_record.release_ack_stalls = stall_cycles;
          queue.release_record.release_run_stalls = release_run_start(queue.release_record);
          queue.last_activity = cycle;
          return 1;
        end
      end
      block_error[ERROR_STRAY_ACK].set_event(cycle);
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Retire: decrements and read-index returns
    // ------------------------------------------------------------------------

    // Stall count at the start of the run of acknowledges that a new
    // acknowledge joins. A release is pending from its acknowledge until its
    // decrement and read index are out, and acknowledges whose pending spans
    // overlap form one run (interface 5.11).
    function longint release_run_start(ember_record acked);
      foreach (queues[q])
        foreach (queues[q].records[i]) begin
          ember_record record;
          record = queues[q].records[i];
          if (record == acked || !record.needs_release() || !record.release_acked)
            continue;
          if (record.returned && (record.decremented || !record.needs_decrement()))
            continue;
          return release_run_base;
        end
      release_run_base = stall_cycles;
      return release_run_base;
    endfunction

    // Release bound, grown by the stalled cycles of its run of acknowledges up
    // to now and one more for the record that waits in the output register
    // (interface 5.11)
    function longint release_allowed(ember_record record);
      longint stalls;
      stalls = stall_cycles - record.release_run_stalls;
      return RELEASE_BOUND + stalls + ((stalls > 0) ? 1 : 0);
    endfunction

    function void check_release_latency(ember_record record, string channel);
      longint latency;
      longint allowed;
      if (!record.needs_release())
        return;
      if (!record.release_acked) begin
        fail(channel, $sformatf("entry %0d after its release acknowledge", record.entry), "before it");
        return;
      end
      if (record.returned && (record.decremented || !record.needs_decrement())) begin
        latency = record.return_cycle - record.release_ack_cycle;
        if (record.needs_decrement() && record.decrement_cycle - record.release_ack_cycle > latency)
          latency = record.decrement_cycle - record.release_ack_cycle;
        allowed = release_allowed(record);
        if (latency > allowed && record.inv_accept_cycle < record.release_ack_cycle)
          fail("release", $sformatf("entry %0d out within %0d cycles of its acknowledge", record.entry, allowed),
               $sformatf("%0d cycles", latency));
        if (record.needs_decrement() && stall_cycles == record.release_ack_stalls) begin
          if (record.decrement_cycle - record.release_ack_cycle > release_latency_max)
            release_latency_max = record.decrement_cycle - record.release_ack_cycle;
          release_latency_count++;
        end
      end
    endfunction

    // Flags an acknowledged release whose decrement or read index is overdue.
    // Every release of a queue is watched, not only its newest, because the
    // next release may be sent before the acknowledged one has left.
    function void check_release_deadlines();
      foreach (queues[q])
        foreach (queues[q].records[i]) begin
          ember_record record;
          record = queues[q].records[i];
          if (!record.needs_release() || !record.release_acked || record.late_reported)
            continue;
          if (!record.inv_accepted || record.inv_accept_cycle >= record.release_ack_cycle)
            continue;
          if (record.returned && (record.decremented || !record.needs_decrement()))
            continue;
          if (cycle - record.release_ack_cycle > release_allowed(record)) begin
            record.late_reported = 1;
            fail("release", $sformatf("queue %0d entry %0d decrement and read index within %0d cycles of the acknowledge",
                                      q, record.entry, release_allowed(record)), "not yet");
          end
        end
    endfunction

    function void retire_checks(ember_queue_model queue, ember_record record, string channel);
      if (!record_done(record))
        fail(channel, $sformatf("queue %0d entry %0d retires once done", queue.id, record.entry), "retired before");
      if (record.needs_release() && !(record.release_acked && record.release_ack_cycle < cycle))
        fail(channel, $sformatf("queue %0d entry %0d retires after its release", queue.id, record.entry), "retired before");
      foreach (queue.records[i]) begin
        if (queue.records[i] == record)
          break;
        if (!record_retirable(queue.records[i]))
          fail(channel, $sformatf("queue %0d entry %0d retires before entry %0d", queue.id, queue.records[i].entry, record.entry),
               "out of order");
      end
    endfunction

    function void drop_retired(ember_queue_model queue);
      while (queue.records.size() > 0 && queue.records[0].returned &&
             (queue.records[0].decremented || !queue.records[0].needs_decrement()))
        void'(queue.records.pop_front());
    endfunction

    function void signal_request(int op, bit [47:3] address);
      if (op == SIGNAL_DECREMENT)
        decrement(address);
      else
        signal_read(address);
    endfunction

    function void decrement(bit [47:3] address);
      ember_record      record;
      ember_queue_model queue;
      decrements++;
      foreach (queues[q]) begin
        foreach (queues[q].records[i]) begin
          if (queues[q].records[i].needs_decrement() && !queues[q].records[i].decremented) begin
            if (queues[q].records[i].packet.signal_address() == address) begin
              record = queues[q].records[i];
              queue = queues[q];
            end
            break;
          end
        end
        if (record != null)
          break;
      end
      if (record == null) begin
        fail("sig_req", "decrement of the next retiring completion signal", $sformatf("decrement %h", {address, 3'b000}));
        return;
      end
      retire_checks(queue, record, "sig_req");
      record.decremented = 1;
      record.decrement_cycle = cycle;
      queue.last_activity = cycle;
      check_release_latency(record, "sig_req");
      drop_retired(queue);
    endfunction

    // Read index held on mf_rdidx, so its retire is decided
    function void read_index_presented(int q);
      if (q >= num_queues)
        return;
      foreach (queues[q].records[i])
        if (!queues[q].records[i].returned) begin
          queues[q].records[i].return_presented = 1;
          return;
        end
    endfunction

    function void read_index_return(int q, index_t value);
      ember_queue_model queue;
      ember_record      record;
      int               outstanding;
      if (q >= num_queues) begin
        fail("mf_rdidx", "queue below NUM_QUEUES", $sformatf("%0d", q));
        return;
      end
      queue = queues[q];
      queue.last_activity = cycle;
      foreach (queue.records[i])
        if (!queue.records[i].returned) begin
          record = queue.records[i];
          break;
        end
      if (record == null) begin
        fail("mf_rdidx", $sformatf("no retire on queue %0d", q), $sformatf("index %0d", value));
        return;
      end
      if (value != queue.read_index + 1)
        fail("mf_rdidx", $sformatf("queue %0d index %0d", q, queue.read_index + 1), $sformatf("index %0d", value));
      if (!record.inv_accepted)
        fail("mf_rdidx", $sformatf("queue %0d entry %0d header invalidate accepted first", q, record.entry), "not yet");
      retire_checks(queue, record, "mf_rdidx");
      record.returned = 1;
      record.return_cycle = cycle;
      queue.read_index++;
      retires++;
      check_release_latency(record, "mf_rdidx");

      // Queue done at the write index. The register block drops the event
      // while it is in reset.
      outstanding = 0;
      foreach (queue.records[i])
        if (!queue.records[i].returned)
          outstanding++;
      if (outstanding == 0) begin
        bit recent;
        bit reached;
        bit recorded;
        recent = cycle <= queue.doorbell_cycle + DOORBELL_LAG || queue.write_open;
        reached = queue.read_index[15:0] == queue.write_index[15:0];
        recorded = !ctrl_in_reset && cycle > ctrl_release_cycle + CONTROL_GRACE;
        if (reached && !recent && recorded)
          queue.queue_done.set_event(cycle);
        else if (reached || (recent && queue.read_index[15:0] == queue.previous_write_index[15:0]))
          queue.queue_done.set_possible();
      end
      drop_retired(queue);
    endfunction

    // ------------------------------------------------------------------------
    // Signal reads from barrier look-ups
    // ------------------------------------------------------------------------

    function void signal_read(bit [47:3] address);
      bit              found;
      longint unsigned key;
      signal_reads++;
      if (address == 0)
        fail("sig_req", "no read of handle 0", "read of 0");
      foreach (queues[q])
        foreach (queues[q].records[i])
          if (queues[q].records[i].klass == CLASS_BARRIER)
            for (int h = 0; h < 5; h++)
              if (queues[q].records[i].packet.dependency[h][47:3] == address)
                found = 1;
      if (!found)
        fail("sig_req", "read of a handle of a picked barrier-AND", $sformatf("read %h", {address, 3'b000}));
      key = longint'(address);
      reads[key] = reads.exists(key) ? reads[key] + 1 : 1;
      if (!lookups.exists(key) || reads[key] > lookups[key])
        fail("sig_req", $sformatf("at most one read per handle looked up (%0d)", lookups.exists(key) ? lookups[key] : 0),
             $sformatf("read %0d of %h", reads[key], {address, 3'b000}));
      read_outstanding[key] = cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // The bench sees the pin at the first edge after it falls, and the reset
    // takes effect at the second.
    function void core_reset_asserted();
      core_in_reset = 1;
      core_change_cycle = cycle;
      core_reset_effect_cycle = cycle + 1;
      core_reset_end_cycle = longint'(64'h7FFF_FFFF_FFFF_FFFF);
      core_reset_seen.set_event(cycle);
      foreach (queues[q]) begin
        queues[q].enabled = 0;
        queues[q].disable_cycle = cycle;
      end
    endfunction

    // The bench sees the pin rise at this edge, and the reset ends at the next
    function void core_reset_pin_released();
      core_reset_end_cycle = cycle + 1;
    endfunction

    // Called once the core's readies are back
    function void core_reset_released();
      core_in_reset = 0;
      core_change_cycle = cycle;
      foreach (pending[tag])
        pending[tag].valid = 0;
      inv_order.delete();
      credit_balance = DISPATCH_CREDITS;
      read_outstanding.delete();
      lookups.delete();
      reads.delete();
      last_pick_cycle = -10;
      foreach (queues[q]) begin
        ember_queue_model queue;
        queue = queues[q];
        queue.epoch++;
        queue.enabled = 0;
        queue.halt_written = 0;
        queue.halt_condition = 0;
        queue.halt_bit.clear();
        queue.read_index = 0;
        queue.write_index = 0;
        queue.previous_write_index = 0;
        queue.write_open = 0;
        queue.fetch_index = 0;
        queue.head_index = 0;
        queue.slot_counter = 0;
        queue.entry_counter = 0;
        queue.records.delete();
        queue.refetches.delete();
        queue.delivered.delete();
        queue.last_barrier = null;
        queue.release_record = null;
        queue.acquire_outstanding = 0;
        queue.acquire_acked = 0;
        queue.last_activity = cycle;
        queue.forget_fetch_turns();
      end
    endfunction

    function void ctrl_reset_asserted();
      ctrl_in_reset = 1;
      foreach (queues[q]) begin
        if (queues[q].enabled)
          queues[q].disable_cycle = cycle;
        queues[q].enabled = 0;
      end
    endfunction

    // The register block sees the core in reset after its own reset ends
    // only if the core pin was still low at the edge that saw the control
    // pin rise, since then the core reset ends at the same edge or later.
    function void ctrl_reset_released(bit core_pin_low);
      ctrl_in_reset = 0;
      ctrl_release_cycle = cycle;
      irq_enable = 0;
      foreach (block_error[i])
        block_error[i].clear();
      core_reset_seen.clear();
      if (core_in_reset && core_pin_low)
        core_reset_seen.set_event(cycle);
      foreach (queues[q]) begin
        queues[q].halt_written = 0;
        queues[q].halt_condition = 0;
        queues[q].halt_bit.clear();
        queues[q].queue_error.clear();
        queues[q].queue_done.clear();
        // Retires still finishing may set the bit after the reset
        if (queues[q].records.size() > 0)
          queues[q].queue_done.set_possible();
      end
    endfunction

    // ------------------------------------------------------------------------
    // Queue idle as the register block reports it
    // ------------------------------------------------------------------------

    // 1 when the ports show nothing outstanding for a while, else unknown (0)
    function bit known_idle(int q);
      ember_queue_model queue;
      queue = queues[q];
      if (core_in_reset)
        return cycle > core_change_cycle + SETTLE;
      if (queue.records.size() > 0 || queue.acquire_outstanding || fetch_pending(q))
        return 0;
      return cycle > queue.last_activity + SETTLE;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function void expect_bit(ember_event_bit value, int position, ref bit [31:0] data, ref bit [31:0] mask);
      if (value.must(cycle)) begin
        data[position] = 1;
        mask[position] = 1;
      end else if (!value.may) begin
        mask[position] = 1;
      end
    endfunction

    function bit queue_register(bit [11:0] address, output int q, output bit [11:0] offset);
      int number;
      if (address < QUEUE_BLOCK)
        return 0;
      number = (address - QUEUE_BLOCK) / QUEUE_STRIDE;
      offset = (address - QUEUE_BLOCK) % QUEUE_STRIDE;
      q = number;
      return number < num_queues && offset <= Q_READ_INDEX_HI;
    endfunction

    // Expected read data, the bits of it that are known, and the response
    function void predict_read(bit [11:0] address, output bit [31:0] data, output bit [31:0] mask,
                               output bit [1:0] response, output bit response_known);
      int        q;
      bit [11:0] offset;
      data = 0;
      mask = '1;
      response = RESP_OKAY;
      response_known = 1;
      address[1:0] = 0;
      case (address)
        REG_ID:
          data = {16'h0001, 8'(DISPATCH_CREDITS), 8'(num_queues)};
        REG_STATUS: begin
          mask = 32'hFFFF_FFFC;
          expect_bit(core_reset_seen, 0, data, mask);
          if (cycle > core_change_cycle + SETTLE) begin
            data[1] = core_in_reset;
            mask[1] = 1;
          end
        end
        REG_ERROR: begin
          mask = 32'hFFFF_FFF0;
          foreach (block_error[i])
            expect_bit(block_error[i], i, data, mask);
        end
        REG_IRQ_ENABLE:
          data = {28'h0, irq_enable};
        REG_QUEUE_ERROR, REG_QUEUE_DONE: begin
          for (int i = 0; i < num_queues; i++)
            mask[i] = 0;
          foreach (queues[i])
            expect_bit(address == REG_QUEUE_ERROR ? queues[i].queue_error : queues[i].queue_done, i, data, mask);
        end
        default: begin
          if (!queue_register(address, q, offset)) begin
            response = RESP_SLVERR;
            return;
          end
          predict_queue_read(q, offset, data, mask, response, response_known);
          if (response == RESP_SLVERR && response_known) begin
            data = 0;
            mask = '1;
          end
        end
      endcase
    endfunction

    // Outcome of an access to a core register whose response rose at the
    // ctrl_clk edge `answered`. The register block sees the core reset one
    // clk cycle after it takes effect. If it sees the reset at that edge the
    // access gets SLVERR (RESET_ERROR). A reset that takes effect later, in
    // the last clk cycle before that edge or after it, leaves the response
    // as predicted before the reset (RESET_UNSEEN).
    function int core_reset_outcome(bit [11:0] address, longint answered);
      int        q;
      bit [11:0] offset;
      address[1:0] = 0;
      if (!queue_register(address, q, offset) || offset < Q_RING_BASE_LO)
        return RESET_APART;
      if (core_reset_effect_cycle <= answered - 2 && core_reset_end_cycle >= answered - 2)
        return RESET_ERROR;
      if (core_reset_effect_cycle >= answered - 1)
        return RESET_UNSEEN;
      return RESET_APART;
    endfunction

    function void predict_queue_read(int q, bit [11:0] offset, ref bit [31:0] data, ref bit [31:0] mask,
                                     ref bit [1:0] response, ref bit response_known);
      ember_queue_model queue;
      bit               through_core;
      queue = queues[q];
      through_core = offset >= Q_RING_BASE_LO;
      if (through_core && (core_in_reset || cycle <= core_change_cycle + SETTLE)) begin
        response = core_in_reset ? RESP_SLVERR : RESP_OKAY;
        response_known = cycle > core_change_cycle + SETTLE;
        mask = 0;
        return;
      end
      // In core reset every queue reads disabled, not halted and IDLE
      if (core_in_reset && offset <= Q_STATUS && cycle > core_change_cycle + SETTLE) begin
        data = (offset == Q_STATUS) ? 32'h1 : 32'h0;
        return;
      end
      case (offset)
        Q_CONTROL: begin
          data[0] = queue.enabled;
          mask = 32'hFFFF_FFFC;
          mask[0] = 1;
          if (halted(queue) || queue.halt_bit.must(cycle)) begin
            data[1] = 1;
            mask[1] = 1;
          end else if (!queue.halt_bit.may && !queue.halt_written) begin
            mask[1] = 1;
          end
        end
        Q_STATUS: begin
          mask = 32'hFFFF_FFFC;
          if (known_idle(q)) begin
            data[0] = 1;
            mask[0] = 1;
          end
          if (halted(queue) || queue.halt_bit.must(cycle)) begin
            data[1] = 1;
            mask[1] = 1;
          end else if (!queue.halt_bit.may && !queue.halt_written) begin
            mask[1] = 1;
          end
        end
        Q_RING_BASE_LO: begin
          data = queue.base_low;
          if (!queue.base_low_known)
            mask = 0;
        end
        Q_RING_BASE_HI: begin
          data = {18'h0, queue.base_high};
          mask = queue.base_high_known ? 32'hFFFF_FFFF : 32'hFFFF_C000;
        end
        Q_RING_SIZE: begin
          data = queue.ring_log2;
          mask = queue.size_known ? 32'hFFFF_FFFF : 32'hFFFF_FFE0;
        end
        Q_READ_INDEX_LO, Q_READ_INDEX_HI: begin
          data = (offset == Q_READ_INDEX_LO) ? queue.read_index[31:0] : queue.read_index[63:32];
          if (queue.records.size() > 0 || cycle <= queue.last_activity + SETTLE)
            mask = 0;
        end
        default: begin
          response = RESP_SLVERR;
          data = 0;
        end
      endcase
    endfunction

    // Expected response of a write. It is marked unknown where it rests on
    // queue state that the ports cannot show.
    function void predict_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                                output bit [1:0] response, output bit response_known);
      int        q;
      bit [11:0] offset;
      response = RESP_OKAY;
      response_known = 1;
      address[1:0] = 0;
      if (strobe != 4'hF) begin
        response = RESP_SLVERR;
        return;
      end
      case (address)
        REG_ID, REG_STATUS, REG_ERROR, REG_IRQ_ENABLE, REG_QUEUE_ERROR, REG_QUEUE_DONE: ;
        default: begin
          if (!queue_register(address, q, offset)) begin
            response = RESP_SLVERR;
            return;
          end
          case (offset)
            Q_CONTROL: begin
              if (data[0] && !queues[q].enabled) begin
                if (core_in_reset && cycle > core_change_cycle + SETTLE)
                  response = RESP_SLVERR;
                else if (!known_idle(q) || core_in_reset || cycle <= core_change_cycle + SETTLE)
                  response_known = 0;
              end
            end
            Q_STATUS: ;
            Q_RING_SIZE, Q_RING_BASE_LO, Q_RING_BASE_HI, Q_READ_INDEX_LO, Q_READ_INDEX_HI: begin
              if (offset == Q_RING_SIZE && (data[4:0] < 4 || data[4:0] > 16))
                response = RESP_SLVERR;
              else if (queues[q].enabled)
                response = RESP_SLVERR;
              else if (!known_idle(q) || core_in_reset || cycle <= core_change_cycle + SETTLE)
                response_known = 0;
            end
            default:
              response = RESP_SLVERR;
          endcase
        end
      endcase
    endfunction

    // Applies a write with the response the block gave
    function void commit_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] response);
      int        q;
      bit [11:0] offset;
      if (response != RESP_OKAY || strobe != 4'hF)
        return;
      address[1:0] = 0;
      case (address)
        REG_STATUS:
          if (data[0]) begin
            core_reset_seen.clear();
            if (core_in_reset)
              core_reset_seen.set_event(cycle);
          end
        REG_ERROR:
          foreach (block_error[i])
            if (data[i])
              block_error[i].clear();
        REG_IRQ_ENABLE:
          irq_enable = data[3:0];
        REG_QUEUE_ERROR, REG_QUEUE_DONE:
          foreach (queues[i])
            if (data[i]) begin
              if (address == REG_QUEUE_ERROR)
                queues[i].queue_error.clear();
              else
                queues[i].queue_done.clear();
            end
        default:
          if (queue_register(address, q, offset))
            commit_queue_write(queues[q], offset, data);
      endcase
    endfunction

    function void commit_queue_write(ember_queue_model queue, bit [11:0] offset, bit [31:0] data);
      case (offset)
        Q_CONTROL: begin
          queue.control_cycle = cycle;
          if (data[0] && !queue.enabled)
            enable_rise(queue);
          if (!data[0] && queue.enabled) begin
            queue.enabled = 0;
            queue.disable_cycle = cycle;
          end
          if (data[1] && !queue.halt_written)
            queue.halt_write_cycle = cycle;
          queue.halt_written = data[1];
          if (!data[1]) begin
            queue.halt_bit.clear();
            queue.halt_condition = 0;
            check_halt(queue);
            // An unsupported packet still at the head may halt the queue again
            if (!queue.halt_condition && unsupported_head(queue))
              queue.halt_bit.set_possible();
          end
        end
        Q_RING_BASE_LO: begin
          queue.base_low = data;
          queue.base_low_known = 1;
        end
        Q_RING_BASE_HI: begin
          queue.base_high = data[13:0];
          queue.base_high_known = 1;
        end
        Q_RING_SIZE: begin
          queue.ring_log2 = data[4:0];
          queue.size_known = 1;
        end
        Q_READ_INDEX_LO:
          queue.read_index[31:0] = data;
        Q_READ_INDEX_HI:
          queue.read_index[63:32] = data;
        default: ;
      endcase
    endfunction

    // A CONTROL write acts when the block takes it, before its response
    function void control_write_taken(bit [11:0] address, bit [31:0] data);
      int        q;
      bit [11:0] offset;
      address[1:0] = 0;
      if (!queue_register(address, q, offset) || offset != Q_CONTROL)
        return;
      queues[q].control_cycle = cycle;
      if (data[0] && !queues[q].enabled)
        return;
      if (!data[1])
        queues[q].halt_written = 0;
      else if (!queues[q].halt_written) begin
        queues[q].halt_written = 1;
        queues[q].halt_write_cycle = cycle;
      end
    endfunction

    function void enable_rise(ember_queue_model queue);
      queue.enabled = 1;
      queue.enable_cycle = cycle;
      queue.epoch++;
      queue.write_index = queue.read_index;
      queue.previous_write_index = queue.read_index;
      queue.write_open = 0;
      queue.fetch_index = queue.read_index;
      queue.head_index = queue.read_index;
      queue.slot_counter = 0;
      queue.entry_counter = 0;
      queue.refetches.delete();
      queue.delivered.delete();
      queue.last_barrier = null;
      queue.acquire_acked = 0;
      queue.halt_condition = 0;
      queue.last_activity = cycle;
      queue.forget_fetch_turns();
    endfunction

    // ------------------------------------------------------------------------
    // Interrupt level: 1 must, 0 must not, 2 either
    // ------------------------------------------------------------------------

    function int expected_irq();
      bit must;
      bit may;
      foreach (queues[q]) begin
        must |= irq_enable[IRQ_QUEUE_ERROR] && queues[q].queue_error.must(cycle);
        may  |= irq_enable[IRQ_QUEUE_ERROR] && queues[q].queue_error.may;
        must |= irq_enable[IRQ_QUEUE_DONE] && queues[q].queue_done.must(cycle);
        may  |= irq_enable[IRQ_QUEUE_DONE] && queues[q].queue_done.may;
      end
      foreach (block_error[i]) begin
        must |= irq_enable[IRQ_BLOCK_ERROR] && block_error[i].must(cycle);
        may  |= irq_enable[IRQ_BLOCK_ERROR] && block_error[i].may;
      end
      must |= irq_enable[IRQ_CORE_RESET] && core_reset_seen.must(cycle);
      may  |= irq_enable[IRQ_CORE_RESET] && core_reset_seen.may;
      if (must)
        return 1;
      return may ? 2 : 0;
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    function bit queue_drained(int q);
      ember_queue_model queue;
      queue = queues[q];
      return queue.records.size() == 0 && queue.read_index == queue.write_index;
    endfunction

    function void report_outstanding();
      foreach (queues[q]) begin
        ember_queue_model queue;
        queue = queues[q];
        if (queue.records.size() > 0 || queue.read_index != queue.write_index)
          $display("%0d  queue %0d  RI %0d WI %0d FI %0d HI %0d  entries %0d  acquire %0d  refetch %0d  %s", cycle, q,
                   queue.read_index, queue.write_index, queue.fetch_index, queue.head_index, queue.records.size(),
                   queue.acquire_outstanding, queue.refetches.size(), queue.enabled ? "enabled" : "disabled");
        foreach (queue.records[i])
          if (i < 3)
            $display("%0d      entry %0d index %0d class %0d done %0d described %0d release %0d/%0d/%0d returned %0d decremented %0d",
                     cycle, queue.records[i].entry, queue.records[i].index, queue.records[i].klass,
                     record_done(queue.records[i]), queue.records[i].described, queue.records[i].packet.release_scope,
                     queue.records[i].release_issued, queue.records[i].release_acked, queue.records[i].returned,
                     queue.records[i].decremented);
      end
    endfunction
  endclass

endpackage
