// ============================================================================
// ixe_thread_ctl.sv : thread contexts, descriptor intake and scheduler
// ============================================================================

module ixe_thread_ctl #(
  parameter int BLOCK_WIDTH = 8
) (
  input  logic             clock,
  input  logic             engine_clock,
  input  logic             reset,
  input  logic             port_clear,

  input  logic             disp_valid,
  output logic             disp_ready,
  input  logic [63:0]      disp_data,
  input  logic [3:0]       cfg_thread_limit,

  input  logic             drain,
  input  logic [7:0]       present_a,
  input  logic [7:0]       present_b,
  input  logic [7:0]       reads_idle,
  input  logic [1:0]       blocked_a,
  input  logic [1:0]       blocked_b,
  input  logic [1:0]       waiting_a,
  input  logic [1:0]       waiting_b,
  input  logic             reserve_low,

  input  logic             hold,
  input  logic             update_valid,
  input  logic [2:0]       update_thread,
  input  logic             update_end,
  input  logic             advance_a,
  input  logic             advance_b,

  input  logic [1:0]       credit_return,
  input  logic             entry_taken,
  input  logic             done_taken,
  input  logic [2:0]       done_taken_thread,

  output logic             issue_valid,
  output logic             issue_flush,
  output logic [2:0]       issue_thread,
  output logic [14:0]      issue_pointer_a,
  output logic [14:0]      issue_pointer_b,
  output logic [3:0]       issue_count_a,
  output logic [3:0]       issue_count_b,
  output logic             issue_last_a,
  output logic             issue_last_b,

  output logic             start_valid,
  output logic [2:0]       start_thread,
  output logic [27:0]      start_address_a,
  output logic [13:0]      start_beats_a,
  output logic [27:0]      start_address_b,
  output logic [13:0]      start_beats_b,

  output logic [7:0]       active,
  output logic [7:0]       ended,
  output logic [7:0]       generation,
  output logic [7:0][15:0] tag,
  output logic [7:0][27:0] result_base,
  output logic [7:0][15:0] capacity,

  output logic             wake
);

  localparam int LANE_BITS = $clog2(BLOCK_WIDTH);
  localparam int HALF_BITS = 3 - LANE_BITS;
  localparam logic [6:0] CREDIT_LIMIT = 7'd66;

  // ==========================================================================
  // Dispatch buffer
  // ==========================================================================
  logic [1:0][63:0] buffer_data;
  logic             buffer_write_slot;
  logic             buffer_read_slot;
  logic [1:0]       buffer_count;
  logic [1:0]       buffer_count_next;
  logic             buffer_push;
  logic             buffer_pop;
  logic [63:0]      head;
  logic             head_valid;

  assign buffer_push       = disp_valid & disp_ready;
  assign buffer_count_next = buffer_count + 2'(buffer_push) - 2'(buffer_pop);
  assign head              = buffer_data[buffer_read_slot];
  assign head_valid        = buffer_count != 2'd0;

  always_ff @(posedge clock) begin
    if (buffer_push)
      buffer_data[buffer_write_slot] <= disp_data;

    if (reset) begin
      buffer_count      <= '0;
      buffer_write_slot <= 1'b0;
      buffer_read_slot  <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      if (buffer_push)
        buffer_write_slot <= ~buffer_write_slot;
      if (buffer_pop)
        buffer_read_slot <= ~buffer_read_slot;
    end

    if (port_clear)
      disp_ready <= 1'b0;
    else
      disp_ready <= buffer_count_next != 2'd2;
  end

  // ==========================================================================
  // Thread limit
  // ==========================================================================
  logic [3:0] limit_setting;
  logic [3:0] limit;
  logic [3:0] limit_next;
  logic [3:0] running;

  always_ff @(posedge clock) begin
    limit_setting <= cfg_thread_limit;
  end

  assign limit      = (limit_setting == 4'd0 || limit_setting > 4'd8) ? 4'd8 : limit_setting;
  assign limit_next = (cfg_thread_limit == 4'd0 || cfg_thread_limit > 4'd8) ? 4'd8 : cfg_thread_limit;

  always_comb begin
    running = '0;
    for (int t = 0; t < 8; t++)
      running = running + 4'(active[t]);
  end

  // ==========================================================================
  // Descriptor intake
  // ==========================================================================
  logic [1:0]  beat_index;
  logic [15:0] pending_tag;
  logic [27:0] pending_result;
  logic [27:0] pending_address_a;
  logic [15:0] pending_length_a;
  logic [15:0] pending_capacity;
  logic [27:0] pending_address_b;
  logic [15:0] pending_length_b;
  logic        empty_list;
  logic [7:0]  free;
  logic [2:0]  lowest_free;
  logic        any_free;
  logic [2:0]  free_thread;
  logic        allocate;

  assign empty_list = pending_length_a == 16'd0 || pending_length_b == 16'd0;

  always_comb begin
    for (int t = 0; t < 8; t++)
      free[t] = ~active[t] & (4'(t) < limit);
  end

  // lowest free context
  always_comb begin
    lowest_free = '0;
    for (int t = 7; t >= 0; t--)
      if (free[t])
        lowest_free = 3'(t);
  end

  // The choice of context is registered. Allocations are at least four
  // cycles apart, so it never names a context that was just taken. The
  // running threads are counted against the limit that the setting register
  // holds in the next cycle, so that a lower limit stops the very next
  // allocation.
  always_ff @(posedge engine_clock) begin
    any_free    <= (|free) & (running < limit_next);
    free_thread <= lowest_free;
  end

  // The three beats are taken first and the context is allocated from the
  // registered descriptor in a fourth step.
  assign allocate   = (beat_index == 2'd3) & any_free & ~drain & ~reset;
  assign buffer_pop = head_valid & ~reset & (beat_index != 2'd3);

  always_ff @(posedge engine_clock) begin
    if (reset)
      beat_index <= '0;
    else if (buffer_pop || allocate)
      beat_index <= beat_index + 2'd1;

    if (buffer_pop && beat_index == 2'd0) begin
      pending_tag    <= head[55:40];
      pending_result <= head[27:0];
    end

    if (buffer_pop && beat_index == 2'd1) begin
      pending_address_a <= head[59:32];
      pending_length_a  <= head[31:16];
      pending_capacity  <= head[15:0];
    end

    if (buffer_pop && beat_index == 2'd2) begin
      pending_address_b <= head[59:32];
      pending_length_b  <= head[31:16];
    end
  end

  // thread start, registered for fetch, compaction and scatter
  always_ff @(posedge engine_clock) begin
    if (reset)
      start_valid <= 1'b0;
    else
      start_valid <= allocate;

    if (allocate) begin
      start_thread    <= free_thread;
      start_address_a <= pending_address_a;
      start_address_b <= pending_address_b;
      start_beats_a   <= empty_list ? 14'd0 : 14'((17'(pending_length_a) + 17'd7) >> 3);
      start_beats_b   <= empty_list ? 14'd0 : 14'((17'(pending_length_b) + 17'd7) >> 3);
    end
  end

  // ==========================================================================
  // Context state
  // ==========================================================================
  logic [7:0]       completed;
  logic [7:0]       flush_pending;
  logic [7:0]       in_compare;
  logic [7:0][14:0] pointer_a;
  logic [7:0][14:0] pointer_b;
  logic [7:0][14:0] remaining_a;
  logic [7:0][14:0] remaining_b;
  logic [7:0]       last_a;
  logic [7:0]       last_b;
  logic [7:0][2:0]  tail_a;
  logic [7:0][2:0]  tail_b;
  logic             issue;
  logic [2:0]       pick;

  // active and completed flags stay on the ungated clock
  always_ff @(posedge clock) begin
    if (reset) begin
      active    <= '0;
      completed <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (allocate && free_thread == 3'(t))
          active[t] <= 1'b1;
        else if (completed[t] && reads_idle[t])
          active[t] <= 1'b0;

        if (done_taken && done_taken_thread == 3'(t))
          completed[t] <= 1'b1;
        else if (completed[t] && reads_idle[t])
          completed[t] <= 1'b0;
      end
    end
  end

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      ended         <= '0;
      flush_pending <= '0;
      in_compare    <= '0;
      generation    <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (allocate && free_thread == 3'(t)) begin
          ended[t]         <= empty_list;
          flush_pending[t] <= empty_list;
          in_compare[t]    <= 1'b0;
          generation[t]    <= ~generation[t];
        end else begin
          if (issue && pick == 3'(t)) begin
            in_compare[t]    <= 1'b1;
            flush_pending[t] <= 1'b0;
          end
          if (update_valid && update_thread == 3'(t)) begin
            in_compare[t] <= 1'b0;
            if (update_end)
              ended[t] <= 1'b1;
          end
        end
      end
    end

    for (int t = 0; t < 8; t++) begin
      if (allocate && free_thread == 3'(t)) begin
        tag[t]         <= pending_tag;
        result_base[t] <= pending_result;
        capacity[t]    <= pending_capacity;
        pointer_a[t]   <= '0;
        pointer_b[t]   <= '0;
        remaining_a[t] <= 15'((pending_length_a - 16'd1) >> LANE_BITS);
        remaining_b[t] <= 15'((pending_length_b - 16'd1) >> LANE_BITS);
        last_a[t]      <= pending_length_a <= 16'(BLOCK_WIDTH);
        last_b[t]      <= pending_length_b <= 16'(BLOCK_WIDTH);
        tail_a[t]      <= 3'(pending_length_a & 16'(BLOCK_WIDTH - 1));
        tail_b[t]      <= 3'(pending_length_b & 16'(BLOCK_WIDTH - 1));
      end else if (update_valid && update_thread == 3'(t)) begin
        if (advance_a) begin
          pointer_a[t]   <= pointer_a[t] + 15'd1;
          remaining_a[t] <= remaining_a[t] - 15'd1;
          last_a[t]      <= remaining_a[t] == 15'd1;
        end
        if (advance_b) begin
          pointer_b[t]   <= pointer_b[t] + 15'd1;
          remaining_b[t] <= remaining_b[t] - 15'd1;
          last_b[t]      <= remaining_b[t] == 15'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Scheduler
  // ==========================================================================
  logic [7:0] ready;
  logic [7:0] ready_upper;
  logic [7:0] clear;
  logic [7:0] clear_upper;
  logic [2:0] pick_upper;
  logic [2:0] pick_any;
  logic [2:0] clear_pick_upper;
  logic [2:0] clear_pick_any;
  logic [7:0] alternate;
  logic [7:0] alternate_upper;
  logic [7:0] clear_alternate;
  logic [7:0] clear_alternate_upper;
  logic [2:0] alternate_pick_upper;
  logic [2:0] alternate_pick_any;
  logic [2:0] clear_alternate_pick_upper;
  logic [2:0] clear_alternate_pick_any;
  logic [2:0] rr_pointer;
  logic       last_macro;
  logic [6:0] credits;
  logic [6:0] fill_count;
  logic       filled;

  // Start-up fill
  // Dense threads consume a beat a cycle, which is all that the read port
  // delivers, so the windows gain a reserve only while the compare waits.
  // Once the engine has had no thread, its compares wait FILL_CYCLES for the
  // reserve. Threads with an empty list need no data and do not wait.
  localparam int FILL_CYCLES = 96;

  always_ff @(posedge clock) begin
    if (reset || !(|active))
      fill_count <= '0;
    else if (!filled)
      fill_count <= fill_count + 7'd1;
  end

  assign filled = fill_count == 7'(FILL_CYCLES);

  // Refill at thread ends
  // A last beat with one block and a refused response each cost the reserve
  // a beat, and nothing else restores it while threads keep running. At a
  // thread end with the reserve low and at least five threads holding data,
  // the compare waits one cycle, in which the read port adds a beat. At
  // width 8 a dense compare takes a beat of each list, so the windows hold
  // no reserve to restore. A starting thread is not counted, since its beat
  // counts are cleared in that cycle.
  logic [3:0] supplied;
  logic       refill;

  always_comb begin
    supplied = '0;
    for (int t = 0; t < 8; t++)
      supplied = supplied + 4'(active[t] & ~ended[t] & ~(start_valid & (start_thread == 3'(t))) & present_a[t] & present_b[t]);
  end

  always_ff @(posedge engine_clock) begin
    if (reset)
      refill <= 1'b0;
    else
      refill <= (BLOCK_WIDTH == 4) & update_valid & update_end & reserve_low & (supplied >= 4'd5);
  end

  // A thread waits while a held window beat needs the macro of its next read.
  // It also waits in its start cycle, when the window counts in fetch still
  // belong to the previous thread of the context.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      ready[t] = active[t] & ~in_compare[t] & ~(start_valid & (start_thread == 3'(t)))
               & (flush_pending[t]
                  | (filled & ~ended[t] & present_a[t] & present_b[t]
                     & ~blocked_a[pointer_a[t][HALF_BITS]]
                     & ~blocked_b[pointer_b[t][HALF_BITS]]));
      ready_upper[t] = ready[t] & (3'(t) >= rr_pointer);
      clear[t]       = ready[t] & ~waiting_a[pointer_a[t][HALF_BITS]] & ~waiting_b[pointer_b[t][HALF_BITS]];
      clear_upper[t] = clear[t] & (3'(t) >= rr_pointer);
      alternate[t]       = (BLOCK_WIDTH == 4) & ready[t] & (pointer_a[t][HALF_BITS] != last_macro);
      alternate_upper[t] = alternate[t] & (3'(t) >= rr_pointer);
      clear_alternate[t]       = clear[t] & alternate[t];
      clear_alternate_upper[t] = clear_alternate[t] & (3'(t) >= rr_pointer);
    end
  end

  always_comb begin
    pick_upper = '0;
    pick_any   = '0;
    for (int t = 7; t >= 0; t--) begin
      if (ready_upper[t])
        pick_upper = 3'(t);
      if (ready[t])
        pick_any = 3'(t);
    end

    clear_pick_upper = '0;
    clear_pick_any   = '0;
    for (int t = 7; t >= 0; t--) begin
      if (clear_upper[t])
        clear_pick_upper = 3'(t);
      if (clear[t])
        clear_pick_any = 3'(t);
    end

    alternate_pick_upper = '0;
    alternate_pick_any   = '0;
    for (int t = 7; t >= 0; t--) begin
      if (alternate_upper[t])
        alternate_pick_upper = 3'(t);
      if (alternate[t])
        alternate_pick_any = 3'(t);
    end

    clear_alternate_pick_upper = '0;
    clear_alternate_pick_any   = '0;
    for (int t = 7; t >= 0; t--) begin
      if (clear_alternate_upper[t])
        clear_alternate_pick_upper = 3'(t);
      if (clear_alternate[t])
        clear_alternate_pick_any = 3'(t);
    end
  end

  // Three entries of credit cover the worst final compare of a thread
  // A thread whose reads would meet a buffered beat's macro goes only when
  // no other thread is ready, so the beat can be written in the next cycle.
  // Among the rest, a thread whose next list A read is in the other macro
  // than the last compare's goes first. Reads that alternate leave each
  // macro free for writes every other cycle, and threads that run in step
  // are moved apart. At width 8 a dense compare takes a beat of each list,
  // and alternation there kept short threads in step, so it is left out.
  assign pick  = (|clear_alternate_upper) ? clear_alternate_pick_upper
               : (|clear_alternate)       ? clear_alternate_pick_any
               : (|clear_upper)           ? clear_pick_upper
               : (|clear)                 ? clear_pick_any
               : (|alternate_upper)       ? alternate_pick_upper
               : (|alternate)             ? alternate_pick_any
               : (|ready_upper)           ? pick_upper
               : pick_any;
  assign issue = (|ready) & ~hold & ~refill & (credits >= 7'd3) & ~reset;

  always_ff @(posedge engine_clock) begin
    if (reset) begin
      rr_pointer <= '0;
      last_macro <= 1'b0;
      credits    <= CREDIT_LIMIT;
    end else begin
      if (issue) begin
        rr_pointer <= pick + 3'd1;
        last_macro <= pointer_a[pick][HALF_BITS];
      end
      credits <= credits - (issue ? 7'd3 : 7'd0) + 7'(credit_return) + 7'(entry_taken);
    end
  end

  // ==========================================================================
  // Issue stage (C0)
  // ==========================================================================
  always_ff @(posedge engine_clock) begin
    if (reset)
      issue_valid <= 1'b0;
    else if (!hold)
      issue_valid <= issue;

    if (issue) begin
      issue_thread    <= pick;
      issue_flush     <= flush_pending[pick];
      issue_pointer_a <= pointer_a[pick];
      issue_pointer_b <= pointer_b[pick];
      issue_last_a    <= last_a[pick];
      issue_last_b    <= last_b[pick];
      issue_count_a   <= (last_a[pick] && tail_a[pick] != 3'd0) ? {1'b0, tail_a[pick]} : 4'(BLOCK_WIDTH);
      issue_count_b   <= (last_b[pick] && tail_b[pick] != 3'd0) ? {1'b0, tail_b[pick]} : 4'(BLOCK_WIDTH);
    end
  end

  assign wake = head_valid | (beat_index != 2'd0) | start_valid | issue_valid;

endmodule
