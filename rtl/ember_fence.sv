// ----------------------------------------------------------------------------
// ember_fence.sv   Acquire and release fence requests to the L2
// ----------------------------------------------------------------------------

module ember_fence
  import ember_cp_pkg::*;
#(
  parameter  int NUM_QUEUES = NUM_QUEUES_DEFAULT,
  localparam int QW         = queue_width(NUM_QUEUES)
) (
  input  logic                  clk,
  input  logic                  core_reset,

  // Queue control
  input  logic [NUM_QUEUES-1:0] queue_enable,

  // Acquires from the picker
  // The request is ignored in the pick cycle of its queue and the cycle after,
  // since the picker's request is built from the previous cycle's head.
  input  logic [NUM_QUEUES-1:0] acquire_request,
  input  logic [NUM_QUEUES-1:0] acquire_scope,
  input  logic                  pick_valid,
  input  logic [QW-1:0]         pick_queue,
  output logic [NUM_QUEUES-1:0] acquire_done,
  output logic [NUM_QUEUES-1:0] acquire_outstanding,

  // Releases from the completion table
  input  logic                  release_request_valid,
  input  logic [QW-1:0]         release_request_queue,
  input  logic                  release_request_scope,
  output logic [NUM_QUEUES-1:0] release_busy,
  output logic [NUM_QUEUES-1:0] release_open,
  input  logic [NUM_QUEUES-1:0] release_clear,
  output logic [NUM_QUEUES-1:0] release_sent,
  output logic                  release_ack_valid,
  output logic [QW-1:0]         release_ack_queue,

  // North fence request and acknowledge
  output logic                  l2_fence_valid,
  input  logic                  l2_fence_ready,
  output logic [QW:0]           l2_fence_id,
  output logic                  l2_fence_scope,
  input  logic                  l2_ack_valid,
  input  logic [QW:0]           l2_ack_id,

  // Error event
  output logic                  error_stray_ack
);

  // --------------------------------------------------------------------------
  // Acknowledge register at the north edge
  // --------------------------------------------------------------------------

  logic          ack_valid;
  logic [QW:0]   ack_id;
  logic          ack_op;
  logic [QW-1:0] ack_queue;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ack_valid <= 1'b0;
      ack_id    <= '0;
    end else begin
      ack_valid <= l2_ack_valid;
      ack_id    <= l2_ack_id;
    end
  end

  assign ack_op    = ack_id[QW];
  assign ack_queue = ack_id[QW-1:0];

  // --------------------------------------------------------------------------
  // Acknowledge match
  // --------------------------------------------------------------------------

  logic [NUM_QUEUES-1:0] ack_select;
  logic [NUM_QUEUES-1:0] acquire_hit;
  logic [NUM_QUEUES-1:0] release_hit;
  logic [NUM_QUEUES-1:0] release_outstanding;
  logic                  ack_stray;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      ack_select[q] = ack_valid && (ack_queue == QW'(q));
    end
  end

  assign acquire_hit = ack_select & acquire_outstanding & {NUM_QUEUES{ack_op == FENCE_ACQUIRE}};
  assign release_hit = ack_select & release_outstanding & {NUM_QUEUES{ack_op == FENCE_RELEASE}};
  assign ack_stray   = ack_valid & ~(|(acquire_hit | release_hit));

  // The completion table takes the acknowledge in the cycle after the pins
  assign release_ack_valid = |release_hit;
  assign release_ack_queue = ack_queue;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_stray_ack <= 1'b0;
    end else begin
      error_stray_ack <= ack_stray;
    end
  end

  // --------------------------------------------------------------------------
  // Pick and enable events
  // --------------------------------------------------------------------------

  logic [NUM_QUEUES-1:0] enable_delayed;
  logic [NUM_QUEUES-1:0] enable_rise;
  logic [NUM_QUEUES-1:0] picked_now;
  logic [NUM_QUEUES-1:0] picked_last;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      picked_now[q] = pick_valid && (pick_queue == QW'(q));
    end
  end

  assign enable_rise = queue_enable & ~enable_delayed;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable_delayed <= '0;
      picked_last    <= '0;
    end else begin
      enable_delayed <= queue_enable;
      picked_last    <= picked_now;
    end
  end

  // --------------------------------------------------------------------------
  // Request selection
  // --------------------------------------------------------------------------

  logic [NUM_QUEUES-1:0] acquire_candidate;
  logic [NUM_QUEUES-1:0] acquire_acked;
  logic [NUM_QUEUES-1:0] release_waiting;
  logic [NUM_QUEUES-1:0] release_ready;
  logic [NUM_QUEUES-1:0] release_scope;
  logic [NUM_QUEUES-1:0] acquire_grant;
  logic [NUM_QUEUES-1:0] release_grant;
  logic [QW-1:0]         acquire_grant_queue;
  logic [QW-1:0]         release_grant_queue;
  logic                  acquire_any;
  logic                  release_any;
  logic                  prefer_acquire;
  logic                  issue_acquire;
  logic                  issue_ready;
  logic                  issue;
  logic                  issue_scope;
  logic [QW:0]           issue_id;

  assign acquire_candidate = acquire_request & ~acquire_outstanding & ~acquire_acked
                           & ~picked_now & ~picked_last;

  ember_round_robin #(
    .WIDTH (NUM_QUEUES)
  ) acquire_arbiter (
    .clk         (clk),
    .reset       (core_reset),
    .request     (acquire_candidate),
    .advance     (issue && issue_acquire),
    .grant       (acquire_grant),
    .grant_index (acquire_grant_queue),
    .grant_valid (acquire_any)
  );

  // A queue's next release waits for the acknowledge of the one outstanding
  // and may go in the cycle of that acknowledge. It also waits until the
  // completion table finds that it can leave within the bound once it is
  // acknowledged (release_clear).
  assign release_ready = release_waiting & (~release_outstanding | release_hit) & release_clear;
  assign release_busy  = release_waiting;
  assign release_open  = release_waiting | release_outstanding;

  ember_round_robin #(
    .WIDTH (NUM_QUEUES)
  ) release_arbiter (
    .clk         (clk),
    .reset       (core_reset),
    .request     (release_ready),
    .advance     (issue && !issue_acquire),
    .grant       (release_grant),
    .grant_index (release_grant_queue),
    .grant_valid (release_any)
  );

  assign release_sent = release_grant & {NUM_QUEUES{issue && !issue_acquire}};

  // Acquires and releases take turns when both wait
  assign issue_acquire = acquire_any && (!release_any || prefer_acquire);
  assign issue         = issue_ready && (acquire_any || release_any);

  always_comb begin
    if (issue_acquire) begin
      issue_id    = {FENCE_ACQUIRE, acquire_grant_queue};
      issue_scope = |(acquire_grant & acquire_scope);
    end else begin
      issue_id    = {FENCE_RELEASE, release_grant_queue};
      issue_scope = |(release_grant & release_scope);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      prefer_acquire <= 1'b0;
    end else if (issue) begin
      prefer_acquire <= !issue_acquire;
    end
  end

  // --------------------------------------------------------------------------
  // Request output register
  // --------------------------------------------------------------------------

  ember_skid_buffer #(
    .WIDTH (QW + 2)
  ) fence_output (
    .clk       (clk),
    .reset     (core_reset),
    .in_valid  (acquire_any || release_any),
    .in_ready  (issue_ready),
    .in_data   ({issue_id, issue_scope}),
    .out_valid (l2_fence_valid),
    .out_ready (l2_fence_ready),
    .out_data  ({l2_fence_id, l2_fence_scope})
  );

  // --------------------------------------------------------------------------
  // Per-queue fence state
  // --------------------------------------------------------------------------

  logic [NUM_QUEUES-1:0] release_request_select;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      release_request_select[q] = release_request_valid && (release_request_queue == QW'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acquire_outstanding <= '0;
      acquire_acked       <= '0;
      release_waiting     <= '0;
      release_outstanding <= '0;
      release_scope       <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin

        // Acquire
        if (issue && issue_acquire && acquire_grant[q]) begin
          acquire_outstanding[q] <= 1'b1;
        end else if (acquire_hit[q]) begin
          acquire_outstanding[q] <= 1'b0;
        end

        if (picked_now[q] || enable_rise[q]) begin
          acquire_acked[q] <= 1'b0;
        end else if (acquire_hit[q]) begin
          acquire_acked[q] <= 1'b1;
        end

        // Release
        if (release_request_select[q]) begin
          release_waiting[q] <= 1'b1;
          release_scope[q]   <= release_request_scope;
        end else if (issue && !issue_acquire && release_grant[q]) begin
          release_waiting[q] <= 1'b0;
        end

        if (issue && !issue_acquire && release_grant[q]) begin
          release_outstanding[q] <= 1'b1;
        end else if (release_hit[q]) begin
          release_outstanding[q] <= 1'b0;
        end

      end
    end
  end

  // A matched acknowledge reaches the picker's eligibility in its own cycle,
  // one cycle ahead of the flag.
  assign acquire_done = acquire_acked | (acquire_hit & ~picked_now & ~enable_rise);

endmodule
