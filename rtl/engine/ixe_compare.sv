// ============================================================================
// ixe_compare.sv : window reads, all-pairs compare and advance decision
// ============================================================================

module ixe_compare #(
  parameter int BLOCK_WIDTH = 8
) (
  input  logic                           clock,
  input  logic                           compare_clock,
  input  logic                           reset,
  input  logic                           port_clear,
  input  logic                           hold,
  output logic                           refresh,

  input  logic                           issue_valid,
  input  logic                           issue_flush,
  input  logic [2:0]                     issue_thread,
  input  logic [14:0]                    issue_pointer_a,
  input  logic [14:0]                    issue_pointer_b,
  input  logic [3:0]                     issue_count_a,
  input  logic [3:0]                     issue_count_b,
  input  logic                           issue_last_a,
  input  logic                           issue_last_b,

  output logic                           read_a_enable,
  output logic                           read_a_macro,
  output logic [5:0]                     read_a_row,
  output logic                           read_b_enable,
  output logic                           read_b_macro,
  output logic [5:0]                     read_b_row,
  input  logic [255:0]                   read_data_a,
  input  logic [255:0]                   read_data_b,

  output logic                           update_valid,
  output logic [2:0]                     update_thread,
  output logic                           update_end,
  output logic                           advance_a,
  output logic                           advance_b,
  output logic                           consume_a,
  output logic                           consume_b,

  output logic                           match_valid,
  output logic [2:0]                     match_thread,
  output logic                           match_end,
  output logic [BLOCK_WIDTH-1:0][31:0]   match_values,
  output logic [BLOCK_WIDTH-1:0]         match_any,
  output logic [BLOCK_WIDTH-1:0][2:0]    match_lane_b,
  output logic [14:0]                    match_pointer_a,
  output logic [14:0]                    match_pointer_b,

  output logic                           done_compare,
  output logic                           busy
);

  localparam int LANE_BITS = $clog2(BLOCK_WIDTH);
  localparam int HALF_BITS = 3 - LANE_BITS;

  // ==========================================================================
  // C1: window reads
  // ==========================================================================
  logic        read_valid;
  logic        read_flush;
  logic [2:0]  read_thread;
  logic [14:0] read_pointer_a;
  logic [14:0] read_pointer_b;
  logic [3:0]  read_count_a;
  logic [3:0]  read_count_b;
  logic        read_last_a;
  logic        read_last_b;
  logic        held;

  // Read data is valid only in the cycle after the read. At width 4 a block
  // that waited in C1 through a hold is read again in the first cycle after
  // it, while C0 and C1 stay and C2 takes a bubble. At width 8 a compare of
  // dense lists gives two rows and holds the pipeline after each, so the
  // read data is parked at the hold instead, and a hold costs one cycle.
  logic [255:0] source_a;
  logic [255:0] source_b;

  always_ff @(posedge clock) begin
    if (reset)
      held <= 1'b0;
    else
      held <= hold;
  end

  if (HALF_BITS == 0) begin : g_park
    logic [255:0] parked_a;
    logic [255:0] parked_b;

    always_ff @(posedge compare_clock) begin
      if (hold && !held) begin
        parked_a <= read_data_a;
        parked_b <= read_data_b;
      end
    end

    assign source_a = held ? parked_a : read_data_a;
    assign source_b = held ? parked_b : read_data_b;
    assign refresh  = 1'b0;
  end else begin : g_read_again
    assign source_a = read_data_a;
    assign source_b = read_data_b;
    assign refresh  = held & ~hold & read_valid & ~read_flush;
  end

  // Slot s of thread t is row 8t + s/2 of macro s mod 2, and the slot is the
  // beat number of the block modulo sixteen.
  assign read_a_enable = refresh | (issue_valid & ~issue_flush & ~hold);
  assign read_b_enable = refresh | (issue_valid & ~issue_flush & ~hold);
  assign read_a_macro  = refresh ? read_pointer_a[HALF_BITS] : issue_pointer_a[HALF_BITS];
  assign read_b_macro  = refresh ? read_pointer_b[HALF_BITS] : issue_pointer_b[HALF_BITS];
  assign read_a_row    = refresh ? {read_thread, read_pointer_a[HALF_BITS+3:HALF_BITS+1]}
                                 : {issue_thread, issue_pointer_a[HALF_BITS+3:HALF_BITS+1]};
  assign read_b_row    = refresh ? {read_thread, read_pointer_b[HALF_BITS+3:HALF_BITS+1]}
                                 : {issue_thread, issue_pointer_b[HALF_BITS+3:HALF_BITS+1]};

  always_ff @(posedge compare_clock) begin
    if (reset)
      read_valid <= 1'b0;
    else if (!hold && !refresh)
      read_valid <= issue_valid;

    if (!hold && !refresh && issue_valid) begin
      read_flush     <= issue_flush;
      read_thread    <= issue_thread;
      read_pointer_a <= issue_pointer_a;
      read_pointer_b <= issue_pointer_b;
      read_count_a   <= issue_flush ? 4'd0 : issue_count_a;
      read_count_b   <= issue_flush ? 4'd0 : issue_count_b;
      read_last_a    <= issue_last_a;
      read_last_b    <= issue_last_b;
    end
  end

  // ==========================================================================
  // C2: block select and last entries
  // ==========================================================================
  logic [BLOCK_WIDTH-1:0][31:0] row_block_a;
  logic [BLOCK_WIDTH-1:0][31:0] row_block_b;
  logic [BLOCK_WIDTH-1:0]       row_mask_a;
  logic [BLOCK_WIDTH-1:0]       row_mask_b;
  logic [31:0]                  row_last_a;
  logic [31:0]                  row_last_b;
  logic                         half_a;
  logic                         half_b;

  if (HALF_BITS == 0) begin : g_full_row
    assign half_a = 1'b0;
    assign half_b = 1'b0;
  end else begin : g_half_row
    assign half_a = read_pointer_a[0];
    assign half_b = read_pointer_b[0];
  end

  always_comb begin
    for (int i = 0; i < BLOCK_WIDTH; i++) begin
      row_block_a[i] = source_a[32 * (BLOCK_WIDTH * int'(half_a) + i) +: 32];
      row_block_b[i] = source_b[32 * (BLOCK_WIDTH * int'(half_b) + i) +: 32];
      row_mask_a[i]  = 4'(i) < read_count_a;
      row_mask_b[i]  = 4'(i) < read_count_b;
    end
    row_last_a = row_block_a[LANE_BITS'(read_count_a - 4'd1)];
    row_last_b = row_block_b[LANE_BITS'(read_count_b - 4'd1)];
  end

  logic                         block_valid;
  logic                         block_flush;
  logic [2:0]                   block_thread;
  logic [14:0]                  block_pointer_a;
  logic [14:0]                  block_pointer_b;
  logic                         block_last_a;
  logic                         block_last_b;
  logic [BLOCK_WIDTH-1:0][31:0] block_a;
  logic [BLOCK_WIDTH-1:0][31:0] block_b;
  logic [BLOCK_WIDTH-1:0]       mask_a;
  logic [BLOCK_WIDTH-1:0]       mask_b;
  logic [31:0]                  last_value_a;
  logic [31:0]                  last_value_b;

  always_ff @(posedge compare_clock) begin
    if (reset)
      block_valid <= 1'b0;
    else if (!hold)
      block_valid <= read_valid & ~refresh;

    if (!hold && !refresh && read_valid) begin
      block_flush     <= read_flush;
      block_thread    <= read_thread;
      block_pointer_a <= read_pointer_a;
      block_pointer_b <= read_pointer_b;
      block_last_a    <= read_last_a;
      block_last_b    <= read_last_b;
      block_a         <= row_block_a;
      block_b         <= row_block_b;
      mask_a          <= row_mask_a;
      mask_b          <= row_mask_b;
      last_value_a    <= row_last_a;
      last_value_b    <= row_last_b;
    end
  end

  // ==========================================================================
  // C3: all-pairs compare and advance decision
  // ==========================================================================
  logic [BLOCK_WIDTH-1:0][BLOCK_WIDTH-1:0] equal;
  logic [BLOCK_WIDTH-1:0]                  pair_any;
  logic [BLOCK_WIDTH-1:0][2:0]             pair_lane;
  logic                                    a_not_above;
  logic                                    b_not_above;

  always_comb begin
    for (int i = 0; i < BLOCK_WIDTH; i++) begin
      pair_lane[i] = '0;
      for (int j = 0; j < BLOCK_WIDTH; j++) begin
        equal[i][j] = (block_a[i] == block_b[j]) & mask_a[i] & mask_b[j];
        if (equal[i][j])
          pair_lane[i] = pair_lane[i] | 3'(j);
      end
      pair_any[i] = |equal[i];
    end
  end

  // Only this compare and the pointer enables sit behind the C2 registers
  assign a_not_above = last_value_a <= last_value_b;
  assign b_not_above = last_value_b <= last_value_a;

  assign update_valid  = block_valid & ~hold;
  assign update_thread = block_thread;
  assign advance_a     = ~block_flush & a_not_above;
  assign advance_b     = ~block_flush & b_not_above;
  assign update_end    = block_flush | (a_not_above & block_last_a) | (b_not_above & block_last_b);

  // A beat is used up once the block in its upper half has advanced
  if (HALF_BITS == 0) begin : g_full_consume
    assign consume_a = update_valid & advance_a;
    assign consume_b = update_valid & advance_b;
  end else begin : g_half_consume
    assign consume_a = update_valid & advance_a & block_pointer_a[0];
    assign consume_b = update_valid & advance_b & block_pointer_b[0];
  end

  always_ff @(posedge compare_clock) begin
    if (reset)
      match_valid <= 1'b0;
    else if (!hold)
      match_valid <= block_valid;

    if (update_valid) begin
      match_thread    <= block_thread;
      match_end       <= update_end;
      match_values    <= block_a;
      match_any       <= pair_any;
      match_lane_b    <= pair_lane;
      match_pointer_a <= block_pointer_a;
      match_pointer_b <= block_pointer_b;
    end
  end

  // ==========================================================================
  // Compare pulse
  // ==========================================================================
  always_ff @(posedge clock) begin
    if (port_clear)
      done_compare <= 1'b0;
    else
      done_compare <= update_valid & ~block_flush;
  end

  assign busy = read_valid | block_valid | match_valid;

endmodule
