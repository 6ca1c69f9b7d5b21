=====================================================================
Run top-slew30-eco: the ECO stage on the top of run top-slew30
=====================================================================

``make top-eco REVISION=base TOP_THREADS=6 TOP_ROUTE_THREADS=6`` (flow of
commit ``094bc72``; the ECO's scripts are those of ``8c0b689``) on run
top-slew30's routed and filled top, in the working build folder, at a lower
priority beside run clean-base3. It is the first run of the ECO stage since
the top's repairs moved to the end of global routing.

The repairs on global-route parasitics (``eco.tcl``, with every cell
locked but the new and resized ones)::

  eco: before, extraction: setup -19.6 ps (TNS -0.2 ns), hold -12.0 ps, 27 slew and 0 load violations
  eco: before repair: setup -45.0 ps (TNS -2.7 ns), hold 1.5 ps, 3 slew and 0 load violations
  eco: after setup repair: setup 14.9 ps (TNS 0.0 ns), hold -9.1 ps, 3 slew and 0 load violations
  eco: after hold repair: setup 8.8 ps (TNS 0.0 ns), hold -9.1 ps, 3 slew and 0 load violations
  eco: 863 new, resized or moved cells, 1635 nets to route again

Hold repair inserted one cell and stopped at ``u_capture.stall_cycle``
(RSZ-0064), whose setup leaves no room. Every signal net was routed again
(``ECO_FULL_ROUTE = 1``): 25,532 violations after the first pass, 0 after
the seventh.

The flow's final report, extraction of the routed result:

  ==============  ===========  ==============  ============  ============
  Layout          setup (ps)   setup TNS (ns)  hold (ps)     slew pins
  ==============  ===========  ==============  ============  ============
  top-slew30      -19.6 (24)   -0.16           -15.1 (31)    13
  top-slew30-eco  -15.4 (22)   -0.15           -13.6 (26)    16
  ==============  ===========  ==============  ============  ============

The global-route estimate read the repaired setup at +8.8 ps; the rerouted
extraction reads -15.4 ps, so the 15 ps margin does not cover a full
reroute, and the stage gains about 4 ps of setup and 1.5 ps of hold for a
full detailed route. No sign-off run was made on it: it does not change
which checks fail. The layout of record stays top-slew30 until run
clean-base3.

.. figure:: images/sdg_top_base_slew30_eco_routed.png

   The top of run top-slew30-eco, routed.
