.. ===========================================================================
.. specification.rst : pipeline, floorplan, clocking, power and budgets
.. ===========================================================================

===================================
Macoma-IXE Design Specification
===================================

1. Design
=========

Macoma-IXE is the sparse-index intersection cluster of the HBM
processing-in-memory base die. It is built in ASAP7 and runs at 850 MHz
(``core_clk``, 1.176 ns). The die carries four clusters. Each cluster
contains eight identical engine partitions (``ixe_engine``, instances
``u_engine0`` to ``u_engine7``), one for each pseudo-channel, and the top
logic of ``macoma_ixe`` that serves them all. An engine runs eight thread contexts. A thread
intersects two strictly ascending lists of 32-bit indices held in its engine's
banks and writes the common indices to a result region in the same banks.

Ports, packet and record formats, registers and ordering rules are those of
the Macoma-IXE Interface Specification and are not repeated here.

The plan estimated 25,000 cells for each engine and 14,000 cells for the
top, about 214,000 cells in all, with 40 SRAM macros (``fakeram7_64x256``,
five in each engine). The compare block width ``BLOCK_WIDTH`` is the sizing
parameter. Its legal values are 4 and 8, because a block must lie inside one
256-bit window row, and the work of a compare scales with it. It was set after
the first synthesis to the value whose cell count is nearest the planned
size. At SS the engine came to 28,020 cells at width 4 and 32,408 at width 8,
so the width is 4. The planned size is corrected to the measured one, about
28,000 cells for each engine and 19,600 for the top (synthesis with the
engine as a hardened block), or about 244,000 in all. Both stay below the
specification's ceilings of 50,000 and 28,000 cells.

The names below are used by the specification's sign-off limits and must not
change.

=========================  =====================================================
Item                       Name
=========================  =====================================================
Cluster level              ``macoma_ixe``
Partition level            ``ixe_engine``
Functional clock           ``core_clk`` on port ``clk``, 1.176 ns, mode ``func``
Scan shift clock           ``scan_clk`` on port ``clk``, 10.0 ns, mode ``shift``
Reset                      ``rst_n``, active low
Port prefixes              ``bank_rd_ bank_wr_ cmd_ cpl_ disp_ done_ cfg_ scan_``
=========================  =====================================================

The two clocks are exclusive because they are applied to the same port in
different modes. Capture uses ``core_clk`` in mode ``func`` with ``scan_en``
at 0.

2. Engine
=========

2.1 Units
---------

The engine is built from the units listed below.

======================  ===========================================================
Unit                    Function
======================  ===========================================================
``ixe_thread_ctl``      eight thread contexts, descriptor intake, compare pick
``ixe_fetch``           read requests for each thread and stream, in-order tag FIFO,
                        response buffer, window writes
``ixe_window`` (x2)     stream A and stream B windows, two macros each
``ixe_compare``         all-pairs equality and the advance decision
``ixe_compact``         match records and the partial rows of each thread
``ixe_outq``            output queue, one macro, row tags, bypass
``ixe_scatter``         result addresses, bank write port, completions
``ixe_engine_clocks``   engine and unit clock gates
======================  ===========================================================

The wrappers ``ixe_sram_64x256``, ``ixe_clock_gate`` and ``ixe_sync`` hold the
only instances of the macro, the ICG cell and the synchronizer flops.

2.2 Compare pipeline
--------------------

A compare passes through six stages. The work of each stage and the state
registered at its end are listed below.

=====  ==================================================  ==========================================
Stage  Work                                                Registered at the end
=====  ==================================================  ==========================================
C0     pick a ready thread, form both window addresses     addresses, macro selects, thread, masks
       and block masks
C1     address flops drive the four macros                 (macro input capture)
C2     macro read (218 ps), two-to-one select for each     both blocks (2 x 128 bits), both last
       stream, last valid entry of each block              indices
C3     16 equality compares, magnitude compare of the      match vector, advance result, thread
       last indices, pointer and slot updates              pointers, copy of block A with its
                                                           positions and thread
C4     match records from the block A copy, packing by     up to four packed records
       prefix count
C5     append to the thread's partial row, emit full rows  rows into the output staging FIFO
=====  ==================================================  ==========================================

The advance decision is the requirement's single-cycle path. It compares the
two last indices registered at the end of C2, selects the next pointers and
writes them at the end of C3. The 16 equality compares sit beside it and do
not feed it. The stream whose block ends lower advances, or both on a tie.
Because every compare advances at least one stream, a thread ends within the
sum of its two lists' block counts whatever their contents.

C4 works from its own copy of block A because the C2 block registers are
loaded with the next compare, possibly of another thread, on the same edge
that ends C3.

A hold from compaction freezes C0 to C4. The compare registered at the end
of C1 had its blocks read before the hold, and they are no longer on the
macro outputs when the hold ends, because read data is valid only in the
cycle after the read (section 2.4). In the first cycle after a hold, its
blocks are therefore read again from the addresses registered at the end of
C1, while C0 and C1 keep their compares, and the registers at the end of C2
take a bubble. The thread controller sees this cycle as a hold. This is
the design at block width 4. At width 8 a compare of two identical lists
gives two full rows and holds the pipeline after each, so a read again would
cost a third cycle for every compare. There the read data is parked in
registers when the hold begins and selected in place of the macro outputs
while it lasts, and a hold costs one cycle. The width-4 netlist has no such
registers.

