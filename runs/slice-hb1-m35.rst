================================================================================
Run slice-hb1-m35: the strip slice with HB1xp67 and a 35% slew margin (trial)
================================================================================

A trial, not in the flow: the strip slice from its clock tree to GDS in a
clone of commit ``18ebe09`` with its own build folder, on the placement of
run release-1.0, at 4 threads, 22:46 to 00:57 UTC, with two lines of the
slice's ``route.mk`` changed::

  export GRT_SLEW_MARGIN        = 35
  export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_*

Asked: does the global route's slew repair with a larger margin clear the
one fanout net that run slice-hold-hb1 left over the slew limit, so that
HB1xp67 can bring the strip slice under its 48% utilization?

Flow
----

Hold repair after the tree: ``Inserted 3632 hold buffers``. The floorplan
check on the routed database::

  PASS  utilisation          47.7% (cells 4530 um2, macros 1873 um2), limit 48.0%

The flow's final report::

  worst slack max 4.72
  max slew violation count 0
  hold violation count 0

Sign-off
--------

``signoff run signoff/sdg_slice.toml -D revision=strip -j 4`` on the
trial's build (no locked limits beside the clone, so ``lock`` was not
judged)::

  FAIL  electrical   11 of 13 items passed, 293 s
          fail slew/func/FF: 23 pins over; worst _26516_/A2 0.3276 ns (at most 0.32), _26448_/A 0.3276 ns (at most 0.32)
          fail slew/shift/FF: 23 pins over; worst _26516_/A2 0.3276 ns (at most 0.32), _26448_/A 0.3276 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 294 s
  SIGNOFF FAIL sdg_slice-strip (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with ``setup_slack_ns=0.004722 hold_slack_ns=0.005596 cell_area_um2=4440.8``.
Both pins are loads of ``net4274``, driven by ``place4275``
(``BUFx10_ASAP7_75t_SL``) with 93 loads, the net of run slice-hold-hb1.

Verdict
-------

The margin cleared the net in the flow's own report but not at sign-off's
fast corner, which reads 7.6 ps over the limit. The utilization is met; the
slice's flow is not changed, and ``level_checks-strip`` stays open. The net's
93 loads on one buffer are the cause to take up next, with a fanout bound
in the slice's repair.
