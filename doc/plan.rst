Vilaine-IQ plan
===============

Vilaine-IQ is the out-of-order scheduler of one server core, built in ASAP7 as
eight copies of the hardened slice ``viq_slice`` around the top level
``viq_top``. Each slice serves one execution pipe. The top steers dispatched
ops into the slices, broadcasts completion tags as wakeups, keeps the register
scoreboard and the conservation counters, and raises flush-and-retry on every
detected error. The ports, registers and visible behaviour are in the
interface document (Vilaine-IQ interface). This document gives the
micro-architecture, the floorplan, the clocking and the budgets.


Names
-----

================================ ==================================================
item                             name
================================ ==================================================
levels                           ``viq_top``, ``viq_slice``
slice instances                  ``u_slice0`` to ``u_slice7``; 0 to 3 in the north row from west to
                                 east, 4 to 7 in the south row
sizing parameter                 ``ENTRIES`` in package ``viq_pkg``, range 16 to 26, never
                                 overridden at instantiation
clocks                           ``clk`` (period 1.176 ns), ``reg_clk`` (10 ns, asynchronous)
modes                            ``func``; ``shift`` (``scan_mode`` = 1, ``scan_en`` = 1, 10 ns on
                                 ``clk`` and ``reg_clk``)
================================ ==================================================


Pipeline
--------

=========== ================================================================ ==========================================================
cycle       top                                                              slice
=========== ================================================================ ==========================================================
D0          ``disp_*`` transfer into the dispatch input register at the
            spine centre; ``disp_ready`` for the next cycle from registered
            credits, with the steering of the next group
D1          steer up to six ops to distinct enabled slices; read 12
            scoreboard bits; sources written by older lanes of the group
            are not ready; OR in this cycle's wakeup matches; clear the
            destination bits; register the per-slice write buses
D2                                                                           write the op into a free entry; OR in this cycle's wakeup
                                                                             matches; set the entry's age row
S                                                                            ready entries request; the age matrix grants the oldest;
                                                                             the grant muxes the payload to the issue register and a
                                                                             single-cycle destination tag back into the own compare;
                                                                             parity and one-hot checks on the muxed payload gate the
                                                                             issue register's valid
I           route the issue register to ``issue_*``
C0          ``cmpl_*`` transfer into the completion register at the spine
            centre; set the scoreboard
C1          the completion register drives ``wake_*`` of all eight slices    compare every entry's sources with the eight wakeup tags;
                                                                             set ready bits
=========== ================================================================ ==========================================================


Slice boundary
--------------

Every slice output comes from a register and every slice input is driven from
a top register, so each path across the boundary is one register-to-register
hop through the spine. The same module serves all eight positions and has no
parameter that tells its position.

====================== ===== ====== ==========================================================================
port                   dir   width  use
====================== ===== ====== ==========================================================================
``clk``                in    1      core clock
``rst_n``              in    1      synchronous reset, active low, from a top register
``scan_mode``          in    1      static test mode
``scan_en``            in    1      shift enable, also the clock gate's test enable
``scan_in``            in    2      two chains
``scan_out``           out   2
``wr_valid``           in    1      D2 write of one op; the top never writes a full slice
``wr_op``              in    72     op word
``wr_src_ready``       in    2      source 0 and 1 ready at D1 (1 also for a source with its valid flag clear)
``wake_valid``         in    8      wakeup lane valid, from the completion register
``wake_tag``           in    72     eight 9-bit tags with parity, lane 0 in bits 8:0; parity was checked in the top
``iss_valid``          out   1      issue register valid
``iss_op``             out   72     issue register payload, loaded on every grant, also when valid is blocked
``sbq_valid``          out   1      scrub query valid
``sbq_tag``            out   16     the queried entry's source 1 tag (15:8) and source 0 tag (7:0)
``sbq_done``           in    1      one-cycle pulse: ``sbq_ready`` answers the query now presented
``sbq_ready``          in    2      scoreboard bits of source 1 and source 0 of the query
``stat_occupancy``     out   5      number of valid entries, updated on the same edge as the entry valid bits
``err_parity``         out   1      one-cycle pulse: select parity error or stored tag parity error
``err_parity_kind``    out   1      with ``err_parity``: 0 at select, 1 at scrub
``err_grant``          out   1      one-cycle pulse: grant not one-hot
``err_watchdog``       out   1      one-cycle pulse: lost wakeup
``err_entry``          out   5      entry of the error pulses of this cycle
``err_rob``            out   8      ``rob_id`` of that entry
``cfg_wd_count``       in    8      lost-wakeup limit, at least 4
``cfg_gate_force``     in    1      keep the root clock gate open
``cfg_hold``           in    1      no select and no entry write while high
``cfg_flush``          in    1      one-cycle pulse: clear every entry, the issue register and the injection
``cfg_inject``         in    3      one-cycle pulse with an ``INJECT`` kind, taken by this slice
====================== ===== ====== ==========================================================================

Scrub query. The slice visits its entries in turn. Entries that are invalid
or have both sources ready are passed over at one per cycle with
``sbq_valid`` low. For each waiting entry it holds
``sbq_valid`` and ``sbq_tag`` from a register until it sees ``sbq_done``, and
presents the next entry in the following cycle. The top serves the slices in
turn from two shared scoreboard read ports, one slice per cycle, and answers
each query within nine cycles (seven while the slice queries steadily). The slice drops an answer for an
entry that has been written, flushed or has become ready since the query. The
stored source tags' parity is checked when the scrub reads a valid entry.

Slice clock gate. One gate next to the clock pin clocks every flop of the
slice except the gate's own enable register. Its enable is an OR of register
outputs only: the enable register, ``wr_valid``, ``cfg_hold``, ``cfg_flush``,
``cfg_gate_force`` and ``cfg_inject``. The enable register is set while the
slice holds an entry or a valid issue register, was written in the last
cycle, owes a scrub answer (``sbq_valid``), or is in reset. Every error pulse
follows a cycle with a valid entry, so an unreported error needs no term of
its own. A draining slice closes its gate two cycles after its last entry
leaves. ``cfg_inject`` is a single pulse, so without its term an injection
sent to a gated slice would be lost.

Wakeup isolation. ``wake_valid`` and ``wake_tag`` pass an AND with the slice's
active bit (the enable register, or ``wr_valid``) at the spine edge, so that
the tag-match array of an empty slice does not switch.


Size
----

The plan's estimates were about 20,000 cells a slice, 13,000 for the top's
own logic and 173,000 in all. ``ENTRIES`` is 26, the largest that the
specification allows, because every smaller value lies further below the
slice's estimate. The routed layouts of the clean-checkout run of release
1.1 (Vilaine-IQ runs, run 46) count standard cells without taps, fill and
decoupling cells.

