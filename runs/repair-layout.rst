======================================================================
Run repair-layout: both revisions of the repaired RTL from one netlist
======================================================================

The layout of commit ``7717daa``: the walker's bucket base taken at a
tile's first bucket burst, the ring crossing's access gated by the
synchronized core reset, the strip revision's die 9.396 um shorter than the
base (634.6 x 252.204 um), and the ECO stage's slew margin at 30%. The
phases of ``make signoff`` (``scripts/signoff_all.sh``) ran by hand in a
clean clone at that commit with the locked limits beside it and an empty
build folder, the slices first, so that each top's clock tree could start
as soon as its own slice's views were built, with the same steps and thread
counts.

Netlists
--------

=========  ==============================  =================================================
Level      ``1_2_yosys.v`` (sha256)        Note
=========  ==============================  =================================================
slice      ``90a7c0a59340687a...``         the same file as in run release-1.0
top        ``8027aead168ca04d...``         40,950 cells (40,508 in run release-1.0)
=========  ==============================  =================================================

Schedule
--------

=====  ==========================================================  ==========  ===============
Phase  Steps                                                       Threads     Time (UTC)
=====  ==========================================================  ==========  ===============
0      slice synthesis                                             8           13:11-13:12
1      both slices placed, with placed views                       8 each      13:12-13:21
1      top synthesis                                               6           13:26-13:28
2      both slices to GDS and views                                8 each      13:21-14:52 (strip), 15:02 (base)
2      both tops' floorplan, placement and bump file               6 each      13:28-14:07
2      slice sign-off runs, then each again with ``--record``      default     14:52-15:08, 15:09-15:21
3      each top from its clock tree, after its own slice           6, 7        14:52-17:10 (strip), 15:02-17:19 (base)
4      tops' sign-off runs with ``--record``, strip then base      default     17:10-17:35, 17:35-17:58
4      project checks, strip beside the base sign-off, then base               17:35-17:44, 17:58-18:06
5      pin comparison's self-test and comparison                               18:06-18:07
=====  ==========================================================  ==========  ===============

A CI dry run of commit ``c86af78`` ran at low priority beside phases 1 and
2 (10 of 10 passed in 51 min 30 s).

Slices
------

Both slices are the same layouts as in run release-1.0 (setup, hold, cell
area and power equal). Their first sign-off runs failed only on ``record``:
the one-slice bench figures moved with the run's new arrangement (48.88
against 32.38 replay cycles) and the base slice's recorded row was older
than its outline. Each was then run again with ``--record``::

  SIGNOFF PASS sdg_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sdg_slice-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================  ========  ========  =========  ============  ==========
Slice              Setup     Hold      Cell area  Power         Die
=================  ========  ========  =========  ============  ==========
base               +14.1 ps  +9.3 ps   4,455 um2  71.3 mW       14,100 um2
strip              +17.2 ps  +8.2 ps   4,500 um2  71.5 mW       13,411 um2
=================  ========  ========  =========  ============  ==========

Placed tops and the strip
-------------------------

``make top-check`` on the two placed tops passes, with the strip at its new
depth::

  PASS die 634.6 x 252.204 um
  PASS north edges 9.396 um apart (at least 9.396)
  PASS 880 west, east and south pins equal in position and layer
  PASS 114 north pins keep x and layer, -9.396 um with the north edge

The new line fails on a strip top at the old outline (the placed strip top
with its die set to 252.22 um, checked by a scratch copy of the check whose
plan still had that outline)::

  FAIL north edges 9.38 um apart (at least 9.396)
  FAIL 114 north pins keep x and layer, -9.38 um with the north edge; 114 differ: ...

The committed bump file of each revision matched the one generated from its
floorplan.

Clock tree and global route
---------------------------

``4_1_cts.log`` and ``5_1_grt.log``:

====================================  =========================================  =========================================
Step                                  base                                       strip
====================================  =========================================  =========================================
port_hold after the tree              576 ports, 1,736 loads, 2,450 delay cells  578 ports, 2,169 loads, 2,988 delay cells
global route overflow                 0                                          0
before repair                         setup -94.7 ps (TNS -4.1 ns), hold         setup -58.0 ps (TNS -1.4 ns), hold
                                      -10.3 ps, 295 slew                         -20.4 ps, 217 slew
