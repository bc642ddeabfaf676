// ----------------------------------------------------------------------------
// completion_one_head.sv   Completion table with its one-oldest-record flag
// ----------------------------------------------------------------------------
//
// The completion table as it is, with one output added: one_head is 1 while
// at most one valid record of each queue carries the flag that it is the
// oldest of its queue. The urgent leave choice then sees one record at most.

module completion_one_head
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
  output logic                          error_stray_cpl,

  // Invariant of the record store
  output logic                          one_head
);

  ember_completion #(
    .NUM_QUEUES (NUM_QUEUES)
  ) unit (.*);

  // Places of the record store
  localparam int DEPTH = 24;

  always_comb begin
    one_head = 1'b1;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (unit.fifo_valid[i] && unit.fifo_head[i] && unit.fifo_valid[j] && unit.fifo_head[j]
            && unit.fifo_data[i].queue_id == unit.fifo_data[j].queue_id) begin
          one_head = 1'b0;
        end
      end
    end
  end

  // Proven from zeros by tests/mutants/mutant_proofs.sh
  always_comb assert (one_head);

endmodule
