.. ============================================================================
.. integration.rst : Tobago-SDG notes for chip integration
.. ============================================================================

==============================
Tobago-SDG integration notes
==============================

.. sectnum::
   :suffix: .

Block
=====

Tobago-SDG is delivered as the hard block ``sdg_top``, which holds eight
instances of the hardened partition ``sdg_slice``. The chip carries two
blocks, one beside each render front end. Each block connects to the L2 on its
west edge, to the render front end on its east edge, to the binning unit on
its north edge, and to the register ring on its north and south edges. Its
ports, formats and registers are specified in the Tobago-SDG interface
document.

The block comes in two revisions with the same netlist. The base revision is
634.6 × 261.6 µm. The strip revision is 634.6 × 252.204 µm and leaves a strip
of 9.396 µm along the north edge to the binning unit, one tenth of the base
slice's height. The slice routes on M1 to
M6. The top routes signals up to M7 and carries power on M8 and M9.

Hand-off views
==============

Views
-----

Each revision is handed over with the views below for ``sdg_slice`` and for
``sdg_top``, together with its sign-off results. ``make handoff
REVISIONS="base strip"`` builds them from the routed databases into
``build/handoff/REVISION/sdg_slice/`` and ``build/handoff/REVISION/sdg_top/``.
The views are generated and are not kept in the repository. Each file name
starts with the level's name, for example ``sdg_top_slow.lib``.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - View
     - Files
     - Contents and source
   * - GDS
     - ``.gds``
     - the flow's GDS of the routed database. The top's GDS holds the slice's
       GDS as the cell ``sdg_slice``, placed eight times. The kit has no
       layout for ``fakeregfile_64x64``, so that cell is empty in both files.
   * - LEF
     - ``.lef``
     - abstract with outline, pins and routing obstructions, written by
       ``write_abstract_lef`` from the routed database
       (``flow/common/write_views.tcl``). Supply pins are on M6 for the slice
       and on M9 for the top. The slice's abstract is the one that the top
       was routed with.
   * - Liberty
     - ``_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), written by ``write_timing_model`` in one OpenROAD session per
       corner without the input driver (``flow/common/write_views.tcl``). The
       slice's models are those that the top was built and signed off with,
       and read the flow's extraction of the routed slice. The top's model of
       a corner reads the routed top, the slice's model of that corner and
       the sign-off's extraction of that corner.
   * - Netlist
     - ``.v``
     - Verilog netlist of the routed database, scan stitched, with cells that
       have supply pins only left out. The top's netlist holds the slices as
       instances of ``sdg_slice``. It is the same file as the sign-off
       command's export of the layout.
   * - SPEF
     - ``_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the sign-off's extraction of the routed database at SS, TT and FF. The
       kit gives one set of extraction rules, so the three files are the
       same.
   * - SDC
     - ``_func.sdc``, ``_shift.sdc``
     - the constraints of one mode as the sign-off reads them, written as
       plain SDC in ps and fF (see Constraints)

Each folder also holds ``manifest.tsv``. It gives every view with its sha256,
how the view was made, and each file that it was made from with that file's
path and sha256. Its header names the sign-off runs that read the same files
with the same content, with their verdicts. The target stops before it writes
any view when a routed database, GDS or netlist of the revision, or the
sign-off report or extraction of either level, is missing, and the message
names the missing file. It also stops when a routed database, a GDS or one of
the slice's views differs from the file that the revision's sign-off run read
(``scripts/handoff_manifest.py``). Each step runs again only when the content
of its inputs changes. In run repair-layout, ``make handoff REVISIONS="base
strip"`` built both revisions' views in 12 min.

Constraints
-----------

The constraints in ``constraints/`` are Tcl. They choose the mode from
``SIGNOFF_MODE`` and take each port budget against the register nearest the
registers' mean clock arrival, which they find with the sign-off command's
procedures. Another tool can't read them as they are, so each SDC view is
written by ``write_sdc`` (``scripts/handoff_sdc.tcl``) in one OpenROAD
session per mode. The session reads the routed database, the three corners
with the sign-off's extraction of each, and the constraints files in the order
of the level's sign-off configuration, with ``SIGNOFF_MODE`` set to the mode.
Two comment lines at the head of each file name the mode and the source
files, and a ``set_units`` line gives the units.