=============== ============ ================== ========== ================
level           synthesis    placed and routed  estimate   routed/estimate
=============== ============ ================== ========== ================
``viq_slice``   13,772       16,406             20,000     82%
``viq_top``     14,704       21,970             13,000     169%
eight slices    110,176      131,248            160,000    82%
whole block     124,880      153,218            173,000    89%
=============== ============ ================== ========== ================

The top's layout holds half again its synthesized count because its wires
are long. Of the 7,325 cells that layout adds, about 1,150 are port
buffers, about 5,200 repeat or speed up the nets along the 320 um spine and across
to the slices, 690 pad hold on the routed top, and 233 build the clock tree
(Vilaine-IQ runs, top-level area, power and hold recovery). Release 1.0 held
29,020, with 3,802 hold cells and the repairs that timed placement kept.
The slice grows by a fifth with its clock tree, timing repair and hold
buffers.

Floorplan
---------

The figures below are derived in the layout notes of each level (Slice
layout, Size; Top-level layout, Floorplan) from the first synthesis at
``ENTRIES`` = 26.

================================ ======================== =============================================================
item                             figure                   derivation
================================ ======================== =============================================================
slice core                       63.936 x 63.720 um       2,039.9 um2 of cells at 52%, plus the 12.16 um square blocked
                                                          round the keep-out, as a square in whole sites and rows
slice die                        66.096 x 65.880 um       four rows (1.08 um) round the core for the pins
keep-out                         10 x 10 um, M1 to M5     centred 30% of the core width from the west edge, mid-height;
                                                          cells stay 1.08 um further off
slice pins                       292, south edge          M3 and M5 by turns, 0.22 um apart, in the order of the top's
                                                          buses (configuration and errors to the west, wakeup under the
                                                          tag-match array, write and issue to the east)
slice straps                     M5 5.4 um, M6 8.1 um     each gap between strap pairs holds the 80-wire wakeup bus with
                                                          a quarter to spare
top die                          319.950 x 173.340 um     2 x 2.7 + 20 + 4 x 66.096 + 3 x 10 across, 2 x 2.7 + 2 x 65.88
                                                          + 36 up, rounded to the placement grid
spine                            36 um                    sized by the top's horizontal wiring, which can run only
                                                          between the rows (Vilaine-IQ design review, Spine height)
channels                         10 um                    under the 12 um limit; rows stop short of every slice edge
top straps                       M7 5.4 um, M8/M9 8 um    M7 pairs over the slices meet their M6 pins; M8 and M9 mesh
                                                          under bumps on a 48 um pitch, 7 x 4 on the die
================================ ======================== =============================================================

The north row (``u_slice0`` to ``u_slice3``) is placed R0 and the south row
(``u_slice4`` to ``u_slice7``) MX, so both rows face the spine. ``disp_*``
enters on M7 over the whole north edge in bit order, ``issue_*`` leaves on
M7 on the south edge straight below each column's slice issue pins,
``cmpl_*`` enters in the channel between the middle columns, and the register port, flush, clocks, resets and scan are on
the west edge.


Clocking
--------

``clk`` enters on the west edge of the top. A trunk along the spine feeds the
eight slice clock pins and the top's clusters, and the top's tree is balanced
against each slice's insertion delay as its timing view gives it. Each slice
has one root clock gate next to its clock pin. The top has its own root gates
for the register block and for the pipeline and counter groups, open in reset
and while ``GATE_FORCE`` bit 8 is set. Below the root gates, entries,
watchdogs, age rows, scoreboard groups, counters and pipeline registers have
write enables that synthesis turns into clock gates. Root-gate enables come
straight from registers, because the root gate sees the clock earlier than
the flops behind it, so its enable has less of the cycle to settle.

``reg_clk`` clocks only the ``reg_clk`` side of the register port: the
four-phase state, the acknowledge synchronizer and the read-data capture.
Every crossing between ``clk`` and ``reg_clk`` is a level through a two-flop
synchronizer (request one way, acknowledge the other) or data held stable
while that level is up and sampled under it.


Resets
------

Both resets are asserted asynchronously into a reset synchronizer of their
own domain and released through it. Below the synchronizer every register
has a synchronous reset, because the library's scan flip-flops have none. The
top registers a copy of the synchronized core reset for each slice, so the
slices leave reset one cycle after the top. The synchronizer's output falls
as ``rst_n`` falls, and ``disp_ready``, ``flush_req`` and ``issue_valid`` are
gated by it at once. The top's own logic takes the reset one edge later,
from the synchronizer's output ORed with a registered copy of it, at the same
edge as the slices, and leaves it without delay. The constraints bound every
path from ``rst_n`` to one ``clk`` period, these outputs' budget included, so
the three outputs are low at the pins, with their budget met, at every edge
at which the logic behind them is reset, and a transfer taken at the edge
before is taken into logic that is not yet in reset. ``result``, the
register port's read data on the ``clk`` side, has no reset, since it is
sampled only under ``done``.

The minimum lengths in Vilaine-IQ interface, Resets, follow from the deepest
path and the handshake that each reset must clear. Inside the ``clk`` domain
``rst_n`` needs two cycles through its synchronizer, one for the slices'
reset register, one edge with the slices' root gates open (the gates are
open in reset) and one for the registered ``cfg_*`` copies, so five edges
with ``rst_n`` low clear it. The register port's handshake needs more. A
``done`` that the ``reg_clk`` side's synchronizer takes before the reset
clears it (up to two ``clk`` cycles after ``rst_n`` falls, since the logic
takes the reset at the second edge) is loaded into ``reg_rdata`` two
``reg_clk`` edges later, 20 ns, and the request's fall then reaches ``clk``
within three cycles. The ``clk`` side must not perform the access again, and
so rewrite ``result``, before that, and it can start an access two cycles
after ``rst_n`` rises. So ``rst_n`` must stay low for more than 20 ns and
three cycles: 23.5 ns at 850 MHz, 23 ns at 1 GHz. 32 cycles (37.6 ns and 32
ns) leave 14 ns and 9 ns of margin. Held
that long, ``result`` is stable whenever ``reg_rdata`` samples it, and an
access is either acknowledged with the data read before the reset or
performed once after it. ``reg_rst_n`` needs two edges through its
synchronizer and one to clear the four-phase state, so four cycles leave one
of margin.
The ``clk`` side keeps no state of an access beyond its request synchronizer,
so a core reset alone leaves the request level to be sampled again and the
access performed once after reset, and a register-port reset alone leaves the
``clk`` side to see the request fall and drop its acknowledge.

