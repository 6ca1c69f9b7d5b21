==========================================================================================
Run top-base4: the base top from its clock tree on the fixes of run clean-base3's misses
==========================================================================================

The base top from its clock tree to GDS, sign-off and the project's
checks, on the placement and slices of run clean-base3 (the slice's
layout and views unchanged), with the fixes of commits ``94be3c4``
(register-tree leaves of ten sinks, the slice trunk's repeaters and its
chain measured again after the leaves are balanced, graded delay cells
at the input ports' loads on the global routes), ``9c0eac7`` (10 ps of
hold margin at the slices' inputs in the flow) and ``6526b5f`` (30% slew
margin in the global route's repair). ``make top-final REVISION=base
TOP_THREADS=6 TOP_ROUTE_THREADS=7`` in the working build, beside the
strip runs.

The first detailed route was stopped by the kernel for want of memory
after 1 h 19 min (``Out of memory: Killed process ... (openroad.bin)``,
19.6 GB), with the strip top's route (19 GB), a slice trial's route and
three STA sessions beside it; a second, beside the strip top's sign-off
and project checks, was stopped the same way after 36 min. The third
ran alone with the strip top's sign-off and took 1 h 38 min at 7
threads, from the kept global route (``5_1_grt.odb``) through ORFS's
``do-5_2_route`` and the following steps, then ``do-finish do-gds``, by
hand with the stage's own command line; so the stamps of the route and
final stages were not written.

Budget of the AXI read-data path in run clean-base3
---------------------------------------------------

The worst setup path at sign-off, ``axi_rdata[489]`` to
``u_capture.beat_data[368]`` (a nibble count bit of a header beat), at
the slow corner (SS), from the sign-off report; the reference register is
``u_walker.fetch_beats[5]``, nearest the top's registers' mean:

==========================================  ==========
Part                                        ps
==========================================  ==========
Reference clock, late (the mean at SS is    558.7
522.2, the reference's midpoint 522.2)
Input delay (the specification's budget)    500.0
Input buffer and port wire                  45.2
Port hold cell (HB1xp67, after the tree)    45.0
Nibble count (AND4x1, AO21x1)               131.0
Hold cell at the register (HB4xp67, global  110.1
route's repair)
Arrival                                     1390.0
Capture clock, early (beat register's       473.5
branch; its midpoint 511.6, 10.6 before
the mean)
Period, uncertainty, setup                  938 - 30 - 32.2
Required                                    1349.4
Slack                                       -40.6
==========================================  ==========

Of the 85.2 ps by which the capture clock precedes the reference, 10.6 ps
is the beat register branch's place in the tree and the rest is the 5%
on-chip variation, late on the reference and early at the capture, over
about 520 ps of tree with no common path credited between an input's
reference and its capture. The logic takes 131 ps of about 290 ps left
after the budget, the clock terms and setup; the two hold cells take
155 ps.

At the fast corner (FF) the same endpoint has 71.6 ps of hold slack, and
183.0 ps at SS: neither hold cell was needed at sign-off. Without them
the hold slack would be about +3.2 ps at FF and +35 ps at SS, and the
setup slack about +114 ps.

Why the cells were put there: the flow's views of the tree differ from
the extraction. With the flow's estimate after the tree (placement
parasitics, clock wires on M5) the beat register's clock arrived at FF at
about 396 ps late against a reference at 330 ps early, 66 ps apart where
the extraction reads 39 ps, and the port's HB1xp67 went in for a
shortfall of 14.5 ps. On the global routes, before the repair, the same
endpoint read +7.3 ps of hold slack at FF, 2.7 ps short of the 10 ps
margin. The repair then inserted one HB4xp67: it chooses one cell type
for the whole design by delay per area (OpenROAD's ``findHoldBuffer``),
so each insertion adds 49 ps at FF and 115 ps at SS, whatever the
shortfall. Global-route parasitics put the register clocks 40 ps (SS)
and 27 ps (FF) later than the extraction on average, the beat registers
2 ps before the mean where the extraction has them 10.6 ps before it.

The logic fits: with its 131 ps and a graded hold cell of 16 to 33 ps the
path needs about 210 to 230 ps of the 290 ps. So the capture and its
count stay as they are, at the pins, and the fix is in the hold repair:
on the global routes the input ports' loads get graded delay cells of
their own (the smallest that meets the margin, the next size only while
the load's setup keeps its margin) before the general repair, as after
the tree.

Hold at SS and TT
-----------------

Sign-off checks hold at SS, TT and FF; the flow repairs at the slow and
fast corners. On run clean-base3's sign-off, of the 12,704 hold endpoints
under 60 ps of slack at TT, none is worse at TT than at both SS and FF;
the nearest, ``u_merge.g_queue[5]...data_held[35]/SI``, reads 9.8 (SS),
9.5 (TT) and 8.7 ps (FF). The flow's two corners with its 10 ps margin
therefore cover TT, and no typical corner is added. The TT and SS misses
of run clean-base3 (``scan_in[12]`` and ``scan_in[13]``, -14.2 and -16.1
ps) were missed at all three corners: single-load input ports, which the
port repair left to the general repair until commit ``94be3c4``.

Flow
----

Clock tree 14 min, global route with its repairs 19 min, detailed route
1 h 38 min at 7 threads in eight passes (25,290, 4,483, 3,001, 89, 6, 5,
5, 0 violations). Flow log::

  slice_clock: trunk along y 130.7 um to the centre at x 317.3 um, 3 repeaters
  lockup_buffers: 20 latches buffered
  gate_balance: 53 delay buffers ahead of 21 gates
  leaf_balance: 79 delay buffers ahead of 49 leaf buffers
  slice_clock: refit from 6 buffers, worst offset 10.7 ps
  slice_clock: refit to 7 buffers, worst offset 9.8 ps
  port_hold: 568 ports, 1755 loads failing hold, 2377 delay cells, 58 loads left to hold repair for want of setup slack
  grt_repair: before repair: setup -60.2 ps (TNS -2.1 ns), hold -14.7 ps, 77 slew and 0 load violations
  grt_repair: after setup repair: setup 15.0 ps (TNS 0.0 ns), hold -14.7 ps, 3 slew and 0 load violations
  port_hold: 202 ports, 247 loads failing hold, 206 delay cells, 41 loads left to hold repair for want of setup slack
  grt_repair: after hold repair: setup -3.9 ps (TNS -0.0 ns), hold 0.3 ps, 3 slew and 0 load violations
  grt_repair: after the global routes' update: setup -7.8 ps (TNS -0.0 ns), hold 0.4 ps, 3 slew and 0 load violations

(run clean-base3: -108.8 ps and -37.4 ps before the repairs, -32.2 ps
and -18.4 ps after the update.) Global routing ended with no overflow.
The flow's final report: setup -19.5 ps (TNS -0.06 ns, 7 endpoints), 5
hold violations, no slew violation (clean-base3: -39.5 ps, TNS -0.27 ns,
9 slew pins).

Sign-off
--------

``signoff run signoff/sdg_top.toml -D revision=base --record``, beside
the strip top's second sign-off run, which the kernel stopped for want
of memory::

  SIGNOFF FAIL sdg_top-base (not signed off): 26 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

  setup/func/SS   -0.019534 ns, u_merge.g_queue[0].u_queue.read_slot[3] to u_gather.lane_addr[28]; 9 of 25239 endpoints miss, by 0.07711 ns in all
  hold/func/SS    -0.022455 ns, scan_in[13] to u_merge.g_queue[7].u_queue.g_slot[0].data_held[79]/SI; 1 endpoint
  hold/func/TT    -0.013752 ns, the same; hold/func/FF -0.011014 ns, 4 endpoints
  port_skew/SS    0.05734 ns (at most 0.0469), scan_lockup_0_2/CLK at 0.587, mean 0.5296; 1 of 1483 port registers over
  clock slew/TT   70.334 ps (at most 60), u_merge.g_queue[7].u_queue.read_slot[2]/CLK; 5 of 10502 pins over
  electrical      every slew, capacitance and fanout item passes; the item that failed is "nothing fails under the pending row sdg_top:electrical: remove the row"
  drop/VDD        2.2236 %, drop/VSS 2.3086 % (at most 2.5)
  power           599.4 mW

The run recorded its figures in ``runs/signoff.csv``. The electrical row
was then narrowed to the strip revision, and a second run
(``signoff run signoff/sdg_top.toml -D revision=base``, alone) ended::

  SIGNOFF OPEN sdg_top-base (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults

with the same slack and clocks items, ``record`` passing against the
recorded figures and ``lock`` passing.

Against run clean-base3:

=========================================  ==================  ==================
Item                                       clean-base3         top-base4
=========================================  ==================  ==================
Setup, SS                                  -40.6 ps, 31 ends   -19.5 ps, 9 ends
AXI read data into the beat register       -40.6 ps            -11.6 ps
Hold, worst corner                         -16.1 ps (SS)       -22.5 ps (SS)
Hold endpoints at FF                       74                  4
Slices' inputs, hold at FF                 -10.1 ps            +18.4 ps
Slew pins over 320 ps, SS / FF             9 / 13              0 / 0
Register clock slew over 60 ps at TT       99 pins, 96.7 ps    5 pins, 70.3 ps
Port registers' spread                     41.3 ps (pass)      57.3 ps, 1 latch
IR drop                                    2.31%               2.31%
=========================================  ==================  ==================

The AXI path that remains, ``axi_rdata[29]`` into
``u_capture.beat_data[22]`` at -11.6 ps, has no port hold cell; it carries
an HB4xp67 of the general hold repair in the middle of its nibble count,
143.1 ps at the slow corner, after an OR3x2. The graded cells at the
ports' loads take the first gate of the cone only; the repair's single
cell type still lands on deeper pins. The merge queue into the gather
(-19.5 ps) launches from ``read_slot[3]`` at 563.3 ps (575.7 ps on the
wide leaf of run clean-base3) and crosses twelve levels with two long
wires (an OA22x2 after a BUFx10 with 48 loads at 129.6 ps, an OA211x2 at
99.5 ps into an OR2x2 at 88.3 ps). The chain input ``scan_in[13]`` still
misses hold at every corner.

Project checks
--------------

``make project-checks REVISION=base`` beside the hand-off views' build:

- four-state, RTL and netlist: PASS;
- level checks: PASS. The slices' registers arrive 14.5 to 19.0 ps before
  the top's registers' mean at the slow corner and 5.5 to 7.3 ps before it
  at the fast corner, all eight within 4.5 ps of each other (run
  clean-base3: slices 0 to 3 at +19 to +24 ps, 16 to 20 ps after slices 4
  to 7); SLVT share 12.1%;
- scan flush: the slice's chains PASS; the top's build broke off in
  Verilator (``Vsdg_slice___024root.h:5: error: unterminated #ifndef``)
  beside the flat timing and hand-off sessions; ``make scan-flush-top
  REVISION=base`` run again beside the sign-off run: PASS, 17 chains,
  ``chain lengths add up to 53794, netlist has 53794 scan flops``;
- flat timing: FAIL::

    mode   corner  setup ps   hold ps setup viol hold viol unannotated    cells
    func   slow       -52.8     -22.5         94         1           0   299178
    shift  slow       323.9     -22.5          0         1           0   299178
    func   fast       151.8     -11.0          0        31           0   299178
    shift  fast       615.4     -11.0          0        31           0   299178

  (run clean-base3 with the same reference: -56.6 ps, hold -16.1 ps slow
  and -20.3 ps fast on 331 endpoints).

Pin comparison
--------------

``make pin-compare-self-test`` (the comparison fails on one west pin and
on one slice pin moved by one track) and ``make pin-compare`` on the
routed tops of runs top-base4 and strip-top and the routed slices of runs
clean-base3 and strip-slice::

  PASS same 994 ports
  PASS 880 west, east and south pins equal in position and layer
  PASS 114 north pins keep x and layer, -9.38 um with the north edge
  PASS north pin order equal (114 pins)
  PASS same 708 slice pins
  PASS slice pins equal in layer and shape from the spine edge
  all floorplan checks passed

.. image:: images/sdg_top_base_base4_routed.png