A thread is ready in C0 when both of its current blocks are in the windows,
the output path has credit for three entries for every compare in flight, and
it has no compare in C0 to C3. Each entry of block A matches at most one
entry of block B, so a compare at width 4 gives at most four records. The
compare that ends a thread puts the end flag on its last full row when no
record is left over, and adds a padded row with the flag only for records
left over, or an empty end marker when it gives no row at all. The worst
last compare of a thread (three records in the partial row and four matches)
therefore gives one full row and a padded row. The credit of three entries
was sized for width 8, where three records and eight matches give two full
rows and a padded row, and it is kept.

2.3 Thread loop
---------------

A thread's loop runs from the window address in C0 through the read in C1 and
C2 and the compare in C3 to the pointer update at the end of C3. The thread
can issue again four cycles after it issued. The requirement allows six
cycles, which leaves two for a register inserted later. Four ready threads
keep the compare busy in every cycle, and each engine has eight contexts.

A new thread takes the lowest free context below THREAD_LIMIT, and only while
fewer contexts are in use than the limit. A context is in use from its
allocation until it is freed (section 2.4). The count is compared with the
limit that the setting register holds in the next cycle, so a new limit
governs every allocation from the third cycle after the command decoder
takes the CFG_WRITE beat. Threads that have started continue (Macoma-IXE
Interface Specification, section 8).

2.4 Memories
------------

Each engine contains five macros of 64 rows by 256 bits. A stream window is a
circular buffer of 16 slots (one beat of eight indices each) for every thread,
128 indices per thread and stream. Slot ``s`` of thread ``t`` is row
``8t + s/2`` of macro ``s mod 2`` of its stream. The macros are listed below.

======================  ===========  ========================================
Macro                   Unit         Rows
======================  ===========  ========================================
Window A, even slots    ixe_window   even slots of stream A, every thread
Window A, odd slots     ixe_window   odd slots of stream A, every thread
Window B, even slots    ixe_window   even slots of stream B, every thread
Window B, odd slots     ixe_window   odd slots of stream B, every thread
Output queue            ixe_outq     64 result rows
======================  ===========  ========================================

Every macro allows one access a cycle. Read data is valid only in the cycle
after an enabled read (chip enable high, write enable low). In every other
cycle, after an idle cycle or a write, the output is unknown. The kit gives
the macro as a black box, and this contract is the one of its family's
behavioural models. The testbench's model follows it in two-state runs too:
in the first cycle after the valid one, its output changes to the complement
of the read data and then holds until the next read. The rules that keep each
macro to one access are listed below.

==========================  ====================================================
Case                        Rule
==========================  ====================================================
Window read and write       Reads have priority. A compare reads one macro of
                            each stream, which leaves two of the four free for
                            writes in every cycle.
Held response beat          Written into a macro that no read uses in that
                            cycle, chosen from a five-beat response buffer.
                            Buffered beats take their list's write path ahead
                            of a new beat.
Beat in the buffer          The scheduler prefers threads whose reads leave its
                            macro free.
Beat waits seven cycles     Blocks every other pick of a thread whose read needs
                            that macro until the beat is written. While the
                            buffer is full, the oldest beat of each list that
                            has waited a cycle blocks every pick of its macro.
Response buffer full        A new beat that cannot be written waits in the
                            input register. The only case in which
                            ``bank_rd_rsp_ready`` is low outside reset.
Output queue empty          The entry bypasses the macro to the scatter writer.
                            The queue is empty only when it holds no entry and
                            no head read from it.
Output queue backlog        While the macro holds entries not yet read, the read
                            takes the cycle whenever no head is read or the
                            scatter writer takes the head, so a backlog drains
                            at one row a cycle. New rows wait in the staging
                            FIFO meanwhile, and a full queue also gives the
                            cycle to the read. Compaction never writes a full
                            staging FIFO, even in a cycle in which an entry
                            leaves it, and a row that finds it full holds the
                            compare. No row is written in the cycle in which
                            the last entry leaves, so the next row bypasses
                            the macro.
Output queue head waits     A head that the scatter writer does not take in the
                            cycle after its read is read again, in turn with
                            writes while rows wait to be written and otherwise
                            in every cycle. It is offered only in the cycle
                            after a read, so at least every other cycle. The
                            head keeps its entry, and counts toward the 64,
                            until the scatter writer takes it.
Hold of the compare         The blocks of the compare registered at the end of C1
                            are read again in the first cycle after the hold
                            (section 2.2).
Idle cycle and shift        Chip enable low in every cycle without an access,
                            and forced low while ``scan_en`` is 1.
==========================  ====================================================

