// ----------------------------------------------------------------------------
// ember_reset_sync.sv   Pin reset synchronizer, one per clock domain
// ----------------------------------------------------------------------------

module ember_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset
);

  logic pin_sample_n;
  logic pin_synced_n;

  // Two-flop chain
  // The pin is sampled as it comes, so reset asserts at the second clock edge
  // after the pin falls and releases at the second edge after it rises. The
  // chain flops have no reset of their own, because no scan flop of the
  // library has an asynchronous one.
  always_ff @(posedge clk) begin
    pin_sample_n <= reset_pin_n;
    pin_synced_n <= pin_sample_n;
  end

  assign reset = ~pin_synced_n;

endmodule
