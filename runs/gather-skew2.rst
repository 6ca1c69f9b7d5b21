=======================================================================================
Run gather-skew2: run gather-skew again from the tree, the AXI ports on the plain hold margin
=======================================================================================

Both tops from the clock tree to GDS at commit ``8f55c4d``, in the clone
and build folder of run gather-skew, started at 01:23 UTC: ``make -o
top-synth top-final REVISION=<rev> TOP_THREADS=6 TOP_ROUTE_THREADS=7`` for
the two revisions side by side. The placement of run gather-skew was up to
date (its stage stamps), the slices those of run release-1.0 with the views
of run gather-skew. The only change against run gather-skew is that the
extra 25 ps of port hold margin leaves out the AXI ports
(``PORT_HOLD_EXTRA_EXCLUDE = axi_*``). Then the sign-off run of each top in
turn, each revision's project checks and the pin comparison, as in
``make signoff``.

Clock tree
----------

From ``4_1_cts.log`` (13 min for the base top, 12 min for the strip top):

====================================  ==================================  ==================================
Step                                  base                                strip
====================================  ==================================  ==================================
far registers moved                   16, farthest now 54.8 um            24, farthest now 41.9 um
gather's gate (slow, fast), lead      55.5 to -2.4 ps, 46.4 to 10.9 ps    50.2 to -8.0 ps, 42.8 to 7.1 ps
over the 25 ps target                 (4 buffers)                         (4 buffers)
port_hold after the tree              2,215 loads, 2,991 delay cells      2,212 loads, 2,947 delay cells
same, run gather-skew                 3,164 loads, 4,264 delay cells      3,161 loads, 4,054 delay cells
same, run release-1.0                 1,755 loads, 2,377 delay cells      1,698 loads, 2,323 delay cells
====================================  ==================================  ==================================

Global route
------------

