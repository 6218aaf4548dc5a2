.. ===========================================================================
.. release_1_2.rst : release 1.2, the metal-only ECO and its runs
.. ===========================================================================

=====================================
Release 1.2, Metal-only ECO
=====================================

1. Change
=========

Release 1.2 fixes design fault R14 of release 1.1 (Macoma-IXE Design Review,
section 5): a dense thread whose last row is padded filled the output
queue's staging FIFO while the scatter writer held the thread's completion,
and the queue then wrote and read its single-port macro in turn while the
dense threads ran. The scatter writer's pending completion now keeps a full
staging FIFO out of an empty queue (``eco/release_1_2_rtl.patch``). Run
``test=stall`` of the patched testbench (``eco/release_1_2_tb.patch``) sends
400-entry and 402-entry dense threads and bounds every gap between two
thread ends at four idle write cycles.

==============================================  ==============  ==============
Run ``test=stall``, idle cycles after each end  Release 1.1     Release 1.2
==============================================  ==============  ==============
400 entries, last row full                      2, 3, 2, 3      2, 3, 2, 3
402 entries, last row padded                    27, 19, 8, 15   3, 4, 2, 4
Figure ``thread_end_idle_cycles``               fails           4
Workload, compares per 1,000 cycles             977.1           977.1
==============================================  ==============  ==============

The figures come from ``make bench BENCH_CASE=eco/release_1_2_tb.patch``
(release 1.1's RTL, which fails the run on every engine) and ``make
bench_eco`` (12 of 12 runs pass). The change is taken as a metal-only ECO on
release 1.1's routed partition, on the spare cells that release 1.1 placed
(Macoma-IXE Design Specification, section 12). Release 1.1's RTL, testbench,
scripts and sign-off configurations are unchanged, and ``make`` rebuilds its
databases first.

2. Spare Patch
==============

``flow/eco/spare_patch.py`` compares the patched RTL's synthesis with release
1.1's routed netlist by random-state signatures. 26 endpoints change: the
queue macro's chip enable, write enable and address, ``stage_count``,
``queue_count``, ``queue_write_address``, the ``queue_tag`` enables,
``last_was_write`` and ``stage_read_slot``. One net carries the change to all
of them, ``eco_net_11_Y``, the output queue's inverted write strobe with 17
loads. The script also weighs each input of that net's driver that feeds
nothing else, and each cut's new value is written as its old value OR a term
of two existing nets, built from the fewest spare gates and placed in the
spare group that adds the least wire. The layers of the nets that a choice
touches are counted first. The lines below are from
``build/release_1_2/ixe_engine/patch/patch.txt``::

    endpoints 10129  changed 26
    chosen cut eco_net_10_Y, driven by eco_cell_10/Y, 1 loads
    term literals ~eco_net_5_Y _13100_
    spare group 17, 3 gates, about 33.7 um of wire added (half-perimeter)
    spare_g17_inv_0        inv      141.94    68.98  A=metal_eco_net_10_Y_old Y=metal_net_0
    spare_g17_inv_1        inv      142.42    69.80  A=_13100_ Y=metal_net_1
    spare_g17_oai21_0      oai21    141.64    68.98  A1=eco_net_5_Y A2=metal_net_1 B=metal_net_0 Y=eco_net_10_Y
    spares used inv 2 oai21 1

``_13100_`` is the pending completion, and ``eco_net_5_Y`` reads "queue not
idle" wherever the old strobe and the pending completion are both set. The
metal stage screens every endpoint of the patched layout against the
patched synthesis (``check.txt``: 11,119 endpoints, 0 differing), and
``make metal_check_fault`` shows the screen failing on release 1.1's netlist
(26 differing). Sign-off's equivalence check is the proof.

3. Metal Stage Runs
===================

``flow/ixe_engine/metal.tcl`` reads release 1.1's DEF, joins the spares,
turns every untouched net's wires into fixed special wires, removes the
touched nets' wires and routes those alone on M2 and M3 (about 6 s).
``flow/eco/splice_nets.py`` then writes release 1.1's DEF with the touched
nets taken from the routing session, so every other line stays as it was.
Three patches were routed, each judged on the stage's router-extracted
timing at SS and FF.

=====  ===================================  ==========  ========  ==============  =============
Patch  Cut and gates                        Setup (SS)  Hold      Layers changed  Decision
=====  ===================================  ==========  ========  ==============  =============
M1     ``eco_net_11_Y``, INV, INV, OAI21    +23.2 ps    +14.8 ps  M1 to M4        replaced
M2     as M1, with the group's BUFx2 after  -5.3 ps     \-        M1 to M4        dropped
       the OAI21
M3     ``eco_net_10_Y``, INV, INV, OAI21    +43.0 ps    +14.8 ps  M1 to M3        kept
=====  ===================================  ==========  ========  ==============  =============

In M1 the OAI21x1 drove the strobe's 17 loads at 258 ps of slew, and the
worst path ran through it (``u_outq.macro_head_tag[2]`` to
``u_outq.queue_count[6]``, release 1.1's stage figure being +43.0 ps). The
BUFx2 of M2 was slower still on the same load (82 ps). The review of the
patch (Macoma-IXE Design Review, section 7, F6) proposed the cut at the
strobe driver's single-load input, which keeps the driver's own x2 output
on the 17 loads. M3 takes it: the worst path is again release 1.1's, and
neither V3 nor M4 changes. The lines below are from
``build/release_1_2/ixe_engine/metal/layers.txt``::

    net                                layers before                layers after
    _13100_                            M1 V1 M2 V2 M3               M1 V1 M2 V2 M3
    eco_net_10_Y                       M1 V1 M2                     M1 V1 M2 V2 M3
    eco_net_5_Y                        M1 V1 M2 V2 M3               M1 V1 M2 V2 M3
    metal_eco_net_10_Y_old             -                            M1 V1 M2 V2 M3
    metal_net_0                        -                            M1 V1 M2
    metal_net_1                        -                            M1 V1 M2 V2 M3
    spare_g17_tie                      M1 V1 M2 V2 M3               M1 V1 M2 V2 M3
    layers changed  M1 V1 M2 V2 M3
    layers held     V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

The picture ``runs/ixe_engine_metal.png`` (``make picture_metal``) shows the
three used spares in red and the seven nets in green, with the window around
group 17 enlarged below.

4. Cluster
==========

The cluster's netlist and layout are release 1.1's. ``make metal_top``
compares the cluster's copy of the ECO partition's abstract with release
1.1's (``flow/eco/compare_abstracts.py``: 726 blocks, 0 differ), times
release 1.1's routed cluster on the partition's new timing views and
release 1.1's extracted parasitics (worst setup +44.1 ps, worst hold
+12.1 ps, against 10 ps each), and merges the partition's new GDS into the
top's. No repair was needed, so none of the top's spares is used.

Sign-off's frozen check refuses to run when its start equals the final
layout, which is the cluster's case (``frozen.start is the final layout
itself``), so it stands in ``signoff/pending`` as a tool row. ``make
frozen_cluster_eco`` shows the signed-off DEF and netlist to be release
1.1's byte for byte, and fails against release 1.1's functional stage.

