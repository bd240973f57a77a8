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
