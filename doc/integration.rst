Vilaine-IQ integration
======================

``viq_top`` is handed to chip integration as one hard block in ASAP7. It
holds eight placed instances of the hardened slice ``viq_slice`` and the
top's own logic on the spine between them, runs from one supply (``VDD``,
``VSS``) fed at its own bumps, and takes two clocks, ``clk`` at 850 MHz (1
GHz in the faster grade) and ``reg_clk`` at 100 MHz. The hand-off of both
grades is revision E (Revision E below). Every signal pin is on the block's edge. The
behaviour at the ports is specified in Vilaine-IQ interface, and the
floorplan and budgets are derived in Vilaine-IQ plan.

Figures below name the run that made them (Vilaine-IQ runs). Release 1.1
is run 46, the clean-checkout run of ``make signoff`` at commit 79bae7b,
whose layouts equal those of run 45 at cde1917. Both levels of run 46 gave
SIGNOFF PASS and every project script passed on them; their figures are in
the README's table of targets and results. The slice, the outline, the
slice positions, the pin plan and the grid did not change from run 26
(release 1.0). Figures below that still name run 26 (pin positions that
follow the placement, wiring over the keep-outs) were not taken again on
run 45.


Outline and layers
------------------

============== ========================== =============================== ================ ==============
level          die (um)                   core (um)                       signal layers    supply layers
============== ========================== =============================== ================ ==============
``viq_top``    319.950 x 173.340          2.700 2.700 317.250 170.640     M2 to M7         M1, M2, M7 to M9
``viq_slice``  66.096 x 65.880            1.080 1.080 65.016 64.800       M2 to M6         M1, M2, M5, M6
============== ========================== =============================== ================ ==============

The block uses every layer up to M9, and its M9 mesh lies under the bumps,
so no chip wiring crosses it. Its connections are the pins on its edge and
the bump sites.

Each slice blocks M1 to M6 over its whole outline. The top routes M2 to M7
between and around the slices and only M7, which runs north and south, over
them. M8 and M9 carry only power.

The slices stand in two rows of four. Slice ``i`` and slice ``i + 4`` share
column ``i``. The north row is placed R0 with its pins facing south, and the
south row MX (DEF ``FS``) with its pins facing north, so that every slice
faces the spine and keeps its keep-out 30% in from its west edge. In run 26
the slices stand as follows, as they did in runs 13 and 14.

========================== ============ ============== ================
instances                  orientation  x (um)         y (um)
========================== ============ ============== ================
``u_slice0``, ``u_slice4`` R0, MX       22.752         104.760, 2.700
``u_slice1``, ``u_slice5`` R0, MX       98.928         104.760, 2.700
``u_slice2``, ``u_slice6`` R0, MX       175.104        104.760, 2.700
``u_slice3``, ``u_slice7`` R0, MX       251.136        104.760, 2.700
========================== ============ ============== ================

The channels between the columns are 10.080, 10.080 and 9.936 um wide, and
the spine between the rows runs from y = 68.580 to 104.760 um. The west
region, from the core edge to x = 22.752 um, holds the register port, flush
control, error log and reset synchronizers.


Top pins
--------

Every pin of ``viq_top`` is on the north, south or west edge. The buses run
on M7 straight to the slices that use them, and the slow ports share the
west edge on M4. M7 pins are placed only on tracks that no M7 power strap
covers. The pin placer then snaps each pin to a routing track, which in a
few places moves a pin past its neighbour by up to 0.7 um, so the orders
below hold to within that. In run 26 the M7 pins lie as follows: dispatch
from x = 24.016 to 315.984 um, with the valid and ready pins from 166.032
to 173.968 um, and completion from x = 165.520 to 174.480 um.

============================================ ====== ============ ===============================================================
ports                                        pins   edge, layer  placement
============================================ ====== ============ ===============================================================
``disp_valid``, ``disp_op``, ``disp_ready``  444    north, M7    Spread evenly from 1 um inside the west edge of column 0 to 1
                                                                 um inside the east edge of column 3, in bit order from the
                                                                 west. The six lanes of a bit lie side by side, lane 0 to the
                                                                 west, and the valid and ready pins of all lanes lie between
                                                                 bits 35 and 36, over the channel between columns 1 and 2,
                                                                 each lane's valid pin before its ready pin.
``issue_valid``, ``issue_op``                584    south, M7    Under each column, across the span of its slices' issue pins
                                                                 (table below). The valid pins of the north and the south
                                                                 slice come first, then each bit of the two slices side by
                                                                 side, from bit 0 in the west.
``cmpl_valid``, ``cmpl_tag``                 80     south, M7    In the channel between columns 1 and 2, 0.5 um clear of the
                                                                 slices, pipe 0 in the west. Each pipe's valid pin comes
                                                                 before its tag bits 0 to 8.
``clk``                                      1      west, M4     within 1 um of the spine's centre line (y = 86.670 um)
``rst_n``, ``flush_*``, ``reg_*``,           118    west, M4     anywhere over the core's height, placed by the pin placer
``scan_*``                                                       after the first placement
============================================ ====== ============ ===============================================================

