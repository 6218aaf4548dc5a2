// ============================================================================
// ixe_compact.sv : match records, partial rows and row emission
// ============================================================================

module ixe_compact #(
  parameter int BLOCK_WIDTH = 8
) (
  input  logic                         compact_clock,
  input  logic                         reset,

  input  logic                         match_valid,
  input  logic [2:0]                   match_thread,
  input  logic                         match_end,
  input  logic [BLOCK_WIDTH-1:0][31:0] match_values,
  input  logic [BLOCK_WIDTH-1:0]       match_any,
  input  logic [BLOCK_WIDTH-1:0][2:0]  match_lane_b,
  input  logic [14:0]                  match_pointer_a,
  input  logic [14:0]                  match_pointer_b,

  input  logic                         start_valid,
  input  logic [2:0]                   start_thread,

  input  logic [1:0]                   stage_count,
  input  logic                         stage_pop,
  output logic                         stage_write,
  output logic [255:0]                 stage_row,
  output logic [2:0]                   stage_thread,
  output logic                         stage_end,
  output logic                         stage_empty,

  output logic                         hold,
  output logic [1:0]                   credit_return,
  output logic [7:0][17:0]             match_count,
  output logic                         busy
);

  localparam int LANE_BITS = $clog2(BLOCK_WIDTH);
  localparam int RECORDS   = BLOCK_WIDTH + 3;

  typedef struct packed {
    logic [31:0] value;
    logic [2:0]  lane_a;
    logic [2:0]  lane_b;
  } element_t;

  // Per-thread partial rows of up to three records
  logic [7:0][2:0][63:0] partial;
  logic [7:0][1:0]       partial_count;

  // ==========================================================================
  // C4: packing by prefix count
  // ==========================================================================
  // Each matched entry moves down by the number of unmatched entries before
  // it, one bit of that distance per step, lowest bit first. The steps never
  // collide, so the records leave in index order.
  element_t [BLOCK_WIDTH-1:0]      packed_element;
  logic [3:0]                      new_count;
  logic [1:0]                      new_full_rows;
  logic [1:0]                      new_rows;
  logic                            new_spare;

  always_comb begin
    element_t [BLOCK_WIDTH-1:0] element;
    logic [BLOCK_WIDTH-1:0]     valid;
    logic [BLOCK_WIDTH-1:0][2:0] distance;
    element_t [BLOCK_WIDTH-1:0] element_next;
    logic [BLOCK_WIDTH-1:0]     valid_next;
    logic [BLOCK_WIDTH-1:0][2:0] distance_next;
    logic [2:0]                 gaps;

    gaps = '0;
    for (int i = 0; i < BLOCK_WIDTH; i++) begin
      element[i].value  = match_any[i] ? match_values[i] : 32'd0;
      element[i].lane_a = match_any[i] ? 3'(i) : 3'd0;
      element[i].lane_b = match_any[i] ? match_lane_b[i] : 3'd0;
      valid[i]          = match_any[i];
      distance[i]       = gaps;
      gaps              = gaps + {2'b00, ~match_any[i]};
    end

    for (int step = 0; step < LANE_BITS; step++) begin
      for (int p = 0; p < BLOCK_WIDTH; p++) begin
        element_next[p]  = '0;
        valid_next[p]    = 1'b0;
        distance_next[p] = '0;
        if (valid[p] && !distance[p][step]) begin
          element_next[p]  = element[p];
          valid_next[p]    = 1'b1;
          distance_next[p] = distance[p];
        end
        if (p + (1 << step) < BLOCK_WIDTH) begin
          if (valid[p + (1 << step)] && distance[p + (1 << step)][step]) begin
            element_next[p]  = element[p + (1 << step)];
            valid_next[p]    = 1'b1;
            distance_next[p] = distance[p + (1 << step)];
          end
        end
      end
      element  = element_next;
      valid    = valid_next;
      distance = distance_next;
    end

    packed_element = element;
  end

  always_comb begin
    new_count = '0;
    for (int i = 0; i < BLOCK_WIDTH; i++)
      new_count = new_count + 4'(match_any[i]);
  end

  // Rows this compare emits. At a thread end the last full row carries the
  // end flag, and an extra row is added only for records left over (padded)
  // or when the compare gives no row at all (an empty end marker).
  assign new_full_rows = 2'((new_count + {2'b00, partial_count[match_thread]}) >> 2);
  assign new_spare     = (new_count[1:0] + partial_count[match_thread]) != 2'd0;
  assign new_rows      = new_full_rows + 2'(match_end & (new_spare | (new_full_rows == 2'd0)));

  // ==========================================================================
  // C4 registers
  // ==========================================================================
  logic                       row_valid;
  logic [2:0]                 row_thread;
  logic                       row_end;
  logic [3:0]                 row_new;
  logic [1:0]                 row_total_rows;
  logic [1:0]                 row_index;
  element_t [BLOCK_WIDTH-1:0] row_element;
  logic [14:0]                row_pointer_a;
  logic [14:0]                row_pointer_b;

  // ==========================================================================
  // C5: append and emit
  // ==========================================================================
  logic [BLOCK_WIDTH-1:0][63:0] new_record;
  logic [RECORDS-1:0][63:0]     combined;
  logic [3:0]                   total;
  logic [1:0]                   rows_left;
  logic                         room;
  logic                         finish;
  logic [1:0]                   full_rows;
  logic [2:0][63:0]             carry;

  always_comb begin
    for (int m = 0; m < BLOCK_WIDTH; m++)
      new_record[m] = {row_element[m].value,
                       16'({row_pointer_a, LANE_BITS'(row_element[m].lane_a)}),
                       16'({row_pointer_b, LANE_BITS'(row_element[m].lane_b)})};
  end

  assign total = row_new + {2'b00, partial_count[row_thread]};

  // Records past the total stay zero, which pads the last row
  always_comb begin
    for (int x = 0; x < RECORDS; x++) begin
      combined[x] = '0;
      if (4'(x) < total) begin
        if (x < 3 && 2'(x) < partial_count[row_thread])
          combined[x] = partial[row_thread][x];
        else
          for (int m = 0; m < BLOCK_WIDTH; m++)
            if (4'(m) + {2'b00, partial_count[row_thread]} == 4'(x))
              combined[x] = new_record[m];
      end
    end
  end

  assign rows_left   = row_total_rows - row_index;
  assign room        = stage_count != 2'd2;
  assign stage_write = row_valid & (rows_left != 2'd0) & room;
  assign finish      = row_valid & ((rows_left == 2'd0) | ((rows_left == 2'd1) & room));

  assign stage_thread = row_thread;
  assign stage_end    = row_end & (rows_left == 2'd1);
  assign stage_empty  = {row_index, 2'b00} >= total;

  always_comb begin
    stage_row = '0;
    for (int k = 0; k < 3; k++)
      if (row_index == 2'(k))
        for (int r = 0; r < 4; r++)
          if (4 * k + r < RECORDS)
            stage_row[64 * r +: 64] = combined[4 * k + r];
  end

  assign full_rows = total[3:2];

  always_comb begin
    carry = '0;
    for (int k = 0; k < 3; k++)
      if (full_rows == 2'(k))
        for (int r = 0; r < 3; r++)
          if (4 * k + r < RECORDS)
            carry[r] = combined[4 * k + r];
  end

  assign credit_return = finish ? 2'd3 - row_total_rows : 2'd0;

  // ==========================================================================
  // Hold
  // ==========================================================================
  // The hold register freezes C0 to C4 for the next cycle unless the entry
  // then in C5 is sure to finish, so no entry is overwritten while it still
  // has rows to emit. A held C5 entry that finishes leaves a bubble.
  logic       next_valid;
  logic [1:0] next_left;
  logic [2:0] next_stage_count;
  logic       next_room;
  logic       hold_next;

  assign next_valid       = hold ? (row_valid & ~finish) : match_valid;
  assign next_left        = hold ? (rows_left - 2'(stage_write)) : new_rows;
  assign next_stage_count = 3'(stage_count) + 3'(stage_write) - 3'(stage_pop);
  assign next_room        = next_stage_count < 3'd2;
  assign hold_next        = next_valid & ((next_left > 2'd1) | ((next_left == 2'd1) & ~next_room));

  always_ff @(posedge compact_clock) begin
    if (reset) begin
      hold      <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      hold <= hold_next;
      if (!hold) begin
        row_valid <= match_valid;
        row_index <= '0;
      end else if (finish) begin
        row_valid <= 1'b0;
      end else if (stage_write) begin
        row_index <= row_index + 2'd1;
      end
    end

    if (!hold && match_valid) begin
      row_thread     <= match_thread;
      row_end        <= match_end;
      row_new        <= new_count;
      row_total_rows <= new_rows;
      row_element    <= packed_element;
      row_pointer_a  <= match_pointer_a;
      row_pointer_b  <= match_pointer_b;
    end
  end

  // ==========================================================================
  // Per-thread partial rows and counts
  // ==========================================================================
  always_ff @(posedge compact_clock) begin
    if (reset) begin
      partial_count <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (start_valid && start_thread == 3'(t)) begin
          partial_count[t] <= '0;
          match_count[t]   <= '0;
        end else if (finish && row_thread == 3'(t)) begin
          partial_count[t] <= row_end ? 2'd0 : total[1:0];
          match_count[t]   <= match_count[t] + 18'(row_new);
        end
      end
    end

    for (int t = 0; t < 8; t++)
      if (finish && row_thread == 3'(t) && !row_end)
        partial[t] <= carry;
  end

  // The checks start at the first reset, because the state before it is
  // random in simulation and the reset stage may still read low.
  logic reset_seen = 1'b0;

  always_ff @(posedge compact_clock) begin
    if (reset)
      reset_seen <= 1'b1;
    if (reset_seen && !reset)
      assert (hold || !row_valid || finish)
        else $error("compaction entry overwritten before it finished");
  end

  assign busy = row_valid | hold;

endmodule
