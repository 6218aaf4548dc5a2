// ============================================================================
// ixe_scatter.sv : result row writes and thread completions
// ============================================================================

module ixe_scatter (
  input  logic             clock,
  input  logic             scatter_clock,
  input  logic             reset,
  input  logic             port_clear,

  input  logic             head_valid,
  input  logic [255:0]     head_row,
  input  logic [2:0]       head_thread,
  input  logic             head_end,
  input  logic             head_empty,
  output logic             head_take,
  output logic             completion_pending,

  input  logic             start_valid,
  input  logic [2:0]       start_thread,
  input  logic [7:0][15:0] tag,
  input  logic [7:0][27:0] result_base,
  input  logic [7:0][15:0] capacity,
  input  logic [7:0][17:0] match_count,

  output logic             bank_wr_valid,
  input  logic             bank_wr_ready,
  output logic [27:0]      bank_wr_addr,
  output logic [255:0]     bank_wr_data,

  output logic             done_valid,
  input  logic             done_ready,
  // Kept so that the completion's zero fields also leave from a register,
  // which synthesis would otherwise replace by ties
  (* keep *) output logic [63:0] done_data,
  output logic             done_taken,
  output logic [2:0]       done_taken_thread,

  output logic             busy
);

  // ==========================================================================
  // Row placement
  // ==========================================================================
  logic [7:0][15:0] row_count;
  logic [7:0]       in_range;
  logic [7:0]       overflowed;
  logic             write_needed;
  logic             write_push;
  logic             write_skid_valid;
  logic [27:0]      write_address;
  logic             pending_valid;
  logic [2:0]       pending_thread;
  logic             done_push;
  logic [1:0]       port_rows;
  logic             port_accept;
  logic [1:0]       rows_ahead;

  // Rows at or past the capacity are counted but never written. The range
  // check is kept per thread in a flag, so the head's thread only selects it.
  assign write_needed  = ~head_empty & in_range[head_thread];
  assign write_address = result_base[head_thread] + 28'(row_count[head_thread]);
  // Rows of other threads pass a pending completion. A second thread end
  // waits until the first completion has left.
  assign head_take     = head_valid & ~(pending_valid & head_end) & (~write_needed | ~write_skid_valid);
  assign write_push    = head_take & write_needed;

  always_ff @(posedge scatter_clock) begin
    for (int t = 0; t < 8; t++) begin
      if (start_valid && start_thread == 3'(t)) begin
        row_count[t]  <= '0;
        in_range[t]   <= capacity[t] != 16'd0;
        overflowed[t] <= 1'b0;
      end else if (head_take && !head_empty && head_thread == 3'(t)) begin
        row_count[t] <= row_count[t] + 16'd1;
        in_range[t]  <= (17'(row_count[t]) + 17'd1) < 17'(capacity[t]);
        if (!in_range[t])
          overflowed[t] <= 1'b1;
      end
    end

    if (reset)
      pending_valid <= 1'b0;
    else if (head_take && head_end)
      pending_valid <= 1'b1;
    else if (done_push)
      pending_valid <= 1'b0;

    if (head_take && head_end)
      pending_thread <= head_thread;
  end

  // Rows in the write port up to the pending thread's last row. They leave
  // in order, so the completion may go once they have all been accepted.
  assign port_rows   = 2'(bank_wr_valid) + 2'(write_skid_valid);
  assign port_accept = bank_wr_valid & bank_wr_ready;

  always_ff @(posedge clock) begin
    if (port_clear)
      rows_ahead <= '0;
    else if (head_take && head_end)
      rows_ahead <= port_rows - 2'(port_accept) + 2'(write_push);
    else if (rows_ahead != 2'd0)
      rows_ahead <= rows_ahead - 2'(port_accept);
  end

  // ==========================================================================
  // Write port
  // ==========================================================================
  // bank_wr_ready only enables the output register. A row that meets a
  // stalled port waits in the skid register behind it.
  logic         write_advance;
  logic [27:0]  write_skid_address;
  logic [255:0] write_skid_data;

  assign write_advance = ~bank_wr_valid | bank_wr_ready;

  always_ff @(posedge clock) begin
    if (write_push) begin
      write_skid_address <= write_address;
      write_skid_data    <= head_row;
    end

    if (write_advance && (write_skid_valid || write_push)) begin
      bank_wr_addr <= write_skid_valid ? write_skid_address : write_address;
      bank_wr_data <= write_skid_valid ? write_skid_data : head_row;
    end

    if (port_clear) begin
      bank_wr_valid    <= 1'b0;
      write_skid_valid <= 1'b0;
    end else begin
      if (write_advance)
        bank_wr_valid <= write_skid_valid | write_push;
      write_skid_valid <= ~write_advance & (write_skid_valid | write_push);
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================
  // The completion follows the bank's acceptance of the thread's last row
  logic        done_skid_valid;
  logic        done_advance;
  logic [66:0] done_record;
  logic [66:0] done_skid_record;
  logic [2:0]  done_thread;

  assign done_record = {pending_thread,
                        overflowed[pending_thread] ? 4'd1 : 4'd0,
                        4'd0,
                        tag[pending_thread],
                        8'd0,
                        14'd0,
                        match_count[pending_thread]};
  assign done_push   = pending_valid & (rows_ahead == 2'd0) & ~done_skid_valid;
  assign done_advance = ~done_valid | done_ready;

  always_ff @(posedge clock) begin
    if (done_push)
      done_skid_record <= done_record;

    if (done_advance && (done_skid_valid || done_push))
      {done_thread, done_data} <= done_skid_valid ? done_skid_record : done_record;

    if (port_clear) begin
      done_valid      <= 1'b0;
      done_skid_valid <= 1'b0;
      done_taken      <= 1'b0;
    end else begin
      if (done_advance)
        done_valid <= done_skid_valid | done_push;
      done_skid_valid <= ~done_advance & (done_skid_valid | done_push);
      done_taken      <= done_valid & done_ready;
    end

    done_taken_thread <= done_thread;
  end

  assign completion_pending = pending_valid & head_end;

  assign busy = pending_valid | write_skid_valid | bank_wr_valid | done_skid_valid | done_valid;

endmodule
