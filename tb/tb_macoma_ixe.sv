// ============================================================================
// tb_macoma_ixe.sv : self-checking testbench of the cluster
// ============================================================================

`timescale 1ns / 1ps

module tb_macoma_ixe;

  import ixe_model_pkg::*;
  import ixe_agent_pkg::*;

  // ==========================================================================
  // Ports of the cluster
  // ==========================================================================

  logic             clk               = 1'b0;
  logic             rst_n             = 1'b0;
  logic             cmd_valid         = 1'b0;
  logic             cmd_ready;
  logic [63:0]      cmd_data          = 64'd0;
  logic             cpl_valid;
  logic             cpl_ready         = 1'b0;
  logic [63:0]      cpl_data;
  logic [7:0]       bank_rd_req_valid;
  logic [7:0]       bank_rd_req_ready = 8'd0;
  logic [8*28-1:0]  bank_rd_req_addr;
  logic [7:0]       bank_rd_rsp_valid = 8'd0;
  logic [7:0]       bank_rd_rsp_ready;
  logic [8*256-1:0] bank_rd_rsp_data  = '0;
  logic [7:0]       bank_wr_valid;
  logic [7:0]       bank_wr_ready     = 8'd0;
  logic [8*28-1:0]  bank_wr_addr;
  logic [8*256-1:0] bank_wr_data;
  logic             scan_en           = 1'b0;
  logic [31:0]      scan_in           = 32'd0;
  logic [31:0]      scan_out;

  macoma_ixe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_data          (cmd_data),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_data          (cpl_data),
    .bank_rd_req_valid (bank_rd_req_valid),
    .bank_rd_req_ready (bank_rd_req_ready),
    .bank_rd_req_addr  (bank_rd_req_addr),
    .bank_rd_rsp_valid (bank_rd_rsp_valid),
    .bank_rd_rsp_ready (bank_rd_rsp_ready),
    .bank_rd_rsp_data  (bank_rd_rsp_data),
    .bank_wr_valid     (bank_wr_valid),
    .bank_wr_ready     (bank_wr_ready),
    .bank_wr_addr      (bank_wr_addr),
    .bank_wr_data      (bank_wr_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  real           period_ns       = 1.176;
  int            seed            = 1;
  string         test_name       = "workload";
  longint        watchdog_cycles = 30000;

  ixe_scoreboard scoreboard;
  ixe_random     rng;
  ixe_host       host;
  ixe_bank_agent bank[ENGINES];

  longint cycle             = 0;
  bit     armed             = 1'b0;
  bit     reset_prev        = 1'b1;
  longint fall_cycle        = 0;
  longint rise_cycle        = NEVER;
  int     resets_seen       = 0;
  bit     cpl_hold          = 1'b0;
  int     cpl_ready_percent = 100;
  bit     finishing         = 1'b0;

  // previous edge, for the handshake checks
  bit          last_cpl_valid = 1'b0;
  bit          last_cpl_ready = 1'b0;
  bit [63:0]   last_cpl_data  = 64'd0;
  bit [7:0]    last_req_valid = 8'd0;
  bit [7:0]    last_req_ready = 8'd0;
  bit [27:0]   last_req_addr[ENGINES];
  bit [7:0]    last_wr_valid  = 8'd0;
  bit [7:0]    last_wr_ready  = 8'd0;
  bit [27:0]   last_wr_addr[ENGINES];
  bit [255:0]  last_wr_data[ENGINES];

  // read drain after each reset
  int          response_idle[ENGINES];
  int          response_stall[ENGINES];
  bit [7:0]    drain_open = 8'd0;

  // descriptors handed to the host since the last reset, by engine
  int          issued[ENGINES];

  // scratch lists for the descriptor builders
  bit [31:0]   list_a[$];
  bit [31:0]   list_b[$];

  initial begin
    for (int e = 0; e < ENGINES; e++) begin
      last_req_addr[e]  = 28'd0;
      last_wr_addr[e]   = 28'd0;
      last_wr_data[e]   = '0;
      response_idle[e]  = 0;
      response_stall[e] = 0;
      issued[e]         = 0;
    end
  end

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Monitors and agents
  // ==========================================================================

  always @(posedge clk) begin
    bit [7:0]         next_req_ready;
    bit [7:0]         next_rsp_valid;
    bit [8*256-1:0]   next_rsp_data;
    bit [7:0]         next_wr_ready;
    bit               next_cmd_valid;
    bit [63:0]        next_cmd_data;
    bit               steady;
    bit               top_in_reset;
    bit               engine_in_reset;
    bit [27:0]        address;

    cycle            = cycle + 1;
    scoreboard.cycle = cycle;

    // reset edges as the cluster samples them
    if (!rst_n && reset_prev) begin
      fall_cycle  = cycle;
      rise_cycle  = NEVER;
      resets_seen = resets_seen + 1;
      scoreboard.reset_fall();
      host.reset_seen();
    end
    if (rst_n && !reset_prev) begin
      rise_cycle = cycle;
      drain_open = 8'hFF;
    end
    reset_prev = rst_n;
    if (cycle == fall_cycle + 6) begin
      scoreboard.reset_reached();
      armed = 1'b1;
      for (int e = 0; e < ENGINES; e++)
        issued[e] = 0;
    end

    // The reset reaches the top three cycles after the pin and the engines
    // five. A port may take a transfer in the cycle after its synchronized
    // reset falls, so the windows end at the pin's rise plus two and four.
    // Each window starts one cycle after the reset reaches the logic.
    top_in_reset    = cycle >= fall_cycle + 4 && cycle <= rise_cycle + 2;
    engine_in_reset = cycle >= fall_cycle + 6 && cycle <= rise_cycle + 4;
    steady          = rise_cycle != NEVER && cycle > rise_cycle + 6;

    if (armed && top_in_reset && (cmd_ready || cpl_valid))
      scoreboard.fail($sformatf("top output high in reset: cmd_ready %b cpl_valid %b", cmd_ready, cpl_valid));
    if (armed && engine_in_reset && (bank_rd_req_valid != 8'd0 || bank_rd_rsp_ready != 8'd0 || bank_wr_valid != 8'd0))
      scoreboard.fail($sformatf("bank output high in reset: rd_req_valid %b rd_rsp_ready %b wr_valid %b",
                                bank_rd_req_valid, bank_rd_rsp_ready, bank_wr_valid));

    // held transfers
    if (armed && steady) begin
      if (last_cpl_valid && !last_cpl_ready && (!cpl_valid || cpl_data != last_cpl_data))
        scoreboard.fail($sformatf("completion %h changed before it was taken", last_cpl_data));
      for (int e = 0; e < ENGINES; e++) begin
        if (last_req_valid[e] && !last_req_ready[e]
            && (!bank_rd_req_valid[e] || bank_rd_req_addr[28*e +: 28] != last_req_addr[e]))
          scoreboard.fail($sformatf("engine %0d read request %h changed before it was taken", e, last_req_addr[e]));
        if (last_wr_valid[e] && !last_wr_ready[e]
            && (!bank_wr_valid[e] || bank_wr_addr[28*e +: 28] != last_wr_addr[e] || bank_wr_data[256*e +: 256] != last_wr_data[e]))
          scoreboard.fail($sformatf("engine %0d write to %h changed before it was taken", e, last_wr_addr[e]));
      end
    end

    // transfers, bank ports before completions so that rows count first
    if (armed) begin
      for (int e = 0; e < ENGINES; e++) begin
        // Quiet cycles count from the engine's release. Cycles before and in
        // the reset must not shorten the drain that a quiet reset still owes.
        if (bank_rd_rsp_valid[e]) begin
          response_idle[e] = 0;
          if (bank_rd_rsp_ready[e])
            bank[e].response_taken();
        end else if (engine_in_reset) begin
          response_idle[e] = 0;
        end else begin
          response_idle[e] = response_idle[e] + 1;
        end

        if (steady && !bank_rd_rsp_ready[e])
          response_stall[e] = response_stall[e] + 1;
        else
          response_stall[e] = 0;
        if (response_stall[e] > RESPONSE_STALL_MAX)
          scoreboard.fail($sformatf("engine %0d holds bank_rd_rsp_ready low for %0d cycles", e, response_stall[e]));

        if (drain_open[e] && cycle >= rise_cycle + 8 && !bank_rd_req_valid[e] && !bank_rd_rsp_ready[e])
          scoreboard.fail($sformatf("engine %0d holds bank_rd_rsp_ready low during the read drain", e));
        if (bank_rd_req_valid[e] && drain_open[e] && cycle > rise_cycle) begin
          if (response_idle[e] < DRAIN_IDLE)
            scoreboard.fail($sformatf("engine %0d requests a read after %0d quiet cycles out of reset, before the drain ended",
                                      e, response_idle[e]));
          drain_open[e] = 1'b0;
        end

        if (bank_rd_req_valid[e] && bank_rd_req_ready[e]) begin
          address = bank_rd_req_addr[28*e +: 28];
          scoreboard.read_request(e, address);
          bank[e].request(address, cycle);
          if (bank[e].outstanding() > READ_LIMIT)
            scoreboard.fail($sformatf("engine %0d has %0d reads outstanding", e, bank[e].outstanding()));
        end

        if (bank_wr_valid[e] && bank_wr_ready[e]) begin
          scoreboard.write_request(e, bank_wr_addr[28*e +: 28], bank_wr_data[256*e +: 256]);
          bank[e].writes_taken++;
        end
      end

      if (cpl_valid && cpl_ready)
        scoreboard.completion(cpl_data);

      if (cmd_valid && cmd_ready)
        host.accepted(cycle, $realtime);
    end

    last_cpl_valid = cpl_valid;
    last_cpl_ready = cpl_ready;
    last_cpl_data  = cpl_data;
    last_req_valid = bank_rd_req_valid;
    last_req_ready = bank_rd_req_ready;
    last_wr_valid  = bank_wr_valid;
    last_wr_ready  = bank_wr_ready;
    for (int e = 0; e < ENGINES; e++) begin
      last_req_addr[e] = bank_rd_req_addr[28*e +: 28];
      last_wr_addr[e]  = bank_wr_addr[28*e +: 28];
      last_wr_data[e]  = bank_wr_data[256*e +: 256];
    end

    // drive the next edge
    if (feeding)
      feed();
    host.plan(next_cmd_valid, next_cmd_data);
    for (int e = 0; e < ENGINES; e++)
      bank[e].plan(cycle, armed, next_req_ready[e], next_rsp_valid[e], next_rsp_data[256*e +: 256], next_wr_ready[e]);
    cmd_valid         <= next_cmd_valid;
    cmd_data          <= next_cmd_data;
    cpl_ready         <= armed && !cpl_hold && rng.chance(cpl_ready_percent);
    bank_rd_req_ready <= next_req_ready;
    bank_rd_rsp_valid <= next_rsp_valid;
    bank_rd_rsp_data  <= next_rsp_data;
    bank_wr_ready     <= next_wr_ready;

    if (cycle >= watchdog_cycles && !finishing) begin
      scoreboard.fail($sformatf("watchdog: test %s still running", test_name));
      finish_run();
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // Change rst_n on the falling edge. A change made on the rising edge from
  // a resumed task was seen by the cluster in the same edge.
  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_out_of_reset();
    while (!(armed && steady_now()))
      @(negedge clk);
  endtask

  function automatic bit steady_now();
    return rise_cycle != NEVER && cycle > rise_cycle + 6;
  endfunction

  // Port values as the monitor sampled them at the last edge
  function automatic bit quiet_now();
    if (!host.idle() || scoreboard.pending.size() != 0)
      return 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (bank[e].outstanding() != 0 || last_wr_valid[e])
        return 1'b0;
    end
    return !last_cpl_valid;
  endfunction

  task automatic wait_quiet(int limit);
    longint start;
    start = cycle;
    while (!quiet_now()) begin
      if (cycle - start > limit) begin
        scoreboard.fail($sformatf("traffic did not finish within %0d cycles: %0d packets outstanding, host %s",
                                  limit, scoreboard.pending.size(), host.idle() ? "idle" : "busy"));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_packet(ixe_packet packet, int limit);
    longint start;
    start = cycle;
    while (!packet.completed) begin
      if (packet.cut)
        return;
      if (cycle - start > limit) begin
        scoreboard.fail($sformatf("packet with tag %h not completed within %0d cycles", packet.tag, limit));
        return;
      end
      @(negedge clk);
    end
  endtask

  function automatic void send(ixe_packet packet);
    host.send(packet);
  endfunction

  function automatic ixe_packet send_descriptor(int engine, int spare = 1, int fixed = -1);
    ixe_packet packet;
    packet = scoreboard.build_descriptor(engine, list_a, list_b, spare, fixed);
    issued[engine]++;
    send(packet);
    return packet;
  endfunction

  function automatic ixe_packet send_cfg_write(bit [7:0] address, bit [31:0] value);
    ixe_packet packet;
    packet = scoreboard.build_cfg_write(address, value);
    send(packet);
    return packet;
  endfunction

  function automatic ixe_packet send_cfg_read(bit [7:0] address);
    ixe_packet packet;
    packet = scoreboard.build_cfg_read(address);
    send(packet);
    return packet;
  endfunction

  task automatic cfg_read(bit [7:0] address, output ixe_packet packet);
    packet = send_cfg_read(address);
    wait_packet(packet, 4000);
  endtask

  task automatic cfg_write(bit [7:0] address, bit [31:0] value);
    ixe_packet packet;
    packet = send_cfg_write(address, value);
    wait_packet(packet, 4000);
  endtask

  // Every register, so that a quiet cluster must show exact counts
  task automatic read_all_registers();
    ixe_packet packet;
    void'(send_cfg_read(REG_ID));
    void'(send_cfg_read(REG_ENGINE_ENABLE));
    void'(send_cfg_read(REG_THREAD_LIMIT));
    void'(send_cfg_read(REG_QUEUE_LEVEL));
    for (int e = 0; e < ENGINES; e++)
      packet = send_cfg_read(REG_COMPARE_COUNT + 8'(e));
    wait_packet(packet, 4000);
  endtask

  // Reset at the minimum length while the host has sent only the first
  // beat of a packet of this kind
  task automatic reset_inside(int kind);
    int waited;
    waited = 0;
    while (!(host.current != null && host.current.kind == kind && host.beat_index == 1) && waited < 3000) begin
      tick(1);
      waited++;
    end
    if (waited == 3000)
      scoreboard.fail("bench could not place the reset inside a packet");
    $display("INFO reset at cycle %0d, reads outstanding %0d %0d %0d %0d %0d %0d %0d %0d", cycle + 1,
             bank[0].outstanding(), bank[1].outstanding(), bank[2].outstanding(), bank[3].outstanding(),
             bank[4].outstanding(), bank[5].outstanding(), bank[6].outstanding(), bank[7].outstanding());
    apply_reset(16);
  endtask

  function automatic int outstanding_of(int engine);
    return issued[engine] - scoreboard.completed_total[engine];
  endfunction

  // ==========================================================================
  // List generators
  // ==========================================================================

  // Both lists are drawn from one ascending sequence, with the shared
  // entries spread evenly through it.
  function automatic void make_lists(int length_a, int length_b, int shared_count, int step_max = 6,
                                     bit [31:0] start = 32'hFFFF_FFFF);
    int        total;
    int        labels[];
    int        swap;
    int        other;
    bit [31:0] value;

    if (shared_count > length_a)
      shared_count = length_a;
    if (shared_count > length_b)
      shared_count = length_b;
    total  = length_a + length_b - shared_count;
    labels = new[total];
    for (int i = 0; i < total; i++)
      labels[i] = (i < shared_count) ? 2 : (i < length_a) ? 0 : 1;
    for (int i = total - 1; i > 0; i--) begin
      other         = rng.range(0, i);
      swap          = labels[i];
      labels[i]     = labels[other];
      labels[other] = swap;
    end

    list_a.delete();
    list_b.delete();
    value = (start == 32'hFFFF_FFFF) ? 32'(rng.range(0, 1 << 24)) : start;
    for (int i = 0; i < total; i++) begin
      if (i != 0 || start == 32'hFFFF_FFFF)
        value = value + 32'(rng.range(1, step_max));
      if (labels[i] != 1)
        list_a.push_back(value);
      if (labels[i] != 0)
        list_b.push_back(value);
    end
  endfunction

  // Function arguments are evaluated in no set order (Verilator takes them
  // right to left), so two draws never share one call.
  function automatic void make_random_lists(int low, int high, int shared_count, int step_max = 6);
    int length_a;
    int length_b;
    length_a = rng.range(low, high);
    length_b = rng.range(low, high);
    make_lists(length_a, length_b, shared_count, step_max);
  endfunction

  function automatic void make_workload_lists();
    int length_a;
    int length_b;
    int shorter;
    length_a = rng.range(256, 2048);
    length_b = rng.range(256, 2048);
    shorter  = (length_a < length_b) ? length_a : length_b;
    make_lists(length_a, length_b, shorter * rng.range(10, 30) / 100);
  endfunction

  // Identical lists, one full row a compare
  function automatic void make_dense_lists(int length);
    make_lists(length, length, length, 3);
  endfunction

  function automatic void push_run(ref bit [31:0] list[$], input bit [31:0] first, input int count);
    for (int i = 0; i < count; i++)
      list.push_back(first + 32'(i));
  endfunction

  // ==========================================================================
  // Measurement window
  // ==========================================================================

  // lengths of the dense threads that the feed sends
  localparam int DENSE_SHORTEST = 1000;
  localparam int DENSE_LONGEST  = 2000;

  // Eight running and three queued for each engine. A fourth queued
  // descriptor would fill the queue and stall the command stream, which
  // would delay the counter reads that bound the window.
  int        feed_credit       = 11;
  bit        feeding           = 1'b0;
  bit        feed_dense        = 1'b0;
  int        feed_mask         = 0;
  longint    window_start      = 0;
  longint    window_end        = 0;
  realtime   window_start_time = 0.0;
  realtime   window_end_time   = 0.0;
  bit [31:0] counts_start[ENGINES];
  bit [31:0] counts_end[ENGINES];
  longint    first_dispatch    = 0;
  longint    last_completion   = 0;

  // Called by the monitor at each edge, before the host plans its beat
  function automatic void feed();
    for (int e = 0; e < ENGINES; e++) begin
      if (feed_mask[e] && outstanding_of(e) < feed_credit) begin
        if (feed_dense)
          make_dense_lists(rng.range(DENSE_SHORTEST, DENSE_LONGEST));
        else
          make_workload_lists();
        void'(send_descriptor(e));
      end
    end
  endfunction

  // Eight back-to-back reads, so the engines are sampled within a few cycles
  task automatic read_compare_counts(output longint start_cycle, output realtime start_time,
                                     output bit [31:0] counts[ENGINES]);
    ixe_packet packets[ENGINES];
    for (int e = 0; e < ENGINES; e++)
      packets[e] = send_cfg_read(REG_COMPARE_COUNT + 8'(e));
    for (int e = 0; e < ENGINES; e++) begin
      wait_packet(packets[e], 4000);
      counts[e] = packets[e].data();
    end
    start_cycle = packets[0].first_cycle;
    start_time  = packets[0].first_time;
  endtask

  task automatic check_queues_hold(int mask, output bit all_held);
    ixe_packet packet;
    cfg_read(REG_QUEUE_LEVEL, packet);
    all_held = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      if (mask[e] && packet.data()[4*e +: 4] == 4'd0)
        all_held = 1'b0;
    end
  endtask

  task automatic print_window();
    longint compares;
    longint window;
    real    rate;
    compares = 0;
    for (int e = 0; e < ENGINES; e++)
      compares += longint'(counts_end[e] - counts_start[e]);
    window = window_end - window_start;
    rate   = (window > 0) ? 1000.0 * real'(compares) / (8.0 * real'(window)) : 0.0;
    $display("FIGURE compares_per_kcycle %0.1f", rate);
    $display("FIGURE window_start_ns %0.3f", window_start_time);
    $display("FIGURE window_end_ns %0.3f", window_end_time);
    $display("INFO window of %0d cycles, %0d compares", window, compares);
    for (int e = 0; e < ENGINES; e++)
      $display("INFO engine %0d: %0d compares in the window", e, counts_end[e] - counts_start[e]);
  endtask

  // Every loaded engine must hold the sustained rate on its own
  function automatic void check_rates(int mask);
    longint window;
    real    rate;
    window = window_end - window_start;
    for (int e = 0; e < ENGINES; e++) begin
      rate = 1000.0 * real'(counts_end[e] - counts_start[e]) / real'(window);
      if (mask[e] && rate < real'(RATE_MIN))
        scoreboard.fail($sformatf("engine %0d ran %0.1f compares per 1,000 cycles in the window, below %0d",
                                  e, rate, RATE_MIN));
    end
  endfunction

  // Full and partial load: queues are kept fed from the first dispatch to
  // the end of the window, then the threads drain and are checked.
  task automatic run_load(int mask);
    bit     held;
    longint total;
    real    rate;

    feed_mask      = mask;
    feeding        = 1'b1;
    first_dispatch = cycle;

    tick(300);
    held = 1'b0;
    while (!held) begin
      check_queues_hold(mask, held);
      if (!held)
        tick(16);
    end
    read_compare_counts(window_start, window_start_time, counts_start);

    while (cycle < window_start + 8100)
      tick(1);
    read_compare_counts(window_end, window_end_time, counts_end);
    check_queues_hold(mask, held);
    if (!held)
      $display("NOTE a descriptor queue was empty at the end of the window");
    feeding = 1'b0;

    print_window();
    check_rates(mask);
    wait_quiet(20000);
    last_completion = cycle;
    total = scoreboard.compares_total();
    rate  = 1000.0 * real'(total) / (8.0 * real'(last_completion - first_dispatch));
    $display("INFO whole run: %0d compares in %0d cycles, %0.1f compares per 1,000 cycles per engine",
             total, last_completion - first_dispatch, rate);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    run_load(8'hFF);
  endtask

  task automatic test_partial();
    run_load(8'h01);
  endtask

  // One configuration packet every 64 cycles and no thread
  task automatic test_idle();
    int step;
    tick(64);
    read_compare_counts(window_start, window_start_time, counts_start);
    step = 0;
    while (cycle < window_start + 8100) begin
      case (step % 4)
        0:       void'(send_cfg_read(REG_ID));
        1:       void'(send_cfg_write(REG_THREAD_LIMIT, LIMIT_RESET));
        2:       void'(send_cfg_read(REG_QUEUE_LEVEL));
        default: void'(send_cfg_read(REG_COMPARE_COUNT + 8'(step % ENGINES)));
      endcase
      step++;
      tick(64);
    end
    read_compare_counts(window_end, window_end_time, counts_end);
    print_window();
  endtask

  task automatic test_edges();
    int        engine;
    int        length_b;
    bit [31:0] base;
    int        odd_lengths[]      = '{3, 7, 9, 13, 15, 17, 23, 31, 33, 47, 63, 65};
    int        capacity_matches[] = '{8, 9, 4, 5, 12, 3, 0};
    int        capacity_rows[]    = '{2, 2, 1, 1, 2, 0, 0};
    engine = 0;

    // empty lists complete at once with no read
    make_lists(0, 10, 0);
    void'(send_descriptor(engine++ % ENGINES));
    make_lists(10, 0, 0);
    void'(send_descriptor(engine++ % ENGINES));
    make_lists(0, 0, 0);
    void'(send_descriptor(engine++ % ENGINES));

    // one-entry lists, matching and not
    list_a = {32'd5};
    list_b = {32'd6};
    void'(send_descriptor(engine++ % ENGINES));
    list_a = {32'd6};
    list_b = {32'd5};
    void'(send_descriptor(engine++ % ENGINES));
    list_a = {32'd5};
    list_b = {32'd5};
    void'(send_descriptor(engine++ % ENGINES));
    list_a = {32'd0};
    list_b = {32'd0};
    void'(send_descriptor(engine++ % ENGINES));
    list_a = {32'hFFFF_FFFF};
    list_b = {32'hFFFF_FFFF};
    void'(send_descriptor(engine++ % ENGINES));

    // one entry against a longer list: below, inside, at the end, past it
    make_lists(0, 100, 0, 4, 32'd1000);
    list_a = {32'd3};
    void'(send_descriptor(engine++ % ENGINES));
    make_lists(0, 100, 0, 4, 32'd1000);
    list_a = {list_b[57] + 32'd1};
    void'(send_descriptor(engine++ % ENGINES));
    make_lists(0, 100, 0, 4, 32'd1000);
    list_a = {list_b[99]};
    void'(send_descriptor(engine++ % ENGINES));
    make_lists(0, 100, 0, 4, 32'd1000);
    list_a = list_b;
    list_b = {list_a[40]};
    void'(send_descriptor(engine++ % ENGINES));
    make_lists(0, 100, 0, 4, 32'd1000);
    list_a = {list_b[99] + 32'd7};
    void'(send_descriptor(engine++ % ENGINES));

    // lengths off the block size
    foreach (odd_lengths[i]) begin
      length_b = rng.range(1, 70);
      make_lists(odd_lengths[i], length_b, rng.range(0, 10), 3);
      void'(send_descriptor(engine++ % ENGINES));
    end

    // 0, 4, 8 and 12 matches, the last compare finding none
    for (int count = 0; count <= 12; count += 4) begin
      list_a.delete();
      list_b.delete();
      base = 32'd100;
      push_run(list_a, base, count);
      push_run(list_b, base, count);
      push_run(list_a, base + 32'd50, 8);
      push_run(list_b, base + 32'd70, 8);
      void'(send_descriptor(engine++ % ENGINES));
      make_lists(37, 29, count, 5);
      void'(send_descriptor(engine++ % ENGINES));
    end

    // twelve matches found early, then an empty compare
    list_a.delete();
    list_b.delete();
    push_run(list_a, 32'd1, 12);
    push_run(list_b, 32'd1, 12);
    push_run(list_a, 32'd20, 4);
    push_run(list_b, 32'd30, 4);
    push_run(list_a, 32'd40, 8);
    void'(send_descriptor(engine++ % ENGINES));

    // capacity at and around a row boundary, and capacity 0
    foreach (capacity_matches[i]) begin
      make_lists(40, 40, capacity_matches[i], 4);
      void'(send_descriptor(engine++ % ENGINES, 0, capacity_rows[i]));
    end
    make_lists(60, 60, 60, 4);
    void'(send_descriptor(engine++ % ENGINES, 0, 65535));
    make_lists(60, 60, 60, 4);
    void'(send_descriptor(engine++ % ENGINES, 0, 7));

    // a one-entry list against the longest list
    make_lists(0, 65535, 0, 2, 32'd500);
    list_a = {32'd10};
    void'(send_descriptor(2));

    // dense and identical lists on every engine
    for (int e = 0; e < ENGINES; e++) begin
      make_random_lists(1, 90, 90, 3);
      void'(send_descriptor(e));
    end

    wait_quiet(8000);
  endtask

  // Short list against a long one with slow reads: the thread ends with
  // beats of list B still in flight.
  task automatic test_reuse();
    for (int e = 0; e < ENGINES; e++)
      bank[e].latency = 64;

    // engine 1 with one context, so the next thread must reuse it
    cfg_write(REG_THREAD_LIMIT, 32'h8888_8818);
    for (int i = 0; i < 4; i++) begin
      make_lists(0, 2048, 0, 3, 32'd5000);
      list_a.delete();
      push_run(list_a, 32'd10, 8);
      void'(send_descriptor(1));
      make_lists(120, 140, 40, 3);
      void'(send_descriptor(1));
    end

    // engine 2 with eight contexts, pairs back to back
    for (int i = 0; i < 10; i++) begin
      make_lists(0, 2048, 0, 3, 32'd5000);
      list_a = {32'd7};
      void'(send_descriptor(2));
      make_lists(60, 300, 30, 3);
      void'(send_descriptor(2));
    end

    // list B the short one
    make_lists(1500, 0, 0, 3, 32'd9000);
    list_b.delete();
    push_run(list_b, 32'd20, 5);
    void'(send_descriptor(3));
    make_lists(70, 70, 35, 3);
    void'(send_descriptor(3));
    wait_quiet(12000);

    // the only thread of engine 4, which then goes idle with reads in flight
    make_lists(0, 2048, 0, 3, 32'd5000);
    list_a = {32'd3};
    void'(send_descriptor(4));
    wait_quiet(4000);
    tick(300);
    make_lists(100, 100, 30, 3);
    void'(send_descriptor(4));
    make_lists(0, 2048, 0, 3, 32'd5000);
    list_a = {32'd3};
    void'(send_descriptor(5));
    tick(3);
    make_lists(100, 100, 30, 3);
    void'(send_descriptor(5));
    wait_quiet(8000);
  endtask

  // Resets in mid-traffic at the minimum length, with the host and the
  // banks carrying on across them
  task automatic test_reset();
    ixe_packet packet;
    bit [7:0]  woken;

    // traffic with many reads outstanding, and registers away from their
    // reset values
    cfg_write(REG_THREAD_LIMIT, 32'h1234_5678);
    for (int e = 0; e < ENGINES; e++) begin
      bank[e].latency              = 60;
      bank[e].response_gap_percent = 10;
      for (int i = 0; i < 5; i++) begin
        make_random_lists(200, 900, 60);
        void'(send_descriptor(e));
      end
    end
    void'(send_cfg_write(REG_ENGINE_ENABLE, 32'h0000_007F));
    tick(250);

    // cut a long packet after its first beat, so that its tail arrives
    // after the reset and must be discarded up to the SYNC beat
    for (int e = 0; e < ENGINES; e++) begin
      bank[e].latency              = 32;
      bank[e].response_gap_percent = 0;
      bank[e].burst_length         = 4;
    end
    // Every engine gets a descriptor right behind the SYNC beat, so that its
    // first read follows the read drain at once.
    send(scoreboard.build_malformed(4'h9, 4'd15));
    reset_inside(KIND_MALFORMED);
    for (int e = 0; e < ENGINES; e++) begin
      make_random_lists(200, 900, 60);
      void'(send_descriptor(e));
    end
    wait_out_of_reset();
    read_all_registers();
    tick(120);

    // cut a descriptor in mid-traffic
    make_lists(40, 40, 10);
    void'(send_descriptor(0));
    reset_inside(KIND_DESCRIPTOR);
    for (int e = 0; e < ENGINES; e++) begin
      make_random_lists(30, 300, 25);
      void'(send_descriptor(e));
    end
    wait_out_of_reset();
    wait_quiet(6000);

    // completions and writes held when the reset comes
    for (int e = 0; e < ENGINES; e++) begin
      make_random_lists(100, 300, 80);
      void'(send_descriptor(e));
    end
    tick(150);
    cpl_hold = 1'b1;
    for (int e = 0; e < 4; e++)
      bank[e].write_hold = 1'b1;
    tick(200);
    $display("INFO reset at cycle %0d, completion valid %b, write valid %b", cycle + 1, cpl_valid, bank_wr_valid);
    apply_reset(16);
    cpl_hold = 1'b0;
    for (int e = 0; e < ENGINES; e++)
      bank[e].write_hold = 1'b0;

    // a read and descriptors right behind the SYNC beat
    void'(send_cfg_read(REG_ENGINE_ENABLE));
    for (int e = 0; e < ENGINES; e++) begin
      make_lists(50, 50, 20);
      void'(send_descriptor(e));
    end
    wait_out_of_reset();
    wait_quiet(6000);

    // Reads still owed to engines that stay idle after the reset. The banks
    // return them one beat every other cycle, and each engine gets its next
    // descriptor as soon as its last old beat has been taken, so its read
    // drain must still run 64 cycles from that beat.
    for (int e = 0; e < ENGINES; e++) begin
      bank[e].latency = 40 + 3 * e;
      for (int i = 0; i < 3; i++) begin
        make_random_lists(400, 900, 60);
        void'(send_descriptor(e));
      end
    end
    tick(200);
    for (int e = 0; e < ENGINES; e++)
      bank[e].burst_length = 1;
    $display("INFO reset with idle engines at cycle %0d, reads outstanding %0d %0d %0d %0d %0d %0d %0d %0d", cycle + 1,
             bank[0].outstanding(), bank[1].outstanding(), bank[2].outstanding(), bank[3].outstanding(),
             bank[4].outstanding(), bank[5].outstanding(), bank[6].outstanding(), bank[7].outstanding());
    apply_reset(16);
    wait_out_of_reset();
    woken = 8'd0;
    for (int waited = 0; waited < 400 && woken != 8'hFF; waited++) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (!woken[e] && bank[e].outstanding() == 0) begin
          make_random_lists(20, 80, 10);
          void'(send_descriptor(e));
          woken[e] = 1'b1;
        end
      end
      tick(1);
    end
    if (woken != 8'hFF)
      scoreboard.fail("banks still hold reads from before the reset");
    wait_quiet(6000);
    for (int e = 0; e < ENGINES; e++)
      bank[e].quiet();

    // a quiet reset, then an access in the first cycle after it
    tick(20);
    $display("INFO quiet reset at cycle %0d", cycle + 1);
    apply_reset(16);
    make_lists(20, 20, 20);
    void'(send_descriptor(6));
    cfg_read(REG_THREAD_LIMIT, packet);
    for (int e = 0; e < ENGINES; e++) begin
      make_random_lists(10, 100, 10);
      void'(send_descriptor(e));
    end
    wait_quiet(6000);
  endtask

  task automatic test_backpressure();
    longint    taken_before;
    bit        saw_ready;
    bit [31:0] near[$];
    bit [31:0] far[$];

    // dense final blocks with writes held until the output queue is full
    for (int e = 0; e < ENGINES; e++)
      bank[e].write_hold = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      for (int i = 0; i < 8; i++) begin
        list_a.delete();
        list_b.delete();
        push_run(list_a, 32'd1, 7);
        list_a.push_back(32'd50);
        list_b.push_back(32'd1);
        list_b.push_back(32'd2);
        push_run(list_b, 32'd10, 5);
        list_b.push_back(32'd50);
        push_run(list_a, 32'd100 + 32'(i), 8 * (i % 3) + 8);
        push_run(list_b, 32'd100 + 32'(i), 8 * (i % 3) + 8);
        void'(send_descriptor(e));
      end
      make_lists(200, 200, 200, 2);
      void'(send_descriptor(e));
    end
    tick(1500);
    for (int e = 0; e < ENGINES; e++)
      bank[e].write_hold = 1'b0;
    wait_quiet(6000);

    // every port pushing back at once
    host.gap_percent  = 30;
    cpl_ready_percent = 40;
    for (int e = 0; e < ENGINES; e++) begin
      bank[e].request_ready_percent = 60;
      bank[e].response_gap_percent  = 30;
      bank[e].write_ready_percent   = 50;
    end
    for (int i = 0; i < 40; i++) begin
      make_random_lists(8, 300, rng.range(0, 120), 4);
      void'(send_descriptor(i % ENGINES));
    end
    wait_quiet(12000);
    host.gap_percent  = 0;
    cpl_ready_percent = 100;
    for (int e = 0; e < ENGINES; e++)
      bank[e].quiet();

    // Window macro contention. Six long threads of every engine keep one
    // list on its first beat while the other advances, so nearly every
    // compare reads the same macro of that window. Short threads started
    // behind them need beats in that macro, which must wait in the response
    // buffer until the reads give way. First list B stays, then list A.
    for (int side = 1; side >= 0; side--) begin
      for (int e = 0; e < ENGINES; e++) begin
        bank[e].latency = 8;
        for (int i = 0; i < 6; i++) begin
          near.delete();
          far.delete();
          push_run(near, 32'd10 + 32'(i), 1196);
          near.push_back(32'd100000);
          near.push_back(32'd100001);
          near.push_back(32'd100002);
          near.push_back(32'd100005);
          push_run(far, 32'd100000, 160);
          list_a = side ? near : far;
          list_b = side ? far : near;
          void'(send_descriptor(e));
        end
      end
      for (int k = 0; k < 24; k++) begin
        for (int e = 0; e < ENGINES; e++) begin
          make_lists(side ? 40 : 120, side ? 120 : 40, 10, 3);
          void'(send_descriptor(e));
        end
      end
      wait_quiet(8000);
    end
    for (int e = 0; e < ENGINES; e++)
      bank[e].quiet();

    // full descriptor queue while completions are stalled
    cpl_hold = 1'b1;
    for (int i = 0; i < 20; i++) begin
      make_random_lists(8, 40, 6);
      void'(send_descriptor(5));
    end
    make_lists(30, 30, 5);
    void'(send_descriptor(6));
    tick(500);
    taken_before = scoreboard.accepted_total[5];
    saw_ready    = 1'b0;
    for (int i = 0; i < 200; i++) begin
      tick(1);
      saw_ready = saw_ready | cmd_ready;
    end
    if (scoreboard.accepted_total[5] != taken_before || saw_ready)
      scoreboard.fail("command beats accepted while the queue of engine 5 was full and completions stalled");
    $display("INFO %0d descriptors of engine 5 taken while completions were stalled", taken_before);
    cpl_hold = 1'b0;
    wait_quiet(6000);
  endtask

  // Write port stalled under dense matches. The output path holds 66 entries
  // and the scatter writer two rows, and a compare starts only while three
  // entries are free.
  localparam int STALL_COMPARES_MIN = 66;
  localparam int STALL_COMPARES_MAX = 68;

  task automatic test_stall();
    int        writes_before[ENGINES];
    bit [31:0] counts_before[ENGINES];
    bit [31:0] counts_after[ENGINES];
    longint    hold_end[ENGINES];
    longint    start_cycle;
    realtime   start_time;
    longint    compares;
    bit        holding;

    // three entries of one thread wait in the writer and the staging FIFO
    for (int e = 0; e < ENGINES; e++) begin
      bank[e].write_hold = 1'b1;
      list_a.delete();
      list_b.delete();
      push_run(list_a, 32'd100, 10);
      push_run(list_b, 32'd100, 10);
      void'(send_descriptor(e));
    end
    tick(300);
    for (int e = 0; e < ENGINES; e++) begin
      if (!bank_wr_valid[e])
        scoreboard.fail($sformatf("engine %0d presents no write with three entries held", e));
      bank[e].write_hold = 1'b0;
    end
    wait_quiet(3000);

    // One row for every compare of identical lists, so the compares that
    // complete while the port is stalled count the entries held
    read_compare_counts(start_cycle, start_time, counts_before);
    for (int e = 0; e < ENGINES; e++) begin
      bank[e].write_hold = 1'b1;
      writes_before[e]   = bank[e].writes_taken;
      for (int i = 0; i < 2; i++) begin
        list_a.delete();
        push_run(list_a, 32'd1000 + 32'(5000 * i), 400);
        list_b = list_a;
        void'(send_descriptor(e));
      end
    end
    tick(500);
    read_compare_counts(start_cycle, start_time, counts_after);
    for (int e = 0; e < ENGINES; e++) begin
      compares = longint'(counts_after[e] - counts_before[e]);
      $display("INFO engine %0d: %0d compares with the write port stalled", e, compares);
      if (bank[e].writes_taken != writes_before[e])
        scoreboard.fail($sformatf("engine %0d had a write accepted while bank_wr_ready was low", e));
      if (compares < STALL_COMPARES_MIN || compares > STALL_COMPARES_MAX)
        scoreboard.fail($sformatf("engine %0d completed %0d compares of one row each with the write port stalled, expected %0d to %0d",
                                  e, compares, STALL_COMPARES_MIN, STALL_COMPARES_MAX));
      bank[e].write_hold = 1'b0;
    end
    wait_quiet(6000);

    // dense random lists, each engine stalled for 200 to 600 cycles
    for (int round = 0; round < 3; round++) begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int i = 0; i < 3; i++) begin
          make_random_lists(60, 400, 400, rng.range(1, 3));
          void'(send_descriptor(e, rng.range(0, 1)));
        end
      end
      tick(rng.range(20, 120));
      for (int e = 0; e < ENGINES; e++) begin
        bank[e].write_hold = 1'b1;
        hold_end[e]        = cycle + longint'(rng.range(200, 600));
      end
      holding = 1'b1;
      while (holding) begin
        tick(1);
        holding = 1'b0;
        for (int e = 0; e < ENGINES; e++) begin
          if (cycle >= hold_end[e])
            bank[e].write_hold = 1'b0;
          holding = holding | bank[e].write_hold;
        end
      end
      wait_quiet(8000);
    end

    // last rows full, then padded
    end_idle_worst = 0;
    check_dense_writes(400);
    check_dense_writes(402);
    $display("FIGURE thread_end_idle_cycles %0d", end_idle_worst);
  endtask

  // Eight threads of identical lists on every engine, with the write port
  // always ready. Until the fifth thread ends, four or more of an engine's
  // threads run and every compare but a thread's last gives a full row, so
  // the idle cycles between one end and the next are bounded by one end's
  // four. Each of the four gaps is held to it, so that a slow end cannot
  // hide behind fast ones.
  localparam int END_IDLE_MAX = 4;
  localparam int DENSE_ENDS   = 4;

  // most idle cycles of any engine between two ends, for the figure
  longint end_idle_worst;

  task automatic check_dense_writes(int length);
    int     base[ENGINES];
    longint first_cycle[ENGINES];
    int     first_writes[ENGINES];
    int     ends_seen[ENGINES];
    longint idle[ENGINES][DENSE_ENDS];
    int     done;
    int     waited;

    for (int e = 0; e < ENGINES; e++) begin
      base[e]         = scoreboard.threads_written[e];
      first_cycle[e]  = 0;
      first_writes[e] = 0;
      ends_seen[e]    = 0;
      for (int i = 0; i < 8; i++) begin
        list_a.delete();
        push_run(list_a, 32'd1000 + 32'(5000 * i), length);
        list_b = list_a;
        void'(send_descriptor(e));
      end
    end

    // at most one end a cycle, since the port takes one row a cycle
    done   = 0;
    waited = 0;
    while (done < ENGINES && waited < 4000) begin
      tick(1);
      waited++;
      for (int e = 0; e < ENGINES; e++) begin
        if (scoreboard.threads_written[e] == base[e] + ends_seen[e] || ends_seen[e] > DENSE_ENDS)
          continue;
        ends_seen[e]++;
        if (ends_seen[e] == 1) begin
          first_cycle[e]  = cycle;
          first_writes[e] = bank[e].writes_taken;
          continue;
        end
        idle[e][ends_seen[e] - 2] = (cycle - first_cycle[e]) - longint'(bank[e].writes_taken - first_writes[e]);
        if (ends_seen[e] == DENSE_ENDS + 1) begin
          done++;
          check_end_idle(e, length, idle[e]);
        end
      end
    end
    if (done < ENGINES)
      scoreboard.fail($sformatf("dense threads of %0d entries did not reach their fifth end within 4000 cycles", length));
    wait_quiet(6000);
  endtask

  // idle holds the idle cycles from the first end up to each later end
  function automatic void check_end_idle(int engine, int length, longint idle[DENSE_ENDS]);
    string  each_end;
    longint gap[DENSE_ENDS];

    each_end = "";
    for (int k = 0; k < DENSE_ENDS; k++) begin
      gap[k] = (k == 0) ? idle[0] : idle[k] - idle[k - 1];
      each_end = {each_end, $sformatf(" %0d", gap[k])};
      if (gap[k] > end_idle_worst)
        end_idle_worst = gap[k];
    end
    $display("INFO engine %0d: %0d idle write cycles across %0d thread ends of %0d entries, after each end%s",
             engine, idle[DENSE_ENDS - 1], DENSE_ENDS, length, each_end);

    for (int k = 0; k < DENSE_ENDS; k++) begin
      if (gap[k] > END_IDLE_MAX) begin
        scoreboard.fail($sformatf("engine %0d left its ready write port idle for %0d cycles after thread end %0d of %0d entries, at most %0d",
                                  engine, gap[k], k + 1, length, END_IDLE_MAX));
        return;
      end
    end
  endfunction

  // Dense threads fed as in the workload, eight running and three queued on
  // every engine, reads answered after 32 cycles and bank_wr_ready low for
  // exactly two cycles once. With the port ready, an engine of dense threads
  // writes a row every cycle apart from four idle cycles at each thread end.
  // A window after the drop may therefore lose four cycles for each end
  // inside it and four more for an end just before it. These four also
  // cover the few cycles that the output path needs to resume after the drop.
  localparam int DROP_AFTER  = 3000;
  localparam int RATE_WINDOW = 2000;
  localparam int LATE_START  = 3000;

  // samples of the port drop run: cycle, rows accepted and thread ends
  longint port_cycle[6];
  int     port_rows[6][ENGINES];
  int     port_ends[6][ENGINES];
  int     port_low[ENGINES];

  function automatic void mark_port(int index);
    port_cycle[index] = cycle;
    for (int e = 0; e < ENGINES; e++) begin
      port_rows[index][e] = bank[e].writes_taken;
      port_ends[index][e] = scoreboard.threads_written[e];
    end
  endfunction

  // The value seen at a falling edge is the one sampled at the next rising
  // edge.
  task automatic tick_watching_port(int count);
    repeat (count) begin
      tick(1);
      for (int e = 0; e < ENGINES; e++) begin
        if (!bank_wr_ready[e])
          port_low[e]++;
      end
    end
  endtask

  // rows a cycle of the worst engine between two samples
  function automatic real port_rate(string span, int from, int to, bit bounded);
    longint cycles;
    int     rows;
    int     ends;
    real    rate;
    real    limit;
    real    worst;

    cycles = port_cycle[to] - port_cycle[from];
    worst  = 1.0;
    for (int e = 0; e < ENGINES; e++) begin
      rows  = port_rows[to][e] - port_rows[from][e];
      ends  = port_ends[to][e] - port_ends[from][e];
      rate  = real'(rows) / real'(cycles);
      limit = 1.0 - 4.0 * real'(ends + 1) / real'(cycles);
      if (rate < worst)
        worst = rate;
      $display("INFO engine %0d: %0.3f rows a cycle %s, %0d rows in %0d cycles with %0d thread ends, limit %0.3f",
               e, rate, span, rows, cycles, ends, limit);
      if (bounded && rate < limit)
        scoreboard.fail($sformatf("engine %0d wrote %0.3f rows a cycle %s, below %0.3f with %0d thread ends",
                                  e, rate, span, limit, ends));
    end
    return worst;
  endfunction

  task automatic test_port_drop();
    real after;
    real late;

    for (int e = 0; e < ENGINES; e++) begin
      bank[e].quiet();
      bank[e].latency = 32;
      port_low[e]     = 0;
    end
    feed_mask  = 8'hFF;
    feed_dense = 1'b1;
    feeding    = 1'b1;

    // steady writing
    tick_watching_port(DROP_AFTER - RATE_WINDOW);
    mark_port(0);
    tick_watching_port(RATE_WINDOW);
    mark_port(1);

    // bank_wr_ready falls after the next rising edge and rises two cycles later
    for (int e = 0; e < ENGINES; e++)
      bank[e].write_hold = 1'b1;
    tick_watching_port(2);
    for (int e = 0; e < ENGINES; e++)
      bank[e].write_hold = 1'b0;
    tick_watching_port(1);
    mark_port(2);

    // two windows after the drop
    tick_watching_port(RATE_WINDOW);
    mark_port(3);
    tick_watching_port(LATE_START - RATE_WINDOW);
    mark_port(4);
    tick_watching_port(RATE_WINDOW);
    mark_port(5);
    feeding    = 1'b0;
    feed_dense = 1'b0;

    for (int e = 0; e < ENGINES; e++) begin
      if (port_low[e] != 2)
        scoreboard.fail($sformatf("bench held bank_wr_ready of engine %0d low for %0d cycles, not two",
                                  e, port_low[e]));
    end
    void'(port_rate("before the drop", 0, 1, 1'b0));
    after = port_rate("in the first window after the drop", 2, 3, 1'b1);
    late  = port_rate("in the later window", 4, 5, 1'b1);
    $display("FIGURE rate_after_port_drop %0.3f", after);
    $display("FIGURE rate_late_after_port_drop %0.3f", late);
    wait_quiet(8000);
  endtask

  // Dense threads of set lengths sent back to back to every engine, with
  // every port ready and reads answered at a fixed latency. A thread ends in
  // the cycle in which its last row is accepted. An interval runs from the
  // cycle after one end up to and including the cycle of the next end, and
  // its idle cycles are those in which bank_wr_valid and bank_wr_ready are
  // not both high. An interval that starts with at least four of the
  // engine's threads not yet ended may hold at most END_IDLE_MAX idle cycles.
  // The span before the first end is not bounded. Mixes d to i place their
  // thread ends where one cycle more in the output path or in the window
  // fill exceeds the bound, which mixes a to c do not.
  localparam int THREADS_LEFT_MIN = 4;

  // most idle cycles of any engine in one interval, for the figure
  int ends_idle_worst;

  task automatic test_dense_ends();
    int lengths_a[] = '{590, 413, 629, 1293, 169, 130, 1332, 686};
    int lengths_b[] = '{1477, 1332, 327, 857, 1283, 271, 1106, 1089, 1465, 411, 632, 1297};
    int lengths_c[] = '{1311, 253, 951, 237, 1496, 1330, 1285, 324, 1219, 1310, 1084, 1224};
    int lengths_d[] = '{1000, 1210, 991, 186, 1003, 1219, 452, 656};
    int lengths_e[] = '{1336, 605, 1194, 270, 941, 989, 944, 436, 391, 994, 518};

    ends_idle_worst = 0;
    check_ends_idle("a", lengths_a, 32);
    check_ends_idle("b", lengths_b, 1);
    check_ends_idle("c", lengths_c, 8);
    check_ends_idle("d", lengths_d, 30);
    check_ends_idle("e", lengths_e, 7);
    report_mixes("idle_between_ends");
  endtask

  // More dense mixes, bounded as in test_dense_ends and found by a random
  // search. Mixes f and g end threads where two more cycles in the output
  // queue at a thread end exceed the bound, and mixes h and i where a window
  // beat that is written a cycle late holds the compare.
  task automatic test_end_mixes();
    int lengths_f[] = '{1474, 1470, 197, 1102, 1128, 1445, 765, 979, 137, 186, 484, 986};
    int lengths_g[] = '{687, 708, 467, 1318, 351, 1053, 767, 736, 1471};
    int lengths_h[] = '{1182, 505, 1279, 1035, 692, 990, 724, 376, 1036, 843, 1451, 1438};
    int lengths_i[] = '{303, 102, 1494, 505, 1108, 583, 1498, 1429, 1163, 897, 1374};

    ends_idle_worst = 0;
    check_ends_idle("f", lengths_f, 13);
    check_ends_idle("g", lengths_g, 10);
    check_ends_idle("h", lengths_h, 9);
    check_ends_idle("i", lengths_i, 52);
    report_mixes("end_mixes_idle");
  endtask

  task automatic report_mixes(string figure);
    $display("FIGURE %s %0d", figure, ends_idle_worst);
    for (int e = 0; e < ENGINES; e++)
      bank[e].quiet();
  endtask

  task automatic check_ends_idle(string label, int lengths[], int latency);
    int     base[ENGINES];
    int     ends_seen[ENGINES];
    longint end_cycle[ENGINES];
    int     end_rows[ENGINES];
    string  each_interval[ENGINES];
    int     last_counted;
    int     idle;
    int     done;
    int     waited;

    for (int e = 0; e < ENGINES; e++) begin
      bank[e].quiet();
      bank[e].latency  = latency;
      base[e]          = scoreboard.threads_written[e];
      ends_seen[e]     = 0;
      end_cycle[e]     = 0;
      end_rows[e]      = 0;
      each_interval[e] = "";
    end

    // Eleven descriptors fit each engine's contexts and queue. A twelfth
    // fills the queue and holds the command stream until the engine takes
    // one, so the twelfth of every engine goes last.
    for (int e = 0; e < ENGINES; e++) begin
      for (int i = 0; i < lengths.size() && i < 11; i++) begin
        make_dense_lists(lengths[i]);
        void'(send_descriptor(e));
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      for (int i = 11; i < lengths.size(); i++) begin
        make_dense_lists(lengths[i]);
        void'(send_descriptor(e));
      end
    end

    // one end a cycle at most, since the port takes one row a cycle
    last_counted = lengths.size() - THREADS_LEFT_MIN + 1;
    done         = 0;
    waited       = 0;
    while (done < ENGINES && waited < 8000) begin
      tick(1);
      waited++;
      for (int e = 0; e < ENGINES; e++) begin
        if (ends_seen[e] == last_counted || scoreboard.threads_written[e] == base[e] + ends_seen[e])
          continue;
        ends_seen[e]++;
        if (ends_seen[e] > 1) begin
          idle = int'(cycle - end_cycle[e]) - (bank[e].writes_taken - end_rows[e]);
          each_interval[e] = {each_interval[e], $sformatf(" %0d", idle)};
          if (idle > ends_idle_worst)
            ends_idle_worst = idle;
          if (idle > END_IDLE_MAX)
            scoreboard.fail($sformatf("case (%s): engine %0d left its ready write port idle for %0d cycles between thread ends %0d and %0d, at most %0d",
                                      label, e, idle, ends_seen[e] - 1, ends_seen[e], END_IDLE_MAX));
        end
        end_cycle[e] = cycle;
        end_rows[e]  = bank[e].writes_taken;
        if (ends_seen[e] == last_counted) begin
          done++;
          $display("INFO case (%s): engine %0d idle write cycles between thread ends 1 to %0d:%s",
                   label, e, last_counted, each_interval[e]);
        end
      end
    end
    if (done < ENGINES)
      scoreboard.fail($sformatf("case (%s): dense threads did not reach thread end %0d within 8000 cycles",
                                label, last_counted));
    wait_quiet(8000);
  endtask

  // Thread ends at a write port that drops bank_wr_ready for one to four
  // cycles at most ready cycles. Every engine runs short dense threads,
  // threads whose capacity cuts their rows and threads with no common entry,
  // so that many end markers are taken while rows of the thread or of others
  // still wait in the port. The scoreboard fails a completion that comes
  // before the thread's last written row.
  localparam int END_STALL_THREADS = 14;
  localparam int DROP_PERCENT      = 75;
  localparam int DROP_LONGEST      = 4;

  int drop_left[ENGINES];

  // At least one ready cycle follows every drop
  task automatic tick_with_drops(int count);
    repeat (count) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (drop_left[e] != 0) begin
          bank[e].write_hold = 1'b1;
          drop_left[e]--;
        end else begin
          bank[e].write_hold = 1'b0;
          if (rng.chance(DROP_PERCENT))
            drop_left[e] = rng.range(1, DROP_LONGEST);
        end
      end
      tick(1);
    end
  endtask

  function automatic void send_end_stall_thread(int engine);
    int length;
    int rows;
    if (rng.chance(20)) begin
      make_random_lists(4, 40, 0, 4);
      void'(send_descriptor(engine));
      return;
    end
    length = rng.range(5, 44);
    rows   = (length + 3) / 4;
    make_dense_lists(length);
    if (rng.chance(35))
      void'(send_descriptor(engine, 0, rng.range(0, rows - 1)));
    else
      void'(send_descriptor(engine, rng.range(0, 1)));
  endfunction

  // The last thread of each round is followed by no row, and the port is
  // held from before its end until well after it. With a capacity of one
  // row, the end marker is taken while the written row still waits in the
  // port, and with two, while both rows wait. The hold lasts 200 cycles or
  // more because a thread sent to an idle engine gives its first row about
  // 115 cycles after its descriptor.
  task automatic test_end_stall();
    int waited;
    int capacities[] = '{1, 2, 2, 3};

    for (int e = 0; e < ENGINES; e++) begin
      bank[e].latency = rng.range(2, 12);
      drop_left[e]    = 0;
    end
    for (int i = 0; i < END_STALL_THREADS; i++) begin
      for (int e = 0; e < ENGINES; e++)
        send_end_stall_thread(e);
    end
    waited = 0;
    while (!quiet_now() && waited < 4000) begin
      tick_with_drops(1);
      waited++;
    end
    for (int e = 0; e < ENGINES; e++)
      bank[e].write_hold = 1'b0;
    wait_quiet(2000);

    // one thread a round on every engine, held at its end
    foreach (capacities[round]) begin
      for (int e = 0; e < ENGINES; e++) begin
        bank[e].write_hold = 1'b1;
        make_dense_lists(rng.range(13, 24));
        void'(send_descriptor(e, 0, capacities[round]));
      end
      tick(rng.range(200, 240));
      for (int e = 0; e < ENGINES; e++)
        bank[e].write_hold = 1'b0;
      wait_quiet(2000);
    end
    for (int e = 0; e < ENGINES; e++)
      bank[e].quiet();
  endtask

  // ==========================================================================
  // Thread ends behind a stalled completion port
  // ==========================================================================

  localparam int COMPLETION_STALL_SHORT  = 7;
  localparam int COMPLETION_STALL_CYCLES = 1200;

  // One window of beats, and four more for the eight compares, two blocks
  // a beat, that the pipeline and the staging FIFO can hold past the rows
  // written
  localparam int STALL_READ_AHEAD_MAX = WINDOW_BEATS + 4;

  // With cpl_ready held low, every engine runs one long dense thread beside
  // seven short ones. The top and the engine hold at most five completions
  // of an engine and the scatter writer one more, so a later short thread's
  // end waits at the head of the empty output queue. The path then stops at
  // the staging FIFO and the compare holds, so the long thread compares no
  // further and its reads stay within a window of its written rows.
  task automatic test_completion_stall();
    ixe_packet long_packet[ENGINES];
    ixe_thread thread;
    int        ahead[2];

    cpl_hold = 1'b1;
    for (int e = 0; e < ENGINES; e++) begin
      make_dense_lists(1200);
      long_packet[e] = send_descriptor(e);
      for (int i = 0; i < COMPLETION_STALL_SHORT; i++) begin
        make_dense_lists(16);
        void'(send_descriptor(e));
      end
    end
    tick(COMPLETION_STALL_CYCLES);

    for (int e = 0; e < ENGINES; e++) begin
      thread = long_packet[e].thread;
      for (int s = 0; s < 2; s++)
        ahead[s] = thread.reads_seen[s] - thread.rows_seen / 2;
      $display("INFO engine %0d: long thread read %0d and %0d beats ahead of its %0d written rows",
               e, ahead[0], ahead[1], thread.rows_seen);
      for (int s = 0; s < 2; s++) begin
        if (ahead[s] > STALL_READ_AHEAD_MAX)
          scoreboard.fail($sformatf("engine %0d read list %s of thread %0d %0d beats ahead of its %0d written rows while a thread end waited for the completion port, at most %0d",
                                    e, s ? "B" : "A", thread.serial, ahead[s], thread.rows_seen, STALL_READ_AHEAD_MAX));
      end
    end
    cpl_hold = 1'b0;
    wait_quiet(6000);
  endtask

  // Output queue backlog on engine 0. Dense threads give about a row a
  // cycle, the write port drops for ten cycles at a time and short threads
  // end between them, so the queue head often waits after its macro read
  // while the queue is written or idle.
  task automatic test_queue_head();
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 3; i++) begin
        list_a.delete();
        push_run(list_a, 32'd1000 + 32'(5000 * i), 400);
        list_b = list_a;
        void'(send_descriptor(0));
      end
      for (int i = 0; i < 4; i++) begin
        make_random_lists(20, 80, 30, 3);
        void'(send_descriptor(0));
      end
      tick(80);

      if (round == 0) begin
        for (int drop = 0; drop < 12; drop++) begin
          bank[0].write_hold = 1'b1;
          tick(10);
          bank[0].write_hold = 1'b0;
          tick(rng.range(2, 16));
        end
      end else begin
        bank[0].write_ready_percent = 50;
      end
      wait_quiet(6000);
      bank[0].quiet();
    end

    // Eight threads of identical lists with the write port held. Their last
    // compares each give a row and an end marker as the output path fills,
    // so the queue takes all 64 entries behind a head already read from it.
    for (int round = 0; round < 2; round++) begin
      bank[0].write_hold = 1'b1;
      for (int i = 0; i < 8; i++) begin
        list_a.delete();
        push_run(list_a, 32'd100 + 32'(10000 * i), round == 0 ? 32 : 28 + 8 * i);
        list_b = list_a;
        void'(send_descriptor(0));
      end
      tick(600);
      bank[0].write_hold = 1'b0;
      wait_quiet(6000);
    end
  endtask

  // Compares held in C1 and C2. Short identical lists end a thread every
  // few compares, and each end that carries a full row and a marker holds
  // the compare pipeline for a cycle with another thread's block read. The
  // write port stays ready, so the output queue does not back up.
  task automatic test_compare_hold();
    int length;
    for (int round = 0; round < 4; round++) begin
      for (int e = 0; e < ENGINES; e++) begin
        for (int i = 0; i < 8; i++) begin
          length = 4 * rng.range(2, 10);
          if (i % 4 == 3) begin
            make_lists(length, length + rng.range(0, 12), length / 2, 3);
          end else begin
            list_a.delete();
            push_run(list_a, 32'(rng.range(0, 1 << 24)), length);
            list_b = list_a;
          end
          void'(send_descriptor(e));
        end
      end
      wait_quiet(4000);
    end
  endtask

  // THREAD_LIMIT of engine 0 lowered to 2 while its eight contexts hold
  // threads, with the reads held so that none can end before the write. A
  // thread queued behind them may start only while fewer than two run, so
  // at least six of the eight must have completed when it first reads.
  task automatic test_limit_lower();
    ixe_packet running[8];
    ixe_packet late;
    ixe_packet packet;
    int        completed;
    int        waited;

    bank[0].request_ready_percent = 0;
    for (int i = 0; i < 8; i++) begin
      if (i < 2)
        make_lists(200, 200, 40);
      else
        make_lists(2000, 2000, 100);
      running[i] = send_descriptor(0);
    end
    while (!host.idle())
      tick(1);
    tick(100);
    cfg_read(REG_QUEUE_LEVEL, packet);
    if (packet.data()[3:0] != 4'd0)
      scoreboard.fail($sformatf("engine 0 still queues %0d of eight descriptors with all contexts free",
                                packet.data()[3:0]));

    cfg_write(REG_THREAD_LIMIT, 32'h8888_8882);
    make_lists(16, 16, 6);
    late = send_descriptor(0);
    while (!host.idle())
      tick(1);
    tick(50);
    bank[0].request_ready_percent = 100;

    waited = 0;
    while (late.thread.reads_seen[0] + late.thread.reads_seen[1] == 0 && !late.completed && waited < 12000) begin
      tick(1);
      waited++;
    end
    completed = 0;
    foreach (running[i])
      completed += running[i].completed;
    $display("INFO engine 0 started its ninth thread with %0d of eight completed", completed);
    if (completed < 6)
      scoreboard.fail($sformatf("engine 0 started a thread with %0d threads running under THREAD_LIMIT 2",
                                8 - completed));
    wait_quiet(12000);

    check_eight_limits();
    cfg_write(REG_THREAD_LIMIT, LIMIT_RESET);
  endtask

  // Fields of 0 and above 8 allow eight threads. With the reads held, every
  // engine must start an empty thread behind seven held ones and must not
  // start it behind eight.
  task automatic check_eight_limits();
    bit [3:0]  codes[] = '{4'h0, 4'h9, 4'hF};
    ixe_packet held_threads[ENGINES][$];
    ixe_packet free_thread[ENGINES];
    int        waited;

    foreach (codes[c]) begin
      for (int fewer = 1; fewer >= 0; fewer--) begin
        cfg_write(REG_THREAD_LIMIT, {8{codes[c]}});
        for (int e = 0; e < ENGINES; e++) begin
          bank[e].request_ready_percent = 0;
          held_threads[e].delete();
          for (int i = 0; i < 8 - fewer; i++) begin
            make_lists(16, 16, 2);
            held_threads[e].push_back(send_descriptor(e));
          end
          make_lists(0, 8, 0);
          free_thread[e] = send_descriptor(e);
        end
        waited = 0;
        while (!host.idle() && waited < 2000) begin
          tick(1);
          waited++;
        end
        tick(150);

        for (int e = 0; e < ENGINES; e++) begin
          if (fewer && !free_thread[e].completed)
            scoreboard.fail($sformatf("engine %0d with THREAD_LIMIT field %h ran fewer than eight threads at once",
                                      e, codes[c]));
          if (!fewer && free_thread[e].completed)
            scoreboard.fail($sformatf("engine %0d with THREAD_LIMIT field %h ran more than eight threads at once",
                                      e, codes[c]));
          bank[e].request_ready_percent = 100;
        end
        wait_quiet(4000);
      end
    end
  endtask

  // ==========================================================================
  // First start of a context at a thread end
  // ==========================================================================

  // The window beat counts of a context are not reset, and they stay unknown
  // in four-state simulation until the context first starts. The test must
  // therefore be the first of its run. Every engine gets seven dense threads
  // whose lengths place three thread ends in consecutive cycles, with the
  // reserve low and five or more threads holding data, and an eighth thread
  // that goes into context 7. Engine 0 is the pilot, and its first
  // completion dates the first end of the others, which get the same
  // descriptors LATE_SPACING cycles apart. LATE_LEAD covers the dispatch of
  // a descriptor and the path from a thread end to its completion. Engines
  // 1 to 7 start their eighth thread from three cycles before that end to
  // three after it.
  localparam int LATE_THREADS = 7;
  localparam int LATE_LENGTH  = 400;
  localparam int LATE_SPACING = 64;
  localparam int LATE_LEAD    = 24;
  localparam int LATE_WAIT    = 3000;

  task automatic test_late_context();
    int        late_blocks[LATE_THREADS] = '{1, 0, 0, 0, -1, -1, -1};
    ixe_packet threads[ENGINES][$];
    int        offset[ENGINES];
    longint    batch_start;
    longint    pilot_end;
    longint    send_cycle;
    int        waited;
    int        left;
    bit        hung;

    if (scoreboard.threads_checked != 0) begin
      scoreboard.fail("late_context: threads ran before it, so no context is still unknown");
      return;
    end
    for (int e = 0; e < ENGINES; e++) begin
      bank[e].quiet();
      threads[e].delete();
      offset[e] = e - 4;
    end

    // The read drain after reset would hold back the threads of the first
    // engine alone, so it is waited out.
    tick(DRAIN_IDLE + 40);

    // same threads on every engine
    batch_start = cycle;
    for (int e = 0; e < ENGINES; e++) begin
      while (cycle < batch_start + longint'(LATE_SPACING * e))
        tick(1);
      for (int k = 0; k < LATE_THREADS; k++) begin
        make_dense_lists(LATE_LENGTH + BLOCK_WIDTH * late_blocks[k]);
        threads[e].push_back(send_descriptor(e));
      end
    end

    // first completion of the pilot
    pilot_end = 0;
    waited    = 0;
    while (pilot_end == 0 && waited < LATE_WAIT) begin
      tick(1);
      waited++;
      foreach (threads[0][i])
        if (threads[0][i].completed && pilot_end == 0)
          pilot_end = threads[0][i].completion_cycle;
    end
    if (pilot_end == 0) begin
      scoreboard.fail($sformatf("late_context: engine 0 completed no thread within %0d cycles", LATE_WAIT));
      return;
    end
    for (int e = 1; e < ENGINES; e++) begin
      if (threads[e][0].first_cycle - threads[e - 1][0].first_cycle != longint'(LATE_SPACING))
        scoreboard.fail($sformatf("late_context: engine %0d took its first descriptor at cycle %0d, not %0d cycles after engine %0d",
                                  e, threads[e][0].first_cycle, LATE_SPACING, e - 1));
    end
    $display("INFO late_context: engine 0 completed its first thread at cycle %0d", pilot_end);

    // eighth threads
    for (int e = 1; e < ENGINES; e++) begin
      send_cycle = pilot_end + longint'(LATE_SPACING * e - LATE_LEAD + offset[e]);
      if (cycle >= send_cycle)
        scoreboard.fail($sformatf("late_context: engine 0 completed too late to place the eighth thread of engine %0d", e));
      while (cycle < send_cycle)
        tick(1);
      make_dense_lists(LATE_LENGTH);
      threads[e].push_back(send_descriptor(e));
      $display("INFO late_context: engine %0d sent its eighth thread at cycle %0d, offset %0d", e, cycle, offset[e]);
    end

    // every thread completes
    waited = 0;
    left   = 1;
    while (left != 0 && waited < LATE_WAIT) begin
      tick(1);
      waited++;
      left = 0;
      for (int e = 0; e < ENGINES; e++)
        foreach (threads[e][i])
          left += !threads[e][i].completed;
    end
    hung = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      left = 0;
      foreach (threads[e][i])
        left += !threads[e][i].completed;
      if (left != 0) begin
        hung = 1'b1;
        if (e == 0)
          scoreboard.fail($sformatf("late_context: engine 0 left %0d of its seven threads uncompleted", left));
        else
          scoreboard.fail($sformatf("late_context: engine %0d left %0d of %0d threads uncompleted, its eighth sent at offset %0d",
                                    e, left, threads[e].size(), offset[e]));
      end
    end

    // A hung engine is reset, so that the tests after this one still run.
    if (hung) begin
      apply_reset(16);
      wait_out_of_reset();
    end
    wait_quiet(6000);
  endtask

  // Sleeping engines woken by back-to-back descriptors
  task automatic test_wake();
    int gaps[] = '{1, 2, 3, 5, 9, 40, 150};
    tick(400);
    foreach (gaps[i]) begin
      for (int k = 0; k < 4; k++) begin
        make_random_lists(1, 60, 8, 4);
        void'(send_descriptor(6));
      end
      wait_quiet(3000);
      tick(gaps[i]);
    end
    tick(300);
    for (int round = 0; round < 2; round++) begin
      for (int e = 0; e < ENGINES; e++) begin
        make_random_lists(1, 80, 10, 4);
        void'(send_descriptor(e));
      end
    end
    wait_quiet(4000);
    tick(200);
    for (int e = ENGINES - 1; e >= 0; e--) begin
      make_random_lists(1, 30, 5, 4);
      void'(send_descriptor(e));
    end
    wait_quiet(4000);
  endtask

  task automatic test_errors();
    ixe_packet packet;
    bit [3:0]  unknown[$];
    bit [7:0]  read_addresses[]      = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h0F, 8'h10, 8'h13, 8'h17,
                                         8'h18, 8'h1F, 8'h20, 8'h80, 8'hFF};
    bit [7:0]  protected_addresses[] = '{8'h00, 8'h03, 8'h10, 8'h17, 8'h04, 8'h18, 8'hFF};
    int        descriptor_lengths[]  = '{0, 1, 3, 4, 15};
    int        write_lengths[]       = '{1, 2, 7};
    int        read_lengths[]        = '{1, 5, 15};
    ixe_packet single[6];
    ixe_packet wide_long[3];
    ixe_packet wide_short[3];

    // every register, assigned or not
    foreach (read_addresses[i])
      void'(send_cfg_read(read_addresses[i]));
    for (int e = 1; e < ENGINES - 1; e++)
      void'(send_cfg_read(REG_COMPARE_COUNT + 8'(e)));

    // writes to read-only and unassigned addresses
    foreach (protected_addresses[i])
      void'(send_cfg_write(protected_addresses[i], 32'h0000_0000));
    void'(send_cfg_write(REG_ENGINE_ENABLE, 32'hFFFF_FF5A));
    void'(send_cfg_read(REG_ENGINE_ENABLE));
    void'(send_cfg_write(REG_ENGINE_ENABLE, 32'h0000_00FF));
    read_all_registers();

    // unknown opcodes of every length between valid packets
    unknown = '{4'h0, 4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE};
    for (int length = 0; length < 16; length++) begin
      send(scoreboard.build_malformed(unknown[length % unknown.size()], 4'(length)));
      if (length % 2 == 0) begin
        void'(send_cfg_read(REG_ID));
      end else begin
        make_random_lists(1, 40, 5);
        void'(send_descriptor(length % ENGINES));
      end
    end

    // SYNC beats between packets pass with no effect, whatever their length
    for (int i = 0; i < 4; i++) begin
      send(scoreboard.build_sync());
      void'(send_cfg_read(REG_THREAD_LIMIT));
      send(scoreboard.build_sync());
      send(scoreboard.build_sync());
      make_random_lists(1, 40, 5);
      void'(send_descriptor(i));
    end

    // known opcodes with another length, the CFG_WRITE ones disabling all
    foreach (descriptor_lengths[i]) begin
      packet = scoreboard.build_malformed(OPCODE_DESCRIPTOR, 4'(descriptor_lengths[i]));
      packet.beats[0][34:32] = 3'(i);
      send(packet);
      void'(send_cfg_read(REG_ID));
    end
    foreach (write_lengths[i]) begin
      packet = scoreboard.build_malformed(OPCODE_CFG_WRITE, 4'(write_lengths[i]));
      packet.beats[0][39:0] = {REG_ENGINE_ENABLE, 32'd0};
      send(packet);
      make_lists(20, 20, 5);
      void'(send_descriptor(i));
    end
    foreach (read_lengths[i]) begin
      packet = scoreboard.build_malformed(OPCODE_CFG_READ, 4'(read_lengths[i]));
      packet.beats[0][39:0] = {REG_ID, 32'd0};
      send(packet);
    end
    void'(send_cfg_read(REG_ENGINE_ENABLE));
    wait_quiet(6000);

    // descriptors to disabled engines
    cfg_write(REG_ENGINE_ENABLE, 32'h0000_00F5);
    for (int e = 0; e < ENGINES; e++) begin
      make_lists(30, 30, 6);
      void'(send_descriptor(e));
    end
    wait_quiet(3000);
    cfg_write(REG_ENGINE_ENABLE, 32'h0000_00FF);

    // disable an engine with descriptors queued behind a single context
    cfg_write(REG_THREAD_LIMIT, 32'h8888_8188);
    for (int i = 0; i < 4; i++) begin
      make_lists(300, 300, 40);
      void'(send_descriptor(2));
    end
    void'(send_cfg_read(REG_QUEUE_LEVEL));
    void'(send_cfg_write(REG_ENGINE_ENABLE, 32'h0000_00FB));
    for (int i = 0; i < 2; i++) begin
      make_lists(30, 30, 6);
      void'(send_descriptor(2));
    end
    void'(send_cfg_read(REG_QUEUE_LEVEL));
    wait_quiet(8000);
    cfg_write(REG_ENGINE_ENABLE, 32'h0000_00FF);

    // One context with several queued, and limits read as eight. With one
    // context a thread starts only after the one before it has completed,
    // so a long thread ahead of short ones still completes first. With
    // eight, a short thread behind a long one completes first.
    cfg_write(REG_THREAD_LIMIT, 32'h8F90_1888);
    for (int e = 4; e < 7; e++) begin
      make_lists(600, 600, 60);
      wide_long[e - 4] = send_descriptor(e);
      make_lists(5, 5, 2);
      wide_short[e - 4] = send_descriptor(e);
    end
    for (int i = 0; i < 6; i++) begin
      if (i == 0)
        make_lists(600, 600, 30);
      else
        make_random_lists(5, 60, 30);
      single[i] = send_descriptor(3);
      make_random_lists(20, 200, 30);
      void'(send_descriptor(4 + i % 3));
    end
    tick(30);
    cfg_write(REG_THREAD_LIMIT, 32'h8888_1282);
    for (int i = 0; i < 4; i++) begin
      make_random_lists(20, 120, 20);
      void'(send_descriptor(i % 2));
    end
    wait_quiet(8000);
    for (int i = 1; i < 6; i++) begin
      if (single[i].completion_cycle <= single[i - 1].completion_cycle)
        scoreboard.fail($sformatf("engine 3 with THREAD_LIMIT 1 completed tag %h before tag %h",
                                  single[i].tag, single[i - 1].tag));
    end
    for (int k = 0; k < 3; k++) begin
      if (wide_short[k].completion_cycle > wide_long[k].completion_cycle)
        scoreboard.fail($sformatf("engine %0d with THREAD_LIMIT field %h ran one thread at a time",
                                  4 + k, k == 0 ? 4'h0 : k == 1 ? 4'h9 : 4'hF));
    end

    // Three descriptors behind the single context of a long thread. At
    // most two can sit between the queue and the context, so the queue
    // holds one to three while the long thread runs.
    cfg_write(REG_THREAD_LIMIT, 32'h8188_8888);
    make_lists(1500, 1500, 100);
    void'(send_descriptor(6));
    for (int i = 0; i < 3; i++) begin
      make_lists(10, 10, 3);
      void'(send_descriptor(6));
    end
    tick(100);
    cfg_read(REG_QUEUE_LEVEL, packet);
    if (packet.data()[27:24] < 4'd1 || packet.data()[27:24] > 4'd3)
      scoreboard.fail($sformatf("QUEUE_LEVEL of engine 6 reads %0d with three descriptors behind a running thread",
                                packet.data()[27:24]));
    wait_quiet(8000);

    check_thread_limits();
  endtask

  // Every engine runs limits of 1, 2, 4 and 7, which between them set and
  // clear each bit of its THREAD_LIMIT field. Read requests are held, so a
  // thread with two lists keeps its context, while a thread with an empty
  // list completes without a read. Behind as many held threads as the
  // limit, the empty thread must wait. Behind one fewer, it must complete.
  task automatic check_thread_limits();
    int        limits[] = '{1, 2, 4, 7};
    int        limit[ENGINES];
    bit [31:0] field;
    ixe_packet held_threads[ENGINES][$];
    ixe_packet free_thread[ENGINES];

    for (int round = 0; round < 4; round++) begin
      for (int fewer = 0; fewer < 2; fewer++) begin
        field = 32'd0;
        for (int e = 0; e < ENGINES; e++) begin
          limit[e]        = limits[(e + round) % 4];
          field[4*e +: 4] = 4'(limit[e]);
        end
        cfg_write(REG_THREAD_LIMIT, field);

        for (int e = 0; e < ENGINES; e++) begin
          bank[e].request_ready_percent = 0;
          held_threads[e].delete();
          for (int i = 0; i < limit[e] - fewer; i++) begin
            make_lists(16, 16, 2);
            held_threads[e].push_back(send_descriptor(e));
          end
          make_lists(0, 8, 0);
          free_thread[e] = send_descriptor(e);
        end
        while (!host.idle())
          tick(1);
        tick(150);

        for (int e = 0; e < ENGINES; e++) begin
          foreach (held_threads[e][i]) begin
            if (held_threads[e][i].completed)
              scoreboard.fail($sformatf("engine %0d completed tag %h with its reads held",
                                        e, held_threads[e][i].tag));
          end
          if (!fewer && free_thread[e].completed)
            scoreboard.fail($sformatf("engine %0d ran more than %0d threads at once", e, limit[e]));
          if (fewer && !free_thread[e].completed)
            scoreboard.fail($sformatf("engine %0d ran fewer than %0d threads at once", e, limit[e]));
          bank[e].request_ready_percent = 100;
        end
        wait_quiet(4000);
      end
    end
    cfg_write(REG_THREAD_LIMIT, LIMIT_RESET);
  endtask

  // Random mix with random back-pressure, in phases
  task automatic test_random();
    int       phases;
    int       reset_phase;
    int       choice;
    int       engine;
    int       length_a;
    int       length_b;
    int       shared_count;
    bit [7:0] address;
    bit [3:0] opcode;

    phases      = 8;
    reset_phase = rng.range(1, phases - 1);
    for (int phase = 0; phase < phases; phase++) begin
      host.gap_percent  = rng.chance(50) ? 0 : rng.range(0, 40);
      cpl_ready_percent = rng.chance(50) ? 100 : rng.range(30, 100);
      for (int e = 0; e < ENGINES; e++) begin
        bank[e].latency               = rng.range(1, 64);
        bank[e].request_ready_percent = rng.chance(50) ? 100 : rng.range(30, 100);
        bank[e].response_gap_percent  = rng.chance(50) ? 0 : rng.range(0, 40);
        bank[e].write_ready_percent   = rng.chance(50) ? 100 : rng.range(20, 100);
        bank[e].burst_length          = rng.chance(80) ? 0 : rng.range(1, 6);
      end

      for (int step = 0; step < 40; step++) begin
        while (host.queue.size() > 6)
          tick(1);
        choice = rng.range(0, 99);
        engine = rng.range(0, ENGINES - 1);
        if (choice < 50) begin
          length_a = rng.chance(10) ? rng.range(0, 2) : rng.range(1, rng.chance(30) ? 400 : 60);
          length_b = rng.chance(10) ? rng.range(0, 2) : rng.range(1, rng.chance(30) ? 400 : 60);
          shared_count = rng.range(0, 60);
          make_lists(length_a, length_b, shared_count, rng.range(1, 6));
          if (rng.chance(15))
            void'(send_descriptor(engine, 0, rng.range(0, 3)));
          else
            void'(send_descriptor(engine, rng.range(0, 2)));
        end else if (choice < 56) begin
          length_a = rng.range(1, 120);
          length_b = rng.chance(50) ? length_a : rng.range(1, 120);
          make_lists(length_a, length_b, 120, rng.range(1, 3));
          void'(send_descriptor(engine, rng.range(0, 1)));
        end else if (choice < 64) begin
          void'(send_cfg_read(8'(rng.chance(70) ? rng.range(0, 3) : rng.chance(70) ? 16 + rng.range(0, 7) : rng.range(0, 255))));
        end else if (choice < 71) begin
          void'(send_cfg_write(REG_THREAD_LIMIT, rng.next()));
        end else if (choice < 75) begin
          void'(send_cfg_write(REG_ENGINE_ENABLE, rng.chance(50) ? 32'hFF : rng.next()));
        end else if (choice < 79) begin
          address = 8'(rng.range(0, 255));
          void'(send_cfg_write(address, rng.next()));
        end else if (choice < 85) begin
          opcode = 4'(rng.range(0, 14));
          send(scoreboard.build_malformed(opcode, 4'(rng.range(0, 15))));
        end else if (choice < 88) begin
          if (rng.chance(50))
            cpl_hold = 1'b1;
          else
            bank[engine].write_hold = 1'b1;
          tick(rng.range(20, 300));
          cpl_hold                = 1'b0;
          bank[engine].write_hold = 1'b0;
        end else begin
          tick(rng.range(1, 60));
        end
        if (rng.chance(10))
          tick(rng.range(1, 30));
      end

      if (phase == reset_phase) begin
        tick(rng.range(20, 300));
        $display("INFO reset at cycle %0d", cycle + 1);
        apply_reset(rng.range(16, 24));
        wait_out_of_reset();
      end else begin
        tick(rng.range(0, 200));
      end
    end
    void'(send_cfg_write(REG_ENGINE_ENABLE, 32'hFF));
    wait_quiet(15000);
    for (int e = 0; e < ENGINES; e++)
      bank[e].quiet();
    host.gap_percent  = 0;
    cpl_ready_percent = 100;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic void finish_run();
    finishing = 1'b1;
    scoreboard.final_check();
    $display("INFO %0d threads, %0d rows and %0d reads checked, %0d completions, %0d resets",
             scoreboard.threads_checked, scoreboard.rows_checked, scoreboard.reads_checked,
             scoreboard.completions_seen, resets_seen);
    for (int e = 0; e < ENGINES; e++)
      $display("INFO engine %0d: %0d reads, %0d writes, at most %0d reads outstanding",
               e, bank[e].requests_taken, bank[e].writes_taken, bank[e].peak_outstanding);
    $display("FIGURE cycles %0d", cycle);
    if (scoreboard.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", scoreboard.errors);
    $finish;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "partial":      test_partial();
      "idle":         test_idle();
      "edges":        test_edges();
      "reuse":        test_reuse();
      "reset":        test_reset();
      "backpressure": test_backpressure();
      "stall":        test_stall();
      "wake":         test_wake();
      "errors":       test_errors();
      "queue_head":   test_queue_head();
      "compare_hold": test_compare_hold();
      "limit_lower":  test_limit_lower();
      "random":       test_random();
      "port_drop":    test_port_drop();
      "dense_ends":   test_dense_ends();
      "end_mixes":    test_end_mixes();
      "end_stall":    test_end_stall();
      "completion_stall": test_completion_stall();
      "late_context": test_late_context();
      default:        scoreboard.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test= takes one name or several with commas, run in that order
  function automatic void split_names(string text, ref string names[$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  initial begin
    ixe_packet packet;
    ixe_random host_rng;
    ixe_random bank_rng;
    int        reset_length;
    string     names[$];

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    split_names(test_name, names);

    // The first name seeds the run, so a test keeps its stimulus when
    // others follow it.
    scoreboard = new(64'(seed) * 64'd1000003 + 64'(names[0].len()));
    rng        = new(64'(seed) * 64'd7919 + 64'd17);
    host_rng   = new(64'(seed) + 64'd101);
    host       = new(scoreboard, host_rng);
    for (int e = 0; e < ENGINES; e++) begin
      bank_rng = new(64'(seed) * 64'd31 + 64'(e));
      bank[e]  = new(e, scoreboard.image[e], bank_rng);
    end

    watchdog_cycles = 0;
    foreach (names[i]) begin
      case (names[i])
        "workload", "partial": watchdog_cycles += 40000;
        "idle":                watchdog_cycles += 12000;
        default:               watchdog_cycles += 30000;
      endcase
    end
    $display("INFO test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    reset_length = (names[0] == "reset") ? 16 : 20;
    apply_reset(reset_length);
    wait_out_of_reset();
    cfg_read(REG_ID, packet);

    foreach (names[i]) begin
      if (i != 0) begin
        wait_quiet(20000);
        $display("INFO test %s from cycle %0d", names[i], cycle);
      end
      run_test(names[i]);
    end

    wait_quiet(20000);
    read_all_registers();
    wait_quiet(4000);
    finish_run();
  end

endmodule
