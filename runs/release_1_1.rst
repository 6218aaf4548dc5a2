.. ===========================================================================
.. release_1_1.rst : release 1.1, the functional ECO and its runs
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
  waiting head counts as an entry of the queue. The compare reads the blocks
  of the compare registered at the end of C1 again in the first cycle after
  a hold.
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
new synthesis (``flow/eco/netlist_patch.py``). Its report in run S3, the
same in S2 and R3, is below.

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
inputs, as in release 1.0's own round. The stage reports below come from run S3
(the same in S2 and R3) and use the router's extraction.

==============================  ===========  ===========  ===========
Figure                          release 1.0  functional   repair
==============================  ===========  ===========  ===========
Cells (no taps or fillers)      34,147       34,929       36,641
Cell area                       5,732.8 um2  5,825.1 um2  5,955.1 um2
Utilization                     58.49%       58.88%       59.44%
Setup at SS, router's RC        +89.6 ps     +43.4 ps     +43.0 ps
==============================  ===========  ===========  ===========

The cluster kept its netlist. Its repair round on the partition's new views
moved no cell. It added 16 cells in run S2 (+42.0 ps by the router's
extraction) and 3 in runs S3 and R3 (+42.5 ps), after the spare groups had
moved (section 7).

.. image:: ixe_engine_eco.png
   :width: 100%

The engine after the ECO, from ``make picture_eco``: cells kept from
release 1.0 in grey, cells the ECO added in red (new logic, repair and hold
buffers), spare cells in blue and removed cells in black. The change lies
mostly in fetch's response buffer and window write path (lower left) and
the thread controller (upper right).

5. Spare Cells
==============

23 groups in the engine (253 cells, 23 of them tie cells) and 34 groups in
the top (374 cells, 34 of them tie cells) were placed into free sites, none
of them moving a cell of release 1.0. In run S2, 29 of the top's groups
stood in the north strip and 5 in the south strip. Each group holds two
INVx1, one BUFx2, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1 and an
SDFHx1, with every input but the flop's clock on the group's tie-low cell.
The spare flops' clock pins are joined to a clock leaf. With the clock pin
open, the layout's checks stop on a register without a clock, and sign-off's
constrained check fails one that no mode clocks. Each takes the nearest
register's leaf. In run S2 this failed the cluster's clock slew (section 6),
because some of the top's groups stood far from any register. Since commit
``a5a7f19`` the top's groups are shared out over its registers (section 7),
and in run S3 all 34 stand in the north strip.

.. image:: macoma_ixe_eco.png
   :width: 100%

The cluster after the ECO, same colours, from ``make picture_eco`` on the
layout of commit ``a5a7f19``: the spare groups beside the top's registers
in the strips.

6. Run S2
=========

Run S2 is one ``make signoff`` from a fresh clone of commit ``75d4222``,
with an empty build folder, on this machine:

.. code-block:: text

    make signoff TOOL_THREADS=6 SIGNOFF_JOBS=8

It rebuilt release 1.0's layouts, ran both levels' ECO stages, wrote and
read back the views, ran sign-off with ``--record`` at each level, then the
project's checks and the power runs. It took 162 min 50 s and ended with
make's error status 2, because the cluster's sign-off failed and because the
cluster's hand-off views were never built (section 9). The verdicts are
below.

