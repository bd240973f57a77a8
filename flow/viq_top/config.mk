VIQ_ROOT := $(or $(VIQ_ROOT),$(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..))
export VIQ_ROOT
TOP_FLOW = $(VIQ_ROOT)/flow/viq_top
COMMON_FLOW = $(VIQ_ROOT)/flow/common
include $(COMMON_FLOW)/asap7.mk

export PLATFORM = asap7
export DESIGN_NAME = viq_top
export DESIGN_NICKNAME = viq_top
export VERILOG_FILES = $(VIQ_ROOT)/rtl/viq_pkg.sv $(sort $(wildcard $(VIQ_ROOT)/rtl/viq_top*.sv))
export SDC_FILE ?= $(firstword $(wildcard $(VIQ_ROOT)/constraints/viq_top_flow.sdc) $(VIQ_ROOT)/constraints/viq_top.sdc)
export SYNTH_BLACKBOXES = viq_slice

# hardened slice: abstract and one timing view a corner
SLICE_VIEWS ?= $(VIQ_ROOT)/build/slice
SLICE_LEF ?= $(SLICE_VIEWS)/viq_slice.lef
SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/viq_slice_slow.lib
SLICE_FAST_LIB ?= $(SLICE_VIEWS)/viq_slice_fast.lib
SLICE_GDS ?= $(SLICE_VIEWS)/viq_slice.gds
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_SLOW_LIB)
# the slice's layout exists only once it is routed
export ADDITIONAL_GDS = $(wildcard $(SLICE_GDS))

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)

# floorplan from the slice's outline
export DIE_AREA := $(shell tclsh $(TOP_FLOW)/die_area.tcl die $(SLICE_LEF))
export CORE_AREA := $(shell tclsh $(TOP_FLOW)/die_area.tcl core $(SLICE_LEF))
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
# Pins as revision B's routed top has them, in both grades, so that each
# hand-off drops into the same chip; flow/viq_top/pins.tcl placed them first.
export KEPT_PINS_DEF = $(TOP_FLOW)/kept_pins.def
export IO_CONSTRAINTS = $(TOP_FLOW)/pins_kept.tcl

# slices; rows end 5 um from every slice edge, so the 10 um channels stay free of cells
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 5 1.08
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 1.08

# power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_stacks.tcl

# placement
# At 0.32 the top's 2,800 um2 of logic spread over two thirds of the spine,
# and placement repair buffered its long nets. At 0.42 it gathers round the
# middle, for about 1,000 cells fewer, while the spine's horizontal tracks
# are more crowded there.
export PLACE_DENSITY = 0.42
export GPL_TIMING_DRIVEN = 1
# Timed placement weights nets by slack but keeps none of its trial repairs.
# Kept, they were 8,900 buffers sized on the platform's wire estimate, most
# of which later repairs would not have needed.
export GPL_KEEP_OVERFLOW = 0
# The spine's horizontal wires overflowed where they cross the grid's via
# stacks, most of all over the middle of the spine. A site of padding on each
# side and a routability aim of 0.9 spread the cells there.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins_kept.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M7
# The port buffers are RVT. By default the strongest Vt is taken, and about
# 1,200 of them would then count against the SLVT share.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R

# repair margins, ps; every stage's repair reads them
export SETUP_SLACK_MARGIN = 5
# Hold is repaired on the routed top from extracted wires (eco_hold.tcl).
# Before routing, the estimates put the dispatch registers' clock 75 to 95 ps
# behind the reference register where extraction finds 10 to 20, and repair
# padded every dispatch input with 5 cells. Only misses beyond 100 ps are
# left to the earlier repairs.
export HOLD_SLACK_MARGIN = -100

# routing: signals to M7, which crosses the slices north to south; M8 and M9 carry power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Settings that only later stages read stand apart, so that a change reruns
# the flow from that stage.
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
