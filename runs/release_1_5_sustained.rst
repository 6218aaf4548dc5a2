.. ===========================================================================
.. release_1_5_sustained.rst : write rate under sustained load, runs S11 to S14
.. ===========================================================================

=====================================
Release 1.5, Sustained Write Rate
=====================================

1. Miss
=======

Release 1.4 met the write-rate bound of the Macoma-IXE Interface
Specification, section 9, only while the reserve of its start-up fill
lasted. Under a load that keeps eight threads running and sends a
descriptor at every completion, the engine never goes idle, the fill never
runs again, and the reserve ran out. The sustained runs that commits
7d95d18 and eacefcc added to ``tests/rate`` show it on the RTL of commit
39e5bb5 (release 1.4's RTL), at block width 4:

- lists of 1,001 entries at a read latency of 32 cycles: first above the
  bound at cycle 30,353 (5 idle write cycles), 68 idle cycles in one
  interval at cycle 54,613;
- 32 mixes of uniform lengths: 4 above the bound (seeds 3, 7, 17 and 29),
  worst 17 idle cycles;
- 32 mixes of lengths 1 to 4 more than a multiple of 8: 20 above the
  bound, worst 36 idle cycles (seed 19 at cycle 9,515).

No sustained run broke the bound at width 8. Results, counts and
completions stayed exact throughout.

2. Causes and Fixes
===================

The causes were found in single runs of one engine on scratch copies of
the RTL, with a trace of every write-port, compare and response cycle.
They are findings R33 to R35 of the Macoma-IXE Design Review, section 11,
and their RTL is that of commit 7320da9:

- A last beat with one block and a refused response each cost the reserve
  a beat, and nothing restored it (R33). Fetch now counts the beats present
  in the windows of running threads, and at width 4 a thread end with
  fewer than 48 present and at least five threads holding data makes the
  compare wait one cycle.
- Threads that ran in step read one macro of each window for 16 cycles at
  a time, the response buffer filled with beats for that macro, and every
  ready thread was blocked for two cycles in 18 (R34). Within each of the
  scheduler's groups, a thread whose next list A read is in the other
  macro than the last compare's now goes first.
- Plain round robin gave a thread whose windows had run dry no way to catch
  up (R35). At width 4, streams with fewer than 8 beats, and each stream's
  first 16 requests, are now requested first.

On a copy with the refill alone, a tail mix held 41 to 50 beats
present and still idled the compare for two cycles every 18 cycles, with
eight threads in step, so the reserve alone does not mend the fault. A
first version of the urgent streams without the rule for the first 16
requests failed the testbench's check of the round-robin turn (Interface
Specification, section 6.1) in eight of its twelve runs.

A review pass on commit 7320da9 found R36 to R38. Commit ec25d79 fixes R36:
in a context's first start cycle after power-up its beat counts are
unknown, and the reserve count and the count of threads with data now
leave that context out. Commit 039aab1 limits the alternation to width 4,
since at width 8 it kept threads of short lists in step (R37).

The alternation is close to the preference that commit 2e5a546 removed
because it starved a thread (R31). The case of R31 was rebuilt on a
scratch copy of the rate testbench, as described in the Design Review,
section 11. The new pick passed a ready thread over for at most 25 picks
at width 4 and 15 at width 8, against at most 47 and 22 with release 1.4's
pick. This case is not part of the committed runs.

3. Verification
===============

The figures below come from ``make bench`` and ``make rate_sweep`` at
commit 3af289a, the RTL that run S14 signed off (all twelve bench runs
pass; the sweep's 8,504 runs took 7 min 30 s with four side by side), and
from run S14. Release 1.4's figures are those of its record (Release 1.4,
Write Rate at Thread Ends).

====================================  ====================  ======================
Figure                                Release 1.4           Release 1.5
====================================  ====================  ======================
``compares_per_kcycle``               998.7                 999.1
``thread_end_idle_cycles``            3                     2
``idle_between_ends``                 1                     1
``end_mixes_idle``                    0                     1
``rate_after_port_drop``              0.999                 0.999
``rate_late_after_port_drop``         0.999                 1.000
Random mixes above the bound,         0 of 4,000 (worst 3)  0 of 4,000 (worst 4)
width 4
Random mixes above the bound,         0 of 4,000 (worst 2)  0 of 4,000 (worst 2)
width 8
Sustained runs above the bound,       25 of 66 (worst 68)   0 of 66 (worst 3)
width 4
Sustained runs above the bound,       0 of 66 (worst 4)     0 of 66 (worst 4)
width 8
Short sustained mixes above the       not run               16 of 180 (worst 7)
bound, width 4
Short sustained mixes above the       not run               2 of 180 (worst 5)
bound, width 8
Cells after synthesis, partition      28,602                27,885
Start utilization, partition          53.84%                53.94%
====================================  ====================  ======================