The synchronous reset of the ``reg_clk`` side acts only on an edge of
``reg_clk``, so from power-up its request register holds whatever value it
came up with until that edge. A ``clk`` side that leaves reset before it
takes such a request as an access: a write of random content to a register,
which the bench's random starts met at gate level (seed 1 of the 1 GHz top's
sign-off) and in the RTL (seed 452 of 600). From release 1.4 the 1 GHz grade
brings the ``reg_clk`` side's reset synchronizer (its second stage, ahead of
the scan bypass, so that shift never feeds the port's reset into ``clk``)
into ``clk`` through one more two-flop synchronizer, and the ``clk`` side
starts no access while it reads that side as in reset. It costs two flops and
a gate and no latency, since the ``reg_clk`` side leaves reset a cycle of its
own before it can send a request. Revision D brings the same guard to the
850 MHz grade (Revision D below). Release 1.1's top and revision B keep
release 1.2's logic, and the integration notes give the order of release
that avoids the fault there.


Test
----

Both levels have full scan. Every flop except the synchronizer and reset
synchronizer stages is swapped for a scan flop after the floorplan and
stitched by location after the first global placement. The library's scan
flop has only an inverted output, so chains may invert. Each slice has two
chains. The top passes the sixteen slice chains through to its ports and
stitches its own flops into three chains by clock domain (two on ``clk``, one
on ``reg_clk``), with no chain ending on a synchronizer's first stage. In
``scan_mode`` both reset synchronizers are bypassed, and ``scan_en`` drives
the test enable of every clock gate, so that shift reaches every flop.


Power
-----

The slice grid has M1 and M2 rails along the rows, M5 straps across them and
M6 straps along them, stopped around the keep-out, with the slice's supply
pins on M6. The top adds M7 straps over the slices, which meet the slices' M6
pins, and wide M8 and M9 straps. VDD and VSS bumps alternate on a 48 um pitch
over the whole block, and the grid is fed only at those bump sites in
sign-off.

The requirements allow a static drop of 3% per rail at 1.25 times full-load
power. Drop scales with current, so at full-load power the allowance is
3% / 1.25 = 2.4%. Drops of the top's grid and the slice's grid add at a
slice's cells, and the slice's own grid is short and dense, so the split is
1.8% in the top and 0.6% in the slice at full-load power. The locked limits
hold each level to its share.

Idle is the queue empty with no dispatch. Partial load is dispatch into two
enabled slices only. Full load is the sustained six-per-cycle workload over
all eight slices. Idle power must stay at or below 15% and partial at or
below 35% of full-load standard-cell power, on the final netlists with each
run's activity. At idle every slice's root gate is closed and the top's
pipeline gates see no valid, so what remains is the top's ungated
registers, its clock tree up to the gates, and leakage. At partial load the six
empty slices are gated and their tag-match arrays are isolated from the
wakeup broadcast.

The table below is written by ``scripts/power_ratio.sh`` from the final
netlists of run 45, whose layouts equal those of run 46 (Vilaine-IQ runs,
top-level area, power and hold recovery, commit cde1917), simulated with
each bench run's activity and analysed at the typical corner, in mW with the
ratio to full load in parentheses. Ops written into the slices stand for
dispatched ops, since each dispatched op is written into exactly one slice
two cycles after its transfer. The dispatch register's root gate
(``u_d0_gate``) stays open at idle, because its enable holds
``disp_ready[0]``. Its branch draws 0.204 mW at idle in run 45, 0.52% of
full-load power (``scripts/gate_power.tcl``), and closing it would need the ``disp_valid`` port on a
root gate's enable, so it stays open. Idle is 5.72% and partial load 28.56%
of full load.

================================== ====================== ========================= ==========================
item                               idle                   partial                   full load
================================== ====================== ========================= ==========================
bench run                          ``+test=idle``, seed 1 ``+test=partial``, seed 1 ``+test=workload``, seed 1
window (ns)                        112.308 to 817.908     261.660 to 1084.860       259.308 to 1729.308
cycles in the window               600                    700                       1250
ops written into slices per cycle  0.000                  2.000                     6.000
ops issued per cycle               0.000                  2.000                     6.000
slices that received ops           none                   2, 5                      0, 1, 2, 3, 4, 5, 6, 7
root gate enable, ``u_slice0``     0.0%                   0.0%                      100.0%
root gate enable, ``u_slice1``     0.0%                   0.0%                      100.0%
root gate enable, ``u_slice2``     0.0%                   100.0%                    100.0%
root gate enable, ``u_slice3``     0.0%                   0.0%                      100.0%
root gate enable, ``u_slice4``     0.0%                   0.0%                      100.0%
root gate enable, ``u_slice5``     0.0%                   100.0%                    100.0%
root gate enable, ``u_slice6``     0.0%                   0.0%                      100.0%
root gate enable, ``u_slice7``     0.0%                   0.0%                      100.0%
root gate enable, ``u_d0_gate``    100.0%                 100.0%                    100.0%
root gate enable, ``u_write_gate`` 0.0%                   100.0%                    100.0%
root gate enable, ``u_board_gate`` 0.0%                   100.0%                    100.0%
register toggles per cycle, top    0.77%                  4.16%                     15.04%
register toggles per cycle, slices 0.00%                  0.40%                     1.39%
top, clock (mW)                    0.903 (42.4%)          1.562 (73.3%)             2.131
top, sequential (mW)               0.677 (23.4%)          1.518 (52.6%)             2.887
top, combinational (mW)            0.260 (4.2%)           1.893 (30.6%)             6.194
top, leakage (mW)                  0.033 (128.3%)         0.031 (119.5%)            0.026
top, total (mW)                    1.872 (16.7%)          5.003 (44.5%)             11.238
slices, clock (mW)                 0.222 (3.1%)           2.005 (27.7%)             7.242
slices, sequential (mW)            0.008 (0.1%)           1.927 (26.9%)             7.157
slices, combinational (mW)         0.000 (0.0%)           2.187 (16.0%)             13.697
slices, leakage (mW)               0.155 (106.4%)         0.154 (105.7%)            0.146
slices, total (mW)                 0.385 (1.4%)           6.273 (22.2%)             28.242
both levels (mW)                   2.258 (5.72%)          11.277 (28.56%)           39.479
budget, ratio to full load         at most 15%            at most 35%
================================== ====================== ========================= ==========================

The static drop at 1.25 times full load, from the sign-off solves of run 45
scaled by ``scripts/ir_map.sh``, is 1.47% on VDD and 1.35% on VSS for both
levels together against 3% (top 1.14% and 1.06%, slice 0.33% and 0.29%).
The maps of the top's two rails, with each slice at its feed point, and of
the slice's VDD are ``doc/images/top_VDD.png``, ``top_VSS.png`` and
``slice_VDD.png``.


