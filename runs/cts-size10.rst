==========================================================================
Run cts-size10: register-tree leaves of ten sinks, slice trunk repeaters
==========================================================================

A trial of the top's clock-tree stage on the placement of run clean-base3
(commit ``975e29b`` plus the trial's changes, 6 threads, in a clone with
its own build folder), to judge two changes at the tree before a routed
run: ``-sink_clustering_size 10`` added to ``CTS_ARGS`` beside the 20 um
diameter, and the slices' clock trunk with repeaters between its centre
and each half, its delay chain measured again after the leaves are
balanced. Both went into the flow in commit ``94be3c4``.

Cause of the wide leaves
------------------------

The tree builder's log of run clean-base3 reads, for the register tree::

  [INFO CTS-0029]  Register sinks will be clustered in groups of up to 20 and with maximum cluster diameter of 20.0 um.
  [INFO CTS-0204] A clustering solution was found from clustering size of 30 and clustering diameter of 20.
  [INFO CTS-0019]  Total number of sinks after clustering: 49.
  [INFO CTS-0024]  Normalized sink region: [(44.4468, 75.0993), (457.74, 123.791)].

The builder's sink clustering (OpenROAD's ``SinkClustering``) scales the x
and the y of the sinks each to its own span and takes the diameter against
the smaller span. On the register tree's region, 413 x 49 um along the
spine, 20 um in y is about 170 um in x. With the size left open the
builder bounds a leaf by its load instead, and tries sizes of 10, 20 and
30; it kept 30. Leaves of 30 registers over 94 to 131 um followed.
When both the size and the diameter are set, the load bound is off and
the size binds.

Figures at the tree
-------------------

One-off STA sessions on each ``4_cts.odb`` with the flow's libraries and
estimate (placement parasitics, clock wires on M5), not committed scripts:

=============================  ====================  ====================
Clock tree of                  clean-base3           cts-size10
=============================  ====================  ====================
Register clock pins over 60    97 (worst 87.2 ps)    7 (worst 84.4 ps)
ps, slow
Register-tree leaves           53                    138
All leaves                     687                   955
Widest register-tree leaf      30 registers over     6 registers over
with 20 or more registers      131 um                158 um (no leaf of
                                                     20 or more)
Registers' mean, slow / fast   539.7 / 364.9 ps      557.4 / 374.6 ps
Spread (max - min), slow       135.3 ps              128.6 ps
Worst setup / hold after the   +0.2 / -8.4 ps        -9.8 / +2.7 ps
tree's repairs
=============================  ====================  ====================

Flow log of the slice trunk and its chain::

  slice_clock: trunk along y 130.7 um to the centre at x 317.3 um, 3 repeaters
  slice_clock: slow slices at 579.8 ps, registers' mean 450.0 ps
  slice_clock: fast slices at 387.0 ps, registers' mean 303.1 ps
  slice_clock: 6 delay buffers ahead of the top's tree, 11.2 ps predicted residual
  slice_clock: slow slices at 546.7 ps, registers' mean 523.1 ps
  slice_clock: fast slices at 375.1 ps, registers' mean 353.8 ps
  leaf_balance: registers' mean 539.5 ps before, 540.8 ps after (slow)
  slice_clock: refit from 6 buffers, worst offset 10.7 ps
  slice_clock: refit to 7 buffers, worst offset 9.8 ps

With six buffers the slices stood 23.6 ps (slow) and 21.3 ps (fast) after
the registers' mean before the leaves were balanced (run clean-base3: 26.8
and 26.3 ps); measured again after them, seven buffers leave -9.8 ps
(slow) and +1.1 ps (fast). The two corners cannot both reach zero with one
chain: a chain buffer moves the registers by 15.7 ps at the slow corner and
9.6 ps at the fast one, a ratio of 0.61, while the slices' own insertion
goes from 256.8 to 162.5 ps, 0.63, and the trunk and tree between them
differ.

At sign-off of run clean-base3 the centre drove both halves' 160 um wires
alone: 170.8 ps of slew at the west half's buffer and 135.6 ps at the
east's, the west half 14.5 ps later at the slow corner, and slices 0 to 3
clocked 16 to 20 ps after slices 4 to 7 at both corners.

Verdict
-------

Kept: both changes went into the flow (commit ``94be3c4``) and run
top-base4 takes them to a routed top. The seven register pins still over
60 ps at the tree sit on the state bus's lane registers, a gated tree.
