=================================================================
Run one-slice-probe: replay of 128 changes in one slice, by place
=================================================================

Three arrangements of a 32-group draw whose 128 changes all fall in slice 0,
on the RTL of commit ``9eed51b`` in the sign-off bench check
(``--only lock,design,bench``), 16 measured draws each (two tiles of eight)
after every group was visited once. The first is the ``one_slice`` run as
committed. The other two were scratch variants of that run's measured
window in a clone and are not committed: slice 0's eight 16-change groups
took the places given, and the other 24 places held unchanged groups of
slices 1 to 7, in ascending group order.

Figures
-------

================================================  =====================  ==================
Places of slice 0's eight 16-change groups        one_slice_replay       port cycles
================================================  =====================  ==================
last eight, in a row (``one_slice``)              48.88                  49.88
random, drawn for each draw                       37.75                  not read
every fourth place                                32.00                  not read
================================================  =====================  ==================

The workload's figures in the same runs stayed at 32.00 replay cycles and
33.09 port cycles per draw.

Cause
-----

A slice drains four entries a cycle into its 32-entry buffer, and its hold
stops the shared broadcast (specification, Exact-count hold and input
skid). Eight 16-change groups to one slice take 32 cycles to drain, so a run
of them holds the broadcast and the groups behind it wait. With one such
group at every fourth place the drain keeps pace with the broadcast.

Outcome
-------

The top's goal ``bench_one_slice_replay_cycles`` (at most 32) is missed,
48.88 in the worst arrangement, and stands in ``signoff/pending``. Meeting it
for every arrangement needs a slice input that takes a 16-change group
every cycle for eight cycles (a buffer of about 96 more entries per slice,
or a broadcast that lets the other slices run ahead); no such change was
made.