The budgets in the written SDC refer to one register clock pin, the one nearest
the mean at all three corners, so each SDC belongs to the database that it was
written on. The input driver (``BUFx4_ASAP7_75t_R``) and the 4.0 fF output
load are in the SDC, as in sign-off. The ``func`` SDC holds ``scan_en`` at 0,
and at the top ``test_mode`` as well. The ``shift`` SDC holds ``scan_en`` at 1,
and at the top ``test_mode`` and both reset pins as well, with both clocks at
10 ns.

Revisions and runs
------------------

The table gives the layout that each revision's views are made from. Runs are
those of the project's run table. The sha256 is that of the routed database
(``6_final.odb``), as it stands in the manifest and in the sign-off report.

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 52

   * - Revision
     - Level
     - Layout
     - Routed database, sha256
   * - base
     - ``sdg_slice``
     - run repair-layout (the same file as runs clean-base3 and release-1.0)
     - ``fb9eff8a1ade43ed912d96814640de618f87cbe86ab911db22d9db00fc2a6229``
   * - base
     - ``sdg_top``
     - run repair-layout
     - ``cf12cc2389f61a8809066b7c417dabd4ab7bf200395f0d36c525ef7c3318ec21``
   * - strip
     - ``sdg_slice``
     - run repair-layout (the same file as run release-1.0)
     - ``7e787b75ce9aa48717b0c32218eb10dfdd24e3d9e24538b79d9dfcc3d5db19d8``
   * - strip
     - ``sdg_top``
     - run repair-layout
     - ``7b8d641b62f8791ad9cf8103acae6a150f77022b60335e2a003f978365819f19``

The SPEF views, and the extraction that the top's models and the SDC views
read, come from the sign-off runs of run repair-layout (``build/signoff/sdg_slice-base``,
``build/signoff/sdg_top-base``, ``build/signoff/sdg_slice-strip`` and
``build/signoff/sdg_top-strip``), whose reports hold the same database
sha256. ``make handoff REVISIONS="base strip"`` built both revisions' views
from them; a revision without its routed databases stops the target
(``make handoff-self-test``).

Estimates
---------

The following figures in the views are estimates.

* The ``fakeregfile_64x64`` SRAM has a typical Liberty model only, which is
  used at every corner with its cell delays derated by 10% (twice the cells'
  OCV). Every timing figure through an SRAM is therefore an estimate, and so
  are the slice's three models, written from a slice that holds the SRAMs,
  and the top's models, which read them. Power and IR drop take each SRAM as
  2.0 mW at full load.
* Each model carries, on each clock pin, one maximum and one minimum clock
  tree path arc. Its value is the mean clock arrival at the level's own
  registers at that corner, one figure without slew or load dependence. The
  top's clock tree was balanced against the slice's figure, and in run
  repair-layout the slices' registers arrive at most 11.4 ps before the
  top's registers' mean at the slow corner and 11.3 ps after it at the fast
  corner on the base top, and at most 7.9 ps before and 11.9 ps after it on
  the strip top (level checks). The values in the models of run
  repair-layout are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 18 18 22

   * - Revision
     - Model
     - Clock pin
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - base
     - ``sdg_slice``
     - ``clk_core``
     - 256.79
     - 196.04
     - 162.47
   * - base
     - ``sdg_top``
     - ``clk_core``
     - 507.05
     - 400.92
     - 345.26
   * - base
     - ``sdg_top``
     - ``clk_ring``
     - 164.04
     - 138.11
     - 124.89
   * - strip
     - ``sdg_slice``
     - ``clk_core``
     - 263.24
     - 199.54
     - 164.42
   * - strip
     - ``sdg_top``
     - ``clk_core``
     - 527.46
     - 414.32
     - 354.51
   * - strip
     - ``sdg_top``
     - ``clk_ring``
     - 164.42
     - 138.72
     - 125.64

