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

![Top, base revision, routed in run release-1.0: eight slices in two rows, the top's cells on the spine](runs/images/sdg_top_base_release10_routed.png)

## Release 1.0 and status

**Release 1.0 is out, and the block is not signed off.** Release 1.0 is the
build of commit `7b7dc6a` (RTL, constraints and flow), made by run
release-1.0: one `make signoff REVISIONS="base strip"` in a clean clone
with the locked limits beside it, `make handoff` and the sign-off command's
release bars on that build. The git tag `release-1.0` marks the commit that
records it. Every figure in this README comes from run release-1.0 unless a
row names another run; `runs/release-1.0.rst` holds the run's record and
`signoff/pending` every open item with its figure. Run release-1.0 is the
last full run (every level of both revisions, the project checks and the
pin comparison), and the pending rows match it; where run gather-skew2
(commit `8f55c4d`, both tops from the tree and their sign-off runs, below)
also misses, its figures follow in the same row, and its other misses
(one slew pin on the base top, and `record` on both, since its figures
are not recorded) are in its record. `main` is at a later commit whose
flow no run has used yet (below).

| Level | Base | Strip |
|---|---|---|
| `sdg_slice` | **SIGNOFF PASS**, 29 checks; release bars **PASS** | **SIGNOFF PASS**, 29 checks; release bars **PASS**; utilization 48.2% against 48% (level checks) |
| `sdg_top` | SIGNOFF OPEN, 28 checks passed; open: slack, clocks; release bars FAIL (28 passed; slack, clocks) | SIGNOFF FAIL, 25 checks passed: `ir` and `electrical` failed only on pending rows with nothing under them (the IR drop and slew now pass; the rows are gone since); open: slack, clocks, record; release bars FAIL (27 passed; slack, clocks, record). Its figures were recorded afterwards by a run with `--record` on the same build (27 passed; open: slack, clocks) |
| Project checks | scan flush, four-state and level checks pass; flat timing fails | scan flush and four-state pass; flat timing and level checks fail |
| Pin comparison (both revisions, routed) | **pass**: 880 west, east and south pins equal in position and layer, 114 north pins with the same x, layer and order 9.38 um lower, 708 slice pins equal; its self-test fails on a pin moved by one track | |
| Hand-off views | built: GDS, LEF, Liberty at three corners, routed netlist, SPEF at three corners, SDC of both modes, each level with its manifest | built, the same set |


What is missing for sign-off (each a row of `signoff/pending`, with its cause
where it is known):

1. Top setup at the slow corner: base -19.5 ps on 9 endpoints, strip -34.4
   ps on 48, both the merge queues' read slot into the gather's lane
   registers (twelve levels with two long wires from the queues to the
   spine's centre).
2. Top hold: base -22.5 ps at SS on the chain input `scan_in[13]`, whose
   first register sits on a gated leaf 82 ps after the port's reference;
   strip -2.7 ps at FF on 4 endpoints, `tile_desc[2]` into the walker.
3. Flat timing across the levels: setup -52.8 ps (base) and -58.9 ps
   (strip) on the parser's data into the slices' inputs, hold -22.5 ps and
   -2.7 ps. The cause of the setup gap against the top's sign-off is found:
   the slice view set no transition limit on its inputs and read its
   constraints at zero transition, so the top drove its wires to the slices
   unchecked. Flat timing now checks every pin's transition against its
   Liberty limit, the slices' cells included, and fails on both layouts of
   run release-1.0: 403 pins at SS on the base top (worst 644.1 ps) and 366
   on the strip top (worst 698.5 ps), all behind slice inputs. Since release
   1.0 the views limit their inputs' transition (below); no top has been
   built on them yet (run slice-input-slew).
4. Register clock slew at TT against 60 ps: base 5 pins at up to 70.3 ps,
   strip 6 pins at up to 130.4 ps, registers at the end of long leaf wires;
   the port registers' spread against 46.9 ps on one lockup latch, base
   57.3 ps, strip 88.4 ps.
5. The strip slice's utilization, 48.2% against 48%: its hold repair places
   3,857 BUFx2 at the tree against the base slice's 3,045. A trial with
   HB1xp67 alone gave 47.7% but one fanout net 5.6 ps over the slew limit
   (run slice-hold-hb1); with a 35% slew margin as well, that net passed
   the flow's report but failed sign-off at the fast corner, 327.6 ps
   against 320 ps on 23 pins (run slice-hb1-m35).
6. The ECO stage's incremental route (`ECO_FULL_ROUTE = 0`) is not yet
   tried.


### After release 1.0

Release 1.0 and its figures above stand as the block's figures of record.
Since then `main` changed the flow, and these runs used the changes
(records in `runs/`):

| Change on `main` | Commit | Run |
|---|---|---|
| Slice views: a 150 ps transition limit on every data input, setup read at it, hold at zero transition (specification, Clocking) | `a2b9f61` | gather-skew, gather-skew2 |
| Top: the gather's lane gate balanced to 25 ps after the registers' mean; registers over 40 um from their leaf moved to the nearest leaf of their tree; input ports' loads repaired to 25 ps over the hold margin | `98ae9f9` | gather-skew, gather-skew2 |
| Top: the AXI ports keep the plain hold margin | `8f55c4d` | gather-skew2 |
| Top: the ports' hold repair takes each load behind a buffer on the port's net | `5ea8911` | none yet |

- Run gather-skew (`make signoff` of both revisions on the slices of run
  release-1.0) was stopped at global route. With the views' limit the
  top's placement buffered 180 nets to the slices' inputs (31 before), and
  the top's netlist stayed the same file. The extra hold margin on the AXI
  read data put 4,223 hold cells at the spine's west end (1,831 in run
  release-1.0), and the global routes' update then broke the base top's
  timing (setup -6,585.1 ps on detoured read-data nets).
- Run gather-skew2 repeats it from the tree without the extra margin on the
  AXI ports (commit `8f55c4d`). Both tops routed clean. The base top's
  sign-off run: SIGNOFF FAIL, 26 checks passed; against run release-1.0
  the register clock slew at TT now passes (45.3 ps at most, 70.3 ps on 5
  pins before) and `scan_in[13]` is off the hold list, but setup is
  -45.3 ps (the parser's data into the slices, which the views now judge
  at the 150 ps transition; -52.8 ps flat before) and -37.9 ps into the
  gather (-19.5 ps before), hold is -26.7 ps at FF on the finder's bitmap
  registers behind the AXI read data, the lockup latches' spread is
  88.9 ps, one pin is at 321.2 ps of slew, and `record` fails since the
  figures moved. The bitmap's hold miss comes from a placement buffer
  that the ports' hold repair did not look through (commit `5ea8911`, not
  yet run). The strip top's sign-off run: SIGNOFF FAIL, 27 checks
  passed, failed only on `record` (its cell area moved); open: setup
  -43.9 ps (the parser into the slices), hold -16.6 ps at FF (the bitmap
  registers), register clock slew 69.2 ps on one pin (130.4 ps on six
  before) and one lockup latch 101.4 ps off the port registers' mean. The
  gather's paths are no longer among its five worst. On the base revision
  the project checks ran in part: scan flush and four-state pass, and
  flat timing fails at -42.9 ps setup and -26.7 ps hold, within 2.4 ps of
  the top's sign-off, with no pin inside the slices over its transition
  limit (403 in run release-1.0): the views' limit closed the gap between
  the levels. The base's level checks pass; the strip's project checks
  were stopped at the session's close, and the pin comparison of this
  build was not run.
  Release 1.0 stays the build of record.