Fetch requests a beat only when a slot is free for it, counting beats in
flight. At the full-load latency of 32 cycles an engine needs 32 reads in
flight to receive one beat a cycle. The tag FIFO holds 64, which keeps the
read port busy up to a latency of 64 cycles. At width 4, streams that hold
fewer than 8 beats in their windows and in flight, and every stream within
its first 16 requests, are requested first, in round-robin order among
themselves. The reserve is thus spread over every running thread, and no
thread runs dry while others hold full windows. At width 8 the streams are
served in plain round robin.

With dense threads the compare consumes one beat a cycle in all, so fetch
must take a response beat in every cycle while the engine compares. A beat
that cannot be written in its arrival cycle enters the response buffer of
five beats. It cannot be written when the compare reads its macro, when a
buffered beat takes its list's write path, since buffered beats go first,
or when two older beats of its stream wait. A beat may pass one waiting
beat of its own stream, whose slot is in the other macro, and is then
written at once. A flag for each stream keeps the passed beat out of the
stream's count of present beats until the older beat is written, so the
compare still finds every window filled in order. Threads that compare in
step read one macro of both windows for eight cycles, and without the pass
every later beat of a stream whose first beat waits for that macro would
wait too and fill the buffer. Each list has its own write path, so one beat
of each list can be written in a cycle.

Dense threads consume a beat a cycle, which is all that the read port
delivers, so the windows can gain a reserve of beats only while the compare
waits. Once the engine has had no thread, its compares therefore wait 96
cycles from the start of the first thread (the start-up fill), while fetch
requests beats for every running thread. A thread that only flushes (one of
its lists is empty) needs no data and does not wait. The fill adds up to 96
cycles to the latency of a descriptor sent to an idle engine.

The reserve shrinks while threads keep running. A list whose last beat
holds one block costs a beat more than its thread's compares, and a beat
that ``bank_rd_rsp_ready`` refuses is a beat that the read port does not
deliver. Fetch therefore counts the beats present in the windows of running
threads, and at width 4 the reserve is refilled at thread ends. When the
compare that ends a thread reaches C3 with fewer than 48 beats present and
at least five threads holding a beat of both lists, the next compare waits
one cycle, in which the read port adds a beat. A thread in its start cycle
is left out of both counts, because its beat counts are cleared in that
cycle. At width 8 a dense compare takes a beat of each list, so the compare
waits for the read port and the windows hold no reserve to refill.

The buffer steers the scheduler. For each list and macro, fetch tells the
thread controller whether a buffered beat waits for that macro. These flags
come from registers alone. In C0 the controller picks, in round-robin order,
a ready thread whose two reads leave every such macro free, and it picks a
thread whose reads meet one only when no other thread is ready. Within each
of these two groups at width 4, a thread whose list A read is in the other
macro than the previous compare's goes first. Reads that alternate leave
each macro of a window free for writes every other cycle, and threads that
run in step, with all their reads in one macro, are moved apart. At width 8
the alternation kept threads of short lists in step, so it is left out
there. A buffered beat is
therefore written within a cycle or two while several threads are ready,
and the compare loses no cycle to it. A ready thread can be passed over
while its reads meet a buffered beat's macro or repeat the previous macro,
so the pick is round robin only among the threads of one preference.

Each buffered beat counts the cycles it waits, from 0 in the cycle after it
enters the buffer up to 7. A beat whose count is 7 blocks, in the next
cycle, the pick of any thread whose read needs its macro, and its count
steps back to 6. One blocked pick leaves the macro free for the write two
cycles later, so a beat that is still not written blocks every other pick.
While the buffer is full at the end of a cycle, counting that cycle's
arrival and writes, the oldest beat of each list whose count is not 0 blocks
in the next cycle as well. Blocking one macro of a window lets threads that
read the other macro go on, which moves threads that run in step apart. The blocking flags are registered, and the thread controller reads
them in C0.

A new beat that finds all five entries taken stays in the input register
and keeps its tag, and it is handled again in the next cycle.

``bank_rd_rsp_ready`` is registered. Outside reset and the drain after it, it
is high in a cycle only if the input register holds no beat in that cycle,
counting one that the pin may have delivered in the previous cycle, or the
buffer had a free entry at the end of the previous cycle. A beat delivered
while it is high therefore never meets a held beat. Because
a full buffer keeps the compare off the macros of its waiting beats,
``bank_rd_rsp_ready`` is never low for more than two
consecutive cycles outside reset (Macoma-IXE Interface Specification, section
6.1). The testbench checks this limit in every run.

Fetch keeps a count of reads in flight for each thread. A context is freed
only when its completion has been accepted and its count is zero. Each tag
carries a generation bit of its context, and a late beat of a finished thread
is accepted and discarded. After reset, fetch holds ``bank_rd_rsp_ready`` high
and discards response beats until 64 consecutive cycles have passed without
one, then issues its first request. The count restarts at every discarded
beat, which lets the bank deliver old responses with gaps (Macoma-IXE
Interface Specification, section 6.3).

