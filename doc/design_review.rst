Vilaine-IQ design review
========================

The plan was reviewed against the requirements twice. Each fault below was
shown with a concrete failing case and fixed in the plan and the
specification before the RTL was written. The last column names the bench run, script
or layout run that covers the fix. Bench runs are named by their plusargs
(``test=errors`` is the run with ``+test=errors``).

First review
------------

==== ========================================= ======== ============================================================ ==============================================
item failing case                              severity fix                                                          covered by
==== ========================================= ======== ============================================================ ==============================================
R1   The last entry is granted, the slice's    high     The root enable also covers a valid issue register, an       ``test=workload`` and ``test=chains`` (a slice
     root gate closes the next cycle, and               unreported error, reset, ``cfg_hold`` and ``cfg_flush``;     drains to empty and ``issue_valid`` falls
     ``iss_valid`` stays high forever, so the           the top's root gates are open in reset.                      after one cycle); the four-state script
     count runs away. In synchronous reset the                                                                       (no control output X after reset)
     gated flops see no edge and stay X.
R2   A stored destination tag with one bit     high     Check the three tags' parity and the grant's one-hot state   ``test=errors`` (INJECT kinds 1 and 3: the
     flipped leaves on ``issue_*`` before the           on the muxed payload in the select cycle, and load the       op never appears on ``issue_*``)
     registered check flushes; a two-hot grant          issue register's valid only when both pass.
     merges two payloads and leaves too.
R3   Slices keep granting while the flush is   high     ``cfg_hold`` stops select and writes from the cycle after    ``test=flush`` (traffic in every stage, each
     pending, so occupancy and the issue count          the error; one edge on ``flush_ack`` clears entries, issue   ``flush_ack`` offset; no op issued twice, no
     disagree; an op granted in the                     registers and the D0, D1 and write-bus valids, the clear     second error)
     ``flush_ack`` cycle leaves after the               winning; the count check is suspended until dispatch
     flush and is also retried.                         resumes.
R4   The scoreboard is set to all ones while   high     After ``flush_ack``, dispatch is held until every in-flight  ``test=flush`` (a long-latency producer in
     a long-latency producer is still                   count is zero, then the scoreboard is set.                   flight across the flush; no consumer issues
     executing, and a retried consumer issues                                                                        before its producer completes)
     without its data.
R5   Stores and branches return no completion, high     Count in flight only ops with ``dst_valid``; the execution   ``test=random`` (stores and branches in the
     so issued minus completed grows until a            contract gives exactly one completion for each of them.      mix, no error raised)
     false count error, and flushes repeat.
R6   A scrub answer for an op that has left    high     Drop an answer for an entry written since its query, and     ``test=random`` (dependent code with long
     is applied to a new op in the same                 clear the watchdog on a write.                               producers at low occupancy, no error);
     entry, and a false lost-wakeup error                                                                            ``test=errors`` (an injected dropped wakeup
     fires.                                                                                                          is still caught)
R7   A register write that changes the         medium   Register the enables with each ``disp_ready`` and steer D1   ``test=regport`` (enables changed under full
     dispatch enables between ``disp_ready``            with that copy.                                              traffic; every accepted op issues once)
     and D1 leaves accepted ops with no slice.
R8   About 1,400 ungated top flops put         high     Gate each top pipeline register by its own valid and the     ``scripts/power_ratio.sh`` on the final netlists at
     partial-load power near 36 to 37% of full          registers by their write strobe.                             idle, partial and full load
     load, against 35%.
R9   28 scoreboard read ports bring the top    medium   Serve the slices' queries in turn from two shared read       first synthesis cell count of the top
     to about 16,000 cells and crowd the                ports; reserve about 2,000 um2 at the spine centre.          (run record of the first synthesis); placed
     spine centre.                                                                                                   congestion map of the top
==== ========================================= ======== ============================================================ ==============================================

The reviews also worked through the following and found them sound: wakeup
coverage across D1, D2 and the entries; dependences inside a group and on the
previous group; the cross-slice bound of four cycles against five; the credit
loop; sustained six-per-cycle throughput with one write and one issue per
slice; the four-phase register port; the slice size, pin count and M7 tracks
over the slices; select-loop and broadcast slack at RVT; port paths against
their budgets; and the split of the IR-drop budget.

Second review
-------------

