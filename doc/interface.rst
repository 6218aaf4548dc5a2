.. ===========================================================================
.. interface.rst : ports, packets, registers and ordering rules
.. ===========================================================================

=====================================
Macoma-IXE Interface Specification
=====================================

1. Design
=========

Macoma-IXE is the sparse-index intersection cluster of the HBM
processing-in-memory base die. The cluster (``macoma_ixe``) contains eight
engine partitions (``ixe_engine``, instances ``u_engine0`` to ``u_engine7``),
one for each pseudo-channel, and the shared top logic. A host sends
descriptors on the command stream. Each descriptor names two strictly
ascending lists of 32-bit indices in one engine's banks and a result region
in the same banks. The engine reads both lists, writes every index that
occurs in both lists to the result region, and the cluster returns a
completion with the match count.

Everything that can be seen at the ports is specified here. The plan
(Macoma-IXE Design Specification) gives the pipeline, floorplan and clocking.

2. Clocks and Reset
===================

The cluster has one clock domain. Every port is sampled and driven on the
rising edge of ``clk``.

The following table lists the clocks by mode.

=========  ==========  ========  ============  =====================================
Mode       Clock       Port      Period        ``scan_en``
=========  ==========  ========  ============  =====================================
func       core_clk    ``clk``   1.176 ns      0
shift      scan_clk    ``clk``   10.0 ns       1
=========  ==========  ========  ============  =====================================

``rst_n`` is active low and may be asserted and released at any time. It is
synchronized by two flops at the top and then registered once more, so it
acts on the top logic three cycles after the pin. One further register for
each engine and the partition's own boundary register bring it to the
engines five cycles after the pin. It must be held
low for at least 16 ``core_clk`` cycles. The length covers the synchronizer,
the two registered stages to the engines, and the eight-cycle clear of the
engine pipelines with margin. No register has an asynchronous reset.

From the cycle in which the synchronized reset reaches the logic behind a
port until that logic leaves reset, every valid and ready output of the port
is low. A valid output is withdrawn at once, even if its transfer has not been
accepted. The logic is out of reset in the cycle after the synchronized reset
falls, and a port may accept a transfer in that cycle, subject to the rules
of sections 5.4 and 6.3.

The outside agents (channel controller and banks) are not reset with the
cluster. Their obligations across a reset are given in sections 5.4 and 6.3.

3. Cluster Ports
================

Engine ``e`` owns bit ``e`` of each handshake vector and bits
``[W*e+W-1:W*e]`` of each packed bus of width ``W`` per engine.

The cluster ports are listed below.

======================  =====  ===========  ==================================================
Port                    Dir    Width        Function
======================  =====  ===========  ==================================================
``clk``                 in     1            core_clk or scan_clk
``rst_n``               in     1            reset, active low
``cmd_valid``           in     1            command beat valid
``cmd_ready``           out    1            command beat accepted
``cmd_data``            in     64           command beat (section 5)
``cpl_valid``           out    1            completion valid
``cpl_ready``           in     1            completion accepted
``cpl_data``            out    64           completion (section 5.3)
``bank_rd_req_valid``   out    8            read request valid
``bank_rd_req_ready``   in     8            read request accepted
``bank_rd_req_addr``    out    8 x 28       beat address of the read
``bank_rd_rsp_valid``   in     8            read data valid
``bank_rd_rsp_ready``   out    8            read data accepted
``bank_rd_rsp_data``    in     8 x 256      eight indices, index 0 in bits 31:0
``bank_wr_valid``       out    8            write valid
``bank_wr_ready``       in     8            write accepted
``bank_wr_addr``        out    8 x 28       beat address of the write
``bank_wr_data``        out    8 x 256      four match records, record 0 in bits 63:0
``scan_en``             in     1            1 in mode shift
``scan_in``             in     32           scan chain inputs
``scan_out``            out    32           scan chain outputs
======================  =====  ===========  ==================================================

The channel controller and the banks hold a valid beat and its data unchanged
until it is accepted.

An address counts 32-byte beats. Beat ``a`` holds bytes ``32a`` to
``32a+31`` of the pseudo-channel's address space. Beat addresses wrap from
0xFFFFFFF to 0, for list reads and result rows alike.

4. Partition Ports
==================

The partition carries the bank ports of one engine on its south edge and the
dispatch, completion, configuration and test ports on its north edge.

