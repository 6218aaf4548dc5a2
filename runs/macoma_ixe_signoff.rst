.. ===========================================================================
.. macoma_ixe_signoff.rst : cluster sign-off runs, hold ECO and IR drop
.. ===========================================================================

=====================================
macoma_ixe Sign-off Runs
=====================================

1. Runs
=======

The cluster's first whole sign-off run (record macoma_ixe Closing Runs,
section 6) was ended before its routing, power, IR, DRC and levels checks
had reported. Those checks were run again on the same layout, the ECO stage
of run C12, with ``signoff run signoff/macoma_ixe.toml --only
routing,power,ir,levels,drc,goals -j 8``. The hold misses of that layout
were then mended by the ECO round on sign-off's own extraction, and the
result was timed with ``--only slack`` on a copy of the new ECO stage
(``-D stage=...``). Every layout below was built by the committed flow in a
separate build folder, and its synthesis, placement, route and final stages
were byte-identical to those of run C12.

2. Rebuild from the Committed Flow
==================================

Both levels were built again from the committed scripts in a folder of their
own (``make BUILD=... eco`` and ``eco_top``) at another thread count. The
files compared are listed below.

==================================  ==========================
File                                Same as the signed layout
==================================  ==========================
Engine synthesis netlist            yes
Engine placement, final, ECO DEF    yes
Engine ECO netlist                  yes
Cluster synthesis netlist           yes
Cluster placement, route, final     yes
Cluster ECO DEF (own extraction)    yes
==================================  ==========================

3. Hold
=======

The first whole run failed hold at FF by 7.5 ps on 49 ends and at TT by
2.4 ps on one, mostly a cluster ``scan_in`` port into the first flop of a top
scan segment.

::

    fail hold/func/FF: -0.007485 ns (at least 0), scan_in[15] to
         u_cmd_decode.compare_count[5][6]$_DFFE_PP_/SI; 49 of 17501 endpoints miss

A port's budget counts from the register nearest the mean clock arrival,
which sign-off picks on its own extraction. The ECO round on the router's
extraction picked another register and saw no miss, so it changed nothing.
The round now reads sign-off's SPEF of the final stage
(``CLUSTER_ECO_PARASITICS``), and ``make signoff`` extracts the final stage
with sign-off before the round (``-D stage=final --only parasitics``).

==============================  ============  ===============  ===============
Figure                          ECO, own      ECO, sign-off    ECO, sign-off
                                extraction    SPEF, no margin  SPEF, 3 ps
==============================  ============  ===============  ===============
Cells changed by the round      0             35               207
Worst hold at FF, sign-off      -7.5 ps       -0.44 ps         +2.5 ps
Ends missing hold at FF         49            12               0
Worst setup at SS, sign-off     +26.6 ps      +26.6 ps         +26.6 ps
==============================  ============  ===============  ===============

After the round with no margin, the 12 remaining ends were bank read data
inputs into ``u_engine5``, which the round's own edits had moved by less
than a picosecond. The round keeps 3 ps of hold margin since.

4. IR Drop
==========

The static drop fails at the cluster level on both rails.

::

    FAIL  ir           0 of 2 items passed, 2304 s
            fail drop/VDD: 2.5776 % (at most 1.6), 16.2 mV at u_engine5 (1244.21, 59.252)
            fail drop/VSS: 3.2832 % (at most 1.6), 20.7 mV at u_engine0 (110.214, 59.636)

The worst points lie at the middle height of the partitions, at the
supply terminals through which the cluster draws each partition's current
(34.89 mW each, from the partition's own sign-off run, with every SRAM
counted at 3 mW). The cluster's grid reaches the partitions' M6 supply pins
through M7 straps of 0.544 um at a pitch of 10.8 um, under M8 and M9 meshes
of 1.6 um straps at a pitch of 6.4 um. The cause was not isolated in this
run. The M7 straps and their vias onto the M6 pins carry every partition's
current and are the first candidates. The grid must be strengthened there,
and the cluster's share of the drop is not moved.

5. Other Checks
===============

The results of the other checks on the layout of run C12 are listed below.

==========  ======  ====================================================
Check       Result  Figure
==========  ======  ====================================================
power       pass    activity of 95% of the pins or more, window 673.26 to
                    10,202.4 ns of the workload run
routing     pass    no router marker, open or short
drc         pass    no judged marker on 543 of the die's 2,715 windows;
                    569,256 markers in 15 rules that stock blocks break
                    too, which are not judged
levels      pass    the partition's whole run passed on the same GDS and
                    RTL
==========  ======  ====================================================

6. Not Run
==========

No whole sign-off run of the cluster has reported every check on one
layout. The checks of the first whole run and of the run of section 1 cover
every check between them, on the layout of run C12. The ECO layout of run
C13 differs from it by 207 cells, and has been judged only by the slack
check. A run of the clocks, sdc, constrained and exceptions checks on it had
not ended when this record was written, and its DRC and IR were not run
again. The clocks check of the cluster has therefore not reported on any
layout. The sdc, constrained and exceptions checks pass in the early run on
every landing. The goals check of the partial run in section 1 errs because that run
has no bench, and the throughput goal is judged by the whole run (977.7
against at least 900).
