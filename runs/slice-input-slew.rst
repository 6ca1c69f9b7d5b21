=====================================================================================
Run slice-input-slew: the flat setup gap at the slices' inputs taken to its cause
=====================================================================================

An analysis on the routed layouts of runs top-base4 and strip-top, and a
view written from run strip-slice's routed slice; no layout was built. It
decided the views' input transition limit of commit ``e60a805`` (in main
since release 1.0, not yet run at the top).

The path
--------

The strip top's worst setup path, the parser's ``grp_data[303]`` into slice
7, as the top's sign-off read it with the slice's slow view (run strip-top,
``timing/func/SS/setup.rpt``)::

     4   60.2671    0.1188    0.1548    1.1918 ^ place17862/Y (BUFx6f_ASAP7_75t_L)
                    0.3787    0.1213    1.3130 ^ u_slice7/grp_data[303] (sdg_slice)
                              0.1315    1.2914   library setup time
                                       -0.0217   slack (VIOLATED)

and flat (``scripts/flat_timing.py --revision strip``, func, slow)::

     1    1.1   27.7  210.6 1402.4 ^ u_slice7/hold8658/Y (BUFx2_ASAP7_75t_R)
     4    2.4   19.6   29.4 1431.8 ^ u_slice7/input746/Y (BUFx2_ASAP7_75t_L)
     1    1.5   24.9   37.1 1468.9 ^ u_slice7/_25569_/Y (OA21x2_ASAP7_75t_R)
                      485.4 1423.4   clock network delay (propagated)
                            -101.1   slack (VIOLATED)

The capture clock is the same in both (251.9 ps at the slice's pin and
233.5 ps inside it, 485.4 ps in all). The difference, 79.5 ps, lies in the
cells behind the pin: the view's setup constraint, -131.5 ps, was read at
zero transition, while the pin sees 379 ps.

How many pins
-------------

Flat timing with the pin transition check of commit ``3c0facf`` (two
threads, 7 min 28 s and about 8 min a revision, at most 3.7 GB a session)::

  base  (top-base4)  func slow slew  403 pins over their Liberty limit, 403 inside the slices, worst u_slice7/input865/A 644.1 ps
                     func fast slew  291 pins, worst 625.7 ps
  strip (strip-top)  func slow slew  388 pins over their Liberty limit, 385 inside the slices, worst u_slice6/hold5677/A 595.3 ps
                     func fast slew  224 pins

The top's sign-off reads transition limits from Liberty, and the view gave
its inputs none, so it judged none of these pins.

The view at a limit
-------------------

``flow/common/write_views.tcl`` of commit ``e60a805`` on run strip-slice's
routed slice, slow corner, ``VIEW_INPUT_SLEW=150``, written to a scratch
file in 30 s::

  write_views: 529 data inputs limited to 150 ps, 529 hold constraints read at zero transition

Against the view of run strip-slice, the 529 inputs' setup constraints grew
by 23.1 to 39.9 ps (median 39.5 ps; ``grp_data[303]`` from -131.5 to -93.4
ps), and their hold constraints are unchanged. A CI dry run with the change
passed 10 of 10; its placed views carry the limit on all 529 inputs.

Verdict: the cause of the flat setup gap is the views' missing input
transition limit; the fix is in main, and the first top on it is still to
be built. Run release-1.0 read the same classes on its layouts (403 and
366 pins).
