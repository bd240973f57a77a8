Revision E
==========

Revision E mends four faults in the hand-off of both grades: a register
read under ``rst_n`` alone could return a mix of two values, an error
caused in the last cycles of a flush raised a second flush, a group could
transfer at the edge that ends the cycle in which ``rst_n`` falls, and
``scan_en`` was never timed. The sources are revision D's copy (850 MHz)
and revision C's copy (1 GHz) with ``eco/reve_*.patch`` and
``eco/reve_1g_*.patch``. Because the flow's constraints change for
``scan_en``, both grades are laid out anew at both levels with revision B's
pins. The ``scan_en`` work on the slices is recorded in Vilaine-IQ runs,
scan enable timing (runs 66 and 67). This record covers runs 68 and 69 on
the working build.


Causes and fixes
----------------

Register read under ``rst_n`` alone. The ``clk`` side's reset cleared
``done`` while the ``reg_clk`` side could still act on it, and the still
pending request was performed again two cycles after the release, so
``result`` changed within a few hundred ps of the ``reg_clk`` edge that
loaded ``reg_rdata``. The minimum ``rst_n`` length of 8 cycles covered the
``clk`` domain only. The handshake needs more than 20 ns and three cycles
(Vilaine-IQ plan, Resets), and the minimum is now 32 cycles. The RTL is
unchanged for this fault.

Second flush. Every error source reaches the error unit's flush register
two cycles after its cause, while the flush unit took ``error_flush`` as a
new start as soon as it was idle. The error unit now delays the flush
unit's idle state (``track``) by two cycles and starts a flush only for an
error whose cause saw it idle. At 1 GHz revision C's deferred flag is set
only by a lost wakeup whose cause saw the unit idle.

Transfer at the reset edge. ``disp_ready``, the ``hold`` mask of
``issue_valid`` and ``flush_req`` are registers with a synchronous reset,
which act only at the first edge with ``rst_n`` low. The three outputs are
now gated by the core reset synchronizer's own stage, which falls with
``rst_n``, and the top's logic takes the reset one edge later, at the same
edge as the slices.

``scan_en``. Its case analysis in sign-off's modes and the flow's
exceptions are gone (runs 66 and 67). At 1 GHz the slice's share of the
scan budget is 650 ps in place of 750 (the top's 45% plus 200 ps), since
the top's tree reached the farthest slice in 172 ps at SS in run 68 and the
slice missed by 35.6 ps with 750.


Run 68: first layouts
---------------------

The first RTL patch gated the outputs with the synchronizer's output after
the scan bypass and reset the logic at the same edge. Both tops were laid
out with release 1.5's constraints and signed off in full. Timing passed
(850 MHz: setup +68.8 ps, hold +9.6 ps; 1 GHz: +4.4 and +10.2 ps), and two
checks failed::

    FAIL  crossings    8 of 9 items passed, 241 s
        fail reset/rst_n: rst_n reaches u_board_gate.u_icg.ENA, which is no flip-flop,
        rst_n reaches u_d0_gate.u_icg.ENA, which is no flip-flop, ... and 1211 more
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for viq_top_reve

Synthesis had merged the scan bypass (``scan_mode ? rst_n : ~second_n``)
into an ``OA222`` with a consensus term ``~rst_n | ~second_n``, which
``scan_mode`` = 0 does not block, so the raw reset reached every load of the
synchronized one. Release 1.5's netlist has an ``AND2`` of ``rst_n`` and
``scan_mode`` there. The gating now takes ``sync_rst_n``, the synchronizer's
own stage ahead of the bypass, whose clear holds the raw reset to the
synchronizer's flops, and the re-synthesized netlist has ``rst_n`` only on
the two flops and on an ``AO32`` whose other input of that term is
``scan_mode``.

The review of revision E (Vilaine-IQ design review, E4) showed that gating
the outputs and resetting the logic at the same edge leaves a window in
which the D0 register is cleared at an edge while ``disp_ready`` still
reaches rename high, since both paths are bounded to one period and
nothing orders them. The top's logic therefore takes the reset from the
synchronizer's output ORed with a registered copy of it (``top_rst_n``),
one edge after the outputs close; the release is not delayed.

Mutants in run 68: 28 of 30, with ``mutant_top_7`` (the scrub arbiter's
serve bit, listed since release 1.1) and mutant 107, a constant bit in the
slice watchdog's report term, surviving.


Run 69: the hand-off layouts
----------------------------

Run 69 is both grades laid out from revision E's sources with the
constraints and slice flow of runs 66 and 67 and the 1 GHz slice's new
budget split, at the commits up to the one that records it, on the working
build. Every level was signed off with ``--record`` and then with
``--release`` in a run of its own (all four PASS), and the project's
scripts ran on both grades (``make own-checks-850``, ``make own-checks-1g``)
on the record runs. The scripts ran before ``test=watchdog`` joined the
bench, and the release runs of the tops after, with 29 of 30 mutants caught
at each top: only ``mutant_top_7`` survives, which ``signoff/pending``
lists since release 1.1.

==================================== ============= ================ ================ ===================
figure                               ``viq_slice`` ``viq_top_reve`` ``viq_slice_1g`` ``viq_top_1g_reve``
==================================== ============= ================ ================ ===================
setup slack, SS                      +39.5 ps      +60.5 ps         +25.8 ps         +14.6 ps
hold slack, SS / FF                  +28.9 / +8.0  +28.9 / +10.9    +28.2 / +9.6     +33.4 / +13.6
flat timing, func SS setup / FF hold \-            +52.0 / +10.7    \-               +30.0 / +9.6
boundary register skew, SS / FF      \-            20.0 / 26.2 ps   \-               34.7 / 14.3 ps
cells placed and routed              15,875        22,561           17,273           23,020
global-route overflow, end (first)   3 (3)         102 (166)        1 (1)            8 (11)
==================================== ============= ================ ================ ===================

Against release 1.5 the 850 MHz slice gains 5.2 ps of setup and loses 3.2
ps of hold at FF (+8.0 against +11.2), still above the 5 ps target, and
the 850 MHz top holds 556 more cells than revision D (22,005), with setup
+60.5 ps against +69.8. The 1 GHz slice's setup rises from +5.4 to +25.8 ps
and the 1 GHz top's from +5.9 to +14.6 ps. The 1 GHz slice's clock tree of
LVT buffers brings its boundary registers' clock to a mean of 375 ps at SS
against 395 ps for the top's, so ``scripts/port_clock.sh`` fails at SS on
all eight slices (31.3 to 34.7 ps, at most 30)::

    ARRIVAL u_slice7 boundary registers in the top     151 registers ... mean 395.0
    NOTE u_slice7 capture minus launch from -34.7 ps (u_complete.wake_tag[54]$_DFFE_PP_ to u_slice7/ready[27]$_SDFF_PP0_)
    FAIL port_skew func SS u_slice7 34.7 ps between the top's and the slice's port registers (at most 30.0)

The top's tree was not balanced again against the new slice, and the miss
stands in ``signoff/pending`` (``boundary_skew_1g``). Every other project
script passed on both grades.



Tests
-----

Each new test failed on revision D's and revision C's copies and passes on
revision E's, at 1.176 and 1.000 ns (``tb/run_bench.sh`` and the built bench
at 1.000 ns, seed 1):

