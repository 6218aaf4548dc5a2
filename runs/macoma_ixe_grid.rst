.. ===========================================================================
.. macoma_ixe_grid.rst : cluster power grid against the static IR drop
.. ===========================================================================

=====================================
macoma_ixe Power Grid
=====================================

1. Cause
========

Run C12 missed the cluster's share of the static drop, 1.6% at full load, on
both rails (2.58% VDD, 3.28% VSS). The worst points were the partitions'
supply terminals. Sign-off's current trace of that run shows how it loads a
partition. It draws the partition's whole current (34.89 mW) at one point
on each of its 12 M6 supply pins of a net, at the partition's centre line,
so the current of a partition enters the cluster grid on one vertical line
rather than over its area. In run C12 the nearest M7 strap stood 0.65 um
from that line on VDD, and each pin's current ran along 0.288 um of M6 to it.
The lines below are from that trace (u_engine6, VDD, mA in the last column).

.. code-block:: text

    M6,1460.8640,9.1000,M6,1471.0140,9.1000,4.636e-04
    M6,1471.0140,9.1000,M6,1471.6640,9.1000,3.119e-03
    M6,1471.0140,79.5700,M6,1471.6640,79.5700,7.865e-03

The rest of the drop lies in the M8 and M9 mesh between the bumps and those
lines. On the fourth grid of section 3 (1.52% and 1.67%), a trial with feed
points on every M9 strap in place of the bumps left 0.58% and 0.72%, so the
mesh takes the larger part.

2. Rules That Bound the Grid
============================

The technology LEF allows M7 widths of 0.032 to 0.544 um only, so M7 can be
strengthened by more straps and not by wider ones. The deck wants 1.0 um
between M8 or M9 edges longer than 1 um and allows 2.0 um at most, so straps
of 2.0 um at 1.0 um spacing, a third of the area for each net, are the
densest mesh that it passes. Narrower straps at the 0.04 um spacing that the
LEF allows break that rule.

3. Trials
=========

Each trial below rebuilt the grid on the database of run C12 in a scratch
folder outside the flow and analysed it with sign-off's own drop model and
the power of run C12. They guided the choice and are not rebuilt from the
repository; the figures that count are those of the sign-off run in
section 5.

=====================================================  =======  =======
Grid                                                   VDD      VSS
=====================================================  =======  =======
C12: M7 0.544 um at 10.8 um, M8 and M9 1.6 um at 6.4   2.58%    3.28%
M7 pair 0.45 um either side of each centre line        2.41%    2.56%
the same at 5.4 um                                     2.26%    2.41%
M7 at 1.8 um over the partitions, phase as above,      1.52%    1.67%
M8 and M9 2.0 um at 6.0 um
the same, VSS on the centre line                       1.63%    1.50%
the same, VDD 0.69 um west and VSS 0.21 um east        1.54%    1.54%
the same, bump rows 9 um lower                         1.54%    1.49%
the same, bumps fed over the whole pad                 1.47%    1.59%
(grid with VSS 0.45 um east)
=====================================================  =======  =======

The bump rows were kept centred on the die, because lowering them helped
one rail only. The pad model (three points along each strap under a 16 um
pad) was kept, because ten points along each strap gained less than 0.1%.

4. Grid
=======

The cluster grid that the flow now builds is described below.

- The strips and channels keep M7 straps of 0.544 um at 10.8 um for their
  signals, with M1 and M2 rails and stacked vias to M7 as before.
- Each partition gets a macro grid of M7 straps of 0.544 um at 1.8 um, VDD
  0.69 um west and VSS 0.21 um east of its centre line, in phase with the
  strip straps, which they continue. The partition pitch (226.8 um) is 126
  times 1.8 um, so one phase serves all eight. M7 carries no signal over
  the partitions.
- M8 and M9 straps are 2.0 um wide at 1.0 um spacing (6.0 um pitch).
- The floorplan stops if a partition's straps are out of phase. The check
  was seen to fail once, on a copy of the grid script whose macro-grid
  offset had lost its half-pitch term (``pdn: no VDD M7 strap at 109.524
  over u_engine0``).

