.. ===========================================================================
.. macoma_ixe_first_layout.rst : first cluster layout, synthesis to routing
.. ===========================================================================

=====================================
macoma_ixe First Layout
=====================================

1. Run
======

The cluster top was taken from synthesis through floorplan, power grid,
placement, clock tree and routing (``make route_top``), first against a
preliminary abstract and timing model of the placed engine partition and then
against the partition's hand-off views (``build/ixe_engine/handoff``). The
engine is a hardened block with its Liberty at SS and FF. Synthesis keeps
every register and infers no clock gate in the decoder and reset control,
whose 785 flops stay on the free clock. The other units have 794 inferred
gates over 6,128 bits.

Timing in the stage reports is at SS with the 5% derates and 35 ps of setup
uncertainty, and hold is repaired at FF as well. The layout is timed with
``scan_en`` free, so the worst stage figures include shift paths. The
sign-off figures in section 7 come from ``signoff run --only
slack,electrical`` on the routed layout of section 6.

Figures that rest on the partition's Liberty are estimates for paths through
the SRAM macros, whose model is typical only.

2. Floorplan
============

The die follows from the partition abstract. The table below gives the
derivation for both partition views.

==========================  ==========================  ==========================
Item                        Preliminary abstract        Hand-off abstract
==========================  ==========================  ==========================
Partition                   222.480 x 111.240 um        218.700 x 109.350 um
Partition pitch             534 x 0.432 um              525 x 0.432 um
Channel                     8.208 um                    8.100 um
South strip                 22 rows, 5.94 um            22 rows, 5.94 um
North strip                 111 rows, 29.97 um          111 rows, 29.97 um
Die                         1,839.024 x 149.310 um      1,808.028 x 147.420 um
==========================  ==========================  ==========================

The pitch is a whole number of sites (0.054 um) and M5 tracks (0.048 um), so
every bank pin sits on the track straight below its partition pin. The 4,592
bank pins were placed by query from the partition pin of their net. The two
rows next to each partition edge carry no cells (section 5). The bump
plan places 108 bumps (3 rows of 36) on the 50 um checkerboard, which give
411 VDD and 402 VSS feed points on the M9 straps under their 16 um pads. They
are written into the sign-off configuration by ``make bumps_top``.

3. Top Logic in the South Strip
===============================

The first placement put the top logic in inclusive placement regions (the
decoder, queues and arbiter in the middle of the north strip, each slice
above its partition). The placer does not keep members of inclusive regions
inside them, and the completion arbiter spread over the whole die, part of it
into the south strip.

::

    u_completion_arbiter.entry_valid[0]$_DFF_P_     724.9  130.7
    u_completion_arbiter.cpl_data_q[40]$_DFFE_PP_   947.2    6.5
    -1295.1  23  u_completion_arbiter  entry_valid[0] -> cpl_data_q[40]/D

The regions were dropped. The bank port buffers are now placed straight
below their pins and locked while the south strip is blocked for global
placement, after which the strip is opened for legalization and repair.
The slices and the central units then settle above their partitions and in
the middle by their connections alone.

===============================  ====================  ====================
Figure (preliminary abstract)    Regions               South strip blocked
===============================  ====================  ====================
Worst setup slack after place    -1,295.1 ps           -24.2 ps
Total negative slack             -1,386.9 ns           -36.8 ps
Worst functional path            -1,295.1 ps           +53.0 ps
Cells                            34,450                30,355
===============================  ====================  ====================

The -24.2 ps is on ``scan_en`` to the SE pins of the descriptor queue, a
path that is free in the flow and held at 0 or 1 by each sign-off mode.

4. Scan Segments
================

The 7,034 top flops were stitched into 32 top segments of 219 or 220 flops
after a first global placement, each slice's flops by x into the four
segments of its partition and the central flops dealt out in x order. A
segment that ended on a flop whose value also drives a pin of the same
partition stopped the clock stage, because the partition's timing model
cannot hold two of its pins to one value. Each segment now ends on a flop
that reaches no partition pin and has an input of its own. The timer still
takes two scan inputs of one partition as equal in some layouts, and that
notice is let through for the cluster's stages. In 8 of the 32 segments no
slice flop qualified, and a central flop ends the segment. The
synchronizer's first flop stands at position 63 of segment 20. In the
routed layout ``scan_en`` reaches its 7,836 loads (the SE pins of the flops
and clock gates, and the partition pins) through a tree of 425 buffers, at
most 19 deep.

