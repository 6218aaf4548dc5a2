Reverts the engine's RTL from release 1.1 to release 1.0 (commit 3dc79cc):
the functional ECO rebuilds release 1.0's layouts from it. Written with
diff -u from the two releases' sources; applied with patch -p1.

diff --git b/rtl/engine/ixe_compare.sv a/rtl/engine/ixe_compare.sv
index 4238c0a..7ffcb27 100644
--- b/rtl/engine/ixe_compare.sv
+++ a/rtl/engine/ixe_compare.sv
@@ -10,7 +10,6 @@ module ixe_compare #(
   input  logic                           reset,
   input  logic                           port_clear,
   input  logic                           hold,
-  output logic                           refresh,
 
   input  logic                           issue_valid,
   input  logic                           issue_flush,
@@ -58,6 +57,15 @@ module ixe_compare #(
   // ==========================================================================
   // C1: window reads
   // ==========================================================================
+  // Slot s of thread t is row 8t + s/2 of macro s mod 2, and the slot is the
+  // beat number of the block modulo sixteen.
+  assign read_a_enable = issue_valid & ~issue_flush & ~hold;
+  assign read_b_enable = issue_valid & ~issue_flush & ~hold;
+  assign read_a_macro  = issue_pointer_a[HALF_BITS];
+  assign read_b_macro  = issue_pointer_b[HALF_BITS];
+  assign read_a_row    = {issue_thread, issue_pointer_a[HALF_BITS+3:HALF_BITS+1]};
+  assign read_b_row    = {issue_thread, issue_pointer_b[HALF_BITS+3:HALF_BITS+1]};
+
   logic        read_valid;
   logic        read_flush;
   logic [2:0]  read_thread;
@@ -67,38 +75,14 @@ module ixe_compare #(
   logic [3:0]  read_count_b;
   logic        read_last_a;
   logic        read_last_b;
-  logic        held;
-
-  // Read data is valid only in the cycle after the read. A block that waited
-  // in C1 through a hold is read again in the first cycle after it, while C0
-  // and C1 stay and C2 takes a bubble.
-  always_ff @(posedge clock) begin
-    if (reset)
-      held <= 1'b0;
-    else
-      held <= hold;
-  end
-
-  assign refresh = held & ~hold & read_valid & ~read_flush;
-
-  // Slot s of thread t is row 8t + s/2 of macro s mod 2, and the slot is the
-  // beat number of the block modulo sixteen.
-  assign read_a_enable = refresh | (issue_valid & ~issue_flush & ~hold);
-  assign read_b_enable = refresh | (issue_valid & ~issue_flush & ~hold);
-  assign read_a_macro  = refresh ? read_pointer_a[HALF_BITS] : issue_pointer_a[HALF_BITS];
-  assign read_b_macro  = refresh ? read_pointer_b[HALF_BITS] : issue_pointer_b[HALF_BITS];
-  assign read_a_row    = refresh ? {read_thread, read_pointer_a[HALF_BITS+3:HALF_BITS+1]}
-                                 : {issue_thread, issue_pointer_a[HALF_BITS+3:HALF_BITS+1]};
-  assign read_b_row    = refresh ? {read_thread, read_pointer_b[HALF_BITS+3:HALF_BITS+1]}
-                                 : {issue_thread, issue_pointer_b[HALF_BITS+3:HALF_BITS+1]};
 
   always_ff @(posedge compare_clock) begin
     if (reset)
       read_valid <= 1'b0;
-    else if (!hold && !refresh)
+    else if (!hold)
       read_valid <= issue_valid;
 
-    if (!hold && !refresh && issue_valid) begin
+    if (!hold && issue_valid) begin
       read_flush     <= issue_flush;
       read_thread    <= issue_thread;
       read_pointer_a <= issue_pointer_a;
@@ -159,9 +143,9 @@ module ixe_compare #(
     if (reset)
       block_valid <= 1'b0;
     else if (!hold)
-      block_valid <= read_valid & ~refresh;
+      block_valid <= read_valid;
 
-    if (!hold && !refresh && read_valid) begin
+    if (!hold && read_valid) begin
       block_flush     <= read_flush;
       block_thread    <= read_thread;
       block_pointer_a <= read_pointer_a;
diff --git b/rtl/engine/ixe_engine.sv a/rtl/engine/ixe_engine.sv
index 669de18..1c7b5e4 100644
--- b/rtl/engine/ixe_engine.sv
+++ a/rtl/engine/ixe_engine.sv
@@ -83,8 +83,6 @@ module ixe_engine #(
   logic [1:0]                   blocked_a;
   logic [1:0]                   blocked_b;
   logic                         hold;
-  logic                         refresh;
-  logic                         issue_hold;
   logic                         update_valid;
   logic [2:0]                   update_thread;
   logic                         update_end;
