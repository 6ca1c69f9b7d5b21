=====================================================================
Run strip-top: the strip top to GDS and sign-off
=====================================================================

The top of the strip revision (die 634.6 x 252.22 um) from its floorplan
to GDS on the routed strip slice of run strip-slice, the same top netlist
as the base revision (``e8f118ed5e5784d5``, run strip-slice). Flow of
commit ``6526b5f`` (the clock tree's leaves of ten sinks, the slice trunk's
repeaters and chain refit, graded delay cells at the input ports on the
global routes, the slices' inputs' 10 ps hold margin, the 30% slew
margin), ``make top-place REVISION=strip TOP_THREADS=6`` then ``make
top-final REVISION=strip TOP_THREADS=6 TOP_ROUTE_THREADS=7`` in the
working build, beside run top-base4; sign-off with ``signoff run
signoff/sdg_top.toml -D revision=strip``. The strip top's placement was
also run at 4 threads before, for the pin comparison of the placed tops;
the layout here is that of 6 threads.

Flow
----

Clock tree 20 min, global route with its repairs 31 min, detailed route
1 h 28 min at 7 threads in eight passes (25,816, 4,319, 3,000, 74, 3, 1,
1, 0 violations), from 08:35 to 11:05 UTC while the base top and a slice
trial shared the machine. Flow log::

  slice_clock: refit to 8 buffers, worst offset 4.6 ps
  port_hold: 571 ports, 2188 loads failing hold, 2896 delay cells, 169 loads left to hold repair for want of setup slack
  grt_repair: before repair: setup -91.9 ps (TNS -7.6 ns), hold -23.8 ps, 127 slew and 0 load violations
  grt_repair: after setup repair: setup 15.0 ps (TNS 0.0 ns), hold -30.5 ps, 3 slew and 0 load violations
  port_hold: 217 ports, 302 loads failing hold, 267 delay cells, 36 loads left to hold repair for want of setup slack
  grt_repair: after the global routes' update: setup 1.0 ps (TNS 0.0 ns), hold -7.1 ps, 3 slew and 0 load violations

Global routing ended with no overflow. The flow's final report: setup
-20.6 ps (TNS -0.34 ns, 30 endpoints), 6 hold violations, 3 slew pins;
its worst setup path is ``axi_arready`` into
``u_ar_queue.out_address[22]`` through a BUFx4f with 42 loads.

Sign-off
--------

::

  SIGNOFF FAIL sdg_top-strip (not signed off): 25 passed; failed: ir, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

  setup/func/SS    -0.021684 ns, u_parser.grp_data[303] to u_slice7/grp_data[303]; 20 of 25239 endpoints miss, by 0.1176 ns in all
  hold/func/FF     -0.015511 ns, u_fence.token_id[12] to u_fence.token_id[8]/SI; 10 of 25237 endpoints miss, by 0.04101 ns in all
  hold/func/TT     -0.003362 ns, the same path; 1 endpoint
  slew/func/SS     3 pins over; worst _57000_/A 0.3779 ns (at most 0.32)
  clock slew/TT    61.389 ps (at most 60), u_merge.g_queue[7].u_queue.head_rank[1]/CLK; 3 of 10502 pins over
  port_skew/SS     0.10471 ns (at most 0.0469), scan_lockup_5_2/CLK at 0.6555, mean 0.5508; 2 of 1483 port registers over
  drop/VSS         16.26 % (at most 2.5), 114 mV at place18055 (422.064, 156.6)
  drop/VDD         2.24 %
  power            601.4 mW
  die_area_um2     1.6006e+05 (at most 1.6601e+05)