A column's issue ports take the x span of the slices' issue pins
(``iss_valid`` at 49.212 um to ``iss_op[71]`` at 65.004 um from the slice's
west edge). The span is widened by 0.5 um on each side only when it holds
too few free M7 tracks for 146 pins, which no column needed in run 26. The
wires of both slices therefore run straight down on M7, those of the north
slice across the spine and over the south slice.

====== ======================================= ========================== ===========================
column slices                                  slices' issue pins, x (um) issue ports, x (um), run 26
====== ======================================= ========================== ===========================
0      ``u_slice0``, ``u_slice4``               71.964 to 87.756           71.952 to 87.696
1      ``u_slice1``, ``u_slice5``               148.140 to 163.932         148.112 to 163.856
2      ``u_slice2``, ``u_slice6``               224.316 to 240.108         224.272 to 240.016
3      ``u_slice3``, ``u_slice7``               300.348 to 316.140         300.368 to 316.112
====== ======================================= ========================== ===========================

The west pins move with every placement. In run 26 they lay as follows.

=========================================================== ===================== ====================================
ports                                                       y (um), run 26        note
=========================================================== ===================== ====================================
``clk``, ``reg_clk``                                        86.124, 88.620
``rst_n``, ``reg_rst_n``                                    82.092, 83.052
``flush_ack``, ``flush_req``                                80.556, 80.652
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_ack``,      80.748 to 89.196
``reg_rdata``, ``reg_wdata[8:0]``
``reg_wdata[31:9]``                                         2.796 to 3.948,       never read, so the pin placer sent
                                                            169.740 to 170.604    them to the corners
``scan_mode``, ``scan_en``                                  85.260, 152.844
``scan_in[7:0]``, ``scan_out[7:0]``                         104.172 to 105.612    north slices' chains
``scan_in[15:8]``, ``scan_out[15:8]``                       67.692 to 69.132      south slices' chains
``scan_in[18:16]``, ``scan_out[18:16]``                     69.804 to 100.332     top's chains
=========================================================== ===================== ====================================


Slice pins
----------

Every signal pin of ``viq_slice`` is on its south edge, which faces the
spine. The pins alternate between M3 (0.018 x 0.3 um) and M5 (0.024 x 0.3
um) at a step of 0.2197 um from x = 1.089 to 65.004 um, so that two pins on
one layer stand 0.44 um apart. The groups run west to east in the order
below, each bus from bit 0 in the west, as run 26 placed them (the same
positions as run 13). In an MX slice the x positions are the same and the
pins lie on the slice's north edge.

===== ========================= ===================================================================== ===== ================
order group                     ports                                                                 pins  x (um)
===== ========================= ===================================================================== ===== ================
1     configuration             ``cfg_wd_count``, ``cfg_gate_force``, ``cfg_hold``, ``cfg_flush``,    14    1.089 to 3.948
                                ``cfg_inject``
2     status and errors         ``stat_occupancy``, ``err_parity``, ``err_parity_kind``,              22    4.149 to 8.748
                                ``err_grant``, ``err_watchdog``, ``err_entry``, ``err_rob``
3     scoreboard query          ``sbq_valid``, ``sbq_tag``, ``sbq_done``, ``sbq_ready``               20    8.973 to 13.164
4     wakeup                    ``wake_valid``, ``wake_tag``                                          80    13.401 to 30.732
5     clock, reset and test     ``scan_mode``, ``scan_in``, ``rst_n``, ``clk``, ``scan_en``,          8     30.969 to 32.508
                                ``scan_out``
6     write                     ``wr_valid``, ``wr_src_ready``, ``wr_op``                             75    32.733 to 48.969
7     issue                     ``iss_valid``, ``iss_op``                                             73    49.212 to 65.004
===== ========================= ===================================================================== ===== ================

The supply pins are the slice's M6 straps, eight for each net, 0.288 um wide
and running the whole core width (x = 1.080 to 65.016 um). ``VDD`` straps
are centred at y = 2.814 + 8.1k um and ``VSS`` straps at y = 2.430 + 8.1k
um, for k = 0 to 7.


Monitor keep-outs
-----------------

Each slice holds a 10 x 10 um square for the chip's droop and temperature
monitor, centred 30% of the core width in from the core's west edge and at
the core's mid-height (slice x = 15.261 to 25.261 um, y = 27.940 to 37.940
um). Inside the slice the square has no cells and no wiring on M1 to M5, and
cells stay a further 1.08 um off on every side, so a 12.16 um square holds
no cell. Both rows keep the square at the same distance from their west
edge, and because the square sits at mid-height the mirrored south row
keeps it at the same height within the slice.

