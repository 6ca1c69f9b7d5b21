=====================================================================
Run top-slew30: the top on the signed-off slice of run slice-slew30
=====================================================================

The top of run clean-base2 was built on that run's slice, whose sign-off
failed on slew; run slice-slew30 then signed off a slice with a 30% repair
margin. This run pairs the two: the top's synthesis, floorplan and placement
of run clean-base2 (same inputs, same stamps), then ``make top-final
REVISION=base TOP_THREADS=6 TOP_ROUTE_THREADS=12`` from the clock tree on,
which reads the views of run slice-slew30. Flow of commit ``86d7674``
(the lockup latch change of commit ``b03b784`` came later and is not in
it). It ran in the working build folder, not from a clean checkout.

Stages: clock tree 7 min, global route with its repairs 19 min, detailed
route 1 h 2 min (8 passes), fill, final report and GDS about 10 min; 1 h
37 min in all. Sign-off 33 min.

The slice clock step and the repairs at the end of global routing::

  slice_clock: slow slices at 551.2 ps, registers' mean 546.0 ps
  slice_clock: fast slices at 382.1 ps, registers' mean 366.8 ps
  grt_repair: before repair: setup -78.9 ps (TNS -2.0 ns), hold -36.2 ps, 126 slew and 0 load violations
  grt_repair: after slew repair: setup -69.6 ps (TNS -1.9 ns), hold -36.2 ps, 3 slew and 0 load violations
  grt_repair: after setup repair: setup 14.8 ps (TNS 0.0 ns), hold -35.3 ps, 3 slew and 0 load violations
  grt_repair: after hold repair: setup 1.2 ps (TNS 0.0 ns), hold -27.0 ps, 3 slew and 0 load violations
  grt_repair: after the global routes' update: setup -4.7 ps (TNS -0.0 ns), hold -26.9 ps, 3 slew and 0 load violations

Detailed routing::

  passes 0 to 7: 25,941  4,312  2,883  67  4  2  2  0 violations

The flow's final report: setup -19.6 ps, TNS -0.16 ns, 13 pins over the
slew limit (``place15669/A`` at 367.6 ps).

.. figure:: images/sdg_top_base_slew30_routed.png

   The routed top (the flow's final picture, scaled).

Sign-off (``signoff run signoff/sdg_top.toml``), both modes::

  SIGNOFF OPEN sdg_top-base (not signed off): 27 passed; open: slack, clocks, electrical
  fail setup/func/SS: -0.019615 ns, u_merge.g_queue[1].u_queue.read_slot[3]$_SDFFE_PN0P_/QN to u_gather.lane_data[80]$_DFF_P_/D; 20 of 25240 endpoints miss, by 0.1402 ns in all
  fail hold/func/SS: -0.022293 ns, scan_in[13] to u_merge.g_queue[7].u_queue.g_slot[0].data_held[79]$_DFF_P_/SI; 2 of 25238 endpoints miss
  fail hold/func/TT: -0.014729 ns, scan_in[13] to u_merge.g_queue[7].u_queue.g_slot[0].data_held[79]$_DFF_P_/SI; 3 of 25238 endpoints miss
  fail hold/func/FF: -0.02306 ns, axi_arready to u_ar_queue.out_length[1]$_DFFE_PP_/D; 29 of 25238 endpoints miss
  fail slew/func/SS: 13 pins over; worst place15669/A 0.3676 ns (at most 0.32)
  fail slew/func/FF: 24 pins over; worst _46012_/A1 0.3404 ns (at most 0.32)
  fail port_skew/func/SS/clk_core: 0.067352 ns (at most 0.0469), u_walker.desc_offset[30]$_DFFE_PP_/CLK at 0.4739, mean 0.5413; 105 of 1483 port registers over
  fail port_skew/func/TT/clk_core: 0.050304 ns (at most 0.0469); 21 of 1483 port registers over
  fail slew/func/TT: 137.66 ps (at most 60), scan_lockup_6_0/CLK; 63 of 10502 pins over

Every failing item is on the pending list, the same kinds as in run
clean-base2. ``levels`` passes (it reads run slice-slew30's SIGNOFF PASS),
and so do IR drop (2.31%), DRC (346 sampled windows), LVS, routing,
equivalence, gate simulation, power (598.1 mW) and the record of run
clean-base2's figures. This is the top's layout of record.

Project checks
==============

``make project-checks REVISION=base`` after the sign-off run (14 min)::

  scan_flush: PASS (slice and top)
  four_state: PASS (RTL and netlist)
  func   slow   setup -26.9 ps (25)   hold -30.8 ps (9)
  func   fast   setup 160.8 ps        hold -21.4 ps (52)
  shift  slow   setup 326.9 ps        hold 23.6 ps
  shift  fast   setup 617.9 ps        hold -17.9 ps (16)
  flat_timing: FAIL
  PASS  utilisation          45.5% (cells 4546 um2, macros 1873 um2), limit 45.6%
  PASS  slice SLVT           12.9% (3987 of 30983 cells), limit 25%
  PASS  top SLVT             11.5% (5849 of 50916 cells), limit 25%
  PASS  clock slow           top registers 541.3 ps mean, 145.1 ps spread; worst slice u_slice0 -23.0 ps from the top's mean, limit 46.9 ps
  PASS  clock fast           top registers 361.8 ps mean, 112.3 ps spread; worst slice u_slice0 -5.1 ps from the top's mean, limit 46.9 ps
  check_levels: PASS (0 failed)

Flat timing's worst paths: ``u_parser.grp_data[494]`` into ``u_slice7``
(setup, slow), ``scan_in[13]`` into a merge data register's scan input
(hold, slow) and ``axi_arready`` into ``u_ar_queue`` (hold, fast), as in run
clean-base2.
