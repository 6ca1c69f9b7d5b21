=====================================================================
Run leaf-balance: leaf buffers delayed to the registers' mean
=====================================================================

In run top-slew30 the top's sign-off failed the port registers' clock
spread (67.4 ps at SS against 46.9 ps, ``u_walker.desc_offset[30]`` 67 ps
early) and held a hold miss at FF on ``axi_arready`` into
``u_ar_queue.out_length`` (capture register clocked 86 ps after the input's
reference register). Tracing every register's clock path in that run's
routed database against the sign-off SS arrivals showed the cause: the tree
builder's repair of long clock wires (``-repair_clock_nets``, "Inserted 12
buffers in 6 nets") runs after the register tree is balanced and buffers
some of a net's loads and not the others. Leaves behind ``wire20909`` or
``wire20912``/``max_length20913`` arrived 26 to 43 ps after the registers'
mean, their siblings on ``clkbuf_2_1_0`` and ``clkbuf_2_3_0`` 56 to 76 ps
before it.

Commit ``094bc72`` adds two steps after the tree:

- ``leaf_balance`` (``gate_balance.tcl``): each buffer that drives register
  clock pins and whose registers lead the mean of all registers by 15 ps or
  more at both corners gets a chain of BUFx4 cells ahead of its input, the
  length chosen for the smaller residual of both corners, as the gates'
  chains are.
- ``lockup_buffers`` (``post_cts.tcl``): each lockup latch more than 25 um
  from its clock driver gets a BUFx4f beside it.

The trial ran the top's clock tree stage at 3 threads on run latch-root's
placement (its build folder copied), flow of commit ``094bc72``. The flow's
log::

  lockup_buffers: 21 latches buffered
  gate_balance: 14 delay buffers ahead of 10 gates
  leaf_balance: 796 leaf buffers, 10406 registers at 535.7 ps mean (slow)
  leaf_balance: 60 leaf buffers lead by 15 ps or more at every corner
  leaf_balance: clkbuf_leaf_33_clk_core_regs (10 registers) lead slow 78.4 to 7.3 ps, fast 52.8 to 16.5 ps
  leaf_balance: registers' mean 540.4 ps after (slow)
  leaf_balance: registers' mean 363.9 ps after (fast)
  leaf_balance: 61 delay buffers ahead of 60 leaf buffers

Clock arrivals after the tree, placement parasitics (a one-off STA session
on each ``4_cts.odb``, not a committed script; port registers are those one
stage from a functional port, 1,452 of them):

  ====================  ======================  ======================  ====================
  Clock tree of         port registers, slow    port registers, fast    latch CLK slew
                        about their mean        about their mean        (slow)
  ====================  ======================  ======================  ====================
  top-slew30            -83.0 / +64.7 ps, 125   -56.7 / +89.1 ps, 108   145.5 ps, 9 of 48
                        over 46.9 ps            over                    over 60 ps
  latch-root            -82.9 / +67.8 ps, 123   -59.6 / +83.1 ps, 76    81.0 ps, 7
  leaf-balance          -21.1 / +46.1 ps, 0     -26.3 / +71.5 ps, 10    56.6 ps, 0
  ====================  ======================  ======================  ====================

The early side is closed; the late side is not, since a chain can only
delay: the leaves behind the wire repair's buffers stay late (the ten
registers over at the fast corner, led by ``u_core_reset.u_second`` and
``u_registers.tile_seen``, are on such leaves or on ``clkbuf_2_0``'s). The
placement estimate reads the mean about 100 ps later than the routed
extraction, so only the spread is compared. The 61 chain buffers and 21
latch buffers add 82 cells.

Second trial, same placement, flow of commit ``025dd5f``: the chains use
SLVT BUFx2 cells, as the tree does, and their length is measured and set
again for up to three rounds (one round of BUFx2 chains, in between, had
overshot leaves by 35 ps, since a chain's first cell's step is not the
later ones'). Residual lead after the chains, flow log:

  ====================  =============================  =============================
  Chains                gates (10), slow / fast        register-tree leaves, slow /
                                                       fast
  ====================  =============================  =============================
  BUFx4 RVT, one round  -24.7 to -1.8 / 5.6 to 16.2    -8.9 to +16.8 / -8.3 to +22.6
  BUFx2 SLVT, fitted    -14.0 to -3.6 / 6.2 to 15.7    -6.3 to +7.3 / -6.9 to +8.7
  ====================  =============================  =============================

The port registers read about the same (slow -23.5 / +48.8 ps, 1 over;
fast -27.3 / +70.9 ps, 10 over), the latches 56.6 ps; 25 gate and 129 leaf
chain cells. ``make signoff`` carries this flow to GDS and sign-off in run
clean-base3.