5. Partition Sign-off, Run E11
==============================

Run E11 signed off ``signoff/ixe_engine_eco.toml`` with ``--record`` in a
copy of release run R4's build folder (commit ``6a307e0`` for the
configuration), where only release 1.2's stages were new. It took 26
minutes and passed every check::

    PASS  frozen       12 of 12 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 171 s
    PASS  slack        36 of 36 items passed, 287 s
    PASS  mutants      2 of 2 items passed, 1583 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS ixe_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change of ports, pins, pin order, outline,
placement or base layers, and none on V3, M4, V4, M5, V5 and M6, with 0
cells added, removed, resized or moved and 7 nets routed again. Its
mutant draws caught 30 of 30 (all) and 17 of 20 (control), as release
1.1's.

==============================  ==================  ==================
Figure                          Release 1.1 (R4)    Release 1.2 (E11)
==============================  ==================  ==================
Setup slack at SS               +48.6 ps            +48.6 ps
Hold slack at FF                +14.7 ps            +14.7 ps
Clock slew at TT                33.1 ps             33.1 ps
Static IR drop                  0.49%               0.49%
Power, sign-off's workload      35.42 mW            35.42 mW
Wire length                     339,648 um          339,686 um
Mutants, all and control        30 of 30, 17 of 20  30 of 30, 17 of 20
Cells after layout              36,641              36,641
==============================  ==================  ==================