* The slice models' hold constraints at the data inputs are scalars read at
  zero transition at the pin, and their setup constraints are read at a
  150 ps transition, which each model sets as the limit on every data input
  (specification, Clocking). A driver slower than that makes the cells
  behind the pin slower than the model says, so drive the inputs within the
  limit or time the block flat.

The slice's models read the flow's extraction of the routed slice
(``6_final.spef``), which is a different file from the sign-off's extraction
that is handed over as the slice's SPEF. The top's models read the sign-off's
extraction of the top and see the slices through the slice's models only.

Clocks and resets
=================

Clocks
------

The chip provides the following clocks.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Pin
     - Frequency
     - Requirement
   * - ``clk_core``
     - 1.066 GHz (0.938 ns)
     - the L2 fabric clock, locked to the LPDDR5X-8533 command clock,
       100 MHz in ``shift``
   * - ``clk_ring``
     - 200 MHz (5.0 ns)
     - asynchronous to ``clk_core``, 100 MHz in ``shift``

The core clock enters on the west edge near the spine's centre line
(``clk_core`` on M6 at y = 128.4 µm in the base revision). The top's clock
tree is balanced against the slices' insertion delay. The models' clock arcs
are given in Estimates.

Reset requirements
------------------

Both resets are active low. Each may be asserted at any time, takes effect
inside the block at once and is released through a synchronizer. The
requirements are those of the Tobago-SDG specification, Resets (Behaviour,
Minimum lengths and First credit grant), and of the Tobago-SDG interface,
Resets at the ports and State bus (Credits). They are summarized in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Requirement
   * - ``rst_core_n`` length
     - at least 16 ``clk_core`` cycles with the clock running
   * - ``rst_ring_n`` length
     - at least 8 ``clk_ring`` cycles with the clock running
   * - ``rst_core_n`` source
     - the same signal as the ``ARESETn`` of the L2 port and of the render
       front end
   * - ``rst_core_n`` alone
     - clears the walker, parser, slices (group-valid bits included), merge,
       fence, credit counter, counters and registers. Tiles and draws in
       flight are dropped without tokens. The SRAM contents stay and are not
       used. The ring keeps running, and a ring access to a register waits
       and is performed once the core reset has ended.
   * - ``rst_ring_n`` alone
     - clears the ring node and the ring side of the crossing. Words in the
       node and a pending request are dropped without reply. The registers
       keep their values, and a write that had reached the core side may or
       may not take effect.
   * - Both resets
     - clear the whole block. They may be asserted together or apart and
       released in either order.
   * - During reset
     - the valid and ready outputs of the domain (``axi_arvalid``,
       ``axi_rready``, ``sb_valid``, ``sb_token`` and ``tile_ready`` for the
       core, ``ring_out_valid`` for the ring) are 0 from the moment the pin
       falls, even with the clock stopped, and no input transfer is taken
   * - Release
     - the domain leaves reset at the second rising edge of its clock after
       the pin rises, or at the third when the pin rises close to an edge. A
       port takes its first transfer no earlier than the third rising edge
       after the pin rises (the fourth when the pin rises close to an edge).
   * - First credit grant
     - the render front end holds ``sb_credit`` at 0 up to and including the
       seventh rising edge of ``clk_core`` after ``rst_core_n`` rises and
       grants its first credits at the eighth edge or later, after every core
       reset. The block counts grants from the third edge (the fourth when the
       pin rises close to an edge), and an earlier grant is lost without
       notice.

In the RTL each reset pin enters its own ``sdg_reset_sync`` in ``sdg_top``
(``u_core_reset`` on ``clk_core``, ``u_ring_reset`` on ``clk_ring``). The
synchronizer is two ``DFFASRHQNx1_ASAP7_75t_R`` cells, which assert the output
while the pin is low and release it at the second clock edge after the pin
rises. Its output is bypassed by ``test_mode``, so in test the pins drive the
resets directly. Each slice registers the synchronized core reset once more,
so the slices enter and leave reset one ``clk_core`` edge after the top's
synchronizer. ``grp_stall`` is 1 during reset, so the parser launches no group
in that edge. The binning unit is not reset with the block, and a descriptor
that it offers during a core reset is taken after the reset.

