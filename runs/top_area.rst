Top-level area, power and hold recovery
=======================================

Run 26 signed off both levels, but the top's layout held 29,020 standard
cells against 14,704 synthesized and the 13,000 of the plan, its hold slack
was +2.1 ps, and its global route ended 39 tracks over the reserved
capacity. This record takes the added cells apart by stage and by net, finds
what made each class, and follows the changes through trials 27 to 44 to the
clean-checkout runs of release 1.1.


Where the cells came from
-------------------------

``make top-census`` (``flow/viq_top/cell_census.tcl``) reads each saved
stage of a build and gives every cell the stage in which its name first
appears. Each added cell is followed up its chain of added cells to the net
that synthesis made, and that net is classed by what drives it or what it
finally reaches: a port, a slice pin or the top's own logic. Run 26, from
its build of commit 03fdb55:

======================== ========= ========= ========= ========= ====== ====== ======
class                    placement placement tree      global    routed hold   total
                         (timed)   repair    and after route     ECO    repair
======================== ========= ========= ========= ========= ====== ====== ======
dispatch inputs          556       456       22        0         0      2,195  3,229
write buses to slices    919       84        246       10        0      0      1,259
wakeup broadcast         465       47        36        194       0      4      746
issue outputs            722       61        144       0         0      20     947
completion inputs        54        61        1         0         0      134    250
status and error buses   180       50        259       0         0      0      489
scoreboard query         141       44        109       0         0      201    495
configuration            112       24        7         0         0      0      143
register port            38        8         23        0         0      1      70
scan enable              213       1         10        6         0      17     247
scan chains              88        16        17        4         0      12     137
reset                    6         1         0         0         11     0      18
clock                    0         0         300       0         0      0      300
top's own logic          3,989     33        1,218     36        0      1,214  6,490
dispatch ready, flush    11        0         15        0         0      4      30
total                    7,494     886       2,407     250       11     3,802  14,850
======================== ========= ========= ========= ========= ====== ====== ======

Timed placement added 7,494 cells, 1,189 of them port buffers. Its log
shows why the rest stayed: two trial repairs were kept, for 39.8% more cell
area::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 898.682 um^2 (+32.45%)
    [INFO GPL-0107] Timing-driven: repair_design delta area: 204.732 um^2 (+5.58%)
    [INFO GPL-1013] Total timing-driven delta area: 1103.41 (+39.84%)

They were sized on the platform's wire estimate (32 ohm and 0.17 fF a
micron) while the routed nets ran mostly on M4 to M7. A few nets of the
largest classes, as routed:

==================== ===== ============================================= ==================
net                  loads routed length by layer (um)                   added cells
==================== ===== ============================================= ==================
``disp_op[338]``     1     85: M7 68, M6 5, M2 5, M3 4, M5 2             12 BUFx2
``disp_op[423]``     1     84: M7 70, M2 7, M3 5, M4 1, M6 1             11 BUFx2, 1 BUFx4
write bus net        1     225: M4 135, M2 53, M3 17, M6 11, M5 6, M7 3  10 BUFx2, 1 BUFx3
wakeup net           45    560: M6 259, M4 122, M5 79, M3 45, M7 40      15 repeaters
status net           2     261: M4 159, M2 42, M6 34, M5 14, M3 12       13 buffers
``scan_en``          2,330 4,846, three quarters on M2 to M4             248 buffers
==================== ===== ============================================= ==================

A dispatch input crosses 85 um from its pin to its register and took 11
or 12 cells, most of them hold cells. With the trial repairs dropped
(trial 27), placement repair names the limits that asked for its 3,684
buffers: 1,055 nets over the Liberty slew limit (320 ps, the SDC sets
none), 104 over a capacitance limit and 1,966 wires over the router's
length for a repeater. The broadcast nets end at eight slice pins across
the die, so each needs a tree of seven to nine cells whatever builds it.


Hold
----

