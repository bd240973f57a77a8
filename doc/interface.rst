Vilaine-IQ interface
====================

Vilaine-IQ accepts up to six renamed ops per cycle from rename, holds them in
eight slices of ``ENTRIES`` entries (26 in this build) until their sources are
ready, and issues at most one op per slice per cycle to the execution pipe of
that slice. Completions from execution set the register scoreboard and wake
dependent ops. Every detected error stops the scheduler and raises a flush to
the core's recovery unit, which retries from its own record of the flushed
ops. This document gives everything that can be seen at the ports and
registers. Cycle numbers count rising edges of ``clk``. A transfer happens at
the rising edge that ends a cycle in which its valid and ready are both high.


Op word
-------

Every dispatch lane and issue port carries one 72-bit op word. The scheduler
reads the fields below and passes every other bit through unchanged.

======== =================== ==========================================================
bits     field               use
======== =================== ==========================================================
0        ``src0_valid``      source 0 is a register read
1        ``src1_valid``      source 1 is a register read
2        ``dst_valid``       the op writes a register and returns one completion
3        ``single_cycle``    execution completes the op in the cycle after issue
11:4     ``rob_id``          reorder-buffer ID, recorded in the error log
44:12    payload             opaque, passed through
52:45    ``src0_tag``        physical register of source 0
53       ``src0_parity``
61:54    ``src1_tag``        physical register of source 1
62       ``src1_parity``
70:63    ``dst_tag``         physical register written by the op
71       ``dst_parity``
======== =================== ==========================================================

Each tag and its parity bit form a 9-bit field with odd parity: the nine bits
hold an odd number of ones. All-zero fields are therefore errors. Rename must
write correct parity into all three fields of every op, whether or not the
field's valid flag is set, because the parity of all three fields is checked
at dispatch and at select. The completion tag ``cmpl_tag`` uses the same
9-bit format (tag in bits 7:0, parity in bit 8).

A source with its valid flag clear is always ready. An op with
``single_cycle`` set and ``dst_valid`` clear is legal and takes no fast path.


Ports
-----

Multi-lane ports are packed with lane 0 in the low bits (``disp_op[71:0]`` is
lane 0, ``cmpl_tag[8:0]`` is pipe 0).

================= ===== ========= ========= ===================================================
port              dir   width     clock     use
================= ===== ========= ========= ===================================================
``clk``           in    1                   core clock, 850 MHz or 1 GHz by speed grade
``rst_n``         in    1                   core reset, active low
``disp_valid``    in    6         clk       one per lane, lane 0 oldest
``disp_op``       in    432       clk       op words
``disp_ready``    out   6         clk       lane may transfer in this cycle
``issue_valid``   out   8         clk       op issued to pipe i, from slice i
``issue_op``      out   576       clk       op words
``cmpl_valid``    in    8         clk       completion on pipe i
``cmpl_tag``      in    72        clk       completed destination tag with parity
``flush_req``     out   1         clk       flush-and-retry request
``flush_ack``     in    1         clk       the recovery unit has taken the flush
``reg_clk``       in    1                   register port clock, 100 MHz
``reg_rst_n``     in    1                   register port reset, active low
``reg_req``       in    1         reg_clk   four-phase request
``reg_write``     in    1         reg_clk   1 for a write
``reg_addr``      in    6         reg_clk   word address
``reg_wdata``     in    32        reg_clk   write data
``reg_ack``       out   1         reg_clk   four-phase acknowledge
``reg_rdata``     out   32        reg_clk   read data, valid while ``reg_ack`` is high
``scan_mode``     in    1                   static test mode
``scan_en``       in    1                   scan shift enable
``scan_in``       in    19                  chains 0 to 15 slices, 16 and 17 top ``clk``, 18 top ``reg_clk``
``scan_out``      out   19                  chain outputs
================= ===== ========= ========= ===================================================

Every output is driven from a register, except ``issue_valid`` and
``issue_op``, which are each slice's issue register routed through the top and
masked while a flush is pending, and ``issue_valid`` also by the core reset
as it is asserted. ``disp_ready`` and ``flush_req`` are registers gated by
the core reset as it is asserted (Resets). Outputs are defined (not X) from the second
cycle of ``rst_n`` low onwards.

