.. ===========================================================================
.. release_1_4_rate.rst : write rate at thread ends, runs R5, S10 and R6
.. ===========================================================================

==========================================
Release 1.4, Write Rate at Thread Ends
==========================================

1. Misses
=========

Release 1.3 signed off with two misses of the write-rate bound of the
Macoma-IXE Interface Specification, section 9, in ``signoff/pending``:

- ``rate_random_intervals``: in 4,000 random mixes of ``make rate_sweep``
  at commit ``7c0a965`` (one engine, 6 to 12 dense threads of 100 to 1,500
  entries, read latencies of 1 to 60 cycles), two intervals after which
  four threads still ran held 5 and 6 idle write cycles (seeds 1872 and
  3786), against at most 4.
- ``block_width_8_rate``: at block width 8, dense threads wrote 0.666 rows
  a cycle.

2. Causes and Fixes
===================

The causes were found in single runs of one engine on scratch copies of the
RTL, each judged by the rate sweep of ``tests/rate``. The per-trial figures
of that work were kept outside the repository and are not given here. The
causes and fixes are findings R27 to R30 of the Macoma-IXE Design Review,
section 10, and their RTL is that of commits ``de2f3df`` and ``2e5a546``:

- A thread end stopped the scatter writer until its last row was accepted
  (R27). Rows of other threads now pass a pending completion, and a
  thread's last full row carries its end flag.
- Under a full response buffer every waiting beat blocked its macro, so
  threads that ran in step were blocked together (R28). Only the oldest
  waiting beat of each list blocks now.
- The windows held no reserve of beats, since dense threads consume every
  beat that the read port gives (R29). Compares of an engine that had no
  thread wait 96 cycles for a reserve.
- At block width 8 a hold read the compare's blocks again (R30). The read
  data is parked at width 8 instead.

Commit ``de2f3df`` also made the scheduler prefer threads whose reads use
the other macro of each window. A review pass at that commit, with no part
in the change, found that this preference starves a thread for 2,965 picks
(R31), and commit ``2e5a546`` removed it. The pass also found that the fill
delays a descriptor sent to an idle engine (R32), which the Interface
Specification, section 9, now states.

3. Verification
===============

The figures below come from ``make bench`` (all twelve runs pass),
``make rate_sweep`` and the layout runs. Release 1.3's figures are those of
its record (Release 1.3, Five-beat Response Buffer) and of run S9.

==================================  ===================  ======================
Figure                              Release 1.3          Release 1.4
==================================  ===================  ======================
``compares_per_kcycle``             998.3                998.7
``thread_end_idle_cycles``          4 (bound 4)          3
``idle_between_ends``               3 (bound 4)          1
``end_mixes_idle``                  3 (bound 4)          0
``rate_after_port_drop``            0.990                0.999
``rate_late_after_port_drop``       0.989                0.999
Random mixes above the bound,       2 of 4,000 (worst    0 of 4,000 (worst 3)
width 4                             6)
Random mixes above the bound,       not run              0 of 4,000 (worst 2)
width 8
Sustained rate at width 8           0.666                0.997 to 1.000
Cells after synthesis, partition    28,448               28,602
Start utilization, partition        53.75%               53.84%
==================================  ===================  ======================

The bench figures of release 1.4 come from ``make bench`` at commit
``713656a``, and the rate sweep's from ``make rate_sweep`` at commit
``2e5a546`` (8,014 runs, none failed, 1,013 s), a clone of the repository
with its own build folder. Between the two commits only the testbench and
the tests changed. ``make rate_cases`` runs the sweep's fixed width-4 runs
and three random mixes in CI, and fails on
``tests/cases/bench_response_buffered_five.patch``.

The sign-off mutant run of the cluster at commit ``2e5a546`` left the
scatter writer's new row count uncaught (``rows_ahead`` bit 0 inverted), and
the cluster's mutant check caught 25 of 30, below its bar of 85%. Commit
``713656a`` adds run ``test=end_stall``, which ends threads on a write port
that stalls, and ``tests/cases/bench_scatter_rows_ahead.patch``, which puts
that fault into every engine and on which three bench runs fail. With it,
``--only bench,mutants`` passed at both levels.

4. Runs R5, S10 and R6
======================

Run R5, one ``make release`` from a clean clone of commit ``2e5a546`` with
an empty build folder (``TOOL_THREADS=8 SIGNOFF_JOBS=8``), laid both levels
out again from synthesis. The partition's sign-off failed only its
``record`` check, since its figures differ from those that release 1.3
recorded in ``runs/signoff.csv``, and the run was stopped by hand during the
cluster's sign-off, which would have failed the same check. Its layouts are
runs E14 and C23 of the run table.

=====================================  ==================  ==================
Stage figure                           Partition (E14)     Cluster (C23)
=====================================  ==================  ==================
Cells after synthesis                  28,602              19,344
Start utilization                      53.84%              \-
Setup after placement, SS              +70.1 ps            -136.5 ps
Setup after the clock tree, SS         +93.4 ps            +4.4 ps
Setup after routing, SS                +96.6 ps            +5.2 ps
Setup after the ECO stage, SS          +96.6 ps            +19.2 ps
Global route overflow (tracks)         8                   197
Route DRC markers, antenna faults      0, 0                0, 0
Cells after layout                     35,009              38,025
Cell area after layout                 5,934.9 um2         5,402.0 um2
Utilization after layout               59.36%              75.03%
=====================================  ==================  ==================

