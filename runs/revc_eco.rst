Revision C
==========

Revision C adds ``report_only`` at bit 8 of ``WD_COUNT`` (Vilaine-IQ
interface, Report-only lost-wakeup check). It is made as a metal-only ECO of
the 1 GHz base's routed top (Vilaine-IQ runs, spare cells), by
``flow/viq_top/eco_revc.tcl`` in ``build/revc_1g``. This record covers the
three ECO attempts of run 60 on the working build, at the commits from
be850b0 to 8ca9a27, and run 61, the ECO made again on the new base of
release 1.4 (Vilaine-IQ runs, the register port from power-up), at the
commits from b905c37 to b58f60f, and runs 62 and 63, which close its
equivalence and make release 1.4 (commits 5cf09c7 to 62f9537). The sections
after the first two are run 60's, but for Equivalence.


Runs 62 and 63, release 1.4
---------------------------

Run 62 synthesizes revision C with the operator choices of the grade's top
synthesis (Equivalence, below), and the ECO on it gives run 61's DEF. The
grade's bench gained a check of the first register access after
``reg_rst_n`` (``eco/grade_1g_bench.patch``): in ``test=resets`` a read or
write is requested right after ``reg_rst_n`` rises, alone and with
``rst_n``, in mid-traffic, and ``reg_ack`` must stay low through the fifth
rising edge of ``reg_clk`` (Vilaine-IQ interface, Resets). It kills the
mutant that inverts ``scan_mode`` in the bypass of ``u_port_reset``, which
had survived run 61: a copy of the grade's sources with that mutation fails
it with ``reg_ack`` high after the fifth edge, and sign-off's mutants now
catch 29 of 30 at both 1 GHz tops. The model missed it because it samples
``reg_ack`` on falling edges only. Revision C's sign-off with ``--release``
on the working build::

    PASS  frozen       9 of 9 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 785 s
    PASS  mutants      2 of 2 items passed, 3402 s
    SIGNOFF PASS viq_top_1g_revc: 32 passed; not applicable: antenna, faults

Run 63, a clean checkout of 62f9537 built with ``make signoff
SIGNOFF_FLAGS=--release``, gave the same verdict at all six configurations::

    SIGNOFF PASS viq_slice_1g: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS viq_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS viq_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS viq_top_revb: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS viq_top_1g: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS viq_top_1g_revc: 32 passed; not applicable: antenna, faults

Every project script passed on the 1 GHz grade and revision C, and on the
850 MHz grade and revision B all but ``scripts/regport_powerup.sh``
(``signoff/pending``, ``regport_powerup_850``). Revision C's figures are run
61's: setup +5.9 ps, hold +9.6 ps (FF), 0 cells added, removed, resized or
moved, 105 nets rerouted, line coverage 100%, branch coverage 99.5% and 29
of 30 mutants caught. The survivor is revision B's
``u_scrub.turn[2]`` in reset (``signoff/pending``, ``mutant_top_7``).


Run 61, on the new base
-----------------------

