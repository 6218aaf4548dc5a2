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
Specification, and the design in the Macoma-IXE Design Specification. Sizes
in this document are estimates until the first layout. The LEF and Liberty
views give the built figures.

2. Hand-off Views
=================

``make handoff`` builds the views of the engine partition from its
signed-off layout (``build/ixe_engine/eco``) and collects them in
``build/ixe_engine/handoff/``. They are listed below. The cluster's own
views are not built yet.

==================  ==========================================  ===================================
View                Files                                       Contents
==================  ==========================================  ===================================
GDS                 ``ixe_engine.gds``                          partition layout with the cell
                                                                layouts merged, macros as empty
                                                                cells
LEF abstract        ``ixe_engine.lef``                          size, pins, M6 supply pins and
                                                                obstructions of M1 to M6, with the
                                                                three M6 bands and the pin access
                                                                bands free
Liberty             ``ixe_engine_{ss,tt,ff}.lib``               timing models at SS (0.63 V,
                                                                100 C), TT (0.7 V, 25 C) and FF
                                                                (0.77 V, 0 C)
Netlist             ``ixe_engine.v``                            final netlist, scan included,
                                                                without taps and fillers
SPEF                ``ixe_engine_{ss,tt,ff}.spef``              extracted parasitics, one file a
                                                                corner
SDC                 ``ixe_engine.func.sdc``,                    constraints of both modes and the
                    ``ixe_engine.shift.sdc``,                   file that both source
                    ``ixe_engine.common.sdc``
==================  ==========================================  ===================================

The partition's signal pins are M5 shapes 0.024 um wide and 0.5 um deep on
M5 tracks, with the bank ports on its south edge and the rest on its north
edge (``clk`` at the middle). Along the pins of each edge the partition
keeps a pin access band free of its own M4 and M6. The band is 0.75 um deep
and reaches 0.75 um past the outermost pins, so that the cluster can turn
from a pin to M4 or M6 inside the partition. The abstract closes M1 to M3 over the whole
partition, M4 and M5 outside the access bands, and M6 outside the access
bands and the three free bands. On the track of each pin, M5 is also closed
from 0.048 um past the pin's inner end, where the partition's own wire to
the pin runs. The cluster can therefore use the abstract as it is.

Each Liberty view is written in a session that loads only its own corner,
from constraints without a driving cell on the inputs, so the clock-to-output
arcs of the fast view are the fast corner's own. ASAP7 has one set of
extraction rules, so the three SPEF files hold the same extraction. The
constraints source the sign-off tools' helper for port budgets and must be
read with it in place.

The SRAM macro has only a typical timing and power model. Figures through the
macros in the Liberty views are therefore estimates. The full-load, partial
and idle power runs and their figures are kept in the run records.

3. Placement
============

The cluster is a rectangle of about 1,730 um by 140 um. Its signal pins are
on the north and south edges, as listed below.

=====  =============================================  =================================================
Edge   Pins                                           Position
=====  =============================================  =================================================
North  ``clk``                                        middle of the edge
North  ``cmd_*``, ``cpl_*``                           beside ``clk``, near the middle
North  ``rst_n``, ``scan_en``, ``scan_in``,           along the edge, as in the LEF
       ``scan_out``
South  ``bank_rd_*``, ``bank_wr_*`` of engine ``e``   below partition ``e``, from about 217e um to
                                                      217e + 209 um from the west edge
=====  =============================================  =================================================

The south edge is meant to lie beside the TSV field, and the north edge
faces toward the channel controller. Each bank pin lies straight below the
partition pin that it serves, and the bank ports come in eight groups of 574
pins, one for each engine. The cluster uses M1 to M7 for signals and M8 and M9
for its power grid. The LEF abstract gives its obstructions.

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
skew at the ``clk`` pin. The insertion delay from ``clk`` to the registers is
in the Liberty views.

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
M7 straps at a 1.8 um pitch over each partition, so a partition's abstract
must keep M7 free of obstructions.

The static drop is budgeted from the bumps at 1.6% in the cluster grid and
0.8% in each partition at full load, which is 3% together at 1.25 times full
load. The chip's drop above the bumps is not part of this budget.

7. Scan
=======

The cluster has 32 scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
balanced within 5%. Every flop is a scan flop. To shift, ``scan_en`` is held
at 1 and ``scan_clk`` is applied to ``clk``. Every clock gate is then open and
every SRAM chip enable is held low. Capture uses ``core_clk`` with ``scan_en``
at 0. The chain lengths follow from the final netlist.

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