The block is built in two speed grades with the same function, ports, pins
and register map. The port budgets are given outside the block, from the
rising edge of ``clk`` at the block's registers, and are the same in both
grades, because most of each is flight time across the core. The register
port's budgets are 45% of the 10 ns ``reg_clk`` period in both grades.

===================================== ============== ============== ================================
ports                                 850 MHz        1 GHz          budget outside the block
===================================== ============== ============== ================================
``clk`` period                        1.176 ns       1.000 ns
``disp_valid``, ``disp_op`` in        530 ps         530 ps         input delay
``disp_ready`` out                    530 ps         530 ps         output delay
``flush_ack`` in, ``flush_req`` out   530 ps         530 ps         input and output delay
``cmpl_valid``, ``cmpl_tag`` in       590 ps         590 ps         input delay
``issue_valid``, ``issue_op`` out     470 ps         470 ps         output delay
``reg_*`` in and out                  4.5 ns         4.5 ns         input and output delay
===================================== ============== ============== ================================

The block is built in the revisions below. A section or register that applies
to some of them only names them.

=========== ======= ======================================================= ===============================================
revision    grade   content                                                 made as
=========== ======= ======================================================= ===============================================
A           850 MHz release 1.1                                             synthesized and laid out from its RTL
B           850 MHz revision A plus ``ERR_KINDS`` at 0x07                   an ECO of release 1.1's routed top
1 GHz grade 1 GHz   revision B, with the register port's reset guard from   revision B's function hardened anew at both
                    release 1.4                                             levels
C           1 GHz   the 1 GHz grade plus ``report_only``                    a metal-only ECO of the 1 GHz grade's routed top
D           850 MHz revision B plus the register port's reset guard         an ECO of revision B's routed top
E           850 MHz revision D with the ports gated by the core reset, no   laid out anew at both levels, with revision B's
                    flush from an error caused during a flush, and the      pins
                    ``rst_n`` length of the register port's handshake
E           1 GHz   revision C with the same changes                        laid out anew at both levels, with revision B's
                                                                            pins
=========== ======= ======================================================= ===============================================

Revision E is the hand-off of both grades. Where this document gives a rule
of revisions A to D that revision E changes, it says so.


Dispatch
--------

Lane i transfers when ``disp_valid[i]`` and ``disp_ready[i]`` are both high.
``disp_ready`` comes from registers only, never from ``disp_valid``, and a
high ``disp_ready[i]`` implies a high ``disp_ready`` on every lower lane.
Lanes may be valid in any pattern. The ops accepted in one cycle form a group.
Within a group, a lower lane is older. Every op of an earlier group is older
than every op of a later one.

``disp_ready`` is low while ``rst_n`` is low, in the cycle after reset ends
while the scoreboard is set, and from the cycle in which ``flush_req`` rises
until the flush has drained. Lane i is ready only while at least i + 1
enabled slices have room. With every slice enabled and ops issuing at the
rate they are dispatched, all six lanes stay ready.

Each accepted op is written into one enabled slice, chosen by the scheduler.
The slice is not visible before the op issues, except that only slices whose
bit is set in ``DISP_ENABLE`` receive ops. Two ops of one group never go to
the same slice. A change of ``DISP_ENABLE`` applies to groups accepted after
the write has completed, because the enables that made a cycle's
``disp_ready`` are registered with it.

The earliest cycle in which an accepted op can appear on ``issue_*`` is the
fourth after its transfer: an op accepted at the edge ending cycle t can issue
in cycle t+4. An accepted op is selectable from cycle t+3 once its sources are
ready.


Readiness
---------

A register scoreboard of 256 bits records which physical registers hold
results. It is set to all ones at reset and at the end of every flush.

* An accepted op with ``dst_valid`` clears the bit of ``dst_tag``.
* A valid completion with correct parity sets the bit of its tag.

A valid source is ready once its scoreboard bit is set, counting updates up to
the op's own transfer, but not the clear of its own destination, or once a
later completion of that tag arrives. A source that names the destination of
an older op of the same group is not ready at dispatch, whatever the
scoreboard shows.

