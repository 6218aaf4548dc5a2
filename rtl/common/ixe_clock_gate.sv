// ============================================================================
// ixe_clock_gate.sv : integrated clock gate with scan override
// ============================================================================

module ixe_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // Drive x2: every instance feeds a unit or engine subtree, not a single flop.
  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
