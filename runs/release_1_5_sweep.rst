.. ===========================================================================
.. release_1_5_sweep.rst : short-thread sweep and run S16
.. ===========================================================================

==================================
Release 1.5, Short-thread Sweep
==================================

1. Sweep
========

Sixty seeds of each short mix had shown only three runs above the
write-rate bound of the Macoma-IXE Interface Specification, section 9, at
width 4. ``make rate_sweep`` now runs 1,000 seeds of each short mix under
each feed at width 4 (commit 43c7e68). At that commit, whose RTL is that
of commit 7b7a460, the sweep took 55 min with four runs side by side and
failed 31 of its 14,504 runs, all of them short runs at width 4. Every
other group passed, width 8's short mixes at their bound of 6.

.. code-block:: text

   sustained short mixes at width 4: 1000, worst interval 5, bound 4, failed 4
   sustained short tail mixes at width 4: 1000, worst interval 5, bound 4, failed 8
   sustained tiny mixes at width 4: 1000, worst interval 5, bound 4, failed 1
   timed short mixes at width 4: 1000, worst interval 5, bound 4, failed 4
   timed short tail mixes at width 4: 1000, worst interval 7, bound 4, failed 12
   timed tiny mixes at width 4: 1000, worst interval 5, bound 4, failed 2
   runs failed: 31

2. Traced Losses
================

Each failing run was run again on a scratch copy of the rate testbench that
prints, cycle by cycle, the refill waits, the cycles with
``bank_rd_rsp_ready`` low, the cycles in which the compare issues nothing,
the last compares and the idle write cycles. The 31 runs hold 32 intervals
above the bound, which fall into two kinds (finding R41 of the Macoma-IXE
Design Review, section 12).

In 12 intervals, three thread ends fall within four compares and each
takes a refill wait, so the interval after the third end starts with three
idle cycles. In 10 of them a refusal pair follows: every ready thread reads
one macro of both windows, the response buffer fills with beats for that
macro, ``bank_rd_rsp_ready`` falls for two cycles and the pressure block
stops the compare twice. The 100 to 250 entry mix of seed 764 at a read
latency of 9 cycles is one of them. Relative to the end at cycle 17,775,
the last compares came at -7, -6 and -4, the refill waits at -6, -5 and
-3, and the compare stopped at +6 and +7, which gave idle write cycles at
+1, +2, +4, +13 and +14.

In the other 20 intervals, all at read latencies of 55 to 60 cycles,
several threads start together, and the compare finds no ready thread in
scattered cycles. Each starting stream's first 16 requests are urgent,
while a running stream counts its reads in flight as held and is not, so
for the length of the read latency the running threads live on the beats
that their windows hold. The 100 to 250 entry mix of seed 634 at 59 cycles
is one of them. Threads 0, 2, 7 and 3 started between cycles 5,158 and
5,183, and in the interval from cycle 5,176 to 5,236 no thread but 1, 4,
5 and 6 held beats of both lists. The compare found no ready thread at
+15, +24, +34 and +38, with no refusal and no refill wait in the
interval.

The issue that asked for this sweep reports, on the cluster with one engine
loaded, refusal pairs that repeat every 18 cycles, with up to 16 idle
cycles in one interval. Those cluster runs were not repeated here, and
none of the 31 failing runs of the engine's sweep shows such a chain. One
trial below (a refill debt) did, on the 100 to 250 entry mix of seed 15
at a read latency of 16 cycles with the timed feed.

3. Trials
=========

The trials below were built on scratch copies of the engine's RTL and run
on the sweep's 6,000 short runs at width 4, or first on a screen of 442 of
them (the 31 failing runs, 17 runs that failed the first trial and 400
drawn at random), on which the RTL of commit 7b7a460 fails 31. The screen
favours any change of the dynamics, since it is built from the head's own
failures, so only whole sweeps, compared run for run with the head's,
decide. The head's failures on the same runs are given in brackets. None
of the trials held the bound in every run, and none was kept.

==========================================================  ====================  =======================
Change                                                      Screen (442 runs)     Short runs at width 4
==========================================================  ====================  =======================
Requests alternate the window macro that they fill          not run               35 of the first 3,451
                                                                                  (21), stopped
The same, with at most one refill wait in 8 cycles          not run               22 of the first 2,104
                                                                                  (11), stopped
Running streams with fewer than two beats served first      154                   not run
Urgent also with fewer than two beats held                  10                    not run
First requests urgent only below 8 beats held               2                     8 of the first 2,419
                                                                                  (13), stopped; breaks
                                                                                  Interface Specification
                                                                                  6.1
Urgent picks alternate between starting and running         292                   not run
streams
The fifth, with refill waits owed and paid by any cycle     4                     not run
without a compare, at most one forced in 16 cycles
The fifth, with owed refill waits forced only at thread     31                    not run
ends, at most one in 8 cycles
A start phase for each thread (beat n in macro n plus       6                     29 of the first 3,431
the phase, mod 2), set against the macro that most                                (21), stopped
running threads read
The start phase with refill waits at least 4 cycles         not run               31 of 6,000 (31)
apart, owed ones made after 8 cycles without an end
The same with streams urgent below 12 beats                 not run               27 of 6,000 (31)
==========================================================  ====================  =======================

Section 6.1 of the Macoma-IXE Interface Specification gives every list
with fewer than 16 beats read its next request within 15 requests of other
streams. The bench's twelve runs fail on the trials that keep a starting
stream urgent only below 8 beats held (8 to 10 of 12 runs), so those
trials break it, and so do the two built on the fifth, which were not run
on the bench. They pass on the start phase, with and without the refill
spacing and the higher urgency. At width 8 the start phase's 360 short
runs gave no interval above 5 idle cycles (6 at the head).

