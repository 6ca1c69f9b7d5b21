=====================================================================
Run slice-slew30: the slice's global-route repair at a 30% slew margin
=====================================================================

The slice of run clean-base2 failed its sign-off on slew alone: 12 pins of
``net4162``, a ``BUFx10`` (SLVT) with 102 loads, at up to 325.1 ps at the
fast corner against 320 ps. On that run's global route the same pins read
226 ps (``estimate_parasitics -global_routing``), so the routed slew came out
44% above the estimate, and the repair's 20% margin (256 ps) left the net
alone. Counted on that global route, a 25% margin takes in 7 nets and a 30%
margin (224 ps) 14, ``net4162`` among them.

This run starts from run clean-base2's slice clock tree database, with
``GRT_SLEW_MARGIN = 30`` and nothing else changed, and runs the flow's route
stage, the final report with its threshold-voltage swaps, the GDS and the
views. It ran at 3 threads beside the top's detailed routing, so a
``make signoff`` at 8 threads gives another layout of the same inputs.

Trial before it, not kept
=========================

A fanout bound of 64 in the same repair (``set_max_fanout`` in the
pre-global-route hook) was tried first: the repair found 51 fanout
violations and inserted 101 buffers on 57 nets, setup at global route fell
to -185.7 ps on 143 endpoints before setup repair, and the global route
report then counted 1,808 pins over the slew limit, the scan enable's
registers at 517 ps behind the new buffers. The run was stopped in
detailed routing.

Results
=======

Global routing inserted 22 buffers on 18 nets for slew (9 on 8 in run
clean-base2) and 303 hold buffers. Detailed routing::

  passes 0 to 6: 11,648  1,370  897  23  6  6  0 violations

It took 2 h 4 min at 3 threads, part of it beside a second routing job
in the same build folder (the stopped trial's router, which had
outlived its make); that job was ended and its results were not used. The
final report's swaps (43 setup, 0 hold, 0 slew) left setup at +23.1 ps,
hold at +9.3 ps and no pin over the slew limit.

.. figure:: images/sdg_slice_base_slew30_routed.png

   The routed slice (the flow's final picture, scaled).

Sign-off (``signoff run signoff/sdg_slice.toml``, both modes, 8 min)::

  SIGNOFF PASS sdg_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

setup +14.1 ps (SS), hold +9.3 ps (FF), clock slew 44.4 ps, port clock
spread 23.3 ps, static IR drop 0.49%, power 71.3 mW, 30,983 cells (4,455.2
um2), 45.52% of the outline by the sign-off command's count. The project's
level check was not run on this slice (it reads the top as well); by the
same cell area as run clean-base2's check plus the 2.5 um2 of this run's
added buffers, it reads 45.5% against 45.6%.

The top of run clean-base2 was built on that run's slice views and is not
paired with this slice; a ``make signoff`` at this commit builds both.
