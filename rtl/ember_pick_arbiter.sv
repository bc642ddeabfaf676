// ----------------------------------------------------------------------------
// ember_pick_arbiter.sv   Round-robin arbiter with a log-depth search
// ----------------------------------------------------------------------------

module ember_pick_arbiter #(
  parameter  int WIDTH       = 16,
  localparam int INDEX_WIDTH = (WIDTH > 1) ? $clog2(WIDTH) : 1,
  localparam int LEVELS      = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic [WIDTH-1:0]       request,
  output logic [WIDTH-1:0]       grant,
  output logic [INDEX_WIDTH-1:0] grant_index,
  output logic                   grant_valid
);

  // The lowest request at or above the pointer wins, else the lowest of all.
  // Both searches are parallel prefix ORs, so the grant is a few gate levels
  // deep at any width, and the prefix of the winning search is also the next
  // pointer.
  logic [WIDTH-1:0] pointer_mask;
  logic [WIDTH-1:0] masked_request;
  logic             masked_any;
  logic [WIDTH-1:0] masked_below [LEVELS+1];
  logic [WIDTH-1:0] request_below [LEVELS+1];
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] request_grant;

  assign masked_request = request & pointer_mask;
  assign masked_any     = |masked_request;
  assign grant_valid    = |request;

  // Requests strictly below each position
  assign masked_below[0]  = {masked_request[WIDTH-2:0], 1'b0};
  assign request_below[0] = {request[WIDTH-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_merge
        assign masked_below[level+1][i]  = masked_below[level][i] | masked_below[level][i - (1 << level)];
        assign request_below[level+1][i] = request_below[level][i] | request_below[level][i - (1 << level)];
      end else begin : g_pass
        assign masked_below[level+1][i]  = masked_below[level][i];
        assign request_below[level+1][i] = request_below[level][i];
      end
    end
  end

  assign masked_grant  = masked_request & ~masked_below[LEVELS];
  assign request_grant = request & ~request_below[LEVELS];
  assign grant         = masked_any ? masked_grant : request_grant;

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
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_mask <= '1;
    end else if (grant_valid) begin
      pointer_mask <= masked_any ? masked_below[LEVELS] : request_below[LEVELS];
    end
  end

endmodule