.. code-block:: text

    SIGNOFF PASS ixe_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  clocks       8 of 10 items passed, 4895 s
            fail slew/func/TT: 93.605 ps (at most 60), spare_g23_flop_0/CLK; 30 of 7068 pins over
            fail slew/shift/TT: 93.605 ps (at most 60), spare_g23_flop_0/CLK; 30 of 7068 pins over
    SIGNOFF FAIL macoma_ixe (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record

Every project check passed: scan shift through the engine's 4 and the
cluster's 32 chains, the four-state checks on RTL and netlists, flat timing
(SS +37.3 ps setup, FF +12.1 ps hold), the SLVT share (2.4%) and
utilization (59.44% and 75.01%). Sign-off's figures of run S2 are listed
below.

==============================  ==================  ==================
Figure (sign-off's)             ixe_engine          macoma_ixe
==============================  ==================  ==================
Setup at SS                     +48.6 ps            +42.6 ps
Hold at FF                      +14.7 ps            +11.7 ps
Static IR                       0.49%               1.55%
Cells after synthesis           27,887              19,269
Frozen: added, removed          4,972, 2,478        390, 0
Frozen: resized, moved          1,470, 439          0, 0
Nets rerouted                   14,144              209
Mutants, all and control        30 of 30, 17 of 20  26 of 30, 18 of 20
Throughput (test=workload)      977.1               977.1
==============================  ==================  ==================

The power runs gave 127.90 mW at full load, 6.26% idle and 17.97% partial
load. The full-load window runs from 400.4 ns to 9,928.4 ns, where run S1's
ended at 9,930.7 ns (record Macoma-IXE Power Runs, section 8).

The engine's release bars were tried on S2's build folder with
``signoff run signoff/ixe_engine.toml --release`` after S2 had recorded its
figures: SIGNOFF PASS, 30 passed, the record check 18 of 18.

``make equivalence_eco`` proved the engine's repair-stage netlist, scan held
off, equivalent to release 1.1's RTL, and ``make equivalence_eco_fault``
found release 1.0's layout not equivalent. ``make netlist_check_fault``
failed the ECO's own check on release 1.0's layout (1,885 endpoints
differing, 2 missing). These ran on a build of the same layout files as
S2's, whose engine DEF equals S2's.

7. After Run S2
===============

The cluster's clock-slew failure is at its spare flops: each was joined to
the leaf of the nearest register. Commit ``874cb9e`` joined the top's spare
flops to the leaf whose clock buffer is nearest instead. The engine kept
its rule, and its DEF stayed equal to S2's. On a build of that commit's
files, a sign-off run of the cluster with ``--only
clocks,frozen,equiv,electrical,slack,placement,structure`` passed all but
clocks, which failed again:

.. code-block:: text

    FAIL  clocks       8 of 10 items passed, 4095 s
            fail slew/func/TT: 97.847 ps (at most 60), spare_g23_flop_0/CLK; 29 of 7068 pins over

So the leaf's choice alone is not the cause, and the change was taken back.
A timing run at TT on S2's own layout and parasitics, which gave the
same slews as sign-off within 0.1 ps, showed the cause. The 30 pins over the
limit are those of the spare flops and of the registers on the same leaves,
and those leaves carried 120 um to 180 um of wire out to a spare flop. The
top's groups had been shared out over all its logic, and its strips also
hold long repeater chains, so several groups stood far from any register.

Commit ``a5a7f19`` shares the top's groups out over its registers alone. The
engine keeps its rule, and its DEFs and both frozen tables stay equal to
S2's. The longest leaf wire that carries a spare flop is now 60 um, and the
same TT run gave 33.6 ps for the worst register clock pin of the new
layout, on the flow's extraction. Sign-off in run S3 measured the same
33.6 ps (section 9).

The distances below were read from the routed databases by a scratch
script, which is not part of the repository. The slews are sign-off's.

=============================  ==========  ==========
Figure                         run S2      run S3
=============================  ==========  ==========
Spare flop to leaf driver      170.2 um    47.6 um
Longest leaf with a spare      179.8 um    60.4 um
Worst register clock slew, TT  93.6 ps     33.6 ps
=============================  ==========  ==========

The cluster's mutant draw caught 26 of 30 in run S2, below the 28 of run
R2. Section 8 follows up its survivors.

8. Mutant Survivors of Run S2
=============================

Survivor 6 inverts ``~queue_idle`` in the output queue's write condition. A
row that waits in the staging FIFO while the queue is empty, as at a thread
end, is then written into the macro and read back, and a backlog takes new
rows only once the FIFO is full. On the output queue of release 1.0 this
cost the write port 53 idle cycles across the three thread ends that the
check of ``test=stall`` measures. The output queue of release 1.1 offers a
macro head only in the cycle after its read and reads a waiting head again,
and the mutant's cost fell to 12 cycles, equal to the bound, which passed.
Four of the eight dense threads still run until the fifth end, so the rule
of the Interface Specification (section 9) covers four ends. The check now
runs to the fifth end with a bound of 16. The design shows 10 idle cycles on
every engine and the mutant 20:

.. code-block:: text

    BENCH FAIL: cycle 5093: engine 1 left its ready write port idle for 20 cycles across 4 thread ends, at most 16

The change is kept as ``tests/cases/bench_outq_write_idle.patch``.

Survivor 26 writes 1 instead of 0 to a context's partial-row count when its
thread ends. The count is cleared again when the next thread of that
context starts, and no compare of the context reaches compaction in
between, because the context is freed only after its completion, which
follows the thread's last row. The value is never read, so no output
changes, and every run gives the design's figures with it.

Survivor 28 lets a buffered read beat pass an older beat of its own stream
that waits for its window macro. From the older beat's second cycle in the
buffer its macro is blocked for new compares until the beat is written, so
no compare reads the missing beat. The results stay exact. What changes is
the timing of ``bank_rd_rsp_ready`` and of later compares (the workload
figure falls to 976.1), which the Interface Specification leaves free.

Survivor 10 holds the scatter clock enable open and costs power only. It
breaks the clock-gating rule (Macoma-IXE Design Specification, section 5.2),
which no port shows. An assertion at the end of ``ixe_engine`` now checks
the rule, and a copy of the RTL with this very fault fails all twelve runs
on it (``tests/cases/bench_scatter_gate_open.patch``). Sign-off builds its
mutants without assertions, so the mutant still survives there. Control
survivor 95 inverts ``done_valid`` in the scatter's busy term, a clock
enable again. Control survivor 103 inverts bit 5 of the drain's quiet
counter in the cycles in which the response port was not ready. Within a
drain these fall only just after a reset. Every run gives the design's
figures with it, and the drain checks pass.

The sign-off runs below were made with ``--only`` and their own output
folders. The column "After" is from commit ``b3ea9bc``, which holds S2's RTL
and the stall run's new bound.

==============================  ==================  ==================
Run                             Before (S2)         After
==============================  ==================  ==================
Cluster mutants, all            26 of 30            27 of 30
Cluster mutants, control        18 of 20            18 of 20
Cluster bench                   15 of 15            15 of 15
Engine mutants, all             30 of 30            30 of 30
Engine mutants, control         17 of 20            17 of 20
Engine bench                    15 of 15            15 of 15
Throughput (test=workload)      977.1               977.1
==============================  ==================  ==================

At that commit the twelve runs also pass in the simulator outside sign-off,
with the same figures. The draw "all" stays below its 28 of 30, because
survivors 26 and 28 change nothing that the Interface Specification
constrains and survivor 10 is seen only by the assertion, which mutant runs
leave out. The release run R3, with both changes, drew the same 30 and 20
mutants as S3 and caught survivor 6 (section 10). A comparison of mutated
netlists made before R3 had shown the assertion moving the draw by one
mutant (the message of commit ``c3023de`` says so). R3's draw shows that it
does not. The engine's control survivors were examined after run R3 had
started, each applied as an edit to a copy of the RTL and run through all
twelve runs in Verilator, with and without random initial values:

- Survivor 97 lets fetch's occupancy count move during reset. The count is
  read only together with a stream's request flag, which reset clears, and
  the start that sets the flag again clears the count. A shadow copy of the
  design's count never differed from the mutant's while the flag was set.
- Survivor 100 sends every kept response beat through the response buffer
  instead of straight to its window. Results stay exact. The workload figure
  falls to 975.4, reads outstanding reach 63 of 64 and the stall run shows
  14 idle write cycles across four thread ends (design 10, bound 16). Two
  single ends then cost four cycles each, which section 9 of the Interface
  Specification allows. Timing and power change, and no stated rule breaks.
- Survivor 102 drops the inactive-thread term of a buffered beat's dead
  flag. A buffered beat keeps its thread's reads in flight, so the thread
  cannot go inactive while the beat waits, and no run saw such an entry.

None of the three changes anything that the Interface Specification
constrains at the ports, and none has a test.

9. Run S3
=========

Run S3 is one ``make signoff`` from a fresh clone of commit ``a5a7f19``,
with an empty build folder, while other work used the rest of the machine:

.. code-block:: text

    make signoff TOOL_THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_RUN=--record

Both levels signed off, and every project check and power run passed. The
verdicts are from the run's log and the item line from sign-off's report:

.. code-block:: text

    SIGNOFF PASS ixe_engine: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  clocks       10 of 10 items passed, 5637 s
            slew/func/TT: 33.603 ps (at most 60), u_desc_queue.g_engine[2].entry[2][137]$_DFFE_PP_/CLK; 0 of 7068 pins over
    SIGNOFF PASS macoma_ixe: 30 passed; not applicable: antenna, rebuilt, faults, record

The run took 174 min 2 s and still exited with an error. The rules of the
cluster's hand-off views named the cluster's build folder before the
Makefile set it, and make expands a rule's prerequisites as it reads the
rule. They asked for ``/repair/macoma_ixe.gds``, so the cluster's views
were never built:

.. code-block:: text

    make[1]: *** No rule to make target '/repair/macoma_ixe.gds', needed by 'build/macoma_ixe/handoff/macoma_ixe.gds'.  Stop.

Run S2's log holds the same line, unseen behind its failed sign-off. Commit
``fde10fe`` sets both level folders at the top of the Makefile. On S3's
build folder, ``make handoff_cluster`` at that commit then wrote the
cluster's views and read them back (netlist, parasitics, constraints,
abstract, the three timing models and the GDS all passed), and the model's
port timing lay within 3.5 ps of flat timing at SS and 2.6 ps at FF.

The figures below are sign-off's, beside run S2's.

==============================  ==================  ==================
Figure (sign-off's)             ixe_engine          macoma_ixe
==============================  ==================  ==================
Setup at SS                     +48.6 ps            +44.6 ps (S2 +42.6)
Hold at FF                      +14.7 ps            +12.0 ps (S2 +11.7)
Clock slew at TT                33.1 ps             33.6 ps (S2 93.6)
Static IR                       0.49%               1.55%
Frozen: added, removed          4,972, 2,478        377, 0
Frozen: resized, moved          1,470, 439          0, 0
Nets rerouted                   14,144              225
Mutants, all and control        30 of 30, 17 of 20  26 of 30, 18 of 20
Throughput (test=workload)      977.1               977.1
==============================  ==================  ==================

The engine's figures and layout equal S2's. The cluster's added cells are
its 374 spare cells and three of the repair round. Flat timing gave +37.6 ps
of setup at SS and +12.1 ps of hold at FF, the SLVT share was 2.4% of
330,627 cells, and the power runs gave 127.86 mW at full load, 6.24% idle
and 17.94% partial load. S3 recorded its figures in ``runs/signoff.csv``.

S3's checkout holds neither the stall run's longer bound nor the gating
assertion (section 8), so its cluster draw caught 26 of 30 as in S2.

10. Run R3
==========

The first try of the release run (R3a) was started from a fresh clone of
commit ``c3023de``, which adds the gating assertion and the stall run's
bound to S3's files, while S3 was still running. Its
engine passed the release bars (30 checks, the record check 18 of 18
against S2's figures). Ten minutes into its cluster sign-off the kernel
stopped it for memory, with its sign-off process at 22 GB beside S3's at
15 GB:

.. code-block:: text

    Out of memory: Killed process 1636 (python3) total-vm:27840668kB, anon-rss:23248360kB

R3 was then started again from a fresh clone of commit ``cc70855`` with an
empty build folder. So that its cluster sign-off would not overlap S3's,
the shell of its sign-off recipe was stopped from 23:51 to 00:11, while its
engine sign-off ran on and ended at about 00:10.

.. code-block:: text

    make release TOOL_THREADS=4 SIGNOFF_JOBS=6

Both levels passed the release bars, with the figures of S3 (section 9).
The verdicts are from the run's log and the item line from sign-off's
report:

.. code-block:: text

    SIGNOFF PASS ixe_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 1138 s
            all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS macoma_ixe: 31 passed; not applicable: antenna, rebuilt, faults

The cluster's draw caught 27 of 30, with survivors 10, 26 and 28 (section
8), and the control draw 18 of 20. The engine's caught 30 of 30 and 17 of
20. The record check compared each level's figures with those committed at
``cc70855``, which are S2's, and all lay within the check's tolerance (2%
of each figure, and 2% of the clock period for the slacks).

R3 exited with the same error from the cluster's hand-off rule as S3,
because ``cc70855`` precedes the Makefile's fix. While R3's cluster
sign-off was finishing its IR and routing checks, on its own copies of the
layout, ``make handoff_cluster`` at commit ``c958acd`` in a second clone
that shares R3's build folder wrote the cluster's views and read them back,
all passing. They equal S3's byte for byte (GDS, abstract and netlist
compared by checksum). That make also wrote release 1.0's and the engine's
GDS again from their unchanged DEFs, with the same content.
Every project check and power run of R3 passed, with S3's figures: scan
shift through 4 and 32 chains, the four-state checks, flat timing (+37.6 ps
setup at SS, +12.1 ps hold at FF), the SLVT share (2.4%), utilization, and
power of 127.86 mW at full load, 6.24% idle and 17.94% partial load. R3
took 193 min 25 s from its start to its exit, the pause included, and exited
2 from the hand-off rule alone.

11. Run R4
==========

R4 is the release run of release 1.1: one ``make release`` from a fresh
clone of commit ``ec0ec2f``, which holds the Makefile's fix of the hand-off
rule, with an empty build folder. One run of the landing checks and the short
simulator, synthesis and placement runs of the review (Macoma-IXE Design
Review, section 5) shared the machine with it, and no other sign-off ran.

.. code-block:: text

    make release TOOL_THREADS=4 SIGNOFF_JOBS=6

It rebuilt release 1.0's layouts, ran both levels' ECO stages, wrote the
hand-off views of both levels and read them back, checked that the
committed frozen tables equal those of the new layouts, ran sign-off at the
release bars at each level, then the project's checks and the power runs.
It took 199 min 24 s and exited 0. The verdicts and the hand-off lines are
from the run's log, the mutant lines from sign-off's report:

.. code-block:: text

    PASS abstract macoma_ixe.lef: BLOCK 1808.028 x 147.42 um, 4791 ports, 0 without a pin , 0 pins beyond the ports, pins by layer and side: {M5 south} 4592 {M5 north} 199
    PASS model macoma_ixe_ss.lib: 4791 ports, 0 without a pin , 0 without their check or arc , 2 without a path in the netlist's timing either {cpl_data[56]} scan_en
    PASS layout macoma_ixe.gds: top macoma_ixe, 1808.028 x 147.420 um, 187 cells below it
    PASS frozen table of ixe_engine is current
    PASS frozen table of macoma_ixe is current
    SIGNOFF PASS ixe_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    PASS  routing      6 of 6 items passed, 8340 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS macoma_ixe: 31 passed; not applicable: antenna, rebuilt, faults
    PASS idle/full 6.24% (at most 15%)
    PASS partial/full 17.94% (at most 30%)

Every figure but the cluster's mutant draw equals run S3's (S3's checkout
held the older stall bound, and its draw caught 26 of 30), and the record
check compared both levels with S3's recorded figures. Both levels' DEF and
GDS equal S3's byte for byte, and the cluster's hand-off views (GDS,
abstract, netlists, Liberty and SDC) equal those made from R3's build. The
project's checks gave scan shift through the engine's 4 and the cluster's 32
chains with no wrong bit, the four-state checks with every control output
known after reset, flat timing of +37.6 ps setup at SS and +12.1 ps hold at
FF, the SLVT share of 2.4% and both utilizations. The cluster's mutant draws
caught 27 of 30 (survivors 10, 26 and 28, section 8) and 18 of 20, the
engine's 30 of 30 and 17 of 20.

The figures of both levels at the release are listed below.

==============================  ==================  ==================
Figure (sign-off's, run R4)     ixe_engine          macoma_ixe
==============================  ==================  ==================
Setup at SS                     +48.6 ps            +44.6 ps
Hold at FF                      +14.7 ps            +12.0 ps
Clock slew at TT                33.1 ps             33.6 ps
Static IR, VDD and VSS          0.49%, 0.49%        1.55%, 1.55%
Frozen: added, removed          4,972, 2,478        377, 0
Frozen: resized, moved          1,470, 439          0, 0
Nets rerouted                   14,144              225
Mutants, all and control        30 of 30, 17 of 20  27 of 30, 18 of 20
==============================  ==================  ==================

The review of release 1.1's changes, made while R4 ran, found one fault of
the design (Macoma-IXE Design Review, section 5, R14). Release 1.1 breaks
the write-rate rule of the Macoma-IXE Interface Specification, section 9,
for dense threads whose last row is padded, and R4's testbench does not
reach that case. It is open in release 1.1.
