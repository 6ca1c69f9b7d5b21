=====================================================================
Run slice-hold-hb1: the strip slice with the kit's hold cells (trial)
=====================================================================

A trial, not in the flow: the strip slice's clock tree to GDS in a clone
of commit ``c80600d`` with its own build folder, on the placement of run
strip-slice, at 4 threads, with one line added to the slice's
``route.mk``::

  export HOLD_DELAY_CELLS       = HB1xp67_ASAP7_75t_*

which frees the kit's HB1xp67 for hold repair alone, as the top's flow
does with its hold cells. Asked: does it bring the strip slice under the
48% utilization (48.2% in run strip-slice, all the excess hold buffers)?

Two clock-tree trials came first (one-off counts on each ``4_cts.odb``):

=====================================  ====================  ==========  ===============
Hold cells released                    cells after the tree  hold area   utilization
=====================================  ====================  ==========  ===============
none (BUFx2, the flow)                 3,857 BUFx2           281.2 um2   47.97% at tree
HB1xp67 to HB4xp67                     2,453 HB4xp67         250.4 um2   47.74% at tree
HB1xp67 alone                          3,631 HB1xp67         211.8 um2   47.45% at tree
=====================================  ====================  ==========  ===============

The repair chooses one cell type by delay per area, so with all four
released it took HB4xp67 (115 ps at the slow corner each). HB1xp67 alone
went on to GDS; the detailed route ended clean. The floorplan check on
its routed database::

  PASS  utilisation          47.7% (cells 4518 um2, macros 1873 um2), limit 48.0%

with 3,631 HB1xp67 and 286 BUFx2 as hold cells. The flow's final
report::

  worst slack max 13.56
  setup violation count 0
  hold violation count 0
  max slew violation count 25

The 25 slew pins, up to 325.62 ps against 320 ps, are all on one net,
``net4274``, a BUFx10_ASAP7_75t_SL with 93 loads. No sign-off run was
made.

Verdict: HB1xp67 alone meets the utilization, but one fanout net goes
over the slew limit on this layout; the slice's flow is not changed yet
(listed in ``signoff/pending`` as ``level_checks-strip``).
