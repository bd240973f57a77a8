Revision B: the error-kind record as an ECO
===========================================

Revision B adds ``ERR_KINDS`` to the top (Vilaine-IQ interface, Error kinds
record). It was made as an ECO on release 1.1's routed top, so that release
1.1's sources and layout scripts did not change and ``make`` still builds
its databases (Vilaine-IQ plan, Revision B). This record follows the ECO
from the first cone to the clean-checkout run of release 1.2.


The cone
--------

The patched copy synthesizes to 14,934 cells and 2,246 registers, against
14,704 and 2,232 for release 1.1. The synthesis is not local: compared
register by register, 1,413 register inputs of the two netlists differ in
structure, although only the new flops and bits 1 to 7 of the read data
change in function. ``eco_cone.py`` therefore takes the changed registers
by name (``REVB_CHANGED`` in ``tools/revb.mk``) and copies only their cones.

Run 47, on the working build, gave four results on the way:

============================================= ============== ============ ==========================================
cone                                          cells copied   equiv        result
============================================= ============== ============ ==========================================
every register whose inputs differ            8,970          \-           restructuring by synthesis, not change
new flops and read bits 1 to 7, by structure  90             undecided    the 55-input ``error_number`` of the two
                                                                          syntheses could not be proved equal
the same, small nets also matched by value    60             \-           not laid out
the above and ``error_number``'s cone         105            fail, pass   two faults of the ECO found and mended
============================================= ============== ============ ==========================================

With the count copied, the first proof found a real difference: a full
adder of the release's count had been removed with the dead logic, because
one of its two outputs had lost its loads while the other still fed the
copied cone. The sweep now keeps a cell while any of its outputs has a
load. A second fault was in the cone script itself: a full adder's sum and
carry had the same structural signature, so one was taken for the other;
the output pin is now part of the signature. A simulation of the ECO's
netlist against the new synthesis, with the same random registers on both,
showed the six count bits differing before these fixes and none after.

The new flops were first created with bare brackets in their names, while
the start's registers carry escaped ones. Sign-off then found 35 nets on the
new flops only partly extracted. With the escaped names every net extracts.


The ECO
-------

``make revb-eco`` on release 1.1's ``6_final.odb`` (run 48, clean checkout
of 65b7aa1; run 47 on the working build gave the same layout). The ECO
copies 105 gates and creates the 14 flops as scan flops, moves 13 register
inputs (the read data of bits 1 to 7 and the six count bits) to them, and
removes 87 cells that lost their loads: the release's count, the read logic
of bits 1 to 7 and their repair buffers. New cells are legalized around
locked start cells. The flops join five leaf nets of the ungated ``clk``
tree, at most three on each, and chain 16 between ``err_count[7]`` and
``err_count[6]``. 301 nets are routed again, incrementally, and detailed
routing ends with no violation. Extracted, the worst hold at the fast
corner is +10.5 ps, above the release's 8 ps margin, so no repair cell is
added. From the ECO log::

    eco: 119 cells added, 87 removed, 13 register inputs rewired
    eco: 0 start cells moved by legalizing
    eco: 301 nets routed again
    eco repair: hold 10.5 ps clears the 8.0 ps margin, no hold repair

Sign-off's ``frozen`` check against release 1.1's DEF keeps ports, pins,
pin order, outline, placement and clock tree, with the 87 removed cells and
the 14 new flops listed under ``except``:

=============== ========== ==========
figure          run 48     goal
=============== ========== ==========
cells_added     119        at most 150
cells_removed   87
cells_resized   0
cells_moved     0          0
nets_rerouted   438
=============== ========== ==========

Before and after, release 1.1's top and revision B's in the same clean
build (run 48):

============================================== ================ ================ ====================
figure                                         release 1.1      revision B       target
============================================== ================ ================ ====================
placed and routed cells of the top             21,970           22,002           at most 22,120
cell area                                      3,106.8 um2      3,114.1 um2
wire length                                    433,057 um       433,915 um
setup slack, SS                                +70.1 ps         +68.1 ps         at least +30 ps
hold slack, SS / FF                            +24.9 / +10.5 ps +23.1 / +10.5 ps at least +5.0 ps
flat timing hold, SS / FF                      +23.0 / +10.5 ps +22.8 / +10.5 ps at least +5.0 ps
clock skew / port skew                         30.5 / 14.7 ps   30.7 / 14.6 ps
boundary skew, SS / FF                         27.9 / 19.6 ps   28.0 / 19.6 ps   at most 30 ps
SLVT share of the top                          6.00%            5.99%            at most 32%
block power at full load                       39.480 mW        39.499 mW        at most 41.627 mW
the top's own power at full load               11.238 mW        11.258 mW        at most 12.050 mW
idle / partial, ratio to full load             5.72% / 28.56%   5.76% / 28.60%   15% / 35%
static drop at full load, top                  0.81%            0.81%            1.8%
static drop at 1.25x full load, combined       1.47%            1.47%            3%
global route anew, tracks over capacity        209              287              release 1.1's 391
============================================== ================ ================ ====================

The last row routes each final database globally anew with the top's layer
adjustments (``make revb-overflow``). The ECO's own incremental route
reports no overflow and stores no congestion marker; release 1.1's flow
route before detailed routing ended 391 tracks over. The 78 more tracks of
revision B under the same route are more than its 32 added cells explain:
a route of the working build's layout before the dangling-net fix, which
differed only in those empty nets, gave 252, so about 35 tracks of the
figure are the router's own spread between two near-equal inputs.


What was not checked
--------------------

* Run 48's own scripts ran on both revisions (``make own-checks`` and
  ``make own-checks-revb``): scan shift through all 21 chains (chain 16
  grew from 1,093 to 1,107 bits), four-state and random-start runs of
  revision B on its patched sources, SLVT share, flat timing, boundary skew,
  power ratios and the IR map. All passed.
* The equivalence of the final netlist with the RTL (sign-off ``rtl``)
  rests for the six bits of ``error_number`` on 20,000 random cycles, as its
  note says; the proof against the new synthesis (``equiv``) is complete.
* Mutants of the default draw meet both bars on revision B (29 of 30, 20 of
  20). The only mutant drawn on the new logic, a bit of ``error_kinds``'
  reset constant, was proved equivalent. Draws with ``--seed 2`` and
  ``--seed 3`` miss the bar of 30 (22 and 20 caught) on survivors that are
  all release 1.1 logic; release 1.1's configuration at seed 2 gives the
  same 22 with the same survivors. Seed 3 was not tried on release 1.1.
* Twelve faults were planted by hand in copies of revision B's RTL (record
  not cleared, kinds 2 and 5 stuck at zero, the drain time-out not
  recorded, the record set from the logged kind only, no reset, writes to
  0x07 clearing or setting it, the read leg at another address or half
  decoded, the record set a cycle early, a read seeing an error of its own
  cycle). Each failed at least one bench run; the patched bench on release
  1.1's RTL fails the errors, flush, registers and resets runs.
* Releases 1.0 and 1.1 were not built again from their own commits; run 48
  built release 1.1's levels from the current scripts, which are unchanged
  for them, and reproduced run 46's figures.
* The record of ``viq_top_revb`` was written from the working build (run
  47), before run 48; run 48 passed ``record`` against it.