Revision B
----------

Revision B adds the read-only register ``ERR_KINDS`` at 0x07 (Vilaine-IQ
interface, Error kinds record). The error unit takes an error one cycle
after its source, through its registered ``error_any`` and
``error_number``, and by then only the first kind is left. The kinds taken
in a cycle are therefore registered as a seven-bit vector ``error_kinds``
beside ``error_number``, and the record ``err_kinds`` is set from that
vector under the same ``error_any`` or ``log_clear`` term that loads the log
and the count. Both are scan flops with a synchronous reset on the
synchronized ``rst_n``. The read leg joins the register read mux in
``viq_top_regs``, and bits 1 to 7 of the read data gain it.

Revision B is made as an ECO on release 1.1's routed top, so that release
1.1's sources and layout scripts stay as they are. ``eco/`` holds patches to
the RTL, the testbench and model, the four-state bench and the design file.
``make revb-layout`` applies them to a copy in ``build/revb/source``,
synthesizes the copy with the top's own settings, and works on a copy of
release 1.1's final database:

============================ ===============================================================================
step                         what is done
============================ ===============================================================================
cone (``eco_cone.py``)       the two netlists are compared register by register; the cones of the new
                             registers and of the changed ones (the read data of bits 1 to 7, and the
                             error count, see below) are traced back from the new netlist until they
                             reach logic that the release netlist has, found by structure or, for nets of
                             at most ten registers and ports, by value under random inputs
copy (``eco_revb.tcl``)      the cone's gates are created, the new registers as scan flops, the changed
                             registers' inputs are moved to them, and logic left without a load is removed
place                        new cells start at the centre of what they connect to and are legalized with
                             every start cell locked; fill cells give way and are put back
clock                        each new flop joins the leaf net of the nearest flop on the ungated ``clk``,
                             at most three on one leaf
scan                         the fourteen flops join the top's chain 16 at the link of the error unit
                             nearest to them, between ``err_count[7]`` and ``err_count[6]``, so the
                             chain's ports stay and its length grows from 853 to 867
route                        the nets of new cells and the nets that lost or gained a pin are routed
                             again, incrementally
repair (``eco_revb_repair``) setup and hold from extracted wires at the slow, typical and fast corners,
                             with start cells held at their size; hold repair runs only if an end falls
                             below the release's 8 ps margin
============================ ===============================================================================

Synthesis does not gate the log, the count or the record: their enable is
a multiplexer at the D input, so the record shares no clock gate and adds
none, and the clock tree gains only the fourteen sinks.

The count ``error_number`` has the same function in both revisions, but
the two syntheses build its 55-input sum differently, and the equivalence
proof of the release's sum against the new one stays undecided. Its cone
is therefore taken from the new netlist too, and the release's sum is
removed.

The cone holds 105 gates (30 of them full adders of the count) and the 14
flops, so the ECO adds 119 cells and removes 87, within the 150 that
revision B allows. The top grows from 21,970 to 22,002 placed and routed
cells, against a ceiling of 22,120 for revision B (Vilaine-IQ design
review, E1).

Speed grade 1 GHz
-----------------

The 1 GHz grade is revision B's function hardened anew at both levels for a
1.000 ns ``clk``: the release's RTL with revision B's patch, in the copy
that ``make revb-source`` builds, synthesized and laid out with the grade's
constraints. It drops into the chip where revision B stands, with the same
outline, ports, pin shapes, pin order and bumps. ``make grade-1g`` builds it
in ``build/slice_1g`` and ``build/top_1g``, beside the 850 MHz grade, whose
sources, scripts and figures do not change. ``VIQ_GRADE=1g`` selects the
grade's period in ``constraints/grades.sdc``, which both grades read, so
each period and port budget stands in one place.

Port budgets
~~~~~~~~~~~~

The top's port budgets stay absolute, because most of each is flight time
across the core. After the 35 ps of setup uncertainty they leave the block:

================================= ====== ======= =======================
ports                             budget 850 MHz 1 GHz, inside the block
================================= ====== ======= =======================
``disp_*``, ``flush_ack`` in      530 ps 611 ps  435 ps
``cmpl_*`` in                     590 ps 551 ps  375 ps
``issue_*`` out                   470 ps 671 ps  495 ps
``disp_ready``, ``flush_req`` out 530 ps 611 ps  435 ps
``reg_*`` in and out              45%    5.5 ns  5.5 ns of ``reg_clk``
================================= ====== ======= =======================

The slice's budgets are derived again from the top's floorplan (Vilaine-IQ
constraints, Slice port budgets). The top's share of each path is made of
cell and wire delays that do not scale with the clock, so the absolute
budgets stay, and those set at half the period follow it:

======================================= ======= ====== =========================================
slice ports                             850 MHz 1 GHz  rule at 1 GHz
======================================= ======= ====== =========================================
``wr_*``, ``wake_*``, ``cfg_hold``,     300 ps  300 ps the top's 270 ps from the spine centre;
``cfg_flush`` in                                       the slice keeps 665 ps before setup
``sbq_done``, ``sbq_ready``,            588 ps  500 ps half the period, above the top's 400 ps
``cfg_wd_count``, ``cfg_gate_force``,                  from the west end
``cfg_inject``, ``rst_n`` in
``iss_valid``, ``iss_op`` out           750 ps  750 ps the top's 250 ps, the 470 ps issue budget
                                                       and 30 ps of skew; the slice keeps 215 ps
``sbq_valid``, ``sbq_tag``, ``stat_*``, 588 ps  500 ps half the period, above the top's 410 ps
``err_*`` out                                          to a register at the west end
``scan_*``                              850 ps  750 ps the top's 45% (450 ps) and 300 ps of wire
======================================= ======= ====== =========================================

The boundary register skew stays at 30 ps at SS and FF. The registers on
port paths at both levels must be clocked within 30 ps of the mean arrival
that the budgets count from, because every budget above holds 30 ps for it.

Floorplan
~~~~~~~~~

=========================== ==================== =============================================================
item                        figure               derivation
=========================== ==================== =============================================================
slice synthesis at 1.000 ns 2,046.8 um2          13,887 cells, 0.3% above the 850 MHz synthesis
slice core                  69.714 x 58.590 um   2,046.8 um2 at 52% plus the 12.16 um square round the
                                                 keep-out, 1.19 times as wide as high, in whole sites and rows
