// ============================================================================
// ixe_outq.sv : output queue, staging FIFO and bypass
// ============================================================================

module ixe_outq (
  input  logic         compact_clock,
  input  logic         scan_en,
  input  logic         reset,

  input  logic         stage_write,
  input  logic [255:0] stage_row,
  input  logic [2:0]   stage_thread,
  input  logic         stage_end,
  input  logic         stage_empty,
  output logic [1:0]   stage_count,
  output logic         stage_pop,

  output logic         head_valid,
  output logic [255:0] head_row,
  output logic [2:0]   head_thread,
  output logic         head_end,
  output logic         head_empty,
  input  logic         head_take,
  input  logic         completion_pending,

  output logic         busy
);

  typedef struct packed {
    logic [2:0] thread;
    logic       last;
    logic       empty;
  } entry_tag_t;

  // ==========================================================================
  // Staging FIFO
  // ==========================================================================
  logic [1:0][255:0]     stage_data;
  entry_tag_t [1:0]      stage_tag;
  logic                  stage_write_slot;
  logic                  stage_read_slot;
  logic [255:0]          stage_head_row;
  entry_tag_t            stage_head_tag;

  assign stage_head_row = stage_data[stage_read_slot];
  assign stage_head_tag = stage_tag[stage_read_slot];

  // ==========================================================================
  // Queue macro
  // ==========================================================================
  entry_tag_t [63:0] queue_tag;
  logic [5:0]        queue_write_address;
  logic [5:0]        queue_read_address;
  logic [6:0]        queue_count;
  logic [255:0]      queue_read_data;
  logic              macro_head_valid;
  logic              macro_head_fresh;
  entry_tag_t        macro_head_tag;
  logic              last_was_write;
  logic              queue_idle;
  logic              bypass_take;
  logic              macro_take;
  logic              reread;
  logic              want_read;
  logic              read_next;
  logic              last_leaves;
  logic              want_write;
  logic              do_read;
  logic              do_write;

  // An entry bypasses the macro only while the macro holds none before it
  assign queue_idle  = (queue_count == 7'd0) & ~macro_head_valid;
  assign bypass_take = head_take & ~macro_head_valid;
  assign macro_take  = head_take & macro_head_valid;

  // Read data is valid only in the cycle after the read, so a head that is
  // not taken then is read again.
  assign reread     = macro_head_valid & ~macro_take;
  assign read_next  = (queue_count != 7'd0) & (~macro_head_valid | macro_take);
  assign want_read  = reread | read_next;
  assign last_leaves = macro_take & (queue_count == 7'd0);
  // A head that waits keeps its row in the macro, so it counts as an entry.
  // A full FIFO waits rather than pass through an empty queue while a thread
  // end holds the scatter writer for its completion. No row is written in
  // the cycle in which the last entry leaves, so that the next row bypasses
  // the macro.
  assign want_write = (stage_count != 2'd0) & ~bypass_take & ~last_leaves
                    & (~queue_idle | ((stage_count == 2'd2) & ~completion_pending))
                    & (queue_count + 7'(macro_head_valid) != 7'd64);

  // Single port. While the scatter writer takes a row from the macro every
  // cycle, the macro is read every cycle and new rows wait in the staging
  // FIFO, so a backlog drains at one row a cycle. While the head waits, it
  // is read again in turn with writes.
  assign do_write = want_write & ~read_next & (~reread | ~last_was_write);
  assign do_read  = want_read & ~do_write;

  assign stage_pop = bypass_take | do_write;

  ixe_sram_64x256 u_sram (
    .clk          (compact_clock),
    .scan_en      (scan_en),
    .chip_enable  (do_write | do_read),
    .write_enable (do_write),
    .address      (do_write ? queue_write_address : reread ? queue_read_address - 6'd1 : queue_read_address),
    .write_data   (stage_head_row),
    .read_data    (queue_read_data)
  );

  always_ff @(posedge compact_clock) begin
    if (stage_write) begin
      stage_data[stage_write_slot] <= stage_row;
      stage_tag[stage_write_slot]  <= '{thread: stage_thread, last: stage_end, empty: stage_empty};
    end

    if (do_write)
      queue_tag[queue_write_address] <= stage_head_tag;

    if (do_read && !reread)
      macro_head_tag <= queue_tag[queue_read_address];

    if (reset) begin
      stage_count         <= '0;
      stage_write_slot    <= 1'b0;
      stage_read_slot     <= 1'b0;
      queue_write_address <= '0;
      queue_read_address  <= '0;
      queue_count         <= '0;
      macro_head_valid    <= 1'b0;
      macro_head_fresh    <= 1'b0;
      last_was_write      <= 1'b0;
    end else begin
      stage_count <= stage_count + 2'(stage_write) - 2'(stage_pop);
      if (stage_write)
        stage_write_slot <= ~stage_write_slot;
      if (stage_pop)
        stage_read_slot <= ~stage_read_slot;

      if (do_write)
        queue_write_address <= queue_write_address + 6'd1;
      if (do_read && !reread)
        queue_read_address <= queue_read_address + 6'd1;
      queue_count <= queue_count + 7'(do_write) - 7'(do_read & ~reread);

      if (do_read)
        macro_head_valid <= 1'b1;
      else if (macro_take)
        macro_head_valid <= 1'b0;
      macro_head_fresh <= do_read;

      if (do_write || do_read)
        last_was_write <= do_write;
    end
  end

  // The checks start at the first reset, because the state before it is
  // random in simulation and the reset stage may still read low.
  logic reset_seen = 1'b0;

  always_ff @(posedge compact_clock) begin
    if (reset)
      reset_seen <= 1'b1;
    if (reset_seen && !reset) begin
      assert (!(do_write && do_read))
        else $error("output queue macro written and read in one cycle");
      assert (!do_write || queue_count + 7'(macro_head_valid) != 7'd64)
        else $error("output queue written while full");
      assert (!stage_write || stage_count != 2'd2)
        else $error("staging FIFO written while full");
      assert (!do_write || !queue_idle || (stage_count == 2'd2 && !completion_pending))
        else $error("row written into the empty output queue while the staging FIFO had room");
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================
  assign head_valid  = (macro_head_valid & macro_head_fresh) | (queue_idle & (stage_count != 2'd0));
  assign head_row    = macro_head_valid ? queue_read_data : stage_head_row;
  assign head_thread = macro_head_valid ? macro_head_tag.thread : stage_head_tag.thread;
  assign head_end    = macro_head_valid ? macro_head_tag.last : stage_head_tag.last;
  assign head_empty  = macro_head_valid ? macro_head_tag.empty : stage_head_tag.empty;

  assign busy = (stage_count != 2'd0) | (queue_count != 7'd0) | macro_head_valid;

endmodule
