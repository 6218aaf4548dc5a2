# ============================================================================
# release_1_2_tb.patch : padded-row thread ends in run test=stall
# ============================================================================

Release 1.2's change to the testbench, for patch -p1 from the repository
root next to the release's RTL patch. Run test=stall sends its eight dense
threads on every engine twice, first with lists of 400 entries, whose last
row is full, and then with lists of 402, whose last compare gives a padded
row with the end flag. The padded case is the failing case of the Macoma-IXE
Design Review, section 5, R14, and the full-row case stays so that the usual
thread end is still covered. The second case adds about 1,200 cycles, and
the run stays near one second.

Both cases are held to the rule of the Macoma-IXE Interface Specification,
section 9: each of the four gaps from the first thread end to the fifth may
leave the write port idle for at most four cycles. Idle cycles are counted
between two ends' last rows and charged to the later end, so a slow end can
no longer hide behind faster ones. On release 1.1's RTL the padded case
fails on every engine with 27 idle cycles after the first end (69 across the
four). Release 1.2's RTL gives 3, 4, 2 and 4, and both releases give 2, 3, 2
and 3 in the full-row case. The run prints the most idle cycles of any
engine between two ends, in either case, as the figure
thread_end_idle_cycles, which release 1.2's sign-off bounds.

diff -ruN a/tb/tb_macoma_ixe.sv b/tb/tb_macoma_ixe.sv
--- a/tb/tb_macoma_ixe.sv
+++ b/tb/tb_macoma_ixe.sv
@@ -1110,23 +1110,31 @@
       wait_quiet(8000);
     end
 
-    check_dense_writes();
+    // last rows full, then padded
+    end_idle_worst = 0;
+    check_dense_writes(400);
+    check_dense_writes(402);
+    $display("FIGURE thread_end_idle_cycles %0d", end_idle_worst);
   endtask
 
   // Eight threads of identical lists on every engine, with the write port
   // always ready. Until the fifth thread ends, four or more of an engine's
-  // threads run and every compare gives a full row, so the idle cycles from
-  // the first end to the fifth are bounded by four ends.
-  localparam int DENSE_LENGTH = 400;
+  // threads run and every compare but a thread's last gives a full row, so
+  // the idle cycles between one end and the next are bounded by one end's
+  // four. Each of the four gaps is held to it, so that a slow end cannot
+  // hide behind fast ones.
   localparam int END_IDLE_MAX = 4;
   localparam int DENSE_ENDS   = 4;
 
-  task automatic check_dense_writes();
+  // most idle cycles of any engine between two ends, for the figure
+  longint end_idle_worst;
+
+  task automatic check_dense_writes(int length);
     int     base[ENGINES];
     longint first_cycle[ENGINES];
     int     first_writes[ENGINES];
-    bit     measured[ENGINES];
-    longint idle;
+    int     ends_seen[ENGINES];
+    longint idle[ENGINES][DENSE_ENDS];
     int     done;
     int     waited;
 
@@ -1134,41 +1142,66 @@
       base[e]         = scoreboard.threads_written[e];
       first_cycle[e]  = 0;
       first_writes[e] = 0;
-      measured[e]     = 1'b0;
+      ends_seen[e]    = 0;
       for (int i = 0; i < 8; i++) begin
         list_a.delete();
-        push_run(list_a, 32'd1000 + 32'(5000 * i), DENSE_LENGTH);
+        push_run(list_a, 32'd1000 + 32'(5000 * i), length);
         list_b = list_a;
         void'(send_descriptor(e));
       end
     end
 
+    // at most one end a cycle, since the port takes one row a cycle
     done   = 0;
     waited = 0;
     while (done < ENGINES && waited < 4000) begin
       tick(1);
       waited++;
       for (int e = 0; e < ENGINES; e++) begin
-        if (scoreboard.threads_written[e] == base[e] + 1 && first_cycle[e] == 0) begin
+        if (scoreboard.threads_written[e] == base[e] + ends_seen[e] || ends_seen[e] > DENSE_ENDS)
+          continue;
+        ends_seen[e]++;
+        if (ends_seen[e] == 1) begin
           first_cycle[e]  = cycle;
           first_writes[e] = bank[e].writes_taken;
+          continue;
         end
-        if (scoreboard.threads_written[e] == base[e] + DENSE_ENDS + 1 && !measured[e]) begin
-          measured[e] = 1'b1;
+        idle[e][ends_seen[e] - 2] = (cycle - first_cycle[e]) - longint'(bank[e].writes_taken - first_writes[e]);
+        if (ends_seen[e] == DENSE_ENDS + 1) begin
           done++;
-          idle = (cycle - first_cycle[e]) - longint'(bank[e].writes_taken - first_writes[e]);
-          $display("INFO engine %0d: %0d idle write cycles across %0d thread ends", e, idle, DENSE_ENDS);
-          if (idle > DENSE_ENDS * END_IDLE_MAX)
-            scoreboard.fail($sformatf("engine %0d left its ready write port idle for %0d cycles across %0d thread ends, at most %0d",
-                                      e, idle, DENSE_ENDS, DENSE_ENDS * END_IDLE_MAX));
+          check_end_idle(e, length, idle[e]);
         end
       end
     end
     if (done < ENGINES)
-      scoreboard.fail("dense threads did not reach their fifth end within 4000 cycles");
+      scoreboard.fail($sformatf("dense threads of %0d entries did not reach their fifth end within 4000 cycles", length));
     wait_quiet(6000);
   endtask
 
+  // idle holds the idle cycles from the first end up to each later end
+  function automatic void check_end_idle(int engine, int length, longint idle[DENSE_ENDS]);
+    string  each_end;
+    longint gap[DENSE_ENDS];
+
+    each_end = "";
+    for (int k = 0; k < DENSE_ENDS; k++) begin
+      gap[k] = (k == 0) ? idle[0] : idle[k] - idle[k - 1];
+      each_end = {each_end, $sformatf(" %0d", gap[k])};
+      if (gap[k] > end_idle_worst)
+        end_idle_worst = gap[k];
+    end
+    $display("INFO engine %0d: %0d idle write cycles across %0d thread ends of %0d entries, after each end%s",
+             engine, idle[DENSE_ENDS - 1], DENSE_ENDS, length, each_end);
+
+    for (int k = 0; k < DENSE_ENDS; k++) begin
+      if (gap[k] > END_IDLE_MAX) begin
+        scoreboard.fail($sformatf("engine %0d left its ready write port idle for %0d cycles after thread end %0d of %0d entries, at most %0d",
+                                  engine, gap[k], k + 1, length, END_IDLE_MAX));
+        return;
+      end
+    end
+  endfunction
+
   // Output queue backlog on engine 0. Dense threads give about a row a
   // cycle, the write port drops for ten cycles at a time and short threads
   // end between them, so the queue head often waits after its macro read
