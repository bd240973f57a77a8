# expect spare_islands
export POST_GLOBAL_PLACE_TCL = /flow/common/spares.tcl
