.. ===========================================================================
.. release_1_3.rst : release 1.3, write-rate repair and new layout
.. ===========================================================================

=====================================
Release 1.3, Write-rate Repair
=====================================

1. Change
=========

Two faults of the engine broke the write rate of the Macoma-IXE Interface
Specification, section 9, with dense threads (Macoma-IXE Design Review,
section 8, R21 and R22). Results, counts and completions were exact in every
case.

- Once the output queue's single-port macro held an entry, every later row
  went through it, and writes and reads alternated. Any pause of the scatter
  writer of two cycles or more, such as a two-cycle drop of
  ``bank_wr_ready``, then halved the engine's rate for as long as dense
  threads ran.
- A compare of dense threads consumes a whole beat, so the engine must take
  one read beat every cycle while it compares. The four-beat response buffer
  lowered ``bank_rd_rsp_ready`` whenever two beats waited for a window macro
  that the compare read, and a beat that had waited one cycle kept the
  compare off its macro. The compare idled between thread ends.

Commit ``a358a91`` changes the RTL of both units. The output queue reads its
macro every cycle while the scatter writer takes rows from it, so a backlog
drains at one row a cycle, and it writes no row in the cycle in which the
last entry leaves. The response buffer holds eight beats, and a waiting beat
keeps compare reads off its macro only after seven cycles, or while the
buffer holds seven beats or more. Release 1.2's change (a full staging FIFO
waits while the scatter writer's completion is pending) is part of the RTL
now. The design is laid out again from synthesis at both levels, and the
ECOs of releases 1.1 and 1.2 are no longer built (their scripts run at
commit ``d8c5835``).

2. Verification
===============

The testbench gained two runs, written from the specification and the
fault's cases rather than from the new RTL (commit ``0dcd9bf``), and two
more mixes later (``a480485``). The figures below come from ``make bench``; the
faulty RTL is the current RTL with the case patch applied.

==================================  ===============  =================================
Figure                              Repaired RTL     Faulty RTL
==================================  ===============  =================================
``rate_after_port_drop``            0.991            0.498 (bench_outq_alternate)
``rate_late_after_port_drop``       0.989            0.498 (bench_outq_alternate)
``idle_between_ends``               3 (bound 4)      54 (bench_response_four)
``thread_end_idle_cycles``          3 (bound 4)      4
``compares_per_kcycle``             995.6            977.1 (release 1.2)
==================================  ===============  =================================

Each fault case makes the bench fail, and CI runs both:
``bench_outq_alternate.patch`` fails ``test=port_drop`` on every engine, and
``bench_response_four.patch`` fails ``test=dense_ends`` on every engine (22,
54 and 15 idle cycles in one interval of mixes a, b and c) and
``test=port_drop`` on six.

``make rate_sweep`` (``tests/rate``) drives one engine alone. At block width
4 every fixed case meets the bound: at most 4 idle cycles in each interval
after a thread end with four threads still running, and 0.988 to 1.000 rows
a cycle in every window of 1,000 cycles of a sustained run with a two-cycle
drop of ``bank_wr_ready``. ``bank_rd_rsp_ready`` was never low in these
runs. In 200 random mixes, three intervals held 5 to 7 idle cycles, each
with exactly four threads running, and a search of 520 random mixes on the
cluster bench, made outside the repository's scripts, found four, the worst
with 15. The cause has not been traced (``signoff/pending``,
``rate_random_intervals``). At block width 8 dense threads write 0.666 rows a
cycle before and after the repair, because compaction holds the compare for
two cycles after each compare of two rows (``block_width_8_rate``). The
summary lines of the sweep at commit ``a4dc041`` are below.

.. code-block:: text

    PASS width 4 +mode=c +latency=8: before first end 9, worst interval 3, ready low 0
    PASS width 4 +mode=dense +latency=32 +drop=500: before first end 14, worst interval 4, ready low 0
    PASS width 4 +mode=sustained +latency=32 +drop=4000: ... rates 0.944 1.000 0.989 0.988 0.995 0.990 ...
    random runs: 200, worst interval 7, above 4 in 3: +mode=random +seed=83 +latency=12; ...

Smaller response buffers, which would have cost less area, were tried with
the same sweep on scratch copies of the RTL that the repository does not
hold: five or six entries left
9 to 58 of the 200 random runs above the bound (worst intervals of 34 to 115
cycles), and a window whose macro follows the thread's parity as well as the
slot's left three above it (worst 5). Eight entries were kept.

Sign-off's mutant runs on the final testbench caught 29 of 30 and 17 of 20
at the engine and 27 of 30 and 18 of 20 at the cluster. Two mixes of
``test=dense_ends`` were added to catch survivors 25 of the cluster and 101
of the engine. Of the survivors left, five leave every run cycle-identical,
three change only clock gating, and one (cluster 23) passed every setup
tried without a proof.

3. Layout Runs
==============

Run E12 is the engine's layout from the new synthesis (30,906 cells, 27,953
before), on the unchanged floorplan. The figures are the stage reports'.

=====================  ============  ============  ============  ============
Figure                 Placement     Route         ECO stage     Sign-off
=====================  ============  ============  ============  ============
Setup at SS            +67.5 ps      +100.2 ps     +100.1 ps     +111.0 ps
Hold at FF             \-            \-            \-            +13.5 ps
Cells                  33,697        36,706        37,868        \-
Cell area              6,059.6 um2   6,396.4 um2   6,483.3 um2   6,483.3 um2
Overflow               \-            8 tracks      \-            \-
Router markers         \-            0             0             0
=====================  ============  ============  ============  ============

