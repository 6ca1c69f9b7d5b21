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
634.6 × 261.6 µm. The strip revision is 634.6 × 252.22 µm and leaves a strip
of 9.38 µm along the north edge to the binning unit.

Hand-off views
==============

Each revision is handed over with the views below, for the slice and for the
top, together with its sign-off results.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - layout of ``sdg_slice`` and of ``sdg_top`` with the slices placed
   * - LEF
     - abstract with outline, pins and routing obstructions, with the supply
       pins on M6 for the slice and on M9 for the top
   * - Liberty, slow
     - timing model at SS, 0.63 V, 100 C
   * - Liberty, fast
     - timing model at FF, 0.77 V, 0 C
   * - Netlist
     - Verilog netlist after scan stitching, with the slices as instances
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - constraints for the ``func`` and ``shift`` modes

The ``fakeregfile_64x64`` SRAM has a typical Liberty model only, so every
timing figure through an SRAM, and both Liberty views of the slice, are
estimates.

Clocks and resets
=================

The chip provides the following clocks and resets.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Pin
     - Function
     - Requirement
   * - ``clk_core``
     - 1.066 GHz (0.938 ns)
     - the L2 fabric clock, locked to the LPDDR5X-8533 command clock,
       100 MHz in ``shift``
   * - ``clk_ring``
     - 200 MHz (5.0 ns)
     - asynchronous to ``clk_core``, 100 MHz in ``shift``
   * - ``rst_core_n``
     - core reset, active low
     - the ``ARESETn`` of the L2 port and the render front end, held for at
       least 16 ``clk_core`` cycles with the clock running
   * - ``rst_ring_n``
     - ring reset, active low
     - held for at least 8 ``clk_ring`` cycles with the clock running

Both resets may be asserted at any time and are synchronized inside the
block. The core clock enters on the west edge near the spine's centre line.
The top's clock tree is balanced against the slices' insertion delay.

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
at SS with 5% OCV, and hold at SS and FF.

Reset sharing and credits
=========================

``rst_core_n`` must be the same signal as the ``ARESETn`` of the L2 port and
of the render front end. A core reset then empties the L2's outstanding bursts
and the front end's state-bus queue together with the block's burst queue and
credit counter. The block's credit counter is 0 after the reset, and the
render front end then grants its queue depth (at most 63) through
``sb_credit``. Because the block leaves reset two edges after the pin, the
first grant must wait as the Tobago-SDG interface document, section 5.2,
requires. The binning unit is not reset with the block. A
descriptor that it offers during a core reset is taken after the reset.

The ring reset is separate. It clears only the ring node and its side of the
crossing, and the registers keep their values.

Scan
====

The block has 17 scan chains. Chains 0 to 15 run on ``clk_core``, and each
joins two slice chains with a share of the top's flops. Chain 16 runs on
``clk_ring`` and holds the ring domain. Lockup latches sit where a chain
passes from one clock tree to another. Each slice's four chains hold 1,354,
1,354, 1,354 and 1,355 flops. The lengths of the block's chains are to be
measured.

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

The top carries power on an M8 and M9 mesh and is fed from a bump array on a
50 µm pitch for each rail. The static IR-drop limit of 3% per rail is shared
out as 2.5% for the top, from its bumps to the slices' supply pins, and 0.5%
inside each slice. Each SRAM is taken as 2.0 mW at full load, 128 mW for the
64 SRAMs.

Strip revision pins
===================

The strip revision keeps the block's pins as follows:

* west, east and south pins keep their position and layer, and none lies in
  the strip,
* the AXI and state-bus pins lie between y = 95.0 µm and y = 154.5 µm from
  the south edge, inside the spine of both revisions,
* north pins (tile and ring inputs) move 9.0 µm south with the edge and keep
  their order and x position,
* slice pins keep their place on each slice's spine edge.

A pin comparison between the revisions shows no difference on the west, east
and south edges.

Delivery status
===============

The current database reaches placement only. The clock tree, routing,
extraction and sign-off have not been run on either revision, and no
hand-off view of a routed block has been delivered yet. The slice's cell
counts, chain lengths and placed timing are given in the Tobago-SDG
specification, sections 10.7, 11.2 and 16. At placement the strip slice is at
48.3% utilization against the 48% target and misses setup by 16.8 ps at one
endpoint. The top's counts, the block's chain lengths and all routed timing
figures are to be measured.
