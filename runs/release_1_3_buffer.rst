.. ===========================================================================
.. release_1_3_buffer.rst : five-beat response buffer and run S8
.. ===========================================================================

=========================================
Release 1.3, Five-beat Response Buffer
=========================================

1. Failure
==========

CI failed on commit ``fb5cc8d``. Its floorplan check held the partition's
start utilization to 53% within one point and read 55.65%.

::

    FAIL  start_utilization      55.65% of the core (53% planned)
    check_floorplan: 1 failed

The core is fixed at 216.54 um by 107.19 um (Macoma-IXE Design
Specification, section 4.1), and the die of 23,914.8 um2 stands against the
specification's 24,000 um2, so the outline could not grow. The synthesized
cells had grown from 4,547.9 um2 to 5,136.3 um2 of LEF area.

2. Diagnosis
============

A synthesis that keeps the hierarchy, made in a scratch folder with the
project's synthesis script and one command added, gave the area of each
unit. Only the fetch unit had grown. The table below compares the RTL before
the write-rate repair (commit ``d8c5835``) with that of ``fb5cc8d``.

==================  ==============  ==============
Unit                d8c5835 (um2)   fb5cc8d (um2)
==================  ==============  ==============
``ixe_fetch``       1,608.3         2,210.8
``ixe_outq``        440.6           440.0
``ixe_compact``     903.1           906.6
``ixe_thread_ctl``  737.9           735.9
``ixe_scatter``     486.3           486.4
``ixe_compare``     347.5           347.9
==================  ==============  ==============

The response buffer's four added beats cost about 150 um2 each: 256 flops,
their clock gate and a 256-bit input to each list's write multiplexer. Other
settings of synthesis moved the area by less than 40 um2. The buffer had to
shrink to five beats, which gives about 53.7%.

The buffer's size was set by how long beats wait, so the trials below
changed how they wait. Each was a scratch copy of the RTL, judged by the
rate sweep of ``tests/rate`` (fixed cases and 200 random mixes, bound of 4
idle write cycles an interval). None of these copies is kept.

=======  ==============================================  =============  ===================
Trial    Buffer                                          Fixed cases    Random mixes above
=======  ==============================================  =============  ===================
B1       eight beats (commit fb5cc8d)                    pass           3 of 200
B2       four to six beats, other block and pressure     3 to 6 of 14   9 to 150 of 200
         levels                                          fail in most
B3       eight beats, buffered beats first               pass           0 of 200
B4       B3 with the scheduler steered off buffered      pass           5 beats: 1 of 200
         beats' macros                                                  6 beats: 0 of 200
B5       B4 at five beats, steered also off the next     1 fail         7 of 200
         arrival's macro
B6       B4 at five beats, a new beat held in the input  pass           0 of 200
         register while the buffer is full
=======  ==============================================  =============  ===================

B6 became commit ``324d32b`` (Macoma-IXE Design Review, section 8, R23).
A review pass at that commit found one more case (R24, section 9 of the
same document): a beat that every ready thread's reads met blocked the pick
for two cycles. Commit ``7c0a965`` makes a blocked pick count once, so a
waiting beat blocks every other pick.

3. Verification
===============

The figures below come from ``make bench`` (all twelve runs pass at both
commits), ``make check_floorplan`` and ``make rate_sweep``.

================================  ===================  ===================
Figure                            fb5cc8d, 8 beats     7c0a965, 5 beats
================================  ===================  ===================
Start utilization                 55.65%               53.75%
Cells after synthesis             30,906               28,453
``compares_per_kcycle``           995.6                998.3
``idle_between_ends``             3 (bound 4)          3
``thread_end_idle_cycles``        3 (bound 4)          4
``rate_after_port_drop``          0.991                0.990
``rate_late_after_port_drop``     0.989                0.989
Random mixes above the bound      40 of 4,000          2 of 4,000
================================  ===================  ===================

The random-mix figures come from the rate sweep of commit ``d1ee923``
(4,000 mixes) on each RTL. ``tests/cases/bench_response_four.patch`` now
puts release 1.2's four-beat policy back into the current fetch unit, and
the bench fails on it with 54 idle write cycles in one interval of
``test=dense_ends`` and 0.945 rows a cycle after the port drop. The
equivalence check of the placed partition against the RTL passed at both
commits.

4. Runs S7 to S9
================

Run S7, one ``make signoff`` from a clean checkout of commit ``324d32b``
(``TOOL_THREADS=8 SIGNOFF_JOBS=8``), was stopped by hand during the
partition's sign-off, after 17 of its checks had passed, because the review
pass's finding R24 changed the RTL. Its layouts are of RTL that no release
holds.