The grid changed the routed layout more than expected. Repair on global
routes inserted 14,395 buffers (the router's message says 7.2% more area
for 0.06% of the period), and the layout ended with 52,992 cells against
38,940 in run C12. Sign-off's extraction of the final
stage read -13.4 ps of setup on the command and completion port paths, where
the router's read -1.1 ps, so the ECO round now keeps 8 ps of setup margin
on sign-off's extraction (5 cells resized, +9.6 ps there). The cause of the
extra buffers was not isolated.

5. Sign-off
===========

Run C14 is the layout of this grid after the ECO round, built by make from
commit ``b99a175`` (final stage, sign-off's extraction of it, ECO round,
GDS). The ECO round mended setup on the command port paths from -13.4 ps
to +9.6 ps on sign-off's extraction by resizing five cells. The partition's
own whole run was made again first, because its GDS had changed by its
timestamps alone, and gave SIGNOFF PASS with the figures of run E8. The
cluster's whole run reported every check on this one layout, the clocks
check among them for the first time. Its last lines are below.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 2780 s
    PASS  clocks       10 of 10 items passed, 4654 s
    FAIL  ir           2 of 3 items passed, 5307 s
            fail pending/drop/*: nothing fails under the pending row macoma_ixe:ir:drop/*: remove the row
    PASS  routing      6 of 6 items passed, 5994 s
    PASS  drc          3 of 3 items passed, 6157 s
            note: the deck ran on 543 of the die's 2715 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL macoma_ixe (not signed off): 27 passed; failed: ir; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The drop items themselves passed, as listed below.

.. code-block:: text

    pass drop/VDD: 1.5286 % (at most 1.6), 9.63 mV at u_engine7 (1697.81, 59.252)
    pass drop/VSS: 1.5251 % (at most 1.6), 9.61 mV at u_engine0 (110.214, 59.636)

The IR check failed only on the pending row written for run C12, which no
longer covered a miss, and the row was removed. An IR run alone on the same
layout then passed both items with the same figures
(``PASS  ir  2 of 2 items passed, 1605 s``). The mutant check stays
open under its own pending row (25 of 30, 26 needed). The run was made with
``--record``, which wrote the cluster's figures to ``runs/signoff.csv``, so
its record check was not applicable in this run.

The figures of run C14 are listed below.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Worst setup slack, SS            +5.9 ps (sign-off)
Worst hold slack, FF             +6.0 ps (sign-off)
Static drop                      1.53% VDD, 1.52% VSS (9.63 and 9.61 mV)
Global route overflow            2,393 tracks over the adjusted capacity
                                 after repair, none short of raw tracks
Router markers                   0
Cells after layout               52,992, 6,574.3 um2
Utilization                      75.48% (cells, taps and partitions)
Power (sign-off)                 284.06 mW, of which 279.13 mW partitions
===============================  ==========================================

6. Failures and Gaps
====================

The cluster is not signed off, because its mutant draw catches 25 of 30
where 26 are needed (``signoff/pending``). ``make signoff`` was not run as
one command for this layout. Its steps were run one by one, outside make's top target, in its order (the
partition's stages and hand-off, the cluster's final stage, sign-off's
extraction, the ECO round and GDS, both whole sign-off runs, the project's
checks and the power runs), with ``--record`` added to the cluster's run.
A rebuild of both levels from the same commit in a separate folder at
another thread count gave byte-identical DEF, netlists, SPEF and GDS.

Sign-off takes each partition's power from the partition's own run
(34.89 mW), in which every SRAM counts 3 mW in every cycle on top of its
model's own internal power (27.19 mW of macro power for five SRAMs). The
requirement counts 3 mW for each SRAM while it is enabled and nothing
otherwise, and the project's own power script, which does so, gives
126.78 mW for the whole cluster at full load (power record). The drop that
sign-off reads is therefore pessimistic by about a factor of two, and the
grid was sized against it as it stands.
