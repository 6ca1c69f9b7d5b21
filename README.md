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

![Top, base revision, routed in run repair-layout: eight slices in two rows, the top's cells on the spine](runs/images/sdg_top_base_repair_routed.png)

## Status

**The block is not signed off.** The RTL, constraints and flow are those of
commit `7717daa`; later commits change tests, documents and records only.
Run repair-layout is the build of record: `make signoff`'s phases for both
revisions in a clean clone of that commit, one netlist of each level, then
the project's checks, the pin comparison and `make handoff` (record in
`runs/repair-layout.rst`; the targets section names the run of each
figure). Release 1.0 (tag `release-1.0`, commit `7b7dc6a`) was the previous
hand-off; this layout replaces it.

| Level | Base | Strip |
|---|---|---|
| `sdg_slice` | **SIGNOFF PASS**, 29 checks | **SIGNOFF PASS**, 29 checks |
| `sdg_top` | SIGNOFF OPEN, 27 checks passed; open: slack, clocks, goals | SIGNOFF OPEN, 26 checks passed; open: slack, clocks, electrical, goals |
| Project checks | scan flush and level checks pass; four-state (netlist) and flat timing fail | scan flush passes; four-state (netlist), flat timing and level checks fail |
| Pin comparison (routed tops and slices) | **pass**: 880 west, east and south pins equal in position and layer, 114 north pins with the same x, layer and order 9.396 um lower, north edges 9.396 um apart, 708 slice pins equal; its self-test fails on a pin moved by one track | |
| Hand-off views | built: GDS, LEF, Liberty at three corners, routed netlist, SPEF at three corners, SDC of both modes, each level with its manifest | the same set |

The verdicts are those of the full sign-off runs at commit `da8b6f9` on run
repair-layout's build (run one-slice-sustained). Their figures equal run
repair-layout's, except the one-slice bench figures, which the testbench now
measures in sustained replay. Every miss, with its figure and cause where
it is known, is a row of `signoff/pending`:

1. Top setup at the slow corner: base -46.8 ps on 55 endpoints, strip
   -37.6 ps on 30, the merge queues' read slot and head into the gather's
   lane registers.
2. Top hold at the fast corner in both modes: base -5.0 ps on 10 endpoints,
   strip -7.4 ps on 6, scan stitch hops into the merge queues' registers.
3. Register clock slew at TT on the base top, 152.4 ps on one pin
   (`u_walker.desc_draws[23]`), and the port registers' clock spread on the
   lockup latches, base 91.9 ps and strip 89.0 ps against 46.9 ps.
4. Slew on the strip top: 3 pins of `test_mode` at 336.8 ps against 320 ps.
5. Flat timing across the levels: base setup -46.8 ps and hold -8.0 ps,
   strip -37.6 ps and -7.4 ps with the same 3 slew pins.
6. The four-state run of the netlists: 5 unknown `axi_araddr` fields at the
   first bucket bursts after reset, on both revisions (the RTL run passes).
   The walker's bucket offset register has no reset, and one of its bits
   stays unknown in the netlist run after the descriptor loads it. The
   sign-off's proofs of the netlists against the RTL pass, so this is the
   gate models' pessimism, not a fault of the logic. A reset on that
   register and on the tile's base would clear it in the next layout.
7. The strip slice's utilization, 48.2% against 48%.
8. The one-slice replay: 50.00 cycles per draw against 32 in sustained
   replay when a draw's 128 changes fall in one slice as eight 16-change
   groups in a row (a lone draw after an empty pipeline takes 32). A slice
   drains four entries a cycle and its hold stops the shared broadcast.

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
  `make signoff` and CI. It runs at commit `7717daa` on a routed top; its
  incremental route (`ECO_FULL_ROUTE = 0`) has not been tried.

The RTL of both levels is frozen at commit `7717daa` (the slice's RTL
unchanged since `29698e1`). The outline of RTL freeze (slice 150.066 x
93.960 um base, 150.066 x 89.370 um strip; die 634.6 x 261.6 um and 634.6 x
252.204 um) is derived in the specification (Floorplan, Outline at RTL
freeze). The locked limits give the top twice its synthesized logic (80,000
cells) and each level a goal on its die area, which both levels meet.

## Targets and measured figures

Bench, coverage and mutant figures are those of run one-slice-sustained's
sign-off runs at commit `da8b6f9` (the RTL of commit `7717daa`). The rest
are run repair-layout's, which run one-slice-sustained read again unchanged
on the same layout, unless a cell names another run.

