=========================================================
Run top-port-hold: hold delay at each load of a read port
=========================================================

The placed top of run top-route-base was given its clock tree again with one
change to run top-grt-hb: ahead of the flow's hold repair, each load of a
forked input port that fails hold gets delay cells of its own
(``flow/sdg_top/port_hold.tcl``, called from ``flow/sdg_top/post_cts.tcl``),
sized from ``HB1xp67`` up to ``HB4xp67``, two in series at most, while that
load's own setup slack stays above 20 ps. The run used the flow's targets
``do-cts`` (6 threads) and ``do-5_1_grt`` in a folder of its own beside the
detailed route of run top-grt-hb.

Why
===

An input's minimum delay counts from one register's early clock arrival
(``at_mean_arrival`` in the port budgets), while a register that captures it
is timed on its late arrival. With the top's tree of about 750 ps at the slow
corner and the 5% derates, a read-data bit reaching the parser's bitmap
register straight from its input buffer misses hold by about 70 ps
(run top-grt-hb, ``axi_rdata[89]``). The flow's repair puts one delay cell on
the input buffer's output ahead of every load that fails hold, and judges
setup by the load with the most setup slack; on ``axi_rdata[318]`` one
``HB4xp67`` drove five loads at a 351 ps slew and took the capture's beat
register to -217.3 ps at global route.

Clock tree and hold repair
==========================

From the tree's log (``4_1_cts.log``)::

  port_hold: 565 forked ports, 3081 loads failing hold, 3287 delay cells, 920 loads left to hold repair for want of setup slack
  [INFO RSZ-0046] Found 2269 endpoints with hold violations.
      final |      16 |       4 |            0 |    +0.1% | -34.221 | -2123.778 | u_capture.beat_data[26]$_DFF_P_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

=============================================  ===============  ================
Figure                                         top-grt-hb       top-port-hold
=============================================  ===============  ================
Hold endpoints before the flow's repair        2,931            2,269
Worst hold after repair                        -76.9 ps         -34.2 ps
Hold TNS after repair                          -3,765.4 ps      -2,123.8 ps
Delay cells at the loads (``port_hold*``)      none             3,287 (1,827 HB4xp67)
Cells of the flow's repair (``hold*``)         2,349            1,661
Their area, both kinds                         236.2 um2        466.4 um2
Of them west of x = 24 um                      657              2,626
Cell area at x = 16 to 20 um                   60%              91%
=============================================  ===============  ================

The cell-area figures are a census of the clock-tree database in 4 um columns
of the core's height (64 um), made with an ``openroad -python`` script over
the instances; the delay cells land beside the input buffers on the west
edge and by the parser's and capture's registers.

Global routing
==============

With the placement's 15% reduction, global routing converged with no
overflow after 13 extra passes in 5.0 minutes, with nearly the same usage as
run top-grt-hb::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1622810        533677           32.89%             0 /  0 /  0
  M3             1985529        438092           22.06%             0 /  0 /  0
  M4             1545876        554427           35.86%             0 /  0 /  0
  M5             1485722        149784           10.08%             0 /  0 /  0
  M6             1023688        283265           27.67%             0 /  0 /  0
  M7              972488          1730            0.18%             0 /  0 /  0
  Total          8636113       1960975           22.71%             0 /  0 /  0

Timing at global route
======================

The flow's global-route report (both corners loaded, global-route
parasitics; not sign-off figures)::

  tns max -54694.07
  wns max -188.67

=============================  ===============  ================
Figure                         top-grt-hb       top-port-hold
=============================  ===============  ================
Setup WNS                      -217.3 ps        -188.7 ps
Setup TNS                      -100.8 ns        -54.7 ns
Worst hold                     -69.6 ps         -30.5 ps
=============================  ===============  ================

The worst setup path is now the design's own: ``axi_rvalid`` through the
capture's ``accepted`` into the enable of the parser's bitmap clock gate,
whose clock leads its registers (the miss that flat timing showed on run
top-route-base). The worst hold path is a merge slot register behind its
slot gate.

Detailed routing and final report
=================================

The same global route was then taken through detailed routing, fill, the
final report and GDS by the flow's targets (``do-5_2_route`` to
``do-finish do-gds``) at 7 threads, beside run top-route-hb and its sign-off
run. The router converged in eight passes, in 3 h 32 min of elapsed time::

  pass 0   27,825 violations   (run top-route-hb: 27,504)
  pass 1    6,299              (6,381)
  pass 2    4,707              (4,727)
  pass 3      193              (170)
  pass 4        5              (19)
  pass 5        4              (0, the end)
  pass 6        4
  pass 7        0
  [INFO DRT-0198] Complete detail routing.

So the 2,626 hold cells west of x = 24 um did not hinder routing. The flow's
final report (its own extraction, both corners loaded; not sign-off
figures)::

  tns max -57091.79
  wns max -214.73

against -102,271.54 and -238.01 for run top-route-hb. This database was not
given a sign-off run in the session, so it is not the layout of record; it
is the candidate for the next one (``TOP_PORT_HOLD = 1``).