The partition ports are listed below.

======================  =====  =====  ==================================================
Port                    Dir    Width  Function
======================  =====  =====  ==================================================
``clk``                 in     1      core_clk or scan_clk
``rst_n``               in     1      synchronized reset from the top, active low
``disp_valid``          in     1      descriptor beat valid
``disp_ready``          out    1      descriptor beat accepted
``disp_data``           in     64     descriptor beat, as on ``cmd_data``
``done_valid``          out    1      thread completion valid
``done_ready``          in     1      thread completion accepted
``done_data``           out    64     thread completion (section 4.1)
``done_compare``        out    1      high for one cycle for each block compare
``cfg_thread_limit``    in     4      thread contexts in use (register THREAD_LIMIT)
``bank_rd_req_*``       ...    ...    as the cluster's, for one engine
``bank_rd_rsp_*``       ...    ...    as the cluster's, for one engine
``bank_wr_*``           ...    ...    as the cluster's, for one engine
``scan_en``             in     1      1 in mode shift
``scan_in``             in     4      scan chain inputs
``scan_out``            out    4      scan chain outputs
======================  =====  =====  ==================================================

A value on ``cfg_thread_limit`` governs every allocation from the second cycle
after it first appears at the pin.

The south edge carries 574 pins and the north edge 148.

4.1 Dispatch and completion
---------------------------

A descriptor crosses ``disp_data`` as the same three beats that arrived on
``cmd_data`` (section 5.2), in order. Idle cycles may fall between them, but
no beat of another descriptor. Reserved bits are driven as 0. The engine
ignores the engine field. ``disp_ready`` depends only on the free space
of the engine's two-entry boundary buffer.

The thread completion on ``done_data`` has this format.

=========  ======================================================
Bits       Field
=========  ======================================================
63:60      status: 0 done, 1 result overflow
59:56      0
55:40      tag of the descriptor
39:32      0
31:0       match count
=========  ======================================================

The top forwards it as the completion of section 5.3 with the engine number
added in bits 59:57.

4.2 Registering at the boundary
-------------------------------

Every valid and data input of the partition is registered next to its pin,
and every output is driven from a register next to its pin. Three inputs are
exceptions: ``bank_rd_req_ready``, ``bank_wr_ready`` and ``done_ready`` act in
the cycle in which they arrive on the output register of their own port. The
output register holds its beat while valid is high and ready is low, and
takes the next beat, or clears valid, in the cycle after valid and ready are
both high. This keeps each handshake exact: a beat is transferred once in
every cycle in which valid and ready are both high at the pins, and never
twice. The budget of these three paths is given in the Macoma-IXE
Design Specification, section 8.3.

The cluster's ``cpl_ready`` acts in the same way on the completion output
register at the top.

5. Command Stream
=================

5.1 Packets
-----------

The command stream carries packets of one or more 64-bit beats. Every
packet's first beat has three fixed fields.

=========  ======================================================
Bits       Field
=========  ======================================================
63:60      opcode
59:56      length: the number of beats that follow the first
55:40      tag, returned in the completion
=========  ======================================================

The opcodes are listed below.

=======  ============  ======  =================================================
Code     Packet        Length  Action
=======  ============  ======  =================================================
0x1      DESCRIPTOR    2       start a thread on an engine (section 5.2)
0x2      CFG_WRITE     0       write a register (section 5.5)
0x3      CFG_READ      0       read a register (section 5.5)
0xF      SYNC          \-      one beat, no completion (section 5.4)
others   unknown       any     rejected
=======  ============  ======  =================================================

A packet with an unknown opcode, or a known opcode with another length, is
consumed over its stated length (one beat plus the length field) and answered
with a rejected completion that carries its tag. The completion of a rejected
packet may leave before the packet's remaining beats are taken. Every packet
but SYNC receives exactly one completion. Beats after the first are taken by
position whatever their value. The host must keep bits 63:60 of every such
beat below 0xF, so that a SYNC beat can never be confused with a packet beat.

5.2 Descriptor
--------------

The three beats of a descriptor have this format. Bits not listed are
reserved, sent as 0 and ignored.

