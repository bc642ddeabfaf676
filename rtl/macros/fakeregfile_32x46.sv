// ----------------------------------------------------------------------------
// fakeregfile_32x46.sv   Behavioral model of the 32x46 two-port register file
// ----------------------------------------------------------------------------

module fakeregfile_32x46 (
  input  logic         wclk,
  input  logic         wen_in,
  input  logic [4:0]   waddr_in,
  input  logic [45:0]  wdata_in,
  input  logic [45:0]  wmask_in,
  input  logic         rclk,
  input  logic         ren_in,
  input  logic [4:0]   raddr_in,
  output logic [45:0]  rdata_out
);

  logic [45:0] memory [0:31];

  // Masked write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read port
  // The write is nonblocking, so a read on the edge that writes the same word
  // returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
