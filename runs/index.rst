.. ===========================================================================
.. index.rst : table of the layout and sign-off runs
.. ===========================================================================

=====================
Macoma-IXE Runs
=====================

1. Run Table
============

Every layout run that decided something is listed below, in order, with the
record that describes it. Setup is the worst slack at SS (func mode) from the
stage's own report, or from sign-off where the stage column says so. Hold is
the worst at FF. Overflow is the global router's against its adjusted
capacity. DRC counts the router's markers, or sign-off's judged DRC markers
for a sign-off row. Area is the standard cells' area without taps and
fillers. A dash marks a figure that the run did not read.

1.1 Engine partition
--------------------

The runs of ``ixe_engine`` are listed below.

===  ======================================  ==================  =========  =====  =========  ========  =====  ==========  ===========================
Run  Change                                  Stage reached       Setup      TNS    Hold       Overflow  DRC    Area        Record
===  ======================================  ==================  =========  =====  =========  ========  =====  ==========  ===========================
E1   first synthesis, width 8, core sized    placement           +68.7 ps   0      \-         \-        \-     4,939 um2   ixe_engine First Placement
E2   width 4, core sized again               placement           +130.4 ps  0      \-         \-        \-     4,548 um2   ixe_engine Core at Block Width 4
E3   SRAM clock pins hung on the tree        clock tree          +3.8 ps    \-     \-         \-        \-     \-          ixe_engine Clock Tree
E4   SRAM clock pins left on their nets      clock tree          +93.1 ps   \-     \-         \-        \-     \-          ixe_engine Clock Tree
E5   first route, no input buffers           route               +103.2 ps  0      +10.0 ps   \-        0      \-          ixe_engine Routing and Sign-off
E6   input buffers at placement              sign-off, FAIL      +138.8 ps  0      +10.0 ps   4         0      5,649 um2   ixe_engine Routing and Sign-off
E7   unread dispatch bits allowed            sign-off, PASS      +138.8 ps  0      +10.0 ps   4         0      5,649 um2   ixe_engine Routing and Sign-off
E8   pins 0.5 um deep, access bands          sign-off, PASS      +101.2 ps  0      +9.9 ps    1         0      5,651 um2   ixe_engine Pin Access and Closed Abstract
E9   sign-off's extraction, 12 ps ECO hold   sign-off PASS, S1   +101.3 ps  0      +13.2 ps   1         0      5,733 um2   macoma_ixe Closure
E10  release 1.1 functional ECO on E9,       sign-off PASS, S2,  +48.6 ps   0      +14.7 ps   15        0      5,955 um2   Release 1.1, Functional ECO
          spare cells, two repair rounds          S3, R3 and R4
E11  release 1.2 metal-only ECO on E10,      sign-off PASS,      +48.6 ps   0      +14.7 ps   \-        0      5,955 um2   Release 1.2, Metal-only ECO
     three spares, seven nets on M2 and M3   and in S4
E12  release 1.3: new synthesis of the       sign-off PASS,      +111.0 ps  0      +13.5 ps   8         0      6,483 um2   Release 1.3, Write-rate Repair
     repaired RTL, full flow                 S5 and S6
E13  five-beat response buffer (commit       sign-off PASS, S8   +105.2 ps  0      +13.7 ps   5         0      6,003 um2   Release 1.3, Five-beat Response
     7c0a965), full flow                     and S9                                                                        Buffer
E14  release 1.4 (commit 2e5a546), full      sign-off PASS, S10  +107.9 ps  0      +13.8 ps   8         0      5,935 um2   Release 1.4, Write Rate at
     flow in run R5                                                                                                        Thread Ends
E15  release 1.5 (commit 7320da9), full      sign-off PASS, S11  +50.6 ps   0      +14.7 ps   3         0      6,127 um2   Release 1.5, Sustained
     flow in run S11                                                                                                       Write Rate
E16  R36 fixed, high-effort synthesis        sign-off FAIL       +88.8 ps   0      +13.8 ps   17        0      5,981 um2   Release 1.5, Sustained
     without kept registers (commit          (structure), S13                                                              Write Rate
     cca6f43), full flow in run S13
