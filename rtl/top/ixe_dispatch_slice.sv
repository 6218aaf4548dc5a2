// ============================================================================
// ixe_dispatch_slice.sv : port registers above one engine partition
// ============================================================================

module ixe_dispatch_slice (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_reset,

  input  logic         beat_valid,
  input  logic [60:0]  beat_data,
  output logic         slice_ready,
  output logic         link_valid,
  output logic [51:0]  link_data,
  input  logic         link_ready,
  input  logic [3:0]   thread_limit,
  output logic         compare_pulse,

  output logic         engine_rst_n,
  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [63:0]  disp_data,
  input  logic         done_valid,
  output logic         done_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  done_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         done_compare,
  output logic [3:0]   cfg_thread_limit
);

  // --------------------------------------------------------------------------
  // Engine reset and configuration
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    engine_rst_n     <= ~reset;
    cfg_thread_limit <= thread_limit;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_pulse <= 1'b0;
    end
    else begin
      compare_pulse <= done_compare;
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch register
  // --------------------------------------------------------------------------
  // The queue sends a beat only while this register is empty, so a beat
  // crosses the strip in every other cycle at most.
  logic        capture;
  logic [60:0] disp_data_q;

  assign slice_ready = ~disp_valid;
  assign capture     = beat_valid & ~disp_valid;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      disp_valid <= 1'b0;
    end
    else begin
      disp_valid <= capture | (disp_valid & ~disp_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      disp_data_q <= beat_data;
    end
  end

  assign disp_data = {3'd0, disp_data_q};

  // --------------------------------------------------------------------------
  // Completion capture
  // --------------------------------------------------------------------------
  // Link data: status, tag, match count. The engine field and the zero bits
  // of done_data are not carried to the arbiter.
  logic done_transfer;
  logic link_transfer;
  logic link_valid_next;

  assign done_transfer   = done_valid & done_ready;
  assign link_transfer   = link_valid & link_ready;
  assign link_valid_next = done_transfer | (link_valid & ~link_transfer);

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
    end
    else begin
      link_valid <= link_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (done_transfer) begin
      link_data <= {done_data[63:60], done_data[55:40], done_data[31:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      done_ready <= 1'b0;
    end
    else begin
      done_ready <= reset | ~link_valid_next;
    end
  end

endmodule