The sustained runs at each width are the run with a drop, the 1,001-entry
run and the 32 uniform and 32 tail mixes. Their release 1.4 figures come
from the new runs on the RTL of commit 39e5bb5 (section 1). The random-mix
figures of release 1.4 were judged with the earlier count of running
threads (descriptors left), those of release 1.5 with the count of threads
whose first beats have arrived (Interface Specification, section 9). The
short mixes at width 4 break the bound in 1 of 60 mixes of 100 to 250
entries, 2 of 60 of one more than a multiple of 8, and 13 of 60 of 97 to
136 entries (R38). At commit d7f7d68, before the fixes of R36 and R37, the
counts were 2, 3 and 9 at width 4 and 12 of 180 at width 8.

``make rate_cases`` runs the fixed runs at width 4, four random mixes, the
1,001-entry run and seven sustained mixes in CI. It fails on
``tests/cases/rate_refill_off.patch``, which removes the wait at thread
ends, in the sustained tail and uniform mixes of seed 24, and on
``tests/cases/rate_alternation_off.patch`` in the uniform mix of seed 24
(6 idle cycles). On the refill patch 63 of 400 sustained mixes (seeds 1 to
200 of each kind) broke the bound, with 5 to 18 idle cycles in one
interval. The message of commit 398a2de gives 43, which is wrong. It
still fails on ``tests/cases/bench_response_buffered_five.patch``.
``make bench`` fails on ``tests/cases/bench_start_unreset.patch`` (R36):
run ``test=late_context`` then hangs engines 3 to 6.

With the urgent streams removed (``tests/cases/rate_urgent_off.patch``,
``URGENT_BEATS`` of 0), ``make rate_sweep`` on a clone of commit d8856dc
failed only short mixes: 9 at width 4 (4 of 100 to 250 entries, none of
the tail lengths, 5 of 97 to 136 entries) and the same 2 at width 8. A
scratch sweep at width 4 of 100 more uniform and 100 more tail mixes
(seeds 33 to 132) and 60 more short mixes of each kind (seeds 67 to 126)
then ran on both copies. Without the rule the tail mix of seed 48 broke
the bound (7 idle cycles at cycle 14,004), and with it every long mix
passed. The mix joins ``make rate_cases``, which fails on the patch. On
the new short mixes the RTL broke the bound in 12 of 180 (up to 8 idle
cycles, tiny mix 109), and the copy without the rule in 12.

The three changes of R33 to R35 added 917 cells after synthesis (29,519
against 28,602) and raised the partition's start utilization in the fixed
core to 54.25% (run S11), beyond the floorplan check's limit of one point
from 53%. Cheaper forms of the RTL were tried first: a flag from the
compare pointer instead of the request counters gave 54.09%. Synthesis now
builds the partition at high effort (54.10%) and lets it drop its
constant and equal registers, 79 of 8,794 (53.89%). Without them the
completion's zero fields were tied, their pins lost their timing arcs, and
the cluster's floorplan refused the partition's view (run S13). The RTL
keeps that register whole (commit bfe2654), which costs 29 flops, and seed
10 of the 15 seeds tried gives the smallest netlist, at 53.94%.

4. Runs S11 to S14
==================

Run S11, one ``make signoff`` from a clean clone of commit 7320da9 with an
empty build folder (``TOOL_THREADS=8 SIGNOFF_JOBS=8``), laid both levels
out and signed the partition off (SIGNOFF PASS, 27 checks). The cluster's
sign-off failed its electrical check on one pin, and S11 was stopped by
hand after 93 minutes.

::

    FAIL  electrical   11 of 13 items passed, 2511 s
            fail slew/func/SS: 1 pins over; worst remap17375/B2 0.3342 ns (at most 0.32)

The pin's net ran 136 um from a BUFx3 (``rebuffer7531``) with 29.4 fF of
wire, and the cluster's ECO round, which mended only timing, left it. A
first change (commit 30f3c62) added ``repair_design`` to the round: on the
extracted layout it resized 2,420 cells, inserted 2,735 buffers and left
-56.2 ps of setup. Commit ef0126b replaces it: the round reads the pins
over their slew limit and gives each net's buffer driver a BUFx12f. On
S11's layout it changed 182 cells and rerouted 8 nets, and left no design
rule violation and +49.4 ps of setup. Run S12 ran the cluster's sign-off
in S11's clone and build folder at commit ef0126b (layout C25). It ended
in SIGNOFF PASS with 28 checks, and the project's checks and power runs
passed (exit 0 after 6,755 s). Release 1.5 as of commit ef0126b was
therefore signed off, but its start utilization failed the floorplan
check, and CI failed on it.

Run S13, from a clean clone of commit cca6f43 (R36 fixed, high-effort
synthesis without kept registers), was stopped. Its partition ended at
+88.8 ps after the ECO stage, but its sign-off failed the structure check
on the 29 tied completion pins, and the cluster's floorplan stopped on the
partition's timing view, which gave those pins no timing arc (log excerpt
in ``tools/logs/release_1_5_sustained.txt``):

::

    FAIL  structure    6 of 7 items passed, 47 s
            fail constant_output: 29 constant outputs not listed under [[allow]] what = "constant_output": done_data[18], ...

Run S14 is one ``make signoff`` from a clean clone of commit 3af289a with an
empty build folder (``TOOL_THREADS=8 SIGNOFF_JOBS=8``). Its layouts are runs
E17 and C27 of the run table.

