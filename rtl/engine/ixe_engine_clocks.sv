// ============================================================================
// ixe_engine_clocks.sv : reset stage, gate enables and clock gates
// ============================================================================

module ixe_engine_clocks (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic engine_busy,
  input  logic fetch_busy,
  input  logic compare_busy,
  input  logic compact_busy,
  input  logic scatter_busy,
  output logic reset,
  output logic port_clear,
  output logic engine_clock,
  output logic fetch_clock,
  output logic compare_clock,
  output logic compact_clock,
  output logic scatter_clock
);

  // --------------------------------------------------------------------------
  // Reset stage
  // --------------------------------------------------------------------------
  logic reset_stage_n;

  always_ff @(posedge clk) begin
    reset_stage_n <= rst_n;
  end

  assign reset = ~reset_stage_n;

  // Port valid and ready registers clear on the pin as well as on the stage,
  // so that they are low from the first cycle of the stage's reset.
  assign port_clear = ~rst_n | reset;

  // --------------------------------------------------------------------------
  // Gate enables
  // --------------------------------------------------------------------------
  // Each enable is computed one cycle ahead and drives its gate straight from
  // the flop. Reset on the pin opens every gate before the stage asserts.
  logic engine_enable;
  logic fetch_enable;
  logic compare_enable;
  logic compact_enable;
  logic scatter_enable;

  always_ff @(posedge clk) begin
    engine_enable  <= port_clear | engine_busy | fetch_busy | compare_busy | compact_busy | scatter_busy;
    fetch_enable   <= port_clear | fetch_busy;
    compare_enable <= port_clear | compare_busy;
    compact_enable <= port_clear | compact_busy;
    scatter_enable <= port_clear | scatter_busy;
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  ixe_clock_gate u_engine_gate (
    .clock       (clk),
    .enable      (engine_enable),
    .test_enable (scan_en),
    .gated_clock (engine_clock)
  );

  ixe_clock_gate u_fetch_gate (
    .clock       (engine_clock),
    .enable      (fetch_enable),
    .test_enable (scan_en),
    .gated_clock (fetch_clock)
  );

  ixe_clock_gate u_compare_gate (
    .clock       (engine_clock),
    .enable      (compare_enable),
    .test_enable (scan_en),
    .gated_clock (compare_clock)
  );

  ixe_clock_gate u_compact_gate (
    .clock       (engine_clock),
    .enable      (compact_enable),
    .test_enable (scan_en),
    .gated_clock (compact_clock)
  );

  ixe_clock_gate u_scatter_gate (
    .clock       (engine_clock),
    .enable      (scatter_enable),
    .test_enable (scan_en),
    .gated_clock (scatter_clock)
  );

endmodule