Port budgets
============

The port budgets are the specification's. Delays are given as the external
share of the period, min and max.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 27 27

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``axi_*``
     - west
     - ``clk_core``
     - 0 to 500 ps
     - 0 to 470 ps
   * - ``sb_*``
     - east
     - ``clk_core``
     - 0 to 330 ps
     - 0 to 330 ps
   * - ``tile_*``
     - north
     - ``clk_core``
     - 0 to 420 ps
     - 0 to 420 ps
   * - ``ring_*``
     - north in, south out
     - ``clk_ring``
     - 0 to 2.0 ns
     - 0 to 2.0 ns
   * - every port, ``shift``
     - all
     - 10 ns
     - 0 to 4.0 ns
     - 0 to 4.0 ns

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with
4.0 fF. Clock uncertainty is 30 ps for setup and 8 ps for hold. Setup is met
at SS with 5% OCV, and hold at SS and FF. Each budget counts from the mean
clock arrival at the top's registers.

Top pins
========

Pin table
---------

The top's pins, with the edge and layer of each port in each revision, are
given below.

.. pin table: begin (generated by scripts/pin_table.py, do not edit)

This table is generated by ``scripts/pin_table.py`` from the top's database of
each revision that exists: ``build/sdg_top/base/placed.odb`` for the base
revision (sha256
``1f3edcd761b3eb028aa5fa121b23475d2f50367ee77c753e071591dfe03374ea``);
``build/sdg_top/strip/placed.odb`` for the strip revision (sha256
``529bb9dd0b0a42abd62d4235b22aea3be4e846ad1b01d2de4dd5a05019a59d7a``). Each
row is one port or bus. From and to give the first and last pin centre along
the edge in µm from the die's lower left corner, x on the north and south
edges and y on the west and east edges.

==================  ====  =========  ======  =======  =======  ==========  ======  =======  =======
Port                Bits  Base edge  Layer   From     To       Strip edge  Layer   From     To
==================  ====  =========  ======  =======  =======  ==========  ======  =======  =======
``rst_ring_n``      1     west       M4      99.804   99.804   west        M4      99.804   99.804
``clk_ring``        1     west       M4      99.900   99.900   west        M4      99.900   99.900
``rst_core_n``      1     west       M4      99.996   99.996   west        M4      99.996   99.996
``axi_rid``         4     west       M4, M6  100.112  100.380  west        M4, M6  100.112  100.380
``axi_rresp``       2     west       M6      100.496  100.624  west        M6      100.496  100.624
``axi_rlast``       1     west       M6      100.752  100.752  west        M6      100.752  100.752
``axi_rvalid``      1     west       M4      100.860  100.860  west        M4      100.860  100.860
``axi_rready``      1     west       M4      100.956  100.956  west        M4      100.956  100.956
``axi_rdata``       512   west       M4, M6  101.052  151.376  west        M4, M6  101.052  151.376
``clk_core``        1     west       M6      128.400  128.400  west        M6      128.400  128.400
``axi_arready``     1     west       M4      151.452  151.452  west        M4      151.452  151.452
``axi_arvalid``     1     west       M4      151.548  151.548  west        M4      151.548  151.548
``axi_arid``        4     west       M4, M6  151.632  151.888  west        M4, M6  151.632  151.888
``axi_araddr``      40    west       M4, M6  152.016  155.344  west        M4, M6  152.016  155.344
``axi_arlen``       8     west       M4, M6  155.388  155.984  west        M4, M6  155.388  155.984
``axi_arsize``      3     west       M4, M6  156.112  156.252  west        M4, M6  156.112  156.252
``axi_arburst``     2     west       M4      156.348  156.444  west        M4      156.348  156.444
``axi_arcache``     4     west       M4, M6  156.540  156.752  west        M4, M6  156.540  156.752
``axi_arprot``      3     west       M4, M6  156.880  157.020  west        M4, M6  156.880  157.020
``tile_valid``      1     north      M5      155.724  155.724  north       M5      155.724  155.724
``tile_desc``       64    north      M5, M7  155.820  162.540  north       M5, M7  155.820  162.540
``tile_ready``      1     north      M7      162.640  162.640  north       M7      162.640  162.640
``ring_in_valid``   1     north      M7      313.808  313.808  north       M7      313.808  313.808
``ring_in_data``    47    north      M5, M7  313.936  320.748  north       M5, M7  313.936  320.748
``sb_credit``       3     east       M4, M6  99.804   100.368  east        M4, M6  99.804   100.368
``sb_token``        1     east       M6      100.624  100.624  east        M6      100.624  100.624
``sb_token_err``    1     east       M6      100.880  100.880  east        M6      100.880  100.880
``sb_token_id``     16    east       M4, M6  101.244  105.372  east        M4, M6  101.244  105.372
``sb_valid``        4     east       M4, M6  105.660  106.524  east        M4, M6  105.660  106.524
``sb_addr``         52    east       M4, M6  106.812  121.116  east        M4, M6  106.812  121.116
``sb_data``         128   east       M4, M6  121.404  157.072  east        M4, M6  121.404  157.072
``scan_en``         1     south      M5      155.724  155.724  south       M5      155.724  155.724
``test_mode``       1     south      M5      156.108  156.108  south       M5      156.108  156.108
``scan_in``         17    south      M5, M7  156.496  475.152  south       M5, M7  156.496  475.152
``scan_out``        17    south      M5, M7  159.824  478.864  south       M5, M7  159.824  478.864
``ring_out_valid``  1     south      M7      313.808  313.808  south       M7      313.808  313.808
``ring_out_data``   47    south      M5, M7  313.936  320.464  south       M5, M7  313.936  320.464
==================  ====  =========  ======  =======  =======  ==========  ======  =======  =======

