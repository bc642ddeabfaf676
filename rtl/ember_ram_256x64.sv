// ----------------------------------------------------------------------------
// ember_ram_256x64.sv   Completion table SRAM wrapper, 256 words of 64 bits
// ----------------------------------------------------------------------------

module ember_ram_256x64 (
  input  logic           clk,
  input  logic           enable,
  input  logic           write,
  input  logic [7:0]     address,
  input  logic [63:0]    write_data,
  output logic [63:0]    read_data,
  input  logic           scan_en
);

  logic chip_enable;

  // Macro idle during scan shift
  assign chip_enable = enable & ~scan_en;

  fakeram_256x64 macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
