// ============================================================================
// ixe_window.sv : stream window, two macros of sixteen slots
// ============================================================================

module ixe_window (
  input  logic         clock,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         read_enable,
  input  logic         read_macro,
  input  logic [5:0]   read_row,
  input  logic         write_enable,
  input  logic         write_macro,
  input  logic [5:0]   write_row,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [1:0]         macro_read;
  logic [1:0]         macro_write;
  logic [1:0][255:0]  macro_data;
  logic               read_select;

  assign macro_read[0]  = read_enable & ~read_macro;
  assign macro_read[1]  = read_enable & read_macro;
  assign macro_write[0] = write_enable & ~write_macro;
  assign macro_write[1] = write_enable & write_macro;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    ixe_sram_64x256 u_sram (
      .clk          (clock),
      .scan_en      (scan_en),
      .chip_enable  (macro_read[m] | macro_write[m]),
      .write_enable (macro_write[m]),
      .address      (macro_read[m] ? read_row : write_row),
      .write_data   (write_data),
      .read_data    (macro_data[m])
    );
  end

  // Read data is valid in the cycle after the read only
  always_ff @(posedge clock) begin
    if (read_enable)
      read_select <= read_macro;
  end

  assign read_data = macro_data[read_select];

  // Fetch only writes a macro that no read uses in the same cycle. The check
  // starts at the first reset, because the state before it is random in
  // simulation and the reset stage may still read low.
  logic reset_seen = 1'b0;

  always_ff @(posedge clock) begin
    if (reset)
      reset_seen <= 1'b1;
    if (reset_seen && !reset)
      assert (!(macro_read[0] && macro_write[0]) && !(macro_read[1] && macro_write[1]))
        else $error("window macro read and written in one cycle");
  end

endmodule