slice die                   71.874 x 60.750 um   four rows round the core
keep-out                    10 x 10 um, M1 to M5 30% of the core width from the west edge, mid-height
slice pins                  south edge           the same order and layers, spread over the wider edge
top die                     319.950 x 173.340 um release 1.2's, kept
columns                     22.752 to 317.250 um the outer edges of release 1.2's columns
channels                    2.3 um               (294.5 um - 4 x 71.874 um) / 3; no rows, and the top's
                                                 wires cross the slices on M7
spine                       46.4 um              173.340 um - 2 x 2.7 um - 2 x 60.750 um, against 36.2 um
                                                 at 850 MHz
=========================== ==================== =============================================================

The spine carries all of the top's horizontal wiring, because the slices
block M1 to M6 and M7 runs north to south. With the 850 MHz slice's square
outline the grade's first layout left 524 tracks over capacity on M2, M4
and M6 in the middle of the spine, each at a column of the grid's stacks
under an M7 strap. The slice is therefore drawn wider than high, up to the
1.2:1 that the requirements allow, and the height it gives up goes to the
spine, which gains 28% more horizontal tracks. The channels, which hold no
cells, give up the width.

Clock, threshold voltages and closure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock structure is release 1.2's: the trunk along the spine, a tap for
each column, each slice's root gate beside its clock pin, and the same
trims of taps and slice pins. The grade's top builds the tree below the
taps of ``BUFx8``, ``BUFx12f`` and ``BUFx16f`` alone. A branch of small
buffers, built to bring a few ungated port registers to the gated trees'
latency, scales with the corner apart from the rest because its delay is
mostly wire, and at 1.000 ns that put the completion port's registers 57 ps
before the mean arrival at SS and 30 ps after it at FF.

Synthesis maps to RVT, LVT and SLVT at 1.000 ns, and the repairs of the
layout pick among them by slack, so SLVT lands where the paths are short of
time. The share stays under the 32% cap at both levels (Vilaine-IQ runs,
1 GHz grade). Useful skew is not used: the loop starts and ends on the
ready registers, which skew cannot shorten.

The census (Vilaine-IQ runs, 1 GHz census) put the slice's loop at
-91.8 ps, the write and wakeup inputs at -129.4 ps and the top's completion
port and broadcast at about -108 ps on release 1.2's layouts. Synthesis,
placement and repair at the grade's period closed the slice at its first
layout, with the loop's cells placed together and on SLVT where they were
short, so the loop was not fenced. The top needed the spine's height, the
tree above, and a second round of the hold ECO on its routed database.

Every other target of the grade is in cycles or ratios and carries over:
throughput, the cross-slice wakeup bound, idle and partial power as shares
of the 1 GHz full load, and the static drop, which is judged at the 1 GHz
full load against the same 0.6% and 1.8% shares.

Checks of the grade
~~~~~~~~~~~~~~~~~~~

``make own-checks-1g`` runs the project's scripts on the grade's sign-off
runs and on revision B's sources, with ``VIQ_GRADE=1g``: scan shift, the
four-state and random-start simulations, the SLVT share, flat timing,
boundary skew, the power ratios and the drop at 1.25 times full load. The
bench of the power and random-start runs takes the grade's period. The
register port's 10 ns clock is asynchronous to ``clk``, and at exactly
1.000 ns the bench's two clocks would keep one phase, so that its register
accesses that wait for a ``reg_clk`` edge clear of every ``clk`` edge never
start. The random-start runs therefore take ``clk`` at 0.998 ns, the
bench's 1 ps step off each half period. Sign-off's own bench runs at the
design file's 1.176 ns, and its workload for power at 1.000 ns.


Spare cells
-----------

The 1 GHz grade's base layers hold spare cells at both levels, so that a
later change can be made in metal only. ``flow/common/spares.tcl`` places
them after global placement and before the clock tree, in islands on
regular grids over each level's placement area. Every island holds the same
cells, chosen for the changes that this design is likely to need (register
fields, error masks, read-mux bits, compares). All of them are regular VT, so
no spare counts against the SLVT share.

========================= ===== =============================================
cell                      count use
========================= ===== =============================================
``SDFHx1_ASAP7_75t_R``    2     register, the scan flop of the scan swap
``NAND2x1_ASAP7_75t_R``   2
``NOR2x1_ASAP7_75t_R``    2
``INVx1_ASAP7_75t_R``     2
``AOI22x1_ASAP7_75t_R``   1
``OAI22x1_ASAP7_75t_R``   1
``XOR2x1_ASAP7_75t_R``    1
``BUFx2_ASAP7_75t_R``     1
``TIELOx1_ASAP7_75t_R``   1     holds every other input of the island low
========================= ===== =============================================

An island is two rows high, with the flops and the tie cell in one row
(2.862 um) and the gates in the other (3.618 um). From the cell LEF its 13
cells cover 1.750 um2. Gate inputs are tied to the island's tie cell and
outputs are left open. The gates are dont_touch, and every island is placed
FIRM at legal sites, so that later legalization moves the logic round it.

====== ============================================================== ======= ==========
level  grid                                                           islands spare area
====== ============================================================== ======= ==========
slice  6 x 5 over the core, 69.714 x 58.590 um                        30      52.5 um2
top    12 x 2 over the spine's rows, x 2.700 to 317.250 um and y      24
       64.530 to 108.810 um (314.550 x 44.280 um)
top    4 x 3 over the middle 90% of the cells of ``u_regs``,          12
       ``u_error``, ``u_flush`` and ``u_regport``
top    both grids                                                     36      63.0 um2
====== ============================================================== ======= ==========

In the slice the rows stop at the keep-out's blocked square, so no island
lands in it, and a grid point that falls inside the square moves to the
nearest free place. At the top the spine's rows are those that run at least 90% of the
core's width, between the slice rows less the 1.08 um row halo. The second
grid packs islands over the register file, the error unit, the flush unit and
the register port, where register and error changes land. It spans the
middle 90% of those cells on each axis, so that a stray cell does not stretch
it.

The spares take about 2% of each level's standard-cell area, and the check
on the base accepts 1.5% to 2.5%. The record gives each level's share from
the base runs. The slice keeps release 1.3's outline (71.874 x 60.750 um).
Its 52% starting utilization is the synthesized netlist's, and the spares
come on top of it.

Island distance and ECO margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change can neither resize nor move a cell. Every gate that it
adds is an x1 spare in a nearby island, and the wire from that gate to its
load is about as long as the way to the island. The base must therefore keep
enough setup slack, at the endpoints where changes are expected, for one
spare gate and that wire. The island distance and this ECO margin are
derived from ``NAND2x1_ASAP7_75t_R`` in the platform's SS library (RVT,
0.63 V, 100 C) as follows:

