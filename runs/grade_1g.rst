1 GHz grade
===========

The 1 GHz grade is revision B hardened anew at both levels for a 1.000 ns
``clk`` (Vilaine-IQ plan, Speed grade 1 GHz). This record follows it from
the census of release 1.2 (Vilaine-IQ runs, 1 GHz census, run 49) to the
clean-checkout run of release 1.3. Runs 50 to 57 were made on the working
build from the scripts as they stood before each commit named in the table
of runs; run 58 is the clean checkout.


Synthesis at 1 ns
-----------------

Both levels were synthesized from revision B's patched copy with the
grade's constraints and the same three threshold voltages as at 850 MHz.
Synthesis alone took little area: the slice grew by 0.3%, and the top's
netlist came out smaller than revision B's.

=============================== ============ ============ ============ ============
figure                          slice 850    slice 1 GHz  top, rev. B  top 1 GHz
=============================== ============ ============ ============ ============
cells                           13,772       13,887       14,934       14,856
cell area (um2)                 2,039.9      2,046.8      2,072.0      2,069.6
SLVT cells                      6.4%         10.8%        1.1%         2.4%
slack by synthesis's estimate   +2 ps        -12 ps       +4 ps        +2 ps
=============================== ============ ============ ============ ============

The top's netlist is the same at four and at eight threads.


The slice
---------

The first layout kept release 1.2's square shape, with the outline taken
from the grade's synthesis at 52% (65.988 x 66.150 um, run 50). At
placement its worst path was ``cfg_wd_count`` into ``err_rob`` (-66.8 ps
on the placement estimate), the watchdog's compare at its 500 ps budget,
not the loop. Repair after the tree and at the global route closed it, and
sign-off gave +14.7 ps setup and +10.7 ps hold. The census's means for the
loop (a placed cluster, SLVT on the loop alone) were not needed: timed
placement and repair at 1.000 ns put the loop's cells close together and
on SLVT where they were short.

The slice was then drawn wider for the top's sake (below), at 1.15 and at
1.19 times as wide as high. The timing did not move by more than the
difference between runs.

========================= ============== ============== ==============
slice                     run 50         run 54         run 56
========================= ============== ============== ==============
core width / height       1.00           1.15           1.19
die (um)                  65.988 x       70.632 x       71.874 x
                          66.150         61.830         60.750
setup after the tree      +6.0 ps        -2.8 ps        +10.1 ps
view, setup at SS         +15.7 ps       +22.2 ps       +13.7 ps
global-route overflow     2              1              1
sign-off setup, hold      +14.7, +10.7   \-             +10.6, +8.9
========================= ============== ============== ==============

The select loop into the ready bits, before and after, at SS:

=================================== ========================= =========================
figure                              census, release 1.2       run 57
=================================== ========================= =========================
worst path into a ready bit         -91.8 ps                  +93.5 ps
logic cells on it                   20                        20
SLVT, LVT, RVT                      1, 7, 12                  14, 5, 1 (both flops SLVT)
repeaters                           3, 152 ps                 4, 129 ps
=================================== ========================= =========================

Run 57's loop path, from the sign-off run's own session::

    ready[51]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)    49.1   304.8
    _15700_/Y (OR4x2_ASAP7_75t_SL)                   32.9   369.6   request
    _16417_/Y (AO32x1_ASAP7_75t_L)                   52.1   445.8   age matrix
    _16423_/Y (OR5x1_ASAP7_75t_SL)                   53.1   541.1
    _22514_/Y (OR3x2_ASAP7_75t_SL)                   61.5   634.1   grant
    _22555_/Y (OA332x1_ASAP7_75t_L)                  83.4   717.5   tag mux
    rebuffer2059/Y (INVx3_ASAP7_75t_SL)              44.6   842.6   tag to the compares
    _23302_/Y (AO32x1_ASAP7_75t_L)                   55.4   898.0   compare
    _23311_/Y (OR5x1_ASAP7_75t_SL)                   51.4  1035.0
    remap3414/Y (AOI22x1_ASAP7_75t_SL)               16.1  1082.3   ready update
    data required time                                     1175.9
    slack (MET)                                              93.5

The slice's worst path at sign-off is now ``cfg_wd_count[2]`` into
``err_rob[3]`` (+10.6 ps), the watchdog's compare at its 500 ps budget.
SLVT is 27.15% of the slice's cells (``scripts/vt_share.sh``), under the
32% share.


The top
-------

The top keeps revision B's outline and places every pin where revision B's
routed top has it (``flow/viq_top/pins_kept.tcl``). The slices fill release
1.2's outer columns and rows, so a change of their shape goes into the
channels and the spine.

========= ======================================================== ========= ========= ============ ================
run       change                                                   setup     overflow  sign-off     result
                                                                   after the           setup, hold
                                                                   tree
========= ======================================================== ========= ========= ============ ================
51        square slice, density 0.42 as release 1.2                -47.9     524       -14.2, \-    overflow
52        density 0.32                                             -62.9     287       \-           overflow
53        density 0.32, placement keeps its repairs (release 1.0)  -95.8     208       \-           overflow, cells
54        slice 1.15:1, spine 44.3 um                              -37.7     38        -9.5, \-     completion port
55        and a tree of strong buffers only                        -39.9     43        +2.4, +10.0  overflow 43
56        slice 1.19:1, spine 46.4 um                              -49.3     21        met, +1.2    hold at FF
57        and a second hold round from extracted wires             -49.3     21        +4.7, +9.8   passed
========= ======================================================== ========= ========= ============ ================

