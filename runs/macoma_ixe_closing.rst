.. ===========================================================================
.. macoma_ixe_closing.rst : hold, slices, final and ECO stages of the cluster
.. ===========================================================================

=====================================
macoma_ixe Closing Runs
=====================================

1. Runs
=======

The cluster was taken again from synthesis through the new final and ECO
stages (``make eco_top``), first against the earlier partition views and
then against the partition's new hand-off views, whose pins are drawn deeper
and whose abstract closes every layer but the M6 bands and the pin access
bands (ixe_engine Pin Access and Closed Abstract). Each run from synthesis
to the ECO stage takes about five minutes on 6 threads, most of it in
routing. Unless a figure says otherwise, timing is the router's own at SS
(setup) and FF (hold), with the 5% derates and the specification's
uncertainties. Hold buffers are counted in the netlist by the names that
hold repair gives them.

2. Hold
=======

2.1 Where the hold buffers went
-------------------------------

Run 9 of the first layout had 9,544 hold buffers. Sorted by the pins they
drive, they fell into the groups below.

==============================================  ==============
Path                                            Hold buffers
==============================================  ==============
Bank input port to partition pin                about 4,400
Partition pin to bank output port               3,129
Top register QN to SI (scan shift)              about 1,040
Top register or port to D                       about 800
==============================================  ==============

The bank paths pass straight through the cluster. Both ends have a minimum
outside delay of 0 against the mean clock arrival at the top's registers,
and the other end is a register inside the partition.

2.2 Clock balance
-----------------

The tree builder's report (latency 397.4 to 631.8 ps in run 9) spans the
partitions' ``clk`` pins and the top's registers. The pins stand early by
the partition's own insertion delay, which its Liberty gives as 187 to
233 ps at SS and 112 to 142 ps at FF, so the spread is not skew. The
latencies after the tree, on placement estimates, are listed below.

===============================  ==============  ==============
Clock pins                       SS              FF
===============================  ==============  ==============
Partition ``clk`` pins           367 to 429 ps   239 to 290 ps
Top registers                    598 to 624 ps   375 to 397 ps
Mean of the top registers        604 ps          382 ps
===============================  ==============  ==============

The difference between the top's mean and a partition pin is 204 ps at SS
and 117 ps at FF, so the tree balances the partitions' registers against the
top's within a few picoseconds at SS and about 10 ps late at FF. A tree
built with the fast corner first moved the partitions 12 ps earlier at FF.
At the clock stage that helped the bank inputs (median slack from -0.2 to
+5.2 ps), but after global routing the bank outputs failed instead (1,630
ends, median -18.3 ps) and the layout took more hold buffers (4,190 against
3,370), so the tree stays balanced at SS.

2.3 Causes and fixes
--------------------

Two causes account for most of the buffers.

At the route stage, hold repair found 498 ends under its 10 ps margin, the
worst at -0.07 ps. It reached the margin after 2,370 buffers and then added
5,004 more to ends that already met it. Hold repair now pads only the ends
under the margin, which took 488 buffers on the same database. The option
is the router's own and is set by a hook of the tool layer.

Each bank path has a plain port buffer, and at FF it needs about 10 ps more
than that buffer gives, at both ends of the partition. Hold repair added
one or two delay cells behind every port buffer. The bank port buffers are
now HB2 delay cells, placed straight below their partition pins as before,
so the same delay comes without a further cell. At SS this costs about
25 ps of the bank paths' 200 to 340 ps of setup slack. An HB4 on the outputs
was tried too. That layout failed setup by 142 ps at global routing on a
slice and ended with 54,605 cells, so it was not kept.

The shift paths from QN to SI and the short paths into the slices keep
their hold buffers. They come from the skew among the top's registers,
which after global routing spread by 86 ps at FF (486 to 572 ps), and from
the 5% derates on the branches that two registers do not share.

================================  ============  ============  ============  ============
Figure                            Run 9         Hold pads     HB2 bank      New views,
                                                only misses   buffers       slices placed
================================  ============  ============  ============  ============
Partition views                   earlier       earlier       earlier       hand-off
Dispatch slices                   middle        middle        middle        above
Hold buffers inserted             9,620         3,370         1,770         6,283
Hold buffers in the netlist       9,544                       1,648         3,984
Cells (no taps or fillers)        39,900        33,648        33,110        38,940
Worst setup slack                 +51.3 ps      +21.7 ps      +8.5 ps       +0.5 ps
================================  ============  ============  ============  ============

The second column's setup slack is that of its router's extraction despite
64 markers, the third column's that of global routing. A blank field was
not counted. Setup repair on global routes takes back some of the hold
buffers that it inserts, so the netlist holds fewer than were inserted.

3. Dispatch Slices
==================

The plan places each dispatch slice above its partition and the central
units in the middle, with registers at both ends of the long wire. The slice
flops had been pinned alone before (run 8), while their clock gates and
gates, which carry no slice name after synthesis, stayed in the middle. Each
slice is now taken as its 122 registers, the clock gates that clock nothing
else, and every gate whose loads all lie in the slice, 234 to 237 cells in
all. These are held in the second row of the north strip during the timing
driven placement, each cell above the partition pin on its net or else
above the middle of the partition, and are then freed for legalization and
repair. The scan segments are cut from these places.