An op is issued only when all of its valid sources are ready. The wakeup
latencies are:

* A completion on ``cmpl_*`` in cycle c makes its dependents selectable in
  cycle c+2, so a dependent that wins select issues in cycle c+3.
* An op with ``single_cycle`` and ``dst_valid`` set that issues in cycle i
  from slice s makes its dependents already resident in slice s (accepted in
  cycle i-4 or earlier) selectable in cycle i, so they can issue in cycle
  i+1. Dependents in other slices wait for
  the completion.
* Under the execution contract below, a dependent in another slice is
  selectable at most four cycles after its producer is selected: producer
  selected in cycle 0, on ``issue_*`` in 1, completion in 2, wakeup broadcast
  in 3, dependent selectable in 4 and on ``issue_*`` in 5. The plan's bound is
  five cycles.

Among the ready ops of one slice, the oldest is selected. Ops in different
slices issue independently.


Issue
-----

``issue_valid[i]`` and ``issue_op[i]`` carry at most one op per cycle from
slice i to execution pipe i. There is no back-pressure. The op word is the
word that was dispatched, bit for bit. Every accepted op appears on ``issue_*``
exactly once, unless a flush discards it. ``issue_valid`` is low in every cycle
in which ``flush_req`` is high and until the flush has drained.


Execution contract
------------------

The design relies on these rules. A breach is detected as a count error where
the conservation counters can see it.

* Execution returns exactly one completion for each issued op whose
  ``dst_valid`` is set, and none for other ops. The completion comes on the
  pipe of the issue port that carried the op, with the op's ``dst_tag`` and
  ``dst_parity``.
* An op with ``single_cycle`` set completes in the cycle after it leaves
  ``issue_*``.
* Every other op completes from 2 to 64 cycles after it leaves ``issue_*``
  (the longest latency, ``MAX_LATENCY`` = 64).
* Each pipe returns at most one completion per cycle. Completions on several
  pipes in one cycle are allowed. A pipe whose single-cycle completions take
  the cycles in which other ops are due returns those ops in its next free
  cycles, even past ``MAX_LATENCY``.
* Completions continue while ``flush_req`` is high and during the drain, for
  every op that left ``issue_*`` before the flush.


Completion
----------

``cmpl_valid[i]`` with ``cmpl_tag[i]`` sets the tag's scoreboard bit and is
broadcast as a wakeup to all eight slices. A completion whose tag has wrong
parity is a completion parity error: it sets no bit and wakes nothing, but it
still counts as a completion of pipe i.


Errors and flush
----------------

These conditions are errors:

==== ===================== ==========================================================================
kind name                  condition
==== ===================== ==========================================================================
1    dispatch parity       an accepted op has a tag field with even parity; each such op is one error, and
                           of several in one group the lowest lane's ``rob_id`` is logged
2    completion parity     a valid completion has a tag with even parity
3    select parity         the op chosen by select has a tag field with even parity
4    grant                 select granted more than one entry
5    count                 a conservation mismatch, a completion on a pipe with nothing in flight,
                           more than 64 ops with a destination in flight on one pipe, or a drain
                           that outlasts its limit
6    lost wakeup           an entry's sources are ready in the scoreboard, but the entry has stayed
                           unready for more than ``WD_COUNT`` cycles
7    stored tag parity     a waiting entry's stored source tag has even parity when it is scrubbed
==== ===================== ==========================================================================

An op that fails the select parity or grant check never appears on
``issue_*``. A scrubbed entry is read in turn, every entry of a slice at least
once in 8 x ``ENTRIES`` cycles, so a lost wakeup or a stored tag fault is
found within 9 x ``ENTRIES`` + ``WD_COUNT`` + 16 cycles.

The lost-wakeup limit counts from the completion that set the source's bit.
An entry whose source completed in cycle c and which is selectable in cycle
c + 2 + ``WD_COUNT`` or earlier never raises a lost-wakeup error, even when
it missed that wakeup and was woken by a later completion of the same tag.
An entry that is still not selectable after that cycle may raise one.