Partial rows are held in flops, three records for each thread, and the last
row of a thread is padded. Each output queue entry carries a thread tag and an
end flag in flops beside the macro. The compare that ends a thread always
sends the end flag through the staging FIFO and the queue: on the thread's
last row, full or padded, or, when the compare gives no row, on an end marker,
an entry with no records (section 2.2). The scatter writer never writes a
marker to the bank and never drops an end flag for overflow. When the flag
reaches it, it counts the rows in its write port up to and including the
thread's last row, and raises the completion once the bank has accepted them
all. The count is therefore exact for any number of matches, zero included.

The output path holds 66 entries, 64 in the queue and two in the staging
FIFO. Behind it the scatter writer holds two rows, one in the output register
of the bank write port and one in a skid register. A compare reserves three
entries when it starts (section 2.2) and returns those that its rows and
marker do not fill when it reaches C5. An entry returns to the credit when
the scatter writer takes it. The queue macro is written only while it holds
an entry, or while the staging FIFO is full and the scatter writer does not
take its head. A full staging FIFO is written into an empty queue only while
no thread end waits at the head behind two pending completions. Up to three
entries waiting behind a stalled write port therefore never enable the macro.
An RTL assertion fails a row written into the empty queue in any other case.

While ``bank_wr_ready`` is low, compares start only while three entries are
free. With no thread end waiting behind the pending completions, the path
therefore fills to 64 or 65
entries at width 4, and to 66 at width 8, where one compare can give three
entries. No compare starts again until a write is accepted. For two
identical lists every compare gives one full row, so an engine whose write
port is stalled from its first row completes 66 to 68 compares of them,
counted by ``done_compare``. The testbench checks this figure through
COMPARE_COUNT in its run ``test=stall``.

The scatter writer holds two pending completions, which leave in the order
of their thread ends, each once the bank has accepted its thread's last
row. Rows of other threads pass them, and a thread end that follows another
in the next compare is written in the next cycle. A third thread end waits
at the head until the older completion has left. While the queue is empty,
such a wait stops the path at the two entries of the staging FIFO, and
compaction then holds the compare until a completion is sent. This happens
when the write port stalls with two threads' last rows in it and a third
thread's end comes next, and while a stalled completion port leaves no room
for the completions, for as long as it stalls. Nothing is lost or
reordered, and the path moves on once the completion is sent. The testbench
checks the stop in its run ``test=completion_stall``. With ``cpl_ready``
held low, a long dense thread runs beside seven short ones on every engine,
and its reads must stay within one window and four beats of its written
rows.

While the write port takes a row every cycle, each entry bypasses the queue
macro, so rows of dense threads leave at the compare rate. A thread's end
does not stop the scatter writer, and the rows behind it bypass the macro.
A drop of ``bank_wr_ready`` for two cycles or more fills the staging FIFO,
and rows are then written into the macro. Once the port is ready again, the backlog drains at one row
a cycle while compaction holds the compare, and the row after the last entry
bypasses the macro. A backlog therefore costs the write port nothing once
``bank_wr_ready`` is high again. The idle cycles that a thread end or a drop
of ``bank_wr_ready`` costs the write port are bounded in the Macoma-IXE
Interface Specification, section 9. The testbench checks the bounds in its
runs ``test=stall``, ``test=dense_ends``, ``test=end_mixes`` and
``test=port_drop``, and ``make rate_sweep`` checks them at both block widths
in fixed and random mixes of dense threads.

2.5 Throughput
--------------

An engine starts at most one compare a cycle. The sustained rate is lower
because every compare consumes at least one window beat and the bank read port
delivers at most one beat a cycle. The bench prints the figure below over the
measurement window of the full-load run (section 7.1).

::

    FIGURE compares_per_kcycle = 1000 x (compares of all engines) / (8 x window cycles)

The goal is at least 900 (sign-off goal ``bench_compares_per_kcycle``). The
full-load run gave 999.1 in ``make bench`` at commit 3af289a. The rate of the
whole run is printed for information only.

3. Top
======

The top logic is built from the units listed below.

============================  =====================================================
Unit                          Function
============================  =====================================================
``ixe_cmd_decode``            packet parsing, configuration registers, error
                              completions
``ixe_desc_queue``            four descriptors for each engine, 32 in all
``ixe_dispatch_slice`` (x8)   three-beat transfer to an engine, registered next to
                              its partition
``ixe_completion_arbiter``    round-robin over eight engines and register reads
``ixe_reset_ctl``             reset synchronizer and registered reset distribution
============================  =====================================================

A descriptor that finds its engine's queue full waits in the decoder, and
every later packet waits behind it until the engine takes a descriptor. The
host is expected to track credits from completions. The configuration path
(decoder and registers) stays clocked in every state.

4. Floorplan
============

4.1 Partition size
------------------

The partition is a rectangle twice as wide as it is high. Its core area is
set so that the standard cells of the first synthesis and the five macros
fill 53% of it, with the cells counted by their LEF area. Sign-off's
utilization figure also counts the tap cells, which add a fraction of a
percent. The plan's estimate of 25,000 cells gave a core of about 209 um by
104 um. The synthesis at ``BLOCK_WIDTH`` 4 gave 28,015 cells, and the size
is fixed from it as derived below.