E17  completion register kept, seed 10       sign-off PASS, S14  +70.5 ps   0      +14.0 ps   3         0      6,034 um2   Release 1.5, Sustained
     (commit 3af289a), full flow in run S14                                                                                Write Rate
E18  two pending completions and the read    sign-off PASS, S15  +53.3 ps   0      +13.0 ps   3         0      5,994 um2   Release 1.5, Short Threads
     beat's pass, gates from 16 flops
     (commit 5bb0cd9), full flow in run S15
E19  E18's inputs again (commit 661343f),    sign-off FAIL       +53.3 ps   0      +13.0 ps   3         0      5,994 um2   Release 1.5, Short-thread
     full flow in run S16, the same figures  (rtl), S16 and S17                                                            Sweep
===  ======================================  ==================  =========  =====  =========  ========  =====  ==========  ===========================

1.2 Cluster top
---------------

The runs of ``macoma_ixe`` are listed below.

===  ======================================  ==================  =========  ==========  =========  ========  =====  ==========  ===========================
Run  Change                                  Stage reached       Setup      TNS         Hold       Overflow  DRC    Area        Record
===  ======================================  ==================  =========  ==========  =========  ========  =====  ==========  ===========================
C1   preliminary views, placement regions    placement           -1,295 ps  -1,387 ns   \-         \-        \-     4,965 um2   macoma_ixe First Layout
C2   south strip blocked for placement       clock tree          +5.0 ps    0           \-         492       18     5,427 um2   macoma_ixe First Layout
C3   hand-off views                          route               +28.7 ps   0           \-         596       100    6,467 um2   macoma_ixe First Layout
C4   M1 to M4 blocked, two rows              route               \-         \-          \-         \-        112    \-          macoma_ixe First Layout
C5   M5 and M6 kept at the edges             route               +27.6 ps   0           +6.9 ps    1,442     69     6,571 um2   macoma_ixe First Layout
C6   timing-only repair on global routes     route               +28.6 ps   0           +7.7 ps    947       73     6,005 um2   macoma_ixe First Layout
C7   hold cells in every step                route               +30.7 ps   0           +8.5 ps    266       70     5,737 um2   macoma_ixe First Layout
C8   slices pinned above their partitions    global route        -429 ps    -113 ns     \-         failed    \-     \-          macoma_ixe First Layout
C9   hold cells for hold repair alone        route               +51.3 ps   0           +10.1 ps   673       72     5,652 um2   macoma_ixe First Layout
C10  hold repair pads only misses            route               +21.7 ps   0           \-         \-        64     \-          macoma_ixe Closing Runs
C11  delay cells as bank port buffers        global route        +8.5 ps    0           \-         \-        \-     \-          macoma_ixe Closing Runs
C12  new partition views, slices placed      sign-off, FAIL      +26.6 ps   0           -7.5 ps    1,796     0      5,521 um2   macoma_ixe Sign-off Runs
C13  ECO round, 3 ps hold margin             sign-off, slack     +26.6 ps   0           +2.5 ps    \-        0      5,523 um2   macoma_ixe Sign-off Runs
C14  dense M7 over partitions, 2 um mesh     sign-off, FAIL      +5.9 ps    0           +6.0 ps    2,393     0      6,574 um2   macoma_ixe Power Grid
C15  port register on estimated wires,       sign-off PASS, S1   +42.3 ps   0           +11.4 ps   19        0      5,313 um2   macoma_ixe Closure
     failing-path repair, layer shares,
     sign-off's extraction, 12 ps ECO
C16  release 1.1: C15 with the partition's   sign-off FAIL, S2   +42.6 ps   0           +11.7 ps   \-        0      5,353 um2   Release 1.1, Functional ECO
     new views, spare cells, repair round
C17  release 1.1: C16 with the top's spare   sign-off PASS, S3,  +44.6 ps   0           +12.0 ps   \-        0      5,352 um2   Release 1.1, Functional ECO
          groups over its registers               R3 and R4