The first error after the error log was cleared is recorded in ``ERR_LOG``;
later errors increment ``ERR_COUNT``. Every error also raises a flush, unless
a flush is under way in the cycle of its cause (the transfer, completion,
issue, select or scrub that it concerns), in which case it is only counted.
A flush is under way from the cycle in which ``flush_req`` rises to the one
in which the scoreboard is set at the end of step 3. In revisions A to D an
error caused in the last two cycles of a flush raised a second one. In revision C
a lost wakeup can be deferred instead (`Report-only lost-wakeup check
(revision C)`_). The flush runs as follows.

1. ``flush_req`` rises two to four cycles after the error. From that cycle,
   ``disp_ready`` and ``issue_valid`` are low, no op is selected and no entry
   is written. Ops that appeared on ``issue_*`` before ``flush_req`` rose are
   issued, and their completions are expected.
2. ``flush_ack`` is sampled only while ``flush_req`` is high. The first cycle
   with ``flush_ack`` high takes the flush, and ``flush_req`` falls in the
   next cycle. Every accepted op that has not appeared on ``issue_*`` is
   discarded and never issues.
3. Dispatch stays stopped until every pipe has received the completions of
   all its issued ops with a destination. A completion that arrives
   ``MAX_LATENCY`` + 15 or more cycles after ``flush_ack`` is too late: the
   drain ends anyway, the in-flight counts are set to zero and a count error
   is recorded in the log, without another flush. The scoreboard is then set to all ones, the
   conservation check resumes, and ``disp_ready`` may rise.

The recovery unit retries the discarded ops by dispatching them again after
the drain. A completion that arrives on a pipe with nothing in flight is a
count error, and the pipe's count stays at zero, so a spurious completion
costs one flush. A lost completion ends in a drain that times out, which zeros
the count, so a lost completion also costs one flush.


Register port
-------------

The register port is a four-phase handshake in the ``reg_clk`` domain.

1. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four stable until ``reg_ack`` is high.
2. The access is performed in the ``clk`` domain. ``reg_ack`` rises, and for
   a read ``reg_rdata`` holds the data. For a write ``reg_rdata`` is zero.
3. The host lowers ``reg_req``. ``reg_ack`` and ``reg_rdata`` hold until it
   does.
4. ``reg_ack`` falls. The host may raise ``reg_req`` again in the cycle after
   it sees ``reg_ack`` low.

An access takes about four ``reg_clk`` cycles from ``reg_req`` to
``reg_ack``. The request crosses into ``clk`` through a two-flop synchronizer,
and the request to the ``clk`` side is withdrawn as soon as the acknowledge
has come back, independent of ``reg_req``, so an access can be performed only
once.

========= ================ ====== ======= =====================================================================
address   name             access reset   fields
========= ================ ====== ======= =====================================================================
0x00      ``WD_COUNT``     RW     0x20    7:0 lost-wakeup limit in cycles; a value below 4 is stored as 4; a
                                          count that has passed a newly written limit fires when it next
                                          reaches it, up to 256 cycles later; 8 ``report_only`` (revision C
                                          and revision E at 1 GHz only)
0x01      ``DISP_ENABLE``  RW     0xFF    7:0 slice i may receive dispatched ops
0x02      ``GATE_FORCE``   RW     0x000   7:0 keep slice i's root clock gate open; 8 keep the top's gates open
0x03      ``ERR_LOG``      RW1    0       0 valid, 3:1 kind, 6:4 slice, 11:7 entry, 19:12 ``rob_id``; a write of
                                          any value clears the log and ``ERR_COUNT``
0x04      ``ERR_COUNT``    RO     0       15:0 errors after the first, saturating at 0xFFFF
0x05      ``INJECT``       RW     0       2:0 kind, 6:4 slice; cleared by hardware in the cycle after a write
                                          of kind 1 to 7
0x06      ``STATUS``       RO     0       0 ``flush_req``, 1 drain under way, 15:8 slice i holds at least one op
0x07      ``ERR_KINDS``    RO     0       7:1 bit k is set when an error of kind k is taken (not in revision A)
========= ================ ====== ======= =====================================================================

