// ============================================================================
// ixe_completion_arbiter.sv : round-robin completion merge and output register
// ============================================================================

module ixe_completion_arbiter (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,

  input  logic [7:0]       link_valid,
  input  logic [8*52-1:0]  link_data,
  output logic [7:0]       link_ready,

  input  logic             local_valid,
  input  logic [1:0]       local_status,
  input  logic [2:0]       local_engine,
  input  logic [15:0]      local_tag,
  input  logic [7:0]       local_register,
  input  logic [31:0]      local_data,
  output logic             local_pop,

  output logic             cpl_valid,
  input  logic             cpl_ready,
  output logic [63:0]      cpl_data
);

  // --------------------------------------------------------------------------
  // Engine completion entries
  // --------------------------------------------------------------------------
  // One entry for each engine, filled from its dispatch slice. Bit 56 of a
  // completion is always zero and is dropped from every stored copy.
  logic [7:0]  entry_valid;
  logic [51:0] entry_data [8];
  logic [8:0]  grant;
  logic        take;
  logic [7:0]  capture;
  logic [7:0]  pop;

  assign link_ready = ~entry_valid;
  assign capture    = link_valid & ~entry_valid;
  assign pop        = grant[7:0] & {8{take}};

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 8'd0;
    end
    else begin
      entry_valid <= capture | (entry_valid & ~pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (capture[e]) begin
        entry_data[e] <= link_data[52*e +: 52];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round robin
  // --------------------------------------------------------------------------
  // Requesters 0 to 7 are the engines and 8 is the decoder. The mask keeps
  // the requesters above the last grant.
  logic [8:0] requests;
  logic [8:0] masked;
  logic [8:0] priority_mask;

  assign requests = {local_valid, entry_valid};
  assign masked   = requests & priority_mask;

  always_comb begin
    if (masked != 9'd0) begin
      grant = masked & (~masked + 9'd1);
    end
    else begin
      grant = requests & (~requests + 9'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= 9'h1FF;
    end
    else if (take && (requests != 9'd0)) begin
      priority_mask <= ~((grant << 1) - 9'd1);
    end
  end

  assign local_pop = grant[8] & take;

  // --------------------------------------------------------------------------
  // Completion formats
  // --------------------------------------------------------------------------
  // Fields without bit 56: status, engine, tag, register address, data
  logic [62:0] winner;

  always_comb begin
    winner = {63{grant[8]}} & {2'd0, local_status, local_engine, local_tag, local_register, local_data};
    for (int e = 0; e < 8; e++) begin
      winner = winner | ({63{grant[e]}} & {entry_data[e][51:48], 3'(e), entry_data[e][47:32], 8'd0, entry_data[e][31:0]});
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // cpl_ready is not registered. It acts on this register in the cycle it
  // arrives, so take sits on the path from the pin.
  logic [62:0] cpl_data_q;

  assign take = ~cpl_valid | cpl_ready;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      cpl_valid <= 1'b0;
    end
    else if (take) begin
      cpl_valid <= requests != 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && (requests != 9'd0)) begin
      cpl_data_q <= winner;
    end
  end

  assign cpl_data = {cpl_data_q[62:56], 1'b0, cpl_data_q[55:0]};

endmodule
