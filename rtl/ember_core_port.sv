// ----------------------------------------------------------------------------
// ember_core_port.sv   Core clock side of register accesses and events
// ----------------------------------------------------------------------------

module ember_core_port
  import ember_cp_pkg::*;
#(
  parameter  int NUM_QUEUES = NUM_QUEUES_DEFAULT,
  localparam int QW         = $clog2(NUM_QUEUES)
) (
  input  logic                                   clk,
  input  logic                                   core_reset,

  // Request from the register block, ctrl_clk flops held until the response
  input  logic                                   core_request_valid,
  input  logic                                   core_request_write,
  input  logic                                   core_request_descriptor,
  input  logic                                   core_request_select,
  input  logic                                   core_request_high,
  input  logic [QW-1:0]                          core_request_queue,
  input  logic [31:0]                            core_request_data,

  // Response, held until the request falls
  output logic                                   core_response_valid,
  output logic [31:0]                            core_response_data,

  // Read index write and read
  output logic                                   ri_write_valid,
  output logic [QW-1:0]                          ri_write_queue,
  output logic                                   ri_write_high,
  output logic [31:0]                            ri_write_data,
  input  logic [NUM_QUEUES*READ_INDEX_WIDTH-1:0] read_index,

  // Descriptor read, valid held until the cycle after done
  output logic                                   desc_read_valid,
  output logic [QW-1:0]                          desc_read_queue,
  output logic                                   desc_read_select,
  input  logic                                   desc_read_done,
  input  logic [DESC_FILE_WIDTH-1:0]             desc_read_data,

  // Core events, held two cycles for ctrl_clk as the *_held outputs
  input  logic [NUM_QUEUES-1:0]                  halt_set,
  input  logic [NUM_QUEUES-1:0]                  queue_done_set,
  input  logic [3:0]                             error_set,
  output logic [NUM_QUEUES-1:0]                  halt_set_held,
  output logic [NUM_QUEUES-1:0]                  queue_done_set_held,
  output logic [3:0]                             error_set_held,
  output logic                                   core_in_reset
);

  logic                        request_capture;
  logic                        request_fresh;
  logic                        request_taken;
  logic                        request_start;
  logic                        request_write;
  logic                        request_descriptor;
  logic                        request_select;
  logic                        request_high;
  logic [QW-1:0]               request_queue;
  logic [31:0]                 request_data;
  logic [READ_INDEX_WIDTH-1:0] read_index_queue;
  logic [31:0]                 read_index_word;
  logic [31:0]                 descriptor_field;
  logic                        descriptor_answer;
  logic                        core_reset_delayed;
  logic [NUM_QUEUES-1:0]       halt_set_delayed;
  logic [NUM_QUEUES-1:0]       queue_done_set_delayed;
  logic [3:0]                  error_set_delayed;

  // ==========================================================================
  // Request capture
  // ==========================================================================

  // The request fields come from ctrl_clk flops that stay still while the
  // request is high, so they are copied here once and frozen until it falls.
  // A request still high when the core leaves reset is answered with SLVERR
  // by the register block, so request_taken resets to 1 and the port ignores
  // that request.
  assign request_capture = core_request_valid & ~request_taken & ~desc_read_valid;
  assign request_start   = request_fresh & ~request_taken;

  always_ff @(posedge clk) begin
    if (request_capture) begin
      request_write      <= core_request_write;
      request_descriptor <= core_request_descriptor;
      request_select     <= core_request_select;
      request_high       <= core_request_high;
      request_queue      <= core_request_queue;
      request_data       <= core_request_data;
    end
  end

  // No reset, since request_taken holds request_start low after a reset
  always_ff @(posedge clk) begin
    request_fresh <= request_capture;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_taken <= 1'b1;
    end else if (!core_request_valid) begin
      request_taken <= 1'b0;
    end else if (request_start) begin
      request_taken <= 1'b1;
    end
  end

  // ==========================================================================
  // Read index write
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ri_write_valid <= 1'b0;
    end else begin
      ri_write_valid <= request_start & ~request_descriptor & request_write;
    end
  end

  assign ri_write_queue = request_queue;
  assign ri_write_high  = request_high;
  assign ri_write_data  = request_data;

  // Read index select, queue first and half last
  always_comb begin
    read_index_queue = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (request_queue == QW'(q)) begin
        read_index_queue = read_index[q*READ_INDEX_WIDTH +: READ_INDEX_WIDTH];
      end
    end
  end

  assign read_index_word = request_high ? read_index_queue[63:32] : read_index_queue[31:0];

  // ==========================================================================
  // Descriptor read
  // ==========================================================================

  // A descriptor read that outlives its request, after a control reset, still
  // completes here but sets no response, because request_taken is then low.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      desc_read_valid <= 1'b0;
    end else if (request_start && request_descriptor) begin
      desc_read_valid <= 1'b1;
    end else if (desc_read_done) begin
      desc_read_valid <= 1'b0;
    end
  end

  assign desc_read_queue  = request_queue;
  assign desc_read_select = request_select;

  // Field select
  assign descriptor_field = (request_select == DESC_SELECT_SIZE) ? 32'(desc_read_data[RING_SIZE_WIDTH-1:0]) :
                            request_high                         ? 32'(desc_read_data[DESC_FILE_WIDTH-1:32]) :
                                                                   desc_read_data[31:0];

  assign descriptor_answer = desc_read_valid & desc_read_done & request_taken;

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset || !core_request_valid) begin
      core_response_valid <= 1'b0;
    end else if (request_start && !request_descriptor) begin
      core_response_valid <= 1'b1;
    end else if (descriptor_answer) begin
      core_response_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_start && !request_descriptor) begin
      core_response_data <= read_index_word;
    end else if (descriptor_answer) begin
      core_response_data <= descriptor_field;
    end
  end

  // ==========================================================================
  // Events to ctrl_clk
  // ==========================================================================

  // Every event is held for two clk cycles, so at least one ctrl_clk edge
  // sees it. The register block keeps events in sticky bits, so a second
  // sample does no harm. The flops need no reset, because the units that
  // raise the events hold them low while in reset.
  always_ff @(posedge clk) begin
    halt_set_delayed       <= halt_set;
    queue_done_set_delayed <= queue_done_set;
    error_set_delayed      <= error_set;
    halt_set_held          <= halt_set | halt_set_delayed;
    queue_done_set_held    <= queue_done_set | queue_done_set_delayed;
    error_set_held         <= error_set | error_set_delayed;
  end

  // Core reset level, held one cycle longer so that ctrl_clk always samples
  // it. It is registered here because the register block uses it deep in its
  // commit logic, and core_reset itself arrives late through the reset tree.
  always_ff @(posedge clk) begin
    core_reset_delayed <= core_reset;
    core_in_reset      <= core_reset | core_reset_delayed;
  end

endmodule
