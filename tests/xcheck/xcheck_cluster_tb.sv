// ============================================================================
// xcheck_cluster_tb.sv : control outputs of the cluster known after reset
// ============================================================================

`timescale 1ns / 1ps

module xcheck_cluster_tb;

  localparam real PERIOD_NS     = 1.176;
  localparam int  RESET_CYCLES  = 16;
  localparam int  IDLE_CYCLES   = 400;

  // Cycles from the rst_n pin to the logic behind each port (Macoma-IXE
  // Interface Specification, section 2)
  localparam int  TOP_ACTS      = 3;
  localparam int  ENGINE_ACTS   = 5;

  logic             clk               = 1'b0;
  logic             rst_n             = 1'b0;
  logic             cmd_valid         = 1'b0;
  logic             cmd_ready;
  logic [63:0]      cmd_data          = 'x;
  logic             cpl_valid;
  logic             cpl_ready         = 1'b1;
  logic [63:0]      cpl_data;
  logic [7:0]       bank_rd_req_valid;
  logic [7:0]       bank_rd_req_ready = '1;
  logic [8*28-1:0]  bank_rd_req_addr;
  logic [7:0]       bank_rd_rsp_valid = '0;
  logic [7:0]       bank_rd_rsp_ready;
  logic [8*256-1:0] bank_rd_rsp_data  = 'x;
  logic [7:0]       bank_wr_valid;
  logic [7:0]       bank_wr_ready     = '1;
  logic [8*28-1:0]  bank_wr_addr;
  logic [8*256-1:0] bank_wr_data;
  logic             scan_en           = 1'b0;
  logic [31:0]      scan_in           = 'x;
  logic [31:0]      scan_out;

  macoma_ixe dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  localparam int OUTPUTS = 5;

  string names [OUTPUTS] = '{"cmd_ready", "cpl_valid", "bank_rd_req_valid",
                             "bank_rd_rsp_ready", "bank_wr_valid"};
  int    acts  [OUTPUTS] = '{TOP_ACTS, TOP_ACTS, ENGINE_ACTS, ENGINE_ACTS, ENGINE_ACTS};

  function automatic logic [7:0] control(int index);
    case (index)
      0:       return {7'd0, cmd_ready};
      1:       return {7'd0, cpl_valid};
      2:       return bank_rd_req_valid;
      3:       return bank_rd_rsp_ready;
      default: return bank_wr_valid;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Reset from an unknown state, then idle inputs
  // --------------------------------------------------------------------------
  // Every register starts unknown and rst_n is low from the start. cycle
  // counts the clock edges since then.
  int cycle;
  int unknown [OUTPUTS];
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
        logic [7:0] value;

        value = control(index);
        if (!$isunknown(value) && known_from[index] < 0) begin
          known_from[index] = cycle;
        end
        if (cycle >= acts[index] && $isunknown(value)) begin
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
               names[index], acts[index], known_from[index], unknown[index],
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