Unlisted addresses read as zero and ignore writes, and are acknowledged.
Release 1.1 (revision A) has no ``ERR_KINDS``: there 0x07 is unlisted, reads
as zero and ignores writes. Revision B is described under `Error kinds
record (revision B)`_. Revisions A, B and D and revision E at 850 MHz have
no ``report_only``, so bit 8 of ``WD_COUNT`` reads as zero there and a write
to it is ignored. Revision C is described under `Report-only lost-wakeup check (revision C)`_.
Unlisted bits read as zero. In ``ERR_LOG``, the slice and entry fields are
zero for kinds 1, 2 and 5, and ``rob_id`` is zero for kinds 2 and 5. For kind
1 the slice field is zero and ``rob_id`` is the op's. For kind 4, the entry
and ``rob_id`` are those of one of the entries that requested select in that
cycle.

``INJECT`` kinds plant one fault in the chosen slice, so that each checker can
be exercised from the ports:

==== ==============================================================================================
kind fault
==== ==============================================================================================
1    the next op selected in the slice has its source 0 parity bit flipped on the way to issue
2    the next wakeup broadcast that matches a waiting source in the slice is ignored by the slice (a
     single-cycle wakeup within the slice is not a broadcast and is never ignored)
3    the next select in the slice with two or more requesting entries grants two of them
4    the next valid entry that the slice scrubs with a source not yet ready gets bit 0 of its stored
     ``src0_tag`` flipped in the entry
0    none
5-7  none
==== ==============================================================================================

A kind that never finds its occasion stays pending; a flush drops it. A
write that names a slice with a kind still pending replaces that kind. The
hardware clears ``INJECT`` in the cycle after a write of kind 1 to 7, so no
later write can meet that clear. A write of kind 0 plants nothing, stays as
written and leaves a pending kind in place.


Requests that meet
------------------

========================================================= ===========================================================
case                                                      outcome
========================================================= ===========================================================
dispatch clear and completion set of one scoreboard bit   the clear wins; the completion still wakes resident waiters
in one cycle
two completions of one tag in one cycle                   the bit is set once; both count for their pipes
completion of a tag and dispatch of an op reading it in   the source is ready, unless an older op of its group writes
one cycle                                                 that tag
a write to ``ERR_LOG`` and a hardware error in the same   the error is recorded as the first in a cleared log, and
cycle                                                     ``ERR_COUNT`` is zero
a write to ``INJECT`` and the hardware clear in the same  the write wins
cycle
a write to ``DISP_ENABLE`` during dispatch                groups accepted after the write's ``reg_ack`` rises follow
                                                          the new enables; earlier groups are unaffected
an error in the cycle of ``flush_ack``                    counted in ``ERR_COUNT``; no new flush
``flush_ack`` while ``flush_req`` is low                  ignored
an error while a flush is under way (steps 1 to 3)        counted in ``ERR_COUNT``; no new flush
dispatch and an error in one cycle                        the group is accepted and then discarded by the flush
two errors in one cycle                                   the lower kind is logged first (then the lower slice);
                                                          the other is counted
========================================================= ===========================================================

When the write to ``ERR_LOG`` meets several errors in one cycle, the log is
cleared first. The first of those errors, ranked as for two errors in one
cycle, is logged and ``ERR_COUNT`` counts the others.

Revision B adds the cases of ``ERR_KINDS``. In this table a cycle is the one
in which the error unit takes the error, which is the cycle in which the log
or the count takes it.

========================================================= ===========================================================
case                                                      outcome in ``ERR_KINDS``
========================================================= ===========================================================
a read whose access is performed in the cycle in which an the read returns the register without that error's bit,
error is taken                                            as it does ``ERR_LOG`` and ``ERR_COUNT``; the next read
                                                          has it
a write to ``ERR_LOG`` and an error taken one cycle       the error's bit is set and then cleared by the write; the
before it                                                 register reads zero, as the log and count do
a write to ``ERR_LOG`` and an error taken in the same     cleared first, then the error's bit is set, as the error
cycle                                                     is logged in the cleared log
two or more errors in one cycle                           the bit of every kind among them is set, the logged one
                                                          and the counted ones alike
an error while a flush is under way, or in the cycle of   its bit is set, as it is counted
``flush_ack``
the count error of a drain that outlasts its limit        bit 5 is set
``rst_n`` alone                                           cleared
``reg_rst_n`` alone                                       unchanged
a write to 0x07                                           acknowledged and ignored
========================================================= ===========================================================

