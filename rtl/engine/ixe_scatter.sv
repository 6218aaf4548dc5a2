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
  logic [1:0]       pending_valid;
  logic [1:0][2:0]  pending_thread;
  logic             pending_full;
  logic             end_take;
  logic             done_push;
  logic [1:0]       port_rows;
  logic             port_accept;
  logic [1:0]       rows_new;
  logic [1:0][1:0]  rows_ahead;
  logic [1:0][1:0]  rows_left;

  // Rows at or past the capacity are counted but never written. The range
  // check is kept per thread in a flag, so the head's thread only selects it.
  assign write_needed  = ~head_empty & in_range[head_thread];
  assign write_address = result_base[head_thread] + 28'(row_count[head_thread]);
  // Two thread ends can wait for their completions, so a thread end that
  // follows another closely is written without a gap. A third waits until
  // the older completion has left.
  assign pending_full  = &pending_valid;
  assign head_take     = head_valid & ~(pending_full & head_end) & (~write_needed | ~write_skid_valid);
  assign write_push    = head_take & write_needed;
  assign end_take      = head_take & head_end;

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
  end

  // Pending completions, oldest in entry 0
  always_ff @(posedge scatter_clock) begin
    if (reset) begin
      pending_valid <= '0;
    end else if (done_push) begin
      pending_valid[0] <= pending_valid[1] | end_take;
      pending_valid[1] <= 1'b0;
    end else if (end_take) begin
      pending_valid[0] <= 1'b1;
      pending_valid[1] <= pending_valid[0];
    end

    if (done_push) begin
      pending_thread[0] <= pending_valid[1] ? pending_thread[1] : head_thread;
      pending_thread[1] <= head_thread;
    end else if (end_take) begin
      if (pending_valid[0])
        pending_thread[1] <= head_thread;
      else
        pending_thread[0] <= head_thread;
    end
  end

  // Rows in the write port up to each pending thread's last row. They leave
  // in order, so a completion may go once they have all been accepted.
  assign port_rows   = 2'(bank_wr_valid) + 2'(write_skid_valid);
  assign port_accept = bank_wr_valid & bank_wr_ready;
  assign rows_new    = port_rows - 2'(port_accept) + 2'(write_push);

  always_comb begin
    for (int i = 0; i < 2; i++)
      rows_left[i] = rows_ahead[i] - 2'(port_accept & (rows_ahead[i] != 2'd0));
  end

  always_ff @(posedge clock) begin
    if (port_clear) begin
      rows_ahead <= '0;
    end else if (done_push) begin
      rows_ahead[0] <= pending_valid[1] ? rows_left[1] : rows_new;
      rows_ahead[1] <= rows_new;
    end else begin
      rows_ahead[0] <= (end_take && !pending_valid[0]) ? rows_new : rows_left[0];
      rows_ahead[1] <= (end_take && pending_valid[0]) ? rows_new : rows_left[1];
    end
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

  assign done_record = {pending_thread[0],
                        overflowed[pending_thread[0]] ? 4'd1 : 4'd0,
                        4'd0,
                        tag[pending_thread[0]],
                        8'd0,
                        14'd0,
                        match_count[pending_thread[0]]};
  assign done_push   = pending_valid[0] & (rows_ahead[0] == 2'd0) & ~done_skid_valid;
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

  assign completion_pending = pending_full & head_end;

  assign busy = (|pending_valid) | write_skid_valid | bank_wr_valid | done_skid_valid | done_valid;

endmodule