Die in the same databases: base 634.600 × 261.600 µm; strip 634.600 × 252.204 µm.

.. pin table: end

Strip revision
--------------

The strip revision must keep the block's pins as follows:

* west, east and south pins keep their position and layer, and none lies in
  the strip,
* north pins (tile and ring inputs) move south with the edge by the difference
  of the die heights and keep their order and x position,
* slice pins keep their place on each slice's spine edge.

A pin comparison between the revisions must show no difference on the west,
east and south edges. On the two placed tops named with the pin table (run
repair-layout), ``make top-check`` reports the same 994 ports, the 880 west, east and
south pins equal in position and layer, and the 114 north pins at the same x
and layer and in the same order, lower by the strip with the north edge::

  PASS north edges 9.396 um apart (at least 9.396)
  PASS 880 west, east and south pins equal in position and layer
  PASS 114 north pins keep x and layer, -9.396 um with the north edge
  PASS north pin order equal (114 pins)

On the routed tops and slices of run repair-layout, ``make pin-compare``
gives the same result and adds the slices' 708 pins, equal in layer and shape from the spine edge; it is seen to fail on
a pin moved by one track (``make pin-compare-self-test``).

Scan
====

The block has 17 scan chains. Chains 0 to 15 run on ``clk_core``. Each joins
two slice chains with 647 or 648 of the top's flops and holds three lockup
latches where it passes from one clock tree to another. Chain 16 runs on
``clk_ring`` and holds the 94 flops of the ring domain. Each slice's four
chains hold 1,354, 1,354, 1,354 and 1,355 flops. The scan flush passes on all
17 chains, 53,794 scan flops in all (run clean-base3).

The two timed modes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - normal operation, clocks at full rate
   * - ``shift``
     - 1
     - 1
     - chain shift at 100 MHz, clock gates open, reset synchronizers
       bypassed

With ``test_mode`` high, the reset pins drive the block's resets directly.
Only the ``func`` and ``shift`` modes are timed.

Power
=====

