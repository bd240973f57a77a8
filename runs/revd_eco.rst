Revision D
==========

Revision D is revision B with the register port's reset guard of the 1 GHz
grade, made as a functional ECO of revision B's routed top in
``build/revd`` (``make revd-layout``). It supersedes release 1.1's top and
revision B as the 850 MHz hand-off. This record covers run 64, the ECO and
its sign-off on the working build at the commits from 3ed1d00 to 6307980,
and run 65, the release run of 1.5 (Release 1.5, below).


The cause
---------

From a random start, the ``reg_clk`` side's request register keeps its
power-up value until the first ``reg_clk`` edge in reset, since its reset is
synchronous. A ``clk`` side released before that edge sees the request
through ``u_regport.u_request_sync`` and performs an access of random
address and data. Vilaine-IQ runs, the register port from power-up, found
it in the 1 GHz grade and gives the model's failure and the fix. Release 1.1's
top and revision B carry the same register port, and
``scripts/regport_powerup.sh`` fails on both. The bench's ``test=resets``
from random starts, built as sign-off builds it, fails at seed 452 of 1 to
600 on revision B's RTL, as it did on the grade's RTL before the guard.


Sources
-------

``build/revd/source`` is made from revision B's copy with
``eco/grade_1g_rtl.patch``, ``eco/grade_1g_bench.patch`` and
``eco/revd_design.patch``. The first two are the files that the 1 GHz grade
applies, and the third changes only the design file's paths. No 1 GHz
target or folder takes part. The copy against the grade's, run 64::

    $ for d in rtl tb model; do diff -r build/revd/source/$d build/grade_1g/source/$d && echo "$d: no difference"; done
    rtl: no difference
    tb: no difference
    model: no difference

``design.json`` differs in its 25 source, bench and model paths alone
(``build/revd/source`` against ``build/grade_1g/source``).


The ECO
-------

Revision D's copy was synthesized on revision B's recorded operator
choices, and synthesis reported all 18 operators built as recorded (the
log lines are in ``tools/log_excerpts.rst``). Its netlist has 14,830 cells and 2,248 registers, against revision B's
14,934 and 2,246. The rest of the netlist is mapped differently, so the cone
is taken against revision B's routed netlist (``build/revb/results/6_final.v``),
whose cells are those of the start database, by
``flow/viq_top/eco_cone_routed.py``. It reads a scan flop as the plain flop
that it replaced and a clock gate that the tree resized as synthesis's gate,
and leaves out the scan outputs, which the layout's scan insertion drives.
The first three attempts stopped on these, one at a time: a resized clock
gate was read as a changed cell, the constant read-data bits, which the
routed netlist writes as assignments, as changed outputs, and then the scan
outputs. The fourth gave::

    eco cone: 2 new registers, 1 changed register inputs, 2 cells copied, 4 new nets
    eco cone: changed inputs u_regport.access$_SDFF_PP0_/D
    eco cone: copied cells AND3 1 INV 1

``flow/viq_top/eco_revd.tcl`` on a copy of revision B's routed database, and
``flow/viq_top/eco_revd_repair.tcl`` after it,
``build/revd/logs/5_1_revd.log`` and ``5_2_revd_repair.log``::

    eco: 4 cells added, 1 removed, 1 register inputs rewired
    eco clock: u_regport.u_port_sync.u_first on clknet_leaf_4_clk_tap0_out, with u_regport.u_request_sync
    eco clock: u_regport.u_port_sync.u_second on clknet_leaf_4_clk_tap0_out, with u_regport.u_request_sync
    eco scan: the synchronizer flops are non-scan, the chains are unchanged
    eco: 0 start cells moved by legalizing
    eco: 9 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    eco repair before fast: setup 294.6 ps, hold 10.5 ps
    eco repair: hold 10.5 ps clears the 8.0 ps margin, no hold repair

The script joins both flops to the net that clocks the request synchronizer
and stops unless that net reaches the ``clk`` port through buffers alone.
Repair found nothing to do, so the ECO's cells are the cone's:

================================== ======== ======= ==========================================================
cell                               type     change  use
================================== ======== ======= ==========================================================
``u_regport.u_port_sync.u_first``  DFFHQNx1 added   first stage of the guard's synchronizer, non-scan
``u_regport.u_port_sync.u_second`` DFFHQNx1 added   second stage, non-scan
``revd_cell_0``                    AND3x1   added   new D logic of ``u_regport.access``
``revd_cell_1``                    INVx1    added   ``u_port_reset.u_second`` into ``u_port_sync.u_first``
``_25632_``                        AND2x2   removed old D logic of ``u_regport.access``, left without a load
================================== ======== ======= ==========================================================

