// ----------------------------------------------------------------------------
// ember_round_robin.sv   Round-robin grant over a request vector
// ----------------------------------------------------------------------------

module ember_round_robin #(
  parameter  int WIDTH       = 16,
  localparam int INDEX_WIDTH = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic [WIDTH-1:0]       request,
  input  logic                   advance,
  output logic [WIDTH-1:0]       grant,
  output logic [INDEX_WIDTH-1:0] grant_index,
  output logic                   grant_valid
);

  logic [WIDTH-1:0] eligible_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] candidates;
  logic [WIDTH-1:0] lower_candidate;
  logic [WIDTH-1:0] lower_grant;

  // Requests at or above the pointer first
  assign masked_request = request & eligible_mask;
  assign candidates     = (|masked_request) ? masked_request : request;
  assign grant_valid    = |request;

  // Lowest candidate wins
  assign lower_candidate[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_lower_candidate
    assign lower_candidate[i] = lower_candidate[i-1] | candidates[i-1];
  end

  assign grant = candidates & ~lower_candidate;

  // Binary index of the grant
  always_comb begin
    grant_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | INDEX_WIDTH'(i);
      end
    end
  end

  // Pointer moves past the granted request
  assign lower_grant[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_lower_grant
    assign lower_grant[i] = lower_grant[i-1] | grant[i-1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      eligible_mask <= '1;
    end else if (advance && grant_valid) begin
      eligible_mask <= lower_grant;
    end
  end

endmodule
