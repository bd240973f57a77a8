Scan enable timing
==================

Until release 1.5 ``scan_en`` was held at 0 in ``func`` and at 1 in ``shift``
by case analysis, at both levels and in the slice's timing views, and the
flow gave it eight core cycles (850 MHz) or a false path (1 GHz). No path
from it to a scan flop's ``SE`` or a clock gate's test enable was timed, and
the 1 GHz placement check let the 2,847 scan enables of the slice pass as
unconstrained endpoints. At 2e115a0 ``scan_en`` became an input like the
other scan ports, timed against its budget in both modes and in the flow
(Vilaine-IQ constraints, Clocks and modes). This record covers runs 66 and
67 on the working build, the slices of both grades with
``signoff run --only slack,sdc,constrained,clocks,electrical``, and a probe
of the 850 MHz top. The figures of a scan_en path are those of its
endpoints in ``timing/MODE/CORNER/sta.tsv`` of each run's output.


Run 66: the constraints alone
-----------------------------

With the release's flow both slices missed setup at SS, the 850 MHz slice
on the root clock gate alone::

    fail setup/func/SS: -0.034438 ns (at least 0), scan_en to u_clock_gate.u_icg/SE; 22 of 8374 endpoints miss
    fail setup/func/SS: -0.16945 ns (at least 0), scan_en to u_clock_gate.u_icg/SE; 2953 of 8374 endpoints miss

The 1 GHz path, from the flow's final report::

    u_clock_gate.u_icg/CLK (ICGx2_ASAP7_75t_R)          6.8
    payload[1656]$_DFFE_PP_/CLK (reference)           287.1
    input external delay                      750.0  1037.1
    input49/Y (BUFx12f_ASAP7_75t_SL)           23.0  1075.1
    u_clock_gate.u_icg/SE                             1076.8
    library setup time                        -63.5   905.9   (after 35 ps of uncertainty)
    slack                                            -170.9

The budget counts from the registers' mean clock arrival, 287 ps after the
clock pin, but the root gate takes the clock at the pin, so its test enable
loses the whole insertion delay of the tree below it. The RVT gate needs
63 ps of setup. Behind it, the inferred clock gates take the clock 50 to
90 ps before their registers and set up in 37 to 106 ps (the DC gates are the
slowest), and the scan flops' ``SE`` sets up in 60 to 70 ps at SS. The
placement repair had buffered ``scan_en`` for slew and fanout, in up to
nine levels and up to 453 buffers and inverters. Thousands of failing scan enables
also took the 1 GHz repair off its functional paths, which fell to -95 ps.


Run 67: the fix in the flow
---------------------------

e5e0acb and 69a2fe8 change the slice's flow only:

* The root gate is swapped to its SLVT twin before the tree (37 against
  59 ps of setup at SS) and takes ``scan_en`` from a port buffer of its own
  beside it.
* After the placement repair, ``scan_enable_tree.tcl`` plans the tree
  again from the loads' places: branch, middle and leaf buffers over the
  flops (groups of up to 4, 8 and 24), and one branch level over the 166
  clock gates (up to 48 each), all SLVT and kept dont_touch.
* The clock tree is built of LVT buffers, which cuts the insertion delay
  below the root gate at SS from about 245 to 175 ps at 850 MHz and from
  about 285 to 190 ps at 1 GHz.
* The slice's layout keeps off the DC clock gates.

Trials of each step on the 1 GHz slice, made from the working tree in
scratch build folders, moved the root gate's slack from -171 to -81 ps
(SLVT gate), -27 ps (LVT tree) and -4 ps (the gate on the port net, which
sign-off's port-buffer check refused). A tree of grid clusters left up to
99 loads on one leaf, and repair rebuilt an undone tree into seven levels;
halving the loads' extent and keeping the tree fixed gave the tree above.
With SLVT tree buffers the results were no better than with LVT.

=========================================== ============ ============ ============ ============
worst at SS, ``func`` (ps)                  850, base    850, run 66  850, run 67  1 GHz,
                                                                                   run 67
=========================================== ============ ============ ============ ============
``scan_en`` to the root gate                untimed      -34.4        +39.5        -34.0
``scan_en`` to the inferred gates           untimed      -9.7         +66.1        -34.4
``scan_en`` to the flops' ``SE``            untimed      +16.8        +43.7        -35.6
other paths                                 +34.3        +10.0        +42.9        -33.8
hold, SS / FF                               +37.0 /      +19.8 /      +28.9 /      +12.9 /
                                            +11.2        +10.8        +8.0         +5.6
=========================================== ============ ============ ============ ============

The base column is release 1.5's flow and constraints built again here, and
gives release 1.5's figures. The 1 GHz slice of run 66 read -169.4 (root
gate), -104.6 (gates), -68.9 (flops) and -95.4 ps (other paths), with hold at
+0.7 ps at FF, against +5.4 ps and +9.6 ps at FF for release 1.5's.

