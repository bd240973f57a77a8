# 1 GHz grade: the top's flow on release 1.2's outline and pins, round the
# grade's own slice
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# outline of the slice that release 1.2 was laid out round
export PLAN_FRAME = 66.096 65.88
export DIE_AREA := $(shell PLAN_FRAME='$(PLAN_FRAME)' tclsh $(TOP_FLOW)/die_area.tcl die $(SLICE_LEF))
export CORE_AREA := $(shell PLAN_FRAME='$(PLAN_FRAME)' tclsh $(TOP_FLOW)/die_area.tcl core $(SLICE_LEF))

# pins as revision B's routed top has them
KEPT_PINS_DEF ?= $(VIQ_ROOT)/build/revb/viq_top_final.def
export KEPT_PINS_DEF
export IO_CONSTRAINTS = $(TOP_FLOW)/pins_kept.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins_kept.tcl

