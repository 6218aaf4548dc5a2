// ============================================================================
// ixe_sram_64x256.sv : wrapper of the 64x256 single-port SRAM macro
// ============================================================================

module ixe_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // The macro is not on a scan chain, so it is kept disabled while scan_en
  // shifts random values through the registers that drive it.
  logic macro_enable;

  assign macro_enable = chip_enable & ~scan_en;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
