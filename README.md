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

![Top, base revision, routed (run top-base4): eight slices in two rows, the top's cells on the spine](runs/images/sdg_top_base_base4_routed.png)

## Status

**The block is not signed off, and release 1.0 is not declared.** This
status is that of main at commit `45f4c30` and the documentation commits
after it, which made no run. The figures below come from the runs that
each row names: top-base4 and
strip-top (the tops, flow of commit `6526b5f`), strip-slice (the strip
slice, the slice's flow unchanged since commit `8930366`) and clean-base3
(the base slice, flow of commit `75bc875`). `runs/` holds each
run's record with its report lines, and `signoff/pending` lists every open
item with its figure and run. The flow at the head of `main` adds what
these runs found (rows stop 1.6 um from the slices; the tops' sign-off
runs follow each other); no run has yet been made on it.

| Level | Base | Strip |
|---|---|---|
| `sdg_slice` | **SIGNOFF PASS**, 27 checks (run clean-base3) | **SIGNOFF PASS**, 28 checks (run strip-slice); utilization 48.2% against 48% (level checks) |
| `sdg_top` | SIGNOFF OPEN, 28 checks passed; open: setup -19.5 ps, hold -22.5 ps, clock slew 70.3 ps on 5 pins, one lockup latch's clock spread (run top-base4) | SIGNOFF FAIL, 25 checks passed; failed: IR drop (16.3% VSS on one rail) and record; open: setup -21.7 ps, hold -15.5 ps, 3 slew pins, clock slew and spread (run strip-top) |
| Project checks | scan flush (on a second attempt), four-state and level checks pass; flat timing fails (setup -52.8 ps, hold -22.5 ps) (run top-base4) | scan flush and four-state pass; flat timing and level checks fail (run strip-top) |
| Pin comparison (both revisions) | **pass** on the two routed tops and slices: 880 west, east and south pins equal, 114 north pins at the same x, layer and order 9.38 um lower, 708 slice pins equal (runs top-base4 and strip-top) | |

What is missing for sign-off, in order (each a row of `signoff/pending`):

1. Top setup at the slow corner: base -19.5 ps on 9 endpoints (the merge
   queues' read slot into the gather's lane registers, twelve levels with two
   long wires), strip -21.7 ps on 20 (the parser into slice 7's inputs). The
   AXI read data into the capture register, -40.6 ps in run clean-base3, is
   at -11.6 ps on the base top, through a hold cell that the general hold
   repair, which places one cell type for the whole design, put inside the
   nibble count.
2. Top hold: base -22.5 ps at SS on the chain input `scan_in[13]`; strip
   -15.5 ps at FF on a scan hop in the fence.
3. Flat timing across the levels: base -52.8 ps, strip -101.1 ps of setup,
   at the slices' inputs. The slice's timing view reads those input paths
   far more optimistically than its netlist (-21.7 ps against -101.1 ps on
   the same strip path); the hold gap (median 7.2 ps, largest 14.7 ps) is
   in the specification (Clocking, Port budget reference).
4. Register clock slew at TT: 5 pins at 70.3 ps (base), 3 at 61.4 ps
   (strip), against 60 ps (99 pins at 96.7 ps before the tree's leaves were
   bounded to ten sinks); one lockup latch per revision off the port
   registers' mean (57.3 and 104.7 ps against 46.9 ps).
5. Strip only: the VSS drop of 16.3% on one rail under slice 4, which lost
   its vias to the slices' grid halo (fixed in the flow since: rows stop
   1.6 um from the slices; not yet routed); 3 slew pins at 377.9 ps; the
   strip slice's utilization, 48.2% against 48% (the hold repair's BUFx2
   cells; HB1xp67 alone gave 47.7% in a trial); the strip top's figures
   not yet recorded.
6. The two-revision `make signoff` has not run end to end, so the release
   run, its `--release` verdicts and release 1.0 are still to come. The
   ECO stage's incremental route (`ECO_FULL_ROUTE = 0`, with the nets of
   cells beside each changed cell routed again) is not yet tried.