No cell was resized. ``doc/images/viq_top_revd.png`` shows the top round
the register port, with the four cells and their nets in yellow and the
register port's other cells in green (``flow/viq_top/image_eco.tcl``). The
inverter stands halfway along the wire from ``u_port_reset`` at the west
edge to the synchronizer beside ``u_regport.u_request_sync``.

The first sign-off run of run 64 stopped on ``frozen``, whose ``except`` had
a placeholder reason. The second listed the two copied gates under
``except`` as well, and sign-off fails a name that matches no change::

    fail listed: 2 frozen.except names that match no change: revd_cell_0, revd_cell_1

They change no kept item and count in ``cells_added``, so ``except`` holds
the two flops and ``_25632_``::

    PASS  frozen       7 of 7 items passed, 41 s
            note: placement: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 2 changes


Sign-off
--------

Run 64's full run passed every check but ``record``, which had no row for
the new configuration; its figures were then written into
``runs/signoff.csv`` by ``scripts/record_figures.py``::

    PASS  equiv        6 of 6 items passed, 63 s
    PASS  crossings    9 of 9 items passed, 140 s
    PASS  slack        45 of 45 items passed, 480 s
    PASS  gatesim      24 of 24 items passed, 860 s
    PASS  mutants      2 of 2 items passed, 2008 s
            note: survivor 7 (all): ... u_scrub.turn[2] inverted in 'if (!rst_n) begin', in the logic of u_scrub.serve
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL viq_top_revd (not signed off): 31 passed; failed: record; not applicable: antenna, faults

The own equivalence runs, of the routed netlist against the copy's RTL
(``make revd-eqcheck``) and of the synthesized copy (``revd-eqcheck-synth``),
both with ``clk`` and ``reg_clk`` and the slices as boxes, ended
equivalent with exit 0, with ``scan_en`` held at 0 (``tools/log_excerpts.rst``).

The random-start sweep of ``test=resets`` on sign-off's bench
(``scripts/reset_sweep.sh``, seeds 1 to 600), revision D and then revision B::

    test=resets passed from random starts of seeds 1 to 600 (600 runs)
    seed 452: ERROR model cycle 257: flush_req rose with no error to report
    test=resets failed from random starts of seeds 452 (1 of 600)

Every project script passed on revision D in run 64, with the sign-off run's
copy and the 850 MHz slice's (``make own-checks`` on ``build/revd/source``),
the power-up script among them::

    power-up request run passed: the held request was not performed

The survivor is ``mutant_top_7``, revision B's and the grade's, listed in
``signoff/pending``: it delays a scrub answer within the specified time, and
no test from the specification can tell it apart.


Release 1.5
-----------

Run 65 is a clean checkout of 6307980 with an empty build folder, built
and signed off with ``make signoff SIGNOFF_FLAGS=--release``. Every level
was built anew, and the seven sign-offs with the release bars gave::

    SIGNOFF PASS viq_slice_1g: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS viq_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS viq_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS viq_top_revd: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS viq_top_revb: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS viq_top_1g: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS viq_top_1g_revc: 32 passed; not applicable: antenna, faults

The synthesized netlists and final DEFs of release 1.4's six configurations
equal run 63's byte for byte, and revision D's equal run 64's (sha256, first
16 digits):

======================================== ================ ================
file                                     run 63           run 65
======================================== ================ ================
``build/slice/synth/viq_slice.v``        a504938344c6823c the same
``build/top/synth/viq_top.v``            47b577d98f913749 the same
``build/revb/synth/viq_top.v``           29010c453df1f9cc the same
``build/slice_1g/synth/viq_slice.v``     8c74545a8050f9d0 the same
``build/top_1g/synth/viq_top.v``         092457cd24a585a4 the same
``build/revc_1g/synth/viq_top.v``        f342fbec0cb98b8c the same
``build/slice/viq_slice_final.def``      dcc6e4f21d8863bc the same
``build/top/viq_top_final.def``          e62bf5781bf716b2 the same
``build/revb/viq_top_final.def``         b6934dd566f9e485 the same
``build/slice_1g/viq_slice_final.def``   194da2f0717e6e64 the same
``build/top_1g/viq_top_final.def``       582f52653b3d44a9 the same
``build/revc_1g/viq_top_final.def``      fa4000c1bc3d2731 the same
``build/revd/synth/viq_top.v``           (run 64)         5f0993e13af17634
``build/revd/viq_top_final.def``         (run 64)         628441582ff80492
======================================== ================ ================

