==========================================================================================
Run release-1.0: both revisions from a clean checkout, make signoff and the release bars
==========================================================================================

``make signoff REVISIONS="base strip"`` at commit ``7b7dc6a``, in a fresh
clone of the repository with the locked limits beside it, so that the
sign-off command's ``lock`` check is judged (it passed at every level), with
an empty build folder and an empty run folder. It started at 15:10 UTC and
ended at 21:01 UTC (5 h 51 min). Beside it ran only the slices' release bars (during
the tops' clock tree and global route), one flat timing run of the earlier
layouts at two threads (during the slices' routing), a CI dry run (during
the base top's sign-off) and the layout pictures; the tops' release bars ran
after their sign-off runs. The clone's ``signoff/pending`` was brought to
that of commit ``1c8fa78`` after the strip top's sign-off run, before the
tops' release bars read it.

Both revisions use one netlist of each level, synthesized once in this run:
the slice's ``1_2_yosys.v`` (sha256 ``90a7c0a59340687a...``) in the slices of
both revisions, and the top's (``e8f118ed5e5784d5...``) in both tops, the
same top netlist as in runs top-base4 and strip-top.

Schedule and times
------------------

From ``build/release/*.log`` (each step's start and end, UTC):

=====  =============================================================  ===============  ==========
Phase  Steps                                                          Threads          Time
=====  =============================================================  ===============  ==========
0      slice synthesis                                                8                15:10-15:11
1      both slices placed, with placed views                          8 each           15:11-15:19
1      top synthesis                                                  6                15:19-15:21
2      both slices to GDS and views                                   8 each           15:21-16:22 (strip), 16:31 (base)
2      both tops' floorplan, placement, bump file                     6 each           15:21-15:43
2      slice sign-off runs, each after its slice                      default          16:22-16:29, 16:31-16:39
3      both tops' clock tree, global and detailed route, final        6, 7 for route   16:39-19:12 (base), 19:25 (strip)
4      base top sign-off, then strip top sign-off                     default          19:25-20:04, 20:04-20:34
4      project checks, base then strip                                                 20:34-20:47, 20:47-21:01
5      pin comparison's self-test and comparison                                       21:01
=====  =============================================================  ===============  ==========

Within phase 3, each top's clock tree took 17 min and its global route with
repairs about 25 min. Detailed routing, at 7 threads each, took 32.5, 36.4
and 22.4 min for its first three passes on the base top (25,290, 4,483 and
3,001 violations, then 89, 6, 5, 5 and 0) and 32.7, 38.1 and about 23 min
on the strip top (24,638, 4,493, 3,087, then 58, 2, 2 and 0), at up to 19.6
GB each. A top sign-off run peaked at about 19 GB.

Verdicts
--------

=========  ========  ============================================================================  ==========================
Level      Revision  make signoff                                                                  --release
=========  ========  ============================================================================  ==========================
sdg_slice  base      SIGNOFF PASS, 29 passed                                                       SIGNOFF PASS (23 min at -j 3)
sdg_slice  strip     SIGNOFF PASS, 29 passed                                                       SIGNOFF PASS (23 min at -j 3)
sdg_top    base      SIGNOFF OPEN, 28 passed; open: slack, clocks                                  SIGNOFF FAIL, 28 passed; failed: slack, clocks (35 min, 13 GB)
sdg_top    strip     SIGNOFF FAIL, 25 passed; failed: ir, electrical (rows with nothing under       SIGNOFF FAIL, 27 passed; failed: slack, clocks, record (36 min)
                     them: the IR drop and slew now pass); open: slack, clocks, record
=========  ========  ============================================================================  ==========================

Sign-off lines of the tops::

  SIGNOFF OPEN sdg_top-base (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults
    setup/func/SS: -0.019534 ns, u_merge.g_queue[0].u_queue.read_slot[3] to u_gather.lane_addr[28]; 9 of 25239 endpoints miss, by 0.07711 ns in all
    hold/func/SS: -0.022455 ns, scan_in[13] to u_merge.g_queue[7].u_queue.g_slot[0].data_held[79]/SI; 1 of 25237 endpoints miss
    port_skew/func/SS/clk_core: 0.05734 ns (at most 0.0469), scan_lockup_0_2/CLK at 0.587, mean 0.5296
    slew/func/TT: 70.334 ps (at most 60), u_merge.g_queue[7].u_queue.read_slot[2]/CLK; 5 of 10502 pins over

  SIGNOFF FAIL sdg_top-strip (not signed off): 25 passed; failed: ir, electrical; open: slack, clocks, record; not applicable: frozen, antenna, rebuilt, faults
    electrical: nothing fails under the pending row sdg_top-strip:electrical: remove the row
    ir: nothing fails under the pending row sdg_top-strip:ir: remove the row
    setup/func/SS: -0.034429 ns, u_merge.g_queue[6].u_queue.read_slot[1] to u_gather.lane_data[105]; 48 of 25239 endpoints miss, by 0.4875 ns in all
    hold/func/FF: -0.002742 ns, tile_desc[2] to u_walker.desc_offset[36]; 4 of 25237 endpoints miss
    port_skew/func/SS/clk_core: 0.088408 ns (at most 0.0469), scan_lockup_7_2/CLK at 0.6008, mean 0.5124; 13 of 1483 port registers over
    slew/func/TT: 130.43 ps (at most 60), u_merge.g_queue[7].u_queue.head_rank[9]/CLK; 6 of 10502 pins over
    record: runs/signoff.csv has no row for sdg_top-strip: run once with --record, and commit it

The release bars compare the figures with ``runs/signoff.csv`` and refuse
``--record`` (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so the strip top, which had no row,
failed ``record`` there. A further run, ``signoff run signoff/sdg_top.toml -D
revision=strip --record --out build/release/record/sdg_top-strip``, from
21:47 to 22:24 UTC on the same build, wrote its 20 figures::

  SIGNOFF FAIL sdg_top-strip (not signed off): 27 passed; failed: record; open: slack, clocks
    record: nothing fails under the pending row sdg_top-strip:record: remove the row
    note: 20 figures were written to runs/signoff.csv, not compared

The row is removed and the figures are committed; with them the strip top
stands at 27 passed, open: slack, clocks.

Against the earlier runs
------------------------

The base slice's routed database is the same file as run clean-base3's
(sha256 ``fb9eff8a1ade43ed...``), and the base top's sign-off figures are
those of run top-base4 to the last digit (setup -19.534 ps, hold -22.455
ps, power 599.38 mW, wire 1,069,315 um), so the flow repeats exactly at its
thread counts; the rows' 1.6 um halo of commit ``b4285d0`` left the base
top's rows as they were. The strip slice's database differs from run
strip-slice's in its bytes but not in any figure (setup +17.2 ps, hold +8.2
ps, 48.2%, 71.5 mW).

The strip top is a new layout (rows 1.6 um from the slices, commit
``b4285d0``):

=====================================  ====================  =====================
Figure                                 run strip-top         run release-1.0
=====================================  ====================  =====================
VSS drop                               16.26% on one rail    passes (worst 2.37%)
Slew pins over 320 ps                  3 (377.9 ps)          0
Setup at SS                            -21.7 ps, 20 ep.      -34.4 ps, 48 ep.
Hold                                   -15.5 ps FF, 10 ep.   -2.7 ps FF, 4 ep.
Register clock slew at TT              61.4 ps, 3 pins       130.4 ps, 6 pins
Port registers' spread (SS)            104.7 ps              88.4 ps
Power                                  601.4 mW              600.5 mW
Detailed route                         0 after 8 passes      0 after 7 passes
=====================================  ====================  =====================

The strip top's worst setup paths moved from the parser into slice 7 to
the merge queues' read slot into the gather's lane registers, the base
top's class. Its six clock pins over 60 ps are scattered registers on
leaves of long wires (``u_merge.g_queue[7].u_queue.head_rank[9]`` 130.4
ps, ``u_registers.g_counter[4].u_counter.low_near`` 88.7 ps,
``u_draw_queue.write_pointer[0]`` 82.5 ps).

Project checks
--------------

``make project-checks`` of commit ``7b7dc6a`` in the run, and afterwards the
flat timing of commit ``3c0facf`` (with the pin transition check) on the
same build, at two threads:

=============================  ==========================================  ==========================================
Check                          base                                        strip
=============================  ==========================================  ==========================================
Scan flush                     pass: slice 4 chains (5,418 flops), top 17  pass
                               chains (53,794 flops)
Four-state, RTL and netlist    pass                                        pass
Level checks                   pass: utilization 45.5%, SLVT 12.9% and     fail: utilization 48.2% (limit 48.0%);
                               12.1%, slices' clock -19.0 ps slow and      SLVT 12.5% and 12.1%, slices' clock +25.2
                               -7.3 ps fast from the top's mean            ps slow and +27.0 ps fast (u_slice4)
Flat setup, func, slow         -52.8 ps, 94 endpoints                      -58.9 ps, 112 endpoints
Flat hold, slow / fast         -22.5 ps (scan_in[13]) / -11.0 ps, 31 ep.   +4.3 ps / -2.7 ps, 15 endpoints
Flat shift mode                setup passes, hold as func                  setup passes, hold as func
Flat transitions (3c0facf)     403 pins over at slow, 291 at fast, all     366 at slow (worst u_slice6/hold7157/A
                               behind slice inputs (worst                  698.5 ps), 227 at fast, all behind
                               u_slice7/input865/A 644.1 ps)               slice inputs
=============================  ==========================================  ==========================================

The worst flat setup paths of both revisions run from the parser's
``grp_data`` registers into the slices' inputs. The pin comparison's
self-test failed as it must on a slice pin moved by one track, and the
comparison of the two routed tops and slices passed: 880 west, east and
south pins below the strip and equal in position and layer, 114 north pins
in the same order with the same x and layer 9.38 um lower, 708 slice pins
equal in layer and shape from the spine edge.

Hand-off views
--------------

``make handoff REVISIONS="base strip"`` on the run's build, from 21:04 to
21:26 UTC at 3 threads, beside the strip top's release bars and the flat
timing runs: every view of both levels and revisions (GDS, LEF, Liberty at
slow, typical and fast, routed netlist, SPEF at SS, TT and FF, SDC for
``func`` and ``shift``), each folder with its ``manifest.tsv``, whose header
names the sign-off run of the same files (``sdg_slice-base`` PASS,
``sdg_top-base`` OPEN, ``sdg_slice-strip`` PASS, ``sdg_top-strip`` FAIL).
The models' clock tree path arcs (mean arrival at the level's own
registers, ps, slow / typical / fast): slice 256.79 / 196.04 / 162.47 base
and 263.24 / 199.54 / 164.42 strip; top ``clk_core`` 513.48 / 404.30 /
346.88 base and 495.83 / 387.64 / 330.50 strip.

Pictures: ``images/sdg_top_base_release10_routed.png`` and
``images/sdg_top_strip_release10_routed.png``.