Revision C adds the cases of ``report_only`` and the deferred flag. In this
table a kind-6 report is taken in the cycle in which the slice raises it, at
the end of which the error unit captures the request. The log or the count
would take the error two cycles later. A write
is in the cycle in which its access is performed. A flush reaches the slices
in the cycle after the one in which ``flush_req`` and ``flush_ack`` are both
high.

+---------------------------------------------------------+-----------------------------------------------------------+
| case                                                    | outcome                                                   |
+=========================================================+===========================================================+
| a write that sets ``report_only`` in the cycle in which | the old value applies: the error is logged or counted,    |
| a kind-6 report is taken                                | and flushed, as in revision B, with its own fields        |
+---------------------------------------------------------+-----------------------------------------------------------+
| a write that sets ``report_only`` one cycle before that | the error is deferred: not logged, not counted, no flush; |
|                                                         | ``ERR_KINDS`` bit 6 and the flag are set                  |
+---------------------------------------------------------+-----------------------------------------------------------+
| a write that clears ``report_only`` in the cycle in     | the error is deferred and sets the flag; in the first     |
| which a kind-6 report is taken                          | cycle after that with no other error taken, the error     |
|                                                         | unit takes a kind-6 error with zero fields                |
+---------------------------------------------------------+-----------------------------------------------------------+
| a write that clears ``report_only`` one cycle before    | the error is taken as in revision B, with its own fields  |
| that                                                    |                                                           |
+---------------------------------------------------------+-----------------------------------------------------------+
| a deferred kind 6 and another kind in one cycle (for    | the other kind is logged or counted, and flushed, as in   |
| example kinds 6 and 7)                                  | revision B, with its own fields; kind 6 is neither logged |
|                                                         | nor counted; ``ERR_KINDS`` gets both bits; the flag is    |
|                                                         | set, and the flush clears it                              |
+---------------------------------------------------------+-----------------------------------------------------------+
| a deferred kind 6 and a kind 7 from the same slice in   | kind 7 is logged with the entry and ``rob_id`` that the   |
| one cycle                                               | slice reported with the lost wakeup, since a slice gives  |
|                                                         | one entry field a cycle and the lost wakeup takes it      |
+---------------------------------------------------------+-----------------------------------------------------------+
| a deferred kind 6 and a write to ``ERR_LOG`` in the     | the log and count are cleared as in revision B;           |
| cycle in which its report is taken, or in the next      | ``ERR_KINDS`` is cleared and then gets bit 6; the flag is |
|                                                         | set                                                       |
+---------------------------------------------------------+-----------------------------------------------------------+
| a deferred kind 6 in the cycle in which a flush reaches | the flag stays clear, since the flush frees the entry;    |
| the slices                                              | ``ERR_KINDS`` gets bit 6                                  |
+---------------------------------------------------------+-----------------------------------------------------------+
| a lost wakeup whose report is taken after the flush has | revision C: deferred as any other, so the flag is set     |
| reached the slices (a watchdog that expires in the      | although the flush has freed the entry, and a later clear |
| cycle in which the flush is taken, or in the next)      | of ``report_only`` takes a kind-6 error with zero fields  |
|                                                         | and flushes; revision E: its cause lies in the flush, so  |
|                                                         | it sets ``ERR_KINDS`` bit 6 but not the flag              |
+---------------------------------------------------------+-----------------------------------------------------------+
| the flag set, ``report_only`` 0, and another error      | the other error is logged or counted, and flushed, as in  |
| taken in that cycle                                     | revision B; the flag stays set until that flush reaches   |
|                                                         | the slices, so in the next cycle with no other error the  |
|                                                         | deferred kind 6 is taken with zero fields and, the flush  |
|                                                         | being under way, only counted                             |
+---------------------------------------------------------+-----------------------------------------------------------+
| a write that clears ``report_only`` while the flag is   | the flush clears the flag, and no deferred error is taken |
| set, and a flush reaching the slices in that cycle      |                                                           |
+---------------------------------------------------------+-----------------------------------------------------------+
| the same, with the flush reaching the slices in the     | the deferred kind 6 is taken in that cycle with zero      |
| cycle after the write                                   | fields; it is logged if the log is empty and otherwise    |
|                                                         | counted, sets ``ERR_KINDS`` bit 6, and raises no new      |
|                                                         | flush                                                     |
+---------------------------------------------------------+-----------------------------------------------------------+
| ``rst_n`` alone                                         | ``report_only`` is 0 and the flag clear                   |
+---------------------------------------------------------+-----------------------------------------------------------+
| ``reg_rst_n`` alone                                     | ``report_only`` and the flag unchanged                    |
+---------------------------------------------------------+-----------------------------------------------------------+
| a write to ``WD_COUNT``                                 | the limit (7:0) and ``report_only`` (8) are written       |
|                                                         | together; a read returns both                             |
+---------------------------------------------------------+-----------------------------------------------------------+


