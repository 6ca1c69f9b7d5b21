=====================================================================
Run clean-base2: make signoff from a clean checkout, base revision
=====================================================================

``make signoff REVISIONS=base`` in a fresh clone with an empty build folder,
on a machine with nothing left from earlier runs (15 cores, 47 GB). It is
the first run of both levels on the derived outline (150.066 x 93.960 um
slice, die 634.6 x 261.6 um) to reach both sign-off runs and the project's
checks.

It was started at 18:29 on commit ``3ea8663``, whose ``make signoff`` runs
independent steps side by side (the routed slice beside the top's
placement, the slice's sign-off beside the top's tree and routing). While
the slice was routing, commit ``dedb30c`` moved the top's repairs from the
ECO stage to the end of global routing, so that the top is routed once, and
commit ``ac69349`` added the new die's bump file. At 19:34, when the first
invocation reached the top's clock tree, it was stopped and ``make signoff``
started again on ``ac69349``: every stage before the top's clock tree was
up to date by its content stamp and was not run again. The second
invocation ended at 22:12 (158 min); from the first start to the end took
3 h 43 min.

============================================  ========  ================
Step                                          Threads   Wall time
============================================  ========  ================
Slice, synthesis to placed views              8         8 min
Slice to GDS and views (routing 44 min)       8         57 min
Top synthesis and placement (beside it)       6         17 min
Top clock tree                                6         10 min
Top global route with its repairs             6         21 min
Top detailed route (7 passes)                 12        1 h 15 min
Top fill, final report, GDS                   12        12 min
Slice sign-off run (beside the top)           own       9 min
Top sign-off run                              own       38 min
Project checks (beside the sign-off)         own       19 min
============================================  ========  ================

Slice
=====

The slice is that of commit ``a06e905`` (global-route repair with a 20%
slew margin). Global routing inserted 9 buffers on 8 nets for slew and 303
hold buffers; detailed routing was clean after its passes; the final
report's threshold-voltage swaps (30 setup, 1 slew) left setup at +22.7 ps
and hold at +7.1 ps, and 12 pins over the slew limit. Utilization 45.5%
(cells 4,453 um2, SRAMs 1,873 um2) against 45.6%.

Sign-off (``signoff run signoff/sdg_slice.toml``)::

  SIGNOFF FAIL sdg_slice-base (not signed off): 26 passed; failed: electrical
  fail slew/func/FF: 12 pins over; worst _32089_/A 0.3251 ns (at most 0.32), _31218_/A1 0.3247 ns (at most 0.32)

setup +14.5 ps (SS), hold +9.4 ps (FF), IR drop 0.49%, DRC, LVS, power
71.3 mW. The 12 pins hang on ``net4162``, a ``BUFx10`` (already SLVT) with
102 loads, whose slew read 226 ps on its global route: the routed slew was
44% above the estimate, beyond the 20% margin. The fix is in run
slice-slew30.

Top
===

After the tree the slice clock step read::

  slice_clock: 5 delay buffers ahead of the top's tree, 14.5 ps predicted residual
  slice_clock: slow slices at 550.0 ps, registers' mean 546.0 ps
  slice_clock: fast slices at 380.8 ps, registers' mean 366.8 ps
  lockup_leaves: 0 latches moved
  port_hold: 515 forked ports, 1768 loads failing hold, 2391 delay cells, 23 loads left to hold repair for want of setup slack

The repairs at the end of global routing (``grt_repair.tcl``)::

  grt_repair: before repair: setup -81.2 ps (TNS -2.1 ns), hold -30.2 ps, 134 slew and 0 load violations
  grt_repair: after slew repair: setup -71.7 ps (TNS -2.0 ns), hold -30.2 ps, 3 slew and 0 load violations
  grt_repair: after setup repair: setup 16.1 ps (TNS 0.0 ns), hold -34.7 ps, 3 slew and 0 load violations
  grt_repair: after hold repair: setup 0.6 ps (TNS 0.0 ns), hold -21.0 ps, 3 slew and 0 load violations
  grt_repair: after the global routes' update: setup -5.5 ps (TNS -0.0 ns), hold -20.9 ps, 3 slew and 0 load violations

Hold repair now inserts delay cells (in run top-trunk-eco2, with every cell
locked on the routed top, it inserted none) and stops where the hold
endpoints' setup has no slack left: the worst, ``u_ar_queue.out_length``,
takes ``axi_arready`` through four gates and its setup paths from the
queue's own registers. Detailed routing then ran once::

  passes 0 to 6: 25,494  4,291  2,872  50  4  4  0 violations

The flow's final report: setup -13.1 ps, TNS -0.13 ns, hold -20.7 ps
(``axi_arready`` into ``u_ar_queue.out_length[1]``), 1 pin over the slew
limit (``_37925_/Y``, 375.8 ps); against -35.7 ps, -0.24 ns, -23.4 ps and
66 pins after two full routes in run top-trunk-eco2.