==========================  ================================  ==================
Item                        Derivation                        Value
==========================  ================================  ==================
Standard cells              synthesis at width 4, LEF area    4,547.9 um2
Macro                       33.25 um x 46.8 um                1,556.1 um2
Macro area                  5 macros                          7,780.5 um2
Core area needed            (4,547.9 + 7,780.5) / 0.53        23,261 um2
Core height                 397 rows of 0.27 um               107.19 um
Core width                  4,010 sites of 0.054 um           216.54 um
Core area                   216.54 um x 107.19 um             23,210.9 um2
Die                         core and 1.08 um on every side    218.70 x 109.35 um
Start utilization           12,328.4 / 23,210.9               53.11%
==========================  ================================  ==================

The core width is twice the die height less the two margins, so the die is
exactly 2:1. The row count is the one whose start utilization lies nearest
53%. The core stays fixed as the RTL changes, and the floorplan check holds
the start utilization within one point of 53%. The RTL of release 1.5 at
commit 7b7a460 synthesizes to 28,204 cells with 4,487.3 um2 of LEF area
(commit 5bb0cd9), a start utilization of 53.69%. Synthesis puts clock gates
only on groups of 16 flops and more there, since with gates from eight
flops the same RTL gave 4,576.8 um2 and 54.06%, which the check fails.
Scan flops, the clock tree and the hold buffers raise the utilization to
59.61% in the routed partition of run S15.

A column of two macros is 93.6 um high. Its macros stand against the south
and north edges of the core and leave 13.5 um between them. At 53% and 2:1
the height stays above 98 um as long as synthesis gives at least about
16,000 cells (2,400 um2). For a smaller result the height is set by the
column instead, and the utilization falls below 53%.

4.2 Placement in the partition
------------------------------

The stream A macros stand in a column against the west edge and the stream B
macros in a column against the east edge. The macro's pins are on its west
side, so the stream A macros are mirrored about the vertical axis (``MY``) and
the stream B macros are placed unmirrored (``R0``), with both pin edges facing
the centre. The read registers and the compare array sit between the columns,
in the 150 um that the columns leave free.

Thread control and compaction sit in the north half, next to the dispatch and
completion pins. Fetch sits in the south-west quarter next to the
``bank_rd_`` pins and the scatter writer in the south-east quarter next to the
``bank_wr_`` pins. The output queue macro sits in the south half between
compaction and the scatter writer, with its pin edge toward the scatter
writer.

The bank ports (574 pins) are placed on the south edge, about 0.36 um apart on
average. The dispatch, completion, configuration, reset and scan ports (148
pins) are placed on the north edge, with ``clk`` at its middle.

4.3 Layers and the M6 bands
---------------------------

The partition routes on M1 to M6. A third of its M6 tracks are kept free for
the top by routing blockages in three horizontal bands. At the 64 nm M6 pitch
the 109.35 um height holds 1,708 tracks, and the bands take about 569 of them
(36.45 um, three bands of 12.15 um). The 256-bit buses inside the
partition run on M4 and M5, and on M6 only outside the bands. Congestion is
judged at global routing, before detailed routing.

The bands carry the top's routes from the central logic to the dispatch
slices. Each engine's bundle is about 140 wires (dispatch and completion beats
with their handshakes, the compare pulse, the thread limit and the engine's
reset). The widest cut, beside the centre, crosses the bundles of four
engines, about 560 wires. Over a partition the top has the bands and its own
30 um strip (about 470 M6 and 620 M4 tracks), about 1,630 horizontal tracks,
of which the bundles take about a third.

4.4 Cluster row and strips
--------------------------

The cluster places the eight partitions in one row, west to east, with plain
channels of 8 um (10 um at most) and no cells in the channels. Each
partition's south edge lies against a strip of about 6 um for the bank port
buffers, so that each cluster bank pin sits straight below its partition pin.
A north strip of about 30 um holds the top logic. The command decoder, queues
and completion arbiter sit in its middle, next to the ``cmd_`` and ``cpl_``
pins, and each dispatch slice and top scan segment sits above its partition.

The cluster's size follows from the partition, as shown below. The pitch of
the partitions is a whole number of sites (0.054 um) and M5 tracks
(0.048 um), so every bank pin lies on the track straight below its partition
pin. The figures are those of the layout (run record macoma_ixe First Layout).

==========================  ==========================  ===============
Item                        Derivation                  Value
==========================  ==========================  ===============
Partition                   die of the partition        218.70 um
Partition pitch             525 x 0.432 um              226.80 um
Channels                    pitch less partition        8.10 um
Core width                  7 pitches and a partition   1,806.30 um
Die width                   core and 0.864 um a side    1,808.03 um
Partition height            405 rows of 0.27 um         109.35 um
South strip                 22 rows of 0.27 um          5.94 um
North strip                 111 rows of 0.27 um         29.97 um
Die height                  core and 4 rows a side      147.42 um
Area                        1,808.03 um x 147.42 um     0.27 mm2
==========================  ==========================  ===============