The start utilization rose from 53.11% to 55.65% of the fixed core, because
the response buffer's four more beats and their selection add about 590 um2
of cells. The floorplan check in CI fails on it (at most 1% from the 53%
that the requirements give). The outline cannot grow: the partition's die
is 23,914.8 um2 against the specification's 24,000, and a wider or taller
partition takes the cluster past its 270,000 um2.

Run C19 is the cluster on E12's views with release 1.0's grid. Its ECO
stage ended at +34.2 ps of setup. Sign-off passed every check that it
reached before it was stopped except the static drop:

.. code-block:: text

    FAIL  ir           0 of 2 items passed, 3278 s
            fail drop/VDD: 1.6063 % (at most 1.6), 10.1 mV at u_engine7 (1697.81, 59.252)
            fail drop/VSS: 1.6029 % (at most 1.6), 10.1 mV at u_engine0 (110.214, 59.636)

Each partition's power at sign-off rose from 35.42 to 36.68 mW (more compares
a cycle and the larger buffer), and the drop with it, from 1.55%. The M8 and
M9 mesh is as dense as the deck allows (record macoma_ixe Power Grid), so run
C20 strengthens M7 over the partitions: straps at 1.26 um in place of 1.8 um,
the VSS strap on the partition's centre line as before, where sign-off
draws the partition's current, and the VDD strap's centre 0.42 um west of
it in place of 0.69 um. The cluster's ECO stage ended at +18.6 ps, with 38
tracks of global-route overflow on 37 edges and no router marker. Sign-off's
ir check read 1.46% on VDD.

4. Sign-off Runs
================

Run S5, one ``make signoff`` from a clean checkout of commit ``fc46b5c``
(C19's grid), signed off the engine (SIGNOFF PASS, 28 checks) with figures,
DEF and GDS equal to E12's in the working build. Its cluster sign-off was
stopped by hand: a command meant to stop the working build's cluster run
matched S5's as well. Its project checks and power runs passed (idle 7.83%,
partial 19.37% of full load). It ran 47 min 56 s and exited with status 2.

In the working build, the partition's configuration on E12 ended in SIGNOFF
PASS (28 checks; setup +111.0 ps at SS, hold +13.5 ps at FF, clock slew
28.5 ps at TT, drop 0.48% on VDD and 0.49% on VSS, 36.68 mW). The
cluster's on C20 ended in SIGNOFF PASS (29 checks), with the lines below.

.. code-block:: text

    PASS  ir           2 of 2 items passed, 6998 s
    PASS  drc          3 of 3 items passed, 7866 s
    SIGNOFF PASS macoma_ixe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===========================  ==============  ==============
Cluster figure               C19             C20
===========================  ==============  ==============
Setup at SS (sign-off)       \-              +27.1 ps
Hold at FF (sign-off)        \-              +12.0 ps
Clock slew at TT             \-              42.5 ps
Static drop, VDD and VSS     1.61%, 1.60%    1.46%, 1.46%
Power (sign-off)             \-              298.19 mW
Mutants, all and control     \-              26 of 30, 18 of 20
===========================  ==============  ==============

``make project_checks`` and ``make power`` on the same build passed: every
scan chain shifted (2,385 or 2,386 flops in each partition chain), no
control output unknown after reset, flat timing at SS +12.3 ps setup and at
FF +1.5 ps hold, SLVT 5.5% of 344,538 cells, full load 138.52 mW, idle
8.01% and partial 19.53% of it. The flat hold slack lies below the aim of
+10 ps on scan paths inside the top's descriptor queue (the SI pins of
``u_desc_queue``), where the cluster's own sign-off reads +12.0 ps. The
difference between the two was not traced.

Run S6 is one ``make signoff`` from a clean checkout of commit ``9963091``
with an empty build folder (``TOOL_THREADS=8``). Its first invocation, with
``SIGNOFF_JOBS=4``, was stopped by hand once both levels' GDS were written,
so that the sign-off runs could take eight jobs, and ``make signoff
TOOL_THREADS=8 SIGNOFF_JOBS=8`` went on in the same folder without building
a stage again. Its DEF, GDS and netlists of both levels equal those of E12
and C20 byte for byte. Its partition sign-off ended in SIGNOFF PASS (28
checks). Its cluster sign-off was stopped by hand at the landing, 96 min
53 s into the second invocation, with these checks passed: lock, size,
structure, design, equiv, bench, rtl, coverage, gatesim, mutants, placement,
crossings, grid, parasitics, electrical, slack, corners, lvs and drc. Power,
ir, the clock and constraint checks, routing and the project checks did not
run in S6. The layout pictures in ``runs/`` (``ixe_engine_place.png``,
``ixe_engine_route.png``, ``macoma_ixe_floorplan.png``,
``macoma_ixe_route.png``) showed E12 and C20 at commit ``fb5cc8d``. They
now show the layouts of run S9 (record Release 1.3, Five-beat Response
Buffer).

5. Unchecked and Open
=====================

- The partition's start utilization is 55.65% against 53%, and the
  floorplan check in CI fails on it (section 3).
- Three of 200 random mixes of ``make rate_sweep`` and four of 520 in the
  cluster search exceed section 9's bound; block width 8 writes 0.666 rows
  a cycle (section 2).
- No ``make release`` of release 1.3 was run.
- The current layouts have no spare cells.

The record Release 1.3, Five-beat Response Buffer, takes this work on. Its
five-beat buffer restores the start utilization, and its run S9 replaces E12
and C20 as the layouts of release 1.3.
