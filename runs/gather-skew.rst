===================================================================================
Run gather-skew: the views' transition limit and three top fixes, stopped at global route
===================================================================================

``make signoff REVISIONS="base strip"`` at commit ``98ae9f9`` in a clone with
the locked limits beside it, started at 22:54 UTC. The build folder began
with the slices of run release-1.0 and their stage stamps, so the slices'
placement, clock tree, routing and final stages were up to date and only
their views were written again. It was stopped at 01:20 UTC, both tops
at global route, because the global routes' update broke the base top's
timing (below). It decided the change of commit ``8f55c4d`` and run
gather-skew2.

What the run carried
--------------------

- The slice views' transition limit of commit ``e60a805``: ``max_transition``
  of 150 ps on each of the 529 data inputs in every view, setup read at
  150 ps and hold at zero transition.
- The gather's lane gate balanced to a target 25 ps after the registers'
  mean (``GATE_BALANCE_LATE``), for the merge queues' paths into the
  gather, the worst setup class of both tops in run release-1.0.
- Registers more than 40 um from their leaf buffer moved to the nearest
  leaf of the same tree after the tree (``FAR_SINK_DISTANCE``).
- The loads of every input port repaired to 25 ps over the hold margin
  (``PORT_HOLD_EXTRA_MARGIN``), for ``scan_in[13]`` (-22.5 ps at SS, base)
  and ``tile_desc[2]`` (-2.7 ps at FF, strip) of run release-1.0.

Before the tops
---------------

- The top's netlist with the new views is the same file as in run
  release-1.0: ``1_2_yosys.v`` sha256 ``e8f118ed5e5784d5...`` in both.
- Slice sign-off runs (the slices of run release-1.0, views written again):
  ``SIGNOFF PASS sdg_slice-base: 29 passed`` and ``SIGNOFF PASS
  sdg_slice-strip: 29 passed``.
- Top placement, base (``3_4_place_resized.log``): the views' limit made
  repair_design find 180 slew violations, 31 in run release-1.0, and insert
  259 buffers in 180 nets (62 in 30); ``Design area 120834 um^2 73%
  utilization`` against 120,584. The placement took 43 min, against 22, with
  a CI dry run and a slice trial beside it.

Clock tree
----------

From ``4_1_cts.log``:

====================================  ==================================  ==================================
Step                                  base                                strip
====================================  ==================================  ==================================
far registers moved                   16, farthest now 54.8 um            24, farthest now 41.9 um
gather's gate (slow, fast), lead      55.5 to -2.4 ps, 46.4 to 10.9 ps    50.2 to -8.0 ps, 42.8 to 7.1 ps
over the 25 ps target                 (4 buffers)                         (4 buffers)
port_hold after the tree              3,164 loads, 4,264 delay cells      3,161 loads, 4,054 delay cells
same, run release-1.0                 1,755 loads, 2,377 delay cells      1,698 loads, 2,323 delay cells
====================================  ==================================  ==================================

Global route
------------

``grt_repair`` figures (``5_1_grt.log``; run release-1.0's base in brackets)::

  base   before repair: setup -114.2 ps (TNS -18.1 ns), hold -25.7 ps       [-60.2 ps, -2.1 ns, -14.7 ps]
         after setup repair: setup -21.1 ps, worst u_parser.u_finder.segment_full[7]   [+15.0 ps]
         port_hold: 537 ports, 2103 loads failing hold, 1765 delay cells    [202 ports, 247 loads, 206 cells]
         after hold repair: setup -35.8 ps (TNS -0.7 ns), hold -25.4 ps     [-3.9 ps, +0.3 ps]
         after the global routes' update: setup -6585.1 ps (TNS -1109.5 ns), hold -7.2 ps,
           1520 slew and 245 load violations, GRT-0115 (congestion)          [-7.8 ps, +0.4 ps]
         grt_repair took 4,240 s                                             [651 s]
  strip  before repair: setup -106.0 ps (TNS -10.9 ns), hold -30.9 ps
         after setup repair: setup -5.7 ps
         port_hold: 566 ports, 2071 loads failing hold, 1645 delay cells
         after hold repair: setup -24.6 ps (TNS -0.6 ns), hold -11.4 ps
         (stopped before the global routes' update)

The worst path before repair ran from ``axi_rdata`` into the capture's
beat register (``u_capture.beat_data[352]``), and after setup repair from
``axi_rdata`` through the finder's OR of 64 header bits
(``segment_full[7]``): the extra hold margin had put delay cells on the AXI
read data, whose setup slack at the placement's estimates covered them, and
the routed wires then took more.

A probe of the base top's ``5_1_grt.odb`` (global-route parasitics, slow
corner) found the worst path with wires of a hundred fF at the west edge::

     1  114.0   81.2 1238.7 2331.4 v axi_rdata[507] (in)
     6  110.0  314.1  484.3 2815.6 v input533/Y (BUFx2_ASAP7_75t_SL)
     1  111.0  180.2 1242.9 4058.5 v port_hold32692/Y (BUFx4_ASAP7_75t_SL)
     1  114.1 2376.7 1832.5 5891.0 v port_hold32693/Y (HB1xp67_ASAP7_75t_R)
                            -6565.3   slack (VIOLATED)

Every net had a global route. The port hold cells west of x = 24 um, where
the AXI ports stand, were 4,223 (6,029 in all), against 1,831 (2,583) on
run release-1.0's base top at the same stage; the global routes' update
detoured the nets through that crowd.

.. image:: images/sdg_top_base_gather_skew_grt.png
   :alt: Base top at global route in run gather-skew: the port hold cells crowd the spine's west end

Decision
--------

The extra hold margin stays for every input port but the AXI ports
(``PORT_HOLD_EXTRA_EXCLUDE = axi_*``, commit ``8f55c4d``): their read data
is setup-bound, and they passed hold in sign-off without it (run
release-1.0). The gather's target and the far registers' move stay; their
effect is judged in run gather-skew2, which repeats this run from the tree
with that change. The views' transition limit stays.

A CI dry run of commit ``98ae9f9`` in a clean clone with an empty HOME passed
10 of 10 in 30 min 47 s, slowed by this run beside it.
