.. ===========================================================================
.. power.rst : full, partial and idle power and the two ratios
.. ===========================================================================

=====================================
Macoma-IXE Power Runs
=====================================

1. Runs
=======

The three power runs of ``make power`` come from the cluster testbench
(``+test=workload``, ``+test=partial`` and ``+test=idle``). Each is simulated
twice on the netlists of both levels. The first run goes to the end and gives
the bench's verdict and its ``FIGURE window_start_ns`` and
``FIGURE window_end_ns`` lines. The second records the activity of the
cluster from the window's start and stops at its end. The activity is copied
from the nets onto the cell pins, and the timer reports cell power at SS
(0.63 V, 100 C). Each SRAM counts 3 mW in every cycle in which its ``ce_in``
is high, taken from the enable's duty over the window. The macro's own
Liberty power is left out.

The inputs of the run recorded here are listed below.

=====================  ==============================================================
Input                  Source
=====================  ==============================================================
Partition netlist      ``build/ixe_engine/final/ixe_engine.v``, routed, with its
                       clock tree (``BLOCK_WIDTH`` 4)
Partition wires        ``build/ixe_engine/final/ixe_engine.spef``, extracted, read
                       under each of the eight engine instances
Cluster netlist        ``build/macoma_ixe/place/macoma_ixe.v``, placed, no clock tree
Cluster wires          estimated from the cluster placement
Clock port net         added as C V\ :sup:`2` f, 1,750.7 fF at 0.63 V and 850 MHz
=====================  ==============================================================

All 1,248,634 pins took their activity from the file (the report gives
``unannotated 0``), and 1,259 drivers had no wires after both SPEF files were
read. The bench passed all three runs on the netlists.

2. Results
==========

The figures of the three runs are listed below, in mW.

==========  ===================  ======  ========  =========  =======  ======  ======  =======
Run         Window (ns)          Cycles  Internal  Switching  Leakage  Cells   SRAMs   Total
==========  ===================  ======  ========  =========  =======  ======  ======  =======
workload    400.4 to 9,930.7     8,104   34.628    29.414     2.220    66.262  59.097  125.359
partial     400.4 to 9,928.4     8,102   6.437     5.425      2.663    14.526  7.407   21.933
idle        117.0 to 9,689.7     8,140   2.343     2.025      2.727    7.095   0.000   7.095
==========  ===================  ======  ========  =========  =======  ======  ======  =======

Both budgets are met, as the table below shows.

==============  ========  =======  =======
Ratio           Measured  Limit    Result
==============  ========  =======  =======
idle / full     5.66%     15%      pass
partial / full  17.50%    30%      pass
==============  ========  =======  =======

At full load the 40 macros were enabled in 159,641 of 324,160 macro-cycles,
about 2.5 macros an engine in each cycle, against the plan's estimate of
three. In the partial run only engine 0's macros were enabled, and in the
idle run none. Leakage is the largest part of the idle figure.

3. Partition Wires
==================

The first power runs read the technology and cell LEF files before the
netlists. With a layout database behind the linked netlist, ``read_spef
-path`` annotated none of the partition's nets, and the parasitic report
showed 295,064 drivers without wires where it now shows 1,259. The power
script now links from Liberty alone. The figures before and after the fix
are compared below, on the same partition netlist and windows.

================  ===================  ===================
Figure            Partition unwired    Partition wired
================  ===================  ===================
Full load         114.111 mW           125.359 mW
Partial load      21.553 mW (18.89%)   21.933 mW (17.50%)
Idle              6.716 mW (5.89%)     7.095 mW (5.66%)
================  ===================  ===================

The wires add about 11 mW of switching at full load, so both ratios fell.

4. Fault Case
=============

``make power_fault`` repeats the idle power run with
``tests/cases/power_enables_stuck.tcl``, which holds every clock gate enable
and every SRAM chip enable high after the activity is read. The target passes
only when the idle budget then fails. The lines of its summary are given
below.

::

    run                 window ns  cycles  internal switching  leakage    cells     SRAM    total   mW
    idle          117.0-   9689.7    8140    47.741    17.355    2.581   67.676  120.000  187.676

    FAIL idle/full 149.71% (at most 15%)
    PASS the idle budget fails with every enable stuck high

The open clock gates alone raise the idle cell power from 7.1 mW to 67.7 mW,
54% of the full-load figure, so the budget fails without the SRAMs as well.

5. Estimates and Gaps
=====================

The figures are estimates in these ways:

- The cluster netlist is the placed one. Its clock tree and routed wires are
  missing, and its wires are estimated from the placement. The cluster's
  route stage was still running and was not used.
- The macro has a typical view only, so its pin loads are not those of SS.
- The simulation has no delays, so glitches are not counted.

The earlier runs of the target failed on the bench's ``COMPARE_COUNT``
checks, because the model still counted blocks of eight after the compare
width was set to 4. They passed once the model followed the design, and the
figures above come from passing runs. The sign-off command's own power check
was not run, and its figure is not compared here.

6. Run on the Signed-off Layouts
================================