C18  release 1.2: C17 unchanged, timed on    sign-off OPEN, S4   +44.6 ps   0           +12.0 ps   \-        0      5,352 um2   Release 1.2, Metal-only ECO
     E11's views, E11's GDS merged           (frozen tool row)
C19  release 1.3: full flow on E12's views   sign-off FAIL (ir)  +34.2 ps   0           \-         \-        \-     \-          Release 1.3, Write-rate Repair
C20  M7 over partitions at 1.26 um, VDD      sign-off PASS       +18.6 ps   0           \-         38        0      5,739 um2   Release 1.3, Write-rate Repair
     strap 0.42 um west of the centre line
C21  full flow on E13's views (run S8)       route, FAIL         \-         \-          \-         146       2      \-          Release 1.3, Five-beat Response
                                                                                                                                Buffer
C22  slice cells padded by one site          sign-off PASS, S9   +14.0 ps   0           +11.0 ps   66        0      5,327 um2   Release 1.3, Five-beat Response
                                                                                                                                Buffer
C23  full flow on E14's views (run R5)       sign-off PASS, S10  +19.5 ps   0           +10.9 ps   197       0      5,402 um2   Release 1.4, Write Rate at
                                                                                                                                Thread Ends
C24  full flow on E15's views (run S11)      sign-off FAIL       +49.4 ps   0           \-         69        0      5,362 um2   Release 1.5, Sustained
                                             (electrical), S11                                                                  Write Rate
C25  C24 with the ECO round of commit        sign-off PASS, S12  +60.5 ps   0           +11.1 ps   69        0      5,362 um2   Release 1.5, Sustained
     ef0126b (run S12)                                                                                                          Write Rate
C26  full flow on E16's views (run S13)      floorplan, view     \-         \-          \-         \-        \-     \-          Release 1.5, Sustained
                                             refused                                                                            Write Rate
C27  full flow on E17's views (run S14)      sign-off PASS, S14  +18.9 ps   0           +10.9 ps   88        0      5,537 um2   Release 1.5, Sustained
                                                                                                                                Write Rate
C28  full flow on E18's views (run S15)      sign-off not ended  +13.6 ps   0           +12.1 ps   302       0      5,361 um2   Release 1.5, Short Threads
C29  full flow on E19's views (run S16)      sign-off FAIL       +13.6 ps   0           +12.1 ps   302       0      5,361 um2   Release 1.5, Short-thread
                                             (levels), S16                                                                      Sweep
===  ======================================  ==================  =========  ==========  =========  ========  =====  ==========  ===========================

Trials T1 to T6 of the closure work were built in scratch folders and are
listed in the record macoma_ixe Closure. C12 was built again from its commit
for that work and matched its row.

1.3 Whole sign-off runs
-----------------------

Each run below but S10, S12 and S17 is one ``make signoff`` or ``make
release`` from a clean checkout with an empty build folder. S10 signed the
layouts of R5 off in R5's build folder, S12 signed the cluster of S11 off
in S11's build folder after a new ECO round on it, and S17 ran the
partition's sign-off again on S16's build. Each builds both levels, runs the
sign-off command at each level, with ``--record`` (``runs/signoff.csv``) or
at the release bars, and then the project's own checks and the power runs.

===  =========  ==========================  ===============  ==================  ====================
Run  Commit     Command                     Duration         Verdicts            Record
===  =========  ==========================  ===============  ==================  ====================
S1   b1903b8    ``make signoff``            153 min 49 s     both SIGNOFF PASS,  Whole Sign-off Run S1
                ``TOOL_THREADS=6``                           every project
                ``SIGNOFF_JOBS=8``                           check passed
R1   3dc79cc    ``make release``            124 min 58 s     both SIGNOFF PASS   Release 1.0, Run R1
                ``TOOL_THREADS=6``                           at the release
                ``SIGNOFF_JOBS=8``                           bars, figures as
                                                             S1, every project
                                                             check passed
R2   9a44cc1    ``make release``            129 min 3 s      as R1, cluster      Release 1.0, Run R1
                ``TOOL_THREADS=6``                           mutants 28 of 30
                ``SIGNOFF_JOBS=8``