======  =======  ====================================================
Beat    Bits     Field
======  =======  ====================================================
0       63:60    opcode 0x1
0       59:56    length 2
0       55:40    tag
0       34:32    engine
0       27:0     result region, beat address
1       59:32    list A, beat address
1       31:16    list A, length in indices (0 to 65,535)
1       15:0     result capacity in rows (0 to 65,535)
2       59:32    list B, beat address
2       31:16    list B, length in indices (0 to 65,535)
======  =======  ====================================================

A list starts on a beat boundary and occupies ``ceil(length/8)`` beats.
Entries of its last beat past its length are ignored. Both lists must be
strictly ascending. For lists that are not, the thread still completes, but
the records and count are not specified.

A descriptor for an engine whose ENGINE_ENABLE bit is 0 is consumed and
answered with a rejected completion. Otherwise it enters that engine's
descriptor queue (four entries for each engine). A descriptor that finds its
engine's queue full waits in the decoder, and every later packet waits behind
it until the engine takes a descriptor. ``cmd_ready`` is driven from a
register behind registered inputs, so it falls within three cycles, and the
beats accepted before it falls are held in order and processed once the queue
has room. No beat is lost or reordered.

5.3 Completion
--------------

A completion is one beat on ``cpl_data``.

=========  =======================================================
Bits       Field
=========  =======================================================
63:60      status: 0 done, 1 result overflow, 2 rejected, 3 read data
59:57      engine (descriptor completions, else 0)
56         0
55:40      tag of the packet
39:32      register address (CFG_WRITE and CFG_READ, else 0)
31:0       match count, register data, or 0
=========  =======================================================

A CFG_WRITE that is carried out completes with status 0 and data 0. A
CFG_READ completes with status 3 and the register's value. A rejected packet
completes with status 2 and data 0. A DESCRIPTOR carries its engine field
(bits 34:32 of its first beat), a CFG_WRITE or CFG_READ its register address
(bits 39:32), even with a wrong length, and an unknown opcode 0 in both.

Completions of different engines, and of threads of one engine, come in any
order. The decoder's own completions leave in the order of their packets. The
top arbitrates round-robin between the eight engines and the decoder's own
completions, in the order engine 0 to 7 and then the decoder, starting after
the last grant. The top takes at most one completion of an engine every two
cycles, so while ``cpl_ready`` stays high the completions of one engine leave
at least two cycles apart.

5.4 Reset and SYNC
------------------

After every reset the decoder accepts and discards command beats until it has
accepted a SYNC beat (bits 63:60 equal to 0xF). The channel controller must
send a SYNC beat after each reset before its next packet, because a packet
that it was sending when the reset came may have been cut at any beat. A
SYNC beat outside a packet at any other time is accepted with no effect and
no completion. The length field of a SYNC beat is ignored.

5.5 Registers
-------------

The registers are 32 bits wide, addressed by bits 39:32 of the first beat.
CFG_WRITE takes its data from bits 31:0 of the first beat. CFG_READ ignores
bits 31:0.

=========  ================  ======  ============  ================================================
Address    Name              Access  Reset         Function
=========  ================  ======  ============  ================================================
0x00       ID                RO      0x4958_0001   identification
0x01       ENGINE_ENABLE     RW      0x0000_00FF   bit ``e`` enables engine ``e``; bits 31:8 read 0
0x02       THREAD_LIMIT      RW      0x8888_8888   bits ``4e+3:4e``: thread contexts of engine ``e``
0x03       QUEUE_LEVEL       RO      0x0000_0000   bits ``4e+3:4e``: descriptors queued for engine ``e``
0x10+e     COMPARE_COUNT     RO      0x0000_0000   block compares of engine ``e`` since reset, wrapping
=========  ================  ======  ============  ================================================

COMPARE_COUNT counts the pulses on the engine's ``done_compare`` output,
which the engine raises in the cycle after each compare's advance decision.
Reading the eight counters at the start and end of a window gives the
compare rate of section 9.

A THREAD_LIMIT field of 1 to 8 lets the engine use that many contexts at
once. The values 0 and 9 to 15 are read by the engine as 8, and read back as
written. ENGINE_ENABLE ignores written bits 31:8. A descriptor counts in
QUEUE_LEVEL from when it enters the queue until its third beat leaves for
the engine. A CFG_READ of QUEUE_LEVEL that directly follows a descriptor may
not count it yet. A write to ENGINE_ENABLE or THREAD_LIMIT applies to every
descriptor whose first beat is accepted after the write's beat. A descriptor
accepted before a THREAD_LIMIT write may start under either limit. Neither
write stops a thread that has started (section 8). COMPARE_COUNT lags the
``done_compare`` pulses by two cycles. A CFG_WRITE to a read-only or
unassigned address, and a CFG_READ of an unassigned address, are rejected.