.. figure:: images/sdg_top_base_clean2_routed.png

   The routed top (the flow's final picture, scaled).

.. figure:: images/sdg_slice_base_clean2_routed.png

   The routed slice (the flow's final picture, scaled).

Sign-off (``signoff run signoff/sdg_top.toml``), both modes::

  SIGNOFF FAIL sdg_top-base (not signed off): 23 passed; failed: ir, levels, record; open: slack, clocks, electrical
  fail setup/func/SS: -0.013088 ns, u_merge.g_queue[3].u_queue.read_slot[0]$_SDFFE_PN1P_/QN to u_gather.lane_data[83]$_DFF_P_/D; 18 of 25240 endpoints miss, by 0.1158 ns in all
  fail hold/func/SS: -0.021025 ns, scan_in[13] to u_merge.g_queue[7].u_queue.g_slot[0].data_held[79]$_DFF_P_/SI; 2 of 25238 endpoints miss
  fail hold/func/TT: -0.014455 ns, scan_in[13] to u_merge.g_queue[7].u_queue.g_slot[0].data_held[79]$_DFF_P_/SI; 11 of 25238 endpoints miss
  fail hold/func/FF: -0.025659 ns, axi_arready to u_ar_queue.out_length[1]$_DFFE_PP_/D; 46 of 25238 endpoints miss
  fail slew/func/SS: 1 pins over; worst _37925_/Y 0.3758 ns (at most 0.32)
  fail port_skew/func/SS/clk_core: 0.067088 ns (at most 0.0469), u_walker.desc_offset[30]$_DFFE_PP_/CLK at 0.4756, mean 0.5427; 105 of 1483 port registers over
  fail port_skew/func/TT/clk_core: 0.049882 ns (at most 0.0469); 13 of 1483 port registers over
  fail port_skew/func/FF/clk_core: 0.048126 ns (at most 0.0469), u_capture.stall_cycle$_SDFF_PN0_/CLK at 0.4111, mean 0.363; 1 of 1483 port registers over
  fail slew/func/TT: 180.09 ps (at most 60), scan_lockup_6_0/CLK; 64 of 10502 pins over
  fail pending/*: nothing fails under the pending row sdg_top:ir: remove the row
  fail sdg_slice: build/signoff/sdg_slice-base/report.json says FAIL
  fail cell_area_um2: 8207.6, recorded as 8436.5 (within 169)
  fail setup_slack_ns: -0.013088, recorded as -0.046321 (within 0.0188)
  fail wire_length_um: 1.067e+06, recorded as 1.1065e+06 (within 2.21e+04)

Static IR drop now passes: 2.31% (16.2 mV) against 2.5% (2.76% on the
first outline's die in run top-trunk-eco2); its pending row is removed. DRC
passes on the 346 windows that the check sampled, and LVS, routing,
crossings, equivalence, gate simulation, power (598.1 mW) and the bench
pass. ``levels`` fails because the slice's own run failed (above); the
record check failed because the figures moved from run top-trunk-eco2's,
and a run with ``--record --only placement,routing,slack,power`` wrote this
run's figures to ``runs/signoff.csv``.

The hold miss at the AXI ready input: the input's minimum delay counts from
the reference register's early clock (``u_merge...data_held[31]`` at
338.5 ps at FF), and ``u_ar_queue.out_length[1]`` is clocked at 427.0 ps
(late), about a 363.0 ps mean, so the path's 77.9 ps do not cover the 88.5 ps
between them and the hold time. Its setup paths from the queue's registers
leave hold repair no room.

Project checks
==============

``make project-checks REVISION=base`` (run beside the sign-off run; flat
timing was run again after it, with the same figures)::

  scan_flush: PASS (slice: 4 chains, 5,418 flops; top: 17 chains, 53,794 flops)
  four_state: PASS (RTL, 3,000 core samples; netlist, 1,500)
  func   slow   setup -18.4 ps (21)   hold -34.5 ps (26)
  func   fast   setup 159.8 ps        hold -29.8 ps (112)
  shift  slow   setup 326.5 ps        hold 18.5 ps
  shift  fast   setup 617.1 ps        hold -23.1 ps (17)
  flat_timing: FAIL
  PASS  utilisation          45.5% (cells 4544 um2, macros 1873 um2), limit 45.6%
  PASS  clock slow           top registers 542.7 ps mean, 147.7 ps spread (10406 registers); worst slice u_slice0 -30.6 ps from the top's mean, limit 46.9 ps
  PASS  clock fast           top registers 363.0 ps mean, 114.5 ps spread; worst slice u_slice7 -12.3 ps from the top's mean, limit 46.9 ps
  PASS  top SLVT             11.7% (5961 of 50821 cells), limit 25%
  check_levels: PASS (0 failed)

The level checks pass on the derived outline, with the slice at 45.5% of it
and the slices within 30.6 ps (slow) and 12.3 ps (fast) of the top's
registers' mean. Flat timing's worst paths: ``u_parser.grp_data[392]`` into
``u_slice7`` (setup, slow), ``scan_in[13]`` into a merge data register's
scan input (hold, slow) and ``axi_arready`` into ``u_ar_queue`` (hold,
fast).

The make signoff run itself
===========================

Project checks ran beside the top's sign-off run, and flat timing reads
that run's extraction; it found the files complete here, but nothing held
it back. ``make signoff`` now runs the project's checks after the top's
sign-off run (commit ``cc0b0dd``).
