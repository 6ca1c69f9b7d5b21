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
cedes 9.396 um, one tenth of the base slice's height, to the binning unit).

![Top, base revision, routed in run release-1.0: eight slices in two rows, the top's cells on the spine](runs/images/sdg_top_base_release10_routed.png)

## Status

**The block is not signed off.** The current RTL, constraints and flow are
those of commit `7717daa`; later commits change tests and documents only.
Run repair-layout lays out both revisions of that commit from one netlist
of each level (`make signoff` in a clean clone, record in
`runs/repair-layout.rst`). Its slices are signed off. Its tops are not yet
routed, so the top figures below are still those of run release-1.0 (commit
`7b7dc6a`, tag `release-1.0`, the previous hand-off), whose RTL lacks the
repairs of this layout: a queued tile took the old `BUCKET_BASE`, a ring
read across a core reset could return data loaded in the reset, and the
strip ceded 9.38 um.

| Level | Base | Strip |
|---|---|---|
| `sdg_slice` (run repair-layout) | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 28 checks; utilization 48.2% against 48% (level checks) |
| `sdg_top` (run release-1.0) | SIGNOFF OPEN, 28 checks passed; open: slack, clocks | SIGNOFF OPEN on its recorded run, 27 checks passed; open: slack, clocks |
| Project checks (run release-1.0) | scan flush, four-state and level checks pass; flat timing fails | scan flush and four-state pass; flat timing and level checks fail |

What is missing for sign-off, each a row of `signoff/pending` with its figure
and cause:

1. Top setup at the slow corner and top hold (`sdg_top:slack`).
2. Register clock slew at TT and the port registers' clock spread on the
   lockup latches (`sdg_top:clocks`).
3. Flat timing across the levels (`flat_timing`).
4. The strip slice's utilization, 48.2% against 48% (`level_checks-strip`).
5. The one-slice replay: 48.88 cycles per draw against 32 when a draw's 128
   changes fall in one slice as eight 16-change groups in a row
   (`sdg_top:goals:bench_one_slice_replay_cycles`). A slice drains four
   entries a cycle and its hold stops the shared broadcast.

Weaknesses found and not mended:

- The strip slice is 17 rows (4.59 um, 4.9%) shorter than the base slice,
  against 5% in the requirements. Its slot in the top is 5% shorter (93.8
  to 89.11 um); the rows snap up so that the slice stays under 48%.
- Two tests depend on the RTL's timing rather than on the documents alone:
  run `ring` writes `BUCKET_BASE` about 100 cycles after the walker takes
  the held tile and about 106 cycles before its first bucket burst, and run
  `core_reset` relies on the ring clock's phase and its delay sweep to place
  a core reset inside a read's window.
- The ring node loads its request register from a request word during a
  ring reset. The word is dropped and no fault is visible at the ports.
- The top's ECO stage (`make top-eco`: `flow/sdg_top/eco.tcl`,
  `eco_route.tcl`, `eco_route.sh`) is not part of this layout and is outside
  `make signoff` and CI. It runs at commit `7717daa` on a routed top, and
  its incremental route (`ECO_FULL_ROUTE = 0`) has not been tried.

The RTL of both levels is frozen at commit `7717daa` (the slice's RTL
unchanged since `29698e1`). The outline of RTL freeze (slice 150.066 x
93.960 um base, 150.066 x 89.370 um strip; die 634.6 x 261.6 um and 634.6 x
252.204 um) is derived in the specification (Floorplan, Outline at RTL
freeze). The locked limits give the top twice its synthesized logic (80,000
cells) and each level a goal on its die area, which both levels meet.

## Targets and measured figures

