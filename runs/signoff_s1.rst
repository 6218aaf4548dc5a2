.. ===========================================================================
.. signoff_s1.rst : one make signoff from a clean checkout
.. ===========================================================================

=====================================
Whole Sign-off Run S1
=====================================

1. Run
======

Run S1 is one ``make signoff`` from a fresh clone of commit ``b1903b8``,
with an empty build folder, on this machine:

.. code-block:: text

    make signoff TOOL_THREADS=6 SIGNOFF_JOBS=8

It built both levels from synthesis to GDS and their hand-off views, read
the views back, ran the sign-off command at each level with ``--record``,
then the project's checks and the power runs. It took 153 min 49 s and
ended with exit status 0. Its recorded figures are in
``runs/signoff.csv``. The DEF and GDS of both levels equal, byte for byte,
those of run C15 and E9, which the same flow built at commit ``573471f`` in
another folder. Their SPEF files differ in the date line alone, which the
open extractor writes.

2. Verdicts
===========

The last lines of each sign-off run are below.

.. code-block:: text

    figures: bench_compares_per_kcycle=977.7 ... die_area_um2=23915 ... power_mw=34.911
             period_ns=1.176 setup_slack_ns=0.10125 hold_slack_ns=0.013215
    SIGNOFF PASS ixe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  ir           2 of 2 items passed
    SIGNOFF PASS macoma_ixe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels passed lock, size, structure, design, equiv, bench, coverage,
rtl, gatesim, mutants, placement, crossings, grid, macros, parasitics,
electrical, slack, corners, lvs, drc, exceptions, clocks, constrained, sdc,
power, ir, routing and goals. The cluster also passed levels, on the
partition's PASS of the same run. No item is pending
(``signoff/pending`` is empty).

3. Figures
==========

The main figures of each level are listed below. Timing is on sign-off's
extraction, setup at SS and hold at FF in the functional mode.

==============================  ======================  ======================
Figure                          ixe_engine              macoma_ixe
==============================  ======================  ======================
Setup slack                     +101.3 ps               +42.3 ps
Hold slack                      +13.2 ps                +11.4 ps
Shift mode setup at SS          +8,925.3 ps             +8,866.3 ps
Static IR, VDD and VSS          0.47%, 0.46%            1.53%, 1.53%
Die area                        23,914.8 um2            266,539.5 um2
Cells after synthesis           28,015                  19,269
Cells after layout              34,147                  37,122 (top)
DRC violations                  0                       0
Mutants caught                  29 of 30                26 of 30
Lines, branches covered         100%, 99.7%             100%, 99.8%
Sign-off power, full load       34.91 mW                283.47 mW
==============================  ======================  ======================

The project's checks all passed:

.. code-block:: text

    SCAN SHIFT PASS                  (partition, 4 chains; cluster, 32 chains)
    XCHECK PASS                      (RTL and netlists of both levels)
    SS  func   setup 39.0 ps  hold 33.4 ps  across an edge 69.0 / 45.4 ps   PASS
    FF  func   setup 275.8 ps hold 12.1 ps  across an edge 358.1 / 12.2 ps  PASS
    PASS flat timing
    PASS SLVT share 3.2% of the 310298 cells of macoma_ixe, limit 32%
    PASS idle/full 6.38% (at most 15%)
    PASS partial/full 18.11% (at most 30%)

The utilization check passed at both levels (partition 58.49% after
layout, 5.49 points above its start).

4. Not Checked
==============

- ``signoff run --release`` was not run in S1. Run R1 ran it at both levels
  at commit ``3dc79cc`` (record Release 1.0, Run R1).
- CI (``make ci`` from a clean clone with an empty HOME) passed at commit
  ``b1903b8`` in 14 min 29 s, 9 passed and 0 failed. It does not build the
  cluster's layout.
- Commits ``750e354`` and ``965452c`` came after S1. The first moves the
  platform's Liberty and LEF lists of nine scripts into two shared procs,
  the second changes a comment. ``make gds_top handoff power`` at the first
  of them, in the folder of run C15, rebuilt both layouts with the DEF, GDS,
  cluster Liberty, abstract and SDC of S1 byte for byte, SPEF files equal but
  for their date line, every read-back line passing and the same power
  figures. make signoff was not run again. CI passed at ``965452c``, 9
  passed and 0 failed.
