==========================================================================
Run slice-route-edge: pin-edge rows kept clear, 15 ps hold margin; PASS
==========================================================================

The slice's RTL of commit ``29698e1`` (unchanged at RTL freeze) was taken from
floorplan to GDS and views again at 8 threads, with two changes against run
slice-route-grid, one for each of its sign-off misses:

- The two rows along the pin edge carry placement blockages between their
  tap and end cells (``flow/sdg_slice/post_pdn.tcl``).
- The hold margin of the repairs after the tree and after global routing is
  15 ps instead of 10 ps (``HOLD_SLACK_MARGIN`` in
  ``flow/sdg_slice/route.mk``).

``make slice-route REVISION=base SLICE_THREADS=8``, then
``make slice-views REVISION=base SLICE_THREADS=8`` and
``signoff run signoff/sdg_slice.toml --record -j 3`` after the two pending
rows that the first sign-off run found stale had been removed (that first run,
at ``-j 6``, failed only on those rows: "nothing fails under the pending row").
The top's ECO route ran beside it at 8, then 12 threads.

.. figure:: images/sdg_slice_base_edge_routed.png

   The routed slice (the flow's final picture ``final_all.webp.png``, scaled):
   the SRAM row on the north edge, the pins on the south edge, and the two
   bottom rows without logic.

Why
===

Static drop. Run slice-route-grid's VDD peak, 0.72% at ``output1077`` (68.391,
0.27), sat on the first VDD rail, 0.27 um from the pin edge. That rail feeds
the two rows beside it. Its via stacks to the M5 straps are removed where they
would crowd the edge's M3 pins (``pin_clearance.tcl``), and the 355 pins along
the edge (2.6 to 146.2 um, one every 0.4 um) left it seven stacks, at x = 1.2,
35.8, 40.1, 109.2, 113.5, 143.8 and 148.1 um (read from the routed database).
The buffer drew its current along 28 um of M2 rail. With no cell in those two
rows the stacks that are left serve only the tap cells.

Hold. Both failing endpoints were captured by a 28-sink leaf of the rank
stage's gated clock (53 ps through the leaf buffer against 31 to 35 ps for
the launching leaves at the fast corner). The repair had left them at +10 ps
after global routing; routed, they read -1.7 ps, 11.7 ps lower.

Layout
======

Placement: 26,869 cells, 5,938 um2 design area (43%). The repair after the
tree inserted 3,277 hold buffers at 15 ps (1,851 at 10 ps in run
slice-route-grid), and the repair after global routing 273 more.
Global routing 8 min, no overflow; detailed routing 1 h 17 min::

  passes 0 to 4: 11,313  1,323  773  19  0 violations

The final stage's ECO (``flow/sdg_slice/eco.tcl``)::

  eco: round 0, 0 endpoints below 3 ps, worst 0.00 ps
  eco: hold round 0, 0 endpoints below 2 ps
  eco: slew u_buffer.write_pointer\[3\]$_SDFFE_PN0N_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL
  eco: slew place4446 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
  eco: 0 setup, 0 hold and 2 slew swaps, setup 30.63 ps, hold 7.18 ps, 0 slew violations

This time the swap of a register's flavour did not stop the timer. Final
report: design area 6,418 um2, 46% utilization. Views: insertion 258.35 ps
slow, 196.87 ps typical and 162.87 ps fast (255.19 and 159.92 ps slow and fast
in run slice-route-grid).

Sign-off run
============

Excerpt (31 minutes at ``-j 3``)::

  PASS  slack        36 of 36 items passed, 392 s
  PASS  ir           2 of 2 items passed, 1226 s
  PASS  drc          3 of 3 items passed, 1772 s
  PASS  mutants      2 of 2 items passed, 1856 s
  SIGNOFF PASS sdg_slice-base: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

  ir:    drop/VDD 0.43443 % (at most 0.5), 3.04 mV at sram_clock_buffer_2 (93.42, 63.45)
         drop/VSS 0.452 % (at most 0.5), 3.16 mV at sram_clock_buffer_1 (56.268, 63.18)
  slack: setup/func/SS 0.016677 ns, ctl_clear to u_compare.group_valid[51]$_SDFFE_PP0P_/D
         hold/func/FF 0.009564 ns, u_input.g_skid[2].entry_data[147]$_DFF_P_/QN to
         u_input.g_skid[2].entry_data[182]$_DFF_P_/SI
  electrical: slew/func/FF 0 pins over; worst _32234_/A 0.3188 ns (at most 0.32)
  power: total 71.33 mW on the run test=workload,seed=1, mode func, corner TT

The base slice is signed off. Against run slice-route-grid: setup +16.7 ps
(+25.8 ps), hold +9.6 ps at the fast corner (-1.7 ps), VDD 0.43% (0.72%), VSS
0.45% (0.37%, the drop now led by the SRAM clock buffers at the SRAM row),
power 71.33 mW (71.19), standard cell area 4,458.3 um2 (4,344.1), wire length
0.2215 m (0.218).

The cost
========

The project's level check (``make level-checks``) now fails on the slice's
utilization: 46.3% (cells 4,546 um2 with taps, SRAMs 1,873 um2) against the
45.6% that 48% after the strip gives on the base outline; run
slice-route-grid read 45.4%. The hold buffers of the 15 ps margin (3,277
after the tree and 273 after global routing, against 1,851 and 74) are the
difference. Either the outline is derived again from this
area (a taller slice and die) or a leaner hold repair takes the buffers back
out; neither was run. The check's row in ``signoff/pending`` says so.
