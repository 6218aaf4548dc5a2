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
run R4 ran.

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
       takes the cycle when the staging FIFO is full.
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
is a fault of the design, and it is open in release 1.1. R19 is a fault of
the ECO's structure and stays. The others were faults of the text, now
corrected, and one was unfounded (section 6).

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
       The queue then writes and reads the macro in turn, and the write
       port idles 69 cycles across four thread ends on every engine,
       against at most 16 (Macoma-IXE Interface Specification, section 9).
       Results, counts and order stay exact.
     - moderate
     - Open in release 1.1. A third staging entry, or a compaction hold on
       a padded-row end as on an end marker, would keep the row out of the
       macro. The Macoma-IXE Interface Specification, section 9, states
       the fault.
     - ``tests/cases/bench_stall_padded_end.patch``, on which run
       test=stall fails with release 1.1's RTL (``make bench
       BENCH_CASE=...`` then passes)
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
       the ECO against them through its frozen table.
     - ``make base_engine``, ``make base_cluster``, runs S3, R3 and R4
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
