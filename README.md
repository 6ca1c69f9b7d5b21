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
cedes 9.3 um to the binning unit).

![State slice, base revision, routed: eight SRAMs on the north edge, pins on the spine edge (south)](runs/images/sdg_slice_base_routed.png)

## Status

The RTL is frozen at commit `29698e1`. The slice is routed to GDS on the outline
recomputed at RTL freeze, and its full sign-off run is OPEN: every check passes
except the static IR drop, which is listed in `signoff/pending`. The top is placed
on the matching die and has its clock tree and global route; its detailed route
is the next run, so the top has
no GDS, no sign-off run and no routed flat timing yet. Nothing is
signed off. Figures come from runs on the RTL, constraints and flow of commit
`f5da1ad`, each named in the table; the run records in `runs/` give their
report lines.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Replay cycles per 32-group draw, 128 changes | at most 32 | 32.00 | bench `workload` |
| Port cycles per draw (headers and buckets included) | stated, about 33.1 | 33.09 | bench `workload` |
| Latency, AXI beat to last change on the state bus | at most 12 cycles | 12 | bench `latency` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 20, slice 29 / 20 | sign-off `mutants` |
| Coverage, lines / branches | 90% / 90% | top 99.9% / 99.4%, slice 100% / 100% | sign-off `coverage` |
| Slice sign-off checks | SIGNOFF PASS | OPEN: 26 passed, `ir` listed | slice-route-freeze |
| Slice setup / hold, func, worst corner | 0 ps | +4.7 ps (SS) / +2.9 ps (FF) | slice-route-freeze (sign-off `slack`) |
| Slice DRC, LVS, routing, parasitics, equivalence, gate simulation | clean | all pass | slice-route-freeze |
| Slice static IR drop | 0.5% | 1.01% VDD, 0.97% VSS at the SRAM row (open) | slice-route-freeze |
| Slice power, workload | stated | 71.1 mW | slice-route-freeze |
| Slice cells (plan 25,000) | 1.5 x 50,000 | 26,497 synthesized, 29,274 routed | slice-route-freeze |
| Slice utilization | 45.6% base, 48% after the strip | 45.4% routed base, 45.0% placed strip | slice-route-freeze, strip-place-freeze |
| Slice scan flush | every chain | 4 chains of 1,354 and 1,355, pass on the routed slice | `make scan-flush` |
| Top scan flush | every chain | 17 chains, 53,794 scan flops, pass on the clock-tree netlist of top-grt-hb with the routed slice | `make scan-flush-top` |
| SLVT share | at most 25% | slice 13.6%, top 6.4% | `make level-checks` |
| Channels, pin sides, macro orientation | 10 um, spine edge, MX south row, FN/N pairs | pass | `make level-checks` |
| Four-state simulation after reset | no unknown control output | fails on `sb_token_err` (open) | `make four-state` |
| Top's own cells (plan 34,000) | 1.5 x 32,000 | 38,466 synthesized, 44,647 placed | top-route-base |
| Top placement, slow / fast, ideal clocks | 0 ps | setup -8.2 ps / hold +8.8 ps | top-route-base |
| Top setup after the tree | 0 ps | not repaired: -149 ps on the gather's lane registers at the start of a stopped repair | top-route-base |
| Top hold after the tree | 0 ps | -76.9 ps after 2,349 hold cells, 2,227 of them delay cells (parser bitmap from the read data) | top-grt-hb |
| Top global route | no overflow | 0 at the placement's 15% reduction | top-grt-hb |
| Top setup / hold at global route (flow's report, not sign-off) | 0 ps | -217.3 ps through a delay cell on a shared read-data net / -69.6 ps (slow) on the parser's bitmap | top-grt-hb |
| Top detailed route, GDS, sign-off | clean, SIGNOFF PASS | on the BUFx2 tree at a 5% reduction it stalled at 6,249 violations (top-final-base); on the tree of top-grt-hb 27,504 after the first pass against 38,390, then stopped | top-final-base, top-grt-hb |
| Top crossings | every crossing listed | 7 of 7 on the placed top (`--only crossings`, not a sign-off run) | top-final-base |
| Flat timing, placement parasitics | 0 ps | func setup -219.4 ps (slow), hold -104.6 ps (fast) | top-route-base (`scripts/flat_timing.py --source placed`) |
| Slice clock against the top's registers | within 46.9 ps | slow -73.9 ps on `u_slice0` (fails), fast 40.7 ps | `make level-checks` on the top's tree |
| Pin comparison between revisions | no difference on kept edges | clean at placement | top-place-strip |

## RTL freeze

The RTL is frozen at commit `29698e1`. The routed base slice of the first pass
counted 6,306.9 um² (standard cells 4,348.6, taps 85.7, SRAMs 1,872.6), and 48%
after the strip then gives a slice of 148.8 x 93.0 um (base) and 148.8 x 88.35 um
(strip), and a die of 629.4 x 260.0 um (base) and 629.4 x 250.7 um (strip). The
derivation is in the specification (Floorplan, Outline at RTL freeze). The layout
runs of this pass use that outline, snapped to 148.770 x 93.150 um and
148.770 x 88.560 um.

## Open items

- Top: no routed database yet. On the tree of run top-route-base and again
  with 20 um clusters (run top-final-base), hold repair with `BUFx2` alone put
  4,498 buffers in, 2,133 of them west of x = 24 um on the read data into the
  parser's bitmap, where cells fill 83% of x = 16 to 20 um. Global routing then
  converged only with a 5% reduction, and detailed routing stalled at 6,249
  violations after eight passes and was stopped. With the delay cells freed
  for hold repair (run top-grt-hb), 2,349 cells, 657 of them west of x = 24 um,
  and global routing converges at the placement's 15% with no overflow; the
  detailed route of that tree is the next run. So the top has no GDS, no run of
  `signoff run signoff/sdg_top.toml`, no routed flat timing and no scan flush on
  a routed netlist (the flush passes on the clock-tree netlist). Its `[[crossing]]` entries pass the crossings check on the
  placed top.
- Top setup: the gather's lane registers at the spine centre miss by up to
  149 ps after the tree, and repair does not converge there; flat timing
  adds -219 ps from `axi_rvalid` into the parser's bitmap clock-gate enable,
  which comes straight from the input while the gate's clock leads its tree.
  Both call for RTL changes, and the RTL is frozen.
- Top hold: -76.9 ps after repair with the delay cells (run top-grt-hb;
  -52.7 ps with `BUFx2` alone, run top-cts-d20), on the parser's bitmap
  registers from the read data and on slice scan outputs into lockup latches.
  The repair stops (RSZ-0064). Each read-data bit feeds both the capture's
  beat register (setup-critical) and the bitmap (hold-critical); a delay cell
  ahead of that fork took setup at global route to -217.3 ps. The delay
  belongs on the bitmap's branch alone, or the two clocks closer together,
  which is to be settled at the clock tree before the detailed route. The tree builder leaves the clock gates on the slices' side of the
  tree; a delay chain ahead of each leading gate (`flow/sdg_top/gate_balance.tcl`)
  takes up most of that lead.
- The repair log's "Inserted N hold buffers" counts its last pass only; the
  figures of 682 and 96 hold buffers in earlier records were read from it.
- Clock across the levels: at the slow corner `u_slice0` runs 73.9 ps ahead of
  the top's register mean, against 46.9 ps (placement parasitics).
- Slice static IR drop: 1.01% (VDD) and 0.97% (VSS) against 0.5% at the SRAM
  row; the grid over the row needs to be denser, which takes a new slice run.
- Slice hold is +2.9 ps at the fast corner. Flat timing of a block can read
  hold inside it a few ps worse than the block alone, which the routed flat
  run has yet to show.
- `sb_token_err` has no reset value, so the four-state run sees it unknown until
  the first token. The interface leaves it undefined while `sb_token` is 0, but
  the check counts it as a control output and fails; it stays a listed miss.
- The slice's remaining mutant survivor (rank stage, `present`) changes only
  packet lanes that are not valid, which the interface leaves undefined.
- `sdg_burst_queue` and `sdg_draw_queue` repeat the same FIFO body.
- The strip revision was taken to placement only (strip-place-freeze).
- `make signoff` was not run end to end in this pass. Its slice half was run by
  stages: the slice from floorplan to views took about 2 h 10 min on a shared
  machine (detailed routing 90 min) and its sign-off run 26 min.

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
It took 25 minutes in a clean clone while other runs shared the machine.

Other targets:

    make bench                          bench at both levels
    make cases                          regenerate tests/cases
    make model                          Murphi models (needs Debian's rumur)
    make slice-final REVISION=base      slice to GDS; slice-views adds its views
    make top-final REVISION=base        top to GDS (needs the slice's views and GDS)
    make project-checks REVISION=base   scan flush, four-state, flat timing, level checks
    make signoff REVISIONS="base strip" every level to GDS, sign-off runs and own checks

Each flow stage runs through `scripts/stage.py`, which reruns it when the content of
its inputs, its command or its thread count changes. Keep the thread count fixed
(`SLICE_THREADS=8`, `TOP_THREADS=6` and `TOP_ROUTE_THREADS=8` for the top's
routing and final stages, the defaults of `make signoff`), since a run repeats
exactly only at the same count.

Tools are those of the machine: OpenROAD-flow-scripts in `$FLOW_HOME` with its
asap7 platform, OpenROAD, Yosys, Verilator, Icarus, KLayout and the `signoff`
command.