``make power`` was run again on the ECO stages of run C14 (cluster) and of
the partition's signed-off layout, with the netlists and the router's own
extraction of both levels, so the first estimate of section 5 does not
apply to it. The figures are listed below, in mW.

==========  ===================  ======  ========  =========  =======  ======  ======  =======
Run         Window (ns)          Cycles  Internal  Switching  Leakage  Cells   SRAMs   Total
==========  ===================  ======  ========  =========  =======  ======  ======  =======
workload    400.4 to 9,930.7     8,104   35.366    30.270     2.423    68.059  59.097  127.156
partial     400.4 to 9,928.4     8,102   7.330     6.177      2.784    16.291  7.407   23.698
idle        117.0 to 9,689.7     8,140   3.255     2.764      2.904    8.922   0.000   8.922
==========  ===================  ======  ========  =========  =======  ======  ======  =======

The idle run reads 7.02% of full load and the partial run 18.64%, both
within their limits (15% and 30%). The SRAMs were enabled in 159,641 of
324,160 macro-cycles of the workload window. Their Liberty power over the
same window, which the requirement leaves out, would have been 97.5 mW.


7. Split by Level and Group
===========================

Each run also splits the cell power by level (the top and each partition
instance ``u_engine0`` to ``u_engine7``) and by group. A cell whose every
output carries the clock counts to the clock tree (clock buffers and clock
gates), any other sequential cell to the registers, and the rest to the
logic. The timer groups its own report in the same way, and the summary
fails when the three sums differ from the timer's groups by more than 0.1%.
The clock port's net is counted to the top's clock tree. Each SRAM counts
3 mW in the cycles in which its ``ce_in`` is high and is counted to its
partition. The summary also gives the mean enable duty of each of the five
SRAM kinds over the eight engines, with the highest engine's duty.

``make power`` was run on copies of the ECO stages of both levels at commit
``55d068b``, with both netlists and the router's extraction of both levels.
Its three totals equal those of section 6 to the last digit. The split of
the full-load run is listed below, in mW.

==========  ==========  =========  ======  ======  =======
Level       Clock tree  Registers  Logic   SRAMs   Total
==========  ==========  =========  ======  ======  =======
top         2.610       0.884      1.269   0.000   4.763
u_engine0   2.852       2.718      2.297   7.374   15.240
u_engine1   2.857       2.743      2.306   7.404   15.310
u_engine2   2.856       2.754      2.382   7.386   15.377
u_engine3   2.851       2.717      2.339   7.425   15.333
u_engine4   2.860       2.790      2.371   7.371   15.392
u_engine5   2.852       2.719      2.267   7.389   15.226
u_engine6   2.848       2.707      2.269   7.347   15.172
u_engine7   2.861       2.751      2.329   7.401   15.342
all         25.447      22.783     19.829  59.097  127.156
==========  ==========  =========  ======  ======  =======

The partial and idle runs are summed by level below, in mW. Each of the
seven idle engines draws the same 0.553 mW in both runs, and the top draws
about 4.5 mW in both, of which 2.6 mW is its clock tree.

=======  ==============  ==========  =========  ======  ======  ======
Run      Level           Clock tree  Registers  Logic   SRAMs   Total
=======  ==============  ==========  =========  ======  ======  ======
partial  top             2.605       0.888      1.013   0.000   4.507
partial  u_engine0       2.861       2.764      2.286   7.407   15.318
partial  u_engine1 to 7  0.342       0.094      0.117   0.000   0.553
idle     top             2.606       0.842      1.048   0.000   4.496
idle     each engine     0.342       0.094      0.117   0.000   0.553
=======  ==============  ==========  =========  ======  ======  ======

The enable duties of the SRAM kinds are listed below, as the mean of the
eight engines with the highest engine in parentheses.

====================  ===============  ===============  =======
SRAM kind             workload         partial          idle
====================  ===============  ===============  =======
Window A, even slots  0.614 (0.630)    0.078 (0.622)    0.000
Window A, odd slots   0.612 (0.637)    0.076 (0.608)    0.000
Window B, even slots  0.619 (0.643)    0.077 (0.620)    0.000
Window B, odd slots   0.618 (0.637)    0.077 (0.619)    0.000
Output queue          0.000            0.000            0.000
====================  ===============  ===============  =======

Both ratios are unchanged, 7.02% idle and 18.64% partial. The four window
macros of an engine are enabled in about 62% of the full-load cycles each,
about 2.5 macros a cycle. The output queue's macro was not enabled in any
window. An entry bypasses the macro while the queue is empty (Macoma-IXE
Design Specification, section 2.4), and the full-load run never backs the
queue up. A probe of the output queues in a scratch copy of the testbench
counted, over the 8,102 cycles of the full-load window, no entry in any
queue, at most one entry in a staging FIFO and no cycle with a write held by
``bank_wr_ready``, which the run keeps high. The queue macro's enabled power
is therefore absent from the full-load figure, and no power run exercises
it. The figures through the SRAMs rest on its typical-only model and are
estimates. ``make power_fault`` now also drops ``u_engine3``'s logic from a
copy of the idle split and passes only when the summary then fails, which it
did with ``FAIL idle: logic adds up to 1.8658 mW by level, the timer reports
1.9827 mW``.