6. Bank Ports
=============

6.1 Reads
---------

An engine reads each list beat by beat from its beat address upward, one
request a beat, and stops when the thread ends. It reads only the beats that
the list occupies and reads none twice. Up to two requests of a thread may
still be presented after its completion, and their beats are discarded. The
bank returns one response beat for each accepted request, in request order.
The latency is not bounded by this interface, but while ``bank_rd_rsp_ready``
is high and requests are outstanding, the next response must appear within 64
cycles. At most 64 requests are outstanding for each engine.

An engine has 16 read streams, list A and list B of each thread context, and
serves them round robin. While both lists of a thread still have beats to
read, a list of that thread that has had fewer than 16 of its beats read
gets its next request within 15 requests of other streams. The order of
requests is otherwise not specified.

Outside reset, an engine never holds ``bank_rd_rsp_ready`` low for more than
two consecutive cycles.

6.2 Writes
----------

The engine writes the result rows of a thread to consecutive beats from the
result region's address, row ``r`` at ``result + r``. A thread's rows are
written in row order, each once. Each row holds four match records, record
``k`` in bits ``64k+63:64k``.

=========  ====================================================
Bits       Record field
=========  ====================================================
63:32      index
31:16      position in list A (entry number from 0)
15:0       position in list B
=========  ====================================================

Records appear in ascending index order, which is also ascending position
order in both lists. The last row of a thread is padded with records of
value 0. A row is written only while its number is below the result capacity.
The rows past the capacity are not written, the match count stays exact, and
the completion has status 1. A thread with no match writes nothing.

6.3 Reads across a reset
------------------------

Responses to requests accepted before a reset may still arrive after it,
because the banks are not reset. After leaving reset, each engine holds
``bank_rd_rsp_ready`` high and discards every response beat until 64
consecutive cycles have passed without one, and only then issues its first
request. ``bank_wr_valid`` and ``bank_rd_req_valid`` are low during this
drain. A descriptor that arrives during the drain waits in the engine's
boundary buffer or in the top queue.

7. Threads
==========

A descriptor starts a thread in the lowest free context of its engine whose
number is below the engine's thread limit. A descriptor with an empty list
takes a context too, until its completion is accepted. A context is freed when its
completion has been accepted by the top and no read of it is still
outstanding.

The thread compares a block of four entries of each list at a time (the
block width, fixed at 4 by the first synthesis, see the Macoma-IXE Design
Specification). Block ``k`` of a list holds its entries ``4k`` to ``4k+3``,
which are the low or high half of beat ``k/2``. Each compare checks all 16
pairs of the two blocks for equality among the entries within the lists'
lengths, and emits a record for each equal pair. It then advances the list whose block ends with
the lower last valid entry, or both on a tie. The thread ends when a list is
exhausted. A thread whose list A or list B is empty completes at once with
count 0 and reads nothing. For strictly ascending lists the records are
exactly the common indices, each once.

The completion is sent only after the bank write port has accepted the
thread's last written row. Rows of other threads may be accepted between
that row and the completion.

8. Where Requests Meet
======================

The outcome of each case in which two requests meet on one address or
resource is given below.

=================================================  =================================================================
Case                                               Outcome
=================================================  =================================================================
Two threads with overlapping result regions        Each writes its rows as in section 6.2. The order of their writes
                                                   to a shared beat is not specified, so its final content is one of
                                                   the two rows. Counts and completions are exact.
A result region that overlaps a list being read    The read returns the beat before or after the write. The records
                                                   of that thread are not specified.
Lists of different threads that overlap            No conflict. Reads are independent.
CFG_WRITE to ENGINE_ENABLE that disables an        Descriptors already queued for the engine, and its running threads,
engine with queued descriptors                     complete normally. A descriptor whose first beat is accepted after
                                                   the write's beat is rejected.
CFG_WRITE to THREAD_LIMIT while threads run        Threads that have started continue. A new thread starts only while
                                                   fewer contexts are in use than the new limit. A context is in use
                                                   until its completion is accepted and its reads have returned, so a
                                                   thread that has finished comparing still counts.