Error kinds record (revision B)
-------------------------------

``ERR_LOG`` keeps only the first error after a clear, and ``ERR_COUNT`` only
counts the rest. Revision B adds the read-only register ``ERR_KINDS`` at 0x07,
which records every kind of error taken since the last clear. Bit k (7:1) is
set in the cycle in which an error of kind k is logged in ``ERR_LOG`` or
counted in ``ERR_COUNT``, so every error sets its bit: the second of two
errors in one cycle, errors during a flush and in the ``flush_ack`` cycle,
and the drain time-out's count error. Bit 0 and bits 31:8 read as zero.

A write to ``ERR_LOG`` clears ``ERR_KINDS`` with the log and the count. An
error taken in the cycle of that write is recorded after the clear, as the
log does, so its bit is set. ``rst_n`` clears the register and ``reg_rst_n``
alone does not. A write to 0x07 is acknowledged and ignored.

A read returns the register as it stands in the ``clk`` cycle in which the
access is performed. An error taken in that cycle is not yet included, and
appears at the next read, in the same way as for ``ERR_LOG`` and
``ERR_COUNT``.


Report-only lost-wakeup check (revision C)
------------------------------------------

Revision C is made on the 1 GHz grade only, and revision E at 1 GHz keeps
it. It adds the field
``report_only`` at bit 8 of ``WD_COUNT``, which is read and written together
with the limit. ``rst_n`` resets it to 0, and ``reg_rst_n`` alone leaves it
unchanged. It serves a workload on which the lost-wakeup check fires although
no wakeup was lost.

While ``report_only`` is 1, a lost wakeup (kind 6) is deferred. It is not
logged in ``ERR_LOG``, not counted in ``ERR_COUNT``, raises no flush and does
not stop dispatch. It sets bit 6 of ``ERR_KINDS``, in the cycle in which the
log or the count would have taken it, and an internal deferred flag, which
cannot be read. In revision E a lost wakeup whose cause lies in a flush sets
bit 6 of ``ERR_KINDS`` but not the flag. A slice reports each lost wakeup once and then holds the
entry expired, so the op stays in its entry until its sources wake, a flush,
or reset. Every other kind behaves as in revision B, also in a cycle in which
it meets a deferred kind 6.

One value of ``report_only`` serves the ranking of the cycle's errors, the
flag, the flush and the count. It is the register's value in the ``clk``
cycle in which the slice raises the request, at the end of which the error
unit captures it, with the lost wakeup held out of the ranking, the flag, the
flush and the count while ``report_only`` is 1. A write takes effect from the
cycle after its access, so a request raised in the access cycle itself sees
the old value.

Any flush clears the flag, in the cycle in which the flush reaches the
slices, which is the cycle after the one in which ``flush_req`` and
``flush_ack`` are both high. While ``report_only`` is 0 and the flag is set,
the error unit takes a kind-6 error with slice, entry and ``rob_id`` zero in
the first cycle in which it takes no other error. That error is handled as
any other: it is logged if the log is empty and counted otherwise, sets bit 6
of ``ERR_KINDS``, and raises a flush unless a flush is already under way, in
which case it is only counted. The flag is then clear, and the flush frees
the expired entry.

