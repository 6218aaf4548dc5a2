// ============================================================================
// xcheck_engine_tb.sv : control outputs of the partition known after reset
// ============================================================================

`timescale 1ns / 1ps

module xcheck_engine_tb;

  localparam real PERIOD_NS    = 1.176;
  localparam int  RESET_CYCLES = 16;
  localparam int  IDLE_CYCLES  = 400;

  // The partition's rst_n is already synchronized, and its port registers
  // clear at the first edge that sees it low.
  localparam int  ENGINE_ACTS  = 1;

  logic         clk               = 1'b0;
  logic         rst_n             = 1'b0;
  logic         disp_valid        = 1'b0;
  logic         disp_ready;
  logic [63:0]  disp_data         = 'x;
  logic         done_valid;
  logic         done_ready        = 1'b1;
  logic [63:0]  done_data;
  logic         done_compare;
  logic [3:0]   cfg_thread_limit  = 4'd8;
  logic         bank_rd_req_valid;
  logic         bank_rd_req_ready = 1'b1;
  logic [27:0]  bank_rd_req_addr;
  logic         bank_rd_rsp_valid = 1'b0;
  logic         bank_rd_rsp_ready;
  logic [255:0] bank_rd_rsp_data  = 'x;
  logic         bank_wr_valid;
  logic         bank_wr_ready     = 1'b1;
  logic [27:0]  bank_wr_addr;
  logic [255:0] bank_wr_data;
  logic         scan_en           = 1'b0;
  logic [3:0]   scan_in           = 'x;
  logic [3:0]   scan_out;

  ixe_engine dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  localparam int OUTPUTS = 6;

  string names [OUTPUTS] = '{"disp_ready", "done_valid", "done_compare",
                             "bank_rd_req_valid", "bank_rd_rsp_ready", "bank_wr_valid"};

  function automatic logic control(int index);
    case (index)
      0:       return disp_ready;
      1:       return done_valid;
      2:       return done_compare;
      3:       return bank_rd_req_valid;
      4:       return bank_rd_rsp_ready;
      default: return bank_wr_valid;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Reset from an unknown state, then idle inputs
  // --------------------------------------------------------------------------
  // Every register starts unknown and rst_n is low from the start. cycle
  // counts the clock edges since then.
  int cycle;
  int unknown    [OUTPUTS];
  int known_from [OUTPUTS];

  initial begin
    int failed;

    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index]    = 0;
      known_from[index] = -1;
    end

    for (cycle = 1; cycle <= RESET_CYCLES + IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
      end
      for (int index = 0; index < OUTPUTS; index++) begin
        logic value;

        value = control(index);
        if (!$isunknown(value) && known_from[index] < 0) begin
          known_from[index] = cycle;
        end
        if (cycle >= ENGINE_ACTS && $isunknown(value)) begin
          if (unknown[index] == 0) begin
            $display("%s is %b in cycle %0d after the reset pin fell", names[index], value, cycle);
          end
          unknown[index]++;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-18s  reset acts in cycle %0d  known from cycle %0d  unknown in %0d later cycles  %s",
               names[index], ENGINE_ACTS, known_from[index], unknown[index],
               unknown[index] == 0 ? "PASS" : "FAIL");
      if (unknown[index] != 0) begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", OUTPUTS - failed, failed);
    if (failed != 0) begin
      $error("XCHECK FAIL");
    end
    else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
