.. ===========================================================================
.. ixe_engine_clock_tree.rst : clock tree of the engine partition
.. ===========================================================================

=================================
ixe_engine Clock Tree
=================================

1. Run
======

The clock stage (``make clock``) builds one tree from ``clk`` with bounded
skew (30 ps), a slew aim of 50 ps at SS, LVT buffers and clock wires
estimated on M5. The tree passes through the engine gate, the four unit
gates and 976 register-level gates. The port budgets are then timed on the
built tree, and setup and hold are repaired at SS and FF together with
10 ps of margin. The stage takes about 20 s.

2. SRAM Clock Pins
==================

The first version took the five macro clock pins off their nets before the
tree was built and hung each on the nearest register leaf of its own gate
afterwards, so that the macros would not get a tree of their own. The leaf
drivers of the engine gate stand far from the macro columns, and the
macros' pins ended up on 40 to 80 um of leaf wire.

::

    clock: u_window_b.g_macro\[1\].u_sram.u_macro on clknet_leaf_24__09701_, 79.8 um from the leaf driver

    Clock core_clk
    rise -> rise
        min     max
      219.7         network latency u_thread_ctl.tag[64]$_DFFE_PP_/CLK
              424.9 network latency u_window_b.g_macro[1].u_sram.u_macro/clk

A late macro clock asks more hold of the macro's inputs, and hold repair
added 4,473 buffers.

A run with the pins left on their nets showed that this router's tree
builder does not build a separate macro tree. Each macro got a leaf buffer
of its own, under its own gate, at the registers' latency (245 to 287 ps at
SS, against 228 to 289 ps for the registers). The pins were therefore left
on their nets. The figures of both versions are listed below.

===============================  ====================  ====================
Figure (placement estimates)     Pins hung after       Pins left on nets
===============================  ====================  ====================
Latest macro clock at SS         424.9 ps              287.4 ps
Hold buffers                     4,473                 2,895
Worst setup slack at SS          +3.8 ps               +93.1 ps
Utilization after the stage      58.97%                57.91%
===============================  ====================  ====================

3. Results
==========

The tree of the layout that went to sign-off has 196 buffers, 172 of them
leaf buffers, and 18.5 mm of wire. ``make clock_report CLOCK_STAGE=eco``
gives the figures below on the extracted layout, one corner a session. The
latency is the midpoint of the early and late arrival at each register and
macro clock pin, with the 5% derates.

===========================  ==========  ==========  ==========
Figure                       SS          TT          FF
===========================  ==========  ==========  ==========
Clock pins                   8,425       8,425       8,425
Insertion delay, least       217.7 ps    158.0 ps    125.1 ps
Insertion delay, most        240.4 ps    176.3 ps    142.4 ps
Insertion delay, mean        231.0 ps    168.7 ps    134.8 ps
Skew                         22.8 ps     18.3 ps     17.2 ps
Worst slew at a clock pin    49.9 ps     33.6 ps     25.4 ps
Worst slew on the tree       60.7 ps     48.4 ps     43.1 ps
===========================  ==========  ==========  ==========

The slowest edge on the tree is at the fetch unit gate's clock input. The
sign-off limit of 60 ps at TT holds at every clock pin with 26 ps to spare.

The timer's own skew report is dominated by the clock gates, which the tree
reaches about 220 ps before the registers behind them. The engine gate's
enable flop is a leaf register, so its path to the gate loses that much, and
it still meets setup with over 100 ps to spare at SS.

4. Not Judged Here
==================

Hold repair in this stage added 2,075 buffers. How many of them serve the
macro inputs, which need about 50 ps of hold, was not counted, and their
share of power was not measured.
