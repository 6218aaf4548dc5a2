.. ===========================================================================
.. ixe_engine_pin_access.rst : pin access for the cluster, closed abstract
.. ===========================================================================

=========================================
ixe_engine Pin Access and Closed Abstract
=========================================

1. Cause
========

The first cluster layouts left 69 to 112 routing markers, every one within
0.1 um of a partition's north or south edge and at the same places in each
partition (macoma_ixe First Layout, section 5). There the cluster's router
turned from a partition pin on M5 to M4 or M6. The pins were 0.024 um by
0.084 um and two M5 tracks apart. Each turn therefore put a via inside the
partition within 0.08 um of the partition's own M4 and M5 wires, and
neighbouring pins had a single via position each, so their M4 and M6 pads
met.

The hand-off abstract obstructed only the partition's own shapes. M5 and M6
looked open over the partition, and the free M6 bands could not be told from
the strips, so the cluster rewrote the abstract for itself.

2. Fix
======

The pins keep their edges, order and M5 tracks (all 722 signal pins at the
same x as before) and are drawn deeper. Along the pins of each edge a
routing blockage keeps the partition's M4 and M6 out of a pin access band,
so the partition reaches every pin on M5 from its inner end. The settings
are listed below.

=======================  ================================================
Setting                  Value
=======================  ================================================
Pin shape                M5, 0.024 um wide, 0.5 um deep (was 0.084 um)
Access band depth        0.75 um, inside the 1.08 um core margin
Access band length       outermost pins of the edge plus 0.75 um each side
Layers kept out          M4 and M6
=======================  ================================================

The abstract now closes M1 to M3 over the whole partition, M4 and M5
outside the access bands, and M6 outside the access bands and the three free
bands. On each pin's track M5 is closed again from 0.048 um past the pin's
inner end, where the partition's wire to the pin runs. A count of the routed
DEF found no partition wire on M4 or M6 in the access bands, and on M5 only
the wires that continue a pin on its own track.

The cluster's ``partition_view.tcl`` rewrote the abstract and blocked M4 up
to the edge, which would close the access bands again. It now checks the
abstract (M1 to M5 closed at mid-height, M6 open in the three bands and
closed in the four strips, no supply pin in a band) and copies it.

3. Cluster Route on the New Views
=================================

The cluster was taken from synthesis to routing with ``make route_top`` and
``PARTITION_VIEWS`` at the new hand-off views, in a build folder of its own.
The detailed route closed without a marker.

::

    [INFO DRT-0199]   Number of violations = 2356.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO CLP-0001] Windows of 3 pitches: 0 markers left; solved, without answer, given up: [0, 0, 0]
    The run ends: pass.

The table below compares run 9 of the first cluster layout with this run.
Timing is the stage reports' at SS with ``scan_en`` free, and hold the worst
at FF after routing.

=================================  ==============  ==============
Figure (cluster, routed)           Run 9           New views
=================================  ==============  ==============
Routing markers                    72              0
Global route overflow (adjusted)   673             1,601
Worst setup slack                  +51.3 ps        -20.4 ps
Total negative slack               0               -175.8 ps
Worst hold slack, FF               +10.1 ps        -11.3 ps
Cells (no taps or fillers)         39,900          40,248
=================================  ==============  ==============

The worst setup ends are the port paths from ``u_engine3`` to
``scan_out[14]`` and ``bank_wr_data[985]``, and the worst hold ends are
shift paths between entries of ``u_desc_queue``. They were not examined
further here. The cluster's sign-off checks were not run on this layout.

4. Partition Figures
====================

The partition was rebuilt from the floorplan through the ECO round and the
hand-off views. The ECO round changed 35 cells and routed 11 nets again.
The figures before and after are listed below.

=================================  ==============  ==============
Figure                             Before          After
=================================  ==============  ==============
Cells, taps and fillers aside      33,084          33,059
Utilization with taps and macros   58.12%          58.13%
Setup slack, router's extraction   +132.1 ps       +89.6 ps
Setup slack, sign-off, func SS     +138.8 ps       +101.2 ps
Hold slack, sign-off, func FF      +10.0 ps        +9.9 ps
Router violations                  0               0
=================================  ==============  ==============

The worst setup path now runs from ``u_outq.macro_head_valid`` to
``u_scatter.bank_wr_addr[26]``. The placement changed with the new pins, and
no setup repair was needed.

5. Sign-off
===========

The whole run (``signoff run signoff/ixe_engine.toml -j 4 --record``, 31
minutes) passed every check that applies, after a run of the slack and
electrical checks alone had passed on the same layout.

::

    PASS  slack        36 of 36 items passed, 333 s
    PASS  drc          3 of 3 items passed, 1728 s
            note: 21591 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1768 s
    SIGNOFF PASS ixe_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures of the signed-off layout are listed below.

================================  ==========================================
Figure                            Value
================================  ==========================================
Setup slack, func at SS           +101.2 ps (TNS 0)
Hold slack, func at FF            +9.9 ps
Setup slack, shift at SS          +8,925.2 ps
Cells, taps and fillers aside     33,059 (5,650.6 um2), 58.13% with taps
                                  and macros
Global route overflow (adjusted)  1 track on 1 gcell edge
Router violations                 0
DRC                               no marker in a judged rule, on 49 of the
                                  die's 242 windows
Static IR drop                    0.47% (2.97 mV) against 0.8%
Power, full-load window           34.9 mW (estimate, typical-only SRAM model)
Clock                             238 ps mean latency at SS, 22.6 ps skew,
                                  33.1 ps worst clock-pin slew, 11.6 ps port
                                  skew
================================  ==========================================

6. Not Checked
==============

The cluster's sign-off, flat timing and an ECO round were not run on the
cluster layout of section 3, and its GDS was not merged. DRC of a merged
cluster GDS would be the first check of the access bands against the
cluster's wires, since the cluster's router judges them only against the
abstract.