The south strip gives each partition 1,254 um2 (about 22 rows) for its 574
port buffers. Its buffer and wire are budgeted at 50 ps (section 8.2). The
top's 19,600 cells of synthesis need about 3,000 um2, a small part of the
north strip's 54,000 um2. The strip's height is set by the horizontal routes to the slices
rather than by the cells.

The cluster routes signals on M1 to M7. M8 and M9 carry its power grid
(section 7.3).

5. Clocks and Reset
===================

5.1 Clock distribution
----------------------

The cluster has one clock domain. The clock enters at the middle of the
cluster's north edge and runs along the north strip to the ``clk`` pin of each
partition, placed at the middle of its north edge, and to the top's
registers. With the root at 864 um, the partition pins lie 108.5 um,
325.5 um, 542.5 um and 759.5 um away on either side. A symmetric trunk of
434 um, 217 um and 108.5 um segments gives every partition pin the same
759.5 um of wire. The eight pins are then balanced with no delay beyond what
the farthest pin needs.

Inside a partition the root feeds an ungated branch and the engine clock gate.
The ungated branch clocks the port registers, the thread-active flags, the
gate enable flops, the reset stage and the two-entry dispatch boundary buffer.
The engine gate feeds one unit gate for each of fetch, compare, compaction
with the output queue, and scatter. Synthesis infers register-level gates for
enabled registers of eight bits or more. Every gate is an ICG whose test
enable is ``scan_en``, so all gates are open in shift.

5.2 Gate enables
----------------

The engine gate's enable is a flop on the ungated branch, placed beside the
gate, with no logic between them. The enable therefore arrives early in the
cycle.
The flop is set one cycle ahead from the thread-active flags, ``disp_valid``
at the pin, reads in flight or held in the response buffer, pending output
entries or completions, the post-reset drain, and reset. The fetch unit gate
uses the same read terms. The boundary buffer's ``disp_ready`` depends only on
its own free space, so no beat is lost while the engine wakes.

An engine that has had none of these terms for 16 cycles has its engine gate
and all four unit gates closed, and the chip enables of its five macros low.
No port shows these enables, so the rule is checked by an assertion at the
end of ``ixe_engine``, which fails any testbench run on the RTL that breaks
it. The assertion reads the terms ahead of the per-unit sums, the five gate
enable flops and the chip enable of each macro. The idle and partial-load
power figures of section 7 depend on the rule.

5.3 Reset
---------

``rst_n`` may be asserted and released at any time relative to ``clk``. It is
synchronized by two flops in ``ixe_reset_ctl`` and registered once more, which
brings it to the top logic three cycles after the pin. One register for each
engine and the partition's boundary register bring it to the engines after
five cycles. Every register uses synchronous reset, because the ASAP7 scan
flops have no asynchronous reset, and every clock gate is open while reset is
asserted.

The minimum assertion is 16 ``core_clk`` cycles. The derivation is given
below.

=================================================  ==========
Item                                               Cycles
=================================================  ==========
Pin to engine (synchronizer and three stages)      5
Engine pipelines cleared                           8
Margin, including the synchronizer's phase         3
Minimum assertion                                  16
=================================================  ==========

The behaviour of the ports in and after reset, and the duties of the channel
controller and the banks across a reset, are given in the Macoma-IXE
Interface Specification, sections 2, 5.4 and 6.3.

6. Test
=======

All flops are scan flops, stitched after the floorplan. Each partition has
four chains, balanced within 5%. Cluster chain ``i`` (``scan_in[i]`` to
``scan_out[i]``) passes through a top segment in the north strip and then
through chain ``i mod 4`` of partition ``i/4``. The top's flops, the central
decoder and queues included, are spread evenly over the 32 top segments. A
cluster chain then holds F_top/32 + F_engine/4 flops, and since both parts are
balanced within 5% the 32 chains are too. The counts are taken from the first
synthesis. A chain of N flops shifts in N x 10 ns.

The synchronizer's first flop does not end a chain. Every SRAM chip enable is
held low while ``scan_en`` is 1. A shift simulation through every chain on the
final netlist is a project script.

7. Power
========

7.1 Runs
--------

Power is measured at SS, 0.63 V, 100 C on the final netlist with extracted
parasitics, because the requirements state every target at that corner. Each
SRAM adds 3 mW in every cycle in which its chip enable is high. The three runs
of the testbench are listed below.

=====================  ============================================================
Run                    Activity
=====================  ============================================================
test=workload          all eight engines with all eight threads busy, descriptors
                       queued ahead to the end of the run, lists of 256 to 2,048
                       indices, 10 to 30% matches, bank read latency 32 cycles,
                       no back-pressure
test=partial           engine 0 loaded as in the full run, seven engines idle
test=idle              no thread running, one configuration packet every 64 cycles
=====================  ============================================================

The full-load run is sign-off's power workload and sets the IR current. Its
measurement window starts once every engine has eight threads running and
ends with the run while every queue still holds descriptors, so ramp-up and
drain count neither in power nor in throughput. The window is at least 8,000
cycles. The bench prints its start and end as ``FIGURE window_start_ns`` and
``FIGURE window_end_ns``.

7.2 Ratios
----------