- Run slice-hb1-m35, a trial of the strip slice with HB1xp67 as its hold
  cell and a 35% slew margin, met the 48% utilization (47.7%), but its
  sign-off failed on 23 pins of one 93-load net at the fast corner
  (327.6 ps against 320 ps). The slice's flow is unchanged.

The RTL is frozen at commit `b385670` (the slice's RTL unchanged since
`29698e1`); both revisions use one netlist of each level, synthesized once in
run release-1.0. The outline of RTL freeze (slice 150.066 x 93.960 um base,
150.066 x 89.370 um strip; die 634.6 x 261.6 um and 634.6 x 252.22 um) is
derived in the specification (Floorplan, Outline at RTL freeze). The locked
limits give the top twice its synthesized logic (80,000 cells) and each
level a goal on its die area, which both levels meet.

## Targets and measured figures

Figures of run release-1.0 unless a cell names another run.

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
synthesized netlist. A dry run in a clean clone with an empty HOME
passed 10 of 10 in 16 min 51 s (commit `c440d39` with the view change of
the commit after release 1.0 merged, while run release-1.0's top sign-off
shared the machine), and commit `a2b9f61` passed 10 of 10 in 15 min 14 s. Commit `98ae9f9`
passed 10 of 10 in 30 min 47 s beside run gather-skew's top placements;
after it only the top's route-stage scripts (which the test command does
not run), records and documents changed. Commit `f7c748f` passed 10 of
10 in 25 min 24 s beside run gather-skew2's sign-off runs.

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
