Spare cells in the 1 GHz base
=============================

The 1 GHz grade's base layers carry spare cells at both levels (Vilaine-IQ
plan, Spare cells). This record covers their placement, their cost against
release 1.3 (run 58, commit 673dfdd) and the base's sign-off with them, run
59 on the working build at the commits from 6a1b8b3 to be850b0. Its figures
were recorded into ``runs/signoff.csv`` by ``scripts/record_figures.py``.


Placement
---------

``flow/common/spares.tcl`` runs after global placement at both levels. Each
island holds two ``SDFHx1``, two ``NAND2x1``, two ``NOR2x1``, two ``INVx1``,
one ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and ``BUFx2`` (all regular VT) and
one ``TIELOx1``, on two rows, 1.750 um2 in all. The first run failed at the
first line that read a setting, because the flow sources the hook inside a
proc. The second put the slice's spare flops on its gated root clock,
``_02681_``, which the tree builder then served; a rule that took the
ungated port net failed the slice's clock-root step, which expects the root
gate and its enable register alone on that net, and was dropped.

=================== =========================== ========= =========== ===========================
level               grid                        islands   area        share of the cells
=================== =========================== ========= =========== ===========================
``viq_slice_1g``    6 x 5 over the core         30        52.49 um2   2.19% placed, 1.96% routed
``viq_top_1g``      12 x 2 over the spine,      36        62.99 um2   2.71% placed, 2.02% routed
                    4 x 3 over the units
=================== =========================== ========= =========== ===========================

The slice's floorplan check passes with the spares (``PASS spare_mix 30
islands of 13 cells``, ``spare_keepout 0 inside``, ``spare_vt 390 spare
cells, none SLVT``, ``spare_share 2.19%``). The slice's starting
utilization stays 52.0% of its synthesized netlist, and its outline stays
71.874 x 60.750 um.

