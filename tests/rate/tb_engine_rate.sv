// ============================================================================
// tb_engine_rate.sv : engine write-rate runs with dense threads
// ============================================================================

module tb_engine_rate #(
  parameter int BW = 4
);

  // Clock, reset and ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         disp_valid;
  logic         disp_ready;
  logic [63:0]  disp_data;
  logic         done_valid;
  logic [63:0]  done_data;
  logic         done_compare;
  logic         request_valid;
  logic [27:0]  request_address;
  logic         response_valid;
  logic         response_ready;
  logic [255:0] response_data;
  logic         write_valid;
  logic         write_ready = 1'b1;
  logic [27:0]  write_address;
  logic [255:0] write_data;
  logic [3:0]   scan_out;

  always #0.5 clk = ~clk;

  ixe_engine #(.BLOCK_WIDTH(BW)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .disp_valid        (disp_valid),
    .disp_ready        (disp_ready),
    .disp_data         (disp_data),
    .done_valid        (done_valid),
    .done_ready        (1'b1),
    .done_data         (done_data),
    .done_compare      (done_compare),
    .cfg_thread_limit  (4'd0),
    .bank_rd_req_valid (request_valid),
    .bank_rd_req_ready (1'b1),
    .bank_rd_req_addr  (request_address),
    .bank_rd_rsp_valid (response_valid),
    .bank_rd_rsp_ready (response_ready),
    .bank_rd_rsp_data  (response_data),
    .bank_wr_valid     (write_valid),
    .bank_wr_ready     (write_ready),
    .bank_wr_addr      (write_address),
    .bank_wr_data      (write_data),
    .scan_en           (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
  );

  // Run settings
  string  mode;
  string  mix;
  int     latency    = 32;
  int     seed       = 1;
  int     length     = 1001;
  longint run_cycles = 30000;
  longint drop_cycle = -1;
  int     period     = 0;
  string  listed;
  int     lengths[$];
  int     starts[$];

  // Bank: every read answered a fixed number of cycles after its request.
  // Beat a holds the indices 8a to 8a+7, so lists at the same address are
  // identical and every compare gives a full row.
  longint      cycle = 0;
  longint      due[$];
  logic [27:0] address[$];

  function automatic logic [255:0] beat(logic [27:0] at);
    for (int i = 0; i < 8; i++)
      beat[32 * i +: 32] = 32'(at) * 8 + 32'(i);
  endfunction

  assign response_valid = (due.size() > 0) && (due[0] <= cycle);
  assign response_data  = (address.size() > 0) ? beat(address[0]) : '0;

  // Descriptors, three beats each. Descriptor n uses slot n mod 64 for its
  // lists and result region, and its tag is n.
  logic [63:0] beats[$];
  int          sent = 0;
  int          first_beats[64];
  longint      running_from[64];
  longint      ended_at[64];

  task automatic send(int entries);
    logic [27:0] base;
    base = 28'(sent % 64) * 28'h4000;
    beats.push_back({4'h1, 4'h2, 16'(sent), 12'h0, 28'h8000000 + 28'(sent % 64) * 28'h10000});
    beats.push_back({4'h0, base, 16'(entries), 16'hffff});
    beats.push_back({4'h0, base, 16'(entries), 16'h0});
    first_beats[sent % 64]  = 0;
    running_from[sent % 64] = -1;
    ended_at[sent % 64]     = -1;
    sent++;
  endtask

  task automatic feed();
    if (sent < lengths.size())
      send(lengths[sent]);
    else
      $display("ERROR no length left for descriptor %0d", sent);
  endtask

  function automatic void numbers(string text, ref int values[$]);
    for (int i = 0, from = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        values.push_back(text.substr(from, i - 1).atoi());
        from = i + 1;
      end
  endfunction

  // Threads running at a cycle: both first beats accepted, not yet ended
  function automatic int running_at(longint at);
    running_at = 0;
    for (int slot = 0; slot < 64; slot++)
      if (running_from[slot] >= 0 && running_from[slot] <= at && !(ended_at[slot] >= 0 && ended_at[slot] <= at))
        running_at++;
  endfunction

  assign disp_valid = beats.size() > 0;
  assign disp_data  = (beats.size() > 0) ? beats[0] : '0;

  // Counts. A thread ends in the cycle in which its last row is accepted
  // (Macoma-IXE Interface Specification, section 9), which the bench learns
  // from the thread's last write to its result region once its completion
  // comes. An interval runs from the cycle after one thread end up to and
  // including the next, and its idle cycles are those without a write
  // accepted. Each END line closes an interval and gives its idle cycles,
  // the threads running at the end that opened it, and its cycles with
  // bank_wr_ready low.
  int     ends = 0;
  longint writes = 0;
  longint last_end = 0;
  longint idle_cycles[$];
  longint held_cycles[$];
  longint last_write[64];
  int     ready_low = 0;
  int     ready_low_worst = 0;
  longint last_compare = -2;
  int     last_tag;

  always @(posedge clk) begin
    int          idle;
    int          held;
    int          slot;
    longint      end_cycle;
    logic [27:0] at;

    cycle <= cycle + 1;
    if (disp_valid && disp_ready)
      void'(beats.pop_front());
    if (request_valid) begin
      due.push_back(cycle + latency);
      address.push_back(request_address);
    end
    // Lists A and B of a descriptor start at the same beat, so the first
    // two responses from that beat are the first beats of both lists.
    if (response_valid && response_ready) begin
      at = address[0];
      slot = at[19:14];
      if (at[27:20] == 0 && at[13:0] == 0 && first_beats[slot] < 2) begin
        first_beats[slot]++;
        if (first_beats[slot] == 2)
          running_from[slot] = cycle;
      end
      void'(due.pop_front());
      void'(address.pop_front());
    end

    if (write_valid && write_ready) begin
      writes++;
      last_write[write_address[21:16]] = cycle;
    end else if (writes > 0) begin
      idle_cycles.push_back(cycle);
      if (!write_ready)
        held_cycles.push_back(cycle);
    end

    // Thread end
    if (done_valid) begin
      ends++;
      slot = done_data[45:40];
      end_cycle = last_write[slot];
      if (end_cycle < last_end)
        $display("ERROR end %0d at cycle %0d before the previous end at %0d", ends, end_cycle, last_end);
      idle = 0;
      while (idle_cycles.size() > 0 && idle_cycles[0] <= end_cycle) begin
        if (idle_cycles[0] > last_end)
          idle++;
        void'(idle_cycles.pop_front());
      end
      held = 0;
      while (held_cycles.size() > 0 && held_cycles[0] <= end_cycle) begin
        if (held_cycles[0] > last_end)
          held++;
        void'(held_cycles.pop_front());
      end
      $display("END %0d cycle %0d idle %0d running %0d held %0d", ends, end_cycle, idle,
               (ends > 1) ? running_at(last_end) : 0, held);
      ended_at[slot] = end_cycle;
      last_end = end_cycle;

      if (mode == "sustained" && period == 0)
        feed();
    end

    // Timed feed, which lets several ends pass before the engine is full
    if (mode == "sustained" && period > 0 && sent > 0 && cycle % period == 0)
      while (sent - ends < 11)
        feed();

    // Last compares of two threads in consecutive cycles
    if (dut.u_compare.update_valid && dut.u_compare.update_end) begin
      if (last_compare == cycle - 1)
        $display("PAIR cycles %0d %0d tags %0d %0d", last_compare, cycle, last_tag,
                 dut.tag[dut.u_compare.update_thread]);
      last_compare = cycle;
      last_tag     = dut.tag[dut.u_compare.update_thread];
    end

    if (cycle > 300)
      ready_low = response_ready ? 0 : ready_low + 1;
    if (ready_low > ready_low_worst)
      ready_low_worst = ready_low;

    write_ready <= !(drop_cycle >= 0 && cycle + 1 >= drop_cycle && cycle + 1 < drop_cycle + 2);
  end

  // Runs
  initial begin
    longint writes_before;

    if (!$value$plusargs("mode=%s", mode))
      mode = "a";
    if (!$value$plusargs("mix=%s", mix))
      mix = "spread";
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("length=%d", length));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("drop=%d", drop_cycle));
    void'($value$plusargs("period=%d", period));

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);

    case (mode)
      "a":      lengths = '{590, 413, 629, 1293, 169, 130, 1332, 686};
      "b":      lengths = '{1477, 1332, 327, 857, 1283, 271, 1106, 1089, 1465, 411, 632, 1297};
      "c":      lengths = '{1311, 253, 951, 237, 1496, 1330, 1285, 324, 1219, 1310, 1084, 1224};
      "dense":  lengths = '{402, 402, 402, 402, 402, 402, 402, 402};
      "random": begin
        void'($urandom(seed));
        repeat ($urandom_range(6, 12))
          lengths.push_back($urandom_range(100, 1500));
      end
      "pair": begin
        void'($value$plusargs("lengths=%s", listed));
        numbers(listed, lengths);
        void'($value$plusargs("starts=%s", listed));
        numbers(listed, starts);
      end
      default:  lengths = {};
    endcase

    // Sustained lengths, drawn ahead in this process to keep them stable.
    // A thread of 100 entries writes 25 rows, so a run ends fewer than one
    // thread in 20 cycles.
    if (mode == "sustained") begin
      void'($urandom(seed));
      for (int n = 0; n < run_cycles / 20 + 11; n++)
        case (mix)
          "spread":  lengths.push_back(1000 + (n * 397) % 1000);
          "fixed":   lengths.push_back(length);
          "uniform": lengths.push_back($urandom_range(100, 1500));
          "tail":    lengths.push_back(8 * $urandom_range(13, 187) + $urandom_range(1, 4));
          "short":   lengths.push_back($urandom_range(100, 250));
          "shorttail": lengths.push_back(8 * $urandom_range(12, 30) + 1);
          "tiny":    lengths.push_back(8 * $urandom_range(12, 16) + $urandom_range(1, 8));
          default: begin
            $display("ERROR unknown mix %s", mix);
            $finish;
          end
        endcase
    end

    // Eight threads running and three queued. One more is sent at every
    // end, or with +period every that many cycles up to eleven live.
    if (mode == "sustained") begin
      repeat (11)
        send(lengths[sent]);
      for (longint window = 0; window < run_cycles / 1000; window++) begin
        writes_before = writes;
        repeat (1000) @(posedge clk);
        $display("RATE %0d %0.3f", window, real'(writes - writes_before) / 1000.0);
      end
      $display("DONE cycles %0d ready_low %0d", cycle, ready_low_worst);
      $finish;
    end

    // A directed load holds each descriptor until its start, given in
    // cycles after the first send
    begin
      longint first = cycle;
      foreach (lengths[i]) begin
        if (i < starts.size())
          while (cycle < first + starts[i])
            @(posedge clk);
        send(lengths[i]);
      end
    end
    wait (ends == lengths.size());
    $display("DONE cycles %0d ready_low %0d", cycle, ready_low_worst);
    $finish;
  end

  initial begin
    #1;
    repeat (run_cycles + 400000) @(posedge clk);
    $display("ERROR time-out");
    $finish;
  end

endmodule

module tb_engine_rate_width8;
  tb_engine_rate #(.BW(8)) bench ();
endmodule