| Target | Limit | Base | Strip |
|---|---|---|---|
| Replay cycles per 32-group draw, 128 changes | at most 32 | 32.00 (bench `workload`, changes in every slice) | same netlist |
| Replay cycles, 128 changes all in slice 0 | at most 32 | **miss**: 50.00 in sustained replay with slice 0's eight 16-change groups in a row after the other 24 (bench `one_slice`; 32 for a lone draw after an empty pipeline), 35.21 with them at random places, 32.00 at every fourth place (run one-slice-sustained) | same netlist |
| Port cycles per draw (headers and buckets included) | stated, about 33.1 | 33.09 (bench `workload`) | same netlist |
| Latency, AXI beat to last change on the state bus | at most 12 cycles | 12 (bench `latency`) | same netlist |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 20, slice 29 / 20 (one more proved equivalent) | same |
| Coverage, lines / branches | 90% / 90% | top 99.9% / 99.4%, slice 100% / 100% | same |
| Slice setup / hold, worst corner | 0 ps | +14.1 / +9.3 ps | +17.2 / +8.2 ps |
| Slice static IR drop | 0.5% | 0.49% | 0.43% |
| Slice power, workload | stated | 71.3 mW | 71.5 mW |
| Slice utilization | 48% after the strip | 45.5% | **48.2%** |
| Slice cells (plan 25,000) | 1.5 x 50,000 | 26,497 synthesized, 30,983 routed | same netlist |
| Slice die area | at most 14,101 um² | 14,100 um² (150.066 x 93.960 um) | 13,411 um² |
| Top setup / hold, sign-off extraction | 0 ps | **-46.8 ps** (SS) / **-5.0 ps** (FF) | **-37.6 ps** (SS) / **-7.4 ps** (FF) |
| Top slew | 320 ps | 0 pins over (worst 297.0 ps) | **3 pins at 336.8 ps** (`test_mode`) |
| Top register clock slew, TT | 60 ps | **152.4 ps on 1 pin** | 40.0 ps |
| Top port registers' clock spread | 46.9 ps | **91.9 ps**, lockup latch | **89.0 ps**, lockup latch |
| Top static IR drop | 2.5% | 2.31% | 2.37% |
| Top power, workload | stated | 602.2 mW | 602.2 mW |
| Top detailed route | no violations | 0 after eleven passes | 0 after six passes |
| Top's own cells (plan 34,000) | at most 80,000 | 40,950 synthesized, 38,265 at sign-off (buffers and ties aside) | same netlist, 38,265 |
| Top die area | at most 166,012 um² | 166,011 um² | 160,049 um² (634.6 x 252.204 um) |
| SLVT share | at most 25% | top 11.0%, slice 12.9% | top 11.2%, slice 12.5% |
| Slices' clock against the top's registers | within 46.9 ps | worst -11.4 ps slow (u_slice0), +11.3 ps fast (u_slice5) | worst -7.9 ps slow (u_slice3), +11.9 ps fast (u_slice4) |
| Scan flush | every chain | slice 4 chains, top 17 chains, pass | pass |
| Four-state after reset | no unknown control output or field | RTL pass; netlist **fail** (5 unknown `axi_araddr` fields) | same |
| Flat timing, both modes | 0 ps | setup -46.8 ps, hold -8.0 ps | setup -37.6 ps, hold -7.4 ps, 3 slew pins |


## Build, test and hand-off

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the slice flow through placement with its placed-report gate and
floorplan check, the checks' own failure on bad inputs, the placed slice's
views, and `signoff run --early` on the placed slice and on the top's
synthesized netlist. A dry run in a clean clone with an empty HOME passed
10 of 10 in 9 min 44 s at commit `05d5a53` with the machine otherwise
idle.

Every result, from a clean checkout:

    make signoff REVISIONS="base strip"   every level of both revisions to GDS, sign-off runs,
                                          project checks and the pin comparison
    make handoff REVISIONS="base strip"   hand-off views under build/handoff/<revision>/<level>
    make release-verdicts                 the sign-off command's release bars at each level

`make signoff` (`scripts/signoff_all.sh`) takes both revisions through each
phase side by side, with the thread counts pinned, since a stage repeats
exactly only at the count that it ran with. The times are those of run
repair-layout, on the machine's 15 cores and 47 GB, where each top's clock
tree started once its own slice's views were built and a CI dry run shared
phases 1 and 2:

| Phase | Steps, each revision beside the other | Threads | Time |
|---|---|---|---|
| 0 | the slice's synthesis | 8 | 1 min |
| 1 | each slice to placement and its placed views; then the top's synthesis | 8 each; 6 | 9 min; 2 min |
| 2 | each slice to GDS and its views, then its sign-off run, beside each top's floorplan, placement and bump file | 8 and 6 each | 91 to 101 min, then 7 min; 39 min |
| 3 | each top's clock tree, routing and final report | 6, 7 for routing | 2 h 18 min (strip), 2 h 17 min (base) |
| 4 | each top's sign-off run in turn, and each revision's project checks | | 25 and 23 min; 9 and 8 min |
| 5 | the pin comparison's own failure on a moved pin, then the comparison | | under 2 min |

In all 4 h 56 min (13:11 to 18:07 UTC); `make handoff` then took 12 min for
both revisions.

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