Run S8, the same command at commit ``7c0a965``, signed the partition off
(run E13, SIGNOFF PASS with 28 checks passed). Its cluster layout (run C21)
stopped at the end of detailed routing, because extraction met two shorts
that the router had left, and ``--no-guess`` stops the flow there.

::

    violation type: Short
        srcs: net:_12273_ net:net14188
        bbox = (1027.2850, 119.7600) - (1027.4690, 119.7840) on Layer M4
    violation type: Short
        srcs: net:_12270_ net:_12343_
        bbox = (1027.3330, 117.3120) - (1027.6190, 117.3440) on Layer M6
    [ERROR RCX-0572] Net net14188 touches metal of another net.

Both shorts lie in dispatch slice 4, 1 to 3.5 um above the north edge of
partition 4, over its densest group of north pins (33 pins in 10 um). The
slice's cells stand on the x of the pins they connect to, and legalization
had packed thirteen of its inverters into one row within 2.7 um there. The
router's finishing pass gave up on a window of twelve nets around them. No
other slice failed, and the first global route had 146 overflowing edges
against 38 in C20. Commit ``5127ab0`` gives every slice cell one free site
on either side (run C22). Two other trials, built from S8's partition views
in scratch folders, were judged at the ECO stage or earlier.

==========================  ==========  ==========  =========  =========
Trial                       Overflow    Route DRC   Setup      Hold
==========================  ==========  ==========  =========  =========
C21, no padding (S8)        146         2 shorts    \-         \-
C22, one site of padding    66          0           +14.0 ps   +11.0 ps
Two sites of padding        158         0           +39.1 ps   -5.8 ps
Placement density 0.55      \-          \-          -155.8 ps  \-
==========================  ==========  ==========  =========  =========

Setup and hold are the ECO stage's own figures (placement's for the density
trial), before sign-off.

Run S9, one ``make signoff`` from a clean checkout of commit ``5127ab0``
with an empty build folder (``TOOL_THREADS=8 SIGNOFF_JOBS=8``), rebuilt
both levels, with layouts equal to E13 and C22, signed them off and ran
the project's checks and the power runs. Both levels ended in SIGNOFF PASS
(28 and 29 checks passed), every project check and both power ratios
passed, and the run exited with status 0 after 170 min 18 s. The picture
below shows the routed cluster of S9 (``make picture_top``).

.. image:: macoma_ixe_route.png
   :width: 100%

The figures of S9 are listed below, against those of E12 and C20.

==============================  ===============  ===============
Figure                          E12 and C20      S9
==============================  ===============  ===============
Partition setup, SS             +111.0 ps        +105.2 ps
Partition hold, FF              +13.5 ps         +13.7 ps
Partition power                 36.68 mW         36.52 mW
Partition IR, VDD and VSS       0.48%, 0.49%     0.61%, 0.63%
Partition cells, synthesis      30,906           28,448
Partition cell area, layout     6,483 um2        6,003 um2
Cluster setup, SS               +27.1 ps         +19.6 ps
Cluster hold, FF                +12.0 ps         +12.0 ps
Cluster clock slew, TT          42.5 ps          37.3 ps
Cluster IR, VDD and VSS         1.46%, 1.46%     1.45%, 1.45%
Cluster power                   298.19 mW        296.62 mW
Flat setup, SS                  +12.3 ps         +7.3 ps
Flat hold, FF                   +1.5 ps          +12.1 ps
SLVT share                      5.5%             3.5%
Full-load power                 138.52 mW        137.71 mW
Idle and partial ratios         8.01%, 19.53%    7.38%, 19.01%
Mutants caught, partition       29/30, 17/20     30/30, 16/20
Mutants caught, cluster         27/30, 18/20     26/30, 17/20
==============================  ===============  ===============

The mutant figures of E12 and C20 come from ``--only mutants`` runs on the
testbench of commit ``a480485``, and those of S9 from S9's own runs on the
testbench of commit ``5127ab0``. With run ``test=end_mixes`` (commit
``8db8a27``), ``--only mutants`` caught 30 of 30 and 17 of 20 at the
partition and 27 of 30 and 17 of 20 at the cluster.
Flat setup at SS falls below the aim of +10 ps on a path inside the top's
command decoder, where the cluster's own sign-off reads +19.6 ps. The
difference has not been traced. The partition's IR drop rose although its
power fell, and its worst point lies at the partition's centre. That was
not traced either.

5. Unchecked and Open
=====================

- Two of 4,000 random mixes of the rate sweep still exceed the bound, with 5
  and 6 idle cycles (``signoff/pending``). In one, two threads end three
  cycles apart, and four of the five idle cycles come within 21 cycles of
  the second end. Neither has been traced further.
- The search of 520 random mixes on the cluster testbench, made for
  release 1.3's first buffer, was not repeated.
- The review pass made no formal proof, and no run bounds how long one
  ready thread can be passed over (R25).
