// ============================================================================
// fakeram7_64x256.sv : behavioural model of the 64x256 SRAM macro
// ============================================================================

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];
  reg         read_fresh = 1'b0;

  // Read data is valid only in the cycle after an enabled read. At the next
  // edge without one (idle or write) rd_out turns to its complement and then
  // holds, so a design that reads it late fails in two-state runs as well,
  // with one change per read at most.
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out     <= mem[addr_in];
      read_fresh <= 1'b1;
    end
    else if (read_fresh) begin
      rd_out     <= ~rd_out;
      read_fresh <= 1'b0;
    end

    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

endmodule