================ ============================================================ ==========================
test             failing lines on the former copies                           revision E
================ ============================================================ ==========================
``reset_edge``   "disp_ready is 111111 at the edge that ends cycle 101, with  PASS
                 rst_n low"; "flush_req is 1 at the edge ..."
``flush_end``    "flush_req rose with no error to report"; offsets -3 to -1   PASS
                 of all three cases and 4 of 8 lost-wakeup offsets
``reset_reads``  with ``RST_CYCLES`` = 8: 22 crossing-check failures at       PASS with 32, no failure in
                 1.176 ns ("u_regport.result changed at 3211.068 ns, 6.927    391 loads
                 ns before the reg_clk edge ... that loads reg_rdata") and 10
                 bench failures (a write performed again after the reset)
================ ============================================================ ==========================

``scripts/regport_reset.sh`` runs the resets tests with the crossing check
bound in, in the simulator, on each hand-off copy: 391 loads of
``reg_rdata``, each with ``result`` stable for the ``reg_clk`` period
before. On a copy with ``RST_CYCLES`` set to 8 it failed::

    ERROR bound check at 12819.741 ns: u_regport.result changed at 12811.932 ns,
    7.809 ns before the reg_clk edge at 12819.741 ns that loads reg_rdata from it
    register port reset run FAILED: BENCH FAIL (exit 1)

The full default list of the bench passes on both copies at both periods.

At 1 GHz ``test=report_flush`` moves a lost wakeup under ``report_only``
from three cycles before ``flush_ack`` to three after. Without the deferred
flag's new condition it failed at the ack cycle and the next::

    ERROR model cycle 16730: flush_req rose with no error to report
    ERROR bench cycle 16803: a flush started at the clear of report_only, the watchdog having fired in the cycle of flush_ack

``test=watchdog`` plants one lost wakeup in each of the four lowest entries
of every slice. Run 68's mutation run left alive a watchdog that keeps an
entry running after its report in slice 1, and on a copy with that change in
entry 0 of slice 1 the test failed (``ERR_COUNT after a lost wakeup in entry
0 of slice 1 is 7, expected 0``); it passes on both hand-off copies.


Pins
----

Both tops place every signal pin from ``flow/viq_top/kept_pins.def``. The
PINS sections of both final DEFs were compared with that of revision B's
routed top from release 1.5's build: all 1,227 pins have the same layer,
shape and place. Revision B's DEF marks 119 of them PLACED, which the io
placer had put in their regions, and the new DEFs mark all 1,227 FIXED. The
die is 319.950 x 173.340 um in all three.


Not run
-------

* No clean-checkout run of ``make signoff``, and not the target as one
  command: run 69 ran its steps on the working build (the layout targets,
  ``signoff run`` of each configuration, ``make own-checks-850`` and
  ``make own-checks-1g``).
* The reference model of the 1 GHz bench still gets one case wrong that no
  test reaches: a lost wakeup under ``report_only`` whose flush is already
  under way, with ``flush_ack`` after the lost wakeup's due cycle and
  ``report_only`` cleared in between.
* ``test=watchdog`` was run against a hand-made copy of the mutant in entry
  0 of slice 1 at 850 MHz only; entries 1 to 3 and the 1 GHz copy were not
  mutated by hand. Sign-off's mutation run of both tops judged it.
* Completions of ops issued before ``rst_n`` alone still arrive after it as
  count errors (Vilaine-IQ design review, E5).
* The 1 GHz top's clock tree was not balanced again against the slice's LVT
  tree (``boundary_skew_1g``).