==== ========================================= ======== ============================================================ ==============================================
item failing case                              severity fix                                                          covered by
==== ========================================= ======== ============================================================ ==============================================
S1   A spurious completion takes a pipe's      high     A completion on a pipe with nothing in flight is a count     ``test=errors`` (spurious and lost
     in-flight count to -1; the drain after             error and leaves the count at zero. A drain that runs past   completions; dispatch resumes after one
     the flush never reaches zero and ends in           ``MAX_LATENCY`` + 16 cycles zeros the counts and logs a      flush)
     another count error, so flushes repeat.            count error without another flush. A lost completion ends
     A lost completion does the same from +1.           the same way.
S2   A bit flip turns a waiting entry's        high     The scrub checks the parity of both stored source tags of    ``test=errors`` (INJECT kind 4 flips a stored
     source tag into its own destination: no            every valid entry it reads and reports a stored tag parity   source tag of a waiting entry; the error is
     wakeup matches, the scoreboard never               error (kind 7) with the entry's number.                      logged as kind 7)
     shows it ready, so no watchdog starts
     and the core hangs without a flush.
S3   A core reset alone clears the             high     The ``reg_clk`` side withdraws its request to the ``clk``    ``test=resets`` (each reset alone in each
     acknowledge while ``reg_req`` is still             side as soon as the acknowledge returns, independent of      cycle of a register access, and an access in
     high; the core repeats the write and its           ``reg_req``, and holds ``reg_ack`` and ``reg_rdata`` until   the first cycle after each reset)
     stale acknowledge is taken for the next            ``reg_req`` falls; the next request is sent only once the
     read's.                                            ``clk`` side's acknowledge is low. The outcome of each
                                                        reset alone and the minimum lengths are specified.
S4   Wakeup tags keep switching the tag-match  medium   Each slice gates ``wake_valid`` and ``wake_tag`` at its      ``scripts/power_ratio.sh`` at partial load (two
     arrays of the six empty slices at                  spine edge with its registered active bit, which also        slices enabled)
     partial load, so partial power can reach           covers the D2 write cycle.
     37.5% of full load against 35%.
==== ========================================= ======== ============================================================ ==============================================

Spine height
------------

The first top placement found the spine's horizontal wiring over capacity at
24 um (12% of the die over capacity at global routing), because the slices
block M1 to M6 and M7 runs only north-south, so every horizontal wire of the
top must run between the rows. The spine grew to 36 um and the die to
319.950 x 173.340 um. The change was reviewed again by working the cases
below through it with hand calculations.

==== ========================================= ======== ============================================================ ==============================================
item failing case                              severity fix                                                          covered by
==== ========================================= ======== ============================================================ ==============================================
T1   Every boundary budget allows 30 ps of     medium   Time the wakeup broadcast and the issue routing flat across  ``scripts/flat_timing.sh`` and ``scripts/port_clock.sh``
     skew between the top's and a slice's               the hierarchy after the clock tree, and hold the skew        after the clock tree; top sign-off ``clocks``
     port registers, but the first trial tree           between the port-register groups to what the budgets
     on this floorplan gave 125.8 ps. The               assume, or move the measured skew into the split.
     wakeup path to the west column fails
     beyond about 58 ps.
T2   The top's drop of 0.91% was computed      medium   Compute the top's drop with the slices' currents at full     top sign-off ``ir`` with the slices' power
     with the top's own cells only, about 14%           load.
     of the load current.
==== ========================================= ======== ============================================================ ==============================================

Found to hold: the cross-slice bound (four cycles against five, so one
repeater stage could still be added on either the issue or the wakeup path,
but not both); the wakeup broadcast's longest wire of 152 um against the
150 um assumed in the slice budgets; ``issue_*`` from a north slice to the
south edge (about 153 um, of which 70 um of M7 over the south slice cannot be
buffered) at an estimated 221 to 255 ps against 280 ps; M7 tracks over the
slices (25% of the free tracks used over the south row, 32% over the north);
channels of 10 um against 12 um; pin edges; the cell ceilings. Routing
horizontal wiring over the slices on M7 instead is not possible, because M7
is a vertical-only layer and its straps leave no horizontal piece longer than
about 4 um.


Review of revision B
--------------------