``make top-hold-census`` (``flow/viq_top/hold_census.tcl``) takes the hold
cells out of the global-routed database of run 26 again, routes it once
more and lists the worst ends. All twenty at the fast corner are dispatch
inputs: the input launches at the reference register, the register nearest
the mean clock arrival, and is caught by a dispatch register behind the
dispatch root gate and its lane gate, whose branch spans the spine because
the dispatch pins are spread by bit along the north edge.

====== ======================== ============= ============= ==============
slack  input to register        launch (ps)   capture (ps)  capture later
====== ======================== ============= ============= ==============
-85.3  ``disp_op[207]``         276.1         375.6         99.5
-84.7  ``disp_op[203]``         276.1         375.6         99.5
-83.7  ``disp_op[62]``          276.1         373.3         97.2
-83.5  ``disp_op[344]``         276.1         373.0         96.9
-83.1  ``disp_op[195]``         276.1         370.6         94.5
-82.8  ``disp_op[60]``          276.1         373.2         97.1
-82.4  ``disp_op[51]``          276.1         372.0         95.9
-81.9  ``disp_op[59]``          276.1         373.3         97.2
-81.8  ``disp_op[200]``         276.1         371.2         95.1
-80.8  ``disp_op[413]``         276.1         371.4         95.3
-80.0  ``disp_op[338]``         276.1         372.1         96.0
-79.9  ``disp_op[418]``         276.1         372.6         96.5
-79.7  ``disp_op[410]``         276.1         369.6         93.5
-79.6  ``disp_op[339]``         276.1         371.7         95.6
-79.6  ``disp_op[412]``         276.1         369.6         93.5
-79.5  ``disp_op[414]``         276.1         370.1         94.0
-79.0  ``disp_op[197]``         276.1         370.1         94.0
-78.6  ``disp_op[58]``          276.1         371.1         95.0
-78.5  ``disp_op[340]``         276.1         371.4         95.3
-78.3  ``disp_op[194]``         276.1         372.7         96.6
====== ======================== ============= ============= ==============

Each is short by the capture clock's 94 to 100 ps lead over the reference,
less the input's own 20 ps. At the slow corner the same inputs lead the list
at -93.6 to -108.9 ps. Sign-off of run 26 measured the dispatch registers
within 22.7 ps of the mean, so the global-route estimate of that branch was
about 70 ps later than the extracted tree: with placement estimates the same
input met hold by +13.9 ps, and with the global routes it missed by 52 ps.
Hold repair therefore padded every dispatch input with four to six cells
against a need of one. The other 1,600 hold cells sat where the scan chains
stepped between flops of different clock gates, which the placement-order
chains did at almost every step.


Changes and trials
------------------

Trials 27 to 44 were top layouts from the working tree on run 26's slice
views, each to the final DEF, judged by their cell count, the overflow of
the last global route before detailed routing, and, for the candidates, by
``signoff run --only slack,clocks,electrical``. Each layout takes about two
minutes on four threads, so a change was judged on its final database.

===== =========================================================== ====== ===== ======== =============
trial change (cumulative unless said)                             cells  hold  overflow sign-off hold
===== =========================================================== ====== ===== ======== =============
26    release 1.0, reproduced bit for bit                         29,020 3,802 39       +2.1
27    timed placement keeps no trial repairs                      26,299 4,184 172      \-
28    27, delay cells free in the repair after the tree           26,109 3,966 195      \-
29    28, signal estimate of M4 and M5 (not kept)                 26,237 3,466 364      \-
30    28, delay cells in every repair, chains by clock branch     24,391 2,102 47       +10.5
31    30, setup repair spends spare slack                         24,130 1,667 25       \-
32    31, hold margin 7 ps (not kept)                             24,081 1,650 26       \-
33    31, clock gates copied by the tree (not kept)               24,890 2,380 23       \-
34    31, density 0.38                                            23,307 1,019 69       \-
35    31, density 0.42, with the hold ECO of trial 40             22,624 1,055 80       +12.3
36    31, density 0.45                                            22,692 1,284 716      \-
37    34, slice nets kept to M4 to M7 (not kept)                  23,687 1,503 178      \-
38    35, input port buffers BUFx4 (not kept)                     22,621 957   162      \-
39    35, trial repairs kept below 0.2 overflow (not kept)        25,373 1,226 71       \-
40    35, hold repaired only on the routed top                    22,294 789   92       +12.3
41    40, delay cells only in that repair                         21,880 600   391      +1.5
42    41 at density 0.38                                          22,768 907   165      \-
43    41 at density 0.32                                          22,958 807   58       \-
44    41, clk inputs held 10 ps longer in that repair (committed) 21,970 690   391      +10.5
===== =========================================================== ====== ===== ======== =============

