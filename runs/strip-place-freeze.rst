=====================================================================
Run strip-place-freeze: state slice placed, strip, RTL-freeze outline
=====================================================================

The frozen netlist was placed on the strip outline at RTL freeze, 148.770 x
88.560 um (2,755 sites, 328 rows), 17 rows shorter than the base slice of run
slice-route-freeze. Commands: ``make slice-placed-report REVISION=strip
SLICE_THREADS=8`` and ``make slice-check REVISION=strip SLICE_THREADS=8``.

Result
======

The floorplan check passes, utilization included. The table compares the two
revisions at placement.

==========================  ===================  ===================
Figure                      Base                 Strip
==========================  ===================  ===================
Outline                     148.770 x 93.150     148.770 x 88.560
Cells (taps apart) / taps   26,856 / 2,993       26,842 / 2,917
Cell area / utilization     4,064.5 um2 / 42.8%  4,060.2 um2 / 45.0%
Setup WNS / TNS, slow       +63.1 / 0 ps         +43.6 / 0 ps
Hold WNS, ideal clocks      +40.1 ps             +40.5 ps
==========================  ===================  ===================

Lines of the floorplan check::

  PASS  outline              die 148.770 x 88.560 um, plan 148.770 x 88.560 (328 rows)
  PASS  utilisation          45.0% (cells 4060 um2, macros 1873 um2), limit 48.0%
  PASS  same pins            against build/sdg_slice/base/results/asap7/sdg_slice/base/3_place.odb: 0 moved, 0 only on one side
  PASS  scan chains          4 chains of 1354, 1355, 1354, 1355 flops, every flop on one

Not run
=======

The strip slice was not taken past placement in this pass.

.. image:: images/sdg_slice_strip_placed_freeze.png
