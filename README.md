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

![State slice, base revision, routed and signed off (run slice-route-edge): eight SRAMs on the north edge, pins on the spine edge (south)](runs/images/sdg_slice_base_edge_routed.png)

![Top, base revision, routed (run top-port-hold): eight slices in two rows, the top's cells on the spine](runs/images/sdg_top_base_routed.png)

## Status

The RTL is frozen at commit `b385670` (the slice's RTL unchanged since
`29698e1`). The base slice is signed off: run slice-route-edge (flow of
commit `858b3fc`) ends in SIGNOFF PASS with 27 checks passed and nothing
pending. Its 15 ps hold margin costs area, and the project's level check
fails on the slice's utilization (46.3% against 45.6%), listed in
`signoff/pending`. The top is routed to GDS
from the RTL before freeze (run top-port-hold, the layout of record) and its
full sign-off run in both modes ended in SIGNOFF FAIL: timing (setup, hold,
slew, port clock spread) and the static IR drop are open, and the levels
check fails because the slice's sign-off report predates the RTL changes at
freeze. Those misses are listed in `signoff/pending`, as are routed flat
timing and the slow-corner clock across the levels. The top's scan chains
flush through the routed netlists. The top is not signed off. Its latest
layout, the frozen RTL with the slices' clock trunk after the ECO stage (run
top-trunk-eco), routes clean, but its flow report reads -286.7 ps of setup
from a repair fault that is now fixed and not yet rerun; no sign-off run has
read it. Figures come from
runs on the RTL, constraints and flow of commit `3165a31` (top-port-hold, with
`TOP_PORT_HOLD = 1`), `d814df9` (top-trunk), `bf82360` (slice-route-grid) and
`858b3fc` (slice-route-edge), each named in the table; the run records in `runs/` give their report lines.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Replay cycles per 32-group draw, 128 changes | at most 32 | 32.00 | bench `workload` |
| Port cycles per draw (headers and buckets included) | stated, about 33.1 | 33.09 | bench `workload` |
| Latency, AXI beat to last change on the state bus | at most 12 cycles | 12 | bench `latency` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 20, slice 29 / 20 | sign-off `mutants` |
| Coverage, lines / branches | 90% / 90% | top 99.9% / 99.4%, slice 100% / 100% | sign-off `coverage` |
| Slice sign-off checks | SIGNOFF PASS | **PASS**: 27 passed, none pending | slice-route-edge |
| Slice setup / hold, func, worst corner | 0 ps | +16.7 ps (SS) / +9.6 ps (FF) | slice-route-edge (sign-off `slack`) |
| Slice DRC, LVS, routing, parasitics, equivalence, gate simulation, slew | clean | all pass | slice-route-edge |
| Slice static IR drop | 0.5% | 0.43% VDD, 0.45% VSS (0.72% VDD at a pin-edge buffer before the edge rows were kept clear) | slice-route-edge, slice-route-grid |
| Slice power, workload | stated | 71.3 mW | slice-route-edge |
| Slice cells (plan 25,000) | 1.5 x 50,000 | 26,497 synthesized, 31,116 routed | slice-route-edge |
| Slice utilization | 45.6% base, 48% after the strip | 46.3% routed base (fails: the 15 ps hold margin's buffers), 45.0% placed strip | slice-route-edge, strip-place-freeze |
| Slice scan flush | every chain | 4 chains of 1,354 and 1,355, pass on the routed slice | `make scan-flush` |
| SLVT share | at most 25% | slice 12.8%, top 6.4% (routed) | slice-route-edge, top-port-hold (`make level-checks`) |
| Channels, pin sides, macro orientation | 10 um, spine edge, MX south row, FN/N pairs | pass | `make level-checks` |
| Four-state simulation after reset | no unknown control output | pass (3,000 core samples) | RTL at freeze (`make four-state`) |
| Top's own cells (plan 34,000) | 1.5 x 32,000 | 40,516 synthesized, 45,608 placed at RTL freeze (38,578 synthesized before) | top-trunk |
| Top placement, slow / fast, ideal clocks | 0 ps | setup -0.8 ps / hold +5.9 ps at RTL freeze (-8.2 ps / +8.8 ps before) | top-trunk, top-route-base |
| Top sign-off checks | SIGNOFF PASS | FAIL: 24 passed; slack, electrical, clocks and ir open (pending); levels fails on the slice's report from before freeze; drc passes on 328 sampled windows of 1,638 | top-port-hold |
| Top setup / hold, func, sign-off extraction | 0 ps | SS -222.0 ps (1,339 endpoints, `axi_rvalid` into the bitmap gate's enable, off the port since freeze) / SS -30.8 ps, FF -14.7 ps (263 and 66 endpoints) | top-port-hold (sign-off `slack`) |
| Top slew | 320 ps | 238 pins over at SS, 492.6 ps worst (a slot gate's enable, scan enables of the capture's beat registers) | top-port-hold (sign-off `electrical`) |
| Top port registers' clock spread | 46.9 ps | 89.6 ps at SS, led by the scan lockup latches | top-port-hold (sign-off `clocks`) |
| Top static IR drop | 2.5% | 2.75% VDD, 2.51% VSS, inside slices | top-port-hold (sign-off `ir`) |
| Top power | stated | 598.2 mW (the eight slices at 71.13 mW each from their own run) | top-port-hold (sign-off `power`) |
| Top detailed route | no violations | 0 after eight passes (27,825 after the first) | top-port-hold |
| Top global route | no overflow | 0 at the placement's 15% reduction | top-port-hold, top-trunk |
| Top with the slices' clock trunk, RTL at freeze (flow's reports) | 0 ps | global route -90.5 ps, TNS -9.6 ns, hold -24.1 ps; routed, final report -104.3 ps, TNS -11.1 ns, hold -23.5 ps (top-port-hold: -214.7 ps, -57.1 ns); no sign-off run | top-trunk |
| Top ECO on run top-trunk, full route (flow's final report) | 0 ps | setup -286.7 ps (a hold cell as a wire repeater), TNS -8.2 ns, hold -11.8 ps, 149 slew violations; routed clean; no sign-off run | top-trunk-eco |
| Top crossings | every crossing listed | 7 of 7 | top-port-hold (sign-off `crossings`) |
| Top scan flush | every chain | 17 chains, 53,794 scan flops, pass on the routed netlists | top-port-hold (`make scan-flush-top`) |
| Flat timing, routed (sign-off extraction) | 0 ps | func setup -225.8 ps (slow, 1,431 endpoints), hold -28.8 ps (slow) and -32.8 ps (fast, 565 endpoints); shift meets setup, hold -4.5 ps (fast, 2 endpoints) | top-port-hold (`make flat-timing`) |
| Slice clock against the top's registers | within 46.9 ps | slow -68.2 ps on `u_slice2` (fails), fast +44.6 ps | top-port-hold with the slice views of slice-route-edge (`make level-checks`) |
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
b93cbff on; no layout run on it has finished yet.

## Open items

- Top sign-off (run top-port-hold, the layout of record, SIGNOFF FAIL): setup
  -222.0 ps at the slow corner on 1,339 endpoints, led by `axi_rvalid` into
  the parser's bitmap gate enable, which the RTL at freeze no longer has;
  hold -30.8 ps (slice packet data into the merge slots) and -14.7 ps at the
  fast corner; 238 pins over the 320 ps slew limit (a slot gate's enable, the
  scan enables of the capture's beat registers); the port registers' clock
  spread 89.6 ps against 46.9 ps, led by the scan lockup latches at the
  chains' outputs; static IR drop 2.75% against 2.5% inside the slices; the
  levels check, since the slice's report predates the RTL changes at freeze.
  DRC passes on the 328 windows that the check sampled of the die's 1,638.
  Each miss is a row in `signoff/pending`.
- The routed top of record predates RTL freeze. Run top-trunk takes the
  frozen RTL with the slices' clock trunk to GDS: the flow's final report
  reads -104.3 ps and -11.1 ns (top-port-hold: -214.7 ps and -57.1 ns), hold
  -23.5 ps, led by the merge queues into the gather register, whose gated
  clock still arrives 81 ps early. Its ECO ran (run top-trunk-eco, next
  item); the ECO again with the corrected script and a sign-off run are the
  next steps, and until then it is not the layout of record.
- The ECO stage on the routed top (`make top-eco`: `flow/sdg_top/eco.tcl`
  for the repairs, `flow/sdg_top/eco_route.tcl` for the routing) is now part
  of `make signoff`, and the sign-off configuration and the project's checks
  read its layout (`REVISION_eco`). On run top-trunk its repairs took slew
  violations from 422 to 13 and setup from -104.3 to 0.0 ps by estimate, hold
  from -39.2 to -18.1 ps (run top-trunk-eco). Routed incrementally it stopped
  three times on DRT-1231 at scan pins of untouched registers; the stage
  names the pin and runs again, but a stop can come in any pass, so it now
  routes the whole top again from the repaired global routes
  (`ECO_FULL_ROUTE = 1`). So run, it routed clean in 12 passes (2 h 24 min
  at 12 threads). The flow's final report then read TNS -8.2 ns (-11.1 ns
  before), hold -11.8 ps (-23.5 ps) and 149 slew violations (422), but setup
  -286.7 ps (-104.3 ps): the slew repair had used a hold delay cell
  (HB1xp67) as a long wire's repeater into `u_slice7`, since the script
  released the hold delay cells before it, and the repairs judge new nets
  without parasitics. The script now releases them for the hold repair
  alone; that has not been run. No sign-off run has read this layout.
- Top hold at the ports: every input's minimum delay counts from one
  register's early clock arrival, so with the 5% derates most port-to-register
  paths need hold delay. With `TOP_PORT_HOLD = 1` (the default since run
  top-port-hold) each load of a forked port gets its own delay cells before
  the flow's hold repair (`flow/sdg_top/port_hold.tcl`).
- Top setup at RTL freeze, from the tree stage of run top-trunk: the finder's
  `segment_full` registers take a 64-input OR of `axi_rdata` (-45.7 ps after
  setup repair), and the walker's `inflight` count runs over long nets that
  global-route repair would buffer (-90.5 ps at global route).
- The repair log's "Inserted N hold buffers" counts its last pass only; the
  figures of 682 and 96 hold buffers in earlier records were read from it.
- Clock across the levels: on the routed top at the slow corner `u_slice2`
  runs 68.2 ps ahead of the top's register mean, against 46.9 ps (run
  top-port-hold's layout with the views of run slice-route-edge, `make
  level-checks`; 70.5 ps with the views of run slice-route-grid); the fast
  corner passes at 44.6 ps. The
  trunk of run top-trunk brings the slices within 1 ps (slow) and 9 ps (fast)
  of the mean after the tree, by placement estimates.
- Slice utilization: the signed-off slice (run slice-route-edge) fills
  46.3% of the base outline against the 45.6% that 48% after the strip
  gives (`make level-checks` fails). Its hold repair works to a 15 ps
  margin, which fixed the two endpoints that missed by 1.7 ps in run
  slice-route-grid but took 3,277 hold buffers after the tree against 1,851
  at 10 ps. The outline derived at RTL freeze from the first pass's area is
  then too small by about 1.3 um in width and 0.8 um in height per slice
  (specification, Floorplan, Outline at RTL freeze); deriving it again, or a
  hold repair with fewer buffers, is open. The strip slice has not been laid
  out with this change.
- The slice's remaining mutant survivor (rank stage, `present`) changes only
  packet lanes that are not valid, which the interface leaves undefined.
- `sdg_burst_queue` and `sdg_draw_queue` repeat the same FIFO body.
- The strip revision was taken to placement only (strip-place-freeze).
- `make signoff` was not run end to end. Its parts were run by stages: the
  slice from floorplan to views takes about 2 h on a shared machine
  (detailed routing 77 min at 8 threads in run slice-route-edge) and its
  sign-off run 20 to 31 min; the top from synthesis to global route about
  1 h 15 min, detailed routing 2 h 36 min at 12 threads (run top-trunk), the
  ECO stage's repairs 13 min and its full route about as long again, and its
  sign-off run 1 h 40 min to 2 h 20 min (drc most of it). Both revisions take
  twice that, more than one working session; the stages' content stamps let
  a stopped `make signoff` go on from the stage it was in.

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
    make top-eco REVISION=base          ECO on the routed top: repairs, full route, final report, GDS
    make project-checks REVISION=base   scan flush, four-state, flat timing, level checks
    make signoff REVISIONS="base strip" every level to GDS, sign-off runs and own checks

Each flow stage runs through `scripts/stage.py`, which reruns it when the content of
its inputs, its command or its thread count changes. Keep the thread count fixed
(`SLICE_THREADS=8`, `TOP_THREADS=6` and `TOP_ROUTE_THREADS=12` for the top's
routing and final stages, the defaults of `make signoff`), since a run repeats
exactly only at the same count.

Tools are those of the machine: OpenROAD-flow-scripts in `$FLOW_HOME` with its
asap7 platform, OpenROAD, Yosys, Verilator, Icarus, KLayout and the `signoff`
command.