Revision B (the error-kind record, made as an ECO on release 1.1) was
reviewed against the requirements, the plan and the built design's
interface document, RTL and sign-off configuration. Five faults were found
and fixed in the plan's revision B section before the change was made.

==== ========================================= ======== ============================================================ ==============================================
item failing case                              severity fix                                                          covered by
==== ========================================= ======== ============================================================ ==============================================
E1   Release 1.1 ends at 21,970 top cells      high     The top's ceiling for revision B is 22,120 cells (21,970     ``viq_top_revb`` sign-off ``size``, ``frozen``
     against its 22,000 target. The smallest            plus 150); every other target of releases 1.0 and 1.1 is     and ``goals`` (``cells_added`` at most 150,
     form of the change adds at least 35                named and kept.                                              ``cells_moved`` 0), and the top's placed and
     cells, so revision B would fail a kept                                                                          routed cells in the revision B record
     target while its own goal allows 150.
E2   Kinds 1 and 6 in cycle t: in t+1 the      medium   Stage the cycle's kinds as a vector beside                   ``test=errors`` (two kinds in one cycle,
     error unit keeps only the first kind and           ``error_number`` and set the record from it under the log's  every kind from the ports and INJECT);
     a count, so bit 6 is lost. Setting from            own load term: fourteen flops.                               ``test=registers`` (errors one cycle before
     the sources a cycle earlier breaks the                                                                          and in the cycle of an ``ERR_LOG`` write,
     clear: an error in w-1 and an ``ERR_LOG``                                                                       with log, count and ``ERR_KINDS`` agreeing,
     write in w log kind 1 into the cleared                                                                          and a read meeting an error)
     log while ``ERR_KINDS`` reads zero.
E3   The random-start script names ``rtl/``,   medium   The project's scripts that read sources take an optional     ``make own-checks-revb``: ``four_state.sh`` and
     ``model/`` and ``tb/`` of the checkout,            source root that defaults to the checkout; revision B runs   ``bench_random_start.sh`` on ``build/revb/source``;
     so run for revision B it simulates                 them on its patched copy.                                    the four-state run of revision B reads
     release 1.1 and misses a missing reset                                                                          ``ERR_KINDS`` and fails when the record has
     of the new flops.                                                                                               no reset (bits 7:1 unknown)
E4   Synthesis gates groups of four or more    medium   Share the existing log and count gate; a new gate is listed  ``viq_top_revb`` sign-off ``equiv`` and
     flops. Copying only the data cones makes           under ``except`` with its reason and its clock cone is       ``frozen``; synthesis gates neither the log and
     the flops load every cycle and fails               copied too.                                                  count nor the record (their enable is a
     equivalence; copying the new gate fails                                                                         multiplexer at D), so no gate is added
     the frozen clock tree.
E5   Edited in place, the interface document   low      The document marks ``ERR_KINDS`` as revision B and states    ``test=registers`` of each revision: release
     tells release 1.1's users that 0x07                release 1.1's behaviour at 0x07; each configuration's spec   1.1 reads 0x07 as zero, revision B reads
     answers ``ERR_KINDS`` while its RTL reads          describes its own revision.                                  ``ERR_KINDS``
     zero there.
==== ========================================= ======== ============================================================ ==============================================

Found sound: the read width within the 20-bit result path and its
constant-output allowance; the read's timing and its qualified crossing;
that the drain time-out, errors during a flush and at ``flush_ack``, and two
errors in one cycle all reach the error unit; the resets (the synchronized
``rst_n`` clears, ``reg_rst_n`` alone does not, ``scan_mode`` bypasses); the
idle power of a few ungated flops; the lock with a configuration that
includes the locked top limits; release 1.1 staying buildable; the scan
shift script counting longer chains; and the twelve bench runs, into which
the new tests fit.


Speed grade 1 GHz
-----------------

The 1 GHz grade (revision B's function hardened anew at both levels for a
1.000 ns ``clk``) was reviewed against the requirements, the whole plan and
the 850 MHz figures, with cases worked at 1.000 ns. G1, G2 and G4 were
accepted and fixed in the plan. G3's claim on the cell ceiling does not
hold, because sign-off applies the ``cells`` setting to the synthesized
netlist at 1.5 times (release 1.0's 29,020 placed top cells came from a far
smaller synthesis), but its overflow part was accepted.