In the routed layout the slices' registers lie above their partitions, at
x = 118 to 135 um for slice 0 and 1,695 to 1,721 um for slice 7, against
partitions starting at 1 um and 1,588 um. Global routing finished with
every edge inside its raw capacity (1,796 tracks over the capacity reduced
by the 0.25 adjustment, the tightest place at (1,029, 115) um). The long
wires from the middle to the slices cost about 7,400 more cells than the
slices in the middle, both on the earlier views at global routing (40,503
against 33,110). They are buffers for slew and timing on the wires and hold
buffers on the short paths from the partitions into the slices. At placement, before repair, setup missed by 106 ps on those
wires, and the clock stage closed it to +19.7 ps.

4. Partition Pins
=================

With the new hand-off views the cluster's detailed route ends with no
marker. The router's first pass left 2,639 violations, and the later
passes cleared them. The cluster's copy of the abstract is now the hand-off
abstract itself, which its script checks for the closed layers and the free
M6 bands.

5. Final and ECO Stages
=======================

The route stage no longer places fillers. The final stage places them,
writes the database, DEF and netlist before extraction, and extracts the
layout. The GDS with the partitions merged is streamed from the final DEF
and again from the ECO DEF. The ECO stage reads the final database,
repairs setup and hold with no margin on its own extraction, or on a
sign-off run's SPEF when ``ECO_PARASITICS`` names one, keeps every
unchanged cell in place, and routes again only the nets of new or changed
cells. On the layout of this record it found nothing to repair (``eco: 0
new or changed cells``). Sign-off reads the ECO stage's DEF and GDS.

6. Sign-off
===========

The whole sign-off of the cluster (``signoff run signoff/macoma_ixe.toml -j
4 --record``) was started on this layout once the partition's own whole run
had passed on its new views. The checks that had ended when this record was
written are listed below.

======================================  ========  ==================================
Check                                   Result    Cause of a failure
======================================  ========  ==================================
lock, size, design, bench, coverage     pass
crossings, gatesim, placement, lvs      pass
grid, macros                            pass
parasitics, electrical, corners         pass
structure                               fail      ``cpl_data[56]`` is tied to 0
equiv, rtl                              fail      32 partition ``scan_in`` pins
mutants                                 fail      a pending row under which
                                                  nothing failed
slack                                   fail      hold at FF and TT, section 6.1
======================================  ========  ==================================

Bit 56 of a completion is 0 in every format of the interface
specification, so the configuration now lists the pin under ``[[allow]]``.
A run of the structure check alone then passed. The RTL joins each
partition's ``scan_in`` pins to the cluster's ``scan_in`` ports, while the
layout feeds them from the top's scan segments. The configuration can name
only top ports as rewired, so the equivalence and RTL checks compare these
pins with ``scan_en`` at 0, where the partitions do not read them. A
``scan_en`` select in front of each of the 32 pins would make them equal,
and both misses stand in ``signoff/pending`` until then. The mutants row
belongs to the bench, whose mutants all met in this run.

6.1 Hold in sign-off
--------------------

Setup passed at every corner and mode, by +26.6 ps at SS in mode func.
Hold failed at FF and TT in both modes, as the report gives it.

::

    fail hold/func/TT: -0.00239 ns (at least 0), scan_in[15] to u_cmd_decode.compare_count[5][6]$_DFFE_PP_/SI; 1 of 17501 endpoints miss
    fail hold/func/FF: -0.007485 ns (at least 0), scan_in[15] to u_cmd_decode.compare_count[5][6]$_DFFE_PP_/SI; 49 of 17501 endpoints miss, by 0.04764 ns in all

The worst ends are scan inputs into the first flop of a top segment, whose
budget counts from the register nearest the mean clock arrival. Sign-off
picked ``u_desc_queue.g_engine[3].entry[3][58]`` at 369.7 ps at FF, and the
capturing flop stood at 423.3 ps. The flow's stages read the constraints
before the layout's parasitics and so picked another register, and the
final stage read +7.2 ps where sign-off read -7.5 ps. The ECO stage now
reads the constraints after the parasitics. Given sign-off's SPEF
(``ECO_PARASITICS``) it found 27 ends under 0, added 33 hold buffers and
routed them with no marker, and its own extraction then read +15.7 ps of
setup. Sign-off has not yet run on that layout, and the miss stands in
``signoff/pending``.

7. Figures
==========

The figures of the final layout are listed below.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Stage reached                    ECO, GDS streamed (205 cells)
Worst setup slack, SS            +0.5 ps (TNS 0), router's extraction,
                                 and +26.6 ps in sign-off
Worst hold slack, FF             +7.2 ps, router's extraction, and
                                 -7.5 ps in sign-off (section 6.1)
Global route overflow            1,796 tracks over the adjusted capacity,
                                 none over the raw capacity
Router markers                   0
Cells (no taps or fillers)       38,940, 5,520.8 um2
Hold buffers                     3,984
Utilization                      75.08% (cells, taps and partitions)
SLVT share                       7.0% of the top's cells
===============================  ==========================================

8. Failures and Gaps
====================

The top's setup slack of +0.5 ps leaves no room at the router's
extraction, though sign-off read +26.6 ps. The DRC, IR, power and levels
checks of the whole run had not ended when this record was written.
The hold buffers that remain come from the spread of the top's clock after
routing, which the tree does not see on placement estimates.

While this work ran, ``make eco_top`` rebuilt the partition's synthesis,
floorplan, placement and clock stages, because the tool layer's new hook
files are part of every stage key and the cluster GDS depends on the
partition's hand-off GDS. The run was stopped before the partition's
routing. The rebuilt stages come from the same inputs but were not compared
with the files they replaced. Later cluster runs were made with ``make -o
build/ixe_engine/handoff/ixe_engine.gds``.
