.. ===========================================================================
.. release_1_1.rst : release 1.1, the functional ECO and run S2
.. ===========================================================================

=====================================
Release 1.1, Functional ECO
=====================================

1. Change
=========

Release 1.1 fixes two faults of release 1.0 in ``ixe_engine`` (Macoma-IXE
Design Review, section 4, R12 and R13):

- The output queue and the compare relied on a macro's read data staying on
  its output after the cycle that follows the read. The queue now reads a
  waiting head again and offers it only in the cycle after a read, and the
  waiting head counts as an entry of the queue. The compare reads the block
  held in C1 again in the first cycle after a hold.
- A lowered THREAD_LIMIT limited context numbers, not running threads. A
  context is now chosen only while the running threads are fewer than the
  limit.

The testbench's SRAM model now follows the macro's read contract in
two-state runs, and its runs ``test=queue_head``, ``test=compare_hold`` and
``test=limit_lower`` fail on release 1.0's RTL (``tests/cases/bench_*.patch``
take a corrected RTL back to it). The change is taken as a functional ECO on
release 1.0's routed layouts (Macoma-IXE Design Specification, section 11).

2. Release 1.0 Rebuilt
======================

``make base_engine`` and ``make base_cluster`` copy the checkout into
``build/base/tree``, patch the RTL back to release 1.0
(``flow/eco/release_1_0.patch``) and run release 1.0's stages there. From an
empty folder, both levels' DEFs came out byte-identical to those of run R1
(compared with ``cmp`` on the build of commit ``75d4222``'s files used to
develop the ECO, before run S2).

3. Engine Patch
===============

The patch of the engine is found on release 1.0's routed netlist against the
new synthesis (``flow/eco/netlist_patch.py``). Its report from that build is
below.

.. code-block:: text

    endpoints      base 11103  new 11105  changed 1873
    changed D        523
    changed gate     286
    changed macro    1064
    mended pins    889
    moved pins     741
    new cells      2437
    new registers  2

The RTL change is small, but synthesis of the new RTL changes the select
logic of fetch's response buffer, because a compare that reads again blocks
a window macro for writes. Every bit of the four window macros' write data
(1,024 macro inputs) reads that select, and so do the buffer's entry
registers. Most mends move one pin of a release 1.0 mux or inverter to a
copied select net, and the data paths stay. The two new registers are
``u_compare.held`` and ``u_outq.macro_head_fresh``. Both joined the scan
chain of a register on their own clock gate, and chain 2 of the engine has
two more flops.

The first form of the patch took nets as equal when their signatures over
random states agreed. The stage's own check passed it, but sign-off's
equivalence check found 897 registers whose next state differed: terms
behind the response buffer's write enable that random states rarely reach.
Keys now hold each net's inputs as well as its signature. The same check then
failed on the earlier patch (186 endpoints), and the patch built with the
new keys passed it and sign-off's proof.

4. Layout
=========

The functional stage removed 2,461 cells of release 1.0 and added 2,439,
placed with every other cell held, joined the touched nets again and
repaired the new cones on global routes (worst slack before that repair
-1,318 ps by the estimate). The detailed route ended with no violation. Two
repair rounds on the extracted layout followed, mostly hold buffers at scan
inputs, as in release 1.0's own round. The stage reports below are the
router's extraction.

==============================  ===========  ===========  ===========
Figure                          release 1.0  functional   repair
==============================  ===========  ===========  ===========
Cells (no taps or fillers)      34,147       34,929       36,641
Cell area                       5,732.8 um2  5,825.1 um2  5,955.1 um2
Utilization                     58.49%       58.88%       59.44%
Setup at SS, router's RC        +89.6 ps     +43.4 ps     +43.0 ps
==============================  ===========  ===========  ===========

The cluster kept its netlist. Its repair round on the partition's new views
added 16 cells and moved none, with +42.0 ps by the router's extraction.

.. image:: ixe_engine_eco.png
   :width: 100%

The engine after the ECO, from ``make picture_eco``: cells kept from
release 1.0 in grey, cells the ECO added in red (new logic, repair and hold
buffers), spare cells in blue and removed cells in black. The change lies
mostly in fetch's response buffer and window write path (lower left) and
the thread controller (upper right).

5. Spare Cells
==============

23 groups in the engine (253 cells and 23 tie cells) and 34 groups in the
top (374 cells and 34 tie cells, 29 in the north strip) were placed into
free sites, none of them moving a cell of release 1.0. Each group holds two
INVx1, one BUFx2, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1 and an
SDFHx1, with every input on the group's tie-low cell. The spare flops' clock
pins are joined to the nearest register's clock leaf: with the clock pin
open, the layout's checks stop on a register without a clock, and sign-off's
constrained check fails one that no mode clocks.

.. image:: macoma_ixe_eco.png
   :width: 100%

The cluster after the ECO, same colours: the spare groups in the strips.
