// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns / 1ps

// SCAN_TOP names the level (ixe_engine or macoma_ixe), and SCAN_CHAINS its
// chain count. Both are given on the simulator's command line.
module scan_shift_tb;

  localparam int  CHAINS    = `SCAN_CHAINS;
  localparam real PERIOD_NS = 10.0;

  // Alternating bits, then a walking one and a walking zero. The walking bits
  // pin the length exactly, which alternating bits alone cannot do.
  localparam int SEGMENT = 64;
  localparam int PATTERN = 3 * SEGMENT;

  logic              clk      = 1'b0;
  logic              rst_n    = 1'b1;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------
  function automatic logic pattern_bit(int index);
    if (index < 0 || index >= PATTERN) begin
      return 1'b0;
    end
    if (index < SEGMENT) begin
      return index[0];
    end
    if (index < 2 * SEGMENT) begin
      return index == SEGMENT + SEGMENT / 2;
    end
    return index != 2 * SEGMENT + SEGMENT / 2;
  endfunction

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------
  int length     [CHAINS];
  int inversions [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int    file;
    int    chain;
    int    flops;
    int    inverted;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain table (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c]     = 0;
      mismatches[c] = 0;
      first_bad[c]  = -1;
    end
    while ($fscanf(file, "%d %d %d", chain, flops, inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "chain %0d is outside 0 to %0d", chain, CHAINS - 1);
      end
      length[chain]     = flops;
      inversions[chain] = inverted;
      if (flops > longest) begin
        longest = flops;
      end
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        $fatal(1, "chain %0d has no entry in %s", c, path);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // After edge n, scan_out of a chain of L stages shows the bit that entered
  // at edge n - L, inverted once for every inverting stage.
  initial begin
    int failed;

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern_bit(0);
    end
    #1;

    for (int edge_count = 1; edge_count <= longest + PATTERN; edge_count++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int   index;
        logic expected;

        index = edge_count - length[c];
        if (index >= 0 && index < PATTERN) begin
          expected = pattern_bit(index) ^ inversions[c][0];
          if (scan_out[c] !== expected) begin
            if (mismatches[c] == 0) begin
              first_bad[c] = index;
              $display("chain %0d: bit %0d of the pattern came out as %b, expected %b",
                       c, index, scan_out[c], expected);
            end
            mismatches[c]++;
          end
        end
        scan_in[c] = pattern_bit(edge_count);
      end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d  %6d flops  %6d inversions  %4d of %0d bits wrong  %s",
               c, length[c], inversions[c], mismatches[c], PATTERN,
               mismatches[c] == 0 ? "PASS" : "FAIL");
      if (mismatches[c] != 0) begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL");
    end
    else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