* The delay is the worst of the gate's four arcs (input A or B, output rising
  or falling), which is the rising output through the x1 pull-up.
* The input slew is 27.8 ps, the slew that a like gate gives into one load
  pin.
* The load is one pin of 0.99 fF, the largest input of the island's gates
  (``AOI22x1`` A1). ``NAND2x1`` A has 0.92 fF and ``SDFHx1`` D 0.51 fF.
* The wire is M2, the most resistive of the layers that the global router
  uses for signals (M2 to M6 in the slice, M2 to M7 at the top), at
  46.2 ohm/um and 0.185 fF/um from the platform's RC settings. The flow's
  own signal estimate is 32.3 ohm/um and 0.173 fF/um, which gives less.
* The cell delay is read at the pin plus the wire's capacitance, and the
  wire adds its distributed delay r L (c L / 2 + C\ :sub:`pin`).

========== ========= ========== ========== =========== ================
wire (um)  load (fF) cell (ps)  wire (ps)  total (ps)  output slew (ps)
========== ========= ========== ========== =========== ================
0          0.99      24.8       0.00       24.8        27.8
5          1.91      31.1       0.33       31.5        40.0
10         2.83      37.2       0.88       38.1        52.3
12         3.20      39.6       1.16       40.7        57.4
15         3.76      43.1       1.64       44.8        65.1
18         4.31      46.7       2.20       48.9        72.7
20         4.68      49.0       2.62       51.7        77.8
25         5.60      54.9       3.81       58.8        90.5
========== ========= ========== ========== =========== ================

The gate with its one load pin takes 24.8 ps, and each um of wire adds about
1.35 ps, nearly all of it as load on the x1 output. The specified ECO margin
of 25 ps therefore covers a spare gate whose load is inside its island (0.1 um
of wire). A gate at the island distance costs about twice that, and the base
is measured against both figures.

The farthest place from an island is half a pitch away on each axis. A
route runs along x and y, so its length is the sum of the two halves. The
diagonal is given for comparison. The unit grid is shown with the span that
those units' cells had in release 1.3's routed top.

============================= ==================== ================ ========== ==========
grid                          area (um)            pitch (um)       diagonal   route
============================= ==================== ================ ========== ==========
slice, 6 x 5                  69.71 x 58.59        11.62 x 11.72    8.3 um     11.7 um
top spine, 12 x 2             314.55 x 44.28       26.21 x 22.14    17.2 um    24.2 um
top units, 4 x 3              93.91 x 38.61        23.48 x 12.87    13.4 um    18.2 um
============================= ==================== ================ ========== ==========

The island distance is 20 um. It covers the unit grid's 18.2 um, and the
spine grid's islands among the units only shorten the way. The slice's grid
keeps every cell within 11.7 um. The spine grid's 24.2 um applies only to
logic outside the units, where no margin is kept and a change gets the slack
that its path has.

The ECO margin is 25 ps, as specified. The base keeps at least that setup
slack at SS at every endpoint of the register file (``u_regs``), the error
unit (``u_error``) and the flush unit (``u_flush``), and the own checks hold it
there. The delay at the island distance, 52 ps, is the slack that a change
needs when its gate lands at the far side of an island's reach. The record
gives the path report of the three units, the endpoints with less than 52 ps,
and the farthest of their registers from an island, all measured on the base.
A spare gate only adds delay, so hold needs no margin of its own.

Clock and scan of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the clock tree is built, every spare flop is connected to its level's
main clock net, the one that clocks the most flops. In the slice that is the
output of the root clock gate, and at the top the ungated ``clk``. The tree
builder then balances the spare flops with the other sinks, so that an ECO
register needs no clock rewiring and adds no skew. The flops are not
dont_touch, because the tree builder must be able to move their clock pins
to a branch. An ECO register takes its load condition from a spare gate
used as a hold mux on D.

The spare flops' D, SE and SI are tied low, and the chain stitchers of both
levels skip instances named ``spare_*``. An ECO that uses a spare flop
stitches it into the nearest chain of its clock in metal only, between two
neighbouring links, so that the chain's ports stay and the level keeps full
scan. The scan-shift script reads each chain's inversions from the netlist.

The top's 72 spare flops sit on the ungated ``clk`` and see every clock edge,
at idle too. Each slice's 60 sit behind its root gate. The record gives their
clock and leakage power.


Revision C
----------

Revision C adds ``report_only`` at bit 8 of ``WD_COUNT`` (Vilaine-IQ
interface, Report-only lost-wakeup check). It is a diagnostic setting for a
lost-wakeup check that fires on a workload where no wakeup was lost. It is
made on the 1 GHz grade only, as a metal-only ECO on the base's routed top.
The 850 MHz grade and revision B do not change, and the slices are the
base's.

The RTL change stays in the top's register block and error unit:

* ``viq_top_regs`` holds ``report_only``, written with the limit and reset
  by the synchronized ``rst_n``, and adds it to the read leg of
  ``WD_COUNT``.
* In ``viq_top_error`` the eight watchdog requests are masked with
  ``report_only`` where they are captured, so that a held-out request never
  reaches the ranking, the error flag, the flush or the count. A new
  register, ``watchdog_deferred``, records in the same cycle that a request
  was held out, and the kinds vector takes it with the captured requests, so
  a deferred lost wakeup sets bit 6 of ``ERR_KINDS``. One sampled
  ``report_only``, the value in the cycle in which the slice raises the
  request, serves all of them. Masking at the capture keeps the mask off the
  error count's adder tree, which has the unit's least slack.
* ``watchdog_deferred`` sets the one-bit flag ``deferred``. The flag is
  cleared by reset, by ``cfg_flush`` (the flush reaching the slices) and
  when the deferred error is taken, and a clear wins over a set. The
  deferred error is taken when the flag is set, ``report_only`` is 0 and no
  other request is ranked in that cycle. It enters the error unit's stage
  registers as kind 6 with slice, entry and ``rob_id`` zero, so that the
  log, the count, the kinds record and the flush treat it as any other
  error.

``eco/revc_rtl.patch`` and ``eco/revc_design.patch`` are applied to revision
B's patched copy in ``build/revc_1g/source`` (``make revc-source``), which is
synthesized with the grade's top settings (``make revc-synth``). The locked
testbench in the checkout is not edited.

Metal-only ECO
~~~~~~~~~~~~~~

The ECO is a scripted stage on the base's routed top. No cell is added,
moved, resized or removed, and no instance is renamed, because the frozen
check would see a renamed cell as one removed and one added.

