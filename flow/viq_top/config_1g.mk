# 1 GHz grade: the top's flow on release 1.2's outline and pins, round the
# grade's own slice
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# outline of the slice that release 1.2 was laid out round
export PLAN_FRAME = 66.096 65.88
export DIE_AREA := $(shell PLAN_FRAME='$(PLAN_FRAME)' tclsh $(TOP_FLOW)/die_area.tcl die $(SLICE_LEF))
export CORE_AREA := $(shell PLAN_FRAME='$(PLAN_FRAME)' tclsh $(TOP_FLOW)/die_area.tcl core $(SLICE_LEF))


# The grade's first global route of release 1.4's netlist ended 62 tracks
# over (58 to 95 through the repairs), on the spine's horizontal tracks at
# x = 184 and 215 um, where placement gathers the top's logic; a stricter
# routability aim than the 0.9 of both grades' shared settings spreads it: 27 tracks at the
# first route, 22 at the end.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85

# Spare cells for metal-only changes, after global placement: 24 islands on
# a 12 x 2 grid over the spine and 12 on a 4 x 3 grid over the register
# file, error unit and flush unit, where register and error changes land;
# about 2% of the cell area (Vilaine-IQ plan, Spare cells).
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/spares.tcl
export SPARE_GRIDS = {wide 12 2}
export SPARE_DENSE_PREFIXES = u_regs. u_error. u_flush. u_regport.
export SPARE_DENSE_GRID = 4 3

# Setup margin kept through the hold repair on the routed top
# (sign-off read the worst input path 4 ps slower than the flow)
export ECO_SETUP_MARGIN = 8

# Setup margin on the clk inputs in that repair, for flat timing's later
# reference (Vilaine-IQ runs, spare cells: flat -3.4 ps on the completion
# inputs, the top's own +2.4 ps)
export ECO_INPUT_SETUP_MARGIN = 16
# and the setup that the completion parity's long paths are repaired to
# first, in that repair's view, so that hold delay fits on the short branches
export ECO_INPUT_SETUP_REPAIR = 30

# The grade's slice reaches its port registers through a tree of LVT
# buffers, sooner behind its clock pin than the top's tree reaches the top's
# port registers: its clock pins are delayed against the slice views' port
# insertion (post_cts.tcl, boundary balance), so that the two sets of port
# registers stay within the 30 ps that the slice budgets allow.
export VIQ_BOUNDARY_BALANCE = 1
