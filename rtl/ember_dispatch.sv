// ----------------------------------------------------------------------------
// ember_dispatch.sv   East descriptor output and dispatch credits
// ----------------------------------------------------------------------------

module ember_dispatch
  import ember_cp_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_reset,

  // Descriptor from the parser
  input  logic                        desc_valid,
  input  logic [DESCRIPTOR_WIDTH-1:0] desc_data,

  // Credits
  input  logic                        pick_dispatch,
  output logic                        credit_available,

  // East dispatch and credit return
  output logic                        wgd_disp_valid,
  output logic [DESCRIPTOR_WIDTH-1:0] wgd_disp_desc,
  input  logic                        wgd_credit_valid,

  // Error event
  output logic                        error_extra_credit
);

  // ==========================================================================
  // Descriptor path
  // ==========================================================================

  // One register stage crosses from the parser to the east edge, where the
  // output flops drive the pins directly.
  logic                        transit_valid;
  logic [DESCRIPTOR_WIDTH-1:0] transit_desc;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      transit_valid  <= 1'b0;
      wgd_disp_valid <= 1'b0;
    end else begin
      transit_valid  <= desc_valid;
      wgd_disp_valid <= transit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      transit_desc <= desc_data;
    end
  end

  always_ff @(posedge clk) begin
    if (transit_valid) begin
      wgd_disp_desc <= transit_desc;
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic                    credit_in;
  logic [CREDIT_WIDTH-1:0] credit_count;
  logic [CREDIT_WIDTH-1:0] credit_returned;
  logic                    credit_overflow;
  logic [CREDIT_WIDTH-1:0] credit_next;

  // Credit return register at the east edge
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= wgd_credit_valid;
    end
  end

  // The count with the returned credit is formed from flops alone, so the
  // late pick only selects between it and one less.
  assign credit_returned = credit_count + CREDIT_WIDTH'(credit_in);
  assign credit_overflow = credit_in & (credit_count == CREDIT_WIDTH'(DISPATCH_CREDITS));
  assign credit_next     = pick_dispatch   ? credit_returned - 1'b1
                         : credit_overflow ? CREDIT_WIDTH'(DISPATCH_CREDITS)
                         :                   credit_returned;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_count       <= CREDIT_WIDTH'(DISPATCH_CREDITS);
      error_extra_credit <= 1'b0;
    end else begin
      credit_count       <= credit_next;
      error_extra_credit <= credit_overflow & ~pick_dispatch;
    end
  end

  assign credit_available = (credit_count != '0);

endmodule