8. Run S1
=========

``make power`` ran as the last step of run S1 (commit ``b1903b8``), on the
ECO stages of both levels, with their netlists and the parasitics extracted
the way sign-off extracts them. The figures are listed below, in mW.

==========  ===================  ======  ========  =========  =======  ======  ======  =======
Run         Window (ns)          Cycles  Internal  Switching  Leakage  Cells   SRAMs   Total
==========  ===================  ======  ========  =========  =======  ======  ======  =======
workload    400.4 to 9,930.7     8,104   35.401    29.431     1.850    66.682  59.097  125.779
partial     400.4 to 9,928.4     8,102   7.271     6.003      2.093    15.367  7.407   22.774
idle        117.0 to 9,689.7     8,140   3.187     2.685      2.156    8.028   0.000   8.028
==========  ===================  ======  ========  =========  =======  ======  ======  =======

The idle run reads 6.38% of full load and the partial run 18.11%, against
15% and 30%. The split of the full-load run by level and group is listed
below, in mW.

==========  ==========  =========  ======  ======  =======
Level       Clock tree  Registers  Logic   SRAMs   Total
==========  ==========  =========  ======  ======  =======
top         2.507       0.797      0.747   0.000   4.052
u_engine0   2.815       2.706      2.262   7.374   15.158
u_engine1   2.820       2.731      2.271   7.404   15.226
u_engine2   2.819       2.742      2.346   7.386   15.293
u_engine3   2.814       2.706      2.303   7.425   15.249
u_engine4   2.823       2.778      2.336   7.371   15.308
u_engine5   2.815       2.707      2.233   7.389   15.144
u_engine6   2.812       2.696      2.236   7.347   15.090
u_engine7   2.824       2.739      2.295   7.401   15.259
all         25.050      22.603     19.029  59.097  125.779
==========  ==========  =========  ======  ======  =======

In the partial and idle runs each idle engine draws 0.554 mW, and the top
3.66 mW (partial) and 3.60 mW (idle), of which 2.50 mW is its clock tree.
The SRAM enable duties equal those of section 7. The top draws less than
on C14's layout (4.05 against 4.76 mW at full load), since it holds 37,122
cells after layout against 52,992. The figures through the SRAMs rest on
its typical-only model and are estimates.

9. Release 1.1, Run S3
======================

``make power`` ran as the last step of run S3 (commit ``a5a7f19``), on the
repair stages of both levels after release 1.1's ECO, with their netlists
and the parasitics extracted the way sign-off extracts them. The testbench
of that commit waits for each SRAM read as the macro's read contract needs,
so the run windows are those of release 1.1. The figures are listed below,
in mW.

==========  ===================  ======  ========  =========  =======  ======  ======  =======
Run         Window (ns)          Cycles  Internal  Switching  Leakage  Cells   SRAMs   Total
==========  ===================  ======  ========  =========  =======  ======  ======  =======
workload    400.4 to 9,928.4     8,102   36.122    30.788     1.743    68.653  59.211  127.864
partial     400.4 to 9,928.4     8,102   7.341     6.212      1.999    15.552  7.392   22.944
idle        117.0 to 9,689.7     8,140   3.200     2.712      2.066    7.979   0.000   7.979
==========  ===================  ======  ========  =========  =======  ======  ======  =======

The idle run reads 6.24% of full load and the partial run 17.94%, against
15% and 30%. The split of the full-load run by level and group is listed
below, in mW.

==========  ==========  =========  ======  ======  =======
Level       Clock tree  Registers  Logic   SRAMs   Total
==========  ==========  =========  ======  ======  =======
top         2.510       0.805      0.750   0.000   4.064
u_engine0   2.840       2.744      2.512   7.404   15.500
u_engine1   2.839       2.721      2.479   7.413   15.453
u_engine2   2.842       2.761      2.521   7.389   15.514
u_engine3   2.841       2.738      2.546   7.392   15.517
u_engine4   2.834       2.712      2.462   7.401   15.409
u_engine5   2.833       2.728      2.523   7.380   15.465
u_engine6   2.836       2.718      2.519   7.410   15.483
u_engine7   2.837       2.726      2.474   7.422   15.459
all         25.213      22.654     20.786  59.211  127.864
==========  ==========  =========  ======  ======  =======

In the partial and idle runs each idle engine draws 0.546 mW, and the top
3.67 mW (partial) and 3.61 mW (idle), of which about 2.5 mW is its clock
tree. The engines' logic draws about 0.25 mW more each than in run S1, from
the ECO's new logic and its repair and hold buffers. The output queue's
macro was again not enabled in any run. The window macros' mean duties lie
within 0.002 of section 7's, and the highest engine's within 0.02. The
figures through the SRAMs rest on the macro's typical-only model and are
estimates.