S2   75d4222    ``make signoff``            162 min 50 s     engine SIGNOFF      Release 1.1, Functional ECO
                ``TOOL_THREADS=6``                           PASS; cluster
                ``SIGNOFF_JOBS=8``                           SIGNOFF FAIL on
                                                             clock slew at its
                                                             spare flops; every
                                                             project check
                                                             passed
S3   a5a7f19    ``make signoff``            174 min 2 s      both SIGNOFF PASS,  Release 1.1, Functional ECO
                ``TOOL_THREADS=4``                           every project
                ``SIGNOFF_JOBS=6``                           check passed;
                ``SIGNOFF_RUN=--record``                     exit 2 from the
                                                             cluster hand-off
                                                             rule
R3a  c3023de    ``make release``            stopped          engine SIGNOFF      Release 1.1, Functional ECO
                ``TOOL_THREADS=4``                           PASS at the
                ``SIGNOFF_JOBS=6``                           release bars;
                                                             cluster sign-off
                                                             killed for memory
                                                             beside S3
R3   cc70855    ``make release``            193 min 25 s,    both SIGNOFF PASS   Release 1.1, Functional ECO
                ``TOOL_THREADS=4``          with a pause     at the release
                ``SIGNOFF_JOBS=6``                           bars, figures as
                                                             S3, cluster
                                                             mutants 27 of 30;
                                                             exit from the
                                                             cluster hand-off
                                                             rule
R4   ec0ec2f    ``make release``            199 min 24 s     both SIGNOFF PASS   Release 1.1, Functional ECO
                ``TOOL_THREADS=4``                           at the release
                ``SIGNOFF_JOBS=6``                           bars, figures as
                                                             S3, hand-off views
                                                             read back, every
                                                             project check
                                                             passed, exit 0
S4   e4904d1    ``make signoff``            183 min 29 s     release 1.2:        Release 1.2, Metal-only ECO
                ``TOOL_THREADS=4``                           engine SIGNOFF
                ``SIGNOFF_JOBS=6``                           PASS; cluster
                                                             SIGNOFF OPEN on
                                                             the frozen tool
                                                             row; views read
                                                             back, every
                                                             project check
                                                             passed; exit 1
S5   fc46b5c    ``make signoff``            47 min 56 s,     engine SIGNOFF      Release 1.3, Write-rate
                ``TOOL_THREADS=8``          stopped          PASS; cluster       Repair
                ``SIGNOFF_JOBS=4``                           sign-off stopped
                                                             by hand; project
                                                             checks and power
                                                             passed
S6   9963091    ``make signoff``            stopped at       engine SIGNOFF      Release 1.3, Write-rate
                ``TOOL_THREADS=8``          landing          PASS; layouts       Repair
                ``SIGNOFF_JOBS=8``                           equal to E12 and
                                                             C20; cluster
                                                             stopped after
                                                             drc
S7   324d32b    ``make signoff``            stopped          17 engine checks    Release 1.3, Five-beat
                ``TOOL_THREADS=8``                           passed when the     Response Buffer
                ``SIGNOFF_JOBS=8``                           RTL changed
S8   7c0a965    ``make signoff``            stopped          engine SIGNOFF      Release 1.3, Five-beat
                ``TOOL_THREADS=8``                           PASS (E13);         Response Buffer
                ``SIGNOFF_JOBS=8``                           cluster route
                                                             left 2 shorts
S9   5127ab0    ``make signoff``            170 min 18 s     both SIGNOFF PASS,  Release 1.3, Five-beat
                ``TOOL_THREADS=8``                           every project       Response Buffer
                ``SIGNOFF_JOBS=8``                           check and power
                                                             ratio passed,
                                                             exit 0
R5   2e5a546    ``make release``            stopped          both levels laid    Release 1.4, Write
                ``TOOL_THREADS=8``                           out (E14, C23);     Rate at Thread Ends
                ``SIGNOFF_JOBS=8``                           engine SIGNOFF
                                                             FAIL on record
                                                             alone; cluster
                                                             sign-off stopped
                                                             by hand
