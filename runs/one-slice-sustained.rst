======================================================================
Run one-slice-sustained: replay of 128 changes in one slice, sustained
======================================================================

The ``one_slice`` run of the testbench opens its measured window with the
pipeline empty. Each draw of the worst arrangement (24 unchanged groups of
slices 1 to 7, then slice 0's eight 16-change groups in a row) takes 32
cycles of group beats when it follows an empty pipeline and 50 when it
follows another such draw, so a window that counts its first draw mixes one
lone draw with the sustained rate: 16 draws gave (32 + 15 x 50) / 16 = 48.88
(run one-slice-probe). The testbench's measure operation now takes a number
of draws to leave out at the start of the window. A group beat belongs to
the draw whose record header beat was taken last, since the R channel keeps
the records in order; the left-out draws' group cycles are printed apart.
``one_slice`` leaves out its window's first draw.

Bench
-----

The sign-off bench check on the RTL of commit ``7717daa``, with this
commit's testbench and cases (``--only lock,design,bench``), prints::

  bench_one_slice_replay_cycles=50 bench_one_slice_port_cycles_per_draw=51 bench_one_slice_first_draw_cycles=32

and the workload's figures are unchanged (32.00 replay cycles, 33.09 port
cycles per draw, a latency of 12).

Places
------

Three arrangements were measured in sustained replay with a scratch variant
of the case generator in a copy of the tree, which is not committed. It
visits groups 0 to 255 once, in eight full draws, and then measures tiles of
eight draws with the window's first draw left out. Place i of a draw holds
group 8i when it is one of slice 0's, with 16 changes, and group 8i + 1 +
(i mod 7) otherwise, unchanged::

  def groups_for(places):
      return [8 * i + (0 if i in places else 1 + i % 7) for i in range(32)]

  def one_draw():
      if MODE == "row":      places = set(range(24, 32))
      elif MODE == "fourth": places = set(range(3, 32, 4))
      else:                  places = set(rng.sample(range(32), 8))  # random.Random(99)
      return case.draw({g: (16 if g % 8 == 0 else 0) for g in groups_for(places)})

================================  ==========================  =====================  ============  ==================
Places of slice 0's eight groups  Draws measured (tiles)      one_slice_replay       port cycles   first draw cycles
================================  ==========================  =====================  ============  ==================
last eight, in a row              15 (2), 63 (8)              50.00, 50.00           51.00, 51.10  32
every fourth place                15 (2)                      32.00                  33.00         32
random, drawn for each draw       15 (2), 63 (8)              35.47, 35.21           36.47, 36.38  36
================================  ==========================  =====================  ============  ==================

The row arrangement gives 50.00 over both windows, as ``one_slice`` does
with its own groups. The random figure moves with the draws drawn; the
longer window's 35.21 is the one given in the documents.

Outcome
-------

The top's goal ``bench_one_slice_replay_cycles`` (at most 32) is missed at
50.00 in sustained replay and stays in ``signoff/pending`` with that figure.

Sign-off
--------

Every level's full sign-off was run on run repair-layout's build (the
layout of commit ``7717daa``), each with its own output folder. The runs
with ``--record`` at commit ``3a73ad6`` renewed only the one-slice bench
figures in ``runs/signoff.csv``: 50 replay cycles, 51 port cycles per draw
and 32 for the first draw, in place of 48.88 and 49.88. The runs without it
at commit ``da8b6f9``, which carries that file, read::

  SIGNOFF PASS sdg_slice-strip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sdg_slice-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN sdg_top-base (not signed off): 27 passed; open: slack, clocks, goals; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF OPEN sdg_top-strip (not signed off): 26 passed; open: slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults

Each top's goals check reads::

  fail bench_one_slice_replay_cycles: 50 (at most 32) [open: ...]

The other figures and failing items equal run repair-layout's (base setup
-46.8 ps, hold -5.0 ps; strip setup -37.6 ps, hold -7.4 ps and 3 slew pins
of ``test_mode``), and the record check passes: 22 items at each slice
and 23 at each top.
