============================================================
Run top-grt-hb: hold delay cells, global routing at 15%
============================================================

The placed top of run top-route-base was given its clock tree again with
hold repair free to use the delay cells ``HB1xp67`` to ``HB4xp67``
(``HOLD_DELAY_CELLS`` in ``route.mk``, freed in ``post_cts.tcl`` before the
repair), by ``make top-cts REVISION=base TOP_THREADS=6`` with placement held.
It was then globally routed with the placement's 15% reduction, without the
5% of run top-final-base, by the flow's target ``do-5_1_grt`` at 14 threads
with ``PRE_GLOBAL_ROUTE_TCL`` pointed at an empty file. Detailed routing was
not started in the session.

Clock tree and hold repair
==========================

=============================================  ===============  ===========
Figure                                         top-final-base   top-grt-hb
=============================================  ===============  ===========
Hold endpoints before repair                   2,931            2,931
Worst hold before repair                       -109.6 ps        -109.6 ps
Worst hold after repair                        -52.7 ps         -76.9 ps
Hold TNS after repair                          -3,244.5 ps      -3,765.4 ps
Hold cells in the database                     4,498 BUFx2      2,227 HB4xp67, 122 BUFx2
Their area                                     327.9 um2        236.2 um2
Of them west of x = 24 um                      2,133            657
=============================================  ===============  ===========

The repair again stopped (RSZ-0064), now on the parser's bitmap::

    final |     125 |       2 |            0 |    +0.2% | -76.860 | -3765.364 | u_parser.u_finder.bitmap[89]$_DFF_P_/D

Hold after the tree is worse by 24 ps at its worst and 521 ps in total.
Those misses are left to an ECO on the routed database.

Global routing
==============

With the placement's 15% reduction, global routing converged with no
overflow after 13 passes in 5.6 minutes, where the BUFx2 tree of run
top-cts-d20 overflowed by 307 in 126 cells after 20::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1622810        536643           33.07%             0 /  0 /  0
  M3             1985529        439116           22.12%             0 /  0 /  0
  M4             1545876        556045           35.97%             0 /  0 /  0
  M5             1485722        149946           10.09%             0 /  0 /  0
  M6             1023688        283247           27.67%             0 /  0 /  0
  M7              972488          2099            0.22%             0 /  0 /  0
  Total          8636113       1967096           22.78%             0 /  0 /  0

The flow now keeps the 15% reduction for global routing and drops
``pre_global_route.tcl``.

.. figure:: images/sdg_top_base_grt_west.png

   The spine's west end after global routing, from the die's west edge to the
   second slice column (``make top-image TOP_IMAGE_STAGE=5_1_grt``, cropped
   and scaled): the top's cells crowd the west 130 um of the spine.

Timing at global route
======================

The flow's global-route report (both corners loaded, global-route
parasitics; not sign-off figures) reads setup WNS -217.3 ps, TNS -100.8 ns,
and worst hold -69.6 ps at the slow corner. The worst setup path runs through
a delay cell that hold repair put on a read-data net shared by five loads::

  Startpoint: axi_rdata[318] (input port clocked by clk_core)
  Endpoint: u_capture.beat_data[238]$_DFF_P_
     5   15.15  350.78  244.13 1519.24 ^ hold23771/Y (HB4xp67_ASAP7_75t_R)
                               -217.27   slack (VIOLATED)

The worst hold path is a read-data bit that reaches the parser's bitmap
register 49 ps after the port, with no hold cell, behind the bitmap gate's
delay chain::

  Startpoint: axi_rdata[89] (input port clocked by clk_core)
  Endpoint: u_parser.u_finder.bitmap[89]$_DFF_P_
                                -69.58   slack (VIOLATED)

Each read-data bit feeds both the capture's beat register, which needs its
setup margin, and the bitmap through a short path, which needs hold delay. A
delay cell ahead of the fork serves the second and breaks the first; the
delay belongs on the bitmap's branch alone, or the two registers' clocks
closer together. This is the next thing to settle, at the clock tree, before
detailed routing; a ``HB4xp67`` driving several loads also needs a slew
limit.

Scan flush
==========

``make scan-flush-top REVISION=base`` on this run's clock-tree database,
with the routed slice's netlist in each of the eight copies: 53,794 scan
flops, none without scan, 17 chains (16 of 3,356 or 3,357 flops, one of 94),
every chain PASS::

  PASS  chain 16               94 flops, not inverting, 6810 bits compared
  PASS  flops on chains        chain lengths add up to 53794, netlist has 53794 scan flops
  scan_flush: PASS

First pass of detailed routing
==============================

The flow's target ``do-5_2_route`` was started on this global route at 8
threads, beside the CI run, to compare its first pass with run
top-final-base's; it was stopped after that pass at the session's end::

  [INFO DRT-0199]   Number of violations = 27504.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    314      0    259      0     51      0      7      0
  EOL                  0   2037      0    271      0    192      0     12      0      7      0      1
  Metal Spacing      248    683      0   1012      0    774      0     92      0     15      0      3
  Recheck             11   2374      0   1786      0    925      0    209      0     43      0      1
  Short                0   2764    105    749     11    768     37    106     19    218      2      0
  eolKeepOut           0   9516      0    872      0    917      0     66      0     24      0      3

27,504 violations after the first pass (51 minutes at 8 threads) against
38,390 in run top-final-base (28 minutes at 14). Whether the later passes
converge is not known.

Not run
=======

Detailed routing past its first pass, fill, extraction, GDS, and every check
after them.
