Boundary register skew at 1 GHz
===============================

Revision E's 1 GHz hand-off (run 69) missed the boundary register skew of
at most 30 ps that the slice budgets hold (Vilaine-IQ plan, Revision E):
``scripts/port_clock.sh`` read 31.3 to 34.7 ps at SS on the eight slices of
``viq_top_1g_reve`` and 14.3 ps at FF, where revision C had 19.2 and 16.6
ps. This record covers runs 70 and 71.


Cause
-----

Run 69's flat timing at SS put the 1 GHz slice's port registers at a mean
of 374 to 378 ps, from its clock tree of LVT buffers (Vilaine-IQ runs, scan
enable timing), and the top's registers on the slices' ports at 394 to 396
ps. The worst pair on every slice was a wakeup tag launched at the top's
latest register and caught by a slice's earliest::

    ARRIVAL u_slice7 boundary registers in the top     151 registers ... mean 395.3
    ARRIVAL u_slice7 boundary registers inside        2428 registers ... mean 374.4
    NOTE u_slice7 capture minus launch from -34.7 ps (u_complete.wake_tag[54]$_DFFE_PP_ to u_slice7/ready[27]$_SDFF_PP0_)

At FF the two sets lay within 2 ps of each other, since the slice's LVT
tree scales less between the corners than the top's. The top's tree step
(``flow/viq_top/post_cts.tcl``) brought every slice's clock pin to the
latest slice pin, but never compared the slice's registers with the top's:
its timing views give the slice's delays from its clock pin, not where its
port registers are clocked.


Fix
---

* The slice's view step writes the mean clock arrival at its port
  registers (those behind the write, wakeup, hold and flush inputs and
  ahead of the issue outputs, the set that ``scripts/port_clock.sh``
  judges) for the slow and the fast corner beside the timing views: 154.6
  and 93.4 ps for the 1 GHz slice, over 2,428 registers.
* At 1 GHz (``VIQ_BOUNDARY_BALANCE = 1``) the top's tree step adds delay
  cells (``BUFx12f_ASAP7_75t_R``) at each slice's clock pin while one more
  brings the larger of the two corners' differences between the top's
  registers on that slice's ports and the slice's port registers nearer to
  zero. The 850 MHz top keeps its tree as it was: the same rule is not
  set there.

On placement parasitics each slice took one cell, which moved it from 17.9
to 23.5 ps early at slow to between 5.6 ps late and 0.3 ps early, and to 6.2
to 9.0 ps late at fast.


Run 70: layouts on the working build
------------------------------------

Run 70 laid out both tops again on the working build, with run 69's slices,
whose timing views came out byte for byte the same from the new view step.
Each top was judged by ``signoff run --only timing`` first.

The first 1 GHz layout with the balance alone failed ``electrical``::

    FAIL  electrical   9 of 13 items passed, 103 s
        fail slew/func/SS: 9 pins over; worst load_slew42312/A 0.4069 ns (at most 0.32), u_slice5/scan_mode 0.4043 ns (at most 0.32)

The net is ``scan_mode`` after its port buffer (``BUFx2_ASAP7_75t_R``),
with 39 fF of wire to four slices and three gates. The flow's constraints
hold ``scan_mode`` at 0, and in a session of the flow on that layout the
timer gave the pin 109.6 ps of slew with the hold and 358.4 ps on
global-route parasitics without it, so no repair had ever seen the net.
Run 69's layout had passed with its worst slew anywhere at 0.237 ns: its
placement differs from the one that the committed flow gives (1,784 slew
buffers from the placement repair against 1,889), since the top's synthesis
and placement stages ran again on changed content stamps in run 70. Whether
the flow of run 69's commit gives the same slew miss was not run.

