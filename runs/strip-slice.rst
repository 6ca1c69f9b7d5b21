=====================================================================
Run strip-slice: the strip slice to GDS and sign-off
=====================================================================

The slice of the strip revision, 150.066 x 89.370 um (17 rows, 4.59 um,
fewer than the base slice at the edge away from the spine), from its
placement to GDS, its views and a full sign-off run in ``func`` and
``shift``. Flow of commit ``8930366`` (the slice's flow is unchanged since
run clean-base3), ``make slice-views-placed`` and ``make slice-views``
with ``REVISION=strip SLICE_THREADS=8`` in the working build, beside the
top's runs; then ``signoff run signoff/sdg_slice.toml -D revision=strip``
twice.

Same netlist as the base revision
---------------------------------

The slice is synthesized once. The first 16 hex digits of the SHA-256 of
each revision's ``1_2_yosys.v``::

  90a7c0a59340687a  build/sdg_slice/synth/results/asap7/sdg_slice/synth/1_2_yosys.v
  90a7c0a59340687a  build/sdg_slice/base/results/asap7/sdg_slice/base/1_2_yosys.v
  90a7c0a59340687a  build/sdg_slice/strip/results/asap7/sdg_slice/strip/1_2_yosys.v

(and of the top's: ``e8f118ed5e5784d5`` for synth, base and strip alike).

Times
-----

Placement and placed views 8 min (07:30 to 07:38 UTC), clock tree to
routed views 57 min with the detailed route at 43 min, in four passes
(11,043 violations after the first, 0 after the fourth), while the top's
runs shared the machine. Each sign-off run took about 11 minutes.

Sign-off
--------

The first run ended ``SIGNOFF FAIL sdg_slice-strip (not signed off): 28
passed; failed: record`` because ``runs/signoff.csv`` had no row for the
strip slice (``error run: runs/signoff.csv has no row for
sdg_slice-strip``). The second, with ``--record``, wrote its 19 figures
and ended::

  SIGNOFF PASS sdg_slice-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (sign-off report)::

  setup/func/SS   0.017154 ns, u_rank.ranked_distance[1][21] to u_buffer.g_entry[18].stored[0]
  hold/func/FF    0.008231 ns, u_compare.compare_index[3] to u_rank.rank_index[3]
  hold/func/SS    0.02018 ns, grp_data[381] to u_input.g_skid[0].entry_data[381]
  slew/func/FF    0 pins over; worst 0.2769 ns (at most 0.32)
  clock slew TT   46.205 ps (at most 60); port registers' spread 23.9 ps SS (at most 46.9)
  drop/VDD        0.42529 % (at most 0.5)
  total power     71.49 mW on the workload
  die_area_um2    13411 (at most 14101)

Utilization: over the limit
---------------------------

The strip slice's utilization must be at most 48%. The floorplan check's
count (cells other than fillers and decaps, and the SRAMs, over the core)
on the routed databases, by a one-off session with the project's
``flow/check_floorplan.py``::

  base   PASS  utilisation  45.5% (cells 4546 um2, macros 1873 um2), limit 48.0%
  strip  FAIL  utilisation  48.2% (cells 4589 um2, macros 1873 um2), limit 48.0%

The strip slice carries 43 um2 more cells than the base slice, all of it
hold repair: 4,163 hold buffers (303.5 um2) against 3,348 (244.1 um2),
every one a BUFx2, while its logic, clock and tap cells are within 10 um2
of the base slice's. After the tree the repair found 2,887 hold
violations against the base slice's 2,517 and inserted 3,857 buffers
against 3,045, most on scan inputs (the worst endpoint
``u_input.g_skid[0].entry_data[488]/SI``).

Two trials of the strip slice's clock-tree stage (in a clone of commit
``c80600d``, 4 threads) released the kit's hold cells for hold repair, as
the top does; the repair chooses one cell type, by its delay per area:

=====================================  ====================  ==========  ===============
Hold cells released                    cells after the tree  hold area   utilization
=====================================  ====================  ==========  ===============
none (BUFx2, the flow)                 3,857 BUFx2           281.2 um2   47.97% at tree
HB1xp67 to HB4xp67                     2,453 HB4xp67         250.4 um2   47.74% at tree
HB1xp67 alone                          3,631 HB1xp67         211.8 um2   47.45% at tree
=====================================  ====================  ==========  ===============

The utilization above is at the tree, before the global route's repair,
which added 306 more hold buffers in this run.

The third trial (HB1xp67 alone, run slice-hold-hb1) went on to GDS at 4 threads (clone of
commit ``c80600d`` with ``HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_*`` in the
slice's ``route.mk``; detailed route clean). The floorplan check on its
routed database::

  PASS  utilisation          47.7% (cells 4518 um2, macros 1873 um2), limit 48.0%

with 3,631 HB1xp67 and 286 BUFx2 as hold cells. The flow's final report
reads setup +13.56 ps and no hold violation, but 25 pins over the 320 ps
slew limit (up to 325.62 ps), all on one net, ``net4274``: a BUFx10 with
93 loads, the same kind of fanout net that the 30% slew margin of the
global route's repair took in on the flow's own layouts (run
clean-base2: a BUFx10 with 102 loads at 325.1 ps). No sign-off run was
made on it.

Verdict
-------

The strip slice signs off (SIGNOFF PASS) but misses the 48% utilization
by 0.2 points; the level check ``make level-checks REVISION=strip``
reports it. Listed in ``signoff/pending`` as ``level_checks-strip``. The
hold cells are the lever: HB1xp67 alone brings the strip slice to 47.7%,
and leaves one fanout net 5.6 ps over the slew limit to be taken in. The
slice's flow is not changed yet: a change to its hold repair reroutes both
revisions' slices, and with them both tops.

.. image:: images/sdg_slice_strip_routed.png