The base's new synthesis built the error unit in other gates, and the
script was brought to it (the changes are listed in the run's record). The
change itself is run 60's try 3. It used 52 spares: 17 NOR2, 15 NAND2,
13 INV, one AOI22, three buffers and three flops, from islands 03, 04, 05,
15, 16, 17, 27, 30, 31, 34 and 35. Six more gates than run 60 build the
decode of address 0, which this netlist has in no net of its own, and an
inverter its write bit; the gates stood 0.1 um to 34.4 um from the centre of
the cells that each joins (the farthest again the first of the OR tree over
the slices' reports). The spare flops, each stitched into its unit's chain
through a spare buffer:

========================== ================= ============================================ ========== ==============
RTL register               spare             scan link                                    distance   buffer
========================== ================= ============================================ ========== ==============
``report_only``            spare_31_flop_2   ``wd_count[1]`` to ``wd_count[2]``           3.9 um     spare_31_buf_1
``deferred``               spare_31_flop_1   ``err_count[9]`` to ``err_kinds[1]``         2.0 um     spare_03_buf_1
``watchdog_deferred``      spare_03_flop_2   ``err_log[1]`` to ``err_log[2]``             3.4 um     spare_27_buf_1
========================== ================= ============================================ ========== ==============

The first stitch of run 61 had no buffer, and sign-off read 1.1 ps of hold
at FF from ``wd_count[1]`` into ``report_only``'s scan input, whose flop
hangs on a leaf of the tree 40 ps later than its link's; with the buffers,
``signoff run --only slack`` read +9.6 ps. 103 nets were routed again, on
M2 to M5, with no violation left. The own equivalence run proves the routed
netlist equal to revision C's RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

Sign-off, after the figures of the new layout were recorded::

    PASS  frozen       9 of 9 items passed, 90 s
    OPEN  equiv        5 of 6 items passed, 629 s
    SIGNOFF OPEN viq_top_1g_revc (not signed off): 31 passed; open: equiv; not applicable: antenna, faults

with setup +5.9 ps, hold +21.9 ps at SS and +9.6 ps at FF, 105 nets
rerouted by sign-off's count, and 0 cells added, removed, resized or moved.
``equiv`` leaves the same five sum bits of the count undecided as in run 60
(the 'tool:' row stands). The bench of revision C on the grade's copy passed
with line coverage 100% and branch coverage 99.5%, and 28 of 30 mutants
were caught: the survivors are revision B's ``u_scrub.turn[2]`` in reset and
``scan_mode`` inverted in ``u_port_reset``'s bypass, which had no test
until run 62.



The cone
--------

The RTL patch holds a lost wakeup out where the error unit captures the
slices' requests: under ``report_only`` the eight ``watchdog_seen``
registers load 0, and a new register, ``watchdog_deferred``, records that
one was held out. It serves the kinds record and sets the deferred flag.
The ranking, the count and the error flags are revision B's. The deferred
error joins the error request, the flush, the count's low bit, kind 6 and
the record's kind bits. The base netlist gives the places where these
enter, and the script checks each on the way:

* the capture gates of ``watchdog_seen`` are AND2s of the slice's report and
  the reset, so their reset input takes (reset and not ``report_only``);
* ``error_any`` and the record's two clock gates share one request net,
  whose loads move to (request or take);
* ``err_kinds[6]`` is a plain flop with an OAI22 on D, not behind the
  shared clock gate of the log and count, so its load term changes by
  moving one input of that OAI22 to the reset, and no spare flop is needed
  for it;
* the read data of bit 8 joins ``u_regport.result[8]`` ahead of its buffer,
  for reads only, as the other bits are.

Three spare flops hold ``u_regs.report_only``, ``u_error.deferred`` and
``u_error.watchdog_deferred``. Each took the scan link of its unit nearest to it,
with the chain ports unchanged:

========================== ================= ============================================ ==========
RTL register               spare             scan link                                    distance
========================== ================= ============================================ ==========
``report_only``            spare_31_flop_2   ``disp_enable[5]`` to ``disp_enable[6]``     0.7 um
``deferred``               spare_31_flop_1   ``err_count[7]`` to ``err_count[8]``         3.5 um
``watchdog_deferred``      spare_35_flop_2   ``rob_seen[3]`` to ``rob_seen[40]``          1.5 um
========================== ================= ============================================ ==========

The 40 gates are 17 NOR2, 12 INV, 10 NAND2 and one AOI22, from islands 03,
04, 05, 15, 16, 18, 26, 27, 31, 34 and 35. Their distance from the
centre of the cells that each joins ran from 1.4 um to 33.1 um (the first of
the OR tree over the slices' reports, whose inputs span the error unit);
the list is in the ECO's log, ``build/revc_1g/logs/5_1_revc.log``. 87 nets
were routed again, on M2 to M5, and detailed routing ended with no
violation.


Three attempts
--------------

=== ====================================================== ================= ============================
try cone                                                   setup, SS         equivalence
=== ====================================================== ================= ============================
1   mask after capture, at each load of ``watchdog_seen``  -130.9 ps         not run (timing first)
2   as 1, two clones of ``report_only`` by the masks        -68.7 ps         7 registers differ
3   mask at capture, ``watchdog_deferred``                  +2.9 ps (met)    5 undecided
=== ====================================================== ================= ============================

Try 1 masked each slice's ``watchdog_seen`` at its loads. The worst path
ran from ``report_only`` through one INVx1 with twelve loads (132 ps, 246 ps
slew) and the mask into the error count's adder tree, to
``error_number[4]`` at -130.9 ps::

    spare_31_flop_2/QN (SDFHx1_ASAP7_75t_R)      0.1064    0.5889 v
    spare_31_inv_2/Y (INVx1_ASAP7_75t_R)         0.1321    0.7210 ^
    spare_03_nor2_1/Y (NOR2x1_ASAP7_75t_R)       0.0506    0.7715 v
    spare_03_inv_1/Y (INVx1_ASAP7_75t_R)         0.0606    0.8321 ^
    ...
    u_error.error_number[4]$_DFF_P_/D                      1.5490
                                                -0.1309   slack (VIOLATED)

Try 2 split the load over two more spare flops, and still missed by
68.7 ps, because the adder tree had only 59.6 ps of slack in the base and
the mask put two gates ahead of it. Its equivalence failed on
``err_kinds[1]`` to ``[5]`` and ``[7]``, which the patch loaded from kinds
that the netlist gated with ``error_any``, and on ``u_regport.result[8]``,
whose read term also takes the access's write bit; the RTL patch and the read term
were corrected. Try 3 moved the mask to the capture, where the slices'
reports have more than 230 ps of slack, and left the adder tree as the base
built it. Its worst path is the base's, ``cmpl_tag[27]`` into
``u_complete.parity_error[3]`` (+2.9 ps), and the changed endpoints keep
their margin:

============================== ========== ==========
endpoint (setup at SS)         base       revision C
============================== ========== ==========
error_any                      +414.2 ps  +365.5 ps
error_flush                    +386.9 ps  +245.6 ps
error_number[0]                +325.8 ps  +150.4 ps
error_kinds[6]                 +295.8 ps  +158.5 ps
error_record[1]                +523.1 ps  +187.7 ps
error_record[2]                +516.4 ps  +185.8 ps
err_kinds[6]                   +299.8 ps  +288.8 ps
watchdog_seen[0]               +429.5 ps  +244.4 ps
clockgate$_5 enable            +446.0 ps  +357.3 ps
worst of u_error               +59.6 ps   +59.5 ps
worst of u_flush               +46.6 ps   +46.7 ps
============================== ========== ==========


Equivalence
-----------

In runs 60 and 61, sign-off's ``equiv`` proved every register and output
against revision C's resynthesized netlist but ``u_error.error_number[1]``
to ``[5]``, which it left undecided::

    ERROR equiv  5 of 6 items passed, 214 s
      error registers: 5 of 2249 registers' next states are undecided:
      u_error.error_number[1], u_error.error_number[2], ...

These are the sum bits of the 55-source error count, whose function
revision C does not change. The ECO keeps the base's adder tree, and the
resynthesis of revision C built another: both use 41 full adders, but the
sources meet in other groups, and two unlike trees of that size are beyond
the proof. The points stood in ``signoff/pending`` with a 'tool:' reason,
which was wrong: the check could serve, and the netlist was at fault.

Run 62 synthesizes revision C with the operator choices that the grade's
top synthesis recorded (``tools/README.rst``), so that operators the change
leaves alone are built as in the base. 17 of the 18 operators follow the
base's, the count's sum among them. The grade's top and slice netlists
written with the recorded choices are equal to the earlier ones byte for
byte, and the ECO on the new reference gave the same DEF. ``equiv`` then
proves every point::

    PASS  equiv        6 of 6 items passed, 29 s
            note: compared only with scan_en = 0

The 'tool:' row is removed. The project's own equivalence run (``make
revc-eqcheck GRADE=1g``) proves the routed netlist equal to revision C's
RTL, with both clocks and the slices as boxes, and fails on the base's
routed netlist against the same RTL::

    diagnosis: registers without partner (no port rests on them): candidate spare_00_flop_1, ...
    Verdict: NOT-EQUIVALENT (exit 1)


Layers
------

Sign-off's ``frozen`` check keeps ``base_layers``: no cell was added, moved,
resized or removed, and fill is the base's. The rerouted nets lost the M6
and M7 runs that six of them had in the base (six vias on V5 and M6, three
on V6 and M7), and their new routes stay on M1 to M5. V7 to M9, which carry
the supply alone, are unchanged.


Sign-off
--------

The whole sign-off of try 3 with revision C's bench passed 29 checks and
ended with ``equiv`` open (above), ``gatesim`` failing and the record not
yet written; the record was then written from it, and the gate-level miss
listed. Run again, with both in ``signoff/pending``::

    OPEN  equiv        5 of 6 items passed, 1116 s
    OPEN  gatesim      23 of 24 items passed, 1651 s
    SIGNOFF OPEN viq_top_1g_revc (not signed off): 30 passed; open: gatesim, equiv; not applicable: antenna, faults The ``frozen`` figures::

    cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 88
    PASS  frozen       9 of 9 items passed

Sign-off counts 88 rerouted nets against the script's 87; the one net of
difference was not looked into. Setup is +2.9 ps and hold +27.4 ps at
SS and +10.3 ps at FF, as in the base; IR drop at full load is 0.98%, and
power at the 1 GHz full load 47.24 mW against the base's 47.23 mW.
Gate-level ``test=resets`` from the random start of seed 1 failed, in run
60, as the base's did (fixed in run 61) (Vilaine-IQ runs, spare cells in the 1 GHz base).

The bench of revision C (``test=chains,report_meet`` and
``test=wakeups,report_only`` beside revision B's runs) passed 16 of 16 runs,
with line coverage 100% (641 of 641), branch coverage 99.5% (201 of 202) and
29 of 30 mutants caught (the survivor is revision B's ``u_scrub.turn[2]`` in
reset).

What failed or went unchecked
-----------------------------

* Sign-off ``equiv`` on the count's sum bits in runs 60 and 61, closed in
  run 62 (above).
* ``test=chains,report_meet`` first placed the write of ``report_only``
  two cycles early against the lost wakeup; it was brought to the
  interface's wording, under which the RTL defers a report raised from the
  cycle after the write's access, and it fails with its expectation moved
  one cycle.
* Gate-level ``test=resets`` from seed 1, as in the base.
* No spare OAI22, XOR2 or buffer was needed, so those kinds are untried in
  an ECO.