In ``shift`` every ``scan_en`` path has over 4.7 ns of setup slack, and its
hold equals that of ``func``: +50.5 ps at SS and +34.3 ps at FF at 850 MHz,
+53.3 and +40.7 ps at 1 GHz. ``constrained``, ``sdc``, ``clocks``,
``electrical`` and, in a run of its own, ``exceptions`` pass at both grades,
and the slices' views now carry ``scan_en``'s setup and hold arcs to
``clk``.


The 1 GHz slice
---------------

At 1 GHz the budget of 750 ps leaves 215 ps after the uncertainty. The root
gate spends about 190 ps of that on the tree below it, the port and its
buffer 25 ps and its setup 37 ps. Each inferred gate takes the clock 50 to
90 ps early and sets up in 36 to 58 ps, so about 70 ps is left for a tree to
166 gates across the slice, which needs about 100. Each flop sets up in about
60 ps and may see the clock up to 30 ps before the mean, so about 110 ps is
left for a tree to 2,680 loads, which needs about 145. All three miss by
about 35 ps, and with 2,728 endpoints failing the repair does not reach the
functional paths, which end at -33.8 ps (``wr_valid`` into ``ready[15]``).
A trial with ``scan_en`` cut in the flow alone closed those paths after
the tree (+12.6 ps), so the scan enables are the cause.

Closing the grade needs more than the flow: a faster ``scan_en`` trunk at
the top with the slice's budget derived again from it (the top's share is
300 ps for 330 um), a stage of ``scan_en`` inside the slice, or LVT scan
flops (44 against 62 ps of ``SE`` setup). Run 69 took the first: the top's
tree reached the farthest slice in 172 ps at SS, so the slice's share at 1
GHz became the top's 45% plus 200 ps (650 ps), and the slice met setup at SS
with +25.8 ps (Vilaine-IQ runs, revision E).


Placement check
---------------

``flow/common/report_placed.tcl`` fails on any line of ``check_setup`` that
reports unconstrained or unclocked endpoints, the singular form included,
which the earlier match on "There are" let through. Both grades' placement
checks pass with no such endpoint. On scratch copies of the 850 MHz slice's
``3_place.sdc`` the check failed (exit 2) as it should::

    without scan_en's input delays:   fault: Warning: There are 2847 unconstrained endpoints.
    without err_parity's output delay: fault: Warning: There is 1 unconstrained endpoint.

Its first run on the new tree also failed, on 306 supply pins that the new
buffers had not been joined to; the script now calls ``global_connect``.


The 850 MHz top
---------------

``make top-layout`` on run 67's slice, then ``signoff run signoff/viq_top.toml
--only slack,sdc,constrained,clocks,electrical``. The top's RTL will change,
so this is a probe of the constraints, not a sign-off of the layout.

The first probe failed ``constrained``: full false paths had cut a launch of
``scan_en`` on one clock from the other clock's registers, and sign-off wants
every crossing bounded::

    fail crossings/func: clk to reg_clk: no bound on the paths to u_regport.reg_ack$_DFFE_PP_/SE, ... and 36 more; reg_clk to clk: no bound on the paths to clockgate$_1/SE, ... and 2287 more

They became bounds of 10 ns through the port, with the crossings' hold cut,
and the top was laid out again. All six timing checks then passed
(``exceptions`` included), with +75.9 ps of setup at SS and +10.1 ps of hold
at FF overall. The bounds count as 14 exceptions over 14,126 excepted
endpoints (168 before), which are the 2,327 loads of ``scan_en`` in each mode
and corner; only their launch on the other clock is excepted.

====================================== ============ ============ ============ ============
worst ``scan_en`` path (ps)            setup, SS    setup, FF    hold, SS     hold, FF
====================================== ============ ============ ============ ============
``func``                               +94.8        +307.4       +36.9        +27.4
``shift``                              +4639.9      +5015.8      +36.9        +27.4
====================================== ============ ============ ============ ============

The worst setup in ``func`` is into ``u_slice0/scan_en``, through the slice's
view, and in ``shift`` into ``u_regport.reg_rdata[4]`` on ``reg_clk``. Both
holds are at ``u_scrub.query_tag[109]``. The top's clock gates have at least
+104.2 ps at SS. The top's placement check passes, with ``scan_en`` in 100
buffers and inverters over nine levels to 2,327 loads.


What failed or went unchecked
-----------------------------

* The 1 GHz slice missed setup at SS by 35.6 ps in run 67, above; run 69
  closed it with the budget split.
* Only the timing checks were run. The whole sign-off, the own scripts (scan
  shift, flat timing, power, IR) and ``runs/signoff.csv``, whose figures the
  ``record`` check compares, wait for the next ``make signoff``.
* The synthesized slices grew with ``scan_en`` timed (13,772 to 13,989 cells
  at 850 MHz, 13,887 to 14,025 at 1 GHz), so the 850 MHz slice starts at
  52.2% of its fixed core and the 1 GHz outline was 72.090 um wide in place
  of 71.874 in run 67 (71.928 um in run 69, with the 650 ps budget). The
  floorplan check passes on both placed slices. The 1 GHz top was not laid
  out on run 67's slice; run 69 laid it out on its own.
