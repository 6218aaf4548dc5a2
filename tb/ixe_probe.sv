// ============================================================================
// ixe_probe.sv : clock gate and SRAM enable probes of the testbench
// ============================================================================

`timescale 1ns / 1ps

package ixe_probe_pkg;

  localparam int PROBE_ENGINES = 8;
  localparam int GATES         = 5;
  localparam int MACROS        = 5;

  // Gate order: engine, fetch, compare, compaction, scatter
  localparam string GATE_NAMES[GATES] = '{"u_engine_gate", "u_fetch_gate", "u_compare_gate",
                                          "u_compact_gate", "u_scatter_gate"};

  // Macro order: window A even and odd, window B even and odd, output queue
  localparam string MACRO_NAMES[MACROS] = '{"window A even", "window A odd", "window B even",
                                            "window B odd", "output queue"};

  bit     gate_open[PROBE_ENGINES][GATES];
  bit     macro_enabled[PROBE_ENGINES][MACROS];
  longint macro_accesses[PROBE_ENGINES][MACROS];
  int     gates_seen  = 0;
  int     macros_seen = 0;

  function automatic bit contains(string path, string name);
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int engine_of(string path);
    for (int i = 0; i + 8 < path.len(); i++)
      if (path.substr(i, i + 7) == "u_engine" && path[i + 8] >= "0" && path[i + 8] <= "7")
        return int'(path[i + 8]) - int'("0");
    return -1;
  endfunction

  function automatic int gate_of(string path);
    for (int g = 0; g < GATES; g++)
      if (contains(path, GATE_NAMES[g]))
        return g;
    return -1;
  endfunction

  function automatic int macro_of(string path);
    if (contains(path, "u_outq"))
      return 4;
    if (contains(path, "u_window_a") && contains(path, "g_macro[0]"))
      return 0;
    if (contains(path, "u_window_a") && contains(path, "g_macro[1]"))
      return 1;
    if (contains(path, "u_window_b") && contains(path, "g_macro[0]"))
      return 2;
    if (contains(path, "u_window_b") && contains(path, "g_macro[1]"))
      return 3;
    return -1;
  endfunction

endpackage

// ============================================================================
// Probes
// ============================================================================

// The probes are bound to the kit's clock gate cell and to the macro, whose
// instances keep their names in the RTL, in the flattened mutant netlists and
// in the engines that the cluster's gate-level runs simulate from RTL. Where
// a netlist has dissolved the cell, no probe exists and the bench says so.
module ixe_gate_probe (
  input wire CLK,
  input wire ENA
);
  import ixe_probe_pkg::*;

  int engine = -1;
  int gate   = -1;

  initial begin
    engine = engine_of($sformatf("%m"));
    gate   = gate_of($sformatf("%m"));
    if (engine >= 0 && gate >= 0)
      gates_seen++;
    else
      $display("NOTE clock gate probe %m matches no engine gate");
  end

  // An unknown enable counts as open
  always @(ENA or engine) begin
    if (engine >= 0 && gate >= 0)
      gate_open[engine][gate] = ENA !== 1'b0;
  end
endmodule

module ixe_macro_probe (
  input wire clk,
  input wire ce_in
);
  import ixe_probe_pkg::*;

  int engine = -1;
  int macro  = -1;

  initial begin
    engine = engine_of($sformatf("%m"));
    macro  = macro_of($sformatf("%m"));
    if (engine >= 0 && macro >= 0)
      macros_seen++;
    else
      $display("NOTE macro probe %m matches no engine macro");
  end

  always @(ce_in or engine) begin
    if (engine >= 0 && macro >= 0)
      macro_enabled[engine][macro] = ce_in !== 1'b0;
  end

  always @(posedge clk) begin
    if (engine >= 0 && macro >= 0 && ce_in !== 1'b0)
      macro_accesses[engine][macro]++;
  end
endmodule

bind ICGx2_ASAP7_75t_R ixe_gate_probe u_gate_probe (
  .CLK (CLK),
  .ENA (ENA)
);

bind fakeram7_64x256 ixe_macro_probe u_macro_probe (
  .clk   (clk),
  .ce_in (ce_in)
);
