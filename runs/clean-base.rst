=====================================================================
Run clean-base: make signoff from a clean checkout, base revision
=====================================================================

``make signoff REVISIONS=base`` was started in a fresh clone of commit
``c2c82ce``, with an empty build folder, beside other jobs on the machine.
It is the first run of both levels on the outline derived from the signed-off
slice (commit ``b93cbff``: 150.1 x 93.8 um base slice, die 634.6 x
261.6 um). The first attempt stopped at the top's synthesis::

  stage: input build/sdg_slice/base/views_placed/sdg_slice.lef does not exist

``make signoff`` made the slice's final views but not those of its placed
database, which the top's synthesis and floorplan read. Commit ``478d075``
adds that step, and the run was started again on it. The stage stamps kept
every slice stage, so only the placed views were new. Commits ``4b45dbe`` to
``38bdc1d`` (ECO parasitics and margins, lockup latch placement and leaves)
were in the clone before the top's stages began.

Slice
=====

From synthesis (11:45) to its views (13:38), 1 h 53 min at 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-edge (first outline)
     - clean-base
   * - Outline
     - 148.770 x 93.150 um
     - 150.066 x 93.960 um
   * - Hold buffers after the tree, at global route
     - 3,277 and 273
     - 3,045 and 303
   * - Detailed routing
     - 77 min, 0 violations
     - 71 min, 0 violations
   * - Flow's final report, worst setup slack
     - +16.7 ps (sign-off)
     - +25.9 ps (flow)
   * - Standard cells, taps, SRAMs
     - 4,458.3, 87.3, 1,872.6 um2
     - 4,450.1, 91.2, 1,872.6 um2
   * - Utilization of the outline
     - 46.3%
     - 45.5%

A sign-off run of this slice (``signoff run signoff/sdg_slice.toml``, its
own output folder) passed slack at every corner in both modes (36 items),
and the placement, grid, routing, parasitics, LVS, equivalence and macro
checks, but failed slew::

  fail slew/func/SS: 64 pins over; worst _41540_/A2 0.3307 ns (at most 0.32)
  fail slew/func/FF: 79 pins over; worst _41540_/A2 0.3556 ns (at most 0.32)

All of them hang on three nets, driven by ``place4600`` (``BUFx10``, 72
loads), ``place4526`` (``BUFx6f``, 59) and ``place3497`` (``BUFx6f``, 35),
already at the fastest threshold voltage after the slice's final Vt swaps.
Global-route repair had left them under the limit with no margin. The
slice's global-route repair now keeps a 20% slew margin (commit
``a06e905``, ``GRT_SLEW_MARGIN``), and ``make signoff`` was started again
on that commit, from the slice's clock tree stage, whose inputs changed.
Every other check of that run passed (``SIGNOFF FAIL sdg_slice-base (not
signed off): 26 passed; failed: electrical``), among them setup at +15.3 ps
and hold at +9.4 ps, IR drop, DRC and LVS.

Top
===

Synthesis to global route took 1 h 5 min at 6 threads. After the tree the
slice clock step read::

  slice_clock: slow slices at 549.2 ps, registers' mean 546.0 ps
  slice_clock: fast slices at 380.0 ps, registers' mean 366.8 ps
  lockup_leaves: 0 latches moved
  port_hold: 515 forked ports, 1768 loads failing hold, 2391 delay cells, 23 loads left to hold repair for want of setup slack

The tree builder put every lockup latch on a leaf this time, so none moved.
The 16 output latches stand in the spine at the channels' mouths
(y = 101.0 to 101.5 um) and reach 362 to 366 ps at the fast corner on their
leaves, against the registers' mean of 367 ps (run top-trunk at the ports:
619 to 652 ps at the slow corner, 92 to 102 ps after the mean). Hold repair
after the tree stopped at -24.6 ps on ``scan_lockup_2_1/D`` after 550
iterations. Global route, with no overflow::

  wns max -78.09
  tns max -1729.69
  worst hold -37.52 ps (axi_arready into u_ar_queue.out_length[1])
  max slew violation count 125

against -90.5 ps, -9.6 ns and 388 slew pins on run top-trunk. Detailed
routing was in its second pass (25,748 violations after the first) when the
run was stopped for the slice's change; the top's stages from the clock tree
on read the slice's final views and run again.

Not run
=======

The slice with the slew margin, the top's detailed routing to its end, its
ECO stage, the final report and GDS, both sign-off runs on the final
layouts, the bump file of the new die (``make top-bumps``) and the project's
checks.