========== ===== ======================== ======================== ====================== ========================================
slice      row   keep-out x (um)          keep-out y (um)          centre (um)            no cells, x and y (um)
========== ===== ======================== ======================== ====================== ========================================
u_slice0   north 38.013 to 48.013         132.700 to 142.700       43.013, 137.700        36.933 to 49.093, 131.620 to 143.780
u_slice1   north 114.189 to 124.189       132.700 to 142.700       119.189, 137.700       113.109 to 125.269, 131.620 to 143.780
u_slice2   north 190.365 to 200.365       132.700 to 142.700       195.365, 137.700       189.285 to 201.445, 131.620 to 143.780
u_slice3   north 266.397 to 276.397       132.700 to 142.700       271.397, 137.700       265.317 to 277.477, 131.620 to 143.780
u_slice4   south 38.013 to 48.013         30.640 to 40.640         43.013, 35.640         36.933 to 49.093, 29.560 to 41.720
u_slice5   south 114.189 to 124.189       30.640 to 40.640         119.189, 35.640        113.109 to 125.269, 29.560 to 41.720
u_slice6   south 190.365 to 200.365       30.640 to 40.640         195.365, 35.640        189.285 to 201.445, 29.560 to 41.720
u_slice7   south 266.397 to 276.397       30.640 to 40.640         271.397, 35.640        265.317 to 277.477, 29.560 to 41.720
========== ===== ======================== ======================== ====================== ========================================

The coordinates are the slice's blockages in its final DEF of run 26 placed
at the slice positions of run 26, the same as in runs 13 and 14. The slice's
abstract (LEF) blocks M1 to M6 over the whole slice and does not show the
square, so a tool that reads only the abstract cannot see it.

No layer above M5 is kept free over the square. The top may use M7 to M9
above it, as it does over the rest of the slice.

======== ==================================================================================================
layer    over each keep-out
======== ==================================================================================================
M1 to M5 free, inside the slice
M6       the slice's own wiring, with one ``VDD`` and one ``VSS`` strap about 2 um from the square's
         mid-height and the slice's signal routes (64 M6 segments in run 26, as in run 13)
M7       the top's straps, 0.288 um wide, three over the keep-outs of columns 0 and 2 and four over
         those of columns 1 and 3 (run 26), and the top's signal wires that cross the slice north to
         south: in run 26, 18, 16 and 13 M7 segments over the keep-outs of ``u_slice1`` to
         ``u_slice3``, none over that of ``u_slice0``, and one over that of ``u_slice5`` and none over
         the other south ones
M8, M9   the top's supply mesh (1.6 um straps)
======== ==================================================================================================


Clocks
------

=========== ========= ============================== ==========
clock       pin       func                           shift
=========== ========= ============================== ==========
``clk``     west, M4  1176 ps (850 MHz)              10 ns
``reg_clk`` west, M4  10 ns, asynchronous to clk     10 ns
=========== ========= ============================== ==========

The clocks reach the block's registers as follows.

============================================= ============================ ============================
sinks                                         arrival at SS (ps)           arrival at FF (ps)
============================================= ============================ ============================
the top's registers on ``clk``                440.8 to 461.2, mean 450.9   245.5 to 266.1, mean 256.2
the slices' ``clk`` pins                      231.6 to 238.9               138.0 to 143.1
every register on ``clk``, slices included    mean 458.9                   mean 259.3
the top's registers on ``reg_clk``            78.8 to 81.5, mean 80.2      41.4 to 43.2, mean 42.3
============================================= ============================ ============================

Arrivals are taken midway between the early and the late arrival with 5%
derating, from the clock's edge at the input of the standard port driver, on
run 14's layout with its sign-off parasitics and the slices' timing views.
The mean over every register of ``clk`` comes from flat timing, which counts
the slices' registers behind their own trees (``scripts/port_clock.sh``).

Every port budget counts from the mean arrival of its clock at the top's own
registers. The chip's clock tree must therefore treat the ``clk`` pin as a
sink whose registers lie about 404 ps (SS) behind it at 850 MHz and 390 ps
at 1 GHz, and ``reg_clk`` as one about 94 and 95 ps behind it (sign-off
of revision E, run 71), or the budgets below move by the
difference. Inside the block, the top's and the slices' port registers lie
within 20.1 ps of each other at SS and 26.1 ps at FF at 850 MHz, and within
26.0 and 24.0 ps at 1 GHz, against the 30 ps that the slice budgets allow
(``scripts/port_clock.sh``, run 71). At 1 GHz each slice's clock pin carries
a delay cell that brings the slice's port registers to the top's, since the
slice's tree of LVT buffers reaches them about 20 ps sooner than the top's
reaches its own (Vilaine-IQ top-level layout, Clock).

The two clocks have no phase relation. The register port crosses between
them only through two-flop synchronizers and held data, and every path
between them is bounded to 1176 ps with no hold check, in both modes.


Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain with the clock running. Either can
be applied alone. The outcome of each reset alone, and what the ports do
during and after reset, are given in Vilaine-IQ interface, Resets.

