.. ===========================================================================
.. ixe_engine_core_width4.rst : partition core fixed at compare width 4
.. ===========================================================================

=====================================
ixe_engine Core at Block Width 4
=====================================

1. Run
======

The compare block width was set to 4, the legal value whose cell count lies
nearest the planned 25,000. The core of the first placement had been sized
from the synthesis at width 8, so it was set again from the synthesis at
width 4 (``make synth``, 6 s), and the size is now fixed. The floorplan and
placement were then rerun (``make floorplan place check_floorplan``).

2. Derivation
=============

Synthesis gave 28,015 cells, 8,420 of them registers, with 3.5% SLVT. The
floorplan's start report counts their LEF area, which is the area that
sign-off's utilization uses. The derivation is given below.

==========================  ================================  ==================
Item                        Derivation                        Value
==========================  ================================  ==================
Standard cells              LEF area, start report            4,547.9 um2
Macros                      5 x 33.25 um x 46.8 um            7,780.5 um2
Core area needed            (4,547.9 + 7,780.5) / 0.53        23,261 um2
Core height                 397 rows of 0.27 um               107.19 um
Core width                  4,010 sites of 0.054 um           216.54 um
Die                           core and 1.08 um on every side    218.70 x 109.35 um
==========================  ================================  ==================

For a 2:1 die the core width is twice the core height plus 2.16 um, which
gives a height of 107.31 um. The rows nearest to it were compared below, and
397 rows were kept.

======  ====================  ============  =================
Rows    Core                  Area          Start utilization
======  ====================  ============  =================
396     216.00 x 106.92 um    23,094.7 um2  53.38%
397     216.54 x 107.19 um    23,210.9 um2  53.11%
398     217.08 x 107.46 um    23,327.4 um2  52.85%
======  ====================  ============  =================

A first try took the Liberty area of the netlist (4,354.4 um2, from the
synthesis report less the macros). The floorplan then read 53.92%, because
the LEF outlines of the ASAP7 cells are larger than their Liberty areas, and
the core was derived again from the LEF figure.

3. Results
==========

The figures before and after the change of core are listed below. Timing is
at SS on ideal clocks and placement estimates.

============================  ======================  ======================
Figure                        Width 8, old core       Width 4, new core
============================  ======================  ======================
Die                           222.48 x 111.24 um      218.70 x 109.35 um
Cells after synthesis         32,403                  28,015
Start utilization             53.73%                  53.11%
Cells after placement         34,930                  29,666
Utilization after placement   57.56%                  56.68%
Worst setup slack             +68.7 ps                +130.4 ps
Floorplan and scan check      12 of 12                13 of 13
============================  ======================  ======================

The floorplan check now also holds the core to the fixed size, so a stale
setting or DEF fails it. The scan chains are 2,105 flops each.