What decided each step:

- Timed placement still weights nets by slack but keeps none of its trial
  repairs (``GPL_KEEP_OVERFLOW = 0``). Placement repair and the repair after
  the tree then add what the placed design needs: 2,700 fewer cells.
- The scan chains now keep the flops of each clock gate together and turn
  at each branch (``scan_stitch.tcl``). Hold cells ending at scan inputs fell
  from 838 (trial 28) to 104 (trial 30), since a shift now steps between
  flops of one branch.
- At density 0.32 the top's 2,800 um2 of logic spread over two thirds of
  the spine. At 0.42 it gathers at the middle, about 1,000 cells fewer. At
  0.45 the overflow grew to 716 tracks for no further gain.
- Hold is mended on the routed top from extracted wires
  (``eco_hold.tcl``), and the earlier repairs take only misses beyond
  100 ps. Its figure matched sign-off's to 0.1 ps in trials 35 and 40. In
  trial 41 sign-off took another reference register, one whose clock came
  9 ps earlier at the fast corner, and read +1.5 ps where the stage read
  +10.5 ps. The stage now loads the typical corner beside slow and fast, as
  sign-off does, and holds the clk inputs 10 ps longer, which took 90 more
  delay cells and gave +10.5 ps at sign-off.
- Delay cells (HB*xp67) are freed only in that stage. Freed in every
  repair, placement repair took them as repeaters, and trial 40 held 414
  more cells than trial 41.

Judged and not taken: layer-aware estimates and slice nets held to M4 to M7
(more buffers, and 178 to 426 tracks of overflow); copied clock gates; a
larger port buffer, which repair buffered again all the same; keeping
the later trial repair; re-balancing the tree on the global routes
(24,358 cells, no gain); a budget re-taken on the global routes (24,649);
and built trees for the wakeup broadcast, since the repair's trees hold 8.6
cells a net against seven for a designed tree. The setup margin was left at
5 ps: at -15 ps the count moved by 60 cells.


Run 45: clean checkout of the changes
-------------------------------------

A clean clone at cde1917 ran ``make signoff`` from an empty build folder.
The top's layout equalled trial 44 byte for byte, and the slice's equalled
run 26's, since no input of the slice changed. Both sign-off runs passed
every check but the top's record, whose figures had moved by design::

    SIGNOFF PASS viq_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL viq_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults

Every project script passed on those runs. The added cells of the top, by
``make top-census`` on run 45's build, against run 26:

======================== ====== ====== ==========================================
class                    run 26 run 45 run 45 by stage
======================== ====== ====== ==========================================
dispatch inputs          3,229  1,121  399 ports, 401 placement, 22 tree, 299 hold
write buses to slices    1,259  569    377 placement, 189 after the tree
wakeup broadcast         746    648    383 placement, 84 tree, 181 global route
issue outputs            947    770    584 ports, 186 repairs
completion inputs        250    261    81 ports and placement, 180 hold
status and error buses   489    248
scoreboard query         495    210
configuration            143    109
register port            70     77
scan enable              247    213
scan chains              137    99
reset                    18     18
clock                    300    233
top's own logic          6,490  2,739  992 placement, 1,278 tree, 299 route, 170 hold
dispatch ready, flush    30     10
total                    14,850 7,325  hold cells 3,802 -> 690
======================== ====== ====== ==========================================

