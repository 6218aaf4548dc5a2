// ============================================================================
// ixe_fetch.sv : list read requests, response buffer and window fill
// ============================================================================

module ixe_fetch #(
  parameter int URGENT_BEATS = 8
) (
  input  logic             clock,
  input  logic             fetch_clock,
  input  logic             reset,
  input  logic             port_clear,

  output logic             bank_rd_req_valid,
  input  logic             bank_rd_req_ready,
  output logic [27:0]      bank_rd_req_addr,
  input  logic             bank_rd_rsp_valid,
  output logic             bank_rd_rsp_ready,
  input  logic [255:0]     bank_rd_rsp_data,

  input  logic             start_valid,
  input  logic [2:0]       start_thread,
  input  logic [27:0]      start_address_a,
  input  logic [13:0]      start_beats_a,
  input  logic [27:0]      start_address_b,
  input  logic [13:0]      start_beats_b,
  input  logic [7:0]       active,
  input  logic [7:0]       ended,
  input  logic [7:0]       generation,

  input  logic [2:0]       consume_thread,
  input  logic             consume_a,
  input  logic             consume_b,

  input  logic             read_a_enable,
  input  logic             read_a_macro,
  input  logic             read_b_enable,
  input  logic             read_b_macro,

  output logic             write_a_enable,
  output logic             write_a_macro,
  output logic [5:0]       write_a_row,
  output logic [255:0]     write_a_data,
  output logic             write_b_enable,
  output logic             write_b_macro,
  output logic [5:0]       write_b_row,
  output logic [255:0]     write_b_data,

  output logic [7:0]       present_a,
  output logic [7:0]       present_b,
  output logic [7:0]       reads_idle,
  output logic [1:0]       blocked_a,
  output logic [1:0]       blocked_b,
  output logic [1:0]       waiting_a,
  output logic [1:0]       waiting_b,
  output logic             reserve_low,
  output logic             drain,
  output logic             busy
);

  // Streams are numbered {thread, list}, list 0 for A and 1 for B.

  // The engine must take one beat a cycle while dense threads compare. Beats
  // that wait for a window macro that the compare reads are held in five
  // entries, and the scheduler steers reads away from their macros.
  localparam int ENTRIES    = 5;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int WAIT_BITS  = 3;
  localparam int WAIT_BLOCK = 7;
  localparam int PRESSURE   = 5;

  // ==========================================================================
  // Stream state
  // ==========================================================================
  logic [15:0][27:0] next_address;
  logic [15:0][13:0] remaining;
  logic [15:0]       requesting;
  logic [15:0][4:0]  occupancy;
  logic [15:0][4:0]  present;
  logic [15:0][3:0]  arrival_slot;
  logic [7:0][6:0]   in_flight;
  logic [15:0]       young;
  logic [15:0][3:0]  request_count;
  logic [15:0]       ahead;

  // ==========================================================================
  // Request selection
  // ==========================================================================
  logic [15:0] eligible;
  logic [15:0] eligible_upper;
  logic [15:0] urgent;
  logic [15:0] urgent_upper;
  logic [3:0]  urgent_pick_upper;
  logic [3:0]  urgent_pick_any;
  logic [3:0]  pick_upper;
  logic [3:0]  pick_any;
  logic [3:0]  pick;
  logic [3:0]  rr_pointer;
  logic        request;
  logic [6:0]  tag_count;
  logic        request_skid_valid;

  // A slot is reserved at request time, so a window never holds more than
  // sixteen beats counting those still in flight. Streams with fewer than
  // URGENT_BEATS beats go first, so that the reserve is spread over every
  // thread and none runs dry while others hold full windows. A stream's
  // first 16 requests are urgent too, so that they keep their round-robin
  // turn. URGENT_BEATS of 0 leaves plain round robin.
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      eligible[c] = requesting[c] & active[c / 2] & ~ended[c / 2] & (occupancy[c] != 5'd16);
      eligible_upper[c] = eligible[c] & (4'(c) >= rr_pointer);
      urgent[c] = (URGENT_BEATS > 0) & eligible[c] & (young[c] | (occupancy[c] < 5'(URGENT_BEATS)));
      urgent_upper[c] = urgent[c] & (4'(c) >= rr_pointer);
    end
  end

  always_comb begin
    pick_upper = '0;
    pick_any   = '0;
    for (int c = 15; c >= 0; c--) begin
      if (eligible_upper[c])
        pick_upper = 4'(c);
      if (eligible[c])
        pick_any = 4'(c);
    end
  end

  always_comb begin
    urgent_pick_upper = '0;
    urgent_pick_any   = '0;
    for (int c = 15; c >= 0; c--) begin
      if (urgent_upper[c])
        urgent_pick_upper = 4'(c);
      if (urgent[c])
        urgent_pick_any = 4'(c);
    end
  end

  assign pick    = (|urgent_upper)   ? urgent_pick_upper
                 : (|urgent)         ? urgent_pick_any
                 : (|eligible_upper) ? pick_upper
                 : pick_any;
  assign request = (|eligible) & ~drain & ~request_skid_valid & (tag_count != 7'd64) & ~reset;

  always_ff @(posedge fetch_clock) begin
    if (reset)
      rr_pointer <= '0;
    else if (request)
      rr_pointer <= pick + 4'd1;
  end

  // ==========================================================================
  // Request port
  // ==========================================================================
  // bank_rd_req_ready only enables the output register. A request that meets
  // a stalled port waits in the skid register behind it.
  logic        request_advance;
  logic [27:0] request_skid_address;

  assign request_advance = ~bank_rd_req_valid | bank_rd_req_ready;

  always_ff @(posedge clock) begin
    if (request)
      request_skid_address <= next_address[pick];

    if (request_advance && (request_skid_valid || request))
      bank_rd_req_addr <= request_skid_valid ? request_skid_address : next_address[pick];

    if (port_clear) begin
      bank_rd_req_valid  <= 1'b0;
      request_skid_valid <= 1'b0;
    end else begin
      if (request_advance)
        bank_rd_req_valid <= request_skid_valid | request;
      request_skid_valid <= ~request_advance & (request_skid_valid | request);
    end
  end

  // ==========================================================================
  // Tag FIFO
  // ==========================================================================
  logic [63:0][4:0] tag_fifo;
  logic [5:0]       tag_write;
  logic [5:0]       tag_read;
  logic [5:0]       tag_read_next;
  logic [4:0]       tag_new;
  logic [4:0]       tag_head;
  logic             arrival;
  logic             arrival_pop;

  assign tag_new       = {pick, generation[pick[3:1]]};
  assign tag_read_next = tag_read + 6'(arrival_pop);

  // The head is read a cycle ahead into a register, which keeps the 64-way
  // read out of the arrival path. While the FIFO is empty after this cycle's
  // arrival, the register follows the tag being requested, since that tag
  // is the next head if the request is made.
  always_ff @(posedge fetch_clock) begin
    if (request)
      tag_fifo[tag_write] <= tag_new;

    if (tag_count == 7'(arrival_pop))
      tag_head <= tag_new;
    else
      tag_head <= tag_fifo[tag_read_next];

    if (reset) begin
      tag_write <= '0;
      tag_read  <= '0;
      tag_count <= '0;
    end else begin
      if (request)
        tag_write <= tag_write + 6'd1;
      if (arrival_pop)
        tag_read <= tag_read + 6'd1;
      tag_count <= tag_count + 7'(request) - 7'(arrival_pop);
    end
  end

  // ==========================================================================
  // Response input
  // ==========================================================================
  logic         response_valid;
  logic         response_seen;
  logic [255:0] response_data;

  always_ff @(posedge clock) begin
    if (bank_rd_rsp_valid && bank_rd_rsp_ready)
      response_data <= bank_rd_rsp_data;

    if (reset) begin
      response_valid <= 1'b0;
      response_seen  <= 1'b0;
    end else begin
      response_valid <= (bank_rd_rsp_valid & bank_rd_rsp_ready) | arrival_hold;
      response_seen  <= bank_rd_rsp_ready;
    end
  end

  // ==========================================================================
  // Post-reset drain
  // ==========================================================================
  // Responses to requests from before the reset may still come. Every beat is
  // taken and dropped until 64 cycles in a row pass without one.
  logic [5:0] quiet_count;

  always_ff @(posedge fetch_clock) begin
    if (reset) begin
      drain       <= 1'b1;
      quiet_count <= '0;
    end else if (drain) begin
      if (response_valid)
        quiet_count <= '0;
      else if (response_seen) begin
        quiet_count <= quiet_count + 6'd1;
        if (quiet_count == 6'd63)
          drain <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Arrival
  // ==========================================================================
  logic [3:0] arrival_stream;
  logic [2:0] arrival_thread;
  logic       arrival_keep;
  logic       arrival_drop;
  logic       arrival_hold;

  assign arrival        = response_valid & ~drain & (tag_count != 7'd0);
  assign arrival_stream = tag_head[4:1];
  assign arrival_thread = tag_head[4:2];
  assign arrival_keep   = arrival & (tag_head[0] == generation[arrival_thread])
                        & active[arrival_thread] & ~ended[arrival_thread];
  assign arrival_drop   = arrival & ~arrival_keep;

  // ==========================================================================
  // Response buffer
  // ==========================================================================
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][255:0] entry_data;
  logic [ENTRIES-1:0][3:0]   entry_stream;
  logic [ENTRIES-1:0][3:0]   entry_slot;
  logic [ENTRIES-1:0][WAIT_BITS-1:0]   entry_wait;
  logic [ENTRIES-1:0][ENTRIES-1:0]   older;
  logic [ENTRIES-1:0]        entry_dead;
  logic [ENTRIES-1:0]        entry_skip;
  logic [1:0][ENTRIES-1:0]   entry_candidate;
  logic [1:0][ENTRIES-1:0]   entry_select;
  logic [ENTRIES-1:0]        entry_removed;
  logic [ENTRIES-1:0]        free_entry;
  logic [INDEX_BITS-1:0]        free_index;
  logic [1:0]        removal;
  logic [1:0]        write;
  logic [1:0]        write_from_buffer;
  logic [1:0]        write_ahead;
  logic [1:0]        removal_skip;
  logic [1:0][3:0]   write_stream;
  logic [1:0][3:0]   write_slot;
  logic [1:0][255:0] write_beat;
  logic [1:0][3:0]   removal_stream;
  logic [1:0][3:0]   removal_slot;
  logic [1:0][255:0] removal_data;
  logic              arrival_behind;
  logic              arrival_skip;
  logic              arrival_macro_busy;
  logic              arrival_direct;
  logic              arrival_push;
  logic              arrival_retire;
  logic [3:0]        arrival_write_slot;
  logic [INDEX_BITS:0]        buffer_count;
  logic [INDEX_BITS:0]        buffer_count_next;

  // Each list has its own write path, so a cycle can fill one macro of each
  // window. A beat waits behind a read of its target macro. It may pass one
  // waiting beat of its own stream, whose slot is in the other macro, and
  // counts as present once that beat is written. Threads that compare in
  // step read one macro for eight cycles, and without the pass a stream's
  // later beats fill the buffer behind its first beat for that macro.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic macro_busy;
      logic [1:0] behind;

      entry_dead[i] = ~active[entry_stream[i][3:1]] | ended[entry_stream[i][3:1]];
      macro_busy = entry_stream[i][0] ? (read_b_enable & (read_b_macro == entry_slot[i][0]))
                                      : (read_a_enable & (read_a_macro == entry_slot[i][0]));
      behind = '0;
      for (int j = 0; j < ENTRIES; j++)
        if (j != i && entry_valid[j] && older[j][i] && entry_stream[j] == entry_stream[i])
          behind = (behind == 2'd0) ? 2'd1 : 2'd2;
      entry_skip[i] = behind == 2'd1;
      for (int list = 0; list < 2; list++)
        entry_candidate[list][i] = entry_valid[i] & (entry_stream[i][0] == list[0])
                                 & (entry_dead[i] | (~macro_busy & ((behind == 2'd0)
                                                                    | (entry_skip[i] & ~ahead[entry_stream[i]]))));
    end
  end

  // oldest candidate of each list
  always_comb begin
    for (int list = 0; list < 2; list++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_select[list][i] = entry_candidate[list][i];
        for (int j = 0; j < ENTRIES; j++)
          if (j != i && entry_candidate[list][j] && older[j][i])
            entry_select[list][i] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      removal_stream[list] = '0;
      removal_slot[list]   = '0;
      removal_data[list]   = '0;
      write_from_buffer[list] = 1'b0;
      removal_skip[list]      = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_select[list][i]) begin
          removal_stream[list]    = removal_stream[list] | entry_stream[i];
          removal_slot[list]      = removal_slot[list] | entry_slot[i];
          removal_data[list]      = removal_data[list] | entry_data[i];
          write_from_buffer[list] = write_from_buffer[list] | ~entry_dead[i];
          removal_skip[list]      = removal_skip[list] | entry_skip[i];
        end
      end
      removal[list] = |entry_select[list];
    end
  end

  assign entry_removed = entry_select[0] | entry_select[1];

  // A new beat goes straight to its window when its macro is not read, no
  // older beat of its own stream holds it back and no buffered beat takes its
  // list's write path. Buffered beats go first, so that none waits behind a run of
  // new beats whose macro is free. While every entry is taken, the new beat
  // stays in the input register and keeps its tag until an entry is free.
  always_comb begin
    logic [1:0] count;

    count = '0;
    for (int j = 0; j < ENTRIES; j++)
      if (entry_valid[j] && entry_stream[j] == arrival_stream)
        count = (count == 2'd0) ? 2'd1 : 2'd2;
    arrival_skip   = (count == 2'd1) & ~ahead[arrival_stream];
    arrival_behind = (count != 2'd0) & ~arrival_skip;
  end

  assign arrival_write_slot = arrival_slot[arrival_stream];
  assign arrival_macro_busy = arrival_stream[0] ? (read_b_enable & (read_b_macro == arrival_write_slot[0]))
                                                : (read_a_enable & (read_a_macro == arrival_write_slot[0]));
  assign arrival_hold       = arrival_keep & (&entry_valid);
  assign arrival_direct     = arrival_keep & ~arrival_hold & ~arrival_behind & ~arrival_macro_busy & ~removal[arrival_stream[0]];
  assign arrival_pop        = arrival & ~arrival_hold;
  assign arrival_push       = arrival_keep & ~arrival_direct & ~arrival_hold;
  assign arrival_retire     = arrival_drop | arrival_direct;

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      write_stream[list] = removal_stream[list];
      write_slot[list]   = removal_slot[list];
      write_beat[list]   = removal_data[list];
      write[list]        = write_from_buffer[list];
      write_ahead[list]  = write_from_buffer[list] & removal_skip[list];
      if (arrival_direct && arrival_stream[0] == list[0]) begin
        write_stream[list] = arrival_stream;
        write_slot[list]   = arrival_write_slot;
        write_beat[list]   = response_data;
        write[list]        = 1'b1;
        write_ahead[list]  = arrival_skip;
      end
    end
  end

  assign write_a_enable = write[0];
  assign write_a_macro  = write_slot[0][0];
  assign write_a_row    = {write_stream[0][3:1], write_slot[0][3:1]};
  assign write_a_data   = write_beat[0];
  assign write_b_enable = write[1];
  assign write_b_macro  = write_slot[1][0];
  assign write_b_row    = {write_stream[1][3:1], write_slot[1][3:1]};
  assign write_b_data   = write_beat[1];

  always_comb begin
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (!entry_valid[i])
        free_index = INDEX_BITS'(i);
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      free_entry[i] = arrival_push & (free_index == INDEX_BITS'(i));
  end

  always_ff @(posedge fetch_clock) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (free_entry[i]) begin
        entry_data[i]       <= response_data;
        entry_stream[i]     <= arrival_stream;
        entry_slot[i]       <= arrival_write_slot;
      end
    end

    if (reset) begin
      entry_valid <= '0;
      entry_wait  <= '0;
      older       <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (free_entry[i]) begin
          entry_valid[i] <= 1'b1;
          entry_wait[i]  <= '0;
          for (int j = 0; j < ENTRIES; j++) begin
            older[i][j] <= 1'b0;
            older[j][i] <= (j != i) & entry_valid[j] & ~entry_removed[j];
          end
        end else if (entry_removed[i]) begin
          entry_valid[i] <= 1'b0;
        end else if (entry_valid[i] && entry_wait[i] == WAIT_BITS'(WAIT_BLOCK)) begin
          entry_wait[i] <= WAIT_BITS'(WAIT_BLOCK - 1);
        end else if (entry_valid[i]) begin
          entry_wait[i] <= entry_wait[i] + 1'b1;
        end
      end
    end
  end

  // A beat whose count reaches WAIT_BLOCK keeps the next pick off its macro,
  // and its count steps back one, so that it blocks every other pick until
  // it is written. While the buffer is full, the oldest waiting beat of each
  // list blocks too, which ends a fall of bank_rd_rsp_ready within two
  // cycles. Blocking only one macro of a window lets threads that read the
  // other macro go on, so threads that run in step are moved apart. The
  // flags are registered, so they act from the next cycle.
  logic               pressure;
  logic [ENTRIES-1:0] entry_oldest;

  assign pressure = buffer_count_next >= (INDEX_BITS+1)'(PRESSURE);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_oldest[i] = entry_valid[i];
      for (int j = 0; j < ENTRIES; j++)
        if (j != i && entry_valid[j] && older[j][i] && entry_stream[j][0] == entry_stream[i][0])
          entry_oldest[i] = 1'b0;
    end
  end

  always_ff @(posedge fetch_clock) begin
    if (reset) begin
      blocked_a <= '0;
      blocked_b <= '0;
    end else begin
      blocked_a <= '0;
      blocked_b <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_valid[i] && !entry_removed[i]
            && (entry_wait[i] == WAIT_BITS'(WAIT_BLOCK) || (pressure && entry_wait[i] != '0 && entry_oldest[i]))) begin
          if (entry_stream[i][0])
            blocked_b[entry_slot[i][0]] <= 1'b1;
          else
            blocked_a[entry_slot[i][0]] <= 1'b1;
        end
      end
    end
  end

  // The scheduler prefers threads whose next reads leave every buffered
  // beat's macro free. The flags come from registers alone, so they stay
  // off the buffer's selection path.
  always_comb begin
    waiting_a = '0;
    waiting_b = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && entry_stream[i][0])
        waiting_b[entry_slot[i][0]] = 1'b1;
      if (entry_valid[i] && !entry_stream[i][0])
        waiting_a[entry_slot[i][0]] = 1'b1;
    end
  end

  // ==========================================================================
  // Response ready
  // ==========================================================================
  // The ready register assumes a beat in every cycle it was high. It stays
  // high while the input register is empty or its beat will find an entry,
  // so a delivered beat never meets a held one.
  always_comb begin
    buffer_count_next = (INDEX_BITS+1)'(arrival_push) - (INDEX_BITS+1)'(removal[0]) - (INDEX_BITS+1)'(removal[1]);
    for (int i = 0; i < ENTRIES; i++)
      buffer_count_next = buffer_count_next + (INDEX_BITS+1)'(entry_valid[i]);
  end

  always_ff @(posedge clock) begin
    if (port_clear)
      bank_rd_rsp_ready <= 1'b0;
    else if (drain)
      bank_rd_rsp_ready <= 1'b1;
    else
      bank_rd_rsp_ready <= ~(bank_rd_rsp_ready | arrival_hold) | (buffer_count_next < (INDEX_BITS+1)'(ENTRIES));
  end

  always_comb begin
    buffer_count = '0;
    for (int i = 0; i < ENTRIES; i++)
      buffer_count = buffer_count + (INDEX_BITS+1)'(entry_valid[i]);
  end

  // ==========================================================================
  // Stream counters
  // ==========================================================================
  // Retired reads leave the in-flight count a cycle late, which only delays
  // the release of a finished context.
  logic [7:0][1:0] retired;

  always_ff @(posedge fetch_clock) begin
    if (reset) begin
      requesting <= '0;
      young      <= '0;
      ahead      <= '0;
      in_flight  <= '0;
      retired    <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        logic requested;
        logic consumed;
        logic written;
        logic passed;

        requested = request & (pick == 4'(c));
        consumed  = (consume_thread == 3'(c / 2)) & ((c % 2 == 0) ? consume_a : consume_b);
        written   = write[c % 2] & (write_stream[c % 2] == 4'(c));
        passed    = written & write_ahead[c % 2];

        if (start_valid && start_thread == 3'(c / 2)) begin
          next_address[c]  <= (c % 2 == 0) ? start_address_a : start_address_b;
          remaining[c]     <= (c % 2 == 0) ? start_beats_a : start_beats_b;
          requesting[c]    <= ((c % 2 == 0) ? start_beats_a : start_beats_b) != 14'd0;
          young[c]         <= 1'b1;
          request_count[c] <= '0;
          occupancy[c]     <= '0;
          present[c]       <= '0;
          arrival_slot[c]  <= '0;
          ahead[c]         <= 1'b0;
        end else if (ended[c / 2]) begin
          requesting[c] <= 1'b0;
        end else begin
          if (requested) begin
            next_address[c]  <= next_address[c] + 28'd1;
            remaining[c]     <= remaining[c] - 14'd1;
            requesting[c]    <= remaining[c] != 14'd1;
            request_count[c] <= request_count[c] + 4'd1;
            if (request_count[c] == 4'd15)
              young[c] <= 1'b0;
          end
          occupancy[c] <= occupancy[c] + 5'(requested) - 5'(consumed);
          present[c]   <= present[c] + 5'(written & ~passed) + 5'(written & ahead[c]) - 5'(consumed);
          if (passed)
            ahead[c] <= 1'b1;
          else if (written)
            ahead[c] <= 1'b0;
          if (arrival_keep && !arrival_hold && arrival_stream == 4'(c))
            arrival_slot[c] <= arrival_slot[c] + 4'd1;
        end
      end

      for (int t = 0; t < 8; t++) begin
        retired[t] <= 2'(arrival_retire & (arrival_thread == 3'(t)))
                    + 2'(removal[0] & (removal_stream[0][3:1] == 3'(t)))
                    + 2'(removal[1] & (removal_stream[1][3:1] == 3'(t)));
        in_flight[t] <= in_flight[t] + 7'(request & (pick[3:1] == 3'(t))) - 7'(retired[t]);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      present_a[t]  = present[2 * t] != 5'd0;
      present_b[t]  = present[2 * t + 1] != 5'd0;
      reads_idle[t] = (in_flight[t] == 7'd0) & (retired[t] == 2'd0);
    end
  end

  // ==========================================================================
  // Reserve
  // ==========================================================================
  // Beats held in the windows of running threads, against the level below
  // which thread ends refill them. A context's beat counts are cleared in its
  // start cycle and unknown before its first, so a starting thread is left out.
  localparam int RESERVE_TARGET = 48;
  logic [8:0] reserve;

  always_comb begin
    reserve = '0;
    for (int c = 0; c < 16; c++)
      if (active[c / 2] && !ended[c / 2] && !(start_valid && start_thread == 3'(c / 2)))
        reserve = reserve + 9'(present[c]);
  end

  always_ff @(posedge fetch_clock) begin
    if (reset)
      reserve_low <= 1'b0;
    else
      reserve_low <= reserve < 9'(RESERVE_TARGET);
  end

  assign busy = drain | (tag_count != 7'd0) | (buffer_count != '0) | response_valid;

endmodule
