.. ===========================================================================
.. integration.rst : what chip integration needs from the cluster
.. ===========================================================================

================================
Macoma-IXE Integration Notes
================================

1. Design
=========

Macoma-IXE is the sparse-index intersection cluster of the HBM
processing-in-memory base die, in ASAP7 at 850 MHz. It is delivered as one
hard block (``macoma_ixe``) that contains eight engine partitions
(``ixe_engine``), one for each pseudo-channel, and the common top logic. The
die carries four clusters. The cluster talks to the channel controller over
the command and completion streams and to the banks of its eight
pseudo-channels over one read port and one write port for each engine.

The ports, formats and transfer rules are given in the Macoma-IXE Interface
Specification, and the design in the Macoma-IXE Design Specification. This
document describes release 1.5. Its sizes and figures are those of the
layouts of run S16 (commit 661343f, whose RTL and flow are those of commit
5bb0cd9), and the hand-off views are built from these layouts. They are
not signed off: the partition failed sign-off on its rtl check in S16,
and the cluster's sign-off, whose own checks all passed, failed for that
reason.

2. Hand-off Views
=================

``make handoff`` builds the views of both levels from the layouts that
sign-off judges (the ECO stage of each) into ``build/ixe_engine/handoff/`` and
``build/macoma_ixe/handoff/``. The cluster's views are listed below. The
partition's views have the same kinds and names with ``ixe_engine`` in
place of ``macoma_ixe``.

==================  ==========================================  ===================================
View                Files                                       Contents
==================  ==========================================  ===================================
GDS                 ``macoma_ixe.gds``                          cluster layout with the eight
                                                                partitions and the cell layouts
                                                                merged, SRAM macros as empty cells
LEF abstract        ``macoma_ixe.lef``                          size, signal pins with their side
                                                                and layer, VDD and VSS pins made of
                                                                the M8 and M9 straps, obstructions
                                                                of M1 to M7
Liberty             ``macoma_ixe_{ss,tt,ff}.lib``               timing models at SS (0.63 V,
                                                                100 C), TT (0.7 V, 25 C) and FF
                                                                (0.77 V, 0 C)
Netlist             ``macoma_ixe.v``, ``ixe_engine.v``          top netlist and the partition's
                                                                netlist, scan included, without
                                                                taps and fillers
SPEF                ``macoma_ixe_{ss,tt,ff}.spef``,             the top's parasitics, and the
                    ``ixe_engine_{ss,tt,ff}.spef``              partition's, to be read under each
                                                                of the eight instances
SDC                 ``macoma_ixe.func.sdc``,                    constraints of both modes, written
                    ``macoma_ixe.shift.sdc``                    by the timer, port delays as numbers
==================  ==========================================  ===================================

