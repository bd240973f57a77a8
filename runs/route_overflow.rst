Global-route overflow at both levels
====================================

Run 14 left 894 tracks of the top and 4 gcell edges of the slice over the
router's reserved capacity before detailed routing. Runs 15 to 24 looked for
the cause at global route. Each started from the synthesized netlist, made
from the working tree with the settings that its row names, before the
adopted ones were committed at d9718dc.

Where the edges are
-------------------

The congestion report of run 14 holds 544 edges, every one horizontal, on
M2 (239 tracks), M4 (320) and M6 (337) in the spine, 661 of the 896 tracks
between x = 60 and 80 um. No edge was on M7, so the dispatch pins over the
two middle columns crowded nothing. The spine's cells there were no denser
than elsewhere, but that placement had put the scoreboard (x = 0 to 120 um)
there, and each position along the spine is crossed by 1,000 to 1,500 nets.

Run 15 moved the issue ports straight below their slices' issue pins and
spread the dispatch ports over the whole north edge (the issue wires had
turned along the south edge and in the spine, 35 tracks at x = 20 to 40 um,
y < 10 um). The south edge cleared, but the total rose to 944 tracks: the
placement put the scoreboard at x = 200 to 300 um, and the overflow moved
with it to x = 180 to 220 um.

The x positions of the edges gave the cause. In runs 14 and 15, 877 of 896
and all 1,023 tracks over lay in the gcells under an M7 strap pair (the
straps repeat every 5.4 um). Every rail of the spine reaches the M7 straps
through a stack of vias, one every 0.54 um of each strap, and each stack
lands on M4 and M6. Off the routing tracks those landings took more of the
horizontal tracks that every wire along the spine must cross at each strap.

Runs
----

Top runs are at global route after its repair, with the routed slice of
run 13. WNS and TNS are the flow's estimate at the slow corner from global
routes, and hold is the worst path in the flow's report, in ps.

=== ========= ================================================== ========= ============ ======= ======= ======
run level     change                                             overflow  wire (um)    WNS     TNS     hold
=== ========= ================================================== ========= ============ ======= ======= ======
14  viq_top   as signed off (before)                             894       554,419      -67.8   -1,509  +12.1
15  viq_top   issue ports below the slices, dispatch spread      944       550,747      -10.1   -103    +11.5
16  viq_top   15, cells padded by 2 sites (1 in detailed         1,380     643,793      -101.7  -3,340  +11.3
              placement)
17  viq_top   15, cells padded by 1 site                         708       619,637      -33.3   -967    +11.4
18  viq_top   15, stacks' landings on the tracks                 215       546,029      -21.3   -644    +11.7
19  viq_top   18, cells padded by 1 site                         59        617,233      -57.4   -2,044  +12.1
20  viq_top   18, routability aim 0.9                            141       558,184      -16.7   -324    +10.6
21  viq_top   18, routability aim 0.9, cells padded by 1 site    28        627,521      -17.5   -355    +10.5
22  viq_top   21, rows 2.16 um clear of the slices               107       637,816      -45.5   -1,416  +10.8
23  viq_slice stacks' landings on the tracks                     4         162,084      0       0       +11.4
24  viq_slice 23, no pin below the keep-out                      7         162,951      0       0       +11.0
=== ========= ================================================== ========= ============ ======= ======= ======

Run 18 cut the top's overflow by three quarters at once, at the strap
columns everywhere. The 215 tracks left lay at x = 180 to 220 um, where the
spine's upper rows carry the dispatch wires down from the north edge and
the horizontal traffic is highest. Padding alone (runs 16, 17) lengthened the
wires by an eighth and cost setup. After the stacks, a routability aim of 0.9
(run 20) lets the placer's own congestion estimate leave room for its error,
and with a site of padding (run 21) the overflow fell to 28 tracks on 28
edges, each one track over, all with free tracks. Run 21 is the flow as
committed. Its wires are 15% longer than run 18's, and its setup estimate
stays within 4 ps. Keeping the rows further from the slices' pin edges (run
22) did not help and is left out.

The slice's edges in run 14 lay at an M5 strap (x = 29.1 um). With the
stacks on the tracks (run 23) that edge cleared, and 4 edges remain, two at
each south corner of the keep-out (x = 14.8 and 25.1 um, y = 27.4 um). The
gcells there are partly covered by the keep-out, so they hold 13 or 14
vertical tracks against 21 or 22, and every wire from the south edge to the
logic north of the keep-out passes beside it. Placing no pin below the
keep-out (run 24) moved the wakeup pins to its sides and made the corners
worse, so the pin plan stays.

Open
----

Neither level reaches zero overflow against the reserved capacity before
detailed routing: the top keeps 28 tracks (run 21) and the slice 4 (run 23),
each edge with free tracks. The clean-checkout runs that follow give the
figures of the committed flow.

Flow constraints
----------------

The flow's functional constraints now hold ``scan_mode`` at 0, as the
sign-off ones do, so its static paths into the ``reg_clk`` domain no longer
meet the 1,176 ps bound between the clocks. The buffers on the ``scan_mode``
net fell from 9 in run 14's final layout to 2 in run 21 at global route and
3 in run 26's final layout. ``scan_en`` stays free in the flow, so that the
shift paths still get hold repair.