==== ========================================= ======== ============================================================ ==============================================
item failing case                              severity fix                                                          covered by
==== ========================================= ======== ============================================================ ==============================================
G1   Port budgets scaled with the period       high     The grade keeps the absolute budgets (530, 590, 470 and      ``viq_top_1g`` sign-off ``sdc`` and ``slack``
     (451, 502 and 400 ps) let a completion             530 ps), which leave 435, 375 and 495 ps inside the block;   (the SDC's budgets against the locked limits,
     path of 440 ps inside the block pass at            one file (``constraints/grades.sdc``) gives both grades'     every port path at SS and FF);
     1.000 ns with +23 ps, yet miss the                 periods, and every port budget stands once.                  ``scripts/flat_timing.sh`` on the grade
     stated 590 ps external delay by 65 ps.
     Flight across the core does not shrink
     with the clock.
G2   The 850 MHz synthesis (2,039.9 um2)       medium   The slice's outline follows the grade's own synthesis at     floorplan check in CI on the grade's slice
     fills the fixed slice core to 52.0%; a             52% (``flow/viq_slice/outline.tcl``); the top's outline,     (utilization, aspect, keep-out, pin side);
     synthesis 5% larger starts at 54.6%,               pins and bumps stay, and the difference is taken from the    ``viq_top_1g`` sign-off ``frozen`` (ports,
     which the floorplan check rejects.                 channels and the spine. No outline goal is locked for the    pins, pin order and outline against revision
                                                        grade's slice.                                               B's routed top)
G3   The top's global route never ended        medium   The grade's overflow is held to release 1.0's figures (39    the global-route log of both levels, in
     without overflow (39 tracks at 29,020              tracks at the top, 4 in the slice), with none as the aim     Vilaine-IQ runs, 1 GHz grade; the slice's
     cells, 391 at 21,970), and a shorter               and the cause of what remains recorded.                      outline is shaped to give the spine more
     cycle adds repeaters.                                                                                           horizontal tracks
G4   With release 1.2's delays at 1.000 ns     medium   The grade starts with a census of release 1.2's routed       Vilaine-IQ runs, 1 GHz census (run 49);
     the slice is at -141.7 ps and the top at           layouts timed at 1.000 ns at both levels and flat, failing   sign-off ``slack`` of ``viq_slice_1g`` and
     -107.9 ps, while the plan named means              paths grouped by class, and the closure plan set from it.    ``viq_top_1g``
     for the slice's loop and the broadcast             Setup of at least 0 is the condition for calling the grade
     only.                                              1 GHz.
==== ========================================= ======== ============================================================ ==============================================

Found sound: idle (about 8% of full load with the SLVT share at its cap) and
partial load (about 30%) at 1 GHz; the static drop at the 1 GHz full load
(about 0.98% top, 0.28% slice, 1.77% combined at 1.25 times); the
cross-slice wakeup bound in cycles; scan shift at 100 MHz; the register-port
crossing; the SLVT cap.


Spare cells and revision C
--------------------------

The spare cells of the 1 GHz grade's base and revision C, a metal-only ECO
on that base's routed top, were reviewed against the requirements, the whole
plan and the grade's built figures and error-unit behaviour. S1, S2, S3 and
S5 were accepted and fixed in the plan and the specification. S4 was
rejected, because sign-off equivalence already matches renamed registers and
needs no entry for tied, unloaded spares, but its record part was kept.

