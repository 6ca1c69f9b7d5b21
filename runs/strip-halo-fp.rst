=====================================================================
Run strip-halo-fp: rows 1.6 um from the slices, floorplans (trial)
=====================================================================

The floorplans of both tops made in a clone of commit ``05d410b`` with
``MACRO_ROWS_HALO_Y = 1.6`` (was 1.5) in ``flow/sdg_top/config.mk``, 2
threads, to check the fix of run strip-top's VSS drop (16.26% on the one
rail at y = 156.6 um under slice 4) before it went into the flow (commit
``b4285d0``). A one-off count of the supply vias on the rails within
3 um of the slices' spine edges, away from slice 4's ends, and the
rows' extent, on each ``2_floorplan.odb``::

  strip_new north slice bottom 158.11 highest row top under it 156.33 | south slice top 94.11 lowest row bottom above it 95.85
     VSS vias {156.06: 78, 155.52: 78} VDD vias {156.33: 75, 155.79: 75, 155.25: 75}
  strip_old north slice bottom 158.11 highest row top under it 156.6 | south slice top 94.11 lowest row bottom above it 95.85
     VSS vias {156.06: 78, 155.52: 78} VDD vias {156.33: 75, 155.79: 75, 155.25: 75}
  base_new north slice bottom 162.8 highest row top under it 161.19 | south slice top 98.8 lowest row bottom above it 100.44
  base_old north slice bottom 162.8 highest row top under it 161.19 | south slice top 98.8 lowest row bottom above it 100.44

With 1.5 um the strip's highest row under the north slices ended on the
VSS rail at 156.6 um, which has no via along the slice; with 1.6 um it
ends on the VDD rail at 156.33 um, with 75 vias. The base die's rows do
not change. Kept (commit ``b4285d0``); no routed run has used it yet.
