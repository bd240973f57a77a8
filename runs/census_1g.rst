1 GHz census of release 1.2's layouts
======================================

Release 1.2's routed slice and revision B's routed top were timed at
1.000 ns with the 1 GHz grade's constraints, at both levels and flat.
Nothing was rebuilt. The failing endpoints were put into the classes that
the closure works on, each with its count and worst slack. The census ran
beside the grade's first layouts and is recorded ahead of the grade's flow.


What was timed
--------------

``signoff/census_1g/viq_slice.toml`` and ``signoff/census_1g/viq_top.toml``
include the grade's locked limits (``viq_slice_1g.limits.toml``, and
``viq_top_1g.limits.toml`` with the bump map) and point at the 850 MHz
layouts: ``build/slice`` for the slice, ``build/revb`` with the slice's
views for the top. Both modes read the usual SDC files with
``VIQ_GRADE = "1g"``, which gives a ``clk`` period of 1000 ps, slice budgets
of 300 ps (``wr_*``, ``wake_*``, ``cfg_hold``, ``cfg_flush``), 500 ps
(the other inputs, and the outputs other than ``iss_*``), 750 ps
(``iss_*``, ``scan_*``) and the top's absolute port budgets. The effective
SDC of each run was checked for these figures. ::

    signoff run signoff/census_1g/viq_slice.toml --only slack,clocks -j 4 --out build/census_1g/slice
    signoff run signoff/census_1g/viq_top.toml --only slack,clocks -j 4 --out build/census_1g/top
    VIQ_GRADE=1g scripts/flat_timing.sh --top build/census_1g/top --slice build/census_1g/slice --out build/census_1g/flat --jobs 2
    VIQ_GRADE=1g scripts/path_census.sh --top build/census_1g/top --slice build/census_1g/slice --out build/census_1g/classes --jobs 2

Sign-off timed ``func`` and ``shift`` at SS, TT and FF. ``path_census.sh``
classifies ``func`` and ``shift`` at SS and FF: the slice and the top from
the endpoints that sign-off lists (every endpoint, with the start of its
worst path), and the flat design in its own session. From the two runs::

    fail setup/func/SS: -0.12936 ns (at least 0), wr_valid to ready[17]$_SDFF_PP0_/D; 138 of 5527 endpoints miss
    fail output_setup/func/SS: -0.02124 ns (at least 0), iss_op[57]$_DFFE_PP_/QN to iss_op[57]; 20 of 114 endpoints miss
    SIGNOFF FAIL census_1g_slice (not signed off): 1 passed; failed: slack

    fail setup/func/SS: -0.10787 ns (at least 0), cmpl_tag[47] to u_complete.wake_valid[5]$_DFF_P_/D; 452 of 5918 endpoints miss
    fail output_setup/func/SS: -0.00365 ns (at least 0), u_slice7/iss_valid to issue_valid[7]; 1 of 631 endpoints miss
    fail min_period/func/SS: -0.10718 ns (at least 0), u_slice0/clk; 8 of 8 endpoints miss
    SIGNOFF FAIL census_1g_top (not signed off): 1 passed; failed: slack

The top's ``min_period`` miss is the slice view's minimum period of
1.107 ns at each slice clock pin. It is the slice's own paths seen through
its view, and it is counted at the slice level below. Flat timing failed
setup in ``func`` at SS only (-105.8 ps, 890 of 49,453 endpoints).


Failing endpoints at SS, setup, ``func``
----------------------------------------

Each endpoint is counted once, in the class of its worst path. Slack is in
ps. The class rules are stated in ``scripts/path_census.tcl``. At the slice
level the ``wr_*`` and ``wake_*`` ports count as steering and broadcast.

============ ============== ============== ==============
class        slice          top            flat
============ ============== ============== ==============
select loop  46 / -93.6     \-             648 / -93.6
broadcast    0              358 / -94.2    153 / -87.2
steering     64 / -129.4    36 / -71.4     20 / -60.5
port         34 / -51.8     22 / -107.9    20 / -105.8
clock gate   14 / -95.4     6 / -45.6      24 / -95.4
crossing     \-             6 / -21.9      0
other        0              25 / -75.3     25 / -75.3
all          158 / -129.4   453 / -107.9   890 / -105.8
============ ============== ============== ==============

The write valid reaches every ready bit through the wakeup isolation
(``wake_open``, which gates all eight wakeup lanes ahead of the compare), so
it is the worst path into all 52 ready bits of the slice and hides the loop
and the broadcast there. The flat session therefore also counts the
failing endpoints reached from each class's own start registers:

============ ============ ========================================================
from         endpoints    worst (ps)
============ ============ ========================================================
select loop  800          -93.6 (stat_occupancy), -92.9 (valid), -91.8 (416 ready bits)
broadcast    419          -87.2 (415 ready bits)
steering     319          -60.5 (``wr_src_ready``), -57.1 (303 ready bits, from ``u_dispatch.wr_valid``)
============ ============ ========================================================

The rest of the top is the completion port (``cmpl_tag`` through the tag
parity into ``u_complete.wake_valid`` and ``parity_error``, -107.9 ps, 375 ps
inside the block), ``flush_ack`` into ``u_flush.cfg_flush`` (-68.3), the
error unit (``u_error.parity_seen`` to ``error_number``, -75.3), the scrub
arbiter (``u_scrub.serve`` to ``sbq_ready``, -58.8), the register port into
``err_count`` (-47.2), and the D0 lane gates (``disp_valid`` into an ICG
enable, -45.6). In the slice, ``cfg_wd_count`` misses its 500 ps budget by up
to 51.8 ps and the issue register its output budget by 21.2 ps.

