// ----------------------------------------------------------------------------
// icg_model.sv   Integrated clock gate for gate-level simulation
// ----------------------------------------------------------------------------

// Liberty gives the ICG cells a statetable, which Yosys does not turn into a
// model; every ICG master in a netlist is wrapped around this module.
module ember_gatesim_clock_gate (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
