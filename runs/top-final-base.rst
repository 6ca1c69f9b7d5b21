=====================================================================
Run top-final-base: top detailed route on the 20 um tree (stopped)
=====================================================================

The placed top of run top-route-base was given its clock tree with 20 um
sink clusters (``CTS_CLUSTER_DIAMETER = 20``), globally routed with the 5%
reduction of ``pre_global_route.tcl`` and detailed routed at 14 threads, by
``make top-final REVISION=base TOP_THREADS=6 TOP_ROUTE_THREADS=14`` (placement
not rerun). Detailed routing stalled and was stopped after nine passes; the
run has no routed database.

Clock tree and global routing
=============================

Gate branch delays: 40 buffers ahead of 23 gates. Hold repair found 2,931
endpoints and went from -109.6 to -52.7 ps (RSZ-0064 on ``scan_lockup_1_1/D``).
The repair's log ends on "Inserted 96 hold buffers", which counts its last
pass only: the database holds 4,498 hold buffers (``BUFx2``, 328 um2), as
run top-cts-d20's does. Global routing converged with no overflow after
28 passes (20.5% of the resources used).

Detailed routing
================

======  ==========  =========
Pass    Violations  Minutes
======  ==========  =========
0       38,390      28
1       14,936      34
2       12,955      about 30
3       7,265
4       6,777
5       6,526
6       6,288       12
7       6,249       13
======  ==========  =========

The last passes left the same violations in place (pass 7)::

  Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0    201      0    150      0     20      0      8      0
  EOL                196      0    172      0    134      0     40      0      8      0      2
  Metal Spacing      183      0    215      0     98      0     32      0      8      0      2
  Short              976     74    435     18    479     14     67      1     54      1      4
  eolKeepOut         783      0    617      0    965      0    224      0     54      0      6

The run was stopped during pass 8, since twelve more passes at this rate
could not end the route.

Cause
=====

The global route converged only because of its 5% reduction; at the
placement's 15% it overflows at x = 14.8 to 15.4 um (runs top-route-base,
top-cts-d20). A census of the global-routed database by 4 um columns of the
spine (``count``, ``dens`` scripts of this record, run in openroad's Python):

=========  ============  =================  =================
x (um)     Cell area     Utilization        Hold buffers
=========  ============  =================  =================
0 to 4     129.5 um2     51% (port buffers) 417
4 to 16    196.4 um2     38% (capture)
16 to 20   211.7 um2     83%                1,399
20 to 24   137.1 um2     54%                317
24 to 60   about 20%
=========  ============  =================  =================

2,133 of the 4,498 hold buffers stand west of x = 24 um, on the read-data
paths into the parser's bitmap registers (``u_parser.u_finder.bitmap``,
the worst endpoints of the repair's first passes), and they pile up against
the capture region's east edge, which keeps them out. 2,668 nets cross
x = 16 um; 1,257 of them end before x = 20 um. The repair used ``BUFx2``
alone, since the platform's don't-use list bars the delay cells
``HB1xp67`` to ``HB4xp67``.

Next
====

Hold repair after the tree may use the delay cells (``HOLD_DELAY_CELLS`` in
``route.mk``), and global routing is judged at the placement's 15% reduction
before the next detailed route.
