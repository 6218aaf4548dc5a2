// ============================================================================
// ixe_reset_ctl.sv : reset synchronizer and top reset register
// ============================================================================

module ixe_reset_ctl (
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic port_reset
);

  logic synced_rst_n;

  ixe_sync u_sync (
    .clock    (clk),
    .data_in  (rst_n),
    .data_out (synced_rst_n)
  );

  // Port valid and ready registers take port_reset, one cycle ahead of the
  // top reset register, so they are already low in the first cycle of reset
  // and may rise in the first cycle after it.
  assign port_reset = ~synced_rst_n;

  always_ff @(posedge clk) begin
    reset <= ~synced_rst_n;
  end

endmodule
