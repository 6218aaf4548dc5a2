// ============================================================================
// ixe_desc_queue.sv : four-entry descriptor queue for each engine
// ============================================================================

module ixe_desc_queue (
  input  logic             clk,
  input  logic             reset,

  input  logic             stage_valid,
  input  logic [2:0]       stage_engine,
  input  logic [147:0]     stage_descriptor,
  output logic             stage_taken,

  output logic [23:0]      queue_level,

  output logic [7:0]       beat_valid,
  output logic [8*61-1:0]  beat_data,
  input  logic [7:0]       slice_ready
);

  logic [7:0] full;

  // Only the staged engine's own queue is checked for room
  assign stage_taken = stage_valid & ~full[stage_engine];

  for (genvar e = 0; e < 8; e++) begin : g_engine

    logic [147:0] entry [4];
    logic [2:0]   level;
    logic [1:0]   beat_index;
    logic         enqueue;
    logic         dequeue;
    logic         transfer;
    logic [2:0]   write_slot;

    assign full[e]               = level[2];
    assign queue_level[3*e +: 3] = level;

    assign enqueue    = stage_taken & (stage_engine == 3'(e));
    assign transfer   = beat_valid[e] & slice_ready[e];
    assign dequeue    = transfer & (beat_index == 2'd2);
    assign write_slot = level - {2'b00, dequeue};

    always_ff @(posedge clk) begin
      if (reset) begin
        level      <= 3'd0;
        beat_index <= 2'd0;
      end
      else begin
        level <= level + {2'b00, enqueue} - {2'b00, dequeue};
        if (transfer) begin
          beat_index <= dequeue ? 2'd0 : beat_index + 2'd1;
        end
      end
    end

    // Entries shift toward entry 0, so the head is always entry 0
    for (genvar j = 0; j < 3; j++) begin : g_entry
      always_ff @(posedge clk) begin
        if (enqueue && (write_slot == 3'(j))) begin
          entry[j] <= stage_descriptor;
        end
        else if (dequeue) begin
          entry[j] <= entry[j + 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (enqueue && (write_slot == 3'd3)) begin
        entry[3] <= stage_descriptor;
      end
    end

    // ------------------------------------------------------------------------
    // Dispatch beats
    // ------------------------------------------------------------------------
    // The head is sent to the slice one beat at a time, as bits 60:0 of the
    // beat on cmd_data. Bits 63:61 are zero in all three beats.
    assign beat_valid[e] = level != 3'd0;

    always_comb begin
      case (beat_index)
        2'd0: begin
          beat_data[61*e +: 61] = {1'b1, 4'd2, entry[0][147:132], 5'd0, 3'(e), 4'd0, entry[0][131:104]};
        end
        2'd1: begin
          beat_data[61*e +: 61] = {1'b0, entry[0][103:76], entry[0][75:60], entry[0][59:44]};
        end
        default: begin
          beat_data[61*e +: 61] = {1'b0, entry[0][43:16], entry[0][15:0], 16'd0};
        end
      endcase
    end

  end

endmodule
