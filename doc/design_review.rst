.. ===========================================================================
.. design_review.rst : failing cases found in the plan and their fixes
.. ===========================================================================

============================
Macoma-IXE Design Review
============================

1. Method
=========

Before design work began, the plan was reviewed in independent passes that
had only the requirements and the plan. Each pass worked concrete cases
through the plan to find where it fails, in ordinary operation, at limits and
mode changes, and in its budgets. A finding was kept only with a failing case
that shows it. The plan was then fixed, and the Macoma-IXE Design
Specification and the Macoma-IXE Interface Specification carry the fixes.
This document keeps the result. Section 3 holds a second review pass of
the plan. The faults of section 4 came from a read of release 1.0's RTL.
Their fixes change the output queue and the compare pipeline, and section 5
holds the review pass of those changes, which was made while the release
run R4 ran. Release 1.2 fixes R14 of that pass in metal only, and section 7
holds the review of release 1.2. Section 8 holds the two faults of the write
rate under dense threads that section 7 left open as F2 and F4, and their
fixes in the RTL, which is laid out again from synthesis. Section 9 holds
the review pass of the five-beat response buffer of R23.

Each bench run is named by its ``test`` argument (bench run test=reset). Their
results are kept in the run records.

2. Findings
===========

The findings of the plan review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A thread whose match count is a multiple of four never completes,
       because no row carries the last-row flag. Lists A = [5] and B = [6]
       give one compare and no row. Twelve matches found early and none in
       the last compare fail the same way.
     - serious
     - The compare that ends a thread always sends an end marker through the
       staging FIFO and the output queue. The scatter writer never writes or
       drops it, and raises the completion when it arrives.
     - bench run test=edges (0, 4, 8 and 12 matches, one-entry lists,
       overflow exactly at a row boundary)
   * - R2
     - A one-beat list A against a 2,048-entry list B ends after one compare
       with 15 reads of B in flight. The late beats land in the next thread of
       the context, or are lost with their tags left in the FIFO when the
       engine gate closes.
     - serious
     - A count of reads in flight for each thread, a context freed only at
       zero, a context generation bit in each tag, and reads in flight and a
       non-empty response buffer in the engine and fetch gate enables.
     - bench run test=reuse (short list against a long one at 64-cycle
       latency, a new descriptor at once on the same context, and the same
       case as the engine's only thread)
   * - R3
     - With 64 reads outstanding, a 16-cycle reset leaves the bank holding
       responses. It presents them in the first cycle after reset, where they
       pair with new tags.
     - serious
     - After reset, fetch accepts and discards responses before its first
       request. S1 gives the final rule.
     - bench run test=reset (reset in mid-traffic with reads outstanding, a
       descriptor in the first cycle after reset, checked against the model)
   * - R4
     - Three records in the partial row and eight matches in the last compare
       flush rows of 4, 4 and 3 records against a credit of two rows a
       compare. With ``bank_wr_ready`` held low the third row is lost.
     - serious
     - Credit for three entries for every compare in flight.
     - bench run test=backpressure (dense last blocks, ``bank_wr_ready`` low
       until the queue is full), with the output queue's assertion that no
       entry is written to a full queue
   * - R5
     - The first dispatch beat to a sleeping engine is lost. The wake term was
       taken from a beat already in the boundary register, and the second
       beat overwrote it before the first gated edge.
     - serious (as first worded)
     - The wake term uses ``disp_valid`` at the pin. The boundary stage is a
       two-entry buffer whose ready depends only on its own free space.
     - bench runs test=wake (back-to-back dispatch to a sleeping engine),
       test=idle and test=partial
   * - R6
     - Counting each engine from first dispatch to last completion gave 864
       compares per 1,000 cycles for a steady rate of 950, and lowered the
       full-load power that sets IR and the power ratios.
     - serious
     - Every queue is fed to the end of the full-load run. The window starts
       once every engine has eight threads running and lasts at least 8,000
       cycles.
     - bench run test=workload (its FIGURE lines) and the sign-off goal
       ``bench_compares_per_kcycle``
   * - R7
     - C4 had no copy of the indices it packs. A back-to-back compare of
       another thread overwrote the block registers before C4 used them.
     - minor
     - Block A, its positions and its thread are registered at the end of C3.
     - every bench run with several threads, checked against the model
   * - R8
     - After a backlog, a write from compaction and a read for the scatter
       writer fall on the output queue macro in the same cycle.
     - minor
     - Writes and reads alternate while the queue holds a backlog. The write
       takes the cycle when the staging FIFO is full. R21 in section 8
       replaces this rule.
     - the output queue's assertion that the macro never sees a write and a
       read in one cycle, in every bench run
   * - R9
     - The central flops placed only in the chains above partitions 3 and 4
       made eight cluster scan chains about 600 flops longer than the rest.
     - minor
     - The top's flops are spread evenly over all 32 top segments.
     - the floorplan and scan check script (chains within 5%)
   * - R10
     - An unknown opcode consumed one beat, and the rest of a three-beat
       packet was parsed as packets.
     - minor
     - Every first beat has fixed opcode, length and tag fields. An unknown
       opcode consumes its stated length and returns a rejected completion
       with its tag.
     - bench run test=errors (unknown opcodes of each length between valid
       packets)
   * - R11
     - With the VDD and VSS bumps in a checkerboard, each rail's bumps are
       71 um apart, and the cluster's 1.6% share at full load is not shown to
       hold.
     - note
     - None. The share stays, and the grid is strengthened if the drop
       exceeds it.
     - the cluster's IR run with each bump modelled as several feed points
       under its pad. It read 2.58% on VDD and 3.28% on VSS, so the case
       held (run record macoma_ixe Sign-off Runs, section 4). The
       grid over the partitions was strengthened, and the drop now reads
       1.53% on VDD and 1.52% on VSS (run C14, run record macoma_ixe
       Power Grid, section 5), and 1.53% on both rails in run S1.

3. Second Review
================

A second review found the three cases below. Their fixes are in the
Macoma-IXE Interface Specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A fixed 64-cycle drain after reset can end with old read data still
       waiting. With 64 reads outstanding and the bank delivering them with
       gaps, the drain discards only some, and the rest take new tags.
     - serious
     - The drain count restarts at every discarded beat. While ready is high,
       the bank must deliver the next outstanding response within 64 cycles
       (Interface Specification, section 6.3).
     - bench run test=reset (responses delivered with gaps after reset)
   * - S2
     - A reset in the middle of a command packet loses the packet boundaries,
       because the controller is not reset and goes on sending the cut
       packet.
     - serious
     - After every reset the decoder discards beats until a SYNC beat. No
       packet beat may carry the SYNC opcode 0xF in bits 63:60
       (Interface Specification, section 5.4).
     - bench run test=reset, with a command driver that is not reset
   * - S3
     - A ready input registered at the partition pin lets one request be
       accepted twice.
     - serious
     - ``bank_rd_req_ready``, ``bank_wr_ready`` and ``done_ready`` act
       unregistered, in the same cycle, on their port's output register
       (Interface Specification, section 4.2). Their paths are budgeted from
       the pin's arrival in the partition's port budgets.
     - the bench's port checks (no transfer counted twice) in bench runs
       test=backpressure and test=random (seeds 1 and 2), and the
       partition's timing run

4. Release 1.1 Findings
=======================

A read of release 1.0's RTL against the Macoma-IXE Interface Specification
found the two faults below. Release 1.1 fixes both, as a functional ECO on
release 1.0's layouts (Macoma-IXE Design Specification, section 11), and
both of its levels signed off with the fixes in run S3 (run record Release
1.1, Functional ECO, section 9). Release 1.0 carries both.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - The engine takes read data from a 64x256 macro in a later cycle than
       the one after the read. The macro's output is valid only in the cycle
       after an enabled read, and unknown after an idle cycle or a write.
       Engine 0 runs a dense thread beside others, and ``bank_wr_ready``
       drops for about ten cycles or a thread end holds the scatter writer.
       The output queue's head, read in cycle N, is not taken in N+1 while
       the queue writes or idles, and the row written to the bank later is
       stale at the right address and count. The blocks of a compare
       registered at the end of C1 and held through a hold are taken into
       the C2 registers from the macro output in the same way.
     - serious
     - The output queue reads a head that waits again in every cycle that
       the macro is free, and offers it only in the cycle after a read. The
       waiting head counts as an entry, so that no row is written into its
       slot while the queue fills behind it. The compare reads the blocks of
       the compare registered at the end of C1 again in the first cycle
       after a hold, with C0 and C1 held and a bubble in the registers at
       the end of C2. The SRAM model follows the read contract, also
       in two-state runs.
     - bench runs test=queue_head and test=compare_hold, which fail on
       release 1.0's RTL with the corrected model
   * - R13
     - Lowering THREAD_LIMIT while threads run limits context numbers, not
       running threads. With the read port stalled, eight threads run on
       engine 0, THREAD_LIMIT is written with 2, and a ninth descriptor
       starts in context 0 as soon as the first thread completes, with six
       still running.
     - moderate
     - A context is chosen only while the running threads are fewer than
       the limit that the setting register holds in the next cycle.
     - bench run test=limit_lower, which fails on release 1.0's RTL

5. Review of Release 1.1
========================

Release 1.1's changes to the two specifications were reviewed in one pass
that had only the requirements and the specifications, while the release
run R4 ran. Each finding was then run against the RTL in the simulator,
with directed cases in a scratch copy of the testbench. One finding, R14,
is a fault of the design. It is open in release 1.1 and fixed in release
1.2. R19 is a fault of release 1.1's ECO structure, which release 1.2 does
not repeat. The others were faults of the text, now corrected, and one was
unfounded (section 6).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - Run test=stall with lists of 402 entries instead of 400, so that the
       last compare of each dense thread gives a padded row with the end
       flag. No compaction hold or re-read bubble follows such an end, so
       the two cycles in which the end blocks the scatter writer fill the
       staging FIFO and a row is written into the output queue's macro.
       The queue then writes and reads the macro in turn, and on every
       engine the write port idles 27 cycles after the first thread end
       and 69 across four, against at most four after each end
       (Macoma-IXE Interface Specification, section 9). Results, counts
       and order stay exact.
     - moderate
     - Open in release 1.1. Fixed in release 1.2 by a metal-only ECO on
       release 1.1's spare cells. While the scatter writer has a
       completion pending, the output queue writes no full staging FIFO
       into an empty queue (section 7 and Macoma-IXE Design
       Specification, section 11).
     - release 1.2's run test=stall, which fails on release 1.1's RTL
       with 27 idle cycles after the first end (``make bench
       BENCH_CASE=eco/release_1_2_tb.patch`` then passes)
   * - R15
     - The hold rule of the compare read as re-reading the compare that
       waits at the macro inputs, which would lose the compare whose data
       was on the macro outputs during the hold.
     - minor
     - Text only. The RTL reads again the compare registered at the end of
       C1, whose data was lost (Macoma-IXE Design Specification, sections
       2.2 and 2.4).
     - bench run test=compare_hold
   * - R16
     - The output queue's write and read order was not stated for a push
       into a full staging FIFO in the cycle that a write empties it, nor
       for a full FIFO in front of a full queue, where a write-first rule
       would never read again.
     - minor
     - Text only. Compaction never writes a full FIFO, and a full queue
       gives the cycle to the read. The full-plus-full state cannot arise at
       width 4 (Macoma-IXE Design Specification, section 2.4).
     - bench runs test=stall and test=queue_head
   * - R17
     - A head read from the queue but not yet taken was not stated to count
       as an entry, so a row arriving behind it could bypass it.
     - minor
     - Text only. The RTL keeps the head as an entry until the scatter
       writer takes it, and the queue is not empty meanwhile.
     - bench run test=queue_head
   * - R18
     - When a THREAD_LIMIT write takes effect against a descriptor sent just
       before it, and whether a thread that has finished comparing but
       waits for its completion counts, were not stated.
     - minor
     - Text only. The RTL counts contexts in use, up to the completion's
       acceptance, and applies a new limit to every descriptor accepted
       after the write (Macoma-IXE Interface Specification, sections 5.5
       and 8).
     - bench run test=limit_lower
   * - R19
     - The release 1.1 ECO keeps the new RTL in ``rtl/`` and rebuilds
       release 1.0 from a patch back to it, and each level's one sign-off
       configuration carries the frozen table. The requirements ask for the
       frozen design's RTL to stay, the change as a patch that make applies
       to a copy, and a sign-off configuration of the ECO's own.
     - moderate
     - Not changed in release 1.1. The release 1.0 layouts rebuild
       byte-identical from the patch, and each level's configuration judges
       the ECO against them through its frozen table. Release 1.2 takes
       the form that the requirements ask for. Release 1.1's RTL,
       testbench, scripts and configurations stay unchanged, the patches
       in ``eco/`` are applied by make to a copy, and each level has a
       sign-off configuration of release 1.2's own with a ``[frozen]``
       table and its own goals.
     - ``make base_engine``, ``make base_cluster``, runs S3, R3 and R4.
       For release 1.2, ``make bench_eco``, ``make metal``, ``make
       metal_top`` and the configurations ``ixe_engine_eco`` and
       ``macoma_ixe_eco``
   * - R20
     - The spare-cell text placed repeater chains in the channels, 5 of the
       top's groups in the south strip, and every input of a group on its
       tie cell, and left the spare flops' place in the scan chains unsaid.
       The cross-references of three interface rules named sections that
       do not hold them.
     - minor
     - Text only. The channels hold no cells, all 34 groups stand in the
       north strip, the spare flop's clock is on a leaf, and spare flops are
       on no chain. Spare cells carry no logic function until a fix uses
       them.
     - run S3's layout (record Release 1.1, Functional ECO, section 5)

6. Checked and Sound
====================

The review of release 1.1 also worked through the following and found them
sound: window reads used only in the cycle after the read, the queue head
under a stalled write port, response-beat writes against reads first with
``bank_rd_rsp_ready`` low for at most two cycles, the re-read of a held
block against writes to its slot, the path's fill under a stalled write
port, THREAD_LIMIT lowered and raised with threads running, ENGINE_ENABLE
cleared mid-traffic, the gating rule against every access that release 1.1
adds, reset mid-traffic with unknown macro outputs, and the full-load rate
with a hold and bubble at each thread end. Its finding that the ECO would
have to move registers to a new clock gate was unfounded. Release 1.1 moves
no register to another gate, and its new terms change the enables of the
existing gates of C0, C1 and C2, which sign-off's equivalence check proves
as enables.

The passes of the plan also worked through the following and found them
sound: the four-cycle thread loop against the six-cycle limit, the window
slot mapping, the advance rule for strictly ascending lists, fetch depth
against a 32-cycle latency, pin counts on both partition edges, the
partition size at 53%, the die size, the C2 and C3 paths, the
central-to-slice wire of about 760 um, the port budgets, the M6 bands
against the bus count, and leakage at SS against the idle budget.

7. Review of Release 1.2
========================

Release 1.2 fixes R14 as a metal-only ECO on release 1.1's spare cells
(Macoma-IXE Design Specification, section 11). Its patches, flow and
sign-off configurations were reviewed in one independent pass by reading,
made by an engineer who had no part in the change, and each finding was
then run against the patched RTL in the simulator or checked by
calculation. The findings are listed below. F2 and F4 stay open in both
releases, and the others are fixed in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The bound of run test=stall summed the idle write cycles from the
       first thread end and held them to 4, 8, 12 and 16 at the later
       ends, so a slow end could hide behind faster ones. A mutant that
       holds the completion of context 3 four cycles longer idles 6
       cycles after the fourth end (7 with lists of 402 entries), and all
       twelve runs passed.
     - moderate
     - The testbench patch bounds each gap between consecutive ends at
       four cycles. The figure ``thread_end_idle_cycles`` is the largest
       gap, with a sign-off goal of at most 4.
     - run test=stall, which the context 3 mutant now fails
   * - F2
     - No check covers the idle write cycles before the first thread end.
       A mutant that stops the scatter writer for five cycles at each
       thread's 51st row idles 58 or 59 cycles there, and every run
       passes. Both releases idle 8 or 9 cycles while the windows fill
       and 2 in steady state before the first end, where the Macoma-IXE
       Interface Specification, section 9, gave one row a cycle for as
       long as four threads run.
     - moderate
     - Open, not fixed in release 1.2. The Macoma-IXE Interface
       Specification, section 9, now states these idle cycles for both
       releases. That section is still to state where the rule starts,
       or the RTL is to change. R22 in section 8 fixes the idle cycles in
       steady state, and the fill of the windows at the start remains as
       the Macoma-IXE Interface Specification, section 9, states it.
     - none
   * - F3
     - The idle cycles after the fifth thread end are not measured. A
       mutant that holds the completion of the context that ends fifth
       for 20 more cycles idles 21 or 22 cycles there, and every run
       passes. After the fifth end only three threads run, so the rule
       does not apply, but section 9 read as if it did.
     - minor
     - Text only. Section 9 states that the bound applies to an end
       after which four threads still run.
     - run test=stall (the first four of eight ends)
   * - F4
     - With eight dense threads of 400 entries, ``bank_wr_ready`` low for
       two cycles, five cycles after the first end, starts the backlog of
       R14. The write port idles 24, 20, 8 and 7 cycles over the next
       four ends, in release 1.1 as in release 1.2. A drop of one cycle
       recovers. The wording of section 9 allows it.
     - moderate
     - Open, not in release 1.2. A trial change that writes the staging
       FIFO into the macro only while the scatter writer's port is
       stalled gives 7, 2, 2 and 5. It changes the backlog rule of the
       Macoma-IXE Design Specification, section 2.4, and has had no
       review and no check that it fits in metal. Section 9 states the
       backlog for both releases. R21 in section 8 fixes it.
     - none
   * - F5
     - The patch's RTL comment held that the wait ends within two cycles
       on a ready port, but a stalled completion port keeps the
       completion pending. With ``cpl_ready`` low, ``bank_wr_ready``
       high, and six short threads and then two dense ones on engine 0,
       it stays pending 474 cycles, and
       engine 0 completes 15 compares in 600 cycles, against 76 in
       release 1.1. Nothing deadlocks. The Macoma-IXE Design
       Specification, section 2.4, said that the queue is written while
       it holds an entry or the staging FIFO is full, and that the path
       fills to 64 or 65 entries, which release 1.2 no longer does while
       a completion is pending.
     - minor
     - The comment is corrected in the patch. Section 2.4 of the Design
       Specification states both rules for each release.
     - the review's directed cases with the completion port and the
       write port stalled
   * - F6
     - The first cut of the spare mapping was the output queue's
       inverted write strobe ``eco_net_11_Y`` (17 loads), driven by the
       new OAI21x1. Its M4 jog was removed, so V3 and M4 changed, the
       17 loads saw a slew of 258 ps, and the metal stage's setup slack
       at SS was +23.2 ps (router extraction).
     - moderate
     - The mapping script also weighs each single-load input of the
       cut's driver and takes ``eco_net_10_Y``, one input of the
       strobe's AO331 driver. V3 and M4 are held, the 17 loads keep their
       x2 driver, and the setup slack at SS is +43.0 ps, release 1.1's
       figure.
     - ``make metal`` (layer list and timing of the metal stage)
   * - F7
     - R14 was covered by ``tests/cases/bench_stall_padded_end.patch``,
       which no longer applies on top of release 1.2's testbench patch.
     - minor
     - R14 points at release 1.2's run test=stall.
     - ``make bench BENCH_CASE=eco/release_1_2_tb.patch`` on release
       1.1's RTL

Three fixes of R14 were weighed, and their cost in spare gates and their
results are listed below. A and B were each run through the testbench's
twelve runs on a patched copy (``make bench_eco`` for B). The idle cycles
are those of run test=stall with lists of 402 entries, and the rate is
that of run test=workload in compares per thousand cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 37 26 32

   * - Fix
     - Change
     - Spare gates
     - Result
   * - A
     - A compare that ends its thread with a single row holds compaction
       for one cycle, as an end marker behind a full row does (six lines
       added and one removed in ``ixe_compact``).
     - 3 (INV, NAND2, OAI21), an estimate neither proved nor timed. The
       project's mapping script finds no patch, because the term needs
       three nets.
     - 12 of 12 runs, 2 idle cycles after each end, rate 975.0
   * - B
     - The scatter writer's pending completion is brought out as
       ``completion_pending``, and the output queue writes no full
       staging FIFO into an empty queue while it is set.
     - 3 (2 INV, OAI21), mapped by the project's script
     - 12 of 12 runs, 2 to 4 idle cycles after each end, rate 977.1 as
       in release 1.1
   * - C
     - A third staging entry.
     - about 263 flops, 261 two-input muxes and up to 33 clock gates,
       against 23 spare flops and 207 spare gates
     - counted only, since it needs a change of the base layers

B was chosen. It takes as many spare gates as A, the project's own flow
maps it, and it costs no throughput.

The review found the following sound:

- the substitution at the cut, in which ``eco_net_5_Y`` stands for the
  queue not being idle, proved on every register state by a SAT miter of
  the cut net
- no deadlock or starvation with the completion port or the write port
  stalled, with two ends three cycles apart, and with a reset in
  mid-traffic
- the other interface rules (order, the completion after the last row is
  accepted, the 64-entry bound), which the change leaves as they were
- layout changes confined to the seven nets of the patch, and the held
  layers identical in a GDS XOR (made on the first cut's layout)

The review did not check the following:

- equivalence of the whole netlist, which rests on sign-off's
  equivalence check
- F4's trial change beyond the testbench and the review's cases
- the cluster's flow and views
- crosstalk

8. Write Rate under Dense Threads
=================================

Dense threads, whose two lists are identical, give one full row a compare,
and the compare consumes one read beat a cycle in all. The engine must then
take a read beat and write a row in every cycle while four or more threads
run. Two faults kept it from doing so, and both are fixed in the RTL, which
is laid out again from synthesis at both levels (Macoma-IXE Design
Specification, section 11). The findings are listed below. Each fault is put
back into a copy of the RTL by a fault case of ``make bench``, which CI
requires to fail.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - Eight dense threads on every engine at a read latency of 32 cycles,
       and ``bank_wr_ready`` low for two cycles once. The staging FIFO
       fills and a row is written into the output queue's macro. The queue
       then gave its single port to writes and reads in turn, so the
       backlog passed one row every two cycles while compaction added one
       a cycle, and the engine wrote 0.499 rows a cycle for as long as
       dense threads ran. Any pause of the scatter writer of two cycles or
       more started it, the drop after a thread end of F4 included.
     - moderate
     - While the scatter writer takes a head from the macro, the macro is
       read in every cycle and new rows wait in the staging FIFO, so a
       backlog drains at one row a cycle while compaction holds the
       compare. No row is written in the cycle in which the last entry
       leaves, so the next row bypasses the macro. A head that waits is
       read again in turn with writes and is offered at least every other
       cycle (Macoma-IXE Design Specification, section 2.4).
     - bench run test=port_drop, 0.991 and 0.989 rows a cycle in its two
       windows (``make bench`` at commit 0dcd9bf), and 0.499 with the old
       arbitration (``make bench
       BENCH_CASE=tests/cases/bench_outq_alternate.patch``). ``make
       rate_sweep`` at commit a4dc041 gives 0.988 to 1.000 rows a cycle
       after a two-cycle drop in its sustained run.
   * - R22
     - Dense threads of mixed lengths at read latencies of 32, 1 and 8
       cycles (the three mixes of bench run test=dense_ends). With a
       four-beat response buffer, ``bank_rd_rsp_ready`` fell whenever two
       beats waited for a macro that the compare read, the banks' queue
       grew until all 64 tags were in flight, and the compare idled. A
       beat that had waited one cycle also kept the compare's reads off
       its macro, which idled the compare too. One interval between
       thread ends held 22, 54 and 15 idle write cycles in the three
       mixes, against at most 4. The same cause gave the idle cycles in
       steady state of F2.
     - moderate
     - The response buffer holds five beats, which take their list's
       write path ahead of a new beat. The scheduler prefers threads whose
       reads leave every buffered beat's macro free. A buffered beat
       blocks reads of its macro only after it has waited seven cycles, or
       while the buffer is full. A new beat that finds the buffer full
       waits in the input register, and ``bank_rd_rsp_ready`` stays high
       while that register will be free (Macoma-IXE Design Specification,
       section 2.4). R23 gives the reason for five beats.
     - bench run test=dense_ends, worst interval 3 (``make bench`` at
       commit 7c0a965), and 22 and 54 with release 1.2's buffer policy
       (``make bench BENCH_CASE=tests/cases/bench_response_four.patch``).
       ``make rate_sweep`` at commit d1ee923 gives at most 4 in the three
       mixes and in the third at a latency of 40 cycles.
   * - R23
     - The fix of R22 as first made: an eight-beat response buffer, with
       the new beat ahead of buffered beats and no steering of the
       scheduler. Synthesis of the partition gave 5,136.3 um2 of cells, a
       start utilization of 55.65% of the fixed core against 53% and the
       floorplan check's tolerance of one point. The die of 23,914.8 um2
       against a limit of 24,000 um2, and the cluster's outline, left no
       room for a larger core, and CI failed.
     - serious
     - Five beats, with the buffer's priority, the steering and the held
       input beat of R22's fix. The steering keeps the buffer nearly
       empty, so that five beats hold what eight held before. Start
       utilization 53.71%. Smaller buffers without the steering failed
       the rate sweep's fixed cases or many of its random mixes.
     - ``make check_floorplan`` at commit 324d32b, and 53.75% at
       7c0a965 (CI's floorplan check). ``make rate_sweep`` with 1,200 random mixes: 1 interval
       above the bound (5 idle cycles), against 12 (up to 10) with the
       eight-beat buffer.

In ``make bench`` at commit 7c0a965 all twelve runs passed, with 4 idle
cycles in the worst interval of run test=stall and 998.3 compares per
thousand cycles in the full-load run, against 977.1 in release 1.2. Two
misses stayed open after these fixes: two random mixes of ``make
rate_sweep`` at 5 and 6 idle write cycles in an interval, and 0.666 rows a
cycle at block width 8. Section 10 gives their causes and fixes.

9. Review of the Five-beat Response Buffer
==========================================

R23 changes the engine's architecture, so the change was reviewed at commit
324d32b by a pass that had no part in it and had the requirements, the
specifications and the RTL. The pass simulated the project's bench and rate
sweep, 3,000 more random mixes of the sweep, and a testbench of its own that
checks every window write against the expected beat and slot, every match
count, that no beat is delivered while one is held, and that
``bank_rd_rsp_ready`` is never low for more than two cycles, over 420 runs
with random latencies, response gaps, ``bank_wr_ready`` drops, short lists
and resets with responses still owed. It found no fault of data, order or
liveness. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - Rate sweep seed 698 (read latency 27 cycles). A beat of list B
       waits for macro 1 while every ready thread's next read of list B
       is on macro 1, so no thread is clear and the pick falls back to
       round robin. At its seventh waiting cycle the beat blocked the
       pick for two cycles, and the interval after a thread end held 5
       idle write cycles with eight threads running.
     - moderate
     - One blocked pick leaves the macro free for the write, so a beat
       whose count reaches 7 blocks one pick and its count steps back,
       and it blocks every other pick until it is written (commit
       7c0a965).
     - ``make rate_sweep`` at commit 7c0a965, seed 698 within the bound.
       Random mixes above the bound in 4,000: 3 before, 2 after.
   * - R25
     - The pick is no longer round robin. The longest run of picks that
       pass over a ready thread grew from 6 to 13 in dense mixes and from
       5 to 16 in the pass's sparse mixes.
     - minor
     - None. A passed-over thread's reads meet a buffered beat's macro,
       and the beat is written or blocks a pick within seven cycles. The
       Macoma-IXE Design Specification, section 2.4, states the
       preference.
     - The pass's runs. No run bounds the wait of one thread.
   * - R26
     - The Macoma-IXE Design Specification, section 2.4, still described
       the eight-beat buffer.
     - minor
     - Rewritten for the five-beat buffer.
     - Not applicable.

The pass did not check timing, the gate-level netlists, the four-state
simulation or the cluster beyond ``make bench``, which the sign-off runs
cover, and made no formal proof.

10. Release 1.4, Write Rate at Thread Ends
==========================================

Release 1.3 left two misses of the write-rate bound of the Macoma-IXE
Interface Specification, section 9. In 4,000 random mixes of ``make
rate_sweep`` at commit 7c0a965, two intervals after which four threads
still ran held 5 and 6 idle write cycles (seeds 1872 and 3786), and at
block width 8 dense threads wrote 0.666 rows a cycle. The causes were
traced in single runs of one engine with a trace of every write-port,
compare and response cycle, and the fixes are in the RTL of commits
de2f3df and 2e5a546. Both levels are laid out again from synthesis (run
R5) and signed off (run S10). The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R27
     - A thread end stopped the scatter writer: it took no row while a
       completion was pending, and the completion waited until every row
       in the write port had been accepted. Every end of a dense thread
       cost two idle write cycles, and an end row with no records after a
       full last row added a hold of compaction. Where a read beat was
       lost near an end as well, an interval reached 5 or 6 idle cycles.
     - moderate
     - Rows of other threads pass a pending completion. The scatter writer
       counts the rows in its write port up to the thread's last one and
       sends the completion once they are accepted. A second thread end
       waits until the first completion has left. The last full row of a
       thread carries the end flag, and an extra row follows only for
       records left over or when the compare gives no row (Macoma-IXE
       Design Specification, sections 2.2 and 2.4).
     - Bench run test=stall, 3 idle cycles at the worst end (4 before).
       Bench run test=end_stall ends threads on a stalled write port, and
       fails on ``tests/cases/bench_scatter_rows_ahead.patch`` (a
       miscounted write port). The RTL's assertion in the output queue
       fails on ``tests/cases/bench_outq_end_write.patch``. No fault case
       restores release 1.3's scatter writer.
   * - R28
     - While the response buffer was full, every beat that had waited a
       cycle blocked every pick of its macro. Threads that ran in step
       then read the same macros and were blocked together, and the
       compare idled for a cycle.
     - moderate
     - Under that pressure only the oldest waiting beat of each list
       blocks its macro, so threads that read the other macro of a window
       go on, and threads that run in step move apart. A beat that has
       waited seven cycles still blocks every other pick.
     - ``make rate_sweep``, random mixes. ``make rate_cases`` fails on
       ``tests/cases/bench_response_buffered_five.patch`` (77, 53 and 54
       idle cycles in the three random mixes). No fault case restores
       release 1.3's blocking rule alone.
   * - R29
     - Dense threads consume one read beat a cycle, which is all that the
       read port delivers, so the windows held no reserve. Each cycle in
       which the port lost a beat (a thread's first beat, a beat that
       waited in the buffer) became an idle compare and, three cycles
       later, an idle write cycle.
     - moderate
     - Start-up fill: once the engine has had no thread, its compares wait
       96 cycles from the first start, while fetch requests beats, so the
       windows hold a reserve. A thread that only flushes does not wait.
     - ``make rate_sweep``: 0 of 4,000 random mixes above the bound at
       width 4 (worst 3), against 2 before.
   * - R30
     - At block width 8 a compare of two identical lists gives two full
       rows and holds the pipeline after each. The hold read the C1
       blocks again, which cost a third cycle, so the engine wrote 0.666
       rows a cycle.
     - minor
     - At width 8 the read data is parked at the hold and selected while
       it lasts, and a hold costs one cycle. The width-4 netlist is
       unchanged.
     - ``make rate_sweep`` at width 8: 0.997 to 1.000 rows a cycle in the
       sustained run, worst interval 2 in 4,000 random mixes. The
       testbench does not run width 8.

A first version of the fix also made the scheduler prefer a thread whose
reads use the other macro of each window than the last compare's. The
review pass below found that it starves a thread (R31), and commit 2e5a546
removed it. Without it the sweep's results were the same.

The change was reviewed at commit de2f3df by a pass that had no part in it,
with the requirements, the specifications and the RTL. The pass ran the
project's bench and rate sweep and tests of its own at both widths: data,
order and counts of every row and completion, starvation of one thread
among dense threads, and the latency of a descriptor to an idle engine. It
found no fault of data, order or completion. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R31
     - A thread whose lists sit on different window macros, so that only
       list A advances, next to seven dense threads. The macro
       preference passed it over for 2,965 picks in a row at width 4 and
       1,746 at width 8, and its completion came at cycle 16,117 instead
       of 7,117.
     - serious
     - The preference is removed, and the pick is that of release 1.3
       (commit 2e5a546). The same case then passes the thread over for at
       most 25 picks at width 4 and 11 at width 8 (scratch run at commit
       2e5a546).
     - The pass's run, repeated at commit 2e5a546. No run of the bench
       bounds the wait of one thread (R25 stays open).
   * - R32
     - The start-up fill delays the first completion of an engine that
       had no thread: one short descriptor took 114 cycles to its
       completion, against 55 before.
     - minor
     - None. The Macoma-IXE Interface Specification, section 9, states
       the added latency of up to 96 cycles.
     - Not applicable.

The pass found the width-8 bench figures that depend on the block width
(COMPARE_COUNT of run test=stall, and the compare count of a stalled port)
computed for width 4, since the testbench's model assumes the product's
width. A testbench pass that had not written the RTL added run
test=end_stall, and found that its scoreboard accepted a completion in the
same cycle as the acceptance of the thread's last row, where the Interface
Specification, section 7, asks for the completion after it. The scoreboard
now fails such a completion, and ``make bench`` fails on
``tests/cases/bench_completion_early.patch`` (a completion that does not
wait for the rows in the write port). The passes did not check timing, the
netlists or the cluster beyond ``make bench``, and made no formal proof.

11. Release 1.5, Sustained Write Rate
=====================================

Release 1.4 met the write-rate bound of the Macoma-IXE Interface
Specification, section 9, only as long as the reserve of the start-up fill
lasted. Under a load that keeps eight threads running and sends a descriptor
at every completion, the engine broke the bound once the reserve was gone.
The testbench of ``tests/rate`` ran the sustained runs on the RTL of commit
39e5bb5: the run of 1,001-entry lists at a read latency of 32 cycles first
broke it at cycle 30,353 and reached 68 idle write cycles in one interval,
and 4 of 32 uniform and 20 of 32 tail mixes broke it at width 4. No run
broke it at width 8. The causes were traced in single runs of one engine
with a trace of every write-port, compare and response cycle, and the fixes
are in the RTL of commit 7320da9. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R33
     - The reserve of the start-up fill shrank by a beat at every end of
       a list whose last beat holds one block and at every refused
       response, and nothing restored it while threads kept running. Once
       it was gone the windows held about one beat a stream, beats for
       the macro being read filled the response buffer, and the compare
       idled for two cycles every 18 to 50 cycles.
     - moderate
     - At width 4, fetch counts the beats present in the windows of
       running threads. At a thread end with fewer than 48 present and at
       least five threads holding data, the compare waits one cycle, in
       which the read port adds a beat.
     - ``make rate_sweep`` and ``make rate_cases``, sustained runs.
       ``make rate_cases`` fails on ``tests/cases/rate_refill_off.patch``
       (the wait removed), in the sustained mixes of seed 24.
   * - R34
     - Threads that ran in step read the same macro of each window for
       16 cycles at a time. Beats for that macro filled the response
       buffer, every ready thread was blocked, and the compare idled for
       two cycles every 18 cycles, with 50 beats present.
     - moderate
     - Within each preference group of the scheduler, a thread whose
       next list A read is in the other macro than the last compare's
       goes first, so reads alternate and threads in step move apart.
     - ``make rate_sweep``, sustained runs. ``make rate_cases`` fails on
       ``tests/cases/rate_alternation_off.patch`` (the alternation
       removed), in the sustained uniform mix of seed 24.
   * - R35
     - Under plain round robin every stream receives a sixteenth of the
       reads, so a thread whose windows had run dry could not catch up
       while others held full windows. Its thread dropped out of the
       ready set, and the rest ran in step (R34).
     - minor
     - At width 4, streams with fewer than 8 beats in their windows and
       in flight, and every stream within its first 16 requests, are
       requested first, in round robin among themselves. The first 16
       requests keep the turn of 15 requests that section 6.1 of the
       Interface Specification gives a young list.
     - ``make rate_cases`` fails on ``tests/cases/rate_urgent_off.patch``
       (plain round robin), in the sustained tail mix of seed 48. The
       testbench's check of section 6.1 failed a first version without
       the rule for the first 16 requests, in eight of its twelve runs.

The alternation of R34 is close to the preference that commit 2e5a546
removed for R31. It differs in that it looks at list A alone and acts only
within the groups of the buffer's preference. The case of R31 was rebuilt
on a scratch copy of the rate testbench (a thread whose list A lies wholly
below list B among eleven descriptors of 2,000 entries, the others dense,
eight of them running at a time, and the same with the lists swapped, at
read latencies of 7 to 56 cycles). The new pick
passed a ready thread over for at most 25 picks at width 4 and 15 at width
8, against at most 47 and 22 with the pick of commit 39e5bb5. This case is
not part of the bench or of the rate runs, and no run bounds the wait of
one thread (R25 stays open).

The three changes add 917 cells to the partition after synthesis (29,519
against 28,602), which raised its start utilization to 54.25% in the fixed
core, beyond the floorplan check's limit of one point from 53%. Synthesis
now builds the partition at high effort and removes its constant
registers, which brings the start to 53.94% (commit 3af289a).

The change was reviewed at commit 7320da9 by a pass that had no part in
it, with the requirements, the specifications and the RTL, while run S11
signed the layouts off. The pass ran the project's bench and
``make rate_cases``, and scratch testbenches of its own at both widths: a
scoreboard of every row and completion in 100 random seeds at each width
with empty, one-entry and long lists, overflowing capacities, read
latencies of 1 to 63 cycles and random stalls of every ready input, thread
limits of 1 to 8, the round-robin turn of section 6.1, the case of R31
(48 runs), and sustained mixes of short threads. It found no fault of data,
order, counts or completions, no hang in two-state terms and no
starvation: a ready thread was passed over for at most 31 picks at width 4
and 18 at width 8 in the case of R31 (51 and 19 with release 1.4's pick),
and a young stream waited at most 15 requests. Its findings are listed
below. R36 is fixed, and R37 in part.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R36
     - In the cycle in which a context starts, it counts as running, but
       its beat counts still hold their old values, which are unknown when
       the context is used for the first time after reset. The reserve
       count and the count of threads with data are then unknown for a
       cycle. When a thread end meets that cycle with five threads holding
       data, the compare's issue goes unknown and the engine hangs in
       four-state simulation (one engine, seven dense threads of 400
       entries, the eighth descriptor started at cycle 904, in context 7).
       In silicon only one refill decision is wrong.
     - serious for verification
     - Both counts leave out the context that starts in that cycle
       (commit ec25d79).
     - Run ``test=late_context`` starts context 7 of engines 1 to 7 from
       three cycles before a thread end to three after it. ``make bench``
       fails on ``tests/cases/bench_start_unreset.patch`` (the old
       counts), with engines 3 to 6 hung.
   * - R37
     - At width 8, sustained mixes of threads whose lengths are one more
       than a multiple of 8 (97 to 241 entries) break the bound in 12 of
       60 seeds, with 5 idle cycles in one interval. The alternation of
       R34 causes it: without it 1 of 60 fails, as with release 1.4.
     - moderate
     - The alternation acts at width 4 only (commit 039aab1). At width 8
       2 of the 180 short mixes still break the bound, with 5 idle cycles
       (seed 33 of the tail mixes and seed 11 of the 97 to 136 entry
       mixes). Section 9 of the Interface Specification now gives 6 idle
       cycles as the bound for sustained loads of short threads at width
       8, the worst interval measured (section 12).
     - ``make rate_sweep``, which holds width 8's short mixes to 6.
   * - R38
     - At width 4, sustained mixes of short threads still break the bound:
       100 to 250 entries in 2 of 60 seeds, lengths one more than a
       multiple of 8 (97 to 241) in 3 of 60, and 97 to 136 entries in 9
       of 60, with up to 6 idle cycles in one interval and four to six
       threads running. Release 1.4 broke it in 35, 55 and 28 of the
       same seeds, with up to 12. With the fix of R36 the counts are 1, 2
       and 13 of 60, with up to 7.
     - moderate
     - In part, by R39 and R40 (section 12). 31 of 6,000 short runs
       remain (R41).
     - ``make rate_sweep``, which fails in the 31 runs of R41.

12. Release 1.5, Short Threads
==============================

Sustained loads of short threads end a thread every few dozen cycles, and
the windows run with a small reserve, so losses near thread ends add up
within one interval. Two of the losses came from the engine itself and are
mended. The runs were traced on the rate testbench at width 4, with every
read answered 18 to 60 cycles after its request.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R39
     - Two thread ends in consecutive compares. The scatter writer held one
       pending completion, so the second thread's last row waited at the
       head of the output queue until the first completion had been
       pushed. The write port idled for two cycles, and the output queue,
       which writes no row while a thread end waits at its head, held the
       compaction and with it two compares and a refresh read (5 idle
       cycles in one interval of the issue's load, tiny mix of seed 38 at
       latency 18).
     - moderate
     - The scatter writer holds two pending completions, each with its own
       count of rows in the write port, and sends them in the order of
       their ends (commit 42346c0).
     - ``make rate_cases``: the directed load of two ends (mode pair, ends
       in cycles 822 and 823, against 822 and 825 before). It fails on
       ``tests/cases/rate_pending_one.patch`` in the timed tiny mixes of
       seeds 38 and 3.
   * - R40
     - Four running threads that compare in step read one macro of both
       windows for eight cycles. The read port meanwhile served the first
       beats of starting threads, and a beat for the macro being read
       waited in the response buffer with every later beat of its stream
       behind it, although their slots were in the other macro. The five
       entries filled within six cycles, ``bank_rd_rsp_ready`` fell and the
       pressure block stopped the compare for two cycles, every ten cycles
       (9 idle cycles in one interval, short mix of seed 24 at latency 49).
       Since every thread issues once in each four issues, no order of
       picks moves the threads apart without idle cycles, and a change of
       the scheduler alone moved the losses between intervals.
     - moderate
     - A read beat may pass one waiting beat of its own stream and is
       written to the other macro at once. A flag for each stream keeps it
       out of the present count until the passed beat is written (16 flops,
       commit 7b7a460).
     - ``make rate_cases``: timed short mixes of seeds 24 and 71 and tiny
       mix of seed 100. It fails on
       ``tests/cases/rate_stream_pass_off.patch`` in all three.
   * - R41
     - Sustained loads of short threads at width 4 break the bound in 31
       of the 6,000 short runs of ``make rate_sweep`` (1,000 seeds of each
       mix under each feed), about one run in 190, at read latencies of 9
       to 60 cycles, with 5 to 7 idle cycles in one interval. Three losses
       add up there. Refill waits: each thread end with the reserve low
       makes the compare wait a cycle, and when three ends fall within
       four compares the three waits land in the interval after the third
       end. Refusals: threads that compare in step read one macro of both
       windows for several cycles, the read port's round robin delivers
       one beat each for different streams, all due in that macro, the
       five entries fill, ``bank_rd_rsp_ready`` falls for two cycles and
       the pressure block stops the compare twice. Nothing moves the
       threads' phase apart, so the pair can come back in the same
       phase. Runs on the cluster with one engine loaded have been
       reported with such pairs every 18 cycles and up to 16 idle cycles
       in one interval, about one run in 330, at read latencies of 7 to
       51 cycles. They were not repeated on the engine's testbench.
       Supply: at read latencies of 55 to 60 cycles, several threads
       start together, each starting stream's first 16 requests are
       urgent, the running streams, whose reads in flight count as held,
       are not, and the running threads run dry in scattered cycles. Of
       the 32 intervals above the bound (31 runs), 12 begin with three
       refill waits, 10 of them with a refusal pair later in the
       interval (read latencies 9 to 60), and 20 lose their cycles to
       supply at latencies of 55 to 60.
     - moderate
     - Open. Trials of the read port's order, of the first requests'
       urgency and of the refill's timing are listed in the record
       Release 1.5, Short-thread Sweep. None held the bound in every
       run.
     - ``make rate_sweep``, which fails in these 31 runs.

In ``make rate_sweep`` at commit 43c7e68 (the RTL of commit 7b7a460) the
short mixes at width 4 break the bound in 31 of 6,000 runs, 4 and 4 of
the 100 to 250 entry mixes, 8 and 12 of the one more than a multiple of
8 mixes and 1 and 2 of the 97 to 136 entry mixes under the completion
and the timed feed. At width 8 the short mixes reach 6 idle cycles, which
the losses forced by the read port explain (R37). The fault case
``tests/cases/rate_alternation_off.patch`` had stopped failing ``make
rate_cases`` after R39, and the timed tiny mix of seed 47 at latency 60
now makes it fail.

The two mends add 22 flops. Synthesis then gave the partition 12,354.6 to
12,368.2 um2 with the macros at seeds 0 to 14, against 12,326.7 at commit
039aab1, and a start utilization of 54.06% at seed 10, beyond the
floorplan check's point. Clock gates only on groups of 16 flops and more
bring it to 12,267.8 um2 and 53.69% (``tools/README.rst``, section 4).

