// ============================================================================
// ixe_cmd_decode.sv : command parsing, configuration registers, completions
// ============================================================================

module ixe_cmd_decode (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  output logic         stage_valid,
  output logic [2:0]   stage_engine,
  output logic [147:0] stage_descriptor,
  input  logic         stage_taken,
  input  logic [23:0]  queue_level,

  output logic         local_valid,
  output logic [1:0]   local_status,
  output logic [2:0]   local_engine,
  output logic [15:0]  local_tag,
  output logic [7:0]   local_register,
  output logic [31:0]  local_data,
  input  logic         local_pop,

  output logic [31:0]  thread_limit,
  input  logic [7:0]   compare_pulse
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam logic [3:0]  OPCODE_DESCRIPTOR = 4'h1;
  localparam logic [3:0]  OPCODE_CFG_WRITE  = 4'h2;
  localparam logic [3:0]  OPCODE_CFG_READ   = 4'h3;
  localparam logic [3:0]  OPCODE_SYNC       = 4'hF;

  localparam logic [1:0]  STATUS_DONE       = 2'd0;
  localparam logic [1:0]  STATUS_REJECTED   = 2'd2;
  localparam logic [1:0]  STATUS_READ_DATA  = 2'd3;

  localparam logic [7:0]  ADDRESS_ID            = 8'h00;
  localparam logic [7:0]  ADDRESS_ENGINE_ENABLE = 8'h01;
  localparam logic [7:0]  ADDRESS_THREAD_LIMIT  = 8'h02;
  localparam logic [7:0]  ADDRESS_QUEUE_LEVEL   = 8'h03;
  localparam logic [4:0]  ADDRESS_COMPARE_COUNT = 5'b00010;

  localparam logic [31:0] ID_VALUE = 32'h4958_0001;

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------
  logic        cmd_ready_q;
  logic        pin_valid;
  logic [63:0] pin_data;
  logic        pin_transfer;

  assign pin_transfer = cmd_valid & cmd_ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end
    else begin
      pin_valid <= pin_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_transfer) begin
      pin_data <= cmd_data;
    end
  end

  // --------------------------------------------------------------------------
  // Command buffer
  // --------------------------------------------------------------------------
  // Two entries behind the pin register hold the beats that arrive while the
  // registered cmd_ready is still high after the decoder stalls. The decoder
  // takes the pin register directly while the buffer is empty.
  logic [1:0]  buffer_count;
  logic [63:0] buffer_data [2];
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_from_buffer;
  logic        accept;
  logic        buffer_push;
  logic        buffer_pop;
  logic        buffer_slot;
  logic [1:0]  buffer_count_next;
  logic        buffer_has_room;

  assign head_from_buffer = buffer_count != 2'd0;
  assign head_valid       = head_from_buffer | pin_valid;
  assign head_data        = head_from_buffer ? buffer_data[0] : pin_data;

  assign buffer_pop  = accept & head_from_buffer;
  assign buffer_push = pin_valid & (head_from_buffer | ~accept);
  assign buffer_slot = buffer_count[0] & ~buffer_pop;

  assign buffer_count_next = buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};
  assign buffer_has_room   = ({1'b0, buffer_count_next} + {2'b00, pin_transfer}) <= 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= 2'd0;
    end
    else begin
      buffer_count <= buffer_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push & ~buffer_slot) begin
      buffer_data[0] <= pin_data;
    end
    else if (buffer_pop) begin
      buffer_data[0] <= buffer_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push & buffer_slot) begin
      buffer_data[1] <= pin_data;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      cmd_ready_q <= 1'b0;
    end
    else begin
      cmd_ready_q <= reset | buffer_has_room;
    end
  end

  assign cmd_ready = cmd_ready_q;

  // --------------------------------------------------------------------------
  // Beat fields
  // --------------------------------------------------------------------------
  logic [3:0]  opcode;
  logic [3:0]  length;
  logic [15:0] tag;
  logic [7:0]  address;
  logic [2:0]  engine_field;

  assign opcode       = head_data[63:60];
  assign length       = head_data[59:56];
  assign tag          = head_data[55:40];
  assign address      = head_data[39:32];
  assign engine_field = head_data[34:32];

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------
  logic       synced;
  logic [3:0] beats_left;
  logic       in_descriptor;
  logic       first_beat;
  logic       is_sync;
  logic       is_descriptor;
  logic       is_write;
  logic       is_read;
  logic       descriptor_accepted;
  logic       needs_completion;
  logic       local_full;
  logic [7:0] engine_enable;
  logic       stall;

  assign first_beat    = synced & (beats_left == 4'd0);
  assign is_sync       = opcode == OPCODE_SYNC;
  assign is_descriptor = (opcode == OPCODE_DESCRIPTOR) & (length == 4'd2);
  assign is_write      = (opcode == OPCODE_CFG_WRITE) & (length == 4'd0);
  assign is_read       = (opcode == OPCODE_CFG_READ) & (length == 4'd0);

  assign descriptor_accepted = is_descriptor & engine_enable[engine_field];
  assign needs_completion    = first_beat & ~is_sync & ~descriptor_accepted;

  // A descriptor waiting for room in its queue holds back every later packet
  assign stall  = (stage_valid & ~stage_taken) | (needs_completion & local_full);
  assign accept = head_valid & ~stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      synced        <= 1'b0;
      beats_left    <= 4'd0;
      in_descriptor <= 1'b0;
    end
    else if (accept) begin
      if (!synced) begin
        synced <= is_sync;
      end
      else if (beats_left != 4'd0) begin
        beats_left <= beats_left - 4'd1;
        if (beats_left == 4'd1) begin
          in_descriptor <= 1'b0;
        end
      end
      else if (!is_sync) begin
        beats_left    <= length;
        in_descriptor <= descriptor_accepted;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor staging
  // --------------------------------------------------------------------------
  // Field order: tag, result address, list A address and length, result
  // capacity, list B address and length. The queue rebuilds the beats.
  logic stage_beat_0;
  logic stage_beat_1;
  logic stage_beat_2;

  assign stage_beat_0 = accept & first_beat & descriptor_accepted;
  assign stage_beat_1 = accept & in_descriptor & (beats_left == 4'd2);
  assign stage_beat_2 = accept & in_descriptor & (beats_left == 4'd1);

  always_ff @(posedge clk) begin
    if (stage_beat_0) begin
      stage_engine              <= engine_field;
      stage_descriptor[147:132] <= tag;
      stage_descriptor[131:104] <= head_data[27:0];
    end
    if (stage_beat_1) begin
      stage_descriptor[103:76] <= head_data[59:32];
      stage_descriptor[75:60]  <= head_data[31:16];
      stage_descriptor[59:44]  <= head_data[15:0];
    end
    if (stage_beat_2) begin
      stage_descriptor[43:16] <= head_data[59:32];
      stage_descriptor[15:0]  <= head_data[31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end
    else begin
      stage_valid <= stage_beat_2 | (stage_valid & ~stage_taken);
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic [31:0] compare_count [8];
  logic [7:0]  compare_seen;
  logic        register_write;
  logic        write_hit;
  logic        read_hit;
  logic [31:0] read_value;

  assign write_hit = (address == ADDRESS_ENGINE_ENABLE) | (address == ADDRESS_THREAD_LIMIT);
  assign read_hit  = (address[7:2] == 6'd0) | (address[7:3] == ADDRESS_COMPARE_COUNT);

  assign register_write = accept & first_beat & is_write & write_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_enable <= 8'hFF;
      thread_limit  <= 32'h8888_8888;
    end
    else if (register_write) begin
      if (address == ADDRESS_ENGINE_ENABLE) begin
        engine_enable <= head_data[7:0];
      end
      else begin
        thread_limit <= head_data[31:0];
      end
    end
  end

  // The pulse is registered again here because it has just crossed the
  // north strip from the dispatch slice.
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_seen <= 8'd0;
    end
    else begin
      compare_seen <= compare_pulse;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (reset) begin
        compare_count[e] <= 32'd0;
      end
      else if (compare_seen[e]) begin
        compare_count[e] <= compare_count[e] + 32'd1;
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (address[7:3] == ADDRESS_COMPARE_COUNT) begin
      read_value = compare_count[address[2:0]];
    end
    else begin
      case (address)
        ADDRESS_ID: begin
          read_value = ID_VALUE;
        end
        ADDRESS_ENGINE_ENABLE: begin
          read_value = {24'd0, engine_enable};
        end
        ADDRESS_THREAD_LIMIT: begin
          read_value = thread_limit;
        end
        ADDRESS_QUEUE_LEVEL: begin
          for (int e = 0; e < 8; e++) begin
            read_value[4*e +: 4] = {1'b0, queue_level[3*e +: 3]};
          end
        end
        default: begin
          read_value = 32'd0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Decoder completions
  // --------------------------------------------------------------------------
  // Entry: status, engine, tag, register address, data (61 bits)
  logic [60:0] completion_entry [2];
  logic [60:0] completion_new;
  logic [1:0]  completion_count;
  logic        completion_push;
  logic        completion_slot;
  logic [1:0]  new_status;
  logic [2:0]  new_engine;
  logic [7:0]  new_register;
  logic [31:0] new_data;

  // Rejected packets report the engine or register field that their
  // opcode defines, even when the length is wrong.
  always_comb begin
    new_status   = STATUS_REJECTED;
    new_engine   = 3'd0;
    new_register = 8'd0;
    new_data     = 32'd0;
    if (opcode == OPCODE_DESCRIPTOR) begin
      new_engine = engine_field;
    end
    if ((opcode == OPCODE_CFG_WRITE) || (opcode == OPCODE_CFG_READ)) begin
      new_register = address;
    end
    if (is_write && write_hit) begin
      new_status = STATUS_DONE;
    end
    if (is_read && read_hit) begin
      new_status = STATUS_READ_DATA;
      new_data   = read_value;
    end
  end

  assign completion_new  = {new_status, new_engine, tag, new_register, new_data};
  assign completion_push = accept & needs_completion;
  assign completion_slot = completion_count[0] & ~local_pop;

  // Room is judged on the registered count alone, so cpl_ready never
  // reaches the command path.
  assign local_full = completion_count == 2'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      completion_count <= 2'd0;
    end
    else begin
      completion_count <= completion_count + {1'b0, completion_push} - {1'b0, local_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (completion_push & ~completion_slot) begin
      completion_entry[0] <= completion_new;
    end
    else if (local_pop) begin
      completion_entry[0] <= completion_entry[1];
    end
  end

  always_ff @(posedge clk) begin
    if (completion_push & completion_slot) begin
      completion_entry[1] <= completion_new;
    end
  end

  assign local_valid    = completion_count != 2'd0;
  assign local_status   = completion_entry[0][60:59];
  assign local_engine   = completion_entry[0][58:56];
  assign local_tag      = completion_entry[0][55:40];
  assign local_register = completion_entry[0][39:32];
  assign local_data     = completion_entry[0][31:0];

endmodule