============== ============ ===================== ===================================== ======================
reset          domain       minimum length        func                                  shift
============== ============ ===================== ===================================== ======================
``rst_n``      ``clk``      32 ``clk`` cycles     bounded to one period, no hold check  4.5 ns on ``clk``
``reg_rst_n``  ``reg_clk``  4 ``reg_clk`` cycles  bounded to 10 ns, no hold check       4.5 ns on ``reg_clk``
============== ============ ===================== ===================================== ======================

The bound on ``rst_n`` covers its paths to ``disp_ready``, ``issue_valid``
and ``flush_req``, which the reset gates as it falls, so that they are low
at every edge that rename, execution and the recovery unit sample a period
or more after ``rst_n`` falls at the pin. ``rst_n`` is held 32 cycles
because of the register port's handshake (Vilaine-IQ plan, Resets), with
``reg_clk`` running. Revision E takes no register access while the
``reg_clk`` side is in reset (Vilaine-IQ interface, Resets), so the two
resets may be released in any order.

In ``scan_mode`` both synchronizers are bypassed and the tester drives the
resets as clocked inputs. Their removal checks in ``shift`` are met by delay
cells added on the routed database (seven on ``rst_n``, four on
``reg_rst_n``, in runs 14 and 26, seven and four on their nets in run 45). In flat timing of run 14 the worst
removal slack in ``shift`` is +46.8 ps at SS and +22.1 ps at FF, both on
``reg_rst_n``.


Register port and flush
-----------------------

The register port is a four-phase handshake on ``reg_clk`` (Vilaine-IQ
interface, Register port). The host drives ``reg_write``, ``reg_addr`` and
``reg_wdata``, raises ``reg_req`` and holds all four until ``reg_ack`` is
high. ``reg_rdata`` is valid while ``reg_ack`` is high. The host then lowers
``reg_req``, ``reg_ack`` falls, and the next request may rise in the cycle
after ``reg_ack`` is seen low. An access takes about four ``reg_clk`` cycles
from ``reg_req`` to ``reg_ack``. The host must not raise ``reg_req`` while
``reg_rst_n`` is low. The crossing into ``clk`` is inside the block, so the
host sees only ``reg_clk`` timing.

``flush_req`` is held from an error until the recovery unit answers with
``flush_ack``, which the block samples only while ``flush_req`` is high
(Vilaine-IQ interface, Errors and flush). ``issue_valid`` and ``issue_op``
are the only outputs not driven straight from a register. Each is a slice's
issue register routed through the top and masked while a flush is pending,
and ``issue_valid`` also by the core reset as it is asserted. ``disp_ready``
and ``flush_req`` are registers gated by the core reset as it is asserted
(Vilaine-IQ interface, Resets).


Port budgets
------------

A budget is the part of the period taken by the logic outside the block,
from the clock's mean arrival at the top's own registers. Every input is
driven by ``BUFx4_ASAP7_75t_R``, every output drives 10 fF, every minimum
delay is 0, and the clocks carry 35 ps of setup and 8 ps of hold
uncertainty with 5% derating, early and late. The figures are the locked
limits of the top.

==================================================== ===== =========== ============ ==========
ports                                                dir   clock       func         shift
==================================================== ===== =========== ============ ==========
``disp_valid``, ``disp_op``                          in    clk         530 ps       4.5 ns
``disp_ready``                                       out   clk         530 ps       4.5 ns
``flush_ack``                                        in    clk         530 ps       4.5 ns
``flush_req``                                        out   clk         530 ps       4.5 ns
``cmpl_valid``, ``cmpl_tag``                         in    clk         590 ps       4.5 ns
``issue_valid``, ``issue_op``                        out   clk         470 ps       4.5 ns
``reg_req``, ``reg_write``, ``reg_addr``,            in    reg_clk     4.5 ns       4.5 ns
``reg_wdata``
``reg_ack``, ``reg_rdata``                           out   reg_clk     4.5 ns       4.5 ns
``scan_in[17:0]``, ``scan_out[17:0]``,               both  clk         529 ps       4.5 ns
``scan_en``, ``scan_mode``
``scan_in[18]``, ``scan_out[18]``                    both  reg_clk     4.5 ns       4.5 ns
==================================================== ===== =========== ============ ==========

``scan_en`` is timed like the other scan ports, at its 529 ps on ``clk`` in
``func`` and 4.5 ns in ``shift``, and on ``reg_clk`` as well for chain 18 and
the register port's clock gates. At 1 GHz the scan ports on ``clk`` have 45%
of 1.000 ns, 450 ps. The slices' timing views carry the setup and hold arcs
of their ``scan_en`` and ``scan_in`` pins, so the top times both through the
slices.

Each path from a slice to a top register or port is split between the two
levels (Constraints, Slice port budgets). The slices' timing views are
written from those budgets, one corner a session, and the top signs off
with the views in place of the slices. Flat timing of both final netlists
with their own parasitics (``scripts/flat_timing.sh``, run 45, ``func``)
shows how far the views are from the whole. A positive difference means
the views are pessimistic.

