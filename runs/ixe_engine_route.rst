.. ===========================================================================
.. ixe_engine_route.rst : routing, ECO round and sign-off of the engine
.. ===========================================================================

=====================================
ixe_engine Routing and Sign-off
=====================================

1. Runs
=======

The partition was taken from the clock tree through routing, filler cells,
the ECO round and the hand-off views (``make eco handoff``), and signed off
with ``signoff run signoff/ixe_engine.toml``. The stages take about 20 s
(clock tree), 45 s (routing), 10 s (filler cells) and 20 s (ECO round) on
6 threads, and each GDS about a minute.

Routing repairs once more on global routes, and the congestion report is
read before the detailed route. The bands keep the router out of a third of
the M6 tracks. A count of the routed DEF found 5,559 M6 signal segments, and
none of them in a band.

2. Input Buffers
================

A sign-off run of the electrical and slack checks on the first routed layout
passed slack at every corner and mode and failed one electrical item.

::

    FAIL  electrical   12 of 13 items passed, 350 s
            fail port_buffers: 6 ports meet logic with no buffer or pad between: bank_rd_req_ready,
            bank_rd_rsp_valid, bank_wr_ready, disp_valid, done_ready and 1 more
    PASS  slack        36 of 36 items passed, 352 s

The ready, valid and reset inputs act on gates straight from their pins (the
unregistered ready inputs by design), and the sixth port was ``rst_n``. The
placement stage now puts a buffer on every input but the clock before the
timing-driven placement. The buffers cost 189 cells, and the routed setup
slack rose by 29 ps.

==============================  ==============  ==============
Figure (router's extraction)    Without         With
==============================  ==============  ==============
Cells after routing             33,705          33,072
Utilization after routing       58.27%          58.12%
Worst setup slack at SS         +103.2 ps       +132.1 ps
Worst hold slack at FF          +10.0 ps        +10.2 ps
==============================  ==============  ==============

The layout with buffers has fewer cells after routing, because the clock
stage then added fewer hold buffers (2,075 against 2,947).

3. ECO Round
============

The ECO round repairs only what fails on the routed database, with every
untouched cell held in place. On this layout it found no setup or hold
violation and added 12 hold buffers where the router's extraction read hold
slack just under zero. Detailed routing of the changed nets ended with no
violation.

The round first ran with the margins of the earlier stages (10 ps setup and
hold). It then padded 1,033 hold ends that met already, so the round now
aims at zero slack.

4. Sign-off
===========

The first whole run (``signoff run signoff/ixe_engine.toml --record``, 38
minutes on 4 cores) passed 26 checks and failed one.

::

    FAIL  structure    5 of 6 items passed, 65 s
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
            disp_data[60], disp_data[61], disp_data[62], disp_data[63]
    SIGNOFF FAIL ixe_engine (not signed off): 26 passed; failed: structure; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults, record

Bits 63:60 of a dispatch beat hold the first beat's opcode, which the top has
decoded, and reserved bits of the other two beats. The engine reads no field
there, so synthesis drops the four bits of the boundary buffer behind these
pins. The pins stay, because the partition carries the whole command beat
as the interface specification defines it. The configuration now lists them
under ``[[allow]]`` with that reason, and no check was loosened.

The second whole run, on the same layout with the ``[[allow]]`` entry,
passed every check that applies (36 minutes on 4 cores), and its figures
agree with those that the first run recorded in ``runs/signoff.csv``.

::

    PASS  structure    7 of 7 items passed, 51 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ixe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The main figures of the signed-off layout are listed below.

===============================  ==========================================
Figure                           Value
===============================  ==========================================
Setup slack, func at SS          +138.8 ps (TNS 0)
Hold slack, func at FF           +10.0 ps
Setup slack, shift at SS         +8,962.8 ps
Die                              218.70 x 109.35 um (23,914.8 um2)
Core                             216.54 x 107.19 um (23,210.9 um2)
Cells, taps and fillers aside    33,084 (5,648.7 um2), 58.12% with taps
                                 and macros
Wire                             314,588 um
Power, full-load window          34.9 mW (estimate, typical-only SRAM model)
Throughput, full-load window     977.7 compares per 1,000 cycles
DRC                              no marker in a judged rule, on 49 of the
                                 die's 242 windows
Router violations                0
Static IR drop                   0.50% (3.1 mV) against 0.8%, fed at the
                                 partition's M6 supply pins
Clock                            230 ps mean latency at SS, 22.1 ps skew,
                                 32.5 ps worst clock-pin slew at TT, 7.9 ps
                                 port skew
===============================  ==========================================

The DRC deck found 21,272 markers in 12 rules that stock ASAP7 blocks break
too, which sign-off does not judge. The SRAM macros are black boxes in DRC
and LVS, since the kit ships no layout for them. Figures through the macros
rest on their typical-only model and are estimates.

The antenna check does not apply, because the ASAP7 LEF has no antenna
rule. The IR figure covers the partition's own grid, from its M6 pins down.
The cluster's share above them is judged at the cluster. The ECO round had
no violation to mend on this layout.
