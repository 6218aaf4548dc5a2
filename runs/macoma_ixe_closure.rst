.. ===========================================================================
.. macoma_ixe_closure.rst : top buffering, congestion, extraction and margins
.. ===========================================================================

=====================================
macoma_ixe Closure
=====================================

1. Starting Point
=================

Run C14 brought the cluster's static drop within its share, but its layout
had four faults. The top grew from 19,364 cells after synthesis to 52,992
after layout. The global routes overflowed by 1,954 tracks before the repair
on global routes and by 2,393 after it, against the adjusted capacity.
Sign-off read +5.9 ps of setup at SS and +6.0 ps of hold at FF. On the
command and completion port paths the router's extraction read -1.1 ps and
sign-off's -13.4 ps.

Run C15 is the layout of commit ``573471f`` (the flow commits ``97601ba``
to ``10d5ddd``). Both levels were built again from the synthesis of the
cluster on, because the partition's views changed with the extraction of
section 5. The partition's run is E9. Run S1, one ``make signoff`` from a
clean checkout of commit ``b1903b8``, rebuilt both layouts with the same
DEF and GDS and signed both levels off (record Whole Sign-off Run S1).

Each cause below was found on the reports of C14 and of run C12, which was
built again from commit ``2ea4f84`` in a scratch folder. The rebuilt C12 matched its record, with
38,940 top cells after routing. Trials T1 to T6 were built in scratch
folders from the changes that section 8 lists. They are not committed.

2. Causes
=========

2.1 Repair on global routes
---------------------------

C14's repair on global routes inserted 14,395 buffers and resized 25,899
cells for nine setup ends under the 10 ps margin. It resized every cell
together, most of them on paths that met, and then closed a near miss at
almost any price. By its own account it gained 0.06% of the period for
7.19% more area (log excerpts in ``tools/``).

The buffers are the router's slew buffers. The same step ran in C12,
reached 24.8% more area, ended worse in full timing and was taken back
whole.
After it, 16,781 pins of C12 still had edges over the 71 ps that the router
keeps for switching neighbours among hardened blocks, and 5 pins of C14
did. Most of the 14,395 buffers thus sharpened edges for the router's own
crosstalk margin, which sign-off does not time. The grid change of C14 did
not add them directly. It changed the placement (33,441 cells after
placement in C12, 34,290 in C14), and with it whether the near-miss finish
paid off. The repair on global routes now changes only the cells of
failing paths and skips the near-miss finish.

2.2 Register of the port budgets
--------------------------------

The port budgets count from the register nearest the mean clock arrival,
which is picked when the constraints are read. The clock tree and route
steps read them on a tree without wires. In trial T2 the pick fell on a
register clocked at 475.7 ps at FF, while the mean arrival of the top's
registers on the tree of T4 was 398.1 ps. Each bank output's hold check
counts from that register, and hold repair on the global routes inserted
5,983 hold cells, 5,451 of them in front of bank output buffers. The layout
flow also timed every port path against that register, while sign-off
picks on the extracted layout. The clock tree step now estimates the wires
before it reads the constraints, and the route step picks again on the
global routes.

2.3 Global-route capacity
-------------------------

Every layer left a quarter of its tracks to detailed routing. The overflow
of C14 was horizontal and lay in the north strip (section 4). The strip's
long runs use M4 and M6, which kept 0.25 of their tracks idle while M3, M5
and M7 were 1.5% to 6.4% used. The shares now follow what each layer
carries:

======  =====  ================================================================
Layer   Share  Reason
======  =====  ================================================================
M2      0.25   pin access of the cells, vias down to M1
M3      0.25   pin access of the cells
M4      0.15   long horizontal runs in the strips
M5      0.15   short vertical runs, partition pins
M6      0.10   long horizontal runs; over the partitions the abstract already
               closes all but the three bands
M7      0.10   short vertical runs; the straps are already off the capacity
======  =====  ================================================================

The placer reads the same shares.

2.4 Extraction
--------------

See section 5.

3. Cells of the Top
===================

The top's cells after layout are listed below by the step that added them
(``make cell_census``). Areas are in um2. Taps and end caps are left out of
the totals, as sign-off counts them.

