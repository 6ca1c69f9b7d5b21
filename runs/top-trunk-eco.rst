=====================================================================
Run top-trunk-eco: the ECO stage on run top-trunk, routed again
=====================================================================

The ECO stage (``flow/sdg_top/eco.tcl`` and ``flow/sdg_top/eco_route.tcl``,
commit ``051938b`` and the full route of this commit's flow) was run on the
routed top of run top-trunk in that run's build folder
(``build/scratch/top_freeze``), through the flow's ``run`` target as ``make
top-eco`` does: the repairs at 12 threads, the routing at 8 threads (the
incremental attempts) and then 12 (the full route), the final report and GDS
at 12. The slice's run slice-route-edge was made beside it, and its views and
GDS were those that the final report and the GDS merge read; the repairs
read the views of run slice-route-grid.

Why
===

Run top-trunk's final report read -104.3 ps of setup, -23.5 ps of hold and
422 slew violations. Two earlier trials of the ECO stage had stopped in
detailed routing on DRT-1231, and its retry could not take because the
error that it caught named only the code.

Repairs
=======

From the repair session (``6_eco.log``)::

  eco: before: setup -104.3 ps (TNS -8.5 ns), hold -39.2 ps, 422 slew and 0 load violations
  eco: after slew repair: setup -104.3 ps (TNS -8.4 ns), hold -39.2 ps, 13 slew and 0 load violations
  eco: after setup repair: setup 0.0 ps (TNS 0.0 ns), hold -39.2 ps, 13 slew and 0 load violations
  eco: after hold repair: setup 0.0 ps (TNS 0.0 ns), hold -18.1 ps, 13 slew and 0 load violations
  eco: 2255 new, resized or moved cells, 4915 nets to route again

Setup repair resized 1,183 cells (1,142 of them to a faster threshold
voltage) and swapped pins on 18. Hold repair stopped at -18.1 ps on
``u_capture.beat_data[200]`` (RSZ-0064, TNS -8.5 to -1.1 ns). These
figures are estimates: the new nets had no parasitics in that session
(EST-0027, "Using wire load models").

Routing: incremental, then in full
==================================

The repairs' database, with its global routes brought up to date, is
written once (``6_eco_placed.odb``, 13 minutes), and the routing runs in
sessions of its own. Incrementally, the router stopped twice more on
DRT-1231 (after the ECO trial of run top-trunk), each time on a scan pin of
an untouched register in the bucket queue::

  attempt 1, pass 0 at 70-80%:  Pin u_bucket_queue.g_row\[0\].entry_held\[263\]$_DFF_P_/SE does not have access point
  attempt 2, pass 0 at 70-80%:  passed that point; passes 0 and 1: 17,511  2,084 violations
  attempt 2, pass 2:            Pin u_bucket_queue.g_row\[1\].entry_held\[378\]$_DFF_P_/SI does not have access point

Each time the stage named the pin and ran again with that instance's nets
unrouted, as it is written to. In the router's source the message comes
from a pin none of whose access points lies in the current window, and the
pin access is computed anew on the changed placement, so a net that kept
its wires may meet its pin where the new access points are not. A stop can
come in any pass and each costs up to 1 h 30 min, so the stage now removes
every signal net's wires and routes the whole top again from the repaired
global routes (``ECO_FULL_ROUTE = 1``, the default), as the route stage does.

The full route, at 12 threads::

  pass 0 to N: 28,090  5,310  3,447  ... violations

  pass 0 to 11: 28,090  5,310  3,447  391  194  158  78  26  15  15  15  0 violations
  [INFO DRT-0198] Complete detail routing.
  [INFO ANT-0002] Found 0 net violations.

in 2 h 24 min, then fill (170,886 filler cells). The top-trunk route stage had
taken six passes and 2 h 36 min.

Final report
============

The flow's final report of the ECO's variant (its own extraction, both
corners loaded; not sign-off figures)::

  tns max -8167.63
  wns max -286.66
  clk_core period_min = 1224.66 fmax = 816.55
  worst hold: -11.78 ps, axi_rdata[302] into u_capture.beat_data[227] (fast)
  max slew: 149 pins over 320 ps, worst place18533/A 900.74 ps

against -11,053.05 ps, -104.30 ps, -23.5 ps and 422 slew violations before
the ECO (run top-trunk). TNS, hold and slew improved; the worst setup path
did not. It runs from the parser's broadcast register
``u_parser.grp_data[433]`` to ``u_slice7`` through ``wire27253``, an
``HB1xp67_ASAP7_75t_L`` with 46 fF of load and 875 ps of slew: the slew
repair had put a hold delay cell on a long wire as its repeater. The script
released the hold delay cells from the don't-use list before the slew
repair, not before the hold repair alone; the repairs' own figures did not
show it, since the new nets had no parasitics in that session (EST-0027,
wire load models). The script now releases them for the hold repair only and
bars them again after it. That change has not been run.

.. figure:: images/sdg_top_base_trunk_eco_routed.png

   The routed top after the ECO (the flow's final picture, scaled).

The final report counts 64,313 standard cells of 8,776.7 um2 (taps
included), 13,867 of them timing repair buffers.

This run has no sign-off run and is not the layout of record. Its database
and GDS are in the build cache (``build/scratch/top_freeze``, variant
``base_eco``).

Weaknesses found
================

- The repairs judge new nets without parasitics (no estimate for them after
  the final report's SPEF is read), so their setup and hold figures are
  optimistic for every net they create.
- The incremental route's stops on DRT-1231 were not reproduced on a small
  case; the explanation above is read from the router's source, not shown.
