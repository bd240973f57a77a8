# 1 GHz grade: the slice's flow, with its outline from the grade's synthesis
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan at 52% of the grade's synthesized cells. The core is 1.19 times
# as wide as it is high, so that the top's spine, which carries all of the
# top's horizontal wiring, is 46.4 um high in place of 36.2 (Vilaine-IQ plan,
# Speed grade 1 GHz).
SLICE_SYNTH_COUNTS ?= $(VIQ_ROOT)/build/slice_1g/synth/viq_slice.counts
SLICE_ASPECT = 1.19
export DIE_AREA := $(shell tclsh $(SLICE_FLOW)/outline.tcl die $(SLICE_SYNTH_COUNTS) $(SLICE_ASPECT))
export CORE_AREA := $(shell tclsh $(SLICE_FLOW)/outline.tcl core $(SLICE_SYNTH_COUNTS) $(SLICE_ASPECT))

# Spare cells for metal-only changes, after global placement: 30 islands on
# a 6 x 5 grid over the core, about 2% of the cell area (Vilaine-IQ plan,
# Spare cells). The rows stop at the keep-out, so none lands in it.
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/spares.tcl
export SPARE_GRIDS = {core 6 5}