Hold and ``shift``. No endpoint fails hold at any level, mode or corner.
The worst hold is +11.2 ps in the slice, +10.5 ps at the top and +10.5 ps
flat, all at FF (+37.0, +23.1 and +22.8 ps at SS). ``shift`` meets setup
everywhere.


The loop
--------

The worst loop path into a ready bit, at the slice level (the flat figure is
the same), runs through request, the age matrix, the destination-tag mux,
the compare and the ready update::

    ready[27]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)    93.7   352.8
    _18284_/Y (OR2x2_ASAP7_75t_L)                  47.6   400.4   request
    remap3693/Y (OR2x6_ASAP7_75t_L)                39.4   439.8
    _18390_/Y (INVx5_ASAP7_75t_R)                  25.4   465.2
    _18552_/Y (AO32x1_ASAP7_75t_R)                 49.2   514.4   age matrix
    _18553_/Y (AO221x1_ASAP7_75t_R)                51.8   566.1
    _18561_/Y (OR4x1_ASAP7_75t_L)                  40.2   606.4
    _18577_/Y (OR4x2_ASAP7_75t_SL)                 48.7   655.0
    _18578_/Y (OR3x2_ASAP7_75t_L)                  60.1   715.1
    rebuffer1637/Y (BUFx6f_ASAP7_75t_R)            43.5   758.6
    _18903_/Y (OA332x1_ASAP7_75t_R)                68.4   827.0   tag mux
    _18908_/Y (AND5x1_ASAP7_75t_L)                 31.1   858.1
    _18914_/Y (AND2x4_ASAP7_75t_R)                 37.8   895.9
    rebuffer2344/Y (BUFx6f_ASAP7_75t_R)            50.7   946.6   tag to 52 compares
    rebuffer2650/Y (BUFx12f_ASAP7_75t_R)           58.0  1004.5
    _23274_/Y (XNOR2x2_ASAP7_75t_R)                49.9  1054.5   compare
    _23275_/Y (OR4x1_ASAP7_75t_R)                  67.2  1121.7
    _23277_/Y (OR5x1_ASAP7_75t_R)                  71.0  1192.7
    _23278_/Y (INVx1_ASAP7_75t_R)                  20.5  1213.2
    _23279_/Y (AO221x1_ASAP7_75t_L)                28.3  1241.5   ready update
    _23286_/Y (OA33x2_ASAP7_75t_L)                 30.8  1272.3
    ready[45]$_SDFF_PP0_/D                                1272.4
    data required time                                    1180.6
    slack (VIOLATED)                                       -91.8

Of its 20 logic cells 12 are RVT, 7 LVT and one SLVT, and three buffers on
the grant and the tag take 152 ps. Swapping its 21 RVT and LVT cells, both
flops included, to their SLVT versions in a scratch session (same placement
and parasitics, no resizing) gave +18.4 ps on it, and the next loop path (into ``ready[29]``) stayed at
-84.4 ps. SLVT over the whole loop cone can therefore recover its deficit,
but with under 20 ps left.


Closure plan
------------

1. Select loop: -91.8 ps into the ready bits and -93.6 ps into the issue,
   valid and occupancy registers, 800 endpoints flat. Synthesis for the
   1 ns clock with all three Vts comes first, then SLVT over the whole
   cone (about 110 ps on the worst path) and a compact cluster of the loop
   beside the tag-match array, which must take most of the 152 ps of
   buffering on the grant and the tag to leave margin.
2. Write and wakeup inputs of the slice: -129.4 ps from ``wr_valid`` at its
   300 ps budget, through ``wake_open`` into the same compare. Flat, the
   same path from ``u_dispatch.wr_valid`` is -57.1 ps, so the slice must
   absorb the budget. It shares the compare with the loop and gains from
   the same means, and the isolation gate must sit at the pins.
3. C1 broadcast: -94.2 ps to the slices' ``wake_tag`` pins, -87.2 ps flat
   into the ready bits. The ``u_complete.wake_tag`` registers are launched
   on a gated branch at 500 ps against the slice's capture at 417 ps. The
   tag drivers need buffering on planned layers over the slices and SLVT,
   and the C0 gate's branch a shorter tree within the 30 ps boundary skew.
4. Top groups: the completion port (-107.9 ps, the parity check ahead of
   ``wake_valid``), the error unit (-75.3), D1 steering to the slice pins
   (-71.4), ``flush_ack`` (-68.3) and the scrub arbiter (-58.8) need SLVT
   and placement at the spine centre. Clock-gate enables (-95.4 in the
   slice, -45.6 at the top) and the spine crossings (-21.9) follow.


What was not run
----------------

* Only ``slack`` and ``clocks`` ran in each census configuration. The
  other timing checks (``electrical``, ``sdc``, ``constrained``,
  ``exceptions``) were not run at 1.000 ns.
* TT was timed by sign-off but not classified.
* The table counts each endpoint by its worst path alone. Paths hidden
  behind it were queried from their start registers for the loop, the
  broadcast and the steering, flat in ``func`` only.
* The SLVT trial swapped cells in place, without legalization, new
  parasitics or a check of the SLVT share.
* The slice's worst figure, -129.4 ps, is not the -141.7 ps of the plan.
  That figure is release 1.2's slack (+34.3 ps) less the 176 ps taken off
  the period. Here the slice's half-period budgets shrink by 88 ps only, and
  its worst path at 850 MHz, from ``cfg_wd_count``, is no longer the worst.
* ``path_census.tcl`` stops with an error on a missing sign-off list, a
  truncated line, and a list whose worst endpoint is not the reported
  worst slack. All three were tried once on altered copies.
