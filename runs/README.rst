Runs
====

One row for each run that reached a stage worth recording. WNS, TNS and hold
are at the slow corner (hold also at the fast one), in ps. Overflow is the
global router's count of gcell edges over capacity, DRC the router's final
violation count. Area is the placed or routed cell area. The record of each
run that decided something is in the file named in the last column.

=== ========== ======= ======================= ======= ======== ============== ======== ===== ========= ======================
run level      commit  stage                   WNS     TNS      hold (SS/FF)   overflow DRC   area um2  record
=== ========== ======= ======================= ======= ======== ============== ======== ===== ========= ======================
1   viq_slice  32ff0ae synthesis, 24 entries   (+2)    \-       \-             \-       \-    1,872.1   sizing.rst
2   viq_slice  32ff0ae synthesis, 26 entries   (+2)    \-       \-             \-       \-    2,039.9   sizing.rst
3   viq_top    32ff0ae synthesis               (+8)    \-       \-             \-       \-    2,053.4   sizing.rst
4   viq_slice  4307eb6 placement               +23.5   0        +27.6 / +9.5   18       \-    2,401     slice_placement.rst
5   viq_top    5455dea placement, 36 um spine  -2.6    -4.4     +17.8 / +1.6   2,401    \-    3,201     top_placement.rst
6   viq_slice  b153d7a clock tree              +39.1   0        +14.3 / +10.0  \-       \-    2,431     slice_route.rst
7   viq_slice  b153d7a global route            +27.8   0        \-             4        \-    2,489     slice_route.rst
8   viq_slice  b153d7a sign-off                +38.6   0        +11.3 (FF)     \-       0     2,466     slice_route.rst
9   viq_top    be390e3 global route, A         -24     -493     +17.6 / +10.2  28,696   \-    \-        top_route.rst
10  viq_top    be390e3 detailed route, B       +32.8   0        +14.1 / +10.0  749      0     \-        top_route.rst
11  viq_top    be390e3 sign-off, C             +22     0        -95.8 removal  453      0     \-        top_route.rst
12  viq_top    be390e3 sign-off, D (ECO)       +91     0        +6.0 (FF)      894      0     3,417     top_route.rst
13  viq_slice  ce55d8c sign-off, PASS          +38.6   0        +11.3 (FF)     4        0     2,466     slice_signoff.rst
14  viq_top    8d2a66c sign-off, PASS          +91.0   0        +6.0 (FF)      894      0     3,417     top_signoff.rst
15  viq_top    d9718dc global route, pins      -10.1   -103     +11.5          944      \-    \-        route_overflow.rst
16  viq_top    d9718dc global route, pad 2     -101.7  -3,340   +11.3          1,380    \-    \-        route_overflow.rst
17  viq_top    d9718dc global route, pad 1     -33.3   -967     +11.4          708      \-    \-        route_overflow.rst
18  viq_top    d9718dc global route, stacks    -21.3   -644     +11.7          215      \-    \-        route_overflow.rst
19  viq_top    d9718dc global route, 18 + pad  -57.4   -2,044   +12.1          59       \-    \-        route_overflow.rst
20  viq_top    d9718dc global route, 18 + aim  -16.7   -324     +10.6          141      \-    \-        route_overflow.rst
21  viq_top    d9718dc global route, adopted   -17.5   -355     +10.5          28       \-    \-        route_overflow.rst
22  viq_top    d9718dc global route, row halo  -45.5   -1,416   +10.8          107      \-    \-        route_overflow.rst
23  viq_slice  d9718dc global route, stacks    0       0        +11.4          4        \-    \-        route_overflow.rst
24  viq_slice  d9718dc global route, pin gap   0       0        +11.0          7        \-    \-        route_overflow.rst
25  viq_slice  25e1e58 clean checkout, FAIL    +34.3   0        +11.2 (FF)     4        0     2,501     clean_checkout.rst
25  viq_top    25e1e58 clean checkout, FAIL    +54.6   0        +4.2           54       0     3,625     clean_checkout.rst
26  viq_slice  03fdb55 clean checkout, PASS    +34.3   0        +11.2 (FF)     4        0     2,501     clean_checkout.rst
26  viq_top    03fdb55 clean checkout, PASS    +47.0   0        +2.1 (SS)      39       0     3,660     clean_checkout.rst
30  viq_top    \-      trial, chains by branch +56.5   0        +10.5 (FF)     47       0     \-        top_area.rst
35  viq_top    \-      trial, density 0.42     +53.1   0        +12.3 (FF)     80       0     \-        top_area.rst
40  viq_top    \-      trial, hold ECO         +76.4   0        +12.3 (FF)     92       0     \-        top_area.rst
41  viq_top    \-      trial, delay cells      +81.8   0        +1.5 (FF)      391      0     \-        top_area.rst
44  viq_top    \-      trial, committed        +70.1   0        +10.5 (FF)     391      0     \-        top_area.rst
45  viq_slice  cde1917 clean checkout, PASS    +34.3   0        +11.2 (FF)     4        0     2,501     top_area.rst
45  viq_top    cde1917 clean checkout, record  +70.1   0        +10.5 (FF)     391      0     3,107     top_area.rst
46  viq_slice  79bae7b release 1.1, PASS       +34.3   0        +11.2 (FF)     4        0     2,501     top_area.rst
46  viq_top    79bae7b release 1.1, PASS       +70.1   0        +10.5 (FF)     391      0     3,107     top_area.rst
47  viq_top_r  \-      ECO, working build      +68.1   0        +10.5 (FF)     287      0     3,114     revb_eco.rst
48  viq_slice  65b7aa1 clean checkout, PASS    +34.3   0        +11.2 (FF)     4        0     2,501     revb_eco.rst
48  viq_top    65b7aa1 clean checkout, PASS    +70.1   0        +10.5 (FF)     391      0     3,107     revb_eco.rst
48  viq_top_r  65b7aa1 release 1.2, PASS       +68.1   0        +10.5 (FF)     287      0     3,114     revb_eco.rst
49  viq_slice  65b7aa1 1 GHz census            -129.4  \-       +11.2 (FF)     \-       \-    2,501     census_1g.rst
49  viq_top_r  65b7aa1 1 GHz census            -107.9  \-       +10.5 (FF)     \-       \-    3,114     census_1g.rst
50  slice_1g   \-      sign-off timing, 1:1    +14.7   0        +10.7 (FF)     2        0     \-        grade_1g.rst
51  top_1g     \-      sign-off timing         -14.2   \-       \-             524      0     \-        grade_1g.rst
52  top_1g     \-      global route, 0.32      -62.9   -2,075   -30.7 (est.)   287      \-    \-        grade_1g.rst
53  top_1g     \-      global route, kept      -95.8   -3,488   -47.8 (est.)   208      \-    \-        grade_1g.rst
54  top_1g     \-      sign-off timing, 1.15:1 -9.5    \-       \-             38       0     \-        grade_1g.rst
55  top_1g     \-      sign-off timing, tree   +2.4    0        +10.0 (FF)     43       0     \-        grade_1g.rst
56  top_1g     \-      sign-off timing, 1.19:1 met     0        +1.2 (FF)      21       0     \-        grade_1g.rst
57  slice_1g   673dfdd sign-off, record        +10.6   0        +8.9 (FF)      1        0     2,564     grade_1g.rst
57  top_1g     673dfdd sign-off, record        +4.7    0        +9.8 (FF)      21       0     3,069     grade_1g.rst
58  viq_slice  673dfdd clean checkout, PASS    +34.3   0        +11.2 (FF)     4        0     2,501     grade_1g.rst
58  viq_top    673dfdd clean checkout, PASS    +70.1   0        +10.5 (FF)     391      0     3,107     grade_1g.rst
58  viq_top_r  673dfdd clean checkout, PASS    +68.1   0        +10.5 (FF)     287      0     3,114     grade_1g.rst
58  slice_1g   673dfdd release 1.3, PASS       +10.6   0        +8.9 (FF)      1        0     2,564     grade_1g.rst
58  top_1g     673dfdd release 1.3, PASS       +4.7    0        +9.8 (FF)      21       0     3,069     grade_1g.rst
59  slice_1g   \-      spares, sign-off        +5.4    0        +9.6 (FF)      1        0     2,681     spares_1g.rst
59  top_1g     \-      spares, sign-off        +2.4    0        +10.3 (FF)     15       0     3,122     spares_1g.rst
59  top_1g     \-      trial, 15 ps kept       +15.9   \-       -14.0 (FF)     15       \-    \-        spares_1g.rst
59  top_1g     \-      trial, inputs later     +13.6   \-       +6.4 (FF)      60       \-    \-        spares_1g.rst
60  top_1g_c   \-      revision C, try 1       -130.9  \-       \-             \-       0     3,122     revc_eco.rst
60  top_1g_c   \-      revision C, try 2       -68.7   \-       +10.3 (FF)     \-       0     3,122     revc_eco.rst
60  top_1g_c   \-      revision C, try 3       +2.9    0        +10.3 (FF)     \-       0     3,122     revc_eco.rst
61  top_1g     \-      global route, aim 0.9   \-      \-       \-             62       \-    \-        reset_guard_1g.rst
61  top_1g     \-      global route, 0.40      \-      \-       \-             86       \-    \-        reset_guard_1g.rst
61  top_1g     \-      sign-off, aim 0.85      +6.8    0        +22.0 / +10.0  27       0     3,193     reset_guard_1g.rst
61  top_1g_c   \-      revision C, no buffer   +5.9    0        +11.0 / +1.1   \-       0     3,193     revc_eco.rst
61  top_1g_c   \-      revision C, buffered    +5.9    0        +21.9 / +9.6   \-       0     3,193     revc_eco.rst
62  top_1g_c   62f9537 like base, --release    +5.9    0        +21.9 / +9.6   \-       0     3,193     revc_eco.rst
63  viq_slice  62f9537 release 1.4, PASS       +34.3   0        +11.2 (FF)     4        0     2,501     revc_eco.rst
63  viq_top    62f9537 release 1.4, PASS       +70.0   0        +9.3 (FF)      391      0     3,107     revc_eco.rst
63  viq_top_r  62f9537 release 1.4, PASS       +69.8   0        +8.9 (FF)      287      0     3,114     revc_eco.rst
63  slice_1g   62f9537 release 1.4, PASS       +5.4    0        +9.6 (FF)      1        0     2,681     revc_eco.rst
63  top_1g     62f9537 release 1.4, PASS       +6.8    0        +10.0 (FF)     27       0     3,193     revc_eco.rst
63  top_1g_c   62f9537 release 1.4, PASS       +5.9    0        +9.6 (FF)      \-       0     3,193     revc_eco.rst
64  top_revd   6307980 revision D, sign-off    +69.8   0        +25.1 / +8.9   \-       0     3,115     revd_eco.rst
65  viq_slice  6307980 release 1.5, PASS       +34.3   0        +11.2 (FF)     4        0     2,501     revd_eco.rst
65  viq_top    6307980 release 1.5, PASS       +70.0   0        +9.3 (FF)      391      0     3,107     revd_eco.rst
65  viq_top_r  6307980 release 1.5, PASS       +69.8   0        +8.9 (FF)      287      0     3,114     revd_eco.rst
65  top_revd   6307980 release 1.5, PASS       +69.8   0        +8.9 (FF)      \-       0     3,115     revd_eco.rst
65  slice_1g   6307980 release 1.5, PASS       +5.4    0        +9.6 (FF)      1        0     2,681     revd_eco.rst
65  top_1g     6307980 release 1.5, PASS       +6.8    0        +10.0 (FF)     27       0     3,193     revd_eco.rst
65  top_1g_c   6307980 release 1.5, PASS       +5.9    0        +9.6 (FF)      \-       0     3,193     revd_eco.rst
66  viq_slice  2e115a0 timing, scan_en timed   -34.4   -154     +19.8 / +10.8  \-       \-    \-        scan_enable.rst
66  slice_1g   2e115a0 timing, scan_en timed   -169.4  -99,570  +3.4 / +0.7    \-       \-    \-        scan_enable.rst
67  viq_slice  69a2fe8 timing, scan_en tree    +39.5   0        +28.9 / +8.0   4        0     2,454     scan_enable.rst
67  slice_1g   69a2fe8 timing, scan_en tree    -35.6   -63,720  +12.9 / +5.6   1        0     2,565     scan_enable.rst
68  top_reve   d866de2 first layout, sign-off  +68.8   0        \- / +9.6      \-       0     3,108     reve.rst
68  top_1g_e   d866de2 first layout, sign-off  +4.4    0        \- / +10.2     \-       0     \-        reve.rst
69  viq_slice  c54e4d2 revision E, PASS        +39.5   0        +28.9 / +8.0   3        0     2,432     reve.rst
69  top_reve   c54e4d2 revision E, PASS        +60.5   0        +28.9 / +10.9  102      0     3,075     reve.rst
69  slice_1g   c54e4d2 revision E, PASS        +25.8   0        +28.2 / +9.6   1        0     2,578     reve.rst
69  top_1g_e   c54e4d2 revision E, PASS        +14.6   0        +33.4 / +13.6  8        0     3,112     reve.rst
70  top_1g_e   \-      balance, timing only    +21.9   0        +26.0 / +11.6  \-       \-    \-        boundary_1g.rst
70  top_reve   728f120 sign-off, record        +75.5   0        +22.0 / +11.6  79       0     3,065     boundary_1g.rst
70  top_1g_e   728f120 sign-off, record        +10.9   0        +32.8 / +13.2  5        0     3,128     boundary_1g.rst
71  viq_slice  2476227 clean checkout, PASS    +39.5   0        +28.9 / +8.0   3        0     2,432     boundary_1g.rst
71  top_reve   2476227 clean checkout, PASS    +75.5   0        +22.0 / +11.6  79       0     3,065     boundary_1g.rst
71  slice_1g   2476227 clean checkout, PASS    +25.8   0        +28.2 / +9.6   1        0     2,578     boundary_1g.rst
71  top_1g_e   2476227 clean checkout, PASS    +10.9   0        +32.8 / +13.2  5        0     3,128     boundary_1g.rst
=== ========== ======= ======================= ======= ======== ============== ======== ===== ========= ======================