S10  713656a    sign-off of R5's build      engine run       both SIGNOFF PASS   Release 1.4, Write
                with ``--record``, the      apart; cluster   (27 and 28), every  Rate at Thread Ends
                cluster by ``make           129 min 19 s     project check and
                signoff`` with                               power ratio
                ``SIGNOFF_LEVELS``                           passed, exit 0
R6   f939075    ``make release``            145 min 59 s     both SIGNOFF PASS   Release 1.4, Write
                ``TOOL_THREADS=8``                           at the release      Rate at Thread Ends
                ``SIGNOFF_JOBS=8``                           bars, figures as
                                                             S10, every project
                                                             check passed,
                                                             exit 0
S11  7320da9    ``make signoff``            stopped after    engine SIGNOFF      Release 1.5, Sustained
                ``TOOL_THREADS=8``          94 min           PASS (27); cluster  Write Rate
                ``SIGNOFF_JOBS=8``                           sign-off FAIL on
                                                             the slew of one
                                                             pin, stopped by
                                                             hand
S12  ef0126b    cluster sign-off of S11's   112 min 35 s     cluster SIGNOFF     Release 1.5, Sustained
                build, ``make signoff``                      PASS (28), every    Write Rate
                with ``SIGNOFF_LEVELS=``                     project check and
                ``macoma_ixe``                               power ratio
                                                             passed, exit 0
S13  cca6f43    ``make signoff``            stopped          engine sign-off     Release 1.5, Sustained
                ``TOOL_THREADS=8``                           FAIL (structure);   Write Rate
                ``SIGNOFF_JOBS=8``                           cluster floorplan
                                                             refused the
                                                             partition's view
S14  3af289a    ``make signoff``            165 min 53 s     both SIGNOFF PASS   Release 1.5, Sustained
                ``TOOL_THREADS=8``                           (27, 28), flat      Write Rate
                ``SIGNOFF_JOBS=8``                           timing FAIL (hold
                                                             at FF -0.8 ps),
                                                             exit 1
S15  5bb0cd9    ``make signoff``            not ended, lost  engine SIGNOFF      Release 1.5, Short
                ``TOOL_THREADS=8``          with the         PASS (27); cluster  Threads
                ``SIGNOFF_JOBS=8``          machine          sign-off not
                                                             ended; project
                                                             checks and power
                                                             pass
S16  661343f    ``make signoff``            stopped by hand  engine SIGNOFF      Release 1.5,
                ``TOOL_THREADS=8``          after the        FAIL (rtl, 26       Short-thread Sweep
                ``SIGNOFF_JOBS=8``          cluster's        passed); cluster
                                            sign-off, at     SIGNOFF FAIL
                                            5 h 34 min       (levels, 27
                                                             passed); project
                                                             checks and power
                                                             pass on its build
S17  661343f    partition sign-off of       70 min           engine SIGNOFF      Release 1.5,
                S16's build, ``signoff                       FAIL (rtl, 26       Short-thread Sweep
                run`` with four jobs                         passed)
===  =========  ==========================  ===============  ==================  ====================

2. RTL Freeze
=============

The RTL was frozen at commit ``5fd0d60``, once coverage reached 100% of
lines and 99.8% of branches at the cluster and the engine had signed off on
it. Later RTL changes need a reason from a report, a review or a failing
test, written in the commit message. Release 1.1 changes the engine's RTL
for the faults R12 and R13 (Macoma-IXE Design Review, section 4), in commits
``9e03032`` and ``2f30d5c``, and adds the assertion of the idle gating rule
(``a18cc36``), which adds no logic.
Release 1.2 leaves ``rtl/`` as it is and changes the engine's RTL by
``eco/release_1_2_rtl.patch``, for fault R14 (Macoma-IXE Design Review,
section 5), applied by make to a copy.
Release 1.3 changes the engine's RTL for faults R21 to R24 (Macoma-IXE
Design Review, sections 8 and 9), from commit ``a358a91`` to ``7c0a965``.
Release 1.4 changes it for faults R27 to R31 (section 10 of the same
document) in commits ``de2f3df`` and ``2e5a546``, and adds an assertion of
the output queue in ``8f21216``, which adds no logic.