5. Markers at the Partition Pins
================================

Every routing marker lies within 0.1 um of a partition's north or south
edge, at the same places in each partition, where the router turns from a
partition's M5 pin to M4 or M6 inside the partition.

The first routing with the hand-off views left 100 markers: 56 shorts and
spacing faults on M4, 19 shorts on M6, 15 end-of-line faults on M4 and 10 on
M5, in groups of four to six at x = 142.4, 369.2, 596.0, 822.8 um and so on,
one place for every partition pitch. The router's own lines are kept with
the tool layer. The routed DEF shows the turn of one such net.

::

    - _07039_ ( u_engine0 done_data[2] ) ( rebuffer5062 A ) + USE SIGNAL
      + ROUTED M4 ( 142389 116316 ) RECT ( 8 -12 52 12 )
      NEW M4 ( 142380 116316 ) VIA45

The pins there (``done_data[0]`` to ``[2]`` at 141.5 to 141.8 um, for
example) are 0.024 by 0.084 um, two tracks apart, with the partition's own
M4 and M5 shapes within 0.08 um below them. The hand-off abstract also
obstructs only the partition's shapes, which left most of M5 and M6 open
over the partitions. The cluster therefore works on its own copy of the
abstract (``flow/macoma_ixe/partition_view.tcl``) that blocks M1 to M5 and
the M6 strips, keeps the partition's M5 and M6 shapes within 1.08 um of the
pin edges, and blocks M1 to M4 up to the edge. Two empty rows against each
edge leave room for the turn outside the partition.

================================================  ==========
Partition view and edge rows                      Markers
================================================  ==========
Preliminary abstract, all of M1 to M5 blocked     18 (not closed after 5 min)
Hand-off shapes near the edges, one row           100
M1 to M4 blocked to the edge, two rows            112
As above, M5 and M6 shapes kept near the edges    69
Same, finer abstract (bloat factor 1)             100
================================================  ==========

The markers need room at the pins inside the partition, such as longer pins
or a keep-out under them, which is a change to the partition's pin layout.
They are not closed.

6. Repair on Global Routes
==========================

Design-rule repair on the global routes found 2 slew violations and added
11,183 buffers on nets into and over the partitions, which the router marks
as needing sharper edges against switching neighbours. Sign-off times by the
Liberty tables without crosstalk, so the route stage now repairs timing only.

Hold at FF is the larger cost. The shift paths from QN to SI under a clock
tree of 420 to 660 ps take most of the hold buffers. The HB delay cells,
freed for every step, were taken for the port buffers as well, which were
then neither real buffers nor placed below their pins (run 7). They are now
freed for hold repair alone. With the layout timed with ``scan_en`` free,
its paths to the SE pins across the die were also held to the core clock,
which neither sign-off mode does, so the flow now leaves them out of setup.
The table below compares the routed versions of the hand-off layout.

================================  ============  ============  ============
Figure (routed, hand-off views)   All repairs   Timing only   Timing only,
                                  (run 5)       (run 6)       HB for hold
                                                              (run 9)
================================  ============  ============  ============
Cells (no taps or fillers)        51,844        41,730        39,900
Hold buffers, clock and route     13,372        11,669        9,620
Global route overflow (adjusted)  1,442         947           673
Routing markers                   69            73            72
Worst setup slack, extracted      +27.6 ps      +28.6 ps      +51.3 ps
Worst hold slack, FF              +6.9 ps       +7.7 ps       +10.1 ps
================================  ============  ============  ============

A hold margin of 4 ps in place of 10 left the count where it was (9,556
hold buffers, 40,726 cells, +8.8 ps at FF), so the buffers go to ends that
miss hold on the global routes, not to the margin.

The overflow is counted against the capacity reduced by the 0.25 layer
adjustment, and every edge still has free tracks. The tightest place is the
north strip at the middle partitions, near (1,017, 116) um.

The dispatch slices settle in the middle of the die with the central logic
(slice 0 at x = 584 to 791 um, slice 7 at 1,002 to 1,172 um). Pinning each
slice's flops above its partition pins during global placement (run 8)
cost 480 ps at placement and 429 ps after the clock tree, on the slices'
outputs to the partitions, and global routing then failed at the west end,
where 1,711 nets had to cross the line x = 164.7 um on 1,544 tracks. The
slices' logic, which carries no instance names after synthesis, stayed
in the middle, so every slice net crossed the die. The pinning was taken out
again.