The block has two rails, ``VDD`` and ``VSS``. The slice has M1 and M2 rails,
M5 and M6 straps and its supply pins on M6. The top carries power on an
M8 and M9 mesh, which drops to the slices' M6 pins and the spine's straps, and
is fed from a bump array on a 50 µm pitch for each rail. In the static IR-drop
analysis each bump is a set of source points on the M9 straps under its 16 µm
pad. For the base revision these are 65 ``VDD`` bumps at 475 points and 60
``VSS`` bumps at 425 points (``signoff/sdg_top_power_base.toml``, generated
by ``flow/sdg_top/bumps.py`` from the top's floorplan). The strip revision's
file, ``signoff/sdg_top_power_strip.toml``, has the same M9 points as the
base revision's.

The static IR-drop limit of 3% per rail is shared out between the levels,
since their drops add. The sign-off figures of run clean-base3 are given in
the following table, with each SRAM at 2.0 mW.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 24 24

   * - Level
     - Supplies in the analysis
     - Share
     - ``VDD``
     - ``VSS``
   * - ``sdg_slice``
     - 66 pin shapes per rail on M6
     - 0.5%
     - 0.43% (2.98 mV)
     - 0.49% (3.41 mV)
   * - ``sdg_top``
     - the bump points on M9
     - 2.5%
     - 2.22% (15.6 mV)
     - 2.31% (16.2 mV)
   * - Sum
     -
     - 3.0%
     - 2.65%
     - 2.80%

The worst drops of both levels are in ``u_slice6`` at the top and at an SRAM
clock buffer in the slice. The power with the activity of the sustained
workload at TT is 71.3 mW for the slice and 597.6 mW for the block with its
eight slices (run clean-base3). The 64 SRAMs draw 128 mW at full load.

Sign-off status
===============

The block is not signed off. Its views are those of run repair-layout, the
layout of commit ``7717daa``, listed above. The verdict of each level and
revision, from the full sign-off runs of commit ``da8b6f9`` on that layout
(run one-slice-sustained), is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 52

   * - Level
     - Revision
     - Verdict
     - Run repair-layout's build and open items
   * - ``sdg_slice``
     - base
     - SIGNOFF PASS
     - 29 checks passed, none pending: setup +14.1 ps (SS), hold +9.3 ps
       (FF), IR drop 0.49%
   * - ``sdg_top``
     - base
     - not signed off (SIGNOFF OPEN)
     - 27 checks passed. Open: setup -46.8 ps at SS on 55
       endpoints (the merge queues into the gather), hold -5.0 ps at FF on
       10 scan inputs in both modes, one register clock pin at 152.4 ps
       against 60 ps at TT, one lockup latch 91.9 ps off the port
       registers' mean against 46.9 ps, and the one-slice replay goal.
       IR drop 2.31%.
   * - ``sdg_slice``
     - strip
     - SIGNOFF PASS
     - 29 checks passed: setup +17.2 ps (SS), hold +8.2 ps (FF), IR drop
       0.43%. Its utilization, 48.2%, is over the 48% limit (level checks).
   * - ``sdg_top``
     - strip
     - not signed off (SIGNOFF OPEN)
     - 26 checks passed. Open: setup -37.6 ps at SS on 30
       endpoints (the merge queues into the gather), hold -7.4 ps at FF on
       6 scan inputs in both modes, one lockup latch 89.0 ps off the port
       registers' mean, 3 pins of ``test_mode`` at 336.8 ps against
       320 ps, and the one-slice replay goal. IR drop 2.37%.

The project's own checks on run repair-layout: the scan flush passes on
both revisions. The four-state simulation passes on the RTL and fails on
both netlists, with 5 unknown ``axi_araddr`` fields at the first bucket
bursts after reset. The level checks pass on the base revision and fail on
the strip slice's utilization. Flat timing fails on both, base -46.8 ps of
setup at the slow corner and -8.0 ps of hold at the fast corner, strip
-37.6 ps and -7.4 ps with the 3 slew pins of ``test_mode``. The pin
comparison of the two routed tops and slices passes: 880 west, east and
south pins equal in position and layer, 114 north pins with the same x,
layer and order 9.396 um lower, 708 slice pins equal from the spine edge.
The views of both revisions are therefore made from routed databases that
are not signed off.