==== ========================================= ======== ============================================================ ==============================================
item failing case                              severity fix                                                          covered by
==== ========================================= ======== ============================================================ ==============================================
S1   With ``report_only`` set, a dropped       high     A deferred kind 6 sets a one-bit flag, which any flush       bench run ``test=wakeups,report_only`` of the
     wakeup makes a slice report kind 6 once            clears. While ``report_only`` is 0 and the flag is set, the  revision C copy (a dropped wakeup under
     and hold the entry expired. After a write          error unit takes a kind-6 error with slice, entry and        ``report_only``, then the clear raises the
     that clears ``report_only``, nothing               ``rob_id`` zero, which flushes and so frees the entry.       flush, with the log's fields zero)
     wakes, rewrites or flushes that entry, so
     its op never issues and no flush is
     raised, where revision B would have
     flushed.
S2   Kinds 6 and 7 in one cycle rank kind 6    high     The mask acts on the kind-6 requests ahead of the ranking,   bench runs ``test=chains,report_meet`` (kinds
     first, so a mask on the logged kind drops          the error flag and the count, but not on the record, and one 6 and 7 in one cycle under ``report_only``)
     kind 7 with no flush. Setting                      sampled ``report_only`` serves all of them. A register whose and ``test=wakeups,report_only`` (kind 6 alone
     ``ERR_KINDS`` bit 6 alone by widening the          load condition changes under a shared, folded gate is made   with an empty log); ``viq_top_1g_revc`` sign-
     enable of the clock gate that the log,             again on a spare flop with its own hold mux.                 off ``equiv``
     count and record share also loads the log
     and count from their unmasked D.
S3   ``report_only`` on an unstitched spare    medium   Spare flops are scan flops that the stitchers skip by name   ``scripts/scan_shift.sh`` through all 19
     flop loads an uncontrolled value during            in the base. An ECO stitches each used spare into the        chains on revision C
     shift, so its mask and read paths cannot           nearest chain of its clock in metal only, with the chain
     be tested and the top is no longer full            ports unchanged, and the scan-shift script reads each
     scan. Unused spare flops picked up by a            chain's inversions from the netlist.
     stitch by location would stop a chain.
S4   The resynthesized netlist has no spare    low      Rejected. Sign-off equivalence matches renamed and cloned    ``viq_top_1g_revc`` sign-off ``equiv`` and
     registers, and ``report_only`` sits in an          registers, needs no entry for tied, unloaded spares, and     ``frozen``; the ECO record's map (Vilaine-IQ
     island instance of the ECO netlist, so             fails on an undecided point. The ECO record keeps the map    runs, revision C)
     equivalence cannot match the spares by             from each used spare to its RTL register, and no instance is
     name.                                              renamed, since the frozen check would see a removed and an
                                                        added cell.
S5   The top closes at +4.7 ps. An x1 non-SLVT medium   The base keeps the ECO margin of 25 ps, one x1 spare NAND2   ``scripts/unit_margin.sh`` on the
     spare gate and its wire cost about 15 to           with its load at SS, at every                                ``viq_top_1g`` sign-off run (path report of
     25 ps at SS, and a metal-only ECO can              endpoint of the register file, error unit and flush unit     the three units at SS); ``viq_top_1g_revc``
     neither resize nor move a cell. A spare            (Vilaine-IQ plan, Island distance and ECO margin). Spare     sign-off ``slack`` and hold;
     flop joined to a clock leaf after the              flops join their level's main clock net before the tree is   ``scripts/port_clock.sh`` (boundary skew)
     tree adds load and skew against +9.8 ps            built, so the tree builder balances them, and take their
     of hold.                                           load condition from a spare hold mux.
==== ========================================= ======== ============================================================ ==============================================


Review of revision D
--------------------

