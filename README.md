# Tobago-SDG

Tobago-SDG is the tile-replay state-difference generator of a mobile GPU's render
front end. It keeps a shadow of the front end's 8,192 pipeline registers and,
during tile replay, sends the render pipeline only the registers that each visible
draw changes. Tile buckets and draw state records are read from the GPU L2 over a
512-bit AXI4 port, every 16-register group is compared against the shadow in one
of eight state slices, and the changed registers leave on a four-lane,
credit-flowed state bus. The block is built in ASAP7 at 1.066 GHz (0.938 ns) as a
top level `sdg_top` over eight copies of the hardened slice `sdg_slice`, each with
eight 64x64 two-port SRAMs, in two revisions: `base` and `strip` (the north edge
cedes 9.38 um to the binning unit).

![State slice, base revision, routed and signed off on the derived outline (run slice-slew30): eight SRAMs on the north edge, pins on the spine edge (south)](runs/images/sdg_slice_base_slew30_routed.png)

![Top, base revision, routed on the signed-off slice (run top-slew30): eight slices in two rows, the top's cells on the spine](runs/images/sdg_top_base_slew30_routed.png)

## Status

Figures come from runs clean-base2 (`make signoff REVISIONS=base` from a
clean checkout, flow of commit `ac69349`), slice-slew30 (the slice's flow
of commit `26fafeb`) and top-slew30 (the top on that slice, flow of commit
`86d7674`), unless a row names another run; the run records in `runs/` give
their report lines.

The RTL is frozen at commit `b385670` (the slice's RTL unchanged since
`29698e1`).

- **Slice: signed off on the derived outline.** Run slice-slew30 ends in
  SIGNOFF PASS with 28 checks passed and nothing pending, at 45.5% of the
  150.066 x 93.960 um outline. It is run clean-base2's slice with the
  global-route repair's slew margin raised from 20% to 30%: in run
  clean-base2 the slice failed only slew, 12 pins at up to 325.1 ps on one
  102-load net. Run slice-slew30 ran at 3 threads; `make signoff` runs the
  slice at 8, which gives another layout of the same inputs, not yet run.
- **Top: routed once, SIGNOFF OPEN.** Since commit `dedb30c` the ECO
  stage's repairs (slew, setup, hold, with margins) run at the end of global
  routing, and the top is detailed-routed once (about an hour at 12
  threads, clean). On the signed-off slice (run top-slew30) its sign-off run
  in both modes ends in SIGNOFF OPEN with 27 checks passed, levels, DRC,
  LVS and IR drop (2.31% against 2.5%) among them; every miss is on the
  pending list: setup -19.6 ps on 20 endpoints, hold -23.1 ps at the fast
  corner on 29 endpoints (an AXI ready input into the read queue), 13 to 24
  pins over the slew limit, the port registers' clock spread 67.4 ps
  against 46.9 ps, and 63 clock pins over the clock slew limit on the
  lockup latches' leaves. Run clean-base2's top, on its own slice, read
  -13.1 ps, -25.7 ps and 1 slew pin, with `levels` failing on that slice.
- **Level checks pass on the derived outline** (`make project-checks`,
  runs clean-base2 and top-slew30): slice utilization 45.5% against 45.6%,
  the slices within 23.0 ps (slow) and 5.1 ps (fast) of the top's
  registers' mean clock against 46.9 ps, SLVT 12.9% and 11.5%, channels,
  pins and orientations. The scan flush
  and the four-state runs pass; flat timing fails (see Open items).
- **`make signoff REVISIONS=base` ran to its end** from a clean checkout
  in 3 h 43 min (run clean-base2), with both levels to GDS, both sign-off
  runs and the project's checks; it ends in "not signed off" for the
  misses above. Since then the slice's repair margin (commit `26fafeb`),
  the order of the last two steps and the first lockup latches' clock
  (commit `b03b784`) changed, and it has not run again.

Each miss of the layouts of record (slice-slew30, top-slew30) is a row in
`signoff/pending`.


| Target | Limit | Measured | Run |
|---|---|---|---|
| Replay cycles per 32-group draw, 128 changes | at most 32 | 32.00 | bench `workload` |
| Port cycles per draw (headers and buckets included) | stated, about 33.1 | 33.09 | bench `workload` |
| Latency, AXI beat to last change on the state bus | at most 12 cycles | 12 | bench `latency` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 20, slice 29 / 20 | sign-off `mutants` |
| Coverage, lines / branches | 90% / 90% | top 99.9% / 99.4%, slice 100% / 100% | sign-off `coverage` |
| Slice sign-off checks | SIGNOFF PASS | **PASS**: 28 passed, none pending, on the derived outline (27 passed on the first outline in slice-route-edge); FAIL on slew alone in clean-base2 | slice-slew30 |
| Slice setup / hold, func, worst corner | 0 ps | +14.1 ps (SS) / +9.3 ps (FF) | slice-slew30 (sign-off `slack`) |
| Slice DRC, LVS, routing, parasitics, equivalence, gate simulation, slew | clean | all pass (slew: 12 pins over, up to 325.1 ps, in clean-base2) | slice-slew30 |
| Slice static IR drop | 0.5% | 0.49% (0.72% VDD at a pin-edge buffer before the edge rows were kept clear) | slice-slew30, slice-route-grid |
| Slice power, workload | stated | 71.3 mW | slice-slew30 |
| Slice cells (plan 25,000) | 1.5 x 50,000 | 26,497 synthesized, 30,983 routed | slice-slew30 |
| Slice utilization | 45.6% base, 48% after the strip | 45.5% routed base on the derived outline (`make level-checks`; 45.5% in clean-base2 too); 46.3% on the first outline; 45.0% placed strip on the first outline | slice-slew30 (with top-slew30), slice-route-edge, strip-place-freeze |
| Slice scan flush | every chain | 4 chains of 1,354 and 1,355, pass on the routed slice | clean-base2 (`make scan-flush`) |
| SLVT share | at most 25% | slice 12.9%, top 11.5% (routed) | slice-slew30, top-slew30 (`make level-checks`) |
| Channels, pin sides, macro orientation | 10 um, spine edge, MX south row, FN/N pairs | pass | clean-base2 (`make level-checks`) |
| Four-state simulation after reset | no unknown control output | pass (3,000 core samples; 1,500 on the netlist) | clean-base2 (`make four-state`) |
| Top's own cells (plan 34,000) | 1.5 x 32,000 | 40,516 synthesized, 45,608 placed at RTL freeze (38,578 synthesized before) | top-trunk |
| Top placement, slow / fast, ideal clocks | 0 ps | setup -0.8 ps / hold +5.9 ps at RTL freeze (-8.2 ps / +8.8 ps before) | top-trunk, top-route-base |
| Top sign-off checks | SIGNOFF PASS | OPEN: 27 passed; slack, electrical and clocks open (pending); drc passes on 346 sampled windows of the die (clean-base2: FAIL, 23 passed, levels on its slice) | top-slew30 |
| Top setup / hold, func, sign-off extraction | 0 ps | SS -19.6 ps (20 endpoints, the merge queue into the gather) / FF -23.1 ps (29 endpoints, `axi_arready` into the read queue), SS -22.3 ps and TT -14.7 ps (2 and 3, `scan_in[13]`); -13.1 ps / -25.7 ps in clean-base2 | top-slew30 (sign-off `slack`) |
| Top slew | 320 ps | 13 pins over at SS (367.6 ps), 24 at FF (340.4 ps); 1 pin in clean-base2, 66 in top-trunk-eco2 | top-slew30 (sign-off `electrical`) |
| Top port registers' clock spread | 46.9 ps | 67.4 ps at SS (105 of 1,483 over), 50.3 ps TT, FF passes; clock slew 137.7 ps at TT on 63 pins of the lockup latches' leaves against 60 ps (clean-base2: 67.1 ps, 180.1 ps; top-trunk-eco2: 101.6 ps, 222.2 ps) | top-slew30 (sign-off `clocks`) |
| Top static IR drop | 2.5% | 2.31% (2.76% on the first outline's die in top-trunk-eco2) | top-slew30, clean-base2 (sign-off `ir`) |
| Top power | stated | 598.1 mW (the eight slices from their own run) | top-slew30 (sign-off `power`) |
| Top detailed route | no violations | 0 after eight passes, the only full route (25,941 after the first); 7 passes in clean-base2 | top-slew30 |
| Top global route | no overflow | 0 at the placement's 15% reduction | top-port-hold, top-trunk |
| Top with the slices' clock trunk, RTL at freeze (flow's reports) | 0 ps | global route -90.5 ps, TNS -9.6 ns, hold -24.1 ps; routed, final report -104.3 ps, TNS -11.1 ns, hold -23.5 ps (top-port-hold: -214.7 ps, -57.1 ns); no sign-off run | top-trunk |
| Top ECO on run top-trunk, full route (flow's final report) | 0 ps | setup -35.7 ps, TNS -0.24 ns, hold -23.4 ps, 66 slew violations (-286.7 ps, -8.2 ns, -11.8 ps, 149 in top-trunk-eco) | top-trunk-eco2 |
| Top repairs at the end of global routing (flow's figures) | 0 ps | setup -81.2 ps to +16.1 ps, slew pins 134 to 3, hold -30.2 ps to -21.0 ps; final report -13.1 ps, TNS -0.13 ns, hold -20.7 ps, 1 slew pin | clean-base2 |
| Top crossings | every crossing listed | pass | clean-base2 (sign-off `crossings`) |
| Top scan flush | every chain | 17 chains, 53,794 scan flops, pass on the routed netlists | top-slew30, clean-base2 (`make scan-flush-top`) |
| Flat timing, routed (sign-off extraction) | 0 ps | func setup -26.9 ps (slow, 25 endpoints, the parser into `u_slice7`), hold -30.8 ps (slow, 9) and -21.4 ps (fast, 52); shift meets setup, hold -17.9 ps (fast, 16); clean-base2: -18.4, -34.5, -29.8 and -23.1 ps | top-slew30 (`make flat-timing`) |
| Slice clock against the top's registers | within 46.9 ps | slow -23.0 ps, fast -5.1 ps (`u_slice0`); -30.6 ps and -12.3 ps in clean-base2 | top-slew30 (`make level-checks`) |
| Pin comparison between revisions | no difference on kept edges | clean at placement | top-place-strip |

## RTL freeze

The RTL is frozen at commit `b385670`. The slice's RTL is that of commit
`29698e1`, unchanged since. The top's last changes, each called for by the
first routed top, are: clock-gate enables of the capture's beat register and
the parser's bitmap and search state from registers alone, not from
`axi_rvalid` (setup misses of those enables at sign-off and in the flow's
report of run top-port-hold); the gather's lanes put in rank order beside the
prefix sums, an equivalent form proven against the old one (the path into the
gather register missed setup by 215 ps); and a reset value for `sb_token_err`
(the four-state run saw it unknown after reset). The specification
(Floorplan, Outline at RTL freeze; Merge, gather and draw fence; Bucket walker
and record parser) gives the reasons. The routed top of record was made from
the RTL before these changes. The routed base slice of the first pass
counted 6,306.9 um², which gave the outline that the runs of this pass use
(148.770 x 93.150 um snapped, die 629.4 x 260.0 um). The signed-off base slice
(run slice-route-edge) counts 6,418.2 um² (standard cells 4,458.3, taps 87.3,
SRAMs 1,872.6) with its larger hold repair, and 48% after the strip then gives
a slice of 150.1 x 93.8 um (base) and 150.1 x 89.11 um (strip), snapped to
150.066 x 93.960 um and 150.066 x 89.370 um, and a die of 634.6 x 261.6 um
(base) and 634.6 x 252.22 um (strip). The derivation is in the specification
(Floorplan, Outline at RTL freeze). The flow uses this outline from commit
b93cbff on. Both levels were routed and run through sign-off on it (runs
clean-base2, slice-slew30 and top-slew30): the slice signs off, the top
ends open.

## Open items

- `make signoff REVISIONS=base` has not run on the current commit: the
  slice of run slice-slew30 (3 threads) and the top built on it (run
  top-slew30) were run stage by stage in the working build folder, not as
  one run from a clean checkout. Run clean-base2 took 3 h 43 min from a clean
  checkout; the base and strip revisions together take about twice that.
- Top hold at the AXI ready input (`axi_arready` into
  `u_ar_queue.out_length`, -23.1 ps at FF on 29 endpoints in top-slew30,
  -25.7 ps on 46 in clean-base2): the input's
  minimum delay counts from the reference register's early clock
  (338.5 ps at FF) while the queue's registers are clocked at 427.0 ps
  (late), so the four-gate path needs delay, and the same registers' setup
  paths from the queue leave the global-route hold repair no room (it
  stopped at -20.9 ps). Not yet tried: delay on the port's branch alone
  ahead of the gates where it meets the queue's own logic, or the queue's
  port registers on an earlier leaf of the tree.
- Top hold at `scan_in[13]` (-22.3 ps at SS, -14.7 ps at TT, 2 and 3
  endpoints in top-slew30): the chain input reaches a merge data register's scan input
  directly; it passes at FF, where the repair looked.
- Top setup -19.6 ps (20 endpoints, the merge queue's read slot into the
  gather's lanes) and 13 slew pins at SS (24 at FF, up to 367.6 ps) in
  top-slew30 (-13.1 ps and 1 pin in clean-base2): left by the
  global-route repair's 15 ps margin after routing; the ECO stage on the
  routed top (`make top-eco`) is the place for them and was not run on
  this layout.
- Top clocks: the port registers' spread about their mean is 67.4 ps at SS
  (105 of 1,483 over 46.9 ps, `u_walker.desc_offset` early), and 63 clock
  pins on the lockup latches' leaves are over the 60 ps clock slew at TT
  (137.7 ps on `scan_lockup_6_0` in top-slew30, 180.1 ps in clean-base2). Cause read off the routed database: a chain's first
  lockup latch stands beside its slice's scan input pin and is clocked like
  the chain's last top flop (`flow/sdg_top/scan_stitch.tcl`); where that
  flop is on a gated clock, the latch hangs on that clock's leaf, which
  `lockup_leaves` (ungated latches only) does not move. `scan_lockup_6_0`
  sits at x = 166.0 um on a leaf of a merge slot's gated clock driven from
  x = 298.5 um, and the leaf's long wire slows all its pins. Since commit
  `b03b784` the first latch takes the root clock (in shift mode
  `scan_en` opens every gate): after the clock tree of a trial at 3 threads
  (run latch-root, placement estimates) the latches' worst clock slew fell
  from 145.5 ps to 81.0 ps and those over 60 ps from 9 to 7 of 48, since the
  tree builder hangs them on register leaves up to 92 um away. Not yet
  routed or signed off; a leaf of their own is the next step.
- Flat timing across the levels fails (run top-slew30): setup -26.9 ps at
  the slow corner (the parser's group data into `u_slice7`), hold -30.8 ps
  (slow) and -21.4 ps (fast), the top's own misses above among them, and
  shift hold -17.9 ps (fast). Hold inside a block reads worse flat than alone by a
  few ps, which the slice's 15 ps margin covers; the top's misses do not
  have that margin.
- Locked limit: `signoff/sdg_top.limits.toml` gives the top 32,000 cells
  against the plan's 34,000 and the 40,508 that its logic synthesizes to at
  freeze; the size check uses the 1.5x bar and passes.
- The ECO stage on the routed top routes every signal net again when it
  runs (`ECO_FULL_ROUTE = 1`); an incremental route stopped on DRT-1231 in
  run top-trunk. With the repairs now at global routing it is kept for the
  last violations and is not part of `make signoff`.
- The slice's remaining mutant survivor (rank stage, `present`) changes only
  packet lanes that are not valid, which the interface leaves undefined.
- `sdg_burst_queue` and `sdg_draw_queue` repeat the same FIFO body.
- The strip revision was taken to placement only (strip-place-freeze), on
  the first outline.
- The repair log's "Inserted N hold buffers" counts its last pass only; the
  figures of 682 and 96 hold buffers in earlier records were read from it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`sdg_top`, `sdg_slice` and their units, wrappers) |
| `sim/` | behavioural model of the `fakeregfile_64x64` two-port SRAM |
| `tb/` | self-checking top-level testbench `sdg_tb`, with L2, front-end and ring models |
| `model/` | Python reference model and the Murphi models of the slice pipeline and the merge |
| `tests/` | case generator; `tests/cases/` holds its generated inputs and expected results |
| `constraints/` | SDC of both levels, functional and scan shift |
| `flow/` | ORFS configurations, floorplan generators, power grid, scan and hooks, floorplan checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | run table and records, with layout pictures |

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the slice flow through placement with its placed-report gate and floorplan check,
the checks' own failure on bad inputs, the placed slice's views, and
`signoff run --early` on the placed slice and on the top's synthesized netlist.
It took 16 minutes in a clean clone (commit `ac69349`) while other runs shared the machine.

Other targets:

    make bench                          bench at both levels
    make cases                          regenerate tests/cases
    make model                          Murphi models (needs Debian's rumur)
    make slice-final REVISION=base      slice to GDS; slice-views adds its views
    make top-final REVISION=base        top to GDS (needs the slice's views and GDS)
    make top-eco REVISION=base          ECO on the routed top (last violations): repairs, full route, final report, GDS
    make project-checks REVISION=base   scan flush, four-state, flat timing, level checks
    make signoff REVISIONS="base strip" every level to GDS, sign-off runs and own checks
                                        (base alone: 3 h 43 min in run clean-base2)

Each flow stage runs through `scripts/stage.py`, which reruns it when the content of
its inputs, its command or its thread count changes. Keep the thread count fixed
(`SLICE_THREADS=8`, `TOP_THREADS=6` and `TOP_ROUTE_THREADS=12` for the top's
routing and final stages, the defaults of `make signoff`), since a run repeats
exactly only at the same count.

`make signoff` (`scripts/signoff_all.sh`) runs steps that read nothing of
each other side by side: the routed slice beside the top's placement, and
the slice's sign-off run beside the top's clock tree, routing and final
report; then the top's sign-off run and the project's checks. The bump file
of each die is made again from the run's floorplan, and a committed one
that differs fails the run.

Tools are those of the machine: OpenROAD-flow-scripts in `$FLOW_HOME` with its
asap7 platform, OpenROAD, Yosys, Verilator, Icarus, KLayout and the `signoff`
command.