Bench, coverage and mutant figures are the sign-off command's on the RTL of
commit `7717daa`, slice figures those of run repair-layout (the same as run
release-1.0's), and top figures those of run release-1.0, unless a cell names
another run.

| Target | Limit | Base | Strip |
|---|---|---|---|
| Replay cycles per 32-group draw, 128 changes | at most 32 | 32.00 (bench `workload`, changes in every slice) | same netlist |
| Replay cycles, 128 changes all in slice 0 | at most 32 | **miss**: 48.88 with slice 0's eight 16-change groups in a row after the other 24 (bench `one_slice`), 37.75 with them at random places; 32.00 at every fourth place (run one-slice-probe) | same netlist |
| Port cycles per draw (headers and buckets included) | stated, about 33.1 | 33.09 (bench `workload`) | same netlist |
| Latency, AXI beat to last change on the state bus | at most 12 cycles | 12 (bench `latency`) | same netlist |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 20, slice 29 / 20 (sign-off `mutants`) | same |
| Coverage, lines / branches | 90% / 90% | top 99.9% / 99.4%, slice 100% / 100% | same |
| Slice setup / hold, worst corner | 0 ps | +14.1 / +9.3 ps | +17.2 / +8.2 ps |
| Slice static IR drop | 0.5% | 0.49% | 0.43% |
| Slice power, workload | stated | 71.3 mW | 71.5 mW |
| Slice utilization | 48% after the strip | 45.5% | **48.2%** |
| Slice cells (plan 25,000) | 1.5 x 50,000 | 26,497 synthesized, 30,983 routed | same netlist, 31,712 routed |
| Slice die area | at most 14,101 um² | 14,100 um² (150.066 x 93.960 um) | 13,411 um² |
| Top sign-off checks | SIGNOFF PASS | OPEN: 28 passed, slack and clocks open | FAIL: 25 passed; `ir` and `electrical` failed on stale pending rows; slack, clocks and record open |
| Top setup / hold, sign-off extraction | 0 ps | -19.5 ps (SS) / -22.5 ps (SS) | -34.4 ps (SS) / -2.7 ps (FF) |
| Top slew | 320 ps | 0 pins over | 0 pins over (3 at 377.9 ps in run strip-top) |
| Top register clock slew, TT | 60 ps | 70.3 ps on 5 pins | 130.4 ps on 6 pins |
| Top port registers' clock spread | 46.9 ps | 57.3 ps, one lockup latch | 88.4 ps, one lockup latch |
| Top static IR drop | 2.5% | 2.31% | 2.37% (16.26% in run strip-top, before the rows' halo) |
| Top power, workload | stated | 599.4 mW | 600.5 mW |
| Top detailed route | no violations | 0 after eight passes | 0 after seven passes |
| Top's own cells (plan 34,000) | at most 80,000 | 40,508 synthesized, 37,857 at sign-off (buffers and ties aside) | same netlist, 37,857 |
| Top die area | at most 166,012 um² | 166,011 um² | 160,059 um² |
| SLVT share | at most 25% | top 12.1%, slice 12.9% | top 12.1%, slice 12.5% |
| Slices' clock against the top's registers | within 46.9 ps | worst -19.0 ps slow (u_slice0), -7.3 ps fast (u_slice6) | worst +25.2 ps slow, +27.0 ps fast (u_slice4) |
| Scan flush | every chain | slice 4 chains, top 17 chains with 53,794 flops, pass | pass |
| Four-state after reset | no unknown control output | pass | pass |
| Flat timing, both modes | 0 ps | setup -52.8 ps, hold -22.5 ps | setup -58.9 ps, hold -2.7 ps |
| Flat pin transitions | Liberty limits | 403 pins over at SS and 291 at FF, all inside the slices behind their inputs, worst 644.1 ps | 366 pins over at SS, all inside the slices behind their inputs, worst 698.5 ps |


## Build, test and hand-off

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the slice flow through placement with its placed-report gate and
floorplan check, the checks' own failure on bad inputs, the placed slice's
views, and `signoff run --early` on the placed slice and on the top's
synthesized netlist. A dry run in a clean clone with an empty HOME passed
10 of 10 in 51 min 30 s at commit `c86af78`, at low priority beside run
repair-layout's slice routes and top placements (25 min 24 s at commit
`f7c748f` beside two top sign-off runs).

Every result, from a clean checkout:

    make signoff REVISIONS="base strip"   every level of both revisions to GDS, sign-off runs,
                                          project checks and the pin comparison
    make handoff REVISIONS="base strip"   hand-off views under build/handoff/<revision>/<level>
    make release-verdicts                 the sign-off command's release bars at each level

`make signoff` (`scripts/signoff_all.sh`) takes both revisions through each
phase side by side, with the thread counts pinned, since a stage repeats
exactly only at the count that it ran with. The times are those of run
release-1.0, on the machine's 15 cores and 47 GB:

| Phase | Steps, each revision beside the other | Threads | Time |
|---|---|---|---|
| 0 | the slice's synthesis | 8 | 1 min |
| 1 | each slice to placement and its placed views; then the top's synthesis | 8 each; 6 | 8 min; 2 min |
| 2 | each slice to GDS and its views, then its sign-off run, beside each top's floorplan, placement and bump file | 8 and 6 each | 61 to 70 min, then 8 min; 22 min |
| 3 | each top's clock tree, routing and final report, with nothing beside them | 6, 7 for routing | 2 h 33 min (base), 2 h 46 min (strip) |
| 4 | each top's sign-off run in turn; then each revision's project checks in turn | | 39 and 30 min; 13 and 14 min |
| 5 | the pin comparison's own failure on a moved pin, then the comparison | | under 1 min |

In all 5 h 51 min (15:10 to 21:01 UTC). `make handoff` then took 22 min for both revisions at 3 threads,
and the release bars took 23 min a slice (at `-j 3`, beside the tops'
routes) and 35 min a top.

The detailed routes of two tops side by side take about 19 GB each: with a
third large session beside them the kernel stopped one for want of memory
(run top-base4), and two top sign-off runs side by side ran out of memory
too (run strip-top). `make signoff` therefore runs the tops' routes with
nothing beside them and the tops' sign-off runs one after the other, and
`make release-verdicts` runs one level at a time. The release bars compare
the figures with `runs/signoff.csv` and cannot write it: a level whose
figures moved is recorded first by `signoff run ... --record`.

Other targets:

    make bench                          bench at both levels
    make cases                          regenerate tests/cases
    make model                          Murphi models (needs Debian's rumur)
    make slice-final REVISION=base      slice to GDS; slice-views adds its views
    make top-final REVISION=base        top to GDS (needs the slice's views and GDS)
    make top-eco REVISION=base          ECO on the routed top (last violations): repairs, full route, final report, GDS
    make project-checks REVISION=base   scan flush, four-state, flat timing, level checks
    make pin-compare                    pins of the two routed tops and slices; pin-compare-self-test its failure
    make top-check                      floorplan rules of both placed tops

## Tools

The machine's own: OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7
platform, OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), OpenSTA (`sta`),
ImageMagick for the run pictures, and the `signoff` command (1.6d), which
judges the design against the locked limits in `signoff/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`sdg_top`, `sdg_slice` and their units, wrappers) |
| `sim/` | behavioural model of the `fakeregfile_64x64` two-port SRAM |
| `tb/` | self-checking top-level testbench `sdg_tb`, with L2, front-end and ring models |
| `model/` | Python reference model and the Murphi models of the slice pipeline and the merge |
| `tests/` | case generator; `tests/cases/` holds its generated inputs, expected results and checks' bad inputs |
| `constraints/` | SDC of both levels, functional and scan shift |
| `flow/` | ORFS configurations, floorplan generators, power grid, scan and hooks, floorplan and pin checks, hand-off views |
| `signoff/` | sign-off configurations, locked limits, bump files, pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, design review table, integration notes |
| `runs/` | run table and records, with layout pictures |
| `scripts/` | stage runner, `make signoff`, the project's own checks |
