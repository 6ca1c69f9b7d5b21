==========================================================================
Run skew-probe: the clock and path probes behind run gather-skew's fixes
==========================================================================

An analysis of run release-1.0's routed tops, read with the sign-off run's
own libraries, SPEF (slow corner) and the top's SDC in OpenROAD sessions of
one thread; no layout was built. It decided the three top fixes of commit
``98ae9f9`` (run gather-skew).

Clock arrival by branch
-----------------------

Mean clock arrival of each clock gate's registers and of all registers
(``::clock_arrival::latencies``, slow corner, ps), from the sign-off
layouts of run release-1.0::

  base   ALL n 10406 mean  529.6
         GATE u_gather.u_lane_gate.u_icg n  180 mean  508.2
         GATE u_state_bus.u_lane_gate.u_icg n  180 mean  502.2
  strip  ALL n 10406 mean  512.4
         GATE u_gather.u_lane_gate.u_icg n  180 mean  485.8
         GATE u_state_bus.u_lane_gate.u_icg n  180 mean  487.1

The gather's lane registers arrived 21.4 ps (base) and 26.6 ps (strip)
before the registers' mean. At the tree (``4_1_cts.log``) gate balancing
had left the base gather 5.3 ps ahead, and had not taken the strip gather,
which led by less than its 15 ps threshold at one corner.

Slack around the gather
-----------------------

Worst slack at the slow corner between groups of registers::

                                   base      strip
  merge queues into the gather     -19.5     -34.4   (setup)
  from the gather's registers       +6.1     +62.5   (setup; base: the rotating priority into the lanes)
  into the gather, hold            +33.6     +34.7
  into the state bus, hold         +33.9     +34.0

Far registers at the tree
-------------------------

Distance from each clock net's driver to its farthest sink, on the strip
top's ``4_cts.odb`` of run release-1.0 (the routed layout gave the same)::

  clknet_leaf_1_clk_core_regs  clkbuf_leaf_1_clk_core_regs  11 sinks  116.4 um  u_registers.g_counter[4].u_counter.low_near
  clknet_leaf_67_clk_core_regs clkbuf_leaf_67_clk_core_regs 10 sinks   87.5 um  u_merge.g_queue[6].u_queue.read_slot[0]

so the far registers were placed on far leaves by the tree builder itself,
not moved there later. A trial of the move on the same database (registers
over 40 um to the nearest leaf of the same tree) moved 25 registers, the
farthest then 53.4 um from its leaf.

Hold at the chain input
-----------------------

``scan_in[13]`` into ``u_merge.g_queue[7].u_queue.g_slot[0].data_held[79]``
(base, ``timing/func/SS/hold.rpt``): the port's reference register
``u_capture.beat_data[489]`` clocks at 489.3 ps (early), the capture at
571.7 ps (late), slack -22.5 ps; the flow's hold repair at global route had
ended at +0.3 ps over all endpoints (``5_1_grt.log``).

Decisions
---------

- The gather's gate balanced to a target 25 ps after the registers' mean.
- Registers over 40 um from their leaf buffer moved to the nearest leaf of
  their tree after the tree.
- Input ports' loads repaired to 25 ps over the hold margin (narrowed to
  the non-AXI ports after run gather-skew).
