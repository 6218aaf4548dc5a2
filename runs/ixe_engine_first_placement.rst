.. ===========================================================================
.. ixe_engine_first_placement.rst : core size and first placed timing
.. ===========================================================================

======================================
ixe_engine First Placement
======================================

1. Run
======

The engine partition was taken from the first synthesis of the real RTL
through floorplan, power grid, scan swap and stitching, and timing-driven
placement (``make place``). The RTL was that of the units as committed up to
the partition top, with edits to fetch, scatter and thread control still in
progress, so the cell counts below moved by a few percent between runs.
Timing is at SS with the 5% derates, 10% on the SRAM macro and 35 ps of setup
uncertainty, on ideal clocks and placement estimates.

2. Core Size
============

The plan's core of 211.1 um by 104.5 um was sized for 25,000 cells. The first
synthesis gave 30,833 cells at ``BLOCK_WIDTH`` 8, so the core was set again
from that netlist, with the cells' LEF area as sign-off counts it.

==========================  ================================  ===============
Item                        Derivation                        Value
==========================  ================================  ===============
Standard cells              first synthesis, LEF area         4,939.1 um2
Macros                      5 x 33.25 um x 46.8 um            7,780.5 um2
Core area                   (4,939.1 + 7,780.5) / 0.53        23,999 um2
Core height                 404 rows of 0.27 um               109.08 um
Core width                  4,080 sites of 0.054 um           220.32 um
Die                         core and 1.08 um on every side    222.48 x 111.24 um
==========================  ================================  ===============

The width is twice the die height less the two margins, so the die is 2:1.
The table below compares the start utilization of both cores.

==========================  ===================  ===================
Core                        Area                 Start utilization
==========================  ===================  ===================
Plan, 211.14 x 104.49 um    22,062 um2           57.65%
Set, 220.32 x 109.08 um     24,032 um2           52.93%
==========================  ===================  ===================

3. Results
==========

The figures of the last run of each step are listed below. The cells of the
placed design include the scan-out buffers and the scan enable tree, and
leave out the 1,789 taps and end caps.

==========================  ==========  ==========================================
Step                        Time        Result
==========================  ==========  ==========================================
Synthesis, width 8          7 s         32,408 cells, 8,966 registers, 1.3% SLVT
Synthesis, width 4          5 s         28,020 cells, 8,420 registers, 3.5% SLVT
Floorplan and grid          1.9 s       53.73% start utilization
Placement                   18 s        34,930 cells, 57.56% utilization
Worst setup slack                       +68.7 ps
Total negative slack                    0 ps
SLVT share after placement              2.7% of the cells
Scan chains                             2,241, 2,242, 2,241, 2,242 flops
Equivalence, scan held off  17 s        equivalent
Floorplan and scan check    1 s         12 of 12 checks pass
Early sign-off              125 s       fails on the port list (section 4)
==========================  ==========  ==========================================

The five worst setup endpoints are listed below. All meet the period, but the
output queue's read slot drives about 30 gates to the scatter writer's
address, which is the deepest path of the partition.

========  =====  ============  ============  ==============================================
Slack     Depth  From          To            Endpoint
========  =====  ============  ============  ==============================================
68.7 ps   30     u_outq        u_scatter     ``u_scatter.bank_wr_addr[27]``
72.8 ps   31     u_outq        u_scatter     ``u_scatter.bank_wr_addr[26]``
89.2 ps   32     u_outq        u_scatter     ``u_scatter.bank_wr_addr[22]``
95.2 ps   30     u_outq        u_scatter     ``u_scatter.write_skid_address[26]``
96.2 ps   18     u_clocks      u_fetch       ``u_fetch.in_flight[55]``
========  =====  ============  ============  ==============================================

4. Failures and Gaps
====================

Early sign-off passed lock, taps, exceptions and constrained, and failed the
sdc check on ports that the partition's configuration does not list:

::

    fail input_delay/func: rst_n, scan_in[0], scan_in[1] and 2 more: no [[timing.port]] gives input_ns
    fail driver/func: clk, rst_n, scan_in[0] and 3 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail input_delay/shift: bank_rd_req_ready, bank_rd_rsp_data[0], ... no [[timing.port]] gives input_ns

The constraints give every port a budget in both modes. The configuration
needs entries for ``rst_n``, ``scan_*`` and the driver of ``clk``, and its
entries must cover the mode ``shift`` as well.

The run has no clock tree, so hold, clock slew, skew and the 50 ps of hold
at the macro pins were not judged. Congestion in the M6 bands was not judged
either, because nothing was routed.