=======================================  ===============  ===============  ===============
Kind                                     C12, route       C14, ECO         C15, ECO
=======================================  ===============  ===============  ===============
Synthesized logic and registers          19,324  3,796.1  19,092  3,782.0  19,268  3,788.8
Port buffers                             186     13.6     184     13.4     175     12.8
Bank port buffers (delay cells)          4,585   334.2    4,584   334.2    4,593   334.8
Design repair: slew and load             1,748   166.1    16,382  1,361.1  1,663   149.7
Design repair: long wires                186     17.4     187     16.1     98      8.9
Setup repair: buffers                    8,471   789.8    8,041   665.1    8,527   767.2
Setup repair: rebuilt logic              64      6.9      387     40.1     0       0.0
Hold repair                              4,020   322.4    3,836   300.9    2,499   186.6
Clock tree                               331     73.3     274     60.3     274     62.8
Tie cells                                25      1.1      25      1.1      25      1.1
Total                                    38,940  5,520.9  52,992  6,574.3  37,122  5,312.8
=======================================  ===============  ===============  ===============

Each remaining class has a reason:

- Bank port buffers: one delay cell on each of the 4,592 bank pins, which
  pass straight through the south strip (Macoma-IXE
  Design Specification, section 4.4).
- Setup, slew and long-wire repair buffers: 10,288 together, of which
  7,275 come from timing-driven placement. By the logic that drives them,
  2,511 lie on nets of the descriptor queues, 1,462 on the dispatch slices'
  nets and 912 on the decoder's. These are the descriptor broadcast to the
  eight queues and the beats from each queue to its slice, which run up to
  900 um along the north strip. 442 lie on the ``scan_en`` tree. The rest
  follow unnamed logic of the same paths.
- Hold repair: 2,499 cells. By their loads, 849 lie before register data
  pins, 844 before scan inputs (SI), 121 before port buffers and 50 before
  other gates. The count did not trace the other 635 to a load.
- Clock tree: 274 buffers.

The top's cell count after layout stays above the specification's ceiling
of 28,000 cells after synthesis. Sign-off judges that ceiling on the
synthesized netlist (19,269 cells in C15).

4. Congestion
=============

The overflow against the adjusted capacity after the first global route is
listed below by layer, from the router's congestion report.

======  ==========  ==========
Layer   C14         C15
======  ==========  ==========
M2      569         3
M3      132         13
M4      521         0
M5      19          0
M6      713         0
M7      0           0
Total   1,954       16
======  ==========  ==========

By region (``make congestion_map``), every overflowing edge of both runs
lies in the north strip, but for 19 horizontal edges of C14 over the
partitions' top edges:

=======================  ===============  ===============  ===============  ===============
Region                   C14, first       C14, repaired    C15, first       C15, repaired
=======================  ===============  ===============  ===============  ===============
North strip, horizontal  1,784            2,095            3                9
North strip, vertical    151              241              13               10
Over partitions          19               57               0                0
South strip, channels    0                0                0                0
=======================  ===============  ===============  ===============  ===============

The pictures ``macoma_ixe_congestion_c14.png`` and
``macoma_ixe_congestion.png`` show the first global route of each run, at
one pixel a micron, partitions in grey, horizontal overflow in red and
vertical in blue. C14's overflow stood in columns over the clusters of
descriptor queues, west of the decoder (x 350 to 600 um) and east of it
(x 1,000 to 1,100 um).

C15 goes to detailed routing with 19 tracks of overflow on 19 edges. It
therefore misses the aim of zero. Every one of these edges lies in the
north strip's lowest rows, under an M7 strap pair of the grid (x 563, 800,
952, 1,027 and 1,243 um). There the rails' via stacks up to M7 leave M3 one
to four tracks, and two edges have no raw track left. Detailed routing
ended with no violation. Two trials aimed at these edges and are listed in
section 8. Neither removed them.

5. Extraction
=============

The router's own extraction and sign-off's read the same layout
differently. Sign-off extracts the DEF with the open extractor, the rules
file and via resistances of 17.2 ohm (V1 to V3), 11.8 ohm (V4, V5), 8.2 ohm
(V6, V7) and 6.3 ohm (V8, V9), because the technology LEF gives the cuts no
resistance. Both extractions of the same final layouts are compared below.

=============================  ==================  ==================
Figure                         E8 partition        C14 cluster, final
=============================  ==================  ==================
Wire capacitance, router       54.607 pF           161.957 pF
Wire capacitance, sign-off     50.510 pF           147.814 pF
Median net capacitance ratio   0.886               0.898
Median net resistance ratio    1.020               1.016
=============================  ==================  ==================

The final and ECO stages of both levels now extract their DEF the way
sign-off does (``flow/extract.tcl``). On the DEF of E8 this gave sign-off's
SPEF net for net, with the same total capacitance and resistance. The ECO
rounds, the partition's views, flat timing and the power runs read it. The
router's extraction is kept for the stage reports.

``make parasitics_agreement`` times the 100 worst setup and hold ends of
each level's ECO layout of C15 on both extractions. The tables are
``runs/agreement_ixe_engine.tsv`` and ``runs/agreement_macoma_ixe.tsv``,
written by that target. Their summary is below, as the second extraction's
slack less the router's.

