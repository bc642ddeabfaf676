// ----------------------------------------------------------------------------
// ember_skid_buffer.sv   Output register with a skid entry
// ----------------------------------------------------------------------------

module ember_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;

  // The upstream ready is a flop, so the pin's ready stays inside this module.
  assign in_ready = ~skid_valid;
  assign out_free = out_ready | ~out_valid;

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (out_free) begin
      out_valid <= skid_valid | in_valid;
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (in_valid) begin
        out_data <= in_data;
      end
    end
  end

  // Skid entry
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && in_valid && in_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
