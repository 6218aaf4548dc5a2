// ============================================================================
// ixe_model_pkg.sv : reference model and scoreboard of the cluster
// ============================================================================

package ixe_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int ENGINES     = 8;
  localparam int READ_LIMIT  = 64;
  localparam int QUEUE_DEPTH = 4;
  localparam int DRAIN_IDLE  = 64;

  // Longest run of cycles with bank_rd_rsp_ready low outside reset
  localparam int RESPONSE_STALL_MAX = 2;

  // Read streams of an engine (two lists of eight contexts) and window
  // beats of each stream
  localparam int STREAMS      = 16;
  localparam int WINDOW_BEATS = 16;

  // Sustained compares per 1,000 cycles of each loaded engine
  localparam int RATE_MIN    = 900;

  // Entries in a compare block, half a bank beat. Of all the model's outputs,
  // only the compare count depends on it.
  localparam int BLOCK_WIDTH = 4;

  localparam bit [3:0] OPCODE_DESCRIPTOR = 4'h1;
  localparam bit [3:0] OPCODE_CFG_WRITE  = 4'h2;
  localparam bit [3:0] OPCODE_CFG_READ   = 4'h3;
  localparam bit [3:0] OPCODE_SYNC       = 4'hF;

  localparam bit [3:0] STATUS_DONE      = 4'd0;
  localparam bit [3:0] STATUS_OVERFLOW  = 4'd1;
  localparam bit [3:0] STATUS_REJECTED  = 4'd2;
  localparam bit [3:0] STATUS_READ_DATA = 4'd3;

  localparam bit [7:0] REG_ID            = 8'h00;
  localparam bit [7:0] REG_ENGINE_ENABLE = 8'h01;
  localparam bit [7:0] REG_THREAD_LIMIT  = 8'h02;
  localparam bit [7:0] REG_QUEUE_LEVEL   = 8'h03;
  localparam bit [7:0] REG_COMPARE_COUNT = 8'h10;

  localparam bit [31:0] ID_VALUE     = 32'h4958_0001;
  localparam bit [7:0]  ENABLE_RESET = 8'hFF;
  localparam bit [31:0] LIMIT_RESET  = 32'h8888_8888;

  // Packet kinds
  localparam int KIND_DESCRIPTOR = 0;
  localparam int KIND_CFG_WRITE  = 1;
  localparam int KIND_CFG_READ   = 2;
  localparam int KIND_SYNC       = 3;
  localparam int KIND_MALFORMED  = 4;

  // Completion checks
  localparam int CHECK_EXACT         = 0;
  localparam int CHECK_THREAD        = 1;
  localparam int CHECK_REJECT        = 2;
  localparam int CHECK_QUEUE_LEVEL   = 3;
  localparam int CHECK_COMPARE_COUNT = 4;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift64 keeps every run repeatable from +seed alone, whatever the
  // simulator does to $urandom.
  class ixe_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0)
        state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 32'd100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Thread
  // ==========================================================================

  class ixe_thread;
    int        serial;
    int        engine;
    bit [15:0] tag;
    bit [27:0] list_a_address;
    bit [27:0] list_b_address;
    bit [27:0] result_address;
    int        capacity;
    bit [31:0] list_a[$];
    bit [31:0] list_b[$];

    // expected outcome
    int         match_count;
    int         compare_count;
    int         rows_needed;
    int         rows_expected;
    bit [3:0]   status;
    bit [255:0] rows[$];

    // observed
    bit registered;
    bit finished;
    bit cut;
    int reads_seen[2];
    longint last_read[2];
    int rows_seen;
    bit row_seen[$];
    longint last_row_cycle;

    function new();
      serial        = 0;
      engine        = 0;
      tag           = 16'd0;
      capacity      = 0;
      match_count   = 0;
      compare_count = 0;
      rows_needed   = 0;
      rows_expected = 0;
      status        = STATUS_DONE;
      registered    = 1'b0;
      finished      = 1'b0;
      cut           = 1'b0;
      reads_seen[0] = 0;
      reads_seen[1] = 0;
      last_read[0]  = 0;
      last_read[1]  = 0;
      rows_seen     = 0;
      last_row_cycle = 0;
    endfunction

    // Block walk of one thread
    function void evaluate();
      bit [63:0] records[$];
      int        length_a;
      int        length_b;
      int        blocks_a;
      int        blocks_b;
      int        block_a;
      int        block_b;
      int        valid_a;
      int        valid_b;
      bit [31:0] last_a;
      bit [31:0] last_b;
      bit [255:0] row;

      length_a      = list_a.size();
      length_b      = list_b.size();
      blocks_a      = (length_a + BLOCK_WIDTH - 1) / BLOCK_WIDTH;
      blocks_b      = (length_b + BLOCK_WIDTH - 1) / BLOCK_WIDTH;
      block_a       = 0;
      block_b       = 0;
      compare_count = 0;

      if (length_a != 0 && length_b != 0) begin
        while (block_a < blocks_a && block_b < blocks_b) begin
          compare_count++;
          valid_a = (length_a - BLOCK_WIDTH * block_a < BLOCK_WIDTH) ? length_a - BLOCK_WIDTH * block_a : BLOCK_WIDTH;
          valid_b = (length_b - BLOCK_WIDTH * block_b < BLOCK_WIDTH) ? length_b - BLOCK_WIDTH * block_b : BLOCK_WIDTH;
          for (int i = 0; i < valid_a; i++) begin
            for (int j = 0; j < valid_b; j++) begin
              if (list_a[BLOCK_WIDTH * block_a + i] == list_b[BLOCK_WIDTH * block_b + j])
                records.push_back({list_a[BLOCK_WIDTH * block_a + i], 16'(BLOCK_WIDTH * block_a + i), 16'(BLOCK_WIDTH * block_b + j)});
            end
          end
          last_a = list_a[BLOCK_WIDTH * block_a + valid_a - 1];
          last_b = list_b[BLOCK_WIDTH * block_b + valid_b - 1];
          if (last_a < last_b) begin
            block_a++;
          end else if (last_b < last_a) begin
            block_b++;
          end else begin
            block_a++;
            block_b++;
          end
        end
      end

      match_count   = records.size();
      rows_needed   = (match_count + 3) / 4;
      rows_expected = (rows_needed < capacity) ? rows_needed : capacity;
      status        = (rows_needed > capacity) ? STATUS_OVERFLOW : STATUS_DONE;

      rows.delete();
      row_seen.delete();
      for (int r = 0; r < rows_needed; r++) begin
        row = '0;
        for (int k = 0; k < 4; k++) begin
          if (4 * r + k < match_count)
            row[64 * k +: 64] = records[4 * r + k];
        end
        rows.push_back(row);
        row_seen.push_back(1'b0);
      end
    endfunction
  endclass

  // ==========================================================================
  // Packet
  // ==========================================================================

  class ixe_packet;
    int        kind;
    bit [15:0] tag;
    bit [63:0] beats[$];
    ixe_thread thread;

    // expectation
    bit        expect_completion;
    int        check;
    bit [63:0] expected;
    bit [31:0] bound_low;
    int        check_engine;
    int        completed_before[ENGINES];

    // observed
    bit        accepted;
    bit        completed;
    bit        cut;
    longint    first_cycle;
    longint    last_cycle;
    realtime   first_time;
    longint    completion_cycle;
    bit [63:0] completion;

    function new(int kind_value, bit [15:0] tag_value);
      kind              = kind_value;
      tag               = tag_value;
      thread            = null;
      expect_completion = 1'b0;
      check             = CHECK_EXACT;
      expected          = 64'd0;
      bound_low         = 32'd0;
      check_engine      = 0;
      for (int e = 0; e < ENGINES; e++)
        completed_before[e] = 0;
      accepted          = 1'b0;
      completed         = 1'b0;
      cut               = 1'b0;
      first_cycle       = 0;
      last_cycle        = 0;
      first_time        = 0.0;
      completion_cycle  = 0;
      completion        = 64'd0;
    endfunction

    function bit [31:0] data();
      return completion[31:0];
    endfunction
  endclass

  // ==========================================================================
  // Bank image of one engine
  // ==========================================================================

  class ixe_bank_image;
    int         engine;
    bit [27:0]  next_free;
    bit [255:0] beats[bit [27:0]];
    ixe_thread  read_owner[bit [27:0]];
    bit         read_stream[bit [27:0]];
    int         read_beat[bit [27:0]];
    ixe_thread  write_owner[bit [27:0]];

    function new(int engine_value, bit [27:0] base);
      engine    = engine_value;
      next_free = base;
    endfunction

    function bit [27:0] allocate(int size);
      bit [27:0] address;
      address   = next_free;
      next_free = next_free + 28'(size) + 28'd3;
      return address;
    endfunction

    // Entries past the list length get values from the other list or at
    // random, so that an engine that does not mask them finds false matches.
    function bit [27:0] place_list(bit [31:0] list[$], bit [31:0] other[$], ixe_random rng);
      int         blocks;
      bit [27:0]  address;
      bit [255:0] beat;
      bit [31:0]  filler;

      blocks  = (list.size() + 7) / 8;
      address = allocate(blocks);
      for (int b = 0; b < blocks; b++) begin
        for (int k = 0; k < 8; k++) begin
          if (8 * b + k < list.size()) begin
            beat[32 * k +: 32] = list[8 * b + k];
          end else begin
            if (other.size() != 0 && rng.chance(60))
              filler = other[rng.range(0, other.size() - 1)];
            else
              filler = rng.next();
            beat[32 * k +: 32] = filler;
          end
        end
        beats[address + 28'(b)] = beat;
      end
      return address;
    endfunction

    function bit [255:0] read(bit [27:0] address);
      if (beats.exists(address))
        return beats[address];
      return {8{32'hDEAD_BEEF}};
    endfunction

    function void register_thread(ixe_thread thread);
      int blocks_a;
      int blocks_b;

      if (thread.list_a.size() != 0 && thread.list_b.size() != 0) begin
        blocks_a = (thread.list_a.size() + 7) / 8;
        blocks_b = (thread.list_b.size() + 7) / 8;
        for (int b = 0; b < blocks_a; b++) begin
          read_owner[thread.list_a_address + 28'(b)]  = thread;
          read_stream[thread.list_a_address + 28'(b)] = 1'b0;
          read_beat[thread.list_a_address + 28'(b)]   = b;
        end
        for (int b = 0; b < blocks_b; b++) begin
          read_owner[thread.list_b_address + 28'(b)]  = thread;
          read_stream[thread.list_b_address + 28'(b)] = 1'b1;
          read_beat[thread.list_b_address + 28'(b)]   = b;
        end
      end
      for (int r = 0; r < thread.rows_expected; r++)
        write_owner[thread.result_address + 28'(r)] = thread;
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class ixe_scoreboard;
    longint        cycle;
    int            errors;
    int            messages;
    ixe_random     rng;
    ixe_bank_image image[ENGINES];

    // registers
    bit [7:0]  engine_enable;
    bit [31:0] thread_limit;

    // bookkeeping since the last reset
    int     outstanding[ENGINES];
    int     accepted_total[ENGINES];
    int     completed_total[ENGINES];
    longint compares_dispatched[ENGINES];
    longint compares_completed[ENGINES];
    longint compares_run[ENGINES];
    int     threads_written[ENGINES];
    longint requests_seen[ENGINES];
    ixe_thread reading[ENGINES][$];

    // whole run
    int        next_serial;
    bit [15:0] next_tag;
    int        packets_sent;
    int        completions_seen;
    int        threads_checked;
    int        rows_checked;
    int        reads_checked;
    longint    reset_fall_cycle;
    ixe_packet pending[bit [15:0]];
    bit        cut_tag[bit [15:0]];
    ixe_thread threads[$];

    function new(bit [63:0] seed);
      cycle            = 0;
      errors           = 0;
      messages         = 0;
      rng              = new(seed);
      next_serial      = 0;
      next_tag         = 16'h0100;
      packets_sent     = 0;
      completions_seen = 0;
      threads_checked  = 0;
      rows_checked     = 0;
      reads_checked    = 0;
      reset_fall_cycle = -1000;
      for (int e = 0; e < ENGINES; e++) begin
        image[e]           = new(e, 28'h010_0000 + 28'(e) * 28'h001_0000 + 28'(rng.range(0, 4095)));
        compares_run[e]    = 0;
        threads_written[e] = 0;
      end
      clear_state();
    endfunction

    function void fail(string message);
      errors++;
      if (messages < 40)
        $display("BENCH FAIL: cycle %0d: %s", cycle, message);
      else if (messages == 40)
        $display("BENCH FAIL: further messages suppressed");
      messages++;
    endfunction

    function void clear_state();
      engine_enable = ENABLE_RESET;
      thread_limit  = LIMIT_RESET;
      for (int e = 0; e < ENGINES; e++) begin
        outstanding[e]         = 0;
        accepted_total[e]      = 0;
        completed_total[e]     = 0;
        compares_dispatched[e] = 0;
        compares_completed[e]  = 0;
        requests_seen[e]       = 0;
        reading[e].delete();
      end
    endfunction

    function bit [15:0] take_tag();
      next_tag = next_tag + 16'd1;
      return next_tag;
    endfunction

    // ------------------------------------------------------------------------
    // Packet builders
    // ------------------------------------------------------------------------

    function ixe_packet build_descriptor(int engine, bit [31:0] list_a[$], bit [31:0] list_b[$],
                                         int capacity_spare, int capacity_fixed);
      ixe_thread thread;
      ixe_packet packet;

      thread          = new();
      thread.serial   = next_serial++;
      thread.engine   = engine;
      thread.list_a   = list_a;
      thread.list_b   = list_b;
      thread.capacity = 65535;
      thread.evaluate();
      if (capacity_fixed >= 0)
        thread.capacity = capacity_fixed;
      else
        thread.capacity = thread.rows_needed + capacity_spare;
      if (thread.capacity > 65535)
        thread.capacity = 65535;
      thread.evaluate();

      thread.list_a_address = image[engine].place_list(list_a, list_b, rng);
      thread.list_b_address = image[engine].place_list(list_b, list_a, rng);
      thread.result_address = image[engine].allocate(thread.rows_needed);

      packet        = new(KIND_DESCRIPTOR, take_tag());
      packet.thread = thread;
      thread.tag    = packet.tag;
      packet.beats.push_back({OPCODE_DESCRIPTOR, 4'd2, packet.tag, 5'd0, 3'(engine), 4'd0, thread.result_address});
      packet.beats.push_back({4'd0, thread.list_a_address, 16'(list_a.size()), 16'(thread.capacity)});
      packet.beats.push_back({4'd0, thread.list_b_address, 16'(list_b.size()), 16'd0});
      return packet;
    endfunction

    function ixe_packet build_cfg_write(bit [7:0] address, bit [31:0] value);
      ixe_packet packet;
      packet = new(KIND_CFG_WRITE, take_tag());
      packet.beats.push_back({OPCODE_CFG_WRITE, 4'd0, packet.tag, address, value});
      return packet;
    endfunction

    function ixe_packet build_cfg_read(bit [7:0] address);
      ixe_packet packet;
      packet = new(KIND_CFG_READ, take_tag());
      packet.beats.push_back({OPCODE_CFG_READ, 4'd0, packet.tag, address, 32'd0});
      return packet;
    endfunction

    // Random fields are drawn one at a time, since the order in which a
    // concatenation's operands are evaluated is not defined.
    function ixe_packet build_sync();
      ixe_packet packet;
      bit [27:0] high;
      bit [31:0] low;
      packet = new(KIND_SYNC, 16'd0);
      high   = 28'(rng.next());
      low    = rng.next();
      packet.beats.push_back({OPCODE_SYNC, high, low});
      return packet;
    endfunction

    // Any opcode and length that the decoder must reject. The beats that
    // follow the first look like first beats of real packets on purpose.
    function ixe_packet build_malformed(bit [3:0] opcode, bit [3:0] length);
      ixe_packet packet;
      bit [3:0]  lookalike;
      bit [3:0]  size;
      bit [7:0]  field;
      bit [23:0] middle;
      bit [31:0] low;
      if ((opcode == OPCODE_DESCRIPTOR && length == 4'd2) || (opcode == OPCODE_CFG_WRITE && length == 4'd0)
          || (opcode == OPCODE_CFG_READ && length == 4'd0))
        length = length + 4'd1;
      packet = new(KIND_MALFORMED, take_tag());
      field  = 8'(rng.next());
      low    = rng.next();
      packet.beats.push_back({opcode, length, packet.tag, field, low});
      for (int b = 0; b < int'(length); b++) begin
        lookalike = 4'(rng.range(0, 14));
        size      = 4'(rng.range(0, 2));
        middle    = 24'(rng.next());
        low       = rng.next();
        packet.beats.push_back({lookalike, size, middle, low});
      end
      return packet;
    endfunction

    // ------------------------------------------------------------------------
    // First beat of a packet taken
    // ------------------------------------------------------------------------

    function void packet_accepted(ixe_packet packet);
      bit [63:0] first;
      bit [3:0]  opcode;
      bit [3:0]  length;
      bit [7:0]  address;
      bit [31:0] value;
      int        engine;

      first   = packet.beats[0];
      opcode  = first[63:60];
      length  = first[59:56];
      address = first[39:32];
      value   = first[31:0];
      engine  = int'(first[34:32]);

      packet.accepted = 1'b1;
      if (opcode == OPCODE_SYNC)
        return;

      packets_sent++;
      packet.expect_completion = 1'b1;
      if (pending.exists(packet.tag))
        fail($sformatf("bench reused tag %h", packet.tag));
      pending[packet.tag] = packet;

      if (opcode == OPCODE_DESCRIPTOR && length == 4'd2 && packet.thread != null) begin
        if (!engine_enable[engine]) begin
          packet.check    = CHECK_EXACT;
          packet.expected = {STATUS_REJECTED, 3'(engine), 1'b0, packet.tag, 8'd0, 32'd0};
        end else begin
          packet.check                = CHECK_THREAD;
          packet.expected             = {packet.thread.status, 3'(engine), 1'b0, packet.tag, 8'd0,
                                         32'(packet.thread.match_count)};
          packet.thread.registered    = 1'b1;
          image[engine].register_thread(packet.thread);
          threads.push_back(packet.thread);
          outstanding[engine]++;
          accepted_total[engine]++;
          compares_dispatched[engine] += packet.thread.compare_count;
        end
      end else if (opcode == OPCODE_CFG_WRITE && length == 4'd0) begin
        packet.check = CHECK_EXACT;
        if (address == REG_ENGINE_ENABLE) begin
          engine_enable   = value[7:0];
          packet.expected = {STATUS_DONE, 3'd0, 1'b0, packet.tag, address, 32'd0};
        end else if (address == REG_THREAD_LIMIT) begin
          thread_limit    = value;
          packet.expected = {STATUS_DONE, 3'd0, 1'b0, packet.tag, address, 32'd0};
        end else begin
          packet.expected = {STATUS_REJECTED, 3'd0, 1'b0, packet.tag, address, 32'd0};
        end
      end else if (opcode == OPCODE_CFG_READ && length == 4'd0) begin
        packet.check = CHECK_EXACT;
        if (address == REG_ID) begin
          packet.expected = {STATUS_READ_DATA, 3'd0, 1'b0, packet.tag, address, ID_VALUE};
        end else if (address == REG_ENGINE_ENABLE) begin
          packet.expected = {STATUS_READ_DATA, 3'd0, 1'b0, packet.tag, address, 24'd0, engine_enable};
        end else if (address == REG_THREAD_LIMIT) begin
          packet.expected = {STATUS_READ_DATA, 3'd0, 1'b0, packet.tag, address, thread_limit};
        end else if (address == REG_QUEUE_LEVEL) begin
          packet.check    = CHECK_QUEUE_LEVEL;
          packet.expected = {STATUS_READ_DATA, 3'd0, 1'b0, packet.tag, address, 32'd0};
          for (int e = 0; e < ENGINES; e++)
            packet.completed_before[e] = completed_total[e];
        end else if (address >= REG_COMPARE_COUNT && address < REG_COMPARE_COUNT + 8'(ENGINES)) begin
          packet.check        = CHECK_COMPARE_COUNT;
          packet.check_engine = int'(address - REG_COMPARE_COUNT);
          packet.expected     = {STATUS_READ_DATA, 3'd0, 1'b0, packet.tag, address, 32'd0};
          packet.bound_low    = 32'(compares_completed[packet.check_engine]);
        end else begin
          packet.expected = {STATUS_REJECTED, 3'd0, 1'b0, packet.tag, address, 32'd0};
        end
      end else begin
        packet.check = CHECK_REJECT;
        if (opcode == OPCODE_DESCRIPTOR)
          packet.expected = {STATUS_REJECTED, 3'(engine), 1'b0, packet.tag, 8'd0, 32'd0};
        else if (opcode == OPCODE_CFG_WRITE || opcode == OPCODE_CFG_READ)
          packet.expected = {STATUS_REJECTED, 3'd0, 1'b0, packet.tag, address, 32'd0};
        else
          packet.expected = {STATUS_REJECTED, 3'd0, 1'b0, packet.tag, 8'd0, 32'd0};
      end
    endfunction

    // Packet that the decoder discards while it waits for SYNC
    function void packet_cut(ixe_packet packet);
      packet.cut = 1'b1;
      if (packet.beats[0][63:60] != OPCODE_SYNC)
        cut_tag[packet.tag] = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Completion port
    // ------------------------------------------------------------------------

    function void completion(bit [63:0] value);
      bit [15:0] tag;
      ixe_packet packet;
      ixe_thread thread;
      int        engine;
      int        limit;
      bit [3:0]  level;

      tag = value[55:40];
      completions_seen++;
      if (!pending.exists(tag)) begin
        if (cut_tag.exists(tag) && cycle <= reset_fall_cycle + 5)
          return;
        fail($sformatf("completion %h has no outstanding packet (tag %h)", value, tag));
        return;
      end
      packet = pending[tag];
      pending.delete(tag);
      packet.completed        = 1'b1;
      packet.completion       = value;
      packet.completion_cycle = cycle;

      case (packet.check)
        CHECK_EXACT: begin
          if (value != packet.expected)
            fail($sformatf("completion %h, expected %h", value, packet.expected));
        end

        CHECK_THREAD: begin
          thread = packet.thread;
          engine = thread.engine;
          if (value != packet.expected)
            fail($sformatf("thread %0d (engine %0d, tag %h): completion %h, expected %h (count %0d, status %0d)",
                           thread.serial, engine, tag, value, packet.expected, thread.match_count, thread.status));
          if (thread.rows_seen != thread.rows_expected)
            fail($sformatf("thread %0d (engine %0d, tag %h) completed with %0d of %0d rows written",
                           thread.serial, engine, tag, thread.rows_seen, thread.rows_expected));
          // The bank ports are sampled first, so a row taken in this cycle
          // has already counted and only its cycle shows the fault.
          else if (thread.rows_seen != 0 && thread.last_row_cycle >= cycle)
            fail($sformatf("thread %0d (engine %0d, tag %h) completed in cycle %0d, in which its last row was accepted",
                           thread.serial, engine, tag, cycle));
          thread.finished = 1'b1;
          outstanding[engine]--;
          completed_total[engine]++;
          compares_completed[engine] += thread.compare_count;
          compares_run[engine]       += thread.compare_count;
          threads_checked++;
        end

        CHECK_REJECT: begin
          if (value != packet.expected)
            fail($sformatf("malformed packet %h: completion %h, expected %h",
                           packet.beats[0], value, packet.expected));
        end

        CHECK_QUEUE_LEVEL: begin
          if (value[63:32] != packet.expected[63:32]) begin
            fail($sformatf("QUEUE_LEVEL read: completion %h, expected %h with any level",
                           value, packet.expected));
          end else begin
            for (int e = 0; e < ENGINES; e++) begin
              level = value[4 * e +: 4];
              limit = accepted_total[e] - packet.completed_before[e];
              if (limit > QUEUE_DEPTH)
                limit = QUEUE_DEPTH;
              if (int'(level) > limit)
                fail($sformatf("QUEUE_LEVEL of engine %0d reads %0d, at most %0d can be queued",
                               e, level, limit));
            end
          end
        end

        CHECK_COMPARE_COUNT: begin
          engine = packet.check_engine;
          if (value[63:32] != packet.expected[63:32])
            fail($sformatf("COMPARE_COUNT read: completion %h, expected %h with any count",
                           value, packet.expected));
          else if (value[31:0] < packet.bound_low || longint'(value[31:0]) > compares_dispatched[engine])
            fail($sformatf("COMPARE_COUNT of engine %0d reads %0d, expected %0d to %0d",
                           engine, value[31:0], packet.bound_low, compares_dispatched[engine]));
        end

        default: begin
          fail("bench has no check for this packet");
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------------

    function void read_request(int engine, bit [27:0] address);
      ixe_thread thread;
      int        stream;
      int        beat;

      reads_checked++;
      if (!image[engine].read_owner.exists(address)) begin
        fail($sformatf("engine %0d reads beat %h, which no list of its threads occupies", engine, address));
        return;
      end
      thread = image[engine].read_owner[address];
      stream = int'(image[engine].read_stream[address]);
      beat   = image[engine].read_beat[address];
      if (thread.cut && cycle > reset_fall_cycle + 5)
        fail($sformatf("engine %0d reads beat %h of thread %0d, which a reset removed",
                       engine, address, thread.serial));
      if (beat != thread.reads_seen[stream])
        fail($sformatf("engine %0d reads beat %0d of list %s of thread %0d, expected beat %0d",
                       engine, beat, stream ? "B" : "A", thread.serial, thread.reads_seen[stream]));
      if (beat >= thread.reads_seen[stream])
        thread.reads_seen[stream] = beat + 1;
      read_order(engine, thread, stream);
    endfunction

    // Streams are served round robin. While both lists of a thread have
    // beats left to read, neither can have ended, and a list with fewer
    // than WINDOW_BEATS read has window space, so its next read must come
    // within STREAMS - 1 reads of other streams.
    function void read_order(int engine, ixe_thread thread, int stream);
      ixe_thread waiting;
      int        beats[2];
      longint    index;

      requests_seen[engine]++;
      index = requests_seen[engine];
      if (thread.last_read[0] == 0 && thread.last_read[1] == 0) begin
        thread.last_read[0] = index;
        thread.last_read[1] = index;
        reading[engine].push_back(thread);
      end
      thread.last_read[stream] = index;

      foreach (reading[engine][i]) begin
        waiting = reading[engine][i];
        for (int s = 0; s < 2; s++) begin
          if (waiting.reads_seen[s] < WINDOW_BEATS && index - waiting.last_read[s] > longint'(STREAMS))
            fail($sformatf("engine %0d made %0d reads of other streams while list %s of thread %0d waited",
                           engine, index - waiting.last_read[s] - 1, s ? "B" : "A", waiting.serial));
        end
      end

      for (int i = reading[engine].size() - 1; i >= 0; i--) begin
        waiting  = reading[engine][i];
        beats[0] = (waiting.list_a.size() + 7) / 8;
        beats[1] = (waiting.list_b.size() + 7) / 8;
        if (waiting.reads_seen[0] >= beats[0] || waiting.reads_seen[1] >= beats[1])
          reading[engine].delete(i);
      end
    endfunction

    function void write_request(int engine, bit [27:0] address, bit [255:0] data);
      ixe_thread thread;
      int        row;

      if (!image[engine].write_owner.exists(address)) begin
        fail($sformatf("engine %0d writes beat %h, outside every result row it may write", engine, address));
        return;
      end
      thread = image[engine].write_owner[address];
      row    = int'(address - thread.result_address);
      if (thread.cut && cycle > reset_fall_cycle + 5)
        fail($sformatf("engine %0d writes row %0d of thread %0d, which a reset removed",
                       engine, row, thread.serial));
      if (thread.finished)
        fail($sformatf("engine %0d writes row %0d of thread %0d after its completion",
                       engine, row, thread.serial));
      if (thread.row_seen[row]) begin
        fail($sformatf("engine %0d writes row %0d of thread %0d twice", engine, row, thread.serial));
        return;
      end
      if (data != thread.rows[row])
        fail($sformatf("engine %0d thread %0d row %0d:\n    written  %h\n    expected %h",
                       engine, thread.serial, row, data, thread.rows[row]));
      thread.row_seen[row] = 1'b1;
      thread.rows_seen++;
      thread.last_row_cycle = cycle;
      rows_checked++;
      if (thread.rows_seen == thread.rows_expected)
        threads_written[engine]++;
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    function void reset_fall();
      reset_fall_cycle = cycle;
    endfunction

    // Called once the reset has reached every engine. Whatever was under way
    // is gone, and only completions already on their way may still be taken.
    function void reset_reached();
      foreach (pending[tag]) begin
        cut_tag[tag] = 1'b1;
        pending[tag].cut = 1'b1;
        if (pending[tag].thread != null)
          pending[tag].thread.cut = 1'b1;
      end
      pending.delete();
      clear_state();
    endfunction

    // ------------------------------------------------------------------------
    // End of a run
    // ------------------------------------------------------------------------

    function void final_check();
      foreach (pending[tag])
        fail($sformatf("packet with tag %h (first beat %h) never completed", tag, pending[tag].beats[0]));
      foreach (threads[i]) begin
        if (!threads[i].cut && !threads[i].finished)
          fail($sformatf("thread %0d (tag %h) never completed", threads[i].serial, threads[i].tag));
      end
    endfunction

    function longint compares_total();
      longint total;
      total = 0;
      for (int e = 0; e < ENGINES; e++)
        total += compares_run[e];
      return total;
    endfunction

    function int outstanding_total();
      int total;
      total = 0;
      for (int e = 0; e < ENGINES; e++)
        total += outstanding[e];
      return total;
    endfunction
  endclass

endpackage