The runs of this record are listed below. Timing is the stage report's at
SS, hold the worst at FF after routing in ps, overflow the global router's
against the adjusted capacity after repair, and area the standard cells'
without taps and fillers. A blank field was not read.

===  ==========================  =========  =========  =========  ======  ========  =======  =========
Run  Change                      Stage      WNS        TNS        Hold    Overflow  Markers  Cell area
===  ==========================  =========  =========  =========  ======  ========  =======  =========
1    preliminary, regions        place      -1,295 ps  -1,387 ns                             4,965 um2
2    preliminary, strip blocked  clock      +5.0 ps    0                  492       18       5,427 um2
3    hand-off views              route      +28.7 ps   0                  596       100      6,467 um2
4    M1 to M4 blocked, two rows  route                                              112
5    M5 and M6 kept at edges     route      +27.6 ps   0          +6.9    1,442     69       6,571 um2
6    timing-only repair          route      +28.6 ps   0          +7.7    947       73       6,005 um2
7    HB cells in every step      route      +30.7 ps   0          +8.5    266       70       5,737 um2
8    slices pinned               global     -429 ps    -113 ns            failed
9    HB for hold, scan_en free   route      +51.3 ps   0          +10.1   673       72       5,652 um2
===  ==========================  =========  =========  =========  ======  ========  =======  =========

Run 2 is given at its clock stage, since its detailed route was stopped after
5 minutes with 18 markers left, and run 8 at its clock stage, since its
global route failed.

7. Sign-off Figures
===================

Sign-off's slack and electrical checks ran on the routed layout of run 9
(1.99 million components, most of them fillers in the nearly empty strips),
and earlier on that of run 5. The worst slacks of run 9 are listed below.

=======  ============  ============  ============
Mode     Corner        Setup         Hold
=======  ============  ============  ============
func     SS            +70.4 ps      +27.5 ps
func     TT            +218.8 ps     +18.0 ps
func     FF            +290.6 ps     +10.2 ps
shift    SS            +8.894 ns     +27.5 ps
shift    TT            +9.043 ns     +18.0 ps
shift    FF            +9.115 ns     +10.2 ps
=======  ============  ============  ============

Both checks passed, with these lines in the report.

::

    PASS  electrical   13 of 13 items passed, 978 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 978 s
            note: timed by the project's Liberty views as given, not flat: ixe_engine
    figures: period_ns=1.176 setup_slack_ns=0.070368 hold_slack_ns=0.010179

Run 5 had passed the same checks at +18.0 ps setup and +9.6 ps hold. The
slack is that of the top alone, with each partition timed by its Liberty
view. Flat timing of the cluster was not run.

The early run on the placed DEF first failed its sdc check on the scan ports,
the clock's driver and every port in mode ``shift``, which the specification's
port budgets do not name. With entries for them in the sign-off
configuration, at the budgets that the constraints give, it passes lock,
placement, exceptions, constrained and sdc.

8. Failures and Gaps
====================

The layout that the flow builds now is that of run 9. Its route stage
fails on the 72 markers at the partition pins (section 5), so ``make
route_top`` removes its database and the later targets do not run from it.
The DEF is kept, and the GDS with the partitions merged (278 MB, 210 cells)
was streamed from it outside make, with the command of ``make gds_top``. The
first stream doubled the shapes of every standard cell, because the
partition's GDS and the cell libraries both held them. A cell that an
earlier file has laid out is now skipped.

The cluster has 39,900 cells against the specification's ceiling of 28,000.
Synthesis alone gives 19,614 top cells (planned 14,000), the port buffers
add 4,789, and hold repair adds 9,620. The dispatch slices are not above
their partitions (section 6).

Not run or not judged: the full sign-off (the machine is kept for one whole
run at a time), IR drop, DRC and LVS of the merged GDS, equivalence of the
cluster netlist, a cluster scan check through all 32 chains, and an ECO
round. The top's routes barely use the M6 bands: the routed DEF of run 9
has 82 M6 segments (1,082 um) over the partitions and none on M2 to M5,
while the north strip carries the congestion. M7 over the partitions is not
blocked, and the top routes 12,244 um on M7 of 621,260 um in all.