The idle figure must be at most 15% and the partial figure at most 30% of the
full-load figure. The partial run has one engine at full load and seven as in
the idle run, and the top serves one engine, about an eighth of its full-load
traffic.
The partial figure is therefore about 7/8 of the idle figure plus 1/8 of the
full-load figure. With idle at its limit of 15% this gives 25.6%. The partial
budget holds as long as the idle figure stays below 20%, which makes the idle
budget the one that binds.

The SRAMs are a large part of the difference. At full load a compare reads
one window macro of each stream and about one beat a cycle is written. At the
steady rate of about 0.95 compares a cycle an engine enables about three
macros a cycle, close to 9 mW, and the cluster about 70 mW. In idle every chip enable is low. These
figures rest on the macro's typical-only model and are estimates.

7.3 Power grid
--------------

The partition grid uses M1 and M2 rails, M5 straps that cross the macros' M4
supply pins, and M6 straps outside the free bands. The M6 straps are the
partition's supply pins. The cluster grid has M8 and M9 straps fed from bumps,
with stacked vias down to the partitions' M6 pins. The bumps lie on a 50 um
pitch with VDD and VSS alternating in a checkerboard, so each rail's nearest
bumps are 71 um apart and no point inside the bump field is more than 50 um
from a bump of each rail. Sign-off's feed points model each bump as several
points on the M9 straps under its pad.

Sign-off draws each partition's current at the middle of every M6 supply
pin, so the cluster grid is densest along the partitions' centre lines. The
cluster grid is listed below.

=========  ===========  ==========  ==============================================
Layer      Width        Pitch       Placement
=========  ===========  ==========  ==============================================
M1, M2     0.018 um     row         rails in the two strips
M7         0.544 um     10.08 um    strips and channels, stacked vias to M2
M7         0.544 um     1.26 um     over each partition, VDD centre 0.42 um west
                                    and VSS centre 0.20 um east of its centre line
M8, M9     2.0 um       6.0 um      whole die, 1.0 um apart (the deck's spacing
                                    for long straps)
=========  ===========  ==========  ==============================================

The partition pitch of 226.8 um is 180 times 1.26 um, so one phase of the M7
straps serves every partition. A pair of straps at 0.076 um spacing fills
1.26 um, the densest pitch that the LEF's spacing and a whole number of
pitches for each partition allow. The VSS strap covers the centre line, and
the VDD strap's near edge lies 0.15 um west of it. The M8 and M9 mesh is as
dense as the deck allows, so M7 is where the grid can still be strengthened.

7.4 IR drop
-----------

The static drop of the two levels adds, so the requirement's 3% at 1.25 times
full load is divided between them. Since the drop scales with the load, the
shares at full load are 1/1.25 of those at 1.25 times. Sign-off measures at
full load. The shares are listed below, in mV at 0.63 V.

=============  ===========  ===========  ==================
Level          Full load    1.25 x load  Full load at 0.63 V
=============  ===========  ===========  ==================
Partition      0.8%         1.0%         5.0 mV
Cluster        1.6%         2.0%         10.1 mV
Together       2.4%         3.0%         15.1 mV
=============  ===========  ===========  ==================

If the cluster drop exceeds its share, the grid is strengthened and the share
is not moved.

The drop that the requirement bounds is the stacked drop of the partition
and the cluster at 1.25 times full load. Sign-off measures each level at
full load, and static drop scales with the current, so the stacked figure
is derived as 1.25 times the sum of the two levels' drops. The figures of
sign-off's ir check in run S10 (release 1.4) are listed below.
Sign-off's power counts every SRAM at 3 mW in every cycle on top of the SRAM
model's own power, which is about twice the full load that the requirement
counts, so the figures are pessimistic.

=========================  =======  =======
Level                      VDD      VSS
=========================  =======  =======
Partition, full load       0.60%    0.57%
Cluster, full load         1.41%    1.41%
Sum, full load             2.01%    1.98%
Stacked, 1.25 x full load  2.51%    2.47%
Limit                      3%       3%
=========================  =======  =======

8. Timing Budgets
=================

8.1 Budgets
-----------

All budgets hold at SS, 0.63 V, 100 C with 5% OCV derate early and late, and
hold is checked at FF as well. They are listed below.

==============================  ========================================================
Item                            Budget
==============================  ========================================================
Register to register            1,176 ps less 35 ps setup uncertainty, 1,141 ps, of which
                                about 1,087 ps is path delay after the 5% derate
Hold                            8 ps uncertainty
Placed design                   worst setup slack no worse than -59 ps (5% of the
                                period), with scan, gates, OCV and uncertainty
Cluster bank ports              470 ps outside delay, register beside the pin inside
                                the partition
Cluster command and completion  590 ps outside delay, register beside the pin in the
                                north strip, 551 ps inside after uncertainty
Central logic to slice          one cycle, up to 760 um of wire
Cells                           about 28,000 an engine and 19,600 at the top after
                                synthesis, with ceilings of 50,000 and 28,000
SLVT cells                      at most 32% of all cells, LVT unrestricted
==============================  ========================================================