The farthest register of each unit from an island, on the routed top
(``scripts/spare_distance.sh``, limit 20 um, the plan's island distance):

=========== ========= ============= =============================================
unit        registers farthest      register and island
=========== ========= ============= =============================================
u_regs      55        11.1 um       ``cfg_inject[3]``, spare_35
u_error     213       17.0 um       ``rob_seen[46]``, spare_27
u_flush     30        19.0 um       ``cfg_hold[7]``, spare_27
=========== ========= ============= =============================================


Cost against release 1.3
------------------------

================================ ============== ============== ============== ==============
figure                           slice, 1.3     slice, run 59  top, 1.3       top, run 59
================================ ============== ============== ============== ==============
cells placed and routed          17,395         17,937         22,910         23,083
cell area                        2,564 um2      2,681 um2      3,069 um2      3,122 um2
leakage                          0.069 mW       0.068 mW       0.060 mW       0.034 mW
clock power                      1.071 mW       1.527 mW       2.149 mW       2.390 mW
total power (top: all levels)    3.961 mW       4.499 mW       42.97 mW       47.23 mW
setup slack, SS                  +10.6 ps       +5.4 ps        +4.7 ps        +2.4 ps
hold slack, FF                   +8.9 ps        +9.6 ps        +9.8 ps        +10.3 ps
global-route overflow            1              1              21 (20 end)    15 (17 end)
================================ ============== ============== ============== ==============

Power is sign-off's at the 1 GHz full load. The clock power is the spares'
main cost: the slice's 60 spare flops are a tenth more sinks on its root
clock, spread over the core, and the slice's clock power rose by 0.46 mW,
eight times over in the top's total. Leakage fell at the top, a change whose
cause was not looked into. The overflow is the first global route's count and, in
brackets, the count after the last repair. The 16 entries of the congestion report after the
repairs are all horizontal, in the spine at x = 178 to 211 um along its
edges (y = 65 to 66 um and 102 to 109 um), one or two tracks each: the band
where release 1.3's 21 tracks lay, whose cause is the spine's horizontal
capacity under the grid's via stacks (Vilaine-IQ runs, 1 GHz grade).


Setup at the top
----------------

The first sign-off of the top with spares failed setup by 1.5 ps, on the
``cmpl_tag[27]`` input into ``u_complete.parity_error[3]``, where the flow's
own timing read +2.7 ps. The routed hold repair had taken setup from
+29.4 ps to +3.5 ps. It now keeps 8 ps of setup (``ECO_SETUP_MARGIN``), and
the flow ends at +7.3 ps with hold at +27.4, +16.5 and +8.6 ps at SS, TT
and FF; sign-off reads +2.4 ps.

Flat timing with the slices (``scripts/flat_timing.sh``) then read this
base at -3.4 ps at SS, on ``cmpl_tag[27]`` into ``u_complete.wake_valid[3]``
and ``parity_error[3]`` and on ``cmpl_tag[59]`` into ``wake_valid[6]``,
where release 1.3 read +6.1 ps. Two attempts to buy those picoseconds in the
flow failed, and the base stayed at the 8 ps margin:

======================================== ============ ========================== ==========
attempt                                  flow setup   flow hold, SS / TT / FF    overflow
======================================== ============ ========================== ==========
8 ps kept through hold repair (kept)     +7.3 ps      +27.4 / +16.5 / +8.6 ps    15 (17)
15 ps kept through hold repair           +15.9 ps     -11.4 / -13.6 / -14.0 ps   15 (17)
completion inputs timed 12 ps later      +13.6 ps     +18.2 / +10.7 / +6.4 ps    60 (50)
======================================== ============ ========================== ==========

With 15 ps kept, the hold repair could no longer pad the input paths that
need it. Timing the completion inputs later changed the synthesized netlist
and its placement, and the global route ended 50 tracks over against the
limit of 39; its own setup figure is on the tighter inputs.

The ECO margin at every endpoint of the register file, error unit and flush
unit, from the sign-off run's own database and parasitics at SS
(``scripts/unit_margin.sh``, 301 endpoints, 25 ps)::

    PATH      46.6  u_flush.cfg_flush[4]$_SDFF_PP0_/D        from flush_ack
    PATH      47.5  u_flush.cfg_flush[0]$_SDFF_PP0_/D        from flush_ack
    PATH      59.6  u_error.error_number[4]$_DFF_P_/D        from u_error.watchdog_seen[6]$_DFF_P_/QN
    PASS unit_margin_u_regs 55 endpoints, worst 158.5 ps at u_regs.gate_force[8]$_DFFE_PP_/D
    PASS unit_margin_u_error 215 endpoints, worst 59.6 ps at u_error.error_number[4]$_DFF_P_/D
    PASS unit_margin_u_flush 31 endpoints, worst 46.6 ps at u_flush.cfg_flush[4]$_SDFF_PP0_/D

Four endpoints, ``u_flush.cfg_flush[0]`` to ``[2]`` and ``[4]`` from the
``flush_ack`` input, have less than the 52 ps that a spare gate costs at
the island distance.


The flow's view of scan_en
--------------------------

Before the grade's flow constraints left ``scan_en`` untimed, the flow's
final report at the top read::

    worst slack max -12.30
    Startpoint: scan_en (input port clocked by clk) | Endpoint: clockgate$_25 (... clocked by reg_clk) | -12.30
    Startpoint: cmpl_tag[44] (input port clocked by clk) | Endpoint: u_complete.wake_tag[44]$_DFFE_PP_ | 7.63

and after it::

    worst slack max 2.66
    Startpoint: cmpl_tag[27] (input port clocked by clk) | Endpoint: u_complete.parity_error[3]$_DFF_P_ | 2.66

Sign-off holds ``scan_en`` at 0 in ``func`` and at 1 in ``shift`` and never
times it; the flow now agrees, and the input path that sign-off found short
is the one that the flow shows first.


Sign-off
--------

``viq_slice_1g`` passed every check but the record, which run 59 rewrote;
run again::

    SIGNOFF PASS viq_slice_1g: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN viq_top_1g (not signed off): 31 passed; open: gatesim; not applicable: antenna, faults


``viq_top_1g`` passed every check but three: the record (the power, from the
slices' clock power), the slice's level (whose report held the record's
failure) and gate-level simulation of ``test=resets`` from the random start
of seed 1. That run sees ``disp_ready`` offer four of six lanes for 40
cycles after the first reset while every slice is empty. The same netlist
passed seeds 2 to 260 but 79, release 1.3's routed top failed seed 218 of
260 alike, and the RTL passed seeds 1 to 201 from random starts. It is a
power-up state that the gate-level netlists keep past reset, which the
spares did not make but moved onto the sign-off's seed 1; its cause was not
found in run 59, and it stood in ``signoff/pending``. Run 61 found it, a
register request left from power-up that the ``clk`` side performed, and
fixed it in the grade (Vilaine-IQ runs, the register port from power-up).


What failed or went unchecked
-----------------------------

* Gate-level ``test=resets`` from seed 1, above.
* Flat timing of the base at -3.4 ps on three completion input paths, above.
* The clock power of the spare flops, 0.46 mW a slice, was not weighed
  against fewer flops per island; the mix is the plan's.
* The top's share at placement, 2.71% of the placed cells, is above the
  band that the slice's check holds; the band is checked on the slice alone.