``post_cts.tcl`` therefore lifts the hold on ``scan_mode`` for one repair of
slew and load with a 20% slew margin after the port buffers, and sets it
again. That repair also took every other net within 20% of its limit: 86
nets at 850 MHz and 60 at 1 GHz. Both tops were laid out again with it; the
850 MHz top changes from the tree step on. The 1 GHz top's flow, run twice
from synthesis to the tree on the same inputs in separate folders, wrote the
same placed and tree databases byte for byte.

========================================= ======================= =======================
run 70, second layouts                    ``viq_top_reve``         ``viq_top_1g_reve``
========================================= ======================= =======================
sign-off ``--only timing``                8 groups PASS            8 groups PASS
setup slack, SS                           +75.5 ps                 +10.9 ps
hold slack (worst corner)                 +11.6 ps                 +13.2 ps
boundary register skew, SS / FF           20.1 / 26.1 ps           26.0 / 24.0 ps
========================================= ======================= =======================

``scripts/flat_timing.sh`` also ran on the 1 GHz top in run 70, but without
the grade set, so at the 850 MHz period: its +107.1 ps of setup is no 1 GHz
figure, and run 71 gives the grade's own.

At 1 GHz the slices' port registers now lie at a mean of 396 to 398 ps at
SS against 391.6 ps for the top's, and the worst pairs are write buses
launched at the top's earliest registers and caught by a slice's latest::

    NOTE u_slice5 capture minus launch from -12.3 ps (...) to 26.0 ps (u_dispatch.wr_op[415]$_DFFE_PP_ to u_slice5/payload[55]$_DFFE_PP_)
    PASS port_skew func SS 26.0 ps between the top's and the slices' port registers (at most 30.0)
    PASS port_skew func FF 24.0 ps between the top's and the slices' port registers (at most 30.0)


Run 71: release 1.6
-------------------

Run 71 is a clean checkout of 2476227 (the fix, run 70's record and
``boundary_skew_1g`` taken out of ``signoff/pending``) in an empty build
folder, built and signed off with ``make signoff SIGNOFF_FLAGS=--release``
in 2 h 5 min. Its four final DEFs equal run 70's byte for byte. Every level
gave SIGNOFF PASS with the release bars, and every project script passed
on both grades::

    SIGNOFF PASS viq_slice_1g: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS viq_slice: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS viq_top_reve: 30 passed; not applicable: lock, frozen, antenna, faults
    SIGNOFF PASS viq_top_1g_reve: 31 passed; not applicable: lock, antenna, faults
    PASS port_skew func SS 26.0 ps between the top's and the slices' port registers (at most 30.0)
    PASS port_skew func FF 24.0 ps between the top's and the slices' port registers (at most 30.0)

=========================================== ================ ===================
run 71                                      ``viq_top_reve`` ``viq_top_1g_reve``
=========================================== ================ ===================
setup slack, SS                             +75.5 ps         +10.9 ps
hold slack, SS / FF                         +22.0 / +11.6    +32.8 / +13.2
flat timing, func SS setup / FF hold        +75.3 / +10.7    +0.3 / +9.6
boundary register skew, SS / FF             20.1 / 26.1 ps   26.0 / 24.0 ps
SLVT share, top / slice                     6.89% / 11.82%   8.46% / 25.15%
cells placed and routed                     22,450           23,189
global-route overflow, end (first)          79 (140)         5 (5)
=========================================== ================ ===================

The 1 GHz grade's flat setup fell from run 69's +30.0 ps to +0.3 ps, on
the completion inputs (``cmpl_tag[9]`` to ``u_complete.wake_valid[1]``),
still at least 0 as the grade's target asks. Flat timing counts the input
budgets from the mean arrival of every register on ``clk``, slices
included. In run 69 the slices' early registers put that mean at 377.8 ps,
15.5 ps before the top's own registers, which flattered every input path
by as much; with the slices balanced it lies at 397.5 ps, 7.7 ps after the
top's own 389.8 ps. The top's own sign-off, which counts from its own
registers, gives that path +10.9 ps. The top's ``scan_en`` path into the
slices went from +34.4 to +20.3 ps in the top's sign-off (+10.5 ps flat).
