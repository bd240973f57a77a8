VIQ_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW = $(VIQ_ROOT)/flow/viq_slice
COMMON_FLOW = $(VIQ_ROOT)/flow/common
include $(COMMON_FLOW)/asap7.mk

export PLATFORM = asap7
export DESIGN_NAME = viq_slice
export DESIGN_NICKNAME = viq_slice
export VERILOG_FILES = $(VIQ_ROOT)/rtl/viq_pkg.sv $(sort $(wildcard $(VIQ_ROOT)/rtl/viq_slice*.sv))
export SDC_FILE = $(VIQ_ROOT)/constraints/viq_slice_flow.sdc

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
export DIE_AREA = 0 0 66.096 65.88
export CORE_AREA = 1.08 1.08 65.016 64.8
# Keep-out and pins go in as a footprint, so the stock flow places no pins
# of its own.
export FOOTPRINT_TCL = $(SLICE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL = $(COMMON_FLOW)/scan_enable_tree.tcl

# repair margins, in ps. The top times the slice by its views, and hold
# inside a block read 4 to 6 ps worse in flat timing, so hold keeps 10 ps.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# routing; M1 holds only the rails and the cells' pins
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

include $(SLICE_FLOW)/route.mk