The C2 and C3 stages are the tightest register paths. The macro read of
218 ps comes from a typical-only model, which sign-off derates by 10%
(about 240 ps).

8.2 Partition port budgets
--------------------------

The partition is timed alone with the outside delays below, against the mean
clock arrival at its port registers.

==============================================  =======  =======  ===========
Ports                                           Input    Output   Inside
==============================================  =======  =======  ===========
``bank_rd_*``, ``bank_wr_*``                    520 ps   520 ps   621 ps
``disp_*``, ``done_*``, ``cfg_*``, ``rst_n``    353 ps   353 ps   788 ps
==============================================  =======  =======  ===========

The bank budget is the cluster's 470 ps plus 50 ps for the south strip's
buffer and wire. The north budget is 30% of the period, for the dispatch
slice's register and the short wire down to the pin. The inside figure is what
remains after the setup uncertainty, before the derate.

8.3 Ready inputs
----------------

Every partition input is registered next to its pin except
``bank_rd_req_ready``, ``bank_wr_ready`` and ``done_ready``. These act, in the
cycle in which they arrive, on the output register of their own port
(Macoma-IXE Interface Specification, section 4.2). A registered ready would
let one request be accepted twice. Their paths start at the pin's arrival in
the table above. ``bank_wr_ready`` is the hardest, with about 290 loads (the
valid, 28 address and 256 data bits of the output register and the pop of the
stage behind it) in 621 ps less the derate. ``bank_rd_req_ready`` has about 30
loads and ``done_ready`` about 65.

9. Known Risks
==============

The known risks and the plan for each are listed below.

=========================================  ==================================================
Risk                                       Plan
=========================================  ==================================================
Window data fans out from four macros      Macro pin edges face the compare array and the
                                           read registers sit between the columns. Only the
                                           last-index compare and pointer select are in the
                                           C3 decision path.
Thread loop of six cycles or less          Four-stage loop, with two cycles for a later
                                           register.
Gate enables must reach the root early     Enable flop on the ungated branch beside the gate,
                                           no logic after it, computed one cycle ahead.
256-bit buses lose a third of M6           Buses on M4 and M5 inside the partition and on M6
                                           only outside the bands. Congestion is judged at
                                           global routing.
Single-port SRAMs                          One access a macro a cycle, with the rules of
                                           section 2.4.
One row a cycle under dense threads        Five-beat response buffer that steers the
                                           scheduler, reads that alternate between a
                                           window's macros at width 4, a start-up
                                           fill of the windows and its refill at
                                           thread ends, urgent streams, a queue that
                                           drains a backlog at one row a cycle, read
                                           beats that pass a waiting beat of their
                                           stream, and two pending completions that
                                           rows pass (section 2.4). The testbench and
                                           the rate sweep check the bounds of the
                                           Macoma-IXE Interface Specification, section 9.
Ready inputs act unregistered              Buffer tree from the pin, budgeted from the pin's
                                           arrival and checked in the partition's timing run.
Typical-only macro model                   Figures through the macros are marked as
                                           estimates.
Partition height against macro column      Below about 16,000 cells the height is set by the
                                           column, not by the 53% rule.
Cluster IR share, bumps 71 um apart        The cluster's IR run. The grid is strengthened if
                                           needed.
=========================================  ==================================================

10. Sign-off
============

Each level has its own configuration in ``signoff/`` that includes the
specification's limits of the same name. Sign-off's power and IR use the
full-load run at SS. The project's own scripts measure what the sign-off
command does not: utilization, flat timing of the cluster across the
levels, the idle and partial power ratios, the SLVT share, scan shifting
through every chain, and a four-state simulation in which no control output
is unknown after reset. Clock slew and skew are sign-off's clocks check at
each level. No constraint limits the slew on clock paths by itself. The floorplan
and scan check script holds the placed design to the utilization, keep-outs,
pin sides, macro orientations, chain balance and routing layers of section 4
and section 6.

The engine's write-rate sweep (``make rate_sweep``, 8,864 runs) is not
part of the bench, CI or sign-off. Its fixed runs at width 4, a directed
load of two thread ends in consecutive compares, four random mixes, seven
sustained mixes and nine timed mixes of short threads run in CI as ``make
rate_cases``, which must also fail on seven faulted copies of the RTL
(Macoma-IXE Design Review, sections 10 to 12).

11. Earlier Layouts
===================

Releases 1.1 and 1.2 were laid out as ECOs on earlier layouts. Release 1.1
was a functional ECO on release 1.0's routed layouts, which fixed R12 and R13
(Macoma-IXE Design Review, section 4) and added spare cells. Release 1.2 was
a metal-only ECO on release 1.1's routed partition, which fixed R14
(Macoma-IXE Design Review, sections 5 and 7) with three of those spare cells.
Both changes are part of the current RTL, and the current design is laid out
again from synthesis at both levels, as were releases 1.3 and 1.4. The scripts and patches of the two ECOs
(``flow/eco``, ``eco/``, ``signoff/*_eco.toml`` and
``signoff/*.frozen.toml``) run at commit d8c5835, and their runs are
recorded in the run records of releases 1.1 and 1.2.
