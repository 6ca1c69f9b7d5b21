=====================================================================
Run leaf-split: wide leaves cut in two after the tree (failed trial)
=====================================================================

Run clean-base3's clock slew misses (96.7 ps at TT on 99 register clock
pins) sit on leaves that were already wide after the tree:
``clkbuf_leaf_24``, ``_27`` and ``_37`` of the register tree drive 30
registers each over 94 to 131 um of the spine, ``clkbuf_leaf_7`` 31 over
93 um, although the tree is built with a 20 um cluster diameter.

The trial added a step after the lockup latches' buffers in the top's
``post_cts.tcl`` (not committed): a leaf net whose loads spanned more than
45 um in x or y was cut at the median of its longer side, the half farther
from the leaf buffer moved to a new buffer of the same cell at its centre,
fed from the leaf buffer's input net, and each half was cut again while
still too wide. Gate and leaf balancing ran after it as in the flow. It
ran the top's clock-tree stage at 3 threads on the placement of runs
leaf-balance and clean-base3, flow of commit ``351a5c4`` plus the step.

Flow log::

  leaf_split: 60 buffers added
  gate_balance: 94 delay buffers ahead of 25 gates
  gate_balance: registers' mean 550.9 ps before, 550.9 ps after (slow)
  leaf_balance: 177 delay buffers ahead of 62 leaf buffers
  leaf_balance: registers' mean 562.1 ps before, 564.0 ps after (slow)

(run clean-base3: 10 gates with 25 cells, 55 leaves with 129 cells, the
free registers' mean at 517.4 ps.) A one-off STA session on each
``4_cts.odb`` (placement parasitics, not a committed script):

  ================  ============================  ===================================
  Clock tree of     register CLK slew (slow)      port registers about their mean
  ================  ============================  ===================================
  clean-base3       90.4 ps, 114 over 60 ps       slow -23.5 / +48.8 ps, fast
                                                  -27.3 / +70.9 ps (1 and 10 over)
  leaf-split        66.3 ps, 22 over 60 ps        slow -81.0 / +158.4 ps, fast
                                                  -54.7 / +194.5 ps (89 and 121 over)
  ================  ============================  ===================================

The slew fell, but the registers of the capture and the burst queue on
the cut ``clkbuf_leaf_7`` (cut four times over) came out 158 ps late at
the slow corner and 194 ps at the fast one, which delay chains cannot take
back, and the cuts added about 30 ps to every register's mean. The step is
not in the flow. A cut that keeps the new buffer on its leaf's level
(fed where the leaf buffer is, not at the far half's centre), or a smaller
cluster size for the tree builder, are the next things to try.
