=====================================================================
Run repair-layout: both revisions of the repaired RTL from one netlist
=====================================================================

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
3      each top from its clock tree, after its own slice           6, 7        14:52 (strip), 15:02 (base)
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
====================================  =========================================  =========================================

The tops' routing and sign-off follow below as they end.