6. Run S4
=========

Run S4 is one ``make signoff`` of release 1.2 from a clean checkout of
commit ``e4904d1`` with an empty build folder (``TOOL_THREADS=4
SIGNOFF_JOBS=6``, ``--record``). It rebuilt releases 1.0 and 1.1, the
metal stage, the views of both levels and the cluster's timing on them in
about 30 minutes, then ran the sign-off command at each level, the project
checks and the power runs. Its metal-stage DEF, GDS and netlist equal run
E11's byte for byte, and its release 1.1 DEF, netlists and partition GDS
equal run R4's. Two earlier starts of the same run were stopped by hand:
the first when the cluster's frozen check was seen to refuse an unchanged
layout, the second when sign-off refused two lists of open items
(``tb/pending`` and ``signoff/pending``), which commit ``e4904d1`` merges.

It took 183 min 29 s and exited with status 1, because the cluster's
verdict is not SIGNOFF PASS. The last lines of each level's sign-off::

    PASS  frozen       12 of 12 items passed, 152 s
    PASS  mutants      2 of 2 items passed, 1535 s
    SIGNOFF PASS ixe_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    OPEN  frozen       0 of 1 items passed, 74 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    PASS  drc          3 of 3 items passed, 4863 s
    PASS  ir           2 of 2 items passed, 5599 s
    PASS  routing      6 of 6 items passed, 7417 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN macoma_ixe_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The cluster's frozen check refuses its start, release 1.1's final DEF,
because the signed-off DEF is the same file content. ``make
frozen_cluster_eco`` passed in S4 (DEF and netlist equal release 1.1's)
and stands in for it. The partition's goals held: 0 cells added, removed,
resized or moved, 7 nets routed again, ``thread_end_idle_cycles`` 4, setup
+48.6 ps and hold +14.7 ps. The cluster's goals held with +44.6 ps and
+12.0 ps. The project checks and power runs passed::

    SCAN SHIFT PASS     (partition, 4 chains; cluster, 32 chains)
    XCHECK PASS         (RTL and netlists of both levels)
    corner mode   setup_ps   hold_ps  crossing_setup_ps  crossing_hold_ps
    FF  func       274.4      12.1     347.5      13.5  PASS
    SS  func        39.1      33.8      68.1      47.9  PASS
    PASS SLVT share 2.4% of the 330627 cells of macoma_ixe, limit 32%
    PASS idle/full 6.24% (at most 15%)
    PASS partial/full 17.94% (at most 30%)

==============================  ==================  ==================
Figure                          Release 1.1 (R4)    Release 1.2 (S4)
==============================  ==================  ==================
Partition setup, hold           +48.6, +14.7 ps     +48.6, +14.7 ps
Cluster setup, hold             +44.6, +12.0 ps     +44.6, +12.0 ps
Flat setup (SS), hold (FF)      +37.6, +12.1 ps     +39.1, +12.1 ps
Clock slew at TT                33.1, 33.6 ps       33.1, 33.6 ps
Static IR, partition, cluster   0.49%, 1.55%        0.49%, 1.55%
Full-load power                 127.86 mW           127.86 mW
Idle and partial ratios         6.24%, 17.94%       6.24%, 17.94%
Mutants, partition              30 of 30, 17 of 20  30 of 30, 17 of 20
Mutants, cluster                27 of 30, 18 of 20  27 of 30, 18 of 20
==============================  ==================  ==================

The cluster's surviving mutants in S4 are 10, 27 and 29 of its draw on
release 1.2's RTL, where R4's were 10, 26 and 28. Survivor 27 inverts a
constant bit of compaction's partial count, and survivor 29 holds fetch's
same-stream term of a candidate entry at 0. Neither has been studied yet.

Beside S4, in its build folder, release 1.1's partition configuration
passed again (``SIGNOFF PASS ixe_engine: 30 passed``, record 18 of 18),
and both of release 1.1's frozen tables, written again from S4's layouts,
equal the committed ones. Release 1.1's cluster configuration was not run.

7. What Was Not Run
===================

No ``make release`` of release 1.2 was made. The cluster cannot pass the
release bars while its configuration keeps the frozen table and the
command refuses to judge an unchanged layout. The timing of the review's
alternative fix A and of F4's trial change were not run, and crosstalk on
the touched nets was not analysed.