Runs 66 and 67 are the slices of both grades on the working build, judged
by ``signoff run --only slack,sdc,constrained,clocks,electrical`` alone, run
66 with the constraints that time ``scan_en`` on the release's flow and run
67 with the flow that meets them at 850 MHz.

Run 62 is revision C synthesized again with the grade's recorded operator
choices, signed off with ``--release`` on the working build at 62f9537
(``viq_slice_1g`` and ``viq_top`` too, both PASS). Run 63 is the clean
checkout of 62f9537, built and signed off with ``make signoff
SIGNOFF_FLAGS=--release``: release 1.4. Its overflow figures come from its
own global-route logs (the 1 GHz top's 27 is 22 at the end), but revision
B's 287, which is run 48's route of the final database anew (``make
revb-overflow``), not run in run 63.

Run 61 is the 1 GHz base on the netlist with the register port's reset
guard, laid out and signed off again with revision C made on it, on the
working build at the commits from ad84740 to the one that recorded it
(Vilaine-IQ runs, the register port from power-up). Its global-route rows
are placements tried on copies of the build; the ECO's nine tries are in
that record.

Run 70 is both tops laid out again on the working build with run 69's
slices, for the 1 GHz boundary register skew: first the 1 GHz top with the
slices' clock pins balanced alone, judged by ``signoff run --only timing``,
which failed ``electrical`` on ``scan_mode``'s slew, then both tops with
the ``scan_mode`` repair too, signed off with ``--record``. Run 71 is the
clean checkout of 2476227, built and signed off with ``make signoff
SIGNOFF_FLAGS=--release``: release 1.6. Its layouts are run 70's, the same
DEFs byte for byte.

Runs 68 and 69 are revision E on the working build. Run 68 is its first
layout of both tops on release 1.5's constraints, whose sign-off failed
``crossings`` and ``record`` (its cell area at 1 GHz was not kept). Run 69
is both grades laid out from the sources and scripts of the commits up to
c54e4d2, signed off with ``--record`` and then with ``--release``;
``top_reve`` is ``viq_top_reve`` and ``top_1g_e`` ``viq_top_1g_reve``.

Run 64 is revision D's ECO and its sign-off on the working build, at the
commits from 3ed1d00 to 6307980; its full run passed every check but the
record, whose row it then wrote. Run 65 is the clean checkout of 6307980,
built and signed off with ``make signoff SIGNOFF_FLAGS=--release``: release
1.5. ``top_revd`` is ``viq_top_revd``, whose overflow is not given, since
its ECO routes incrementally and reports none and ``make revd-overflow`` was
not run. The other rows of run 65 equal run 63's, as do their netlists and
final DEFs.

Runs 59 and 60 are the 1 GHz base with spare cells and revision C's ECO on
the working build, at the commits from 6a1b8b3 to 8ca9a27; their records
are Vilaine-IQ runs, spare cells in the 1 GHz base, and revision C. Run 60's
cell area is the base's, since the ECO adds no cell.

Runs 50 to 57 are the 1 GHz grade on the working build, from the scripts
as they stood before the commits from ed80db3 to 673dfdd; run 57's layouts
are those of 673dfdd, whose record they wrote. Their WNS and hold after
global routing (runs 52 and 53) are the flow's figures after the clock tree.

Run 47 is revision B's ECO and its sign-off on the working build, at the
commits from 2394c82 to f0a3c83 with the bench patch not yet committed; it
passed every check but the record. The ECO then left open the outputs whose
loads were gone (c53b9e9), and the record was written from that layout,
whose row this is. Run 48 is the clean
checkout of 65b7aa1: ``make signoff`` built release 1.1 and revision B and
signed off all three configurations. ``viq_top_r`` is ``viq_top_revb``, and
its overflow is that of the final database routed globally anew
(``make revb-overflow``), since the ECO's incremental route reports none.
Runs 27 to 44 are top layouts from the working tree on run 26's slice, made
before their scripts were committed at af78764 and cde1917; the rows give
the five that ``signoff run --only slack,clocks,electrical`` judged, and
``top_area.rst`` lists them all. Runs 15 to 24 are global routes made from the working tree before their
scripts were committed at d9718dc, each with the settings that its record
names. Their WNS of 0 means no failing path, and their hold is the worst
path of the flow's report. Slack in parentheses is synthesis's own estimate of the layout, not a timing
report. Runs 9 to 12 were made from the working tree before their scripts were
committed at be390e3; run 9 and 10 rest on the placed slice's views,
so their figures are estimates. Sign-off rows are ``signoff run`` on the level
with extracted parasitics.
