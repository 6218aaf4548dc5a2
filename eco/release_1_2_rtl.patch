# ============================================================================
# release_1_2_rtl.patch : write-rate fix of the output queue
# ============================================================================

Release 1.2's change to release 1.1's RTL, applied by make to a copy of rtl/
(patch -p1). The scatter writer's pending completion is brought out to the
output queue, and a full staging FIFO then waits rather than start a backlog
in an empty queue (Macoma-IXE Design Review, section 5, R14).

diff -ruN a/rtl/engine/ixe_engine.sv b/rtl/engine/ixe_engine.sv
--- a/rtl/engine/ixe_engine.sv
+++ b/rtl/engine/ixe_engine.sv
@@ -161,6 +161,7 @@
   logic                         head_end;
   logic                         head_empty;
   logic                         head_take;
+  logic                         completion_pending;
 
   logic                         fetch_unit_busy;
   logic                         compare_unit_busy;
@@ -384,52 +385,54 @@
   );
 
   ixe_outq u_outq (
-    .compact_clock (compact_clock),
-    .scan_en       (scan_en),
-    .reset         (reset),
-    .stage_write   (stage_write),
-    .stage_row     (stage_row),
-    .stage_thread  (stage_thread),
-    .stage_end     (stage_end),
-    .stage_empty   (stage_empty),
-    .stage_count   (stage_count),
-    .stage_pop     (stage_pop),
-    .head_valid    (head_valid),
-    .head_row      (head_row),
-    .head_thread   (head_thread),
-    .head_end      (head_end),
-    .head_empty    (head_empty),
-    .head_take     (head_take),
-    .busy          (outq_busy)
+    .compact_clock      (compact_clock),
+    .scan_en            (scan_en),
+    .reset              (reset),
+    .stage_write        (stage_write),
+    .stage_row          (stage_row),
+    .stage_thread       (stage_thread),
+    .stage_end          (stage_end),
+    .stage_empty        (stage_empty),
+    .stage_count        (stage_count),
+    .stage_pop          (stage_pop),
+    .head_valid         (head_valid),
+    .head_row           (head_row),
+    .head_thread        (head_thread),
+    .head_end           (head_end),
+    .head_empty         (head_empty),
+    .head_take          (head_take),
+    .completion_pending (completion_pending),
+    .busy               (outq_busy)
   );
 
   ixe_scatter u_scatter (
-    .clock             (clk),
-    .scatter_clock     (scatter_clock),
-    .reset             (reset),
-    .port_clear        (port_clear),
-    .head_valid        (head_valid),
-    .head_row          (head_row),
-    .head_thread       (head_thread),
-    .head_end          (head_end),
-    .head_empty        (head_empty),
-    .head_take         (head_take),
-    .start_valid       (start_valid),
-    .start_thread      (start_thread),
-    .tag               (tag),
-    .result_base       (result_base),
-    .capacity          (capacity),
-    .match_count       (match_count),
-    .bank_wr_valid     (bank_wr_valid),
-    .bank_wr_ready     (bank_wr_ready),
-    .bank_wr_addr      (bank_wr_addr),
-    .bank_wr_data      (bank_wr_data),
-    .done_valid        (done_valid),
-    .done_ready        (done_ready),
-    .done_data         (done_data),
-    .done_taken        (done_taken),
-    .done_taken_thread (done_taken_thread),
-    .busy              (scatter_unit_busy)
+    .clock              (clk),
+    .scatter_clock      (scatter_clock),
+    .reset              (reset),
+    .port_clear         (port_clear),
+    .head_valid         (head_valid),
+    .head_row           (head_row),
+    .head_thread        (head_thread),
+    .head_end           (head_end),
+    .head_empty         (head_empty),
+    .head_take          (head_take),
+    .completion_pending (completion_pending),
+    .start_valid        (start_valid),
+    .start_thread       (start_thread),
+    .tag                (tag),
+    .result_base        (result_base),
+    .capacity           (capacity),
+    .match_count        (match_count),
+    .bank_wr_valid      (bank_wr_valid),
+    .bank_wr_ready      (bank_wr_ready),
+    .bank_wr_addr       (bank_wr_addr),
+    .bank_wr_data       (bank_wr_data),
+    .done_valid         (done_valid),
+    .done_ready         (done_ready),
+    .done_data          (done_data),
+    .done_taken         (done_taken),
+    .done_taken_thread  (done_taken_thread),
+    .busy               (scatter_unit_busy)
   );
 
   // ==========================================================================
diff -ruN a/rtl/engine/ixe_outq.sv b/rtl/engine/ixe_outq.sv
--- a/rtl/engine/ixe_outq.sv
+++ b/rtl/engine/ixe_outq.sv
@@ -21,6 +21,7 @@
   output logic         head_end,
   output logic         head_empty,
   input  logic         head_take,
+  input  logic         completion_pending,
 
   output logic         busy
 );
@@ -74,8 +75,13 @@
   // not taken then is read again.
   assign reread     = macro_head_valid & ~macro_take;
   assign want_read  = reread | ((queue_count != 7'd0) & (~macro_head_valid | macro_take));
-  // A head that waits keeps its row in the macro, so it counts as an entry
-  assign want_write = (stage_count != 2'd0) & ~bypass_take & (~queue_idle | (stage_count == 2'd2))
+  // A head that waits keeps its row in the macro, so it counts as an entry.
+  // A full FIFO waits rather than start a backlog in an empty queue while a
+  // thread end holds the scatter writer. The hold ends when the completion
+  // is sent, two cycles after the last row while both ports are ready, and
+  // a backlog would last as long as dense threads run.
+  assign want_write = (stage_count != 2'd0) & ~bypass_take
+                    & (~queue_idle | ((stage_count == 2'd2) & ~completion_pending))
                     & (queue_count + 7'(macro_head_valid) != 7'd64);
 
   // Single port: reads and writes alternate under a backlog, and the write
diff -ruN a/rtl/engine/ixe_scatter.sv b/rtl/engine/ixe_scatter.sv
--- a/rtl/engine/ixe_scatter.sv
+++ b/rtl/engine/ixe_scatter.sv
@@ -14,6 +14,7 @@
   input  logic             head_end,
   input  logic             head_empty,
   output logic             head_take,
+  output logic             completion_pending,
 
   input  logic             start_valid,
   input  logic [2:0]       start_thread,
@@ -156,6 +157,8 @@
     done_taken_thread <= done_thread;
   end
 
+  assign completion_pending = pending_valid;
+
   assign busy = pending_valid | write_skid_valid | bank_wr_valid | done_skid_valid | done_valid;
 
 endmodule
