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

![Top, base revision, routed after the ECO (run top-trunk-eco2): eight slices in two rows, the top's cells on the spine](runs/images/sdg_top_base_trunk_eco2_routed.png)

## Status

The RTL is frozen at commit `b385670` (the slice's RTL unchanged since
`29698e1`). The base slice is signed off: run slice-route-edge (flow of
commit `858b3fc`) ends in SIGNOFF PASS with 27 checks passed and nothing
pending. Its 15 ps hold margin costs area, so on the outline of the first
full pass the project's level check fails on the slice's utilization
(46.3% against 45.6%). The outline is derived again from that slice's area
(commit `b93cbff`): 150.1 x 93.8 um base, die 634.6 x 261.6 um. A clean
`make signoff REVISIONS=base` on it (run clean-base) routed the slice clean
at 45.5% of the new outline, where its sign-off run failed only on slew, and
took the top to detailed routing; with a slew margin added to the slice's
repair it was started again, and it goes on in the next session (see Open
items).

The top's layout of record is now run top-trunk-eco2: the frozen RTL with
the slices' clock trunk (run top-trunk), then the ECO stage, whose repairs
run on global-route parasitics since commit `4b45dbe`. It is on the outline
of the first full pass. Its full sign-off run in both modes ends in SIGNOFF
FAIL with 24 checks passed, DRC and LVS among them: setup -46.3 ps at the slow corner on 57 endpoints (-222.0 ps on 1,339
in run top-port-hold), hold -17.8 ps at the fast corner on 85 endpoints,
66 slew pins over, the port registers' clock spread 101.6 ps against
46.9 ps, 13 clock pins over the clock slew limit (all scan lockup latches,
which the flow places and clocks differently since commit `38bdc1d`, not in
this layout and not yet signed off), and static IR
drop 2.76% against 2.5%. Each miss is a row in `signoff/pending`. The levels
check, which reads the slice's sign-off report, now passes; it failed in
that run only because its pending row no longer had a miss, and the row is
removed. The top's
scan chains flush through its routed netlist. The top is not signed off.
Figures come from runs on the RTL, constraints and flow of commit `3165a31`
(top-port-hold), `d814df9` (top-trunk), `38bdc1d` (top-trunk-eco2),
`bf82360` (slice-route-grid), `858b3fc` (slice-route-edge) and `478d075`
(clean-base, before its restart on `a06e905`), each named in the table; the run records in `runs/` give their report lines.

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
| Slice utilization | 45.6% base, 48% after the strip | 46.3% routed base on the first outline (fails: the 15 ps hold margin's buffers); 45.5% routed base on the outline derived from it, not signed off; 45.0% placed strip | slice-route-edge, clean-base, strip-place-freeze |
| Slice scan flush | every chain | 4 chains of 1,354 and 1,355, pass on the routed slice | `make scan-flush` |
| SLVT share | at most 25% | slice 12.8%, top 12.2% (routed) | slice-route-edge, top-trunk-eco2 (`make level-checks`) |
| Channels, pin sides, macro orientation | 10 um, spine edge, MX south row, FN/N pairs | pass | `make level-checks` |
| Four-state simulation after reset | no unknown control output | pass (3,000 core samples) | RTL at freeze (`make four-state`) |
| Top's own cells (plan 34,000) | 1.5 x 32,000 | 40,516 synthesized, 45,608 placed at RTL freeze (38,578 synthesized before) | top-trunk |
| Top placement, slow / fast, ideal clocks | 0 ps | setup -0.8 ps / hold +5.9 ps at RTL freeze (-8.2 ps / +8.8 ps before) | top-trunk, top-route-base |
| Top sign-off checks | SIGNOFF PASS | FAIL: 24 passed; slack, electrical, clocks and ir open (pending); levels failed only because its pending row no longer had a miss (row removed); drc passes on 328 sampled windows of the die | top-trunk-eco2 |
| Top setup / hold, func, sign-off extraction | 0 ps | SS -46.3 ps (57 endpoints, `axi_rdata` into the capture's beat register) / FF -17.8 ps, TT -3.1 ps (85 and 3 endpoints); -222.0 ps / -30.8 ps in top-port-hold | top-trunk-eco2 (sign-off `slack`) |
| Top slew | 320 ps | 66 pins over at SS, 375.9 ps worst (238 and 492.6 ps in top-port-hold) | top-trunk-eco2 (sign-off `electrical`) |
| Top port registers' clock spread | 46.9 ps | 101.6 ps at SS, 19 of 1,483 over, led by the scan output lockup latches (placed in the spine since commit `38bdc1d`, at the mean after the tree in clean-base) | top-trunk-eco2 (sign-off `clocks`) |
| Top static IR drop | 2.5% | 2.76% VDD, 2.52% VSS, at the slices | top-trunk-eco2 (sign-off `ir`) |
| Top power | stated | 599.2 mW (the eight slices from their own run) | top-trunk-eco2 (sign-off `power`) |
| Top detailed route | no violations | 0 after eight passes of the ECO's full route (27,629 after the first) | top-trunk-eco2 |
| Top global route | no overflow | 0 at the placement's 15% reduction | top-port-hold, top-trunk |
| Top with the slices' clock trunk, RTL at freeze (flow's reports) | 0 ps | global route -90.5 ps, TNS -9.6 ns, hold -24.1 ps; routed, final report -104.3 ps, TNS -11.1 ns, hold -23.5 ps (top-port-hold: -214.7 ps, -57.1 ns); no sign-off run | top-trunk |
| Top ECO on run top-trunk, full route (flow's final report) | 0 ps | setup -35.7 ps, TNS -0.24 ns, hold -23.4 ps, 66 slew violations (-286.7 ps, -8.2 ns, -11.8 ps, 149 in top-trunk-eco) | top-trunk-eco2 |
| Top crossings | every crossing listed | 7 of 7 | top-trunk-eco2 (sign-off `crossings`) |
| Top scan flush | every chain | 17 chains, 53,794 scan flops, pass on the routed netlists | top-trunk-eco2 (`make scan-flush-top`) |
| Flat timing, routed (sign-off extraction) | 0 ps | func setup -106.4 ps (slow, 28 endpoints, the parser into `u_slice7`), hold -9.8 ps (slow) and -32.0 ps (fast, 321 endpoints); shift meets setup, hold -25.7 ps (fast, 8 endpoints) | top-trunk-eco2 (`make flat-timing`) |
| Slice clock against the top's registers | within 46.9 ps | slow -47.9 ps on `u_slice1` (fails), fast -27.1 ps | top-trunk-eco2 with the slice views of slice-route-edge (`make level-checks` at `73dfff9`) |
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

- The clean `make signoff REVISIONS=base` on the outline from the signed-off
  slice (run clean-base) is in progress. On commit `478d075` the slice took
  1 h 53 min from synthesis to its views on a shared machine (detailed
  routing 71 min at 8 threads, clean), at 45.5% of the new outline
  (6,413.9 um2 on 150.066 x 93.960 um). A sign-off run of that slice failed
  only slew (26 checks passed, setup +15.3 ps, hold +9.4 ps): 79 pins over
  the 320 ps limit at the fast corner (355.6 ps worst), on three fanout nets
  of 35 to 72 loads.
  The top meanwhile reached detailed routing (global route -78.1 ps, TNS
  -1.7 ns, hold -37.5 ps, 125 slew pins, against -90.5 ps and -9.6 ns in run
  top-trunk), with its scan output latches at the registers' mean after the
  tree. Global-route repair in the slice now keeps a 20% slew margin (commit
  `a06e905`), and the run was started again on that commit: the slice from
  its clock tree stage, the top from its clock tree stage. Its routing, ECO
  stage, sign-off runs and the project's checks are still to run; the stage
  stamps let it go on from the stage it was in. The bump file
  `signoff/sdg_top_power_base.toml` is still that of the first outline and
  must be written again from the new floorplan (`make top-bumps`) before the
  top's sign-off run.
- Top sign-off (run top-trunk-eco2, the layout of record, SIGNOFF FAIL):
  setup -46.3 ps at the slow corner on 57 endpoints, led by `axi_rdata` into
  the capture's beat register through its port hold delay cells; hold
  -17.8 ps at the fast corner on 85 endpoints (`axi_rlast` into
  `u_capture.first_beat`); 66 pins over the 320 ps slew limit; the port
  registers' clock spread 101.6 ps against 46.9 ps and 13 clock pins over
  the 60 ps clock slew, all at scan lockup latches; static IR drop 2.76%
  against 2.5% at the slices `u_slice2` and `u_slice0`. Each miss is a row
  in `signoff/pending`.
- The ECO stage (`make top-eco`) repairs on global-route parasitics with a
  15 ps setup and a 10% slew margin, and routes every signal net again. On
  run top-trunk it took the flow's final report from -104.3 ps, TNS -11.1 ns
  and 422 slew pins to -35.7 ps, -0.24 ns and 66 (run top-trunk-eco2). Its
  hold repair inserted no delay cell after the setup repair (1,751 endpoints
  below the 10 ps margin); the same command on the unrepaired database did,
  and the cause is open. Per-load port hold inside the ECO stopped with
  GRT-0013 and is not used there.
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
- Clock across the levels: on the routed top of run top-trunk-eco2 at the
  slow corner `u_slice1` reaches its registers 47.9 ps before the top's
  register mean (558.6 ps), against 46.9 ps (`make level-checks` at commit
  `73dfff9`, whose plan is that layout's outline, with the views of run
  slice-route-edge); the fast corner passes at 27.1 ps. The top's delay
  chain ahead of its tree was set from the views of run slice-route-grid.
  In run clean-base, set from its own slice's views, the slices sit 3.2 ps
  (slow) and 13.2 ps (fast) after the mean by placement estimates after the
  tree.
- Slice utilization: the signed-off slice (run slice-route-edge) fills
  46.3% of the first outline against the 45.6% that 48% after the strip
  gives, because its 15 ps hold margin took 3,277 hold buffers after the
  tree against 1,851 at 10 ps. The outline is derived again from that area
  (commit `b93cbff`, specification, Floorplan, Outline at RTL freeze); the
  slice of run clean-base filled 45.5% of it before the slew margin was
  added, which adds buffers; the rerun's figure is not yet known. The strip
  slice has not been laid out on it.
- The slice's remaining mutant survivor (rank stage, `present`) changes only
  packet lanes that are not valid, which the interface leaves undefined.
- `sdg_burst_queue` and `sdg_draw_queue` repeat the same FIFO body.
- The strip revision was taken to placement only (strip-place-freeze).
- `make signoff` has not yet run to its end. Run clean-base is its first
  run from a clean checkout (base revision only), and its stages so far are
  timed in that item above. Earlier runs by stage: the top's detailed
  routing 2 h 36 min at 12 threads (run top-trunk), the ECO stage's repairs
  25 min and its full route 2 h 17 min (run top-trunk-eco2), and a top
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
