=====================================================================
Run top-trunk-eco2: the ECO stage on global-route parasitics
=====================================================================

The ECO stage of commit ``38bdc1d`` (``flow/sdg_top/eco.tcl``, with its
repairs on global-route parasitics and margins, and a full detailed route by
``flow/sdg_top/eco_route.tcl``) was run again on the routed top of run
top-trunk, in that run's build folder (``build/scratch/top_freeze``), through
the flow's ``run`` target as ``make top-eco`` does: the repairs in one
session, the route at 12 threads, then the final report and GDS. The slice's
views and GDS are those of run slice-route-edge. The top is on the outline
of the first full pass (die 629.4 x 260.0 um), not on the outline that the
flow uses since commit ``b93cbff``.

Why
===

Run top-trunk-eco ended at -286.7 ps of setup with 149 slew violations,
although its repairs had reported setup 0.0 ps and 13 slew violations. Two
causes were found in its logs:

- The resizer read no extraction. After ``read_spef`` it warned
  ``EST-0027 no estimated parasitics. Using wire load models``, found 29 slew
  violations where the timer counted 422, and every net that it changed lost
  its extraction, so the timer's 13 counted new nets as wires of no length.
- A hold delay cell (``HB1xp67``) was free during the slew repair and became
  a long wire's repeater (fixed in commit ``96167dc``).

The repairs now run on parasitics from the global routes of every net, as
the flow's own global route stage does (``ECO_PARASITICS = global_routing``).
Those read 14 ps better than the extraction on this database (-90.5 against
-104.3 ps), so setup is repaired to a 15 ps margin and slew and load to a
10% margin.

Two trials failed before this run, each in the repair session:

- Per-load port hold (``port_hold.tcl``) ahead of hold repair stopped with
  ``GRT-0013 Net net84 is not present in FastRouteCore structures`` when it
  removed a delay cell that broke setup, under the incremental global route.
  The ECO no longer calls it.
- The incremental global route's end stopped on ``GRT-0116`` (congestion).
  It now allows congestion and leaves it to the full detailed route, which
  removed it (below).

Repairs
=======

From the repair session (``6_eco.log``, 25 minutes)::

  eco: before: setup -104.3 ps (TNS -8.4 ns), hold -39.2 ps, 422 slew and 0 load violations
  eco: before, global-route parasitics: setup -90.5 ps (TNS -8.0 ns), hold -26.4 ps, 388 slew and 0 load violations
  [INFO RSZ-0034] Found 53 slew violations.
  [INFO RSZ-0038] Inserted 79 buffers in 51 nets.
  eco: after slew repair: setup -72.6 ps (TNS -6.3 ns), hold -26.4 ps, 4 slew and 0 load violations
  [INFO RSZ-0051] Resized 1096 instances: 54 up, 1 up match, 0 down, 1041 VT
  eco: after setup repair: setup 15.0 ps (TNS 0.0 ns), hold -27.7 ps, 4 slew and 0 load violations
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  eco: after hold repair: setup 0.0 ps (TNS 0.0 ns), hold -27.8 ps, 4 slew and 0 load violations
  eco: 1848 new, resized or moved cells, 4194 nets to route again

Hold repair resized 72 cells and inserted no delay cell (1,751 endpoints
below the 10 ps margin). The same command on the unrepaired database, with
every cell locked or none, inserted delay cells and took hold from -39.2 to
-5.0 ps, so the lock does not explain it; a run with setup repair ahead of it
was stopped by its 40-minute limit before hold repair began. Why hold repair
adds nothing after the setup repair is not known.

Routing
=======

Every signal net was routed again from the repaired global routes, at 12
threads, beside other jobs::

  passes 0 to 7: 27,629  5,399  3,497  235  37  22  22  0 violations
  [INFO DRT-0198] Complete detail routing.
  [INFO DRT-0267] cpu time = 18:59:00, elapsed time = 02:17:23
  [INFO ANT-0002] Found 0 net violations.

Final report
============