Revision D (the register port's reset guard, made as an ECO of revision B)
was reviewed against the requirements and the whole plan, with power-up,
each reset alone, scan, the ECO and the budgets worked through the plan's
revision D section. Five faults were found, all accepted and fixed in that
section. The review's worked cases for D2 to D5 stop short, and their rows
give the failing case as the plan's text showed it. Run 65, the clean
checkout of release 1.5, made the runs that the last column names, and
every one of them passed or recorded what it was meant to (Vilaine-IQ
runs, revision D).

==== ========================================= ======== ============================================================ ==============================================
item failing case                              severity fix                                                          covered by
==== ========================================= ======== ============================================================ ==============================================
D1   The plan clocks the two new flops from    medium   Both flops join the ungated ``clk`` net of the existing      ``scripts/regport_powerup.sh`` on revision D;
     the nearest leaf, and the west side's              request synchronizer ``u_regport.u_request_sync``            ``test=resets`` (an access in the first cycle
     leaves include the register file's and             (``clknet_leaf_4_clk_tap0_out``), never a leaf behind a      after each reset) on revision D's netlist in
     the error log's gated branches. With both          clock gate. The ECO script stops unless that net reaches the sign-off's gate-level run; ``viq_top_revd``
     resets low and ``rst_n`` released first,           ``clk`` port through buffers alone.                          sign-off ``equiv``
     the gate closes after reset with no write
     pending. When ``reg_rst_n`` ends, the
     guard's flops get no edge and read reset,
     so no access starts, no strobe opens the
     gate, and ``reg_ack`` never rises.
D2   Revision D's RTL is to equal the 1 GHz    medium   Revision D has its own copy, ``build/revd/source``, which    the clean-checkout ``make signoff``; the diff
     grade's copy, which invites building it            make builds from revision B's copy with the guard's patches  of the two copies in the ECO record
     from ``build/grade_1g/source``. A clean            and no 1 GHz dependency. The equality with the grade's RTL   (``runs/revd_eco.rst``)
     850 MHz build would then need a 1 GHz              is shown by a diff in the record.
     target, and a later patch of the grade
     alone would change the 850 MHz hand-off's
     function unseen.
D3   Release 1.1's top and revision B keep the medium   ``make signoff`` still builds, signs off and checks both,    the release run's log; the ``signoff/pending``
     fault by design, so the power-up script            and prints and records the power-up script's failure on      row ``regport_powerup_850``
     fails on them in every run, and a release          them, which stays listed in ``signoff/pending`` naming both.
     defined as every project script passing            Its exit status rests on sign-off of all seven
     under one ``make signoff`` can never be            configurations and on every project script of the hand-off
     met.                                               configurations (``viq_slice``, ``viq_top_revd``,
                                                        ``viq_slice_1g``, ``viq_top_1g_revc``).
D4   The ceiling was taken from revision B's:  low      The ceiling is revision B's 22,002 placed and routed cells   ``viq_top_revd`` sign-off ``size`` and
     22,120 plus 20 gives 22,140, which leaves          plus the ECO's 20: 22,022.                                   ``frozen`` (``placed_cells`` at most 22,022,
     138 cells of room over revision B's                                                                             ``cells_added`` at most 20, ``cells_moved`` 0)
     22,002, far more than a guard of two
     flops and a gate needs.
D5   Revision B's method copies a changed      low      Every change that the cone copy makes to a kept item is      ``viq_top_revd`` sign-off ``frozen``; the ECO
     register's whole fan-in cone from the new          listed under ``except`` in the ``[frozen]`` table of         record (``runs/revd_eco.rst``)
     netlist and sweeps dead cells, so more             ``signoff/viq_top_revd.toml`` with its reason (the two new
     than one gate of the ``access`` cone can           flops and the removed gate). The copied gates change no
     be replaced. An ``except`` list of the             kept item and are counted in ``cells_added``, and the ECO
                                                        record lists every added, removed and resized cell.
     new cells and the one changed gate would
     then fail ``frozen`` or hide the count.
==== ========================================= ======== ============================================================ ==============================================

Found sound: the guard's logic itself.


Revision E
----------

Revision E (the ports gated by the core reset, no flush from an error caused
during a flush, the ``rst_n`` length of the register port's handshake, and
``scan_en`` timed, laid out anew at both grades) was reviewed against the
requirements and the plan's Resets and Revision E sections, with the
handshake worked nanosecond by nanosecond at both grades, each error kind
worked through the last cycles of a flush, and the ``scan_en`` budgets
recomputed. Thirteen faults were claimed. Two were rejected with the reason
given, one is left open, and the rest were fixed in the plan, the RTL
patches or the interface before the layouts that the last column names.

==== ========================================= ======== ============================================================ ==============================================
item failing case                              severity fix                                                          covered by
==== ========================================= ======== ============================================================ ==============================================
E1   The ``rst_n`` derivation lets ``done``    low      The derivation counts two cycles (the logic takes the reset  ``test=reset_reads`` at 32 cycles, 1.176 and
     clear at the first edge after ``rst_n``            one edge after the ports) and needs 23.5 ns at 850 MHz and   1.000 ns; ``scripts/regport_reset.sh``
     falls, but only one period is bounded, so          23 ns at 1 GHz. 32 cycles stand, with 14 and 9 ns of
     it can clear almost two periods later.             margin.
E2   The plan says every register has a        medium   Rejected for the RTL: ``result`` has no reset, since it is   ``test=reset_reads`` (a read returns the value
     synchronous reset, so ``result`` would             sampled only under ``done``. The plan now says so.            before the reset or the reset value)
     be cleared by ``rst_n`` and a read
     acknowledged after the reset would
     return 0.
E3   A write performed just before ``rst_n``   low      The interface gives that window: an access performed up to   the interface's Resets section; the bench's
     falls can be acknowledged 20 to 30 ns              two ``clk`` cycles after ``rst_n`` falls can still be        ``test=reset_reads`` accepts it and checks
     into the reset, after the reset has                acknowledged with the data of that performance, and a write  that such a write is not performed again
     cleared it.                                        so acknowledged is then cleared.
E4   Gating the ports and resetting the logic  high     The ports close from the synchronizer's own stage as         ``test=reset_edge``; sign-off ``slack`` (the
     are each bounded to one period, but                ``rst_n`` falls, and the top's logic takes the reset one     bound on every path from ``rst_n``); sign-off
     nothing orders them: with ``rst_n``                edge later, at the same edge as the slices, so every edge    ``crossings``
     falling 600 ps before an edge the D0               that resets the logic has the ports low with their budget
     register is cleared at that edge while             met, and a transfer at the edge before it is taken into
     ``disp_ready`` still reaches rename high.          logic not yet in reset.
E5   ``cmpl_*`` has no ready: completions of   medium   None under revision E, whose changes do not touch it. Left   none; listed under the README's open items
     ops issued before ``rst_n`` alone arrive           open.
     after it and are count errors, each
     costing a flush.
E6   The path from ``rst_n`` to                low      It is one of the paths from ``rst_n`` that the constraints   sign-off ``slack`` of both tops
     ``issue_valid`` of the far slices at 1             bound to one period with the output budget, and sign-off
     GHz is not derived.                                times it.
E7   With ``report_only`` set, a watchdog      medium   Revision E's deferred flag is set only by a lost wakeup      ``test=report_flush`` at 1 GHz (the expiry
     that expires in the cycle of                       whose cause saw the flush unit idle, two cycles before its   swept from three cycles before ``flush_ack``
     ``flush_ack`` sets the deferred flag               capture.                                                     to three after)
     after the flush cleared it, so a later
     clear of ``report_only`` flushes an
     entry that the flush already removed.