================ =================================================================================
step             what is done
================ =================================================================================
synthesis        the patched copy is synthesized with the operator choices that the base top's
                 synthesis recorded, so that logic the change leaves alone (the error count's
                 adder tree) keeps the base's structure; its netlist is the reference for
                 equivalence
mapping          the changed cone is mapped by hand onto spare cells in the islands nearest its
                 loads; ``report_only``, ``deferred`` and ``watchdog_deferred`` become spare
                 flops with their own hold mux
shared gates     a register whose load condition changes, while the base netlist folds its enable
                 into a clock gate that other registers share (the log, count and kinds record can
                 share one), is made again on a spare flop with its own hold mux, because widening
                 the shared gate's enable would load the other registers too
scan             each used spare flop is stitched into the nearest chain of its clock, chain ports
                 unchanged
route            the changed nets are rerouted incrementally
fill and GDS     fill is redone round the new wires, and GDS and views are written
================ =================================================================================

The ECO record keeps the map from each used spare to its RTL register.
Equivalence does not need it, because it matches renamed and cloned
registers, needs no entry for tied, unloaded spares, and fails on an
undecided point.

The configuration ``viq_top_1g_revc`` signs the ECO off against the same
locked limits as the base top:

================ ===================================================================================
check            what must hold
================ ===================================================================================
frozen           against the base's routed top: ``base_layers``, ports, pins, pin order and outline
                 kept, and the layers that the ECO must not change; the configuration names the
                 layers that it changes, each with its reason
equivalence      the ECO's netlist equals revision C's resynthesized RTL
timing           setup at least 0 and hold at least +5.0 ps at SS and FF, in flat timing too; a
                 miss is closed with spares and rerouting only and never reopens the base layers
scan shift       all 19 chains shift intact on revision C's netlist
own scripts      the four-state and random-start simulations on revision C's copy of the sources
================ ===================================================================================


Revision D
----------

Revision D is revision B with the 1 GHz grade's register-port reset guard
(Resets above) and no other change. It is made as an ECO on revision B's
routed top and replaces revision B as the 850 MHz grade's hand-off. The
slices are release 1.0's, and their databases and views are reused. Release
1.1's top, revision B and both 1 GHz configurations keep their sources and
scripts, and their netlists and DEFs must come out byte for byte as in
release 1.4.

The request register of the ``reg_clk`` side has a synchronous reset on
``reg_clk``, so from power-up it holds a random value until the first
``reg_clk`` edge in reset. A ``clk`` side released before that edge sees the
request through ``u_regport.u_request_sync`` and performs an access with a
random address and random data. No port may accept a transfer while the
logic behind it is in reset, and release 1.1's top and revision B break that
rule at power-up.

The guard takes the second stage of ``u_port_reset``, the ``reg_clk`` side's
reset synchronizer, ahead of the scan bypass and brings it into ``clk``
through the two-flop synchronizer ``u_regport.u_port_sync``. The ``clk`` side
starts no access while it reads that side as in reset. An access already
under way when ``reg_rst_n`` falls completes or is abandoned as Vilaine-IQ
interface, Resets, states. Both new flops are non-scan, as every synchronizer
stage is, and the chains and their ports do not change. The configuration
declares the crossing as the 1 GHz grade's does.

Sources and synthesis
~~~~~~~~~~~~~~~~~~~~~

``make revd-layout`` runs the whole stage. Its copy of the sources,
``build/revd/source``, is made from revision B's copy (``build/revb/source``)
with ``eco/grade_1g_rtl.patch`` and ``eco/grade_1g_bench.patch``, the same
files that the 1 GHz grade applies, and ``eco/revd_design.patch``, which
changes only the design file's paths. No 1 GHz target or folder is needed,
and a later change to the 1 GHz grade alone cannot alter the 850 MHz
hand-off.
The copy's ``rtl/``, ``tb/`` and ``model/`` equal those of the 1 GHz grade's
copy (``diff -r`` finds no difference), and its ``design.json`` differs only
in its paths. The locked testbench in the checkout is not edited.

The copy is synthesized with the top's settings on the operator choices that
revision B's synthesis recorded, and all 18 operators follow them, so that
logic which the guard leaves alone keeps revision B's structure.

============= ====== =========
synthesis     cells  registers
============= ====== =========
revision B    14,934 2,246
revision D    14,830 2,248
============= ====== =========

ECO on the routed top
~~~~~~~~~~~~~~~~~~~~~

The cone is taken by ``flow/viq_top/eco_cone_routed.py`` against revision
B's routed netlist rather than its synthesized one, because the cells of the
routed netlist are those of the start database. Three differences from
synthesis are read through: a scan flop counts as the plain flop that it
replaced, a clock gate that the tree resized counts as the gate that
synthesis gave, and scan outputs, which the layout's scan insertion drives,
are not compared. The comparison finds two new registers and one changed
register input, the D of ``u_regport.access``.

================================== ========== ======= ===========================================================
cell                               type       change  use
================================== ========== ======= ===========================================================
``u_regport.u_port_sync.u_first``  DFFHQNx1   added   first stage of the guard's synchronizer
``u_regport.u_port_sync.u_second`` DFFHQNx1   added   second stage
``revd_cell_0``                    AND3x1     added   new D logic of ``u_regport.access``
``revd_cell_1``                    INVx1      added   on the output of ``u_port_reset.u_second``, into
                                                      ``u_port_sync.u_first``
``_25632_``                        AND2x2     removed old D gate of ``access``, left without its only load
================================== ========== ======= ===========================================================

``flow/viq_top/eco_revd.tcl`` and ``flow/viq_top/eco_revd_repair.tcl`` then
work on a copy of revision B's routed database:

============================ ===============================================================================
step                         what is done
============================ ===============================================================================
copy                         the four cells are created, the D of ``access`` is moved to ``revd_cell_0``,
                             and ``_25632_`` is removed
place                        the flops start beside ``u_regport.u_request_sync``, and the new cells are
                             legalized with every start cell locked
clock                        both flops join ``clknet_leaf_4_clk_tap0_out``, the net that clocks
                             ``u_regport.u_request_sync``; the script stops unless that net reaches the
                             ``clk`` port through buffers alone
scan                         none, the chains keep their flops and ports
route                        the nets of the new cells and the nets that lost or gained a pin are routed
                             again, incrementally
repair (``eco_revd_repair``) setup and hold from extracted wires, with start cells held at their size; hold
                             repair runs only if an end falls below the 8 ps margin
final                        fill, the final report, GDS and views, as for revision B
============================ ===============================================================================

The guard's flops must never sit behind a clock gate. The register file's
and the error log's gated branches can stay shut after ``rst_n`` ends with no
write pending, and the guard would then read the ``reg_clk`` side as in reset
for ever, so that no access starts and ``reg_ack`` never rises. For this
reason the ECO joins the ungated net of the existing request synchronizer
and does not take the nearest leaf.