Full descriptor queue and a stalled completion     The engine frees a context only when its completion is accepted.
stream                                             The top holds a few completions of each engine, so descriptors
                                                   are still taken while contexts and queues have room. A descriptor
                                                   that finds its engine's queue full waits in the decoder, and
                                                   every later packet waits behind it until the engine takes a
                                                   descriptor. Once its contexts and buffers are all held, the
                                                   engine takes one only after ``cpl_ready`` rises. Nothing is lost
                                                   or reordered.
Decoder completion and engine completions in the   Round-robin. The order between them is free.
same cycle
Two threads of one engine that need the same       One access a macro a cycle, reads first (Macoma-IXE Design
window macro                                       Specification, section 2.4). The order is free and does not change
                                                   any result.
=================================================  =================================================================

9. Latency and Throughput
=========================

An engine starts at most one block compare a cycle. A thread issues its next
compare at the earliest four cycles after the previous one, so four ready
threads keep the compare busy. Every compare consumes at least one block of a
list, and the bank read port delivers at most one beat (two blocks) a cycle.
The figure that the cluster is held to is the throughput goal of the
Macoma-IXE Design Specification, section 2.5.

The bounds of this section hold at both legal block widths, 4 and 8. The
testbench runs the product's width, 4, and ``make rate_sweep`` runs both.
Each bound holds for dense threads, whose two lists are identical so that
every compare but a thread's last gives one full row, while
``bank_wr_ready`` and ``cpl_ready`` stay high and reads are answered without
gaps, unless its case says otherwise. Because at most 64 requests are
outstanding (section 6.1), the bank can answer without gaps only while its
read latency stays below 64 cycles.

A cycle of the write port is idle when ``bank_wr_valid`` and
``bank_wr_ready`` are not both high. A thread ends in the cycle in which its
last row is accepted, since its completion waits for that row (section 7).
An interval runs from the cycle after one thread end up to and including the
cycle of the next end.

An engine writes one row a cycle while four or more of its threads run,
apart from the idle cycles at thread ends and before the first end. An
interval that starts with at least four of the engine's threads still
running holds at most 4 idle cycles, whether the last row of the thread that
ended is full or padded, at width 4 for every load and at width 8 for every
load but sustained loads of threads shorter than about 250 entries, where it
holds at most 6. At width 8 a dense compare takes a beat of each list, and a
list whose last beat holds one block reads a beat more than its compares
take, so such loads lose an idle cycle about once a thread wherever the
read port leaves it. A thread counts as running from the cycle in which the
first beat of both its lists has arrived. The bound applies at every point
of a run of any length, also under a load that never lets the engine go
idle. Sustained loads of short threads still break it at width 4 in about
one run in 190 of ``make rate_sweep``, as given at the end of this
section.

The testbench checks this bound in three runs. Run ``test=stall`` gives
every engine eight threads of 400 entries, whose last rows are full, and
then eight of 402 entries, whose last rows are padded, at a read latency of
32 cycles, and bounds the intervals after the first four ends. Run
``test=dense_ends`` gives every engine mixes a to e below, run
``test=end_mixes`` mixes f to i, and both bound every interval after which
four threads still run. In ``make bench`` at commit 11fa970 the worst
interval held 2 idle cycles in run ``test=stall``, 0 in run
``test=dense_ends`` and 1 in run ``test=end_mixes`` (figures
``thread_end_idle_cycles``, ``idle_between_ends`` and ``end_mixes_idle``).

The mixes of both runs are listed below. Each engine takes the threads of a
mix in the order given.

===  ========  ==========================================================================
Mix  Latency   Thread lengths in entries
===  ========  ==========================================================================
a    32        590, 413, 629, 1,293, 169, 130, 1,332, 686
b    1         1,477, 1,332, 327, 857, 1,283, 271, 1,106, 1,089, 1,465, 411, 632, 1,297
c    8         1,311, 253, 951, 237, 1,496, 1,330, 1,285, 324, 1,219, 1,310, 1,084, 1,224
d    30        1,000, 1,210, 991, 186, 1,003, 1,219, 452, 656
e    7         1,336, 605, 1,194, 270, 941, 989, 944, 436, 391, 994, 518
f    13        1,474, 1,470, 197, 1,102, 1,128, 1,445, 765, 979, 137, 186, 484, 986
g    10        687, 708, 467, 1,318, 351, 1,053, 767, 736, 1,471
h    9         1,182, 505, 1,279, 1,035, 692, 990, 724, 376, 1,036, 843, 1,451, 1,438
i    52        303, 102, 1,494, 505, 1,108, 583, 1,498, 1,429, 1,163, 897, 1,374
===  ========  ==========================================================================