================================================= ======= ======= ================ =========== ============
paths                                             check   corner  top with views   flat        difference
================================================= ======= ======= ================ =========== ============
between a top register and a slice register       setup   SS      +81.8 ps         +88.8 ps    +7.0 ps
                                                  setup   FF      +562.2 ps        +565.2 ps   +3.1 ps
                                                  hold    SS      +83.4 ps         +80.1 ps    -3.3 ps
                                                  hold    FF      +45.9 ps         +44.5 ps    -1.4 ps
between a slice register and a top port           setup   SS      +136.2 ps        +134.9 ps   -1.3 ps
                                                  setup   FF      +337.7 ps        +333.6 ps   -4.1 ps
                                                  hold    SS      +98.3 ps         +98.8 ps    +0.5 ps
                                                  hold    FF      +26.7 ps         +31.2 ps    +4.5 ps
inside the top                                    setup   SS      +70.1 ps         +70.4 ps    +0.3 ps
                                                  setup   FF      +299.9 ps        +296.4 ps   -3.5 ps
                                                  hold    SS      +24.9 ps         +23.0 ps    -1.9 ps
                                                  hold    FF      +10.5 ps         +10.5 ps    0
================================================= ======= ======= ================ =========== ============

At the boundary the views are pessimistic for setup by 7.0 ps and
optimistic for hold by 3.3 ps at SS, and the slices' hold repair keeps 10
ps in hand against that. Paths from a slice to a top port lose up to 4.1 ps
of setup at FF in flat timing. Every check of flat timing of run 45 passed
in both modes at SS and FF, with the worst setup at +70.4 ps and the worst
hold at +10.5 ps, inside the top at FF; inside the slices the worst hold is
+11.2 ps, as in the slice's own sign-off. Runs 13 and 14 gave differences
of the same sign, up to 13.2 ps for setup at the boundary.


Scan
----

Both levels have full scan. ``scan_mode`` is static and high only in test.
With ``scan_en`` high every chain shifts one bit on each edge of its clock,
with ``clk`` and ``reg_clk`` both at 100 MHz. Every scan flop feeds the next
from its inverted output, so a chain with an odd number of flops inverts
from ``scan_in`` to ``scan_out``. In functional mode both test inputs are
held low.

The synchronizer stages of the register port (two on ``clk``, two on
``reg_clk``) are plain flops and lie on no chain, so that shift never loads
a crossing. The lengths below are those of the chains stitched in runs 26
and 45, against those of run 14, which still had the stages on chains 16 to
18. Since run 45 the top's chains take the flops clock branch by clock
branch, a branch being the flops behind one clock gate, so that a shift
steps between flops of one branch of the tree.

====================== ============ ====================================== =========== ================ =================
chain                  clock        flops (run 45)                         run 14      run 26           run 45
====================== ============ ====================================== =========== ================ =================
2i (i = 0 to 7)        ``clk``      slice i, chain 0 (its west half)       1,340       1,340            1,340
2i + 1                 ``clk``      slice i, chain 1 (its east half)       1,340       1,340            1,340
16                     ``clk``      the top's first half, branch by branch 1,094       1,093, inverting 1,093, inverting
17                     ``clk``      the top's second half                  1,094       1,093, inverting 1,093, inverting
18                     ``reg_clk``  every ``reg_clk`` flop of the top      40          38               38
====================== ============ ====================================== =========== ================ =================

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The slice's chains
start and end at its scan pins in the middle of its south edge. The top's
chains start and end at their ports on the west edge, and since run 45 run
along the spine between them. Runs 26 and 45 hold 23,664 scan flops
(21,440 in the slices' 16 chains, 2,224 in the top's three). Chains 16 and
17 hold an odd number of flops, so each returns the complement of what was
shifted in, and the other 17 chains return it unchanged. Every chain shifted
intact in simulation (``scripts/scan_shift.sh``) on runs 26 and 45. The longest chain takes 1,340 shift cycles, 13.4
us at 100 MHz. The reset synchronizers are not scan flops either.
``scan_en`` also drives the test enable of every clock gate, so shift
reaches every scan flop.


Power grid
----------

The block draws its current from bumps over its own area. VDD and VSS bumps
alternate in both directions on a 48 um pitch, centred on the die, with a 16
um pad inside the die. Each bump feeds the two M9 straps of its net under
its pad, which gives 28 feed points for each net. The sites below are those
of run 26's floorplan, the same as run 14's. The drop figures below
assume ideal sources at those points, so the drop of the package and of the
chip's bump connection comes on top.

===================== ===================================================================================
item                  figure
===================== ===================================================================================
bump columns, x (um)  15.975, 63.975, 111.975, 159.975, 207.975, 255.975, 303.975
bump rows, y (um)     14.670, 62.670, 110.670, 158.670
net                   ``VDD`` where column and row index add up to an even number (the south-west bump
                      is ``VDD``), ``VSS`` elsewhere, 14 bumps each
===================== ===================================================================================

