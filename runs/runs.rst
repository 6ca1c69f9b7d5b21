=========
Run table
=========

Each row is one run that decided something. Stage is the last stage reached.
WNS and TNS are setup at the slow corner. Hold is at the slow corner for the
slice and the fast corner for the top on a placed database with ideal clocks,
and the worst of both corners after the clock tree. Placed rows read the
placed database, routed rows the sign-off command's extraction. Overflow is the
placer's estimate for a placed slice and global routing otherwise.
A DRC figure followed by (n) counts the detailed router's violations after
its pass n, and "left" those at a stopped route. Runs top-trunk, top-trunk-eco and top-slew30-eco have no sign-off run: their WNS,
TNS and hold are the flow's final report, as are those of the top in run
clean-base; its slice row is the sign-off run's. The rows of runs clean-base2,
slice-slew30, top-slew30, clean-base3, strip-slice, strip-top, top-base4 and
release-1.0, gather-skew2 and repair-layout are the sign-off runs'; the cell areas of run release-1.0 are
the sign-off command's ``cell_area_um2``. Runs slice-input-slew and skew-probe built no
layout: they read those of runs top-base4 and strip-top, and of run release-1.0.
Run one-slice-probe ran the bench on the RTL alone; run one-slice-sustained
ran it too, then the full sign-off on run repair-layout's layouts, whose
figures it moved only in the bench.
The rows of run gather-skew are its global-route repair's figures after
hold repair, before the global routes' update, which broke them (setup
-6,585.1 ps on the base top); its strip top stopped before the update.
The ECO's global route of run top-trunk-eco2 allowed congestion without
counting it, and its full detailed route cleared it. The DRC of runs top-route-hb,
top-port-hold and top-trunk-eco2 is the sign-off check's, on the 328 windows it sampled of the
die's 1,638; their cell area is the top's own cells. A cell area marked
"flow" is the flow's final report's, taps included. The WNS of run
slice-hold-hb1 is the flow's final report's; run slice-hb1-m35's figures are
its sign-off run's, without the locked limits. The top's rows before
routing read the flow's own reports.
Each run has a record of the same name in this folder.

