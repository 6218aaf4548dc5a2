.. ===========================================================================
.. testbench_mutants.rst : completion order check and mutant survivors
.. ===========================================================================

==========================================
Testbench, Completion Order and Survivors
==========================================

1. Completion Order
===================

The scoreboard took a thread's completion in the same cycle as the
acceptance of the thread's last written row, where the Macoma-IXE Interface
Specification, section 7, sends the completion only after it. The bank
ports are sampled before the completion port in each cycle, so the row had
already counted. Each thread now keeps the cycle of its last accepted row,
and a completion in that cycle fails with "completed in cycle N, in which
its last row was accepted".

The fault case ``tests/cases/bench_completion_early.patch`` sends a
completion without waiting for the rows in the write port. Its completion
needs four cycles to the cluster's port, so only a write port that holds
the last row for four cycles or more shows it. ``make bench`` fails on it
in three runs. Two of its completions (threads 48 and 103) reach the port
in the same cycle as their last row and are found only by the new check.

2. Mutant Survivors
===================

Sign-off's mutant runs on the RTL of release 1.4 (run S10) left seven
survivors at the cluster and two at the partition. Each was repeated as a one-line change on
a scratch copy of the RTL, in the engine that the draw named, and run
through the 12 runs of the testbench in the simulator. A hash of every
output port in every cycle was compared with that of the RTL in all 12
runs, with the change in every engine. The response buffer and output
queue changes were also run through the engine's rate runs of
``tests/rate``, the fixed runs and 4,000 random mixes at block width 4.

Run ``test=completion_stall`` was added to the reset run at both levels.
With ``cpl_ready`` held low, a long dense thread runs beside seven short
ones on every engine. A short thread's end then waits at the head of the
empty output queue, the path stops at the staging FIFO (Macoma-IXE Design
Specification, section 2.4), and the long thread's reads stay within 20
beats of its written rows. The RTL gives 17 on every engine. Cluster mutant
3 reads 47 beats ahead and fails, and so does the fault case
``tests/cases/bench_outq_pending_write.patch``.

The counts of the mutant check are listed below.

==========  =======  ==========  ==================
Level       Draw     Run S10     Commit ``a11d966``
==========  =======  ==========  ==================
Cluster     all      26 of 30    27 of 30
Cluster     control  17 of 20    17 of 20
Partition   all      30 of 30    30 of 30
Partition   control  18 of 20    18 of 20
==========  =======  ==========  ==================

The survivors that remain change nothing that the Interface Specification
bounds. They are listed below with the reason.

===========  ==============================  ==================================================
Mutant       Change                          Reason
===========  ==============================  ==================================================
cluster 27   output queue writes its empty   Rows enter the empty macro whenever the scatter
             macro (``~queue_idle``          writer does not take them. This adds an idle
             inverted)                       write cycle at some thread ends, and in
                                             4,000 random rate mixes the worst interval held 3
                                             idle cycles, as on the RTL. The RTL's assertion
                                             fails (``bench_outq_end_write.patch``).
cluster 10   scatter gate held open          Clock power alone. The port hash is that of the
                                             RTL, and the RTL's idle gating assertion fails
                                             (``bench_scatter_gate_open.patch``).
cluster 29   partial count left at 1 after   Every start of a thread in the context clears the
             a thread's end                  count before it is read. The port hash is that of
                                             the RTL.
cluster 92   ``bank_rd_rsp_ready`` low       The ready pattern differs in two runs, but a full
             while the buffer is full        buffer drains within two cycles. Ready was never
                                             low for more than two cycles in the 12 runs, 4,007
                                             rate runs and 60 random seeds of test=random.
cluster 96   scatter busy while              Clock power alone, since the thread's context is
             ``done_valid`` is low           active while its completion waits. The port hash
                                             is that of the RTL.
cluster 105  bit 5 of the drain count flips  The bit flips only in a drain cycle after one with
             while ready was low             ready low, which happens in exactly the two
                                             cycles after each reset, so the flips cancel. The
                                             port hash is that of the RTL.
engine 100   fetch busy stuck at 1           Clock power alone. The port hash is that of the
                                             RTL.
engine 102   ``~active`` dropped from a      A context that is not active has ended since its
             buffered beat's dead term       last start, and no beat is buffered after a reset
                                             before the first start. The port hash is that of
                                             the RTL.
===========  ==============================  ==================================================

The idle gating assertion of the engine takes each unit's busy term as
given, so it misses a busy term stuck high (engine 100, cluster 96). Only
the power runs show their clock power.

3. Not Checked
==============

The new run was not simulated on the netlists. The equivalence of the
survivors rests on the reasons above and on the runs listed, not on a
proof. No survivor was run at block width 8.
