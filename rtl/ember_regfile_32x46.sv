// ----------------------------------------------------------------------------
// ember_regfile_32x46.sv   Descriptor register file wrapper, 32 words of 46 bits
// ----------------------------------------------------------------------------

module ember_regfile_32x46 (
  input  logic         write_clk,
  input  logic         write_enable,
  input  logic [4:0]   write_address,
  input  logic [45:0]  write_data,
  input  logic [45:0]  write_mask,
  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [4:0]   read_address,
  output logic [45:0]  read_data,
  input  logic         scan_en
);

  logic write_chip_enable;
  logic read_chip_enable;

  // Ports idle during scan shift
  assign write_chip_enable = write_enable & ~scan_en;
  assign read_chip_enable  = read_enable & ~scan_en;

  fakeregfile_32x46 macro (
    .wclk      (write_clk),
    .wen_in    (write_chip_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (read_clk),
    .ren_in    (read_chip_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