Every project script passed on ``viq_slice`` with ``viq_top_revd``, on
``viq_slice_1g`` with ``viq_top_1g`` (with the spare reach and ECO margin
scripts) and on ``viq_top_1g_revc``, and each gave run 64's or run 63's
figures. On release 1.1's top and revision B every script passed but the
power-up script, which ``make signoff`` printed and recorded in
``build/checks/superseded.txt``::

    own-checks: exit 2
    power-up request run FAILED: BENCH FAIL (exit 1), see build/tb/regport_powerup/_.log
    own-checks-revb: exit 2
    power-up request run FAILED: BENCH FAIL (exit 1), see build/tb/regport_powerup/build_revb_source.log

``make signoff`` took 219 minutes and exited 0. ``make handoff`` then wrote
the views of ``viq_slice``, ``viq_top_revd``, ``viq_slice_1g`` and
``viq_top_1g_revc`` with their manifest (commit 6307980).


Before and after
----------------

Both columns are run 65's, on the same slice and its run.

============================================= =================== =================== ================================
figure                                        revision B          revision D          source
============================================= =================== =================== ================================
whole sign-off, release bars                  PASS                PASS                ``signoff run --release``
cells added, moved (<= 20, 0)                 119, 0 (on 1.1)     4, 0                sign-off ``frozen``
cells removed, resized                        87, 0 (on 1.1)      1, 0                sign-off ``frozen``
nets rerouted                                 441 (on 1.1)        10                  sign-off ``frozen``
cells placed and routed (<= 22,022)           22,002              22,005              sign-off ``size``
cell area                                     3,114.1 um2         3,114.8 um2         sign-off ``size``
setup slack, SS (>= +30 ps)                   +69.8 ps            +69.8 ps            sign-off ``slack``
hold slack, SS / FF (>= +5.0 ps)              +25.1 / +8.9 ps     +25.1 / +8.9 ps     sign-off ``slack``
flat timing hold, SS / FF, func and shift     +23.8 / +10.5 ps    +23.0 / +10.5 ps    ``scripts/flat_timing.sh``
flat timing setup, func SS                    +71.0 ps            +70.2 ps            ``scripts/flat_timing.sh``
boundary register skew, SS / FF (<= 30 ps)    28.0 / 19.7 ps      28.0 / 19.7 ps      ``scripts/port_clock.sh``
SLVT share, top / slice (<= 32%)              5.99% / 3.99%       5.99% / 3.99%       ``scripts/vt_share.sh``
idle, partial (<= 15%, <= 35% of full load)   5.76%, 28.60%       5.77%, 28.60%       ``scripts/power_ratio.sh``
top's own full-load power (<= 12.05 mW)       11.256 mW           11.259 mW (-15.9%)  ``scripts/power_ratio.sh``
static IR drop, full load (<= 1.8%)           0.81%               0.81%               sign-off ``ir``
static IR drop, 1.25x, combined (<= 3%)       1.47%               1.47%               ``scripts/ir_map.sh``
scan chains shifted intact                    19 of 19            19 of 19            ``scripts/scan_shift.sh``
mutants caught (>= 85%)                       29 of 30            29 of 30            sign-off ``mutants``
four-state, random-start scripts              pass, pass          pass, pass          own scripts
power-up script                               fails               passes              ``scripts/regport_powerup.sh``
``test=resets``, random starts 1 to 600       fails at 452        600 pass (run 64)   ``scripts/reset_sweep.sh``
equivalence, routed netlist to RTL            PASS                PASS                sign-off ``equiv``; own run (D)
============================================= =================== =================== ================================

CI
--

``.ci/run`` on a clean clone of 6307980 with an empty home folder passed in
1,303 s, beside run 65's own scripts (load about 11). The mutants of release
1.1's top and revision B were then moved out of CI into ``make signoff``'s
full sign-off alone, and on a clean clone of 680c04b, with the machine
otherwise idle, CI passed in 815 s.


Not run
-------

``make revd-overflow`` (global route of the final database anew) was not
run, so revision D has no overflow figure; the ECO's incremental route
reports none. Revision D was not timed at the 1 GHz grade's period, which
it does not target. The random-start sweep was run on run 64's sign-off
bench, not on run 65's, whose sources are the same. No own equivalence run was made
on revision B in this session.
