======================================================
Run top-route-hb: the top routed to GDS and signed off
======================================================

The clock tree and global route of run top-grt-hb (hold repair with the
delay cells ``HB1xp67`` to ``HB4xp67``, the placement's 15% reduction) were
taken through detailed routing, fill, the final report and GDS by the flow's
targets ``do-5_2_route do-5_3_fillcell do-5_route`` and ``do-finish do-gds``
at 8 threads (``NUM_CORES=8``), beside run top-port-hold on the other seven
cores. The flow of commit ``3165a31`` repeats it with
``make top-final REVISION=base TOP_THREADS=6 TOP_ROUTE_THREADS=8``, where
``TOP_PORT_HOLD`` keeps its default of 0 (its global route was made at 14
threads in run top-grt-hb, where that stage runs it at 8). Then
``signoff run signoff/sdg_top.toml --record -j 8`` was run on the result in
both modes.

.. figure:: images/sdg_top_base_routed.png

   The routed top, base revision: the eight slices in two rows, the top's
   cells on the spine between them (the flow's final picture
   ``final_all.webp.png``, scaled to 1,000 pixels).

Detailed routing
================

The router converged in six passes, in 2 h 59 min of elapsed time::

  pass 0   27,504 violations   46 min
  pass 1    6,381              64 min
  pass 2    4,727              38 min
  pass 3      170              23 min
  pass 4       19               7 min
  pass 5        0               1 min
  [INFO DRT-0198] Complete detail routing.

Where run top-final-base (4,498 ``BUFx2`` hold buffers, 5% reduction) had
14,936 after its second pass and stalled at 6,249, this tree had 6,381 and
then cleared. The design area after routing is 119,293 um2 (73% of the core,
slices included).

The flow's final report
=======================

Both corners loaded, the flow's own extraction (not sign-off figures)::

  tns max -102271.54
  wns max -238.01
  clk_core period_min = 1176.01 fmax = 850.33

Sign-off run
============

``signoff run signoff/sdg_top.toml --record -j 8`` on this run's database
and GDS, with the configuration of commit ``3165a31``, took 1 h 38 min
(its last hour drc alone) beside run top-port-hold::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 62 s
  PASS  placement    4 of 4 items passed, 93 s
  PASS  design       14 of 14 items passed, 97 s
  FAIL  structure    5 of 7 items passed, 113 s
          fail constant_output: 24 constant outputs not listed under [[allow]] what = "constant_output": axi_araddr[0], axi_araddr[1], axi_araddr[2], axi_araddr[3], axi_araddr[4] and 19 more
          fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": axi_rid[0], axi_rid[1], axi_rid[2], axi_rid[3], tile_desc[34] and 13 more
  PASS  crossings    7 of 7 items passed, 163 s
  PASS  parasitics   3 of 3 items passed, 347 s
  FAIL  electrical   7 of 13 items passed, 348 s
          fail slew/func/SS: 260 pins over; worst clone_1_u_merge.g_queue[2].u_queue.g_slot[1].u_slot_gate.u_icg/ENA 0.4914 ns (at most 0.32), ...
          fail slew/func/TT: 95 pins over; worst u_capture.beat_data[78]$_DFF_P_/SE 0.4059 ns (at most 0.32), ...
          fail slew/func/FF: 105 pins over; worst u_capture.beat_data[78]$_DFF_P_/SE 0.4197 ns (at most 0.32), ...
          (the same three in shift)
  FAIL  slack        25 of 33 items passed, 358 s
          fail setup/func/SS: -0.26943 ns (at least 0), axi_rdata[318] to u_capture.beat_data[238]$_DFF_P_/D; 1137 of 25240 endpoints miss, by 127.5 ns in all
          fail hold/func/SS: -0.034293 ns (at least 0), axi_rdata[127] to u_parser.u_finder.bitmap[127]$_DFF_P_/D; 28 of 25238 endpoints miss, by 0.2948 ns in all
          fail setup/func/TT: -0.063262 ns (at least 0), axi_rvalid to u_parser.u_finder.u_bitmap_gate.u_icg/ENA; 62 of 25240 endpoints miss, by 0.8634 ns in all
          fail hold/func/TT: -0.023954 ns (at least 0), axi_rdata[127] to u_parser.u_finder.bitmap[127]$_DFF_P_/D; 15 of 25238 endpoints miss, by 0.2185 ns in all
          fail hold/func/FF: -0.027487 ns (at least 0), axi_rdata[377] to u_parser.u_finder.bitmap[377]$_DFF_P_/D; 33 of 25238 endpoints miss, by 0.3029 ns in all
          (hold the same in shift)
  PASS  bench        16 of 16 items passed, 358 s
  PASS  corners      11 of 11 items passed, 358 s
  PASS  grid         7 of 7 items passed, 467 s
  PASS  macros       7 of 7 items passed, 690 s
  PASS  coverage     3 of 3 items passed, 718 s
  FAIL  equiv        5 of 6 items passed, 728 s
          fail macros: 32 of 4256 macro inputs differ from the synthesised netlist: u_slice7/scan_in[0], u_slice7/scan_in[1], u_slice7/scan_in[2], u_slice7/scan_in[3], u_slice6/scan_in[0] and 27 more
  PASS  gatesim      24 of 24 items passed, 993 s
  PASS  power        4 of 4 items passed, 1081 s
  FAIL  rtl          5 of 6 items passed, 1332 s
          fail macros: 32 of 4256 macro inputs differ from the RTL: u_slice7/scan_in[0], ... and 27 more
  PASS  routing      6 of 6 items passed, 1547 s
  PASS  lvs          7 of 7 items passed, 1599 s
  PASS  exceptions   3 of 3 items passed, 1600 s
  FAIL  clocks       11 of 16 items passed, 1601 s
          fail port_skew/func/SS/clk_core: 0.092571 ns (at most 0.0469), scan_lockup_1_2/CLK at 0.7568, mean 0.6642; 198 of 1483 port registers over
          fail slew/func/TT: 161.94 ps (at most 60), scan_lockup_6_1/CLK; 11 of 10502 pins over
          fail port_skew/func/TT/clk_core: 0.060554 ns (at most 0.0469), scan_lockup_1_2/CLK at 0.5766, mean 0.516; 128 of 1483 port registers over
          fail port_skew/func/FF/clk_core: 0.048227 ns (at most 0.0469), scan_lockup_1_2/CLK at 0.482, mean 0.4338; 8 of 1483 port registers over
          fail slew/shift/TT: 161.94 ps (at most 60), scan_lockup_6_1/CLK; 11 of 10502 pins over
  PASS  constrained  19 of 19 items passed, 1601 s
  PASS  sdc          23 of 23 items passed, 1605 s
  PASS  mutants      2 of 2 items passed, 1872 s
  FAIL  ir           0 of 2 items passed, 1886 s
          fail drop/VDD: 2.747 % (at most 2.5), 19.2 mV at u_slice2 (236.385, 208.824)
          fail drop/VSS: 2.5123 % (at most 2.5), 17.6 mV at u_slice0 (79.569, 208.44)
  PASS  drc          3 of 3 items passed, 5779 s
          note: the deck ran on 328 of the die's 1638 windows; --seed draws others
          note: 238255 markers lie in 18 rules that stock blocks break too, and are not judged
  OPEN  levels       0 of 1 items passed, 0 s
          fail sdg_slice: build/signoff/sdg_slice-base/report.json says OPEN [open: listed at the block's level]
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL sdg_top-base (not signed off): 21 passed; failed: equiv, rtl, structure, ir, slack, clocks, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Among its figures: power 597.86 mW (each slice counted at the 71.13 mW of
its own run), the top's own cells 8,115.9 um2, wire length 1.13 m, 51,096
timed endpoints.

The three checks that failed on the configuration were run again with the
configuration of commit ``259b026`` (``--only structure,equiv,rtl -j 3``, an
own ``--out``; SIGNOFF PARTIAL, not a full run)::

  PASS  equiv        6 of 6 items passed, 79 s
          note: compared only with scan_en = 0, test_mode = 0, u_slice*/scan_in* = 0
  PASS  structure    7 of 7 items passed, 80 s
          note: constant outputs that are listed: 24
          note: unread inputs that are listed: 18
  PASS  rtl          6 of 6 items passed, 131 s

What each miss is
=================

- structure (passes since): the constant outputs are the read address's fixed fields
  (``axi_arid``, ``axi_arsize``, ``axi_arburst``, ``axi_arcache``,
  ``axi_arprot``, the low six address bits of 64-byte-aligned bursts), and the
  unread inputs are ``axi_rid`` and the reserved bits 47:34 of
  ``tile_desc``, all as the interface document gives them (Top-level ports;
  Tile descriptor). They are now under ``[[allow]]`` with those reasons.
- equiv and rtl (pass since): the slices' ``scan_in`` pins are fed by the top's chains and
  lockup latches, which are stitched after synthesis; with ``scan_en`` and
  ``test_mode`` at 0 the slices do not read them. ``[[inserted]]`` now holds
  them at 0 in the comparison; the chains themselves are checked by the scan
  flush below.
- slack: setup at the slow corner is led by the read-data fork of run
  top-grt-hb (one ``HB4xp67`` ahead of five loads), which run top-port-hold
  removes at global route; the typical corner shows the design's own miss
  into the bitmap clock-gate enable. Hold misses are 28 to 33 endpoints, all
  read-data bits into the parser's bitmap.
- electrical: slews over 320 ps on the scan-enable inputs of the capture's
  beat registers and on a merge slot gate's enable; the tree's repair ran
  only for hold, and nothing repaired these nets' slew after scan stitching.
- clocks: the port registers' spread about their mean is 92.6 ps at the
  slow corner against 46.9 ps, led by the lockup latches of the scan chains,
  which sit on the root clock; 11 lockup latch clock pins have a slow slew.
- ir: static drop 2.75% (VDD) and 2.51% (VSS) inside slices, against 2.5%
  (the slice alone reads 1.01% and 0.97% against 0.5%, open).
- levels: the slice's own sign-off run is OPEN (its IR drop), which the top
  reads as open.

The project's own checks
========================

``make scan-flush-top REVISION=base`` on this run's ``6_final.v`` with the
routed slice's netlist: 53,794 scan flops, 17 chains (16 of 3,356 or 3,357
flops, one of 94), every chain PASS, ``scan_flush: PASS`` (3.5 minutes).

``make level-checks REVISION=base`` on this run's database and the flow's
SPEF: every floorplan, pin, orientation, channel (7.9 to 8.0 um), scan and
SLVT item passes (top 6.8%, slice 13.6%), and the clock across the levels
fails at the slow corner::

  FAIL  clock slow           top registers 664.2 ps mean, 242.8 ps spread (10406 registers); slice insertion 256.1 ps; worst slice u_slice6 -68.1 ps from the top's mean, limit 46.9 ps
  PASS  clock fast           top registers 433.8 ps mean, 115.2 ps spread (10406 registers); slice insertion 160.7 ps; worst slice u_slice3 +34.5 ps from the top's mean, limit 46.9 ps

``scripts/flat_timing.py --revision base --source signoff`` reads the
sign-off run's netlists and extractions of both levels. Its first run read
``slow.spef`` and ``fast.spef`` where the command writes ``SS.spef`` and
``FF.spef``, and failed on missing inputs; the second counted 2,775
unannotated drivers, because past 1,000 listed drivers the script stopped
looking for loads, and this top has 2,775 drivers without a load (2,708 of
them the trees' dummy loads ``clkload*``). Both are fixed; with the slices'
SPEF left out the check still fails, on 237,431 unannotated drivers. The
routed figures:

::

  FAIL  func slow setup          worst slack -272.8 ps, 1188 endpoints
  FAIL  func slow hold           worst slack -25.8 ps, 12 endpoints
  PASS  shift slow setup         worst slack 222.0 ps, 0 endpoints
  PASS  shift slow hold          worst slack 22.9 ps, 0 endpoints
  PASS  func fast setup          worst slack 10.7 ps, 0 endpoints
  FAIL  func fast hold           worst slack -17.6 ps, 114 endpoints
  PASS  shift fast setup         worst slack 565.7 ps, 0 endpoints
  FAIL  shift fast hold          worst slack -3.1 ps, 1 endpoints
  (every mode and corner: 8 sdg_slice instances linked flat; 0 unannotated
  and 0 partly annotated drivers with loads, 2775 without)
  flat_timing: FAIL

The worst hold paths of the report (five per mode and corner) are in the
top's logic: read-data bits into the parser's bitmap, merge slot registers,
and ``u_draw_queue.read_pointer[2]`` to ``u_registers.error_seen`` in shift.
