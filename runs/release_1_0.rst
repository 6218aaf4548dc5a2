.. ===========================================================================
.. release_1_0.rst : release 1.0 and its release run
.. ===========================================================================

=====================================
Release 1.0, Run R1
=====================================

1. Release
==========

Release 1.0 is commit ``3dc79cc``. It holds the RTL
frozen at ``5fd0d60``, the constraints, the layout flow of both levels, the
hand-off views' scripts, the project's checks and the records up to run S1.
Commit ``3dc79cc`` differs from S1's commit ``b1903b8`` in the flow's
platform lists (two shared procs), a comment and the ``make release``
target, none of which changes a built file (section 4).

2. Run
======

Run R1 is one ``make release`` from a fresh clone of commit ``3dc79cc``,
with an empty build folder, on this machine:

.. code-block:: text

    make release TOOL_THREADS=6 SIGNOFF_JOBS=8

``make release`` is ``make signoff`` with ``signoff run --release`` in place
of ``--record`` at each level. It built both levels from synthesis to GDS
and their hand-off views, read the views back, ran the sign-off command at
the release bars at each level, then the project's checks and the power
runs. At the release bars nothing may be pending, and the run's figures are
compared with those that run S1 recorded in ``runs/signoff.csv``. It took
124 min 58 s and ended with exit status 0.

3. Verdicts
===========

The last lines of each sign-off run are below.

.. code-block:: text

    PASS  record       18 of 18 items passed, 0 s
    figures: bench_compares_per_kcycle=977.7 ... synth_cells=28015 die_area_um2=23915
             power_mw=34.911 period_ns=1.176 setup_slack_ns=0.10125 hold_slack_ns=0.013215
    SIGNOFF PASS ixe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 816 s
    PASS  drc          3 of 3 items passed, 2876 s
    PASS  ir           2 of 2 items passed, 4927 s
    PASS  routing      6 of 6 items passed, 5695 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=19269 die_area_um2=2.6654e+05 power_mw=283.47
             period_ns=1.176 setup_slack_ns=0.042289 hold_slack_ns=0.011409
    SIGNOFF PASS macoma_ixe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels passed every check that S1 passed, and the record check as
well, which compares the run's main figures with those of S1 within 2%.
Every figure came out equal to S1's, so the targets table of the README
holds for the release unchanged. Nothing is pending
(``signoff/pending`` is empty). Before R1, the engine's release bars were
tried once on the build folder of S1 at ``b1903b8``
(``signoff run signoff/ixe_engine.toml --release -j 4``), which ended in
SIGNOFF PASS with the same 29 checks.

The project's checks that followed all passed:

.. code-block:: text

    SCAN SHIFT PASS                  (partition, 4 chains of 2,105 flops;
                                      cluster, 32 chains of 2,324 or 2,325)
    XCHECK PASS                      (RTL and netlists of both levels)
    SS  func   setup 39.0 ps  hold 33.4 ps  across an edge 69.0 / 45.4 ps   PASS
    FF  func   setup 275.8 ps hold 12.1 ps  across an edge 358.1 / 12.2 ps  PASS
    PASS flat timing
    PASS SLVT share 3.2% of the 310298 cells of macoma_ixe, limit 32%
    PASS idle/full 6.38% (at most 15%)
    PASS partial/full 18.11% (at most 30%)

The utilization check passed at both levels (partition 58.49%, cluster
75.00% of the core with the partitions counted as macros).

4. Built Files
==============

The DEF and GDS of both levels, the hand-off Liberty, abstract, netlists
and SDC of both levels, the read-back report and the port timing report
equal those of run S1 byte for byte. The SPEF files differ in the date line
alone, which the open extractor writes, and the power summary holds the
same figures. The picture ``macoma_ixe_route.png``, drawn from S1's layout, therefore
shows the released cluster too.

5. Not Checked or Open
======================

The release bars pass, and the following stay open or unchecked at
release 1.0. None of them is a sign-off check.

- The cluster's global routes overflow by 19 tracks on 19 edges before
  detailed routing, under the M7 straps of the north strip. Detailed
  routing ends with no violation.
- The top holds 37,122 cells after layout, above the specification's
  ceiling of 28,000, which sign-off judges after synthesis (19,269).
- The cluster's mutant check passed with 26 of 30 where 26 are needed.
- The testbench does not check the clock-gating rule (Macoma-IXE Design
  Specification, section 5.2).
- The hand-off Liberty arcs carry no OCV derate (Macoma-IXE Integration
  Notes, section 2).
- The cluster abstract leaves M8 and M9 between the supply straps open.
- CI passed at ``3dc79cc`` (``make ci`` from a clean clone with an empty
  HOME, 12 min 37 s, 9 passed and 0 failed). It does not build the
  cluster's layout.

6. After the Release
====================

Commits ``ca2b716`` to ``446bdeb`` change the testbench and the
specifications' text, and no file that builds the layout. The read drain
check now counts its 64 quiet cycles from each engine's release from reset,
since cycles before and inside a reset could end a drain that a quiet reset
still owes. Run ``test=stall`` now also sends eight threads of identical
lists to every engine with the write port ready and bounds its idle cycles
across three thread ends at 12. The design showed 6 or 7 on every engine.

Each check was seen to fail once on a copy of the RTL broken on purpose,
kept as ``tests/cases/bench_drain_short.patch`` (the drain ended after 48
quiet cycles: 9 of 12 runs fail, against 2 of 12 before) and
``tests/cases/bench_outq_lone_entry.patch`` (the mutant's own change:
"engine 1 left its ready write port idle for 53 cycles across three thread
ends, at most 12"). The sign-off runs below were made on the branch of
these commits, each with ``--only`` and its own output folder.

==========================================  ===============================================
Run                                         Result
==========================================  ===============================================
cluster, mutants                            27 of 30 caught (was 26), control 18 of 20
cluster, bench, coverage, gatesim           bench 15 of 15, lines 848 of 848, branches
                                            409 of 410, gatesim 24 of 24
engine, bench, coverage, mutants            bench 15 of 15, lines 634 of 634, branches 305
                                            of 306, 29 of 30 caught, control 17 of 20
==========================================  ===============================================

The gate-level runs read the netlists and views of the main build folder at
the release's layout, copied into the branch's folder, since that folder
had no layout of its own. The throughput figure stayed at 977.7 compares per
1,000 cycles.

Run R2 then repeated run R1 at commit ``9a44cc1``, which holds these
commits and the records above: one ``make release`` from a fresh clone with
an empty build folder, ``TOOL_THREADS=6 SIGNOFF_JOBS=8``, 129 min 3 s, exit
status 0. Both levels ended in SIGNOFF PASS at the release bars (29 and 30
checks passed), and every project check passed. Its figures, the GDS and
DEF of both levels, the cluster's Liberty views and the power summary equal
R1's. The cluster's mutant check caught 28 of 30 in the draw "all" and 18 of
20 in "control". Its survivors were the scatter clock enable held open and
the partial-row count at a thread's end, and in the control draw the
scatter's busy term and the drain counter bit. The same-stream write order
in fetch, a survivor in the branch's own run, was not among them. The
engine's check caught 29 of 30 and 17 of 20, as before.