In the stage's run no start cell moved and 9 nets were routed again. The
worst hold, 10.5 ps at the fast corner, cleared the 8 ps margin, so no repair
cell was added (Vilaine-IQ runs, revision D).

Cell count
~~~~~~~~~~

The plan allows the ECO at most 20 added cells. The ceiling of revision D's
top is therefore revision B's 22,002 placed and routed cells plus 20, which
gives 22,022. Revision B's own ceiling of 22,120 plus 20 would leave 138
cells of room, far more than a guard of two flops and two gates needs.

================================== ======
item                               cells
================================== ======
revision B, placed and routed      22,002
added by the ECO                   4
removed by the ECO                 1
revision D, sign-off, run 64       22,005
ceiling                            22,022
================================== ======

Sign-off's size check gave the placed count (Vilaine-IQ runs, revision D).

Sign-off
~~~~~~~~

The configuration ``viq_top_revd`` includes the locked
``viq_top.limits.toml`` and names the copy's design and bench. Its
``[frozen]`` table against revision B's routed top keeps ports, pins, pin
order, outline, placement and clock tree. Every change that the cone copy
makes to a kept item is listed under ``except`` with its reason: the two
flops, which are new sinks of the clock tree, and ``_25632_``, which leaves
the placement. The two copied gates change no kept item, and sign-off fails
an ``except`` name that matches no change, so they are counted in
``cells_added`` instead. The ECO record lists every added, removed and resized
cell. The goals are ``placed_cells`` at most 22,022, ``cells_added`` at
most 20 and ``cells_moved`` 0.

Revision D must meet every target that revision B meets, measured the same
way: setup at least +30 ps, hold at least +5.0 ps at SS and FF and in flat
timing, boundary register skew at most 30 ps, the SLVT share, idle and
partial power, the top's own full-load power at least 10% below release
1.0's 13.389 mW, the static drop, every chain shifted intact, and the
four-state and random-start runs. Every project script must pass on it,
``scripts/regport_powerup.sh`` included, and equivalence must prove its
routed netlist equal to its RTL.

Revision D's ECO is run by ``make revd-layout`` at release 1.5 (tag
``v1.5``), where ``make signoff`` also builds release 1.1's top, revision B
and the 1 GHz base with revision C. Revision E replaces all of them.


Revision E
----------

Revision E is the hand-off of both grades: revision D at 850 MHz and
revision C at 1 GHz, each with four changes, laid out anew at both levels.

* The ports are gated by the core reset (Resets above), so that no group is
  accepted, issued or flushed at the edge whose synchronous reset clears the
  logic behind it.
* An error whose cause lies in a cycle of a flush starts no flush. Every
  error source reaches the error unit's flush register two cycles after its
  cause: a dispatch parity error through the D0 register and the parity
  register, a completion parity error through the completion register and
  its delay to rank with dispatch errors, a count error through the
  completion or issue register and the count register, and a slice's error
  through its own error register and the top's capture. The error unit
  delays the flush unit's idle state by two cycles and starts a flush only
  for an error whose cause saw it idle. An error that reaches the flush
  register while the unit is busy joins the flush under way, as before.
  Revision C's deferred flag is set only by a lost wakeup whose cause saw
  the unit idle (an entry that expires inside a flush is freed by it), and
  its deferred error is taken, and judged by the idle state, in its own
  cycle.
* ``rst_n`` is held at least 32 ``clk`` cycles, long enough for the
  register port's handshake (Resets above).
* ``scan_en`` is timed. Sign-off's modes no longer hold it by case analysis,
  the flow constrains it as the other scan inputs, and the slice's timing
  views carry its arcs, so that its budget in the integration notes is
  checked at both levels. At the top it enables chains of both clocks, so it
  takes the 45% of each, and its launch on one clock into the other's
  registers is bounded as a crossing. The slice rebuilds its ``scan_en``
  tree after placement repair and takes the clock gates' early clock into
  account (Vilaine-IQ runs, scan enable timing). At 1 GHz the slice's share of
  the scan budget grows by 100 ps, taken from the top's 300, since the top's
  tree reaches the farthest slice in 172 ps at SS.

The last change alters the flow's constraints of both levels, and the flow
reads them at every stage, so both slices and both tops are laid out again
with the same scripts. The 1 GHz grade's base layers are therefore not kept:
its spare cells are placed again by the same script, ready for later
metal-only changes, and revision C's change is part of the new netlist. Each top
keeps revision B's outline and pins, which ``flow/viq_top/kept_pins.def``
holds (written by ``scripts/kept_pins.sh`` from revision B's routed top at
release 1.5), so each hand-off drops into the same chip as before. The
pins of both new tops are compared with that top's once, in the run record.
The ECO scripts of revisions B, C and D and their patches stay in the tree
and run at release 1.5.

========================== ===================================== ==========================================
item                       850 MHz                               1 GHz
========================== ===================================== ==========================================
sources                    ``build/reve/source``: revision D's   ``build/reve_1g/source``: revision C's
                           copy with ``eco/reve_rtl.patch``,     copy with ``eco/reve_1g_rtl.patch``,
                           ``reve_bench.patch`` and              ``reve_1g_bench.patch`` and
                           ``reve_design.patch``                 ``reve_1g_design.patch``
layouts                    ``build/slice``, ``build/top``        ``build/slice_1g``, ``build/top_1g``
configurations             ``viq_slice``, ``viq_top_reve``       ``viq_slice_1g``, ``viq_top_1g_reve``
limits                     ``viq_slice.limits.toml``,            ``viq_slice_1g.limits.toml``,
                           ``viq_top.limits.toml``               ``viq_top_1g.limits.toml``
========================== ===================================== ==========================================

The RTL patches of the two grades differ only where revision C's error unit
differs. The bench patches add a test for each change. ``viq_top_1g_reve``
keeps a ``[frozen]`` table against the 850 MHz top that holds ports, pins,
pin order and outline.

Revision E must meet the targets of the hand-off it replaces, measured the
same way: SIGNOFF PASS with the release bars at the four configurations,
setup at least +30 ps at 850 MHz and at least 0 at 1 GHz, hold at least +5.0
ps at SS and FF at both levels and in flat timing, boundary register skew at
most 30 ps, the SLVT share, idle and partial power, the top's own full-load
power at 850 MHz at least 10% below release 1.0's 13.389 mW, the static
drop, every
chain shifted intact, the four-state, random-start and power-up runs, and
every other project script. ``make signoff`` builds, signs off and checks
these four configurations and no other.
