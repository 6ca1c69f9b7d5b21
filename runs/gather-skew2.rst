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