The cluster's global route overflowed on 193 edges, against 66 in release
1.3's run C22, and its routed wire grew from 878,467 um to 967,518 um.
Detailed routing ended with no violation. The cause of the larger overflow
has not been traced.

Run S10 signed R5's layouts off with ``--record`` at commit ``713656a``, in
the same clone and build folder, pulled to that commit: make rebuilt no
layout, since the RTL, constraints and flow are those of ``2e5a546``. The
partition ran as ``signoff run signoff/ixe_engine.toml -j 5 --record`` and
ended in SIGNOFF PASS with 27 checks passed. The cluster ran as ``make
signoff TOOL_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_LEVELS=macoma_ixe
SIGNOFF_RUN=--record``, ended in SIGNOFF PASS with 28 checks passed, ran
the project's checks and the power runs, all of which passed, and exited
with status 0 after 129 min 19 s. Its record is ``runs/signoff.csv`` at
commit ``f939075``. The sign-off excerpt below is the cluster's.

::

    PASS  mutants      2 of 2 items passed, 1334 s
    PASS  power        3 of 3 items passed, 2533 s
    PASS  slack        36 of 36 items passed, 3311 s
    PASS  drc          3 of 3 items passed, 3727 s
    PASS  ir           2 of 2 items passed, 6582 s
    PASS  routing      6 of 6 items passed, 7453 s
    SIGNOFF PASS macoma_ixe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS flat timing
    PASS SLVT share 2.8% of the 318097 cells of macoma_ixe, limit 32%
    PASS idle/full 6.32% (at most 15%)
    PASS partial/full 18.03% (at most 30%)

Run R6, ``make release`` from a clean clone of commit ``f939075``, which
records S10's figures, with an empty build folder and ``TOOL_THREADS=8
SIGNOFF_JOBS=8``, rebuilt both levels and signed them off at the release
bars. Both levels ended in SIGNOFF PASS (28 and 29 checks passed), the
record check matched all 23 and 24 recorded figures, so the layouts equal
R5's, every project check and both power ratios passed, and the run exited
with status 0 after 145 min 59 s.

::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ixe_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS macoma_ixe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS flat timing
    PASS idle/full 6.32% (at most 15%)
    PASS partial/full 18.03% (at most 30%)

The figures of S10 are listed below, against those of S9 (release 1.3).

==============================  ===============  ===============
Figure                          S9               S10
==============================  ===============  ===============
Partition setup, SS             +105.2 ps        +107.9 ps
Partition hold, FF              +13.7 ps         +13.8 ps
Partition clock slew, TT        30.3 ps          33.6 ps
Partition power                 36.52 mW         35.51 mW
Partition IR, VDD and VSS       0.61%, 0.63%     0.60%, 0.57%
Partition cell area, layout     6,003 um2        5,935 um2
Cluster setup, SS               +19.6 ps         +19.5 ps
Cluster hold, FF                +12.0 ps         +10.9 ps
Cluster clock slew, TT          37.3 ps          34.8 ps
Cluster IR, VDD and VSS         1.45%, 1.45%     1.41%, 1.41%
Cluster power                   296.62 mW        288.04 mW
Cluster cells after layout      36,432           38,025
Flat setup, SS                  +7.3 ps          +17.4 ps
Flat hold, FF                   +12.1 ps         +7.3 ps
SLVT share                      3.5%             2.8%
Full-load power                 137.71 mW        128.81 mW
Idle and partial ratios         7.38%, 19.01%    6.32%, 18.03%
Mutants caught, partition       30/30, 16/20     30/30, 18/20
Mutants caught, cluster         26/30, 17/20     26/30, 17/20
==============================  ===============  ===============

Flat setup now meets the aim of +10 ps, and flat hold at FF falls below it
(+7.3 ps, positive). Its worst paths run from the cluster's
``bank_rd_rsp_data`` inputs into partition 4 to its fetch unit's response
register, and they were not repaired. The pictures
``ixe_engine_place.png``, ``ixe_engine_route.png``,
``macoma_ixe_floorplan.png`` and ``macoma_ixe_route.png`` in this folder
are drawn from R5's layouts.

.. image:: macoma_ixe_route.png
   :width: 100%

5. Unchecked and Open
=====================

- The testbench runs block width 4 only. Width 8 is checked by the rate
  sweep alone, and the review pass's width-8 run of the bench failed only
  on figures that its model computes for width 4.
- The runs above read a scoreboard that accepted a completion in the same
  cycle as the acceptance of the thread's last row. The check was made
  strict after them, at commit ``0a8fb79`` (record Testbench, Completion
  Order and Survivors).
- No fault case restores release 1.3's scatter writer or blocking rule
  alone. The fault cases that CI runs reach R27 and R28 only in part.
- No run of the bench bounds how long one ready thread is passed over
  (R25). The review's case passes a thread over for at most 25 picks.
- The search of 520 random mixes on the cluster testbench, made for
  release 1.3's first buffer, was not repeated.
- The larger global-route overflow of the cluster (197 tracks) was not
  traced, and the flat hold paths were not repaired.