The flow's final report of variant ``base_eco`` (its own extraction, both
corners loaded; not sign-off figures)::

  tns max -242.75
  wns max -35.65
  setup violation count 40
  hold violation count 73
  worst hold: -23.41 ps, axi_rlast into u_capture.first_beat (fast)
  max slew violation count 66 (worst place19362/A, 375.89 ps against 320)

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - top-trunk
     - top-trunk-eco
     - top-trunk-eco2
   * - Setup WNS
     - -104.3 ps
     - -286.7 ps
     - -35.7 ps
   * - Setup TNS
     - -11,053 ps
     - -8,168 ps
     - -243 ps
   * - Hold
     - -23.5 ps
     - -11.8 ps
     - -23.4 ps
   * - Slew violations
     - 422
     - 149
     - 66

.. figure:: images/sdg_top_base_trunk_eco2_routed.png

   The routed top after the ECO (the flow's final picture, scaled).

Sign-off
========

``signoff run signoff/sdg_top.toml --record`` on this layout, both modes,
6 cores, 2 h 8 min (drc most of it)::

  SIGNOFF FAIL sdg_top-base (not signed off): 24 passed; failed: levels; open: ir, slack, clocks, electrical
  fail setup/func/SS: -0.046321 ns, axi_rdata[21] to u_capture.beat_data[17]$_DFF_P_/D; 57 of 25240 endpoints miss, by 0.6818 ns in all
  fail hold/func/FF: -0.017757 ns, axi_rlast to u_capture.first_beat$_SDFFE_PN1P_/D; 85 of 25238 endpoints miss
  fail hold/func/TT: -0.003114 ns, axi_rdata[271] to u_capture.beat_data[203]$_DFF_P_/D; 3 of 25238 endpoints miss
  fail slew/func/SS: 66 pins over; worst place19362/A 0.3759 ns (at most 0.32)
  fail port_skew/func/SS/clk_core: 0.10161 ns (at most 0.0469), scan_lockup_1_2/CLK at 0.6602, mean 0.5586; 19 of 1483 port registers over
  fail slew/func/TT: 222.16 ps (at most 60), scan_lockup_2_1/CLK; 13 of 10502 pins over
  fail drop/VDD: 2.7554 % (at most 2.5), 19.3 mV at u_slice2 (236.385, 208.824)
  fail drop/VSS: 2.523 % (at most 2.5), 17.7 mV at u_slice0 (79.569, 208.44)
  fail pending/*: nothing fails under the pending row sdg_top:levels: remove the row

Setup at the slow corner passes in both other corners, and hold passes at
the slow corner. DRC passes on the 328 windows that the check sampled, and
LVS, routing, crossings, equivalence, gate simulation and the bench pass.
The levels check itself passed: it read the signed-off slice's report,
made after RTL freeze, so its pending row is removed. The power reads
599.2 mW. The clock items are those of run top-trunk's tree, which the ECO
does not touch: the scan lockup latches at the south-edge ports and on upper
nets of the tree (see run clean-base for the flow's change). The drop is
read at the slices' centres, and the inner columns read the most
(``u_slice2`` and ``u_slice3`` 2.76% and 2.66% on VDD, ``u_slice0`` and
``u_slice1`` 2.09% and 2.02%).

Flat timing (``make flat-timing``, sign-off extraction of both levels) reads
func setup -106.4 ps at the slow corner on 28 endpoints, from
``u_parser.grp_valid[7]`` (clocked at 634.0 ps) into ``u_slice7`` (clocked
at 474.4 ps inside the slice), func hold -9.8 ps (slow) and -32.0 ps (fast,
321 endpoints), and shift hold -25.7 ps (fast, 8 endpoints); shift setup
passes.

Project checks
==============

The scan flush passes on this netlist (17 chains, 53,794 scan flops). The
level check (``make level-checks`` at commit ``73dfff9``, whose plan is the
outline of this layout) fails on two items: the slice's utilization (46.3%
against 45.6%, as before) and the slow-corner clock, where ``u_slice1``
reaches its registers 47.9 ps before the top's register mean (558.6 ps)
against 46.9 ps. The top's delay chain ahead of its tree was set from the
views of run slice-route-grid, and the level check reads those of run
slice-route-edge. The fast corner passes (-27.1 ps). The top's SLVT share is
12.2%.

Weaknesses found
================

- Hold repair in the ECO inserted nothing after the setup repair; the cause
  is open.
- Global-route parasitics read 14 ps better than the extraction on this
  database; the margins cover that figure, measured once.
