// ============================================================================
// ixe_engine.sv : engine partition, eight threads of list intersection
// ============================================================================

module ixe_engine #(
  parameter int BLOCK_WIDTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [63:0]  disp_data,

  output logic         done_valid,
  input  logic         done_ready,
  output logic [63:0]  done_data,
  output logic         done_compare,

  input  logic [3:0]   cfg_thread_limit,

  output logic         bank_rd_req_valid,
  input  logic         bank_rd_req_ready,
  output logic [27:0]  bank_rd_req_addr,
  input  logic         bank_rd_rsp_valid,
  output logic         bank_rd_rsp_ready,
  input  logic [255:0] bank_rd_rsp_data,

  output logic         bank_wr_valid,
  input  logic         bank_wr_ready,
  output logic [27:0]  bank_wr_addr,
  output logic [255:0] bank_wr_data,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Clocks and reset
  // ==========================================================================
  logic reset;
  logic port_clear;
  logic engine_clock;
  logic fetch_clock;
  logic compare_clock;
  logic compact_clock;
  logic scatter_clock;
  logic engine_busy;
  logic fetch_busy;
  logic compare_busy;
  logic compact_busy;
  logic scatter_busy;

  ixe_engine_clocks u_clocks (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .engine_busy   (engine_busy),
    .fetch_busy    (fetch_busy),
    .compare_busy  (compare_busy),
    .compact_busy  (compact_busy),
    .scatter_busy  (scatter_busy),
    .reset         (reset),
    .port_clear    (port_clear),
    .engine_clock  (engine_clock),
    .fetch_clock   (fetch_clock),
    .compare_clock (compare_clock),
    .compact_clock (compact_clock),
    .scatter_clock (scatter_clock)
  );

  // ==========================================================================
  // Nets
  // ==========================================================================
  logic                         drain;
  logic [7:0]                   present_a;
  logic [7:0]                   present_b;
  logic [7:0]                   reads_idle;
  logic [1:0]                   blocked_a;
  logic [1:0]                   blocked_b;
  logic [1:0]                   waiting_a;
  logic [1:0]                   waiting_b;
  logic                         reserve_low;
  logic                         hold;
  logic                         refresh;
  logic                         issue_hold;
  logic                         update_valid;
  logic [2:0]                   update_thread;
  logic                         update_end;
  logic                         advance_a;
  logic                         advance_b;
  logic                         consume_a;
  logic                         consume_b;
  logic [1:0]                   credit_return;
  logic                         done_taken;
  logic [2:0]                   done_taken_thread;

  logic                         issue_valid;
  logic                         issue_flush;
  logic [2:0]                   issue_thread;
  logic [14:0]                  issue_pointer_a;
  logic [14:0]                  issue_pointer_b;
  logic [3:0]                   issue_count_a;
  logic [3:0]                   issue_count_b;
  logic                         issue_last_a;
  logic                         issue_last_b;

  logic                         start_valid;
  logic [2:0]                   start_thread;
  logic [27:0]                  start_address_a;
  logic [13:0]                  start_beats_a;
  logic [27:0]                  start_address_b;
  logic [13:0]                  start_beats_b;
  logic [7:0]                   active;
  logic [7:0]                   ended;
  logic [7:0]                   generation;
  logic [7:0][15:0]             tag;
  logic [7:0][27:0]             result_base;
  logic [7:0][15:0]             capacity;
  logic                         wake;

  logic                         read_a_enable;
  logic                         read_a_macro;
  logic [5:0]                   read_a_row;
  logic                         read_b_enable;
  logic                         read_b_macro;
  logic [5:0]                   read_b_row;
  logic [255:0]                 read_data_a;
  logic [255:0]                 read_data_b;
  logic                         write_a_enable;
  logic                         write_a_macro;
  logic [5:0]                   write_a_row;
  logic [255:0]                 write_a_data;
  logic                         write_b_enable;
  logic                         write_b_macro;
  logic [5:0]                   write_b_row;
  logic [255:0]                 write_b_data;

  logic                         match_valid;
  logic [2:0]                   match_thread;
  logic                         match_end;
  logic [BLOCK_WIDTH-1:0][31:0] match_values;
  logic [BLOCK_WIDTH-1:0]       match_any;
  logic [BLOCK_WIDTH-1:0][2:0]  match_lane_b;
  logic [14:0]                  match_pointer_a;
  logic [14:0]                  match_pointer_b;
  logic [7:0][17:0]             match_count;

  logic                         stage_write;
  logic [255:0]                 stage_row;
  logic [2:0]                   stage_thread;
  logic                         stage_end;
  logic                         stage_empty;
  logic [1:0]                   stage_count;
  logic                         stage_pop;

  logic                         head_valid;
  logic [255:0]                 head_row;
  logic [2:0]                   head_thread;
  logic                         head_end;
  logic                         head_empty;
  logic                         head_take;
  logic                         completion_pending;

  logic                         fetch_unit_busy;
  logic                         compare_unit_busy;
  logic                         compact_unit_busy;
  logic                         outq_busy;
  logic                         scatter_unit_busy;

  // ==========================================================================
  // Gate enable terms
  // ==========================================================================
  // Every unit runs while any context is active or a descriptor is arriving,
  // and on its own pending work after that. Fetch stays on for reads in
  // flight and the post-reset drain, which its own busy term covers.
  logic common_busy;

  assign common_busy  = (|active) | wake;
  assign engine_busy  = disp_valid | common_busy;
  assign fetch_busy   = common_busy | fetch_unit_busy;
  assign compare_busy = common_busy | compare_unit_busy;
  assign issue_hold   = hold | refresh;
  assign compact_busy = common_busy | compare_unit_busy | compact_unit_busy | outq_busy;
  assign scatter_busy = common_busy | compact_unit_busy | outq_busy | scatter_unit_busy;

  // ==========================================================================
  // Units
  // ==========================================================================
  ixe_thread_ctl #(
    .BLOCK_WIDTH (BLOCK_WIDTH)
  ) u_thread_ctl (
    .clock             (clk),
    .engine_clock      (engine_clock),
    .reset             (reset),
    .port_clear        (port_clear),
    .disp_valid        (disp_valid),
    .disp_ready        (disp_ready),
    .disp_data         (disp_data),
    .cfg_thread_limit  (cfg_thread_limit),
    .drain             (drain),
    .present_a         (present_a),
    .present_b         (present_b),
    .reads_idle        (reads_idle),
    .blocked_a         (blocked_a),
    .blocked_b         (blocked_b),
    .waiting_a         (waiting_a),
    .waiting_b         (waiting_b),
    .reserve_low       (reserve_low),
    .hold              (issue_hold),
    .update_valid      (update_valid),
    .update_thread     (update_thread),
    .update_end        (update_end),
    .advance_a         (advance_a),
    .advance_b         (advance_b),
    .credit_return     (credit_return),
    .entry_taken       (head_take),
    .done_taken        (done_taken),
    .done_taken_thread (done_taken_thread),
    .issue_valid       (issue_valid),
    .issue_flush       (issue_flush),
    .issue_thread      (issue_thread),
    .issue_pointer_a   (issue_pointer_a),
    .issue_pointer_b   (issue_pointer_b),
    .issue_count_a     (issue_count_a),
    .issue_count_b     (issue_count_b),
    .issue_last_a      (issue_last_a),
    .issue_last_b      (issue_last_b),
    .start_valid       (start_valid),
    .start_thread      (start_thread),
    .start_address_a   (start_address_a),
    .start_beats_a     (start_beats_a),
    .start_address_b   (start_address_b),
    .start_beats_b     (start_beats_b),
    .active            (active),
    .ended             (ended),
    .generation        (generation),
    .tag               (tag),
    .result_base       (result_base),
    .capacity          (capacity),
    .wake              (wake)
  );

  ixe_fetch #(
    .URGENT_BEATS (BLOCK_WIDTH == 4 ? 8 : 0)
  ) u_fetch (
    .clock             (clk),
    .fetch_clock       (fetch_clock),
    .reset             (reset),
    .port_clear        (port_clear),
    .bank_rd_req_valid (bank_rd_req_valid),
    .bank_rd_req_ready (bank_rd_req_ready),
    .bank_rd_req_addr  (bank_rd_req_addr),
    .bank_rd_rsp_valid (bank_rd_rsp_valid),
    .bank_rd_rsp_ready (bank_rd_rsp_ready),
    .bank_rd_rsp_data  (bank_rd_rsp_data),
    .start_valid       (start_valid),
    .start_thread      (start_thread),
    .start_address_a   (start_address_a),
    .start_beats_a     (start_beats_a),
    .start_address_b   (start_address_b),
    .start_beats_b     (start_beats_b),
    .active            (active),
    .ended             (ended),
    .generation        (generation),
    .consume_thread    (update_thread),
    .consume_a         (consume_a),
    .consume_b         (consume_b),
    .read_a_enable     (read_a_enable),
    .read_a_macro      (read_a_macro),
    .read_b_enable     (read_b_enable),
    .read_b_macro      (read_b_macro),
    .write_a_enable    (write_a_enable),
    .write_a_macro     (write_a_macro),
    .write_a_row       (write_a_row),
    .write_a_data      (write_a_data),
    .write_b_enable    (write_b_enable),
    .write_b_macro     (write_b_macro),
    .write_b_row       (write_b_row),
    .write_b_data      (write_b_data),
    .present_a         (present_a),
    .present_b         (present_b),
    .reads_idle        (reads_idle),
    .blocked_a         (blocked_a),
    .blocked_b         (blocked_b),
    .waiting_a         (waiting_a),
    .waiting_b         (waiting_b),
    .reserve_low       (reserve_low),
    .drain             (drain),
    .busy              (fetch_unit_busy)
  );

  ixe_window u_window_a (
    .clock        (engine_clock),
    .scan_en      (scan_en),
    .reset        (reset),
    .read_enable  (read_a_enable),
    .read_macro   (read_a_macro),
    .read_row     (read_a_row),
    .write_enable (write_a_enable),
    .write_macro  (write_a_macro),
    .write_row    (write_a_row),
    .write_data   (write_a_data),
    .read_data    (read_data_a)
  );

  ixe_window u_window_b (
    .clock        (engine_clock),
    .scan_en      (scan_en),
    .reset        (reset),
    .read_enable  (read_b_enable),
    .read_macro   (read_b_macro),
    .read_row     (read_b_row),
    .write_enable (write_b_enable),
    .write_macro  (write_b_macro),
    .write_row    (write_b_row),
    .write_data   (write_b_data),
    .read_data    (read_data_b)
  );

  ixe_compare #(
    .BLOCK_WIDTH (BLOCK_WIDTH)
  ) u_compare (
    .clock           (clk),
    .compare_clock   (compare_clock),
    .reset           (reset),
    .port_clear      (port_clear),
    .hold            (hold),
    .refresh         (refresh),
    .issue_valid     (issue_valid),
    .issue_flush     (issue_flush),
    .issue_thread    (issue_thread),
    .issue_pointer_a (issue_pointer_a),
    .issue_pointer_b (issue_pointer_b),
    .issue_count_a   (issue_count_a),
    .issue_count_b   (issue_count_b),
    .issue_last_a    (issue_last_a),
    .issue_last_b    (issue_last_b),
    .read_a_enable   (read_a_enable),
    .read_a_macro    (read_a_macro),
    .read_a_row      (read_a_row),
    .read_b_enable   (read_b_enable),
    .read_b_macro    (read_b_macro),
    .read_b_row      (read_b_row),
    .read_data_a     (read_data_a),
    .read_data_b     (read_data_b),
    .update_valid    (update_valid),
    .update_thread   (update_thread),
    .update_end      (update_end),
    .advance_a       (advance_a),
    .advance_b       (advance_b),
    .consume_a       (consume_a),
    .consume_b       (consume_b),
    .match_valid     (match_valid),
    .match_thread    (match_thread),
    .match_end       (match_end),
    .match_values    (match_values),
    .match_any       (match_any),
    .match_lane_b    (match_lane_b),
    .match_pointer_a (match_pointer_a),
    .match_pointer_b (match_pointer_b),
    .done_compare    (done_compare),
    .busy            (compare_unit_busy)
  );

  ixe_compact #(
    .BLOCK_WIDTH (BLOCK_WIDTH)
  ) u_compact (
    .compact_clock   (compact_clock),
    .reset           (reset),
    .match_valid     (match_valid),
    .match_thread    (match_thread),
    .match_end       (match_end),
    .match_values    (match_values),
    .match_any       (match_any),
    .match_lane_b    (match_lane_b),
    .match_pointer_a (match_pointer_a),
    .match_pointer_b (match_pointer_b),
    .start_valid     (start_valid),
    .start_thread    (start_thread),
    .stage_count     (stage_count),
    .stage_pop       (stage_pop),
    .stage_write     (stage_write),
    .stage_row       (stage_row),
    .stage_thread    (stage_thread),
    .stage_end       (stage_end),
    .stage_empty     (stage_empty),
    .hold            (hold),
    .credit_return   (credit_return),
    .match_count     (match_count),
    .busy            (compact_unit_busy)
  );

  ixe_outq u_outq (
    .compact_clock      (compact_clock),
    .scan_en            (scan_en),
    .reset              (reset),
    .stage_write        (stage_write),
    .stage_row          (stage_row),
    .stage_thread       (stage_thread),
    .stage_end          (stage_end),
    .stage_empty        (stage_empty),
    .stage_count        (stage_count),
    .stage_pop          (stage_pop),
    .head_valid         (head_valid),
    .head_row           (head_row),
    .head_thread        (head_thread),
    .head_end           (head_end),
    .head_empty         (head_empty),
    .head_take          (head_take),
    .completion_pending (completion_pending),
    .busy               (outq_busy)
  );

  ixe_scatter u_scatter (
    .clock              (clk),
    .scatter_clock      (scatter_clock),
    .reset              (reset),
    .port_clear         (port_clear),
    .head_valid         (head_valid),
    .head_row           (head_row),
    .head_thread        (head_thread),
    .head_end           (head_end),
    .head_empty         (head_empty),
    .head_take          (head_take),
    .completion_pending (completion_pending),
    .start_valid        (start_valid),
    .start_thread       (start_thread),
    .tag                (tag),
    .result_base        (result_base),
    .capacity           (capacity),
    .match_count        (match_count),
    .bank_wr_valid      (bank_wr_valid),
    .bank_wr_ready      (bank_wr_ready),
    .bank_wr_addr       (bank_wr_addr),
    .bank_wr_data       (bank_wr_data),
    .done_valid         (done_valid),
    .done_ready         (done_ready),
    .done_data          (done_data),
    .done_taken         (done_taken),
    .done_taken_thread  (done_taken_thread),
    .busy               (scatter_unit_busy)
  );

  // ==========================================================================
  // Idle gating check
  // ==========================================================================
  // The terms are taken ahead of the per-unit sums, so that a sum that holds
  // a gate open in an idle engine fails the check. Verilator rejects a
  // consecutive repetition, so the 16 cycles are written as past values.
  property gated_when_idle(logic terms);
    @(posedge clk) disable iff (scan_en)
    !(terms | $past(terms, 1) | $past(terms, 2) | $past(terms, 3) | $past(terms, 4) | $past(terms, 5)
      | $past(terms, 6) | $past(terms, 7) | $past(terms, 8) | $past(terms, 9) | $past(terms, 10)
      | $past(terms, 11) | $past(terms, 12) | $past(terms, 13) | $past(terms, 14) | $past(terms, 15))
    |-> !(u_clocks.engine_enable | u_clocks.fetch_enable | u_clocks.compare_enable
          | u_clocks.compact_enable | u_clocks.scatter_enable)
        && !(u_window_a.g_macro[0].u_sram.macro_enable | u_window_a.g_macro[1].u_sram.macro_enable
             | u_window_b.g_macro[0].u_sram.macro_enable | u_window_b.g_macro[1].u_sram.macro_enable
             | u_outq.u_sram.macro_enable);
  endproperty

  assert property (gated_when_idle(port_clear | disp_valid | (|active) | wake | fetch_unit_busy
                                   | compare_unit_busy | compact_unit_busy | outq_busy | scatter_unit_busy))
    else $error("idle engine with a clock gate or macro enabled");

endmodule
