Clean-checkout sign-off
=======================

``make signoff`` builds both levels from an empty build folder to GDS, runs
the sign-off command on the slice and then on the top, and runs the project's
own scripts on those two runs.

Run 25 (25e1e58)
----------------

The first clean-checkout run took 64 minutes and failed on both levels::

    SIGNOFF FAIL viq_slice (not signed off): 26 passed; failed: record
    SIGNOFF FAIL viq_top (not signed off): 26 passed; failed: drc, electrical, levels, record
    fail rule/M5.AUX.3: 386 of 'M5 may not bend' at (194.40, 83.70) in viq_top ...
    fail port_buffers: 4 ports meet logic with no buffer or pad between: cmpl_tag[55], cmpl_tag[56], cmpl_tag[60], cmpl_tag[67]
    FAIL port_skew func SS u_slice3 51.7 ps between the top's and the slice's port registers (at most 30.0)

Every other check passed at both levels, and so did the scan shift, SLVT
share, flat timing, power ratio and four-state scripts. The failures, by
class, and their fixes:

* Routing and DRC. The top's grid stacks had been put on the tracks of M3 to
  M6 (run 18). On M5 that joins two vias at different heights with a wire
  narrower than their landings, which the deck reads as a bend. The stacks
  now sit on the M4 and M6 tracks only, and ``pdn_stacks.tcl`` widens each
  such M5 join to its landing (6a2aec9). A rebuilt top then passed drc, lvs,
  routing and electrical, and its global route left 24 tracks over, against
  28.
* Electrical. Placement repair had rebuilt four completion inputs' port
  buffers into the logic, and repair at the global route then hung a full
  adder and a hold buffer straight on each port. After the tree, every port
  whose net does not end on one buffer gets one, and every port net is then
  left alone by repair (c950bb2).
* Boundary skew. The tree builder delayed the clock pins of column 0's
  slices, which share the deep tree of the top's registers (590 sinks), and
  left those of columns 1 to 3 on their taps, where the few top registers
  were brought to the same mean by their own trees. Those slices were
  clocked 28 ps early (pins at 222.7 ps against 250.7 ps, SS), so their
  boundary registers were 41 to 52 ps off the top's. After the tap trim each
  slice's clock pin now gets delay cells until it is within half a cell of
  the latest (5b152db). On the placed design with run 25's slice, one cell
  each brought columns 1 to 3 to within 10 ps of column 0.
* Record. The slice's wire length fell 4% with its stacks on the tracks, and
  the top's area, power and setup slack moved with its new placement, so
  their figures in ``runs/signoff.csv`` no longer held.
* Levels. The top's check of its slice failed because the slice's run had
  failed record.
* The IR map script of run 25 was still the one that read the command's
  power table; the new one (13f0916) passed on run 25's sign-off folders at
  1.32% combined (VDD) against 3%.

======================= ============ ============
figure (run 25)         viq_slice    viq_top
======================= ============ ============
setup slack             +34.3 ps     +54.6 ps
hold slack              +11.2 ps     +4.2 ps
cell area               2,501 um2    3,625 um2
wire length             126,560 um   558,846 um
power (workload)        3.12 mW      36.70 mW
overflow before routing 4            54
======================= ============ ============

Run 26 (03fdb55, recorded at e660f31)
-------------------------------------

The second clean-checkout run, with the fixes above, took 47 minutes to the
top's sign-off. Every check of both levels passed but record, which still
compared with runs 13 and 14, and the top's check of its slice, which reads
the slice's verdict::

    SIGNOFF FAIL viq_slice (not signed off): 27 passed; failed: record
    SIGNOFF FAIL viq_top (not signed off): 29 passed; failed: levels, record

The checkout was then moved to e660f31, which adds the new bench runs, the
pending list and documents and changes no input of the layout, and each
level was signed off again with ``--record`` in the same build::

    SIGNOFF PASS viq_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS viq_top: 30 passed; not applicable: frozen, antenna, faults, record

The slice's clock pins of columns 1 to 3 got one delay cell each (254.1 to
250.0 ps against 259.9 ps at placement), and the top's global route left 39
tracks over the reserved capacity, the slice's 4.

======================= ============ ============
figure (run 26)         viq_slice    viq_top
======================= ============ ============
setup slack             +34.3 ps     +47.0 ps
hold slack              +11.2 ps     +2.1 ps
clock skew              18.4 ps      43.6 ps
port skew               9.5 ps       22.7 ps
cell area               2,501 um2    3,660 um2
placed cells            16,406       29,020
wire length             126,560 um   549,437 um
power (workload)        3.12 mW      36.82 mW
IR drop                 0.231%       0.716%
overflow before routing 4            39
======================= ============ ============

The top's hold slack fell from +6.0 ps (run 14) to +2.1 ps at the slow
corner, on the input ``cmpl_valid[4]`` into ``u_complete.wake_valid[4]``.
Its port net is now left alone by repair, so hold delay can only go after
the port's buffer. It stays above zero, with less margin than before.

The project's scripts then ran on those two sign-off folders, each with its
own command line from ``make own-checks``, and all passed::

    four-state check passed
    all runs passed from random starts
    scan shift passed                (21 chains; 19 at the top, with all 2224 scan flops on them)
    slvt share: passed               (slice 3.99%, top 10.91%)
    flat timing: passed              (worst hold +2.6 ps, func and shift, SS)
    port clock: passed               (21.8 ps at SS, 24.7 ps at FF)
    power ratios passed              (idle 5.98%, partial 28.91%)
    IR map passed                    (1.34% on VDD at 1.25x full load, both levels)

Release runs
------------

With the record in place, each level was run once more with ``--release``
in the same build (checkout e660f31 with the recorded ``runs/signoff.csv``;
the release commit d4704ee adds only documents, the record and the wording
of the pending rows)::

    SIGNOFF PASS viq_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS viq_top: 31 passed; not applicable: frozen, antenna, faults

The rows of ``signoff/pending`` are the project's own (global-route overflow
and the surviving mutants), which the command does not judge, so they stay
open beside these verdicts.