@@ -180,7 +178,6 @@ module ixe_engine #(
   assign engine_busy  = disp_valid | common_busy;
   assign fetch_busy   = common_busy | fetch_unit_busy;
   assign compare_busy = common_busy | compare_unit_busy;
-  assign issue_hold   = hold | refresh;
   assign compact_busy = common_busy | compare_unit_busy | compact_unit_busy | outq_busy;
   assign scatter_busy = common_busy | compact_unit_busy | outq_busy | scatter_unit_busy;
 
@@ -204,7 +201,7 @@ module ixe_engine #(
     .reads_idle        (reads_idle),
     .blocked_a         (blocked_a),
     .blocked_b         (blocked_b),
-    .hold              (issue_hold),
+    .hold              (hold),
     .update_valid      (update_valid),
     .update_thread     (update_thread),
     .update_end        (update_end),
@@ -318,7 +315,6 @@ module ixe_engine #(
     .reset           (reset),
     .port_clear      (port_clear),
     .hold            (hold),
-    .refresh         (refresh),
     .issue_valid     (issue_valid),
     .issue_flush     (issue_flush),
     .issue_thread    (issue_thread),
@@ -432,26 +428,4 @@ module ixe_engine #(
     .busy              (scatter_unit_busy)
   );
 
-  // ==========================================================================
-  // Idle gating check
-  // ==========================================================================
-  // The terms are taken ahead of the per-unit sums, so that a sum that holds
-  // a gate open in an idle engine fails the check. Verilator rejects a
-  // consecutive repetition, so the 16 cycles are written as past values.
-  property gated_when_idle(logic terms);
-    @(posedge clk) disable iff (scan_en)
-    !(terms | $past(terms, 1) | $past(terms, 2) | $past(terms, 3) | $past(terms, 4) | $past(terms, 5)
-      | $past(terms, 6) | $past(terms, 7) | $past(terms, 8) | $past(terms, 9) | $past(terms, 10)
-      | $past(terms, 11) | $past(terms, 12) | $past(terms, 13) | $past(terms, 14) | $past(terms, 15))
-    |-> !(u_clocks.engine_enable | u_clocks.fetch_enable | u_clocks.compare_enable
-          | u_clocks.compact_enable | u_clocks.scatter_enable)
-        && !(u_window_a.g_macro[0].u_sram.macro_enable | u_window_a.g_macro[1].u_sram.macro_enable
-             | u_window_b.g_macro[0].u_sram.macro_enable | u_window_b.g_macro[1].u_sram.macro_enable
-             | u_outq.u_sram.macro_enable);
-  endproperty
-
-  assert property (gated_when_idle(port_clear | disp_valid | (|active) | wake | fetch_unit_busy
-                                   | compare_unit_busy | compact_unit_busy | outq_busy | scatter_unit_busy))
-    else $error("idle engine with a clock gate or macro enabled");
-
 endmodule