after setup repair                    setup +15.0 ps, hold -12.8 ps              setup +15.0 ps, hold -30.0 ps
port_hold at global route             86 ports, 100 loads, 93 delay cells        294 ports, 349 loads, 242 delay cells
after hold repair                     setup -39.5 ps, hold -3.8 ps               setup +1.1 ps, hold -30.0 ps
after the global routes' update       setup -49.7 ps (TNS -0.4 ns), hold         setup -6.2 ps, hold -30.0 ps, 3 slew
                                      -3.8 ps, 3 slew
====================================  =========================================  =========================================

The base top's worst setup endpoint before repair was ``u_slice7/grp_data[312]``
(the parser's data into the slices); its hold repair cost 54.5 ps of setup.

Detailed route and final report
-------------------------------

========  ===========================================================  ===========  =====================
Top       Violations after each pass                                   Time         Final report setup
========  ===========================================================  ===========  =====================
base      28,773, 5,296, 3,605, 85, 14, 12, 10, 9, 9, 11, 0             1 h 36 min   -46.8 ps (TNS -0.53 ns)
strip     26,984, 5,555, 3,517, 128, 1, 0                               1 h 31 min   -37.6 ps (TNS -0.26 ns)
========  ===========================================================  ===========  =====================

Both at 7 threads side by side, at up to 20 GB each.

Sign-off
--------

Each top's sign-off run with ``--record``, the strip first (17:10 to 17:35)
and then the base (17:35 to 17:58)::

  SIGNOFF FAIL sdg_top-base (not signed off): 26 passed; failed: slack, clocks; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS: -0.04676 ns, u_merge.g_queue[2].u_queue.read_slot[3] to u_gather.lane_data[113]; 55 of 25307 endpoints miss, by 0.7338 ns in all
    hold/func/FF and hold/shift/FF: -0.004965 ns, u_draw_queue.g_entry[4].entry_held[10] to u_merge.g_queue[3].u_queue.g_slot[3].data_held[15]/SI; 10 endpoints miss
    port_skew/func/SS/clk_core: 0.091861 ns (at most 0.0469), scan_lockup_0_2/CLK at 0.615, mean 0.5231; 9 of 1483 port registers over
    slew/func/TT and slew/shift/TT: 152.37 ps (at most 60), u_walker.desc_draws[23]/CLK; 1 of 10536 pins over
  SIGNOFF FAIL sdg_top-strip (not signed off): 25 passed; failed: slack, clocks, electrical; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    setup/func/SS: -0.037609 ns, u_merge.g_queue[0].u_queue.head_avail[0] to u_gather.lane_data[104]; 30 of 25307 endpoints miss, by 0.3404 ns in all
    hold/func/FF and hold/shift/FF: -0.007416 ns, u_walker.ctl_enable[5] to u_merge.g_queue[3].u_queue.read_slot[2]/SI; 6 endpoints miss
    port_skew/func/SS/clk_core: 0.089042 ns (at most 0.0469), scan_lockup_0_2/CLK at 0.6331, mean 0.5441; 16 of 1483 port registers over
    slew/func/SS and slew/shift/SS: 3 pins over; worst _60104_/A 0.3368 ns (at most 0.32)
    pending/slew/func/TT: nothing fails under the pending row sdg_top:clocks:slew/func/TT: remove the row

The pending rows at the time covered functional hold only and the register
clock slew of both revisions, so hold in the shift mode, the strip top's
slew and the empty row failed. The rows were then narrowed to this run's
items (``signoff/pending``). The strip top's three slew pins are the loads
of ``test_mode`` at the spine's centre, about 280 um of unbuffered wire from
its port on the south edge; on the base top the worst pin of any net is at
297.0 ps.

======================  ============  ============
Figure                  base          strip
======================  ============  ============
cell area (top's own)   8,934.7 um2   8,659.8 um2
top cells at sign-off   38,265        38,265
IR drop, worst rail     2.31%         2.37%
power, workload TT      602.2 mW      602.2 mW
register clock slew TT  152.4 ps      40.0 ps
======================  ============  ============

Project checks
--------------

====================  =========================================  =========================================
Check                 base                                       strip
====================  =========================================  =========================================
scan flush            pass (slice and top)                       pass (slice and top)
four-state, RTL       pass                                       pass
four-state, netlist   fail: 5 unknown fields under a valid       fail: the same
flat timing           setup -46.8 ps (SS, 54 endpoints), hold    setup -37.6 ps (SS, 21), hold -7.4 ps
                      -8.0 ps (FF, 71, both modes), no slew pin  (FF, 11, both modes), 3 slew pins at
                                                                 336.8 ps
level checks          pass                                       fail: utilization 48.2% against 48.0%
====================  =========================================  =========================================

The four-state run of the netlists reads::

  four_state: unknown read address at 26.264 ns, core cycle 28: araddr X000XX0X40 arlen 00
  four_state: unknown read address at 28.140 ns, core cycle 30: araddr X000XX1Xc0 arlen 00
  ...
  FAIL  known fields           5 unknown fields under a valid

These are the first bucket bursts after reset; release 1.0's netlists
passed. Trials on the same netlist, each compiled from a scratch copy with
some of the walker's flops replaced by a model that starts at 0 (600
cycles): with every walker flop at 0 the unknowns vanish; with every
walker flop at 0 except ``fetch_offset`` (the tile's bucket offset, loaded
when the descriptor is taken and not reset) they remain; with
``fetch_offset``, ``tile_base`` and ``fetch_first`` at 0 and the rest
unknown they remain as well. A probe of the netlist run printed
``fetch_offset``'s outputs each cycle: all unknown before the first
descriptor, then ``111x111111111111`` (QN of bits 33 to 18) from the cycle
that loads it, so bit 30 keeps the register's unknown start value through
the synthesized load and increment logic. The sign-off's ``rtl`` and ``equiv``
checks prove every register's next state of the netlists equal to the
RTL's on both tops, and its gate simulations pass from four start states, and the unknown is the gate models' pessimism rather
than a fault of the logic. A reset on ``fetch_offset`` and ``tile_base``
would clear it; that needs a new layout and was not made. The check is
listed in ``signoff/pending`` as a miss.

Pin comparison
--------------

``make pin-compare-self-test`` failed as it must on the moved pins, and
``make pin-compare`` passed on the routed tops and slices::

  PASS north edges 9.396 um apart (at least 9.396)
  PASS 880 west, east and south pins equal in position and layer
  PASS 114 north pins keep x and layer, -9.396 um with the north edge
  PASS same 708 slice pins
  PASS slice pins equal in layer and shape from the spine edge

Hand-off views
--------------

``make handoff REVISIONS="base strip"`` on the run's build, 18:07 to 18:19
UTC: every view of both levels and revisions (GDS, LEF, Liberty at slow,
typical and fast, routed netlist, SPEF at SS, TT and FF, SDC for ``func``
and ``shift``), each folder with its ``manifest.tsv``, whose header names the
sign-off run of the same files (``sdg_slice-base`` PASS, ``sdg_top-base``
FAIL, ``sdg_slice-strip`` PASS, ``sdg_top-strip`` FAIL). The models' clock
tree path arcs (mean arrival at the level's own registers, ps, slow /
typical / fast): slice 256.79 / 196.04 / 162.47 base and 263.24 / 199.54 /
164.42 strip; top ``clk_core`` 507.05 / 400.92 / 345.26 base and 527.46 /
414.32 / 354.51 strip.

Pictures: ``images/sdg_top_base_repair_routed.png`` and
``images/sdg_top_strip_repair_routed.png``.

What was not run
----------------

The release bars and the ECO stage were not run.

Second sign-off runs
--------------------

Each top's whole sign-off run again on the same build, with the pending
rows narrowed to the items above, each into a folder of its own so that the
hand-off manifests keep naming the recorded runs (18:25 to 19:10)::

  SIGNOFF OPEN sdg_top-base (not signed off): 27 passed; open: slack, clocks, goals; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF OPEN sdg_top-strip (not signed off): 26 passed; open: slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults

``record`` passed on both, against the figures that the first runs wrote. Nothing was changed in the flow
between the stages.