=================== =========  ========  ==========  ========  ========  =========  ======================  ==========  ===============
Run                 Level      Revision  Stage       WNS (ps)  TNS (ps)  Hold (ps)  Overflow                DRC         Cell area (um2)
=================== =========  ========  ==========  ========  ========  =========  ======================  ==========  ===============
slice-place-base    sdg_slice  base      placement   +0.2      0         +15.1      901 tiles (2.28%)       not run     4,062
slice-place-strip   sdg_slice  strip     placement   -16.8     -16.8     +14.2      892 tiles (2.38%)       not run     4,062
top-place-base      sdg_top    base      placement   -13.6     -21.9     +9.7       0 (early global route)  not run     7,390
top-place-strip     sdg_top    strip     placement   +4.8      0         +9.6       0 (early global route)  not run     7,420
slice-cts-trial     sdg_slice  base      routing     -114.7    -529.5    repaired   0                       not run     not measured
slice-route-base    sdg_slice  base      GDS         +7.6      0         +3.8       0                       clean       4,349
top-cts-base        sdg_top    base      global rt.  -114      not read  -82.5      not final               not run     7,341 placed
slice-route-freeze  sdg_slice  base      GDS         +4.7      0         +2.9       0                       clean       4,331
strip-place-freeze  sdg_slice  strip     placement   +43.6     0         +40.5      not read                not run     4,060
top-route-base      sdg_top    base      detail rt.  not read  not read  -121       0                       not run     7,302 placed
top-cts-d20         sdg_top    base      clock tree  not read  not read  -52.7      not run                 not run     7,302 placed
top-final-base      sdg_top    base      detail rt.  not read  not read  -52.7      0 (5% reduction)        6,249 left  7,302 placed
top-grt-hb          sdg_top    base      global rt.  -217.3    -100,798  -76.9      0                       27,504 (1)  7,302 placed
top-route-hb        sdg_top    base      GDS         -269.4    -127,500  -34.3      0                       clean       8,116
top-port-hold       sdg_top    base      GDS         -222.0    -76,360   -30.8      0                       clean       8,346
top-trunk           sdg_top    base      GDS         -104.3    -11,053   -23.5      0                       0 (5)       7,525 placed
slice-route-grid    sdg_slice  base      GDS         +25.8     0         -1.7       0                       clean       4,344
top-trunk-eco       sdg_top    base      GDS         -286.7    -8,168    -11.8      0                       0 (11)      8,777 flow
slice-route-edge    sdg_slice  base      GDS         +16.7     0         +9.6       0                       clean       4,458
top-trunk-eco2      sdg_top    base      GDS         -46.3     -682      -17.8      not counted (GRT-0115)  clean       8,750 flow
clean-base (slice)  sdg_slice  base      GDS         +15.3     0         +9.4       0                       clean       4,450
clean-base (top)    sdg_top    base      global rt.  -78.1     -1,730    -37.5      0                       stopped     not read
clean-base2 (slice) sdg_slice  base      GDS         +14.5     0         +9.4       0                       clean       4,453
clean-base2 (top)   sdg_top    base      GDS         -13.1     -116      -25.7      0 (before repair)       clean       8,208
slice-slew30        sdg_slice  base      GDS         +14.1     0         +9.3       0                       clean       4,455
latch-root          sdg_top    base      clock tree  not read  not read  not read   not run                 not run     not read
top-slew30          sdg_top    base      GDS         -19.6     -140      -23.1      0 (before repair)       clean       8,218
leaf-balance        sdg_top    base      clock tree  not read  not read  not read   not run                 not run     not read
top-slew30-eco      sdg_top    base      GDS         -15.4     -149      -13.6      not counted (ECO)       clean (7)   8,537 flow
clean-base3 (slice) sdg_slice  base      GDS         +14.1     0         +9.3       0                       clean       4,455
clean-base3 (top)   sdg_top    base      GDS         -40.6     -295      -16.1      0 (before repair)       clean       8,175
leaf-split          sdg_top    base      clock tree  not read  not read  not read   not run                 not run     not read
cts-size10          sdg_top    base      clock tree  -9.8      not read  +2.7       not run                 not run     not read
strip-slice         sdg_slice  strip     GDS         +17.2     0         +8.2       0                       clean       4,589
strip-top           sdg_top    strip     GDS         -21.7     -118      -15.5      0 (before repair)       clean       8,462
top-base4           sdg_top    base      GDS         -19.5     -77       -22.5      0 (before repair)       clean       8,270
slice-hold-hb1      sdg_slice  strip     GDS         +13.6     0         not read   not read                clean       4,518
strip-halo-fp       sdg_top    both      floorplan   not run   not run   not run    not run                 not run     not read
release-1.0 (slice) sdg_slice  base      GDS         +14.1     0         +9.3       0                       clean       4,455
release-1.0 (slice) sdg_slice  strip     GDS         +17.2     0         +8.2       0                       clean       4,500
release-1.0 (top)   sdg_top    base      GDS         -19.5     -77       -22.5      0 (before repair)       clean       8,270
release-1.0 (top)   sdg_top    strip     GDS         -34.4     -488      -2.7       0 (before repair)       clean       8,253
slice-input-slew    sdg_top    both      analysis    not run   not run   not run    not run                 not run     not read
skew-probe          sdg_top    both      analysis    not run   not run   not run    not run                 not run     not read
gather-skew         sdg_top    base      global rt.  -35.8     -700      -25.4      GRT-0115 at the update  not run     not read
gather-skew         sdg_top    strip     global rt.  -24.6     -600      -11.4      not updated             not run     not read
slice-hb1-m35       sdg_slice  strip     GDS         +4.7      0         +5.6       not read                clean       4,441
gather-skew2        sdg_top    base      GDS         -45.3     -1,403    -26.7      0 (before repair)       clean       8,684
gather-skew2        sdg_top    strip     GDS         -43.9     -1,082    -16.6      0 (before repair)       clean       8,644
one-slice-probe     sdg_top    both      bench       not run   not run   not run    not run                 not run     not read
repair-layout       sdg_slice  base      GDS         +14.1     0         +9.3       0                       clean       4,455
repair-layout       sdg_slice  strip     GDS         +17.2     0         +8.2       0                       clean       4,500
repair-layout       sdg_top    base      GDS         -46.8     -734      -5.0       0 (before repair)       clean       8,935
repair-layout       sdg_top    strip     GDS         -37.6     -340      -7.4       0 (before repair)       clean       8,660
one-slice-sustained sdg_top    both      bench       not run   not run   not run    not run                 not run     not read
=================== =========  ========  ==========  ========  ========  =========  ======================  ==========  ===============