Each view is read back once by the tool that uses it. The timer reads the
netlists, the SPEF files and each mode's SDC, the layout tool reads the
abstract and the timer the three Liberty files, and KLayout reads the GDS.
The read-back fails on a port without a pin or arc, a net with loads but no
wires, or an unconstrained end. The cluster model's port timing is also
compared with flat timing of the same ports at SS and FF
(``port_timing.txt`` in the cluster's hand-off folder). In run S16 the model
lies within 3.5 ps of flat timing at SS and within 2.8 ps at FF.

Each Liberty view is written in a session that loads only its own corner,
from constraints without a driving cell on the inputs, so the clock-to-output
arcs of the fast view are the fast corner's own. The arcs leave out the 5%
OCV derate, while the setup and hold checks include it, so the chip must
derate the models' arcs as it derates cells. ASAP7 has one set of
extraction rules, so the three SPEF files of a level hold the same
extraction. It is made from the DEF as sign-off makes its own.

The SDC files count the port budgets from a named register of the cluster
(``-reference_pin``), the one nearest the mean clock arrival in the
layout that sign-off judges. They source nothing.

The SRAM macro has only a typical timing and power model. Figures through
the macros in the Liberty views are therefore estimates.

3. Placement
============

The cluster is a rectangle of 1,808.028 um by 147.42 um (266,539 um2).
Its 4,791 signal pins are M5 shapes on its north and south edges, as listed
below.

=====  =============================================  =================================================
Edge   Pins                                           Position
=====  =============================================  =================================================
North  ``clk``                                        middle of the edge
North  ``cmd_*``, ``cpl_*``                           beside ``clk``, near the middle
North  ``rst_n``, ``scan_en``, ``scan_in``,           along the edge, as in the LEF
       ``scan_out``
South  ``bank_rd_*``, ``bank_wr_*`` of engine ``e``   below partition ``e``, which spans 0.864 +
                                                      226.8e um to 219.564 + 226.8e um from the
                                                      west edge
=====  =============================================  =================================================

The south edge is meant to lie beside the TSV field, and the north edge
faces toward the channel controller. Each bank pin lies straight below the
partition pin that it serves, and the bank ports come in eight groups of 574
pins, one for each engine. The cluster uses M1 to M7 for signals and M8 and M9
for its power grid. The abstract closes M1 to M7 but for a spacing round
each pin. It leaves M8 and M9 between the supply straps and the via layers
open, so whether the chip may route over the cluster on M8 and M9 is the
chip's choice. The partitions keep three M6 bands free over each of them for
the cluster's own wires.

4. Clock
========

``clk`` enters at the middle of the north edge and is the only clock. It
carries ``core_clk`` in mode ``func`` and ``scan_clk`` in mode ``shift``. The
modes are listed below.

=======  ==========  ========  =============  ===========  =========================
Mode     Clock       Period    Frequency      ``scan_en``  Clock gates
=======  ==========  ========  =============  ===========  =========================
func     core_clk    1.176 ns  850 MHz        0            enabled by activity
shift    scan_clk    10.0 ns   100 MHz        1            all open
=======  ==========  ========  =============  ===========  =========================

The two clocks are never applied together. The cluster was timed with 35 ps
setup and 8 ps hold uncertainty, which must cover the chip clock's jitter and
skew at the ``clk`` pin. The clock tree's figures from the cluster's
sign-off in run S16 are listed below. The mean arrival is taken midway
between the early and late arrival at each register, and it is the point
from which the port budgets count.

=============================================  ==========
Figure                                         Value
=============================================  ==========
Mean arrival at the registers, SS              606.0 ps
Mean arrival at the registers, FF              401.1 ps
Skew at the registers                          51.6 ps
Port registers, largest distance from the      28.4 ps
mean arrival
Clock slew at the registers' pins, worst, TT   33.3 ps
=============================================  ==========

The insertion delay of each level is also in its Liberty views.

5. Reset
========

``rst_n`` is active low. It may be asserted and released at any time relative
to ``clk``, and is synchronized inside the cluster. Its assertion must last at
least 16 ``core_clk`` cycles. It reaches the top logic three cycles after the
pin and the engines after five, and the logic leaves reset with the same
delays after release.

While its logic is in reset, every valid and ready output of a port is low. A
valid output is withdrawn at once, even when its transfer has not been
accepted, so the controller and the banks must accept a valid that falls
without a transfer. The channel controller and the banks are not reset with
the cluster, and they have two duties across a reset:

- The channel controller must send a SYNC beat (bits 63:60 equal to 0xF)
  after every reset before its next packet. The decoder discards every beat
  until it has taken one (Interface Specification, section 5.4).
- The banks must deliver every read response still outstanding from before
  the reset. While ``bank_rd_rsp_ready`` is high and requests are outstanding,
  the next response must come within 64 cycles. Each engine discards
  responses until 64 cycles pass without one, and only then issues new reads
  (Interface Specification, section 6.3).

6. Power Grid
=============

The cluster is fed on M8 and M9 from bumps on a 50 um pitch, with the two
supply nets (VDD and VSS) alternating in a checkerboard. Each bump lands on
the M9 straps under its pad, and stacked vias take the supply down to the
partitions' supply pins. These are M6 straps placed outside the three routing
bands kept free over each partition. The cluster lands on them with its own
M7 straps at a 1.26 um pitch over each partition, so a partition's abstract
must keep M7 free of obstructions. Over the strips and channels the M7
straps lie at a 10.08 um pitch.

The static drop is budgeted from the bumps at 1.6% in the cluster grid and
0.8% in each partition at full load, which is 3% together at 1.25 times full
load. The chip's drop above the bumps is not part of this budget. The drops
that sign-off measured at full load in run S16 are listed below. Static drop scales with the current, so the stacked drop at
1.25 times full load is derived as 1.25 times the sum of the two levels,
from sign-off's unrounded figures.

=========================  =======  =======
Level                      VDD      VSS
=========================  =======  =======
Partition, full load       0.55%    0.55%
Cluster, full load         1.39%    1.39%
Stacked, 1.25 x full load  2.42%    2.42%
Limit                      3%       3%
=========================  =======  =======

Sign-off takes the current from its own power figure, which counts more
SRAM power than the requirement does (section 9), so these drops are
pessimistic.

7. Scan
=======

The cluster has 32 scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
balanced within 5%. Every flop is a scan flop. To shift, ``scan_en`` is held
at 1 and ``scan_clk`` is applied to ``clk``. Every clock gate is then open and
every SRAM chip enable is held low. Capture uses ``core_clk`` with ``scan_en``
at 0. Chain ``i`` runs through a segment of the top and then through chain
``i mod 4`` of partition ``u_engine(i/4)``. Each cluster chain holds 2,410
to 2,412 flops, of which 2,191 or 2,192 are in the partition (run S16). Every scan flop
has only an inverted output, so each chain inverts once per flop
(``make scan_shift`` shifts every chain and checks the bits).

8. Port Budgets
===============

The cluster is closed with the outside delays below. They count from the
mean clock arrival at the cluster's port registers, which the Liberty views
give. The chip must deliver inputs and take outputs within them. The minimum
delay on every port is 0. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and
every output is loaded with 10 fF.

==============================  ==========  ==========  =========================================
Ports                           Input       Output      Reason
==============================  ==========  ==========  =========================================
``bank_rd_*``, ``bank_wr_*``    470 ps      470 ps      banks and TSV field beside the south edge
``cmd_*``, ``cpl_*``            590 ps      590 ps      channel controller across the die
==============================  ==========  ==========  =========================================

``bank_rd_req_ready``, ``bank_wr_ready`` and ``cpl_ready`` act in the cycle
in which they arrive on the output register of their own port. A pipeline
stage that the chip adds on one of these ports must therefore be a full
valid and ready stage, because a register on ready alone would let one
transfer be taken twice. Every other input is registered inside the cluster,
and every valid and data output is driven from a register.

9. Power
========

The cluster's power is measured at SS (0.63 V, 100 C) over the testbench's
runs listed below, from the netlists and extracted parasitics of both
levels. Each SRAM counts 3 mW in the cycles in which its chip enable is high
and nothing otherwise. Figures through the SRAMs rest on the macro's
typical-only model and are estimates.

=========  ==================  ==========  =================
Mode       Testbench run       Total       Share of full load
=========  ==================  ==========  =================
Full load  ``test=workload``   123.98 mW   100%
Partial    ``test=partial``    22.15 mW    17.87%
Idle       ``test=idle``       7.63 mW     6.16%
=========  ==================  ==========  =================

The figures come from ``make power`` on the layouts of run S16. In the
full-load run the SRAMs draw 60.47 mW of the total, the partitions about
15.0 mW each and the top 3.88 mW.

Sign-off's own power check counts every SRAM at 3 mW in every cycle on top
of the macro model's power. In run S16 it read 283.0 mW for the cluster
at full load and 34.88 mW for each partition.