The bound does not cover the span before the first thread end. An engine
that has had no thread waits 96 cycles after its first descriptor before it
compares, so that its windows hold a reserve of beats (Macoma-IXE Design
Specification, section 2.4). A descriptor sent to an idle engine therefore
completes up to 96 cycles later than its compares alone would take, and
nothing is added while the engine has a thread. In ``make rate_sweep`` at
commit be43017, the write port was idle for at most 4 cycles from the first
row to the first thread end in the fixed mixes, and for at most 7 with a
drop of ``bank_wr_ready`` for two cycles in that span. No testbench run
checks this span.

A drop of ``bank_wr_ready`` costs the write port about its own length,
because the rows made meanwhile wait in the engine and are written at one
row a cycle once the port is ready again. Run ``test=port_drop`` checks
this. Every engine runs eight dense threads of 1,000 to 2,000 entries with
three more queued, at a read latency of 32 cycles, and ``bank_wr_ready``
falls for two cycles once. In the window of 2,000 cycles that starts when
the port is ready again, and in the window of 2,000 cycles that starts
3,000 cycles later, every engine writes at least 1 - 4(n+1)/2000 rows a
cycle, where n is the number of thread ends in the window. The bound allows
4 idle cycles for each end and 4 more for an end just before the window and
the resume. In ``make bench`` at commit 11fa970 the worst engine wrote 0.999
and 1.000 rows a cycle in the two windows (figures ``rate_after_port_drop``
and ``rate_late_after_port_drop``).

The runs of ``make rate_sweep`` drive one engine and are not part of the
testbench. At each width they run mixes a to c, mix c at a read latency of
40 cycles, eight threads of 402 entries with and without a drop of two
cycles, and 4,000 random mixes of 6 to 12 dense threads of 100 to 1,500
entries at read latencies of 1 to 60 cycles. They also run sustained loads,
which start with eight threads running and three queued and send a
descriptor at every completion, so that the engine never goes idle: lists
of 1,000 to 1,999 entries for 14,000 cycles with a drop of two cycles at
cycle 4,000, lists of 1,001 entries for 60,000 cycles, and 32 mixes of
30,000 cycles whose lengths are uniform in 100 to 1,500 entries and 32
whose lengths are 1 to 4 more than a multiple of 8, at read latencies of 1
to 60 cycles. Three groups of mixes load the engine with short threads:
100 to 250 entries, one more than a multiple of 8 from 97 to 241 entries,
and 97 to 136 entries, 1,000 mixes each at width 4 and 60 at width 8. Each
runs for 20,000 cycles with a descriptor sent at every completion, and for
30,000 cycles with descriptors sent every 10 cycles until eleven are live. Intervals with ``bank_wr_ready`` low in any
cycle are not judged.

At commit 43c7e68, whose RTL is that of commit 7b7a460, the worst judged
interval held 3 idle cycles in the random mixes at width 4 and 1 at width
8, 2 in the long sustained mixes at width 4 and 4 at width 8, and 6 in
the short mixes at width 8. The sustained run with a drop wrote 0.995 to
1.000 rows a cycle at width 4, and 0.997 to 1.000 at width 8, in each
window of 1,000 cycles from the third on. The short mixes at width 4 break
the bound in the runs counted below, with 5 idle cycles in one interval
and 7 in one run (Macoma-IXE Design Review, section 12, R41). Runs on the
cluster with one engine loaded have been reported to break it in about one
run in 330, with up to 16 idle cycles in one interval.

===================================  ===========  ===========  =================
Mix                                  Completion   Timed        Read latencies
                                     feed         feed         of the failures
===================================  ===========  ===========  =================
100 to 250 entries                   4 of 1,000   4 of 1,000   9, 25, 59, 60
one more than a multiple of 8,       8 of 1,000   12 of 1,000  12 to 60
97 to 241 entries
97 to 136 entries                    1 of 1,000   2 of 1,000   20, 46
===================================  ===========  ===========  =================

``bank_rd_rsp_ready`` was never low for more than two consecutive cycles in
any of these runs.