The last trial cut the runs whose worst interval reaches 4 idle cycles from
364 to 110, and the failing runs of the 100 to 250 entry and the tail mixes
from 28 to 11, but raised those of the 97 to 136 entry mix from 3 to 16,
where owed refill waits made in a quiet span add to one interval. Its
remaining failures show refusal pairs every 18 cycles: fetch serves the 16
streams in index order, and when the threads hold equal beat counts, four
or five consecutive streams fill the macro that the compare reads. A start
phase set at allocation changes only which streams coincide. No trial was
synthesized or timed.

4. Layout and Sign-off, Runs S16 and S17
========================================

The machine that ran S15 was replaced before the cluster's sign-off of S15
had ended, so that run's build was lost. Run S16 was one ``make signoff
TOOL_THREADS=8 SIGNOFF_JOBS=8`` from a clean clone of commit 661343f with
an empty build folder, started at 06:30. Its RTL and flow are those of
commit 5bb0cd9 and of the head. The partition's layout has the figures of
run S15 to the last digit. The cluster's layout has run S15's figures too
(37,119 cells and 75.02% after the ECO round, which changed 143 cells and
41 nets, and +5.0 ps setup at the ECO stage), and sign-off's timing
reports read +13.6 ps setup at SS and +12.1 ps hold at FF, on the same
paths.

.. image:: macoma_ixe_route.png
   :width: 100%

The routed cluster above was drawn from run S15's layout, whose cells,
wires and figures S16 reproduced at both levels. No picture was drawn from
S16's build.

The partition failed sign-off on one check, rtl (SIGNOFF FAIL, 26 checks
passed). Sign-off proves 8,740 of the partition's 8,771 registers equal to
the RTL and leaves 31 compare points to 64 random runs of 20,000 cycles
(``u_fetch.reserve_low``, ``u_compact.row_new[3]`` and 29 bits of
``u_scatter.done_data``, the completion register's fields that are only
ever loaded with zero, bits 18 to 39, 56 to 59 and 61 to 63). In the
whole run those random runs found 29 differences, all in the first cycle,
on these ``done_data`` bits.

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 3158 s
           fail random: 29 differences from the RTL in 64 random runs of 20000 cycles: done_data[18] in cycle 0, ...
           note: not a full proof: 31 of 27954 compare points rest on 20000 random cycles
   SIGNOFF FAIL ixe_engine (not signed off): 26 passed; failed: rtl

A second whole sign-off of the partition on S16's build (run S17, four
jobs) failed in the same way, with the same 27,954 compare points. The
check run alone, with the logic group, and with the mutants, on the same
build, passed each time, with 28,093 compare points:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 547 s
           note: not a full proof: 31 of 28093 compare points rest on 20000 random cycles

Run S15 had passed this check on a partition netlist with the same figures.
What makes the whole run read 139 compare points fewer was not found. No
configuration of the check was changed, so S16's partition stays
unsigned.

The cluster's sign-off took 3 h 30 min. It passed all 27 of its own
checks and failed the levels check, which reads the partition's report,
so its verdict is SIGNOFF FAIL too. Its figures are setup +13.6 ps at SS,
hold +12.1 ps at FF, clock slew 33.3 ps at TT, a static IR drop of 1.39%
on both nets at full load (1.45% in run S14), 2.42% stacked at 1.25 times
full load with the partition's 0.55%, 283.0 mW of sign-off power and
19,632 cells after synthesis.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 12575 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail ixe_engine: build/signoff/ixe_engine/report.json says FAIL
   SIGNOFF FAIL macoma_ixe (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

S16's ``make signoff`` was stopped by hand after the cluster's sign-off,
in its second run of the project's checks, 5 h 34 min after its start.

The project's checks and ``make power`` were run on S16's build, in a
second clone of the same commit, while the cluster's sign-off ran. Every
figure equals run S15's.

.. code-block:: text

   FF  func       267.0      12.1     343.7      14.0  PASS
   SS  func        13.4      23.1     113.0      38.3  PASS
   PASS flat timing
   PASS SLVT share 3.2% of the 321063 cells of macoma_ixe, limit 32%
   SCAN SHIFT PASS
   SCAN SHIFT PASS
   XCHECK PASS
   XCHECK PASS
   XCHECK PASS
   XCHECK PASS
   PASS idle/full 6.16% (at most 15%)
   PASS partial/full 17.87% (at most 30%)

After these runs, probes of an equivalence target made in a scratch clone
that shared S16's build folder rebuilt the partition's stages from altered
copies of the RTL. The stages were built again from commit 661343f, and
the ECO stage's netlist and GDS are byte-identical to the hand-off views
that S16 wrote, which the cluster's sign-off reads. Every figure above was
read before the probes.

5. Unchecked and Open
=====================

- The write-rate miss of section 1 (R41) is not mended, and no failing
  short run is in ``make rate_cases``.
- No layout of release 1.5 is signed off. S14 passed sign-off at both
  levels but failed flat hold at FF by 0.8 ps, S15's cluster sign-off did
  not finish, and S16's partition failed its rtl check, which also failed
  the cluster's levels check.
- Why the partition's rtl check reads 139 compare points fewer in a whole
  run than alone was not found.
- No trial was synthesized, timed or run on the cluster testbench.
- The cluster-level runs reported with the write-rate miss, with one
  engine loaded, were not repeated.
