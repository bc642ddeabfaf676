// ----------------------------------------------------------------------------
// ember_cp_env.sv   Port models, checks and tests for Ember-CP
// ----------------------------------------------------------------------------

package ember_cp_env_pkg;

  import ember_ref_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int MAX_QUEUES    = 32;
  localparam int FETCH_LATENCY = 64;

  // Signal address regions
  localparam bit [47:0] COMPLETION_SIGNALS = 48'h0000_0100_0000;
  localparam bit [47:0] ZERO_SIGNALS       = 48'h0000_0200_0000;
  localparam bit [47:0] TEST_SIGNALS       = 48'h0000_0300_0000;

  localparam int L2_READ      = 0;
  localparam int L2_DECREMENT = 1;
  localparam int L2_WRITE     = 2;

  localparam int AXI_WRITE      = 0;
  localparam int AXI_READ       = 1;
  localparam int AXI_WRITE_READ = 2;

  // Order in which both resets end
  localparam int CONTROL_ENDS_FIRST = 0;
  localparam int CORE_ENDS_FIRST    = 1;
  localparam int BOTH_END_TOGETHER  = 2;

  // ==========================================================================
  // Pins as the environment sees and drives them
  // ==========================================================================

  // Outputs of the block on clk, sampled just before an edge
  typedef struct {
    bit          mf_db_ready;
    bit          mf_fetch_valid;
    bit [45:0]   mf_fetch_addr;
    bit [7:0]    mf_fetch_tag;
    bit          mf_fill_ready;
    bit          mf_inv_valid;
    bit [45:0]   mf_inv_addr;
    bit          mf_rdidx_valid;
    bit [4:0]    mf_rdidx_queue;
    bit [63:0]   mf_rdidx_index;
    bit          l2_fence_valid;
    bit [5:0]    l2_fence_id;
    bit          l2_fence_scope;
    bit          sig_req_valid;
    bit          sig_req_op;
    bit [47:3]   sig_req_addr;
    bit          wgd_disp_valid;
    bit [255:0]  wgd_disp_desc;
  } core_sample_t;

  // Inputs of the block on clk, driven from an edge to the next
  typedef struct {
    bit          mf_db_valid;
    bit [4:0]    mf_db_queue;
    bit [15:0]   mf_db_windex;
    bit          mf_fetch_ready;
    bit          mf_fill_valid;
    bit [7:0]    mf_fill_tag;
    bit          mf_fill_last;
    bit [255:0]  mf_fill_data;
    bit          mf_inv_ready;
    bit          mf_rdidx_ready;
    bit          l2_fence_ready;
    bit          l2_ack_valid;
    bit [5:0]    l2_ack_id;
    bit          sig_req_ready;
    bit          sig_upd_valid;
    bit [47:0]   sig_upd_addr;
    bit [63:0]   sig_upd_value;
    bit          wgd_credit_valid;
    bit          wgd_cpl_valid;
    bit [8:0]    wgd_cpl_id;
    bit          scan_en;
  } core_drive_t;

  typedef struct {
    bit          axi_awready;
    bit          axi_wready;
    bit          axi_bvalid;
    bit [1:0]    axi_bresp;
    bit          axi_arready;
    bit          axi_rvalid;
    bit [31:0]   axi_rdata;
    bit [1:0]    axi_rresp;
    bit          irq;
    bit [15:0]   scan_out;
  } control_sample_t;

  typedef struct {
    bit          axi_awvalid;
    bit [11:0]   axi_awaddr;
    bit          axi_wvalid;
    bit [31:0]   axi_wdata;
    bit [3:0]    axi_wstrb;
    bit          axi_bready;
    bit          axi_arvalid;
    bit [11:0]   axi_araddr;
    bit          axi_rready;
  } control_drive_t;

  // ==========================================================================
  // Jobs of the port models
  // ==========================================================================

  typedef struct {
    int        queue;
    bit [15:0] value;
  } doorbell_t;

  typedef struct {
    int        kind;
    bit [47:3] address;
    bit [63:0] value;
    longint    ready;
  } l2_operation_t;

  typedef struct {
    int     id;
    longint ready;
  } ack_job_t;

  typedef struct {
    int        tag;
    bit [45:0] line;
    longint    ready;
    bit        stray;
    line_t     data;
  } fill_job_t;

  typedef struct {
    int     id;
    longint ready;
  } completion_job_t;

  typedef struct {
    int        kind;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit [11:0] read_address;
  } axi_request_t;

  // ==========================================================================
  // Environment
  // ==========================================================================

  class ember_cp_env;

    int               num_queues;
    int               queue_width;
    int               slots_per_queue;
    int               entries_per_queue;
    real              period_ns;
    string            test_name;
    int unsigned      seed;

    ember_ref_model   model;
    longint           cycle;
    int               heartbeat;
    longint           watchdog_limit;
    bit               finished;

    core_sample_t     port;
    core_drive_t      drive;
    control_sample_t  control_port;
    control_drive_t   control_drive;

    // Reset pins, applied by the module on `pins`
    bit               rst_n;
    bit               ctrl_rst_n;
    event             pins;
    event             core_edge;
    event             ctrl_edge;

    // ctrl_clk rose with clk at this edge
    bit               ctrl_rising;
    longint           ctrl_rise_parity;
    realtime          clock_time;

    function new(int num_queues, real period_ns);
      this.num_queues   = num_queues;
      this.period_ns    = period_ns;
      queue_width       = $clog2(num_queues);
      slots_per_queue   = RING_SLOTS / num_queues;
      entries_per_queue = ENTRIES / num_queues;
      model = new(num_queues);
      completion_latency_min = 4;
      completion_latency_max = 12;
      credit_latency_max = 3;
      ack_latency_min = 16;
      ack_latency_max = 64;
      read_latency_min = 8;
      read_latency_max = 20;
      decrement_latency_min = 4;
      decrement_latency_max = 9;
      ack_reverse_batch = 4;
      ready_percent = 70;
      watchdog_limit = 60000;
      shift_quiet_until = -1;
      foreach (producer_batch[q])
        producer_batch[q] = 1;
      drive.mf_fetch_ready = 1;
      drive.mf_inv_ready = 1;
      drive.mf_rdidx_ready = 1;
      drive.l2_fence_ready = 1;
      drive.sig_req_ready = 1;
    endfunction

    function void set_core_reset(bit level);
      rst_n = level;
      -> pins;
    endfunction

    function void set_control_reset(bit level);
      ctrl_rst_n = level;
      -> pins;
    endfunction

    // ========================================================================
    // Output channel monitors
    // ========================================================================

    bit          inv_presented;
    longint      fetch_transfers;
    longint      pick_cycle [MAX_QUEUES];
    int          pick_count [MAX_QUEUES];
    int          descriptor_count [MAX_QUEUES];
    int          return_count [MAX_QUEUES];
    int          fetch_count [MAX_QUEUES];
    bit [127:0]  stall_payload [5];
    bit          stall_state [5];

    // Valid and payload must hold from the cycle valid rises to the transfer
    function void stall_check(int channel, string name, bit valid, bit ready, bit [127:0] payload);
      if (stall_state[channel]) begin
        if (!valid)
          model.fail(name, "valid held until ready", "valid dropped");
        else if (payload != stall_payload[channel])
          model.fail(name, $sformatf("payload %h held", stall_payload[channel]), $sformatf("%h", payload));
      end
      stall_state[channel] = valid && !ready;
      stall_payload[channel] = payload;
    endfunction

    function void sample_outputs();
      // Header invalidate: its first cycle shows the pick
      stall_check(0, "mf_inv", port.mf_inv_valid, drive.mf_inv_ready, 128'(port.mf_inv_addr));
      if (port.mf_inv_valid && !inv_presented) begin
        int q;
        inv_presented = 1;
        q = model.pick(port.mf_inv_addr);
        if (q >= 0) begin
          ember_record record;
          pick_cycle[q] = cycle;
          pick_count[q]++;
          record = model.queues[q].records[$];
          if (completion_with_descriptor && model.pick_to_descriptor > 0 && record.klass == CLASS_DISPATCH) begin
            early_completion[record.entry] = 1;
            completion_jobs.push_back('{record.entry, cycle + model.pick_to_descriptor});
          end
        end
      end
      if (port.mf_inv_valid && drive.mf_inv_ready) begin
        model.inv_accepted(port.mf_inv_addr);
        inv_presented = 0;
        if (host_memory.exists(port.mf_inv_addr))
          host_memory[port.mf_inv_addr][7:0] = 8'(TYPE_INVALID);
        else
          host_memory[port.mf_inv_addr] = invalid_line();
      end

      stall_check(1, "mf_fetch", port.mf_fetch_valid, drive.mf_fetch_ready, 128'({port.mf_fetch_tag, port.mf_fetch_addr}));
      if (port.mf_fetch_valid && drive.mf_fetch_ready) begin
        fetch_transfers++;
        if (port.mf_fetch_tag < num_queues * slots_per_queue)
          fetch_count[port.mf_fetch_tag / slots_per_queue]++;
        if (fetch_log_on)
          fetch_log.push_back(port.mf_fetch_tag / slots_per_queue);
        model.fetch(port.mf_fetch_addr, port.mf_fetch_tag);
        fill_jobs.push_back('{port.mf_fetch_tag, port.mf_fetch_addr, cycle + FETCH_LATENCY, 0, '0});
      end

      if (port.wgd_disp_valid) begin
        int id;
        int q;
        model.descriptor(port.wgd_disp_desc);
        id = port.wgd_disp_desc[8:0];
        q = port.wgd_disp_desc[15:11];
        if (q < num_queues)
          descriptor_count[q]++;
        credit_jobs.push_back(cycle + 1 + $urandom % credit_latency_max);
        if (early_completion.exists(id))
          early_completion.delete(id);
        else if (completion_serial && q < num_queues)
          serial_completions[q].push_back(id);
        else
          completion_jobs.push_back('{id, cycle + completion_latency_min +
                                          $urandom % (completion_latency_max - completion_latency_min + 1)});
      end

      stall_check(2, "l2_fence", port.l2_fence_valid, drive.l2_fence_ready, 128'({port.l2_fence_scope, port.l2_fence_id}));
      if (port.l2_fence_valid && drive.l2_fence_ready) begin
        int op;
        int q;
        model.fence(port.l2_fence_id, port.l2_fence_scope);
        op = port.l2_fence_id >> queue_width;
        q = port.l2_fence_id & ((1 << queue_width) - 1);
        if (q < num_queues) begin
          fence_count[op][q]++;
          if (ack_after_transfer[op][q] > 0) begin
            ack_jobs.push_back('{port.l2_fence_id, cycle + ack_after_transfer[op][q]});
            ack_after_transfer[op][q] = 0;
          end else if (!ack_manual[op][q]) begin
            if (ack_reverse)
              ack_collect.push_back('{port.l2_fence_id, cycle});
            else
              ack_jobs.push_back('{port.l2_fence_id, cycle + ack_latency_min +
                                   $urandom % (ack_latency_max - ack_latency_min + 1)});
          end
        end
      end

      stall_check(3, "sig_req", port.sig_req_valid, drive.sig_req_ready, 128'({port.sig_req_op, port.sig_req_addr}));
      if (port.sig_req_valid && drive.sig_req_ready) begin
        model.signal_request(port.sig_req_op, port.sig_req_addr);
        if (port.sig_req_op == SIGNAL_READ) begin
          longint unsigned key;
          longint          ready;
          key = longint'(port.sig_req_addr);
          read_count[key] = read_count.exists(key) ? read_count[key] + 1 : 1;
          ready = cycle + read_latency_min + $urandom % (read_latency_max - read_latency_min + 1);
          if (read_hold_on && port.sig_req_addr == read_hold_address)
            ready = read_hold_until;
          l2_operations.push_back('{L2_READ, port.sig_req_addr, 0, ready});
        end else begin
          longint ready;
          ready = cycle + decrement_latency_min + $urandom % (decrement_latency_max - decrement_latency_min + 1);
          if (read_hold_on && port.sig_req_addr == read_hold_address)
            ready = read_hold_until;
          l2_operations.push_back('{L2_DECREMENT, port.sig_req_addr, 0, ready});
          decrement_count++;
        end
      end

      stall_check(4, "mf_rdidx", port.mf_rdidx_valid, drive.mf_rdidx_ready, 128'({port.mf_rdidx_queue, port.mf_rdidx_index}));
      if (port.mf_rdidx_valid)
        model.read_index_presented(port.mf_rdidx_queue);
      if (port.mf_rdidx_valid && drive.mf_rdidx_ready) begin
        if (completion_repeat && port.mf_rdidx_queue < num_queues)
          repeat_completion(port.mf_rdidx_queue);
        model.read_index_return(port.mf_rdidx_queue, port.mf_rdidx_index);
        if (port.mf_rdidx_queue < num_queues)
          return_count[port.mf_rdidx_queue]++;
      end
    endfunction

    // ========================================================================
    // Inputs that the core took at this edge
    // ========================================================================

    function void sample_inputs();
      if (drive.mf_db_valid && port.mf_db_ready) begin
        void'(model.doorbell(drive.mf_db_queue, drive.mf_db_windex));
        void'(doorbells.pop_front());
      end

      if (drive.mf_fill_valid && port.mf_fill_ready) begin
        if (!fill_second) begin
          fill_second = 1;
        end else begin
          if (fill_current.stray)
            model.stray_fill();
          else
            model.fill(fill_current.tag, fill_current.data);
          fill_active = 0;
          fill_second = 0;
        end
      end

      if (drive.l2_ack_valid && model.ack(drive.l2_ack_id))
        release_watch_ack(drive.l2_ack_id);
      if (drive.wgd_cpl_valid)
        void'(model.completion(drive.wgd_cpl_id));
      if (drive.wgd_credit_valid)
        model.credit_returned();
      if (drive.sig_upd_valid && !update_hidden)
        model.signal_update(drive.sig_upd_addr, drive.sig_upd_value);
    endfunction

    // ========================================================================
    // Next-cycle inputs
    // ========================================================================

    function void drive_inputs();
      // Doorbells
      drive.mf_db_valid = doorbells.size() > 0;
      if (doorbells.size() > 0) begin
        drive.mf_db_queue  = 5'(doorbells[0].queue);
        drive.mf_db_windex = doorbells[0].value;
      end

      // Fills, two beats back to back
      if (fill_active && fill_second) begin
        drive.mf_fill_valid = 1;
        drive.mf_fill_tag   = 8'(fill_current.tag);
        drive.mf_fill_last  = 1;
        drive.mf_fill_data  = fill_current.data[511:256];
      end else begin
        if (!fill_active && !fabric_hold) begin
          int chosen;
          int candidates;
          chosen = -1;
          candidates = 0;
          foreach (fill_jobs[i]) begin
            if (fill_jobs[i].ready <= cycle + 1) begin
              candidates++;
              if (chosen < 0 || (fill_shuffle && $urandom % candidates == 0))
                chosen = i;
              if (!fill_shuffle)
                break;
            end
          end
          if (chosen >= 0) begin
            fill_current = fill_jobs[chosen];
            fill_jobs.delete(chosen);
            if (!fill_current.stray)
              fill_current.data = host_read(fill_current.line);
            fill_active = 1;
          end
        end
        drive.mf_fill_valid = fill_active;
        drive.mf_fill_tag   = 8'(fill_current.tag);
        drive.mf_fill_last  = 0;
        drive.mf_fill_data  = fill_current.data[255:0];
      end

      // Fence acknowledges, one a cycle
      if (ack_reverse && ack_collect.size() > 0 &&
          (ack_collect.size() >= ack_reverse_batch || cycle > ack_collect[0].ready + 120)) begin
        for (int i = ack_collect.size() - 1; i >= 0; i--)
          ack_jobs.push_back('{ack_collect[i].id, cycle + 16 + (ack_collect.size() - 1 - i)});
        ack_collect.delete();
      end
      begin
        int chosen;
        chosen = -1;
        foreach (ack_jobs[i])
          if (ack_jobs[i].ready <= cycle + 1 && (chosen < 0 || ack_jobs[i].ready < ack_jobs[chosen].ready))
            chosen = i;
        drive.l2_ack_valid = chosen >= 0;
        if (chosen >= 0) begin
          drive.l2_ack_id = 6'(ack_jobs[chosen].id);
          ack_jobs.delete(chosen);
        end
      end

      // Signal updates in L2 order, one a cycle
      update_hidden = hidden_update_cycle == cycle + 1;
      if (update_hidden) begin
        drive.sig_upd_valid = 1;
        drive.sig_upd_addr  = hidden_update_address;
        drive.sig_upd_value = hidden_update_value;
      end else begin
        int chosen;
        chosen = -1;
        foreach (l2_operations[i])
          if (l2_operations[i].ready <= cycle + 1 && (chosen < 0 || l2_operations[i].ready < l2_operations[chosen].ready))
            chosen = i;
        drive.sig_upd_valid = chosen >= 0;
        if (chosen >= 0) begin
          l2_operation_t   operation;
          longint unsigned key;
          operation = l2_operations[chosen];
          l2_operations.delete(chosen);
          key = longint'(operation.address);
          if (!l2_memory.exists(key))
            l2_memory[key] = 0;
          if (operation.kind == L2_DECREMENT)
            l2_memory[key] = l2_memory[key] - 1;
          else if (operation.kind == L2_WRITE)
            l2_memory[key] = operation.value;
          drive.sig_upd_addr  = {operation.address, 3'b000};
          drive.sig_upd_value = l2_memory[key];
        end
      end

      // Credits and completions, one of each a cycle
      drive.wgd_credit_valid = !credit_hold && credit_jobs.size() > 0 && credit_jobs[0] <= cycle + 1;
      if (drive.wgd_credit_valid)
        void'(credit_jobs.pop_front());
      begin
        int chosen;
        chosen = -1;
        if (!completion_hold)
          foreach (completion_jobs[i])
            if (completion_jobs[i].ready <= cycle + 1 && (chosen < 0 || completion_jobs[i].ready < completion_jobs[chosen].ready))
              chosen = i;
        drive.wgd_cpl_valid = chosen >= 0;
        if (chosen >= 0) begin
          drive.wgd_cpl_id = 9'(completion_jobs[chosen].id);
          completion_jobs.delete(chosen);
        end
      end

      drive.mf_fetch_ready = !fetch_hold && !ports_waiting && random_ready();
      drive.mf_inv_ready   = !inv_hold && !ports_waiting && random_ready();
      drive.mf_rdidx_ready = !rdidx_hold && !ports_waiting && random_ready();
      drive.l2_fence_ready = !ports_waiting && random_ready();
      drive.sig_req_ready  = !sig_hold && !ports_waiting && random_ready();
    endfunction

    // Quiet inputs in core reset, apart from those held for its first cycle
    function void drive_reset_inputs();
      drive.mf_db_valid = doorbells.size() > 0;
      if (doorbells.size() > 0) begin
        drive.mf_db_queue  = 5'(doorbells[0].queue);
        drive.mf_db_windex = doorbells[0].value;
      end
      if (!fill_active && fill_jobs.size() > 0 && fill_jobs[0].stray) begin
        fill_current = fill_jobs.pop_front();
        fill_active = 1;
      end
      drive.mf_fill_valid    = fill_active;
      drive.mf_fill_tag      = 8'(fill_current.tag);
      drive.mf_fill_last     = fill_second;
      drive.mf_fill_data     = fill_second ? fill_current.data[511:256] : fill_current.data[255:0];
      drive.l2_ack_valid     = first_ack_valid;
      drive.l2_ack_id        = 6'(first_ack_id);
      drive.wgd_cpl_valid    = first_completion_valid;
      drive.wgd_cpl_id       = 9'(first_completion_id);
      drive.wgd_credit_valid = first_credit_valid;
      drive.sig_upd_valid    = first_update_valid;
      drive.sig_upd_addr     = first_update_address;
      drive.sig_upd_value    = first_update_value;
      drive.mf_fetch_ready   = !ports_waiting;
      drive.mf_inv_ready     = !ports_waiting;
      drive.mf_rdidx_ready   = !ports_waiting;
      drive.l2_fence_ready   = !ports_waiting;
      drive.sig_req_ready    = !ports_waiting;
    endfunction

    // ========================================================================
    // Core clock edge
    // ========================================================================

    function void clock();
      cycle++;
      clock_time = $realtime;
      model.tick(cycle, !(drive.sig_req_ready && drive.mf_rdidx_ready));
      if (ctrl_rising)
        ctrl_rise_parity = cycle % 2;
      if (heartbeat > 0 && cycle % heartbeat == 0)
        $display("%0d  picks %0d  descriptors %0d  retires %0d  decrements %0d  fences %0d  reads %0d  fills waiting %0d",
                 cycle, model.picks, model.descriptors, model.retires, model.decrements, model.fences,
                 model.signal_reads, fill_jobs.size());

      if (cycle > watchdog_limit && !finished) begin
        model.fail("watchdog", $sformatf("run done within %0d cycles", watchdog_limit), "still running");
        model.report_outstanding();
        finish_run();
      end

      // Core reset: pin low, then readies back
      if (!rst_n && !core_resetting) begin
        core_resetting = 1;
        core_pin_released = 0;
        core_reset_cycle = cycle;
        model.core_reset_asserted();
        flush_port_models();
      end

      if (core_resetting && rst_n && !core_pin_released) begin
        core_pin_released = 1;
        model.core_reset_pin_released();
      end

      if (core_resetting) begin
        // A sample shows the cycle before its edge. The reset takes effect at
        // the edge after the one that saw the pin fall and ends at the edge
        // after the one that saw it rise, so readies and valids are low in
        // every cycle from the one and through the other, and the readies
        // are high in the cycle after. After a scan shift the reset acts
        // only once scan_en has fallen.
        if (cycle > model.core_reset_effect_cycle && !shifting && cycle > shift_quiet_until) begin
          if (cycle <= model.core_reset_end_cycle) begin
            if (port.mf_db_ready || port.mf_fill_ready)
              model.fail("reset", "doorbell and fill readies low in core reset",
                         $sformatf("%b%b in the cycle before edge %0d, reset from edge %0d", port.mf_db_ready,
                                   port.mf_fill_ready, cycle, model.core_reset_effect_cycle));
            if (port.mf_fetch_valid || port.mf_inv_valid || port.mf_rdidx_valid || port.l2_fence_valid ||
                port.sig_req_valid || port.wgd_disp_valid)
              model.fail("reset", "no output valid in core reset",
                         $sformatf("fetch %b inv %b rdidx %b fence %b sig %b disp %b in the cycle before edge %0d, reset from edge %0d",
                                   port.mf_fetch_valid, port.mf_inv_valid, port.mf_rdidx_valid, port.l2_fence_valid,
                                   port.sig_req_valid, port.wgd_disp_valid, cycle, model.core_reset_effect_cycle));
          end else if (cycle == model.core_reset_end_cycle + 1 && !(port.mf_db_ready && port.mf_fill_ready)) begin
            model.fail("reset", "doorbell and fill readies high in the first cycle after the core reset",
                       $sformatf("%b%b in the cycle before edge %0d, reset ended at edge %0d", port.mf_db_ready,
                                 port.mf_fill_ready, cycle, model.core_reset_end_cycle));
          end
        end

        if (rst_n && port.mf_db_ready) begin
          core_resetting = 0;
          model.core_reset_released();
          first_ack_valid = 0;
          first_completion_valid = 0;
          first_credit_valid = 0;
          first_update_valid = 0;
          inv_presented = 0;
          foreach (stall_state[i])
            stall_state[i] = 0;
          if (drive.sig_upd_valid)
            l2_memory[longint'(drive.sig_upd_addr[47:3])] = drive.sig_upd_value;
          sample_inputs();
          drive_inputs();
        end else begin
          if (shifting)
            drive_shift_inputs();
          else
            drive_reset_inputs();
        end
      end else if (shifting) begin
        drive_shift_inputs();
      end else begin
        if (!port.mf_db_ready)
          model.fail("mf_db", "ready high while the core is out of reset", "low");
        model.fetch_turn_tick(!drive.mf_fetch_ready);
        sample_outputs();
        sample_inputs();
        model.check_release_deadlines();
        release_watch_tick();
        release_serial_completions();
        run_producers();
        drive_inputs();
      end
    endfunction

    // ========================================================================
    // Control clock edge: AXI master, readies in reset
    // ========================================================================

    int           ctrl_reset_edges;
    int           ctrl_release_edges;
    axi_request_t axi_requests [$];
    int           axi_started;
    int           axi_finished;
    bit           axi_active;
    axi_request_t axi_current;
    bit           axi_address_done;
    bit           axi_data_done;
    bit           axi_read_address_done;
    bit           axi_write_done;
    bit           axi_read_done;
    bit           axi_taken;
    int           axi_abandoned;
    bit           response_hold;
    bit [1:0]     axi_write_response;
    bit [1:0]     axi_read_response;
    bit [31:0]    axi_read_data;
    bit           axi_read_answered;
    longint       axi_read_taken_cycle;
    longint       axi_read_answer_cycle;
    bit           axi_write_answered;
    longint       axi_write_answer_cycle;

    // Control pin edges, low since it fell and then high since it rose
    function void count_control_reset_edges();
      if (!ctrl_rst_n) begin
        if (ctrl_release_edges > 0)
          ctrl_reset_edges = 0;
        ctrl_reset_edges++;
        ctrl_release_edges = 0;
      end else if (ctrl_release_edges < 3) begin
        ctrl_release_edges++;
      end
    endfunction

    // The clk cycle of this ctrl_clk edge, whichever of the two edge
    // processes runs first
    function longint ctrl_edge_cycle();
      return clock_time == $realtime ? cycle : cycle + 1;
    endfunction

    function void control_clock();
      if (shifting || ctrl_edge_cycle() <= shift_quiet_until) begin
        if (!ctrl_rst_n && !ctrl_resetting) begin
          ctrl_resetting = 1;
          ctrl_reset_edges = 0;
          model.ctrl_reset_asserted();
        end
        count_control_reset_edges();
        drive_shift_control();
        return;
      end
      if (!ctrl_rst_n) begin
        if (!ctrl_resetting) begin
          ctrl_resetting = 1;
          ctrl_reset_edges = 0;
          model.ctrl_reset_asserted();
        end
        count_control_reset_edges();

        // Once the reset acts, a transaction the block has taken is abandoned
        // without a response. One not yet taken waits for the reset to end.
        if (ctrl_reset_edges >= 2 && axi_active && (axi_address_done || axi_data_done || axi_read_address_done)) begin
          axi_active = 0;
          axi_abandoned++;
          axi_finished++;
          axi_write_response = 2'b11;
          axi_read_response = 2'b11;
          control_drive.axi_awvalid = 0;
          control_drive.axi_wvalid = 0;
          control_drive.axi_arvalid = 0;
        end
      end else begin
        count_control_reset_edges();
        if (ctrl_resetting) begin
          ctrl_resetting = 0;
          model.ctrl_reset_released(!rst_n);
        end
      end

      // South port in control reset
      // A sample shows the ctrl_clk cycle before its edge. The reset takes
      // effect at the second edge that sees the pin low and ends at the
      // second edge that sees it high again, so every sample from the third
      // low edge through the second high edge falls inside it.
      if (ctrl_reset_edges > 0 && ctrl_reset_edges + ctrl_release_edges >= 3 && ctrl_release_edges <= 2 &&
          (control_port.axi_awready || control_port.axi_wready || control_port.axi_arready ||
           control_port.axi_bvalid || control_port.axi_rvalid || control_port.irq))
        model.fail("axi", "readies, responses and irq low in control reset",
                   $sformatf("aw %b w %b ar %b b %b r %b irq %b in ctrl_clk cycle %0d of the reset, before the edge at clk cycle %0d",
                             control_port.axi_awready, control_port.axi_wready, control_port.axi_arready,
                             control_port.axi_bvalid, control_port.axi_rvalid, control_port.irq,
                             ctrl_reset_edges + ctrl_release_edges - 2, ctrl_edge_cycle()));

      if (control_port.scan_out != 0 && !drive.scan_en && cycle > scan_fall_cycle + 2)
        model.fail("scan_out", "0 while scan_en is low", $sformatf("%h", control_port.scan_out));

      // Responses only to a transaction in progress
      if (ctrl_rst_n && !ctrl_resetting) begin
        if (control_port.axi_bvalid && !(axi_active && axi_current.kind != AXI_READ && !axi_write_done))
          model.fail("axi_b", "no write response without a write", "bvalid");
        if (control_port.axi_rvalid && !(axi_active && axi_current.kind != AXI_WRITE && !axi_read_done))
          model.fail("axi_r", "no read response without a read", "rvalid");
      end

      if (axi_active) begin
        if (control_drive.axi_awvalid && control_port.axi_awready) begin
          axi_address_done = 1;
          control_drive.axi_awvalid = 0;
        end
        if (control_drive.axi_wvalid && control_port.axi_wready) begin
          axi_data_done = 1;
          control_drive.axi_wvalid = 0;
        end
        if (control_drive.axi_arvalid && control_port.axi_arready) begin
          axi_read_address_done = 1;
          axi_read_taken_cycle = ctrl_edge_cycle();
          control_drive.axi_arvalid = 0;
        end

        // RVALID rose at the previous ctrl_clk edge, two clk cycles back
        if (control_port.axi_rvalid && !axi_read_answered) begin
          axi_read_answered = 1;
          axi_read_answer_cycle = ctrl_edge_cycle() - 2;
        end
        if (control_port.axi_bvalid && !axi_write_answered) begin
          axi_write_answered = 1;
          axi_write_answer_cycle = ctrl_edge_cycle() - 2;
        end
        if (control_port.axi_bvalid && control_drive.axi_bready && !axi_write_done) begin
          if (!(axi_address_done && axi_data_done))
            model.fail("axi_b", "response after address and data", "early response");
          axi_write_response = control_port.axi_bresp;
          axi_write_done = 1;
        end
        if (control_port.axi_rvalid && control_drive.axi_rready && !axi_read_done) begin
          if (!axi_read_address_done)
            model.fail("axi_r", "response after the address", "early response");
          axi_read_data = control_port.axi_rdata;
          axi_read_response = control_port.axi_rresp;
          axi_read_done = 1;
        end
        if (axi_current.kind != AXI_READ && axi_address_done && axi_data_done && !axi_taken) begin
          axi_taken = 1;
          if (axi_current.strobe == 4'hF)
            model.control_write_taken(axi_current.address, axi_current.data);
        end
        if ((axi_write_done || axi_current.kind == AXI_READ) && (axi_read_done || axi_current.kind == AXI_WRITE)) begin
          axi_active = 0;
          axi_finished++;
        end
      end

      if (!axi_active && axi_requests.size() > 0) begin
        axi_current = axi_requests.pop_front();
        axi_active = 1;
        axi_address_done = 0;
        axi_data_done = 0;
        axi_read_address_done = 0;
        axi_write_done = 0;
        axi_read_done = 0;
        axi_read_answered = 0;
        axi_write_answered = 0;
        axi_taken = 0;
        control_drive.axi_awvalid = axi_current.kind != AXI_READ;
        control_drive.axi_wvalid  = axi_current.kind != AXI_READ;
        control_drive.axi_awaddr  = axi_current.address;
        control_drive.axi_wdata   = axi_current.data;
        control_drive.axi_wstrb   = axi_current.strobe;
        control_drive.axi_arvalid = axi_current.kind != AXI_WRITE;
        control_drive.axi_araddr  = axi_current.kind == AXI_READ ? axi_current.address : axi_current.read_address;
      end
      control_drive.axi_bready = axi_active && !axi_write_done && !response_hold &&
                                 (axi_current.kind == AXI_WRITE_READ || random_ready());
      control_drive.axi_rready = axi_active && !axi_read_done && !response_hold &&
                                 (axi_current.kind == AXI_WRITE_READ || random_ready());
    endfunction

    task axi_transaction(axi_request_t request);
      int number;
      axi_started++;
      number = axi_started;
      axi_requests.push_back(request);
      while (axi_finished < number)
        @(ctrl_edge);
    endtask

    task axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, output bit [1:0] response);
      axi_transaction('{AXI_WRITE, address, data, strobe, 12'h0});
      response = axi_write_response;
    endtask

    task axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
      axi_transaction('{AXI_READ, address, 32'h0, 4'h0, 12'h0});
      data = axi_read_data;
      response = axi_read_response;
    endtask

    // Write and read presented in one cycle: the write goes first
    task axi_write_read(input bit [11:0] write_address, input bit [31:0] write_data, input bit [11:0] read_address,
                        output bit [1:0] write_response, output bit [31:0] read_data, output bit [1:0] read_response);
      axi_transaction('{AXI_WRITE_READ, write_address, write_data, 4'hF, read_address});
      write_response = axi_write_response;
      read_data = axi_read_data;
      read_response = axi_read_response;
    endtask

    // ========================================================================
    // Host memory: rings, written by producers and by header invalidates
    // ========================================================================

    line_t       host_memory [bit [45:0]];
    ember_packet producer_packets [MAX_QUEUES][$];
    index_t      producer_index [MAX_QUEUES];
    int          producer_batch [MAX_QUEUES];
    int          producer_unrung [MAX_QUEUES];
    bit          producer_on [MAX_QUEUES];
    int          producer_generate [MAX_QUEUES];

    doorbell_t doorbells [$];

    function line_t invalid_line();
      line_t line;
      line = '0;
      line[7:0] = 8'(TYPE_INVALID);
      return line;
    endfunction

    function line_t host_read(bit [45:0] line);
      if (host_memory.exists(line))
        return host_memory[line];
      return invalid_line();
    endfunction

    function bit [45:0] ring_line(int q, index_t index);
      return model.queues[q].ring_line(index);
    endfunction

    // Writes a packet, leaving its header INVALID unless header_valid is set
    function void host_write_packet(int q, index_t index, ember_packet packet, bit header_valid);
      line_t line;
      line = packet.encode();
      if (!header_valid)
        line[15:0] = 16'(TYPE_INVALID);
      host_memory[ring_line(q, index)] = line;
      model.publish(q, index, packet);
    endfunction

    function void host_publish_header(int q, index_t index);
      host_memory[ring_line(q, index)] = model.queues[q].published[index].encode();
    endfunction

    function void ring_doorbell(int q, bit [15:0] value);
      doorbells.push_back('{q, value});
    endfunction

    // Lines not held read as INVALID
    function void host_clear_ring(int q);
      bit [45:0] line;
      bit [45:0] last;
      line = ring_line(q, 0);
      last = line + 46'(model.queues[q].ring_size() - 1);
      if (host_memory.exists(line))
        host_memory.delete(line);
      while (host_memory.next(line) && line <= last)
        host_memory.delete(line);
    endfunction

    function void producer_push(int q, ember_packet packet);
      producer_packets[q].push_back(packet);
    endfunction

    // ========================================================================
    // Packets
    // ========================================================================

    int mix_barrier;
    int mix_barrier_handles;
    int mix_handle_count [6];
    int mix_acquire;
    int mix_release;

    function bit [63:0] completion_signal(int q, int k);
      return {16'h0, COMPLETION_SIGNALS + 48'(q * 64 + k * 8)};
    endfunction

    function bit [63:0] zero_signal(int q, int k);
      return {16'h0, ZERO_SIGNALS + 48'(q * 64 + k * 8)};
    endfunction

    function bit [63:0] test_signal(int k);
      return {16'h0, TEST_SIGNALS + 48'(k * 8)};
    endfunction

    function ember_packet dispatch_packet(int q, index_t index);
      ember_packet packet;
      packet = new();
      packet.kind = TYPE_KERNEL_DISPATCH;
      packet.dimensions = 1 + int'(index % 3);
      packet.workgroup_size[0] = 16'($urandom);
      packet.workgroup_size[1] = 16'(index);
      packet.workgroup_size[2] = 16'(q);
      packet.grid_size[0] = $urandom;
      packet.grid_size[1] = 32'(index);
      packet.grid_size[2] = $urandom;
      packet.private_segment_size = $urandom;
      packet.group_segment_size = $urandom;
      packet.kernel_object = {16'($urandom), 8'(q), 40'(index)};
      packet.kernarg_address = {$urandom, $urandom};
      return packet;
    endfunction

    function ember_packet barrier_packet(bit [63:0] d0, bit [63:0] d1, bit [63:0] d2,
                                                   bit [63:0] d3, bit [63:0] d4);
      ember_packet packet;
      packet = new();
      packet.kind = TYPE_BARRIER_AND;
      packet.dependency[0] = d0;
      packet.dependency[1] = d1;
      packet.dependency[2] = d2;
      packet.dependency[3] = d3;
      packet.dependency[4] = d4;
      return packet;
    endfunction

    // Packet of the plan's mix: barrier-AND with zero dependencies, agent
    // acquire, agent release with a completion signal
    function ember_packet mix_packet(int q, index_t index);
      ember_packet packet;
      int          position;
      position = int'((index + index_t'(q * 5)) % 16);
      if (mix_barrier != 0 && (position % mix_barrier) == 3) begin
        bit [63:0] handle [5];
        int        count;
        count = mix_barrier_handles > 0 ? 1 + $urandom % mix_barrier_handles : 0;
        if (count > 0)
          mix_handle_count[count]++;
        foreach (handle[i])
          if (mix_barrier_handles > 0)
            handle[i] = i < count ? zero_signal(q, $urandom % 8) : 64'h0;
          else
            handle[i] = ($urandom % 4 == 0) ? 64'h0 : zero_signal(q, $urandom % 8);
        packet = barrier_packet(handle[0], handle[1], handle[2], handle[3], handle[4]);
      end else begin
        packet = dispatch_packet(q, index);
      end
      if (mix_acquire != 0 && (position % mix_acquire) == 9)
        packet.acquire_scope = SCOPE_AGENT;
      if (mix_release != 0 && (position % mix_release) == 1) begin
        packet.release_scope = SCOPE_AGENT;
        packet.completion_signal = completion_signal(q, 0);
      end
      return packet;
    endfunction

    // ========================================================================
    // L2: fences, signal memory and the update port
    // ========================================================================

    bit [63:0]     l2_memory [longint unsigned];
    longint        hidden_update_cycle;
    bit [47:0]     hidden_update_address;
    bit [63:0]     hidden_update_value;
    bit            update_hidden;
    longint        scan_fall_cycle;
    l2_operation_t l2_operations [$];
    ack_job_t      ack_jobs [$];
    ack_job_t      ack_collect [$];
    bit            ack_reverse;
    int            ack_reverse_batch;
    bit            ack_manual [2][MAX_QUEUES];
    int            ack_after_transfer [2][MAX_QUEUES];
    int            fence_count [2][MAX_QUEUES];
    int            ack_latency_min;
    int            ack_latency_max;
    int            read_latency_min;
    int            read_latency_max;
    int            decrement_latency_min;
    int            decrement_latency_max;
    bit            read_hold_on;
    bit [47:3]     read_hold_address;
    longint        read_hold_until;
    int            read_count [longint unsigned];
    int            decrement_count;

    function void l2_set(bit [63:0] handle, bit [63:0] value);
      l2_memory[longint'(handle[47:3])] = value;
      model.signal_initial(handle[47:3], value);
    endfunction

    function bit [63:0] l2_value(bit [63:0] handle);
      if (l2_memory.exists(longint'(handle[47:3])))
        return l2_memory[longint'(handle[47:3])];
      return 0;
    endfunction

    // A write by another agent, seen on the update port at `when` or later
    function void l2_write_at(bit [63:0] handle, bit [63:0] value, longint when);
      l2_operations.push_back('{L2_WRITE, handle[47:3], value, when});
    endfunction

    function void ack_at(int id, longint when);
      ack_jobs.push_back('{id, when});
    endfunction

    // The next fence of this kind from queue q is acknowledged `delay` cycles
    // after it transfers, even while that queue's acknowledges are held
    function void ack_next_after(int op, int q, int delay);
      ack_after_transfer[op][q] = delay;
    endfunction

    function int fence_id(int op, int q);
      return (op << queue_width) | q;
    endfunction

    // ========================================================================
    // Memory fabric: fills
    // ========================================================================

    fill_job_t fill_jobs [$];
    fill_job_t fill_current;
    bit        fill_active;
    bit        fill_second;
    bit        fill_shuffle;
    bit        fabric_hold;
    bit        fetch_hold;
    bit        fetch_log_on;
    int        fetch_log [$];

    // Stray fill with its own data, for tags that have no fetch waiting
    function void stray_fill(int tag);
      line_t data;
      data = '0;
      for (int i = 0; i < 16; i++)
        data[32*i +: 32] = $urandom;
      data[7:0] = 8'(TYPE_KERNEL_DISPATCH);
      fill_jobs.push_front('{tag, 46'h0, 0, 1, data});
    endfunction

    // ========================================================================
    // Workgroup dispatcher: credits and completions
    // ========================================================================

    completion_job_t completion_jobs [$];
    longint          credit_jobs [$];
    bit              early_completion [int];
    bit              completion_with_descriptor;
    bit              completion_hold;
    bit              credit_hold;
    int              completion_latency_min;
    int              completion_latency_max;
    int              credit_latency_max;

    function void stray_completion(int id);
      completion_jobs.push_front('{id, 0});
    endfunction

    // Second event for a dispatch entry whose read index returns now
    bit completion_repeat;

    function void repeat_completion(int q);
      foreach (model.queues[q].records[i])
        if (!model.queues[q].records[i].returned) begin
          if (model.queues[q].records[i].klass == CLASS_DISPATCH)
            completion_jobs.push_back('{model.queues[q].records[i].entry, cycle + 2 + $urandom % 4});
          return;
        end
    endfunction

    // Completion of each dispatch held until it is the oldest entry of its
    // queue and then for longer than a retire takes, so that an entry
    // retiring before its event is seen
    localparam int SERIAL_COMPLETION_DELAY = 16;

    bit completion_serial;
    int serial_completions [MAX_QUEUES][$];

    function void release_serial_completions();
      for (int q = 0; q < num_queues; q++) begin
        ember_record oldest;
        if (serial_completions[q].size() == 0 || model.queues[q].records.size() == 0)
          continue;
        oldest = model.queues[q].records[0];
        if (oldest.entry == serial_completions[q][0] && oldest.described && !oldest.done) begin
          completion_jobs.push_back('{serial_completions[q][0], cycle + SERIAL_COMPLETION_DELAY});
          void'(serial_completions[q].pop_front());
        end
      end
    endfunction

    function void extra_credit();
      credit_jobs.push_front(0);
    endfunction

    // ========================================================================
    // Readies
    // ========================================================================

    bit backpressure;
    bit ports_waiting;
    bit inv_hold;
    bit rdidx_hold;
    bit sig_hold;
    int ready_percent;

    function bit random_ready();
      if (!backpressure)
        return 1;
      return ($urandom % 100) < ready_percent;
    endfunction

    // ========================================================================
    // Resets and the first cycle after them
    // ========================================================================

    bit     core_resetting;
    bit     core_pin_released;
    longint core_reset_cycle;
    bit     ctrl_resetting;

    // Inputs held across a core reset so that they land in its first cycle out
    bit        first_ack_valid;
    int        first_ack_id;
    bit        first_completion_valid;
    int        first_completion_id;
    bit        first_credit_valid;
    bit        first_update_valid;
    bit [47:0] first_update_address;
    bit [63:0] first_update_value;

    function void flush_port_models();
      fill_jobs.delete();
      fill_active = 0;
      fill_second = 0;
      ack_jobs.delete();
      ack_collect.delete();
      l2_operations = l2_operations.find(op) with (op.kind == L2_WRITE);
      completion_jobs.delete();
      credit_jobs.delete();
      early_completion.delete();
      foreach (serial_completions[q])
        serial_completions[q].delete();
      doorbells.delete();
    endfunction

    function void run_producers();
      for (int q = 0; q < num_queues; q++) begin
        ember_queue_model queue;
        if (!producer_on[q])
          continue;
        queue = model.queues[q];
        if (producer_packets[q].size() < 2 && producer_generate[q] > 0) begin
          producer_push(q, mix_packet(q, producer_index[q] + index_t'(producer_packets[q].size())));
          producer_generate[q]--;
        end
        if (producer_packets[q].size() > 0 && producer_index[q] - queue.read_index < index_t'(queue.ring_size())) begin
          host_write_packet(q, producer_index[q], producer_packets[q].pop_front(), 1);
          producer_index[q]++;
          producer_unrung[q]++;
        end
        if (producer_unrung[q] > 0 && (producer_unrung[q] >= producer_batch[q] || producer_packets[q].size() == 0)) begin
          ring_doorbell(q, producer_index[q][15:0]);
          producer_unrung[q] = 0;
        end
      end
    endfunction

    // ========================================================================
    // Register access against the model
    // ========================================================================

    function bit [11:0] queue_address(int q, bit [11:0] offset);
      return QUEUE_BLOCK + QUEUE_STRIDE * 12'(q) + offset;
    endfunction

    task reg_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
      bit [1:0] expected;
      bit       known;
      bit [1:0] response;
      model.predict_write(address, data, strobe, expected, known);
      axi_write(address, data, strobe, response);
      if (response != 2'b11 && model.core_reset_outcome(address, axi_write_answer_cycle) == RESET_ERROR) begin
        expected = RESP_SLVERR;
        known = 1;
      end
      if (known && response != expected)
        model.fail("axi_b", $sformatf("write %h <= %h response %0d", address, data, expected), $sformatf("%0d", response));
      model.commit_write(address, data, strobe, response);
    endtask

    task reg_write_expect(input bit [11:0] address, input bit [31:0] data, input bit [1:0] expected);
      bit [1:0] response;
      axi_write(address, data, 4'hF, response);
      if (response != expected)
        model.fail("axi_b", $sformatf("write %h <= %h response %0d", address, data, expected), $sformatf("%0d", response));
      model.commit_write(address, data, 4'hF, response);
    endtask

    // Bits are compared only where the prediction holds from the start of the
    // access to its end, because core events may land in between.
    task reg_read(input bit [11:0] address, output bit [31:0] data);
      bit [31:0] expected;
      bit [31:0] mask;
      bit [31:0] expected_after;
      bit [31:0] mask_after;
      bit [1:0]  expected_response;
      bit [1:0]  response_after;
      bit        known;
      bit        known_after;
      bit [1:0]  response;
      int        in_flight;
      model.predict_read(address, expected, mask, expected_response, known);
      axi_read(address, data, response);

      // Core reset in flight
      in_flight = response == 2'b11 ? RESET_APART : model.core_reset_outcome(address, axi_read_answer_cycle);
      case (in_flight)
        RESET_ERROR: begin
          if (response != RESP_SLVERR || data != 0)
            model.fail("axi_r", $sformatf("read %h met by the core reset: response %0d, data 0", address, RESP_SLVERR),
                       $sformatf("response %0d, data %h", response, data));
          return;
        end
        RESET_UNSEEN: begin
          if (known && response != expected_response)
            model.fail("axi_r", $sformatf("read %h before the core reset is seen: response %0d", address, expected_response),
                       $sformatf("%0d", response));
          else if (response == expected_response && (data & mask) != (expected & mask))
            model.fail("axi_r", $sformatf("read %h before the core reset is seen: data %h (mask %h)", address, expected, mask),
                       $sformatf("%h", data));
          return;
        end
      endcase

      model.predict_read(address, expected_after, mask_after, response_after, known_after);
      mask = mask & mask_after & ~(expected ^ expected_after);
      if (known && known_after && response_after == expected_response && response != expected_response)
        model.fail("axi_r", $sformatf("read %h response %0d", address, expected_response), $sformatf("%0d", response));
      else if (response == expected_response && (data & mask) != (expected & mask))
        model.fail("axi_r", $sformatf("read %h data %h (mask %h)", address, expected, mask), $sformatf("%h", data));
    endtask

    task reg_check(input bit [11:0] address);
      bit [31:0] data;
      reg_read(address, data);
    endtask

    task reg_read_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                                   input bit [1:0] expected_response);
      bit [31:0] data;
      bit [1:0]  response;
      axi_read(address, data, response);
      if (response != expected_response)
        model.fail("axi_r", $sformatf("read %h response %0d", address, expected_response), $sformatf("%0d", response));
      else if ((data & mask) != (expected & mask))
        model.fail("axi_r", $sformatf("read %h data %h (mask %h)", address, expected, mask), $sformatf("%h", data));
    endtask

    task check_irq();
      int expected;
      @(ctrl_edge);
      expected = model.expected_irq();
      if (expected != 2 && control_port.irq !== 1'(expected))
        model.fail("irq", $sformatf("%0d", expected), $sformatf("%b", control_port.irq));
    endtask

    task check_block_registers();
      reg_check(REG_STATUS);
      reg_check(REG_ERROR);
      reg_check(REG_QUEUE_ERROR);
      reg_check(REG_QUEUE_DONE);
      reg_check(REG_IRQ_ENABLE);
      check_irq();
    endtask

    // ========================================================================
    // Waiting
    // ========================================================================

    task wait_cycles(int count);
      repeat (count)
        @(core_edge);
    endtask

    function bit queue_settled(int q);
      return producer_packets[q].size() == 0 && producer_generate[q] == 0 && producer_unrung[q] == 0 &&
             model.queue_drained(q) && model.queues[q].write_index == producer_index[q];
    endfunction

    // Waits until every queue in the mask has retired all it was given
    task wait_drained(bit [31:0] queue_mask, int limit);
      longint start;
      bit     busy;
      start = cycle;
      do begin
        @(core_edge);
        busy = doorbells.size() > 0;
        for (int q = 0; q < num_queues; q++)
          if (queue_mask[q] && !queue_settled(q))
            busy = 1;
        if (cycle > start + limit) begin
          model.fail("drain", $sformatf("queues %h drained within %0d cycles", queue_mask, limit), "still busy");
          model.report_outstanding();
          return;
        end
      end while (busy);
    endtask

    task wait_idle(int q, int limit);
      longint start;
      start = cycle;
      while (!model.known_idle(q)) begin
        @(core_edge);
        if (cycle > start + limit) begin
          model.fail("idle", $sformatf("queue %0d idle within %0d cycles", q, limit), "busy");
          model.report_outstanding();
          return;
        end
      end
    endtask

    task wait_descriptors(longint count, int limit);
      longint start;
      start = cycle;
      while (model.descriptors < count) begin
        @(core_edge);
        if (cycle > start + limit) begin
          model.fail("wgd_disp", $sformatf("%0d descriptors within %0d cycles", count, limit),
                     $sformatf("%0d", model.descriptors));
          return;
        end
      end
    endtask

    task wait_fence(int op, int q, int count, int limit);
      longint start;
      start = cycle;
      while (fence_count[op][q] < count) begin
        @(core_edge);
        if (cycle > start + limit) begin
          model.fail("l2_fence", $sformatf("fence %0d for queue %0d within %0d cycles", op, q, limit), "none");
          return;
        end
      end
    endtask

    // ========================================================================
    // Queue set-up
    // ========================================================================

    function bit [45:0] ring_base_for(int q);
      return 46'h0_0010_0000 + 46'(q) * 46'h2_0000;
    endfunction

    task configure_queue(int q, int ring_log2, index_t read_index);
      bit [45:0] base;
      base = ring_base_for(q);
      reg_write(queue_address(q, Q_RING_BASE_LO), base[31:0]);
      reg_write(queue_address(q, Q_RING_BASE_HI), {18'h0, base[45:32]});
      reg_write(queue_address(q, Q_RING_SIZE), ring_log2);
      reg_write(queue_address(q, Q_READ_INDEX_LO), read_index[31:0]);
      reg_write(queue_address(q, Q_READ_INDEX_HI), read_index[63:32]);
      host_clear_ring(q);
      producer_index[q] = read_index;
      producer_unrung[q] = 0;
      producer_on[q] = 1;
      reg_write(queue_address(q, Q_CONTROL), 1);
    endtask

    // Signals the workload mix uses
    task prepare_mix_signals();
      for (int q = 0; q < num_queues; q++) begin
        l2_set(completion_signal(q, 0), 64'd1_000_000);
        for (int k = 0; k < 8; k++)
          l2_set(zero_signal(q, k), 0);
      end
    endtask

    task start_mix(int q, int count);
      producer_generate[q] = count;
      producer_on[q] = 1;
    endtask

    // ========================================================================
    // Power-up and end of run
    // ========================================================================

    task power_up();
      repeat (6)
        @(core_edge);
      #(period_ns * 0.31);
      set_control_reset(1);
      repeat (12)
        @(core_edge);
      #(period_ns * 0.43);
      set_core_reset(1);
      while (core_resetting)
        @(core_edge);
      wait_cycles(4);
    endtask

    function void finish_run();
      if (finished)
        return;
      finished = 1;
      $display("%0d  picks %0d  descriptors %0d  retires %0d  decrements %0d  fences %0d  signal reads %0d",
               cycle, model.picks, model.descriptors, model.retires, model.decrements, model.fences, model.signal_reads);
      $display("%0d  fetch turns judged %0d", cycle, model.fetch_turn_checks);
      if (model.errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL  %0d failures in test %s", model.errors, test_name);
      $finish;
    endfunction

    task end_checks();
      wait_cycles(SETTLE + 8);
      check_block_registers();
      for (int q = 0; q < num_queues; q++)
        if (model.queues[q].enabled)
          reg_check(queue_address(q, Q_STATUS));
    endtask

    // ========================================================================
    // Test helpers
    // ========================================================================

    // Next sampling edge, at least `lead` cycles ahead, on which ctrl_clk
    // rises with clk (phase 0) or does not (phase 1)
    function longint phase_edge(int phase, int lead);
      longint when;
      when = cycle + lead;
      while (((when % 2) == ctrl_rise_parity) != (phase == 0))
        when++;
      return when;
    endfunction

    function ember_packet with_release(ember_packet packet, int scope, bit [63:0] signal);
      packet.release_scope = scope;
      packet.completion_signal = signal;
      return packet;
    endfunction

    function ember_packet with_acquire(ember_packet packet, int scope);
      packet.acquire_scope = scope;
      return packet;
    endfunction

    function ember_packet with_barrier_bit(ember_packet packet);
      packet.barrier = 1;
      return packet;
    endfunction

    function ember_packet next_dispatch(int q);
      return dispatch_packet(q, producer_index[q] + index_t'(producer_packets[q].size()));
    endfunction

    function void expect_count(string what, longint expected, longint seen);
      if (expected != seen)
        model.fail(what, $sformatf("%0d", expected), $sformatf("%0d", seen));
    endfunction

    task wait_read_index(int q, index_t value, int limit);
      longint start;
      start = cycle;
      while (model.queues[q].read_index != value || model.queues[q].records.size() > 0) begin
        @(core_edge);
        if (cycle > start + limit) begin
          model.fail("mf_rdidx", $sformatf("queue %0d read index %0d within %0d cycles", q, value, limit),
                     $sformatf("%0d", model.queues[q].read_index));
          model.report_outstanding();
          return;
        end
      end
    endtask

    task wait_picks(int q, int count, int limit);
      longint start;
      start = cycle;
      while (pick_count[q] < count) begin
        @(core_edge);
        if (cycle > start + limit) begin
          model.fail("pick", $sformatf("%0d picks on queue %0d within %0d cycles", count, q, limit),
                     $sformatf("%0d", pick_count[q]));
          return;
        end
      end
    endtask

    task stop_producers(bit [31:0] queue_mask);
      for (int q = 0; q < num_queues; q++)
        if (queue_mask[q])
          producer_generate[q] = 0;
    endtask

    function real cycles_per_packet(longint cycles, longint packets);
      if (packets == 0)
        return 1.0e9;
      return real'(cycles) / real'(packets);
    endfunction

    // ========================================================================
    // workload: all queues, saturated fills, the sustained-rate packet mix
    // ========================================================================

    task test_workload();
      longint start;
      longint picks_start;
      real    measured;
      int     share [MAX_QUEUES];
      watchdog_limit = 16000;
      mix_barrier = 16;
      mix_barrier_handles = 2;
      mix_acquire = 16;
      mix_release = 4;
      prepare_mix_signals();
      for (int q = 0; q < num_queues; q++) begin
        configure_queue(q, 6, index_t'(q * 4099));
        start_mix(q, 1_000_000);
      end

      wait_cycles(1000);
      start = cycle;
      picks_start = model.picks;
      foreach (share[q])
        share[q] = pick_count[q];
      wait_cycles(3000);
      measured = cycles_per_packet(cycle - start, model.picks - picks_start);
      reg_check(REG_QUEUE_DONE);

      // Round robin: no saturated queue falls far below an even share
      for (int q = 0; q < num_queues; q++)
        if ((pick_count[q] - share[q]) * num_queues * 2 < model.picks - picks_start)
          model.fail("pick", $sformatf("queue %0d at least half an even share of %0d picks", q, model.picks - picks_start),
                     $sformatf("%0d", pick_count[q] - share[q]));
      stop_producers('1);
      wait_drained('1, 4000);

      $display("%0d  barrier-AND packets generated: %0d with one handle, %0d with two", cycle,
               mix_handle_count[1], mix_handle_count[2]);
      $display("FIGURE cycles_per_packet %.2f", measured);
      $display("FIGURE release_latency_cycles %0d", model.release_latency_max);
      if (measured > 2.0)
        model.fail("throughput", "at most 2.00 cycles per packet", $sformatf("%.2f", measured));
      if (model.release_latency_count == 0)
        model.fail("release", "release latencies measured", "none");
      end_checks();
    endtask

    // ========================================================================
    // workload4: four queues, then queues 0 to 7
    // ========================================================================

    task measure_phase(string label, bit [31:0] queue_mask, int warm, int window);
      longint start;
      longint picks_start;
      real    measured;
      for (int q = 0; q < num_queues; q++)
        if (queue_mask[q])
          start_mix(q, 1_000_000);
      wait_cycles(warm);
      start = cycle;
      picks_start = model.picks;
      wait_cycles(window);
      measured = cycles_per_packet(cycle - start, model.picks - picks_start);
      stop_producers(queue_mask);
      wait_drained(queue_mask, 3 * 256 * $countones(queue_mask));
      $display("%0d  %s: %.3f cycles per packet over %0d cycles from cycle %0d", cycle, label, measured, window, start);
      if (measured > 2.0)
        model.fail("throughput", $sformatf("%s at most 2.00 cycles per packet", label), $sformatf("%.3f", measured));
    endtask

    // The windows start once the completion windows have filled, which
    // takes several thousand cycles at four queues. The rings hold 256
    // packets, so each drain takes up to two cycles for each of them.
    task test_workload4();
      watchdog_limit = 40000;
      prepare_mix_signals();
      for (int q = 0; q < 8; q++)
        configure_queue(q, 8, index_t'(q * 7919));

      // The rate needs each queue's release round trip inside the interval
      // between its releases: 32 cycles with four queues and 64 with eight.
      mix_barrier = 16;
      mix_barrier_handles = 2;
      mix_acquire = 16;
      mix_release = 4;
      ack_latency_min = 16;
      ack_latency_max = 24;
      read_latency_min = 16;
      read_latency_max = 24;
      credit_latency_max = 4;
      completion_latency_min = 1;
      completion_latency_max = 8;
      decrement_latency_min = 16;
      decrement_latency_max = 64;
      measure_phase("queues 0 to 3", 32'h0F, 8000, 2400);
      measure_phase("queues 0 to 7", 32'hFF, 8000, 2400);
      end_checks();
    endtask

    // ========================================================================
    // release_rtt: every queue with one fixed release round trip (+rtt=N)
    // ========================================================================

    // Every queue releases on one packet in four, so at the full rate it
    // releases once every 8 * NUM_QUEUES cycles, and the rate must hold while
    // the round trip is at least two cycles shorter. Longer round trips are
    // measured and not judged. Near that limit the rate can drop for several
    // thousand cycles at a time and then recover, so a long window is
    // measured beside the short one, from the same start.
    localparam int RELEASE_RTT_WARM        = 8000;
    localparam int RELEASE_RTT_WINDOW      = 2400;
    localparam int RELEASE_RTT_LONG_WINDOW = 24000;

    task test_release_rtt();
      int     round_trip;
      int     interval;
      int     drain_limit;
      int     releases;
      longint start;
      longint picks_start;
      longint picks;
      longint long_picks;
      real    measured;
      real    long_measured;
      if (!$value$plusargs("rtt=%d", round_trip) || round_trip < 1) begin
        model.fail("test", "+rtt=N with N of 1 or more", "none");
        return;
      end
      interval = 8 * num_queues;
      drain_limit = 64 * (round_trip + 2) + 4000;
      watchdog_limit = RELEASE_RTT_WARM + RELEASE_RTT_LONG_WINDOW + drain_limit + 4000;
      prepare_mix_signals();

      mix_barrier = 0;
      mix_acquire = 0;
      mix_release = 4;
      ack_latency_min = round_trip;
      ack_latency_max = round_trip;
      credit_latency_max = 4;
      completion_latency_min = 1;
      completion_latency_max = 8;
      decrement_latency_min = 16;
      decrement_latency_max = 64;
      for (int q = 0; q < num_queues; q++) begin
        configure_queue(q, 6, index_t'(q * 2003 + 9));
        start_mix(q, 1_000_000);
      end

      // Both windows
      wait_cycles(RELEASE_RTT_WARM);
      start = cycle;
      picks_start = model.picks;
      releases = 0;
      for (int q = 0; q < num_queues; q++)
        releases -= fence_count[OP_RELEASE][q];
      wait_cycles(RELEASE_RTT_WINDOW);
      picks = model.picks - picks_start;
      measured = cycles_per_packet(RELEASE_RTT_WINDOW, picks);
      wait_cycles(RELEASE_RTT_LONG_WINDOW - RELEASE_RTT_WINDOW);
      long_picks = model.picks - picks_start;
      long_measured = cycles_per_packet(RELEASE_RTT_LONG_WINDOW, long_picks);
      for (int q = 0; q < num_queues; q++)
        releases += fence_count[OP_RELEASE][q];
      stop_producers('1);
      wait_drained('1, drain_limit);

      $display("FIGURE release_rtt queues %0d rtt %0d seed %0d start %0d window %0d cycles_per_packet %.4f long_window %0d long_cycles_per_packet %.4f picks %0d releases %0d",
               num_queues, round_trip, seed, start, RELEASE_RTT_WINDOW, measured, RELEASE_RTT_LONG_WINDOW, long_measured,
               long_picks, releases);

      // The release on one packet in four
      if (releases * 8 < long_picks || releases * 3 > long_picks)
        model.fail("release", $sformatf("a release on about one pick in four, %0d picks", long_picks),
                   $sformatf("%0d releases", releases));

      if (round_trip <= interval - 2 && (measured > 2.0 || long_measured > 2.0))
        model.fail("throughput", $sformatf("%0d queues with a release round trip of %0d cycles, at most %0d, at most 2.000 cycles per packet",
                                           num_queues, round_trip, interval - 2),
                   $sformatf("%.4f over %0d cycles and %.4f over %0d", measured, RELEASE_RTT_WINDOW, long_measured,
                             RELEASE_RTT_LONG_WINDOW));
      end_checks();
    endtask

    // ========================================================================
    // release_burst: short release round trips on many queues
    // ========================================================================

    // Acknowledged releases, held until both their outputs have left
    bit          release_watch_on;
    longint      release_second_phase;
    ember_record release_watch [$];
    int          release_judged [2];
    int          release_inv_late [2];
    int          release_late [2];
    longint      release_worst [2];
    longint      release_worst_any [2];

    function void release_watch_ack(int id);
      int q;
      if (!release_watch_on || (id >> queue_width) != OP_RELEASE)
        return;
      q = id & ((1 << queue_width) - 1);
      if (q < num_queues && model.queues[q].release_record != null)
        release_watch.push_back(model.queues[q].release_record);
    endfunction

    // Latency and the conditions of the bound, read as the model's check
    // reads them once both outputs have left
    function void release_watch_tick();
      for (int i = release_watch.size() - 1; i >= 0; i--) begin
        ember_record record;
        longint      latency;
        int          p;
        record = release_watch[i];
        if (!(record.returned && (record.decremented || !record.needs_decrement())))
          continue;
        p = record.release_ack_cycle >= release_second_phase ? 1 : 0;
        latency = record.return_cycle - record.release_ack_cycle;
        if (record.needs_decrement() && record.decrement_cycle - record.release_ack_cycle > latency)
          latency = record.decrement_cycle - record.release_ack_cycle;
        if (latency > release_worst_any[p])
          release_worst_any[p] = latency;
        if (record.inv_accept_cycle < record.release_ack_cycle) begin
          release_judged[p]++;
          if (latency > release_worst[p])
            release_worst[p] = latency;
          if (latency > model.release_allowed(record))
            release_late[p]++;
        end else begin
          release_inv_late[p]++;
        end
        release_watch.delete(i);
      end
    endfunction

    // Active queues grow from four to eight to twelve and back, with the
    // release on one packet in two, three or four
    task release_burst_windows(int phase, int window);
      int    counts [3];
      int    rates [3];
      string label;
      label  = phase == 0 ? "1 to 3" : "1 to 41";
      counts = phase == 0 ? '{4, 8, 12} : '{12, 8, 4};
      rates  = phase == 0 ? '{2, 3, 4} : '{4, 3, 2};
      if (phase == 1)
        release_second_phase = cycle;
      foreach (counts[w]) begin
        mix_release = rates[w];
        for (int q = 0; q < num_queues; q++) begin
          if (q < counts[w] && producer_generate[q] == 0)
            start_mix(q, 1_000_000);
          else if (q >= counts[w])
            producer_generate[q] = 0;
        end
        wait_cycles(window);
        $display("%0d  round trips %s, %0d queues, release on one packet in %0d: acknowledges judged %0d so far",
                 cycle, label, counts[w], rates[w], release_judged[phase]);
      end
    endtask

    task test_release_burst();
      string label [2];
      label = '{"round trips 1 to 3", "round trips 1 to 41"};
      watchdog_limit = 30000;
      if (num_queues < 12)
        model.fail("test", "12 or more queues", $sformatf("%0d", num_queues));
      prepare_mix_signals();
      for (int q = 0; q < 12; q++)
        configure_queue(q, 6, index_t'(q * 4099 + 11));

      mix_barrier = 0;
      mix_acquire = 16;
      credit_latency_max = 1;
      completion_latency_min = 1;
      completion_latency_max = 3;
      release_watch_on = 1;
      release_second_phase = watchdog_limit;

      ack_latency_min = 1;
      ack_latency_max = 3;
      release_burst_windows(0, 1500);

      ack_latency_min = 1;
      ack_latency_max = 41;
      release_burst_windows(1, 1500);

      stop_producers('1);
      wait_drained('1, 8000);
      release_watch_tick();
      release_watch_on = 0;

      foreach (label[p]) begin
        $display("FIGURE release_acks_judged %s %0d", label[p], release_judged[p]);
        $display("FIGURE release_acks_late %s %0d", label[p], release_late[p]);
        $display("FIGURE release_latency_worst_judged %s %0d", label[p], release_worst[p]);
        $display("FIGURE release_latency_worst_any %s %0d (not judged: %0d with mf_inv after the acknowledge)",
                 label[p], release_worst_any[p], release_inv_late[p]);
        if (release_judged[p] == 0)
          model.fail("release", $sformatf("acknowledges judged against the bound with %s", label[p]), "none");
      end
      $display("FIGURE release_latency_cycles %0d over %0d decrements", model.release_latency_max, model.release_latency_count);
      if (release_watch.size() > 0)
        model.fail("release", "every acknowledged release out by the end", $sformatf("%0d waiting", release_watch.size()));
      end_checks();
    endtask

    // ========================================================================
    // release_order: acknowledges in reverse, mixed scopes, held releases
    // ========================================================================

    task test_release_order();
      int releases [MAX_QUEUES];
      watchdog_limit = 40000;
      ack_reverse = 1;
      ack_reverse_batch = 4;
      for (int q = 0; q < 6; q++) begin
        for (int k = 0; k < 4; k++)
          l2_set(completion_signal(q, k), 64'd1000);
        configure_queue(q, 6, index_t'(q * 1000 + 17));
        producer_batch[q] = 4;
      end

      for (int i = 0; i < 24; i++) begin
        for (int q = 0; q < 6; q++) begin
          ember_packet packet;
          case ((i + q) % 6)
            0: packet = with_release(next_dispatch(q), SCOPE_AGENT, completion_signal(q, 0));
            1: packet = with_release(next_dispatch(q), SCOPE_SYSTEM, completion_signal(q, 1));
            2: packet = with_release(next_dispatch(q), SCOPE_RESERVED, 0);
            3: packet = with_release(barrier_packet(zero_signal(q, 1), 0, 0, 0, 0), SCOPE_SYSTEM, completion_signal(q, 2));
            4: packet = with_release(next_dispatch(q), SCOPE_NONE, completion_signal(q, 3));
            default: packet = with_acquire(with_release(next_dispatch(q), SCOPE_AGENT, completion_signal(q, 0)), SCOPE_SYSTEM);
          endcase
          if (packet.release_scope != SCOPE_NONE)
            releases[q]++;
          producer_push(q, packet);
        end
      end
      for (int q = 0; q < 6; q++)
        l2_set(zero_signal(q, 1), 0);

      wait_drained(32'h3F, 12000);
      for (int q = 0; q < 6; q++)
        expect_count($sformatf("release fences of queue %0d", q), releases[q], fence_count[OP_RELEASE][q]);
      release_rate();
      release_meet_three();
      release_meet_second();
      end_checks();
    endtask

    // ------------------------------------------------------------------------
    // Release rate at four queues
    // ------------------------------------------------------------------------

    // Four queues, every fourth dispatch with an agent release, so each
    // queue releases every 32 cycles at the full rate. Each acknowledge comes
    // 24 cycles after its request, eight cycles inside that interval, which
    // interface 5.13 gives as the longest round trip that keeps the rate at
    // four queues. The window starts once the completion windows have had time to
    // fill, and allows 2.02 cycles per packet, 12 picks short of 1,200.
    localparam int  RELEASE_RATE_WARM   = 8000;
    localparam int  RELEASE_RATE_WINDOW = 2400;
    localparam real RELEASE_RATE_LIMIT  = 2.02;

    task release_rate();
      longint start;
      longint picks_start;
      real    measured;
      disable_all();
      ack_reverse = 0;
      ack_latency_min = 24;
      ack_latency_max = 24;
      credit_latency_max = 4;
      completion_latency_min = 1;
      completion_latency_max = 8;
      decrement_latency_min = 16;
      decrement_latency_max = 64;
      mix_barrier = 0;
      mix_acquire = 0;
      mix_release = 4;
      for (int q = 0; q < 4; q++) begin
        l2_set(completion_signal(q, 0), 64'd1_000_000);
        configure_queue(q, 8, index_t'(q * 3001 + 5));
        producer_batch[q] = 1;
        start_mix(q, 1_000_000);
      end

      wait_cycles(RELEASE_RATE_WARM);
      start = cycle;
      picks_start = model.picks;
      wait_cycles(RELEASE_RATE_WINDOW);
      measured = cycles_per_packet(cycle - start, model.picks - picks_start);
      stop_producers(32'hF);
      wait_drained(32'hF, 4000);
      $display("%0d  release rate, queues 0 to 3: %.3f cycles per packet over %0d cycles from cycle %0d",
               cycle, measured, RELEASE_RATE_WINDOW, start);
      if (measured > RELEASE_RATE_LIMIT)
        model.fail("throughput", $sformatf("queues 0 to 3 with acknowledges 24 cycles after each release at most %.2f cycles per packet",
                                           RELEASE_RATE_LIMIT), $sformatf("%.3f", measured));
    endtask

    // ------------------------------------------------------------------------
    // Acknowledged releases that meet in the record store
    // ------------------------------------------------------------------------

    // Every ready stays high, so each release must be out by its own
    // acknowledge plus the bound, whatever else waits in the store.
    task release_meet_setup(bit [31:0] queue_mask);
      disable_all();
      ack_reverse = 0;
      completion_latency_min = 1;
      completion_latency_max = 4;
      credit_latency_max = 30;
      decrement_latency_min = 4;
      decrement_latency_max = 9;
      for (int q = 0; q < num_queues; q++) begin
        if (!queue_mask[q])
          continue;
        for (int k = 0; k < 4; k++)
          l2_set(completion_signal(q, k), 64'd1000);
        configure_queue(q, 6, index_t'(q * 211 + 9));
        producer_batch[q] = 1;
        ack_manual[OP_RELEASE][q] = 1;
        fence_count[OP_RELEASE][q] = 0;
      end
    endtask

    task release_meet_end(bit [31:0] queue_mask);
      for (int q = 0; q < num_queues; q++) begin
        if (!queue_mask[q])
          continue;
        ack_manual[OP_RELEASE][q] = 0;
        if (ack_after_transfer[OP_RELEASE][q] != 0)
          model.fail("l2_fence", $sformatf("second release flush of queue %0d", q), "none");
        ack_after_transfer[OP_RELEASE][q] = 0;
      end
    endtask

    function ember_packet meet_packet(int q, int scope, int k);
      return with_release(next_dispatch(q), scope, completion_signal(q, k));
    endfunction

    // Waits until queue q holds `count` picked records, each done
    task wait_held(int q, int count, int limit);
      longint start;
      bit     ready;
      start = cycle;
      do begin
        @(core_edge);
        ready = model.queues[q].records.size() == count;
        foreach (model.queues[q].records[i])
          if (!model.record_done(model.queues[q].records[i]))
            ready = 0;
        if (cycle > start + limit) begin
          model.fail("release", $sformatf("queue %0d holding %0d done records within %0d cycles", q, count, limit),
                     $sformatf("%0d records", model.queues[q].records.size()));
          return;
        end
      end while (!ready);
    endtask

    // The held release of queue q, flushed once and not yet acknowledged
    function void expect_held(int q, ember_record record);
      expect_count($sformatf("release flushes of queue %0d while held", q), 1, fence_count[OP_RELEASE][q]);
      if (!record.needs_release() || !record.release_issued || record.release_acked)
        model.fail("release", $sformatf("queue %0d entry %0d flushed and held", q, record.entry),
                   $sformatf("issued %0b acknowledged %0b", record.release_issued, record.release_acked));
    endfunction

    function void expect_ack(string label, ember_record record, longint when);
      if (!record.release_acked || record.release_ack_cycle != when)
        model.fail("l2_ack", $sformatf("%s acknowledged at %0d", label, when),
                   record.release_acked ? $sformatf("at %0d", record.release_ack_cycle) : "never");
    endfunction

    function void expect_done_before(ember_record records [$], longint when);
      foreach (records[i])
        if (!records[i].done || records[i].done_cycle >= when || !records[i].inv_accepted)
          model.fail("release", $sformatf("queue %0d entry %0d done before %0d", records[i].queue, records[i].entry, when),
                     records[i].done ? $sformatf("done at %0d", records[i].done_cycle) : "not done");
    endfunction

    // Decrement and read index of an acknowledged release against the bound
    function void judge_release(string label, ember_record record);
      longint out;
      if (!record.release_acked || !record.returned || !record.decremented) begin
        model.fail("release", $sformatf("%s acknowledged, decremented and returned", label),
                   $sformatf("%0b%0b%0b", record.release_acked, record.decremented, record.returned));
        return;
      end
      out = record.decrement_cycle > record.return_cycle ? record.decrement_cycle : record.return_cycle;
      $display("%0d  %s: flush %0d, acknowledge t = %0d, decrement %0d, read index %0d (t + %0d)", cycle, label,
               record.release_issue_cycle, record.release_ack_cycle, record.decrement_cycle, record.return_cycle,
               out - record.release_ack_cycle);
      if (out > record.release_ack_cycle + RELEASE_BOUND)
        model.fail("release", $sformatf("%s decrement and read index by t + %0d = %0d", label, RELEASE_BOUND,
                                        record.release_ack_cycle + RELEASE_BOUND),
                   $sformatf("%0d (t + %0d)", out, out - record.release_ack_cycle));
    endfunction

    function void expect_no_stall(string label, longint stalls);
      if (model.stall_cycles != stalls)
        model.fail("release", $sformatf("%s with sig_req_ready and mf_rdidx_ready high", label),
                   $sformatf("%0d cycles low", model.stall_cycles - stalls));
    endfunction

    // Queues a and c each hold a release and four plain records, queue b a
    // release. Once all are done, b gets a plain record and a second
    // release. The three releases are acknowledged in consecutive cycles, a
    // and c first, and b's second release 3 cycles after its flush.
    task release_meet_three();
      int          a;
      int          b;
      int          c;
      bit [31:0]   mask;
      ember_record held [3];
      ember_record second;
      ember_record records [$];
      longint      acknowledge;
      longint      stalls;
      string       label;
      a = 2;
      b = 7;
      c = 10;
      mask = (32'h1 << a) | (32'h1 << b) | (32'h1 << c);
      release_meet_setup(mask);
      stalls = model.stall_cycles;

      foreach (held[i]) begin
        int q;
        q = i == 0 ? a : (i == 1 ? c : b);
        producer_push(q, meet_packet(q, SCOPE_AGENT, 0));
        if (q != b)
          for (int k = 0; k < 4; k++)
            producer_push(q, meet_packet(q, SCOPE_NONE, 1 + k % 3));
      end
      wait_cycles(300);
      wait_held(a, 5, 200);
      wait_held(c, 5, 200);
      wait_held(b, 1, 200);

      producer_push(b, meet_packet(b, SCOPE_NONE, 1));
      producer_push(b, meet_packet(b, SCOPE_AGENT, 2));
      wait_held(b, 3, 300);
      wait_cycles(300);

      held[0] = model.queues[a].records[0];
      held[1] = model.queues[c].records[0];
      held[2] = model.queues[b].records[0];
      second = model.queues[b].records[2];
      for (int q = 0; q < num_queues; q++)
        if (mask[q])
          foreach (model.queues[q].records[i])
            records.push_back(model.queues[q].records[i]);
      expect_count("records held before the acknowledges", 13, records.size());
      expect_held(a, held[0]);
      expect_held(c, held[1]);
      expect_held(b, held[2]);
      if (!second.needs_release() || second.release_issued)
        model.fail("release", $sformatf("queue %0d second release waiting for its flush", b), "flushed or none");

      acknowledge = cycle + 4;
      ack_at(fence_id(OP_RELEASE, a), acknowledge);
      ack_at(fence_id(OP_RELEASE, c), acknowledge + 1);
      ack_at(fence_id(OP_RELEASE, b), acknowledge + 2);
      ack_next_after(OP_RELEASE, b, 3);
      wait_drained(mask, 2000);

      expect_done_before(records, acknowledge);
      expect_ack($sformatf("queue %0d release", a), held[0], acknowledge);
      expect_ack($sformatf("queue %0d release", c), held[1], acknowledge + 1);
      expect_ack($sformatf("queue %0d release", b), held[2], acknowledge + 2);
      expect_count($sformatf("release flushes of queue %0d", b), 2, fence_count[OP_RELEASE][b]);
      if (!second.release_issued || second.release_issue_cycle <= acknowledge + 2)
        model.fail("l2_fence", $sformatf("queue %0d second release flushed after %0d", b, acknowledge + 2),
                   second.release_issued ? $sformatf("at %0d", second.release_issue_cycle) : "never");
      else
        expect_ack($sformatf("queue %0d second release", b), second, second.release_issue_cycle + 3);
      $display("%0d  three held releases: acknowledges T = %0d (queue %0d), %0d (queue %0d), %0d (queue %0d); queue %0d second release flushed %0d, acknowledged %0d",
               cycle, held[0].release_ack_cycle, a, held[1].release_ack_cycle, c, held[2].release_ack_cycle, b,
               b, second.release_issue_cycle, second.release_ack_cycle);
      label = "three held releases";
      judge_release($sformatf("%s, queue %0d release", label, a), held[0]);
      judge_release($sformatf("%s, queue %0d release", label, c), held[1]);
      judge_release($sformatf("%s, queue %0d release", label, b), held[2]);
      judge_release($sformatf("%s, queue %0d second release", label, b), second);
      expect_no_stall(label, stalls);
      release_meet_end(mask);
    endtask

    // Queue q holds a release, four plain records and a second release,
    // another queue a release. Both first releases are acknowledged in
    // consecutive cycles, and the second release 1 cycle after its flush.
    task release_meet_second();
      int          q;
      int          other;
      bit [31:0]   mask;
      ember_record first;
      ember_record second;
      ember_record held;
      ember_record records [$];
      longint      acknowledge;
      longint      stalls;
      string       label;
      q = 0;
      other = 6;
      mask = (32'h1 << q) | (32'h1 << other);
      release_meet_setup(mask);
      stalls = model.stall_cycles;

      producer_push(q, meet_packet(q, SCOPE_AGENT, 0));
      for (int k = 0; k < 4; k++)
        producer_push(q, meet_packet(q, SCOPE_NONE, 1 + k % 3));
      producer_push(q, meet_packet(q, SCOPE_AGENT, 3));
      producer_push(other, meet_packet(other, SCOPE_AGENT, 0));
      wait_held(q, 6, 600);
      wait_held(other, 1, 600);
      wait_cycles(100);

      first = model.queues[q].records[0];
      second = model.queues[q].records[5];
      held = model.queues[other].records[0];
      foreach (model.queues[q].records[i])
        records.push_back(model.queues[q].records[i]);
      records.push_back(held);
      expect_count("records held before the acknowledges", 7, records.size());
      expect_held(q, first);
      expect_held(other, held);
      if (!second.needs_release() || second.release_issued)
        model.fail("release", $sformatf("queue %0d second release waiting for its flush", q), "flushed or none");

      acknowledge = cycle + 4;
      ack_next_after(OP_RELEASE, q, 1);
      ack_at(fence_id(OP_RELEASE, q), acknowledge);
      ack_at(fence_id(OP_RELEASE, other), acknowledge + 1);
      wait_drained(mask, 2000);

      expect_done_before(records, acknowledge);
      expect_ack($sformatf("queue %0d release", q), first, acknowledge);
      expect_ack($sformatf("queue %0d release", other), held, acknowledge + 1);
      expect_count($sformatf("release flushes of queue %0d", q), 2, fence_count[OP_RELEASE][q]);
      if (!second.release_issued || second.release_issue_cycle <= acknowledge)
        model.fail("l2_fence", $sformatf("queue %0d second release flushed after %0d", q, acknowledge),
                   second.release_issued ? $sformatf("at %0d", second.release_issue_cycle) : "never");
      else
        expect_ack($sformatf("queue %0d second release", q), second, second.release_issue_cycle + 1);
      $display("%0d  second release behind another queue: acknowledges T = %0d (queue %0d), %0d (queue %0d); queue %0d second release flushed %0d, acknowledged %0d",
               cycle, first.release_ack_cycle, q, held.release_ack_cycle, other, q, second.release_issue_cycle,
               second.release_ack_cycle);
      label = "second release behind another queue";
      judge_release($sformatf("%s, queue %0d release", label, q), first);
      judge_release($sformatf("%s, queue %0d release", label, other), held);
      judge_release($sformatf("%s, queue %0d second release", label, q), second);
      expect_no_stall(label, stalls);
      release_meet_end(mask);
    endtask

    // ========================================================================
    // credits: one credit left, one window entry left, barrier-AND then dispatch
    // ========================================================================

    task test_credits();
      const int q = 3;
      longint   descriptors;
      longint   returns;
      watchdog_limit = 30000;
      l2_set(test_signal(0), 1);
      l2_set(test_signal(1), 2);
      configure_queue(q, 6, 0);

      // One credit left, barrier-ANDs take none
      credit_hold = 1;
      for (int i = 0; i < DISPATCH_CREDITS - 1; i++)
        producer_push(q, next_dispatch(q));
      wait_descriptors(DISPATCH_CREDITS - 1, 2000);
      producer_push(q, barrier_packet(0, 0, 0, 0, 0));
      producer_push(q, next_dispatch(q));
      producer_push(q, barrier_packet(0, 0, 0, 0, 0));
      producer_push(q, with_acquire(next_dispatch(q), SCOPE_AGENT));
      producer_push(q, next_dispatch(q));
      wait_cycles(300);
      expect_count("descriptors with the credits spent", DISPATCH_CREDITS, model.descriptors);
      expect_count("retires with no credit left", DISPATCH_CREDITS + 2, model.retires);

      // The acquire is the last hold but credit, so it goes out with no credit
      expect_count("acquires issued with no credit", 1, fence_count[OP_ACQUIRE][q]);
      credit_hold = 0;
      wait_drained(1 << q, 2000);

      // One completion entry left
      completion_hold = 1;
      descriptors = model.descriptors;
      for (int i = 0; i < entries_per_queue - 1; i++)
        producer_push(q, next_dispatch(q));
      wait_descriptors(descriptors + entries_per_queue - 1, 4000);
      producer_push(q, next_dispatch(q));
      producer_push(q, next_dispatch(q));
      wait_cycles(300);
      expect_count("descriptors with the window full", descriptors + entries_per_queue, model.descriptors);
      completion_hold = 0;
      wait_drained(1 << q, 3000);

      // A barrier-AND takes the last entry, and the dispatch behind it waits
      // for the barrier and then for the window
      completion_hold = 1;
      descriptors = model.descriptors;
      for (int i = 0; i < entries_per_queue - 1; i++)
        producer_push(q, next_dispatch(q));
      wait_descriptors(descriptors + entries_per_queue - 1, 4000);
      producer_push(q, barrier_packet(test_signal(0), 0, 0, 0, 0));
      producer_push(q, next_dispatch(q));
      wait_cycles(200);
      l2_write_at(test_signal(0), 0, cycle + 2);
      wait_cycles(200);
      expect_count("descriptors behind a full window", descriptors + entries_per_queue - 1, model.descriptors);
      completion_hold = 0;
      wait_drained(1 << q, 3000);

      // Barrier-AND followed by a dispatch, with credits to spare
      descriptors = model.descriptors;
      producer_push(q, barrier_packet(0, test_signal(1), 0, zero_signal(q, 0), 0));
      producer_push(q, next_dispatch(q));
      l2_set(zero_signal(q, 0), 0);
      wait_cycles(200);
      l2_write_at(test_signal(1), 1, cycle + 2);
      wait_cycles(150);
      expect_count("descriptors behind a waiting barrier-AND", descriptors, model.descriptors);
      l2_write_at(test_signal(1), 0, cycle + 2);
      wait_drained(1 << q, 2000);

      // Barrier bit behind outstanding dispatches
      completion_hold = 1;
      descriptors = model.descriptors;
      for (int i = 0; i < 3; i++)
        producer_push(q, next_dispatch(q));
      producer_push(q, with_barrier_bit(next_dispatch(q)));
      wait_descriptors(descriptors + 3, 1000);
      wait_cycles(200);
      expect_count("descriptors behind a barrier bit", descriptors + 3, model.descriptors);
      completion_hold = 0;
      wait_drained(1 << q, 2000);

      // Back-to-back dispatches, each completed in its descriptor's own cycle
      completion_with_descriptor = 1;
      returns = model.retires;
      for (int i = 0; i < 40; i++)
        producer_push(q, next_dispatch(q));
      wait_drained(1 << q, 3000);
      expect_count("retires of the burst", returns + 40, model.retires);
      completion_with_descriptor = 0;
      end_checks();
    endtask

    // ========================================================================
    // barrier: live dependencies, the barrier bit, acquire after a barrier
    // ========================================================================

    task test_barrier();
      watchdog_limit = 30000;
      l2_set(test_signal(1), 1);
      l2_set(test_signal(2), 2);
      l2_set(test_signal(3), 0);
      l2_set(test_signal(4), 1);
      l2_set(test_signal(5), 0);
      l2_set(test_signal(6), 1);
      l2_set(test_signal(7), 5);
      l2_set(test_signal(8), 1);
      l2_set(zero_signal(2, 0), 0);
      for (int q = 0; q < 3; q++)
        configure_queue(q, 6, index_t'(q * 300));

      // Live handles, the last one released by another queue's decrement
      producer_push(1, barrier_packet(test_signal(1), test_signal(2), test_signal(3), 0, test_signal(4)));
      producer_push(1, with_acquire(next_dispatch(1), SCOPE_SYSTEM));
      producer_push(1, with_barrier_bit(next_dispatch(1)));
      producer_push(1, next_dispatch(1));
      for (int i = 0; i < 6; i++)
        producer_push(0, next_dispatch(0));
      wait_cycles(100);
      expect_count("queue 1 descriptors while its barrier waits", 0, descriptor_count[1]);
      l2_write_at(test_signal(1), 0, cycle + 40);
      l2_write_at(test_signal(2), 1, cycle + 120);
      l2_write_at(test_signal(2), 0, cycle + 250);
      wait_cycles(300);
      expect_count("queue 1 descriptors before its last handle", 0, descriptor_count[1]);
      expect_count("queue 1 acquires before its barrier is satisfied", 0, fence_count[OP_ACQUIRE][1]);
      producer_push(0, with_release(next_dispatch(0), SCOPE_SYSTEM, test_signal(4)));
      wait_drained(32'h3, 3000);

      // A satisfied handle stays satisfied when its signal is written again
      producer_push(2, barrier_packet(test_signal(5), test_signal(6), 0, 0, 0));
      wait_picks(2, 1, 1000);
      wait_cycles(80);
      l2_write_at(test_signal(5), 1, cycle + 1);
      l2_write_at(test_signal(6), 0, cycle + 60);
      wait_drained(32'h4, 2000);

      // A later barrier-AND on the re-armed signal waits again
      producer_push(2, barrier_packet(0, 0, 0, 0, test_signal(5)));
      producer_push(2, next_dispatch(2));
      wait_cycles(250);
      expect_count("queue 2 descriptors behind a re-armed handle", 0, descriptor_count[2]);
      l2_write_at(test_signal(5), 0, cycle + 1);
      wait_drained(32'h4, 2000);

      // No handles at all, with a release and a completion signal
      producer_push(2, with_release(barrier_packet(0, 0, 0, 0, 0), SCOPE_AGENT, test_signal(7)));
      // Barrier bit and acquire on the barrier-AND itself
      completion_hold = 1;
      producer_push(2, next_dispatch(2));
      producer_push(2, with_acquire(with_barrier_bit(barrier_packet(zero_signal(2, 0), 0, 0, 0, 0)), SCOPE_AGENT));
      producer_push(2, next_dispatch(2));
      wait_cycles(200);
      expect_count("queue 2 acquires under the barrier bit", 0, fence_count[OP_ACQUIRE][2]);
      completion_hold = 0;
      wait_drained(32'h4, 2000);
      if (l2_value(test_signal(7)) != 4)
        model.fail("sig_req", "barrier-AND completion signal decremented to 4", $sformatf("%0d", l2_value(test_signal(7))));

      // Two queues wait on one signal
      producer_push(0, barrier_packet(test_signal(8), 0, 0, 0, 0));
      producer_push(1, barrier_packet(0, 0, test_signal(8), 0, 0));
      producer_push(0, next_dispatch(0));
      producer_push(1, next_dispatch(1));
      wait_cycles(200);
      l2_write_at(test_signal(8), 0, cycle + 1);
      wait_drained(32'h7, 2000);
      end_checks();
    endtask

    // ========================================================================
    // signal_cache: hits, misses, one set, updates against look-ups
    // ========================================================================

    // Every address of this family falls in set 0 with its own tag
    function bit [63:0] set_signal(int k);
      return {16'h0, TEST_SIGNALS + 48'h1_0000 + 48'(k) * 48'h400};
    endfunction

    function int reads_of(bit [63:0] handle);
      longint unsigned key;
      key = longint'(handle[47:3]);
      return read_count.exists(key) ? read_count[key] : 0;
    endfunction

    // Releases held reads and decrements of the handle
    function void release_held_read(bit [63:0] handle, longint when);
      foreach (l2_operations[i])
        if (l2_operations[i].kind != L2_WRITE && l2_operations[i].address == handle[47:3])
          l2_operations[i].ready = when;
      read_hold_on = 0;
    endfunction

    task wait_returns(int q, int count, int limit);
      longint start;
      start = cycle;
      while (return_count[q] < count) begin
        @(core_edge);
        if (cycle > start + limit) begin
          model.fail("mf_rdidx", $sformatf("%0d retires on queue %0d within %0d cycles", count, q, limit),
                     $sformatf("%0d", return_count[q]));
          model.report_outstanding();
          return;
        end
      end
    endtask

    task wait_reads(bit [63:0] handle, int count, int limit);
      longint start;
      start = cycle;
      while (reads_of(handle) < count) begin
        @(core_edge);
        if (cycle > start + limit) begin
          model.fail("sig_req", $sformatf("%0d reads of %h within %0d cycles", count, handle, limit),
                     $sformatf("%0d", reads_of(handle)));
          return;
        end
      end
    endtask

    // Barrier-AND on one handle, run to its retire through the given value
    task barrier_through(int q, bit [63:0] handle, int settle, bit [63:0] final_value);
      int returns;
      returns = return_count[q];
      producer_push(q, barrier_packet(handle, 0, 0, 0, 0));
      wait_picks(q, pick_count[q] + 1, 1000);
      wait_cycles(settle);
      l2_write_at(handle, 0, cycle + 1);
      wait_returns(q, returns + 1, 1000);
      if (final_value != 0)
        l2_write_at(handle, final_value, cycle + 1);
      wait_cycles(12);
    endtask

    int gates_opened [MAX_QUEUES];

    // Acknowledges the next acquire of a gated queue at a chosen cycle
    task gate_open(int q, int lead, output longint acknowledge);
      gates_opened[q]++;
      wait_fence(OP_ACQUIRE, q, gates_opened[q], 2000);
      acknowledge = cycle + lead;
      ack_at(fence_id(OP_ACQUIRE, q), acknowledge);
    endtask

    task test_signal_cache();
      longint acknowledge;
      longint pick_lag;
      int     reads;
      int     returns;
      int     step;
      watchdog_limit = 60000;
      for (int q = 0; q < 4; q++)
        configure_queue(q, 6, index_t'(q * 64));
      ack_manual[OP_ACQUIRE][0] = 1;
      ack_manual[OP_ACQUIRE][1] = 1;

      // Miss, then hit
      l2_set(set_signal(0), 0);
      producer_push(2, barrier_packet(set_signal(0), 0, 0, 0, 0));
      wait_returns(2, 1, 1000);
      expect_count("reads for a miss", 1, reads_of(set_signal(0)));
      producer_push(2, barrier_packet(0, set_signal(0), 0, 0, 0));
      wait_returns(2, 2, 1000);
      expect_count("reads for a hit", 1, reads_of(set_signal(0)));

      // Five tags in one four-way set
      reads = 0;
      for (int k = 1; k <= 4; k++)
        l2_set(set_signal(k), 0);
      producer_push(2, barrier_packet(set_signal(1), set_signal(2), set_signal(3), set_signal(4), 0));
      wait_returns(2, 3, 1000);
      for (int k = 1; k <= 4; k++)
        expect_count($sformatf("reads for miss %0d in a set", k), 1, reads_of(set_signal(k)));
      producer_push(2, barrier_packet(set_signal(0), set_signal(1), set_signal(2), set_signal(3), set_signal(4)));
      wait_returns(2, 4, 1000);
      for (int k = 0; k <= 4; k++)
        reads += reads_of(set_signal(k));
      if (reads < 6)
        model.fail("sig_req", "a read for at least one of five tags in a four-way set", "none");

      // Updates on a cached line
      l2_set(set_signal(5), 3);
      producer_push(2, barrier_packet(set_signal(5), 0, 0, 0, 0));
      wait_reads(set_signal(5), 1, 1000);
      wait_cycles(60);
      l2_write_at(set_signal(5), 2, cycle + 1);
      l2_write_at(set_signal(5), 0, cycle + 30);
      wait_returns(2, 5, 1000);
      producer_push(2, barrier_packet(set_signal(5), 0, 0, 0, 0));
      wait_returns(2, 6, 1000);
      expect_count("reads of a line an update made zero", 1, reads_of(set_signal(5)));

      // An update that hits must change the value a later look-up sees
      l2_write_at(set_signal(5), 1, cycle + 1);
      wait_cycles(30);
      producer_push(2, barrier_packet(set_signal(5), 0, 0, 0, 0));
      step = return_count[2];
      wait_picks(2, pick_count[2] + 1, 1000);
      wait_cycles(200);
      expect_count("retires while the cached line holds 1", step, return_count[2]);
      expect_count("reads of a line an update made nonzero", 1, reads_of(set_signal(5)));
      l2_write_at(set_signal(5), 0, cycle + 1);
      wait_returns(2, step + 1, 1000);

      // Update against a look-up of the same line, swept around the pick
      l2_set(set_signal(6), 1);
      barrier_through(2, set_signal(6), 40, 1);
      for (int offset = -6; offset <= 10; offset++) begin
        producer_push(0, with_acquire(barrier_packet(set_signal(6), 0, 0, 0, 0), SCOPE_AGENT));
        returns = return_count[0];
        gate_open(0, 12, acknowledge);
        l2_write_at(set_signal(6), 0, acknowledge + offset);
        wait_returns(0, returns + 1, 1000);
        if (offset == -6)
          pick_lag = pick_cycle[0] - acknowledge;
        l2_write_at(set_signal(6), 1, cycle + 1);
        wait_cycles(12);
      end
      $display("%0d  acknowledge to pick %0d cycles", cycle, pick_lag);

      // A line cached as zero made nonzero around the pick: no early retire
      l2_set(set_signal(7), 1);
      barrier_through(2, set_signal(7), 40, 0);
      for (int offset = -6; offset <= 10; offset++) begin
        producer_push(1, with_acquire(barrier_packet(set_signal(7), 0, 0, 0, 0), SCOPE_AGENT));
        returns = return_count[1];
        gate_open(1, 12, acknowledge);
        l2_write_at(set_signal(7), 1, acknowledge + offset);
        l2_write_at(set_signal(7), 0, acknowledge + 120);
        wait_returns(1, returns + 1, 1000);
      end

      // An update to another tag of the set takes the tag port from the look-up
      l2_set(set_signal(8), 1);
      barrier_through(2, set_signal(8), 40, 1);
      for (int offset = -2; offset <= 10; offset++) begin
        producer_push(0, with_acquire(barrier_packet(set_signal(8), 0, 0, 0, 0), SCOPE_AGENT));
        returns = return_count[0];
        gate_open(0, 12, acknowledge);
        l2_write_at(set_signal(9 + (offset & 1)), 64'(offset + 100), acknowledge + pick_lag + offset);
        l2_write_at(set_signal(8), 0, acknowledge + 80);
        wait_returns(0, returns + 1, 1000);
        l2_write_at(set_signal(8), 1, cycle + 1);
        wait_cycles(12);
        // A second way holding the line would keep a stale zero here
        producer_push(2, barrier_packet(set_signal(8), 0, 0, 0, 0));
        returns = return_count[2];
        wait_picks(2, pick_count[2] + 1, 1000);
        wait_cycles(100);
        expect_count("retires while the line holds 1", returns, return_count[2]);
        l2_write_at(set_signal(8), 0, cycle + 1);
        wait_returns(2, returns + 1, 1000);
        l2_write_at(set_signal(8), 1, cycle + 1);
        wait_cycles(12);
      end

      // Read answer and a later update of the same line, both orders
      for (int gap = 1; gap <= 6; gap++) begin
        bit [63:0] handle;
        longint    answer;
        for (int order = 0; order < 2; order++) begin
          handle = set_signal(20 + 2 * gap + order);
          l2_set(handle, order == 0 ? 1 : 0);
          read_hold_on = 1;
          read_hold_address = handle[47:3];
          read_hold_until = cycle + 100000;
          returns = return_count[2];
          producer_push(2, barrier_packet(handle, 0, 0, 0, 0));
          wait_reads(handle, 1, 1000);
          answer = cycle + 10;
          release_held_read(handle, answer);
          l2_write_at(handle, order == 0 ? 0 : 1, answer + gap);
          if (order == 1)
            l2_write_at(handle, 0, answer + 200);
          wait_returns(2, returns + 1, 1000);
          reads = reads_of(handle);
          producer_push(2, barrier_packet(handle, 0, 0, 0, 0));
          if (order == 0) begin
            wait_returns(2, returns + 2, 1000);
            expect_count($sformatf("reads after an answer and an update %0d cycles later", gap), reads, reads_of(handle));
          end else begin
            wait_picks(2, pick_count[2] + 1, 1000);
            wait_cycles(100);
            expect_count($sformatf("retires with 1 written %0d cycles after a zero answer", gap), returns + 1, return_count[2]);
            l2_write_at(handle, 0, cycle + 1);
            wait_returns(2, returns + 2, 1000);
          end
        end
      end

      // Answer to one look-up's miss lands while a second look-up of the line runs
      for (int offset = -3; offset <= 6; offset++) begin
        bit [63:0] handle;
        int        gated_returns;
        handle = set_signal(40 + offset);
        l2_set(handle, 0);
        read_hold_on = 1;
        read_hold_address = handle[47:3];
        read_hold_until = cycle + 100000;
        producer_push(0, with_acquire(barrier_packet(0, handle, 0, 0, 0), SCOPE_AGENT));
        producer_push(2, barrier_packet(handle, 0, 0, 0, 0));
        returns = return_count[2];
        gated_returns = return_count[0];
        wait_reads(handle, 1, 1000);
        gate_open(0, 12, acknowledge);
        release_held_read(handle, acknowledge + pick_lag + offset);
        wait_returns(2, returns + 1, 1000);
        wait_returns(0, gated_returns + 1, 1000);
        l2_write_at(handle, 1, cycle + 1);
        wait_cycles(12);
        producer_push(3, barrier_packet(handle, 0, 0, 0, 0));
        returns = return_count[3];
        wait_picks(3, pick_count[3] + 1, 1000);
        wait_cycles(100);
        expect_count("retires while a twice-looked-up line holds 1", returns, return_count[3]);
        l2_write_at(handle, 0, cycle + 1);
        wait_returns(3, returns + 1, 1000);
      end

      // A decrement never changes the cache, only its result in L2 order
      // does. The look-up runs while the decrement waits at the L2.
      begin
        bit [63:0] handle;
        handle = set_signal(70);
        l2_set(handle, 1);
        barrier_through(2, handle, 40, 1);
        read_hold_on = 1;
        read_hold_address = handle[47:3];
        read_hold_until = cycle + 100000;
        step = decrement_count;
        producer_push(1, with_release(next_dispatch(1), SCOPE_NONE, handle));
        while (decrement_count == step)
          @(core_edge);
        returns = return_count[3];
        producer_push(3, barrier_packet(handle, 0, 0, 0, 0));
        wait_picks(3, pick_count[3] + 1, 1000);
        wait_cycles(60);
        l2_write_at(handle, 5, cycle + 1);
        release_held_read(handle, cycle + 3);
        wait_cycles(60);
        expect_count("retires on a signal decremented but never zero", returns, return_count[3]);
        l2_write_at(handle, 0, cycle + 1);
        wait_returns(3, returns + 1, 1000);
      end

      // More misses in flight than miss registers: every look-up still reads
      begin
        int earlier [4];
        for (int k = 0; k < 15; k++)
          l2_set(set_signal(80 + k), 0);
        foreach (earlier[q])
          earlier[q] = return_count[q];
        for (int q = 1; q < 4; q++)
          producer_push(q, barrier_packet(set_signal(75 + 5 * q), set_signal(76 + 5 * q), set_signal(77 + 5 * q),
                                          set_signal(78 + 5 * q), set_signal(79 + 5 * q)));
        for (int q = 1; q < 4; q++)
          wait_returns(q, earlier[q] + 1, 2000);
      end

      // An update that matches no miss allocates nothing
      l2_set(set_signal(100), 1);
      l2_write_at(set_signal(100), 0, cycle + 1);
      wait_cycles(20);
      returns = return_count[2];
      producer_push(2, barrier_packet(set_signal(100), 0, 0, 0, 0));
      wait_returns(2, returns + 1, 1000);
      expect_count("reads of a line only an update has touched", 1, reads_of(set_signal(100)));

      // Two look-ups of one address while its read waits: one read
      l2_set(set_signal(60), 1);
      read_hold_on = 1;
      read_hold_address = set_signal(60);
      read_hold_until = cycle + 100000;
      step = return_count[2];
      returns = return_count[3];
      producer_push(2, barrier_packet(set_signal(60), 0, set_signal(60), 0, 0));
      producer_push(3, barrier_packet(0, 0, 0, set_signal(60), 0));
      wait_picks(2, pick_count[2] + 1, 1000);
      wait_picks(3, pick_count[3] + 1, 1000);
      wait_cycles(60);
      expect_count("reads of one address while its miss waits", 1, reads_of(set_signal(60)));
      release_held_read(set_signal(60), cycle + 2);
      wait_cycles(40);
      l2_write_at(set_signal(60), 0, cycle + 1);
      wait_returns(2, step + 1, 1000);
      wait_returns(3, returns + 1, 1000);

      tag_bit_sweep();
      end_checks();
    endtask

    // ========================================================================
    // scan_window: macro writes while scan_en is high, at RTL only
    // ========================================================================

    // Clocks the block in functional form with scan_en high and no shift,
    // which holds only before scan insertion: on the scanned netlist scan_en
    // shifts every chain. The run is an extra bench run, which the mutant
    // and coverage checks count and gate-level simulation does not.
    task test_scan_window();
      watchdog_limit = 30000;
      for (int q = 0; q < 4; q++)
        configure_queue(q, 6, index_t'(q * 64));
      scan_holds_macro_writes();
      end_checks();
    endtask

    // ========================================================================
    // Scan shift: the ports mean nothing while scan_en is high
    // ========================================================================

    // While shifting, no output is judged and no port model runs. The inputs
    // carry signal updates and AXI writes, which the RTL, whose flops do not
    // shift, takes as traffic. None of them reaches the model.
    bit                shifting;
    longint            shift_quiet_until;
    bit [47:0]         shift_updates [$];
    int                shift_update_next;
    bit [11:0]         shift_write_address [$];
    bit [31:0]         shift_write_data [$];
    int                shift_writes_answered;

    function void drive_shift_inputs();
      drive.mf_db_valid      = 0;
      drive.mf_fill_valid    = 0;
      drive.l2_ack_valid     = 0;
      drive.wgd_credit_valid = 0;
      drive.wgd_cpl_valid    = 0;
      drive.mf_fetch_ready   = 1;
      drive.mf_inv_ready     = 1;
      drive.mf_rdidx_ready   = 1;
      drive.l2_fence_ready   = 1;
      drive.sig_req_ready    = 1;
      drive.sig_upd_valid    = rst_n && shift_updates.size() > 0;
      if (drive.sig_upd_valid) begin
        drive.sig_upd_addr  = shift_updates[shift_update_next % shift_updates.size()];
        drive.sig_upd_value = 64'h5;
        shift_update_next++;
      end
    endfunction

    function void drive_shift_control();
      if (control_port.axi_bvalid && control_drive.axi_bready && shift_write_address.size() > 0) begin
        void'(shift_write_address.pop_front());
        void'(shift_write_data.pop_front());
        shift_writes_answered++;
      end
      control_drive.axi_awvalid = ctrl_rst_n && shift_write_address.size() > 0;
      control_drive.axi_wvalid  = control_drive.axi_awvalid;
      if (control_drive.axi_awvalid) begin
        control_drive.axi_awaddr = shift_write_address[0];
        control_drive.axi_wdata  = shift_write_data[0];
      end
      control_drive.axi_wstrb   = 4'hF;
      control_drive.axi_bready  = 1;
      control_drive.axi_arvalid = 0;
      control_drive.axi_rready  = 1;
    endfunction

    // ========================================================================
    // resets: each reset alone in mid-traffic, disable and re-enable
    // ========================================================================

    index_t host_read_index [MAX_QUEUES];

    // Puts back every packet from the read index on, after the core lost them
    task republish(int q, index_t from, index_t to);
      for (index_t i = from; i != to; i++)
        host_write_packet(q, i, model.queues[q].published[i], 1);
      producer_index[q] = to;
      producer_unrung[q] = 0;
      if (to != from)
        ring_doorbell(q, to[15:0]);
    endtask

    task wait_no_entries(int q, int limit);
      longint start;
      start = cycle;
      while (model.queues[q].records.size() > 0 || model.queues[q].acquire_outstanding ||
             cycle < model.queues[q].disable_cycle + CONTROL_GRACE) begin
        @(core_edge);
        if (cycle > start + limit) begin
          model.fail("retire", $sformatf("queue %0d entries retired within %0d cycles", q, limit), "still outstanding");
          model.report_outstanding();
          return;
        end
      end
    endtask

    task reenable_after_control_reset(bit [31:0] queue_mask);
      for (int q = 0; q < num_queues; q++) begin
        if (!queue_mask[q])
          continue;
        wait_idle(q, 3000);
        reg_write(queue_address(q, Q_CONTROL), 1);
        producer_unrung[q] = 0;
        if (producer_index[q] != model.queues[q].read_index)
          ring_doorbell(q, producer_index[q][15:0]);
      end
    endtask

    // Control reset with a read (mode 0) or a write (mode 1) presented while
    // it is asserted, or with a write waiting for its response and irq high
    // (mode 2)
    task control_reset(int mode);
      bit [31:0] data;
      bit [1:0]  response;
      bit        done;
      int        abandoned;
      abandoned = axi_abandoned;
      if (mode == 2) begin
        // The waiting write enables the interrupt of a stray fill flagged
        // just before, so that BVALID and irq are both high as the pin falls.
        stray_fill((num_queues - 1) * slots_per_queue + 1);
        wait_cycles(SETTLE);
        response_hold = 1;
        fork
          begin
            axi_write(REG_IRQ_ENABLE, 32'hD, 4'hF, response);
            done = 1;
          end
        join_none
        while (!(axi_active && axi_taken))
          @(ctrl_edge);
        repeat (3)
          @(ctrl_edge);
        if (!(control_port.axi_bvalid && control_port.irq))
          model.fail("axi", "write response waiting and irq high as the control reset falls",
                     $sformatf("bvalid %b irq %b", control_port.axi_bvalid, control_port.irq));
      end
      #(period_ns * 0.33);
      set_control_reset(0);
      repeat (6)
        @(ctrl_edge);
      response_hold = 0;
      if (mode < 2)
        fork
          begin
            if (mode == 1) begin
              axi_write(REG_IRQ_ENABLE, 32'h3, 4'hF, response);
              model.commit_write(REG_IRQ_ENABLE, 32'h3, 4'hF, response);
            end else begin
              axi_read(REG_ID, data, response);
              if (data != {16'h0001, 8'(DISPATCH_CREDITS), 8'(num_queues)})
                model.fail("axi_r", "ID in the first cycle after the control reset", $sformatf("%h", data));
            end
            if (response != RESP_OKAY)
              model.fail("axi", "OKAY in the first cycle after the control reset", $sformatf("%0d", response));
            done = 1;
          end
        join_none
      repeat (14)
        @(ctrl_edge);
      #(period_ns * 0.71);
      set_control_reset(1);
      while (!done)
        @(ctrl_edge);
      if (mode == 2)
        expect_count("transactions abandoned by the control reset", abandoned + 1, axi_abandoned);
    endtask

    // Disable with fetches or an acquire outstanding, enable again, and
    // index and descriptor writes while the queue is busy
    task queue_state_cases(int fetching, int acquiring, int retiring);
      // Disable with fetches outstanding, then re-enable
      configure_queue(fetching, 6, 0);
      fabric_hold = 1;
      for (int i = 0; i < 6; i++)
        producer_push(fetching, next_dispatch(fetching));
      producer_on[fetching] = 1;
      wait_cycles(40);
      expect_count("fetches outstanding on the fetching queue", 6, model.queues[fetching].fetch_index);
      reg_write(queue_address(fetching, Q_CONTROL), 0);
      reg_write_expect(queue_address(fetching, Q_CONTROL), 1, RESP_SLVERR);
      reg_read_expect(queue_address(fetching, Q_STATUS), 0, 1, RESP_OKAY);
      fabric_hold = 0;
      wait_idle(fetching, 1000);
      reg_write(queue_address(fetching, Q_CONTROL), 1);
      ring_doorbell(fetching, 16'd6);
      wait_read_index(fetching, 6, 2000);

      // Acquire outstanding across disable and re-enable
      configure_queue(acquiring, 6, 0);
      ack_manual[OP_ACQUIRE][acquiring] = 1;
      producer_push(acquiring, with_acquire(next_dispatch(acquiring), SCOPE_AGENT));
      producer_push(acquiring, next_dispatch(acquiring));
      producer_on[acquiring] = 1;
      wait_fence(OP_ACQUIRE, acquiring, 1, 1000);
      reg_write(queue_address(acquiring, Q_CONTROL), 0);
      reg_write_expect(queue_address(acquiring, Q_CONTROL), 1, RESP_SLVERR);
      reg_read_expect(queue_address(acquiring, Q_STATUS), 0, 1, RESP_OKAY);
      ack_at(fence_id(OP_ACQUIRE, acquiring), cycle + 4);
      wait_idle(acquiring, 1000);
      reg_write(queue_address(acquiring, Q_CONTROL), 1);
      ring_doorbell(acquiring, 16'd2);
      wait_fence(OP_ACQUIRE, acquiring, 2, 1000);
      begin
        int picks;
        picks = pick_count[acquiring];
        wait_cycles(100);
        expect_count("picks before the second acquire is acknowledged", picks, pick_count[acquiring]);
      end
      ack_at(fence_id(OP_ACQUIRE, acquiring), cycle + 4);
      wait_read_index(acquiring, 2, 1000);

      // Index and descriptor writes refused while the queue is busy
      configure_queue(retiring, 6, 0);
      completion_hold = 1;
      producer_push(retiring, next_dispatch(retiring));
      producer_push(retiring, next_dispatch(retiring));
      producer_on[retiring] = 1;
      wait_descriptors(model.descriptors + 2, 1000);
      reg_write(queue_address(retiring, Q_READ_INDEX_LO), 5);
      reg_write(queue_address(retiring, Q_CONTROL), 0);
      reg_write_expect(queue_address(retiring, Q_READ_INDEX_LO), 5, RESP_SLVERR);
      reg_write_expect(queue_address(retiring, Q_READ_INDEX_HI), 5, RESP_SLVERR);
      reg_write_expect(queue_address(retiring, Q_RING_BASE_LO), 0, RESP_SLVERR);
      reg_write_expect(queue_address(retiring, Q_RING_SIZE), 6, RESP_SLVERR);
      completion_hold = 0;
      wait_idle(retiring, 1000);
      reg_write(queue_address(retiring, Q_READ_INDEX_LO), 2);
      reg_check(queue_address(retiring, Q_READ_INDEX_LO));
    endtask

    function bit [31:0] id_value();
      return {16'h0001, 8'(DISPATCH_CREDITS), 8'(num_queues)};
    endfunction

    // The pin falls between the second and third clk edges after the edge
    // that took the address, so the reset takes effect after the core port
    // has taken the request and before its answer reaches the register block.
    task core_reset_in_read(bit [11:0] address);
      bit [31:0] data;
      bit        done;
      fork
        begin
          reg_read(address, data);
          done = 1;
        end
      join_none
      do
        @(ctrl_edge);
      while (!(axi_active && axi_current.kind == AXI_READ && axi_current.address == address && axi_read_address_done));
      #(period_ns * 2.27);
      set_core_reset(0);
      while (!done)
        @(ctrl_edge);
      if (model.core_reset_outcome(address, axi_read_answer_cycle) != RESET_ERROR)
        model.fail("reset", $sformatf("core reset in flight of the read of %h", address),
                   $sformatf("taken %0d, reset %0d, answered %0d", axi_read_taken_cycle,
                             model.core_reset_effect_cycle, axi_read_answer_cycle));
      reg_read_expect(REG_ID, id_value(), '1, RESP_OKAY);
    endtask

    // ------------------------------------------------------------------------
    // Core register access met by the core reset
    // ------------------------------------------------------------------------

    // One access to a core register of queue 3, idle and disabled, with the
    // core reset pin falling half a clk cycle past `delay` cycles after the
    // access is presented. reg_read and reg_write check the response against
    // the model. After the reset the read index reads 0 in every case, and
    // the descriptor file keeps what the access left in it.
    // Legal and distinct values for the write before the reset and the one
    // it meets
    function bit [31:0] sweep_value(bit [11:0] offset, int delay, bit met);
      if (offset == Q_RING_SIZE)
        return met ? 32'(10 + delay % 7) : 32'(4 + delay % 6);
      return met ? 32'h5A00_0000 + 32'(delay) : 32'h0000_1200 + 32'(delay);
    endfunction

    task core_reset_meets_access(bit write, bit [11:0] offset, int delay, output int position);
      bit [11:0] address;
      bit [31:0] data;
      bit        done;
      address = queue_address(3, offset);
      reg_write(address, sweep_value(offset, delay, 0));
      done = 0;
      fork
        begin
          if (write)
            reg_write(address, sweep_value(offset, delay, 1));
          else
            reg_read(address, data);
          done = 1;
        end
      join_none
      do
        @(ctrl_edge);
      while (!axi_active);
      #(period_ns * (real'(delay) + 0.5));
      set_core_reset(0);
      wait_cycles(8);
      while (!done)
        @(ctrl_edge);
      position = int'(model.core_reset_effect_cycle - (write ? axi_write_answer_cycle : axi_read_answer_cycle));
      #(period_ns * 0.61);
      set_core_reset(1);
      while (core_resetting)
        @(core_edge);
      wait_cycles(SETTLE + 8);
      reg_read_expect(queue_address(3, Q_READ_INDEX_LO), 0, '1, RESP_OKAY);
      reg_read_expect(queue_address(3, Q_READ_INDEX_HI), 0, '1, RESP_OKAY);
      reg_check(queue_address(3, Q_RING_BASE_LO));
      reg_check(queue_address(3, Q_RING_SIZE));
    endtask

    // Every position of the reset from before the access is taken to after
    // its response, for reads and writes of the read index, the ring base and
    // the ring size. The sweep must reach the reset taking effect two cycles,
    // one cycle and zero cycles before the ctrl_clk edge that raises the
    // response.
    bit reset_reached [int];

    task core_reset_access_sweep();
      const bit        write [6]  = '{0, 0, 0, 1, 1, 1};
      const bit [11:0] offset [6] = '{Q_READ_INDEX_LO, Q_RING_BASE_LO, Q_RING_SIZE,
                                      Q_READ_INDEX_LO, Q_RING_BASE_LO, Q_RING_SIZE};
      for (int kind = 0; kind < 6; kind++) begin
        reset_reached.delete();
        for (int delay = 0; delay < 16; delay++) begin
          int position;
          core_reset_meets_access(write[kind], offset[kind], delay, position);
          reset_reached[position] = 1;
        end
        for (int position = -2; position <= 0; position++)
          if (!reset_reached.exists(position))
            model.fail("reset", $sformatf("%s of %h met by a core reset taking effect %0d cycles from the response",
                                          write[kind] ? "write" : "read", offset[kind], position),
                       "not reached");
      end
    endtask

    // ------------------------------------------------------------------------
    // Both resets
    // ------------------------------------------------------------------------

    // Reads that the outcome of both resets fixes, against the values
    // themselves and against the model. STATUS bit 1 tells whether the core
    // is still in reset.
    task check_after_both_resets(bit [31:0] status, bit [31:0] queue_mask);
      reg_read_expect(REG_STATUS, status, '1, RESP_OKAY);
      reg_read_expect(REG_ERROR, 0, '1, RESP_OKAY);
      reg_read_expect(REG_IRQ_ENABLE, 0, '1, RESP_OKAY);
      reg_read_expect(REG_QUEUE_ERROR, 0, '1, RESP_OKAY);
      reg_read_expect(REG_QUEUE_DONE, 0, '1, RESP_OKAY);
      check_block_registers();
      for (int q = 0; q < num_queues; q++) begin
        if (!queue_mask[q])
          continue;
        reg_read_expect(queue_address(q, Q_CONTROL), 0, '1, RESP_OKAY);
        reg_read_expect(queue_address(q, Q_STATUS), 1, '1, RESP_OKAY);
        reg_check(queue_address(q, Q_CONTROL));
        reg_check(queue_address(q, Q_STATUS));
        if (status[1]) begin
          reg_read_expect(queue_address(q, Q_READ_INDEX_LO), 0, '1, RESP_SLVERR);
          reg_read_expect(queue_address(q, Q_RING_BASE_LO), 0, '1, RESP_SLVERR);
          reg_read_expect(queue_address(q, Q_RING_SIZE), 0, '1, RESP_SLVERR);
        end else begin
          reg_read_expect(queue_address(q, Q_READ_INDEX_LO), 0, '1, RESP_OKAY);
          reg_read_expect(queue_address(q, Q_READ_INDEX_HI), 0, '1, RESP_OKAY);
          reg_check(queue_address(q, Q_RING_BASE_LO));
          reg_check(queue_address(q, Q_RING_BASE_HI));
          reg_check(queue_address(q, Q_RING_SIZE));
        end
      end
      if (status[1]) begin
        reg_write_expect(queue_address(0, Q_CONTROL), 1, RESP_SLVERR);
        reg_write_expect(queue_address(0, Q_RING_SIZE), 9, RESP_SLVERR);
      end
    endtask

    // Both resets with traffic on queues 0 to 7. Both pins fall in one cycle,
    // except for CORE_ENDS_FIRST, where the core pin falls three ctrl_clk
    // cycles after the control pin. A read of the read index waits at the AXI
    // port across the control reset, so it is taken in the first cycle after
    // that reset ends. Each queue is then restarted from the read index the
    // host last saw.
    task both_resets(int order);
      bit [31:0] data;
      bit [1:0]  response;
      bit        done;
      int        busy;
      longint    fetches;
      longint    retires;
      index_t    last_index [MAX_QUEUES];

      for (int q = 0; q < 8; q++)
        start_mix(q, 48);
      wait_cycles(400);
      busy = 0;
      for (int q = 0; q < 8; q++)
        if (model.queues[q].records.size() > 0)
          busy++;
      if (busy < 2)
        model.fail("reset", "entries outstanding on two or more queues as both resets fall", $sformatf("%0d queues", busy));
      for (int q = 0; q < 8; q++) begin
        host_read_index[q] = model.queues[q].read_index;
        last_index[q] = producer_index[q];
        producer_on[q] = 0;
      end

      // Assert
      #(period_ns * 0.37);
      if (order == CORE_ENDS_FIRST) begin
        set_control_reset(0);
        repeat (3)
          @(ctrl_edge);
        #(period_ns * 0.52);
        set_core_reset(0);
      end else begin
        set_core_reset(0);
        set_control_reset(0);
      end
      repeat (8)
        @(ctrl_edge);
      done = 0;
      fork
        begin
          axi_read(queue_address(0, Q_READ_INDEX_LO), data, response);
          done = 1;
        end
      join_none
      repeat (4)
        @(ctrl_edge);

      // Release
      case (order)
        CONTROL_ENDS_FIRST: begin
          #(period_ns * 0.33);
          set_control_reset(1);
          while (!done)
            @(ctrl_edge);
          if (response != RESP_SLVERR || data != 0)
            model.fail("axi_r", "read index in the first cycle after the control reset, core in reset: response 2, data 0",
                       $sformatf("response %0d, data %h", response, data));
          reg_read_expect(REG_ID, id_value(), '1, RESP_OKAY);
          wait_cycles(SETTLE + 8);
          check_after_both_resets(32'h3, 32'hFF);
          #(period_ns * 0.61);
          set_core_reset(1);
          while (core_resetting)
            @(core_edge);
          wait_cycles(SETTLE + 8);
          check_after_both_resets(32'h1, 32'hFF);
        end
        CORE_ENDS_FIRST: begin
          #(period_ns * 0.61);
          set_core_reset(1);
          while (core_resetting)
            @(core_edge);
          fetches = fetch_transfers;
          for (int q = 0; q < 8; q++)
            ring_doorbell(q, 16'd4);
          wait_cycles(60);
          expect_count("fetches between the end of the core reset and the end of the control reset",
                       fetches, fetch_transfers);
          #(period_ns * 0.33);
          set_control_reset(1);
        end
        default: begin
          #(period_ns * 0.33);
          set_core_reset(1);
          set_control_reset(1);
        end
      endcase
      if (order != CONTROL_ENDS_FIRST) begin
        while (!done)
          @(ctrl_edge);
        if (response != RESP_OKAY || data != 0)
          model.fail("axi_r", "read index in the first cycle after the control reset, core out of reset: response 0, data 0",
                     $sformatf("response %0d, data %h", response, data));
        while (core_resetting)
          @(core_edge);
        wait_cycles(SETTLE + 8);
        check_after_both_resets(32'h0, 32'hFF);
      end

      // Queues stay disabled until enabled
      fetches = fetch_transfers;
      for (int q = 0; q < 8; q++)
        ring_doorbell(q, 16'd4);
      wait_cycles(100);
      expect_count("fetches before the queues are enabled again", fetches, fetch_transfers);
      for (int q = 0; q < 8; q++)
        reg_read_expect(queue_address(q, Q_CONTROL), 0, '1, RESP_OKAY);
      reg_write(REG_STATUS, 32'h1);

      // Restart from the read index the host last saw
      retires = model.retires;
      for (int q = 0; q < 8; q++) begin
        configure_queue(q, 6, host_read_index[q]);
        republish(q, host_read_index[q], last_index[q]);
        producer_on[q] = 1;
      end
      wait_cycles(600);
      if (model.retires < retires + 8)
        model.fail("reset", "traffic after both resets: 8 retires or more in 600 cycles",
                   $sformatf("%0d", model.retires - retires));
    endtask

    // Scan shift in mid-traffic on queues 0 to 7, then both resets. Nothing
    // is judged until the resets have acted, because on the scanned netlist
    // every flop shifts. The descriptor words of queue `quiet` written during
    // the shift must keep their old values. The signal updates sent then
    // cannot be seen, since the cache starts empty after the reset.
    task shift_then_resets(int quiet);
      bit [45:0] base;
      index_t    last_index [MAX_QUEUES];
      bit [31:0] data;
      bit [1:0]  response;
      longint    retires;

      base = ring_base_for(quiet);
      reg_write(queue_address(quiet, Q_RING_BASE_LO), base[31:0]);
      reg_write(queue_address(quiet, Q_RING_BASE_HI), {18'h0, base[45:32]});
      reg_write(queue_address(quiet, Q_RING_SIZE), 9);
      for (int q = 0; q < 8; q++)
        start_mix(q, 48);
      wait_cycles(400);
      for (int q = 0; q < 8; q++) begin
        host_read_index[q] = model.queues[q].read_index;
        last_index[q] = producer_index[q];
        producer_on[q] = 0;
      end

      shift_updates.delete();
      for (int q = 0; q < 8; q++)
        for (int k = 0; k < 8; k++)
          shift_updates.push_back(zero_signal(q, k));
      shift_write_address = '{queue_address(quiet, Q_RING_BASE_LO), queue_address(quiet, Q_RING_SIZE),
                              queue_address(quiet, Q_RING_BASE_HI)};
      shift_write_data = '{~base[31:0], 32'd14, {18'h0, ~base[45:32]}};
      shift_writes_answered = 0;
      while (axi_active || axi_requests.size() > 0)
        @(ctrl_edge);
      shifting = 1;
      drive.scan_en = 1;
      wait_cycles(120);
      #(period_ns * 0.37);
      set_core_reset(0);
      set_control_reset(0);
      wait_cycles(8);
      drive.scan_en = 0;
      scan_fall_cycle = cycle;
      shift_quiet_until = cycle + 10;
      shifting = 0;
      $display("%0d  scan shift: %0d writes answered on the way", cycle, shift_writes_answered);
      wait_cycles(30);
      #(period_ns * 0.33);
      set_core_reset(1);
      set_control_reset(1);
      while (core_resetting || ctrl_resetting)
        @(core_edge);
      wait_cycles(SETTLE + 8);
      check_after_both_resets(32'h0, 32'hFF);

      // Descriptor words from before the shift
      begin
        const bit [11:0] offset [3] = '{Q_RING_BASE_LO, Q_RING_BASE_HI, Q_RING_SIZE};
        bit [31:0]       kept [3];
        kept = '{base[31:0], {18'h0, base[45:32]}, 32'd9};
        foreach (offset[i]) begin
          axi_read(queue_address(quiet, offset[i]), data, response);
          if (response != RESP_OKAY || data != kept[i])
            model.fail("scan", $sformatf("queue %0d word %h kept through a scan shift and both resets: %h, OKAY",
                                         quiet, offset[i], kept[i]),
                       $sformatf("%h, response %0d", data, response));
        end
      end

      // Restart from the read index the host last saw
      retires = model.retires;
      for (int q = 0; q < 8; q++) begin
        configure_queue(q, 6, host_read_index[q]);
        republish(q, host_read_index[q], last_index[q]);
        producer_on[q] = 1;
      end
      wait_cycles(600);
      if (model.retires < retires + 8)
        model.fail("reset", "traffic after a scan shift and both resets: 8 retires or more in 600 cycles",
                   $sformatf("%0d", model.retires - retires));
    endtask

    // Core reset with traffic on every queue and each output port waiting
    // on its ready, so that every valid output is high as the pin falls. A
    // doorbell and a stray fill are presented from the cycle the reset takes
    // effect to the first cycle after it.
    task core_reset_ports_waiting();
      index_t last_index [MAX_QUEUES];
      longint limit;
      longint retires;
      mix_barrier = 16;
      mix_acquire = 16;
      mix_release = 4;
      prepare_mix_signals();
      for (int q = 0; q < num_queues; q++) begin
        ack_manual[OP_ACQUIRE][q] = 0;
        if (!model.queues[q].enabled)
          configure_queue(q, 6, index_t'(q * 53));
        start_mix(q, 1_000_000);
      end
      wait_cycles(400);

      ports_waiting = 1;
      limit = cycle + 600;
      while (!(port.mf_fetch_valid && port.mf_inv_valid && port.mf_rdidx_valid && port.l2_fence_valid &&
               port.sig_req_valid) && cycle < limit)
        @(core_edge);
      if (!(port.mf_fetch_valid && port.mf_inv_valid && port.mf_rdidx_valid && port.l2_fence_valid && port.sig_req_valid))
        model.fail("reset", "every output port waiting before the core reset",
                   $sformatf("fetch %b inv %b rdidx %b fence %b sig %b", port.mf_fetch_valid, port.mf_inv_valid,
                             port.mf_rdidx_valid, port.l2_fence_valid, port.sig_req_valid));
      for (int q = 0; q < num_queues; q++) begin
        host_read_index[q] = model.queues[q].read_index;
        last_index[q] = producer_index[q];
        producer_on[q] = 0;
      end

      #(period_ns * 0.41);
      set_core_reset(0);
      @(core_edge);
      ring_doorbell(0, 16'(producer_index[0] + 1));
      stray_fill(1);
      wait_cycles(5);
      #(period_ns * 0.58);
      set_core_reset(1);
      while (core_resetting)
        @(core_edge);
      ports_waiting = 0;
      wait_cycles(SETTLE + 8);
      for (int q = 0; q < num_queues; q++)
        reg_check(queue_address(q, Q_CONTROL));
      reg_write(REG_STATUS, 32'h1);

      // Restart from the read index the host last saw
      retires = model.retires;
      for (int q = 0; q < num_queues; q++) begin
        configure_queue(q, 6, host_read_index[q]);
        republish(q, host_read_index[q], last_index[q]);
        producer_on[q] = 1;
      end
      wait_cycles(600);
      if (model.retires < retires + num_queues)
        model.fail("reset", $sformatf("traffic after a core reset with every port waiting: %0d retires or more in 600 cycles",
                                      num_queues), $sformatf("%0d", model.retires - retires));
      stop_producers('1);
      wait_drained('1, 6000);
    endtask

    task test_resets();
      bit [31:0] data;
      bit [1:0]  response;
      index_t    last_index [MAX_QUEUES];
      watchdog_limit = 60000;

      // Core reset during a descriptor read, every queue idle
      core_reset_in_read(queue_address(3, Q_RING_BASE_LO));
      #(period_ns * 0.61);
      set_core_reset(1);
      while (core_resetting)
        @(core_edge);
      reg_read_expect(REG_ID, id_value(), '1, RESP_OKAY);
      wait_cycles(SETTLE + 8);
      core_reset_access_sweep();

      mix_barrier = 16;
      mix_acquire = 16;
      mix_release = 4;
      prepare_mix_signals();
      for (int q = 0; q < 8; q++) begin
        configure_queue(q, 6, index_t'(q * 37));
        start_mix(q, 160);
      end
      wait_cycles(900);

      // Core reset alone, inputs held so that they land in its first cycle out
      for (int q = 0; q < 8; q++) begin
        host_read_index[q] = model.queues[q].read_index;
        last_index[q] = producer_index[q];
        producer_on[q] = 0;
      end
      core_reset_in_read(queue_address(0, Q_READ_INDEX_LO));
      ring_doorbell(0, 16'h0005);
      stray_fill(0);
      first_ack_valid = 1;
      first_ack_id = fence_id(OP_RELEASE, 0);
      first_completion_valid = 1;
      first_completion_id = 0;
      first_credit_valid = 1;
      first_update_valid = 1;
      first_update_address = zero_signal(0, 0);
      first_update_value = 0;
      wait_cycles(SETTLE + 4);
      reg_read_expect(queue_address(0, Q_READ_INDEX_LO), 0, 32'hFFFF_FFFF, RESP_SLVERR);
      reg_read_expect(queue_address(3, Q_RING_BASE_LO), 0, 32'hFFFF_FFFF, RESP_SLVERR);
      reg_write_expect(queue_address(5, Q_CONTROL), 1, RESP_SLVERR);
      reg_check(REG_STATUS);
      for (int q = 0; q < 8; q++) begin
        reg_check(queue_address(q, Q_CONTROL));
        reg_check(queue_address(q, Q_STATUS));
      end
      #(period_ns * 0.61);
      set_core_reset(1);
      while (core_resetting)
        @(core_edge);
      axi_read(queue_address(0, Q_READ_INDEX_LO), data, response);
      if (response == RESP_OKAY && data != 0)
        model.fail("axi_r", "read index 0 just after the core reset", $sformatf("%h", data));
      reg_read_expect(REG_ID, id_value(), '1, RESP_OKAY);
      wait_cycles(SETTLE + 8);
      for (int q = 0; q < num_queues; q++)
        reg_check(queue_address(q, Q_CONTROL));
      reg_check(REG_STATUS);
      reg_check(REG_ERROR);
      for (int q = 0; q < 8; q++)
        reg_check(queue_address(q, Q_READ_INDEX_LO));
      reg_write(REG_IRQ_ENABLE, 32'h8);
      check_irq();
      reg_write(REG_ERROR, 32'hF);
      reg_write(REG_STATUS, 32'h1);
      wait_cycles(6);
      check_irq();

      // Restart from the read index the host last saw
      for (int q = 0; q < 8; q++) begin
        configure_queue(q, 6, host_read_index[q]);
        republish(q, host_read_index[q], last_index[q]);
        producer_on[q] = 1;
      end
      wait_cycles(700);

      // Control reset alone: queues read disabled, picked packets still retire
      control_reset(0);
      for (int q = 0; q < 8; q++)
        wait_no_entries(q, 3000);
      wait_cycles(SETTLE + 8);
      check_block_registers();
      for (int q = 0; q < 8; q++) begin
        reg_check(queue_address(q, Q_CONTROL));
        reg_check(queue_address(q, Q_READ_INDEX_LO));
        reg_check(queue_address(q, Q_RING_BASE_LO));
      end
      reenable_after_control_reset(32'hFF);
      wait_cycles(500);

      // Control reset with a write waiting across it
      control_reset(1);
      for (int q = 0; q < 8; q++)
        wait_no_entries(q, 3000);
      wait_cycles(SETTLE + 8);
      reg_check(REG_IRQ_ENABLE);
      reenable_after_control_reset(32'hFF);
      wait_cycles(300);

      // Control reset while a write waits for its response
      control_reset(2);
      for (int q = 0; q < 8; q++)
        wait_no_entries(q, 3000);
      wait_cycles(SETTLE + 8);
      reg_check(REG_IRQ_ENABLE);
      reenable_after_control_reset(32'hFF);

      // Both resets, with each release order and in one cycle
      both_resets(CONTROL_ENDS_FIRST);
      both_resets(CORE_ENDS_FIRST);
      both_resets(BOTH_END_TOGETHER);
      shift_then_resets(num_queues - 1);

      queue_state_cases(8, 9, 10);
      core_reset_ports_waiting();

      stop_producers(32'hFF);
      wait_drained(32'hFF, 6000);
      end_checks();
    endtask

    // ========================================================================
    // errors: stray responses, extra credit, unsupported packets
    // ========================================================================

    task clear_and_check(bit [31:0] error_bits);
      wait_cycles(SETTLE + 4);
      reg_check(REG_ERROR);
      check_irq();
      reg_write(REG_ERROR, error_bits);
      wait_cycles(8);
      reg_check(REG_ERROR);
      check_irq();
    endtask

    // One-cycle core events in clk cycles with and without a ctrl_clk edge,
    // on a queue with nothing outstanding and with every credit home
    task events_on_both_phases(int q);
      longint when;
      reg_write(REG_IRQ_ENABLE, 32'h4);
      for (int phase = 0; phase < 2; phase++) begin
        when = phase_edge(phase, 4);
        ack_at(fence_id(OP_RELEASE, q), when);
        clear_and_check(32'h2);
        when = phase_edge(phase, 4);
        completion_jobs.push_front('{q * entries_per_queue, when});
        clear_and_check(32'h4);
        when = phase_edge(phase, 4);
        credit_jobs.push_front(when);
        clear_and_check(32'h8);
        when = phase_edge(phase, 4);
        fill_jobs.push_front('{q * slots_per_queue, 46'h0, when, 1, '0});
        clear_and_check(32'h1);
      end
    endtask

    task test_errors();
      const int unsupported_kinds [5] = '{TYPE_VENDOR, TYPE_AGENT_DISPATCH, TYPE_BARRIER_OR, 7, 255};
      longint descriptors;
      watchdog_limit = 40000;
      mix_barrier = 16;
      mix_acquire = 16;
      mix_release = 4;
      prepare_mix_signals();
      reg_write(REG_IRQ_ENABLE, 32'h5);
      for (int q = 0; q < 4; q++) begin
        configure_queue(q, 6, index_t'(q * 11));
        start_mix(q, 60);
      end
      wait_cycles(100);

      // Stray fill for a slot with no fetch
      stray_fill((num_queues - 1) * slots_per_queue + 1);
      clear_and_check(32'h1);

      // Stray fill over a slot whose packet waits to be picked
      configure_queue(4, 6, 0);
      ack_manual[OP_ACQUIRE][4] = 1;
      producer_push(4, with_acquire(next_dispatch(4), SCOPE_AGENT));
      producer_push(4, next_dispatch(4));
      producer_push(4, next_dispatch(4));
      producer_on[4] = 1;
      wait_fence(OP_ACQUIRE, 4, 1, 1000);
      wait_cycles(100);
      stray_fill(4 * slots_per_queue + 1);
      wait_cycles(10);
      ack_at(fence_id(OP_ACQUIRE, 4), cycle + 2);
      wait_read_index(4, 3, 1000);
      clear_and_check(32'h1);

      // Stray acknowledges and completion on an idle queue
      ack_at(fence_id(OP_ACQUIRE, 5), cycle + 2);
      ack_at(fence_id(OP_RELEASE, 5), cycle + 5);
      clear_and_check(32'h2);
      stray_completion(5 * entries_per_queue + 3);
      clear_and_check(32'h4);

      // Completion naming a barrier-AND entry: a stray that must not free it
      l2_set(test_signal(0), 1);
      producer_push(4, barrier_packet(test_signal(0), 0, 0, 0, 0));
      producer_push(4, next_dispatch(4));
      wait_picks(4, pick_count[4] + 1, 1000);
      wait_cycles(20);
      stray_completion(model.queues[4].records[0].entry);
      wait_cycles(150);
      expect_count("retires of a barrier-AND named by a completion event", 3, return_count[4]);
      clear_and_check(32'h4);
      l2_write_at(test_signal(0), 0, cycle + 1);
      wait_read_index(4, 5, 1000);

      // A second completion event for a retired dispatch
      stray_completion(4 * entries_per_queue + 4);
      clear_and_check(32'h4);

      // Extra credit with every credit home, then the count must stay at 16
      wait_drained(32'h1F, 4000);
      wait_cycles(20);
      extra_credit();
      clear_and_check(32'h8);
      events_on_both_phases(5);
      reg_write(REG_IRQ_ENABLE, 32'h5);
      credit_hold = 1;
      descriptors = model.descriptors;
      for (int i = 0; i < DISPATCH_CREDITS + 1; i++)
        producer_push(4, next_dispatch(4));
      wait_descriptors(descriptors + DISPATCH_CREDITS, 1000);
      wait_cycles(200);
      expect_count("descriptors after an extra credit", descriptors + DISPATCH_CREDITS, model.descriptors);
      credit_hold = 0;
      wait_drained(32'h10, 2000);

      // Unsupported packet types halt their queues
      for (int i = 0; i < 5; i++) begin
        int q;
        q = 6 + i;
        configure_queue(q, 5, index_t'(100 * i));
        producer_push(q, next_dispatch(q));
        producer_push(q, next_dispatch(q));
        begin
          ember_packet packet;
          packet = next_dispatch(q);
          packet.kind = unsupported_kinds[i];
          producer_push(q, packet);
        end
        producer_push(q, next_dispatch(q));
        producer_push(q, next_dispatch(q));
        producer_on[q] = 1;
      end
      wait_cycles(400);
      for (int i = 0; i < 5; i++) begin
        expect_count($sformatf("picks before the unsupported packet on queue %0d", 6 + i), 2, pick_count[6 + i]);
        reg_check(queue_address(6 + i, Q_CONTROL));
        reg_check(queue_address(6 + i, Q_STATUS));
      end
      reg_check(REG_QUEUE_ERROR);
      check_irq();

      // Skip the packet: disable, move the read index past it, enable again
      for (int i = 0; i < 5; i++) begin
        int q;
        q = 6 + i;
        reg_write(queue_address(q, Q_CONTROL), 0);
        wait_idle(q, 1000);
        reg_check(queue_address(q, Q_CONTROL));
        reg_write(queue_address(q, Q_READ_INDEX_LO), 32'(100 * i + 3));
        reg_write(queue_address(q, Q_CONTROL), 1);
        ring_doorbell(q, 16'(100 * i + 5));
      end
      for (int i = 0; i < 5; i++)
        wait_read_index(6 + i, index_t'(100 * i + 5), 1000);
      reg_write(REG_QUEUE_ERROR, 32'hFFFF_FFFF);
      wait_cycles(8);
      check_irq();
      stop_producers(32'h1F);
      wait_drained(32'hF, 4000);
      completion_twice();
      end_checks();
    endtask

    // Every entry of every queue completed twice, the second event after its
    // read index returns, which is a stray that must free nothing. The next
    // lap holds each completion until its entry is the oldest of its queue,
    // so an entry left marked done would retire before its event.
    task completion_twice();
      longint retires;
      disable_all();
      for (int q = 0; q < num_queues; q++)
        configure_queue(q, 6, index_t'(q * 500 + 3));
      completion_repeat = 1;
      for (int q = 0; q < num_queues; q++)
        for (int i = 0; i < entries_per_queue; i++)
          producer_push(q, next_dispatch(q));
      wait_drained('1, 6000);
      wait_cycles(20);
      completion_repeat = 0;

      completion_serial = 1;
      retires = model.retires;
      for (int q = 0; q < num_queues; q++)
        for (int i = 0; i < entries_per_queue; i++)
          producer_push(q, next_dispatch(q));
      wait_drained('1, 8000);
      completion_serial = 0;
      expect_count("retires of the lap with completions in retire order", retires + num_queues * entries_per_queue,
                   model.retires);
    endtask

    // ========================================================================
    // invalid_header: late headers, doorbells out of order, a second lap
    // ========================================================================

    task test_invalid_header();
      ember_packet packet;
      watchdog_limit = 30000;
      configure_queue(2, 6, 0);
      configure_queue(3, 6, 100);
      configure_queue(4, 6, 0);

      // Header published late: the slot is fetched again until it reads valid
      host_write_packet(2, 0, dispatch_packet(2, 0), 1);
      host_write_packet(2, 1, dispatch_packet(2, 1), 0);
      host_write_packet(2, 2, dispatch_packet(2, 2), 1);
      ring_doorbell(2, 3);
      wait_cycles(400);
      expect_count("picks ahead of a late header", 1, pick_count[2]);
      host_publish_header(2, 1);
      wait_read_index(2, 3, 1000);

      // Two late headers, the later one published first
      host_write_packet(2, 3, with_release(dispatch_packet(2, 3), SCOPE_SYSTEM, 0), 0);
      host_write_packet(2, 4, dispatch_packet(2, 4), 0);
      ring_doorbell(2, 5);
      wait_cycles(200);
      host_publish_header(2, 4);
      wait_cycles(200);
      expect_count("picks ahead of two late headers", 3, pick_count[2]);
      host_publish_header(2, 3);
      wait_read_index(2, 5, 1000);

      // Doorbells backwards while packets are outstanding are ignored
      for (int i = 100; i < 104; i++)
        host_write_packet(3, index_t'(i), dispatch_packet(3, index_t'(i)), i < 102);
      ring_doorbell(3, 16'd104);
      wait_cycles(150);
      ring_doorbell(3, 16'd102);
      wait_cycles(100);
      ring_doorbell(3, 16'd103);
      wait_cycles(100);
      ring_doorbell(3, 16'd104);
      wait_cycles(100);
      host_publish_header(3, 102);
      host_publish_header(3, 103);
      wait_read_index(3, 104, 1000);

      // Doorbells beyond the ring window or behind the read index
      ring_doorbell(3, 16'(104 + 65));
      ring_doorbell(3, 16'(104 + 32768));
      ring_doorbell(3, 16'd103);
      ring_doorbell(3, 16'd0);
      wait_cycles(300);
      for (int i = 104; i < 108; i++)
        host_write_packet(3, index_t'(i), dispatch_packet(3, index_t'(i)), 1);
      ring_doorbell(3, 16'd108);
      wait_read_index(3, 108, 1000);

      // A doorbell to a disabled queue does nothing
      ring_doorbell(5, 16'd3);
      wait_cycles(100);

      // Second lap of a 64-packet ring: the later producer rings first
      for (int i = 0; i < 64; i++)
        host_write_packet(4, index_t'(i), dispatch_packet(4, index_t'(i)), 1);
      ring_doorbell(4, 16'd64);
      wait_read_index(4, 64, 3000);
      packet = dispatch_packet(4, 65);
      host_write_packet(4, 65, packet, 1);
      ring_doorbell(4, 16'd66);
      wait_cycles(300);
      expect_count("picks of the second lap before its first packet is written", 64, pick_count[4]);
      host_write_packet(4, 64, dispatch_packet(4, 64), 1);
      ring_doorbell(4, 16'd65);
      wait_read_index(4, 66, 1000);
      refetch_fairness(6, 10);
      end_checks();
    endtask

    // ------------------------------------------------------------------------
    // Re-fetching queues beside queues with packets
    // ------------------------------------------------------------------------

    // Queues `ahead` to `ahead` + 3 ring 200 packets ahead of what they
    // wrote and re-fetch every slot they own. Queues `late` and `late` + 1
    // then get 100 dispatches each. The fill port answers one fetch in two
    // cycles, and the round robin over six requesting queues gives the two
    // late queues two fetches in six, so their 200 packets need 1,200 cycles
    // of fill beats. The bound allows half that share, 2,400 cycles, plus
    // two fill round trips with every slot of the six queues ahead in the
    // fabric, for the start and for the last picks and retires.
    task refetch_fairness(int ahead, int late);
      longint start;
      longint bound;
      int     returns;
      int     fetches [2];
      for (int q = ahead; q < ahead + 4; q++) begin
        configure_queue(q, 8, index_t'(q * 1000));
        producer_on[q] = 0;
      end
      for (int q = late; q < late + 2; q++)
        configure_queue(q, 8, index_t'(q * 1000 + 5));
      for (int q = ahead; q < ahead + 4; q++)
        ring_doorbell(q, 16'(q * 1000 + 200));
      wait_cycles(300);

      bound = 200 * 12 + 2 * (FETCH_LATENCY + 2 * 6 * slots_per_queue);
      start = cycle;
      returns = return_count[late] + return_count[late + 1];
      fetches = '{fetch_count[late], fetch_count[late + 1]};
      for (int i = 0; i < 100; i++)
        for (int q = late; q < late + 2; q++)
          producer_push(q, next_dispatch(q));
      while (return_count[late] + return_count[late + 1] < returns + 200 && cycle < start + bound)
        @(core_edge);
      $display("%0d  queues %0d and %0d: %0d of 200 packets retired in %0d cycles beside re-fetching queues, bound %0d",
               cycle, late, late + 1, return_count[late] + return_count[late + 1] - returns, cycle - start, bound);
      if (return_count[late] + return_count[late + 1] < returns + 200)
        model.fail("mf_fetch", $sformatf("queues %0d and %0d retire 200 packets within %0d cycles beside queues re-fetching",
                                         late, late + 1, bound),
                   $sformatf("%0d retired, fetches %0d and %0d", return_count[late] + return_count[late + 1] - returns,
                             fetch_count[late] - fetches[0], fetch_count[late + 1] - fetches[1]));
      for (int q = late; q < late + 2; q++)
        if (fetch_count[q] - fetches[q - late] < 100)
          model.fail("mf_fetch", $sformatf("queue %0d fetched 100 times or more beside queues re-fetching", q),
                     $sformatf("%0d", fetch_count[q] - fetches[q - late]));

      // Disabling drops the re-fetches
      for (int q = ahead; q < ahead + 4; q++)
        reg_write(queue_address(q, Q_CONTROL), 0);
      for (int q = ahead; q < ahead + 4; q++)
        wait_idle(q, 3000);
      wait_drained(3 << late, 3000);
    endtask

    // ========================================================================
    // read_index_wrap: read indices across 2^16, 2^32, 2^48 and 2^64
    // ========================================================================

    // ------------------------------------------------------------------------
    // Doorbells at the edge of the ring window while a retire is in progress
    // ------------------------------------------------------------------------

    // Rings one doorbell and checks that WI and the fetches stop at the value
    // when it is taken, and stay where they were when it is ignored
    task window_doorbell(int q, index_t value, bit taken);
      index_t expected;
      longint limit;
      expected = taken ? value : model.queues[q].write_index;
      ring_doorbell(q, value[15:0]);
      while (doorbells.size() > 0)
        @(core_edge);
      wait_cycles(40);

      // With fewer ring slots than packets the fetches wait for picks
      limit = cycle + 1000;
      while (model.queues[q].fetch_index != expected && cycle < limit)
        @(core_edge);
      if (model.queues[q].write_index != expected)
        model.fail("mf_db", $sformatf("queue %0d doorbell %0d %s, WI %0d", q, value, taken ? "taken" : "ignored", expected),
                   $sformatf("WI %0d", model.queues[q].write_index));
      if (model.queues[q].fetch_index != expected)
        model.fail("mf_fetch", $sformatf("queue %0d fetched up to WI %0d", q, expected),
                   $sformatf("FI %0d", model.queues[q].fetch_index));
    endtask

    // The window is judged against RI as advanced at the retire decision, so
    // a doorbell exactly one ring (16 packets) ahead of the decided RI is
    // taken and one beyond it is ignored. Read-index returns are held back by
    // a release acknowledge in one step and by mf_rdidx_ready in the other.
    task doorbell_window_edge(int q);
      const index_t    start = 64'h0000_0002_0000_FFF6;
      int              picks;
      int              fences;
      int              release_entry;
      completion_job_t held_jobs [$];
      l2_set(completion_signal(q, 0), 64'd1_000_000);
      configure_queue(q, 4, start);
      producer_on[q] = 0;

      // Nothing decided: RI is the returned one
      ack_manual[OP_RELEASE][q] = 1;
      completion_hold = 1;
      host_write_packet(q, start, with_release(dispatch_packet(q, start), SCOPE_AGENT, completion_signal(q, 0)), 1);
      for (index_t i = start + 1; i < start + 16; i++)
        host_write_packet(q, i, dispatch_packet(q, i), 1);
      picks = pick_count[q];
      ring_doorbell(q, 16'(start + 1));
      wait_picks(q, picks + 1, 1000);
      window_doorbell(q, start + 17, 0);
      window_doorbell(q, start + 16, 1);

      // Release entry decided, its acknowledge held. The entries behind it
      // keep their completion events, so RI stops one past the release.
      wait_picks(q, picks + 16, 1000);
      begin
        longint limit;
        limit = cycle + 1000;
        while (model.queues[q].records.find(record) with (!record.described).size() > 0 && cycle < limit)
          @(core_edge);
      end
      release_entry = model.queues[q].records[0].entry;
      held_jobs = completion_jobs.find(job) with (job.id != release_entry);
      completion_jobs = completion_jobs.find(job) with (job.id == release_entry);
      fences = fence_count[OP_RELEASE][q];
      completion_hold = 0;
      wait_fence(OP_RELEASE, q, fences + 1, 1000);
      host_write_packet(q, start + 16, dispatch_packet(q, start + 16), 1);
      window_doorbell(q, start + 18, 0);
      window_doorbell(q, start + 17, 1);

      // Three entries behind the release done, its acknowledge still held.
      // They may be decided at once, so RI may reach four past the start
      // and no further. The doorbell one ring past that RI rests on a
      // decision that the ports do not show, and its outcome is left open.
      for (index_t i = start + 17; i < start + 20; i++)
        host_write_packet(q, i, dispatch_packet(q, i), 1);
      for (int k = 1; k <= 3; k++)
        foreach (held_jobs[j])
          if (held_jobs[j].id == model.queues[q].records[k].entry) begin
            completion_jobs.push_back('{held_jobs[j].id, cycle});
            held_jobs.delete(j);
            break;
          end
      wait_cycles(40);
      window_doorbell(q, start + 21, 0);
      ring_doorbell(q, 16'(start + 20));
      while (doorbells.size() > 0)
        @(core_edge);
      begin
        longint limit;
        limit = cycle + 200;
        while (model.queues[q].fetch_index != start + 20 && cycle < limit)
          @(core_edge);
      end
      if (model.queues[q].fetch_index == start + 20)
        $display("%0d  queue %0d doorbell one ring past the entries decided behind the release taken", cycle, q);
      else
        $display("%0d  queue %0d doorbell one ring past the entries decided behind the release ignored", cycle, q);
      if (model.queues[q].write_open)
        model.close_doorbell(q);
      if (model.queues[q].read_index != start)
        model.fail("mf_rdidx", $sformatf("queue %0d read index %0d held by the release", q, start),
                   $sformatf("%0d", model.queues[q].read_index));
      ack_manual[OP_RELEASE][q] = 0;
      ack_at(fence_id(OP_RELEASE, q), cycle + 4);
      foreach (held_jobs[j])
        completion_jobs.push_back('{held_jobs[j].id, cycle + 8});
      window_doorbell(q, start + 20, 1);
      wait_read_index(q, start + 20, 3000);

      // Read index presented on mf_rdidx and held there
      rdidx_hold = 1;
      for (index_t i = start + 20; i < start + 36; i++)
        host_write_packet(q, i, dispatch_packet(q, i), 1);
      ring_doorbell(q, 16'(start + 21));
      begin
        longint limit;
        limit = cycle + 1000;
        while (!(model.queues[q].records.size() > 0 && model.queues[q].records[0].return_presented) && cycle < limit)
          @(core_edge);
      end
      host_write_packet(q, start + 36, dispatch_packet(q, start + 36), 1);
      window_doorbell(q, start + 38, 0);
      window_doorbell(q, start + 37, 1);
      if (model.queues[q].read_index != start + 20)
        model.fail("mf_rdidx", $sformatf("queue %0d read index %0d held by mf_rdidx_ready", q, start + 20),
                   $sformatf("%0d", model.queues[q].read_index));
      rdidx_hold = 0;
      wait_read_index(q, start + 37, 3000);
    endtask

    // A retire without a release is decided in a cycle that the ports do not
    // show, between its completion event and its read-index return. The
    // doorbell one ring ahead of the decided RI follows the completion event
    // by 0 to 13 cycles. It must be ignored at first and taken at the end,
    // and the model must leave it open at some delay in between.
    int edge_ignored;
    int edge_taken;

    task doorbell_window_sweep(int q);
      int opened;
      opened = model.queues[q].open_doorbells;
      edge_ignored = 0;
      edge_taken = 0;
      for (int delay = 0; delay < 14; delay++) begin
        index_t start;
        int     picks;
        start = model.queues[q].read_index;
        completion_hold = 1;
        for (index_t i = start; i < start + 16; i++)
          host_write_packet(q, i, dispatch_packet(q, i), 1);
        picks = pick_count[q];
        ring_doorbell(q, 16'(start + 1));
        wait_picks(q, picks + 1, 1000);
        wait_descriptors(model.descriptors + 1, 1000);
        host_write_packet(q, start + 16, dispatch_packet(q, start + 16), 1);

        // The completion job is due by now, so the event follows the hold
        // release by two edges
        wait_cycles(completion_latency_max + 2);
        completion_hold = 0;
        wait_cycles(delay);
        ring_doorbell(q, 16'(start + 17));
        while (doorbells.size() > 0)
          @(core_edge);
        wait_cycles(40);
        if (model.queues[q].write_open)
          model.close_doorbell(q);
        if (model.queues[q].write_index == start + 17)
          edge_taken++;
        else
          edge_ignored++;
        if (delay == 0 && model.queues[q].write_index != start + 1)
          model.fail("mf_db", $sformatf("queue %0d doorbell %0d with the completion event ignored", q, start + 17), "taken");
        if (delay == 13 && model.queues[q].write_index != start + 17)
          model.fail("mf_db", $sformatf("queue %0d doorbell %0d 13 cycles after the completion event taken", q, start + 17),
                     "ignored");
        window_doorbell(q, start + 17, 1);
        wait_read_index(q, start + 17, 3000);
      end
      if (model.queues[q].open_doorbells == opened)
        model.fail("mf_db", $sformatf("queue %0d doorbell left open by an undecided retire", q), "none");
      check_edge_outcomes();
    endtask

    // A function of its own, because version 5.046 of the simulator folds
    // this test to true when it is written inline after the loop
    function void check_edge_outcomes();
      if (edge_ignored == 0 || edge_taken == 0)
        model.fail("mf_db", "doorbells at the window edge both ignored and taken across the sweep",
                   $sformatf("%0d ignored, %0d taken", edge_ignored, edge_taken));
    endfunction

    task test_read_index_wrap();
      const int     ring_log2 [6] = '{4, 6, 8, 5, 16, 6};
      const index_t start [6] = '{index_t'(65536 - 20), index_t'(64'h1_0000_0000 - 20), index_t'(64'h1_0000_FFF6),
                                  index_t'(64'h1_0000_0000_0000 - 7), index_t'(65536 - 30), index_t'(64'hFFFF_FFFF_FFFF_FFF4)};
      watchdog_limit = 40000;
      mix_barrier = 16;
      mix_acquire = 16;
      mix_release = 4;
      prepare_mix_signals();
      for (int q = 0; q < 6; q++) begin
        configure_queue(q, ring_log2[q], start[q]);
        producer_batch[q] = 3;
        start_mix(q, 48);
      end
      wait_drained(32'h3F, 8000);
      wait_cycles(SETTLE + 4);
      for (int q = 0; q < 6; q++) begin
        expect_count($sformatf("queue %0d retires", q), 48, return_count[q]);
        reg_check(queue_address(q, Q_READ_INDEX_LO));
        reg_check(queue_address(q, Q_READ_INDEX_HI));
      end

      // Every queue on rings of 2^5, 2^10 and 2^16 packets, across 2^16.
      // Together the three sizes set and clear each bit of RING_SIZE.
      for (int round = 0; round < 3; round++) begin
        const int sizes [3] = '{5, 10, 16};
        disable_all();
        for (int q = 0; q < num_queues; q++) begin
          configure_queue(q, sizes[(q + round) % 3], index_t'(65536 * (round + 1) - 9 - q));
          producer_batch[q] = 3;
          start_mix(q, 20);
        end
        wait_drained('1, 8000);
      end
      disable_all();
      doorbell_window_edge(4);
      doorbell_window_sweep(4);
      end_checks();
    endtask

    // ========================================================================
    // axi: register map, responses, interrupt events on both clock phases
    // ========================================================================

    task test_axi();
      const bit [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h11C, 12'h17C, 12'hFFC, 12'h020};
      const bit [3:0]  strobes [5] = '{4'h0, 4'h1, 4'h7, 4'h8, 4'hE};
      const int        bad_sizes [6] = '{0, 1, 2, 3, 17, 31};
      bit [31:0] data;
      bit [1:0]  response;
      bit [1:0]  write_response;
      watchdog_limit = 60000;
      backpressure = 1;

      // Reset values
      reg_check(REG_ID);
      check_block_registers();
      for (int q = 0; q < num_queues; q++) begin
        reg_check(queue_address(q, Q_CONTROL));
        reg_check(queue_address(q, Q_STATUS));
        reg_check(queue_address(q, Q_READ_INDEX_LO));
        reg_check(queue_address(q, Q_READ_INDEX_HI));
      end

      // Core reset interrupt and its clear
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_check(REG_IRQ_ENABLE);
      check_irq();
      reg_write(REG_STATUS, 32'h2);
      reg_check(REG_STATUS);
      reg_write(REG_STATUS, 32'h1);
      wait_cycles(6);
      reg_check(REG_STATUS);
      check_irq();
      reg_write(REG_ID, 32'hFFFF_FFFF);
      reg_check(REG_ID);

      // Descriptor registers of every queue, read back through the core
      for (int q = 0; q < num_queues; q++) begin
        reg_write(queue_address(q, Q_RING_BASE_LO), 32'hA5A5_0000 ^ (32'(q) * 32'h0101_0101));
        reg_write(queue_address(q, Q_RING_BASE_HI), 32'hFFFF_F000 | 32'(q * 97));
        reg_write(queue_address(q, Q_RING_SIZE), 32'(4 + q % 13));
        reg_write(queue_address(q, Q_READ_INDEX_LO), 32'h1000_0000 + 32'(q));
        reg_write(queue_address(q, Q_READ_INDEX_HI), 32'(q) << 20);
      end
      for (int q = 0; q < num_queues; q++) begin
        reg_check(queue_address(q, Q_RING_BASE_LO));
        reg_check(queue_address(q, Q_RING_BASE_HI));
        reg_check(queue_address(q, Q_RING_SIZE));
        reg_check(queue_address(q, Q_READ_INDEX_LO));
        reg_check(queue_address(q, Q_READ_INDEX_HI));
      end

      // Refused writes change nothing
      foreach (bad_sizes[i])
        reg_write(queue_address(1, Q_RING_SIZE), bad_sizes[i]);
      reg_check(queue_address(1, Q_RING_SIZE));
      foreach (strobes[i]) begin
        reg_write(REG_IRQ_ENABLE, 32'h0, strobes[i]);
        reg_write(queue_address(2, Q_RING_BASE_LO), 32'h0, strobes[i]);
      end
      reg_check(REG_IRQ_ENABLE);
      reg_check(queue_address(2, Q_RING_BASE_LO));
      foreach (unmapped[i]) begin
        reg_check(unmapped[i]);
        reg_write(unmapped[i], 32'hFFFF_FFFF);
      end
      for (int offset = 0; offset < 32; offset += 4) begin
        reg_check(queue_address(num_queues, 12'(offset)));
        reg_write(queue_address(num_queues, 12'(offset)), 32'h1);
      end

      // Address bits 1:0 are ignored
      reg_check(REG_ID | 12'h3);
      reg_write(REG_IRQ_ENABLE | 12'h2, 32'h6);
      reg_check(REG_IRQ_ENABLE | 12'h1);

      // Write and read presented together: the read sees the write
      axi_write_read(REG_IRQ_ENABLE, 32'h5, REG_IRQ_ENABLE, write_response, data, response);
      model.commit_write(REG_IRQ_ENABLE, 32'h5, 4'hF, write_response);
      if (write_response != RESP_OKAY || response != RESP_OKAY || data != 32'h5)
        model.fail("axi", "write then read of IRQ_ENABLE: OKAY, OKAY, 5",
                   $sformatf("%0d, %0d, %h", write_response, response, data));

      // An enabled queue refuses descriptor and index writes
      reg_write(REG_IRQ_ENABLE, 32'h0);
      configure_queue(2, 4, 16);
      reg_write(queue_address(2, Q_RING_BASE_LO), 32'h1234);
      reg_write(queue_address(2, Q_RING_BASE_HI), 32'h1);
      reg_write(queue_address(2, Q_RING_SIZE), 32'h6);
      reg_write(queue_address(2, Q_READ_INDEX_LO), 32'h0);
      reg_write(queue_address(2, Q_READ_INDEX_HI), 32'h1);
      reg_check(queue_address(2, Q_RING_BASE_LO));
      reg_check(queue_address(2, Q_RING_SIZE));

      // Enable refused while entries are outstanding
      completion_hold = 1;
      producer_push(2, next_dispatch(2));
      producer_push(2, next_dispatch(2));
      producer_on[2] = 1;
      wait_descriptors(2, 1000);
      reg_write(queue_address(2, Q_CONTROL), 0);
      reg_read_expect(queue_address(2, Q_STATUS), 0, 1, RESP_OKAY);
      reg_write_expect(queue_address(2, Q_CONTROL), 1, RESP_SLVERR);
      reg_write_expect(queue_address(2, Q_READ_INDEX_LO), 0, RESP_SLVERR);
      reg_write_expect(queue_address(2, Q_RING_BASE_HI), 0, RESP_SLVERR);
      completion_hold = 0;
      wait_idle(2, 1000);
      reg_check(queue_address(2, Q_STATUS));
      reg_write(queue_address(2, Q_CONTROL), 1);
      reg_check(queue_address(2, Q_CONTROL));

      // Software halt stops picks without a queue error
      for (int i = 0; i < 24; i++)
        producer_push(2, next_dispatch(2));
      wait_picks(2, 6, 1000);
      reg_write(queue_address(2, Q_CONTROL), 3);
      wait_cycles(CONTROL_GRACE + 4);
      begin
        int picks;
        picks = pick_count[2];
        wait_cycles(200);
        expect_count("picks of a halted queue", picks, pick_count[2]);
      end
      reg_check(queue_address(2, Q_CONTROL));
      reg_check(queue_address(2, Q_STATUS));
      reg_check(REG_QUEUE_ERROR);
      reg_write(queue_address(2, Q_CONTROL), 1);
      wait_drained(32'h4, 2000);

      events_on_both_phases(7);
      queue_state_cases(8, 9, 10);

      // Entries drained with a packet still waiting: not done
      reg_write(REG_QUEUE_DONE, 32'hFFFF_FFFF);
      ack_manual[OP_ACQUIRE][2] = 1;
      producer_push(2, next_dispatch(2));
      producer_push(2, with_acquire(next_dispatch(2), SCOPE_AGENT));
      wait_fence(OP_ACQUIRE, 2, fence_count[OP_ACQUIRE][2] + 1, 1000);
      wait_cycles(SETTLE + 40);
      reg_check(REG_QUEUE_DONE);
      ack_at(fence_id(OP_ACQUIRE, 2), cycle + 2);
      wait_drained(32'h4, 1000);
      ack_manual[OP_ACQUIRE][2] = 0;
      wait_cycles(SETTLE + 4);
      reg_check(REG_QUEUE_DONE);

      // Queue done on retires that land on either phase
      reg_write(REG_IRQ_ENABLE, 32'h2);
      for (int i = 0; i < 4; i++) begin
        completion_latency_min = 4 + i;
        completion_latency_max = 4 + i;
        producer_push(2, next_dispatch(2));
        wait_read_index(2, producer_index[2] + 1, 1000);
        wait_cycles(SETTLE + 4);
        reg_check(REG_QUEUE_DONE);
        check_irq();
        reg_write(REG_QUEUE_DONE, 32'h4);
        wait_cycles(8);
        check_irq();
      end
      end_checks();
    endtask

    // ========================================================================
    // backpressure: random readies on every output channel
    // ========================================================================

    task test_backpressure();
      watchdog_limit = 40000;
      backpressure = 1;
      ready_percent = 55;
      fill_shuffle = 1;
      mix_barrier = 16;
      mix_acquire = 16;
      mix_release = 4;
      prepare_mix_signals();
      for (int k = 0; k < 4; k++)
        l2_set(test_signal(k), 1);
      for (int q = 0; q < 8; q++) begin
        configure_queue(q, 6, index_t'(q * 8191));
        start_mix(q, 90);
      end

      // Live dependencies released by writes from another agent
      for (int k = 0; k < 4; k++) begin
        producer_push(7, barrier_packet(test_signal(k), 0, 0, 0, 0));
        producer_push(7, with_release(next_dispatch(7), SCOPE_SYSTEM, completion_signal(7, 0)));
        l2_write_at(test_signal(k), 0, cycle + 300 + 200 * k);
      end

      // Queues 8 up have no work and read IDLE throughout, while picks of
      // the others land on both clock phases
      idle_watch_start(32'hFFFF_FF00);
      for (int i = 0; i < 12; i++) begin
        wait_cycles(150);
        reg_check(REG_STATUS);
        reg_check(REG_ERROR);
        reg_check(REG_QUEUE_DONE);
        reg_check(queue_address(i % 8, Q_STATUS));
        reg_check(queue_address(i % 8, Q_READ_INDEX_LO));
      end
      wait_drained(32'hFF, 20000);
      idle_watch_stop(100);

      // Each third of the queues in turn has no work, while the rest pick
      for (int q = 8; q < num_queues; q++)
        configure_queue(q, 6, index_t'(q * 8191));
      for (int group = 0; group < 3; group++) begin
        bit [31:0] quiet;
        quiet = 0;
        for (int q = 0; q < num_queues; q++)
          quiet[q] = q % 3 == group;
        idle_watch_start(quiet);
        for (int q = 0; q < num_queues; q++)
          if (!quiet[q])
            start_mix(q, 30);
        wait_drained(~quiet, 6000);
        idle_watch_stop(40);
      end

      // Both retire ports held together while release acknowledges arrive,
      // so that acknowledged records of several queues wait at once and
      // one of them is chosen when the readies return
      backpressure = 0;
      mix_release = 2;
      for (int q = 0; q < num_queues; q++)
        start_mix(q, 48);
      for (int i = 0; i < 24; i++) begin
        rdidx_hold = 1;
        sig_hold = 1;
        wait_cycles(40);
        rdidx_hold = 0;
        sig_hold = 0;
        wait_cycles(8 + $urandom % 24);
      end
      wait_drained('1, 8000);
      mix_release = 4;

      // A retire waits for its packet's header invalidate
      backpressure = 0;
      completion_latency_min = 1;
      completion_latency_max = 1;
      for (int k = 0; k < 2; k++) begin
        int returns;
        returns = return_count[0];
        inv_hold = 1;
        producer_push(0, k == 0 ? barrier_packet(0, 0, 0, 0, 0) : next_dispatch(0));
        wait_picks(0, pick_count[0] + 1, 1000);
        wait_cycles(80);
        expect_count("retires ahead of their header invalidate", returns, return_count[0]);
        inv_hold = 0;
        wait_drained(32'h1, 1000);
      end
      end_checks();
    endtask

    // ========================================================================
    // wrap: slot and entry counters wrap many times at any num_queues
    // ========================================================================

    task test_wrap();
      int queues [3];
      watchdog_limit = 120000;
      queues = '{0, num_queues / 2, num_queues - 1};
      mix_barrier = 16;
      mix_acquire = 16;
      mix_release = 4;
      prepare_mix_signals();
      reg_check(REG_ID);
      foreach (queues[i]) begin
        configure_queue(queues[i], 6, index_t'(65536 - 100 + i));
        start_mix(queues[i], 360);
      end

      // Queue numbers past num_queues: doorbell ignored, acknowledge stray, registers unmapped
      if ((1 << queue_width) > num_queues) begin
        ring_doorbell(num_queues, 16'd7);
        ack_at(fence_id(OP_ACQUIRE, num_queues), cycle + 3);
      end
      reg_check(queue_address(num_queues, Q_CONTROL));
      reg_write(queue_address(num_queues, Q_CONTROL), 1);

      // Queues without work read IDLE while others pick
      idle_reads('1 & ~((1 << queues[0]) | (1 << queues[1]) | (1 << queues[2])), 120);

      wait_drained((1 << queues[0]) | (1 << queues[1]) | (1 << queues[2]), 30000);
      foreach (queues[i])
        expect_count($sformatf("queue %0d retires", queues[i]), 360, return_count[queues[i]]);

      // Fetch order with every queue, then with some queues idle
      for (int q = 0; q < num_queues; q++)
        if (!model.queues[q].enabled)
          configure_queue(q, 6, index_t'(q * 1000 + 7));
      fetch_order('1, 6);
      wait_drained('1, 8000);
      begin
        bit [31:0] mask;
        mask = 0;
        for (int q = 0; q < num_queues; q++)
          mask[q] = (q % 3) != 1 && q != queues[0] && q != queues[1] && q != queues[2];
        fetch_order(mask, 5);
        for (int q = 0; q < num_queues; q++)
          if (mask[q])
            start_mix(q, 40);
        idle_reads(~mask, 60);
      end
      wait_drained('1, 8000);

      completion_sweep();
      end_checks();
    endtask

    // ========================================================================
    // Tag bits, scan enable, fetch order and counter restarts
    // ========================================================================

    // Address in set 20 + (b - 10) with tag bit b at the given level. Two
    // other tag bits carry the way pattern w.
    function bit [63:0] tag_probe(int b, int w, bit level);
      int        low;
      int        high;
      bit [47:0] address;
      low  = (b == 10) ? 12 : 10;
      high = (b <= 11) ? 13 : 11;
      address = 48'(20 + b - 10) << 3;
      address[b]    = level;
      address[low]  = w[0];
      address[high] = w[1];
      return {16'h0, address};
    endfunction

    // Each tag bit in each way: a cached line must hit, and a line differing
    // from it in that bit alone must miss
    task tag_bit_sweep();
      int returns;
      for (int b = 10; b < 48; b++) begin
        for (int w = 0; w < 4; w++) begin
          l2_set(tag_probe(b, w, 1), 0);
          l2_set(tag_probe(b, w, 0), 1);
        end

        // Four lines fill the set
        for (int w = 0; w < 4; w++) begin
          returns = return_count[2];
          producer_push(2, barrier_packet(tag_probe(b, w, 1), 0, 0, 0, 0));
          wait_returns(2, returns + 1, 1000);
        end

        // Hits
        returns = return_count[2];
        producer_push(2, barrier_packet(tag_probe(b, 0, 1), tag_probe(b, 1, 1), tag_probe(b, 2, 1), tag_probe(b, 3, 1), 0));
        wait_returns(2, returns + 1, 1000);
        for (int w = 0; w < 4; w++)
          expect_count($sformatf("reads of a cached line with tag bit %0d set, way pattern %0d", b, w), 1,
                       reads_of(tag_probe(b, w, 1)));

        // Same set, tag bit b clear: misses that wait for a zero
        returns = return_count[3];
        producer_push(3, barrier_packet(tag_probe(b, 0, 0), tag_probe(b, 1, 0), tag_probe(b, 2, 0), tag_probe(b, 3, 0), 0));
        wait_picks(3, pick_count[3] + 1, 1000);
        wait_cycles(60);
        for (int w = 0; w < 4; w++)
          expect_count($sformatf("reads of a line differing from a cached one in tag bit %0d, way pattern %0d", b, w), 1,
                       reads_of(tag_probe(b, w, 0)));
        expect_count($sformatf("retires while lines differing in tag bit %0d hold 1", b), returns, return_count[3]);
        for (int w = 0; w < 4; w++)
          l2_write_at(tag_probe(b, w, 0), 0, cycle + 1 + w);
        wait_returns(3, returns + 1, 1000);
      end
    endtask

    // Four lines of set 120
    function bit [63:0] scan_signal(int k);
      return {16'h0, TEST_SIGNALS + 48'h2_0000 + 48'(k) * 48'h400 + 48'h3C0};
    endfunction

    task scan_window_start();
      drive.scan_en = 1;
      wait_cycles(2);
    endtask

    task scan_window_end();
      wait_cycles(10);
      drive.scan_en = 0;
      scan_fall_cycle = cycle;
      wait_cycles(20);
    endtask

    // Macro chip enables are held off while scan_en is high, so a macro
    // write in that time must leave the old contents. The test clocks the
    // block in functional form with scan_en high and no scan shift.
    task scan_holds_macro_writes();
      bit [1:0]  response;
      bit [45:0] base;
      int        returns [4];

      // Descriptor register files
      base = ring_base_for(4);
      reg_write(queue_address(4, Q_RING_BASE_LO), base[31:0]);
      reg_write(queue_address(4, Q_RING_BASE_HI), {18'h0, base[45:32]});
      reg_write(queue_address(4, Q_RING_SIZE), 7);
      scan_window_start();
      axi_write(queue_address(4, Q_RING_BASE_LO), ~base[31:0], 4'hF, response);
      axi_write(queue_address(4, Q_RING_BASE_HI), {18'h0, ~base[45:32]}, 4'hF, response);
      axi_write(queue_address(4, Q_RING_SIZE), 12, 4'hF, response);
      scan_window_end();
      reg_check(queue_address(4, Q_RING_BASE_LO));
      reg_check(queue_address(4, Q_RING_BASE_HI));
      reg_check(queue_address(4, Q_RING_SIZE));

      // Signal cache: four lines of one set, one per way, cached as 7
      for (int k = 0; k < 4; k++) begin
        l2_set(scan_signal(k), 0);
        returns[0] = return_count[2];
        producer_push(2, barrier_packet(scan_signal(k), 0, 0, 0, 0));
        wait_returns(2, returns[0] + 1, 1000);
      end
      for (int k = 0; k < 4; k++)
        l2_write_at(scan_signal(k), 7, cycle + 1 + 2 * k);
      wait_cycles(30);

      // An update to each line while scan_en is high is not stored. The block
      // must act as if it never came, so neither the model nor the L2 memory
      // sees it.
      for (int k = 0; k < 4; k++) begin
        scan_window_start();
        hidden_update_cycle   = cycle + 2;
        hidden_update_address = scan_signal(k);
        hidden_update_value   = 0;
        scan_window_end();
      end

      // Later look-ups hit the old value 7: no read, no retire
      foreach (returns[q]) begin
        returns[q] = return_count[q];
        producer_push(q, barrier_packet(scan_signal(q), 0, 0, 0, 0));
      end
      foreach (returns[q])
        wait_picks(q, pick_count[q] + 1, 1000);
      wait_cycles(100);
      foreach (returns[q]) begin
        expect_count($sformatf("retires on line %0d after a zero written while scan_en was high", q), returns[q],
                     return_count[q]);
        expect_count($sformatf("reads of cached line %0d", q), 1, reads_of(scan_signal(q)));
      end
      foreach (returns[q])
        l2_write_at(scan_signal(q), 0, cycle + 1 + q);
      foreach (returns[q])
        wait_returns(q, returns[q] + 1, 1000);
    endtask

    // Queue of each fetch while every queue in the mask holds `count`
    // fetchable packets from the start: strict round robin over them
    task fetch_order(bit [31:0] queue_mask, int count);
      int  remaining [MAX_QUEUES];
      int  total;
      int  previous;
      bit  settled;
      total = 0;
      fetch_hold = 1;
      fabric_hold = 1;
      for (int q = 0; q < num_queues; q++) begin
        remaining[q] = queue_mask[q] ? count : 0;
        total += remaining[q];
        for (int i = 0; i < remaining[q]; i++)
          producer_push(q, next_dispatch(q));
      end

      // Every doorbell taken before the fabric accepts the first fetch
      do begin
        @(core_edge);
        settled = doorbells.size() == 0;
        for (int q = 0; q < num_queues; q++)
          if (producer_packets[q].size() > 0 || producer_unrung[q] > 0 || model.queues[q].write_index != producer_index[q])
            settled = 0;
      end while (!settled);
      wait_cycles(8);

      fetch_log.delete();
      fetch_log_on = 1;
      fetch_hold = 0;
      wait_cycles(total + 40);
      fetch_log_on = 0;
      expect_count("fetches in the round robin window", total, fetch_log.size());
      previous = -1;
      foreach (fetch_log[i]) begin
        int expected;
        expected = -1;
        if (previous >= 0)
          for (int step = 1; step <= num_queues && expected < 0; step++)
            if (remaining[(previous + step) % num_queues] > 0)
              expected = (previous + step) % num_queues;
        if (expected >= 0 && fetch_log[i] != expected) begin
          model.fail("mf_fetch", $sformatf("fetch %0d of the window from queue %0d, next after queue %0d in round robin",
                                           i, expected, previous), $sformatf("queue %0d", fetch_log[i]));
          break;
        end
        if (fetch_log[i] < num_queues)
          remaining[fetch_log[i]]--;
        previous = fetch_log[i];
      end
      fabric_hold = 0;
    endtask

    bit idle_watch_on;
    bit idle_watch_busy;
    int idle_watch_reads;

    // STATUS of queues in the mask, which have no work, read back to back
    // while idle_watch_on is set
    task idle_watch(bit [31:0] queue_mask);
      int q;
      q = 0;
      while (idle_watch_on) begin
        bit [31:0] data;
        bit [1:0]  response;
        bit        known;
        do
          q = (q + 1) % num_queues;
        while (!queue_mask[q]);
        known = model.known_idle(q);
        axi_read(queue_address(q, Q_STATUS), data, response);
        if (response != RESP_OKAY)
          model.fail("axi_r", $sformatf("queue %0d STATUS read OKAY", q), $sformatf("response %0d", response));
        else if (known && model.known_idle(q) && !data[0])
          model.fail("idle", $sformatf("queue %0d IDLE, with no work of its own while other queues pick", q),
                     $sformatf("STATUS %h", data));
        idle_watch_reads++;
      end
      idle_watch_busy = 0;
    endtask

    task idle_watch_start(bit [31:0] queue_mask);
      idle_watch_on = 1;
      idle_watch_busy = 1;
      idle_watch_reads = 0;
      fork
        idle_watch(queue_mask);
      join_none
    endtask

    task idle_watch_stop(int least);
      idle_watch_on = 0;
      while (idle_watch_busy)
        @(ctrl_edge);
      if (idle_watch_reads < least)
        model.fail("axi_r", $sformatf("%0d or more STATUS reads of queues without work", least),
                   $sformatf("%0d", idle_watch_reads));
    endtask

    // STATUS of queues in the mask, which have no work, while others pick
    task idle_reads(bit [31:0] queue_mask, int count);
      int q;
      q = 0;
      for (int i = 0; i < count; i++) begin
        do
          q = (q + 1) % num_queues;
        while (!queue_mask[q]);
        reg_check(queue_address(q, Q_STATUS));
      end
    endtask

    task disable_all();
      for (int q = 0; q < num_queues; q++)
        if (model.queues[q].enabled)
          reg_write(queue_address(q, Q_CONTROL), 0);
      for (int q = 0; q < num_queues; q++)
        wait_idle(q, 3000);
    endtask

    // Every queue re-enabled after a count of packets that is not a multiple
    // of the entries per queue, then every entry used by a dispatch. A second
    // completion event for each entry must then be a stray.
    task completion_sweep();
      longint when;
      disable_all();
      for (int q = 0; q < num_queues; q++) begin
        configure_queue(q, 6, index_t'(q * 333 + 40000));
        for (int i = 0; i < 3 + q % 5; i++)
          producer_push(q, next_dispatch(q));
      end
      wait_drained('1, 8000);
      disable_all();
      for (int q = 0; q < num_queues; q++) begin
        configure_queue(q, 6, index_t'(q * 777 + 1000));
        for (int i = 0; i < entries_per_queue + 1; i++)
          producer_push(q, next_dispatch(q));
      end
      wait_drained('1, 20000);
      wait_cycles(20);

      // Other error bits cleared first, so the interrupt shows STRAY_CPL alone
      reg_write(REG_ERROR, 32'hF);
      reg_write(REG_IRQ_ENABLE, 32'h4);
      wait_cycles(8);
      check_irq();
      for (int id = 0; id < num_queues * entries_per_queue; id++) begin
        stray_completion(id);
        wait_cycles(SETTLE + 4);
        check_irq();
        reg_write(REG_ERROR, 32'h4);
        wait_cycles(8);
        check_irq();
      end
      reg_check(REG_ERROR);
    endtask

    // ========================================================================
    // Test selection
    // ========================================================================

    task run_test(string name);
      case (name)
        "workload":        test_workload();
        "workload4":       test_workload4();
        "release_order":   test_release_order();
        "release_burst":   test_release_burst();
        "credits":         test_credits();
        "barrier":         test_barrier();
        "signal_cache":    test_signal_cache();
        "scan_window":     test_scan_window();
        "resets":          test_resets();
        "errors":          test_errors();
        "invalid_header":  test_invalid_header();
        "read_index_wrap": test_read_index_wrap();
        "axi":             test_axi();
        "backpressure":    test_backpressure();
        "wrap":            test_wrap();
        "release_rtt":     test_release_rtt();
        default:           model.fail("test", "a known test name", name);
      endcase
    endtask


    // ========================================================================
    // Run
    // ========================================================================

    task run();
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("heartbeat=%d", heartbeat))
        heartbeat = 0;
      void'($urandom(seed));
      power_up();
      run_test(test_name);
      finish_run();
    endtask

  endclass

endpackage