Locked limits: `sdg_top.limits.toml` now gives the top twice its
synthesized logic (80,000 cells) and each level a goal on its die area;
both levels meet their goals (slice 14,100 um² base by its outline, whose
sign-off run came before the goal, and 13,411 um² strip; die 166,011 and
160,059 um², the sign-off runs' goal items).

The RTL is frozen at commit `b385670` (the slice's RTL unchanged since
`29698e1`); both revisions use one netlist of each level. The outline of
RTL freeze (slice 150.066 x 93.960 um base, 150.066 x 89.370 um strip;
die 634.6 x 261.6 um and 634.6 x 252.22 um) is derived in the
specification (Floorplan, Outline at RTL freeze).

## Targets and measured figures

| Target | Limit | Base | Strip |
|---|---|---|---|
| Replay cycles per 32-group draw, 128 changes | at most 32 | 32.00 (bench `workload`) | same netlist |
| Port cycles per draw (headers and buckets included) | stated, about 33.1 | 33.09 (bench `workload`) | same netlist |
| Latency, AXI beat to last change on the state bus | at most 12 cycles | 12 (bench `latency`) | same netlist |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 20, slice 29 / 20 (sign-off `mutants`) | same |
| Coverage, lines / branches | 90% / 90% | top 99.9% / 99.4%, slice 100% / 100% | same |
| Slice setup / hold, worst corner | 0 ps | +14.1 / +9.3 ps (clean-base3) | +17.2 / +8.2 ps (strip-slice) |
| Slice static IR drop | 0.5% | 0.49% (clean-base3) | 0.43% (strip-slice) |
| Slice power, workload | stated | 71.3 mW (clean-base3) | 71.5 mW (strip-slice) |
| Slice utilization | 48% after the strip | 45.5% (clean-base3) | **48.2%** (strip-slice) |
| Slice cells (plan 25,000) | 1.5 x 50,000 | 26,497 synthesized, 30,983 routed (clean-base3) | same netlist |
| Slice die area | at most 14,101 um² | 14,100 um² (150.066 x 93.960 um) | 13,411 um² (strip-slice) |
| Top sign-off checks | SIGNOFF PASS | OPEN: 28 passed, slack and clocks open (top-base4; the first run failed only on a stale pending row) | FAIL: 25 passed, IR drop and record failed, slack, clocks and electrical open (strip-top) |
| Top setup / hold, sign-off extraction | 0 ps | -19.5 ps (SS) / -22.5 ps (SS) (top-base4; clean-base3: -40.6 / -16.1 ps) | -21.7 ps (SS) / -15.5 ps (FF) (strip-top) |
| Top slew | 320 ps | 0 pins over (top-base4; 9 and 13 in clean-base3) | 3 pins, 377.9 ps (strip-top) |
| Top register clock slew, TT | 60 ps | 70.3 ps on 5 pins (top-base4; 96.7 ps on 99 in clean-base3) | 61.4 ps on 3 pins (strip-top) |
| Top port registers' clock spread | 46.9 ps | 57.3 ps, one lockup latch (top-base4; 41.3 ps in clean-base3) | 104.7 ps, one lockup latch (strip-top) |
| Top static IR drop | 2.5% | 2.31% (top-base4) | **16.26%** VSS on one rail (strip-top) |
| Top power, workload | stated | 599.4 mW (top-base4) | 601.4 mW (strip-top) |
| Top detailed route | no violations | 0 after eight passes (top-base4) | 0 after eight passes (strip-top) |
| Top's own cells (plan 34,000) | at most 80,000 | 40,508 synthesized | same netlist; 37,857 at sign-off, buffers and ties aside (strip-top) |
| Top die area | at most 166,012 um² | 166,011 um² | 160,059 um² |
| SLVT share | at most 25% | top 12.1%, slice 12.9% (top-base4, clean-base3) | top 13.4% (strip-top) |
| Slices' clock against the top's registers | within 46.9 ps | -19.0 to -14.5 ps slow, -7.3 to -5.5 ps fast (top-base4) | -18.4 to +2.4 ps (strip-top) |
| Scan flush | every chain | slice 4 chains, top 17 chains with 53,794 flops, pass (top-base4) | slice and top pass (strip-top) |
| Four-state after reset | no unknown control output | pass (top-base4) | pass (strip-top) |
| Flat timing, both modes | 0 ps | setup -52.8 ps, hold -22.5 ps (top-base4) | setup -101.1 ps, hold -15.5 ps (strip-top) |

## Build, test and hand-off

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the slice flow through placement with its placed-report gate and
floorplan check, the checks' own failure on bad inputs, the placed slice's
views, and `signoff run --early` on the placed slice and on the top's
synthesized netlist. It took 16 min 29 s in a clean clone with an empty
HOME (commit `da49c46`, 10 passed) while a sign-off run shared the machine.

Every result, from a clean checkout:

    make signoff REVISIONS="base strip"   every level of both revisions to GDS, sign-off runs,
                                          project checks and the pin comparison
    make handoff REVISIONS="base strip"   hand-off views under build/handoff/<revision>/<level>
    make release-verdicts                 the sign-off command's release bars at each level

`make signoff` (`scripts/signoff_all.sh`) takes both revisions through each
phase side by side, with the thread counts pinned, since a stage repeats
exactly only at the count that it ran with:

| Phase | Steps, each revision beside the other | Threads |
|---|---|---|
| 0 | the slice's synthesis | 8 |
| 1 | each slice to placement and its placed views; then the top's synthesis | 8 each; 6 |
| 2 | each slice to GDS and its views, beside each top's floorplan, placement and bump file | 8 and 6 each |
| 3 | each top's clock tree, routing and final report, beside each slice's sign-off run | 6, 7 for routing |
| 4 | each top's sign-off run; then each revision's project checks | |
| 5 | the pin comparison's own failure on a moved pin, then the comparison | |

Measured stage times (runs strip-slice, strip-top and top-base4, which
shared the machine): slice placement 8 min, slice to routed views 57 min;
top clock tree 14 to 20 min, global route and repairs 19 to 31 min,
detailed route 1 h 28 min to 1 h 38 min at 7 threads; slice sign-off 11
min, top sign-off 33 to 40 min; hand-off views about 15 min a revision. The
two-revision schedule has not yet run end to end; run clean-base3 took
4 h 31 min for the base revision alone. The detailed routes of two tops
side by side need about 20 GB each of the machine's 47 GB: with a third
large session beside them the kernel stopped one for want of memory (run
top-base4), and two top sign-off runs side by side also ran out of memory
(run strip-top). `make signoff` therefore runs the tops' routes with
nothing beside them and the tops' sign-off runs one after the other.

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