With ``report_only`` at 0 and the flag clear, revision C is revision B at the
ports. The cases in which its requests meet are in `Requests that meet`_.


Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk`` domain.
Both are asserted asynchronously and released through a two-flop
synchronizer in their own domain, with the clock running.

================ =============== ==========================================================================
reset            minimum length  what it clears
================ =============== ==========================================================================
``rst_n``        32 ``clk``      every entry, issue register, pipeline valid, counter, the error log, the
                 cycles          flush, the registers to their reset values and the ``clk`` side of the
                                 register port; the scoreboard is set to all ones
``reg_rst_n``    4 ``reg_clk``   the ``reg_clk`` side of the register port: ``reg_ack`` low, the request
                 cycles          to the ``clk`` side withdrawn
================ =============== ==========================================================================

While ``rst_n`` is low and for one cycle after its release is synchronized,
``disp_ready``, ``issue_valid`` and ``flush_req`` are low. They follow
``rst_n`` low through its synchronizer's asynchronous assertion, without
waiting for an edge of ``clk``, and reach the pins within the ``clk`` period
less their output budget after ``rst_n`` falls at its pin (646 ps at 850 MHz,
470 ps at 1 GHz), so an edge at which ``rst_n`` has been low that long takes
no transfer. In revisions A to D they fell only at the first edge with
``rst_n`` low, and a group could transfer at that edge. ``cmpl_valid`` and
``flush_ack`` are ignored while ``rst_n`` is low and up to the second cycle
after ``rst_n`` rises, and are taken from the third. The first dispatch can
transfer in the fourth cycle after ``rst_n`` rises.

The ``reg_clk`` side leaves reset on the second rising edge of ``reg_clk``
after ``reg_rst_n`` rises and takes a request from the third. An access is
acknowledged at the earliest on the third rising edge after the one that took
its request, so ``reg_ack`` rises no earlier than the sixth rising edge
after ``reg_rst_n`` rises.

A reset of one domain alone:

* ``rst_n`` alone during a register access: an access whose acknowledge has
  not reached the ``reg_clk`` side is performed once, after the ``clk`` side
  leaves reset, on the reset register values. An access already
  acknowledged is complete, and ``reg_ack`` holds until ``reg_req`` falls.
  An access performed up to two ``clk`` cycles after ``rst_n`` falls can
  still be acknowledged, up to two ``reg_clk`` edges later, with the data of
  that performance; a write so acknowledged is then cleared by the reset.
  This needs ``reg_clk`` running and ``rst_n`` held its minimum of 32 cycles,
  which revisions A to D gave as 8: shorter, the ``clk`` side could perform
  the access again while the ``reg_clk`` side took the data of the first.
* ``reg_rst_n`` alone during an access: ``reg_ack`` is low from the first
  rising edge of ``reg_clk`` with ``reg_rst_n`` low (while ``reg_clk`` is
  idle it keeps its value) and the access is abandoned. A write may or may not have taken effect. The next
  request is not sent to the ``clk`` side until the acknowledge of the
  abandoned one has fallen there, so it cannot take a stale acknowledge.
* The host must not raise ``reg_req`` while ``reg_rst_n`` is low.

Register port from power-up (1 GHz grade, revisions C, D and E only):
the ``clk`` side takes no request while the ``reg_clk`` side is in reset, as
it sees that side's reset synchronizer (its second stage, ahead of the scan
bypass) through a two-flop synchronizer into ``clk``.
The ``reg_clk`` side clears its request on an edge of ``reg_clk``, so from
power-up it may hold a request of any content until the first such edge in
reset. A ``clk`` side that leaves reset before that edge would otherwise
perform it, a write to any register. The guard adds no latency to an access:
the ``reg_clk`` side leaves reset at least one ``reg_clk`` cycle before it
can send a request. Revisions A and B do not have the guard.


Test
----

``scan_mode`` is static and high in test only; it bypasses both reset
synchronizers, so that ``rst_n`` and ``reg_rst_n`` act directly. ``scan_en``
high shifts every chain by one bit per edge of ``clk`` (chains 0 to 17) and
``reg_clk`` (chain 18), with both clocks at 100 MHz. Chains may invert,
because the library's scan flip-flop has only an inverted output. In
functional mode both are held low.