==========  =====  =========  ===============  ===============
Level       Check  Ends       Mean difference  Largest
==========  =====  =========  ===============  ===============
ixe_engine  setup  100        +9.8 ps          +20.5 ps
ixe_engine  hold   100        -0.1 ps          -0.9 ps
macoma_ixe  setup  101        +10.7 ps         +25.9 ps
macoma_ixe  hold   100        -0.0 ps          +6.5 ps
==========  =====  =========  ===============  ===============

The router's extraction thus read setup about 10 ps worse than sign-off's
on both levels, and hold alike. The register of the port budgets was picked
on the first extraction and kept for the second.

6. Timing on Sign-off's Extraction
==================================

The worst slacks on sign-off's extraction are listed below. C14 and E8 are
the runs before this work. For C15 and E9 the figures come from sign-off's
whole runs in S1, and flat timing from ``make flat_timing`` in S1. Sign-off's
slack check on C15 alone, before S1, gave the same figures. Setup is at SS and hold at FF, in the
functional mode, which binds in both checks.

=======================  ==========  ==========  ==========  ==========
Level                    Setup,      Setup,      Hold,       Hold,
                         before      C15 / E9    before      C15 / E9
=======================  ==========  ==========  ==========  ==========
ixe_engine               +101.2 ps   +101.3 ps   +9.9 ps     +13.2 ps
macoma_ixe               +5.9 ps     +42.3 ps    +6.0 ps     +11.4 ps
Flat, both levels        +1.6 ps     +39.0 ps    +4.6 ps     +12.1 ps
=======================  ==========  ==========  ==========  ==========

Every figure meets the aim of 10 ps. The cluster's worst setup paths run
from ``cpl_ready`` to the decoder's completion entries, and its worst hold
paths are scan paths from QN to SI, from ``scan_in[14]`` and between the
descriptor queues' entries. The figures were not split by cause. Each of
the changes of section 2 was judged at global route in the trials of
section 8, and sign-off timed only the last of them.

7. Paths Across the Partition Edge
==================================

Flat timing lists the worst paths that cross a partition edge. Those of
C15 are below (SS setup and FF hold, functional mode).

.. code-block:: text

    setup   69.0 ps  bank_wr_ready[6] -> u_engine6/clockgate$_49/ENA
    setup   89.9 ps  bank_wr_ready[6] -> u_engine6/clockgate$_54/ENA
    hold    12.2 ps  u_engine3/u_scatter.done_data[8] QN -> g_slice[3] link_data[8] D
    hold    14.8 ps  u_engine3/u_scatter.done_data[23] QN -> g_slice[3] link_data[23] D
    hold    15.0 ps  u_engine7/u_scatter.done_data[13] QN -> g_slice[7] link_data[13] D

The setup paths run from the bank write port's ready input into the
partition's write-path clock gates. The hold paths run from the partition's
completion registers to the dispatch slice above it, over a few microns.

8. Trials
=========

The trials below were built in scratch folders and judged at global route,
or at the ECO stage where the table says so.

===  ==============================================  ===================================================
Run  Change                                          Result
===  ==============================================  ===================================================
T1   repair on global routes of failing paths        route report stopped on a script error after
     only, on C14's placement                        detailed routing; the setup repair inserted no
                                                     buffer, overflow after repair 1,777 (C14: 2,393)
T2   T1, the extraction of section 5 and new         39 overflow tracks before repair, 122 after; 5,983
     partition views, layer shares, the placer       hold cells on global routes; ECO stage 40,731
     swelling cells where routes crowd               cells, setup -5.5 ps on the router's extraction
T3   T2 without the swelling of cells                the same figures as T2 at every stage
T4   T3, constraints read on estimated wires, ECO    the committed flow; 16 and 19 overflow tracks,
     margins of 12 ps                                1,175 hold cells on global routes, no setup repair
                                                     there; ECO 37,122 cells. Sign-off's slack check:
                                                     +42.3 ps setup at SS, +11.4 ps hold at FF
T5   T4, slice cells without a partition pin         the same figures as T4 at every stage
     placed 5.4 um off the centre line
T6   T4, soft placement blockages under the north    worse: 42 and 41 overflow tracks, 2,075 hold
     strip's M7 straps                               cells, 39 setup ends under the margin
===  ==============================================  ===================================================

9. Not Done
===========

- The global routes of C15 still overflow by 19 tracks (section 4).
- The top's setup repair buffers on the long broadcast and beat nets were
  not reduced. The descriptor queues sit where the timing-driven placer
  puts them.
- The router's crosstalk margin among hardened blocks is left on. 16,781
  pins in C12 and more in C15 keep its warning, which no limit asks about.
