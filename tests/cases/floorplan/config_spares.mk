include $(dir $(lastword $(MAKEFILE_LIST)))config_slice.mk
export POST_GLOBAL_PLACE_TCL = $(dir $(lastword $(MAKEFILE_LIST)))../../../flow/common/spares.tcl
