=======================================================
Run top-route-base: top to GDS at the RTL-freeze outline
=======================================================

The top of the frozen RTL was placed on the 629.4 x 260.0 um die against the
placed slice's views (run slice-route-freeze), and its clock tree, routing
and GDS were built against the routed slice's views. Commands:
``make top-place REVISION=base TOP_THREADS=6``, then
``make top-final REVISION=base TOP_THREADS=6``. Four changes from run
top-cts-base went in before placement and the tree: each spine region also
holds its registers' next-state gates, the last lockup latch of each core
chain stands at its scan output on the root clock, the clock gates' branches
get delay chains after the tree (``gate_balance.tcl``), and global routing
works with a smaller routing reduction.

Placement
=========

The placed checks passed: 44,647 cells (7,302 um2), 10,450 scan flops, 48
lockup latches, 65 clock gates, SLVT 7.0%. Setup WNS -8.2 ps at the slow
corner and hold +8.8 ps at the fast corner, with ideal clocks.

Clock tree
==========

The tree builder again delayed the register tree to the slices' insertion
and left the clock gates on the slices' side. ``gate_balance.tcl`` found 27
of 66 gates whose registers led the 1,153 free registers (773.3 ps mean at the
slow corner, 560.9 ps at the fast) by 15 ps or more at both corners, and put
57 buffers ahead of them::

  gate_balance: u_parser.u_finder.u_bitmap_gate.u_icg lead slow 103.9 to -24.2 ps, fast 84.9 to 18.6 ps
  gate_balance: u_burst_queue.g_entry\[1\].u_entry_gate.u_icg lead slow 94.4 to -0.0 ps, fast 77.6 to 29.9 ps
  gate_balance: u_state_bus.u_lane_gate.u_icg lead slow 78.6 to 4.6 ps, fast 47.9 to 8.5 ps

Setup repair after the tree was tried with a bound of 200 passes: it ran
2,400 iterations in 35 minutes from -149 to -72 ps, all on the gather's lane
registers at the spine centre, and was stopped. The flow now skips it.
Hold repair found 3,229 endpoints, went from -158 to -121 ps with 682
buffers and stopped (RSZ-0064) on ``u_capture.stall_cycle``.

The worst hold paths come from the register tree's west leaves, whose last
buffer alone takes 130 to 140 ps at the fast corner, so the capture
registers' clock arrives up to 190 ps after the register nearest the mean,
which the input budgets count from::

  Startpoint: axi_rvalid (input port clocked by clk_core)
  Endpoint: u_capture.stall_cycle$_SDFF_PN0_
    130.2  682.7 ^ clkbuf_leaf_69_clk_core_regs/Y (BUFx24_ASAP7_75t_L)
                -112.7   slack (VIOLATED)

The same late leaves sit behind the lockup latches that take the slices'
scan outputs (-107.5 ps on ``scan_lockup_0_1``).

Those leaves are spread wide for their few sinks: ``clkbuf_leaf_69`` drives 5
registers from x = 14.6 to 116.8 um, and ``clkbuf_leaf_7`` 5 from x = 14.6 to
156.3 um. The top's registers are sparse in the 64 um spine, and the tree
builder's clusters then take in registers 100 um or more apart. A smaller
cluster diameter for the top's tree is the next thing to try.

Global routing
==============

With the placement's 15% reduction, global routing still overflowed by 207
in 111 cells after 30 passes, all of it at x = 14.8 to 15.4 um, the capture
region's east edge. 3,400 nets cross x = 16 um there against 2,157 at
x = 40 um, 1,080 of them driven by the hold buffers of the read-data inputs,
which the region keeps outside. With a 5% reduction for global routing only
(``pre_global_route.tcl``), the route converged after 14 passes with no
overflow (M2 31.4%, M4 33.7%, M6 22.7% used).

The global-route stage then failed on the flow's own log rename, because
an earlier, stopped run of the stage had moved its log. Its database was
complete, and detailed routing was started from it by the flow's targets
``do-5_2_route do-5_3_fillcell do-5_route`` at 14 threads.

Detailed routing
================

Detailed routing at 14 threads converged slowly, at about 20 to 30 minutes
a pass:

======  ==========
Pass    Violations
======  ==========
0       38,681
1       14,265
2       12,349
3       6,665
4       5,790
======  ==========

The fifth pass was under way when this record was written, and the route
could not end inside the session. The slice, with 29,000 cells, went from
11,427 to 0 in eight passes (run slice-route-freeze).

Flat timing on estimates
========================

``scripts/flat_timing.py --source placed`` linked the top's clock-tree
database and the routed slice's netlist flat, with parasitics estimated from
placement for both, one mode and corner a session in sta. These are
estimates, not sign-off figures.

======  ======  ========  =======  ==========  =========  ===========
Mode    Corner  Setup ps  Hold ps  Setup viol  Hold viol  Unannotated
======  ======  ========  =======  ==========  =========  ===========
func    slow    -219.4    -40.6    988         10         2,905
shift   slow    +239.2    -49.7    0           3          2,905
func    fast    +2.0      -104.6   0           602        2,905
shift   fast    +578.0    -91.9    0           69         2,905
======  ======  ========  =======  ==========  =========  ===========

The worst setup path runs from ``axi_rvalid`` into the enable of the
parser's bitmap clock gate. The input budget counts from the registers' mean
arrival (856 ps), while the gate's clock pin sees the clock at 592 ps, ahead
of the tree below it::

  Startpoint: axi_rvalid (input port clocked by clk_core)
  Endpoint: u_parser.u_finder.u_bitmap_gate.u_icg
                      500.0 1356.0 v input external delay
                            1667.0   data arrival time
                      591.7 1529.7   clock network delay (propagated)
                            -219.4   slack (VIOLATED)

The enable comes straight from an input port through four gates. The slice
keeps every gate enable off its inputs for this reason; the top's parser
does not, and the RTL is frozen.

Not met or not judged here
==========================

- Setup after the tree misses on the gather's lane registers; the repair
  does not converge there.
- Hold after the tree misses by up to 121 ps on AXI inputs and scan hops out
  of the slices, behind slow leaves of the register tree.