Setup after the tree is the flow's own figure at the slow corner, before
global routing; sign-off figures are the grade's sign-off configuration on
the routed layout.

Overflow. Run 51 left 524 tracks over capacity on M2, M4 and M6, all
horizontal, between x = 160 and 240 um in the spine. Each marked gcell edge
lay on a column of the grid's via stacks under an M7 strap pair (every 5.4
um), where a stack takes one track of M4 and one of M6 at every rail. A
lower placement density spread the logic but added wire and buffering, and
the setting of release 1.0, whose placement kept its trial repairs, added
1,090 um2 of cells at placement for 208 tracks. The spine is the only place
where the top can run horizontal wires, because the slices block M1 to M6
and M7 runs north to south, so the slice was redrawn wider than high: at
1.15:1 the spine grew from 35.6 to 44.3 um and the overflow fell to 38,
and at 1.19:1, near the requirements' 1.2:1, to 46.4 um and 21 tracks. The
channels, which hold no cells, narrowed from 10 to 2.3 um. The 21 tracks
that remain lie at the stack column at x = 205 um next to both rows'
slice pins, where the wires into the pins of slice 2 and slice 6 turn
along the spine's edges.

Completion port. In run 54 three paths from ``cmpl_tag`` into
``u_complete.parity_error`` missed by up to 9.5 ps. The capture registers
hung on a branch of eight small buffers below tap 2 that the tree builder
had built to match the gated trees' latency: extracted, it came 57 ps
before the mean arrival at SS and 30 ps after it at FF, since its wires
scale apart from the gates. The hold repair then put three delay cells
(165 ps at SS) on the port's path. With the tree built of ``BUFx8``,
``BUFx12f`` and ``BUFx16f`` only (run 55), as the slice's is, the branch
tracks the others and the completion port passed.

Hold. Run 56's hold repair on the routed top left the fast corner at 1.4 ps
of its 8 ps margin once the 1,028 new cells were routed and extracted, and
sign-off read +1.2 ps on ``disp_op[118]``. The hold ECO now takes a second
round from the extracted wires where a corner ends below the margin (run
57: +10.0 ps in the flow, +9.8 ps at sign-off). A layout whose first round
meets the margin, as release 1.2's does, runs one round.


Power at 1 GHz
--------------

Power is the project's script (``scripts/power_ratio.sh``) on the final
netlists, at the typical corner, with the bench at 1.000 ns. Release 1.2's
figures are run 48's at 1.176 ns. Run 57's were the same.

================================= ================ ================
figure                            revision B, 850  1 GHz, run 58
================================= ================ ================
full load, both levels            39.50 mW         48.88 mW
full load, the top's own cells    11.26 mW         12.81 mW
idle, ratio to full load          5.76%            6.68%
partial, ratio to full load       28.60%           28.71%
static drop at 1.25x, combined    1.47%            1.80%
================================= ================ ================


Release run
-----------

Run 58 built every level from a clean checkout of 673dfdd with ``make
signoff THREADS=8`` and repeated run 57's layouts of the grade exactly:
the same overflow (1 and 21 tracks), the same hold ECO rounds, and every
figure within the record. The 850 MHz levels came out with release 1.2's
figures. From the run's log::

    SIGNOFF PASS viq_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS viq_slice_1g: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS viq_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS viq_top_revb: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS viq_top_1g: 32 passed; not applicable: antenna, faults

``signoff run --release`` on each configuration in the same build then
gave SIGNOFF PASS on all five (exit 0), the tops' runs three at a time in
57 minutes, the DRC windows most of it.

The two grades side by side, run 58:

================================== ============== ============== ============== ==============
figure                             ``viq_slice``  slice 1 GHz    revision B     top 1 GHz
================================== ============== ============== ============== ==============
setup, SS                          +34.3 ps       +10.6 ps       +68.1 ps       +4.7 ps
hold, SS / FF                      +37.0 / +11.2  +24.5 / +8.9   +23.1 / +10.5  +25.1 / +9.8
placed and routed cells            16,406         17,395         22,002         22,910
cell area                          2,501 um2      2,564 um2      3,114 um2      3,069 um2
outline                            66.096 x       71.874 x       319.950 x      319.950 x
                                   65.880 um      60.750 um      173.340 um     173.340 um
channels, spine                    \-             \-             10, 36.2 um    2.3, 46.4 um
global-route overflow              4              1              none, 287      21
clock skew                         18.4 ps        19.8 ps        30.7 ps        24.9 ps
wire length                        126,560 um     132,818 um     433,915 um     416,440 um
sign-off power, workload           3.12 mW        3.96 mW        34.99 mW       42.97 mW
static drop, full load             0.23%          0.32%          0.81%          0.94%
================================== ============== ============== ============== ==============

Sign-off power counts each slice at its own run's figure, at the typical
corner, with the workload at each grade's period. The project's power
figures (above, and in the README) come from the whole block's netlist
simulation.


What failed or went unchecked
-----------------------------

* The first flat census run and the first top sign-off of the grade (run
  51) showed two defects of the project's own files, both mended: the top's
  placement check still held the dispatch pins over the middle two columns,
  and the grade's die came out 54 nm narrow because the die formula used
  the grade's column spacing in place of release 1.2's.
* The random-start script at exactly 1.000 ns fails the register test on
  the bench's watchdog, because the bench's clocks then keep one phase. It
  runs at 0.998 ns (Vilaine-IQ plan, Speed grade 1 GHz).
* The 21 tracks of overflow were not removed. Thinning the grid's stacks
  in the spine, one rail in two at each strap, was considered and not
  tried, since the overflow was within release 1.0's 39 tracks.