======= ========== ======================================= ============================ ========================================
level   layer      width, pitch (um)                       direction                    use
======= ========== ======================================= ============================ ========================================
slice   M1, M2     0.018, one rail a row                   east-west                    rails, stopped round the keep-out
slice   M5         0.120, pairs on 5.4                     north-south                  straps, stopped at the keep-out
slice   M6         0.288, pairs on 8.1                     east-west                    straps and the slice's supply pins
top     M1, M2     0.018, one rail a row                   east-west                    rails of the top's rows
top     M7         0.288, pairs on 5.4 (0.48 spacing)      north-south                  straps over the whole core, landing on
                                                                                        the slices' M6 pins
top     M8         1.6, pairs on 8.0 (2.4 spacing)         east-west                    mesh
top     M9         1.6, pairs on 8.0 (2.4 spacing)         north-south                  mesh under the bumps
======= ========== ======================================= ============================ ========================================

The requirement of 3% static drop per rail at 1.25 times full-load power is
2.4% at full-load power, shared as 1.8% in the top and 0.6% in the slice,
because the drops of the two grids add at a slice's cells (Vilaine-IQ plan,
Power). Full-load standard-cell power is 39.48 mW, of which 28.24 mW is in
the eight slices and 3.54 mW in the largest one (``scripts/power_ratio.sh``,
run 45).

====================================== ================ ================ ================ ==================================
drop, worst rail                       slice            top              whole            source
====================================== ================ ================ ================ ==================================
share at full-load power               0.6%             1.8%             2.4%
at full-load power                     0.231%           0.810%                            sign-off ``ir``, run 45
limit at 1.25 times full-load power                                      3%
at 1.25 times full-load power          0.33%            1.14%            1.47%            ``scripts/ir_map.sh``, run 45
====================================== ================ ================ ================ ==================================

The top's worst drop in the sign-off solve of run 45 lies on ``VDD`` under
a cell in the middle of the spine, at x = 165.5 um and y = 96.9 um, where
the top's logic is densest.


Hand-off
--------

``make handoff`` copies the hand-off of each grade from the finished layouts
of the sign-off run into ``build/handoff/views/``, one folder for each level:
``viq_slice`` with revision E's top (``viq_top_reve``) at 850 MHz, and
``viq_slice_1g`` with ``viq_top_1g_reve`` at 1 GHz. A manifest lists every
file with its size and checksum, the commit, and the layouts it came from.
It rebuilds no layout, so ``make signoff`` comes first.

=============================== ======================================== ==========================================
item                            level                                    corners or modes
=============================== ======================================== ==========================================
routed database                 ``viq_top_reve``, ``viq_top_1g_reve``,
                                ``viq_slice``, ``viq_slice_1g``
GDS                             each top with its slices merged in,
                                each slice
DEF                             each top, each slice
final netlist                   each top, each slice, without
                                physical-only cells
SPEF                            each top and slice, the sign-off         slow (SS), typical (TT), fast (FF)
                                run's own
SDC                             each top and slice                       ``func``, ``shift``
abstract (LEF)                  ``viq_slice``, ``viq_slice_1g``
timing views (Liberty)          ``viq_slice``, ``viq_slice_1g``          slow, typical, fast
manifest                        all four
=============================== ======================================== ==========================================

Each SPEF is the one that the sign-off run extracted and judged the level's
timing on, not a new extraction.
The routed database is in the layout tool's own format, which OpenROAD
cannot read. The project's mode SDC files read further constraint files
through ``VIQ_ROOT`` and take their clock reference from the sign-off
command's procedure ``at_mean_arrival``, so read elsewhere they need both at
hand.


Revision B
----------

Revision B was the 850 MHz hand-off until revision D, which is made on it
and supersedes it (Revision D below). It adds the read-only register
``ERR_KINDS`` at 0x07 (Vilaine-IQ interface, Error kinds record) and
changes nothing else that integration sees: the ports, the pins and their
order, the outline, the slices and their views, the bumps and the power
grid are those of release 1.1, and every start cell of release 1.1's top
stands where it stood. Release 1.1 reads 0x07 as zero like any unlisted
address.

======================================= ======================================= =======================================
item                                    release 1.1                             revision B
======================================= ======================================= =======================================
register 0x07                           unlisted, reads zero                    ``ERR_KINDS``, read-only
the top's placed and routed cells       21,970                                  22,002 (119 added, 87 removed)
the top's flops                         2,232                                   2,246 (14 on the ungated ``clk``)
top scan chain 16                       1,093 bits                              1,107 bits, same ports
views to take                           ``build/handoff/views/viq_top``         ``build/handoff/views/viq_top_revb``
slice views                             ``build/handoff/views/viq_slice``       the same
======================================= ======================================= =======================================

Revision B's top views are in ``viq_top_revb``: its GDS, DEF, netlist, SPEF of
each corner and the SDC of both modes are written from revision B's routed
database and its own sign-off run, by the same scripts as release 1.1's. The
file names carry ``viq_top_revb``, but the design inside is still
``viq_top``. The constraints, the port budgets and the scan and test modes
are unchanged. The new flops sit on five leaf nets of the top's ungated
``clk`` tree, at most three on each, and were timed with the rest.