No overflow at either top (``Total ... 0 / 0 / 0``). ``grt_repair`` figures
(``5_1_grt.log``; run release-1.0's base in brackets)::

  base   before repair: setup -96.6 ps (TNS -7.2 ns), hold -27.7 ps, 151 slew     [-60.2 ps, -2.1 ns, -14.7 ps, 77 slew]
         worst setup endpoint before repair: u_draw_queue.g_entry[7].u_entry_gate.u_icg/ENA
         after setup repair: setup +15.0 ps                                        [+15.0 ps]
         port_hold: 202 ports, 229 loads failing hold, 191 delay cells             [202 ports, 247 loads, 206 cells]
         after hold repair: setup +0.8 ps, hold -26.8 ps                           [-3.9 ps, +0.3 ps]
         after the global routes' update: setup -2.4 ps, hold -27.1 ps, 3 slew    [-7.8 ps, +0.4 ps]
  strip  before repair: setup -79.8 ps (TNS -3.4 ns), hold -31.3 ps, 83 slew
         worst setup endpoint before repair: u_slice6/grp_data[163]
         after setup repair: setup +15.0 ps
         port_hold: 257 ports, 300 loads failing hold, 229 delay cells
         after hold repair: setup -18.7 ps, hold -26.6 ps
         after the global routes' update: setup -29.9 ps, hold -26.6 ps, 3 slew

Hold repair left the base top's worst hold on the finder's bitmap register
(``u_parser.u_finder.bitmap[87]``, -26.8 ps, 8 cells resized and no buffer
inserted) and the strip top's on ``u_ar_queue.out_length[1]`` (-26.6 ps).
A probe of the base top's ``5_1_grt.odb`` at the slow corner read the
bitmap's worst path from ``axi_rdata[74]``::

     4    2.9   12.1   39.5  394.6 ^ clkbuf_leaf_16_clk_core/Y (BUFx12f_ASAP7_75t_SL)
                18.1    1.2  516.1 ^ u_merge.g_queue[1].u_queue.g_slot[2].data_held[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                        0.0  516.1 v input external delay
     2    1.2   11.5   22.3  539.6 v input564/Y (BUFx2_ASAP7_75t_L)
     5   12.3   61.5   41.0  580.6 v place28208/Y (BUFx2_ASAP7_75t_L)
                64.4    6.7  587.4 v u_parser.u_finder.bitmap[74]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1    2.7   44.8   37.9  506.6 ^ u_parser.u_finder.u_bitmap_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    13   51.5   56.2   39.9  573.2 ^ clkbuf_2_1__f_u_parser.u_finder.bitmap_clock/Y (BUFx12f_ASAP7_75t_SL)
    10    6.6   14.7   35.7  608.9 ^ clkbuf_leaf_35_u_parser.u_finder.bitmap_clock/Y (BUFx12f_ASAP7_75t_SL)
                             -30.6   slack (VIOLATED)

The bitmap's branch, balanced to 3.7 ps after the registers' mean at the
tree (4 buffers ahead of its gate), arrives 93 ps after the port's
reference register at global route, and the register hangs behind a
placement buffer (``place28208``) that also drives the capture's logic: the
port's hold repair saw only that buffer's input, whose setup slack is the
capture's, and left it. Commit ``5ea8911`` (not run) makes each load behind
such buffers a load of its own.

The routes went ahead with hold at -27 ps, since the ECO stage on the routed
top is the place for a class of a few endpoints, and the sign-off runs
measure what the three fixes of run gather-skew do at every class.

Detailed route and final report
-------------------------------

Violations after each pass (``5_2_route.log``), and the route stage's time
at 7 threads:

- base: 26,421, 4,997, 3,497, 103, 15, 1, 1, 0 (2 h 7 min, 19.6 GB peak);
  final report and GDS at 04:29 UTC
- strip: 27,074, 5,304, 3,574, 132, 0 (2 h 10 min, 20.2 GB peak); final
  report and GDS at 04:41 UTC

The flow's final report (``6_finish.rpt``)::

  base   worst slack max -37.87, tns max -1036.57, setup violation count 66, hold violation count 18, max slew violation count 1
  strip  worst slack max -23.65, tns max -242.69, setup violation count 29, hold violation count 7, max slew violation count 0

Both worst setup paths end in the gather's lane registers. The base top's,
``u_merge.g_queue[1].u_queue.head_avail[0]`` into ``u_gather.lane_data[103]``,
launches at 587.0 ps and captures at 498.5 ps (1,436.5 ps less the period):
the gather's clock still arrives 88.5 ps before the queue's with the
derates, against 120.3 ps on run release-1.0's strip top, and its data path
is 808 ps through the lanes' counts, the first-lane select and the lane
placement, with three placement buffers of 7 to 38 loads on it.

.. image:: images/sdg_top_base_gather_skew2_routed.png
   :alt: Base top of run gather-skew2, routed

.. image:: images/sdg_top_strip_gather_skew2_routed.png
   :alt: Strip top of run gather-skew2, routed

Base top's sign-off
-------------------

``signoff run signoff/sdg_top.toml -D revision=base`` on this build, 04:30
to 05:17 UTC::

  FAIL  electrical   11 of 13 items passed, 275 s
          fail slew/func/SS: 1 pins over; worst place21609/A 0.3212 ns (at most 0.32)
  OPEN  slack        26 of 33 items passed, 302 s
          fail setup/func/SS: -0.045283 ns (at least 0), u_parser.grp_data[264]$_DFF_P_/QN to u_slice7/grp_data[264]; 98 of 25239 endpoints miss, by 1.403 ns in all
          fail hold/func/SS: -0.02499 ns (at least 0), axi_rdata[87] to u_parser.u_finder.bitmap[87]$_DFF_P_/D; 3 of 25237 endpoints miss, by 0.07094 ns in all
          fail hold/func/TT: -0.023061 ns (at least 0), axi_rdata[87] to u_parser.u_finder.bitmap[87]$_DFF_P_/D; 5 of 25237 endpoints miss
          fail hold/func/FF: -0.026656 ns (at least 0), axi_rdata[87] to u_parser.u_finder.bitmap[87]$_DFF_P_/D; 16 of 25237 endpoints miss
  PASS  ir           2 of 2 items passed, 977 s
  OPEN  clocks       13 of 16 items passed, 1137 s
          fail port_skew/func/SS/clk_core: 0.088893 ns (at most 0.0469), scan_lockup_10_2/CLK at 0.6228, mean 0.5339; 16 of 1483 port registers over
  PASS  drc          3 of 3 items passed, 2832 s
  FAIL  record       20 of 22 items passed, 0 s
          fail cell_area_um2: 8684.2, recorded as 8270.5 (within 165)
          fail setup_slack_ns: -0.045283, recorded as -0.019534 (within 0.0188)
  SIGNOFF FAIL sdg_top-base (not signed off): 26 passed; failed: electrical, record; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults

and from its items: ``slew/func/TT pass 45.315 ps (at most 60),
scan_lockup_3_1/CLK; 0 of 10502 pins over``; IR drop 2.31% (VSS) and 2.23%
(VDD); power 601.1 mW. The worst setup endpoints at the slow corner
(``timing/func/SS/setup.rpt``)::

  -0.0453 u_parser.grp_data[264]                      -> u_slice7/grp_data[264]
  -0.0379 u_merge.g_queue[1].u_queue.head_avail[0]    -> u_gather.lane_data[103]
  -0.0350 u_merge.g_queue[7].u_queue.head_avail[0]    -> u_gather.lane_addr[40]
  -0.0339 u_parser.grp_data[264]                      -> u_slice6/grp_data[264]
  -0.0312 u_merge.g_queue[1].u_queue.head_avail[0]    -> u_gather.lane_data[117]

Against run release-1.0's base top, class by class:

- Register clock slew at the typical corner passes: 45.3 ps at most, 0
  pins over (70.3 ps on 5 pins). The far registers' move is the fix.
- ``scan_in[13]`` is off the hold list (-22.5 ps at SS before); the hold
  misses are now the finder's bitmap registers behind the AXI read data
  (-25.0 ps SS, -26.7 ps FF), the cause found at global route above.
- The parser's data into the slices is the worst setup class, -45.3 ps on
  98 endpoints: the views now read its setup constraints at the 150 ps
  input transition, which is what flat timing read before (-52.8 ps on run
  release-1.0's layout).
- The merge queues into the gather read -37.9 ps, against -19.5 ps: the
  later target did not carry to the routed tree's skew, and the path is
  long in logic (above).
- The lockup latches' spread is unchanged in kind: 88.9 ps on
  ``scan_lockup_10_2`` with 16 port registers over (57.3 ps, one latch).
- One slew pin at 321.2 ps (``place21609/A``), against none.
- The figures moved against ``runs/signoff.csv`` (record), which only a run
  with ``--record`` writes.

Strip top's sign-off
--------------------

``signoff run signoff/sdg_top.toml -D revision=strip`` on this build, 05:17
to 05:57 UTC, after the base top's::

  PASS  electrical   13 of 13 items passed, 243 s
  OPEN  slack        26 of 33 items passed, 250 s
          fail setup/func/SS: -0.043867 ns (at least 0), u_parser.grp_data[289]$_DFF_P_/QN to u_slice7/grp_data[289]; 97 of 25239 endpoints miss, by 1.082 ns in all
          fail hold/func/SS: -0.006719 ns (at least 0), axi_rdata[375] to u_parser.u_finder.bitmap[375]$_DFF_P_/D; 1 of 25237 endpoints miss
          fail hold/func/TT: -0.010698 ns (at least 0), axi_rdata[375] to u_parser.u_finder.bitmap[375]$_DFF_P_/D; 1 of 25237 endpoints miss
          fail hold/func/FF: -0.016552 ns (at least 0), axi_rdata[375] to u_parser.u_finder.bitmap[375]$_DFF_P_/D; 10 of 25237 endpoints miss
  PASS  ir           2 of 2 items passed, 929 s
  OPEN  clocks       11 of 16 items passed, 1009 s
          fail port_skew/func/SS/clk_core: 0.10138 ns (at most 0.0469), scan_lockup_0_2/CLK at 0.6548, mean 0.5535; 1 of 1483 port registers over
          fail slew/func/TT: 69.187 ps (at most 60), u_walker.desc_draws[23]$_DFFE_PP_/CLK; 1 of 10502 pins over
  PASS  drc          3 of 3 items passed
  FAIL  record       21 of 22 items passed, 0 s
          fail cell_area_um2: 8644.4, recorded as 8253.1 (within 165)
  SIGNOFF FAIL sdg_top-strip (not signed off): 27 passed; failed: record; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults

The five worst setup endpoints at the slow corner are all the parser's
data into slices 6 and 7 (-43.9 to -27.1 ps); the gather's paths are not
among them. Against run release-1.0's strip top: the gather's class falls
out of the five worst (-34.4 ps before), the register clock slew at TT is
69.2 ps on one pin (130.4 ps on six), hold misses move from
``tile_desc[2]`` (-2.7 ps) to the finder's bitmap registers (-16.6 ps at
FF), the parser into the slices reads -43.9 ps at the views' transition
(-58.9 ps flat before), and one lockup latch is 101.4 ps off the port
registers' mean (88.4 ps before).

Project checks
--------------

The base revision's project checks ran after the strip top's sign-off run
(``make project-checks REVISION=base``, 05:57 to 06:15 UTC): scan flush PASS at
both levels, four-state PASS on the RTL and the netlist, and flat timing
FAIL::

  mode   corner  setup ps   hold ps setup viol hold viol unannotated    cells
  func   slow       -42.9     -25.0         89         3           0   303482
  func   fast       171.4     -26.7          0        22           0   303482
  FAIL  func slow slew           1 pins over their Liberty limit, 0 inside the slices, worst place21609/A 321.2 ps
  PASS  func fast slew           0 pins over their Liberty limit, 0 inside the slices

Flat setup (-42.9 ps) now lies within 2.4 ps of the top's sign-off
(-45.3 ps), where run release-1.0 read -52.8 ps flat against -19.5 ps, and
no pin inside the slices is over its transition limit (403 before): the
views' limit closed the gap between the levels. The level checks passed
(``check_levels: PASS (0 failed)``). The strip revision's project checks
were stopped at the session's close, and the pin comparison of this build
was not run.

