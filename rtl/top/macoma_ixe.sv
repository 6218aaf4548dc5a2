// ============================================================================
// macoma_ixe.sv : sparse-index intersection cluster, eight engines
// ============================================================================

module macoma_ixe (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [63:0]       cmd_data,

  output logic              cpl_valid,
  input  logic              cpl_ready,
  output logic [63:0]       cpl_data,

  output logic [7:0]        bank_rd_req_valid,
  input  logic [7:0]        bank_rd_req_ready,
  output logic [8*28-1:0]   bank_rd_req_addr,
  input  logic [7:0]        bank_rd_rsp_valid,
  output logic [7:0]        bank_rd_rsp_ready,
  input  logic [8*256-1:0]  bank_rd_rsp_data,
  output logic [7:0]        bank_wr_valid,
  input  logic [7:0]        bank_wr_ready,
  output logic [8*28-1:0]   bank_wr_addr,
  output logic [8*256-1:0]  bank_wr_data,

  input  logic              scan_en,
  input  logic [31:0]       scan_in,
  output logic [31:0]       scan_out
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  logic reset;
  logic port_reset;

  ixe_reset_ctl u_reset_ctl (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset      (reset),
    .port_reset (port_reset)
  );

  // --------------------------------------------------------------------------
  // Command decoder and registers
  // --------------------------------------------------------------------------
  logic         stage_valid;
  logic [2:0]   stage_engine;
  logic [147:0] stage_descriptor;
  logic         stage_taken;
  logic [23:0]  queue_level;
  logic         local_valid;
  logic [1:0]   local_status;
  logic [2:0]   local_engine;
  logic [15:0]  local_tag;
  logic [7:0]   local_register;
  logic [31:0]  local_data;
  logic         local_pop;
  logic [31:0]  thread_limit;
  logic [7:0]   compare_pulse;

  ixe_cmd_decode u_cmd_decode (
    .clk              (clk),
    .reset            (reset),
    .port_reset       (port_reset),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .stage_valid      (stage_valid),
    .stage_engine     (stage_engine),
    .stage_descriptor (stage_descriptor),
    .stage_taken      (stage_taken),
    .queue_level      (queue_level),
    .local_valid      (local_valid),
    .local_status     (local_status),
    .local_engine     (local_engine),
    .local_tag        (local_tag),
    .local_register   (local_register),
    .local_data       (local_data),
    .local_pop        (local_pop),
    .thread_limit     (thread_limit),
    .compare_pulse    (compare_pulse)
  );

  // --------------------------------------------------------------------------
  // Descriptor queues
  // --------------------------------------------------------------------------
  logic [7:0]      beat_valid;
  logic [8*61-1:0] beat_data;
  logic [7:0]      slice_ready;

  ixe_desc_queue u_desc_queue (
    .clk              (clk),
    .reset            (reset),
    .stage_valid      (stage_valid),
    .stage_engine     (stage_engine),
    .stage_descriptor (stage_descriptor),
    .stage_taken      (stage_taken),
    .queue_level      (queue_level),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .slice_ready      (slice_ready)
  );

  // --------------------------------------------------------------------------
  // Completion arbiter
  // --------------------------------------------------------------------------
  logic [7:0]      link_valid;
  logic [8*52-1:0] link_data;
  logic [7:0]      link_ready;

  ixe_completion_arbiter u_completion_arbiter (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (port_reset),
    .link_valid     (link_valid),
    .link_data      (link_data),
    .link_ready     (link_ready),
    .local_valid    (local_valid),
    .local_status   (local_status),
    .local_engine   (local_engine),
    .local_tag      (local_tag),
    .local_register (local_register),
    .local_data     (local_data),
    .local_pop      (local_pop),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data)
  );

  // --------------------------------------------------------------------------
  // Dispatch slices
  // --------------------------------------------------------------------------
  logic [7:0]      engine_rst_n;
  logic [7:0]      disp_valid;
  logic [7:0]      disp_ready;
  logic [8*64-1:0] disp_data;
  logic [7:0]      done_valid;
  logic [7:0]      done_ready;
  logic [8*64-1:0] done_data;
  logic [7:0]      done_compare;
  logic [8*4-1:0]  cfg_thread_limit;

  for (genvar e = 0; e < 8; e++) begin : g_slice
    ixe_dispatch_slice u_dispatch_slice (
      .clk              (clk),
      .reset            (reset),
      .port_reset       (port_reset),
      .beat_valid       (beat_valid[e]),
      .beat_data        (beat_data[61*e +: 61]),
      .slice_ready      (slice_ready[e]),
      .link_valid       (link_valid[e]),
      .link_data        (link_data[52*e +: 52]),
      .link_ready       (link_ready[e]),
      .thread_limit     (thread_limit[4*e +: 4]),
      .compare_pulse    (compare_pulse[e]),
      .engine_rst_n     (engine_rst_n[e]),
      .disp_valid       (disp_valid[e]),
      .disp_ready       (disp_ready[e]),
      .disp_data        (disp_data[64*e +: 64]),
      .done_valid       (done_valid[e]),
      .done_ready       (done_ready[e]),
      .done_data        (done_data[64*e +: 64]),
      .done_compare     (done_compare[e]),
      .cfg_thread_limit (cfg_thread_limit[4*e +: 4])
    );
  end

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------
  // Bank ports and scan chains pass straight through. Cluster chain i runs
  // through chain i mod 4 of engine i/4.

  ixe_engine u_engine0 (
    .clk               (clk),
    .rst_n             (engine_rst_n[0]),
    .disp_valid        (disp_valid[0]),
    .disp_ready        (disp_ready[0]),
    .disp_data         (disp_data[63:0]),
    .done_valid        (done_valid[0]),
    .done_ready        (done_ready[0]),
    .done_data         (done_data[63:0]),
    .done_compare      (done_compare[0]),
    .cfg_thread_limit  (cfg_thread_limit[3:0]),
    .bank_rd_req_valid (bank_rd_req_valid[0]),
    .bank_rd_req_ready (bank_rd_req_ready[0]),
    .bank_rd_req_addr  (bank_rd_req_addr[27:0]),
    .bank_rd_rsp_valid (bank_rd_rsp_valid[0]),
    .bank_rd_rsp_ready (bank_rd_rsp_ready[0]),
    .bank_rd_rsp_data  (bank_rd_rsp_data[255:0]),
    .bank_wr_valid     (bank_wr_valid[0]),
    .bank_wr_ready     (bank_wr_ready[0]),
    .bank_wr_addr      (bank_wr_addr[27:0]),
    .bank_wr_data      (bank_wr_data[255:0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  ixe_engine u_engine1 (
    .clk               (clk),
    .rst_n             (engine_rst_n[1]),
    .disp_valid        (disp_valid[1]),
    .disp_ready        (disp_ready[1]),
    .disp_data         (disp_data[127:64]),
    .done_valid        (done_valid[1]),
    .done_ready        (done_ready[1]),
    .done_data         (done_data[127:64]),
    .done_compare      (done_compare[1]),
    .cfg_thread_limit  (cfg_thread_limit[7:4]),
    .bank_rd_req_valid (bank_rd_req_valid[1]),
    .bank_rd_req_ready (bank_rd_req_ready[1]),
    .bank_rd_req_addr  (bank_rd_req_addr[55:28]),
    .bank_rd_rsp_valid (bank_rd_rsp_valid[1]),
    .bank_rd_rsp_ready (bank_rd_rsp_ready[1]),
    .bank_rd_rsp_data  (bank_rd_rsp_data[511:256]),
    .bank_wr_valid     (bank_wr_valid[1]),
    .bank_wr_ready     (bank_wr_ready[1]),
    .bank_wr_addr      (bank_wr_addr[55:28]),
    .bank_wr_data      (bank_wr_data[511:256]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  ixe_engine u_engine2 (
    .clk               (clk),
    .rst_n             (engine_rst_n[2]),
    .disp_valid        (disp_valid[2]),
    .disp_ready        (disp_ready[2]),
    .disp_data         (disp_data[191:128]),
    .done_valid        (done_valid[2]),
    .done_ready        (done_ready[2]),
    .done_data         (done_data[191:128]),
    .done_compare      (done_compare[2]),
    .cfg_thread_limit  (cfg_thread_limit[11:8]),
    .bank_rd_req_valid (bank_rd_req_valid[2]),
    .bank_rd_req_ready (bank_rd_req_ready[2]),
    .bank_rd_req_addr  (bank_rd_req_addr[83:56]),
    .bank_rd_rsp_valid (bank_rd_rsp_valid[2]),
    .bank_rd_rsp_ready (bank_rd_rsp_ready[2]),
    .bank_rd_rsp_data  (bank_rd_rsp_data[767:512]),
    .bank_wr_valid     (bank_wr_valid[2]),
    .bank_wr_ready     (bank_wr_ready[2]),
    .bank_wr_addr      (bank_wr_addr[83:56]),
    .bank_wr_data      (bank_wr_data[767:512]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  ixe_engine u_engine3 (
    .clk               (clk),
    .rst_n             (engine_rst_n[3]),
    .disp_valid        (disp_valid[3]),
    .disp_ready        (disp_ready[3]),
    .disp_data         (disp_data[255:192]),
    .done_valid        (done_valid[3]),
    .done_ready        (done_ready[3]),
    .done_data         (done_data[255:192]),
    .done_compare      (done_compare[3]),
    .cfg_thread_limit  (cfg_thread_limit[15:12]),
    .bank_rd_req_valid (bank_rd_req_valid[3]),
    .bank_rd_req_ready (bank_rd_req_ready[3]),
    .bank_rd_req_addr  (bank_rd_req_addr[111:84]),
    .bank_rd_rsp_valid (bank_rd_rsp_valid[3]),
    .bank_rd_rsp_ready (bank_rd_rsp_ready[3]),
    .bank_rd_rsp_data  (bank_rd_rsp_data[1023:768]),
    .bank_wr_valid     (bank_wr_valid[3]),
    .bank_wr_ready     (bank_wr_ready[3]),
    .bank_wr_addr      (bank_wr_addr[111:84]),
    .bank_wr_data      (bank_wr_data[1023:768]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  ixe_engine u_engine4 (
    .clk               (clk),
    .rst_n             (engine_rst_n[4]),
    .disp_valid        (disp_valid[4]),
    .disp_ready        (disp_ready[4]),
    .disp_data         (disp_data[319:256]),
    .done_valid        (done_valid[4]),
    .done_ready        (done_ready[4]),
    .done_data         (done_data[319:256]),
    .done_compare      (done_compare[4]),
    .cfg_thread_limit  (cfg_thread_limit[19:16]),
    .bank_rd_req_valid (bank_rd_req_valid[4]),
    .bank_rd_req_ready (bank_rd_req_ready[4]),
    .bank_rd_req_addr  (bank_rd_req_addr[139:112]),
    .bank_rd_rsp_valid (bank_rd_rsp_valid[4]),
    .bank_rd_rsp_ready (bank_rd_rsp_ready[4]),
    .bank_rd_rsp_data  (bank_rd_rsp_data[1279:1024]),
    .bank_wr_valid     (bank_wr_valid[4]),
    .bank_wr_ready     (bank_wr_ready[4]),
    .bank_wr_addr      (bank_wr_addr[139:112]),
    .bank_wr_data      (bank_wr_data[1279:1024]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16])
  );

  ixe_engine u_engine5 (
    .clk               (clk),
    .rst_n             (engine_rst_n[5]),
    .disp_valid        (disp_valid[5]),
    .disp_ready        (disp_ready[5]),
    .disp_data         (disp_data[383:320]),
    .done_valid        (done_valid[5]),
    .done_ready        (done_ready[5]),
    .done_data         (done_data[383:320]),
    .done_compare      (done_compare[5]),
    .cfg_thread_limit  (cfg_thread_limit[23:20]),
    .bank_rd_req_valid (bank_rd_req_valid[5]),
    .bank_rd_req_ready (bank_rd_req_ready[5]),
    .bank_rd_req_addr  (bank_rd_req_addr[167:140]),
    .bank_rd_rsp_valid (bank_rd_rsp_valid[5]),
    .bank_rd_rsp_ready (bank_rd_rsp_ready[5]),
    .bank_rd_rsp_data  (bank_rd_rsp_data[1535:1280]),
    .bank_wr_valid     (bank_wr_valid[5]),
    .bank_wr_ready     (bank_wr_ready[5]),
    .bank_wr_addr      (bank_wr_addr[167:140]),
    .bank_wr_data      (bank_wr_data[1535:1280]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:20]),
    .scan_out          (scan_out[23:20])
  );

  ixe_engine u_engine6 (
    .clk               (clk),
    .rst_n             (engine_rst_n[6]),
    .disp_valid        (disp_valid[6]),
    .disp_ready        (disp_ready[6]),
    .disp_data         (disp_data[447:384]),
    .done_valid        (done_valid[6]),
    .done_ready        (done_ready[6]),
    .done_data         (done_data[447:384]),
    .done_compare      (done_compare[6]),
    .cfg_thread_limit  (cfg_thread_limit[27:24]),
    .bank_rd_req_valid (bank_rd_req_valid[6]),
    .bank_rd_req_ready (bank_rd_req_ready[6]),
    .bank_rd_req_addr  (bank_rd_req_addr[195:168]),
    .bank_rd_rsp_valid (bank_rd_rsp_valid[6]),
    .bank_rd_rsp_ready (bank_rd_rsp_ready[6]),
    .bank_rd_rsp_data  (bank_rd_rsp_data[1791:1536]),
    .bank_wr_valid     (bank_wr_valid[6]),
    .bank_wr_ready     (bank_wr_ready[6]),
    .bank_wr_addr      (bank_wr_addr[195:168]),
    .bank_wr_data      (bank_wr_data[1791:1536]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[27:24]),
    .scan_out          (scan_out[27:24])
  );

  ixe_engine u_engine7 (
    .clk               (clk),
    .rst_n             (engine_rst_n[7]),
    .disp_valid        (disp_valid[7]),
    .disp_ready        (disp_ready[7]),
    .disp_data         (disp_data[511:448]),
    .done_valid        (done_valid[7]),
    .done_ready        (done_ready[7]),
    .done_data         (done_data[511:448]),
    .done_compare      (done_compare[7]),
    .cfg_thread_limit  (cfg_thread_limit[31:28]),
    .bank_rd_req_valid (bank_rd_req_valid[7]),
    .bank_rd_req_ready (bank_rd_req_ready[7]),
    .bank_rd_req_addr  (bank_rd_req_addr[223:196]),
    .bank_rd_rsp_valid (bank_rd_rsp_valid[7]),
    .bank_rd_rsp_ready (bank_rd_rsp_ready[7]),
    .bank_rd_rsp_data  (bank_rd_rsp_data[2047:1792]),
    .bank_wr_valid     (bank_wr_valid[7]),
    .bank_wr_ready     (bank_wr_ready[7]),
    .bank_wr_addr      (bank_wr_addr[223:196]),
    .bank_wr_data      (bank_wr_data[2047:1792]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:28]),
    .scan_out          (scan_out[31:28])
  );

endmodule