Speed grade 1 GHz
-----------------

The 1 GHz grade has revision B's function and register map, with the
register port's reset guard added from release 1.4 on, and drops into
the chip where revision B stands: the top's outline, ports, pin shapes and
layers, pin order and bump map are revision B's, which the grade's sign-off
checks against revision B's routed top (``[frozen]`` in
``signoff/viq_top_1g.toml``). The port budgets are the same absolute
figures (Vilaine-IQ interface, Ports). What differs lies inside the
outline.

======================================= ======================================= =======================================
item                                    revision B, 850 MHz                     1 GHz grade
======================================= ======================================= =======================================
``clk``                                 1.176 ns                                1.000 ns
slice outline                           66.096 x 65.880 um                      71.874 x 60.750 um
slice columns                           22.752 to 317.232 um                    22.752 to 317.250 um
channels between columns                9.936 to 10.080 um                      2.286 to 2.430 um
spine between the rows                  36.2 um                                 46.4 um
views to take                           ``build/handoff/views/viq_top_revb``    ``build/handoff/views/viq_top_1g``
slice views                             ``build/handoff/views/viq_slice``       ``build/handoff/views/viq_slice_1g``
sign-off configurations                 ``viq_top_revb``, ``viq_slice``         ``viq_top_1g``, ``viq_slice_1g``
======================================= ======================================= =======================================

Take both levels' views of one grade together: the 1 GHz top is laid out
round the 1 GHz slice, whose outline and timing views differ from the
850 MHz slice's, and the two grades' slices cannot be exchanged. The file
names carry ``_1g``, but the designs inside are ``viq_top`` and
``viq_slice``. The grade's SDC files are written with ``VIQ_GRADE=1g``,
and the project's mode files give the grade's constraints only with that
variable set (Vilaine-IQ constraints, Speed grades). The monitor keep-out
stands at the same place relative to each slice's core: 30% of its width
from the west edge, at mid-height.


Spare cells and revision C
--------------------------

Release 1.4's base of the 1 GHz grade holds spare cells at both levels
(Vilaine-IQ plan, Spare cells). They change nothing at the block's boundary.
The outline, ports, pins and their order, port budgets, bumps and power grid
are those of the 1 GHz grade, and the slice keeps its 71.874 x 60.750 um
outline and its pins. Inside, each slice gains 30 islands of 13 cells and the
top 36, which adds a few cells, their leakage and the clock power of the
spare flops. Each slice's 60 spare flops sit behind its root clock gate, and
the top's 72 on the ungated ``clk``, so the top's spares draw clock power at
idle too. The record gives the spares' share of the cell area and their
power.

Revision C is a metal-only change of the 1 GHz grade's routed top, made on
those spares (Vilaine-IQ plan, Revision C). It keeps the base layers of the
grade's top and changes only the metal and via layers that its sign-off
configuration lists with their reasons. The slices are the base's and do not
change.

======================================= ======================================= =======================================
item                                    1 GHz grade                             revision C
======================================= ======================================= =======================================
``WD_COUNT`` bit 8                      reads zero, writes ignored              ``report_only``, reset 0
the top's layout                        routed base with spares                 the base's layers, with new wiring on
                                                                                the spares
the top's views                         ``build/handoff/views/viq_top_1g``      ``build/handoff/views/viq_top_1g_revc``
slice views                             ``build/handoff/views/viq_slice_1g``    the same
sign-off configurations                 ``viq_top_1g``, ``viq_slice_1g``        ``viq_top_1g_revc``, ``viq_slice_1g``
======================================= ======================================= =======================================

``make handoff-1g`` writes revision C's top views beside the base's: its
DEF, GDS, netlist and database, the SPEF of each corner from its own
sign-off run, and the SDC of both modes. Take the slices' views from the
grade's base. The design inside is still
``viq_top``, and the function at the ports is revision B's while
``report_only`` is 0 and no lost wakeup is deferred (Vilaine-IQ interface,
Report-only lost-wakeup check). The scan ports stay, but a chain that takes a
used spare flop grows by one bit for each, and its inversion changes with an
odd count, so test patterns must come from revision C's netlist.


Revision D
----------

Revision D is the 850 MHz hand-off. It is revision B with the 1 GHz
grade's register-port reset guard (Vilaine-IQ plan, Revision D), made as an
ECO on revision B's routed top, and with it the two resets may be released
in any order. Nothing else that integration sees changes: the ports, the
pins and their order, the outline, the bumps and the power grid are
revision B's, and every start cell of revision B's top must stand where it
stood, which sign-off's ``frozen`` check holds. The slices and their views
are release 1.0's.

======================================= ======================================= =======================================
item                                    revision B                              revision D
======================================= ======================================= =======================================
register request left from power-up     performed if ``rst_n`` is released      never performed
                                        first
the top's placed and routed cells       22,002                                  22,005 (4 added, 1 removed)
the top's flops                         2,246                                   2,248 (2 plain flops on the ungated
                                                                                ``clk``)
