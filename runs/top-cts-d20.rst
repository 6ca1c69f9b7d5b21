==================================================
Run top-cts-d20: top clock tree at a 20 um cluster
==================================================

The placed top of run top-route-base was given a new clock tree with the
tree builder's sink clusters held to 20 um (``CTS_CLUSTER_DIAMETER = 20``),
everything else as in that run (gate branch delays, hold repair only), in a
scratch folder at 3 threads while that run's detailed route used the rest of
the machine. The run stopped after the tree and its repair; it was not
routed.

Result
======

=============================================  ==============  =============
Figure                                         top-route-base  top-cts-d20
=============================================  ==============  =============
Cluster diameter                               50 um (own)     20 um
Free registers' mean arrival, slow / fast      773.3 / 560.9   759.6 / 547.6
Gates given delay chains / buffers             27 / 57         23 / 40
Hold endpoints before repair                   3,229           2,931
Worst hold before repair                       -158 ps         -109.6 ps
Worst hold after repair                        -121 ps         -52.7 ps
Hold buffers, repair log's last pass            682             96
Hold buffers in the database                   not kept        4,498
=============================================  ==============  =============

The repair again stopped (RSZ-0064), now on a lockup latch that takes a
slice's scan output::

    final |       0 |      96 |            0 |    +0.3% | -52.671 | -3244.537 | scan_lockup_1_1/D

The repair log's "Inserted N hold buffers" counts its last pass only. The
database of this run holds 4,498 hold buffers (``BUFx2``), counted in run
top-final-base; the database of run top-route-base was not kept.

The flow now builds the top's tree at 20 um.

Global routing of this tree with the placement's 15% reduction (the 5% of
``pre_global_route.tcl`` left out) still overflowed at the west end of the
spine, by 293 in 114 cells after 15 passes and 307 in 126 after 20, and was
stopped there. This record first read that overflow as the capture, parser
and west slices' own crossing demand, since it took the repair's last-pass
count of 96 for the number of hold buffers. With 4,498 in the database, 2,133
of them west of x = 24 um, the hold buffers are its main cause (runs
top-final-base, top-grt-hb). The 5% reduction for global routing stayed
until run top-grt-hb.

Not run
=======

Global routing at 5% and detailed routing on this tree, and every check
after them.