diff --git b/rtl/engine/ixe_outq.sv a/rtl/engine/ixe_outq.sv
index f2c1103..d49a110 100644
--- b/rtl/engine/ixe_outq.sv
+++ a/rtl/engine/ixe_outq.sv
@@ -53,13 +53,11 @@ module ixe_outq (
   logic [6:0]        queue_count;
   logic [255:0]      queue_read_data;
   logic              macro_head_valid;
-  logic              macro_head_fresh;
   entry_tag_t        macro_head_tag;
   logic              last_was_write;
   logic              queue_idle;
   logic              bypass_take;
   logic              macro_take;
-  logic              reread;
   logic              want_read;
   logic              want_write;
   logic              do_read;
@@ -70,13 +68,9 @@ module ixe_outq (
   assign bypass_take = head_take & ~macro_head_valid;
   assign macro_take  = head_take & macro_head_valid;
 
-  // Read data is valid only in the cycle after the read, so a head that is
-  // not taken then is read again.
-  assign reread     = macro_head_valid & ~macro_take;
-  assign want_read  = reread | ((queue_count != 7'd0) & (~macro_head_valid | macro_take));
-  // A head that waits keeps its row in the macro, so it counts as an entry
+  assign want_read  = (queue_count != 7'd0) & (~macro_head_valid | macro_take);
   assign want_write = (stage_count != 2'd0) & ~bypass_take & (~queue_idle | (stage_count == 2'd2))
-                    & (queue_count + 7'(macro_head_valid) != 7'd64);
+                    & (queue_count != 7'd64);
 
   // Single port: reads and writes alternate under a backlog, and the write
   // takes the cycle when the staging FIFO is full.
@@ -90,7 +84,7 @@ module ixe_outq (
     .scan_en      (scan_en),
     .chip_enable  (do_write | do_read),
     .write_enable (do_write),
-    .address      (do_write ? queue_write_address : reread ? queue_read_address - 6'd1 : queue_read_address),
+    .address      (do_write ? queue_write_address : queue_read_address),
     .write_data   (stage_head_row),
     .read_data    (queue_read_data)
   );
@@ -104,7 +98,7 @@ module ixe_outq (
     if (do_write)
       queue_tag[queue_write_address] <= stage_head_tag;
 
-    if (do_read && !reread)
+    if (do_read)
       macro_head_tag <= queue_tag[queue_read_address];
 
     if (reset) begin
@@ -115,7 +109,6 @@ module ixe_outq (
       queue_read_address  <= '0;
       queue_count         <= '0;
       macro_head_valid    <= 1'b0;
-      macro_head_fresh    <= 1'b0;
       last_was_write      <= 1'b0;
     end else begin
       stage_count <= stage_count + 2'(stage_write) - 2'(stage_pop);
@@ -126,15 +119,14 @@ module ixe_outq (
 
       if (do_write)
         queue_write_address <= queue_write_address + 6'd1;
-      if (do_read && !reread)
+      if (do_read)
         queue_read_address <= queue_read_address + 6'd1;
-      queue_count <= queue_count + 7'(do_write) - 7'(do_read & ~reread);
+      queue_count <= queue_count + 7'(do_write) - 7'(do_read);
 
       if (do_read)
         macro_head_valid <= 1'b1;
       else if (macro_take)
         macro_head_valid <= 1'b0;
-      macro_head_fresh <= do_read;
 
       if (do_write || do_read)
         last_was_write <= do_write;
@@ -151,7 +143,7 @@ module ixe_outq (
     if (reset_seen && !reset) begin
       assert (!(do_write && do_read))
         else $error("output queue macro written and read in one cycle");
-      assert (!do_write || queue_count + 7'(macro_head_valid) != 7'd64)
+      assert (!do_write || queue_count != 7'd64)
         else $error("output queue written while full");
       assert (!stage_write || stage_count != 2'd2)
         else $error("staging FIFO written while full");
@@ -161,7 +153,7 @@ module ixe_outq (
   // ==========================================================================
   // Head
   // ==========================================================================
-  assign head_valid  = (macro_head_valid & macro_head_fresh) | (queue_idle & (stage_count != 2'd0));
+  assign head_valid  = macro_head_valid | (queue_idle & (stage_count != 2'd0));
   assign head_row    = macro_head_valid ? queue_read_data : stage_head_row;
   assign head_thread = macro_head_valid ? macro_head_tag.thread : stage_head_tag.thread;
   assign head_end    = macro_head_valid ? macro_head_tag.last : stage_head_tag.last;
diff --git b/rtl/engine/ixe_thread_ctl.sv a/rtl/engine/ixe_thread_ctl.sv
index 2649bc1..f2116e0 100644
--- b/rtl/engine/ixe_thread_ctl.sv
+++ a/rtl/engine/ixe_thread_ctl.sv
@@ -110,21 +110,12 @@ module ixe_thread_ctl #(
   // ==========================================================================
   logic [3:0] limit_setting;
   logic [3:0] limit;
-  logic [3:0] limit_next;
-  logic [3:0] running;
 
   always_ff @(posedge clock) begin
     limit_setting <= cfg_thread_limit;
   end
 
-  assign limit      = (limit_setting == 4'd0 || limit_setting > 4'd8) ? 4'd8 : limit_setting;
-  assign limit_next = (cfg_thread_limit == 4'd0 || cfg_thread_limit > 4'd8) ? 4'd8 : cfg_thread_limit;
-
-  always_comb begin
-    running = '0;
-    for (int t = 0; t < 8; t++)
-      running = running + 4'(active[t]);
-  end
+  assign limit = (limit_setting == 4'd0 || limit_setting > 4'd8) ? 4'd8 : limit_setting;
 
   // ==========================================================================
   // Descriptor intake
@@ -160,12 +151,9 @@ module ixe_thread_ctl #(
   end
 
   // The choice of context is registered. Allocations are at least four
-  // cycles apart, so it never names a context that was just taken. The
-  // running threads are counted against the limit that the setting register
-  // holds in the next cycle, so that a lower limit stops the very next
-  // allocation.
+  // cycles apart, so it never names a context that was just taken.
   always_ff @(posedge engine_clock) begin
-    any_free    <= (|free) & (running < limit_next);
+    any_free    <= |free;
     free_thread <= lowest_free;
   end
 
diff --git b/rtl/engine/ixe_window.sv a/rtl/engine/ixe_window.sv
index 4548257..3f3d507 100644
--- b/rtl/engine/ixe_window.sv
+++ a/rtl/engine/ixe_window.sv
@@ -38,7 +38,7 @@ module ixe_window (
     );
   end
 
-  // Read data is valid in the cycle after the read only
+  // Read data stays on the macro output until the next read of that macro
   always_ff @(posedge clock) begin
     if (read_enable)
       read_select <= read_macro;