top scan chains 16, 17 and 18           1,107, 1,093 and 38 bits                the same, same ports
views to take                           ``build/handoff/views/viq_top_revb``    ``build/handoff/views/viq_top_revd``
slice views                             ``build/handoff/views/viq_slice``       the same
sign-off configurations                 ``viq_top_revb``, ``viq_slice``         ``viq_top_revd``, ``viq_slice``
======================================= ======================================= =======================================

Take the top's views from ``viq_top_revd``, which ``make handoff`` writes
beside ``viq_slice``'s from revision D's routed database and its own
sign-off run, by the same scripts as revision B's. The file names carry
``viq_top_revd``, but the design inside is still ``viq_top``. The
constraints, the port budgets and the scan and test modes are unchanged.
The guard brings the ``reg_clk`` side's reset into ``clk`` through two
more synchronizer flops, which lie on no chain and sit on
``clknet_leaf_4_clk_tap0_out``, the ungated leaf net that clocks the
register port's request synchronizer.


Revision E
----------

Revision E is the hand-off of both grades: revision D at 850 MHz and
revision C at 1 GHz, each with the changes below (Vilaine-IQ plan, Revision
E), laid out anew at both levels. The outline, the ports, and every signal
pin's layer, shape and place are revision B's, so each grade drops into the
chip where its earlier hand-off stood; the 1 GHz top's sign-off checks its
pins and outline against the 850 MHz top's (``[frozen]``), and both tops'
pins were compared with revision B's routed top (Vilaine-IQ runs, revision
E). The 850 MHz slice keeps its outline. The 1 GHz slice, sized from its
own synthesis at 52%, is 71.928 x 60.750 um (71.874 before), which leaves
channels of 2.2 um between the slices of a row.

======================================= =================================================================================
item                                    revision E
======================================= =================================================================================
``rst_n`` minimum length                32 ``clk`` cycles (8 before), with ``reg_clk`` running
``disp_ready``, ``issue_valid``,        low as ``rst_n`` falls, within the ``clk`` period less the output budget, not at
``flush_req`` under ``rst_n``           the first edge with ``rst_n`` low
an error caused during a flush          counted, with no flush, also when it reaches the error unit after the flush
``scan_en``                             timed in ``func`` and ``shift`` against its budget at both levels; the slice's
                                        views carry its setup and hold arcs
views to take                           ``build/handoff/views/viq_top_reve`` with ``viq_slice``, and
                                        ``viq_top_1g_reve`` with ``viq_slice_1g``
sign-off configurations                 ``viq_top_reve``, ``viq_slice``, ``viq_top_1g_reve``, ``viq_slice_1g``
======================================= =================================================================================

Take the views of both levels of a grade together, since every level was
laid out anew. The file names carry the configuration's name, but the
designs inside are ``viq_top`` and ``viq_slice``. Test patterns must come
from revision E's netlists, since the chains were stitched anew.


Open items
----------

* Revision E's four configurations were signed off with ``--release`` in
  run 71, a clean checkout (release 1.6). The items below stand open, and
  those that miss a target are rows of ``signoff/pending``.
* At 1 GHz flat timing leaves +0.3 ps of setup on the completion inputs,
  against +10.9 ps in the top's own sign-off, since flat timing counts the
  input budgets from the mean arrival of every register on ``clk``, the
  slices' included, which lies 7.7 ps after the top's own at SS.
* Completions of ops issued before ``rst_n`` alone that arrive after it are
  count errors, each costing a flush, unless execution is reset with the
  block.
* Global routing leaves both 850 MHz levels over the router's reserved
  capacity before detailed routing (run 71): the top by 79 tracks (140 at
  its first route) and the slice by 3 tracks at the south corners of its
  keep-out. The 1 GHz levels end 5 and 1 over. Detailed routing closed every
  level with no violation.
* The dispatch registers' root clock gate ``u_d0_gate`` stays open at idle,
  because its enable holds ``disp_ready[0]``. Its branch draws 0.204 mW, 0.52%
  of full-load power (run 45), and closing it would put the ``disp_valid``
  port on a root gate's enable.
* Four mutants survive, listed with their reasons in ``signoff/pending``.
  In the top, the scrub arbiter's serve bit 2 inverted only delays each
  scrub answer by 4 cycles, inside the specified detection time. In the
  slice, the root clock gate's test enable inverted keeps the gate open in
  functional mode, which changes only an order that the specification
  leaves free. The slice's watchdog start term without valid is believed
  equivalent in every reachable state, and the write term of its watchdog
  clear is believed never to act, because only invalid entries are written.
  Both are argued, not proven.
* No path is kept for the monitor's own connections. M6 and M7 above each
  keep-out carry the slice's and the top's wiring, and M1 to M5 round the
  square are the slice's.
* The hand-off holds no abstract of ``viq_top`` itself, and no timing model
  of it.
* ``reg_rdata[31:20]`` are constant zero and ``reg_wdata[31:9]`` are never
  read (Vilaine-IQ interface, Register port).
