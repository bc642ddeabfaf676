// ----------------------------------------------------------------------------
// ember_regs.sv   AXI4-Lite slave and control registers
// ----------------------------------------------------------------------------

module ember_regs
  import ember_cp_pkg::*;
#(
  parameter  int NUM_QUEUES = NUM_QUEUES_DEFAULT,
  localparam int QW         = $clog2(NUM_QUEUES)
) (
  input  logic                       ctrl_clk,
  input  logic                       ctrl_reset,

  // AXI4-Lite slave
  input  logic                       axi_awvalid,
  output logic                       axi_awready,
  input  logic [11:0]                axi_awaddr,
  input  logic                       axi_wvalid,
  output logic                       axi_wready,
  input  logic [31:0]                axi_wdata,
  input  logic [3:0]                 axi_wstrb,
  output logic                       axi_bvalid,
  input  logic                       axi_bready,
  output logic [1:0]                 axi_bresp,
  input  logic                       axi_arvalid,
  output logic                       axi_arready,
  input  logic [11:0]                axi_araddr,
  output logic                       axi_rvalid,
  input  logic                       axi_rready,
  output logic [31:0]                axi_rdata,
  output logic [1:0]                 axi_rresp,
  output logic                       irq,

  // Queue control
  output logic [NUM_QUEUES-1:0]      queue_enable,
  output logic [NUM_QUEUES-1:0]      queue_halt,

  // Descriptor file write side
  output logic                       desc_write_valid,
  output logic [QW-1:0]              desc_write_queue,
  output logic                       desc_write_select,
  output logic [DESC_FILE_WIDTH-1:0] desc_write_data,
  output logic [DESC_FILE_WIDTH-1:0] desc_write_mask,

  // Core register port
  output logic                       core_request_valid,
  output logic                       core_request_write,
  output logic                       core_request_descriptor,
  output logic                       core_request_select,
  output logic                       core_request_high,
  output logic [QW-1:0]              core_request_queue,
  output logic [31:0]                core_request_data,
  input  logic                       core_response_valid,
  input  logic [31:0]                core_response_data,

  // Held events and core reset from the core port, idle from the core
  input  logic [NUM_QUEUES-1:0]      halt_set_held,
  input  logic [NUM_QUEUES-1:0]      queue_done_set_held,
  input  logic [3:0]                 error_set_held,
  input  logic [NUM_QUEUES-1:0]      queue_idle,
  input  logic                       core_in_reset
);

  // ==========================================================================
  // Types and constants
  // ==========================================================================

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_ACCEPT,
    STATE_WRITE_COMMIT,
    STATE_READ_ACCEPT,
    STATE_READ_SELECT,
    STATE_CORE_WAIT,
    STATE_RESPONSE
  } state_t;

  typedef enum logic [3:0] {
    REGISTER_UNMAPPED,
    REGISTER_ID,
    REGISTER_STATUS,
    REGISTER_ERROR,
    REGISTER_IRQ_ENABLE,
    REGISTER_QUEUE_ERROR,
    REGISTER_QUEUE_DONE,
    REGISTER_CONTROL,
    REGISTER_QUEUE_STATUS,
    REGISTER_RING_BASE_LO,
    REGISTER_RING_BASE_HI,
    REGISTER_RING_SIZE,
    REGISTER_READ_INDEX_LO,
    REGISTER_READ_INDEX_HI
  } register_t;

  localparam int          STRIDE_SHIFT   = $clog2(REG_QUEUE_STRIDE);
  localparam int          BLOCK_WIDTH    = 12 - STRIDE_SHIFT;
  localparam logic [11:0] QUEUE_END      = REG_QUEUE_BASE + 12'(NUM_QUEUES * REG_QUEUE_STRIDE);
  localparam logic [31:0] ID_VALUE       = {BLOCK_VERSION, 8'(DISPATCH_CREDITS), 8'(NUM_QUEUES)};
  localparam logic [1:0]  RESPONSE_OKAY  = 2'b00;
  localparam logic [1:0]  RESPONSE_ERROR = 2'b10;

  localparam logic [DESC_FILE_WIDTH-1:0] MASK_BASE_LO = DESC_FILE_WIDTH'(32'hFFFF_FFFF);
  localparam logic [DESC_FILE_WIDTH-1:0] MASK_BASE_HI = ~MASK_BASE_LO;
  localparam logic [DESC_FILE_WIDTH-1:0] MASK_SIZE    = '1;

  // ==========================================================================
  // Signals
  // ==========================================================================

  state_t                      state;
  logic                        access_write;
  logic [11:0]                 access_address;
  logic [31:0]                 access_data;
  logic                        access_strobe_full;
  register_t                   access_register;
  logic [QW-1:0]               access_queue;
  logic [NUM_QUEUES-1:0]       access_queue_select;
  register_t                   decode_register;
  logic [BLOCK_WIDTH-1:0]      address_block;
  logic [11:0]                 address_word;
  logic [STRIDE_SHIFT-1:0]     address_offset;
  logic [BLOCK_WIDTH-1:0]      decode_block;
  logic [QW-1:0]               decode_queue;
  logic                        access_descriptor;
  logic                        access_read_index;
  logic                        access_core;
  logic                        selected_enable;
  logic                        selected_halt;
  logic                        selected_idle;
  logic                        data_enable;
  logic                        data_halt;
  logic [RING_SIZE_WIDTH-1:0]  data_ring_size;
  logic                        ring_size_legal;
  logic                        write_error;
  logic                        read_error;
  logic                        commit_write;
  logic                        commit_status;
  logic                        commit_error;
  logic                        commit_irq_enable;
  logic                        commit_queue_error;
  logic                        commit_queue_done;
  logic                        commit_control;
  logic                        response_ready;
  logic [31:0]                 local_read_data;
  logic [NUM_QUEUES-1:0]       queue_idle_sampled;
  logic [NUM_QUEUES-1:0]       control_select;
  logic [NUM_QUEUES-1:0]       queue_error;
  logic [NUM_QUEUES-1:0]       queue_error_clear;
  logic [NUM_QUEUES-1:0]       queue_done;
  logic [NUM_QUEUES-1:0]       queue_done_clear;
  logic [3:0]                  error_flags;
  logic [3:0]                  error_clear;
  logic [3:0]                  irq_enable;
  logic                        core_reset_seen;
  logic                        core_reset_seen_clear;

  // ==========================================================================
  // Transaction state machine
  // ==========================================================================

  // Every AXI output is a flop, gated only by the control reset at the top
  // level, since the south budget leaves no room for a path from a valid to a
  // ready. A ready rises in the cycle after its valid
  // is seen (AWVALID and WVALID together for a write), with the address and
  // data already captured.
  assign response_ready = (axi_bvalid & axi_bready) | (axi_rvalid & axi_rready);

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      state              <= STATE_IDLE;
      axi_awready        <= 1'b0;
      axi_wready         <= 1'b0;
      axi_arready        <= 1'b0;
      axi_bvalid         <= 1'b0;
      axi_bresp          <= RESPONSE_OKAY;
      axi_rvalid         <= 1'b0;
      axi_rresp          <= RESPONSE_OKAY;
      core_request_valid <= 1'b0;
    end else begin
      case (state)

        // Write wins over a read presented in the same cycle
        STATE_IDLE: begin
          if (axi_awvalid && axi_wvalid) begin
            axi_awready <= 1'b1;
            axi_wready  <= 1'b1;
            state       <= STATE_WRITE_ACCEPT;
          end else if (axi_arvalid) begin
            axi_arready <= 1'b1;
            state       <= STATE_READ_ACCEPT;
          end
        end

        STATE_WRITE_ACCEPT: begin
          axi_awready <= 1'b0;
          axi_wready  <= 1'b0;
          state       <= STATE_WRITE_COMMIT;
        end

        STATE_READ_ACCEPT: begin
          axi_arready <= 1'b0;
          state       <= STATE_READ_SELECT;
        end

        STATE_WRITE_COMMIT: begin
          if (write_error) begin
            axi_bvalid <= 1'b1;
            axi_bresp  <= RESPONSE_ERROR;
            state      <= STATE_RESPONSE;
          end else if (access_read_index) begin
            core_request_valid <= 1'b1;
            state              <= STATE_CORE_WAIT;
          end else begin
            axi_bvalid <= 1'b1;
            axi_bresp  <= RESPONSE_OKAY;
            state      <= STATE_RESPONSE;
          end
        end

        STATE_READ_SELECT: begin
          if (read_error) begin
            axi_rvalid <= 1'b1;
            axi_rresp  <= RESPONSE_ERROR;
            state      <= STATE_RESPONSE;
          end else if (access_core) begin
            core_request_valid <= 1'b1;
            state              <= STATE_CORE_WAIT;
          end else begin
            axi_rvalid <= 1'b1;
            axi_rresp  <= RESPONSE_OKAY;
            state      <= STATE_RESPONSE;
          end
        end

        // A request rises at least three ctrl_clk cycles after the previous
        // one fell, across a control reset too, and the core port drops its
        // response one clk cycle after the fall, so no stale response is seen.
        STATE_CORE_WAIT: begin
          if (core_in_reset) begin
            core_request_valid <= 1'b0;
            axi_bvalid         <= access_write;
            axi_bresp          <= RESPONSE_ERROR;
            axi_rvalid         <= ~access_write;
            axi_rresp          <= RESPONSE_ERROR;
            state              <= STATE_RESPONSE;
          end else if (core_response_valid) begin
            core_request_valid <= 1'b0;
            axi_bvalid         <= access_write;
            axi_bresp          <= RESPONSE_OKAY;
            axi_rvalid         <= ~access_write;
            axi_rresp          <= RESPONSE_OKAY;
            state              <= STATE_RESPONSE;
          end
        end

        // STATE_RESPONSE, as default because the eighth code is never entered
        default: begin
          if (response_ready) begin
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
            state      <= STATE_IDLE;
          end
        end

      endcase
    end
  end

  // ==========================================================================
  // Address and data capture
  // ==========================================================================

  always_ff @(posedge ctrl_clk) begin
    if (state == STATE_IDLE) begin
      if (axi_awvalid && axi_wvalid) begin
        access_write       <= 1'b1;
        access_address     <= axi_awaddr;
        access_data        <= axi_wdata;
        access_strobe_full <= &axi_wstrb;
      end else if (axi_arvalid) begin
        access_write       <= 1'b0;
        access_address     <= axi_araddr;
      end
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // Address bits 1:0 select a byte lane and take no part in the decode
  assign address_block  = access_address[11:STRIDE_SHIFT];
  assign address_word   = {access_address[11:2], 2'b00};
  assign address_offset = {access_address[STRIDE_SHIFT-1:2], 2'b00};
  assign decode_block   = address_block - REG_QUEUE_BASE[11:STRIDE_SHIFT];
  assign decode_queue   = QW'(decode_block);

  always_comb begin
    decode_register = REGISTER_UNMAPPED;
    if (address_block == '0) begin
      case (address_word)
        REG_ID:          decode_register = REGISTER_ID;
        REG_STATUS:      decode_register = REGISTER_STATUS;
        REG_ERROR:       decode_register = REGISTER_ERROR;
        REG_IRQ_ENABLE:  decode_register = REGISTER_IRQ_ENABLE;
        REG_QUEUE_ERROR: decode_register = REGISTER_QUEUE_ERROR;
        REG_QUEUE_DONE:  decode_register = REGISTER_QUEUE_DONE;
        default:         decode_register = REGISTER_UNMAPPED;
      endcase
    end else if (access_address >= REG_QUEUE_BASE && access_address < QUEUE_END) begin
      case (address_offset)
        REG_CONTROL:       decode_register = REGISTER_CONTROL;
        REG_QUEUE_STATUS:  decode_register = REGISTER_QUEUE_STATUS;
        REG_RING_BASE_LO:  decode_register = REGISTER_RING_BASE_LO;
        REG_RING_BASE_HI:  decode_register = REGISTER_RING_BASE_HI;
        REG_RING_SIZE:     decode_register = REGISTER_RING_SIZE;
        REG_READ_INDEX_LO: decode_register = REGISTER_READ_INDEX_LO;
        REG_READ_INDEX_HI: decode_register = REGISTER_READ_INDEX_HI;
        default:           decode_register = REGISTER_UNMAPPED;
      endcase
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (state == STATE_WRITE_ACCEPT || state == STATE_READ_ACCEPT) begin
      access_register     <= decode_register;
      access_queue        <= decode_queue;
      access_queue_select <= NUM_QUEUES'(1) << decode_block;
    end
  end

  assign access_descriptor = (access_register == REGISTER_RING_BASE_LO) ||
                             (access_register == REGISTER_RING_BASE_HI) ||
                             (access_register == REGISTER_RING_SIZE);

  assign access_read_index = (access_register == REGISTER_READ_INDEX_LO) ||
                             (access_register == REGISTER_READ_INDEX_HI);

  // Descriptor writes go straight to the files, so only descriptor reads and
  // read index accesses go through the core.
  assign access_core = access_descriptor || access_read_index;

  // Selected queue
  assign selected_enable = |(queue_enable & access_queue_select);
  assign selected_halt   = |(queue_halt & access_queue_select);
  assign selected_idle   = |(queue_idle_sampled & access_queue_select);

  // ==========================================================================
  // Write checks and commit
  // ==========================================================================

  assign data_enable     = access_data[0];
  assign data_halt       = access_data[1];
  assign data_ring_size  = access_data[RING_SIZE_WIDTH-1:0];
  assign ring_size_legal = (data_ring_size >= RING_SIZE_WIDTH'(RING_SIZE_LOG_MIN)) &&
                           (data_ring_size <= RING_SIZE_WIDTH'(RING_SIZE_LOG_MAX));

  always_comb begin
    case (access_register)
      REGISTER_UNMAPPED: begin
        write_error = 1'b1;
      end
      REGISTER_CONTROL: begin
        write_error = data_enable && !selected_enable && (!selected_idle || core_in_reset);
      end
      REGISTER_RING_BASE_LO,
      REGISTER_RING_BASE_HI,
      REGISTER_READ_INDEX_LO,
      REGISTER_READ_INDEX_HI: begin
        write_error = selected_enable || !selected_idle || core_in_reset;
      end
      REGISTER_RING_SIZE: begin
        write_error = selected_enable || !selected_idle || core_in_reset || !ring_size_legal;
      end
      default: begin
        write_error = 1'b0;
      end
    endcase
    if (!access_strobe_full) begin
      write_error = 1'b1;
    end
  end

  assign commit_write = (state == STATE_WRITE_COMMIT) && !write_error;

  // Read checks
  assign read_error = (access_register == REGISTER_UNMAPPED) || (access_core && core_in_reset);

  // Clears and the control write
  assign commit_status      = commit_write && (access_register == REGISTER_STATUS);
  assign commit_error       = commit_write && (access_register == REGISTER_ERROR);
  assign commit_irq_enable  = commit_write && (access_register == REGISTER_IRQ_ENABLE);
  assign commit_queue_error = commit_write && (access_register == REGISTER_QUEUE_ERROR);
  assign commit_queue_done  = commit_write && (access_register == REGISTER_QUEUE_DONE);
  assign commit_control     = commit_write && (access_register == REGISTER_CONTROL);

  assign core_reset_seen_clear = commit_status & access_data[0];
  assign error_clear           = {4{commit_error}} & access_data[3:0];
  assign queue_error_clear     = {NUM_QUEUES{commit_queue_error}} & access_data[NUM_QUEUES-1:0];
  assign queue_done_clear      = {NUM_QUEUES{commit_queue_done}} & access_data[NUM_QUEUES-1:0];
  assign control_select        = {NUM_QUEUES{commit_control}} & access_queue_select;

  // ==========================================================================
  // Queue enables and halts
  // ==========================================================================

  // A set from the core wins over a driver write that clears HALT in the same
  // cycle, so that the halt of a queue is never lost.
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset || core_in_reset) begin
      queue_enable <= '0;
      queue_halt   <= '0;
    end else begin
      queue_enable <= (queue_enable & ~control_select) | ({NUM_QUEUES{data_enable}} & control_select);
      queue_halt   <= (queue_halt & ~control_select) | ({NUM_QUEUES{data_halt}} & control_select) | halt_set_held;
    end
  end

  // ==========================================================================
  // Status, errors and interrupt
  // ==========================================================================

  always_ff @(posedge ctrl_clk) begin
    queue_idle_sampled <= queue_idle;
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      core_reset_seen <= 1'b0;
      error_flags     <= '0;
      queue_error     <= '0;
      queue_done      <= '0;
      irq_enable      <= '0;
    end else begin
      core_reset_seen <= (core_reset_seen & ~core_reset_seen_clear) | core_in_reset;
      error_flags     <= (error_flags & ~error_clear) | error_set_held;
      queue_error     <= (queue_error & ~queue_error_clear) | halt_set_held;
      queue_done      <= (queue_done & ~queue_done_clear) | queue_done_set_held;
      if (commit_irq_enable) begin
        irq_enable <= access_data[3:0];
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= (|queue_error & irq_enable[0]) |
             (|queue_done & irq_enable[1]) |
             (|error_flags & irq_enable[2]) |
             (core_reset_seen & irq_enable[3]);
    end
  end

  // ==========================================================================
  // Descriptor file write
  // ==========================================================================

  // The file takes the write at the next ctrl_clk edge, no later than the end
  // of the write response, so it lands before a later access is accepted.
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      desc_write_valid <= 1'b0;
    end else begin
      desc_write_valid <= commit_write & access_descriptor;
    end
  end

  assign desc_write_queue  = access_queue;
  assign desc_write_select = (access_register == REGISTER_RING_SIZE);
  assign desc_write_data   = desc_write_select ? DESC_FILE_WIDTH'(data_ring_size) :
                                                 {access_data[DESC_FILE_WIDTH-33:0], access_data};

  always_comb begin
    case (access_register)
      REGISTER_RING_BASE_HI: desc_write_mask = MASK_BASE_HI;
      REGISTER_RING_SIZE:    desc_write_mask = MASK_SIZE;
      default:               desc_write_mask = MASK_BASE_LO;
    endcase
  end

  // ==========================================================================
  // Core register request
  // ==========================================================================

  assign core_request_write      = access_write;
  assign core_request_descriptor = access_descriptor;
  assign core_request_select     = (access_register == REGISTER_RING_SIZE);
  assign core_request_high       = (access_register == REGISTER_RING_BASE_HI) ||
                                   (access_register == REGISTER_READ_INDEX_HI);
  assign core_request_queue      = access_queue;
  assign core_request_data       = access_data;

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (access_register)
      REGISTER_ID:           local_read_data = ID_VALUE;
      REGISTER_STATUS:       local_read_data = {30'b0, core_in_reset, core_reset_seen};
      REGISTER_ERROR:        local_read_data = 32'(error_flags);
      REGISTER_IRQ_ENABLE:   local_read_data = 32'(irq_enable);
      REGISTER_QUEUE_ERROR:  local_read_data = 32'(queue_error);
      REGISTER_QUEUE_DONE:   local_read_data = 32'(queue_done);
      REGISTER_CONTROL:      local_read_data = {30'b0, selected_halt, selected_enable};
      REGISTER_QUEUE_STATUS: local_read_data = {30'b0, selected_halt, selected_idle};
      default:               local_read_data = '0;
    endcase
  end

  // Every error response reads zero. A core register selects zero here in
  // STATE_READ_SELECT, which a core reset during the access leaves in place.
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      axi_rdata <= '0;
    end else if (state == STATE_READ_SELECT) begin
      axi_rdata <= local_read_data;
    end else if (state == STATE_CORE_WAIT && core_response_valid && !core_in_reset) begin
      axi_rdata <= core_response_data;
    end
  end

endmodule