================================= ============ ============ ==========================
figure                            run 26       run 45       source
================================= ============ ============ ==========================
top cells placed and routed       29,020       21,970       sign-off ``size``
top cell area                     3,660 um2    3,107 um2    sign-off ``size``
top wire length                   549,437 um   433,057 um   sign-off ``routing``
top vias                          375,792      321,024      sign-off ``routing``
setup slack, SS                   +47.0 ps     +70.1 ps     sign-off ``slack``
hold slack, FF                    +2.1 ps      +10.5 ps     sign-off ``slack``
hold slack, SS                    \-           +24.9 ps     sign-off ``slack``
clock skew                        43.6 ps      30.5 ps      sign-off ``clocks``
port skew                         22.7 ps      14.7 ps      sign-off ``clocks``
boundary skew, SS / FF            21.8 / 24.7  27.9 / 19.6  ``scripts/port_clock.sh``
flat timing, worst hold           +2.6 ps      +10.5 ps     ``scripts/flat_timing.sh``
overflow before detailed routing  39           391          global route
top power, workload (sign-off)    36.82 mW     34.97 mW     sign-off ``power``
top's own power, full load        13.388 mW    11.238 mW    ``scripts/power_ratio.sh``
both levels, full load            41.627 mW    39.479 mW    ``scripts/power_ratio.sh``
idle / partial ratio              5.98 / 28.91 5.72 / 28.56 ``scripts/power_ratio.sh``
SLVT share, top                   10.91%       6.00%        ``scripts/vt_share.sh``
IR drop at full load, top         0.716%       0.81%        sign-off ``ir``
IR drop at 1.25x, combined        1.34%        1.47%        ``scripts/ir_map.sh``
================================= ============ ============ ==========================

The top's own power at full load fell by 16.1% and the block's by 5.2%.
The power script's groups give the top's clock 2.131 mW against 2.407,
its registers 2.887 against 2.461 and its logic 6.194 against 8.467 mW:
the buffers and delay cells that left took most of the logic's share. The
registers draw more because setup repair sized more of them up to drive
their long nets instead of buffering them. The drop grew because the
logic gathers at the spine's middle, under fewer straps than before,
and stays within its share of the budget.


The dispatch root gate at idle
------------------------------

``scripts/gate_power.tcl`` loads a power session as ``power_ratio.tcl``
does and sums the power of the clock branch below one root gate: the gate,
every buffer and inverter down to the next clock gates or registers, and the
clock pins of those (by halving their activity, since the library gives a
cell's internal power as a whole). On run 26's netlists and idle activity
the branch below ``u_d0_gate`` drew 0.197 mW: 25 buffers and inverters
0.158 mW, the gate 0.017 mW and the clock pins of its 30 lane gates
0.022 mW. That is 9.4% of the top's idle power (2.102 mW) and 0.47% of
full-load power, so idle would be 5.50% instead of 5.98% of full load with
the branch stopped. The closed ``u_write_gate`` and ``u_board_gate``
branches draw about 0.001 mW each. On run 45's netlists and idle activity
the branch draws 0.204 mW (27 buffers and inverters 0.183 mW, the gate
0.003 mW, the lane gates' clock pins 0.018 mW), 10.9% of the top's idle
power (1.872 mW) and 0.52% of full-load power, so idle would be 5.20%
instead of 5.72%.

The gate's enable is ``disp_ready[0]``, a register, which is high whenever
the queue has room. Closing it at idle needs the valid of a transfer,
which is the ``disp_valid`` port, 530 ps into the cycle, against the
plan's rule that root-gate enables come straight from registers; a
registered valid would open the gate a cycle late and lose the first group
after idle. Against the 15% budget the saving is not worth an exception to
that rule or a change of the port's timing, so the RTL is unchanged and the
gate stays open at idle.


Run 46: release 1.1
-------------------

A clean clone of 79bae7b, which holds run 45's record, ran ``make signoff``
from an empty build folder. Both layouts equalled run 45's byte for byte,
and both levels passed with the record compared::

    SIGNOFF PASS viq_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS viq_top: 31 passed; not applicable: frozen, antenna, faults

``signoff run --release`` then passed on each level in that build, each
with its own output folder. The project's scripts ran in the same
``make signoff`` and passed, with the figures of run 45 above.