DRC, LVS, routing, parasitics, equivalence, gate simulation, crossings and
levels (the strip slice's PASS) passed. ``record`` failed because
``runs/signoff.csv`` has no row for ``sdg_top-strip`` yet; a second run
with ``--record`` stopped at once (``SIGNOFF ERROR: another run is using
.../sdg_top-strip``), since it was started while the first still ran. A third, ``signoff run signoff/sdg_top.toml
-D revision=strip --record --out build/signoff_record_strip``, ran beside
the base top's sign-off run (run top-base4) and was stopped by the kernel
for want of memory (``Out of memory: Killed process ... (python3)``, 14.3
GB) after its ``power`` check, with no verdict. The strip top's figures
are therefore not recorded.

Against run clean-base3 (base revision, the flow before these fixes):
the AXI read data into the capture register no longer misses (it led
with -40.6 ps), the register clock slew fell from 99 pins at 96.7 ps to 3
at 61.4 ps, and the slew pins from 9 to 3.

The VSS drop
------------

All 266 cells over 2.5% stand on one VSS rail, at y = 156.6 um, between
x = 324 and 475 um, under slice 4 (x = 321.264 to 471.33 um, from y =
158.11 um). Along that rail the worst drop per 40 um of x is 10 to 12 mV
elsewhere and 53, 97, 114 and 104 mV from x = 320 to 480 um: the rail
carries its cells' current along M1 to the slice's ends.

The slices' power grid keeps a 1.5 um halo (``flow/sdg_top/pdn.tcl``),
and the rows are cut 1.5 um from the slices (``MACRO_ROWS_HALO_Y``). A
one-off count of the VSS vias on the rails within 3 um below slice 4,
away from its ends, on the floorplans: in the strip die the rails at
155.52 and 156.06 um have 78 vias each and the rail at 156.6 um none,
and the highest row under the slice ends at 156.6 um, so its cells sit
on that rail. In the base die the highest row ends at 161.19 um, a VDD
rail with 75 vias, and the next VSS rail with vias is at 160.92 um: no
row of the base die uses a rail without vias (run clean-base3: 2.31%).
The rail at 156.6 um lies 0.01 um below the halo's edge (156.61 um),
close enough for the halo to take its vias.

Fix (commit after this run): rows stop 1.6 um from the slices. On
floorplans made in a clone with it (run strip-halo-fp), the highest row under the strip's
north slices ends at 156.33 um (a VDD rail with 75 vias), and the base
die's rows are unchanged (161.19 and 100.44 um as before). The strip top
is not yet routed with it.

Other misses
------------

- Setup: the parser's group data into slice 7's inputs (-21.7 ps), 20
  endpoints.
- Hold: scan shift inside the fence's token register, ``token_id[12]``
  to ``token_id[8]/SI``, -15.5 ps at FF.
- Port registers' clock spread: a lockup latch at a chain's end
  (``scan_lockup_5_2``) 104.7 ps after the mean at SS; the lockup
  latches had passed in run clean-base3.

Project checks
--------------

Run as ``make project-checks REVISION=strip`` does, but with flat timing at
one session at a time (``--threads 1``) beside the base top's detailed
route, after a first attempt beside the sign-off run and that route ended
with the route killed by the kernel for want of memory:

- scan flush: PASS, the slice's 4 chains and the top's 17 chains (53,794
  scan flops) on the routed netlists;
- four-state, RTL and netlist: PASS;
- level checks: FAIL on the strip slice's utilization alone (48.2%, see
  run strip-slice); the slices' clock at the slow corner from -18.4 ps
  (slices 4 to 7) to -0.6 ps (slices 0 to 3) against the top's
  registers' mean, -14.2 to +2.4 ps at the fast corner, within 46.9 ps;
  SLVT share 13.4%;
- flat timing: FAIL::

    mode   corner  setup ps   hold ps setup viol hold viol unannotated    cells
    func   slow      -101.1       7.5        286         0           0   306792
    shift  slow       326.7       7.5          0         0           0   306792
    func   fast       148.3     -15.5          0        16           0   306792
    shift  fast       622.0     -15.5          0        16           0   306792

  The worst setup path is the one that leads the top's sign-off, the
  parser's ``grp_data[303]`` into slice 7's ``u_input.input_data[303]``,
  at -101.1 ps flat against -21.7 ps with the slice's timing view. Flat,
  the path has an HB4xp67 hold cell at the parser's output (130.3 ps at
  the slow corner), four BUFx6f repeaters across the spine, and the slice's
  first cell, a hold buffer, at 210.6 ps with the slice's input wire; the
  capture register's clock reads 485.4 ps against the launch's 584.8 ps.
  The slice's view reads the input paths far more optimistically for
  setup than its netlist does; that gap, not only the hold gap measured in
  the specification (Clocking, Port budget reference), is open.

.. image:: images/sdg_top_strip_routed.png
