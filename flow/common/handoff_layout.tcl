read_db $::env(HANDOFF_ODB)
write_def $::env(HANDOFF_DEF)

# fill, decap and tap cells carry no logic, so the netlist leaves them out
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match "CORE_SPACER" [$cell getType]] || [string match "CORE_WELLTAP" [$cell getType]]
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "handoff layout: [llength [[ord::get_db_block] getInsts]] instances, [llength $physical] physical-only masters left out of the netlist"