=====================================  ==================  ==================
Stage figure                           Partition (E17)     Cluster (C27)
=====================================  ==================  ==================
Cells after synthesis                  27,885              19,169
Start utilization                      53.94%              \-
Setup after placement, SS              +69.6 ps            -7.5 ps
Setup after the clock tree, SS         +54.7 ps            +5.2 ps
Setup after routing, SS                +64.7 ps            -2.7 ps
Setup after the ECO stage, SS          +64.5 ps            +28.9 ps
Global route overflow (tracks)         3                   88
Route DRC markers, antenna faults      0, 0                0, 0
Cells after layout                     34,612              39,323
Cell area after layout                 6,033.6 um2         5,537.4 um2
Utilization after layout               59.78%              75.08%
Routed wire                            328,169 um          909,380 um
=====================================  ==================  ==================

The cluster's setup at the final stage, on its first extraction, was
-11.1 ps, and its ECO round repaired it to +28.9 ps with 137 new or changed
cells and 2 rerouted nets. No pin was over its slew limit after the round.
The partition's worst setup path in sign-off runs from
``u_scatter.row_count`` to ``u_scatter.in_range`` (+70.5 ps), where S11's
ran through the scheduler's preference groups (+50.6 ps).

Sign-off's summaries of run S14 read as follows (excerpt).

.. code-block:: text

   ixe_engine  SIGNOFF PASS  27 passed, n/a: lock frozen antenna rebuilt levels faults record
   ixe_engine  setup SS +70.5 ps  hold FF +14.0 ps  clock slew TT 32.9 ps  IR 0.54% / 0.55%
   macoma_ixe  SIGNOFF PASS  28 passed, n/a: lock frozen antenna rebuilt faults record
   macoma_ixe  setup SS +18.9 ps  hold FF +10.9 ps  clock slew TT 35.2 ps  IR 1.446% / 1.446%
   flat_timing FAIL  SS setup +34.0 ps  SS hold +18.3 ps  FF setup +280.5 ps  FF hold -0.8 ps

The figures above are copied from the reports of S14's build, which was
lost with the machine that ran it, so the excerpt is not the reports'
own layout. Flat timing's two failing paths run from ``scan_in`` ports to
the SI pins of ``u_desc_queue.g_engine[7].entry[0][14]`` (-0.79 ps) and
``g_engine[1].entry[0][74]`` (-0.27 ps). The cluster's own sign-off reads
+10.9 ps on the first, and the difference was not traced.

5. Mutants
==========

Sign-off's mutant check caught 30 of 30 and 16 of 20 at the partition and
27 of 30 and 17 of 20 at the cluster in run S14, against 30 of 30 and 18 of 20,
and 27 of 30 and 17 of 20 at commit ``a11d966``. The survivors new to
release 1.5 are listed below with what was run on them.

===========  ==============================  ==================================================
Mutant       Change                          Reason or check
===========  ==============================  ==================================================
engine 97    fetch's stream counters leave   Request and consume are both held low in reset,
             reset (in the occupancy         so the counts hold anyway. Reasoned from the RTL,
             logic)                          not run.
engine 104   bit 3 of stream 9's request     The count of an ended stream is never read, and
             count toggles after its         its thread's next start clears it. Reasoned from
             thread's end                    the RTL, not run.
cluster 10   ``compact_unit_busy`` stuck at  Clock power alone. ``make bench`` with the change
             1 in the scatter gate's enable  in every engine fails the RTL's idle gating
                                             assertion (scratch run on commit 7320da9).
cluster 23   fetch's round robin serves      ``make rate_sweep`` fails in 303 random mixes at
             streams below the pointer       width 4 and 897 runs at width 8. Seed 2301 joins
             first                           ``make rate_cases``, which fails on
                                             ``tests/cases/rate_request_order.patch``. The
                                             bench passes with it in every engine.
===========  ==============================  ==================================================

The cluster's survivors are 10, 24, 30, 92, 96 and 105. Mutant 24 is the
round-robin change that was numbered 23 before, and ``make rate_cases``
catches it with seed 2301. The partition's survivors are 97, 100, 102 and
104, as in run S11.

6. Unchecked and Open
=====================

- Sustained mixes of short threads break the bound in 16 of 180 runs at
  width 4 and 2 of 180 at width 8 (R37, R38). ``make rate_sweep`` fails in
  these 18 runs (``signoff/pending``). A scratch sweep of 180 more at width
  4 broke it in 12, with up to 8 idle cycles.
- The urgent streams rest on one committed mix (tail seed 48), and
  without them the committed short mixes fare better (section 3).
- The partition's start utilization (53.94%) rests on synthesis seed 10;
  any change of the RTL draws the cells anew, and the floorplan check in CI
  then judges it again.
- No ``make release`` of release 1.5 was run, so its recorded figures were
  not compared in a clean rebuild.
- The rebuilt case of R31 is not part of the bench or the rate runs, and no
  run bounds the wait of one thread (R25).
- The cluster's global-route overflow (88 tracks) was not traced.
