# Global-route overflow of a routed top, measured the same way for any two
# databases: every signal wire is set aside, the design is routed globally
# with the top's layer adjustments, and the overflow is printed. The routed
# database itself is not written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(OVERFLOW_ODB) $::env(OVERFLOW_SDC)
set block [ord::get_db_block]

remove_fillers
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr nets
  }
}
puts "overflow: wires of $nets nets set aside in $::env(OVERFLOW_ODB)"
source $::env(VIQ_GLOBAL_ROUTE_TCL)
global_route -allow_congestion
