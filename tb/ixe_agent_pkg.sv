// ============================================================================
// ixe_agent_pkg.sv : command host and bank agents of the testbench
// ============================================================================

package ixe_agent_pkg;

  import ixe_model_pkg::*;

  // ==========================================================================
  // Command host
  // ==========================================================================

  // The host is never reset. A packet cut by a reset is finished beat by
  // beat afterwards, and a SYNC beat goes out before the next packet.
  class ixe_host;
    ixe_scoreboard scoreboard;
    ixe_random     rng;
    ixe_packet     queue[$];
    ixe_packet     current;
    int            beat_index;
    bit            sync_needed;
    int            gap_percent;
    bit            valid;
    bit [63:0]     data;

    function new(ixe_scoreboard scoreboard_handle, ixe_random rng_handle);
      scoreboard         = scoreboard_handle;
      rng                = rng_handle;
      current            = null;
      beat_index         = 0;
      sync_needed        = 1'b1;
      gap_percent        = 0;
      valid              = 1'b0;
      data               = 64'd0;
    endfunction

    function bit idle();
      return current == null && queue.size() == 0;
    endfunction

    function void send(ixe_packet packet);
      queue.push_back(packet);
    endfunction

    function void reset_seen();
      sync_needed = 1'b1;
    endfunction

    // Beat taken at this edge. The decoder may answer a packet before its
    // last beat, so the model takes it at the first. A SYNC beat only counts
    // once the reset has reached the decoder, three cycles after the pin.
    function void accepted(longint cycle, realtime now);
      valid = 1'b0;
      if (current == null) begin
        scoreboard.fail("command beat taken while the host presented none");
        return;
      end
      if (beat_index == 0) begin
        current.first_cycle = cycle;
        current.first_time  = now;
        if (current.kind == KIND_SYNC) begin
          if (cycle > scoreboard.reset_fall_cycle + 3)
            sync_needed = 1'b0;
        end else if (sync_needed) begin
          scoreboard.packet_cut(current);
        end else begin
          scoreboard.packet_accepted(current);
        end
      end
      beat_index++;
      if (beat_index == current.beats.size()) begin
        current.last_cycle = cycle;
        current    = null;
        beat_index = 0;
      end
    endfunction

    // Next beat, held while valid and not taken. The beat is returned as
    // well as kept, because Verilator may move a read of the members ahead
    // of this call.
    function void plan(output bit valid_out, output bit [63:0] data_out);
      if (!valid) begin
        if (current == null) begin
          if (sync_needed)
            current = scoreboard.build_sync();
          else if (queue.size() != 0)
            current = queue.pop_front();
          beat_index = 0;
        end
        if (current != null && !rng.chance(gap_percent)) begin
          valid = 1'b1;
          data  = current.beats[beat_index];
        end
      end
      valid_out = valid;
      data_out  = data;
    endfunction
  endclass

  // ==========================================================================
  // Bank agent of one engine
  // ==========================================================================

  // Reads are answered in request order from the bank image, no earlier
  // than the latency after the request was taken. The agent is never reset,
  // so responses to requests taken before a reset are still delivered.
  class ixe_bank_agent;
    int            engine;
    ixe_bank_image image;
    ixe_random     rng;

    int latency;
    int request_ready_percent;
    int response_gap_percent;
    int burst_length;
    int write_ready_percent;
    bit write_hold;

    bit [27:0] pending_address[$];
    longint    pending_due[$];
    int        burst_count;
    int        requests_taken;
    int        responses_taken;
    int        writes_taken;
    int        peak_outstanding;

    bit         request_ready;
    bit         response_valid;
    bit [255:0] response_data;
    bit         write_ready;

    function new(int engine_value, ixe_bank_image image_handle, ixe_random rng_handle);
      engine                = engine_value;
      image                 = image_handle;
      rng                   = rng_handle;
      burst_count           = 0;
      requests_taken        = 0;
      responses_taken       = 0;
      writes_taken          = 0;
      peak_outstanding      = 0;
      request_ready         = 1'b0;
      response_valid        = 1'b0;
      response_data         = '0;
      write_ready           = 1'b0;
      quiet();
    endfunction

    function void quiet();
      latency               = 32;
      request_ready_percent = 100;
      response_gap_percent  = 0;
      burst_length          = 0;
      write_ready_percent   = 100;
      write_hold            = 1'b0;
    endfunction

    function int outstanding();
      return pending_address.size();
    endfunction

    function void request(bit [27:0] address, longint cycle);
      pending_address.push_back(address);
      pending_due.push_back(cycle + longint'(latency));
      requests_taken++;
      if (pending_address.size() > peak_outstanding)
        peak_outstanding = pending_address.size();
    endfunction

    function void response_taken();
      void'(pending_address.pop_front());
      void'(pending_due.pop_front());
      response_valid = 1'b0;
      responses_taken++;
    endfunction

    // Drive values for the next edge, returned as well as kept
    function void plan(longint cycle, bit armed, output bit request_ready_out, output bit response_valid_out,
                       output bit [255:0] response_data_out, output bit write_ready_out);
      request_ready = armed && rng.chance(request_ready_percent);
      write_ready   = armed && !write_hold && rng.chance(write_ready_percent);
      if (!response_valid && pending_address.size() != 0 && pending_due[0] <= cycle + 1) begin
        if (burst_length != 0 && burst_count >= burst_length) begin
          burst_count = 0;
        end else if (!rng.chance(response_gap_percent)) begin
          response_valid = 1'b1;
          response_data  = image.read(pending_address[0]);
          burst_count++;
        end
      end
      request_ready_out  = request_ready;
      response_valid_out = response_valid;
      response_data_out  = response_data;
      write_ready_out    = write_ready;
    endfunction
  endclass

endpackage
