====================================================================
Run slice-route-freeze: state slice to GDS on the RTL-freeze outline
====================================================================

The slice of the frozen RTL (commit ``29698e1``) was taken from floorplan to
GDS on the outline that the specification derives at RTL freeze, 148.770 x
93.150 um (2,755 sites, 345 rows), at 8 threads, and its views were written
from the routed database one corner a session. Commands:
``make slice-views-placed REVISION=base SLICE_THREADS=8``, then
``make slice-views REVISION=base SLICE_THREADS=8`` and
``signoff run signoff/sdg_slice.toml --record``. Two changes from run
slice-route-base went in: the scan stitcher names its port buffers and nets
without brackets (``scan_in_2_scan``), and a threshold-voltage ECO
(``flow/sdg_slice/eco.tcl``) runs ahead of the final report.

Result
======

==================================  ======================================
Figure                              Value
==================================  ======================================
Cells (taps apart) / taps           29,274 / 2,993
Cell area (taps apart)              4,330.9 um2
Utilization (cells, taps, SRAMs)    45.4% of the outline
Placed setup WNS, slow, ideal       +63.1 ps (+0.2 ps in slice-place-base)
Hold buffers after the tree         1,607 (1,136 endpoints before repair)
SRAM clock pins                     39 to 86 ps ahead of the registers' mean
Clock insertion, slow / fast        256 ps / 161 ps (mean, from the views)
Global route overflow               0 (M2 34.8%, M3 37.1%)
Detailed route                      0 violations after 8 passes, 90 min
Wire length                         217,851 um
Flow's final setup / hold           +4.67 ps / +2.90 ps after the ECO
==================================  ======================================

The first final report read -3.17 ps of setup on 5 endpoints (-7.3 ps in
all), the same figure as sign-off's extraction, on paths from the compaction
buffer's read pointer and packet index registers into ``pkt_data``::

  fail setup/func/SS: -0.003172 ns (at least 0), u_buffer.read_pointer[2]$_SDFF_PN0_/QN
    to u_buffer.pkt_data[98]$_DFF_P_/D; 5 of 11500 endpoints miss, by 0.007333 ns in all

The ECO re-extracts the routed slice, reads the parasitics at each corner and
swaps every cell on a path below +3 ps to the next faster threshold voltage
(R to L, L to SL), leaving the clock tree alone. One round of 26 swaps took
setup to +4.67 ps with hold unchanged at +2.90 ps (fast corner). The flavours
share their layout apart from the implant layers, so the routing is unchanged.

The bracketed scan buffer names of run slice-route-base were also the cause
of its 16 partial nets: with plain names, ``parasitics`` and ``power`` pass.

Sign-off
========

``signoff run signoff/sdg_slice.toml --record`` gave SIGNOFF OPEN: 26 checks
passed, among them slack in both modes (setup +4.7 ps, hold +2.9 ps), lvs,
drc, parasitics, power (71.1 mW), equiv, gatesim, crossings, coverage and
mutants, and ``ir`` failed as listed in ``signoff/pending``. Its figures are in
``runs/signoff.csv``.

A run on the first ECO database failed ``lvs``: three M2 shapes of the
database were missing from the GDS. That ECO extracted parasitics in the
session that then wrote the DEF, and OpenRCX rewrites the wires of the
database it extracts and drops the router's patches (a DEF written after
extraction was 22.5 MB against 39.3 MB before, with the same routing). With
the extraction in a session of its own, ``lvs`` passes.

Not met or not judged here
==========================

- Static IR drop is 1.01% on VDD and 0.97% on VSS against 0.5%, at the SRAM
  row on the north edge. The SRAMs draw through their M4 pins from the M5
  straps (4.32 um pitch). A denser grid over the row needs a new layout run;
  listed in ``signoff/pending``.
- The SRAM pairs' clock lead spreads from 39 to 86 ps around the 80 ps
  target: the third pair found no tree net nearer its target.
- The detailed route took 90 minutes while other runs shared the machine.

.. image:: images/sdg_slice_base_routed.png
