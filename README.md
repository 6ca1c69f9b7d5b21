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

![State slice, base revision, routed and signed off on the derived outline (runs slice-slew30 and clean-base3): eight SRAMs on the north edge, pins on the spine edge (south)](runs/images/sdg_slice_base_slew30_routed.png)

![Top, base revision, routed on the signed-off slice (run clean-base3): eight slices in two rows, the top's cells on the spine](runs/images/sdg_top_base_clean3_routed.png)

## Status

Figures come from run clean-base3 (`make signoff REVISIONS=base` from a
clean checkout, flow of commit `75bc875`; commit `44e81cb` only
restructures the clock balancing script, which gave the same chains on
the same placement), unless a row names another run; the
run records in `runs/` give their report lines. Runs slice-slew30 and
top-slew30 were the layouts of record before it.

The RTL is frozen at commit `b385670` (the slice's RTL unchanged since
`29698e1`).

- **Slice: signed off on the derived outline.** In run clean-base3 the
  slice (at 8 threads) ends in SIGNOFF PASS with 27 checks passed and
  nothing pending, at 45.5% of the 150.066 x 93.960 um outline: setup
  +14.1 ps, hold +9.3 ps, IR drop 0.49%. It is the same layout as run
  slice-slew30's at 3 threads (same cells, wire length and vias).
- **Top: routed once, SIGNOFF FAIL on the record item, otherwise open.** On
  that slice the top's sign-off run in both modes passes 25 checks, among
  them the port registers' clock spread (41.3 ps against 46.9 ps, 67.4 ps in
  run top-slew30) since the clock tree's leaves are balanced (commit
  `094bc72`), levels, DRC, LVS and IR drop (2.31% against 2.5%). Open, each
  on the pending list: setup -40.6 ps on 31 endpoints (the AXI read data
  into the capture register), hold -15.1 ps at FF on 74 endpoints (the
  parser into the slices' inputs, chain inputs), 9 to 13 pins over the
  slew limit, and 99 register clock pins over the 60 ps clock slew at TT
  on two wide leaves of the register tree. `record` failed because the
  recorded setup figure was run clean-base2's (-13.1 ps); the figures were
  recorded again from this run. Run top-slew30 read -19.6 ps setup and
  -23.1 ps hold, with the clock spread failing.
- **Level checks pass on the derived outline** (`make project-checks` in
  run clean-base3, figures in the table). The scan flush and the
  four-state runs pass; flat timing fails (see Open items).
- **`make signoff REVISIONS=base` ran to its end** from a clean checkout
  (run clean-base3): 4 h 31 min from its first start, with three commits to
  the top's clock tree and repair scripts brought in while it ran and one
  restart at the top's global route; the second invocation took 2 h 28 min
  from up-to-date stages. It ends in "not signed off" for the top's misses.
  Run clean-base2 took 3 h 43 min.

Each miss of the layout of record (run clean-base3) is a row in
`signoff/pending`.


| Target | Limit | Measured | Run |
|---|---|---|---|
| Replay cycles per 32-group draw, 128 changes | at most 32 | 32.00 | bench `workload` |
| Port cycles per draw (headers and buckets included) | stated, about 33.1 | 33.09 | bench `workload` |
| Latency, AXI beat to last change on the state bus | at most 12 cycles | 12 | bench `latency` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 20, slice 29 / 20 | sign-off `mutants` |
| Coverage, lines / branches | 90% / 90% | top 99.9% / 99.4%, slice 100% / 100% | sign-off `coverage` |
| Slice sign-off checks | SIGNOFF PASS | **PASS**: 27 passed, none pending, on the derived outline (28 in slice-slew30, run in the working tree, where `lock` also passed; in the clone of run clean-base3 `lock` found no locked copy to compare and was not applicable; 27 on the first outline in slice-route-edge); FAIL on slew alone in clean-base2 | clean-base3, slice-slew30 |
| Slice setup / hold, func, worst corner | 0 ps | +14.1 ps (SS) / +9.3 ps (FF) | clean-base3, slice-slew30 (sign-off `slack`) |
| Slice DRC, LVS, routing, parasitics, equivalence, gate simulation, slew | clean | all pass (slew: 12 pins over, up to 325.1 ps, in clean-base2) | clean-base3, slice-slew30 |
| Slice static IR drop | 0.5% | 0.49% (0.72% VDD at a pin-edge buffer before the edge rows were kept clear) | clean-base3, slice-route-grid |
| Slice power, workload | stated | 71.3 mW | clean-base3 |
| Slice cells (plan 25,000) | 1.5 x 50,000 | 26,497 synthesized, 30,983 routed | clean-base3 |
| Slice utilization | 45.6% base, 48% after the strip | 45.5% routed base on the derived outline (`make level-checks`; 45.5% in clean-base2 too); 46.3% on the first outline; 45.0% placed strip on the first outline | clean-base3, slice-route-edge, strip-place-freeze |
| Slice scan flush | every chain | 4 chains of 1,354 and 1,355, pass on the routed slice | clean-base3 (`make scan-flush`) |
| SLVT share | at most 25% | slice 12.9%, top 11.9% (routed; 11.5% in top-slew30) | clean-base3 (`make level-checks`) |
| Channels, pin sides, macro orientation | 10 um, spine edge, MX south row, FN/N pairs | pass | clean-base3 (`make level-checks`) |
| Four-state simulation after reset | no unknown control output | pass (3,000 core samples; 1,500 on the netlist) | clean-base3 (`make four-state`) |
| Top's own cells (plan 34,000) | 1.5 x 32,000 | 40,516 synthesized, 45,608 placed at RTL freeze (38,578 synthesized before) | top-trunk |
| Top placement, slow / fast, ideal clocks | 0 ps | setup -0.8 ps / hold +5.9 ps at RTL freeze (-8.2 ps / +8.8 ps before) | top-trunk, top-route-base |
| Top sign-off checks | SIGNOFF PASS | FAIL: 25 passed; slack, electrical and clocks open (pending); `record` failed against run clean-base2's recorded setup, recorded again since; DRC passes; `lock` not applicable in the clone (top-slew30: OPEN, 27 passed, `lock` among them) | clean-base3 |
| Top setup / hold, func, sign-off extraction | 0 ps | SS -40.6 ps (31 endpoints, 26 of them the AXI read data into the capture register) / FF -15.1 ps (74 endpoints, 70 of them the parser into the slices' inputs), SS -16.1 ps and TT -14.2 ps (2, `scan_in[12]`); top-slew30: -19.6 ps / -23.1 ps; clean-base2: -13.1 ps / -25.7 ps | clean-base3 (sign-off `slack`) |
| Top slew | 320 ps | 9 pins over at SS (372.1 ps), 13 at FF (328.8 ps); 13 and 24 in top-slew30, 1 pin in clean-base2 | clean-base3 (sign-off `electrical`) |
| Top port registers' clock spread | 46.9 ps | **pass**, 41.3 ps; clock slew 96.7 ps at TT on 99 register pins of two wide leaves against 60 ps (top-slew30: 67.4 ps, 137.7 ps on the lockup latches; clean-base2: 67.1 ps, 180.1 ps) | clean-base3 (sign-off `clocks`) |
| Top static IR drop | 2.5% | 2.31% (2.76% on the first outline's die in top-trunk-eco2) | clean-base3, top-slew30 (sign-off `ir`) |
| Top power | stated | 597.6 mW (the eight slices from their own run) | clean-base3 (sign-off `power`) |
| Top detailed route | no violations | 0 after eight passes, the only full route (24,930 after the first, 1 h 8 min at 12 threads); 8 passes in top-slew30 | clean-base3 |
| Top global route | no overflow | 0 at the placement's 15% reduction | top-port-hold, top-trunk |
| Top with the slices' clock trunk, RTL at freeze (flow's reports) | 0 ps | global route -90.5 ps, TNS -9.6 ns, hold -24.1 ps; routed, final report -104.3 ps, TNS -11.1 ns, hold -23.5 ps (top-port-hold: -214.7 ps, -57.1 ns); no sign-off run | top-trunk |
| Top ECO, full route (flow's final report) | 0 ps | on top-slew30: setup -19.6 to -15.4 ps, hold -15.1 to -13.6 ps, slew pins 13 to 16; on top-trunk: setup -35.7 ps, TNS -0.24 ns, hold -23.4 ps, 66 slew violations | top-slew30-eco, top-trunk-eco2 |
| Top repairs at the end of global routing (flow's figures) | 0 ps | setup -108.8 ps to +15.1 ps, slew pins 68 to 3, hold -37.4 ps to -17.2 ps; final report -39.5 ps, TNS -0.27 ns, hold -18.9 ps, 9 slew pins (clean-base2: -81.2 to +16.1 ps, final -13.1 ps) | clean-base3 |
| Top crossings | every crossing listed | pass | clean-base3 (sign-off `crossings`) |
| Top scan flush | every chain | 17 chains, 53,794 scan flops, pass on the routed netlists | clean-base3 (`make scan-flush-top`) |
| Flat timing, routed (sign-off extraction) | 0 ps | func setup -61.5 ps (slow, 86 endpoints, the AXI read data into the capture register), hold -2.6 ps (slow, 1) and -20.3 ps (fast, 328, the parser into the slices' input registers); shift passes (hold +20.4 ps slow, +0.3 ps fast); top-slew30: -26.9, -30.8, -21.4 ps, shift hold -17.9 ps | clean-base3 (`make flat-timing`) |
| Slice clock against the top's registers | within 46.9 ps | slow +20.2 ps, fast +24.0 ps (`u_slice1`; slices 0 to 3 are 22 to 24 ps late at the fast corner); top-slew30: -23.0 ps and -5.1 ps | clean-base3 (`make level-checks`) |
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
clean-base2, slice-slew30, top-slew30 and clean-base3): the slice signs
off, the top ends open.

## Open items

- Top setup -40.6 ps at SS on 31 endpoints (run clean-base3): 26 are the
  AXI read data into the capture's beat register, whose forked ports got
  their own hold delay cells after the tree (`port_hold.tcl`, up to each
  load's setup slack less a margin) and then lost more to the routed wires
  than the margin allowed; 5 are the merge queue into the gather (-31.5
  ps), the miss of run top-slew30 (-19.6 ps there).
- Top hold at FF, 74 endpoints up to -15.1 ps (run clean-base3): 70 are
  the parser's group data into the inputs of slices 0 to 3 (up to
  -10.1 ps), whose clock arrives 22 to 24 ps after the top's registers'
  mean at the fast corner (level checks); two the chain inputs
  `scan_in[12]` and `scan_in[13]` into merge data registers' scan inputs
  (-16.1 ps and -7.0 ps at SS); two `axi_rlast` into the burst queue. The
  `axi_arready` miss of run top-slew30 (-23.1 ps) is gone with the
  balanced leaves.
- Top clock slew: 99 register clock pins over 60 ps at TT, up to 96.7 ps
  (run clean-base3). 30 hang on `clkbuf_leaf_24_clk_core_regs`, whose
  registers spread over x = 360 to 491 um along the spine, and 28 on
  `clkbuf_leaf_27`. The leaves were already that wide after the tree:
  `clkbuf_leaf_24`, `_27` and `_37` drive 30 registers each over 94 to
  131 um of the spine (x = 358 to 491 um), `clkbuf_leaf_7` 31 over x = 15
  to 108 um, although the tree is built with a 20 um cluster diameter
  (`CTS_ARGS`). Cutting such leaves after the tree (trial run leaf-split,
  not in the flow) took the worst register clock slew from 90.4 to 66.3 ps
  at the clock tree but left registers of a cut leaf up to 194 ps late.
  Not yet tried: a smaller cluster size for the tree builder. The lockup
  latches, which led this check in run top-slew30 (137.7 ps), now pass: each latch more than 25 um from its clock driver
  gets a buffer beside it (commit `094bc72`).
- Top slew: 9 pins at SS (372.1 ps) and 13 at FF over 320 ps (run
  clean-base3).
- The ECO stage on the routed top (`make top-eco`) gained 4 ps of setup and
  1.5 ps of hold on run top-slew30's top for a full detailed route (run
  top-slew30-eco): its global-route estimate read +8.8 ps where the rerouted
  extraction read -15.4 ps. It stays out of `make signoff`.
- Flat timing across the levels fails (run clean-base3): func setup -61.5 ps
  at the slow corner (the AXI read data into the capture register), hold
  -2.6 ps (slow) and -20.3 ps (fast, 328 endpoints: the parser's group data
  into the input registers of slices 0 to 3, whose clock arrives 22 to 24 ps
  after the top's registers' mean at the fast corner). Shift mode passes.
  Hold inside a block reads worse flat than alone by a few ps, which the
  slice's 15 ps margin covers; the top's misses do not have that margin.
- Locked limit: `signoff/sdg_top.limits.toml` gives the top 32,000 cells
  against the plan's 34,000 and the 40,508 that its logic synthesizes to at
  freeze; the size check uses the 1.5x bar and passes.
- The ECO stage on the routed top routes every signal net again when it
  runs (`ECO_FULL_ROUTE = 1`); an incremental route stopped on DRT-1231 in
  run top-trunk.
- The top's setup repair removes no buffer since commit `75bc875`: in run
  clean-base3 its first pass removed 41 and took the worst slack from
  -99.7 ps to -389.0 ps at a slice's input while TNS improved.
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
It took 17 minutes in a clean clone with an empty HOME (commit `351a5c4`) while other runs shared the machine.

Other targets:

    make bench                          bench at both levels
    make cases                          regenerate tests/cases
    make model                          Murphi models (needs Debian's rumur)
    make slice-final REVISION=base      slice to GDS; slice-views adds its views
    make top-final REVISION=base        top to GDS (needs the slice's views and GDS)
    make top-eco REVISION=base          ECO on the routed top (last violations): repairs, full route, final report, GDS
    make project-checks REVISION=base   scan flush, four-state, flat timing, level checks
    make signoff REVISIONS="base strip" every level to GDS, sign-off runs and own checks
                                        (base alone: 2 h 28 min from up-to-date stages up to the
                                        top's clock tree, 4 h 31 min in all with one restart, in
                                        run clean-base3; 3 h 43 min in run clean-base2)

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