E8   A completion with bad parity in the last  high     Rejected: the end of every flush sets the scoreboard to all  ``test=flush_end`` (completion parity errors in
     cycle of a flush is only counted, so its           ones (Vilaine-IQ interface, Readiness), so no bit is left    the last cycles of a flush are counted and
     tag's bit is never set and its consumers           waiting, and an error during a flush was only counted in     start no flush)
     wait for ever.                                     every revision.
E9   ``scan_en`` cannot meet 45% at 1 GHz:     medium   The slice rebuilds its ``scan_en`` tree after placement      sign-off ``slack`` of both slices and tops;
     the root gate takes the clock a tree               repair, its root gate is SLVT and its tree LVT, and at 1     ``scripts/flat_timing.sh``
     early and the top's wire takes 300 ps.             GHz its share of the budget is 100 ps larger, taken from the
                                                        top's, whose tree reaches the farthest slice in 172 ps.
E10  With ``scan_en`` timed, every flop is on  low      Sign-off's ``clocks`` check holds the port registers to the  sign-off ``clocks`` of all four configurations
     a port path, so the 30 ps rule on port             mean arrival and was run on all four levels.
     registers would bind the whole tree.
E11  ``eco/reve_*.patch`` also matches the     low      The plan lists each file.                                    the make rules in ``tools/sources.mk``
     1 GHz patches.
E12  The top's own full-load power target of   low      Restored in the plan's targets.                              ``scripts/power_ratio.sh`` on ``viq_top_reve``
     revision D is missing.
E13  Laying out the 1 GHz grade anew drops     medium   The plan says that its base layers are not kept, and why:    the plan's Revision E section
     revision C's frozen base layers without            the flow reads the changed constraints at every stage.
     saying so.
E14  The pins come from a dump of a top that   low      ``kept_pins.def`` is written by ``scripts/kept_pins.sh``     the run record's comparison of both tops'
     the head cannot build, and the 1 GHz top           from revision B's routed top at release 1.5, and both new    pins with revision B's
     is checked only against the 850 MHz one.           tops' pins were compared with that top's once.
==== ========================================= ======== ============================================================ ==============================================

Found sound: the 32-cycle bound, the ``reg_rst_n`` length, the port budgets,
the two-cycle depth of every error source, and the release of the reset.
