=====================================================================
Run latch-root: the chains' first lockup latches on the root clock
=====================================================================

In run clean-base2 the top's clock slew check failed on 64 pins at TT
(180.1 ps against 60 ps), led by ``scan_lockup_6_0``: a chain's first
lockup latch stands beside its slice's scan input and was clocked like the
chain's last top flop, here on a merge slot's gated clock whose leaf buffer
stood 141.9 um away (by the clock tree database; 132 um on the routed one).
Eight of the 16 first latches hung on gated clocks' leaves.

``scan_stitch.tcl`` now clocks the first latch from the root clock, as the
output latch already was; in shift mode ``scan_en`` opens every clock gate,
so the two clocks rise together there. The trial ran the top from synthesis
to its clock tree at 3 threads in a build folder of its own, on run
clean-base2's slice views, beside run top-slew30's routing.

Latch clock pins after the tree, placement parasitics, slow corner
(a one-off STA session on each ``4_cts.odb``, not a committed script)::

                      worst latch CLK slew      over 60 ps   leaf buffer > 50 um away
  clean-base2         145.5 ps (scan_lockup_6_0)   9 of 48      11 of 48
  latch-root           81.0 ps (scan_lockup_7_1)   7 of 48      11 of 48

Every latch is on a register leaf of the root's tree now, but the tree
builder hangs the latches at the slices' pins on leaves up to 92 um away.
The two placements differ (3 and 6 threads), so the rest of the tree is not
compared. Not routed and not signed off; a leaf buffer of the latches' own
is the next step.
