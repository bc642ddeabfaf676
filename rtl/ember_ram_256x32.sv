// ----------------------------------------------------------------------------
// ember_ram_256x32.sv   Completion table SRAM wrapper, 256 words of 32 bits
// ----------------------------------------------------------------------------

module ember_ram_256x32 (
  input  logic           clk,
  input  logic           enable,
  input  logic           write,
  input  logic [7:0]     address,
  input  logic [31:0]    write_data,
  output logic [31:0]    read_data,
  input  logic           scan_en
);

  logic chip_enable;

  // Macro idle during scan shift
  assign chip_enable = enable & ~scan_en;

  fakeram7_256x32 macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
